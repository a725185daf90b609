// ============================================================================
// kangra_revision_kill.sv : kill window, refund and credit hold
// ============================================================================
// Ports ending in _n carry the complement, as the register outputs and the
// reset branches of the frozen netlist give it. Ports ending in _d are the
// next states that the frozen logic computes, and _next the ones that
// replace them. The scheduler's registers hang on a clock leaf beside the
// credit flags, and the others on one beside the output register.

module kangra_revision_kill (
  input  logic       clock,
  input  logic       scheduler_clock,
  input  logic       output_reset_n,
  input  logic       credit_reset_n,
  input  logic       scheduler_reset_n,

  // Head of the read pipeline
  input  logic       take_beat,
  input  logic       skid_valid_n,
  input  logic [7:0] skid_tag_n,
  input  logic [3:0] skid_generation_n,
  input  logic       transit_valid_n,
  input  logic [7:0] transit_tag_n,
  input  logic [3:0] transit_generation_n,
  input  logic       within_notice_n,
  input  logic       output_data_valid_n,

  // Descriptors that ride in a second beat
  input  logic       poison_valid_n,
  input  logic       buffer_ready_n,

  // Poison register and message stage
  input  logic [7:0] poison_tag_n,
  input  logic [3:0] poison_generation_n,
  input  logic [2:0] poison_group_n,
  input  logic       message_stage_valid_n,
  input  logic       message_stage_poison_n,

  // Release landing register
  input  logic       release_landed_d,
  output logic       release_landed_next,

  // Commit stage and read queue
  input  logic       commit_stage_valid_n,
  input  logic [2:0] read_space_n,

  // Output register loads
  input  logic       output_valid_d,
  input  logic       output_desc_valid_d,
  input  logic       output_data_valid_d,
  output logic       output_valid_next,
  output logic       output_desc_valid_next,
  output logic       output_data_valid_next,

  // Credits
  input  logic [7:0] ntf_credit,
  input  logic [7:0] credit_return_d,
  output logic [7:0] credit_return_next,
  output logic       credit_open,

  // Poison queue
  input  logic       poison_busy_d,
  input  logic [3:0] poison_entry_valid_d
);

  localparam logic [3:0] KILL_SPAN  = 4'd10;
  localparam logic [2:0] QUEUE_FREE = 3'd6;

  // ---------------------------------------------------------------------------
  // Head beat against the poison
  // ---------------------------------------------------------------------------
  // The notice is selected here from the register outputs, since the beat's
  // own selection waits on the data bus's buffer tree.
  logic [7:0] beat_tag;
  logic [3:0] beat_generation;
  logic       beat_match;
  logic       kill_open;
  logic       beat_killed;
  logic       killed_first;
  logic       take_counted;
  logic       take_killed_first;

  assign beat_tag        = skid_valid_n ? ~transit_tag_n : ~skid_tag_n;
  assign beat_generation = skid_valid_n ? ~transit_generation_n : ~skid_generation_n;
  assign beat_match      = (beat_tag == ~poison_tag_n) && (beat_generation == ~poison_generation_n);
  assign beat_killed     = kill_open && beat_match && (within_notice_n || output_data_valid_n);
  assign killed_first    = beat_killed && within_notice_n;

  AND2x2_ASAP7_75t_L u_counted (.A(take_beat), .B(kill_open), .Y(take_counted));
  AND2x2_ASAP7_75t_L u_release (.A(take_beat), .B(killed_first), .Y(take_killed_first));

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  logic [3:0] kill_count;
  logic       kill_start;
  logic       beat_counted;
  logic       kill_release;
  logic       pipeline_empty;

  assign kill_open  = kill_count != 4'd0;
  assign kill_start = !message_stage_valid_n && !message_stage_poison_n;

  always_ff @(posedge clock) begin
    if (!output_reset_n) begin
      kill_count   <= 4'd0;
      beat_counted <= 1'b0;
      kill_release <= 1'b0;
    end else begin
      if (kill_start) begin
        kill_count <= KILL_SPAN;
      end else if (pipeline_empty && transit_valid_n && skid_valid_n) begin
        kill_count <= 4'd0;
      end else if (beat_counted && kill_open) begin
        kill_count <= kill_count - 4'd1;
      end
      beat_counted <= take_counted;
      kill_release <= take_killed_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // A killed first beat loads no descriptor, and a killed second beat shows
  // only a descriptor that rides in it (a poison or a buffered message).
  // take_beat carries ntf_ready, so it meets each next state in the last two
  // gates, which are placed as cells to keep synthesis from moving it.
  logic ride;
  logic kill_hidden;
  logic [2:0] kill_taken_n;

  assign ride        = !poison_valid_n || !buffer_ready_n;
  assign kill_hidden = beat_killed && !(!within_notice_n && ride);

  NAND2x1_ASAP7_75t_L u_valid_kill (.A(take_beat), .B(kill_hidden), .Y(kill_taken_n[0]));
  AND2x2_ASAP7_75t_L  u_valid_next (.A(output_valid_d), .B(kill_taken_n[0]), .Y(output_valid_next));
  NAND2x1_ASAP7_75t_L u_desc_kill  (.A(take_beat), .B(killed_first), .Y(kill_taken_n[1]));
  AND2x2_ASAP7_75t_L  u_desc_next  (.A(output_desc_valid_d), .B(kill_taken_n[1]), .Y(output_desc_valid_next));
  NAND2x1_ASAP7_75t_L u_data_kill  (.A(take_beat), .B(beat_killed), .Y(kill_taken_n[2]));
  AND2x2_ASAP7_75t_L  u_data_next  (.A(output_data_valid_d), .B(kill_taken_n[2]), .Y(output_data_valid_next));

  // ---------------------------------------------------------------------------
  // Scheduler side
  // ---------------------------------------------------------------------------
  logic       refund_pending;
  logic [2:0] refund_group;
  logic       kill_busy;
  logic       kill_notice;

  always_ff @(posedge scheduler_clock) begin
    if (!scheduler_reset_n) begin
      pipeline_empty <= 1'b0;
      kill_busy      <= 1'b0;
      kill_notice    <= 1'b0;
    end else begin
      pipeline_empty <= commit_stage_valid_n && (~read_space_n == QUEUE_FREE);
      kill_busy      <= kill_start || kill_open || refund_pending;
      kill_notice    <= kill_release;
    end
  end

  assign release_landed_next = release_landed_d || (kill_notice && scheduler_reset_n);

  always_ff @(posedge scheduler_clock) begin
    if (kill_release) begin
      refund_group <= ~poison_group_n;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit refund
  // ---------------------------------------------------------------------------
  // ntf_credit arrives late from the port, so each group's credit meets its
  // refund select in the first gate and the pending flag's next state takes
  // one gate more. The reset is folded into the select and the start.
  logic [7:0] refund_select;
  logic [2:0] refund_merged;
  logic       refund_start;
  logic       refund_pending_next;

  assign refund_select      = {8{refund_pending && credit_reset_n}} & (8'd1 << refund_group);
  assign refund_start       = kill_release && credit_reset_n;
  assign credit_return_next = credit_return_d | refund_select;

  AO222x2_ASAP7_75t_L u_merge_low (.A1(ntf_credit[0]), .A2(refund_select[0]), .B1(ntf_credit[1]), .B2(refund_select[1]),
                                   .C1(ntf_credit[2]), .C2(refund_select[2]), .Y(refund_merged[0]));
  AO222x2_ASAP7_75t_L u_merge_mid (.A1(ntf_credit[3]), .A2(refund_select[3]), .B1(ntf_credit[4]), .B2(refund_select[4]),
                                   .C1(ntf_credit[5]), .C2(refund_select[5]), .Y(refund_merged[1]));
  AO221x2_ASAP7_75t_L u_merge_high (.A1(ntf_credit[6]), .A2(refund_select[6]), .B1(ntf_credit[7]), .B2(refund_select[7]),
                                    .C(refund_start), .Y(refund_merged[2]));
  OR3x2_ASAP7_75t_L   u_pending_next (.A(refund_merged[0]), .B(refund_merged[1]), .C(refund_merged[2]),
                                      .Y(refund_pending_next));

  always_ff @(posedge scheduler_clock) begin
    refund_pending <= refund_pending_next;
  end

  // ---------------------------------------------------------------------------
  // Credit hold
  // ---------------------------------------------------------------------------
  // credit_open is low while the credit flags must read zero. The patch top
  // joins it to the credit flags' next states.
  assign credit_open = !((poison_busy_d || kill_busy) && (poison_entry_valid_d != 4'd0));

endmodule

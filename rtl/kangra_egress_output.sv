// ============================================================================
// kangra_egress_output.sv : skid, message merge and output register
// ============================================================================

module kangra_egress_output
  import kangra_pkg::*;
#(
  parameter  int FLIGHT_POINTS = 8,
  parameter  int BUFFER_DEPTH  = 4,
  localparam int NOTICE_BITS   = DESC_POOL_LSB + 3,
  localparam int MESSAGE_BITS  = DESC_PAGE2_LSB + PAGE_ID_BITS
) (
  input  logic                            clock,
  input  logic                            reset,
  input  logic                            test_enable,

  // Notification port
  output logic                            ntf_valid,
  input  logic                            ntf_ready,
  output logic                            ntf_desc_valid,
  output logic [DESC_BITS-1:0]            ntf_desc,
  output logic                            ntf_data_valid,
  output logic [BEAT_BITS-1:0]            ntf_data,
  output logic                            ntf_data_last,

  // Transit register
  input  logic                            transit_valid,
  input  logic                            transit_first,
  input  logic                            transit_last,
  input  logic [NOTICE_BITS-1:0]          transit_notice,
  input  logic [BEAT_BITS-1:0]            transit_data,
  output logic                            skid_full,

  // Committed messages
  input  logic                            message_stage_valid,
  input  logic                            message_stage_poison,
  input  logic [MESSAGE_BITS-1:0]         message_stage_descriptor,
  input  logic [7:0]                      poison_tag,
  input  logic [3:0]                      poison_generation,
  input  logic [2:0]                      poison_group,
  output logic                            message_pop,
  output logic                            poison_pop,

  // First beats behind the output
  input  logic [FLIGHT_POINTS-1:0]        flight_valid,
  input  logic [FLIGHT_POINTS-1:0][7:0]   flight_tag,

  // Port events
  output logic                            start_valid,
  output logic [2:0]                      start_group,
  output logic                            notice_release_valid,
  output logic [7:0]                      notice_release_tag,
  output logic                            message_release_valid,
  output logic                            message_release_kind,
  output logic [7:0]                      message_release_tag
);

  function automatic logic [1:0] following(input logic [1:0] index);
    following = (index == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Skid register
  // ---------------------------------------------------------------------------
  // The transit register moves only while the skid is empty. That rule uses
  // register outputs alone, so ntf_ready reaches no stage beside the macros.
  logic                   skid_valid;
  logic                   skid_first;
  logic                   skid_last;
  logic [NOTICE_BITS-1:0] skid_notice;
  logic [BEAT_BITS-1:0]   skid_data;
  logic                   skid_load;
  logic                   skid_clock;
  logic                   transit_move;

  assign skid_full    = skid_valid;
  assign transit_move = transit_valid && !skid_valid;

  // ---------------------------------------------------------------------------
  // Beat at the head of the pipeline
  // ---------------------------------------------------------------------------
  logic                   beat_ready;
  logic                   beat_first;
  logic                   beat_last;
  logic [NOTICE_BITS-1:0] beat_notice;
  logic [BEAT_BITS-1:0]   beat_data;

  assign beat_ready  = skid_valid || transit_valid;
  assign beat_first  = skid_valid ? skid_first  : transit_first;
  assign beat_last   = skid_valid ? skid_last   : transit_last;
  assign beat_notice = skid_valid ? skid_notice : transit_notice;
  assign beat_data   = skid_valid ? skid_data   : transit_data;

  // ---------------------------------------------------------------------------
  // Message buffer
  // ---------------------------------------------------------------------------
  // Completions and configuration responses wait here in order. A completion
  // is requested only after its notification has left the port, so no
  // message waits on the header pipeline.
  logic [BUFFER_DEPTH-1:0]                   buffer_valid;
  logic [BUFFER_DEPTH-1:0][MESSAGE_BITS-1:0] buffer_descriptor;
  logic [1:0]                                buffer_read;
  logic [1:0]                                buffer_write;
  logic                                      buffer_load;
  logic                                      buffer_ready;

  assign buffer_load  = message_stage_valid && !message_stage_poison;
  assign buffer_ready = buffer_valid[buffer_read];

  // ---------------------------------------------------------------------------
  // Poison register
  // ---------------------------------------------------------------------------
  logic                 poison_valid;
  logic [7:0]           poison_held_tag;
  logic [3:0]           poison_held_generation;
  logic [2:0]           poison_held_group;
  logic [DESC_BITS-1:0] poison_descriptor;

  always_comb begin
    poison_descriptor                                = '0;
    poison_descriptor[DESC_TYPE_LSB +: 4]            = DESC_POISON;
    poison_descriptor[DESC_GROUP_LSB +: 3]           = poison_held_group;
    poison_descriptor[DESC_TAG_LSB +: 8]             = poison_held_tag;
    poison_descriptor[DESC_GENERATION_LSB +: 4]      = poison_held_generation;
  end

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------
  // Between notifications a poison goes first. A two-beat notification goes
  // before a buffered message, which can ride in its second beat, and
  // otherwise the pipeline and the buffer take turns. Inside a notification
  // only its second beat may load, and a poison or buffered message rides in
  // its descriptor slot.
  logic                 output_valid;
  logic                 output_free;
  logic                 within_notice;
  logic                 favor_message;
  logic                 beat_wins;
  logic                 take_beat;
  logic                 take_poison;
  logic                 take_buffer;
  logic                 output_load;
  logic                 load_desc_valid;
  logic [DESC_BITS-1:0] load_desc;

  assign output_free = !output_valid || ntf_ready;
  assign beat_wins   = !buffer_ready || !favor_message || !beat_last;
  assign take_beat   = output_free && beat_ready && (within_notice || (!poison_valid && beat_wins));
  assign take_poison = output_free && poison_valid && (!within_notice || beat_ready);
  assign take_buffer = output_free && buffer_ready && !poison_valid && (within_notice ? beat_ready : (!beat_ready || !beat_wins));
  assign output_load = take_beat || take_poison || take_buffer;

  always_comb begin
    load_desc_valid = 1'b1;
    load_desc       = '0;
    if (take_poison) begin
      load_desc = poison_descriptor;
    end else if (take_buffer) begin
      load_desc = DESC_BITS'(buffer_descriptor[buffer_read]);
    end else if (take_beat && !within_notice) begin
      load_desc[NOTICE_BITS-1:0] = beat_notice;
    end else begin
      load_desc_valid = 1'b0;
    end
  end

  assign skid_load = transit_move && !take_beat;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      skid_valid    <= 1'b0;
      within_notice <= 1'b0;
      favor_message <= 1'b0;
      buffer_valid  <= '0;
      buffer_read   <= '0;
      buffer_write  <= '0;
      poison_valid  <= 1'b0;
    end else begin
      if (skid_valid) begin
        skid_valid <= !take_beat;
      end else begin
        skid_valid <= skid_load;
      end

      if (take_beat) begin
        within_notice <= !beat_last;
      end

      if (!within_notice && take_beat && buffer_ready && beat_last) begin
        favor_message <= 1'b1;
      end else if (!within_notice && take_buffer && beat_ready) begin
        favor_message <= 1'b0;
      end

      if (buffer_load) begin
        buffer_valid[buffer_write] <= 1'b1;
        buffer_write               <= following(buffer_write);
      end
      if (take_buffer) begin
        buffer_valid[buffer_read] <= 1'b0;
        buffer_read               <= following(buffer_read);
      end

      if (message_stage_valid && message_stage_poison) begin
        poison_valid <= 1'b1;
      end else if (take_poison) begin
        poison_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Skid, buffer and poison contents
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (skid_load) begin
      skid_first  <= transit_first;
      skid_last   <= transit_last;
      skid_notice <= transit_notice;
    end
  end

  kangra_clock_gate u_skid_gate (
    .clock       (clock),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= transit_data;
  end

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    logic entry_clock;

    kangra_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (buffer_load && (buffer_write == 2'(entry))),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    logic [MESSAGE_BITS-1:0] descriptor;

    always_ff @(posedge entry_clock) begin
      descriptor <= message_stage_descriptor;
    end

    assign buffer_descriptor[entry] = descriptor;
  end

  always_ff @(posedge clock) begin
    if (message_stage_valid && message_stage_poison) begin
      poison_held_tag        <= poison_tag;
      poison_held_generation <= poison_generation;
      poison_held_group      <= poison_group;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic                 output_desc_valid;
  logic [DESC_BITS-1:0] output_desc;
  logic                 output_data_valid;
  logic [BEAT_BITS-1:0] output_data;
  logic                 output_data_last;
  logic                 output_first;
  logic [7:0]           output_tag;
  logic [2:0]           output_group;
  logic                 desc_clock;
  logic                 data_clock;
  logic                 accept;

  always_ff @(posedge clock) begin
    if (reset) begin
      output_valid      <= 1'b0;
      output_desc_valid <= 1'b0;
      output_data_valid <= 1'b0;
      output_data_last  <= 1'b0;
      output_first      <= 1'b0;
    end else if (output_load) begin
      output_valid      <= 1'b1;
      output_desc_valid <= load_desc_valid;
      output_data_valid <= take_beat;
      output_data_last  <= take_beat && beat_last;
      output_first      <= take_beat && beat_first;
    end else if (ntf_ready) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (take_beat) begin
      output_tag   <= beat_notice[DESC_TAG_LSB +: 8];
      output_group <= beat_notice[DESC_GROUP_LSB +: 3];
    end
  end

  kangra_clock_gate u_desc_gate (
    .clock       (clock),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clock (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    output_desc <= load_desc;
  end

  kangra_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (take_beat),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    output_data <= beat_data;
  end

  assign ntf_valid      = output_valid;
  assign ntf_desc_valid = output_desc_valid;
  assign ntf_desc       = output_desc;
  assign ntf_data_valid = output_data_valid;
  assign ntf_data       = output_data;
  assign ntf_data_last  = output_data_last;

  // ---------------------------------------------------------------------------
  // Port events
  // ---------------------------------------------------------------------------
  assign accept = output_valid && ntf_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      start_valid           <= 1'b0;
      notice_release_valid  <= 1'b0;
      message_release_valid <= 1'b0;
      message_pop           <= 1'b0;
      poison_pop            <= 1'b0;
    end else begin
      start_valid           <= accept && output_data_valid && output_first;
      notice_release_valid  <= accept && output_data_valid && output_data_last;
      message_release_valid <= accept && output_desc_valid &&
                               ((output_desc[DESC_TYPE_LSB +: 4] == DESC_COMPLETION) ||
                                (output_desc[DESC_TYPE_LSB +: 4] == DESC_POISON));
      message_pop           <= take_buffer;
      poison_pop            <= take_poison;
    end
  end

  always_ff @(posedge clock) begin
    start_group          <= output_group;
    notice_release_tag   <= output_tag;
    message_release_kind <= (output_desc[DESC_TYPE_LSB +: 4] == DESC_POISON);
    message_release_tag  <= output_desc[DESC_TAG_LSB +: 8];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  held_until_accepted : assert property (@(posedge clock) disable iff (reset)
    ntf_valid && !ntf_ready |=> ntf_valid && $stable(ntf_desc_valid) && $stable(ntf_desc) &&
                                $stable(ntf_data_valid) && $stable(ntf_data_last) && $stable(ntf_data));

  beats_consecutive : assert property (@(posedge clock) disable iff (reset)
    within_notice && ntf_valid |-> ntf_data_valid && output_first);

  second_beat_inside : assert property (@(posedge clock) disable iff (reset)
    take_beat |-> (beat_first == !within_notice));

  buffer_no_overflow : assert property (@(posedge clock) disable iff (reset)
    buffer_load |-> !buffer_valid[buffer_write]);

  poison_no_overwrite : assert property (@(posedge clock) disable iff (reset)
    message_stage_valid && message_stage_poison |-> !poison_valid);

  // A completion must not pass the first beat of its own notification. The
  // tracker requests it only after the notification has left. The beats are
  // passed as arguments, so the assertion samples them with the tag.
  function automatic logic first_beat_behind(input logic                        skid_head,
                                             input logic [7:0]                    skid_tag,
                                             input logic [FLIGHT_POINTS-1:0]      point_valid,
                                             input logic [FLIGHT_POINTS-1:0][7:0] point_tag,
                                             input logic [7:0]                    tag);
    first_beat_behind = skid_head && (skid_tag == tag);
    for (int point = 0; point < FLIGHT_POINTS; point++) begin
      if (point_valid[point] && (point_tag[point] == tag)) begin
        first_beat_behind = 1'b1;
      end
    end
  endfunction

  completion_after_notice : assert property (@(posedge clock) disable iff (reset)
    take_buffer && (buffer_descriptor[buffer_read][DESC_TYPE_LSB +: 4] == DESC_COMPLETION) |->
      !first_beat_behind(skid_valid && skid_first, skid_notice[DESC_TAG_LSB +: 8], flight_valid, flight_tag,
                         buffer_descriptor[buffer_read][DESC_TAG_LSB +: 8]));

endmodule

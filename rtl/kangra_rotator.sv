// ============================================================================
// kangra_rotator.sv : payload byte alignment to write beats
// ============================================================================

module kangra_rotator #(
  parameter int FRAME_BITS = 5
)
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  test_enable,

  input  logic                  line_valid,
  input  logic [511:0]          line_data,
  input  logic [8:0]            line_number,
  input  logic [FRAME_BITS-1:0] line_entry,
  input  logic [7:0]            line_index,
  input  logic                  line_final,
  input  logic                  line_token,
  input  logic [5:0]            line_shift,
  input  logic [7:0]            line_beats,
  input  logic                  line_flush,
  input  logic [5:0]            line_tail,
  input  logic [2:0]            line_offset,

  output logic                  replay_valid,
  output logic [FRAME_BITS-1:0] replay_entry,
  output logic [8:0]            replay_number,
  output logic [7:0]            replay_index,
  output logic                  retire_valid,

  output logic                  payload_valid,
  input  logic                  payload_ready,
  output logic [511:0]          payload_data,
  output logic                  payload_last,
  output logic                  payload_end,
  output logic [5:0]            payload_tail
);

  localparam int LANES = 64;
  localparam int WORDS = 8;

  // ===========================================================================
  // Line fields
  // ===========================================================================

  // The staging buffer sends a line's fields one cycle ahead of its data,
  // so that they cross the die into these registers.
  logic [8:0]            input_number;
  logic [FRAME_BITS-1:0] input_entry;
  logic [7:0]            input_index;
  logic                  input_final;
  logic                  input_token;
  logic [5:0]            input_shift;
  logic [7:0]            input_beats;
  logic                  input_flush;
  logic [5:0]            input_tail;
  logic [2:0]            input_offset;
  logic [2:0]            input_byte_shift [WORDS];

  always_ff @(posedge clock) begin
    input_number <= line_number;
    input_entry  <= line_entry;
    input_index  <= line_index;
    input_final  <= line_final;
    input_token  <= line_token;
    input_shift  <= line_shift;
    input_beats  <= line_beats;
    input_flush  <= line_flush;
    input_tail   <= line_tail;
    input_offset <= line_offset;
  end

  // Each 64-bit word of the rotated line has its own copy of the shift. A
  // single copy would need a select tree over 512 multiplexers, which is
  // slower than the rotation itself.
  always_ff @(posedge clock) begin
    for (int word = 0; word < WORDS; word++)
      input_byte_shift[word] <= line_shift[2:0];
  end

  // ===========================================================================
  // First stage (shift by 0 to 7 bytes)
  // ===========================================================================

  logic [511:0] first_rotated;

  for (genvar lane = 0; lane < LANES; lane++) begin : first_lane
    logic [7:0][7:0] choice;
    for (genvar step = 0; step < 8; step++) begin : first_choice
      assign choice[step] = line_data[8*((lane + step) % LANES) +: 8];
    end
    assign first_rotated[8*lane +: 8] = choice[input_byte_shift[lane/8]];
  end

  logic                  partial_valid;
  logic [511:0]          partial_data;
  logic [8:0]            partial_number;
  logic [FRAME_BITS-1:0] partial_entry;
  logic [7:0]            partial_index;
  logic                  partial_final;
  logic                  partial_token;
  logic [5:0]            partial_shift;
  logic                  partial_starts;
  logic                  partial_last;
  logic                  partial_end;
  logic                  partial_flush;
  logic [5:0]            partial_tail;
  logic [2:0]            partial_word_shift [WORDS];
  logic                  partial_clock;

  logic line_refused;
  logic replay_delayed;

  // The staging buffer sees a replay one cycle late, so the line that
  // arrives in the cycle after the replay is dropped as well.
  always_ff @(posedge clock) begin
    if (reset) begin
      partial_valid  <= 1'b0;
      replay_delayed <= 1'b0;
    end else begin
      partial_valid  <= line_valid & !line_refused & !replay_delayed;
      replay_delayed <= line_refused;
    end
  end

  // Line tags
  // A beat ends its burst at the frame's last beat or at a page end. With
  // the page offset in beats, beat j ends a page when j plus the offset is
  // 63 modulo 64.
  always_ff @(posedge clock) begin
    partial_number <= input_number;
    partial_entry  <= input_entry;
    partial_index  <= input_index;
    partial_final  <= input_final;
    partial_token  <= input_token;
    partial_shift  <= input_shift;
    partial_starts <= !input_token & (input_index < input_beats);
    partial_last   <= input_beats - input_index == 8'd1;
    partial_end    <= input_index[5:0] + 6'(input_offset) == 6'd63;
    partial_flush  <= input_final & input_flush;
    partial_tail   <= input_tail;
    for (int word = 0; word < WORDS; word++)
      partial_word_shift[word] <= input_shift[5:3];
  end

  kangra_clock_gate u_partial_gate (
    .clock       (clock),
    .enable      (line_valid & !input_token),
    .test_enable (test_enable),
    .gated_clock (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_data <= first_rotated;
  end

  // ===========================================================================
  // Second stage (shift by multiples of 8 bytes)
  // ===========================================================================

  logic [511:0] second_rotated;

  for (genvar lane = 0; lane < LANES; lane++) begin : second_lane
    logic [7:0][7:0] choice;
    for (genvar step = 0; step < 8; step++) begin : second_choice
      assign choice[step] = partial_data[8*((lane + 8*step) % LANES) +: 8];
    end
    assign second_rotated[8*lane +: 8] = choice[partial_word_shift[lane/8]];
  end

  // ===========================================================================
  // Beat assembly
  // ===========================================================================

  logic                  previous_pending;
  logic                  previous_flush;
  logic [511:0]          previous_data;
  logic [FRAME_BITS-1:0] previous_entry;
  logic [7:0]            previous_index;
  logic [5:0]            previous_shift;
  logic                  previous_last;
  logic                  previous_end;
  logic [5:0]            previous_tail;
  logic                  previous_clock;

  logic partial_live;
  logic flush_emit;
  logic merge_emit;
  logic emit_clear;
  logic line_take;
  logic line_refuse;
  logic previous_load;

  // Beat j of a frame starts in rotated line j and ends in line j+1, and
  // it leaves when that next line arrives. A frame whose last beat fits in
  // its last line sends that beat alone (a flush) in a later cycle.
  assign partial_live  = partial_valid & !line_refused;
  assign flush_emit    = previous_pending & previous_flush;
  assign merge_emit    = previous_pending & !previous_flush & partial_live;
  assign payload_valid = flush_emit | merge_emit;
  assign emit_clear    = !payload_valid | payload_ready;

  // The read pipeline cannot hold. A line that cannot move on is dropped
  // and read again from the staging banks (a replay).
  assign line_take     = partial_live & emit_clear;
  assign line_refuse   = partial_live & !line_take;
  assign previous_load = line_take & partial_starts;

  always_ff @(posedge clock) begin
    if (reset)
      previous_pending <= 1'b0;
    else if (previous_load)
      previous_pending <= 1'b1;
    else if (payload_valid & payload_ready)
      previous_pending <= 1'b0;
  end

  kangra_clock_gate u_previous_gate (
    .clock       (clock),
    .enable      (previous_load),
    .test_enable (test_enable),
    .gated_clock (previous_clock)
  );

  // Held line
  always_ff @(posedge previous_clock) begin
    previous_data  <= second_rotated;
    previous_flush <= partial_flush;
    previous_entry <= partial_entry;
    previous_index <= partial_index;
    previous_shift <= partial_shift;
    previous_last  <= partial_last;
    previous_end   <= partial_last | partial_end;
    previous_tail  <= partial_tail;
  end

  // A flush takes every lane from the held line.
  for (genvar lane = 0; lane < LANES; lane++) begin : merge_lane
    logic keep_previous;
    assign keep_previous = previous_flush | (7'(previous_shift) + 7'(lane) < 7'(LANES));
    assign payload_data[8*lane +: 8] = keep_previous ? previous_data[8*lane +: 8]
                                                     : second_rotated[8*lane +: 8];
  end

  assign payload_last = previous_last;
  assign payload_end  = previous_end;
  assign payload_tail = previous_tail;

  // ===========================================================================
  // Replay and retirement
  // ===========================================================================

  logic final_live;

  // Only the refusal waits on the writer's ready. A line that was live and
  // not refused was taken, so retirement follows from registers beside the
  // decision.
  always_ff @(posedge clock) begin
    if (reset) begin
      line_refused <= 1'b0;
      final_live   <= 1'b0;
    end else begin
      line_refused <= line_refuse;
      final_live   <= partial_live & partial_final;
    end
  end

  assign replay_valid = line_refused;
  assign retire_valid = final_live & !line_refused;

  always_ff @(posedge clock) begin
    replay_entry  <= partial_entry;
    replay_number <= partial_number;
    replay_index  <= partial_index;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clock) disable iff (reset) merge_emit |-> !partial_token);
  assert property (@(posedge clock) disable iff (reset)
                   merge_emit |-> (partial_entry == previous_entry) && (partial_index == previous_index + 8'd1));

endmodule

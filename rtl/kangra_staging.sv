// ============================================================================
// kangra_staging.sv : payload staging ring and drain sequencer
// ============================================================================

module kangra_staging
  import kangra_pkg::*;
#(
  parameter int FRAME_BITS = 5
)
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  test_enable,

  input  logic                  alloc_valid,
  input  logic [7:0]            alloc_tag,
  input  logic [2:0]            alloc_pool,
  input  logic [23:0]           page_offsets,
  input  logic                  beat_valid,
  input  logic [511:0]          beat_data,
  input  logic                  status_valid,
  input  logic [7:0]            status_tag,
  input  logic [13:0]           status_length,
  input  logic                  header_valid,
  input  logic [7:0]            header_tag,
  input  logic [7:0]            header_length,
  output logic                  staging_ready,

  output logic                  line_valid,
  output logic [511:0]          line_data,
  output logic [8:0]            line_number,
  output logic [FRAME_BITS-1:0] line_entry,
  output logic [7:0]            line_index,
  output logic                  line_final,
  output logic                  line_token,
  output logic [5:0]            line_shift,
  output logic [7:0]            line_beats,
  output logic                  line_flush,
  output logic [5:0]            line_tail,
  output logic [13:0]           line_length,
  output logic [7:0]            line_tag,
  output logic [2:0]            line_pool,
  output logic [2:0]            line_offset,

  input  logic                  replay_valid,
  input  logic [FRAME_BITS-1:0] replay_entry,
  input  logic [8:0]            replay_number,
  input  logic [7:0]            replay_index,
  input  logic                  retire_valid
);

  localparam int LINE_COUNT    = 512;
  localparam int SLICE_COUNT   = 4;
  localparam int FRAME_DEPTH   = 1 << FRAME_BITS;
  localparam int READY_LINES   = 4;
  localparam int READY_FRAMES  = 2;

  // ===========================================================================
  // Line write
  // ===========================================================================

  logic [9:0] write_pointer;
  logic [9:0] free_pointer;

  always_ff @(posedge clock) begin
    if (reset)
      write_pointer <= 10'd0;
    else
      write_pointer <= write_pointer + 10'(beat_valid);
  end

  // ===========================================================================
  // Frame list
  // ===========================================================================

  logic [FRAME_BITS:0]    alloc_pointer;
  logic [FRAME_BITS:0]    setup_pointer;
  logic [FRAME_BITS:0]    retire_pointer;
  logic [FRAME_BITS-1:0]  header_pointer;
  logic [FRAME_BITS-1:0]  status_pointer;
  logic [FRAME_DEPTH-1:0] header_known;
  logic [FRAME_DEPTH-1:0] status_known;

  logic [7:0]  entry_tag    [FRAME_DEPTH];
  logic [2:0]  entry_pool   [FRAME_DEPTH];
  logic [2:0]  entry_offset [FRAME_DEPTH];
  logic [8:0]  entry_first  [FRAME_DEPTH];
  logic [7:0]  entry_header [FRAME_DEPTH];
  logic [13:0] entry_length [FRAME_DEPTH];

  // Entry fields
  // The page offset is sampled at the first beat. A configuration write
  // then applies only to frames that start after it.
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < FRAME_DEPTH; entry++) begin
      if (alloc_valid && alloc_pointer[FRAME_BITS-1:0] == FRAME_BITS'(entry)) begin
        entry_tag[entry]    <= alloc_tag;
        entry_pool[entry]   <= alloc_pool;
        entry_offset[entry] <= page_offsets[3*alloc_pool +: 3];
        entry_first[entry]  <= write_pointer[8:0];
      end
      if (status_valid && status_pointer == FRAME_BITS'(entry))
        entry_length[entry] <= status_length;
      if (header_valid && header_pointer == FRAME_BITS'(entry))
        entry_header[entry] <= header_length;
    end
  end

  // Pointers and flags
  always_ff @(posedge clock) begin
    if (reset) begin
      alloc_pointer  <= '0;
      retire_pointer <= '0;
      header_pointer <= '0;
      status_pointer <= '0;
      header_known   <= '0;
      status_known   <= '0;
    end else begin
      alloc_pointer  <= alloc_pointer + (FRAME_BITS+1)'(alloc_valid);
      retire_pointer <= retire_pointer + (FRAME_BITS+1)'(retire_valid);
      header_pointer <= header_pointer + FRAME_BITS'(header_valid);
      status_pointer <= status_pointer + FRAME_BITS'(status_valid);
      for (int entry = 0; entry < FRAME_DEPTH; entry++) begin
        if (header_valid && header_pointer == FRAME_BITS'(entry))
          header_known[entry] <= 1'b1;
        else if (retire_valid && retire_pointer[FRAME_BITS-1:0] == FRAME_BITS'(entry))
          header_known[entry] <= 1'b0;
        if (status_valid && status_pointer == FRAME_BITS'(entry))
          status_known[entry] <= 1'b1;
        else if (retire_valid && retire_pointer[FRAME_BITS-1:0] == FRAME_BITS'(entry))
          status_known[entry] <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Occupancy and ready
  // ===========================================================================

  logic [FRAME_BITS-1:0] retire_index;
  logic [7:0]            retire_lines;
  logic [9:0]            lines_used;
  logic [FRAME_BITS:0]   frames_used;

  // Frames are freed in order and the oldest one starts at the free
  // pointer. It holds exactly as many lines as its length needs, because
  // the ingress ends an over-length frame at its last stored beat.
  assign retire_index = retire_pointer[FRAME_BITS-1:0];
  assign retire_lines = 8'((entry_length[retire_index] + 14'd63) >> 6);
  assign lines_used   = write_pointer - free_pointer;
  assign frames_used  = alloc_pointer - retire_pointer;

  // Counting this cycle's beat and frame start, four more beats and two
  // more frame starts can arrive before the ingress stops on ready. The
  // arrivals only select between two compares, which keeps them shallow.
  always_ff @(posedge clock) begin
    if (reset) begin
      free_pointer  <= 10'd0;
      staging_ready <= 1'b0;
    end else begin
      if (retire_valid)
        free_pointer <= free_pointer + 10'(retire_lines);
      staging_ready <= (beat_valid ? (lines_used < 10'(LINE_COUNT - READY_LINES))
                                   : (lines_used <= 10'(LINE_COUNT - READY_LINES)))
                     & (alloc_valid ? (frames_used < (FRAME_BITS+1)'(FRAME_DEPTH - READY_FRAMES))
                                    : (frames_used <= (FRAME_BITS+1)'(FRAME_DEPTH - READY_FRAMES)));
    end
  end

  // ===========================================================================
  // Frame setup
  // ===========================================================================

  logic [FRAME_BITS-1:0] setup_index;
  logic                  setup_header_now;
  logic [7:0]            setup_header;
  logic                  setup_ready;
  logic                  setup_load;

  logic                  setup_valid;
  logic [FRAME_BITS-1:0] setup_entry;
  logic [8:0]            setup_start;
  logic [5:0]            setup_shift;
  logic [14:0]           setup_less;
  logic [7:0]            setup_tag;
  logic [2:0]            setup_pool;
  logic [2:0]            setup_offset;

  logic                  issue_take;
  logic [FRAME_BITS-1:0] replay_distance;
  logic                  resume_valid;
  logic [8:0]            resume_number;
  logic [7:0]            resume_index;

  // The header length is taken straight from the parser in its arrival
  // cycle, which saves a cycle on short frames.
  assign setup_index      = setup_pointer[FRAME_BITS-1:0];
  assign setup_header_now = header_valid & !header_known[setup_index] & (header_pointer == setup_index);
  assign setup_header     = header_known[setup_index] ? entry_header[setup_index] : header_length;
  assign setup_ready      = (setup_pointer != alloc_pointer) & status_known[setup_index]
                          & (header_known[setup_index] | setup_header_now);
  assign setup_load       = setup_ready & (!setup_valid | issue_take) & !replay_valid;
  assign replay_distance  = replay_entry - retire_pointer[FRAME_BITS-1:0];

  always_ff @(posedge clock) begin
    if (setup_load) begin
      setup_entry  <= setup_index;
      setup_start  <= entry_first[setup_index] + 9'(setup_header[7:6]);
      setup_shift  <= setup_header[5:0];
      setup_less   <= {1'b0, entry_length[setup_index]} + ~{7'd0, setup_header};
      setup_tag    <= entry_tag[setup_index];
      setup_pool   <= entry_pool[setup_index];
      setup_offset <= entry_offset[setup_index];
    end
  end

  // A replay restarts the drain at the refused line. The frame is set up
  // again from its list entry and the issue resumes at that line.
  always_ff @(posedge clock) begin
    if (reset) begin
      setup_valid   <= 1'b0;
      setup_pointer <= '0;
      resume_valid  <= 1'b0;
    end else if (replay_valid) begin
      setup_valid   <= 1'b0;
      setup_pointer <= retire_pointer + (FRAME_BITS+1)'(replay_distance);
      resume_valid  <= 1'b1;
    end else begin
      setup_valid   <= setup_load | (setup_valid & !issue_take);
      setup_pointer <= setup_pointer + (FRAME_BITS+1)'(setup_load);
      if (issue_take)
        resume_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (replay_valid) begin
      resume_number <= replay_number;
      resume_index  <= replay_index;
    end
  end

  // ===========================================================================
  // Line issue
  // ===========================================================================

  logic                  issue_active;
  logic                  issue_token;
  logic [8:0]            issue_number;
  logic [7:0]            issue_index;
  logic [7:0]            issue_last;
  logic [FRAME_BITS-1:0] issue_entry;
  logic [5:0]            issue_shift;
  logic [7:0]            issue_beats;
  logic                  issue_flush;
  logic [5:0]            issue_tail;
  logic [13:0]           issue_length;
  logic [7:0]            issue_tag;
  logic [2:0]            issue_pool;
  logic [2:0]            issue_offset;

  logic write_conflict;
  logic issue_fire;
  logic issue_final;
  logic tail_carry;

  // Writes win the bank. Because lines alternate banks, a read that loses
  // takes the other bank in the next cycle and the two streams fall into
  // step.
  assign write_conflict = beat_valid & (write_pointer[0] == issue_number[0]);
  assign issue_fire     = issue_active & !replay_valid & (issue_token | !write_conflict);
  assign issue_final    = issue_token | (issue_index == issue_last);
  assign issue_take     = setup_valid & !replay_valid & (!issue_active | (issue_fire & issue_final));

  // When shift and tail together pass a line boundary, the last beat ends
  // in the frame's last line and that line starts no beat. Otherwise the
  // last beat fits in its own line and leaves alone (a flush).
  assign tail_carry = ({1'b0, setup_shift} + {1'b0, setup_less[5:0]}) >= 7'd64;

  always_ff @(posedge clock) begin
    if (reset)
      issue_active <= 1'b0;
    else if (replay_valid)
      issue_active <= 1'b0;
    else if (issue_take)
      issue_active <= 1'b1;
    else if (issue_fire & issue_final)
      issue_active <= 1'b0;
  end

  // Frame fields and line count
  always_ff @(posedge clock) begin
    if (issue_take) begin
      issue_token  <= setup_less[14];
      issue_number <= resume_valid ? resume_number : setup_start;
      issue_index  <= resume_valid ? resume_index : 8'd0;
      issue_last   <= setup_less[13:6] + 8'(tail_carry);
      issue_entry  <= setup_entry;
      issue_shift  <= setup_shift;
      issue_beats  <= setup_less[13:6] + 8'd1;
      issue_flush  <= !tail_carry;
      issue_tail   <= setup_less[5:0];
      issue_length <= setup_less[13:0] + 14'd1;
      issue_tag    <= setup_tag;
      issue_pool   <= setup_pool;
      issue_offset <= setup_offset;
    end else if (issue_fire) begin
      issue_number <= issue_number + 9'd1;
      issue_index  <= issue_index + 8'd1;
    end
  end

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  logic                  access_valid;
  logic                  access_token;
  logic [8:0]            access_number;
  logic [FRAME_BITS-1:0] access_entry;
  logic [7:0]            access_index;
  logic                  access_final;
  logic [5:0]            access_shift;
  logic [7:0]            access_beats;
  logic                  access_flush;
  logic [5:0]            access_tail;
  logic [13:0]           access_length;
  logic [7:0]            access_tag;
  logic [2:0]            access_pool;
  logic [2:0]            access_offset;

  logic                  fetch_valid;
  logic                  fetch_token;
  logic [8:0]            fetch_number;
  logic [FRAME_BITS-1:0] fetch_entry;
  logic [7:0]            fetch_index;
  logic                  fetch_final;
  logic [5:0]            fetch_shift;
  logic [7:0]            fetch_beats;
  logic                  fetch_flush;
  logic [5:0]            fetch_tail;
  logic [13:0]           fetch_length;
  logic [7:0]            fetch_tag;
  logic [2:0]            fetch_pool;
  logic [2:0]            fetch_offset;

  logic fetch_read;

  assign fetch_read = fetch_valid & !fetch_token;

  // Stage valids
  always_ff @(posedge clock) begin
    if (reset) begin
      access_valid <= 1'b0;
      fetch_valid  <= 1'b0;
      line_valid   <= 1'b0;
    end else begin
      access_valid <= issue_fire;
      fetch_valid  <= access_valid & !replay_valid;
      line_valid   <= fetch_valid & !replay_valid;
    end
  end

  // Stage tags
  always_ff @(posedge clock) begin
    access_token  <= issue_token;
    access_number <= issue_number;
    access_entry  <= issue_entry;
    access_index  <= issue_index;
    access_final  <= issue_final;
    access_shift  <= issue_shift;
    access_beats  <= issue_beats;
    access_flush  <= issue_flush;
    access_tail   <= issue_tail;
    access_length <= issue_length;
    access_tag    <= issue_tag;
    access_pool   <= issue_pool;
    access_offset <= issue_offset;

    fetch_token  <= access_token;
    fetch_number <= access_number;
    fetch_entry  <= access_entry;
    fetch_index  <= access_index;
    fetch_final  <= access_final;
    fetch_shift  <= access_shift;
    fetch_beats  <= access_beats;
    fetch_flush  <= access_flush;
    fetch_tail   <= access_tail;
    fetch_length <= access_length;
    fetch_tag    <= access_tag;
    fetch_pool   <= access_pool;
    fetch_offset <= access_offset;

    line_token  <= fetch_token;
    line_number <= fetch_number;
    line_entry  <= fetch_entry;
    line_index  <= fetch_index;
    line_final  <= fetch_final;
    line_shift  <= fetch_shift;
    line_beats  <= fetch_beats;
    line_flush  <= fetch_flush;
    line_tail   <= fetch_tail;
    line_length <= fetch_length;
    line_tag    <= fetch_tag;
    line_pool   <= fetch_pool;
    line_offset <= fetch_offset;
  end

  // ===========================================================================
  // Banks
  // ===========================================================================

  logic            issue_read;
  logic [1:0]      memory_enable;
  logic [1:0]      memory_write;
  logic [1:0][7:0] memory_address;

  // The macro pins are driven straight from these registers.
  assign issue_read = issue_fire & !issue_token;

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (reset) begin
        memory_enable[bank] <= 1'b0;
        memory_write[bank]  <= 1'b0;
      end else begin
        memory_write[bank]  <= beat_valid & (write_pointer[0] == 1'(bank));
        memory_enable[bank] <= (beat_valid & (write_pointer[0] == 1'(bank)))
                             | (issue_read & (issue_number[0] == 1'(bank)));
      end
      memory_address[bank] <= (beat_valid & (write_pointer[0] == 1'(bank))) ? write_pointer[8:1]
                                                                            : issue_number[8:1];
    end
  end

  // Each slice pairs the two banks' macros across one pin channel, and its
  // write and read registers sit in that channel.
  for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : slice_memory
    logic              write_clock;
    logic              read_clock;
    logic [127:0]      write_word;
    logic [1:0][127:0] read_word;
    logic [127:0]      line_word;

    kangra_clock_gate u_write_gate (
      .clock       (clock),
      .enable      (beat_valid),
      .test_enable (test_enable),
      .gated_clock (write_clock)
    );

    always_ff @(posedge write_clock) begin
      write_word <= beat_data[128*slice +: 128];
    end

    for (genvar bank = 0; bank < 2; bank++) begin : bank_memory
      kangra_sram_256x128 u_memory (
        .clk        (clock),
        .enable     (memory_enable[bank]),
        .write      (memory_write[bank]),
        .address    (memory_address[bank]),
        .write_data (write_word),
        .read_data  (read_word[bank])
      );
    end

    kangra_clock_gate u_read_gate (
      .clock       (clock),
      .enable      (fetch_read),
      .test_enable (test_enable),
      .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock) begin
      line_word <= fetch_number[0] ? read_word[1] : read_word[0];
    end

    assign line_data[128*slice +: 128] = line_word;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  logic [7:0] status_expected;
  logic [8:0] status_first;
  logic [8:0] status_lines;

  assign status_expected = (alloc_valid && alloc_pointer[FRAME_BITS-1:0] == status_pointer) ? alloc_tag
                                                                                 : entry_tag[status_pointer];
  assign status_first    = (alloc_valid && alloc_pointer[FRAME_BITS-1:0] == status_pointer) ? write_pointer[8:0]
                                                                                 : entry_first[status_pointer];
  assign status_lines    = 9'((status_length + 14'd63) >> 6);

  assert property (@(posedge clock) disable iff (reset) beat_valid |-> lines_used < 10'(LINE_COUNT));
  assert property (@(posedge clock) disable iff (reset) alloc_valid |-> frames_used < (FRAME_BITS+1)'(FRAME_DEPTH));
  assert property (@(posedge clock) disable iff (reset) header_valid |-> header_tag == entry_tag[header_pointer]);
  assert property (@(posedge clock) disable iff (reset) status_valid |-> status_tag == status_expected);
  assert property (@(posedge clock) disable iff (reset)
                   status_valid |-> (status_length != 14'd0) && (status_length <= 14'(MAX_FRAME_BYTES)));
  assert property (@(posedge clock) disable iff (reset)
                   status_valid |-> write_pointer[8:0] + 9'(beat_valid) == status_first + status_lines);
  assert property (@(posedge clock) disable iff (reset) !(issue_read & beat_valid & (issue_number[0] == write_pointer[0])));

endmodule

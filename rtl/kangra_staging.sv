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
  // Replay and retire inputs
  // ===========================================================================

  // Both come from the rotator below the notch and are registered here
  // before they steer anything. The rotator drops the one line that
  // leaves the fetch stage in the meantime.
  logic                  restart_valid;
  logic [FRAME_BITS-1:0] restart_entry;
  logic                  retire_seen;

  always_ff @(posedge clock) begin
    if (reset) begin
      restart_valid <= 1'b0;
      retire_seen   <= 1'b0;
    end else begin
      restart_valid <= replay_valid;
      retire_seen   <= retire_valid;
    end
  end

  always_ff @(posedge clock) begin
    restart_entry <= replay_entry;
  end

  // ===========================================================================
  // Frame list
  // ===========================================================================

  logic [FRAME_BITS:0]    alloc_pointer;
  logic [FRAME_BITS:0]    select_pointer;
  logic [FRAME_BITS:0]    retire_pointer;
  logic [FRAME_DEPTH-1:0] retire_mask;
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

  logic                  pending_valid;
  logic [FRAME_BITS-1:0] pending_index;
  logic [7:0]            pending_tag;
  logic [2:0]            pending_pool;
  logic [2:0]            pending_offset;
  logic [8:0]            pending_first;

  // Entry fields
  // The fields of a frame start are registered as they arrive from the
  // ingress and written to the list in the next cycle. The page offset is
  // sampled at the first beat, so a configuration write applies only to
  // frames that start after it.
  always_ff @(posedge clock) begin
    if (reset)
      pending_valid <= 1'b0;
    else
      pending_valid <= alloc_valid;
  end

  always_ff @(posedge clock) begin
    pending_index  <= alloc_pointer[FRAME_BITS-1:0];
    pending_tag    <= alloc_tag;
    pending_pool   <= alloc_pool;
    pending_offset <= page_offsets[3*alloc_pool +: 3];
    pending_first  <= write_pointer[8:0];
  end

  for (genvar entry = 0; entry < FRAME_DEPTH; entry++) begin : frame_entry
    logic alloc_clock;
    logic status_clock;
    logic header_clock;

    kangra_clock_gate u_alloc_gate (
      .clock       (clock),
      .enable      (pending_valid && pending_index == FRAME_BITS'(entry)),
      .test_enable (test_enable),
      .gated_clock (alloc_clock)
    );

    kangra_clock_gate u_status_gate (
      .clock       (clock),
      .enable      (status_valid && status_pointer == FRAME_BITS'(entry)),
      .test_enable (test_enable),
      .gated_clock (status_clock)
    );

    kangra_clock_gate u_header_gate (
      .clock       (clock),
      .enable      (header_valid && header_pointer == FRAME_BITS'(entry)),
      .test_enable (test_enable),
      .gated_clock (header_clock)
    );

    logic [7:0]  tag;
    logic [2:0]  pool;
    logic [2:0]  offset;
    logic [8:0]  first;
    logic [13:0] length;
    logic [7:0]  header;

    always_ff @(posedge alloc_clock) begin
      tag    <= pending_tag;
      pool   <= pending_pool;
      offset <= pending_offset;
      first  <= pending_first;
    end

    always_ff @(posedge status_clock) begin
      length <= status_length;
    end

    always_ff @(posedge header_clock) begin
      header <= header_length;
    end

    assign entry_tag[entry]    = tag;
    assign entry_pool[entry]   = pool;
    assign entry_offset[entry] = offset;
    assign entry_first[entry]  = first;
    assign entry_length[entry] = length;
    assign entry_header[entry] = header;
  end

  // Pointers and flags
  always_ff @(posedge clock) begin
    if (reset) begin
      alloc_pointer  <= '0;
      retire_pointer <= '0;
      retire_mask    <= FRAME_DEPTH'(1);
      header_pointer <= '0;
      status_pointer <= '0;
      header_known   <= '0;
      status_known   <= '0;
    end else begin
      alloc_pointer  <= alloc_pointer + (FRAME_BITS+1)'(alloc_valid);
      retire_pointer <= retire_pointer + (FRAME_BITS+1)'(retire_seen);
      if (retire_seen)
        retire_mask <= {retire_mask[FRAME_DEPTH-2:0], retire_mask[FRAME_DEPTH-1]};
      header_pointer <= header_pointer + FRAME_BITS'(header_valid);
      status_pointer <= status_pointer + FRAME_BITS'(status_valid);
      for (int entry = 0; entry < FRAME_DEPTH; entry++) begin
        if (header_valid && header_pointer == FRAME_BITS'(entry))
          header_known[entry] <= 1'b1;
        else if (retire_seen && retire_mask[entry])
          header_known[entry] <= 1'b0;
        if (status_valid && status_pointer == FRAME_BITS'(entry))
          status_known[entry] <= 1'b1;
        else if (retire_seen && retire_mask[entry])
          status_known[entry] <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Occupancy and ready
  // ===========================================================================

  logic                  retire_pending;
  logic [13:0]           retire_length;
  logic [7:0]            retire_lines;
  logic [9:0]            lines_used;
  logic [9:0]            lines_counted;
  logic                  beat_counted;
  logic                  lines_room;
  logic [FRAME_BITS:0]   frames_used;

  // Frames are freed in order and the oldest one starts at the free
  // pointer. It holds exactly as many lines as its length needs, because
  // the ingress ends an over-length frame at its last stored beat. Its
  // lines are counted in one cycle and freed in the next, which delays
  // the ready by a cycle at most. The list is read through a one-hot copy
  // of the retire pointer.
  assign lines_used  = write_pointer - free_pointer;
  assign frames_used = alloc_pointer - retire_pointer;

  always_comb begin
    retire_length = '0;
    for (int entry = 0; entry < FRAME_DEPTH; entry++)
      retire_length |= {14{retire_mask[entry]}} & entry_length[entry];
  end

  always_ff @(posedge clock) begin
    retire_lines <= retire_length[13:6] + 8'(retire_length[5:0] != 6'd0);
  end

  // Counting this cycle's beat and frame start, four more beats and two
  // more frame starts can arrive before the ingress stops on ready. The
  // line count is registered a cycle late, so the beat of that cycle is
  // counted as well. The arrivals only select between compares, which
  // keeps them shallow.
  assign lines_room = beat_counted ? (beat_valid ? (lines_counted <= 10'(LINE_COUNT - READY_LINES - 2))
                                                 : (lines_counted <= 10'(LINE_COUNT - READY_LINES - 1)))
                                   : (beat_valid ? (lines_counted <= 10'(LINE_COUNT - READY_LINES - 1))
                                                 : (lines_counted <= 10'(LINE_COUNT - READY_LINES)));

  always_ff @(posedge clock) begin
    if (reset) begin
      retire_pending <= 1'b0;
      free_pointer   <= 10'd0;
      lines_counted  <= 10'd0;
      beat_counted   <= 1'b0;
      staging_ready  <= 1'b0;
    end else begin
      retire_pending <= retire_seen;
      if (retire_pending)
        free_pointer <= free_pointer + 10'(retire_lines);
      lines_counted <= lines_used;
      beat_counted  <= beat_valid;
      staging_ready <= lines_room
                     & (alloc_valid ? (frames_used < (FRAME_BITS+1)'(FRAME_DEPTH - READY_FRAMES))
                                    : (frames_used <= (FRAME_BITS+1)'(FRAME_DEPTH - READY_FRAMES)));
    end
  end

  // ===========================================================================
  // Frame selection
  // ===========================================================================

  logic [FRAME_BITS-1:0]  select_index;
  logic [FRAME_DEPTH-1:0] select_mask;
  logic                   select_ready;
  logic                   select_load;
  logic [13:0]            list_length;
  logic [7:0]             list_header;
  logic [8:0]             list_first;
  logic [7:0]             list_tag;
  logic [2:0]             list_pool;
  logic [2:0]             list_offset;

  logic                   select_valid;
  logic [1:0]             select_count;
  logic                   select_head;
  logic                   select_tail;
  logic [FRAME_BITS-1:0]  select_entry;
  logic [7:0]             select_lines;
  logic [5:0]             select_low;
  logic [5:0]             select_shift;
  logic [1:0]             select_skip;
  logic [8:0]             select_first;
  logic [7:0]             select_tag;
  logic [2:0]             select_pool;
  logic [2:0]             select_offset;

  logic                   setup_valid;
  logic                   setup_load;
  logic                   issue_take;

  // A frame is selected once its status and header length are stored.
  // The list is read through a one-hot copy of the select pointer, which
  // keeps the read to an AND-OR of two levels. Selected frames wait in a
  // buffer of two, so that a selection never waits on the issue in the
  // same cycle.
  assign select_index = select_pointer[FRAME_BITS-1:0];
  assign select_ready = (select_pointer != alloc_pointer) & |(select_mask & status_known & header_known);
  assign select_load  = select_ready & (select_count != 2'd2) & !restart_valid;

  always_comb begin
    list_length = '0;
    list_header = '0;
    list_first  = '0;
    list_tag    = '0;
    list_pool   = '0;
    list_offset = '0;
    for (int entry = 0; entry < FRAME_DEPTH; entry++) begin
      list_length |= {14{select_mask[entry]}} & entry_length[entry];
      list_header |= {8{select_mask[entry]}} & entry_header[entry];
      list_first  |= {9{select_mask[entry]}} & entry_first[entry];
      list_tag    |= {8{select_mask[entry]}} & entry_tag[entry];
      list_pool   |= {3{select_mask[entry]}} & entry_pool[entry];
      list_offset |= {3{select_mask[entry]}} & entry_offset[entry];
    end
  end

  logic [FRAME_BITS-1:0] buffer_entry  [2];
  logic [7:0]            buffer_lines  [2];
  logic [5:0]            buffer_low    [2];
  logic [5:0]            buffer_shift  [2];
  logic [1:0]            buffer_skip   [2];
  logic [8:0]            buffer_first  [2];
  logic [7:0]            buffer_tag    [2];
  logic [2:0]            buffer_pool   [2];
  logic [2:0]            buffer_offset [2];

  for (genvar slot = 0; slot < 2; slot++) begin : select_buffer
    logic                  buffer_clock;
    logic [FRAME_BITS-1:0] entry;
    logic [7:0]            lines;
    logic [5:0]            low;
    logic [5:0]            shift;
    logic [1:0]            skip;
    logic [8:0]            first;
    logic [7:0]            tag;
    logic [2:0]            pool;
    logic [2:0]            offset;

    kangra_clock_gate u_buffer_gate (
      .clock       (clock),
      .enable      (select_load && select_tail == 1'(slot)),
      .test_enable (test_enable),
      .gated_clock (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      entry  <= select_index;
      lines  <= list_length[13:6];
      low    <= list_length[5:0];
      shift  <= list_header[5:0];
      skip   <= list_header[7:6];
      first  <= list_first;
      tag    <= list_tag;
      pool   <= list_pool;
      offset <= list_offset;
    end

    assign buffer_entry[slot]  = entry;
    assign buffer_lines[slot]  = lines;
    assign buffer_low[slot]    = low;
    assign buffer_shift[slot]  = shift;
    assign buffer_skip[slot]   = skip;
    assign buffer_first[slot]  = first;
    assign buffer_tag[slot]    = tag;
    assign buffer_pool[slot]   = pool;
    assign buffer_offset[slot] = offset;
  end

  assign select_valid  = select_count != 2'd0;
  assign select_entry  = buffer_entry[select_head];
  assign select_lines  = buffer_lines[select_head];
  assign select_low    = buffer_low[select_head];
  assign select_shift  = buffer_shift[select_head];
  assign select_skip   = buffer_skip[select_head];
  assign select_first  = buffer_first[select_head];
  assign select_tag    = buffer_tag[select_head];
  assign select_pool   = buffer_pool[select_head];
  assign select_offset = buffer_offset[select_head];

  // A replay restarts the drain at the refused line. Its frame is selected
  // again from the list and the issue resumes at that line. The refused
  // frame is never older than the oldest frame in the list.
  logic                  replay_wrap;
  logic                  resume_valid;
  logic [8:0]            resume_number;
  logic [7:0]            resume_index;

  assign replay_wrap = retire_pointer[FRAME_BITS] ^ (restart_entry < retire_pointer[FRAME_BITS-1:0]);

  always_ff @(posedge clock) begin
    if (reset) begin
      select_count   <= 2'd0;
      select_head    <= 1'b0;
      select_tail    <= 1'b0;
      select_pointer <= '0;
      select_mask    <= FRAME_DEPTH'(1);
      resume_valid   <= 1'b0;
    end else if (restart_valid) begin
      select_count   <= 2'd0;
      select_head    <= 1'b0;
      select_tail    <= 1'b0;
      select_pointer <= {replay_wrap, restart_entry};
      select_mask    <= FRAME_DEPTH'(1) << restart_entry;
      resume_valid   <= 1'b1;
    end else begin
      select_count   <= select_count + 2'(select_load) - 2'(setup_load);
      select_head    <= select_head ^ setup_load;
      select_tail    <= select_tail ^ select_load;
      select_pointer <= select_pointer + (FRAME_BITS+1)'(select_load);
      if (select_load)
        select_mask <= {select_mask[FRAME_DEPTH-2:0], select_mask[FRAME_DEPTH-1]};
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
  // Frame setup
  // ===========================================================================

  logic                  setup_clock;
  logic [FRAME_BITS-1:0] setup_entry;
  logic [8:0]            setup_start;
  logic [5:0]            setup_shift;
  logic                  setup_token;
  logic [7:0]            setup_last;
  logic [7:0]            setup_close;
  logic [7:0]            setup_beats;
  logic                  setup_flush;
  logic [5:0]            setup_tail;
  logic [13:0]           setup_length;
  logic [7:0]            setup_tag;
  logic [2:0]            setup_pool;
  logic [2:0]            setup_offset;

  logic       select_zero;
  logic       select_more;
  logic       select_fewer;
  logic [2:0] select_last_less;
  logic [2:0] select_beats_less;
  logic [2:0] select_length_less;
  logic [7:0] select_candidate [6];

  // With the frame length L and the header length h, the payload is L-h
  // bytes and starts at byte h mod 64 of its first line. Its last beat
  // ends in the line after its own (a carry) when L mod 64 lies in 1 to
  // h mod 64. Without a carry it fits in its own line and leaves alone (a
  // flush). Every line count is L/64 less a small value, so the six
  // candidates from L/64+1 down to L/64-4 are formed at once and one is
  // picked.
  assign select_zero        = select_low == 6'd0;
  assign select_more        = select_low > select_shift;
  assign select_fewer       = select_low < select_shift;
  assign select_last_less   = 3'(select_skip) + 3'(select_zero) + 3'd1;
  assign select_beats_less  = 3'(select_skip) - 3'(select_more) + 3'd1;
  assign select_length_less = 3'(select_skip) + 3'(select_fewer) + 3'd1;

  always_comb begin
    for (int less = 0; less < 6; less++)
      select_candidate[less] = select_lines + 8'd1 - 8'(less);
  end

  assign setup_load = select_valid & (!setup_valid | issue_take) & !restart_valid;

  kangra_clock_gate u_setup_gate (
    .clock       (clock),
    .enable      (setup_load),
    .test_enable (test_enable),
    .gated_clock (setup_clock)
  );

  always_ff @(posedge setup_clock) begin
    setup_entry  <= select_entry;
    setup_start  <= select_first + 9'(select_skip);
    setup_shift  <= select_shift;
    setup_token  <= {select_lines, select_low} == {6'd0, select_skip, select_shift};
    setup_last   <= select_candidate[select_last_less];
    setup_close  <= select_candidate[select_last_less + 3'd1];
    setup_beats  <= select_candidate[select_beats_less];
    setup_flush  <= select_zero | select_more;
    setup_tail   <= select_low + ~select_shift;
    setup_length <= {select_candidate[select_length_less], select_low - select_shift};
    setup_tag    <= select_tag;
    setup_pool   <= select_pool;
    setup_offset <= select_offset;
  end

  always_ff @(posedge clock) begin
    if (reset)
      setup_valid <= 1'b0;
    else if (restart_valid)
      setup_valid <= 1'b0;
    else
      setup_valid <= setup_load | (setup_valid & !issue_take);
  end

  // ===========================================================================
  // Line issue
  // ===========================================================================

  logic                  issue_active;
  logic                  issue_token;
  logic [8:0]            issue_number;
  logic [7:0]            issue_index;
  logic [7:0]            issue_close;
  logic                  issue_final;
  logic [FRAME_BITS-1:0] issue_entry;
  logic [5:0]            issue_shift;
  logic [7:0]            issue_beats;
  logic                  issue_flush;
  logic [5:0]            issue_tail;
  logic [13:0]           issue_length;
  logic [7:0]            issue_tag;
  logic [2:0]            issue_pool;
  logic [2:0]            issue_offset;

  logic       issue_clock;
  logic       write_conflict;
  logic       issue_fire;
  logic [7:0] take_index;

  // Writes win the bank. Because lines alternate banks, a read that loses
  // takes the other bank in the next cycle and the two streams fall into
  // step.
  assign write_conflict = beat_valid & (write_pointer[0] == issue_number[0]);
  assign issue_fire     = issue_active & !restart_valid & (issue_token | !write_conflict);
  assign issue_take     = setup_valid & !restart_valid & (!issue_active | (issue_fire & issue_final));
  assign take_index     = resume_valid ? resume_index : 8'd0;

  always_ff @(posedge clock) begin
    if (reset)
      issue_active <= 1'b0;
    else if (restart_valid)
      issue_active <= 1'b0;
    else if (issue_take)
      issue_active <= 1'b1;
    else if (issue_fire & issue_final)
      issue_active <= 1'b0;
  end

  // Frame fields
  kangra_clock_gate u_issue_gate (
    .clock       (clock),
    .enable      (issue_take),
    .test_enable (test_enable),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_token  <= setup_token;
    issue_close  <= setup_close;
    issue_entry  <= setup_entry;
    issue_shift  <= setup_shift;
    issue_beats  <= setup_beats;
    issue_flush  <= setup_flush;
    issue_tail   <= setup_tail;
    issue_length <= setup_length;
    issue_tag    <= setup_tag;
    issue_pool   <= setup_pool;
    issue_offset <= setup_offset;
  end

  // Line count
  // The final flag is kept in a register, so the take does not wait on a
  // compare of the line count. It is set when the index passes the line
  // before the last.
  always_ff @(posedge clock) begin
    if (issue_take) begin
      issue_number <= resume_valid ? resume_number : setup_start;
      issue_index  <= take_index;
      issue_final  <= setup_token | (take_index == setup_last);
    end else if (issue_fire) begin
      issue_number <= issue_number + 9'd1;
      issue_index  <= issue_index + 8'd1;
      issue_final  <= issue_index == issue_close;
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
      fetch_valid  <= access_valid & !restart_valid;
      line_valid   <= fetch_valid & !restart_valid;
    end
  end

  // Stage tags
  // The fetch stage drives the line fields, a cycle ahead of the line
  // data, because they are registered again beside the rotator.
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
    line_entry   <= access_entry;
    line_index   <= access_index;
    line_final   <= access_final;
    line_shift   <= access_shift;
    line_beats   <= access_beats;
    line_flush   <= access_flush;
    line_tail    <= access_tail;
    line_length  <= access_length;
    line_tag     <= access_tag;
    line_pool    <= access_pool;
    line_offset  <= access_offset;
  end

  assign line_token  = fetch_token;
  assign line_number = fetch_number;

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

  assign status_expected = (pending_valid && pending_index == status_pointer)                ? pending_tag
                         : (alloc_valid && alloc_pointer[FRAME_BITS-1:0] == status_pointer) ? alloc_tag
                         : entry_tag[status_pointer];
  assign status_first    = (pending_valid && pending_index == status_pointer)                ? pending_first
                         : (alloc_valid && alloc_pointer[FRAME_BITS-1:0] == status_pointer) ? write_pointer[8:0]
                         : entry_first[status_pointer];
  assign status_lines    = 9'((status_length + 14'd63) >> 6);

  assert property (@(posedge clock) disable iff (reset) beat_valid |-> lines_used < 10'(LINE_COUNT));
  assert property (@(posedge clock) disable iff (reset) alloc_valid |-> frames_used < (FRAME_BITS+1)'(FRAME_DEPTH));
  assert property (@(posedge clock) disable iff (reset)
                   header_valid |-> header_tag == ((pending_valid && pending_index == header_pointer) ? pending_tag
                                                                                                   : entry_tag[header_pointer]));
  assert property (@(posedge clock) disable iff (reset) status_valid |-> status_tag == status_expected);
  assert property (@(posedge clock) disable iff (reset)
                   status_valid |-> (status_length != 14'd0) && (status_length <= 14'(MAX_FRAME_BYTES)));
  assert property (@(posedge clock) disable iff (reset)
                   status_valid |-> write_pointer[8:0] + 9'(beat_valid) == status_first + status_lines);
  assert property (@(posedge clock) disable iff (reset) !(issue_read & beat_valid & (issue_number[0] == write_pointer[0])));
  assert property (@(posedge clock) disable iff (reset) select_ready |-> 14'(list_header) <= list_length);
  assert property (@(posedge clock) disable iff (reset) select_load |-> select_mask == FRAME_DEPTH'(1) << select_index);
  assert property (@(posedge clock) disable iff (reset)
                   retire_seen |-> retire_mask == FRAME_DEPTH'(1) << retire_pointer[FRAME_BITS-1:0]);

endmodule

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
  output logic [2:0]            line_offset,

  input  logic                  replay_valid,
  input  logic [FRAME_BITS-1:0] replay_entry,
  input  logic [8:0]            replay_number,
  input  logic [7:0]            replay_index,
  input  logic                  retire_valid,

  output logic                  plan_valid,
  input  logic                  plan_ready,
  output logic                  plan_empty,
  output logic                  plan_first,
  output logic                  plan_final,
  output logic [6:0]            plan_beats,
  output logic [13:0]           plan_length,
  output logic [7:0]            plan_tag,
  output logic [2:0]            plan_pool,
  output logic [2:0]            plan_offset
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
  logic [FRAME_BITS:0]    plan_pointer;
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
  // The known flags are cleared when their entry is allocated, not when
  // it retires, because the burst plan can still read an entry that the
  // drain has passed. A status in the allocation cycle of a one-beat
  // frame wins.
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
        else if (alloc_valid && alloc_pointer[FRAME_BITS-1:0] == FRAME_BITS'(entry))
          header_known[entry] <= 1'b0;
        if (status_valid && status_pointer == FRAME_BITS'(entry))
          status_known[entry] <= 1'b1;
        else if (alloc_valid && alloc_pointer[FRAME_BITS-1:0] == FRAME_BITS'(entry))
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
  logic [FRAME_BITS:0]   frames_drained;
  logic [FRAME_BITS:0]   frames_planned;
  logic [FRAME_BITS:0]   frames_used;

  // Frames are freed in order and the oldest one starts at the free
  // pointer. It holds exactly as many lines as its length needs, because
  // the ingress ends an over-length frame at its last stored beat. Its
  // lines are counted in one cycle and freed in the next, which delays
  // the ready by a cycle at most. The list is read through a one-hot copy
  // of the retire pointer.
  // An entry is free once both the drain and the burst plan have passed
  // it. Either can be the later one.
  assign lines_used     = write_pointer - free_pointer;
  assign frames_drained = alloc_pointer - retire_pointer;
  assign frames_planned = alloc_pointer - plan_pointer;
  assign frames_used    = (frames_drained > frames_planned) ? frames_drained : frames_planned;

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
  logic                   select_header;
  logic                   select_status;
  logic                   select_opened;
  logic                   select_ready;
  logic                   select_load;
  logic                   select_open;
  logic [13:0]            list_length;
  logic [7:0]             list_header;
  logic [8:0]             list_first;
  logic [2:0]             list_offset;

  logic                   select_valid;
  logic [1:0]             select_count;
  logic                   select_head;
  logic                   select_tail;
  logic [FRAME_BITS-1:0]  select_entry;
  logic                   select_is_open;
  logic                   select_follows;
  logic [7:0]             select_lines;
  logic [5:0]             select_low;
  logic [5:0]             select_shift;
  logic [1:0]             select_skip;
  logic [8:0]             select_first;
  logic [2:0]             select_offset;

  logic                   setup_valid;
  logic                   setup_load;
  logic                   issue_take;

  // A frame is selected once its header length is stored. Without its
  // status it is selected open, and the drain takes only lines whose
  // beats cannot be the frame's last. The same frame is selected again,
  // closed, once its status is stored, and the drain goes on from where
  // the open pass stands. The list is read through a one-hot copy of the
  // select pointer, which keeps the read to an AND-OR of two levels.
  // Selected frames wait in a buffer of two, so that a selection never
  // waits on the issue in the same cycle.
  assign select_index  = select_pointer[FRAME_BITS-1:0];
  assign select_header = |(select_mask & header_known);
  assign select_status = |(select_mask & status_known);
  assign select_ready  = (select_pointer != alloc_pointer) & select_header & (select_status | !select_opened);
  assign select_load   = select_ready & (select_count != 2'd2) & !restart_valid;
  assign select_open   = !select_status;

  always_comb begin
    list_length = '0;
    list_header = '0;
    list_first  = '0;
    list_offset = '0;
    for (int entry = 0; entry < FRAME_DEPTH; entry++) begin
      list_length |= {14{select_mask[entry]}} & entry_length[entry];
      list_header |= {8{select_mask[entry]}} & entry_header[entry];
      list_first  |= {9{select_mask[entry]}} & entry_first[entry];
      list_offset |= {3{select_mask[entry]}} & entry_offset[entry];
    end
  end

  logic [FRAME_BITS-1:0] buffer_entry   [2];
  logic                  buffer_open    [2];
  logic                  buffer_follows [2];
  logic [7:0]            buffer_lines   [2];
  logic [5:0]            buffer_low     [2];
  logic [5:0]            buffer_shift   [2];
  logic [1:0]            buffer_skip    [2];
  logic [8:0]            buffer_first   [2];
  logic [2:0]            buffer_offset  [2];

  for (genvar slot = 0; slot < 2; slot++) begin : select_buffer
    logic                  buffer_clock;
    logic [FRAME_BITS-1:0] entry;
    logic                  open;
    logic                  follows;
    logic [7:0]            lines;
    logic [5:0]            low;
    logic [5:0]            shift;
    logic [1:0]            skip;
    logic [8:0]            first;
    logic [2:0]            offset;

    kangra_clock_gate u_buffer_gate (
      .clock       (clock),
      .enable      (select_load && select_tail == 1'(slot)),
      .test_enable (test_enable),
      .gated_clock (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      entry   <= select_index;
      open    <= select_open;
      follows <= select_opened;
      lines   <= list_length[13:6];
      low     <= list_length[5:0];
      shift   <= list_header[5:0];
      skip    <= list_header[7:6];
      first   <= list_first;
      offset  <= list_offset;
    end

    assign buffer_entry[slot]   = entry;
    assign buffer_open[slot]    = open;
    assign buffer_follows[slot] = follows;
    assign buffer_lines[slot]   = lines;
    assign buffer_low[slot]     = low;
    assign buffer_shift[slot]   = shift;
    assign buffer_skip[slot]    = skip;
    assign buffer_first[slot]   = first;
    assign buffer_offset[slot]  = offset;
  end

  assign select_valid   = select_count != 2'd0;
  assign select_entry   = buffer_entry[select_head];
  assign select_is_open = buffer_open[select_head];
  assign select_follows = buffer_follows[select_head];
  assign select_lines   = buffer_lines[select_head];
  assign select_low     = buffer_low[select_head];
  assign select_shift   = buffer_shift[select_head];
  assign select_skip    = buffer_skip[select_head];
  assign select_first   = buffer_first[select_head];
  assign select_offset  = buffer_offset[select_head];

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
      select_opened  <= 1'b0;
      resume_valid   <= 1'b0;
    end else if (restart_valid) begin
      select_count   <= 2'd0;
      select_head    <= 1'b0;
      select_tail    <= 1'b0;
      select_pointer <= {replay_wrap, restart_entry};
      select_mask    <= FRAME_DEPTH'(1) << restart_entry;
      select_opened  <= 1'b0;
      resume_valid   <= 1'b1;
    end else begin
      select_count   <= select_count + 2'(select_load) - 2'(setup_load);
      select_head    <= select_head ^ setup_load;
      select_tail    <= select_tail ^ select_load;
      select_pointer <= select_pointer + (FRAME_BITS+1)'(select_load & !select_open);
      if (select_load & !select_open)
        select_mask <= {select_mask[FRAME_DEPTH-2:0], select_mask[FRAME_DEPTH-1]};
      if (select_load)
        select_opened <= select_open;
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
  logic                  setup_open;
  logic                  setup_follows;
  logic [1:0]            setup_room;
  logic [8:0]            setup_start;
  logic [5:0]            setup_shift;
  logic                  setup_token;
  logic [7:0]            setup_last;
  logic [7:0]            setup_close;
  logic [7:0]            setup_beats;
  logic                  setup_flush;
  logic [5:0]            setup_tail;
  logic [2:0]            setup_offset;

  logic       select_zero;
  logic       select_more;
  logic [2:0] select_last_less;
  logic [2:0] select_beats_less;
  logic [7:0] select_candidate [6];

  // With the frame length L and the header length h, the payload is L-h
  // bytes and starts at byte h mod 64 of its first line. Its last beat
  // ends in the line after its own (a carry) when L mod 64 lies in 1 to
  // h mod 64. Without a carry it fits in its own line and leaves alone (a
  // flush). Every line count is L/64 less a small value, so the six
  // candidates from L/64+1 down to L/64-4 are formed at once and one is
  // picked.
  assign select_zero       = select_low == 6'd0;
  assign select_more       = select_low > select_shift;
  assign select_last_less  = 3'(select_skip) + 3'(select_zero) + 3'd1;
  assign select_beats_less = 3'(select_skip) - 3'(select_more) + 3'd1;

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

  // An open frame has no last line yet. Its counts are set beyond any
  // frame, so that no line of the open pass is final, flushed or last.
  always_ff @(posedge setup_clock) begin
    setup_entry   <= select_entry;
    setup_open    <= select_is_open;
    setup_follows <= select_follows;
    setup_room    <= 2'd2 + 2'(select_shift != 6'd0);
    setup_start   <= select_first + 9'(select_skip);
    setup_shift   <= select_shift;
    setup_token   <= !select_is_open & ({select_lines, select_low} == {6'd0, select_skip, select_shift});
    setup_last    <= select_is_open ? 8'hff : select_candidate[select_last_less];
    setup_close   <= select_is_open ? 8'hff : select_candidate[select_last_less + 3'd1];
    setup_beats   <= select_is_open ? 8'hff : select_candidate[select_beats_less];
    setup_flush   <= !select_is_open & (select_zero | select_more);
    setup_tail    <= select_low + ~select_shift;
    setup_offset  <= select_offset;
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
  logic                  issue_open;
  logic [1:0]            issue_room;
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
  logic [2:0]            issue_offset;

  logic       issue_clock;
  logic       read_claim;
  logic       read_yield;
  logic       held_valid;
  logic [8:0] held_number;
  logic       handover;
  logic       open_written;
  logic       issue_fire;
  logic [7:0] take_index;
  logic [8:0] take_number;
  logic [8:0] open_end;
  logic [8:0] issue_distance;
  logic [8:0] setup_distance;
  logic       issue_arriving;
  logic       issue_ended;
  logic       setup_arriving;
  logic [8:0] status_end;

  // The read wins its bank, and an ingress line that meets it is held for
  // a later cycle (see the bank schedule). The drain therefore issues a
  // line in every cycle that it can, and an idle ingress cycle is a cycle
  // gained. The read yields only to write the held line, when the held
  // line and the arriving one both need the read's bank or the read wants
  // the held line itself. The closed selection of the open frame takes
  // over the issue without a gap. It brings the frame's counts, and the
  // line count goes on as before.
  assign read_claim = issue_active & !issue_token;
  assign read_yield = held_valid & (held_number[0] == issue_number[0])
                    & ((beat_valid & (write_pointer[0] == issue_number[0])) | (held_number == issue_number));
  assign handover   = setup_valid & setup_follows & issue_active & issue_open;
  assign issue_fire = issue_active & !restart_valid & (issue_token | !read_yield)
                    & (!issue_open | open_written);
  assign issue_take     = setup_valid & !restart_valid & (!issue_active | (issue_fire & issue_final) | handover);
  assign take_index     = resume_valid ? resume_index : 8'd0;
  assign take_number    = resume_valid ? resume_number : setup_start;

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

  // Open pass
  // A line of the open frame goes only when lines up to two past it
  // (three when the header ends inside a line) are written, so that its
  // beat is whole and not the frame's last. The count is a cycle old and
  // asks for one line more to cover a fire in that cycle. Once the frame's
  // status is in, later lines belong to the next frame, so the count ends
  // at the frame's own last line, which is kept from the status until the
  // next status arrives. At a take the count is formed for the new frame's
  // first line.
  always_ff @(posedge clock) begin
    if (status_valid)
      status_end <= write_pointer[8:0] + 9'(beat_valid);
  end

  assign issue_arriving = status_pointer == issue_entry;
  assign issue_ended    = status_pointer == issue_entry + FRAME_BITS'(1);
  assign setup_arriving = status_pointer == setup_entry;
  assign open_end       = issue_arriving ? write_pointer[8:0] : status_end;
  assign issue_distance = open_end - issue_number;
  assign setup_distance = write_pointer[8:0] - setup_start;

  always_ff @(posedge clock) begin
    if (reset)
      open_written <= 1'b0;
    else if (issue_take & !handover)
      open_written <= !resume_valid & setup_arriving & (setup_distance > 9'(setup_room));
    else
      open_written <= (issue_arriving | issue_ended) & (issue_distance > 9'(issue_room));
  end

  // Frame fields
  kangra_clock_gate u_issue_gate (
    .clock       (clock),
    .enable      (issue_take),
    .test_enable (test_enable),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_open   <= setup_open;
    issue_room   <= setup_room;
    issue_token  <= setup_token;
    issue_close  <= setup_close;
    issue_entry  <= setup_entry;
    issue_shift  <= setup_shift;
    issue_beats  <= setup_beats;
    issue_flush  <= setup_flush;
    issue_tail   <= setup_tail;
    issue_offset <= setup_offset;
  end

  // Line count
  // The final flag is kept in a register, so the take does not wait on a
  // compare of the line count. It is set when the index passes the line
  // before the last.
  always_ff @(posedge clock) begin
    if (handover) begin
      issue_number <= issue_number + 9'(issue_fire);
      issue_index  <= issue_index + 8'(issue_fire);
      issue_final  <= setup_token | (issue_fire ? (issue_index == setup_close) : (issue_index == setup_last));
    end else if (issue_take) begin
      issue_number <= take_number;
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

  logic       held_free;
  logic       beat_free;
  logic       write_held;
  logic       write_beat;
  logic       write_any;
  logic       hold_beat;
  logic [8:0] write_number;

  assign issue_read = issue_fire & !issue_token;

  // Bank schedule
  // One line is written per cycle, the held one first. A write keeps off
  // the bank that the drain claims, unless the drain yields. The choice
  // reads only registers and the ingress beat, because it steers the
  // write data of every slice. A claim that does not fire leaves its bank
  // idle for that cycle. A line is held at most until the read moves to
  // the other bank or the ingress leaves a cycle free.
  assign held_free    = held_valid & !(read_claim & !read_yield & (held_number[0] == issue_number[0]));
  assign beat_free    = beat_valid & !(read_claim & !read_yield & (write_pointer[0] == issue_number[0]));
  assign write_held   = held_free;
  assign write_beat   = beat_free & !held_free;
  assign write_any    = write_held | write_beat;
  assign hold_beat    = beat_valid & !write_beat;
  assign write_number = write_held ? held_number : write_pointer[8:0];

  always_ff @(posedge clock) begin
    if (reset)
      held_valid <= 1'b0;
    else
      held_valid <= hold_beat | (held_valid & !held_free);
  end

  always_ff @(posedge clock) begin
    if (hold_beat)
      held_number <= write_pointer[8:0];
  end

  // The macro pins and their clock gates are driven straight from these registers.
  always_ff @(posedge clock) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (reset) begin
        memory_enable[bank] <= 1'b0;
        memory_write[bank]  <= 1'b0;
      end else begin
        memory_write[bank]  <= write_any & (write_number[0] == 1'(bank));
        memory_enable[bank] <= (write_any & (write_number[0] == 1'(bank)))
                             | (issue_read & (issue_number[0] == 1'(bank)));
      end
      memory_address[bank] <= (write_any & (write_number[0] == 1'(bank))) ? write_number[8:1]
                                                                          : issue_number[8:1];
    end
  end

  // Each slice pairs the two banks' macros across one pin channel, and its
  // write and read registers sit in that channel.
  for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : slice_memory
    logic              write_clock;
    logic              held_clock;
    logic              read_clock;
    logic [127:0]      write_word;
    logic [127:0]      held_word;
    logic [1:0][127:0] read_word;
    logic [127:0]      line_word;

    kangra_clock_gate u_write_gate (
      .clock       (clock),
      .enable      (write_any),
      .test_enable (test_enable),
      .gated_clock (write_clock)
    );

    kangra_clock_gate u_held_gate (
      .clock       (clock),
      .enable      (hold_beat),
      .test_enable (test_enable),
      .gated_clock (held_clock)
    );

    always_ff @(posedge write_clock) begin
      write_word <= write_held ? held_word : beat_data[128*slice +: 128];
    end

    always_ff @(posedge held_clock) begin
      held_word <= beat_data[128*slice +: 128];
    end

    for (genvar bank = 0; bank < 2; bank++) begin : bank_memory
      kangra_sram_256x128 u_memory (
        .clk         (clock),
        .gate_enable (memory_enable[bank]),
        .test_enable (test_enable),
        .enable      (memory_enable[bank]),
        .write       (memory_write[bank]),
        .address     (memory_address[bank]),
        .write_data  (write_word),
        .read_data   (read_word[bank])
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
  // Burst plan
  // ===========================================================================

  logic [FRAME_DEPTH-1:0] plan_mask;
  logic                   plan_header_known;
  logic                   plan_status_known;
  logic [13:0]            plan_list_length;
  logic [7:0]             plan_list_header;
  logic [8:0]             plan_list_first;
  logic [7:0]             plan_list_tag;
  logic [2:0]             plan_list_pool;
  logic [2:0]             plan_list_offset;

  // The plan walks the list on its own pointer, ahead of the drain, and
  // gives the write master each burst once its length is known. The
  // write data of a burst can therefore lead its address.
  assign plan_header_known = |(plan_mask & header_known);
  assign plan_status_known = |(plan_mask & status_known);

  always_comb begin
    plan_list_length = '0;
    plan_list_header = '0;
    plan_list_first  = '0;
    plan_list_tag    = '0;
    plan_list_pool   = '0;
    plan_list_offset = '0;
    for (int entry = 0; entry < FRAME_DEPTH; entry++) begin
      plan_list_length |= {14{plan_mask[entry]}} & entry_length[entry];
      plan_list_header |= {8{plan_mask[entry]}} & entry_header[entry];
      plan_list_first  |= {9{plan_mask[entry]}} & entry_first[entry];
      plan_list_tag    |= {8{plan_mask[entry]}} & entry_tag[entry];
      plan_list_pool   |= {3{plan_mask[entry]}} & entry_pool[entry];
      plan_list_offset |= {3{plan_mask[entry]}} & entry_offset[entry];
    end
  end

  logic                  frame_valid;
  logic                  frame_closed;
  logic                  frame_counted;
  logic [FRAME_BITS-1:0] frame_index;
  logic [7:0]            frame_tag;
  logic [2:0]            frame_pool;
  logic [2:0]            frame_offset;
  logic [8:0]            frame_first;
  logic [7:0]            frame_header;
  logic [2:0]            frame_extra;
  logic [13:0]           frame_payload;
  logic [7:0]            frame_beats;
  logic [7:0]            frame_base;
  logic [7:0]            frame_end;
  logic [6:0]            frame_size;
  logic                  frame_page_first;
  logic [8:0]            frame_need;
  logic                  frame_settled;
  logic                  frame_room;

  logic       plan_load;
  logic       plan_close;
  logic       plan_free;
  logic       plan_emit_closed;
  logic       plan_emit_open;
  logic       plan_emit;
  logic       plan_done;
  logic       plan_nothing;
  logic       plan_last;
  logic [7:0] plan_left;
  logic [8:0] plan_margin;

  // Frame fields
  // A frame is loaded once its header length is stored. The pointer moves
  // on when the payload length is taken, at the load or later at the
  // status, so every entry read below is the loaded frame's own.
  assign plan_load  = (plan_pointer != alloc_pointer) & plan_header_known & (!frame_valid | plan_done);
  assign plan_close = frame_valid & !frame_closed & plan_status_known;

  always_ff @(posedge clock) begin
    if (reset) begin
      plan_pointer <= '0;
      plan_mask    <= FRAME_DEPTH'(1);
    end else if ((plan_load & plan_status_known) | plan_close) begin
      plan_pointer <= plan_pointer + (FRAME_BITS+1)'(1);
      plan_mask    <= {plan_mask[FRAME_DEPTH-2:0], plan_mask[FRAME_DEPTH-1]};
    end
  end

  always_ff @(posedge clock) begin
    if (plan_load) begin
      frame_index  <= plan_pointer[FRAME_BITS-1:0];
      frame_tag    <= plan_list_tag;
      frame_pool   <= plan_list_pool;
      frame_offset <= plan_list_offset;
      frame_first  <= plan_list_first;
      frame_header <= plan_list_header;
      frame_extra  <= 3'(plan_list_header[7:6]) + 3'd1 + 3'(plan_list_header[5:0] != 6'd0);
    end
    if (plan_load | plan_close)
      frame_payload <= plan_list_length - 14'(plan_load ? plan_list_header : frame_header);
    frame_beats <= 8'((frame_payload + 14'd63) >> 6);
  end

  // Page sequence
  // The first page holds 64 beats less the page offset, later pages 64.
  always_ff @(posedge clock) begin
    if (plan_load) begin
      frame_base       <= 8'd0;
      frame_end        <= 8'd64 - 8'(plan_list_offset);
      frame_size       <= 7'd64 - 7'(plan_list_offset);
      frame_page_first <= 1'b1;
    end else if (plan_emit) begin
      frame_base       <= frame_end;
      frame_end        <= frame_end + 8'd64;
      frame_size       <= 7'd64;
      frame_page_first <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      frame_valid   <= 1'b0;
      frame_closed  <= 1'b0;
      frame_counted <= 1'b0;
    end else begin
      if (plan_load)
        frame_valid <= 1'b1;
      else if (plan_done)
        frame_valid <= 1'b0;
      if (plan_load)
        frame_closed <= plan_status_known;
      else if (plan_close)
        frame_closed <= 1'b1;
      frame_counted <= !plan_load & frame_valid & frame_closed;
    end
  end

  // Open pages
  // While the frame is still arriving, a page's burst is full and not the
  // frame's last once the frame holds a byte past the page. With n lines
  // written the frame has at least 64(n-1)+1 bytes, so the burst is
  // planned when the frame's first line plus the page's end in beats plus
  // the header lines plus one (two when the header ends inside a line) is
  // written. The sums are registered and settle two cycles after a load
  // or a plan.
  assign plan_margin = 9'(frame_end) + 9'(frame_extra);

  always_ff @(posedge clock) begin
    frame_need <= frame_first + plan_margin;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      frame_settled <= 1'b0;
      frame_room    <= 1'b0;
    end else begin
      frame_settled <= !plan_load & !plan_emit;
      frame_room    <= !plan_load & !plan_emit & frame_settled & (status_pointer == frame_index)
                     & !frame_closed & !(9'(write_pointer[8:0] - frame_need) >= 9'd256);
    end
  end

  // Closed pages
  assign plan_free        = !plan_valid | plan_ready;
  assign plan_left        = frame_beats - frame_base;
  assign plan_last        = plan_left <= 8'(frame_size);
  assign plan_nothing     = frame_beats == 8'd0;
  assign plan_emit_closed = frame_valid & frame_counted & plan_free;
  assign plan_emit_open   = frame_valid & !frame_closed & frame_room & plan_free;
  assign plan_emit        = plan_emit_closed | plan_emit_open;
  assign plan_done        = plan_emit_closed & (plan_nothing | plan_last);

  always_ff @(posedge clock) begin
    if (reset)
      plan_valid <= 1'b0;
    else if (plan_free)
      plan_valid <= plan_emit;
  end

  always_ff @(posedge clock) begin
    if (plan_free) begin
      plan_empty  <= plan_emit_closed & plan_nothing;
      plan_first  <= frame_page_first;
      plan_final  <= plan_emit_closed & plan_last;
      plan_beats  <= (plan_emit_closed & plan_last) ? plan_left[6:0] : frame_size;
      plan_length <= frame_payload;
      plan_tag    <= frame_tag;
      plan_pool   <= frame_pool;
      plan_offset <= frame_offset;
    end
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
  assert property (@(posedge clock) disable iff (reset) !(issue_read & write_any & (issue_number[0] == write_number[0])));
  assert property (@(posedge clock) disable iff (reset) !(hold_beat & held_valid & !held_free));
  assert property (@(posedge clock) disable iff (reset) !(issue_read & held_valid & (held_number == issue_number)));
  assert property (@(posedge clock) disable iff (reset)
                   issue_read |-> 10'(9'(issue_number - free_pointer[8:0])) < lines_used);
  assert property (@(posedge clock) disable iff (reset)
                   issue_read & issue_open |-> (issue_distance != 9'd0) && (10'(issue_distance) <= lines_used));
  assert property (@(posedge clock) disable iff (reset) issue_fire & issue_open |-> !issue_final && !issue_token);
  assert property (@(posedge clock) disable iff (reset) handover & setup_token |-> !issue_fire);
  assert property (@(posedge clock) disable iff (reset) handover |-> setup_entry == issue_entry);
  assert property (@(posedge clock) disable iff (reset)
                   plan_emit_closed |-> (plan_nothing ? (frame_base == 8'd0) : (frame_beats > frame_base)));
  assert property (@(posedge clock) disable iff (reset) plan_emit |-> frame_base <= 8'd128);
  assert property (@(posedge clock) disable iff (reset) plan_load |-> plan_mask == FRAME_DEPTH'(1) << plan_pointer[FRAME_BITS-1:0]);
  assert property (@(posedge clock) disable iff (reset)
                   select_load & !select_open |-> 14'(list_header) <= list_length);
  assert property (@(posedge clock) disable iff (reset) select_load |-> select_mask == FRAME_DEPTH'(1) << select_index);
  assert property (@(posedge clock) disable iff (reset)
                   retire_seen |-> retire_mask == FRAME_DEPTH'(1) << retire_pointer[FRAME_BITS-1:0]);

endmodule

// ============================================================================
// kangra_ingress.sv : MAC port registers, framing, allocation, configuration
// ============================================================================

module kangra_ingress
  import kangra_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,
  input  logic [511:0] mac_rx_tdata,
  input  logic [63:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic [7:0]   mac_rx_tuser,

  input  logic         tag_available,
  input  logic [7:0]   free_tag,
  input  logic [3:0]   free_generation,
  input  logic         slot_available,
  input  logic [7:0]   free_slot,
  input  logic         staging_ready,

  output logic         alloc_valid,
  output logic [7:0]   alloc_tag,
  output logic [3:0]   alloc_generation,
  output logic [7:0]   alloc_slot,
  output logic [2:0]   alloc_group,
  output logic [2:0]   alloc_pool,
  output logic [5:0]   alloc_queue,

  output logic         next_beat_load,
  output logic [511:0] next_beat_data,

  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic         beat_first,
  output logic         beat_last,
  output logic [7:0]   beat_index,
  output logic [7:0]   beat_slot,

  output logic         status_valid,
  output logic [7:0]   status_tag,
  output logic         status_error,
  output logic [13:0]  status_length,

  output logic [23:0]  page_offsets,
  output logic         config_valid,
  output logic [127:0] config_descriptor,
  input  logic         config_ready,

  input  logic         ack_drop,
  input  logic         post_drop
);

  localparam int RESPONSE_DEPTH = 4;
  localparam int RESPONSE_BITS  = 83;

  // ===========================================================================
  // Local reset
  // ===========================================================================

  // The core reset is registered here, so that its fanout inside the unit
  // starts from a flop of its own. The unit enters and leaves reset one cycle
  // after the synchronizer output. mac_rx_tready keeps the synchronizer
  // output, so the port still closes at the first edge of a reset.
  logic local_reset;

  always_ff @(posedge clock) begin
    local_reset <= reset;
  end

  // ===========================================================================
  // Port register
  // ===========================================================================

  logic         port_valid;
  logic [511:0] port_data;
  logic [63:0]  port_keep;
  logic         port_last;
  logic [7:0]   port_user;
  logic         first_waiting;
  logic         port_hold;
  logic         port_clock;

  // A first beat that found no entry or slot waits in the stage-1 register,
  // and the beat behind it is held here with tready low.
  assign port_hold = port_valid & first_waiting;

  kangra_clock_gate u_port_gate (
    .clock       (clock),
    .enable      (mac_rx_tvalid & !port_hold),
    .test_enable (test_enable),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= mac_rx_tdata;
    port_keep <= mac_rx_tkeep;
    port_last <= mac_rx_tlast;
    port_user <= mac_rx_tuser;
  end

  always_ff @(posedge clock) begin
    if (local_reset)
      port_valid <= 1'b0;
    else
      port_valid <= (mac_rx_tvalid & mac_rx_tready) | port_hold;
  end

  // ===========================================================================
  // Framing
  // ===========================================================================

  logic       in_frame;
  logic       frame_config;
  logic [7:0] frame_beats;
  logic       port_move;
  logic       port_first;
  logic [7:0] port_index;
  logic       port_config;
  logic       over_length;
  logic       frame_end;
  logic [7:0] next_index;
  logic       beats_at_limit;
  logic       beats_in_range;

  assign port_move   = port_valid & !first_waiting;
  assign port_first  = !in_frame;
  assign port_index  = frame_beats;
  assign port_config = port_first ? port_user[1] : frame_config;

  // Beat 144 without tlast closes the frame with an error, and the rest is
  // dropped. The beat count is compared one beat ahead, so the port register
  // feeds no comparator.
  assign over_length = !port_last & beats_at_limit;
  assign frame_end   = port_last | over_length;
  assign next_index  = (port_index == 8'hff) ? port_index : port_index + 8'd1;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      in_frame       <= 1'b0;
      frame_config   <= 1'b0;
      frame_beats    <= 8'd0;
      beats_at_limit <= 1'b0;
      beats_in_range <= 1'b1;
    end else if (port_move) begin
      in_frame       <= !port_last;
      frame_config   <= port_config;
      frame_beats    <= port_last ? 8'd0 : next_index;
      beats_at_limit <= !port_last & (port_index == 8'(MAX_FRAME_BEATS - 2));
      beats_in_range <= port_last | (port_index < 8'(MAX_FRAME_BEATS - 1));
    end
  end

  // ===========================================================================
  // Forwarding and allocation
  // ===========================================================================

  logic forward;
  logic forward_first;
  logic resources_ready;
  logic start_wait;
  logic wait_next;
  logic emit_first;
  logic emit_beat;
  logic emit_status;
  logic emit_error;
  logic stage_clock;

  // An offer is stale while alloc_valid is high, because its owner moves it
  // on in the next cycle. This also keeps allocations two cycles apart, which
  // the header store relies on.
  assign resources_ready = tag_available & slot_available & !alloc_valid;

  assign forward       = port_move & !port_config & beats_in_range;
  assign forward_first = forward & port_first;
  assign start_wait    = forward_first & !resources_ready;
  assign wait_next     = start_wait | (first_waiting & !resources_ready);
  assign emit_first    = (forward_first | first_waiting) & resources_ready;
  assign emit_beat     = (forward & !start_wait) | (first_waiting & resources_ready);
  assign emit_status   = first_waiting ? (resources_ready & beat_last) : (forward & !start_wait & frame_end);
  assign emit_error    = (port_last & port_user[0]) | over_length;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      first_waiting <= 1'b0;
      beat_valid    <= 1'b0;
      alloc_valid   <= 1'b0;
      status_valid  <= 1'b0;
    end else begin
      first_waiting <= wait_next;
      beat_valid    <= emit_beat;
      alloc_valid   <= emit_first;
      status_valid  <= emit_status;
    end
  end

  // status_tag repeats alloc_tag in a register of its own, which halves the
  // load on each across the die.
  always_ff @(posedge clock) begin
    if (emit_first) begin
      alloc_tag        <= free_tag;
      alloc_generation <= free_generation;
      alloc_slot       <= free_slot;
      status_tag       <= free_tag;
    end
  end

  assign beat_slot = alloc_slot;

  // ===========================================================================
  // Stage-1 beat register
  // ===========================================================================

  logic [63:0] keep_edge;
  logic [5:0]  last_lane;

  // The last lane of a contiguous tkeep is where a one meets a zero.
  assign keep_edge = port_keep & ~{1'b0, port_keep[63:1]};

  always_comb begin
    last_lane = 6'd0;
    for (int lane = 0; lane < 64; lane++) begin
      if (keep_edge[lane])
        last_lane = last_lane | 6'(lane);
    end
  end

  kangra_clock_gate u_stage_gate (
    .clock       (clock),
    .enable      (forward),
    .test_enable (test_enable),
    .gated_clock (stage_clock)
  );

  assign next_beat_load = forward;
  assign next_beat_data = port_data;

  always_ff @(posedge stage_clock) begin
    beat_data     <= port_data;
    beat_first    <= port_first;
    beat_last     <= frame_end;
    beat_index    <= port_index;
    status_error  <= emit_error;
    status_length <= {port_index[7:0], last_lane} + 14'd1;
  end

  // ===========================================================================
  // Queue table and page offsets
  // ===========================================================================

  logic [63:0][5:0] queue_table;
  logic [7:0][2:0]  pool_offset;
  logic [5:0]       port_queue;
  logic             config_start;
  logic [7:0]       config_opcode;
  logic [7:0]       config_index;
  logic [7:0]       config_value;
  logic             write_queue;
  logic             write_offset;
  logic             read_counter;

  assign port_queue    = port_user[7:2];
  assign config_start  = port_move & port_first & port_user[1];
  assign config_opcode = port_data[7:0];
  assign config_index  = port_data[15:8];
  assign config_value  = port_data[23:16];

  // Out-of-range indices write nothing and read zero.
  assign write_queue  = (config_opcode == CONFIG_WRITE_QUEUE) & (config_index < 8'(QUEUE_COUNT));
  assign write_offset = (config_opcode == CONFIG_WRITE_OFFSET) & (config_index < 8'(POOL_COUNT));
  assign read_counter = (config_opcode == CONFIG_READ_COUNTER) & (config_index < 8'd4);

  always_ff @(posedge clock) begin
    if (local_reset) begin
      for (int queue = 0; queue < QUEUE_COUNT; queue++)
        queue_table[queue] <= {3'(queue), 3'(queue)};
      for (int pool = 0; pool < POOL_COUNT; pool++)
        pool_offset[pool] <= 3'd0;
    end else if (config_start) begin
      if (write_queue)
        queue_table[config_index[5:0]] <= {config_value[6:4], config_value[2:0]};
      if (write_offset)
        pool_offset[config_index[2:0]] <= config_value[2:0];
    end
  end

  always_ff @(posedge clock) begin
    if (forward_first) begin
      alloc_group <= queue_table[port_queue][5:3];
      alloc_pool  <= queue_table[port_queue][2:0];
      alloc_queue <= port_queue;
    end
  end

  assign page_offsets = pool_offset;

  // ===========================================================================
  // Counters
  // ===========================================================================

  logic [3:0][31:0] counter;
  logic [3:0][31:0] counter_next;
  logic [3:0]       counter_step;
  logic [31:0]      counter_read;
  logic             ack_drop_arrived;
  logic             post_drop_arrived;

  // Drops come from the tracker and the pools, across the die, and are
  // registered before they are counted.
  always_ff @(posedge clock) begin
    if (local_reset) begin
      ack_drop_arrived  <= 1'b0;
      post_drop_arrived <= 1'b0;
    end else begin
      ack_drop_arrived  <= ack_drop;
      post_drop_arrived <= post_drop;
    end
  end

  // Frames and errors count as their beats enter stage 1, waiting or not,
  // so a counter read that follows a frame on the stream always includes it.
  // The resource offers arrive late and stay out of this path.
  assign counter_step[COUNTER_FRAMES]        = forward_first;
  assign counter_step[COUNTER_CRC_ERRORS]    = forward & frame_end & ((port_last & port_user[0]) | over_length);
  assign counter_step[COUNTER_ACKS_DROPPED]  = ack_drop_arrived;
  assign counter_step[COUNTER_POSTS_DROPPED] = post_drop_arrived;

  // Carries are looked ahead per byte, because synthesis otherwise builds
  // 32-bit ripple chains that miss the clock.
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [2:0] byte_full;
    logic [3:0] byte_carry;
    for (int part = 0; part < 3; part++)
      byte_full[part] = &value[8*part +: 8];
    byte_carry[0] = 1'b1;
    byte_carry[1] = byte_full[0];
    byte_carry[2] = byte_full[0] & byte_full[1];
    byte_carry[3] = byte_full[0] & byte_full[1] & byte_full[2];
    for (int part = 0; part < 4; part++)
      increment[8*part +: 8] = value[8*part +: 8] + 8'(byte_carry[part]);
  endfunction

  always_comb begin
    for (int index = 0; index < 4; index++)
      counter_next[index] = counter_step[index] ? increment(counter[index]) : counter[index];
  end

  always_ff @(posedge clock) begin
    if (local_reset)
      counter <= '0;
    else
      counter <= counter_next;
  end

  assign counter_read = counter[config_index[1:0]];

  // ===========================================================================
  // Configuration responses
  // ===========================================================================

  logic [31:0]                                  response_value;
  logic [RESPONSE_BITS-1:0]                     response_entry;
  logic [RESPONSE_DEPTH-1:0][RESPONSE_BITS-1:0] response_queue;
  logic [RESPONSE_BITS-1:0]                     response_head;
  logic [2:0]                                   response_write;
  logic [2:0]                                   response_read;
  logic [2:0]                                   response_count;
  logic                                         response_fill;
  logic                                         response_capture;

  always_comb begin
    response_value = 32'd0;
    if (write_queue | write_offset)
      response_value = {24'd0, config_value};
    if (read_counter)
      response_value = counter_read;
  end

  // group, opcode, index, value, echo
  assign response_entry = {port_data[26:24], config_opcode, config_index, response_value, port_data[63:32]};

  // The pointers carry a wrap bit, and the count covers the queue alone.
  assign response_count = response_write - response_read;

  // The head register drives config_valid and config_descriptor about
  // 200 um away at the egress. It refills in the cycle in which the egress
  // takes it, so that responses can move every cycle and catch up after
  // the egress held one back. Refilling only while empty moved one response
  // per two cycles, the packet rate itself, and every cycle lost at the
  // egress then stayed lost.
  logic       response_nonempty;
  logic       response_held;
  logic [2:0] response_write_next;
  logic [2:0] response_read_next;
  logic       response_head_clock;

  assign response_fill       = (!response_held | config_ready) & response_nonempty;
  assign response_write_next = response_write + 3'(config_start);
  assign response_read_next  = response_read + 3'(response_fill);

  always_ff @(posedge clock) begin
    if (local_reset) begin
      response_write    <= 3'd0;
      response_read     <= 3'd0;
      response_nonempty <= 1'b0;
      response_held     <= 1'b0;
      config_valid      <= 1'b0;
    end else begin
      response_write    <= response_write_next;
      response_read     <= response_read_next;
      response_nonempty <= response_write_next != response_read_next;
      response_held     <= response_fill | (response_held & !config_ready);
      config_valid      <= response_fill | (config_valid & !config_ready);
    end
  end

  // The free slot at the write pointer takes any configuration first beat in
  // the port register, held or not, so that the wide enable comes from flops.
  // Only config_start moves the pointer and makes the entry count.
  assign response_capture = port_valid & port_first & port_user[1];

  always_ff @(posedge clock) begin
    if (response_capture)
      response_queue[response_write[1:0]] <= response_entry;
  end

  kangra_clock_gate u_response_head_gate (
    .clock       (clock),
    .enable      (response_fill),
    .test_enable (test_enable),
    .gated_clock (response_head_clock)
  );

  always_ff @(posedge response_head_clock) begin
    response_head <= response_queue[response_read[1:0]];
  end

  always_comb begin
    config_descriptor = '0;
    config_descriptor[DESC_TYPE_LSB +: 4]   = DESC_CONFIG_RESPONSE;
    config_descriptor[DESC_GROUP_LSB +: 3]  = response_head[82:80];
    config_descriptor[DESC_OPCODE_LSB +: 8] = response_head[79:72];
    config_descriptor[DESC_INDEX_LSB +: 8]  = response_head[71:64];
    config_descriptor[DESC_VALUE_LSB +: 32] = response_head[63:32];
    config_descriptor[DESC_ECHO_LSB +: 32]  = response_head[31:0];
  end

  // ===========================================================================
  // Ready
  // ===========================================================================

  logic response_room;

  // Ready is a flop, so it must leave room for one beat already on its way
  // and one more accepted in the next cycle.
  // The room check ignores a pop in this cycle, which only delays ready.
  assign response_room = (response_count + 3'(config_start)) <= 3'(RESPONSE_DEPTH - 2);

  always_ff @(posedge clock) begin
    if (reset | local_reset)
      mac_rx_tready <= 1'b0;
    else
      mac_rx_tready <= !wait_next & staging_ready & response_room;
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge clock) disable iff (reset || local_reset) alloc_valid |=> !alloc_valid);
  assert property (@(posedge clock) disable iff (reset || local_reset)
    port_move |-> beats_in_range == (port_index < 8'(MAX_FRAME_BEATS)) && beats_at_limit == (port_index == 8'(MAX_FRAME_BEATS - 1)));
  assert property (@(posedge clock) disable iff (reset || local_reset) port_hold |-> !mac_rx_tready);
  assert property (@(posedge clock) disable iff (reset || local_reset) config_start |-> response_count < 3'(RESPONSE_DEPTH));
  assert property (@(posedge clock) disable iff (reset || local_reset) response_capture |-> response_count < 3'(RESPONSE_DEPTH));
  assert property (@(posedge clock) disable iff (reset || local_reset) response_held == config_valid);
  assert property (@(posedge clock) disable iff (reset || local_reset) response_nonempty == (response_count != 3'd0));

endmodule

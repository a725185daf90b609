// ============================================================================
// kangra_header_store.sv : header slots, slot free list and read pipeline
// ============================================================================

module kangra_header_store
  import kangra_pkg::*;
#(
  parameter  int READ_QUEUE_DEPTH = 5,
  localparam int NOTICE_BITS      = DESC_POOL_LSB + 3,
  localparam int FLIGHT_POINTS    = READ_QUEUE_DEPTH + 2
) (
  input  logic                                clock,
  input  logic                                reset,
  input  logic                                test_enable,

  // Slot allocation
  output logic                                slot_available,
  output logic [7:0]                          free_slot,
  input  logic                                alloc_valid,
  input  logic [7:0]                          alloc_slot,

  // Header beats
  input  logic                                beat_valid,
  input  logic [BEAT_BITS-1:0]                beat_data,
  input  logic [7:0]                          beat_index,
  input  logic [7:0]                          beat_slot,

  // Read requests
  input  logic                                read_valid,
  input  logic                                read_first,
  input  logic                                read_last,
  input  logic [7:0]                          read_slot,
  input  logic [NOTICE_BITS-1:0]              read_notice,
  output logic                                read_credit,

  // Transit register
  output logic                                transit_valid,
  output logic                                transit_first,
  output logic                                transit_last,
  output logic [NOTICE_BITS-1:0]              transit_notice,
  output logic [BEAT_BITS-1:0]                transit_data,
  input  logic                                skid_full,

  // Slots given back by the egress
  input  logic                                queue_drop_valid,
  input  logic [7:0]                          queue_drop_slot,
  input  logic                                arrival_drop_valid,
  input  logic [7:0]                          arrival_drop_slot,

  // First beats in flight
  output logic [FLIGHT_POINTS-1:0]            flight_valid,
  output logic [FLIGHT_POINTS-1:0][7:0]       flight_tag
);

  localparam int SLICE_BITS  = 128;
  localparam int SLICES      = BEAT_BITS / SLICE_BITS;
  localparam int INDEX_BITS  = $clog2(READ_QUEUE_DEPTH);
  localparam int COUNT_BITS  = $clog2(READ_QUEUE_DEPTH + 1);

  function automatic logic [INDEX_BITS-1:0] following(input logic [INDEX_BITS-1:0] index);
    following = (index == INDEX_BITS'(READ_QUEUE_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot free list
  // ---------------------------------------------------------------------------
  // The offered slot stays set in slot_free for one cycle after it is taken
  // from the search and is cleared from the offer register's own decode, so
  // the search never waits on the alloc decode. Frame starts are at least two
  // cycles apart, so no second take can fall in that cycle.
  logic [SLOT_COUNT-1:0] slot_free;
  logic [SLOT_COUNT-1:0] slot_claim;
  logic [SLOT_COUNT-1:0] slot_return;
  logic                  candidate_valid;
  logic [7:0]            candidate_slot;
  logic                  offer_valid;
  logic [7:0]            offer_slot;
  logic                  offer_claim;
  logic                  offer_take;
  logic                  last_captured;
  logic [7:0]            captured_slot;

  kangra_find_first #(
    .WIDTH (SLOT_COUNT)
  ) u_slot_search (
    .bits  (slot_free),
    .found (candidate_valid),
    .index (candidate_slot)
  );

  assign offer_take = (alloc_valid || !offer_valid) && !offer_claim;

  always_ff @(posedge clock) begin
    if (reset) begin
      offer_valid <= 1'b0;
      offer_slot  <= '0;
      offer_claim <= 1'b0;
    end else begin
      offer_claim <= offer_take && candidate_valid;
      if (offer_take) begin
        offer_valid <= candidate_valid;
        offer_slot  <= candidate_slot;
      end
    end
  end

  always_comb begin
    slot_claim  = '0;
    slot_return = '0;
    if (offer_claim) begin
      slot_claim[offer_slot] = 1'b1;
    end
    if (last_captured) begin
      slot_return[captured_slot] = 1'b1;
    end
    if (queue_drop_valid) begin
      slot_return[queue_drop_slot] = 1'b1;
    end
    if (arrival_drop_valid) begin
      slot_return[arrival_drop_slot] = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_free <= '1;
    end else begin
      slot_free <= (slot_free & ~slot_claim) | slot_return;
    end
  end

  assign slot_available = offer_valid;
  assign free_slot      = offer_slot;

  // ---------------------------------------------------------------------------
  // Write transit register
  // ---------------------------------------------------------------------------
  logic                 write_load;
  logic                 write_clock;
  logic                 write_valid;
  logic                 write_half;
  logic [7:0]           write_slot;
  logic [BEAT_BITS-1:0] write_data;

  assign write_load = beat_valid && (beat_index < 8'd2);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_load;
    end
  end

  always_ff @(posedge clock) begin
    if (write_load) begin
      write_half <= beat_index[0];
      write_slot <= beat_slot;
    end
  end

  kangra_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_load),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= beat_data;
  end

  // ---------------------------------------------------------------------------
  // Read queue
  // ---------------------------------------------------------------------------
  // Entries stay until their beat is captured beside the macros, because a
  // beat lost at the macro output is read again from its entry.
  logic [READ_QUEUE_DEPTH-1:0]                  queue_valid;
  logic [READ_QUEUE_DEPTH-1:0]                  queue_first;
  logic [READ_QUEUE_DEPTH-1:0]                  queue_last;
  logic [READ_QUEUE_DEPTH-1:0][7:0]             queue_slot;
  logic [READ_QUEUE_DEPTH-1:0][NOTICE_BITS-1:0] queue_notice;
  logic [INDEX_BITS-1:0]                        queue_head;
  logic [INDEX_BITS-1:0]                        queue_tail;
  logic [COUNT_BITS-1:0]                        queue_count;

  // Address, macro and data stage controls
  logic                  address_valid;
  logic                  address_ahead;
  logic [7:0]            address_slot;
  logic                  address_half;
  logic                  macro_valid;
  logic                  macro_half;
  logic                  data_valid;
  logic                  data_first;
  logic                  data_last;
  logic [NOTICE_BITS-1:0] data_notice;

  // Stage moves
  logic                  read_now;
  logic                  push_ready;
  logic                  data_push;
  logic                  capture;
  logic [INDEX_BITS-1:0] head_next;
  logic [COUNT_BITS-1:0] count_next;
  logic                  macro_valid_next;
  logic [INDEX_BITS-1:0] address_index_next;
  logic                  address_valid_next;
  logic                  address_from_request;
  logic [7:0]            address_slot_next;
  logic                  address_half_next;

  assign read_now   = address_valid && !(write_valid && (write_half == address_half));
  assign push_ready = !transit_valid || !skid_full;
  assign data_push  = data_valid && push_ready;
  assign capture    = macro_valid && (!data_valid || push_ready);

  // Entry reads by index, written as selects because the depth is not a
  // power of two
  logic                   head_first;
  logic                   head_last;
  logic [7:0]             head_slot;
  logic [NOTICE_BITS-1:0] head_notice;
  logic                   next_first;
  logic [7:0]             next_slot;

  always_comb begin
    head_first  = 1'b0;
    head_last   = 1'b0;
    head_slot   = '0;
    head_notice = '0;
    next_first  = 1'b0;
    next_slot   = '0;
    for (int entry = 0; entry < READ_QUEUE_DEPTH; entry++) begin
      if (queue_head == INDEX_BITS'(entry)) begin
        head_first  = queue_first[entry];
        head_last   = queue_last[entry];
        head_slot   = queue_slot[entry];
        head_notice = queue_notice[entry];
      end
      if (address_index_next == INDEX_BITS'(entry)) begin
        next_first = queue_first[entry];
        next_slot  = queue_slot[entry];
      end
    end
  end

  assign last_captured = capture && head_last;
  assign captured_slot = head_slot;

  assign head_next  = capture ? following(queue_head) : queue_head;
  assign count_next = queue_count + COUNT_BITS'(read_valid) - COUNT_BITS'(capture);

  // A read is kept only if it fetched the entry the data register needs next.
  // The address register presents either that entry or, when the macro output
  // already holds it, the entry after it.
  assign macro_valid_next     = read_now && (address_ahead == capture);
  assign address_index_next   = macro_valid_next ? following(head_next) : head_next;
  assign address_valid_next   = COUNT_BITS'(macro_valid_next) < count_next;
  assign address_from_request = read_valid && (address_index_next == queue_tail);
  assign address_slot_next    = address_from_request ? read_slot : next_slot;
  assign address_half_next    = address_from_request ? !read_first : !next_first;

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_valid   <= '0;
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      address_valid <= 1'b0;
      address_ahead <= 1'b0;
      macro_valid   <= 1'b0;
      read_credit   <= 1'b0;
    end else begin
      if (read_valid) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail              <= following(queue_tail);
      end
      if (capture) begin
        queue_valid[queue_head] <= 1'b0;
      end
      queue_head    <= head_next;
      queue_count   <= count_next;
      address_valid <= address_valid_next;
      address_ahead <= macro_valid_next;
      macro_valid   <= macro_valid_next;
      read_credit   <= capture;
    end
  end

  always_ff @(posedge clock) begin
    if (read_valid) begin
      queue_first[queue_tail]  <= read_first;
      queue_last[queue_tail]   <= read_last;
      queue_slot[queue_tail]   <= read_slot;
      queue_notice[queue_tail] <= read_notice;
    end
  end

  always_ff @(posedge clock) begin
    address_slot <= address_slot_next;
    address_half <= address_half_next;
    macro_half   <= address_half;
  end

  // ---------------------------------------------------------------------------
  // Header macros
  // ---------------------------------------------------------------------------
  // Half A holds bytes 0 to 63 and half B bytes 64 to 127 of each slot. A
  // write of the ingress wins over a read of the same half, which then waits.
  logic [1:0][BEAT_BITS-1:0] macro_data;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic       half_write;
    logic       half_read;
    logic       half_enable;
    logic [7:0] half_address;

    assign half_write   = write_valid && (write_half == 1'(half));
    assign half_read    = read_now && (address_half == 1'(half));
    assign half_enable  = half_write || half_read;
    assign half_address = half_write ? write_slot : address_slot;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      kangra_sram_256x128 u_sram (
        .clk        (clock),
        .enable     (half_enable),
        .write      (half_write),
        .address    (half_address),
        .write_data (write_data[SLICE_BITS*slice +: SLICE_BITS]),
        .read_data  (macro_data[half][SLICE_BITS*slice +: SLICE_BITS])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Data register beside the macros
  // ---------------------------------------------------------------------------
  logic                 data_clock;
  logic [BEAT_BITS-1:0] data_beat;

  always_ff @(posedge clock) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= capture || (data_valid && !push_ready);
    end
  end

  always_ff @(posedge clock) begin
    if (capture) begin
      data_first  <= head_first;
      data_last   <= head_last;
      data_notice <= head_notice;
    end
  end

  kangra_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_beat <= macro_data[macro_half];
  end

  // ---------------------------------------------------------------------------
  // Transit register past the notch corner
  // ---------------------------------------------------------------------------
  logic transit_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      transit_valid <= 1'b0;
    end else begin
      transit_valid <= data_push || (transit_valid && skid_full);
    end
  end

  always_ff @(posedge clock) begin
    if (data_push) begin
      transit_first  <= data_first;
      transit_last   <= data_last;
      transit_notice <= data_notice;
    end
  end

  kangra_clock_gate u_transit_gate (
    .clock       (clock),
    .enable      (data_push),
    .test_enable (test_enable),
    .gated_clock (transit_clock)
  );

  always_ff @(posedge transit_clock) begin
    transit_data <= data_beat;
  end

  // ---------------------------------------------------------------------------
  // First beats in flight
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int entry = 0; entry < READ_QUEUE_DEPTH; entry++) begin
      flight_valid[entry] = queue_valid[entry] && queue_first[entry];
      flight_tag[entry]   = queue_notice[entry][DESC_TAG_LSB +: 8];
    end
    flight_valid[READ_QUEUE_DEPTH]     = data_valid && data_first;
    flight_tag[READ_QUEUE_DEPTH]       = data_notice[DESC_TAG_LSB +: 8];
    flight_valid[READ_QUEUE_DEPTH + 1] = transit_valid && transit_first;
    flight_tag[READ_QUEUE_DEPTH + 1]   = transit_notice[DESC_TAG_LSB +: 8];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  alloc_takes_offer : assert property (@(posedge clock) disable iff (reset)
    alloc_valid |-> $past(offer_valid) && (alloc_slot == $past(offer_slot)));

  alloc_spaced : assert property (@(posedge clock) disable iff (reset)
    alloc_valid |-> !offer_claim);

  slot_freed_once : assert property (@(posedge clock) disable iff (reset)
    (slot_return & slot_free) == '0);

  read_queue_room : assert property (@(posedge clock) disable iff (reset)
    read_valid |-> queue_count < COUNT_BITS'(READ_QUEUE_DEPTH));

  transit_kept : assert property (@(posedge clock) disable iff (reset)
    transit_valid && skid_full |=> transit_valid && $stable(transit_notice));

endmodule

// ============================================================================
// kangra_header_store.sv : header slots, slot free list and read pipeline
// ============================================================================

module kangra_header_store
  import kangra_pkg::*;
#(
  parameter  int READ_QUEUE_DEPTH = 6,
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
  logic                  last_taken;
  logic [7:0]            taken_slot;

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

  // Slots dropped by the egress come from the column and land in registers
  // before they are decoded.
  logic       queue_drop_landed;
  logic [7:0] queue_drop_landed_slot;
  logic       arrival_drop_landed;
  logic [7:0] arrival_drop_landed_slot;

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_drop_landed   <= 1'b0;
      arrival_drop_landed <= 1'b0;
    end else begin
      queue_drop_landed   <= queue_drop_valid;
      arrival_drop_landed <= arrival_drop_valid;
    end
  end

  always_ff @(posedge clock) begin
    queue_drop_landed_slot   <= queue_drop_slot;
    arrival_drop_landed_slot <= arrival_drop_slot;
  end

  always_comb begin
    slot_claim  = '0;
    slot_return = '0;
    if (offer_claim) begin
      slot_claim[offer_slot] = 1'b1;
    end
    if (last_taken) begin
      slot_return[taken_slot] = 1'b1;
    end
    if (queue_drop_landed) begin
      slot_return[queue_drop_landed_slot] = 1'b1;
    end
    if (arrival_drop_landed) begin
      slot_return[arrival_drop_landed_slot] = 1'b1;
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
  // An entry stays until the transit register has taken its beat. Reads are
  // issued in order without waiting for the stages ahead, because the stall
  // comes from the east edge. A beat that the transit register refuses is
  // read again, with every later entry, once the refusal has come back.
  logic [READ_QUEUE_DEPTH-1:0]                  queue_valid;
  logic [READ_QUEUE_DEPTH-1:0]                  queue_first;
  logic [READ_QUEUE_DEPTH-1:0]                  queue_last;
  logic [READ_QUEUE_DEPTH-1:0][7:0]             queue_slot;
  logic [READ_QUEUE_DEPTH-1:0][NOTICE_BITS-1:0] queue_notice;
  logic [INDEX_BITS-1:0]                        queue_head;
  logic [INDEX_BITS-1:0]                        queue_tail;
  logic [COUNT_BITS-1:0]                        queue_count;
  logic [COUNT_BITS-1:0]                        count_next;
  logic [INDEX_BITS-1:0]                        issue_index;
  logic [COUNT_BITS-1:0]                        unissued;

  // Returns from the transit register
  logic                  take_returned;
  logic                  refuse_returned;
  logic                  rewind;

  // Address and macro stages
  logic                  address_valid;
  logic [INDEX_BITS-1:0] address_index;
  logic [7:0]            address_slot;
  logic                  address_half;
  logic                  read_now;
  logic                  address_open;
  logic                  issue_stored;
  logic                  issue_request;
  logic                  address_load;
  logic [INDEX_BITS-1:0] load_index;
  logic                  macro_valid;
  logic [INDEX_BITS-1:0] macro_index;
  logic                  macro_half;

  assign read_now      = address_valid && !(write_valid && (write_half == address_half));
  assign address_open  = !address_valid || read_now;
  assign issue_stored  = !rewind && address_open && (unissued != '0);
  assign issue_request = !rewind && address_open && (unissued == '0) && read_valid;
  assign address_load  = rewind || issue_stored || issue_request;
  assign load_index    = rewind ? queue_head : issue_index;
  assign count_next    = queue_count + COUNT_BITS'(read_valid) - COUNT_BITS'(take_returned);

  // Entry reads by index, written as selects because the depth is not a
  // power of two
  logic                   head_last;
  logic [7:0]             head_slot;
  logic                   load_first;
  logic [7:0]             load_slot;
  logic                   macro_first;
  logic                   macro_last;
  logic [NOTICE_BITS-1:0] macro_notice;

  always_comb begin
    head_last    = 1'b0;
    head_slot    = '0;
    load_first   = 1'b0;
    load_slot    = '0;
    macro_first  = 1'b0;
    macro_last   = 1'b0;
    macro_notice = '0;
    for (int entry = 0; entry < READ_QUEUE_DEPTH; entry++) begin
      if (queue_head == INDEX_BITS'(entry)) begin
        head_last = queue_last[entry];
        head_slot = queue_slot[entry];
      end
      if (load_index == INDEX_BITS'(entry)) begin
        load_first = queue_first[entry];
        load_slot  = queue_slot[entry];
      end
      if (macro_index == INDEX_BITS'(entry)) begin
        macro_first  = queue_first[entry];
        macro_last   = queue_last[entry];
        macro_notice = queue_notice[entry];
      end
    end
  end

  assign last_taken = take_returned && head_last;
  assign taken_slot = head_slot;

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_valid   <= '0;
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      issue_index   <= '0;
      unissued      <= '0;
      address_valid <= 1'b0;
      macro_valid   <= 1'b0;
    end else begin
      if (read_valid) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail              <= following(queue_tail);
      end
      if (take_returned) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head              <= following(queue_head);
      end
      queue_count <= count_next;

      if (rewind) begin
        issue_index <= following(queue_head);
        unissued    <= count_next - COUNT_BITS'(1);
      end else if (issue_stored) begin
        issue_index <= following(issue_index);
        unissued    <= unissued - COUNT_BITS'(1) + COUNT_BITS'(read_valid);
      end else if (issue_request) begin
        issue_index <= following(issue_index);
      end else begin
        unissued <= unissued + COUNT_BITS'(read_valid);
      end

      if (address_load) begin
        address_valid <= 1'b1;
      end else if (read_now) begin
        address_valid <= 1'b0;
      end
      macro_valid <= read_now;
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
    if (address_load) begin
      address_index <= load_index;
      address_slot  <= issue_request ? read_slot : load_slot;
      address_half  <= issue_request ? !read_first : !load_first;
    end
    macro_index <= address_index;
    macro_half  <= address_half;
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
        .clk         (clock),
        .gate_enable (half_enable),
        .test_enable (test_enable),
        .enable      (half_enable),
        .write       (half_write),
        .address     (half_address),
        .write_data  (write_data[SLICE_BITS*slice +: SLICE_BITS]),
        .read_data   (macro_data[half][SLICE_BITS*slice +: SLICE_BITS])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Data register beside the macros
  // ---------------------------------------------------------------------------
  // Every read is registered. The beat carries its queue index, so that the
  // transit register can tell a repeated read from a stale one.
  logic                   data_valid;
  logic [INDEX_BITS-1:0]  data_index;
  logic                   data_first;
  logic                   data_last;
  logic [NOTICE_BITS-1:0] data_notice;
  logic                   data_clock;
  logic [BEAT_BITS-1:0]   data_beat;

  always_ff @(posedge clock) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= macro_valid;
    end
  end

  kangra_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (macro_valid),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_index  <= macro_index;
    data_first  <= macro_first;
    data_last   <= macro_last;
    data_notice <= macro_notice;
    data_beat   <= macro_data[macro_half];
  end

  // ---------------------------------------------------------------------------
  // Transit register past the notch corner
  // ---------------------------------------------------------------------------
  // The transit register takes only the beat that it expects next. When it
  // is held by the skid, that beat is refused, and later beats already on
  // their way are dropped until the repeated read arrives. Takes and
  // refusals return to the read queue through registers.
  logic                  transit_free;
  logic                  data_expected;
  logic                  transit_take;
  logic                  transit_refuse;
  logic [INDEX_BITS-1:0] transit_expect;
  logic                  transit_clock;

  assign transit_free   = !transit_valid || !skid_full;
  assign data_expected  = data_valid && (data_index == transit_expect);
  assign transit_take   = data_expected && transit_free;
  assign transit_refuse = data_expected && !transit_free;

  always_ff @(posedge clock) begin
    if (reset) begin
      transit_valid   <= 1'b0;
      transit_expect  <= '0;
      take_returned   <= 1'b0;
      refuse_returned <= 1'b0;
      rewind          <= 1'b0;
    end else begin
      transit_valid   <= transit_take || (transit_valid && skid_full);
      if (transit_take) begin
        transit_expect <= following(transit_expect);
      end
      take_returned   <= transit_take;
      refuse_returned <= transit_refuse;
      rewind          <= refuse_returned;
    end
  end

  assign read_credit = take_returned;

  kangra_clock_gate u_transit_gate (
    .clock       (clock),
    .enable      (transit_take),
    .test_enable (test_enable),
    .gated_clock (transit_clock)
  );

  always_ff @(posedge transit_clock) begin
    transit_first  <= data_first;
    transit_last   <= data_last;
    transit_notice <= data_notice;
    transit_data   <= data_beat;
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

  rewind_alone : assert property (@(posedge clock) disable iff (reset)
    rewind |-> !take_returned && (queue_count != '0));

  issued_within_queue : assert property (@(posedge clock) disable iff (reset)
    unissued <= queue_count);

  transit_kept : assert property (@(posedge clock) disable iff (reset)
    transit_valid && skid_full |=> transit_valid && $stable(transit_notice));

endmodule

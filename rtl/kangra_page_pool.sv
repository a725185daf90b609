// ============================================================================
// kangra_page_pool.sv : free-page ring of one pool
// ============================================================================

module kangra_page_pool (
  input  logic        clock,
  input  logic        reset,

  input  logic        post_valid,
  input  logic [27:0] post_page,
  output logic        post_ready,
  output logic        post_drop,

  input  logic        return_valid,
  input  logic [27:0] return_page,
  output logic        return_ready,

  input  logic        take_valid,
  input  logic        offer_turn,
  output logic        give_valid,
  output logic [27:0] give_page,

  input  logic        test_enable,
  input  logic        post_due,
  input  logic        return_due
);

  localparam int RING_DEPTH     = 256;
  localparam int PREFETCH_DEPTH = 4;
  localparam int POST_LIMIT     = 256;
  localparam int STOCK_DEPTH    = 2;

  // ===========================================================================
  // Occupancy
  // ===========================================================================

  logic [8:0] ring_count;
  logic       read_pending;
  logic [2:0] prefetch_count;
  logic [1:0] stock_count;
  logic [2:0] reserved;
  logic [9:0] held;
  logic       prefetch_room;

  // The write master keeps a stock of two pages of every pool, and those
  // pages count as held here until a frame takes them. A read in flight
  // already owns a prefetch slot, and the reserved slots are counted in a
  // register of their own to keep the ring read shallow.
  assign held          = 10'(ring_count) + 10'(reserved) + 10'(stock_count);
  assign prefetch_room = reserved < 3'(PREFETCH_DEPTH);

  // ===========================================================================
  // Push selection
  // ===========================================================================

  logic        post_full;
  logic        post_store;
  logic        return_store;
  logic        push;
  logic [27:0] push_page;
  logic        push_direct;
  logic        push_ring;
  logic        read_issue;

  // A post waits while a return for this pool is offered.
  assign post_ready = !return_valid;

  // The host keeps at most 256 pages of a pool outstanding. A post beyond
  // that is dropped instead of stalling the host link.
  assign post_full    = held >= 10'(POST_LIMIT);
  assign post_store   = post_valid & post_ready & !post_full;
  assign return_store = return_valid & return_ready;

  assign push      = return_store | post_store;
  assign push_page = return_store ? return_page : post_page;

  // A push fills the prefetch while it has room. The ring port is then
  // free for refills and never carries a write and a read in one cycle.
  assign push_direct = push & prefetch_room;
  assign push_ring   = push & !prefetch_room;
  assign read_issue  = (ring_count != 9'd0) & !push_ring
                     & (push_direct ? (reserved < 3'(PREFETCH_DEPTH - 1)) : (reserved < 3'(PREFETCH_DEPTH)));

  always_ff @(posedge clock) begin
    if (reset)
      post_drop <= 1'b0;
    else
      post_drop <= post_valid & post_ready & post_full;
  end

  // ===========================================================================
  // Ring memory
  // ===========================================================================

  logic [7:0]  ring_write;
  logic [7:0]  ring_read;
  logic [31:0] ring_data;
  logic        ring_gate;

  // The ring's enable settles late, behind the post register, so its clock
  // gate takes a register loaded a cycle ahead with a superset of the next
  // cycle's accesses: a post or return due for this pool, or a read, which
  // needs a page in the ring and room in the prefetch. The ring gains a page
  // only while the prefetch is full. A ring that holds a page fills a slot
  // of the prefetch in this cycle, so the prefetch keeps room only if it had
  // two free slots or gives a page now. The post term comes from the host
  // link's post register and FIFO head, not from post_valid here, so logic
  // that later removes posts at this input reaches neither the gate nor its
  // timing.
  always_ff @(posedge clock) begin
    ring_gate <= post_due | return_due
               | (((ring_count != 9'd0) | !prefetch_room) & ((reserved < 3'(PREFETCH_DEPTH - 1)) | give_valid));
  end

  kangra_sram_256x32 u_ring_memory (
    .clk         (clock),
    .gate_enable (ring_gate),
    .test_enable (test_enable),
    .enable      (push_ring | read_issue),
    .write       (push_ring),
    .address     (push_ring ? ring_write : ring_read),
    .write_data  ({4'd0, push_page}),
    .read_data   (ring_data)
  );

  // Ring pointers
  always_ff @(posedge clock) begin
    if (reset) begin
      ring_write   <= 8'd0;
      ring_read    <= 8'd0;
      ring_count   <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      if (push_ring)
        ring_write <= ring_write + 8'd1;
      if (read_issue)
        ring_read <= ring_read + 8'd1;
      ring_count   <= push_ring ? ring_count + 9'd1 : ring_count - 9'(read_issue);
      read_pending <= read_issue;
    end
  end

  // ===========================================================================
  // Prefetch
  // ===========================================================================

  logic [27:0] prefetch [PREFETCH_DEPTH];
  logic [1:0]  prefetch_head;
  logic [1:0]  prefetch_tail;
  logic [1:0]  push_slot;
  logic [2:0]  insert_count;

  // Read data is valid only in the cycle after the read. It takes the
  // first free slot and a direct push the one behind it.
  assign push_slot     = prefetch_tail + 2'(read_pending);
  assign insert_count  = 3'(read_pending) + 3'(push_direct);

  // Slot fill
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < PREFETCH_DEPTH; slot++) begin
      if (read_pending && prefetch_tail == 2'(slot))
        prefetch[slot] <= ring_data[27:0];
      else if (push_direct && push_slot == 2'(slot))
        prefetch[slot] <= push_page;
    end
  end

  // Head, tail and count
  always_ff @(posedge clock) begin
    if (reset) begin
      prefetch_head  <= 2'd0;
      prefetch_tail  <= 2'd0;
      prefetch_count <= 3'd0;
      reserved       <= 3'd0;
    end else begin
      prefetch_head  <= prefetch_head + 2'(give_valid);
      prefetch_tail  <= prefetch_tail + insert_count[1:0];
      prefetch_count <= prefetch_count + insert_count - 3'(give_valid);
      reserved       <= reserved + 3'(push_direct) + 3'(read_issue) - 3'(give_valid);
    end
  end

  // ===========================================================================
  // Return ready
  // ===========================================================================

  logic store_full;
  logic store_almost;
  logic store_last;

  // The tracker waits on this ready in the cycle it offers a return, so it
  // comes from a register. The store holds 256 ring entries and four
  // prefetched or in flight, and only a give empties a full store.
  assign store_almost = (ring_count == 9'(RING_DEPTH)) & (reserved == 3'(PREFETCH_DEPTH - 1))
                      | (ring_count == 9'(RING_DEPTH - 1)) & (reserved == 3'(PREFETCH_DEPTH));
  assign store_last   = (ring_count == 9'(RING_DEPTH)) & (reserved == 3'(PREFETCH_DEPTH));

  always_ff @(posedge clock) begin
    if (reset)
      store_full <= 1'b0;
    else
      store_full <= !give_valid & (store_last | (store_almost & push));
  end

  assign return_ready = !store_full;

  // ===========================================================================
  // Stock at the write master
  // ===========================================================================

  // A page that a frame takes from the stock is replaced at once if the
  // prefetch holds one. A replacement that finds the prefetch empty is owed
  // and goes out on a later turn of this pool.
  assign give_valid = (prefetch_count != 3'd0)
                    & (take_valid | (offer_turn & (stock_count != 2'(STOCK_DEPTH))));
  assign give_page  = prefetch[prefetch_head];

  always_ff @(posedge clock) begin
    if (reset)
      stock_count <= 2'd0;
    else
      stock_count <= stock_count - 2'(take_valid) + 2'(give_valid);
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clock) disable iff (reset) take_valid |-> stock_count != 2'd0);
  assert property (@(posedge clock) disable iff (reset) !(take_valid & offer_turn));
  assert property (@(posedge clock) disable iff (reset) stock_count <= 2'(STOCK_DEPTH));
  assert property (@(posedge clock) disable iff (reset) ring_count <= 9'(RING_DEPTH));
  assert property (@(posedge clock) disable iff (reset) prefetch_count <= 3'(PREFETCH_DEPTH));
  assert property (@(posedge clock) disable iff (reset) reserved == prefetch_count + 3'(read_pending));
  assert property (@(posedge clock) disable iff (reset) read_pending |-> ring_data[31:28] == 4'd0);
  assert property (@(posedge clock) disable iff (reset)
                   store_full == (!prefetch_room & (ring_count == 9'(RING_DEPTH))));

endmodule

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
  output logic        take_available,
  output logic [27:0] take_page
);

  localparam int RING_DEPTH     = 256;
  localparam int PREFETCH_DEPTH = 4;
  localparam int POST_LIMIT     = 256;

  // ===========================================================================
  // Occupancy
  // ===========================================================================

  logic [8:0] ring_write;
  logic [8:0] ring_read;
  logic [8:0] ring_count;
  logic       read_pending;
  logic [2:0] prefetch_count;
  logic [2:0] reserved;
  logic [9:0] held;
  logic       prefetch_room;
  logic       ring_room;

  // The ring pointers carry a wrap bit and only count up, which keeps
  // occupancy a function of registers. A read in flight already owns a
  // prefetch slot.
  assign ring_count    = ring_write - ring_read;
  assign reserved      = prefetch_count + 3'(read_pending);
  assign held          = 10'(ring_count) + 10'(reserved);
  assign prefetch_room = reserved < 3'(PREFETCH_DEPTH);
  assign ring_room     = ring_count < 9'(RING_DEPTH);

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
  assign return_ready = prefetch_room | ring_room;
  assign post_ready   = !return_valid;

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
  assign read_issue  = (ring_count != 9'd0) & !push_ring & (reserved + 3'(push_direct) < 3'(PREFETCH_DEPTH));

  always_ff @(posedge clock) begin
    if (reset)
      post_drop <= 1'b0;
    else
      post_drop <= post_valid & post_ready & post_full;
  end

  // ===========================================================================
  // Ring memory
  // ===========================================================================

  logic [31:0] ring_data;

  kangra_sram_256x32 u_ring_memory (
    .clk        (clock),
    .enable     (push_ring | read_issue),
    .write      (push_ring),
    .address    (push_ring ? ring_write[7:0] : ring_read[7:0]),
    .write_data ({4'd0, push_page}),
    .read_data  (ring_data)
  );

  // Ring pointers
  always_ff @(posedge clock) begin
    if (reset) begin
      ring_write   <= 9'd0;
      ring_read    <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      if (push_ring)
        ring_write <= ring_write + 9'd1;
      if (read_issue)
        ring_read <= ring_read + 9'd1;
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
  assign push_slot    = prefetch_tail + 2'(read_pending);
  assign insert_count = 3'(read_pending) + 3'(push_direct);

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
    end else begin
      prefetch_head  <= prefetch_head + 2'(take_valid);
      prefetch_tail  <= prefetch_tail + insert_count[1:0];
      prefetch_count <= prefetch_count + insert_count - 3'(take_valid);
    end
  end

  assign take_available = prefetch_count != 3'd0;
  assign take_page      = prefetch[prefetch_head];

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clock) disable iff (reset) take_valid |-> take_available);
  assert property (@(posedge clock) disable iff (reset) ring_count <= 9'(RING_DEPTH));
  assert property (@(posedge clock) disable iff (reset) prefetch_count <= 3'(PREFETCH_DEPTH));
  assert property (@(posedge clock) disable iff (reset) read_pending |-> ring_data[31:28] == 4'd0);

endmodule

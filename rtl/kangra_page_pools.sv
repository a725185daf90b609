// ============================================================================
// kangra_page_pools.sv : eight page pools and their selection
// ============================================================================

module kangra_page_pools
  import kangra_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        post_valid,
  input  logic [2:0]  post_pool,
  input  logic [27:0] post_page,
  output logic        post_ready,
  output logic        post_drop,

  input  logic        return_valid,
  input  logic [2:0]  return_pool,
  input  logic [27:0] return_page,
  output logic        return_ready,

  input  logic        take_valid,
  input  logic [2:0]  take_pool,
  output logic        take_available,
  output logic [27:0] take_page,

  input  logic [7:0]  post_due,
  input  logic [7:0]  return_due
);

  logic [POOL_COUNT-1:0]       pool_post_ready;
  logic [POOL_COUNT-1:0]       pool_post_drop;
  logic [POOL_COUNT-1:0]       pool_return_ready;
  logic [POOL_COUNT-1:0]       pool_give_valid;
  logic [POOL_COUNT-1:0][27:0] pool_give_page;

  // Per-pool selection
  // Without a take, the pool named by take_pool has its turn to send an
  // owed page to the write master's stock.
  for (genvar pool = 0; pool < POOL_COUNT; pool++) begin : u_pool
    kangra_page_pool u_page_pool (
      .clock        (clock),
      .reset        (reset),
      .post_valid   (post_valid & (post_pool == 3'(pool))),
      .post_page    (post_page),
      .post_ready   (pool_post_ready[pool]),
      .post_drop    (pool_post_drop[pool]),
      .return_valid (return_valid & (return_pool == 3'(pool))),
      .return_page  (return_page),
      .return_ready (pool_return_ready[pool]),
      .take_valid   (take_valid & (take_pool == 3'(pool))),
      .offer_turn   (!take_valid & (take_pool == 3'(pool))),
      .give_valid   (pool_give_valid[pool]),
      .give_page    (pool_give_page[pool]),
      .test_enable  (test_enable),
      .post_due     (post_due[pool]),
      .return_due   (return_due[pool])
    );
  end

  // Replies of the addressed pool
  assign post_ready   = pool_post_ready[post_pool];
  assign post_drop    = |pool_post_drop;
  assign return_ready = pool_return_ready[return_pool];

  // The page for the stock leaves from a register, one cycle after the
  // take or turn that asked for it.
  always_ff @(posedge clock) begin
    if (reset)
      take_available <= 1'b0;
    else
      take_available <= pool_give_valid[take_pool];
  end

  always_ff @(posedge clock) begin
    take_page <= pool_give_page[take_pool];
  end

endmodule

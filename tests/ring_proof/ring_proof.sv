// ============================================================================
// ring_proof.sv : ring check of one page pool, for the formal tools
// ============================================================================

// The ring check's marks must equal the entries between the read and write
// pointers. That equality, with the pointers' own relation, makes the check's
// assertion inductive.
module kangra_ring_proof (
  input  logic        clock,
  input  logic        reset,
  input  logic        push_ring,
  input  logic        read_issue,
  input  logic [7:0]  ring_write,
  input  logic [7:0]  ring_read,
  input  logic [8:0]  ring_count,
  input  logic        take_valid,
  input  logic        offer_turn,
  input  logic [1:0]  stock_count,
  input  logic        read_pending,
  input  logic [31:0] ring_data
);

  logic [255:0] written;
  logic [255:0] window;
  logic         started = 1'b0;

  kangra_ring_check u_check (
    .clock      (clock),
    .reset      (reset),
    .push_ring  (push_ring),
    .read_issue (read_issue),
    .ring_write (ring_write),
    .ring_read  (ring_read),
    .written    (written)
  );

  always_comb begin
    for (int entry = 0; entry < 256; entry++) begin
      window[entry] = 9'(8'(entry - ring_read)) < ring_count;
    end
  end

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  // Reset first, then the write master's rules, which the pool asserts. The
  // macro is cut out, so its read data is bound to the words that pushes
  // write (four zero bits above the page).
  always_comb begin
    if (!started) begin
      assume (reset);
    end
    assume (!(take_valid && offer_turn));
    assume (!take_valid || stock_count != 2'd0);
    assume (!read_pending || ring_data[31:28] == 4'd0);
  end

  ring_pointers: assert property (@(posedge clock) disable iff (reset)
                                  ring_write == 8'(ring_read + ring_count));

  ring_window: assert property (@(posedge clock) disable iff (reset) written == window);

endmodule

bind kangra_page_pool kangra_ring_proof u_ring_proof (.*);

// ============================================================================
// kangra_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module kangra_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic first_stage;
  logic second_stage;

  // The flops of the reset synchronizers are the only ones in the block with an asynchronous set.
  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage  <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage  <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // Scan drives the reset straight from the pin, so the synchronizer is bypassed.
  assign reset_out = test_mode ? !reset_n_in : second_stage;

endmodule

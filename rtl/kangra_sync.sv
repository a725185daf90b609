// ============================================================================
// kangra_sync.sv : two-flop synchronizer
// ============================================================================

module kangra_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clock) begin
    first_stage <= data_in;
    data_out    <= first_stage;
  end

endmodule

// ============================================================================
// macro_stub.sv : 256 x 32 SRAM macro as a black box
// ============================================================================

(* blackbox *)
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

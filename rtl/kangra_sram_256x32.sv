// ============================================================================
// kangra_sram_256x32.sv : single-port 256 x 32 SRAM wrapper with clock gate
// ============================================================================

module kangra_sram_256x32 (
  input  logic         clk,
  input  logic         gate_enable,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data
);

  logic macro_clock;

  kangra_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clock (macro_clock)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

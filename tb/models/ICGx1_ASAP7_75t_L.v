// ============================================================================
// ICGx1_ASAP7_75t_L.v : behavioural model of the clock gate cell
// ============================================================================

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  logic enable_latched;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// ============================================================================
// bad_reset_top.sv : top whose notification valid has no reset
// ============================================================================

// Every output but ntf_valid is reset or tied. ntf_valid comes from a flop
// that no reset reaches, so it stays unknown and the reset check must fail.
module kangra_hds (
  input  logic         core_clk,
  input  logic         host_clk,
  input  logic         core_rst_n,
  input  logic         host_rst_n,

  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,
  input  logic [511:0] mac_rx_tdata,
  input  logic [63:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic [7:0]   mac_rx_tuser,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [7:0]   axi_awid,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [7:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  output logic         ntf_valid,
  input  logic         ntf_ready,
  output logic         ntf_desc_valid,
  output logic [127:0] ntf_desc,
  output logic         ntf_data_valid,
  output logic [511:0] ntf_data,
  output logic         ntf_data_last,
  input  logic [7:0]   ntf_credit,

  input  logic         hlink_valid,
  output logic         hlink_ready,
  input  logic [63:0]  hlink_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  logic core_ready;
  logic host_ready;
  logic held_valid;

  always_ff @(posedge core_clk)
    core_ready <= core_rst_n;

  always_ff @(posedge host_clk)
    host_ready <= host_rst_n;

  always_ff @(posedge core_clk)
    held_valid <= held_valid | mac_rx_tvalid;

  assign mac_rx_tready  = core_ready;
  assign axi_awvalid    = 1'b0;
  assign axi_awid       = '0;
  assign axi_awaddr     = '0;
  assign axi_awlen      = '0;
  assign axi_awsize     = 3'b110;
  assign axi_awburst    = 2'b01;
  assign axi_wvalid     = 1'b0;
  assign axi_wdata      = '0;
  assign axi_wstrb      = '0;
  assign axi_wlast      = 1'b0;
  assign axi_bready     = core_ready;
  assign ntf_valid      = held_valid;
  assign ntf_desc_valid = 1'b0;
  assign ntf_desc       = '0;
  assign ntf_data_valid = 1'b0;
  assign ntf_data       = '0;
  assign ntf_data_last  = 1'b0;
  assign hlink_ready    = host_ready;
  assign scan_out       = '0;

endmodule

// ============================================================================
// reset_states_tb.sv : control outputs known after the power-up reset
// ============================================================================

`timescale 1ns/1ps

module reset_states_tb;

  localparam real CORE_PERIOD_NS = 0.709;
  localparam real HOST_PERIOD_NS = 1.0;
  localparam int  RESET_CYCLES   = 64;
  localparam int  IDLE_CYCLES    = 200;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n;
  logic host_rst_n;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(HOST_PERIOD_NS / 2) host_clk = ~host_clk;

  // --------------------------------------------------------------------------
  // Design with idle inputs
  // --------------------------------------------------------------------------
  wire         mac_rx_tready;
  wire         axi_awvalid;
  wire [7:0]   axi_awid;
  wire [63:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire         axi_wvalid;
  wire [511:0] axi_wdata;
  wire [63:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_bready;
  wire         ntf_valid;
  wire         ntf_desc_valid;
  wire [127:0] ntf_desc;
  wire         ntf_data_valid;
  wire [511:0] ntf_data;
  wire         ntf_data_last;
  wire         hlink_ready;
  wire [31:0]  scan_out;

  kangra_hds dut (
    .core_clk       (core_clk),
    .host_clk       (host_clk),
    .core_rst_n     (core_rst_n),
    .host_rst_n     (host_rst_n),
    .mac_rx_tvalid  (1'b0),
    .mac_rx_tready  (mac_rx_tready),
    .mac_rx_tdata   ('0),
    .mac_rx_tkeep   ('0),
    .mac_rx_tlast   (1'b0),
    .mac_rx_tuser   ('0),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b1),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b1),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bid        ('0),
    .axi_bresp      ('0),
    .ntf_valid      (ntf_valid),
    .ntf_ready      (1'b1),
    .ntf_desc_valid (ntf_desc_valid),
    .ntf_desc       (ntf_desc),
    .ntf_data_valid (ntf_data_valid),
    .ntf_data       (ntf_data),
    .ntf_data_last  (ntf_data_last),
    .ntf_credit     ('0),
    .hlink_valid    (1'b0),
    .hlink_ready    (hlink_ready),
    .hlink_data     ('0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  // Every valid, ready, last and burst control, each with its clock. Data
  // buses and IDs are free while their valid is low and are not checked.
  localparam int CORE_OUTPUTS = 12;

  string core_names [CORE_OUTPUTS] = '{
    "mac_rx_tready", "axi_awvalid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wvalid",
    "axi_wlast", "axi_bready", "ntf_valid", "ntf_desc_valid", "ntf_data_valid", "ntf_data_last"
  };

  function automatic logic [7:0] core_output(int index);
    case (index)
      0:       return 8'(mac_rx_tready);
      1:       return 8'(axi_awvalid);
      2:       return axi_awlen;
      3:       return 8'(axi_awsize);
      4:       return 8'(axi_awburst);
      5:       return 8'(axi_wvalid);
      6:       return 8'(axi_wlast);
      7:       return 8'(axi_bready);
      8:       return 8'(ntf_valid);
      9:       return 8'(ntf_desc_valid);
      10:      return 8'(ntf_data_valid);
      default: return 8'(ntf_data_last);
    endcase
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  int core_unknown [CORE_OUTPUTS];
  int host_unknown;
  int core_checks;
  int host_checks;
  bit checking;

  // Outputs are read just before each rising edge of their clock.
  always @(negedge core_clk)
    if (checking) begin
      core_checks++;
      for (int index = 0; index < CORE_OUTPUTS; index++)
        if ($isunknown(core_output(index))) begin
          if (core_unknown[index] == 0)
            $display("%s is %b at %0t ps, %0d core cycles after the release",
                     core_names[index], core_output(index), $time, core_checks);
          core_unknown[index]++;
        end
    end

  always @(negedge host_clk)
    if (checking) begin
      host_checks++;
      if ($isunknown(hlink_ready)) begin
        if (host_unknown == 0)
          $display("hlink_ready is %b at %0t ps, %0d host cycles after the release", hlink_ready, $time, host_checks);
        host_unknown++;
      end
    end

  // --------------------------------------------------------------------------
  // Power-up reset
  // --------------------------------------------------------------------------
  // Both resets fall at time zero, from the unknown start, and rise together
  // after the shortest length allowed, between clock edges.
  initial begin
    int failed;
    checking = 1'b0;
    host_unknown = 0;
    core_checks = 0;
    host_checks = 0;
    foreach (core_unknown[index])
      core_unknown[index] = 0;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;

    #(RESET_CYCLES * (CORE_PERIOD_NS > HOST_PERIOD_NS ? CORE_PERIOD_NS : HOST_PERIOD_NS) + 0.3);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    checking = 1'b1;
    #(IDLE_CYCLES * CORE_PERIOD_NS);
    checking = 1'b0;

    failed = 0;
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      $display("%s %s core_clk  %0d of %0d cycles unknown", core_unknown[index] ? "FAIL" : "ok  ",
               padded(core_names[index], 15), core_unknown[index], core_checks);
      if (core_unknown[index] != 0)
        failed++;
    end
    $display("%s %s host_clk  %0d of %0d cycles unknown", host_unknown ? "FAIL" : "ok  ",
             padded("hlink_ready", 15), host_unknown, host_checks);
    if (host_unknown != 0)
      failed++;

    if (failed != 0)
      $error("reset states: %0d of %0d control outputs unknown after reset", failed, CORE_OUTPUTS + 1);
    else
      $display("reset states: all %0d control outputs known after reset", CORE_OUTPUTS + 1);
    $finish;
  end

endmodule

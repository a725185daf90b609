// ============================================================================
// bad_scan_netlist.v : scan netlist with one flop that does not shift
// ============================================================================

// Chain 5 has its second flop's scan enable tied low, so that flop takes
// its data input in shift. The chains trace as stitched, and the shift
// simulation must fail on chain 5 alone.

module kangra_hds (core_clk,
    host_clk,
    core_rst_n,
    host_rst_n,
    mac_rx_tvalid,
    mac_rx_tdata,
    mac_rx_tkeep,
    mac_rx_tlast,
    mac_rx_tuser,
    axi_awready,
    axi_wready,
    axi_bvalid,
    axi_bid,
    axi_bresp,
    ntf_ready,
    ntf_credit,
    hlink_valid,
    hlink_data,
    scan_en,
    test_mode,
    scan_in,
    mac_rx_tready,
    axi_awvalid,
    axi_awid,
    axi_awaddr,
    axi_awlen,
    axi_awsize,
    axi_awburst,
    axi_wvalid,
    axi_wdata,
    axi_wstrb,
    axi_wlast,
    axi_bready,
    ntf_valid,
    ntf_desc_valid,
    ntf_desc,
    ntf_data_valid,
    ntf_data,
    ntf_data_last,
    hlink_ready,
    scan_out);
 input core_clk;
 input host_clk;
 input core_rst_n;
 input host_rst_n;
 input mac_rx_tvalid;
 input [511:0] mac_rx_tdata;
 input [63:0] mac_rx_tkeep;
 input mac_rx_tlast;
 input [7:0] mac_rx_tuser;
 input axi_awready;
 input axi_wready;
 input axi_bvalid;
 input [7:0] axi_bid;
 input [1:0] axi_bresp;
 input ntf_ready;
 input [7:0] ntf_credit;
 input hlink_valid;
 input [63:0] hlink_data;
 input scan_en;
 input test_mode;
 input [31:0] scan_in;
 output mac_rx_tready;
 output axi_awvalid;
 output [7:0] axi_awid;
 output [63:0] axi_awaddr;
 output [7:0] axi_awlen;
 output [2:0] axi_awsize;
 output [1:0] axi_awburst;
 output axi_wvalid;
 output [511:0] axi_wdata;
 output [63:0] axi_wstrb;
 output axi_wlast;
 output axi_bready;
 output ntf_valid;
 output ntf_desc_valid;
 output [127:0] ntf_desc;
 output ntf_data_valid;
 output [511:0] ntf_data;
 output ntf_data_last;
 output hlink_ready;
 output [31:0] scan_out;

 wire chain_0_q0;
 wire chain_0_q1;
 wire gated_clk_1;
 wire chain_1_q0;
 wire chain_1_q1;
 wire chain_1_q2;
 wire chain_2_q0;
 wire chain_2_q1;
 wire chain_2_q2;
 wire chain_2_q3;
 wire chain_3_q0;
 wire chain_3_q1;
 wire chain_4_q0;
 wire chain_4_q1;
 wire chain_4_q2;
 wire chain_5_q0;
 wire chain_5_q1;
 wire chain_5_q2;
 wire chain_5_q3;
 wire chain_6_q0;
 wire chain_6_q1;
 wire chain_7_q0;
 wire chain_7_q1;
 wire chain_7_q2;
 wire chain_7_inverted;
 wire chain_8_q0;
 wire chain_8_q1;
 wire chain_8_q2;
 wire chain_8_q3;
 wire chain_9_q0;
 wire chain_9_q1;
 wire chain_10_q0;
 wire chain_10_q1;
 wire chain_10_q2;
 wire chain_11_q0;
 wire chain_11_q1;
 wire chain_11_q2;
 wire chain_11_q3;
 wire chain_12_q0;
 wire chain_12_q1;
 wire chain_13_q0;
 wire chain_13_q1;
 wire chain_13_q2;
 wire chain_14_q0;
 wire chain_14_q1;
 wire chain_14_q2;
 wire chain_14_q3;
 wire chain_15_q0;
 wire chain_15_q1;
 wire chain_16_q0;
 wire chain_16_q1;
 wire chain_16_q2;
 wire chain_17_q0;
 wire chain_17_q1;
 wire chain_17_q2;
 wire chain_17_q3;
 wire chain_18_q0;
 wire chain_18_q1;
 wire chain_19_q0;
 wire chain_19_q1;
 wire chain_19_q2;
 wire chain_20_q0;
 wire chain_20_q1;
 wire chain_20_q2;
 wire chain_20_q3;
 wire chain_21_q0;
 wire chain_21_q1;
 wire chain_22_q0;
 wire chain_22_q1;
 wire chain_22_q2;
 wire chain_23_q0;
 wire chain_23_q1;
 wire chain_23_q2;
 wire chain_23_q3;
 wire chain_24_q0;
 wire chain_24_q1;
 wire chain_25_q0;
 wire chain_25_q1;
 wire chain_25_q2;
 wire chain_26_q0;
 wire chain_26_q1;
 wire chain_26_q2;
 wire chain_26_q3;
 wire chain_27_q0;
 wire chain_27_q1;
 wire chain_28_q0;
 wire chain_28_q1;
 wire chain_28_q2;
 wire chain_29_q0;
 wire chain_29_q1;
 wire chain_29_q2;
 wire chain_29_q3;
 wire chain_30_q0;
 wire chain_30_q1;
 wire chain_31_q0;
 wire chain_31_q1;
 wire chain_31_q2;

 SDFHx1_ASAP7_75t_L chain_0_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain_0_q0));
 SDFHx1_ASAP7_75t_L chain_0_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_0_q0),
    .QN(chain_0_q1));
 BUFx2_ASAP7_75t_L chain_0_port (.A(chain_0_q1),
    .Y(scan_out[0]));
 ICGx1_ASAP7_75t_L gate_1 (.CLK(core_clk),
    .ENA(1'b0),
    .SE(scan_en),
    .GCLK(gated_clk_1));
 SDFHx1_ASAP7_75t_L chain_1_flop_0 (.CLK(gated_clk_1),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain_1_q0));
 SDFHx1_ASAP7_75t_L chain_1_flop_1 (.CLK(gated_clk_1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_1_q0),
    .QN(chain_1_q1));
 SDFHx1_ASAP7_75t_L chain_1_flop_2 (.CLK(gated_clk_1),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_1_q1),
    .QN(chain_1_q2));
 BUFx2_ASAP7_75t_L chain_1_port (.A(chain_1_q2),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L chain_2_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(chain_2_q0));
 SDFHx1_ASAP7_75t_L chain_2_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_2_q0),
    .QN(chain_2_q1));
 SDFHx1_ASAP7_75t_L chain_2_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_2_q1),
    .QN(chain_2_q2));
 SDFHx1_ASAP7_75t_L chain_2_flop_3 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_2_q2),
    .QN(chain_2_q3));
 BUFx2_ASAP7_75t_L chain_2_port (.A(chain_2_q3),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L chain_3_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(chain_3_q0));
 SDFHx1_ASAP7_75t_L chain_3_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_3_q0),
    .QN(chain_3_q1));
 BUFx2_ASAP7_75t_L chain_3_port (.A(chain_3_q1),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L chain_4_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(chain_4_q0));
 SDFHx1_ASAP7_75t_L chain_4_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_4_q0),
    .QN(chain_4_q1));
 SDFHx1_ASAP7_75t_L chain_4_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_4_q1),
    .QN(chain_4_q2));
 BUFx2_ASAP7_75t_L chain_4_port (.A(chain_4_q2),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_L chain_5_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(chain_5_q0));
 SDFHx1_ASAP7_75t_L chain_5_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(1'b0),
    .SI(chain_5_q0),
    .QN(chain_5_q1));
 SDFHx1_ASAP7_75t_L chain_5_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_5_q1),
    .QN(chain_5_q2));
 SDFHx1_ASAP7_75t_L chain_5_flop_3 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_5_q2),
    .QN(chain_5_q3));
 BUFx2_ASAP7_75t_L chain_5_port (.A(chain_5_q3),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_L chain_6_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[6]),
    .QN(chain_6_q0));
 SDFHx1_ASAP7_75t_L chain_6_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_6_q0),
    .QN(chain_6_q1));
 BUFx2_ASAP7_75t_L chain_6_port (.A(chain_6_q1),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L chain_7_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(chain_7_q0));
 SDFHx1_ASAP7_75t_L chain_7_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_7_q0),
    .QN(chain_7_q1));
 SDFHx1_ASAP7_75t_L chain_7_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_7_q1),
    .QN(chain_7_q2));
 INVx1_ASAP7_75t_L chain_7_out (.A(chain_7_q2),
    .Y(chain_7_inverted));
 BUFx2_ASAP7_75t_L chain_7_port (.A(chain_7_inverted),
    .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_L chain_8_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[8]),
    .QN(chain_8_q0));
 SDFHx1_ASAP7_75t_L chain_8_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_8_q0),
    .QN(chain_8_q1));
 SDFHx1_ASAP7_75t_L chain_8_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_8_q1),
    .QN(chain_8_q2));
 SDFHx1_ASAP7_75t_L chain_8_flop_3 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_8_q2),
    .QN(chain_8_q3));
 BUFx2_ASAP7_75t_L chain_8_port (.A(chain_8_q3),
    .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_L chain_9_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[9]),
    .QN(chain_9_q0));
 SDFHx1_ASAP7_75t_L chain_9_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_9_q0),
    .QN(chain_9_q1));
 BUFx2_ASAP7_75t_L chain_9_port (.A(chain_9_q1),
    .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_L chain_10_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[10]),
    .QN(chain_10_q0));
 SDFHx1_ASAP7_75t_L chain_10_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_10_q0),
    .QN(chain_10_q1));
 SDFHx1_ASAP7_75t_L chain_10_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_10_q1),
    .QN(chain_10_q2));
 BUFx2_ASAP7_75t_L chain_10_port (.A(chain_10_q2),
    .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_L chain_11_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[11]),
    .QN(chain_11_q0));
 SDFHx1_ASAP7_75t_L chain_11_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_11_q0),
    .QN(chain_11_q1));
 SDFHx1_ASAP7_75t_L chain_11_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_11_q1),
    .QN(chain_11_q2));
 SDFHx1_ASAP7_75t_L chain_11_flop_3 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_11_q2),
    .QN(chain_11_q3));
 BUFx2_ASAP7_75t_L chain_11_port (.A(chain_11_q3),
    .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_L chain_12_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[12]),
    .QN(chain_12_q0));
 SDFHx1_ASAP7_75t_L chain_12_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_12_q0),
    .QN(chain_12_q1));
 BUFx2_ASAP7_75t_L chain_12_port (.A(chain_12_q1),
    .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_L chain_13_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[13]),
    .QN(chain_13_q0));
 SDFHx1_ASAP7_75t_L chain_13_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_13_q0),
    .QN(chain_13_q1));
 SDFHx1_ASAP7_75t_L chain_13_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_13_q1),
    .QN(chain_13_q2));
 BUFx2_ASAP7_75t_L chain_13_port (.A(chain_13_q2),
    .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_L chain_14_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[14]),
    .QN(chain_14_q0));
 SDFHx1_ASAP7_75t_L chain_14_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_14_q0),
    .QN(chain_14_q1));
 SDFHx1_ASAP7_75t_L chain_14_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_14_q1),
    .QN(chain_14_q2));
 SDFHx1_ASAP7_75t_L chain_14_flop_3 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_14_q2),
    .QN(chain_14_q3));
 BUFx2_ASAP7_75t_L chain_14_port (.A(chain_14_q3),
    .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_L chain_15_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[15]),
    .QN(chain_15_q0));
 SDFHx1_ASAP7_75t_L chain_15_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_15_q0),
    .QN(chain_15_q1));
 BUFx2_ASAP7_75t_L chain_15_port (.A(chain_15_q1),
    .Y(scan_out[15]));
 SDFHx1_ASAP7_75t_L chain_16_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[16]),
    .QN(chain_16_q0));
 SDFHx1_ASAP7_75t_L chain_16_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_16_q0),
    .QN(chain_16_q1));
 SDFHx1_ASAP7_75t_L chain_16_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_16_q1),
    .QN(chain_16_q2));
 BUFx2_ASAP7_75t_L chain_16_port (.A(chain_16_q2),
    .Y(scan_out[16]));
 SDFHx1_ASAP7_75t_L chain_17_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[17]),
    .QN(chain_17_q0));
 SDFHx1_ASAP7_75t_L chain_17_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_17_q0),
    .QN(chain_17_q1));
 SDFHx1_ASAP7_75t_L chain_17_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_17_q1),
    .QN(chain_17_q2));
 SDFHx1_ASAP7_75t_L chain_17_flop_3 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_17_q2),
    .QN(chain_17_q3));
 BUFx2_ASAP7_75t_L chain_17_port (.A(chain_17_q3),
    .Y(scan_out[17]));
 SDFHx1_ASAP7_75t_L chain_18_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[18]),
    .QN(chain_18_q0));
 SDFHx1_ASAP7_75t_L chain_18_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_18_q0),
    .QN(chain_18_q1));
 BUFx2_ASAP7_75t_L chain_18_port (.A(chain_18_q1),
    .Y(scan_out[18]));
 SDFHx1_ASAP7_75t_L chain_19_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[19]),
    .QN(chain_19_q0));
 SDFHx1_ASAP7_75t_L chain_19_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_19_q0),
    .QN(chain_19_q1));
 SDFHx1_ASAP7_75t_L chain_19_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_19_q1),
    .QN(chain_19_q2));
 BUFx2_ASAP7_75t_L chain_19_port (.A(chain_19_q2),
    .Y(scan_out[19]));
 SDFHx1_ASAP7_75t_L chain_20_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[20]),
    .QN(chain_20_q0));
 SDFHx1_ASAP7_75t_L chain_20_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_20_q0),
    .QN(chain_20_q1));
 SDFHx1_ASAP7_75t_L chain_20_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_20_q1),
    .QN(chain_20_q2));
 SDFHx1_ASAP7_75t_L chain_20_flop_3 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_20_q2),
    .QN(chain_20_q3));
 BUFx2_ASAP7_75t_L chain_20_port (.A(chain_20_q3),
    .Y(scan_out[20]));
 SDFHx1_ASAP7_75t_L chain_21_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[21]),
    .QN(chain_21_q0));
 SDFHx1_ASAP7_75t_L chain_21_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_21_q0),
    .QN(chain_21_q1));
 BUFx2_ASAP7_75t_L chain_21_port (.A(chain_21_q1),
    .Y(scan_out[21]));
 SDFHx1_ASAP7_75t_L chain_22_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[22]),
    .QN(chain_22_q0));
 SDFHx1_ASAP7_75t_L chain_22_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_22_q0),
    .QN(chain_22_q1));
 SDFHx1_ASAP7_75t_L chain_22_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_22_q1),
    .QN(chain_22_q2));
 BUFx2_ASAP7_75t_L chain_22_port (.A(chain_22_q2),
    .Y(scan_out[22]));
 SDFHx1_ASAP7_75t_L chain_23_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[23]),
    .QN(chain_23_q0));
 SDFHx1_ASAP7_75t_L chain_23_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_23_q0),
    .QN(chain_23_q1));
 SDFHx1_ASAP7_75t_L chain_23_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_23_q1),
    .QN(chain_23_q2));
 SDFHx1_ASAP7_75t_L chain_23_flop_3 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_23_q2),
    .QN(chain_23_q3));
 BUFx2_ASAP7_75t_L chain_23_port (.A(chain_23_q3),
    .Y(scan_out[23]));
 SDFHx1_ASAP7_75t_L chain_24_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[24]),
    .QN(chain_24_q0));
 SDFHx1_ASAP7_75t_L chain_24_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_24_q0),
    .QN(chain_24_q1));
 BUFx2_ASAP7_75t_L chain_24_port (.A(chain_24_q1),
    .Y(scan_out[24]));
 SDFHx1_ASAP7_75t_L chain_25_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[25]),
    .QN(chain_25_q0));
 SDFHx1_ASAP7_75t_L chain_25_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_25_q0),
    .QN(chain_25_q1));
 SDFHx1_ASAP7_75t_L chain_25_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_25_q1),
    .QN(chain_25_q2));
 BUFx2_ASAP7_75t_L chain_25_port (.A(chain_25_q2),
    .Y(scan_out[25]));
 SDFHx1_ASAP7_75t_L chain_26_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[26]),
    .QN(chain_26_q0));
 SDFHx1_ASAP7_75t_L chain_26_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_26_q0),
    .QN(chain_26_q1));
 SDFHx1_ASAP7_75t_L chain_26_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_26_q1),
    .QN(chain_26_q2));
 SDFHx1_ASAP7_75t_L chain_26_flop_3 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_26_q2),
    .QN(chain_26_q3));
 BUFx2_ASAP7_75t_L chain_26_port (.A(chain_26_q3),
    .Y(scan_out[26]));
 SDFHx1_ASAP7_75t_L chain_27_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[27]),
    .QN(chain_27_q0));
 SDFHx1_ASAP7_75t_L chain_27_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_27_q0),
    .QN(chain_27_q1));
 BUFx2_ASAP7_75t_L chain_27_port (.A(chain_27_q1),
    .Y(scan_out[27]));
 SDFHx1_ASAP7_75t_L chain_28_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[28]),
    .QN(chain_28_q0));
 SDFHx1_ASAP7_75t_L chain_28_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_28_q0),
    .QN(chain_28_q1));
 SDFHx1_ASAP7_75t_L chain_28_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_28_q1),
    .QN(chain_28_q2));
 BUFx2_ASAP7_75t_L chain_28_port (.A(chain_28_q2),
    .Y(scan_out[28]));
 SDFHx1_ASAP7_75t_L chain_29_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[29]),
    .QN(chain_29_q0));
 SDFHx1_ASAP7_75t_L chain_29_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_29_q0),
    .QN(chain_29_q1));
 SDFHx1_ASAP7_75t_L chain_29_flop_2 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_29_q1),
    .QN(chain_29_q2));
 SDFHx1_ASAP7_75t_L chain_29_flop_3 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_29_q2),
    .QN(chain_29_q3));
 BUFx2_ASAP7_75t_L chain_29_port (.A(chain_29_q3),
    .Y(scan_out[29]));
 SDFHx1_ASAP7_75t_L chain_30_flop_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[30]),
    .QN(chain_30_q0));
 SDFHx1_ASAP7_75t_L chain_30_flop_1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_30_q0),
    .QN(chain_30_q1));
 BUFx2_ASAP7_75t_L chain_30_port (.A(chain_30_q1),
    .Y(scan_out[30]));
 SDFHx1_ASAP7_75t_L chain_31_flop_0 (.CLK(host_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[31]),
    .QN(chain_31_q0));
 SDFHx1_ASAP7_75t_L chain_31_flop_1 (.CLK(host_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_31_q0),
    .QN(chain_31_q1));
 SDFHx1_ASAP7_75t_L chain_31_flop_2 (.CLK(host_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain_31_q1),
    .QN(chain_31_q2));
 BUFx2_ASAP7_75t_L chain_31_port (.A(chain_31_q2),
    .Y(scan_out[31]));
endmodule

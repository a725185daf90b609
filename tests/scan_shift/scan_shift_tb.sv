// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  // --------------------------------------------------------------------------
  // Pattern sizes
  // --------------------------------------------------------------------------
  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int LONGEST     = longest_chain();
  localparam int ALTERNATING = LONGEST + 8;
  localparam int WALKING     = LONGEST + 8;
  localparam int RANDOM      = 64;
  localparam int PATTERN     = ALTERNATING + WALKING + RANDOM;
  localparam int SHIFTS      = PATTERN + LONGEST;

  // Alternating bits, then a single one among zeros at a place of each
  // chain's own, then a sequence of each chain's own. The last two parts
  // catch a length error of an even number of flops and crossed chains.
  logic pattern [CHAIN_COUNT][PATTERN];

  task automatic make_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 977);
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        if (bit_index < ALTERNATING) begin
          pattern[chain][bit_index] = (bit_index + chain) % 2;
        end else if (bit_index < ALTERNATING + WALKING) begin
          pattern[chain][bit_index] = (bit_index - ALTERNATING) == (16 + 7 * chain) % WALKING;
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          pattern[chain][bit_index] = lfsr[0];
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Design in the shift mode
  // --------------------------------------------------------------------------
  logic clock = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  always #(PERIOD_NS / 2) clock = ~clock;

  kangra_hds dut (
    .core_clk       (clock),
    .host_clk       (clock),
    .core_rst_n     (1'b1),
    .host_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mac_rx_tvalid  (1'b0),
    .mac_rx_tready  (),
    .mac_rx_tdata   ('0),
    .mac_rx_tkeep   ('0),
    .mac_rx_tlast   (1'b0),
    .mac_rx_tuser   ('0),
    .axi_awvalid    (),
    .axi_awready    (1'b0),
    .axi_awid       (),
    .axi_awaddr     (),
    .axi_awlen      (),
    .axi_awsize     (),
    .axi_awburst    (),
    .axi_wvalid     (),
    .axi_wready     (1'b0),
    .axi_wdata      (),
    .axi_wstrb      (),
    .axi_wlast      (),
    .axi_bvalid     (1'b0),
    .axi_bready     (),
    .axi_bid        ('0),
    .axi_bresp      ('0),
    .ntf_valid      (),
    .ntf_ready      (1'b0),
    .ntf_desc_valid (),
    .ntf_desc       (),
    .ntf_data_valid (),
    .ntf_data       (),
    .ntf_data_last  (),
    .ntf_credit     ('0),
    .hlink_valid    (1'b0),
    .hlink_ready    (),
    .hlink_data     ('0)
  );

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // The first bit is applied before the first rising edge. Inputs change
  // and outputs are read at each falling edge. After k rising edges a chain
  // of n flops shows bit k - n, and from the unknown start nothing known
  // before that.
  int errors      [CHAIN_COUNT];
  int checked     [CHAIN_COUNT];
  int first_known [CHAIN_COUNT];

  initial begin
    make_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      first_known[chain] = -1;
      scan_in[chain] = pattern[chain][0];
    end

    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        logic expected;
        logic seen;
        seen = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(seen))
          first_known[chain] = shift;
        if (shift >= CHAIN_LENGTH[chain] && shift - CHAIN_LENGTH[chain] < PATTERN) begin
          expected = pattern[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (seen !== expected) begin
            if (errors[chain] < 4)
              $display("chain %0d: shift %0d, scan_out %b, expected %b", chain, shift, seen, expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = shift < PATTERN ? pattern[chain][shift] : 1'b0;
      end
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        string verdict;
        verdict = "ok  ";
        if (errors[chain] != 0 || first_known[chain] != CHAIN_LENGTH[chain] || checked[chain] != PATTERN) begin
          verdict = "FAIL";
          failed++;
        end
        $display("%s chain %2d: %4d flops, inverts %0d, first known after %4d shifts, %4d bits checked, %0d wrong",
                 verdict, chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], first_known[chain],
                 checked[chain], errors[chain]);
      end
      if (failed != 0)
        $error("scan shift: %0d of %0d chains failed", failed, CHAIN_COUNT);
      else
        $display("scan shift: all %0d chains passed, %0d shifts", CHAIN_COUNT, SHIFTS);
    end
    $finish;
  end

endmodule

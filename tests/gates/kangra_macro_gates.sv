// ============================================================================
// kangra_macro_gates.sv : SRAM clock gate checks and access counts
// ============================================================================

// ----------------------------------------------------------------------------
// One macro and its gate
// ----------------------------------------------------------------------------
// The gate latches gate_enable or test_enable while the clock is low, so the
// values sampled at the rising edge are the ones that it holds. An exact gate
// may be open only in the cycles of an access, outside scan.
module kangra_macro_gate_monitor #(
  parameter bit EXACT = 1'b1
) (
  input  logic   clock,
  input  logic   reset,
  input  logic   enable,
  input  logic   gate_enable,
  input  logic   test_enable,
  output longint access_cycles,
  output longint open_cycles,
  output longint total_cycles
);

  logic gate_open;

  assign gate_open = gate_enable | test_enable;

  initial begin
    access_cycles = 0;
    open_cycles   = 0;
    total_cycles  = 0;
  end

  always @(posedge clock) begin
    if (!reset) begin
      access_cycles <= access_cycles + longint'(enable);
      open_cycles   <= open_cycles + longint'(gate_open);
      total_cycles  <= total_cycles + 1;
    end
  end

  gate_closed_in_access: assert property (@(posedge clock) enable |-> gate_open)
    else $error("macro enabled while its clock gate is closed");

  if (EXACT) begin : exact
    gate_open_without_access: assert property (@(posedge clock) !test_enable && gate_enable |-> enable)
      else $error("exact clock gate open without an access");
  end

endmodule

// ----------------------------------------------------------------------------
// Every macro of the design
// ----------------------------------------------------------------------------
// Rows 0 to 7 are the staging banks (slice, bank), 8 to 15 the header store
// (half, slice), 16 to 23 the page pool rings and 24 and 25 the fragment maps.
module kangra_macro_gates
  import kangra_pkg::*;
(
  input  logic clock,
  input  logic reset
);

  localparam int MACROS = 26;
  localparam int POOLS  = POOL_COUNT;

  logic   [MACROS-1:0] enable;
  logic   [MACROS-1:0] gate_enable;
  logic   [MACROS-1:0] test_enable;
  longint              access_cycles [MACROS];
  longint              open_cycles   [MACROS];
  longint              total_cycles  [MACROS];
  string               macro_name    [MACROS];

  // Macro pins
  for (genvar slice = 0; slice < 4; slice++) begin : staging
    for (genvar bank = 0; bank < 2; bank++) begin : bank_pins
      assign enable[2*slice + bank]      = u_staging.slice_memory[slice].bank_memory[bank].u_memory.enable;
      assign gate_enable[2*slice + bank] = u_staging.slice_memory[slice].bank_memory[bank].u_memory.gate_enable;
      assign test_enable[2*slice + bank] = u_staging.slice_memory[slice].bank_memory[bank].u_memory.test_enable;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : header
    for (genvar slice = 0; slice < 4; slice++) begin : slice_pins
      assign enable[8 + 4*half + slice]      = u_header_store.g_half[half].g_slice[slice].u_sram.enable;
      assign gate_enable[8 + 4*half + slice] = u_header_store.g_half[half].g_slice[slice].u_sram.gate_enable;
      assign test_enable[8 + 4*half + slice] = u_header_store.g_half[half].g_slice[slice].u_sram.test_enable;
    end
  end

  for (genvar pool = 0; pool < POOLS; pool++) begin : ring
    assign enable[16 + pool]      = u_page_pools.u_pool[pool].u_page_pool.u_ring_memory.enable;
    assign gate_enable[16 + pool] = u_page_pools.u_pool[pool].u_page_pool.u_ring_memory.gate_enable;
    assign test_enable[16 + pool] = u_page_pools.u_pool[pool].u_page_pool.u_ring_memory.test_enable;
  end

  assign enable[24]      = u_tracker.u_fragment_map_0.enable;
  assign gate_enable[24] = u_tracker.u_fragment_map_0.gate_enable;
  assign test_enable[24] = u_tracker.u_fragment_map_0.test_enable;
  assign enable[25]      = u_tracker.u_fragment_map_1.enable;
  assign gate_enable[25] = u_tracker.u_fragment_map_1.gate_enable;
  assign test_enable[25] = u_tracker.u_fragment_map_1.test_enable;

  // Monitors
  // The staging banks and the header store gate on the macro's own enable,
  // the rings and the maps on a superset loaded a cycle ahead.
  for (genvar macro = 0; macro < MACROS; macro++) begin : monitor
    kangra_macro_gate_monitor #(
      .EXACT (macro < 16)
    ) u_monitor (
      .clock         (clock),
      .reset         (reset),
      .enable        (enable[macro]),
      .gate_enable   (gate_enable[macro]),
      .test_enable   (test_enable[macro]),
      .access_cycles (access_cycles[macro]),
      .open_cycles   (open_cycles[macro]),
      .total_cycles  (total_cycles[macro])
    );
  end

  // ==========================================================================
  // Superset gates
  // ==========================================================================
  // Each superset is formed here again from the state of the cycle before
  // and must equal the gate's register in every cycle. A gate held open or
  // closed is caught here even where no access meets it.
  logic             started;
  logic [POOLS-1:0] pool_expected;
  logic [POOLS-1:0] ring_gate;
  logic [1:0]       map_expected;
  logic [1:0]       map_gate;

  initial started = 1'b0;

  always @(posedge clock) begin
    started <= 1'b1;
  end

  // Page pool rings
  // A ring is accessed by a push, which needs a post or a return for the
  // pool, or by a read, which needs a page in the ring and room in the
  // prefetch at that cycle. The post register keeps a post that waits or
  // takes the host link FIFO's head. The ring gains a page only while the
  // prefetch is full, and while the ring holds a page, a read or a direct
  // push takes a free slot of the prefetch in this cycle.
  for (genvar pool = 0; pool < POOLS; pool++) begin : pool_gate
    logic       post_coming;
    logic       return_coming;
    logic       ring_filled;
    logic       prefetch_free;

    assign ring_gate[pool] = u_page_pools.u_pool[pool].u_page_pool.ring_gate;

    assign post_coming   = (u_host_link.post_valid && !u_host_link.post_ready && (u_host_link.post_pool == 3'(pool)))
                        || (u_host_link.head_valid && (u_host_link.head_entry[PAGE_ID_BITS +: 3] == 3'(pool)));

    assign return_coming = (u_tracker.return_out_valid && (u_tracker.return_out.pool == 3'(pool)))
                        || (u_tracker.return_next_valid && (u_tracker.return_next.pool == 3'(pool)))
                        || (u_tracker.return_read_valid && (u_tracker.return_read_pool == 3'(pool)));
    assign ring_filled   = (u_page_pools.u_pool[pool].u_page_pool.ring_count != 9'd0)
                        || (u_page_pools.u_pool[pool].u_page_pool.reserved == 3'd4);
    assign prefetch_free = (u_page_pools.u_pool[pool].u_page_pool.reserved <= 3'd2)
                        || u_page_pools.u_pool[pool].u_page_pool.give_valid;

    always_ff @(posedge clock) begin
      pool_expected[pool] <= post_coming || return_coming || (ring_filled && prefetch_free);
    end

    ring_gate_superset: assert property (@(posedge clock) started |-> ring_gate[pool] == pool_expected[pool])
      else $error("pool %0d ring gate %0b, superset %0b", pool, ring_gate[pool], pool_expected[pool]);
  end

  // Fragment maps
  // A bank is accessed by a map write from the port registers, or by a read
  // of the message or return classify stage, whether that stage holds its
  // pick or loads the next one from its search.
  for (genvar bank = 0; bank < 2; bank++) begin : map_gate_check
    logic write_coming;
    logic message_coming;
    logic return_coming;

    assign map_gate[bank] = u_tracker.map_gate[bank];

    assign write_coming   = u_tracker.map_write_valid
                         && ((u_tracker.map_write_tag[0] == 1'(bank)) || u_tracker.map_write_data[113]);
    assign message_coming = (u_tracker.classify_valid && !u_tracker.classify_kind
                             && ((u_tracker.classify_tag[0] == 1'(bank)) || u_tracker.classify_multi_page))
                         || (u_tracker.message_pick_valid && !u_tracker.message_pick_field[9]
                             && ((u_tracker.message_pick_tag[0] == 1'(bank)) || u_tracker.message_pick_field[8]));
    assign return_coming  = (u_tracker.return_classify_valid
                             && ((u_tracker.return_classify_tag[0] == 1'(bank)) || u_tracker.return_classify_multi_page))
                         || (u_tracker.return_pick_valid
                             && ((u_tracker.return_pick_tag[0] == 1'(bank)) || u_tracker.return_pick_field[0]));

    always_ff @(posedge clock) begin
      map_expected[bank] <= write_coming || message_coming || return_coming;
    end

    map_gate_superset: assert property (@(posedge clock) started |-> map_gate[bank] == map_expected[bank])
      else $error("fragment map %0d gate %0b, superset %0b", bank, map_gate[bank], map_expected[bank]);
  end

  // ==========================================================================
  // Access table
  // ==========================================================================
  initial begin
    for (int slice = 0; slice < 4; slice++)
      for (int bank = 0; bank < 2; bank++)
        macro_name[2*slice + bank] = $sformatf("u_staging.slice_memory[%0d].bank_memory[%0d]", slice, bank);
    for (int half = 0; half < 2; half++)
      for (int slice = 0; slice < 4; slice++)
        macro_name[8 + 4*half + slice] = $sformatf("u_header_store.g_half[%0d].g_slice[%0d]", half, slice);
    for (int pool = 0; pool < POOLS; pool++)
      macro_name[16 + pool] = $sformatf("u_page_pools.u_pool[%0d].u_page_pool", pool);
    macro_name[24] = "u_tracker.u_fragment_map_0";
    macro_name[25] = "u_tracker.u_fragment_map_1";
  end

  function automatic string percent(longint part, longint whole);
    if (whole == 0)
      return "-";
    return $sformatf("%0.1f", 100.0 * real'(part) / real'(whole));
  endfunction

  // The name is padded on its own, because the simulator keeps a left
  // justification for the fields that follow it in one format.
  function automatic string label(string name);
    return $sformatf("%-44s", name);
  endfunction

  final begin
    longint access_sum;
    longint open_sum;
    longint total_sum;

    access_sum = 0;
    open_sum   = 0;
    total_sum  = 0;
    $display("GATES %s %9s %9s %9s %7s %7s", label("macro"), "access", "open", "cycles", "idle%", "closed%");
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("GATES %s %9d %9d %9d %7s %7s", label(macro_name[macro]), access_cycles[macro], open_cycles[macro],
               total_cycles[macro], percent(total_cycles[macro] - access_cycles[macro], total_cycles[macro]),
               percent(total_cycles[macro] - open_cycles[macro], total_cycles[macro]));
      access_sum += access_cycles[macro];
      open_sum   += open_cycles[macro];
      total_sum  += total_cycles[macro];
    end
    $display("GATES %s %9d %9d %9d %7s %7s", label("all macros"), access_sum, open_sum, total_sum,
             percent(total_sum - access_sum, total_sum), percent(total_sum - open_sum, total_sum));
  end

endmodule

bind kangra_hds kangra_macro_gates u_macro_gates (
  .clock (core_clk),
  .reset (core_reset)
);

// ============================================================================
// kangra_axi_slave.sv : device memory behind the AXI4 write port
// ============================================================================

`timescale 1ns/1ps

module kangra_axi_slave (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [7:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp
);

  import kangra_tb_pkg::*;
  import kangra_hds_model_pkg::*;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobe;
    logic         last;
  } write_beat_t;

  tb_burst     open_bursts[$];
  tb_burst     waiting_bursts[$];
  tb_burst     response;
  write_beat_t write_beats[$];
  longint      wready_held_cycles;
  longint      wready_held_run;
  longint      wready_held_longest;

  // Previous cycle, for the handshake rules
  logic         held_aw;
  logic [84:0]  held_aw_fields;
  logic         held_w;
  logic [576:0] held_w_fields;

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    response = null;
    wready_held_cycles = 0;
    wready_held_run = 0;
    wready_held_longest = 0;
    held_aw = 0;
    held_aw_fields = '0;
    held_w = 0;
    held_w_fields = '0;
  end

  function automatic bit chance(int percent);
    return percent >= 100 || $urandom_range(99, 0) < percent;
  endfunction

  // Responses of one ID keep their order, others may pass when allowed
  function automatic int pick_response();
    for (int i = 0; i < waiting_bursts.size(); i++) begin
      bit blocked;
      if (waiting_bursts[i].due_cycle > core_cycle) begin
        if (!axi_reorder)
          return -1;
        continue;
      end
      blocked = 0;
      for (int j = 0; j < i; j++)
        if (waiting_bursts[j].id == waiting_bursts[i].id)
          blocked = 1;
      if (!blocked && (i == 0 || !axi_reorder || $urandom_range(1, 0) == 1))
        return i;
      if (!axi_reorder)
        return -1;
    end
    return -1;
  endfunction

  task automatic store(tb_burst burst, write_beat_t beat);
    longint line;
    logic [511:0] old;
    line = (burst.address >> 6) + burst.beats_seen;
    old = device_memory.exists(line) ? device_memory[line] : '0;
    for (int lane = 0; lane < 64; lane++)
      if (beat.strobe[lane])
        old[lane*8 +: 8] = beat.data[lane*8 +: 8];
    device_memory[line] = old;
  endtask

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      open_bursts.delete();
      waiting_bursts.delete();
      write_beats.delete();
      response = null;
      held_aw = 0;
      held_w = 0;
      axi_outstanding = 0;
    end else begin

      // Valid must stay, with the same fields, until ready
      if (held_aw && (!awvalid || {awid, awaddr, awlen, awsize, awburst} !== held_aw_fields))
        fail($sformatf("AW channel changed before awready: valid %0d, id/address/length %h, was %h", awvalid,
                       {awid, awaddr, awlen, awsize, awburst}, held_aw_fields));
      if (held_w && (!wvalid || {wdata, wstrb, wlast} !== held_w_fields))
        fail($sformatf("W channel changed before wready: valid %0d, last %0d, strobe %h", wvalid, wlast, wstrb));
      held_aw = awvalid && !awready;
      held_aw_fields = {awid, awaddr, awlen, awsize, awburst};
      held_w = wvalid && !wready;
      held_w_fields = {wdata, wstrb, wlast};

      // Address
      if (awvalid && awready) begin
        tb_burst burst;
        int region;
        burst = new();
        burst.frame = model.write_address(awid, awaddr, awlen, awsize, awburst, region);
        burst.region = region;
        burst.id = awid;
        burst.address = awaddr;
        burst.beats = awlen + 1;
        burst.address_cycle = core_cycle;
        if (burst.frame != null) begin
          open_bursts.push_back(burst);
          axi_outstanding++;
        end
      end

      // Data, matched to addresses in their order
      if (wvalid && wready)
        write_beats.push_back('{data: wdata, strobe: wstrb, last: wlast});
      while (write_beats.size() > 0 && open_bursts.size() > 0 && failures == 0) begin
        tb_burst burst;
        write_beat_t beat;
        burst = open_bursts[0];
        beat = write_beats.pop_front();
        model.write_beat(burst.frame, burst.region, burst.beats_seen, beat.data, beat.strobe, beat.last);
        store(burst, beat);
        burst.beats_seen++;
        if (burst.beats_seen == burst.beats) begin
          burst.due_cycle = core_cycle + $urandom_range(axi_latency_max, axi_latency_min);
          burst.response = chance(axi_error_percent) && axi_error_percent > 0 ? 2 : 0;
          waiting_bursts.push_back(burst);
          void'(open_bursts.pop_front());
        end
      end
      if (write_beats.size() > 256)
        fail("write data runs more than 256 beats ahead of its addresses");

      // Response
      if (bvalid && bready) begin
        model.write_response(response.frame, response.response);
        response = null;
        axi_outstanding--;
      end
      if (response == null) begin
        int pick;
        pick = pick_response();
        if (pick >= 0) begin
          response = waiting_bursts[pick];
          waiting_bursts.delete(pick);
          bvalid <= 1;
          bid <= 8'(response.id);
          bresp <= 2'(response.response);
        end else begin
          bvalid <= 0;
          bid <= 8'($urandom);
          bresp <= 2'($urandom);
        end
      end

      if (wvalid && axi_wready_on_address && addressed_beats() <= 0) begin
        wready_held_cycles++;
        wready_held_run++;
        if (wready_held_run > wready_held_longest)
          wready_held_longest = wready_held_run;
      end else begin
        wready_held_run = 0;
      end
      awready <= chance(axi_awready_percent);
      wready <= chance(axi_wready_percent) && (!axi_wready_on_address || addressed_beats() > 0);
    end
  end

  // Beats of accepted addresses that the W channel has not yet brought
  function automatic int addressed_beats();
    int beats;
    beats = -write_beats.size();
    foreach (open_bursts[i])
      beats += open_bursts[i].beats - open_bursts[i].beats_seen;
    return beats;
  endfunction

  function automatic string describe();
    return $sformatf("awvalid %0d awready %0d wvalid %0d wready %0d, %0d bursts addressed with %0d beats to come, %0d beats ahead of their address, %0d responses due",
                     awvalid, awready, wvalid, wready, open_bursts.size(), addressed_beats() > 0 ? addressed_beats() : 0,
                     write_beats.size(), waiting_bursts.size() + (response != null));
  endfunction

endmodule

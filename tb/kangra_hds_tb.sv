// ============================================================================
// kangra_hds_tb.sv : self-checking testbench of kangra_hds
// ============================================================================

`timescale 1ns/1ps

module kangra_hds_tb;

  import kangra_tb_pkg::*;
  import kangra_hds_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         core_clk;
  logic         host_clk;
  logic         core_rst_n;
  logic         host_rst_n;

  logic         mac_rx_tvalid;
  logic         mac_rx_tready;
  logic [511:0] mac_rx_tdata;
  logic [63:0]  mac_rx_tkeep;
  logic         mac_rx_tlast;
  logic [7:0]   mac_rx_tuser;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [7:0]   axi_awid;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;

  logic         ntf_valid;
  logic         ntf_ready;
  logic         ntf_desc_valid;
  logic [127:0] ntf_desc;
  logic         ntf_data_valid;
  logic [511:0] ntf_data;
  logic         ntf_data_last;
  logic [7:0]   ntf_credit;

  logic         hlink_valid;
  logic         hlink_ready;
  logic [63:0]  hlink_data;

  logic         scan_en;
  logic         test_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  // ---------------------------------------------------------------------------
  // Design and models
  // ---------------------------------------------------------------------------
  kangra_hds dut (
    .core_clk       (core_clk),
    .host_clk       (host_clk),
    .core_rst_n     (core_rst_n),
    .host_rst_n     (host_rst_n),
    .mac_rx_tvalid  (mac_rx_tvalid),
    .mac_rx_tready  (mac_rx_tready),
    .mac_rx_tdata   (mac_rx_tdata),
    .mac_rx_tkeep   (mac_rx_tkeep),
    .mac_rx_tlast   (mac_rx_tlast),
    .mac_rx_tuser   (mac_rx_tuser),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .ntf_valid      (ntf_valid),
    .ntf_ready      (ntf_ready),
    .ntf_desc_valid (ntf_desc_valid),
    .ntf_desc       (ntf_desc),
    .ntf_data_valid (ntf_data_valid),
    .ntf_data       (ntf_data),
    .ntf_data_last  (ntf_data_last),
    .ntf_credit     (ntf_credit),
    .hlink_valid    (hlink_valid),
    .hlink_ready    (hlink_ready),
    .hlink_data     (hlink_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  kangra_mac_driver u_mac (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .tvalid  (mac_rx_tvalid),
    .tready  (mac_rx_tready),
    .tdata   (mac_rx_tdata),
    .tkeep   (mac_rx_tkeep),
    .tlast   (mac_rx_tlast),
    .tuser   (mac_rx_tuser)
  );

  kangra_axi_slave u_memory (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp)
  );

  kangra_ntf_consumer u_consumer (
    .clock          (core_clk),
    .reset_n        (core_rst_n),
    .ntf_valid      (ntf_valid),
    .ntf_ready      (ntf_ready),
    .ntf_desc_valid (ntf_desc_valid),
    .ntf_desc       (ntf_desc),
    .ntf_data_valid (ntf_data_valid),
    .ntf_data       (ntf_data),
    .ntf_data_last  (ntf_data_last),
    .ntf_credit     (ntf_credit)
  );

  kangra_host_model u_host (
    .clock       (host_clk),
    .reset_n     (host_rst_n),
    .hlink_valid (hlink_valid),
    .hlink_ready (hlink_ready),
    .hlink_data  (hlink_data)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real    core_period = 0.709;
  real    host_period = 1.0;
  real    host_phase  = 0.237;
  real    reset_length;
  string  test_name   = "workload";
  int     seed        = 1;
  longint run_limit_ns = 60000;
  realtime host_edge;

  initial begin
    core_clk = 0;
    host_clk = 0;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "clock_drift")
      host_period = 1.0037;
    void'($value$plusargs("host_period_ns=%f", host_period));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_length = 64.0 * ((core_period > host_period) ? core_period : host_period) + 0.05;
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      // Edges are placed from the ideal time, so a period finer than the
      // time precision still holds on average.
      begin
        host_edge = host_phase;
        #(host_phase);
        forever begin
          host_edge += host_period / 2.0;
          #(host_edge - $realtime);
          host_clk = ~host_clk;
        end
      end
    join_none
  end

  always @(negedge core_clk)
    core_cycle++;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  int core_reset_edges = 0;
  int core_run_edges = 0;
  int host_reset_edges = 0;
  int core_reset_host_edges = 0;

  always @(negedge core_rst_n) begin
    core_in_reset = 1;
    model.reset_core();
  end

  always @(posedge core_rst_n)
    core_in_reset = 0;

  // No port takes or offers a transfer while the logic behind it is in reset
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 3) begin
        if (mac_rx_tready)
          fail("mac_rx_tready high during core reset");
        if (axi_awvalid || axi_wvalid)
          fail("write request during core reset");
        if (axi_bready)
          fail("axi_bready high during core reset");
        if (ntf_valid)
          fail("ntf_valid high during core reset");
      end
      core_run_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_run_edges++;
      if (core_run_edges >= 6 && !axi_bready)
        fail("axi_bready low out of reset");
    end
  end

  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      host_reset_edges++;
      if (host_reset_edges >= 3 && hlink_ready)
        fail("hlink_ready high during host reset");
    end else begin
      host_reset_edges = 0;
    end
    if (!core_rst_n) begin
      core_reset_host_edges++;
      if (core_reset_host_edges >= 5 && hlink_ready)
        fail("hlink_ready high while the core side is in reset");
    end else begin
      core_reset_host_edges = 0;
    end
  end

  // Ready outputs rise within 32 cycles of a release
  int  host_run_edges = 0;
  bit  mac_ready_seen = 0;
  bit  host_ready_seen = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      mac_ready_seen = 0;
    end else begin
      if (mac_rx_tready)
        mac_ready_seen = 1;
      if (core_run_edges == 33 && !mac_ready_seen)
        fail("mac_rx_tready still low 32 cycles after the core reset release");
    end
  end

  always @(posedge host_clk) begin
    if (!core_rst_n || !host_rst_n) begin
      host_run_edges = 0;
      host_ready_seen = 0;
    end else begin
      host_run_edges++;
      if (hlink_ready)
        host_ready_seen = 1;
      if (host_run_edges == 33 && !host_ready_seen)
        fail("hlink_ready still low 32 host cycles after the reset release");
    end
  end

  // After a host reset alone, hlink_ready rises at the third host_clk edge.
  // The core side drains the FIFO during the 64 cycles of reset, so it is
  // taken to have room then.
  bit link_open_seen   = 0;
  bit host_reset_alone = 0;
  int host_release_edges = 0;

  always @(negedge core_rst_n) begin
    link_open_seen = 0;
    host_reset_alone = 0;
  end

  always @(negedge host_rst_n) begin
    host_reset_alone = core_rst_n && link_open_seen;
    host_release_edges = 0;
  end

  always @(posedge host_clk) begin
    if (core_rst_n && host_rst_n && hlink_ready)
      link_open_seen = 1;
    if (host_rst_n && host_reset_alone) begin
      host_release_edges++;
      if (host_release_edges <= 3 && hlink_ready)
        fail($sformatf("hlink_ready high at host edge %0d after a host reset alone", host_release_edges));
      if (host_release_edges == 4) begin
        if (!hlink_ready)
          fail("hlink_ready low after the third host edge of a host reset alone");
        else
          note("hlink_ready rose at the third host edge after a host reset alone");
        host_reset_alone = 0;
      end
    end
  end

  // Keep a reset edge clear of both clock edges
  task automatic step_off_edges();
    realtime now;
    real phase;
    @(posedge core_clk);
    #(0.05 + 0.001 * $urandom_range(int'(core_period * 1000.0) - 150, 0));
    now = $realtime;
    phase = now - host_phase - $floor((now - host_phase) / (host_period / 2.0)) * (host_period / 2.0);
    if (phase < 0.02 || phase > host_period / 2.0 - 0.02)
      #(0.05);
  endtask

  // A frame and a host word wait at every release, so that each port is
  // offered a transfer in its first cycle out of reset.
  task automatic pulse_core_reset(real length);
    core_rst_n = 0;
    #(length);
    if (mac_queue.size() == 0)
      send(random_frame(1, 300, 10));
    core_rst_n = 1;
  endtask

  task automatic pulse_host_reset(real length);
    host_rst_n = 0;
    #(length);
    if (model.host_queue.size() == 0 && u_host.offered == null) begin
      int pool;
      pool = $urandom_range(7, 0);
      model.queue_post(pool, model.take_host_page(pool));
    end
    host_rst_n = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------
  function automatic int random_length(int low, int high);
    int pick;
    int top;
    pick = $urandom_range(99, 0);
    top = high;
    if (pick < 50 && top > 200)
      top = 200;
    else if (pick < 85 && top > 1600)
      top = 1600;
    if (top < low)
      top = low;
    return $urandom_range(top, low);
  endfunction

  function automatic tb_frame shaped_frame(int queue, shape_t shape, int length, bit crc_error, bit cut);
    tb_frame frame;
    frame = new();
    frame.serial = model.next_serial++;
    frame.queue = 6'(queue);
    frame.crc_error = crc_error;
    if (length < 14) begin
      build_runt(frame, length);
      return frame;
    end
    shape.payload = 0;
    build_frame(frame, shape);
    if (frame.data.size() < length)
      push_random(frame.data, length - frame.data.size());
    while (cut && frame.data.size() > length)
      void'(frame.data.pop_back());
    return frame;
  endfunction

  function automatic tb_frame built_frame(int queue, shape_t shape, bit crc_error);
    tb_frame frame;
    frame = new();
    frame.serial = model.next_serial++;
    frame.queue = 6'(queue);
    frame.crc_error = crc_error;
    build_frame(frame, shape);
    return frame;
  endfunction

  function automatic tb_frame random_frame(int low, int high, int error_percent);
    int length;
    int queue;
    length = random_length(low, high);
    queue = $urandom_range(63, 0);
    return shaped_frame(queue, random_shape(0), length, $urandom_range(99, 0) < error_percent, length < 60);
  endfunction

  function automatic tb_frame config_frame(int opcode, int index, int value, int group, int length);
    tb_frame frame;
    frame = new();
    frame.serial = model.next_serial++;
    frame.is_config = 1;
    frame.queue = 6'($urandom);
    frame.data.push_back(8'(opcode));
    frame.data.push_back(8'(index));
    frame.data.push_back(8'(value));
    frame.data.push_back(8'(group | ($urandom_range(31, 0) << 3)));
    push_random(frame.data, length - 4);
    frame.crc_error = $urandom_range(1, 0);
    return frame;
  endfunction

  task automatic send(tb_frame frame);
    mac_queue.push_back(frame);
    mac_busy = 1;
  endtask

  task automatic send_config(int opcode, int index, int value, int group);
    int length;
    length = ($urandom_range(3, 0) == 0) ? $urandom_range(200, 65) : $urandom_range(64, 8);
    send(config_frame(opcode, index, value, group, length));
  endtask

  task automatic send_random_config();
    int pick;
    pick = $urandom_range(9, 0);
    if (pick < 3)
      send_config(1, ($urandom_range(9, 0) == 0) ? $urandom_range(255, 64) : $urandom_range(63, 0), $urandom_range(255, 0),
                  $urandom_range(7, 0));
    else if (pick < 5)
      send_config(2, ($urandom_range(9, 0) == 0) ? $urandom_range(255, 8) : $urandom_range(7, 0), $urandom_range(255, 0),
                  $urandom_range(7, 0));
    else if (pick < 8)
      send_config(3, ($urandom_range(9, 0) == 0) ? $urandom_range(255, 4) : $urandom_range(3, 0), $urandom_range(255, 0),
                  $urandom_range(7, 0));
    else
      send_config((pick == 8) ? 0 : $urandom_range(255, 4), $urandom_range(255, 0), $urandom_range(255, 0),
                  $urandom_range(7, 0));
  endtask

  // A frame of one beat whose payload needs exactly one page
  function automatic tb_frame page_frame_for(int queue);
    shape_t shape;
    shape = random_shape(0);
    shape.l3 = L3_OTHER;
    shape.vlans = 0;
    return shaped_frame(queue, shape, 60, 0, 0);
  endfunction

  function automatic int queue_for_group(int group);
    int found[$];
    for (int q = 0; q < 64; q++)
      if (model.queue_group[q] == group)
        found.push_back(q);
    if (found.size() == 0)
      return -1;
    return found[$urandom_range(found.size() - 1, 0)];
  endfunction

  function automatic int queue_for_pool(int pool);
    for (int q = 0; q < 64; q++)
      if (model.queue_pool[q] == pool)
        return q;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_mac_queue(int below, int limit);
    longint start;
    start = core_cycle;
    while (mac_queue.size() > below) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        report_unsettled();
        fail($sformatf("the MAC stream stopped (%0d frames waiting, tready %0d)", mac_queue.size(), mac_rx_tready));
        return;
      end
    end
  endtask

  task automatic wait_mac_idle(int limit);
    longint start;
    start = core_cycle;
    while (mac_busy) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        report_unsettled();
        fail($sformatf("the MAC stream stopped (%0d frames waiting, tready %0d)", mac_queue.size(), mac_rx_tready));
        return;
      end
    end
  endtask

  function automatic void report_unsettled();
    int shown;
    shown = 0;
    note($sformatf("MAC busy %0d, bursts outstanding %0d, acknowledgments waiting %0d, host words %0d, configuration responses due %0d",
                   mac_busy, axi_outstanding, acks_waiting, model.host_queue.size(), model.config_expected.size()));
    note($sformatf("device memory: %s", u_memory.describe()));
    for (int g = 0; g < 8; g++)
      if (model.granted[g] != model.received[g] || model.group_pending[g].size() > 0)
        note($sformatf("group %0d: credits granted %0d, descriptors %0d, notifications due %0d", g,
                       model.granted[g], model.received[g], model.group_pending[g].size()));
    foreach (model.frames[i]) begin
      tb_frame frame;
      frame = model.frames[i];
      if (shown < 6 && (!frame.ended || !frame.writes_done || (!frame.error() && !frame.completed) ||
                        (frame.notified && frame.error() && !frame.acknowledged))) begin
        note($sformatf("unsettled %s: ended %0d notified %0d bursts %0d/%0d responses %0d completed %0d poisoned %0d",
                       frame.describe(), frame.ended, frame.notified, frame.bursts_issued, frame.bursts_expected,
                       frame.responses, frame.completed, frame.poisoned));
        shown++;
      end
    end
  endfunction

  // Waits until nothing moves, then gives every frame its outcome
  task automatic settle(int limit);
    longint start;
    longint quiet_since;
    int junk_percent;
    start = core_cycle;
    quiet_since = -1;
    junk_percent = host_junk_percent;
    host_junk_percent = 0;
    forever begin
      @(posedge core_clk);
      if (failures > 0)
        return;
      if (!mac_busy && model.frames_settled() && axi_outstanding == 0 && acks_waiting == 0 &&
          model.host_queue.size() == 0 && u_host.offered == null) begin
        if (quiet_since < 0)
          quiet_since = core_cycle;
        if (core_cycle - quiet_since >= 150 && core_cycle - ntf_last_transfer >= 150)
          break;
      end else begin
        quiet_since = -1;
      end
      if (core_cycle - start > limit) begin
        report_unsettled();
        fail("traffic did not settle");
        return;
      end
    end
    host_junk_percent = junk_percent;
    model.settle();
  endtask

  // An isolated frame: nothing else moves until it has completed
  task automatic wait_completed(tb_frame frame);
    longint start;
    start = core_cycle;
    while (!frame.completed && failures == 0) begin
      @(posedge core_clk);
      if (core_cycle - start > 5000) begin
        report_unsettled();
        fail($sformatf("%s did not complete", frame.describe()));
      end
    end
    wait_cycles(20);
  endtask

  // Spend a group's credits on configuration responses until none are left
  task automatic starve_group(int group);
    longint start;
    credit_budget[group] = 0;
    wait_cycles(3);
    for (longint i = model.received[group]; i < model.granted[group]; i++)
      send_config(0, 0, 0, group);
    start = core_cycle;
    while (model.received[group] != model.granted[group] && failures == 0) begin
      @(posedge core_clk);
      if (core_cycle - start > 20000)
        fail($sformatf("group %0d kept %0d returned credits unused", group, model.granted[group] - model.received[group]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // End of run: counters, then every pool emptied
  // ---------------------------------------------------------------------------
  task automatic calm_settings();
    mac_bubble_percent = 0;
    mac_gap_min = 0;
    mac_gap_max = 0;
    axi_awready_percent = 100;
    axi_wready_percent = 100;
    axi_latency_min = 2;
    axi_latency_max = 12;
    axi_error_percent = 0;
    ntf_ready_percent = 100;
    ntf_ready_hold_low = 0;
    credit_percent = 100;
    duplicate_ack_percent = 0;
    stale_ack_percent = 0;
    host_valid_percent = 100;
    host_junk_percent = 0;
    for (int g = 0; g < 8; g++) begin
      credit_budget[g] = 32;
      model.starved[g] = 0;
    end
  endtask

  task automatic read_counters();
    for (int c = 0; c < 4; c++)
      send_config(3, c, $urandom, $urandom_range(7, 0));
  endtask

  task automatic empty_pools();
    int left[8];
    int rounds;
    tb_frame probe[8];

    for (int p = 0; p < 8; p++)
      host_pages_target[p] = 0;
    settle(20000);
    if (model.table_changed) begin
      for (int p = 0; p < 8; p++)
        send_config(1, p, (p << 4) | p, p);
      settle(20000);
    end

    // Take every page known to be in a pool
    rounds = 0;
    forever begin
      int total;
      total = 0;
      for (int p = 0; p < 8; p++) begin
        left[p] = model.pages_in_pool(p, 1);
        total += left[p];
      end
      if (total == 0 || failures > 0)
        break;
      if (++rounds > 4) begin
        model.report_pool_pages();
        fail("pages stay in the pools after they were all taken");
        return;
      end
      for (int i = 0; i < 256; i++)
        for (int p = 0; p < 8; p++)
          if (i < left[p])
            send(page_frame_for(queue_for_pool(p)));
      settle(20000);
    end

    // One frame per pool must now wait for a fresh post
    for (int p = 0; p < 8 && failures == 0; p++) begin
      int tries;
      tries = 0;
      forever begin
        probe[p] = page_frame_for(queue_for_pool(p));
        send(probe[p]);
        wait_cycles(150);
        if (probe[p].bursts_issued > 0) begin
          settle(20000);
          if (++tries > 4) begin
            fail($sformatf("pool %0d keeps giving pages after it was emptied", p));
            return;
          end
          continue;
        end
        model.queue_post(p, model.take_host_page(p));
        settle(20000);
        break;
      end
    end
    model.forget_maybe_pages();
    model.check_all_pages_home();
  endtask

  task automatic finish_run();
    calm_settings();
    settle(20000);
    read_counters();
    settle(20000);
    empty_pools();
    read_counters();
    settle(20000);
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases
  // ---------------------------------------------------------------------------
  localparam int REACH_ENDED        = 0;
  localparam int REACH_NOTIFIED     = 1;
  localparam int REACH_POISONED     = 2;
  localparam int REACH_ACKNOWLEDGED = 3;
  localparam int REACH_COMPLETED    = 4;
  localparam int REACH_WRITTEN      = 5;

  string reach_names[6] = '{"its last beat", "its notification", "its poison", "its acknowledgment",
                            "its completion", "all its bursts"};

  function automatic bit frame_reached(tb_frame frame, int point);
    case (point)
      REACH_ENDED:        return frame.ended;
      REACH_NOTIFIED:     return frame.notified;
      REACH_POISONED:     return frame.poisoned;
      REACH_ACKNOWLEDGED: return frame.acknowledged;
      REACH_COMPLETED:    return frame.completed;
      default:            return frame.bursts_issued == frame.bursts_expected;
    endcase
  endfunction

  task automatic wait_frame(tb_frame frame, int point, int limit);
    longint start;
    start = core_cycle;
    while (!frame_reached(frame, point) && failures == 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        report_unsettled();
        fail($sformatf("%s did not reach %s within %0d cycles", frame.describe(), reach_names[point], limit));
      end
    end
  endtask

  // The group keeps exactly this many credits, and the consumer returns no more
  task automatic hold_credits(int group, int count);
    longint start;
    starve_group(group);
    credit_budget[group] = count;
    start = core_cycle;
    while (model.granted[group] - model.received[group] < count && failures == 0) begin
      @(posedge core_clk);
      if (core_cycle - start > 100)
        fail($sformatf("group %0d: the consumer did not return %0d credits", group, count));
    end
    credit_budget[group] = 0;
  endtask

  // A group sends exactly its balance of descriptors, then waits for a new credit
  task automatic check_group_balance(int group);
    longint balance;
    longint received_before;
    credit_budget[group] = 0;
    wait_cycles(4);
    balance = model.granted[group] - model.received[group];
    received_before = model.received[group];
    for (int i = 0; i < balance + 2; i++)
      send_config(0, i, 0, group);
    wait_cycles(150 + 12 * balance);
    if (model.received[group] - received_before != balance)
      fail($sformatf("group %0d sent %0d descriptors on a balance of %0d credits", group,
                     model.received[group] - received_before, balance));
    credit_budget[group] = 32;
    settle(20000);
  endtask

  // Poison of a two-beat notification behind a later notification queued without credit
  task automatic case_poison_behind_queued(int group);
    tb_frame first;
    tb_frame second;
    int queue;
    queue = queue_for_group(group);
    settle(20000);
    starve_group(group);

    // One credit, taken by the first notification while ntf_ready is low
    ntf_ready_hold_low = 1;
    credit_budget[group] = 1;
    first = shaped_frame(queue, long_header_shape(), 102 + 2000, 1, 0);
    first.must_notify = 1;
    second = shaped_frame(queue, short_header_shape(), 54 + 100, 0, 0);
    send(first);
    send(second);
    wait_frame(second, REACH_ENDED, 3000);
    wait_cycles(40);
    if (first.notified || first.poisoned)
      fail($sformatf("%s left the egress while ntf_ready was low", first.describe()));

    ntf_ready_hold_low = 0;
    wait_frame(first, REACH_POISONED, 2000);
    wait_frame(second, REACH_NOTIFIED, 2000);
    credit_budget[group] = 32;
    settle(20000);
  endtask

  // A poison that counts a later notification, which is then cancelled
  task automatic case_cancel_counted(int group);
    tb_frame first;
    tb_frame second;
    int queue;
    int pool;
    queue = queue_for_group(group);
    pool = model.queue_pool[queue];
    settle(20000);
    if (model.pages_in_pool(pool, 1) != 3)
      fail($sformatf("testbench: pool %0d holds %0d pages, the case needs 3", pool, model.pages_in_pool(pool, 1)));

    // Two frames of two pages each, the second without a credit
    hold_credits(group, 1);
    first = shaped_frame(queue, short_header_shape(), 54 + 4096 + 500, 1, 0);
    first.must_notify = 1;
    second = shaped_frame(queue, short_header_shape(), 54 + 4096 + 300, 1, 0);
    second.must_cancel = 1;
    send(first);
    send(second);
    wait_frame(first, REACH_NOTIFIED, 2000);
    if (first.ended)
      fail($sformatf("%s ended before its notification, with a credit in its group", first.describe()));
    wait_frame(second, REACH_ENDED, 3000);
    wait_cycles(60);

    // The second frame's payload needs a page of the first
    credit_budget[group] = 1;
    wait_frame(first, REACH_POISONED, 2000);
    wait_frame(first, REACH_ACKNOWLEDGED, ack_delay_max + 2000);
    wait_frame(second, REACH_WRITTEN, 3000);
    credit_budget[group] = 32;
    settle(20000);
  endtask

  // A notification committed while ntf_ready is low, then its frame's CRC error
  task automatic case_poison_in_pipeline(int group, bit behind);
    tb_frame frame;
    int queue;
    queue = queue_for_group(group);
    settle(20000);

    ntf_ready_hold_low = 1;
    if (behind)
      send(shaped_frame(queue, short_header_shape(), 54 + 200, 0, 0));
    frame = shaped_frame(queue, short_header_shape(), 54 + 1500, 1, 0);
    frame.must_notify = !behind || !model.revised_ordering;
    send(frame);
    wait_frame(frame, REACH_ENDED, 3000);
    wait_cycles(40);

    ntf_ready_hold_low = 0;
    wait_frame(frame, REACH_POISONED, 2000);
    settle(20000);
  endtask

  // A copy of an acknowledgment held back until its tag carries another poisoned frame
  task automatic case_ack_after_reuse(int group);
    tb_frame first;
    tb_frame reuse;
    tb_frame probes[$];
    int queue;
    int pool;
    int pages;
    bit found;
    int delay_min;
    int delay_max;
    queue = queue_for_group(group);
    pool = model.queue_pool[queue];
    delay_min = ack_delay_min;
    delay_max = ack_delay_max;
    ack_delay_min = 20;
    ack_delay_max = 40;
    settle(20000);

    first = shaped_frame(queue, short_header_shape(), 1500, 1, 0);
    first.must_notify = 1;
    send(first);
    wait_frame(first, REACH_ACKNOWLEDGED, 3000);
    settle(20000);

    // The frame that gets the same tag is given a CRC error before its last
    // beat. A flag and a break end the loop, because a loop condition on the
    // frame handle kept the loop running in the simulator.
    reuse = null;
    found = 0;
    ack_delay_min = 600;
    ack_delay_max = 600;
    for (int i = 0; i < 40 && failures == 0; i++) begin
      tb_frame candidate;
      candidate = shaped_frame(queue, short_header_shape(), 1500, 0, 0);
      send(candidate);
      wait_frame(candidate, REACH_NOTIFIED, 2000);
      if (candidate.tag == first.tag && !candidate.ended) begin
        candidate.crc_error = 1;
        candidate.must_notify = 1;
        reuse = candidate;
        found = 1;
      end
      wait_mac_idle(3000);
      if (found)
        break;
    end
    if (!found) begin
      fail($sformatf("testbench: tag %0d was not given again within 40 frames", first.tag));
      return;
    end
    note($sformatf("tag %0d given again to %s", first.tag, reuse.describe()));
    wait_frame(reuse, REACH_POISONED, 2000);
    wait_frame(reuse, REACH_WRITTEN, 2000);

    // Every free page of the pool is taken, and one more frame waits
    host_pages_target[pool] = 0;
    while ((model.host_queue.size() > 0 || u_host.offered != null) && failures == 0)
      @(posedge core_clk);
    wait_cycles(100);
    pages = model.pages_in_pool(pool, 1);
    for (int i = 0; i <= pages; i++) begin
      probes.push_back(page_frame_for(queue));
      send(probes[i]);
    end
    for (int i = 0; i < pages; i++)
      wait_frame(probes[i], REACH_WRITTEN, 2000);

    // Held copy, after the reused tag's poison and before its own acknowledgment
    model.queue_bad_ack(first.tag, first.generation);
    wait_cycles(200);
    if (reuse.acknowledged)
      fail($sformatf("testbench: %s was acknowledged before the held copy was checked", reuse.describe()));
    if (probes[pages].bursts_issued > 0)
      fail($sformatf("%s took a page while every page of pool %0d was held", probes[pages].describe(), pool));
    wait_frame(reuse, REACH_ACKNOWLEDGED, 2000);
    wait_frame(probes[pages], REACH_WRITTEN, 2000);

    host_pages_target[pool] = 3;
    ack_delay_min = delay_min;
    ack_delay_max = delay_max;
    settle(20000);
    read_counters();
    settle(20000);
  endtask

  // Revised logic: an error while the first header beat waits at the port
  task automatic case_kill_after_first_beat(int group);
    int queue;
    int delay_max;
    queue = queue_for_group(group);
    delay_max = ack_delay_max;
    ack_delay_max = ack_delay_min + 20;

    for (int beats = 2; beats <= 16; beats++) begin
      tb_frame frame;
      settle(20000);
      ntf_ready_hold_low = 1;
      frame = shaped_frame(queue, long_header_shape(), 64 * beats - 10, 1, 0);
      frame.must_notify = beats >= 14;
      send(frame);
      wait_frame(frame, REACH_ENDED, 2000);
      wait_cycles(30);
      ntf_ready_hold_low = 0;
    end

    ack_delay_max = delay_max;
    settle(20000);
    check_group_balance(group);
  endtask

  // Errors in each cycle around the commit of a one-beat header. The outcome
  // may only move from a cancel towards a notification as the error comes later.
  task automatic case_error_at_commit(int group);
    tb_frame frames[$];
    int queue;
    int previous;
    string outcomes;
    string names[3] = '{"a cancel", "a poison alone", "a notification and a poison"};
    queue = queue_for_group(group);
    settle(20000);

    for (int beats = 1; beats <= 14; beats++) begin
      tb_frame frame;
      frame = shaped_frame(queue, short_header_shape(), 64 * beats - 5, 1, 0);
      frame.must_notify = beats >= 13;
      frames.push_back(frame);
      send(frame);
      wait_frame(frame, REACH_ENDED, 2000);
      wait_cycles(60);
    end
    settle(20000);

    // Outcome by error beat
    previous = 0;
    outcomes = "";
    foreach (frames[i])
      outcomes = {outcomes, $sformatf(" %0d", frames[i].notified ? 2 : frames[i].poisoned ? 1 : 0)};
    note($sformatf("outcome of an error 0 to %0d beats after the header:%s", frames.size() - 1, outcomes));
    foreach (frames[i]) begin
      int outcome;
      outcome = frames[i].notified ? 2 : frames[i].poisoned ? 1 : 0;
      if (outcome < previous)
        fail($sformatf("%s: an error %0d beats after the header gave %s, an earlier one gave %s",
                       frames[i].describe(), i, names[outcome], names[previous]));
      previous = outcome;
    end
    check_group_balance(group);
  endtask

  // A good header-only frame whose status is in while ntf_ready holds its notification
  task automatic case_completion_in_pipeline(int group);
    int queue;
    queue = queue_for_group(group);
    for (int variant = 0; variant < 3; variant++) begin
      tb_frame frame;
      settle(20000);
      starve_group(group);

      // One-beat header, two-beat header, two-beat header behind another frame
      ntf_ready_hold_low = 1;
      credit_budget[group] = (variant == 2) ? 3 : 2;
      if (variant == 2)
        send(shaped_frame(queue, short_header_shape(), 54 + 300, 0, 0));
      if (variant == 0)
        frame = shaped_frame(queue, short_header_shape(), 54, 0, 0);
      else
        frame = shaped_frame(queue, long_header_shape(), 102, 0, 0);
      send(frame);
      wait_frame(frame, REACH_ENDED, 2000);
      wait_cycles(60);
      if (frame.notified || frame.completed)
        fail($sformatf("%s left the egress while ntf_ready was low", frame.describe()));

      ntf_ready_hold_low = 0;
      wait_frame(frame, REACH_COMPLETED, 2000);
      credit_budget[group] = 32;
    end
    settle(20000);
  endtask

  // Header-only frames with an error, behind bursts that cannot leave
  task automatic case_header_only_error();
    axi_latency_min = 300;
    axi_latency_max = 300;
    for (int round = 0; round < 3 && failures == 0; round++) begin
      settle(20000);
      axi_awready_percent = 0;
      axi_wready_percent = 0;
      for (int i = 0; i < 3; i++)
        send(shaped_frame($urandom_range(63, 0), short_header_shape(), 54 + 600, 0, 0));
      send(shaped_frame($urandom_range(63, 0), long_header_shape(), 102, 1, 0));
      for (int i = 0; i < 24; i++)
        send(shaped_frame($urandom_range(63, 0), short_header_shape(), 64 - $urandom_range(9, 0), 0, 0));
      wait_mac_idle(3000);
      wait_cycles(100);
      axi_awready_percent = 100;
      axi_wready_percent = 100;
    end
    settle(20000);
  endtask

  // One group holds its credits while the other groups keep flowing
  task automatic case_held_group(int held);
    int others[$];
    longint start;
    int stalled;
    for (int g = 0; g < 8; g++)
      if (g != held)
        others.push_back(g);
    settle(20000);

    // Three credits for the six descriptors of three frames
    hold_credits(held, 3);
    send(shaped_frame(queue_for_group(held), short_header_shape(), 54 + 300, 0, 0));
    send(shaped_frame(queue_for_group(held), short_header_shape(), 54 + 1500, 1, 0));
    send(shaped_frame(queue_for_group(held), short_header_shape(), 54 + 200, 0, 0));
    wait_mac_idle(3000);

    // Other groups, with completions and poisons
    start = core_cycle;
    stalled = 0;
    while (core_cycle - start < 600 && failures == 0) begin
      longint notified;
      longint completed;
      if (mac_queue.size() < 2)
        send(shaped_frame(queue_for_group(others[$urandom_range(6, 0)]), random_shape(0), random_length(60, 600),
                          $urandom_range(99, 0) < 15, 0));
      @(posedge core_clk);
      stalled = (mac_rx_tvalid && !mac_rx_tready) ? stalled + 1 : 0;
      notified = start;
      completed = start;
      foreach (others[i]) begin
        if (model.group_notify_cycle[others[i]] > notified)
          notified = model.group_notify_cycle[others[i]];
        if (model.group_complete_cycle[others[i]] > completed)
          completed = model.group_complete_cycle[others[i]];
      end
      if (stalled > 400 || core_cycle - notified > 400 || core_cycle - completed > 400) begin
        report_unsettled();
        if (stalled > 400)
          fail($sformatf("mac_rx_tready low for 400 cycles while only group %0d held its credits", held));
        else if (core_cycle - notified > 400)
          fail($sformatf("no notification of another group for 400 cycles while group %0d held its credits", held));
        else
          fail($sformatf("no completion of another group for 400 cycles while group %0d held its credits", held));
      end
    end

    credit_budget[held] = 32;
    wait_mac_idle(30000);
    settle(20000);
  endtask

  // One credit at a time for a group whose notification and completion both
  // wait for it. The completion that loses the credit must not hold the
  // messages of the other groups while the group waits again.
  task automatic case_single_credits(int held);
    int others[$];
    for (int g = 0; g < 8; g++)
      if (g != held)
        others.push_back(g);
    settle(20000);
    axi_latency_min = 10;
    axi_latency_max = 30;
    starve_group(held);

    for (int round = 0; round < 8 && failures == 0; round++) begin
      longint start;
      longint granted_before;
      send(shaped_frame(queue_for_group(held), short_header_shape(), 54 + 200, 0, 0));
      wait_cycles(80);

      // Exactly one credit
      granted_before = model.granted[held];
      credit_budget[held] = 1;
      while (model.granted[held] == granted_before && failures == 0)
        @(posedge core_clk);
      credit_budget[held] = 0;

      // The other groups keep receiving completions
      start = core_cycle;
      while (core_cycle - start < 300 && failures == 0) begin
        longint completed;
        if (mac_queue.size() < 2)
          send(shaped_frame(queue_for_group(others[$urandom_range(6, 0)]), random_shape(0),
                            random_length(60, 400), 0, 0));
        @(posedge core_clk);
        completed = start;
        foreach (others[i])
          if (model.group_complete_cycle[others[i]] > completed)
            completed = model.group_complete_cycle[others[i]];
        if (core_cycle - completed > 150) begin
          report_unsettled();
          fail($sformatf("no completion of another group for 150 cycles while group %0d waited for a credit", held));
        end
      end
    end

    credit_budget[held] = 32;
    wait_mac_idle(30000);
    settle(20000);
  endtask

  // Exactly one more credit for a group that holds none
  task automatic return_one_credit(int group);
    longint granted_before;
    longint start;
    granted_before = model.granted[group];
    credit_budget[group] = 1;
    start = core_cycle;
    while (model.granted[group] == granted_before && failures == 0) begin
      @(posedge core_clk);
      if (core_cycle - start > 20)
        fail($sformatf("testbench: group %0d holds %0d credits, no new one was returned", group,
                       model.granted[group] - model.received[group]));
    end
    credit_budget[group] = 0;
  endtask

  // Four poisons of group 4. While ntf_ready is low the group's four
  // notifications are committed and their poisons taken with two credits
  // left, which the search needs, and two later notifications of the group
  // then spend those credits. Each poison finds no credit once its own
  // notification has started.
  tb_frame queue_poisons[4];

  task automatic fill_poison_queue();
    tb_frame later[2];
    int queue;
    queue = queue_for_group(4);
    hold_credits(4, 6);
    ntf_ready_hold_low = 1;
    foreach (queue_poisons[k]) begin
      queue_poisons[k] = shaped_frame(queue, short_header_shape(), 54 + 1500, 1, 0);
      queue_poisons[k].must_notify = 1;
      send(queue_poisons[k]);
    end
    wait_mac_idle(3000);
    wait_cycles(60);
    foreach (later[k]) begin
      later[k] = shaped_frame(queue, short_header_shape(), 54 + 100, 0, 0);
      send(later[k]);
    end
    wait_mac_idle(3000);
    wait_cycles(60);
    ntf_ready_hold_low = 0;
    wait_cycles(300);
    foreach (later[k])
      if (!later[k].notified)
        fail($sformatf("testbench: %s was not notified, the case needs its credit spent", later[k].describe()));
  endtask

  // The poison queue full of poisons of groups without credit holds a poison
  // of another group, and one credit releases the oldest poison and then
  // that poison.
  task automatic case_poison_queue_full(int other);
    tb_frame late;
    bit starved[8];
    int others[$];
    int first_group;
    longint start;
    longint released;
    longint received_before;
    int stalled;
    settle(20000);
    fill_poison_queue();
    starved = '{default: 0};
    foreach (queue_poisons[k]) begin
      starved[queue_poisons[k].group] = 1;
      if (!queue_poisons[k].notified || queue_poisons[k].poisoned)
        fail($sformatf("testbench: %s notified %0d, poisoned %0d, the case needs its notification alone",
                       queue_poisons[k].describe(), queue_poisons[k].notified, queue_poisons[k].poisoned));
    end
    for (int g = 0; g < 8; g++) begin
      if (!starved[g])
        others.push_back(g);
      else if (model.granted[g] != model.received[g])
        fail($sformatf("testbench: group %0d kept %0d credits", g, model.granted[g] - model.received[g]));
    end
    first_group = queue_poisons[0].group;

    // A poison of another group is due while the other groups keep flowing
    late = shaped_frame(queue_for_group(other), short_header_shape(), 54 + 1500, 1, 0);
    late.must_notify = 1;
    send(late);
    wait_frame(late, REACH_ENDED, 3000);
    start = core_cycle;
    stalled = 0;
    while (core_cycle - start < 600 && failures == 0) begin
      longint notified;
      longint completed;
      if (mac_queue.size() < 2) begin
        if ($urandom_range(7, 0) == 0)
          send_config(0, 0, 0, others[$urandom_range(others.size() - 1, 0)]);
        send(shaped_frame(queue_for_group(others[$urandom_range(others.size() - 1, 0)]), random_shape(0),
                          random_length(60, 600), 0, 0));
      end
      @(posedge core_clk);
      stalled = (mac_rx_tvalid && !mac_rx_tready) ? stalled + 1 : 0;
      notified = start;
      completed = start;
      foreach (others[i]) begin
        if (model.group_notify_cycle[others[i]] > notified)
          notified = model.group_notify_cycle[others[i]];
        if (model.group_complete_cycle[others[i]] > completed)
          completed = model.group_complete_cycle[others[i]];
      end
      if (late.poisoned)
        fail($sformatf("poison of %s left while four poisons of groups without credit filled the queue",
                       late.describe()));
      else if (stalled > 400)
        fail("mac_rx_tready low for 400 cycles while poisons of groups without credit filled the queue");
      else if (core_cycle - notified > 400 || core_cycle - completed > 400)
        fail("no notification or completion of another group for 400 cycles while poisons of groups without credit filled the queue");
    end
    wait_mac_idle(3000);
    wait_cycles(100);
    if (model.config_expected.size() > 0)
      fail($sformatf("%0d configuration responses of other groups held while poisons of groups without credit filled the queue",
                     model.config_expected.size()));

    // One credit: the oldest poison of the group, then the other group's poison
    received_before = model.received[first_group];
    return_one_credit(first_group);
    released = core_cycle;
    while (model.received[first_group] == received_before && failures == 0) begin
      @(posedge core_clk);
      if (core_cycle - released > 100)
        fail($sformatf("group %0d sent nothing within 100 cycles of a credit", first_group));
    end
    if (!queue_poisons[0].poisoned)
      fail($sformatf("the credit returned to group %0d did not go to the poison of %s", first_group,
                     queue_poisons[0].describe()));
    while (!late.poisoned && failures == 0) begin
      @(posedge core_clk);
      if (core_cycle - released > 64)
        fail($sformatf("poison of %s not sent within 64 cycles of the credit that emptied a place in the queue",
                       late.describe()));
    end
    note($sformatf("poison queue: group %0d poison %0d cycles and group %0d poison %0d cycles after the credit",
                   first_group, queue_poisons[0].poison_cycle - released, other, late.poison_cycle - released));
    for (int g = 0; g < 8; g++)
      if (starved[g])
        credit_budget[g] = 32;
    settle(20000);
  endtask

  // A slow consumer keeps each notification in the read pipeline while the
  // frame's writes complete, and the tracker fills. A third of the frames
  // are header-only, whose writes are complete at once.
  task automatic case_slow_consumer();
    settle(20000);
    axi_latency_min = 2;
    axi_latency_max = 12;
    ntf_ready_percent = 15;
    for (int i = 0; i < 120; i++) begin
      if ($urandom_range(2, 0) == 0)
        send(shaped_frame($urandom_range(63, 0), short_header_shape(), 54, 0, 0));
      else
        send(random_frame(20, 300, 10));
    end
    wait_mac_idle(30000);
    ntf_ready_percent = 100;
    settle(20000);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  task automatic set_all_offsets();
    for (int p = 0; p < 8; p++)
      send_config(2, p, p, p);
  endtask

  task automatic fill_pools(int pages);
    for (int p = 0; p < 8; p++)
      host_pages_target[p] = pages;
  endtask

  // Line rate over the whole workload, with phases queued back to back
  longint phase_offered = 0;
  longint phase_accepted = 0;
  longint host_words = 0;
  longint host_cycles = 0;
  longint phase_host_words = 0;
  longint phase_host_cycles = 0;

  always @(posedge host_clk) begin
    if (mac_measure) begin
      host_cycles++;
      if (hlink_valid && hlink_ready)
        host_words++;
    end
  end

  task automatic end_phase(string name, int below);
    wait_mac_queue(below, 30000);
    note($sformatf("%s: %0d of %0d beats accepted, %0d host words in %0d host cycles", name,
                   mac_accepted - phase_accepted, mac_offered - phase_offered, host_words - phase_host_words,
                   host_cycles - phase_host_cycles));
    phase_offered = mac_offered;
    phase_accepted = mac_accepted;
    phase_host_words = host_words;
    phase_host_cycles = host_cycles;
  endtask

  function automatic tb_frame minimum_frame();
    shape_t shape;
    shape = random_shape(0);
    shape.l3 = L3_IPV4;
    shape.ihl = 5;
    shape.tcp_offset = 5;
    shape.vlans = $urandom_range(1, 0);
    return shaped_frame($urandom_range(63, 0), shape, 60, 0, 0);
  endfunction

  task automatic test_workload();
    fill_pools(96);
    for (int g = 0; g < 8; g++)
      credit_budget[g] = 64;
    set_all_offsets();
    wait_mac_idle(2000);
    while ((model.host_queue.size() > 0 || u_host.offered != null) && failures == 0)
      @(posedge core_clk);
    wait_cycles(300);
    axi_latency_min = 256;
    axi_latency_max = 256;
    mac_offered = 0;
    mac_accepted = 0;
    mac_measure = 1;

    // Minimum frames while the host posts at the full link rate, up to 256 pages per pool
    fill_pools(256);
    for (int i = 0; i < 1200; i++)
      send(minimum_frame());
    end_phase("minimum frames with posts", 4);
    fill_pools(96);

    // Minimum frames at one start every two cycles
    for (int i = 0; i < 2400; i++)
      send(minimum_frame());
    end_phase("minimum frames", 4);

    // Maximum frames back to back
    for (int i = 0; i < 30; i++)
      send(shaped_frame($urandom_range(63, 0), random_shape(0), 9216, 0, 0));
    end_phase("maximum frames", 1);

    // A maximum frame, then minimum frames, which fill the staging buffer's frame list
    for (int round = 0; round < 4; round++) begin
      send(shaped_frame($urandom_range(63, 0), random_shape(0), 9216, 0, 0));
      for (int i = 0; i < 120; i++)
        send(minimum_frame());
    end
    end_phase("maximum frame then minimum frames", 1);

    // Mixed sizes, shapes and page offsets
    for (int i = 0; i < 160; i++)
      send(shaped_frame($urandom_range(63, 0), random_shape(0), random_length(60, 9216), 0, 0));
    end_phase("mixed frames", 0);
    wait_mac_idle(20000);
    mac_measure = 0;

    if (mac_offered == 0)
      fail("no beats were offered");
    else
      $display("FIGURE line_rate_pct %0.3f", 100.0 * mac_accepted / mac_offered);
  endtask

  task automatic test_latency();
    shape_t shapes[$];
    shape_t shape;
    int lengths[4];

    fill_pools(16);
    axi_latency_min = 2;
    axi_latency_max = 8;
    model.measure_latency = 1;
    for (int v = 0; v < 3; v++) begin
      for (int l3 = 0; l3 < 4; l3++) begin
        for (int l4 = 0; l4 < 3; l4++) begin
          shape = random_shape(0);
          shape.vlans = v;
          shape.l3 = l3;
          shape.l4 = l4;
          shape.ihl = (l4 == 2) ? 15 : 5;
          shape.tcp_offset = (v == 2) ? 15 : 5;
          shape.fragment = FRAGMENT_NONE;
          shapes.push_back(shape);
        end
      end
    end

    foreach (shapes[i]) begin
      lengths[0] = 0;
      lengths[1] = 1;
      lengths[2] = 300;
      lengths[3] = 1500;
      for (int k = 0; k < 4; k++) begin
        tb_frame frame;
        shape = shapes[i];
        shape.payload = lengths[k];
        frame = built_frame($urandom_range(63, 0), shape, 0);
        send(frame);
        wait_completed(frame);
        if (failures > 0)
          return;
        if (frame.beats() >= 16 && frame.notify_cycle >= frame.last_cycle)
          fail($sformatf("%s: notification at cycle %0d, after the frame ended at %0d", frame.describe(),
                         frame.notify_cycle, frame.last_cycle));
      end
    end

    // Runts and cut headers
    for (int length = 1; length < 80; length += 3) begin
      tb_frame frame;
      frame = shaped_frame($urandom_range(63, 0), random_shape(0), length, 0, 1);
      send(frame);
      wait_completed(frame);
      if (failures > 0)
        return;
    end
    $display("FIGURE header_latency_cycles %0d", model.worst_latency);
  endtask

  task automatic test_crc();
    fill_pools(24);
    axi_reorder = 1;

    // One-beat frames, good and bad, behind long write latency
    axi_latency_min = 200;
    axi_latency_max = 256;
    for (int i = 0; i < 240; i++)
      send(shaped_frame($urandom_range(63, 0), random_shape(0), $urandom_range(64, 20), $urandom_range(1, 0), 0));
    wait_mac_idle(20000);
    read_counters();

    // Errors around the notification commit
    axi_latency_min = 1;
    axi_latency_max = 256;
    axi_error_percent = 5;
    for (int i = 0; i < 300; i++) begin
      int length;
      length = $urandom_range(8, 1) * 64 - $urandom_range(63, 0);
      send(shaped_frame($urandom_range(63, 0), random_shape(0), length, $urandom_range(2, 0) != 0, 0));
      if ($urandom_range(30, 0) == 0)
        send_random_config();
    end
    wait_mac_idle(30000);

    // Errors long after the commit, and frames over the length limit, one
    // of them longer than 255 beats
    for (int i = 0; i < 24; i++) begin
      int length;
      length = ($urandom_range(5, 0) == 0) ? $urandom_range(9800, 9217) : $urandom_range(9216, 1200);
      if (i == 5)
        length = 17000;
      send(shaped_frame($urandom_range(63, 0), random_shape(0), length, $urandom_range(2, 0) == 0, 0));
      send(shaped_frame($urandom_range(63, 0), random_shape(0), $urandom_range(200, 60), $urandom_range(1, 0), 0));
    end
    wait_mac_idle(30000);
    read_counters();

    case_header_only_error();
  endtask

  task automatic test_poison();

    // Few pages and slow acknowledgments, so that held pages are soon wanted again
    fill_pools(3);
    case_cancel_counted(1);
    case_ack_after_reuse(2);
    ack_delay_min = 300;
    ack_delay_max = 900;
    stale_ack_percent = 50;
    for (int i = 0; i < 40; i++)
      send(shaped_frame($urandom_range(63, 0), random_shape(0), $urandom_range(1500, 300), $urandom_range(3, 0) != 0, 0));
    wait_mac_idle(30000);
    settle(20000);

    fill_pools(24);
    ack_delay_min = 0;
    ack_delay_max = 500;
    duplicate_ack_percent = 30;
    stale_ack_percent = 30;
    axi_latency_min = 1;
    axi_latency_max = 100;

    // Poisons with slow and fast acknowledgments
    for (int i = 0; i < 60; i++) begin
      send(shaped_frame($urandom_range(63, 0), random_shape(0), $urandom_range(4000, 400), $urandom_range(3, 0) != 0, 0));
      send(random_frame(20, 300, 20));
    end
    wait_mac_idle(30000);

    // Egress stalled while a group's frames and a late error arrive
    for (int round = 0; round < 6; round++) begin
      int group;
      group = $urandom_range(7, 0);
      ntf_ready_hold_low = 1;
      for (int i = 0; i < 3; i++)
        send(shaped_frame(queue_for_group(group), random_shape(0), $urandom_range(200, 60), 0, 0));
      send(shaped_frame(queue_for_group(group), random_shape(0), $urandom_range(3000, 700), 1, 0));
      send(shaped_frame(queue_for_group(group), random_shape(0), $urandom_range(200, 60), 0, 0));
      wait_mac_idle(20000);
      wait_cycles($urandom_range(300, 20));
      ntf_ready_hold_low = 0;
      wait_cycles(200);
    end

    // Notifications held at the port while their frames end with an error
    case_poison_behind_queued(1);
    case_poison_in_pipeline(3, 0);
    case_poison_in_pipeline(3, 1);
    if (model.revised_ordering)
      case_kill_after_first_beat(5);

    // A notification sent while its frame arrives, then later frames of the group held without credit
    for (int round = 0; round < 4; round++) begin
      int group;
      tb_frame first;
      group = 2 + round;
      settle(20000);
      starve_group(group);
      first = shaped_frame(queue_for_group(group), random_shape(0), 6000, 1, 0);
      credit_budget[group] = 1;
      send(first);
      while (!first.notified && failures == 0) begin
        @(posedge core_clk);
        if (first.ended)
          fail($sformatf("%s ended before its notification, with a credit in its group", first.describe()));
      end
      credit_budget[group] = 0;

      // An acknowledgment that arrives before the frame's status finds no
      // poison, so it is dropped and counted
      model.queue_bad_ack(first.tag, first.generation);
      model.host_queue.push_front(model.host_queue.pop_back());
      send(shaped_frame(queue_for_group(group), random_shape(0), 100, 0, 0));
      send(shaped_frame(queue_for_group(group), random_shape(0), 100, 0, 0));
      wait_mac_idle(20000);
      wait_cycles(100);
      credit_budget[group] = 1;
      wait_cycles(300);
      credit_budget[group] = 32;
    end
  endtask

  task automatic test_config();
    fill_pools(24);
    axi_latency_min = 1;
    axi_latency_max = 64;
    set_all_offsets();
    for (int i = 0; i < 600; i++) begin
      if ($urandom_range(6, 0) == 0)
        send_random_config();
      send(random_frame(1, 2000, 10));
    end
    wait_mac_idle(30000);
    settle(20000);

    // Every page offset on one pool, with frames of each split
    for (int offset = 0; offset < 8; offset++) begin
      send_config(2, 3, offset, $urandom_range(7, 0));
      for (int i = 0; i < 10; i++)
        send(shaped_frame(3, random_shape(0), random_length(60, 9216), 0, 0));
    end
    wait_mac_idle(30000);
    read_counters();
  endtask

  task automatic test_pool();
    fill_pools(16);
    host_pages_target[3] = 0;
    axi_latency_min = 1;
    axi_latency_max = 40;
    host_junk_percent = 5;
    wait_cycles(300);

    // A pool without pages holds the drain until the host posts
    for (int i = 0; i < 12; i++)
      send(shaped_frame(queue_for_pool(3), random_shape(0), random_length(100, 3000), 0, 0));
    for (int i = 0; i < 400; i++)
      send(random_frame(60, 1500, 5));
    begin
      longint start;
      bit stopped;
      start = core_cycle;
      stopped = 0;
      while (core_cycle - start < 3000 && failures == 0) begin
        @(posedge core_clk);
        if (mac_rx_tvalid && !mac_rx_tready && core_cycle - mac_accept_cycle > 50)
          stopped = 1;
        if (stopped)
          break;
      end
      if (!stopped)
        fail("mac_rx_tready stayed high while the drain waited for an empty pool");
    end
    host_pages_target[3] = 16;
    wait_mac_idle(30000);
    settle(20000);

    // Posts beyond a full pool are dropped and counted
    host_pages_target[5] = 256;
    wait_cycles(800);
    settle(20000);
    for (int i = 0; i < 3; i++)
      model.queue_excess_post(5);
    wait_cycles(100);
    settle(20000);
    read_counters();
    settle(20000);
    host_pages_target[5] = 16;

    // Posts and returns on one pool together
    for (int i = 0; i < 200; i++)
      send(shaped_frame(queue_for_pool(1), random_shape(0), random_length(60, 600), $urandom_range(1, 0), 0));
    wait_mac_idle(30000);
  endtask

  // Every group at once spends exactly its balance of credits on
  // configuration responses, then holds a notification until a new credit.
  // Configuration responses leave in packet order, so one without credit
  // would hold back those of the other groups.
  task automatic check_credit_balance();
    longint balance[8];
    longint received_before[8];
    longint most;
    for (int g = 0; g < 8; g++)
      credit_budget[g] = 0;
    wait_cycles(4);
    most = 0;
    for (int g = 0; g < 8; g++) begin
      balance[g] = model.granted[g] - model.received[g];
      received_before[g] = model.received[g];
      if (balance[g] > most)
        most = balance[g];
    end
    for (int i = 0; i < most; i++)
      for (int g = 0; g < 8; g++)
        if (i < balance[g])
          send_config(0, i, 0, g);
    wait_mac_idle(20000);
    for (int g = 0; g < 8; g++)
      if (queue_for_group(g) >= 0)
        send(page_frame_for(queue_for_group(g)));
    wait_mac_idle(20000);
    wait_cycles(150);
    for (int g = 0; g < 8; g++)
      if (model.received[g] - received_before[g] != balance[g])
        fail($sformatf("group %0d sent %0d descriptors on a balance of %0d credits", g,
                       model.received[g] - received_before[g], balance[g]));
    for (int g = 0; g < 8; g++)
      credit_budget[g] = 32;
    settle(20000);
  endtask

  task automatic test_credits();
    fill_pools(24);
    axi_latency_min = 1;
    axi_latency_max = 60;

    // Credits offered through the power-up reset and at the first two edges
    // after it are lost, and those from the third edge on are counted
    wait_cycles(40);
    check_credit_balance();

    // The same after a core reset alone in traffic
    for (int i = 0; i < 30; i++)
      send(random_frame(20, 800, 10));
    wait_cycles(150);
    step_off_edges();
    pulse_core_reset(reset_length);
    wait_cycles(40);
    settle(20000);
    check_credit_balance();
    if (credits_lost == 0)
      fail("testbench: no credit was offered at the first two edges after a reset");
    early_credit_probe = 0;

    // Small budgets, credits returned while descriptors commit
    for (int g = 0; g < 8; g++)
      credit_budget[g] = $urandom_range(2, 1);
    credit_percent = 40;
    for (int i = 0; i < 300; i++)
      send(random_frame(20, 800, 10));
    wait_mac_idle(30000);
    credit_percent = 100;
    for (int g = 0; g < 8; g++)
      credit_budget[g] = 32;
    settle(20000);

    // One group starved for 400 cycles while frames with errors arrive
    for (int round = 0; round < 2; round++) begin
      int group;
      longint start;
      group = (round == 0) ? 4 : 6;
      starve_group(group);
      wait_cycles(4);
      model.starved[group] = 1;
      start = core_cycle;
      while (core_cycle - start < 400 && failures == 0) begin
        if (mac_queue.size() < 2) begin
          send(shaped_frame(queue_for_group(group), random_shape(0), random_length(20, 1500), $urandom_range(1, 0), 1));
          send(random_frame(60, 300, 0));
        end
        @(posedge core_clk);
      end
      model.starved[group] = 0;
      wait_cycles(10);
      credit_budget[group] = 32;
      wait_mac_idle(30000);
      settle(20000);
    end

    // Errors around the commit, and completions behind a held notification
    case_error_at_commit(3);
    case_completion_in_pipeline(5);

    // Credits returned while descriptors commit are all counted
    check_credit_balance();

    case_held_group(2);
    case_single_credits(6);
    case_poison_queue_full(1);
    case_slow_consumer();
  endtask

  task automatic test_headers();
    shape_t shape;
    int payloads[5] = '{0, 1, 17, 64, 200};
    fill_pools(24);
    axi_latency_min = 1;
    axi_latency_max = 30;

    // Every L2, L3 and L4 case, with several payloads
    for (int v = 0; v < 3; v++)
      for (int l3 = 0; l3 < 4; l3++)
        for (int variant = 0; variant < 4; variant++)
          for (int l4 = 0; l4 < 3; l4++)
            foreach (payloads[k]) begin
              shape = random_shape(0);
              shape.vlans = v;
              shape.l3 = l3;
              shape.l4 = l4;
              shape.ihl = (variant == 1) ? $urandom_range(15, 6) : 5;
              shape.fragment = (variant == 2) ? FRAGMENT_OFFSET : (variant == 3) ? FRAGMENT_MORE : FRAGMENT_NONE;
              shape.tcp_offset = (variant == 1) ? $urandom_range(15, 6) : (variant == 3) ? $urandom_range(4, 0) : 5;
              shape.payload = payloads[k];
              send(built_frame($urandom_range(63, 0), shape, 0));
            end
    wait_mac_idle(30000);

    // Longest header, cut at 128
    for (int i = 0; i < 20; i++) begin
      shape = random_shape(0);
      shape.vlans = 2;
      shape.l3 = L3_IPV4;
      shape.ihl = 15;
      shape.fragment = FRAGMENT_NONE;
      shape.l4 = L4_TCP;
      shape.tcp_offset = $urandom_range(15, 12);
      send(shaped_frame($urandom_range(63, 0), shape, $urandom_range(400, 100), $urandom_range(4, 0) == 0, 0));
    end

    // Header-only frames, such as a TCP acknowledgment over IPv6
    for (int i = 0; i < 40; i++) begin
      shape = random_shape(0);
      shape.vlans = (i < 10) ? 0 : $urandom_range(2, 0);
      shape.l3 = (i < 10) ? L3_IPV6 : L3_IPV4;
      shape.fragment = FRAGMENT_NONE;
      shape.l4 = L4_TCP;
      shape.tcp_offset = (i < 10) ? 5 : $urandom_range(15, 5);
      shape.payload = 0;
      send(built_frame($urandom_range(63, 0), shape, $urandom_range(5, 0) == 0));
    end

    // Runts and frames that end inside their header
    for (int length = 1; length <= 140; length++)
      send(shaped_frame($urandom_range(63, 0), random_shape(0), length, $urandom_range(7, 0) == 0, 1));
    wait_mac_idle(30000);
  endtask

  // Random traffic that keeps the MAC, memory, egress and host link busy
  bit traffic_on = 0;

  task automatic background_traffic(int error_percent, int high);
    while (traffic_on) begin
      if (mac_queue.size() < 3 && !core_in_reset) begin
        if ($urandom_range(40, 0) == 0)
          send_random_config();
        send(random_frame(1, high, error_percent));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic busy_settings();
    axi_awready_percent = 80;
    axi_wready_percent = 85;
    axi_latency_min = 1;
    axi_latency_max = 200;
    axi_reorder = 1;
    ntf_ready_percent = 85;
    ack_delay_min = 0;
    ack_delay_max = 60;
    host_valid_percent = 90;
    fill_pools(20);
  endtask

  // A page post is accepted at the host port, then a reset hits k host cycles later
  task automatic reset_in_transfer(int cycles, bit core, bit host);
    for (int i = 0; i < 3; i++)
      model.queue_post(i, model.take_host_page(i));
    @(posedge host_clk);
    while (!(hlink_valid && hlink_ready) && failures == 0)
      @(posedge host_clk);
    repeat (cycles) @(posedge host_clk);
    #(0.3);
    fork
      if (core) pulse_core_reset(reset_length);
      if (host) pulse_host_reset(reset_length);
    join
  endtask

  task automatic test_reset_core();
    busy_settings();
    early_credit_probe = 1;
    traffic_on = 1;
    fork
      background_traffic(15, 3000);
      begin
        // Mid-traffic, at the minimum length and longer
        for (int round = 0; round < 4 && failures == 0; round++) begin
          wait_cycles($urandom_range(1500, 400));
          step_off_edges();
          pulse_core_reset((round == 1) ? reset_length * 3.0 : reset_length);
        end

        // In each host cycle of a page post crossing to the core
        for (int k = 0; k < 8 && failures == 0; k++) begin
          wait_cycles($urandom_range(300, 100));
          reset_in_transfer(k, 1, 0);
        end
        wait_cycles(1000);
        traffic_on = 0;
      end
    join
    wait_mac_idle(30000);
    calm_settings();
    settle(20000);
    check_credit_balance();
  endtask

  task automatic test_reset_host();
    busy_settings();
    stale_ack_percent = 20;
    duplicate_ack_percent = 20;
    host_junk_percent = 30;
    traffic_on = 1;
    fork
      background_traffic(20, 3000);
      begin
        for (int round = 0; round < 4 && failures == 0; round++) begin
          wait_cycles($urandom_range(1500, 400));
          step_off_edges();
          pulse_host_reset((round == 1) ? reset_length * 3.0 : reset_length);
        end
        for (int k = 0; k < 8 && failures == 0; k++) begin
          wait_cycles($urandom_range(300, 100));
          reset_in_transfer(k, 0, 1);
        end
        wait_cycles(1000);
        traffic_on = 0;
      end
    join
    wait_mac_idle(30000);
  endtask

  task automatic test_reset_both();
    real offsets[7] = '{0.3, 1.0, 1.7, 2.5, 4.0, 7.0, 12.0};
    busy_settings();
    early_credit_probe = 1;
    traffic_on = 1;
    fork
      background_traffic(15, 3000);
      begin
        // Together, from a busy state
        for (int round = 0; round < 3 && failures == 0; round++) begin
          wait_cycles($urandom_range(1200, 300));
          step_off_edges();
          fork
            pulse_core_reset(reset_length);
            pulse_host_reset(reset_length);
          join
        end

        // Staggered: one reset starts shortly after the other ends
        foreach (offsets[i]) begin
          if (failures > 0)
            break;
          wait_cycles($urandom_range(500, 200));
          step_off_edges();
          if (i % 2 == 0) begin
            pulse_core_reset(reset_length);
            #(offsets[i]);
            pulse_host_reset(reset_length);
          end else begin
            pulse_host_reset(reset_length);
            #(offsets[i]);
            pulse_core_reset(reset_length);
          end
        end

        // Overlapping with a small shift
        for (int i = 0; i < 4 && failures == 0; i++) begin
          wait_cycles($urandom_range(500, 200));
          step_off_edges();
          fork
            pulse_core_reset(reset_length);
            begin
              #(0.4 + 3.0 * i);
              pulse_host_reset(reset_length);
            end
          join
        end

        // In each host cycle of a page post crossing to the core
        for (int k = 0; k < 8 && failures == 0; k++) begin
          wait_cycles($urandom_range(300, 100));
          reset_in_transfer(k, 1, 1);
        end
        wait_cycles(1000);
        traffic_on = 0;
      end
    join
    wait_mac_idle(30000);
    calm_settings();
    settle(20000);
    check_credit_balance();
  endtask

  task automatic test_random();
    busy_settings();
    mac_bubble_percent = 10;
    mac_gap_max = 3;
    axi_error_percent = 2;
    duplicate_ack_percent = 10;
    stale_ack_percent = 10;
    credit_percent = 60;
    host_junk_percent = 2;
    for (int g = 0; g < 8; g++)
      credit_budget[g] = $urandom_range(8, 1);
    for (int i = 0; i < 700; i++) begin
      if ($urandom_range(30, 0) == 0)
        send_random_config();
      send(random_frame(1, 4000, 15));
    end
    wait_mac_idle(30000);
    full_tracker();
  endtask

  // Write responses are held until every tracker entry is busy, and the last
  // frames to take an entry are poisoned. With no entry freed, entries are
  // taken in a fixed order, so poisons and acknowledgments reach the entries
  // that only a full tracker uses. In the first round the other frames are
  // cancelled, so that every entry also meets a cancel.
  task automatic full_tracker();
    calm_settings();
    settle(20000);
    fill_pools(40);
    for (int g = 0; g < 8; g++)
      credit_budget[g] = 64;
    ack_delay_min = 0;
    ack_delay_max = 80;
    while ((model.host_queue.size() > 0 || u_host.offered != null) && failures == 0)
      @(posedge core_clk);

    for (int round = 0; round < 2 && failures == 0; round++) begin
      tb_frame poisoned[$];
      string tags;
      axi_latency_min = 1500;
      axi_latency_max = 1500;
      for (int i = 0; i < 160; i++) begin
        if (i < 128) begin
          tb_frame frame;
          frame = page_frame_for($urandom_range(63, 0));
          frame.crc_error = (round == 0);
          send(frame);
        end else begin
          tb_frame frame;
          frame = shaped_frame($urandom_range(63, 0), short_header_shape(), 1100, 1, 0);
          frame.must_notify = 1;
          poisoned.push_back(frame);
          send(frame);
        end
      end
      wait_mac_idle(30000);
      axi_latency_min = 2;
      axi_latency_max = 12;
      settle(20000);
      tags = "";
      foreach (poisoned[i])
        tags = {tags, $sformatf(" %0d", poisoned[i].tag)};
      note($sformatf("poisoned frames on a full tracker took tags%s", tags));
    end
    if (failures == 0)
      held_poisons();
    if (failures == 0)
      held_cancels();
  endtask

  // ---------------------------------------------------------------------------
  // Every tracker entry held at once
  // ---------------------------------------------------------------------------
  localparam int TRACKER_ENTRIES = 152;

  // One queue per frame, taking the pools in turn so that none runs dry
  function automatic int spread_queue(int index);
    int queue;
    queue = queue_for_pool(index % 8);
    return (queue < 0) ? $urandom_range(63, 0) : queue;
  endfunction

  // A frame that arrives while every entry is held must wait for one to free
  task automatic check_tracker_held(string holder, int cycles);
    tb_frame probe;
    probe = page_frame_for(spread_queue(0));
    send(probe);
    wait_cycles(cycles);
    if (probe.bursts_issued > 0 || probe.notified)
      fail($sformatf("%s was accepted while every tracker entry held %s", probe.describe(), holder));
  endtask

  // Exactly one credit for every group that holds none
  task automatic one_credit_each();
    longint start;
    for (int g = 0; g < 8; g++)
      credit_budget[g] = 1;
    start = core_cycle;
    for (int g = 0; g < 8 && failures == 0; g++)
      while (model.granted[g] == model.received[g] && failures == 0) begin
        @(posedge core_clk);
        if (core_cycle - start > 50)
          fail($sformatf("testbench: group %0d was given no credit", g));
      end
    for (int g = 0; g < 8; g++)
      credit_budget[g] = 0;
  endtask

  // Poisoned frames take every entry, one frame per group in each round. A
  // round's notifications spend the one credit of their groups, and an
  // acknowledgment of each frame arrives before its poison finds a credit.
  // That acknowledgment is dropped, and the consumer's own acknowledgments
  // are held until the end, so that no entry frees.
  task automatic held_poisons();
    int groups[$];
    int sent;
    settle(20000);
    fill_pools(48);
    for (int g = 0; g < 8; g++)
      if (queue_for_group(g) >= 0)
        groups.push_back(g);
    ack_delay_min = 1000000;
    ack_delay_max = 1000000;
    while ((model.host_queue.size() > 0 || u_host.offered != null) && failures == 0)
      @(posedge core_clk);
    for (int g = 0; g < 8 && failures == 0; g++)
      starve_group(g);

    sent = 0;
    while (sent < TRACKER_ENTRIES && failures == 0) begin
      tb_frame round[$];
      one_credit_each();
      foreach (groups[i]) begin
        tb_frame frame;
        if (sent == TRACKER_ENTRIES)
          break;
        frame = shaped_frame(queue_for_group(groups[i]), short_header_shape(), 800, 1, 0);
        frame.must_notify = 1;
        round.push_back(frame);
        send(frame);
        sent++;
      end
      wait_mac_idle(3000);
      wait_cycles(40);
      foreach (round[i])
        model.queue_bad_ack(round[i].tag, round[i].generation);
      while ((model.host_queue.size() > 0 || u_host.offered != null) && failures == 0)
        @(posedge core_clk);
      wait_cycles(30);
      one_credit_each();
      foreach (round[i])
        wait_frame(round[i], REACH_POISONED, 500);
    end

    // The consumer's acknowledgments go out only after the check
    for (int g = 0; g < 8; g++)
      credit_budget[g] = 64;
    check_tracker_held("an unacknowledged poison", 800);
    foreach (u_consumer.pending_acks[i])
      u_consumer.pending_acks[i].due_cycle = core_cycle;
    ack_delay_min = 0;
    ack_delay_max = 80;
    settle(20000);
  endtask

  // Each entry holds a frame whose notification is queued behind one without
  // credit, and all but the first of each group are then cancelled. Their
  // entries stay held until the queue moves, since the cancelled
  // notifications still name their tags.
  task automatic held_cancels();
    int queues[$];
    bit head[8];
    head = '{default: 0};
    settle(20000);
    for (int g = 0; g < 8 && failures == 0; g++)
      starve_group(g);

    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      tb_frame frame;
      int queue;
      queue = spread_queue(i);
      frame = shaped_frame(queue, short_header_shape(), 700, head[model.queue_group[queue]], 0);
      frame.must_cancel = frame.crc_error;
      head[model.queue_group[queue]] = 1;
      send(frame);
    end
    wait_mac_idle(30000);
    wait_cycles(100);

    check_tracker_held("a frame queued for the egress", 800);
    for (int g = 0; g < 8; g++)
      credit_budget[g] = 64;
    settle(20000);
  endtask

  // ---------------------------------------------------------------------------
  // W beats only for accepted addresses
  // ---------------------------------------------------------------------------
  bit address_stalls_on = 0;

  // The address channel is held for 50 to 300 cycles at a time
  task automatic address_stalls();
    while (address_stalls_on && failures == 0) begin
      axi_awready_percent = 70;
      wait_cycles($urandom_range(400, 100));
      axi_awready_percent = 0;
      wait_cycles($urandom_range(300, 50));
    end
    axi_awready_percent = 70;
  endtask

  task automatic test_wready_after_address();
    fill_pools(32);
    axi_wready_on_address = 1;
    axi_awready_percent = 70;
    axi_wready_percent = 90;
    axi_latency_min = 1;
    axi_latency_max = 80;
    axi_reorder = 1;
    set_all_offsets();
    wait_mac_idle(2000);

    // Minimum frames, maximum frames, and a maximum frame followed by minimum frames
    for (int i = 0; i < 600; i++)
      send(minimum_frame());
    wait_mac_idle(30000);
    for (int i = 0; i < 12; i++)
      send(shaped_frame($urandom_range(63, 0), random_shape(0), 9216, 0, 0));
    wait_mac_idle(30000);
    for (int round = 0; round < 2; round++) begin
      send(shaped_frame($urandom_range(63, 0), random_shape(0), 9216, 0, 0));
      for (int i = 0; i < 100; i++)
        send(minimum_frame());
    end
    wait_mac_idle(30000);

    // Every page offset on one pool, with frames that cross page ends
    for (int offset = 0; offset < 8; offset++) begin
      send_config(2, 3, offset, $urandom_range(7, 0));
      for (int i = 0; i < 8; i++)
        send(shaped_frame(queue_for_pool(3), random_shape(0), random_length(60, 9216), 0, 0));
    end
    wait_mac_idle(30000);

    // Address stalls under mixed traffic with errors and header-only frames
    address_stalls_on = 1;
    fork
      address_stalls();
      begin
        for (int i = 0; i < 300; i++) begin
          if ($urandom_range(5, 0) == 0)
            send(shaped_frame($urandom_range(63, 0), short_header_shape(), 54, $urandom_range(3, 0) == 0, 0));
          else
            send(random_frame(60, 9216, 10));
        end
        wait_mac_idle(30000);
        address_stalls_on = 0;
      end
    join
    settle(20000);
    note($sformatf("W beats waited for their address in %0d cycles, at most %0d in a row", u_memory.wready_held_cycles,
                   u_memory.wready_held_longest));
    if (u_memory.wready_held_cycles == 0)
      fail("testbench: no W beat was presented ahead of its address");
  endtask

  // ---------------------------------------------------------------------------
  // Line rate on mixed sizes, then minimum frames
  // ---------------------------------------------------------------------------
  // A missed goal fails the run only after finish_run, so that the traffic
  // behind it is still checked to the end.
  string  goal_failure = "";

  // Longest hold of an offered beat
  longint measured_frames = 0;
  longint stall_run = 0;
  longint stall_longest = 0;
  longint stall_longest_end = 0;
  longint stall_longest_frames = 0;

  always @(posedge core_clk) begin
    if (mac_measure && mac_rx_tvalid && mac_rx_tready && mac_rx_tlast)
      measured_frames++;
    if (mac_measure && mac_rx_tvalid && !mac_rx_tready) begin
      stall_run++;
      if (stall_run > stall_longest) begin
        stall_longest = stall_run;
        stall_longest_end = core_cycle;
        stall_longest_frames = measured_frames;
      end
    end else begin
      stall_run = 0;
    end
  end

  task automatic set_random_offsets();
    for (int p = 0; p < 8; p++)
      send_config(2, p, $urandom_range(7, 0), $urandom_range(7, 0));
  endtask

  // Line-rate conditions, then the counters cleared for the measurement
  task automatic start_line_rate();
    fill_pools(96);
    for (int g = 0; g < 8; g++)
      credit_budget[g] = 128;
    set_random_offsets();
    wait_mac_idle(2000);
    while ((model.host_queue.size() > 0 || u_host.offered != null) && failures == 0)
      @(posedge core_clk);
    wait_cycles(300);
    axi_latency_min = 256;
    axi_latency_max = 256;
    mac_offered = 0;
    mac_accepted = 0;
    phase_offered = 0;
    phase_accepted = 0;
    mac_measure = 1;
  endtask

  function automatic int mix_length();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 6)
      return $urandom_range(63, 1);
    if (pick < 18)
      return $urandom_range(70, 60);
    if (pick < 34)
      return $urandom_range(192, 64);
    if (pick < 44)
      return $urandom_range(1000, 193);
    if (pick < 62)
      return $urandom_range(4000, 1000);
    if (pick < 70)
      return $urandom_range(4300, 3900);
    if (pick < 75)
      return $urandom_range(8400, 8000);
    if (pick < 80)
      return $urandom_range(9216, 9100);
    return $urandom_range(9216, 100);
  endfunction

  // The frame is cut to its length, so a short frame can end inside its header
  function automatic tb_frame mix_frame(int length, bit crc_error);
    return shaped_frame($urandom_range(63, 0), random_shape(0), length, crc_error, 1);
  endfunction

  task automatic test_mix_minimum();
    real line_rate;
    start_line_rate();

    // Mixed sizes and shapes, 30% of them 60 bytes
    for (int i = 0; i < 900; i++)
      send(mix_frame(($urandom_range(99, 0) < 30) ? 60 : mix_length(), 0));
    wait_mac_queue(4, 60000);
    end_phase("mixed frames", 4);

    // Minimum frames at one start every two cycles, straight behind the mix
    for (int i = 0; i < 400; i++)
      send(minimum_frame());
    end_phase("minimum frames", 0);
    wait_mac_idle(20000);
    mac_measure = 0;

    if (mac_offered == 0) begin
      fail("no beats were offered");
      return;
    end
    line_rate = 100.0 * mac_accepted / mac_offered;
    $display("FIGURE line_rate_pct %0.3f", line_rate);
    if (stall_longest > 0)
      note($sformatf("longest hold of an offered beat: %0d cycles, ending at core cycle %0d, %0d frames into the traffic (%0d into the minimum frames)",
                     stall_longest, stall_longest_end, stall_longest_frames,
                     (stall_longest_frames >= 900) ? stall_longest_frames - 900 : 0));
    else
      note("no offered beat was held");
    if (line_rate < 99.9)
      goal_failure = $sformatf("line_rate_pct %0.3f is below 99.9 on mixed frames followed by minimum frames", line_rate);
  endtask

  // ---------------------------------------------------------------------------
  // Line rate with configuration packets among minimum frames
  // ---------------------------------------------------------------------------
  // A queue entry may take any group and pool, because every pool is supplied
  // and every group holds 128 credits. Counters 2 and 3 are not read, since
  // their value is exact only without host words.
  function automatic tb_frame line_rate_config();
    int opcode;
    int index;
    tb_frame frame;
    opcode = $urandom_range(3, 0);
    case (opcode)
      1:       index = $urandom_range(63, 0);
      2:       index = $urandom_range(7, 0);
      3:       index = $urandom_range(1, 0);
      default: index = $urandom_range(255, 0);
    endcase
    frame = config_frame(opcode, index, $urandom_range(255, 0), $urandom_range(7, 0), $urandom_range(64, 8));
    frame.crc_error = 0;
    return frame;
  endfunction

  task automatic config_mix_phase(int share, int count, int below, output real line_rate);
    longint offered_before;
    longint accepted_before;
    for (int i = 0; i < count; i++)
      if ($urandom_range(99, 0) < share)
        send(line_rate_config());
      else
        send(mix_frame(60, 0));
    offered_before = phase_offered;
    accepted_before = phase_accepted;
    end_phase($sformatf("%0d%% configuration packets", share), below);
    line_rate = 100.0 * (phase_accepted - accepted_before) / (phase_offered - offered_before);
    $display("FIGURE line_rate_pct_config_%0d %0.3f", share, line_rate);
  endtask

  task automatic test_config_mix();
    int  shares[2] = '{50, 70};
    real line_rate[2];
    string missed;
    start_line_rate();

    // Minimum frames first, so the tracker and the write latency are loaded
    for (int i = 0; i < 400; i++)
      send(minimum_frame());
    end_phase("minimum frames", 4);

    // One-beat packets at one start every two cycles
    foreach (shares[k])
      config_mix_phase(shares[k], 2000, (k == 1) ? 0 : 4, line_rate[k]);
    wait_mac_idle(20000);
    mac_measure = 0;

    if (stall_longest > 0)
      note($sformatf("longest hold of an offered beat: %0d cycles, ending at core cycle %0d", stall_longest,
                     stall_longest_end));
    else
      note("no offered beat was held");
    missed = "";
    foreach (shares[k])
      if (line_rate[k] < 99.9)
        missed = {missed, (missed == "") ? "" : ", ", $sformatf("%0.3f at %0d%%", line_rate[k], shares[k])};
    if (missed != "")
      goal_failure = $sformatf("line_rate_pct below 99.9 with configuration packets among minimum frames: %s", missed);
  endtask

  // ---------------------------------------------------------------------------
  // Line rate with queue table writes and runs of configuration packets
  // ---------------------------------------------------------------------------
  localparam int PHASE_FRAMES  = 0;
  localparam int PHASE_REWRITE = 1;
  localparam int PHASE_CONFIG  = 2;

  // Ethernet alone, or IPv4 with UDP or TCP, cut to 60 bytes. Two VLAN tags,
  // IPv4 and TCP take 62 bytes, so one frame in six is header-only and the
  // rest carry 2 to 46 bytes of payload.
  function automatic tb_frame payload_frame();
    shape_t shape;
    int pick;
    pick = $urandom_range(5, 0);
    shape.vlans = $urandom_range(2, 0);
    shape.l3 = (pick == 0) ? L3_OTHER : L3_IPV4;
    shape.ihl = 5;
    shape.fragment = FRAGMENT_NONE;
    shape.l4 = (pick < 3) ? L4_UDP : L4_TCP;
    shape.tcp_offset = 5;
    shape.payload = 0;
    return shaped_frame($urandom_range(63, 0), shape, 60, 0, 1);
  endfunction

  function automatic tb_frame queue_entry_config(int index);
    tb_frame frame;
    frame = config_frame(1, index, $urandom_range(255, 0), $urandom_range(7, 0), $urandom_range(64, 8));
    frame.crc_error = 0;
    return frame;
  endfunction

  task automatic line_rate_phase(string name, int kind, int count, int below);
    for (int i = 0; i < count; i++)
      case (kind)
        PHASE_FRAMES:  send(payload_frame());
        PHASE_REWRITE: send(queue_entry_config(i));
        default:       send(line_rate_config());
      endcase
    end_phase(name, below);
  endtask

  task automatic report_line_rate(string traffic);
    real line_rate;
    wait_mac_idle(20000);
    mac_measure = 0;

    if (mac_offered == 0) begin
      fail("no beats were offered");
      return;
    end
    line_rate = 100.0 * mac_accepted / mac_offered;
    $display("FIGURE line_rate_pct %0.3f", line_rate);
    if (stall_longest > 0)
      note($sformatf("longest hold of an offered beat: %0d cycles, ending at core cycle %0d, %0d frames into the traffic",
                     stall_longest, stall_longest_end, stall_longest_frames));
    else
      note("no offered beat was held");
    if (line_rate < 99.9)
      goal_failure = $sformatf("line_rate_pct %0.3f is below 99.9 on %s", line_rate, traffic);
  endtask

  task automatic test_config_burst();
    start_line_rate();
    for (int round = 0; round < 4; round++) begin
      line_rate_phase($sformatf("round %0d, minimum frames", round), PHASE_FRAMES, 600, 4);
      line_rate_phase($sformatf("round %0d, queue entries 0 to 63", round), PHASE_REWRITE, 64, 4);
      line_rate_phase($sformatf("round %0d, minimum frames after the writes", round), PHASE_FRAMES, 200,
                      (round == 3) ? 0 : 4);
    end
    report_line_rate("minimum frames around writes of the whole queue table");
  endtask

  task automatic test_config_runs();
    int count;
    start_line_rate();
    for (int run = 0; run < 8; run++) begin
      count = $urandom_range(400, 150);
      line_rate_phase($sformatf("run %0d, %0d minimum frames", run, count), PHASE_FRAMES, count, 4);
      count = $urandom_range(400, 150);
      line_rate_phase($sformatf("run %0d, %0d configuration packets", run, count), PHASE_CONFIG, count,
                      (run == 7) ? 0 : 4);
    end
    report_line_rate("runs of minimum frames and runs of configuration packets");
  endtask

  // ---------------------------------------------------------------------------
  // Slow write data
  // ---------------------------------------------------------------------------
  task automatic test_slow_w();
    fill_pools(64);
    set_random_offsets();
    wait_mac_idle(2000);
    axi_wready_percent = 10;
    axi_awready_percent = ($urandom_range(1, 0) == 1) ? 100 : 80;
    axi_latency_min = 1;
    axi_latency_max = 60;
    note($sformatf("axi_wready high in 10%% of cycles, axi_awready in %0d%%", axi_awready_percent));

    // Short frames and the sizes of the mix, with CRC errors
    for (int i = 0; i < 500; i++) begin
      int length;
      length = ($urandom_range(1, 0) == 1) ? $urandom_range(300, 1) : mix_length();
      send(mix_frame(length, $urandom_range(99, 0) < 30));
    end
    wait_mac_idle(200000);
  endtask

  // ---------------------------------------------------------------------------
  // Staging ring filled to its last line
  // ---------------------------------------------------------------------------
  // With axi_wready low the write master holds two beats and the rotator a
  // third. A head frame of three lines whose last beat lies alone in its
  // line is then drained and freed, and the next frame's first line is
  // refused and read again for as long as the stall lasts. The frames
  // behind it end exactly on the ring's 512th line.
  task automatic full_ring_round(int round, int fill_lengths[$]);
    tb_frame head;
    tb_frame fill[$];
    tb_frame behind;
    longint accepted_before;
    int lines;

    settle(20000);
    set_random_offsets();
    wait_mac_idle(2000);
    axi_wready_percent = 0;
    wait_cycles(4);

    lines = 0;
    head = shaped_frame($urandom_range(63, 0), short_header_shape(), 192, 0, 0);
    send(head);
    foreach (fill_lengths[k]) begin
      fill.push_back(shaped_frame($urandom_range(63, 0), short_header_shape(), fill_lengths[k], 0, 0));
      send(fill[k]);
      lines += (fill_lengths[k] + 63) / 64;
    end
    if (lines != 512)
      fail($sformatf("testbench: round %0d fills %0d lines, the case needs 512", round, lines));
    wait_frame(fill[fill.size() - 1], REACH_ENDED, 5000);

    // A frame behind the full ring must wait at the port
    behind = shaped_frame($urandom_range(63, 0), short_header_shape(), 60, 0, 0);
    send(behind);
    accepted_before = mac_accept_cycle;
    for (int i = 0; i < 300 && failures == 0; i++) begin
      @(posedge core_clk);
      if (mac_accept_cycle != accepted_before)
        fail($sformatf("round %0d: a beat was accepted with 512 lines in the staging buffer and axi_wready low", round));
    end
    note($sformatf("round %0d: %0d frames of %0d lines held behind axi_wready for 300 cycles", round, fill.size() + 1,
                   lines + 3));

    axi_wready_percent = 100;
    wait_mac_idle(20000);
    settle(20000);
  endtask

  task automatic test_full_ring();
    fill_pools(32);
    axi_latency_min = 1;
    axi_latency_max = 40;
    full_ring_round(0, '{8192, 8192, 8192, 8192});
    full_ring_round(1, '{4096, 4096, 4096, 4096, 4096, 4096, 4096, 4096});
    full_ring_round(2, '{9216, 9216, 9216, 5120});
    full_ring_round(3, '{64, 9216, 1024, 9216, 64, 9216, 3904, 64});
  endtask

  // ---------------------------------------------------------------------------
  // Resets against a drifting host_clk
  // ---------------------------------------------------------------------------
  realtime core_edge_time = 0;
  realtime host_edge_time = 0;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  always @(posedge host_clk)
    host_edge_time = $realtime;

  // Distance from now to the nearest rising edge of either clock
  function automatic real edge_distance();
    real core_since;
    real host_since;
    real nearest;
    core_since = $realtime - core_edge_time;
    host_since = $realtime - host_edge_time;
    nearest = core_since;
    if (core_period - core_since < nearest)
      nearest = core_period - core_since;
    if (host_since < nearest)
      nearest = host_since;
    if (host_period - host_since < nearest)
      nearest = host_period - host_since;
    return nearest;
  endfunction

  task automatic clear_of_edges();
    while (edge_distance() < 0.01)
      #(0.005);
  endtask

  // Called at a host_clk edge. The reset is asserted at a phase after it and
  // released clear of both clocks.
  task automatic drift_reset(bit core, bit host, real phase);
    string kinds[3] = '{"core", "host", "both"};
    #(phase);
    clear_of_edges();
    note($sformatf("%s reset asserted %0.0f ps after a host_clk edge and %0.0f ps after a core_clk edge",
                   kinds[core ? (host ? 2 : 0) : 1], ($realtime - host_edge_time) * 1000.0,
                   ($realtime - core_edge_time) * 1000.0));
    if (core)
      core_rst_n = 0;
    if (host)
      host_rst_n = 0;
    #(reset_length);
    clear_of_edges();
    if (core && mac_queue.size() == 0)
      send(random_frame(1, 300, 10));
    if (host && model.host_queue.size() == 0 && u_host.offered == null) begin
      int pool;
      pool = $urandom_range(7, 0);
      model.queue_post(pool, model.take_host_page(pool));
    end
    if (core)
      core_rst_n = 1;
    if (host)
      host_rst_n = 1;
  endtask

  task automatic test_clock_drift();
    real phases[$];
    busy_settings();
    ack_delay_max = 30;
    stale_ack_percent = 10;
    duplicate_ack_percent = 10;
    early_credit_probe = 1;
    for (int i = 0; i < 16; i++)
      phases.push_back(host_period * (i + 0.5) / 16.0);
    phases.shuffle();
    note($sformatf("host_clk period %0.4f ns, core_clk period %0.4f ns, resets of %0.3f ns", host_period,
                   core_period, reset_length));
    traffic_on = 1;
    fork
      background_traffic(20, 2000);
      begin
        // Core, host and both, each at sixteen phases of host_clk, while the
        // drift moves every start against core_clk
        foreach (phases[i]) begin
          for (int kind = 0; kind < 3 && failures == 0; kind++) begin
            wait_cycles($urandom_range(400, 120));
            @(posedge host_clk);
            drift_reset(kind != 1, kind != 0, phases[i]);
          end
        end

        // In each host cycle of a page post crossing to the core, at a phase
        // that moves by an eighth of a cycle each time
        for (int k = 0; k < 8 && failures == 0; k++) begin
          for (int kind = 0; kind < 3 && failures == 0; kind++) begin
            wait_cycles($urandom_range(300, 100));
            for (int i = 0; i < 3; i++)
              model.queue_post(i, model.take_host_page(i));
            @(posedge host_clk);
            while (!(hlink_valid && hlink_ready) && failures == 0)
              @(posedge host_clk);
            repeat (k) @(posedge host_clk);
            drift_reset(kind != 1, kind != 0, host_period * (k + 0.5) / 8.0);
          end
        end
        wait_cycles(800);
        traffic_on = 0;
      end
    join
    wait_mac_idle(30000);
    calm_settings();
    settle(20000);
    check_credit_balance();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    string ordering;
    model = new();
    if ($value$plusargs("ordering=%s", ordering))
      model.revised_ordering = (ordering == "revised");
    core_rst_n = 0;
    host_rst_n = 0;
    scan_en = 0;
    scan_in = '0;

    // test_mode passes each reset port straight to its domain. It is high for
    // the first half of the power-up reset, where the port checks must hold.
    test_mode = 1;
    #(reset_length / 2.0);
    test_mode = 0;
    #(reset_length / 2.0 + 1.3);
    early_credit_probe = (test_name == "credits");
    host_rst_n = 1;
    #(2.1);
    core_rst_n = 1;

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "crc":        test_crc();
      "poison":     test_poison();
      "config":     test_config();
      "pool":       test_pool();
      "credits":    test_credits();
      "headers":    test_headers();
      "reset_core": test_reset_core();
      "reset_host": test_reset_host();
      "reset_both": test_reset_both();
      "mix_minimum":          test_mix_minimum();
      "config_mix":           test_config_mix();
      "config_burst":         test_config_burst();
      "config_runs":          test_config_runs();
      "slow_w":               test_slow_w();
      "full_ring":            test_full_ring();
      "random":     test_random();
      "wready_after_address": test_wready_after_address();
      "clock_drift":          test_clock_drift();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures == 0)
      finish_run();
    if (failures == 0 && goal_failure != "")
      fail(goal_failure);

    $display("run %s: %0d frames notified, %0d completed, %0d poisoned, %0d cancelled, %0d configuration responses, %0d bursts, %0d acknowledgments",
             test_name, model.notifications, model.completions, model.poisons, model.cancels, model.config_responses,
             model.bursts, model.acks_sent);
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    void'($value$plusargs("run_limit_ns=%d", run_limit_ns));
    #(run_limit_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, run_limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// ============================================================================
// kangra_axi_writer.sv : AXI4 write master for payload pages
// ============================================================================

module kangra_axi_writer
  import kangra_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         payload_valid,
  output logic         payload_ready,
  input  logic [511:0] payload_data,
  input  logic         payload_last,
  input  logic         payload_end,
  input  logic [5:0]   payload_tail,

  input  logic         plan_valid,
  output logic         plan_ready,
  input  logic         plan_empty,
  input  logic         plan_first,
  input  logic         plan_final,
  input  logic [6:0]   plan_beats,
  input  logic [13:0]  plan_length,
  input  logic [7:0]   plan_tag,
  input  logic [2:0]   plan_pool,
  input  logic [2:0]   plan_offset,

  output logic         take_valid,
  output logic [2:0]   take_pool,
  input  logic         take_available,
  input  logic [27:0]  take_page,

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

  output logic         burst_valid,
  output logic [7:0]   burst_tag,
  output logic         burst_last,
  output logic         empty_valid,
  output logic [7:0]   empty_tag,
  output logic         response_valid,
  output logic [7:0]   response_tag,
  output logic         response_error,
  output logic         map_write_valid,
  output logic [7:0]   map_write_tag,
  output logic [127:0] map_write_data
);

  localparam int PAGE_BEATS = 64;

  // ===========================================================================
  // Burst plans
  // ===========================================================================

  logic        head_valid;
  logic        head_empty;
  logic        head_first;
  logic        head_final;
  logic [6:0]  head_beats;
  logic [13:0] head_length;
  logic [7:0]  head_tag;
  logic [2:0]  head_pool;
  logic [2:0]  head_offset;

  logic        plan_skid_valid;
  logic        plan_skid_empty;
  logic        plan_skid_first;
  logic        plan_skid_final;
  logic [6:0]  plan_skid_beats;
  logic [13:0] plan_skid_length;
  logic [7:0]  plan_skid_tag;
  logic [2:0]  plan_skid_pool;
  logic [2:0]  plan_skid_offset;

  logic plan_push;
  logic head_load;
  logic head_fire;
  logic burst_fire;
  logic empty_fire;
  logic stock_ready;
  logic aw_skid_valid;

  // Plans arrive from the staging buffer across the die. The ready comes
  // from the skid register alone, so no compare here reaches back.
  assign plan_ready = !plan_skid_valid;
  assign plan_push  = plan_valid & plan_ready;
  assign burst_fire = head_valid & !head_empty & !aw_skid_valid & stock_ready;
  assign empty_fire = head_valid & head_empty;
  assign head_fire  = burst_fire | empty_fire;
  assign head_load  = !head_valid | head_fire;

  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid      <= 1'b0;
      plan_skid_valid <= 1'b0;
    end else begin
      if (head_load)
        head_valid <= plan_skid_valid | plan_push;
      plan_skid_valid <= plan_skid_valid ? !head_load : (plan_push & !head_load);
    end
  end

  always_ff @(posedge clock) begin
    if (!plan_skid_valid) begin
      plan_skid_empty  <= plan_empty;
      plan_skid_first  <= plan_first;
      plan_skid_final  <= plan_final;
      plan_skid_beats  <= plan_beats;
      plan_skid_length <= plan_length;
      plan_skid_tag    <= plan_tag;
      plan_skid_pool   <= plan_pool;
      plan_skid_offset <= plan_offset;
    end
    if (head_load) begin
      head_empty  <= plan_skid_valid ? plan_skid_empty  : plan_empty;
      head_first  <= plan_skid_valid ? plan_skid_first  : plan_first;
      head_final  <= plan_skid_valid ? plan_skid_final  : plan_final;
      head_beats  <= plan_skid_valid ? plan_skid_beats  : plan_beats;
      head_length <= plan_skid_valid ? plan_skid_length : plan_length;
      head_tag    <= plan_skid_valid ? plan_skid_tag    : plan_tag;
      head_pool   <= plan_skid_valid ? plan_skid_pool   : plan_pool;
      head_offset <= plan_skid_valid ? plan_skid_offset : plan_offset;
    end
  end

  // ===========================================================================
  // Page stock
  // ===========================================================================

  logic [POOL_COUNT-1:0]  stock_front_valid;
  logic [POOL_COUNT-1:0]  stock_back_valid;
  logic [27:0]            stock_front [POOL_COUNT];
  logic [2:0]             offer_pool;
  logic [2:0]             offer_next;
  logic [2:0]             reply_pool;
  logic [27:0]            stock_page;

  // Each pool keeps two pages here, so that a burst never waits on the
  // pools in its own cycle. A take is reported to its pool in the next
  // cycle, and the replacement can be used three cycles after the take. In
  // a cycle without a take, take_pool names the pool whose turn it is to
  // send a page that it owes.
  assign stock_ready = stock_front_valid[head_pool];
  assign stock_page  = stock_front[head_pool];

  // Turns go round the pools whose stock is short, so that a pool that
  // has just been refilled by the host passes its pages on at once.
  always_comb begin
    offer_next = offer_pool + 3'd1;
    for (int step = POOL_COUNT; step >= 1; step--) begin
      if (!(stock_front_valid[3'(offer_pool + 3'(step))] & stock_back_valid[3'(offer_pool + 3'(step))]))
        offer_next = offer_pool + 3'(step);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      take_valid <= 1'b0;
      offer_pool <= 3'd0;
    end else begin
      take_valid <= burst_fire;
      offer_pool <= offer_next;
    end
  end

  always_ff @(posedge clock) begin
    take_pool  <= burst_fire ? head_pool : offer_pool;
    reply_pool <= take_pool;
  end

  // Front and back per pool
  for (genvar pool = 0; pool < POOL_COUNT; pool++) begin : stock
    logic consume;
    logic fill;
    logic front_load;
    logic back_load;
    logic front_clock;
    logic back_clock;

    assign consume    = burst_fire & (head_pool == 3'(pool));
    assign fill       = take_available & (reply_pool == 3'(pool));
    assign front_load = consume ? (stock_back_valid[pool] | fill) : (fill & !stock_front_valid[pool]);
    assign back_load  = fill & (consume ? stock_back_valid[pool] : stock_front_valid[pool]);

    always_ff @(posedge clock) begin
      if (reset) begin
        stock_front_valid[pool] <= 1'b0;
        stock_back_valid[pool]  <= 1'b0;
      end else begin
        stock_front_valid[pool] <= consume ? (stock_back_valid[pool] | fill) : (stock_front_valid[pool] | fill);
        stock_back_valid[pool]  <= consume ? (stock_back_valid[pool] & fill)
                                           : (stock_back_valid[pool] | (fill & stock_front_valid[pool]));
      end
    end

    kangra_clock_gate u_front_gate (
      .clock       (clock),
      .enable      (front_load),
      .test_enable (test_enable),
      .gated_clock (front_clock)
    );

    kangra_clock_gate u_back_gate (
      .clock       (clock),
      .enable      (back_load),
      .test_enable (test_enable),
      .gated_clock (back_clock)
    );

    logic [27:0] front;
    logic [27:0] back;

    always_ff @(posedge front_clock) begin
      front <= (consume & stock_back_valid[pool]) ? back : take_page;
    end

    always_ff @(posedge back_clock) begin
      back <= take_page;
    end

    assign stock_front[pool] = front;
  end

  // Pages of the frame
  logic [1:0]  pages_taken;
  logic [27:0] frame_page [2];

  always_ff @(posedge clock) begin
    if (burst_fire) begin
      pages_taken <= head_first ? 2'd1 : pages_taken + 2'd1;
      if (head_first)
        frame_page[0] <= stock_page;
      else
        frame_page[1] <= stock_page;
    end
  end

  // ===========================================================================
  // Address channel
  // ===========================================================================

  logic [2:0]  aw_offset;
  logic [5:0]  aw_length;

  logic        aw_skid_last;
  logic [7:0]  aw_skid_tag;
  logic [27:0] aw_skid_page;
  logic [2:0]  aw_skid_offset;
  logic [5:0]  aw_skid_length;

  logic        aw_out_last;
  logic [27:0] aw_out_page;
  logic [2:0]  aw_out_offset;
  logic [5:0]  aw_out_length;
  logic        aw_out_load;

  assign aw_offset = head_first ? head_offset : 3'd0;
  assign aw_length = 6'(head_beats - 7'd1);

  // The output register waits on the raw ready, as AXI needs. A skid
  // register catches the burst planned in a stalled cycle and keeps the
  // raw ready away from the logic behind it.
  assign aw_out_load = !axi_awvalid | axi_awready;

  always_ff @(posedge clock) begin
    if (reset) begin
      axi_awvalid   <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      if (aw_out_load)
        axi_awvalid <= aw_skid_valid | burst_fire;
      aw_skid_valid <= aw_skid_valid ? !aw_out_load : (burst_fire & !aw_out_load);
    end
  end

  always_ff @(posedge clock) begin
    if (!aw_skid_valid) begin
      aw_skid_last   <= head_final;
      aw_skid_tag    <= head_tag;
      aw_skid_page   <= stock_page;
      aw_skid_offset <= aw_offset;
      aw_skid_length <= aw_length;
    end
    if (aw_out_load) begin
      aw_out_last   <= aw_skid_valid ? aw_skid_last : head_final;
      axi_awid      <= aw_skid_valid ? aw_skid_tag : head_tag;
      aw_out_page   <= aw_skid_valid ? aw_skid_page : stock_page;
      aw_out_offset <= aw_skid_valid ? aw_skid_offset : aw_offset;
    end
  end

  // The burst length and wlast are controls that must be known while the
  // port is idle, so they are reset and load only with a burst or a beat.
  always_ff @(posedge clock) begin
    if (reset)
      aw_out_length <= '0;
    else if (aw_out_load & (aw_skid_valid | burst_fire))
      aw_out_length <= aw_skid_valid ? aw_skid_length : aw_length;
  end

  assign axi_awaddr  = {24'd0, aw_out_page, 3'd0, aw_out_offset, 6'd0};
  assign axi_awlen   = {2'd0, aw_out_length};
  assign axi_awsize  = 3'b110;
  assign axi_awburst = 2'b01;

  // ===========================================================================
  // Data channel
  // ===========================================================================

  logic         w_skid_valid;
  logic         w_skid_last;
  logic [6:0]   w_skid_strobe;
  logic [511:0] w_skid_data;
  logic         w_out_load;
  logic [6:0]   w_next_strobe;
  logic         w_skid_clock;
  logic         w_out_clock;

  logic         w_open;
  logic [7:0]   w_lead;
  logic         payload_fire;
  logic [6:0]   strobe_count;

  // A burst's data may go ahead of its own address but never ahead of the
  // previous burst's address. The lead counts addresses planned less
  // bursts opened on the data channel, and a burst opens only while it is
  // not negative, so the data leads the addresses by one burst at most.
  assign payload_ready = !w_skid_valid & (w_open | !w_lead[7]);
  assign payload_fire  = payload_valid & payload_ready;
  assign strobe_count  = payload_last ? 7'(payload_tail) + 7'd1 : 7'd64;

  always_ff @(posedge clock) begin
    if (reset) begin
      w_open <= 1'b0;
      w_lead <= 8'd0;
    end else begin
      if (payload_fire)
        w_open <= !payload_end;
      w_lead <= w_lead + 8'(burst_fire) - 8'(payload_fire & !w_open);
    end
  end

  assign w_out_load    = !axi_wvalid | axi_wready;
  assign w_next_strobe = w_skid_valid ? w_skid_strobe : strobe_count;

  always_ff @(posedge clock) begin
    if (reset) begin
      axi_wvalid   <= 1'b0;
      w_skid_valid <= 1'b0;
    end else begin
      if (w_out_load)
        axi_wvalid <= w_skid_valid | payload_fire;
      w_skid_valid <= w_skid_valid ? !w_out_load : (payload_fire & !w_out_load);
    end
  end

  // Skid and output registers
  kangra_clock_gate u_skid_gate (
    .clock       (clock),
    .enable      (!w_skid_valid),
    .test_enable (test_enable),
    .gated_clock (w_skid_clock)
  );

  always_ff @(posedge w_skid_clock) begin
    w_skid_last   <= payload_end;
    w_skid_strobe <= strobe_count;
    w_skid_data   <= payload_data;
  end

  kangra_clock_gate u_out_gate (
    .clock       (clock),
    .enable      (w_out_load),
    .test_enable (test_enable),
    .gated_clock (w_out_clock)
  );

  always_ff @(posedge clock) begin
    if (reset)
      axi_wlast <= 1'b0;
    else if (w_out_load & (w_skid_valid | payload_fire))
      axi_wlast <= w_skid_valid ? w_skid_last : payload_end;
  end

  always_ff @(posedge w_out_clock) begin
    axi_wdata <= w_skid_valid ? w_skid_data : payload_data;
    for (int lane = 0; lane < 64; lane++)
      axi_wstrb[lane] <= 7'(lane) < w_next_strobe;
  end

  // ===========================================================================
  // Response channel
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      axi_bready     <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      axi_bready     <= 1'b1;
      response_valid <= axi_bvalid & axi_bready;
    end
  end

  always_ff @(posedge clock) begin
    response_tag   <= axi_bid;
    response_error <= axi_bresp != 2'b00;
  end

  // ===========================================================================
  // Tracker events
  // ===========================================================================

  logic        map_from_burst;
  logic        map_empty;
  logic [99:0] map_data;
  logic [1:0]  map_count;
  logic [27:0] map_page [3];

  always_ff @(posedge clock) begin
    if (reset)
      burst_valid <= 1'b0;
    else
      burst_valid <= axi_awvalid & axi_awready;
  end

  always_ff @(posedge clock) begin
    burst_tag  <= axi_awid;
    burst_last <= aw_out_last;
  end

  // The map is written when the final burst is planned, ahead of its
  // handshake. A frame without payload takes the same path, so the two
  // never meet on the map port.
  assign map_from_burst = burst_fire & head_final;

  // Map fields
  assign map_count   = head_first ? 2'd1 : pages_taken + 2'd1;
  assign map_page[0] = head_first ? stock_page : frame_page[0];
  assign map_page[1] = head_first ? 28'd0 : ((pages_taken == 2'd1) ? stock_page : frame_page[1]);
  assign map_page[2] = (!head_first && pages_taken == 2'd2) ? stock_page : 28'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      empty_valid     <= 1'b0;
      map_write_valid <= 1'b0;
    end else begin
      empty_valid     <= empty_fire;
      map_write_valid <= map_from_burst | empty_fire;
    end
  end

  // The map fields load in every cycle and are zeroed for a frame without
  // payload, which keeps the handshake out of their path.
  always_ff @(posedge clock) begin
    empty_tag     <= head_tag;
    map_empty     <= !map_from_burst;
    map_write_tag <= head_tag;
    map_data      <= {head_length, map_count, map_page[2], map_page[1], map_page[0]};
  end

  assign map_write_data = map_empty ? 128'd0 : {map_data, 28'd0};

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clock) disable iff (reset)
                   axi_wvalid |-> axi_wstrb[0] && ((axi_wstrb & (axi_wstrb + 64'd1)) == 64'd0));
  assert property (@(posedge clock) disable iff (reset)
                   axi_awvalid |-> 7'(aw_out_offset) + 7'(aw_out_length) < 7'(PAGE_BEATS));
  assert property (@(posedge clock) disable iff (reset) burst_fire & !head_first |-> pages_taken < 2'd3);
  assert property (@(posedge clock) disable iff (reset) burst_fire |-> head_beats != 7'd0);
  assert property (@(posedge clock) disable iff (reset) empty_fire |-> head_first && head_final);
  assert property (@(posedge clock) disable iff (reset) w_lead[7] |-> w_lead == 8'hff);
  assert property (@(posedge clock) disable iff (reset) payload_fire & payload_last |-> payload_end);
  assert property (@(posedge clock) disable iff (reset)
                   take_available |-> !(stock_back_valid[reply_pool] & !(burst_fire & head_pool == reply_pool)));

endmodule

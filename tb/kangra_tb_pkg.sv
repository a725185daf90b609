// ============================================================================
// kangra_tb_pkg.sv : testbench settings, frames and header parsing
// ============================================================================

`timescale 1ns/1ps

package kangra_tb_pkg;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  longint core_cycle    = 0;
  int     failures      = 0;
  bit     core_in_reset = 1;

  function automatic void fail(string message);
    failures++;
    if (failures <= 4)
      $display("BENCH FAIL: %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Shared between the models
  // ---------------------------------------------------------------------------
  typedef class tb_frame;

  tb_frame      mac_queue[$];
  bit           mac_busy          = 0;
  bit           mac_measure       = 0;
  longint       mac_offered       = 0;
  longint       mac_accepted      = 0;
  longint       mac_accept_cycle  = 0;
  logic [511:0] device_memory[longint];
  int           axi_outstanding   = 0;
  int           acks_waiting      = 0;
  longint       credits_lost      = 0;
  longint       ntf_last_transfer = 0;

  // ---------------------------------------------------------------------------
  // Traffic settings, changed by the tests
  // ---------------------------------------------------------------------------
  // MAC
  int mac_bubble_percent    = 0;
  int mac_gap_min           = 0;
  int mac_gap_max           = 0;

  // Device memory
  int axi_awready_percent   = 100;
  int axi_wready_percent    = 100;
  int axi_latency_min       = 4;
  int axi_latency_max       = 20;
  bit axi_reorder           = 0;
  int axi_error_percent     = 0;
  bit axi_wready_on_address = 0;

  // Notification consumer
  int ntf_ready_percent     = 100;
  bit ntf_ready_hold_low    = 0;
  int credit_budget[8]      = '{default: 32};
  int credit_percent        = 100;
  bit early_credit_probe    = 0;
  int ack_delay_min         = 2;
  int ack_delay_max         = 40;
  int duplicate_ack_percent = 0;
  int stale_ack_percent     = 0;

  // Host
  int host_valid_percent    = 100;
  int host_pages_target[8]  = '{default: 0};
  int host_junk_percent     = 0;

  // ---------------------------------------------------------------------------
  // Frame
  // ---------------------------------------------------------------------------
  class tb_frame;
    int          serial;
    byte unsigned data[$];
    bit [5:0]    queue;
    bit          is_config;
    bit          crc_error;
    int          gap;

    // Taken at the first beat
    int          pool;
    int          group;
    int          offset;
    int          length;
    bit          overlength;
    int          header_length;
    int          payload_length;
    int          header_beat;
    int          bursts_expected;
    int          epoch;
    int          invisible_mark;

    // Port events
    longint      header_cycle;
    longint      last_cycle;
    bit          ended;

    // Observed at the outputs
    int          tag;
    int          generation;
    bit          tag_known;
    bit          notified;
    bit          notify_done;
    longint      notify_cycle;
    int          latency;
    bit          completed;
    bit          poisoned;
    bit          acknowledged;
    bit          ack_uncertain;
    bit          cancelled;
    bit          must_cancel;
    bit          must_notify;
    longint      poison_cycle;
    longint      complete_cycle;
    int          bursts_issued;
    int          responses;
    bit          response_error;
    bit          writes_done;
    int          pages[$];

    function new();
      serial = 0;
      queue = 0;
      is_config = 0;
      crc_error = 0;
      gap = 0;
      pool = 0;
      group = 0;
      offset = 0;
      length = 0;
      overlength = 0;
      header_length = 0;
      payload_length = 0;
      header_beat = 0;
      bursts_expected = 0;
      epoch = 0;
      invisible_mark = 0;
      header_cycle = 0;
      last_cycle = 0;
      ended = 0;
      tag = -1;
      generation = -1;
      tag_known = 0;
      notified = 0;
      notify_done = 0;
      notify_cycle = 0;
      latency = -1;
      completed = 0;
      poisoned = 0;
      acknowledged = 0;
      ack_uncertain = 0;
      cancelled = 0;
      must_cancel = 0;
      must_notify = 0;
      poison_cycle = 0;
      complete_cycle = 0;
      bursts_issued = 0;
      responses = 0;
      response_error = 0;
      writes_done = 0;
    endfunction

    function int beats();
      return (data.size() + 63) / 64;
    endfunction

    function bit error();
      return crc_error || overlength;
    endfunction

    // Payload regions: the first starts at the pool offset, later ones at 0
    function int region_start(int region);
      if (region == 0)
        return 0;
      return (4096 - offset) + (region - 1) * 4096;
    endfunction

    function int region_bytes(int region);
      int start;
      int room;
      start = region_start(region);
      room = (region == 0) ? 4096 - offset : 4096;
      if (payload_length - start < room)
        return payload_length - start;
      return room;
    endfunction

    function int region_offset(int region);
      return (region == 0) ? offset : 0;
    endfunction

    function string describe();
      string text;
      text = $sformatf("frame %0d (queue %0d pool %0d group %0d, %0d bytes, header %0d, payload %0d",
                       serial, queue, pool, group, length, header_length, payload_length);
      if (crc_error)
        text = {text, ", CRC error"};
      if (overlength)
        text = {text, ", over length"};
      if (tag_known)
        text = {text, $sformatf(", tag %0d", tag)};
      return {text, ")"};
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Write burst at the device memory
  // ---------------------------------------------------------------------------
  class tb_burst;
    tb_frame     frame;
    int          region;
    int          id;
    logic [63:0] address;
    int          beats;
    int          beats_seen;
    longint      address_cycle;
    longint      due_cycle;
    int          response;

    function new();
      frame = null;
      region = 0;
      id = 0;
      address = 0;
      beats = 0;
      beats_seen = 0;
      address_cycle = 0;
      due_cycle = 0;
      response = 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Header shapes
  // ---------------------------------------------------------------------------
  localparam int L3_OTHER     = 0;
  localparam int L3_IPV4      = 1;
  localparam int L3_IPV6      = 2;
  localparam int L3_IPV4_BAD  = 3;

  localparam int L4_OTHER     = 0;
  localparam int L4_TCP       = 1;
  localparam int L4_UDP       = 2;

  localparam int FRAGMENT_NONE   = 0;
  localparam int FRAGMENT_OFFSET = 1;
  localparam int FRAGMENT_MORE   = 2;

  typedef struct {
    int vlans;
    int l3;
    int ihl;
    int fragment;
    int l4;
    int tcp_offset;
    int payload;
  } shape_t;

  function automatic shape_t random_shape(int payload);
    shape_t shape;
    int pick;
    shape.vlans = $urandom_range(2, 0);
    pick = $urandom_range(9, 0);
    shape.l3 = (pick < 5) ? L3_IPV4 : (pick < 8) ? L3_IPV6 : (pick < 9) ? L3_OTHER : L3_IPV4_BAD;
    shape.ihl = ($urandom_range(3, 0) == 0) ? $urandom_range(15, 6) : 5;
    pick = $urandom_range(9, 0);
    shape.fragment = (pick < 8) ? FRAGMENT_NONE : (pick < 9) ? FRAGMENT_OFFSET : FRAGMENT_MORE;
    pick = $urandom_range(9, 0);
    shape.l4 = (pick < 5) ? L4_TCP : (pick < 8) ? L4_UDP : L4_OTHER;
    shape.tcp_offset = ($urandom_range(2, 0) == 0) ? $urandom_range(15, 6) : 5;
    shape.payload = payload;
    return shape;
  endfunction

  // IPv4 and TCP without options, 54 bytes
  function automatic shape_t short_header_shape();
    shape_t shape;
    shape = random_shape(0);
    shape.vlans = 0;
    shape.l3 = L3_IPV4;
    shape.ihl = 5;
    shape.fragment = FRAGMENT_NONE;
    shape.l4 = L4_TCP;
    shape.tcp_offset = 5;
    return shape;
  endfunction

  // Two VLAN tags, IPv4 with 40 bytes of options and TCP, 102 bytes
  function automatic shape_t long_header_shape();
    shape_t shape;
    shape = short_header_shape();
    shape.vlans = 2;
    shape.ihl = 15;
    return shape;
  endfunction

  function automatic void push16(ref byte unsigned data[$], input int value);
    data.push_back(8'((value >> 8) & 255));
    data.push_back(8'(value & 255));
  endfunction

  function automatic void push_random(ref byte unsigned data[$], input int count);
    for (int i = 0; i < count; i++)
      data.push_back(8'($urandom));
  endfunction

  // The serial number goes into the destination address so that every frame
  // can be told apart by its header bytes.
  function automatic void build_frame(tb_frame frame, shape_t shape);
    byte unsigned data[$];
    int protocol;
    int ethertype;
    int other_types[4] = '{16'h0806, 16'h88CC, 16'h9000, 16'h8847};

    push16(data, (frame.serial >> 16) & 16'hFFFF);
    push16(data, frame.serial & 16'hFFFF);
    push16(data, 16'h02A5);
    push_random(data, 6);

    for (int v = 0; v < shape.vlans; v++) begin
      push16(data, ($urandom_range(1, 0) == 1) ? 16'h88A8 : 16'h8100);
      push16(data, $urandom & 16'h0FFF);
    end

    case (shape.l3)
      L3_IPV4, L3_IPV4_BAD: ethertype = 16'h0800;
      L3_IPV6:              ethertype = 16'h86DD;
      default:              ethertype = other_types[$urandom_range(3, 0)];
    endcase
    push16(data, ethertype);

    protocol = (shape.l4 == L4_TCP) ? 6 : (shape.l4 == L4_UDP) ? 17 :
               (($urandom_range(1, 0) == 1) ? 1 : 47);

    if (shape.l3 == L3_IPV4 || shape.l3 == L3_IPV4_BAD) begin
      int ihl;
      int fragment;
      ihl = (shape.l3 == L3_IPV4_BAD) ? $urandom_range(4, 0) : shape.ihl;
      data.push_back(8'(8'h40 | ihl));
      data.push_back(8'($urandom));
      push16(data, $urandom & 16'hFFFF);
      push16(data, $urandom & 16'hFFFF);
      case (shape.fragment)
        FRAGMENT_OFFSET: fragment = $urandom_range(16'h1FFF, 1) | (($urandom_range(1, 0) == 1) ? 16'h2000 : 0);
        FRAGMENT_MORE:   fragment = 16'h2000;
        default:         fragment = ($urandom_range(1, 0) == 1) ? 16'h4000 : 0;
      endcase
      push16(data, fragment);
      data.push_back(8'd64);
      data.push_back(8'(protocol));
      push_random(data, 10);
      if (shape.l3 == L3_IPV4)
        push_random(data, (shape.ihl - 5) * 4);
    end else if (shape.l3 == L3_IPV6) begin
      push16(data, 16'h6000 | ($urandom & 16'h0FFF));
      push16(data, $urandom & 16'hFFFF);
      push16(data, $urandom & 16'hFFFF);
      data.push_back(8'(protocol));
      data.push_back(8'd64);
      push_random(data, 32);
    end

    if (shape.l3 != L3_OTHER) begin
      if (shape.l4 == L4_TCP) begin
        push_random(data, 12);
        data.push_back(8'((shape.tcp_offset << 4) | ($urandom & 1)));
        push_random(data, 7);
        if (shape.tcp_offset > 5)
          push_random(data, (shape.tcp_offset - 5) * 4);
      end else if (shape.l4 == L4_UDP) begin
        push_random(data, 8);
      end
    end

    push_random(data, shape.payload);
    frame.data = data;
  endfunction

  // Frames shorter than a header, down to one byte
  function automatic void build_runt(tb_frame frame, int length);
    byte unsigned data[$];
    data.push_back(8'(frame.serial));
    data.push_back(8'(frame.serial >> 8));
    push_random(data, length - 2);
    while (data.size() > length)
      void'(data.pop_back());
    frame.data = data;
  endfunction

  // ---------------------------------------------------------------------------
  // Header length
  // ---------------------------------------------------------------------------
  // A field that lies beyond the frame end makes the whole frame the header,
  // which the final limit to the frame length also gives.
  function automatic int parse_header_length(const ref byte unsigned data[$], input int length);
    int end_of_header;
    int offset;
    int ethertype;
    int protocol;
    int l4;

    if (length < 14)
      return length;

    offset = 14;
    ethertype = {data[12], data[13]};
    for (int v = 0; v < 2; v++) begin
      if (ethertype == 16'h8100 || ethertype == 16'h88A8) begin
        offset += 4;
        if (offset > length)
          return length;
        ethertype = {data[offset - 2], data[offset - 1]};
      end
    end

    end_of_header = offset;
    protocol = -1;
    l4 = 0;
    if (ethertype == 16'h0800) begin
      int ihl;
      if (offset >= length)
        return length;
      ihl = data[offset] & 15;
      if (ihl >= 5) begin
        end_of_header = offset + ihl * 4;
        l4 = end_of_header;
        if (end_of_header <= length && ({data[offset + 6], data[offset + 7]} & 16'h3FFF) == 0)
          protocol = data[offset + 9];
      end
    end else if (ethertype == 16'h86DD) begin
      end_of_header = offset + 40;
      l4 = end_of_header;
      if (end_of_header <= length)
        protocol = data[offset + 6];
    end

    if (protocol == 6) begin
      if (l4 + 13 > length)
        return (length < 128) ? length : 128;
      if ((data[l4 + 12] >> 4) >= 5)
        end_of_header = l4 + (data[l4 + 12] >> 4) * 4;
    end else if (protocol == 17) begin
      end_of_header = l4 + 8;
    end

    if (end_of_header > 128)
      end_of_header = 128;
    if (end_of_header > length)
      end_of_header = length;
    return end_of_header;
  endfunction

  // ---------------------------------------------------------------------------
  // Host link words
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] post_word(int pool, int page);
    logic [63:0] word;
    word = '0;
    word[63:62] = 2'b01;
    word[58:56] = 3'(pool);
    word[27:0] = 28'(page);
    return word;
  endfunction

  function automatic logic [63:0] ack_word(int tag, int generation);
    logic [63:0] word;
    word = '0;
    word[63:62] = 2'b10;
    word[15:8] = 8'(tag);
    word[19:16] = 4'(generation);
    return word;
  endfunction

  // Page numbers are unique per pool and spread over the whole field
  function automatic int page_number(int pool, int index);
    return ((index & 1) << 27) | (pool << 24) | ((index * 37) & 20'hFFFFF) | (((index >> 1) & 7) << 20);
  endfunction

endpackage

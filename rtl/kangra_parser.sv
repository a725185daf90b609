// ============================================================================
// kangra_parser.sv : L2 to L4 header parser and split offset
// ============================================================================

module kangra_parser
  import kangra_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         alloc_valid,
  input  logic [7:0]   alloc_tag,
  input  logic [3:0]   alloc_generation,
  input  logic [7:0]   alloc_slot,
  input  logic [2:0]   alloc_group,
  input  logic [2:0]   alloc_pool,
  input  logic [5:0]   alloc_queue,

  input  logic         next_beat_load,
  input  logic [511:0] next_beat_data,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [7:0]   beat_index,
  input  logic [7:0]   status_length,

  output logic         header_valid,
  output logic [7:0]   header_tag,
  output logic [3:0]   header_generation,
  output logic [7:0]   header_slot,
  output logic [2:0]   header_group,
  output logic [2:0]   header_pool,
  output logic [5:0]   header_queue,
  output logic [7:0]   header_length
);

  localparam logic [15:0] ETHERTYPE_VLAN  = 16'h8100;
  localparam logic [15:0] ETHERTYPE_QINQ  = 16'h88a8;
  localparam logic [15:0] ETHERTYPE_IPV4  = 16'h0800;
  localparam logic [15:0] ETHERTYPE_IPV6  = 16'h86dd;
  localparam logic [7:0]  PROTOCOL_TCP    = 8'd6;
  localparam logic [7:0]  PROTOCOL_UDP    = 8'd17;
  localparam logic [7:0]  NO_LIMIT        = 8'(MAX_HEADER_BYTES);

  logic [63:0][7:0] next_byte;

  assign next_byte = next_beat_data;

  // ===========================================================================
  // Local reset
  // ===========================================================================

  // The core reset is registered here, so that its fanout inside the unit
  // starts from a flop of its own.
  logic local_reset;

  always_ff @(posedge clock) begin
    local_reset <= reset;
  end

  // ===========================================================================
  // Stage 0: decode beside the port register
  // ===========================================================================

  // The decode reads the beat in the ingress port register and is loaded
  // together with the ingress stage-1 register, so it stays beside the beat
  // that it describes, also while a first beat waits for its allocation.
  //
  // Every header end is 14 plus a multiple of 4 bytes, so ends are kept as a
  // count of words w, with the end at 4w + 2. The TCP data offset sits 12
  // bytes into L4, at byte 26 + 4k for an L4 start of 14 + 4k, so it is in
  // the first beat for k up to 9 and in the second for k from 10 to 17.

  logic [2:0]       vlan_case;
  logic [2:0][4:0]  case_end_words;
  logic [2:0]       case_tcp;
  logic [2:0]       case_late;
  logic [2:0][2:0]  case_lane;
  logic [2:0][3:0]  case_words;

  assign vlan_case[0] = !(({next_byte[12], next_byte[13]} == ETHERTYPE_VLAN) | ({next_byte[12], next_byte[13]} == ETHERTYPE_QINQ));
  assign vlan_case[2] = !vlan_case[0] & (({next_byte[16], next_byte[17]} == ETHERTYPE_VLAN) | ({next_byte[16], next_byte[17]} == ETHERTYPE_QINQ));
  assign vlan_case[1] = !vlan_case[0] & !vlan_case[2];

  for (genvar tags = 0; tags < 3; tags++) begin : g_case
    localparam int L3       = 14 + 4 * tags;
    localparam int L3_WORDS = 3 + tags;

    logic [15:0] ethertype;
    logic [3:0]  ihl;
    logic        is_ipv4;
    logic        is_ipv6;
    logic        unfragmented;
    logic        l4_ipv4;
    logic        is_tcp;
    logic        is_udp;
    logic [4:0]  l3_words;
    logic [4:0]  l4_word;
    logic [3:0]  early_words;

    assign ethertype    = {next_byte[L3-2], next_byte[L3-1]};
    assign ihl          = next_byte[L3][3:0];
    assign is_ipv4      = (ethertype == ETHERTYPE_IPV4) & (ihl >= 4'd5);
    assign is_ipv6      = ethertype == ETHERTYPE_IPV6;
    assign unfragmented = (next_byte[L3+6][5:0] == 6'd0) & (next_byte[L3+7] == 8'd0);
    assign l4_ipv4      = is_ipv4 & unfragmented;
    assign is_tcp       = (l4_ipv4 & (next_byte[L3+9] == PROTOCOL_TCP)) | (is_ipv6 & (next_byte[L3+6] == PROTOCOL_TCP));
    assign is_udp       = (l4_ipv4 & (next_byte[L3+9] == PROTOCOL_UDP)) | (is_ipv6 & (next_byte[L3+6] == PROTOCOL_UDP));

    always_comb begin
      l3_words = 5'd0;
      if (is_ipv4)
        l3_words = {1'b0, ihl};
      if (is_ipv6)
        l3_words = 5'd10;
    end

    // UDP adds two words
    assign case_end_words[tags] = l3_words + (is_udp ? 5'(L3_WORDS + 2) : 5'(L3_WORDS));
    assign case_tcp[tags]       = is_tcp;

    // L4 start in words past byte 14 (k above)
    assign l4_word         = is_ipv6 ? 5'(tags + 10) : 5'(tags) + {1'b0, ihl};
    assign case_late[tags] = is_tcp & (l4_word >= 5'd10);
    assign case_lane[tags] = 3'(l4_word - 5'd10);

    // Data offset in the first beat, selected by the IHL alone
    always_comb begin
      early_words = 4'd0;
      for (int length = 5; length <= 9 - tags; length++) begin
        if (ihl == 4'(length))
          early_words = next_byte[26 + 4 * (tags + length)][7:4];
      end
    end

    assign case_words[tags] = (is_tcp & (early_words >= 4'd5)) ? early_words : 4'd0;
  end

  logic [4:0] select_end_words;
  logic       select_tcp;
  logic       select_late;
  logic [2:0] select_lane;
  logic [3:0] select_words;

  always_comb begin
    select_end_words = '0;
    select_tcp       = 1'b0;
    select_late      = 1'b0;
    select_lane      = '0;
    select_words     = '0;
    for (int tags = 0; tags < 3; tags++) begin
      if (vlan_case[tags]) begin
        select_end_words = select_end_words | case_end_words[tags];
        select_tcp       = select_tcp | case_tcp[tags];
        select_late      = select_late | case_late[tags];
        select_lane      = select_lane | case_lane[tags];
        select_words     = select_words | case_words[tags];
      end
    end
  end

  // Data offset of a late TCP header, read from the second beat at the lane
  // that the first beat's decode left in the register.
  logic [4:0] decode_end_words;
  logic       decode_tcp;
  logic       decode_late;
  logic [2:0] decode_lane;
  logic [3:0] decode_words;
  logic [3:0] decode_late_words;
  logic [3:0] late_nibble;

  assign late_nibble = next_byte[2 + 4 * decode_lane][7:4];

  always_ff @(posedge clock) begin
    if (next_beat_load) begin
      decode_end_words  <= select_end_words;
      decode_tcp        <= select_tcp;
      decode_late       <= select_late;
      decode_lane       <= select_lane;
      decode_words      <= select_words;
      decode_late_words <= (late_nibble >= 4'd5) ? late_nibble : 4'd0;
    end
  end

  // ===========================================================================
  // Stage 1: header length and result
  // ===========================================================================

  logic       first_beat;
  logic       second_beat;
  logic       pending;
  logic [4:0] frame_end_words;
  logic       frame_tcp;
  logic       frame_late;
  logic [3:0] frame_words;

  assign first_beat  = beat_valid & beat_first;
  assign second_beat = beat_valid & (beat_index == 8'd1);

  always_ff @(posedge clock) begin
    if (first_beat) begin
      frame_end_words <= decode_end_words;
      frame_tcp       <= decode_tcp;
      frame_late      <= decode_late;
      frame_words     <= decode_words;
    end
  end

  logic [4:0] end_words;
  logic       tcp;
  logic [3:0] data_words;
  logic [5:0] total_words;
  logic [7:0] header_end;
  logic [7:0] options_end;
  logic [7:0] length_limit;
  logic       options_outside;
  logic       truncated;
  logic       first_done;
  logic       done;
  logic [7:0] length;

  always_comb begin
    if (beat_first) begin
      end_words  = decode_end_words;
      tcp        = decode_tcp;
      data_words = decode_words;
    end else begin
      end_words  = frame_end_words;
      tcp        = frame_tcp;
      data_words = frame_late ? decode_late_words : frame_words;
    end
  end

  // A frame that ends in this beat limits the header to its own length, and
  // a TCP header whose data offset lies past that end is cut there too.
  assign length_limit    = beat_last ? status_length : NO_LIMIT;
  assign total_words     = {1'b0, end_words} + {2'b00, data_words};
  assign header_end      = {total_words, 2'b10};
  assign options_end     = {1'b0, end_words + 5'd3, 2'b10};
  assign options_outside = tcp & (length_limit <= options_end);
  assign truncated       = options_outside | (header_end > length_limit);
  assign length          = truncated ? length_limit : header_end;

  // Without the frame end in the first beat, a header past byte 64 waits for
  // the second beat, which gives the frame length or shows it is longer.
  assign first_done = first_beat & (beat_last | (!decode_late & (total_words <= 6'd15)));
  assign done       = first_done | (second_beat & pending);

  // The result runs from the west strip to the egress scheduler in the
  // column, so it leaves straight from these registers. Gated clocks hold the
  // fields, which keeps hold paths from looping back across that distance.
  logic length_clock;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      pending      <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      pending      <= (first_beat & !first_done) | (pending & !second_beat);
      header_valid <= done;
    end
  end

  kangra_clock_gate u_length_gate (
    .clock       (clock),
    .enable      (done),
    .test_enable (test_enable),
    .gated_clock (length_clock)
  );

  always_ff @(posedge length_clock) begin
    header_length <= length;
  end

  // The next frame's allocation can arrive in the cycle in which this frame's
  // result is presented, and it takes effect only at the end of that cycle.
  logic alloc_clock;

  kangra_clock_gate u_alloc_gate (
    .clock       (clock),
    .enable      (alloc_valid),
    .test_enable (test_enable),
    .gated_clock (alloc_clock)
  );

  always_ff @(posedge alloc_clock) begin
    header_tag        <= alloc_tag;
    header_generation <= alloc_generation;
    header_slot       <= alloc_slot;
    header_group      <= alloc_group;
    header_pool       <= alloc_pool;
    header_queue      <= alloc_queue;
  end

endmodule

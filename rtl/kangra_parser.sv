// ============================================================================
// kangra_parser.sv : L2 to L4 header parser and split offset
// ============================================================================

module kangra_parser
  import kangra_pkg::*;
(
  input  logic         clock,
  input  logic         reset,

  input  logic         alloc_valid,
  input  logic [7:0]   alloc_tag,
  input  logic [3:0]   alloc_generation,
  input  logic [7:0]   alloc_slot,
  input  logic [2:0]   alloc_group,
  input  logic [2:0]   alloc_pool,
  input  logic [5:0]   alloc_queue,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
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

  logic [63:0][7:0] beat_byte;

  assign beat_byte = beat_data;

  // ===========================================================================
  // Stage 1, first beat: one decoder per count of VLAN tags
  // ===========================================================================

  // Every header end is 14 plus a multiple of 4 bytes. The TCP data offset
  // sits 12 bytes into L4, at byte 26 + 4k for an L4 start of 14 + 4k, so it
  // is in the first beat for k up to 9 and in the second for k from 10 to 17.

  logic [2:0]       vlan_case;
  logic [2:0][7:0]  case_end;
  logic [2:0]       case_tcp;
  logic [2:0]       case_late;
  logic [2:0][2:0]  case_lane;
  logic [2:0][3:0]  case_words;

  assign vlan_case[0] = !(({beat_byte[12], beat_byte[13]} == ETHERTYPE_VLAN) | ({beat_byte[12], beat_byte[13]} == ETHERTYPE_QINQ));
  assign vlan_case[2] = !vlan_case[0] & (({beat_byte[16], beat_byte[17]} == ETHERTYPE_VLAN) | ({beat_byte[16], beat_byte[17]} == ETHERTYPE_QINQ));
  assign vlan_case[1] = !vlan_case[0] & !vlan_case[2];

  for (genvar tags = 0; tags < 3; tags++) begin : g_case
    localparam int L3 = 14 + 4 * tags;

    logic [15:0] ethertype;
    logic [3:0]  ihl;
    logic        is_ipv4;
    logic        is_ipv6;
    logic        unfragmented;
    logic        l4_ipv4;
    logic        is_tcp;
    logic        is_udp;
    logic [7:0]  l3_end;
    logic [4:0]  l4_word;
    logic [3:0]  early_words;

    assign ethertype    = {beat_byte[L3-2], beat_byte[L3-1]};
    assign ihl          = beat_byte[L3][3:0];
    assign is_ipv4      = (ethertype == ETHERTYPE_IPV4) & (ihl >= 4'd5);
    assign is_ipv6      = ethertype == ETHERTYPE_IPV6;
    assign unfragmented = (beat_byte[L3+6][5:0] == 6'd0) & (beat_byte[L3+7] == 8'd0);
    assign l4_ipv4      = is_ipv4 & unfragmented;
    assign is_tcp       = (l4_ipv4 & (beat_byte[L3+9] == PROTOCOL_TCP)) | (is_ipv6 & (beat_byte[L3+6] == PROTOCOL_TCP));
    assign is_udp       = (l4_ipv4 & (beat_byte[L3+9] == PROTOCOL_UDP)) | (is_ipv6 & (beat_byte[L3+6] == PROTOCOL_UDP));

    always_comb begin
      l3_end = 8'(L3);
      if (is_ipv4)
        l3_end = 8'(L3) + {2'b00, ihl, 2'b00};
      if (is_ipv6)
        l3_end = 8'(L3 + 40);
    end

    assign case_end[tags] = is_udp ? l3_end + 8'd8 : l3_end;
    assign case_tcp[tags] = is_tcp;

    // L4 start in 4-byte words past byte 14 (k above)
    assign l4_word         = is_ipv6 ? 5'(tags + 10) : 5'(tags) + {1'b0, ihl};
    assign case_late[tags] = is_tcp & (l4_word >= 5'd10);
    assign case_lane[tags] = 3'(l4_word - 5'd10);

    // Data offset in the first beat, selected by the IHL alone
    always_comb begin
      early_words = 4'd0;
      for (int length = 5; length <= 9 - tags; length++) begin
        if (ihl == 4'(length))
          early_words = beat_byte[26 + 4 * (tags + length)][7:4];
      end
    end

    assign case_words[tags] = (is_tcp & (early_words >= 4'd5)) ? early_words : 4'd0;
  end

  // ===========================================================================
  // Stage 1 registers
  // ===========================================================================

  logic [7:0] select_end;
  logic       select_tcp;
  logic       select_late;
  logic [2:0] select_lane;
  logic [3:0] select_words;

  always_comb begin
    select_end   = '0;
    select_tcp   = 1'b0;
    select_late  = 1'b0;
    select_lane  = '0;
    select_words = '0;
    for (int tags = 0; tags < 3; tags++) begin
      if (vlan_case[tags]) begin
        select_end   = select_end | case_end[tags];
        select_tcp   = select_tcp | case_tcp[tags];
        select_late  = select_late | case_late[tags];
        select_lane  = select_lane | case_lane[tags];
        select_words = select_words | case_words[tags];
      end
    end
  end

  logic       first_beat;
  logic       second_beat;
  logic [7:0] frame_end;
  logic       frame_tcp;
  logic       frame_late;
  logic [2:0] frame_lane;
  logic       frame_short;
  logic [3:0] data_words;
  logic [7:0] length_limit;
  logic [3:0] late_nibble;
  logic [3:0] late_words;
  logic [7:0] beat_limit;

  assign first_beat  = beat_valid & beat_first;
  assign second_beat = beat_valid & (beat_index == 8'd1);

  // A frame that ends in this beat limits the header to its own length.
  assign beat_limit = beat_last ? status_length : NO_LIMIT;

  assign late_nibble = beat_byte[2 + 4 * frame_lane][7:4];
  assign late_words  = (late_nibble >= 4'd5) ? late_nibble : 4'd0;

  always_ff @(posedge clock) begin
    if (first_beat) begin
      frame_end         <= select_end;
      frame_tcp         <= select_tcp;
      frame_late        <= select_late;
      frame_lane        <= select_lane;
      frame_short       <= beat_last;
      data_words        <= select_words;
      length_limit      <= beat_limit;
    end else if (second_beat) begin
      if (frame_late)
        data_words      <= late_words;
      length_limit      <= beat_limit;
    end
  end

  // The next frame's allocation can arrive in the cycle that resolves this one.
  logic [7:0] frame_tag;
  logic [3:0] frame_generation;
  logic [7:0] frame_slot;
  logic [2:0] frame_group;
  logic [2:0] frame_pool;
  logic [5:0] frame_queue;

  always_ff @(posedge clock) begin
    if (alloc_valid) begin
      frame_tag        <= alloc_tag;
      frame_generation <= alloc_generation;
      frame_slot       <= alloc_slot;
      frame_group      <= alloc_group;
      frame_pool       <= alloc_pool;
      frame_queue      <= alloc_queue;
    end
  end

  // ===========================================================================
  // Stage 2: header length
  // ===========================================================================

  logic       first_ready;
  logic       second_ready;
  logic       pending;
  logic [7:0] header_end;
  logic       options_outside;
  logic       truncated;
  logic       first_done;
  logic       done;

  assign header_end      = frame_end + {2'b00, data_words, 2'b00};
  assign options_outside = frame_tcp & (length_limit <= frame_end + 8'd12);
  assign truncated       = options_outside | (header_end > length_limit);

  // Without the frame end in the first beat, a header past byte 64 waits for
  // the second beat, which gives the frame length or shows it is longer.
  assign first_done = first_ready & (frame_short | (!frame_late & (header_end <= 8'd64)));
  assign done       = first_done | (second_ready & pending);

  always_ff @(posedge clock) begin
    if (reset) begin
      first_ready  <= 1'b0;
      second_ready <= 1'b0;
      pending      <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      first_ready  <= first_beat;
      second_ready <= second_beat;
      pending      <= (first_ready & !first_done) | (pending & !second_ready);
      header_valid <= done;
    end
  end

  always_ff @(posedge clock) begin
    if (done) begin
      header_tag        <= frame_tag;
      header_generation <= frame_generation;
      header_slot       <= frame_slot;
      header_group      <= frame_group;
      header_pool       <= frame_pool;
      header_queue      <= frame_queue;
      header_length     <= truncated ? length_limit : header_end;
    end
  end

endmodule

// ============================================================================
// kangra_tracker.sv : frame tracker with fragment maps
// ============================================================================

module kangra_tracker
  import kangra_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 144
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,

  // Allocation and frame status from ingress
  input  logic         alloc_valid,
  input  logic [7:0]   alloc_tag,
  input  logic [3:0]   alloc_generation,
  input  logic [2:0]   alloc_group,
  input  logic [2:0]   alloc_pool,
  input  logic         status_valid,
  input  logic [7:0]   status_tag,
  input  logic         status_error,

  // Write master
  input  logic         burst_valid,
  input  logic [7:0]   burst_tag,
  input  logic         burst_last,
  input  logic         empty_valid,
  input  logic [7:0]   empty_tag,
  input  logic         response_valid,
  input  logic [7:0]   response_tag,
  input  logic         response_error,
  input  logic         map_write_valid,
  input  logic [7:0]   map_write_tag,
  input  logic [127:0] map_write_data,

  // Page returns to the pools
  output logic         return_valid,
  output logic [2:0]   return_pool,
  output logic [27:0]  return_page,
  input  logic         return_ready,
  output logic [7:0]   return_due,

  // Poison acknowledgments from the host link
  input  logic         ack_valid,
  input  logic [7:0]   ack_tag,
  input  logic [3:0]   ack_generation,
  output logic         ack_drop,

  // Messages to the egress
  output logic         message_valid,
  output logic         message_kind,
  output logic [7:0]   message_tag,
  output logic [2:0]   message_group,
  output logic [127:0] message_descriptor,
  input  logic         message_ready,

  // Egress progress
  input  logic         commit_valid,
  input  logic [7:0]   commit_tag,
  input  logic         message_commit_valid,
  input  logic         message_commit_kind,
  input  logic [7:0]   message_commit_tag,
  input  logic         release_valid,
  input  logic [7:0]   release_tag,
  input  logic         message_release_valid,
  input  logic         message_release_kind,
  input  logic [7:0]   message_release_tag,
  input  logic         bounce_valid,
  input  logic [7:0]   bounce_tag,
  input  logic [7:0]   credit_mask,
  input  logic         poison_room,

  // Next free entry for ingress
  output logic         tag_available,
  output logic [7:0]   free_tag,
  output logic [3:0]   free_generation
);

  localparam int         GROUPS    = (TRACKER_ENTRIES + 15) / 16;
  localparam logic [7:0] TAG_LIMIT = 8'(TRACKER_ENTRIES);

  // ===========================================================================
  // Local reset
  // ===========================================================================
  // The core reset is registered here, so that its fanout to the entries
  // starts from a flop of its own. The tracker enters and leaves reset one
  // cycle after the synchronizer output, and its offer stays low meanwhile.
  logic local_reset;

  always_ff @(posedge clock) begin
    local_reset <= reset;
  end

  // ===========================================================================
  // Event registers
  // ===========================================================================
  logic [GROUPS-1:0] alloc_high;
  logic [15:0]       alloc_low;
  logic [GROUPS-1:0] status_high;
  logic [15:0]       status_low;
  logic [GROUPS-1:0] burst_high;
  logic [15:0]       burst_low;
  logic [GROUPS-1:0] empty_high;
  logic [15:0]       empty_low;
  logic [GROUPS-1:0] response_high;
  logic [15:0]       response_low;
  logic [GROUPS-1:0] commit_high;
  logic [15:0]       commit_low;
  logic [GROUPS-1:0] message_commit_high;
  logic [15:0]       message_commit_low;
  logic [GROUPS-1:0] release_high;
  logic [15:0]       release_low;
  logic [GROUPS-1:0] message_release_high;
  logic [15:0]       message_release_low;
  logic [GROUPS-1:0] ack_high;
  logic [15:0]       ack_low;
  logic [GROUPS-1:0] map_high;
  logic [15:0]       map_low;
  logic [GROUPS-1:0] bounce_high;
  logic [15:0]       bounce_low;

  kangra_tracker_event #(.GROUPS(GROUPS)) u_alloc_event (
    .clock (clock),
    .reset (local_reset),
    .valid (alloc_valid),
    .tag   (alloc_tag),
    .high  (alloc_high),
    .low   (alloc_low)
  );

  kangra_tracker_event #(.GROUPS(GROUPS)) u_status_event (
    .clock (clock),
    .reset (local_reset),
    .valid (status_valid),
    .tag   (status_tag),
    .high  (status_high),
    .low   (status_low)
  );

  kangra_tracker_event #(.GROUPS(GROUPS)) u_burst_event (
    .clock (clock),
    .reset (local_reset),
    .valid (burst_valid),
    .tag   (burst_tag),
    .high  (burst_high),
    .low   (burst_low)
  );

  kangra_tracker_event #(.GROUPS(GROUPS)) u_empty_event (
    .clock (clock),
    .reset (local_reset),
    .valid (empty_valid),
    .tag   (empty_tag),
    .high  (empty_high),
    .low   (empty_low)
  );

  kangra_tracker_event #(.GROUPS(GROUPS)) u_response_event (
    .clock (clock),
    .reset (local_reset),
    .valid (response_valid),
    .tag   (response_tag),
    .high  (response_high),
    .low   (response_low)
  );

  kangra_tracker_event #(.GROUPS(GROUPS)) u_commit_event (
    .clock (clock),
    .reset (local_reset),
    .valid (commit_valid),
    .tag   (commit_tag),
    .high  (commit_high),
    .low   (commit_low)
  );

  kangra_tracker_event #(.GROUPS(GROUPS)) u_message_commit_event (
    .clock (clock),
    .reset (local_reset),
    .valid (message_commit_valid),
    .tag   (message_commit_tag),
    .high  (message_commit_high),
    .low   (message_commit_low)
  );

  kangra_tracker_event #(.GROUPS(GROUPS)) u_release_event (
    .clock (clock),
    .reset (local_reset),
    .valid (release_valid),
    .tag   (release_tag),
    .high  (release_high),
    .low   (release_low)
  );

  kangra_tracker_event #(.GROUPS(GROUPS)) u_message_release_event (
    .clock (clock),
    .reset (local_reset),
    .valid (message_release_valid),
    .tag   (message_release_tag),
    .high  (message_release_high),
    .low   (message_release_low)
  );

  kangra_tracker_event #(.GROUPS(GROUPS)) u_ack_event (
    .clock (clock),
    .reset (local_reset),
    .valid (ack_valid),
    .tag   (ack_tag),
    .high  (ack_high),
    .low   (ack_low)
  );

  kangra_tracker_event #(.GROUPS(GROUPS)) u_map_event (
    .clock (clock),
    .reset (local_reset),
    .valid (map_write_valid),
    .tag   (map_write_tag),
    .high  (map_high),
    .low   (map_low)
  );

  kangra_tracker_event #(.GROUPS(GROUPS)) u_bounce_event (
    .clock (clock),
    .reset (local_reset),
    .valid (bounce_valid),
    .tag   (bounce_tag),
    .high  (bounce_high),
    .low   (bounce_low)
  );

  // Event data
  logic [3:0]  alloc_generation_q;
  logic [2:0]  alloc_group_q;
  logic [2:0]  alloc_pool_q;
  logic        status_error_q;
  logic        burst_last_q;
  logic        response_error_q;
  logic        message_commit_kind_q;
  logic        message_release_kind_q;
  logic [3:0]  ack_generation_q;
  logic        ack_valid_q;

  always_ff @(posedge clock) begin
    alloc_generation_q     <= alloc_generation;
    alloc_group_q          <= alloc_group;
    alloc_pool_q           <= alloc_pool;
    status_error_q         <= status_error;
    burst_last_q           <= burst_last;
    response_error_q       <= response_error;
    message_commit_kind_q  <= message_commit_kind;
    message_release_kind_q <= message_release_kind;
    ack_generation_q       <= ack_generation;
  end

  always_ff @(posedge clock) begin
    if (local_reset) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
    end
  end

  // Fragment map write
  logic        map_write_valid_q;
  logic [7:0]  map_write_tag_q;
  logic [13:0] map_length_q;
  logic [1:0]  map_count_q;
  logic [27:0] map_page_q [3];

  always_ff @(posedge clock) begin
    if (local_reset) begin
      map_write_valid_q <= 1'b0;
    end else begin
      map_write_valid_q <= map_write_valid;
    end
  end

  always_ff @(posedge clock) begin
    map_write_tag_q <= map_write_tag;
    map_length_q    <= map_write_data[127:114];
    map_count_q     <= map_write_data[113:112];
    map_page_q[2]   <= map_write_data[111:84];
    map_page_q[1]   <= map_write_data[83:56];
    map_page_q[0]   <= map_write_data[55:28];
  end

  // ===========================================================================
  // Internal events
  // ===========================================================================
  logic              reserve_valid;
  logic [7:0]        reserve_tag;
  logic [GROUPS-1:0] reserve_high;
  logic [15:0]       reserve_low;

  logic              message_pick_valid;
  logic [7:0]        message_pick_tag;
  logic [GROUPS-1:0] message_pick_high;
  logic [15:0]       message_pick_low;

  logic              return_pick_valid;
  logic [7:0]        return_pick_tag;
  logic [GROUPS-1:0] return_pick_high;
  logic [15:0]       return_pick_low;

  logic              done_valid;
  logic [7:0]        done_tag;
  logic [GROUPS-1:0] done_high;
  logic [15:0]       done_low;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      done_high[g] = done_valid && (done_tag[7:4] == 4'(g));
    end
    for (int k = 0; k < 16; k++) begin
      done_low[k] = (done_tag[3:0] == 4'(k));
    end
  end

  // ===========================================================================
  // Entries
  // ===========================================================================
  logic [TRACKER_ENTRIES-1:0] entry_busy;
  logic [TRACKER_ENTRIES-1:0] entry_message_request;
  logic [TRACKER_ENTRIES-1:0] entry_return_request;
  logic [TRACKER_ENTRIES-1:0] entry_ack_match;
  logic [TRACKER_ENTRIES-1:0] entry_poisoned;
  logic [TRACKER_ENTRIES-1:0] entry_write_error;
  logic [TRACKER_ENTRIES-1:0] entry_multi_page;
  logic [TRACKER_ENTRIES-1:0] reserve_select;
  logic [TRACKER_ENTRIES-1:0] message_select;
  logic [TRACKER_ENTRIES-1:0] return_select;
  logic [3:0]                 entry_generation [TRACKER_ENTRIES];
  logic [2:0]                 entry_group      [TRACKER_ENTRIES];
  logic [2:0]                 entry_pool       [TRACKER_ENTRIES];

  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_entry
    localparam int HIGH = i / 16;
    localparam int LOW  = i % 16;

    assign reserve_select[i] = reserve_high[HIGH] && reserve_low[LOW];
    assign message_select[i] = message_pick_high[HIGH] && message_pick_low[LOW];
    assign return_select[i]  = return_pick_high[HIGH] && return_pick_low[LOW];

    kangra_tracker_entry u_entry (
      .clock                (clock),
      .reset                (local_reset),
      .test_enable          (test_enable),
      .reserve_hit          (reserve_select[i]),
      .alloc_hit            (alloc_high[HIGH] && alloc_low[LOW]),
      .alloc_generation     (alloc_generation_q),
      .alloc_group          (alloc_group_q),
      .alloc_pool           (alloc_pool_q),
      .status_hit           (status_high[HIGH] && status_low[LOW]),
      .status_error         (status_error_q),
      .burst_hit            (burst_high[HIGH] && burst_low[LOW]),
      .burst_last           (burst_last_q),
      .empty_hit            (empty_high[HIGH] && empty_low[LOW]),
      .map_hit              (map_high[HIGH] && map_low[LOW]),
      .map_multi_page       (map_count_q[1]),
      .response_hit         (response_high[HIGH] && response_low[LOW]),
      .response_error       (response_error_q),
      .commit_hit           (commit_high[HIGH] && commit_low[LOW]),
      .message_commit_hit   (message_commit_high[HIGH] && message_commit_low[LOW]),
      .message_commit_kind  (message_commit_kind_q),
      .release_hit          (release_high[HIGH] && release_low[LOW]),
      .message_release_hit  (message_release_high[HIGH] && message_release_low[LOW]),
      .message_release_kind (message_release_kind_q),
      .ack_hit              (ack_high[HIGH] && ack_low[LOW]),
      .ack_generation       (ack_generation_q),
      .message_take_hit     (message_select[i]),
      .message_bounce_hit   (bounce_high[HIGH] && bounce_low[LOW]),
      .return_take_hit      (return_select[i]),
      .return_done_hit      (done_high[HIGH] && done_low[LOW]),
      .busy                 (entry_busy[i]),
      .message_request      (entry_message_request[i]),
      .return_request       (entry_return_request[i]),
      .ack_match            (entry_ack_match[i]),
      .poisoned             (entry_poisoned[i]),
      .write_error          (entry_write_error[i]),
      .multi_page           (entry_multi_page[i]),
      .generation           (entry_generation[i]),
      .group                (entry_group[i]),
      .pool                 (entry_pool[i])
    );
  end

  // ===========================================================================
  // Free entries
  // ===========================================================================
  // Two free entries are held reserved ahead of ingress, and the offer moves on
  // in the cycle after alloc_valid, which is taken straight from the port. The
  // search rotates over the groups, so that consecutive frames land in
  // different groups and their completions can be picked back to back.
  logic              offer_valid;
  logic [7:0]        offer_tag;
  logic [3:0]        offer_generation;
  logic              spare_valid;
  logic [7:0]        spare_tag;
  logic [3:0]        spare_generation;
  logic              reserve_allow;
  logic [3:0]        reserve_last_generation;
  logic [3:0]        reserve_generation;

  assign reserve_allow = (32'(offer_valid) + 32'(spare_valid) + 32'(reserve_valid)) <= 1;

  kangra_tracker_search #(.ENTRIES(TRACKER_ENTRIES), .VALUE_BITS(4), .ROTATE(1'b1)) u_free_search (
    .clock      (clock),
    .reset      (local_reset),
    .request    (~entry_busy),
    .value      (entry_generation),
    .pick_allow (reserve_allow),
    .pick_ready (1'b1),
    .pick_valid (reserve_valid),
    .pick_tag   (reserve_tag),
    .pick_high  (reserve_high),
    .pick_low   (reserve_low),
    .pick_value (reserve_last_generation)
  );

  assign reserve_generation = reserve_last_generation + 4'd1;

  logic pop;
  logic offer_valid_after_pop;
  logic spare_valid_after_pop;

  assign pop                   = alloc_valid && offer_valid;
  assign offer_valid_after_pop = pop ? spare_valid : offer_valid;
  assign spare_valid_after_pop = spare_valid && !pop;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      offer_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      offer_valid <= offer_valid_after_pop || reserve_valid;
      spare_valid <= spare_valid_after_pop || (reserve_valid && offer_valid_after_pop);
    end
  end

  always_ff @(posedge clock) begin
    if (pop) begin
      offer_tag        <= spare_tag;
      offer_generation <= spare_generation;
    end
    if (reserve_valid && !offer_valid_after_pop) begin
      offer_tag        <= reserve_tag;
      offer_generation <= reserve_generation;
    end
    if (reserve_valid && offer_valid_after_pop) begin
      spare_tag        <= reserve_tag;
      spare_generation <= reserve_generation;
    end
  end

  assign tag_available   = offer_valid;
  assign free_tag        = offer_tag;
  assign free_generation = offer_generation;

  // ===========================================================================
  // Fragment maps
  // ===========================================================================
  // The two macros are banks chosen by tag parity. A tag's home bank holds its
  // length, page count and page 0, and the other bank holds pages 1 and 2, both
  // at the tag's address. A one-page frame then takes one bank for its map
  // write and one for its completion read, because a single 128-bit port would
  // be busy in every cycle at one frame every two cycles.
  logic [1:0]  write_bank;
  logic [63:0] home_write_word;
  logic [63:0] overflow_write_word;
  logic [27:0] map_write_page [3];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      map_write_page[p] = map_page_q[p] & {28{map_count_q > 2'(p)}};
    end
    home_write_word     = {20'd0, map_count_q, map_length_q, map_write_page[0]};
    overflow_write_word = {8'd0, map_write_page[2], map_write_page[1]};
    for (int b = 0; b < 2; b++) begin
      write_bank[b] = map_write_valid_q && ((map_write_tag_q[0] == 1'(b)) || map_count_q[1]);
    end
  end

  // Read arbitration
  // A message read and a return read go in the same cycle when their banks
  // differ. Where they meet, they take turns.
  logic       message_want;
  logic       message_needs_read;
  logic [1:0] message_bank;
  logic       message_possible;
  logic       return_want;
  logic [1:0] return_bank;
  logic       return_possible;
  logic       read_conflict;
  logic       message_grant;
  logic       return_grant;
  logic       prefer_return;
  logic [7:0] classify_tag;
  logic       classify_multi_page;
  logic [7:0] return_classify_tag;
  logic       return_classify_multi_page;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      message_bank[b] = message_needs_read && ((classify_tag[0] == 1'(b)) || classify_multi_page);
      return_bank[b]  = (return_classify_tag[0] == 1'(b)) || return_classify_multi_page;
    end
    message_possible = message_want && !(|(message_bank & write_bank));
    return_possible  = return_want && !(|(return_bank & write_bank));
    read_conflict    = message_possible && return_possible && (|(message_bank & return_bank));
    message_grant    = message_possible && !(read_conflict && prefer_return);
    return_grant     = return_possible && !(read_conflict && !prefer_return);
  end

  always_ff @(posedge clock) begin
    if (local_reset) begin
      prefer_return <= 1'b0;
    end else if (read_conflict) begin
      prefer_return <= !prefer_return;
    end
  end

  // Banks
  logic [1:0]  map_enable;
  logic [1:0]  map_gate;
  logic [7:0]  map_address    [2];
  logic [63:0] map_write_word [2];
  logic [63:0] map_read_word  [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      map_enable[b] = write_bank[b] || (return_grant && return_bank[b]) || (message_grant && message_bank[b]);
      if (write_bank[b]) begin
        map_address[b] = map_write_tag_q;
      end else if (return_grant && return_bank[b]) begin
        map_address[b] = return_classify_tag;
      end else begin
        map_address[b] = classify_tag;
      end
      if (map_write_tag_q[0] == 1'(b)) begin
        map_write_word[b] = home_write_word;
      end else begin
        map_write_word[b] = overflow_write_word;
      end
    end
  end

  kangra_sram_256x64 u_fragment_map_0 (
    .clk         (clock),
    .gate_enable (map_gate[0]),
    .test_enable (test_enable),
    .enable      (map_enable[0]),
    .write       (write_bank[0]),
    .address     (map_address[0]),
    .write_data  (map_write_word[0]),
    .read_data   (map_read_word[0])
  );

  kangra_sram_256x64 u_fragment_map_1 (
    .clk         (clock),
    .gate_enable (map_gate[1]),
    .test_enable (test_enable),
    .enable      (map_enable[1]),
    .write       (write_bank[1]),
    .address     (map_address[1]),
    .write_data  (map_write_word[1]),
    .read_data   (map_read_word[1])
  );

  // Read words by role
  logic        message_read_home_bank;
  logic [63:0] message_home_word;
  logic [63:0] message_overflow_word;
  logic [7:0]  return_read_tag;
  logic [63:0] return_home_word;
  logic [63:0] return_overflow_word;

  always_comb begin
    message_home_word     = message_read_home_bank ? map_read_word[1] : map_read_word[0];
    message_overflow_word = message_read_home_bank ? map_read_word[0] : map_read_word[1];
    return_home_word      = return_read_tag[0] ? map_read_word[1] : map_read_word[0];
    return_overflow_word  = return_read_tag[0] ? map_read_word[0] : map_read_word[1];
  end

  // ===========================================================================
  // Messages
  // ===========================================================================
  typedef struct packed {
    logic [7:0]  tag;
    logic        kind;
    logic [2:0]  group;
    logic [3:0]  generation;
    logic        write_error;
    logic [13:0] length;
    logic [1:0]  count;
    logic [27:0] page2;
    logic [27:0] page1;
    logic [27:0] page0;
  } message_record_t;

  logic classify_valid;
  logic classify_pop;
  logic classify_ready;

  // kind, multi_page, group, generation, write_error
  logic [9:0] message_field [TRACKER_ENTRIES];
  logic [9:0] message_pick_field;

  always_comb begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      message_field[i] = {entry_poisoned[i], entry_multi_page[i], entry_group[i], entry_generation[i],
                          entry_write_error[i]};
    end
  end

  // Credit mask
  // The egress sends the groups that hold a credit, and a poison also needs
  // room in its queue. The mask is registered again here, and it is about six
  // cycles old when a picked message reaches the egress, so a message whose
  // group has lost its credit meanwhile comes back as a bounce.
  //
  // The poison's condition is registered per group beside the mask, and each
  // entry selects its group's term by its poisoned bit. The late change (a
  // poison needs room only) then alters the eight group terms and no entry.
  // A poison term formed in each entry is folded by synthesis back into the
  // notification term.
  logic [7:0]                 message_mask;
  logic [7:0]                 message_poison_mask;
  logic [TRACKER_ENTRIES-1:0] message_eligible;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      message_mask        <= '0;
      message_poison_mask <= '0;
    end else begin
      message_mask        <= credit_mask;
      message_poison_mask <= credit_mask & {8{poison_room}};
    end
  end

  always_comb begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      message_eligible[i] = entry_message_request[i]
                            && (entry_poisoned[i] ? message_poison_mask[entry_group[i]] : message_mask[entry_group[i]]);
    end
  end

  kangra_tracker_search #(.ENTRIES(TRACKER_ENTRIES), .VALUE_BITS(10)) u_message_search (
    .clock      (clock),
    .reset      (local_reset),
    .request    (message_eligible),
    .value      (message_field),
    .pick_allow (1'b1),
    .pick_ready (classify_ready),
    .pick_valid (message_pick_valid),
    .pick_tag   (message_pick_tag),
    .pick_high  (message_pick_high),
    .pick_low   (message_pick_low),
    .pick_value (message_pick_field)
  );

  // Classify stage
  // Kind and page count class of the pick come from a register, one cycle
  // ahead of the map read, so the bank choice does too.
  logic       classify_kind;
  logic [2:0] classify_group;
  logic [3:0] classify_generation;
  logic       classify_write_error;

  assign classify_pop   = classify_valid && message_grant;
  assign classify_ready = !classify_valid || classify_pop;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      classify_valid <= 1'b0;
    end else if (classify_ready) begin
      classify_valid <= message_pick_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (classify_ready) begin
      classify_tag         <= message_pick_tag;
      {classify_kind, classify_multi_page, classify_group, classify_generation, classify_write_error}
                           <= message_pick_field;
    end
  end

  // A poison carries no length or pages, so it needs no map read.
  logic out_valid;
  logic skid_valid;
  logic message_read_valid;

  assign message_needs_read = !classify_kind;
  assign message_want = classify_valid && (32'(out_valid) + 32'(skid_valid) + 32'(message_read_valid)) <= 1;

  // Read stage
  logic            message_read_multi_page;
  logic [7:0]      message_read_tag;
  logic            message_read_kind;
  logic [2:0]      message_read_group;
  logic [3:0]      message_read_generation;
  logic            message_read_write_error;
  message_record_t out_record;
  message_record_t skid_record;
  message_record_t arriving;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      message_read_valid <= 1'b0;
    end else begin
      message_read_valid <= classify_pop;
    end
  end

  always_ff @(posedge clock) begin
    if (classify_pop) begin
      message_read_home_bank   <= classify_tag[0];
      message_read_multi_page  <= classify_multi_page;
      message_read_tag         <= classify_tag;
      message_read_kind        <= classify_kind;
      message_read_group       <= classify_group;
      message_read_generation  <= classify_generation;
      message_read_write_error <= classify_write_error;
    end
  end

  // Only the banks that were read carry valid data, so the rest is cleared.
  logic completion_read;
  logic overflow_read;

  assign completion_read = !message_read_kind;
  assign overflow_read   = completion_read && message_read_multi_page;

  always_comb begin
    arriving.tag         = message_read_tag;
    arriving.kind        = message_read_kind;
    arriving.group       = message_read_group;
    arriving.generation  = message_read_generation;
    arriving.write_error = message_read_write_error && completion_read;
    arriving.length      = message_home_word[41:28] & {14{completion_read}};
    arriving.count       = message_home_word[43:42] & {2{completion_read}};
    arriving.page0       = message_home_word[27:0] & {28{completion_read}};
    arriving.page1       = message_overflow_word[27:0] & {28{overflow_read}};
    arriving.page2       = message_overflow_word[55:28] & {28{overflow_read}};
  end

  // Output and skid registers
  logic out_load;
  logic out_from_skid;
  logic out_from_read;
  logic skid_from_read;

  assign out_load       = !out_valid || message_ready;
  assign out_from_skid  = out_load && skid_valid;
  assign out_from_read  = out_load && !skid_valid && message_read_valid;
  assign skid_from_read = message_read_valid && !out_from_read;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid || message_read_valid;
      end
      skid_valid <= (skid_valid && !out_load) || skid_from_read;
    end
  end

  always_ff @(posedge clock) begin
    if (out_from_skid) begin
      out_record <= skid_record;
    end else if (out_from_read) begin
      out_record <= arriving;
    end
    if (skid_from_read) begin
      skid_record <= arriving;
    end
  end

  // Descriptor
  always_comb begin
    message_descriptor = '0;
    message_descriptor[DESC_TYPE_LSB +: 4] = out_record.kind ? DESC_POISON : DESC_COMPLETION;
    message_descriptor[DESC_GROUP_LSB +: 3] = out_record.group;
    message_descriptor[DESC_ERROR_BIT] = out_record.write_error;
    message_descriptor[DESC_TAG_LSB +: 8] = out_record.tag;
    message_descriptor[DESC_GENERATION_LSB +: 4] = out_record.generation;
    message_descriptor[DESC_PAYLOAD_LENGTH_LSB +: 14] = out_record.length;
    message_descriptor[DESC_PAGE_COUNT_LSB +: 2] = out_record.count;
    message_descriptor[DESC_PAGE0_LSB +: 28] = out_record.page0;
    message_descriptor[DESC_PAGE1_LSB +: 28] = out_record.page1;
    message_descriptor[DESC_PAGE2_LSB +: 28] = out_record.page2;
  end

  assign message_valid = out_valid;
  assign message_kind  = out_record.kind;
  assign message_tag   = out_record.tag;
  assign message_group = out_record.group;

  // ===========================================================================
  // Page returns
  // ===========================================================================
  typedef struct packed {
    logic [7:0]  tag;
    logic [2:0]  pool;
    logic [1:0]  remaining;
    logic [27:0] page2;
    logic [27:0] page1;
    logic [27:0] page0;
  } return_record_t;

  logic return_classify_valid;
  logic return_classify_pop;
  logic return_classify_ready;

  // pool, multi_page
  logic [3:0] return_field [TRACKER_ENTRIES];
  logic [3:0] return_pick_field;

  always_comb begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      return_field[i] = {entry_pool[i], entry_multi_page[i]};
    end
  end

  kangra_tracker_search #(.ENTRIES(TRACKER_ENTRIES), .VALUE_BITS(4)) u_return_search (
    .clock      (clock),
    .reset      (local_reset),
    .request    (entry_return_request),
    .value      (return_field),
    .pick_allow (1'b1),
    .pick_ready (return_classify_ready),
    .pick_valid (return_pick_valid),
    .pick_tag   (return_pick_tag),
    .pick_high  (return_pick_high),
    .pick_low   (return_pick_low),
    .pick_value (return_pick_field)
  );

  // Classify stage
  logic [2:0] return_classify_pool;

  assign return_classify_pop   = return_classify_valid && return_grant;
  assign return_classify_ready = !return_classify_valid || return_classify_pop;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      return_classify_valid <= 1'b0;
    end else if (return_classify_ready) begin
      return_classify_valid <= return_pick_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (return_classify_ready) begin
      return_classify_tag        <= return_pick_tag;
      {return_classify_pool, return_classify_multi_page} <= return_pick_field;
    end
  end

  // ===========================================================================
  // Fragment map clock gates
  // ===========================================================================
  // The bank enables settle too late for the gates beside the macros, so each
  // gate takes a register loaded with every bank that the next cycle can
  // access: the map write now at the port, and the reads of both classify
  // stages, whether each holds its pick or loads the search's next one. The
  // bank enable still decides the access.
  logic [1:0] map_gate_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      map_gate_next[b] = (map_write_valid && ((map_write_tag[0] == 1'(b)) || map_write_data[113]))
                         || (classify_valid && !classify_kind && ((classify_tag[0] == 1'(b)) || classify_multi_page))
                         || (message_pick_valid && !message_pick_field[9]
                             && ((message_pick_tag[0] == 1'(b)) || message_pick_field[8]))
                         || (return_classify_valid && ((return_classify_tag[0] == 1'(b)) || return_classify_multi_page))
                         || (return_pick_valid && ((return_pick_tag[0] == 1'(b)) || return_pick_field[0]));
    end
  end

  always_ff @(posedge clock) begin
    map_gate <= map_gate_next;
  end

  // Read stage
  logic           return_read_valid;
  logic [2:0]     return_read_pool;
  logic           return_read_multi_page;
  logic           return_out_valid;
  logic           return_next_valid;
  return_record_t return_out;
  return_record_t return_next;
  return_record_t return_arriving;

  assign return_want = return_classify_valid
                       && (32'(return_out_valid) + 32'(return_next_valid) + 32'(return_read_valid)) <= 1;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      return_read_valid <= 1'b0;
    end else begin
      return_read_valid <= return_classify_pop;
    end
  end

  always_ff @(posedge clock) begin
    if (return_classify_pop) begin
      return_read_tag        <= return_classify_tag;
      return_read_pool       <= return_classify_pool;
      return_read_multi_page <= return_classify_multi_page;
    end
  end

  // Pages 1 and 2 of a one-page frame were not read, and are never sent.
  always_comb begin
    return_arriving.tag       = return_read_tag;
    return_arriving.pool      = return_read_pool;
    return_arriving.remaining = return_home_word[43:42];
    return_arriving.page0     = return_home_word[27:0];
    return_arriving.page1     = return_overflow_word[27:0];
    return_arriving.page2     = return_overflow_word[55:28];
  end

  // Output and next buffers
  // The entry is freed once its last page has been taken by its pool.
  logic return_accept;
  logic return_finish;
  logic return_out_free;
  logic return_out_from_next;
  logic return_out_from_read;
  logic return_next_from_read;

  assign return_valid          = return_out_valid && (return_out.remaining != 2'd0);
  assign return_pool           = return_out.pool;
  assign return_page           = return_out.page0;
  assign return_accept         = return_valid && return_ready;
  assign return_finish         = return_out_valid
                                 && ((return_out.remaining == 2'd0) || (return_out.remaining == 2'd1 && return_accept));
  assign return_out_free       = !return_out_valid || return_finish;
  assign return_out_from_next  = return_out_free && return_next_valid;
  assign return_out_from_read  = return_out_free && !return_next_valid && return_read_valid;
  assign return_next_from_read = return_read_valid && !return_out_from_read;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      return_out_valid  <= 1'b0;
      return_next_valid <= 1'b0;
      done_valid        <= 1'b0;
    end else begin
      return_out_valid  <= (return_out_valid && !return_finish) || return_next_valid || return_read_valid;
      return_next_valid <= (return_next_valid && !return_out_free) || return_next_from_read;
      done_valid        <= return_finish;
    end
  end

  always_ff @(posedge clock) begin
    if (return_out_from_next) begin
      return_out <= return_next;
    end else if (return_out_from_read) begin
      return_out <= return_arriving;
    end else if (return_accept) begin
      return_out.remaining <= return_out.remaining - 2'd1;
      return_out.page0     <= return_out.page1;
      return_out.page1     <= return_out.page2;
    end
    if (return_next_from_read) begin
      return_next <= return_arriving;
    end
    if (return_finish) begin
      done_tag <= return_out.tag;
    end
  end

  // Pools that the next cycle's return can address
  // The output register then holds its own record, the next buffer's or the
  // read stage's, so all three count. The pools load their ring gates from
  // this a cycle ahead.
  always_comb begin
    for (int pool = 0; pool < POOL_COUNT; pool++) begin
      return_due[pool] = (return_out_valid && (return_out.pool == 3'(pool)))
                         || (return_next_valid && (return_next.pool == 3'(pool)))
                         || (return_read_valid && (return_read_pool == 3'(pool)));
    end
  end

  // ===========================================================================
  // Acknowledgments
  // ===========================================================================
  // The match over all entries is reduced in two registered steps, so a drop
  // is reported three cycles after the acknowledgment arrives.
  logic [GROUPS*16-1:0] ack_match_by_group;
  logic [GROUPS-1:0]    ack_group_match;
  logic                 ack_check;

  assign ack_match_by_group = (GROUPS*16)'(entry_ack_match);

  always_ff @(posedge clock) begin
    for (int g = 0; g < GROUPS; g++) begin
      ack_group_match[g] <= |ack_match_by_group[16*g +: 16];
    end
  end

  always_ff @(posedge clock) begin
    if (local_reset) begin
      ack_check <= 1'b0;
      ack_drop  <= 1'b0;
    end else begin
      ack_check <= ack_valid_q;
      ack_drop  <= ack_check && !(|ack_group_match);
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================
  alloc_takes_offer : assert property (@(posedge clock) disable iff (reset || local_reset)
    alloc_valid |-> tag_available && alloc_tag == free_tag && alloc_generation == free_generation);

  map_write_low_bits_zero : assert property (@(posedge clock) disable iff (reset || local_reset)
    map_write_valid |-> map_write_data[27:0] == 28'd0);

  one_reader_per_bank : assert property (@(posedge clock) disable iff (reset || local_reset)
    !(message_grant && return_grant && (|(message_bank & return_bank))));

  message_spare_bits_zero : assert property (@(posedge clock) disable iff (reset || local_reset)
    message_read_valid && completion_read |-> message_home_word[63:44] == 20'd0
                                              && (!overflow_read || message_overflow_word[63:56] == 8'd0));

  return_spare_bits_zero : assert property (@(posedge clock) disable iff (reset || local_reset)
    return_read_valid |-> return_home_word[63:44] == 20'd0
                          && (!return_read_multi_page || return_overflow_word[63:56] == 8'd0));

  message_multi_page_matches_count : assert property (@(posedge clock) disable iff (reset || local_reset)
    message_read_valid && completion_read |-> message_read_multi_page == message_home_word[43]);

  return_multi_page_matches_count : assert property (@(posedge clock) disable iff (reset || local_reset)
    return_read_valid |-> return_read_multi_page == return_home_word[43]);

  return_pages_match_length : assert property (@(posedge clock) disable iff (reset || local_reset)
    return_read_valid |-> (return_home_word[41:28] == 14'd0) == (return_home_word[43:42] == 2'd0));

  tags_in_range : assert property (@(posedge clock) disable iff (reset || local_reset)
    (status_valid -> status_tag < TAG_LIMIT) && (burst_valid -> burst_tag < TAG_LIMIT)
    && (empty_valid -> empty_tag < TAG_LIMIT) && (response_valid -> response_tag < TAG_LIMIT)
    && (commit_valid -> commit_tag < TAG_LIMIT) && (release_valid -> release_tag < TAG_LIMIT)
    && (map_write_valid -> map_write_tag < TAG_LIMIT)
    && (message_commit_valid -> message_commit_tag < TAG_LIMIT)
    && (message_release_valid -> message_release_tag < TAG_LIMIT));

  // A new pick rests on the group term that stage one of the search saw.
  message_pick_has_credit : assert property (@(posedge clock)
    disable iff (reset || local_reset)
    message_pick_valid && $past(classify_ready || !message_pick_valid) && !$past(local_reset, 2)
    |-> |((message_pick_field[9] ? $past(message_poison_mask, 2) : $past(message_mask, 2))
          & (8'd1 << message_pick_field[7:5])));

  message_held_until_accepted : assert property (@(posedge clock) disable iff (reset || local_reset)
    message_valid && !message_ready |=> message_valid && $stable(message_descriptor));

  return_held_until_accepted : assert property (@(posedge clock) disable iff (reset || local_reset)
    return_valid && !return_ready |=> return_valid && $stable(return_page) && $stable(return_pool));

endmodule

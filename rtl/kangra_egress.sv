// ============================================================================
// kangra_egress.sv : notification scheduler, credits and commit stages
// ============================================================================

module kangra_egress
  import kangra_pkg::*;
#(
  parameter  int TRACKER_ENTRIES  = 144,
  parameter  int READ_QUEUE_DEPTH = 6,
  localparam int NOTICE_BITS      = DESC_POOL_LSB + 3,
  localparam int FLIGHT_POINTS    = READ_QUEUE_DEPTH + 2
) (
  input  logic                             clock,
  input  logic                             reset,
  input  logic                             test_enable,

  // Notification port
  output logic                             ntf_valid,
  input  logic                             ntf_ready,
  output logic                             ntf_desc_valid,
  output logic [DESC_BITS-1:0]             ntf_desc,
  output logic                             ntf_data_valid,
  output logic [BEAT_BITS-1:0]             ntf_data,
  output logic                             ntf_data_last,
  input  logic [GROUP_COUNT-1:0]           ntf_credit,

  // Ingress
  input  logic                             alloc_valid,
  input  logic [7:0]                       alloc_tag,
  input  logic                             status_valid,
  input  logic [7:0]                       status_tag,
  input  logic                             status_error,
  input  logic                             config_valid,
  input  logic [DESC_BITS-1:0]             config_descriptor,
  output logic                             config_ready,

  // Parser
  input  logic                             header_valid,
  input  logic [7:0]                       header_tag,
  input  logic [3:0]                       header_generation,
  input  logic [7:0]                       header_slot,
  input  logic [2:0]                       header_group,
  input  logic [2:0]                       header_pool,
  input  logic [5:0]                       header_queue,
  input  logic [7:0]                       header_length,

  // Tracker
  input  logic                             message_valid,
  output logic                             message_ready,
  input  logic                             message_kind,
  input  logic [7:0]                       message_tag,
  input  logic [2:0]                       message_group,
  input  logic [DESC_BITS-1:0]             message_descriptor,
  output logic                             commit_valid,
  output logic [7:0]                       commit_tag,
  output logic                             message_commit_valid,
  output logic                             message_commit_kind,
  output logic [7:0]                       message_commit_tag,
  output logic                             release_valid,
  output logic [7:0]                       release_tag,
  output logic                             message_release_valid,
  output logic                             message_release_kind,
  output logic [7:0]                       message_release_tag,
  output logic                             bounce_valid,
  output logic [7:0]                       bounce_tag,
  output logic [GROUP_COUNT-1:0]           credit_mask,
  output logic                             poison_room,

  // Header store
  output logic                             read_valid,
  output logic                             read_first,
  output logic                             read_last,
  output logic [7:0]                       read_slot,
  output logic [NOTICE_BITS-1:0]           read_notice,
  input  logic                             read_credit,
  input  logic                             transit_valid,
  input  logic                             transit_first,
  input  logic                             transit_last,
  input  logic [NOTICE_BITS-1:0]           transit_notice,
  input  logic [BEAT_BITS-1:0]             transit_data,
  output logic                             skid_full,
  output logic                             queue_drop_valid,
  output logic [7:0]                       queue_drop_slot,
  output logic                             arrival_drop_valid,
  output logic [7:0]                       arrival_drop_slot,
  input  logic [FLIGHT_POINTS-1:0]         flight_valid,
  input  logic [FLIGHT_POINTS-1:0][7:0]    flight_tag
);

  localparam int SPACE_BITS    = $clog2(READ_QUEUE_DEPTH + 1);
  localparam int POISON_DEPTH  = 4;
  localparam int BUFFER_DEPTH  = 4;
  localparam int WAITING_BITS  = 8;
  localparam int FLIGHT_BITS   = 4;
  localparam int MESSAGE_BITS  = DESC_PAGE2_LSB + PAGE_ID_BITS;
  localparam int CONFIG_BITS   = DESC_ECHO_LSB + 32;

  logic status_cancel;

  assign status_cancel = status_valid && status_error;

  // ---------------------------------------------------------------------------
  // Header input register
  // ---------------------------------------------------------------------------
  // The parser's result arrives from the west edge, so it lands in a register
  // before any decision uses it.
  logic       arrival_valid;
  logic [7:0] arrival_tag;
  logic [3:0] arrival_generation;
  logic [7:0] arrival_slot;
  logic [2:0] arrival_group;
  logic [2:0] arrival_pool;
  logic [5:0] arrival_queue;
  logic [7:0] arrival_length;

  always_ff @(posedge clock) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= header_valid;
    end
  end

  always_ff @(posedge clock) begin
    arrival_tag        <= header_tag;
    arrival_generation <= header_generation;
    arrival_slot       <= header_slot;
    arrival_group      <= header_group;
    arrival_pool       <= header_pool;
    arrival_queue      <= header_queue;
    arrival_length     <= header_length;
  end

  // ---------------------------------------------------------------------------
  // Configuration response input
  // ---------------------------------------------------------------------------
  // Two entries behind a registered ready, as for tracker messages below, so
  // that a response can be taken in the cycle after another left. Responses
  // come at most every second cycle, and a path that moved one per two cycles
  // never made up a cycle in which a completion, a notification or a full
  // output buffer held the head back.
  logic [1:0]                  config_count;
  logic [1:0]                  config_count_next;
  logic                        config_take;
  logic                        config_held;
  logic                        config_write;
  logic                        config_read;
  logic                        config_stage_entry;
  logic [1:0][CONFIG_BITS-1:0] config_entry_fields;
  logic [1:0][2:0]             config_entry_group;
  logic [CONFIG_BITS-1:0]      config_fields;
  logic [2:0]                  config_group;
  logic                        grant_config;

  assign config_take       = config_valid && config_ready;
  assign config_count_next = config_count + 2'(config_take) - 2'(grant_config);
  assign config_held       = config_count != 2'd0;
  assign config_group      = config_entry_group[config_read];
  assign config_fields     = config_entry_fields[config_stage_entry];

  always_ff @(posedge clock) begin
    if (reset) begin
      config_count <= '0;
      config_ready <= 1'b0;
      config_write <= 1'b0;
      config_read  <= 1'b0;
    end else begin
      config_count <= config_count_next;
      config_ready <= config_count_next != 2'd2;
      if (config_take) begin
        config_write <= !config_write;
      end
      if (grant_config) begin
        config_read <= !config_read;
      end
    end
  end

  // The output reads the granted entry a cycle after its grant, as it does
  // a message entry.
  always_ff @(posedge clock) begin
    if (grant_config) begin
      config_stage_entry <= config_read;
    end
  end

  // The group is kept apart from the descriptor so that the scheduler's
  // copy can stay beside it while the descriptor moves toward the output.
  for (genvar entry = 0; entry < 2; entry++) begin : g_config
    logic                   entry_clock;
    logic [CONFIG_BITS-1:0] fields;
    logic [2:0]             group;

    kangra_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (config_ready && (config_write == 1'(entry))),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      fields <= config_descriptor[CONFIG_BITS-1:0];
      group  <= config_descriptor[DESC_GROUP_LSB +: 3];
    end

    assign config_entry_fields[entry] = fields;
    assign config_entry_group[entry]  = group;
  end

  // ---------------------------------------------------------------------------
  // Tracker message input
  // ---------------------------------------------------------------------------
  // Two entries behind a registered ready. Entries stay in place and a read
  // pointer selects the head, so a grant only moves the pointer. While ready
  // is high the entry at the write pointer loads whatever is offered, and
  // the pointer moves only with a transfer. The fields that the scheduler
  // reads are kept apart from the descriptor, as for configuration
  // responses.
  logic [1:0]                   message_count;
  logic [1:0]                   message_count_next;
  logic                         message_take;
  logic                         message_pop;
  logic                         message_write;
  logic                         message_read;
  logic [1:0]                   message_entry_kind;
  logic [1:0][2:0]              message_entry_group;
  logic [1:0][7:0]              message_entry_tag;
  logic [1:0][3:0]              message_entry_generation;
  logic [1:0][MESSAGE_BITS-1:0] message_entry;
  logic                         message_head_valid;
  logic                         message_head_kind;
  logic [2:0]                   message_head_group;
  logic [7:0]                   message_head_tag;
  logic [3:0]                   message_head_generation;

  assign message_take       = message_valid && message_ready;
  assign message_count_next = message_count + 2'(message_take) - 2'(message_pop);
  assign message_head_valid = message_count != 2'd0;
  assign message_head_kind  = message_entry_kind[message_read];

  assign message_head_group      = message_entry_group[message_read];
  assign message_head_tag        = message_entry_tag[message_read];
  assign message_head_generation = message_entry_generation[message_read];

  always_ff @(posedge clock) begin
    if (reset) begin
      message_count <= '0;
      message_ready <= 1'b0;
      message_write <= 1'b0;
      message_read  <= 1'b0;
    end else begin
      message_count <= message_count_next;
      message_ready <= message_count_next != 2'd2;
      if (message_take) begin
        message_write <= !message_write;
      end
      if (message_pop) begin
        message_read <= !message_read;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_message
    logic                    entry_clock;
    logic                    kind;
    logic [2:0]              group;
    logic [7:0]              tag;
    logic [3:0]              generation;
    logic [MESSAGE_BITS-1:0] descriptor;

    kangra_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (message_ready && (message_write == 1'(entry))),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      kind       <= message_kind;
      group      <= message_group;
      tag        <= message_tag;
      generation <= message_descriptor[DESC_GENERATION_LSB +: 4];
      descriptor <= message_descriptor[MESSAGE_BITS-1:0];
    end

    assign message_entry_kind[entry]       = kind;
    assign message_entry_group[entry]      = group;
    assign message_entry_tag[entry]        = tag;
    assign message_entry_generation[entry] = generation;
    assign message_entry[entry]            = descriptor;
  end

  // ---------------------------------------------------------------------------
  // Output stage events
  // ---------------------------------------------------------------------------
  // Port events come from the east edge and land here before they reach the
  // counters and the release set.
  logic       start_valid;
  logic [2:0] start_group;
  logic       start_landed;
  logic [2:0] start_landed_group;
  logic       notice_release_valid;
  logic [7:0] notice_release_tag;
  logic       release_landed;
  logic [7:0] release_landed_tag;
  logic       output_message_pop;
  logic       output_poison_pop;

  always_ff @(posedge clock) begin
    if (reset) begin
      start_landed   <= 1'b0;
      release_landed <= 1'b0;
    end else begin
      start_landed   <= start_valid;
      release_landed <= notice_release_valid;
    end
  end

  always_ff @(posedge clock) begin
    start_landed_group <= start_group;
    release_landed_tag <= notice_release_tag;
  end

  // ---------------------------------------------------------------------------
  // Notification queues
  // ---------------------------------------------------------------------------
  logic                        arrival_cancelled;
  logic                        arrival_dropped;
  logic [GROUP_COUNT-1:0]      group_idle;
  logic                        cancel_landed;
  logic [7:0]                  cancel_landed_tag;
  logic                        head_grant;
  logic                        arrival_grant;
  logic [2:0]                  pick_group;
  logic [GROUP_COUNT-1:0]      head_valid;
  logic [GROUP_COUNT-1:0]      head_cancelled;
  logic [GROUP_COUNT-1:0][7:0] head_tag;
  logic [GROUP_COUNT-1:0][3:0] head_generation;
  logic [GROUP_COUNT-1:0][7:0] head_slot;
  logic [GROUP_COUNT-1:0][2:0] head_pool;
  logic [GROUP_COUNT-1:0][5:0] head_queue;
  logic [GROUP_COUNT-1:0][7:0] head_length;

  kangra_egress_queue #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_queue (
    .clock              (clock),
    .reset              (reset),
    .test_enable        (test_enable),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .status_valid       (status_valid),
    .status_tag         (status_tag),
    .status_error       (status_error),
    .arrival_valid      (arrival_valid),
    .arrival_tag        (arrival_tag),
    .arrival_generation (arrival_generation),
    .arrival_slot       (arrival_slot),
    .arrival_group      (arrival_group),
    .arrival_pool       (arrival_pool),
    .arrival_queue      (arrival_queue),
    .arrival_length     (arrival_length),
    .arrival_cancelled  (arrival_cancelled),
    .arrival_dropped    (arrival_dropped),
    .group_idle         (group_idle),
    .cancel_landed      (cancel_landed),
    .cancel_landed_tag  (cancel_landed_tag),
    .head_grant         (head_grant),
    .head_grant_group   (pick_group),
    .arrival_grant      (arrival_grant),
    .head_valid         (head_valid),
    .head_cancelled     (head_cancelled),
    .head_tag           (head_tag),
    .head_generation    (head_generation),
    .head_slot          (head_slot),
    .head_pool          (head_pool),
    .head_queue         (head_queue),
    .head_length        (head_length)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      arrival_drop_valid <= 1'b0;
    end else begin
      arrival_drop_valid <= arrival_dropped;
    end
  end

  logic [7:0] arrival_drop_tag;
  logic [2:0] arrival_drop_group;

  always_ff @(posedge clock) begin
    arrival_drop_slot  <= arrival_slot;
    arrival_drop_tag   <= arrival_tag;
    arrival_drop_group <= arrival_group;
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // A notification dropped in the commit stage after winning the scheduler
  // gives its credit back. The count and the flag are formed beforehand for
  // each case of return and take, which only select among them.
  logic [GROUP_COUNT-1:0]      credit_return;
  logic [GROUP_COUNT-1:0]      credit_refund;
  logic [GROUP_COUNT-1:0]      credit_take;
  logic [GROUP_COUNT-1:0]      credit_ok;
  logic [GROUP_COUNT-1:0][7:0] credit;
  logic [GROUP_COUNT-1:0][7:0] credit_base;
  logic [GROUP_COUNT-1:0][7:0] credit_less;
  logic [GROUP_COUNT-1:0][7:0] credit_more;

  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      credit_base[group] = credit[group] + 8'(credit_refund[group]);
      credit_less[group] = credit_base[group] - 8'd1;
      credit_more[group] = credit_base[group] + 8'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_return <= '0;
    end else begin
      credit_return <= ntf_credit;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      credit    <= '0;
      credit_ok <= '0;
    end else begin
      for (int group = 0; group < GROUP_COUNT; group++) begin
        case ({credit_return[group], credit_take[group]})
          2'b00: begin
            credit[group]    <= credit_base[group];
            credit_ok[group] <= credit_base[group] != 8'd0;
          end
          2'b01: begin
            credit[group]    <= credit_less[group];
            credit_ok[group] <= credit_base[group] > 8'd1;
          end
          2'b10: begin
            credit[group]    <= credit_more[group];
            credit_ok[group] <= credit_base[group] != 8'd255;
          end
          default: begin
            credit[group]    <= credit_base[group];
            credit_ok[group] <= credit_base[group] != 8'd0;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commit stage room
  // ---------------------------------------------------------------------------
  // The read space counts free read queue entries as this side knows them. A
  // grant needs an entry for the cycle after it without the credit that
  // arrives in the same cycle, which keeps that long wire out of the grant.
  logic                   commit_stage_valid;
  logic                   commit_stage_fresh;
  logic                   commit_stage_drop;
  logic                   commit_stage_credit;
  logic                   commit_stage_second;
  logic [7:0]             commit_stage_slot;
  logic [NOTICE_BITS-1:0] commit_stage_notice;
  logic [2:0]             commit_stage_group;
  logic [SPACE_BITS-1:0]  read_space;
  logic                   beat_present;
  logic                   commit_on_last;
  logic                   commit_done;
  logic                   commit_room;

  assign commit_stage_group = commit_stage_notice[DESC_GROUP_LSB +: 3];
  assign beat_present       = commit_stage_valid && !commit_stage_drop && (read_space != '0);
  assign commit_on_last     = commit_stage_second || !commit_stage_notice[DESC_TWO_BEATS_BIT];
  assign commit_done        = !commit_stage_valid || commit_stage_drop || (beat_present && commit_on_last);
  assign commit_room        = commit_done && ((read_space > SPACE_BITS'(1)) || ((read_space == SPACE_BITS'(1)) && !beat_present));

  always_ff @(posedge clock) begin
    if (reset) begin
      read_space <= SPACE_BITS'(READ_QUEUE_DEPTH);
    end else begin
      read_space <= read_space - SPACE_BITS'(beat_present) + SPACE_BITS'(read_credit);
    end
  end

  // ---------------------------------------------------------------------------
  // Scheduler requests
  // ---------------------------------------------------------------------------
  // A cancelled head needs no credit, because it only leaves to be dropped.
  // The queue learns of a status error a cycle late, so a candidate is also
  // checked against the error of the cycle before.
  logic [GROUP_COUNT-1:0]      notice_request;
  logic [GROUP_COUNT-1:0][7:0] candidate_tag;
  logic [GROUP_COUNT-1:0]      candidate_hit;
  logic                        notice_any;
  logic                        completion_request;
  logic                        config_request;
  logic                        message_any;
  logic                        buffer_room;
  logic                        poison_request;
  logic                        poison_any;
  logic [2:0]                  poison_pick_group;
  logic                        poison_busy;

  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      notice_request[group] = commit_room &&
        ((head_valid[group] && (head_cancelled[group] || credit_ok[group])) ||
         (arrival_valid && (arrival_group == 3'(group)) && group_idle[group] && credit_ok[group]));
      candidate_tag[group]  = head_valid[group] ? head_tag[group] : arrival_tag;
      candidate_hit[group]  = (status_cancel && (status_tag == candidate_tag[group])) ||
                              (cancel_landed && (cancel_landed_tag == candidate_tag[group]));
    end
  end

  assign notice_any         = |notice_request;
  assign completion_request = message_head_valid && (message_head_kind == MESSAGE_COMPLETION) &&
                              credit_ok[message_head_group] && buffer_room;
  assign config_request     = config_held && credit_ok[config_group] && buffer_room;
  assign message_any        = completion_request || config_request;
  assign poison_request     = poison_any && !poison_busy;

  // ---------------------------------------------------------------------------
  // Group round robin
  // ---------------------------------------------------------------------------
  logic [2:0] last_group;

  always_comb begin
    pick_group = '0;
    for (int group = GROUP_COUNT - 1; group >= 0; group--) begin
      if (notice_request[group]) begin
        pick_group = 3'(group);
      end
    end
    for (int group = GROUP_COUNT - 1; group >= 0; group--) begin
      if (notice_request[group] && (3'(group) > last_group)) begin
        pick_group = 3'(group);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------
  // One descriptor per cycle. A poison goes first. A message that lost to a
  // notification wins the next contest, so messages mostly take the cycles
  // in which the commit stage sends a second beat. A configuration response
  // goes before a completion, because a held response lowers mac_rx_tready
  // and a held completion only waits in the tracker. Responses come at most
  // one per two cycles, so completions keep at least half the messages.
  logic favor_message;
  logic grant_poison;
  logic grant_notice;
  logic grant_message;
  logic grant_completion;
  logic picked_head;

  assign grant_poison     = poison_request;
  assign grant_notice     = !poison_request && notice_any && (!message_any || !favor_message);
  assign grant_message    = !poison_request && message_any && (!notice_any || favor_message);
  assign grant_completion = grant_message && !config_request;
  assign grant_config     = grant_message && config_request;
  assign picked_head      = head_valid[pick_group];
  assign head_grant       = grant_notice && picked_head;
  assign arrival_grant    = grant_notice && !picked_head;

  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      credit_take[group] = (grant_notice && (pick_group == 3'(group)) && !(picked_head && head_cancelled[group])) ||
                           (grant_completion && (message_head_group == 3'(group))) ||
                           (grant_config && (config_group == 3'(group))) ||
                           (grant_poison && (poison_pick_group == 3'(group)));
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      favor_message <= 1'b0;
      last_group    <= '0;
    end else begin
      if (grant_message) begin
        favor_message <= 1'b0;
      end else if (grant_notice && message_any) begin
        favor_message <= 1'b1;
      end
      if (grant_notice) begin
        last_group <= pick_group;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commit stage
  // ---------------------------------------------------------------------------
  // A status error in the grant cycle finds the notification not yet sent,
  // so the commit stage drops it instead of committing it.
  logic [NOTICE_BITS-1:0] picked_notice;
  logic [7:0]             picked_slot;
  logic                   picked_drop;
  logic                   picked_credit;
  logic [7:0]             picked_tag;
  logic [3:0]             picked_generation;
  logic [2:0]             picked_pool;
  logic [5:0]             picked_queue;
  logic [7:0]             picked_length;

  assign picked_tag        = picked_head ? head_tag[pick_group]        : arrival_tag;
  assign picked_generation = picked_head ? head_generation[pick_group] : arrival_generation;
  assign picked_slot       = picked_head ? head_slot[pick_group]       : arrival_slot;
  assign picked_pool       = picked_head ? head_pool[pick_group]       : arrival_pool;
  assign picked_queue      = picked_head ? head_queue[pick_group]      : arrival_queue;
  assign picked_length     = picked_head ? head_length[pick_group]     : arrival_length;
  assign picked_credit     = !(picked_head && head_cancelled[pick_group]);
  assign picked_drop       = (picked_head ? head_cancelled[pick_group] : arrival_cancelled) || candidate_hit[pick_group];

  always_comb begin
    picked_notice                              = '0;
    picked_notice[DESC_TYPE_LSB +: 4]          = DESC_NOTIFICATION;
    picked_notice[DESC_GROUP_LSB +: 3]         = pick_group;
    picked_notice[DESC_TAG_LSB +: 8]           = picked_tag;
    picked_notice[DESC_GENERATION_LSB +: 4]    = picked_generation;
    picked_notice[DESC_HEADER_LENGTH_LSB +: 8] = picked_length;
    picked_notice[DESC_TWO_BEATS_BIT]          = picked_length > 8'(BEAT_BYTES);
    picked_notice[DESC_QUEUE_LSB +: 6]         = picked_queue;
    picked_notice[DESC_POOL_LSB +: 3]          = picked_pool;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      commit_stage_valid  <= 1'b0;
      commit_stage_fresh  <= 1'b0;
      commit_stage_drop   <= 1'b0;
      commit_stage_credit <= 1'b0;
      commit_stage_second <= 1'b0;
    end else if (grant_notice) begin
      commit_stage_valid  <= 1'b1;
      commit_stage_fresh  <= 1'b1;
      commit_stage_drop   <= picked_drop;
      commit_stage_credit <= picked_credit;
      commit_stage_second <= 1'b0;
    end else begin
      commit_stage_fresh <= 1'b0;
      if (commit_stage_drop || (beat_present && commit_on_last)) begin
        commit_stage_valid <= 1'b0;
      end else if (beat_present) begin
        commit_stage_second <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (grant_notice) begin
      commit_stage_slot   <= picked_slot;
      commit_stage_notice <= picked_notice;
    end
  end

  assign commit_valid     = commit_stage_valid && commit_stage_fresh && !commit_stage_drop;
  assign commit_tag       = commit_stage_notice[DESC_TAG_LSB +: 8];
  assign queue_drop_valid = commit_stage_valid && commit_stage_fresh && commit_stage_drop;
  assign queue_drop_slot  = commit_stage_slot;

  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      credit_refund[group] = queue_drop_valid && commit_stage_credit && (commit_stage_group == 3'(group));
    end
  end

  assign read_valid  = beat_present;
  assign read_first  = !commit_stage_second;
  assign read_last   = commit_on_last;
  assign read_slot   = commit_stage_slot;
  assign read_notice = commit_stage_notice;

  // ---------------------------------------------------------------------------
  // Message stage
  // ---------------------------------------------------------------------------
  logic                    message_stage_valid;
  logic                    message_stage_poison;
  logic                    message_stage_config;
  logic                    message_stage_entry;
  logic [1:0]              message_stage_poison_entry;
  logic [7:0]              message_stage_tag;
  logic [MESSAGE_BITS-1:0] message_stage_descriptor;
  logic                    message_stage_load;
  logic [2:0]              buffer_count;
  logic                    poison_accept;

  assign message_stage_load = grant_completion || grant_config;
  assign message_pop        = grant_completion || poison_accept || message_bounce;

  always_ff @(posedge clock) begin
    if (reset) begin
      message_stage_valid  <= 1'b0;
      message_stage_poison <= 1'b0;
      message_stage_config <= 1'b0;
    end else begin
      message_stage_valid  <= grant_completion || grant_config || grant_poison;
      message_stage_poison <= grant_poison;
      message_stage_config <= grant_config;
    end
  end

  // The message stage holds no descriptor. Its granted source is left in
  // place for one more cycle, and the message commit and the output stage
  // read it there. A new transfer into that source lands at the same edge,
  // so the output still takes the old contents.
  always_ff @(posedge clock) begin
    if (message_stage_load) begin
      message_stage_entry <= message_read;
    end
    if (grant_poison) begin
      message_stage_poison_entry <= poison_pick_index;
    end
  end

  assign message_stage_descriptor = message_stage_config ? MESSAGE_BITS'(config_fields) :
                                                           message_entry[message_stage_entry];

  assign message_commit_valid = message_stage_valid && !message_stage_config;
  assign message_commit_kind  = message_stage_poison;
  assign message_commit_tag   = message_stage_tag;

  // The output buffer frees an entry one cycle after the output takes it,
  // as the pop comes from the east edge. An entry is thus counted for three
  // cycles after its grant, and four entries let a message be granted in
  // every cycle.
  assign buffer_room = buffer_count != 3'(BUFFER_DEPTH);

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_count <= '0;
      poison_busy  <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 3'(message_stage_load) - 3'(output_message_pop);
      if (grant_poison) begin
        poison_busy <= 1'b1;
      end else if (output_poison_pop) begin
        poison_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group counts
  // ---------------------------------------------------------------------------
  // Waiting counts notifications of a group not yet through the commit stage,
  // in flight those committed whose first beat is not yet accepted at the
  // port. Each list empties in order, so a poison can count down its own
  // share of both.
  logic                                     queue_event;
  logic                                     queue_event_commit;
  logic [GROUP_COUNT-1:0][WAITING_BITS-1:0] waiting;
  logic [GROUP_COUNT-1:0][WAITING_BITS-1:0] waiting_next;
  logic [GROUP_COUNT-1:0]                   enqueued;
  logic [GROUP_COUNT-1:0][FLIGHT_BITS-1:0]  in_flight;
  logic [GROUP_COUNT-1:0][FLIGHT_BITS-1:0]  in_flight_next;

  assign queue_event        = commit_stage_valid && commit_stage_fresh;
  assign queue_event_commit = !commit_stage_drop;

  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      waiting_next[group] = waiting[group] + WAITING_BITS'(enqueued[group]) -
                            WAITING_BITS'(arrival_drop_valid && (arrival_drop_group == 3'(group))) -
                            WAITING_BITS'(queue_event && (commit_stage_group == 3'(group)));
      in_flight_next[group] = in_flight[group] +
        FLIGHT_BITS'(queue_event && queue_event_commit && (commit_stage_group == 3'(group))) -
        FLIGHT_BITS'(start_landed && (start_landed_group == 3'(group)));
    end
  end

  // An arrival is counted one cycle late, together with its drop when it
  // was dropped, which keeps the cancelled lookup off the counters. A header
  // of the poison's own arrival cycle counts as later.
  always_ff @(posedge clock) begin
    if (reset) begin
      enqueued  <= '0;
      waiting   <= '0;
      in_flight <= '0;
    end else begin
      for (int group = 0; group < GROUP_COUNT; group++) begin
        enqueued[group] <= arrival_valid && (arrival_group == 3'(group));
      end
      waiting   <= waiting_next;
      in_flight <= in_flight_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Poison queue
  // ---------------------------------------------------------------------------
  // Each poison notes how many notifications of its group were queued or in
  // flight when it left the message input for this queue, and waits until
  // all of them are dropped or have had their first beat accepted.
  // poison_ordered holds the merge condition of each entry.
  //
  // Entries stay in their slots and an age matrix orders them. The oldest
  // poison that is ordered and has a credit is granted, so a poison of a
  // group whose consumer holds its credits delays no other group.
  logic [POISON_DEPTH-1:0]                   poison_entry_valid;
  logic [POISON_DEPTH-1:0][7:0]              poison_entry_tag;
  logic [POISON_DEPTH-1:0][3:0]              poison_entry_generation;
  logic [POISON_DEPTH-1:0][2:0]              poison_entry_group;
  logic [POISON_DEPTH-1:0][WAITING_BITS-1:0] poison_entry_waiting;
  logic [POISON_DEPTH-1:0][FLIGHT_BITS-1:0]  poison_entry_flight;
  logic [POISON_DEPTH-1:0][POISON_DEPTH-1:0] poison_older;
  logic [POISON_DEPTH-1:0]                   poison_ordered;
  logic [POISON_DEPTH-1:0]                   poison_eligible;
  logic [POISON_DEPTH-1:0]                   poison_pick;
  logic [POISON_DEPTH-1:0]                   poison_write;
  logic [1:0]                                poison_pick_index;
  logic                                      poison_full;
  logic [POISON_DEPTH-1:0]                   poison_valid_next;
  logic [POISON_DEPTH-1:0]                   poison_waiting_step;
  logic [POISON_DEPTH-1:0]                   poison_flight_step;

  assign poison_full   = &poison_entry_valid;
  assign poison_accept = message_head_valid && (message_head_kind == MESSAGE_POISON) && !poison_full;

  always_comb begin
    for (int entry = 0; entry < POISON_DEPTH; entry++) begin
      poison_ordered[entry]  = (poison_entry_waiting[entry] == '0) && (poison_entry_flight[entry] == '0);
      poison_eligible[entry] = poison_entry_valid[entry] && poison_ordered[entry] &&
                               credit_ok[poison_entry_group[entry]];
    end
    for (int entry = 0; entry < POISON_DEPTH; entry++) begin
      poison_pick[entry] = poison_eligible[entry];
      for (int other = 0; other < POISON_DEPTH; other++) begin
        if ((other != entry) && poison_eligible[other] && poison_older[other][entry]) begin
          poison_pick[entry] = 1'b0;
        end
      end
    end
    poison_any        = |poison_eligible;
    poison_pick_index = '0;
    poison_pick_group = '0;
    for (int entry = 0; entry < POISON_DEPTH; entry++) begin
      poison_pick_index = poison_pick_index | ({2{poison_pick[entry]}} & 2'(entry));
      poison_pick_group = poison_pick_group | ({3{poison_pick[entry]}} & poison_entry_group[entry]);
    end
  end

  // Lowest free slot
  always_comb begin
    logic below_free;
    below_free = 1'b0;
    for (int entry = 0; entry < POISON_DEPTH; entry++) begin
      poison_write[entry] = !poison_entry_valid[entry] && !below_free;
      below_free          = below_free || !poison_entry_valid[entry];
    end
  end

  always_comb begin
    for (int entry = 0; entry < POISON_DEPTH; entry++) begin
      poison_waiting_step[entry] = queue_event && (commit_stage_group == poison_entry_group[entry]) &&
                                   (poison_entry_waiting[entry] != '0);
      poison_flight_step[entry]  = start_landed && (start_landed_group == poison_entry_group[entry]) &&
                                   (poison_entry_flight[entry] != '0);
      poison_valid_next[entry]   = (poison_entry_valid[entry] && !(grant_poison && poison_pick[entry])) ||
                                   (poison_accept && poison_write[entry]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      poison_entry_valid   <= '0;
      poison_entry_waiting <= '0;
      poison_entry_flight  <= '0;
      poison_room          <= 1'b0;
    end else begin
      poison_entry_valid <= poison_valid_next;
      poison_room        <= !(&poison_valid_next);
      for (int entry = 0; entry < POISON_DEPTH; entry++) begin
        if (poison_accept && poison_write[entry]) begin
          poison_entry_waiting[entry] <= waiting_next[message_head_group];
          poison_entry_flight[entry]  <= in_flight_next[message_head_group];
        end else begin
          poison_entry_waiting[entry] <= poison_entry_waiting[entry] - WAITING_BITS'(poison_waiting_step[entry]);
          poison_entry_flight[entry]  <= poison_entry_flight[entry] +
                                         FLIGHT_BITS'(poison_waiting_step[entry] && queue_event_commit) -
                                         FLIGHT_BITS'(poison_flight_step[entry]);
        end
      end
    end
  end

  // A new entry is younger than every entry present.
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < POISON_DEPTH; entry++) begin
      if (poison_accept && poison_write[entry]) begin
        poison_entry_tag[entry]        <= message_head_tag;
        poison_entry_generation[entry] <= message_head_generation;
        poison_entry_group[entry]      <= message_head_group;
        for (int other = 0; other < POISON_DEPTH; other++) begin
          poison_older[entry][other] <= 1'b0;
          poison_older[other][entry] <= (other != entry);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Returns to the tracker
  // ---------------------------------------------------------------------------
  // A completion at the head of the message input whose group has no credit,
  // or a poison that finds the poison queue full, goes back to the tracker's
  // search instead of waiting. The search skips groups without credit, so this
  // happens only when a notification took the last credit after the pick.
  logic message_bounce;

  assign message_bounce = message_head_valid && ((message_head_kind == MESSAGE_COMPLETION) ?
                                                 !credit_ok[message_head_group] : poison_full);

  always_ff @(posedge clock) begin
    if (reset) begin
      bounce_valid <= 1'b0;
    end else begin
      bounce_valid <= message_bounce;
    end
  end

  always_ff @(posedge clock) begin
    bounce_tag <= message_head_tag;
  end

  assign credit_mask = credit_ok;

  // ---------------------------------------------------------------------------
  // Release events
  // ---------------------------------------------------------------------------
  // Up to three notifications can be released in one cycle (last beat
  // accepted, dropped in the commit stage, dropped on arrival), so releases
  // wait in a set of pending tags and leave one per cycle. The lowest pending
  // tag is picked as a one-hot in groups of sixteen, which clears it without
  // an index decode in the loop.
  localparam int RELEASE_GROUPS = (TRACKER_ENTRIES + 15) / 16;

  logic [TRACKER_ENTRIES-1:0]                release_pending;
  logic [TRACKER_ENTRIES-1:0]                release_set;
  logic [RELEASE_GROUPS*16-1:0]              release_padded;
  logic [RELEASE_GROUPS-1:0]                 release_group_any;
  logic [RELEASE_GROUPS-1:0]                 release_group_first;
  logic [RELEASE_GROUPS*16-1:0]              release_lowest;
  logic [RELEASE_GROUPS*16-1:0]              release_pick;
  logic [7:0]                                release_index;

  always_comb begin
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      release_set[entry] = (release_landed && (release_landed_tag == 8'(entry))) ||
                           (queue_drop_valid && (commit_tag == 8'(entry))) ||
                           (arrival_drop_valid && (arrival_drop_tag == 8'(entry)));
    end
  end

  always_comb begin
    release_padded                        = '0;
    release_padded[TRACKER_ENTRIES-1:0]   = release_pending;
    for (int group = 0; group < RELEASE_GROUPS; group++) begin
      logic below;
      release_group_any[group] = |release_padded[16*group +: 16];
      below = 1'b0;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        release_lowest[16*group + bit_index] = release_padded[16*group + bit_index] && !below;
        below = below || release_padded[16*group + bit_index];
      end
    end
    for (int group = 0; group < RELEASE_GROUPS; group++) begin
      release_group_first[group] = release_group_any[group];
      for (int lower = 0; lower < group; lower++) begin
        if (release_group_any[lower]) begin
          release_group_first[group] = 1'b0;
        end
      end
    end
    release_index = '0;
    for (int entry = 0; entry < RELEASE_GROUPS * 16; entry++) begin
      release_pick[entry] = release_lowest[entry] && release_group_first[entry / 16];
      if (release_pick[entry]) begin
        release_index = release_index | 8'(entry);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      release_pending <= '0;
      release_valid   <= 1'b0;
      release_tag     <= '0;
    end else begin
      release_pending <= (release_pending & ~release_pick[TRACKER_ENTRIES-1:0]) | release_set;
      release_valid   <= |release_group_any;
      release_tag     <= release_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  assign message_stage_tag = message_stage_poison ? poison_entry_tag[message_stage_poison_entry] :
                                                    message_entry_tag[message_stage_entry];

  logic                        commit_first_valid;
  logic [FLIGHT_POINTS:0]      output_flight_valid;
  logic [FLIGHT_POINTS:0][7:0] output_flight_tag;

  assign commit_first_valid  = commit_stage_valid && !commit_stage_drop && !commit_stage_second;
  assign output_flight_valid = {commit_first_valid, flight_valid};
  assign output_flight_tag   = {commit_tag, flight_tag};

  kangra_egress_output #(
    .FLIGHT_POINTS (FLIGHT_POINTS + 1),
    .BUFFER_DEPTH  (BUFFER_DEPTH)
  ) u_output (
    .clock                    (clock),
    .reset                    (reset),
    .test_enable              (test_enable),
    .ntf_valid                (ntf_valid),
    .ntf_ready                (ntf_ready),
    .ntf_desc_valid           (ntf_desc_valid),
    .ntf_desc                 (ntf_desc),
    .ntf_data_valid           (ntf_data_valid),
    .ntf_data                 (ntf_data),
    .ntf_data_last            (ntf_data_last),
    .transit_valid            (transit_valid),
    .transit_first            (transit_first),
    .transit_last             (transit_last),
    .transit_notice           (transit_notice),
    .transit_data             (transit_data),
    .skid_full                (skid_full),
    .message_stage_valid      (message_stage_valid),
    .message_stage_poison     (message_stage_poison),
    .message_stage_descriptor (message_stage_descriptor),
    .poison_tag               (poison_entry_tag[message_stage_poison_entry]),
    .poison_generation        (poison_entry_generation[message_stage_poison_entry]),
    .poison_group             (poison_entry_group[message_stage_poison_entry]),
    .message_pop              (output_message_pop),
    .poison_pop               (output_poison_pop),
    .flight_valid             (output_flight_valid),
    .flight_tag               (output_flight_tag),
    .start_valid              (start_valid),
    .start_group              (start_group),
    .notice_release_valid     (notice_release_valid),
    .notice_release_tag       (notice_release_tag),
    .message_release_valid    (message_release_valid),
    .message_release_kind     (message_release_kind),
    .message_release_tag      (message_release_tag)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  for (genvar group = 0; group < GROUP_COUNT; group++) begin : g_check
    credit_not_negative : assert property (@(posedge clock) disable iff (reset)
      credit_take[group] |-> credit[group] != 8'd0);
  end

  release_once : assert property (@(posedge clock) disable iff (reset)
    (release_set & release_pending) == '0);

  read_space_kept : assert property (@(posedge clock) disable iff (reset)
    read_space <= SPACE_BITS'(READ_QUEUE_DEPTH));

  buffer_count_kept : assert property (@(posedge clock) disable iff (reset)
    buffer_count <= 3'(BUFFER_DEPTH));

  config_taken_with_room : assert property (@(posedge clock) disable iff (reset)
    config_take |-> config_count != 2'd2);

  config_granted_when_held : assert property (@(posedge clock) disable iff (reset)
    grant_config |-> config_held);

  message_taken_with_room : assert property (@(posedge clock) disable iff (reset)
    message_take |-> message_count != 2'd2);

  release_one_picked : assert property (@(posedge clock) disable iff (reset)
    $countones(release_pick) <= 1);

  message_fields_agree : assert property (@(posedge clock) disable iff (reset)
    message_valid |-> (message_tag == message_descriptor[DESC_TAG_LSB +: 8]) &&
                      (message_group == message_descriptor[DESC_GROUP_LSB +: 3]));

  message_high_bits_zero : assert property (@(posedge clock) disable iff (reset)
    message_valid |-> message_descriptor[DESC_BITS-1:MESSAGE_BITS] == '0);

  config_high_bits_zero : assert property (@(posedge clock) disable iff (reset)
    config_valid |-> config_descriptor[DESC_BITS-1:CONFIG_BITS] == '0);

  completion_without_credit_returned : assert property (@(posedge clock) disable iff (reset)
    message_head_valid && (message_head_kind == MESSAGE_COMPLETION) && !credit_ok[message_head_group]
    |-> message_pop && !grant_completion);

  poison_without_room_returned : assert property (@(posedge clock) disable iff (reset)
    message_head_valid && (message_head_kind == MESSAGE_POISON) && poison_full |-> message_pop && !poison_accept);

  one_poison_picked : assert property (@(posedge clock) disable iff (reset)
    $countones(poison_pick) <= 1 && (poison_any == (poison_pick != '0)));

  for (genvar entry = 0; entry < POISON_DEPTH; entry++) begin : g_poison_check
    for (genvar other = 0; other < POISON_DEPTH; other++) begin : g_pair
      if (other != entry) begin : g_distinct
        poison_age_order : assert property (@(posedge clock) disable iff (reset)
          poison_entry_valid[entry] && poison_entry_valid[other]
          |-> poison_older[entry][other] != poison_older[other][entry]);

        poison_group_in_order : assert property (@(posedge clock) disable iff (reset)
          grant_poison && poison_pick[entry] && poison_entry_valid[other]
          && (poison_entry_group[other] == poison_entry_group[entry]) |-> !poison_older[other][entry]);
      end
    end
  end

endmodule

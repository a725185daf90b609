// ============================================================================
// kangra_egress.sv : notification scheduler, credits and commit stages
// ============================================================================

module kangra_egress
  import kangra_pkg::*;
#(
  parameter  int TRACKER_ENTRIES  = 144,
  parameter  int READ_QUEUE_DEPTH = 5,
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
  localparam int WAITING_BITS  = 8;
  localparam int FLIGHT_BITS   = 4;

  logic status_cancel;

  assign status_cancel = status_valid && status_error;

  // ---------------------------------------------------------------------------
  // Notification queues
  // ---------------------------------------------------------------------------
  logic                             header_cancelled;
  logic                             header_dropped;
  logic [GROUP_COUNT-1:0]           group_idle;
  logic                             head_grant;
  logic                             bypass_grant;
  logic [2:0]                       pick_group;
  logic [GROUP_COUNT-1:0]           head_valid;
  logic [GROUP_COUNT-1:0]           head_cancelled;
  logic [GROUP_COUNT-1:0][7:0]      head_tag;
  logic [GROUP_COUNT-1:0][3:0]      head_generation;
  logic [GROUP_COUNT-1:0][7:0]      head_slot;
  logic [GROUP_COUNT-1:0][2:0]      head_pool;
  logic [GROUP_COUNT-1:0][5:0]      head_queue;
  logic [GROUP_COUNT-1:0][7:0]      head_length;

  kangra_egress_queue #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_queue (
    .clock             (clock),
    .reset             (reset),
    .test_enable       (test_enable),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .status_valid      (status_valid),
    .status_tag        (status_tag),
    .status_error      (status_error),
    .header_valid      (header_valid),
    .header_tag        (header_tag),
    .header_generation (header_generation),
    .header_slot       (header_slot),
    .header_group      (header_group),
    .header_pool       (header_pool),
    .header_queue      (header_queue),
    .header_length     (header_length),
    .header_cancelled  (header_cancelled),
    .header_dropped    (header_dropped),
    .group_idle        (group_idle),
    .head_grant        (head_grant),
    .head_grant_group  (pick_group),
    .bypass_grant      (bypass_grant),
    .head_valid        (head_valid),
    .head_cancelled    (head_cancelled),
    .head_tag          (head_tag),
    .head_generation   (head_generation),
    .head_slot         (head_slot),
    .head_pool         (head_pool),
    .head_queue        (head_queue),
    .head_length       (head_length)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      arrival_drop_valid <= 1'b0;
    end else begin
      arrival_drop_valid <= header_dropped;
    end
  end

  always_ff @(posedge clock) begin
    arrival_drop_slot <= header_slot;
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // A notification dropped in the commit stage after winning the scheduler
  // gives its credit back.
  logic [GROUP_COUNT-1:0]      credit_return;
  logic [GROUP_COUNT-1:0]      credit_refund;
  logic [GROUP_COUNT-1:0]      credit_take;
  logic [GROUP_COUNT-1:0]      credit_ok;
  logic [GROUP_COUNT-1:0][7:0] credit;
  logic [GROUP_COUNT-1:0][7:0] credit_base;

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_return <= '0;
    end else begin
      credit_return <= ntf_credit;
    end
  end

  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      credit_base[group] = credit[group] + 8'(credit_return[group]) + 8'(credit_refund[group]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      credit    <= '0;
      credit_ok <= '0;
    end else begin
      for (int group = 0; group < GROUP_COUNT; group++) begin
        credit[group]    <= credit_base[group] - 8'(credit_take[group]);
        credit_ok[group] <= (credit_base[group] > 8'd1) || ((credit_base[group] == 8'd1) && !credit_take[group]);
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
  logic [GROUP_COUNT-1:0]      notice_request;
  logic [GROUP_COUNT-1:0][7:0] candidate_tag;
  logic [GROUP_COUNT-1:0]      candidate_hit;
  logic                        notice_any;
  logic [2:0]                  config_group;
  logic                        completion_request;
  logic                        config_request;
  logic                        message_any;
  logic                        buffer_room;
  logic                        poison_request;
  logic                        poison_head_valid;
  logic                        poison_ordered;
  logic [2:0]                  poison_head_group;
  logic                        poison_busy;

  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      notice_request[group] = commit_room &&
        ((head_valid[group] && (head_cancelled[group] || credit_ok[group])) ||
         (header_valid && (header_group == 3'(group)) && group_idle[group] && credit_ok[group]));
      candidate_tag[group]  = head_valid[group] ? head_tag[group] : header_tag;
      candidate_hit[group]  = status_cancel && (status_tag == candidate_tag[group]);
    end
  end

  assign notice_any         = |notice_request;
  assign config_group       = config_descriptor[DESC_GROUP_LSB +: 3];
  assign completion_request = message_valid && (message_kind == MESSAGE_COMPLETION) && credit_ok[message_group] && buffer_room;
  assign config_request     = config_valid && credit_ok[config_group] && buffer_room;
  assign message_any        = completion_request || config_request;
  assign poison_request     = poison_head_valid && poison_ordered && credit_ok[poison_head_group] && !poison_busy;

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
  // in which the commit stage sends a second beat. Completions and
  // configuration responses take turns among the messages.
  logic favor_message;
  logic favor_config;
  logic grant_poison;
  logic grant_notice;
  logic grant_message;
  logic grant_completion;
  logic grant_config;
  logic picked_head;

  assign grant_poison     = poison_request;
  assign grant_notice     = !poison_request && notice_any && (!message_any || !favor_message);
  assign grant_message    = !poison_request && message_any && (!notice_any || favor_message);
  assign grant_completion = grant_message && completion_request && (!config_request || !favor_config);
  assign grant_config     = grant_message && config_request && (!completion_request || favor_config);
  assign picked_head      = head_valid[pick_group];
  assign head_grant       = grant_notice && picked_head;
  assign bypass_grant     = grant_notice && !picked_head;

  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      credit_take[group] = (grant_notice && (pick_group == 3'(group)) && !(picked_head && head_cancelled[group])) ||
                           (grant_completion && (message_group == 3'(group))) ||
                           (grant_config && (config_group == 3'(group))) ||
                           (grant_poison && (poison_head_group == 3'(group)));
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      favor_message <= 1'b0;
      favor_config  <= 1'b0;
      last_group    <= '0;
    end else begin
      if (grant_message) begin
        favor_message <= 1'b0;
      end else if (grant_notice && message_any) begin
        favor_message <= 1'b1;
      end
      if (grant_completion) begin
        favor_config <= 1'b1;
      end else if (grant_config) begin
        favor_config <= 1'b0;
      end
      if (grant_notice) begin
        last_group <= pick_group;
      end
    end
  end

  assign config_ready = !reset && grant_config;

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

  assign picked_tag        = picked_head ? head_tag[pick_group]        : header_tag;
  assign picked_generation = picked_head ? head_generation[pick_group] : header_generation;
  assign picked_slot       = picked_head ? head_slot[pick_group]       : header_slot;
  assign picked_pool       = picked_head ? head_pool[pick_group]       : header_pool;
  assign picked_queue      = picked_head ? head_queue[pick_group]      : header_queue;
  assign picked_length     = picked_head ? head_length[pick_group]     : header_length;
  assign picked_credit     = !(picked_head && head_cancelled[pick_group]);
  assign picked_drop       = (picked_head ? head_cancelled[pick_group] : header_cancelled) || candidate_hit[pick_group];

  always_comb begin
    picked_notice                                     = '0;
    picked_notice[DESC_TYPE_LSB +: 4]                 = DESC_NOTIFICATION;
    picked_notice[DESC_GROUP_LSB +: 3]                = pick_group;
    picked_notice[DESC_TAG_LSB +: 8]                  = picked_tag;
    picked_notice[DESC_GENERATION_LSB +: 4]           = picked_generation;
    picked_notice[DESC_HEADER_LENGTH_LSB +: 8]        = picked_length;
    picked_notice[DESC_TWO_BEATS_BIT]                 = picked_length > 8'(BEAT_BYTES);
    picked_notice[DESC_QUEUE_LSB +: 6]                = picked_queue;
    picked_notice[DESC_POOL_LSB +: 3]                 = picked_pool;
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
  logic                 message_stage_valid;
  logic                 message_stage_poison;
  logic                 message_stage_config;
  logic [7:0]           message_stage_tag;
  logic [3:0]           message_stage_generation;
  logic [2:0]           message_stage_group;
  logic [DESC_BITS-1:0] message_stage_descriptor;
  logic                 message_stage_load;
  logic                 message_stage_clock;
  logic [1:0]           buffer_count;
  logic                 message_pop;
  logic                 poison_pop;
  logic [7:0]           poison_head_tag;
  logic [3:0]           poison_head_generation;

  assign message_stage_load = grant_completion || grant_config;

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

  always_ff @(posedge clock) begin
    if (grant_poison) begin
      message_stage_tag        <= poison_head_tag;
      message_stage_generation <= poison_head_generation;
      message_stage_group      <= poison_head_group;
    end else if (grant_completion) begin
      message_stage_tag        <= message_tag;
      message_stage_generation <= message_descriptor[DESC_GENERATION_LSB +: 4];
      message_stage_group      <= message_group;
    end
  end

  kangra_clock_gate u_message_gate (
    .clock       (clock),
    .enable      (message_stage_load),
    .test_enable (test_enable),
    .gated_clock (message_stage_clock)
  );

  always_ff @(posedge message_stage_clock) begin
    message_stage_descriptor <= grant_config ? config_descriptor : message_descriptor;
  end

  assign message_commit_valid = message_stage_valid && !message_stage_config;
  assign message_commit_kind  = message_stage_poison;
  assign message_commit_tag   = message_stage_tag;

  // Buffer room counts messages granted and not yet taken by the output.
  assign buffer_room = (buffer_count != 2'd2) || message_pop;

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_count <= '0;
      poison_busy  <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(message_stage_load) - 2'(message_pop);
      if (grant_poison) begin
        poison_busy <= 1'b1;
      end else if (poison_pop) begin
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
  logic                                     start_valid;
  logic [2:0]                               start_group;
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
                            WAITING_BITS'(queue_event && (commit_stage_group == 3'(group)));
      in_flight_next[group] = in_flight[group] +
        FLIGHT_BITS'(queue_event && queue_event_commit && (commit_stage_group == 3'(group))) -
        FLIGHT_BITS'(start_valid && (start_group == 3'(group)));
    end
  end

  // An arrival is counted one cycle late, which keeps the cancelled lookup
  // off the counters. A header of the poison's own arrival cycle counts as
  // later.
  always_ff @(posedge clock) begin
    if (reset) begin
      enqueued  <= '0;
      waiting   <= '0;
      in_flight <= '0;
    end else begin
      for (int group = 0; group < GROUP_COUNT; group++) begin
        enqueued[group] <= header_valid && (header_group == 3'(group)) && !header_dropped;
      end
      waiting   <= waiting_next;
      in_flight <= in_flight_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Poison queue
  // ---------------------------------------------------------------------------
  // Each poison notes how many notifications of its group were queued or in
  // flight when it arrived and waits until all of them are dropped or have
  // had their first beat accepted. poison_ordered is the merge condition.
  logic [POISON_DEPTH-1:0]                   poison_entry_valid;
  logic [POISON_DEPTH-1:0][7:0]              poison_entry_tag;
  logic [POISON_DEPTH-1:0][3:0]              poison_entry_generation;
  logic [POISON_DEPTH-1:0][2:0]              poison_entry_group;
  logic [POISON_DEPTH-1:0][WAITING_BITS-1:0] poison_entry_waiting;
  logic [POISON_DEPTH-1:0][FLIGHT_BITS-1:0]  poison_entry_flight;
  logic [1:0]                                poison_read;
  logic [1:0]                                poison_write;
  logic                                      poison_accept;
  logic [POISON_DEPTH-1:0]                   poison_waiting_step;
  logic [POISON_DEPTH-1:0]                   poison_flight_step;

  assign poison_accept          = message_valid && (message_kind == MESSAGE_POISON) && !poison_entry_valid[poison_write];
  assign message_ready          = !reset && (poison_accept || grant_completion);
  assign poison_head_valid      = poison_entry_valid[poison_read];
  assign poison_head_tag        = poison_entry_tag[poison_read];
  assign poison_head_generation = poison_entry_generation[poison_read];
  assign poison_head_group      = poison_entry_group[poison_read];
  assign poison_ordered         = (poison_entry_waiting[poison_read] == '0) && (poison_entry_flight[poison_read] == '0);

  always_comb begin
    for (int entry = 0; entry < POISON_DEPTH; entry++) begin
      poison_waiting_step[entry] = queue_event && (commit_stage_group == poison_entry_group[entry]) &&
                                   (poison_entry_waiting[entry] != '0);
      poison_flight_step[entry]  = start_valid && (start_group == poison_entry_group[entry]) &&
                                   (poison_entry_flight[entry] != '0);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      poison_entry_valid   <= '0;
      poison_entry_waiting <= '0;
      poison_entry_flight  <= '0;
      poison_read          <= '0;
      poison_write         <= '0;
    end else begin
      for (int entry = 0; entry < POISON_DEPTH; entry++) begin
        if (poison_accept && (poison_write == 2'(entry))) begin
          poison_entry_valid[entry]   <= 1'b1;
          poison_entry_waiting[entry] <= waiting_next[message_group];
          poison_entry_flight[entry]  <= in_flight_next[message_group];
        end else begin
          poison_entry_waiting[entry] <= poison_entry_waiting[entry] - WAITING_BITS'(poison_waiting_step[entry]);
          poison_entry_flight[entry]  <= poison_entry_flight[entry] +
                                         FLIGHT_BITS'(poison_waiting_step[entry] && queue_event_commit) -
                                         FLIGHT_BITS'(poison_flight_step[entry]);
          if (grant_poison && (poison_read == 2'(entry))) begin
            poison_entry_valid[entry] <= 1'b0;
          end
        end
      end
      if (poison_accept) begin
        poison_write <= poison_write + 2'd1;
      end
      if (grant_poison) begin
        poison_read <= poison_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < POISON_DEPTH; entry++) begin
      if (poison_accept && (poison_write == 2'(entry))) begin
        poison_entry_tag[entry]        <= message_tag;
        poison_entry_generation[entry] <= message_descriptor[DESC_GENERATION_LSB +: 4];
        poison_entry_group[entry]      <= message_group;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Release events
  // ---------------------------------------------------------------------------
  // Up to three notifications can be released in one cycle (last beat
  // accepted, dropped in the commit stage, dropped on arrival), so releases
  // wait in a set of pending tags and leave one per cycle.
  logic [TRACKER_ENTRIES-1:0]         release_pending;
  logic [TRACKER_ENTRIES-1:0]         release_set;
  logic                               release_found;
  logic [$clog2(TRACKER_ENTRIES)-1:0] release_index;
  logic                               notice_release_valid;
  logic [7:0]                         notice_release_tag;

  always_comb begin
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      release_set[entry] = (notice_release_valid && (notice_release_tag == 8'(entry))) ||
                           (queue_drop_valid && (commit_tag == 8'(entry))) ||
                           (header_dropped && (header_tag == 8'(entry)));
    end
  end

  kangra_find_first #(
    .WIDTH (TRACKER_ENTRIES)
  ) u_release_search (
    .bits  (release_pending),
    .found (release_found),
    .index (release_index)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      release_pending <= '0;
      release_valid   <= 1'b0;
      release_tag     <= '0;
    end else begin
      release_pending <= release_pending | release_set;
      if (release_found) begin
        release_pending[release_index] <= 1'b0;
      end
      release_valid <= release_found;
      release_tag   <= 8'(release_index);
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  logic                          commit_first_valid;
  logic [FLIGHT_POINTS:0]        output_flight_valid;
  logic [FLIGHT_POINTS:0][7:0]   output_flight_tag;

  assign commit_first_valid  = commit_stage_valid && !commit_stage_drop && !commit_stage_second;
  assign output_flight_valid = {commit_first_valid, flight_valid};
  assign output_flight_tag   = {commit_tag, flight_tag};

  kangra_egress_output #(
    .FLIGHT_POINTS (FLIGHT_POINTS + 1)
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
    .message_stage_tag        (message_stage_tag),
    .message_stage_generation (message_stage_generation),
    .message_stage_group      (message_stage_group),
    .message_pop              (message_pop),
    .poison_pop               (poison_pop),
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

endmodule

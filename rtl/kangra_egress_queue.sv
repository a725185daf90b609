// ============================================================================
// kangra_egress_queue.sv : per-group notification queues linked by tag
// ============================================================================

module kangra_egress_queue
  import kangra_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 144
) (
  input  logic                             clock,
  input  logic                             reset,
  input  logic                             test_enable,

  // Frame life
  input  logic                             alloc_valid,
  input  logic [7:0]                       alloc_tag,
  input  logic                             status_valid,
  input  logic [7:0]                       status_tag,
  input  logic                             status_error,

  // Arriving headers, from the egress input register
  input  logic                             arrival_valid,
  input  logic [7:0]                       arrival_tag,
  input  logic [3:0]                       arrival_generation,
  input  logic [7:0]                       arrival_slot,
  input  logic [2:0]                       arrival_group,
  input  logic [2:0]                       arrival_pool,
  input  logic [5:0]                       arrival_queue,
  input  logic [7:0]                       arrival_length,
  output logic                             arrival_cancelled,
  output logic                             arrival_dropped,
  output logic [GROUP_COUNT-1:0]           group_idle,
  output logic                             cancel_landed,
  output logic [7:0]                       cancel_landed_tag,

  // Grants
  input  logic                             head_grant,
  input  logic [2:0]                       head_grant_group,
  input  logic                             arrival_grant,

  // Queue heads
  output logic [GROUP_COUNT-1:0]           head_valid,
  output logic [GROUP_COUNT-1:0]           head_cancelled,
  output logic [GROUP_COUNT-1:0][7:0]      head_tag,
  output logic [GROUP_COUNT-1:0][3:0]      head_generation,
  output logic [GROUP_COUNT-1:0][7:0]      head_slot,
  output logic [GROUP_COUNT-1:0][2:0]      head_pool,
  output logic [GROUP_COUNT-1:0][5:0]      head_queue,
  output logic [GROUP_COUNT-1:0][7:0]      head_length
);

  // The header length is 1 to 128, so its low seven bits are stored and a
  // zero there stands for 128.
  localparam int FIELD_BITS = 4 + 8 + 3 + 6 + 7;
  localparam int TAG_SPACE  = 256;

  // ---------------------------------------------------------------------------
  // Cancelled tags
  // ---------------------------------------------------------------------------
  // Allocations and status errors come from the west edge, so they land in a
  // register before any flag here uses them. A lookup therefore also compares
  // the landed error. An error of the current cycle reaches the queue a cycle
  // later, and until then only the scheduler's grant checks it. A status
  // error in the cycle of the allocation wins, because a one-beat frame
  // brings both in the same cycle.
  logic                       status_cancel;
  logic                       alloc_landed;
  logic [7:0]                 alloc_landed_tag;
  logic [TRACKER_ENTRIES-1:0] cancelled;
  logic [TAG_SPACE-1:0]       cancelled_by_tag;

  // The lookups take the cancel state as arguments, because a continuous
  // assignment that calls a function follows only the function's arguments.
  function automatic logic landed_hit(input logic       landed,
                                      input logic [7:0] landed_tag,
                                      input logic [7:0] tag);
    landed_hit = landed && (landed_tag == tag);
  endfunction

  function automatic logic cancelled_now(input logic [TAG_SPACE-1:0] by_tag,
                                         input logic                 landed,
                                         input logic [7:0]           landed_tag,
                                         input logic [7:0]           tag);
    cancelled_now = by_tag[tag] || landed_hit(landed, landed_tag, tag);
  endfunction

  assign status_cancel = status_valid && status_error;

  always_ff @(posedge clock) begin
    if (reset) begin
      alloc_landed  <= 1'b0;
      cancel_landed <= 1'b0;
    end else begin
      alloc_landed  <= alloc_valid;
      cancel_landed <= status_cancel;
    end
  end

  always_ff @(posedge clock) begin
    alloc_landed_tag  <= alloc_tag;
    cancel_landed_tag <= status_tag;
  end

  always_comb begin
    cancelled_by_tag                      = '0;
    cancelled_by_tag[TRACKER_ENTRIES-1:0] = cancelled;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      cancelled <= '0;
    end else begin
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        if (cancel_landed && (cancel_landed_tag == 8'(entry))) begin
          cancelled[entry] <= 1'b1;
        end else if (alloc_landed && (alloc_landed_tag == 8'(entry))) begin
          cancelled[entry] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group state
  // ---------------------------------------------------------------------------
  // Each group holds its head, then a list linked through the per-tag store.
  // The next register keeps the fields of the first list entry and the tag
  // that follows it, so a head is refilled from flops and the store read has
  // a cycle of its own.
  logic [GROUP_COUNT-1:0]                 list_busy;
  logic [GROUP_COUNT-1:0][7:0]            list_first;
  logic [GROUP_COUNT-1:0][7:0]            list_last;
  logic [GROUP_COUNT-1:0]                 next_valid;
  logic [GROUP_COUNT-1:0]                 next_cancelled;
  logic [GROUP_COUNT-1:0][FIELD_BITS-1:0] next_fields;
  logic [GROUP_COUNT-1:0][7:0]            next_follower;

  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      group_idle[group] = !head_valid[group] && !list_busy[group];
    end
  end

  // ---------------------------------------------------------------------------
  // Arrival
  // ---------------------------------------------------------------------------
  // An idle group takes the header as its head, or hands it straight to the
  // scheduler. A busy group appends it to its list, or drops it at once when
  // its frame is already cancelled.
  logic [FIELD_BITS-1:0] arrival_fields;
  logic                  arrival_to_head;
  logic                  arrival_to_list;
  logic                  append;
  logic [7:0]            append_last;

  assign arrival_fields    = {arrival_generation, arrival_slot, arrival_pool, arrival_queue, arrival_length[6:0]};
  assign arrival_cancelled = cancelled_now(cancelled_by_tag, cancel_landed, cancel_landed_tag, arrival_tag);
  assign arrival_to_head   = arrival_valid && group_idle[arrival_group];
  assign arrival_to_list   = arrival_valid && !group_idle[arrival_group];
  assign arrival_dropped   = arrival_to_list && arrival_cancelled;
  assign append            = arrival_to_list && !arrival_cancelled;
  assign append_last       = list_last[arrival_group];

  // ---------------------------------------------------------------------------
  // Store reads
  // ---------------------------------------------------------------------------
  // The read is registered as it is, and in the cycle after it the read
  // stands in for its group's next register. The follower of a list's only
  // entry is written to the store in the cycle that it arrives, which a read
  // of that cycle cannot see. Such a read is marked, and its follower is then
  // the list's last tag.
  logic [GROUP_COUNT-1:0] fetch_for;
  logic [7:0]             fetch_tag;
  logic [GROUP_COUNT-1:0] fetched_for;
  logic                   fetched_cancelled;
  logic [FIELD_BITS-1:0]  fetched_fields;
  logic [7:0]             fetched_stored;
  logic                   fetched_behind;
  logic [7:0]             fetched_follower;
  logic [FIELD_BITS-1:0]  store_fields [TAG_SPACE];
  logic [7:0]             store_next   [TAG_SPACE];

  always_ff @(posedge clock) begin
    if (reset) begin
      fetched_for <= '0;
    end else begin
      fetched_for <= fetch_for;
    end
  end

  // The read registers load in every cycle and count only with fetched_for.
  always_ff @(posedge clock) begin
    fetched_fields    <= store_fields[fetch_tag];
    fetched_stored    <= store_next[fetch_tag];
    fetched_behind    <= append && list_busy[arrival_group] && (append_last == fetch_tag);
    fetched_cancelled <= cancelled_now(cancelled_by_tag, cancel_landed, cancel_landed_tag, fetch_tag);
  end

  always_comb begin
    fetched_follower = fetched_stored;
    for (int group = 0; group < GROUP_COUNT; group++) begin
      if (fetched_behind && fetched_for[group]) begin
        fetched_follower = list_last[group];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head refill and list advance
  // ---------------------------------------------------------------------------
  // An empty head takes the next register. A list of one entry empties, or
  // restarts with the arrival of the same cycle.
  logic [GROUP_COUNT-1:0]                 next_ready;
  logic [GROUP_COUNT-1:0][FIELD_BITS-1:0] next_fields_now;
  logic [GROUP_COUNT-1:0][7:0]            next_follower_now;
  logic [GROUP_COUNT-1:0]                 next_cancelled_now;
  logic [GROUP_COUNT-1:0]                 move;
  logic [GROUP_COUNT-1:0]                 single;
  logic [GROUP_COUNT-1:0]                 keep;
  logic [GROUP_COUNT-1:0]                 append_here;
  logic [GROUP_COUNT-1:0]                 first_from_arrival;
  logic [GROUP_COUNT-1:0][7:0]            first_kept;

  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      next_ready[group]         = next_valid[group] || fetched_for[group];
      next_fields_now[group]    = next_valid[group] ? next_fields[group]    : fetched_fields;
      next_follower_now[group]  = next_valid[group] ? next_follower[group]  : fetched_follower;
      next_cancelled_now[group] = next_valid[group] ? next_cancelled[group] : fetched_cancelled;
      move[group]               = !head_valid[group] && next_ready[group];
      single[group]             = list_first[group] == list_last[group];
      keep[group]               = list_busy[group] && !(move[group] && single[group]);
      append_here[group]        = append && (arrival_group == 3'(group));
      first_from_arrival[group] = append_here[group] && !keep[group];
      first_kept[group]         = move[group] ? next_follower_now[group] : list_first[group];
    end
  end

  // ---------------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------------
  // A list that advanced past its first entry needs the fields of the new
  // one. An arrival never causes a read, because it fills the next register
  // of a list that it starts. Two groups can advance in one cycle, so the
  // lowest group is read first and the other asks again.
  logic [GROUP_COUNT-1:0] fetch_wanted;
  logic [GROUP_COUNT-1:0] fetch_pick;
  logic [7:0]             fetch_pick_tag;

  always_comb begin
    logic lower;
    lower          = 1'b0;
    fetch_pick_tag = '0;
    for (int group = 0; group < GROUP_COUNT; group++) begin
      fetch_wanted[group] = keep[group] && (move[group] || !next_ready[group]) && !fetch_for[group];
      fetch_pick[group]   = fetch_wanted[group] && !lower;
      lower               = lower || fetch_wanted[group];
      fetch_pick_tag      = fetch_pick_tag | ({8{fetch_pick[group]}} & first_kept[group]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      fetch_for <= '0;
    end else begin
      fetch_for <= fetch_pick;
    end
  end

  always_ff @(posedge clock) begin
    fetch_tag <= fetch_pick_tag;
  end

  // ---------------------------------------------------------------------------
  // Per-tag store
  // ---------------------------------------------------------------------------
  logic [TRACKER_ENTRIES-1:0] fields_write;
  logic [TRACKER_ENTRIES-1:0] next_write;

  always_comb begin
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      fields_write[entry] = append && (arrival_tag == 8'(entry));
      next_write[entry]   = append && list_busy[arrival_group] && (append_last == 8'(entry));
    end
  end

  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_store
    logic                  fields_clock;
    logic                  next_clock;
    logic [FIELD_BITS-1:0] fields;
    logic [7:0]            next;

    kangra_clock_gate u_fields_gate (
      .clock       (clock),
      .enable      (fields_write[entry]),
      .test_enable (test_enable),
      .gated_clock (fields_clock)
    );

    kangra_clock_gate u_next_gate (
      .clock       (clock),
      .enable      (next_write[entry]),
      .test_enable (test_enable),
      .gated_clock (next_clock)
    );

    always_ff @(posedge fields_clock) begin
      fields <= arrival_fields;
    end

    always_ff @(posedge next_clock) begin
      next <= arrival_tag;
    end

    assign store_fields[entry] = fields;
    assign store_next[entry]   = next;
  end

  for (genvar entry = TRACKER_ENTRIES; entry < TAG_SPACE; entry++) begin : g_unused_tag
    assign store_fields[entry] = '0;
    assign store_next[entry]   = '0;
  end

  // ---------------------------------------------------------------------------
  // Lists and next registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      list_busy      <= '0;
      next_valid     <= '0;
      next_cancelled <= '0;
    end else begin
      for (int group = 0; group < GROUP_COUNT; group++) begin
        list_busy[group] <= keep[group] || append_here[group];
        if (first_from_arrival[group]) begin
          next_valid[group]     <= 1'b1;
          next_cancelled[group] <= 1'b0;
        end else if (move[group]) begin
          next_valid[group] <= 1'b0;
        end else if (fetched_for[group]) begin
          next_valid[group]     <= 1'b1;
          next_cancelled[group] <= fetched_cancelled || landed_hit(cancel_landed, cancel_landed_tag, list_first[group]);
        end else if (landed_hit(cancel_landed, cancel_landed_tag, list_first[group])) begin
          next_cancelled[group] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      list_first[group] <= first_from_arrival[group] ? arrival_tag : first_kept[group];
      if (append_here[group]) begin
        list_last[group] <= arrival_tag;
      end
      if (first_from_arrival[group]) begin
        next_fields[group] <= arrival_fields;
      end else if (fetched_for[group]) begin
        next_fields[group] <= fetched_fields;
      end
      if (append_here[group] && list_busy[group] && single[group]) begin
        next_follower[group] <= arrival_tag;
      end else if (fetched_for[group]) begin
        next_follower[group] <= fetched_follower;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Heads
  // ---------------------------------------------------------------------------
  logic [GROUP_COUNT-1:0][FIELD_BITS-1:0] head_stored;

  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid     <= '0;
      head_cancelled <= '0;
    end else begin
      for (int group = 0; group < GROUP_COUNT; group++) begin
        if (head_grant && (head_grant_group == 3'(group))) begin
          head_valid[group] <= 1'b0;
        end else if (arrival_to_head && (arrival_group == 3'(group))) begin
          head_valid[group] <= !arrival_grant;
        end else if (move[group]) begin
          head_valid[group] <= 1'b1;
        end
        if (arrival_to_head && (arrival_group == 3'(group))) begin
          head_cancelled[group] <= arrival_cancelled;
        end else if (move[group]) begin
          head_cancelled[group] <= next_cancelled_now[group] || landed_hit(cancel_landed, cancel_landed_tag, list_first[group]);
        end else if (landed_hit(cancel_landed, cancel_landed_tag, head_tag[group])) begin
          head_cancelled[group] <= 1'b1;
        end
      end
    end
  end

  // An arrival that the scheduler takes at once also loads an empty head,
  // which stays invalid.
  always_ff @(posedge clock) begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      if (arrival_to_head && (arrival_group == 3'(group))) begin
        head_tag[group]    <= arrival_tag;
        head_stored[group] <= arrival_fields;
      end else if (move[group]) begin
        head_tag[group]    <= list_first[group];
        head_stored[group] <= next_fields_now[group];
      end
    end
  end

  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      logic [6:0] length_low;
      {head_generation[group], head_slot[group], head_pool[group], head_queue[group], length_low} = head_stored[group];
      head_length[group] = {length_low == 7'd0, length_low};
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  arrival_tag_in_range : assert property (@(posedge clock) disable iff (reset)
    arrival_valid |-> arrival_tag < 8'(TRACKER_ENTRIES));

  arrival_length_in_range : assert property (@(posedge clock) disable iff (reset)
    arrival_valid |-> (arrival_length != 8'd0) && (arrival_length <= 8'(MAX_HEADER_BYTES)));

  fetch_one_hot : assert property (@(posedge clock) disable iff (reset)
    $countones(fetch_for) <= 1);

  head_grant_valid : assert property (@(posedge clock) disable iff (reset)
    head_grant |-> head_valid[head_grant_group]);

  arrival_grant_idle : assert property (@(posedge clock) disable iff (reset)
    arrival_grant |-> arrival_to_head);

  for (genvar group = 0; group < GROUP_COUNT; group++) begin : g_check
    next_only_with_list : assert property (@(posedge clock) disable iff (reset)
      next_valid[group] |-> list_busy[group]);
    fetch_matches_first : assert property (@(posedge clock) disable iff (reset)
      fetch_for[group] |-> list_busy[group] && !next_ready[group] && (fetch_tag == list_first[group]));
    fetched_unheld : assert property (@(posedge clock) disable iff (reset)
      fetched_for[group] |-> list_busy[group] && !next_valid[group]);
  end

endmodule

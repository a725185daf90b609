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

  // Arriving headers
  input  logic                             header_valid,
  input  logic [7:0]                       header_tag,
  input  logic [3:0]                       header_generation,
  input  logic [7:0]                       header_slot,
  input  logic [2:0]                       header_group,
  input  logic [2:0]                       header_pool,
  input  logic [5:0]                       header_queue,
  input  logic [7:0]                       header_length,
  output logic                             header_cancelled,
  output logic                             header_dropped,
  output logic [GROUP_COUNT-1:0]           group_idle,

  // Grants
  input  logic                             head_grant,
  input  logic [2:0]                       head_grant_group,
  input  logic                             bypass_grant,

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

  localparam int FIELD_BITS = 4 + 8 + 3 + 6 + 8;
  localparam int TAG_SPACE  = 256;

  // ---------------------------------------------------------------------------
  // Cancelled tags
  // ---------------------------------------------------------------------------
  // A status error in the cycle of the allocation wins, because a one-beat
  // frame brings both in the same cycle.
  logic                       status_cancel;
  logic [TRACKER_ENTRIES-1:0] cancelled;
  logic [TAG_SPACE-1:0]       cancelled_by_tag;

  assign status_cancel = status_valid && status_error;

  always_comb begin
    cancelled_by_tag                        = '0;
    cancelled_by_tag[TRACKER_ENTRIES-1:0]   = cancelled;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      cancelled <= '0;
    end else begin
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        if (status_cancel && (status_tag == 8'(entry))) begin
          cancelled[entry] <= 1'b1;
        end else if (alloc_valid && (alloc_tag == 8'(entry))) begin
          cancelled[entry] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Arrival
  // ---------------------------------------------------------------------------
  // An idle group takes the header as its head, or hands it straight to the
  // scheduler. A busy group appends it to its list, or drops it at once when
  // its frame is already cancelled.
  logic [FIELD_BITS-1:0]                  header_fields;
  logic                                   header_to_head;
  logic                                   header_to_list;
  logic                                   head_from_arrival;
  logic                                   append;
  logic [GROUP_COUNT-1:0]                 list_busy;
  logic [GROUP_COUNT-1:0][7:0]            list_first;
  logic [GROUP_COUNT-1:0][7:0]            list_last;

  assign header_fields    = {header_generation, header_slot, header_pool, header_queue, header_length};
  assign header_cancelled = cancelled_by_tag[header_tag] || (status_cancel && (status_tag == header_tag));

  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      group_idle[group] = !head_valid[group] && !list_busy[group];
    end
  end

  assign header_to_head    = header_valid && group_idle[header_group];
  assign header_to_list    = header_valid && !group_idle[header_group];
  assign header_dropped    = header_to_list && header_cancelled;
  assign append            = header_to_list && !header_cancelled;
  assign head_from_arrival = header_to_head && !bypass_grant;

  // ---------------------------------------------------------------------------
  // Per-tag store
  // ---------------------------------------------------------------------------
  logic [FIELD_BITS-1:0]      store_fields [TAG_SPACE];
  logic [7:0]                 store_next   [TAG_SPACE];
  logic [TRACKER_ENTRIES-1:0] fields_write;
  logic [TRACKER_ENTRIES-1:0] next_write;

  always_comb begin
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      fields_write[entry] = header_valid && (header_tag == 8'(entry));
      next_write[entry]   = append && list_busy[header_group] && (list_last[header_group] == 8'(entry));
    end
  end

  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_store
    logic fields_clock;
    logic next_clock;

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

    logic [FIELD_BITS-1:0] fields;
    logic [7:0]            next;

    always_ff @(posedge fields_clock) begin
      fields <= header_fields;
    end

    always_ff @(posedge next_clock) begin
      next <= header_tag;
    end

    assign store_fields[entry] = fields;
    assign store_next[entry]   = next;
  end

  for (genvar entry = TRACKER_ENTRIES; entry < TAG_SPACE; entry++) begin : g_unused_tag
    assign store_fields[entry] = '0;
    assign store_next[entry]   = '0;
  end

  // ---------------------------------------------------------------------------
  // Head refill
  // ---------------------------------------------------------------------------
  // A head that leaves is refilled from its list in the next cycle, so one
  // read port of the store serves every group. The first tag of the granted
  // group is registered with the grant to keep the group select off the read.
  logic                  refill_pending;
  logic [2:0]            refill_group;
  logic                  refill;
  logic [7:0]            refill_tag;
  logic                  grant_appends_first;
  logic [FIELD_BITS-1:0] refill_fields;
  logic [7:0]            refill_next;
  logic                  refill_cancelled;

  always_ff @(posedge clock) begin
    if (reset) begin
      refill_pending <= 1'b0;
    end else begin
      refill_pending <= head_grant;
    end
  end

  assign grant_appends_first = append && (header_group == head_grant_group) && !list_busy[head_grant_group];

  always_ff @(posedge clock) begin
    refill_group <= head_grant_group;
    refill_tag   <= grant_appends_first ? header_tag : list_first[head_grant_group];
  end

  assign refill           = refill_pending && list_busy[refill_group];
  assign refill_fields    = store_fields[refill_tag];
  assign refill_next      = store_next[refill_tag];
  assign refill_cancelled = cancelled_by_tag[refill_tag] || (status_cancel && (status_tag == refill_tag));

  // ---------------------------------------------------------------------------
  // Lists
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      list_busy <= '0;
    end else begin
      for (int group = 0; group < GROUP_COUNT; group++) begin
        if (refill && (refill_group == 3'(group))) begin
          if (list_first[group] == list_last[group]) begin
            list_busy[group] <= append && (header_group == 3'(group));
          end
        end else if (append && (header_group == 3'(group))) begin
          list_busy[group] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      if (refill && (refill_group == 3'(group))) begin
        if (list_first[group] == list_last[group]) begin
          list_first[group] <= header_tag;
        end else begin
          list_first[group] <= refill_next;
        end
      end else if (append && (header_group == 3'(group)) && !list_busy[group]) begin
        list_first[group] <= header_tag;
      end
      if (append && (header_group == 3'(group))) begin
        list_last[group] <= header_tag;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Heads
  // ---------------------------------------------------------------------------
  logic [GROUP_COUNT-1:0][FIELD_BITS-1:0] head_fields;

  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid     <= '0;
      head_cancelled <= '0;
    end else begin
      for (int group = 0; group < GROUP_COUNT; group++) begin
        if (head_grant && (head_grant_group == 3'(group))) begin
          head_valid[group] <= 1'b0;
        end else if (head_from_arrival && (header_group == 3'(group))) begin
          head_valid[group] <= 1'b1;
        end else if (refill && (refill_group == 3'(group))) begin
          head_valid[group] <= 1'b1;
        end
        if (header_to_head && (header_group == 3'(group))) begin
          head_cancelled[group] <= header_cancelled;
        end else if (refill && (refill_group == 3'(group))) begin
          head_cancelled[group] <= refill_cancelled;
        end else if (status_cancel && (status_tag == head_tag[group])) begin
          head_cancelled[group] <= 1'b1;
        end
      end
    end
  end

  // An arrival that the scheduler takes at once also loads an empty head,
  // which stays invalid, so these loads need not wait for the grant.
  always_ff @(posedge clock) begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      if (header_to_head && (header_group == 3'(group))) begin
        head_tag[group]    <= header_tag;
        head_fields[group] <= header_fields;
      end else if (refill && (refill_group == 3'(group))) begin
        head_tag[group]    <= refill_tag;
        head_fields[group] <= refill_fields;
      end
    end
  end

  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      {head_generation[group], head_slot[group], head_pool[group], head_queue[group], head_length[group]} = head_fields[group];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  header_tag_in_range : assert property (@(posedge clock) disable iff (reset)
    header_valid |-> header_tag < 8'(TRACKER_ENTRIES));

  for (genvar group = 0; group < GROUP_COUNT; group++) begin : g_check
    empty_head_refills : assert property (@(posedge clock) disable iff (reset)
      !head_valid[group] && list_busy[group] |-> refill_pending && (refill_group == 3'(group)));
  end

  head_grant_valid : assert property (@(posedge clock) disable iff (reset)
    head_grant |-> head_valid[head_grant_group]);

endmodule

// ============================================================================
// kangra_tracker_entry.sv : state of one in-flight frame
// ============================================================================

module kangra_tracker_entry (
  input  logic       clock,
  input  logic       reset,
  input  logic       test_enable,

  // Events decoded for this entry
  input  logic       reserve_hit,
  input  logic       alloc_hit,
  input  logic [3:0] alloc_generation,
  input  logic [2:0] alloc_group,
  input  logic [2:0] alloc_pool,
  input  logic       status_hit,
  input  logic       status_error,
  input  logic       burst_hit,
  input  logic       burst_last,
  input  logic       empty_hit,
  input  logic       map_hit,
  input  logic       map_multi_page,
  input  logic       response_hit,
  input  logic       response_error,
  input  logic       commit_hit,
  input  logic       message_commit_hit,
  input  logic       message_commit_kind,
  input  logic       release_hit,
  input  logic       message_release_hit,
  input  logic       message_release_kind,
  input  logic       ack_hit,
  input  logic [3:0] ack_generation,
  input  logic       message_take_hit,
  input  logic       message_bounce_hit,
  input  logic       return_take_hit,
  input  logic       return_done_hit,

  // State seen by the searches and selectors
  output logic       busy,
  output logic       message_request,
  output logic       return_request,
  output logic       ack_match,
  output logic       poisoned,
  output logic       write_error,
  output logic       multi_page,
  output logic [3:0] generation,
  output logic [2:0] group,
  output logic [2:0] pool
);

  // ---------------------------------------------------------------------------
  // Control flags
  // ---------------------------------------------------------------------------
  logic       status_seen;
  logic       error_seen;
  logic       sent;
  logic       last_issued;
  logic [1:0] outstanding;
  logic       notification_released;
  logic       message_taken;
  logic       message_committed;
  logic       message_released;
  logic       acknowledged;
  logic       return_taken;

  logic       writes_done;
  logic       good;
  logic       cancelled;
  logic       free;

  assign writes_done = last_issued && (outstanding == 2'd0);
  assign good        = status_seen && !error_seen;
  assign cancelled   = status_seen && error_seen && !sent;
  assign poisoned    = status_seen && error_seen && sent;

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  // Pages of a cancelled or poisoned frame are taken last, once nothing else
  // can name the tag, so the end of their return also frees the entry.
  // A completion waits until its notification has left the port, because a
  // completion queued at the commit could pass it in a group with spare credit.
  assign message_request = busy && !message_taken && status_seen && sent
                           && (error_seen || (writes_done && notification_released));

  assign return_request = busy && !return_taken && status_seen && error_seen && writes_done && notification_released
                          && (!sent || (acknowledged && message_released));

  assign ack_match = ack_hit && poisoned && message_committed && !acknowledged && (generation == ack_generation);

  // ---------------------------------------------------------------------------
  // Free
  // ---------------------------------------------------------------------------
  assign free = return_done_hit
                || (good && (message_released || message_release_hit) && (notification_released || release_hit));

  // ---------------------------------------------------------------------------
  // Flag update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset || free) begin
      status_seen           <= 1'b0;
      error_seen            <= 1'b0;
      sent                  <= 1'b0;
      last_issued           <= 1'b0;
      outstanding           <= 2'd0;
      write_error           <= 1'b0;
      multi_page            <= 1'b0;
      notification_released <= 1'b0;
      message_taken         <= 1'b0;
      message_committed     <= 1'b0;
      message_released      <= 1'b0;
      acknowledged          <= 1'b0;
      return_taken          <= 1'b0;
    end else begin
      status_seen           <= status_seen || status_hit;
      error_seen            <= error_seen || (status_hit && status_error);
      sent                  <= sent || commit_hit;
      last_issued           <= last_issued || (burst_hit && burst_last) || empty_hit;
      write_error           <= write_error || (response_hit && response_error);
      multi_page            <= multi_page || (map_hit && map_multi_page);
      notification_released <= notification_released || release_hit;
      message_taken         <= (message_taken || message_take_hit) && !message_bounce_hit;
      message_committed     <= message_committed || message_commit_hit;
      message_released      <= message_released || message_release_hit;
      acknowledged          <= acknowledged || ack_match;
      return_taken          <= return_taken || return_take_hit;
      if (burst_hit && !response_hit) begin
        outstanding <= outstanding + 2'd1;
      end else if (response_hit && !burst_hit) begin
        outstanding <= outstanding - 2'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= (busy && !free) || reserve_hit;
    end
  end

  // ---------------------------------------------------------------------------
  // Fields loaded at allocation
  // ---------------------------------------------------------------------------
  logic field_clock;

  kangra_clock_gate u_field_gate (
    .clock       (clock),
    .enable      (alloc_hit || reset),
    .test_enable (test_enable),
    .gated_clock (field_clock)
  );

  always_ff @(posedge field_clock) begin
    if (reset) begin
      generation <= 4'd0;
    end else begin
      generation <= alloc_generation;
    end
  end

  always_ff @(posedge field_clock) begin
    group <= alloc_group;
    pool  <= alloc_pool;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  logic live_event;

  assign live_event = alloc_hit || status_hit || burst_hit || empty_hit || map_hit || response_hit || commit_hit
                      || message_commit_hit || release_hit || message_release_hit;

  event_on_live_entry : assert property (@(posedge clock) disable iff (reset)
    live_event |-> busy);

  reserve_of_free_entry : assert property (@(posedge clock) disable iff (reset)
    reserve_hit |-> !busy);

  alloc_before_status : assert property (@(posedge clock) disable iff (reset)
    alloc_hit |-> !status_seen && !sent && !last_issued && outstanding == 2'd0);

  single_status : assert property (@(posedge clock) disable iff (reset)
    status_hit |-> !status_seen);

  no_outstanding_underflow : assert property (@(posedge clock) disable iff (reset)
    response_hit && !burst_hit |-> outstanding != 2'd0);

  no_outstanding_overflow : assert property (@(posedge clock) disable iff (reset)
    burst_hit && !response_hit |-> outstanding != 2'd3);

  no_burst_after_last : assert property (@(posedge clock) disable iff (reset)
    (burst_hit || empty_hit) |-> !last_issued);

  empty_without_bursts : assert property (@(posedge clock) disable iff (reset)
    empty_hit |-> outstanding == 2'd0 && !burst_hit);

  commit_of_live_notification : assert property (@(posedge clock) disable iff (reset)
    commit_hit |-> !sent && !cancelled && !notification_released);

  single_release : assert property (@(posedge clock) disable iff (reset)
    release_hit |-> !notification_released);

  message_commit_after_take : assert property (@(posedge clock) disable iff (reset)
    message_commit_hit |-> message_taken && !message_committed && message_commit_kind == error_seen);

  message_release_after_commit : assert property (@(posedge clock) disable iff (reset)
    message_release_hit |-> (message_committed || message_commit_hit) && !message_released
                            && message_release_kind == error_seen);

  take_of_requesting_entry : assert property (@(posedge clock) disable iff (reset)
    (message_take_hit && !message_taken) |-> message_request);

  return_of_requesting_entry : assert property (@(posedge clock) disable iff (reset)
    (return_take_hit && !return_taken) |-> return_request);

  bounce_of_taken_message : assert property (@(posedge clock) disable iff (reset)
    message_bounce_hit |-> busy && message_taken && !message_committed && !message_take_hit);

  done_after_take : assert property (@(posedge clock) disable iff (reset)
    return_done_hit |-> return_taken);

  idle_entry_is_clear : assert property (@(posedge clock) disable iff (reset)
    !busy |-> !status_seen && !sent && !last_issued && outstanding == 2'd0 && !notification_released
              && !message_taken && !return_taken);

endmodule

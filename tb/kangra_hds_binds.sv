// ============================================================================
// kangra_hds_binds.sv : binds the internal checks into the design
// ============================================================================

bind kangra_hds kangra_slot_check #(
  .ENTRIES (TRACKER_ENTRIES)
) u_slot_check (
  .clock      (core_clk),
  .reset      (core_reset),
  .slot_free  (u_header_store.slot_free),
  .entry_busy (u_tracker.entry_busy)
);

bind kangra_page_pool kangra_ring_check u_ring_check (
  .clock      (clock),
  .reset      (reset),
  .push_ring  (push_ring),
  .read_issue (read_issue),
  .ring_write (ring_write),
  .ring_read  (ring_read)
);

// ============================================================================
// kangra_hds_checks.sv : checks bound to the design's internal state
// ============================================================================

// ----------------------------------------------------------------------------
// Header slots against tracker entries
// ----------------------------------------------------------------------------
// Every slot out of the free list belongs to a busy tracker entry, except the
// one on offer to the ingress.
module kangra_slot_check #(
  parameter int ENTRIES = 152,
  parameter int SLOTS   = 256
) (
  input  logic               clock,
  input  logic               reset,
  input  logic [SLOTS-1:0]   slot_free,
  input  logic [ENTRIES-1:0] entry_busy
);

  int slots_out;
  int entries_busy;

  assign slots_out    = SLOTS - $countones(slot_free);
  assign entries_busy = $countones(entry_busy);

  slots_within_entries: assert property (@(posedge clock) disable iff (reset)
                                         slots_out <= entries_busy + 1)
    else $error("%0d header slots out of the free list with %0d tracker entries busy",
                slots_out, entries_busy);

endmodule

// ----------------------------------------------------------------------------
// Page pool ring: each entry read once per write
// ----------------------------------------------------------------------------
// An entry is marked when a push writes it and cleared when it is read. A
// read of an entry without its mark would return a stale page, and a write
// that lands on an unmarked entry is overwritten before that entry is read.
module kangra_ring_check (
  input  logic         clock,
  input  logic         reset,
  input  logic         push_ring,
  input  logic         read_issue,
  input  logic [7:0]   ring_write,
  input  logic [7:0]   ring_read,
  output logic [255:0] written
);

  always_ff @(posedge clock) begin
    if (reset) begin
      written <= '0;
    end else begin
      if (read_issue) begin
        written[ring_read] <= 1'b0;
      end
      if (push_ring) begin
        written[ring_write] <= 1'b1;
      end
    end
  end

  ring_read_written: assert property (@(posedge clock) disable iff (reset)
                                      !read_issue || written[ring_read])
    else $error("ring entry %0d read without a write since its last read", ring_read);

endmodule

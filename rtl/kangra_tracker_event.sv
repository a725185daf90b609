// ============================================================================
// kangra_tracker_event.sv : registered tag predecode for one tracker event
// ============================================================================

module kangra_tracker_event #(
  parameter int GROUPS = 9
) (
  input  logic              clock,
  input  logic              reset,
  input  logic              valid,
  input  logic [7:0]        tag,
  output logic [GROUPS-1:0] high,
  output logic [15:0]       low
);

  // ---------------------------------------------------------------------------
  // Predecode
  // ---------------------------------------------------------------------------
  // The tag is split into a group one-hot, which also carries the valid, and an
  // index one-hot, so an entry sees its hit as one AND of two register outputs.
  logic [GROUPS-1:0] high_next;
  logic [15:0]       low_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      high_next[g] = valid && (tag[7:4] == 4'(g));
    end
    for (int k = 0; k < 16; k++) begin
      low_next[k] = (tag[3:0] == 4'(k));
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      high <= '0;
    end else begin
      high <= high_next;
    end
  end

  always_ff @(posedge clock) begin
    low <= low_next;
  end

endmodule

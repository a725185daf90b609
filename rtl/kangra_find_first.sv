// ============================================================================
// kangra_find_first.sv : lowest set bit of a vector
// ============================================================================

module kangra_find_first #(
  parameter  int WIDTH      = 256,
  localparam int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int GROUPS     = (WIDTH + 15) / 16;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  // ---------------------------------------------------------------------------
  // Lowest bit within sixteen
  // ---------------------------------------------------------------------------
  function automatic logic [3:0] lowest_of_sixteen(input logic [15:0] word);
    lowest_of_sixteen = 4'd0;
    for (int position = 15; position >= 0; position--) begin
      if (word[position]) begin
        lowest_of_sixteen = 4'(position);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Groups of sixteen
  // ---------------------------------------------------------------------------
  logic [GROUPS*16-1:0]   padded;
  logic [GROUPS-1:0]      group_found;
  logic [(1 << GROUP_BITS)-1:0][3:0] group_index;
  logic [GROUP_BITS-1:0]  first_group;

  always_comb begin
    padded             = '0;
    padded[WIDTH-1:0]  = bits;
    group_index        = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_found[group] = |padded[16*group +: 16];
      group_index[group] = lowest_of_sixteen(padded[16*group +: 16]);
    end
  end

  // ---------------------------------------------------------------------------
  // First group with a set bit
  // ---------------------------------------------------------------------------
  always_comb begin
    first_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_found[group]) begin
        first_group = GROUP_BITS'(group);
      end
    end
  end

  assign found = |group_found;
  assign index = INDEX_BITS'({first_group, group_index[first_group]});

endmodule

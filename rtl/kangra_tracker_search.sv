// ============================================================================
// kangra_tracker_search.sv : two-level lowest-index search over entries
// ============================================================================

module kangra_tracker_search #(
  parameter int ENTRIES    = 144,
  parameter int VALUE_BITS = 1,
  parameter bit ROTATE     = 1'b0
) (
  input  logic                         clock,
  input  logic                         reset,
  input  logic [ENTRIES-1:0]           request,
  input  logic [VALUE_BITS-1:0]        value [ENTRIES],
  input  logic                         pick_allow,
  input  logic                         pick_ready,
  output logic                         pick_valid,
  output logic [7:0]                   pick_tag,
  output logic [(ENTRIES+15)/16-1:0]   pick_high,
  output logic [15:0]                  pick_low,
  output logic [VALUE_BITS-1:0]        pick_value
);

  localparam int GROUPS = (ENTRIES + 15) / 16;

  // ---------------------------------------------------------------------------
  // Lowest set bit of sixteen
  // ---------------------------------------------------------------------------
  // Nibbles are encoded in parallel and then selected, which keeps the encoder
  // about six gates deep.
  function automatic logic [4:0] lowest_set(input logic [15:0] bits);
    logic [3:0] nibble_any;
    logic [1:0] nibble_index [4];
    logic [1:0] nibble;
    for (int n = 0; n < 4; n++) begin
      nibble_any[n] = |bits[4*n +: 4];
      if (bits[4*n]) begin
        nibble_index[n] = 2'd0;
      end else if (bits[4*n+1]) begin
        nibble_index[n] = 2'd1;
      end else if (bits[4*n+2]) begin
        nibble_index[n] = 2'd2;
      end else begin
        nibble_index[n] = 2'd3;
      end
    end
    if (nibble_any[0]) begin
      nibble = 2'd0;
    end else if (nibble_any[1]) begin
      nibble = 2'd1;
    end else if (nibble_any[2]) begin
      nibble = 2'd2;
    end else begin
      nibble = 2'd3;
    end
    return {|nibble_any, nibble, nibble_index[nibble]};
  endfunction

  // The same choice as a one-hot, for selecting the winner's value
  function automatic logic [15:0] lowest_one_hot(input logic [15:0] bits);
    logic [2:0]  nibble_any;
    logic [15:0] inside_nibble;
    logic [3:0]  nibble_first;
    for (int n = 0; n < 3; n++) begin
      nibble_any[n] = |bits[4*n +: 4];
    end
    for (int n = 0; n < 4; n++) begin
      inside_nibble[4*n]     = bits[4*n];
      inside_nibble[4*n + 1] = bits[4*n + 1] && !bits[4*n];
      inside_nibble[4*n + 2] = bits[4*n + 2] && !(|bits[4*n +: 2]);
      inside_nibble[4*n + 3] = bits[4*n + 3] && !(|bits[4*n +: 3]);
    end
    nibble_first[0] = 1'b1;
    nibble_first[1] = !nibble_any[0];
    nibble_first[2] = !(|nibble_any[1:0]);
    nibble_first[3] = !(|nibble_any[2:0]);
    for (int k = 0; k < 16; k++) begin
      lowest_one_hot[k] = inside_nibble[k] && nibble_first[k / 4];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stage one, winner of each group
  // ---------------------------------------------------------------------------
  // The entry held in the pick register is masked here, because its own flag
  // shows the pick only from the next cycle on.
  //
  // The winner's value is read with it. An entry that requests keeps its value
  // until it is picked, and a free entry keeps its generation until it is
  // allocated.
  logic [GROUPS*16-1:0]  masked;
  logic [GROUPS-1:0]     group_any_next;
  logic [3:0]            group_index_next [GROUPS];
  logic [VALUE_BITS-1:0] group_value_next [GROUPS];
  logic [GROUPS-1:0]     group_any;
  logic [3:0]            group_index [GROUPS];
  logic [VALUE_BITS-1:0] group_value [GROUPS];
  logic [15:0]           winner;

  always_comb begin
    masked = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      masked[i] = request[i] && !(pick_high[i / 16] && pick_low[i % 16]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      {group_any_next[g], group_index_next[g]} = lowest_set(masked[16*g +: 16]);
      winner              = lowest_one_hot(masked[16*g +: 16]);
      group_value_next[g] = '0;
      for (int k = 0; k < 16; k++) begin
        if (16 * g + k < ENTRIES) begin
          group_value_next[g] = group_value_next[g] | ({VALUE_BITS{winner[k]}} & value[16 * g + k]);
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      group_any <= '0;
    end else begin
      group_any <= group_any_next;
    end
  end

  always_ff @(posedge clock) begin
    group_index <= group_index_next;
    group_value <= group_value_next;
  end

  // ---------------------------------------------------------------------------
  // Stage two, one group
  // ---------------------------------------------------------------------------
  // A group that holds the current pick is skipped for one cycle, because its
  // stage one winner was found before the pick was masked and may be the same
  // entry. With ROTATE the search starts after the group of the last pick, so
  // consecutive picks spread over the groups.
  logic [GROUPS-1:0] eligible;
  logic [GROUPS-1:0] upper;
  logic [GROUPS-1:0] below_eligible;
  logic [GROUPS-1:0] below_upper;
  logic [GROUPS-1:0] first;
  logic [3:0]        first_group;
  logic [3:0]        first_index;
  logic [15:0]       first_low;
  logic              found;
  logic [3:0]        last_group;
  logic [VALUE_BITS-1:0] first_value;

  always_comb begin
    eligible = group_any & ~pick_high;
    for (int g = 0; g < GROUPS; g++) begin
      upper[g] = ROTATE && eligible[g] && (4'(g) > last_group);
    end
    below_eligible = '0;
    below_upper    = '0;
    for (int g = 1; g < GROUPS; g++) begin
      below_eligible[g] = below_eligible[g-1] || eligible[g-1];
      below_upper[g]    = below_upper[g-1] || upper[g-1];
    end
    if (|upper) begin
      first = upper & ~below_upper;
    end else begin
      first = eligible & ~below_eligible;
    end
    found = |eligible;
    first_group = '0;
    first_index = '0;
    first_low   = '0;
    first_value = '0;
    for (int g = 0; g < GROUPS; g++) begin
      first_group = first_group | ({4{first[g]}} & 4'(g));
      first_index = first_index | ({4{first[g]}} & group_index[g]);
      first_value = first_value | ({VALUE_BITS{first[g]}} & group_value[g]);
      for (int k = 0; k < 16; k++) begin
        first_low[k] = first_low[k] | (first[g] && (group_index[g] == 4'(k)));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pick register
  // ---------------------------------------------------------------------------
  // The pick is also kept as two one-hots for the entries' take events.
  logic load;

  assign load = !pick_valid || pick_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_high  <= '0;
    end else if (load) begin
      pick_valid <= found && pick_allow;
      pick_high  <= first & {GROUPS{pick_allow}};
    end
  end

  always_ff @(posedge clock) begin
    if (load) begin
      pick_tag   <= {first_group, first_index};
      pick_low   <= first_low;
      pick_value <= first_value;
    end
  end

  if (ROTATE) begin : g_rotate
    always_ff @(posedge clock) begin
      if (reset) begin
        last_group <= '0;
      end else if (load && found && pick_allow) begin
        last_group <= first_group;
      end
    end
  end else begin : g_fixed
    assign last_group = '0;
  end

endmodule

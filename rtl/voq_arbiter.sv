// Max-weight arbiter over the 64 VOQs of one port, with a round-robin tie break per weight class.
module voq_arbiter #(
  parameter int WEIGHT_W = 7
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [63:0]               eligible,
  input  logic [63:0]               last_unit,
  input  logic [63:0][WEIGHT_W-1:0] weight,
  input  logic                      hold,
  output logic [63:0]               grant,
  output logic                      grant_valid,
  output logic                      back_to_back   // grant goes to the VOQ granted the cycle before
);

  localparam int RANK_W    = WEIGHT_W + 1;
  localparam int THRESH    = WEIGHT_W - 3;
  localparam int LOW       = THRESH / 2;
  localparam int COUNTS    = THRESH + 1;
  localparam int NUM_CLASS = 4 * COUNTS;

  logic [63:0]                round_robin;   // (j > k) for the last grant k
  logic [NUM_CLASS-1:0][63:0] class_mask;    // the same per weight class, one grant behind
  logic [NUM_CLASS-1:0]       class_load;
  logic [NUM_CLASS-1:0]       class_clk;
  logic [3:0]                 win_level;     // class of the last grant, one-hot halves
  logic [COUNTS-1:0]          win_count;
  logic [3:0]                 win_level_next;
  logic [COUNTS-1:0]          win_count_next;
  logic [63:0][3:0]           leaf_level;
  logic [63:0][COUNTS-1:0]    leaf_count;
  logic [63:0]                leaf_class_bit;
  logic [63:0]                leaf_same_class;
  logic [63:0]                leaf_round_robin;
  logic [63:0]             leaf_valid;
  logic [63:0][RANK_W-1:0] leaf_rank;
  logic [63:0]             leaf_select;
  logic [15:0]             mid_valid;
  logic [15:0][RANK_W-1:0] mid_rank;
  logic [15:0]             mid_select;
  logic [3:0]              top_valid;
  logic [3:0][RANK_W-1:0]  top_rank;
  logic [3:0]              top_select;
  logic                    any_valid;
  logic [63:0]             leaf_below;    // winner is an earlier leaf of the same node
  logic [15:0]             mid_below;
  logic [3:0]              top_below;
  logic [15:0]             leaf_again;    // node's winner was granted the cycle before
  logic [3:0]              mid_again;
  logic [63:0]             grant_next;
  logic [63:0]             round_robin_next;
  logic                    back_to_back_next;

  // WEIGHT CLASSES
  // A class is the column level with the number of queue-code bits set, both one-hot.
  function automatic logic [3:0] level_of(logic [WEIGHT_W-1:0] code);
    logic [3:0] level;
    level[0] = code[WEIGHT_W-1];
    level[1] = code[LOW+1] & ~code[WEIGHT_W-1];
    level[2] = code[0] & ~code[LOW+1];
    level[3] = ~code[0];
    return level;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [COUNTS-1:0] count_of(logic [WEIGHT_W-1:0] code);   // column bits unused
    logic [THRESH-1:0] queue;
    logic [COUNTS-1:0] count;
    int                ones;
    queue = {code[WEIGHT_W-2:LOW+2], code[LOW:1]};
    ones = 0;
    for (int k = 0; k < THRESH; k++)
      ones = ones + int'(queue[k]);
    for (int n = 0; n < COUNTS; n++)
      count[n] = ones == n;
    return count;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // LEAVES
  // A VOQ granted at the last edge is not yet in the table's counts, so it is masked when that grant
  // took its last cell or last credit.
  assign leaf_valid = eligible & ~(grant & last_unit);

  // The mask of the last grant's class is still one grant behind, so leaves of that class take the
  // round-robin register instead. The class masks then load off the tree path.
  always_comb
    for (int j = 0; j < 64; j++) begin
      leaf_level[j]     = level_of(weight[j]);
      leaf_count[j]     = count_of(weight[j]);
      leaf_class_bit[j] = 1'b0;
      for (int l = 0; l < 4; l++)
        for (int n = 0; n < COUNTS; n++)
          leaf_class_bit[j] = leaf_class_bit[j] | leaf_level[j][l] & leaf_count[j][n] & class_mask[l*COUNTS + n][j];
      leaf_same_class[j]  = grant_valid & |(leaf_level[j] & win_level) & |(leaf_count[j] & win_count);
      leaf_round_robin[j] = leaf_same_class[j] ? round_robin[j] : leaf_class_bit[j];
      leaf_rank[j]        = {weight[j], leaf_round_robin[j]};
    end

  // FIRST LEVEL
  for (genvar g = 0; g < 16; g++) begin : gen_leaf
    voq_arb_node #(
      .RANK_W(RANK_W)
    ) u_node (
      .valid (leaf_valid[4*g +: 4]),
      .rank  (leaf_rank[4*g +: 4]),
      .select(leaf_select[4*g +: 4])
    );
  end

  always_comb
    for (int g = 0; g < 16; g++) begin
      mid_valid[g] = |leaf_valid[4*g +: 4];
      mid_rank[g]  = '0;
      for (int i = 0; i < 4; i++)
        mid_rank[g] = mid_rank[g] | ({RANK_W{leaf_select[4*g + i]}} & leaf_rank[4*g + i]);
    end

  // SECOND LEVEL
  for (genvar g = 0; g < 4; g++) begin : gen_mid
    voq_arb_node #(
      .RANK_W(RANK_W)
    ) u_node (
      .valid (mid_valid[4*g +: 4]),
      .rank  (mid_rank[4*g +: 4]),
      .select(mid_select[4*g +: 4])
    );
  end

  always_comb
    for (int g = 0; g < 4; g++) begin
      top_valid[g] = |mid_valid[4*g +: 4];
      top_rank[g]  = '0;
      for (int i = 0; i < 4; i++)
        top_rank[g] = top_rank[g] | ({RANK_W{mid_select[4*g + i]}} & mid_rank[4*g + i]);
    end

  // TOP LEVEL
  voq_arb_node #(
    .RANK_W(RANK_W)
  ) u_top_node (
    .valid (top_valid),
    .rank  (top_rank),
    .select(top_select)
  );

  // A credit depth write holds the grant, because the flags were registered against the old depth.
  assign any_valid = |top_valid & ~hold;

  // GRANT
  always_comb
    for (int j = 0; j < 64; j++)
      grant_next[j] = any_valid & top_select[j/16] & mid_select[j/4] & leaf_select[j];

  // ROUND-ROBIN UPDATE
  // The mask after a grant to k is (j > k), taken from the selects of each level so that only two
  // gates follow the top node.
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      leaf_below[j] = 1'b0;
      for (int i = 4 * (j / 4); i < j; i++)
        leaf_below[j] = leaf_below[j] | leaf_select[i];
    end
    for (int g = 0; g < 16; g++) begin
      mid_below[g] = 1'b0;
      for (int i = 4 * (g / 4); i < g; i++)
        mid_below[g] = mid_below[g] | mid_select[i];
    end
    for (int t = 0; t < 4; t++) begin
      top_below[t] = 1'b0;
      for (int i = 0; i < t; i++)
        top_below[t] = top_below[t] | top_select[i];
    end
  end

  always_comb
    for (int j = 0; j < 64; j++)
      round_robin_next[j] = top_below[j/16] | top_select[j/16] & (mid_below[j/4] | mid_select[j/4] & leaf_below[j]);

  // WINNER CLASS
  always_comb begin
    win_level_next = '0;
    win_count_next = '0;
    for (int t = 0; t < 4; t++) begin
      win_level_next = win_level_next | {4{top_select[t]}} & level_of(top_rank[t][RANK_W-1:1]);
      win_count_next = win_count_next | {COUNTS{top_select[t]}} & count_of(top_rank[t][RANK_W-1:1]);
    end
  end

  // REPEATED GRANT
  always_comb begin
    for (int g = 0; g < 16; g++)
      leaf_again[g] = |(leaf_select[4*g +: 4] & grant[4*g +: 4]);
    for (int t = 0; t < 4; t++)
      mid_again[t] = |(mid_select[4*t +: 4] & leaf_again[4*t +: 4]);
  end

  assign back_to_back_next = any_valid & |(top_select & mid_again);

  // REGISTERS
  always_ff @(posedge clk)
    if (rst) begin
      grant        <= '0;
      grant_valid  <= 1'b0;
      back_to_back <= 1'b0;
      round_robin  <= '1;
      win_level    <= '0;
      win_count    <= '0;
    end else begin
      win_level    <= win_level_next;
      win_count    <= win_count_next;
      grant        <= grant_next;
      grant_valid  <= any_valid;
      back_to_back <= back_to_back_next;
      if (any_valid)
        round_robin <= round_robin_next;
    end

  // CLASS MASKS
  // Each class mask takes the round-robin register one edge after a grant of its class.
  for (genvar c = 0; c < NUM_CLASS; c++) begin : gen_class
    assign class_load[c] = rst | grant_valid & win_level[c / COUNTS] & win_count[c % COUNTS];

    clock_gate u_gate (
      .clk    (clk),
      .en     (class_load[c]),
      .test_en(scan_en),
      .gclk   (class_clk[c])
    );

    logic [63:0] mask;

    always_ff @(posedge class_clk[c])
      if (rst)
        mask <= '1;
      else
        mask <= round_robin;

    assign class_mask[c] = mask;
  end

endmodule

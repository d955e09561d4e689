// Radix-4 urgency compare

module pick_node #(
  parameter bit PAIRWISE = 1'b1
) (
  input  logic [3:0]       valid,
  input  logic [3:0][15:0] key,
  output logic [3:0]       select,
  output logic             winner_valid,
  output logic [15:0]      winner_key
);

  logic [3:0][16:0] rank;
  logic [16:0]      winner_rank;

  // Rank every eligible entry above every other
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank[i] = {valid[i], key[i]};
    end
  end

  // Take the highest rank, ties to the lowest entry
  if (PAIRWISE) begin : g_pairwise
    logic above_1_0;
    logic above_2_0;
    logic above_3_0;
    logic above_2_1;
    logic above_3_1;
    logic above_3_2;

    // Compare all pairs at once, for one comparator delay
    assign above_1_0 = rank[1] > rank[0];
    assign above_2_0 = rank[2] > rank[0];
    assign above_3_0 = rank[3] > rank[0];
    assign above_2_1 = rank[2] > rank[1];
    assign above_3_1 = rank[3] > rank[1];
    assign above_3_2 = rank[3] > rank[2];

    assign select[0] = !above_1_0 && !above_2_0 && !above_3_0;
    assign select[1] = above_1_0 && !above_2_1 && !above_3_1;
    assign select[2] = above_2_0 && above_2_1 && !above_3_2;
    assign select[3] = above_3_0 && above_3_1 && above_3_2;

    always_comb begin
      winner_rank = '0;
      for (int i = 0; i < 4; i++) begin
        winner_rank = winner_rank | ({17{select[i]}} & rank[i]);
      end
    end
  end else begin : g_serial
    logic        low_upper;
    logic        high_upper;
    logic        high_wins;
    logic [16:0] low_rank;
    logic [16:0] high_rank;

    // Compare within each half, then the two half winners, for half the
    // comparators and twice the delay
    assign low_upper  = rank[1] > rank[0];
    assign high_upper = rank[3] > rank[2];
    assign low_rank   = low_upper ? rank[1] : rank[0];
    assign high_rank  = high_upper ? rank[3] : rank[2];
    assign high_wins  = high_rank > low_rank;

    assign select[0]   = !high_wins && !low_upper;
    assign select[1]   = !high_wins && low_upper;
    assign select[2]   = high_wins && !high_upper;
    assign select[3]   = high_wins && high_upper;
    assign winner_rank = high_wins ? high_rank : low_rank;
  end

  assign winner_valid = winner_rank[16];
  assign winner_key   = winner_rank[15:0];

endmodule

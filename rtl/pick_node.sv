// Radix-4 urgency compare

module pick_node (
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
  // All six pairs are compared at once, for one comparator delay. Comparing
  // within each half and then the half winners took two comparators and a
  // multiplexer in series, the deepest logic of the pick loop.
  logic above_1_0;
  logic above_2_0;
  logic above_3_0;
  logic above_2_1;
  logic above_3_1;
  logic above_3_2;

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

  assign winner_valid = winner_rank[16];
  assign winner_key   = winner_rank[15:0];

endmodule

// 64-entry urgency compare

module pick_tree #(
  parameter int ENTRIES = 64
) (
  input  logic                     clk,
  input  logic [ENTRIES-1:0]       eligible,
  input  logic [ENTRIES-1:0][15:0] key,
  output logic                     winner_valid,
  output logic [5:0]               winner_index,
  output logic [ENTRIES-1:0]       winner_select
);

  localparam int LEAVES = 64;

  logic [LEAVES-1:0]       leaf_valid;
  logic [LEAVES-1:0][15:0] leaf_key;
  logic [15:0]             group_valid;
  logic [15:0][15:0]       group_key;
  logic [15:0][3:0]        group_select;
  logic [15:0]             group_valid_q;
  logic [15:0][15:0]       group_key_q;
  logic [15:0][3:0]        group_select_q;
  logic [3:0]              quarter_valid;
  logic [3:0][15:0]        quarter_key;
  logic [3:0][3:0]         quarter_select;
  logic [3:0]              final_select;
  logic                    final_valid;
  logic [15:0]             final_key;

  // Pad to 64 leaves
  always_comb begin
    leaf_valid = '0;
    leaf_key   = '0;
    for (int p = 0; p < ENTRIES; p++) begin
      leaf_valid[p] = eligible[p];
      leaf_key[p]   = key[p];
    end
  end

  // First level, 64 to 16, in the cycle of the eligibility
  for (genvar g = 0; g < 16; g++) begin : g_group
    pick_node u_node (
      .valid        (leaf_valid[4*g +: 4]),
      .key          (leaf_key[4*g +: 4]),
      .select       (group_select[g]),
      .winner_valid (group_valid[g]),
      .winner_key   (group_key[g])
    );
  end

  // Register the first level
  always_ff @(posedge clk) begin
    group_valid_q  <= group_valid;
    group_key_q    <= group_key;
    group_select_q <= group_select;
  end

  // Second level, 16 to 4
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    pick_node u_node (
      .valid        (group_valid_q[4*q +: 4]),
      .key          (group_key_q[4*q +: 4]),
      .select       (quarter_select[q]),
      .winner_valid (quarter_valid[q]),
      .winner_key   (quarter_key[q])
    );
  end

  // Third level, 4 to 1
  pick_node u_final (
    .valid        (quarter_valid),
    .key          (quarter_key),
    .select       (final_select),
    .winner_valid (final_valid),
    .winner_key   (final_key)
  );

  // Combine the selects of the three levels
  always_comb begin
    for (int p = 0; p < ENTRIES; p++) begin
      winner_select[p] = final_valid
                       & final_select[p / 16]
                       & quarter_select[p / 16][(p / 4) % 4]
                       & group_select_q[p / 4][p % 4];
    end
  end

  // Encode the winner
  always_comb begin
    winner_index = '0;
    for (int p = 0; p < ENTRIES; p++) begin
      winner_index = winner_index | ({6{winner_select[p]}} & 6'(p));
    end
  end

  assign winner_valid = final_valid;

  logic unused_key;
  assign unused_key = ^final_key;

endmodule

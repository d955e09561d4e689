// Scan chain shift
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  PATTERN_BITS = 64;
  localparam real SHIFT_PERIOD = 10.0;

  // Chain lengths and polarity from the command line
  int unsigned lengths [CHAINS];
  bit          inverts [CHAINS];
  logic [PATTERN_BITS-1:0] patterns [CHAINS];
  int unsigned longest = 0;

  // Results
  int unsigned compared   [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned failures   = 0;

  // Tester clock
  logic clk_core = 1'b0;

  always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;

  // Shift mode with every reset held off
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [15:0] scan_in   = 16'd0;
  logic [15:0] scan_out;

  logic [127:0] egr_tdata;
  logic [15:0]  egr_tkeep;
  logic [3:0]   egr_tdest;
  logic         egr_tuser;
  logic         egr_tlast;
  logic         egr_tvalid;
  logic         ing_tready;
  logic [63:0]  ing_space;

  tsmux dut (
    .clk_core   (clk_core),
    .clk_stc    (1'b0),
    .div_sync   (1'b0),
    .rst_core_n (1'b1),
    .rst_pkt_n  (1'b1),
    .rst_eg_n   (1'b1),
    .rst_stc_n  (1'b1),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ing_tdata  (128'd0),
    .ing_tkeep  (16'd0),
    .ing_tdest  (6'd0),
    .ing_tuser  (2'd0),
    .ing_tlast  (1'b0),
    .ing_tvalid (1'b0),
    .ing_tready (ing_tready),
    .ing_space  (ing_space),
    .egr_tdata  (egr_tdata),
    .egr_tkeep  (egr_tkeep),
    .egr_tdest  (egr_tdest),
    .egr_tuser  (egr_tuser),
    .egr_tlast  (egr_tlast),
    .egr_tvalid (egr_tvalid)
  );

  // Pseudo-random pattern of one chain
  // Each chain gets its own pattern, so that swapped or joined chains show.
  function automatic logic [PATTERN_BITS-1:0] chain_pattern(int chain);
    logic [63:0] state;
    state = 64'h9e37_79b9_7f4a_7c15 * (chain + 1);
    repeat (4) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
    end
    return state[PATTERN_BITS-1:0];
  endfunction

  // Bit shifted in before edge 'edge_index'
  function automatic logic pattern_bit(int chain, int edge_index);
    if (edge_index < PATTERN_BITS) begin
      return patterns[chain][edge_index];
    end
    return 1'b0;
  endfunction

  initial begin
    int unsigned value;

    // Read the chains
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value) || value == 0) begin
        $error("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      lengths[chain] = value;
      if (!$value$plusargs($sformatf("chain_inverts_%0d=%%d", chain), value)) begin
        $error("SCAN FAIL: no polarity for chain %0d", chain);
        $finish;
      end
      inverts[chain] = value[0];
      patterns[chain] = chain_pattern(chain);
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    $display("scan: %0d chains, longest %0d flops, %0d pattern bits each, %0.0f ns shift clock",
             CHAINS, longest, PATTERN_BITS, SHIFT_PERIOD);

    // Shift
    // The bit shifted in before edge e leaves the chain's last flop after
    // edge e + length - 1, and each scan flop inverts it once.
    for (int edge_index = 0; edge_index < longest + PATTERN_BITS; edge_index++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = edge_index - int'(lengths[chain]);
        if (source >= 0 && source < PATTERN_BITS) begin
          expected = pattern_bit(chain, source) ^ inverts[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("[%0.1f ns] scan: chain %0d bit %0d is %b, expected %b", $realtime, chain, source,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, edge_index);
      end
      if (edge_index > 0 && edge_index % 256 == 0) begin
        $display("[%0.1f ns] scan: %0d shifts", $realtime, edge_index);
      end
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d %s: %0d bits compared, %0d wrong", chain, lengths[chain],
               inverts[chain] ? "inverting" : "non-inverting", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d of %0d chains wrong", failures, CHAINS);
    end
    $finish;
  end

endmodule

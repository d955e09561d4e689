// Clock divider and phase

module clock_gen (
  input  logic       clk_core,
  input  logic       clk_stc_in,
  input  logic       div_sync,
  input  logic       rst_pkt_n,
  input  logic       rst_eg_n,
  input  logic       rst_core,
  input  logic       test_mode,
  input  logic       misaligned_clear,
  output logic       clk_pkt,
  output logic       clk_eg,
  output logic       clk_stc,
  output logic [1:0] phase,
  output logic       misaligned
);

  logic       div_sync_q;
  logic [1:0] divided_resets_n;
  logic       divided_in_reset;
  logic       reload;
  logic [1:0] div_count_q;
  logic [1:0] div_count_next;
  logic       div_pkt_q;
  logic       div_eg_q;
  logic [1:0] phase_q;
  logic       misaligned_q;

  // Register the pulse at the port
  always_ff @(posedge clk_core) begin
    div_sync_q <= div_sync;
  end

  synchronizer #(.WIDTH(2)) u_reset_sync (
    .clk (clk_core),
    .d   ({rst_eg_n, rst_pkt_n}),
    .q   (divided_resets_n)
  );

  assign divided_in_reset = (divided_resets_n == 2'b00);

  // A pulse reloads the phase only while both divided domains are in reset,
  // because a reload outside reset would shorten a divided cycle.
  assign reload = div_sync_q & divided_in_reset;

  // Divider on the early clock tap
  assign div_count_next = reload ? 2'd3 : div_count_q + 2'd1;

  always_ff @(posedge clk_core) begin
    div_count_q <= div_count_next;
    div_pkt_q   <= ~div_count_next[0];
    div_eg_q    <= ~div_count_next[1];
  end

  // Shadow phase counter on the core tree
  always_ff @(posedge clk_core) begin
    if (reload) begin
      phase_q <= 2'd3;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // Record a pulse that finds the phase off the aligned value
  always_ff @(posedge clk_core) begin
    if (rst_core || misaligned_clear) begin
      misaligned_q <= 1'b0;
    end else if (div_sync_q && !divided_in_reset && (phase_q != 2'd2)) begin
      misaligned_q <= 1'b1;
    end
  end

  assign phase      = phase_q;
  assign misaligned = misaligned_q;

  // Test muxes
  clock_mux u_mux_pkt (
    .clk_func  (div_pkt_q),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_pkt)
  );

  clock_mux u_mux_eg (
    .clk_func  (div_eg_q),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_eg)
  );

  clock_mux u_mux_stc (
    .clk_func  (clk_stc_in),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_stc)
  );

endmodule

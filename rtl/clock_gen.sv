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
  logic       pkt_enable;
  logic       eg_enable;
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

  // Divider counter beside the clock gates
  assign div_count_next = reload ? 2'd3 : div_count_q + 2'd1;

  always_ff @(posedge clk_core) begin
    div_count_q <= div_count_next;
  end

  // Open each gate for the edges that begin a divided cycle
  assign pkt_enable = ~div_count_next[0];
  assign eg_enable  = (div_count_next == 2'd0);

  // Shadow phase counter on the core tree
  always_ff @(posedge clk_core) begin
    if (reload) begin
      phase_q <= 2'd3;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // Record a pulse that finds the phase off the aligned value
  // A pulse in the cycle of a STATUS that clears the bit sets it again, so
  // that the next STATUS reports it.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      misaligned_q <= 1'b0;
    end else if (div_sync_q && !divided_in_reset && (phase_q != 2'd2)) begin
      misaligned_q <= 1'b1;
    end else if (misaligned_clear) begin
      misaligned_q <= 1'b0;
    end
  end

  assign phase      = phase_q;
  assign misaligned = misaligned_q;

  // Divided clocks
  // The divided clocks are clk_core pulses through clock gates rather than
  // register outputs, so their edges coincide with clk_core edges in
  // simulation as in silicon. test_mode holds the gates open.
  clock_gate u_gate_pkt (
    .clk         (clk_core),
    .enable      (pkt_enable),
    .test_enable (test_mode),
    .gclk        (clk_pkt)
  );

  clock_gate u_gate_eg (
    .clk         (clk_core),
    .enable      (eg_enable),
    .test_enable (test_mode),
    .gclk        (clk_eg)
  );

  // Test mux of the system time clock
  clock_mux u_mux_stc (
    .clk_func  (clk_stc_in),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_stc)
  );

endmodule

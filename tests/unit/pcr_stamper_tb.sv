// PCR stamper unit test

module pcr_stamper_tb;
  import tsmux_pkg::*;

  localparam logic [65:0] PCR_MODULUS = 66'd300 << 33;
  localparam real         PKT_PERIOD  = 2.5;
  localparam real         TOLERANCE   = 5.0;
  localparam real         CENTRE_LIMIT = 2.6;
  localparam real         BEHIND_LIMIT = 0.1;

  // Inputs change just after a clock edge, so that every process sees them
  // from the same edge on
  localparam real         SETTLE      = 0.1;

  // Run settings
  real stc_period;
  real stc_start;
  int  failures;
  int  checked;
  real worst_ahead;
  real worst_behind;

  // Clocks and resets
  logic clk_pkt   = 1'b0;
  logic clk_stc   = 1'b0;
  logic rst_pkt   = 1'b1;
  logic rst_stc_n = 1'b0;
  logic [0:0] rst_stc;

  // Stamper ports
  logic [63:0] stc_gray;
  logic        stc_valid;
  logic        offset_valid = 1'b0;
  logic [63:0] offset_value = 64'd0;
  logic [32:0] pcr_base;
  logic [8:0]  pcr_ext;
  logic        pcr_valid;
  logic [PROGRAMS_DEFAULT-1:0] pcr_discontinuity;
  logic        pcr_sent = 1'b0;
  logic [5:0]  pcr_sent_program = 6'd0;
  logic        time_base_valid;

  // System time model
  real         stc_edges [$];
  logic [63:0] offset_model;
  bit          offset_known;

  // Pending departure checks
  typedef struct {
    logic [41:0] pcr;
    logic [63:0] offset;
    real         departure;
  } check_t;

  check_t pending [$];

  reset_sync #(.COPIES(1)) u_rst_stc (
    .clk      (clk_stc),
    .rst_n_in (rst_stc_n),
    .rst      (rst_stc)
  );

  stc_counter u_stc (
    .clk   (clk_stc),
    .rst   (rst_stc[0]),
    .gray  (stc_gray),
    .valid (stc_valid)
  );

  pcr_stamper dut (
    .clk               (clk_pkt),
    .rst               (rst_pkt),
    .stc_gray          (stc_gray),
    .stc_valid         (stc_valid),
    .offset_valid      (offset_valid),
    .offset_value      (offset_value),
    .pcr_base          (pcr_base),
    .pcr_ext           (pcr_ext),
    .pcr_valid         (pcr_valid),
    .pcr_discontinuity (pcr_discontinuity),
    .pcr_sent          (pcr_sent),
    .pcr_sent_program  (pcr_sent_program),
    .time_base_valid   (time_base_valid)
  );

  // Run a clock
  initial begin
    forever begin
      #(PKT_PERIOD / 2.0);
      clk_pkt = ~clk_pkt;
    end
  end

  initial begin
    if (!$value$plusargs("stc_period_ps=%f", stc_period)) begin
      stc_period = 37037.0;
    end
    if (!$value$plusargs("stc_start_ps=%f", stc_start)) begin
      stc_start = 1000.0;
    end
    stc_period = stc_period / 1000.0;
    stc_start  = stc_start / 1000.0;
    #(stc_start);
    forever begin
      clk_stc = 1'b1;
      #(stc_period / 2.0);
      clk_stc = 1'b0;
      #(stc_period / 2.0);
    end
  end

  // Record clk_stc edges since the reset port rose
  always @(posedge clk_stc) begin
    if (rst_stc_n) begin
      stc_edges.push_back($realtime);
    end
  end

  always @(negedge rst_stc_n) begin
    stc_edges.delete();
    pending.delete();
  end

  // Count at an instant: 1 from the fourth edge with the reset port high
  function automatic logic [65:0] count_at(real instant);
    int edges;
    edges = 0;
    foreach (stc_edges[index]) begin
      if (stc_edges[index] <= instant) begin
        edges = index + 1;
      end
    end
    return (edges > 3) ? 66'(edges - 3) : 66'd0;
  endfunction

  function automatic logic [41:0] system_time(real instant, logic [63:0] offset);
    logic [65:0] sum;
    sum = (count_at(instant) + {2'b00, offset}) % PCR_MODULUS;
    return sum[41:0];
  endfunction

  // Distance from the departure to the instants at which the time equals the
  // PCR: positive where the PCR is ahead of the departure, negative behind it
  function automatic real pcr_error(logic [41:0] pcr, logic [63:0] offset, real departure);
    logic [65:0] count;
    int          known;
    int          index;
    real         start;
    real         stop;
    count = ({24'd0, pcr} + PCR_MODULUS - ({2'b00, offset} % PCR_MODULUS)) % PCR_MODULUS;
    known = stc_edges.size();
    if (count + 66'd3 >= 66'(known)) begin
      return 1.0e9;
    end
    index = int'(count);
    start = (index == 0) ? -1.0e9 : stc_edges[index + 2];
    stop  = stc_edges[index + 3];
    if (departure < start) begin
      return start - departure;
    end
    if (departure >= stop) begin
      return stop - departure;
    end
    return 0.0;
  endfunction

  // Check every cycle's prediction for a departure 10 ns after it
  always @(posedge clk_pkt) begin
    check_t entry;
    if (!rst_pkt && time_base_valid !== pcr_valid) begin
      fail("time_base_valid differs from pcr_valid");
    end
    if (pcr_valid && offset_known) begin
      entry.pcr       = 42'(pcr_base) * 42'd300 + 42'(pcr_ext);
      entry.offset    = offset_model;
      entry.departure = $realtime + 10.0;
      pending.push_back(entry);
      if (pcr_ext > 9'd299) begin
        fail($sformatf("PCR extension %0d out of range", pcr_ext));
      end
    end
    while (pending.size() > 0 && pending[0].departure + TOLERANCE + stc_period < $realtime) begin
      real error;
      entry = pending.pop_front();
      error = pcr_error(entry.pcr, entry.offset, entry.departure);
      checked++;
      if (error > worst_ahead) begin
        worst_ahead = error;
      end
      if (error < worst_behind) begin
        worst_behind = error;
      end
      if (error > TOLERANCE || error < -TOLERANCE) begin
        fail($sformatf("PCR %0d at departure %0.3f ns is %0.3f ns from the system time %0d",
                       entry.pcr, entry.departure, error, system_time(entry.departure, entry.offset)));
      end
    end
  end

  // Write the offset as a one-cycle pulse
  // Predictions count from the first valid cycle after the write, because
  // the old time base stays on the outputs for two cycles.
  task automatic write_offset(logic [63:0] value);
    @(posedge clk_pkt);
    #(SETTLE);
    offset_valid = 1'b1;
    offset_value = value;
    offset_known = 1'b0;
    @(posedge clk_pkt);
    #(SETTLE);
    offset_valid = 1'b0;
    offset_model = value;
    repeat (3) @(posedge clk_pkt);
    if (pcr_valid) begin
      fail("time base still valid 3 cycles after an offset write");
    end
  endtask

  task automatic fail(string message);
    if (failures < 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    failures++;
  endtask

  // Report a packet of one program sent with its discontinuity bit
  task automatic send_pcr(int program_number);
    @(posedge clk_pkt);
    #(SETTLE);
    pcr_sent         = 1'b1;
    pcr_sent_program = 6'(program_number);
    @(posedge clk_pkt);
    #(SETTLE);
    pcr_sent = 1'b0;
  endtask

  task automatic expect_bits(string label, logic [PROGRAMS_DEFAULT-1:0] bits);
    if (pcr_discontinuity !== bits) begin
      fail($sformatf("%s: discontinuity bits %h, expected %h", label, pcr_discontinuity, bits));
    end
  endtask

  // Wait for the time base, at most the reload bound
  task automatic expect_valid(string label);
    int cycles;
    cycles = 0;
    while (!pcr_valid && cycles < 80) begin
      @(posedge clk_pkt);
      cycles++;
    end
    if (!pcr_valid) begin
      fail($sformatf("%s: time base not valid 80 cycles after the offset", label));
    end else begin
      $display("%s: time base valid after %0d cycles", label, cycles);
      offset_known = 1'b1;
    end
    if (pcr_valid && pcr_discontinuity !== '1) begin
      fail($sformatf("%s: time base valid with discontinuity bits %h", label, pcr_discontinuity));
    end
  endtask

  task automatic expect_invalid_for(string label, int cycles);
    repeat (cycles) begin
      @(posedge clk_pkt);
      if (pcr_valid) begin
        fail($sformatf("%s: time base valid", label));
        break;
      end
    end
  endtask

  // Offset that puts the system time just below the modulus once loaded
  function automatic logic [63:0] offset_below_modulus(int margin);
    logic [65:0] count;
    count = count_at($realtime);
    return 64'(PCR_MODULUS * 66'd5 - count - 66'(margin));
  endfunction

  task automatic run_ticks(int ticks);
    repeat (ticks) begin
      @(posedge clk_stc);
    end
  endtask

  initial begin
    logic [63:0] random_offset;
    logic [PROGRAMS_DEFAULT-1:0] bits_left;
    failures     = 0;
    checked      = 0;
    worst_ahead  = 0.0;
    worst_behind = 0.0;
    offset_known = 1'b0;
    $display("clk_stc period %0.3f ns, first edge at %0.3f ns", stc_period, stc_start);

    // Reset both domains
    repeat (10) @(posedge clk_pkt);
    #(SETTLE);
    rst_pkt = 1'b0;
    #(3.1 * stc_period);
    rst_stc_n = 1'b1;

    // No time base before the offset
    expect_invalid_for("before the offset", 400);
    send_pcr(3);
    expect_bits("no reload yet", '0);

    // Load just below the modulus and cross it
    $display("offset 5M - count - 3, crossing the modulus");
    write_offset(offset_below_modulus(3));
    expect_valid("below the modulus");
    run_ticks(10);

    // Each program's bit clears alone
    $display("discontinuity bits of programs 0, 5 and the last cleared");
    send_pcr(5);
    send_pcr(0);
    send_pcr(PROGRAMS_DEFAULT - 1);
    send_pcr(63);
    @(posedge clk_pkt);
    bits_left = '1;
    bits_left[5] = 1'b0;
    bits_left[0] = 1'b0;
    bits_left[PROGRAMS_DEFAULT - 1] = 1'b0;
    expect_bits("three programs sent", bits_left);

    // A new base sets every bit again, kept or cleared
    $display("offset 7158278M, the largest multiple below 2^64");
    write_offset(64'(PCR_MODULUS * 66'd7158278));
    expect_bits("reload under way", bits_left);
    expect_valid("multiple of the modulus");
    run_ticks(20);

    // Sum past 2^64
    $display("offset 2^64 - 1");
    write_offset({64{1'b1}});
    expect_valid("carry into bit 64");
    run_ticks(20);

    // Extension at its last value
    $display("offset with the time on extension 299 once loaded");
    write_offset(offset_below_modulus(301));
    expect_valid("extension wrap");
    run_ticks(10);

    // Rewrite during a reload
    $display("offset rewritten during its reload");
    write_offset(64'd12345);
    repeat (6) @(posedge clk_pkt);
    write_offset(offset_below_modulus(1));
    expect_valid("rewritten offset");
    run_ticks(10);

    // Random offsets
    for (int trial = 0; trial < 6; trial++) begin
      random_offset = {$urandom(), $urandom()};
      $display("random offset %h", random_offset);
      write_offset(random_offset);
      expect_valid("random offset");
      run_ticks(30);
    end

    // Reset of clk_stc drops the time base and keeps the bits
    $display("reset of clk_stc");
    send_pcr(9);
    bits_left = '1;
    bits_left[9] = 1'b0;
    rst_stc_n = 1'b0;
    offset_known = 1'b0;
    #(8.0 * stc_period);
    if (pcr_valid) begin
      fail("time base still valid 8 clk_stc cycles into its reset");
    end
    expect_bits("clk_stc in reset", bits_left);
    rst_stc_n = 1'b1;
    expect_invalid_for("after the clk_stc reset", 400);

    // Offset written during a clk_stc reset is applied after the restart
    $display("offset written during a clk_stc reset");
    rst_stc_n = 1'b0;
    #(8.0 * stc_period);
    write_offset(offset_below_modulus(2));
    expect_invalid_for("during the clk_stc reset", 20);
    rst_stc_n = 1'b1;
    run_ticks(6);
    expect_valid("offset from the reset");
    run_ticks(20);

    // Reset of clk_pkt drops the time base and the offset
    $display("reset of clk_pkt");
    @(posedge clk_pkt);
    #(SETTLE);
    rst_pkt = 1'b1;
    offset_known = 1'b0;
    repeat (8) @(posedge clk_pkt);
    #(SETTLE);
    rst_pkt = 1'b0;
    expect_bits("after the clk_pkt reset", '0);
    expect_invalid_for("after the clk_pkt reset", 400);
    write_offset(offset_below_modulus(3));
    expect_valid("after the clk_pkt reset");
    run_ticks(40);

    // Drain the checks
    #(3.0 * stc_period);

    $display("%0d predictions checked, %0.3f ns ahead to %0.3f ns behind the departure",
             checked, worst_ahead, (worst_behind < 0.0) ? -worst_behind : 0.0);
    // Simulation has no wire delay, so the tick reaches the synchronizer in
    // the first half of the window that the prediction centres on, and every
    // PCR is ahead of its departure by less than half the window.
    if (worst_ahead > CENTRE_LIMIT || worst_behind < -BEHIND_LIMIT) begin
      fail($sformatf("PCRs from %0.3f ns ahead to %0.3f ns behind, off the centre of the window",
                     worst_ahead, -worst_behind));
    end
    if (checked < 4000) begin
      fail($sformatf("only %0d predictions checked", checked));
    end
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL: %0d errors", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $error("watchdog");
    $finish;
  end

endmodule

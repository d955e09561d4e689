// Unknown control outputs after reset
`timescale 1ns/1ps

module xprop_tb;

  import tsmux_pkg::*;

  localparam real CORE_PERIOD = 1.25;
  localparam real STC_PERIOD  = 37.037;
  localparam real IDLE_NS     = 1000.0;
  localparam real REPLY_NS    = 2000.0;
  localparam real TAIL_NS     = 500.0;
  localparam real WATCHDOG_NS = 20000.0;

  // Eight clk_stc cycles of reset with the divided clocks running, and margin
  localparam real RESET_NS = 340.0;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_stc  = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(STC_PERIOD / 2) clk_stc = ~clk_stc;

  // Resets and test inputs
  logic        rst_core_n = 1'b0;
  logic        rst_pkt_n  = 1'b0;
  logic        rst_eg_n   = 1'b0;
  logic        rst_stc_n  = 1'b0;
  logic        div_sync   = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = 16'd0;
  logic [15:0] scan_out;

  // Ingress
  // The payload of an idle bus is unknown, so that no control output may
  // depend on it.
  logic [127:0] ing_tdata  = 'x;
  logic [15:0]  ing_tkeep  = 'x;
  logic [5:0]   ing_tdest  = 'x;
  logic [1:0]   ing_tuser  = 'x;
  logic         ing_tlast  = 1'bx;
  logic         ing_tvalid = 1'b0;
  logic         ing_tready;
  logic [63:0]  ing_space;

  // Egress
  logic [127:0] egr_tdata;
  logic [15:0]  egr_tkeep;
  logic [3:0]   egr_tdest;
  logic         egr_tuser;
  logic         egr_tlast;
  logic         egr_tvalid;

  // Checker state
  bit          checking = 1'b0;
  int unsigned samples  = 0;
  int unsigned unknowns = 0;
  real         first_unknown_ns = -1.0;
  int unsigned unknown_counts [string];
  bit          reply_seen = 1'b0;

  tsmux dut (
    .clk_core   (clk_core),
    .clk_stc    (clk_stc),
    .div_sync   (div_sync),
    .rst_core_n (rst_core_n),
    .rst_pkt_n  (rst_pkt_n),
    .rst_eg_n   (rst_eg_n),
    .rst_stc_n  (rst_stc_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ing_tdata  (ing_tdata),
    .ing_tkeep  (ing_tkeep),
    .ing_tdest  (ing_tdest),
    .ing_tuser  (ing_tuser),
    .ing_tlast  (ing_tlast),
    .ing_tvalid (ing_tvalid),
    .ing_tready (ing_tready),
    .ing_space  (ing_space),
    .egr_tdata  (egr_tdata),
    .egr_tkeep  (egr_tkeep),
    .egr_tdest  (egr_tdest),
    .egr_tuser  (egr_tuser),
    .egr_tlast  (egr_tlast),
    .egr_tvalid (egr_tvalid)
  );

  // Count and print one unknown output
  function automatic bit unknown(string name, string value, bit found);
    if (found) begin
      if (!unknown_counts.exists(name)) begin
        unknown_counts[name] = 0;
        $display("[%0.3f ns] xprop: unknown %s = %s", $realtime, name, value);
      end
      unknown_counts[name]++;
    end
    return found;
  endfunction

  // Sample the control outputs in the middle of each core cycle
  always @(negedge clk_core) begin
    if (checking) begin
      bit found;
      found = 1'b0;
      found |= unknown("ing_tready", $sformatf("%b", ing_tready), $isunknown(ing_tready));
      found |= unknown("ing_space", $sformatf("%h", ing_space), $isunknown(ing_space));
      found |= unknown("egr_tvalid", $sformatf("%b", egr_tvalid), $isunknown(egr_tvalid));
      found |= unknown("egr_tlast", $sformatf("%b", egr_tlast), $isunknown(egr_tlast));
      found |= unknown("egr_tuser", $sformatf("%b", egr_tuser), $isunknown(egr_tuser));
      found |= unknown("egr_tkeep", $sformatf("%b", egr_tkeep), $isunknown(egr_tkeep));
      found |= unknown("egr_tdest", $sformatf("%b", egr_tdest), $isunknown(egr_tdest));
      found |= unknown("scan_out", $sformatf("%b", scan_out), $isunknown(scan_out));
      samples++;
      if (found) begin
        unknowns++;
        if (first_unknown_ns < 0.0) begin
          first_unknown_ns = $realtime;
        end
      end
      if (egr_tvalid === 1'b1 && egr_tuser === 1'b1) begin
        reply_seen = 1'b1;
      end
    end
  end

  // Power-up sequence and checks
  initial begin
    $display("xprop: holding all four resets low");
    repeat (12) @(posedge clk_core);

    // Align the dividers while both divided domains are in reset
    #0.2;
    div_sync = 1'b1;
    @(posedge clk_core);
    #0.2;
    div_sync = 1'b0;
    $display("[%0.3f ns] xprop: div_sync pulsed", $realtime);

    // Hold the resets past eight cycles of every clock, clk_stc the longest
    repeat (48) @(posedge clk_core);
    while ($realtime < RESET_NS) begin
      @(posedge clk_core);
    end
    #0.3;
    rst_core_n = 1'b1;
    rst_pkt_n  = 1'b1;
    rst_eg_n   = 1'b1;
    @(negedge clk_stc);
    rst_stc_n = 1'b1;
    $display("[%0.3f ns] xprop: resets released, checking the control outputs", $realtime);
    checking = 1'b1;

    // Stay idle
    #(IDLE_NS);
    $display("[%0.3f ns] xprop: idle done, %0d samples, %0d unknown", $realtime, samples, unknowns);

    // Send one STATUS command and wait for its reply
    @(posedge clk_core);
    #0.2;
    ing_tdata  = {64'd0, 42'd0, 6'd0, 8'h5a, OP_STATUS};
    ing_tkeep  = 16'hffff;
    ing_tdest  = 6'd0;
    ing_tuser  = 2'b01;
    ing_tlast  = 1'b1;
    ing_tvalid = 1'b1;
    do begin
      @(negedge clk_core);
    end while (ing_tready !== 1'b1);
    @(posedge clk_core);
    #0.2;
    ing_tvalid = 1'b0;
    ing_tdata  = 'x;
    ing_tkeep  = 'x;
    ing_tdest  = 'x;
    ing_tuser  = 'x;
    ing_tlast  = 1'bx;
    $display("[%0.3f ns] xprop: STATUS command taken", $realtime);
    fork
      wait (reply_seen);
      #(REPLY_NS);
    join_any
    disable fork;
    if (reply_seen) begin
      $display("[%0.3f ns] xprop: reply seen on egress", $realtime);
    end else begin
      $display("[%0.3f ns] xprop: no reply within %0.0f ns", $realtime, REPLY_NS);
    end

    // Stay idle again, then judge
    #(TAIL_NS);
    checking = 1'b0;
    $display("xprop: %0d samples, %0d with an unknown control output", samples, unknowns);
    foreach (unknown_counts[name]) begin
      $display("xprop: %s unknown in %0d samples", name, unknown_counts[name]);
    end
    if (unknowns == 0 && samples > 0 && reply_seen) begin
      $display("XPROP PASS");
    end else begin
      if (unknowns > 0) begin
        $display("xprop: first unknown at %0.3f ns", first_unknown_ns);
      end
      $error("XPROP FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $error("XPROP FAIL: watchdog at %0.0f ns", WATCHDOG_NS);
    $finish;
  end

endmodule

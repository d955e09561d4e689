// Configuration controller unit testbench

`timescale 1ns/1ps

module config_ctrl_tb;
  import tsmux_pkg::*;

  // A reduced program count, so that an index can be out of range
  localparam int PROGRAMS = 48;

  // Clock and phase
  logic       clk = 1'b0;
  logic [1:0] phase = 2'd0;
  logic       rst;

  always #0.625 clk = ~clk;

  always_ff @(posedge clk) begin
    phase <= phase + 2'd1;
  end

  // Ports
  logic         pkt_in_reset;
  logic         eg_in_reset;
  logic         cfg_valid;
  logic [127:0] cfg_data;
  logic         cfg_first;
  logic         cfg_last;
  logic         cfg_ready;
  logic         ctx_req;
  logic         ctx_we;
  logic [5:0]   ctx_addr;
  logic [255:0] ctx_wdata;
  logic         ctx_done;
  logic [255:0] ctx_rdata;
  logic         rate_valid;
  logic [3:0]   rate_stream;
  logic [15:0]  rate_value;
  logic         offset_valid;
  logic [63:0]  offset_value;
  logic         reply_valid;
  logic [127:0] reply_data;
  logic         reply_taken;
  logic [15:0]  ingress_errors;
  logic [15:0]  underruns;
  logic         time_base_valid;
  logic         misaligned;
  logic         misaligned_clear;

  config_ctrl #(.NUM_PROGRAMS(PROGRAMS)) u_dut (
    .clk              (clk),
    .rst              (rst),
    .phase            (phase),
    .pkt_in_reset     (pkt_in_reset),
    .eg_in_reset      (eg_in_reset),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data),
    .cfg_first        (cfg_first),
    .cfg_last         (cfg_last),
    .cfg_ready        (cfg_ready),
    .ctx_req          (ctx_req),
    .ctx_we           (ctx_we),
    .ctx_addr         (ctx_addr),
    .ctx_wdata        (ctx_wdata),
    .ctx_done         (ctx_done),
    .ctx_rdata        (ctx_rdata),
    .rate_valid       (rate_valid),
    .rate_stream      (rate_stream),
    .rate_value       (rate_value),
    .offset_valid     (offset_valid),
    .offset_value     (offset_value),
    .reply_valid      (reply_valid),
    .reply_data       (reply_data),
    .reply_taken      (reply_taken),
    .ingress_errors   (ingress_errors),
    .underruns        (underruns),
    .time_base_valid  (time_base_valid),
    .misaligned       (misaligned),
    .misaligned_clear (misaligned_clear)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL %s", what);
    end
  endtask

  // Scheduler side: one context access in the last cycle of each
  // three-cycle frame, done in the next cycle
  logic [255:0] context_memory [64];
  logic [1:0]   slot = 2'd0;
  bit           slot_busy = 1'b0;
  int           ctx_writes = 0;
  int           ctx_hold_errors = 0;
  logic [5:0]   held_addr;
  logic [255:0] held_data;

  always @(posedge clk) begin
    slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    ctx_done  <= 1'b0;
    ctx_rdata <= 'x;
    if ((slot == 2'd2) && ctx_req && !slot_busy) begin
      ctx_done  <= 1'b1;
      held_addr <= ctx_addr;
      held_data <= ctx_wdata;
      if (ctx_we) begin
        context_memory[ctx_addr] <= ctx_wdata;
        ctx_writes++;
      end else begin
        ctx_rdata <= context_memory[ctx_addr];
      end
    end
    if (ctx_done && ((ctx_addr != held_addr) || (ctx_wdata != held_data) || !ctx_req)) begin
      ctx_hold_errors++;
    end
  end

  // Reset levels of the divided domains, taken at their edges
  bit eg_reset_drive  = 1'b0;
  bit pkt_reset_drive = 1'b0;

  // Egress side on clk_eg edges
  bit           egress_take = 1'b1;
  bit           egress_ignore = 1'b0;
  logic [127:0] replies_seen [$];
  logic [15:0]  egress_rates [16];
  int           rate_pulses = 0;

  always @(posedge clk) begin
    if (phase == 2'd3) begin
      reply_taken <= 1'b0;
      eg_in_reset <= eg_reset_drive;
      if (eg_reset_drive) begin
        egress_ignore = 1'b0;
        for (int s = 0; s < 16; s++) begin
          egress_rates[s] = '0;
        end
      end else begin
        if (rate_valid) begin
          egress_rates[rate_stream] = rate_value;
          rate_pulses++;
        end
        if (egress_ignore) begin
          egress_ignore = 1'b0;
        end else if (reply_valid && egress_take) begin
          reply_taken <= 1'b1;
          egress_ignore = 1'b1;
          replies_seen.push_back(reply_data);
        end
      end
    end
  end

  // Packetizer side on clk_pkt edges
  logic [63:0] offsets_seen [$];
  int          offset_long = 0;
  logic        offset_valid_was = 1'b0;

  always @(posedge clk) begin
    if (phase[0]) begin
      pkt_in_reset <= pkt_reset_drive;
      if (offset_valid) begin
        offsets_seen.push_back(offset_value);
        if (offset_valid_was) begin
          offset_long++;
        end
      end
      offset_valid_was <= offset_valid;
    end
  end

  // No control output is unknown after reset
  int unknown_outputs = 0;

  always @(negedge clk) begin
    if (!rst && $isunknown({cfg_ready, ctx_req, rate_valid, offset_valid, reply_valid, misaligned_clear})) begin
      unknown_outputs++;
    end
  end

  // Misaligned clear pulses
  int clears = 0;

  always @(posedge clk) begin
    if (!rst && misaligned_clear) begin
      clears++;
    end
  end

  // Commands
  function automatic logic [127:0] command(input logic [7:0] opcode, input logic [7:0] tag,
                                           input logic [5:0] index, input logic [63:0] data);
    return {data, 42'd0, index, tag, opcode};
  endfunction

  function automatic logic [127:0] reply(input int count, input logic [7:0] tag, input logic [2:0] status,
                                         input logic [63:0] data);
    return {data, 40'd0, 5'd0, status, tag, 8'(count)};
  endfunction

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Send a packet one beat at a time, as ingress does under cfg_ready
  task automatic send_packet(input logic [127:0] beats [$]);
    for (int i = 0; i < beats.size(); i++) begin
      @(posedge clk);
      cfg_valid <= 1'b1;
      cfg_data  <= beats[i];
      cfg_first <= i == 0;
      cfg_last  <= i == beats.size() - 1;
      @(posedge clk iff cfg_ready);
      cfg_valid <= 1'b0;
    end
  endtask

  task automatic wait_replies(input int count, input int limit);
    int n;
    n = 0;
    while ((replies_seen.size() < count) && (n < limit)) begin
      @(posedge clk);
      n++;
    end
  endtask

  // Hold the egress in reset too, as at power-up, since only its reset
  // clears the stream rates
  task automatic reset_all();
    rst             = 1'b1;
    eg_reset_drive  = 1'b1;
    cfg_valid       = 1'b0;
    cfg_data        = '0;
    cfg_first       = 1'b0;
    cfg_last        = 1'b0;
    ingress_errors  = 16'd17;
    underruns       = 16'd5;
    time_base_valid = 1'b1;
    misaligned      = 1'b1;
    egress_take     = 1'b1;
    cycles(10);
    @(posedge clk);
    rst <= 1'b0;
    eg_reset_drive = 1'b0;
    cycles(4);
    replies_seen.delete();
    offsets_seen.delete();
  endtask

  // Watchdog
  initial begin
    #100us;
    $error("watchdog");
    $finish;
  end

  logic [127:0] beats [$];
  logic [255:0] word;
  int           pulses_before;
  int           cycles_waited;

  initial begin
    pkt_in_reset = 1'b0;
    eg_in_reset  = 1'b0;
    reply_taken  = 1'b0;
    ctx_done     = 1'b0;
    for (int s = 0; s < 16; s++) begin
      egress_rates[s] = '0;
    end
    reset_all();

    // Load, write and read back a context word
    $display("test context: load, write, read back");
    word = {64'h4444_0000_0000_0004, 64'h3333_0000_0000_0003, 64'h2222_0000_0000_0002, 64'h1111_0000_0000_0001};
    beats.delete();
    for (int lane = 0; lane < 4; lane++) begin
      beats.push_back(command(OP_LOAD, 8'(lane), 6'(lane), word[64*lane +: 64]));
    end
    beats.push_back(command(OP_CTX_WRITE, 8'h10, 6'd7, '0));
    beats.push_back(command(OP_CTX_READ, 8'h11, 6'd7, 64'd2));
    send_packet(beats);
    wait_replies(1, 200);
    check(context_memory[7] == word, "context word written from the staging register");
    check(replies_seen.size() == 1, "one reply for the packet");
    check(replies_seen[0] == reply(6, 8'h11, 3'd0, word[128 +: 64]), "reply counts commands and returns the read lane");
    check(ctx_hold_errors == 0, "request held through ctx_done");

    // Errors: bad opcode, bad index, and both in one packet
    $display("test errors: bad opcode and bad index");
    beats = '{command(8'h08, 8'h20, 6'd0, '0), command(OP_CTX_WRITE, 8'h21, 6'(PROGRAMS), '0),
              command(OP_NOP, 8'h22, 6'd0, '0)};
    pulses_before = ctx_writes;
    send_packet(beats);
    wait_replies(2, 200);
    check(replies_seen[1] == reply(3, 8'h22, 3'b011, '0), "reply carries bad opcode and bad index");
    check(ctx_writes == pulses_before, "a bad index writes nothing");

    // Status word and its clear
    $display("test status: word and misaligned clear");
    beats = '{command(OP_STATUS, 8'h30, 6'd0, '0)};
    send_packet(beats);
    wait_replies(3, 200);
    check(replies_seen[2] == reply(1, 8'h30, 3'd0, {30'd0, 1'b1, 1'b1, 16'd5, 16'd17}), "status word returned");
    check(clears == 1, "one misaligned clear pulse");

    // Stream rates and their sum
    $display("test rates: sum check and launches to the egress");
    pulses_before = rate_pulses;
    beats.delete();
    for (int s = 0; s < 8; s++) begin
      beats.push_back(command(OP_RATE, 8'(8'h40 + s), 6'(s), 64'd8176));
    end
    send_packet(beats);
    beats = '{command(OP_RATE, 8'h50, 6'd8, 64'd1), command(OP_RATE, 8'h51, 6'd7, 64'd8177)};
    send_packet(beats);
    wait_replies(5, 400);
    cycles(100);
    check(replies_seen[3] == reply(8, 8'h47, 3'd0, '0), "rates summing to 65408 accepted");
    check(replies_seen[4] == reply(2, 8'h51, 3'b100, '0), "rates past 65408 rejected");
    check(egress_rates[0] == 16'd8176 && egress_rates[7] == 16'd8176 && egress_rates[8] == 16'd0,
          "egress holds the accepted rates only");
    check(rate_pulses - pulses_before == 8, $sformatf("one launch per changed stream (%0d)", rate_pulses - pulses_before));

    // A stream changed twice before its launch goes once, with the last rate
    beats = '{command(OP_RATE, 8'h52, 6'd0, 64'd100), command(OP_RATE, 8'h53, 6'd0, 64'd200),
              command(OP_RATE, 8'h54, 6'd1, 64'd300)};
    send_packet(beats);
    wait_replies(6, 400);
    cycles(40);
    check(egress_rates[0] == 16'd200 && egress_rates[1] == 16'd300, "latest rates reach the egress");

    // Offset toward the stamper
    $display("test offset: one clk_pkt pulse with the value");
    beats = '{command(OP_STC_OFFSET, 8'h60, 6'd0, 64'h0123_4567_89AB_CDEF)};
    send_packet(beats);
    wait_replies(7, 200);
    cycles(8);
    check(offsets_seen.size() == 1 && offsets_seen[0] == 64'h0123_4567_89AB_CDEF, "offset sent once");
    check(offset_long == 0, "offset pulse lasts one clk_pkt cycle");

    // Reply FIFO full holds cfg_ready low
    $display("test replies: FIFO of four, then ready falls");
    egress_take = 1'b0;
    fork
      begin
        for (int i = 0; i < 5; i++) begin
          send_packet('{command(OP_NOP, 8'(8'h70 + i), 6'd0, '0)});
        end
      end
    join_none
    cycles(80);
    check((u_dut.reply_count == 3'd4) && cfg_valid && !cfg_ready, "fifth packet waits while four replies are held");
    egress_take = 1'b1;
    wait fork;
    wait_replies(12, 400);
    check(replies_seen.size() == 12, "all five replies sent after the wait");
    check(replies_seen[11] == reply(1, 8'h74, 3'd0, '0), "replies leave in order");

    // Reset of clk_eg: a held reply is offered again, rates are cleared
    $display("test egress reset: reply offered again, rates cleared");
    egress_take = 1'b0;
    send_packet('{command(OP_NOP, 8'h80, 6'd0, '0)});
    cycles(20);
    check(reply_valid, "reply offered");
    @(posedge clk);
    eg_reset_drive = 1'b1;
    cycles(40);
    check(!reply_valid, "no reply offered during the reset");
    eg_reset_drive = 1'b0;
    cycles(20);
    check(reply_valid && (reply_data == reply(1, 8'h80, 3'd0, '0)), "reply offered again after the reset");
    egress_take = 1'b1;
    wait_replies(13, 200);
    beats.delete();
    for (int s = 0; s < 8; s++) begin
      beats.push_back(command(OP_RATE, 8'(8'h90 + s), 6'(8 + s), 64'd8176));
    end
    send_packet(beats);
    wait_replies(14, 400);
    check(replies_seen[13] == reply(8, 8'h97, 3'd0, '0), "rate copy cleared by the reset");

    // Reset of clk_pkt drops an offset not yet sent
    $display("test packet reset: pending offset dropped");
    pkt_reset_drive = 1'b1;
    cycles(6);
    send_packet('{command(OP_STC_OFFSET, 8'hA0, 6'd0, 64'd99)});
    cycles(12);
    pkt_reset_drive = 1'b0;
    cycles(12);
    check(offsets_seen.size() == 1, "no offset sent into a reset");

    check(unknown_outputs == 0, "no unknown control output after reset");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

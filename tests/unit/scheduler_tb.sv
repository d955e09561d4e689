// Scheduler unit testbench

`timescale 1ns/1ps

module scheduler_tb
  import tsmux_pkg::*;
#(
  parameter int PROGRAMS = PROGRAMS_DEFAULT
);

  localparam int PES_HEADER  = 14;
  localparam int SWEEP_CYCLES = 192;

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
  logic         due_valid;
  logic [15:0]  due_streams;
  logic         issued_valid;
  logic [15:0]  issued_streams;
  logic         seg_valid;
  segment_t     seg;
  logic         rel_valid;
  release_t     rel;
  logic         job_valid;
  job_t         job;
  logic         job_accept;
  logic         ctx_req;
  logic         ctx_we;
  logic [5:0]   ctx_addr;
  logic [255:0] ctx_wdata;
  logic         ctx_done;
  logic [255:0] ctx_rdata;

  scheduler #(.NUM_PROGRAMS(PROGRAMS)) u_dut (
    .clk            (clk),
    .rst            (rst),
    .phase          (phase),
    .test_enable    (1'b0),
    .pkt_in_reset   (pkt_in_reset),
    .eg_in_reset    (eg_in_reset),
    .due_valid      (due_valid),
    .due_streams    (due_streams),
    .issued_valid   (issued_valid),
    .issued_streams (issued_streams),
    .seg_valid      (seg_valid),
    .seg            (seg),
    .rel_valid      (rel_valid),
    .rel            (rel),
    .job_valid      (job_valid),
    .job            (job),
    .job_accept     (job_accept),
    .ctx_req        (ctx_req),
    .ctx_we         (ctx_we),
    .ctx_addr       (ctx_addr),
    .ctx_wdata      (ctx_wdata),
    .ctx_done       (ctx_done),
    .ctx_rdata      (ctx_rdata)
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

  // Context table of the testbench
  typedef struct {
    logic [12:0] pid;
    logic [7:0]  stream_id;
    logic [3:0]  stream;
    logic        enable;
    logic        pcr;
    int          tb_rate;
    int          mb_rate;
    int          eb_rate;
    int          tb_size;
    int          mb_size;
    int          eb_size;
  } context_t;

  context_t context_table [PROGRAMS];

  function automatic logic [255:0] context_word(input context_t c);
    logic [255:0] w;
    w = '0;
    w[CTX_PID_LSB +: 13]             = c.pid;
    w[CTX_STREAM_ID_LSB +: 8]        = c.stream_id;
    w[CTX_STREAM_LSB +: 4]           = c.stream;
    w[CTX_ENABLE_BIT]                = c.enable;
    w[CTX_PCR_BIT]                   = c.pcr;
    w[CTX_TB_LEAK_LSB +: 16]         = 16'(c.tb_rate);
    w[CTX_MB_LEAK_LSB +: 16]         = 16'(c.mb_rate);
    w[CTX_EB_LEAK_LSB +: 16]         = 16'(c.eb_rate);
    w[CTX_TB_SIZE_LSB +: TB_BITS]    = TB_BITS'(c.tb_size);
    w[CTX_MB_SIZE_LSB +: MB_BITS]    = MB_BITS'(c.mb_size);
    w[CTX_EB_SIZE_LSB +: EB_BITS]    = EB_BITS'(c.eb_size);
    return w;
  endfunction

  // Models of the program state
  int  model_word      [PROGRAMS];
  int  model_byte      [PROGRAMS];
  int  model_remaining [PROGRAMS];
  bit  model_open      [PROGRAMS];
  int  model_cc        [PROGRAMS];
  int  au_lengths      [PROGRAMS][$];
  bit  bucket_valid    [PROGRAMS];
  int  tb_headroom     [PROGRAMS];
  int  mb_headroom     [PROGRAMS];
  int  eb_headroom     [PROGRAMS];
  int  tb_remainder    [PROGRAMS];
  int  mb_remainder    [PROGRAMS];
  int  eb_remainder    [PROGRAMS];

  job_t expected_jobs [$];
  job_t in_flight     [$];
  job_t reoffer       [$];

  // Packetizer model state
  bit pkt_take        = 1'b1;
  bit pkt_hold        = 1'b0;
  bit pkt_reset_drive = 1'b0;
  bit pkt_working     = 1'b0;
  bit pkt_ignore      = 1'b0;
  int pkt_delay       = 0;
  job_t pkt_job;
  int accepted        = 0;
  int released        = 0;
  int job_errors      = 0;

  int picks             = 0;
  int write_meets_pick  = 0;
  int sweep_meets_pick  = 0;
  int issued_count [16];
  int issued_seen  [16];

  task automatic clear_models();
    for (int p = 0; p < PROGRAMS; p++) begin
      model_word[p]      = 0;
      model_byte[p]      = 0;
      model_remaining[p] = 0;
      model_open[p]      = 1'b0;
      model_cc[p]        = 0;
      bucket_valid[p]    = 1'b0;
      au_lengths[p].delete();
      context_table[p]   = '{default: 0};
    end
    expected_jobs.delete();
    in_flight.delete();
    reoffer.delete();
    picks            = 0;
    accepted         = 0;
    released         = 0;
    write_meets_pick = 0;
    sweep_meets_pick = 0;
    for (int s = 0; s < 16; s++) begin
      issued_count[s] = 0;
      issued_seen[s]  = 0;
    end
  endtask

  // Sample the design between edges, so that every model below sees the
  // values before a rising edge in any simulator
  logic         seen_config_apply;
  logic         seen_sweep_apply;
  int           seen_sweep_program;
  logic         seen_pick;
  int           seen_pick_program;
  logic [3:0]   seen_pick_stream;
  logic         seen_job_write;
  logic         seen_sram_we;
  int           seen_sram_addr;
  logic [5:0]   seen_ctx_addr;
  logic [255:0] seen_ctx_wdata;
  logic         seen_issued_valid;
  logic [15:0]  seen_issued_streams;
  logic         seen_job_valid;
  job_t         seen_job;

  always @(negedge clk) begin
    seen_config_apply   = !rst && u_dut.in_pick_read && u_dut.config_write_q;
    seen_sweep_apply    = !rst && u_dut.in_sweep_read && u_dut.sweep_apply;
    seen_sweep_program  = u_dut.sweep_program_q;
    seen_pick           = !rst && u_dut.pick_reserve;
    seen_pick_program   = u_dut.winner_index_q;
    seen_pick_stream    = u_dut.pick_stream_q;
    seen_job_write      = !rst && u_dut.job_write;
    seen_sram_we        = u_dut.sram_we;
    seen_sram_addr      = u_dut.sram_addr;
    seen_ctx_addr       = ctx_addr;
    seen_ctx_wdata      = ctx_wdata;
    seen_issued_valid   = !rst && issued_valid;
    seen_issued_streams = issued_streams;
    seen_job_valid      = job_valid;
    seen_job            = job;
  end

  // Bytes after one leak, from the remainder before it
  function automatic int leak(input int headroom, input int remainder, input int rate, input int size);
    int filled;
    filled = headroom + (rate >> 8) + ((remainder + (rate & 255)) >> 8);
    return (filled > size) ? size : filled;
  endfunction

  function automatic int leak_remainder(input int remainder, input int rate);
    return (remainder + (rate & 255)) & 255;
  endfunction

  function automatic int charge(input int headroom, input int amount);
    return (headroom < amount) ? 0 : headroom - amount;
  endfunction

  // Follow every bucket write of the design and predict its value
  always @(posedge clk) begin
    int p;
    if (seen_config_apply) begin
      p = seen_ctx_addr;
      tb_headroom[p]  = int'(seen_ctx_wdata[CTX_TB_SIZE_LSB +: TB_BITS]);
      mb_headroom[p]  = int'(seen_ctx_wdata[CTX_MB_SIZE_LSB +: MB_BITS]);
      eb_headroom[p]  = int'(seen_ctx_wdata[CTX_EB_SIZE_LSB +: EB_BITS]);
      tb_remainder[p] = 0;
      mb_remainder[p] = 0;
      eb_remainder[p] = 0;
      bucket_valid[p] = 1'b1;
    end
    if (seen_sweep_apply) begin
      p = seen_sweep_program;
      tb_headroom[p]  = leak(tb_headroom[p], tb_remainder[p], context_table[p].tb_rate, context_table[p].tb_size);
      mb_headroom[p]  = leak(mb_headroom[p], mb_remainder[p], context_table[p].mb_rate, context_table[p].mb_size);
      eb_headroom[p]  = leak(eb_headroom[p], eb_remainder[p], context_table[p].eb_rate, context_table[p].eb_size);
      tb_remainder[p] = leak_remainder(tb_remainder[p], context_table[p].tb_rate);
      mb_remainder[p] = leak_remainder(mb_remainder[p], context_table[p].mb_rate);
      eb_remainder[p] = leak_remainder(eb_remainder[p], context_table[p].eb_rate);
    end
    if (seen_pick) begin
      pick_model(seen_pick_program, seen_pick_stream);
    end
  end

  // Predict a picked job and charge its buckets
  task automatic pick_model(input int p, input logic [3:0] stream);
    job_t j;
    int   chunk;
    int   advance;
    int   words;
    bit   au_end;
    picks++;
    issued_count[stream]++;
    j            = '0;
    j.program_number = 6'(p);
    j.stream     = stream;
    j.cc         = 4'(model_cc[p]);
    j.start      = !model_open[p];
    j.ring_sram  = 3'(p % 8);
    j.ring_addr  = {3'(p / 8), 5'(model_word[p] % 32)};
    j.first_byte = 4'(model_byte[p]);
    model_cc[p]  = (model_cc[p] + 1) % 16;
    if (j.start) begin
      eb_headroom[p] = charge(eb_headroom[p], TS_PAYLOAD);
    end else begin
      au_end  = model_remaining[p] <= TS_PAYLOAD;
      chunk   = au_end ? model_remaining[p] : TS_PAYLOAD;
      advance = model_byte[p] + chunk;
      words   = advance / 16 + ((au_end && (advance % 16 != 0)) ? 1 : 0);
      j.chunk  = 8'(chunk);
      j.au_end = au_end;
      model_word[p]      = (model_word[p] + words) % 64;
      model_byte[p]      = au_end ? 0 : advance % 16;
      model_remaining[p] = model_remaining[p] - chunk;
      model_open[p]      = !au_end;
      if (au_end) begin
        void'(au_lengths[p].pop_front());
      end
      eb_headroom[p] = charge(eb_headroom[p], chunk);
    end
    tb_headroom[p] = charge(tb_headroom[p], TB_CHARGE);
    mb_headroom[p] = charge(mb_headroom[p], MB_CHARGE);
    expected_jobs.push_back(j);
  endtask

  // Count the meetings that the specification defines
  int  swept_program = -1;

  always @(posedge clk) begin
    if (seen_pick) begin
      if (seen_sram_we && (seen_sram_addr == seen_pick_program)) begin
        write_meets_pick++;
      end
      if (swept_program == seen_pick_program) begin
        sweep_meets_pick++;
      end
    end
    swept_program = seen_sweep_apply ? seen_sweep_program : -1;
  end

  // Count the issued streams as the egress sees them, at clk_eg edges

  always @(posedge clk) begin
    if ((phase == 2'd3) && seen_issued_valid) begin
      for (int s = 0; s < 16; s++) begin
        issued_seen[s] += seen_issued_streams[s];
      end
    end
  end

  function automatic bit issued_match();
    for (int s = 0; s < 16; s++) begin
      if (issued_seen[s] != issued_count[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Complete the expected job with its context when the design writes it
  always @(posedge clk) begin
    int p;
    if (seen_job_write) begin
      p = expected_jobs[$].program_number;
      expected_jobs[$].pid       = context_table[p].pid;
      expected_jobs[$].stream_id = context_table[p].stream_id;
      expected_jobs[$].pcr       = expected_jobs[$].start && context_table[p].pcr;
    end
  end

  // Compare the buckets every cycle
  int bucket_errors = 0;

  always @(negedge clk) begin
    if (!rst) begin
      for (int p = 0; p < PROGRAMS; p++) begin
        if (bucket_valid[p]) begin
          if ((int'(u_dut.state[p].tb_headroom) != tb_headroom[p])
              || (int'(u_dut.state[p].mb_headroom) != mb_headroom[p])
              || (int'(u_dut.state[p].eb_headroom) != eb_headroom[p])) begin
            if (bucket_errors < 5) begin
              $error("program %0d buckets %0d %0d %0d, expected %0d %0d %0d", p,
                     u_dut.state[p].tb_headroom, u_dut.state[p].mb_headroom, u_dut.state[p].eb_headroom,
                     tb_headroom[p], mb_headroom[p], eb_headroom[p]);
            end
            bucket_errors++;
          end
        end
      end
    end
  end

  // No control output is unknown after reset
  int unknown_outputs = 0;

  always @(negedge clk) begin
    if (!rst && $isunknown({job_valid, issued_valid, ctx_done, job_valid ? job : '0})) begin
      unknown_outputs++;
    end
  end

  // Frame: pick reads first, sweep reads second, configuration last
  int frame_errors = 0;

  always @(negedge clk) begin
    if (!rst && u_dut.u_context.ce) begin
      if (u_dut.u_context.we && (u_dut.slot_q != 2'd2)) begin
        frame_errors++;
      end
      if ((u_dut.slot_q == 2'd1) && (u_dut.u_context.addr != u_dut.sweep_read_q)) begin
        frame_errors++;
      end
      if ((u_dut.slot_q == 2'd0) && !u_dut.job_pending_q) begin
        frame_errors++;
      end
    end
  end

  // Packetizer model on clk_pkt edges
  function automatic bit same_job(input job_t a, input job_t b);
    return a == b;
  endfunction

  task automatic take_job(input job_t j);
    job_t want;
    if (reoffer.size() != 0) begin
      want = reoffer.pop_front();
    end else if (expected_jobs.size() != 0) begin
      want = expected_jobs.pop_front();
    end else begin
      want = '0;
      $error("job offered with none expected");
      job_errors++;
    end
    if (!same_job(j, want)) begin
      if (job_errors < 5) begin
        $error("job %p, expected %p", j, want);
      end
      job_errors++;
    end
    in_flight.push_back(j);
    accepted++;
  endtask

  function automatic release_t release_of(input job_t j);
    release_t r;
    int       p;
    int       length;
    int       room;
    int       chunk;
    bit       ends;
    p         = j.program_number;
    r         = '0;
    r.program_number = j.program_number;
    r.start   = j.start;
    if (j.start) begin
      length = au_lengths[p][0];
      room   = TS_PAYLOAD - PES_HEADER - (j.pcr ? PCR_FIELD_BYTES : 0);
      chunk  = (length < room) ? length : room;
      ends   = chunk == length;
      r.words     = 4'(1 + chunk / 16 + ((ends && (chunk % 16 != 0)) ? 1 : 0));
      r.next_byte = ends ? 4'd0 : 4'(chunk % 16);
      r.au_left   = 24'(length - chunk);
    end else begin
      r.words = 4'((j.first_byte + j.chunk + 15) / 16);
    end
    return r;
  endfunction

  task automatic release_model(input release_t r);
    int p;
    p = r.program_number;
    if (r.start) begin
      model_word[p]      = (model_word[p] + r.words) % 64;
      model_byte[p]      = r.next_byte;
      model_remaining[p] = r.au_left;
      model_open[p]      = r.au_left != 0;
      if (r.au_left == 0) begin
        void'(au_lengths[p].pop_front());
      end
    end
  endtask

  always @(posedge clk) begin
    if (phase[0]) begin
      job_accept <= 1'b0;
      rel_valid  <= 1'b0;
      pkt_in_reset <= pkt_reset_drive;
      if (pkt_reset_drive) begin
        pkt_working = 1'b0;
        pkt_ignore  = 1'b0;
      end else begin
        if (pkt_ignore) begin
          pkt_ignore = 1'b0;
        end else if (!pkt_working && seen_job_valid && pkt_take && !pkt_in_reset) begin
          job_accept  <= 1'b1;
          pkt_ignore  = 1'b1;
          pkt_working = 1'b1;
          pkt_job     = seen_job;
          pkt_delay   = 2 + $urandom_range(0, 3);
          take_job(seen_job);
        end else if (pkt_working && !pkt_hold) begin
          if (pkt_delay == 0) begin
            rel_valid   <= 1'b1;
            rel         <= release_of(pkt_job);
            release_model(release_of(pkt_job));
            void'(in_flight.pop_front());
            pkt_working = 1'b0;
            released++;
          end else begin
            pkt_delay--;
          end
        end
      end
    end
  end

  // Drive the ingress and configuration side
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic segment(input int p, input int words, input bit au_start, input bit au_end);
    @(posedge clk);
    seg_valid    <= 1'b1;
    seg.program_number <= 6'(p);
    seg.words    <= 4'(words);
    seg.au_start <= au_start;
    seg.au_end   <= au_end;
    @(posedge clk);
    seg_valid <= 1'b0;
  endtask

  // Write an access unit as segments of at most eight words
  task automatic access_unit(input int p, input int length);
    int words;
    int first;
    int take;
    words = 1 + (length + 15) / 16;
    first = 1;
    au_lengths[p].push_back(length);
    while (words > 0) begin
      take = (words > SEGMENT_WORDS) ? SEGMENT_WORDS : words;
      segment(p, take, first, take == words);
      words = words - take;
      first = 0;
    end
  endtask

  task automatic context_write(input int p, input context_t c);
    @(posedge clk);
    ctx_req   <= 1'b1;
    ctx_we    <= 1'b1;
    ctx_addr  <= 6'(p);
    ctx_wdata <= context_word(c);
    @(posedge clk iff ctx_done);
    context_table[p] = c;
    ctx_req <= 1'b0;
  endtask

  task automatic context_read(input int p, output logic [255:0] word);
    @(posedge clk);
    ctx_req  <= 1'b1;
    ctx_we   <= 1'b0;
    ctx_addr <= 6'(p);
    @(posedge clk iff ctx_done);
    word = ctx_rdata;
    ctx_req <= 1'b0;
  endtask

  // Dues and egress reset change only at clk_eg edges
  task automatic due(input logic [15:0] streams);
    @(posedge clk iff phase == 2'd3);
    due_valid   <= 1'b1;
    due_streams <= streams;
    @(posedge clk iff phase == 2'd3);
    due_valid <= 1'b0;
  endtask

  task automatic reset_all();
    rst          = 1'b1;
    seg_valid    = 1'b0;
    seg          = '0;
    ctx_req      = 1'b0;
    ctx_we       = 1'b0;
    ctx_addr     = '0;
    ctx_wdata    = '0;
    due_valid    = 1'b0;
    due_streams  = '0;
    eg_in_reset  = 1'b0;
    pkt_take     = 1'b1;
    pkt_hold     = 1'b0;
    clear_models();
    cycles(10);
    @(posedge clk);
    rst <= 1'b0;
    cycles(2);
  endtask

  function automatic context_t program_context(input int p, input int stream);
    context_t c;
    c.pid       = 13'(16'h0100 + p);
    c.stream_id = 8'(8'hE0 + (p % 16));
    c.stream    = 4'(stream);
    c.enable    = 1'b1;
    c.pcr       = p % 2;
    c.tb_rate   = 16'h2000;
    c.mb_rate   = 16'h1000;
    c.eb_rate   = 16'h0080;
    c.tb_size   = 512;
    c.mb_size   = 4096;
    c.eb_size   = 65536;
    return c;
  endfunction

  // Wait until every expected job has left and been released
  task automatic drain(input int limit);
    int n;
    n = 0;
    while (((expected_jobs.size() != 0) || (in_flight.size() != 0) || pkt_working) && (n < limit)) begin
      @(posedge clk);
      n++;
    end
  endtask

  // Watchdog
  initial begin
    #200us;
    $error("watchdog");
    $finish;
  end

  logic [255:0] word;
  int           tie_programs [8] = '{4, 20, 24, 28, 32, 36, 16, 44};
  int           picks_before;
  int           counted;
  int           first_pick;
  int           last_pick;
  context_t     c;

  initial begin
    rel_valid    = 1'b0;
    rel          = '0;
    job_accept   = 1'b0;
    pkt_in_reset = 1'b0;
    reset_all();

    // Context write and read back
    $display("test context: write and read back");
    for (int p = 0; p < 4; p++) begin
      context_write(p, program_context(p, p));
    end
    context_read(2, word);
    check(word == context_word(program_context(2, 2)), "context read returns the written word");
    check(u_dut.state[3].eb_headroom == 22'(65536), "context write loads the bucket sizes");

    // Start and continuation jobs of one program
    $display("test jobs: start, release, continuation");
    access_unit(0, 300);
    access_unit(1, 1000);
    due(16'h0001);
    cycles(200);
    due(16'h0001);
    cycles(200);
    due(16'h0002);
    cycles(200);
    due(16'h0002);
    cycles(200);
    due(16'h0002);
    cycles(200);
    check(picks == 5, $sformatf("five picks (%0d)", picks));
    drain(2000);
    check(expected_jobs.size() == 0, "every job offered");
    check(job_errors == 0, "job contents match the model");
    check(model_open[0] == 0 && au_lengths[0].size() == 0, "program 0 finished its access unit");
    check(issued_match(), "issued streams count every job once");

    // Urgency and ties
    $display("test urgency: headroom decides, ties to the lower program");
    reset_all();
    c = program_context(5, 3);
    c.eb_size = 20000;
    context_write(5, c);
    c = program_context(6, 3);
    c.eb_size = 40000;
    context_write(6, c);
    c = program_context(8, 4);
    context_write(8, c);
    c = program_context(9, 4);
    context_write(9, c);
    // Tie pairs decided at the second and third compare levels
    context_write(4, program_context(4, 5));
    context_write(20, program_context(20, 5));
    context_write(24, program_context(24, 7));
    context_write(28, program_context(28, 7));
    context_write(32, program_context(32, 8));
    context_write(36, program_context(36, 8));
    context_write(16, program_context(16, 9));
    context_write(44, program_context(44, 9));
    foreach (tie_programs[i]) begin
      access_unit(tie_programs[i], 150);
    end
    access_unit(5, 150);
    access_unit(6, 150);
    access_unit(8, 150);
    access_unit(9, 150);
    due(16'h03B8);
    cycles(100);
    drain(2000);
    check(job_errors == 0, "job contents match the model");
    check(model_cc[6] == 1 && model_cc[5] == 0, "larger headroom wins on stream 3");
    check(model_cc[8] == 1 && model_cc[9] == 0, "a tie in a group of four goes to the lower program");
    check(model_cc[24] == 1 && model_cc[28] == 0, "a tie between groups goes to the lower program");
    check(model_cc[32] == 1 && model_cc[36] == 0, "a tie between the first groups of a quarter goes to the lower program");
    check(model_cc[4] == 1 && model_cc[20] == 0, "a tie between the first quarters goes to the lower program");
    check(model_cc[16] == 1 && model_cc[44] == 0, "a tie between quarters goes to the lower program");

    // Eligibility: ring, stream, buckets and busy
    $display("test eligibility: ring words, stream, transport bucket, busy");
    reset_all();
    c = program_context(12, 5);
    context_write(12, c);
    segment(12, 8, 1'b1, 1'b0);
    au_lengths[12].push_back(400);
    due(16'h0020);
    cycles(60);
    check(picks == 0, "eight ready words and no end is not eligible");
    segment(12, 6, 1'b0, 1'b0);
    due(16'h0040);
    cycles(60);
    check(picks == 0, "a due of another stream picks nothing");
    pkt_hold = 1'b1;
    due(16'h0020);
    cycles(60);
    check(picks == 1, "fourteen ready words are eligible");
    due(16'h0020);
    cycles(60);
    check(picks == 1, "a program with its start in the packetizer is not eligible");
    pkt_hold = 1'b0;
    drain(200);
    segment(12, 6, 1'b0, 1'b0);
    segment(12, 6, 1'b0, 1'b1);
    due(16'h0020);
    cycles(60);
    check(picks == 2, "released program is eligible again");

    // Transport bucket empty until the sweep refills it
    reset_all();
    c = program_context(20, 6);
    c.tb_size = TB_CHARGE;
    c.tb_rate = 16'h2F00;
    context_write(20, c);
    access_unit(20, 100);
    access_unit(20, 100);
    due(16'h0040);
    cycles(60);
    check(picks == 1, "first pick with a full transport bucket");
    drain(200);
    due(16'h0040);
    cycles(60);
    check(picks == 1, "empty transport bucket is not eligible");
    cycles(4 * SWEEP_CYCLES);
    due(16'h0040);
    cycles(60);
    check(picks == 2, "the sweep refills the transport bucket");
    drain(500);
    check(job_errors == 0, "job contents match the model");

    // Sixteen dues in one slot
    $display("test slot: sixteen picks in 48 cycles, in stream order");
    reset_all();
    for (int s = 0; s < 16; s++) begin
      context_write(32 + s, program_context(32 + s, s));
      access_unit(32 + s, 180);
    end
    pkt_take   = 1'b0;
    picks_before     = picks;
    first_pick = -1;
    last_pick  = -1;
    fork
      due(16'hFFFF);
      begin
        for (int t = 0; t < 120; t++) begin
          @(posedge clk);
          if (u_dut.pick_reserve) begin
            if (first_pick < 0) begin
              first_pick = t;
            end
            last_pick = t;
          end
        end
      end
    join
    check(picks - picks_before == 16, $sformatf("sixteen picks (%0d)", picks - picks_before));
    check(last_pick - first_pick == 45, $sformatf("picks three cycles apart (%0d)", last_pick - first_pick));
    counted = 0;
    for (int i = 0; i < expected_jobs.size(); i++) begin
      if (expected_jobs[i].stream == 4'(i)) begin
        counted++;
      end
    end
    check(counted == 16, "jobs in stream order");
    cycles(8);
    check(issued_match(), "sixteen streams reported issued");
    pkt_take = 1'b1;
    drain(3000);
    check(job_errors == 0, "job contents match the model");

    // Job queue fills at 32
    $display("test queue: 32 jobs fill the queue");
    reset_all();
    for (int p = 0; p < 48; p++) begin
      context_write(p, program_context(p, p % 16));
      access_unit(p, 100);
    end
    pkt_take = 1'b0;
    due(16'hFFFF);
    cycles(48);
    due(16'hFFFF);
    cycles(48);
    due(16'hFFFF);
    cycles(150);
    check(picks == 32, $sformatf("queue stops at 32 jobs (%0d)", picks));
    check(u_dut.queue_full, "queue reports full");
    pkt_take = 1'b1;
    drain(5000);
    check(released == accepted, "every job released");
    check(job_errors == 0, "job contents match the model");

    // Reset of clk_pkt: unreleased jobs are offered again, in order
    $display("test packet reset: unreleased jobs offered again");
    reset_all();
    for (int p = 0; p < 8; p++) begin
      context_write(p, program_context(p, p));
      access_unit(p, 100);
    end
    due(16'h00FF);
    cycles(60);
    pkt_hold = 1'b1;
    cycles(40);
    picks_before = in_flight.size();
    pkt_reset_drive = 1'b1;
    cycles(20);
    reoffer = in_flight;
    in_flight.delete();
    pkt_reset_drive = 1'b0;
    pkt_hold = 1'b0;
    counted = reoffer.size();
    drain(3000);
    check(picks_before == 1 && counted == 1, $sformatf("one job was in the packetizer (%0d)", counted));
    check(reoffer.size() == 0, "the unreleased job was offered again");
    check(job_errors == 0, "jobs after the reset match, in order");
    check(released == 8, $sformatf("eight jobs released once each (%0d)", released));

    // Busy traffic with context writes and sweeps against the picks
    $display("test meetings: context writes and sweeps against picks");
    reset_all();
    for (int s = 0; s < 16; s++) begin
      c = program_context(32 + s, s);
      c.eb_rate = 16'h4080;
      c.tb_rate = 16'h3000;
      c.mb_rate = 16'h3000;
      context_write(32 + s, c);
    end
    fork
      begin
        for (int i = 0; i < 75; i++) begin
          for (int s = 0; s < 16; s++) begin
            access_unit(32 + s, 120);
          end
        end
      end
      begin
        // Vary the gaps, so that the picks drift against the sweep
        for (int i = 0; i < 100; i++) begin
          due(16'($urandom_range(1, 16'hFFFF)));
          cycles(44 + $urandom_range(0, 16));
        end
      end
      begin
        for (int i = 0; i < 300; i++) begin
          cycles(3 + $urandom_range(0, 12));
          c = program_context(32 + (i % 16), i % 16);
          c.eb_rate = 16'h4080;
          c.tb_rate = 16'h3000;
          c.mb_rate = 16'h3000;
          c.eb_size = 60000 + i;
          context_write(32 + (i % 16), c);
        end
      end
    join
    drain(5000);
    check(write_meets_pick > 0, $sformatf("a context write met a pick update (%0d times)", write_meets_pick));
    $display("  %0d picks, %0d writes and %0d sweeps met a pick", picks, write_meets_pick, sweep_meets_pick);
    check(sweep_meets_pick > 0, $sformatf("a sweep met a pick on one program (%0d times in %0d picks)", sweep_meets_pick, picks));
    check(job_errors == 0, "job contents match the model");
    cycles(8);
    check(issued_match(), "issued streams count every job once");

    // Egress reset drops the dues
    $display("test egress reset: dues dropped");
    reset_all();
    context_write(3, program_context(3, 3));
    access_unit(3, 100);
    picks_before = picks;
    @(posedge clk iff phase == 2'd3);
    eg_in_reset <= 1'b1;
    due(16'h0008);
    @(posedge clk iff phase == 2'd3);
    eg_in_reset <= 1'b0;
    cycles(60);
    check(picks == picks_before, "no pick for a due taken in egress reset");

    check(issued_match(), "issued streams count every job once");
    check(bucket_errors == 0, $sformatf("buckets follow the model (%0d mismatches)", bucket_errors));
    check(frame_errors == 0, "context SRAM frame kept");
    check(unknown_outputs == 0, "no unknown control output after reset");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

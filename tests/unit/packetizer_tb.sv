// Packetizer unit test

module packetizer_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tsmux_pkg::*;

  typedef logic [7:0] packet_t [TS_BYTES];

  typedef struct {
    job_t     job;
    packet_t  bytes;
    logic     pcr;
    release_t rel;
    int       reads;
    int       number;
    bit       silent;
  } expect_t;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         core_in_reset = 1'b0;
  logic         job_valid = 1'b0;
  job_t         job;
  logic         job_accept;
  logic         rel_valid;
  release_t     rel;
  logic         ring_rd_valid;
  logic [2:0]   ring_rd_sram;
  logic [7:0]   ring_rd_addr;
  logic [127:0] ring_rd_data;
  logic [15:0]  st_free;
  logic         st_wr_valid;
  logic [3:0]   st_wr_stream;
  logic [3:0]   st_wr_beat;
  logic [127:0] st_wr_data;
  logic         st_wr_pcr;
  logic         st_wr_ready;

  packetizer dut (.*);

  always #1.25 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    $error("%0t: %s", $time, text);
  endtask

  // Ring model
  // The SRAM takes the request at the core edge in the middle of the
  // clk_pkt cycle. Its output is unknown from the next middle edge on
  // unless another read follows.
  logic [127:0] ring_mem [RING_SRAMS][256];

  always @(negedge clk) begin
    if (ring_rd_valid) begin
      ring_rd_data <= ring_mem[ring_rd_sram][ring_rd_addr];
    end else begin
      ring_rd_data <= 'x;
    end
  end

  function automatic logic [7:0] ring_byte(input logic [2:0] sram, input logic [2:0] region,
                                           input int word, input int index);
    logic [127:0] w;
    w = ring_mem[sram][{region, 5'(word % RING_WORDS)}];
    return w[8*index +: 8];
  endfunction

  // Reference packet, from the interface document
  function automatic expect_t model(input job_t j);
    expect_t e;
    logic [127:0] d;
    int h;
    int field;
    int length;
    int chunk;
    int limit;
    int adaptation;
    int word;
    int first;
    int k;
    int last;
    int pes_length;
    bit pts_flag;
    bit dts_flag;
    bit au_end;
    logic [32:0] pts;
    logic [32:0] dts;

    e.job = j;
    e.silent = 0;
    length = 0;
    if (j.start) begin
      d = ring_mem[j.ring_sram][j.ring_addr];
      pts_flag = d[104];
      dts_flag = d[105] & d[104];
      pts = d[32:0];
      dts = d[72:40];
      length = int'(d[103:80]);
      h = 9 + (pts_flag ? 5 : 0) + (dts_flag ? 5 : 0);
      field = j.pcr ? 8 : 0;
      limit = TS_PAYLOAD - h - field;
      chunk = (length < limit) ? length : limit;
      au_end = (length <= limit);
      word = int'(j.ring_addr[4:0]) + 1;
      first = 0;
    end else begin
      h = 0;
      chunk = int'(j.chunk);
      au_end = j.au_end;
      word = int'(j.ring_addr[4:0]);
      first = int'(j.first_byte);
    end
    adaptation = TS_PAYLOAD - h - chunk;

    e.bytes[0] = 8'h47;
    e.bytes[1] = {1'b0, j.start, 1'b0, j.pid[12:8]};
    e.bytes[2] = j.pid[7:0];
    e.bytes[3] = {2'b00, (adaptation > 0), 1'b1, j.cc};
    k = 4;
    if (adaptation > 0) begin
      e.bytes[4] = 8'(adaptation - 1);
      k = 5;
      if (adaptation > 1) begin
        e.bytes[5] = 8'h00;
        k = 6;
      end
      while (k < 4 + adaptation) begin
        e.bytes[k] = 8'hFF;
        k++;
      end
    end

    // The first PCR byte carries the program number to staging
    if (j.start && j.pcr) begin
      e.bytes[6] = {2'b00, j.program_number};
    end

    if (j.start) begin
      pes_length = 3 + (h - 9) + length;
      if (pes_length > 65535) begin
        pes_length = 0;
      end
      e.bytes[k]     = 8'h00;
      e.bytes[k + 1] = 8'h00;
      e.bytes[k + 2] = 8'h01;
      e.bytes[k + 3] = j.stream_id;
      e.bytes[k + 4] = 8'(pes_length >> 8);
      e.bytes[k + 5] = 8'(pes_length);
      e.bytes[k + 6] = 8'h84;
      e.bytes[k + 7] = {pts_flag, dts_flag, 6'd0};
      e.bytes[k + 8] = 8'(h - 9);
      k += 9;
      if (pts_flag) begin
        e.bytes[k]     = {dts_flag ? 4'b0011 : 4'b0010, pts[32:30], 1'b1};
        e.bytes[k + 1] = pts[29:22];
        e.bytes[k + 2] = {pts[21:15], 1'b1};
        e.bytes[k + 3] = pts[14:7];
        e.bytes[k + 4] = {pts[6:0], 1'b1};
        k += 5;
      end
      if (dts_flag) begin
        e.bytes[k]     = {4'b0001, dts[32:30], 1'b1};
        e.bytes[k + 1] = dts[29:22];
        e.bytes[k + 2] = {dts[21:15], 1'b1};
        e.bytes[k + 3] = dts[14:7];
        e.bytes[k + 4] = {dts[6:0], 1'b1};
        k += 5;
      end
    end

    for (int i = 0; i < chunk; i++) begin
      e.bytes[k + i] = ring_byte(j.ring_sram, j.ring_addr[7:5],
                                 word + (first + i) / 16, (first + i) % 16);
    end
    if (k + chunk != TS_BYTES) begin
      $fatal(1, "model: packet of %0d bytes", k + chunk);
    end

    last = first + chunk;
    e.pcr = j.start & j.pcr;
    e.rel.program_number = j.program_number;
    e.rel.start = j.start;
    e.rel.words = 4'((j.start ? 1 : 0) + last / 16 + ((au_end && (last % 16) != 0) ? 1 : 0));
    e.rel.next_byte = au_end ? 4'd0 : 4'(last % 16);
    e.rel.au_left = j.start ? 24'(length - chunk) : 24'd0;
    e.reads = (j.start ? 1 : 0) + (last + 15) / 16;
    return e;
  endfunction

  // Descriptor word
  function automatic logic [127:0] descriptor(input int length, input bit pts_flag,
                                              input bit dts_flag, input logic [32:0] pts,
                                              input logic [32:0] dts);
    logic [127:0] d;
    d = '0;
    d[32:0] = pts;
    d[72:40] = dts;
    d[103:80] = 24'(length);
    d[104] = pts_flag;
    d[105] = dts_flag;
    return d;
  endfunction

  function automatic job_t make_job(input int program_number, input bit start, input int word,
                                    input int first_byte, input int chunk, input bit au_end,
                                    input bit pcr);
    job_t j;
    j.program_number = 6'(program_number);
    j.stream = 4'(program_number % NUM_STREAMS);
    j.pid = 13'($urandom_range(16, 8190));
    j.stream_id = 8'($urandom_range(8'hC0, 8'hEF));
    j.cc = 4'($urandom);
    j.start = start;
    j.pcr = pcr;
    j.ring_sram = 3'(program_number % RING_SRAMS);
    j.ring_addr = {3'(program_number / RING_SRAMS), 5'(word)};
    j.first_byte = 4'(first_byte);
    j.chunk = 8'(chunk);
    j.au_end = au_end;
    return j;
  endfunction

  // Core side of the job handshake
  // An accept seen at an edge loads the next job at that same edge, so the
  // packetizer sees the accepted job for one more cycle.
  job_t    offer_queue [$];
  expect_t pending_packets [$];
  expect_t pending_releases [$];
  int      accepted = 0;
  bit      core_reset_seen = 0;
  bit      hold_offers = 0;

  always @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end else begin
      if (job_accept) begin
        if (!job_valid) begin
          fail("accept without a job");
        end
        if (core_reset_seen) begin
          fail("accept during a core reset");
        end
        void'(offer_queue.pop_front());
      end
      if (offer_queue.size() > 0 && !hold_offers) begin
        job_valid <= 1'b1;
        job <= offer_queue[0];
      end else begin
        job_valid <= 1'b0;
      end
    end
    core_reset_seen <= core_in_reset;
  end

  // Record what each accepted job must produce, and count its ring reads
  int job_reads [int];

  always @(posedge clk) begin
    if (!rst && job_accept) begin
      expect_t e;
      e = model(job);
      e.number = accepted;
      job_reads[accepted] = 0;
      pending_packets.push_back(e);
      pending_releases.push_back(e);
      accepted++;
    end
    if (!rst && ring_rd_valid) begin
      if (accepted == 0) begin
        fail("ring read before any job");
      end else begin
        job_reads[accepted - 1]++;
      end
    end
  end

  // Releases
  int released = 0;

  always @(posedge clk) begin
    if (core_in_reset) begin
      foreach (pending_releases[i]) begin
        pending_releases[i].silent = 1;
      end
    end
    if (!rst && rel_valid) begin
      while (pending_releases.size() > 0 && pending_releases[0].silent) begin
        void'(pending_releases.pop_front());
      end
      if (pending_releases.size() == 0) begin
        fail("release with no job");
      end else begin
        expect_t e;
        e = pending_releases.pop_front();
        checks++;
        if (rel !== e.rel) begin
          fail($sformatf("release %p, expected %p", rel, e.rel));
        end
        if (job_reads[e.number] != e.reads) begin
          fail($sformatf("release after %0d ring reads, expected %0d",
                         job_reads[e.number], e.reads));
        end
        released++;
      end
    end
    if (!rst && rel_valid && core_in_reset) begin
      fail("release during a core reset");
    end
  end

  // Staging model
  // The writer may use three of every four cycles, as the staging reader
  // takes the fourth.
  int  free_buffers [NUM_STREAMS];
  int  drain_delay = 0;
  bit  random_ready = 0;
  int  beat_expected = 0;
  int  packets_done = 0;
  int  first_beat_cycle [$];
  int  last_beat_cycle [$];
  logic [7:0] collected [TS_BYTES];
  bit  collected_pcr;

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      st_free[s] = (free_buffers[s] > 0);
    end
  end

  // The random pattern keeps lows at least four cycles apart
  int since_low = 0;

  always @(posedge clk) begin
    if (random_ready) begin
      if (since_low >= 3 && $urandom_range(0, 1) == 0) begin
        st_wr_ready <= 1'b0;
        since_low <= 0;
      end else begin
        st_wr_ready <= 1'b1;
        since_low <= since_low + 1;
      end
    end else begin
      st_wr_ready <= ((cycle % 4) != 2);
    end
  end

  always @(posedge clk) begin
    if (!rst && st_wr_valid && st_wr_ready) begin
      if (pending_packets.size() == 0) begin
        fail("staging beat with no job");
      end else if (st_wr_stream != pending_packets[0].job.stream) begin
        fail($sformatf("beat for stream %0d, expected %0d", st_wr_stream,
                       pending_packets[0].job.stream));
      end
      if (st_wr_beat != 4'(beat_expected)) begin
        fail($sformatf("beat %0d, expected %0d", st_wr_beat, beat_expected));
      end
      if (st_wr_beat == 4'd0) begin
        if (!st_free[st_wr_stream]) begin
          fail("packet started with no free buffer");
        end
        first_beat_cycle.push_back(cycle);
        collected_pcr = st_wr_pcr;
      end else if (st_wr_pcr !== collected_pcr) begin
        fail("PCR mark changed within a packet");
      end
      for (int lane = 0; lane < 16; lane++) begin
        if (16 * st_wr_beat + lane < TS_BYTES) begin
          collected[16 * st_wr_beat + lane] = st_wr_data[8 * lane +: 8];
        end
      end
      if (st_wr_beat == 4'd11) begin
        expect_t e;
        e = pending_packets.pop_front();
        checks++;
        last_beat_cycle.push_back(cycle);
        for (int i = 0; i < TS_BYTES; i++) begin
          if (collected[i] !== e.bytes[i]) begin
            fail($sformatf("packet %0d byte %0d is %h, expected %h", packets_done, i,
                           collected[i], e.bytes[i]));
            break;
          end
        end
        if (collected_pcr !== e.pcr) begin
          fail("PCR mark wrong");
        end
        free_buffers[st_wr_stream]--;
        packets_done++;
        beat_expected = 0;
      end else begin
        beat_expected++;
      end
    end
  end

  // Free a staging buffer some cycles after it fills
  always @(negedge clk) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (free_buffers[s] < 2 && $urandom_range(0, drain_delay) == 0) begin
        free_buffers[s]++;
      end
    end
  end

  // Watchdog
  initial begin
    #200us;
    $fatal(1, "watchdog");
  end

  task automatic wait_idle(input int limit);
    int n;
    n = 0;
    while ((offer_queue.size() > 0 || pending_packets.size() > 0 || job_valid) && n < limit) begin
      @(posedge clk);
      n++;
    end
    repeat (4) @(posedge clk);
    if (n >= limit) begin
      fail($sformatf("%0d jobs still waiting", pending_packets.size() + offer_queue.size()));
    end
  endtask

  task automatic reset_unit();
    rst <= 1'b1;
    repeat (8) @(posedge clk);
    offer_queue.delete();
    pending_packets.delete();
    pending_releases.delete();
    beat_expected = 0;
    rst <= 1'b0;
    @(posedge clk);
  endtask

  // Fill the ring with random words
  task automatic fill_ring();
    for (int s = 0; s < RING_SRAMS; s++) begin
      for (int a = 0; a < 256; a++) begin
        ring_mem[s][a] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  endtask

  // Directed cases
  task automatic directed();
    job_t j;
    fill_ring();

    // Start, PTS and DTS, PCR, long access unit
    ring_mem[1][8'h05] = descriptor(100000, 1, 1, 33'h1_2345_6789, 33'h0_FEDC_BA98);
    offer_queue.push_back(make_job(1, 1, 5, 0, 0, 0, 1));

    // Start, no PTS, no PCR
    ring_mem[2][8'h00] = descriptor(3000, 0, 0, '0, '0);
    offer_queue.push_back(make_job(2, 1, 0, 0, 0, 0, 0));

    // Start, PTS only, PCR, short access unit with stuffing
    ring_mem[3][8'h1E] = descriptor(20, 1, 0, 33'h0_0000_1234, '0);
    offer_queue.push_back(make_job(3, 1, 30, 0, 0, 0, 1));

    // Start, DTS flag without PTS counts as neither
    ring_mem[4][8'h10] = descriptor(500, 0, 1, '0, 33'h1_FFFF_FFFF);
    offer_queue.push_back(make_job(4, 1, 16, 0, 0, 0, 0));

    // Start, one byte
    ring_mem[5][8'h03] = descriptor(1, 1, 1, 33'h1_0000_0001, 33'h0_0000_0001);
    offer_queue.push_back(make_job(5, 1, 3, 0, 0, 0, 1));

    // Continuation from an odd byte, full payload, 13 ring reads
    offer_queue.push_back(make_job(9, 0, 7, 15, 184, 0, 0));
    offer_queue.push_back(make_job(10, 0, 2, 13, 184, 0, 1));

    // Continuation, short last chunk with stuffing, ring wrap
    offer_queue.push_back(make_job(11, 0, 31, 5, 37, 1, 0));

    // Adaptation fields of one and two bytes
    offer_queue.push_back(make_job(12, 0, 12, 3, 183, 0, 0));
    offer_queue.push_back(make_job(13, 0, 20, 0, 182, 1, 0));

    // Continuation ending exactly on a word
    offer_queue.push_back(make_job(14, 0, 4, 8, 24, 1, 0));
    wait_idle(2000);
  endtask

  // Random jobs, each program once in a batch
  task automatic random_batch(input int count);
    fill_ring();
    for (int i = 0; i < count; i++) begin
      int p;
      int word;
      bit start;
      p = i % 64;
      word = $urandom_range(0, 31);
      start = $urandom_range(0, 1);
      if (start) begin
        int length;
        length = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 200) : $urandom_range(1, 100000);
        ring_mem[p % RING_SRAMS][{3'(p / RING_SRAMS), 5'(word)}] =
          descriptor(length, $urandom_range(0, 1), $urandom_range(0, 1),
                     {$urandom_range(0, 1), $urandom}, {$urandom_range(0, 1), $urandom});
        offer_queue.push_back(make_job(p, 1, word, 0, 0, 0, $urandom_range(0, 1)));
      end else begin
        bit au_end;
        au_end = $urandom_range(0, 1);
        offer_queue.push_back(make_job(p, 0, word, $urandom_range(0, 15),
                                       au_end ? $urandom_range(1, 184) : 184, au_end, 0));
      end
    end
    wait_idle(count * 200);
  endtask

  initial begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      free_buffers[s] = 2;
    end
    reset_unit();

    $display("packetizer_tb: directed packets");
    directed();

    $display("packetizer_tb: sustained rate");
    drain_delay = 0;
    first_beat_cycle.delete();
    last_beat_cycle.delete();
    fill_ring();
    for (int i = 0; i < 32; i++) begin
      offer_queue.push_back(make_job(i, 0, i % 32, i % 16, 184, 0, 0));
    end
    wait_idle(2000);
    begin
      int span;
      span = last_beat_cycle[31] - first_beat_cycle[0];
      $display("packetizer_tb: 32 packets in %0d clk_pkt cycles, %0.1f a packet",
               span, real'(span) / 31.0);
      checks++;
      if (span > 31 * 24) begin
        fail("packets slower than one a slot");
      end
    end

    $display("packetizer_tb: random jobs, slow staging");
    drain_delay = 40;
    random_batch(64);

    $display("packetizer_tb: random jobs, random writer cycles");
    drain_delay = 3;
    random_ready = 1;
    random_batch(64);
    random_ready = 0;
    drain_delay = 0;

    $display("packetizer_tb: core reset during a job");
    fill_ring();
    offer_queue.push_back(make_job(20, 0, 0, 0, 184, 0, 0));
    offer_queue.push_back(make_job(21, 0, 0, 0, 184, 0, 0));
    @(posedge clk iff job_accept);
    repeat (4) @(posedge clk);
    core_in_reset <= 1'b1;
    repeat (30) @(posedge clk);
    if (accepted != 1 + 11 + 32 + 64 + 64) begin
      fail("job taken during a core reset");
    end

    // The job in hand is dropped with the beats that it wrote
    checks++;
    if (pending_packets.size() != 1) begin
      fail("the packet of the job in hand was finished in the core reset");
    end
    pending_packets.delete();
    beat_expected = 0;
    core_in_reset <= 1'b0;
    wait_idle(2000);
    if (pending_releases.size() != 0) begin
      fail("release missing after the core reset");
    end

    $display("packetizer_tb: packetizer reset in mid-packet");
    offer_queue.push_back(make_job(22, 0, 0, 0, 184, 0, 0));
    @(posedge clk iff (st_wr_valid && st_wr_beat == 4'd5));
    reset_unit();
    ring_mem[6][8'h20] = descriptor(300, 1, 0, 33'h0_0000_5555, '0);
    offer_queue.push_back(make_job(14, 1, 0, 0, 0, 0, 1));
    offer_queue.push_back(make_job(15, 0, 9, 9, 100, 1, 0));
    wait_idle(1000);

    $display("packetizer_tb: %0d packets, %0d releases, %0d checks, %0d errors",
             packets_done, released, checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule

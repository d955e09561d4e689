// Ingress and ring buffer unit test

module ingress_tb #(
  parameter int PROGRAMS = 64
);
  timeunit 1ns;
  timeprecision 1ps;

  import tsmux_pkg::*;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic [5:0]   dest;
    logic [1:0]   user;
    logic         last;
  } beat_t;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         reset_request = 1'b1;
  logic [1:0]   phase = 2'd0;
  logic [127:0] ing_tdata;
  logic [15:0]  ing_tkeep;
  logic [5:0]   ing_tdest;
  logic [1:0]   ing_tuser;
  logic         ing_tlast;
  logic         ing_tvalid = 1'b0;
  logic         ing_tready;
  logic [63:0]  ing_space;
  logic         ring_wr_valid;
  logic [2:0]   ring_wr_sram;
  logic [7:0]   ring_wr_addr;
  logic [127:0] ring_wr_data;
  logic         ring_wr_ready;
  logic         ring_rd_valid = 1'b0;
  logic [2:0]   ring_rd_sram;
  logic [7:0]   ring_rd_addr;
  logic [127:0] ring_rd_data;
  logic         seg_valid;
  segment_t     seg;
  logic         rel_valid = 1'b0;
  release_t     rel;
  logic         cfg_valid;
  logic [127:0] cfg_data;
  logic         cfg_first;
  logic         cfg_last;
  logic         cfg_ready = 1'b1;
  logic [15:0]  error_count;

  ingress #(.NUM_PROGRAMS(PROGRAMS)) dut (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (rst),
    .test_enable   (1'b0),
    .phase         (phase),
    .ing_tdata     (ing_tdata),
    .ing_tkeep     (ing_tkeep),
    .ing_tdest     (ing_tdest),
    .ing_tuser     (ing_tuser),
    .ing_tlast     (ing_tlast),
    .ing_tvalid    (ing_tvalid),
    .ing_tready    (ing_tready),
    .ing_space     (ing_space),
    .ring_wr_valid (ring_wr_valid),
    .ring_wr_sram  (ring_wr_sram),
    .ring_wr_addr  (ring_wr_addr),
    .ring_wr_data  (ring_wr_data),
    .ring_wr_ready (ring_wr_ready),
    .seg_valid     (seg_valid),
    .seg           (seg),
    .rel_valid     (rel_valid),
    .rel           (rel),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_first     (cfg_first),
    .cfg_last      (cfg_last),
    .cfg_ready     (cfg_ready),
    .error_count   (error_count)
  );

  ring_buffer u_ring (
    .clk      (clk),
    .phase    (phase),
    .wr_valid (ring_wr_valid),
    .wr_sram  (ring_wr_sram),
    .wr_addr  (ring_wr_addr),
    .wr_data  (ring_wr_data),
    .wr_ready (ring_wr_ready),
    .rd_valid (ring_rd_valid),
    .rd_sram  (ring_rd_sram),
    .rd_addr  (ring_rd_addr),
    .rd_data  (ring_rd_data)
  );

  always #0.625 clk = ~clk;

  // Reset from a register, as the reset synchronizer gives it
  always @(posedge clk) begin
    phase <= phase + 2'd1;
    rst <= reset_request;
  end

  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $error("%0t: %s", $time, text);
  endtask

  // Watchdog
  initial begin
    #400us;
    $fatal(1, "watchdog");
  end

  // Sender
  // Every change of ing_space[p] returns a credit for program p.
  beat_t tx_queue [$];
  int    credits [64];
  int    idle_percent = 0;
  logic [63:0] space_seen;
  int    stalled_cycles = 0;
  int    beats_sent = 0;

  always @(posedge clk) begin
    if (rst) begin
      ing_tvalid <= 1'b0;
      space_seen <= '0;
      for (int p = 0; p < 64; p++) begin
        credits[p] = INITIAL_CREDITS;
      end
    end else begin
      for (int p = 0; p < 64; p++) begin
        if (ing_space[p] != space_seen[p]) begin
          credits[p]++;
        end
      end
      space_seen <= ing_space;
      if (ing_tvalid && !ing_tready) begin
        stalled_cycles++;
      end
      if (ing_tvalid && ing_tready) begin
        void'(tx_queue.pop_front());
        beats_sent++;
      end
      if (tx_queue.size() > 0 && $urandom_range(1, 100) > idle_percent) begin
        ing_tvalid <= 1'b1;
        ing_tdata  <= tx_queue[0].data;
        ing_tkeep  <= tx_queue[0].keep;
        ing_tdest  <= tx_queue[0].dest;
        ing_tuser  <= tx_queue[0].user;
        ing_tlast  <= tx_queue[0].last;
      end else begin
        ing_tvalid <= 1'b0;
        ing_tdata  <= 'x;
        ing_tkeep  <= 'x;
        ing_tdest  <= 'x;
        ing_tuser  <= 'x;
        ing_tlast  <= 'x;
      end
    end
  end

  // What the block must write and report
  logic [127:0] expect_words [64][$];
  segment_t     expect_segments [$];
  int           expect_errors = 0;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] descriptor(input int length);
    logic [127:0] d;
    d = '0;
    d[32:0] = {1'b0, $urandom};
    d[72:40] = {1'b1, $urandom};
    d[103:80] = 24'(length);
    d[104] = 1'b1;
    d[105] = $urandom_range(0, 1);
    return d;
  endfunction

  function automatic logic [15:0] keep_for(input int bytes);
    return (bytes >= 16) ? 16'hFFFF : 16'((1 << bytes) - 1);
  endfunction

  // Queue one segment. Beats flagged in stored are the ones the block keeps.
  task automatic queue_segment(input int p, input bit au_first, input beat_t beats [$],
                               input bit stored [$], input bit record, input bit au_end);
    segment_t s;
    int words;
    words = 0;
    foreach (beats[i]) begin
      beats[i].dest = 6'(p);
      beats[i].user = {au_first, 1'b0};
      beats[i].last = (i == beats.size() - 1);
      if (stored[i]) begin
        expect_words[p].push_back(beats[i].data);
        words++;
      end
      tx_queue.push_back(beats[i]);
    end
    if (record) begin
      s.program_number = 6'(p);
      s.words = 4'(words);
      s.au_start = au_first;
      s.au_end = au_end;
      expect_segments.push_back(s);
    end
  endtask

  // Access units in progress, one a program
  int  unit_length [64];
  int  unit_left [64];
  bit  unit_open [64];

  // Queue the next segment of program p's access unit, spending a credit
  task automatic next_segment(input int p);
    beat_t beats [$];
    bit stored [$];
    beat_t b;
    int room;
    bit first;
    first = !unit_open[p];
    credits[p]--;
    room = 8;
    if (first) begin
      b.data = descriptor(unit_length[p]);
      b.keep = 16'hFFFF;
      beats.push_back(b);
      stored.push_back(1);
      unit_left[p] = unit_length[p];
      unit_open[p] = 1;
      room = 7;
    end
    room = $urandom_range(1, room);
    while (room > 0 && unit_left[p] > 0) begin
      b.data = random_word();
      b.keep = keep_for(unit_left[p]);
      beats.push_back(b);
      stored.push_back(1);
      unit_left[p] -= (unit_left[p] >= 16) ? 16 : unit_left[p];
      room--;
    end
    if (unit_left[p] == 0) begin
      unit_open[p] = 0;
    end
    queue_segment(p, first, beats, stored, 1, unit_left[p] == 0);
  endtask

  // Send an access unit as the rules ask
  task automatic send_access_unit(input int p, input int length);
    unit_length[p] = length;
    do begin
      wait (credits[p] > 0);
      next_segment(p);
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end while (unit_open[p]);
  endtask

  // Interleave access units of every program, a segment at a time
  task automatic random_traffic(input int units);
    int units_left [64];
    int busy;
    for (int p = 0; p < PROGRAMS; p++) begin
      units_left[p] = units;
    end
    do begin
      int start;
      bit sent;
      busy = 0;
      sent = 0;
      start = $urandom_range(0, PROGRAMS - 1);
      for (int i = 0; i < PROGRAMS; i++) begin
        int p;
        p = (start + i) % PROGRAMS;
        busy += (units_left[p] > 0 || unit_open[p]) ? 1 : 0;
        if (!sent && credits[p] > 0 && (units_left[p] > 0 || unit_open[p])) begin
          if (!unit_open[p]) begin
            unit_length[p] = $urandom_range(1, 700);
            units_left[p]--;
          end
          next_segment(p);
          sent = 1;
        end
      end
      if (tx_queue.size() > 16 || !sent) begin
        @(posedge clk);
      end
    end while (busy > 0);
  endtask

  // Segment records
  int segments_seen = 0;

  always @(posedge clk) begin
    if (!rst && seg_valid) begin
      segments_seen++;
      checks++;
      if (expect_segments.size() == 0) begin
        fail($sformatf("unexpected segment record %p", seg));
      end else begin
        segment_t e;
        e = expect_segments.pop_front();
        if (seg !== e) begin
          fail($sformatf("segment record %p, expected %p", seg, e));
        end
      end
    end
  end

  // Packetizer model
  // Reads the words of recorded segments one a clk_pkt cycle, holding each
  // request for two core cycles from a clk_pkt edge, then releases them.
  int  available [64];
  int  read_pointer [64];
  bit  reader_on = 1;
  int  reads_done = 0;
  int  blocked_writes = 0;
  int  reader_program = -1;
  int  reader_left = 0;
  int  reader_count = 0;
  int  check_program [$];
  bit  check_pending = 0;
  int  release_program = -1;
  int  release_words = 0;

  always @(posedge clk) begin
    if (!rst && seg_valid) begin
      available[seg.program_number] += int'(seg.words);
    end
    if (ring_wr_valid && !ring_wr_ready) begin
      blocked_writes++;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ring_rd_valid <= 1'b0;
      rel_valid <= 1'b0;
      reader_program = -1;
      release_program = -1;
      check_pending = 0;
      for (int p = 0; p < 64; p++) begin
        available[p] = 0;
        read_pointer[p] = 0;
      end
    end else if (phase[0]) begin
      // This edge starts a clk_pkt cycle: take last cycle's read data
      if (check_pending) begin
        int p;
        p = check_program.pop_front();
        checks++;
        if (expect_words[p].size() == 0) begin
          fail($sformatf("program %0d read a word that was never sent", p));
        end else begin
          logic [127:0] w;
          w = expect_words[p].pop_front();
          if (ring_rd_data !== w) begin
            fail($sformatf("program %0d word %h, expected %h", p, ring_rd_data, w));
          end
        end
        reads_done++;
      end
      check_pending = 0;
      ring_rd_valid <= 1'b0;
      rel_valid <= 1'b0;

      // Release one clk_pkt cycle after the last read
      if (release_program >= 0) begin
        rel_valid <= 1'b1;
        rel.program_number <= 6'(release_program);
        rel.words <= 4'(release_words);
        rel.start <= 1'b0;
        rel.au_left <= '0;
        rel.next_byte <= '0;
        release_program = -1;
      end

      if (reader_program < 0 && reader_on) begin
        int start;
        start = $urandom_range(0, 63);
        for (int i = 0; i < 64; i++) begin
          int p;
          p = (start + i) % 64;
          if (available[p] > 0 && reader_program < 0) begin
            reader_program = p;
            reader_left = (available[p] < 13) ? available[p] : $urandom_range(1, 13);
            reader_count = reader_left;
          end
        end
      end

      if (reader_program >= 0) begin
        int p;
        p = reader_program;
        ring_rd_valid <= 1'b1;
        ring_rd_sram <= 3'(p % RING_SRAMS);
        ring_rd_addr <= {3'(p / RING_SRAMS), 5'(read_pointer[p])};
        read_pointer[p] = (read_pointer[p] + 1) % RING_WORDS;
        check_program.push_back(p);
        check_pending = 1;
        reader_left--;
        if (reader_left == 0) begin
          available[p] -= reader_count;
          reader_program = -1;
          release_program = p;
          release_words = reader_count;
        end
      end
    end
  end

  // Configuration sink
  logic [129:0] config_expect [$];
  int           config_seen = 0;
  bit           config_random_ready = 0;

  always @(posedge clk) begin
    if (config_random_ready) begin
      cfg_ready <= ($urandom_range(0, 2) == 0);
    end else begin
      cfg_ready <= 1'b1;
    end
    if (!rst && cfg_valid && cfg_ready) begin
      config_seen++;
      checks++;
      if (config_expect.size() == 0) begin
        fail("unexpected configuration beat");
      end else if ({cfg_first, cfg_last, cfg_data} !== config_expect.pop_front()) begin
        fail("configuration beat differs");
      end
    end
  end

  task automatic send_config(input int count);
    for (int i = 0; i < count; i++) begin
      beat_t b;
      b.data = random_word();
      b.keep = 16'hFFFF;
      b.dest = 6'($urandom);
      b.user = 2'b01;
      b.last = (i == count - 1);
      tx_queue.push_back(b);
      config_expect.push_back({(i == 0), (i == count - 1), b.data});
    end
  endtask

  // Wait until everything sent has been read back
  task automatic drain(input string phase_name);
    int n;
    n = 0;
    while (n < 20000) begin
      bit busy;
      busy = (tx_queue.size() > 0) || (expect_segments.size() > 0) || (config_expect.size() > 0);
      for (int p = 0; p < 64; p++) begin
        busy |= (expect_words[p].size() > 0);
      end
      if (!busy) begin
        break;
      end
      @(posedge clk);
      n++;
    end
    repeat (40) @(posedge clk);
    if (n >= 20000) begin
      fail($sformatf("%s: traffic did not drain", phase_name));
    end
    for (int p = 0; p < PROGRAMS; p++) begin
      if (credits[p] != INITIAL_CREDITS) begin
        fail($sformatf("%s: program %0d has %0d credits", phase_name, p, credits[p]));
        credits[p] = INITIAL_CREDITS;
      end
    end
    checks++;
    if (error_count != 16'(expect_errors)) begin
      fail($sformatf("%s: error count %0d, expected %0d", phase_name, error_count, expect_errors));
    end
    $display("ingress_tb: %s done, %0d beats, %0d segments, %0d reads, %0d blocked writes",
             phase_name, beats_sent, segments_seen, reads_done, blocked_writes);
  endtask

  function automatic beat_t payload(input int bytes_left);
    beat_t b;
    b.data = random_word();
    b.keep = keep_for(bytes_left);
    return b;
  endfunction

  function automatic beat_t header(input int length);
    beat_t b;
    b.data = descriptor(length);
    b.keep = 16'hFFFF;
    return b;
  endfunction

  // Error cases of the interface document, one program at a time
  task automatic error_cases();
    beat_t beats [$];
    bit stored [$];

    // Wrong byte enables, stored as the rule expects
    beats = {header(40), payload(40), payload(24), payload(8)};
    beats[2].keep = 16'h00FF;
    stored = {1, 1, 1, 1};
    credits[3]--;
    queue_segment(3, 1, beats, stored, 1, 1);
    expect_errors++;
    drain("wrong byte enables");

    // Payload after the access unit's last byte
    beats = {header(20), payload(20), payload(4), payload(16), payload(16)};
    stored = {1, 1, 1, 0, 0};
    credits[4]--;
    queue_segment(4, 1, beats, stored, 1, 1);
    expect_errors++;
    drain("beats after the end");

    // Continuation with no access unit open
    beats = {payload(100), payload(84)};
    stored = {0, 0};
    credits[5]--;
    queue_segment(5, 0, beats, stored, 0, 0);
    expect_errors++;
    drain("no access unit open");

    // First segment while an access unit is open
    beats = {header(100), payload(100), payload(84)};
    stored = {1, 1, 1};
    credits[6]--;
    queue_segment(6, 1, beats, stored, 1, 0);
    beats = {header(50), payload(50)};
    stored = {0, 0};
    credits[6]--;
    queue_segment(6, 1, beats, stored, 0, 0);
    expect_errors++;
    beats = {payload(68), payload(52), payload(36), payload(20), payload(4)};
    stored = {1, 1, 1, 1, 1};
    credits[6]--;
    queue_segment(6, 0, beats, stored, 1, 1);
    drain("first segment while open");

    // More than eight beats
    beats = {header(200)};
    for (int i = 0; i < 9; i++) begin
      beats.push_back(payload(200 - 16 * i));
    end
    stored = {1, 1, 1, 1, 1, 1, 1, 1, 0, 0};
    credits[7]--;
    queue_segment(7, 1, beats, stored, 1, 0);
    expect_errors++;
    beats = {payload(88), payload(72), payload(56), payload(40), payload(24), payload(8)};
    stored = {1, 1, 1, 1, 1, 1};
    credits[7]--;
    queue_segment(7, 0, beats, stored, 1, 1);
    drain("long segment");

    // Length 0 in a descriptor
    beats = {header(0), payload(16)};
    stored = {0, 0};
    credits[8]--;
    queue_segment(8, 1, beats, stored, 0, 0);
    expect_errors++;
    drain("zero length");

    // Five segments back to back on four credits. The fifth finds room and
    // is stored, and the returns later bring the sender back to four.
    beats = {header(1000)};
    stored = {1};
    queue_segment(9, 1, beats, stored, 1, 0);
    for (int i = 0; i < 4; i++) begin
      beats = {payload(1000 - 16 * i)};
      stored = {1};
      queue_segment(9, 0, beats, stored, 1, 0);
    end
    credits[9] -= 5;
    expect_errors++;
    drain("segments beyond the credits");
  endtask

  // The ring full, and a segment without a credit that finds no room
  task automatic no_room();
    beat_t beats [$];
    bit stored [$];
    reader_on = 0;
    for (int i = 0; i < 4; i++) begin
      beats = {};
      stored = {};
      if (i == 0) begin
        beats.push_back(header(2000));
      end
      while (beats.size() < 8) begin
        beats.push_back(payload(2000));
      end
      stored = {1, 1, 1, 1, 1, 1, 1, 1};
      credits[10]--;
      queue_segment(10, (i == 0), beats, stored, 1, 0);
    end
    repeat (100) @(posedge clk);
    checks++;
    if (credits[10] != 0) begin
      fail($sformatf("full ring returned %0d credits", credits[10]));
    end
    beats = {payload(2000), payload(2000)};
    stored = {0, 0};
    credits[10]--;
    queue_segment(10, 0, beats, stored, 0, 0);
    expect_errors++;
    repeat (100) @(posedge clk);
    checks++;
    if (credits[10] != 0) begin
      fail($sformatf("credit count %0d after the dropped segment", credits[10]));
    end
    reader_on = 1;
    drain("full ring");
  endtask

  // Credit return as the ring fills and drains
  task automatic credit_steps();
    beat_t beats [$];
    bit stored [$];
    reader_on = 0;
    beats = {header(32), payload(32), payload(16)};
    stored = {1, 1, 1};
    credits[11]--;
    queue_segment(11, 1, beats, stored, 1, 1);
    repeat (60) @(posedge clk);
    checks++;
    if (credits[11] != 3) begin
      fail($sformatf("3 words, 3 credits outstanding: %0d credits", credits[11]));
    end
    reader_on = 1;
    repeat (60) @(posedge clk);
    checks++;
    if (credits[11] != 4) begin
      fail($sformatf("released: %0d credits", credits[11]));
    end
    drain("credit steps");
  endtask

  // A program index beyond the configured count
  task automatic bad_index();
    beat_t beats [$];
    bit stored [$];
    beats = {header(30), payload(30), payload(14)};
    stored = {0, 0, 0};
    queue_segment(PROGRAMS, 1, beats, stored, 0, 0);
    expect_errors++;
    drain("program index out of range");
  endtask

  initial begin
    if (!$value$plusargs("idle=%d", idle_percent)) begin
      idle_percent = 0;
    end
    repeat (10) @(posedge clk);
    checks++;
    if (ing_tready !== 1'b0 || ing_space !== 64'd0) begin
      fail("port not held low in reset");
    end
    reset_request <= 1'b0;
    @(posedge clk);
    #0.1;
    checks++;
    if (rst !== 1'b0 || ing_tready !== 1'b1) begin
      fail("not ready in the first cycle after reset");
    end

    $display("ingress_tb: credit steps");
    credit_steps();

    $display("ingress_tb: random traffic on every program");
    random_traffic(3);
    drain("random traffic");

    $display("ingress_tb: one program back to back");
    idle_percent = 0;
    for (int k = 0; k < 6; k++) begin
      send_access_unit(17, $urandom_range(100, 1500));
    end
    drain("one program");

    $display("ingress_tb: configuration packets under stalls");
    config_random_ready = 1;
    send_config(3);
    send_access_unit(18, 300);
    send_config(8);
    send_config(1);
    drain("configuration");
    config_random_ready = 0;

    $display("ingress_tb: error cases");
    error_cases();
    no_room();
    if (PROGRAMS < 64) begin
      bad_index();
    end

    $display("ingress_tb: reset in mid-traffic");
    unit_length[20] = 900;
    for (int k = 0; k < 3; k++) begin
      next_segment(20);
    end
    repeat (12) @(posedge clk);
    reset_request <= 1'b1;
    @(posedge clk);
    #0.1;
    checks++;
    if (rst !== 1'b1 || ing_tready !== 1'b0 || ing_space !== 64'd0) begin
      fail("port not low in the first reset cycle");
    end
    repeat (8) @(posedge clk);
    tx_queue.delete();
    expect_segments.delete();
    check_program.delete();
    for (int p = 0; p < 64; p++) begin
      expect_words[p].delete();
      unit_open[p] = 0;
    end
    expect_errors = 0;
    reset_request <= 1'b0;
    repeat (2) @(posedge clk);
    send_access_unit(20, 400);
    send_access_unit(21, 50);
    drain("after reset");

    $display("ingress_tb: %0d checks, %0d stalled beats, %0d blocked writes, %0d errors",
             checks, stalled_cycles, blocked_writes, errors);
    if (blocked_writes == 0) begin
      fail("no write met a read");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule

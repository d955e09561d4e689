// Multiplexer testbench

module tsmux_tb;

  import tsmux_model_pkg::*;
  import tsmux_tb_pkg::*;

  // Clocks
  real  period_ns;
  real  stc_start_ns;
  logic clk_core = 1'b0;
  logic clk_stc  = 1'b0;
  logic stc_tree;
  bit   stc_held = 1'b0;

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
  logic [127:0] ing_tdata;
  logic [15:0]  ing_tkeep;
  logic [5:0]   ing_tdest;
  logic [1:0]   ing_tuser;
  logic         ing_tlast;
  logic         ing_tvalid;
  logic         ing_tready;
  logic [63:0]  ing_space;

  // Egress
  logic [127:0] egr_tdata;
  logic [15:0]  egr_tkeep;
  logic [3:0]   egr_tdest;
  logic         egr_tuser;
  logic         egr_tlast;
  logic         egr_tvalid;

  // Divider phase as the encapsulator derives it from div_sync
  logic [1:0] phase       = 2'd0;
  logic       phase_known = 1'b0;
  logic       sync_q      = 1'b0;
  logic       low_sync1   = 1'b0;
  logic       low_sync2   = 1'b0;

  int unsigned seed;
  int          sweeps;
  string       test;
  real         watchdog_ns;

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

  ingress_sender sender (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ing_tdata  (ing_tdata),
    .ing_tkeep  (ing_tkeep),
    .ing_tdest  (ing_tdest),
    .ing_tuser  (ing_tuser),
    .ing_tlast  (ing_tlast),
    .ing_tvalid (ing_tvalid),
    .ing_tready (ing_tready),
    .ing_space  (ing_space)
  );

  egress_monitor monitor (
    .clk_core    (clk_core),
    .test_mode   (test_mode),
    .phase       (phase),
    .phase_known (phase_known),
    .rst_eg_n    (rst_eg_n),
    .egr_tdata   (egr_tdata),
    .egr_tkeep   (egr_tkeep),
    .egr_tdest   (egr_tdest),
    .egr_tuser   (egr_tuser),
    .egr_tlast   (egr_tlast),
    .egr_tvalid  (egr_tvalid)
  );

  // Phase follows the block's divider, reloaded only while both divided domains are in reset
  always @(posedge clk_core) begin
    sync_q    <= div_sync;
    low_sync1 <= !rst_pkt_n && !rst_eg_n;
    low_sync2 <= low_sync1;
    if (sync_q && low_sync2) begin
      phase       <= 2'd3;
      phase_known <= 1'b1;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // System time count, on clk_core in test mode
  assign stc_tree = test_mode ? clk_core : clk_stc;

  always @(posedge stc_tree) begin
    stc_edge(rst_stc_n);
  end

  // RATE commands leave the configuration controller at the end of an
  // eg_last cycle, one stream each, the lowest whose decode has ended
  always @(posedge clk_core) begin
    if (phase_known && phase == 2'd3) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (rate_dirty[s] && rate_dirty_edge[s] < core_cycle) begin
          rate_dirty[s] = 1'b0;
          rate_launch[s] = core_cycle;
          break;
        end
      end
    end
    while (rate_taken_edge.size() > 0 && rate_taken_edge[0] + 3 <= core_cycle) begin
      int s;
      s = rate_taken_stream.pop_front();
      void'(rate_taken_edge.pop_front());
      rate_dirty[s] = 1'b1;
      rate_dirty_edge[s] = core_cycle;
    end
  end

  // Edge 0 of each system time tick: the first clk_pkt edge after its clk_stc
  // rise. A rise on a clk_core edge is marked, since the order of the two in
  // one time step is not defined.
  real    stc_rise_ns = -1.0;
  real    pkt_edge_ns = -1.0;
  bit     stc_rise_tied = 1'b0;
  bit     pkt_parity;
  longint tick_edges[$];
  bit     tick_tied[$];

  always @(posedge clk_stc) begin
    real late;
    late = $realtime - period_ns / 2.0;
    stc_rise_tied = (late - period_ns * $floor(late / period_ns + 0.5)) ** 2 < 1.0e-8;
    stc_rise_ns = $realtime;
  end

  always @(posedge clk_core) begin
    if (phase_known && phase[0] && !test_mode) begin
      pkt_parity = core_cycle[0];
      if (stc_rise_ns > pkt_edge_ns || (stc_rise_tied && stc_rise_ns == pkt_edge_ns)) begin
        tick_edges.push_back(core_cycle);
        tick_tied.push_back(stc_rise_tied);
        if (tick_edges.size() > 8) begin
          void'(tick_edges.pop_front());
          void'(tick_tied.pop_front());
        end
      end
      pkt_edge_ns = $realtime;
    end
  end

  // Ingress beats refused in the last 48 clk_core cycles of an unbroken offer.
  // The bound of 13 holds for every window only while the packetizer builds
  // alike packets in step with the egress, so the reads repeat slot by slot.
  localparam int RING_READ_BUDGET = 13;

  bit     port_watch = 1'b0;
  int     port_run = 0;
  bit     port_refused[SLOT_EDGES];
  int     port_refused_sum = 0;
  int     port_windows = 0;
  int     port_worst = 0;
  longint port_offered = 0;
  longint port_taken = 0;

  always @(posedge clk_core) begin
    int index;
    if (port_watch && ing_tvalid === 1'b1) begin
      index = port_run % SLOT_EDGES;
      if (port_run >= SLOT_EDGES) begin
        port_refused_sum -= int'(port_refused[index]);
      end
      port_refused[index] = (ing_tready !== 1'b1);
      port_refused_sum += int'(port_refused[index]);
      port_run++;
      port_offered++;
      port_taken += longint'(!port_refused[index]);
      if (port_run >= SLOT_EDGES) begin
        port_windows++;
        if (port_refused_sum > port_worst) begin
          port_worst = port_refused_sum;
        end
        if (port_refused_sum > RING_READ_BUDGET) begin
          fail($sformatf("clk_core cycle %0d: %0d beats taken in the %0d cycles to it, at least %0d expected",
                         core_cycle, SLOT_EDGES - port_refused_sum, SLOT_EDGES,
                         SLOT_EDGES - RING_READ_BUDGET));
        end
      end
    end else begin
      port_run = 0;
      port_refused_sum = 0;
    end
  end

  //--------------------------------------------------------------------------
  // Timing helpers

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ns(real length_ns);
    #(length_ns);
  endtask

  // Stop just after the clk_core edge that starts a cycle of the given phase
  task automatic to_phase(int target);
    do begin
      @(posedge clk_core);
    end while (int'(phase) != (target + 3) % 4);
    #0.3;
  endtask

  // Set a packet to start at the clk_core edge that releases a divided domain
  task automatic at_divided_release(int ratio, config_packet packet);
    int edges;
    edges = 0;
    forever begin
      @(posedge clk_core);
      if ((int'(phase) + 1) % ratio == 0) begin
        edges++;
      end
      if (edges == 2 && (int'(phase) + 2) % ratio == 0) begin
        packet.not_before = core_cycle + 1;
        break;
      end
    end
  endtask

  // Wait for a run's condition with a limit
  task automatic wait_idle_boards(real limit_ns, string what);
    real start;
    bit  busy;
    start = $realtime;
    do begin
      core_cycles(16);
      busy = 1'b0;
      foreach (boards[p]) begin
        if (boards[p] != null && !boards[p].idle() && boards[p].settings.enable) begin
          busy = 1'b1;
        end
      end
    end while (busy && $realtime - start < limit_ns);
    if (busy) begin
      foreach (boards[p]) begin
        if (boards[p] != null && !boards[p].idle() && boards[p].settings.enable) begin
          fail($sformatf("%s: program %0d still holds %0d access units (offset %0d)",
                         what, p, boards[p].units.size(), boards[p].offset));
        end
      end
    end
  endtask

  // Count packets over a whole number of slots
  task automatic measure(int slots);
    measure_done = 1'b0;
    measure_request = slots;
    while (!measure_done) begin
      core_cycles(4);
    end
  endtask

  // Wait until every program that has data waiting has sent a packet
  task automatic wait_programs_served(real limit_ns);
    int seen[PROGRAMS];
    real start;
    bit waiting;
    foreach (boards[p]) begin
      seen[p] = (boards[p] != null) ? boards[p].packets : 0;
    end
    start = $realtime;
    do begin
      core_cycles(16);
      waiting = 1'b0;
      foreach (boards[p]) begin
        if (boards[p] != null && boards[p].packets == seen[p] && !boards[p].idle() &&
            boards[p].settings.enable) begin
          waiting = 1'b1;
        end
      end
    end while (waiting && $realtime - start < limit_ns);
  endtask

  //--------------------------------------------------------------------------
  // Configuration

  task automatic wait_reply(config_packet packet, real limit_ns = 100000.0);
    real start;
    start = $realtime;
    while (!packet.answered) begin
      core_cycles(4);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("no reply to configuration packet %0d after %0.0f ns", packet.number, limit_ns));
        return;
      end
    end
  endtask

  task automatic wait_config_idle(real limit_ns = 200000.0);
    real start;
    start = $realtime;
    while (config_queue.size() > 0 || config_waiting.size() > 0) begin
      core_cycles(4);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%0d configuration packets unanswered after %0.0f ns",
                       config_queue.size() + config_waiting.size(), limit_ns));
        config_queue.delete();
        config_waiting.delete();
        return;
      end
    end
  endtask

  // Write the contexts of several programs, loading only the lanes that change
  task automatic write_contexts(int programs[$], program_context contexts[$]);
    config_packet packet;
    logic [255:0] word;
    int needed;
    packet = null;
    foreach (programs[i]) begin
      word = contexts[i].word();
      needed = 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (staging_word[64 * lane +: 64] !== word[64 * lane +: 64]) begin
          needed++;
        end
      end
      if (packet != null && packet.beats.size() + needed > SEGMENT_BEATS) begin
        queue_config(packet);
        packet = null;
      end
      if (packet == null) begin
        packet = new_config();
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (staging_word[64 * lane +: 64] !== word[64 * lane +: 64]) begin
          add_command(packet, OP_LOAD, lane, word[64 * lane +: 64]);
        end
      end
      add_command(packet, OP_CTX_WRITE, programs[i], 64'd0);
    end
    if (packet != null) begin
      queue_config(packet);
    end
  endtask

  task automatic write_context(int p, program_context settings);
    int programs[$];
    program_context contexts[$];
    programs.push_back(p);
    contexts.push_back(settings);
    write_contexts(programs, contexts);
  endtask

  // Full context write followed by a read of lane 0
  function automatic config_packet context_packet(int p, program_context settings);
    config_packet packet;
    packet = new_config();
    for (int lane = 0; lane < 4; lane++) begin
      add_command(packet, OP_LOAD, lane, settings.lane(lane));
    end
    add_command(packet, OP_CTX_WRITE, p, 64'd0);
    add_command(packet, OP_CTX_READ, p, 64'd0);
    return packet;
  endfunction

  function automatic config_packet offset_packet(longint unsigned offset);
    config_packet packet;
    packet = new_config();
    add_command(packet, OP_STC_OFFSET, 0, offset);
    return packet;
  endfunction

  task automatic set_offset(longint unsigned offset);
    config_packet packet;
    packet = offset_packet(offset);
    queue_config(packet);
    wait_reply(packet);
  endtask

  // Write an offset and find the clk_pkt edge at which the time base becomes
  // valid, as the interface document gives it. Two STATUS commands decoded in
  // the clk_core cycles that end and begin at that edge must read it invalid
  // and valid. Data waits meanwhile, so nothing holds the commands in ingress.
  task automatic set_offset_timed(longint unsigned offset);
    config_packet packet;
    config_packet probes[2];
    longint stamper_edge;
    longint tick;
    longint valid_edge;
    bit tied;
    bit found;
    for (int attempt = 0; attempt < 3; attempt++) begin
      wait_config_idle();
      hold_data = 1'b1;
      core_cycles(24);
      packet = offset_packet(offset);
      queue_config(packet);
      while (packet.last_beat_cycle < 0) begin
        core_cycles(1);
      end

      // The stamper takes the offset at the second clk_pkt edge from four clk_core edges on
      stamper_edge = packet.last_beat_cycle + 4;
      if (stamper_edge[0] != pkt_parity) begin
        stamper_edge++;
      end
      stamper_edge += 2;

      // Its tick is the first whose edge 3 is at or after that edge
      core_cycles(60);
      found = 1'b0;
      foreach (tick_edges[i]) begin
        if (!found && tick_edges[i] + 6 >= stamper_edge) begin
          found = 1'b1;
          tick = tick_edges[i];
          tied = tick_tied[i];
        end
      end
      if (!found) begin
        fail("no system time tick after the offset");
        hold_data = 1'b0;
        return;
      end
      valid_edge = tick + 2 * TIME_BASE_PKT_CYCLES;

      // Status commands with beats at valid_edge - 3 and valid_edge - 2
      for (int i = 0; i < 2; i++) begin
        probes[i] = new_config();
        add_command(probes[i], OP_STATUS, 0, 64'd0);
        probes[i].not_before = valid_edge - 4 + i;
        queue_config(probes[i]);
      end
      wait_reply(packet);
      wait_reply(probes[0]);
      wait_reply(probes[1]);
      hold_data = 1'b0;
      if (tied) begin
        note("the tick's clk_stc edge fell on a clk_core edge, offset written again");
        continue;
      end
      note($sformatf("offset taken at cycle %0d, stamper at %0d, tick edge 0 at %0d, valid from %0d, reply at %0d",
                     packet.last_beat_cycle, stamper_edge, tick, valid_edge, packet.answer_cycle));
      if (valid_edge - packet.answer_cycle > 2 * REPLY_TO_VALID_PKT_CYCLES) begin
        fail($sformatf("time base valid %0d clk_core cycles after the reply to STC_OFFSET",
                       valid_edge - packet.answer_cycle));
      end
      for (int i = 0; i < 2; i++) begin
        if (probes[i].last_beat_cycle != valid_edge - 3 + i) begin
          fail($sformatf("status probe %0d taken at cycle %0d, planned for %0d",
                         i, probes[i].last_beat_cycle, valid_edge - 3 + i));
        end else if (probes[i].answer[64 + STATUS_TIME_VALID] != (i == 1)) begin
          fail($sformatf("time base %s in the clk_core cycle %s clk_pkt edge %0d after the tick",
                         (i == 1) ? "not valid" : "already valid", (i == 1) ? "from" : "before",
                         TIME_BASE_PKT_CYCLES));
        end
      end
      return;
    end
    fail("every tick after the offset fell on a clk_core edge");
  endtask

  // Rates of all streams, eight commands a packet
  task automatic set_rates(int rates[STREAMS], bit wait_all);
    config_packet packets[2];
    for (int half = 0; half < 2; half++) begin
      packets[half] = new_config();
      for (int s = 8 * half; s < 8 * half + 8; s++) begin
        add_command(packets[half], OP_RATE, s, 64'(rates[s]));
      end
      queue_config(packets[half]);
    end
    packets[0].lifts_transport_ban = 1'b1;
    if (wait_all) begin
      wait_reply(packets[1]);
    end
  endtask

  task automatic read_status(output logic [63:0] status);
    config_packet packet;
    packet = new_config();
    add_command(packet, OP_STATUS, 0, 64'd0);
    queue_config(packet);
    wait_reply(packet);
    status = packet.answer[127:64];
    note($sformatf("status: ingress errors %0d, underruns %0d, misaligned %0d, time base valid %0d",
                   status[15:0], status[31:16], status[STATUS_MISALIGNED], status[STATUS_TIME_VALID]));
  endtask

  // Programs and their boards
  function automatic program_board start_program(int p, int stream, bit pcr);
    program_context settings;
    program_board board;
    settings = make_context(p, stream, pcr, generation_count);
    board = open_board(p, settings);
    sending[p] = 1'b1;
    return board;
  endfunction

  task automatic start_programs(int count, int pcr_count);
    int programs[$];
    program_context contexts[$];
    program_board board;
    for (int p = 0; p < count; p++) begin
      board = start_program(p, p % STREAMS, p < pcr_count);
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
  endtask

  function automatic void retire_boards();
    foreach (boards[p]) begin
      if (boards[p] != null) begin
        boards[p].retired = 1'b1;
        boards[p].leftovers = 0;
        boards[p] = null;
      end
    end
    generation_count++;
    staging_word = 'x;
  endfunction

  task automatic uniform_rates(int rate, bit wait_all);
    int rates[STREAMS];
    foreach (rates[s]) begin
      rates[s] = rate;
    end
    set_rates(rates, wait_all);
  endtask

  // Stop new access units, let every program empty its ring, and see every credit back
  task automatic drain(real limit_ns);
    real start;
    bit  short;
    note("draining: no new access units");
    foreach (unit_budget[p]) begin
      unit_budget[p] = 0;
    end
    wait_idle_boards(limit_ns, "drain");
    start = $realtime;
    do begin
      core_cycles(16);
      short = 1'b0;
      foreach (boards[p]) begin
        if (boards[p] != null && credits[p] != START_CREDITS) begin
          short = 1'b1;
        end
      end
    end while (short && $realtime - start < 3000.0);
    foreach (boards[p]) begin
      if (boards[p] != null && credits[p] != START_CREDITS) begin
        fail($sformatf("program %0d: %0d credits after its ring emptied, expected %0d",
                       p, credits[p], START_CREDITS));
      end
    end
    note("drained");
  endtask

  //--------------------------------------------------------------------------
  // Resets

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_pkt_n  = 1'b0;
    rst_eg_n   = 1'b0;
    rst_stc_n  = 1'b0;
    core_cycles(20);
    #0.2;
    div_sync = 1'b1;
    core_cycles(1);
    #0.2;
    div_sync = 1'b0;
    core_cycles(48);
    while ($realtime < 340.0) begin
      core_cycles(1);
    end
    #0.3;
    rst_core_n = 1'b1;
    rst_pkt_n  = 1'b1;
    rst_eg_n   = 1'b1;
    @(negedge clk_stc);
    rst_stc_n = 1'b1;
    core_cycles(16);
    note("power-up done, divider aligned");
  endtask

  // Core reset alone, from the cycle of the given phase
  task automatic core_reset(int length, int at_phase, bit thorough, int programs, int pcr_count);
    config_packet first;
    program_context settings;
    program_board board;
    int served[STREAMS];
    int late;
    int programs_list[$];
    program_context contexts[$];
    logic [63:0] status;

    wait_config_idle();
    to_phase(at_phase);
    rst_core_n = 1'b0;
    note($sformatf("core reset for %0d cycles from phase %0d", length, at_phase));
    retire_boards();

    // First cycle after the reset: program 0's context with a read-back
    settings = make_context(0, 0, pcr_count > 0, generation_count);
    board = open_board(0, settings);
    first = context_packet(0, settings);
    queue_config(first);
    #(length * period_ns);
    rst_core_n = 1'b1;
    wait_reply(first);

    // Streams keep their rates while every program is idle
    if (thorough) begin
      foreach (served[s]) begin
        served[s] = stream_packets[s] + stream_nulls[s];
      end
      wait_ns(4000.0);
      foreach (served[s]) begin
        if (stream_packets[s] + stream_nulls[s] == served[s] && block_rates.rates[s] > 0) begin
          fail($sformatf("stream %0d is not served after the core reset, its rate was lost", s));
        end
      end
      read_status(status);
      if (status[15:0] != 16'd0) begin
        fail("the ingress error count survives the core reset");
      end
      if (status[STATUS_TIME_VALID] != base_now.valid) begin
        fail("the time base changed with the core reset");
      end
    end

    // Every other program, one kept disabled for a while
    late = thorough ? programs - 1 : -1;
    for (int p = 1; p < programs; p++) begin
      board = start_program(p, p % STREAMS, p < pcr_count);
      if (p == late) begin
        board.quiet = 1'b1;
      end else begin
        programs_list.push_back(p);
        contexts.push_back(board.settings);
      end
    end
    write_contexts(programs_list, contexts);
    if (late > 0) begin
      wait_ns(3000.0);
      boards[late].quiet = 1'b0;
      write_context(late, boards[late].settings);
    end
    wait_config_idle();
  endtask

  // Packetizer reset alone; the system time offset is written in the first
  // cycle after it, or once a PCR has been left out
  task automatic pkt_reset(int length, int at_phase, bit hold_offset);
    config_packet packet;
    real start;
    int left_out;
    wait_config_idle();
    to_phase(at_phase);
    rst_pkt_n = 1'b0;
    pkt_fall_ns = $realtime;
    base_invalidate(40.0, 1'b0);
    foreach (boards[p]) begin
      if (boards[p] != null) begin
        boards[p].gap_allowance = 4;
      end
    end
    note($sformatf("packetizer reset for %0d cycles from phase %0d", length, at_phase));
    #(length * period_ns);
    rst_pkt_n = 1'b1;
    packet = offset_packet({24'd0, random_word(), 8'(seed)});
    if (!hold_offset) begin
      packet.exclusive = 1'b1;
      packet.not_before = 64'h7FFF_FFFF_FFFF_FFFF;
      queue_config(packet);
      at_divided_release(2, packet);
    end else begin

      // Hold the offset back until a PCR has been left out, or for 20 us
      start = $realtime;
      left_out = pcr_invalid_seen;
      while (pcr_invalid_seen == left_out && $realtime - start < 20000.0) begin
        core_cycles(16);
      end
      queue_config(packet);
    end
    wait_reply(packet);
  endtask

  function automatic void clear_gap_allowances();
    foreach (boards[p]) begin
      if (boards[p] != null) begin
        boards[p].gap_allowance = 0;
      end
    end
  endfunction

  // Egress reset alone; rates are written again in the first cycle after it
  task automatic eg_reset(int length, int at_phase, int rate);
    config_packet status_probe;
    config_packet packets[2];
    logic [63:0] status;
    wait_config_idle();

    // A reply that may still be in the block when the reset comes
    status_probe = new_config();
    add_command(status_probe, OP_STATUS, 0, 64'd0);
    queue_config(status_probe);
    core_cycles(random_range(0, 60));

    to_phase(at_phase);
    rst_eg_n = 1'b0;
    note($sformatf("egress reset for %0d cycles from phase %0d", length, at_phase));

    // The packet that the egress had begun to read from staging may be lost
    // besides the one cut at the port
    spare_losses = 1;
    #(length * period_ns);
    block_rates.clear();
    for (int half = 0; half < 2; half++) begin
      packets[half] = new_config();
      for (int s = 8 * half; s < 8 * half + 8; s++) begin
        add_command(packets[half], OP_RATE, s, 64'(rate));
      end
    end
    packets[0].exclusive = 1'b1;
    packets[0].not_before = 64'h7FFF_FFFF_FFFF_FFFF;
    packets[0].lifts_transport_ban = 1'b1;
    queue_config(packets[0]);
    queue_config(packets[1]);
    transport_forbidden = 1'b1;
    rst_eg_n = 1'b1;
    at_divided_release(4, packets[0]);
    wait_reply(status_probe);
    wait_reply(packets[1]);
    wait_programs_served(20000.0);
    spare_losses = 0;
    read_status(status);
    if (int'(status[31:16]) > null_since_eg_reset) begin
      fail($sformatf("%0d underruns counted, but only %0d null packets left since the egress reset",
                     status[31:16], null_since_eg_reset));
    end
  endtask

  // System time reset alone; the offset is written in the first clk_core cycle after it.
  // With align set, the offset continues the encoders' time base: the count
  // becomes 1 on the fourth clk_stc edge after the release, three ticks behind.
  task automatic stc_reset(int length, longint unsigned offset, bit align);
    config_packet packet;
    wait_config_idle();
    @(negedge clk_stc);
    rst_stc_n = 1'b0;
    base_invalidate(6.0 * 37.037 + 30.0, 1'b1);
    note($sformatf("system time reset for %0d clk_stc cycles", length));
    repeat (length) @(negedge clk_stc);
    rst_stc_n = 1'b1;
    if (align) begin
      offset = stc_total + 3 + encoder_base;
    end
    packet = offset_packet(offset);
    packet.exclusive = 1'b1;
    packet.not_before = 64'h7FFF_FFFF_FFFF_FFFF;
    queue_config(packet);
    repeat (3) @(posedge clk_stc);
    packet.not_before = core_cycle;
    wait_reply(packet);
  endtask

  // Every reset at its minimum length, all asserted together
  task automatic all_resets(int programs, int pcr_count, int rate);
    config_packet first;
    program_context settings;
    program_board board;
    int programs_list[$];
    program_context contexts[$];
    wait_config_idle();
    @(negedge clk_stc);
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b0;
    rst_pkt_n  = 1'b0;
    rst_eg_n   = 1'b0;
    rst_stc_n  = 1'b0;
    pkt_fall_ns = $realtime;
    note("all four resets at their minimum lengths");
    retire_boards();
    base_invalidate(40.0, 1'b1);
    block_rates.clear();
    settings = make_context(0, 0, pcr_count > 0, generation_count);
    board = open_board(0, settings);
    first = context_packet(0, settings);
    queue_config(first);
    fork
      begin
        #(8 * period_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(16 * period_ns);
        rst_pkt_n = 1'b1;
      end
      begin
        #(32 * period_ns);
        transport_forbidden = 1'b1;
        rst_eg_n = 1'b1;
      end
      begin
        #(8.0 * 37.037);
        rst_stc_n = 1'b1;
      end
    join
    wait_reply(first);
    for (int p = 1; p < programs; p++) begin
      board = start_program(p, p % STREAMS, p < pcr_count);
      programs_list.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs_list, contexts);
    uniform_rates(rate, 1'b1);
    core_cycles(8);
    set_offset({20'd0, random_word(), 12'(seed)});
    wait_config_idle();
  endtask

  // div_sync pulses outside reset
  task automatic div_sync_pulse(int sampled_phase);
    do begin
      @(posedge clk_core);
    end while (int'(phase) != (sampled_phase + 2) % 4);
    #0.2;
    div_sync = 1'b1;
    @(posedge clk_core);
    #0.2;
    div_sync = 1'b0;
  endtask

  task automatic div_sync_checks();
    logic [63:0] status;
    int misaligned;
    note("aligned div_sync pulse outside reset");
    div_sync_pulse(2);
    wait_ns(2000.0);
    read_status(status);
    if (status[STATUS_MISALIGNED]) begin
      fail("an aligned div_sync pulse set the misaligned bit");
    end
    misaligned = (3 + random_range(0, 2)) % 4;
    note($sformatf("div_sync pulse sampled in phase %0d outside reset", misaligned));
    div_sync_pulse(misaligned);
    wait_ns(2000.0);
    read_status(status);
    if (!status[STATUS_MISALIGNED]) begin
      fail("a misaligned div_sync pulse did not set the misaligned bit");
    end
    read_status(status);
    if (status[STATUS_MISALIGNED]) begin
      fail("the misaligned bit was not cleared by the status read");
    end
  endtask

  //--------------------------------------------------------------------------
  // Raw segments for the protocol cases

  function automatic raw_segment raw(int p, bit first, bit spend_credit);
    raw_segment segment;
    segment = new();
    segment.program_number = p;
    segment.first = first;
    segment.spend_credit = spend_credit;
    return segment;
  endfunction

  // Payload beats from..to-1 of a unit into a segment
  function automatic void add_payload(raw_segment segment, access_unit unit, int from, int to);
    for (int k = from; k < to; k++) begin
      segment.data.push_back(unit.payload_beat(k));
      segment.keep.push_back(unit.payload_keep(k));
    end
  endfunction

  function automatic access_unit directed_unit(program_board board, int length);
    access_unit unit;
    unit = new(board.program_number, board.units_made, length);
    board.units_made++;
    unit.pts_present = 1'b1;
    unit.dts_present = board.program_number % 2;
    unit.pts = 33'(90000 + 3003 * unit.number);
    unit.dts = unit.pts - 33'd1501;
    unit.fill(data_seed + 7);
    board.units.push_back(unit);
    return unit;
  endfunction

  function automatic void junk_beat(raw_segment segment);
    segment.data.push_back({random_word(), random_word(), random_word(), random_word()});
    segment.keep.push_back(16'hFFFF);
  endfunction

  //--------------------------------------------------------------------------
  // Runs

  task automatic light_setup(int programs, int pcr_count, int rate);
    start_programs(programs, pcr_count);
    wait_config_idle();
    uniform_rates(rate, 1'b1);
    set_offset({24'd0, random_word(), 8'(seed)});
    note($sformatf("%0d programs on 16 streams at %0d/65536, PCR on %0d", programs, rate, pcr_count));
  endtask

  task automatic run_workload();
    config_packet probes[2];
    int rates[STREAMS];
    int packets;
    int expected;
    int served;
    int mbps;
    note($sformatf("workload: %0d programs, %0d a stream, all 16 streams saturated",
                   PROGRAM_COUNT, PROGRAM_COUNT / STREAMS));
    random_segments = 1'b0;
    idle_percent = 0;
    for (int p = 0; p < PROGRAM_COUNT; p++) begin
      unit_min[p] = 500;
      unit_max[p] = 3000;
      pts_mode[p] = p % 3;
    end
    start_programs(PROGRAM_COUNT, 0);
    wait_config_idle();
    foreach (rates[s]) begin
      rates[s] = (s == STREAMS - 1) ? 3968 : 4096;
    end
    set_rates(rates, 1'b0);
    note("rates 15 x 4096 and 3968, sum 65408; warming up for 640 slots");
    wait_ns(640.0 * SLOT_NS);

    // Two status reads must take the period's two free slots and no due slot
    note("measuring 1024 slots with two status reads outstanding");
    for (int i = 0; i < 2; i++) begin
      probes[i] = new_config();
      add_command(probes[i], OP_STATUS, 0, 64'd0);
    end
    measure_done = 1'b0;
    measure_request = 1024;
    while (!measure_active) begin
      core_cycles(4);
    end
    queue_config(probes[0]);
    queue_config(probes[1]);
    while (!measure_done) begin
      core_cycles(4);
    end
    packets = 0;
    foreach (measure_program[s]) begin
      packets += measure_program[s];
      served = measure_program[s] + measure_null[s];
      expected = (rates[s] * 1024) / RATE_ONE;
      if (served < expected - 1 || served > expected + 1) begin
        fail($sformatf("stream %0d: %0d packets in 1024 slots, its rate gives %0d", s, served, expected));
      end
      if (measure_null[s] > 0) begin
        fail($sformatf("stream %0d: %0d null packets under full load", s, measure_null[s]));
      end
    end
    mbps = int'((longint'(packets) * PACKET_BITS * 1000) / (1024 * SLOT_NS));
    note($sformatf("%0d program packets and %0d replies in 1024 slots", packets, measure_replies));
    foreach (probes[i]) begin
      wait_reply(probes[i], 2.0 * 1024 * SLOT_NS);
    end
    $display("FIGURE egress_mbps %0d", mbps);
    if (mbps < 25000) begin
      fail($sformatf("egress throughput %0d Mb/s is below 25000", mbps));
    end
    wait_config_idle();
  endtask

  task automatic run_pcr();
    longint unsigned offset;
    logic [63:0] status;
    int wraps_before;
    note("PCR: a PCR program on every stream");
    for (int p = 0; p < 32; p++) begin
      unit_min[p] = 120;
      unit_max[p] = 700;
    end
    start_programs(32, 16);
    wait_config_idle();
    uniform_rates(3072, 1'b1);

    note("time base invalid until the first offset");
    wait_ns(5000.0);
    read_status(status);
    if (status[STATUS_TIME_VALID]) begin
      fail("time base valid before any STC_OFFSET");
    end
    if (pcr_invalid_seen == 0) begin
      fail("no PCR packet left while the time base was invalid");
    end

    offset = {24'd0, random_word(), 8'(seed)};
    note($sformatf("offset %0d", offset));
    set_offset_timed(offset);
    wait_ns(8000.0);
    read_status(status);
    if (!status[STATUS_TIME_VALID]) begin
      fail("time base not valid after STC_OFFSET");
    end

    // Review finding R7: the system time wraps at the modulus
    wraps_before = pcr_wraps;
    offset = PCR_MODULUS - stc_count - 64'd300;
    note($sformatf("offset %0d, the system time wraps in about 11 us", offset));
    set_offset_timed(offset);
    wait_ns(22000.0);
    if (pcr_wraps == wraps_before) begin
      fail("no PCR was seen on both sides of the modulus");
    end

    // A 64-bit offset many times the modulus
    wraps_before = pcr_wraps;
    offset = 64'd7158270 * PCR_MODULUS + (PCR_MODULUS - stc_count - 64'd300);
    note($sformatf("offset %0d, a multiple of the modulus plus a wrap in 11 us", offset));
    set_offset_timed(offset);
    wait_ns(22000.0);
    if (pcr_wraps == wraps_before) begin
      fail("no PCR was seen on both sides of the modulus with a 64-bit offset");
    end
    wait_config_idle();
    wait_ns(100.0);
    for (int s = 0; s < STREAMS; s++) begin
      note($sformatf("stream %0d: %0d PCRs checked", s, pcr_checked[s]));
      if (pcr_checked[s] == 0) begin
        fail($sformatf("stream %0d: no PCR checked", s));
      end
    end
  endtask

  task automatic run_resets();
    logic [63:0] status;
    raw_segment orphan;
    note("resets alone in mid-traffic");
    for (int p = 0; p < PROGRAM_COUNT; p++) begin
      unit_min[p] = 40;
      unit_max[p] = 700;
    end
    light_setup(32, 16, 3072);
    wait_ns(4000.0);

    // One protocol error so that the core reset has a count to clear
    orphan = raw(40, 1'b0, 1'b1);
    orphan.data.push_back(128'h1);
    orphan.keep.push_back(16'hFFFF);
    raw_queue.push_back(orphan);
    wait_ns(1000.0);
    read_status(status);
    if (status[15:0] != 16'd1) begin
      fail($sformatf("ingress error count %0d after one segment with no access unit open", status[15:0]));
    end

    core_reset(random_range(8, 20), random_range(0, 3), 1'b1, 32, 16);
    wait_ns(4000.0);
    pkt_reset(random_range(16, 40), random_range(0, 3), 1'b0);
    wait_programs_served(20000.0);
    clear_gap_allowances();
    eg_reset(random_range(32, 80), random_range(0, 3), 3072);
    wait_ns(4000.0);
    stc_reset(random_range(8, 12), {24'd0, random_word(), 8'd0}, 1'b0);
    wait_ns(5000.0);
    read_status(status);
    if (!status[STATUS_TIME_VALID]) begin
      fail("time base not valid after the offset that followed the stc reset");
    end
    div_sync_checks();
    wait_ns(2000.0);
    drain(60000.0);
  endtask

  // With +sweeps=N the sweep repeats, each time with the draws of the next seed
  task automatic run_reset_sweep();
    for (int pass = 0; pass < sweeps; pass++) begin
      if (pass > 0) begin
        random_seed(seed + pass);
        foreach (unit_budget[p]) begin
          unit_budget[p] = -1;
        end
        note($sformatf("sweep %0d with the draws of seed %0d", pass + 1, seed + pass));
      end
      reset_sweep();
    end
  endtask

  task automatic reset_sweep();
    note("each reset at its minimum length from each phase, then all together");
    for (int p = 0; p < PROGRAM_COUNT; p++) begin
      unit_min[p] = 20;
      unit_max[p] = 600;
    end
    light_setup(32, 16, 3072);
    wait_ns(real'(random_range(2000, 8000)));
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 4; k++) begin
        wait_ns(real'(random_range(800, 2500)));
        case (kind)
          0: core_reset(8, k, 1'b0, 32, 16);
          1: begin
            pkt_reset(16, k, 1'b0);
            wait_programs_served(20000.0);
            clear_gap_allowances();
          end
          default: eg_reset(32, k, 3072);
        endcase
      end
    end
    wait_ns(2000.0);
    stc_reset(8, {24'd0, random_word(), 8'd1}, 1'b0);
    wait_ns(real'(random_range(1000, 4000)));
    all_resets(32, 16, 3072);
    wait_ns(5000.0);
    drain(60000.0);
  endtask

  task automatic run_pkt_resets();
    int rates[STREAMS];
    int invalid_before;
    // Review case S2
    note("repeated packetizer resets in mid access unit, then every ring filled");
    for (int p = 0; p < 16; p++) begin
      unit_min[p] = 1200;
      unit_max[p] = 2400;
    end
    light_setup(16, 16, 4088);
    wait_ns(4000.0);
    for (int i = 0; i < 5; i++) begin
      invalid_before = pcr_invalid_seen;
      pkt_reset(random_range(16, 48), random_range(0, 3), i == 0);
      if (i == 0 && pcr_invalid_seen == invalid_before) begin
        fail("no PCR left out while the time base was lost to the packetizer reset");
      end
      wait_ns(real'(random_range(2000, 4000)));
    end
    wait_programs_served(20000.0);
    clear_gap_allowances();
    drain(40000.0);

    // Stop every stream and fill every ring
    note("streams stopped, filling every ring");
    foreach (rates[s]) begin
      rates[s] = 0;
    end
    set_rates(rates, 1'b1);
    wait_ns(2000.0);
    for (int p = 0; p < 16; p++) begin
      unit_min[p] = 600;
      unit_max[p] = 600;
      unit_budget[p] = 1;
      credit_returns[p] = 0;
    end
    random_segments = 1'b0;
    wait_ns(3000.0);
    for (int p = 0; p < 16; p++) begin
      if (credits[p] != 0 || credit_returns[p] != 0) begin
        fail($sformatf("program %0d: %0d credits returned into a full ring", p, credit_returns[p]));
      end
    end
    uniform_rates(4088, 1'b1);
    drain(40000.0);
  endtask

  task automatic run_review_ring();
    int sharing;
    int share_rate;
    int rates[STREAMS];
    int programs[$];
    program_context contexts[$];
    program_board board;
    note("R1: every program on ring SRAM 0, ingress writes meet packetizer reads");
    random_segments = 1'b0;
    idle_percent = 0;
    sharing = PROGRAM_COUNT / RING_SRAMS;
    for (int i = 0; i < sharing; i++) begin
      int p;
      p = RING_SRAMS * i;
      unit_min[p] = 300;
      unit_max[p] = 2500;
      board = start_program(p, i, 1'b0);
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();
    // Keep the rate sum within the limit when eight programs share the SRAM
    share_rate = (sharing * 8192 > RATE_SUM_LIMIT) ? RATE_SUM_LIMIT / sharing : 8192;
    foreach (rates[s]) begin
      rates[s] = (s < sharing) ? share_rate : 0;
    end
    set_rates(rates, 1'b1);
    note($sformatf("programs 0 to %0d in steps of 8 on streams 0 to %0d at %0d/65536",
                   RING_SRAMS * (sharing - 1), sharing - 1, share_rate));
    wait_ns(8000.0);
    ingress_stalls = 0;
    measure(512);
    note($sformatf("%0d ingress stall cycles in 512 slots", ingress_stalls));
    if (ingress_stalls == 0) begin
      fail("no ingress write met a packetizer read");
    end
    for (int s = 0; s < sharing; s++) begin
      if (measure_null[s] > 0) begin
        fail($sformatf("stream %0d: %0d null packets while its ring SRAM is shared", s, measure_null[s]));
      end
    end
    drain(30000.0);
  endtask

  // Rate of one stream alone, so that the reply needs only one free slot
  task automatic set_rate(int stream, int rate);
    config_packet packet;
    packet = new_config();
    add_command(packet, OP_RATE, stream, 64'(rate));
    packet.lifts_transport_ban = 1'b1;
    queue_config(packet);
    wait_reply(packet);
  endtask

  // Ingress bandwidth that the ring reads leave at full egress load
  task automatic ring_bandwidth();
    int sharing;
    int rates[STREAMS];
    int load[$];
    int burst[$];
    int programs[$];
    program_context contexts[$];
    program_context waiting[$];
    program_board board;
    int nulls;
    int packets;
    int slots;
    real start;
    bit sending_left;

    note("full load: stream 0 from ring SRAM 0, a burst of writes to the same SRAM");
    random_segments = 1'b0;
    idle_percent = 0;
    sharing = PROGRAM_COUNT / RING_SRAMS;

    // Three programs of SRAM 0 carry stream 0, each packet a whole access unit;
    // the others stay disabled with one access unit of 31 beats for the burst
    for (int i = 0; i < sharing; i++) begin
      int p;
      p = RING_SRAMS * i;
      if (i < 3) begin
        unit_min[p] = 1;
        unit_max[p] = BEAT_BYTES;
        board = start_program(p, 0, 1'b0);
        load.push_back(p);
      end else begin
        unit_min[p] = 31 * BEAT_BYTES;
        unit_max[p] = 31 * BEAT_BYTES;
        unit_budget[p] = 1;
        board = start_program(p, 0, 1'b0);
        board.settings.enable = 1'b0;
        sending[p] = 1'b0;
        burst.push_back(p);
        waiting.push_back(board.settings);
      end
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();
    set_rate(0, RATE_SUM_LIMIT);
    wait_ns(40.0 * SLOT_NS);

    // Offer a beat in every cycle until the waiting programs have spent their credits
    note($sformatf("programs %0d to %0d send 32 words each while programs %0d, %0d and %0d fill every slot",
                   burst[0], burst[burst.size() - 1], load[0], load[1], load[2]));
    nulls = stream_nulls[0];
    packets = stream_packets[0];
    start = $realtime;
    port_watch = 1'b1;
    foreach (burst[i]) begin
      sending[burst[i]] = 1'b1;
    end
    do begin
      core_cycles(1);
      sending_left = 1'b0;
      foreach (burst[i]) begin
        if (boards[burst[i]].sending_unit != null || unit_budget[burst[i]] != 0) begin
          sending_left = 1'b1;
        end
      end
    end while (sending_left && $realtime - start < 5000.0);
    core_cycles(SEGMENT_BEATS + 2);
    port_watch = 1'b0;
    slots = int'(($realtime - start) / SLOT_NS);
    note($sformatf("%0d of %0d beats taken, %0d windows of %0d cycles, at most %0d refused in one",
                   port_taken, port_offered, port_windows, SLOT_EDGES, port_worst));

    // The check needs a whole window, and every slot must have carried a program packet
    if (port_windows == 0) begin
      fail("the burst never offered a beat in 48 cycles in a row");
    end
    if (stream_nulls[0] != nulls || stream_packets[0] - packets < slots - 1) begin
      fail($sformatf("stream 0 sent %0d program and %0d null packets in the %0d slots of the burst",
                     stream_packets[0] - packets, stream_nulls[0] - nulls, slots));
    end

    // Let the waiting units go out at a lower load, with free slots for replies
    foreach (rates[s]) begin
      rates[s] = (s == 0) ? 16384 : 3072;
    end
    set_rates(rates, 1'b1);
    foreach (waiting[i]) begin
      waiting[i].enable = 1'b1;
      boards[burst[i]].settings.enable = 1'b1;
    end
    write_contexts(burst, waiting);
    wait_config_idle();
  endtask

  // div_sync pulses at each phase while every stream runs (review finding R11)
  task automatic div_sync_traffic();
    int programs[$];
    program_context contexts[$];
    program_board board;
    logic [63:0] status;
    int served[STREAMS];
    int pcrs;
    int phases[4];

    note("div_sync pulses at every phase with traffic on all 16 streams");

    // A PCR program on each of streams 1 to 15, none of them on ring SRAM 0
    for (int s = 1; s < STREAMS; s++) begin
      int p;
      p = (s % RING_SRAMS == 0) ? s + 1 + STREAMS : s;
      unit_min[p] = 100;
      unit_max[p] = 900;
      board = start_program(p, s, 1'b1);
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();
    set_offset({24'd0, random_word(), 8'(seed)});
    wait_ns(3000.0);

    // The aligned phase first, then the other three, each read and cleared
    phases = '{2, 3, 0, 1};
    foreach (phases[i]) begin
      foreach (served[s]) begin
        served[s] = stream_packets[s] + stream_nulls[s];
      end
      pcrs = pcr_valid_seen;
      note($sformatf("div_sync pulse sampled in phase %0d", phases[i]));
      div_sync_pulse(phases[i]);
      wait_ns(1500.0);
      read_status(status);
      if (status[STATUS_MISALIGNED] != (phases[i] != 2)) begin
        fail($sformatf("a div_sync pulse sampled in phase %0d left the misaligned bit at %0d",
                       phases[i], status[STATUS_MISALIGNED]));
      end
      foreach (served[s]) begin
        if (stream_packets[s] + stream_nulls[s] == served[s]) begin
          fail($sformatf("stream %0d sent nothing after the pulse in phase %0d", s, phases[i]));
        end
      end
      if (pcr_valid_seen == pcrs) begin
        fail($sformatf("no PCR checked after the pulse in phase %0d", phases[i]));
      end
    end
    read_status(status);
    if (status[STATUS_MISALIGNED]) begin
      fail("the misaligned bit was not cleared by the status read");
    end
  endtask

  task automatic run_full_load();
    ring_bandwidth();
    div_sync_traffic();
    drain(40000.0);
  endtask

  task automatic run_review_au();
    int rates[STREAMS];
    int programs[$];
    program_context contexts[$];
    program_board board;
    program_board big;
    int expected;
    int served;
    note("R2: one 20,000-byte access unit while the other streams stay saturated");
    random_segments = 1'b0;
    idle_percent = 0;
    for (int p = 0; p < PROGRAM_COUNT; p++) begin
      if (p % STREAMS == 5 && p != 5) begin
        continue;
      end
      unit_min[p] = 200;
      unit_max[p] = 800;
      board = start_program(p, p % STREAMS, 1'b0);
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();
    foreach (rates[s]) begin
      rates[s] = (s == 5) ? 8192 : 3814;
    end
    set_rates(rates, 1'b0);
    wait_ns(20000.0);

    // The big unit follows program 5's current one
    big = boards[5];
    unit_min[5] = 20000;
    unit_max[5] = 20000;
    unit_budget[5] = 1;
    while (big.sending_unit == null || big.sending_unit.length != 20000) begin
      core_cycles(8);
    end
    note("program 5 starts its 20,000-byte access unit");
    measure(800);
    // Stream 5 depends on how fast the sender refills one ring, so it may
    // miss a few packets; the other streams must not miss any
    for (int s = 0; s < STREAMS; s++) begin
      served = measure_program[s] + measure_null[s];
      expected = (rates[s] * 800) / RATE_ONE;
      if (served < expected - 2 || served > expected + 2) begin
        fail($sformatf("stream %0d: %0d packets in 800 slots, its rate gives %0d", s, served, expected));
      end
      if (s != 5 && measure_null[s] > 0) begin
        fail($sformatf("stream %0d: %0d null packets during the large access unit", s, measure_null[s]));
      end
    end
    note($sformatf("program 5 sent %0d of its stream's %0d packets in 800 slots",
                   measure_program[5], measure_program[5] + measure_null[5]));
    if (measure_program[5] < (rates[5] * 800) / RATE_ONE - 3) begin
      fail("program 5 fell behind its stream during the large access unit");
    end
    unit_budget[5] = 0;
    begin
      real start;
      start = $realtime;
      while (big.units_done < big.units_made && $realtime - start < 40000.0) begin
        core_cycles(16);
      end
    end
    if (big.units_done < big.units_made) begin
      fail("the 20,000-byte access unit was not delivered");
    end
    note($sformatf("program 5 delivered %0d access units, the last of 20,000 bytes", big.units_done));
    wait_config_idle();
    pes_length_units();
  endtask

  // Access units whose PES packet is just within and far beyond 65,535 bytes
  task automatic pes_length_units();
    int rates[STREAMS];
    int lengths[2];
    int done[2];
    real start;
    bit waiting;
    lengths = '{100000, 65522};
    note("PES_packet_length: 100,000 bytes on program 5 and 65,522 bytes on program 6, both with PTS and DTS");
    foreach (unit_budget[p]) begin
      unit_budget[p] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      unit_min[5 + i] = lengths[i];
      unit_max[5 + i] = lengths[i];
      pts_mode[5 + i] = 2;
      done[i] = boards[5 + i].units_done + boards[5 + i].units.size() + 1;
    end
    foreach (rates[s]) begin
      rates[s] = 0;
    end
    set_rates(rates, 1'b1);
    rates[5] = 32768;
    rates[6] = 16384;
    set_rates(rates, 1'b1);
    pes_length_zero = 0;
    pes_length_full = 0;
    unit_budget[5] = 1;
    unit_budget[6] = 1;

    // Both units out, with every byte against the model
    start = $realtime;
    do begin
      core_cycles(64);
      waiting = boards[5].units_done < done[0] || boards[6].units_done < done[1];
    end while (waiting && $realtime - start < 120000.0);
    note($sformatf("PES_packet_length 0 seen %0d times, 65,535 seen %0d times, after %0.0f ns",
                   pes_length_zero, pes_length_full, $realtime - start));
    for (int i = 0; i < 2; i++) begin
      note($sformatf("program %0d: %0d packets, %0d units done, offset %0d, %0d stream nulls",
                     5 + i, boards[5 + i].packets, boards[5 + i].units_done, boards[5 + i].offset, stream_nulls[5 + i]));
    end
    if (waiting) begin
      fail("the access units of 100,000 and 65,522 bytes were not delivered in 120 us");
    end
    if (pes_length_zero != 1 || pes_length_full != 1) begin
      fail("expected one PES header with PES_packet_length 0 and one with 65,535");
    end
  endtask

  task automatic run_review_config();
    int rates[STREAMS];
    config_packet packets[$];
    config_packet packet;
    config_packet rejected;
    program_board board;
    program_context settings;
    logic [63:0] status;
    int carried;
    int limited;
    real window_start;
    real allowed;
    note("R8: context writes under full load");
    for (int p = 0; p < PROGRAM_COUNT; p++) begin
      unit_min[p] = 150;
      unit_max[p] = 700;
    end
    random_segments = 1'b0;
    start_programs(PROGRAM_COUNT, 0);
    wait_config_idle();
    uniform_rates(3840, 1'b1);
    wait_ns(6000.0);

    // New PIDs for one program of each stream, read back in the same packet
    for (int p = 0; p < STREAMS; p++) begin
      board = boards[p];
      settings = board.settings.copy();
      settings.pid = 13'(16'h1800 + p);
      board.old_pid = board.settings.pid;
      board.pid_moving = 1'b1;
      board.settings = settings;
      pid_owner[int'(settings.pid)] = board;
      packet = context_packet(p, settings);
      packet.moved = board;
      packets.push_back(packet);
      queue_config(packet);
    end
    foreach (packets[i]) begin
      wait_reply(packets[i]);
    end
    wait_ns(10000.0);
    for (int p = 0; p < STREAMS; p++) begin
      if (!boards[p].new_pid_seen) begin
        fail($sformatf("program %0d: no packet with the new PID 10 us after the write", p));
      end
      boards[p].pid_moving = 1'b0;
      pid_owner.delete(int'(boards[p].old_pid));
    end
    note("every PID change took effect");

    // Review finding R6: replies at the largest rate sum
    note("R6: rates summing to 65408, a reply must still leave");
    packets.delete();
    for (int half = 0; half < 2; half++) begin
      packet = new_config();
      for (int s = 8 * half; s < 8 * half + 8; s++) begin
        rates[s] = (s == STREAMS - 1) ? 3968 : 4096;
        add_command(packet, OP_RATE, s, 64'(rates[s]));
      end
      queue_config(packet);
      packets.push_back(packet);
    end
    wait_reply(packets[1], 200000.0);
    read_status(status);
    note($sformatf("longest wait for a reply slot so far %0d slots", longest_reply_slots));

    rejected = new_config();
    add_command(rejected, OP_RATE, 3, 64'd8192);
    queue_config(rejected);
    wait_reply(rejected, 200000.0);
    if (!rejected.answer[16 + RATE_SUM]) begin
      fail("a rate set above 65408 was not rejected");
    end
    wait_ns(520.0 * SLOT_NS);
    measure(1024);
    carried = measure_program[3] + measure_null[3];
    if (carried < 63 || carried > 65) begin
      fail($sformatf("stream 3 carried %0d packets in 1024 slots after the rejected rate, expected 64",
                     carried));
    end
    wait_config_idle();

    // T-STD bound on a program limited by its transport buffer
    note("buckets: program 0 limited to a transport leak of 12 bytes a sweep");
    uniform_rates(3840, 1'b1);
    board = boards[0];
    settings = board.settings.copy();
    settings.tb_size = 10'd376;
    settings.tb_leak = 16'h0C00;
    settings.eb_leak = 16'hFFFF;
    board.settings = settings;
    packet = context_packet(0, settings);
    queue_config(packet);
    wait_reply(packet);
    board.buckets = new(settings);
    board.bucket_origin_ns = packet.first_beat_ns;
    board.bucket_sweeps = 0;
    board.bucket_slack = 5 * PACKET_BYTES;
    limited = board.packets;
    window_start = $realtime;
    wait_ns(24000.0);
    limited = board.packets - limited;
    allowed = (376.0 + 12.0 * ($realtime - window_start) / SWEEP_NS) / PACKET_BYTES;
    note($sformatf("program 0 sent %0d packets in 24 us, its buckets allow %0.1f", limited, allowed));
    if (limited < int'(0.7 * allowed)) begin
      fail("program 0 sent far fewer packets than its buckets allow");
    end
    wait_config_idle();
    sweep_writes();
  endtask

  // Append the loads of the lanes that change and a context write
  function automatic void add_context(config_packet packet, int p, program_context settings);
    logic [255:0] word;
    word = settings.word();
    for (int lane = 0; lane < 4; lane++) begin
      if (staging_word[64 * lane +: 64] !== word[64 * lane +: 64]) begin
        add_command(packet, OP_LOAD, lane, word[64 * lane +: 64]);
      end
    end
    add_command(packet, OP_CTX_WRITE, p, 64'd0);
  endfunction

  // A context write between a program's sweep read and its update wins, so
  // the transport headroom is the new size. Programs 8 to 11 are disabled
  // with a large, fast leaking transport buffer and enabled again with one of
  // 188 bytes and no leak, so each must send exactly one packet. The writes
  // move one frame a trial, across the 64 frames of a sweep.
  task automatic sweep_writes();
    int rates[STREAMS];
    int programs[$];
    program_context contexts[$];
    program_context settings;
    program_context generous[4];
    program_context tight[4];
    config_packet packets[4];
    int sent[4];
    longint anchor;
    int exact;
    note("context writes in every frame of the leak sweep: programs 8 to 11, transport buffer 188 bytes");

    // Only programs 8 to 11 on streams 8 to 11, disabled for now
    foreach (rates[s]) begin
      rates[s] = 0;
    end
    set_rates(rates, 1'b1);
    for (int p = 8 + STREAMS; p < PROGRAM_COUNT; p++) begin
      if (p % STREAMS >= 8 && p % STREAMS < 12) begin
        settings = boards[p].settings.copy();
        settings.enable = 1'b0;
        boards[p].settings = settings;
        programs.push_back(p);
        contexts.push_back(settings);
      end
    end
    for (int i = 0; i < 4; i++) begin
      generous[i] = boards[8 + i].settings.copy();
      generous[i].enable = 1'b0;
      generous[i].tb_size = 10'd1023;
      generous[i].tb_leak = 16'hFFFF;
      tight[i] = boards[8 + i].settings.copy();
      tight[i].enable = 1'b1;
      tight[i].tb_size = 10'd188;
      tight[i].tb_leak = 16'd0;
      boards[8 + i].settings = tight[i];
      boards[8 + i].bucket_slack = 1000000;
      programs.push_back(8 + i);
      contexts.push_back(generous[i]);
    end
    write_contexts(programs, contexts);
    wait_config_idle();
    for (int s = 8; s < 12; s++) begin
      rates[s] = 12288;
    end
    set_rates(rates, 1'b1);
    wait_ns(3000.0);

    // One trial a frame of the sweep
    anchor = core_cycle;
    exact = 0;
    for (int trial = 0; trial < 64; trial++) begin
      wait_config_idle();
      for (int i = 0; i < 4; i++) begin
        packets[i] = new_config();
        add_context(packets[i], 8 + i, generous[i]);
        add_context(packets[i], 8 + i, tight[i]);
      end
      while ((core_cycle - anchor) % SWEEP_CYCLES != (3 * trial) % SWEEP_CYCLES) begin
        core_cycles(1);
      end
      for (int i = 0; i < 4; i++) begin
        sent[i] = boards[8 + i].packets;
        queue_config(packets[i]);
      end
      wait_ns(1300.0);
      for (int i = 0; i < 4; i++) begin
        if (boards[8 + i].packets - sent[i] != 1) begin
          fail($sformatf("trial %0d: program %0d sent %0d packets after its transport buffer was set to 188 bytes",
                         trial, 8 + i, boards[8 + i].packets - sent[i]));
        end else begin
          exact++;
        end
      end
    end
    note($sformatf("64 trials: %0d of 256 writes were followed by exactly one packet", exact));
    wait_config_idle();
  endtask

  task automatic run_protocol();
    logic [63:0] status;
    int errors_before;
    program_board board;
    access_unit unit;
    access_unit rogue;
    raw_segment segment;
    config_packet packet;
    int programs[$];
    program_context contexts[$];
    // Review case S1: credits that reach the sender late
    note("credits returned late by the sender");
    for (int p = 0; p < 16; p++) begin
      unit_min[p] = 40;
      unit_max[p] = 1500;
    end
    light_setup(16, 8, 3072);
    credit_delay = 400;
    wait_ns(15000.0);
    credit_delay = 0;
    wait_ns(1000.0);

    // Review case S4 and the other protocol errors, on programs 16 to 25
    // outside the generated traffic
    note("protocol errors");
    for (int p = 16; p < 26; p++) begin
      board = start_program(p, 8 + (p - 16) % 8, 1'b0);
      sending[p] = 1'b0;
      if (p == 23 || p == 24) begin
        board.settings.enable = 1'b0;
      end
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();
    read_status(status);
    errors_before = int'(status[15:0]);

    // Full beat with a short tkeep inside the unit
    board = boards[16];
    unit = directed_unit(board, 100);
    segment = raw(16, 1'b1, 1'b1);
    segment.data.push_back(unit.descriptor());
    segment.keep.push_back(16'hFFFF);
    add_payload(segment, unit, 0, 7);
    segment.keep[3] = 16'h00FF;
    raw_queue.push_back(segment);

    // Segment that ends on a partial beat inside the unit
    board = boards[17];
    unit = directed_unit(board, 200);
    segment = raw(17, 1'b1, 1'b1);
    segment.data.push_back(unit.descriptor());
    segment.keep.push_back(16'hFFFF);
    add_payload(segment, unit, 0, 3);
    segment.keep[3] = 16'h0FFF;
    raw_queue.push_back(segment);
    segment = raw(17, 1'b0, 1'b1);
    add_payload(segment, unit, 3, 11);
    raw_queue.push_back(segment);
    segment = raw(17, 1'b0, 1'b1);
    add_payload(segment, unit, 11, 13);
    raw_queue.push_back(segment);

    // Last beat with every byte enabled
    board = boards[18];
    unit = directed_unit(board, 40);
    segment = raw(18, 1'b1, 1'b1);
    segment.data.push_back(unit.descriptor());
    segment.keep.push_back(16'hFFFF);
    add_payload(segment, unit, 0, 3);
    segment.keep[3] = 16'hFFFF;
    raw_queue.push_back(segment);

    // Payload beat after the unit's last byte, then a normal unit
    board = boards[19];
    unit = directed_unit(board, 40);
    segment = raw(19, 1'b1, 1'b1);
    segment.data.push_back(unit.descriptor());
    segment.keep.push_back(16'hFFFF);
    add_payload(segment, unit, 0, 3);
    junk_beat(segment);
    raw_queue.push_back(segment);
    unit = directed_unit(board, 70);
    segment = raw(19, 1'b1, 1'b1);
    segment.data.push_back(unit.descriptor());
    segment.keep.push_back(16'hFFFF);
    add_payload(segment, unit, 0, 5);
    raw_queue.push_back(segment);

    // Continuation with no unit open, then a normal unit
    segment = raw(20, 1'b0, 1'b1);
    junk_beat(segment);
    junk_beat(segment);
    raw_queue.push_back(segment);
    board = boards[20];
    unit = directed_unit(board, 33);
    segment = raw(20, 1'b1, 1'b1);
    segment.data.push_back(unit.descriptor());
    segment.keep.push_back(16'hFFFF);
    add_payload(segment, unit, 0, 3);
    raw_queue.push_back(segment);

    // First segment while a unit is open
    board = boards[21];
    unit = directed_unit(board, 300);
    segment = raw(21, 1'b1, 1'b1);
    segment.data.push_back(unit.descriptor());
    segment.keep.push_back(16'hFFFF);
    add_payload(segment, unit, 0, 7);
    raw_queue.push_back(segment);
    segment = raw(21, 1'b1, 1'b1);
    rogue = new(21, 99, 50);
    rogue.pts_present = 1'b1;
    rogue.pts = 33'd12345;
    segment.data.push_back(rogue.descriptor());
    segment.keep.push_back(16'hFFFF);
    junk_beat(segment);
    junk_beat(segment);
    raw_queue.push_back(segment);
    segment = raw(21, 1'b0, 1'b1);
    add_payload(segment, unit, 7, 15);
    raw_queue.push_back(segment);
    segment = raw(21, 1'b0, 1'b1);
    add_payload(segment, unit, 15, 19);
    raw_queue.push_back(segment);

    // Nine beats in one segment
    board = boards[22];
    unit = directed_unit(board, 300);
    segment = raw(22, 1'b1, 1'b1);
    segment.data.push_back(unit.descriptor());
    segment.keep.push_back(16'hFFFF);
    add_payload(segment, unit, 0, 7);
    junk_beat(segment);
    raw_queue.push_back(segment);
    segment = raw(22, 1'b0, 1'b1);
    add_payload(segment, unit, 7, 15);
    raw_queue.push_back(segment);
    segment = raw(22, 1'b0, 1'b1);
    add_payload(segment, unit, 15, 19);
    raw_queue.push_back(segment);

    // Descriptor of length 0, then a normal unit
    board = boards[25];
    segment = raw(25, 1'b1, 1'b1);
    rogue = new(25, 98, 0);
    rogue.pts_present = 1'b1;
    rogue.pts = 33'd777;
    segment.data.push_back(rogue.descriptor());
    segment.keep.push_back(16'hFFFF);
    junk_beat(segment);
    raw_queue.push_back(segment);
    unit = directed_unit(board, 45);
    segment = raw(25, 1'b1, 1'b1);
    segment.data.push_back(unit.descriptor());
    segment.keep.push_back(16'hFFFF);
    add_payload(segment, unit, 0, 3);
    raw_queue.push_back(segment);

    // Without a credit, into a ring with four free words: programs 23 and 24
    // are disabled, so their rings only fill
    board = boards[23];
    unit = directed_unit(board, 31 * 16);
    segment = raw(23, 1'b1, 1'b1);
    segment.data.push_back(unit.descriptor());
    segment.keep.push_back(16'hFFFF);
    add_payload(segment, unit, 0, 6);
    raw_queue.push_back(segment);
    for (int i = 0; i < 3; i++) begin
      segment = raw(23, 1'b0, 1'b1);
      add_payload(segment, unit, 6 + 7 * i, 13 + 7 * i);
      raw_queue.push_back(segment);
    end
    segment = raw(23, 1'b0, 1'b1);
    repeat (4) junk_beat(segment);
    raw_queue.push_back(segment);

    // Without a credit, into a full ring: the segment is dropped
    board = boards[24];
    unit = directed_unit(board, 33 * 16);
    segment = raw(24, 1'b1, 1'b1);
    segment.data.push_back(unit.descriptor());
    segment.keep.push_back(16'hFFFF);
    add_payload(segment, unit, 0, 7);
    raw_queue.push_back(segment);
    for (int i = 0; i < 3; i++) begin
      segment = raw(24, 1'b0, 1'b1);
      add_payload(segment, unit, 7 + 8 * i, 15 + 8 * i);
      raw_queue.push_back(segment);
    end
    segment = raw(24, 1'b0, 1'b1);
    junk_beat(segment);
    junk_beat(segment);
    raw_queue.push_back(segment);

    while (raw_queue.size() > 0) begin
      core_cycles(8);
    end
    wait_ns(2000.0);
    if (credits[23] != 0 || credits[24] != 0) begin
      fail($sformatf("credits %0d and %0d on the disabled programs, expected 0 and 0",
                     credits[23], credits[24]));
    end

    // Enable both and send the rest of program 24's unit
    boards[23].settings.enable = 1'b1;
    boards[24].settings.enable = 1'b1;
    programs.delete();
    contexts.delete();
    programs.push_back(23);
    programs.push_back(24);
    contexts.push_back(boards[23].settings);
    contexts.push_back(boards[24].settings);
    write_contexts(programs, contexts);
    wait_config_idle();
    while (credits[23] <= 0 || credits[24] <= 0) begin
      core_cycles(8);
    end
    segment = raw(23, 1'b0, 1'b1);
    add_payload(segment, boards[23].units[0], 27, 31);
    raw_queue.push_back(segment);
    segment = raw(24, 1'b0, 1'b1);
    add_payload(segment, unit, 31, 33);
    raw_queue.push_back(segment);

    // Unknown opcode, a packet of more than 8 commands, and a program index
    // the block does not have
    packet = new_config();
    add_command(packet, 8'h2A, 0, 64'h1234);
    add_command(packet, OP_NOP, 0, 64'd0);
    queue_config(packet);
    wait_reply(packet);
    packet = new_config();
    repeat (9) add_command(packet, OP_NOP, 0, 64'd0);
    add_command(packet, OP_STATUS, 0, 64'd0);
    queue_config(packet);
    wait_reply(packet);
    if (PROGRAM_COUNT < PROGRAMS) begin
      packet = context_packet(PROGRAMS - 1, boards[0].settings);
      queue_config(packet);
      wait_reply(packet);
      if (!packet.answer[16 + BAD_INDEX]) begin
        fail($sformatf("program index %0d was not refused", PROGRAMS - 1));
      end
    end
    wait_ns(8000.0);
    read_status(status);
    if (int'(status[15:0]) - errors_before != 10) begin
      fail($sformatf("ingress error count rose by %0d for 10 protocol errors",
                     int'(status[15:0]) - errors_before));
    end
    for (int p = 16; p < 26; p++) begin
      if (!boards[p].idle()) begin
        fail($sformatf("program %0d: %0d access units not delivered after the protocol errors",
                       p, boards[p].units.size()));
      end
    end
    no_credit_room();

    // Review case S5: realign the PCR with the encoders' time base after an stc reset
    note("PCR realigned with the encoders' PTS time base after an stc reset");
    encoder_base = base_now.offset + stc_count - stc_total;
    pts_from_time = 1'b1;
    pts_lead_check = 1'b1;
    foreach (boards[p]) begin
      if (boards[p] != null) begin
        boards[p].timed_from = boards[p].units_made;
      end
    end
    wait_ns(6000.0);
    stc_reset(8, 64'd0, 1'b1);
    wait_ns(10000.0);
    drain(40000.0);
  endtask

  // A segment without a credit into a ring with room for exactly one more
  // segment is stored. Programs 26 to 31, disabled, fill 24 words with their
  // four credits, and their fifth segment follows the fourth after 0 to 5
  // idle cycles, so it meets the credit return at every point.
  task automatic no_credit_room();
    raw_segment segments[$];
    raw_segment segment;
    program_board board;
    access_unit unit;
    int programs[$];
    program_context contexts[$];
    logic [63:0] status;
    int errors_before;
    int without;
    real start;
    bit waiting;
    note("segments without a credit into rings with 8 free words");
    read_status(status);
    errors_before = int'(status[15:0]);
    for (int p = 26; p < 32; p++) begin
      board = start_program(p, 8 + (p - 16) % 8, 1'b0);
      sending[p] = 1'b0;
      board.settings.enable = 1'b0;
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();

    // Segments of 8, 8, 4 and 4 words, then 8 beats without a credit
    for (int p = 26; p < 32; p++) begin
      unit = directed_unit(boards[p], 31 * 16);
      segment = raw(p, 1'b1, 1'b1);
      segment.data.push_back(unit.descriptor());
      segment.keep.push_back(16'hFFFF);
      add_payload(segment, unit, 0, 7);
      raw_queue.push_back(segment);
      segment = raw(p, 1'b0, 1'b1);
      add_payload(segment, unit, 7, 15);
      raw_queue.push_back(segment);
      segment = raw(p, 1'b0, 1'b1);
      add_payload(segment, unit, 15, 19);
      raw_queue.push_back(segment);
      segment = raw(p, 1'b0, 1'b1);
      add_payload(segment, unit, 19, 23);
      raw_queue.push_back(segment);
      segment = raw(p, 1'b0, 1'b1);
      add_payload(segment, unit, 23, 31);
      segment.delay = p - 26;
      raw_queue.push_back(segment);
      segments.push_back(segment);
    end
    while (raw_queue.size() > 0) begin
      core_cycles(8);
    end
    wait_ns(2000.0);

    // Every unit must arrive whole once its program is enabled
    foreach (programs[i]) begin
      boards[programs[i]].settings.enable = 1'b1;
    end
    write_contexts(programs, contexts);
    start = $realtime;
    do begin
      core_cycles(16);
      waiting = 1'b0;
      foreach (programs[i]) begin
        if (!boards[programs[i]].idle()) begin
          waiting = 1'b1;
        end
      end
    end while (waiting && $realtime - start < 20000.0);
    foreach (programs[i]) begin
      if (!boards[programs[i]].idle()) begin
        fail($sformatf("program %0d: the segment without a credit after %0d idle cycles was not stored",
                       programs[i], programs[i] - 26));
      end
    end
    without = 0;
    foreach (segments[i]) begin
      without += !segments[i].had_credit;
    end
    read_status(status);
    note($sformatf("%0d of 6 sent without a credit, ingress error count rose by %0d",
                   without, int'(status[15:0]) - errors_before));
    if (int'(status[15:0]) - errors_before > without) begin
      fail("more segments counted without a credit than were sent without one");
    end
  endtask

  // Dues of odd rates while every accumulator counts from zero
  task automatic schedule_dues();
    int rates[STREAMS];
    int exact;
    int prompt[STREAMS];
    note("dues: 16 streams at rates with odd low bits, accumulators from zero");

    // Start every stream once, straight after power-up
    foreach (rates[s]) begin
      rates[s] = 610 + 37 * s;
      if (rates[s] % 4 == 0) begin
        rates[s]++;
      end
      due_rate[s] = rates[s];
    end
    due_active = 1'b1;
    set_rates(rates, 1'b1);
    wait_ns(720.0 * SLOT_NS);
    due_active = 1'b0;

    // Every departure in its slot, and a few on every stream in slot n + 3
    exact = due_check(core_cycle, prompt);
    foreach (rates[s]) begin
      if (prompt[s] < 3) begin
        fail($sformatf("stream %0d: only %0d dues left in slot n + 3", s, prompt[s]));
      end
    end
    note($sformatf("dues: %0d served, each in its slot, %0d of them in slot n + 3",
                   due_seen_edge.size(), exact));
  endtask

  // Six access units of at most 16 bytes waiting in every ring at once
  task automatic schedule_short_units();
    int rates[STREAMS];
    int programs[$];
    program_context contexts[$];
    program_board board;
    real start;
    bit filling;
    note("short access units: six in every ring before the streams start");

    // Stop the streams and queue six units a program
    foreach (rates[s]) begin
      rates[s] = 0;
    end
    set_rates(rates, 1'b1);
    random_segments = 1'b1;
    for (int p = 0; p < PROGRAM_COUNT; p++) begin
      unit_min[p] = 1;
      unit_max[p] = 16;
      unit_budget[p] = 6;
      board = start_program(p, p % STREAMS, 1'b0);
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();

    // Let every ring take its six units
    start = $realtime;
    do begin
      core_cycles(16);
      filling = 1'b0;
      foreach (programs[i]) begin
        if (unit_budget[programs[i]] != 0 || boards[programs[i]].sending_unit != null) begin
          filling = 1'b1;
        end
      end
    end while (filling && $realtime - start < 10000.0);
    wait_ns(500.0);
    if (filling) begin
      fail("the short access units did not all reach the block");
    end

    // Start the streams and see every unit out
    uniform_rates(4088, 1'b1);
    wait_idle_boards(30000.0, "short access units");
    drain(10000.0);
  endtask

  // Pick order on one stream, decided by the elementary buffers alone
  task automatic schedule_pick_order();
    int rates[STREAMS];
    int programs[$];
    program_context contexts[$];
    program_context settings;
    program_board board;
    int base;
    real start;
    foreach (rates[s]) begin
      rates[s] = 0;
    end
    set_rates(rates, 1'b1);

    // Take two programs of every group of four, with sizes just above a power of two
    pick_stream = 12;
    base = 1 << random_range(12, 21);
    note($sformatf("pick order: 24 programs on stream %0d, elementary buffers of %0d bytes and up, no leak",
                   pick_stream, base));
    for (int group = 0; group < PROGRAM_COUNT / 4; group++) begin
      programs.push_back(4 * group + group % 4);
      programs.push_back(4 * group + (group + 1) % 4);
    end
    programs.sort();
    foreach (programs[i]) begin
      int p;
      p = programs[i];
      unit_min[p] = 200;
      unit_max[p] = 1200;
      unit_budget[p] = -1;
      settings = make_context(p, pick_stream, 1'b0, generation_count);
      settings.eb_leak = 16'd0;
      settings.eb_size = 22'(base + random_range(0, 383));
      board = open_board(p, settings);
      sending[p] = 1'b1;
      contexts.push_back(settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();
    wait_ns(4000.0);

    // Check every packet of the stream against the keys
    pick_programs = programs;
    pick_checked = 0;
    pick_active = 1'b1;
    rates[pick_stream] = 16384;
    set_rates(rates, 1'b1);
    start = $realtime;
    while (pick_checked < 96 && $realtime - start < 60000.0) begin
      core_cycles(16);
    end
    pick_active = 1'b0;
    note($sformatf("pick order: %0d packets in the order of the keys", pick_checked));
    if (pick_checked < 96) begin
      fail($sformatf("stream %0d carried only %0d packets in 60 us", pick_stream, pick_checked));
    end

    // Let the elementary buffers leak again and empty the rings
    contexts.delete();
    foreach (programs[i]) begin
      board = boards[programs[i]];
      settings = board.settings.copy();
      settings.eb_leak = 16'hFFFF;
      board.settings = settings;
      board.buckets = new(settings);
      board.bucket_origin_ns = $realtime;
      board.bucket_sweeps = 0;
      contexts.push_back(settings);
    end
    write_contexts(programs, contexts);
    rates[pick_stream] = 49152;
    set_rates(rates, 1'b1);
    drain(40000.0);
  endtask

  // Programs that one bucket limits, with leaks that have a fraction
  task automatic schedule_leaks();
    int rates[STREAMS];
    int programs[$];
    program_context contexts[$];
    program_context settings;
    program_board board;
    int limited[4];
    int buckets[4];
    int leaks[4];
    int sizes[4];
    foreach (rates[s]) begin
      rates[s] = 0;
    end
    set_rates(rates, 1'b1);
    note("leaks: transport 12.5, multiplex 11.25, elementary 3.25 and 2.75 bytes a sweep");

    // Limit each program by one bucket, 64 bytes above its threshold
    limited = '{2, 3, 4, 7};
    buckets = '{0, 1, 2, 2};
    leaks   = '{16'h0C80, 16'h0B40, 16'h0340, 16'h02C0};
    sizes   = '{252, 248, 248, 248};
    foreach (limited[i]) begin
      int p;
      p = limited[i];
      unit_min[p] = 1500;
      unit_max[p] = 4000;
      unit_budget[p] = -1;
      settings = make_context(p, 8 + i, 1'b0, generation_count);
      settings.eb_leak = 16'hFFFF;
      case (buckets[i])
        0: begin
          settings.tb_leak = 16'(leaks[i]);
          settings.tb_size = 10'(sizes[i]);
        end
        1: begin
          settings.mb_leak = 16'(leaks[i]);
          settings.mb_size = 20'(sizes[i]);
        end
        default: begin
          settings.eb_leak = 16'(leaks[i]);
          settings.eb_size = 22'(sizes[i]);
        end
      endcase
      board = open_board(p, settings);
      board.limit_bucket = buckets[i];
      board.limit_leak = leaks[i];
      board.limit_excess = sizes[i] - ((buckets[i] == 0) ? PACKET_BYTES : PAYLOAD_BYTES);
      sending[p] = 1'b1;
      programs.push_back(p);
      contexts.push_back(settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();

    // Start the streams once the rings are full
    wait_ns(3000.0);
    for (int s = 8; s < 12; s++) begin
      rates[s] = 16000;
    end
    set_rates(rates, 1'b1);
    wait_ns(42000.0);

    // Look for an overdue packet and report the timing
    foreach (limited[i]) begin
      board = boards[limited[i]];
      limit_overdue(board);
      note($sformatf("program %0d: %0d packets timed against its %s leak of %0d/256 bytes a sweep, within %0.0f ns",
                     limited[i], board.limit_checked, bucket_name(board.limit_bucket), board.limit_leak,
                     board.limit_worst_ns));
      if (board.limit_checked < 2) begin
        fail($sformatf("program %0d: only %0d packets timed against its leak", limited[i], board.limit_checked));
      end
      board.limit_bucket = -1;
    end
  endtask

  task automatic run_schedule();
    schedule_dues();
    schedule_short_units();
    schedule_pick_order();
    schedule_leaks();
  endtask

  // Clock every domain from clk_core with test_mode high and scan_en low,
  // while the egress is idle. The bench counts a system time tick and a clk_eg
  // cycle on every clk_core edge of the window, so the PCRs and the slot grid
  // after it show whether the block did the same.
  task automatic capture_window(string stc_drive, int cycles, int rate);
    int rates[STREAMS];
    longint unsigned ticks;
    longint eg_before;
    int checked;
    logic [63:0] status;

    // Stop the streams and let every due leave
    foreach (rates[s]) begin
      rates[s] = 0;
    end
    set_rates(rates, 1'b1);
    wait_config_idle();
    wait_ns(40.0 * SLOT_NS);

    // Switch while clk_core and clk_stc are low, so neither tree sees an edge
    if (clk_stc) begin
      @(negedge clk_stc);
    end
    stc_held = 1'b1;
    @(negedge clk_core);
    #(period_ns / 10.0);
    test_mode = 1'b1;
    ticks = stc_total;
    eg_before = eg_cycles;
    note($sformatf("test mode for %0d clk_core cycles, clk_stc %s", cycles, stc_drive));

    // Drive clk_stc in a way that the block must ignore
    fork
      begin
        case (stc_drive)
          "held high": begin
            #(period_ns * 2.3);
            clk_stc = 1'b1;
          end
          "at 270 MHz": begin
            forever begin
              #1.851;
              if (!test_mode) begin
                break;
              end
              clk_stc = !clk_stc;
            end
          end
          default: begin
          end
        endcase
      end
    join_none
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    #(period_ns / 10.0);
    test_mode = 1'b0;
    clk_stc = 1'b0;
    stc_held = 1'b0;
    note($sformatf("functional again after %0d system time ticks and %0d clk_eg cycles",
                   stc_total - ticks, eg_cycles - eg_before));
    if (stc_total - ticks != longint'(cycles)) begin
      fail($sformatf("the bench counted %0d ticks in %0d test mode cycles", stc_total - ticks, cycles));
    end

    // The time base must carry on from the count that clk_core advanced
    checked = pcr_valid_seen;
    uniform_rates(rate, 1'b1);
    wait_ns(8000.0);
    read_status(status);
    if (!status[STATUS_TIME_VALID]) begin
      fail("the time base is not valid after the test mode window");
    end
    note($sformatf("%0d PCRs checked after the window", pcr_valid_seen - checked));
    if (pcr_valid_seen - checked < 4) begin
      fail("too few PCRs after the test mode window to check the system time");
    end
  endtask

  task automatic run_test_mode();
    note("test mode: capture cycles with every internal clock on clk_core");
    for (int p = 0; p < 32; p++) begin
      unit_min[p] = 60;
      unit_max[p] = 900;
    end
    light_setup(32, 16, 3072);
    wait_ns(6000.0);
    capture_window("held low", 1999, 3072);
    capture_window("held high", 2400, 3072);
    capture_window("at 270 MHz", 3001, 3072);
    drain(40000.0);
  endtask

  //--------------------------------------------------------------------------
  // Run control

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("sweeps=%d", sweeps)) begin
      sweeps = 1;
    end
    random_seed(seed);
    data_seed = seed * 32'h2545F491;
    stc_start_ns = real'(random_word() % 37037) / 1000.0;
    bench_init();

    // About twice each run's simulated length
    case (test)
      "workload":      watchdog_ns = 250000.0;
      "pcr":           watchdog_ns = 150000.0;
      "resets":        watchdog_ns = 200000.0;
      "reset_sweep":   watchdog_ns = 250000.0 * sweeps;
      "pkt_resets":    watchdog_ns = 400000.0;
      "review_ring":   watchdog_ns = 150000.0;
      "full_load":     watchdog_ns = 100000.0;
      "review_au":     watchdog_ns = 250000.0;
      "review_config": watchdog_ns = 500000.0;
      "schedule":      watchdog_ns = 400000.0;
      "test_mode":     watchdog_ns = 200000.0;
      default:         watchdog_ns = 250000.0;
    endcase

    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(stc_start_ns);
        forever begin
          #18.518;
          if (!stc_held) begin
            clk_stc = 1'b1;
          end
          #18.519;
          if (!stc_held) begin
            clk_stc = 1'b0;
          end
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not finish in %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    note($sformatf("run %s, seed %0d, clk_core %0.3f ns, clk_stc phase %0.3f ns",
                   test, seed, period_ns, stc_start_ns));
    power_up();
    case (test)
      "workload":      run_workload();
      "pcr":           run_pcr();
      "resets":        run_resets();
      "reset_sweep":   run_reset_sweep();
      "pkt_resets":    run_pkt_resets();
      "review_ring":   run_review_ring();
      "full_load":     run_full_load();
      "review_au":     run_review_au();
      "review_config": run_review_config();
      "protocol":      run_protocol();
      "schedule":      run_schedule();
      "test_mode":     run_test_mode();
      default:         fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    wait_ns(20.0);
    pcr_service();
    if (config_waiting.size() > 0) begin
      fail($sformatf("%0d configuration packets still wait for a reply", config_waiting.size()));
    end
    note($sformatf("%0d program packets, %0d null packets, %0d replies, %0d PCRs checked, %0d left out",
                   program_packets_total, null_total, replies, pcr_valid_seen, pcr_invalid_seen));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

endmodule

// Multiplexer testbench

module tsmux_tb;

  import tsmux_model_pkg::*;
  import tsmux_tb_pkg::*;

  // Clocks
  // The bench simulates the given clk_core period with its half period
  // rounded down to a whole picosecond, which the time precision holds
  // without drift, and judges every window and edge by that period_ns.
  real  given_period_ns;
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

  // Inputs change 0.24 or 0.16 clk_core cycle after an edge (0.3 and 0.2 ns
  // at 1.25 ns)
  real drive_delay_ns;
  real sync_delay_ns;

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

  // Leftover jobs of the divided domains' resets
  always @(negedge rst_eg_n) begin
    leftover_reset(1'b0);
  end

  always @(negedge rst_pkt_n) begin
    leftover_reset(1'b1);
  end

  always @(posedge rst_eg_n or posedge rst_pkt_n) begin
    if (rst_eg_n && rst_pkt_n) begin
      leftover_release();
    end
  end

  // Edge that last sampled div_sync high, and the phase of the cycle in
  // which the port register holds it
  longint pulse_edge  = -1;
  int     pulse_phase = 0;

  always @(posedge clk_core) begin
    if (div_sync === 1'b1) begin
      pulse_edge  = core_cycle;
      pulse_phase = (int'(phase) + 1) % 4;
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
  int     tied_rises = 0;
  longint tied_last_edge = -1;
  bit     pkt_parity;
  longint tick_edges[$];
  bit     tick_tied[$];

  always @(posedge clk_stc) begin
    real late;
    late = $realtime - period_ns / 2.0;
    stc_rise_tied = (late - period_ns * $floor(late / period_ns + 0.5)) ** 2 < 1.0e-8;
    stc_rise_ns = $realtime;
    if (stc_rise_tied) begin
      tied_rises++;
      tied_last_edge = longint'($floor(late / period_ns + 0.5));
    end
  end

  // clk_core must rise where the bench predicts, or the time precision does
  // not hold the period
  longint core_rises = 0;
  bit     core_rise_late = 1'b0;

  always @(posedge clk_core) begin
    real expected;
    expected = period_ns / 2.0 + real'(core_rises) * period_ns;
    if (!core_rise_late && ($realtime - expected) ** 2 >= 1.0e-8) begin
      core_rise_late = 1'b1;
      fail($sformatf("clk_core edge %0d rose at %0.4f ns, the bench predicts %0.4f ns", core_rises,
                     $realtime, expected));
    end
    core_rises++;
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
    #(drive_delay_ns);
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

  // The stamper takes an offset at the second clk_pkt edge from four clk_core
  // edges after the port takes its beat
  function automatic longint offset_stamper_edge(longint taken);
    longint edge_number;
    edge_number = taken + 4;
    if (edge_number[0] != pkt_parity) begin
      edge_number++;
    end
    return edge_number + 2;
  endfunction

  // The offset's tick is the first whose edge 3 is at or after the stamper's
  // edge. Call it two clk_stc periods after the beat, so that the tick is seen.
  function automatic bit offset_tick(longint stamper_edge, output longint tick, output bit tied);
    foreach (tick_edges[i]) begin
      if (tick_edges[i] + 6 >= stamper_edge) begin
        tick = tick_edges[i];
        tied = tick_tied[i];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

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

      stamper_edge = offset_stamper_edge(packet.last_beat_cycle);
      core_cycles((2 * STC_PERIOD_PS + core_ps - 1) / core_ps);
      found = offset_tick(stamper_edge, tick, tied);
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
      if (valid_edge - packet.answer_cycle > 2 * reply_to_valid_pkt_cycles) begin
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

  // Identity word, field by field
  function automatic void check_identity(logic [63:0] word, string where);
    if (word[6:0] != 7'(PROGRAM_COUNT)) begin
      fail($sformatf("%s: identity program count %0d, expected %0d", where, word[6:0], PROGRAM_COUNT));
    end
    if (word[15:8] != MAJOR_REVISION) begin
      fail($sformatf("%s: identity major revision %02h, expected %02h", where, word[15:8], MAJOR_REVISION));
    end
    if (word[19:16] != METAL_REVISION) begin
      fail($sformatf("%s: identity metal revision %01h, expected %01h", where, word[19:16], METAL_REVISION));
    end
    if (word[7] || word[63:20] != 44'd0) begin
      fail($sformatf("%s: identity word %016h has bits set outside its fields", where, word));
    end
  endfunction

  // IDENTITY with random index and data, which the block ignores
  task automatic read_identity(output logic [63:0] identity);
    config_packet packet;
    packet = new_config();
    add_command(packet, OP_IDENTITY, random_range(0, PROGRAMS - 1), {random_word(), random_word()});
    queue_config(packet);
    wait_reply(packet);
    identity = packet.answer[127:64];
    note($sformatf("identity: %0d programs, major revision %0d, metal revision %0d",
                   identity[6:0], identity[15:8], identity[19:16]));
    check_identity(identity, $sformatf("reply to packet %0d", packet.number));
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
    #(sync_delay_ns);
    div_sync = 1'b1;
    core_cycles(1);
    #(sync_delay_ns);
    div_sync = 1'b0;
    core_cycles(48);
    while ($realtime < 340.0) begin
      core_cycles(1);
    end
    #(drive_delay_ns);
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
    base_invalidate(8.0 * eg_ns, 1'b0);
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

  // Release the egress with the rates written again in its first cycle out
  // of reset, eight streams a packet or all in one. A stream at rate 0 is
  // left out.
  task automatic release_egress(int rates[STREAMS], output config_packet last, input bit one_packet = 1'b0);
    config_packet packets[$];
    config_packet packet;
    block_rates.clear();
    packet = new_config();
    for (int s = 0; s < STREAMS; s++) begin
      if (s == 8 && !one_packet) begin
        if (packet.beats.size() > 0) begin
          packets.push_back(packet);
        end
        packet = new_config();
      end
      if (rates[s] > 0) begin
        add_command(packet, OP_RATE, s, 64'(rates[s]));
      end
    end
    if (packet.beats.size() > 0) begin
      packets.push_back(packet);
    end
    packets[0].exclusive = 1'b1;
    packets[0].not_before = 64'h7FFF_FFFF_FFFF_FFFF;
    packets[0].lifts_transport_ban = 1'b1;
    foreach (packets[i]) begin
      queue_config(packets[i]);
    end
    transport_forbidden = 1'b1;
    rst_eg_n = 1'b1;
    at_divided_release(4, packets[0]);
    last = packets[packets.size() - 1];
  endtask

  // Egress reset alone; rates are written again in the first cycle after it
  task automatic eg_reset(int length, int at_phase, int rate);
    config_packet status_probe;
    config_packet last;
    int rates[STREAMS];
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
    foreach (rates[s]) begin
      rates[s] = rate;
    end
    release_egress(rates, last);
    wait_reply(status_probe);
    wait_reply(last);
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
    base_invalidate(6.0 * STC_PERIOD_NS + 6.0 * eg_ns, 1'b1);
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
    #(drive_delay_ns);
    rst_core_n = 1'b0;
    rst_pkt_n  = 1'b0;
    rst_eg_n   = 1'b0;
    rst_stc_n  = 1'b0;
    pkt_fall_ns = $realtime;
    note("all four resets at their minimum lengths");
    retire_boards();
    base_invalidate(8.0 * eg_ns, 1'b1);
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
        #(8.0 * STC_PERIOD_NS);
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
    #(sync_delay_ns);
    div_sync = 1'b1;
    @(posedge clk_core);
    #(sync_delay_ns);
    div_sync = 1'b0;
  endtask

  task automatic div_sync_checks();
    logic [63:0] status;
    logic [63:0] identity;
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

    // Set the bit again and read IDENTITY before STATUS
    note($sformatf("div_sync pulse sampled in phase %0d, then IDENTITY and STATUS", misaligned));
    div_sync_pulse(misaligned);
    wait_ns(2000.0);
    read_identity(identity);
    read_status(status);
    if (!status[STATUS_MISALIGNED]) begin
      fail("the misaligned bit was cleared by an IDENTITY read");
    end
  endtask

  // Raise div_sync so that the clk_core edge numbered sample_edge samples it
  task automatic pulse_at(longint sample_edge);
    do begin
      @(posedge clk_core);
      #(sync_delay_ns);
    end while (core_cycle < sample_edge);
    div_sync = 1'b1;
    @(posedge clk_core);
    #(sync_delay_ns);
    div_sync = 1'b0;
  endtask

  // A misaligned pulse sampled lead cycles after the edge at which the port
  // takes a STATUS beat, then a second STATUS. Exactly one of the two
  // replies must report the pulse, the one that the model names.
  task automatic status_pulse_trial(int lead, int wanted_phase);
    config_packet probe;
    config_packet next;
    longint taken;
    longint sampled;
    bit expected;
    for (int attempt = 0; attempt < 3; attempt++) begin
      wait_config_idle();
      hold_data = 1'b1;
      core_cycles(24);
      #(drive_delay_ns);

      // Plan the beat so that the register holds the pulse in the wanted phase
      taken = core_cycle + 16;
      while ((int'(phase) + int'(taken + lead - core_cycle) + 1) % 4 != wanted_phase) begin
        taken++;
      end
      sampled = taken + lead;
      probe = new_config();
      add_command(probe, OP_STATUS, 0, 64'd0);
      probe.not_before = taken - 1;
      queue_config(probe);
      pulse_at(sampled);
      while (probe.last_beat_cycle < 0) begin
        core_cycles(1);
      end
      hold_data = 1'b0;

      // The second STATUS clears whatever the first left
      wait_reply(probe);
      next = new_config();
      add_command(next, OP_STATUS, 0, 64'd0);
      queue_config(next);
      wait_reply(next);
      if (probe.last_beat_cycle != taken || pulse_edge != sampled || pulse_phase != wanted_phase) begin
        note($sformatf("STATUS beat taken at cycle %0d and pulse sampled at %0d in phase %0d, planned %0d, %0d and %0d; trying again",
                       probe.last_beat_cycle, pulse_edge, pulse_phase, taken, sampled, wanted_phase));
        continue;
      end
      expected = status_reports_pulse(sampled, taken);
      if (probe.answer[64 + STATUS_MISALIGNED] != expected || next.answer[64 + STATUS_MISALIGNED] == expected) begin
        fail($sformatf("div_sync pulse in phase %0d sampled %0d cycles after the STATUS beat: misaligned %0d in its reply and %0d in the next, expected %0d and %0d",
                       wanted_phase, lead, probe.answer[64 + STATUS_MISALIGNED],
                       next.answer[64 + STATUS_MISALIGNED], expected, !expected));
      end
      return;
    end
    fail($sformatf("STATUS beat and div_sync pulse %0d cycles apart could not be placed in 3 attempts", lead));
  endtask

  // Sweep the pulse from 4 cycles before the STATUS beat to 7 after, past
  // the decode two cycles after the beat, in every misaligned phase where it
  // meets the decode
  task automatic status_pulse_sweep();
    int phases[3];
    logic [63:0] status;
    phases = '{3, 0, 1};
    note("misaligned div_sync pulses from 4 cycles before a STATUS beat to 7 after it");
    read_status(status);
    for (int lead = -4; lead <= 7; lead++) begin
      status_pulse_trial(lead, phases[(lead + 4) % 3]);
    end
    status_pulse_trial(2, phases[1]);
    status_pulse_trial(2, phases[2]);
    note("pulse sweep done, 14 trials");
  endtask

  // Core reset alone with every program idle, from a random phase
  task automatic core_reset_alone(int length);
    wait_config_idle();
    to_phase(random_range(0, 3));
    rst_core_n = 1'b0;
    note($sformatf("core reset alone for %0d cycles, rates kept", length));
    retire_boards();
    #(length * period_ns);
    rst_core_n = 1'b1;
    core_cycles(4);
  endtask

  // One RATE command, with its expected outcome from the kept rates
  function automatic config_packet rate_packet(int stream, int rate, output int sum);
    config_packet packet;
    sum = block_rates.sum() - block_rates.rates[stream] + rate;
    packet = new_config();
    add_command(packet, OP_RATE, stream, 64'(rate));
    return packet;
  endfunction

  function automatic void check_rate_reply(config_packet packet, int stream, int rate, int sum);
    if (packet.answered && packet.answer[16 + RATE_SUM] != packet.status[RATE_SUM]) begin
      fail($sformatf("RATE %0d on stream %0d after the reset was %s, the rates give a sum of %0d",
                     rate, stream, packet.status[RATE_SUM] ? "accepted" : "rejected", sum));
    end
  endfunction

  // Stream counts against the kept rates over some slots, with a STATUS
  // that must find a free slot
  task automatic measure_rates(int slots);
    config_packet probe;
    int served;
    int expected;
    probe = new_config();
    add_command(probe, OP_STATUS, 0, 64'd0);
    measure_done = 1'b0;
    measure_request = slots;
    while (!measure_active) begin
      core_cycles(4);
    end
    queue_config(probe);
    while (!measure_done) begin
      core_cycles(4);
    end
    foreach (measure_program[s]) begin
      served = measure_program[s] + measure_null[s];
      expected = (block_rates.rates[s] * slots) / RATE_ONE;
      if (served < expected - 1 || served > expected + 1) begin
        fail($sformatf("stream %0d: %0d packets in %0d slots after the core reset, its kept rate %0d gives %0d",
                       s, served, slots, block_rates.rates[s], expected));
      end
    end
    wait_reply(probe, real'(reply_wait_limit) * slot_ns);
  endtask

  // An egress reset while RATE commands are on their way to the egress
  // clears them too, so no stream may fall due until RATE is written again.
  // The reset follows the last RATE beat by 0 to 32 cycles, across the
  // clk_eg cycles in which the commands are sent one a cycle.
  task automatic rates_at_egress_reset();
    config_packet packet;
    note("egress resets while RATE commands are on their way to the egress");
    for (int delay = 0; delay <= 32; delay += 16) begin
      wait_config_idle();
      packet = new_config();
      for (int s = 0; s < 8; s++) begin
        add_command(packet, OP_RATE, s, 64'(2000 + 16 * delay + s));
      end
      queue_config(packet);
      while (packet.last_beat_cycle < 0) begin
        core_cycles(1);
      end
      core_cycles(delay);
      rst_eg_n = 1'b0;
      #(32 * period_ns);
      block_rates.clear();
      transport_forbidden = 1'b1;
      rst_eg_n = 1'b1;

      // A due of a rate from before the reset would leave within 5 slots
      wait_ns(20.0 * slot_ns);
      wait_reply(packet);
      uniform_rates(3000, 1'b1);
    end
  endtask

  // A core reset alone as the reply to 16 RATE commands leaves, while the
  // last of them may still be on their way to the egress, one a clk_eg
  // cycle. The rates are kept, so every stream must then be served. The
  // packet starts in each quarter of a slot in turn, so that in some trial
  // the reply leaves in the first slot that it can take.
  task automatic rates_at_core_reset();
    int rates[STREAMS];
    int served[STREAMS];
    config_packet packet;
    real start;
    note("core resets as the reply to 16 RATE commands leaves");
    for (int offset = 0; offset < SLOT_EDGES; offset += SLOT_EDGES / 4) begin
      foreach (rates[s]) begin
        rates[s] = 0;
      end
      set_rates(rates, 1'b1);
      wait_config_idle();
      wait_ns(8.0 * slot_ns);
      packet = new_config();
      for (int s = 0; s < STREAMS; s++) begin
        add_command(packet, OP_RATE, s, 64'd4000);
      end
      packet.not_before = boundary_from(core_cycle + SLOT_EDGES) + offset;
      queue_config(packet);

      // Assert the reset in the cycle after the reply is seen
      start = $realtime;
      while (!packet.answered && $realtime - start < real'(reply_wait_limit) * slot_ns) begin
        core_cycles(1);
      end
      if (!packet.answered) begin
        fail("no reply to 16 RATE commands on idle streams");
        return;
      end
      #(drive_delay_ns);
      rst_core_n = 1'b0;
      note($sformatf("core reset %0d cycles after the last RATE beat, as its reply leaves",
                     core_cycle - packet.last_beat_cycle));
      retire_boards();
      #(8 * period_ns);
      rst_core_n = 1'b1;

      // Each stream has a due every 16.4 slots
      foreach (served[s]) begin
        served[s] = stream_packets[s] + stream_nulls[s];
      end
      wait_ns(40.0 * slot_ns);
      foreach (served[s]) begin
        if (stream_packets[s] + stream_nulls[s] - served[s] < 1) begin
          fail($sformatf("stream %0d: %0d packets in 40 slots after a core reset, its kept rate 4000 gives 2",
                         s, stream_packets[s] + stream_nulls[s] - served[s]));
        end
      end
    end
  endtask

  // A core reset alone keeps the stream rates, so the rate sum still counts
  // them: a change that fits only without them is rejected, and the egress
  // goes on serving every stream at its rate. An egress reset clears them.
  task automatic kept_rates();
    config_packet packets[3];
    config_packet packet;
    int streams[3];
    int rates[3];
    int sums[3];
    note("rate sum after a core reset alone: 16 streams at 4000");
    uniform_rates(4000, 1'b1);
    core_reset_alone(8);

    // 5409 fits only without the 15 kept rates, 4900 fits with them, and
    // 4509 on stream 6 fits only without stream 5's new rate
    streams = '{5, 5, 6};
    rates = '{5409, 4900, 4509};
    foreach (packets[i]) begin
      packets[i] = rate_packet(streams[i], rates[i], sums[i]);
      queue_config(packets[i]);
    end
    foreach (packets[i]) begin
      wait_reply(packets[i], real'(reply_wait_limit) * slot_ns);
      check_rate_reply(packets[i], streams[i], rates[i], sums[i]);
    end
    wait_ns(20.0 * slot_ns);
    measure_rates(256);

    // Interface case: the full sum of 65408 kept through the reset
    note("16 streams at 4088, sum 65408, a core reset alone, then RATE 8176 on stream 0");
    uniform_rates(4088, 1'b1);
    core_reset_alone(8);
    packet = rate_packet(0, 8176, sums[0]);
    queue_config(packet);
    wait_reply(packet, real'(reply_wait_limit) * slot_ns);
    check_rate_reply(packet, 0, 8176, sums[0]);

    // Without a reply the egress has more dues than slots and no reply can
    // leave until rst_eg_n, so the run ends here
    if (!packet.answered) begin
      finish_run();
    end

    // An egress reset alone clears the rates, so 60000 fits only without
    // the old ones, and 5409 on stream 1 must count the new one. The first
    // command goes in the first cycle after the egress leaves reset.
    wait_config_idle();
    to_phase(random_range(0, 3));
    rst_eg_n = 1'b0;
    note("egress reset alone for 32 cycles, rates cleared");
    #(32 * period_ns);
    block_rates.clear();
    streams = '{0, 1, 1};
    rates = '{60000, 5409, 5000};
    foreach (packets[i]) begin
      packets[i] = rate_packet(streams[i], rates[i], sums[i]);
      queue_config(packets[i]);
    end
    packets[0].exclusive = 1'b1;
    packets[0].not_before = 64'h7FFF_FFFF_FFFF_FFFF;
    packets[0].lifts_transport_ban = 1'b1;
    transport_forbidden = 1'b1;
    rst_eg_n = 1'b1;
    at_divided_release(4, packets[0]);
    foreach (packets[i]) begin
      wait_reply(packets[i], real'(reply_wait_limit) * slot_ns);
      check_rate_reply(packets[i], streams[i], rates[i], sums[i]);
    end
    rates_at_egress_reset();
    rates_at_core_reset();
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

  // The goal follows the clock in whole MHz, 25,000 Mb/s at 800 MHz and
  // 28,125 at 900 MHz, since a period such as 1.111 ns is itself rounded.
  // The figure counts packets over simulated slots, so the floor scales the
  // goal once more from the given period to the simulated one.
  function automatic int egress_floor_mbps();
    longint given_fs;
    longint megahertz;
    longint goal;
    given_fs = longint'(given_period_ns * 1.0e6);
    megahertz = longint'(1.0e9 / real'(given_fs));
    goal = (25000 * megahertz + 799) / 800;
    return int'((goal * given_fs + 1000 * core_ps - 1) / (1000 * core_ps));
  endfunction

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
    wait_ns(640.0 * slot_ns);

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
    mbps = int'((longint'(packets) * PACKET_BITS * 1000000) / (1024 * longint'(slot_ps)));
    note($sformatf("%0d program packets and %0d replies in 1024 slots", packets, measure_replies));
    foreach (probes[i]) begin
      wait_reply(probes[i], 2.0 * 1024 * slot_ns);
    end
    $display("FIGURE egress_mbps %0d", mbps);
    if (mbps < egress_floor_mbps()) begin
      fail($sformatf("egress throughput %0d Mb/s is below %0d", mbps, egress_floor_mbps()));
    end
    wait_config_idle();
  endtask

  task automatic run_pcr();
    longint unsigned offset;
    logic [63:0] status;
    int wraps_before;
    int programs[$];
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

    // The discontinuity bit on the first PCR of every program, programs 0 to
    // 31 first, then the rest of the block's under two more time bases
    drain(30000.0);
    pcr_programs(programs, 0, 31);
    discontinuity_offsets(programs);
    discontinuity_egress_resets(programs, 4);
    if (PROGRAM_COUNT > 32) begin
      drain(30000.0);
      pcr_programs(programs, 32, PROGRAM_COUNT - 1);
      discontinuity_offsets(programs);
    end
  endtask

  // Two packets a stream at 4,000 take about 2 us, so every program of the
  // discontinuity cases has sent a PCR within 10 us
  localparam real DISCONTINUITY_WAIT_NS = 10000.0;

  // Programs first to last, each with the PCR bit, at most two a stream at
  // 4,000, with units of 1 to 180 bytes and up to 800 on programs 7 and 24.
  // Those two share no stream, so that no program waits more than about six
  // packets of its stream for its next PCR.
  task automatic pcr_programs(ref int programs[$], input int first, input int last);
    program_context contexts[$];
    program_board board;
    programs.delete();
    for (int p = first; p <= last; p++) begin
      unit_min[p] = 1;
      unit_max[p] = (p == 7 || p == 24) ? 800 : 180;
      unit_budget[p] = -1;
      board = start_program(p, p % STREAMS, 1'b1);
      sending[p] = 1'b0;
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();
    foreach (programs[i]) begin
      sending[programs[i]] = 1'b1;
    end
    uniform_rates(4000, 1'b1);
  endtask

  // Every program must have sent a PCR on the time base by now
  function automatic void pcr_programs_seen(int programs[$], string what);
    int owed;
    owed = discontinuity_owed(programs);
    note($sformatf("%s: %0d of %0d programs sent their first PCR on the time base",
                   what, programs.size() - owed, programs.size()));
    foreach (programs[i]) begin
      if (base_now.discontinuity[programs[i]]) begin
        fail($sformatf("%s: program %0d sent no PCR on the new time base", what, programs[i]));
      end
    end
  endfunction

  // Two offsets 10 us apart, each a new time base on which the first PCR of
  // every program must carry the discontinuity bit
  task automatic discontinuity_offsets(int programs[$]);
    note($sformatf("two new time bases under %0d PCR programs", programs.size()));
    for (int k = 0; k < 2; k++) begin
      set_offset({24'd0, random_word(), 8'(seed)});
      wait_ns(DISCONTINUITY_WAIT_NS);
      pcr_programs_seen(programs, $sformatf("offset %0d", k + 1));
    end
  endtask

  // An egress reset 0 to 120 clk_core cycles after the time base becomes
  // valid and 8 to 15 clk_eg cycles long, so that the first PCR packets on it
  // are lost at the port or in staging. The first PCR of each program that
  // reaches the link must still carry the discontinuity bit.
  task automatic discontinuity_egress_resets(int programs[$], int trials);
    config_packet packet;
    config_packet last;
    int rates[STREAMS];
    longint stamper_edge;
    longint tick;
    longint valid_edge;
    bit tied;
    int delay;
    int length;
    note("egress resets just after the time base becomes valid");
    foreach (rates[s]) begin
      rates[s] = 4000;
    end
    for (int trial = 0; trial < trials; trial++) begin
      wait_config_idle();
      hold_data = 1'b1;
      core_cycles(24);
      packet = offset_packet({24'd0, random_word(), 8'(seed)});
      queue_config(packet);
      while (packet.last_beat_cycle < 0) begin
        core_cycles(1);
      end
      hold_data = 1'b0;
      stamper_edge = offset_stamper_edge(packet.last_beat_cycle);
      core_cycles((2 * STC_PERIOD_PS + core_ps - 1) / core_ps);
      if (!offset_tick(stamper_edge, tick, tied)) begin
        fail("no system time tick after the offset");
        return;
      end
      valid_edge = tick + 2 * TIME_BASE_PKT_CYCLES;
      delay = random_range(0, 120);
      length = random_range(8, 15);
      while (core_cycle < valid_edge + delay) begin
        core_cycles(1);
      end
      #(drive_delay_ns);
      rst_eg_n = 1'b0;
      spare_losses = 1;
      #(4 * length * period_ns);
      release_egress(rates, last);
      wait_reply(packet);
      wait_reply(last);
      wait_ns(DISCONTINUITY_WAIT_NS);
      spare_losses = 0;
      pcr_programs_seen(programs, $sformatf("egress reset %0d cycles after the time base became valid, %0d clk_eg cycles long",
                                            delay, length));
    end
  endtask

  // RATE commands taken during an egress reset are lost with it, so they
  // must not hold back a RATE written in the first cycle after the reset.
  // Streams 0 to 14 are written late in the reset and stream 15 after it,
  // and every departure of stream 15 is checked to the clk_eg cycle.
  task automatic rates_during_egress_reset();
    config_packet lost[2];
    config_packet fresh;
    int counts[STREAMS];
    int sum;

    // Reset the egress, then write streams 0 to 14
    wait_config_idle();
    to_phase(random_range(0, 3));
    rst_eg_n = 1'b0;
    note("egress reset with RATE commands on streams 0 to 14 during it");
    core_cycles(32);
    block_rates.clear();
    for (int half = 0; half < 2; half++) begin
      lost[half] = new_config();
      for (int s = 8 * half; s < 8 * half + 8 && s < STREAMS - 1; s++) begin
        add_command(lost[half], OP_RATE, s, 64'(4000 + s));
      end
      foreach (lost[half].rate_streams[i]) begin
        lost[half].rate_streams[i] = -1;
      end
      queue_config(lost[half]);
    end

    // Release two edges after the first packet's last beat, so that the
    // domain leaves reset soon after the last of the 15 commands is decoded.
    // Each clk_eg cycle in between sends one of them on, and too few then
    // remain to hold stream 15 back past its first slot boundary.
    do begin
      @(negedge clk_core);
    end while (lost[0].last_beat_cycle < 0 || core_cycle < lost[0].last_beat_cycle + 3);

    // Release, with stream 15 written in the first cycle after the reset
    block_rates.clear();
    fresh = rate_packet(STREAMS - 1, 32768, sum);
    fresh.exclusive = 1'b1;
    fresh.not_before = 64'h7FFF_FFFF_FFFF_FFFF;
    fresh.lifts_transport_ban = 1'b1;
    queue_config(fresh);
    foreach (due_rate[s]) begin
      due_rate[s] = 0;
    end
    due_rate[STREAMS - 1] = 32768;
    due_seen_edge.delete();
    due_seen_stream.delete();
    due_active = 1'b1;
    transport_forbidden = 1'b1;
    rst_eg_n = 1'b1;
    at_divided_release(4, fresh);

    // Stream 15 is due every second slot from its first boundary
    wait_reply(fresh);
    note($sformatf("RATE on streams 0 to 14 taken up to cycle %0d, on stream 15 at cycle %0d",
                   lost[1].last_beat_cycle, fresh.last_beat_cycle));
    if (lost[1].last_beat_cycle + 3 > fresh.last_beat_cycle) begin
      fail($sformatf("the last RATE of the egress reset, taken at cycle %0d, was not decoded before the reset ended",
                     lost[1].last_beat_cycle));
    end
    core_cycles(16 * SLOT_EDGES);
    due_active = 1'b0;
    void'(due_check(core_cycle, counts));
    note($sformatf("stream 15: %0d departures after the egress reset, RATE sent at cycle %0d",
                   due_seen_edge.size(), rate_launch[STREAMS - 1]));
    if (due_seen_edge.size() < 4) begin
      fail($sformatf("stream 15: %0d departures in 16 slots at rate 32768 after the egress reset",
                     due_seen_edge.size()));
    end
  endtask

  // A core reset alone clears the misaligned bit that a pulse has set
  task automatic misaligned_at_core_reset();
    logic [63:0] status;
    int misaligned;
    wait_config_idle();
    misaligned = (3 + random_range(0, 2)) % 4;
    note($sformatf("div_sync pulse sampled in phase %0d, then a core reset alone", misaligned));
    div_sync_pulse(misaligned);
    core_reset_alone(8);
    read_status(status);
    if (status[STATUS_MISALIGNED] !== 1'b0) begin
      fail($sformatf("misaligned bit %b after a core reset alone, expected 0", status[STATUS_MISALIGNED]));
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

    // The power-up pulse came in reset, so no pulse has been ignored yet
    if (status[STATUS_MISALIGNED] !== 1'b0) begin
      fail($sformatf("misaligned bit %b before any div_sync pulse outside reset", status[STATUS_MISALIGNED]));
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
    status_pulse_sweep();
    wait_ns(2000.0);
    drain(60000.0);
    kept_rates();
    rates_during_egress_reset();
    misaligned_at_core_reset();
    core_reset_leftovers();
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

  localparam int PKT_RESET_REPEATS = 120;

  // Full load for the packetizer reset
  localparam int FULL_LOAD_RATE        = 4088;
  localparam int FULL_LOAD_SLOTS       = 200;
  localparam int FULL_LOAD_AFTER_SLOTS = 160;
  localparam int PKT_RESET_STAGED      = 2;

  // A late packet leaves at its stream's next due, so a stream with no null
  // packet in this many slots holds none
  localparam int SETTLED_SLOTS = 100;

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
    offset_after_short_resets(PKT_RESET_REPEATS);
    pkt_reset_full_load();
    pkt_reset_owed_dues();
    late_busy_packetizer();
    lost_job_packetizer();
  endtask

  // Packetizer resets of 16 to 56 clk_core cycles, each followed by
  // STC_OFFSET in its first cycle out of reset, under 16 PCR programs at
  // 3,000 with units of 1 to 150 bytes. The first read command after each
  // reset sets the staging frame, and no assertion of the block may fire.
  task automatic offset_after_short_resets(int count);
    note($sformatf("%0d short packetizer resets, each followed by STC_OFFSET", count));
    for (int p = 0; p < 16; p++) begin
      unit_min[p] = 1;
      unit_max[p] = 150;
      unit_budget[p] = -1;
    end
    random_segments = 1'b1;
    uniform_rates(3000, 1'b1);
    wait_ns(2000.0);
    // Resets this close together can each lose packets of a program that
    // sends nothing between them, so any forward gap is taken as lost
    for (int p = 0; p < 16; p++) begin
      boards[p].lossy = 1'b1;
    end
    for (int i = 0; i < count; i++) begin
      pkt_reset(random_range(16, 56), random_range(0, 3), 1'b0);
      wait_ns(real'(random_range(100, 600)));
    end
    wait_programs_served(20000.0);
    clear_gap_allowances();
    note("short packetizer resets done");
  endtask

  // Every rate in one packet, so that the streams start at the same boundary
  function automatic config_packet rates_packet(int rates[STREAMS]);
    config_packet packet;
    packet = new_config();
    foreach (rates[s]) begin
      if (rates[s] > 0) begin
        add_command(packet, OP_RATE, s, 64'(rates[s]));
      end
    end
    packet.lifts_transport_ban = 1'b1;
    return packet;
  endfunction

  // Clear the accumulators with an egress reset while every stream is at
  // rate 0, and write the rates in one packet, so that streams of equal rate
  // fall due together
  task automatic aligned_rates(int rates[STREAMS]);
    config_packet packet;
    to_phase(random_range(0, 3));
    rst_eg_n = 1'b0;
    #(32 * period_ns);
    release_egress(rates, packet, 1'b1);
    wait_reply(packet);
  endtask

  // Stop every stream and restart the core, so that a case starts from
  // empty rings with new programs. Packets left in staging leave as the old
  // programs' last ones once the new rates are written.
  task automatic core_restart();
    foreach (sending[p]) begin
      sending[p] = 1'b0;
    end
    uniform_rates(0, 1'b1);
    wait_config_idle();
    to_phase(random_range(0, 3));
    rst_core_n = 1'b0;
    retire_boards();
    #(8 * period_ns);
    rst_core_n = 1'b1;
    core_cycles(16);
  endtask

  // Every program on stream p mod 16 with units of 1,500 to 5,000 bytes
  // always waiting, and its buckets never limiting
  task automatic saturated_programs();
    int programs[$];
    program_context contexts[$];
    program_board board;
    core_restart();
    for (int p = 0; p < PROGRAM_COUNT; p++) begin
      unit_min[p] = 1500;
      unit_max[p] = 5000;
      unit_budget[p] = -1;
      board = start_program(p, p % STREAMS, 1'b0);
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();
  endtask

  // Packetizer reset of low to high slots
  task automatic pkt_reset_slots(int low, int high, output real fall_ns, output real rise_ns);
    int slots;
    slots = random_range(low, high);
    to_phase(random_range(0, 3));
    rst_pkt_n = 1'b0;
    fall_ns = $realtime;
    pkt_fall_ns = fall_ns;
    base_invalidate(8.0 * eg_ns, 1'b0);
    foreach (boards[p]) begin
      if (boards[p] != null) begin
        boards[p].gap_allowance = 4;
      end
    end
    null_window_start_ns = fall_ns;
    note($sformatf("packetizer reset of %0d slots", slots));
    wait_ns(real'(slots) * slot_ns);
    rst_pkt_n = 1'b1;
    rise_ns = $realtime;

    // Dues decided while staging is in reset leave up to a slot after it
    null_window_end_ns = rise_ns + slot_ns;
  endtask

  // Losses of each stream after a packetizer reset: its staged packets, the
  // packet being built and at most one for each due served with a null packet
  // during the reset. Every staged packet has an open due, and a reset longer
  // than DUE_WAIT_SLOTS decides every due open at its start. So a stream that
  // kept no late packet before such a reset (settled) had no more staged than
  // the dues that the reset served with null packets or cut at the port.
  // Only one stream has a packet being built. With N such dues the last loss
  // is the packet of a due no later than the (N + 3)-th from the first of
  // them, and its program's packet before the gap left at most two dues
  // after that one, from the two staging buffers.
  function automatic int pkt_reset_losses(int streams[$], int fall_index[STREAMS], bit settled[STREAMS],
                                          string what);
    int first;
    int latest;
    int staged;
    int total;
    int building;
    bit  long_reset;
    total = 0;
    building = 0;
    long_reset = null_window_end_ns - null_window_start_ns > real'(DUE_WAIT_SLOTS + 1) * slot_ns;
    foreach (streams[i]) begin
      int s;
      s = streams[i];
      first = (window_nulls[s] > 0) ? window_first_index[s] : fall_index[s];
      latest = first + window_nulls[s] + 2 + 2;
      staged = PKT_RESET_STAGED;
      if (long_reset && settled[s] && window_nulls[s] + reset_cuts[s] < staged) begin
        staged = window_nulls[s] + reset_cuts[s];
      end
      total += stream_losses[s];
      note($sformatf("%s: stream %0d served %0d dues with null packets during the reset, %0d cut, and lost %0d packets, the last before departure %0d (bounds %0d and %0d)",
                     what, s, window_nulls[s], reset_cuts[s], stream_losses[s], loss_latest_index[s] - first,
                     staged + window_nulls[s], latest - first));
      if (stream_losses[s] == staged + window_nulls[s] + 1 && building == 0) begin
        building = 1;
      end else if (stream_losses[s] > staged + window_nulls[s]) begin
        fail($sformatf("%s: stream %0d lost %0d packets, at most %0d staged, %0d for its dues in the reset and one being built on one stream",
                       what, s, stream_losses[s], staged, window_nulls[s]));
      end
      if (loss_latest_index[s] > latest) begin
        fail($sformatf("%s: stream %0d lost a packet after its departure %0d from the reset, at most %0d allowed",
                       what, s, loss_latest_index[s] - first, latest - first));
      end
    end
    return total;
  endfunction

  // Packetizer reset under full load: every stream at 4,088 and every
  // program's data always waiting
  task automatic pkt_reset_full_load();
    int rates[STREAMS];
    int fall_index[STREAMS];
    int nulls_settled[STREAMS];
    bit settled[STREAMS];
    int streams[$];
    config_packet packet;
    int nulls_before;
    int nulls;
    int lost;
    real fall_ns;
    real rise_ns;
    note($sformatf("packetizer reset under full load: %0d programs, every stream at %0d", PROGRAM_COUNT,
                   FULL_LOAD_RATE));
    saturated_programs();
    foreach (rates[s]) begin
      rates[s] = FULL_LOAD_RATE;
    end
    packet = rates_packet(rates);
    queue_config(packet);
    wait_reply(packet);
    wait_ns(real'(FULL_LOAD_SLOTS - SETTLED_SLOTS) * slot_ns);
    foreach (nulls_settled[s]) begin
      nulls_settled[s] = stream_nulls[s];
    end
    wait_ns(real'(SETTLED_SLOTS) * slot_ns);
    foreach (settled[s]) begin
      settled[s] = stream_nulls[s] == nulls_settled[s];
    end
    loss_count_start();
    foreach (fall_index[s]) begin
      fall_index[s] = stream_departures[s];
      streams.push_back(s);
    end
    nulls_before = null_total;
    pkt_reset_slots(24, 24, fall_ns, rise_ns);
    wait_ns(real'(FULL_LOAD_AFTER_SLOTS) * slot_ns);

    // Every program sends once more, so that each loss shows as a gap
    wait_programs_served(20000.0);
    nulls = 0;
    foreach (window_nulls[s]) begin
      nulls += window_nulls[s];
    end
    lost = pkt_reset_losses(streams, fall_index, settled, "full load");
    note($sformatf("full load: %0d dues served with null packets during the reset, %0d null packets after it, %0d packets lost",
                   nulls, null_total - nulls_before - nulls, lost));

    // The packetizer builds one packet at a time
    if (lost > STREAMS * PKT_RESET_STAGED + 1 + nulls) begin
      fail($sformatf("full load: %0d packets lost, at most %0d staged, 1 being built and %0d for the dues in the reset",
                     lost, STREAMS * PKT_RESET_STAGED, nulls));
    end
    clear_gap_allowances();
  endtask

  // Stop every stream, restart the core and clear staging, so that no
  // packet of an earlier case is left to take a due of the next one
  task automatic clean_restart();
    core_restart();
    pkt_reset(24, random_range(0, 3), 1'b0);
  endtask

  // Start every program of the given streams with units of 1,500 to 5,000
  // bytes always waiting, each on its stream p mod 16
  task automatic saturated_streams(int streams[$]);
    int programs[$];
    program_context contexts[$];
    program_board board;
    bit chosen[STREAMS];
    foreach (streams[i]) begin
      chosen[streams[i]] = 1'b1;
    end
    for (int p = 0; p < PROGRAM_COUNT; p++) begin
      if (!chosen[p % STREAMS]) begin
        continue;
      end
      unit_min[p] = 1500;
      unit_max[p] = 5000;
      unit_budget[p] = -1;
      board = start_program(p, p % STREAMS, 1'b0);
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();
  endtask

  // Several dues in one packetizer reset. Streams 12 to 15 at 8,192 fall due
  // together every 8 slots, and the reset starts a slot after their packets
  // of one boundary have left, before the next, so none of them has a
  // packet staged or being built. Their programs hold at least six payloads
  // in their rings, so a job is issued at every due, and each due served
  // with a null packet during the reset adds one owed packet.
  localparam int OWED_DUES_RATE  = 8192;
  localparam int OWED_DUES_SLOTS = 34;

  task automatic pkt_reset_owed_dues();
    int streams[$] = '{12, 13, 14, 15};
    int rates[STREAMS];
    int fall_index[STREAMS];
    int nulls_before[STREAMS];
    int inner_nulls[STREAMS];
    bit settled[STREAMS];
    int last;
    real fall_ns;
    note($sformatf("streams 12 to 15 at %0d, a packetizer reset of %0d slots after their packets of one boundary",
                   OWED_DUES_RATE, OWED_DUES_SLOTS));
    clean_restart();
    saturated_streams(streams);
    foreach (rates[s]) begin
      rates[s] = (s >= 12) ? OWED_DUES_RATE : 0;
    end
    aligned_rates(rates);
    wait_ns(8.0 * slot_ns);
    foreach (nulls_before[s]) begin
      nulls_before[s] = stream_nulls[s];
    end
    wait_ns(40.0 * slot_ns);
    foreach (settled[s]) begin
      settled[s] = stream_nulls[s] == nulls_before[s];
    end

    // Start after the last packet of a boundary has left the port
    last = stream_departures[15];
    while (stream_departures[15] == last) begin
      core_cycles(1);
    end
    wait_ns(1.25 * slot_ns);
    loss_count_start();
    foreach (fall_index[s]) begin
      fall_index[s] = stream_departures[s];
    end
    to_phase(random_range(0, 3));
    rst_pkt_n = 1'b0;
    fall_ns = $realtime;
    pkt_fall_ns = fall_ns;
    null_window_start_ns = fall_ns;
    base_invalidate(8.0 * eg_ns, 1'b0);
    foreach (boards[p]) begin
      if (boards[p] != null) begin
        boards[p].gap_allowance = 4;
      end
    end
    note($sformatf("packetizer reset of %0d slots", OWED_DUES_SLOTS));

    // Count the null packets decided well inside the reset
    wait_ns(2.0 * slot_ns);
    foreach (inner_nulls[s]) begin
      inner_nulls[s] = stream_nulls[s];
    end
    wait_ns(fall_ns + real'(OWED_DUES_SLOTS) * slot_ns - $realtime);
    rst_pkt_n = 1'b1;
    foreach (inner_nulls[s]) begin
      inner_nulls[s] = stream_nulls[s] - inner_nulls[s];
    end
    null_window_end_ns = $realtime + slot_ns;
    wait_ns(48.0 * slot_ns);
    wait_programs_served(20000.0);

    // Every owed packet is dropped, so a stream loses at least one packet
    // for each of those dues, and no more than the upper bound allows
    foreach (streams[i]) begin
      int s;
      s = streams[i];
      note($sformatf("several dues: stream %0d served %0d dues with null packets inside the reset and lost %0d packets",
                     s, inner_nulls[s], stream_losses[s]));
      if (inner_nulls[s] < 2) begin
        fail($sformatf("several dues: stream %0d served %0d dues with null packets well inside the reset, the case needs 2",
                       s, inner_nulls[s]));
      end
      if (stream_losses[s] < inner_nulls[s]) begin
        fail($sformatf("several dues: stream %0d lost %0d packets, but owes %0d for the dues served with null packets inside the reset",
                       s, stream_losses[s], inner_nulls[s]));
      end
    end
    void'(pkt_reset_losses(streams, fall_index, settled, "several dues"));
    clear_gap_allowances();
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
    stopped_stream(3);
    busy_stream_reset(1'b0);
    busy_stream_reset(1'b1);
    rates_after_egress_reset();
    leftover_beside_new();
    late_busy_egress();
    late_stopped_stream();
    late_two_busy_egress();
  endtask

  // Stream 0 at 40,000 carries programs 0 to 9 and streams 1 to 15 at 1,500
  // carry the other 38, every program with units of 1,500 to 5,000 bytes
  // waiting. Stream 0 is then stopped by a reset, and the others must go on
  // sending their programs' packets.
  localparam int STOPPED_RATE  = 40000;
  localparam int OTHER_RATE    = 1500;
  localparam int STOPPED_SLOTS = 150;
  localparam int SLOWED_RATE   = 400;

  // Rates of stream 0 after an egress reset that leaves jobs of it without
  // dues, its next due then about 455, 65,536, 32 and 8 boundaries away
  localparam int LEFTOVER_RATES [4] = '{144, 1, 2048, 8192};
  localparam int LOWERED_RATE = 144;

  // Streams 1 to 15 at this rate first fall due 66 boundaries after an
  // egress reset, later than the 63 slots in which the packetizer takes
  // every job left in its queue, so none of their dues may then get a null
  // packet.
  localparam int LEFTOVER_OTHER_RATE = 1000;

  task automatic stopped_stream_setup(ref int rates[STREAMS]);
    int programs[$];
    program_context contexts[$];
    program_board board;
    for (int p = 0; p < 48; p++) begin
      unit_min[p] = 1500;
      unit_max[p] = 5000;
      unit_budget[p] = -1;
      board = start_program(p, (p < 10) ? 0 : 1 + (p - 10) % 15, 1'b0);
      sending[p] = 1'b0;
      programs.push_back(p);
      contexts.push_back(board.settings);
    end

    // Send data only once the new contexts hold, or the old stream picks
    // it. Stop the streams first, so that the replies find free slots.
    uniform_rates(0, 1'b1);
    write_contexts(programs, contexts);
    wait_config_idle();
    foreach (programs[i]) begin
      sending[programs[i]] = 1'b1;
    end
    foreach (rates[s]) begin
      rates[s] = (s == 0) ? STOPPED_RATE : OTHER_RATE;
    end
    set_rates(rates, 1'b1);
    wait_ns(60.0 * slot_ns);
  endtask

  // Count the packets of streams 1 to 15 over the window. Every due must be
  // served, and each stream may send null_limit null packets: a due of the
  // first slots after the reset can be decided before its own job is staged,
  // because that job waits behind the jobs that the reset left in the
  // queue, one packet a slot. Every later due finds its job staged three
  // slots after its boundary, since the programs always have data.
  task automatic stopped_stream_served(int rates[STREAMS], string what, int null_limit);
    int expected;
    int served;
    int packets;
    int nulls;
    measure(STOPPED_SLOTS);
    packets = 0;
    nulls = 0;
    for (int s = 1; s < STREAMS; s++) begin
      served = measure_program[s] + measure_null[s];
      expected = (rates[s] * STOPPED_SLOTS) / RATE_ONE;
      packets += measure_program[s];
      nulls += measure_null[s];
      if (served < expected - 1) begin
        fail($sformatf("stream %0d: %0d dues served in %0d slots after %s, its rate gives %0d",
                       s, served, STOPPED_SLOTS, what, expected));
      end
      if (measure_null[s] > null_limit) begin
        fail($sformatf("stream %0d: %0d null packets in %0d slots after %s, with programs ready",
                       s, measure_null[s], STOPPED_SLOTS, what));
      end
    end
    note($sformatf("streams 1 to 15: %0d program and %0d null packets in %0d slots after %s",
                   packets, nulls, STOPPED_SLOTS, what));
  endtask

  // Packets of a stream at rate 0 whose staging is full may be dropped, and
  // their programs' continuity counters then show the gap. The drops can
  // follow packets that left whole, so they stay allowed to the end.
  function automatic void stopped_stream_losses();
    for (int p = 0; p < 10; p++) begin
      boards[p].lossy = 1'b1;
    end
  endfunction

  // An egress reset of 32 cycles, after which the rates are written again
  // with stream 0 at busy_rate
  task automatic stopped_stream_egress(int rates[STREAMS], int busy_rate, int null_limit);
    config_packet last;
    int after[STREAMS];
    string what;
    wait_config_idle();
    to_phase(random_range(0, 3));
    rst_eg_n = 1'b0;
    spare_losses = 1;
    stopped_stream_losses();
    if (busy_rate == 0) begin
      what = "the egress reset";
      note("egress reset of 32 cycles, stream 0 left at rate 0");
    end else begin
      what = $sformatf("the egress reset, stream 0 at %0d", busy_rate);
      note($sformatf("egress reset of 32 cycles, stream 0 at %0d after it", busy_rate));
    end
    #(32 * period_ns);
    after = rates;
    after[0] = busy_rate;
    release_egress(after, last);
    wait_reply(last);
    stopped_stream_served(after, what, null_limit);
    spare_losses = 0;
  endtask

  // An egress reset after which stream 0 gets its rate back, then RATE
  // lowers it while its jobs that lost their dues to the reset may still
  // wait for its staging buffers. A due of another stream just after the
  // RATE can find its job behind those, so one null packet a stream is
  // allowed there.
  task automatic stopped_stream_lowered(int rates[STREAMS], int low_rate);
    int lowered[STREAMS];
    stopped_stream_egress(rates, rates[0], 0);
    note($sformatf("RATE %0d on stream 0", low_rate));
    set_rate(0, low_rate);
    lowered = rates;
    lowered[0] = low_rate;
    stopped_stream_served(lowered, $sformatf("RATE %0d on stream 0", low_rate), 1);
  endtask

  // A packetizer reset of 3 to 12 slots, during which RATE stops stream 0 or
  // slows it to a rate whose next due is far away
  task automatic stopped_stream_packetizer(int rates[STREAMS], int slow_rate);
    config_packet packet;
    int sum;
    int slots;
    real start;
    wait_config_idle();
    slots = random_range(3, 12);
    to_phase(random_range(0, 3));
    rst_pkt_n = 1'b0;
    start = $realtime;
    pkt_fall_ns = start;
    base_invalidate(8.0 * eg_ns, 1'b0);
    foreach (boards[p]) begin
      if (boards[p] != null) begin
        boards[p].gap_allowance = 4;
      end
    end
    stopped_stream_losses();
    note($sformatf("packetizer reset of %0d slots, RATE %0d on stream 0 during it", slots, slow_rate));
    core_cycles(8);
    packet = rate_packet(0, slow_rate, sum);
    queue_config(packet);
    while (packet.last_beat_cycle < 0) begin
      core_cycles(1);
    end
    wait_ns(start + real'(slots) * slot_ns - $realtime);
    rst_pkt_n = 1'b1;
    rates[0] = slow_rate;
    wait_ns(2.0 * slot_ns);
    stopped_stream_served(rates, "the packetizer reset", 1);
    wait_reply(packet);
  endtask

  // Each reset comes while stream 0 runs, and its rate comes back after
  // the window. The packetizer resets are run again with stream 0 slowed to
  // SLOWED_RATE instead of stopped. Then the other streams slow down and the
  // egress resets are run again with stream 0 at each of LEFTOVER_RATES, and
  // once at its own rate before RATE lowers it.
  task automatic stopped_stream(int trials);
    int rates[STREAMS];
    note("stream 0 stopped by a reset while it holds the packetizer");
    stopped_stream_setup(rates);
    for (int trial = 0; trial < trials; trial++) begin
      stopped_stream_egress(rates, 0, 1);
      set_rate(0, STOPPED_RATE);
      wait_ns(40.0 * slot_ns);
    end
    for (int trial = 0; trial < 2 * trials; trial++) begin
      stopped_stream_packetizer(rates, (trial < trials) ? 0 : SLOWED_RATE);
      set_rate(0, STOPPED_RATE);
      wait_ns(40.0 * slot_ns);
      clear_gap_allowances();
    end

    // Leftover jobs of stream 0 after an egress reset
    note($sformatf("streams 1 to 15 at %0d, stream 0 at %0d", LEFTOVER_OTHER_RATE, rates[0]));
    for (int s = 1; s < STREAMS; s++) begin
      rates[s] = LEFTOVER_OTHER_RATE;
    end
    set_rates(rates, 1'b1);
    wait_ns(60.0 * slot_ns);
    foreach (LEFTOVER_RATES[i]) begin
      stopped_stream_egress(rates, LEFTOVER_RATES[i], 0);
      set_rate(0, STOPPED_RATE);
      wait_ns(40.0 * slot_ns);
    end
    stopped_stream_lowered(rates, LOWERED_RATE);
  endtask

  // One busy stream among fifteen slow ones, all sixteen rates in one
  // packet so that the slow streams fall due at the same boundaries. The busy
  // stream has fewer programs than its rate needs, so it gets null packets.
  localparam int BUSY_SLOTS          = 300;
  localparam int BUSY_EGRESS_STREAM  = 8;
  localparam int BUSY_EGRESS_RATE    = 49538;
  localparam int SLOW_EGRESS_RATE    = 457;
  localparam int BUSY_PACKET_STREAM  = 6;
  localparam int BUSY_PACKET_RATE    = 48982;
  localparam int SLOW_PACKET_RATE    = 397;

  // Dues of the slow streams after a reset of the egress or the packetizer
  // must all carry program packets. The slow streams must lose no packet
  // beyond what the reset itself takes, and the busy stream no more than it
  // owes.
  task automatic busy_stream_reset(bit packetizer);
    int rates[STREAMS];
    int fall_index[STREAMS];
    int busy;
    int slow_rate;
    int slow_streams[$];
    int busy_streams[$];
    int departures[STREAMS];
    int nulls[STREAMS];
    bit settled[STREAMS];
    int owed;
    int spare;
    int slow_nulls;
    int slow_lost;
    int last_slow;
    real fall_ns;
    real rise_ns;
    config_packet packet;
    busy = packetizer ? BUSY_PACKET_STREAM : BUSY_EGRESS_STREAM;
    slow_rate = packetizer ? SLOW_PACKET_RATE : SLOW_EGRESS_RATE;
    foreach (rates[s]) begin
      rates[s] = (s == busy) ? (packetizer ? BUSY_PACKET_RATE : BUSY_EGRESS_RATE) : slow_rate;
      if (s != busy) begin
        slow_streams.push_back(s);
      end
    end
    busy_streams.push_back(busy);
    note($sformatf("stream %0d at %0d and fifteen at %0d, then %s", busy, rates[busy], slow_rate,
                   packetizer ? "a packetizer reset" : "an egress reset"));
    saturated_programs();
    aligned_rates(rates);
    foreach (nulls[s]) begin
      nulls[s] = stream_nulls[s];
    end
    wait_ns(real'(BUSY_SLOTS) * slot_ns);
    if (packetizer) begin

      // Start the reset 40 slots after a slow due, so that none falls in it
      last_slow = stream_departures[slow_streams[0]];
      while (stream_departures[slow_streams[0]] == last_slow) begin
        core_cycles(4);
      end
      wait_ns(40.0 * slot_ns);
    end
    wait_config_idle();
    loss_count_start();
    foreach (fall_index[s]) begin
      fall_index[s] = stream_departures[s];
    end
    foreach (settled[s]) begin
      settled[s] = stream_nulls[s] == nulls[s];
    end
    if (packetizer) begin
      pkt_reset_slots(3, 12, fall_ns, rise_ns);
    end else begin
      to_phase(random_range(0, 3));
      rst_eg_n = 1'b0;
      spare_losses = 1;
      note("egress reset of 32 cycles, the sixteen rates written again");
      #(32 * period_ns);
      release_egress(rates, packet, 1'b1);
      wait_reply(packet);
      rise_ns = $realtime;
    end
    foreach (departures[s]) begin
      departures[s] = stream_departures[s];
      nulls[s] = stream_nulls[s];
    end

    // Two dues of every slow stream after the reset, served one a slot
    wait_ns((2.0 * real'(RATE_ONE) / real'(slow_rate) + 24.0) * slot_ns);
    spare_losses = 0;
    slow_nulls = 0;
    slow_lost = 0;
    foreach (slow_streams[i]) begin
      int s;
      s = slow_streams[i];
      slow_nulls += stream_nulls[s] - nulls[s];
      slow_lost += stream_losses[s];
      if (stream_departures[s] - departures[s] < 2) begin
        fail($sformatf("stream %0d: %0d dues served after the reset, its rate gives 2", s,
                       stream_departures[s] - departures[s]));
      end
      if (stream_nulls[s] > nulls[s]) begin
        fail($sformatf("stream %0d: %0d null packets after the reset while its programs have data, the last %0.0f slots after it",
                       s, stream_nulls[s] - nulls[s], (last_null_ns[s] - rise_ns) / slot_ns));
      end
    end
    note($sformatf("slow streams: %0d null packets and %0d packets lost after the reset", slow_nulls, slow_lost));
    if (packetizer) begin
      void'(pkt_reset_losses(slow_streams, fall_index, settled, "slow streams"));
      void'(pkt_reset_losses(busy_streams, fall_index, settled, "busy stream"));
    end else begin

      // A stream owes at most one packet for each due that can have waited
      // at the reset, and its last loss is the packet of the due as many
      // dues after the rates. Only the packet cut at the port and the one
      // read for the next slot are lost besides.
      spare = 2;
      foreach (rates[s]) begin
        owed = dues_within(rates[s], DUE_WAIT_SLOTS);
        if (stream_losses[s] > owed) begin
          spare -= stream_losses[s] - owed;
        end
        if (stream_losses[s] > 0) begin
          note($sformatf("stream %0d: %0d packets lost, at most %0d owed, the last before departure %0d after the rates",
                         s, stream_losses[s], owed, loss_latest_index[s] - departures[s]));
        end
        if (loss_latest_index[s] > departures[s] + owed + 1) begin
          fail($sformatf("stream %0d lost a packet after its departure %0d from the rates, at most %0d allowed", s,
                         loss_latest_index[s] - departures[s], owed + 1));
        end
      end
      if (spare < 0) begin
        fail($sformatf("%0d packets lost to the egress reset beyond those owed, at most 2 allowed", 2 - spare));
      end
    end
    clear_gap_allowances();
  endtask

  // RATE commands after an egress reset that leaves a busy stream at rate 0:
  // RATE on stream 6 every two slots, alternating between two values, must
  // not hold the jobs of the other streams behind a leftover of stream 13
  localparam int HELD_STREAM      = 13;
  localparam int HELD_RATE        = 40000;
  localparam int HELD_OTHER_RATE  = 1000;
  localparam int HELD_RATE_STREAM = 6;
  localparam int HELD_SLOTS       = 150;

  // The other streams fall due together 66 and 132 boundaries after their
  // rates, so the reset comes after their first dues have been served, and
  // no due of theirs is open for it to clear.
  localparam int HELD_WARM_SLOTS  = 96;

  task automatic rates_after_egress_reset();
    int rates[STREAMS];
    int others[$];
    int programs[$];
    int seen[PROGRAMS];
    int at_reset[PROGRAMS];
    int nulls;
    int lost;
    logic [63:0] status;
    program_context contexts[$];
    program_board board;
    config_packet packet;
    config_packet commands[$];
    real start;
    bit waiting;
    note($sformatf("stream %0d at %0d, RATE commands on stream %0d after an egress reset", HELD_STREAM, HELD_RATE,
                   HELD_RATE_STREAM));
    core_restart();
    foreach (rates[s]) begin
      rates[s] = (s == HELD_STREAM) ? HELD_RATE : HELD_OTHER_RATE;
      if (s != HELD_STREAM) begin
        others.push_back(s);
      end
    end
    for (int p = 0; p < PROGRAM_COUNT; p++) begin
      unit_min[p] = 1500;
      unit_max[p] = 5000;
      unit_budget[p] = -1;
      board = start_program(p, (p < 10) ? HELD_STREAM : others[(p - 10) % others.size()], 1'b0);
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();
    aligned_rates(rates);
    wait_ns(real'(HELD_WARM_SLOTS) * slot_ns);

    // Egress reset, and stream 13 left at 0
    wait_config_idle();
    loss_count_start();
    foreach (at_reset[p]) begin
      at_reset[p] = (boards[p] != null) ? boards[p].packets : 0;
    end
    to_phase(random_range(0, 3));
    rst_eg_n = 1'b0;
    spare_losses = 1;
    note($sformatf("egress reset of 32 cycles, stream %0d left at rate 0", HELD_STREAM));
    #(32 * period_ns);
    rates[HELD_STREAM] = 0;
    release_egress(rates, packet, 1'b1);

    // RATE on stream 6 every two slots from the release through the window
    measure_done = 1'b0;
    measure_request = HELD_SLOTS;
    for (int i = 0; !measure_done; i++) begin
      packet = new_config();
      add_command(packet, OP_RATE, HELD_RATE_STREAM, 64'(HELD_OTHER_RATE + i % 2));
      packet.lifts_transport_ban = 1'b1;
      queue_config(packet);
      commands.push_back(packet);
      wait_ns(2.0 * slot_ns);
    end
    spare_losses = 0;
    nulls = 0;
    foreach (others[i]) begin
      int s;
      int expected;
      s = others[i];
      expected = (HELD_OTHER_RATE * HELD_SLOTS) / RATE_ONE;
      nulls += measure_null[s];
      if (measure_program[s] + measure_null[s] < expected - 1) begin
        fail($sformatf("stream %0d: %0d dues served in %0d slots after the egress reset, its rate gives %0d", s,
                       measure_program[s] + measure_null[s], HELD_SLOTS, expected));
      end
      if (measure_null[s] > 0) begin
        fail($sformatf("stream %0d: %0d null packets in %0d slots after the egress reset, with programs ready", s,
                       measure_null[s], HELD_SLOTS));
      end
    end
    wait_config_idle();
    note($sformatf("%0d RATE commands on stream %0d answered", commands.size(), HELD_RATE_STREAM));

    // Every program of the other streams that sent in the window sends once
    // more, so that each loss shows as a gap. Equal keys always pick the
    // lowest program of a stream, so the others may send nothing.
    foreach (seen[p]) begin
      seen[p] = (boards[p] != null) ? boards[p].packets : 0;
    end
    start = $realtime;
    do begin
      core_cycles(16);
      waiting = 1'b0;
      for (int p = 10; p < PROGRAM_COUNT; p++) begin
        if (seen[p] > at_reset[p] && boards[p].packets == seen[p]) begin
          waiting = 1'b1;
        end
      end
    end while (waiting && $realtime - start < 20000.0);
    for (int p = 10; p < PROGRAM_COUNT; p++) begin
      if (seen[p] > at_reset[p] && boards[p].packets == seen[p]) begin
        fail($sformatf("program %0d on stream %0d sent nothing in 20 us after the window", p,
                       boards[p].settings.stream));
      end
    end

    // Only the packet cut at the port and the one read for the next slot may be lost
    lost = 0;
    foreach (others[i]) begin
      lost += stream_losses[others[i]];
    end
    if (lost > 2) begin
      fail($sformatf("streams other than %0d lost %0d packets to the egress reset, at most 2 allowed", HELD_STREAM,
                     lost));
    end
    read_status(status);
    note($sformatf("other streams: %0d null packets in %0d slots, %0d packets lost, %0d underruns counted", nulls,
                   HELD_SLOTS, lost, status[31:16]));
    if (status[31:16] != 16'd0) begin
      fail($sformatf("%0d underruns counted while stream %0d is stopped", status[31:16], HELD_STREAM));
    end
  endtask

  // A leftover beside streams started after an egress reset. Stream 15 at
  // 49,152 carries programs 0 to 15, and streams 0 to 14 stand at rate 0
  // with the data of the other programs waiting, so they have no job and
  // owe nothing. The egress reset clears dues of stream 15, which then owes
  // packets and stays at rate 0, so its staged packets stay. Streams 0 to
  // 14 start at 4,000 and must serve every due with a program packet and
  // lose nothing, whatever stream 15 owes.
  localparam int LEFTOVER_BUSY_STREAM = 15;
  localparam int LEFTOVER_BUSY_RATE   = 49152;
  localparam int LEFTOVER_NEW_RATE    = 4000;
  localparam int LEFTOVER_NEW_SLOTS   = 150;

  task automatic leftover_beside_new();
    int rates[STREAMS];
    int programs[$];
    int seen[PROGRAMS];
    int at_reset[PROGRAMS];
    int expected;
    int nulls;
    int lost;
    program_context contexts[$];
    program_board board;
    config_packet packet;
    real start;
    bit waiting;
    note($sformatf("stream %0d at %0d, then an egress reset after which only streams 0 to 14 run, at %0d",
                   LEFTOVER_BUSY_STREAM, LEFTOVER_BUSY_RATE, LEFTOVER_NEW_RATE));
    clean_restart();
    for (int p = 0; p < PROGRAM_COUNT; p++) begin
      unit_min[p] = 1500;
      unit_max[p] = 5000;
      unit_budget[p] = -1;
      board = start_program(p, (p < 16) ? LEFTOVER_BUSY_STREAM : (p - 16) % 15, 1'b0);
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();
    foreach (rates[s]) begin
      rates[s] = (s == LEFTOVER_BUSY_STREAM) ? LEFTOVER_BUSY_RATE : 0;
    end
    set_rates(rates, 1'b1);
    wait_ns(60.0 * slot_ns);

    // Egress reset, stream 15 left at 0
    wait_config_idle();
    loss_count_start();
    foreach (at_reset[p]) begin
      at_reset[p] = (boards[p] != null) ? boards[p].packets : 0;
    end
    to_phase(random_range(0, 3));
    rst_eg_n = 1'b0;
    spare_losses = 1;
    note($sformatf("egress reset of 32 cycles, stream %0d left at rate 0", LEFTOVER_BUSY_STREAM));
    #(32 * period_ns);
    foreach (rates[s]) begin
      rates[s] = (s == LEFTOVER_BUSY_STREAM) ? 0 : LEFTOVER_NEW_RATE;
    end
    release_egress(rates, packet, 1'b1);
    wait_reply(packet);
    measure(LEFTOVER_NEW_SLOTS);
    spare_losses = 0;

    // Every due of the new streams carries a program packet
    nulls = 0;
    expected = (LEFTOVER_NEW_RATE * LEFTOVER_NEW_SLOTS) / RATE_ONE;
    for (int s = 0; s < STREAMS; s++) begin
      if (s == LEFTOVER_BUSY_STREAM) begin
        continue;
      end
      nulls += measure_null[s];
      if (measure_program[s] + measure_null[s] < expected - 1) begin
        fail($sformatf("stream %0d: %0d dues served in %0d slots after the egress reset, its rate gives %0d", s,
                       measure_program[s] + measure_null[s], LEFTOVER_NEW_SLOTS, expected));
      end
      if (measure_null[s] > 0) begin
        fail($sformatf("stream %0d: %0d null packets in %0d slots after the egress reset, with programs ready and nothing owed",
                       s, measure_null[s], LEFTOVER_NEW_SLOTS));
      end
    end

    // Every program of the new streams sends once more, so that each loss
    // shows as a gap
    foreach (seen[p]) begin
      seen[p] = (boards[p] != null) ? boards[p].packets : 0;
    end
    start = $realtime;
    do begin
      core_cycles(16);
      waiting = 1'b0;
      for (int p = 16; p < PROGRAM_COUNT; p++) begin
        if (seen[p] > at_reset[p] && boards[p].packets == seen[p]) begin
          waiting = 1'b1;
        end
      end
    end while (waiting && $realtime - start < 20000.0);
    lost = 0;
    for (int s = 0; s < STREAMS; s++) begin
      if (s != LEFTOVER_BUSY_STREAM) begin
        lost += stream_losses[s];
      end
    end
    note($sformatf("streams 0 to 14: %0d null packets in %0d slots and %0d packets lost; stream %0d lost %0d",
                   nulls, LEFTOVER_NEW_SLOTS, lost, LEFTOVER_BUSY_STREAM, stream_losses[LEFTOVER_BUSY_STREAM]));
    if (lost > 0) begin
      fail($sformatf("streams 0 to 14 lost %0d packets, which owe none", lost));
    end
    clear_gap_allowances();
  endtask

  // Streams that a reset leaves late for their dues
  task automatic run_late_streams();
    late_busy_egress();
    late_busy_packetizer();
    late_stopped_stream();
  endtask

  task automatic run_late_dues();
    late_two_busy_egress();
    lost_job_packetizer();
  endtask

  // A busy stream among fifteen slow ones that fall due together, as in
  // busy_stream_reset, but with the busy stream's programs keeping up with
  // its rate, so that a reset can leave it late while the slow streams fall
  // due together again.
  localparam int LATE_BUSY_EGRESS_STREAM = 15;
  localparam int LATE_BUSY_EGRESS_RATE   = 45864;
  localparam int LATE_SLOW_EGRESS_RATE   = 552;
  localparam int LATE_BUSY_PACKET_STREAM = 8;
  localparam int LATE_BUSY_PACKET_RATE   = 48272;
  localparam int LATE_SLOW_PACKET_RATE   = 514;

  // Slow dues before the reset, the reset's start after a slow boundary in
  // slots, and the clk_core cycles from the egress release to the rates
  localparam int LATE_WARM_DUES     = 3;
  localparam int LATE_EGRESS_START  = 3;
  localparam int LATE_RATE_DELAY    = 14;
  localparam int LATE_PACKET_START  = 48;
  localparam int LATE_PACKET_CYCLES = 528;

  // Boundaries from the first that adds a rate to its n-th carry
  function automatic longint carry_boundary(int rate, int n);
    return (longint'(n) * RATE_ONE + rate - 1) / rate;
  endfunction

  // Wait for the given due of a stream whose accumulator counts from zero,
  // and return the clk_core edge of that due's boundary and of the next one.
  // The due must leave in slot n + 3, which holds for the first stream of a
  // boundary when the dues before it leave in time.
  task automatic after_due(int stream, int rate, int from, int due, output longint boundary,
                           output longint next);
    while (stream_departures[stream] < from + due) begin
      core_cycles(1);
      #(drive_delay_ns);
    end
    boundary = core_cycle - 1 - PORT_LAG_EDGES - DUE_LAG_EDGES;
    next = boundary + (carry_boundary(rate, due + 1) - carry_boundary(rate, due)) * SLOT_EDGES;
  endtask

  task automatic to_edge(longint target);
    do begin
      @(posedge clk_core);
    end while (core_cycle < target);
    #(drive_delay_ns);
  endtask

  // Slow streams after a reset that leaves the busy stream late. Each due of
  // a slow stream that no packet left by the reset answers must carry its
  // program's packet, since its data waits. A packet that the egress reset
  // left in staging leaves in a free slot before the stream's first due,
  // and the packet owed for it is then that due's, so such a stream may
  // serve that one due with a null packet.
  function automatic void late_slow_dues(int slow_streams[$], int departures[STREAMS], int nulls[STREAMS],
                                         int early[STREAMS], real rise_ns, string what);
    int slow_nulls;
    int slow_lost;
    slow_nulls = 0;
    slow_lost = 0;
    foreach (slow_streams[i]) begin
      int s;
      s = slow_streams[i];
      slow_nulls += stream_nulls[s] - nulls[s];
      slow_lost += stream_losses[s];
      if (stream_departures[s] - departures[s] - early[s] < 2) begin
        fail($sformatf("%s: stream %0d served %0d dues after the reset, its rate gives 2", what, s,
                       stream_departures[s] - departures[s] - early[s]));
      end
      if (stream_nulls[s] - nulls[s] > early[s]) begin
        fail($sformatf("%s: stream %0d served %0d dues with null packets after the reset while its programs have data, the last %0.0f slots after it",
                       what, s, stream_nulls[s] - nulls[s], (last_null_ns[s] - rise_ns) / slot_ns));
      end
    end
    note($sformatf("%s: slow streams sent %0d null packets and lost %0d packets after the reset", what,
                   slow_nulls, slow_lost));
  endfunction

  // Egress reset three slots after a boundary at which the slow streams fell
  // due, while the packetizer builds their packets. The rates are written
  // again 14 clk_core cycles after the release.
  task automatic late_busy_egress();
    int rates[STREAMS];
    int slow_streams[$];
    int departures[STREAMS];
    int nulls[STREAMS];
    int early[STREAMS];
    int from;
    longint boundary;
    longint next;
    real rise_ns;
    config_packet packet;
    foreach (rates[s]) begin
      rates[s] = (s == LATE_BUSY_EGRESS_STREAM) ? LATE_BUSY_EGRESS_RATE : LATE_SLOW_EGRESS_RATE;
      if (s != LATE_BUSY_EGRESS_STREAM) begin
        slow_streams.push_back(s);
      end
    end
    note($sformatf("stream %0d at %0d with programs that keep up, fifteen at %0d, then an egress reset",
                   LATE_BUSY_EGRESS_STREAM, LATE_BUSY_EGRESS_RATE, LATE_SLOW_EGRESS_RATE));
    saturated_programs();
    aligned_rates(rates);
    from = stream_departures[0];

    // Reset from three slots after the next slow boundary
    after_due(0, LATE_SLOW_EGRESS_RATE, from, LATE_WARM_DUES, boundary, next);
    foreach (nulls[s]) begin
      nulls[s] = stream_nulls[s];
    end
    to_edge(next + LATE_EGRESS_START * SLOT_EDGES);
    loss_count_start();
    rst_eg_n = 1'b0;
    spare_losses = 1;
    note($sformatf("egress reset of 32 cycles %0d slots after the slow boundary, the rates %0d cycles after it",
                   LATE_EGRESS_START, LATE_RATE_DELAY));
    foreach (slow_streams[i]) begin
      if (stream_nulls[slow_streams[i]] != nulls[slow_streams[i]]) begin
        fail($sformatf("stream %0d: null packet before the reset", slow_streams[i]));
      end
    end
    #(32 * period_ns);

    // Write the rates in one packet, 14 cycles after the release
    block_rates.clear();
    packet = rates_packet(rates);
    packet.exclusive = 1'b1;
    packet.not_before = 64'h7FFF_FFFF_FFFF_FFFF;
    queue_config(packet);
    transport_forbidden = 1'b1;
    rst_eg_n = 1'b1;
    at_divided_release(4, packet);
    packet.not_before += LATE_RATE_DELAY;
    wait_reply(packet);
    rise_ns = $realtime;
    foreach (departures[s]) begin
      departures[s] = stream_departures[s];
      nulls[s] = stream_nulls[s];
    end

    // Packets left in staging leave before the first slow due
    wait_ns((real'(RATE_ONE) / real'(LATE_SLOW_EGRESS_RATE) - 4.0) * slot_ns);
    foreach (early[s]) begin
      early[s] = stream_departures[s] - departures[s];
    end

    // Two dues of every slow stream
    wait_ns((real'(RATE_ONE) / real'(LATE_SLOW_EGRESS_RATE) + 28.0) * slot_ns);
    spare_losses = 0;
    late_slow_dues(slow_streams, departures, nulls, early, rise_ns, "late busy stream");

    egress_reset_losses(rates, departures, "late busy stream");
    clear_gap_allowances();
  endtask

  // Losses of an egress reset, as busy_stream_reset counts them
  function automatic void egress_reset_losses(int rates[STREAMS], int departures[STREAMS], string what);
    int owed;
    int spare;
    spare = 2;
    foreach (rates[s]) begin
      owed = dues_within(rates[s], DUE_WAIT_SLOTS);
      if (stream_losses[s] > owed) begin
        spare -= stream_losses[s] - owed;
      end
      if (stream_losses[s] > 0) begin
        note($sformatf("%s: stream %0d lost %0d packets, at most %0d owed, the last before departure %0d after the rates",
                       what, s, stream_losses[s], owed, loss_latest_index[s] - departures[s]));
      end
      if (loss_latest_index[s] > departures[s] + owed + 1) begin
        fail($sformatf("%s: stream %0d lost a packet after its departure %0d from the rates, at most %0d allowed",
                       what, s, loss_latest_index[s] - departures[s], owed + 1));
      end
    end
    if (spare < 0) begin
      fail($sformatf("%s: %0d packets lost to the egress reset beyond those owed, at most 2 allowed",
                     what, 2 - spare));
    end
  endfunction

  // Packetizer reset of 528 clk_core cycles, 48 slots after a boundary at
  // which the slow streams fell due, so that no slow stream has a due,
  // a staged packet or an owed packet in it. Every later due of the slow
  // streams must carry its program's packet.
  task automatic late_busy_packetizer();
    int rates[STREAMS];
    int slow_streams[$];
    int busy_streams[$];
    int fall_index[STREAMS];
    int departures[STREAMS];
    int nulls[STREAMS];
    int early[STREAMS];
    bit settled[STREAMS];
    int from;
    longint boundary;
    longint next;
    real rise_ns;
    foreach (rates[s]) begin
      rates[s] = (s == LATE_BUSY_PACKET_STREAM) ? LATE_BUSY_PACKET_RATE : LATE_SLOW_PACKET_RATE;
      if (s != LATE_BUSY_PACKET_STREAM) begin
        slow_streams.push_back(s);
      end
      early[s] = 0;
      settled[s] = 1'b0;
    end
    busy_streams.push_back(LATE_BUSY_PACKET_STREAM);
    note($sformatf("stream %0d at %0d with programs that keep up, fifteen at %0d, then a packetizer reset",
                   LATE_BUSY_PACKET_STREAM, LATE_BUSY_PACKET_RATE, LATE_SLOW_PACKET_RATE));
    saturated_programs();
    aligned_rates(rates);
    from = stream_departures[0];
    after_due(0, LATE_SLOW_PACKET_RATE, from, LATE_WARM_DUES - 1, boundary, next);
    to_edge(boundary + LATE_PACKET_START * SLOT_EDGES);
    loss_count_start();
    foreach (fall_index[s]) begin
      fall_index[s] = stream_departures[s];
      nulls[s] = stream_nulls[s];
    end
    rst_pkt_n = 1'b0;
    pkt_fall_ns = $realtime;
    null_window_start_ns = pkt_fall_ns;
    base_invalidate(8.0 * eg_ns, 1'b0);
    foreach (boards[p]) begin
      if (boards[p] != null) begin
        boards[p].gap_allowance = 4;
      end
    end
    note($sformatf("packetizer reset of %0d cycles %0d slots after the slow boundary", LATE_PACKET_CYCLES,
                   LATE_PACKET_START));
    #(LATE_PACKET_CYCLES * period_ns);
    rst_pkt_n = 1'b1;
    rise_ns = $realtime;
    null_window_end_ns = rise_ns + slot_ns;
    foreach (departures[s]) begin
      departures[s] = stream_departures[s];
      if (stream_nulls[s] != nulls[s] && s != LATE_BUSY_PACKET_STREAM) begin
        fail($sformatf("late busy stream: stream %0d served a due with a null packet during the reset", s));
      end
    end

    // Two dues of every slow stream after the reset
    wait_ns((2.0 * real'(RATE_ONE) / real'(LATE_SLOW_PACKET_RATE) - real'(LATE_PACKET_START) + 16.0) * slot_ns);
    late_slow_dues(slow_streams, departures, nulls, early, rise_ns, "late busy stream");
    void'(pkt_reset_losses(slow_streams, fall_index, settled, "late busy stream, slow streams"));
    void'(pkt_reset_losses(busy_streams, fall_index, settled, "late busy stream"));
    clear_gap_allowances();
  endtask

  // Packetizer resets during which RATE stops stream 13, whose programs 0 to
  // 9 keep up with 40,000. The stream must lose no more than its staged
  // packets, the packet being built and one for each due served with a null
  // packet in the reset, though no due is left to send its late packets.
  localparam int STOPPED_LATE_STREAM = 13;
  localparam int STOPPED_LATE_RATE   = 40000;
  localparam int STOPPED_LATE_OTHER  = 1000;
  localparam int STOPPED_LATE_TRIALS = 8;
  localparam int STOPPED_LATE_SLOTS  = 300;
  localparam int STOPPED_LATE_AFTER  = 60;

  // Slots after a boundary of the other streams before their dues are served
  localparam int STOPPED_LATE_CLEAR  = 20;

  task automatic late_stopped_stream();
    int rates[STREAMS];
    int others[$];
    int streams[$];
    int programs[$];
    int fall_index[STREAMS];
    bit settled[STREAMS];
    int slots;
    int lead;
    int sum;
    int from;
    int due;
    longint first;
    longint boundary;
    real fall_ns;
    program_context contexts[$];
    program_board board;
    config_packet packet;
    foreach (rates[s]) begin
      rates[s] = (s == STOPPED_LATE_STREAM) ? STOPPED_LATE_RATE : STOPPED_LATE_OTHER;
      if (s != STOPPED_LATE_STREAM) begin
        others.push_back(s);
      end
      streams.push_back(s);
      settled[s] = 1'b0;
    end
    note($sformatf("stream %0d at %0d, stopped by RATE in %0d packetizer resets", STOPPED_LATE_STREAM,
                   STOPPED_LATE_RATE, STOPPED_LATE_TRIALS));
    core_restart();
    for (int p = 0; p < PROGRAM_COUNT; p++) begin
      unit_min[p] = 1500;
      unit_max[p] = 5000;
      unit_budget[p] = -1;
      board = start_program(p, (p < 10) ? STOPPED_LATE_STREAM : others[(p - 10) % others.size()], 1'b0);
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();
    aligned_rates(rates);
    from = stream_departures[0];
    after_due(0, STOPPED_LATE_OTHER, from, 1, first, boundary);
    due = 1;
    for (int trial = 0; trial < STOPPED_LATE_TRIALS; trial++) begin
      wait_config_idle();
      slots = random_range(3, 12);
      lead = random_range(0, 3);

      // Start once the other streams have sent the packets of their last
      // boundary, so that the egress decides the dues of stream 13 in the
      // reset and the reset ends before their next boundary
      do begin
        due++;
        boundary = first + (carry_boundary(STOPPED_LATE_OTHER, due) - carry_boundary(STOPPED_LATE_OTHER, 1)) *
                   SLOT_EDGES;
      end while (boundary + STOPPED_LATE_CLEAR * SLOT_EDGES < core_cycle + 2 * SLOT_EDGES);
      to_edge(boundary + (STOPPED_LATE_CLEAR + random_range(0, STOPPED_LATE_CLEAR)) * SLOT_EDGES +
              random_range(0, SLOT_EDGES - 1));
      loss_count_start();
      foreach (fall_index[s]) begin
        fall_index[s] = stream_departures[s];
      end
      rst_pkt_n = 1'b0;
      fall_ns = $realtime;
      pkt_fall_ns = fall_ns;
      null_window_start_ns = fall_ns;
      base_invalidate(8.0 * eg_ns, 1'b0);
      foreach (boards[p]) begin
        if (boards[p] != null) begin
          boards[p].gap_allowance = 4;
        end
      end
      note($sformatf("packetizer reset of %0d slots, RATE 0 on stream %0d %0d slots into it", slots,
                     STOPPED_LATE_STREAM, lead));
      wait_ns(real'(lead) * slot_ns);
      packet = rate_packet(STOPPED_LATE_STREAM, 0, sum);
      packet.lifts_transport_ban = 1'b1;
      queue_config(packet);
      wait_ns(fall_ns + real'(slots) * slot_ns - $realtime);
      rst_pkt_n = 1'b1;
      null_window_end_ns = $realtime + slot_ns;
      wait_reply(packet);
      wait_ns(real'(STOPPED_LATE_SLOTS) * slot_ns);

      // The rate comes back, so that each loss shows as a gap
      set_rate(STOPPED_LATE_STREAM, STOPPED_LATE_RATE);
      wait_ns(real'(STOPPED_LATE_AFTER) * slot_ns);
      void'(pkt_reset_losses(streams, fall_index, settled, $sformatf("stopped late stream, reset %0d", trial + 1)));
      clear_gap_allowances();
    end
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

  //--------------------------------------------------------------------------
  // Dues beside late streams

  // One program with data always waiting keeps up with this share of the link
  localparam int PROGRAM_RATE = 4088;

  function automatic int stream_programs(int stream);
    int count;
    count = 0;
    foreach (boards[p]) begin
      if (boards[p] != null && !boards[p].retired && boards[p].settings.enable &&
          int'(boards[p].settings.stream) == stream) begin
        count++;
      end
    end
    return count;
  endfunction

  // Streams behind their dues, for messages
  function automatic string behind_text(int behind[STREAMS], int stream);
    string text;
    text = "";
    foreach (behind[s]) begin
      if (s != stream && behind[s] > 0) begin
        text = {text, (text == "") ? "" : ", ", $sformatf("%0d (%0d)", s, behind[s])};
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  // Port edge of a stream's n-th due at or after an edge, or the last edge
  // given when it has fewer
  function automatic longint nth_due_edge(longint edges[$], int streams[$], int stream, longint from, int n,
                                          longint last_edge);
    int seen;
    seen = 0;
    foreach (edges[i]) begin
      if (streams[i] == stream && edges[i] >= from) begin
        seen++;
        if (seen == n) begin
          return edges[i];
        end
      end
    end
    return last_edge;
  endfunction

  // Judge the logged departures from first_edge to last_edge against the
  // dues of due_rate. Every due must leave in its own slot, and a free slot
  // may carry only a program packet of a stream that served an earlier due
  // with a null packet and has not yet sent that packet late. A packet left
  // in staging by an egress reset may also leave in a free slot up to
  // early_edge, and each such packet lets one later due go without. Besides
  // those and the dues up to excuse_edge, a stream serves at most
  // null_limit of its dues with null packets (no limit when negative).
  // behind holds the dues of each stream still to be caught up, before and
  // after. Returns the null packets at each stream's dues in due_nulls.
  function automatic void judge_dues(string what, string since, longint first_edge, longint last_edge,
                                     longint origin, int null_limit[STREAMS], longint excuse_edge[STREAMS],
                                     longint early_edge[STREAMS], ref int behind[STREAMS],
                                     output int due_nulls[STREAMS]);
    longint edges[$];
    int streams[$];
    longint boundaries[$];
    int due_at[longint];
    bit served[longint];
    int dues[STREAMS];
    int caught_up[STREAMS];
    int early[STREAMS];
    int spare[STREAMS];
    int missed[STREAMS];
    int stray[STREAMS];
    longint missed_edge[STREAMS];
    longint stray_edge[STREAMS];
    string missed_behind[STREAMS];
    string stray_behind[STREAMS];
    int wrong;
    int unserved;
    int free_nulls;
    longint port_edge;
    int s;
    foreach (dues[k]) begin
      dues[k] = 0;
      due_nulls[k] = 0;
      caught_up[k] = 0;
      early[k] = 0;
      spare[k] = 0;
      missed[k] = 0;
      stray[k] = 0;
    end
    wrong = 0;
    unserved = 0;
    free_nulls = 0;

    // Dues in the window
    due_edges(last_edge, edges, streams, boundaries);
    foreach (edges[i]) begin
      if (edges[i] >= first_edge) begin
        due_at[edges[i]] = streams[i];
      end
    end

    // Sort each departure into a due or a free slot
    foreach (departure_log_edge[i]) begin
      port_edge = departure_log_edge[i];
      s = departure_log_stream[i];
      if (port_edge < first_edge || port_edge > last_edge) begin
        continue;
      end
      if (due_at.exists(port_edge)) begin
        served[port_edge] = 1'b1;
        if (due_at[port_edge] != s) begin
          wrong++;
          if (wrong == 1) begin
            fail($sformatf("%s: stream %0d left at cycle %0d, %0d slots after %s, in the slot of a due of stream %0d",
                           what, s, port_edge, (port_edge - origin) / SLOT_EDGES, since, due_at[port_edge]));
          end
          continue;
        end
        dues[s]++;
        if (!departure_log_null[i]) begin
          continue;
        end
        due_nulls[s]++;
        behind[s]++;
        if (null_limit[s] < 0 || port_edge <= excuse_edge[s]) begin
          continue;
        end
        if (spare[s] > 0) begin
          spare[s]--;
          continue;
        end
        missed[s]++;
        if (missed[s] == null_limit[s] + 1) begin
          missed_edge[s] = port_edge;
          missed_behind[s] = behind_text(behind, s);
        end
      end else if (departure_log_null[i]) begin
        free_nulls++;
        if (free_nulls == 1) begin
          fail($sformatf("%s: stream %0d sent a null packet in a free slot at cycle %0d, %0d slots after %s",
                         what, s, port_edge, (port_edge - origin) / SLOT_EDGES, since));
        end
      end else if (port_edge <= early_edge[s]) begin
        early[s]++;
        spare[s]++;
      end else if (behind[s] > 0) begin
        behind[s]--;
        caught_up[s]++;
      end else begin
        stray[s]++;
        if (stray[s] == 1) begin
          stray_edge[s] = port_edge;
          stray_behind[s] = behind_text(behind, s);
        end
      end
    end

    // Dues that did not leave
    foreach (edges[i]) begin
      if (edges[i] >= first_edge && !served.exists(edges[i])) begin
        unserved++;
        if (unserved == 1) begin
          fail($sformatf("%s: the due of stream %0d at cycle %0d, %0d slots after %s, did not leave", what,
                         streams[i], edges[i], (edges[i] - origin) / SLOT_EDGES, since));
        end
      end
    end
    if (wrong + unserved + free_nulls > 1) begin
      fail($sformatf("%s: %0d departures in the slot of another stream's due, %0d dues not sent and %0d null packets in free slots",
                     what, wrong, unserved, free_nulls));
    end

    // Each stream's dues and free slots
    foreach (dues[k]) begin
      note($sformatf("%s: stream %0d at %0d with %0d programs served %0d dues, %0d with null packets, and sent %0d late packets and %0d left by the reset in free slots",
                     what, k, due_rate[k], stream_programs(k), dues[k], due_nulls[k], caught_up[k] + stray[k],
                     early[k]));
      if (null_limit[k] >= 0 && missed[k] > null_limit[k]) begin
        fail($sformatf("%s: stream %0d, whose programs keep up, served %0d of its dues with null packets after the losses that the reset table allows (%0d allowed) and sent %0d of its packets late in free slots; the first such due left %0d slots after %s, when streams %s were behind by that many dues",
                       what, k, missed[k], null_limit[k], caught_up[k], (missed_edge[k] - origin) / SLOT_EDGES,
                       since, missed_behind[k]));
      end
      if (stray[k] > 0) begin
        fail($sformatf("%s: stream %0d sent %0d of its packets in free slots while it was not late for a due already served; the first left %0d slots after %s, when streams %s were behind by that many dues",
                       what, k, stray[k], (stray_edge[k] - origin) / SLOT_EDGES, since, stray_behind[k]));
      end
    end
  endfunction

  // Null packets that a stream whose programs keep up may serve at its dues
  // after a reset: none when it served none before, otherwise as many as it
  // served in as many slots before. A stream with too few programs has its
  // own null packets and no limit.
  function automatic void keep_up_limits(int rates[STREAMS], int before_nulls[STREAMS], longint before_edges,
                                         longint after_edges, output int null_limit[STREAMS]);
    foreach (null_limit[s]) begin
      if (stream_programs(s) * PROGRAM_RATE < rates[s]) begin
        null_limit[s] = -1;
      end else begin
        null_limit[s] = int'((longint'(before_nulls[s]) * after_edges + before_edges - 1) / before_edges);
      end
    end
  endfunction

  // Streams 9 and 1 busy beside fourteen slow streams at a rate sum of
  // 63,527, so that 3% of slots are free. Stream 9 has fewer programs than
  // its rate needs, so it gets null packets of its own and is late at most
  // of its dues. The fourteen slow streams fall due together.
  localparam int TWO_BUSY_STREAM   = 9;
  localparam int TWO_BUSY_RATE     = 45423;
  localparam int TWO_SECOND_STREAM = 1;
  localparam int TWO_SECOND_RATE   = 12000;
  localparam int TWO_SLOW_RATE     = 436;

  // Slow due of stream 0 cut by the reset, the clk_core cycles from the
  // egress release to the rates, and the slots judged after the reset
  localparam int TWO_CUT_DUE       = 2;
  localparam int TWO_RATE_DELAY    = 13;
  localparam int TWO_AFTER_SLOTS   = 480;

  // Egress reset as stream 0's second slow due leaves, with the rates
  // written again just after it. Each due of a stream whose programs keep up
  // must then carry its program's packet, once its owed packets are paid,
  // as it did before the reset.
  task automatic late_two_busy_egress();
    int rates[STREAMS];
    int null_limit[STREAMS];
    int before_nulls[STREAMS];
    int after_nulls[STREAMS];
    int departures[STREAMS];
    int behind[STREAMS];
    longint excuse_edge[STREAMS];
    longint early_edge[STREAMS];
    longint edges[$];
    int streams[$];
    longint boundaries[$];
    longint start_edge;
    longint cut_edge;
    longint rise_edge;
    longint leftover_edge;
    config_packet packet;
    foreach (rates[s]) begin
      rates[s] = TWO_SLOW_RATE;
    end
    rates[TWO_BUSY_STREAM] = TWO_BUSY_RATE;
    rates[TWO_SECOND_STREAM] = TWO_SECOND_RATE;
    note($sformatf("stream %0d at %0d and stream %0d at %0d, fourteen at %0d, then an egress reset",
                   TWO_BUSY_STREAM, TWO_BUSY_RATE, TWO_SECOND_STREAM, TWO_SECOND_RATE, TWO_SLOW_RATE));
    saturated_programs();
    note($sformatf("stream %0d has %0d programs, %0d keep up with its rate", TWO_BUSY_STREAM,
                   stream_programs(TWO_BUSY_STREAM), (TWO_BUSY_RATE + PROGRAM_RATE - 1) / PROGRAM_RATE));

    // Log from the rates on
    foreach (due_rate[s]) begin
      due_rate[s] = rates[s];
    end
    departure_log_edge.delete();
    departure_log_stream.delete();
    departure_log_null.delete();
    departure_log_on = 1'b1;
    aligned_rates(rates);
    start_edge = core_cycle;
    core_cycles(2 * SLOT_EDGES);

    // Reset as stream 0's packet of the cut due starts on the port
    due_edges(core_cycle + 400 * SLOT_EDGES, edges, streams, boundaries);
    cut_edge = nth_due_edge(edges, streams, 0, start_edge, TWO_CUT_DUE, -1);
    foreach (early_edge[s]) begin
      early_edge[s] = nth_due_edge(edges, streams, s, start_edge, 1, -1);
      excuse_edge[s] = -1;
      null_limit[s] = -1;
      behind[s] = 0;
    end
    to_edge(cut_edge - PORT_LAG_EDGES);
    loss_count_start();
    rst_eg_n = 1'b0;
    spare_losses = 1;
    note($sformatf("egress reset of 32 cycles as stream 0's due %0d leaves, the rates %0d cycles after it",
                   TWO_CUT_DUE, TWO_RATE_DELAY));
    judge_dues("two busy streams, before the reset", "the rates", start_edge, cut_edge - SLOT_EDGES,
               start_edge, null_limit, excuse_edge, early_edge, behind, before_nulls);
    #(32 * period_ns);

    // Write the rates in one packet just after the release
    block_rates.clear();
    packet = rates_packet(rates);
    packet.exclusive = 1'b1;
    packet.not_before = 64'h7FFF_FFFF_FFFF_FFFF;
    queue_config(packet);
    transport_forbidden = 1'b1;
    rst_eg_n = 1'b1;
    rise_edge = core_cycle;
    leftover_edge = rise_edge + LEFTOVER_SLOTS * SLOT_EDGES;
    at_divided_release(4, packet);
    packet.not_before += TWO_RATE_DELAY;
    wait_reply(packet);
    foreach (departures[s]) begin
      departures[s] = stream_departures[s];
    end
    wait_ns(real'(TWO_AFTER_SLOTS) * slot_ns);
    spare_losses = 0;

    // Owed packets are paid as they reach staging, which the packetizer's
    // leftover jobs all do within LEFTOVER_SLOTS of the reset. The reset
    // turns late jobs into owed ones, so no stream is behind after it.
    due_edges(core_cycle, edges, streams, boundaries);
    foreach (early_edge[s]) begin
      behind[s] = 0;
      early_edge[s] = nth_due_edge(edges, streams, s, rise_edge, 1, core_cycle);
      excuse_edge[s] = nth_due_edge(edges, streams, s, rise_edge, dues_within(rates[s], DUE_WAIT_SLOTS),
                                    core_cycle);
      if (excuse_edge[s] > leftover_edge) begin
        excuse_edge[s] = leftover_edge;
      end
    end
    keep_up_limits(rates, before_nulls, cut_edge - SLOT_EDGES - start_edge, core_cycle - rise_edge, null_limit);
    judge_dues("two busy streams, after the reset", "the reset", rise_edge, core_cycle - SLOT_EDGES, rise_edge,
               null_limit, excuse_edge, early_edge, behind, after_nulls);
    egress_reset_losses(rates, departures, "two busy streams");
    departure_log_on = 1'b0;
    clear_gap_allowances();
  endtask

  // Programs 0 to 9 on stream 12 at 40,000 and the others in turn from
  // stream 13 on the fifteen streams at 1,000, a rate sum of 55,000
  localparam int LOST_JOB_STREAM     = 12;
  localparam int LOST_JOB_RATE       = 40000;
  localparam int LOST_JOB_OTHER_RATE = 1000;
  localparam int LOST_JOB_WARM_SLOTS = 700;
  localparam int LOST_JOB_SLOTS      = 620;

  // Start of each reset in slots after a boundary of the streams at 1,000.
  // Soon after it the packetizer builds their packets, and later those of
  // stream 12 alone.
  localparam int LOST_JOB_STARTS [6] = '{1, 10, 2, 20, 0, 14};

  // Packetizer resets of 8, 3 and then 3 to 12 slots, each followed by 620
  // slots. A job
  // whose packet a reset lost must neither make its stream late nor cost it
  // a due, so no stream may send a packet in a free slot ahead of its due,
  // and every due after the reset's losses carries a program packet.
  // Judge the departures from a packetizer reset to last_edge. A stream
  // with N dues in the reset loses its last packet no later than its
  // (N + 3)-th due from the reset, and the reset's late packets leave
  // within LEFTOVER_SLOTS of it.
  function automatic void lost_job_window(string what, longint fall_edge, longint rise_edge, longint last_edge,
                                          int null_limit[STREAMS], ref int behind[STREAMS]);
    longint edges[$];
    int streams[$];
    longint boundaries[$];
    int window_dues[STREAMS];
    int nulls[STREAMS];
    longint excuse_edge[STREAMS];
    longint early_edge[STREAMS];
    due_edges(last_edge, edges, streams, boundaries);
    foreach (window_dues[s]) begin
      window_dues[s] = 0;
      early_edge[s] = -1;
    end
    foreach (edges[i]) begin
      if (edges[i] >= fall_edge && edges[i] <= rise_edge + SLOT_EDGES) begin
        window_dues[streams[i]]++;
      end
    end
    foreach (excuse_edge[s]) begin
      excuse_edge[s] = nth_due_edge(edges, streams, s, fall_edge, window_dues[s] + 3, last_edge);
      if (excuse_edge[s] < rise_edge + LEFTOVER_SLOTS * SLOT_EDGES) begin
        excuse_edge[s] = rise_edge + LEFTOVER_SLOTS * SLOT_EDGES;
      end
    end
    judge_dues(what, "the reset", fall_edge, last_edge, fall_edge, null_limit, excuse_edge, early_edge, behind,
               nulls);
  endfunction

  task automatic lost_job_packetizer();
    int rates[STREAMS];
    int others[$];
    int streams[$];
    int programs[$];
    int fall_index[STREAMS];
    bit settled[STREAMS];
    int null_limit[STREAMS];
    int before_nulls[STREAMS];
    int behind[STREAMS];
    longint excuse_edge[STREAMS];
    longint early_edge[STREAMS];
    longint edges[$];
    int due_streams[$];
    longint boundaries[$];
    longint start_edge;
    longint fall_edge;
    longint rise_edge;
    longint last_fall_edge;
    longint last_rise_edge;
    longint boundary;
    string what;
    string last_what;
    int slots;
    program_context contexts[$];
    program_board board;
    foreach (rates[s]) begin
      rates[s] = (s == LOST_JOB_STREAM) ? LOST_JOB_RATE : LOST_JOB_OTHER_RATE;
      streams.push_back(s);
      behind[s] = 0;
    end
    for (int k = 1; k < STREAMS; k++) begin
      others.push_back((LOST_JOB_STREAM + k) % STREAMS);
    end
    note($sformatf("stream %0d at %0d with programs 0 to 9, fifteen at %0d, then packetizer resets",
                   LOST_JOB_STREAM, LOST_JOB_RATE, LOST_JOB_OTHER_RATE));
    core_restart();
    for (int p = 0; p < PROGRAM_COUNT; p++) begin
      unit_min[p] = 1500;
      unit_max[p] = 5000;
      unit_budget[p] = -1;
      board = start_program(p, (p < 10) ? LOST_JOB_STREAM : others[(p - 10) % others.size()], 1'b0);
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();

    // Log from the rates on
    foreach (due_rate[s]) begin
      due_rate[s] = rates[s];
    end
    departure_log_edge.delete();
    departure_log_stream.delete();
    departure_log_null.delete();
    departure_log_on = 1'b1;
    aligned_rates(rates);
    start_edge = core_cycle;
    wait_ns(real'(LOST_JOB_WARM_SLOTS) * slot_ns);

    for (int trial = 0; trial < $size(LOST_JOB_STARTS); trial++) begin
      what = $sformatf("lost jobs, reset %0d", trial + 1);
      slots = (trial == 0) ? 8 : (trial == 1) ? 3 : random_range(3, 12);

      // Start from the next boundary of stream 0
      due_edges(core_cycle + 100 * SLOT_EDGES, edges, due_streams, boundaries);
      boundary = -1;
      foreach (edges[i]) begin
        if (due_streams[i] == 0 && boundaries[i] > core_cycle && boundary < 0) begin
          boundary = boundaries[i];
        end
      end
      to_edge(boundary + LOST_JOB_STARTS[trial] * SLOT_EDGES);
      if (trial > 0) begin
        void'(pkt_reset_losses(streams, fall_index, settled, last_what));
        clear_gap_allowances();
      end

      // Reset
      loss_count_start();
      foreach (fall_index[s]) begin
        fall_index[s] = stream_departures[s];
      end
      fall_edge = core_cycle;
      rst_pkt_n = 1'b0;
      pkt_fall_ns = $realtime;
      null_window_start_ns = pkt_fall_ns;
      base_invalidate(8.0 * eg_ns, 1'b0);
      foreach (boards[p]) begin
        if (boards[p] != null) begin
          boards[p].gap_allowance = 4;
        end
      end
      note($sformatf("packetizer reset of %0d slots, %0d slots after a boundary of the streams at %0d", slots,
                     LOST_JOB_STARTS[trial], LOST_JOB_OTHER_RATE));
      wait_ns(real'(slots) * slot_ns);
      rst_pkt_n = 1'b1;
      rise_edge = core_cycle;
      null_window_end_ns = $realtime + slot_ns;

      // Judge up to the reset, whose departures have all ended by now. Packets
      // left from earlier cases leave before each stream's first due.
      if (trial == 0) begin
        due_edges(fall_edge, edges, due_streams, boundaries);
        foreach (early_edge[s]) begin
          early_edge[s] = nth_due_edge(edges, due_streams, s, start_edge, 1, fall_edge);
          excuse_edge[s] = -1;
          null_limit[s] = -1;
        end
        judge_dues("lost jobs, before the resets", "the rates", start_edge, fall_edge - 1, start_edge, null_limit,
                   excuse_edge, early_edge, behind, before_nulls);
        foreach (settled[s]) begin
          settled[s] = before_nulls[s] == 0;
        end
        keep_up_limits(rates, before_nulls, fall_edge - start_edge, LOST_JOB_SLOTS * SLOT_EDGES, null_limit);
      end else begin
        lost_job_window(last_what, last_fall_edge, last_rise_edge, fall_edge - 1, null_limit, behind);
      end
      last_what = what;
      last_fall_edge = fall_edge;
      last_rise_edge = rise_edge;
      wait_ns(real'(LOST_JOB_SLOTS) * slot_ns);
    end
    lost_job_window(last_what, last_fall_edge, last_rise_edge, core_cycle - SLOT_EDGES, null_limit, behind);
    void'(pkt_reset_losses(streams, fall_index, settled, last_what));
    clear_gap_allowances();
    departure_log_on = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Staged packets left by core resets

  // Sixteen streams at one rate fall due at one boundary. The packetizer
  // builds their packets a little faster than one a slot, and the egress
  // serves them one a slot from three slots after the boundary, so one to
  // four streams hold a staged packet at any time. A core reset leaves
  // those packets, and they leave at their dues while the streams' job
  // counts are 0. The resets start these many half slots after a boundary,
  // so that over the eight every stream has one. Streams 0, 1 and 2 need a
  // reset each, since each is staged only shortly before the stream below
  // it leaves.
  localparam int CORE_LEFTOVER_RATE = 3072;
  localparam int CORE_LEFTOVER_HALVES [8] = '{3, 5, 7, 11, 15, 19, 23, 27};

  // Slots after a boundary by which its dues have all left, half slots
  // after a boundary to the packetizer reset, and slots judged after it
  localparam int CORE_LEFTOVER_CLEAR      = 20;
  localparam int CORE_LEFTOVER_PKT_HALVES = 39;
  localparam int CORE_LEFTOVER_JUDGE      = 112;

  // First boundary after an edge, from the dues of stream 0
  function automatic longint due_boundary_after(longint from);
    longint edges[$];
    int streams[$];
    longint boundaries[$];
    due_edges(from + 100 * SLOT_EDGES, edges, streams, boundaries);
    foreach (edges[i]) begin
      if (streams[i] == 0 && boundaries[i] > from) begin
        return boundaries[i];
      end
    end
    return -1;
  endfunction

  // Each core reset is followed, once the programs are written again, by a
  // packetizer reset of one slot in a boundary's free slots, when no stream
  // has a packet staged, being built or released. A staged packet sent with
  // a job count of 0 must leave the count of released jobs as it is, since
  // the packetizer reset takes that count off the job count. Every stream's
  // dues after the reset's losses must then carry program packets, as its
  // programs keep up.
  task automatic core_reset_leftovers();
    int rates[STREAMS];
    int streams[$];
    int null_limit[STREAMS];
    int behind[STREAMS];
    bit left[STREAMS];
    bit covered[STREAMS];
    longint boundary;
    longint rise_edge;
    longint fall_edge;
    real fall_ns;
    real rise_ns;
    string what;
    string text;
    foreach (rates[s]) begin
      rates[s] = CORE_LEFTOVER_RATE;
      streams.push_back(s);
      covered[s] = 1'b0;
    end
    note($sformatf("16 streams at %0d falling due together, %0d core resets that leave staged packets, each followed by a packetizer reset",
                   CORE_LEFTOVER_RATE, $size(CORE_LEFTOVER_HALVES)));

    // Log from the rates on
    foreach (due_rate[s]) begin
      due_rate[s] = rates[s];
    end
    departure_log_edge.delete();
    departure_log_stream.delete();
    departure_log_null.delete();
    departure_log_on = 1'b1;
    aligned_rates(rates);
    saturated_streams(streams);
    foreach (null_limit[s]) begin
      null_limit[s] = (stream_programs(s) * PROGRAM_RATE < rates[s]) ? -1 : 0;
    end
    boundary = due_boundary_after(due_boundary_after(core_cycle));

    for (int k = 0; k < $size(CORE_LEFTOVER_HALVES); k++) begin
      what = $sformatf("core reset leftovers, reset %0d", k + 1);

      // Core reset
      wait_config_idle();
      to_edge(boundary + CORE_LEFTOVER_HALVES[k] * SLOT_EDGES / 2);
      rst_core_n = 1'b0;
      retire_boards();
      #(8 * period_ns);
      rst_core_n = 1'b1;
      rise_edge = core_cycle;

      // List the program packets that left a slot or more after the reset
      to_edge(boundary + CORE_LEFTOVER_CLEAR * SLOT_EDGES);
      foreach (left[s]) begin
        left[s] = 1'b0;
      end
      foreach (departure_log_edge[i]) begin
        if (departure_log_edge[i] >= rise_edge + SLOT_EDGES && !departure_log_null[i]) begin
          left[departure_log_stream[i]] = 1'b1;
        end
      end
      text = "";
      foreach (left[s]) begin
        if (left[s]) begin
          text = {text, (text == "") ? "" : ", ", $sformatf("%0d", s)};
          covered[s] = 1'b1;
        end
      end
      note($sformatf("%s: core reset of 8 cycles %0d.5 slots after a boundary, staged packets of streams %s left a slot or more after it",
                     what, CORE_LEFTOVER_HALVES[k] / 2, (text == "") ? "none" : text));

      // Programs again, then a packetizer reset once the next boundary's
      // packets have left
      saturated_streams(streams);
      boundary = due_boundary_after(core_cycle);
      to_edge(boundary + CORE_LEFTOVER_PKT_HALVES * SLOT_EDGES / 2);
      loss_count_start();
      pkt_reset_slots(1, 1, fall_ns, rise_ns);
      rise_edge = core_cycle;
      fall_edge = rise_edge - SLOT_EDGES;
      wait_ns(real'(CORE_LEFTOVER_JUDGE) * slot_ns);
      foreach (behind[s]) begin
        behind[s] = 0;
      end
      lost_job_window(what, fall_edge, rise_edge, core_cycle - SLOT_EDGES, null_limit, behind);
      clear_gap_allowances();
      boundary = due_boundary_after(core_cycle);
    end
    departure_log_on = 1'b0;

    // Every stream must have sent a staged packet after some core reset
    foreach (covered[s]) begin
      if (!covered[s]) begin
        fail($sformatf("core reset leftovers: stream %0d sent no staged packet a slot or more after any of the %0d core resets",
                       s, $size(CORE_LEFTOVER_HALVES)));
      end
    end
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
    wait_ns(40.0 * slot_ns);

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
    slots = int'(($realtime - start) / slot_ns);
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

  // Load of the held-job cases. Stream 0 leaves one slot in 42 free, so that
  // replies need not wait for the one free slot in 512 of the rate limit.
  localparam int HELD_JOB_RATE = 64000;

  // div_sync pulses at each phase while every stream runs (review finding R11)
  task automatic div_sync_traffic();
    int programs[$];
    program_context contexts[$];
    program_board board;
    logic [63:0] status;
    logic [63:0] identity;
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

    // Set the bit again and read IDENTITY before STATUS
    note("div_sync pulse sampled in phase 3, then IDENTITY and STATUS");
    div_sync_pulse(3);
    wait_ns(1500.0);
    read_identity(identity);
    read_status(status);
    if (!status[STATUS_MISALIGNED]) begin
      fail("the misaligned bit was cleared by an IDENTITY read");
    end
  endtask

  // Open program p's board again after a core reset and queue its context,
  // so that the sender starts its next unit with 4 new credits. The data
  // goes ahead of the context, which waits until the given cycle.
  task automatic reopen_program(int p, int stream, bit pcr, longint context_at);
    program_board board;
    board = start_program(p, stream, pcr);
    write_context(p, board.settings);
    config_queue[config_queue.size() - 1].not_before = context_at;
  endtask

  // Stop 0 to 24 cycles after a slot boundary, where a stream due in every
  // slot has a job held in the packetizer until its oldest staged packet has
  // been read, in cycle 8 of the slot
  task automatic after_boundary(int latest);
    longint target;
    target = boundary_from(core_cycle + 1) + random_range(0, latest);
    while (core_cycle < target) begin
      core_cycles(1);
    end
    #(drive_delay_ns);
  endtask

  // Core resets alone while the packetizer holds a job of program p, which
  // carries stream 0 alone with units of 3,000 to 6,000 bytes in full
  // segments. After each reset the sender refills the ring at once. The job
  // may finish after the reset, but its packet must carry its own unit.
  task automatic held_job_core(int p, int trials);
    program_board board;
    int length;
    note($sformatf("core resets while the packetizer holds a job of program %0d on stream 0", p));
    unit_min[p] = 3000;
    unit_max[p] = 6000;
    unit_budget[p] = -1;
    board = start_program(p, 0, 1'b0);
    sending[p] = 1'b0;
    write_context(p, board.settings);
    wait_config_idle();
    sending[p] = 1'b1;
    uniform_rates(0, 1'b1);
    set_rate(0, HELD_JOB_RATE);
    for (int trial = 0; trial < trials; trial++) begin
      wait_config_idle();
      wait_ns(real'(random_range(20, 40)) * slot_ns);
      length = random_range(8, 12);
      after_boundary(12);
      rst_core_n = 1'b0;
      board = boards[p];
      retire_boards();
      reopen_program(p, 0, 1'b0, core_cycle + length + 24);
      #(length * period_ns);
      rst_core_n = 1'b1;
      wait_ns(8.0 * slot_ns);
      note($sformatf("core reset %0d of %0d cycles, %0d packets of unit %0d left after it",
                     trial + 1, length, board.leftovers, (board.units.size() > 0) ? board.units[0].number : -1));
    end
    wait_config_idle();
  endtask

  // Core and egress resets together under the same load. The egress reset
  // clears the rates, so staging stays full and the job held at the reset
  // reads the ring only once the stream falls due again, 32 to 2,000 cycles
  // later, while the sender has filled the ring with short units.
  task automatic held_job_core_egress(int p, int trials);
    int rates[STREAMS];
    program_board board;
    config_packet last;
    int core_length;
    int egress_length;
    note($sformatf("core and egress resets together while program %0d fills stream 0", p));
    foreach (rates[s]) begin
      rates[s] = (s == 0) ? HELD_JOB_RATE : 0;
    end
    for (int trial = 0; trial < trials; trial++) begin
      wait_config_idle();
      unit_min[p] = 3000;
      unit_max[p] = 6000;
      wait_ns(real'(random_range(20, 40)) * slot_ns);
      core_length = random_range(8, 16);
      egress_length = random_range(32, 2000);
      after_boundary(24);
      rst_core_n = 1'b0;
      rst_eg_n = 1'b0;
      spare_losses = 1;
      board = boards[p];
      retire_boards();
      unit_min[p] = 1;
      unit_max[p] = 48;
      reopen_program(p, 0, 1'b0, core_cycle);
      #(core_length * period_ns);
      rst_core_n = 1'b1;
      #((egress_length - core_length) * period_ns);
      release_egress(rates, last);
      wait_reply(last);
      wait_ns(8.0 * slot_ns);
      spare_losses = 0;
      note($sformatf("core reset of %0d and egress reset of %0d cycles, %0d packets of unit %0d left after them",
                     core_length, egress_length, board.leftovers,
                     (board.units.size() > 0) ? board.units[0].number : -1));
    end
    wait_config_idle();
  endtask

  // Core resets before the first packet of program p has left. Each reset
  // comes with an egress reset of 32 to 64 cycles, which clears the rates,
  // and starts program p again with the PCR bit and units of 16 to 24
  // bytes, whose first units lie at the start of its ring, where the units
  // sent after the next reset are written. Stream 0 then gets its rate
  // again, and the next resets fall from its first due to 12 cycles into
  // the third slot after it, before the first packet leaves.
  task automatic held_job_first_packets(int p, int trials);
    program_board board;
    int core_length;
    int egress_length;
    int delay;
    longint first_due;
    note($sformatf("core resets before the first packet of program %0d has left", p));
    unit_budget[p] = -1;
    for (int trial = 0; trial <= trials; trial++) begin
      wait_config_idle();
      core_length = random_range(8, 12);
      egress_length = random_range(32, 64);
      if (trial == 0) begin
        to_phase(random_range(0, 3));
      end else begin
        delay = random_range(0, 2 * SLOT_EDGES + 12);
        while (core_cycle < first_due + delay) begin
          core_cycles(1);
        end
        #(drive_delay_ns);
      end
      rst_core_n = 1'b0;
      rst_eg_n = 1'b0;
      spare_losses = 1;
      board = boards[p];
      retire_boards();
      unit_min[p] = 16;
      unit_max[p] = 24;
      reopen_program(p, 0, 1'b1, core_cycle + core_length + 24);
      block_rates.clear();
      #(core_length * period_ns);
      rst_core_n = 1'b1;
      #((egress_length - core_length) * period_ns);
      transport_forbidden = 1'b1;
      rst_eg_n = 1'b1;
      if (trial > 0) begin
        note($sformatf("core reset %0d of %0d cycles, %0d cycles after the first due, %0d packets of program %0d had left",
                       trial, core_length, delay, board.packets, p));
      end
      wait_config_idle();
      wait_ns(4.0 * slot_ns);
      spare_losses = 0;

      // The accumulator starts at 0, so the stream first falls due at the
      // second boundary that adds its rate
      set_rate(0, HELD_JOB_RATE);
      first_due = boundary_from(rate_launch[0] + RATE_LAG_EDGES) + SLOT_EDGES;
    end
    wait_config_idle();
    wait_ns(16.0 * slot_ns);
  endtask

  task automatic run_full_load();
    ring_bandwidth();
    div_sync_traffic();
    drain(40000.0);
    held_job_core(17, 10);
    held_job_core_egress(17, 8);
    held_job_first_packets(6, 10);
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
    wait_ns(520.0 * slot_ns);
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
    allowed = (376.0 + 12.0 * ($realtime - window_start) / sweep_ns) / PACKET_BYTES;
    note($sformatf("program 0 sent %0d packets in 24 us, its buckets allow %0.1f", limited, allowed));
    if (limited < int'(0.7 * allowed)) begin
      fail("program 0 sent far fewer packets than its buckets allow");
    end
    wait_config_idle();
    sweep_writes();
    identity_reads();
  endtask

  // IDENTITY alone and among context and status reads. Its data stands
  // only when it is the packet's last data command.
  task automatic identity_reads();
    config_packet packets[$];
    config_packet packet;
    logic [63:0] identity;
    logic [63:0] status;
    logic [63:0] data;
    note("IDENTITY alone and among context and status reads");
    read_identity(identity);

    // Index beyond the programs and every data bit set
    packet = new_config();
    add_command(packet, OP_IDENTITY, PROGRAMS - 1, '1);
    packets.push_back(packet);
    packet = new_config();
    add_command(packet, OP_IDENTITY, PROGRAM_COUNT % PROGRAMS, 64'hFFFF_FFFF_FFFF_FFFC);
    packets.push_back(packet);

    // Last data command after a context read and a status read
    packet = new_config();
    add_command(packet, OP_CTX_READ, 5, 64'd2);
    add_command(packet, OP_STATUS, 0, 64'd0);
    add_command(packet, OP_IDENTITY, 9, 64'h0000_0000_0000_0003);
    add_command(packet, OP_NOP, 0, 64'd0);
    packets.push_back(packet);
    packet = new_config();
    add_command(packet, OP_STATUS, 0, 64'd0);
    add_command(packet, OP_IDENTITY, 0, 64'd0);
    packets.push_back(packet);
    packet = new_config();
    add_command(packet, OP_CTX_READ, PROGRAM_COUNT - 1, 64'd1);
    add_command(packet, OP_IDENTITY, 0, 64'd1);
    packets.push_back(packet);
    foreach (packets[i]) begin
      queue_config(packets[i]);
    end
    foreach (packets[i]) begin
      wait_reply(packets[i]);
      check_identity(packets[i].answer[127:64], $sformatf("reply to packet %0d", packets[i].number));
      if (packets[i].answer[23:16] != 8'd0) begin
        fail($sformatf("reply to packet %0d with IDENTITY has status %03b", packets[i].number,
                       packets[i].answer[18:16]));
      end
    end

    // A context read after IDENTITY returns its lane
    packet = new_config();
    add_command(packet, OP_IDENTITY, 3, 64'd0);
    add_command(packet, OP_CTX_READ, 3, 64'd1);
    queue_config(packet);
    wait_reply(packet);
    if (packet.answer[127:64] == identity_word(PROGRAM_COUNT)) begin
      fail($sformatf("reply to packet %0d carries the identity word, not the later context read's lane",
                     packet.number));
    end

    // A status read after IDENTITY returns the status word
    read_status(status);
    packet = new_config();
    add_command(packet, OP_IDENTITY, 0, 64'd0);
    add_command(packet, OP_STATUS, 0, 64'd0);
    queue_config(packet);
    wait_reply(packet);
    data = packet.answer[127:64];
    if (data[15:0] != status[15:0] || data[63:32] != status[63:32]) begin
      fail($sformatf("STATUS after IDENTITY returned %016h, the status word just before was %016h",
                     data, status));
    end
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

    // One trial a frame of the sweep, in two passes
    // A stream at a quarter of the link has one due in every sweep, so its
    // program is picked between any two of its updates, and a wrong
    // headroom that the next update would clamp is still spent. Each pass
    // gives two of the four streams that rate, within the rate sum.
    exact = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 8; s < 12; s++) begin
        rates[s] = ((s - 8) / 2 == pass) ? 16384 : 12288;
      end
      set_rates(rates, 1'b1);
      wait_ns(3000.0);
      anchor = core_cycle;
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
            fail($sformatf("pass %0d, trial %0d: program %0d sent %0d packets after its transport buffer was set to 188 bytes",
                           pass, trial, 8 + i, boards[8 + i].packets - sent[i]));
          end else begin
            exact++;
          end
        end
      end
    end
    note($sformatf("128 trials: %0d of 512 writes were followed by exactly one packet", exact));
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
    int rogue_errors;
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

    // Two more straight after it, the last looked up while the sender's
    // count is already below zero: both are dropped too, since the ring
    // still has no room
    repeat (2) begin
      segment = raw(24, 1'b0, 1'b1);
      junk_beat(segment);
      junk_beat(segment);
      raw_queue.push_back(segment);
    end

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

    // Opcodes next to IDENTITY's stay unknown, each in a packet of its own
    // because the status bits of one packet are ORed
    packet = new_config();
    add_command(packet, 8'h87, 0, 64'd0);
    queue_config(packet);
    wait_reply(packet);
    packet = new_config();
    add_command(packet, OP_IDENTITY, 0, 64'd0);
    add_command(packet, 8'h08, 0, 64'd0);
    queue_config(packet);
    wait_reply(packet);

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
    out_of_range_segments(rogue_errors);
    wait_ns(8000.0);
    read_status(status);
    // Twelve protocol errors above, and one for each out-of-range data segment sent
    if (int'(status[15:0]) - errors_before != 12 + rogue_errors) begin
      fail($sformatf("ingress error count rose by %0d for %0d protocol errors",
                     int'(status[15:0]) - errors_before, 12 + rogue_errors));
    end
    for (int p = 16; p < 26; p++) begin
      if (!boards[p].idle()) begin
        fail($sformatf("program %0d: %0d access units not delivered after the protocol errors",
                       p, boards[p].units.size()));
      end
    end
    no_credit_room();
    full_rings();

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

  // Segments without a credit into full rings, on every program from 32 up,
  // which the run leaves idle. Three follow each full ring straight away,
  // so the block looks the last up while the sender's count is below zero.
  // Each must be dropped and counted once, and each unit must arrive whole
  // once its program is enabled.
  task automatic full_rings();
    program_board board;
    access_unit unit;
    raw_segment segment;
    int programs[$];
    program_context contexts[$];
    logic [63:0] status;
    int errors_before;
    real start;
    bit waiting;
    note($sformatf("segments without a credit into full rings, programs 32 to %0d", PROGRAM_COUNT - 1));
    for (int p = 32; p < PROGRAM_COUNT; p++) begin
      board = start_program(p, 8 + p % 8, 1'b0);
      sending[p] = 1'b0;
      board.settings.enable = 1'b0;
      programs.push_back(p);
      contexts.push_back(board.settings);
    end
    write_contexts(programs, contexts);
    wait_config_idle();
    read_status(status);
    errors_before = int'(status[15:0]);

    // Fill each ring with four segments, then send three without a credit
    foreach (programs[i]) begin
      unit = directed_unit(boards[programs[i]], 33 * 16);
      segment = raw(programs[i], 1'b1, 1'b1);
      segment.data.push_back(unit.descriptor());
      segment.keep.push_back(16'hFFFF);
      add_payload(segment, unit, 0, 7);
      raw_queue.push_back(segment);
      for (int k = 0; k < 3; k++) begin
        segment = raw(programs[i], 1'b0, 1'b1);
        add_payload(segment, unit, 7 + 8 * k, 15 + 8 * k);
        raw_queue.push_back(segment);
      end
      repeat (3) begin
        segment = raw(programs[i], 1'b0, 1'b1);
        junk_beat(segment);
        junk_beat(segment);
        raw_queue.push_back(segment);
      end
    end
    while (raw_queue.size() > 0) begin
      core_cycles(8);
    end
    wait_ns(2000.0);
    read_status(status);
    if (int'(status[15:0]) - errors_before != 3 * programs.size()) begin
      fail($sformatf("ingress error count rose by %0d for %0d segments into full rings",
                     int'(status[15:0]) - errors_before, 3 * programs.size()));
    end

    // Enable the programs and send the rest of each unit
    foreach (programs[i]) begin
      boards[programs[i]].settings.enable = 1'b1;
    end
    write_contexts(programs, contexts);
    wait_config_idle();
    foreach (programs[i]) begin
      while (credits[programs[i]] <= 0) begin
        core_cycles(8);
      end
      segment = raw(programs[i], 1'b0, 1'b1);
      add_payload(segment, boards[programs[i]].units[0], 31, 33);
      raw_queue.push_back(segment);
    end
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
        fail($sformatf("program %0d: %0d access units not delivered after the segments into a full ring",
                       programs[i], boards[programs[i]].units.size()));
      end
    end
  endtask

  // Two data segments for a program that the block does not have, between
  // the segments of the generated traffic. Each must add exactly one to the
  // error count, although the first also shows two other cases, and must
  // neither spend nor return a credit. sent gives the number of segments
  // sent, so that the caller's error count follows it.
  task automatic out_of_range_segments(output int sent);
    raw_segment segments[2];
    raw_segment segment;
    access_unit unit;
    logic [63:0] status;
    int rogue_program;
    int errors;
    int returns[PROGRAMS];
    bit quiet[PROGRAMS];
    int watched;
    int moved;
    int neighbour;
    sent = 0;
    if (PROGRAM_COUNT == PROGRAMS) begin
      note($sformatf("a %0d-bit ing_tdest has no program index above the block's %0d: no data segments sent",
                     $clog2(PROGRAMS), PROGRAM_COUNT));
      return;
    end

    // Take the highest index where five above the programs does not exist
    rogue_program = smaller(PROGRAM_COUNT + 5, PROGRAMS - 1);
    note($sformatf("data segments for program %0d with traffic on programs 0 to 15", rogue_program));

    // Note every program that holds all its credits and sends nothing
    while (raw_queue.size() > 0) begin
      core_cycles(8);
    end
    read_status(status);
    errors = int'(status[15:0]);
    watched = 0;
    foreach (returns[p]) begin
      returns[p] = credit_returns[p];
      quiet[p] = !sending[p] && credits[p] == START_CREDITS;
      watched += int'(quiet[p]);
    end

    // Nine beats without a descriptor
    segment = raw(rogue_program, 1'b0, 1'b0);
    repeat (9) junk_beat(segment);
    segments[0] = segment;

    // A whole access unit of 40 bytes
    unit = new(rogue_program, 0, 40);
    unit.pts_present = 1'b1;
    unit.pts = 33'd4242;
    unit.fill(data_seed + 11);
    segment = raw(rogue_program, 1'b1, 1'b0);
    segment.data.push_back(unit.descriptor());
    segment.keep.push_back(16'hFFFF);
    add_payload(segment, unit, 0, unit.payload_beats());
    segments[1] = segment;

    // Send each and read the count after it
    sent = $size(segments);
    foreach (segments[i]) begin
      raw_queue.push_back(segments[i]);
      while (raw_queue.size() > 0) begin
        core_cycles(1);
      end
      read_status(status);
      if (int'(status[15:0]) - errors != 1) begin
        fail($sformatf("segment %0d for program %0d added %0d to the ingress error count, expected 1",
                       i, rogue_program, int'(status[15:0]) - errors));
      end
      errors = int'(status[15:0]);
    end

    // Check that no credit moved for them
    wait_ns(1000.0);
    moved = 0;
    foreach (returns[p]) begin
      if (quiet[p] && credit_returns[p] != returns[p]) begin
        moved++;
        fail($sformatf("program %0d: ing_space changed %0d times around the segments for program %0d",
                       p, credit_returns[p] - returns[p], rogue_program));
      end
    end
    if (credits[rogue_program] != START_CREDITS) begin
      fail($sformatf("program %0d: sender count %0d, expected %0d",
                     rogue_program, credits[rogue_program], START_CREDITS));
    end
    note($sformatf("ing_space changed for %0d of %0d programs that held all their credits",
                   moved, watched));

    // Send a unit on the program whose index differs only in bit 5. A block
    // that drops that bit corrupts this program, which is otherwise idle.
    neighbour = rogue_program % 32;
    if (neighbour >= 16 && neighbour < 26) begin
      unit = directed_unit(boards[neighbour], 60);
      segment = raw(neighbour, 1'b1, 1'b1);
      segment.data.push_back(unit.descriptor());
      segment.keep.push_back(16'hFFFF);
      add_payload(segment, unit, 0, unit.payload_beats());
      raw_queue.push_back(segment);
    end else begin
      note($sformatf("program %0d, which differs from program %0d only in bit 5, has no board: no unit goes to it, so a block that drops bit 5 of ing_tdest passes here",
                     neighbour, rogue_program));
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
    wait_ns(720.0 * slot_ns);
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
    wait_ns(40.0 * slot_ns);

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
    if (!$value$plusargs("period_ns=%f", given_period_ns)) begin
      given_period_ns = 1.25;
    end
    set_core_period(2 * int'(longint'(given_period_ns * 1.0e6) / 2000));
    period_ns = core_ns;
    drive_delay_ns = (core_ps * 6 / 25) / 1000.0;
    sync_delay_ns = (core_ps * 4 / 25) / 1000.0;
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
    stc_start_ns = real'(random_word() % STC_PERIOD_PS) / 1000.0;
    bench_init();

    // About twice each run's simulated length
    case (test)
      "workload":      watchdog_ns = 250000.0;
      "pcr":           watchdog_ns = 300000.0;
      "resets":        watchdog_ns = 600000.0;
      "reset_sweep":   watchdog_ns = 250000.0 * sweeps;
      "pkt_resets":    watchdog_ns = 1400000.0;
      "review_ring":   watchdog_ns = 900000.0;
      "late_streams":  watchdog_ns = 700000.0;
      "late_dues":     watchdog_ns = 700000.0;
      "full_load":     watchdog_ns = 250000.0;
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

    note($sformatf("run %s, seed %0d, clk_core %0.3f ns for %0.3f ns given, clk_pkt %0.3f ns, clk_eg %0.3f ns, slot %0.3f ns, sweep %0.3f ns, clk_stc phase %0.3f ns",
                   test, seed, period_ns, given_period_ns, pkt_ns, eg_ns, slot_ns, sweep_ns, stc_start_ns));
    power_up();
    case (test)
      "workload":      run_workload();
      "pcr":           run_pcr();
      "resets":        run_resets();
      "reset_sweep":   run_reset_sweep();
      "pkt_resets":    run_pkt_resets();
      "review_ring":   run_review_ring();
      "late_streams":  run_late_streams();
      "late_dues":     run_late_dues();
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
    string ties;
    wait_ns(20.0);
    pcr_service();
    if (config_waiting.size() > 0) begin
      fail($sformatf("%0d configuration packets still wait for a reply", config_waiting.size()));
    end
    if (pcr_misses > 0 && pcr_worst_ns < 0.0) begin
      note($sformatf("%0d PCRs outside one clk_eg cycle (%0.3f ns) of departure, the worst %0.3f ns behind it",
                     pcr_misses, eg_ns, -pcr_worst_ns));
    end else if (pcr_misses > 0) begin
      note($sformatf("%0d PCRs outside one clk_eg cycle (%0.3f ns) of departure, the worst %0.3f ns ahead of it",
                     pcr_misses, eg_ns, pcr_worst_ns));
    end
    if ($test$plusargs("pcr_errors")) begin
      note($sformatf("PCR errors from %0.3f ns behind departure to %0.3f ns ahead of it",
                     pcr_behind_ns, pcr_ahead_ns));
    end
    if (tied_rises == 0) begin
      ties = "no clk_stc rise on a clk_core edge";
    end else if (tied_rises == 1) begin
      ties = $sformatf("1 clk_stc rise on a clk_core edge, at edge %0d", tied_last_edge);
    end else begin
      ties = $sformatf("%0d clk_stc rises on a clk_core edge, the last at edge %0d", tied_rises, tied_last_edge);
    end
    // Give each stream's count of the pcr run again, since its last cases
    // check PCRs after the first counts, so that the counts add up to the
    // closing total
    if (test == "pcr") begin
      for (int s = 0; s < STREAMS; s++) begin
        note($sformatf("stream %0d: %0d PCRs checked in all", s, pcr_checked[s]));
      end
    end
    note($sformatf("%0d program packets, %0d null packets, %0d replies, %0d PCRs checked, %0d left out, %s",
                   program_packets_total, null_total, replies, pcr_valid_seen, pcr_invalid_seen, ties));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

endmodule

// Testbench state and scoreboard

package tsmux_tb_pkg;

  import tsmux_model_pkg::*;

  // Programs of the block as built; indices up to 63 exist at the port
  localparam int PROGRAM_COUNT = tsmux_pkg::PROGRAMS_DEFAULT;

  // Reporting
  int failures = 0;
  int reported = 0;

  function automatic void fail(string message);
    failures++;
    if (reported < 40) begin
      reported++;
      $display("[%0.3f ns] ERROR: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Print a packet, 32 bytes a line
  function automatic void dump(string title, byte unsigned bytes[PACKET_BYTES]);
    string line;
    $display("  %s", title);
    for (int i = 0; i < PACKET_BYTES; i += 32) begin
      line = "";
      for (int k = i; k < i + 32 && k < PACKET_BYTES; k++) begin
        line = {line, $sformatf(" %02h", bytes[k])};
      end
      $display("   %3d:%s", i, line);
    end
  endfunction

  // Random numbers from +seed alone, the same in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) begin
      random_state = 32'h1234_5678;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // One program as the bench sees it
  class program_board;
    int             program_number;
    program_context settings;
    int             generation;

    // PID change under traffic
    logic [12:0]    old_pid;
    bit             pid_moving;
    bit             pid_write_answered;
    int             old_after_reply;
    bit             new_pid_seen;

    // Sending side
    access_unit     sending_unit;
    int             sent_beats;
    int             units_made;

    // Checking side
    access_unit     units[$];
    int             offset;
    logic [3:0]     cc;
    int             packets;
    int             units_done;
    int             gap_allowance;
    int             reset_losses;
    bit             lossy;
    bit             retired;
    int             leftovers;
    int             departure_index;
    int             pcr_packets;
    int             timed_from;
    bit             quiet;
    bit             dumped;

    // Bucket bound
    tstd_buffers    buckets;
    real            bucket_origin_ns;
    longint         bucket_sweeps;
    int             bucket_slack;

    // Departure times of a program that one bucket limits
    int             limit_bucket;
    int             limit_leak;
    int             limit_excess;
    real            limit_origin_ns;
    longint         limit_charged;
    int             limit_packets;
    int             limit_checked;
    real            limit_worst_ns;

    function new(int program_number, program_context settings, int generation);
      this.program_number = program_number;
      this.settings       = settings;
      this.generation     = generation;
      old_pid             = 13'd0;
      cc                  = 4'd0;
      timed_from          = 32'h7FFF_FFFF;
      buckets             = new(settings);
      bucket_origin_ns    = $realtime;
      bucket_sweeps       = 0;
      bucket_slack        = 4 * PACKET_BYTES;
      limit_bucket        = -1;
      departure_index     = -1;
    endfunction

    function bit idle();
      return units.size() == 0 && sending_unit == null;
    endfunction
  endclass

  program_board boards[PROGRAMS];
  program_board pid_owner[int];
  int           generation_count = 0;

  // Sender settings
  bit          sending[PROGRAMS];
  int          unit_budget[PROGRAMS];
  int          unit_min[PROGRAMS];
  int          unit_max[PROGRAMS];
  int          segment_max[PROGRAMS];
  int          pts_mode[PROGRAMS];
  bit          random_segments = 1'b1;
  int          idle_percent = 5;
  int          credit_delay = 0;
  bit          hold_data = 1'b0;
  bit          pts_from_time = 1'b0;
  int unsigned data_seed = 0;

  // Sender state
  int     credits[PROGRAMS];
  int     credit_returns[PROGRAMS];
  longint core_cycle = 0;
  longint ingress_stalls = 0;

  // Raw segments for protocol cases
  class raw_segment;
    int           program_number;
    bit           first;
    bit           spend_credit;
    int           delay;
    bit           had_credit;
    logic [127:0] data[$];
    logic [15:0]  keep[$];
  endclass

  raw_segment raw_queue[$];

  // Configuration packets
  class config_packet;
    logic [127:0] beats[$];
    logic [7:0]   last_tag;
    logic [2:0]   status;
    logic [63:0]  data;
    bit           data_known;
    bit           sent;
    bit           answered;
    real          first_beat_ns;
    real          sent_ns;
    real          answer_ns;
    logic [127:0] answer;
    int           number;
    bit           offset_write;
    int           offset_at;
    longint unsigned offset_value;
    longint       not_before;
    bit           exclusive;
    bit           lifts_transport_ban;
    program_board moved;
    int           rate_streams[$];
    longint       last_beat_cycle;
    longint       answer_cycle;
  endclass

  config_packet   config_queue[$];
  config_packet   config_waiting[$];
  int             config_count = 0;
  int             replies = 0;
  logic [7:0]     next_tag = 8'd0;
  rate_table      block_rates;
  program_context stored_context[PROGRAMS];
  logic [255:0] staging_word;

  function automatic config_packet new_config();
    config_packet packet;
    packet = new();
    packet.status     = 3'b000;
    packet.data       = '0;
    packet.data_known = 1'b1;
    packet.offset_at  = -1;
    packet.not_before = 0;
    packet.number     = config_count++;
    packet.last_beat_cycle = -1;
    return packet;
  endfunction

  // Append one command and update the expected reply
  function automatic void add_command(config_packet packet, logic [7:0] opcode, int index,
                                      logic [63:0] data);
    logic [7:0] tag;
    tag = next_tag;
    next_tag++;
    packet.beats.push_back(command(opcode, tag, 6'(index), data));
    packet.rate_streams.push_back(-1);
    packet.last_tag = tag;
    if ((opcode == OP_CTX_WRITE || opcode == OP_CTX_READ) && index >= PROGRAM_COUNT) begin
      packet.status[BAD_INDEX] = 1'b1;
      if (opcode == OP_CTX_READ) begin
        packet.data_known = 1'b0;
      end
      return;
    end
    case (opcode)
      OP_NOP: begin
      end
      OP_LOAD: begin
        staging_word[64 * index[1:0] +: 64] = data;
      end
      OP_CTX_WRITE: begin
        program_context written;
        written = new();
        written.pid       = staging_word[12:0];
        written.stream_id = staging_word[23:16];
        written.stream    = staging_word[27:24];
        written.enable    = staging_word[28];
        written.pcr       = staging_word[29];
        written.tb_leak   = staging_word[47:32];
        written.mb_leak   = staging_word[63:48];
        written.eb_leak   = staging_word[79:64];
        written.tb_size   = staging_word[105:96];
        written.mb_size   = staging_word[147:128];
        written.eb_size   = staging_word[181:160];
        stored_context[index] = written;
      end
      OP_CTX_READ: begin
        if (stored_context[index] != null) begin
          packet.data = stored_context[index].lane(int'(data[1:0]));
          packet.data_known = 1'b1;
        end else begin
          packet.data_known = 1'b0;
        end
      end
      OP_RATE: begin
        if (block_rates.apply(index % STREAMS, int'(data[15:0]))) begin
          packet.status[RATE_SUM] = 1'b1;
        end else begin
          packet.rate_streams[packet.beats.size() - 1] = index % STREAMS;
        end
      end
      OP_STC_OFFSET: begin
        packet.offset_write = 1'b1;
        packet.offset_at    = packet.beats.size() - 1;
        packet.offset_value = data;
      end
      OP_STATUS: begin
        packet.data_known = 1'b0;
      end
      OP_IDENTITY: begin
        packet.data = identity_word(PROGRAM_COUNT);
        packet.data_known = 1'b1;
      end
      default: begin
        packet.status[BAD_OPCODE] = 1'b1;
      end
    endcase
  endfunction

  function automatic void queue_config(config_packet packet);
    config_queue.push_back(packet);
  endfunction

  // Monitor counts
  longint eg_cycles = 0;
  int     stream_packets[STREAMS];
  int     stream_nulls[STREAMS];
  int     program_packets_total = 0;
  int     null_total = 0;
  int     null_since_eg_reset = 0;
  int     pcr_checked[STREAMS];
  bit     transport_forbidden = 1'b0;
  int     spare_losses = 0;
  real    pkt_fall_ns = -1.0e9;
  real    last_reply_ns = 0.0;

  // Departures and losses of each stream, for the reset cases. A stream's
  // departures are numbered from 0 at its first packet or null packet, and a
  // loss is dated by the departure of its program's packet before the gap.
  int     stream_departures[STREAMS];
  int     stream_losses[STREAMS];
  int     loss_latest_index[STREAMS];
  real    null_window_start_ns = 1.0e18;
  real    null_window_end_ns = 1.0e18;
  int     window_nulls[STREAMS];
  int     window_first_index[STREAMS];
  int     reset_cuts[STREAMS];
  real    last_null_ns[STREAMS];

  // Measurement window, in slots
  int     measure_request = 0;
  bit     measure_active = 1'b0;
  bit     measure_done = 1'b0;
  longint measure_start = 0;
  longint measure_end = 0;
  int     measure_program[STREAMS];
  int     measure_null[STREAMS];
  int     measure_replies = 0;

  // Reply slot bound, in slots after the packet's last beat or the reply before
  int     reply_wait_limit = 1100;
  int     longest_reply_slots = 0;

  // System time as the bench counts it. The mirror of the block's reset
  // synchronizer starts out of reset, so the count is defined from the first
  // reset on.
  longint unsigned stc_count = 0;
  longint unsigned stc_total = 0;
  real             stc_edge_ns[16];
  longint unsigned stc_edge_count[16];
  longint unsigned stc_edge_total[16];
  int              stc_edges = 0;
  bit              stc_sync1 = 1'b0;
  bit              stc_sync2 = 1'b0;
  bit              stc_in_reset = 1'b1;

  function automatic void stc_edge(bit reset_n);
    bit was_in_reset;
    was_in_reset = stc_in_reset;
    stc_in_reset = !stc_sync2;
    stc_sync2    = stc_sync1;
    stc_sync1    = reset_n;
    stc_count    = was_in_reset ? 0 : stc_count + 1;
    stc_total++;
    stc_edge_ns[stc_edges % 16]    = $realtime;
    stc_edge_count[stc_edges % 16] = stc_count;
    stc_edge_total[stc_edges % 16] = stc_total;
    stc_edges++;
  endfunction

  // Counts held at some instant of [from, to]; with continued set, the count
  // as if no stc reset had come since shift was taken
  function automatic void stc_counts_between(real from, real to, bit continued, longint unsigned shift,
                                             ref longint unsigned counts[$]);
    int first;
    int k;
    counts.delete();
    first = (stc_edges > 16) ? stc_edges - 16 : 0;
    for (k = stc_edges - 1; k >= first; k--) begin
      if (stc_edge_ns[k % 16] <= from) begin
        break;
      end
    end
    if (k < first) begin
      k = first;
    end
    for (int i = k; i < stc_edges; i++) begin
      if (stc_edge_ns[i % 16] <= to) begin
        counts.push_back(continued ? stc_edge_total[i % 16] + shift : stc_edge_count[i % 16]);
      end
    end
  endfunction

  // Time base as the bench expects it
  class time_base;
    bit              valid;
    longint unsigned offset;
    bit              discontinuity [64];
    bit              continued;
    longint unsigned shift;
  endclass

  time_base        base_now;
  time_base        base_before;
  real             base_window_end = 0.0;
  bit              base_new_seen = 1'b0;
  int              pcr_valid_seen = 0;
  int              pcr_invalid_seen = 0;
  int              pcr_wraps = 0;
  longint unsigned last_pcr = 0;

  // Encoder time base: system time = total ticks + encoder_base
  longint unsigned encoder_base = 0;
  bit              pts_lead_check = 1'b0;

  // The count keeps running for the old base until the stamper sees the reset
  function automatic void base_invalidate(real margin_ns, bit stc_cleared);
    base_before = base_now;
    if (stc_cleared && base_before.valid) begin
      base_before.continued = 1'b1;
      base_before.shift = stc_count - stc_total;
    end
    base_now = new();
    base_now.valid = 1'b0;
    base_window_end = $realtime + margin_ns;
    base_new_seen = 1'b0;
  endfunction

  function automatic void base_offset(longint unsigned offset);
    base_before = base_now;
    base_now = new();
    base_now.valid = 1'b1;
    base_now.offset = offset;
    foreach (base_now.discontinuity[number]) begin
      base_now.discontinuity[number] = 1'b1;
    end
    base_window_end = 1.0e12;
    base_new_seen = 1'b0;
  endfunction

  // Pending PCR checks, taken once the counts around departure are known
  class pcr_check;
    real          departure_ns;
    logic [7:0]   flags;
    logic [47:0]  field;
    int           stream;
    int           program_number;
    bit           pts_present;
    logic [32:0]  pts;
  endclass

  pcr_check pcr_pending[$];

  // A PCR is judged 0.4 clk_core cycle after its window closes, so that a
  // clk_stc edge on the window's last instant is counted first
  real pcr_settle_ns;

  // A valid PCR: count wraps and, where asked, the PTS lead over it
  function automatic void pcr_accepted(pcr_check check);
    longint unsigned value;
    logic [32:0] lead;
    value = pcr_value(check.field);
    if (value + PCR_MODULUS / 2 < last_pcr) begin
      pcr_wraps++;
      note($sformatf("PCR wraps from %0d to %0d", last_pcr, value));
    end
    last_pcr = value;
    pcr_valid_seen++;
    pcr_checked[check.stream]++;
    if (pts_lead_check && check.pts_present) begin
      lead = check.pts - 33'(value / 300);
      if (lead > 33'd180000) begin
        fail($sformatf("stream %0d program %0d: PTS %0d is not within 2 s after the PCR base %0d",
                       check.stream, check.program_number, check.pts, value / 300));
      end
    end
  endfunction

  function automatic bit pcr_matches(time_base base, pcr_check check);
    longint unsigned counts[$];
    stc_counts_between(check.departure_ns - eg_ns, check.departure_ns + eg_ns, base.continued, base.shift,
                       counts);
    if (!base.valid) begin
      return check.flags == 8'h00 && check.field == 48'hFFFF_FFFF_FFFF;
    end
    if ((check.flags & 8'h7F) != PCR_FLAG) begin
      return 1'b0;
    end
    foreach (counts[i]) begin
      if (check.field == pcr_field(system_time(counts[i], base.offset))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Distance from departure to the nearest instant at which the system time
  // equals the PCR, positive when the PCR is ahead. found is clear when no
  // tick that the bench keeps carries the PCR's value.
  function automatic real pcr_error_ns(time_base base, pcr_check check, output bit found);
    longint unsigned count;
    real from;
    real to;
    int first;
    found = 1'b0;
    first = (stc_edges > 16) ? stc_edges - 16 : 0;
    for (int i = first; i < stc_edges; i++) begin
      count = base.continued ? stc_edge_total[i % 16] + base.shift : stc_edge_count[i % 16];
      if (pcr_field(system_time(count, base.offset)) == check.field) begin
        found = 1'b1;
        from = stc_edge_ns[i % 16];
        to = (i + 1 < stc_edges) ? stc_edge_ns[(i + 1) % 16] : $realtime;
        if (check.departure_ns < from) begin
          return from - check.departure_ns;
        end
        if (check.departure_ns >= to) begin
          return to - check.departure_ns;
        end
        return 0.0;
      end
    end
    return 0.0;
  endfunction

  // Largest PCR errors ahead of and behind departure, and the PCRs outside
  // the window with the largest error among them
  real pcr_ahead_ns = 0.0;
  real pcr_behind_ns = 0.0;
  int  pcr_misses = 0;
  real pcr_worst_ns = 0.0;

  function automatic real pcr_error(time_base base, pcr_check check, output bit found);
    real error;
    error = pcr_error_ns(base, check, found);
    if (found && error > pcr_ahead_ns) begin
      pcr_ahead_ns = error;
    end
    if (found && -error > pcr_behind_ns) begin
      pcr_behind_ns = -error;
    end
    return error;
  endfunction

  function automatic string pcr_error_text(pcr_check check);
    real error;
    bit found;
    if (!base_now.valid || (check.flags & 8'h7F) != PCR_FLAG) begin
      return "";
    end
    error = pcr_error(base_now, check, found);
    if (!found) begin
      return ", no tick in the last 16 carries its value";
    end
    pcr_misses++;
    if (error * error > pcr_worst_ns * pcr_worst_ns) begin
      pcr_worst_ns = error;
    end
    if (error < 0.0) begin
      return $sformatf(", PCR %0.3f ns behind departure", -error);
    end
    return $sformatf(", PCR %0.3f ns ahead of departure", error);
  endfunction

  // Programs whose first PCR on the current time base has not been seen
  function automatic int discontinuity_owed(int programs[$]);
    int count;
    count = 0;
    foreach (programs[i]) begin
      if (base_now.discontinuity[programs[i]]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void pcr_evaluate(pcr_check check);
    longint unsigned counts[$];
    bit discontinuity;
    bit in_window;
    bit found;
    stc_counts_between(check.departure_ns - eg_ns, check.departure_ns + eg_ns, 1'b0, 0, counts);
    discontinuity = check.flags[7];
    in_window = check.departure_ns < base_window_end && !base_new_seen && base_before != null;
    if (pcr_matches(base_now, check)) begin
      base_new_seen = 1'b1;
      if (base_now.valid) begin
        if (discontinuity != base_now.discontinuity[check.program_number]) begin
          fail($sformatf("stream %0d program %0d: PCR discontinuity bit %0d, expected %0d",
                         check.stream, check.program_number, discontinuity,
                         base_now.discontinuity[check.program_number]));
        end
        base_now.discontinuity[check.program_number] = 1'b0;
        void'(pcr_error(base_now, check, found));
        pcr_accepted(check);
      end else begin
        pcr_invalid_seen++;
      end
    end else if (in_window && check.flags == 8'h00 && check.field == 48'hFFFF_FFFF_FFFF) begin

      // Left out while the new offset is reduced
      pcr_invalid_seen++;
    end else if (in_window && pcr_matches(base_before, check)) begin
      if (base_before.valid) begin
        if (discontinuity != base_before.discontinuity[check.program_number]) begin
          fail($sformatf("stream %0d program %0d: PCR discontinuity bit %0d under the old offset",
                         check.stream, check.program_number, discontinuity));
        end
        base_before.discontinuity[check.program_number] = 1'b0;
        void'(pcr_error(base_before, check, found));
        pcr_accepted(check);
      end else begin
        pcr_invalid_seen++;
      end
    end else begin
      string seen;
      seen = "";
      foreach (counts[i]) begin
        seen = {seen, $sformatf(" %0d", system_time(counts[i], base_now.offset))};
      end
      fail({$sformatf("stream %0d program %0d: PCR flags %02h field %012h (value %0d) departing at %0.3f ns, ",
                      check.stream, check.program_number, check.flags, check.field, pcr_value(check.field),
                      check.departure_ns),
            $sformatf("time base %s, system time within %0.3f ns:%s%s", base_now.valid ? "valid" : "invalid",
                      eg_ns, seen, pcr_error_text(check))});
    end
  endfunction

  function automatic void pcr_service();
    while (pcr_pending.size() > 0 && pcr_pending[0].departure_ns + pcr_settle_ns < $realtime) begin
      pcr_evaluate(pcr_pending.pop_front());
    end
  endfunction

  // Program configuration used by the runs
  function automatic program_context make_context(int program_number, int stream, bit pcr, int generation);
    program_context settings;
    settings = new();
    settings.pid       = 13'(16'h0100 + ((generation * PROGRAMS + program_number) % 7680));
    settings.stream_id = (program_number % 3 == 2) ? 8'(8'hC0 + program_number % 32)
                                                   : 8'(8'hE0 + program_number % 16);
    settings.stream    = 4'(stream);
    settings.enable    = 1'b1;
    settings.pcr       = pcr;
    settings.tb_leak   = 16'hFFFF;
    settings.mb_leak   = 16'hFFFF;
    settings.eb_leak   = 16'h1000;
    settings.tb_size   = 10'd1023;
    settings.mb_size   = 20'hFFFFF;
    settings.eb_size   = 22'h3FFFFF;
    return settings;
  endfunction

  // Set up the board that a context write will serve
  function automatic program_board open_board(int program_number, program_context settings);
    program_board board;
    program_board previous;
    previous = boards[program_number];
    board = new(program_number, settings, generation_count);
    board.bucket_slack = 4 * PACKET_BYTES;
    if (previous != null && !previous.retired) begin
      board.cc = previous.cc;
      board.reset_losses = previous.reset_losses;
    end
    boards[program_number] = board;
    pid_owner[int'(settings.pid)] = board;
    return board;
  endfunction

  // Make the next access unit of a program
  function automatic access_unit make_unit(program_board board);
    access_unit unit;
    int length;
    int mode;
    int p;
    p = board.program_number;
    length = random_range(unit_min[p], unit_max[p]);
    unit = new(p, board.units_made, length);
    board.units_made++;
    // Mode 3 draws one of the others or a DTS flag alone, which counts as neither
    mode = pts_mode[p];
    if (mode == 3) begin
      mode = random_range(0, 3);
    end
    unit.pts_present = (mode == 1 || mode == 2);
    unit.dts_present = (mode >= 2);
    if (pts_from_time) begin
      unit.pts = 33'((stc_total + encoder_base) / 300 + 45000);
    end else begin
      unit.pts = 33'(64'h1_FFFF_0000 + unit.number * 3003 + p * 17);
    end
    unit.dts = unit.pts - 33'd3003;
    unit.fill(data_seed);
    return unit;
  endfunction

  // Name a bucket in messages
  function automatic string bucket_name(int bucket);
    case (bucket)
      0:       return "transport";
      1:       return "multiplex";
      default: return "elementary";
    endcase
  endfunction

  // Bytes that the leak must add before the next packet of a limited program
  function automatic longint limit_needed(program_board board);
    return board.limit_charged - board.limit_excess;
  endfunction

  function automatic real limit_due_ns(program_board board);
    return real'(limit_needed(board)) * 256.0 / real'(board.limit_leak) * sweep_ns;
  endfunction

  // Follow one bucket of a program from its first packet on. Once the bucket
  // is empty, every packet leaves within three sweeps of the time at which
  // the leak has refilled what the earlier packets charged.
  function automatic void limit_timing(program_board board, real departure_ns, int chunk, bit first);
    real elapsed;
    real due;
    int charge;
    case (board.limit_bucket)
      0:       charge = PACKET_BYTES;
      1:       charge = PAYLOAD_BYTES;
      default: charge = first ? PAYLOAD_BYTES : chunk;
    endcase
    if (board.limit_packets == 0) begin
      board.limit_origin_ns = departure_ns;
    end else if (limit_needed(board) > 0) begin
      elapsed = departure_ns - board.limit_origin_ns;
      due = limit_due_ns(board);
      board.limit_checked++;
      if (elapsed - due > board.limit_worst_ns || due - elapsed > board.limit_worst_ns) begin
        board.limit_worst_ns = (elapsed > due) ? elapsed - due : due - elapsed;
      end
      if (elapsed < due - 3.0 * sweep_ns || elapsed > due + 3.0 * sweep_ns) begin
        fail($sformatf("program %0d: packet %0d leaves %0.0f ns after the first, its %s leak refills it in %0.0f ns",
                       board.program_number, board.limit_packets, elapsed, bucket_name(board.limit_bucket), due));
      end
    end
    board.limit_charged += charge;
    board.limit_packets++;
  endfunction

  // A limited program whose next packet is overdue
  function automatic void limit_overdue(program_board board);
    real elapsed;
    if (board.limit_packets == 0) begin
      fail($sformatf("program %0d: no packet while its %s buffer limits it",
                     board.program_number, bucket_name(board.limit_bucket)));
      return;
    end
    elapsed = $realtime - board.limit_origin_ns;
    if (elapsed > limit_due_ns(board) + 4.0 * sweep_ns + 4.0 * slot_ns) begin
      fail($sformatf("program %0d: packet %0d is overdue, its %s buffer refilled %0.0f ns after the first",
                     board.program_number, board.limit_packets, bucket_name(board.limit_bucket),
                     limit_due_ns(board)));
    end
  endfunction

  // Pick order on one stream whose programs only the elementary buffer limits
  bit pick_active = 1'b0;
  int pick_stream = 0;
  int pick_programs[$];
  int pick_checked = 0;

  // Eligible program with the highest urgency key, the lowest on a tie, or -1
  function automatic int pick_expected();
    int best;
    longint best_key;
    longint headroom;
    best = -1;
    best_key = -1;
    foreach (pick_programs[i]) begin
      headroom = boards[pick_programs[i]].buckets.elementary.headroom_bytes();
      if (headroom >= PAYLOAD_BYTES && (headroom >> 6) > best_key) begin
        best = pick_programs[i];
        best_key = headroom >> 6;
      end
    end
    return best;
  endfunction

  function automatic string pick_keys();
    string text;
    text = "";
    foreach (pick_programs[i]) begin
      text = {text, $sformatf(" %0d:%0d", pick_programs[i],
                              boards[pick_programs[i]].buckets.elementary.headroom_bytes() >> 6)};
    end
    return text;
  endfunction

  function automatic void pick_order(int stream, int program_number);
    int expected;
    if (!pick_active || stream != pick_stream) begin
      return;
    end
    expected = pick_expected();
    pick_checked++;
    if (expected != program_number) begin
      fail($sformatf("stream %0d pick %0d: %s, expected program %0d from the keys%s", stream, pick_checked,
                     (program_number < 0) ? "null packet" : $sformatf("program %0d", program_number),
                     expected, pick_keys()));
    end
  endfunction

  // Latencies in clk_core edges, counted as core_cycle reads at the edge
  localparam int SLOT_EDGES      = 4 * SLOT_CYCLES;
  localparam int DUE_LAG_EDGES   = 3 * SLOT_EDGES;
  localparam int RATE_LAG_EDGES  = 8;
  localparam int PORT_LAG_EDGES  = 4;

  // clk_pkt cycles from edge 0 of the offset's tick to a valid time base.
  // The reply leaves 12 clk_pkt cycles after the port takes the beat at the
  // earliest, and the tick comes at most one tick spacing later (15 clk_pkt
  // cycles at 2.5 ns, 17 at 2.222 ns), so the time base is valid at most
  // 43 + spacing - 12 clk_pkt cycles after the reply departs.
  localparam int TIME_BASE_PKT_CYCLES = 43;
  localparam int REPLY_LEAD_PKT_CYCLES = 12;
  int tick_pkt_cycles;
  int reply_to_valid_pkt_cycles;

  // RATE commands on their way to the egress. The bench follows the
  // configuration controller: one changed stream a clk_eg cycle, lowest first.
  longint rate_taken_edge[$];
  int     rate_taken_stream[$];
  bit     rate_dirty[STREAMS];
  longint rate_dirty_edge[STREAMS];
  longint rate_launch[STREAMS];

  // A slot boundary seen at the egress port
  longint grid_edge = -1;

  // First slot boundary at or after a cycle
  function automatic longint boundary_from(longint cycle);
    longint late;
    late = ((cycle - grid_edge) % SLOT_EDGES + SLOT_EDGES) % SLOT_EDGES;
    return (late == 0) ? cycle : cycle + SLOT_EDGES - late;
  endfunction

  // Due timing while every accumulator counts from zero. The dues of each
  // stream follow from the boundary that first adds its rate, and they leave
  // one a slot in the order of their boundaries, so every departure is known
  // to the clk_eg cycle.
  bit     due_active = 1'b0;
  int     due_rate[STREAMS];
  longint due_seen_edge[$];
  int     due_seen_stream[$];

  function automatic void due_departure(int stream, longint cycle);
    if (due_active) begin
      due_seen_edge.push_back(cycle);
      due_seen_stream.push_back(stream);
    end
  endfunction

  // Port edges of the dues up to a cycle, in the order in which they are
  // served, with the stream and boundary of each
  function automatic void due_edges(longint last_edge, ref longint edges[$], ref int streams[$],
                                    ref longint boundaries[$]);
    longint dues[$];
    longint boundary;
    longint departure;
    longint previous;

    // Every carry of every stream, keyed by boundary and then stream
    edges.delete();
    streams.delete();
    boundaries.delete();
    for (int s = 0; s < STREAMS; s++) begin
      if (due_rate[s] == 0) begin
        continue;
      end
      boundary = boundary_from(rate_launch[s] + RATE_LAG_EDGES);
      for (longint added = 1; boundary + DUE_LAG_EDGES + PORT_LAG_EDGES <= last_edge; added++) begin
        if ((added * due_rate[s]) / RATE_ONE != ((added - 1) * due_rate[s]) / RATE_ONE) begin
          dues.push_back(boundary * STREAMS + s);
        end
        boundary += SLOT_EDGES;
      end
    end
    dues.sort();

    // Serve them one a slot, from three slots after their boundary
    previous = -SLOT_EDGES;
    foreach (dues[i]) begin
      boundary = dues[i] / STREAMS;
      departure = boundary + DUE_LAG_EDGES;
      if (departure < previous + SLOT_EDGES) begin
        departure = previous + SLOT_EDGES;
      end
      previous = departure;
      if (departure + PORT_LAG_EDGES > last_edge) begin
        break;
      end
      edges.push_back(departure + PORT_LAG_EDGES);
      streams.push_back(int'(dues[i] % STREAMS));
      boundaries.push_back(boundary);
    end
  endfunction

  // Check the departures up to a cycle against the dues. Returns how many
  // left in slot n + 3, with each stream's share in counts.
  function automatic int due_check(longint last_edge, ref int counts[STREAMS]);
    longint edges[$];
    int streams[$];
    longint boundaries[$];
    int seen;
    int prompt;
    foreach (counts[s]) begin
      counts[s] = 0;
    end
    due_edges(last_edge, edges, streams, boundaries);
    seen = 0;
    prompt = 0;
    foreach (edges[i]) begin
      if (seen >= due_seen_edge.size()) begin
        fail($sformatf("stream %0d: due of the boundary at cycle %0d did not leave (expected at cycle %0d)",
                       streams[i], boundaries[i], edges[i]));
        return prompt;
      end
      if (due_seen_stream[seen] != streams[i] || due_seen_edge[seen] != edges[i]) begin
        fail($sformatf("stream %0d: due of the boundary at cycle %0d should leave at cycle %0d, stream %0d left at cycle %0d",
                       streams[i], boundaries[i], edges[i], due_seen_stream[seen], due_seen_edge[seen]));
        return prompt;
      end
      if (edges[i] == boundaries[i] + DUE_LAG_EDGES + PORT_LAG_EDGES) begin
        prompt++;
        counts[streams[i]]++;
      end
      seen++;
    end
    while (seen < due_seen_edge.size() && due_seen_edge[seen] <= last_edge) begin
      fail($sformatf("stream %0d left at cycle %0d with no due", due_seen_stream[seen], due_seen_edge[seen]));
      seen++;
    end
    return prompt;
  endfunction

  // Departures in port order, each with its first edge and whether it was a
  // null packet, for judging dues and free slots afterwards
  bit     departure_log_on = 1'b0;
  longint departure_log_edge[$];
  int     departure_log_stream[$];
  bit     departure_log_null[$];

  function automatic void log_departure(int stream, longint port_edge, bit is_null);
    if (departure_log_on) begin
      departure_log_edge.push_back(port_edge);
      departure_log_stream.push_back(stream);
      departure_log_null.push_back(is_null);
    end
  endfunction

  // PES headers seen at the limits of PES_packet_length
  int pes_length_zero = 0;
  int pes_length_full = 0;

  // Leftover jobs of egress and packetizer resets
  // A stream owes a packet for each due that rst_eg_n cleared while it had a
  // job not yet sent, and for each due that rst_pkt_n served with a null
  // packet, and staging drops its next packets to pay them. At rst_eg_n
  // those are the dues still waiting, which fell in the last DUE_WAIT_SLOTS
  // boundaries (three slots of lag and the 16 entries of the due queue). At
  // rst_pkt_n they are the dues decided during the reset, those waiting at
  // its start and those that fall in it. Each program may lose that many
  // packets, and its stream no more than that in all. A later reset opens
  // the window again for every grant still held. Packets built after the
  // window must not be lost. A packet that leaves as its stream's
  // LEFTOVER_DEPARTURES-th after the window was built after it, because the
  // two staging buffers hold at most two built before, so the program's
  // allowance ends with that packet. The window lasts LEFTOVER_SLOTS after
  // the reset, the time in which the packetizer passes the 32 jobs that its
  // queue can hold.
  localparam int DUE_WAIT_SLOTS      = 19;
  localparam int LEFTOVER_SLOTS      = 64;
  localparam int LEFTOVER_DEPARTURES = 3;

  real          leftover_end_ns = -1.0e9;
  real          leftover_fall_ns;
  bit           leftover_egress = 1'b0;
  bit           leftover_packetizer = 1'b0;
  int           leftover_rates[STREAMS];
  int           leftover_departures[STREAMS];
  bit           leftover_program[PROGRAMS];
  int           leftover_generation;
  int           leftover_pool[STREAMS];

  function automatic int dues_within(int rate, int slots);
    return rate * slots / RATE_ONE + 1;
  endfunction

  // Note the programs and rates at the reset, and open the window
  function automatic void leftover_reset(bit packetizer);
    if (!leftover_egress && !leftover_packetizer) begin
      leftover_fall_ns = $realtime;
      leftover_generation = generation_count;
      foreach (leftover_rates[s]) begin
        leftover_rates[s] = 0;
      end
      foreach (leftover_program[p]) begin
        leftover_program[p] = 1'b0;
      end
    end
    leftover_egress |= !packetizer;
    leftover_packetizer |= packetizer;
    foreach (leftover_rates[s]) begin
      if (block_rates != null && block_rates.rates[s] > leftover_rates[s]) begin
        leftover_rates[s] = block_rates.rates[s];
      end
    end
    foreach (boards[p]) begin
      if (boards[p] != null) begin
        leftover_program[p] = 1'b1;
      end
    end
    leftover_end_ns = 1.0e18;
    foreach (leftover_departures[s]) begin
      leftover_departures[s] = 0;
    end
  endfunction

  // Grant each program its stream's dues, once both domains are out of
  // reset. A program that a core reset started again has no leftover jobs.
  function automatic void leftover_release();
    program_board board;
    int rate;
    int slots;
    int grant[STREAMS];
    bit granted[STREAMS];
    slots = DUE_WAIT_SLOTS + int'($ceil(($realtime - leftover_fall_ns) / slot_ns));
    foreach (grant[s]) begin
      grant[s] = 0;
      granted[s] = 1'b0;
      if (leftover_egress) begin
        grant[s] += dues_within(leftover_rates[s], DUE_WAIT_SLOTS);
      end
      if (leftover_packetizer) begin
        grant[s] += dues_within(leftover_rates[s], slots);
      end
    end
    foreach (leftover_program[p]) begin
      board = boards[p];
      if (!leftover_program[p] || board == null || board.generation > leftover_generation) begin
        continue;
      end
      board.reset_losses += grant[int'(board.settings.stream)];
      granted[int'(board.settings.stream)] = 1'b1;
    end
    foreach (granted[s]) begin
      if (granted[s]) begin
        leftover_pool[s] += grant[s];
      end
    end
    leftover_egress = 1'b0;
    leftover_packetizer = 1'b0;
    leftover_end_ns = $realtime + real'(LEFTOVER_SLOTS) * slot_ns;
  endfunction

  function automatic void leftover_departure(int stream, real departure_ns);
    if (departure_ns > leftover_end_ns) begin
      leftover_departures[stream]++;
    end
  endfunction

  // Count losses and null packets from here on
  function automatic void loss_count_start();
    foreach (stream_losses[s]) begin
      stream_losses[s] = 0;
      loss_latest_index[s] = -1;
      window_nulls[s] = 0;
      window_first_index[s] = -1;
      reset_cuts[s] = 0;
    end
    null_window_start_ns = 1.0e18;
    null_window_end_ns = 1.0e18;
  endfunction

  function automatic void window_null(int stream, real departure_ns);
    last_null_ns[stream] = departure_ns;
    if (departure_ns >= null_window_start_ns && departure_ns <= null_window_end_ns) begin
      if (window_nulls[stream] == 0) begin
        window_first_index[stream] = stream_departures[stream] - 1;
      end
      window_nulls[stream]++;
    end
  endfunction

  // A stream's pool closes with the allowance of its last program
  function automatic void leftover_pool_close(int stream);
    foreach (boards[p]) begin
      if (boards[p] != null && int'(boards[p].settings.stream) == stream && boards[p].reset_losses > 0) begin
        return;
      end
    end
    leftover_pool[stream] = 0;
  endfunction

  // Expected packet check
  function automatic string field_name(int index, ts_packet expected);
    int field;
    if (index == 0) return "sync byte";
    if (index == 1 || index == 2) return "PUSI or PID";
    if (index == 3) return "adaptation control or continuity counter";
    field = (expected.bytes[3][5]) ? expected.bytes[4] + 1 : 0;
    if (index < 4 + field) return "adaptation field";
    if (expected.first && index < 4 + field + 9) return "PES header";
    if (expected.first && index < 4 + field + 9 + 10) return "PES header or timestamps";
    return "payload";
  endfunction

  function automatic void check_program_packet(int stream, ts_packet received, real departure_ns,
                                               bit corrupt_tolerated);
    logic [12:0] pid;
    logic [3:0]  cc;
    program_board board;
    ts_packet expected;
    access_unit unit;
    int gap;
    int owed;
    int mismatch;
    logic [12:0] expected_pid;

    pid = received.pid();
    cc  = received.cc();
    if (!pid_owner.exists(int'(pid))) begin
      if (!corrupt_tolerated) begin
        fail($sformatf("stream %0d: packet with unknown PID %04h", stream, pid));
      end
      return;
    end
    board = pid_owner[int'(pid)];

    // Stream and leftovers
    if (board.quiet) begin
      fail($sformatf("stream %0d: program %0d sends before its context is written",
                     stream, board.program_number));
    end
    if (int'(board.settings.stream) != stream) begin
      fail($sformatf("stream %0d: PID %04h belongs to program %0d on stream %0d",
                     stream, pid, board.program_number, board.settings.stream));
    end
    if (board.retired) begin
      board.leftovers++;
      if (board.leftovers > 3) begin
        fail($sformatf("stream %0d: packet %0d of program %0d after the core reset, at most 3 staged may leave",
                       stream, board.leftovers, board.program_number));
      end
    end
    if (board.units.size() == 0) begin
      if (!corrupt_tolerated) begin
        fail($sformatf("stream %0d: packet of program %0d (PID %04h) with no data sent",
                       stream, board.program_number, pid));
      end
      return;
    end

    // PID change
    expected_pid = board.settings.pid;
    if (board.pid_moving && pid == board.old_pid) begin
      expected_pid = board.old_pid;
      if (board.new_pid_seen) begin
        fail($sformatf("program %0d: old PID %04h after the new PID %04h was seen",
                       board.program_number, board.old_pid, board.settings.pid));
      end
      if (board.pid_write_answered) begin
        board.old_after_reply++;
        if (board.old_after_reply == 5) begin
          fail($sformatf("program %0d: %0d packets with the old PID %04h after the write was answered",
                         board.program_number, board.old_after_reply, board.old_pid));
        end
      end
    end else if (board.pid_moving) begin
      board.new_pid_seen = 1'b1;
    end

    // Continuity gap after a packetizer or egress reset
    gap = int'(4'(cc - board.cc));
    if (gap == 1 && board.gap_allowance == 0 && spare_losses > 0) begin
      spare_losses--;
      board.gap_allowance = 1;
    end
    if (corrupt_tolerated && gap != 0) begin
      note($sformatf("stream %0d: packet in flight at the reset has continuity %0d, taken as lost",
                     stream, cc));
      reset_cuts[stream]++;
      return;
    end
    if (gap != 0) begin
      owed = (board.reset_losses < leftover_pool[stream]) ? board.reset_losses : leftover_pool[stream];
      if (gap <= board.gap_allowance + owed || board.lossy) begin
        if (gap > board.gap_allowance && !board.lossy) begin
          board.reset_losses -= gap - board.gap_allowance;
          leftover_pool[stream] -= gap - board.gap_allowance;
        end
        note($sformatf("program %0d: %0d packets lost to the reset (continuity %0d to %0d)",
                       board.program_number, gap, board.cc, cc));
        stream_losses[stream] += gap;
        if (board.departure_index > loss_latest_index[stream]) begin
          loss_latest_index[stream] = board.departure_index;
        end
        for (int i = 0; i < gap && board.units.size() > 0; i++) begin
          unit = board.units[0];
          board.offset += unit.chunk_at(board.offset, board.settings.pcr);
          if (board.offset >= unit.length) begin
            void'(board.units.pop_front());
            board.offset = 0;
          end
        end
        board.cc = cc;
        board.gap_allowance = 0;
        if (board.units.size() == 0) begin
          return;
        end
      end else begin
        fail($sformatf("stream %0d program %0d: continuity counter %0d, expected %0d",
                       stream, board.program_number, cc, board.cc));
        board.cc = cc;
      end
    end

    // Compare against the model
    unit = board.units[0];
    expected = program_packet(unit, board.offset, expected_pid, board.settings.stream_id,
                              board.settings.pcr, board.cc);
    pick_order(stream, board.program_number);
    if (board.limit_bucket >= 0) begin
      limit_timing(board, departure_ns, expected.chunk, expected.first);
    end
    mismatch = -1;
    for (int i = 0; i < PACKET_BYTES; i++) begin
      if (expected.pcr_slot && i >= 5 && i <= 11) begin
        continue;
      end
      if (received.bytes[i] != expected.bytes[i]) begin
        mismatch = i;
        break;
      end
    end
    if (mismatch >= 0 && corrupt_tolerated) begin
      note($sformatf("stream %0d: packet in flight at the reset differs at byte %0d, taken as lost",
                     stream, mismatch));
      reset_cuts[stream]++;
      board.gap_allowance++;
      return;
    end
    board.gap_allowance = 0;
    if (leftover_departures[stream] >= LEFTOVER_DEPARTURES && board.reset_losses > 0) begin
      board.reset_losses = 0;
      leftover_pool_close(stream);
    end
    if (mismatch < 0 && expected.first && pes_packet_length(unit) == 0) begin
      pes_length_zero++;
    end
    if (mismatch < 0 && expected.first && pes_packet_length(unit) == 65535) begin
      pes_length_full++;
    end
    if (mismatch >= 0) begin
      fail($sformatf("stream %0d program %0d unit %0d offset %0d cc %0d: byte %0d (%s) is %02h, expected %02h",
                     stream, board.program_number, unit.number, board.offset, board.cc, mismatch,
                     field_name(mismatch, expected), received.bytes[mismatch], expected.bytes[mismatch]));
      if (!board.dumped) begin
        board.dumped = 1'b1;
        dump("received", received.bytes);
        dump("expected", expected.bytes);
      end
    end

    // PCR, checked once the counts around departure are known
    if (expected.pcr_slot) begin
      pcr_check check;
      check = new();
      check.departure_ns   = departure_ns;
      check.flags          = received.bytes[5];
      check.field          = {received.bytes[6], received.bytes[7], received.bytes[8],
                              received.bytes[9], received.bytes[10], received.bytes[11]};
      check.stream         = stream;
      check.program_number = board.program_number;
      check.pts_present    = unit.pts_present && unit.number >= board.timed_from;
      check.pts            = unit.pts;
      pcr_pending.push_back(check);
      board.pcr_packets++;
    end

    // Bucket bound
    begin
      longint sweeps;
      sweeps = longint'(($realtime - board.bucket_origin_ns) / sweep_ns) + 1;
      board.buckets.sweep(sweeps - board.bucket_sweeps);
      board.bucket_sweeps = sweeps;
      board.buckets.charge(expected.chunk, expected.first);
      if (board.buckets.lowest() < -board.bucket_slack) begin
        fail($sformatf("program %0d: delivery exceeds its T-STD buckets (headroom %0d bytes)",
                       board.program_number, board.buckets.lowest()));
      end
    end

    // Advance
    board.departure_index = stream_departures[stream] - 1;
    board.packets++;
    board.cc = board.cc + 4'd1;
    board.offset += expected.chunk;
    if (board.offset >= unit.length) begin
      void'(board.units.pop_front());
      board.offset = 0;
      board.units_done++;
    end
  endfunction

  // Reset of every bench structure at the start of a run
  function automatic void bench_init();
    tick_pkt_cycles = (STC_PERIOD_PS + pkt_ps - 1) / pkt_ps;
    reply_to_valid_pkt_cycles = TIME_BASE_PKT_CYCLES + tick_pkt_cycles - REPLY_LEAD_PKT_CYCLES;
    pcr_settle_ns = (eg_ps + core_ps * 2 / 5) / 1000.0;
    block_rates = new();
    block_rates.clear();
    base_now = new();
    base_now.valid = 1'b0;
    base_before = null;
    base_window_end = 0.0;
    staging_word = 'x;
    for (int p = 0; p < PROGRAMS; p++) begin
      sending[p]        = 1'b0;
      unit_budget[p]    = -1;
      unit_min[p]       = 100;
      unit_max[p]       = 2000;
      segment_max[p]    = SEGMENT_BEATS;
      pts_mode[p]       = 3;
      credits[p]        = START_CREDITS;
      credit_returns[p] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      stream_packets[s]  = 0;
      stream_nulls[s]    = 0;
      stream_departures[s] = 0;
      pcr_checked[s]     = 0;
      measure_program[s] = 0;
      measure_null[s]    = 0;
    end
  endfunction

endpackage

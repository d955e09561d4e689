// Egress receiver and checker

module egress_monitor
  import tsmux_model_pkg::*;
  import tsmux_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         test_mode,
  input  logic [1:0]   phase,
  input  logic         phase_known,
  input  logic         rst_eg_n,
  input  logic [127:0] egr_tdata,
  input  logic [15:0]  egr_tkeep,
  input  logic [3:0]   egr_tdest,
  input  logic         egr_tuser,
  input  logic         egr_tlast,
  input  logic         egr_tvalid
);

  // clk_eg reset as the block takes it, checked from the third edge on
  bit sync1 = 1'b1;
  bit sync2 = 1'b1;
  bit in_reset;
  bit reset_seen;

  // Framing
  bit       grid_known;
  longint   grid_origin;
  int       beat_index;
  int       quiet;
  int       packet_stream;
  real      departure_ns;
  longint   packet_slot;
  longint   packet_edge;
  ts_packet assembling;

  function automatic longint slot_of(longint cycle);
    return (cycle - grid_origin) / SLOT_CYCLES;
  endfunction

  function automatic bit in_measure(longint slot);
    return measure_active && slot >= measure_start && slot < measure_end;
  endfunction

  // Reply against the oldest packet that waits for one
  function automatic void take_reply();
    config_packet packet;
    real waited;
    if (egr_tlast !== 1'b1 || egr_tkeep !== 16'hFFFF || egr_tdest !== 4'd0) begin
      fail($sformatf("reply framing: tlast %b tkeep %04h tdest %0d", egr_tlast, egr_tkeep, egr_tdest));
    end
    replies++;
    if (config_waiting.size() == 0) begin
      fail($sformatf("reply %032h with no configuration packet outstanding", egr_tdata));
      return;
    end
    packet = config_waiting[0];
    if (!packet.sent) begin
      fail("reply before its configuration packet was fully sent");
    end
    void'(config_waiting.pop_front());
    packet.answered  = 1'b1;
    packet.answer    = egr_tdata;
    packet.answer_ns = $realtime;
    packet.answer_cycle = core_cycle;
    if (egr_tdata[7:0] != 8'(packet.beats.size()) || egr_tdata[15:8] != packet.last_tag ||
        egr_tdata[23:16] != {5'd0, packet.status} || egr_tdata[63:24] != 40'd0) begin
      fail($sformatf("reply to packet %0d is %016h, expected %0d commands, tag %02h, status %0d",
                     packet.number, egr_tdata[63:0], packet.beats.size(), packet.last_tag, packet.status));
    end
    if (packet.data_known && egr_tdata[127:64] != packet.data) begin
      fail($sformatf("reply to packet %0d carries data %016h, expected %016h",
                     packet.number, egr_tdata[127:64], packet.data));
    end
    if (packet.offset_write) begin
      base_window_end = $realtime + 400.0 * eg_ns;
    end
    if (packet.moved != null) begin
      packet.moved.pid_write_answered = 1'b1;
    end

    // Time since it could first leave, in slots
    waited = ($realtime - ((packet.sent_ns > last_reply_ns) ? packet.sent_ns : last_reply_ns)) / slot_ns;
    last_reply_ns = $realtime;
    if (int'(waited) > longest_reply_slots) begin
      longest_reply_slots = int'(waited);
    end
    if (waited > reply_wait_limit) begin
      fail($sformatf("reply to packet %0d waited %0d slots", packet.number, int'(waited)));
    end
  endfunction

  // Whole packet received
  function automatic void take_packet();
    ts_packet expected;
    logic [12:0] pid;
    bit tolerated;
    pid = assembling.pid();
    leftover_departure(packet_stream, departure_ns);
    log_departure(packet_stream, packet_edge, pid == NULL_PID);

    // A packet that the packetizer reset can cut departs from one slot
    // before the reset to five clk_eg cycles after it
    tolerated = departure_ns >= pkt_fall_ns - slot_ns && departure_ns <= pkt_fall_ns + 5.0 * eg_ns;
    if (transport_forbidden) begin
      fail($sformatf("stream %0d sends a packet before its rate is written again", packet_stream));
    end
    if (pid == NULL_PID) begin
      expected = null_packet();
      foreach (expected.bytes[i]) begin
        if (assembling.bytes[i] != expected.bytes[i] && tolerated) begin
          note($sformatf("stream %0d: packet in flight at the reset differs at byte %0d, taken as lost",
                         packet_stream, i));
          break;
        end else if (assembling.bytes[i] != expected.bytes[i]) begin
          fail($sformatf("stream %0d: null packet byte %0d is %02h", packet_stream, i, assembling.bytes[i]));
          break;
        end
      end
      pick_order(packet_stream, -1);
      stream_nulls[packet_stream]++;
      window_null(packet_stream, departure_ns);
      null_total++;
      null_since_eg_reset++;
      if (in_measure(packet_slot)) begin
        measure_null[packet_stream]++;
      end
    end else begin
      check_program_packet(packet_stream, assembling, departure_ns, tolerated);
      stream_packets[packet_stream]++;
      program_packets_total++;
      if (in_measure(packet_slot)) begin
        measure_program[packet_stream]++;
      end
    end
  endfunction

  // Packet cut by the egress reset
  function automatic void cut_packet();
    logic [12:0] pid;
    note($sformatf("stream %0d: packet cut after %0d beats by the egress reset", packet_stream, beat_index));
    pid = assembling.pid();
    if (pid_owner.exists(int'(pid))) begin
      pid_owner[int'(pid)].gap_allowance = 1;
    end
  endfunction

  task automatic sample();
    bit was_in_reset;
    longint slot;

    eg_cycles++;
    was_in_reset = in_reset;
    in_reset = !sync2;
    sync2 = sync1;
    sync1 = rst_eg_n;

    if (in_reset) begin
      reset_seen = 1'b1;
    end
    if (!reset_seen) begin
      return;
    end
    if (was_in_reset) begin
      if (egr_tvalid !== 1'b0) begin
        fail("egr_tvalid is not low while clk_eg is in reset");
      end
      if (beat_index == 0 && egr_tvalid === 1'b1 && egr_tuser === 1'b0) begin
        assembling = new();
        assembling.bytes[1] = egr_tdata[15:8];
        assembling.bytes[2] = egr_tdata[23:16];
        packet_stream = int'(egr_tdest);
        beat_index = 1;
      end
      if (beat_index > 0) begin
        cut_packet();
      end
      beat_index = 0;
      quiet = 0;
      grid_known = 1'b0;
      measure_active = 1'b0;
      null_since_eg_reset = 0;
      return;
    end
    if ($isunknown(egr_tvalid)) begin
      fail("egr_tvalid is unknown");
      return;
    end

    // Measurement window on slot boundaries
    if (grid_known && (eg_cycles - grid_origin) % SLOT_CYCLES == 0) begin
      slot = slot_of(eg_cycles);
      if (measure_active && slot == measure_end) begin
        measure_active = 1'b0;
        measure_done = 1'b1;
      end
      if (measure_request > 0) begin
        measure_start = slot;
        measure_end = slot + measure_request;
        measure_request = 0;
        measure_active = 1'b1;
        measure_done = 1'b0;
        measure_replies = 0;
        foreach (measure_program[s]) begin
          measure_program[s] = 0;
          measure_null[s] = 0;
        end
      end
    end

    if (beat_index > 0) begin

      // Inside a packet
      if (egr_tvalid !== 1'b1) begin
        fail($sformatf("stream %0d: packet stops after %0d beats", packet_stream, beat_index));
        beat_index = 0;
        return;
      end
      if (egr_tuser !== 1'b0 || egr_tdest !== 4'(packet_stream) ||
          egr_tlast !== (beat_index == PACKET_BEATS - 1) ||
          egr_tkeep !== ((beat_index == PACKET_BEATS - 1) ? 16'h0FFF : 16'hFFFF)) begin
        fail($sformatf("stream %0d beat %0d framing: tuser %b tdest %0d tlast %b tkeep %04h",
                       packet_stream, beat_index, egr_tuser, egr_tdest, egr_tlast, egr_tkeep));
      end
      for (int i = 0; i < BEAT_BYTES; i++) begin
        if (16 * beat_index + i < PACKET_BYTES) begin
          assembling.bytes[16 * beat_index + i] = egr_tdata[8*i +: 8];
        end
      end
      beat_index++;
      if (beat_index == PACKET_BEATS) begin
        beat_index = 0;
        take_packet();
      end
    end else if (quiet > 0) begin
      if (egr_tvalid) begin
        fail("transfer inside a reply's slot");
      end
      quiet--;
    end else if (egr_tvalid) begin

      // Start of a transfer, on a slot boundary
      if (!grid_known) begin
        grid_known = 1'b1;
        grid_origin = eg_cycles;
        grid_edge = core_cycle - PORT_LAG_EDGES;
      end else if ((eg_cycles - grid_origin) % SLOT_CYCLES != 0) begin
        fail($sformatf("transfer starts %0d cycles into a slot", (eg_cycles - grid_origin) % SLOT_CYCLES));
        grid_origin = eg_cycles;
      end
      slot = slot_of(eg_cycles);
      if (egr_tuser) begin
        take_reply();
        if (in_measure(slot)) begin
          measure_replies++;
        end
        quiet = SLOT_CYCLES - 1;
      end else begin
        if ($isunknown(egr_tdata)) begin
          fail("egress data is unknown in a packet's first beat");
        end
        if (egr_tlast !== 1'b0 || egr_tkeep !== 16'hFFFF) begin
          fail($sformatf("stream %0d beat 0 framing: tlast %b tkeep %04h", egr_tdest, egr_tlast, egr_tkeep));
        end
        assembling = new();
        packet_stream = int'(egr_tdest);
        departure_ns = $realtime;
        packet_slot = slot;
        packet_edge = core_cycle;
        due_departure(packet_stream, core_cycle);
        stream_departures[packet_stream]++;
        for (int i = 0; i < BEAT_BYTES; i++) begin
          assembling.bytes[i] = egr_tdata[8*i +: 8];
        end
        beat_index = 1;
      end
    end
  endtask

  // Port values at the last clk_core edge, and whether clk_eg rose there
  logic [150:0] port_last;
  bit           port_last_known = 1'b0;
  bit           port_last_eg = 1'b0;

  // clk_eg passes every clk_core edge in test mode
  always @(posedge clk_core) begin
    logic [150:0] port_now;

    // Egress outputs change only after a clk_eg edge
    port_now = {egr_tdata, egr_tkeep, egr_tdest, egr_tuser, egr_tlast, egr_tvalid};
    if (port_last_known && !port_last_eg && port_now !== port_last) begin
      fail($sformatf("clk_core cycle %0d: egress outputs changed after an edge that is not a clk_eg edge",
                     core_cycle));
    end
    port_last = port_now;
    port_last_known = phase_known;
    port_last_eg = phase == 2'd3 || test_mode;

    if (phase_known && (phase == 2'd3 || test_mode)) begin
      sample();
    end
    pcr_service();
  end

endmodule

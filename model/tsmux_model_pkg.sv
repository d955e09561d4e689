// Multiplexer reference model

package tsmux_model_pkg;

  // Transport packet
  localparam int PACKET_BYTES  = 188;
  localparam int PAYLOAD_BYTES = 184;
  localparam int PCR_BYTES     = 8;
  localparam int PCR_FLAG      = 8'h10;
  localparam logic [12:0] NULL_PID = 13'h1FFF;

  // Block and link
  localparam int STREAMS        = 16;
  localparam int PROGRAMS       = 64;
  localparam int BEAT_BYTES     = 16;
  localparam int PACKET_BEATS   = 12;
  localparam int SLOT_CYCLES    = 12;
  localparam int PACKET_BITS    = 1504;
  localparam int RING_SRAMS     = 8;
  localparam int SEGMENT_BEATS  = 8;
  localparam int START_CREDITS  = 4;
  localparam int REPLY_DEPTH    = 4;
  localparam int RATE_ONE       = 65536;
  localparam int RATE_SUM_LIMIT = 65408;
  localparam int SWEEP_CYCLES   = 192;

  // Clock periods of the run, from the clk_core period that the bench
  // simulates. A slot is 12 clk_eg cycles and a sweep 192 clk_core cycles.
  localparam int  STC_PERIOD_PS = 37037;
  localparam real STC_PERIOD_NS = 37.037;
  int  core_ps;
  int  pkt_ps;
  int  eg_ps;
  int  slot_ps;
  int  sweep_ps;
  real core_ns;
  real pkt_ns;
  real eg_ns;
  real slot_ns;
  real sweep_ns;

  function automatic void set_core_period(int period_ps);
    core_ps  = period_ps;
    pkt_ps   = 2 * period_ps;
    eg_ps    = 4 * period_ps;
    slot_ps  = SLOT_CYCLES * eg_ps;
    sweep_ps = SWEEP_CYCLES * period_ps;
    core_ns  = core_ps / 1000.0;
    pkt_ns   = pkt_ps / 1000.0;
    eg_ns    = eg_ps / 1000.0;
    slot_ns  = slot_ps / 1000.0;
    sweep_ns = sweep_ps / 1000.0;
  endfunction

  // System time modulus, 300 x 2^33 ticks of 27 MHz
  localparam longint unsigned PCR_MODULUS = 64'd2576980377600;

  // Opcodes
  localparam logic [7:0] OP_NOP        = 8'h00;
  localparam logic [7:0] OP_LOAD       = 8'h01;
  localparam logic [7:0] OP_CTX_WRITE  = 8'h02;
  localparam logic [7:0] OP_CTX_READ   = 8'h03;
  localparam logic [7:0] OP_RATE       = 8'h04;
  localparam logic [7:0] OP_STC_OFFSET = 8'h05;
  localparam logic [7:0] OP_STATUS     = 8'h06;
  localparam logic [7:0] OP_IDENTITY   = 8'h07;

  // Reply status bits
  localparam int BAD_OPCODE = 0;
  localparam int BAD_INDEX  = 1;
  localparam int RATE_SUM   = 2;

  // Status word fields
  localparam int STATUS_MISALIGNED = 32;
  localparam int STATUS_TIME_VALID = 33;

  // Identity word revisions
  localparam logic [7:0] MAJOR_REVISION = 8'h05;
  localparam logic [3:0] METAL_REVISION = 4'h0;

  function automatic logic [63:0] identity_word(int programs);
    logic [63:0] word;
    word = '0;
    word[6:0]   = 7'(programs);
    word[15:8]  = MAJOR_REVISION;
    word[19:16] = METAL_REVISION;
    return word;
  endfunction

  function automatic int smaller(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // Access unit as the encoder delivers it
  class access_unit;
    int          program_number;
    int          number;
    int          length;
    bit          pts_present;
    bit          dts_present;
    logic [32:0] pts;
    logic [32:0] dts;
    byte unsigned data[];

    function new(int program_number, int number, int length);
      this.program_number = program_number;
      this.number         = number;
      this.length         = length;
      data = new[length];
    endfunction

    // Fill with bytes unique to the program and unit
    function void fill(int unsigned seed);
      int unsigned state;
      state = seed ^ (program_number * 32'h9E3779B1) ^ (number * 32'h85EBCA77);
      for (int i = 0; i < length; i++) begin
        state = state * 32'd1103515245 + 32'd12345;
        data[i] = state[23:16];
      end
    endfunction

    function int pes_data_length();
      if (!pts_present) begin
        return 0;
      end
      return dts_present ? 10 : 5;
    endfunction

    function int header_length();
      return 9 + pes_data_length();
    endfunction

    // Payload bytes of the packet that starts at offset
    function int chunk_at(int offset, bit pcr);
      if (offset == 0) begin
        return smaller(length, PAYLOAD_BYTES - header_length() - (pcr ? PCR_BYTES : 0));
      end
      return smaller(length - offset, PAYLOAD_BYTES);
    endfunction

    function logic [127:0] descriptor();
      logic [127:0] beat;
      beat = '0;
      beat[32:0]   = pts;
      beat[72:40]  = dts;
      beat[103:80] = length[23:0];
      beat[104]    = pts_present;
      beat[105]    = dts_present;
      return beat;
    endfunction

    // Payload beat k, 16 bytes from byte 16k, with the byte enables of the rule
    function logic [127:0] payload_beat(int k);
      logic [127:0] beat;
      beat = '0;
      for (int i = 0; i < BEAT_BYTES; i++) begin
        if (16 * k + i < length) begin
          beat[8*i +: 8] = data[16 * k + i];
        end
      end
      return beat;
    endfunction

    function logic [15:0] payload_keep(int k);
      int left;
      left = length - 16 * k;
      if (left >= BEAT_BYTES) begin
        return 16'hFFFF;
      end
      return 16'((32'd1 << left) - 1);
    endfunction

    function int payload_beats();
      return (length + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction
  endclass

  // One transport packet as bytes
  class ts_packet;
    byte unsigned bytes[PACKET_BYTES];
    int           chunk;
    bit           pcr_slot;
    bit           first;

    function void header(logic [12:0] pid, bit pusi, bit adaptation, logic [3:0] cc);
      bytes[0] = 8'h47;
      bytes[1] = {1'b0, pusi, 1'b0, pid[12:8]};
      bytes[2] = pid[7:0];
      bytes[3] = {2'b00, adaptation, 1'b1, cc};
    endfunction

    function void timestamp(int at, logic [3:0] prefix, logic [32:0] value);
      bytes[at]     = {prefix, value[32:30], 1'b1};
      bytes[at + 1] = value[29:22];
      bytes[at + 2] = {value[21:15], 1'b1};
      bytes[at + 3] = value[14:7];
      bytes[at + 4] = {value[6:0], 1'b1};
    endfunction

    function logic [12:0] pid();
      return {bytes[1][4:0], bytes[2]};
    endfunction

    function logic [3:0] cc();
      return bytes[3][3:0];
    endfunction

    // Bytes of one egress beat, low byte first
    function logic [127:0] beat(int k);
      logic [127:0] value;
      value = '0;
      for (int i = 0; i < BEAT_BYTES; i++) begin
        if (16 * k + i < PACKET_BYTES) begin
          value[8*i +: 8] = bytes[16 * k + i];
        end
      end
      return value;
    endfunction
  endclass

  function automatic int pes_packet_length(access_unit unit);
    int total;
    total = 3 + unit.pes_data_length() + unit.length;
    return (total > 65535) ? 0 : total;
  endfunction

  // Packet that carries an access unit's bytes from offset. The PCR bytes are
  // left as the invalid form, and the checker replaces them.
  function automatic ts_packet program_packet(access_unit unit, int offset, logic [12:0] pid,
                                              logic [7:0] stream_id, bit pcr, logic [3:0] cc);
    ts_packet packet;
    int header;
    int field;
    int at;
    int pes_length;
    packet = new();
    packet.first    = (offset == 0);
    packet.pcr_slot = packet.first && pcr;
    packet.chunk    = unit.chunk_at(offset, pcr);
    header = packet.first ? unit.header_length() : 0;
    field  = PAYLOAD_BYTES - header - packet.chunk;
    packet.header(pid, packet.first, field > 0, cc);
    at = 4;

    // Adaptation field and stuffing
    if (field > 0) begin
      packet.bytes[at] = 8'(field - 1);
      for (int i = at + 1; i < at + field; i++) begin
        packet.bytes[i] = 8'hFF;
      end
      if (field > 1) begin
        packet.bytes[at + 1] = 8'h00;
      end
      at += field;
    end

    // PES header
    if (packet.first) begin
      pes_length = pes_packet_length(unit);
      packet.bytes[at]     = 8'h00;
      packet.bytes[at + 1] = 8'h00;
      packet.bytes[at + 2] = 8'h01;
      packet.bytes[at + 3] = stream_id;
      packet.bytes[at + 4] = 8'(pes_length >> 8);
      packet.bytes[at + 5] = 8'(pes_length);
      packet.bytes[at + 6] = 8'h84;
      packet.bytes[at + 7] = {unit.pts_present, unit.pts_present && unit.dts_present, 6'b0};
      packet.bytes[at + 8] = 8'(unit.pes_data_length());
      if (unit.pts_present) begin
        packet.timestamp(at + 9, unit.dts_present ? 4'b0011 : 4'b0010, unit.pts);
      end
      if (unit.pts_present && unit.dts_present) begin
        packet.timestamp(at + 14, 4'b0001, unit.dts);
      end
      at += header;
    end

    // Payload
    for (int i = 0; i < packet.chunk; i++) begin
      packet.bytes[at + i] = unit.data[offset + i];
    end
    return packet;
  endfunction

  function automatic ts_packet null_packet();
    ts_packet packet;
    packet = new();
    packet.header(NULL_PID, 1'b0, 1'b0, 4'd0);
    for (int i = 4; i < PACKET_BYTES; i++) begin
      packet.bytes[i] = 8'hFF;
    end
    packet.chunk = PAYLOAD_BYTES;
    return packet;
  endfunction

  // System time and PCR
  function automatic longint unsigned system_time(longint unsigned count, longint unsigned offset);
    logic [64:0] sum;
    logic [64:0] reduced;
    sum = {1'b0, count} + {1'b0, offset};
    reduced = sum % {1'b0, PCR_MODULUS};
    return reduced[63:0];
  endfunction

  function automatic logic [47:0] pcr_field(longint unsigned time_value);
    longint unsigned base;
    longint unsigned extension;
    base      = time_value / 300;
    extension = time_value % 300;
    return {base[32:0], 6'b111111, extension[8:0]};
  endfunction

  // Time value of a PCR field, or all ones when the field is malformed
  function automatic longint unsigned pcr_value(logic [47:0] field);
    if (field[14:9] != 6'b111111 || field[8:0] >= 300) begin
      return '1;
    end
    return longint'(field[47:15]) * 300 + longint'(field[8:0]);
  endfunction

  // Context word
  class program_context;
    logic [12:0] pid;
    logic [7:0]  stream_id;
    logic [3:0]  stream;
    bit          enable;
    bit          pcr;
    logic [15:0] tb_leak;
    logic [15:0] mb_leak;
    logic [15:0] eb_leak;
    logic [9:0]  tb_size;
    logic [19:0] mb_size;
    logic [21:0] eb_size;

    function logic [255:0] word();
      logic [255:0] value;
      value = '0;
      value[12:0]    = pid;
      value[23:16]   = stream_id;
      value[27:24]   = stream;
      value[28]      = enable;
      value[29]      = pcr;
      value[47:32]   = tb_leak;
      value[63:48]   = mb_leak;
      value[79:64]   = eb_leak;
      value[105:96]  = tb_size;
      value[147:128] = mb_size;
      value[181:160] = eb_size;
      return value;
    endfunction

    function logic [63:0] lane(int k);
      logic [255:0] value;
      value = word();
      return value[64 * k +: 64];
    endfunction

    function program_context copy();
      program_context other;
      other = new();
      other.pid       = pid;
      other.stream_id = stream_id;
      other.stream    = stream;
      other.enable    = enable;
      other.pcr       = pcr;
      other.tb_leak   = tb_leak;
      other.mb_leak   = mb_leak;
      other.eb_leak   = eb_leak;
      other.tb_size   = tb_size;
      other.mb_size   = mb_size;
      other.eb_size   = eb_size;
      return other;
    endfunction
  endclass

  // Configuration beats
  function automatic logic [127:0] command(logic [7:0] opcode, logic [7:0] tag,
                                           logic [5:0] index, logic [63:0] data);
    logic [127:0] beat;
    beat = '0;
    beat[7:0]    = opcode;
    beat[15:8]   = tag;
    beat[21:16]  = index;
    beat[127:64] = data;
    return beat;
  endfunction

  function automatic logic [127:0] reply(int commands, logic [7:0] tag, logic [2:0] status,
                                         logic [63:0] data);
    logic [127:0] beat;
    beat = '0;
    beat[7:0]    = 8'(commands);
    beat[15:8]   = tag;
    beat[18:16]  = status;
    beat[127:64] = data;
    return beat;
  endfunction

  // Stream rates as the configuration controller checks them. Only an
  // egress reset clears them: after a core reset alone the kept rates still
  // count toward the sum.
  class rate_table;
    int rates[STREAMS];

    function void clear();
      foreach (rates[s]) begin
        rates[s] = 0;
      end
    endfunction

    function int sum();
      int total;
      total = 0;
      foreach (rates[s]) begin
        total += rates[s];
      end
      return total;
    endfunction

    // Apply a RATE command and return its rate-sum status bit
    function bit apply(int stream, int value);
      int total;
      total = sum() - rates[stream] + value;
      if (total > RATE_SUM_LIMIT) begin
        return 1'b1;
      end
      rates[stream] = value;
      return 1'b0;
    endfunction
  endclass

  // Whether a STATUS reports a misaligned div_sync pulse. The port register
  // holds the pulse in the clk_core cycle that begins at the sampling edge,
  // and the STATUS is decoded in the cycle that begins two edges after the
  // port takes its beat. A STATUS decoded in a later cycle than the
  // register's reports the pulse. One decoded in that cycle or earlier does
  // not, and since the set wins over the clear, the next STATUS reports it.
  function automatic bit status_reports_pulse(longint sampled_edge, longint taken_edge);
    return taken_edge + 2 > sampled_edge;
  endfunction

  // Leaky bucket held as headroom, in 1/256 byte
  class leaky_bucket;
    longint size;
    longint leak;
    longint headroom;

    function new(int size_bytes, int leak_q8);
      size     = longint'(size_bytes) * 256;
      leak     = leak_q8;
      headroom = size;
    endfunction

    function void sweep(longint sweeps);
      headroom += leak * sweeps;
      if (headroom > size) begin
        headroom = size;
      end
    endfunction

    function void charge(int bytes);
      headroom -= longint'(bytes) * 256;
    endfunction

    function longint headroom_bytes();
      return headroom / 256;
    endfunction
  endclass

  // T-STD transport, multiplex and elementary buffers of one program
  class tstd_buffers;
    leaky_bucket transport;
    leaky_bucket multiplex;
    leaky_bucket elementary;

    function new(program_context settings);
      transport  = new(settings.tb_size, settings.tb_leak);
      multiplex  = new(settings.mb_size, settings.mb_leak);
      elementary = new(settings.eb_size, settings.eb_leak);
    endfunction

    function void sweep(longint sweeps);
      transport.sweep(sweeps);
      multiplex.sweep(sweeps);
      elementary.sweep(sweeps);
    endfunction

    // Charge one packet as the scheduler does at its pick
    function void charge(int chunk, bit first);
      transport.charge(PACKET_BYTES);
      multiplex.charge(PAYLOAD_BYTES);
      elementary.charge(first ? PAYLOAD_BYTES : chunk);
    endfunction

    // Smallest headroom of the three, in bytes
    function longint lowest();
      longint value;
      value = transport.headroom_bytes();
      if (multiplex.headroom_bytes() < value) begin
        value = multiplex.headroom_bytes();
      end
      if (elementary.headroom_bytes() < value) begin
        value = elementary.headroom_bytes();
      end
      return value;
    endfunction
  endclass

endpackage

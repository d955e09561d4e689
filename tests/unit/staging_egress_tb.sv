// Staging, stamper and egress unit test

module staging_egress_tb;
  import tsmux_pkg::*;

  localparam logic [65:0] PCR_MODULUS  = 66'd300 << 33;
  localparam real         CORE_PERIOD  = 1.25;
  localparam real         EG_PERIOD    = 5.0;
  localparam real         TOLERANCE    = 5.0;
  localparam real         CENTRE_LIMIT = 2.6;
  localparam real         BEHIND_LIMIT = 0.1;
  localparam real         RELOAD_BOUND = 150.0;
  localparam int          LATE_DELAY   = 1200;

  typedef enum int {KIND_IDLE, KIND_PACKET, KIND_NULL, KIND_REPLY} kind_t;
  typedef enum int {FEED_ON, FEED_OFF, FEED_LATE} feed_t;

  typedef struct {
    int  stream;
    int  number;
    bit  pcr;
    real done;
  } packet_t;

  typedef struct {
    int           slot;
    kind_t        kind;
    int           stream;
    packet_t      packet;
    logic [127:0] reply;
    real          decided;
  } expect_t;

  typedef struct {
    logic [41:0] pcr;
    logic [63:0] offset;
    real         departure;
  } check_t;

  // Run settings
  real stc_period;
  real stc_start;
  bit  hw_order;

  // Results
  int  failures;
  int  packets_seen;
  int  pcr_seen;
  int  pcr_invalid_seen;
  int  nulls_seen;
  int  replies_seen;
  int  idle_seen;
  int  packets_cut;
  int  pcr_checked;
  int  pcr_stream_seen [16];
  real worst_ahead;
  real worst_behind;
  int  worst_queue;
  int  worst_write_cycles;
  int  dropped;
  int  underruns_expected;

  // Clocks
  logic       clk_core = 1'b0;
  logic       clk_stc  = 1'b0;
  logic       clk_pkt;
  logic       clk_eg;
  logic       clk_pkt_late = 1'b0;
  logic       clk_eg_late  = 1'b0;
  logic       clk_pkt_early = 1'b0;
  logic       clk_eg_early  = 1'b0;
  logic [1:0] phase_q = 2'd3;

  // Resets
  logic       rst_pkt       = 1'b1;
  logic       rst_eg        = 1'b1;
  logic       rst_stc_n     = 1'b0;
  logic       core_in_reset = 1'b1;
  logic [0:0] rst_stc;

  // Writer
  logic         wr_valid  = 1'b0;
  logic [3:0]   wr_stream = 4'd0;
  logic [3:0]   wr_beat   = 4'd0;
  logic [127:0] wr_data   = '0;
  logic         wr_pcr    = 1'b0;
  logic         wr_ready;
  logic [15:0]  st_free;

  // Staging to egress
  logic         st_rd_start;
  logic [3:0]   st_rd_stream;
  logic [15:0]  st_ready;
  logic [255:0] st_rd_data;
  logic [15:0]  due_open;

  // Time base
  logic [63:0] stc_gray;
  logic        stc_valid;
  logic        offset_valid = 1'b0;
  logic [63:0] offset_value = 64'd0;
  logic [32:0] pcr_base;
  logic [8:0]  pcr_ext;
  logic        pcr_valid;
  logic [PROGRAMS_DEFAULT-1:0] pcr_discontinuity;
  logic        pcr_sent;
  logic [5:0]  pcr_sent_program;
  logic        time_base_valid;

  // Discontinuity bits between staging and egress
  logic        rd_discontinuity;
  logic [5:0]  rd_program;
  logic        port_discontinuity;
  logic [5:0]  port_program;
  logic        sent;
  logic [5:0]  sent_program;

  // Core side
  logic         due_valid;
  logic [15:0]  due_streams;
  logic         issued_valid   = 1'b0;
  logic [15:0]  issued_streams = 16'd0;
  logic         rate_valid     = 1'b0;
  logic [3:0]   rate_stream    = 4'd0;
  logic [15:0]  rate_value     = 16'd0;
  logic         reply_valid    = 1'b0;
  logic [127:0] reply_data     = '0;
  logic         reply_taken;
  logic [15:0]  underruns;

  // Port
  logic [127:0] egr_tdata;
  logic [15:0]  egr_tkeep;
  logic [3:0]   egr_tdest;
  logic         egr_tuser;
  logic         egr_tlast;
  logic         egr_tvalid;

  staging u_staging (
    .clk               (clk_pkt),
    .rst               (rst_pkt),
    .phase             (phase_q),
    .test_enable       (1'b0),
    .wr_valid          (wr_valid),
    .wr_stream         (wr_stream),
    .wr_beat           (wr_beat),
    .wr_data           (wr_data),
    .wr_pcr            (wr_pcr),
    .wr_ready          (wr_ready),
    .free              (st_free),
    .due_open          (due_open),
    .rd_start          (st_rd_start),
    .rd_stream         (st_rd_stream),
    .ready             (st_ready),
    .rd_data           (st_rd_data),
    .rd_discontinuity  (rd_discontinuity),
    .rd_program        (rd_program),
    .port_discontinuity (port_discontinuity),
    .port_program      (port_program),
    .sent              (sent),
    .sent_program      (sent_program),
    .pcr_base          (pcr_base),
    .pcr_ext           (pcr_ext),
    .pcr_valid         (pcr_valid),
    .pcr_discontinuity (pcr_discontinuity),
    .pcr_sent          (pcr_sent),
    .pcr_sent_program  (pcr_sent_program)
  );

  pcr_stamper u_pcr (
    .clk               (clk_pkt),
    .rst               (rst_pkt),
    .stc_gray          (stc_gray),
    .stc_valid         (stc_valid),
    .offset_valid      (offset_valid),
    .offset_value      (offset_value),
    .pcr_base          (pcr_base),
    .pcr_ext           (pcr_ext),
    .pcr_valid         (pcr_valid),
    .pcr_discontinuity (pcr_discontinuity),
    .pcr_sent          (pcr_sent),
    .pcr_sent_program  (pcr_sent_program),
    .time_base_valid   (time_base_valid)
  );

  reset_sync #(.COPIES(1)) u_rst_stc (
    .clk      (clk_stc),
    .rst_n_in (rst_stc_n),
    .rst      (rst_stc)
  );

  stc_counter u_stc (
    .clk   (clk_stc),
    .rst   (rst_stc[0]),
    .gray  (stc_gray),
    .valid (stc_valid)
  );

  egress u_egress (
    .clk            (clk_eg),
    .rst            (rst_eg),
    .port_rst       (rst_eg),
    .core_in_reset  (core_in_reset),
    .pkt_in_reset   (rst_pkt),
    .due_valid      (due_valid),
    .due_streams    (due_streams),
    .issued_valid   (issued_valid),
    .issued_streams (issued_streams),
    .rate_valid     (rate_valid),
    .rate_stream    (rate_stream),
    .rate_value     (rate_value),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data),
    .reply_taken    (reply_taken),
    .st_rd_start    (st_rd_start),
    .st_rd_stream   (st_rd_stream),
    .st_ready       (st_ready),
    .st_rd_data     (st_rd_data),
    .st_rd_discontinuity   (rd_discontinuity),
    .st_rd_program         (rd_program),
    .st_port_discontinuity (port_discontinuity),
    .st_port_program       (port_program),
    .st_sent               (sent),
    .st_sent_program       (sent_program),
    .due_open       (due_open),
    .egr_tdata      (egr_tdata),
    .egr_tkeep      (egr_tkeep),
    .egr_tdest      (egr_tdest),
    .egr_tuser      (egr_tuser),
    .egr_tlast      (egr_tlast),
    .egr_tvalid     (egr_tvalid),
    .underruns      (underruns)
  );

  // Report a failure and go on
  task automatic fail(string message);
    if (failures < 25) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    failures++;
  endtask

  // Clocks
  // The divided clocks rise either after the clk_core registers have
  // updated, as the divider's registers make them in simulation, or before
  // them, as the silicon sees it. The units must work both ways.
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    phase_q <= phase_q + 2'd1;
  end

  always @(posedge clk_core) begin
    clk_pkt_late <= phase_q[0];
    clk_eg_late  <= phase_q[1] & phase_q[0] | ~phase_q[1] & ~phase_q[0];
  end

  always @(posedge clk_core) begin
    clk_pkt_early = phase_q[0];
    clk_eg_early  = phase_q[1] & phase_q[0] | ~phase_q[1] & ~phase_q[0];
  end

  assign clk_pkt = hw_order ? clk_pkt_early : clk_pkt_late;
  assign clk_eg  = hw_order ? clk_eg_early : clk_eg_late;

  initial begin
    if (!$value$plusargs("stc_period_ps=%f", stc_period)) begin
      stc_period = 37037.0;
    end
    if (!$value$plusargs("stc_start_ps=%f", stc_start)) begin
      stc_start = 700.0;
    end
    hw_order   = $test$plusargs("hw_order");
    stc_period = stc_period / 1000.0;
    stc_start  = stc_start / 1000.0;
    #(stc_start);
    forever begin
      clk_stc = 1'b1;
      #(stc_period / 2.0);
      clk_stc = 1'b0;
      #(stc_period / 2.0);
    end
  end

  // System time model

  real stc_edges [$];

  always @(posedge clk_stc) begin
    if (rst_stc_n) begin
      stc_edges.push_back($realtime);
    end
  end

  always @(negedge rst_stc_n) begin
    stc_edges.delete();
  end

  function automatic real pcr_error(logic [41:0] pcr, logic [63:0] offset, real departure);
    logic [65:0] count;
    int          known;
    int          index;
    real         start;
    real         stop;
    count = ({24'd0, pcr} + PCR_MODULUS - ({2'b00, offset} % PCR_MODULUS)) % PCR_MODULUS;
    known = stc_edges.size();
    if (count + 66'd3 >= 66'(known)) begin
      return 1.0e9;
    end
    index = int'(count);
    start = (index == 0) ? -1.0e9 : stc_edges[index + 2];
    stop  = stc_edges[index + 3];
    if (departure < start) begin
      return start - departure;
    end
    if (departure >= stop) begin
      return stop - departure;
    end
    return 0.0;
  endfunction

  check_t pcr_checks [$];

  always @(posedge clk_eg) begin
    while (pcr_checks.size() > 0 && pcr_checks[0].departure + TOLERANCE + stc_period < $realtime) begin
      check_t entry;
      real    error;
      entry = pcr_checks.pop_front();
      error = pcr_error(entry.pcr, entry.offset, entry.departure);
      pcr_checked++;
      if (error > worst_ahead) begin
        worst_ahead = error;
      end
      if (error < worst_behind) begin
        worst_behind = error;
      end
      if (error > TOLERANCE || error < -TOLERANCE) begin
        fail($sformatf("PCR %0d departing at %0.3f ns is %0.3f ns from the system time",
                       entry.pcr, entry.departure, error));
      end
    end
  end

  // Configuration side (clk_core launch registers)

  typedef struct {
    int          stream;
    logic [15:0] value;
  } rate_t;

  rate_t        rate_requests  [$];
  logic [127:0] replies        [$];
  logic [63:0]  offset_requests [$];
  logic [15:0]  issue_mask;
  int           reply_count;

  logic [63:0]  offset_now;
  logic [63:0]  offset_before;
  real          offset_time = -1.0e9;
  real          time_base_lost = 0.0;
  bit           discontinuity_due [64];
  int           discontinuity_seen;
  int           discontinuity_held;
  bit           carries_discontinuity;

  // Load the clk_eg launch registers at the end of eg_last cycles
  always @(posedge clk_core) begin
    if (phase_q == 2'd3) begin
      if (rate_valid) begin
        rate_valid <= 1'b0;
      end else if (rate_requests.size() > 0) begin
        rate_t request;
        request = rate_requests.pop_front();
        rate_valid  <= 1'b1;
        rate_stream <= 4'(request.stream);
        rate_value  <= request.value;
      end
      if (issued_valid) begin
        issued_valid <= 1'b0;
      end else if (issue_mask != 16'd0) begin
        issued_valid   <= 1'b1;
        issued_streams <= issue_mask;
        issue_mask     = 16'd0;
      end
      reply_valid <= (replies.size() > 0) && !core_in_reset;
      reply_data  <= (replies.size() > 0) ? replies[0] : 128'd0;
    end
  end

  // Load the clk_pkt launch register at the end of pkt_last cycles
  always @(posedge clk_core) begin
    if (phase_q[0]) begin
      if (offset_valid) begin
        offset_valid <= 1'b0;
      end else if (offset_requests.size() > 0) begin
        offset_valid <= 1'b1;
        offset_value <= offset_requests.pop_front();
      end
    end
  end

  // Record the offset when the stamper takes it
  always @(posedge clk_pkt) begin
    if (offset_valid && !rst_pkt) begin
      offset_before     = offset_now;
      offset_now        = offset_value;
      offset_time       = $realtime;
      // A packet that left with the old base's bit clears nothing of the new one
      foreach (discontinuity_due[number]) begin
        discontinuity_due[number] = 1'b1;
      end
      carries_discontinuity = 1'b0;
    end
  end

  // Count the bits held back behind a packet of the same program on the port
  always @(posedge clk_pkt) begin
    if (!rst_pkt && u_staging.pcr_insert_q && u_staging.pcr_valid && u_staging.held
        && u_staging.program_discontinuity) begin
      discontinuity_held++;
    end
  end

  // Take the egress pulses in eg_first cycles
  feed_t feed [NUM_STREAMS];
  real   job_times [NUM_STREAMS][$];

  always @(posedge clk_core) begin
    if (phase_q == 2'd0) begin
      if (reply_taken) begin
        if (replies.size() == 0) begin
          fail("reply taken with none offered");
        end else begin
          void'(replies.pop_front());
        end
      end
      if (due_valid) begin
        for (int stream = 0; stream < NUM_STREAMS; stream++) begin
          if (due_streams[stream] && feed[stream] != FEED_OFF) begin
            issue_mask[stream] = 1'b1;
            job_times[stream].push_back($realtime + ((feed[stream] == FEED_LATE) ? LATE_DELAY : 0));
          end
        end
      end
    end
  end

  // Packetizer model

  packet_t staged [NUM_STREAMS][$];
  real     decided_times [NUM_STREAMS][$];
  int      next_sequence [NUM_STREAMS];
  bit      writing;
  bit      dropping;
  packet_t current;
  int      write_cycles;

  // Three programs a stream, four packets of one program in a row
  function automatic int program_of(int stream, int number);
    return stream + NUM_STREAMS * ((number / 4) % 3);
  endfunction

  function automatic logic [127:0] packet_beat(int stream, int number, bit pcr, int beat);
    logic [127:0] data;
    for (int position = 0; position < 16; position++) begin
      data[8*position+:8] = 8'(stream * 37 + number * 101 + beat * 13 + position * 7 + 1);
    end
    if (beat == 0) begin
      data[7:0]   = 8'h47;
      data[15:8]  = 8'h01;
      data[23:16] = 8'(stream);
      data[31:24] = {4'h3, 4'(number)};
      data[39:32] = 8'd7;
      data[47:40] = pcr ? 8'h50 : 8'h40;
      if (pcr) begin
        data[95:48] = {{5{8'hA5}}, 8'(program_of(stream, number))};
      end
    end
    return data;
  endfunction

  // Packets of a stream still in staging: staged, or sent and not yet read out
  function automatic int in_staging(int stream);
    int count;
    count = staged[stream].size();
    foreach (decided_times[stream][index]) begin
      if (decided_times[stream][index] + 57.5 > $realtime) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(posedge clk_pkt) begin
    if (rst_pkt) begin
      writing  <= 1'b0;
      wr_valid <= 1'b0;
    end else if (writing) begin
      write_cycles++;
      if (wr_valid && wr_ready) begin
        // A packet that finds both buffers full is dropped whole
        if (wr_beat == 4'd0) begin
          dropping = u_staging.drop;
          if (dropping && (in_staging(current.stream) < 2 || due_open[current.stream])) begin
            fail($sformatf("stream %0d drops a packet with a buffer free or a due left", current.stream));
          end
          if (dropping) begin
            dropped++;
          end
        end
        if (wr_beat == 4'd11) begin
          current.done = $realtime;
          if (!dropping) begin
            staged[current.stream].push_back(current);
          end
          if (write_cycles > worst_write_cycles) begin
            worst_write_cycles = write_cycles;
          end
          if (write_cycles > 16) begin
            fail($sformatf("packet took %0d cycles to write", write_cycles));
          end
          writing  <= 1'b0;
          wr_valid <= 1'b0;
        end else begin
          wr_beat <= wr_beat + 4'd1;
          wr_data <= packet_beat(current.stream, current.number, current.pcr, int'(wr_beat) + 1);
        end
      end
    end else begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        if (!writing && job_times[stream].size() > 0 && job_times[stream][0] <= $realtime
            && st_free[stream]) begin
          if (in_staging(stream) > 1 && due_open[stream]) begin
            fail($sformatf("stream %0d shows a free buffer with two packets in staging and a due left",
                           stream));
          end
          void'(job_times[stream].pop_front());
          current.stream   = stream;
          current.number = next_sequence[stream];
          current.pcr      = (next_sequence[stream] % 4 != 3);
          next_sequence[stream]++;
          writing      <= 1'b1;
          write_cycles = 0;
          wr_valid  <= 1'b1;
          wr_stream <= 4'(stream);
          wr_beat   <= 4'd0;
          wr_pcr    <= current.pcr;
          wr_data   <= packet_beat(stream, current.number, current.pcr, 0);
          break;
        end
      end
    end
  end

  // Read slots and the writer's three cycles in four

  logic [3:0] ready_history;
  real        realign_until = 1.0e9;
  bit         started;

  always @(posedge clk_pkt) begin
    ready_history <= {ready_history[2:0], wr_ready};
    if (!rst_pkt) begin
      if (u_staging.pair_ce != 2'b00 && !u_staging.we) begin
        if (u_staging.pair_ce != 2'b11) begin
          fail("a read on one pair only");
        end
        if (wr_ready) begin
          fail("a read in a writer cycle");
        end
        if ($realtime - CORE_PERIOD / 2.0 - EG_PERIOD * $floor(($realtime - CORE_PERIOD / 2.0) / EG_PERIOD)
            != EG_PERIOD / 2.0) begin
          fail("a read clocked off the edge 2.5 ns before a clk_eg edge");
        end
      end
      if (wr_valid && wr_ready && !u_staging.drop && u_staging.pair_ce == 2'b00) begin
        fail("a write that reached no SRAM");
      end
      if (started && $realtime > realign_until
          && {ready_history[2:0], wr_ready} != 4'b1110 && {ready_history[2:0], wr_ready} != 4'b1101
          && {ready_history[2:0], wr_ready} != 4'b1011 && {ready_history[2:0], wr_ready} != 4'b0111) begin
        fail($sformatf("writer cycles %b in four", {ready_history[2:0], wr_ready}));
      end
    end
  end

  // Allow one realignment of the read frame after each reset
  always @(posedge clk_pkt) begin
    if (rst_pkt || rst_eg) begin
      started       <= 1'b0;
      realign_until <= 1.0e9;
    end else if (st_rd_start && !started) begin
      started       <= 1'b1;
      realign_until <= $realtime + 30.0;
    end
  end

  // Egress model and port monitor

  typedef struct {
    int stream;
    int slot;
  } due_t;

  logic [15:0] model_rate        [NUM_STREAMS];
  logic [15:0] model_accumulator [NUM_STREAMS];
  int          model_jobs        [NUM_STREAMS];
  due_t        model_dues [$];
  expect_t     expected [$];
  expect_t     present;
  bit          present_known;
  logic [15:0] expected_due_streams;
  bit          expected_due_valid;
  longint      eg_cycle;
  bit          relaxed;
  real         relaxed_until = -1.0e9;
  bit          filling;
  bit          core_reset_seen;

  function automatic logic [127:0] null_beat(int beat);
    logic [127:0] data;
    data = {128{1'b1}};
    if (beat == 0) begin
      data[31:0] = 32'h10FF1F47;
    end
    return data;
  endfunction

  // Offset in force when a beat 0 passed the staging mux, 10 ns before departure
  function automatic logic [63:0] offset_at(real departure);
    return (departure - 10.0 > offset_time) ? offset_now : offset_before;
  endfunction

  task automatic check_beat(expect_t slot_expect, int beat);
    logic [127:0] data;
    bit           tolerate;
    tolerate = relaxed || ($realtime < relaxed_until);
    case (slot_expect.kind)
      KIND_PACKET,
      KIND_NULL: begin
        if (egr_tvalid !== 1'b1 || egr_tuser !== 1'b0 || egr_tdest !== 4'(slot_expect.stream)
            || egr_tlast !== (beat == 11) || egr_tkeep !== ((beat == 11) ? 16'h0FFF : 16'hFFFF)) begin
          fail($sformatf("slot %0d beat %0d framing: valid %b user %b dest %0d last %b keep %h",
                         slot_expect.slot, beat, egr_tvalid, egr_tuser, egr_tdest, egr_tlast, egr_tkeep));
        end
        if (slot_expect.kind == KIND_NULL) begin
          if (egr_tdata !== null_beat(beat)) begin
            fail($sformatf("slot %0d null beat %0d data %h", slot_expect.slot, beat, egr_tdata));
          end
        end else if (tolerate && (filling || egr_tdata === {128{1'b1}})) begin
          if (!filling) begin
            packets_cut++;
          end
          filling = 1'b1;
          if (egr_tdata !== {128{1'b1}}) begin
            fail($sformatf("slot %0d beat %0d not filled after staging reset", slot_expect.slot, beat));
          end
        end else begin
          data = packet_beat(slot_expect.packet.stream, slot_expect.packet.number,
                             slot_expect.packet.pcr, beat);
          if (beat == 0) begin
            carries_discontinuity = 1'b0;
          end
          if (beat == 0 && slot_expect.packet.pcr) begin
            check_pcr(slot_expect, data);
          end else if (egr_tdata !== data) begin
            fail($sformatf("slot %0d stream %0d packet %0d beat %0d data %h expected %h",
                           slot_expect.slot, slot_expect.stream, slot_expect.packet.number,
                           beat, egr_tdata, data));
          end

          // A program's bit stays due until a whole packet has carried it
          if (beat == 11 && carries_discontinuity) begin
            discontinuity_due[program_of(slot_expect.stream, slot_expect.packet.number)] = 1'b0;
            discontinuity_seen++;
          end
        end
      end
      KIND_REPLY: begin
        if (beat == 0) begin
          if (egr_tvalid !== 1'b1 || egr_tuser !== 1'b1 || egr_tlast !== 1'b1
              || egr_tkeep !== 16'hFFFF || egr_tdest !== 4'd0 || egr_tdata !== slot_expect.reply) begin
            fail($sformatf("slot %0d reply beat: valid %b user %b last %b keep %h dest %0d data %h",
                           slot_expect.slot, egr_tvalid, egr_tuser, egr_tlast, egr_tkeep, egr_tdest,
                           egr_tdata));
          end
        end else if (egr_tvalid !== 1'b0) begin
          fail($sformatf("slot %0d cycle %0d valid after a reply", slot_expect.slot, beat));
        end
      end
      default: begin
        if (egr_tvalid !== 1'b0) begin
          fail($sformatf("slot %0d cycle %0d valid in an empty slot", slot_expect.slot, beat));
        end
      end
    endcase
  endtask

  task automatic check_pcr(expect_t slot_expect, logic [127:0] written);
    logic [32:0] base;
    logic [8:0]  extension;
    check_t      entry;
    real         mux_time;
    int          number;
    mux_time = $realtime - 10.0;
    pcr_seen++;
    if ({egr_tdata[127:96], egr_tdata[39:0]} !== {written[127:96], written[39:0]}
        || (egr_tdata[47:40] & 8'h6F) !== (written[47:40] & 8'h6F)) begin
      fail($sformatf("slot %0d PCR beat outside the field %h expected %h", slot_expect.slot,
                     egr_tdata, written));
    end
    if (egr_tdata[44]) begin
      base      = {egr_tdata[55:48], egr_tdata[63:56], egr_tdata[71:64], egr_tdata[79:72], egr_tdata[87]};
      extension = {egr_tdata[80], egr_tdata[95:88]};
      if (egr_tdata[86:81] !== 6'h3F) begin
        fail("PCR reserved bits not all one");
      end
      if (mux_time < offset_time || offset_time < time_base_lost && mux_time > time_base_lost + 5.0) begin
        fail("PCR flag set with no time base");
      end
      if (mux_time > offset_time + 5.0) begin
        number = program_of(slot_expect.stream, slot_expect.packet.number);
        if (egr_tdata[47] !== discontinuity_due[number]) begin
          fail($sformatf("program %0d discontinuity flag %b, expected %b", number, egr_tdata[47],
                         discontinuity_due[number]));
        end
      end
      carries_discontinuity = egr_tdata[47];
      pcr_stream_seen[slot_expect.stream]++;
      entry.pcr       = 42'(base) * 42'd300 + 42'(extension);
      entry.offset    = offset_at($realtime);
      entry.departure = $realtime;
      pcr_checks.push_back(entry);
    end else begin
      pcr_invalid_seen++;
      if (egr_tdata[95:48] !== {48{1'b1}} || egr_tdata[47] !== 1'b0) begin
        fail($sformatf("invalid PCR field %h", egr_tdata[95:40]));
      end
      if (offset_time > time_base_lost && mux_time > offset_time + RELOAD_BOUND) begin
        fail("PCR flag clear with a valid time base");
      end
    end
  endtask

  always @(posedge clk_eg) begin
    int          slot;
    int          cycle;
    logic [16:0] sum;
    if (rst_eg) begin
      eg_cycle = -1;
      model_dues.delete();
      expected.delete();
      present_known = 1'b0;
      expected_due_valid = 1'b0;
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        model_rate[stream]        = 16'd0;
        model_accumulator[stream] = 16'd0;
        model_jobs[stream]        = 0;
      end
      underruns_expected = 0;
      core_reset_seen    = core_in_reset;
    end else begin
      eg_cycle++;
      slot  = int'(eg_cycle / 12);
      cycle = int'(eg_cycle % 12);

      // Port: the values of the cycle that ends here
      if (cycle == 0) begin
        present_known = 1'b0;
        filling       = 1'b0;
        if (expected.size() > 0 && expected[0].slot == slot) begin
          present       = expected.pop_front();
          present_known = 1'b1;
        end
      end
      if (present_known) begin
        check_beat(present, cycle);
        if (cycle == 0) begin
          case (present.kind)
            KIND_PACKET: packets_seen++;
            KIND_NULL:   nulls_seen++;
            KIND_REPLY:  replies_seen++;
            default:     idle_seen++;
          endcase
        end
      end else if (egr_tvalid !== 1'b0) begin
        fail($sformatf("valid with nothing expected in slot %0d cycle %0d", slot, cycle));
      end

      // Dues to the scheduler
      if (cycle == 0 && slot > 0) begin
        if (due_valid !== expected_due_valid) begin
          fail($sformatf("due_valid %b in slot %0d, expected %b", due_valid, slot, expected_due_valid));
        end
        if (expected_due_valid && due_streams !== expected_due_streams) begin
          fail($sformatf("due streams %h in slot %0d, expected %h", due_streams, slot,
                         expected_due_streams));
        end
      end else if (due_valid !== 1'b0) begin
        fail($sformatf("due_valid in slot %0d cycle %0d", slot, cycle));
      end

      // Decide the next slot
      if (cycle == 8) begin
        expect_t next;
        next.slot    = slot + 1;
        next.decided = $realtime;
        next.kind    = KIND_IDLE;
        if (model_dues.size() > 0 && model_dues[0].slot <= slot + 1 - DUE_LAG_SLOTS) begin
          due_t due;
          bit   ready;
          due = model_dues.pop_front();
          next.stream = due.stream;
          ready = !rst_pkt && staged[due.stream].size() > 0 && staged[due.stream][0].done < $realtime;
          if (!rst_pkt && st_ready[due.stream] !== ready) begin
            fail($sformatf("stream %0d ready %b, expected %b", due.stream, st_ready[due.stream], ready));
          end
          if (ready) begin
            next.kind   = KIND_PACKET;
            next.packet = staged[due.stream].pop_front();
            while (decided_times[due.stream].size() > 0
                   && decided_times[due.stream][0] + 100.0 < $realtime) begin
              void'(decided_times[due.stream].pop_front());
            end
            decided_times[due.stream].push_back($realtime);
            if (model_jobs[due.stream] > 0) begin
              model_jobs[due.stream]--;
            end
          end else begin
            next.kind = KIND_NULL;
            if (model_jobs[due.stream] > 0) begin
              underruns_expected++;
            end
          end
        end else if (reply_valid && !reply_taken) begin
          next.kind  = KIND_REPLY;
          next.reply = reply_data;
        end
        expected.push_back(next);
      end

      // Slot boundary
      if (cycle == 11) begin
        for (int stream = 0; stream < NUM_STREAMS; stream++) begin
          sum = {1'b0, model_accumulator[stream]} + {1'b0, model_rate[stream]};
          model_accumulator[stream] = sum[15:0];
          expected_due_streams[stream] = sum[16];
          if (sum[16]) begin
            due_t due;
            due.stream = stream;
            due.slot   = slot + 1;
            model_dues.push_back(due);
          end
        end
        expected_due_valid = !core_in_reset;
        if (model_dues.size() > worst_queue) begin
          worst_queue = model_dues.size();
        end
      end

      // Inputs taken at this edge
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        if (core_reset_seen) begin
          model_jobs[stream] = 0;
        end else if (issued_valid && issued_streams[stream]) begin
          model_jobs[stream]++;
        end
      end
      core_reset_seen = core_in_reset;
      if (rate_valid) begin
        model_rate[rate_stream] = rate_value;
      end
    end
  end

  // Sequence

  task automatic wait_ns(real duration);
    #(duration);
  endtask

  // Change a reset just after an edge of its clock, so that every process
  // sees it from the same edge on
  localparam real SETTLE = 0.1;

  task automatic set_rate(int stream, int value);
    rate_t request;
    request.stream = stream;
    request.value  = 16'(value);
    rate_requests.push_back(request);
  endtask

  task automatic offer_reply();
    reply_count++;
    replies.push_back({64'hC0FFEE00_00000000 | 64'(reply_count), 64'h0000_0000_0000_0100 | 64'(reply_count)});
  endtask

  task automatic write_offset(logic [63:0] value);
    offset_requests.push_back(value);
  endtask

  task automatic flush_staging_model();
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      staged[stream].delete();
      job_times[stream].delete();
    end
  endtask

  initial begin
    failures           = 0;
    dropped            = 0;
    worst_ahead        = 0.0;
    worst_behind       = 0.0;
    worst_queue        = 0;
    worst_write_cycles = 0;
    issue_mask         = 16'd0;
    reply_count        = 0;
    foreach (discontinuity_due[number]) begin
      discontinuity_due[number] = 1'b0;
    end
    discontinuity_seen = 0;
    discontinuity_held = 0;
    relaxed            = 1'b0;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      feed[stream]          = FEED_ON;
      next_sequence[stream] = 0;
    end
    $display("clk_stc period %0.3f ns, first edge at %0.3f ns, %s clock order",
             stc_period, stc_start, hw_order ? "silicon" : "simulation");

    // Reset every domain, release clk_stc first
    #(40.0);
    rst_stc_n = 1'b1;
    @(posedge clk_pkt);
    #(SETTLE);
    rst_pkt = 1'b0;
    @(posedge clk_eg);
    #(SETTLE);
    rst_eg = 1'b0;
    @(posedge clk_core);
    #(SETTLE);
    core_in_reset = 1'b0;

    // Replies with no stream rates
    $display("replies in an idle link");
    offer_reply();
    offer_reply();
    offer_reply();
    wait_ns(400.0);
    if (replies.size() != 0) begin
      fail("replies not sent on an idle link");
    end

    // Traffic without a time base
    $display("16 streams at 54,000/65,536, no time base");
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      set_rate(stream, 1500 + 250 * stream);
    end
    wait_ns(3000.0);

    // Load the time base
    $display("system time offset written");
    write_offset(64'h0123_4567_89AB_CDEF);
    for (int round = 0; round < 16; round++) begin
      offer_reply();
      wait_ns(700.0);
    end

    // Streams without jobs and with late jobs
    $display("stream 14 without jobs, stream 15 with late jobs");
    feed[14] = FEED_OFF;
    feed[15] = FEED_LATE;
    wait_ns(4000.0);
    feed[14] = FEED_ON;
    feed[15] = FEED_ON;
    wait_ns(2000.0);

    // New time base in traffic, with some programs still holding the bit
    $display("second system time offset written");
    write_offset(64'h0000_1234_0000_5678);
    wait_ns(6000.0);

    // Stream 3 at a high rate, so packets of one program leave back to back
    $display("stream 3 at 40,000/65,536 and a third offset");
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      set_rate(stream, (stream == 3) ? 40000 : 1000);
    end
    wait_ns(1500.0);
    write_offset(64'h0000_0000_0BAD_F00D);
    wait_ns(3000.0);

    // Time base valid, then the egress reset takes the first packets with the bit
    $display("fourth offset, egress reset 40 ns after the time base is valid");
    write_offset(64'h00FF_0000_00FF_0000);
    @(negedge time_base_valid);
    @(posedge time_base_valid);
    wait_ns(40.0);

    // Reset the egress alone, then run at the highest rate sum
    $display("egress reset, then 16 streams at 65,408/65,536");
    @(posedge clk_eg);
    #(SETTLE);
    rst_eg = 1'b1;
    repeat (8) @(posedge clk_eg);
    #(SETTLE);
    rst_eg = 1'b0;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      set_rate(stream, 4088);
    end
    offer_reply();
    wait_ns(10000.0);
    if (replies.size() != 0) begin
      fail("reply not sent at the highest rate sum");
    end

    // Reset of clk_pkt in mid traffic
    $display("staging reset in mid traffic");
    @(posedge clk_pkt);
    #(SETTLE);
    relaxed = 1'b1;
    rst_pkt = 1'b1;
    time_base_lost = $realtime;
    repeat (8) @(posedge clk_pkt);
    #(SETTLE);
    rst_pkt = 1'b0;
    flush_staging_model();
    @(posedge clk_pkt);
    relaxed = 1'b0;
    relaxed_until = $realtime + 100.0;
    wait_ns(1500.0);
    write_offset(64'hFEDC_BA98_7654_3210);
    wait_ns(2000.0);

    // Reset of the core: no dues offered, jobs forgotten
    $display("core reset");
    @(posedge clk_core);
    #(SETTLE);
    core_in_reset = 1'b1;
    wait_ns(300.0);
    @(posedge clk_core);
    #(SETTLE);
    core_in_reset = 1'b0;
    wait_ns(1000.0);

    // Drain
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      set_rate(stream, 0);
    end
    wait_ns(2000.0);

    if (underruns !== 16'(underruns_expected)) begin
      fail($sformatf("underrun count %0d, expected %0d", underruns, underruns_expected));
    end
    $display("%0d packets, %0d nulls, %0d replies, %0d idle slots, %0d underruns",
             packets_seen, nulls_seen, replies_seen, idle_seen, underruns);
    $display("%0d PCRs (%0d without a time base), %0d checked, %0.3f ns ahead to %0.3f ns behind the departure",
             pcr_seen, pcr_invalid_seen, pcr_checked, worst_ahead, (worst_behind < 0.0) ? -worst_behind : 0.0);
    $display("deepest due queue %0d, slowest packet write %0d cycles, %0d packets cut by the staging reset",
             worst_queue, worst_write_cycles, packets_cut);
    $display("%0d packets carried a discontinuity bit, %0d bits held back behind a packet on the port",
             discontinuity_seen, discontinuity_held);
    $display("%0d packets dropped for streams with no due left", dropped);
    // Simulation has no wire delay, so the tick reaches the synchronizer in
    // the first half of the window that the prediction centres on, and every
    // PCR is ahead of its departure by less than half the window.
    if (worst_ahead > CENTRE_LIMIT || worst_behind < -BEHIND_LIMIT) begin
      fail($sformatf("PCRs from %0.3f ns ahead to %0.3f ns behind, off the centre of the window",
                     worst_ahead, -worst_behind));
    end
    foreach (pcr_stream_seen[stream]) begin
      if (pcr_stream_seen[stream] < 5) begin
        fail($sformatf("only %0d PCRs on stream %0d", pcr_stream_seen[stream], stream));
      end
    end
    if (pcr_checked < 300 || nulls_seen < 5 || replies_seen < 10 || underruns_expected < 2
        || worst_queue < 12 || packets_cut < 1 || discontinuity_seen < 100 || discontinuity_held < 1) begin
      fail("the run missed part of its coverage");
    end
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL: %0d errors", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $error("watchdog");
    $finish;
  end

endmodule

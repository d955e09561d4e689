// Egress slots and port

module egress
  import tsmux_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         core_in_reset,
  input  logic         pkt_in_reset,

  // Scheduler
  output logic         due_valid,
  output logic [15:0]  due_streams,
  input  logic         issued_valid,
  input  logic [15:0]  issued_streams,
  input  logic         released_valid,
  input  logic [3:0]   released_stream,

  // Configuration
  input  logic         rate_valid,
  input  logic [3:0]   rate_stream,
  input  logic [15:0]  rate_value,
  input  logic         reply_valid,
  input  logic [127:0] reply_data,
  output logic         reply_taken,

  // Staging
  output logic         st_rd_start,
  output logic [3:0]   st_rd_stream,
  input  logic [15:0]  st_ready,
  output logic [15:0]  wait_streams,
  output logic [15:0]  owed_streams,
  input  logic         st_dropped,
  input  logic [3:0]   st_dropped_stream,
  input  logic [255:0] st_rd_data,
  input  logic         st_rd_discontinuity,
  input  logic [5:0]   st_rd_program,
  output logic         st_port_discontinuity,
  output logic [5:0]   st_port_program,
  output logic         st_sent,
  output logic [5:0]   st_sent_program,

  // Port
  output logic [127:0] egr_tdata,
  output logic [15:0]  egr_tkeep,
  output logic [3:0]   egr_tdest,
  output logic         egr_tuser,
  output logic         egr_tlast,
  output logic         egr_tvalid,

  // Status
  output logic [15:0]  underruns
);

  // Slot cycles
  // Staging takes the command in the first half of READ_START_CYCLE and reads
  // beats 0 and 1 in the middle of the next cycle. They are captured at the
  // end of cycle 10, and beat 0 is on the port in cycle 0 of the next slot.
  localparam logic [3:0] LAST_CYCLE       = 4'(SLOT_CYCLES - 1);
  localparam logic [3:0] READ_START_CYCLE = 4'(SLOT_CYCLES - 3);
  localparam logic [3:0] DECIDE_CYCLE     = READ_START_CYCLE - 4'd1;
  localparam logic [3:0] SERVE_CYCLE      = DECIDE_CYCLE - 4'd1;
  localparam logic [3:0] FIRST_CAPTURE    = 4'(SLOT_CYCLES - 2);
  localparam logic [3:0] LAST_BEAT        = 4'd11;

  // The rates sum to less than one packet a slot, so at most 16 dues old
  // enough to serve are waiting at any decision, and one mask each is enough.
  localparam int QUEUE_DEPTH = 16;

  localparam logic [5:0]   JOB_COUNT_LIMIT = 6'd63;
  localparam logic [15:0]  UNDERRUN_LIMIT  = 16'hFFFF;
  localparam logic [127:0] FILL_BEAT       = {128{1'b1}};
  // Null packet header: PID 0x1FFF, payload only, continuity counter 0
  localparam logic [127:0] NULL_BEAT       = {
    {96{1'b1}},
    8'h10,
    NULL_PID[7:0],
    {3'b000, NULL_PID[12:8]},
    8'h47
  };

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_PACKET,
    SLOT_NULL,
    SLOT_REPLY
  } slot_kind_t;

  logic [3:0]  slot_q;
  logic        slot_end;

  logic [15:0] rate_q        [NUM_STREAMS];
  logic [15:0] rate_set_q;
  logic [15:0] accumulator_q [NUM_STREAMS];
  logic [16:0] accumulator_sum [NUM_STREAMS];
  logic [15:0] carries;
  logic [15:0] waiting_q [DUE_LAG_SLOTS - 1];
  logic        due_valid_q;
  logic [15:0] due_pick_q;

  logic [15:0] queue_q [QUEUE_DEPTH];
  logic [3:0]  head_q;
  logic [3:0]  tail_q;
  logic [4:0]  queue_count_q;
  logic [15:0] head_mask;
  logic [15:0] head_rest;
  logic [3:0]  head_stream;
  logic        push;
  logic        serve;
  logic        serve_valid_q;
  logic [3:0]  serve_stream_q;

  logic        decide;
  logic        stream_ready;
  logic        send_packet;
  logic        reply_usable;
  logic [15:0] late;
  logic [15:0] ahead;
  logic        late_valid;
  logic [3:0]  late_stream;
  logic        catch_up;
  logic        sending;
  logic [3:0]  send_stream;
  slot_kind_t  next_kind_q;
  logic [3:0]  next_stream_q;
  logic        next_lost_q;
  slot_kind_t  slot_kind_q;
  logic [3:0]  slot_stream_q;
  logic        lost_q;
  logic        st_rd_start_q;
  logic        reply_taken_q;

  logic        core_reset_q;
  logic [15:0] issued;
  logic [15:0] sent;
  logic [6:0]  job_next [NUM_STREAMS];
  logic [5:0]  job_count_q [NUM_STREAMS];
  logic [15:0] released;
  logic [3:0]  unsent_q [NUM_STREAMS];
  logic [4:0]  unsent_next [NUM_STREAMS];
  logic [6:0]  job_less [NUM_STREAMS];
  logic [15:0] underruns_q;

  logic         capture;
  logic [255:0] capture_q;

  logic         next_discontinuity_q;
  logic [5:0]   next_program_q;
  logic         port_discontinuity_q;
  logic [5:0]   port_program_q;
  logic         sent_q;
  logic [5:0]   sent_program_q;

  logic [3:0]   upcoming_beat;
  slot_kind_t   upcoming_kind;
  logic [3:0]   upcoming_stream;
  logic         upcoming_lost;
  logic         upcoming_last;
  logic         reply_beat;
  logic [127:0] tdata_q;
  logic [15:0]  tkeep_q;
  logic [3:0]   tdest_q;
  logic         tuser_q;
  logic         tlast_q;
  logic         tvalid_q;

  // Slot counter
  assign slot_end = (slot_q == LAST_CYCLE);

  always_ff @(posedge clk) begin
    if (rst || slot_end) begin
      slot_q <= 4'd0;
    end else begin
      slot_q <= slot_q + 4'd1;
    end
  end

  // Stream rates
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        rate_q[stream] <= 16'd0;
      end
      rate_set_q <= 16'd0;
    end else if (rate_valid) begin
      rate_q[rate_stream]     <= rate_value;
      rate_set_q[rate_stream] <= 1'b1;
    end
  end

  // Accumulators and carries
  always_comb begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      accumulator_sum[stream] = {1'b0, accumulator_q[stream]} + {1'b0, rate_q[stream]};
      carries[stream]         = accumulator_sum[stream][16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        accumulator_q[stream] <= 16'd0;
      end
    end else if (slot_end) begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        accumulator_q[stream] <= accumulator_sum[stream][15:0];
      end
    end
  end

  // Hold each boundary's dues until they may be served
  // A mask enters the queue at the second boundary after its own, so it is
  // decided in the slot after that and leaves DUE_LAG_SLOTS slots after it fell due.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int age = 0; age < DUE_LAG_SLOTS - 1; age++) begin
        waiting_q[age] <= 16'd0;
      end
    end else if (slot_end) begin
      waiting_q[0] <= carries;
      for (int age = 1; age < DUE_LAG_SLOTS - 1; age++) begin
        waiting_q[age] <= waiting_q[age-1];
      end
    end
  end

  // Dues to the scheduler
  // A stream with more jobs counted than open dues serves its next due with
  // the packet of a job already counted, so the scheduler picks no job for
  // it. A late stream then gets back to its dues without a free slot, and its
  // packets never wait for a full buffer in front of other streams' jobs.
  always_ff @(posedge clk) begin
    if (rst) begin
      due_valid_q <= 1'b0;
      due_pick_q  <= 16'd0;
    end else begin
      due_valid_q <= slot_end & ~core_in_reset;
      if (slot_end) begin
        due_pick_q <= carries & ~ahead;
      end
    end
  end

  assign due_valid   = due_valid_q;
  assign due_streams = due_pick_q;

  // Due queue, served in order and in stream order within a mask
  assign push  = slot_end & (waiting_q[DUE_LAG_SLOTS-2] != 16'd0);
  assign serve = (slot_q == SERVE_CYCLE) & (queue_count_q != 5'd0);

  assign head_mask = queue_q[head_q];
  assign head_rest = head_mask & (head_mask - 16'd1);

  always_comb begin
    head_stream = 4'd0;
    for (int stream = NUM_STREAMS - 1; stream >= 0; stream--) begin
      if (head_mask[stream]) begin
        head_stream = 4'(stream);
      end
    end
  end

  // An entry is 0 once its last due is served, and the reset clears them
  // all, so an entry outside the queue holds no due.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_q[entry] <= 16'd0;
      end
    end else if (push) begin
      queue_q[tail_q] <= waiting_q[DUE_LAG_SLOTS-2];
    end else if (serve) begin
      queue_q[head_q] <= head_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q        <= 4'd0;
      tail_q        <= 4'd0;
      queue_count_q <= 5'd0;
    end else if (push) begin
      tail_q        <= tail_q + 4'd1;
      queue_count_q <= queue_count_q + 5'd1;
    end else if (serve && head_rest == 16'd0) begin
      head_q        <= head_q + 4'd1;
      queue_count_q <= queue_count_q - 5'd1;
    end
  end

  // Waiting streams and owed packets
  // Staging lets a packet wait for a full buffer while its stream has a due
  // that has fallen and not yet been served, a packet decided and not yet
  // read, or a staged packet once its rate has been written, any of which
  // empties a buffer. A stream sends nothing after an egress reset until its
  // rate is written again, so until then its staged packets wait for dues.
  // A stream owes a packet for each job counted at an egress reset, whose
  // due the reset clears or which is late for its due, and for each due
  // served with a null packet during a packetizer reset while a job is
  // counted. Staging drops the next packets of a stream that owes, whether
  // they are the packets of those jobs or later ones, so the stream's later
  // packets keep their own dues and no leftover waits for a due. A packet
  // that is only late for its due is otherwise kept and leaves in a free
  // slot.
  localparam logic [3:0] OWED_LIMIT = 4'd15;

  localparam logic [4:0] OPEN_LIMIT = 5'(QUEUE_DEPTH + DUE_LAG_SLOTS - 1);

  logic [4:0]  open_q [NUM_STREAMS];
  logic [15:0] fallen;
  logic [15:0] fallen_twice;
  logic [15:0] cleared;
  logic [15:0] cleared_twice;
  logic [15:0] serving;
  logic [15:0] deciding;
  logic [15:0] reading;
  logic [3:0]  owed_q [NUM_STREAMS];
  logic [3:0]  jobs_owed [NUM_STREAMS];
  logic        null_with_job;
  logic [15:0] owed_more;
  logic [15:0] owed_drop;
  logic [15:0] job_drop;

  // Count each stream's dues fallen and not yet served
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (rst) begin
        open_q[stream] <= 5'd0;
      end else begin
        open_q[stream] <= open_q[stream] + {4'd0, slot_end & carries[stream]}
                        - {4'd0, serve & (head_stream == 4'(stream))};
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      fallen[stream]       = (open_q[stream] != 5'd0);
      fallen_twice[stream] = (open_q[stream] > 5'd1);
    end
  end

  logic open_over;

  always_comb begin
    open_over = 1'b0;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      open_over = open_over | (open_q[stream] > OPEN_LIMIT);
    end
  end

  open_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) !open_over);

  assign cleared  = fallen | serving;
  assign cleared_twice = fallen_twice | (fallen & serving);
  assign serving  = (serve_valid_q && slot_q == DECIDE_CYCLE) ? (16'd1 << serve_stream_q) : 16'd0;
  assign deciding = (next_kind_q == SLOT_PACKET && slot_q > DECIDE_CYCLE) ? (16'd1 << next_stream_q) : 16'd0;
  assign reading  = (slot_kind_q == SLOT_PACKET && slot_q <= DECIDE_CYCLE) ? (16'd1 << slot_stream_q) : 16'd0;

  // Owe the counted jobs at an egress reset, up to the limit, if the reset
  // clears two or more dues of the stream, and one if it clears one. A job
  // whose packet a packetizer reset lost after its release stays counted,
  // and a stream with few dues waiting would otherwise owe it too. The dues
  // are still there in the first cycle of the reset, and a stream that owes
  // then also owes the jobs that the scheduler reports during the reset.
  always_comb begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (job_count_q[stream] == 6'd0) begin
        jobs_owed[stream] = 4'd0;
      end else if (!cleared_twice[stream]) begin
        jobs_owed[stream] = 4'd1;
      end else begin
        jobs_owed[stream] = (job_count_q[stream][5:4] != 2'd0) ? OWED_LIMIT : job_count_q[stream][3:0];
      end
    end
  end

  // Owe a due served with a null packet during a packetizer reset
  assign null_with_job = decide & serve_valid_q & ~stream_ready & (job_count_q[serve_stream_q] != 6'd0);

  always_comb begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      owed_more[stream] = null_with_job & pkt_in_reset & (serve_stream_q == 4'(stream))
                        & (job_count_q[stream] > {2'd0, owed_q[stream]}) & (owed_q[stream] != OWED_LIMIT);
      owed_drop[stream] = st_dropped & (st_dropped_stream == 4'(stream)) & (owed_q[stream] != 4'd0);
      job_drop[stream]  = st_dropped & (st_dropped_stream == 4'(stream));
    end
  end

  // The core forgets its jobs in its own reset, and with them what they owe
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (core_reset_q) begin
        owed_q[stream] <= 4'd0;
      end else if (rst && cleared[stream] && jobs_owed[stream] != 4'd0) begin
        owed_q[stream] <= jobs_owed[stream];
      end else if (rst && owed_q[stream] != 4'd0 && issued[stream]) begin
        if (!owed_drop[stream] && owed_q[stream] != OWED_LIMIT) begin
          owed_q[stream] <= owed_q[stream] + 4'd1;
        end
      end else if (owed_more[stream]) begin
        owed_q[stream] <= owed_q[stream] + 4'd1;
      end else if (owed_drop[stream]) begin
        owed_q[stream] <= owed_q[stream] - 4'd1;
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      wait_streams[stream] = fallen[stream] | serving[stream] | deciding[stream] | reading[stream]
                           | (st_ready[stream] & rate_set_q[stream]);
      owed_streams[stream] = (owed_q[stream] != 4'd0);
    end
  end

  queue_room: assert property (@(posedge clk) disable iff (rst)
    push |-> (queue_count_q != 5'(QUEUE_DEPTH)));

  always_ff @(posedge clk) begin
    if (rst) begin
      serve_valid_q <= 1'b0;
    end else if (slot_q == SERVE_CYCLE) begin
      serve_valid_q <= serve;
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      serve_stream_q <= head_stream;
    end
  end

  // Find late packets
  // A stream with more jobs counted than open dues holds the packet of a due
  // served with a null packet, or one that an egress reset left. It sends
  // its oldest staged packet in a free slot, or at its next due. A stream
  // that owes keeps its staged packets for its next dues, whose own packets
  // it drops.
  always_comb begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      ahead[stream] = (job_count_q[stream] > {1'b0, open_q[stream]}) & ~owed_streams[stream];
      late[stream]  = st_ready[stream] & ahead[stream] & rate_set_q[stream];
    end
  end

  always_comb begin
    late_stream = 4'd0;
    for (int stream = NUM_STREAMS - 1; stream >= 0; stream--) begin
      if (late[stream]) begin
        late_stream = 4'(stream);
      end
    end
  end

  assign late_valid = (late != 16'd0);

  // Decide the next slot
  // Replies come first in a free slot, then late packets.
  assign decide       = (slot_q == DECIDE_CYCLE);
  assign stream_ready = st_ready[serve_stream_q] & ~pkt_in_reset;
  assign send_packet  = serve_valid_q & stream_ready;
  assign reply_usable = reply_valid & ~reply_taken_q;
  assign catch_up     = ~serve_valid_q & ~reply_usable & late_valid & ~pkt_in_reset;
  assign sending      = send_packet | catch_up;
  assign send_stream  = serve_valid_q ? serve_stream_q : late_stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_kind_q <= SLOT_IDLE;
    end else if (decide) begin
      if (serve_valid_q) begin
        next_kind_q <= stream_ready ? SLOT_PACKET : SLOT_NULL;
      end else if (reply_usable) begin
        next_kind_q <= SLOT_REPLY;
      end else if (catch_up) begin
        next_kind_q <= SLOT_PACKET;
      end else begin
        next_kind_q <= SLOT_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      next_stream_q <= send_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_rd_start_q <= 1'b0;
    end else begin
      st_rd_start_q <= decide & sending;
    end
  end

  assign st_rd_start  = st_rd_start_q;
  assign st_rd_stream = next_stream_q;

  // Current slot
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_kind_q <= SLOT_IDLE;
    end else if (slot_end) begin
      slot_kind_q <= next_kind_q;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      slot_stream_q <= next_stream_q;
    end
  end

  // Packet lost to a staging reset
  // Beats read after staging entered reset are unknown, so the rest of the
  // packet is sent as 0xFF bytes and the link keeps its framing. A packet
  // lost from its first beat goes out as a null packet.
  always_ff @(posedge clk) begin
    if (rst || decide) begin
      next_lost_q <= 1'b0;
    end else begin
      next_lost_q <= next_lost_q | pkt_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_q <= 1'b0;
    end else if (slot_end) begin
      lost_q <= next_lost_q | pkt_in_reset;
    end else begin
      lost_q <= lost_q | pkt_in_reset;
    end
  end

  // Job counts
  // A stream's count rises for each job issued and falls for each packet
  // sent or dropped, so it counts the jobs whose packets are still to come,
  // owed ones included, and an egress reset keeps it. A job whose packet a
  // packetizer reset loses is issued again by the core unless it was
  // released, so the count drops the released jobs whose packets are not
  // yet sent or dropped when that reset begins, and those released during
  // it. The core forgets its jobs in its own reset, so the counts restart
  // with it.
  // The reset is registered first because it arrives 1.25 ns before the edge.
  always_ff @(posedge clk) begin
    core_reset_q <= core_in_reset;
  end

  // Released jobs not yet sent or dropped
  // A packet dropped at its first beat can be dropped before its job's
  // release is reported, so the count is signed. A packet that a core reset
  // left staged is sent or dropped with no job counted, and changes neither
  // count.
  always_comb begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      issued[stream]   = issued_valid & issued_streams[stream];
      sent[stream]     = decide & sending & (send_stream == 4'(stream));
      released[stream] = released_valid & (released_stream == 4'(stream));
      unsent_next[stream] = {unsent_q[stream][3], unsent_q[stream]} + {4'd0, released[stream]}
                          - {4'd0, sent[stream]} - {4'd0, job_drop[stream]};
      if (pkt_in_reset) begin
        job_less[stream] = {{3{unsent_q[stream][3]}}, unsent_q[stream]} + {6'd0, released[stream]};
      end else begin
        job_less[stream] = {6'd0, sent[stream]} + {6'd0, job_drop[stream]};
      end
      job_next[stream] = {1'b0, job_count_q[stream]} + {6'd0, issued[stream]} - job_less[stream];
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (core_reset_q || pkt_in_reset) begin
        unsent_q[stream] <= 4'd0;
      end else if (!job_next[stream][6]) begin
        unsent_q[stream] <= unsent_next[stream][3:0];
      end
    end
  end

  // Stop the counts at 0 and 63
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (core_reset_q) begin
        job_count_q[stream] <= 6'd0;
      end else if (job_next[stream][6]) begin
        job_count_q[stream] <= job_next[stream][5] ? 6'd0 : JOB_COUNT_LIMIT;
      end else begin
        job_count_q[stream] <= job_next[stream][5:0];
      end
    end
  end

  logic unsent_over;

  always_comb begin
    unsent_over = 1'b0;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      unsent_over = unsent_over | ($signed(unsent_q[stream]) < -4'sd7) | ($signed(unsent_q[stream]) > 4'sd6);
    end
  end

  unsent_range: assert property (@(posedge clk) disable iff (core_reset_q !== 1'b0) !unsent_over);

  // Underruns
  always_ff @(posedge clk) begin
    if (rst) begin
      underruns_q <= 16'd0;
    end else if (null_with_job && underruns_q != UNDERRUN_LIMIT) begin
      underruns_q <= underruns_q + 16'd1;
    end
  end

  assign underruns = underruns_q;

  // Staging capture
  // Each read is captured at the end of an even cycle and its odd beat stays
  // in the register for the following cycle.
  assign capture = ~slot_q[0] & ((slot_q == FIRST_CAPTURE) ? (next_kind_q == SLOT_PACKET)
                                                           : (slot_kind_q == SLOT_PACKET));

  always_ff @(posedge clk) begin
    if (capture) begin
      capture_q <= st_rd_data;
    end
  end

  // Follow a packet with a discontinuity bit to its last beat
  // Staging clears the program's bit only when the whole packet has left, so
  // a packet cut by a reset of either side leaves it set.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_discontinuity_q <= 1'b0;
      port_discontinuity_q <= 1'b0;
      sent_q               <= 1'b0;
    end else begin
      if (slot_q == FIRST_CAPTURE) begin
        next_discontinuity_q <= (next_kind_q == SLOT_PACKET) & st_rd_discontinuity;
      end
      if (slot_end) begin
        port_discontinuity_q <= next_discontinuity_q & ~next_lost_q;
      end
      sent_q <= slot_end & port_discontinuity_q & ~lost_q;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_q == FIRST_CAPTURE) begin
      next_program_q <= st_rd_program;
    end
    if (slot_end) begin
      port_program_q <= next_program_q;
      sent_program_q <= port_program_q;
    end
  end

  assign st_port_discontinuity = port_discontinuity_q;
  assign st_port_program       = port_program_q;
  assign st_sent               = sent_q;
  assign st_sent_program       = sent_program_q;

  // Beat of the next cycle
  assign upcoming_beat   = slot_end ? 4'd0 : slot_q + 4'd1;
  assign upcoming_kind   = slot_end ? next_kind_q : slot_kind_q;
  assign upcoming_stream = slot_end ? next_stream_q : slot_stream_q;
  assign upcoming_lost   = slot_end ? next_lost_q : lost_q;
  assign upcoming_last   = (upcoming_beat == LAST_BEAT);
  assign reply_beat      = (upcoming_beat == 4'd0) & reply_usable;

  // Replies
  always_ff @(posedge clk) begin
    if (rst) begin
      reply_taken_q <= 1'b0;
    end else begin
      reply_taken_q <= slot_end & (next_kind_q == SLOT_REPLY) & reply_usable;
    end
  end

  assign reply_taken = reply_taken_q;

  // Port registers
  always_ff @(posedge clk) begin
    case (upcoming_kind)
      SLOT_PACKET: begin
        if (upcoming_lost) begin
          tdata_q <= (upcoming_beat == 4'd0) ? NULL_BEAT : FILL_BEAT;
        end else begin
          tdata_q <= upcoming_beat[0] ? capture_q[255:128] : capture_q[127:0];
        end
      end
      SLOT_NULL: begin
        tdata_q <= (upcoming_beat == 4'd0) ? NULL_BEAT : FILL_BEAT;
      end
      SLOT_REPLY: begin
        if (upcoming_beat == 4'd0) begin
          tdata_q <= reply_data;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tkeep_q <= 16'd0;
      tdest_q <= 4'd0;
      tuser_q <= 1'b0;
      tlast_q <= 1'b0;
    end else begin
      case (upcoming_kind)
        SLOT_PACKET,
        SLOT_NULL: begin
          tkeep_q <= upcoming_last ? 16'h0FFF : 16'hFFFF;
          tdest_q <= upcoming_stream;
          tuser_q <= 1'b0;
          tlast_q <= upcoming_last;
        end
        SLOT_REPLY: begin
          tkeep_q <= {16{reply_beat}};
          tdest_q <= 4'd0;
          tuser_q <= reply_beat;
          tlast_q <= reply_beat;
        end
        default: begin
          tkeep_q <= 16'd0;
          tdest_q <= 4'd0;
          tuser_q <= 1'b0;
          tlast_q <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      tvalid_q <= 1'b0;
    end else begin
      case (upcoming_kind)
        SLOT_PACKET,
        SLOT_NULL:  tvalid_q <= 1'b1;
        SLOT_REPLY: tvalid_q <= reply_beat;
        default:    tvalid_q <= 1'b0;
      endcase
    end
  end

  assign egr_tdata  = tdata_q;
  assign egr_tkeep  = tkeep_q;
  assign egr_tdest  = tdest_q;
  assign egr_tuser  = tuser_q;
  assign egr_tlast  = tlast_q;
  // Drop valid in the cycle that the reset stage rises, not one cycle later
  assign egr_tvalid = tvalid_q & ~port_rst;

endmodule

// Program scheduler

module scheduler
  import tsmux_pkg::*;
#(
  parameter int NUM_PROGRAMS = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   phase,
  input  logic         test_enable,
  input  logic         pkt_in_reset,
  input  logic         eg_in_reset,
  input  logic         due_valid,
  input  logic [15:0]  due_streams,
  output logic         issued_valid,
  output logic [15:0]  issued_streams,
  output logic         released_valid,
  output logic [3:0]   released_stream,
  input  logic         seg_valid,
  input  segment_t     seg,
  input  logic         rel_valid,
  input  release_t     rel,
  output logic         job_valid,
  output job_t         job,
  input  logic         job_accept,
  input  logic         ctx_req,
  input  logic         ctx_we,
  input  logic [5:0]   ctx_addr,
  input  logic [255:0] ctx_wdata,
  output logic         ctx_done,
  output logic [255:0] ctx_rdata
);

  // Frame slots, aligned to the pick loop
  localparam logic [1:0] SLOT_PICK_READ  = 2'd0;
  localparam logic [1:0] SLOT_SWEEP_READ = 2'd1;
  localparam logic [1:0] SLOT_CONFIG     = 2'd2;

  // Smallest ready words that hold a full payload
  localparam logic [5:0] FULL_PAYLOAD_WORDS = 6'd13;

  typedef struct packed {
    logic [TB_BITS-1:0]   tb_headroom;
    logic [MB_BITS-1:0]   mb_headroom;
    logic [EB_BITS-1:0]   eb_headroom;
    logic [3:0]           stream;
    logic                 enable;
    logic                 room;
    logic                 fresh;
    logic [5:0]           read_word;
    logic [3:0]           read_byte;
    logic [23:0]          remaining;
    logic                 open;
    logic                 busy;
    logic [3:0]           cc;
    logic [4:0]           ends_issued;
  } program_state_t;

  typedef struct packed {
    logic [5:0]  program_number;
    logic [3:0]  words;
    logic [23:0] au_left;
    logic [3:0]  next_byte;
  } start_release_t;

  typedef struct packed {
    logic [5:0] program_number;
    logic [3:0] stream;
    logic [3:0] cc;
    logic       start;
    logic [4:0] word;
    logic [3:0] first_byte;
    logic [7:0] chunk;
    logic       au_end;
  } pick_t;

  logic pkt_first;
  logic eg_first;
  logic eg_last;

  assign pkt_first = !phase[0];
  assign eg_first  = phase == 2'd0;
  assign eg_last   = phase == 2'd3;

  // Frame

  logic [1:0] slot_q;
  logic       in_pick_read;
  logic       in_sweep_read;
  logic       in_config;

  always_ff @(posedge clk) begin
    if (rst || slot_q == SLOT_CONFIG) begin
      slot_q <= SLOT_PICK_READ;
    end else begin
      slot_q <= slot_q + 2'd1;
    end
  end

  assign in_pick_read  = slot_q == SLOT_PICK_READ;
  assign in_sweep_read = slot_q == SLOT_SWEEP_READ;
  assign in_config     = slot_q == SLOT_CONFIG;

  // Dues

  logic [15:0] due_head_q;
  logic [15:0] due_next_q;
  logic        due_push;
  logic        due_take;
  logic [15:0] due_lowest;
  logic [15:0] due_left;
  logic [3:0]  due_stream;
  logic        pick_active_q;
  logic [3:0]  pick_stream_q;

  // Take a slot's dues at the start of a clk_eg cycle
  assign due_push = eg_first && due_valid && (due_streams != '0) && !eg_in_reset;

  // Serve the lowest due stream of the oldest slot, one a frame
  assign due_take   = in_config && (due_head_q != '0);
  assign due_lowest = due_head_q & (~due_head_q + 16'd1);
  assign due_left   = due_take ? (due_head_q & ~due_lowest) : due_head_q;

  always_comb begin
    due_stream = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      due_stream = due_stream | ({4{due_lowest[s]}} & 4'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || eg_in_reset) begin
      due_head_q <= '0;
      due_next_q <= '0;
    end else if (due_left != '0) begin
      due_head_q <= due_left;
      if (due_push) begin
        due_next_q <= due_streams;
      end
    end else if (due_next_q != '0) begin
      due_head_q <= due_next_q;
      due_next_q <= due_push ? due_streams : '0;
    end else begin
      due_head_q <= due_push ? due_streams : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_active_q <= 1'b0;
      pick_stream_q <= '0;
    end else if (in_config) begin
      pick_active_q <= due_take && !eg_in_reset;
      pick_stream_q <= due_stream;
    end
  end

  // Program state

  program_state_t          state         [NUM_PROGRAMS];
  logic [5:0]              words_written [NUM_PROGRAMS];
  logic [4:0]              ends_written  [NUM_PROGRAMS];
  logic [NUM_PROGRAMS-1:0] fetch_select_q;
  logic [NUM_PROGRAMS-1:0] fetch_select_next;
  program_state_t          fetched;
  program_state_t          bus;
  logic                    write_now;
  logic [NUM_PROGRAMS-1:0] segment_select;
  logic [5:0]              segment_words;
  logic [4:0]              segment_ends;
  logic [5:0]              segment_words_next;
  logic [4:0]              segment_ends_next;

  // Fetch the one program that this cycle writes
  always_comb begin
    fetched = '0;
    for (int p = 0; p < NUM_PROGRAMS; p++) begin
      fetched = fetched | (state[p] & {$bits(program_state_t){fetch_select_q[p]}});
    end
  end

  // Bank of each program behind its own clock gate
  for (genvar p = 0; p < NUM_PROGRAMS; p++) begin : g_program
    logic           bank_enable;
    logic           bank_clk;
    program_state_t state_q;
    logic [5:0]     words_written_q;
    logic [4:0]     ends_written_q;

    assign bank_enable = rst || (write_now && fetch_select_q[p]);

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (test_enable),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      state_q <= bus;
    end

    // Count the words and access-unit ends that ingress writes
    always_ff @(posedge clk) begin
      if (rst) begin
        words_written_q <= '0;
        ends_written_q  <= '0;
      end else if (segment_select[p]) begin
        words_written_q <= segment_words_next;
        ends_written_q  <= segment_ends_next;
      end
    end

    assign state[p]         = state_q;
    assign words_written[p] = words_written_q;
    assign ends_written[p]  = ends_written_q;
  end

  // Add a segment to its program's counts
  always_comb begin
    segment_words = '0;
    segment_ends  = '0;
    for (int p = 0; p < NUM_PROGRAMS; p++) begin
      segment_select[p] = seg_valid && (seg.program_number == 6'(p));
      segment_words     = segment_words | ({6{segment_select[p]}} & words_written[p]);
      segment_ends      = segment_ends | ({5{segment_select[p]}} & ends_written[p]);
    end
  end

  assign segment_words_next = segment_words + 6'(seg.words);
  assign segment_ends_next  = segment_ends + 5'(seg.au_end);

  // Eligibility and compare

  logic                          queue_full;
  logic                          pick_open;
  logic [NUM_PROGRAMS-1:0]       stream_match_q;
  logic [NUM_PROGRAMS-1:0]       eligible;
  logic [NUM_PROGRAMS-1:0][15:0] urgency;
  logic                          tree_valid;
  logic [5:0]                    tree_index;
  logic [NUM_PROGRAMS-1:0]       tree_select;
  logic                          winner_valid_q;
  logic [5:0]                    winner_index_q;

  assign pick_open = pick_active_q && !queue_full;

  // Compare every program's stream with the next due stream a cycle early.
  // Only the value loaded at the end of a frame is used, in the first slot
  // of the next, so the register loads every cycle.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PROGRAMS; p++) begin
      stream_match_q[p] <= state[p].stream == due_stream;
    end
  end

  // Check eligibility
  always_comb begin
    for (int p = 0; p < NUM_PROGRAMS; p++) begin : l_eligible
      logic [5:0] ready_words;
      logic       has_payload;
      ready_words = words_written[p] - state[p].read_word;
      has_payload = (ready_words >= FULL_PAYLOAD_WORDS) || (ends_written[p] != state[p].ends_issued);
      eligible[p] = pick_open
                 && state[p].enable
                 && stream_match_q[p]
                 && !state[p].busy
                 && state[p].room
                 && has_payload;
      urgency[p]  = state[p].eb_headroom[EB_BITS-1 -: KEY_BITS];
    end
  end

  pick_tree #(.ENTRIES(NUM_PROGRAMS)) u_pick_tree (
    .clk           (clk),
    .eligible      (eligible),
    .key           (urgency),
    .winner_valid  (tree_valid),
    .winner_index  (tree_index),
    .winner_select (tree_select)
  );

  // Hold the winner for the update
  always_ff @(posedge clk) begin
    if (rst) begin
      winner_valid_q <= 1'b0;
      winner_index_q <= '0;
    end else if (in_sweep_read) begin
      winner_valid_q <= tree_valid;
      winner_index_q <= tree_index;
    end
  end

  // Start releases

  start_release_t release_head_q;
  start_release_t release_tail_q;
  logic           release_head_valid_q;
  logic           release_tail_valid_q;
  logic           release_push;
  logic           release_pop;
  start_release_t release_in;
  logic           release_apply_q;

  // Take a release once, at the start of a clk_pkt cycle
  assign release_push              = pkt_first && rel_valid && rel.start && !rst;
  assign release_in.program_number = rel.program_number;
  assign release_in.words          = rel.words;
  assign release_in.au_left        = rel.au_left;
  assign release_in.next_byte      = rel.next_byte;

  // Queue it for the next free first slot of a frame
  assign release_pop = in_pick_read && release_apply_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_head_valid_q <= 1'b0;
      release_tail_valid_q <= 1'b0;
    end else if (release_pop) begin
      release_head_valid_q <= release_tail_valid_q || release_push;
      release_tail_valid_q <= release_tail_valid_q && release_push;
    end else if (release_push) begin
      release_head_valid_q <= 1'b1;
      release_tail_valid_q <= release_head_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (release_pop) begin
      release_head_q <= release_tail_valid_q ? release_tail_q : release_in;
      release_tail_q <= release_in;
    end else if (release_push) begin
      if (release_head_valid_q) begin
        release_tail_q <= release_in;
      end else begin
        release_head_q <= release_in;
      end
    end
  end

  // Context SRAM

  logic         config_grant;
  logic         config_write_q;
  logic         ctx_done_q;
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_rdata;
  logic [5:0]   sweep_read_q;
  logic         sweep_read_valid;
  logic         job_pending_q;
  pick_t        pick_q;

  // A context write takes the next first slot, so it waits for releases
  assign config_grant = in_config && ctx_req && (!ctx_we || !release_head_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      config_write_q  <= 1'b0;
      ctx_done_q      <= 1'b0;
      release_apply_q <= 1'b0;
    end else begin
      config_write_q  <= config_grant && ctx_we;
      ctx_done_q      <= config_grant;
      release_apply_q <= in_config && release_head_valid_q;
    end
  end

  assign sweep_read_valid = 7'(sweep_read_q) < 7'(NUM_PROGRAMS);

  always_comb begin
    case (slot_q)
      SLOT_PICK_READ: begin
        sram_ce   = job_pending_q;
        sram_we   = 1'b0;
        sram_addr = pick_q.program_number;
      end
      SLOT_SWEEP_READ: begin
        sram_ce   = sweep_read_valid;
        sram_we   = 1'b0;
        sram_addr = sweep_read_q;
      end
      default: begin
        sram_ce   = config_grant;
        sram_we   = config_grant && ctx_we;
        sram_addr = ctx_addr;
      end
    endcase
  end

  ram_64x256 u_context (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (ctx_wdata),
    .rdata (sram_rdata)
  );

  // Configuration reads the word in the cycle of ctx_done
  assign ctx_done  = ctx_done_q;
  assign ctx_rdata = sram_rdata;

  // Leak sweep

  logic [5:0]           sweep_program_q;
  logic                 sweep_valid_q;
  logic                 sweep_cancel_q;
  logic [15:0]          tb_rate_q;
  logic [15:0]          mb_rate_q;
  logic [15:0]          eb_rate_q;
  logic [TB_BITS-1:0]   tb_size_q;
  logic [MB_BITS-1:0]   mb_size_q;
  logic [EB_BITS-1:0]   eb_size_q;
  logic [TB_BITS-1:0]   tb_leaked;
  logic [MB_BITS-1:0]   mb_leaked;
  logic [EB_BITS-1:0]   eb_leaked;
  logic [FRAC_BITS-1:0] tb_fraction;
  logic [FRAC_BITS-1:0] mb_fraction;
  logic [FRAC_BITS-1:0] eb_fraction;
  logic                 sweep_apply;

  // Step through all 64 context words, one a frame, so a sweep is always
  // 192 cycles whatever the program count
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_read_q    <= '0;
      sweep_program_q <= '0;
    end else if (in_sweep_read) begin
      sweep_read_q    <= sweep_read_q + 6'd1;
      sweep_program_q <= sweep_read_q;
    end
  end

  // Capture the rates and sizes that the sweep read
  always_ff @(posedge clk) begin
    if (in_config) begin
      tb_rate_q <= sram_rdata[CTX_TB_LEAK_LSB +: 16];
      mb_rate_q <= sram_rdata[CTX_MB_LEAK_LSB +: 16];
      eb_rate_q <= sram_rdata[CTX_EB_LEAK_LSB +: 16];
      tb_size_q <= sram_rdata[CTX_TB_SIZE_LSB +: TB_BITS];
      mb_size_q <= sram_rdata[CTX_MB_SIZE_LSB +: MB_BITS];
      eb_size_q <= sram_rdata[CTX_EB_SIZE_LSB +: EB_BITS];
    end
  end

  // A context write between the sweep's read and its update wins
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_valid_q  <= 1'b0;
      sweep_cancel_q <= 1'b0;
    end else if (in_config) begin
      sweep_valid_q  <= 7'(sweep_program_q) < 7'(NUM_PROGRAMS);
      sweep_cancel_q <= config_grant && ctx_we && (ctx_addr == sweep_program_q);
    end
  end

  // Keep the remainders in a ring that turns with the sweep, so the head
  // always belongs to the program that the sweep updates next. A context
  // write cannot reach its program's place in the ring, so it marks the
  // program fresh and the sweep then starts from zero.
  localparam bit HEAD_INVERTED = (NUM_PROGRAMS % 2) == 0;

  logic [3*FRAC_BITS-1:0] remainder_ring_q [NUM_PROGRAMS];
  logic [3*FRAC_BITS-1:0] remainder_stored;
  logic [3*FRAC_BITS-1:0] remainder_tail;
  logic                   ring_turn;
  logic                   ring_clk;

  assign ring_turn        = in_sweep_read && sweep_valid_q;
  assign remainder_stored = HEAD_INVERTED ? ~remainder_ring_q[0] : remainder_ring_q[0];
  assign remainder_tail   = sweep_apply ? {tb_fraction, mb_fraction, eb_fraction} : remainder_stored;

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_turn),
    .test_enable (test_enable),
    .gclk        (ring_clk)
  );

  // Invert at every stage, because the kit's flops have only an inverting
  // output. For an even ring the head then holds the complement.
  always_ff @(posedge ring_clk) begin
    for (int p = 0; p < NUM_PROGRAMS - 1; p++) begin
      remainder_ring_q[p] <= ~remainder_ring_q[p + 1];
    end
    remainder_ring_q[NUM_PROGRAMS - 1] <= remainder_tail;
  end

  bucket_leak #(.WIDTH(TB_BITS)) u_tb_leak (
    .headroom       (fetched.tb_headroom),
    .remainder      (remainder_stored[2*FRAC_BITS +: FRAC_BITS]),
    .fresh          (fetched.fresh),
    .rate           (tb_rate_q),
    .size           (tb_size_q),
    .headroom_next  (tb_leaked),
    .remainder_next (tb_fraction)
  );

  bucket_leak #(.WIDTH(MB_BITS)) u_mb_leak (
    .headroom       (fetched.mb_headroom),
    .remainder      (remainder_stored[FRAC_BITS +: FRAC_BITS]),
    .fresh          (fetched.fresh),
    .rate           (mb_rate_q),
    .size           (mb_size_q),
    .headroom_next  (mb_leaked),
    .remainder_next (mb_fraction)
  );

  bucket_leak #(.WIDTH(EB_BITS)) u_eb_leak (
    .headroom       (fetched.eb_headroom),
    .remainder      (remainder_stored[0 +: FRAC_BITS]),
    .fresh          (fetched.fresh),
    .rate           (eb_rate_q),
    .size           (eb_size_q),
    .headroom_next  (eb_leaked),
    .remainder_next (eb_fraction)
  );

  // Leak only enabled programs, whose context has been written
  assign sweep_apply = sweep_valid_q && !sweep_cancel_q && fetched.enable;

  // Pick update

  logic               pick_start;
  logic               pick_au_end;
  logic [7:0]         pick_chunk;
  logic [7:0]         eb_charge;
  logic [7:0]         pick_advance;
  logic [3:0]         pick_words;
  logic [TB_BITS:0]   tb_charged;
  logic [MB_BITS:0]   mb_charged;
  logic [EB_BITS:0]   eb_charged;

  // Size the chunk of a continuation; a start's payload is not known yet
  assign pick_start  = !fetched.open;
  assign pick_au_end = fetched.open && (fetched.remaining <= 24'(TS_PAYLOAD));
  assign pick_chunk  = pick_start ? 8'd0 : pick_au_end ? fetched.remaining[7:0] : 8'(TS_PAYLOAD);
  assign eb_charge   = pick_start ? 8'(TS_PAYLOAD) : pick_chunk;

  // Charge the buckets, never below empty
  assign tb_charged = {1'b0, fetched.tb_headroom} - (TB_BITS + 1)'(TB_CHARGE);
  assign mb_charged = {1'b0, fetched.mb_headroom} - (MB_BITS + 1)'(MB_CHARGE);
  assign eb_charged = {1'b0, fetched.eb_headroom} - (EB_BITS + 1)'(eb_charge);

  // Advance the read position, to the next word at an access-unit end
  assign pick_advance = 8'(fetched.read_byte) + pick_chunk;
  assign pick_words   = pick_advance[7:4] + 4'(pick_au_end && (pick_advance[3:0] != 4'd0));

  // Keep the job until its context read
  always_ff @(posedge clk) begin
    if (rst) begin
      job_pending_q <= 1'b0;
    end else if (in_config) begin
      job_pending_q <= winner_valid_q;
    end else if (in_sweep_read) begin
      job_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_config && winner_valid_q) begin
      pick_q.program_number <= winner_index_q;
      pick_q.stream         <= pick_stream_q;
      pick_q.cc             <= fetched.cc;
      pick_q.start          <= pick_start;
      pick_q.word           <= fetched.read_word[4:0];
      pick_q.first_byte     <= fetched.read_byte;
      pick_q.chunk          <= pick_chunk;
      pick_q.au_end         <= pick_au_end;
    end
  end

  // Write bus

  // One program is written a cycle: a configuration write or a start
  // release in the first slot, the sweep in the second, the pick in the last
  always_comb begin
    bus       = fetched;
    write_now = 1'b0;
    case (slot_q)
      SLOT_PICK_READ: begin
        if (config_write_q) begin
          write_now        = 1'b1;
          bus.tb_headroom  = ctx_wdata[CTX_TB_SIZE_LSB +: TB_BITS];
          bus.mb_headroom  = ctx_wdata[CTX_MB_SIZE_LSB +: MB_BITS];
          bus.eb_headroom  = ctx_wdata[CTX_EB_SIZE_LSB +: EB_BITS];
          bus.fresh        = 1'b1;
          bus.stream       = ctx_wdata[CTX_STREAM_LSB +: 4];
          bus.enable       = ctx_wdata[CTX_ENABLE_BIT];
        end else if (release_apply_q) begin
          write_now       = 1'b1;
          bus.read_word   = fetched.read_word + 6'(release_head_q.words);
          bus.read_byte   = release_head_q.next_byte;
          bus.remaining   = release_head_q.au_left;
          bus.open        = release_head_q.au_left != '0;
          bus.busy        = 1'b0;
          bus.ends_issued = fetched.ends_issued + 5'(release_head_q.au_left == '0);
        end
      end
      SLOT_SWEEP_READ: begin
        write_now        = sweep_apply;
        bus.tb_headroom  = tb_leaked;
        bus.mb_headroom  = mb_leaked;
        bus.eb_headroom  = eb_leaked;
        bus.fresh        = 1'b0;
      end
      default: begin
        write_now       = winner_valid_q;
        bus.tb_headroom = tb_charged[TB_BITS] ? '0 : tb_charged[TB_BITS-1:0];
        bus.mb_headroom = mb_charged[MB_BITS] ? '0 : mb_charged[MB_BITS-1:0];
        bus.eb_headroom = eb_charged[EB_BITS] ? '0 : eb_charged[EB_BITS-1:0];
        bus.cc          = fetched.cc + 4'd1;
        bus.busy        = pick_start;
        if (!pick_start) begin
          bus.read_word   = fetched.read_word + 6'(pick_words);
          bus.read_byte   = pick_au_end ? 4'd0 : pick_advance[3:0];
          bus.remaining   = fetched.remaining - 24'(pick_chunk);
          bus.open        = !pick_au_end;
          bus.ends_issued = fetched.ends_issued + 5'(pick_au_end);
        end
      end
    endcase

    bus.room = (bus.tb_headroom >= TB_BITS'(TB_CHARGE))
            && (bus.mb_headroom >= MB_BITS'(MB_CHARGE))
            && (bus.eb_headroom >= EB_BITS'(TS_PAYLOAD));

    if (rst) begin
      bus = '0;
    end
  end

  // Select the program of the next cycle's write
  always_comb begin
    logic [5:0] target;
    target = '0;
    case (slot_q)
      SLOT_PICK_READ: begin
        target = sweep_program_q;
      end
      SLOT_CONFIG: begin
        target = (config_grant && ctx_we) ? ctx_addr : release_head_q.program_number;
      end
      default: begin
        target = '0;
      end
    endcase
    for (int p = 0; p < NUM_PROGRAMS; p++) begin
      fetch_select_next[p] = (target == 6'(p));
    end
    if (in_sweep_read) begin
      fetch_select_next = tree_select;
    end
  end

  always_ff @(posedge clk) begin
    fetch_select_q <= fetch_select_next;
  end

  // Job queue

  logic pick_reserve;
  logic job_write;
  job_t job_entry;

  assign pick_reserve = in_config && winner_valid_q;
  assign job_write    = in_sweep_read && job_pending_q;

  // Complete the job with its context word; only an access unit's first
  // packet carries a PCR
  always_comb begin
    job_entry.program_number = pick_q.program_number;
    job_entry.stream         = pick_q.stream;
    job_entry.pid            = sram_rdata[CTX_PID_LSB +: 13];
    job_entry.stream_id      = sram_rdata[CTX_STREAM_ID_LSB +: 8];
    job_entry.cc             = pick_q.cc;
    job_entry.start          = pick_q.start;
    job_entry.pcr            = pick_q.start && sram_rdata[CTX_PCR_BIT];
    job_entry.ring_sram      = pick_q.program_number[2:0];
    job_entry.ring_addr      = {pick_q.program_number[5:3], pick_q.word};
    job_entry.first_byte     = pick_q.first_byte;
    job_entry.chunk          = pick_q.chunk;
    job_entry.au_end         = pick_q.au_end;
  end

  job_queue u_job_queue (
    .clk          (clk),
    .rst          (rst),
    .phase        (phase),
    .test_enable  (test_enable),
    .pkt_in_reset (pkt_in_reset),
    .reserve      (pick_reserve),
    .full         (queue_full),
    .write        (job_write),
    .write_job    (job_entry),
    .job_accept   (job_accept),
    .rel_valid    (rel_valid),
    .job_valid    (job_valid),
    .job          (job)
  );

  // Issued streams

  logic [15:0] issue_new;
  logic [15:0] issued_pending_q;
  logic [15:0] issued_extra_q;
  logic        issued_valid_q;
  logic [15:0] issued_streams_q;

  assign issue_new = pick_reserve ? (16'd1 << pick_stream_q) : '0;

  // Hold a second job of one stream for the next clk_eg cycle
  // Jobs picked as the egress enters reset are still reported, so that the
  // egress can count them as owed.
  always_ff @(posedge clk) begin
    if (rst) begin
      issued_pending_q <= '0;
      issued_extra_q   <= '0;
    end else if (eg_last) begin
      issued_pending_q <= issued_extra_q | issue_new;
      issued_extra_q   <= issued_extra_q & issue_new;
    end else begin
      issued_pending_q <= issued_pending_q | issue_new;
      issued_extra_q   <= issued_extra_q | (issued_pending_q & issue_new);
    end
  end

  always_ff @(posedge clk) begin
    if (eg_last) begin
      if (rst) begin
        issued_valid_q   <= 1'b0;
        issued_streams_q <= '0;
      end else begin
        issued_valid_q   <= issued_pending_q != '0;
        issued_streams_q <= issued_pending_q;
      end
    end
  end

  assign issued_valid   = issued_valid_q;
  assign issued_streams = issued_streams_q;

  // Released jobs
  // The egress takes a job off its stream's count when a packetizer reset
  // loses its packet after the release, since the core does not issue it
  // again. Releases come at most once in two clk_pkt cycles, so one report
  // a clk_eg cycle is enough.
  logic       job_released;
  logic       released_pending_q;
  logic [3:0] released_pending_stream_q;
  logic       released_valid_q;
  logic [3:0] released_stream_q;

  assign job_released = pkt_first && rel_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst || eg_last) begin
      released_pending_q <= 1'b0;
    end else if (job_released) begin
      released_pending_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_released) begin
      released_pending_stream_q <= rel.stream;
    end
  end

  always_ff @(posedge clk) begin
    if (eg_last) begin
      released_valid_q  <= released_pending_q && !rst;
      released_stream_q <= released_pending_stream_q;
    end
  end

  assign released_valid  = released_valid_q;
  assign released_stream = released_stream_q;

  // Checks

  // Launch registers toward clk_eg change only at its edges
  assert property (@(posedge clk) !eg_last |=> $stable(issued_valid_q) && $stable(issued_streams_q));
  assert property (@(posedge clk) !eg_last |=> $stable(released_valid_q) && $stable(released_stream_q));

  // A release never finds an earlier one still waiting for its report
  assert property (@(posedge clk) job_released |-> !eg_last && !released_pending_q);

  // A slot's dues are served before the slot after next arrives
  assert property (@(posedge clk) disable iff (rst || eg_in_reset)
    due_push && (due_left != '0) |-> due_next_q == '0);

  // Releases come at most once in two clk_pkt cycles
  assert property (@(posedge clk) disable iff (rst)
    release_push && !release_pop |-> !release_tail_valid_q);

  // No stream has a third job waiting for its report
  assert property (@(posedge clk) disable iff (rst || eg_in_reset)
    !eg_last |-> (issued_pending_q & issued_extra_q & issue_new) == '0);

  logic unused_inputs;
  assign unused_inputs = seg.au_start;

endmodule

// Ingress port, segment parse and ring writes

module ingress
  import tsmux_pkg::*;
#(
  parameter int NUM_PROGRAMS = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         test_enable,
  input  logic [1:0]   phase,

  input  logic [127:0] ing_tdata,
  input  logic [15:0]  ing_tkeep,
  input  logic [5:0]   ing_tdest,
  input  logic [1:0]   ing_tuser,
  input  logic         ing_tlast,
  input  logic         ing_tvalid,
  output logic         ing_tready,
  output logic [63:0]  ing_space,

  output logic         ring_wr_valid,
  output logic [2:0]   ring_wr_sram,
  output logic [7:0]   ring_wr_addr,
  output logic [127:0] ring_wr_data,
  input  logic         ring_wr_ready,

  output logic         seg_valid,
  output segment_t     seg,
  input  logic         rel_valid,
  input  release_t     rel,

  output logic         cfg_valid,
  output logic [127:0] cfg_data,
  output logic         cfg_first,
  output logic         cfg_last,
  input  logic         cfg_ready,

  output logic [15:0]  error_count
);

  localparam int PROGRAMS = NUM_PROGRAMS;

  // Count each error case once a segment
  localparam int ERR_INDEX  = 0;
  localparam int ERR_STATE  = 1;
  localparam int ERR_ZERO   = 2;
  localparam int ERR_CREDIT = 3;
  localparam int ERR_LONG   = 4;
  localparam int ERR_KEEP   = 5;
  localparam int ERR_EXTRA  = 6;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic [5:0]   dest;
    logic [1:0]   user;
    logic         last;
  } beat_t;

  // Carry a beat through the write stage
  typedef struct packed {
    logic         ring;
    logic         config_beat;
    logic         first;
    logic         last;
    logic [2:0]   sram;
    logic [7:0]   addr;
    logic [127:0] data;
    logic         segment;
    segment_t     record;
  } entry_t;

  // Move the pipeline unless the spill entry of the write stage is taken
  logic advance;

  // Register the port
  beat_t port_beat_q;
  logic  port_valid_q;
  logic  ready_q;

  assign ing_tready = ready_q & ~port_rst;

  always_ff @(posedge clk) begin
    port_beat_q.data <= ing_tdata;
    port_beat_q.keep <= ing_tkeep;
    port_beat_q.dest <= ing_tdest;
    port_beat_q.user <= ing_tuser;
    port_beat_q.last <= ing_tlast;
    port_valid_q     <= ing_tvalid & ing_tready;
  end

  // Buffer the beats behind the port
  beat_t      skid_q [2];
  logic [1:0] skid_count_q;
  logic [1:0] skid_count_next;
  logic       skid_busy;
  logic       head_valid;
  beat_t      head_beat;
  logic       pop;
  logic       pop_skid;
  logic       park_port;
  logic [1:0] skid_load;

  assign skid_busy  = (skid_count_q != 2'd0);
  assign head_valid = skid_busy | port_valid_q;
  assign head_beat  = skid_busy ? skid_q[0] : port_beat_q;
  assign pop        = head_valid & advance;
  assign pop_skid   = pop & skid_busy;

  // Park the port beat whenever the pipeline does not take it directly
  assign park_port = port_valid_q & ~(pop & ~skid_busy);

  assign skid_count_next = skid_count_q + {1'b0, park_port} - {1'b0, pop_skid};

  // Refill entry 0 from entry 1 on a pop, and park the port beat in the
  // first free entry
  assign skid_load[0] = pop_skid | (park_port & (skid_count_q == 2'd0));
  assign skid_load[1] = park_port & (skid_count_next == 2'd2);

  for (genvar i = 0; i < 2; i++) begin : gen_skid
    logic  skid_clk;
    beat_t entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load[i]),
      .test_enable (test_enable),
      .gclk        (skid_clk)
    );

    if (i == 0) begin : gen_head
      always_ff @(posedge skid_clk) begin
        entry_q <= ((skid_count_q == 2'd2) | ~park_port) ? skid_q[1] : port_beat_q;
      end
    end else begin : gen_tail
      always_ff @(posedge skid_clk) begin
        entry_q <= port_beat_q;
      end
    end

    assign skid_q[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q <= 2'd0;
    end else begin
      skid_count_q <= skid_count_next;
    end
  end

  // Keep ready high only while every beat still in flight has a skid entry.
  // A beat accepted in this cycle lands in the port register, so when ready
  // is already high the skid buffer must be empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~ready_q);
    end
  end

  // Track the first beat of each packet
  logic next_is_first_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_is_first_q <= 1'b1;
    end else if (pop) begin
      next_is_first_q <= head_beat.last;
    end
  end

  // Hold the state of each program
  logic [23:0]         remaining_q     [PROGRAMS];
  logic [4:0]          write_pointer_q [PROGRAMS];
  logic [5:0]          occupied_q      [PROGRAMS];
  logic signed [3:0]   outstanding_q   [PROGRAMS];
  logic [PROGRAMS-1:0] space_q;
  logic [PROGRAMS-1:0] toggle_q;
  logic [PROGRAMS-1:0] several_credits;
  logic [PROGRAMS-1:0] one_credit;
  logic [PROGRAMS-1:0] below_24;
  logic [PROGRAMS-1:0] at_24;
  logic [5:0]          occupied        [PROGRAMS];

  for (genvar p = 0; p < PROGRAMS; p++) begin : gen_occupied
    assign occupied[p]        = occupied_q[p];
    assign several_credits[p] = (outstanding_q[p] > 4'sd1);
    assign one_credit[p]      = (outstanding_q[p] == 4'sd1);
    assign below_24[p]        = (occupied[p] < 6'd24);
    assign at_24[p]           = (occupied[p] == 6'd24);
  end

  // Look up the program of a first beat
  logic       head_index_ok;
  logic [5:0] lookup_index;

  assign head_index_ok = ({1'b0, head_beat.dest} < 7'(PROGRAMS));
  assign lookup_index  = head_index_ok ? head_beat.dest : 6'd0;

  // Stage the beat with its lookup
  logic         beat_valid_q;
  logic         beat_first_q;
  logic         beat_last_q;
  logic [127:0] beat_data_q;
  logic [15:0]  beat_keep_q;
  logic [5:0]   beat_program_q;
  logic         beat_au_first_q;
  logic         beat_config_q;

  logic         look_index_ok_q;
  logic [23:0]  look_remaining_q;
  logic         look_open_q;
  logic [4:0]   look_write_q;
  logic         look_several_q;
  logic         look_one_q;
  logic         look_below_24_q;
  logic         look_at_24_q;
  logic         look_fresh_q;
  logic         beat_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else if (advance) begin
      beat_valid_q <= head_valid;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gclk        (beat_clk)
  );

  // Read destination and user on a packet's first beat only
  always_ff @(posedge beat_clk) begin
    beat_first_q <= next_is_first_q;
    beat_last_q  <= head_beat.last;
    beat_data_q  <= head_beat.data;
    beat_keep_q  <= head_beat.keep;
    if (next_is_first_q) begin
      beat_program_q  <= head_beat.dest;
      beat_au_first_q <= head_beat.user[1];
      beat_config_q   <= head_beat.user[0];
    end

    look_index_ok_q  <= head_index_ok;
    look_remaining_q <= remaining_q[lookup_index];
    look_open_q      <= (remaining_q[lookup_index] != 24'd0);
    look_write_q     <= write_pointer_q[lookup_index];
    look_several_q   <= several_credits[lookup_index];
    look_one_q       <= one_credit[lookup_index];
    look_below_24_q  <= below_24[lookup_index];
    look_at_24_q     <= at_24[lookup_index];

    // Mark the lookup as missing the beat processed in this cycle
    look_fresh_q <= beat_valid_q;
  end

  // Keep the segment and the shadow
  // The shadow holds the state of the program touched by the last data beat,
  // one cycle ahead of the program registers that the lookup reads.
  logic [5:0]  shadow_program_q;
  logic [23:0] shadow_remaining_q;
  logic        shadow_open_q;
  logic [4:0]  shadow_write_q;
  logic        shadow_stored_q;
  logic        shadow_spent_q;

  logic        segment_index_ok_q;
  logic        segment_drop_q;
  logic        segment_no_credit_open_q;
  logic [3:0]  segment_beats_q;
  logic [3:0]  segment_words_q;
  logic        segment_au_start_q;
  logic        segment_au_end_q;
  logic [6:0]  segment_errors_q;

  // Decode the beat
  logic        take_beat;
  logic        take_data;
  logic        same_program;
  logic        use_lookup;
  logic [23:0] remaining_in;
  logic        open_in;
  logic [4:0]  write_in;
  logic        fresh_hit;
  logic        has_credit;
  logic        has_room;
  logic [23:0] descriptor_length;
  logic        state_error;
  logic        zero_error;
  logic        first_drop;
  logic        index_ok;
  logic        drop;
  logic [3:0]  beat_count;
  logic        too_long;
  logic        is_descriptor;
  logic        extra;
  logic        stored;
  logic        full_beat;
  logic        ends_here;
  logic [15:0] expected_keep;
  logic        keep_error;
  logic [23:0] remaining_next;
  logic [4:0]  write_next;
  logic        au_end_beat;
  logic        spend;
  logic [6:0]  errors_base;
  logic [6:0]  errors_next;
  logic [3:0]  words_next;
  logic        au_start_next;
  logic        au_end_next;
  logic        no_credit_open_next;
  logic [2:0]  error_sum;

  assign take_beat = beat_valid_q & advance;
  assign take_data = take_beat & ~beat_config_q;

  // Take the program state from the shadow when it is the newer copy
  assign same_program = (shadow_program_q == beat_program_q);
  assign use_lookup   = beat_first_q & ~same_program;
  assign remaining_in = use_lookup ? look_remaining_q : shadow_remaining_q;
  assign open_in      = use_lookup ? look_open_q : shadow_open_q;
  assign write_in     = use_lookup ? look_write_q : shadow_write_q;

  // Correct credits and occupancy for the beat that was processed while the
  // lookup was taken. Credit returns for the program are held off meanwhile.
  assign fresh_hit  = look_fresh_q & same_program;
  assign has_credit = look_several_q | (look_one_q & ~(fresh_hit & shadow_spent_q));
  assign has_room   = look_below_24_q | (look_at_24_q & ~(fresh_hit & shadow_stored_q));

  // Classify the segment on its first beat
  assign descriptor_length = beat_data_q[103:80];
  assign state_error = beat_au_first_q ? open_in : ~open_in;
  assign zero_error  = beat_au_first_q & ~open_in & (descriptor_length == 24'd0);
  assign first_drop  = state_error | zero_error | (~has_credit & ~has_room);

  assign index_ok   = beat_first_q ? look_index_ok_q : segment_index_ok_q;
  assign drop       = beat_first_q ? first_drop : segment_drop_q;
  assign beat_count = beat_first_q ? 4'd0 : segment_beats_q;
  assign too_long   = beat_count[3];

  // Decide whether the beat is written
  assign is_descriptor = beat_first_q & beat_au_first_q;
  assign extra         = ~beat_first_q & ~open_in;
  assign stored        = index_ok & ~drop & ~too_long & (is_descriptor | open_in);

  // Check the byte enables against the length
  assign full_beat     = (remaining_in[23:4] != 20'd0);
  assign ends_here     = ~full_beat | (remaining_in == 24'd16);
  assign expected_keep = (is_descriptor | full_beat) ? 16'hFFFF
                                                     : ~(16'hFFFF << remaining_in[3:0]);
  assign keep_error    = stored & (beat_keep_q != expected_keep);

  // Advance the access unit and the write pointer
  always_comb begin
    if (!stored) begin
      remaining_next = remaining_in;
    end else if (is_descriptor) begin
      remaining_next = descriptor_length;
    end else if (ends_here) begin
      remaining_next = 24'd0;
    end else begin
      remaining_next = remaining_in - 24'd16;
    end
  end

  assign write_next  = write_in + {4'd0, stored};
  assign au_end_beat = stored & ~is_descriptor & ends_here;

  // Every segment spends a credit, also one sent without a credit, so that
  // the returns bring the sender's count back in step with the block's
  assign spend = beat_last_q & index_ok;

  // Collect the error cases of the segment
  always_comb begin
    errors_base = beat_first_q ? 7'd0 : segment_errors_q;
    if (beat_first_q) begin
      if (!look_index_ok_q) begin
        errors_base[ERR_INDEX] = 1'b1;
      end else begin
        errors_base[ERR_STATE]  = state_error;
        errors_base[ERR_ZERO]   = zero_error & ~state_error;
        errors_base[ERR_CREDIT] = ~has_credit;
      end
    end
    errors_next = errors_base;
    errors_next[ERR_LONG]  = errors_base[ERR_LONG] | (index_ok & too_long);
    errors_next[ERR_KEEP]  = errors_base[ERR_KEEP] | keep_error;
    errors_next[ERR_EXTRA] = errors_base[ERR_EXTRA] | (index_ok & ~drop & ~too_long & extra);
  end

  always_comb begin
    error_sum = 3'd0;
    for (int i = 0; i < 7; i++) begin
      error_sum = error_sum + {2'd0, errors_next[i]};
    end
  end

  assign words_next    = (beat_first_q ? 4'd0 : segment_words_q) + {3'd0, stored};
  assign au_start_next = beat_first_q ? (is_descriptor & stored) : segment_au_start_q;
  assign au_end_next   = (~beat_first_q & segment_au_end_q) | au_end_beat;

  assign no_credit_open_next =
    (beat_first_q ? (index_ok & ~has_credit & ~first_drop) : segment_no_credit_open_q)
    & ~beat_last_q;

  // Update the segment on every data beat
  logic segment_clk;
  logic shadow_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_no_credit_open_q <= 1'b0;
    end else if (take_data) begin
      segment_no_credit_open_q <= no_credit_open_next;
    end
  end

  clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (take_data),
    .test_enable (test_enable),
    .gclk        (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment_index_ok_q <= index_ok;
    segment_drop_q     <= drop;
    segment_beats_q    <= too_long ? 4'd8 : beat_count + 4'd1;
    segment_words_q    <= words_next;
    segment_au_start_q <= au_start_next;
    segment_au_end_q   <= au_end_next;
    segment_errors_q   <= errors_next;
  end

  // Update the shadow
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_stored_q <= 1'b0;
      shadow_spent_q  <= 1'b0;
    end else if (take_beat) begin
      shadow_stored_q <= take_data & stored;
      shadow_spent_q  <= take_data & spend;
    end
  end

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (rst | (take_data & index_ok)),
    .test_enable (test_enable),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_program_q   <= 6'd0;
      shadow_remaining_q <= 24'd0;
      shadow_open_q      <= 1'b0;
      shadow_write_q     <= 5'd0;
    end else begin
      shadow_program_q   <= beat_program_q;
      shadow_remaining_q <= remaining_next;
      shadow_open_q      <= (remaining_next != 24'd0);
      shadow_write_q     <= write_next;
    end
  end

  // Free words on releases
  logic       release_take_q;
  logic [5:0] release_program_q;
  logic [3:0] release_words_q;
  logic       release_ok;

  // Take a release once, in the first core cycle of its clk_pkt cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      release_take_q <= 1'b0;
    end else begin
      release_take_q <= rel_valid & ~phase[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rel_valid && !phase[0]) begin
      release_program_q <= rel.program_number;
      release_words_q   <= rel.words;
    end
  end

  assign release_ok = ({1'b0, release_program_q} < 7'(PROGRAMS));

  // Sum the occupancy after a written word and after a release. When both
  // meet on one program, both buses carry both changes.
  logic       store_event;
  logic       release_event;
  logic       both_one_program;
  logic [5:0] occupied_stored;
  logic [5:0] occupied_released;
  logic [5:0] stored_sum;
  logic [5:0] released_sum;

  assign store_event      = take_data & stored;
  assign release_event    = release_take_q & release_ok;
  assign both_one_program = (release_program_q == beat_program_q);
  assign occupied_stored   = occupied_q[index_ok ? beat_program_q : 6'd0];
  assign occupied_released = occupied_q[release_ok ? release_program_q : 6'd0];

  assign stored_sum   = occupied_stored + 6'd1
                      - ((release_event & both_one_program) ? {2'd0, release_words_q} : 6'd0);
  assign released_sum = occupied_released - {2'd0, release_words_q}
                      + {5'd0, store_event & both_one_program};

  // Share buses into the program banks, with the reset value folded in
  logic [23:0] remaining_bus;
  logic [4:0]  write_bus;
  logic [5:0]  stored_bus;
  logic [5:0]  released_bus;

  assign remaining_bus = rst ? 24'd0 : remaining_next;
  assign write_bus     = rst ? 5'd0 : write_next;
  assign stored_bus    = rst ? 6'd0 : stored_sum;
  assign released_bus  = rst ? 6'd0 : released_sum;

  // Store each program behind its own clock gates
  logic [PROGRAMS-1:0] hold_return;
  logic [PROGRAMS-1:0] room;
  logic [PROGRAMS-1:0] toggle;

  for (genvar p = 0; p < PROGRAMS; p++) begin : gen_program
    logic        commit;
    logic        store_hit;
    logic        release_hit;
    logic        spend_hit;
    logic        commit_clk;
    logic        occupied_clk;
    logic [23:0] remaining_bank_q;
    logic [4:0]  write_bank_q;
    logic [5:0]  occupied_bank_q;

    assign commit      = take_data & index_ok & (beat_program_q == p[5:0]);
    assign store_hit   = commit & stored;
    assign release_hit = release_event & (release_program_q == p[5:0]);

    // Stop counting at -8 for a sender far beyond its credits
    assign spend_hit = commit & spend & (outstanding_q[p] != -4'sd8);

    clock_gate u_commit_gate (
      .clk         (clk),
      .enable      (rst | commit),
      .test_enable (test_enable),
      .gclk        (commit_clk)
    );

    always_ff @(posedge commit_clk) begin
      remaining_bank_q <= remaining_bus;
      write_bank_q     <= write_bus;
    end

    assign remaining_q[p]     = remaining_bank_q;
    assign write_pointer_q[p] = write_bank_q;

    clock_gate u_occupied_gate (
      .clk         (clk),
      .enable      (rst | store_hit | release_hit),
      .test_enable (test_enable),
      .gclk        (occupied_clk)
    );

    always_ff @(posedge occupied_clk) begin
      occupied_bank_q <= store_hit ? stored_bus : released_bus;
    end

    assign occupied_q[p] = occupied_bank_q;

    // Hold credit returns while a segment of the program is being classified
    // or a segment without a credit is being stored
    assign hold_return[p] =
        (head_valid & next_is_first_q & ~head_beat.user[0] & (head_beat.dest == p[5:0]))
      | (beat_valid_q & beat_first_q & ~beat_config_q & (beat_program_q == p[5:0]))
      | (segment_no_credit_open_q & (shadow_program_q == p[5:0]));

    // Return a credit while 32 - occupied - 8 x outstanding is at least 8
    always_comb begin
      case (outstanding_q[p])
        4'sd0:   room[p] = (occupied[p] <= 6'd24);
        4'sd1:   room[p] = (occupied[p] <= 6'd16);
        4'sd2:   room[p] = (occupied[p] <= 6'd8);
        4'sd3:   room[p] = (occupied[p] == 6'd0);
        4'sd4:   room[p] = 1'b0;
        default: room[p] = outstanding_q[p][3];
      endcase
    end

    // Take a returned credit into the count one cycle after the port shows
    // it, so the next return of the program waits for that cycle
    assign toggle[p] = room[p] & ~hold_return[p] & ~toggle_q[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        outstanding_q[p] <= 4'(INITIAL_CREDITS);
        space_q[p]       <= 1'b0;
        toggle_q[p]      <= 1'b0;
      end else begin
        outstanding_q[p] <= outstanding_q[p] + $signed({3'd0, toggle_q[p]})
                                             - $signed({3'd0, spend_hit});
        space_q[p]       <= space_q[p] ^ toggle[p];
        toggle_q[p]      <= toggle[p];
      end
    end
  end

  always_comb begin
    ing_space = 64'd0;
    ing_space[PROGRAMS-1:0] = space_q & {PROGRAMS{~port_rst}};
  end

  // Drive the ring and configuration ports
  // An output entry drives the ring and configuration ports. A spill entry
  // takes the next beat while the output waits, so the stall to the rest of
  // the pipeline comes from a register.
  entry_t incoming;
  entry_t out_q;
  entry_t spill_q;
  logic   out_valid_q;
  logic   spill_valid_q;
  logic   out_done;
  logic   out_load;
  logic   spill_load;
  logic   out_clk;
  logic   spill_clk;

  assign advance = ~spill_valid_q;

  assign incoming.ring           = ~beat_config_q & stored;
  assign incoming.config_beat    = beat_config_q;
  assign incoming.first          = beat_first_q;
  assign incoming.last           = beat_last_q;
  assign incoming.sram           = beat_program_q[2:0];
  assign incoming.addr           = {beat_program_q[5:3], write_in[4:0]};
  assign incoming.data           = beat_data_q;
  assign incoming.segment        = ~beat_config_q & beat_last_q & index_ok & ~drop;
  assign incoming.record.program_number = beat_program_q;
  assign incoming.record.words          = words_next;
  assign incoming.record.au_start       = au_start_next;
  assign incoming.record.au_end         = au_end_next;

  assign out_done = out_valid_q
                  & ~(out_q.ring & ~ring_wr_ready)
                  & ~(out_q.config_beat & ~cfg_ready);

  assign out_load   = spill_valid_q ? out_done : take_beat & (~out_valid_q | out_done);
  assign spill_load = take_beat & out_valid_q & ~out_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q   <= 1'b0;
      spill_valid_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= 1'b1;
      end else if (out_done) begin
        out_valid_q <= 1'b0;
      end
      if (spill_load) begin
        spill_valid_q <= 1'b1;
      end else if (out_done) begin
        spill_valid_q <= 1'b0;
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= spill_valid_q ? spill_q : incoming;
  end

  clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_load),
    .test_enable (test_enable),
    .gclk        (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_q <= incoming;
  end

  assign ring_wr_valid = out_valid_q & out_q.ring;
  assign ring_wr_sram  = out_q.sram;
  assign ring_wr_addr  = out_q.addr;
  assign ring_wr_data  = out_q.data;

  assign cfg_valid = out_valid_q & out_q.config_beat;
  assign cfg_data  = out_q.data;
  assign cfg_first = out_q.first;
  assign cfg_last  = out_q.last;

  // Report the segment once its last write has gone
  logic     seg_valid_q;
  segment_t seg_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid_q <= 1'b0;
    end else begin
      seg_valid_q <= out_done & out_q.segment;
    end
  end

  always_ff @(posedge clk) begin
    if (out_done && out_q.segment) begin
      seg_q <= out_q.record;
    end
  end

  assign seg_valid = seg_valid_q;
  assign seg       = seg_q;

  // Count errors, saturating
  logic [2:0]  error_add_q;
  logic [15:0] error_count_q;
  logic [16:0] error_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_add_q <= 3'd0;
    end else begin
      error_add_q <= (take_data & beat_last_q) ? error_sum : 3'd0;
    end
  end

  assign error_total = {1'b0, error_count_q} + {14'd0, error_add_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      error_count_q <= 16'd0;
    end else if (error_total[16]) begin
      error_count_q <= 16'hFFFF;
    end else begin
      error_count_q <= error_total[15:0];
    end
  end

  assign error_count = error_count_q;

  // Leave the release fields that only the scheduler reads
  logic unused_release;
  assign unused_release = ^{rel.start, rel.au_left, rel.next_byte, phase[1]};

endmodule

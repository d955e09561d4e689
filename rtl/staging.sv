// Staging buffers and read path

module staging
  import tsmux_pkg::*;
#(
  parameter int NUM_PROGRAMS = PROGRAMS_DEFAULT
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_enable,
  /* verilator lint_on UNUSEDSIGNAL */

  // Writer
  input  logic         wr_valid,
  input  logic [3:0]   wr_stream,
  input  logic [3:0]   wr_beat,
  input  logic [127:0] wr_data,
  input  logic         wr_pcr,
  output logic         wr_ready,
  output logic [15:0]  free,
  input  logic [15:0]  wait_streams,
  input  logic [15:0]  owed_streams,
  output logic         dropped,
  output logic [3:0]   dropped_stream,

  // Reader
  input  logic         rd_start,
  input  logic [3:0]   rd_stream,
  output logic [15:0]  ready,
  output logic [255:0] rd_data,
  output logic         rd_discontinuity,
  output logic [5:0]   rd_program,

  // Discontinuity bits on the port
  input  logic         port_discontinuity,
  input  logic [5:0]   port_program,
  input  logic         sent,
  input  logic [5:0]   sent_program,

  // PCR insertion
  input  logic [32:0]  pcr_base,
  input  logic [8:0]   pcr_ext,
  input  logic         pcr_valid,
  input  logic [NUM_PROGRAMS-1:0] pcr_discontinuity,
  output logic         pcr_sent,
  output logic [5:0]   pcr_sent_program
);

  localparam logic [3:0] LAST_BEAT = 4'd11;
  localparam logic [2:0] LAST_READ = 3'd5;

  logic        second_half_q;
  logic        start_q;
  logic [3:0]  start_stream_q;
  logic        read_cycle_q;
  logic        read_cycle_next;
  logic        wr_ready_q;

  logic        reading_q;
  logic        read_ce_q;
  logic [3:0]  read_stream_q;
  logic        read_buffer_q;
  logic [2:0]  read_beat_q;
  logic        read_pcr_q;
  logic        read_done;
  logic        pcr_insert_q;

  logic [1:0]             full_q [NUM_STREAMS];
  logic [1:0]             pcr_q  [NUM_STREAMS];
  logic [NUM_STREAMS-1:0] write_index_q;
  logic [NUM_STREAMS-1:0] read_index_q;

  logic        write_fire;
  logic        write_buffer;
  logic        write_full;
  logic        drop;
  logic        drop_q;
  logic        write_owed;
  logic        write_dropped;
  logic [1:0]  dropped_q;
  logic        write_kept;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [7:0]  address;
  logic [1:0]  pair_ce;
  logic        we;
  logic [63:0] rdata [4];

  logic [127:0] pair_even;
  logic [127:0] pair_odd;
  logic [47:0]  pcr_field;
  logic [47:0]  pcr_bytes;
  logic [127:0] stamped_even;

  logic         port_discontinuity_q;
  logic [5:0]   port_program_q;
  logic         sent_q;
  logic [5:0]   sent_program_q;
  logic [5:0]   read_program;
  logic         program_discontinuity;
  logic         held;
  logic         discontinuity;

  // Half of the clk_eg cycle
  // Sample the XOR of the phase bits, which is the same just before and just
  // after every clk_pkt edge. Each bit alone changes on that edge, and
  // simulation would see the new value where the silicon sees the old one.
  always_ff @(posedge clk) begin
    second_half_q <= phase[1] ^ phase[0];
  end

  // Take a read command in the first half
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
    end else if (!second_half_q) begin
      start_q <= rd_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!second_half_q) begin
      start_stream_q <= rd_stream;
    end
  end

  // Read slots
  // Every other clk_eg cycle begins with a read slot. A command aligns the
  // frame so that its first read comes in the next clk_eg cycle.
  assign read_cycle_next = start_q | ~read_cycle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_cycle_q <= 1'b0;
      wr_ready_q   <= 1'b0;
    end else if (second_half_q) begin
      read_cycle_q <= read_cycle_next;
      wr_ready_q   <= ~read_cycle_next;
    end else begin
      wr_ready_q   <= 1'b1;
    end
  end

  assign wr_ready = wr_ready_q;

  // Reader
  always_ff @(posedge clk) begin
    if (rst) begin
      reading_q <= 1'b0;
      read_ce_q <= 1'b0;
    end else if (second_half_q) begin
      if (start_q) begin
        reading_q <= 1'b1;
        read_ce_q <= 1'b1;
      end else begin
        read_ce_q <= reading_q & read_cycle_next;
      end
    end else begin
      read_ce_q <= 1'b0;
      if (read_done) begin
        reading_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_half_q && start_q) begin
      read_stream_q <= start_stream_q;
      read_buffer_q <= read_index_q[start_stream_q];
      read_pcr_q    <= pcr_q[start_stream_q][read_index_q[start_stream_q]];
      read_beat_q   <= 3'd0;
    end else if (read_ce_q) begin
      read_beat_q   <= read_beat_q + 3'd1;
    end
  end

  assign read_done = read_ce_q & (read_beat_q == LAST_READ);

  // Mark beat 0 of a packet with a PCR while it is on the SRAM outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      pcr_insert_q <= 1'b0;
    end else begin
      pcr_insert_q <= read_ce_q & (read_beat_q == 3'd0) & read_pcr_q;
    end
  end

  // Buffer state
  // A write never meets the end of a read, because the read ends in a read
  // slot, where the writer has no cycle.
  assign write_fire   = wr_valid & wr_ready_q;
  assign write_buffer = write_index_q[wr_stream];
  assign write_full   = full_q[wr_stream][write_buffer];

  // Drop a packet that its stream owes, or that finds its buffer full
  // A stream owes packets for dues that a reset took from its jobs, and the
  // first packets that reach staging pay them. The writer waits for a full
  // buffer only while the egress shows that a due of the stream will empty
  // one. A packet whose first beat finds the buffer still full is not
  // written, so the packetizer is free for the jobs of other streams.
  assign write_owed    = owed_streams[wr_stream];
  assign write_dropped = write_full | write_owed;
  assign drop          = (wr_beat == 4'd0) ? write_dropped : drop_q;
  assign write_kept    = write_fire & ~drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_q <= 1'b0;
    end else if (write_fire && wr_beat == 4'd0) begin
      drop_q <= write_dropped;
    end
  end

  // Tell the egress of a packet dropped, for two clk_pkt cycles, so that
  // exactly one clk_eg edge takes it. The writer holds the stream for the
  // rest of the packet.
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_q <= 2'b00;
    end else begin
      dropped_q <= {dropped_q[0], write_fire & (wr_beat == 4'd0) & write_dropped};
    end
  end

  assign dropped        = |dropped_q;
  assign dropped_stream = wr_stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        full_q[stream] <= 2'b00;
        pcr_q[stream]  <= 2'b00;
      end
      write_index_q <= '0;
      read_index_q  <= '0;
    end else begin
      if (write_kept && wr_beat == 4'd0) begin
        pcr_q[wr_stream][write_buffer] <= wr_pcr;
      end
      if (write_kept && wr_beat == LAST_BEAT) begin
        full_q[wr_stream][write_buffer] <= 1'b1;
        write_index_q[wr_stream]        <= ~write_buffer;
      end
      if (read_done) begin
        full_q[read_stream_q][read_buffer_q] <= 1'b0;
        read_index_q[read_stream_q]          <= ~read_buffer_q;
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      ready[stream]  = full_q[stream][read_index_q[stream]];
      free[stream]   = ~full_q[stream][write_index_q[stream]] | owed_streams[stream] | ~wait_streams[stream];
    end
  end

  // SRAM pins
  assign write_address = {wr_stream, write_buffer, wr_beat[3:1]};
  assign read_address  = {read_stream_q, read_buffer_q, read_beat_q};
  assign address       = read_ce_q ? read_address : write_address;
  assign pair_ce[0]    = read_ce_q | (write_kept & ~wr_beat[0]);
  assign pair_ce[1]    = read_ce_q | (write_kept & wr_beat[0]);
  assign we            = ~read_ce_q;

  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    ram_256x64 u_ram (
      .clk   (clk),
      .ce    (pair_ce[sram / 2]),
      .we    (we),
      .addr  (address),
      .wdata (wr_data[64*(sram%2)+:64]),
      .rdata (rdata[sram])
    );
  end

  // PCR field
  assign pcr_field = {
    pcr_ext[7:0],
    pcr_base[0], 6'b111111, pcr_ext[8],
    pcr_base[8:1],
    pcr_base[16:9],
    pcr_base[24:17],
    pcr_base[32:25]
  };

  assign pcr_bytes = pcr_valid ? pcr_field : {48{1'b1}};

  // Read data
  assign pair_even = {rdata[1], rdata[0]};
  assign pair_odd  = {rdata[3], rdata[2]};

  // Take the port state in the first half
  always_ff @(posedge clk) begin
    if (rst) begin
      port_discontinuity_q <= 1'b0;
      sent_q               <= 1'b0;
    end else if (!second_half_q) begin
      port_discontinuity_q <= port_discontinuity;
      sent_q               <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (!second_half_q) begin
      port_program_q <= port_program;
      sent_program_q <= sent_program;
    end
  end

  assign pcr_sent         = second_half_q & sent_q;
  assign pcr_sent_program = sent_program_q;

  // Discontinuity bit of the packet's program
  // The writer puts the program number in the first PCR byte, which this
  // path always replaces, so the buffers need no program tag of their own.
  assign read_program = pair_even[53:48];

  always_comb begin
    program_discontinuity = 1'b0;
    for (int number = 0; number < NUM_PROGRAMS; number++) begin
      if (read_program == 6'(number)) begin
        program_discontinuity = pcr_discontinuity[number];
      end
    end
  end

  // Hold the bit back while a packet of the same program carries it on the
  // port. If that packet is lost to an egress reset, so is this one, because
  // its read has begun.
  assign held          = port_discontinuity_q & (port_program_q == read_program);
  assign discontinuity = pcr_valid & program_discontinuity & ~held;

  always_comb begin
    stamped_even        = pair_even;
    stamped_even[47]    = discontinuity;
    stamped_even[44]    = pcr_valid;
    stamped_even[95:48] = pcr_bytes;
  end

  assign rd_data          = {pair_odd, pcr_insert_q ? stamped_even : pair_even};
  assign rd_discontinuity = pcr_insert_q & discontinuity;
  assign rd_program       = read_program;

endmodule

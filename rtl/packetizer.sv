// Packetizer jobs and ring reads

module packetizer
  import tsmux_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_in_reset,

  input  logic         job_valid,
  input  job_t         job,
  output logic         job_accept,
  output logic         rel_valid,
  output release_t     rel,

  output logic         ring_rd_valid,
  output logic [2:0]   ring_rd_sram,
  output logic [7:0]   ring_rd_addr,
  input  logic [127:0] ring_rd_data,

  input  logic [15:0]  st_free,
  output logic         st_wr_valid,
  output logic [3:0]   st_wr_stream,
  output logic [3:0]   st_wr_beat,
  output logic [127:0] st_wr_data,
  output logic         st_wr_pcr,
  input  logic         st_wr_ready
);

  localparam logic [3:0] LAST_ITEM = 4'd12;

  typedef enum logic [2:0] {
    IDLE,
    DESCRIPTOR,
    PARSE,
    LAYOUT,
    ITEMS
  } state_t;

  typedef enum logic [1:0] {
    ITEM_ZERO,
    ITEM_RING,
    ITEM_HEADER_LOW,
    ITEM_HEADER_HIGH
  } item_t;

  state_t state_q;
  job_t   job_q;
  logic   offered;
  logic   accept;
  logic   job_accept_q;
  logic   core_reset_q;
  logic   flush;

  // Drop the packet in hand while the core is in reset
  // Ingress writes every ring again from its start after a core reset, so
  // the words that the job has still to read can belong to another access
  // unit. The reader and the writer are cleared as in a reset of their own,
  // from the registered level, which arrives early in the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_q <= 1'b0;
    end else begin
      core_reset_q <= core_in_reset;
    end
  end

  assign flush = rst | core_reset_q;

  // Take a job
  // The job registers follow every offer while the reader is idle, so that
  // the late core reset level gates only the few registers of the accept.
  // The core loads the next job one clk_pkt cycle after it sees an accept,
  // so job_valid still shows the accepted job while job_accept is high.
  assign offered = (state_q == IDLE) & job_valid;
  assign accept  = offered & ~job_accept_q & ~core_in_reset & ~core_reset_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_accept_q <= 1'b0;
    end else begin
      job_accept_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (offered) begin
      job_q <= job;
    end
  end

  assign job_accept = job_accept_q;

  // Capture the ring read data
  // Capture it on every edge with nothing in front of the flops, because the
  // SRAM output is valid only up to this edge.
  logic [127:0] capture_q;

  always_ff @(posedge clk) begin
    capture_q <= ring_rd_data;
  end

  // Pick the descriptor fields
  logic [32:0] descriptor_pts;
  logic [32:0] descriptor_dts;
  logic [23:0] descriptor_length;
  logic        descriptor_pts_flag;
  logic        descriptor_dts_flag;
  logic [32:0] pts_q;
  logic [32:0] dts_q;
  logic [23:0] length_q;
  logic        pts_present_q;
  logic        dts_present_q;

  assign descriptor_pts      = capture_q[32:0];
  assign descriptor_dts      = capture_q[72:40];
  assign descriptor_length   = capture_q[103:80];
  assign descriptor_pts_flag = capture_q[104];
  assign descriptor_dts_flag = capture_q[105] & capture_q[104];

  // Size the header and the chunk
  logic [4:0]  header_size;
  logic        pcr_field;
  logic [7:0]  payload_limit;
  logic        fits;
  logic [4:0]  header_size_q;
  logic        pcr_field_q;
  logic [7:0]  chunk_q;
  logic        au_end_q;
  logic [15:0] pes_length_q;

  always_comb begin
    if (!job_q.start) begin
      header_size = 5'd0;
    end else if (descriptor_dts_flag) begin
      header_size = 5'd19;
    end else if (descriptor_pts_flag) begin
      header_size = 5'd14;
    end else begin
      header_size = 5'd9;
    end
  end

  assign pcr_field     = job_q.start & job_q.pcr;
  assign payload_limit = 8'(TS_PAYLOAD) - {3'd0, header_size} - (pcr_field ? 8'(PCR_FIELD_BYTES) : 8'd0);
  assign fits          = (descriptor_length <= {16'd0, payload_limit});

  always_ff @(posedge clk) begin
    if (state_q == PARSE) begin
      header_size_q <= header_size;
      pcr_field_q   <= pcr_field;
      if (job_q.start) begin
        chunk_q       <= fits ? descriptor_length[7:0] : payload_limit;
        au_end_q      <= fits;
        pts_q         <= descriptor_pts;
        dts_q         <= descriptor_dts;
        length_q      <= descriptor_length;
        pts_present_q <= descriptor_pts_flag;
        dts_present_q <= descriptor_dts_flag;
      end else begin
        chunk_q  <= job_q.chunk;
        au_end_q <= job_q.au_end;
      end
    end
  end

  // Lay out the packet
  // Items are the 13 words that the 12 beats are cut from. Item 0 is word
  // floor((source offset - start offset) / 16) of the job's source, which is
  // the ring words from the job's first byte on. A start job puts two header
  // words in front, with the PES header in the last bytes of the second.
  logic [7:0] payload_offset;
  logic [7:0] stream_bytes;
  logic [7:0] start_offset;
  logic [5:0] source_offset;
  logic [8:0] source_from;
  logic [5:0] first_ring_item;
  logic [7:0] payload_end;

  logic [7:0] start_offset_q;
  logic [3:0] rotation_q;
  logic [5:0] unit_q;
  logic [3:0] ring_words_q;
  logic [4:0] ring_word_q;
  logic [3:0] release_words_q;
  logic [3:0] next_byte_q;
  logic [23:0] au_left_q;
  logic [24:0] pes_sum;

  // Count the 3 flag bytes, the optional fields and the access unit in
  // PES_packet_length, or give 0 where that does not fit in 16 bits
  assign pes_sum = {1'b0, length_q} + 25'd3 + {20'd0, header_size_q} - 25'd9;

  assign payload_offset  = job_q.start ? 8'd0 : {4'd0, job_q.first_byte};
  assign stream_bytes    = {3'd0, header_size_q} + chunk_q;
  assign start_offset    = 8'(TS_BYTES) - stream_bytes;
  assign source_offset   = job_q.start ? 6'd32 - {1'b0, header_size_q} : {2'd0, job_q.first_byte};
  assign source_from     = {3'd0, source_offset} - {1'b0, start_offset};
  assign first_ring_item = job_q.start ? 6'd2 : 6'd0;
  assign payload_end     = payload_offset + chunk_q;

  always_ff @(posedge clk) begin
    if (state_q == LAYOUT) begin
      start_offset_q  <= start_offset;
      rotation_q      <= source_from[3:0];
      ring_words_q    <= 4'((payload_end + 8'd15) >> 4);
      ring_word_q     <= job_q.ring_addr[4:0] + {4'd0, job_q.start};
      release_words_q <= {3'd0, job_q.start} + payload_end[7:4]
                       + {3'd0, au_end_q & (payload_end[3:0] != 4'd0)};
      next_byte_q     <= au_end_q ? 4'd0 : payload_end[3:0];
      au_left_q       <= job_q.start ? length_q - {16'd0, chunk_q} : 24'd0;
      pes_length_q    <= (pes_sum[24:16] != 9'd0) ? 16'd0 : pes_sum[15:0];
    end
  end

  // Issue the items
  logic [3:0] item_count_q;
  logic [2:0] fill;
  logic       item_valid_q;
  item_t      item_kind_q;
  logic       capture_valid_q;
  item_t      capture_kind_q;
  logic       issue;
  item_t      issue_kind;
  logic       issue_ring;
  logic       last_read;
  logic       last_read_q;

  // Leave room in the FIFO for the two items in flight
  assign issue = (state_q == ITEMS)
               & ({1'b0, fill} + {3'd0, item_valid_q} + {3'd0, capture_valid_q} < 4'd4);

  always_comb begin
    if (!unit_q[5] && (unit_q[4:0] < {1'b0, ring_words_q})) begin
      issue_kind = ITEM_RING;
    end else if (job_q.start && unit_q == 6'h3E) begin
      issue_kind = ITEM_HEADER_LOW;
    end else if (job_q.start && unit_q == 6'h3F) begin
      issue_kind = ITEM_HEADER_HIGH;
    end else begin
      issue_kind = ITEM_ZERO;
    end
  end

  assign issue_ring = issue & (issue_kind == ITEM_RING);
  assign last_read  = issue_ring & (unit_q[3:0] == ring_words_q - 4'd1);

  // Step the reader
  always_ff @(posedge clk) begin
    if (flush) begin
      state_q <= IDLE;
    end else if (accept) begin
      state_q <= job.start ? DESCRIPTOR : PARSE;
    end else if (state_q == DESCRIPTOR) begin
      state_q <= PARSE;
    end else if (state_q == PARSE) begin
      state_q <= LAYOUT;
    end else if (state_q == LAYOUT) begin
      state_q <= ITEMS;
    end else if (issue && item_count_q == LAST_ITEM) begin
      state_q <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == LAYOUT) begin
      item_count_q <= 4'd0;
      unit_q       <= {{2{source_from[8]}}, source_from[7:4]} - first_ring_item;
    end else if (issue) begin
      item_count_q <= item_count_q + 4'd1;
      unit_q       <= unit_q + 6'd1;
    end
  end

  // Hold each ring read request for one clk_pkt cycle
  logic       ring_rd_valid_q;
  logic [7:0] ring_rd_addr_q;

  always_ff @(posedge clk) begin
    if (flush) begin
      ring_rd_valid_q <= 1'b0;
    end else begin
      ring_rd_valid_q <= (accept & job.start) | issue_ring;
    end
  end

  always_ff @(posedge clk) begin
    if (offered) begin
      ring_rd_addr_q <= job.ring_addr;
    end else if (issue_ring) begin
      ring_rd_addr_q <= {job_q.ring_addr[7:5], ring_word_q + unit_q[4:0]};
    end
  end

  assign ring_rd_valid = ring_rd_valid_q;
  assign ring_rd_sram  = job_q.ring_sram;
  assign ring_rd_addr  = ring_rd_addr_q;

  // Follow the items in flight
  always_ff @(posedge clk) begin
    if (flush) begin
      item_valid_q    <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      item_valid_q    <= issue;
      capture_valid_q <= item_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    item_kind_q    <= issue_kind;
    capture_kind_q <= item_kind_q;
  end

  // Release the job after its last ring read, never into a core reset
  logic     rel_valid_q;
  release_t rel_q;

  always_ff @(posedge clk) begin
    if (flush) begin
      last_read_q <= 1'b0;
      rel_valid_q <= 1'b0;
    end else begin
      last_read_q <= last_read;
      rel_valid_q <= last_read_q & ~core_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (last_read_q) begin
      rel_q.program_number <= job_q.program_number;
      rel_q.stream         <= job_q.stream;
      rel_q.words          <= release_words_q;
      rel_q.start          <= job_q.start;
      rel_q.au_left        <= au_left_q;
      rel_q.next_byte      <= next_byte_q;
    end
  end

  assign rel_valid = rel_valid_q;
  assign rel       = rel_q;

  // Build the header words of a start job
  logic [255:0] header_words;

  pes_header u_pes_header (
    .stream_id     (job_q.stream_id),
    .packet_length (pes_length_q),
    .pts_present   (pts_present_q),
    .dts_present   (dts_present_q),
    .pts           (pts_q),
    .dts           (dts_q),
    .header_words  (header_words)
  );

  // Choose the word for the FIFO
  logic [127:0] push_data;

  always_comb begin
    case (capture_kind_q)
      ITEM_RING:        push_data = capture_q;
      ITEM_HEADER_LOW:  push_data = header_words[127:0];
      ITEM_HEADER_HIGH: push_data = header_words[255:128];
      default:          push_data = 128'd0;
    endcase
  end

  packet_writer u_writer (
    .clk          (clk),
    .rst          (flush),
    .push         (capture_valid_q),
    .push_data    (push_data),
    .fill         (fill),
    .stream       (job_q.stream),
    .start_offset (start_offset_q),
    .rotation     (rotation_q),
    .unit_start   (job_q.start),
    .pid          (job_q.pid),
    .cc           (job_q.cc),
    .pcr          (pcr_field_q),
    .program_number (job_q.program_number),
    .st_free      (st_free),
    .st_wr_valid  (st_wr_valid),
    .st_wr_stream (st_wr_stream),
    .st_wr_beat   (st_wr_beat),
    .st_wr_data   (st_wr_data),
    .st_wr_pcr    (st_wr_pcr),
    .st_wr_ready  (st_wr_ready)
  );

endmodule

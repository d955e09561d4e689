// Packet beats to staging

module packet_writer
  import tsmux_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         push,
  input  logic [127:0] push_data,
  output logic [2:0]   fill,

  input  logic [3:0]   stream,
  input  logic [7:0]   start_offset,
  input  logic [3:0]   rotation,
  input  logic         unit_start,
  input  logic [12:0]  pid,
  input  logic [3:0]   cc,
  input  logic         pcr,
  input  logic [5:0]   program_number,

  input  logic [15:0]  st_free,
  output logic         st_wr_valid,
  output logic [3:0]   st_wr_stream,
  output logic [3:0]   st_wr_beat,
  output logic [127:0] st_wr_data,
  output logic         st_wr_pcr,
  input  logic         st_wr_ready
);

  localparam int FIFO_DEPTH = 4;
  localparam logic [3:0] LAST_BEAT = 4'd11;
  localparam logic [3:0] LAST_WORD = 4'd12;

  // Queue the words
  logic [127:0] fifo_q [FIFO_DEPTH];
  logic [1:0]   write_pointer_q;
  logic [1:0]   read_pointer_q;
  logic [2:0]   fill_q;
  logic         fifo_ready;
  logic [127:0] head_word;
  logic         pop;

  assign fifo_ready = (fill_q != 3'd0);
  assign head_word  = fifo_q[read_pointer_q];

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_q[write_pointer_q] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      fill_q          <= 3'd0;
    end else begin
      write_pointer_q <= write_pointer_q + {1'b0, push};
      read_pointer_q  <= read_pointer_q + {1'b0, pop};
      fill_q          <= fill_q + {2'd0, push} - {2'd0, pop};
    end
  end

  assign fill = fill_q;

  // Take the packet fields with its first word
  logic [3:0]  stream_q;
  logic [7:0]  start_offset_q;
  logic [3:0]  rotation_q;
  logic        unit_start_q;
  logic [12:0] pid_q;
  logic [3:0]  cc_q;
  logic        pcr_q;
  logic [5:0]  program_q;

  // Pair the words into beats
  // A packet is 13 words. The first only fills the previous-word register,
  // and each later one makes a beat together with the word before it.
  logic [3:0]   word_index_q;
  logic [127:0] previous_q;
  logic         first_word;
  logic         make_beat;
  logic         rotate_free;
  logic [255:0] word_pair;

  assign first_word = (word_index_q == 4'd0);
  assign pop        = fifo_ready & rotate_free;
  assign make_beat  = pop & ~first_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_index_q <= 4'd0;
    end else if (pop) begin
      word_index_q <= (word_index_q == LAST_WORD) ? 4'd0 : word_index_q + 4'd1;
    end
  end

  // The fields change only while the rotate stage is free, so a beat that
  // is still merged below always sees the fields of its own packet
  always_ff @(posedge clk) begin
    if (pop) begin
      previous_q <= head_word;
    end
    if (pop && first_word) begin
      stream_q       <= stream;
      start_offset_q <= start_offset;
      rotation_q     <= rotation;
      unit_start_q   <= unit_start;
      pid_q          <= pid;
      cc_q           <= cc;
      pcr_q          <= pcr;
      program_q      <= program_number;
    end
  end

  // Rotate the word pair
  logic         rotate_valid_q;
  logic [127:0] rotate_data_q;
  logic [3:0]   rotate_beat_q;
  logic         write_room;
  logic         write_take;

  assign word_pair = {head_word, previous_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_valid_q <= 1'b0;
    end else if (make_beat) begin
      rotate_valid_q <= 1'b1;
    end else if (write_take) begin
      rotate_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (make_beat) begin
      rotate_data_q <= 128'(word_pair >> {rotation_q, 3'b000});
      rotate_beat_q <= word_index_q - 4'd1;
    end
  end

  // Beat 0 starts a staging buffer. Take it only into an empty output
  // register, so that the previous packet's last beat has been written and
  // st_free already counts it.
  assign write_room  = ~st_wr_valid | st_wr_ready;
  assign write_take  = rotate_valid_q & write_room
                     & ((rotate_beat_q != 4'd0) | (~st_wr_valid & st_free[stream_q]));
  assign rotate_free = ~rotate_valid_q | write_take;

  // Fill the header and stuffing bytes
  logic [8:0]   stream_from;
  logic [15:0]  stream_lanes;
  logic [7:0]   field_length;
  logic [127:0] header_lanes;
  logic [127:0] merged;

  assign stream_from = {1'b0, start_offset_q} - {1'b0, rotate_beat_q, 4'd0};

  always_comb begin
    if (stream_from[8] || stream_from == 9'd0) begin
      stream_lanes = 16'hFFFF;
    end else if (stream_from[7:4] != 4'd0) begin
      stream_lanes = 16'h0000;
    end else begin
      stream_lanes = 16'hFFFF << stream_from[3:0];
    end
  end

  // The adaptation field is the bytes from 4 up to the start offset. The
  // flags byte stays 0 and the PCR bytes 0xFF until the stamper fills them,
  // except the first PCR byte, which carries the program number to the
  // staging read path.
  assign field_length = start_offset_q - 8'd5;

  always_comb begin
    header_lanes = {128{1'b1}};
    if (rotate_beat_q == 4'd0) begin
      header_lanes[7:0]   = 8'h47;
      header_lanes[15:8]  = {1'b0, unit_start_q, 1'b0, pid_q[12:8]};
      header_lanes[23:16] = pid_q[7:0];
      header_lanes[31:24] = {2'b00, (start_offset_q != 8'd4), 1'b1, cc_q};
      header_lanes[39:32] = field_length;
      header_lanes[47:40] = 8'h00;
      if (pcr_q) begin
        header_lanes[55:48] = {2'b00, program_q};
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (rotate_beat_q == LAST_BEAT && lane >= 12) begin
        merged[8*lane +: 8] = 8'h00;
      end else if (stream_lanes[lane]) begin
        merged[8*lane +: 8] = rotate_data_q[8*lane +: 8];
      end else begin
        merged[8*lane +: 8] = header_lanes[8*lane +: 8];
      end
    end
  end

  // Register the staging write
  logic         st_wr_valid_q;
  logic [3:0]   st_wr_stream_q;
  logic [3:0]   st_wr_beat_q;
  logic [127:0] st_wr_data_q;
  logic         st_wr_pcr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_wr_valid_q <= 1'b0;
    end else if (write_take) begin
      st_wr_valid_q <= 1'b1;
    end else if (st_wr_ready) begin
      st_wr_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      st_wr_stream_q <= stream_q;
      st_wr_beat_q   <= rotate_beat_q;
      st_wr_data_q   <= merged;
      st_wr_pcr_q    <= pcr_q;
    end
  end

  assign st_wr_valid  = st_wr_valid_q;
  assign st_wr_stream = st_wr_stream_q;
  assign st_wr_beat   = st_wr_beat_q;
  assign st_wr_data   = st_wr_data_q;
  assign st_wr_pcr    = st_wr_pcr_q;

  // Check the writer rate (design review, R3)
  // Beat 11 must follow beat 0 within 15 cycles, so that the 12 beats of a
  // packet take at most 16 clk_pkt cycles. A reset ends the packet and the
  // check. After a reset of either side the staging reader frames again at
  // its first read, which can hold the writer in two of three cycles once, so
  // a packet that sees such a gap is excused too. The gap counts from the
  // edge at which it completes, where excuse_q still holds its old value,
  // because it can fall in the packet's last cycle.
  logic       first_written;
  logic       last_written;
  logic       ready_q;
  logic       ready_qq;
  logic       double_gap;
  logic [3:0] excuse_q;

  assign first_written = st_wr_valid_q & st_wr_ready & (st_wr_beat_q == 4'd0);
  assign last_written  = st_wr_valid_q & st_wr_ready & (st_wr_beat_q == LAST_BEAT);
  assign double_gap    = ~st_wr_ready & (~ready_q | ~ready_qq);

  always_ff @(posedge clk) begin
    ready_q  <= st_wr_ready;
    ready_qq <= ready_q;
    if (rst || double_gap) begin
      excuse_q <= 4'd15;
    end else if (excuse_q != 4'd0) begin
      excuse_q <= excuse_q - 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    $past($past(first_written, 8), 7)
      |-> (last_written || $past(last_written, 1) || $past(last_written, 2)
           || $past(last_written, 3) || $past(last_written, 4)
           || double_gap || (excuse_q != 4'd0)))
    else $error("staging beats of one packet took more than 16 cycles");

endmodule

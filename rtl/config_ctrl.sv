// Configuration commands and replies

module config_ctrl
  import tsmux_pkg::*;
#(
  parameter int NUM_PROGRAMS = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   phase,
  input  logic         pkt_in_reset,
  input  logic         eg_in_reset,
  input  logic         cfg_valid,
  input  logic [127:0] cfg_data,
  input  logic         cfg_first,
  input  logic         cfg_last,
  output logic         cfg_ready,
  output logic         ctx_req,
  output logic         ctx_we,
  output logic [5:0]   ctx_addr,
  output logic [255:0] ctx_wdata,
  input  logic         ctx_done,
  input  logic [255:0] ctx_rdata,
  output logic         rate_valid,
  output logic [3:0]   rate_stream,
  output logic [15:0]  rate_value,
  output logic         offset_valid,
  output logic [63:0]  offset_value,
  output logic         reply_valid,
  output logic [127:0] reply_data,
  input  logic         reply_taken,
  input  logic [15:0]  ingress_errors,
  input  logic [15:0]  underruns,
  input  logic         time_base_valid,
  input  logic         misaligned,
  output logic         misaligned_clear,
  input  logic [3:0]   metal_revision
);

  localparam int POINTER_BITS = $clog2(REPLY_DEPTH) + 1;

  typedef struct packed {
    logic [7:0]  count;
    logic [7:0]  tag;
    logic [2:0]  status;
    logic [63:0] value;
  } reply_t;

  logic pkt_last;
  logic eg_first;
  logic eg_last;

  assign pkt_last = phase[0];
  assign eg_first = phase == 2'd0;
  assign eg_last  = phase == 2'd3;

  // Decode

  logic        cfg_ready_q;
  logic        command;
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [5:0]  index;
  logic [63:0] data;
  logic        is_load;
  logic        is_ctx_write;
  logic        is_ctx_read;
  logic        is_rate;
  logic        is_offset;
  logic        is_status;
  logic        is_identity;
  logic        bad_opcode;
  logic        bad_index;
  logic        ctx_start;
  logic [63:0] status_word;
  logic [63:0] identity_word;

  assign command = cfg_valid && cfg_ready_q;
  assign opcode  = cfg_data[7:0];
  assign tag     = cfg_data[15:8];
  assign index   = cfg_data[21:16];
  assign data    = cfg_data[127:64];

  assign is_load      = opcode == OP_LOAD;
  assign is_ctx_write = opcode == OP_CTX_WRITE;
  assign is_ctx_read  = opcode == OP_CTX_READ;
  assign is_rate      = opcode == OP_RATE;
  assign is_offset    = opcode == OP_STC_OFFSET;
  assign is_status    = opcode == OP_STATUS;
  assign is_identity  = opcode == OP_IDENTITY;
  assign bad_opcode   = opcode > OP_IDENTITY;
  assign bad_index    = (is_ctx_write || is_ctx_read) && (7'(index) >= 7'(NUM_PROGRAMS));
  assign ctx_start    = command && (is_ctx_write || is_ctx_read) && !bad_index;

  logic unused_fields;
  assign unused_fields = ^cfg_data[63:22];

  assign status_word = {30'd0, time_base_valid, misaligned, underruns, ingress_errors};

  assign identity_word = {44'd0, metal_revision, MAJOR_REVISION, 1'b0, 7'(NUM_PROGRAMS)};

  // Clear the sticky bit with the status that reports it
  assign misaligned_clear = command && is_status;

  // Context staging

  logic [255:0] staging_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      staging_q <= '0;
    end else if (command && is_load) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (index[1:0] == 2'(lane)) begin
          staging_q[64*lane +: 64] <= data;
        end
      end
    end
  end

  // Context access

  logic       ctx_req_q;
  logic       ctx_we_q;
  logic [5:0] ctx_addr_q;
  logic [1:0] ctx_lane_q;
  logic       ctx_last_q;
  logic       ctx_finish;

  // Hold the request, address and staging word through the cycle of
  // ctx_done, because the scheduler loads the program's buckets then
  assign ctx_finish = ctx_req_q && ctx_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_req_q <= 1'b0;
    end else if (ctx_start) begin
      ctx_req_q <= 1'b1;
    end else if (ctx_finish) begin
      ctx_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_start) begin
      ctx_we_q   <= is_ctx_write;
      ctx_addr_q <= index;
      ctx_lane_q <= data[1:0];
      ctx_last_q <= cfg_last;
    end
  end

  assign ctx_req   = ctx_req_q;
  assign ctx_we    = ctx_we_q;
  assign ctx_addr  = ctx_addr_q;
  assign ctx_wdata = staging_q;

  // Stream rates

  logic [15:0][15:0] rate_q;
  logic [16:0]       rate_sum_q;
  logic [15:0]       rate_dirty_q;
  logic [3:0]        rate_index;
  logic [17:0]       rate_sum_next;
  logic              rate_fits;
  logic              rate_accept;
  logic              rate_reject;
  logic [15:0]       rate_lowest;
  logic [3:0]        rate_send;
  logic              rate_valid_q;
  logic [3:0]        rate_stream_q;
  logic [15:0]       rate_value_q;

  // Check the sum with the stream's old rate taken out
  assign rate_index    = index[3:0];
  assign rate_sum_next = 18'(rate_sum_q) - 18'(rate_q[rate_index]) + 18'(data[15:0]);
  assign rate_fits     = rate_sum_next <= 18'(RATE_SUM_MAX);
  assign rate_accept   = command && is_rate && rate_fits;
  assign rate_reject   = command && is_rate && !rate_fits;

  // Keep the rates through a core reset alone, as the egress keeps its own,
  // so that the sum still counts them
  always_ff @(posedge clk) begin
    if (eg_in_reset) begin
      rate_q     <= '0;
      rate_sum_q <= '0;
    end else if (rate_accept) begin
      rate_q[rate_index] <= data[15:0];
      rate_sum_q         <= rate_sum_next[16:0];
    end
  end

  // Send one changed stream a clk_eg cycle, the lowest first. A stream
  // changed again before it is sent goes once, with its latest rate.
  assign rate_lowest = rate_dirty_q & (~rate_dirty_q + 16'd1);

  always_comb begin
    rate_send = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      rate_send = rate_send | ({4{rate_lowest[s]}} & 4'(s));
    end
  end

  // A rate taken before a core reset is still sent to the egress once
  always_ff @(posedge clk) begin
    if (eg_in_reset) begin
      rate_dirty_q <= '0;
    end else begin
      rate_dirty_q <= (rate_dirty_q & ~(eg_last ? rate_lowest : 16'd0))
                    | (rate_accept ? (16'd1 << rate_index) : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (eg_last) begin
      if (eg_in_reset) begin
        rate_valid_q  <= 1'b0;
        rate_stream_q <= '0;
        rate_value_q  <= '0;
      end else begin
        rate_valid_q <= rate_dirty_q != '0;
        if (rate_dirty_q != '0) begin
          rate_stream_q <= rate_send;
          rate_value_q  <= rate_q[rate_send];
        end
      end
    end
  end

  assign rate_valid  = rate_valid_q;
  assign rate_stream = rate_stream_q;
  assign rate_value  = rate_value_q;

  // System time offset

  logic        offset_pending_q;
  logic [63:0] offset_hold_q;
  logic        offset_valid_q;
  logic [63:0] offset_value_q;

  always_ff @(posedge clk) begin
    if (rst || pkt_in_reset) begin
      offset_pending_q <= 1'b0;
    end else if (command && is_offset) begin
      offset_pending_q <= 1'b1;
    end else if (pkt_last) begin
      offset_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command && is_offset) begin
      offset_hold_q <= data;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_last) begin
      if (rst) begin
        offset_valid_q <= 1'b0;
        offset_value_q <= '0;
      end else begin
        offset_valid_q <= offset_pending_q && !pkt_in_reset;
        if (offset_pending_q) begin
          offset_value_q <= offset_hold_q;
        end
      end
    end
  end

  assign offset_valid = offset_valid_q;
  assign offset_value = offset_value_q;

  // Reply of the packet

  logic [7:0]  count_q;
  logic [7:0]  tag_q;
  logic [2:0]  status_q;
  logic [63:0] value_q;
  logic [7:0]  count_next;
  logic [2:0]  status_next;
  logic [63:0] value_next;
  logic [63:0] read_value;
  logic        reply_push;
  reply_t      reply_in;

  // Start the counts afresh on a packet's first command
  assign count_next  = (cfg_first ? 8'd0 : count_q) + 8'd1;
  assign status_next = (cfg_first ? 3'd0 : status_q) | {rate_reject, bad_index, bad_opcode};
  assign value_next  = is_status   ? status_word
                     : is_identity ? identity_word
                     : (cfg_first ? 64'd0 : value_q);
  assign read_value  = ctx_we_q ? value_q : ctx_rdata[64*ctx_lane_q +: 64];

  always_ff @(posedge clk) begin
    if (command) begin
      count_q  <= count_next;
      tag_q    <= tag;
      status_q <= status_next;
      value_q  <= value_next;
    end else if (ctx_finish) begin
      value_q <= read_value;
    end
  end

  // Send the reply after the packet's last command, or after its context
  // access when that command waits
  always_comb begin
    reply_push = 1'b0;
    reply_in   = '0;
    if (command && cfg_last && !ctx_start) begin
      reply_push      = 1'b1;
      reply_in.count  = count_next;
      reply_in.tag    = tag;
      reply_in.status = status_next;
      reply_in.value  = value_next;
    end else if (ctx_finish && ctx_last_q) begin
      reply_push      = 1'b1;
      reply_in.count  = count_q;
      reply_in.tag    = tag_q;
      reply_in.status = status_q;
      reply_in.value  = read_value;
    end
  end

  // Reply FIFO

  reply_t                  reply_fifo_q [REPLY_DEPTH];
  logic [POINTER_BITS-1:0] reply_write_q;
  logic [POINTER_BITS-1:0] reply_read_q;
  logic [POINTER_BITS-1:0] reply_count;
  logic [POINTER_BITS-1:0] reply_count_next;
  logic                    reply_pop;
  logic                    reply_valid_q;
  reply_t                  reply_head;
  reply_t                  reply_data_q;

  // Take the egress's pulse at the start of a clk_eg cycle
  assign reply_pop = eg_first && reply_taken && reply_valid_q && !eg_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_write_q <= '0;
      reply_read_q  <= '0;
    end else begin
      if (reply_push) begin
        reply_write_q <= reply_write_q + 1'b1;
      end
      if (reply_pop) begin
        reply_read_q <= reply_read_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reply_push) begin
      reply_fifo_q[reply_write_q[POINTER_BITS-2:0]] <= reply_in;
    end
  end

  assign reply_count      = reply_write_q - reply_read_q;
  assign reply_count_next = reply_count + POINTER_BITS'(reply_push) - POINTER_BITS'(reply_pop);
  assign reply_head       = reply_fifo_q[reply_read_q[POINTER_BITS-2:0]];

  // Offer the head again after a reset of clk_eg, since only a taken
  // reply leaves the FIFO
  always_ff @(posedge clk) begin
    if (eg_last) begin
      if (rst) begin
        reply_valid_q <= 1'b0;
        reply_data_q  <= '0;
      end else begin
        reply_valid_q <= !eg_in_reset && (reply_count != '0);
        if (reply_count != '0) begin
          reply_data_q <= reply_head;
        end
      end
    end
  end

  assign reply_valid = reply_valid_q;
  assign reply_data  = {reply_data_q.value, 40'd0, 5'd0, reply_data_q.status, reply_data_q.tag, reply_data_q.count};

  // Ready

  // Take no command while a context access waits or no reply fits
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ready_q <= 1'b0;
    end else begin
      cfg_ready_q <= !(ctx_start || (ctx_req_q && !ctx_finish))
                  && (reply_count_next < POINTER_BITS'(REPLY_DEPTH));
    end
  end

  assign cfg_ready = cfg_ready_q;

  // Checks

  // Launch registers toward clk_eg change only at its edges
  assert property (@(posedge clk) !eg_last |=> $stable(rate_valid_q) && $stable(rate_stream_q) && $stable(rate_value_q));
  assert property (@(posedge clk) !eg_last |=> $stable(reply_valid_q) && $stable(reply_data_q));

  // Launch registers toward clk_pkt change only at its edges
  assert property (@(posedge clk) !pkt_last |=> $stable(offset_valid_q) && $stable(offset_value_q));

  // The FIFO has room for every reply
  assert property (@(posedge clk) disable iff (rst) reply_push |-> (reply_count != POINTER_BITS'(REPLY_DEPTH)) || reply_pop);

endmodule

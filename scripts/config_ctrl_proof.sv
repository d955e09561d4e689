// Configuration controller as the block drives it

// The phase counts freely from 0 and may reload to 3 in any cycle, which
// covers clock_gen, whose divider counter loads and counts with it. clk_eg
// therefore rises only where the phase wraps from 3 to 0. eg_in_reset is a
// register on clk_eg in the block, so here it loads only at those edges and
// is held for at least one clk_eg cycle, as the synchronizer holds it. The
// egress reads rate_stream and rate_value only through rate_valid, so they
// are compared only while it is high.
module config_ctrl_proof
  import tsmux_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         reload,
  input  logic         eg_reset_next,
  input  logic         pkt_in_reset,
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
  output logic [19:0]  rate_seen,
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

  logic [1:0]  phase_q;
  logic        eg_edge;
  logic        eg_in_reset_q;
  logic [3:0]  rate_stream;
  logic [15:0] rate_value;

  // Count the phase
  always_ff @(posedge clk) begin
    if (reload) begin
      phase_q <= 2'd3;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // Change the egress reset at clk_eg edges only
  assign eg_edge = (phase_q == 2'd3) && !reload;

  always_ff @(posedge clk) begin
    if (eg_edge) begin
      eg_in_reset_q <= eg_reset_next;
    end
  end

  config_ctrl #(.NUM_PROGRAMS(PROGRAMS_DEFAULT)) u_config (
    .clk              (clk),
    .rst              (rst),
    .phase            (phase_q),
    .pkt_in_reset     (pkt_in_reset),
    .eg_in_reset      (eg_in_reset_q),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data),
    .cfg_first        (cfg_first),
    .cfg_last         (cfg_last),
    .cfg_ready        (cfg_ready),
    .ctx_req          (ctx_req),
    .ctx_we           (ctx_we),
    .ctx_addr         (ctx_addr),
    .ctx_wdata        (ctx_wdata),
    .ctx_done         (ctx_done),
    .ctx_rdata        (ctx_rdata),
    .rate_valid       (rate_valid),
    .rate_stream      (rate_stream),
    .rate_value       (rate_value),
    .offset_valid     (offset_valid),
    .offset_value     (offset_value),
    .reply_valid      (reply_valid),
    .reply_data       (reply_data),
    .reply_taken      (reply_taken),
    .ingress_errors   (ingress_errors),
    .underruns        (underruns),
    .time_base_valid  (time_base_valid),
    .misaligned       (misaligned),
    .misaligned_clear (misaligned_clear),
    .metal_revision   (metal_revision)
  );

  assign rate_seen = rate_valid ? {rate_stream, rate_value} : {20{1'b1}};

endmodule

// Transport stream multiplexer

module tsmux
  import tsmux_pkg::*;
#(
  parameter int NUM_PROGRAMS = PROGRAMS_DEFAULT
) (
  // Clocks, resets and test
  input  logic         clk_core,
  input  logic         clk_stc,
  input  logic         div_sync,
  input  logic         rst_core_n,
  input  logic         rst_pkt_n,
  input  logic         rst_eg_n,
  input  logic         rst_stc_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Ingress
  input  logic [127:0] ing_tdata,
  input  logic [15:0]  ing_tkeep,
  input  logic [5:0]   ing_tdest,
  input  logic [1:0]   ing_tuser,
  input  logic         ing_tlast,
  input  logic         ing_tvalid,
  output logic         ing_tready,
  output logic [63:0]  ing_space,

  // Egress
  output logic [127:0] egr_tdata,
  output logic [15:0]  egr_tkeep,
  output logic [3:0]   egr_tdest,
  output logic         egr_tuser,
  output logic         egr_tlast,
  output logic         egr_tvalid
);

  // Clocks
  logic       clk_pkt;
  logic       clk_eg;
  logic       clk_stc_tree;
  logic [1:0] phase;
  logic       misaligned;
  logic       misaligned_clear;

  // Resets
  logic [1:0] rst_core;
  logic [0:0] rst_pkt;
  logic [1:0] rst_eg;
  logic [0:0] rst_stc;

  // Ring
  logic         ring_wr_valid;
  logic [2:0]   ring_wr_sram;
  logic [7:0]   ring_wr_addr;
  logic [127:0] ring_wr_data;
  logic         ring_wr_ready;
  logic         ring_rd_valid;
  logic [2:0]   ring_rd_sram;
  logic [7:0]   ring_rd_addr;
  logic [127:0] ring_rd_data;

  // Ingress to scheduler and configuration
  logic         seg_valid;
  segment_t     seg;
  logic         cfg_valid;
  logic [127:0] cfg_data;
  logic         cfg_first;
  logic         cfg_last;
  logic         cfg_ready;
  logic [15:0]  ingress_errors;

  // Jobs and releases
  logic     job_valid;
  job_t     job;
  logic     job_accept;
  logic     rel_valid;
  release_t rel;

  // Due events
  logic        due_valid;
  logic [15:0] due_streams;
  logic        issued_valid;
  logic [15:0] issued_streams;
  logic        released_valid;
  logic [3:0]  released_stream;

  // Context port
  logic         ctx_req;
  logic         ctx_we;
  logic [5:0]   ctx_addr;
  logic [255:0] ctx_wdata;
  logic         ctx_done;
  logic [255:0] ctx_rdata;

  // Configuration to the divided domains
  logic         rate_valid;
  logic [3:0]   rate_stream;
  logic [15:0]  rate_value;
  logic         offset_valid;
  logic [63:0]  offset_value;
  logic         reply_valid;
  logic [127:0] reply_data;
  logic         reply_taken;
  logic [15:0]  underruns;
  logic         time_base_valid;

  // Metal revision
  logic [3:0] metal_revision;

  // Staging
  logic         st_wr_valid;
  logic [3:0]   st_wr_stream;
  logic [3:0]   st_wr_beat;
  logic [127:0] st_wr_data;
  logic         st_wr_pcr;
  logic         st_wr_ready;
  logic [15:0]  st_free;
  logic         st_rd_start;
  logic [3:0]   st_rd_stream;
  logic [15:0]  st_ready;
  logic [255:0] st_rd_data;
  logic         st_rd_discontinuity;
  logic [5:0]   st_rd_program;
  logic         st_port_discontinuity;
  logic [5:0]   st_port_program;
  logic         st_sent;
  logic [5:0]   st_sent_program;
  logic [15:0]  wait_streams;
  logic [15:0]  owed_streams;
  logic         st_dropped;
  logic [3:0]   st_dropped_stream;

  // PCR
  logic [63:0] stc_gray;
  logic        stc_valid;
  logic [32:0] pcr_base;
  logic [8:0]  pcr_ext;
  logic        pcr_valid;
  logic [NUM_PROGRAMS-1:0] pcr_discontinuity;
  logic        pcr_sent;
  logic [5:0]  pcr_sent_program;

  clock_gen u_clock_gen (
    .clk_core         (clk_core),
    .clk_stc_in       (clk_stc),
    .div_sync         (div_sync),
    .rst_pkt_n        (rst_pkt_n),
    .rst_eg_n         (rst_eg_n),
    .rst_core         (rst_core[0]),
    .test_mode        (test_mode),
    .misaligned_clear (misaligned_clear),
    .clk_pkt          (clk_pkt),
    .clk_eg           (clk_eg),
    .clk_stc          (clk_stc_tree),
    .phase            (phase),
    .misaligned       (misaligned)
  );

  reset_sync #(.COPIES(2)) u_rst_core (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .rst      (rst_core)
  );

  reset_sync #(.COPIES(1)) u_rst_pkt (
    .clk      (clk_pkt),
    .rst_n_in (rst_pkt_n),
    .rst      (rst_pkt)
  );

  reset_sync #(.COPIES(2)) u_rst_eg (
    .clk      (clk_eg),
    .rst_n_in (rst_eg_n),
    .rst      (rst_eg)
  );

  reset_sync #(.COPIES(1)) u_rst_stc (
    .clk      (clk_stc_tree),
    .rst_n_in (rst_stc_n),
    .rst      (rst_stc)
  );

  ingress #(.NUM_PROGRAMS(NUM_PROGRAMS)) u_ingress (
    .clk            (clk_core),
    .rst            (rst_core[0]),
    .port_rst       (rst_core[1]),
    .test_enable    (scan_en),
    .phase          (phase),
    .ing_tdata      (ing_tdata),
    .ing_tkeep      (ing_tkeep),
    .ing_tdest      (ing_tdest),
    .ing_tuser      (ing_tuser),
    .ing_tlast      (ing_tlast),
    .ing_tvalid     (ing_tvalid),
    .ing_tready     (ing_tready),
    .ing_space      (ing_space),
    .ring_wr_valid  (ring_wr_valid),
    .ring_wr_sram   (ring_wr_sram),
    .ring_wr_addr   (ring_wr_addr),
    .ring_wr_data   (ring_wr_data),
    .ring_wr_ready  (ring_wr_ready),
    .seg_valid      (seg_valid),
    .seg            (seg),
    .rel_valid      (rel_valid),
    .rel            (rel),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .cfg_first      (cfg_first),
    .cfg_last       (cfg_last),
    .cfg_ready      (cfg_ready),
    .error_count    (ingress_errors)
  );

  ring_buffer u_ring (
    .clk      (clk_core),
    .phase    (phase),
    .wr_valid (ring_wr_valid),
    .wr_sram  (ring_wr_sram),
    .wr_addr  (ring_wr_addr),
    .wr_data  (ring_wr_data),
    .wr_ready (ring_wr_ready),
    .rd_valid (ring_rd_valid),
    .rd_sram  (ring_rd_sram),
    .rd_addr  (ring_rd_addr),
    .rd_data  (ring_rd_data)
  );

  scheduler #(.NUM_PROGRAMS(NUM_PROGRAMS)) u_scheduler (
    .clk            (clk_core),
    .rst            (rst_core[0]),
    .phase          (phase),
    .test_enable    (scan_en),
    .pkt_in_reset   (rst_pkt[0]),
    .eg_in_reset    (rst_eg[0]),
    .due_valid      (due_valid),
    .due_streams    (due_streams),
    .issued_valid   (issued_valid),
    .issued_streams (issued_streams),
    .released_valid (released_valid),
    .released_stream (released_stream),
    .seg_valid      (seg_valid),
    .seg            (seg),
    .rel_valid      (rel_valid),
    .rel            (rel),
    .job_valid      (job_valid),
    .job            (job),
    .job_accept     (job_accept),
    .ctx_req        (ctx_req),
    .ctx_we         (ctx_we),
    .ctx_addr       (ctx_addr),
    .ctx_wdata      (ctx_wdata),
    .ctx_done       (ctx_done),
    .ctx_rdata      (ctx_rdata)
  );

  config_ctrl #(.NUM_PROGRAMS(NUM_PROGRAMS)) u_config (
    .clk              (clk_core),
    .rst              (rst_core[0]),
    .phase            (phase),
    .pkt_in_reset     (rst_pkt[0]),
    .eg_in_reset      (rst_eg[0]),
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

  metal_revision u_metal_revision (
    .revision (metal_revision)
  );

  packetizer u_packetizer (
    .clk           (clk_pkt),
    .rst           (rst_pkt[0]),
    .core_in_reset (rst_core[0]),
    .job_valid     (job_valid),
    .job           (job),
    .job_accept    (job_accept),
    .rel_valid     (rel_valid),
    .rel           (rel),
    .ring_rd_valid (ring_rd_valid),
    .ring_rd_sram  (ring_rd_sram),
    .ring_rd_addr  (ring_rd_addr),
    .ring_rd_data  (ring_rd_data),
    .st_free       (st_free),
    .st_wr_valid   (st_wr_valid),
    .st_wr_stream  (st_wr_stream),
    .st_wr_beat    (st_wr_beat),
    .st_wr_data    (st_wr_data),
    .st_wr_pcr     (st_wr_pcr),
    .st_wr_ready   (st_wr_ready)
  );

  staging #(.NUM_PROGRAMS(NUM_PROGRAMS)) u_staging (
    .clk               (clk_pkt),
    .rst               (rst_pkt[0]),
    .phase             (phase),
    .test_enable       (scan_en),
    .wr_valid          (st_wr_valid),
    .wr_stream         (st_wr_stream),
    .wr_beat           (st_wr_beat),
    .wr_data           (st_wr_data),
    .wr_pcr            (st_wr_pcr),
    .wr_ready          (st_wr_ready),
    .free              (st_free),
    .wait_streams      (wait_streams),
    .owed_streams      (owed_streams),
    .dropped           (st_dropped),
    .dropped_stream    (st_dropped_stream),
    .rd_start          (st_rd_start),
    .rd_stream         (st_rd_stream),
    .ready             (st_ready),
    .rd_data           (st_rd_data),
    .rd_discontinuity  (st_rd_discontinuity),
    .rd_program        (st_rd_program),
    .port_discontinuity (st_port_discontinuity),
    .port_program      (st_port_program),
    .sent              (st_sent),
    .sent_program      (st_sent_program),
    .pcr_base          (pcr_base),
    .pcr_ext           (pcr_ext),
    .pcr_valid         (pcr_valid),
    .pcr_discontinuity (pcr_discontinuity),
    .pcr_sent          (pcr_sent),
    .pcr_sent_program  (pcr_sent_program)
  );

  pcr_stamper #(.NUM_PROGRAMS(NUM_PROGRAMS)) u_pcr (
    .clk               (clk_pkt),
    .rst               (rst_pkt[0]),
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

  stc_counter u_stc (
    .clk   (clk_stc_tree),
    .rst   (rst_stc[0]),
    .gray  (stc_gray),
    .valid (stc_valid)
  );

  egress u_egress (
    .clk            (clk_eg),
    .rst            (rst_eg[0]),
    .port_rst       (rst_eg[1]),
    .core_in_reset  (rst_core[0]),
    .pkt_in_reset   (rst_pkt[0]),
    .due_valid      (due_valid),
    .due_streams    (due_streams),
    .issued_valid   (issued_valid),
    .issued_streams (issued_streams),
    .released_valid (released_valid),
    .released_stream (released_stream),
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
    .st_rd_discontinuity   (st_rd_discontinuity),
    .st_rd_program         (st_rd_program),
    .st_port_discontinuity (st_port_discontinuity),
    .st_port_program       (st_port_program),
    .st_sent               (st_sent),
    .st_sent_program       (st_sent_program),
    .wait_streams   (wait_streams),
    .owed_streams   (owed_streams),
    .st_dropped     (st_dropped),
    .st_dropped_stream (st_dropped_stream),
    .egr_tdata      (egr_tdata),
    .egr_tkeep      (egr_tkeep),
    .egr_tdest      (egr_tdest),
    .egr_tuser      (egr_tuser),
    .egr_tlast      (egr_tlast),
    .egr_tvalid     (egr_tvalid),
    .underruns      (underruns)
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'h0000;

endmodule

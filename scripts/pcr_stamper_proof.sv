// PCR stamper as staging sees it

// The system time counter runs here on clk_pkt, and an edge of clk_stc is a
// cycle with stc_edge high. Edges come at least 14 cycles apart, because
// clk_stc (37.037 ns) is more than 14 clk_pkt periods (2.5 ns). Staging
// reads pcr_base, pcr_ext and the discontinuity bits only through pcr_valid,
// so they are compared only while it is high.
module pcr_stamper_proof
  import tsmux_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        stc_edge,
  input  logic        stc_rst,
  input  logic        offset_valid,
  input  logic [63:0] offset_value,
  input  logic        pcr_sent,
  input  logic [5:0]  pcr_sent_program,
  output logic [41:0] pcr_seen,
  output logic        pcr_valid,
  output logic [PROGRAMS_DEFAULT-1:0] discontinuity_seen,
  output logic        time_base_valid
);

  localparam logic [3:0] EDGE_GAP = 4'd13;

  logic [3:0]  gap_q;
  logic        stc_tick;
  logic        stc_clk;
  logic [63:0] stc_gray;
  logic        stc_valid;
  logic [32:0] pcr_base;
  logic [8:0]  pcr_ext;
  logic [PROGRAMS_DEFAULT-1:0] pcr_discontinuity;

  // Space the clk_stc edges
  assign stc_tick = stc_edge & (gap_q >= EDGE_GAP);

  always_ff @(posedge clk) begin
    if (stc_tick) begin
      gap_q <= 4'd0;
    end else if (gap_q != 4'd15) begin
      gap_q <= gap_q + 4'd1;
    end
  end

  // Count system time on those edges only
  stc_counter_on_edges u_stc (
    .clk   (clk),
    .tick  (stc_tick),
    .rst   (stc_rst),
    .gray  (stc_gray),
    .valid (stc_valid)
  );

  pcr_stamper u_pcr (
    .clk               (clk),
    .rst               (rst),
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

  assign pcr_seen           = pcr_valid ? {pcr_base, pcr_ext} : {42{1'b1}};
  assign discontinuity_seen = pcr_valid ? pcr_discontinuity : '0;

endmodule

// System time counter with its clock as an enable
// The registers and their order are those of stc_counter.
module stc_counter_on_edges (
  input  logic        clk,
  input  logic        tick,
  input  logic        rst,
  output logic [63:0] gray,
  output logic        valid
);

  logic        rst_delayed_q;
  logic        clear;
  logic [63:0] count_q;
  logic [63:0] count_next;
  logic [63:0] gray_q;
  logic        valid_q;

  assign clear      = rst & rst_delayed_q;
  assign count_next = clear ? 64'd0 : count_q + 64'd1;

  always_ff @(posedge clk) begin
    if (tick) begin
      rst_delayed_q <= rst;
      count_q       <= count_next;
      gray_q        <= count_next ^ (count_next >> 1);
      valid_q       <= ~rst & ~rst_delayed_q;
    end
  end

  assign gray  = gray_q;
  assign valid = valid_q;

endmodule

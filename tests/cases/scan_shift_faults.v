// Scan chains with two faults

module tsmux (clk_core, clk_stc, div_sync, rst_core_n, rst_pkt_n, rst_eg_n, rst_stc_n, test_mode, scan_en,
  scan_in, scan_out, ing_tdata, ing_tkeep, ing_tdest, ing_tuser, ing_tlast, ing_tvalid, ing_tready,
  ing_space, egr_tdata, egr_tkeep, egr_tdest, egr_tuser, egr_tlast, egr_tvalid);
 input clk_core;
 input clk_stc;
 input div_sync;
 input rst_core_n;
 input rst_pkt_n;
 input rst_eg_n;
 input rst_stc_n;
 input test_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input [127:0] ing_tdata;
 input [15:0] ing_tkeep;
 input [5:0] ing_tdest;
 input [1:0] ing_tuser;
 input ing_tlast;
 input ing_tvalid;
 output ing_tready;
 output [63:0] ing_space;
 output [127:0] egr_tdata;
 output [15:0] egr_tkeep;
 output [3:0] egr_tdest;
 output egr_tuser;
 output egr_tlast;
 output egr_tvalid;

 wire tie_low;
 wire [15:0] gated_clock;

 TIELOx1_ASAP7_75t_R tie_low_cell (.L(tie_low));

 // One flop a chain, each behind a clock gate that scan_en opens
 genvar chain;
 generate
  for (chain = 0; chain < 16; chain = chain + 1) begin : g_chain
   ICGx1_ASAP7_75t_R gate (.CLK(clk_core), .ENA(tie_low), .SE(chain == 3 ? tie_low : scan_en),
     .GCLK(gated_clock[chain]));
   SDFHx1_ASAP7_75t_R flop (.CLK(gated_clock[chain]), .D(tie_low), .SE(scan_en), .SI(scan_in[chain]),
     .QN(scan_out[chain]));
  end
 endgenerate

 assign ing_tready = tie_low;
 assign ing_space = {64{tie_low}};
 assign egr_tdata = {128{tie_low}};
 assign egr_tkeep = {16{tie_low}};
 assign egr_tdest = {4{tie_low}};
 assign egr_tuser = tie_low;
 assign egr_tlast = tie_low;
 assign egr_tvalid = tie_low;

endmodule

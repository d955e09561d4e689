// Egress valid from a flop without reset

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

 wire valid_d;
 wire tie_low;
 wire tie_high;

 TIELOx1_ASAP7_75t_R tie_low_cell (.L(tie_low));
 TIEHIx1_ASAP7_75t_R tie_high_cell (.H(tie_high));

 // The valid flop toggles from an unknown start and no reset reaches it
 INVx1_ASAP7_75t_R valid_inv (.A(egr_tvalid), .Y(valid_d));
 DFFHQNx1_ASAP7_75t_R valid_q (.CLK(clk_core), .D(valid_d), .QN(egr_tvalid));

 assign ing_tready = tie_high;
 assign ing_space = {64{tie_low}};
 assign egr_tdata = {128{tie_low}};
 assign egr_tkeep = {16{tie_low}};
 assign egr_tdest = {4{tie_low}};
 assign egr_tuser = tie_low;
 assign egr_tlast = tie_low;
 assign scan_out = {16{tie_low}};

endmodule

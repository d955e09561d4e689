// Four flops and a staging SRAM

module tsmux (clk, d, q);
 input clk;
 input [3:0] d;
 output [3:0] q;

 wire [63:0] rd_out;

 DFFHQNx1_ASAP7_75t_R q_0 (.CLK(clk), .D(d[0]), .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R q_1 (.CLK(clk), .D(d[1]), .QN(q[1]));
 DFFHQNx1_ASAP7_75t_R q_2 (.CLK(clk), .D(d[2]), .QN(q[2]));
 DFFHQNx1_ASAP7_75t_R q_3 (.CLK(clk), .D(d[3]), .QN(q[3]));
 fakeram_256x64 u_macro (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'd0), .wd_in(64'd0), .rd_out(rd_out));

endmodule

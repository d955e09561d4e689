// Netlist with four SLVT cells in ten

module tsmux (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_R u2 (.A(n1), .B(b), .Y(n2));
 BUFx2_ASAP7_75t_L u3 (.A(n2), .Y(n3));
 NOR2xp33_ASAP7_75t_R u4 (.A(n3), .B(a), .Y(n4));
 INVx2_ASAP7_75t_SL u5 (.A(n4), .Y(n5));
 AND2x2_ASAP7_75t_SL u6 (.A(n5), .B(b), .Y(n6));
 BUFx4_ASAP7_75t_SL u7 (.A(n6), .Y(n7));
 OR2x2_ASAP7_75t_L u8 (.A(n7), .B(a), .Y(n8));
 INVx1_ASAP7_75t_SL u9 (.A(n8), .Y(n9));
 BUFx2_ASAP7_75t_R u10 (.A(n9), .Y(y));
 TAPCELL_ASAP7_75t_R tap1 ();

endmodule

# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux/final.odb
class,cells
"clock tree clk_core",981
"clock tree clk_eg",41
"clock tree clk_pkt",63
"clock tree clk_stc",14
"hold: SRAM context data",227
"hold: SRAM ring address",2
"hold: SRAM ring data",13
"hold: SRAM staging data",110
"hold: clk_core to none",38
"hold: input port to clk_core",275
"hold: inside clk_core",49
"hold: no functional path to clk_pkt",31
"hold: scan input",135
"port buffer",359
"scan enable tree",293
"scan stitch",48
"setup repair",1911
"setup repair, register copy",80
"slew and capacitance repair",1157
"spare cells",1224
"synthesized",48645
"total",55696

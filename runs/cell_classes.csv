# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux/final.odb
class,cells
"clock tree clk_core",891
"clock tree clk_eg",40
"clock tree clk_pkt",63
"clock tree clk_stc",14
"hold: SRAM context data",194
"hold: SRAM ring address",3
"hold: SRAM ring data",15
"hold: SRAM staging data",2
"hold: clk_core to clk_pkt",1
"hold: clk_core to none",2
"hold: clk_pkt to clk_core",8
"hold: clk_pkt to none",4
"hold: input port to clk_core",199
"hold: inside clk_pkt",4
"hold: no functional path to clk_pkt",61
"hold: scan input",69
"port buffer",359
"scan enable tree",291
"scan stitch",48
"setup repair",1225
"setup repair, register copy",80
"slew and capacitance repair",1078
"synthesized",48037
"total",52688

# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux/final.odb
class,cells
"clock tree clk_core",926
"clock tree clk_eg",39
"clock tree clk_pkt",61
"clock tree clk_stc",15
"hold: SRAM context data",236
"hold: SRAM ring data",26
"hold: SRAM staging data",49
"hold: clk_core to clk_pkt",2
"hold: clk_core to none",2
"hold: input port to clk_core",159
"hold: inside clk_core",15
"hold: scan input",90
"port buffer",359
"scan enable tree",294
"scan stitch",48
"setup repair",2320
"setup repair, register copy",80
"slew and capacitance repair",1022
"spare cells",1224
"synthesized",50176
"total",57143

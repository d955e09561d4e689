# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux/final.odb
class,cells
"clock tree clk_core",762
"clock tree clk_eg",41
"clock tree clk_pkt",51
"clock tree clk_stc",11
"hold: SRAM context data",233
"hold: SRAM ring address",3
"hold: SRAM ring data",16
"hold: SRAM staging data",243
"hold: clk_pkt to clk_core",12
"hold: clk_pkt to none",32
"hold: input port to clk_core",156
"hold: inside clk_core",52
"hold: scan input",116
"port buffer",359
"scan enable tree",294
"scan stitch",47
"setup repair",1589
"setup repair, register copy",80
"slew and capacitance repair",1003
"spare cells",1224
"synthesized",49956
"total",56280

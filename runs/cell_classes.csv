# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux/final.odb
class,cells
"clock tree clk_core",816
"clock tree clk_eg",38
"clock tree clk_pkt",49
"clock tree clk_stc",13
"hold: SRAM context data",210
"hold: SRAM ring data",16
"hold: SRAM staging data",171
"hold: SRAM staging enable",2
"hold: clk_pkt to clk_core",1
"hold: input port to clk_core",155
"hold: inside clk_core",3
"hold: no functional path to clk_pkt",56
"hold: scan input",94
"port buffer",359
"scan enable tree",294
"scan stitch",48
"setup repair",1875
"setup repair, register copy",80
"slew and capacitance repair",1091
"spare cells",1224
"synthesized",49640
"total",56235

# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux/final.odb
class,cells
"clock tree clk_core",725
"clock tree clk_eg",35
"clock tree clk_pkt",45
"clock tree clk_stc",15
"hold: SRAM context data",190
"hold: SRAM ring address",2
"hold: SRAM ring data",10
"hold: SRAM staging data",31
"hold: clk_core to none",1
"hold: clk_pkt to clk_core",13
"hold: clk_pkt to none",28
"hold: input port to clk_core",224
"hold: inside clk_core",102
"hold: no functional path to clk_pkt",62
"hold: scan input",169
"port buffer",359
"scan enable tree",291
"scan stitch",48
"setup repair",1270
"setup repair, register copy",80
"slew and capacitance repair",1090
"spare cells",1224
"synthesized",48082
"total",54096

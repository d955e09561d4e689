# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux/final.odb
class,cells
"clock tree clk_core",769
"clock tree clk_eg",39
"clock tree clk_pkt",46
"clock tree clk_stc",12
"hold: SRAM context data",208
"hold: SRAM ring address",3
"hold: SRAM ring data",13
"hold: SRAM staging data",31
"hold: clk_core to none",1
"hold: clk_pkt to none",22
"hold: input port to clk_core",175
"hold: scan input",77
"port buffer",359
"scan enable tree",291
"scan stitch",48
"setup repair",911
"setup repair, register copy",80
"slew and capacitance repair",1080
"synthesized",48231
"total",52396

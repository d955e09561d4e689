# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux/final.odb
class,cells
"clock tree clk_core",731
"clock tree clk_eg",38
"clock tree clk_pkt",44
"clock tree clk_stc",12
"hold: SRAM context data",211
"hold: SRAM ring address",1
"hold: SRAM ring data",5
"hold: clk_core to none",29
"hold: input port to clk_core",165
"hold: inside clk_core",76
"hold: no functional path to clk_pkt",23
"hold: scan input",142
"port buffer",359
"scan enable tree",295
"scan stitch",48
"setup repair",758
"setup repair, register copy",80
"slew and capacitance repair",1065
"spare cells",1224
"synthesized",49524
"total",54830

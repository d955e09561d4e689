# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux/final.odb
class,cells
"clock tree clk_core",918
"clock tree clk_eg",48
"clock tree clk_pkt",67
"clock tree clk_stc",14
"hold: SRAM context data",224
"hold: SRAM ring address",1
"hold: SRAM staging data",95
"hold: clk_core to none",56
"hold: input port to clk_core",180
"hold: inside clk_core",77
"hold: inside clk_pkt",2
"hold: no functional path to clk_pkt",12
"hold: scan input",123
"port buffer",359
"scan enable tree",298
"scan stitch",48
"setup repair",1051
"setup repair, register copy",80
"slew and capacitance repair",1153
"spare cells",1224
"synthesized",51094
"total",57124

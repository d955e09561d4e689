# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux_p64/final.odb
class,cells
"clock tree clk_core",1273
"clock tree clk_eg",46
"clock tree clk_pkt",60
"clock tree clk_stc",14
"hold: SRAM context data",112
"hold: SRAM ring data",1
"hold: SRAM staging data",89
"hold: clk_pkt to clk_core",9
"hold: input port to clk_core",174
"hold: inside clk_core",12
"hold: no functional path to clk_pkt",45
"hold: scan input",229
"port buffer",375
"scan enable tree",346
"scan stitch",48
"setup repair",1341
"setup repair, register copy",12
"slew and capacitance repair",1239
"spare cells",1207
"synthesized",58160
"total",64792

# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux_p64/final.odb
class,cells
"clock tree clk_core",1286
"clock tree clk_eg",47
"clock tree clk_pkt",65
"clock tree clk_stc",13
"hold: SRAM context data",233
"hold: SRAM ring address",1
"hold: SRAM ring data",1
"hold: SRAM staging data",214
"hold: clk_core to none",6
"hold: clk_pkt to clk_core",5
"hold: input port to clk_core",155
"hold: inside clk_core",81
"hold: no functional path to clk_pkt",46
"hold: scan input",155
"port buffer",375
"scan enable tree",343
"scan stitch",48
"setup repair",1972
"setup repair, register copy",12
"slew and capacitance repair",1196
"spare cells",1207
"synthesized",57013
"total",64474

# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux_p64/final.odb
class,cells
"clock tree clk_core",977
"clock tree clk_eg",39
"clock tree clk_pkt",52
"clock tree clk_stc",13
"hold: SRAM context address",5
"hold: SRAM context data",387
"hold: SRAM ring data",14
"hold: SRAM staging data",59
"hold: SRAM staging enable",2
"hold: clk_core to none",38
"hold: clk_pkt to clk_core",20
"hold: clk_pkt to none",15
"hold: input port to clk_core",155
"hold: inside clk_core",136
"hold: no functional path to clk_pkt",64
"hold: scan input",130
"port buffer",375
"scan enable tree",343
"scan stitch",47
"setup repair",1942
"setup repair, register copy",12
"slew and capacitance repair",1142
"spare cells",1207
"synthesized",55847
"total",63021

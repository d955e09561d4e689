# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux_p64/final.odb
class,cells
"clock tree clk_core",1277
"clock tree clk_eg",46
"clock tree clk_pkt",59
"clock tree clk_stc",16
"hold: SRAM context data",225
"hold: SRAM ring data",1
"hold: SRAM staging data",87
"hold: clk_core to none",1
"hold: clk_pkt to clk_core",2
"hold: input port to clk_core",216
"hold: inside clk_core",90
"hold: scan input",157
"port buffer",375
"scan enable tree",343
"scan stitch",48
"setup repair",1499
"setup repair, register copy",12
"slew and capacitance repair",1393
"spare cells",1207
"synthesized",54999
"total",62053

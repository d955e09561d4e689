# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux_p64/final.odb
class,cells
"clock tree clk_core",1281
"clock tree clk_eg",47
"clock tree clk_pkt",55
"clock tree clk_stc",13
"hold: SRAM context address",2
"hold: SRAM context data",223
"hold: SRAM ring data",33
"hold: SRAM staging data",127
"hold: SRAM staging enable",2
"hold: clk_core to clk_pkt",15
"hold: input port to clk_core",202
"hold: inside clk_core",6
"hold: no functional path to clk_pkt",66
"hold: scan input",115
"port buffer",375
"scan enable tree",341
"scan stitch",48
"setup repair",1850
"setup repair, register copy",12
"slew and capacitance repair",1331
"synthesized",55141
"total",61285

# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux_p64/final.odb
class,cells
"clock tree clk_core",1226
"clock tree clk_eg",47
"clock tree clk_pkt",61
"clock tree clk_stc",14
"hold: SRAM context address",2
"hold: SRAM context data",304
"hold: SRAM context enable",1
"hold: SRAM ring address",6
"hold: SRAM ring data",70
"hold: SRAM staging data",36
"hold: clk_core to none",4
"hold: clk_pkt to clk_core",6
"hold: clk_pkt to none",1
"hold: input port to clk_core",201
"hold: no functional path to clk_pkt",27
"hold: scan input",182
"port buffer",375
"scan enable tree",344
"scan stitch",48
"setup repair",2316
"setup repair, register copy",12
"slew and capacitance repair",1178
"spare cells",1207
"synthesized",57210
"total",64878

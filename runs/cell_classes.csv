# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux/final.odb
class,cells
"clock tree clk_core",1020
"clock tree clk_eg",41
"clock tree clk_pkt",63
"clock tree clk_stc",13
"hold: SRAM context address",5
"hold: SRAM context data",667
"hold: SRAM context enable",1
"hold: SRAM ring data",50
"hold: SRAM staging data",231
"hold: SRAM staging enable",2
"hold: clk_core to clk_pkt",19
"hold: clk_core to none",9
"hold: clk_eg to clk_core",6
"hold: clk_pkt to clk_core",12
"hold: clk_pkt to none",7
"hold: input port to clk_core",732
"hold: input port to none",2
"hold: inside clk_core",194
"hold: no functional path to clk_pkt",178
"hold: scan input",665
"port buffer",359
"scan enable tree",904
"scan stitch",32
"setup repair",3190
"setup repair, register copy",67
"slew and capacitance repair",120
"synthesized",47748
"total",56337

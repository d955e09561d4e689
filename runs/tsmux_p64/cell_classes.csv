# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux_p64/final.odb
class,cells
"clock tree clk_core",1209
"clock tree clk_eg",38
"clock tree clk_pkt",58
"clock tree clk_stc",14
"hold: SRAM context address",1
"hold: SRAM context data",222
"hold: SRAM ring address",5
"hold: SRAM staging data",2
"hold: clk_core to clk_pkt",1
"hold: clk_pkt to none",20
"hold: input port to clk_core",155
"hold: inside clk_core",18
"hold: no functional path to clk_pkt",64
"hold: scan input",217
"port buffer",375
"scan enable tree",343
"scan stitch",48
"setup repair",1658
"setup repair, register copy",12
"slew and capacitance repair",1231
"spare cells",1224
"synthesized",56584
"total",63499

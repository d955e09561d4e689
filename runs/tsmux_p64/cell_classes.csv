# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux_p64/final.odb
class,cells
"clock tree clk_core",1055
"clock tree clk_eg",38
"clock tree clk_pkt",48
"clock tree clk_stc",14
"hold: SRAM context data",227
"hold: SRAM ring address",6
"hold: SRAM ring data",5
"hold: SRAM staging data",29
"hold: clk_pkt to clk_core",2
"hold: clk_pkt to none",6
"hold: input port to clk_core",232
"hold: inside clk_core",97
"hold: no functional path to clk_pkt",36
"hold: scan input",171
"port buffer",375
"scan enable tree",344
"scan stitch",48
"setup repair",1883
"setup repair, register copy",12
"slew and capacitance repair",1187
"spare cells",1224
"synthesized",57109
"total",64148

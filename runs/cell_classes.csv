# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux/final.odb
class,cells
"clock tree clk_core",764
"clock tree clk_eg",40
"clock tree clk_pkt",53
"clock tree clk_stc",15
"hold: SRAM context data",159
"hold: SRAM ring data",22
"hold: SRAM staging data",31
"hold: clk_core to none",3
"hold: input port to clk_core",203
"hold: input port to none",1
"hold: inside clk_core",90
"hold: inside clk_pkt",3
"hold: no functional path to clk_pkt",48
"hold: scan input",112
"port buffer",359
"scan enable tree",293
"scan stitch",48
"setup repair",1077
"setup repair, register copy",80
"slew and capacitance repair",1166
"spare cells",1224
"synthesized",49206
"total",54997

# Cells by class, written by scripts/count_cell_classes.tcl from build/tsmux_p64/final.odb
class,cells
"clock tree clk_core",1065
"clock tree clk_eg",40
"clock tree clk_pkt",50
"clock tree clk_stc",14
"hold: SRAM context data",231
"hold: SRAM ring address",1
"hold: SRAM staging data",132
"hold: clk_core to none",8
"hold: input port to clk_core",205
"hold: inside clk_core",23
"hold: no functional path to clk_pkt",25
"hold: scan input",138
"port buffer",375
"scan enable tree",344
"scan stitch",48
"setup repair",1673
"setup repair, register copy",12
"slew and capacitance repair",1219
"spare cells",1207
"synthesized",56382
"total",63192

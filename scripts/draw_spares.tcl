# Spare cell map
# The routed layout's macros and rows, with every spare cell highlighted.
# The viewer highlights only in its graphical mode, so this script runs
# there (offscreen) and ends with exit.

source flow/settings.tcl
set results $::env(FLOW_RESULTS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set layout $results/final.def
if {![file exists $layout]} {
  puts "Error: $layout is missing; the spare map needs the routed layout"
  exit 1
}
puts "Reading $layout"
read_def $layout
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# Highlight the spares and hide the wires
set spares [select -type Inst -name spare_* -highlight 4]
if {$spares == 0} {
  puts "Error: the layout has no spare cells to draw"
  exit 1
}
puts "Highlighted $spares spare cells"
set picture [file normalize $results/reports/spares.png]
puts "Drawing $picture"
gui::fit
save_image -area $area -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $picture
if {![file exists $picture]} {
  puts "Error: $picture was not written"
  exit 1
}
exit

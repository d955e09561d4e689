# Layout picture

source flow/settings.tcl
set results $::env(FLOW_RESULTS)

# Read the newest layout, routed if there is one
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set layout $results/final.def
if {![file exists $layout]} {
  set layout $results/place.def
}
puts "Reading $layout"
read_def $layout

# Draw the cells, macros and pins without the supply nets
# Standard cells are drawn only from about 900 pixels across.
set picture [file normalize $results/reports/layout.png]
puts "Drawing $picture"
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture

# Layout picture

source flow/settings.tcl
set results $::env(FLOW_RESULTS)

# Read the placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results/place.def

# Draw the cells, macros and pins without the supply nets
# Standard cells are drawn only from about 900 pixels across.
set picture [file normalize $results/reports/place.png]
puts "Drawing $picture"
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture

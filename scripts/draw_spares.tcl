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

# Highlight the idle spares, and those in use in another colour
# A spare is in use once a pin of it leaves its group's tie net, or its
# output drives a net.
set spares [select -type Inst -name spare_* -highlight 4]
if {$spares == 0} {
  puts "Error: the layout has no spare cells to draw"
  exit 1
}
set in_use {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie_low $name]} {
    continue
  }
  regexp {^spare_(\d+)_} $name -> group
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$net getName] ne "spare_${group}_low"} {
      lappend in_use $name
      break
    }
  }
}
foreach name $in_use {
  select -type Inst -name $name -highlight 0
}

# Draw a cross over each spare in use, which is too small to see at this scale
foreach name $in_use {
  set box [[$block findInst $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  gui::add_ruler [expr {$x - 4}] [expr {$y - 4}] [expr {$x + 4}] [expr {$y + 4}] "" "" 1
  gui::add_ruler [expr {$x - 4}] [expr {$y + 4}] [expr {$x + 4}] [expr {$y - 4}] "" "" 1
}
puts "Highlighted $spares spare cells, [llength $in_use] of them in use: [join $in_use {, }]"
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

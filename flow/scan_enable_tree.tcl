# Scan enable tree

# Return the location of a pin in microns
proc pin_location {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [$block findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Split located pins into a count of groups of about equal size, by cutting
# across the longer side of their bounding box
proc split_by_place {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set first_groups [expr {$groups / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_groups / $groups)}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [split_by_place [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

# Drive the loads of a net by one buffer for each group of nearby loads
# Each buffer stands at the centre of its group.
proc buffer_by_place {net_name size master stem} {
  set items {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    lappend items [list $pin {*}[pin_location $pin]]
  }
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set index 0
  foreach group [split_by_place $items $groups] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    insert_buffer -net $net_name -load_pins [lmap item $group {lindex $item 0}] -buffer_cell $master \
      -buffer_name ${stem}_${index} -net_name ${stem}_${index} -location [list $x $y]
    incr index
  }
}

# Build the scan enable tree
# scan_en changes only between shift and capture, at the tester's pace, so
# its tree has to meet the slew limit and nothing more. Wide buffers each
# drive a cluster of nearby enable pins, and each level above drives a few
# buffers of the level below, up to a single root. Each level is a list of
# the loads a buffer may drive, its cell and its name. The tree's nets are
# kept from timing repair, which would otherwise buffer them as a
# functional net of the fastest clock.
proc build_scan_enable_tree {port_name levels} {
  set net_name [get_full_name [get_nets -of_objects [get_ports $port_name]]]
  set loads [llength [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]]
  set counts {}
  foreach level $levels {
    lassign $level size master stem
    buffer_by_place $net_name $size $master $stem
    lappend counts "[llength [get_cells ${stem}_*]] $stem"
  }
  set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells scan_enable_*] -filter "direction==output"]]
  puts "Scan enable tree: $loads pins under [join $counts {, }]"
}

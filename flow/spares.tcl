# Spare cells and revision ties

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

# Index the row pieces by height
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_pieces]]

# Index the fixed cells by row
set taken [dict create]
proc take {x_min y_min x_max y_max} {
  global taken core row_height
  set y [expr {[$core yMin] + ($y_min - [$core yMin]) / $row_height * $row_height}]
  for {} {$y < $y_max} {incr y $row_height} {
    if {$y + $row_height > $y_min} {
      dict lappend taken $y [list $x_min $x_max]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Note the placement regions
# A spot either lies wholly inside a region, whose cells it then joins, or
# wholly outside every region.
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc spot_region {x_min y_min x_max y_max} {
  global region_boxes
  foreach entry $region_boxes {
    lassign $entry region left bottom right top
    if {$x_min >= $left && $x_max <= $right && $y_min >= $bottom && $y_max <= $top} {
      return $region
    }
    if {$x_min < $right && $left < $x_max && $y_min < $top && $bottom < $y_max} {
      return "crossed"
    }
  }
  return ""
}

# Return the orientation of the row piece that holds a span, or ""
proc row_orient {y x_min x_max} {
  global row_pieces taken site_width
  if {![dict exists $row_pieces $y]} {
    return ""
  }
  set orient ""
  foreach piece [dict get $row_pieces $y] {
    lassign $piece left right piece_orient
    if {$x_min >= $left && $x_max <= $right && ($x_min - $left) % $site_width == 0} {
      set orient $piece_orient
    }
  }
  if {$orient eq "" || ![dict exists $taken $y]} {
    return $orient
  }
  foreach span [dict get $taken $y] {
    if {$x_min < [lindex $span 1] && [lindex $span 0] < $x_max} {
      return ""
    }
  }
  return $orient
}

# Return the free spot nearest to a point for rows of the given widths
# The spot is the lower left corner of the bottom row, and its centre must
# lie within the radius and inside the box, if one is given.
proc find_spot {widths target_x target_y radius {box {}}} {
  global core site_width row_height
  set height [expr {[llength $widths] * $row_height}]
  set width [tcl::mathfunc::max {*}$widths]
  set step [expr {4 * $site_width}]
  for {set reach [expr {min(2000, $radius)}]} {1} {set reach [expr {min(2 * $reach, $radius)}]} {
    set candidates {}
    set y_first [expr {[$core yMin] + max(0, ($target_y - $reach - $height / 2 - [$core yMin]) / $row_height) * $row_height}]
    for {set y $y_first} {$y + $height / 2 <= $target_y + $reach} {incr y $row_height} {
      set x_first [expr {[$core xMin] + max(0, ($target_x - $reach - $width / 2 - [$core xMin]) / $step) * $step}]
      for {set x $x_first} {$x + $width / 2 <= $target_x + $reach} {incr x $step} {
        set centre_x [expr {$x + $width / 2}]
        set centre_y [expr {$y + $height / 2}]
        set distance [expr {hypot($centre_x - $target_x, $centre_y - $target_y)}]
        if {$distance > $reach} continue
        if {[llength $box] && ($centre_x < [lindex $box 0] || $centre_x >= [lindex $box 2]
            || $centre_y < [lindex $box 1] || $centre_y >= [lindex $box 3])} continue
        lappend candidates [list $distance $x $y]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance x y
      if {[spot_region $x $y [expr {$x + $width}] [expr {$y + $height}]] eq "crossed"} continue
      set orients {}
      set row_y $y
      foreach row_width $widths {
        set orient [row_orient $row_y $x [expr {$x + $row_width}]]
        if {$orient eq ""} break
        lappend orients $orient
        incr row_y $row_height
      }
      if {[llength $orients] == [llength $widths]} {
        return [list $x $y $orients]
      }
    }
    if {$reach >= $radius} {
      return ""
    }
  }
}

# Place a row of cells from a spot and fix them there
proc place_row {insts x y orient} {
  global taken
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr x [[$inst getMaster] getWidth]
  }
  set box [[lindex $insts 0] getBBox]
  take [$box xMin] [$box yMin] $x [$box yMax]
}

# Add an instance to the region that holds it, if any
proc join_region {inst} {
  set box [$inst getBBox]
  set region [spot_region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$region ne "" && $region ne "crossed"} {
    $region addInst $inst
  }
}

# Find the revision tie cells
set revision [dict create]
foreach inst [$block getInsts] {
  if {[regexp $revision_pattern [string map {\\ {}} [$inst getName]] -> role bit]} {
    dict set revision $bit $role $inst
  }
}

# Place each alternate tie beside its driver
if {[dict size $revision] == 0} {
  puts "Metal revision: no bit_tie or bit_alt cells in the netlist, none placed"
}
set revision_cells {}
foreach bit [lsort -integer [dict keys $revision]] {
  if {![dict exists $revision $bit tie] || ![dict exists $revision $bit alt]} {
    puts "Error: metal revision bit $bit has [join [dict keys [dict get $revision $bit]] { and }] only"
    exit 1
  }
  set tie [dict get $revision $bit tie]
  set alternate [dict get $revision $bit alt]
  set box [$tie getBBox]
  set width [expr {[[$tie getMaster] getWidth] + [[$alternate getMaster] getWidth]}]
  set spot [find_spot [list $width] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 20000]
  if {$spot eq ""} {
    puts "Error: no free spot for metal revision bit $bit"
    exit 1
  }
  lassign $spot x y orients
  place_row [list $tie $alternate] $x $y [lindex $orients 0]
  join_region $tie
  join_region $alternate
  lappend revision_cells [$tie getName] [$alternate getName]
  puts [format "Metal revision: bit %d, %s and %s at (%.3f, %.3f)" $bit [$tie getName] [$alternate getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {[llength $revision_cells]} {
  set_dont_touch [get_cells $revision_cells]
}

# Size a spare group
set spare_widths {}
foreach row_cells $spare_rows {
  set width 0
  foreach {kind master_name} $row_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      puts "Error: spare cell $master_name is not in the libraries"
      exit 1
    }
    incr width [$master getWidth]
  }
  lappend spare_widths $width
}

# Place one spare group at a spot and tie its inputs low
# Inputs share the group's own low tie cell, and outputs stay open.
set spare_groups {}
set spare_kept {}
set spare_flops {}
set spare_nets {}
proc place_group {spot} {
  global block db spare_prefix spare_rows spare_widths spare_groups spare_kept spare_flops spare_nets row_height
  lassign $spot x y orients
  set group [llength $spare_groups]
  set insts {}
  set row_y $y
  foreach row_cells $spare_rows orient $orients {
    set row_insts {}
    foreach {kind master_name} $row_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${spare_prefix}_${group}_$kind]
      lappend row_insts $inst
    }
    place_row $row_insts $x $row_y $orient
    lappend insts {*}$row_insts
    incr row_y $row_height
  }
  set low [odb::dbNet_create $block ${spare_prefix}_${group}_low]
  foreach inst $insts {
    join_region $inst
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      [$inst findITerm L] connect $low
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend spare_flops [$inst getName]
    } else {
      lappend spare_kept [$inst getName]
    }
  }
  lappend spare_nets [$low getName]
  set centre [list [expr {$x + [tcl::mathfunc::max {*}$spare_widths] / 2}] [expr {$y + [llength $spare_rows] * $row_height / 2}]]
  lappend spare_groups $centre
  return $centre
}

# Put a group near the centre of each tile
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set tile_width [expr {[$core dx] / $columns}]
set tile_height [expr {[$core dy] / $lines}]
set tile_radius [expr {round(hypot($tile_width, $tile_height) / 2)}]
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {[$core xMin] + $column * $tile_width}]
    set bottom [expr {[$core yMin] + $line * $tile_height}]
    set box [list $left $bottom [expr {$left + $tile_width}] [expr {$bottom + $tile_height}]]
    set spot [find_spot $spare_widths [expr {$left + $tile_width / 2}] [expr {$bottom + $tile_height / 2}] $tile_radius $box]
    if {$spot ne ""} {
      place_group $spot
    }
  }
}
set tiled [llength $spare_groups]
puts "Spare cells: $tiled groups on a grid of $columns x $lines tiles"

# Sample the rows
# Every fourth row is sampled every 2 um, ends included.
set sample_step [expr {2 * $dbu}]
set samples {}
set row_index 0
foreach y $row_ys {
  if {[incr row_index] % 4} continue
  foreach piece [dict get $row_pieces $y] {
    lassign $piece left right
    for {set x $left} {$x < $right} {incr x $sample_step} {
      lappend samples [list $x [expr {$y + $row_height / 2}]]
    }
    lappend samples [list $right [expr {$y + $row_height / 2}]]
  }
}

# Add groups where rows lie beyond the cover radius
# Of the row points near the farthest one, the group goes to the one that
# brings most of the uncovered points within the radius.
set cover [expr {$spare_cover * $dbu}]
set reach [expr {$cover - $dbu}]
set distances [lmap sample $samples {
  lassign $sample x y
  set nearest 1e12
  foreach centre $spare_groups {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  set nearest
}]
while 1 {
  set farthest [tcl::mathfunc::max {*}$distances]
  if {$farthest <= $cover} break
  lassign [lindex $samples [lsearch -exact -real $distances $farthest]] far_x far_y
  set uncovered [lmap sample $samples distance $distances {expr {$distance > $cover ? $sample : [continue]}}]
  set best_count 0
  foreach sample $samples {
    lassign $sample x y
    if {hypot($x - $far_x, $y - $far_y) > $reach} continue
    set count 0
    foreach point $uncovered {
      if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) <= $reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set target [list $x $y]
    }
  }
  lassign $target x y
  set spot [find_spot $spare_widths $x $y [expr {round($cover)}]]
  if {$spot eq ""} {
    puts [format "Error: no free spot for a spare group within %.1f um of (%.2f, %.2f)" $spare_cover \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    exit 1
  }
  lassign [place_group $spot] centre_x centre_y
  set distances [lmap sample $samples distance $distances {
    expr {min($distance, hypot([lindex $sample 0] - $centre_x, [lindex $sample 1] - $centre_y))}
  }]
}
puts [format "Spare cells: %d groups added where rows lay over %.1f um from one" [expr {[llength $spare_groups] - $tiled}] $spare_cover]

# Keep the spares from the repairs
# A spare flop must stay free, since the tree builder stops at a flop that
# is kept from it. Its place is locked like the others'.
set_dont_touch [get_cells $spare_kept]
set_dont_touch [get_nets $spare_nets]

# Record the groups
set spare_area 0.0
file mkdir $results/reports
set listing [open $results/reports/spare_cells.txt w]
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}_* [$inst getName]]} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.3f %.3f %s" [$inst getName] [$master getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $listing
puts [format "Spare cells: %d groups, %d cells, %.1f um2" [llength $spare_groups] \
  [expr {[llength $spare_kept] + [llength $spare_flops]}] $spare_area]

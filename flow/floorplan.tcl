# Floorplan

source flow/settings.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

# Read the synthesized netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $results/synth.v
link_design tsmux

# Keep the metal revision ties as synthesized
# A metal-only change moves a revision bit's net to the spare tie of the
# other value, so no repair may merge, split, resize or remove these cells
# or buffer their nets.
set revision_ties [get_cells u_metal_revision.bit_*]
if {[llength $revision_ties] != 8} {
  puts "Error: expected 8 metal revision ties, found [llength $revision_ties]"
  exit 1
}
set_dont_touch $revision_ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_ties -filter "direction==output"]]

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Return the instances of one macro master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Round a length in microns to a grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Find the SRAMs
set ring_rams [macros_of $ring_master]
set staging_rams [macros_of $staging_master]
set context_rams [macros_of $context_master]
if {[llength $ring_rams] != 8 || [llength $staging_rams] != 4 || [llength $context_rams] != 1} {
  puts "Error: expected 8 ring, 4 staging and 1 context SRAMs, found [llength $ring_rams], [llength $staging_rams] and [llength $context_rams]"
  exit 1
}
set context_ram [lindex $context_rams 0]
set ring_width [expr {double([[[lindex $ring_rams 0] getMaster] getWidth]) / $dbu}]
set ring_height [expr {double([[[lindex $ring_rams 0] getMaster] getHeight]) / $dbu}]
set staging_width [expr {double([[[lindex $staging_rams 0] getMaster] getWidth]) / $dbu}]
set staging_height [expr {double([[[lindex $staging_rams 0] getMaster] getHeight]) / $dbu}]
set context_width [expr {double([[$context_ram getMaster] getWidth]) / $dbu}]

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core
# The core is square unless the ring row needs more width, and its area
# puts the synthesized cells and the macros at the starting utilization.
# The height is rounded to the nearest row, so the outline stays within half
# a row of that rectangle.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set ring_row_min [expr {8 * $ring_width + 4 * $ring_channel_min + 3 * $back_gap}]
set core_width [snap_up [expr {max(sqrt($core_area), $ring_row_min)}] $site_width]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

# Keep the die within the outline goal
# A netlist that has grown since the goal was set takes the largest core
# whose die still meets it, at a slightly higher starting utilization. The
# height is cut to whole rows, so a few widths a site or more narrower than
# the square are tried as well, and the one with the most core area wins.
if {[info exists ::env(DIE_AREA_LIMIT_UM2)]} {
  set die_limit $::env(DIE_AREA_LIMIT_UM2)
  set die_width [expr {$core_width + 2 * $core_margin}]
  if {$die_width * ($core_height + 2 * $core_margin) > $die_limit} {
    set best_area 0.0
    for {set narrower 0} {$narrower <= 20} {incr narrower} {
      set width [expr {(round($core_width / $site_width) - $narrower) * $site_width}]
      if {$width < $ring_row_min} break
      set height [expr {floor(($die_limit / ($width + 2 * $core_margin) - 2 * $core_margin) / $row_height) * $row_height}]
      if {$width * $height > $best_area + 0.01} {
        set best_area [expr {$width * $height}]
        set best_width $width
        set best_height $height
      }
    }
    set core_width $best_width
    set core_height $best_height
    puts [format "Core cut to %.3f x %.3f um for the die area goal of %.0f um2" $core_width $core_height $die_limit]
  }
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.0f um2), start utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the ring SRAMs along the north edge
# Each pair faces its pins (MY left, R0 right) across a channel, and the
# backs of neighbouring pairs stand one narrow gap apart. The row sits on
# the track pitch of the macro pin layer, so every pin meets a track.
set track_pitch [expr {double([[$tech findLayer $macro_pin_layer] getPitch]) / $dbu}]
set ring_channel [expr {($core_width - 8 * $ring_width - 3 * $back_gap) / 4}]
set pair_pitch [expr {2 * $ring_width + $ring_channel + $back_gap}]
set ring_y [snap_down [expr {$core_top - $ring_height}] $track_pitch]
for {set pair 0} {$pair < 4} {incr pair} {
  set left_x [snap_down [expr {$core_left + $pair * $pair_pitch}] $site_width]
  set right_x [snap_down [expr {$left_x + $ring_width + $ring_channel}] $site_width]
  place_macro -macro_name [[lindex $ring_rams [expr {2 * $pair}]] getName] \
    -location [list $left_x $ring_y] -orientation MY -exact
  place_macro -macro_name [[lindex $ring_rams [expr {2 * $pair + 1}]] getName] \
    -location [list $right_x $ring_y] -orientation R0 -exact
}

# Place the staging SRAMs in the south-east corner
# Pair 0 (SRAMs 0 and 1) stands west of pair 1 (SRAMs 2 and 3), each facing
# across its own channel.
set south_y [snap_up $core_bottom $track_pitch]
set staging_pitch [expr {2 * $staging_width + $staging_channel + $back_gap}]
for {set pair 1} {$pair >= 0} {incr pair -1} {
  set right_x [snap_down [expr {$core_right - $staging_width - (1 - $pair) * $staging_pitch}] $site_width]
  set left_x [snap_down [expr {$right_x - $staging_channel - $staging_width}] $site_width]
  place_macro -macro_name [[lindex $staging_rams [expr {2 * $pair}]] getName] \
    -location [list $left_x $south_y] -orientation MY -exact
  place_macro -macro_name [[lindex $staging_rams [expr {2 * $pair + 1}]] getName] \
    -location [list $right_x $south_y] -orientation R0 -exact
}
set staging_west $left_x

# Place the context SRAM west of the clock pins, facing the scheduler
set clock_east $staging_west
set clock_west [expr {$staging_west - $clock_gap}]
set context_x [snap_down [expr {$clock_west - $context_width}] $site_width]
place_macro -macro_name [$context_ram getName] -location [list $context_x $south_y] -orientation R0 -exact

foreach inst [concat $ring_rams $staging_rams $context_rams] {
  $inst setPlacementStatus FIRM
}

# Cut rows around the macros and insert taps
# Row pieces narrower than 14 um would get no tap, so they are dropped.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Keep logic out of the SRAM pin channels
# The global routes of a trial placement overflowed where the SRAM pins meet
# the logic placed in the channels, so the channels take only repair buffers.
foreach {left right} [concat $ring_rams $staging_rams] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  create_blockage -soft -region [list [expr {double([$left_box xMax]) / $dbu}] [expr {double([$left_box yMin]) / $dbu}] \
    [expr {double([$right_box xMin]) / $dbu}] [expr {double([$left_box yMax]) / $dbu}]]
}

# Swap the flops for scan flops
source flow/scan_swap.tcl

# Keep the clock generator and the reset synchronizers beside the clock pins
# The region is drawn after the scan swap, which makes the flops anew.
set clock_region [odb::dbRegion_create $block clock_generator]
odb::dbBox_create $clock_region [ord::microns_to_dbu $clock_west] [ord::microns_to_dbu $core_bottom] \
  [ord::microns_to_dbu $clock_east] [ord::microns_to_dbu [expr {$core_bottom + $clock_region_height}]]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $clock_region_cells {
    if {[string match $pattern [$inst getName]]} {
      $clock_region addInst $inst
      incr members
      break
    }
  }
}
puts "Clock region: $members cells"

# Place the pins by interface and edge
# Ingress takes the west edge and egress the east edge below the ring row,
# and clk_core stands in the middle of the south gap, with the other clock,
# reset and test pins beside it.
set ring_bottom [expr {$ring_y - $macro_halo}]
set staging_top [expr {$south_y + $staging_height + $macro_halo}]
set clock_x [expr {($clock_west + $clock_east) / 2}]
set_io_pin_constraint -pin_names {ing_*} -region left:[expr {$core_bottom + $pin_corner_gap}]-[expr {$ring_bottom - $pin_corner_gap}]
set_io_pin_constraint -pin_names {egr_*} -region right:[expr {$staging_top + $pin_corner_gap}]-[expr {$ring_bottom - $pin_corner_gap}]
set_io_pin_constraint -pin_names {clk_* div_sync rst_* test_mode scan_*} \
  -region bottom:[expr {$clock_x - $south_pin_span / 2}]-[expr {$clock_x + $south_pin_span / 2}]
# Put clk_core on a track of its layer, since a pin between tracks leaves the
# router an off-grid access
set pin_track_offset 0.012
set pin_track_pitch 0.048
set clock_x [expr {$pin_track_offset + round(($clock_x - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
place_pin -pin_name clk_core -layer [lindex $south_pin_layers 0] -location [list $clock_x 0] -force_to_die_boundary
place_pins -hor_layers $side_pin_layers -ver_layers $south_pin_layers

# Check the macros
set failures 0
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros [concat $ring_rams $staging_rams $context_rams]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "Error: macro $name is not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Error: macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    puts "Error: macro $name is off the manufacturing grid"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "Error: macro $name has orientation [$inst getOrient]"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Error: macro $name overlaps [$other getName]"
      incr failures
    }
  }
}
if {$failures} {
  puts "Error: $failures macro faults"
  exit 1
}
puts "Macros: 13 placed and fixed, inside the core, on grid, without overlap"

# Write the floorplan
write_db $results/floorplan.odb
write_def $results/floorplan.def

# Floorplan and scan check

source flow/settings.tcl
source flow/clock_trace.tcl
set results $::env(FLOW_RESULTS)

read_db $results/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Apply a test case with known faults
if {[info exists ::env(FLOW_CHECK_CASE)] && $::env(FLOW_CHECK_CASE) ne ""} {
  puts "Applying $::env(FLOW_CHECK_CASE)"
  source $::env(FLOW_CHECK_CASE)
}

set failures 0
set checks 0
proc verdict {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Targets of the statement of work
set target_utilization 0.56
set target_chains 16
set target_top_layer M7
set least_channel 15.0
set widest_back_gap 3.0

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]

# Starting utilization
# The cells of the synthesized netlist and the macros must fill 56% of the
# core, by the sizes in the LEF views.
set db [ord::get_db]
set synth_area 0.0
set netlist [open $results/synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL"} {
      set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
close $netlist
set start [expr {$synth_area / $core_area}]
verdict [expr {abs($start_utilization - $target_utilization) < 1e-6}] \
  [format "flow setting of the starting utilization is %.1f%%" [expr {100 * $start_utilization}]]
verdict [expr {abs($start - $target_utilization) < 0.005}] \
  [format "starting utilization %.2f%% (%.0f um2 of synthesized cells and macros in a %.3f x %.3f um core)" \
    [expr {100 * $start}] $synth_area $core_width $core_height]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "INFO  placed utilization %.1f%%" [expr {100 * $placed_area / $core_area}]]

# Collect the macros by master
set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros $master $inst
  }
}
proc by_x {insts} {
  return [lmap entry [lsort -integer -index 0 [lmap inst $insts {list [[$inst getBBox] xMin] $inst}]] {lindex $entry 1}]
}
set ring [by_x [dict get $macros $ring_master]]
set staging [by_x [dict get $macros $staging_master]]
set context [dict get $macros $context_master]

# Macro orientations and rows
# The SRAM pins are all on one edge, so each pair faces MY then R0 across
# its pin channel, and neighbouring pairs stand back to back.
proc check_pairs {label insts} {
  global least_channel widest_back_gap
  set orients [lmap inst $insts {$inst getOrient}]
  set expected [lrepeat [expr {[llength $insts] / 2}] MY R0]
  verdict [expr {$orients eq [join $expected " "]}] "$label orientations from west to east: $orients"
  for {set index 0} {$index + 1 < [llength $insts]} {incr index} {
    set gap [microns [expr {[[[lindex $insts [expr {$index + 1}]] getBBox] xMin] - [[[lindex $insts $index] getBBox] xMax]}]]
    if {$index % 2 == 0} {
      verdict [expr {$gap >= $least_channel}] [format "%s pin channel %d is %.2f um wide" $label [expr {$index / 2}] $gap]
    } else {
      verdict [expr {$gap <= $widest_back_gap}] [format "%s backs of pairs %d and %d stand %.2f um apart" $label [expr {$index / 2}] [expr {$index / 2 + 1}] $gap]
    }
  }
}
verdict [expr {[llength $ring] == 8 && [llength $staging] == 4 && [llength $context] == 1}] \
  "13 SRAMs: [llength $ring] ring, [llength $staging] staging, [llength $context] context"
check_pairs "ring row" $ring
check_pairs "staging" $staging
set north_ok 1
foreach inst $ring {
  if {[$core yMax] - [[$inst getBBox] yMax] > [ord::microns_to_dbu 0.1]} {
    set north_ok 0
  }
}
verdict $north_ok "ring SRAMs stand along the north edge"
set south_ok 1
set east_half_ok 1
foreach inst [concat $staging $context] {
  if {[[$inst getBBox] yMin] - [$core yMin] > [ord::microns_to_dbu 0.1]} {
    set south_ok 0
  }
}
foreach inst $staging {
  if {[[$inst getBBox] xMin] < [$core xMin] + [$core dx] / 2} {
    set east_half_ok 0
  }
}
verdict $south_ok "staging and context SRAMs stand along the south edge"
verdict $east_half_ok "staging SRAMs stand in the east half"
verdict [expr {[[lindex $context 0] getOrient] eq "R0"}] "context SRAM faces west ([[lindex $context 0] getOrient])"

# Macro halos and keep-outs
set halo [ord::microns_to_dbu $macro_halo]
set row_faults 0
set cell_faults 0
set keepouts {}
foreach inst [join [dict values $macros]] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      incr row_faults
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      incr cell_faults
    }
  }
}
verdict [expr {$macro_halo >= 1.0}] [format "macro halo setting is %.2f um" $macro_halo]
verdict [expr {$row_faults == 0}] "no row enters a macro halo ($row_faults found)"
verdict [expr {$cell_faults == 0}] "no cell enters a macro halo ($cell_faults found)"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
puts "INFO  $soft soft placement blockages"

# Pin sides
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box yMax] >= [$die yMax]} {return north}
  return inside
}
set side_faults {}
set centre_faults {}
set third [expr {[$die dx] / 3}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {[string match ing_* $name]} {
    set expected west
  } elseif {[string match egr_* $name]} {
    set expected east
  } else {
    set expected south
    set x [[$bterm getBBox] xCenter]
    if {$x < [$die xMin] + $third || $x > [$die xMax] - $third} {
      lappend centre_faults $name
    }
  }
  if {$side ne $expected} {
    lappend side_faults "$name ($side)"
  }
}
verdict [expr {[llength $side_faults] == 0}] "ingress pins west, egress pins east, the others south ([llength $side_faults] misplaced[expr {[llength $side_faults] ? ", such as [lindex $side_faults 0]" : ""}])"
verdict [expr {[llength $centre_faults] == 0}] "clock, reset and test pins in the middle third of the south edge ([llength $centre_faults] outside)"

# Routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
lassign [split $signal_layers -] lowest highest
verdict [expr {[[$tech findLayer $lowest] getRoutingLevel] >= 1 && [[$tech findLayer $highest] getRoutingLevel] == $top_level}] \
  "flow setting of the signal layers is $signal_layers, within M1 to $target_top_layer"
verdict [expr {[$block getMaxRoutingLayer] == $top_level}] "placed design routes signals up to level [$block getMaxRoutingLayer] ($target_top_layer is $top_level)"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
verdict [expr {$high_pins == 0}] "no signal pin above $target_top_layer ($high_pins found)"

# Scan chains
# Each chain is followed from scan_in to scan_out through lockup latches,
# the scan_en gate before each scan output, and the buffers and inverter
# pairs that placement may put on it.
proc chain_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend loads [list lockup $inst]
    } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

# Return whether a flop is an idle spare
# Its clock must hang on a tie cell and its outputs must be open. A spare
# flop that a metal change uses is held to the chains like any other.
proc idle_spare_flop {inst} {
  global spare_prefix
  if {![string match ${spare_prefix}_* [$inst getName]]} {
    return 0
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    return 0
  }
  set tied 0
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return $tied
}

verdict [expr {$scan_chains == $target_chains}] "flow setting of the scan chains is $scan_chains"
set scan_flops [dict create]
set plain_first_stages 0
set plain_others {}
set idle_spares 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF)} $master]} continue
  if {[idle_spare_flop $inst]} {
    incr idle_spares
    continue
  }
  if {[dict exists $unscanned_flops [$inst getName]]} {
    lappend unscanned [$inst getName]
    continue
  }
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $master]} {
    if {[string match $scan_excluded [$inst getName]]} {
      incr plain_first_stages
    } else {
      lappend plain_others [$inst getName]
    }
  }
}
verdict [expr {[llength $plain_others] == 0}] "every flop but the synchronizer first stages is a scan flop ([llength $plain_others] others plain)"
set complete 0
set crossing_faults 0
set first_stage_ends 0
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    verdict 0 "chain $chain has no scan input"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set previous_tree ""
  set latched 0
  set ending ""
  set last_flop ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set ending "a net with [llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {$kind eq "lockup"} {
      set latched 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    set name [$object getName]
    set last_flop $name
    if {[dict get $scan_flops $name]} {
      set ending "a loop at $name"
      break
    }
    dict set scan_flops $name 1
    set tree [lindex [clock_trace [[$object findITerm CLK] getNet]] 0]
    if {$previous_tree ne "" && $tree ne $previous_tree && !$latched} {
      incr crossing_faults
    }
    set previous_tree $tree
    set latched 0
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
  if {[string match $scan_excluded $last_flop]} {
    incr first_stage_ends
  }
  if {$ending eq "scan_out\[$chain\]"} {
    incr complete
  } else {
    verdict 0 "chain $chain ends at $ending after $length flops"
  }
}
set off_chains {}
set spares_off_chains {}
dict for {name on_chain} $scan_flops {
  if {$on_chain} continue
  if {[string match ${spare_prefix}_* $name]} {
    lappend spares_off_chains $name
  } else {
    lappend off_chains $name
  }
}
set stitched [expr {[dict size $scan_flops] - [llength $off_chains] - [llength $spares_off_chains]}]
verdict [expr {$complete == $target_chains}] "$complete of $target_chains chains run from scan_in to scan_out, [join $lengths {, }] flops"
verdict [expr {[llength $off_chains] == 0}] "$stitched of [dict size $scan_flops] scan flops are on a chain ([llength $off_chains] others off[expr {[llength $off_chains] ? ", such as [lindex $off_chains 0]" : ""}])"
verdict [expr {[llength $spares_off_chains] == 0}] "every spare flop in use is on a chain ([llength $spares_off_chains] off[expr {[llength $spares_off_chains] ? ", such as [lindex $spares_off_chains 0]" : ""}])"
verdict [expr {$crossing_faults == 0}] "every change of clock tree along a chain passes a lockup latch ($crossing_faults without)"
verdict [expr {$first_stage_ends == 0}] "no chain ends on a synchronizer first stage ($first_stage_ends found)"
puts "INFO  $plain_first_stages synchronizer first stages stay plain flops"
puts "INFO  $idle_spares idle spare flops, with tied clocks and open outputs, stay off the chains"
foreach name $unscanned {
  puts "INFO  $name stays off the chains: [dict get $unscanned_flops $name]"
}

# Verdict
puts "$checks checks, $failures failed"
if {$failures} {
  puts "Error: the placed design misses [expr {$failures}] floorplan or scan targets"
  exit 1
}

# Scan chain order by clock leaf

# Return whether an instance is a buffer or an inverter, and which
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  return ""
}

# Return the input and output terminals of a repeater
proc repeater_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

# Return the chain element that drives a scan input, and the repeaters between
# The element is a scan flop, a lockup latch or a scan input port. A path
# through an odd number of inverters stops the run, since the chain's
# polarity would change.
proc chain_driver {iterm} {
  set net [$iterm getNet]
  set repeaters {}
  set inversions 0
  while 1 {
    if {$net eq "NULL"} {
      error "scan input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $repeaters]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set kind [repeater_kind $inst]
    if {$kind eq ""} {
      if {$inversions % 2} {
        error "the scan path into [[$iterm getInst] getName] inverts"
      }
      return [list cell [$inst getName] $repeaters]
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    lappend repeaters $inst
    set net [[lindex [repeater_pins $inst] 0] getNet]
  }
}

# Return the output net of a chain element, making one for an open pin
proc element_net {element} {
  set block [ord::get_db_block]
  lassign $element type name
  if {$type eq "port"} {
    return [[$block findBTerm $name] getNet]
  }
  set inst [$block findInst $name]
  set pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_$pin"]
    $iterm connect $net
  }
  return $net
}

# Return the scan input terminal of a chain element
proc element_input {inst} {
  foreach pin {SI D A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no scan input"
}

# Return the driver of a flop's clock pin, which names its clock leaf
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Return an instance's location in database units
proc location {inst} {
  return [$inst getLocation]
}

# Order one run of flops by clock leaf
# Leaves are taken nearest first from the run's start, and the flops of a
# leaf nearest first from the last one taken.
proc order_run {flops start} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_leaf $inst] $inst
  }
  set centres [dict create]
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [location $inst] mx my
      set sum_x [expr {$sum_x + $mx}]
      set sum_y [expr {$sum_y + $my}]
    }
    dict set centres $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set ordered {}
  lassign $start x y
  while {[dict size $groups]} {
    set best ""
    set best_distance ""
    dict for {leaf centre} $centres {
      lassign $centre cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    dict unset centres $best
    while {[llength $members]} {
      set nearest 0
      set nearest_distance ""
      set index 0
      foreach inst $members {
        lassign [location $inst] mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      set inst [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend ordered $inst
      lassign [location $inst] x y
    }
  }
  return $ordered
}

# Count the links of a chain that pass between clock leaves
proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [clock_leaf $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Restitch every chain in clock leaf order
# Chains without lockup latches that share a clock port are ordered as one
# pool and cut again at their old lengths, so that a leaf's flops seldom
# split between chains. Chains with lockups are ordered run by run. Every
# chain keeps its length, its lockups and its ports, and repeaters that
# only fed a moved scan input are removed.
proc order_scan_chains {chains report_file} {
  set block [ord::get_db_block]

  # Find every element's successor
  # Spare flops join no chain until a metal change uses them.
  global spare_prefix
  set successor [dict create]
  set dropped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ${spare_prefix}_* $name]} continue
    if {[string match SDFH* $master] || [string match scan_lockup_* $name] || [string match scan_out_gate_* $name]} {
      lassign [chain_driver [element_input $inst]] type driver repeaters
      dict set successor [list $type $driver] $name
      lappend dropped {*}$repeaters
    }
  }

  # Walk each chain from its scan input
  set chain_runs [dict create]
  set chain_lockups [dict create]
  set chain_end [dict create]
  set pools [dict create]
  set before_total 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set element [list port "scan_in\[$chain\]"]
    set runs [list {}]
    set lockups {}
    while 1 {
      if {![dict exists $successor $element]} {
        error "scan chain $chain breaks after [lindex $element 1]"
      }
      set name [dict get $successor $element]
      set inst [$block findInst $name]
      if {[string match scan_out_gate_* $name]} {
        dict set chain_end $chain $inst
        break
      }
      if {[string match scan_lockup_* $name]} {
        lappend lockups $inst
        lappend runs {}
      } else {
        lset runs end [concat [lindex $runs end] [list $inst]]
      }
      set element [list cell $name]
    }
    foreach run $runs {
      incr before_total [leaf_changes $run]
    }
    dict set chain_runs $chain $runs
    dict set chain_lockups $chain $lockups
    if {[llength $lockups] == 0} {
      set port [lindex [clock_trace [[[lindex $runs 0 0] findITerm CLK] getNet]] 1]
      dict lappend pools $port $chain
    }
  }

  # Order each pool of chains on one clock port and cut it again
  dict for {port members} $pools {
    set flops {}
    foreach chain $members {
      lappend flops {*}[lindex [dict get $chain_runs $chain] 0]
    }
    set box [[[$block findBTerm "scan_in\[[lindex $members 0]\]"] getBPins] getBBox]
    set ordered [order_run $flops [list [$box xMin] [$box yMin]]]
    set offset 0
    foreach chain $members {
      set length [llength [lindex [dict get $chain_runs $chain] 0]]
      dict set chain_runs $chain [list [lrange $ordered $offset [expr {$offset + $length - 1}]]]
      incr offset $length
    }
    puts "Scan order: chains [join $members {, }] on $port ordered as one pool of [llength $ordered] flops"
  }

  # Join each chain again
  set report [open $report_file w]
  set after_total 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set lockups [dict get $chain_lockups $chain]
    set pooled [expr {[llength $lockups] == 0}]
    set previous [list port "scan_in\[$chain\]"]
    set box [[[$block findBTerm "scan_in\[$chain\]"] getBPins] getBBox]
    set start [list [$box xMin] [$box yMin]]
    set flop_count 0
    set first ""
    set last ""
    foreach run [dict get $chain_runs $chain] lockup [concat $lockups [list ""]] {
      set ordered [expr {$pooled ? $run : [order_run $run $start]}]
      incr after_total [leaf_changes $ordered]
      foreach inst $ordered {
        set input [element_input $inst]
        set net [element_net $previous]
        $input disconnect
        $input connect $net
        set previous [list cell [$inst getName]]
        incr flop_count
        if {$first eq ""} {
          set first [$inst getName]
        }
        set last [$inst getName]
      }
      set next [expr {$lockup ne "" ? $lockup : [dict get $chain_end $chain]}]
      set input [element_input $next]
      $input disconnect
      $input connect [element_net $previous]
      if {$lockup ne ""} {
        set clock [$lockup findITerm CLK]
        $clock disconnect
        $clock connect [[[$block findInst $last] findITerm CLK] getNet]
        set previous [list cell [$lockup getName]]
        set start [location $lockup]
      }
    }
    puts $report [format "chain %2d  %5d flops  %d lockups  first %s  last %s" $chain $flop_count [llength $lockups] $first $last]
  }
  close $report

  # Remove the repeaters left without a load
  set dropped [lsort -unique [lmap inst $dropped {$inst getName}]]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach name $dropped {
      set inst [$block findInst $name]
      lassign [repeater_pins $inst] input output
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        lappend kept $name
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
    set dropped $kept
  }
  puts "Scan order: links between clock leaves $before_total before, $after_total after, $removed repeaters removed"

  # Drive each chain from a buffer at its port
  # The port's own input buffer went out with the repeaters above, and every
  # port that switches needs one.
  global scan_in_buffer_master
  set dbu [$block getDbUnitsPerMicron]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set box [[$bterm getBPins] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $scan_in_buffer_master \
      -buffer_name scan_in_buffer_$chain -net_name scan_in_buffer_$chain -location [list $x $y]
  }
}

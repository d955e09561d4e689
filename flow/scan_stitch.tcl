# Scan chain stitching

source flow/settings.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

read_db $results/grid.odb
foreach lib $slow_libs {
  read_liberty $lib
}
set block [ord::get_db_block]
set db [ord::get_db]
source flow/clock_trace.tcl

# Place the cells once to learn where the flops are
global_placement -density $place_density -skip_routability

# Group the scan flops by clock port and tree
set core [$block getCoreArea]
set band_height [expr {double([$core dy]) / $scan_bands}]
set flops {}
set tree_size [dict create]
set tree_source [dict create]
set source_size [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [clock_trace [[$inst findITerm CLK] getNet]] tree source
  lassign [$inst getLocation] x y
  set band [expr {int(($y - [$core yMin]) / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $tree $band $along [$inst getName] $inst]
  dict incr tree_size $tree
  dict set tree_source $tree $source
  dict incr source_size $source
}
set flop_count [llength $flops]

# Share the chains out among the clock ports
# Trees of one port are timed together, so a chain may pass between them
# through a lockup latch. A port asynchronous to the others, such as
# clk_stc, gets chains of its own so that no scan path crosses to it.
set sources [lmap entry [lsort -integer -decreasing -index 1 [lmap {source size} $source_size {list $source $size}]] {lindex $entry 0}]
set chain_share [dict create]
set assigned 0
foreach source $sources {
  set share [expr {max(1, int(floor(double($scan_chains) * [dict get $source_size $source] / $flop_count)))}]
  dict set chain_share $source $share
  incr assigned $share
}
while {$assigned < $scan_chains} {
  set best ""
  set best_length 0
  foreach source $sources {
    set length [expr {double([dict get $source_size $source]) / [dict get $chain_share $source]}]
    if {$length > $best_length} {
      set best $source
      set best_length $length
    }
  }
  dict incr chain_share $best
  incr assigned
}

# Order each port's flops by tree, then along a serpentine of bands
set segments {}
foreach source $sources {
  set ordered {}
  set trees [lmap {tree size} $tree_size {list $tree $size}]
  foreach entry [lsort -integer -decreasing -index 1 $trees] {
    set tree [lindex $entry 0]
    if {[dict get $tree_source $tree] ne $source} continue
    set members [lsearch -all -inline -exact -index 0 $flops $tree]
    set members [lsort -dictionary -index 3 $members]
    set members [lsort -integer -index 2 $members]
    lappend ordered {*}[lsort -integer -index 1 $members]
  }
  set count [llength $ordered]
  set share [dict get $chain_share $source]
  for {set part 0} {$part < $share} {incr part} {
    lappend segments [lrange $ordered [expr {$part * $count / $share}] [expr {($part + 1) * $count / $share - 1}]]
  }
}
puts "Scan flops: $flop_count on [dict size $tree_size] clock trees"
dict for {tree size} $tree_size {
  puts "  $tree ([dict get $tree_source $tree]): $size flops"
}

# Return the net on an output pin, making one if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains
# Where a chain passes from one clock tree to another, a lockup latch on the
# launching clock holds the scan data for half a cycle of skew.
set lockup_cell [$db findMaster $lockup_master]
set gate_cell [$db findMaster $scan_out_gate_master]
set port_buffer_cell [$db findMaster $scan_out_buffer_master]
set scan_en_net [[$block findBTerm scan_en] getNet]
set lockups 0
set report [open $results/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set segment [lindex $segments $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Start at the scan input port
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  set chain_lockups 0
  foreach entry $segment {
    lassign $entry tree band along name inst
    if {$previous ne "" && $tree ne $previous_tree} {
      set lockup [odb::dbInst_create $block $lockup_cell "scan_lockup_$lockups"]
      lassign [$previous getLocation] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$lockup findITerm Q] connect $net
      incr lockups
      incr chain_lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous $inst
    set previous_tree $tree
  }

  # End at the scan output port, in place of its tie cell
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  # Gate the output with scan_en, so that it stays low in functional mode
  # as the RTL ties it, rather than showing an unreset flop
  set gate [odb::dbInst_create $block $gate_cell "scan_out_gate_$chain"]
  lassign [$previous getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_en_net
  set net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  [$gate findITerm Y] connect $net

  # Drive the port from a buffer of its own
  set buffer [odb::dbInst_create $block $port_buffer_cell "scan_out_buffer_$chain"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_buffer_${chain}_y"]
  [$buffer findITerm Y] connect $net
  $scan_out connect $net
  set source [dict get $tree_source [lindex $segment 0 0]]
  puts $report [format "chain %2d  %-8s %5d flops  %d lockups  first %s  last %s" $chain $source [llength $segment] $chain_lockups \
    [lindex $segment 0 3] [lindex $segment end 3]]
}
close $report
set lengths [lmap segment $segments {llength $segment}]
puts "Scan chains: $scan_chains stitched, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops each, $lockups lockup latches"

# Connect the new cells to the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Write the stitched design
write_db $results/scan.odb
write_def $results/scan.def

# Clock trees

source flow/settings.tcl
source flow/load_corners.tcl
source flow/stage_report.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

read_corners
read_db $results/place.odb
read_sdc $func_sdc
read_wire_models
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires as M5
# The platform's clock estimate is 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set clock_buffer BUFx12_ASAP7_75t_SL
set core_latency_limit $core_insertion_limit
set divided_latency_limit $divided_insertion_limit

# Return the centre of an instance in microns
proc instance_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Return a cell's fastest twin, the largest drive up to x4 in SLVT
proc fastest_twin {master} {
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master -> family]} {
    return $master
  }
  foreach drive {4 3 2 1} {
    set twin ${family}x${drive}_ASAP7_75t_SL
    if {[llength [get_lib_cells -quiet */$twin]] > 0} {
      return $twin
    }
  }
  return $master
}

# Find the divided clocks and their clock gates
set core_clock [get_clocks clk_core]
set divided_clocks {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    lappend divided_clocks $clock
  }
}
set divided_roots [lmap clock $divided_clocks {get_property $clock sources}]
set divider_gates [get_cells -of_objects $divided_roots]
puts "Divided clocks: [lmap clock $divided_clocks {get_name $clock}] at [lmap pin $divided_roots {get_full_name $pin}]"

# Keep the scan enable tree as built
# Its nets hold constants in both modes, so the setup repair below saw no
# path through its cells and sized them down to BUFx2, BUFx8 and BUFx10.
# The scan enable pins then came within 13 ps of the 320 ps slew limit in
# release 1.1, and passed it by 7 ps once the pick tree changed.
set_dont_touch [get_cells scan_enable_*]

# Speed up the divider gates
# Every picosecond in a divider gate is latency that its divided tree
# cannot win back, so each gate gets its strongest SLVT twin.
foreach gate $divider_gates {
  set master [get_property $gate ref_name]
  set twin [fastest_twin $master]
  if {$twin ne $master} {
    replace_cell [get_full_name $gate] $twin
    puts "Divider gate [get_full_name $gate]: $master to $twin"
  }
}

# Take the SRAM clock gates off the clock nets
# Each SRAM is clocked through a gate of its own. The tree builder puts
# macros on a tree of their own, which here clocked them well before their
# registers, so the gates are hung on the register tree after it is built.
set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"] {
    set clock_name [get_name [lindex [get_property $pin clocks] 0]]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set gate [get_cells -quiet -of_objects $driver]
    if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} {
      puts "Error: SRAM clock pin [get_full_name $pin] has no clock gate of its own"
      exit 1
    }
    set gate_name [get_full_name $gate]
    lappend macro_clocks [list [get_full_name $pin] $clock_name $gate_name]
    lappend macro_gates $gate_name
    [$block findITerm $gate_name/CLK] disconnect
  }
}
puts "SRAM clock gates taken off their trees: [llength $macro_clocks]"

# Split the clk_core root
# The divider gates get an early tap of their own at the root, so that the
# divided trees have room under their limit, and every other load, the
# divider counter included, hangs on a trunk buffer. The counter only opens
# the gates a cycle ahead, so it keeps the skew of the other registers. The root net is kept from the
# tree builder, so it cannot hang the tap under a leaf.
set root_net [get_nets -of_objects [get_ports clk_core]]
set divider_cells $divider_gates
set test_mux_pins [get_pins -quiet u_clock_gen.u_mux_*.u_ao/B1]
set divider_pins {}
set trunk_pins {}
foreach pin [get_pins -of_objects $root_net -filter "direction==input"] {
  if {[get_cells -of_objects $pin] in $divider_cells} {
    lappend divider_pins $pin
  } elseif {$pin ni $test_mux_pins} {
    lappend trunk_pins $pin
  }
}
set divider_x 0.0
set divider_y 0.0
foreach cell $divider_cells {
  lassign [instance_centre [$block findInst [get_full_name $cell]]] x y
  set divider_x [expr {$divider_x + $x / [llength $divider_cells]}]
  set divider_y [expr {$divider_y + $y / [llength $divider_cells]}]
}
insert_buffer -net [get_full_name $root_net] -load_pins $divider_pins -buffer_cell $clock_buffer \
  -buffer_name clk_core_early_buf -net_name clk_core_early -location [list $divider_x $divider_y]
insert_buffer -net [get_full_name $root_net] -load_pins $trunk_pins -buffer_cell $clock_buffer \
  -buffer_name clk_core_trunk_buf -net_name clk_core_trunk -location [list $divider_x $divider_y]
set early_buffer [get_cells clk_core_early_buf*]
set trunk_buffer [get_cells clk_core_trunk_buf*]
set trunk_net [get_nets -of_objects [get_pins -of_objects $trunk_buffer -filter "direction==output"]]
set_dont_touch $root_net
set_dont_touch $early_buffer
set_dont_touch [get_nets -of_objects [get_pins -of_objects $early_buffer -filter "direction==output"]]
set_dont_touch $trunk_buffer
detailed_placement
puts "Early tap: [llength $divider_pins] divider clock pins, trunk: [llength $trunk_pins] loads"

# Build the trees
# The divider gates stay as sized, and the tree builder starts below them.
set_dont_touch $divider_gates
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}$tree_options
set divider_gate_names [lmap gate $divider_gates {get_full_name $gate}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return whether a clock buffer sits behind a gate other than a divider gate
proc behind_clock_gate {cell} {
  global divider_gate_names
  while 1 {
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
    if {$driver eq ""} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if {[get_full_name $cell] in $divider_gate_names} {
      return 0
    }
    set lib_cell [lindex [get_lib_cells -of_objects $cell] 0]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      return 1
    }
  }
}

# Return the leaf buffers of a clock's ungated register tree
# An SRAM hung behind a register group's clock gate would be clocked only
# when that group is written.
proc leaf_buffers {clock_name} {
  set leaves {}
  foreach pin [clock_sinks [get_clocks $clock_name]] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      if {[get_property [lindex [get_lib_cells -of_objects $cell] 0] is_buffer] && $cell ni $leaves
          && ![behind_clock_gate $cell]} {
        lappend leaves $cell
      }
    }
  }
  return $leaves
}

# Hang each SRAM gate on the register tree
# The gate moves beside its SRAM's clock pin, takes its fastest twin and is
# fed from the input net of the nearest leaf, so the SRAM is clocked about
# when that leaf's registers are. The gate drives the pin itself: each
# picosecond behind the gate puts the gate's own clock earlier against the
# registers that launch its enable, some of them on clk_pkt.
set leaves_by_clock [dict create]
set macro_buffers {}
foreach entry $macro_clocks {
  lassign $entry pin_name clock_name gate_name
  if {![dict exists $leaves_by_clock $clock_name]} {
    dict set leaves_by_clock $clock_name [leaf_buffers $clock_name]
  }
  set iterm [$block findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set gate_inst [$block findInst $gate_name]
  $gate_inst setLocation $pin_x $pin_y
  set pin_x [expr {double($pin_x) / $dbu}]
  set pin_y [expr {double($pin_y) / $dbu}]
  set nearest ""
  set nearest_distance 1e9
  foreach leaf [dict get $leaves_by_clock $clock_name] {
    lassign [instance_centre [$block findInst [get_full_name $leaf]]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set leaf_input [get_pins -of_objects $nearest -filter "direction==input"]
  set feed_net [$block findNet [get_full_name [get_nets -of_objects $leaf_input]]]
  [$block findITerm $gate_name/CLK] connect $feed_net
  set master [get_property [get_cells $gate_name] ref_name]
  if {[fastest_twin $master] ne $master} {
    replace_cell $gate_name [fastest_twin $master]
  }
  lappend macro_buffers [list $pin_name $clock_name $gate_name]
  puts [format "SRAM %s on %s beside %s (%.0f um away)" [lindex [split $pin_name /] 0] $clock_name [get_full_name $nearest] $nearest_distance]
}
detailed_placement
estimate_parasitics -placement

# Align each SRAM with its registers
# An SRAM far from every leaf of its clock arrives late by its long wire, so
# its gate is fed one level nearer the root. One that arrives early gets a
# buffer in front of its gate rather than its pin, so that the gate's own
# clock, which the enable's launching registers see, stays as late as the
# SRAM allows. Staging and context SRAMs are aimed 30 ps ahead of their
# registers' mean, because their inputs ask 55 ps of hold and 8 ps of
# uncertainty against a flop's 40 ps clock to output, and their read data
# keep hundreds of picoseconds of setup; 40 ps took a staging SRAM 81 ps
# from the latest register in shift. Ring SRAMs are aimed at the mean,
# since their read data cross to clk_pkt, and may read 30 ps late here
# before their gate is fed higher. Their clock wires run up to 130 um to the
# north row and are routed on M6 and M7 under the clock's non-default rule.
# At 60 ps the derivative's ring SRAMs read 36 to 47 ps late here, stayed on
# their leaves, and were the latest sinks of clk_core at sign-off, 42 ps
# after the registers' mean and 79 ps after the packetizer's capture
# registers. Each level higher puts the gate about 40 ps further ahead of
# the clk_pkt registers that launch its enable; fed two levels up, ring
# SRAM 6's gate stood 99 ps ahead of them.
set macro_tolerance 15.0
set macro_leads [dict create $ring_master 0.0 $staging_master 30.0 $context_master 30.0]
set macro_late_tolerance [dict create $ring_master 30.0 $staging_master 15.0 $context_master 15.0]
foreach entry $macro_buffers {
  lassign $entry pin_name clock_name gate_name
  set master [get_property [get_cells -of_objects [get_pins $pin_name]] ref_name]
  set target [expr {[lindex [spread [sink_arrivals [get_clocks $clock_name]]] 1] - [dict get $macro_leads $master]}]
  set delayed 0
  for {set step 0} {$step < 4} {incr step} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set instance_name [lindex [split $pin_name /] 0]
    if {$arrival < $target - $macro_tolerance} {
      lassign [instance_centre [$block findInst $gate_name]] x y
      insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $gate_name/CLK]]] -load_pins [get_pins $gate_name/CLK] \
        -buffer_cell $clock_buffer -buffer_name clkbuf_macro -net_name clk_macro -location [list $x $y]
      detailed_placement
      estimate_parasitics -placement
      set delayed 1
      puts [format "SRAM %s was %.1f ps against %.1f, one buffer added in front of its gate" $instance_name $arrival $target]
      continue
    }
    if {$arrival < $target + [dict get $macro_late_tolerance $master] || $delayed} break
    set buffer_input [get_pins $gate_name/CLK]
    set parent [get_pins -quiet -of_objects [get_nets -of_objects $buffer_input] -filter "direction==output"]
    if {[llength $parent] == 0 || ![get_property [lindex [get_lib_cells -of_objects [get_cells -of_objects $parent]] 0] is_buffer]} break
    set parent_input [get_pins -of_objects [get_cells -of_objects $parent] -filter "direction==input"]
    set upper_net [$block findNet [get_full_name [get_nets -of_objects $parent_input]]]
    if {[$upper_net isDoNotTouch]} break
    set input_iterm [$block findITerm $gate_name/CLK]
    $input_iterm disconnect
    $input_iterm connect $upper_net
    estimate_parasitics -placement
    puts [format "SRAM %s was %.1f ps against %.1f, fed one level up" $instance_name $arrival $target]
  }
}

# Return the register clock pins that a clock gate drives through buffers
proc gate_sinks {gate} {
  set sinks {}
  set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set lib_cell [lindex [get_lib_cells -of_objects $cell] 0]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } elseif {[get_property $load is_register_clock]} {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# Return whether a clock gate's enable is launched by another clock
proc enable_crosses {gate} {
  set own [get_name [lindex [get_property [get_pins [get_full_name $gate]/CLK] clocks] 0]]
  foreach path [find_timing_paths -through [get_pins [get_full_name $gate]/ENA] -path_delay max \
      -group_path_count 100 -endpoint_path_count 100] {
    set clock [get_property $path startpoint_clock]
    if {$clock ne "" && [get_name $clock] ne $own} {
      return 1
    }
  }
  return 0
}

# Even out the clock-gate branches
# The tree builder balances gated branches only coarsely, and the banks
# behind the scheduler's gates spread the core tree by most of its skew. A
# branch whose registers arrive well before its aim gets a buffer behind its
# gate, and a late one gets its gate's fastest twin. A gate whose enable is
# launched by another clock is aimed at the 90th percentile of its tree and
# takes its buffers in front of it, since its own clock pin stands levels
# above its registers and must stay within the skew limit of the enable's
# launching registers: behind the gate, two buffers had put the ingress
# spill gate 96 ps ahead of its enable's clk_pkt register. The others are
# aimed at the median: the program banks behind them launch the pick tree's
# first level, the worst setup path, and aimed at the 90th percentile they
# took about 70 more buffers and 150 more hold cells. Late gates are not fed
# higher up, since that loads the upper nets and slows the rest. The SRAM
# gates are aligned above.
set gate_tolerance 10.0
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate [get_cells [$inst getName]]
    if {$gate ni $divider_gates && [get_full_name $gate] ni $macro_gates} {
      lappend clock_gates $gate
    }
  }
}
set crossing_gates [lmap gate $clock_gates {expr {[enable_crosses $gate] ? [get_full_name $gate] : [continue]}}]
puts "Gate alignment: [llength $crossing_gates] of [llength $clock_gates] gates take their enable from another clock"
set targets [dict create]
foreach clock [all_clocks] {
  set arrivals [lsort -real [sink_arrivals $clock]]
  if {[llength $arrivals]} {
    dict set targets [get_name $clock] [list [lindex $arrivals [expr {int(0.5 * ([llength $arrivals] - 1))}]] \
      [lindex $arrivals [expr {int(0.9 * ([llength $arrivals] - 1))}]]]
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  set delayed 0
  set sped 0
  foreach gate $clock_gates {
    set sinks [gate_sinks $gate]
    if {[llength $sinks] == 0} continue
    set clock_name [get_name [lindex [get_property [lindex $sinks 0] clocks] 0]]
    set target [lindex [dict get $targets $clock_name] [expr {[get_full_name $gate] in $crossing_gates}]]
    set mean [lindex [spread [lmap pin $sinks {get_property $pin arrival_max_rise}]] 1]
    set master [get_property $gate ref_name]
    if {$mean < $target - $gate_tolerance} {
      lassign [instance_centre [$block findInst [get_full_name $gate]]] x y
      if {[get_full_name $gate] in $crossing_gates} {
        set clock_pin [get_pins [get_full_name $gate]/CLK]
        insert_buffer -net [get_full_name [get_nets -of_objects $clock_pin]] -load_pins $clock_pin -buffer_cell $clock_buffer \
          -buffer_name clkbuf_gate -net_name clk_gate -location [list $x $y]
      } else {
        set output_net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]]
        insert_buffer -net [get_full_name $output_net] -buffer_cell $clock_buffer \
          -buffer_name clkbuf_gate -net_name clk_gate -location [list $x $y]
      }
      incr delayed
    } elseif {$mean > $target + $gate_tolerance && [fastest_twin $master] ne $master} {
      replace_cell [get_full_name $gate] [fastest_twin $master]
      incr sped
    }
  }
  puts "Gate alignment $pass: $delayed early branches delayed, $sped late gates sped up"
  if {$delayed + $sped == 0} break
  detailed_placement
  estimate_parasitics -placement
}

# Clock the winner's registers later
# The pick tree's second cycle ends at these registers, whose own paths
# keep hundreds of picoseconds, so each leaf net that clocks some of them
# gets one more buffer in front of their clock pins.
set late_pins [get_pins -of_objects [get_cells $late_registers] -filter "is_register_clock==1"]
set late_nets [lsort -unique [lmap pin $late_pins {get_full_name [get_nets -of_objects $pin]}]]
set late_before [lindex [spread [lmap pin $late_pins {get_property $pin arrival_max_rise}]] 1]
foreach net_name $late_nets {
  set pins [lmap pin $late_pins {expr {[get_full_name [get_nets -of_objects $pin]] eq $net_name ? $pin : [continue]}}]
  set centres [lmap pin $pins {instance_centre [$block findInst [get_full_name [get_cells -of_objects $pin]]]}]
  set x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
  set y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
  insert_buffer -net $net_name -load_pins $pins -buffer_cell $clock_buffer -buffer_name clkbuf_late \
    -net_name clk_late -location [list $x $y]
}
detailed_placement
estimate_parasitics -placement
set late_after [lindex [spread [lmap pin $late_pins {get_property $pin arrival_max_rise}]] 1]
puts [format "Late registers: %d clock pins on %d leaf nets, mean arrival %.1f ps before and %.1f ps after" \
  [llength $late_pins] [llength $late_nets] $late_before $late_after]

# Buffer every register group that hangs straight on a gate or port
# The tree builder can leave a clock of ten registers or fewer with no tree,
# which the clock checks of sign-off reject. The SRAMs hang on their own
# gates on purpose.
set macro_names [lmap entry $macro_clocks {lindex [split [lindex $entry 0] /] 0}]
set bare_nets {}
foreach clock [all_clocks] {
  foreach pin [clock_sinks $clock] {
    set net [get_nets -of_objects $pin]
    if {$net in $bare_nets || [get_full_name [get_cells -of_objects $pin]] in $macro_names} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] == 0} {
      lappend bare_nets $net
      continue
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {![get_property [lindex [get_lib_cells -of_objects $cell] 0] is_buffer]} {
      lappend bare_nets $net
    }
  }
}
foreach net $bare_nets {
  set name [get_full_name $net]
  insert_buffer -net $name -buffer_cell $clock_buffer -buffer_name clkbuf_bare -net_name ${name}_tree
  puts "Bare clock net $name buffered"
}
detailed_placement
estimate_parasitics -placement

# Restitch the scan chains by clock leaf
# Stitched by place before the trees existed, two thirds of the chain links
# joined flops on different leaves, and their skew took about 4,100 hold
# buffers on the scan inputs. Flops of one leaf now follow each other.
source flow/clock_trace.tcl
source flow/scan_order.tcl
order_scan_chains $scan_chains $results/reports/scan_chains.txt
estimate_parasitics -placement

report_stage cts_built $results/reports/cts_built.txt
unset_dont_touch [concat $root_net $early_buffer $trunk_buffer $divider_gates]
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $early_buffer -filter "direction==output"]]

# Return the mean arrival of some clock pins, late at the slow corner
proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [lindex [spread $arrivals] 1]
}

# Balance the core tree against the divided trees
# The registers on both sides of every core to divided path must arrive
# together. Delay buffers go on the core trunk while the divided side of
# those paths is later and the core limit allows, then on a divided root
# while that tree's side is the earlier one.
set core_side {}
set divided_side {}
foreach clock $divided_clocks {
  lassign [crossing_sinks $core_clock $clock] launch capture
  lassign [crossing_sinks $clock $core_clock] back_launch back_capture
  set core_side [lsort -unique [concat $core_side $launch $back_capture]]
  dict set divided_side [get_name $clock] [lsort -unique [concat $capture $back_launch]]
}
set all_divided [lsort -unique [concat {*}[dict values $divided_side]]]
puts "Crossing registers: [llength $core_side] on clk_core, [llength $all_divided] on the divided clocks"
set delay_step 30.0
for {set round 0} {$round < 12} {incr round} {
  set core_mean [mean_arrival $core_side]
  set core_most [lindex [spread [sink_arrivals $core_clock]] 2]
  set divided_mean [mean_arrival $all_divided]
  puts [format "Balance %d: clk_core side %.1f (tree max %.1f), divided side %.1f" $round $core_mean $core_most $divided_mean]
  if {$divided_mean - $core_mean < $delay_step / 2 || $core_most + $delay_step > $core_latency_limit} break
  set driver [get_pins -of_objects $trunk_net -filter "direction==output"]
  lassign [instance_centre [$block findInst [get_full_name [get_cells -of_objects $driver]]]] x y
  insert_buffer -net [get_full_name $trunk_net] -buffer_cell $clock_buffer \
    -buffer_name clk_core_delay_buf -net_name clk_core_delay -location [list $x $y]
  set trunk_net [get_nets -of_objects [get_pins -of_objects [lindex [get_cells clk_core_delay_buf*] end] -filter "direction==output"]]
  detailed_placement
  estimate_parasitics -placement
  set delay_step [expr {max([mean_arrival $core_side] - $core_mean, 5.0)}]
}
foreach clock $divided_clocks root $divided_roots {
  set name [get_name $clock]
  for {set round 0} {$round < 6} {incr round} {
    set core_mean [mean_arrival $core_side]
    set own_mean [mean_arrival [dict get $divided_side $name]]
    if {$own_mean > $core_mean - 15.0} break
    set net [get_nets -of_objects $root]
    lassign [instance_centre [$block findInst [get_full_name [get_cells -of_objects $root]]]] x y
    insert_buffer -net [get_full_name $net] -buffer_cell $clock_buffer \
      -buffer_name ${name}_delay_buf -net_name ${name}_delay -location [list $x $y]
    detailed_placement
    estimate_parasitics -placement
    puts [format "Balance %s: side %.1f against clk_core side %.1f, one delay buffer added" $name $own_mean $core_mean]
  }
}

# Balance the stc tree for scan shift
# In shift the stc registers take clk_core through the test mux, straight
# from the root, and must arrive with the clk_core registers. Their shift
# arrival is their clk_stc arrival moved by the difference between the
# mux's two clock inputs. Delay buffers go behind the mux until it is close
# enough. clk_stc has no insertion limit of its own.
set stc_mux [get_cells u_clock_gen.u_mux_stc.u_ao]
set stc_output [get_pins -of_objects $stc_mux -filter "direction==output"]
set mux_offset [expr {[get_property [get_pins u_clock_gen.u_mux_stc.u_ao/B1] arrival_max_rise]
  - [get_property [get_pins u_clock_gen.u_mux_stc.u_ao/A1] arrival_max_rise]}]
for {set round 0} {$round < 6} {incr round} {
  set core_mean [lindex [spread [sink_arrivals $core_clock]] 1]
  set stc_shift_mean [expr {[lindex [spread [sink_arrivals [get_clocks clk_stc]]] 1] + $mux_offset}]
  if {$stc_shift_mean > $core_mean - 15.0} break
  lassign [instance_centre [$block findInst [get_full_name $stc_mux]]] x y
  insert_buffer -net [get_full_name [get_nets -of_objects $stc_output]] -buffer_cell $clock_buffer \
    -buffer_name clk_stc_delay_buf -net_name clk_stc_delay -location [list $x $y]
  detailed_placement
  estimate_parasitics -placement
  puts [format "Balance clk_stc: shift side %.1f against clk_core %.1f, one delay buffer added" $stc_shift_mean $core_mean]
}

# Clock a late enable launcher earlier
# A crossing gate's clock pin stands levels above its registers, and the
# ingress gates' registers spread over the die, so the ingress spill gate
# stood 79 ps at sign-off before ring_rd_valid_q, a clk_pkt register placed
# by the ring SRAMs on a late leaf, that launches its enable. The gate's
# registers are already the latest of clk_core and cannot take a later
# gate. A launcher more than 90 ps after its gate here is fed from the
# input net of its leaf. Four launchers moved so at 50 ps loaded the upper
# net of clk_pkt, and its latest registers came 23 ps later. No leaf of
# clk_pkt within 25 um of ring_rd_valid_q was earlier than its own.
#
# One level up is about 45 ps, which can put a launcher before every other
# register of its clock: the block's job_q[21] and job_q[22] moved so stood
# 13 ps before the rest of clk_pkt at sign-off, which set the shift skew to
# 82.1 ps and both crossing figures to 76 ps. A launcher now goes one level
# up only if it stays no earlier than the other registers of its clock;
# otherwise it takes the nearest of the 12 nearest leaves of its clock
# within 40 um that puts it at most 70 ps after its gate, the ECO's aim for
# a gate, and no earlier than them, and else stays on its leaf, where the
# ECO's buffer in front of the gate answers for the lead. Taking the first
# leaf under 90 ps moved job_q[21] 0.9 ps for nothing.
#
# A gate with a launcher left on its leaf takes that buffer anyway, which
# brings its other launchers within reach too, so their moves are undone.
# Moved, they stood up to 10 ps before every register of clk_core once
# routed, and with the buffer in front of the ingress output gate the shift
# tree spread 84.6 ps from the packetizer's job_q[23] to the gate's
# registers in the block's layout at major revision 5.
set launch_lead_limit 90.0
set launch_lead_aim 70.0
set launch_reach 40.0
set moved_launchers {}
set judged_launchers {}

# Return the earliest late arrival at a clock's registers, some pins left out
proc earliest_sink {clock skipped} {
  set arrivals {}
  foreach pin [clock_sinks $clock] {
    if {[get_full_name $pin] in $skipped} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# Move a clock pin to another net and return its new late arrival
proc feed_clock_pin {pin net} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [get_full_name $pin]]
  $iterm disconnect
  $iterm connect $net
  estimate_parasitics -placement
  return [get_property $pin arrival_max_rise]
}

foreach gate_name $crossing_gates {
  set clock_pin [get_pins $gate_name/CLK]
  set own [get_name [lindex [get_property $clock_pin clocks] 0]]
  set gate_moves {}
  set gate_left 0
  foreach path [find_timing_paths -through [get_pins $gate_name/ENA] -path_delay max \
      -group_path_count 100 -endpoint_path_count 100] {
    set clock [get_property $path startpoint_clock]
    set start [end_clock_pin [get_property $path startpoint]]
    if {$clock eq "" || [get_name $clock] eq $own || $start eq "" || [get_full_name $start] in $judged_launchers} continue
    set gate_arrival [get_property $clock_pin arrival_max_rise]
    set lead [expr {[get_property $start arrival_max_rise] - $gate_arrival}]
    if {$lead <= $launch_lead_limit} continue
    lappend judged_launchers [get_full_name $start]
    set leaf [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $start] -filter "direction==output"]]
    if {[llength $leaf] == 0 || ![get_property [lindex [get_lib_cells -of_objects $leaf] 0] is_buffer]} continue
    set leaf_net [$block findNet [get_full_name [get_nets -of_objects $start]]]
    set floor [earliest_sink $clock [concat [list [get_full_name $start]] $moved_launchers]]
    set candidates {}
    set upper_net [$block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction==input"]]]]
    if {![$upper_net isDoNotTouch]} {
      lappend candidates [list $upper_net "one level up"]
    }
    lassign [instance_centre [$block findInst [get_full_name [get_cells -of_objects $start]]]] x y
    set nearby {}
    foreach other [leaf_buffers [get_name $clock]] {
      if {[get_full_name $other] eq [get_full_name $leaf]} continue
      lassign [instance_centre [$block findInst [get_full_name $other]]] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance <= $launch_reach} {
        lappend nearby [list $distance [get_full_name $other]]
      }
    }
    foreach entry [lrange [lsort -real -index 0 $nearby] 0 11] {
      lassign $entry distance other
      set net [$block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $other] -filter "direction==output"]]]]
      if {[$net isDoNotTouch]} continue
      lappend candidates [list $net [format "leaf %s at %.1f um" $other $distance]]
    }
    set placed ""
    foreach candidate $candidates {
      lassign $candidate net what
      set arrival [feed_clock_pin $start $net]
      set new_lead [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]
      if {$new_lead <= $launch_lead_aim && $arrival >= $floor} {
        set placed $what
        break
      }
    }
    if {$placed eq ""} {
      feed_clock_pin $start $leaf_net
      puts [format "Launcher %s stood %.1f ps after %s; no net within reach put it under %.0f ps and no earlier than its clock's first register at %.1f ps, left on its leaf" \
        [get_full_name $start] $lead $gate_name $launch_lead_aim $floor]
      set gate_left 1
      continue
    }
    lappend moved_launchers [get_full_name $start]
    lappend gate_moves [list $start $leaf_net]
    puts [format "Launcher %s stood %.1f ps after %s, fed from %s, now %.1f ps after it and %.1f ps after its clock's first register" \
      [get_full_name $start] $lead $gate_name $placed [expr {[get_property $start arrival_max_rise] - [get_property $clock_pin arrival_max_rise]}] \
      [expr {[get_property $start arrival_max_rise] - $floor}]]
  }

  # Undo the moves of a gate that keeps a late launcher
  if {$gate_left} {
    foreach move $gate_moves {
      lassign $move start leaf_net
      feed_clock_pin $start $leaf_net
      set moved_launchers [lsearch -all -inline -not -exact $moved_launchers [get_full_name $start]]
      puts [format "Launcher %s back on its leaf, %.1f ps after %s, since the gate keeps a late launcher" \
        [get_full_name $start] [expr {[get_property $start arrival_max_rise] - [get_property $clock_pin arrival_max_rise]}] $gate_name]
    }
  }
}

report_stage cts_tree $results/reports/cts_tree.txt

# Check insertion against the limits
# The limits bind the latest register of each tree, late at the slow corner.
set core_most [lindex [spread [sink_arrivals $core_clock]] 2]
puts [format "Insertion: clk_core %.1f ps (limit %.0f)" $core_most $core_latency_limit]
foreach clock $divided_clocks {
  set most [lindex [spread [sink_arrivals $clock]] 2]
  puts [format "Insertion: %s %.1f ps (limit %.0f)" [get_name $clock] $most $divided_latency_limit]
  if {$most > $divided_latency_limit} {
    puts "Warning: [get_name $clock] is over its insertion limit"
  }
}
if {$core_most > $core_latency_limit} {
  puts "Warning: clk_core is over its insertion limit"
}

# Time against the built trees
# Both SDCs are read once the tree exists, so that port budgets follow the
# registers' mean arrival.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Repair setup
# Hold waits for the global routes, whose wires are nearer the final ones.
# Repaired here on placement estimates, it took about 340 buffers more.
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# Report the trees and slack
report_stage cts $results/reports/cts.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $results/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $results/reports/cts_hold.rpt

write_db $results/cts.odb
write_def $results/cts.def

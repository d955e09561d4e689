# Timing ECO

source flow/settings.tcl
source flow/load_corners.tcl
source flow/stage_report.tcl
source flow/scan_enable_tree.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

# Read the starting database
# The routed design is the default. FLOW_ECO_FROM can name another, such as
# the final database that sign-off judged.
set start_db [expr {[info exists ::env(FLOW_ECO_FROM)] ? $::env(FLOW_ECO_FROM) : "$results/route.odb"}]
read_corners
read_db $start_db
set ::clock_tree_built 1
read_modes
read_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time the routed design
# Sign-off's parasitics are read where FLOW_ECO_SPEF names them, since the
# last misses are the ones that sign-off sees. Otherwise the design's own
# extraction serves.
if {[info exists ::env(FLOW_ECO_SPEF)]} {
  set start_spef $::env(FLOW_ECO_SPEF)
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set start_spef $results/eco_start.spef
  write_spef $start_spef
}
read_spef $start_spef
pick_port_references
puts "ECO: parasitics from $start_spef"
report_stage eco_start $results/reports/eco_start.txt
lift_mode_constants
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/eco_start_limits.txt
restore_mode_constants

# Find SRAMs and crossing gates that stand too far ahead
# The tree stage aims each SRAM and gate on placement estimates, which price
# the long clock wires to the SRAM rows differently from the routed ones,
# and only the routed layout shows where they stand. An SRAM pin that
# arrives more than 65 ps before the latest sink of clk_core, clk_pkt and
# clk_eg, which share one tree in shift, and a gate whose clock pin arrives
# more than 70 ps before a register that launches its enable from another
# clock, take a delay buffer in front of the gate below. Both keep their
# clocks within the skew limit (80 ps) with some margin for the sign-off
# extraction.
set clock_buffer BUFx12_ASAP7_75t_SL
set macro_limit [expr {$clock_skew_limit - 15.0}]
set gate_limit [expr {$clock_skew_limit - 10.0}]
set latest 0.0
foreach name {clk_core clk_pkt clk_eg} {
  set latest [expr {max($latest, [lindex [spread [sink_arrivals [get_clocks $name]]] 2])}]
}
set early_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"]
  set lead [expr {$latest - [get_property $pin arrival_max_rise]}]
  if {$lead > $macro_limit} {
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    lappend early_gates [list [get_full_name $gate] $lead "SRAM [$inst getName]" $macro_limit]
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/CLK]
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} continue
  set own [get_name [lindex $clocks 0]]
  set arrival [get_property $clock_pin arrival_max_rise]
  set lead 0.0
  foreach path [find_timing_paths -through [get_pins [get_full_name [get_cells [$inst getName]]]/ENA] -path_delay max \
      -group_path_count 100 -endpoint_path_count 100] {
    set clock [get_property $path startpoint_clock]
    set start [end_clock_pin [get_property $path startpoint]]
    if {$clock ne "" && [get_name $clock] ne $own && $start ne ""} {
      set lead [expr {max($lead, [get_property $start arrival_max_rise] - $arrival)}]
    }
  }
  if {$lead > $gate_limit} {
    lappend early_gates [list [get_full_name [get_cells [$inst getName]]] $lead "gate" $gate_limit]
  }
}
puts "ECO: [llength $early_gates] SRAM and crossing gates stand too far ahead of their clocks"

# Set the hold margins
# Hold keeps a margin of 10 ps, so that sign-off reads at least 5 ps, the
# base that a metal-only change needs. Sign-off read the register ends 1 to
# 2 ps below this stage's final timing: at a margin of 5 ps the
# derivative's scan input u_pick_tree.group_select_q[36] came out at
# +5.1 ps here and +3.4 ps in sign-off. At 8 ps the block's scan input
# u_pcr.dividend_q[44]/SI, from u_config.offset_hold_q[50], came out at
# +8.1 ps here and +4.8 ps in sign-off. The SRAM checks rest on
# typical-only views, derated by 10%, and sign-off read a ring SRAM data
# pin up to 10.6 ps below this stage's figure (+3.8 ps against +14.4 ps in
# the derivative's run fresh-2), so SRAM inputs keep 17 ps.
set hold_margin 10
set sram_hold_margin 17
set sram_hold_cell HB1xp67_ASAP7_75t_R

# Return the SRAM inputs short of a hold margin
proc sram_inputs_short {margin} {
  set short {}
  foreach inst [get_cells -quiet -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $margin} {
        lappend short $pin
      }
    }
  }
  return $short
}

# Repair in up to two rounds
# The repair times new cells and rerouted nets on estimated wires, and once
# routed they came out lower: a staging SRAM data pin left alone at 12 ps
# read +3.9 ps after routing and +2.2 ps in sign-off. A second round
# repairs what the routed and extracted design of the first still leaves
# short. A clean design is written again unchanged, since any repair would
# cost a reroute for nothing.
for {set round 1} {$round <= 2} {incr round} {

  # Count what is left to fix
  lift_mode_constants
  set limit_misses [limit_misses]
  restore_mode_constants
  set setup_miss [expr {[worst_slack -max] < 0}]
  set hold_miss [expr {[worst_slack -min] < $hold_margin}]
  set sram_short [sram_inputs_short $sram_hold_margin]
  puts "ECO round $round: $limit_misses slew, capacitance or fanout misses, setup [expr {$setup_miss ? "missed" : "met"}], hold [expr {$hold_miss ? "under its margin" : "met"}]"
  puts "ECO round $round: [llength $sram_short] SRAM inputs under their hold margin of $sram_hold_margin ps"
  if {!$limit_misses && !$setup_miss && !$hold_miss && [llength $early_gates] == 0 && [llength $sram_short] == 0} {
    if {$round > 1} {
      break
    }
    puts "ECO: nothing to fix"
    write_db $results/eco.odb
    write_def $results/eco.def
    file copy -force $start_spef $results/eco.spef
    report_stage eco $results/reports/eco.txt
    exit 0
  }

  # Note every cell's master and every net's pin count
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
  }

  # Repair on the extracted wires
  # New and resized cells get estimated wires until the design is routed
  # again. Hold repair takes the delay cells, as at global routing.
  remove_fillers
  global_route -start_incremental
  # An SRAM far beyond its limit takes one buffer for every 20 ps of excess:
  # with one alone, staging SRAM 2, 103.9 ps ahead, stood 80.9 ps before ring
  # SRAM 4 in shift at sign-off. A gate of registers takes one, since a second
  # one in front of the ingress spill gate made its registers the latest of
  # clk_core, 84.4 ps after the packetizer's in shift.
  set buffer_step 20.0
  set excess [dict create]
  foreach entry $early_gates {
    lassign $entry gate_name lead what limit
    set over [expr {[string match SRAM* $what] ? $lead - $limit : 0.0}]
    if {![dict exists $excess $gate_name] || $over > [lindex [dict get $excess $gate_name] 0]} {
      dict set excess $gate_name [list $over $lead $what]
    }
  }
  foreach gate_name [lsort [dict keys $excess]] {
    lassign [dict get $excess $gate_name] over lead what
    set count [expr {max(1, int(ceil($over / $buffer_step)))}]
    set box [[$block findInst $gate_name] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
      set clock_pin [get_pins $gate_name/CLK]
      insert_buffer -net [get_full_name [get_nets -of_objects $clock_pin]] -load_pins $clock_pin -buffer_cell $clock_buffer \
        -buffer_name clkbuf_gate -net_name clk_gate \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
    puts [format "ECO: %s stood %.1f ps ahead, %d buffers added in front of %s" $what $lead $count $gate_name]
  }
  # Split the scan enable leaves that miss the slew limit
  # The tree's cells and nets are kept from the repairs (see the tree
  # stage), so a leaf whose enable pins miss the slew limit once routed is
  # split here: its loads go to two new buffers of the leaf's cell, each at
  # the centre of its half. In the derivative's base-2 run, after the spare
  # groups, nine enable pins under two leaves read 324.9 ps in sign-off
  # against the 320 ps limit, and 328.2 ps here.
  if {$limit_misses} {
    lift_mode_constants
    set limits_report $results/reports/eco_round${round}_limits.txt
    report_check_types -max_slew -violators > $limits_report
    restore_mode_constants
    set slow_leaves [dict create]
    set source [open $limits_report]
    foreach line [split [read $source] "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
      if {$pin eq ""} {
        puts "Error: the limit report names $pin_name, which the design does not hold"
        exit 1
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] == 1 && [string match scan_enable_* [get_full_name [get_cells -of_objects $driver]]]} {
        dict lappend slow_leaves [get_full_name [get_cells -of_objects $driver]] $pin_name
      }
    }
    close $source
    foreach leaf [lsort [dict keys $slow_leaves]] {
      set leaf_cell [get_cells $leaf]
      set net [get_nets -of_objects [get_pins -of_objects $leaf_cell -filter "direction==output"]]
      set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
      set master [get_property $leaf_cell ref_name]
      set stem scan_enable_split_r${round}_[regsub -all {[^A-Za-z0-9]} $leaf _]
      unset_dont_touch $net
      buffer_by_place [get_full_name $net] [expr {($loads + 1) / 2}] $master $stem
      set_dont_touch [get_cells ${stem}_*]
      set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells ${stem}_*] -filter "direction==output"]]
      set_dont_touch $net
      puts [format "ECO: scan enable leaf %s missed the slew limit at %d of its %d pins, split under two %s" \
        $leaf [llength [dict get $slow_leaves $leaf]] $loads $master]
    }
  }
  if {$limit_misses} {
    set limit_margin 15
    lift_mode_constants
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    restore_mode_constants
  }
  if {$setup_miss} {
    repair_timing -setup
  }
  if {$hold_miss || [worst_slack -min] < $hold_margin} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    set_dont_use [get_lib_cells $hold_delay_cells]
  }

  # Delay the SRAM inputs that are still short
  # Each gets one delay cell of its own in front of its pin.
  unset_dont_use [get_lib_cells */$sram_hold_cell]
  foreach pin [sram_inputs_short $sram_hold_margin] {
    set before_slack [get_property $pin slack_min]
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin -buffer_cell $sram_hold_cell \
      -buffer_name sram_hold -net_name sram_hold
    puts [format "ECO: %s had %.1f ps of hold, one %s added" [get_full_name $pin] $before_slack $sram_hold_cell]
  }
  set_dont_use [get_lib_cells */$sram_hold_cell]

  # Legalize only what changed
  # Every untouched cell is locked, so that only new and resized cells move.
  set changed_insts {}
  set locked {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed_insts $inst
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed_insts $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  puts "ECO: $added cells added, [expr {[llength $changed_insts] - $added}] resized"

  # Release the wires of every net at a changed cell
  # The router keeps old wires where they are, and a moved pin under an old
  # wire leaves an open. A net that gained or lost pins, as where a buffer was
  # taken out, is released too.
  set touched [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets to route again"

  # Fill the rows again
  # The fill is placed before routing, as in the routing stage.
  set fill_cells {}
  foreach vt $vt_tags {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${master}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement

  # Route the changes
  if {[catch {global_route -end_incremental -congestion_report_file $results/reports/congestion_eco.rpt} message]} {
    puts "Error: global routing overflows in the ECO, see $results/reports/congestion_eco.rpt"
    puts $message
    exit 1
  }
  detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
  set violations [detailed_route_num_drvs]
  puts "ECO detailed routing: $violations violations"
  check_antennas -report_file $results/reports/eco_antenna.rpt

  # Write the patched design
  write_db $results/eco.odb
  write_def $results/eco.def
  if {$violations > 0} {
    puts "Error: the ECO leaves $violations router violations, see $results/reports/eco_drc.rpt"
    exit 1
  }

  # Time the patched design
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/eco.spef
  read_spef $results/eco.spef
  pick_port_references
  set early_gates {}
}

# Report the patched design
report_stage eco $results/reports/eco.txt
lift_mode_constants
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/eco_limits.txt
restore_mode_constants
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $results/reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $results/reports/eco_hold.rpt

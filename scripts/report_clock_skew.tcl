# Clock insertion and skew, one mode and corner

source flow/settings.tcl
source flow/load_corners.tcl
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set tag "clock report: $mode $corner"
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}
suppress_message STA 1212

# Read the layout and one corner's libraries
# A session holds a single corner, because with several loaded a generated
# clock takes the slow corner's latency up to its gate at the fast corner too.
read_one_corner $corner
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
puts "$tag: [file tail $::env(CLOCK_DEF)] with $::env(CLOCK_SPEF)"

# Apply a test case with known faults
# The case goes in before any arrival is read, because a later change of
# assigned delays crashes the timer's incremental update.
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  puts "$tag: applying $::env(CLOCK_CASE)"
  source $::env(CLOCK_CASE)
}

set figures [open $::env(CLOCK_FIGURES) w]

# Write one row of figures
proc record {args} {
  global figures
  puts $figures [join $args "\t"]
}

# Return the late arrival of a clock pin's rising edge
proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}

# Return the clock input of a register, macro or clock gate
# A clock gate's enable check is captured at the gate's own clock pin.
proc clock_input {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
    if {[get_property $input is_clock]} {
      return $input
    }
  }
  return ""
}

# Return the names of the clocks at a pin
proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Collect the sinks of each clock
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set sinks [dict create]
set unclocked {}
set idle_spares 0
foreach pin [all_registers -clock_pins] {
  set arrival [late_arrival $pin]
  set names [clock_names $pin]
  if {$arrival eq "" || [llength $names] == 0} {
    if {[string match ${spare_prefix}_* [get_full_name $pin]]} {
      incr idle_spares
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  foreach name $names {
    dict lappend sinks $name [list $arrival [get_full_name $pin]]
  }
}
record clocks {*}$clocks
record unclocked [llength $unclocked] {*}[lrange $unclocked 0 9]
puts "$tag: clocks $clocks, [llength [all_registers -clock_pins]] register and macro clock pins, [llength $unclocked] without a clock arrival, $idle_spares idle spare flops with tied clocks"

# Measure insertion and skew of each clock
foreach name $clocks {
  if {![dict exists $sinks $name]} {
    puts "$tag: error: clock $name reaches no register"
    continue
  }
  set ordered [lsort -real -index 0 [dict get $sinks $name]]
  set total 0.0
  foreach entry $ordered {
    set total [expr {$total + [lindex $entry 0]}]
  }
  lassign [lindex $ordered 0] earliest earliest_pin
  lassign [lindex $ordered end] latest latest_pin
  set mean [expr {$total / [llength $ordered]}]
  record insertion $name [llength $ordered] $earliest $mean $latest $earliest_pin $latest_pin
  puts [format "%s: %s has %d sinks, insertion %.1f / %.1f / %.1f ps, skew %.1f ps" \
    $tag $name [llength $ordered] $earliest $mean $latest [expr {$latest - $earliest}]]
}

# Collect the SRAM clock pins of each clock
# The pins are found by master, so that a macro missing from the sinks
# above is still seen.
set macro_pins [dict create]
set macro_unclocked {}
foreach master [list $ring_master $staging_master $context_master] {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name==$master"] {
    set pins [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
    if {[llength $pins] == 0} {
      lappend macro_unclocked [get_full_name $cell]
    }
    foreach pin $pins {
      set arrival [late_arrival $pin]
      set names [clock_names $pin]
      if {$arrival eq "" || [llength $names] == 0} {
        lappend macro_unclocked [get_full_name $pin]
        continue
      }
      foreach name $names {
        dict lappend macro_pins $name [list $arrival [get_full_name $pin]]
      }
    }
  }
}
record macro_unclocked [llength $macro_unclocked] {*}$macro_unclocked
foreach pin $macro_unclocked {
  puts "$tag: error: SRAM clock pin $pin has no clock arrival"
}

# Measure the SRAM clock pins against the registers of their clock
foreach name $clocks {
  if {![dict exists $macro_pins $name]} {
    record macro $name 0
    continue
  }
  set ordered [lsort -real -index 0 [dict get $macro_pins $name]]
  set pin_names [lmap entry $ordered {lindex $entry 1}]
  set arrivals [lmap entry $ordered {lindex $entry 0}]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set registers {}
  if {[dict exists $sinks $name]} {
    foreach entry [dict get $sinks $name] {
      if {[lindex $entry 1] ni $pin_names} {
        lappend registers [lindex $entry 0]
      }
    }
  }
  if {[llength $registers] == 0} {
    puts "$tag: error: clock $name reaches SRAMs but no register"
    record macro $name [llength $ordered] $earliest $mean $latest "" "" "" {*}$pin_names
    continue
  }
  set register_mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  set offset 0.0
  set offset_pin ""
  foreach arrival $arrivals pin $pin_names {
    if {$offset_pin eq "" || abs($arrival - $register_mean) > abs($offset)} {
      set offset [expr {$arrival - $register_mean}]
      set offset_pin $pin
    }
  }
  record macro $name [llength $ordered] $earliest $mean $latest $register_mean $offset $offset_pin {*}$pin_names
  puts [format "%s: %s clocks %d SRAMs at %.1f / %.1f / %.1f ps, up to %+.1f ps from its registers' mean of %.1f ps at %s" \
    $tag $name [llength $ordered] $earliest $mean $latest $offset $register_mean $offset_pin]
}

# Return the kind of a crossing endpoint
proc endpoint_kind {pin} {
  set cell [get_property [get_cells -of_objects $pin] liberty_cell]
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  if {[get_property $pin name] eq "SI"} {
    return scan
  }
  return data
}

# Measure the skew of every crossing group
# Each endpoint of the group is paired with every register of the launch
# clock in its fan-in. Data, scan and clock gate enable ends are kept apart,
# because scan inputs are timed in this mode as well and a clock gate stands
# higher in its tree than the registers.
set groups {}
foreach from $clocks {
  foreach to $clocks {
    if {$from ne $to && "clk_stc" ni [list $from $to]} {
      lappend groups $from $to
    }
  }
}
foreach {from to} $groups {
  set found [dict create]
  foreach kind {data scan gate} {
    dict set found $kind [dict create endpoints 0 pairs 0 least {} most {}]
  }
  set unpaired 0
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set capture_pin [clock_input $endpoint]
    set capture [expr {$capture_pin eq "" ? "" : [late_arrival $capture_pin]}]
    if {$capture eq ""} {
      incr unpaired
      continue
    }
    set kind [endpoint_kind $endpoint]
    set entry [dict get $found $kind]
    set paired 0
    foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
      set launch_pin [clock_input $start]
      if {$launch_pin eq "" || $from ni [clock_names $launch_pin]} continue
      set launch [late_arrival $launch_pin]
      if {$launch eq ""} continue
      set skew [expr {$capture - $launch}]
      set pair [list $skew [get_full_name $launch_pin] [get_full_name $capture_pin]]
      dict incr entry pairs
      incr paired
      if {[dict get $entry least] eq "" || $skew < [lindex [dict get $entry least] 0]} {
        dict set entry least $pair
      }
      if {[dict get $entry most] eq "" || $skew > [lindex [dict get $entry most] 0]} {
        dict set entry most $pair
      }
    }
    if {$paired} {
      dict incr entry endpoints
    } else {
      incr unpaired
    }
    dict set found $kind $entry
  }
  set summary {}
  foreach kind {data scan gate} {
    set entry [dict get $found $kind]
    if {[dict get $entry pairs] == 0} continue
    record crossing $from $to $kind [dict get $entry endpoints] [dict get $entry pairs] \
      {*}[dict get $entry least] {*}[dict get $entry most]
    lappend summary [format "%s %d pairs on %d endpoints, %.1f to %.1f ps" $kind [dict get $entry pairs] \
      [dict get $entry endpoints] [lindex [dict get $entry least] 0] [lindex [dict get $entry most] 0]]
  }
  record unpaired $from $to $unpaired
  puts "$tag: $from to $to: [join [concat $summary [list "$unpaired endpoints without a register pair"]] {; }]"
}

record done
close $figures
puts "$tag: done"

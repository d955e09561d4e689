# Stage timing report

# Return the clock pins of the divider counter, which sits on an early tap
proc divider_clock_pins {} {
  return [get_pins -of_objects [get_cells u_clock_gen.div_count_q*] -filter "is_register_clock==1"]
}

# Return the clock pins of a clock's registers and macros, the divider aside
# A master clock's register list also holds the registers of its generated
# clocks, so each pin is taken by the clocks that reach it.
proc clock_sinks {clock} {
  set name [get_name $clock]
  set tap [divider_clock_pins]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {$pin in $tap} continue
    if {$name in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Return min, mean and max of a list
proc spread {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Return the late arrivals at a clock's sinks
# With several scenes loaded the property is the latest of them all, which
# is the slow corner of the functional mode.
proc sink_arrivals {clock} {
  set property arrival_max_rise
  set arrivals {}
  foreach pin [clock_sinks $clock] {
    set arrival [get_property $pin $property]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

# Return the clock pin of a path end's register or macro
proc end_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  return [lindex [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] 0]
}

# Return the launch and capture clock pins of the paths between two clocks
proc crossing_sinks {from to} {
  set tap [divider_clock_pins]
  set launch {}
  set capture {}
  foreach path [find_timing_paths -from $from -to $to -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [end_clock_pin [get_property $path startpoint]]
    set end [end_clock_pin [get_property $path endpoint]]
    if {$start ne "" && $end ne "" && $start ni $tap && $end ni $tap} {
      lappend launch $start
      lappend capture $end
    }
  }
  return [list [lsort -unique $launch] [lsort -unique $capture]]
}

# Return the worst slack of a clock's paths at one scene
proc clock_slack {clock scene delay} {
  set paths [find_timing_paths -path_group $clock -scene $scene -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Return what a report command prints
proc captured {command} {
  set channel [file tempfile log_file]
  close $channel
  log_begin $log_file
  uplevel 1 $command
  log_end
  set channel [open $log_file]
  set text [read $channel]
  close $channel
  file delete $log_file
  return $text
}

# Return the early and late latency of a clock at one scene, derates included
proc clock_latency {clock scene} {
  set text [captured [list report_clock_latency -clock $clock -scene $scene]]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Print and write the clock and slack table of a stage
# Latency counts from the clk_core or clk_stc port. Early and late are the
# timer's, derates included. The register columns give the late arrival at
# each register at slow, the divider's early tap aside.
proc report_stage {stage file} {
  set lines [list "Stage $stage"]
  lappend lines [format "%-9s %-6s %7s %7s %8s %8s %8s %9s %9s" clock scene early late "reg min" "reg mean" "reg max" setup hold]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set registers [spread [sink_arrivals [get_clocks $clock]]]
    foreach scene {slow fast} {
      set latency [clock_latency [get_clocks $clock] $scene]
      if {[llength $latency] != 2} {
        continue
      }
      lassign $latency early late
      set columns [list - - -]
      if {$scene eq "slow"} {
        set columns [lmap value $registers {format %.1f $value}]
      }
      lappend lines [format "%-9s %-6s %7.1f %7.1f %8s %8s %8s %9s %9s" $clock $scene $early $late {*}$columns \
        [clock_slack $clock $scene max] [clock_slack $clock $scene min]]
    }
  }
  set core [get_clocks clk_core]
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    lassign [crossing_sinks $core $clock] launch capture
    lassign [crossing_sinks $clock $core] back_launch back_capture
    set core_side [lsort -unique [concat $launch $back_capture]]
    set own_side [lsort -unique [concat $capture $back_launch]]
    if {[llength $core_side] == 0 || [llength $own_side] == 0} continue
    lassign [spread [lmap pin $core_side {get_property $pin arrival_max_rise}]] core_min core_mean core_max
    lassign [spread [lmap pin $own_side {get_property $pin arrival_max_rise}]] own_min own_mean own_max
    lappend lines [format "clk_core and %s: %d and %d registers, late arrival %.1f to %.1f and %.1f to %.1f, skew at most %.1f" \
      [get_name $clock] [llength $core_side] [llength $own_side] $core_min $core_max $own_min $own_max \
      [expr {max($core_max, $own_max) - min($core_min, $own_min)}]]
  }
  foreach scene [get_scenes] {
    set name [get_name $scene]
    lappend lines [format "%-10s setup WNS %8.1f TNS %10.1f, hold WNS %8.1f TNS %10.1f" $name \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  set channel [open $file w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }

  # Add the timer's worst skew of each clock, with derates and pessimism removal
  puts $channel "\nWorst setup skew at slow and hold skew at fast, by capturing clock"
  puts $channel [captured {report_clock_skew -setup -scene slow}]
  puts $channel [captured {report_clock_skew -hold -scene fast}]
  close $channel
}

# Clock insertion, skew and slew

source flow/settings.tcl
source flow/load_corners.tcl
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/tsmux"}]
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/clocks"}]
set corners {slow fast}
set skew_limit $clock_skew_limit
set divided_clocks {clk_pkt clk_eg}

# Measure one mode at one corner
# Each corner is timed in a session of its own, because with both loaded
# a divided clock takes the slow corner's latency up to its divider.
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  set mode $::env(CHECK_MODE)
  set def $::env(CHECK_DEF)
  set spef $::env(CHECK_SPEF)
  set slew_limits $::env(CHECK_SLEW_LIMITS)
  set tag "clocks: $mode $corner"
  if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
  }
  suppress_message STA 1212

  # Read the layout and one corner's libraries
  read_one_corner [expr {$corner eq "slow" ? "SS" : "FF"}]
  read_def $def
  set ::clock_tree_built 1
  read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
  set_propagated_clock [all_clocks]

  # Read the parasitics, or estimate them before routing
  if {$spef ne ""} {
    read_spef $spef
    puts "$tag: parasitics from $spef"
  } else {
    source $platform_dir/setRC.tcl
    # Price clock wires as M5, because the tree is routed on M4 to M7 and the
    # platform's own clock estimate has 2.7 times M5's resistance.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "$tag: parasitics estimated from placement"
  }

  # Apply a test case with known faults
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "$tag: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
  }

  # Return the clock pin of a register or macro pin
  # Clock gate enables and other ends without a register give none.
  proc clock_pin_of {pin} {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
    return [lindex [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] 0]
  }

  # Return the late arrival of a clock pin's rising edge
  proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      return ""
    }
    return $arrival
  }

  # Print one figure for the judgement
  proc figure {kind name value limit} {
    global tag
    puts [format "%s: %s %s %.1f ps limit %.1f" $tag $kind $name $value $limit]
  }

  # Skip registers that drive a clock
  # A divider flop whose output is part of the clock network belongs to the
  # tree, not to its sinks.
  set generators {}
  foreach cell [all_registers -cells] {
    foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      if {[get_property $output is_clock]} {
        lappend generators [get_full_name $cell]
        break
      }
    }
  }
  if {[llength $generators]} {
    puts "$tag: registers on the clock network left out of the sinks: [join $generators {, }]"
  }

  # Collect the sinks of each clock
  set sinks [dict create]
  set arrivals [dict create]
  set unclocked 0
  set idle_spares 0
  foreach pin [all_registers -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $generators} continue
    set clocks [get_property $pin clocks]
    set arrival [late_arrival $pin]
    if {[llength $clocks] == 0 || $arrival eq ""} {
      if {[string match ${spare_prefix}_* [get_full_name $pin]]} {
        incr idle_spares
      } else {
        incr unclocked
      }
      continue
    }
    dict set arrivals [get_full_name $pin] $arrival
    foreach clock $clocks {
      dict lappend sinks [get_name $clock] [list [get_full_name $pin] $arrival]
    }
  }
  puts "$tag: [dict size $arrivals] register and macro clock pins, $unclocked without a clock arrival, $idle_spares idle spare flops with tied clocks"

  # Insertion delay and skew of each clock
  if {$mode eq "func"} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {![dict exists $sinks $name]} {
        puts "$tag: error: clock $name reaches no register"
        continue
      }
      set ordered [lsort -real -index 1 [dict get $sinks $name]]
      lassign [lindex $ordered 0] earliest_pin earliest
      lassign [lindex $ordered end] latest_pin latest
      puts [format "%s: %s has %d sinks, %.1f ps at %s to %.1f ps at %s" $tag $name [llength $ordered] \
        $earliest $earliest_pin $latest $latest_pin]
      if {$name eq "clk_core"} {
        figure insertion $name $latest $core_insertion_limit
      } elseif {$name in $divided_clocks} {
        figure insertion $name $latest $divided_insertion_limit
      }
      set early_count 0
      foreach entry $ordered {
        if {[lindex $entry 1] < $latest - $skew_limit} {
          incr early_count
        }
      }
      if {$early_count} {
        puts [format "%s: %s has %d sinks more than %.0f ps before its latest" $tag $name $early_count $skew_limit]
      }
      figure skew $name [expr {$latest - $earliest}] $skew_limit
    }

    # Skew between the registers of every crossing path
    foreach divided $divided_clocks {
      foreach {from to} [list clk_core $divided $divided clk_core] {
        set least 1e9
        set most -1e9
        set pairs 0
        set worst ""
        set endpoints {}
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
          -group_path_count 1000000 -endpoint_path_count 1] {
          lappend endpoints [get_full_name [get_property $path endpoint]]
        }
        set scan_ends 0
        foreach name $endpoints {
          set endpoint [get_pins -quiet $name]
          if {$endpoint eq ""} continue

          # Leave out scan inputs, which only shift mode uses and which it
          # times on clk_core alone
          if {[get_property $endpoint name] eq "SI"} {
            incr scan_ends
            continue
          }
          set capture_pin [clock_pin_of $endpoint]
          if {$capture_pin eq ""} continue
          set capture [get_full_name $capture_pin]
          if {![dict exists $arrivals $capture]} continue
          foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
            if {[get_property $start is_port]} continue
            set launch_pin [clock_pin_of $start]
            if {$launch_pin eq ""} continue
            set launch [get_full_name $launch_pin]
            if {![dict exists $arrivals $launch]} continue
            if {$from ni [lmap clock [get_property $launch_pin clocks] {get_name $clock}]} continue
            set skew [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
            incr pairs
            if {$skew < $least} {
              set least $skew
            }
            if {$skew > $most} {
              set most $skew
            }
            if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
              set worst [list $skew $launch $capture]
            }
          }
        }
        if {$pairs == 0} {
          puts "$tag: error: no register pairs from $from to $to"
          continue
        }
        puts [format "%s: %s to %s, %d register pairs on %d endpoints (%d scan inputs left out), skew %.1f to %.1f ps, worst %.1f ps from %s to %s" \
          $tag $from $to $pairs [llength $endpoints] $scan_ends $least $most {*}$worst]
        figure crossing_skew "$from>$to" [expr {max(abs($least), abs($most))}] $skew_limit
      }
    }
  }

  # Slew at every pin of the clock network
  if {[dict size $slew_limits]} {
    set checked 0
    set worst_slew ""
    foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
      set limit ""
      foreach clock [get_property $pin clocks] {
        foreach key [list [get_name $clock] *] {
          if {[dict exists $slew_limits $key] && ($limit eq "" || [dict get $slew_limits $key] < $limit)} {
            set limit [dict get $slew_limits $key]
          }
        }
      }
      if {$limit eq ""} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      incr checked
      if {$worst_slew eq "" || $slew - $limit > [lindex $worst_slew 0] - [lindex $worst_slew 1]} {
        set worst_slew [list $slew $limit [get_full_name $pin]]
      }
    }
    if {$checked == 0} {
      puts "$tag: error: no clock pin under a slew limit"
    } else {
      puts [format "%s: clock slew at %d pins, worst %.1f ps at %s" $tag $checked [lindex $worst_slew 0] [lindex $worst_slew 2]]
      figure slew [lindex $worst_slew 2] [lindex $worst_slew 0] [lindex $worst_slew 1]
    }
  }
  puts "$tag: done"
  exit 0
}

# Pick the newest layout with a clock tree
# The routed views carry extracted parasitics. The clock tree stage is
# estimated from placement.
file mkdir $out
set def ""
if {[info exists ::env(CHECK_DEF)]} {
  set def $::env(CHECK_DEF)
  set spef_files [list slow [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]]
  dict set spef_files fast [dict get $spef_files slow]
} else {
  foreach {stage slow_spef fast_spef} {final tsmux_slow tsmux_fast route route route cts "" ""} {
    if {[file exists $results/$stage.def]} {
      set def $results/$stage.def
      set spef_files [dict create]
      foreach corner $corners spef [list $slow_spef $fast_spef] {
        dict set spef_files $corner [expr {$spef eq "" ? "" : "$results/$spef.spef"}]
      }
      break
    }
  }
}
if {$def eq ""} {
  puts "FAIL  clocks: no layout with a clock tree ($results/cts.def, route.def or final.def)"
  exit 1
}
foreach file [concat [list $def] [dict values $spef_files]] {
  if {$file ne "" && ![file exists $file]} {
    puts "FAIL  clocks: missing $file"
    exit 1
  }
}
puts "clocks: $def, parasitics [expr {[dict get $spef_files slow] eq "" ? "estimated from placement" : [join [lsort -unique [dict values $spef_files]] {, }]}]"

# Find clock slew limits in the constraints
# Only a set_max_transition with -clock_path binds the clock network. Its
# clocks are read from get_clocks, and any other object list means all.
set slew_modes [dict create]
foreach mode {func shift} sdc [list $func_sdc $shift_sdc] {
  if {![file exists $sdc]} {
    puts "FAIL  clocks: missing $sdc"
    exit 1
  }
  set limits [dict create]
  set channel [open $sdc]
  set text [string map {"\\\n" " "} [read $channel]]
  close $channel
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {![string match "set_max_transition*" $line] || [string first "-clock_path" $line] < 0} continue
    if {![regexp {\s(-?[0-9.]+)(\s|$)} $line -> value]} {
      puts "FAIL  clocks: cannot read the limit of '$line' in $sdc"
      exit 1
    }
    set names [list *]
    if {[regexp {get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> listed]} {
      set names [string trim $listed]
    }
    foreach name $names {
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }
  if {[dict size $limits]} {
    dict set slew_modes $mode $limits
    puts "clocks: $sdc limits clock slew: $limits"
  } else {
    puts "clocks: $sdc sets no set_max_transition -clock_path, so clock slew is not checked in $mode mode"
  }
}

# Run each mode and corner
set figures {}
set sessions_failed {}
set modes [list func]
if {[dict exists $slew_modes shift]} {
  lappend modes shift
}
foreach mode $modes {
  foreach corner $corners {
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_DEF) $def
    set ::env(CHECK_SPEF) [dict get $spef_files $corner]
    set ::env(CHECK_SLEW_LIMITS) [expr {[dict exists $slew_modes $mode] ? [dict get $slew_modes $mode] : {}}]
    set log_path $out/${mode}_$corner.log
    puts "clocks: timing $mode mode at the $corner corner, log in $log_path"
    set log [open $log_path w]
    set channel [open "|[list [info nameofexecutable] -no_init -exit [info script]] 2>@1" r]
    set done 0
    set errors 0
    while {[gets $channel line] >= 0} {
      puts $log $line
      if {[regexp {^clocks: \S+ \S+: (\S+) (\S+) (-?[0-9.]+) ps limit ([0-9.]+)$} $line -> kind name value limit]} {
        lappend figures [list $mode $corner $kind $name $value $limit]
      } elseif {[string match "clocks: $mode $corner: done" $line]} {
        set done 1
      } elseif {[regexp {^clocks: .*error:} $line] || [regexp {^\[ERROR} $line] || [string match "Error*" $line]} {
        incr errors
      }
      if {[string match "clocks: *" $line] || [regexp {^\[ERROR} $line]} {
        puts "  $line"
      }
    }
    set crashed [catch {close $channel}]
    close $log
    if {!$done || $crashed || $errors} {
      lappend sessions_failed "$mode $corner"
      puts "  clocks: the $mode $corner session failed, see $log_path"
    }
  }
}
unset ::env(CHECK_CORNER)

# Judge
set over {}
set worst ""
foreach entry $figures {
  lassign $entry mode corner kind name value limit
  set margin [expr {$limit - $value}]
  if {$margin < 0} {
    lappend over $entry
    puts [format "clocks: over the limit: %s %s %s %s %.1f ps (limit %.0f)" {*}$entry]
  }
  if {$worst eq "" || $margin < [lindex $worst 0]} {
    set worst [list $margin $entry]
  }
}

# Sum up the cross-domain skew
set crossing {}
foreach entry $figures {
  if {[lindex $entry 2] eq "crossing_skew"} {
    lappend crossing [lindex $entry 4]
  }
}

# Expect three insertions, four clock skews and four crossing skews a corner
set expected [expr {[llength $corners] * (3 + 4 + 4)}]
set summary ""
if {[llength $worst]} {
  lassign [lindex $worst 1] mode corner kind name value limit
  set summary [format "worst %s %s %s %s %.1f ps (limit %.0f)" $mode $corner $kind $name $value $limit]
}
if {[llength $crossing]} {
  append summary [format ", cross-domain skew up to %.1f ps (limit %.0f)" [tcl::mathfunc::max {*}$crossing] $skew_limit]
}
if {[llength $sessions_failed]} {
  puts "FAIL  clocks: the [join $sessions_failed { and }] session did not finish[expr {$summary eq "" ? "" : ", $summary"}]"
  exit 1
}
if {[llength [lsearch -all -index 0 $figures func]] < $expected} {
  puts "FAIL  clocks: [llength $figures] figures measured, $expected expected in func mode; $summary"
  exit 1
}
if {[llength $over]} {
  puts "FAIL  clocks: [llength $over] of [llength $figures] figures over their limits, $summary"
  exit 1
}
puts "PASS  clocks: [llength $figures] figures within their limits, $summary"
exit 0

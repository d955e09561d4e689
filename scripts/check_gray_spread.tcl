# Gray count arrival spread

source flow/settings.tcl
source flow/load_corners.tcl
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/tsmux"}]
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/gray_spread"}]
set corners {slow fast}
set spread_limit $gray_spread_limit
set first_stage {u_pcr.u_sync.meta_q*}
set bits 65

# Measure one corner
# Each corner is timed in a session of its own, as sign-off times them.
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  set def $::env(CHECK_DEF)
  set spef $::env(CHECK_SPEF)
  set tag "gray spread: $corner"
  if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
  }
  suppress_message STA 1212

  # Read the layout and one corner's libraries
  read_one_corner [expr {$corner eq "slow" ? "SS" : "FF"}]
  read_def $def
  set ::clock_tree_built $::env(CHECK_TREE)
  read_sdc $func_sdc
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

  # Read the arrival at each first stage
  # The window runs from the earliest early arrival to the latest late
  # arrival, both including the clk_stc latency at the launching flop.
  set stages [get_cells $first_stage]
  puts "$tag: [llength $stages] first synchronizer stages match $first_stage"
  set earliest ""
  set latest ""
  set earliest_late ""
  set count 0
  foreach cell $stages {
    set pin [get_pins -of_objects $cell -filter "name==D"]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {abs($early) > 1e9 || abs($late) > 1e9} {
      puts "$tag: error: no arrival at [get_full_name $pin]"
      continue
    }
    incr count
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
    if {$earliest_late eq "" || $late < $earliest_late} {
      set earliest_late $late
    }
  }
  if {$count != $bits} {
    puts "$tag: error: $count arrivals read, $bits expected"
  } else {
    puts [format "%s: earliest %.1f ps at %s, latest %.1f ps at %s" $tag {*}$earliest {*}$latest]
    puts [format "%s: late arrivals alone spread over %.1f ps" $tag [expr {[lindex $latest 0] - $earliest_late}]]
    puts [format "%s: spread %.1f ps limit %.1f" $tag [expr {[lindex $latest 0] - [lindex $earliest 0]}] $spread_limit]
  }
  puts "$tag: done"
  exit 0
}

# Pick the newest layout
# Before the clock tree the launch flops hang on one unbuffered clock net,
# so the figure is an early estimate.
file mkdir $out
set def ""
set tree 1
if {[info exists ::env(CHECK_DEF)]} {
  set def $::env(CHECK_DEF)
  set spef_files [list slow [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]]
  dict set spef_files fast [dict get $spef_files slow]
} else {
  foreach {stage slow_spef fast_spef} {final tsmux_slow tsmux_fast route route route cts "" "" place "" ""} {
    if {[file exists $results/$stage.def]} {
      set def $results/$stage.def
      set tree [expr {$stage ne "place"}]
      set spef_files [dict create]
      foreach corner $corners spef [list $slow_spef $fast_spef] {
        dict set spef_files $corner [expr {$spef eq "" ? "" : "$results/$spef.spef"}]
      }
      break
    }
  }
}
if {$def eq ""} {
  puts "FAIL  gray spread: no placed layout in $results"
  exit 1
}
foreach file [concat [list $def $func_sdc] [dict values $spef_files]] {
  if {$file ne "" && ![file exists $file]} {
    puts "FAIL  gray spread: missing $file"
    exit 1
  }
}
puts "gray spread: $def[expr {$tree ? "" : ", before the clock tree"}]"

# Run each corner
set spreads [dict create]
set failed {}
foreach corner $corners {
  set ::env(CHECK_CORNER) $corner
  set ::env(CHECK_DEF) $def
  set ::env(CHECK_SPEF) [dict get $spef_files $corner]
  set ::env(CHECK_TREE) $tree
  set log_path $out/$corner.log
  puts "gray spread: timing the $corner corner, log in $log_path"
  set log [open $log_path w]
  set channel [open "|[list [info nameofexecutable] -no_init -exit [info script]] 2>@1" r]
  set done 0
  set errors 0
  while {[gets $channel line] >= 0} {
    puts $log $line
    if {[regexp {^gray spread: \S+: spread (-?[0-9.]+) ps limit} $line -> spread]} {
      dict set spreads $corner $spread
    } elseif {$line eq "gray spread: $corner: done"} {
      set done 1
    } elseif {[regexp {^gray spread: .*error:} $line] || [regexp {^\[ERROR} $line] || [string match "Error*" $line]} {
      incr errors
    }
    if {[string match "gray spread: *" $line] || [regexp {^\[ERROR} $line]} {
      puts "  $line"
    }
  }
  set crashed [catch {close $channel}]
  close $log
  if {!$done || $crashed || $errors || ![dict exists $spreads $corner]} {
    lappend failed $corner
  }
}
unset ::env(CHECK_CORNER)

# Judge
set text [join [lmap {corner spread} $spreads {format "%.1f ps at %s" $spread $corner}] ", "]
if {[llength $failed]} {
  puts "FAIL  gray spread: the [join $failed { and }] session did not measure all $bits bits, see $out"
  exit 1
}
set worst [tcl::mathfunc::max {*}[dict values $spreads]]
if {$worst > $spread_limit} {
  puts [format "FAIL  gray spread: %s (limit %.0f)" $text $spread_limit]
  exit 1
}
puts [format "PASS  gray spread: %s (limit %.0f)" $text $spread_limit]
exit 0

# Timing exception coverage, one mode

source flow/settings.tcl
source flow/load_corners.tcl
set mode $::env(EXCEPTION_MODE)
set corner $::env(EXCEPTION_CORNER)
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set tag "exceptions: $mode"
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}
suppress_message STA 1212

# Commands that change which paths are timed, or how
set counted_commands {set_multicycle_path set_false_path set_max_delay set_min_delay set_case_analysis}
set uncounted_commands {
  set_disable_timing set_clock_groups set_clock_sense set_sense set_logic_zero set_logic_one
  set_logic_dc set_max_time_borrow set_data_check set_clock_gating_check
}
set exception_commands [concat $counted_commands $uncounted_commands]

# List the exceptions of a file in their order
# Each gets its line and the first comment of its paragraph, which names
# its group.
proc list_exceptions {path} {
  global exception_commands
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set found {}
  set label ""
  set paragraph_start 1
  set number 0
  set command_line ""
  set command_start 0
  foreach line $lines {
    incr number
    set trimmed [string trim $line]
    if {$command_line eq ""} {
      set command_start $number
    }
    if {$trimmed eq ""} {
      set paragraph_start 1
      continue
    }
    if {[string index $trimmed 0] eq "#"} {
      if {$paragraph_start} {
        set label [string trim [string range $trimmed 1 end]]
      }
      set paragraph_start 0
      continue
    }
    set paragraph_start 0
    if {[string index $trimmed end] eq "\\"} {
      append command_line [string range $trimmed 0 end-1] " "
      continue
    }
    append command_line $trimmed
    set command [lindex [split $command_line] 0]
    if {$command in $exception_commands} {
      lappend found [list $command $path $command_start $label $command_line]
    }
    set command_line ""
  }
  return $found
}

# Record each exception command as the constraints call it
# The calls come in file order, and are matched to the listed lines by
# command and rank.
set calls {}
foreach command $exception_commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::unrecorded_$command
  proc ::$command {args} [format {
    lappend ::calls [list %1$s $args]
    return [::unrecorded_%1$s {*}$args]
  } $command]
}

# Read the layout, one corner and the mode
read_one_corner $corner
read_def $::env(EXCEPTION_DEF)
set ::clock_tree_built 1
set listed [list_exceptions $sdc]
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(EXCEPTION_SPEF)
puts "$tag: [llength $listed] exceptions listed in $sdc, [llength $calls] calls recorded"

# Apply a test case with a known fault
if {[info exists ::env(EXCEPTION_CASE)] && $::env(EXCEPTION_CASE) ne ""} {
  puts "$tag: applying $::env(EXCEPTION_CASE)"
  set before [llength $calls]
  source $::env(EXCEPTION_CASE)
  foreach entry [list_exceptions $::env(EXCEPTION_CASE)] {
    lappend listed $entry
  }
  puts "$tag: [expr {[llength $calls] - $before}] calls added by the case"
}

set figures [open $::env(EXCEPTION_FIGURES) w]

# Write one row of figures
proc record {args} {
  global figures
  puts $figures [join $args "\t"]
}

# Return the names of a list of objects
proc names {objects} {
  set result {}
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      set name [get_name $object]
    }
    lappend result $name
  }
  return $result
}

# Split the arguments of a path exception
proc parse_path_exception {command arguments} {
  set parsed [dict create flags {} value "" -from {} -to {} -through {}]
  set index 0
  while {$index < [llength $arguments]} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through}} {
      if {[llength [dict get $parsed $word]]} {
        error "$command gives $word twice"
      }
      dict set parsed $word [lindex $arguments [incr index]]
    } elseif {$word in {-setup -hold -start -end -ignore_clock_latency -reset_path}} {
      dict lappend parsed flags $word
    } elseif {[string index $word 0] eq "-"} {
      error "$command has $word, which this count does not follow"
    } elseif {[dict get $parsed value] eq "" && $command ne "set_false_path"} {
      dict set parsed value $word
    } else {
      error "$command has an extra argument $word"
    }
    incr index
  }
  return $parsed
}

# Count the endpoints that a path exception covers
# A false path of one check is counted on the other check, which the same
# paths keep.
proc count_path_exception {command arguments} {
  set parsed [parse_path_exception $command $arguments]
  set flags [dict get $parsed flags]
  switch $command {
    set_multicycle_path {
      set delay [expr {"-hold" in $flags ? "min" : "max"}]
    }
    set_max_delay {
      set delay max
    }
    set_min_delay {
      set delay min
    }
    set_false_path {
      if {"-hold" in $flags} {
        set delay max
      } elseif {"-setup" in $flags} {
        set delay min
      } else {
        error "a false path of both checks leaves no path to count"
      }
    }
  }
  set options [list -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
  foreach key {-from -to -through} {
    if {[llength [dict get $parsed $key]]} {
      lappend options $key [dict get $parsed $key]
    }
  }
  set endpoints [dict create]
  set scan 0
  foreach path [find_timing_paths {*}$options] {
    set endpoint [get_property $path endpoint]
    dict set endpoints [get_full_name $endpoint] 1
    if {![get_property $endpoint is_port] && [get_property $endpoint name] eq "SI"} {
      incr scan
    }
  }
  return [list $delay [dict size $endpoints] $scan]
}

# Count the endpoints that a constant holds
# These are the register, macro and clock gate inputs in the fan-out of the
# port whose value the constant fixes.
proc count_case_analysis {arguments} {
  lassign $arguments value objects
  set held 0
  set pins 0
  foreach pin [get_fanout -from $objects -flat -trace_arcs all] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} continue
    incr pins
    set cell [get_property [get_cells -of_objects $pin] liberty_cell]
    if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
      incr held
    }
  }
  return [list $value $pins $held]
}

# Match the calls to the listed lines
set ranks [dict create]
set failures 0
foreach entry $listed {
  lassign $entry command path line label text
  set line [file tail $path]:$line
  set rank [expr {[dict exists $ranks $command] ? [dict get $ranks $command] : 0}]
  dict set ranks $command [expr {$rank + 1}]
  set matching [lsearch -all -inline -index 0 $calls $command]
  if {$rank >= [llength $matching]} {
    puts "$tag: error: line $line ($command) was not called"
    incr failures
    continue
  }
  set arguments [lindex $matching $rank 1]

  # Count what the exception covers
  if {$command ni $counted_commands} {
    puts "$tag: error: line $line ($command) is not counted by this script"
    record exception $mode $line $label $command "" "" "" "" $text
    incr failures
    continue
  }
  if {[catch {
    if {$command eq "set_case_analysis"} {
      lassign [count_case_analysis $arguments] value pins held
      set ports [names [lindex $arguments 1]]
      record case $mode $line $label $command $value [join $ports " "] $pins $held $text
      puts "$tag: line $line, $label: $command $value on $ports holds $held register, macro and gate inputs ($pins inputs in all)"
      if {$held == 0 && $pins == 0} {
        puts "$tag: error: line $line holds nothing"
        incr failures
      }
    } else {
      lassign [count_path_exception $command $arguments] delay ends scan
      set parsed [parse_path_exception $command $arguments]
      record exception $mode $line $label $command [dict get $parsed value] [join [dict get $parsed flags] " "] \
        $delay $ends $text $scan
      puts "$tag: line $line, $label: $command [dict get $parsed value] [join [dict get $parsed flags]] covers $ends endpoints, $scan of them scan inputs ($delay paths)"
      if {$ends == 0} {
        puts "$tag: error: line $line covers no endpoint"
        incr failures
      }
    }
  } message]} {
    puts "$tag: error: line $line ($command): $message"
    incr failures
  }
}
set extra [expr {[llength $calls] - [llength $listed]}]
if {$extra != 0} {
  puts "$tag: error: $extra exception calls do not match a listed line"
  incr failures
}

# Return a report as text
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

# Read the uncertainty of every clock pair from its worst path
# A path under set_max_delay or set_min_delay is timed against its bound
# and carries no uncertainty.
foreach from [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach to [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set row [list uncertainty $mode $from $to]
    foreach delay {max min} {
      set text [captured {report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -format full_clock_expanded -group_path_count 1}]
      if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+(inter-clock uncertainty|clock uncertainty)} $text -> value source]} {
        lappend row [format %.1f [expr {abs($value)}]] [lindex $source 0]
      } elseif {[regexp {\s(max_delay|min_delay)\n} $text -> bound]} {
        lappend row - $bound
      } elseif {[string match "*No paths*" $text] || [string trim $text] eq ""} {
        lappend row - none
      } else {
        lappend row - unread
        puts "$tag: error: no uncertainty read for $from to $to ($delay)"
        incr failures
      }
    }
    record {*}$row
    puts "$tag: $from to $to, uncertainty setup [lindex $row 4] ([lindex $row 5]), hold [lindex $row 6] ([lindex $row 7])"
  }
}

record failures $failures
record done
close $figures
puts "$tag: done, $failures failures"

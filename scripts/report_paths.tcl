# Path reports, one mode and corner

source flow/settings.tcl
source flow/load_corners.tcl
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set out $::env(PATHS_OUT)
set tag "paths: $mode $corner"
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}
suppress_message STA 1212

# Read the layout and one corner's libraries
# A session holds a single corner, because with several loaded a generated
# clock takes the slow corner's latency up to its gate at the fast corner too.
# Where the sign-off run keeps a mended copy of a kit library, under its own
# folder with the library's path, the session reads that copy. The kit's
# clock gates disable their clock arc while they are held open, as in scan
# shift, and the timer would then lose every path behind an open gate.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set copies {}
foreach lib [corner_libs $corner] {
  set copy $::env(PATHS_LIBERTY)/[string trimleft $lib /]
  if {[file exists $copy]} {
    puts "$tag: the sign-off run's copy of [file tail $lib]"
    lappend copies [file tail $lib]
    set lib $copy
  }
  read_liberty $lib
}
read_def $::env(PATHS_DEF)

# Read the parasitics and the constraints as the sign-off run does
# The port budgets take the register nearest the mean clock arrival as
# their reference, so the parasitics must be in place when the constraints
# are read, or another register is taken (13.5 ps later at the slow corner
# in a trial). The second reading follows the sign-off run, although it
# changed no slack with these constraints.
read_spef $::env(PATHS_SPEF)
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(PATHS_SPEF)
puts "$tag: [file tail $::env(PATHS_DEF)], $::env(PATHS_SPEF), $::env(PATHS_SDC)"
set_cmd_units -time ns

set figures [open $out/figures.tsv w]
set reports [open $out/paths.rpt w]

# Write one row of figures
proc record {args} {
  global figures
  puts $figures [join $args "\t"]
}

# Return a slack in ps
proc ps {end} {
  return [format %.3f [expr {[get_property $end slack] * 1000.0}]]
}

# Return the register, macro pin bus or port bus of a path's start or end
# Bits of one bus count as one, and a register's own suffix from synthesis
# is dropped. The pins of a macro are grouped by bus, those of a register
# by instance.
proc bus_of {pin} {
  global macro_masters
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
  } else {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] in $macro_masters} {
      append name "/[get_property $pin lib_pin_name]"
    }
  }
  regsub {\$_[A-Za-z0-9_]+$} $name "" name
  regsub {\[[0-9]+\]$} $name "" name
  return $name
}

record libraries [llength [corner_libs $corner]] {*}$copies

# Check worst slack and the worst of each path group
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "$tag: error: no $check path"
    exit 1
  }
  record worst $check [ps [lindex $ends 0]]
  puts "$tag: worst $check slack [ps [lindex $ends 0]] ps"
  foreach group [concat $clocks [list "path delay"]] {
    set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    if {[llength $ends]} {
      record group_worst $check $group [ps [lindex $ends 0]]
    }
  }
}

# This corner's check
set check [dict get {SS setup FF hold} $corner]
set side [dict get {setup max hold min} $check]
set count 0

# Return the start of a path as a port, a macro pin or a register
proc start_name {pin} {
  global macro_masters
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macro_masters} {
    return [get_full_name $pin]
  }
  return [get_full_name $cell]
}

# Report one path end in full
proc report {end check group rank} {
  global reports count tag
  incr count
  record path $count $check $group $rank [ps $end] \
    [start_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  puts $reports "#path $count"
  with_output_to_variable text [list sta::report_path_end $end]
  if {![string match "*slack (*" $text]} {
    puts "$tag: error: path $count printed no report"
    exit 1
  }
  puts -nonewline $reports $text
  puts $reports "#end $count"
}

# Set the report format
# The settings stay with the timer, so every later path end is printed alike.
with_output_to_variable unused [list report_checks -path_delay $side -group_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 4]

# Pick the worst paths with distinct end buses and start registers
# The candidates are the worst path of each endpoint, because a search for
# more than one path an endpoint takes minutes at the slow corner.
set candidates [find_timing_paths -path_delay $side -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
set used_ends {}
set used_starts {}
set rank 0
foreach end $candidates {
  set end_bus [bus_of [get_property $end endpoint]]
  set start_bus [bus_of [get_property $end startpoint]]
  if {$end_bus in $used_ends || $start_bus in $used_starts} continue
  lappend used_ends $end_bus
  lappend used_starts $start_bus
  report $end $check worst [incr rank]
  if {$rank == 5} break
}
puts "$tag: $rank worst $check paths picked from [llength $candidates]"

# Groups of paths
# Each group has a name, the reason why it has no path in this mode or
# nothing, and its filters. Its worst path is the worst of all its filters.
set groups {}
foreach {name from to} {
  core_to_pkt clk_core clk_pkt
  core_to_eg clk_core clk_eg
  pkt_to_core clk_pkt clk_core
  eg_to_core clk_eg clk_core
  pkt_to_eg clk_pkt clk_eg
  pkt clk_pkt clk_pkt
  eg clk_eg clk_eg
} {
  set reason ""
  foreach clock [list $to $from] {
    if {$clock ni $clocks} {
      set reason "$clock is not defined in this mode"
    }
  }
  if {$reason ne ""} {
    lappend groups $name $reason {}
  } else {
    lappend groups $name "" [list [list -from [get_clocks $from] -to [get_clocks $to]]]
  }
}
foreach role {ring staging context} master [list $ring_master $staging_master $context_master] {
  set macros [get_cells -quiet -filter "ref_name==$master" *]
  if {[llength $macros] == 0} {
    puts "$tag: error: no $master instance"
    exit 1
  }
  set inputs {}
  foreach pin [get_pins -of_objects $macros -filter "direction==input"] {
    if {![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $macros -filter "direction==output"]
  lappend groups ${role}_inputs "" [list [list -to $inputs]]
  lappend groups ${role}_outputs "" [list [list -through $outputs]]
}
lappend groups ingress "" [list \
  [list -from [get_ports -filter "direction==input" ing_*]] \
  [list -to [get_ports -filter "direction==output" ing_*]]]
lappend groups egress "" [list [list -to [get_ports egr_*]]]
lappend groups div_sync "" [list [list -from [get_ports div_sync]]]
lappend groups gray "" [list [list -from [get_cells u_stc.gray_q*] -to [get_cells u_pcr.u_sync.meta_q*]]]

# Report the worst path of each group
# A search deletes the path ends of the one before, so each filter keeps
# only its slack, and the worst filter is searched again for its report.
foreach {name reason filters} $groups {
  set worst ""
  foreach filter $filters {
    set ends [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      set slack [get_property [lindex $ends 0] slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $filter]
      }
    }
  }
  if {$worst ne ""} {
    set ends [find_timing_paths -path_delay $side {*}[lindex $worst 1] -group_path_count 1 -sort_by_slack]
    report [lindex $ends 0] $check $name 1
  } elseif {$reason ne ""} {
    record none $check $name $reason
  } else {
    record none $check $name "no timed path"
  }
}
puts "$tag: $count paths reported"

record done
close $figures
close $reports
puts "$tag: done"

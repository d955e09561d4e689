# Corner libraries

# Read the technology, the cells and both timing corners
# Slow is the setup corner and fast the hold corner. Macros come last in
# each list, as settings.tcl orders them.
proc read_corners {} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# Read the technology, the cells and one corner's libraries (SS, TT or FF)
# A session that times the divided clocks holds one corner, because with
# several loaded they take the slow corner's latency up to their gates at
# the fast corner too.
proc read_one_corner {corner} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# Read the layer resistance and capacitance for estimates
proc read_wire_models {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Read the functional and scan shift constraints as two modes
# Each mode is timed at both corners. Shift has only clk_core, through the
# open divider gates and the stc test mux, and its hold paths are the scan
# chains.
proc read_modes {} {
  global func_sdc shift_sdc slow_libs fast_libs
  read_sdc -mode func $func_sdc
  set_propagated_clock [all_clocks]
  if {"shift_slow" ni [lmap scene [get_scenes] {get_name $scene}]} {
    read_sdc -mode shift $shift_sdc
    define_scene shift_slow -mode shift -liberty $slow_libs
    define_scene shift_fast -mode shift -liberty $fast_libs
  } else {
    read_sdc -mode shift $shift_sdc
  }
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# Lift the test ports' case analysis in both modes
# The timer gives no slew to a net that case analysis holds constant, so
# the scan_en and test_mode trees would escape the limit checks and their
# repair. restore_mode_constants sets them again.
proc lift_mode_constants {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
}

# Set the test ports' case analysis again from each mode's constraints
# The constraints are not read again, because the port budgets would then
# pick their reference registers while clk_core still reached the divided
# trees. One pick was a clk_eg register, whose clk_core latency is zero,
# so every input looked 150 ps early at the fast corner and took hold
# buffers that it did not need.
proc restore_mode_constants {} {
  global func_sdc shift_sdc
  foreach mode {func shift} sdc [list $func_sdc $shift_sdc] {
    set_mode $mode
    set source [open $sdc]
    foreach line [split [read $source] "\n"] {
      if {[string match "set_case_analysis *" $line]} {
        eval $line
      }
    }
    close $source
  }
  set_mode func
}

# Pick the port budgets' reference registers again on extracted wires
# Each port budget counts from the register whose clock arrives nearest the
# mean, and the constraints pick it when they are read. A stage reads them
# before its parasitics, so the pick rests on clock arrivals without wires:
# in the derivative's base-1 run it was a register 9.4 ps after the fast
# corner's mean, and scan_in[8] read +8.1 ps of hold here against -1.0 ps in
# sign-off, which picks on its own extraction. Once the parasitics are read,
# each mode's budget lines (its variables and port delays) are run again.
# A new delay of a port on the same clock replaces the old one. The case
# analysis must be in place, or the pick reaches the divided trees (see
# restore_mode_constants).
proc pick_port_references {} {
  global func_sdc shift_sdc
  foreach mode {func shift} sdc [list $func_sdc $shift_sdc] {
    set_mode $mode
    set source [open $sdc]
    set lines [split [read $source] "\n"]
    close $source
    foreach line $lines {
      if {[regexp {^set [a-z_]+ } $line] || [regexp {^set_(input|output)_delay } $line]} {
        uplevel #0 $line
      }
      if {[regexp {^set ([a-z_]+) \[at_mean_arrival ([a-z_]+)\]} $line -> name clock]} {
        keep_own_reference $name $clock
      }
    }
  }
  set_mode func
}

# Keep a port budget's reference on a register of its own clock
# In this tool's session the pick can land on a register of a divided clock,
# which the master clock reaches too: in the block's layout of the egress
# mend it was a clk_pkt register of the packetizer, whose arrival the timer
# then counted from the divided clock's gate, about 230 ps early. Every
# input of clk_core then read about 120 ps of hold short at the fast corner,
# and the ECO gave the inputs a thousand delay cells that sign-off, which
# picks among clk_core's own registers, shows them not to need. A pick that
# the clock does not reach by its own name is replaced by the register of
# that clock whose arrival lies nearest the mean at both corners.
proc keep_own_reference {name clock} {
  upvar #0 $name words
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return
  }
  set head "($clock ^) r "
  set chosen [lindex $words [expr {$at + 1}]]
  if {[own_arrivals $chosen $head] ne ""} {
    return
  }
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set arrivals [own_arrivals $pin $head]
    if {$arrivals ne ""} {
      dict set times [get_full_name $pin] [list $pin $arrivals]
    }
  }
  if {![dict size $times]} {
    error "keep_own_reference: no register of $clock shows its own arrival"
  }
  set means {}
  foreach scene {slow fast} index {0 1} {
    set sum 0.0
    dict for {label entry} $times {
      set sum [expr {$sum + [lindex $entry 1 $index]}]
    }
    lappend means [expr {$sum / [dict size $times]}]
  }
  set best ""
  set best_off 0.0
  foreach label [lsort [dict keys $times]] {
    set arrivals [lindex [dict get $times $label] 1]
    set off [expr {max(abs([lindex $arrivals 0] - [lindex $means 0]), abs([lindex $arrivals 1] - [lindex $means 1]))}]
    if {$best eq "" || $off < $best_off} {
      set best $label
      set best_off $off
    }
  }
  set pin [lindex [dict get $times $best] 0]
  puts "Port budget $name: [get_full_name $chosen] shows no arrival of $clock, $best taken instead"
  set words [list -clock $clock -reference_pin $pin]
}

# A register clock pin's own-clock arrival midpoints at the slow and fast
# corners, or empty where the clock does not reach it by its own name
proc own_arrivals {pin head} {
  set result {}
  foreach scene {slow fast} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      return ""
    }
    lappend result [expr {($early + $late) / 2.0}]
  }
  return $result
}

# Return the count of slew, capacitance and fanout misses
proc limit_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

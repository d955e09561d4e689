# Cells by class

source flow/settings.tcl
source flow/load_corners.tcl
source flow/stage_report.tcl
set database $::env(CLASS_DB)
set netlist $::env(CLASS_NETLIST)
set spef [expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : ""}]
set out $::env(CLASS_OUT)
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}
suppress_message STA 1212

# Read the layout at the fast corner alone
# Hold buffers are traced to their ends on the corner they were added for.
read_one_corner FF
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Read the synthesized cell names
# Names are compared without escapes, since the netlist escapes brackets
# with a leading backslash and the database with one before each bracket.
set synthesized [dict create]
set source [open $netlist]
while {[gets $source line] >= 0} {
  if {[regexp {^\s+[A-Za-z0-9_]+\s+(\\\S+|[A-Za-z_]\S*)\s+\($} $line -> name]} {
    dict set synthesized [string map {\\ {}} $name] 1
  }
}
close $source
puts "classes: [dict size $synthesized] synthesized cells in $netlist"
if {[dict size $synthesized] == 0} {
  puts "Error: no cell read from $netlist"
  exit 1
}

# Return the master of an instance's cell, without its threshold flavour
proc cell_kind {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} kind
  return $kind
}

# Return whether a cell is a buffer or an inverter
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [cell_kind $inst]]
}

# Return the SRAM role of a master
proc sram_role {master} {
  global ring_master staging_master context_master
  switch -- $master [list \
    $ring_master {return ring} \
    $staging_master {return staging} \
    $context_master {return context}]
  return ""
}

# Return the ends that a repeater chain drives
# The chain is followed forward through buffers and inverters to the first
# pin that is not one, or to a port.
proc chain_ends {inst} {
  global block
  set ends {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[dict exists $seen [$load_inst getName]]} continue
        dict set seen [$load_inst getName] 1
        if {![[$load_inst getMaster] isBlock] && [is_repeater $load_inst]
            && ![string match clk* [$load_inst getName]]} {
          lappend queue $load_inst
        } else {
          lappend ends [list [$load_inst getName] [[$load getMTerm] getName] [[$load_inst getMaster] getName]]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend ends [list PORT [$bterm getName] PORT]
      }
    }
  }
  return $ends
}

# Return the clock that launches the worst hold path through a pin
proc launch_clock {pin_name} {
  set paths [find_timing_paths -path_delay min -through [get_pins $pin_name] -group_path_count 1]
  if {[llength $paths] == 0} {
    return "no functional path"
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    return "input port"
  }
  set clock [get_property $path startpoint_clock]
  if {$clock eq ""} {
    return "no clock"
  }
  return [get_name $clock]
}

# Return the clock of an end pin's cell
proc end_clock {inst_name} {
  set pins [get_pins -quiet -of_objects [get_cells $inst_name] -filter "is_register_clock==1"]
  if {[llength $pins] == 0} {
    return none
  }
  set clocks [get_property [lindex $pins 0] clocks]
  if {[llength $clocks] == 0} {
    return none
  }
  return [get_name [lindex $clocks 0]]
}

# Name the group of a hold buffer by its ends
proc hold_group {inst} {
  set ends [chain_ends $inst]
  if {[llength $ends] == 0} {
    return "no end"
  }
  lassign [lindex $ends 0] end_name end_pin end_master
  if {$end_name eq "PORT"} {
    return "output port"
  }
  set role [sram_role $end_master]
  if {$role ne ""} {
    switch -glob -- $end_pin {
      addr_in* {set kind address}
      wd_in* {set kind data}
      w_mask_in* {set kind mask}
      default {set kind enable}
    }
    return "SRAM $role $kind"
  }
  if {$end_pin eq "SI"} {
    return "scan input"
  }
  if {$end_pin eq "SE"} {
    return "scan enable"
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getMTerm] : [continue]}}] 0]
  set from [launch_clock "[$inst getName]/[$output getName]"]
  set to [end_clock $end_name]
  if {$from eq $to} {
    return "inside $to"
  }
  return "$from to $to"
}

# Return the port or cell that drives a repair buffer's net
# Buffers and inverters that repair added are passed on the way back.
proc root_driver {inst} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "open"
    }
    if {![regexp {^(rebuffer|split|wire|max_cap|load_slew|input)} [$driver getName]]} {
      return "cell [$driver getName]"
    }
    set inst $driver
  }
  return "deep"
}

# Name the clock that a clock tree cell carries
proc tree_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set clocks [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] clocks]
    if {[llength $clocks]} {
      return [lsort -unique [lmap clock $clocks {get_name $clock}]]
    }
  }
  return none
}

# Sort every cell into its class
set classes [dict create]
set total 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr total
  set name [string map {\\ {}} [$inst getName]]
  if {[string match ${spare_prefix}_* $name]} {
    set class "spare cells"
  } elseif {[dict exists $synthesized $name]} {
    set class "synthesized"
  } elseif {[regexp {^(hold|sram_hold)} $name]} {
    set class "hold: [hold_group $inst]"
    incr hold_cells
    if {$hold_cells % 1000 == 0} {
      puts "classes: $hold_cells hold buffers traced"
    }
  } elseif {[string match scan_enable_* $name]} {
    set class "scan enable tree"
  } elseif {[regexp {^(rebuffer|split|gate_clone|remap)} $name]} {
    set class [expr {[root_driver $inst] eq "port scan_en" ? "scan enable tree" : "setup repair"}]
  } elseif {[regexp {^(.*)_[0-9]+$} $name -> original] && [dict exists $synthesized $original]} {
    set class "setup repair, register copy"
  } elseif {[regexp {^(load_slew|max_cap|max_length|wire)} $name]} {
    set class "slew and capacitance repair"
  } elseif {[regexp {^(input|output)[0-9]} $name]} {
    set class "port buffer"
  } elseif {[regexp {^scan_(out_gate|out_buffer|in_buffer)} $name] || [string match lockup* $name]} {
    set class "scan stitch"
  } elseif {[regexp {^(clk|clkbuf|clkload|clk_core_|clk_pkt_|clk_eg_)} $name]} {
    set class "clock tree [join [tree_clock $inst] {, }]"
  } else {
    regsub {[0-9_]+$} $name {} stem
    set class "other ($stem)"
  }
  dict incr classes $class
}

# Write the table
file mkdir [file dirname $out]
set report [open $out w]
puts $report "# Cells by class, written by scripts/count_cell_classes.tcl from $database"
puts $report "class,cells"
foreach {class count} [lsort -stride 2 -index 0 $classes] {
  puts $report "\"$class\",$count"
}
puts $report "\"total\",$total"
close $report
foreach {class count} [lsort -stride 2 -integer -index 1 -decreasing $classes] {
  puts [format "classes: %-40s %6d" $class $count]
}
puts "classes: $total cells, table in $out"

# SRAM path margins, one corner

source flow/settings.tcl
source flow/load_corners.tcl
set corner $::env(SRAM_CORNER)
set out $::env(SRAM_OUT)
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}
suppress_message STA 1212

# Read the layout and one corner's libraries
read_one_corner $corner
read_def $::env(SRAM_DEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SRAM_SPEF)

# Return the worst slack of a set of pins, or a dash where none is timed
proc worst {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Group the SRAM pins by role and kind
set rows {}
foreach role {ring staging context} master [list $ring_master $staging_master $context_master] {
  set macros [get_cells -quiet -filter "ref_name==$master" *]
  if {[llength $macros] == 0} {
    puts "Error: no $master instance"
    exit 1
  }
  foreach {kind pattern} {address addr_in* data wd_in* enable {we_in ce_in}} {
    set pins {}
    foreach pattern_part $pattern {
      lappend pins {*}[get_pins -quiet -of_objects $macros -filter "lib_pin_name=~$pattern_part"]
    }
    lappend rows [list $role "$kind inputs" [llength $pins] [worst $pins slack_max] [worst $pins slack_min]]
  }

  # Enables of the SRAMs' own clock gates, found back through the buffers
  # between gate and pin
  set enables {}
  foreach macro $macros {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $macro -filter "is_register_clock==1"]] -filter "direction==output"]
    while {[get_property [lindex [get_lib_cells -of_objects [get_cells -of_objects $driver]] 0] is_buffer]} {
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]
    }
    set gate [get_cells -of_objects $driver]
    if {![string match ICG* [get_property $gate ref_name]]} {
      puts "Error: [get_full_name $macro] is clocked by [get_full_name $gate], not by a clock gate"
      exit 1
    }
    lappend enables [get_pins -of_objects $gate -filter "lib_pin_name==ENA"]
  }
  lappend rows [list $role "clock gate enables" [llength $enables] [worst $enables slack_max] [worst $enables slack_min]]

  # Read outputs at the registers that they reach
  set outputs [get_pins -quiet -of_objects $macros -filter "lib_pin_name=~rd_out*"]
  set setup_paths [find_timing_paths -path_delay max -through $outputs -group_path_count 1]
  set hold_paths [find_timing_paths -path_delay min -through $outputs -group_path_count 1]
  set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : ""}]
  set hold [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : ""}]
  lappend rows [list $role "read data paths" [llength $outputs] $setup $hold]
}

# Write the rows
set file [open $out w]
foreach row $rows {
  lassign $row role kind count setup hold
  if {$setup eq "" || $hold eq ""} {
    puts "Error: $role $kind has no timed path at the $corner corner"
    exit 1
  }
  puts $file [format "%s\t%s\t%s\t%d\t%.1f\t%.1f" $corner $role $kind $count $setup $hold]
  puts [format "sram margin: %s %-8s %-16s %4d pins  setup %7.1f ps  hold %6.1f ps" $corner $role $kind $count $setup $hold]
}
close $file

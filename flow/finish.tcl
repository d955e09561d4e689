# Final views

source flow/settings.tcl
source flow/load_corners.tcl
source flow/stage_report.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

read_corners
read_db $results/eco.odb
set ::clock_tree_built 1
read_modes
read_wire_models
set block [ord::get_db_block]

# Check the layout
check_placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  puts "Error: $unplaced instances are not placed"
  exit 1
}

# Write the database, DEF and netlist
write_db $results/final.odb
write_def $results/final.def
set physical_only {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique [concat $physical_only $tap_master]] $results/final.v
write_verilog -include_pwr_gnd $results/final_pg.v

# Write the abstract
write_abstract_lef -bloat_occupied_layers $results/tsmux.lef

# Extract and write the parasitics of each corner
# The kit has one set of extraction rules, so the corners share one
# extraction and their files differ only in name.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $results/tsmux_$corner.spef
}
read_spef $results/tsmux_slow.spef
pick_port_references
report_stage final $results/reports/final.txt
lift_mode_constants
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_limits.txt
restore_mode_constants
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $results/reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $results/reports/final_hold.rpt

# Write the constraints of each mode as the layout reads them
# The driving cells lose their library name, which is the slow corner's,
# so that each SDC also loads with the fast corner's libraries alone.
foreach mode {func shift} {
  set file $results/tsmux_$mode.sdc
  write_sdc -mode $mode $file
  set source [open $file]
  set lines [split [read $source] "\n"]
  close $source
  set copy [open $file w]
  foreach line $lines {
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    puts $copy $line
  }
  close $copy
}

# List the inputs of the GDS merge
# Every path is absolute, since the merge does not read the LEF paths of
# the platform's layer file, which count from the DEF's folder.
set merge [open $results/gds_inputs.txt w]
puts $merge "lyt [file normalize $platform_dir/KLayout/asap7.lyt]"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $merge "lef [file normalize $lef]"
}
foreach vt $vt_tags {
  puts $merge "gds [file normalize $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds]"
}
close $merge
puts "Final views written to $results"

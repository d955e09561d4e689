# Synthesis of tsmux

source flow/settings.tcl

set top [lindex $argv 0]
set sdc [lindex $argv 1]
set results [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
file mkdir $results/reports

set_thread_count $::env(FLOW_THREADS)

# Read the slow corner, macros last
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
flow_source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Keep registers as written
# The reset synchronizer copies and the clock_gen divider and shadow counter
# are equal registers by design, placed apart, so none may be joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# Read the design
# SYNTH_PARAMETERS overrides parameters of the top, as NUM_PROGRAMS=64.
set parameter_options {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameter_options -parameter $parameter
  }
}
read_rtl -top $top {*}$parameter_options {*}$rtl_files
read_sdc -read_dir $sdc_helper_dir $sdc

# Keep the metal revision ties
# Each bit's tie must drive its net into the reply logic, and each spare tie
# must stay with its output open, so that a metal-only change can move the
# bit's net from one to the other.
set_dont_touch [get_cells u_metal_revision.bit_*]
set_dont_touch [get_nets u_metal_revision.revision[*]]

# Build
synthesize -stages $results/synth_stages
report_results
report_results > $results/reports/synth_results.txt
report_estimate > $results/reports/synth_estimate.txt
write_netlist $results/synth.v
write_register_record $results/reports/synth_registers.tsv
report_cell_usage -flat > $results/reports/synth_cells.txt
write_cell_counts -netlist $results/synth.v -top $top $results/reports/synth_counts.txt

# Count cells by threshold flavour
set counts [dict create L 0 R 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
    incr total
  }
}
set slvt_share [expr {double([dict get $counts SL]) / $total}]
set report [open $results/reports/synth_vt.txt w]
foreach vt {L R SL} {
  puts $report [format "%-4s %7d  %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts $report [format "cells %d" $total]
close $report
puts [format "SLVT share %.1f%% of %d cells (limit %.0f%%)" [expr {100 * $slvt_share}] $total [expr {100 * $slvt_share_limit}]]
if {$slvt_share > $slvt_share_limit} {
  puts "Error: SLVT share over the limit"
  exit 1
}

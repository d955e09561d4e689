# Liberty view of one corner

source flow/settings.tcl
set results $::env(FLOW_RESULTS)
set corner $::env(FLOW_CORNER)
set_thread_count $::env(FLOW_THREADS)

# Read one corner alone
# With both corners loaded, every view would take the slow corner's clock
# to output.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_db $results/final.odb

# Read the constraints without the port drivers
# A driving cell on the clock port would count into every arc of the view,
# so those lines are left out of a copy.
set source [open $func_sdc]
set view_sdc $results/func_view_$corner.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $results/tsmux_$corner.spef

write_timing_model -library_name tsmux_$corner -cell_name tsmux $results/tsmux_$corner.lib
puts "Liberty view of the $corner corner written to $results/tsmux_$corner.lib"

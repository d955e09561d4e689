# Hand-off constraints load

source flow/settings.tcl
set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set tag "views: [file tail $sdc] at the $corner corner"
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

# Read one corner's libraries and the netlist
# Each corner loads in a session of its own, as a chip team times them, so
# a constraint that names one corner's library fails at the other.
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design tsmux

# Read the constraints alone
puts "$tag: reading the constraints"
if {[catch {read_sdc $sdc} message]} {
  puts "$tag: read_sdc stopped: $message"
  exit 1
}
puts "$tag: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts "$tag: loaded"

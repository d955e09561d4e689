# Placement

source flow/settings.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

read_db $results/scan.odb
foreach lib $slow_libs {
  read_liberty $lib
}
set block [ord::get_db_block]

# Read the functional constraints
# They are read before the clock tree, so port budgets count from the
# ideal clock edge. A name that matches nothing stops the run.
set sdc_messages ""
with_output_to_variable sdc_messages {
  read_sdc $func_sdc
}
puts -nonewline $sdc_messages
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing)} $sdc_messages]
if {$unmatched} {
  puts "Error: $unmatched constraints match nothing"
  exit 1
}

# Set wire values and cells barred from repairs
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use

# Stop at an unconstrained endpoint
# The timer also lists endpoints that only a set_max_delay bounds, such as
# the reset synchronizers, so an endpoint counts as open only if no path
# to it has a slack.
set setup_messages ""
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
set open_endpoints {}
foreach line [split $setup_messages "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin slack_max] > 1e29} {
    lappend open_endpoints $name
  }
}
if {[llength $open_endpoints]} {
  puts -nonewline $setup_messages
  puts "Error: [llength $open_endpoints] unconstrained endpoints, such as [lindex $open_endpoints 0]"
  exit 1
}
puts "Constraints: every endpoint is timed"

# Build the scan enable tree
# The cells stand where the scan stitch's first placement left them.
source flow/scan_enable_tree.tcl
build_scan_enable_tree scan_en {
  {64 BUFx12f_ASAP7_75t_R scan_enable_leaf}
  {16 BUFx16f_ASAP7_75t_R scan_enable_upper}
  {4 BUFx16f_ASAP7_75t_R scan_enable_middle}
  {8 BUFx24_ASAP7_75t_R scan_enable_root}
}

# Place for timing
# The placer weights nets by slack but keeps none of its trial buffers,
# which were about 3,400 cells in release 1.0.1. The repairs after it
# buffer what the placed wires and the built trees need.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# Place the spare cells and the revision ties
# They come after the global placement, so the synthesized netlist and the
# outline that it sets stay as they are, and ahead of the repairs, which
# then work around them.
source flow/spares.tcl

# Buffer the ports
# Every port that switches gets a buffer of its own, so that the outside
# load never sits on the logic.
buffer_ports

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
improve_placement
detailed_placement
check_placement -verbose

# Connect the new cells to the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  puts "Error: $open_pins supply pins are not connected"
  exit 1
}

# Report area, thresholds and timing at the slow corner
estimate_parasitics -placement
file mkdir $results/reports
report_design_area
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr flavours $vt
  }
}
set logic_cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "Cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% (limit %.0f%%)" $logic_cells \
  [expr {100.0 * [dict get $flavours L] / $logic_cells}] [expr {100.0 * [dict get $flavours R] / $logic_cells}] \
  [expr {100.0 * [dict get $flavours SL] / $logic_cells}] [expr {100 * $slvt_share_limit}]]
if {[dict get $flavours SL] > $slvt_share_limit * $logic_cells} {
  puts "Error: SLVT share over the limit"
  exit 1
}
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $results/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/place_limits.txt

# Write the placed design
write_db $results/place.odb
write_def $results/place.def
write_verilog -remove_cells $tap_master $results/place.v

# Routing

source flow/settings.tcl
source flow/load_corners.tcl
source flow/stage_report.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

read_corners
read_db $results/cts.odb
set ::clock_tree_built 1
read_modes
read_wire_models
set_dont_use $dont_use_cells

# Keep signals on M2 to M7
# M8 and M9 carry only the supply mesh. M1 holds the cell pins and rails.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Derate the lower layers for global routing
# M2 and M3 carry most pin access and the rails' vias, so the router sees
# less of them and spreads the load upward.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# Route globally
# An overflow here ends the run, because detailed routing of a congested
# guide only wastes hours.
file mkdir $results/reports
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $results/reports/congestion.rpt -verbose} message]} {
  puts "Error: global routing overflows, see $results/reports/congestion.rpt"
  puts $message
  write_db $results/grt_failed.odb
  exit 1
}
puts "Global routing: no overflow"

# Repair against the global routes
estimate_parasitics -global_routing
report_stage global_route $results/reports/global_route.txt
global_route -start_incremental
# Slew and capacitance are repaired with a margin, since extracted wires
# come out a little heavier than the global routes.
set limit_margin 15
lift_mode_constants
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
restore_mode_constants

# Repair setup with a margin
# The project aims at 50 ps of setup slack in sign-off, which reads 9 to
# 16 ps above these routes. Repaired only up to zero, the pick loop's second
# cycle came out between +14 and +89 ps at 64 programs as the placement
# moved (runs/derivative.rst).
set setup_margin 30
repair_timing -setup -setup_margin $setup_margin

# Repair hold, with the delay cells
# Hold repair covers scan shift too, and only ends that miss get cells. A
# delay cell (HB4xp67) gives about 38 ps at the fast corner where a BUFx2
# gives 16, so one cell serves where a chain of buffers did, as at the
# SRAM pins with their derated 55 ps check. The xp cells are otherwise
# kept out, as the kit's own flow keeps them out for pin access.
set hold_margin 2
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $results/reports/congestion_repair.rpt} message]} {
  puts "Error: global routing overflows after repair, see $results/reports/congestion_repair.rpt"
  puts $message
  write_db $results/grt_failed.odb
  exit 1
}
check_placement
estimate_parasitics -global_routing
report_stage global_route_repaired $results/reports/global_route_repaired.txt
write_db $results/grt.odb

# Hold off detailed routing while setup is far from met
# The router rarely wins back more than a few percent of the period.
set setup_floor -25.0
set worst [worst_slack -max -corner slow]
if {$worst < $setup_floor} {
  puts [format "Error: setup WNS %.1f ps at global route is below %.1f ps, so detailed routing is not started" $worst $setup_floor]
  exit 1
}

# Fill the rows
# Fill goes in ahead of detailed routing, so the router sees the M1 of the
# decap cells and keeps clear of it.
set fill_cells {}
foreach vt $vt_tags {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Route in detail
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
set violations [detailed_route_num_drvs]
puts "Detailed routing: $violations violations"
if {$violations > 0} {
  puts "Error: the router leaves $violations violations, see $results/reports/route_drc.rpt"
  write_db $results/route_failed.odb
  exit 1
}

# Check antennas
check_antennas -report_file $results/reports/antenna.rpt

# Write the routed design
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/route.odb
write_def $results/route.def

# Time the routed design
# The kit has one set of extraction rules, so every corner and mode reads
# the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
pick_port_references
report_stage route $results/reports/route.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $results/reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $results/reports/route_hold.rpt

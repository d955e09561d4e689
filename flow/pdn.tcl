# Power grid

source flow/settings.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

read_db $results/floorplan.odb
set block [ord::get_db_block]

# Connect the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 follow the rows, straps on M5 and M6 run over the core
# and the SRAMs, M7 straps lie under the M9 mesh, and the M8 and M9 mesh
# carries the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the vias above M6
# The default via arrays there break the cut spacing rules of V6 to V8. M7
# straps under the M9 mesh take the stacks from M6, because the small M7
# pads of a stack from M6 straight to M9 break the M7 width rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# Tie the SRAM supply pins on M4 to the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo $sram_grid_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check the supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_pins
    }
  }
}
if {$open_pins} {
  puts "Error: $open_pins supply pins are not connected"
  exit 1
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "Supplies: every supply pin is on VDD or VSS, and both grids are connected"

# Write the grid
write_db $results/grid.odb
write_def $results/grid.def

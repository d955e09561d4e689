# Metal-only change

source flow/settings.tcl
set results $::env(FLOW_RESULTS)
set base_def $::env(FLOW_BASE_DEF)
set change_list $::env(FLOW_METAL_CHANGES)
set_thread_count $::env(FLOW_THREADS)
set work $results/metal_eco
file mkdir $work $results/reports
set report $results/reports/metal_eco.txt
set start [clock seconds]

# Layers that the change may use
# Every layer from V4 up stays as the base has it, and M1 holds only the
# cell pins, so new wiring runs on M2 to M4.
set eco_bottom_layer M2
set eco_top_layer M4

# Apply the change list to the base
# The connections change in a scratch copy of the base DEF. Each net that
# loses a pin loses the wiring that only served that pin, down to the
# lowest V4 via where the pin was served from above. Such a via must be
# joined by a gained pin of the same net, or the change is refused. Each
# gained pin is grouped with its nearest kept wiring, so that only short
# links are routed and the kept wiring stays as it is.
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set splice [list python3 flow/metal_eco_splice.py]
puts "Metal change: reading $change_list against $base_def"

# Report the lost pins alone when asked
# FLOW_METAL_PLAN_ONLY=1 tells, for each pin taken off, whether the wiring
# that served it reaches V4 and what can use the stub, without routing.
if {[info exists ::env(FLOW_METAL_PLAN_ONLY)] && $::env(FLOW_METAL_PLAN_ONLY)} {
  if {[catch {exec {*}$splice check --base $base_def --changes $change_list --lef {*}$lefs >@ stdout 2>@ stderr}]} {
    puts "Error: a pin taken off leaves a dead end, see the lines above"
    exit 1
  }
  exit 0
}

exec {*}$splice prepare --base $base_def --changes $change_list --lef {*}$lefs \
  --scratch $work/scratch.def --plan $work/plan.json >@ stdout 2>@ stderr

# Note what the base keeps from the repairs
# DEF carries no dont_touch, so the changed layout takes it from the base
# database: the spares, the revision ties and the scan enable tree.
read_db $::env(FLOW_BASE_ODB)
set block [ord::get_db_block]
set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_insts [$inst getName]
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
  }
}
puts "Metal change: the base keeps [llength $kept_insts] cells and [llength $kept_nets] nets from the repairs"

# Read the scratch layout
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $work/scratch.def
set block [ord::get_db_block]

# Return whether a net is one of the route groups
proc route_group {net} {
  string match metal_eco_route_* [$net getName]
}

# Turn a net's wiring into special wiring
proc hold_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# Hold every other net
# The router moves the wires of neighbours and clock trunks on a routed
# layout, whatever their wire type. Special wiring is never moved, so
# every net but the route groups becomes special, and the kept wiring of
# the route groups becomes their own special wiring.
set held_nets 0
set held_shapes 0
set route_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr held_shapes [hold_wiring $net]
  if {[route_group $net]} {
    lappend route_nets $net
  } else {
    $net setSpecial
    incr held_nets
  }
}
puts "Metal change: $held_nets nets held with $held_shapes shapes, [llength $route_nets] route groups to route"

# Route the groups
# Each group meets the kept wiring of its own net at a pin laid over a kept
# segment. The router takes that pin and the rest of the net for two nets,
# so it counts violations between them that vanish once they are one net.
# The verdict is the check of the spliced layout below.
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -verbose
detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer $eco_bottom_layer \
  -top_routing_layer $eco_top_layer -skip_antennas -verbose 1
set scratch_violations [detailed_route_num_drvs]
puts "Metal change: the router counts $scratch_violations violations in the scratch layout"
write_def $work/routed.def

# Splice the new wiring into the base
exec {*}$splice splice --base $base_def --lef {*}$lefs --routed $work/routed.def --plan $work/plan.json \
  --out $work/spliced.def >@ stdout 2>@ stderr

# Write the changed layout
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $work/spliced.def
set block [ord::get_db_block]
foreach name $kept_insts {
  [$block findInst $name] setDoNotTouch 1
}
set lost_nets {}
foreach name $kept_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend lost_nets $name
  } else {
    $net setDoNotTouch 1
  }
}
puts "Metal change: kept nets that the change removed: [expr {[llength $lost_nets] ? [join $lost_nets {, }] : "none"}]"
write_db $results/metal.odb
write_def $results/metal.def

# Check the changed layout
detailed_route -check_only -output_drc $results/reports/metal_eco_drc.rpt
set violations [detailed_route_num_drvs]
puts "Metal change: the router finds $violations violations in the changed layout"
set faults [check_wiring]
puts "Metal change: $faults wiring faults"

# Compare with the base and report
set out [open $report w]
puts $out "Metal change of $base_def by $change_list"
puts $out "Router violations: $violations in the changed layout, $scratch_violations in the scratch layout"
puts $out "Wiring faults: $faults"
puts $out "Run time: [expr {[clock seconds] - $start}] s up to the comparison"
puts $out ""
close $out
set status 0
if {$violations > 0} {
  puts "Error: the changed layout has $violations violations, see $results/reports/metal_eco_drc.rpt"
  set status 1
}
if {$faults > 0} {
  puts "Error: the changed layout has $faults wiring faults, see the check_wiring lines above"
  set status 1
}
if {[catch {exec {*}$splice compare --base $base_def --final $results/metal.def --lef {*}$lefs \
    --plan $work/plan.json --report $report >@ stdout 2>@ stderr}]} {
  puts "Error: the changed layout fails its comparison with the base, see $report"
  set status 1
}
if {$status} {
  exit 1
}
puts "Metal change: written to $results/metal.odb and $results/metal.def in [expr {[clock seconds] - $start}] s"

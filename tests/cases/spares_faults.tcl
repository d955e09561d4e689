# Spare cell faults for the check

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Return a spare to the repairs' reach and delete it
proc delete_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
}

# Delete every odd group and every group near the core centre
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}_(\[0-9\]+)_" [$inst getName] -> group]} continue
  set box [$inst getBBox]
  set near [expr {hypot([$box xMin] - $centre_x, [$box yMin] - $centre_y) < 30000}]
  if {$group % 2 || $near} {
    delete_spare $inst
  }
}

# Delete every XOR spare
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_*_xor2 [$inst getName]]} {
    delete_spare $inst
  }
}

# Move one spare, free it and let the repairs reach another
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_*_nand2 [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 2 * $site_width}] $y
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_*_nor2 [$inst getName]]} {
    $inst setDoNotTouch 0
    break
  }
}

# Move a revision bit's alternate tie away from its driver, still locked
set moved 0
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_metal_revision.bit_alt_0"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 10 * $site_width}] $y
    $inst setPlacementStatus LOCKED
    incr moved
  }
}
if {$moved != 1} {
  error "the case found $moved alternate ties of revision bit 0, not one"
}

# Spare cell check

source flow/settings.tcl
set results $::env(FLOW_RESULTS)
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$results/final.odb"}]
set listing_file [expr {[info exists ::env(SPARE_LISTING)] ? $::env(SPARE_LISTING) : "$results/reports/spare_cells.txt"}]
set record [expr {[info exists ::env(SPARE_RECORD)] ? $::env(SPARE_RECORD) : ""}]
set power_table [expr {[info exists ::env(SPARE_POWER)] ? $::env(SPARE_POWER) : ""}]

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spares: reading $database"

# Apply a test case with known faults
if {[info exists ::env(SPARE_CASE)] && $::env(SPARE_CASE) ne ""} {
  puts "spares: applying $::env(SPARE_CASE)"
  source $::env(SPARE_CASE)
}

set failures 0
set checks 0
proc verdict {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Targets of the specification
set reach_limit 20.0
set share_floor 0.01

# Return the centre of an instance in microns
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Return whether a spare is idle
# Every input must hang on a net that a tie cell drives, and every output
# must be open or drive only spare inputs, as the group's low tie does.
proc idle {inst} {
  global spare_prefix
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        return 0
      }
      foreach other [$net getITerms] {
        if {$other ne $iterm && ![string match ${spare_prefix}_* [[$other getInst] getName]]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Sort the cells
set kinds [dict create]
foreach row_cells $spare_rows {
  foreach {kind master} $row_cells {
    dict set kinds $kind $master
  }
}
set logic_cells {}
set logic_area 0.0
set spare_area 0.0
set spares [dict create]
set groups [dict create]
set in_use {}
set loose {}
set unlocked {}
set touchable {}
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  if {![string match ${spare_prefix}_* $name]} {
    lappend logic_cells [list $name {*}[centre $inst]]
    set logic_area [expr {$logic_area + $area}]
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  if {![regexp "^${spare_prefix}_(\[0-9\]+)_(.+)\$" $name -> group kind] || ![dict exists $kinds $kind]} {
    lappend strays $name
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend unlocked $name
  }
  set flop [expr {[$master findMTerm CLK] ne "NULL"}]
  if {!$flop && ![$inst isDoNotTouch]} {
    lappend touchable $name
  }
  dict lappend groups $group [list $kind $inst]
  if {[idle $inst]} {
    dict lappend spares $kind [list $name {*}[centre $inst]]
  } else {
    lappend in_use $name
  }
}
set logic_count [llength $logic_cells]
puts "spares: $logic_count placed standard cells, [dict size $groups] spare groups"

# Check the groups' places against the placement stage's listing
set moved {}
set missing {}
set unlisted 0
if {[file exists $listing_file]} {
  set source [open $listing_file]
  set listed [dict create]
  while {[gets $source line] >= 0} {
    lassign $line name master x y orient
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {[[$inst getMaster] getName] ne $master || abs($inst_x / double($dbu) - $x) > 0.0005
        || abs($inst_y / double($dbu) - $y) > 0.0005 || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  close $source
  dict for {group members} $groups {
    foreach member $members {
      if {![dict exists $listed [[lindex $member 1] getName]]} {
        incr unlisted
      }
    }
  }
  verdict [expr {[llength $missing] == 0}] "every spare listed by placement is in the layout ([llength $missing] gone[expr {[llength $missing] ? ", such as [lindex $missing 0]" : ""}])"
  verdict [expr {[llength $moved] == 0}] "every spare keeps its place, cell and orientation ([llength $moved] moved or changed[expr {[llength $moved] ? ", such as [lindex $moved 0]" : ""}])"
  verdict [expr {$unlisted == 0}] "every spare in the layout was placed by the placement stage ($unlisted not listed)"
} else {
  verdict 0 "the placement stage's listing $listing_file exists"
}
verdict [expr {[llength $strays] == 0}] "every cell named ${spare_prefix}_* belongs to a group of known kinds ([llength $strays] others[expr {[llength $strays] ? ", such as [lindex $strays 0]" : ""}])"
verdict [expr {[llength $unlocked] == 0}] "every spare is fixed in place ([llength $unlocked] not locked[expr {[llength $unlocked] ? ", such as [lindex $unlocked 0]" : ""}])"
verdict [expr {[llength $touchable] == 0}] "every spare but the flops is kept from the repairs ([llength $touchable] not[expr {[llength $touchable] ? ", such as [lindex $touchable 0]" : ""}])"
puts "INFO  [llength $in_use] spares in use by a change[expr {[llength $in_use] ? ": [join $in_use {, }]" : ""}]"

# Bucket the idle spares by 20 um squares
set bucket_size [expr {$reach_limit}]
set buckets [dict create]
dict for {kind members} $spares {
  foreach member $members {
    lassign $member name x y
    dict lappend buckets [expr {int($x / $bucket_size)}],[expr {int($y / $bucket_size)}] [list $kind $x $y]
  }
}

# Measure each kind's reach
# A cell with no spare of a kind in its own or the eight neighbouring
# squares lies farther than the limit from every one, and its distance is
# then found against them all.
set worst [dict create]
dict for {kind master} $kinds {
  dict set worst $kind [list 0.0 ""]
}
set counted 0
foreach cell $logic_cells {
  lassign $cell name x y
  array unset nearest
  set column [expr {int($x / $bucket_size)}]
  set line [expr {int($y / $bucket_size)}]
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [expr {$column + $i}],[expr {$line + $j}]
      if {![dict exists $buckets $key]} continue
      foreach entry [dict get $buckets $key] {
        lassign $entry kind spare_x spare_y
        set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
        if {![info exists nearest($kind)] || $distance < $nearest($kind)} {
          set nearest($kind) $distance
        }
      }
    }
  }
  dict for {kind master} $kinds {
    if {![info exists nearest($kind)]} {
      set nearest($kind) 1e9
      if {[dict exists $spares $kind]} {
        foreach member [dict get $spares $kind] {
          set nearest($kind) [expr {min($nearest($kind), hypot($x - [lindex $member 1], $y - [lindex $member 2]))}]
        }
      }
    }
    if {$nearest($kind) > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $nearest($kind) $name $x $y]
    }
  }
  if {[incr counted] % 20000 == 0} {
    puts "spares: $counted cells measured"
  }
}

# Judge each kind
dict for {kind master} $kinds {
  set count [expr {[dict exists $spares $kind] ? [llength [dict get $spares $kind]] : 0}]
  if {$count == 0} {
    verdict 0 "kind $kind ($master): no idle spare in the layout"
    continue
  }
  lassign [dict get $worst $kind] distance name x y
  verdict [expr {$distance <= $reach_limit}] [format "kind %s (%s): %d idle, largest distance %.1f um (limit %.0f) from %s at (%.1f, %.1f)" \
    $kind $master $count $distance $reach_limit $name $x $y]
}

# Judge the area
set standard_area [expr {$logic_area + $spare_area}]
set share [expr {$standard_area > 0 ? $spare_area / $standard_area : 0.0}]
verdict [expr {$share >= $share_floor}] [format "spare area %.1f um2 is %.2f%% of %.1f um2 of standard cells (at least %.0f%%)" \
  $spare_area [expr {100 * $share}] $standard_area [expr {100 * $share_floor}]]

# Check the revision ties
set revision [dict create]
foreach inst [$block getInsts] {
  if {[regexp $revision_pattern [string map {\\ {}} [$inst getName]] -> role bit]} {
    dict set revision $bit $role $inst
  }
}
if {[dict size $revision] == 0} {
  puts "INFO  no metal revision tie cells in the layout"
}
foreach bit [lsort -integer [dict keys $revision]] {
  if {![dict exists $revision $bit tie] || ![dict exists $revision $bit alt]} {
    verdict 0 "metal revision bit $bit has both tie cells"
    continue
  }
  set tie [dict get $revision $bit tie]
  set alternate [dict get $revision $bit alt]
  set tie_box [$tie getBBox]
  set alternate_box [$alternate getBBox]
  set beside [expr {[$tie_box yMin] == [$alternate_box yMin] && ([$tie_box xMax] == [$alternate_box xMin] || [$alternate_box xMax] == [$tie_box xMin])}]
  set locked [expr {[$tie getPlacementStatus] in {FIRM LOCKED} && [$alternate getPlacementStatus] in {FIRM LOCKED}}]
  verdict [expr {$beside && $locked}] "metal revision bit $bit: [$alternate getName] [expr {$beside ? "abuts" : "is not beside"}] [$tie getName], [expr {$locked ? "both locked" : "not both locked"}]"
}

# Add up the spares' power from the sign-off run
set power_text ""
if {$power_table ne ""} {
  if {![file exists $power_table]} {
    verdict 0 "the sign-off power table $power_table exists"
  } else {
    set source [open $power_table]
    gets $source header
    set columns [split $header "\t"]
    set totals [dict create internal_w 0.0 switching_w 0.0 leakage_w 0.0 total_w 0.0]
    set spare_totals $totals
    set missing [lmap column [dict keys $totals] {expr {[lsearch -exact $columns $column] < 0 ? $column : [continue]}}]
    # A table without its columns, rows or spares, or with a line that does
    # not parse, gives no share of the power: it fails rather than read as zero.
    set rows 0
    set spare_rows 0
    set unparsed {}
    if {[llength $missing] == 0} {
      while {[gets $source line] >= 0} {
        set fields [split $line "\t"]
        set spare [string match ${spare_prefix}_* [lindex $fields 0]]
        incr rows
        foreach column [dict keys $totals] {
          set value [lindex $fields [lsearch -exact $columns $column]]
          if {![string is double -strict $value]} {
            lappend unparsed $line
            break
          }
          dict set totals $column [expr {[dict get $totals $column] + $value}]
          if {$spare} {
            dict set spare_totals $column [expr {[dict get $spare_totals $column] + $value}]
          }
        }
        incr spare_rows $spare
      }
    }
    close $source
    verdict [expr {[llength $missing] == 0}] "the sign-off power table $power_table has the columns [join [dict keys $totals] {, }][expr {[llength $missing] ? " (missing: [join $missing {, }])" : ""}]"
    verdict [expr {[llength $unparsed] == 0}] "every row of the power table parses[expr {[llength $unparsed] ? " ([llength $unparsed] do not, the first: [lindex $unparsed 0])" : ""}]"
    verdict [expr {$spare_rows > 0}] "the power table holds $spare_rows spare rows of $rows"
    set spare_leakage [expr {1e6 * [dict get $spare_totals leakage_w]}]
    set spare_total [expr {1e6 * [dict get $spare_totals total_w]}]
    set table_leakage [expr {1e3 * [dict get $totals leakage_w]}]
    set power_text [format "%.2f uW, %.2f uW of it leakage, which is %.2f%% of the %.3f mW of leakage and %.3f mW in all that the instance table holds" \
      $spare_total $spare_leakage [expr {$table_leakage > 0 ? 0.1 * $spare_leakage / $table_leakage : 0.0}] $table_leakage \
      [expr {1e3 * [dict get $totals total_w]}]]
    puts "INFO  spare power on the workload: $power_text"
  }
}

# Write the record
if {$record ne ""} {
  file mkdir [file dirname $record]
  set out [open $record w]
  puts $out ".. Generated by scripts/check_spares.tcl from $database; do not edit."
  puts $out ""
  puts $out "Spare cells"
  puts $out "==========="
  puts $out ""
  puts $out [format "The layout holds %d spare groups, %.1f um2 in all, %.2f%% of the %.1f um2 of\nstandard cells. Every placed standard cell lies within %.1f um of an idle spare\nof each kind (limit %.0f um)." \
    [dict size $groups] $spare_area [expr {100 * $share}] $standard_area \
    [tcl::mathfunc::max {*}[lmap {kind entry} $worst {lindex $entry 0}]] $reach_limit]
  if {$power_text ne ""} {
    puts $out "On the workload of the sign-off run in [file dirname [file dirname $power_table]] the spares draw\n$power_text."
  } else {
    puts $out "No sign-off power table was given, so the spares' power is not recorded."
  }
  puts $out ""
  puts $out ".. list-table:: Contents of each group and their reach"
  puts $out "   :header-rows: 1"
  puts $out ""
  puts $out "   * - Kind\n     - Cell\n     - Idle\n     - Largest distance (um)"
  dict for {kind master} $kinds {
    set count [expr {[dict exists $spares $kind] ? [llength [dict get $spares $kind]] : 0}]
    puts $out "   * - $kind\n     - $master\n     - $count\n     - [format %.1f [lindex [dict get $worst $kind] 0]]"
  }
  puts $out ""
  puts $out ".. list-table:: Groups, lower left corner of the bottom row"
  puts $out "   :header-rows: 1"
  puts $out ""
  puts $out "   * - Group\n     - x (um)\n     - y (um)\n     - Cells\n     - Differences from the contents"
  foreach group [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $group]
    set x_min 1e12
    set y_min 1e12
    foreach member $members {
      lassign [[lindex $member 1] getLocation] x y
      set x_min [expr {min($x_min, $x)}]
      set y_min [expr {min($y_min, $y)}]
    }
    set present [lmap member $members {lindex $member 0}]
    set notes [lmap kind [dict keys $kinds] {expr {$kind in $present ? [continue] : "lacks $kind"}}]
    foreach member $members {
      if {[[lindex $member 1] getName] in $in_use} {
        lappend notes "[lindex $member 0] in use"
      }
    }
    puts $out [format "   * - %s\n     - %.3f\n     - %.3f\n     - %d\n     - %s" $group [expr {$x_min / $dbu}] [expr {$y_min / $dbu}] \
      [llength $members] [expr {[llength $notes] ? [join $notes {, }] : "none"}]]
  }
  close $out
  puts "spares: record written to $record"
}

# Verdict
puts "$checks checks, $failures failed"
if {$failures} {
  puts "Error: the spare cells miss [expr {$failures}] targets"
  exit 1
}

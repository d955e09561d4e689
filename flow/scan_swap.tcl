# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Swap each flop for its scan twin of the same threshold
# The first stages of the synchronizers stay plain, so that no scan path
# enters a metastable stage.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> plain vt]} continue
  set name [$inst getName]
  if {[string match $scan_excluded $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $plain]_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept plain"
set wrappers [dict create]
foreach name $kept {
  dict incr wrappers [regsub {\.meta_q.*} $name ""]
}
dict for {wrapper count} $wrappers {
  puts "  $wrapper: $count"
}

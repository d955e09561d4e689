# Paths through a metal change

source flow/settings.tcl
source flow/load_corners.tcl
set corner $::env(TOUCH_CORNER)
set out $::env(TOUCH_OUT)
set_thread_count $::env(FLOW_THREADS)
suppress_message STA 1212

# Read one corner, the layout and its parasitics
# A session holds one corner, as in the flow's timing views. The port
# budgets are read again once the parasitics are in, as the final stage
# does.
read_one_corner $corner
read_db $::env(TOUCH_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(TOUCH_SPEF)
set source [open $func_sdc]
foreach line [split [read $source] "\n"] {
  if {[regexp {^set [a-z_]+ } $line] || [regexp {^set_(input|output)_delay } $line]} {
    uplevel #0 $line
  }
}
close $source
puts "touched paths: $::env(TOUCH_DB) at $corner"

# Collect the pins that the change list names
set source [open $::env(TOUCH_CHANGES)]
set pins {}
foreach line [split [read $source] "\n"] {
  regsub {#.*} $line {} line
  if {[llength $line] >= 3 && [lindex $line 0] in {move open}} {
    lappend pins [list [lindex $line 1] [lindex $line 2]]
  }
}
close $source

# Report the worst path through each pin that drives or loads a net
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set table [open $out w]
puts $table "pin\tnet\tslack_ps\tstartpoint\tendpoint"
foreach entry [lsort -unique $pins] {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "Error: $inst_name is not in $::env(TOUCH_DB)"
    exit 1
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set net_name [expr {$net eq "NULL" ? "(open)" : [$net getName]}]
  set pin [sta::find_pin "$inst_name/$pin_name"]
  set slack "none"
  set ends {"" ""}
  if {$pin ne "NULL" && $net ne "NULL"} {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set slack [format %.4f [get_property $path slack]]
      set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $table [join [list "$inst_name/$pin_name" $net_name $slack {*}$ends] "\t"]
}
close $table
puts "touched paths: [llength $pins] pins written to $out"

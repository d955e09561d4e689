# Equivalence job for a mutant against the netlist

source flow/settings.tcl
lassign $argv work netlist stages top start budget
set clocks [split [lindex $argv 6] ,]
set resets [split [lindex $argv 7] ,]
set held [split [lindex $argv 8] ,]

# Turn NAME=LEVEL pairs into a map of the job
proc level_map {pairs} {
  return "{[join [lmap pair $pairs {string map {= {: }} $pair}] {, }]}"
}

# Copy the netlist without its scan outputs
file mkdir $work/net
set source [open $netlist]
set text [read $source]
close $source
regsub {,\s*scan_out\s*\)} $text ")" text
regsub {,\s*scan_out\s*,} $text "," text
regsub {\(\s*scan_out\s*,} $text "(" text
regsub -line {^\s*output\s*\[15:0\]\s*scan_out\s*;} $text " wire \[15:0\] scan_out;" text
set copy [open $work/net/[file tail $netlist] w]
puts -nonewline $copy $text
close $copy

# Link the synthesis stages as hints
# eqcheck refuses a symbolic link, so the files are hard links.
file delete -force $work/stages
exec cp -al [file normalize $stages] $work/stages

# Write the job
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['ref/ref.v', 'ref/ref.v.boxes'\]"
puts $job "  - \['net/[file tail $netlist]', 'ref/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $slow_libs {string cat ' $lib '}] {, }]\]"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
puts $job "control_rule: off"
if {[llength $held] > 0} {
  puts $job "constants: [level_map $held]"
}

# Compare from any power-up state, or only from what the reset reaches
# The resets are held for 40 ticks, well beyond the 8 cycles that each
# domain needs.
if {$start eq "reset"} {
  puts $job "mode: reset"
  puts $job "reset: [level_map $resets]"
  puts $job "reset_cycles: 40"
} else {
  puts $job "mode: replace"
}

puts $job "hints: \['stages'\]"
puts $job "threads: $::env(FLOW_THREADS)"
puts $job "budget_wall_s: $budget"
puts $job "report_json: 'report.json'"
puts $job "trace_vcd: 'difference.vcd'"
puts $job "log_file: 'eqcheck.log'"
close $job

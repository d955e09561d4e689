# Equivalence job for the placed netlist

source flow/settings.tcl
lassign $argv work netlist stages

# Copy the netlist without its scan outputs
# The reference has no scan chains, so both sides drop scan_out.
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

# Copy the synthesis stages as hints
# eqcheck refuses inputs behind a symbolic link, so they are copied.
file delete -force $work/stages
file copy $stages $work/stages

# Write the job
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['ref/ref.v', 'ref/ref.v.boxes'\]"
puts $job "  - \['net/[file tail $netlist]', 'ref/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'tsmux'"
puts $job "verilog_design2_top: 'tsmux'"
puts $job "liberty_files: \[[join [lmap lib $slow_libs {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'clk_stc'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['stages'\]"
puts $job "threads: $::env(FLOW_THREADS)"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

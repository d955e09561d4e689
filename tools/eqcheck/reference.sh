#!/bin/sh
# Word-level reference of one module
# Called as reference.sh TOP MODULE OUT FILES, with the module's parameters
# as NAME=VALUE words in MUTANT_PARAMETERS. The top loses its scan outputs,
# because the job strips them from the netlist as well.
top=$1
module=$2
out=$3
shift 3
libs=$(echo 'source flow/settings.tcl; puts $slow_libs' | tclsh)
parameters=$(for parameter in $MUTANT_PARAMETERS; do echo -G "$parameter"; done)
remove=""
if [ "$module" = "$top" ]; then
  remove="--remove-port scan_out"
fi
mkdir -p "$out"
exec gatesyn ref --top "$module" $parameters $(for lib in $libs; do echo --lib "$lib"; done) $remove \
  --threads "${FLOW_THREADS:-1}" --findings "$out/findings.txt" -o "$out/ref.v" "$@"

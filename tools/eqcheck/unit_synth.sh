#!/bin/sh
# Synthesis of one module for a proof on that unit
# Called as unit_synth.sh MODULE OUT FILES, with the module's parameters as
# NAME=VALUE words in MUTANT_PARAMETERS. Every register is kept as written
# and only rewrites that the checker can prove are used, since timing plays
# no part here.
module=$1
out=$2
shift 2
libs=$(echo 'source flow/settings.tcl; puts $slow_libs' | tclsh)
parameters=$(for parameter in $MUTANT_PARAMETERS; do echo -G "$parameter"; done)
mkdir -p "$out"
exec gatesyn --top "$module" $parameters $(for lib in $libs; do echo --lib "$lib"; done) \
  --registers keep --same-polarity --provable --threads "${FLOW_THREADS:-1}" \
  --stages "$out/stages" -o "$out/net.v" "$@"

# Tool commands

# Threads for every tool
FLOW_THREADS := 6
export FLOW_THREADS

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout
LAYOUT = laypnr -exit

# Equivalence check
# The reference is the RTL in word-level cells, without the scan outputs.
# --all-boxes keeps the spare metal revision ties, whose outputs are open,
# as the synthesis script keeps them in the netlist.
SLOW_LIBS = $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh)
REFERENCE = gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --all-boxes --threads $(FLOW_THREADS)
EQUIVALENCE_JOB = tclsh tools/eqcheck/job.tcl
EQUIVALENCE = eqcheck --config job.yaml

# Mutant proofs
# A mutant's reference is the golden and the original netlist the candidate.
MUTANT_REFERENCE = tools/eqcheck/reference.sh $(TOP)
MUTANT_JOB = tclsh tools/eqcheck/mutant_job.tcl
MUTANT_VERDICT = python3 tools/eqcheck/verdict.py
UNIT_SYNTHESIZE = tools/eqcheck/unit_synth.sh

# Simulation
# Called as $(SIMULATE) TOP LIST [PLUSARGS] by the checks under scripts/.
SIMULATE = tools/simulate.sh
export SIMULATE

# Simulator options of the bench when a check runs it
# The bench sets no timescale of its own, so it is given here.
BENCH_OPTIONS = --timescale 1ns/1ps

# Clock tree builder
# Bound the skew, or the builder spends it on timing. The bound must leave
# room for the 35 to 37 ps that the builder keeps back for routing
# (CTS-0911): at 20 ps it built 1,505 buffers eight levels deep with 41.8 ps
# of skew, at 45 ps 1,001 buffers with 36.4 ps.
CTS_ARGS := -max_skew 45
export CTS_ARGS

# Hold repair
# Without -hold_missed_only the repair also pads ends that meet hold narrowly,
# to about 7.5 ps: at global routing in release 1.0.1 it added 1,086 hold
# buffers for 43 ends that missed by 0.2 ps in all.
HOLD_REPAIR_ARGS := -hold_missed_only
export HOLD_REPAIR_ARGS

# Log warnings
# Holds every warning of the flow's logs to the list in warnings.rst.
LOG_WARNINGS = python3 tools/log_warnings.py --document tools/warnings.rst

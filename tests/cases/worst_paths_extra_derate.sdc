# Functional constraints with a stray net derate

# Read the functional constraints
source constraints/func.sdc

# Derate the nets once more
# The Derate column of the path report assumes no such line, so the report
# must refuse these constraints.
set_timing_derate -late 1.02 -net_delay

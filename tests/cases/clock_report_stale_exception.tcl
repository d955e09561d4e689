# Stale exception for the exception count

# Cut hold from div_sync into the system time domain
# No path joins them, so the exception covers no endpoint, and the timing
# exceptions document does not list it.
set_false_path -hold -from [get_ports div_sync] -to [get_clocks clk_stc]

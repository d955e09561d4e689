# Late packet clock sink for the clock report

# Pick a packetizer capture register, which takes ring read data from clk_core
set names [lsort [lmap pin [get_pins -of_objects [get_cells {u_packetizer.capture_q*}] -filter "is_register_clock==1"] {get_full_name $pin}]]
set sink [get_pins [lindex $names 0]]

# Delay it by 150 ps on its clock net
# That puts clk_pkt's own skew and the clk_core to clk_pkt group well over
# 80 ps, and leaves its insertion under 420 ps.
set driver [get_pins -quiet -of_objects [get_nets -of_objects $sink] -filter "direction==output"]
set_assigned_delay -net -from $driver -to $sink 150
puts "Clock net into [get_full_name $sink] delayed by 150 ps"

# Delay the packetizer's ring read valid register by 150 ps as well
# Its output reaches the enable of the ingress spill clock gate on clk_core,
# so the clk_pkt to clk_core gate enables go well over 80 ps.
set valid [get_pins -of_objects [get_cells {u_packetizer.ring_rd_valid_q*}] -filter "is_register_clock==1"]
set driver [get_pins -quiet -of_objects [get_nets -of_objects $valid] -filter "direction==output"]
set_assigned_delay -net -from $driver -to $valid 150
puts "Clock net into [get_full_name $valid] delayed by 150 ps"

# Delay the first staging SRAM's clock pin by 100 ps
# The SRAM then stands well over 80 ps after the clk_pkt registers' mean,
# and its insertion stays under 420 ps. Its read data is captured on clk_eg,
# so the clk_pkt to clk_eg group goes over 80 ps as well.
set macro [lindex [lsort [lmap cell [get_cells -hierarchical -filter "ref_name==$staging_master"] {get_full_name $cell}]] 0]
set macro_pin [get_pins -of_objects [get_cells $macro] -filter "is_register_clock==1"]
set driver [get_pins -quiet -of_objects [get_nets -of_objects $macro_pin] -filter "direction==output"]
set_assigned_delay -net -from $driver -to $macro_pin 100
puts "Clock net into [get_full_name $macro_pin] delayed by 100 ps"

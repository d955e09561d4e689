# Late Gray count bit for the spread check

# Delay bit 17 by 3 ns on its wire into the first synchronizer stage
set stage [get_pins {u_pcr.u_sync.meta_q[17]*/D}]
set driver [get_pins -of_objects [get_nets -of_objects $stage] -filter "direction==output"]
set_assigned_delay -net -from $driver -to $stage 3000
puts "Wire into [get_full_name $stage] delayed by 3 ns"

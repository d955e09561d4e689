# Late clock sink for the clock check

# Pick a scheduler register, which clk_core clocks
# The delay goes in before any timing is read, because a later change of
# assigned delays crashes the timer's incremental update.
set names [lsort [lmap pin [all_registers -rise_clock clk_core -clock_pins] {get_full_name $pin}]]
set sink [get_pins [lindex [lsearch -all -inline -glob $names u_scheduler.*] end]]

# Delay it by 200 ps on its clock net
set driver [get_pins -quiet -of_objects [get_nets -of_objects $sink] -filter "direction==output"]
if {$driver eq ""} {
  set driver [get_ports clk_core]
}
set_assigned_delay -net -from $driver -to $sink 200
puts "Clock net into [get_full_name $sink] delayed by 200 ps"

# -----------------------------------------------------------------------------
# clock_slow_leaf.tcl : one leaf buffer of the slice tree made slow
# -----------------------------------------------------------------------------

# The buffer that drives the first register's clock pin is given 100 ps,
# several times its neighbours' delay, as an undersized leaf would take.
set sink   [lindex [all_registers -clock_pins -clock clk] 0]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set leaf   [get_cells -of_objects $driver]
puts "slowed leaf [get_full_name $leaf] ([get_property $leaf ref_name])"
set_assigned_delay -cell -from [get_pins [get_full_name $leaf]/A] -to $driver 100

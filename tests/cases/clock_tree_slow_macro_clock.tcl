# Fault for the clock tree check: a slow clock driver at a page buffer of the bank

# Find the cell that drives the first page buffer's clock pin
set macro [lindex [get_cells -hierarchical * -filter "ref_name == fakeram7_64x256"] 0]
set clock_pin [get_pins [get_full_name $macro]/clk]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set slow_cell [get_property $driver instance]

# Make its late delay 50 times longer
set_timing_derate -late -cell_delay 50 $slow_cell
puts "Slowed [get_full_name $slow_cell], which clocks [get_full_name $macro], 50 times"

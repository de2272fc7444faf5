# Fault for the Gray bus check: one slow bit of lane 1's receive write pointer

# Find the cell that drives bit 2 into its synchronizer
set first_stage [get_pins {g_lane*u_lane_rx.write_pointer_sync.first_stage*/D}]
set pin [lsearch -inline -glob [lmap pin $first_stage {string map {\\ {}} [get_full_name $pin]}] {g_lane?1?.*first_stage?2?*}]
set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
set slow_cell [get_property $driver instance]

# Make its late delay 30 times longer
set_timing_derate -late -cell_delay 30 $slow_cell
puts "Slowed [get_full_name $slow_cell], which drives $pin, 30 times"

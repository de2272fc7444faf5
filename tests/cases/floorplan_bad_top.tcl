# Faults for the floorplan check, on the placed top

# Move lane 3's receive clock under the bank row
set die_east [expr {double([[[ord::get_db_block] getDieArea] xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
place_pin -pin_name rx_clk3 -layer $pin_layer_ns -location [list [expr {$die_east - 20.0}] 0.0] -force_to_die_boundary
puts "Moved rx_clk3 to [expr {$die_east - 20.0}] um"

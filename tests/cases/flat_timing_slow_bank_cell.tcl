# Fault for the flat timing check: a slow cell inside the bank

# Find the driver of a register data pin inside the bank
set scope [string map {\\ {}} [get_full_name [lindex $banks 0]]]/
set slow_cell ""
foreach pin [all_registers -data_pins] {
    if {![string equal -length [string length $scope] $scope [string map {\\ {}} [get_full_name $pin]]]} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
        set slow_cell [get_property $driver instance]
        break
    }
}

# Make its late delay 100 times longer
set_timing_derate -late -cell_delay 100 $slow_cell
puts "Slowed [get_full_name $slow_cell] 100 times"

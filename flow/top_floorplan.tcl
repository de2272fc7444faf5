# Top floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file

# Make the die and rows
set core_llx [snap $core_margin $site_width]
set core_lly [snap $core_margin $row_height]
set core_urx [expr {$core_llx + [snap [expr {$die_width - 2 * $core_llx}] $site_width]}]
set core_ury [expr {$core_lly + [snap [expr {$die_height - 2 * $core_lly}] $row_height]}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $tracks_file

# Find the banks and response RAMs by master
set block [ord::get_db_block]
set banks {}
set response_rams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fwc_bank { lappend banks $inst }
        fakeram7_64x256 { lappend response_rams $inst }
    }
}
puts "Found [llength $banks] banks and [llength $response_rams] response RAMs"

proc index_of {inst pattern} {
    if {![regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} {
        error "[$inst getName] does not match $pattern"
    }
    return $index
}

# Place the banks west to east in the middle band, pairs 2 um apart
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set row_width [expr {4 * $bank_width + 2 * $bank_pair_gap + $bank_corridor}]
set bank_y [expr {$core_lly + [snap [expr {$south_band - $core_lly}] $row_height]}]
set x [snap [expr {($die_width - $row_width) / 2}] $site_width]
set bank_x {}
foreach gap [list $bank_pair_gap $bank_corridor $bank_pair_gap 0] {
    lappend bank_x $x
    set x [expr {$x + [snap [expr {$bank_width + $gap}] $site_width]}]
}
foreach inst $banks {
    set index [index_of $inst $bank_regexp]
    place_macro -macro_name [$inst getName] -location [list [lindex $bank_x $index] $bank_y] -orientation R0
}

# Place the response RAMs under the bank band at the middle, pins facing each other
set ram_master [[lindex $response_rams 0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set middle [expr {$die_width / 2}]
set ram_y [expr {$core_lly + [snap [expr {$bank_y - $response_ram_gap - $ram_height - $core_lly}] $row_height]}]
foreach inst $response_rams {
    if {[index_of $inst $response_ram_regexp] eq "low"} {
        set ram_x [snap [expr {$middle - $response_ram_channel / 2 - $ram_width}] $site_width]
        place_macro -macro_name [$inst getName] -location [list $ram_x $ram_y] -orientation MY
    } else {
        set ram_x [snap [expr {$middle + $response_ram_channel / 2}] $site_width]
        place_macro -macro_name [$inst getName] -location [list $ram_x $ram_y] -orientation R0
    }
}

foreach inst [concat $banks $response_rams] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-28s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Cut the rows round the blocks and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the clock and reset pins at the northeast corner
set x [expr {$die_width - 4.0}]
foreach port $corner_ports {
    place_pin -pin_name $port -layer $pin_layer_ns -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x - 2.0}]
}

# Place each lane's pins together along the south edge, tx_clk between lanes 1 and 2
set lane_span [expr {($die_width - 8.0) / $lane_count}]
set x [expr {$middle - 1.0}]
foreach port $tx_clock_ports {
    place_pin -pin_name $port -layer $pin_layer_ns -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + 2.0}]
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set start [expr {$lane * $lane_span + ($lane >= $lane_count / 2 ? 8.0 : 0.0) + 1.0}]
    set end [expr {$start + $lane_span - 2.0}]
    place_pin -pin_name rx_clk$lane -layer $pin_layer_ns \
        -location [list [expr {($start + $end) / 2}] 0] -force_to_die_boundary
    set lane_ports [get_ports [list rx_rst_n$lane rx_data$lane* tx_data$lane*]]
    set_io_pin_constraint -pin_names $lane_ports -region bottom:$start-$end
    set_io_pin_constraint -group -order -pin_names [get_ports [list rx_data$lane* tx_data$lane*]]
}

# Place the flash port on the north edge and test pins on the west edge
set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:0-[expr {$die_width - 10.0}]
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:*
place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -corner_avoidance $pin_corner_avoidance

write_db $build_dir/floorplan.odb

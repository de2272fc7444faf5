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

# Place the banks west to east under the north band, the row against the
# east side so that the top's own logic stays in one piece west of it
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_count [llength $banks]
set row_width [expr {$bank_count * $bank_width + ($bank_count - 1) * $bank_gap}]
set row_x [snap [expr {$core_urx - $east_corridor - $row_width}] $site_width]
set bank_y [expr {$core_lly + [snap [expr {$core_ury - $north_band - $bank_height - $core_lly}] $row_height]}]
foreach inst $banks {
    set index [index_of $inst $bank_regexp]
    set x [expr {$row_x + [snap [expr {$index * ($bank_width + $bank_gap)}] $site_width]}]
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation R0

    # Step west while the placer's alignment leaves the bank past the core's edge
    for {set step 1} {[ord::dbu_to_microns [[$inst getBBox] xMax]] > $core_urx + 1e-6} {incr step} {
        if {$step > 10} {
            error "[$inst getName] stays past the core's east edge"
        }
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list [expr {$x - $step * $site_width}] $bank_y] -orientation R0
    }
}
puts [format "Bank row %.3f um wide at y %.3f um, south band %.3f um, north band %.3f um" \
    $row_width $bank_y [expr {$bank_y - $core_lly}] [expr {$core_ury - $bank_y - $bank_height}]]

# Place the response RAMs west of the bank row's south end, pins east
set ram_master [[lindex $response_rams 0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
foreach inst $response_rams {
    set step [expr {[index_of $inst $response_ram_regexp] eq "low" ? 1 : 2}]
    set ram_x [snap [expr {$row_x - $step * ($response_ram_channel + $ram_width)}] $site_width]
    place_macro -macro_name [$inst getName] -location [list $ram_x $bank_y] -orientation MY
}

foreach inst [concat $banks $response_rams] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-28s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Keep global placement out of the bands at the bank row's north and south
# edges, since every bus into the bank's pins runs west along them to the
# top's logic. Legalization may still use them.
foreach {y0 y1} [list $core_lly $bank_y [expr {$bank_y + $bank_height}] $core_ury] {
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$row_x - $band_reserve_reach}]] \
        [ord::microns_to_dbu $y0] [ord::microns_to_dbu $core_urx] [ord::microns_to_dbu $y1]]
    $blockage setSoft
}

# Report the flat utilization from the synthesized cells of both levels
proc synthesis_figures {report} {
    set figures {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $file
    return $figures
}
set top_figures [synthesis_figures $build_dir/synth_cells.rpt]
set bank_figures [synthesis_figures $build_dir/../bank/synth_cells.rpt]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set macro_area [expr {[dict get $top_figures macro_area_um2] + $bank_count * [dict get $bank_figures macro_area_um2]}]
foreach kind {cell_area_um2 scan_cell_area_um2} {
    set area [expr {[dict get $top_figures $kind] + $bank_count * [dict get $bank_figures $kind] + $macro_area}]
    puts [format "Flat utilization by %s: %.1f um2 of %.1f um2, %.1f%%" $kind $area $core_area \
        [expr {100.0 * $area / $core_area}]]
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

# Place each lane's pins together along the south edge west of the bank
# row, tx_clk between lanes 1 and 2
set lane_west 4.0
set lane_east [expr {$row_x - $lane_bank_clearance}]
set lane_span [expr {($lane_east - $lane_west - 8.0) / $lane_count}]
set x [expr {$lane_west + 2 * $lane_span + 3.0}]
foreach port $tx_clock_ports {
    place_pin -pin_name $port -layer $pin_layer_ns -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + 2.0}]
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set start [expr {$lane_west + $lane * $lane_span + ($lane >= $lane_count / 2 ? 8.0 : 0.0) + 1.0}]
    set end [expr {$start + $lane_span - 2.0}]
    place_pin -pin_name rx_clk$lane -layer $pin_layer_ns \
        -location [list [expr {($start + $end) / 2}] 0] -force_to_die_boundary
    set lane_ports [get_ports [list rx_rst_n$lane rx_data$lane* tx_data$lane*]]
    set_io_pin_constraint -pin_names $lane_ports -region bottom:$start-$end
    set_io_pin_constraint -group -order -pin_names [get_ports [list rx_data$lane* tx_data$lane*]]
}

# Place the flash port on the north edge and test pins on the west edge
set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:0-[expr {$row_x - $response_ram_channel}]
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:*
place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -corner_avoidance $pin_corner_avoidance

write_db $build_dir/floorplan.odb

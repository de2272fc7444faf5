# Merge bank clock tree

set corners {ss ff}
source [file join [file dirname [info script]] bank_session.tcl]
source [file join $flow_dir report.tcl]
load_stage place
set block [ord::get_db_block]
set db [ord::get_db]

# Estimate clock wires on M5, whose resistance is far below the kit's default
set_wire_rc -clock -layer $cts_wire_layer

# Place the spine buffer at the middle of the channel, fed from the pin
# and driving the whole tree. The tree builder puts the root buffer at the pin.
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc add_spine_buffer {name master_name input_net x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $output_net
}

set clock_net [[$block findBTerm $clock_port] getNet]
set trunk_net [add_spine_buffer clock_spine $spine_buffer $clock_net $pin_x $middle_y]

# Move every sink to the spine buffer
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ne "clock_spine"} {
        $iterm disconnect
        $iterm connect $trunk_net
    }
}

detailed_placement

# Build the tree below the spine, gated branches balanced with the rest.
# The macro clock pins stay sinks of the register tree and are balanced
# with the registers. Hung on leaf nets after the tree, they came 90 to
# 150 ps away from the registers.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    {*}[tree_options $cts_max_skew 1] -sink_clustering_size $cts_cluster_size

# Give the spine wire wide spacing at the layers' own width, which
# sign-off's extraction reads as drawn
create_ndr -name clock_spine -width {M5 0.024 M6 0.032 M7 0.032} -spacing {M5 0.144 M6 0.144 M7 0.144}
assign_ndr -ndr clock_spine -net [[[[$block findInst clock_spine] findITerm A] getNet] getName]

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Repair setup, then hold at both corners. The last steps of setup repair
# are left out, because they move register clocks by up to 200 ps and
# leave thousands of hold misses.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report insertion delay and skew at each corner, macro clock pins counted
estimate_parasitics -placement
file delete $build_dir/cts.rpt
foreach corner $corners {
    report_clock_latency -include_internal_latency -digits 1 -corner $corner >> $build_dir/cts.rpt
    report_clock_skew -include_internal_latency -digits 1 -corner $corner >> $build_dir/cts.rpt
}
puts [exec cat $build_dir/cts.rpt]
write_timing_report $build_dir/cts
write_corner_summary $build_dir/cts

write_db $build_dir/cts.odb

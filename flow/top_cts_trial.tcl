# Top clock-tree trial

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir report.tcl]
load_stage place
set block [ord::get_db_block]

# Drive the given loads of a net through a new buffer at x, y
proc buffer_loads {net loads master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block $name]
    $out setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    global_connect
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $out
}

# Centre of a pin shape
proc pin_centre {box} {
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Put the root buffer next to the core_clk pin at the northeast corner
set port [$block findBTerm $clock_port]
set clock_net [$port getNet]
lassign [pin_centre [lindex [[lindex [$port getBPins] 0] getBoxes] 0]] pin_x pin_y
set root_net [buffer_loads $clock_net [$clock_net getITerms] $cts_root_buffer \
    ${clock_port}_root [expr {$pin_x - 2.0}] [expr {$pin_y - 3.0}]]

# Run the trunk west along the north band to each bank's clock pin, with a
# buffer every trunk step. The south logic keeps the rest of the root net.
set bank_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fwc_bank"} {
        lappend bank_clock_pins [$inst findITerm $clock_port]
    }
}
foreach bank_pin $bank_clock_pins {
    lassign [pin_centre [$bank_pin getBBox]] bank_x bank_y
    set bank_y [expr {$bank_y + 2.0}]
    set length [expr {abs($pin_x - $bank_x)}]
    set stages [expr {max(1, int(ceil($length / $cts_trunk_step)))}]
    set net $root_net
    set name [string map {\\ {} [ _ ] _ . _} [[$bank_pin getInst] getName]]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$pin_x + ($bank_x - $pin_x) * $stage / $stages}]
        set net [buffer_loads $net [list $bank_pin] $cts_trunk_buffer \
            ${clock_port}_trunk_${name}_$stage $x $bank_y]
    }
    puts [format "Trunk to %s: %.1f um in %d stages" [[$bank_pin getInst] getName] $length $stages]
}
detailed_placement

# Build the south tree on the root net, balanced against the trunk and the
# banks' own latency, the trees behind the clock gates, and the lane clocks'
# trees from their pins. Only the nets named keep the hand-placed root and
# trunk, and a gate's net that is not named gets no tree.
set tree_nets [list [$root_net getName]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_full_name $source] ne $clock_port} {
            lappend tree_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
        }
    }
}
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers
detailed_placement

# Read the constraints again, now with propagated clocks
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Report insertion delay from the clock pins and skew at SS, the banks'
# own latency included
report_clock_latency -include_internal_latency -digits 1 > $build_dir/cts_trial.rpt
report_clock_skew -include_internal_latency -digits 1 >> $build_dir/cts_trial.rpt
set report [open $build_dir/cts_trial.rpt a]
foreach inst [$block getInsts] {
    if {[string match ${clock_port}_root* [$inst getName]] || [string match ${clock_port}_trunk* [$inst getName]]} {
        set pin [get_pins [$inst getName]/Y]
        puts $report [format "%s %s at %s, output arrival %.1f ps" [$inst getName] [[$inst getMaster] getName] \
            [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] [get_property $pin arrival_max_rise]]
    }
}
foreach bank_pin $bank_clock_pins {
    set pin [get_pins [string map {\\ {}} [[$bank_pin getInst] getName]]/$clock_port]
    puts $report [format "Arrival at %s, bank latency excluded: %.1f ps" \
        [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $report
puts [exec cat $build_dir/cts_trial.rpt]
write_timing_report $build_dir/cts_trial

write_db $build_dir/cts_trial.odb

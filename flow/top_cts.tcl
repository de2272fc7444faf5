# Top clock trees

set corners {ss ff}
source [file join [file dirname [info script]] top_session.tcl]
source [file join $flow_dir report.tcl]
source [file join $flow_dir scan.tcl]
load_stage place
set cts_buffers $cts_tree_buffers
set cts_root_buffer $cts_tree_root_buffer
set cts_trunk_buffer $cts_tree_trunk_buffer
set cts_trunk_step $cts_tree_trunk_step
set block [ord::get_db_block]
set_wire_rc -clock -layer $cts_wire_layer

# Drive the given loads of a net through a new buffer at x, y. The net takes
# a name of its own, since a netlist cannot give a wire and a cell one name.
proc buffer_loads {net loads master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_clock]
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

# Run a chain of buffers from a net to the loads given, one every trunk step
proc run_trunk {net loads from to name} {
    global cts_trunk_buffer cts_trunk_step
    lassign $from from_x from_y
    lassign $to to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set stages [expr {max(1, int(ceil($length / $cts_trunk_step)))}]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set x [expr {$from_x + ($to_x - $from_x) * $stage / $stages}]
        set y [expr {$from_y + ($to_y - $from_y) * $stage / $stages}]
        set out [buffer_loads $net $loads $cts_trunk_buffer ${name}_$stage $x $y]
        if {$stage == $stages} {
            set tap_net $out
        }
        set loads [list [[[ord::get_db_block] findInst ${name}_$stage] findITerm A]]
    }
    puts [format "Trunk %s: %.1f um in %d stages" $name $length $stages]
    return [list $tap_net $stages]
}

proc pin_centre {box} {
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bank_pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Mean of the bank's min and max clock tree path at a slew, from its Liberty view
proc bank_internal_latency {lib_file slew} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set latency 0.0
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]*)\"" \
                $text -> template values]} {
            error "no ${kind}_clock_tree_path in $lib_file"
        }
        if {![regexp "lu_table_template\\($template\\)\\s*.\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]*)\"" \
                $text -> slews]} {
            error "no template $template in $lib_file"
        }
        set latency [expr {$latency + [interpolate [split $slews ,] [split $values ,] $slew] / 2}]
    }
    return $latency
}

proc interpolate {xs ys x} {
    for {set i 1} {$i < [llength $xs] - 1 && [lindex $xs $i] < $x} {incr i} {}
    set x0 [lindex $xs [expr {$i - 1}]]
    set x1 [lindex $xs $i]
    set y0 [lindex $ys [expr {$i - 1}]]
    set y1 [lindex $ys $i]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Put the root buffer next to the core_clk pin at the northeast corner
set port [$block findBTerm $clock_port]
set clock_net [$port getNet]
lassign [pin_centre [lindex [[lindex [$port getBPins] 0] getBoxes] 0]] pin_x pin_y
set root_xy [list [expr {$pin_x - 2.0}] [expr {$pin_y - 3.0}]]
set root_net [buffer_loads $clock_net [$clock_net getITerms] $cts_root_buffer ${clock_port}_root {*}$root_xy]

# Fix the root in place, because the tree builder otherwise moves it 160 um
# to the registers and leaves the port's driver to carry that wire
detailed_placement
[$block findInst ${clock_port}_root] setPlacementStatus FIRM

# Sort the root's loads into bank clock pins, SRAM clock pins and the rest
set bank_pins {}
set sram_pins {}
set register_loads {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
        continue
    }
    switch [[$inst getMaster] getName] {
        fwc_bank { lappend bank_pins $iterm }
        fakeram7_64x256 { lappend sram_pins $iterm }
        default { lappend register_loads $iterm }
    }
}
puts "core_clk loads: [llength $bank_pins] bank pins, [llength $sram_pins] SRAM pins, [llength $register_loads] registers and gates"

# Take the SRAMs off the clock so that the tree builder does not put them on
# a macro tree of their own, early against the registers. They are hung on
# the register tree once it stands.
foreach iterm $sram_pins {
    $iterm disconnect
}

# Run the trunk west along the north band to each bank's clock pin
set bank_trunk_nets {}
set bank_trunk_inputs {}
foreach bank_pin $bank_pins {
    lassign [pin_centre [$bank_pin getBBox]] bank_x bank_y
    set name ${clock_port}_bank[regsub -all {\D+} [[$bank_pin getInst] getName] {}]
    lassign [run_trunk $root_net [list $bank_pin] $root_xy [list $bank_x [expr {$bank_y + 2.0}]] $name] net stages
    for {set stage 1} {$stage <= $stages} {incr stage} {
        lappend bank_trunk_nets [[[[$block findInst ${name}_$stage] findITerm Y] getNet] getName]
    }
    lappend bank_trunk_inputs [[$block findInst ${name}_1] findITerm A]
}

# Build the rest from the root net: the register tree, the trees behind
# the clock gates and the lane clocks' trees. The builder balances the
# gated branches only when it builds every net itself, so the bank trunk is
# kept out of its work by name rather than the other nets named to it. The
# port net is kept out too, because the builder otherwise puts two buffers
# between the pin and the root buffer beside it, 90 ps on every path.
detailed_placement
set skip_nets [concat $bank_trunk_nets [list [$clock_net getName]]]
puts "Tree builder skips [llength $skip_nets] nets: $skip_nets"
set_cts_config -skip_nets $skip_nets
unset_dont_use $cts_buffers
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}[tree_options $cts_max_skew 0] {*}$cts_options
set_dont_use $dont_use_cells

# Whether a buffer's input comes from a net through buffers alone, with no
# clock gate between
proc buffered_from {inst net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} {
            return 0
        }
        if {$input eq $net} {
            return 1
        }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
    return 0
}

# Hang each SRAM on the register tree's leaf buffer nearest its clock pin.
# A leaf behind a clock gate doesn't serve: one SRAM went on a gated
# branch, which stops its clock whenever that gate's registers idle, and
# sign-off's workload on the netlist read wrong data (runs/r07).
set leaf_buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [string match ${clock_port}_* [$inst getName]]} {
        continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
        continue
    }
    set register ""
    foreach iterm [$out getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set register [$iterm getInst]
            break
        }
    }
    if {$register ne "" && [buffered_from $inst $root_net]} {
        lappend leaf_buffers $inst
    }
}
if {![llength $leaf_buffers]} {
    error "no leaf buffer of the ungated register tree to hang the SRAMs on"
}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] ok sram_x sram_y
    set best ""
    set best_distance 1e12
    foreach inst $leaf_buffers {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    # A buffer of its own beside the leaf, on the leaf's input: hung on the
    # leaf itself, the SRAM's clock pin raised the slew at the leaf's
    # registers to 75.8 ps at TT, against 60 (sign-off of runs/r07)
    set sram_buffer [odb::dbInst_create $block [$best getMaster] [$best getName]_sram]
    set sram_net [odb::dbNet_create $block [$best getName]_sram_net]
    $sram_net setSigType CLOCK
    [$sram_buffer findITerm A] connect [[$best findITerm A] getNet]
    [$sram_buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    $sram_buffer setLocation {*}[$best getLocation]
    $sram_buffer setPlacementStatus PLACED
    puts [format "SRAM %s on a copy of %s, %.1f um away" [[$iterm getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Propagate the clocks for the balance below
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Mean arrival at the top's own core_clk registers
proc register_mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in {fwc_bank fakeram7_64x256}} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Mean arrival inside the banks, from the pin and the view's own tree
proc bank_mean_arrival {bank_pins lib_file} {
    set sum 0.0
    foreach bank_pin $bank_pins {
        set pin [get_pins [bank_pin_name $bank_pin]]
        set slew [get_property $pin slew_max_rise]
        set sum [expr {$sum + [get_property $pin arrival_max_rise] + [bank_internal_latency $lib_file $slew]}]
    }
    return [expr {$sum / [llength $bank_pins]}]
}

# Balance the registers against the banks' mean by delay buffers: in front
# of the register tree next to the root, or in front of each bank trunk
set bank_lib [lindex $block_libs 0]
set last_gap 0.0
for {set round 1} {$round <= $cts_balance_rounds} {incr round} {
    set registers [register_mean_arrival $clock_port]
    set banks [bank_mean_arrival $bank_pins $bank_lib]
    set gap [expr {$banks - $registers}]
    puts [format "Balance round %d: registers %.1f ps, banks %.1f ps, gap %.1f ps" $round $registers $banks $gap]
    if {abs($gap) < $cts_balance_step / 2 || $gap * $last_gap < 0} {
        break
    }
    set last_gap $gap
    if {$gap > 0} {
        set loads [lmap iterm [$root_net getITerms] {
            expr {[$iterm isInputSignal] && $iterm ni $bank_trunk_inputs ? $iterm : [continue]}
        }]
        set root_net [buffer_loads $root_net $loads $cts_delay_buffer ${clock_port}_delay_$round \
            [lindex $root_xy 0] [expr {[lindex $root_xy 1] - 1.0}]]
    } else {
        foreach input $bank_trunk_inputs {
            lassign [[$input getInst] getLocation] x y
            buffer_loads [$input getNet] [list $input] $cts_delay_buffer \
                [[$input getInst] getName]_delay_$round [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

# Repair setup and hold with the port budgets that follow the tree
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Report insertion delay and skew at SS, the banks' own latency included
report_clock_latency -include_internal_latency -digits 1 > $build_dir/cts.rpt
report_clock_skew -include_internal_latency -digits 1 >> $build_dir/cts.rpt
set report [open $build_dir/cts.rpt a]
puts $report [format "Register mean arrival %.1f ps, bank mean arrival %.1f ps" \
    [register_mean_arrival $clock_port] [bank_mean_arrival $bank_pins $bank_lib]]
foreach bank_pin $bank_pins {
    set pin [get_pins [bank_pin_name $bank_pin]]
    puts $report [format "Arrival at %s %.1f ps, slew %.1f ps" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
close $report
puts [exec cat $build_dir/cts.rpt]
write_timing_report $build_dir/cts

write_db $build_dir/cts.odb

# Top clock trees

set corners {ss ff}
source [file join [file dirname [info script]] top_session.tcl]
source [file join $flow_dir report.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir scan_leaf.tcl]
load_stage place
set cts_buffers $cts_tree_buffers
set cts_root_buffer $cts_tree_root_buffer
set block [ord::get_db_block]
set_wire_rc -clock -layer $cts_wire_layer

# Estimate the wires from global routes, which price each clock net by the
# layers that it takes. The placement estimate prices every clock wire at
# M5's resistance, and read the trunk and H-tree on M6 and M7 about 80 ps
# slower than routed, so the bank was balanced that much late.
proc estimate_clock_wires {} {
    global signal_layers clock_layers grt_adjustment
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $grt_adjustment
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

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

# Take the SRAMs off the clock. They are hung on the register tree once it
# stands.
foreach iterm $sram_pins {
    $iterm disconnect
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Gather the registers that core_clk reaches, through the clock gates too
set register_pins {}
set gates {}
foreach iterm $register_loads {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend register_pins $load
            }
        }
    } else {
        lappend register_pins $iterm
    }
}

# Span the tap grid over the registers, a few outliers aside
proc percentile {values share} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}
set xs {}
set ys {}
foreach iterm $register_pins {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
}
set grid_x0 [percentile $xs $cts_grid_trim]
set grid_x1 [percentile $xs [expr {1.0 - $cts_grid_trim}]]
set grid_y0 [percentile $ys $cts_grid_trim]
set grid_y1 [percentile $ys [expr {1.0 - $cts_grid_trim}]]
set cell_width [expr {($grid_x1 - $grid_x0) / $cts_grid_columns}]
set cell_height [expr {($grid_y1 - $grid_y0) / $cts_grid_rows}]
puts [format "Tap grid %d x %d over %.1f %.1f to %.1f %.1f, cells %.1f x %.1f um" $cts_grid_columns $cts_grid_rows \
    $grid_x0 $grid_y0 $grid_x1 $grid_y1 $cell_width $cell_height]

proc grid_cell {x y} {
    global grid_x0 grid_y0 cell_width cell_height cts_grid_columns cts_grid_rows
    set column [expr {min($cts_grid_columns - 1, max(0, int(floor(($x - $grid_x0) / $cell_width))))}]
    set row [expr {min($cts_grid_rows - 1, max(0, int(floor(($y - $grid_y0) / $cell_height))))}]
    return [list $column $row]
}

proc cell_centre {column row} {
    global grid_x0 grid_y0 cell_width cell_height
    return [list [expr {$grid_x0 + ($column + 0.5) * $cell_width}] [expr {$grid_y0 + ($row + 0.5) * $cell_height}]]
}

# Split pins in halves along the longer side until each part is small enough
proc split_cluster {pins size} {
    if {![llength $pins]} {
        return {}
    }
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set points [lmap iterm $pins {concat [iterm_xy $iterm] [list $iterm]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $points] / 2}]
    set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
    set second [lmap point [lrange $points $half end] {lindex $point 2}]
    return [concat [split_cluster $first $size] [split_cluster $second $size]]
}

proc centroid {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Copy each clock gate for every cluster of its registers, so that each copy
# stands beside the registers it drives and takes the place of a leaf
# buffer. A gate drove up to 256 registers across the die, and the tree
# behind it cost about 160 ps (runs/r06). A copy with under half a cluster
# is a smaller gate, to keep its delay near the others'.
set gate_master [[ord::get_db] findMaster $cts_gate_cell]
set small_gate_master [[ord::get_db] findMaster $cts_small_gate_cell]
set gate_instances {}
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads [lmap load [$gated_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    set index 0
    foreach pins [split_cluster $loads $cts_gate_cluster_size] {
        set master [expr {[llength $pins] * 2 >= $cts_gate_cluster_size ? $gate_master : $small_gate_master}]
        if {$index == 0} {
            set copy $gate
            $gate swapMaster $master
        } else {
            set name [$gate getName]_copy$index
            set copy [odb::dbInst_create $block $master $name]
            foreach pin {CLK ENA SE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$copy findITerm $pin] connect $net
                }
            }
            set out [odb::dbNet_create $block ${name}_clock]
            $out setSigType CLOCK
            [$copy findITerm GCLK] connect $out
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $out
            }
        }
        lassign [centroid $pins] x y
        $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $copy setPlacementStatus PLACED
        lappend gate_instances $copy
        incr index
    }
}
global_connect
puts "Clock gates: [llength $gates] copied to [llength $gate_instances]"

# Make a clock buffer at x, y with an output net of its own
proc clock_buffer {master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_clock]
    $out setSigType CLOCK
    [$buffer findITerm Y] connect $out
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc drive {buffer loads} {
    set out [[$buffer findITerm Y] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
}

# Build the H-tree over a range of grid cells and return its top buffer. A
# range splits into quarters, or halves where it is one cell wide, and a
# single cell holds a tap.
set htree_buffers {}
set tap_buffers {}
proc build_htree {column0 column1 row0 row1 name} {
    global cts_htree_buffer cts_tap_buffer htree_buffers tap_buffers
    lassign [cell_centre $column0 $row0] x0 y0
    lassign [cell_centre [expr {$column1 - 1}] [expr {$row1 - 1}]] x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$column1 - $column0 == 1 && $row1 - $row0 == 1} {
        set buffer [clock_buffer $cts_tap_buffer $name $x $y]
        dict set tap_buffers $column0,$row0 $buffer
        return $buffer
    }
    set columns [expr {$column1 - $column0 > 1 ? [list $column0 [expr {($column0 + $column1) / 2}] $column1] : [list $column0 $column1]}]
    set rows [expr {$row1 - $row0 > 1 ? [list $row0 [expr {($row0 + $row1) / 2}] $row1] : [list $row0 $row1]}]
    set children {}
    for {set i 0} {$i < [llength $columns] - 1} {incr i} {
        for {set j 0} {$j < [llength $rows] - 1} {incr j} {
            lappend children [build_htree [lindex $columns $i] [lindex $columns [expr {$i + 1}]] \
                [lindex $rows $j] [lindex $rows [expr {$j + 1}]] ${name}$i$j]
        }
    }
    set buffer [clock_buffer $cts_htree_buffer $name $x $y]
    drive $buffer [lmap child $children {$child findITerm A}]
    lappend htree_buffers $buffer
    return $buffer
}
set htree_top [build_htree 0 $cts_grid_columns 0 $cts_grid_rows ${clock_port}_h]
puts "H-tree: [llength $htree_buffers] buffers, [dict size $tap_buffers] taps"

# Sort the registers and gates by the cell that they stand in
set cell_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $bank_pins} {
        lassign [grid_cell {*}[iterm_xy $iterm]] column row
        dict lappend cell_loads $column,$row $iterm
    }
}

# In each cell, give every cluster of ungated registers a leaf buffer, and
# every group of leaves and gates a branch buffer, which the tap drives
set leaf_drivers $gate_instances
set branch_buffers {}
dict for {key loads} $cell_loads {
    set cell [string map {, _} $key]
    set registers {}
    set leaf_inputs {}
    foreach iterm $loads {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaf_inputs $iterm
        } else {
            lappend registers $iterm
        }
    }
    set index 0
    foreach pins [split_cluster $registers $cts_leaf_size] {
        set leaf [clock_buffer $cts_leaf_buffer leaf_${clock_port}_${cell}_$index {*}[centroid $pins]]
        drive $leaf $pins
        lappend leaf_inputs [$leaf findITerm A]
        lappend leaf_drivers $leaf
        incr index
    }
    set branch_inputs {}
    set index 0
    foreach pins [split_cluster $leaf_inputs $cts_branch_size] {
        set branch [clock_buffer $cts_branch_buffer branch_${clock_port}_${cell}_$index {*}[centroid $pins]]
        drive $branch $pins
        lappend branch_inputs [$branch findITerm A]
        lappend branch_buffers $branch
        incr index
    }
    # Split the cell's branches between taps side by side at the cell's
    # centre, so that each tap net spans part of the cell. One tap for 32
    # branches over a 44 x 58 um cell took 67 ps to its far branches once
    # the net was drawn at the default width, against 36 ps for 14. Every
    # cell gets as many taps, so that the H-tree's loads stay equal.
    set tap [dict get $tap_buffers $key]
    set share [expr {int(ceil(double([llength $branch_inputs]) / $cts_taps_per_cell))}]
    set index 0
    foreach pins [split_cluster $branch_inputs $share] {
        if {$index > 0} {
            lassign [$tap getLocation] x y
            set extra [clock_buffer [[$tap getMaster] getName] [$tap getName]_$index \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            [$extra findITerm A] connect [[$tap findITerm A] getNet]
            dict set tap_buffers $key,$index $extra
            drive $extra $pins
        } else {
            drive $tap $pins
        }
        incr index
    }
}
puts "Local trees: [llength $leaf_drivers] leaves and gates, [llength $branch_buffers] branches"

# Run the trunk from the root west along the north band, then south to the
# H-tree's top, with a repeater every trunk step
proc trunk_points {from to step} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set west [expr {abs($to_x - $from_x)}]
    set length [expr {$west + abs($to_y - $from_y)}]
    set count [expr {int(ceil($length / $step)) - 1}]
    set points {}
    for {set k 1} {$k <= $count} {incr k} {
        set along [expr {$length * $k / ($count + 1)}]
        if {$along <= $west} {
            lappend points [list [expr {$from_x + ($to_x > $from_x ? $along : -$along)}] $from_y]
        } else {
            set down [expr {$along - $west}]
            lappend points [list $to_x [expr {$from_y + ($to_y > $from_y ? $down : -$down)}]]
        }
    }
    return $points
}
lassign [$htree_top getLocation] top_x top_y
set top_xy [list [ord::dbu_to_microns $top_x] [ord::dbu_to_microns $top_y]]
set trunk_from [list [lindex $root_xy 0] [expr {[lindex $root_xy 1] - 4.0}]]
set load [$htree_top findITerm A]
set points [lreverse [trunk_points $trunk_from $top_xy $cts_htree_step]]
set index [llength $points]
foreach point $points {
    set repeater [clock_buffer $cts_htree_buffer ${clock_port}_trunk$index {*}$point]
    drive $repeater [list $load]
    lappend htree_buffers $repeater
    set load [$repeater findITerm A]
    incr index -1
}
$load connect $root_net
puts [format "Trunk to the H-tree: %.1f um with %d repeaters" \
    [expr {abs([lindex $top_xy 0] - [lindex $trunk_from 0]) + abs([lindex $top_xy 1] - [lindex $trunk_from 1])}] [llength $points]]

# Route the root, trunk, H-tree, tap and bank feed nets on the upper layers
# under a rule that doubles the spacing and keeps the layers' width
create_ndr -name clock_trunk -width $cts_ndr_width -spacing $cts_ndr_spacing

# Point at a distance along a path of corner points
proc path_point {corners along} {
    set previous [lindex $corners 0]
    foreach point [lrange $corners 1 end] {
        lassign $previous x0 y0
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$along <= $length || $point eq [lindex $corners end]} {
            set share [expr {$length > 0 ? min(1.0, $along / $length) : 0.0}]
            return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        }
        set along [expr {$along - $length}]
        set previous $point
    }
}

# Feed a bank pin through H-tree buffers on the trunk's wires, west along
# the north band to a turn point and back east, so that its wire class,
# buffers and stage spacing match the top's path. The detour past the pin
# sets the feed's delay. An earlier feed of the same name is replaced.
proc build_bank_feed {bank_pin root_net detour name} {
    global block root_xy cts_htree_buffer cts_feed_stages cts_htree_layers
    set old {}
    for {set index 1} {[set inst [$block findInst ${name}_$index]] ne "NULL"} {incr index} {
        set out [[$inst findITerm Y] getNet]
        unset_dont_touch [get_cells [$inst getName]]
        unset_dont_touch [get_nets [$out getName]]
        lappend old $inst $out
    }
    $bank_pin disconnect
    $bank_pin connect $root_net
    foreach {inst out} $old {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
    lassign [pin_centre [$bank_pin getBBox]] bank_x bank_y
    lassign $root_xy root_x root_y
    set turn_x [expr {$bank_x - $detour}]
    set band_y [expr {$root_y - 2.0}]
    set corners [list $root_xy [list $turn_x $root_y] [list $turn_x $band_y] [list $bank_x $band_y] \
        [list $bank_x [expr {$bank_y + 2.0}]]]
    set length [expr {($root_x - $turn_x) + 2.0 + ($bank_x - $turn_x) + ($band_y - $bank_y - 2.0)}]
    set stages $cts_feed_stages
    set load $bank_pin
    set nets {}
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set buffer [clock_buffer $cts_htree_buffer ${name}_$stage {*}[path_point $corners [expr {$length * $stage / $stages}]]]
        drive $buffer [list $load]
        set load [$buffer findITerm A]
        lappend nets [[[$buffer findITerm Y] getNet] getName]
    }
    $load connect $root_net
    global_connect
    foreach net $nets {
        assign_ndr -ndr clock_trunk -net $net
    }
    set_net_routing -layers $cts_htree_layers [lmap net $nets {get_nets $net}]
    puts [format "Bank feed %s: %.1f um in %d stages, turning at x %.1f" $name $length $stages $turn_x]
    return [list $load $nets]
}

# Hold a bank feed's buffers and nets against later steps
proc hold_feed {nets} {
    global block
    foreach net $nets {
        set_dont_touch [get_nets $net]
        set_dont_touch [get_cells [[[[$block findNet $net] getFirstOutput] getInst] getName]]
    }
}

set bank_trunk_nets {}
set bank_trunk_inputs {}
set bank_feeds {}
foreach bank_pin $bank_pins {
    set name ${clock_port}_bank[regsub -all {\D+} [[$bank_pin getInst] getName] {}]
    lassign [build_bank_feed $bank_pin $root_net $cts_feed_detour $name] input nets
    lappend bank_trunk_nets {*}$nets
    lappend bank_trunk_inputs $input
    lappend bank_feeds [list $bank_pin $name]
}

set tap_list [dict values $tap_buffers]
set upper_nets [list [$root_net getName]]
foreach buffer [concat $htree_buffers $tap_list] {
    lappend upper_nets [[[$buffer findITerm Y] getNet] getName]
}
foreach net $upper_nets {
    assign_ndr -ndr clock_trunk -net $net
}
set_net_routing -layers $cts_htree_layers [lmap net $upper_nets {get_nets $net}]

# Legalize, then hold the designed tree against later steps
detailed_placement
foreach buffer [concat $htree_buffers $tap_list] {
    $buffer setPlacementStatus FIRM
}
foreach inst [concat $htree_buffers $leaf_drivers $branch_buffers] {
    set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
}
foreach buffer $htree_buffers {
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
}
hold_feed $bank_trunk_nets

# Build the lane clocks' trees, with every core_clk net left out
set local_nets {}
foreach inst [concat $tap_list $leaf_drivers $branch_buffers] {
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    lappend local_nets [[[$inst findITerm $output] getNet] getName]
}
set skip_nets [concat $bank_trunk_nets $upper_nets $local_nets [list [$clock_net getName]]]
set_cts_config -skip_nets $skip_nets
unset_dont_use $cts_buffers
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}[tree_options $cts_max_skew 0] -no_gate_clones {*}$cts_options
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
estimate_clock_wires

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

# Arrival at SS over pins: least, mean and most
proc arrival_range {pins} {
    set values [lmap pin $pins {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%.1f to %.1f, mean %.1f (%d pins)" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [llength $values]]
}

proc iterm_pins {iterms} {
    return [lmap iterm $iterms {get_pins [bank_pin_name $iterm]}]
}

# Write core_clk's arrival at each level of the tree at SS, the registers'
# spread, the path to the latest register, and the bank's sinks from its view
proc write_budget {channel} {
    global block clock_port htree_top tap_buffers bank_pins block_libs
    set taps [dict values $tap_buffers]
    puts $channel "Budget of core_clk at SS"
    puts $channel "  root buffer output: [arrival_range [iterm_pins [list [[$block findInst ${clock_port}_root] findITerm Y]]]]"
    puts $channel "  H-tree top input: [arrival_range [iterm_pins [list [$htree_top findITerm A]]]]"
    puts $channel "  tap inputs: [arrival_range [iterm_pins [lmap tap $taps {$tap findITerm A}]]]"
    puts $channel "  tap outputs: [arrival_range [iterm_pins [lmap tap $taps {$tap findITerm Y}]]]"
    set top_sinks {}
    foreach pin [all_registers -clock $clock_port -clock_pins] {
        if {![regexp {^(ICG|fwc_bank)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend top_sinks $pin
        }
    }
    puts $channel "  top sinks: [arrival_range $top_sinks]"
    set top_values [lmap pin $top_sinks {get_property $pin arrival_max_rise}]
    set sorted [lsort -real $top_values]
    set count [llength $sorted]
    puts $channel [format "  top sinks at 1%%, 50%%, 99%%: %.1f %.1f %.1f" [lindex $sorted [expr {$count / 100}]] \
        [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 99 / 100}]]]

    # Trace the latest register's clock back to the root
    set pin [lindex $top_sinks [lsearch -exact $top_values [lindex $sorted end]]]
    puts $channel "  latest top sink [get_full_name $pin]:"
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $candidate is_clock]} {
                set input $candidate
            }
        }
        lassign [[$block findInst [string map {\\ {}} [get_full_name $cell]]] getLocation] x y
        puts $channel [format "    %-40s %-24s in %6.1f out %6.1f at %.0f %.0f" [get_full_name $cell] [get_property $cell ref_name] \
            [get_property $input arrival_max_rise] [get_property $driver arrival_max_rise] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set pin $input
    }

    # Add the view's least and most tree delay to each bank pin's arrival
    set file [open [lindex $block_libs 0]]
    set text [read $file]
    close $file
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    foreach bank_pin $bank_pins {
        set pin [get_pins [bank_pin_name $bank_pin]]
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        set range {}
        foreach kind {min max} {
            regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]*)\"" $text -> template values
            regexp "lu_table_template\\($template\\)\\s*.\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]*)\"" $text -> slews
            lappend range [expr {$arrival + [interpolate [split $slews ,] [split $values ,] $slew]}]
        }
        puts $channel [format "  bank pin %.1f, its sinks %.1f to %.1f" $arrival {*}$range]
        set earliest [expr {min($earliest, [lindex $range 0])}]
        set latest [expr {max($latest, [lindex $range 1])}]
    }
    puts $channel [format "  insertion %.1f ps, skew %.1f ps" $latest [expr {$latest - $earliest}]]
}

# Registers that a tree cell drives, through buffers and gates below it
proc driven_registers {inst} {
    set pins {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set out [[$current findITerm [expr {[string match ICG* [[$current getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
        foreach iterm [$out getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|ICG)} $master]} {
                lappend queue [$iterm getInst]
            } else {
                lappend pins [get_pins [bank_pin_name $iterm]]
            }
        }
    }
    return $pins
}

proc register_median {} {
    set values {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![regexp {^(ICG|fwc_bank)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

# Size each cell one step down its ladder where its registers are early
# against the median, and one step up where they are late
# Worst slew at the loads of a cell's output
proc output_slew {inst} {
    set worst 0.0
    set net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}

proc even_out {insts ladders tolerance} {
    global cts_even_max_slew
    set registers {}
    foreach inst $insts {
        dict set registers $inst [driven_registers $inst]
    }
    set median [register_median]
    set changed 0
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        foreach ladder $ladders {
            set step [lsearch -exact $ladder $master]
            if {$step >= 0} {
                break
            }
        }
        set pins [dict get $registers $inst]
        if {$step < 0 || ![llength $pins]} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
        if {$mean < $median - $tolerance && $step < [llength $ladder] - 1} {
            incr step
        } elseif {$mean > $median + $tolerance && $step > 0} {
            incr step -1
        } else {
            continue
        }
        set cell [get_cells [string map {\\ {}} [$inst getName]]]
        unset_dont_touch $cell
        set old_master [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
        # Keep the larger cell where the smaller one's loads would see a slew
        # over the aim, since the clock pins' limit of 60 ps at TT was broken
        # at 18 gate copies behind BUFx8 branches (runs/r08)
        if {[output_slew $inst] > $cts_even_max_slew} {
            $inst swapMaster $old_master
            set_dont_touch $cell
            continue
        }
        set_dont_touch $cell
        incr changed
    }
    puts [format "Evened out: median %.1f ps, %d of %d drivers resized" $median $changed [llength $insts]]
}

# Even out the local trees: leaves and gates, then branches, then taps
for {set round 1} {$round <= $cts_even_rounds} {incr round} {
    even_out $leaf_drivers $cts_leaf_ladders $cts_even_tolerance
    estimate_clock_wires
    even_out $branch_buffers [list $cts_branch_ladder] $cts_even_tolerance
    estimate_clock_wires
    even_out [dict values $tap_buffers] [list $cts_tap_ladder] $cts_even_tolerance
    estimate_clock_wires
}
detailed_placement
estimate_clock_wires
write_budget stdout

# Balance the banks' mean against the registers' by the bank feeds' detour,
# at the rate that the last change measured, or by delay buffers in front
# of the register tree next to the root where a feed without detour is late
set bank_lib [lindex $block_libs 0]
set detour $cts_feed_detour
set rate $cts_feed_rate
set last_gap 0.0
set last_detour $detour
for {set round 1} {$round <= $cts_balance_rounds} {incr round} {
    set registers [register_mean_arrival $clock_port]
    set banks [bank_mean_arrival $bank_pins $bank_lib]
    set gap [expr {$banks - $registers - $cts_balance_offset}]
    puts [format "Balance round %d: registers %.1f ps, banks %.1f ps, gap %.1f ps to the aim, detour %.1f um" \
        $round $registers $banks $gap $detour]
    if {abs($gap) < $cts_balance_tolerance} {
        break
    }
    if {$round > 1 && $detour != $last_detour} {
        set measured [expr {($gap - $last_gap) / (2.0 * ($detour - $last_detour))}]
        if {$measured > 0.1 && $measured < 1.0} {
            set rate $measured
        }
    }
    set last_gap $gap
    set last_detour $detour
    if {$gap > 0 && $detour == 0} {
        set loads [lmap iterm [$root_net getITerms] {
            expr {[$iterm isInputSignal] && $iterm ni $bank_trunk_inputs ? $iterm : [continue]}
        }]
        set root_net [buffer_loads $root_net $loads $cts_delay_buffer ${clock_port}_delay_$round \
            [lindex $root_xy 0] [expr {[lindex $root_xy 1] - 1.0}]]
    } else {
        set detour [expr {max(0.0, min($cts_feed_most_detour, $detour - $gap / (2.0 * $rate)))}]
        set bank_trunk_inputs {}
        foreach feed $bank_feeds {
            lassign $feed bank_pin name
            lassign [build_bank_feed $bank_pin $root_net $detour $name] input nets
            lappend bank_trunk_inputs $input
            hold_feed $nets
        }
    }
    detailed_placement
    estimate_clock_wires
}

# Stitch the chains again by leaf, on the propagated clocks
restitch_by_leaf $scan_chains scan_in scan_out $sync_first_patterns $build_dir/scan_chains.txt
estimate_parasitics -placement

# Repair setup and hold with the port budgets that follow the tree
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Report insertion delay and skew at SS, the banks' own latency included
estimate_clock_wires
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

write_budget $report
close $report
puts [exec cat $build_dir/cts.rpt]
write_timing_report $build_dir/cts

write_db $build_dir/cts.odb

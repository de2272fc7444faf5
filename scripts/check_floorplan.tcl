# Floorplan and scan check

set level $::env(LEVEL)
set placed_def $::env(PLACED_DEF)
set figures_file $::env(FIGURES_FILE)
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : ""}]
set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $script_dir] flow]

# Read the flow's settings and the placed design
source $flow_dir/kit.tcl
source $flow_dir/$level.cfg.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Checking the $level floorplan in $placed_def"

# Apply deliberate faults, for the test that shows the check failing
if {[info exists ::env(FLOORPLAN_EDITS)] && $::env(FLOORPLAN_EDITS) ne ""} {
    puts "Applying the edits in $::env(FLOORPLAN_EDITS)"
    source $::env(FLOORPLAN_EDITS)
}

# Rows of signoff/pending that name items of this check
set pending {}
if {$pending_file ne ""} {
    set file [open $pending_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^(floorplan/\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $file
}

# Results: each item is passed, failed or open (failed and listed as pending)
set results {}
proc report {item ok message} {
    global level pending results
    set key floorplan/$level/$item
    if {$ok} {
        set state pass
    } elseif {[lsearch -glob $pending $key] >= 0 || $key in $pending} {
        set state open
    } else {
        set state FAIL
    }
    dict lappend results $item $state
    puts [format "%-5s %-28s %s" $state $item $message]
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

proc name_of {object} {
    return [string map {\\ {}} [$object getName]]
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "Die %.3f x %.3f um, core %.1f um2" $die_width $die_height $core_area]

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        lappend cells $inst
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# Utilization
set macro_area 0.0
set hard_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "fwc_bank"} {
        set hard_area [expr {$hard_area + $area}]
    } else {
        set macro_area [expr {$macro_area + $area}]
    }
}
set own_pct [expr {100.0 * ($cell_area + $macro_area + $hard_area) / $core_area}]
puts [format "Cells %.1f um2, macros %.1f um2, blocks %.1f um2, %.1f%% of the core" \
    $cell_area $macro_area $hard_area $own_pct]
set figures [open $figures_file w]
puts $figures [list cell_area_um2 $cell_area macro_area_um2 $macro_area utilization_pct $own_pct]
close $figures

# The target is the flat figure at the top, which counts each bank by its
# cells and macros and not by its outline
if {$level eq "top"} {
    set bank_file $::env(BANK_FIGURES_FILE)
    if {![file exists $bank_file]} {
        report utilization 0 "no figures of the bank in $bank_file"
    } else {
        set file [open $bank_file]
        set bank [read $file]
        close $file
        set bank_count 0
        foreach inst $macros {
            if {[[$inst getMaster] getName] eq "fwc_bank"} {
                incr bank_count
            }
        }
        set flat_area [expr {$cell_area + $macro_area + $bank_count * \
            ([dict get $bank cell_area_um2] + [dict get $bank macro_area_um2])}]
        set flat_pct [expr {100.0 * $flat_area / $core_area}]
        report utilization [expr {abs($flat_pct - 62.0) <= 1.0}] \
            [format "%.1f%% flat over %d banks, against 62%% within 1 point" $flat_pct $bank_count]
    }
}

# Macros: inside the core, on the grid, fixed, apart from each other
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[name_of $inst] outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend bad "[name_of $inst] off the grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "[name_of $inst] is [$inst getPlacementStatus]"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]] &&
            [string compare [$inst getName] [$other getName]] < 0} {
            lappend bad "[name_of $inst] overlaps [name_of $other]"
        }
    }
}
report macros_legal [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "[llength $macros] macros"}]

# Keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach cell $cells {
        if {[overlap [corners [$cell getBBox]] $keep_out]} {
            lappend bad "[name_of $cell] in the keep-out of [name_of $inst]"
        }
    }
}
report keep_outs [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] cells, [join [lrange $bad 0 2] {; }]" : "$macro_halo um round every macro"}]

# Supplies: every supply pin of every instance on a net of its kind
set bad {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend bad "[name_of $inst]/[[$iterm getMTerm] getName]"
        }
    }
}
report supplies [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] pins unconnected, [join [lrange $bad 0 2] {, }]" : "every supply pin connected"}]

# Pins: the edge of each port, and its place along the edge
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}

proc pin_edge {box} {
    global die dbu
    set tolerance $dbu
    if {[$box yMax] >= [$die yMax] - $tolerance} { return north }
    if {[$box yMin] <= [$die yMin] + $tolerance} { return south }
    if {[$box xMin] <= [$die xMin] + $tolerance} { return west }
    if {[$box xMax] >= [$die xMax] - $tolerance} { return east }
    return inside
}

proc ports_matching {pattern} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}

# Check that every port of the patterns is on the edge; return their x span
proc check_edge {item edge patterns} {
    set bad {}
    set count 0
    set low ""
    set high ""
    foreach pattern $patterns {
        set found [ports_matching $pattern]
        if {[llength $found] == 0} {
            lappend bad "no port $pattern"
        }
        foreach bterm $found {
            incr count
            set box [pin_box $bterm]
            if {$box eq ""} {
                lappend bad "[$bterm getName] unplaced"
                continue
            }
            set side [pin_edge $box]
            if {$side ne $edge} {
                lappend bad "[$bterm getName] $side"
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$low eq "" || $x < $low} { set low $x }
            if {$high eq "" || $x > $high} { set high $x }
        }
    }
    report $item [expr {[llength $bad] == 0}] \
        [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "$count pins on the $edge edge"}]
    return [list $low $high]
}

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set width [$die dx]
if {$level eq "bank"} {
    lassign [check_edge clock_pin north core_clk] clock_x
    report clock_pin_middle [expr {$clock_x ne "" && abs($clock_x - $middle) <= 0.1 * $width}] \
        [format "core_clk at %.1f um, middle %.1f um" [microns $clock_x] [microns $middle]]
    check_edge fill_drain_pins north {fill_* drain_*}
    check_edge request_pins south {rst req_* rsp_* stat_*}
    check_edge scan_pins south {scan_*}
} else {
    check_edge flash_pins north {fb_*}
    lassign [check_edge clock_pin north {core_clk core_rst_n}] low
    report clock_pin_east [expr {$low ne "" && $low >= [$die xMax] - 0.1 * $width}] \
        [format "core_clk and core_rst_n from %.1f um, east end at %.1f um" [microns $low] [microns [$die xMax]]]
    check_edge scan_pins west {scan_*}

    # Lanes in order from west to east, with tx_clk between lanes 1 and 2
    set spans {}
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        lappend spans [check_edge lane${lane}_pins south \
            [list rx_clk$lane rx_rst_n$lane rx_data$lane* tx_data$lane*]]
    }
    set bad {}
    for {set lane 1} {$lane < $lane_count} {incr lane} {
        if {[lindex $spans $lane 0] <= [lindex $spans $lane-1 1]} {
            lappend bad "lane $lane overlaps or precedes lane [expr {$lane - 1}]"
        }
    }
    report lane_order [expr {[llength $bad] == 0}] \
        [expr {[llength $bad] ? [join $bad "; "] : "lanes 0 to [expr {$lane_count - 1}] west to east"}]
    lassign [check_edge tx_clock_pins south {tx_clk tx_rst_n}] low high
    report tx_clock_between [expr {$low > [lindex $spans 1 1] && $high < [lindex $spans 2 0]}] \
        "tx_clk and tx_rst_n between lanes 1 and 2"

    # Lanes clear of the bank row to their east
    set bank_west ""
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fwc_bank"} {
            set x [[$inst getBBox] xMin]
            if {$bank_west eq "" || $x < $bank_west} { set bank_west $x }
        }
    }
    set lanes_east [lindex $spans end 1]
    report lanes_west_of_bank [expr {$bank_west ne "" && $lanes_east ne ""
        && [microns $lanes_east] <= [microns $bank_west] - $lane_bank_clearance + 0.5}] \
        [format "last lane pin at %s um, bank row from %s um, clearance %.1f um" \
            [expr {$lanes_east eq "" ? "none" : [format %.1f [microns $lanes_east]]}] \
            [expr {$bank_west eq "" ? "none" : [format %.1f [microns $bank_west]]}] $lane_bank_clearance]
}

# Macro orientation and order
if {$level eq "bank"} {
    set bad {}
    set west 0
    set east 0
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
            continue
        }
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {([$box xMin] + [$box xMax]) / 2 < $middle} {
            incr west
            if {$orient ne "MY"} {
                lappend bad "[name_of $inst] west and $orient"
            }
        } else {
            incr east
            if {$orient ne "R0"} {
                lappend bad "[name_of $inst] east and $orient"
            }
        }
    }
    report page_buffer_orientation [expr {[llength $bad] == 0 && $west == 4 && $east == 4}] \
        [expr {[llength $bad] ? [join $bad "; "] : "$west mirrored west, $east unmirrored east"}]
} else {
    set order {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fwc_bank" &&
            [regexp $bank_regexp [name_of $inst] -> index]} {
            lappend order [list [[$inst getBBox] xMin] $index]
        }
    }
    set indexes [lmap item [lsort -integer -index 0 $order] {lindex $item 1}]
    report bank_order [expr {$indexes eq [lsort -integer $indexes] && [llength $indexes] > 0}] \
        "banks west to east: $indexes"
}

# Routing layers: signal pins on M1 to M7
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set bad {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[lsearch $layer_order $layer] > [lsearch $layer_order M7]} {
                lappend bad "[$bterm getName] on $layer"
            }
        }
    }
}
foreach inst $macros {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING" &&
                    [lsearch $layer_order [$layer getName]] > [lsearch $layer_order M7]} {
                    lappend bad "[[$inst getMaster] getName]/[$mterm getName] on [$layer getName]"
                }
            }
        }
    }
}
report signal_layers [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "signal pins on M1 to M7"}]

# Supply layers: the bank's pins on M7, the top's grid on M8 and M9
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            dict set supply_layers [$net getName] [[$wire getTechLayer] getName] 1
        }
    }
}
set expected [expr {$level eq "bank" ? "M7" : "M8 M9"}]
set bad {}
foreach net {VDD VSS} {
    foreach layer $expected {
        if {![dict exists $supply_layers $net $layer]} {
            lappend bad "$net has no straps on $layer"
        }
    }
}
report supply_layers [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join $bad "; "] : "VDD and VSS straps on $expected"}]

# Scan chains
proc is_flop {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match *DFF* $name] || [string match SDF* $name]}]
}

proc has_async_pin {inst} {
    foreach pin {RESET SET RESETN SETN} {
        if {[[$inst getMaster] findMTerm $pin] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc is_scan_flop {inst} {
    return [expr {[is_flop $inst] && [[$inst getMaster] findMTerm SI] ne "NULL"}]
}

# Cells with one signal input and one output, which a chain or a clock passes through
proc single_input {inst} {
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    if {[llength $inputs] == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]} {
        return [lindex $inputs 0]
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port of a flop, searched back through the clock network. A latch or
# flop on the way is followed only through its clock pin.
proc clock_of {inst} {
    set nets [list [[$inst findITerm CLK] getNet]]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            set driver [driver_of $net]
            if {$driver eq ""} {
                continue
            }
            set cell [$driver getInst]
            foreach iterm [$cell getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
                    ($pin eq "CLK" || [$cell findITerm CLK] eq "NULL")} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

# Where a net leads through buffers and inverters: SI pins, ports and block pins
proc chain_sinks {net} {
    set found {}
    set seen [dict create $net 1]
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[[$inst getMaster] isBlock]} {
                    lappend found [list block $inst $pin]
                } elseif {$pin eq "SI" && [is_scan_flop $inst]} {
                    lappend found [list flop $inst]
                } elseif {[single_input $inst] ne ""} {
                    set out [[output_of $inst] getNet]
                    if {$out ne "NULL" && ![dict exists $seen $out]} {
                        dict set seen $out 1
                        lappend next $out
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# A synchronizer's first stage: its D comes straight from a flop of another clock
proc is_sync_first {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set cell [$driver getInst]
        if {[is_flop $cell]} {
            return [expr {[clock_of $cell] ne [clock_of $inst]}]
        }
        set input [single_input $cell]
        if {$input eq ""} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Expected clock of each chain from the flow's settings, and the banks' chains
set expected {}
dict for {clock indexes} $scan_chains {
    foreach index $indexes {
        dict set expected $index $clock
    }
}
set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fwc_bank" && [regexp $bank_regexp [name_of $inst] -> index]} {
        dict set banks $index $inst
        for {set chain 0} {$chain < 4} {incr chain} {
            dict set expected [expr {4 * $index + $chain}] "bank $index"
        }
    }
}
set port_count [llength [ports_matching scan_in*]]

# Trace each chain from its scan_in port
set chained {}
set bad_domain {}
set bad_end {}
set broken {}
set lengths {}
set unused {}
for {set index 0} {$index < $port_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]

    # Skip a port of an absent bank, which nothing reads
    if {![dict exists $expected $index] && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
        lappend unused $index
        continue
    }
    set flops {}
    set clocks {}
    set through ""
    set end ""
    while {$net ne "NULL" && $end eq ""} {
        set sinks [chain_sinks $net]
        set next [lsearch -all -inline -index 0 $sinks flop]
        set ports [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $sinks port] scan_out*]
        set pins [lsearch -all -inline -glob -index 2 [lsearch -all -inline -index 0 $sinks block] scan_in*]
        if {[llength $next] + [llength $ports] + [llength $pins] != 1} {
            set found [lmap sink $sinks {expr {[lindex $sink 0] eq "port" ? [lindex $sink 1] : [name_of [lindex $sink 1]]}}]
            set end "broken after [llength $flops] flops, at [name_of $net] to [llength $found] ends ([join [lrange $found 0 2] {, }])"
            break
        }
        if {[llength $ports]} {
            set end [lindex $ports 0 1]
        } elseif {[llength $pins]} {
            lassign [lindex $pins 0] kind inst pin
            set through "[name_of $inst]/$pin"
            set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
        } else {
            set flop [lindex $next 0 1]
            if {[dict exists $chained $flop]} {
                set end "loops back"
                break
            }
            dict set chained $flop $index
            lappend flops $flop
            dict set clocks [clock_of $flop] 1
            set net [[$flop findITerm QN] getNet]
        }
    }
    if {$end ne "scan_out\[$index\]"} {
        lappend broken "chain $index: [expr {$end eq {} ? {no scan_out} : $end}]"
        continue
    }
    set want [expr {[dict exists $expected $index] ? [dict get $expected $index] : "none"}]
    if {[string match "bank *" $want]} {
        set bank [dict get $banks [lindex $want 1]]
        set pin "[name_of $bank]/scan_in\[[expr {$index % 4}]\]"
        if {[llength $flops] || $through ne $pin} {
            lappend bad_domain "chain $index does not pass straight through $pin"
        }
        continue
    }
    if {[dict keys $clocks] ne [list $want]} {
        lappend bad_domain "chain $index on [dict keys $clocks], not $want"
    }
    if {[llength $flops] && [is_sync_first [lindex $flops end]]} {
        lappend bad_end "chain $index ends on [name_of [lindex $flops end]]"
    }
    dict lappend lengths $want [llength $flops]
}
report chains_traced [expr {[llength $broken] == 0}] \
    [expr {[llength $broken] ? [join [lrange $broken 0 4] "; "] :
        "[expr {$port_count - [llength $unused]}] chains from scan_in to scan_out, [llength $unused] ports unused"}]
report chains_by_domain [expr {[llength $bad_domain] == 0}] \
    [expr {[llength $bad_domain] ? [join [lrange $bad_domain 0 4] "; "] : [join [lmap {clock counts} $lengths {format "%s %d" $clock [llength $counts]}] ", "]}]
report chain_ends [expr {[llength $bad_end] == 0}] \
    [expr {[llength $bad_end] ? [join $bad_end "; "] : "no chain ends on a synchronizer's first stage"}]

# Chain counts: four in the bank; at the top one for each lane clock and
# tx_clk, and core_clk chains of 1,000 flops at most
set bad {}
dict for {clock counts} $lengths {
    puts "  $clock chains: $counts"
    if {$level eq "bank"} {
        if {[llength $counts] != 4} {
            lappend bad "$clock has [llength $counts] chains"
        }
        continue
    }
    if {$clock ne "core_clk" && [llength $counts] != 1} {
        lappend bad "$clock has [llength $counts] chains"
    }
    if {$clock eq "core_clk" && [tcl::mathfunc::max {*}$counts] > 1000} {
        lappend bad "core_clk chains of up to [tcl::mathfunc::max {*}$counts] flops"
    }
}
report chain_lengths [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join $bad "; "] : "chains by domain as planned"}]

# Every scan flop on a chain, and only reset synchronizers left out
set loose {}
set unscanned {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    if {[is_scan_flop $inst]} {
        if {![dict exists $chained $inst]} {
            lappend loose [name_of $inst]
        }
    } elseif {![has_async_pin $inst]} {
        lappend unscanned [name_of $inst]
    }
}
report flops_chained [expr {[llength $loose] == 0 && [llength $unscanned] == 0}] \
    [expr {[llength $loose] || [llength $unscanned] ?
        "[llength $loose] scan flops off every chain, [llength $unscanned] flops without scan or reset: [join [lrange [concat $loose $unscanned] 0 2] {, }]" :
        "[dict size $chained] scan flops, all on chains"}]


# Verdict, and pending rows that no longer fail
set failed 0
set passed 0
dict for {item states} $results {
    if {"FAIL" in $states} {
        incr failed
    } else {
        incr passed
    }
}
foreach key $pending {
    if {![string match floorplan/$level/* $key]} {
        continue
    }
    set item [string range $key [string length floorplan/$level/] end]
    if {[dict exists $results $item] && "open" ni [dict get $results $item]} {
        puts "FAIL  $key is listed in signoff/pending but does not fail"
        incr failed
    }
}
puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}

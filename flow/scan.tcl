# Scan swap and stitching

# Replace each plain flop with its scan twin, pins D, CLK and QN kept
proc swap_scan_flops {exclude_patterns scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavour]} {
            continue
        }
        set name [$inst getName]
        if {[matches_any [string map {\\ {}} $name] $exclude_patterns]} {
            lappend kept $name
            continue
        }
        set scan_master [$db findMaster SDFH${size}_$flavour]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "Swapped $swapped flops for scan flops, kept [llength $kept] out of the chains"
    foreach name $kept {
        puts "  not scanned: $name"
    }

    # Give scan_en to every clock gate whose test enable is open or tied
    set gates 0
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        incr gates
        set enable [$inst findITerm SE]
        set net [$enable getNet]
        if {$net eq "NULL" || [is_tied $net]} {
            $enable connect $enable_net
            incr moved
        }
    }
    puts "Clock gates: $gates, test enable moved to $scan_enable on $moved"
}

proc is_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Follow a clock pin back through gates and buffers to its input port
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Centre of a port's pin, and the die edge that it lies on
proc pin_place {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [[ord::get_db_block] getDieArea]
    set distances [list \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
    set edge [lindex [lsort -integer -index 1 $distances] 0 0]
    return [list $x $y $edge]
}

# Place of a flop along an edge, and its distance from that edge
proc edge_coordinates {inst edge} {
    lassign [$inst getLocation] x y
    set die [[ord::get_db_block] getDieArea]
    switch $edge {
        west { return [list $y [expr {$x - [$die xMin]}]] }
        east { return [list $y [expr {[$die xMax] - $x}]] }
        south { return [list $x [expr {$y - [$die yMin]}]] }
        north { return [list $x [expr {[$die yMax] - $y}]] }
    }
}

# Share the flops of one clock out to its chains by their place along the
# edge of the scan pins. Each chain runs away from the edge through one half
# of its share and back through the other, so that it starts and ends near
# its pins. Returns a dict of chain index to ordered flops.
proc order_chains {insts indexes scan_out} {
    set block [ord::get_db_block]
    set pins {}
    foreach index $indexes {
        lappend pins [list $index {*}[pin_place [$block findBTerm "$scan_out\[$index\]"]]]
    }
    set edge [lindex $pins 0 3]
    set along [expr {$edge in {west east} ? 2 : 1}]
    set pins [lsort -integer -index $along $pins]

    set keyed {}
    foreach inst $insts {
        lappend keyed [list {*}[edge_coordinates $inst $edge] $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]

    set count [llength $pins]
    set total [llength $keyed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set share [lrange $keyed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set middle [expr {[llength $share] / 2}]
        set out [lsort -integer -index 1 [lrange $share 0 [expr {$middle - 1}]]]
        set back [lsort -integer -decreasing -index 1 [lrange $share $middle end]]
        dict set chains [lindex $pins $chain 0] [lmap item [concat $out $back] {lindex $item 2}]
    }
    return $chains
}

# Stitch chains by location: chains is a dict of clock port to scan port
# indexes, and the chain list goes to the file named
proc stitch_scan_chains {chains scan_in scan_out sync_first_patterns list_file} {
    set block [ord::get_db_block]
    set by_clock {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        dict lappend by_clock [clock_port_of $inst] $inst
    }
    dict for {clock insts} $by_clock {
        if {![dict exists $chains $clock]} {
            error "[llength $insts] scan flops on clock '$clock', which has no chains"
        }
    }

    set list [open $list_file w]
    puts $list "# chain clock length first last"
    dict for {clock indexes} $chains {
        if {![dict exists $by_clock $clock]} {
            error "no scan flops on clock $clock"
        }
        dict for {index flops} [order_chains [dict get $by_clock $clock] $indexes $scan_out] {
            set flops [move_sync_off_end $flops $sync_first_patterns]
            connect_chain $flops "$scan_in\[$index\]" "$scan_out\[$index\]"
            puts [format "Chain %2d on %-9s %5d flops" $index $clock [llength $flops]]
            puts $list [list $index $clock [llength $flops] \
                [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        }
    }
    close $list
}

# Swap a synchronizer's first stage at the end of a chain with an earlier flop
proc move_sync_off_end {flops patterns} {
    set last [expr {[llength $flops] - 1}]
    if {![is_sync_first [lindex $flops end] $patterns]} {
        return $flops
    }
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        if {![is_sync_first [lindex $flops $i] $patterns]} {
            set end [lindex $flops end]
            lset flops end [lindex $flops $i]
            lset flops $i $end
            return $flops
        }
    }
    error "every flop of a chain is a synchronizer's first stage"
}

proc is_sync_first {inst patterns} {
    return [matches_any [string map {\\ {}} [$inst getName]] $patterns]
}

# Wire scan_in, the flops from QN to SI, and scan_out
proc connect_chain {flops in_port out_port} {
    set block [ord::get_db_block]
    set in_bterm [$block findBTerm $in_port]
    set out_bterm [$block findBTerm $out_port]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        error "no port $in_port or $out_port"
    }
    set net [$in_bterm getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }

    # Take the output off its tie cell and onto the last flop
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            if {[llength [$inst getITerms]] <= 3 && [string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
}

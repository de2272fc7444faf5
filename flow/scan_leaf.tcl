# Scan chains stitched again by clock leaf

# Next scan flop of a chain after a net, through buffers, and the buffers
# passed on the way
proc next_in_chain {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list $inst {}]
        }
        if {[regexp {^(BUF|INV)} $master]} {
            lassign [next_in_chain [[$inst findITerm Y] getNet]] flop buffers
            if {$flop ne ""} {
                return [list $flop [concat [list $inst] $buffers]]
            }
        }
    }
    return {{} {}}
}

# Stitch each clock's chains again once the tree stands and the clocks are
# propagated, so that a shift path joins two flops of one leaf except where
# a chain moves on to the next leaf. The leaves follow the mean place of
# their flops in the order stitched at placement, and that order is cut
# into the old lengths, so that each chain keeps its ports and its length.
# The chain list goes to the file named, in place of the one of placement.
proc restitch_by_leaf {chains scan_in scan_out sync_first_patterns list_file} {
    global scan_leaf_skew
    set block [ord::get_db_block]
    set list [open $list_file w]
    puts $list "# chain clock length first last"
    set passed {}
    set total_hops 0
    set late_hops 0
    set total_span 0.0
    dict for {clock indexes} $chains {
        # Trace the chains in their order along the edge
        set places [lmap index $indexes {
            list $index {*}[pin_place [$block findBTerm "$scan_out\[$index\]"]]
        }]
        set along [expr {[lindex $places 0 3] in {west east} ? 2 : 1}]
        set indexes [lmap item [lsort -integer -index $along $places] {lindex $item 0}]
        set flops {}
        set lengths {}
        set heads {}
        foreach index $indexes {
            set net [[$block findBTerm "$scan_in\[$index\]"] getNet]
            set chain {}
            while {1} {
                lassign [next_in_chain $net] flop buffers
                if {$flop eq ""} {
                    break
                }
                lappend passed {*}$buffers
                if {![llength $chain]} {
                    dict set heads $index [[$flop findITerm SI] getNet]
                }
                lappend chain $flop
                set net [[$flop findITerm QN] getNet]
            }
            if {![llength $chain]} {
                error "chain $index on $clock holds no flop"
            }
            dict set lengths $index [llength $chain]
            lappend flops {*}$chain
        }

        # Group the flops by leaf net, and order the leaves
        set members {}
        set sums {}
        set position 0
        foreach flop $flops {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            dict lappend members $leaf $flop
            dict set sums $leaf [expr {([dict exists $sums $leaf] ? [dict get $sums $leaf] : 0) + $position}]
            incr position
        }
        set leaves [lsort -real -index 1 [lmap leaf [dict keys $members] {
            list $leaf [expr {double([dict get $sums $leaf]) / [llength [dict get $members $leaf]]}]
        }]]
        set ordered {}
        foreach item $leaves {
            lappend ordered {*}[dict get $members [lindex $item 0]]
        }
        puts [format "Restitching %d flops of %s on %d leaves into %d chains" \
            [llength $ordered] $clock [llength $leaves] [llength $indexes]]

        # Cut the order into the old lengths, and walk each chain's leaves
        foreach flop $ordered {
            [$flop findITerm SI] disconnect
        }
        set start 0
        foreach index $indexes {
            set length [dict get $lengths $index]
            set share [lrange $ordered $start [expr {$start + $length - 1}]]
            incr start $length
            lassign [pin_place [$block findBTerm "$scan_in\[$index\]"]] pin_x pin_y
            set chain [move_sync_off_end [walk_leaves $share $pin_x $pin_y] $sync_first_patterns]

            # Connect the head, the flops from QN to SI and scan_out
            set net [dict get $heads $index]
            foreach flop $chain {
                [$flop findITerm SI] connect $net
                set net [[$flop findITerm QN] getNet]
            }
            set out_bterm [$block findBTerm "$scan_out\[$index\]"]
            set old_net [$out_bterm getNet]
            while {$old_net ne "NULL"} {
                set driver ""
                foreach iterm [$old_net getITerms] {
                    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq ""} {
                    break
                }
                lappend passed $driver
                set old_net [[$driver findITerm A] getNet]
            }
            $out_bterm disconnect
            $out_bterm connect $net

            # Count the changes of leaf, those to a later leaf, and the length
            set hops 0
            set late 0
            set span 0
            for {set i 1} {$i < $length} {incr i} {
                set from [lindex $chain [expr {$i - 1}]]
                set to [lindex $chain $i]
                lassign [$from getLocation] from_x from_y
                lassign [$to getLocation] to_x to_y
                incr span [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
                if {[[$to findITerm CLK] getNet] ne [[$from findITerm CLK] getNet]} {
                    incr hops
                    if {[leaf_arrival $to] > [leaf_arrival $from] + $scan_leaf_skew} {
                        incr late
                    }
                }
            }
            incr total_hops $hops
            incr late_hops $late
            set total_span [expr {$total_span + [ord::dbu_to_microns $span]}]
            puts [format "Chain %2d on %-9s %5d flops, %4d changes of leaf, %3d to a later one, %.0f um" \
                $index $clock $length $hops $late [ord::dbu_to_microns $span]]
            puts $list [list $index $clock $length [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        }
    }
    close $list
    puts [format "Chains change leaf %d times, %d of them to a leaf more than %.0f ps later, %.0f um from flop to flop" \
        $total_hops $late_hops $scan_leaf_skew $total_span]

    # Remove the buffers that fed only the old scan inputs
    set passed [lsort -unique $passed]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach inst $passed {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && ([llength [$out getBTerms]] || [llength [$out getITerms]] > 1)} {
                lappend kept $inst
                continue
            }
            odb::dbInst_destroy $inst
            if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
                odb::dbNet_destroy $out
            }
            incr removed
            set changed 1
        }
        set passed $kept
    }
    puts "Removed $removed buffers left without a load"
}

# Early arrival at a flop's clock pin, in ps
proc leaf_arrival {flop} {
    return [get_property [get_pins "[$flop getName]/CLK"] arrival_min_rise]
}

# Order one chain's flops leaf by leaf, from the scan input. Each step goes
# to the leaf nearest the last flop, where a leaf that the clock reaches
# later than the last by more than the allowed skew counts as that much
# further away, since the shift path into it would need hold buffers.
# Within a leaf the flops follow the nearest neighbour.
proc walk_leaves {flops pin_x pin_y} {
    global scan_leaf_skew scan_skew_distance
    set groups {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        dict lappend groups [[$flop findITerm CLK] getNet] [list $flop [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    set leaves {}
    dict for {leaf members} $groups {
        lappend leaves [list $leaf [leaf_arrival [lindex $members 0 0]]]
    }

    set x [ord::dbu_to_microns $pin_x]
    set y [ord::dbu_to_microns $pin_y]
    set arrival ""
    set order {}
    while {[llength $leaves]} {
        set best 0
        set best_cost 1e12
        set i 0
        foreach item $leaves {
            lassign $item leaf leaf_arrival
            set distance 1e12
            foreach member [dict get $groups $leaf] {
                lassign $member flop flop_x flop_y
                set distance [expr {min($distance, abs($flop_x - $x) + abs($flop_y - $y))}]
            }
            set cost $distance
            if {$arrival ne "" && $leaf_arrival > $arrival + $scan_leaf_skew} {
                set cost [expr {$cost + ($leaf_arrival - $arrival - $scan_leaf_skew) * $scan_skew_distance}]
            }
            if {$cost < $best_cost} {
                set best $i
                set best_cost $cost
            }
            incr i
        }
        lassign [lindex $leaves $best] leaf arrival
        set leaves [lreplace $leaves $best $best]

        # Visit the leaf's flops by nearest neighbour
        set left [dict get $groups $leaf]
        while {[llength $left]} {
            set nearest 0
            set nearest_distance 1e12
            set i 0
            foreach member $left {
                lassign $member flop flop_x flop_y
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$distance < $nearest_distance} {
                    set nearest $i
                    set nearest_distance $distance
                }
                incr i
            }
            lassign [lindex $left $nearest] flop x y
            lappend order $flop
            set left [lreplace $left $nearest $nearest]
        }
    }
    return $order
}

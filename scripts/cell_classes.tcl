# Cells of the top by class and stage

set check_name cell_classes
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir scripts own_checks.tcl]

set stages {place cts grt route eco scan_hold setup_ss final}
set classes {synthesis clock design setup hold other}
set hold_ends {scan data macro crossing other}

# Repair and tree cells carry the prefix of the step that made them. Names
# that synthesis gave (scoped, or _NNN_) count as synthesis, scan flops and
# the tie cells of the floorplan included.
set class_patterns {
    clock {clkbuf_* clkinv_* clkload* core_clk_* rx_clk*_* tx_clk_* leaf_* branch_* *_tap_* *_sram *_copy[0-9]*}
    synthesis {*.* *$* _* tie*}
    hold {hold* scan_hold_*}
    design {load_slew* max_length* max_cap* fanout* wire* port_buffer_* input* output*}
    setup {rebuffer* split* remap* clone* gate_clone*}
}
set sync_first_patterns {*first_stage*}
set async_pins {RESETN SETN}

proc class_of {inst} {
    global class_patterns
    set name [string map {\\ {}} [$inst getName]]
    foreach {class patterns} $class_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $class
            }
        }
    }

    # Buffers that drive a clock net belong to the tree whatever their name
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                return clock
            }
        }
    }
    return other
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Kind of one endpoint pin that a hold buffer feeds
proc end_kind {iterm} {
    global sync_first_patterns async_pins
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || [string match fake* [$master getName]]} {
        return macro
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $sync_first_patterns {
        if {[string match $pattern $name]} {
            return crossing
        }
    }
    if {$pin in $async_pins} {
        return crossing
    }
    if {[$master isSequential]} {
        return [expr {$pin eq "SI" ? "scan" : $pin eq "D" ? "data" : "other"}]
    }
    return other
}

# Follow a net through buffers, and through up to three gates, to the pins
# it ends on, and return the kinds found
proc net_end_kinds {net {gates 3}} {
    global end_memo
    if {[info exists end_memo($net,$gates)]} {
        return $end_memo($net,$gates)
    }
    set end_memo($net,$gates) {}
    set kinds {}
    if {[llength [$net getBTerms]]} {
        lappend kinds other
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_buffer $inst] && [class_of $inst] ne "clock"} {
            set left $gates
        } elseif {![$master isSequential] && ![$master isBlock] && ![string match fake* [$master getName]] &&
                $gates > 0 && ![string match ICG* [$master getName]]} {
            set left [expr {$gates - 1}]
        } else {
            lappend kinds [end_kind $iterm]
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend kinds {*}[net_end_kinds [$out getNet] $left]
            }
        }
    }
    set end_memo($net,$gates) [lsort -unique $kinds]
    return $end_memo($net,$gates)
}

# Pick one kind for a buffer whose chain ends on several
proc hold_end {inst} {
    global hold_ends
    set kinds {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set kinds [net_end_kinds [$iterm getNet]]
        }
    }
    foreach kind {crossing macro scan data other} {
        if {$kind in $kinds} {
            return [list $kind [expr {[llength $kinds] > 1}]]
        }
    }
    return {other 0}
}

run_check {
    set top_dir [need_setting TOP_DIR]
    set table_file [need_setting CELLS_FILE]
    foreach stage $stages {
        need_file $top_dir/$stage.odb
    }

    # Count every stage's cells, fill and taps aside
    foreach stage $stages {
        puts "Reading $top_dir/$stage.odb"
        read_db $top_dir/$stage.odb
        array unset end_memo
        set block [ord::get_db_block]
        foreach class [concat $classes total] {
            set count($stage,$class) 0
        }
        foreach kind [concat $hold_ends mixed] {
            set count($stage,hold_$kind) 0
        }
        set others {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
                continue
            }
            if {[[$inst getMaster] isBlock] || [string match fake* $master]} {
                continue
            }
            set class [class_of $inst]
            incr count($stage,$class)
            incr count($stage,total)
            if {$class eq "other"} {
                regexp {^[A-Za-z_]*} [$inst getName] prefix
                dict incr others $prefix
            } elseif {$class eq "hold"} {
                lassign [hold_end $inst] kind mixed
                incr count($stage,hold_$kind)
                incr count($stage,hold_mixed) $mixed
            }
        }
        puts [format "%-6s %d cells: %s" $stage $count($stage,total) \
            [join [lmap class $classes {format "%s %d" $class $count($stage,$class)}] ", "]]
        if {[dict size $others]} {
            puts "       unclassed prefixes: $others"
        }
        judge $check_name/$stage [expr {$count($stage,total) > 0}] "$count($stage,total) cells"
        ord::clear
    }

    # Write the table, with what each class gained after placement
    set rows {}
    foreach class $classes {
        lappend rows [list $class $class]
        if {$class eq "hold"} {
            foreach kind $hold_ends {
                lappend rows [list "  to $kind" hold_$kind]
            }
            lappend rows [list "  (more than one kind)" hold_mixed]
        }
    }
    lappend rows {total total}
    set file [open $table_file w]
    puts $file "# Cells of $top_dir by class and stage, fill and taps aside, written by scripts/cell_classes.tcl"
    puts $file [format "%-24s%s%10s" class [join [lmap stage $stages {format %10s $stage}] ""] added]
    foreach row $rows {
        lassign $row label key
        set figures [lmap stage $stages {format %10d $count($stage,$key)}]
        puts $file [format "%-24s%s%+10d" $label [join $figures ""] \
            [expr {$count(final,$key) - $count(place,$key)}]]
    }
    close $file
    puts [exec cat $table_file]
}

# core_clk budget by tree level, flat

set check_name clock_budget
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir scripts own_checks.tcl]

run_check {
    source [file join $project_dir scripts flat_design.tcl]
    set clock_port core_clk

    # Least, median and most of a list
    proc spread {values} {
        set sorted [lsort -real $values]
        set count [llength $sorted]
        return [list [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end] $count]
    }

    proc output_arrivals {cells} {
        set values {}
        foreach cell $cells {
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                lappend values [get_property $pin arrival_max_rise]
            }
        }
        return $values
    }

    # Sort the tree's cells by level, from their names and loads
    set levels {root {} trunk {} htree {} tap {} feed {} branch {} leaf {} gate {}}
    foreach cell [get_cells -quiet ${clock_port}_*] {
        set name [get_full_name $cell]
        if {[regexp "^${clock_port}_root" $name]} {
            dict lappend levels root $cell
        } elseif {[regexp "^${clock_port}_trunk" $name]} {
            dict lappend levels trunk $cell
        } elseif {[regexp "^${clock_port}_bank" $name]} {
            dict lappend levels feed $cell
        } elseif {[regexp "^${clock_port}_h" $name]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            set is_tap 0
            foreach load $loads {
                if {[string match branch_* [get_full_name [get_cells -of_objects $load]]]} {
                    set is_tap 1
                }
            }
            dict lappend levels [expr {$is_tap ? "tap" : "htree"}] $cell
        }
    }
    dict set levels branch [get_cells -quiet branch_${clock_port}_*]
    dict set levels leaf [get_cells -quiet leaf_${clock_port}_*]
    foreach cell [get_cells -quiet * -filter "ref_name =~ ICG*"] {
        if {$clock_port in [lmap clock [get_property [get_pins [get_full_name $cell]/CLK] clocks] {get_name $clock}]} {
            dict lappend levels gate $cell
        }
    }
    set top_sinks {}
    set bank_sinks {}
    foreach pin [all_registers -clock $clock_port -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        } elseif {[string match */* [get_full_name $cell]]} {
            lappend bank_sinks [get_property $pin arrival_max_rise]
        } else {
            lappend top_sinks [get_property $pin arrival_max_rise]
        }
    }
    foreach macro [get_cells -hierarchical * -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                if {[string match */* [get_full_name $macro]]} {
                    lappend bank_sinks [get_property $pin arrival_max_rise]
                } else {
                    lappend top_sinks [get_property $pin arrival_max_rise]
                }
            }
        }
    }

    # Write one row a level: arrival at the outputs, least, median and most
    set prefix clock_budget/$mode/$corner
    puts [format "%-40s %8s %8s %8s %7s" "core_clk at $corner, $mode mode (ps)" least median most count]
    set rows {
        root "root buffer output"
        trunk "trunk repeater outputs"
        htree "H-tree node outputs"
        tap "tap outputs"
        branch "branch outputs"
        leaf "leaf buffer outputs"
        gate "clock gate copy outputs"
        feed "bank feed outputs"
    }
    foreach {level label} $rows {
        set cells [dict get $levels $level]
        if {![llength $cells]} {
            stop "no $level cells of the $clock_port tree"
        }
        lassign [spread [output_arrivals $cells]] least median most count
        puts [format "%-40s %8.1f %8.1f %8.1f %7d" $label $least $median $most $count]
        judge $prefix/$level 1 [format "%.1f %.1f %.1f ps (%d cells)" $least $median $most $count]
    }
    set bank_pins {}
    foreach bank [get_cells * -filter "ref_name == fwc_bank"] {
        lappend bank_pins [get_property [get_pins [get_full_name $bank]/$clock_port] arrival_max_rise]
    }
    lassign [spread $bank_pins] least median most count
    puts [format "%-40s %8.1f %8.1f %8.1f %7d" "bank clock pins" $least $median $most $count]
    lassign [spread $bank_sinks] bank_least bank_median bank_most bank_count
    puts [format "%-40s %8.1f %8.1f %8.1f %7d" "bank tree from its pin" [expr {$bank_least - $most}] \
        [expr {$bank_median - $median}] [expr {$bank_most - $least}] $bank_count]
    puts [format "%-40s %8.1f %8.1f %8.1f %7d" "bank registers and macros" $bank_least $bank_median $bank_most $bank_count]
    lassign [spread $top_sinks] top_least top_median top_most top_count
    puts [format "%-40s %8.1f %8.1f %8.1f %7d" "top registers and macros" $top_least $top_median $top_most $top_count]
    judge $prefix/sinks 1 [format "top %.1f %.1f %.1f ps, bank %.1f %.1f %.1f ps" $top_least $top_median $top_most \
        $bank_least $bank_median $bank_most]
}

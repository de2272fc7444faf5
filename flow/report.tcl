# Timing report of a stage

proc write_timing_report {prefix} {
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.timing.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $prefix.timing.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $prefix.timing.rpt

    set summary [open $prefix.summary w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -to [get_clocks $name]]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $summary "wns_$name $slack"
    }
    puts $summary [format "wns %.1f" [sta::worst_slack -max]]
    puts $summary [format "tns %.1f" [sta::total_negative_slack -max]]
    puts $summary [format "hold_wns %.1f" [sta::worst_slack -min]]
    puts $summary [format "utilization %.3f" [rsz::utilization]]

    # Count the logic cells by flavour, taps aside
    set counts {LVT 0 RVT 0 SLVT 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix] && ![string match TAPCELL* $master]} {
            dict incr counts [dict get {L LVT R RVT SL SLVT} $suffix]
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    puts $summary "cells $cells"
    dict for {flavour count} $counts {
        puts $summary [format "%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
    }
    close $summary
    puts [exec cat $prefix.summary]
}

# Static IR drop summed over both levels

set check_name ir_drop
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir scripts own_checks.tcl]
package require json
set drop_limit 2.5

run_check {
    read_pending $check_name

    # Read the worst drop of each supply net from each level's sign-off report
    set drops {}
    foreach level {bank top} {
        set path [need_setting [string toupper $level]_REPORT]
        need_file $path
        set file [open $path]
        set report [json::json2dict [read $file]]
        close $file
        if {![dict exists $report checks ir items]} {
            stop "$path has no ir check"
        }
        set nets 0
        foreach item [dict get $report checks ir items] {
            set name [dict get $item name]
            if {![regexp {^drop/(\S+)$} $name -> net]} {
                continue
            }
            set text [dict get $item text]
            if {[dict get $item status] ni {pass fail} || ![regexp {^(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) %} $text -> percent]} {
                stop "unread drop of $net in $path: $text"
            }
            dict set drops $net $level $percent
            puts [format "%-5s %-4s %.3f%%   %s" $level $net $percent $text]
            incr nets
        }
        if {$nets == 0} {
            stop "$path gives no drop of any supply net"
        }
    }

    # Add the two levels on each rail
    dict for {net levels} $drops {
        foreach level {bank top} {
            if {![dict exists $levels $level]} {
                stop "no drop of $net at the $level level"
            }
        }
        set total [expr {[dict get $levels bank] + [dict get $levels top]}]
        judge $check_name/$net [expr {$total <= $drop_limit}] \
            [format "%.3f%% (at most %.1f%%): %.3f%% in the bank and %.3f%% in the top" \
                $total $drop_limit [dict get $levels bank] [dict get $levels top]]
    }
}

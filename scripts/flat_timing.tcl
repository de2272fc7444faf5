# Flat timing of the bank and the top

set check_name flat_timing
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir scripts own_checks.tcl]

run_check {
    source [file join $project_dir scripts flat_design.tcl]
    read_pending $check_name
    set prefix $check_name/$mode/$corner

    # Check that the bank's nets took its parasitics, since a wrong -path
    # leaves them bare without an error
    set report [file join [results_dir] unannotated_${mode}_$corner.txt]
    report_parasitic_annotation -report_unannotated > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} {
        stop "no count in the first line of $report"
    }
    set bare {}
    foreach bank $banks {
        set scope [string map {\\ {}} [get_full_name $bank]]/
        foreach line [lrange $lines 1 end] {
            set name [string trim $line]
            if {![string equal -length [string length $scope] $scope [string map {\\ {}} $name]]} {
                continue
            }
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend bare $name
            }
        }
    }
    judge $prefix/parasitics [expr {[llength $bare] == 0}] \
        "[llength $bare] loaded drivers in the bank without parasitics, $unannotated unannotated drivers in all[expr {[llength $bare] ? ", such as [lindex $bare 0]" : ""}]"

    # Worst and total negative slack of each clock, setup and hold
    foreach name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        foreach {side delay} {setup max hold min} {
            set worst [find_timing_paths -path_delay $delay -to [get_clocks $name] -sort_by_slack -group_path_count 1]
            if {[llength $worst] == 0} {
                judge $prefix/$name/$side 0 "no timed path ends on $name"
                continue
            }
            set wns [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]

            # Sum the worst path to each failing endpoint once
            set failing [find_timing_paths -path_delay $delay -to [get_clocks $name] -sort_by_slack \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
            set endpoints {}
            foreach path $failing {
                set pin [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
                    dict set endpoints $pin $slack
                }
            }
            set tns [tcl::mathop::+ 0.0 {*}[dict values $endpoints]]
            judge $prefix/$name/$side [expr {$wns >= 0}] \
                [format "WNS %.1f ps, TNS %.1f ps over %d endpoints" $wns $tns [dict size $endpoints]]
        }
    }
}

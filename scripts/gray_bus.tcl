# Gray bus spread and delay

set check_name gray_bus
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir scripts own_checks.tcl]
set spread_limit 200.0
set delay_limit 600.0

run_check {
    source [file join $project_dir scripts flat_design.tcl]
    read_pending $check_name

    # Find the first synchronizer stage of every pointer, grouped by bus
    set patterns {
        g_lane*u_lane_rx.write_pointer_sync.first_stage*/D
        g_lane*u_lane_rx.read_pointer_sync.first_stage*/D
        u_lane_tx.lanes*fifo.write_pointer_sync.first_stage*/D
        u_lane_tx.lanes*fifo.read_pointer_sync.first_stage*/D
    }
    set buses {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet $pattern] {
            set name [string map {\\ {}} [get_full_name $pin]]
            if {![regexp {^(.*)\.first_stage\[(\d+)\]} $name -> bus bit]} {
                stop "no bit index in $name"
            }
            dict set buses $bus $bit $pin
        }
    }
    set bus_count [dict size $buses]
    puts "Found $bus_count Gray buses"
    if {$bus_count != 16} {
        stop "expected 16 Gray buses (a write and a read pointer for each lane on both sides), found $bus_count"
    }

    # Each bit: late arrival at the first stage, from the launch clock's
    # edge at its pin, and the delay from the launching register's clock pin
    set table [open [file join [results_dir] gray_bus_$corner.tsv] w]
    puts $table [join {bus from to bits earliest_ps latest_ps spread_ps delay_ps worst_bit} \t]
    foreach bus [lsort -dictionary [dict keys $buses]] {
        set bits [dict get $buses $bus]
        if {[lsort -integer [dict keys $bits]] ne {0 1 2 3 4}} {
            stop "$bus has bits [lsort -integer [dict keys $bits]], not 0 to 4"
        }
        set arrivals {}
        set delay {0 none}
        set from ""
        set to ""
        foreach bit [lsort -integer [dict keys $bits]] {
            set pin [dict get $bits $bit]
            set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            lappend arrivals $arrival

            set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
            if {$path eq ""} {
                stop "no timed path to [get_full_name $pin]"
            }
            set launch [get_property [get_property $path startpoint] instance]
            set clock_pin ""
            foreach candidate [get_pins -of_objects $launch] {
                if {[get_property $candidate is_register_clock]} {
                    set clock_pin $candidate
                }
            }
            if {$clock_pin eq ""} {
                stop "the path to [get_full_name $pin] starts at no register"
            }
            set bit_delay [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]
            if {$bit_delay > [lindex $delay 0]} {
                set delay [list $bit_delay $bit]
            }
            set from [get_name [get_property $path startpoint_clock]]
            set to [get_name [get_property $path endpoint_clock]]
        }
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set spread [expr {$latest - $earliest}]
        puts $table [join [list $bus $from $to [dict size $bits] [format %.1f $earliest] [format %.1f $latest] \
            [format %.1f $spread] [format %.1f [lindex $delay 0]] [lindex $delay 1]] \t]
        judge $check_name/$corner/$bus/spread [expr {$spread <= $spread_limit}] \
            [format "%.1f ps (at most %.0f), %s to %s" $spread $spread_limit $from $to]
        judge $check_name/$corner/$bus/delay [expr {[lindex $delay 0] <= $delay_limit}] \
            [format "%.1f ps (at most %.0f) on bit %s" [lindex $delay 0] $delay_limit [lindex $delay 1]]
    }
    close $table
    puts "Wrote [file join [results_dir] gray_bus_$corner.tsv]"
}

# Clock skew, insertion delay and slew, flat

set check_name clock_tree
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir scripts own_checks.tcl]
set skew_limit 60.0
set insertion_limit 380.0

run_check {
    source [file join $project_dir scripts flat_design.tcl]
    read_pending $check_name
    set prefix $check_name/$mode/$corner

    # Gather the sinks of each clock: register clock pins, the bank's
    # included, and every clock pin of a macro. Clock gates are not sinks.
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
            foreach clock [get_property $pin clocks] {
                dict lappend sinks [get_name $clock] $pin
            }
        }
    }
    foreach macro [get_cells -hierarchical * -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $macro] {
            if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
                foreach clock [get_property $pin clocks] {
                    dict lappend sinks [get_name $clock] $pin
                }
            }
        }
    }

    # Measure latency from each clock's pin to its sinks, on late arrivals
    foreach name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        if {![dict exists $sinks $name]} {
            judge $prefix/$name/insertion 0 "no register or macro clock pin reached by $name"
            continue
        }
        set latest ""
        set earliest ""
        set macro_pins 0
        foreach pin [dict get $sinks $name] {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                stop "no arrival of $name at [get_full_name $pin]"
            }
            if {$latest eq "" || $arrival > [lindex $latest 0]} {
                set latest [list $arrival [get_full_name $pin]]
            }
            if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
                set earliest [list $arrival [get_full_name $pin]]
            }
            if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
                incr macro_pins
            }
        }
        set count [llength [dict get $sinks $name]]
        set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        judge $prefix/$name/insertion [expr {[lindex $latest 0] <= $insertion_limit}] \
            [format "%.1f ps at %s (at most %.0f), %d sinks, %d of them macro pins" \
                [lindex $latest 0] [lindex $latest 1] $insertion_limit $count $macro_pins]
        judge $prefix/$name/skew [expr {$skew <= $skew_limit}] \
            [format "%.1f ps (at most %.0f), earliest %.1f ps at %s" \
                $skew $skew_limit [lindex $earliest 0] [lindex $earliest 1]]
    }

    # Find a clock-path slew limit in the constraints
    set file [open $sdc_file]
    set limit ""
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line] &&
            [regexp {\s(\d+(?:\.\d+)?)(?:\s|$)} $line -> value]} {
            set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
        }
    }
    close $file
    if {$limit eq ""} {
        puts "No clock-path slew limit in $sdc_file, so clock slew is not judged"
        return
    }

    # Read the slew at every pin of the clock network: buffers, gates and sinks
    set worst {0 none}
    set over 0
    set count 0
    foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        incr count
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $limit} {
            incr over
        }
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
    }
    judge $prefix/slew [expr {$over == 0}] \
        [format "worst %.1f ps at %s (at most %s), %d of %d clock pins over" \
            [lindex $worst 0] [lindex $worst 1] $limit $over $count]
}

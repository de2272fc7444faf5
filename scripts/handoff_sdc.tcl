# Stand-alone constraints for the hand-off

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set flow_dir [file join $project_dir flow]
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set sdc_file $::env(SDC_FILE)
set out_file $::env(OUT_FILE)
source $flow_dir/kit.tcl
source $flow_dir/top.cfg.tcl

# Read this corner's views alone, as the timing views are written
puts "Reading the $corner views and the layout in $build_dir"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
foreach lib [concat [kit_cell_libs [string toupper $corner]] $macro_libs $bank_views/fwc_bank_$corner.lib] {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final_$corner.spef
set ::clock_tree_built 1

# Refuse a command that the recorder below would not carry over
set sdc_path [file normalize $sdc_file]
set file [open $sdc_path]
set sdc_text [read $file]
close $file
set carried {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
    set_case_analysis set_driving_cell set_input_transition set_load set_timing_derate set_input_delay
    set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout}
foreach name [lsort -unique [regexp -all -inline {\m(?:set|create|group|remove|reset)_[a-z_]+\M} $sdc_text]] {
    if {$name ni $carried} {
        error "$sdc_file uses $name, which the hand-off constraints do not carry"
    }
}

# Record each query with the words that made it, and each command with the
# line of the SDC that issued it. Calls from inside sign-off's helper are
# not recorded, since only its result goes into the hand-off.
namespace eval ::handoff {
    variable queries {}
    variable commands {}
    variable depth 0
    variable references {}
    variable reference_clocks {}
    variable delays {}
}

foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs} {
    rename ::$name ::handoff::real_$name
    proc ::$name {args} [string map [list NAME $name] {
        set result [::handoff::real_NAME {*}$args]
        if {$::handoff::depth == 0 && $result ne ""} {
            dict set ::handoff::queries $result [list NAME {*}$args]
        }
        return $result
    }]
}

foreach name $carried {
    rename ::$name ::handoff::real_$name
    proc ::$name {args} [string map [list NAME $name] {
        if {$::handoff::depth == 0} {
            set frame [info frame -1]
            if {![dict exists $frame file] || [file normalize [dict get $frame file]] ne $::sdc_path} {
                error "NAME was called from outside $::sdc_path"
            }
            lappend ::handoff::commands [list [dict get $frame line] NAME $args]
        }
        uplevel 1 [list ::handoff::real_NAME {*}$args]
    }]
}

# Wrap the helper's at_mean_arrival each time the SDC sources it
proc ::handoff::wrap_helper {args} {
    if {[info commands ::at_mean_arrival] eq "" || [string match *handoff* [info body ::at_mean_arrival]]} {
        return
    }
    rename ::at_mean_arrival ::handoff::real_at_mean_arrival
    proc ::at_mean_arrival {clock} {
        incr ::handoff::depth
        try {
            set words [::handoff::real_at_mean_arrival $clock]
        } finally {
            incr ::handoff::depth -1
        }
        set at [lsearch -exact $words -reference_pin]
        if {$at >= 0} {
            dict set ::handoff::reference_clocks [get_full_name [lindex $words $at+1]] $clock
        }
        return $words
    }
}
trace add execution ::source leave ::handoff::wrap_helper

puts "Reading $sdc_file"
source $sdc_path
trace remove execution ::source leave ::handoff::wrap_helper

# Port slacks under the project's constraints, which the stand-alone ones
# must reproduce
if {[info exists ::env(PORTS_FILE)] && $::env(PORTS_FILE) ne ""} {
    source [file join $project_dir scripts handoff_ports.tcl]
    write_slacks [port_slacks] $::env(PORTS_FILE)
    puts "Wrote the port slacks to $::env(PORTS_FILE)"
}

# Words for the SDC: a query as it was written, a name list in braces
proc ::handoff::words {value} {
    variable queries
    if {[dict exists $queries $value]} {
        set query [dict get $queries $value]
        return "\[[join [lmap word $query {::handoff::words $word}]]\]"
    }
    if {[regexp {_[0-9a-f]+_p_[A-Za-z]+} $value]} {
        error "an object list in the SDC came from no query: [string range $value 0 80]"
    }
    if {[llength $value] && ![llength [lsearch -all -regexp $value {[\s{}"$\\]}]]} {
        set text [join $value]
        if {[llength $value] == 1 && ![regexp {[\[\];]} $text]} {
            return $text
        }
        return "{$text}"
    }
    return [list $value]
}

# Arrival of a reference register's clock: late for the input's -max and
# the output's -min, early for the others, as the timer reads
# -reference_pin
proc ::handoff::reference_arrival {pin command side} {
    set late [expr {($command eq "set_input_delay") == ($side eq "max")}]
    set arrival [get_property $pin [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
    set name [get_full_name $pin]
    dict set ::handoff::references $name $command $side $arrival
    return $arrival
}

# Port delay without its reference pin: one line each for -max and -min
proc ::handoff::plain_delay {command arguments} {
    set options {}
    set positional {}
    set pin ""
    set sides {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -reference_pin {
                incr index
                set pin [lindex $arguments $index]
            }
            -clock {
                incr index
                lappend options -clock [words [lindex $arguments $index]]
            }
            -max - -min {
                lappend sides [string range $word 1 end]
            }
            default {
                if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
                    lappend options $word
                } else {
                    lappend positional $word
                }
            }
        }
    }
    lassign $positional delay objects
    set clock [lindex $options [lsearch -exact $options -clock]+1]
    set ports [lmap port $objects {get_full_name $port}]
    if {$pin eq ""} {
        foreach side [expr {[llength $sides] ? $sides : {max min}}] {
            lappend ::handoff::delays [list $command $clock $side $delay $delay $ports]
        }
        return [list [join [list $command {*}$options {*}[lmap side $sides {string cat - $side}] $delay [words $objects]]]]
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    set lines {}
    foreach side $sides {
        set arrival [reference_arrival $pin $command $side]
        set plain [format %.1f [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]]
        lappend lines [join [list $command {*}$options -$side $plain [words $objects]]]
        lappend ::handoff::delays [list $command $clock $side $delay $plain $ports]
    }
    return $lines
}

# Group the commands under the comment block of their paragraph
set paragraphs {}
set start 1
set lines [split $sdc_text \n]
for {set number 1} {$number <= [llength $lines] + 1} {incr number} {
    set text [lindex $lines $number-1]
    if {[string trim $text] eq ""} {
        if {$number > $start} {
            lappend paragraphs [list $start [expr {$number - 1}]]
        }
        set start [expr {$number + 1}]
    }
}

set body {}
set first_paragraph 1
foreach paragraph $paragraphs {
    lassign $paragraph from to
    set comments {}
    for {set number $from} {$number <= $to} {incr number} {
        set text [string trim [lindex $lines $number-1]]
        if {[string index $text 0] eq "#" && !($first_paragraph && $number == $from)} {
            lappend comments $text
        }
    }
    set first_paragraph 0
    set issued {}
    foreach command $::handoff::commands {
        lassign $command line name arguments
        if {$line < $from || $line > $to} {
            continue
        }
        if {$name in {set_input_delay set_output_delay}} {
            lappend issued {*}[::handoff::plain_delay $name $arguments]
        } else {
            lappend issued [join [list $name {*}[lmap word $arguments {::handoff::words $word}]]]
        }
    }
    if {[llength $comments] || [llength $issued]} {
        lappend body {*}$comments {*}$issued {}
    }
}

# Header, with the reference registers behind the plain values
set title [string trim [string trimleft [lindex $lines 0] #]]
set header [list "# $title, [string toupper $corner] corner" "#" \
    "# Generated by scripts/handoff_sdc.tcl from $sdc_file and the layout in" \
    "# $build_dir, with this corner's views alone. It sources nothing, so it" \
    "# can be read without the sign-off installation." \
    "#" \
    "# Port delays that the project counts from the mean clock arrival at the" \
    "# registers are written from the clock edge at the port. Each is the" \
    "# budget plus the clock arrival at the register nearest that mean, late" \
    "# for an input's -max and an output's -min, early for the others (ps):" "#"]
dict for {name uses} $::handoff::references {
    set early ""
    set late ""
    dict for {command sides} $uses {
        dict for {side arrival} $sides {
            if {($command eq "set_input_delay") == ($side eq "max")} {
                set late [format %.1f $arrival]
            } else {
                set early [format %.1f $arrival]
            }
        }
    }
    lappend header "#   [dict get $::handoff::reference_clocks $name]  $name  early $early  late $late"
}
lappend header ""

file mkdir [file dirname $out_file]
set file [open $out_file w]
puts $file [join [concat $header [lrange $body 0 end-1]] \n]
close $file
puts "Wrote $out_file: [llength $::handoff::commands] commands, [dict size $::handoff::references] reference registers"

# Budgets and plain values by port, for the integration notes
if {[info exists ::env(DELAYS_FILE)] && $::env(DELAYS_FILE) ne ""} {
    set file [open $::env(DELAYS_FILE) w]
    puts $file [join {command clock side budget_ps plain_ps ports} \t]
    foreach row $::handoff::delays {
        puts $file [join $row \t]
    }
    close $file
    puts "Wrote $::env(DELAYS_FILE)"
}

# Worst slack through each port

# Setup and hold slack through each port that is no clock source, in ps
proc port_slacks {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set slacks {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set row [list [get_property $port direction]]
        foreach property {slack_max slack_min} {
            set slack [get_property $port $property]
            if {$slack eq "" || abs($slack) > 1e20} {
                lappend row none
            } else {
                lappend row [format %.2f $slack]
            }
        }
        dict set slacks $name $row
    }
    return $slacks
}

proc write_slacks {slacks path} {
    file mkdir [file dirname $path]
    set file [open $path w]
    puts $file [join {port direction setup_ps hold_ps} \t]
    dict for {name row} $slacks {
        puts $file [join [concat [list $name] $row] \t]
    }
    close $file
}

proc read_slacks {path} {
    set file [open $path]
    set slacks {}
    foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
        lassign [split $line \t] name direction setup hold
        dict set slacks $name [list $direction $setup $hold]
    }
    close $file
    return $slacks
}

# Routed level against the router's DRC and slack

lassign $argv level summary_file pending_file
puts "Checking the routed $level from $summary_file"

# Read the stage summary, failing on a missing file or figure
set figures {}
set file [open $summary_file]
foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
        dict set figures {*}$line
    }
}
close $file
foreach name {drc wns tns hold_wns} {
    if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
        puts "FAIL  $name: no figure in $summary_file"
        exit 1
    }
}

# Rows of signoff/pending that name items of this check
set pending {}
if {$pending_file ne ""} {
    set file [open $pending_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^(route/\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $file
}

# Judge each item: pass, open (failed and listed as pending) or FAIL
set failed 0
proc judge {item ok message} {
    global level pending failed
    set key route/$level/$item
    if {$ok} {
        set state pass
    } elseif {[lsearch -glob $pending $key] >= 0} {
        set state open
    } else {
        set state FAIL
        incr failed
    }
    puts [format "%-5s %-8s %s" $state $item $message]
}

judge drc [expr {[dict get $figures drc] == 0}] "[dict get $figures drc] router DRC violations"
judge setup [expr {[dict get $figures wns] >= 0}] "WNS [dict get $figures wns] ps, TNS [dict get $figures tns] ps"
judge hold [expr {[dict get $figures hold_wns] >= 0}] "hold WNS [dict get $figures hold_wns] ps"
exit [expr {$failed > 0}]

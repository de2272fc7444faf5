# Verdict of the own sign-off checks

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set groups {flat_timing clock_tree gray_bus slvt utilization ir_drop scan_shift xcheck}
lassign $argv pending_file
set result_files [lrange $argv 1 end]

# Read every item that the checks judged
set items {}
set missing {}
foreach path $result_files {
    if {![file readable $path]} {
        lappend missing $path
        continue
    }
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] state key message
        if {$state ni {pass open FAIL}} {
            lappend missing "$path (unread line: $line)"
            continue
        }
        lappend items [list $state $key $message]
    }
    close $file
}

# Count the items of each check
set failed 0
foreach group $groups {
    set counts {pass 0 open 0 FAIL 0}
    foreach item $items {
        if {[string match $group/* [lindex $item 1]]} {
            dict incr counts [lindex $item 0]
        }
    }
    puts [format "%-12s %4d passed %4d open %4d failed" $group \
        [dict get $counts pass] [dict get $counts open] [dict get $counts FAIL]]
}
foreach item $items {
    if {[lindex $item 0] eq "FAIL"} {
        puts "FAIL  [lindex $item 1]  [lindex $item 2]"
        incr failed
    }
}
foreach path $missing {
    puts "FAIL  no results in $path"
    incr failed
}

# Find pending rows under which nothing is open any more
set file [open $pending_file]
foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)} $line -> row] || [lindex [split $row /] 0] ni $groups} {
        continue
    }
    set open 0
    foreach item $items {
        if {[string match $row [lindex $item 1]] && [lindex $item 0] eq "open"} {
            set open 1
        }
    }
    if {!$open} {
        puts "FAIL  $row is listed in $pending_file, and nothing under it fails"
        incr failed
    }
}
close $file

if {$failed} {
    puts "Own sign-off checks FAILED: $failed misses not listed in $pending_file"
    exit 1
}
set open_items [llength [lsearch -all -index 0 $items open]]
if {$open_items} {
    puts "Own sign-off checks OPEN: $open_items items missed, each listed in $pending_file"
} else {
    puts "Own sign-off checks PASSED, with nothing open"
}

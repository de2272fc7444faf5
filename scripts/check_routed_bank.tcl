# Routed bank against the router's DRC and the final slack

set drc_report $::env(DRC_REPORT)
set summary_file $::env(SUMMARY_FILE)
set corners_file $::env(CORNERS_FILE)
set pending_file $::env(PENDING_FILE)
puts "Checking the routed bank: $drc_report, $summary_file, $corners_file"

# Read the rows of the pending list that name items of this check
set pending {}
set file [open $pending_file]
foreach line [split [read $file] \n] {
    if {[regexp {^(route/bank/\S+)} $line -> key]} {
        lappend pending $key
    }
}
close $file

# Judge one item: pass, open (failing and listed) or FAIL
set failed 0
proc judge {item ok figure} {
    global pending failed
    if {$ok} {
        set state pass
    } elseif {"route/bank/$item" in $pending} {
        set state open
    } else {
        set state FAIL
        incr failed
    }
    puts [format "%-5s %-9s %s" $state $item $figure]
}

# Count the router's DRC violations
if {![file exists $drc_report]} {
    puts "FAIL  drc       no DRC report at $drc_report"
    exit 1
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
judge drc [expr {$violations == 0}] "$violations violations"

# Read setup and hold slack at each corner, in ps
set figures {}
set file [open $corners_file]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(\w+) wns (-?[\d.]+) hold_wns (-?[\d.]+)$} $line -> corner setup hold]} {
        puts "FAIL  corners   unread line '$line' in $corners_file"
        exit 1
    }
    dict set figures $corner [list $setup $hold]
}
close $file
if {![dict exists $figures ss] || ![dict exists $figures ff]} {
    puts "FAIL  corners   SS or FF missing from $corners_file"
    exit 1
}
dict for {corner values} $figures {
    lassign $values setup hold
    judge ${corner}_setup [expr {$setup >= 0}] "WNS $setup ps"
    judge ${corner}_hold [expr {$hold >= 0}] "hold WNS $hold ps"
}

# Read TNS at SS
set tns ""
set file [open $summary_file]
foreach line [split [read $file] \n] {
    regexp {^tns (-?[\d.]+)$} $line -> tns
}
close $file
if {$tns eq ""} {
    puts "FAIL  ss_tns    no TNS in $summary_file"
    exit 1
}
judge ss_tns [expr {$tns >= 0}] "TNS $tns ps"

if {$failed} {
    puts "$failed items failed"
    exit 1
}
puts "The routed bank passed"

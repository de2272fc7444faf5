# Cell count of a synthesized netlist

lassign $argv netlist design report

# Count instances by master, within the top module
set counts {}
set in_top 0
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> module]} {
        set in_top [expr {$module eq $design}]
        continue
    }
    if {!$in_top} {
        continue
    }
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> master name]
            && $master ni {module input output inout wire reg assign}} {
        dict incr counts $master
    }
}
close $file
if {[dict size $counts] == 0} {
    error "no instances of module $design in $netlist"
}

# Sort them into flavours, flops and macros
set cells 0
set flops 0
set macros 0
array set flavour {LVT 0 RVT 0 SLVT 0}
dict for {master count} $counts {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        incr cells $count
        incr flavour([dict get {L LVT R RVT SL SLVT} $suffix]) $count
        if {[regexp {^(DFF|SDF)} $master]} {
            incr flops $count
        }
    } else {
        incr macros $count
    }
}

set out [open $report w]
puts $out "design $design"
puts $out "cells $cells"
puts $out "flops $flops"
puts $out "macros_and_blocks $macros"
foreach vt {LVT RVT SLVT} {
    puts $out [format "%s %d %.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / $cells}]]
}
close $out
puts -nonewline [read [set in [open $report]]]
close $in

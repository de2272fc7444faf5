# Cell count of a synthesized netlist

lassign $argv netlist design report
source [file join [file dirname [info script]] kit.tcl]

# Read the cell and macro sizes from the kit's LEF views
set sizes {}
foreach lef [concat $cell_lefs $macro_lefs] {
    set file [open $lef]
    set macro ""
    while {[gets $file line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            dict set sizes $macro [expr {$width * $height}]
            set macro ""
        }
    }
    close $file
}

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

# Sort them into flavours, flops, latches, clock gates and macros. A flop is
# counted at the area of its scan twin too, which the layout swaps in.
set cells 0
set flops 0
set latches 0
set gates 0
set macros 0
set macro_area 0.0
set area 0.0
set scan_area 0.0
array set flavour {LVT 0 RVT 0 SLVT 0}
dict for {master count} $counts {
    if {![regexp {^(\w+?)(x\w+)_ASAP7_75t_(SL|L|R)$} $master -> kind size suffix]} {
        incr macros $count
        if {[dict exists $sizes $master]} {
            set macro_area [expr {$macro_area + $count * [dict get $sizes $master]}]
        }
        continue
    }
    if {![dict exists $sizes $master]} {
        error "no size for $master in the kit's LEF views"
    }
    incr cells $count
    incr flavour([dict get {L LVT R RVT SL SLVT} $suffix]) $count
    set cell_area [dict get $sizes $master]
    set area [expr {$area + $count * $cell_area}]
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops $count
        set twin SDFH${size}_ASAP7_75t_$suffix
        if {[string match DFFHQN* $master] && [dict exists $sizes $twin]} {
            set cell_area [dict get $sizes $twin]
        }
    }
    if {[regexp {^(DHL|DLL)} $master]} {
        incr latches $count
    }
    if {[string match ICG* $master]} {
        incr gates $count
    }
    set scan_area [expr {$scan_area + $count * $cell_area}]
}

set out [open $report w]
puts $out "design $design"
puts $out "cells $cells"
puts $out "flops $flops"
puts $out "latches $latches"
puts $out "clock_gates $gates"
puts $out "macros_and_blocks $macros"
foreach vt {LVT RVT SLVT} {
    puts $out [format "%s %d %.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / $cells}]]
}
puts $out [format "cell_area_um2 %.1f" $area]
puts $out [format "scan_cell_area_um2 %.1f" $scan_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
close $out
puts -nonewline [read [set in [open $report]]]
close $in

# Fail on a latch, which only the clock gate cells may hold
if {$latches} {
    puts stderr "Error: $latches latches in $netlist, where clock gates should stand"
    exit 1
}

# Gray bus report as a table

lassign $argv out_file source
set corners {ss tt ff}
set tables [lrange $argv 2 end]
if {[llength $tables] != [llength $corners]} {
    puts "FAIL  gray bus report: give the tables of [join $corners {, }] in that order"
    exit 1
}

# Read each corner's spread and delay by bus
set rows {}
foreach corner $corners path $tables {
    if {![file readable $path]} {
        puts "FAIL  gray bus report: missing $path"
        exit 1
    }
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines 0] ne [join {bus from to bits earliest_ps latest_ps spread_ps delay_ps worst_bit} \t]} {
        puts "FAIL  gray bus report: unknown header in $path"
        exit 1
    }
    foreach line [lrange $lines 1 end] {
        lassign [split $line \t] bus from to bits earliest latest spread delay
        dict set rows $bus clocks "$from to $to"
        dict set rows $bus $corner [list $spread $delay]
    }
}
if {[dict size $rows] != 16} {
    puts "FAIL  gray bus report: [dict size $rows] buses, not 16"
    exit 1
}

# Write one row for each bus, with the spread and delay at each corner in ps
set file [open $out_file w]
puts $file "Gray bus report"
puts $file "==============="
puts $file ""
puts $file "Written by scripts/gray_bus_table.tcl from the tables of scripts/gray_bus.tcl"
puts $file "on $source. Spread and delay are in ps, from late arrivals, against"
puts $file "200 ps and 600 ps."
puts $file ""
puts $file ".. list-table::"
puts $file "   :header-rows: 1"
puts $file ""
puts $file "   * - Bus"
puts $file "     - Clocks"
foreach corner $corners {
    puts $file "     - [string toupper $corner] spread"
    puts $file "     - [string toupper $corner] delay"
}
foreach bus [lsort -dictionary [dict keys $rows]] {
    puts $file "   * - $bus"
    puts $file "     - [dict get $rows $bus clocks]"
    foreach corner $corners {
        if {![dict exists $rows $bus $corner]} {
            puts "FAIL  gray bus report: no $corner figures for $bus"
            exit 1
        }
        lassign [dict get $rows $bus $corner] spread delay
        puts $file "     - $spread"
        puts $file "     - $delay"
    }
}
close $file
puts "Wrote the Gray bus report, [dict size $rows] buses at [llength $corners] corners, to $out_file"

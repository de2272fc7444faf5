# Top ECO on the routed design

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir report.tcl]
set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the place and master of every cell, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair on the extracted routes. Where shorts stop extraction the design
# is kept as routed, because a repair on the global routes' estimate took
# core_clk WNS from -395 to -619 ps and the router's violations from 38,340
# to 67,619 (runs/r03).
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
    puts "Extraction failed ($message), no repair on this layout"
    write_db $build_dir/eco.odb
    if {[catch {estimate_parasitics -global_routing}]} {
        estimate_parasitics -placement
    }
    write_timing_report $build_dir/eco
    set summary [open $build_dir/eco.summary a]
    puts $summary "drc [llength [regexp -all -inline -line {^violation type} [read [set file [open $build_dir/route_drc.rpt]]]]]"
    close $file
    close $summary
    exit
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Take the wires off every net of a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the touched nets
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -droute_time_limit $eco_route_seconds -verbose 1
set violations [llength [regexp -all -inline -line {^violation type} [read [set file [open $build_dir/eco_drc.rpt]]]]]
close $file
puts "Router DRC violations after the ECO: $violations"

write_db $build_dir/eco.odb

# Report timing on the extracted routes, or on the estimate
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
    puts "Extraction failed ($message), timing on the estimate of the global routes"
    if {[catch {estimate_parasitics -global_routing}]} {
        estimate_parasitics -placement
    }
}
write_timing_report $build_dir/eco
set summary [open $build_dir/eco.summary a]
puts $summary "drc $violations"
close $summary

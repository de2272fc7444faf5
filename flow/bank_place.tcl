# Merge bank placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]
load_stage scan

# Place once for the scan order, then stitch the chains by location
global_placement -density $place_density
stitch_scan_chains $scan_chains scan_in scan_out $sync_first_patterns $build_dir/scan_chains.txt

# Place again for timing with the chains in
global_placement -timing_driven -density $place_density

# Buffer every signal port at its pin and keep the buffers there. Without
# them, repair drove 462 of the 541 outputs from cells 40 to 140 um inside:
# the view then gave each such pin its inner wire's capacitance (up to
# 21 fF), and the top's paths from it began with slews of 150 ps (runs/r07).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set unbuffered([$inst getName]) 1
}
buffer_ports -buffer_cell $port_buffer_cell
foreach inst [$block getInsts] {
    if {[info exists unbuffered([$inst getName])]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set bterms [[$iterm getNet] getBTerms]
        if {[llength $bterms]} {
            set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
            $inst setLocation [$box xMin] [$box yMin]
        }
    }
    set_dont_touch [get_cells [$inst getName]]
}
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at SS
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Report timing after placement
estimate_parasitics -placement
source [file join $flow_dir report.tcl]
write_timing_report $build_dir/place

write_db $build_dir/place.odb
write_def $build_dir/place.def

# Merge bank fill and final layout

set corners {ss ff}
source [file join [file dirname [info script]] bank_session.tcl]
source [file join $flow_dir report.tcl]
set ::clock_tree_built 1
load_stage eco
set block [ord::get_db_block]
set db [ord::get_db]

# Fill the rows and join the fill cells' supplies. Each gap takes fill of
# its neighbours' flavour, so every flavour of the fill cells is offered.
set fill_masters {}
foreach cell $fill_cells {
    foreach vt $vt_order {
        lappend fill_masters [regsub {_L$} $cell _$vt_suffix($vt)]
    }
}
filler_placement $fill_masters
global_connect
check_placement

# Extract the routed wires, and time at SS and FF on the written SPEF, as
# the views and sign-off read it. Shorts that routing may leave are kept,
# since the router's DRC report and sign-off count them.
extract_parasitics -ext_model_file $extraction_rules {*}[extraction_options]
write_spef $build_dir/final_ss.spef
read_spef $build_dir/final_ss.spef
write_timing_report $build_dir/final
write_corner_summary $build_dir/final
file delete $build_dir/final.clock.rpt
foreach corner $corners {
    report_clock_latency -include_internal_latency -digits 1 -corner $corner >> $build_dir/final.clock.rpt
    report_clock_skew -include_internal_latency -digits 1 -corner $corner >> $build_dir/final.clock.rpt
}

# Write the layout and the netlist without taps and fill
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_cells {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]] || [lsearch -exact $fill_masters [$master getName]] >= 0} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v

# Write the parasitics under the other corners' names. The kit has one set
# of extraction rules, so the three files hold the same wires.
foreach corner {tt ff} {
    file copy -force $build_dir/final_ss.spef $build_dir/final_$corner.spef
}

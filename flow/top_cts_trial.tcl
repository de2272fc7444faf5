# Top clock-tree trial

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir report.tcl]
load_stage place

# Estimate clock wires on M5, whose resistance is far below the kit's default
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers

# Read the constraints again, now with propagated clocks
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Report insertion delay from the clock pins and skew at SS
report_clock_latency -include_internal_latency -digits 1 > $build_dir/cts_trial.rpt
report_clock_skew -include_internal_latency -digits 1 >> $build_dir/cts_trial.rpt
puts [exec cat $build_dir/cts_trial.rpt]
write_timing_report $build_dir/cts_trial

write_db $build_dir/cts_trial.odb

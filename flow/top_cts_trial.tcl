# Top clock-tree trial of core_clk

source [file join [file dirname [info script]] setup.tcl]
load_stage place

# Estimate clock wires on M5, whose resistance is far below the kit's default
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report insertion delay from the core_clk pin and skew at SS
report_clock_latency -clock core_clk -include_internal_latency -digits 1 > $build_dir/cts_trial.rpt
report_clock_skew -clock core_clk -include_internal_latency -digits 1 >> $build_dir/cts_trial.rpt
report_clock_latency -clock core_clk -digits 1 >> $build_dir/cts_trial.rpt
puts [exec cat $build_dir/cts_trial.rpt]

write_db $build_dir/cts_trial.odb

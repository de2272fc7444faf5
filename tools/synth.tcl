# Synthesis of one level

source flow/kit.tcl
source flow/$::env(LEVEL).cfg.tcl
set_thread_count $::env(THREADS)

# Read the SS views, LVT first, macros last
read_liberty [kit_cell_libs SS]
read_liberty [concat $macro_libs $block_libs]
set_dont_use $synth_dont_use
read_lef [concat $tech_lef $cell_lefs $macro_lefs $block_lefs]

# Read the RTL with macros and hardened blocks as black boxes
set boxes [concat $macro_names $synth_blackboxes]
set rtl_options {}
foreach box $boxes {
    lappend rtl_options -blackbox $box
}
read_rtl -top $design {*}$rtl_options {*}$::env(RTL_FILES)

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high -low $tie_low
set_reset_inputs $synth_reset_inputs

link_design $design
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $::env(BUILD_DIR)/stages
write_netlist $::env(BUILD_DIR)/synth.v
report_cell_usage
report_wns
report_tns
report_checks -path_count 5

# Merge bank, functional mode

# Core clock
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22.2 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan mode and scan shift are off in functional mode, so the scan muxes pass D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# The bank's timing views are written with views_without_drivers set, because a
# driver on core_clk would add its delay to every arc of the view.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros ship a typical view only, so their delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# Port budgets count from the mean clock arrival at the bank's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Requests, responses and status on the south edge
set south_inputs [get_ports {rst req_* rsp_credit}]
set south_outputs [get_ports {rsp_valid rsp_id* rsp_half rsp_data* rsp_from_fill stat_*}]
set_input_delay {*}$outside -max 370 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 290 $south_outputs
set_output_delay {*}$outside -min -25 $south_outputs

# Fill and drain beats on the north edge
set north_inputs [get_ports {fill_valid fill_slot* fill_line* fill_half fill_data* drain_credit}]
set north_outputs [get_ports {drain_valid drain_data* drain_last fill_credit}]
set_input_delay {*}$outside -max 370 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 290 $north_outputs
set_output_delay {*}$outside -min -25 $north_outputs

# Scan chains
# The chains do not shift in this mode. Half a period keeps their ports timed
# without shaping the logic around them.
set_input_delay {*}$outside -max 370 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 370 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

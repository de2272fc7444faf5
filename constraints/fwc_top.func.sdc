# Fluorite-FWC top, functional mode

# Core clock
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22.2 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Lane receive clocks
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 999.7 [get_ports rx_clk$lane]
}
set_clock_uncertainty -setup 30 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8 [get_clocks rx_clk*]

# Transmit clock
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan mode and scan shift are off in functional mode, so the scan muxes pass D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The response RAMs ship a typical view only, so their delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Lane receive data, against rx_clkN at the pin
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk$lane -max 400 [get_ports rx_data$lane*]
    set_input_delay -clock rx_clk$lane -min 0 [get_ports rx_data$lane*]
}

# Lane transmit data, against tx_clk at the pin
set_output_delay -clock tx_clk -max 400 [get_ports tx_data*]
set_output_delay -clock tx_clk -min 0 [get_ports tx_data*]

# Flash back end, against the mean core_clk arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set flash_inputs [get_ports {fb_cmd_ready fb_wr_ready fb_rd_valid fb_rd_data* fb_rd_slot* fb_rd_last}]
set flash_outputs [get_ports {fb_cmd_valid fb_cmd_drain fb_cmd_page* fb_cmd_slot* fb_wr_valid fb_wr_data* fb_wr_last fb_rd_ready}]
set_input_delay {*}$core_outside -max 370 $flash_inputs
set_input_delay {*}$core_outside -min 0 $flash_inputs
set_output_delay {*}$core_outside -max 370 $flash_outputs
set_output_delay {*}$core_outside -min 0 $flash_outputs

# Scan chains, by clock and budget
# The chains do not shift in this mode, and shift mode times them at 2.0 ns.
# A budget of 100 ps keeps their ports timed here without pulling the
# bank's chain ends, at its south edge, across the die to the west edge.
set chains {
    core_clk 100 {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
                  21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42}
    rx_clk0 100 43
    rx_clk1 100 44
    rx_clk2 100 45
    rx_clk3 100 46
    tx_clk 100 47
}
foreach {clock budget indexes} $chains {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports [lmap index $indexes {string cat "scan_in\[$index\]"}]]
    set outputs [get_ports [lmap index $indexes {string cat "scan_out\[$index\]"}]]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# Crossings
# The six clocks are asynchronous. Each crossing is bounded at 600 ps from
# launch to capture, with clock latency left out, and has no hold check.

# Lane receive: Gray write pointers into core_clk, read pointers into rx_clkN.
# Only the D pins are named, so that the scan path into SI keeps its hold check.
set rx_pointers [get_pins {g_lane*u_lane_rx.write_pointer_sync.first_stage*/D g_lane*u_lane_rx.read_pointer_sync.first_stage*/D}]
set_max_delay 600 -ignore_clock_latency -to $rx_pointers
set_false_path -hold -to $rx_pointers

# Lane receive: stored words, which stay still while their write pointer crosses
set rx_words [get_cells g_lane*u_lane_rx.rows*word*]
set_max_delay 600 -ignore_clock_latency -from $rx_words -to [get_clocks core_clk]
set_false_path -hold -from $rx_words -to [get_clocks core_clk]

# Lane transmit: Gray write pointers into tx_clk, read pointers into core_clk
set tx_pointers [get_pins {u_lane_tx.lanes*fifo.write_pointer_sync.first_stage*/D u_lane_tx.lanes*fifo.read_pointer_sync.first_stage*/D}]
set_max_delay 600 -ignore_clock_latency -to $tx_pointers
set_false_path -hold -to $tx_pointers

# Lane transmit: stored words, which stay still while their write pointer crosses
set tx_words [get_cells u_lane_tx.lanes*fifo.rows*word*]
set_max_delay 600 -ignore_clock_latency -from $tx_words -to [get_clocks tx_clk]
set_false_path -hold -from $tx_words -to [get_clocks tx_clk]

# Asynchronous resets into their reset synchronizers and the handshake gates
set resets [get_ports {core_rst_n rx_rst_n* tx_rst_n}]
set_max_delay 600 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

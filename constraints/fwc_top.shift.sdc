# Fluorite-FWC top, scan shift

# Every clock at the shift rate
set clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}
foreach clock $clocks {
    create_clock -name $clock -period 4000 [get_ports $clock]
}
set_clock_uncertainty -setup 120 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift holds scan mode and scan enable high, so every flop takes SI, every
# clock gate is open and the reset synchronizers stay released.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Every port at half the shift period, on the clock of its interface
source /opt/signoff/sdc.tcl
set interfaces {
    core_clk {fb_* scan_mode scan_en}
    rx_clk0 rx_data0*
    rx_clk1 rx_data1*
    rx_clk2 rx_data2*
    rx_clk3 rx_data3*
    tx_clk tx_data*
}
foreach {clock ports} $interfaces {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max 2000 $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max 2000 $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# Scan chains, each on its own clock
set chains {
    core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
              21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42}
    rx_clk0 43
    rx_clk1 44
    rx_clk2 45
    rx_clk3 46
    tx_clk 47
}
foreach {clock indexes} $chains {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports [lmap index $indexes {string cat "scan_in\[$index\]"}]]
    set outputs [get_ports [lmap index $indexes {string cat "scan_out\[$index\]"}]]
    set_input_delay {*}$outside -max 2000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 2000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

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

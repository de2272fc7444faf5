# Merge bank settings

set design fwc_bank
set sdc_file $::env(SDC_FILE)
set block_lefs {}
set block_libs {}

# Synthesis
set synth_reset_inputs {rst}
set synth_blackboxes {}

# Floorplan
# The channel between the page-buffer columns holds the bank logic, the mask
# macros and the hold buffers on the macro inputs. At 36 um the global route
# overflowed at the page buffers' pin edges, and detailed routing left 12,661
# violations. It left 2,278 at 44 um and 1,295 at 52 um. The die is two
# 33.25 um columns and the 52 um channel, with 1.77 um at each side (2260
# sites). Its height is the stack of four 46.8 um rows with their gaps, and
# 4.8 um above and below for the core margin, the halo and ten rows of
# pin-side logic (741 rows).
set die_width 122.04
set die_height 200.07
set core_margin 1.08
set channel_width 52.0
set page_row_gap 1.08
set macro_halo 1.0
# The core's M5 straps stop this far from a mask macro. At the macro halo,
# the strap 1.0 um east of mask[0] stopped too, and the rows beside the
# macro took their VSS from one strap 5.4 um away: 1.07% of static drop
# against the bank's 1.0% (sign-off of runs/r07).
set mask_grid_halo 0.0

# Page buffers by instance name: page number, then low or high half
set page_macro_regexp {page\[(\d+)\]\.(low|high)_ram\.macro}
set mask_macro_regexp {mask\[(\d+)\]\.ram\.macro}

# Pins
set clock_port core_clk
set north_ports {fill_* drain_*}
set south_ports {rst req_* rsp_* stat_* scan_*}
set pin_layer_ns M5
set pin_layer_ew M4
set pin_corner_avoidance 5.0

# Power grid
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
set strap_mask {width 0.12 spacing 0.42 pitch 1.08 offset 0.3}
set supply_pin_layer M7
set v6_cut_pitch {0.08 0.08}

# Scan
set scan_chains {core_clk {0 1 2 3}}
set scan_exclude_patterns {}
set sync_first_patterns {*first_stage*}

# Placement
set place_density 0.62
set setup_margin 0

# Clock tree
set cts_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_wire_layer M5
set spine_buffer BUFx16f_ASAP7_75t_SL
set cts_max_skew 30
set cts_cluster_size 48

# Repair after the tree, at SS and FF
set hold_margin 2

# Routing
set route_layers M2-M7
set clock_route_layers M4-M7
set bottom_route_layer M2
set top_route_layer M7
set route_layer_adjustment 0.05

# Routed repair. An RVT port buffer took 46 ps of a 370 ps input budget and
# left a 0.2 ps miss (runs/r04).
set port_buffer_cell BUFx4_ASAP7_75t_L
# Sign-off's slews came out up to 0.6% above the flow's (runs/r06), so the
# routed repair keeps them 5% under the limit
set eco_slew_margin 5
set eco_setup_margin 0
set eco_hold_margin 2
set eco_passes 3
set eco_route_seconds 900

# Fill
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Top settings

set design fwc_top
set sdc_file $::env(SDC_FILE)
# The routed bank's views, its LEF and a Liberty view at each corner
set bank_views [file join $::env(BUILD_DIR) .. bank views]
set block_lefs [list $bank_views/fwc_bank.lef]
set block_libs [list $bank_views/fwc_bank_ss.lib]

# Synthesis
set synth_blackboxes {fwc_bank}
set synth_reset_inputs {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 tx_rst_n}

# Floorplan
# The outline is fixed at RTL freeze. It is 1.3:1 and puts the flat
# utilization at 62% after placement: the placed cells and taps of both
# levels (24,104 um2 at the top, 3,415 um2 in the bank) and the 12 macros
# (16,123 um2) take 43,641 um2 of a 302.508 x 232.74 um core (5602 sites by
# 862 rows). The floorplan prints the figure again from the netlists.
set die_width 304.668
set die_height 234.9
set core_margin 1.08

# The bank hangs below a north band that holds the flash port registers,
# against the east side. With the bank in the middle, the top's logic fell
# into two halves whose buses all crossed the 20 um south band, and global
# routing overflowed by 227,000 tracks. The response RAMs stand west of the
# bank's south end, pins east, with the tracker in the channels. The north
# band carries the bank's fill and drain buses (about 530 wires) from the
# west, which need its 13.5 um.
set north_band 13.5
set bank_gap 2.0
# The bank row stands against the core's east edge. A 10 um corridor east
# of it drew 6,000 cells that joined its north and south pins, and their
# wires overflowed both bands (runs/r06).
set east_corridor 0.0
# Global routing found up to 13 times the tracks it had in the bands beside
# the bank row, so they stay free of placement up to 30 um west of it
set band_reserve_reach 30.0
set response_ram_channel 20.0
set macro_halo 1.0

# Banks west to east by instance name
set bank_regexp {g_bank\[(\d+)\]\.u_bank}
set response_ram_regexp {u_tracker\.ram\.(low|high)_half}

# Pins
set clock_port core_clk
set pin_layer_ns M5
set pin_layer_ew M4
set pin_corner_avoidance 5.0
set north_ports {fb_*}
set west_ports {scan_*}
set lane_count 4
set tx_clock_ports {tx_clk tx_rst_n}
# The lanes stay west of the bank row. Spread over the whole south edge,
# lane 3 stood under the bank, and its core_clk side crossed 300 um to the
# deskew and back in one cycle (-483 ps, runs/r06).
set lane_bank_clearance 10.0
set corner_ports {core_rst_n core_clk}

# Power grid
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M6 and M8 both run east to west. Joined directly where they overlap, they
# met nowhere in the band under the bank at first (5.39% and 8.98% of
# static drop, runs/r06), and once laid over each other their long via
# stacks broke the deck's V6 spacing and M7 width rules (21,473 and 29
# markers, runs/r07). M7 straps, as in the bank, now join them at every
# crossing, at a pitch that leaves most M7 tracks to signals.
set strap_m7 {width 0.544 spacing 0.256 pitch 21.6 offset 2.0}
# Straps 1.6 um wide need 1.0 um to a long parallel neighbour on M8 and M9.
# Sign-off feeds the bank's 80 mW into the top's grid at one point of its
# M7 supply pins, and the drop there is nearly all along that 0.544 um pin
# (the widest that M7 allows) to the next M8 strap. M8 carries no signals,
# so it crosses the pins every 5.4 um (runs/r08: 1.87% at 10.8 um, 2.56%
# at 16.2 um).
set strap_m8 {width 1.2 spacing 1.5 pitch 5.4 offset 2.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 20.0 offset 5.0}
set supply_pin_layer M9
set v6_cut_pitch {0.08 0.08}
set v8_cut_pitch {0.114 0.114}

# Scan: chains of each clock on these scan port indexes
# The bank's own chains come out on 0 to 3, and the ports that the absent
# banks would take carry core_clk chains, so that none passes 1,000 flops.
set scan_chains {
    core_clk {4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31
              32 33 34 35 36 37 38 39 40 41 42}
    rx_clk0 43 rx_clk1 44 rx_clk2 45 rx_clk3 46
    tx_clk 47
}
set scan_exclude_patterns {*reset_sync.*}
set sync_first_patterns {*first_stage*}

# Placement
set place_density 0.6
# Keep repairs off SLVT, which took a third of the cells at the first
# placement, so that the share stays under the specification's 28%
lappend dont_use_cells *_ASAP7_75t_SL
set setup_margin 0

# Clock-tree trial: root buffer at the pin, a trunk to the bank and a
# south tree for the rest
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_trunk_buffer BUFx12f_ASAP7_75t_L
set cts_trunk_step 75.0
set cts_wire_layer M5

# Clock trees
# A BUFx12f stage takes 30 to 45 ps at SS in LVT, and the register tree
# reached 750 ps through ten of them, so the tree is built of SLVT buffers
# (about 2% of the cells) with long leaf spans.
set cts_tree_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts_tree_root_buffer BUFx16f_ASAP7_75t_SL
set cts_options {-sink_clustering_size 64 -distance_between_buffers 80}
set cts_max_skew 40
# The registers are balanced against the banks' mean arrival, pin and view
# together, by delay buffers of about 15 ps.
set cts_delay_buffer BUFx4_ASAP7_75t_SL
set cts_balance_step 15.0
set cts_balance_rounds 12
set cts_balance_tolerance 3.0
# The banks' mean is aimed 18 ps before the registers' on the global
# routes, which read the registers' path about that much slower, against
# the bank feed, than sign-off's extraction of the routed layout did
# (runs/r10)
set cts_balance_offset -18.0
set hold_margin 5
# Once the tree stands, the chains are stitched again leaf by leaf. A chain
# steps to a leaf that the clock reaches more than 5 ps later only where no
# other leaf is near, since each ps beyond that counts as 10 um of wire.
set scan_leaf_skew 5.0
set scan_skew_distance 10.0

# core_clk runs from the root through a trunk to an H-tree over the top's
# registers, which lie west of the bank. The trunk and H-tree take about
# 470 um from the pin to each tap, and a BUFx24 stage about 40 ps with its
# wire, so the trunk has one repeater and the H-tree two levels.
set cts_grid_columns 4
set cts_grid_rows 4
set cts_grid_trim 0.005
set cts_htree_buffer BUFx24_ASAP7_75t_SL
set cts_htree_step 170.0
set cts_htree_layers M6-M7
# The rule keeps the layers' own width, since sign-off's extraction reads
# a wider rule's wires at that width (runs/r09), and doubles the spacing
set cts_ndr_width {M6 0.032 M7 0.032}
set cts_ndr_spacing {M6 0.08 M7 0.08}
# Each bank pin is fed by three H-tree buffers on the same wires, west
# along the north band and back, and the detour past the pin balances the
# bank against the registers. With the stages fixed, a micron of feed adds
# about 0.15 ps at SS (runs/r10), until the balance measures the rate.
set cts_feed_stages 3
set cts_feed_detour 190.0
set cts_feed_rate 0.15
set cts_feed_most_detour 230.0
# Under each tap, branches drive leaf buffers and clock gate copies, and
# these drive the registers
set cts_tap_buffer BUFx24_ASAP7_75t_SL
set cts_taps_per_cell 3
set cts_branch_buffer BUFx24_ASAP7_75t_SL
set cts_branch_size 10
set cts_leaf_buffer BUFx8_ASAP7_75t_SL
set cts_leaf_size 20
set cts_gate_cell ICGx8DC_ASAP7_75t_SL
set cts_small_gate_cell ICGx2_ASAP7_75t_SL
set cts_gate_cluster_size 24
# The local trees are evened out by cell size, a step at a time
set cts_even_rounds 3
set cts_even_tolerance 5.0
# A resize that lets the slew at its loads pass 65 ps on estimated wires is
# not taken. That leaves room to the clock pins' 60 ps at TT once routed,
# where SS slews read 1.32 times those at TT.
set cts_even_max_slew 65.0
set cts_leaf_ladders {
    {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
    {ICGx8DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL ICGx2p67DC_ASAP7_75t_SL}
    {ICGx4_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx1_ASAP7_75t_SL}
}
set cts_branch_ladder {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts_tap_ladder $cts_branch_ladder

# Routing. Global routing pads hold to 5 ps, the 99th percentile of the
# hold that detailed routing took at FF from endpoints within 20 ps of it
# on the global routes. That was 2.2 to 5.3 ps in four runs with the
# chains stitched by leaf, and 7.4 ps with the chains stitched by place,
# where nearly all such endpoints were scan inputs (runs/r08). The repair
# pads most endpoints well past its margin, and the few that routing takes
# below zero are left to the routed repair.
set grt_hold_margin 5
# A hold buffer is taken out after the repair only where every endpoint
# after it keeps the margin and 3 ps more
set grt_hold_guard 3
# Signals and clocks route on M2 to M7, and M8 and M9 carry the grid.
set signal_layers M2-M7
set clock_layers M2-M7
set grt_adjustment 0.2
# The router's violations fell by about 4,000 an iteration from 55,000 at
# two minutes an iteration, so it stops on time and leaves the rest listed.
set route_seconds 480
set eco_route_seconds 180

# Routed repair at SS and FF, with LVT port buffers as in the bank. Hold is
# repaired without a margin, since a margin of 2 ps put 3,856 buffers in
# for 10 failing endpoints, and their new wires cost 120 ps of setup
# (runs/r06).
set port_buffer_cell BUFx4_ASAP7_75t_L

# Scan inputs padded at FF alone, with the kit's via resistances, in BUFx2
# steps of about 12 ps. The margin covers what the stage's estimate of a
# padded input loses by the time sign-off times it: on the layout of run
# r10 (attempt A3, padded to 25 and 35 ps), the stage's slack before
# routing less sign-off's slack in shift mode was at most 3.6 ps over the
# 2,464 padded inputs, and 0.3 ps at the 25 first flops behind the
# scan_in ports. Links within one leaf share their whole clock path.
set scan_hold_buffer BUFx2_ASAP7_75t_R
set scan_hold_margin 5.0
set scan_hold_port_margin 5.0
set scan_hold_most 8
# The SS stage repairs to 10 ps because sign-off timed the flash port's
# inputs 3.5 ps under the stage's own SS reading on the layout of run r11
# (1.8 against 5.3 ps), and the flat check 4.7 ps under it (0.6 ps).
set ss_setup_margin 10.0
set eco_hold_margin 0
set eco_setup_margin 5
# Sign-off's slews came out up to 0.6% above the flow's (runs/r06), so the
# routed repair keeps them 5% under the limit
set eco_slew_margin 5
set eco_passes 3

# Fill, in every flavour, since the placer fills a gap with the flavour of
# its neighbours
set fill_cells {}
foreach suffix {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
        lappend fill_cells ${master}_ASAP7_75t_$suffix
    }
}

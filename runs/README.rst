Runs
====

One row for each flow run that decided something. Timing is at SS with the
func constraints, 5% OCV and uncertainty, from the flow's own reports (ideal
clocks before the clock tree). Area is the placed standard-cell area with the
macros left out. Overflow and DRC are empty until a run reaches global and
detailed routing. The routed figures of r03 were timed without wire delay,
which r06 found and corrected. From r06 on, hold is the worse of SS and FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - r01
     - 6fe2167
     - fwc_bank
     - placement, tree trial
     - 0.0
     - 0.0
     - -4.9
     -
     -
     - 17,088
     - 91.6%
   * - r01
     - 6fe2167
     - fwc_top (16 pages)
     - placement, tree trial
     - -580.7
     - -178.8
     - -10.4
     -
     -
     - 137,439
     - 90.8%
   * - r02
     - c4a4144
     - fwc_top
     - placement
     - -44.3
     - -2.7
     - -10.0
     -
     -
     - 123,185
     - 72.7%
   * - r02
     - ef866d9
     - fwc_bank
     - placement
     - +39.1
     - 0.0
     - -3.9
     -
     -
     - 17,607
     - 79.9%
   * - r02
     - ef866d9
     - fwc_top
     - placement
     - -125.2
     - -21.6
     - -7.8
     -
     -
     - 112,468
     - 70.0%
   * - r03
     - 718c594
     - fwc_top
     - detailed route, stopped at 480 s
     - -395.1
     - -234.6
     - -4.3
     - 10,630
     - 38,340
     - 149,967
     - 76.9%
   * - r04
     - b11a3fa
     - fwc_bank
     - final, GDS, views, sign-off
     - -0.2
     - -0.0002
     - +5.7
     - 1
     - 0
     - 20,651
     - 70.6%
   * - r03
     - 4bbf0fc
     - fwc_top
     - ECO after detailed route
     - -397.4
     - -131.6
     - +4.1
     - 1,385
     - 66
     - 119,698
     - 73.9%
   * - r06
     - 2d16064
     - fwc_bank
     - final, GDS, views, sign-off
     - +2.0
     - 0.0
     - +5.8 (FF)
     - 3
     - 0
     - 20,652
     - 70.6%
   * - r06
     - 3110d57
     - fwc_top
     - ECO after detailed route, final, GDS, views
     - +0.6
     - 0.0
     - +10.0 (FF)
     - 19
     - 0
     - 154,753
     - 78.1%
   * - r07
     - 199e2bc
     - fwc_bank
     - final, GDS, views, sign-off
     - +8.4
     - 0.0
     - +10.4 (FF)
     - 3
     - 0
     - 20,824
     - 70.7%
   * - r07
     - 199e2bc
     - fwc_top
     - ECO after detailed route, final, GDS, views, sign-off
     - +5.1
     - 0.0
     - +3.3 (FF)
     - 92
     - 0
     - 152,256
     - 77.7%
   * - r07
     - f43d023
     - fwc_top
     - ECO after detailed route, final, GDS, views, sign-off
     - +4.8
     - 0.0
     - +3.2 (FF)
     - 36
     - 0
     - 150,563
     - 77.6%
   * - r08
     - 1c7eab8
     - fwc_top
     - global route, designed core_clk tree, chains by leaf
     - +10.7
     - 0.0
     - +10.1 (FF)
     - 14
     -
     - 127,567
     - 76.3%
   * - r08
     - 1c7eab8
     - fwc_top
     - ECO after detailed route, final, GDS, views, sign-off (failed hold)
     - +11.8
     - 0.0
     - +5.4 (FF)
     - 14
     - 0
     - 128,041
     - 76.4%
   * - r08
     - 57f6e25
     - fwc_top
     - scan input hold at FF after the ECO, final, GDS, views, sign-off
     - +12.1
     - 0.0
     - +7.5 (FF)
     - 14
     - 0
     - 130,327
     - 76.6%
   * - r09
     - 5f524df (trial)
     - fwc_top
     - trial: trunk rule at the default width, through final (not committed)
     - +5.7
     - 0.0
     - +11.5
     -
     - 0
     - 131,213
     - 76.7%
   * - r10
     - 1680862 (trials A0 to A5)
     - fwc_top
     - trials of the clock distribution on default-width wires, each through final (working copies, not committed); A5 before the SS setup stage
     - +4.6
     - 0.0
     - +8.5
     -
     - 0
     - 129,182
     - 76.5%
   * - r10
     - d4fbdc4
     - fwc_bank
     - clock tree with the spine at the default width, route, ECO, final, GDS, views, sign-off
     - +22.2
     - 0.0
     - +9.5 (FF)
     -
     - 0
     - 20,801
     - 70.8%
   * - r10
     - 4b6e24b
     - fwc_top
     - clock distribution on default-width wires, scan input stage at 5 ps, SS setup stage, final, GDS, views, sign-off
     - +15.8
     - 0.0
     - +8.5 (FF)
     - 48
     - 0
     - 129,182
     - 76.5%
   * - r11
     - 1dbfa77 (A0)
     - fwc_top
     - repaired RTL, synthesis through final, sign-off slack alone (+1.8 ps)
     - +8.2
     - 0.0
     - +9.2
     - 12
     - 0
     - 130,231
     - not kept
   * - r11
     - efe6017 (A1)
     - fwc_top
     - tracker change and SS stage at 10 ps, synthesis through final, GDS, views, sign-off
     - +8.1
     - 0.0
     - +7.8
     - 29
     - 0
     - 129,178
     - 76.6%

Records
-------

.. toctree::

   r01_first_synthesis
   r02_placement_after_cleanup
   r03_top_clock_tree_and_routing
   r04_bank_routed
   r05_own_checks_and_top_signoff
   r06_top_timing_on_real_wires
   r07_port_buffers_grid_and_ram_clock
   r08_designed_clock_grid_and_scan_by_leaf
   r09_release_1_0
   r10_clock_on_drawn_wires
   r11_replay_and_control_repairs
   r12_bench_faults

Run r12 laid nothing out: it rebuilt the r11 layouts from an empty cache,
which gave the same hand-off views, and signed them off again on the bench
of commit e104472 (commit 68df9a4), so it has no row above.

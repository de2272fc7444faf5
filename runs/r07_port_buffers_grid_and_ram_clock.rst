r07: bank port buffers, the top's M8 straps and the response RAM clock
=====================================================================

This run took both levels to a whole sign-off again after five changes to
the flow. Every top stage ran at 8 threads and every bank stage at 4; the
layouts rebuild from the commits named below.

The top's M6 and M8 straps
--------------------------

The top's whole sign-off of r06 read a static drop of 5.39% on VDD and
8.98% on VSS, in the band under the bank. The top's M6 straps (5.4 um
pitch) and M8 straps (20 um pitch) both run east to west, so they join only
where a strap of one lies over a strap of the same net on the other. A count
of the power grid's vias on the r06 database found 5 such joins on VDD and 4
on VSS in the whole die, none in that band.

The M8 straps now stand at 16.2 um, three M6 pitches, each centred on an M6
strap of its net (VSS at 6.98 um, VDD 5.8 um higher; pdngen refuses a pitch
under twice the width and spacing, 11.6 um). The same count gives 14 joins
on VDD and 15 on VSS. On the layout with only this change (commit b6e3224's
grid, bank of r06), sign-off's ir check read 1.24% on VDD and 0.83% on VSS
against the top's 1.5% share.

The response RAM on a gated clock
---------------------------------

On that same layout, sign-off's workload on the netlist failed: a line read
returned a wrong high half. The flat netlist that sign-off simulates showed
the low-half response RAM's clock pin on the output of a tracker slot's
clock gate. The clock-tree stage takes the SRAM clock pins off the clock
before the tree is built and hangs each on the nearest leaf buffer whose
registers reach core_clk, and that test passed through clock gates. In r06
both RAMs happened to land on ungated leaves. A leaf now qualifies only if
buffers alone join it to the root net. The top's equivalence proof, which
compares the RAMs at their pins, would show this, but it gives no answer
within its budget.

The bank's outputs
------------------

The top's worst paths started at the bank's drain_data and rsp_data pins
with slews of about 150 ps and loads of 22 fF, on wires under 1 fF. The
bank's timing view gave each output pin a capacitance of up to 21.46 fF:
repair had driven 462 of its 541 outputs from cells 40 to 140 um inside the
block, and the view carried the inner wire as pin capacitance. sign-off's
one setup miss of r06 (-1.2 ps, rsp_data[156]) was on such a path.

The bank now puts a BUFx4 (LVT) at each signal port's pin after the
timing-driven placement and holds it against repair. The view's output pins
have 2.95 fF at most (0.26 fF on average). The bank's own flow went from
+2.0 to +15.0 ps setup and from +5.9 to +10.1 ps hold, and the top's routed
setup from +1.8 to +13.7 ps before its ECO.

The bank's drop beside the mask macros
--------------------------------------

With the port buffers, the bank's whole sign-off failed its ir check on
VSS, 1.07% against its 1.0% share, at a clock buffer beside mask[0]. The
core's M5 strap 1.0 um east of that macro stopped at the macro's halo, so
the rows there drew rail current from one strap 5.4 um away. The mask
macros' power grid now has no halo; that strap runs the bank's height, and
the check reads 0.68% on VDD and 0.70% on VSS. The bank then ends at
+8.4 ps setup and +10.4 ps hold.

Two flow fixes
--------------

- make took the final stage's DEF, netlist and SPEF as unchanged when the
  stage rewrote them, because their rules had no recipe, and kept the GDS of
  the layout before. They now have an empty recipe.
- The clock-tree, routing and extraction options that OpenROAD's commands
  lack now come from procedures in tools/. A rebuild of both levels after
  that change gave the same DEF, netlist and timing views, byte for byte.

core_clk insertion
------------------

Two more attempts at the top's core_clk insertion, each on the placed top of
this run, judged by the tree builder's report after the tree:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Latency range (ps)
     - Gates before the last register (ps)
   * - Tree as built
     -
     - 226.1 - 417.3
     - 161.9
   * - Every clock gate as ICGx4 (SLVT) before the tree
     - the 276 gates are ICGx1, and each drives a subtree
     - 241.8 - 436.5
     - 163.2
   * - Clock gates that the builder may copy
     - copies near their registers would shorten the gated subtrees
     - 235.4 - 426.4
     - 164.7

Neither shortened the gated branches, and both were taken back. The own
check's flat figure of this run is in the table below.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
   * - fwc_bank
     - placement
     - +31.8
     - +26.1
     -
     -
     -
   * - fwc_bank
     - clock tree
     - +2.7
     - +5.2
     -
     -
     -
   * - fwc_bank
     - final
     - +8.4
     - +10.4 (FF)
     - 3
     - 0
     - 20,824
   * - fwc_top
     - placement
     - +34.8
     - -10.0
     -
     -
     - 110,365
   * - fwc_top
     - clock tree
     - +4.0
     - +6.3
     -
     -
     - 128,861
   * - fwc_top
     - global route
     - +3.1
     - +6.8
     - 92
     -
     - 151,768
   * - fwc_top
     - detailed route
     - +11.0
     - +3.3 (FF)
     -
     - 0
     - 151,768
   * - fwc_top
     - ECO, final
     - +5.1
     - +3.3 (FF)
     -
     - 0
     - 152,256

The bank's whole sign-off
-------------------------

The whole sign-off of the bank on the layout of commit 199e2bc, with 4
cores beside other work, ended::

    PASS  slack        36 of 36 items passed, 382 s
    PASS  ir           2 of 2 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 1633 s
    PASS  gatesim      22 of 22 items passed, 1634 s
    PASS  mutants      2 of 2 items passed, 1733 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fwc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... power_mw=79.894 period_ns=0.7407 setup_slack_ns=0.007896 hold_slack_ns=0.010868

Its ir check gave 0.684% on VDD and 0.703% on VSS (from its report), and
runs/signoff.csv holds its figures.

The top's whole sign-off
------------------------

The whole sign-off of the top on the layout of commit 199e2bc, with 8 cores,
the first whole run of the top to end, took 78 minutes and ended::

    PASS  slack        39 of 39 items passed, 1195 s
    PASS  rtl          7 of 7 items passed, 1518 s
    PASS  power        8 of 8 items passed, 2596 s
    FAIL  clocks       38 of 40 items passed, 3627 s
            fail slew/func/TT: 75.79 ps (at most 60), u_tracker.out1_low[162]$_DFFE_PP_/CLK; 42 of 43379 pins over
    FAIL  ir           1 of 2 items passed, 3863 s
            fail drop/VDD: 2.5573 % (at most 1.5), 17.9 mV at g_bank[0].u_bank (239.416, 120.285)
    PASS  routing      5 of 5 items passed, 4132 s
    PASS  mutants      2 of 2 items passed, 4354 s
    FAIL  drc          3 of 5 items passed, 4464 s
            fail rule/M7.W.2: 29 of 'Max. horizontal width of M7 : 640nm' at (90.77, 55.59) in fwc_top ...
            fail rule/V6.S.1-2-3: 21473 of 'Min. spacing between V6 : 45nm' at (63.89, 55.47) in fwc_top ...
    PASS  gatesim      22 of 22 items passed, 4683 s
    SIGNOFF FAIL fwc_top (not signed off): 26 passed; failed: ir, drc, clocks; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=146.49 period_ns=0.7407 setup_slack_ns=0.011823 hold_slack_ns=0.003123

Lock, design, size, structure, placement, grid, bench, equivalence,
coverage, crossings, LVS, macros, electrical, parasitics, corners,
constrained, exceptions, SDC, levels and goals passed too. runs/signoff.csv
holds its figures. VSS's drop was 0.886%.

Each failure has one cause:

- clocks: the leaf buffer (BUFx4) that drives u_tracker.out1_low[162] also
  drove the low-half response RAM's clock pin, which the tree stage hangs
  on a leaf after the tree. The flow's own timing at TT gives 76.3 ps on the
  same 42 pins.
- ir: sign-off counts the bank as its own run's 79.9 mW, fed in at one node
  of the bank's VDD pins near its centre (the same point on VSS read
  0.62%). The nearest M8 VDD straps over the bank stood 5 and 10 um away at
  the 16.2 um pitch. In the partial ir run on the earlier layout (the M8
  straps alone), the bank's node showed no drop.
- drc: the markers lie on the via stacks that the grid put along the
  overlaps of M6 and M8 straps of one net, which the aligned M8 straps made
  300 um long. Their V6 arrays stand closer than 45 nm, and their M7 pads
  run east to west, wider than M7's 640 nm limit in that direction.

The fixes of commit f43d023
---------------------------

- Each response RAM takes a copy of its leaf buffer, on the leaf's input
  net, beside it. The flow's timing at TT gives a worst register clock pin
  slew of 40.5 ps, none over 60.
- The top has M7 straps as the bank has (0.544 um at 21.6 um), which join
  M6 and M8 at their crossings; M6 and M8 are no longer joined directly.
  M8 stands at 10.8 um.

The rebuilt top placed at +34.2 ps, had +1.9 ps after the tree, +2.7 ps and
36 overflowed gcell edges at global route, +11.4 ps and +3.3 ps hold after
detailed routing with no router violations, and +4.8 ps and +3.2 ps after
the ECO, with 150,563 cells. The flat core_clk insertion at SS came out at
447.2 ps (skew 58.8 ps) in the own check on this layout. A rebuild by make
from the commit gave the same DEF and netlist as the experiment.

Runs of sign-off's drc and ir checks alone on this layout, before its
whole run, gave the same results as the whole run below: drc passed, and
the drop read 1.87% on VDD at the same bank node, against 1.5%.

One further grid, tried outside the flow at 4 threads (experiment expY):
M8 straps 2.0 um wide (pdngen's largest) and M9 at 10 um instead of 20.
Sign-off's ir check read 1.61% on VDD at the same node. The drop at that
node falls with every strap added near it, and none of the three grids
brought it under 1.5%; the bank's own M7 pins, which carry the current
from the node to the M8 crossings, are not changed yet.

The top's whole sign-off on commit f43d023
------------------------------------------

The whole sign-off of the top on the layout of commit f43d023, with 8 cores
beside a clean-clone CI run and the experiment above, took 78 minutes and
ended::

    PASS  slack        39 of 39 items passed, 1386 s
    OPEN  ir           1 of 2 items passed, 3734 s
            fail drop/VDD: 1.8693 % (at most 1.5), 13.1 mV at g_bank[0].u_bank (239.416, 120.285) [open: ...]
    PASS  clocks       40 of 40 items passed, 3933 s
    PASS  routing      5 of 5 items passed, 4296 s
    PASS  gatesim      22 of 22 items passed, 4413 s
    PASS  mutants      2 of 2 items passed, 4677 s
    PASS  drc          3 of 3 items passed, 4685 s
    SIGNOFF OPEN fwc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=146.06 period_ns=0.7407 setup_slack_ns=0.003515 hold_slack_ns=0.003168

runs/signoff.csv now holds this run's figures. The own checks on these
layouts (``make signoff-scripts``) passed with every miss listed: core_clk
insertion 447.2 ps at SS, flat setup -0.2 ps at SS on fb_rd_data[242],
the drop summed over both levels 2.553% on VDD (1.525% on VSS), and flat
utilization 66.7%.

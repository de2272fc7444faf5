r08: designed core_clk distribution, M8 over the bank, chains by leaf
====================================================================

This run closed the top's static drop, its core_clk insertion and most of
the cells added after placement, and took both levels to a whole sign-off
on one layout set. The bank's layout is unchanged since commit 199e2bc; the
top's is built from commit 1c7eab8. Every top stage ran at 8 threads and
every bank stage at 4.

The top's drop at the bank
--------------------------

Sign-off feeds the bank's 80 mW into the top's grid at one node of its M7
supply pins, and read 1.87% on VDD there (r07). An analysis of the top's
grid with only the bank's power, on the same layer resistances, gave the
same 1.87%. With one layer's resistance set to zero at a time, the figure
moved as follows:

.. list-table::
   :header-rows: 1

   * - Layer at zero resistance
     - Drop on VDD
   * - none
     - 1.87%
   * - M7 (the bank's pins)
     - 0.04%
   * - M8
     - 1.58%
   * - V7
     - 1.79%
   * - V8
     - 1.83%
   * - M9
     - 1.87%

The current runs along the 0.544 um pin, the widest that M7 allows, to the
next M8 strap, 5 um away. The top's M8 straps carry no signals, so they
now cross the bank's pins every 5.4 um, 1.2 um wide (1.6 um at 10.8 um
before; 1.6 um at 5.4 um gave 0.72% in the same analysis, 1.2 um gave
0.85%). Sign-off's ir check on the rebuilt top (commit 6c78127) read 0.98%
on VDD and 0.86% on VSS, and its drc, lvs, grid and routing checks passed
on that layout.

core_clk distribution
---------------------

On the placed top of commit 6c78127 the tree builder's tree reached the top's
registers at 424 to 459 ps at SS on estimated wires, and the flow delayed the
bank's pin to 279 ps to match. The routed figure was 435.5 ps, at a bank
register. The budget of the old tree:

.. list-table::
   :header-rows: 1

   * - Level
     - At the tree (ps)
     - Routed (ps)
   * - Root buffer output
     - 27
     -
   * - Builder's tree to the 212 clock gates, 8 levels
     - up to 300
     -
   * - Clock gate, up to 256 registers spread up to 282 um
     - +24
     -
   * - Builder's tree behind the gates, 3 levels
     - +100
     -
   * - Top registers
     - 424 to 459
     - 377 to 417
   * - Bank pin, then the bank's own tree
     - 279, then 141 to 178
     - 246, then 160 to 189

Every register of the top lies west of x = 190 um, 470 to 527 um of wire
from the north-east pin. The bank's own tree does not set the figure,
because its pin is delayed to the registers' mean, but its 29 ps of spread
takes half of the 60 ps skew budget.

The new distribution has a root buffer at the pin, one trunk repeater, a
4 x 4 H-tree of BUFx24 (SLVT) taps, branch buffers and leaf buffers at the
centroids of their registers, and a copy of each clock gate for every
cluster of about 24 of its registers (212 gates become 1,564 copies), each
in the last level. The trunk, H-tree and tap nets are routed 0.16 um wide
on M6 and M7; at twice the minimum width the router tapered them back. The
local trees are then evened out by cell size toward the median arrival. The
tree builder still makes the lane clocks' trees.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned (ps)
     - At the tree (ps)
     - Routed (ps)
   * - Root buffer output
     - 25
     - 30.7
     - 31.8
   * - Trunk, 317 um with one repeater
     - 110
     - 87.0
     - 94.1
   * - H-tree, two levels, to the taps
     - 185
     - 175 to 178
     - about 200
   * - Tap buffer and wire
     - 215
     - 208 to 231
     - 260
   * - Branch
     - 245
     - about 290
     - 321
   * - Leaf buffer or gate copy to the register
     - 285 mean, 320 max
     - 283.5 to 336.8
     - 317 to 370
   * - Bank pin, bank registers
     - 150, 300 to 330
     - 154, 297 to 334
     - 157, 318 to 347

The attempts on the way, each on the same placement, judged by the stage's
own figure with the bank's view and, where routed, by the flat own check at
SS:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Insertion / skew at the tree (ps)
     - Routed insertion / skew (ps)
     - Final setup / hold (ps)
   * - Builder's tree (before)
     - 459 / 230
     - 435.5 / 58.3
     - +3.3 / +1.6
   * - H-tree with the builder's local trees
     - 423.8 / 112.6
     -
     -
   * - The same with an inverter trunk
     - 405.6 / 82.3
     -
     -
   * - Designed branches and leaves, gate copies
     - 388.3 / 66.9
     - 385.3 / 61.2
     - +6.8 / +4.0
   * - ICGx8DC copies, BUFx24 branches, one trunk repeater
     - 373.5 / 65.4
     - 372.4 / 62.1
     - +5.5 / +6.2
   * - Evened out by cell size
     - 381.8 / 56.7
     - 380.7 / 59.9
     - +5.4 / 0.0
   * - Trunk and H-tree at 0.16 um
     - 336.8 / 53.3
     - 370.2 / 53.3
     - +12.5 / +4.7

The last layout left 17 gate copies behind BUFx8 branches with 61 to 65 ps of
slew at their clock pins at TT, against 60. A resize by the evening step is
now refused where the slew at its loads would pass 65 ps on estimated wires
(SS slews read 1.32 times those at TT once routed). With that and the chains
below, the own check reads 357.4 ps and 43.6 ps of skew at SS, 282.6 and 40.4
at TT, and the worst clock pin slew at TT is 50.9 ps. A floorplan with the
bank on the west side was not tried.

Chains stitched by leaf
-----------------------

The chains are stitched by place after the first global placement, before
the tree exists. On the layout of commit 6c78127 only 8,975 of 43,310 shift
links joined two flops of one leaf, and global routing padded hold to its
12 ps margin with 25,076 buffers on scan inputs. The clock-tree stage now
stitches each clock's chains again by leaf once the clocks propagate. The
leaves follow the mean place of their flops in the first order, which is
cut into the old lengths, so ports, lengths and domains stay. A chain steps
to a leaf that the clock reaches more than 5 ps later only where no other
leaf is near. The margin of global routing's hold repair is now 5 ps, the
99th percentile of the hold that detailed routing took from endpoints within
20 ps of it (2.2 to 5.3 ps in four trial layouts with these chains, 7.4 ps
with the old ones). Hold buffers that every endpoint after them can spare,
with the margin and 3 ps more, are taken out by name after that repair.

Cells of the top by class (``make cell-classes``), fill and taps aside:

.. list-table::
   :header-rows: 1

   * - Class
     - Added, commit 6c78127
     - Added, commit 1c7eab8
     - Added, commit 57f6e25
   * - Clock tree
     - +3,195
     - +3,271
     - +3,271
   * - Design repair
     - +10,482
     - +12,094
     - +12,094
   * - Setup repair
     - -2,007
     - -1,982
     - -1,982
   * - Hold, to scan inputs
     - +25,076
     - +754
     - +3,035
   * - Hold, to data inputs
     - +4,464
     - +3,334
     - +3,334
   * - Hold, to macro inputs
     - +362
     - +385
     - +385
   * - Hold, to crossings and others
     - +40
     - +145
     - +150
   * - All cells after placement
     - 151,646
     - 128,041
     - 130,327

Commit 57f6e25 adds the scan input stage described below to the layout of
commit 1c7eab8.

The restitched chains are longer: flop-to-flop scan wire went from 77 to
131 mm on a trial layout, and design repair added about 750 buffers for it.
A power estimate of the top's cells at TT with default activity rose from
244 to 258 mW on that trial, because the scan wires load the registers'
outputs, while the hold buffers taken out drew 3.4 mW in all. Sign-off's
power at its workload is in the results below.

Hold at the scan inputs in sign-off
-----------------------------------

The top's first whole sign-off on this layout set (commit 1c7eab8) failed
hold at FF on six endpoints, each the first flop behind a scan_in port, by
up to 12 ps (scan_in[19]), where the flow read +10.9 ps on the same path.
Its report shows the clock trunk's stages slower than in the flow's timing
on lower capacitance: core_clk_trunk1 47.9 ps on 24.4 fF, against 31.7 ps
on 40.3 fF. Sign-off reads the 0.16 um trunk and H-tree wires as narrower
ones, so a path whose launch and capture clocks part in the trunk sees more
skew there. The port inputs count from a reference register near the mean
arrival, so the first flops behind scan_in lose the most.

A stage after the routed repair (flow/top_scan_hold.tcl) now times FF alone,
as sign-off does, and pads scan inputs with BUFx2 cells. Its first form
padded only the first flops behind the ports, to 35 ps (35 buffers), and the
next whole run then failed one shift link between two leaves by 5.1 ps
(+5.6 ps in the flow). The stage now also gives the cut layers the kit's
via resistances, which the technology LEF leaves out, and pads every shift
link that crosses clock leaves to 25 ps. Links within one leaf share their
whole clock path and keep the padding of global routing. On the layout of
commit 2d141b5 it placed 2,286 buffers, at 2,230 endpoints, and rerouted
5,363 nets without a router violation.

With a margin of 25 ps on every scan input, 25,033 endpoints were short and
the stage would have undone the chains' gain, so the leaf test stays. The
flat own checks read the flow's SPEF, which since this stage carries the via
resistances. The clock check run by hand on sign-off's SPEF of the layouts
of commit 1c7eab8 read 382.8 ps of insertion and 62.5 ps of skew at SS,
against 357.4 ps and 43.6 ps on the flow's; the difference is the trunk's
wires.

Tests for four surviving mutants
--------------------------------

The latency run now sends two full-line stores and two read hits in every
flit and needs a host DATA flit in each of 400 slots; the response credit
threshold mutant gives 360. A bench of the bank alone (tb/fwc_bank_tb.sv,
run by the bank's sign-off as an extra bench) checks stat_parked and
stat_park_full, which the top leaves unread. The interface specification now
says that a lane's read side is held from the second core_clk edge after
rx_rst_nN falls, and reset_min checks which flit each edge keeps. Mutants:
bank 29 of 30 (26 before), top 30 of 30 and 20 of 20 in control logic.
fwc_bank_fill.sv:126 survives; it changes the result only when one fetched
beat arrives twice, which the back end's rules exclude.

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
   * - fwc_top
     - global route
     - +10.7
     - +10.1
     - 14
     -
     - 127,567
   * - fwc_top
     - final, commit 1c7eab8
     - +11.8
     - +5.4 (FF)
     -
     - 0
     - 128,041
   * - fwc_top
     - final, commit 57f6e25
     - +12.1
     - +7.5 (FF)
     -
     - 0
     - 130,327

Whole sign-off
--------------

The bank's whole run (commit e97d3c8, its layout of commit 199e2bc) ended in
SIGNOFF PASS with 27 checks, its figures equal to r07's. The top's whole run
on the layout of commit 1c7eab8 failed slack, by 12 ps at six scan inputs;
the next, with the first scan input stage (commit 10af315), failed it by
5.1 ps at one shift link, and was stopped once that showed. The run on the
layout of commit 57f6e25 (configuration of commit d9b5f60):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 901 s
   PASS  clocks       40 of 40 items passed, 2874 s
   PASS  ir           2 of 2 items passed, 3754 s
   PASS  drc          3 of 3 items passed, 4246 s
   PASS  mutants      2 of 2 items passed, 4289 s
   figures: ... die_area_um2=71567 ... power_mw=165.87 period_ns=0.7407
            setup_slack_ns=0.004451 hold_slack_ns=0.001668 ...
   SIGNOFF PASS fwc_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, fwc_top)
     - r07, commit f43d023
     - r08, commit 57f6e25
   * - Setup slack
     - +3.5 ps
     - +4.5 ps
   * - Hold slack
     - +3.2 ps
     - +1.7 ps
   * - Static drop, VDD / VSS
     - 1.87% / 0.89%
     - 1.19% / 1.37%
   * - Power at the workload
     - 146.1 mW
     - 165.9 mW
   * - Cell area
     - 26,938 um2
     - 26,261 um2

Power rose by 13.6% with fewer cells. The chains by leaf load the registers'
outputs with longer scan wires (a trial's estimate gave +5.7%), and the
clock distribution drives 1,564 gate copies and wide trunk wires; the split
was not measured. The worst VSS drop now lies at a tap buffer of the
H-tree (core_clk_h0110).

The own checks (``make signoff-scripts`` on commit a961669, whose flow
files equal 57f6e25's) passed every item: flat timing 78, clock tree 72,
Gray buses 97, SLVT 3, utilization 1. The drop sum ran in that pass before
the top's report existed and failed for it, and was run again alone after
the whole run: 1.875% on VDD and 2.073% on VSS.

.. list-table::
   :header-rows: 1

   * - Own check
     - r07, commit f43d023
     - r08
   * - core_clk insertion / skew at SS
     - 447.2 / 58.8 ps
     - 357.6 / 43.5 ps
   * - Flat setup, func, SS
     - -0.2 ps
     - +6.1 ps
   * - Flat hold, FF
     - met
     - +7.3 ps
   * - Drop summed, VDD / VSS
     - 2.553% / 1.525%
     - 1.875% / 2.073%
   * - Utilization, placed / routed
     - 61.2% / 66.7%
     - 61.2% / 65.8%
   * - Gray buses, worst spread / delay at SS
     - 25.9 / 144.7 ps
     - 41.6 / 151.5 ps

Not run: sign-off's drc on the 0.16 um wires of the layout before the last
change was not separately checked; the whole run's drc passed on the final
layout. A clean-clone ``make signoff`` and the release runs were not made.

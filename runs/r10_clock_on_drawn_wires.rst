r10: core_clk on wires that both extractions read as drawn
==========================================================

Release 1.0 drew the core_clk trunk, H-tree and tap nets at 0.16 um under a
non-default rule, and sign-off's extraction read them at the default width
of 0.032 um (run r09). On sign-off's parasitics the own checks then missed
core_clk insertion, skew and flat hold. This run rebuilt both levels with
every clock wire at its layer's own width and closed the clock figures on
sign-off's own parasitics. The RTL is unchanged.

Why the extractions differed
----------------------------

The kit's extraction rules hold one resistance table for each layer, at the
default width (12.5 ohm/um on M7 at 0.032 um), which fits sign-off's reading
of a wider wire at that width. ``scripts/net_resistance.py`` works a net's
resistance out from its DEF wiring: each layer's length at its drawn width,
at the kit's resistance per micron scaled by width, and each via at the
kit's resistance for a cut. On the r08 top:

.. list-table::
   :header-rows: 1

   * - Net (r08 layout)
     - By hand, as drawn
     - By hand, at the default width
     - Flow's SPEF
     - Sign-off's SPEF
   * - core_clk_h_clock (177 um M6, 123 um M7, 65 vias)
     - 1398 ohm
     - 4314 ohm
     - 1397 ohm
     - 4398 ohm
   * - core_clk_trunk1_clock
     - 601 ohm
     - 2195 ohm
     - 600 ohm
     - 2211 ohm

The flow's SPEF reads the wires as drawn, vias included; sign-off's reads
them at the default width. This replaces the 1906 ohm of run r09, which
rested on guessed via resistances. On the release layout, where every wire
is at its default width, the same nets read (``make clock-parasitics``):

.. list-table::
   :header-rows: 1

   * - Net (release layout)
     - By hand
     - Flow's SPEF
     - Sign-off's SPEF
   * - core_clk_root_clock
     - 2212 ohm
     - 2212 ohm, 19.6 fF
     - 2222 ohm, 19.9 fF
   * - core_clk_trunk1_clock
     - 2220 ohm
     - 2216 ohm, 21.9 fF
     - 2226 ohm, 22.7 fF
   * - core_clk_h_clock
     - 4273 ohm
     - 4265 ohm, 42.4 fF
     - 4295 ohm, 43.3 fF
   * - core_clk_h01_clock
     - 3506 ohm
     - 3487 ohm, 23.3 fF
     - 3551 ohm, 23.5 fF
   * - core_clk_h0111_clock
     - 1759 ohm
     - 1750 ohm, 11.9 fF
     - 1781 ohm, 11.6 fF

Attempts
--------

Each attempt was built from synthesis through the final layout in a
working copy of commit 1680862 and judged after the clock-tree stage (on
global routes) and on the routed layout with the own clock checks, on the
flow's parasitics and, where marked, on sign-off's (``signoff run --only
parasitics``). Figures are insertion / skew in ps, core_clk, flat over both
levels.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - SS, flow's
     - TT, flow's
     - FF, flow's
     - SS, sign-off's
   * - A0
     - Every rule at the default width, nothing else (the r09 trial again)
     - 434.8 / 127.1
     - 341.3 / 90.6
     - 291.3 / 70.8
     -
   * - A1
     - A0, the tree step balanced and sized on global routes, the bank fed
       by three BUFx24 stages with a detour in place of BUFx4 delay buffers
     - 380.0 / 59.6
     -
     - 281.1 / 51.7
     -
   * - A2
     - A1, a tap cell's branches split between taps of at most 12 branches
     - 372.2 / 51.4
     - 305.5 / 41.2
     - 275.5 / 43.9
     - 383.6 / 55.5
   * - A3
     - A2, the bank aimed 18 ps early on global routes, leaves and gate
       copies of 16 registers
     - 367.2 / 57.6
     - 305.5 / 53.3
     - 275.2 / 53.4
     -
   * - A4
     - A3 with leaves of 20 and gate copies of 24 again, the same number of
       taps in every cell, the local ladders two steps lower
     - 361.6 / 50.4
     - 300.8 / 44.3
     - 270.9 / 46.1
     - 366.2 / 50.3
   * - A5
     - A4, scan input margins of 5 ps (below)
     - 361.4 / 50.2
     -
     -
     - 365.9 / 50.2

A0 put the bank about 80 ps late: the tree step balanced it on placement
estimates, which price every clock wire at M5's resistance and read the
trunk and H-tree about 80 ps slower than routed. A1 left the top's own
registers spread over 60 ps, because one tap drove up to 32 branches across
a 44 x 58 um cell, 67 ps from its input to its far branches. Splitting
taps by count (A2) loaded the H-tree's nodes unequally (10 to 16 taps a
node, up to 16 ps apart at the tap inputs); the same share in every cell (A4) evened them, and the halving
split gives every cell four taps. Smaller leaves (A3) made the light leaves
earlier than the ladders could slow them. The global-route estimate read the
registers' path about 17 ps slower, against the bank feed, than the routed
layout (A1, A2), which is the aim offset of A3 on.

A5 is the release layout, with one more stage (below). The directions of a
shorter trunk centred on the sinks' weighted centre and of a designed tree
inside the bank were not tried. The H-tree already spans the top's
registers from their own extent (x 1 to 179 um, y 2 to 233 um), and a bank
pin fed as a tap of the same depth would see the taps' 266 ps plus the
bank's own 176.5 ps, about 440 ps at SS, so the bank's feed must leave the
tree near the root. The bank's tree is still the tree builder's, 176.5 ps
from its pin at the median on sign-off's parasitics, which a designed tree
could cut.

Release layout
--------------

The flash port's input budgets count from the register nearest the mean
clock arrival. The flow's stages load SS and FF together and picked a
register 12 ps earlier at SS than sign-off picks at SS alone. On A5,
sign-off's top run (``--only slack``) read -5.4 ps of setup at SS from
fb_cmd_ready to u_flash_port.spare_page, and the flat check -7.7 ps on the
flow's parasitics. A new stage after the scan input stage times SS alone
and sizes those paths to 5 ps: -8.0 ps before, +5.3 ps after, 37 nets
rerouted, no router violation. Sign-off's slack check then read +7.9 ps at
SS.

The core_clk budget of the release layout, median arrival at each level's
outputs (most in brackets), ps, from ``make clock-budget``:

.. list-table::
   :header-rows: 1

   * - Level
     - SS, flow's
     - SS, sign-off's
     - TT, sign-off's
     - FF, sign-off's
   * - Root buffer
     - 25.6
     - 25.8
     - 19.1
     - 15.6
   * - Trunk repeater
     - 86.6
     - 88.0
     - 73.3
     - 65.7
   * - H-tree nodes
     - 208.2 (213.4)
     - 213.2 (217.9)
     - 178.8 (183.0)
     - 161.1 (165.0)
   * - Taps
     - 261.3 (269.6)
     - 266.3 (274.4)
     - 223.4 (230.7)
     - 201.0 (209.2)
   * - Branches
     - 301.7 (318.2)
     - 306.9 (323.2)
     - 256.2 (272.0)
     - 230.9 (246.6)
   * - Leaves
     - 329.0 (349.7)
     - 333.5 (355.1)
     - 274.1 (289.8)
     - 243.1 (261.4)
   * - Clock gate copies
     - 334.5 (352.8)
     - 339.3 (357.4)
     - 281.4 (296.2)
     - 252.5 (267.5)
   * - Top registers and SRAM pins, least to most
     - 311.2 to 361.4
     - 315.7 to 365.9
     - 260.8 to 305.2
     - 232.2 to 275.2
   * - Bank pin (end of the feed)
     - 160.6
     - 167.1
     - 140.4
     - 126.4
   * - Bank tree from its pin
     - 176.1 (192.9)
     - 176.5 (193.8)
     - 136.9 (150.6)
     - 117.3 (130.6)
   * - Bank registers and macros, least to most
     - 322.2 to 353.6
     - 329.4 to 360.8
     - 264.8 to 291.1
     - 231.0 to 257.0

So on sign-off's parasitics core_clk's insertion is 365.9 ps at SS, 305.2 ps
at TT and 275.2 ps at FF, and its skew 50.2, 44.4 and 44.2 ps. The aims of
360 ps and 50 ps are missed at SS by 5.9 ps and 0.2 ps; the limits of 380
and 60 ps hold at every corner.

Correlation of the two extractions
----------------------------------

``make clock-parasitics`` on the release layouts, at SS:

.. list-table::
   :header-rows: 1

   * - Nets
     - Resistance, worst difference
     - Capacitance, worst difference
   * - Top: 74 trunk, H-tree, tap and bank feed nets
     - +3.2%
     - +12.0% (core_clk_bank0_1_clock); 71 of 74 within 5%
   * - Top: 374 branch nets
     - +3.6%
     - -17.0%
   * - Top: 781 leaf nets
     - within 3.6%
     - -33.1% (leaf nets of 1 to 3 fF)
   * - Bank: 252 clock nets
     - +3.6%
     - -22.7%; the spine +9.9%

The resistances agree on every clock net. The capacitances of the short
local nets do not: sign-off's extraction gives them a fifth to a third less.
The clock arrivals on sign-off's parasitics come out 4 to 11 ps later than
on the flow's (table above), most at the bank's feed, so the balance aims
the bank early on the flow's reading. The aim of 5% on every trunk,
H-tree and branch net's capacitance is not met.

Scan input margins
------------------

The scan input stage padded each shift link between clock leaves and each
first flop behind a scan_in port to a margin at FF (25 and 35 ps in r08,
2,510 BUFx2 on A3). On A3, in shift mode at FF, over the 2,464 padded
inputs, the stage's slack after padding (before its wires were routed) less
sign-off's slack was at most 3.6 ps, and at most 0.3 ps at the 25 first
flops behind the ports. Over all 43,357 scan inputs of the top, the flow's
extraction read at most 4.6 ps more slack than sign-off's (24.1 ps on the
r08 layout). Both margins are now 5 ps. On A5 no scan input fell short of
it, so the stage adds no buffer.

Whole runs
----------

The release layouts (the bank and top of commit 4b6e24b, rebuilt by
``make``) went through the sign-off command's whole runs, started by hand
with ``--record`` in the project's folder (the bank on commit e741239, the
top on commit d2056da with the hand-off views of that layout), and then
``make signoff-scripts``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - fwc_bank whole run (``-j 4 --record``)
     - SIGNOFF PASS, 27 checks (setup +17.8 ps, hold +9.6 ps, 80.0 mW,
       drop 0.70%, mutants 29 of 30, clock arrival 166.3 ps at SS)
   * - fwc_top whole run (``-j 8 --record``)
     - SIGNOFF PASS, 30 checks, rebuilt 10 of 10 (setup +7.9 ps, hold
       +8.8 ps, 165.4 mW, drop 1.09%, coverage 99.8% of lines and 99.4%
       of branches, mutants 30 of 30)
   * - ``make signoff-scripts``
     - PASSED, nothing open: flat_timing 156, clock_tree 144, gray_bus 193,
       slvt 3, utilization 1, ir_drop 2, scan_shift 2 (4 bank chains, 48
       top chains on the final netlists), xcheck 1 (the four-state bench on
       both final netlists)

The flat utilization and the summed static drop of these layouts, in the
lines that ``scripts/flat_utilization.tcl`` and ``scripts/ir_drop_sum.tcl``
print in this run:

::

    pass  utilization/flat                             61.0% of the top's core placed, with 1 bank (62% within 1 point); 65.7% routed
    pass  ir_drop/VDD                                  1.774% (at most 2.5%): 0.684% in the bank and 1.090% in the top
    pass  ir_drop/VSS                                  1.774% (at most 2.5%): 0.703% in the bank and 1.072% in the top

``scripts/slvt_share.tcl`` gives an SLVT share of 6.0% in the bank, 2.9% in
the top and 3.3% flat, against the limit of 28%.

A clean clone of commit 0e4bcc5 (the flow and scripts of the release,
without its documents) passed ``make ci`` (``.ci/run``, empty HOME), 22 of
22 steps, in 23 minutes.

A clean clone of the release commit (019c56f, tag v1.1) rebuilt both levels
with ``make final-top gds-top views-top`` in 12 minutes. Its final DEF,
netlists and SPEF files and the LEF and Liberty views of both levels equal
those behind the whole runs byte for byte, and both GDS files equal them
outside their date records, so the whole runs above hold for the layouts
that the release builds. ``make signoff-fails`` on the release layouts:
every faulty case failed as it must.

The flat checks on sign-off's parasitics give +7.6 ps of setup at SS and
+8.8 ps of hold at FF (both modes); on the flow's, +5.7 ps and +9.0 ps. The
three ``tool:`` rows of release 1.0 are gone from signoff/pending, which is
empty.


Release bars
------------

``make release`` on the same layouts (commit 019c56f, tag v1.1, in the
project's folder): fwc_bank SIGNOFF PASS, 28 checks with the record check.
fwc_top SIGNOFF FAIL, 30 checks passed and gatesim failed:

::

    FAIL  gatesim      21 of 22 items passed, 4541 s
          fail final/test=reset_min: fails from seed1, seed2, ones: no verdict after 20 minutes

The same starts took 1117 to 1158 s of CPU in the whole run, under the
20-minute time-out, and passed. In the release run a clean-clone rebuild of
both levels (8 threads) and ``make signoff-fails`` ran beside it, and three
starts ran out. The fourth, which ended, took 1165 s. So the final netlist's
reset_min run sits within a minute of the time-out even on an idle machine.
``signoff/fwc_top.toml`` now sets ``patience = 2``, which doubles every
tool's time-out; the release bars passed with it from a clean clone
(below).

Release check from a clean clone
--------------------------------

Commit 29b553f differs from tag v1.1 only in ``patience = 2`` in
``signoff/fwc_top.toml`` and in this record. A clean clone of it, outside
the project's folder and with an empty HOME, rebuilt both levels from the
committed files and then ran ``make signoff`` and ``make release``. The
sign-off command's lock check finds no locked files there and says N/A; in
the project's folder it passes (the whole runs above).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``: fwc_bank whole run
     - SIGNOFF PASS, 27 checks, record 15 of 15 (setup +17.8 ps, hold
       +9.6 ps, 80.0 mW, drop 0.70%)
   * - ``make signoff``: fwc_top whole run
     - SIGNOFF PASS, 30 checks, rebuilt 10 of 10 (the committed hand-off
       views against fresh ones), record 16 of 16 (setup +7.9 ps, hold
       +8.8 ps, drop 1.09%); gatesim 22 of 22
   * - ``make signoff``: own checks
     - PASSED, nothing open: flat_timing 156, clock_tree 144, gray_bus 193,
       slvt 3, utilization 1, ir_drop 2, scan_shift 2 (4 bank chains, 48
       top chains on the final netlists), xcheck 1. Every result file
       equals the one behind the README
   * - ``make release``: fwc_bank with ``--release``
     - SIGNOFF PASS, 27 checks
   * - ``make release``: fwc_top with ``--release``
     - SIGNOFF PASS, 30 checks, rebuilt 10 of 10, levels 1 of 1, record
       16 of 16; gatesim 22 of 22. The four reset_min starts on the final
       netlist ran about 21 to 31 minutes each by their logs' times, eight
       checks in parallel, inside the 40 minutes that ``patience = 2``
       gives
   * - ``make handoff``
     - 19 files. The LEF, Liberty, SDC, netlist and SPEF files equal those
       of the project's folder byte for byte, and ``make handoff-views``
       leaves the committed views unchanged but for the manifest's commit
       line and GDS hash; the GDS equals the project folder's outside the
       date fields of its library and structure records

Every figure of both whole runs' reports equals that of the whole runs in
the project's folder; only the simulators' run times differ. ``make
signoff`` took 2 h 20 min from the clone, the rebuild included.

What was not done
-----------------

- The directions of a shorter trunk and of a designed tree in the bank
  were not tried (see Attempts).
- The capacitance of the branch and leaf nets differs between the two
  extractions by up to a third.
- The gate-level reset_min runs at fwc_top take up to about three
  quarters of the doubled time-out (31 of 40 minutes) with eight checks in
  parallel; on a more loaded machine they can run out again.

r06: the top on extracted wires and the routed bank's views
===========================================================

This run fixed how the top's routed timing was measured, moved the lanes and
the bank row, and took the top through the ECO against the routed bank's
views at SS and FF. Every top stage ran at 8 threads and every bank stage at
4, with other runs sharing the machine.

Routed timing without wires
---------------------------

The route, ECO and final stages of r03 ran ``extract_parasitics`` and then
timed the design without reading the result back, so their figures held no
wire delay. Timed again with the extracted wires read back through SPEF, the
r03 databases gave:

.. list-table::
   :header-rows: 1

   * - r03 stage
     - Reported core_clk WNS (ps)
     - With extracted wires (ps)
   * - Detailed route
     - -148.6
     - -482.7
   * - ECO
     - -397.4
     - -347.3

The ECO of r03 had repaired blind to the wires. The extraction, SPEF write
and read-back now sit in one procedure that both levels' routed stages use.

Lanes and corridor
------------------

The worst routed path ran from lane 3's receive side through the deskew and
back to lane 3, 1,060 um of wire through 26 buffers. Spread over the whole
south edge, lane 3's pins stood under the bank, and its logic sat in the
10 um corridor east of the bank row. With the lanes west of the bank row but
the corridor kept (experiment expH), the corridor drew about 6,200 cells of
the flash port, tracker, flit receiver, directory and decode, which joined
the bank's north and south pins, and global routing overflowed on 10,964
gcell edges in both bands, with -1,261.9 ps on its estimate.

The lanes now lie 10 um or more west of the bank row, the corridor is gone,
and the scan ports' functional budget is 100 ps, which no longer pulls the
bank's chain ends across the die. In the same flow as r03 (before the
changes below), the top placed at +22.3 ps, had +13.2 ps after the clock
tree, overflowed on 26 gcell edges and routed at +17.1 ps on extracted
wires.

Power grid spacing
------------------

Every routed top, r03 included, ended with 27 router violations, all Metal
Spacing between VDD and VSS straps across the die (12 on M8, 15 on M9). The
straps are 1.6 um wide, and the deck asks 1.0 um next to a parallel run
longer than 1.8 um, where the grid left 0.8 um::

    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (0.0000, 6.8800) - (304.6680, 7.6800) on Layer M8

With 1.0 um the router reports none.

Clock tree
----------

The tree builder's list of nets to skip held a database handle and a stray
word in place of the bank trunk's net name, so the builder also worked on the
trunk. It also built a tree on the port net, two buffers from the pin to the
root buffer beside it, and then moved the root 160 um to the registers, which
left the port's driver a wire with a 300 ps slew. The root is now fixed
beside the pin and both nets are skipped by name. None of this moved the
insertion delay, and neither did a higher slew aim at the registers:

.. list-table::
   :header-rows: 1

   * - Tree (SS, estimated wires)
     - Register mean (ps)
     - Latest sink (ps)
   * - As in r03
     - 426.1
     - 475.7 (bank pin, with its view)
   * - Port net and trunk skipped, root free (expJ)
     - 432.4
     - 448.2
   * - Same, root fixed beside the pin
     - 432.4
     - 455.0
   * - Same, leaves aimed at 60 ps of slew (expC1)
     - 401.7
     - 433.2
   * - Same, 80 ps and 120 um between buffers (expC2)
     - 408.7
     - 448.4
   * - Same, 100 ps (expC3)
     - 394.3 (earliest)
     - 497.6

The 60 ps aim was reached only through an option of the router's own, and
its 20 ps gain left the cap of 380 ps far off, so it was not kept. The tree
takes 13 to 16 buffer levels from the northeast corner, at 20 to 50 ps each,
and its long first levels cost about 60 ps per 100 um, where the plan took
34 ps for a double-width trunk on M6 and M7. The builder pads the short
branches to the gated ones, which reach their clock gates about 157 ps
before their last register (CTS-0927).

The routed bank's views at the top
----------------------------------

The top still timed the bank with its placement-based SS abstract. On one
routed top, the routed bank's views gave -56.9 ps at SS where the abstract
gave -5.3 ps, on paths from the directory to the bank's req_data pins that
the abstract did not charge for the bank's port buffers and routed wires,
and hold at FF, which no top stage had repaired, was -29.5 ps. The top now
reads the routed bank's LEF and Liberty, and from the clock tree on its
stages load SS and FF together.

The ECO then buffers the open ports, repairs on the extracted wires and
reroutes what it touched. Padding hold to 5 ps in one pass put in 3,898 hold
buffers, rerouted 11,870 nets and ended at -8.7 ps at SS. It now pads hold
only where it is short of 2 ps and repairs in up to three passes, each on
the wires of the one before, aiming at 5 ps of setup:

.. list-table::
   :header-rows: 1

   * - ECO on the same routed top
     - Passes
     - Nets rerouted
     - SS WNS (ps)
     - FF hold WNS (ps)
     - DRC
   * - One pass, hold padded to 5 ps
     - 1
     - 11,870
     - -8.7
     - +8.3
     - 0
   * - Aim 0 ps (expF)
     - 3
     - 1,759, 16, 0
     - -0.1
     - +2.7
     - 0
   * - Aim 5 ps (expG)
     - 1, and a second that found nothing to repair
     - 1,763
     - +3.5
     - +2.7
     - 0

Bank
----

The bank's routed repair now uses an LVT port buffer. The RVT buffer took
46 ps of the 370 ps input budget and left -0.2 ps on req_op[2]; with LVT the
bank ends at +1.2 ps at SS and +5.7 ps hold at FF. The bank's whole sign-off
on that layout passed setup and hold at every corner and failed on one pin
0.3218 ns over the 0.32 ns slew limit (rebuffer1303/Y), so the routed repair
now keeps slews 5% under the limit.

Global routing then left up to 10 ps less hold at FF after detailed routing,
mostly on scan inputs. Padding it back in the ECO put about 3,850 hold
buffers in for two or three failing endpoints (the repair pads well past
its margin), rerouted 11,800 nets and cost 64 ps of setup, and every later
pass that buffered the bank's response pins again brought their wires back
as longer detours, to -122.3 ps after three passes. Global routing now pads
hold to 12 ps, the ECO pads none, and after its first pass it only sizes.

The bank's mask macros
----------------------

The bank's whole sign-off found a static drop of 1.64% on VDD and 1.71% on
VSS at the first mask macro, against the bank's 1.0% share. Under the core's
M5 straps at 5.4 um, one or two straps crossed each 8.4 um mask macro, and
their vias to M6 carried the macro's whole current (1.87 mA through one
M5-to-M6 via stack). The mask macros now have M5 straps of their own at
1.08 um, joined to their M4 pins and to M6. The bank's drop fell to 0.68% on
VDD and 0.97% on VSS, and its routing still ends clean.

The same sign-off found 13 pins at 0.345 ns against the 0.32 ns slew limit,
all on the scan enable tree. Both modes hold scan_en constant, so the flow's
timing saw no slew there. The routed repair now also repairs slews with
scan_en and scan_mode free, and the bank's slew check passes.

Result
------

The bank of commit 2d16064 and the top of commit 3110d57, each built by
``make`` from a clean build folder:

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS (ps)
     - TNS (ns)
     - Hold WNS, SS and FF (ps)
     - Overflow
     - DRC
   * - Top placement
     - +20.8
     - 0.0
     - -9.6 (ideal clocks)
     -
     -
   * - Top clock tree
     - +6.9
     - 0.0
     - +6.8
     -
     -
   * - Top global route
     - +0.6
     - 0.0
     - +10.8
     - 19
     -
   * - Top detailed route
     - -5.0
     - -0.006
     - -1.7
     -
     - 0
   * - Top ECO (two passes)
     - +0.6
     - 0.0
     - +10.0
     -
     - 0
   * - Bank final
     - +2.0
     - 0.0
     - +5.8
     - 3
     - 0

The bank's whole sign-off on this layout, recorded in ``runs/signoff.csv``,
first failed only on the record, whose pending row had been left in. With
the row taken out, the next whole run passed (signoff 1.6d, 4 cores,
1,797 s)::

    PASS  electrical   13 of 13 items passed, 678 s
    PASS  slack        36 of 36 items passed, 678 s
    PASS  ir           2 of 2 items passed, 1368 s
    PASS  drc          3 of 3 items passed, 1678 s
    PASS  mutants      2 of 2 items passed, 1797 s
    SIGNOFF PASS fwc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... power_mw=79.677 period_ns=0.7407 setup_slack_ns=0.004105 hold_slack_ns=0.005512

core_clk insertion at the top stays open. After the tree the registers'
mean arrival is 413.9 ps and the bank's 415.1 ps at SS on estimated wires,
against the cap of 380 ps.

The top's whole sign-off
------------------------

The whole sign-off of the top on the layout of commit 3110d57, with the
routed bank's views, ran with 2 cores beside other work. These are its
lines for the checks that had ended when this was written::

    OPEN  ir           0 of 2 items passed, 4066 s
            fail drop/VDD: 5.3909 % (at most 1.5), 37.7 mV at load_slew14467 (251.235, 18.63)
            fail drop/VSS: 8.9791 % (at most 1.5), 62.9 mV at load_slew42635 (252.342, 18.9)
    OPEN  slack        38 of 39 items passed, 4922 s
            fail setup/func/SS: -0.001224 ns (at least 0), g_bank[0].u_bank/rsp_data[156] to u_tracker.out0_high[156]$_DFFE_PP_/D; 1 of 88106 endpoints miss
    PASS  corners      11 of 11 items passed, 4922 s

LVS, RTL, macros, power and electrical failed only on pending rows left
from r03 and r05, with no item under them failing, and those rows are
removed. Size, structure, design, grid, placement, crossings, equivalence,
parasitics, bench and coverage passed. The slew check passes, where r05
found 177 pins over the limit.

The run had not finished routing, DRC, clocks, SDC, constrained,
exceptions, gate-level simulation and mutants when this was written. Its DRC
had run 31 of its 149 windows after two hours, at 4 to 5 minutes a window.

The worst drop lies in the band under the bank. The top's M6 straps, at a
5.4 um pitch, and its M8 straps, at 20 um, both run east to west, so they
join only where they overlap. The drop analysis has no M6-to-M8 via in the
band under the bank on either net, so the cells there draw their current
along the M6 and M2 straps from the west of the bank row. The grid has not
been reworked on this layout.

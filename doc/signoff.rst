Sign-off
========

The block is signed off when the sign-off command gives SIGNOFF PASS at both
levels and the project's own checks pass. The command judges each level on
its own: at the top, the bank is a block timed by its Liberty view, and the
clock checks count only the top's own registers. The own checks link the
bank's netlist into the top and measure the targets of the block as a whole.
Tools and their versions are listed in tools/README.rst.

Running
-------

``make signoff`` runs the whole sign-off command on the bank, then on the
top, and then every own check. Each whole run holds the machine's sign-off
lock (``/var/cache/fwc/signoff.lock``), because only one whole run may go at a
time, and uses four threads. Every step runs even when one before it fails,
and the target fails if any step failed.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``make signoff``
     - The sign-off command in full on fwc_bank, then on fwc_top with the
       bank's views, then ``signoff-scripts``
   * - ``make signoff-scripts``
     - Every own check on the layouts already built, the Gray bus report and
       a verdict over all of them
   * - ``make signoff-fails``
     - Every own check on a faulty case from tests/cases, which must fail
   * - ``make ci-slvt``, ``make ci-utilization``
     - The SLVT share and flat utilization of the placed levels, in CI
   * - ``make ci-own-fails``
     - The faulty cases that need no layout, in CI

The checks read the final files of each level in build/flow/LEVEL: final.v,
final.def and final_ss.spef, final_tt.spef and final_ff.spef. The flat
checks (timing, clock trees, Gray buses) then run a second time on the
parasitics that the whole sign-off runs extracted from the same layouts
(build/signoff/NAME/parasitics/SS.spef, TT.spef and FF.spef), with every
key tagged ``signoff_spef`` and results in build/ownchecks/results/signoff_spef,
so ``make signoff-scripts`` follows the whole runs, as ``make signoff``
orders them. Set ``OWN_BANK_DIR`` and ``OWN_TOP_DIR`` to run them on other
copies, for example ``make signoff-scripts OWN_TOP_DIR=build/mytrial/top``.
Results, logs and the Gray bus report go to build/ownchecks.

``make signoff-scripts`` also writes the netlists of both final databases
(build/flow/bank/final.odb and build/flow/top/final.odb, the netlists that
are handed off) into build/ownchecks/verif and runs three simulations on
them: the scan shift through every chain of the bank, the same at the top
with the bank's netlist inside, and the four-state reset simulation of the
top with the bank's netlist inside (``xcheck-netlist``, the testbench that
``make xcheck`` runs on the RTL). Each gives one item, scan_shift/bank,
scan_shift/top or xcheck/netlist, which passes only on the bench's PASS line.
There is no four-state bench of the bank alone. CI runs the scan shift on
the routed databases before the ECO, and the four-state bench on the RTL.

``make clock-parasitics`` writes a report (build/ownchecks/clock_parasitics.txt)
for the run records, outside the verdict. It lists each clock net's total
resistance and capacitance in the flow's SS extraction and in the one of
the whole run (``scripts/spef_compare.py``, which marks a net that differs
by more than 5%), and works out the resistance of the top's trunk and
H-tree nets by hand from the DEF (``scripts/net_resistance.py``): each
layer's length at its drawn width, at the kit's resistance per micron for
the default width scaled by width, and each via at the kit's resistance
for a cut, beside the totals that the two SPEF files give.

``make clock-budget`` writes core_clk's late arrivals at SS, TT and FF on
both extractions, level by level (root, trunk, H-tree, taps, branches,
leaves, clock gate copies, the bank's feed, its pin and its own tree, and
the registers and macro clock pins of each level), into
build/ownchecks/clock_budget, also as a report outside the verdict.

Each check prints its figures as it runs, one line for each item, and ends
with a line that says PASSED, OPEN or FAILED. It exits with 1 on a miss that
signoff/pending does not list, and also when a file, a report section or a
setting is missing, a line cannot be read, or the tool stops on an error.
The verdict of ``signoff-scripts`` also fails a pending row under which
nothing fails any more.

Checks
------

The timing checks link fwc_top's netlist with fwc_bank's in place of the
block, annotate each level with its own SPEF (the bank's with ``read_spef
-path`` on its instance), and read the top's SDC of the mode with propagated
clocks and 5% OCV. Each runs in one session for each mode and corner, with
the kit's Liberty of that corner. The SRAMs have a typical view only, so
every figure that rests on their timing is an estimate.

The two extractions agree on wires at the layers' own width, and every
clock wire is drawn at that width. Release 1.0 drew the core_clk trunk and
H-tree at 0.16 um under a non-default rule, and sign-off's extraction read
them at the default width of 0.032 um: core_clk_h_clock read 4398 ohm there
against 1397 ohm in the flow's SPEF, while the GDS held the wire 0.160 um
wide (runs/r09). The kit's extraction rules give each layer's resistance
at the default width alone, which fits that reading. The clock nets' rules
now change the spacing only, and on the release layouts every clock net's
resistance agrees within 3.6% between the two extractions (1,229 nets at
the top, 252 in the bank). The capacitance agrees within 5% on 71 of the
74 trunk, H-tree, tap and bank feed nets (at worst +12% on the feed's
first stage), but the branch and leaf nets read up to 17% and 33% less in
sign-off's SPEF, and the bank's leaf nets up to 23% less
(``make clock-parasitics``, runs/r10). On sign-off's parasitics the clock
arrivals come out 4 to 11 ps later than on the flow's.

Each flat check runs on both extractions and must pass on both. The run on
the flow's parasitics is kept as a correlation table in the run records.

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
     - Limit
     - Modes and corners
   * - scripts/flat_timing.tcl
     - Setup and hold WNS and TNS of each clock, recovery and removal
       included, and whether every loaded net of the bank has parasitics
     - No negative slack
     - func and shift, SS, TT, FF
   * - scripts/clock_tree.tcl
     - Insertion delay and skew of each clock from its pin, over every
       register clock pin of both levels and every SRAM clock pin. Clock
       slew at every pin of the clock network, when the SDC sets
       ``set_max_transition -clock_path``
     - 380 ps insertion, 60 ps skew, the SDC's slew limit
     - func and shift, SS, TT, FF
   * - scripts/gray_bus.tcl
     - Bit-to-bit arrival spread and launch-to-capture delay of each of the
       16 Gray pointer buses
     - 200 ps spread, 600 ps delay
     - func, SS, TT, FF
   * - scripts/slvt_share.tcl
     - Share of SLVT among the logic cells of each level, and flat
     - 28%
     - From final.def
   * - scripts/flat_utilization.tcl
     - Cells, taps and SRAMs of both levels over the top's core, with the
       core outline and the die's width, height and area. The placed levels
       are judged, since the figure holds at RTL freeze, and the routed
       figure is printed beside it
     - 62%, within 1 point
     - From place.def, and final.def for the routed figure
   * - scripts/ir_drop_sum.tcl
     - The worst static drop of each supply net at the bank plus that at the
       top, from each level's build/signoff/NAME/report.json
     - 2.5% on each rail
     - The sign-off command's power corner

Insertion delay is the latest clock arrival at a sink, and skew is the
latest less the earliest, both on late (setup) arrivals at the rising edge.
Clock gates are not sinks. Both write clocks and read clocks of the mask
SRAMs count.

A Gray bus is the five bits of one pointer into the first stage of its
fwc_sync: the write and read pointers of each lane's elastic buffer and of
each lane FIFO. The spread is the latest less the earliest late arrival of
the five bits at their first stage, timed from the launching clock's edge at
its pin, so the launching tree's skew is included. The delay is the late
arrival at the first stage less the clock arrival at the launching
register, for the slowest bit.

Flat utilization counts every bank instance by its own cells, taps and SRAMs,
not by its outline. Fill and decap cells are left out. The SLVT share counts
logic cells only, without taps, fill and decap.

Gray bus report
---------------

``make signoff-scripts`` writes the report of every Gray bus to
build/ownchecks/gray_bus_report.rst, with scripts/gray_bus_table.tcl, from the
tables that scripts/gray_bus.tcl writes at each corner. The report of the
routed levels is committed as doc/reports/gray_bus_report.rst, with a line
that names its generator and the layouts that it was measured on.

Open items
----------

A miss that is accepted for now stands in signoff/pending under the check's
own key, with its figure, in the same form as the floorplan check's rows.
The key is the item as the check prints it, and ``*`` matches any part:

.. code-block:: text

   flat_timing/func/ss/core_clk/setup    WNS and the cause
   clock_tree/*/ss/core_clk/insertion    the figure and the cause
   gray_bus/ss/g_lane[1].u_lane_rx.write_pointer_sync/spread
   ir_drop/VDD

Faulty cases
------------

Each check was seen to fail on a case of its own. ``make signoff-fails``
runs them all, and needs the layouts that the flat checks read.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Fault
     - Failure required
   * - flat_timing_slow_bank_cell.tcl
     - flat timing
     - A cell on a register input inside the bank made 100 times slower
     - core_clk setup, WNS beyond -1000 ps
   * - clock_tree_slow_macro_clock.tcl
     - clock tree
     - The clock driver of a page buffer made 50 times slower
     - core_clk insertion beyond 1000 ps, at the SRAM's clock pin
   * - clock_slew_limit.sdc
     - clock tree
     - A clock-path slew limit of 5 ps
     - Clock slew
   * - gray_bus_slow_bit.tcl
     - Gray bus
     - The driver of bit 2 of lane 1's receive write pointer made 30 times
       slower
     - Spread and delay of that bus
   * - cells_bank.def, cells_top.def
     - SLVT, utilization
     - A bank of half SLVT cells, and a top core that the cells barely use
     - SLVT of the bank and flat, flat utilization
   * - ir_report_bank.json, ir_report_top.json
     - IR drop
     - VDD drops 1.2% in the bank and 1.4% in the top
     - VDD, while VSS at 1.5% passes
   * - a folder without final.v
     - flat timing
     - Missing layout
     - The check stops and fails

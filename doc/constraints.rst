Constraints
===========

Each level has one SDC file for each mode, in constraints/. Times are in
picoseconds and loads in femtofarads, as in the ASAP7 Liberty files.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - fwc_top.func.sdc
     - fwc_top
     - Functional: scan_mode and scan_en are 0
   * - fwc_top.shift.sdc
     - fwc_top
     - Scan shift: scan_mode and scan_en are 1, every clock at 4.0 ns
   * - fwc_bank.func.sdc
     - fwc_bank
     - Functional
   * - fwc_bank.shift.sdc
     - fwc_bank
     - Scan shift

The functional files also drive synthesis and placement. After the clock
tree is built, set ``::clock_tree_built`` to 1 and source the file again. The
clocks are then propagated, and the port budgets that count from the mean
register clock take a reference pin from the tree that was just built.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - core_clk
     - 740.7
     - 22.2
     - 8
   * - rx_clk0 to rx_clk3
     - 999.7
     - 30
     - 8
   * - tx_clk
     - 1000
     - 30
     - 8

In scan shift every clock has a period of 4000 ps and a setup uncertainty of
120 ps. Cells and nets are derated by 5% early and late. The SRAM macros have
a typical view only, so their cell delays are derated by 10%.

Crossings
---------

The six clocks are asynchronous, and they are never put in clock groups.
Every path between them, and every path from an asynchronous reset input,
is bounded by ``set_max_delay -ignore_clock_latency`` of 600 ps, and its
hold check is removed with ``set_false_path -hold``. The bounds cover the
Gray pointers into the first stage of each synchronizer, the FIFO words that
are read while the synchronized pointer holds them still, and the reset
inputs into their reset synchronizers and into the gates that hold the
handshake outputs low during reset.

Bank port budgets
-----------------

The bank's ports are registered on both sides of its boundary. A path that
crosses the boundary therefore runs from a register in the top, along the
top's wire to the bank pin, and into a register inside the bank, or the
other way round. The bank's budgets give the top's share of that path, and
the bank closes the rest.

The budgets are derived for the floorplan with four banks (16 open pages),
which has the longest wires, so they hold for every value of OPEN_PAGES.
There the longest wire between a top register and a bank pin is about
200 um. Bank 0 and bank 3 reach the middle of the south band (the directory
and the response tracker) over about 180 um, and the north band's flash
port reaches their fill and drain pins over less. The wire is repeated every 50 um. The
delays below were taken from the SS Liberty files of the LVT cells, with
8.7 fF of wire on each 50 um segment and Elmore's estimate of the wire's own
delay.

.. list-table::
   :header-rows: 1

   * - Input path, top register to bank pin
     - ps
   * - Clock to output of SDFHx1 driving the first segment
     - 102
   * - Four repeated segments (BUFx4), 45 ps of cell and 7 ps of wire each
     - 208
   * - 5% late derate
     - 16
   * - Skew between the top's register and the bank's mean clock
     - 40
   * - Input delay (rounded up)
     - 370

.. list-table::
   :header-rows: 1

   * - Output path, bank pin to top register
     - ps
   * - Four repeated segments (BUFx4)
     - 208
   * - Setup of the capturing SDFHx1
     - 27
   * - 5% late derate on the segments
     - 10
   * - Skew between the bank's mean clock and the top's register
     - 40
   * - Output delay (rounded up)
     - 290

A core_clk cycle leaves 718.5 ps after the setup uncertainty. The bank
therefore has 348 ps from an input pin to its first register, setup
included, and 428 ps from its last register to an output pin. The skew
figure is the clock tree's aim, which leaves 20 ps of the 60 ps skew target
as margin.

For hold, the shortest top path into a bank pin is a register and one
repeater, about 50 ps at FF, which covers the 40 ps of skew and the 3 ps
hold of the bank's register. The input delay's minimum is therefore 0. On the output side, a top register close to
the pin sees the bank's data after one repeater, about 20 ps at FF, holds for
3 ps, and may be clocked 40 ps after the bank's mean. Data must therefore
not change at the bank pin until about 23 ps after the clock, so the output
delay's minimum is -25 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - rst, req_*, rsp_credit, rsp_*, stat_*
     - South
     - 370, 0
     - 290, -25
   * - fill_*, drain_credit, drain_*, fill_credit
     - North
     - 370, 0
     - 290, -25

All of these count from the mean clock arrival at the bank's registers
(the sign-off helper's ``at_mean_arrival``). The top's clock tree is
balanced against the bank's internal latency, so the same point in time is
the mean at both levels. Sign-off holds the bank to these budgets through
the port entries in signoff/fwc_bank.toml. In scan shift every port of both
levels has 2000 ps of input and output delay.

Integration notes
=================

fwc_top is delivered as a hard macro for the chip top. It holds one
hardened merge bank (fwc_bank) and 12 SRAM macros, and its outline is
304.668 x 234.9 um, fixed at RTL freeze. Signals route on M1 to M7 inside
it, and its power grid ends in M9 straps, which are its supply pins. Ports,
registers and the behaviour at each port are specified in the interface
specification.

Figures taken from a layout name the commit of that layout. The tables
marked as generated come from ``make integration-tables`` and name the
layouts that they were read from in the line above them. They are refreshed
on the final layouts at release, so read their figures with that header.

Hand-off files
--------------

``make handoff`` builds every file in build/handoff from the final layouts
of both levels. It builds the layouts first where their inputs changed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - fwc_top.gds
     - Layout of the top, with the bank's layout and the cells' own layouts
       merged in. make checks that it places fwc_bank before copying it
   * - fwc_top.v, fwc_bank.v
     - Final netlists of both levels. The top instantiates fwc_bank as
       g_bank[0].u_bank
   * - fwc_top_ss.spef, fwc_top_tt.spef, fwc_top_ff.spef and the same for
       fwc_bank
     - Parasitics of each level at each corner. ASAP7 has one set of
       extraction rules, so the three files of a level are equal
   * - fwc_top.lef
     - Abstract of the top
   * - fwc_top_ss.lib, fwc_top_tt.lib, fwc_top_ff.lib
     - Timing model of the top at each corner, in the functional mode
   * - fwc_top.MODE.CORNER.sdc
     - Stand-alone constraints of each mode (func, shift) at each corner
   * - fwc_top.manifest
     - Size and SHA-256 of every file, and the commit that they were built
       from

The manifest is written only when every tracked file that the layout
stages read, and every input of the hand-off itself, equals its copy in
the commit. Otherwise make stops and lists the files that differ. Give
``HANDOFF_LOCAL=allow`` to build a trial hand-off anyway; its manifest then
lists those files on its ``local`` line.

The text views (LEF, Liberty, SDC and the manifest) are also committed in
handoff/, by ``make handoff-views``. Sign-off compares the committed LEF,
Liberty and SDC files with a fresh build, so they must be written again
whenever a layout changes. The manifest is not compared, because it names
the commit that it was built from, which is never the commit that holds
it. The netlists, parasitics and GDS stay in build/handoff only, since they
are too large to keep in the repository (20 MB, 200 MB and 270 MB for the
top).

The GDS holds the date of its writing in its library and structure records,
so its SHA-256 in the manifest differs from build to build. Two builds of
the same commit compare equal outside those records (run r10's release
check); compare a delivered GDS that way, not by its hash.

Placement and pins
------------------

The block is a rectangle wider than tall. Its pins are grouped by the
neighbour that they face: the flash back end on the north edge, the SerDes
lanes on the south edge in lane order with each lane's receive pins beside
its transmit pins, and the test pins on the west edge. core_clk and
core_rst_n enter at the north-east corner. Positions are measured from the
west end of the north and south edges and from the south end of the west
edge.

.. include:: reports/integration/pins.rst

Power
-----

VDD and VSS are pins on M9 straps that run north to south over the whole
block. Your grid must connect to every strap. The block's own grid runs
from the M1 rails through straps on M6, M7 and M8 up to these.

.. include:: reports/integration/supply_pins.rst

At the sign-off workload the top draws 165.9 mW, the bank included (whole
sign-off of the top, run r11, layout of commit efe6017). The bank's own run
gives 80.0 mW (whole sign-off of the bank, run r11). The static drop limit of 2.5% is shared between the levels, 1.0%
for the bank and 1.5% for the top, because their drops add.

.. list-table:: Static drop (sign-off's ir check of each level, summed by the own check, run r11)
   :header-rows: 1

   * - Rail
     - Bank
     - Top
     - Sum
     - Limit
   * - VDD
     - 0.684%
     - 1.105%
     - 1.789%
     - 2.5%, met
   * - VSS
     - 0.703%
     - 0.972%
     - 1.675%
     - 2.5%, met

The drop is computed with the block's grid fed over its M9 straps, so your
grid adds its own drop to these figures.

Clocks
------

The six clocks are asynchronous to each other. core_clk enters at the
north-east corner and reaches the 12 SRAMs and every register of both
levels from that one pin. Each rx_clkN enters beside its lane, and tx_clk
between lanes 1 and 2.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Insertion delay from the pin
     - Skew
   * - core_clk
     - 1.35 GHz (740.7 ps)
     - 380 ps or less
     - 60 ps or less
   * - rx_clk0 to rx_clk3
     - 1.0 GHz, plus or minus 300 ppm
     - 380 ps or less
     - 60 ps or less
   * - tx_clk
     - 1.0 GHz
     - 380 ps or less
     - 60 ps or less

The flash back end's budgets on core_clk assume the 380 ps insertion cap,
so that the back end can meet them without adjusting its own tree. The
table below gives the insertion and skew measured flat over both levels at
each corner, from the clock pin to every register clock pin and SRAM clock
pin, with late arrivals, on the parasitics that sign-off extracted from
the release layouts. Every clock wire is drawn at its layer's own width,
which both extractions read alike: the resistance of every clock net in
the hand-off SPEF files agrees with sign-off's within 3.6%, and the
capacitance of the trunk, H-tree and tap nets within 5% on 71 of 74 nets,
while on the short branch and leaf nets sign-off's extraction gives up
to a third less capacitance (run r10). On the hand-off SPEF the same check
reads 356.4 ps of insertion and 51.8 ps of skew at SS (run r11). Each
stand-alone SDC gives the block's mean register arrival in its header
(284.4 ps early and 333.1 ps late at SS).

.. include:: reports/integration/clocks.rst

Port budgets
------------

The SerDes budgets count from the clock edge at the block's pin: 400 ps of
input delay on rx_clkN and 400 ps of output delay on tx_clk, because the
PHY is adjacent. The flash back end's budgets, 370 ps of input and output
delay on core_clk, and the scan ports' budgets count from the mean
arrival of the clock at the block's registers. The back end's registers
are meant to be clocked at that same point in time, which the insertion
cap bounds.

The stand-alone SDC files write every budget as a plain value from the
clock edge at the pin, one file for each corner, since the mean arrival
differs by corner. ``scripts/handoff_sdc.tcl`` reads the project's SDC on
the final layout with that corner's views alone, as sign-off does, and
takes the register that the project's SDC picks as nearest the mean
arrival. Each plain value is then:

- an input's maximum delay: the budget plus that register's late clock
  arrival;
- an input's minimum delay: the budget plus its early clock arrival;
- an output's maximum delay: the budget minus its early clock arrival;
- an output's minimum delay: the budget minus its late clock arrival.

The register and its early and late arrivals are listed in the header of
each file. This is how the timer reads the project's ``-reference_pin``
delays, so inputs time as in sign-off, within the 0.05 ps of rounding.
Outputs time worse, because the project's timing credits the clock path
that the launching register shares with the reference register, and a
value from the pin cannot carry that credit: the last column of the
wrapper table below gives the largest such loss at each mode and corner
(40.1 ps at SS, on a scan output). ``make handoff-check`` compares both on
the top at every mode and corner, and fails if an input differs by more
than 0.1 ps or an output is more optimistic than in the project's timing.

.. include:: reports/integration/budgets_func.rst

In scan shift every port has 2000 ps of input and output delay on the
clock of its interface, counted from the mean register arrival.

.. include:: reports/integration/budgets_shift.rst

Every input is driven by a BUFx4_ASAP7_75t_L and every output has a load
of 10 fF in these files, and cells and nets are derated by 5%, early and
late.

Timing model and abstract
-------------------------

The Liberty files are written one corner to a session, from the
functional constraints without the driving cells, so that no corner's
delays leak into another and the clock pin's driver is not counted into
every arc. Read them with the same 5% early and late cell derate as the
SDC files. The model's output arcs carry no derate of their own, while its
input checks already include it, and the model matches flat timing only
with that derate applied.

``make handoff-check`` places fwc_top in a wrapper (handoff/check) from
its LEF and Liberty alone, times the wrapper with the port constraints of
the stand-alone SDC files, and compares each port's worst setup and hold
slack with flat timing of both netlists with their parasitics and the same
SDC. It does so in both modes at SS, TT and FF. In the functional mode the
model must agree with flat timing within 10 ps either way. In scan shift
the functional model keeps paths that shift's case analysis cuts, so it
may only be pessimistic there (the check allows 10 ps of optimism, and
found at most 1.3 ps on setup and 5.8 ps on hold). The asynchronous resets are
left out of the comparison, because the model holds their 600 ps bound
against the clock pin, where the flat timing leaves the clock latency out.
``make handoff-check-fails`` shows the check failing on a model with one
slowed arc and on an SDC whose flash input delay lacks the clock arrival.

.. include:: reports/integration/wrapper.rst

A gap is the model's slack minus the flat slack. In scan shift the gap
column gives the most the model is more optimistic than flat timing.

Link
----

The SerDes sits next to the south edge. rx_dataN is captured on rx_clkN,
and tx_dataN is launched on tx_clk, with the budgets above. All four
receive lanes must come from one transmitter, so that they share one
long-term rate. Their skew may be up to four words.

Flash back end
--------------

The back end must:

- execute commands in the order in which it accepts them, so that a fetch
  after a drain of the same page returns the drained data;
- write a drained byte only where its mask bit is 1;
- return a fetch as 128 beats tagged with the command's slot, with
  fb_rd_last on the last (fetches to different slots may interleave);
- be reset by the same core_rst_n as the block, so that a core reset
  abandons fetches and drains at both ends. A back end with its own reset
  would send the rest of an abandoned fetch into a slot that has since been
  given to another page.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - core_rst_n
     - core_clk, and every elastic buffer and transmit FIFO at both ends
     - 24 ns
   * - rx_rst_n0 to rx_rst_n3
     - rx_clkN, and lane N's elastic buffer at both ends
     - 24 ns
   * - tx_rst_n
     - tx_clk, and the transmit FIFOs at both ends
     - 24 ns

Each reset input is asynchronous and active low. It must be held low for at
least 24 ns with every clock running, which covers the two-stage
synchronizers and the reset pipelines in every domain that it reaches. The
block synchronizes each release, and the assertion too where a reset
reaches a running domain. Each path from a reset pin to its synchronizers
is bounded at 600 ps without clock latency. While a reset is asserted, the
ports behind it accept no transfer. The interface specification gives the
effect of each reset alone.

Scan
----

Scan is mux-D with 48 chains, each on one clock, from scan_in[n] to
scan_out[n]. Four chains run through the bank and 44 through the top. In
shift mode, scan_mode and scan_en are 1 and every clock runs at 250 MHz.
scan_mode holds the internal resets released and turns every clock gate on.
The scan flops have only an inverting output, so a chain's output is its
input after its length, inverted for an odd number of stages.

.. include:: reports/integration/scan.rst

The chain list of each level, with the first and last flop of every chain,
is written by the flow next to its netlist (scan_chains.txt).

Gray buses
----------

Every elastic-buffer and transmit-FIFO pointer crosses as a five-bit Gray
bus into a two-stage synchronizer: the write and read pointer of each
lane's elastic buffer and of each lane's transmit FIFO, 16 buses in all.
The Gray bus report lists each with its source and capture registers and
its bit-to-bit spread and launch-to-capture delay at SS, TT and FF,
against 200 ps and 600 ps. On the layouts of run r11 every bus meets both
limits, with at most 48.0 ps of spread and 157.9 ps of delay at SS. The buses need nothing from outside the block.

Open items
----------

Both levels end in SIGNOFF PASS in their whole sign-off runs (run r11),
and the project's own checks pass on the parasitics that sign-off extracts
and on the flow's. Open:

- The design's own core_clk skew aim of 50 ps is missed at SS by 2.3 ps on
  sign-off's parasitics (52.3 ps, with 359.2 ps of insertion, inside the
  aim of 360 ps); the limits of 380 and 60 ps hold at every corner.
- The capacitance of the short branch and leaf clock nets in the hand-off
  SPEF is up to half again sign-off's (1.76 against 1.18 fF on the worst
  leaf net); every clock net's resistance agrees within 3.6%.


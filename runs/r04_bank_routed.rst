r04: the bank from clock tree to GDS
====================================

The bank was taken from placement through its clock tree, routing, routed
repair, fill, GDS and hand-off views with ``make views-bank``, and the whole
sign-off was run on the result. Timing is from the flow's own reports on the
extracted wires, at SS and FF, in the functional mode.

Clock tree
----------

core_clk enters at the north middle of the bank. A spine buffer at the middle
of the channel is fed from the pin, and the tree builder balances the rest
below it, the gated branches and the macro clock pins included. The first
trial (the stock tree, LVT buffers) had 189 to 245 ps of insertion and
55 ps of skew. SLVT tree buffers, a skew bound of 30 ps and copies of the
clock gates gave the figures below. Taking the macro clock pins off before
the tree and hanging them on leaf nets afterwards was tried three ways, and
each left the macros 90 to 150 ps away from the registers, with 2,000 to
3,900 hold buffers. Setup repair after the tree first moved register clocks
by up to 200 ps in its last steps and left 3,487 hold misses, so those steps
are left out.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, min to max (ps)
     - Skew (ps)
   * - SS, after the tree (estimated wires)
     - 142.8 to 195.2
     - 52.4
   * - SS, final (extracted)
     - 143.9 to 200.3
     - 56.4
   * - FF, final (extracted)
     - 95.7 to 132.8
     - 37.1

The SS figures hold the 5% early and late derates, so their skew includes
about 17 ps of derate. The aim of 120 to 160 ps was not reached.

Routing
-------

With the 36 um channel, global routing overflowed at the page buffers' pin
edges (458 gcell edges over capacity) and detailed routing stopped with
12,661 violations. The channel was widened, which widens the die:

.. list-table::
   :header-rows: 1

   * - Channel (um)
     - Die width (um)
     - Overflowing gcell edges
     - Violations after detailed routing
   * - 36
     - 106.06
     - 458
     - 12,661
   * - 44
     - 114.05
     - 17
     - 2,278
   * - 52
     - 122.04
     - 1
     - 1,295

The routed repair then found hold misses at the input ports on extracted
wires, inserted 639 hold buffers, resized cells and rerouted the 1,319 nets
that it touched. That detailed route ended with no violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS (ps)
     - SS hold WNS (ps)
     - FF WNS (ps)
     - FF hold WNS (ps)
   * - Clock tree, estimated wires
     - +12.6
     - +2.1
     - +148.7
     - +2.2
   * - Global route, before repair
     - -63.5
     - -26.8
     - +157.9
     - -21.2
   * - Global route, after repair
     - +26.9
     - +7.0
     - +160.6
     - +2.6
   * - Detailed route, extracted
     - +27.0
     - -10.4
     - +164.5
     - -7.3
   * - After the routed repair
     - +26.9
     - +18.8
     - +164.5
     - +5.7
   * - After the port buffers, final
     - -0.2
     - +18.7
     - +145.6
     - +5.7

The final layout has 20,651 cells without fill and taps, 971 of them SLVT
(4.7%), and the router's DRC report is empty. TNS is -0.2 ps at SS, on the
one path from req_op[2] through its new port buffer.

Stage times
-----------

Each bank stage ran with four threads, while other work shared the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis to placement (make place-bank)
     - 24
   * - Clock tree
     - 24
   * - Routing
     - 350
   * - Routed repair
     - 290 to 410
   * - Fill and extraction, GDS, views
     - 48

The bank therefore adds about 13 minutes to ci-flow.

Sign-off
--------

The whole sign-off ran on this layout, both modes, in 40 minutes with four
jobs. Its slack figures agree with the flow's::

    figures: setup_slack_ns=0.031632 hold_slack_ns=0.005258 timed_endpoints=28950
    FAIL  drc, lvs     every item passed but the old pending row
    OPEN  ir           fail drop/VDD: 1.6361 % (at most 1), 11.5 mV at mask[0].ram.macro
                       fail drop/VSS: 1.7077 % (at most 1), 12 mV at mask[0].ram.macro
    OPEN  electrical   fail port_buffers: 8 ports meet logic with no buffer or pad between
    FAIL  bench        fail run/test=latency: BENCH FAIL host: CONTROL flit 37.0 ns after the last flit
    OPEN  gatesim      Assertion failed in fwc_tb.dut.u_decode.select_copies (every test)

The sign-off's port check found 8 ports that reach logic with no buffer,
where placement and repair had taken the port buffers out. The routed repair
now puts a buffer at every such port (20 in this layout, scan ports
included), marks it dont_touch and reroutes the nets, which cost the 27 ps of
setup slack above. A sign-off run of slack and electrical alone on that
layout passed both, so only its whole run is still to be repeated::

    PASS  electrical   13 of 13 items passed, 356 s
    PASS  slack        36 of 36 items passed, 358 s
    figures: period_ns=0.7407 setup_slack_ns=0.001601 hold_slack_ns=0.004891

Sign-off reads +1.6 ps of setup slack where the flow reads -0.2 ps, so the
flow's check keeps that path listed.

Every other check failed only because the old rows for both levels
(``fwc_*``) had nothing under them in the bank. Those rows now name the top,
and the bank has rows of its own for what is left: the IR drop at the mask
macros, the bench and gate-level failures, which lie outside the layout, and
the missing record of a whole run in runs/signoff.csv. The deck ran on 55 of
the 273 windows of the die, so the rest of the die was not checked for DRC.
The bank's SPEF files for SS, TT and FF hold the same wires, because the kit
has one set of extraction rules, and every figure that rests on the SRAM
macros' typical-only views is an estimate.

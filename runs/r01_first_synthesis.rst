r01: first synthesis and placement at 16 open pages
===================================================

The whole RTL was synthesized and placed at both levels with OPEN_PAGES = 16,
twelve flit buffers and 32-word lane FIFOs, on the first floorplan
(390 x 300 um, banks of 92 x 200 um).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Registers
     - Placed WNS (ps)
     - Row utilization
   * - fwc_bank
     - 14,125
     - 5,494
     - 0.0
     - 91.6%
   * - fwc_top (own logic)
     - 109,153
     - 49,727
     - -580.7
     - 90.8%

The top's own logic came to more than twice the 45,000 cells planned. Its
registers are mostly storage that the specification asks for::

    u_flit_rx      23,574 registers (twelve flit buffers of 2,048 bits)
    u_lane_tx       8,798 registers (four 32-word lane FIFOs)
    u_tracker       5,673 registers
    g_lane          4,896 registers (four 16-word elastic buffers)

With four banks the block would have had about 165,000 cells, against the
85,000 planned and the 110,000 that sign-off fits in one level here. The
flit buffer count was cut to eight, which the sustained workload showed to
keep the link at 100% with an 8 ns host turnaround (89% with 20 ns), and
OPEN_PAGES was set to 4, the allowed count nearest the planned size. The
placed top was too dense (90.8%) and its worst paths ran through the flit
buffer read in u_decode, u_packer and u_tracker. The bank's 22 um channel was
92% full.

The tree trial at the top gave 456 to 699 ps of core_clk insertion with the
stock tree builder, far over the 380 ps cap. Neither level was routed.

Integration notes
=================

These notes are for the chip top that places fwc_top. They cover what the
block needs from its neighbours and what it gives them.

Placement and pins
------------------

The block is a rectangle about 1.3:1, wider than tall. Its pins are grouped
by the neighbour they face.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - fb_* (flash back end), core_clk and core_rst_n at the east end
   * - South
     - Lanes 0 to 3 from west to east over the west 55% of the edge, each
       lane's rx_clkN, rx_rst_nN, rx_dataN and tx_dataN together, tx_clk and
       tx_rst_n between lanes 1 and 2
   * - West
     - scan_mode, scan_en, scan_in, scan_out

Signals route on M1 to M7 inside the block. M8 and M9 carry its power grid,
and the chip's grid connects to them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Insertion delay from the pin
     - Skew
   * - core_clk
     - 1.35 GHz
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

The six clocks are asynchronous to each other. The flash back end's budget
on core_clk (370 ps input and output delay) assumes the block's core_clk
insertion cap, so the back end can meet it without adjusting its own tree.
The measured insertion delays are in the timing model and the README.

Link
----

The SerDes sits next to the south edge. rx_dataN is captured on rx_clkN
with a budget of 400 ps of input delay, and tx_dataN is launched on tx_clk
with 400 ps of output delay, both against the clock edge at the block's pin.
All four receive lanes must come from one transmitter, so that they share
one long-term rate. Their skew may be up to four words.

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

Each reset input is asynchronous and active low, and must be held for at
least 24 ns with every clock running. The block synchronizes each release,
and the assertion too where a reset reaches a running domain. The interface
specification gives the effect of each reset alone.

Scan
----

Scan is mux-D with chains by clock domain. In shift mode, scan_mode and
scan_en are 1 and every clock runs at 250 MHz. scan_mode holds the internal
resets released and turns the clock gates on. The chain list, with each
chain's clock and length, is written by the flow next to the netlist.

Hand-off views
--------------

make builds the GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC
of both modes. The Liberty views are written one corner to a session, from
an SDC without the driving-cell lines.

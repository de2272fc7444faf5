r05: own checks on the routed levels, and the top's whole sign-off
==================================================================

`make signoff-scripts` ran on the routed top of r03 (commit 4bbf0fc) and the
routed bank of r04 (commit b11a3fa), each level with its own extracted
parasitics, linked flat. Every mode (func, shift) and corner (SS, TT, FF) was
timed in a session of its own.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
     - Target
   * - core_clk insertion, flat
     - 460.1 ps
     - 361.3 ps
     - 309.5 ps
     - 380 ps
   * - core_clk skew, flat
     - 54.6 ps
     - 44.9 ps
     - 42.0 ps
     - 60 ps
   * - rx_clk and tx_clk insertion, worst
     - 210.8 ps
     -
     -
     - 380 ps
   * - rx_clk and tx_clk skew, worst
     - 14.8 ps
     -
     -
     - 60 ps
   * - core_clk setup WNS, func
     - -397.9 ps
     - -108.7 ps
     - met
     - 0
   * - core_clk hold WNS, func
     - met
     - -9.0 ps
     - -19.1 ps
     - 0
   * - Gray buses, worst spread and delay
     - 81.3 / 220.7 ps
     - within
     - within
     - 200 / 600 ps

The latest register of core_clk is inside the bank, behind the top's trunk
and the bank's spine. The flat skew meets its target because the top's
registers were balanced to the bank's mean arrival, but the whole tree sits
80 ps over the insertion budget of the plan at SS::

    FAIL  clock_tree/func/ss/core_clk/insertion  460.1 ps at g_bank[0].u_bank/write_data[66]$_DFF_P_/CLK (at most 380), 44198 sinks, 14 of them macro pins
    pass  clock_tree/func/ss/core_clk/skew       54.6 ps (at most 60)

SLVT is 4.7% in the bank, 2.8% in the top and 3.1% flat. The flat
utilization of the routed levels is 63.0%, and 61.3% after placement, on the
frozen outline. The IR sum could not run, because the top's whole sign-off had
not finished.

The top's setup and hold misses are the same ones that the flow's own
reports give for the layout after its ECO (runs/r03). They are listed in the
pending file, and the top's timing stays open.

Whole sign-off of the top
-------------------------

`signoff run signoff/fwc_top.toml` ran in full (two jobs) on the same layout,
with the bank's final views. The lines below are from its report, as far as
it had come when this record was written::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    OPEN  lvs          6 of 7 items passed
    PASS  grid         7 of 7 items passed
    OPEN  electrical   6 of 13 items passed
    OPEN  slack        29 of 39 items passed
            fail setup/func/SS: -0.37065 ns (at least 0), g_lane[3].u_lane_rx.head_valid$_DFFE_PP_/QN
                 to g_lane[3].u_lane_rx.head_word[1]$_DFFE_PP_/D; 1448 of 88106 endpoints miss
            fail hold/func/FF: -0.024573 ns (at least 0), u_tracker.out1_low[125]$_DFFE_PP_/QN
                 to u_tracker.queues[0].slots[0].present.fields[2]$_DFF_P_/SI; 981 of 88026 endpoints miss

Crossings, parasitics and corners failed only on pending rows that nothing
fails under any more, and those rows are removed. Power and IR stopped on a
configuration error: the top's [power] table named the mask macros, which sit
inside the bank. That entry is taken out, and neither check has run since, so
the IR sum of the two levels is still missing. The electrical misses are 177
pins over the slew limit at SS, with the worst at the bank's rsp_data[223]
pin, and 85 ports that reach logic without a buffer. The checks that the run
had not finished (gatesim, rtl, drc, routing, macros, clocks, sdc,
constrained, exceptions) are listed as such in the pending file.

r11: replay, CONTROL and malformed-slot repairs, laid out again
================================================================

Release 1.1 was driven at its ports with cases that the testbench had not
tried, and five faults and one weak check were found. The RTL was mended,
the testbench gained a check for each fault that fails on the RTL of
release 1.1, and the top was laid out again from synthesis. The bank's
netlist and layout are unchanged, since its RTL changed only in an
assertion, which synthesis removes.

Faults and repairs
------------------

Each check below was run on the RTL of commit 5bdf4d1 (release 1.1) and
failed there, and passes on the RTL of commit 742d818 (``tb/run.sh``, both
simulators).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Fault
     - Cause and repair
     - Check, and its failure on release 1.1
   * - A replay left out the oldest unacknowledged DATA flit when the packer
       committed a new one in the cycle in which the replay timer expired.
     - The replay set replay_remaining to the flits left after the
       acknowledge, without the one committed in that cycle. It now counts
       it, at a timeout and at the end of a transmit reset.
     - config run, replay start swept over 12 core cycles:
       ``DATA flit 64 sent again first, but the host acknowledges only up
       to 63, so 63 was left out``
   * - A replayed flit carried another read's data.
     - A replay committed while an acknowledge was checked or applied took
       its sequence number from the old base, and a replay read each
       response from the response RAM by ID while the host, which had the
       flit, reused the ID. Replays now wait while an acknowledge is
       checked or applied, and while a replayed flit that an acknowledge
       covers is built, configuration accesses wait in the directory and
       new responses before the response RAM (low beats in the bank queues,
       configuration responses in the registers). High beats still pass,
       because each completes a response begun before the guard, which the
       replay may be waiting for.
     - replay run, six random rounds with REPLAY_TIMEOUT 1 to 40:
       ``DATA flit 173 sent again with slot 11 (data of ID 0) ..., first
       sent with ... (data of ID 0)``
   * - The link stood still until REPLAY_TIMEOUT with every flit buffer
       free.
     - With eight DATA flits unacknowledged no response can be sent, so the
       reads stayed pending and held back the CONTROL flit that would carry
       the new limit. A CONTROL flit may now start with reads pending in
       that state, when it delays no response.
     - credit run (new): ``limit 15 still at the host 52.2 ns after the
       drain that frees the flit buffers ended, bound 52.1 ns``; 35.3 ns
       after the repair
   * - A configuration read counted a malformed slot that followed it.
     - Decode counted a malformed slot while the read ahead of it waited in
       its output register. It now waits for the output to be free.
     - crc_errors run, a drain swept across the read:
       ``TX_REPLAYS read 7 malformed slots, 6 came before it in request
       order``
   * - bank_read_latency fired on legal input.
     - It excused a read that found the parked-read table full by
       stat_park_full, registered a cycle after the table filled. It now
       judges room by park_room in the cycles where the read can first
       issue.
     - parked run of the bank testbench: the assertion fired on a read hit
       sent in the cycle after the eighth read parked
   * - read_hit_latency could not fail on late decode, dispatch or bank
       steps.
     - Its antecedent required dispatch in cycle 2 and the bank's answer in
       cycles 5 to 8. The check now starts from the lone read's flit
       leaving deskew in the uncontended state, with no window on the steps
       between, and excuses only a read that parks, a dropped flit and a
       fill beat.
     - latency run: a probe that delays every bank response by two cycles
       fails the new check; the old check passed the same probe, and only
       the port bound caught one sweep step

The latency run now holds every read hit to a deadline at tx_data that is
derived from the 11 core cycles and the transmit crossing of the interface
specification. The worst read reaches tx_data 25.69 core cycles after its
flit leaves alignment, on its deadline, with the response's first beat
written into the lane FIFOs at the eleventh core_clk edge. The RTL check
makes 42 judgements in the same run. A probe that sees a whole flit one
tx_clk cycle later fails the deadline.

Layout
------

The RTL change moved the top's synthesis (99,346 cells), so the top was
built again from synthesis. Two attempts were made. A0 is the RTL of
commit 1dbfa77 with the flow of release 1.1. A1 adds the tracker change of
commit 742d818 and the SS setup stage's margin of 10 ps (commit efe6017).

.. list-table::
   :header-rows: 1

   * - Stage (flow, SS setup / hold, ps)
     - A0
     - A1
   * - placement
     - +31.4 / -10.3
     - +26.3 / -10.2
   * - clock tree
     - -33.1 / -5.1
     - -8.6 / -10.6
   * - global route (overflow)
     - -7.7 / +10.2 (12)
     - +13.3 / +9.9 (29)
   * - detailed route (DRC)
     - +11.1 / +9.2 (0)
     - +22.4 / +7.8 (0)
   * - SS setup stage, SS alone
     - +2.4, repaired to +5.3
     - +16.8, no repair
   * - final
     - +8.2 / +9.2
     - +8.1 / +7.8
   * - sign-off slack (``--only slack``)
     - +1.8 / +8.6
     - +11.5 / +6.7
   * - flat check, flow's parasitics, func SS setup
     - +0.6
     - +6.7

On A0 sign-off timed fb_cmd_ready to u_flash_port.drain_sent at +1.8 ps,
and the flat check fb_wr_ready to the same register at +0.6 ps, against the
SS stage's own +5.3 ps. The path carries two hold buffers for the input's
zero minimum delay, and its capture register's clock arrives 54 ps before
the reference register's. The stage's margin went to 10 ps to cover that
gap of up to 4.7 ps. On A1 the stage found +16.8 ps and changed nothing,
and the tightest flat paths are the flash port's at +6.7 ps.

Whole runs
----------

The layouts of A1 (the top of commit efe6017, the bank unchanged) went
through the sign-off command's whole runs, started by hand with
``--record`` in the project's folder (the bank on commit 22817ea, the top
on commit e6df596 with the hand-off views of that layout), and then
``make signoff-scripts``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - fwc_bank whole run (``-j 4 --record``), 36 minutes
     - SIGNOFF PASS, 27 checks (setup +17.8 ps, hold +9.6 ps, 80.0 mW,
       drop 0.70%, coverage 100% of lines and branches, mutants 29 of 30
       and 20 of 20 in control logic, gatesim 24 of 24)
   * - fwc_top whole run (``-j 8 --record``), 105 minutes
     - SIGNOFF PASS, 30 checks, rebuilt 10 of 10 (setup +11.5 ps at
       fb_wr_ready to u_flash_port.fb_wr_data[171], hold +6.7 ps at FF,
       165.9 mW, drop 1.11% VDD and 0.97% VSS, coverage 99.8% of lines and
       99.4% of branches, mutants 30 of 30 and 20 of 20, gatesim 24 of 24
       with the credit run on both netlists)
   * - ``make signoff-scripts``, 10 minutes
     - PASSED, nothing open: flat_timing, clock_tree, gray_bus, slvt,
       utilization, ir_drop, scan_shift (4 bank chains, 48 top chains on
       the final netlists) and xcheck (the four-state bench on both final
       netlists)

The own checks' figures, in the lines that the scripts print:

::

    pass  flat_timing/signoff_spef/func/ss/core_clk/setup WNS 8.3 ps, TNS 0.0 ps over 0 endpoints
    pass  flat_timing/func/ss/core_clk/setup           WNS 6.7 ps, TNS 0.0 ps over 0 endpoints
    pass  flat_timing/signoff_spef/func/ff/core_clk/hold WNS 6.8 ps, TNS 0.0 ps over 0 endpoints
    pass  clock_tree/signoff_spef/func/ss/core_clk/insertion 359.2 ps at u_flit_rx.buffers[2].rows[5].slots[28]$_DFF_P_/CLK (at most 380), 44200 sinks, 14 of them macro pins
    pass  clock_tree/signoff_spef/func/ss/core_clk/skew 52.3 ps (at most 60), earliest 306.9 ps at u_tracker.queues[0].slots[2].present.fields[64]$_DFF_P_/CLK
    pass  slvt/flat                                    3.3% SLVT (at most 28%), 4982 of 149979 logic cells with 1 bank
    pass  utilization/flat                             61.1% of the top's core placed, with 1 bank (62% within 1 point); 65.7% routed
    pass  ir_drop/VDD                                  1.789% (at most 2.5%): 0.684% in the bank and 1.105% in the top
    pass  ir_drop/VSS                                  1.675% (at most 2.5%): 0.703% in the bank and 0.972% in the top

core_clk's insertion now meets the design's aim of 360 ps on sign-off's
parasitics, and its skew misses the aim of 50 ps by 2.3 ps at SS. The Gray
buses stay within 48.6 ps of spread and 157.9 ps of delay. ``make
handoff-check`` passed its 12 sessions on the new views, and ``make
cell-classes`` counts 129,178 cells in the final top, 4,655 of them hold
buffers.

A clean clone of commit e6df596 passed ``make ci`` (``.ci/run``, empty
HOME), 22 of 22 steps, in 34 minutes beside the top's whole run. No
``make release`` was run on these layouts.

What was not run
----------------

No gate-level simulation was made by hand; the sign-off command's gatesim
check runs the bench on the netlists. The four-state bench on the final
netlists and the scan shift ran in ``make signoff-scripts``.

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
       drop 0.68% VDD and 0.70% VSS, coverage 100% of lines and branches,
       mutants 29 of 30 and 20 of 20 in control logic, gatesim 24 of 24)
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

The own checks' figures that the README cites, in the lines that the
scripts printed in that ``make signoff-scripts`` run (``signoff_spef`` marks
sign-off's parasitics, the rest are the flow's). Flat setup and hold:

::

    pass  flat_timing/signoff_spef/func/ss/core_clk/setup WNS 8.3 ps, TNS 0.0 ps over 0 endpoints
    pass  flat_timing/signoff_spef/func/ff/core_clk/hold WNS 6.8 ps, TNS 0.0 ps over 0 endpoints
    pass  flat_timing/signoff_spef/shift/ff/core_clk/hold WNS 6.8 ps, TNS 0.0 ps over 0 endpoints
    pass  flat_timing/func/ss/core_clk/setup           WNS 6.7 ps, TNS 0.0 ps over 0 endpoints
    pass  flat_timing/func/ff/core_clk/hold            WNS 7.8 ps, TNS 0.0 ps over 0 endpoints
    pass  flat_timing/shift/ff/core_clk/hold           WNS 7.8 ps, TNS 0.0 ps over 0 endpoints

core_clk insertion and skew, flat, at each corner:

::

    pass  clock_tree/signoff_spef/func/ss/core_clk/insertion 359.2 ps at u_flit_rx.buffers[2].rows[5].slots[28]$_DFF_P_/CLK (at most 380), 44200 sinks, 14 of them macro pins
    pass  clock_tree/signoff_spef/func/ss/core_clk/skew 52.3 ps (at most 60), earliest 306.9 ps at u_tracker.queues[0].slots[2].present.fields[64]$_DFF_P_/CLK
    pass  clock_tree/signoff_spef/func/tt/core_clk/insertion 299.6 ps at u_flit_rx.buffers[2].rows[3].slots[2]$_DFF_P_/CLK (at most 380), 44200 sinks, 14 of them macro pins
    pass  clock_tree/signoff_spef/func/tt/core_clk/skew 45.9 ps (at most 60), earliest 253.7 ps at u_tracker.out1_low[203]$_DFFE_PP_/CLK
    pass  clock_tree/signoff_spef/func/ff/core_clk/insertion 270.9 ps at u_flit_rx.buffers[1].rows[3].slots[141]$_DFF_P_/CLK (at most 380), 44200 sinks, 14 of them macro pins
    pass  clock_tree/signoff_spef/func/ff/core_clk/skew 46.2 ps (at most 60), earliest 224.6 ps at u_packer.descriptors[80]$_DFFE_PP_/CLK
    pass  clock_tree/func/ss/core_clk/insertion        356.4 ps at u_flit_rx.buffers[2].rows[5].slots[28]$_DFF_P_/CLK (at most 380), 44200 sinks, 14 of them macro pins
    pass  clock_tree/func/ss/core_clk/skew             51.8 ps (at most 60), earliest 304.6 ps at u_tracker.queues[0].slots[2].present.fields[64]$_DFF_P_/CLK
    pass  clock_tree/func/tt/core_clk/insertion        296.8 ps at u_flit_rx.buffers[1].rows[3].slots[141]$_DFF_P_/CLK (at most 380), 44200 sinks, 14 of them macro pins
    pass  clock_tree/func/tt/core_clk/skew             45.4 ps (at most 60), earliest 251.3 ps at u_tracker.out1_low[203]$_DFFE_PP_/CLK
    pass  clock_tree/func/ff/core_clk/insertion        267.9 ps at u_flit_rx.buffers[1].rows[3].slots[141]$_DFF_P_/CLK (at most 380), 44200 sinks, 14 of them macro pins
    pass  clock_tree/func/ff/core_clk/skew             48.3 ps (at most 60), earliest 219.6 ps at g_bank[0].u_bank/fill.beat[3].data[219]$_DFF_P_/CLK

rx_clk and tx_clk insertion and skew at SS; of the 120 such lines of the
run, at every corner and in both modes, none is higher than these:

::

    pass  clock_tree/signoff_spef/func/ss/rx_clk0/insertion 177.3 ps at g_lane[0].u_lane_rx.rows[3].word[13]$_DFF_P_/CLK (at most 380), 1112 sinks, 0 of them macro pins
    pass  clock_tree/signoff_spef/func/ss/rx_clk0/skew 6.4 ps (at most 60), earliest 170.9 ps at g_lane[0].u_lane_rx.write_gray[4]$_DFFE_PP_/CLK
    pass  clock_tree/signoff_spef/func/ss/rx_clk1/insertion 170.3 ps at g_lane[1].u_lane_rx.rows[9].word[2]$_DFF_P_/CLK (at most 380), 1112 sinks, 0 of them macro pins
    pass  clock_tree/signoff_spef/func/ss/rx_clk1/skew 8.2 ps (at most 60), earliest 162.0 ps at g_lane[1].u_lane_rx.rx_reset_sync.second_stage$_DFF_PP1_/CLK
    pass  clock_tree/signoff_spef/func/ss/rx_clk2/insertion 165.2 ps at g_lane[2].u_lane_rx.capture_word[50]$_DFF_P_/CLK (at most 380), 1112 sinks, 0 of them macro pins
    pass  clock_tree/signoff_spef/func/ss/rx_clk2/skew 4.5 ps (at most 60), earliest 160.7 ps at g_lane[2].u_lane_rx.rows[3].word[22]$_DFF_P_/CLK
    pass  clock_tree/signoff_spef/func/ss/rx_clk3/insertion 186.9 ps at g_lane[3].u_lane_rx.rows[9].word[6]$_DFF_P_/CLK (at most 380), 1112 sinks, 0 of them macro pins
    pass  clock_tree/signoff_spef/func/ss/rx_clk3/skew 5.4 ps (at most 60), earliest 181.5 ps at g_lane[3].u_lane_rx.rows[15].word[12]$_DFF_P_/CLK
    pass  clock_tree/signoff_spef/func/ss/tx_clk/insertion 126.9 ps at u_lane_tx.tx_reset_sync.first_stage$_DFF_PP1_/CLK (at most 380), 501 sinks, 0 of them macro pins
    pass  clock_tree/signoff_spef/func/ss/tx_clk/skew  4.0 ps (at most 60), earliest 122.9 ps at u_lane_tx.lanes[1].fifo.write_pointer_sync.first_stage[3]$_DFF_P_/CLK
    pass  clock_tree/func/ss/rx_clk0/insertion         174.9 ps at g_lane[0].u_lane_rx.rows[3].word[13]$_DFF_P_/CLK (at most 380), 1112 sinks, 0 of them macro pins
    pass  clock_tree/func/ss/rx_clk0/skew              6.4 ps (at most 60), earliest 168.5 ps at g_lane[0].u_lane_rx.write_gray[4]$_DFFE_PP_/CLK
    pass  clock_tree/func/ss/rx_clk1/insertion         168.4 ps at g_lane[1].u_lane_rx.rows[9].word[2]$_DFF_P_/CLK (at most 380), 1112 sinks, 0 of them macro pins
    pass  clock_tree/func/ss/rx_clk1/skew              10.4 ps (at most 60), earliest 158.1 ps at g_lane[1].u_lane_rx.rx_reset_sync.second_stage$_DFF_PP1_/CLK
    pass  clock_tree/func/ss/rx_clk2/insertion         164.1 ps at g_lane[2].u_lane_rx.capture_word[42]$_DFF_P_/CLK (at most 380), 1112 sinks, 0 of them macro pins
    pass  clock_tree/func/ss/rx_clk2/skew              4.7 ps (at most 60), earliest 159.3 ps at g_lane[2].u_lane_rx.rows[6].word[54]$_DFF_P_/CLK
    pass  clock_tree/func/ss/rx_clk3/insertion         186.1 ps at g_lane[3].u_lane_rx.rows[9].word[13]$_DFF_P_/CLK (at most 380), 1112 sinks, 0 of them macro pins
    pass  clock_tree/func/ss/rx_clk3/skew              5.3 ps (at most 60), earliest 180.8 ps at g_lane[3].u_lane_rx.rows[15].word[12]$_DFF_P_/CLK
    pass  clock_tree/func/ss/tx_clk/insertion          126.1 ps at u_lane_tx.tx_words[165]$_DFF_P_/CLK (at most 380), 501 sinks, 0 of them macro pins
    pass  clock_tree/func/ss/tx_clk/skew               3.6 ps (at most 60), earliest 122.6 ps at u_lane_tx.lanes[1].fifo.write_pointer_sync.first_stage[3]$_DFF_P_/CLK

The widest Gray bus on sign-off's parasitics at SS (the flow's figures
are in ``doc/reports/gray_bus_report.rst``), and the SLVT share,
utilization and summed drop:

::

    pass  gray_bus/signoff_spef/ss/g_lane[2].u_lane_rx.read_pointer_sync/spread 48.6 ps (at most 200), core_clk to rx_clk2
    pass  gray_bus/signoff_spef/ss/g_lane[2].u_lane_rx.read_pointer_sync/delay 156.0 ps (at most 600) on bit 4
    pass  slvt/bank                                    6.0% SLVT (at most 28%), 1254 of 20801 logic cells, 2191 LVT, 17356 RVT
    pass  slvt/top                                     2.9% SLVT (at most 28%), 3728 of 129178 logic cells, 26092 LVT, 99358 RVT
    pass  slvt/flat                                    3.3% SLVT (at most 28%), 4982 of 149979 logic cells with 1 bank
    pass  utilization/flat                             61.1% of the top's core placed, with 1 bank (62% within 1 point); 65.7% routed
    pass  ir_drop/VDD                                  1.789% (at most 2.5%): 0.684% in the bank and 1.105% in the top
    pass  ir_drop/VSS                                  1.675% (at most 2.5%): 0.703% in the bank and 0.972% in the top

The clock pin slew at TT, as items of the clocks check in the two whole
runs' reports (``build/signoff/NAME/report.json``):

::

    fwc_top   clocks  slew/func/TT  pass  41.155 ps (at most 60), u_flit_rx.buffers[5].rows[3].slots[226]$_DFF_P_/CLK; 0 of 43381 pins over
    fwc_bank  clocks  slew/func/TT  pass  36.408 ps (at most 60), write_data[312]$_DFF_P_/CLK; 0 of 5754 pins over

The shift mode's items read the same. The top's cells by class, from the
``make cell-classes`` run on the final layout:

::

    final  129178 cells: synthesis 97743, clock 3315, design 12908, setup 10557, hold 4655, other 0

No cell was added by the scan input stage (``scan_hold``, 129,178 cells
before and after it).

core_clk's insertion now meets the design's aim of 360 ps on sign-off's
parasitics, and its skew misses the aim of 50 ps by 2.3 ps at SS. ``make
handoff-check`` passed its 12 sessions on the new views.

A clean clone of commit e6df596 passed ``make ci`` (``.ci/run``, empty
HOME), 22 of 22 steps, in 34 minutes beside the top's whole run.

``make release`` (the release bars, each level in build/signoff_release)
ran later on the same layouts, from commit 8e26813, whose flow inputs
differ from the whole runs' only in make's rerun rules; make reran no
layout stage before it:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - fwc_bank release run (``-j 4``), 36 minutes
     - SIGNOFF PASS, 28 checks (record 15 of 15; mutants 27 of 30 and 20
       of 20 in control logic)
   * - fwc_top release run (``-j 8``), 94 minutes
     - SIGNOFF PASS, 31 checks (rebuilt 10 of 10, gatesim 24 of 24,
       mutants 30 of 30 and 20 of 20, levels 1 of 1, record 16 of 16)

At a release only a design's own bench counts for mutants, and the bank's
is the top bench. Its three survivors, as the release run's report gives
them:

::

    survivor 2 (all): rtl/fwc_bank_park.sv:137: bit 5 of a constant inverted in 'valid == 8'hff', in the logic of parked_reads.stat_park_full (Yosys's $eq, pin B, bit 5 of 8)
    survivor 3 (all): rtl/fwc_bank_fill.sv:126: 'if (low_ready[low_entry]' stuck at 0 as the condition of '&& entry_line[low_entry] == entry_line[high_entry]) begin', in the logic of fill.partner_index
    survivor 12 (all): rtl/fwc_bank_park.sv:79: bit 1 of 'entry_slot[entry]' stuck at 0, in the logic of parked_reads.slot_parked (Yosys's $memrd_v2, pin DATA, bit 1 of 2)

Survivors 2 and 12 are caught by the bank bench's parked run, which counts
in the whole run (29 of 30) and not at a release; survivor 3 no legal input
reaches (README).

What was not run
----------------

No gate-level simulation was made by hand; the sign-off command's gatesim
check runs the bench on the netlists. The four-state bench on the final
netlists and the scan shift ran in ``make signoff-scripts``.

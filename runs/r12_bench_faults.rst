r12: bench steps for two faults at the ports, sign-off again on the r11 layouts
===============================================================================

Two one-line changes of the RTL of run r11 passed every bench run and
every CI step. The RTL was not changed for them: the bench gained a step
for each that fails on the change, and CI gained ``make bench-fails``,
which builds the bench on each changed copy of the RTL and requires that
failure (design review rows B1 and B2). No layout changed.

The faults and their checks
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Change (``tests/cases``)
     - What it breaks, and why no run saw it
     - New step, and its failure on the change
   * - ``fault_cmd_ready.sed``: in ``fwc_flash_port.sv``,
       ``cmd_ready <= ~(spare_load & (spare_valid & ~command_free))`` for
       ``~(spare_load | (...))``
     - cmd_ready stays 1 while the spare entry is full, so a third command
       offered while the back end holds fb_cmd_ready low overwrites the
       spare. Since every run passed with the change, no run offered a
       third command while the port held two: the back end refuses 20% of
       cycles at random, and the credit run holds the port with one
       command waiting.
     - reads run, last step: four misses on new pages in one flit while
       the back end takes no command. ``page 045f2e4, the read miss 2 of
       4, was never fetched: its command was lost while the back end held
       the command port``
   * - ``fault_flit_start.sed``: in ``fwc_deskew.sv``,
       ``lane_word[7:1] != 8'hFE`` for ``lane_word[7:0] != 8'hFE``
     - A 7-bit field never equals 8'hFE, so a boundary beat whose lane 0
       word ends in 8'hFE starts a flit instead of losing alignment. The
       host sent only IDLE, MARKER and flit beats at boundaries.
     - crc_errors run, last step: six boundary beats that are neither
       IDLE nor MARKER on every lane, first byte 8'hFE or 8'hFF, each
       followed by a MARKER beat. RX_ERRORS must count six alignment losses
       and no CRC or sequence error: ``CRC error count``

On the RTL as it stands both steps pass in Verilator and in four states,
with every other run (``tb/README.rst``, Results). A sed file that changed
one comment line passed the bench, and ``make bench-fault-benign`` failed
on it (run by hand, file not kept).

Layouts
-------

This machine started with an empty build cache. ``make views-bank
gds-bank`` and then ``make final-top gds-top views-top`` rebuilt both
levels in about 25 minutes from the flow inputs of commit 9d64041, which
later commits leave unchanged; ``make handoff`` then gave LEF, Liberty and
stand-alone SDC files equal byte for byte to the committed hand-off views.
The layouts are those of run r11.

Sign-off
--------

The whole runs were started by hand with ``--record``, one after the
other, on commit 68df9a4 (the bench of e104472 and its results table):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - fwc_bank whole run (``-j 4``), about 26 minutes
     - SIGNOFF PASS, 27 checks: bench 15 of 15, coverage 100% of lines
       and branches, mutants 29 of 30 and 20 of 20 in control logic (27 of
       30 by the top bench alone), setup +17.8 ps, hold +9.6 ps
   * - fwc_top whole run (``-j 8``), about 74 minutes
     - SIGNOFF PASS, 30 checks: bench 20 of 20, coverage 99.8% of lines
       and 99.4% of branches, mutants 30 of 30 (2 others proved
       equivalent) and 20 of 20, gatesim 24 of 24, rebuilt 10 of 10,
       setup +11.5 ps, hold +6.7 ps, drop 1.11% VDD and 0.97% VSS, 165.9 mW
   * - ``make signoff-scripts`` on those runs' parasitics
     - PASSED, nothing open; each of the 46 check lines that the r11 record
       quotes was printed again unchanged
   * - clean-clone ``make ci`` (``.ci/run``, empty HOME) of commit 68df9a4,
       beside the bank's whole run and the start of the top's
     - 23 of 23 steps passed in 26 minutes, ``bench-fails`` among them

``make release`` (the release bars, each level in build/signoff_release)
then ran on the same layouts while the checkout moved from commit 68df9a4
to 5150d21, which differ in documents only; make reran no layout stage
before it:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - fwc_bank release run (``-j 4``), about 37 minutes
     - SIGNOFF PASS, 28 checks (record 15 of 15; mutants 27 of 30 by the
       top bench alone, the same three survivors as in r11, and 20 of 20
       in control logic)
   * - fwc_top release run (``-j 8``), about 74 minutes
     - SIGNOFF PASS, 31 checks (rebuilt 10 of 10, gatesim 24 of 24,
       mutants 30 of 30 and 20 of 20, levels 1 of 1, record 16 of 16)

A second clean-clone ``make ci`` of commit 5150d21, beside the bank's
release run, passed 23 of 23 steps in 29 minutes.

Each figure of the whole runs equals r11's, and ``runs/signoff.csv`` was
written again unchanged. The top's rtl check, which compares the final
netlist with the RTL, proves 43,254 of its 43,382 registers' next states;
the other 128, the CRC state of the flit receiver (``u_flit_rx.crc_state``),
rest on 64 random runs of 20,000 cycles with no difference, as its note
says: ``not a full proof: 128 of 131806 compare points rest on 20000
random cycles``. The equiv check proves the final netlist equal to the
synthesised one at every register.

r02: placement after the tracker clean-up
=========================================

Both levels were synthesized and placed by `make ci` in clean clones, first
on commit c4a4144 (the CI run of that landing attempt) and then on commit
ef866d9, which builds the response tracker's queues only for the bank that is
present and reads STATUS after the pending acknowledge.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Cells at synthesis
     - Placed cells
     - core_clk WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Flat utilization
   * - c4a4144
     - fwc_top
     - 102,376
     - 123,185
     - -44.3
     - -2.7
     - -10.0
     - 65.4%
   * - ef866d9
     - fwc_bank
     - 14,885
     - 17,607
     - +39.1
     - 0.0
     - -3.9
     -
   * - ef866d9
     - fwc_top
     - 96,783
     - 112,468
     - -125.2
     - -21.6
     - -7.8
     - 62.9%

The tracker had kept 3,180 flops and 12 clock gates for three absent banks,
with the gates' enables tied low. Those flops had no clock, and the early
sign-off run found 390 unconstrained scan inputs on them. Without them the
flat utilization came down to 62.9%, and the chains of core_clk now fit the
scan ports.

Timing at the top got worse, although no logic on the failing paths changed.
The worst paths start at the decode unit's one-hot flit-buffer select and fan
out across the ten flit buffers, so most of each path is repeaters::

    path 1  slack -125.2 ps  data 752.4 ps  19 cells
      start u_decode.walk_select[3]$_DFFE_PP_/QN  in u_decode
      end   u_decode.dec_byte_enable[27]$_DFFE_PP_/D  in u_decode
    (11 of the 19 cells are repeaters and load buffers)

The placement of the flit buffers decides these paths, so a small change
elsewhere moves them by tens of picoseconds. The fix belongs in the RTL:
the select has to be registered close to the buffers, or the walk split
across two stages.

Not run here: clock trees, routing and the whole sign-off run.

Gray bus report
===============

Written by scripts/gray_bus_table.tcl from the tables of scripts/gray_bus.tcl
on build/flow/top and build/flow/bank. Spread and delay are in ps, from late arrivals, against
200 ps and 600 ps.

.. list-table::
   :header-rows: 1

   * - Bus
     - Clocks
     - SS spread
     - SS delay
     - TT spread
     - TT delay
     - FF spread
     - FF delay
   * - g_lane[0].u_lane_rx.read_pointer_sync
     - core_clk to rx_clk0
     - 15.3
     - 137.3
     - 10.7
     - 90.0
     - 7.7
     - 63.0
   * - g_lane[0].u_lane_rx.write_pointer_sync
     - rx_clk0 to core_clk
     - 13.3
     - 141.0
     - 9.0
     - 92.5
     - 5.9
     - 64.9
   * - g_lane[1].u_lane_rx.read_pointer_sync
     - core_clk to rx_clk1
     - 12.8
     - 132.4
     - 8.7
     - 86.2
     - 6.7
     - 60.7
   * - g_lane[1].u_lane_rx.write_pointer_sync
     - rx_clk1 to core_clk
     - 8.6
     - 128.8
     - 6.3
     - 84.9
     - 4.2
     - 60.0
   * - g_lane[2].u_lane_rx.read_pointer_sync
     - core_clk to rx_clk2
     - 13.8
     - 134.6
     - 10.7
     - 88.8
     - 8.9
     - 62.6
   * - g_lane[2].u_lane_rx.write_pointer_sync
     - rx_clk2 to core_clk
     - 16.0
     - 143.1
     - 11.4
     - 94.6
     - 7.7
     - 66.8
   * - g_lane[3].u_lane_rx.read_pointer_sync
     - core_clk to rx_clk3
     - 6.9
     - 122.6
     - 4.2
     - 79.8
     - 2.8
     - 56.0
   * - g_lane[3].u_lane_rx.write_pointer_sync
     - rx_clk3 to core_clk
     - 9.5
     - 138.4
     - 7.1
     - 91.8
     - 5.3
     - 65.3
   * - u_lane_tx.lanes[0].fifo.read_pointer_sync
     - tx_clk to core_clk
     - 12.0
     - 127.6
     - 7.6
     - 83.6
     - 5.1
     - 59.0
   * - u_lane_tx.lanes[0].fifo.write_pointer_sync
     - core_clk to tx_clk
     - 8.6
     - 129.7
     - 5.3
     - 84.5
     - 3.6
     - 59.6
   * - u_lane_tx.lanes[1].fifo.read_pointer_sync
     - tx_clk to core_clk
     - 11.6
     - 127.0
     - 7.5
     - 83.5
     - 5.0
     - 58.8
   * - u_lane_tx.lanes[1].fifo.write_pointer_sync
     - core_clk to tx_clk
     - 4.8
     - 127.7
     - 3.8
     - 83.7
     - 3.4
     - 59.3
   * - u_lane_tx.lanes[2].fifo.read_pointer_sync
     - tx_clk to core_clk
     - 25.9
     - 141.2
     - 17.3
     - 93.0
     - 11.4
     - 65.1
   * - u_lane_tx.lanes[2].fifo.write_pointer_sync
     - core_clk to tx_clk
     - 18.4
     - 144.7
     - 11.8
     - 94.0
     - 8.4
     - 66.0
   * - u_lane_tx.lanes[3].fifo.read_pointer_sync
     - tx_clk to core_clk
     - 8.0
     - 122.1
     - 5.8
     - 80.2
     - 4.9
     - 56.9
   * - u_lane_tx.lanes[3].fifo.write_pointer_sync
     - core_clk to tx_clk
     - 7.4
     - 129.9
     - 4.7
     - 85.0
     - 3.1
     - 59.9

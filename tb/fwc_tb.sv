// Fluorite-FWC top-level testbench

`timescale 1ns/1ps

module fwc_tb;
  import fwc_tb_pkg::*;

  // Clocks and resets
  logic core_clk;
  logic rx_clk0;
  logic rx_clk1;
  logic rx_clk2;
  logic rx_clk3;
  logic tx_clk;
  logic core_rst_n;
  logic [3:0] rx_rst_n;
  logic tx_rst_n;

  // Link
  logic [63:0] rx_data0;
  logic [63:0] rx_data1;
  logic [63:0] rx_data2;
  logic [63:0] rx_data3;
  logic [63:0] tx_data0;
  logic [63:0] tx_data1;
  logic [63:0] tx_data2;
  logic [63:0] tx_data3;

  // Flash back end
  logic fb_cmd_valid;
  logic fb_cmd_ready;
  logic fb_cmd_drain;
  logic [27:0] fb_cmd_page;
  logic [3:0] fb_cmd_slot;
  logic fb_wr_valid;
  logic fb_wr_ready;
  logic [255:0] fb_wr_data;
  logic fb_wr_last;
  logic fb_rd_valid;
  logic fb_rd_ready;
  logic [255:0] fb_rd_data;
  logic [3:0] fb_rd_slot;
  logic fb_rd_last;

  // Test ports held in functional mode
  logic scan_mode = '0;
  logic scan_en = '0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  fwc_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk0      (rx_clk0),
    .rx_clk1      (rx_clk1),
    .rx_clk2      (rx_clk2),
    .rx_clk3      (rx_clk3),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx_rst_n3    (rx_rst_n[3]),
    .rx_data0     (rx_data0),
    .rx_data1     (rx_data1),
    .rx_data2     (rx_data2),
    .rx_data3     (rx_data3),
    .tx_clk       (tx_clk),
    .tx_rst_n     (tx_rst_n),
    .tx_data0     (tx_data0),
    .tx_data1     (tx_data1),
    .tx_data2     (tx_data2),
    .tx_data3     (tx_data3),
    .fb_cmd_valid (fb_cmd_valid),
    .fb_cmd_ready (fb_cmd_ready),
    .fb_cmd_drain (fb_cmd_drain),
    .fb_cmd_page  (fb_cmd_page),
    .fb_cmd_slot  (fb_cmd_slot),
    .fb_wr_valid  (fb_wr_valid),
    .fb_wr_ready  (fb_wr_ready),
    .fb_wr_data   (fb_wr_data),
    .fb_wr_last   (fb_wr_last),
    .fb_rd_valid  (fb_rd_valid),
    .fb_rd_ready  (fb_rd_ready),
    .fb_rd_data   (fb_rd_data),
    .fb_rd_slot   (fb_rd_slot),
    .fb_rd_last   (fb_rd_last),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  fwc_tb_host host (
    .rx_clk0    (rx_clk0),
    .rx_clk1    (rx_clk1),
    .rx_clk2    (rx_clk2),
    .rx_clk3    (rx_clk3),
    .rx_data0   (rx_data0),
    .rx_data1   (rx_data1),
    .rx_data2   (rx_data2),
    .rx_data3   (rx_data3),
    .tx_clk     (tx_clk),
    .tx_data0   (tx_data0),
    .tx_data1   (tx_data1),
    .tx_data2   (tx_data2),
    .tx_data3   (tx_data3),
    .core_rst_n (core_rst_n),
    .tx_rst_n   (tx_rst_n)
  );

  fwc_tb_flash flash (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fb_cmd_valid (fb_cmd_valid),
    .fb_cmd_ready (fb_cmd_ready),
    .fb_cmd_drain (fb_cmd_drain),
    .fb_cmd_page  (fb_cmd_page),
    .fb_cmd_slot  (fb_cmd_slot),
    .fb_wr_valid  (fb_wr_valid),
    .fb_wr_ready  (fb_wr_ready),
    .fb_wr_data   (fb_wr_data),
    .fb_wr_last   (fb_wr_last),
    .fb_rd_valid  (fb_rd_valid),
    .fb_rd_ready  (fb_rd_ready),
    .fb_rd_data   (fb_rd_data),
    .fb_rd_slot   (fb_rd_slot),
    .fb_rd_last   (fb_rd_last)
  );

  fwc_ref_model reference ();

  // Run settings
  string test_name;
  int seed = 0;
  real core_period = 0.0;
  real rx_period = 0.0;
  real tx_period = 0.0;
  real ppm = 0.0;
  real rx_phase [4];
  real tx_phase = 0.0;
  real time_limit_us = 0.0;
  bit checks_on = 0;

  fwc_tb_runs runs ();

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s at %0.3f ns", message, $realtime);
    $fatal(1, message);
  endfunction

  // Clocks

  logic [5:0] clock_lines = '0;
  assign core_clk = clock_lines[0];
  assign rx_clk0 = clock_lines[1];
  assign rx_clk1 = clock_lines[2];
  assign rx_clk2 = clock_lines[3];
  assign rx_clk3 = clock_lines[4];
  assign tx_clk = clock_lines[5];

  // Edges fall on absolute times so that the ppm offset builds up exactly
  task automatic run_clock(input int index, input real period, input real phase);
    longint edges;
    real next_edge;
    edges = 0;
    clock_lines[index] = 1'b0;
    forever begin
      next_edge = phase + (edges + 1) * (period / 2.0);
      #(next_edge - $realtime);
      clock_lines[index] = ~clock_lines[index];
      edges++;
    end
  endtask

  // Port rules

  real last_core_edge = 0.0;
  real last_core_reset_edge = 0.0;

  always @(posedge core_clk) last_core_edge = $realtime;
  always @(core_rst_n) last_core_reset_edge = $realtime;

  // Ready may follow only the block's own state, so it changes only at a clock edge or reset
  always @(fb_rd_ready) begin
    if (checks_on && core_rst_n === 1'b1 && $realtime != last_core_edge && $realtime != last_core_reset_edge) begin
      fail("fb_rd_ready changed between core_clk edges");
    end
  end

  // Handshake outputs must drop at once when core reset is asserted
  always @(negedge core_rst_n) begin
    #0.01;
    if (checks_on && core_rst_n === 1'b0 && (fb_cmd_valid !== 1'b0 || fb_wr_valid !== 1'b0 || fb_rd_ready !== 1'b0)) begin
      fail("handshake output not 0 right after core reset was asserted");
    end
  end

  // Transmit lanes must show IDLE at once when either reset is asserted
  always @(negedge core_rst_n or negedge tx_rst_n) begin
    #0.01;
    if (checks_on && (core_rst_n === 1'b0 || tx_rst_n === 1'b0) &&
        {tx_data3, tx_data2, tx_data1, tx_data0} !== {4{IDLE_WORD}}) begin
      fail("transmit lanes not IDLE right after a reset was asserted");
    end
  end

  // Resets are driven from the runs
  function automatic void drive_resets(input bit core, input bit tx, input logic [3:0] lanes);
    core_rst_n = core;
    tx_rst_n = tx;
    rx_rst_n = lanes;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.7407;
    if (!$value$plusargs("ppm=%f", ppm)) ppm = 300.0;
    if (!$value$plusargs("tx_period_ns=%f", tx_period)) tx_period = 1.0;
    if (!$value$plusargs("time_limit_us=%f", time_limit_us)) time_limit_us = 200.0;
    host.trace = $test$plusargs("trace");
    flash.trace = $test$plusargs("trace");
    rx_period = 1.0 - ppm * 1.0e-6;
    runs.seed_streams(seed, test_name);
    checks_on = 0;

    // Lane phases differ, the rate is shared
    for (int k = 0; k < 4; k++) rx_phase[k] = (runs.random_below(1000) / 1000.0) * rx_period;
    tx_phase = (runs.random_below(1000) / 1000.0) * tx_period;
    host.rx_period = rx_period;
    host.tx_period = tx_period;
    host.core_period = core_period;
    host.set_skew(0, 0, 0, 0);

    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    $display("run %s seed %0d: core %0.4f ns, rx %0.4f ns, tx %0.4f ns", test_name, seed, core_period, rx_period,
             tx_period);

    fork
      run_clock(0, core_period, 0.0);
      run_clock(1, rx_period, rx_phase[0]);
      run_clock(2, rx_period, rx_phase[1]);
      run_clock(3, rx_period, rx_phase[2]);
      run_clock(4, rx_period, rx_phase[3]);
      run_clock(5, tx_period, tx_phase);
    join_none

    // Watchdog
    fork
      begin
        #(time_limit_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.0f us", time_limit_us));
      end
    join_none

    runs.bring_up();
    runs.run_test();

    // Every request answered and nothing left over
    runs.wait_quiet();
    $display("host: %0d DATA flits sent (%0d new), %0d CONTROL, %0d replays; block: %0d flits, %0d DATA, %0d CONTROL, %0d RESTART",
             host.data_flits_sent, host.new_flits_sent, host.control_flits_sent, host.host_replays, host.block_flits,
             host.block_data_flits, host.block_control_flits, host.block_restarts);
    $display("checked %0d read responses and %0d configuration responses, %0d stores applied",
             host.responses_checked, host.config_checked, reference.stores_applied);
    $display("check R7 ok: every block flit framed on all four lanes with a good CRC");
    $display("BENCH PASS");
    $finish;
  end

endmodule

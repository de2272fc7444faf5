// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam time RESET_NS = 30;
  localparam time RUN_NS = 3000;
  localparam logic [63:0] IDLE_WORD = 64'h0000_0000_0000_00FF;

  logic core_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic rx_clk2 = 1'b0;
  logic rx_clk3 = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0000;
  logic tx_rst_n = 1'b0;

  // Every input but the static test pins starts unknown
  logic [63:0] rx_data0;
  logic [63:0] rx_data1;
  logic [63:0] rx_data2;
  logic [63:0] rx_data3;
  logic fb_cmd_ready;
  logic fb_wr_ready;
  logic fb_rd_valid;
  logic [255:0] fb_rd_data;
  logic [3:0] fb_rd_slot;
  logic fb_rd_last;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [47:0] scan_in;

  wire [63:0] tx_data0;
  wire [63:0] tx_data1;
  wire [63:0] tx_data2;
  wire [63:0] tx_data3;
  wire fb_cmd_valid;
  wire fb_cmd_drain;
  wire [27:0] fb_cmd_page;
  wire [3:0] fb_cmd_slot;
  wire fb_wr_valid;
  wire [255:0] fb_wr_data;
  wire fb_wr_last;
  wire fb_rd_ready;
  wire [47:0] scan_out;

  always #0.37035 core_clk = ~core_clk;
  always #0.49985 rx_clk0 = ~rx_clk0;
  always #0.49985 rx_clk1 = ~rx_clk1;
  always #0.49985 rx_clk2 = ~rx_clk2;
  always #0.49985 rx_clk3 = ~rx_clk3;
  always #0.5 tx_clk = ~tx_clk;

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

  bit released = 1'b0;
  int unknown_count = 0;
  int core_checks = 0;
  int tx_checks = 0;
  int commands = 0;
  int non_idle_beats = 0;

  task automatic unknown(string name, logic [255:0] value);
    unknown_count++;
    if (unknown_count <= 10) $display("%t: %s is unknown (%h)", $realtime, name, value);
  endtask

  // Flash port: handshakes always, payloads while their valid is 1
  always @(negedge core_clk) begin
    if (released) begin
      core_checks++;
      if ($isunknown(fb_cmd_valid)) unknown("fb_cmd_valid", fb_cmd_valid);
      if ($isunknown(fb_wr_valid)) unknown("fb_wr_valid", fb_wr_valid);
      if ($isunknown(fb_rd_ready)) unknown("fb_rd_ready", fb_rd_ready);
      if (fb_cmd_valid === 1'b1) begin
        commands++;
        if ($isunknown({fb_cmd_drain, fb_cmd_page, fb_cmd_slot})) unknown("fb_cmd payload", {fb_cmd_drain, fb_cmd_page, fb_cmd_slot});
      end
      if (fb_wr_valid === 1'b1 && $isunknown({fb_wr_last, fb_wr_data})) unknown("fb_wr payload", fb_wr_data);
    end
  end

  // Transmit lanes: every word
  always @(negedge tx_clk) begin
    if (released) begin
      tx_checks++;
      if ($isunknown(tx_data0)) unknown("tx_data0", tx_data0);
      if ($isunknown(tx_data1)) unknown("tx_data1", tx_data1);
      if ($isunknown(tx_data2)) unknown("tx_data2", tx_data2);
      if ($isunknown(tx_data3)) unknown("tx_data3", tx_data3);
      if (tx_data0 !== IDLE_WORD && tx_data0 !== 64'hC33C_A55A_0FF0_5AFE) non_idle_beats++;
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 10);
    $display("Starting from unknown state and inputs, all resets asserted");

    // Give the inputs idle values inside the reset
    #5;
    rx_data0 = IDLE_WORD;
    rx_data1 = IDLE_WORD;
    rx_data2 = IDLE_WORD;
    rx_data3 = IDLE_WORD;
    fb_cmd_ready = 1'b1;
    fb_wr_ready = 1'b1;
    fb_rd_valid = 1'b0;
    fb_rd_data = '0;
    fb_rd_slot = '0;
    fb_rd_last = 1'b0;
    scan_in = '0;

    // Release every reset after the minimum length and more
    #(RESET_NS - 5);
    core_rst_n = 1'b1;
    rx_rst_n = 4'b1111;
    tx_rst_n = 1'b1;
    released = 1'b1;
    $display("%t: resets released", $realtime);

    #(RUN_NS / 2);
    $display("%t: %0d core_clk and %0d tx_clk edges checked, %0d unknown", $realtime, core_checks, tx_checks, unknown_count);
    #(RUN_NS / 2);
    $display("%t: %0d core_clk and %0d tx_clk edges checked, %0d flit beats sent, %0d commands",
             $realtime, core_checks, tx_checks, non_idle_beats, commands);
    if (non_idle_beats == 0) $fatal(1, "XCHECK FAIL: no flit left the block, so the transmit side was not exercised");
    if (unknown_count > 0) $fatal(1, "XCHECK FAIL: %0d unknown control outputs after reset", unknown_count);
    $display("XCHECK PASS");
    $finish;
  end

endmodule

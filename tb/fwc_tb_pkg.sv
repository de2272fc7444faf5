// Testbench common definitions

`timescale 1ns/1ps

package fwc_tb_pkg;

  // Link words
  localparam logic [63:0] IDLE_WORD = 64'h0000_0000_0000_00FF;
  localparam logic [63:0] MARKER_WORD = 64'hC33C_A55A_0FF0_5AFE;

  // Flit types
  localparam logic [7:0] HOST_DATA = 8'h01;
  localparam logic [7:0] HOST_CONTROL = 8'h02;
  localparam logic [7:0] HOST_RESTART_ACK = 8'h03;
  localparam logic [7:0] BLOCK_DATA = 8'h81;
  localparam logic [7:0] BLOCK_CONTROL = 8'h82;
  localparam logic [7:0] BLOCK_RESTART = 8'h83;

  // Slot types
  localparam logic [7:0] SLOT_EMPTY = 8'h00;
  localparam logic [7:0] SLOT_READ = 8'h01;
  localparam logic [7:0] SLOT_STORE = 8'h02;
  localparam logic [7:0] SLOT_CONFIG_READ = 8'h03;
  localparam logic [7:0] SLOT_CONFIG_WRITE = 8'h04;
  localparam logic [7:0] SLOT_READ_RESPONSE = 8'h81;
  localparam logic [7:0] SLOT_CONFIG_RESPONSE = 8'h83;

  // Request kinds of the host queue
  localparam int REQUEST_READ = 1;
  localparam int REQUEST_STORE = 2;
  localparam int REQUEST_CONFIG_READ = 3;
  localparam int REQUEST_CONFIG_WRITE = 4;
  localparam int REQUEST_BREAK = 5;
  localparam int REQUEST_UNKNOWN = 6;
  localparam int REQUEST_LATE_STORE = 7;
  localparam int REQUEST_EMPTY = 8;

  // Registers
  localparam int REGISTER_ID = 0;
  localparam int REGISTER_CONTROL = 1;
  localparam int REGISTER_REPLAY_TIMEOUT = 2;
  localparam int REGISTER_CONTROL_INTERVAL = 3;
  localparam int REGISTER_FLUSH = 4;
  localparam int REGISTER_STATUS = 5;
  localparam int REGISTER_RX_ERRORS = 6;
  localparam int REGISTER_TX_REPLAYS = 7;
  localparam int REGISTER_SCRATCH = 8;
  localparam logic [63:0] ID_VALUE = 64'h4657_4331_0000_0004;

  // Block sizes
  localparam int FLIT_BUFFERS = 10;
  localparam int OPEN_PAGES = 4;
  // pages opened after a FLUSH, leaving the one free slot that background drains keep
  localparam int AFTER_FLUSH_PAGES = (OPEN_PAGES > 4) ? 4 : OPEN_PAGES - 1;
  localparam int REPLAY_FLITS = 8;
  localparam int RESTART_INTERVAL = 2048;

  // CRC-32 of bytes 0 to 251, as zlib computes it
  function automatic logic [31:0] flit_crc(input logic [2047:0] flit);
    /* verilator no_inline_task */
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 252; i++) begin
      crc = crc ^ {24'h0, flit[8*i +: 8]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // Sequence order: a lies before b
  function automatic bit seq_before(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = b - a;
    return (distance >= 8'd1) && (distance <= 8'd127);
  endfunction

  // Bit mixer for content and random streams
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Flash content before any drain
  function automatic logic [511:0] flash_initial_line(input logic [33:0] line);
    /* verilator no_inline_task */
    logic [511:0] result;
    for (int w = 0; w < 8; w++) begin
      result[64*w +: 64] = mix64({27'h0, line, w[2:0]} ^ 64'h5A5A_0000_0000_0000);
    end
    return result;
  endfunction

  // Merge bytes whose enable bit is set
  function automatic logic [511:0] merge_line(input logic [511:0] old_line, input logic [511:0] new_line,
                                              input logic [63:0] enables);
    /* verilator no_inline_task */
    logic [511:0] result;
    for (int i = 0; i < 64; i++) begin
      result[8*i +: 8] = enables[i] ? new_line[8*i +: 8] : old_line[8*i +: 8];
    end
    return result;
  endfunction

endpackage

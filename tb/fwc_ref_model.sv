// Window reference model

`timescale 1ns/1ps

module fwc_ref_model;
  import fwc_tb_pkg::*;

  // Lines that differ from the initial flash content
  logic [511:0] lines [logic [33:0]];

  // Register values at the point of the last request built
  logic [3:0] free_target = '0;
  logic [15:0] replay_timeout = '0;
  logic [15:0] control_interval = '0;
  logic [63:0] scratch = '0;

  int stores_applied = 0;
  int reads_expected = 0;

  function automatic logic [511:0] read_line(input logic [33:0] line);
    logic [511:0] value;
    reads_expected++;
    value = flash_initial_line(line);
    if (lines.exists(line)) value = lines[line];
    return value;
  endfunction

  function automatic void store(input logic [33:0] line, input logic [63:0] enables, input logic [511:0] data);
    logic [511:0] old_line;

    // Keep the lookup apart from exists() so that no empty entry is made
    old_line = flash_initial_line(line);
    if (lines.exists(line)) old_line = lines[line];
    lines[line] = merge_line(old_line, data, enables);
    stores_applied++;
  endfunction

  function automatic void reset_registers();
    free_target = 4'd1;
    replay_timeout = 16'd2048;
    control_interval = 16'd1024;
    scratch = 64'h0;
  endfunction

  // Write with the access rules of the register table
  function automatic void write_register(input int number, input logic [63:0] value);
    case (number)
      REGISTER_CONTROL: free_target = value[3:0];
      REGISTER_REPLAY_TIMEOUT: replay_timeout = value[15:0];
      REGISTER_CONTROL_INTERVAL: control_interval = value[15:0];
      REGISTER_SCRATCH: scratch = value;
      default: ;
    endcase
  endfunction

  // Value, status and checked bits of a read of a static register
  function automatic void expect_register(input int number, output logic [63:0] value, output logic [7:0] status,
                                          output logic [63:0] mask);
    status = 8'd0;
    mask = 64'hFFFF_FFFF_FFFF_FFFF;
    value = 64'h0;
    case (number)
      REGISTER_ID: value = ID_VALUE;
      REGISTER_CONTROL: value = {60'h0, free_target};
      REGISTER_REPLAY_TIMEOUT: value = {48'h0, replay_timeout};
      REGISTER_CONTROL_INTERVAL: value = {48'h0, control_interval};
      REGISTER_FLUSH: mask = 64'hFFFF_FFFF_FFFF_FFFE;
      REGISTER_STATUS: mask = 64'hFFFF_FFFF_FF80_E0E0;
      REGISTER_RX_ERRORS: mask = 64'h0;
      REGISTER_TX_REPLAYS: mask = 64'hFFFF_FFFF_0000_0000;
      REGISTER_SCRATCH: value = scratch;
      default: status = 8'd1;
    endcase
  endfunction

  initial begin
    reset_registers();
  end

endmodule

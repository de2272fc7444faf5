// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int PORTS = 48;
`else
  localparam int PORTS = 4;
`endif
  localparam int CHECKED_BITS = 256;
  localparam int MAX_LENGTH = 4096;

  logic clock = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  int length [PORTS];
  bit inverted [PORTS];
  bit pattern [PORTS][MAX_LENGTH + CHECKED_BITS];

  // Shift mode, every clock at 4 ns
  always #2 clock = ~clock;

`ifdef SCAN_TOP
  fwc_top dut (
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .rx_clk0      (clock),
    .rx_clk1      (clock),
    .rx_clk2      (clock),
    .rx_clk3      (clock),
    .rx_rst_n0    (1'b1),
    .rx_rst_n1    (1'b1),
    .rx_rst_n2    (1'b1),
    .rx_rst_n3    (1'b1),
    .rx_data0     (64'd0),
    .rx_data1     (64'd0),
    .rx_data2     (64'd0),
    .rx_data3     (64'd0),
    .tx_clk       (clock),
    .tx_rst_n     (1'b1),
    .fb_cmd_ready (1'b0),
    .fb_wr_ready  (1'b0),
    .fb_rd_valid  (1'b0),
    .fb_rd_data   (256'd0),
    .fb_rd_slot   (4'd0),
    .fb_rd_last   (1'b0),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  fwc_bank dut (
    .core_clk        (clock),
    .rst             (1'b0),
    .req_valid       (1'b0),
    .req_half        (1'b0),
    .req_op          (3'd0),
    .req_slot        (2'd0),
    .req_line        (6'd0),
    .req_id          (6'd0),
    .req_byte_enable (32'd0),
    .req_data        (256'd0),
    .fill_valid      (1'b0),
    .fill_half       (1'b0),
    .fill_slot       (2'd0),
    .fill_line       (6'd0),
    .fill_data       (256'd0),
    .drain_credit    (1'b0),
    .rsp_credit      (1'b0),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // Read the chain table: index, length, inversions
  task automatic read_chains(string file_name);
    int file;
    int index;
    int chain_length;
    int inversions;
    string line;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", file_name);
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d", index, chain_length, inversions) == 3) begin
        length[index] = chain_length;
        inverted[index] = inversions[0];
      end
    end
    $fclose(file);
  endtask

  initial begin
    string chains_file;
    int longest;
    int failures;
    int chain_count;
    int errors [PORTS];
    int first_error [PORTS];

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    foreach (length[i]) length[i] = 0;
    read_chains(chains_file);
    longest = 0;
    chain_count = 0;
    foreach (length[i]) begin
      if (length[i] > longest) longest = length[i];
      if (length[i] > 0) chain_count++;
      errors[i] = 0;
      first_error[i] = -1;
    end
    if (chain_count == 0 || longest > MAX_LENGTH) begin
      $fatal(1, "SCAN FAIL: %0d chains, the longest %0d flops", chain_count, longest);
    end
    $display("Shifting %0d chains of up to %0d flops", chain_count, longest);

    // Draw a random pattern for every chain
    foreach (pattern[i, j]) pattern[i][j] = $urandom_range(1);

    // Shift: the bit applied before edge k leaves the chain after edge k + length - 1
    for (int edge_index = 0; edge_index < longest + CHECKED_BITS - 1; edge_index++) begin
      @(negedge clock);
      foreach (scan_in[i]) scan_in[i] = pattern[i][edge_index];
      @(posedge clock);
      #1;
      foreach (length[i]) begin
        int source_index;
        source_index = edge_index - length[i] + 1;
        if (length[i] == 0 || source_index < 0 || source_index >= CHECKED_BITS) continue;
        if (scan_out[i] !== (pattern[i][source_index] ^ inverted[i])) begin
          if (errors[i] == 0) first_error[i] = source_index;
          errors[i]++;
        end
      end
      if (edge_index % 1000 == 999) $display("  %0d shift cycles", edge_index + 1);
    end

    // Report each chain
    failures = 0;
    foreach (length[i]) begin
      if (length[i] == 0) continue;
      if (errors[i] == 0) begin
        $display("chain %2d: %4d flops, %0d bits out after %0d cycles, %s, pass", i, length[i],
                 CHECKED_BITS, length[i], inverted[i] ? "inverted" : "not inverted");
      end else begin
        $display("chain %2d: %4d flops, %0d of %0d bits wrong, first bit %0d, FAIL", i, length[i],
                 errors[i], CHECKED_BITS, first_error[i]);
        failures++;
      end
    end
    if (failures > 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, chain_count);
    $display("SCAN PASS: %0d chains", chain_count);
    $finish;
  end

endmodule

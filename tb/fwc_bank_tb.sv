// Merge bank testbench

`timescale 1ns/1ps

module fwc_bank_tb;

  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_STORE = 3'd2;
  localparam int READS = 25;
  localparam int FIRST_READS = 16;

  logic core_clk = 1'b0;
  logic rst = 1'b1;

  // Requests
  logic req_valid = 1'b0;
  logic [2:0] req_op = '0;
  logic [5:0] req_id = '0;
  logic [1:0] req_slot = '0;
  logic [5:0] req_line = '0;
  logic req_half = 1'b0;
  logic [31:0] req_byte_enable = '0;
  logic [255:0] req_data = '0;
  logic stat_req_free;

  // Responses
  logic rsp_valid;
  logic [5:0] rsp_id;
  logic rsp_half;
  logic [255:0] rsp_data;
  logic rsp_from_fill;
  logic rsp_credit = 1'b0;

  // Status
  logic stat_parked_read;
  logic [1:0] stat_miss_slot;
  logic [3:0] stat_parked;
  logic stat_park_full;
  logic stat_retire;
  logic [1:0] stat_retire_slot;
  logic stat_clear_done;

  // Fetched beats
  logic fill_valid = 1'b0;
  logic [1:0] fill_slot = '0;
  logic [5:0] fill_line = '0;
  logic fill_half = 1'b0;
  logic [255:0] fill_data = '0;
  logic fill_credit;

  // Drain beats
  logic drain_valid;
  logic [255:0] drain_data;
  logic drain_last;
  logic drain_credit = 1'b0;

  // Test ports held in functional mode
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  fwc_bank dut (
    .core_clk         (core_clk),
    .rst              (rst),
    .req_valid        (req_valid),
    .req_op           (req_op),
    .req_id           (req_id),
    .req_slot         (req_slot),
    .req_line         (req_line),
    .req_half         (req_half),
    .req_byte_enable  (req_byte_enable),
    .req_data         (req_data),
    .stat_req_free    (stat_req_free),
    .rsp_valid        (rsp_valid),
    .rsp_id           (rsp_id),
    .rsp_half         (rsp_half),
    .rsp_data         (rsp_data),
    .rsp_from_fill    (rsp_from_fill),
    .rsp_credit       (rsp_credit),
    .stat_parked_read (stat_parked_read),
    .stat_miss_slot   (stat_miss_slot),
    .stat_parked      (stat_parked),
    .stat_park_full   (stat_park_full),
    .stat_retire      (stat_retire),
    .stat_retire_slot (stat_retire_slot),
    .stat_clear_done  (stat_clear_done),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_line        (fill_line),
    .fill_half        (fill_half),
    .fill_data        (fill_data),
    .fill_credit      (fill_credit),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .drain_last       (drain_last),
    .drain_credit     (drain_credit),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  real core_period = 0.7407;
  string test_name;

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s at %0.3f ns", message, $realtime);
    $fatal(1, message);
  endfunction

  // Reads of the run, one line each, slots mixed so that every slot has one
  logic [1:0] read_slot [READS];
  logic [5:0] read_line [READS];
  logic [511:0] read_fill [READS];
  bit read_parked [READS];
  bit read_hit [READS];
  bit read_answered [READS];
  int parked_count = 0;
  int parks_seen = 0;
  int answers_seen = 0;

  // Credits the bench holds
  int queue_credits = 8;
  int fill_credits = 4;

  // Missing reads park in the order they were sent
  int park_order [$];

  always @(posedge core_clk) begin
    int index;
    if (!rst && stat_parked_read === 1'b1) begin
      if (park_order.size() == 0) fail("park reported with no read waiting to park");
      index = park_order.pop_front();
      if (stat_miss_slot !== read_slot[index]) begin
        fail($sformatf("read %0d parked with slot %0d, sent to slot %0d", index, stat_miss_slot, read_slot[index]));
      end
      read_parked[index] = 1;
      parked_count++;
      parks_seen++;
    end
  end

  // Response beats, half 0 then half 1, each giving its credit back
  bit second_half_due = 0;

  always @(posedge core_clk) begin
    rsp_credit <= 1'b0;
    if (!rst && rsp_valid === 1'b1) begin
      int index;
      index = int'(rsp_id);
      rsp_credit <= 1'b1;
      if (index >= READS || !(read_parked[index] || read_hit[index]) || read_answered[index]) begin
        fail($sformatf("response for ID %0d", index));
      end
      if (read_hit[index] && rsp_from_fill !== 1'b0) fail($sformatf("read hit %0d answered with rsp_from_fill", index));
      if (!read_hit[index] && rsp_from_fill !== 1'b1) fail($sformatf("parked read %0d answered without rsp_from_fill", index));
      if (rsp_half !== second_half_due) fail($sformatf("response half %0d out of order", rsp_half));
      if (rsp_data !== read_fill[index][256*rsp_half +: 256]) begin
        fail($sformatf("read %0d half %0d returned %h, expected %h", index, rsp_half, rsp_data,
                       read_fill[index][256*rsp_half +: 256]));
      end
      second_half_due = !second_half_due;
      if (rsp_half) begin
        read_answered[index] = 1;
        if (!read_hit[index]) parked_count--;
        answers_seen++;
      end
    end
  end

  always @(posedge core_clk) begin
    if (!rst && stat_req_free === 1'b1) queue_credits++;
    if (!rst && fill_credit === 1'b1) fill_credits++;
    if (!rst && drain_valid !== 1'b0) fail("drain beat with no drain started");
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic send_read(input int index);
    while (queue_credits == 0) cycles(1);
    @(negedge core_clk);
    queue_credits--;
    if (!read_hit[index]) park_order.push_back(index);
    req_valid = 1'b1;
    req_op = OP_READ;
    req_id = 6'(index);
    req_slot = read_slot[index];
    req_line = read_line[index];
    @(negedge core_clk);
    req_valid = 1'b0;
  endtask

  task automatic send_fill(input int index);
    for (int half = 0; half < 2; half++) begin
      while (fill_credits == 0) cycles(1);
      @(negedge core_clk);
      fill_credits--;
      fill_valid = 1'b1;
      fill_slot = read_slot[index];
      fill_line = read_line[index];
      fill_half = half[0];
      fill_data = read_fill[index][256*half +: 256];
      @(negedge core_clk);
      fill_valid = 1'b0;
    end
  endtask

  // Slots that hold a parked read, as stat_parked must show them
  function automatic logic [3:0] parked_slots();
    logic [3:0] slots;
    slots = '0;
    for (int i = 0; i < READS; i++) begin
      if (read_parked[i] && !read_answered[i]) slots[read_slot[i]] = 1'b1;
    end
    return slots;
  endfunction

  // Status once the bank has had time to settle
  task automatic expect_status(input int capacity, input string label);
    bit full;
    cycles(16);
    full = parked_count == capacity;
    if (stat_parked !== parked_slots()) begin
      fail($sformatf("%s: stat_parked %b, parked reads in slots %b", label, stat_parked, parked_slots()));
    end
    if (stat_park_full !== full) begin
      fail($sformatf("%s: stat_park_full %b with %0d reads parked", label, stat_park_full, parked_count));
    end
  endtask

  // Fill the table with missing reads, then answer them from fills
  task automatic run_parked();
    int capacity;
    int held;
    bit full_seen [FIRST_READS];
    logic [3:0] parked_seen [FIRST_READS];
    capacity = -1;
    held = -1;

    $display("parked: missing reads sent one at a time until one is held");
    for (int i = 0; i < FIRST_READS; i++) begin
      send_read(i);
      cycles(16);
      if (!read_parked[i]) begin
        capacity = parked_count;
        held = i;
        break;
      end
      full_seen[i] = stat_park_full;
      parked_seen[i] = stat_parked;
      if (stat_parked !== parked_slots()) begin
        fail($sformatf("read %0d parked: stat_parked %b, parked reads in slots %b", i, stat_parked, parked_slots()));
      end
      $display("  read %0d parked in slot %0d, stat_parked %b, stat_park_full %b", i, read_slot[i], stat_parked,
               stat_park_full);
    end
    if (held < 0) fail($sformatf("all %0d missing reads parked, none was held", FIRST_READS));
    if (capacity < 1) fail("the first missing read was held with the table empty");
    $display("  read %0d held at the queue head with %0d reads parked", held, capacity);

    // The flag rises only with the last entry taken
    for (int i = 0; i < capacity; i++) begin
      if (full_seen[i] !== (i == capacity - 1)) begin
        fail($sformatf("stat_park_full %b with %0d of %0d entries taken", full_seen[i], i + 1, capacity));
      end
    end
    expect_status(capacity, "table full, one read held");

    $display("parked: fills answer the parked reads one line at a time");
    for (int i = 0; i < held; i++) begin
      send_fill(i);
      cycles(16);
      if (!read_answered[i]) fail($sformatf("read %0d not answered after its line was filled", i));
      if (i == 0 && !read_parked[held]) fail("held read not parked once an entry was free");
      expect_status(capacity, $sformatf("line of read %0d filled", i));
    end
    send_fill(held);
    cycles(16);
    if (!read_answered[held]) fail($sformatf("read %0d not answered after its line was filled", held));
    expect_status(capacity, "every read answered");
    if (parks_seen != held + 1 || answers_seen != held + 1) begin
      fail($sformatf("%0d parks and %0d answers for %0d reads", parks_seen, answers_seen, held + 1));
    end
    $display("check ok: stat_parked and stat_park_full followed %0d parked reads, table of %0d entries",
             held + 1, capacity);
    hit_behind_full_table(capacity);
  endtask

  task automatic send_store(input int index);
    while (queue_credits == 0) cycles(1);
    @(negedge core_clk);
    queue_credits--;
    for (int half = 0; half < 2; half++) begin
      req_valid = 1'b1;
      req_op = OP_STORE;
      req_slot = read_slot[index];
      req_line = read_line[index];
      req_half = half[0];
      req_byte_enable = 32'hFFFF_FFFF;
      req_data = read_fill[index][256*half +: 256];
      @(negedge core_clk);
    end
    req_valid = 1'b0;
    req_half = 1'b0;
  endtask

  // A read hit that finds the bank idle in the cycle after the table's last
  // entry was taken waits for a fill to free an entry, and is then answered
  // from the line as stored
  task automatic hit_behind_full_table(input int capacity);
    int hit;
    int first;
    int answers_before;
    int parks_target;
    first = FIRST_READS;
    hit = FIRST_READS + capacity;
    if (hit >= READS) fail($sformatf("table of %0d entries, the bench keeps %0d reads", capacity, READS - FIRST_READS));
    $display("parked: a read hit arriving in the cycle after the table's last entry was taken");

    // Lines 5k+1 were never filled above, so these reads miss
    for (int i = first; i <= hit; i++) begin
      read_slot[i] = 2'(i % 4);
      read_line[i] = 6'(5 * (i - first) + 1);
    end
    read_line[hit] = 6'd50;
    read_hit[hit] = 1;
    send_store(hit);
    cycles(16);

    // Send the missing reads back to back and the hit as the last one parks
    parks_target = parks_seen + capacity;
    for (int i = first; i < hit; i++) begin
      send_read(i);
    end
    while (!(stat_parked_read === 1'b1 && parks_seen + 1 == parks_target)) begin
      @(negedge core_clk);
      if (parks_seen >= parks_target) fail("missed the last park of the table");
    end
    queue_credits--;
    req_valid = 1'b1;
    req_op = OP_READ;
    req_id = 6'(hit);
    req_slot = read_slot[hit];
    req_line = read_line[hit];
    answers_before = answers_seen;
    @(negedge core_clk);
    req_valid = 1'b0;
    cycles(16);
    expect_status(capacity, "table full, read hit sent");

    // A fill frees an entry, and the read is answered from the stored line by then
    send_fill(first);
    cycles(16);
    if (!read_answered[first]) fail($sformatf("read %0d not answered after its line was filled", first));
    if (!read_answered[hit]) fail("read hit not answered once a fill had freed a parked-read entry");
    for (int i = first + 1; i < hit; i++) begin
      send_fill(i);
      cycles(16);
      if (!read_answered[i]) fail($sformatf("read %0d not answered after its line was filled", i));
    end
    expect_status(capacity, "every read answered");
    if (answers_seen - answers_before != capacity + 1) begin
      fail($sformatf("%0d answers for %0d parked reads and a hit", answers_seen - answers_before, capacity));
    end
    $display("check ok: the read hit sent as the table filled returned the stored line");
  endtask

  always #(core_period / 2.0) core_clk = ~core_clk;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "parked";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.7407;
    $display("run %s: core %0.4f ns", test_name, core_period);
    for (int i = 0; i < READS; i++) begin
      read_slot[i] = 2'((i + 1 + i / 4) % 4);
      read_line[i] = 6'(5 * i + 3);
      for (int w = 0; w < 16; w++) read_fill[i][32*w +: 32] = $urandom();
      read_parked[i] = 0;
      read_hit[i] = 0;
      read_answered[i] = 0;
    end

    // Watchdog
    fork
      begin
        #20000.0;
        fail("watchdog: run not finished after 20 us");
      end
    join_none

    // Synchronous reset, then the mask clear
    rst = 1'b1;
    cycles(4);
    rst = 1'b0;
    while (stat_clear_done !== 1'b1) cycles(1);
    if (stat_parked !== 4'd0 || stat_park_full !== 1'b0) fail("parked-read status not clear after reset");

    case (test_name)
      "parked": run_parked();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule

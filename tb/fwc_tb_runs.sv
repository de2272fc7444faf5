// Testbench runs

`timescale 1ns/1ps

module fwc_tb_runs;
  import fwc_tb_pkg::*;

  logic [63:0] random_state = '0;
  int next_tag = 0;
  logic [27:0] page_base = '0;
  int next_page = 0;

  // Background traffic
  bit traffic_on = 0;
  int traffic_pages = 0;
  logic [27:0] traffic_base = '0;
  int traffic_store_percent = 0;
  int traffic_config_percent = 0;
  int traffic_queue = 0;

  function automatic void fail(input string message);
    fwc_tb.fail(message);
  endfunction

  function automatic void seed_streams(input int seed, input string name);
    random_state = mix64(64'(seed) ^ 64'hF1A5_4000_0000_0000);
    foreach (name[i]) random_state = mix64(random_state ^ 64'(name[i]));
    fwc_tb.host.random_state = mix64(random_state ^ 64'h1);
    fwc_tb.flash.random_state = mix64(random_state ^ 64'h2);
    page_base = 28'(random_state) & 28'h0FF_F000;
    next_page = 0;
    next_tag = 0;
  endfunction

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return mix64(random_state);
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic logic [511:0] random_line();
    return {random64(), random64(), random64(), random64(), random64(), random64(), random64(), random64()};
  endfunction

  function automatic logic [39:0] address_of(input logic [27:0] page, input int line);
    return {page, 6'(line), 6'h0};
  endfunction

  function automatic logic [27:0] new_page();
    next_page++;
    return page_base + 28'(next_page * 37);
  endfunction

  function automatic int new_tag();
    next_tag++;
    return next_tag;
  endfunction

  // Line of link words that a receiver must not take for IDLE or MARKER inside a flit
  function automatic logic [511:0] link_word_line(input int pattern);
    logic [511:0] line;
    for (int w = 0; w < 8; w++) begin
      case (pattern % 4)
        0: line[64*w +: 64] = MARKER_WORD;
        1: line[64*w +: 64] = IDLE_WORD;
        2: line[64*w +: 64] = (w % 2 == 0) ? MARKER_WORD : IDLE_WORD;
        default: line[64*w +: 64] = (w == pattern % 8) ? MARKER_WORD : random64();
      endcase
    end
    return line;
  endfunction

  // Waiting

  task automatic wait_until_quiet(input real limit_ns);
    real start;
    start = $realtime;
    while (!fwc_tb.host.quiet()) begin
      #10.0;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("link not quiet after %0.0f ns: %0d queued, %0d live, flits %0d to %0d unacknowledged",
                       limit_ns, fwc_tb.host.requests.size(), fwc_tb.host.live_count, fwc_tb.host.oldest_seq,
                       fwc_tb.host.next_seq));
      end
    end
  endtask

  task automatic wait_quiet();
    wait_until_quiet(30000.0);
  endtask

  // Quiet, and the host's acknowledge has reached the block in a flit of its own
  task automatic wait_settled();
    wait_quiet();
    while (fwc_tb.host.ack_sent != fwc_tb.host.ack_value() || fwc_tb.host.current_beat != 0) #5.0;
    #100.0;
    wait_quiet();
  endtask

  task automatic wait_tag(input int tag);
    real start;
    start = $realtime;
    while (!fwc_tb.host.tag_value.exists(tag)) begin
      #5.0;
      if ($realtime - start > 30000.0) fail($sformatf("no response for tag %0d", tag));
    end
  endtask

  task automatic read_register(input int number, output logic [63:0] value);
    int tag;
    tag = new_tag();
    fwc_tb.host.config_read(number, tag);
    wait_tag(tag);
    value = fwc_tb.host.tag_value[tag];
  endtask

  task automatic expect_register(input int number, input logic [63:0] value, input logic [63:0] mask);
    int tag;
    tag = new_tag();
    fwc_tb.host.config_read_expect(number, tag, value, mask);
    wait_tag(tag);
  endtask

  task automatic wait_link_up(input real limit_ns);
    real start;
    start = $realtime;
    while (!fwc_tb.host.link_up || fwc_tb.host.restart_ack_pending) begin
      #10.0;
      if ($realtime - start > limit_ns) fail("no RESTART from the block");
    end
  endtask

  // Wait for the limit to come back to 10 ahead of the acknowledge
  task automatic expect_buffers_free(input string label);
    real start;
    start = $realtime;
    while (!fwc_tb.host.quiet() ||
           fwc_tb.host.last_limit != 8'(fwc_tb.host.last_ack + FLIT_BUFFERS)) begin
      #10.0;
      if ($realtime - start > 2000.0) begin
        fail($sformatf("%s: limit %0d stays %0d ahead of acknowledge %0d with no flit held, not %0d", label,
                       fwc_tb.host.last_limit, 8'(fwc_tb.host.last_limit - fwc_tb.host.last_ack),
                       fwc_tb.host.last_ack, FLIT_BUFFERS));
      end
    end
    $display("  limit %0d ahead of acknowledge %0d, every flit buffer free (%s)", FLIT_BUFFERS,
             fwc_tb.host.last_ack, label);
  endtask

  task automatic wait_ns(input real length_ns);
    #(length_ns);
  endtask

  // Flash against the reference, line by line
  task automatic compare_flash(input string label);
    int lines_compared;
    logic [511:0] expected;
    lines_compared = 0;
    foreach (fwc_tb.reference.lines[line]) begin
      expected = fwc_tb.reference.lines[line];
      if (fwc_tb.flash.line_value(line) !== expected) begin
        fail($sformatf("%s: flash line %h holds %h, expected %h", label, line, fwc_tb.flash.line_value(line),
                       expected));
      end
      lines_compared++;
    end
    foreach (fwc_tb.flash.memory[line]) begin
      if (!fwc_tb.reference.lines.exists(line) && fwc_tb.flash.memory[line] !== flash_initial_line(line)) begin
        fail($sformatf("%s: flash line %h written with data that no store made", label, line));
      end
    end
    $display("  flash matches the reference on %0d lines (%s)", lines_compared, label);
  endtask

  // Drain every page, then the flash must hold the window
  task automatic flush_and_compare(input string label);
    logic [63:0] value;
    wait_quiet();
    fwc_tb.host.config_write(REGISTER_FLUSH, 64'h1);
    do begin
      read_register(REGISTER_FLUSH, value);
    end while (value[0]);
    wait_settled();
    expect_register(REGISTER_STATUS, {41'h0, 7'd0, 3'h0, 5'(OPEN_PAGES), 3'h0, 5'd0}, 64'hFFFF_FFFF_FFFF_FFFF);
    expect_buffers_free(label);
    compare_flash(label);
  endtask

  // Random requests over more pages than the block keeps open
  task automatic add_random_request();
    logic [27:0] page;
    int line;
    int choice;
    logic [63:0] enables;
    page = traffic_base + 28'(random_below(traffic_pages) * 5);
    line = random_below(64);
    choice = random_below(100);
    if (choice < traffic_config_percent) begin
      if (random_below(2) == 0) begin
        fwc_tb.host.config_write(REGISTER_SCRATCH, random64());
      end else begin
        fwc_tb.host.config_read(random_below(2) == 0 ? REGISTER_SCRATCH : REGISTER_ID, -1);
      end
    end else if (choice < traffic_config_percent + traffic_store_percent) begin
      case (random_below(5))
        0: enables = 64'hFFFF_FFFF_FFFF_FFFF;
        1: enables = 64'hFF << (8 * random_below(8));
        2: enables = random64();
        default: enables = random64() | random64();
      endcase
      fwc_tb.host.store(address_of(page, line), enables,
                        random_below(8) == 0 ? link_word_line(random_below(8)) : random_line());
    end else begin
      fwc_tb.host.read(address_of(page, line), -1);
    end
    if (random_below(16) == 0) fwc_tb.host.flit_break();
    if (random_below(16) == 0) fwc_tb.host.empty_slot();
  endtask

  initial begin
    traffic_on = 0;
    forever begin
      if (traffic_on && fwc_tb.host.requests.size() < traffic_queue) begin
        add_random_request();
      end else begin
        #2.0;
      end
    end
  end

  task automatic traffic(input int pages, input int store_percent, input int config_percent);
    traffic_base = new_page();
    next_page += pages * 5;
    traffic_pages = pages;
    traffic_store_percent = store_percent;
    traffic_config_percent = config_percent;
    traffic_queue = 24;
    traffic_on = 1;
  endtask

  task automatic traffic_stop();
    traffic_on = 0;
  endtask

  // Resets

  task automatic pulse_resets(input bit core, input bit tx, input logic [3:0] lanes, input real length_ns);
    fwc_tb.drive_resets(!core, !tx, ~lanes);
    #(length_ns);
    fwc_tb.drive_resets(1'b1, 1'b1, 4'hF);
  endtask

  task automatic wait_mid_host_flit();
    while (fwc_tb.host.current_beat < 2 || fwc_tb.host.current_beat > 5) #0.25;
  endtask

  task automatic wait_mid_block_flit(input real limit_ns);
    real start;
    start = $realtime;
    while (fwc_tb.host.receive_beat < 2 || fwc_tb.host.receive_beat > 5) begin
      #0.25;
      if ($realtime - start > limit_ns) fail("no block flit to cut");
    end
  endtask

  // Flit timing at the ports

  // Core edge at which a host flit's last beat leaves alignment: the fifth
  // after the write of its last word, as the interface specification gives
  // for a lane reset and a flit in flight. An edge in the same picosecond
  // as the write samples the old value, so it does not count.
  localparam real SAME_EDGE_NS = 0.002;

  function automatic real deskew_edge(input longint first_beat);
    return core_edge_after(fwc_tb.host.flit_written(first_beat) + SAME_EDGE_NS) + 4 * fwc_tb.core_period;
  endfunction

  function automatic longint core_edge_number(input real edge_time);
    return longint'(edge_time / fwc_tb.core_period - 0.5);
  endfunction

  function automatic real tx_edge_after(input real moment);
    real edge_time;
    edge_time = fwc_tb.tx_phase + ($floor((moment - fwc_tb.tx_phase) / fwc_tb.tx_period - 0.5) + 1.5) * fwc_tb.tx_period;
    if (edge_time <= moment) edge_time += fwc_tb.tx_period;
    return edge_time;
  endfunction

  // Start the queued flit at a chosen beat, with new DATA flits held before
  // and after it
  task automatic start_flit_at(input longint beat);
    if (fwc_tb.host.beat_choice_time(beat - 1) <= $realtime) fail($sformatf("beat %0d planned too late", beat));
    #(fwc_tb.host.beat_choice_time(beat - 1) - $realtime + 0.01);
    fwc_tb.host.hold_new_data = 0;
    #(fwc_tb.host.beat_choice_time(beat) - $realtime + 0.01);
    fwc_tb.host.hold_new_data = 1;
    if (fwc_tb.host.data_flit_beats.size() == 0 || fwc_tb.host.data_flit_beats[$] != beat) begin
      fail($sformatf("flit planned at beat %0d did not start there", beat));
    end
  endtask

  // Run set-up ahead of the first reset release
  task automatic configure();

    // An acknowledge takes effect as its flit is checked, at most two core
    // cycles after the flit's last beat leaves alignment, the fifth core_clk
    // edge after the write of its last word. A replay committed just before
    // may wait behind what the lane FIFOs hold, and is built with a read of
    // the response RAM for every response it carries before it crosses to
    // tx_clk. Five flit times cover both.
    fwc_tb.host.ack_cover_ns = 7 * fwc_tb.core_period + 40 * fwc_tb.tx_period;
    case (fwc_tb.test_name)
      "link": begin
        if (fwc_tb.ppm > 0.0) fwc_tb.host.set_skew(4, 0, 2, 1);
        else fwc_tb.host.set_skew(1, 3, 0, 4);
      end
      "workload": begin
        fwc_tb.host.set_skew(1, 0, 2, 1);
        fwc_tb.flash.cmd_ready_percent = 90;
        fwc_tb.flash.wr_ready_percent = 95;
        fwc_tb.flash.rd_valid_percent = 95;
      end
      default: fwc_tb.host.set_skew(random_below(5), random_below(5), random_below(5), random_below(5));
    endcase
  endtask

  // Release resets and wait for the restart handshake
  task automatic bring_up();
    configure();

    // Judge the ports once reset has had a few clock edges to act
    #5.0;
    fwc_tb.checks_on = 1;
    fwc_tb.flash.check_enable = 1;
    fwc_tb.host.check_enable = 1;
    #(26.0 + random_below(10));
    fwc_tb.drive_resets(1'b0, 1'b0, 4'hF);
    #(random_below(3));
    fwc_tb.drive_resets(1'b0, 1'b1, 4'hF);
    #(random_below(3));
    fwc_tb.drive_resets(1'b1, 1'b1, 4'hF);
    wait_link_up(5000.0);
    wait_quiet();
    $display("link up at %0.1f ns", $realtime);
  endtask

  task automatic run_test();
    case (fwc_tb.test_name)
      "workload": run_workload();
      "reads": run_reads();
      "latency": run_latency();
      "drains": run_drains();
      "config": run_config();
      "crc_errors": run_crc_errors();
      "link": run_link();
      "resets": run_resets();
      "reset_min": run_reset_min();
      "replay": run_replay();
      "credit": run_credit();
      default: fail($sformatf("unknown test %s", fwc_tb.test_name));
    endcase
  endtask

  // Sustained workload

  bit workload_on = 0;

  // Three full-line stores a flit, and every eighth flit two stores and five reads of lines just written
  task automatic workload_source(input int page_stores);
    logic [27:0] page;
    int line;
    int flit;
    int stores;
    page = new_page();
    line = 0;
    flit = 0;
    stores = 0;
    while (workload_on) begin
      if (fwc_tb.host.requests.size() > 45) begin
        #2.0;
        continue;
      end
      for (int i = 0; i < ((flit % 8 == 7) ? 2 : 3); i++) begin
        fwc_tb.host.store(address_of(page, line), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
        line = (line + 1) % 64;
        stores++;
        if (stores == page_stores) begin
          page = new_page();
          line = 0;
          stores = 0;
        end
      end
      if (flit % 8 == 7) begin
        for (int i = 0; i < 5; i++) begin
          if (stores > i) fwc_tb.host.read(address_of(page, (line + 63 - i) % 64), -1);
        end
      end
      flit++;
    end
  endtask

  task automatic run_workload();
    longint window_start;
    longint window_end;
    int window_flits;
    int flits;
    int pages_before;
    int utilization;
    int page_stores;
    window_flits = 1000;
    if (!$value$plusargs("page_stores=%d", page_stores)) page_stores = 64;
    $display("workload: full-line stores at the link rate, %0d to a page, with reads of lines just written", page_stores);
    pages_before = fwc_tb.flash.drains_done;
    workload_on = 1;
    fork
      workload_source(page_stores);
    join_none

    // Measure from a flit start after the slots have turned over
    while (fwc_tb.host.beats_made < 4000) #10.0;
    window_start = fwc_tb.host.data_flit_beats[$];
    window_end = window_start + 8 * window_flits;
    $display("workload: window from beat %0d to %0d", window_start, window_end);
    while (fwc_tb.host.beats_made < window_end) #10.0;
    flits = 0;
    foreach (fwc_tb.host.data_flit_beats[i]) begin
      if (fwc_tb.host.data_flit_beats[i] >= window_start && fwc_tb.host.data_flit_beats[i] < window_end) flits++;
    end
    workload_on = 0;
    utilization = (100 * flits) / window_flits;
    $display("workload: %0d DATA flits in %0d flit slots, %0d pages drained", flits, window_flits,
             fwc_tb.flash.drains_done - pages_before);
    $display("workload: during drains the block offered a beat in %0d%% of cycles, the back end took %0d%% of those",
             100 * (fwc_tb.flash.drain_beat_cycles + fwc_tb.flash.drain_wait_cycles) /
             (fwc_tb.flash.drain_beat_cycles + fwc_tb.flash.drain_wait_cycles + fwc_tb.flash.drain_idle_cycles),
             100 * fwc_tb.flash.drain_beat_cycles / (fwc_tb.flash.drain_beat_cycles + fwc_tb.flash.drain_wait_cycles));
    $display("FIGURE link_utilization_pct %0d", utilization);
    wait_quiet();
    flush_and_compare("workload");
    if (utilization < 100) fail($sformatf("link utilization %0d%%, the block must take flits at the full link rate",
                                          utilization));
    $display("check R5 ok: full link rate with pages opened and drained in the background");
  endtask

  // Reads

  // Read-hit deadline at the host's pins. The response's first beat is
  // written into the lane FIFOs within 11 core cycles of the flit's last
  // beat leaving alignment (interface specification, Reads). The packer
  // writes beats 1 to 6 in the next six cycles and the last beat two cycles
  // after beat 6, once its CRC is registered (fwc_tx_packer.sv:483-493 and
  // :544-545), so the last beat follows the first by 8 core cycles. Its
  // Gray write pointer is sampled at the first tx_clk edge after the write
  // and passes two synchronizer stages and the binary register
  // (fwc_tx_fifo.sv:41-48, :90-105), the lanes see a whole flit
  // (fwc_lane_tx.sv:96) and register that at the fourth edge
  // (fwc_lane_tx.sv:112-118), and the first beat leaves on tx_data at the
  // fifth (fwc_lane_tx.sv:110, :131-134, :145-148).
  localparam int READ_HIT_CYCLES = 11;
  localparam int REST_OF_FLIT_CYCLES = 8;
  localparam int CROSSING_TX_EDGES = 5;

  real worst_read_cycles = 0.0;
  real worst_read_bound = 0.0;
  int worst_read_low = 0;
  int worst_read_high = 0;

  function automatic real read_hit_deadline(input int tag);
    real written;
    written = deskew_edge(fwc_tb.host.tag_beat[tag]) + (READ_HIT_CYCLES + REST_OF_FLIT_CYCLES) * fwc_tb.core_period;
    return tx_edge_after(written + SAME_EDGE_NS) + (CROSSING_TX_EDGES - 1) * fwc_tb.tx_period;
  endfunction

  // Judge a read hit against its deadline, and keep the worst in core cycles
  // from the edge at which its flit left alignment
  task automatic check_read_hit(input int tag, input string label);
    real left;
    real arrival;
    real deadline;
    real cycles;
    int low;
    int high;
    left = deskew_edge(fwc_tb.host.tag_beat[tag]);
    arrival = fwc_tb.host.tag_arrival[tag];
    deadline = read_hit_deadline(tag);
    cycles = (arrival - left) / fwc_tb.core_period;

    // Core cycle of the first beat's write, from the crossing read backwards
    low = int'($ceil((arrival - CROSSING_TX_EDGES * fwc_tb.tx_period - left) / fwc_tb.core_period)) - REST_OF_FLIT_CYCLES;
    high = int'($ceil((arrival - (CROSSING_TX_EDGES - 1) * fwc_tb.tx_period - left) / fwc_tb.core_period)) - 1 -
           REST_OF_FLIT_CYCLES;
    $display("  %s: first beat %0.2f core cycles after its flit left alignment, deadline %0.2f, in the lane FIFOs at cycle %0d to %0d",
             label, cycles, (deadline - left) / fwc_tb.core_period, low, high);
    if (cycles > worst_read_cycles) begin
      worst_read_cycles = cycles;
      worst_read_bound = (deadline - left) / fwc_tb.core_period;
      worst_read_low = low;
      worst_read_high = high;
    end
    if (arrival > deadline + 0.001) begin
      fail($sformatf("read-hit latency: %s reached tx_data %0.2f ns after its flit left alignment, deadline %0.2f ns",
                     label, arrival - left, deadline - left));
    end
  endtask

  localparam int D4_STEPS = 60;
  localparam real D4_LEAD_NS = 34.0;

  task automatic run_latency();
    int tag;
    logic [27:0] page;
    int controls;
    int adjacent;
    real previous;
    real spacing;
    real released;
    real control_seen;
    page = new_page();
    $display("latency: uncontended read hits, alone and behind flits that leave credit pending");
    fwc_tb.host.store(address_of(page, 1), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
    for (int i = 0; i < 4; i++) begin
      fwc_tb.host.store(address_of(page, 2 + i), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
    end
    for (int variant = 0; variant < 4; variant++) begin
      wait_quiet();
      #300.0;
      tag = new_tag();
      fwc_tb.host.flit_break();
      case (variant)
        0: ;
        1: begin
          fwc_tb.host.store(address_of(page, 2), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
          fwc_tb.host.flit_break();
        end
        2: begin
          fwc_tb.host.config_write(REGISTER_SCRATCH, random64());
          fwc_tb.host.flit_break();
          fwc_tb.host.store(address_of(page, 3), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
          fwc_tb.host.flit_break();
        end
        default: begin
          fwc_tb.host.read(address_of(page, 4), -1);
          fwc_tb.host.flit_break();
        end
      endcase
      fwc_tb.host.read(address_of(page, 1), tag);
      fwc_tb.host.flit_break();
      wait_tag(tag);
      check_read_hit(tag, $sformatf("read hit %0d", variant));
    end
    $display("check R4 ok: an uncontended read hit is not held behind a CONTROL flit");
    $display("check S6 ok: a credit pending when the read arrived did not delay its response");

    // Release a read hit at half-nanosecond steps across the point where the
    // next idle CONTROL flit falls due, measured from the one before
    $display("latency: read hits swept across the cycle in which an idle CONTROL flit falls due (D4)");
    fwc_tb.host.config_write(REGISTER_CONTROL_INTERVAL, 64'd48);
    wait_settled();
    controls = fwc_tb.host.block_control_flits;
    while (fwc_tb.host.block_control_flits < controls + 2) #0.25;
    previous = fwc_tb.host.last_block_flit;
    while (fwc_tb.host.block_control_flits < controls + 3) #0.25;
    spacing = fwc_tb.host.last_block_flit - previous;
    $display("  idle CONTROL flits every %0.2f ns at the host", spacing);
    adjacent = 0;
    for (int step = 0; step < D4_STEPS; step++) begin
      wait_settled();
      fwc_tb.host.hold_new_data = 1;
      tag = new_tag();
      fwc_tb.host.flit_break();
      fwc_tb.host.read(address_of(page, 1), tag);
      fwc_tb.host.flit_break();
      controls = fwc_tb.host.block_control_flits;
      while (fwc_tb.host.block_control_flits == controls) #0.25;
      previous = fwc_tb.host.last_block_flit;
      #(spacing - D4_LEAD_NS + 0.5 * step);
      controls = fwc_tb.host.block_control_flits;
      released = $realtime;
      fwc_tb.host.hold_new_data = 0;
      control_seen = -1.0;
      while (!fwc_tb.host.tag_value.exists(tag)) begin
        if (control_seen < 0.0 && fwc_tb.host.block_control_flits != controls) control_seen = fwc_tb.host.last_block_flit;
        #0.25;
        if ($realtime - released > 2000.0) fail($sformatf("no response for tag %0d", tag));
      end
      if (control_seen >= 0.0) adjacent++;
      $display("  step %2d: read released %0.2f ns after a CONTROL flit, the next CONTROL %0.2f ns after it", step,
               released - previous, control_seen < 0.0 ? -1.0 : control_seen - released);
      check_read_hit(tag, $sformatf("D4 step %0d", step));
    end
    fwc_tb.host.check_control_interval = 0;
    fwc_tb.host.config_write(REGISTER_CONTROL_INTERVAL, 64'd1024);
    wait_settled();
    #200.0;
    fwc_tb.host.check_control_interval = 1;
    $display("  %0d read hits, %0d with a CONTROL flit between release and response", D4_STEPS, adjacent);
    $display("read-hit latency: worst %0.2f core cycles from the flit leaving alignment to tx_data, deadline %0.2f; in the lane FIFOs at cycle %0d to %0d, specification %0d",
             worst_read_cycles, worst_read_bound, worst_read_low, worst_read_high, READ_HIT_CYCLES);
    $display("check D4 ok: no read hit waited behind a CONTROL flit that fell due as it arrived");
    read_mix_rate();
    flush_and_compare("latency");
  endtask

  // Two full-line stores and two read hits in every flit, which keeps within
  // both limits outside the merge path, so the block must take every flit at
  // the link rate
  localparam int MIX_WINDOW_FLITS = 400;

  bit mix_on = 0;

  task automatic read_mix_source();
    logic [27:0] page;
    int line;
    page = new_page();
    line = 0;
    while (mix_on) begin
      if (fwc_tb.host.requests.size() > 45) begin
        #2.0;
        continue;
      end
      for (int i = 0; i < 2; i++) begin
        fwc_tb.host.store(address_of(page, line + i), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
      end
      for (int i = 0; i < 2; i++) fwc_tb.host.read(address_of(page, line + i), -1);
      fwc_tb.host.flit_break();
      line += 2;
      if (line == 64) begin
        page = new_page();
        line = 0;
      end
    end
  endtask

  task automatic read_mix_rate();
    longint window_start;
    longint window_end;
    int flits;
    $display("latency: two stores and two read hits in every flit, at the link rate");
    wait_settled();
    mix_on = 1;
    fork
      read_mix_source();
    join_none
    window_start = fwc_tb.host.beats_made + 800;
    while (fwc_tb.host.beats_made < window_start) #10.0;
    window_start = fwc_tb.host.data_flit_beats[$];
    window_end = window_start + 8 * MIX_WINDOW_FLITS;
    while (fwc_tb.host.beats_made < window_end) #10.0;
    flits = 0;
    foreach (fwc_tb.host.data_flit_beats[i]) begin
      if (fwc_tb.host.data_flit_beats[i] >= window_start && fwc_tb.host.data_flit_beats[i] < window_end) flits++;
    end
    mix_on = 0;
    wait_quiet();
    $display("  %0d DATA flits in %0d flit slots", flits, MIX_WINDOW_FLITS);
    if (flits < MIX_WINDOW_FLITS) begin
      fail($sformatf("stores with read hits: %0d DATA flits in %0d slots, below the link rate", flits,
                     MIX_WINDOW_FLITS));
    end
    $display("check ok: stores with two read hits a flit kept the full link rate");
  endtask

  task automatic run_reads();
    logic [27:0] pages [12];
    int fetches;
    real start;
    int lines [4];
    int commands_before;
    for (int i = 0; i < 12; i++) pages[i] = new_page();
    lines = '{0, 17, 40, 63};

    $display("reads: misses on three new pages");
    for (int p = 0; p < 3; p++) begin
      foreach (lines[i]) fwc_tb.host.read(address_of(pages[p], lines[i]), -1);
    end
    wait_quiet();

    $display("reads: hits on lines stored whole");
    for (int l = 0; l < 8; l++) fwc_tb.host.store(address_of(pages[3], l), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
    for (int l = 0; l < 8; l++) fwc_tb.host.read(address_of(pages[3], l), -1);
    wait_quiet();

    $display("reads: partial stores overlaid on fetched data");
    for (int l = 0; l < 8; l++) fwc_tb.host.store(address_of(pages[4], l), random64(), random_line());
    for (int l = 0; l < 12; l++) fwc_tb.host.read(address_of(pages[4], l), -1);
    wait_quiet();

    $display("reads: read then store to one missing line in one flit");
    fwc_tb.host.flit_break();
    fwc_tb.host.read(address_of(pages[5], 3), -1);
    fwc_tb.host.store(address_of(pages[5], 3), random64(), random_line());
    fwc_tb.host.read(address_of(pages[5], 3), -1);
    fwc_tb.host.store(address_of(pages[5], 3), random64(), random_line());
    fwc_tb.host.flit_break();
    fwc_tb.host.store(address_of(pages[6], 9), 64'h0000_0000_FFFF_0000, random_line());
    fwc_tb.host.flit_break();
    fwc_tb.host.read(address_of(pages[6], 9), -1);
    fwc_tb.host.store(address_of(pages[6], 9), 64'h00FF_FF00_0000_00FF, random_line());
    fwc_tb.host.read(address_of(pages[6], 10), -1);
    fwc_tb.host.store(address_of(pages[6], 10), random64(), random_line());
    fwc_tb.host.flit_break();
    wait_quiet();
    $display("check R3 ok: reads ahead of stores to a missing line returned data without them");

    $display("reads: store and read to a new page in one flit");
    fwc_tb.host.flit_break();
    fwc_tb.host.store(address_of(pages[7], 5), random64(), random_line());
    fwc_tb.host.read(address_of(pages[7], 5), -1);
    fwc_tb.host.read(address_of(pages[7], 6), -1);
    fwc_tb.host.store(address_of(pages[7], 6), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
    fwc_tb.host.read(address_of(pages[7], 6), -1);
    fwc_tb.host.flit_break();
    wait_quiet();
    fetches = fwc_tb.flash.fetch_count(pages[7]);
    if (fetches != 1) fail($sformatf("store and read to one new page gave %0d fetches, not 1", fetches));
    $display("check R6 ok: a store and a read to a new page in one flit shared one slot and one fetch");

    $display("reads: parked-read table filled behind slow fetches");
    fwc_tb.flash.rd_valid_percent = 20;
    for (int l = 0; l < 60; l++) fwc_tb.host.read(address_of(pages[8], l), -1);
    for (int l = 0; l < 10; l++) fwc_tb.host.store(address_of(pages[8], 6 * l), random64(), random_line());
    for (int l = 0; l < 10; l++) fwc_tb.host.read(address_of(pages[8], 6 * l), -1);
    for (int l = 0; l < 20; l++) begin
      fwc_tb.host.read(address_of(pages[9 + l % 2], 3 * l), -1);
      fwc_tb.host.store(address_of(pages[9 + l % 2], 3 * l), random64(), random_line());
    end
    wait_quiet();
    fwc_tb.flash.rd_valid_percent = 80;
    flush_and_compare("reads");

    $display("reads: two fetches in one bank, their beats alternating line by line");
    fwc_tb.flash.rd_valid_percent = 0;
    for (int p = 0; p < 2; p++) begin
      pages[p] = new_page();
      fwc_tb.host.store(address_of(pages[p], 5), random64(), random_line());
      fwc_tb.host.read(address_of(pages[p], 0), -1);
    end
    start = $realtime;
    while (!(fwc_tb.flash.stream_active[0] && fwc_tb.flash.stream_active[1])) begin
      #1.0;
      if ($realtime - start > 5000.0) fail("the two fetches never ran together");
    end
    fwc_tb.flash.schedule = '{1, 0, 0, 1};
    fwc_tb.flash.schedule_step = 0;
    fwc_tb.flash.rd_valid_percent = 100;
    wait_quiet();
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 64; l++) fwc_tb.host.read(address_of(pages[p], l), -1);
    end
    wait_quiet();
    fwc_tb.flash.schedule.delete();
    fwc_tb.flash.rd_valid_percent = 80;
    $display("check ok: the halves of one line from two fetches were kept to their own slots");
    flush_and_compare("alternating fetches");

    // Start a fetch in every slot of the bank, with background drains off so
    // that none of the four pages is taken back while the fetches wait
    $display("reads: four fetches in one bank, low halves of a line from every slot before the high halves");
    fwc_tb.host.config_write(REGISTER_CONTROL, 64'h0);
    fwc_tb.flash.fetch_streams = 4;
    fwc_tb.flash.rd_valid_percent = 0;
    for (int p = 0; p < 4; p++) begin
      pages[p] = new_page();
      fwc_tb.host.store(address_of(pages[p], 5), random64(), random_line());
      fwc_tb.host.read(address_of(pages[p], 0), -1);
    end
    start = $realtime;
    while (!(fwc_tb.flash.stream_active[0] && fwc_tb.flash.stream_active[1] &&
             fwc_tb.flash.stream_active[2] && fwc_tb.flash.stream_active[3])) begin
      #1.0;
      if ($realtime - start > 5000.0) fail("the four fetches never ran together");
    end

    // Send each line as A B C D low halves, then D B A C high halves. The four
    // low halves fill the buffer, so the first goes alone, and A's high half
    // then arrives beside C's waiting low half of the same line.
    fwc_tb.flash.schedule = '{0, 1, 2, 3, 3, 1, 0, 2};
    fwc_tb.flash.schedule_step = 0;
    fwc_tb.flash.rd_valid_percent = 100;
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 64; l++) fwc_tb.host.read(address_of(pages[p], l), -1);
    end
    wait_quiet();
    fwc_tb.flash.schedule.delete();
    fwc_tb.flash.fetch_streams = 2;
    fwc_tb.flash.rd_valid_percent = 80;
    fwc_tb.host.config_write(REGISTER_CONTROL, 64'h1);
    $display("check ok: a high half whose low half went alone was not paired with another slot's low half");
    flush_and_compare("four fetches");

    // With every slot free, four misses on new pages in one flit ask for
    // four fetches at once while the back end takes no command. The flash
    // port holds two commands (fb_cmd and one spare), and must refuse the
    // others until the back end takes them, so that each page is fetched
    // once and every read is answered.
    $display("reads: four misses on new pages while the back end takes no command");
    fwc_tb.flash.cmd_ready_percent = 0;
    commands_before = fwc_tb.flash.commands_taken;
    fwc_tb.host.flit_break();
    for (int p = 0; p < 4; p++) begin
      pages[p] = new_page();
      fwc_tb.host.read(address_of(pages[p], 7 + 9 * p), -1);
    end
    fwc_tb.host.flit_break();
    start = $realtime;
    while (fwc_tb.host.requests.size() > 0 || fwc_tb.host.current_beat != 0) begin
      #1.0;
      if ($realtime - start > 2000.0) fail("the four reads were not sent");
    end
    #300.0;
    if (fwc_tb.flash.commands_taken != commands_before) fail("the back end took a command while it refused them");
    fwc_tb.flash.cmd_ready_percent = 100;
    start = $realtime;
    for (int p = 0; p < 4; p++) begin
      while (fwc_tb.flash.fetch_count(pages[p]) == 0) begin
        #1.0;
        if ($realtime - start > 2000.0) begin
          fail($sformatf("page %h, the read miss %0d of 4, was never fetched: its command was lost while the back end held the command port",
                         pages[p], p + 1));
        end
      end
    end
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      fetches = fwc_tb.flash.fetch_count(pages[p]);
      if (fetches != 1) fail($sformatf("page %h fetched %0d times, not once", pages[p], fetches));
    end
    fwc_tb.flash.cmd_ready_percent = 80;
    $display("check ok: four fetches offered with the back end holding the command port were each taken once");
    flush_and_compare("held commands");
  endtask

  // Drains

  task automatic run_drains();
    logic [27:0] pages [16];
    logic [27:0] victim;
    int drains_before;
    real start;

    $display("drains: sixteen fetched pages drained by FLUSH");
    for (int p = 0; p < 16; p++) begin
      pages[p] = new_page();
      fwc_tb.host.read(address_of(pages[p], random_below(64)), -1);
    end
    wait_quiet();
    flush_and_compare("fetched pages");

    $display("drains: every slot reused for a few stored bytes and a read");
    for (int p = 0; p < 16; p++) begin
      pages[p] = new_page();
      fwc_tb.host.store(address_of(pages[p], 0), 64'hFF << (8 * random_below(8)), random_line());
      fwc_tb.host.read(address_of(pages[p], 0), -1);
    end
    wait_quiet();
    $display("check R1 ok: reused slots held no byte-valid bits of their last page");
    flush_and_compare("reused slots");

    $display("drains: stores to victim pages while they drain");
    fwc_tb.flash.wr_ready_percent = 15;
    for (int p = 0; p < 16; p++) begin
      pages[p] = new_page();
      for (int l = 0; l < 4; l++) fwc_tb.host.store(address_of(pages[p], 4 * l), random64(), random_line());
    end
    for (int victims = 0; victims < 3; victims++) begin
      drains_before = fwc_tb.flash.drain_commands;
      start = $realtime;
      while (fwc_tb.flash.drain_commands == drains_before) begin
        #1.0;
        if ($realtime - start > 20000.0) fail("no background drain started");
      end
      victim = fwc_tb.flash.last_drain_page;
      for (int l = 0; l < 4; l++) begin
        fwc_tb.host.store(address_of(victim, 4 * l + random_below(2)), random64(), random_line());
        fwc_tb.host.read(address_of(victim, 4 * l), -1);
      end
      fwc_tb.host.store(address_of(new_page(), 0), random64(), random_line());
    end
    wait_quiet();
    fwc_tb.flash.wr_ready_percent = 85;
    flush_and_compare("victim stores");
    $display("check R2 ok: stores to a page during its drain were kept and read back");

    $display("drains: pages drained as soon as their fetch ends, the last fill line still in the bank (M2)");
    fwc_tb.host.config_write(REGISTER_CONTROL, 64'(OPEN_PAGES));
    fwc_tb.flash.rd_valid_percent = 100;
    fwc_tb.flash.wr_ready_percent = 100;
    wait_quiet();
    for (int round = 0; round < 4; round++) begin
      drains_before = fwc_tb.flash.drain_commands;
      victim = new_page();
      fwc_tb.host.read(address_of(victim, round == 0 ? 0 : 63), -1);
      start = $realtime;
      while (!(fwc_tb.flash.drain_commands > drains_before && fwc_tb.flash.last_drain_page == victim)) begin
        #0.25;
        if ($realtime - start > 5000.0) fail("no drain after the fetch of a page kept free");
      end

      // Open a new page, most likely in the slot just drained
      pages[round] = new_page();
      fwc_tb.host.store(address_of(pages[round], 63), 64'h00FF_0000_0000_FF00, random_line());
      fwc_tb.host.read(address_of(pages[round], 63), -1);
      wait_quiet();
    end
    fwc_tb.host.config_write(REGISTER_CONTROL, 64'h1);
    fwc_tb.flash.rd_valid_percent = 80;
    fwc_tb.flash.wr_ready_percent = 85;
    flush_and_compare("drain at the end of a fetch");
    $display("check M2 ok: drains right after a fetch carried every fill line, and the next page read back");

    $display("drains: FLUSH with stores to new pages behind it");
    for (int p = 0; p < 6; p++) fwc_tb.host.store(address_of(new_page(), random_below(64)), random64(), random_line());
    fwc_tb.host.config_write(REGISTER_FLUSH, 64'h1);
    for (int p = 0; p < AFTER_FLUSH_PAGES; p++) fwc_tb.host.store(address_of(new_page(), random_below(64)), random64(), random_line());
    begin
      logic [63:0] value;
      do begin
        read_register(REGISTER_FLUSH, value);
      end while (value[0]);
    end
    expect_register(REGISTER_STATUS, 64'(AFTER_FLUSH_PAGES), 64'h1F);
    flush_and_compare("flush then stores");
  endtask

  // Configuration

  task automatic run_config();
    logic [63:0] value;
    int flits_before;
    int tag;
    real data_arrival;
    real replay_arrival;
    int go_back_before;
    int missing [8];
    int live;
    int drains_before;
    int polls;
    real start;

    $display("config: reset value of every register");
    for (int r = 0; r <= REGISTER_SCRATCH; r++) begin
      case (r)
        REGISTER_STATUS: fwc_tb.host.config_read_expect(r, -1, {41'h0, 7'd0, 3'h0, 5'(OPEN_PAGES), 3'h0, 5'd0},
                                                        64'hFFFF_FFFF_FFFF_FFFF);
        REGISTER_RX_ERRORS, REGISTER_TX_REPLAYS, REGISTER_FLUSH:
          fwc_tb.host.config_read_expect(r, -1, 64'h0, 64'hFFFF_FFFF_FFFF_FFFF);
        default: fwc_tb.host.config_read(r, -1);
      endcase
    end
    wait_quiet();

    $display("config: missing registers");
    missing = '{9, 10, 15, 16, 64, 128, 200, 255};
    foreach (missing[i]) fwc_tb.host.config_read(missing[i], -1);
    wait_quiet();

    $display("config: writes, read-only and missing registers");
    fwc_tb.host.config_write(REGISTER_SCRATCH, random64());
    fwc_tb.host.config_read(REGISTER_SCRATCH, -1);
    fwc_tb.host.config_write(REGISTER_SCRATCH, random64());
    fwc_tb.host.config_read(REGISTER_SCRATCH, -1);
    fwc_tb.host.config_write(REGISTER_CONTROL, 64'hFFFF_FFFF_FFFF_FFF3);
    fwc_tb.host.config_write(REGISTER_REPLAY_TIMEOUT, 64'hABCD_0000_0000_1234);
    fwc_tb.host.config_write(REGISTER_CONTROL_INTERVAL, 64'h0000_0001_0000_0800);
    for (int r = 0; r <= REGISTER_SCRATCH; r++) fwc_tb.host.config_read(r, -1);
    fwc_tb.host.config_write(REGISTER_ID, random64());
    fwc_tb.host.config_write(REGISTER_STATUS, random64());
    fwc_tb.host.config_write(REGISTER_RX_ERRORS, random64());
    fwc_tb.host.config_write(REGISTER_TX_REPLAYS, random64());
    fwc_tb.host.config_write(REGISTER_FLUSH, 64'hFFFF_FFFF_FFFF_FFFE);
    foreach (missing[i]) fwc_tb.host.config_write(missing[i], random64());
    fwc_tb.host.config_read_expect(REGISTER_RX_ERRORS, -1, 64'h0, 64'hFFFF_FFFF_FFFF_FFFF);
    fwc_tb.host.config_read_expect(REGISTER_TX_REPLAYS, -1, 64'h0, 64'hFFFF_FFFF_FFFF_FFFF);
    fwc_tb.host.config_read_expect(REGISTER_FLUSH, -1, 64'h0, 64'hFFFF_FFFF_FFFF_FFFF);
    for (int r = 0; r <= REGISTER_SCRATCH; r++) fwc_tb.host.config_read(r, -1);
    foreach (missing[i]) fwc_tb.host.config_read(missing[i], -1);
    fwc_tb.host.flit_break();
    fwc_tb.host.config_read(REGISTER_SCRATCH, -1);
    fwc_tb.host.config_write(REGISTER_SCRATCH, random64());
    fwc_tb.host.config_read(REGISTER_SCRATCH, -1);
    fwc_tb.host.store(address_of(new_page(), 0), random64(), random_line());
    fwc_tb.host.config_write(REGISTER_SCRATCH, random64());
    fwc_tb.host.config_read(REGISTER_SCRATCH, -1);
    fwc_tb.host.config_write(REGISTER_CONTROL, 64'h1);
    fwc_tb.host.config_write(REGISTER_REPLAY_TIMEOUT, 64'd2048);
    fwc_tb.host.config_write(REGISTER_CONTROL_INTERVAL, 64'd1024);
    wait_quiet();

    $display("config: STATUS counts of open and free slots");
    fwc_tb.host.config_write(REGISTER_CONTROL, 64'h0);
    flush_and_compare("status start");
    for (int p = 0; p < 3; p++) fwc_tb.host.store(address_of(new_page(), p), random64(), random_line());
    wait_settled();
    expect_register(REGISTER_STATUS, {41'h0, 7'd0, 3'h0, 5'(OPEN_PAGES - 3), 3'h0, 5'd3}, 64'hFFFF_FFFF_FFFF_FFFF);

    // A configuration access needs no slot, so it passes with every slot open
    for (int p = 3; p < OPEN_PAGES; p++) fwc_tb.host.store(address_of(new_page(), p), random64(), random_line());
    wait_settled();
    expect_register(REGISTER_STATUS, {41'h0, 7'd0, 3'h0, 5'd0, 3'h0, 5'(OPEN_PAGES)}, 64'hFFFF_FFFF_FFFF_FFFF);
    $display("  all %0d slots open with FREE_TARGET 0, and STATUS still answered", OPEN_PAGES);
    drains_before = fwc_tb.flash.drain_commands;
    fwc_tb.host.config_write(REGISTER_CONTROL, 64'h2);
    for (int p = 0; p < 12; p++) fwc_tb.host.store(address_of(new_page(), p), random64(), random_line());
    wait_settled();

    // Poll until the background drains have left two slots free. A slot
    // being drained is neither open nor free, and drains run one at a time.
    start = $realtime;
    polls = 0;
    do begin
      read_register(REGISTER_STATUS, value);
      polls++;
      if (value[12:8] > 5'd2 || value[4:0] + value[12:8] > 5'(OPEN_PAGES) ||
          value[4:0] + value[12:8] < 5'(OPEN_PAGES - 1) || value[22:16] != 7'd0 || value[63:23] != 0 ||
          value[15:13] != 0 || value[7:5] != 0) begin
        fail($sformatf("STATUS %h with FREE_TARGET 2", value));
      end
      if ($realtime - start > 10000.0) fail($sformatf("STATUS %h: two slots not free 10 us after the stores", value));
    end while (value[12:8] != 5'd2 || value[4:0] != 5'(OPEN_PAGES - 2));
    $display("  FREE_TARGET 2 with %0d pages opened: %0d open, %0d free after %0d reads of STATUS", OPEN_PAGES + 12,
             value[4:0], value[12:8], polls);

    // No drain beyond the target
    #500.0;
    expect_register(REGISTER_STATUS, {41'h0, 7'd0, 3'h0, 5'd2, 3'h0, 5'(OPEN_PAGES - 2)}, 64'hFFFF_FFFF_FFFF_FFFF);
    if (fwc_tb.flash.drain_commands - drains_before != 14) begin
      fail($sformatf("%0d drains for %0d pages opened with two slots kept free, not 14",
                     fwc_tb.flash.drain_commands - drains_before, OPEN_PAGES + 12));
    end
    fwc_tb.host.config_write(REGISTER_CONTROL, 64'h1);
    flush_and_compare("status end");

    $display("config: CONTROL_INTERVAL sets the spacing of idle CONTROL flits");
    fwc_tb.host.config_write(REGISTER_CONTROL_INTERVAL, 64'd150);
    wait_quiet();
    flits_before = fwc_tb.host.block_control_flits;
    #1500.0;
    if (fwc_tb.host.block_control_flits - flits_before < 8) begin
      fail($sformatf("%0d CONTROL flits in 1500 ns with an interval of 150 cycles",
                     fwc_tb.host.block_control_flits - flits_before));
    end
    fwc_tb.host.config_write(REGISTER_CONTROL_INTERVAL, 64'd1024);
    wait_quiet();

    $display("config: unacknowledged DATA flits, at most eight");
    fwc_tb.host.config_write(REGISTER_REPLAY_TIMEOUT, 64'd6000);
    wait_quiet();
    fwc_tb.host.frozen_ack = fwc_tb.host.expected_seq;
    fwc_tb.host.freeze_ack = 1;
    flits_before = fwc_tb.host.block_data_flits;
    for (int i = 0; i < 3; i++) begin
      tag = new_tag();
      fwc_tb.host.config_read(REGISTER_SCRATCH, tag);
      fwc_tb.host.flit_break();
      wait_tag(tag);
    end
    expect_register(REGISTER_STATUS, {41'h0, 7'd3, 16'h0}, {41'h0, 7'h7F, 16'h0});
    for (int i = 0; i < 6; i++) begin
      fwc_tb.host.config_read(REGISTER_ID, -1);
      fwc_tb.host.flit_break();
    end
    #800.0;
    live = fwc_tb.host.live_count;
    if (fwc_tb.host.block_data_flits - flits_before > REPLAY_FLITS ||
        (live > 0 && fwc_tb.host.block_data_flits - flits_before != REPLAY_FLITS)) begin
      fail($sformatf("%0d DATA flits sent without acknowledge and %0d responses held back",
                     fwc_tb.host.block_data_flits - flits_before, live));
    end
    $display("  %0d DATA flits unacknowledged, %0d responses waiting", fwc_tb.host.block_data_flits - flits_before, live);
    fwc_tb.host.freeze_ack = 0;
    wait_quiet();

    // The acknowledge of an accepted flit acts before its requests, so a
    // STATUS read in the flit that acknowledges the last DATA flit reads 0.
    $display("config: STATUS in the flit whose acknowledge clears the unacknowledged DATA flits");
    wait_settled();
    fwc_tb.host.control_flits_off = 1;
    for (int i = 0; i < 2; i++) begin
      tag = new_tag();
      fwc_tb.host.config_read(REGISTER_SCRATCH, tag);
      wait_tag(tag);
      expect_register(REGISTER_STATUS, 64'h0, {41'h0, 7'h7F, 16'h0});
    end
    fwc_tb.host.control_flits_off = 0;
    wait_quiet();

    $display("config: REPLAY_TIMEOUT sets when unacknowledged flits are sent again");
    fwc_tb.host.config_write(REGISTER_REPLAY_TIMEOUT, 64'd300);
    wait_quiet();
    #200.0;
    go_back_before = fwc_tb.host.go_back_count;
    fwc_tb.host.frozen_ack = fwc_tb.host.expected_seq;
    fwc_tb.host.freeze_ack = 1;
    tag = new_tag();
    fwc_tb.host.config_read(REGISTER_SCRATCH, tag);
    wait_tag(tag);
    data_arrival = fwc_tb.host.last_block_flit;
    while (fwc_tb.host.go_back_count == go_back_before) begin
      #1.0;
      if ($realtime - data_arrival > 2000.0) fail("no replay with the acknowledge held");
    end
    replay_arrival = fwc_tb.host.replay_start[$];
    $display("  replay %0.1f ns after the first copy, timeout %0.1f ns", replay_arrival - data_arrival,
             300 * fwc_tb.core_period);
    if (replay_arrival - data_arrival < 300 * fwc_tb.core_period - 15.0 ||
        replay_arrival - data_arrival > 300 * fwc_tb.core_period + 80.0) begin
      fail("replay outside its timeout window");
    end
    fwc_tb.host.freeze_ack = 0;
    wait_settled();
    expect_register(REGISTER_TX_REPLAYS, 64'(fwc_tb.host.go_back_count), 64'hFFFF_FFFF_FFFF_FFFF);
    replay_race();
    fwc_tb.host.config_write(REGISTER_REPLAY_TIMEOUT, 64'd2048);
    flush_and_compare("config");
  endtask

  // Two flits whose last beats leave alignment a given number of core cycles
  // apart, the second at an even core edge, so that the bank's two-cycle
  // issue meets every read of the sweep in the same phase
  task automatic plan_flit_pair(input int cycles, output longint first, output longint second);
    longint lead;
    real target;
    lead = fwc_tb.host.beats_made + 16;
    for (first = lead; first < lead + 64; first++) begin
      target = deskew_edge(first) + cycles * fwc_tb.core_period;
      if (core_edge_number(target) % 2 != 0) continue;
      for (second = first + longint'(cycles * fwc_tb.core_period / fwc_tb.rx_period) - 3;
           second <= first + longint'(cycles * fwc_tb.core_period / fwc_tb.rx_period) + 3; second++) begin
        if (core_edge_number(deskew_edge(second)) == core_edge_number(target)) return;
      end
    end
    fail($sformatf("no two flit starts %0d core cycles apart", cycles));
  endtask

  // The host loses the DATA flit of a configuration response and keeps
  // acknowledging it, and a read hit follows at a core-cycle step per round,
  // so that in one round its DATA flit is committed in the cycle in which
  // the replay timer reaches REPLAY_TIMEOUT
  localparam int RACE_STEPS = 12;
  localparam int RACE_FIRST_CYCLES = 294;

  task automatic replay_race();
    logic [27:0] page;
    longint first;
    longint second;
    logic [7:0] lost;
    int config_tag;
    int read_tag;
    int replays_before;
    $display("config: a read hit's DATA flit committed as the replay timer expires, REPLAY_TIMEOUT 300");
    page = new_page();
    fwc_tb.host.store(address_of(page, 0), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
    for (int step = 0; step < RACE_STEPS; step++) begin
      wait_settled();
      lost = fwc_tb.host.expected_seq;
      fwc_tb.host.hold_new_data = 1;
      plan_flit_pair(RACE_FIRST_CYCLES + step, first, second);
      fwc_tb.host.drop_block_types = 1 << 1;
      fwc_tb.host.drop_block_with_response = 1;
      fwc_tb.host.drop_block_count = 1;
      config_tag = new_tag();
      fwc_tb.host.config_read(REGISTER_SCRATCH, config_tag);
      fwc_tb.host.flit_break();
      start_flit_at(first);
      read_tag = new_tag();
      fwc_tb.host.read(address_of(page, 0), read_tag);
      fwc_tb.host.flit_break();
      replays_before = fwc_tb.host.replay_first.size();
      start_flit_at(second);
      fwc_tb.host.hold_new_data = 0;
      wait_tag(config_tag);
      wait_tag(read_tag);
      if (fwc_tb.host.replay_first.size() == replays_before) fail("no replay of the lost DATA flit");
      $display("  step %2d: read hit's flit %0d core cycles behind the configuration read's, DATA flit %0d lost, replay from %0d",
               step, RACE_FIRST_CYCLES + step, lost, fwc_tb.host.replay_first[replays_before]);
    end
    fwc_tb.host.drop_block_with_response = 0;
    wait_settled();
    $display("check ok: every replay started at the lost DATA flit");
  endtask

  // Link errors

  task automatic wait_injected(input real limit_ns);
    real start;
    start = $realtime;
    while (fwc_tb.host.corrupt_host_count > 0 || fwc_tb.host.drop_block_count > 0) begin
      #5.0;
      if ($realtime - start > limit_ns) fail("injected error never used");
    end
  endtask

  // End a run of corrupted flits with a good one, so that runs never join up
  task automatic send_good_flit();
    wait_quiet();
    if (fwc_tb.host.crc_run > 0) begin
      fwc_tb.host.config_read(REGISTER_SCRATCH, -1);
      wait_quiet();
    end
    if (fwc_tb.host.crc_run > 0) fail("no good flit after the corrupted ones");
  endtask

  task automatic marker_stores(input logic [27:0] page, input int count);
    for (int i = 0; i < count; i++) begin
      fwc_tb.host.store(address_of(page, i), random_below(2) == 0 ? 64'hFFFF_FFFF_FFFF_FFFF : random64(),
                        link_word_line(i));
    end
    for (int i = 0; i < count; i++) fwc_tb.host.read(address_of(page, i), -1);
  endtask

  task automatic check_rx_errors(input int base_tag, input bit sequence_exact, input int alignment_losses);
    int tag;
    logic [63:0] base;
    logic [63:0] value;
    int crc_model;
    int seq_model;
    tag = new_tag();
    fwc_tb.host.config_read(REGISTER_RX_ERRORS, tag);
    wait_tag(tag);
    base = fwc_tb.host.tag_value[base_tag];
    value = fwc_tb.host.tag_value[tag];
    crc_model = fwc_tb.host.tag_snapshot[tag][0] - fwc_tb.host.tag_snapshot[base_tag][0];
    seq_model = fwc_tb.host.tag_snapshot[tag][1] - fwc_tb.host.tag_snapshot[base_tag][1];
    $display("  RX_ERRORS %h: %0d CRC errors (%0d sent), %0d sequence errors (%0d predicted)", value,
             value[15:0] - base[15:0], crc_model, value[31:16] - base[31:16], seq_model);
    if (int'(value[15:0] - base[15:0]) != crc_model) fail("CRC error count");
    if (sequence_exact && int'(value[31:16] - base[31:16]) != seq_model) fail("sequence error count");
    if (int'(value[47:32] - base[47:32]) != alignment_losses) fail("alignment loss count");
    if (value[63:48] != 16'h0) fail("flits dropped for want of a buffer");
  endtask

  task automatic run_crc_errors();
    logic [27:0] page;
    int rx_base;
    int tx_base;
    int go_back_base;
    logic [63:0] value;
    fwc_tb.host.check_ack_latency = 0;
    fwc_tb.host.config_write(REGISTER_REPLAY_TIMEOUT, 64'd400);
    wait_quiet();
    rx_base = new_tag();
    fwc_tb.host.config_read(REGISTER_RX_ERRORS, rx_base);
    tx_base = new_tag();
    fwc_tb.host.config_read(REGISTER_TX_REPLAYS, tx_base);
    wait_tag(tx_base);
    wait_quiet();
    go_back_base = fwc_tb.host.go_back_count;

    $display("crc_errors: host flits corrupted, with store data equal to link words");
    page = new_page();
    fwc_tb.host.corrupt_host_types = 1 << 1;
    fwc_tb.host.corrupt_host_count = 1;
    marker_stores(page, 12);
    wait_injected(5000.0);
    send_good_flit();
    fwc_tb.host.corrupt_host_count = 2;
    marker_stores(new_page(), 16);
    wait_injected(5000.0);
    send_good_flit();
    fwc_tb.host.corrupt_host_types = 1 << 2;
    fwc_tb.host.corrupt_host_count = 1;
    fwc_tb.host.read(address_of(page, 0), -1);
    wait_injected(5000.0);
    send_good_flit();
    fwc_tb.host.corrupt_host_types = (1 << 1) | (1 << 2);
    fwc_tb.host.corrupt_host_count = 3;
    traffic(8, 50, 5);
    wait_injected(10000.0);
    traffic_stop();
    send_good_flit();
    check_rx_errors(rx_base, 1, 0);
    $display("check R8 ok: host flits with CRC errors were dropped, counted and replayed");
    $display("check S1 ok: store data equal to MARKER and IDLE on each lane passed, also after a CRC error");

    $display("crc_errors: malformed slots");
    fwc_tb.host.unknown_slot(8'h05);
    fwc_tb.host.read(address_of(page, 1), -1);
    fwc_tb.host.unknown_slot(8'h7F);
    fwc_tb.host.late_store(11);
    fwc_tb.host.store(address_of(page, 2), random64(), random_line());
    fwc_tb.host.unknown_slot(8'h81);
    fwc_tb.host.late_store(14);
    fwc_tb.host.flit_break();
    fwc_tb.host.late_store(12);
    fwc_tb.host.read(address_of(page, 2), -1);
    wait_quiet();

    // Send a flit of 15 configuration writes, then one whose only slot is
    // malformed. That slot is decoded while the last write is being
    // dispatched, and both buffers must be freed.
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 15; i++) fwc_tb.host.config_write(REGISTER_SCRATCH, random64());
      fwc_tb.host.unknown_slot(8'h05 + 8'(round));
      fwc_tb.host.flit_break();
    end
    wait_quiet();
    expect_buffers_free("malformed flit behind a full one");

    // Flits that start with empty slots, each decoded as it arrives. A write
    // and a read of SCRATCH show whether the first request went first.
    for (int empties = 1; empties <= 13; empties++) begin
      fwc_tb.host.flit_break();
      for (int i = 0; i < empties; i++) fwc_tb.host.empty_slot();
      fwc_tb.host.config_write(REGISTER_SCRATCH, random64());
      fwc_tb.host.config_read(REGISTER_SCRATCH, -1);
      fwc_tb.host.empty_slot();
      fwc_tb.host.read(address_of(page, empties), -1);
      fwc_tb.host.flit_break();
      wait_quiet();
    end
    begin
      int tag;
      int predicted;
      tag = new_tag();
      fwc_tb.host.config_read(REGISTER_TX_REPLAYS, tag);
      wait_tag(tag);
      predicted = fwc_tb.host.tag_snapshot[tag][2] - fwc_tb.host.tag_snapshot[tx_base][2];
      value = fwc_tb.host.tag_value[tag] - fwc_tb.host.tag_value[tx_base];
      $display("  %0d malformed slots counted, %0d sent", value[31:16], predicted);
      if (int'(value[31:16]) != predicted) fail("malformed slot count");
      // With every buffer held by stores that wait for a drain, the host may
      // send no flit to carry its acknowledge, so a replay can come without
      // a lost flit. Each must be one that the host saw, after the timeout.
      $display("  %0d replays counted, %0d seen, no block flit lost", value[15:0],
               fwc_tb.host.go_back_count - go_back_base);
      if (int'(value[15:0]) != fwc_tb.host.go_back_count - go_back_base) fail("replay count with no flit lost");
    end

    malformed_behind_drain();

    $display("crc_errors: block flits corrupted on the way to the host");
    fwc_tb.host.drop_block_types = 1 << 1;
    fwc_tb.host.drop_block_with_response = 1;
    fwc_tb.host.drop_block_count = 1;
    for (int i = 0; i < 4; i++) fwc_tb.host.read(address_of(page, i), -1);
    wait_injected(5000.0);
    wait_quiet();
    fwc_tb.host.drop_block_count = 2;
    for (int i = 0; i < 6; i++) begin
      fwc_tb.host.read(address_of(page, i), -1);
      fwc_tb.host.flit_break();
    end
    wait_injected(5000.0);
    wait_quiet();
    fwc_tb.host.drop_block_types = 1 << 2;
    fwc_tb.host.drop_block_with_response = 0;
    fwc_tb.host.drop_block_count = 1;
    fwc_tb.host.store(address_of(page, 5), random64(), random_line());
    wait_injected(5000.0);
    wait_quiet();
    #700.0;
    begin
      int tag;
      tag = new_tag();
      fwc_tb.host.config_read(REGISTER_TX_REPLAYS, tag);
      wait_tag(tag);
      value = fwc_tb.host.tag_value[tag] - fwc_tb.host.tag_value[tx_base];
      $display("  %0d replays counted, %0d seen", value[15:0], fwc_tb.host.go_back_count - go_back_base);
      if (int'(value[15:0]) != fwc_tb.host.go_back_count - go_back_base) fail("replay count");
    end
    $display("check R8 ok: block flits lost on the way were sent again");

    $display("crc_errors: four CRC failures in a row lose alignment");
    fwc_tb.host.corrupt_host_types = 1 << 1;
    fwc_tb.host.corrupt_host_count = 4;
    for (int i = 0; i < 8; i++) begin
      fwc_tb.host.store(address_of(page, 8 + i), random64(), random_line());
      fwc_tb.host.flit_break();
    end
    wait_injected(5000.0);
    wait_quiet();
    check_rx_errors(rx_base, 0, 1);

    boundary_beats(page);

    traffic(6, 60, 5);
    #2000.0;
    traffic_stop();
    flush_and_compare("crc_errors");
  endtask

  // Beats at a flit boundary whose first byte is 8'hFE or 8'hFF but that are
  // not IDLE or MARKER on every lane. Each must lose alignment (interface
  // specification, Alignment) and be counted once in RX_ERRORS. No lane
  // carries a MARKER word in them, since a lane holds any MARKER word while
  // it searches, and the host sends a MARKER beat behind each, so no flit is
  // lost and the CRC and sequence counts stay exact.
  function automatic logic [63:0] random_word_ending(input logic [7:0] first);
    logic [63:0] word;
    do begin
      word = random64();
      word[7:0] = first;
    end while (word == IDLE_WORD || word == MARKER_WORD);
    return word;
  endfunction

  function automatic logic [63:0] random_lane_word();
    logic [63:0] word;
    do begin
      word = random64();
    end while (word == IDLE_WORD || word == MARKER_WORD);
    return word;
  endfunction

  task automatic boundary_beats(input logic [27:0] page);
    logic [255:0] beats [$];
    int base_tag;
    int sent_before;
    real start;
    $display("crc_errors: boundary beats with a first byte of 8'hFE or 8'hFF, neither IDLE nor MARKER on every lane");
    wait_quiet();
    base_tag = new_tag();
    fwc_tb.host.config_read(REGISTER_RX_ERRORS, base_tag);
    wait_tag(base_tag);
    wait_quiet();

    // Lane 0 first byte 8'hFE, other lanes IDLE or data
    beats.push_back({IDLE_WORD, IDLE_WORD, IDLE_WORD, random_word_ending(8'hFE)});
    beats.push_back({random_lane_word(), random_lane_word(), random_lane_word(), random_word_ending(8'hFE)});
    beats.push_back({IDLE_WORD, random_lane_word(), IDLE_WORD, 64'h0000_0000_0000_00FE});
    // Lane 0 first byte 8'hFF: a lane 0 word that is not IDLE, or IDLE on lane 0 alone
    beats.push_back({IDLE_WORD, IDLE_WORD, IDLE_WORD, random_word_ending(8'hFF)});
    beats.push_back({IDLE_WORD, IDLE_WORD, random_lane_word(), IDLE_WORD});
    beats.push_back({random_lane_word(), random_lane_word(), random_lane_word(), IDLE_WORD});

    sent_before = fwc_tb.host.boundary_beats_sent;
    foreach (beats[i]) begin
      // Odd beats follow a flit's eighth beat, even ones an IDLE or MARKER beat
      if (i % 2 == 1) begin
        fwc_tb.host.hold_new_data = 1;
        fwc_tb.host.read(address_of(page, i), -1);
        fwc_tb.host.store(address_of(page, 20 + i), random64(), random_line());
        fwc_tb.host.flit_break();
        fwc_tb.host.hold_new_data = 0;
        start = $realtime;
        while (fwc_tb.host.current_beat != 1) begin
          #0.25;
          if ($realtime - start > 2000.0) fail("no flit ahead of a boundary beat");
        end
      end
      fwc_tb.host.boundary_beats.push_back(beats[i]);
      start = $realtime;
      while (fwc_tb.host.boundary_beats_sent - sent_before != i + 1) begin
        #1.0;
        if ($realtime - start > 2000.0) fail("boundary beat not sent");
      end
      fwc_tb.host.read(address_of(page, 30 + i), -1);
      wait_quiet();
    end
    check_rx_errors(base_tag, 1, beats.size());
    $display("check ok: %0d boundary beats that are neither IDLE, MARKER nor a flit start each lost alignment once",
             beats.size());
  endtask

  // A flit of a read, a configuration read of TX_REPLAYS and a malformed
  // slot, while a background drain waits for the one before it to end. The
  // back end takes that drain's last beat one core cycle later in each
  // round, so that in one round the next drain starts while the
  // configuration read waits in decode.
  localparam int DRAIN_STEPS = 12;
  localparam int DRAIN_FIRST_CYCLES = -5;

  task automatic malformed_behind_drain();
    logic [27:0] page;
    logic [63:0] value;
    longint beat;
    real release_edge;
    int base_tag;
    int read_tag;
    int config_tag;
    int counted;
    int predicted;
    int offset;
    real start;
    $display("crc_errors: a malformed slot behind a configuration read held by a drain start");
    base_tag = new_tag();
    fwc_tb.host.config_read(REGISTER_TX_REPLAYS, base_tag);
    wait_tag(base_tag);
    fwc_tb.flash.wr_ready_percent = 100;
    for (int step = 0; step < DRAIN_STEPS; step++) begin
      offset = DRAIN_FIRST_CYCLES + step;

      // Two idle victims, then the read's page
      wait_quiet();
      for (int p = 0; p < 2; p++) fwc_tb.host.store(address_of(new_page(), 0), 64'h0000_0000_FFFF_0000, random_line());
      page = new_page();
      fwc_tb.host.store(address_of(page, 0), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
      wait_quiet();

      // Keep three slots free, so that the second drain waits for the first
      fwc_tb.flash.hold_last_drain_beat = 1;
      fwc_tb.host.config_write(REGISTER_CONTROL, 64'h3);
      start = $realtime;
      while (fwc_tb.flash.drain_beat_count != 143) begin
        #1.0;
        if ($realtime - start > 2000.0) fail("no background drain for FREE_TARGET 3");
      end
      wait_quiet();

      fwc_tb.host.hold_new_data = 1;
      read_tag = new_tag();
      config_tag = new_tag();
      fwc_tb.host.read(address_of(page, 0), read_tag);
      fwc_tb.host.config_read(REGISTER_TX_REPLAYS, config_tag);
      fwc_tb.host.unknown_slot(8'h3C);
      fwc_tb.host.flit_break();
      beat = fwc_tb.host.beats_made + 4;
      release_edge = deskew_edge(beat) + offset * fwc_tb.core_period;
      start_flit_at(beat);
      fwc_tb.host.hold_new_data = 0;

      // Let the back end take the last beat at the release edge
      #(release_edge - 0.75 * fwc_tb.core_period - $realtime);
      fwc_tb.flash.hold_last_drain_beat = 0;
      wait_tag(config_tag);
      wait_tag(read_tag);
      value = fwc_tb.host.tag_value[config_tag] - fwc_tb.host.tag_value[base_tag];
      counted = int'(value[31:16]);
      predicted = fwc_tb.host.tag_snapshot[config_tag][2] - fwc_tb.host.tag_snapshot[base_tag][2];
      $display("  step %2d: drain's last beat taken %0d cycles after the flit left alignment, TX_REPLAYS shows %0d malformed slots, %0d before it",
               step, offset, counted, predicted);
      if (counted != predicted) begin
        fail($sformatf("malformed slot order: TX_REPLAYS read %0d malformed slots, %0d came before it in request order",
                       counted, predicted));
      end
      fwc_tb.host.config_write(REGISTER_CONTROL, 64'h1);
      fwc_tb.host.config_write(REGISTER_FLUSH, 64'h1);
      do begin
        read_register(REGISTER_FLUSH, value);
      end while (value[0]);
    end
    fwc_tb.flash.wr_ready_percent = 85;
    $display("check ok: configuration reads counted only the malformed slots ahead of them");
  endtask

  // Credit returned with every buffer free and eight DATA flits unacknowledged

  // The drain's last beat frees the slot that the waiting store takes, and
  // the store and the reads behind it are dispatched within DISPATCH_CYCLES,
  // which frees the flit buffers. The trailer values are then out of date,
  // so a CONTROL flit must start 16 core cycles later (one more is allowed
  // for the timer's compare), take 9 core cycles to build and 5 tx_clk
  // cycles to cross, and bring its trailer 8 beats after its first, behind
  // at most one flit already on the lanes.
  localparam int DISPATCH_CYCLES = 16;

  task automatic run_credit();
    logic [27:0] hits;
    logic [27:0] misses;
    logic [27:0] pages [2];
    int tags [$];
    int sent_before;
    int flits_before;
    logic [7:0] stalled_limit;
    real freed;
    real bound;
    real start;
    fwc_tb.host.check_ack_latency = 0;

    // With no CONTROL flit to carry its acknowledge, the host would resend
    // flits that the block took, and these would be dropped for want of a buffer
    fwc_tb.host.replay_wait_ns = 20000.0;
    fwc_tb.host.config_write(REGISTER_CONTROL, 64'h0);
    fwc_tb.host.config_write(REGISTER_REPLAY_TIMEOUT, 64'hFFFF);
    wait_settled();

    $display("credit: reads of unwritten lines wait for held fetch data, a store to a fifth page for the back end");
    hits = new_page();
    misses = new_page();
    for (int l = 0; l < 4; l++) fwc_tb.host.store(address_of(hits, l), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
    wait_quiet();
    fwc_tb.flash.rd_valid_percent = 0;
    for (int l = 0; l < 8; l++) fwc_tb.host.read(address_of(misses, 8 * l), -1);
    start = $realtime;
    while (fwc_tb.flash.fetches_started == 0 || fwc_tb.flash.stream_active[0] == 0) begin
      #1.0;
      if ($realtime - start > 2000.0) fail("no fetch for the unwritten lines");
    end
    for (int p = 0; p < 2; p++) begin
      pages[p] = new_page();
      fwc_tb.host.store(address_of(pages[p], 0), 64'h0000_FFFF_0000_0000, random_line());
    end
    fwc_tb.host.store(address_of(hits, 4), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
    while (fwc_tb.host.requests.size() > 0 || fwc_tb.host.next_seq != fwc_tb.host.oldest_seq) #1.0;
    #100.0;

    // The store finds every slot open and its drain waits at the command port
    fwc_tb.flash.cmd_ready_percent = 0;
    sent_before = fwc_tb.host.new_flits_sent;
    fwc_tb.host.store(address_of(new_page(), 0), random64(), random_line());
    fwc_tb.host.flit_break();
    for (int i = 0; i < 12; i++) begin
      tags.push_back(new_tag());
      fwc_tb.host.read(address_of(hits, i % 4), tags[$]);
      fwc_tb.host.flit_break();
    end
    start = $realtime;
    while (fwc_tb.host.new_flits_sent - sent_before < FLIT_BUFFERS || fwc_tb.host.current_beat != 0) begin
      #1.0;
      if ($realtime - start > 2000.0) fail("the host did not fill the flit buffers");
    end
    #200.0;
    if (fwc_tb.host.new_flits_sent - sent_before != FLIT_BUFFERS) begin
      fail($sformatf("%0d flits sent with the waiting store, the limit allows %0d", fwc_tb.host.new_flits_sent -
                     sent_before, FLIT_BUFFERS));
    end
    $display("  the store's flit and %0d of read hits sent, the limit leaves the host no credit", FLIT_BUFFERS - 1);

    // The fetch answers the waiting reads, each line 16 beats after the last
    flits_before = fwc_tb.host.block_data_flits;
    fwc_tb.flash.rd_valid_percent = 100;
    start = $realtime;
    while (fwc_tb.host.block_data_flits - flits_before < REPLAY_FLITS) begin
      #1.0;
      if ($realtime - start > 3000.0) begin
        fail($sformatf("%0d DATA flits for the waiting reads, not %0d", fwc_tb.host.block_data_flits - flits_before,
                       REPLAY_FLITS));
      end
    end
    #200.0;
    $display("  %0d DATA flits unacknowledged, the host holds acknowledge %0d with no buffer for a CONTROL flit",
             fwc_tb.host.block_data_flits - flits_before, fwc_tb.host.expected_seq);

    // The back end takes commands again, the drain ends and every buffer is freed
    stalled_limit = fwc_tb.host.last_limit;
    freed = fwc_tb.flash.last_drain_end;
    fwc_tb.flash.cmd_ready_percent = 100;
    fwc_tb.flash.wr_ready_percent = 100;
    start = $realtime;
    while (fwc_tb.flash.last_drain_end == freed) begin
      #0.25;
      if ($realtime - start > 2000.0) fail("the drain for the fifth page did not end");
    end
    freed = fwc_tb.flash.last_drain_end;
    bound = freed + (DISPATCH_CYCLES + 16 + 1 + 9) * fwc_tb.core_period + (CROSSING_TX_EDGES + 8 + 8) * fwc_tb.tx_period;
    while (fwc_tb.host.last_limit == stalled_limit) begin
      #0.25;
      if ($realtime > bound) begin
        fail($sformatf("CONTROL rule: limit %0d still at the host %0.1f ns after the drain that frees the flit buffers ended, bound %0.1f ns",
                       stalled_limit, $realtime - freed, bound - freed));
      end
    end
    $display("  limit %0d reached the host %0.1f ns after the drain ended, bound %0.1f ns", fwc_tb.host.last_limit,
             fwc_tb.host.last_limit_change - freed, bound - freed);
    foreach (tags[i]) wait_tag(tags[i]);
    wait_quiet();
    fwc_tb.flash.cmd_ready_percent = 80;
    fwc_tb.flash.wr_ready_percent = 85;
    fwc_tb.flash.rd_valid_percent = 80;
    fwc_tb.host.config_write(REGISTER_CONTROL, 64'h1);
    fwc_tb.host.config_write(REGISTER_REPLAY_TIMEOUT, 64'd2048);
    $display("check ok: the new limit reached the host in a CONTROL flit with eight DATA flits unacknowledged");
    flush_and_compare("credit");
  endtask

  // Link at a ppm limit with full skew

  task automatic run_link();
    $display("link: %0.0f ppm, lane skew %0d %0d %0d %0d words", fwc_tb.ppm, fwc_tb.host.skew[0],
             fwc_tb.host.skew[1], fwc_tb.host.skew[2], fwc_tb.host.skew[3]);
    traffic(24, 50, 5);
    for (int i = 0; i < 6; i++) begin
      #2000.0;
      $display("  %0.0f ns: %0d flits sent, %0d responses checked", $realtime, fwc_tb.host.data_flits_sent,
               fwc_tb.host.responses_checked);
    end
    traffic_stop();
    flush_and_compare("link");
    $display("check link ok: traffic at %0.0f ppm with four words of lane skew", fwc_tb.ppm);
  endtask

  // Resets alone in mid-traffic

  task automatic lane_reset(input int lane, input real length_ns);
    wait_mid_host_flit();
    fwc_tb.drive_resets(1'b1, 1'b1, ~(4'h1 << lane));
    fwc_tb.host.send_markers = 1;
    #(length_ns);
    fwc_tb.drive_resets(1'b1, 1'b1, 4'hF);
    #20.0;
    fwc_tb.host.send_markers = 0;
  endtask

  task automatic run_resets();
    logic [27:0] page;
    logic [27:0] pages [16];
    real start;
    fwc_tb.host.check_ack_latency = 0;
    fwc_tb.host.check_replay_timing = 0;
    fwc_tb.host.replay_wait_ns = 300.0;
    traffic(20, 50, 2);
    for (int lane = 0; lane < 4; lane++) begin
      #(200.0 + random_below(300));
      $display("resets: rx_rst_n%0d in mid-flit", lane);
      lane_reset(lane, 24.0 + random_below(16));
    end
    for (int i = 0; i < 4; i++) begin
      #(200.0 + random_below(300));
      $display("resets: tx_rst_n in mid-flit");
      wait_mid_block_flit(5000.0);
      pulse_resets(1'b0, 1'b1, 4'h0, 24.0 + random_below(16));
    end
    traffic_stop();
    wait_quiet();
    $display("check S4 ok: lane and transmit resets alone in mid-traffic, traffic recovered by replay");

    $display("resets: core reset in mid-fetch");
    fwc_tb.host.config_write(REGISTER_SCRATCH, random64());
    fwc_tb.host.config_write(REGISTER_CONTROL, 64'h3);
    page = new_page();
    fwc_tb.flash.rd_valid_percent = 25;
    for (int l = 0; l < 4; l++) fwc_tb.host.read(address_of(page, 16 * l), -1);
    start = $realtime;
    while (!(fwc_tb.flash.stream_active[0] && fwc_tb.flash.stream_beat[0] >= 60)) begin
      #0.5;
      if ($realtime - start > 10000.0) fail("fetch never reached beat 60");
    end
    pulse_resets(1'b1, 1'b0, 4'h0, 24.0 + random_below(16));
    fwc_tb.flash.rd_valid_percent = 80;
    wait_link_up(5000.0);
    wait_quiet();
    for (int r = 0; r <= REGISTER_SCRATCH; r++) fwc_tb.host.config_read(r, -1);
    for (int p = 0; p < 8; p++) begin
      pages[p] = new_page();
      fwc_tb.host.store(address_of(pages[p], 0), 64'hFF << (8 * random_below(8)), random_line());
      fwc_tb.host.read(address_of(pages[p], 0), -1);
    end
    for (int l = 0; l < 4; l++) fwc_tb.host.read(address_of(page, 16 * l), -1);
    wait_quiet();
    $display("check R1 ok: reads right after a core reset saw no stale byte-valid bits");
    $display("check R9 ok: core reset in mid-fetch, the back end abandoned it");

    $display("resets: core reset in mid-drain");
    for (int p = 0; p < 16; p++) begin
      pages[p] = new_page();
      for (int l = 0; l < 4; l++) fwc_tb.host.store(address_of(pages[p], 8 * l), random64(), random_line());
    end
    wait_quiet();
    fwc_tb.flash.wr_ready_percent = 30;
    fwc_tb.host.config_write(REGISTER_FLUSH, 64'h1);
    start = $realtime;
    while (fwc_tb.flash.drain_beat_count < 70) begin
      #0.5;
      if ($realtime - start > 10000.0) fail("drain never reached beat 70");
    end
    pulse_resets(1'b1, 1'b0, 4'h0, 24.0 + random_below(16));
    fwc_tb.flash.wr_ready_percent = 85;
    wait_link_up(5000.0);
    wait_quiet();
    for (int p = 0; p < 16; p++) begin
      for (int l = 0; l < 4; l++) fwc_tb.host.read(address_of(pages[p], 8 * l), -1);
    end
    wait_quiet();
    $display("check R9 ok: core reset in mid-drain, pages read back as the flash holds them");
    $display("check R8 ok: a core reset alone restarted the link");

    // The host's answer to the RESTART before a reset arrives once the reset
    // has ended, with a store behind it, before the block's next RESTART
    $display("resets: a RESTART_ACK from before a core reset arrives after it (M4)");
    for (int delay = 0; delay < 3; delay++) begin
      int restarts;
      logic [27:0] stale_page;
      wait_quiet();
      restarts = fwc_tb.host.block_restarts;
      pulse_resets(1'b1, 1'b0, 4'h0, 24.0);
      #(5.0 + 25.0 * delay);
      stale_page = new_page();
      fwc_tb.host.reset_link_state();
      fwc_tb.host.force_marker_beats = 2;
      fwc_tb.host.restart_ack_number = 8'd0;
      fwc_tb.host.restart_ack_pending = 1;
      fwc_tb.host.store(address_of(stale_page, 7), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
      while (fwc_tb.host.restart_ack_pending) #0.25;
      if (fwc_tb.host.block_restarts != restarts) fail("the stale RESTART_ACK left after the block's RESTART");
      wait_link_up(5000.0);
      wait_quiet();
      if (fwc_tb.host.block_restarts != restarts + 1) begin
        fail($sformatf("%0d RESTART flits after one core reset", fwc_tb.host.block_restarts - restarts));
      end
      fwc_tb.host.read(address_of(stale_page, 7), -1);
      fwc_tb.host.store(address_of(stale_page, 8), random64(), random_line());
      fwc_tb.host.read(address_of(stale_page, 8), -1);
      wait_quiet();
      $display("  RESTART_ACK %0.0f ns after the reset: dropped, link up on the next RESTART", 5.0 + 25.0 * delay);
    end
    $display("check M4 ok: a RESTART_ACK from before a core reset did not start the link");
    traffic(8, 60, 5);
    #2000.0;
    traffic_stop();
    flush_and_compare("resets");
  endtask

  // Minimum-length resets from random states, and swept across crossings

  task automatic sweep_point(input int kind, input int offset);
    logic [27:0] page;
    int seq;
    real finish;
    page = new_page();
    fwc_tb.host.store(address_of(page, 0), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
    wait_quiet();
    seq = fwc_tb.host.new_flits_sent;
    fwc_tb.host.read(address_of(page, 0), -1);
    fwc_tb.host.store(address_of(page, 1), random64(), random_line());
    while (fwc_tb.host.new_flits_sent == seq) #0.25;
    finish = fwc_tb.host.sent_end[8'(fwc_tb.host.next_seq - 1)];
    case (kind)
      0: begin
        #(finish + offset * fwc_tb.rx_period - $realtime);
        pulse_resets(1'b0, 1'b0, 4'h1 << (offset % 4), 24.0);
      end
      1: begin
        #(finish + (8 + offset) * fwc_tb.core_period - $realtime);
        pulse_resets(1'b0, 1'b1, 4'h0, 24.0);
      end
      default: begin
        #(finish + offset * fwc_tb.core_period - $realtime);
        pulse_resets(1'b1, 1'b0, 4'h0, 24.0);
        wait_link_up(5000.0);
      end
    endcase
    wait_quiet();
  endtask

  // Lane resets placed between the core_clk edges that follow the write of a
  // flit's last word into the elastic buffers. A flit is kept when rx_rst_nN
  // falls after the third of these edges.
  localparam int HOLD_EDGES = 5;
  localparam int HOLD_KEEP_EDGE = 3;

  function automatic real core_edge_after(input real moment);
    real edge_time;
    edge_time = ($floor(moment / fwc_tb.core_period - 0.5) + 1.5) * fwc_tb.core_period;
    if (edge_time <= moment) edge_time += fwc_tb.core_period;
    return edge_time;
  endfunction

  task automatic lane_hold_point(input int lane, input int edge_count, output bit kept);
    logic [27:0] page;
    int seq;
    int replays;
    real written;
    real reference;
    page = new_page();
    fwc_tb.host.store(address_of(page, 0), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
    wait_quiet();
    seq = fwc_tb.host.new_flits_sent;
    replays = fwc_tb.host.host_replays;
    fwc_tb.host.watch_beat = -1;
    for (int k = 0; k < 4; k++) fwc_tb.host.watch_time[k] = -1.0;
    fwc_tb.host.read(address_of(page, 0), -1);
    fwc_tb.host.store(address_of(page, 1), random64(), random_line());
    while (fwc_tb.host.new_flits_sent == seq) #0.25;
    fwc_tb.host.watch_beat = fwc_tb.host.data_flit_beats[$] + 7;

    // Each lane samples its last word half a period after driving it and
    // writes it one period later
    reference = 0.0;
    for (int k = 0; k < 4; k++) begin
      while (fwc_tb.host.watch_time[k] < 0.0) #0.25;
      written = fwc_tb.host.watch_time[k] + 1.5 * fwc_tb.rx_period;
      if (core_edge_after(written) > reference) reference = core_edge_after(written);
    end
    #(reference + (edge_count - 0.5) * fwc_tb.core_period - $realtime);
    pulse_resets(1'b0, 1'b0, 4'h1 << lane, 24.0);
    wait_quiet();
    kept = fwc_tb.host.host_replays == replays;
    if (kept) $display("  rx_rst_n%0d after core_clk edge %0d from the write of the last word: flit kept", lane, edge_count);
    else $display("  rx_rst_n%0d after core_clk edge %0d from the write of the last word: flit dropped", lane, edge_count);
  endtask

  task automatic lane_hold_sweep();
    bit kept;
    int boundary;
    boundary = -1;
    $display("reset_min: rx_rst_n0 swept a core cycle at a time across the last word of a flit");
    for (int edge_count = 1; edge_count <= HOLD_EDGES; edge_count++) begin
      lane_hold_point(0, edge_count, kept);
      if (kept && boundary < 0) boundary = edge_count;
      if (!kept && boundary >= 0) begin
        fail($sformatf("rx_rst_n0 after edge %0d dropped the flit, after edge %0d it was kept", edge_count, boundary));
      end
    end
    if (boundary != HOLD_KEEP_EDGE) begin
      fail($sformatf("rx_rst_n0 kept the flit from core_clk edge %0d after the write of its last word, not %0d",
                     boundary, HOLD_KEEP_EDGE));
    end
    for (int lane = 1; lane < 4; lane++) begin
      $display("reset_min: rx_rst_n%0d either side of core_clk edge %0d", lane, HOLD_KEEP_EDGE);
      lane_hold_point(lane, HOLD_KEEP_EDGE - 1, kept);
      if (kept) fail($sformatf("rx_rst_n%0d after edge %0d kept the flit, its read side held a cycle late", lane,
                               HOLD_KEEP_EDGE - 1));
      lane_hold_point(lane, HOLD_KEEP_EDGE, kept);
      if (!kept) fail($sformatf("rx_rst_n%0d after edge %0d dropped the flit, its read side held a cycle early", lane,
                                HOLD_KEEP_EDGE));
    end
    $display("check ok: every lane's read side held from the second core_clk edge after its reset");
  endtask

  task automatic run_reset_min();
    int combination;
    bit core;
    bit tx;
    logic [3:0] lanes;
    fwc_tb.host.check_ack_latency = 0;
    fwc_tb.host.check_replay_timing = 0;
    fwc_tb.host.replay_wait_ns = 250.0;

    for (int i = 0; i < 8; i++) begin
      traffic(12, 50, 5);
      #(100.0 + random_below(600));
      combination = i % 8;
      core = (combination == 0 || combination == 3 || combination == 4 || combination == 7);
      tx = (combination == 1 || combination == 3 || combination == 4 || combination == 6);
      lanes = 4'h0;
      if (combination == 2 || combination == 6) lanes = 4'h1 << random_below(4);
      if (combination == 3 || combination == 5) lanes = 4'hF;
      $display("reset_min: 24 ns reset of%s%s lanes %b from a random state", core ? " core" : "",
               tx ? " tx" : "", lanes);
      pulse_resets(core, tx, lanes, 24.0);
      if (core) wait_link_up(5000.0);
      #(200.0 + random_below(300));
      traffic_stop();
      wait_quiet();
    end

    for (int offset = 0; offset < 12; offset++) begin
      $display("reset_min: rx_rst_n%0d %0d words after a flit", offset % 4, offset);
      sweep_point(0, offset);
    end
    for (int offset = 0; offset < 16; offset++) begin
      $display("reset_min: tx_rst_n %0d core cycles into a read response", offset);
      sweep_point(1, offset);
    end
    for (int offset = 0; offset < 8; offset++) begin
      $display("reset_min: core_rst_n %0d core cycles after a flit", 2 * offset);
      sweep_point(2, 2 * offset);
    end
    lane_hold_sweep();
    flush_and_compare("reset_min");
    $display("check S5 ok: minimum-length resets alone, together and swept across crossings");
  endtask

  // Responses lost on the way to the host

  // Freeze the acknowledge so that the block sends every DATA flit again,
  // with responses packed at many slots, and the host compares each copy
  task automatic replay_layouts();
    logic [27:0] page;
    int tags [$];
    int count;
    int go_back_before;
    int flits;
    string pattern;
    string patterns [9] = '{"", "CWRWWCC", "CWWRWWC", "CWRWCC", "WRWWCC", "CCRWCC", "RWC", "CCWWRWWC", "CWWRWCC"};
    real last_new;
    page = new_page();
    for (int l = 0; l < 8; l++) fwc_tb.host.store(address_of(page, l), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
    wait_quiet();
    $display("replay: DATA flits sent again with responses packed at many slots");
    for (int round = 0; round < 16; round++) begin
      fwc_tb.host.frozen_ack = fwc_tb.host.expected_seq;
      fwc_tb.host.freeze_ack = 1;

      // At most three flits of responses for each request flit, and eight
      // unacknowledged in all. Two request flits back to back let the
      // responses of the second fill slots behind a read of the first.
      while (8'(fwc_tb.host.expected_seq - fwc_tb.host.frozen_ack) < 8'd5) begin
        flits = (8'(fwc_tb.host.expected_seq - fwc_tb.host.frozen_ack) <= 8'd1 && random_below(2) == 0) ? 2 : 1;
        tags.delete();
        for (int f = 0; f < flits; f++) begin
          // Each pattern tends to put a header right after a read's data at
          // its own slot, since configuration writes only delay the
          // responses behind them. The pattern turns with the sequence
          // number and the round, and one of them mixes requests at random.
          pattern = patterns[(fwc_tb.host.expected_seq + round + f) % $size(patterns)];
          if (pattern == "") begin
            count = 1 + random_below(12);
            for (int r = 0; r < count; r++) begin
              case (random_below(6))
                0: pattern = {pattern, "R"};
                1, 2: pattern = {pattern, "W"};
                default: pattern = {pattern, "C"};
              endcase
            end
          end
          foreach (pattern[i]) begin
            if (pattern[i] == "W") begin
              fwc_tb.host.config_write(REGISTER_SCRATCH, random64());
            end else begin
              tags.push_back(new_tag());
              if (pattern[i] == "R") fwc_tb.host.read(address_of(page, random_below(8)), tags[$]);
              else fwc_tb.host.config_read(REGISTER_SCRATCH, tags[$]);
            end
          end
          fwc_tb.host.flit_break();
        end
        foreach (tags[i]) wait_tag(tags[i]);
        last_new = $realtime;
      end

      // Wait for a replay that starts after the last new flit
      go_back_before = fwc_tb.host.go_back_count;
      while (fwc_tb.host.go_back_count == go_back_before || fwc_tb.host.replay_start[$] < last_new) begin
        #5.0;
        if ($realtime - last_new > 2000.0) fail("no replay with the acknowledge frozen");
      end
      #150.0;
      fwc_tb.host.freeze_ack = 0;
      wait_quiet();
    end
    $display("  replays repeated response headers at %0d of 120 slot and sequence positions",
             fwc_tb.host.replay_header_count());
    if (fwc_tb.host.trace) begin
      for (int entry = 0; entry < 8; entry++) begin
        string row;
        row = "";
        for (int slot = 0; slot < 15; slot++) row = {row, fwc_tb.host.replay_header[entry][slot] ? "x" : "."};
        $display("  sequence %0d mod 8: %s", entry, row);
      end
    end
  endtask

  // Random traffic with short replay and CONTROL intervals, so that the
  // block replays almost all the time, and every ID used again as soon as
  // its response is in. Reads go to lines stored whole, so that a response
  // comes back within a flit time, while the host's flit that acknowledges
  // the one before may still be on its way.
  localparam int STORM_ROUNDS = 6;
  localparam real STORM_ROUND_NS = 1500.0;
  localparam int STORM_PAGES = 3;

  bit storm_on = 0;

  task automatic storm_source(input logic [27:0] pages [STORM_PAGES]);
    int choice;
    while (storm_on) begin
      if (fwc_tb.host.requests.size() > 8) begin
        #2.0;
        continue;
      end
      choice = random_below(100);
      if (choice < 55) begin
        fwc_tb.host.read(address_of(pages[random_below(STORM_PAGES)], random_below(16)), -1);
      end else if (choice < 80) begin
        fwc_tb.host.store(address_of(pages[random_below(STORM_PAGES)], random_below(16)), random64(), random_line());
      end else if (choice < 90) begin
        fwc_tb.host.config_read(REGISTER_SCRATCH, -1);
      end else if (choice < 95) begin
        fwc_tb.host.config_write(REGISTER_SCRATCH, random64());
      end else begin
        fwc_tb.host.flit_break();
      end
    end
  endtask

  task automatic replay_storm();
    logic [27:0] pages [STORM_PAGES];
    int timeout;
    int interval;
    int replays_before;
    $display("replay: random traffic with REPLAY_TIMEOUT 1 to 40 and CONTROL_INTERVAL 1 to 20, IDs reused at once");
    for (int p = 0; p < STORM_PAGES; p++) begin
      pages[p] = new_page();
      for (int l = 0; l < 16; l++) fwc_tb.host.store(address_of(pages[p], l), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
    end
    wait_quiet();
    fwc_tb.host.check_replay_timing = 1;
    fwc_tb.host.id_lowest_first = 1;
    fwc_tb.host.id_limit = 4;
    for (int round = 0; round < STORM_ROUNDS; round++) begin
      timeout = 1 + random_below(40);
      interval = 1 + random_below(20);
      fwc_tb.host.check_control_interval = 0;
      fwc_tb.host.config_write(REGISTER_REPLAY_TIMEOUT, 64'(timeout));
      fwc_tb.host.config_write(REGISTER_CONTROL_INTERVAL, 64'(interval));
      wait_settled();
      fwc_tb.host.check_control_interval = 1;
      replays_before = fwc_tb.host.go_back_count;
      storm_on = 1;
      fork
        storm_source(pages);
      join_none
      #(STORM_ROUND_NS);
      storm_on = 0;
      wait_quiet();
      $display("  round %0d: REPLAY_TIMEOUT %0d, CONTROL_INTERVAL %0d, %0d replays, %0d responses checked", round,
               timeout, interval, fwc_tb.host.go_back_count - replays_before, fwc_tb.host.responses_checked);
    end
    fwc_tb.host.check_control_interval = 0;
    fwc_tb.host.check_replay_timing = 0;
    fwc_tb.host.config_write(REGISTER_REPLAY_TIMEOUT, 64'd400);
    fwc_tb.host.config_write(REGISTER_CONTROL_INTERVAL, 64'd1024);
    wait_settled();
    #200.0;
    fwc_tb.host.check_control_interval = 1;
    fwc_tb.host.id_lowest_first = 0;
    fwc_tb.host.id_limit = 64;
    $display("check ok: every replayed DATA flit repeated its first responses and started where the acknowledges allowed");
  endtask

  task automatic run_replay();
    int restarts;
    int flits_before;
    real start;
    fwc_tb.host.check_ack_latency = 0;
    fwc_tb.host.check_replay_timing = 0;
    fwc_tb.host.replay_wait_ns = 300.0;
    fwc_tb.host.config_write(REGISTER_REPLAY_TIMEOUT, 64'd400);
    wait_quiet();
    fwc_tb.host.id_limit = 6;
    fwc_tb.host.drop_block_types = 1 << 1;
    fwc_tb.host.drop_block_with_response = 1;
    traffic(16, 40, 4);
    for (int i = 0; i < 12; i++) begin
      #(300.0 + random_below(400));
      if (i % 3 == 2) begin
        $display("replay: rx_rst_n%0d drops a flit", (i / 3) % 4);
        lane_reset((i / 3) % 4, 24.0 + random_below(8));
      end else begin
        $display("replay: %0d response flits lost", 1 + i % 2);
        fwc_tb.host.drop_block_count = 1 + i % 2;
        wait_injected(5000.0);
      end
    end
    traffic_stop();
    wait_quiet();
    fwc_tb.host.id_limit = 64;
    $display("  %0d responses checked with six IDs", fwc_tb.host.responses_checked);
    $display("check S2 ok: lost response flits replayed, one live request per ID");
    replay_layouts();
    replay_storm();

    $display("replay: corrupted RESTART and RESTART_ACK flits");
    fwc_tb.host.check_control_interval = 0;
    restarts = fwc_tb.host.block_restarts;
    fwc_tb.host.drop_block_types = 1 << 3;
    fwc_tb.host.drop_block_count = 1;
    fwc_tb.host.corrupt_host_types = 1 << 3;
    fwc_tb.host.corrupt_host_count = 1;
    flits_before = fwc_tb.host.new_flits_sent;
    pulse_resets(1'b1, 1'b0, 4'h0, 30.0);

    // A DATA flit sent after the lost RESTART_ACK must not end the restart
    start = $realtime;
    while (fwc_tb.host.block_restarts < restarts + 2) begin
      #20.0;
      if (fwc_tb.host.block_restarts == restarts + 1 && fwc_tb.host.new_flits_sent == flits_before) begin
        fwc_tb.host.config_write(REGISTER_SCRATCH, random64());
        fwc_tb.host.store(address_of(new_page(), 0), random64(), random_line());
        while (fwc_tb.host.new_flits_sent == flits_before) #5.0;
      end
      if ($realtime - start > 3 * RESTART_INTERVAL * fwc_tb.core_period) fail("no RESTART after the first was lost");
    end
    wait_link_up(5000.0);
    wait_quiet();
    fwc_tb.host.check_control_interval = 1;
    $display("check S3 ok: the link restarted after a lost RESTART and a lost RESTART_ACK");
    flush_and_compare("replay");
  endtask

endmodule

// Flash back-end model

`timescale 1ns/1ps

module fwc_tb_flash
  import fwc_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fb_cmd_valid,
  output logic         fb_cmd_ready,
  input  logic         fb_cmd_drain,
  input  logic [27:0]  fb_cmd_page,
  input  logic [3:0]   fb_cmd_slot,
  input  logic         fb_wr_valid,
  output logic         fb_wr_ready,
  input  logic [255:0] fb_wr_data,
  input  logic         fb_wr_last,
  output logic         fb_rd_valid,
  input  logic         fb_rd_ready,
  output logic [255:0] fb_rd_data,
  output logic [3:0]   fb_rd_slot,
  output logic         fb_rd_last
);

  // Page memory, lines written by drains
  logic [511:0] memory [logic [33:0]];

  // Back pressure in percent of cycles
  int cmd_ready_percent = 80;
  int wr_ready_percent = 85;
  int rd_valid_percent = 80;
  bit hold_last_drain_beat = 0;

  // Fixed order of fetch streams, repeated while it is set, so that a test can
  // place the halves of one line from several slots in the fill buffer together
  int schedule [$];
  int schedule_step = 0;
  int queue_depth = 4;
  int fetch_streams = 2;
  logic [63:0] random_state = 64'h1234_5678_9ABC_DEF1;

  // Accepted commands not yet executed
  bit command_drain [$];
  logic [27:0] command_page [$];
  logic [3:0] command_slot [$];

  // Drains whose beats are still being taken, in command order
  logic [27:0] drain_page [$];
  logic [3:0] drain_slot [$];
  logic [255:0] drain_beats [144];
  int drain_beat_count = 0;
  int drains_ready = 0;

  // Fetch streams being returned, up to one per slot of a bank
  localparam int STREAMS = 4;
  bit stream_active [STREAMS];
  logic [3:0] stream_slot [STREAMS];
  logic [27:0] stream_page [STREAMS];
  int stream_beat [STREAMS];
  logic [511:0] stream_lines [STREAMS][64];
  int stream_current = 0;
  bit fetch_taken = 0;
  bit reset_seen = 0;

  // Progress seen by the tests
  int fetches_started = 0;
  int fetch_beats_sent = 0;
  int drains_done = 0;
  int drain_beats_taken = 0;
  int commands_taken = 0;
  int drain_commands = 0;
  logic [27:0] last_drain_page = '0;
  real last_drain_end = -1.0;
  int fetches_of_page [logic [27:0]];
  bit check_enable = 0;
  bit trace = 0;
  longint drain_beat_cycles = 0;
  longint drain_wait_cycles = 0;
  longint drain_idle_cycles = 0;

  // Previous cycle of each output for the handshake rules
  logic last_cmd_valid = '0;
  logic last_cmd_ready = '0;
  logic [32:0] last_cmd_fields = '0;
  logic last_wr_valid = '0;
  logic last_wr_ready = '0;
  logic [256:0] last_wr_fields = '0;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return mix64(random_state);
  endfunction

  function automatic bit chance(input int percent);
    return (random64() % 100) < percent;
  endfunction

  function automatic logic [511:0] line_value(input logic [33:0] line);
    logic [511:0] value;
    value = flash_initial_line(line);
    if (memory.exists(line)) value = memory[line];
    return value;
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL flash: %s at %0.3f ns", message, $realtime);
    $fatal(1, message);
  endfunction

  function automatic int fetch_count(input logic [27:0] page);
    int count;
    count = 0;
    if (fetches_of_page.exists(page)) count = fetches_of_page[page];
    return count;
  endfunction

  function automatic bit slot_fetch_outstanding(input logic [3:0] slot);
    foreach (command_slot[i]) begin
      if (!command_drain[i] && command_slot[i] == slot) return 1;
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_active[s] && stream_slot[s] == slot) return 1;
    end
    return 0;
  endfunction

  // A drain whose last beat was taken has freed its slot, even before it runs
  function automatic bit slot_drain_outstanding(input logic [3:0] slot);
    foreach (drain_slot[i]) begin
      if (drain_slot[i] == slot && !(i == 0 && drains_ready != 0)) return 1;
    end
    return 0;
  endfunction

  // Apply a whole drain through its mask beats
  function automatic void apply_drain(input logic [27:0] page);
    logic [511:0] data;
    logic [63:0] mask;
    logic [33:0] line;
    // Group g carries the page beats of lines 4g to 4g+3, then their mask beat
    for (int l = 0; l < 64; l++) begin
      data = {drain_beats[9*(l/4) + 2*(l%4) + 1], drain_beats[9*(l/4) + 2*(l%4)]};
      mask = drain_beats[9*(l/4) + 8][64*(l%4) +: 64];
      line = {page, l[5:0]};
      if (mask != 64'h0) begin
        memory[line] = merge_line(line_value(line), data, mask);
      end
    end
    drains_done++;
  endfunction

  // Execute commands in the order they were taken
  function automatic void execute_commands();
    int free_stream;
    while (command_drain.size() > 0) begin
      if (command_drain[0]) begin
        if (drains_ready == 0) break;
        apply_drain(command_page[0]);
        drains_ready = 0;
        drain_beat_count = 0;
        void'(drain_page.pop_front());
        void'(drain_slot.pop_front());
      end else begin
        free_stream = -1;
        for (int s = fetch_streams - 1; s >= 0; s--) begin
          if (!stream_active[s]) free_stream = s;
        end
        if (free_stream < 0) break;
        stream_active[free_stream] = 1;
        stream_slot[free_stream] = command_slot[0];
        stream_page[free_stream] = command_page[0];
        stream_beat[free_stream] = 0;
        for (int l = 0; l < 64; l++) begin
          stream_lines[free_stream][l] = line_value({command_page[0], l[5:0]});
        end
        fetches_started++;
      end
      void'(command_drain.pop_front());
      void'(command_page.pop_front());
      void'(command_slot.pop_front());
    end
  endfunction

  function automatic void abandon();
    command_drain.delete();
    command_page.delete();
    command_slot.delete();
    drain_page.delete();
    drain_slot.delete();
    drain_beat_count = 0;
    drains_ready = 0;
    fetch_taken = 0;
    foreach (stream_active[s]) stream_active[s] = 0;
  endfunction

  initial begin
    fb_cmd_ready = 0;
    fb_wr_ready = 0;
    fb_rd_valid = 0;
    fb_rd_data = '0;
    fb_rd_slot = '0;
    fb_rd_last = 0;
    check_enable = 0;
    abandon();
  end

  // Reset as it stood half a cycle before each edge
  bit reset_before_edge = 0;
  always @(negedge core_clk) reset_before_edge = (core_rst_n !== 1'b1);

  // Take transfers at the clock edge. A reset asserted at the edge itself
  // races the outputs' gating, which the testbench top checks on its own.
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (check_enable && reset_before_edge &&
          (fb_cmd_valid !== 1'b0 || fb_wr_valid !== 1'b0 || fb_rd_ready !== 1'b0)) begin
        fail($sformatf("handshake output not 0 in core reset (cmd %b wr %b rd_ready %b)",
                       fb_cmd_valid, fb_wr_valid, fb_rd_ready));
      end
      abandon();
      last_cmd_valid = 0;
      last_wr_valid = 0;
    end else begin
      // Hold rules of the valid/ready ports
      if (check_enable && last_cmd_valid && !last_cmd_ready &&
          (fb_cmd_valid !== 1'b1 || {fb_cmd_drain, fb_cmd_page, fb_cmd_slot} !== last_cmd_fields)) begin
        fail("fb_cmd dropped or changed before its transfer");
      end
      if (check_enable && last_wr_valid && !last_wr_ready &&
          (fb_wr_valid !== 1'b1 || {fb_wr_last, fb_wr_data} !== last_wr_fields)) begin
        fail("fb_wr dropped or changed before its transfer");
      end
      if (check_enable && (^{fb_cmd_valid, fb_wr_valid, fb_rd_ready} === 1'bx)) begin
        fail("unknown handshake output");
      end
      last_cmd_valid = fb_cmd_valid;
      last_cmd_ready = fb_cmd_ready;
      last_cmd_fields = {fb_cmd_drain, fb_cmd_page, fb_cmd_slot};
      last_wr_valid = fb_wr_valid;
      last_wr_ready = fb_wr_ready;
      last_wr_fields = {fb_wr_last, fb_wr_data};

      // Command
      if (fb_cmd_valid && fb_cmd_ready) begin
        if (fb_cmd_drain) begin
          if (slot_fetch_outstanding(fb_cmd_slot)) begin
            fail($sformatf("drain of slot %0d while its fetch is running", fb_cmd_slot));
          end
          drain_page.push_back(fb_cmd_page);
          drain_slot.push_back(fb_cmd_slot);
          drain_commands++;
          last_drain_page = fb_cmd_page;
        end else begin
          if (slot_fetch_outstanding(fb_cmd_slot)) begin
            fail($sformatf("second fetch to slot %0d", fb_cmd_slot));
          end
          if (slot_drain_outstanding(fb_cmd_slot)) begin
            fail($sformatf("fetch to slot %0d before its drain was taken", fb_cmd_slot));
          end
          if (fetches_of_page.exists(fb_cmd_page)) fetches_of_page[fb_cmd_page]++;
          else fetches_of_page[fb_cmd_page] = 1;
        end
        if (trace) begin
          $display("%0.3f flash takes %s page %h slot %0d", $realtime, fb_cmd_drain ? "drain" : "fetch", fb_cmd_page,
                   fb_cmd_slot);
        end
        command_drain.push_back(fb_cmd_drain);
        command_page.push_back(fb_cmd_page);
        command_slot.push_back(fb_cmd_slot);
        commands_taken++;
      end

      // Drain beat
      if (drain_page.size() > 0 && drains_ready == 0) begin
        if (fb_wr_valid && fb_wr_ready) drain_beat_cycles++;
        else if (fb_wr_valid) drain_wait_cycles++;
        else drain_idle_cycles++;
      end
      if (fb_wr_valid && fb_wr_ready) begin
        if (fb_wr_last !== (drain_beat_count == 143)) begin
          fail($sformatf("fb_wr_last %b on drain beat %0d", fb_wr_last, drain_beat_count));
        end
        drain_beats[drain_beat_count] = fb_wr_data;
        drain_beat_count++;
        drain_beats_taken++;
        if (drain_beat_count == 144) begin
          drains_ready = 1;
          last_drain_end = $realtime;
          if (trace) $display("%0.3f flash has the last drain beat", $realtime);
        end
      end

      // Fetch beat
      if (fb_rd_valid && fb_rd_ready) begin
        stream_beat[stream_current]++;
        fetch_beats_sent++;
        if (stream_beat[stream_current] == 128) stream_active[stream_current] = 0;
        fetch_taken = 1;
      end

      execute_commands();
    end
  end

  // Drive the next cycle half a period ahead of its edge
  always @(negedge core_clk) begin
    int beat;
    int choice;
    int active;
    int position;
    int next_step;
    if (core_rst_n !== 1'b1) begin
      fb_cmd_ready <= 0;
      fb_wr_ready <= 0;
      fb_rd_valid <= 0;
      reset_seen = 1;
    end else if (reset_seen) begin
      // Offer a command transfer in the first cycle after reset
      fb_cmd_ready <= 1;
      fb_wr_ready <= 0;
      fb_rd_valid <= 0;
      reset_seen = 0;
    end else begin
      fb_cmd_ready <= (command_drain.size() < queue_depth) && chance(cmd_ready_percent);
      fb_wr_ready <= (drain_page.size() > 0) && (drains_ready == 0) && chance(wr_ready_percent) &&
                     !(hold_last_drain_beat && drain_beat_count == 143);
      if (fetch_taken) begin
        fb_rd_valid <= 0;
      end
      if (!fb_rd_valid || fetch_taken) begin
        fetch_taken = 0;
        choice = -1;
        next_step = schedule_step;
        active = 0;
        foreach (stream_active[s]) active += stream_active[s];

        // Follow the schedule, skipping streams that have ended
        for (int k = 0; k < schedule.size() && choice < 0; k++) begin
          position = (schedule_step + k) % schedule.size();
          if (stream_active[schedule[position]]) begin
            choice = schedule[position];
            next_step = (position + 1) % schedule.size();
          end
        end

        // Otherwise take an active stream at random
        if (choice < 0 && active > 0) begin
          position = active > 1 ? int'(random64() % 64'(active)) : 0;
          foreach (stream_active[s]) begin
            if (stream_active[s] && choice < 0) begin
              if (position == 0) choice = s;
              position--;
            end
          end
        end

        if (choice >= 0 && chance(rd_valid_percent)) begin
          beat = stream_beat[choice];
          stream_current = choice;
          schedule_step = next_step;
          fb_rd_valid <= 1;
          fb_rd_data <= stream_lines[choice][beat/2][256*(beat%2) +: 256];
          fb_rd_slot <= stream_slot[choice];
          fb_rd_last <= (beat == 127);
        end
      end
    end
  end

endmodule

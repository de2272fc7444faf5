// Host link model

`timescale 1ns/1ps

module fwc_tb_host
  import fwc_tb_pkg::*;
(
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  output logic [63:0] rx_data0,
  output logic [63:0] rx_data1,
  output logic [63:0] rx_data2,
  output logic [63:0] rx_data3,
  input  logic        tx_clk,
  input  logic [63:0] tx_data0,
  input  logic [63:0] tx_data1,
  input  logic [63:0] tx_data2,
  input  logic [63:0] tx_data3,
  input  logic        core_rst_n,
  input  logic        tx_rst_n
);

  typedef struct {
    int kind;
    logic [39:0] address;
    logic [63:0] enables;
    logic [511:0] data;
    int register_number;
    logic [63:0] value;
    logic [63:0] mask;
    bit model;
    int tag;
    int slot;
  } request_t;

  // Settings, written by the test before and during a run
  int skew [4] = '{0, 0, 0, 0};
  real rx_period = 1.0;
  real tx_period = 1.0;
  real core_period = 0.7407;
  real turnaround_ns = 16.0;
  real replay_wait_ns = 500.0;
  real ack_bound_ns = 150.0;
  bit check_ack_latency = 1;
  bit hold_new_data = 0;
  bit send_markers = 0;
  bit freeze_ack = 0;
  bit control_flits_off = 0;
  logic [7:0] frozen_ack = 8'd0;
  bit ack_resend = 0;
  int id_limit = 64;
  bit id_lowest_first = 0;
  logic [63:0] random_state = 64'h0DDC_0FFE_E0DD_F00D;

  // Error injection
  int corrupt_host_count = 0;
  int corrupt_host_types = 0;
  int drop_block_count = 0;
  int drop_block_types = 0;
  bit drop_block_with_response = 0;

  // Beats to send at the next flit boundaries in place of an IDLE beat or a
  // flit, each followed by a MARKER beat so that the receiver aligns again
  logic [255:0] boundary_beats [$];
  int boundary_beats_sent = 0;

  // Requests waiting for a flit
  request_t requests [$];

  // One live request per ID
  bit id_live [64];
  int id_kind [64];
  logic [511:0] id_data [64];
  int id_register [64];
  logic [7:0] id_status [64];
  logic [63:0] id_mask [64];
  int id_tag [64];
  real id_sent [64];
  logic [39:0] id_address [64];
  int id_snapshot [64][3];
  longint id_beat [64];
  int id_pointer = 0;
  int live_count = 0;

  // Results of tagged requests
  logic [63:0] tag_value [int];
  real tag_latency [int];
  real tag_arrival [int];
  int tag_snapshot [int][3];
  longint tag_beat [int];

  // Transmit side
  logic [7:0] next_seq = '0;
  logic [7:0] oldest_seq = '0;
  logic [7:0] replay_seq = '0;
  bit replaying = 0;
  logic [1919:0] sent_body [256];
  int sent_malformed [256];
  real sent_end [256];
  logic [7:0] limit_now = '0;
  logic [7:0] limit_value [$];
  real limit_time [$];
  logic [7:0] ack_sent = '0;
  logic [7:0] ack_delivered = '0;
  bit receiver_searching = 0;
  real last_ack_move = 0.0;
  bit link_up = 0;
  bit restart_ack_pending = 0;
  logic [7:0] restart_ack_number = '0;

  // Beat stream shared by the four lanes
  logic [255:0] beat_ring [64];
  longint beats_made = 0;
  longint lane_count [4] = '{0, 0, 0, 0};
  logic [2047:0] current_flit = '0;
  int current_beat = 0;
  int idle_beats = 0;
  int marker_due = 4;
  int force_marker_beats = 4;
  int max_skew = 0;

  // Time each lane drives one chosen beat
  longint watch_beat = -1;
  real watch_time [4] = '{-1.0, -1.0, -1.0, -1.0};

  // Last falling edge of each lane clock, at which the lane drives its next word
  real lane_edge [4] = '{-1.0, -1.0, -1.0, -1.0};

  // Traffic counts
  longint data_flit_beats [$];
  int data_flits_sent = 0;
  int new_flits_sent = 0;
  int control_flits_sent = 0;
  int host_replays = 0;

  // The block's counters as the host predicts them
  logic [7:0] model_expected = '0;
  int model_crc = 0;
  int model_seq = 0;
  int request_malformed = 0;
  int crc_run = 0;

  // Receive side
  logic [2047:0] receive_flit = '0;
  int receive_beat = 0;
  real receive_start = 0.0;
  logic [7:0] expected_seq = '0;
  bit lost_pending = 0;
  logic [1919:0] received_body [256];
  bit received_valid [256];
  logic [7:0] last_limit = '0;
  real last_limit_change = 0.0;
  logic [7:0] last_ack = '0;
  int rx_idle_run = 0;
  int marker_run = 0;
  int best_marker_run = 0;
  bit after_reset = 0;
  bit core_reset_seen = 1;
  int restart_expected = 0;
  real last_restart_time = 0.0;
  real last_block_flit = 0.0;
  bit last_was_restart = 0;
  real last_values_change = 0.0;
  int block_flits = 0;
  int block_data_flits = 0;
  int block_control_flits = 0;
  int block_restarts = 0;
  int block_dropped = 0;
  int go_back_count = 0;
  logic [7:0] last_data_seq = '0;
  bit last_data_valid = 0;
  int responses_checked = 0;
  int config_checked = 0;
  bit check_enable = 0;
  bit check_replay_timing = 1;
  bit reset_since_flit = 0;
  bit trace = 0;
  real max_ack_latency = 0.0;
  real pending_ack_time [256];
  real pending_ack_pause [256];
  real ack_pause = 0.0;
  real last_flit_pause = 0.0;
  bit pending_ack [256];
  int control_interval_cycles = 1024;
  bit check_control_interval = 1;
  real last_interval_control = 0.0;
  real max_read_latency = 0.0;
  real ack_moves [$];
  logic [7:0] ack_move_values [$];
  real ack_move_written [$];
  real block_first_seen [256];
  logic [7:0] block_next_seq = '0;
  logic [1919:0] first_body [256];
  real ack_cover_ns = 0.0;
  real replay_start [$];
  logic [7:0] replay_first [$];
  int replay_timeout_cycles = 2048;
  bit tx_reset_seen = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL host: %s at %0.3f ns", message, $realtime);
    $fatal(1, message);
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

  initial begin
    reset_link_state();
    link_up = 0;
    rx_data0 = IDLE_WORD;
    rx_data1 = IDLE_WORD;
    rx_data2 = IDLE_WORD;
    rx_data3 = IDLE_WORD;
  end

  // Abandon everything the link carried, as a RESTART asks
  function automatic void reset_link_state();
    for (int i = 0; i < 64; i++) begin
      id_live[i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      received_valid[i] = 0;
      pending_ack[i] = 0;
    end
    live_count = 0;
    next_seq = 8'd0;
    oldest_seq = 8'd0;
    replay_seq = 8'd0;
    replaying = 0;
    limit_now = 8'(FLIT_BUFFERS);
    limit_value.delete();
    limit_time.delete();
    ack_sent = 8'd0;
    ack_delivered = 8'd0;
    ack_moves.delete();
    ack_move_values.delete();
    ack_move_written.delete();
    block_next_seq = 8'd0;
    expected_seq = 8'd0;
    lost_pending = 0;
    last_limit = 8'(FLIT_BUFFERS);
    last_ack = 8'd0;
    last_ack_move = $realtime;
    model_expected = 8'd0;
    crc_run = 0;
    last_data_valid = 0;
  endfunction

  // Requests from the test

  function automatic void push_request(input request_t request);
    requests.push_back(request);
  endfunction

  function automatic request_t blank_request(input int kind);
    request_t request;
    request.kind = kind;
    request.address = '0;
    request.enables = '0;
    request.data = '0;
    request.register_number = 0;
    request.value = '0;
    request.mask = '0;
    request.model = 1;
    request.tag = -1;
    request.slot = 0;
    return request;
  endfunction

  function automatic void store(input logic [39:0] address, input logic [63:0] enables, input logic [511:0] data);
    request_t request;
    request = blank_request(REQUEST_STORE);
    request.address = address;
    request.enables = enables;
    request.data = data;
    push_request(request);
  endfunction

  function automatic void read(input logic [39:0] address, input int tag);
    request_t request;
    request = blank_request(REQUEST_READ);
    request.address = address;
    request.tag = tag;
    push_request(request);
  endfunction

  function automatic void config_read(input int number, input int tag);
    request_t request;
    request = blank_request(REQUEST_CONFIG_READ);
    request.register_number = number;
    request.tag = tag;
    push_request(request);
  endfunction

  function automatic void config_read_expect(input int number, input int tag, input logic [63:0] value,
                                             input logic [63:0] mask);
    request_t request;
    request = blank_request(REQUEST_CONFIG_READ);
    request.register_number = number;
    request.tag = tag;
    request.model = 0;
    request.value = value;
    request.mask = mask;
    push_request(request);
  endfunction

  function automatic void config_write(input int number, input logic [63:0] value);
    request_t request;
    request = blank_request(REQUEST_CONFIG_WRITE);
    request.register_number = number;
    request.value = value;
    push_request(request);
  endfunction

  function automatic void flit_break();
    push_request(blank_request(REQUEST_BREAK));
  endfunction

  function automatic void unknown_slot(input logic [7:0] slot_type);
    request_t request;
    request = blank_request(REQUEST_UNKNOWN);
    request.value = {56'h0, slot_type};
    push_request(request);
  endfunction

  function automatic void empty_slot();
    push_request(blank_request(REQUEST_EMPTY));
  endfunction

  function automatic void late_store(input int slot);
    request_t request;
    request = blank_request(REQUEST_LATE_STORE);
    request.slot = slot;
    request.address = random64();
    request.enables = random64();
    request.data = {8{random64()}};
    push_request(request);
  endfunction

  // Flit building

  function automatic int free_id();
    int id;
    if (id_lowest_first) begin
      for (int i = 0; i < id_limit; i++) begin
        if (!id_live[i]) return i;
      end
      return -1;
    end
    for (int i = 0; i < id_limit; i++) begin
      id = (id_pointer + i) % id_limit;
      if (!id_live[id]) begin
        id_pointer = (id + 1) % id_limit;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void fill_junk(inout logic [1919:0] body, input int first_byte, input int last_byte);
    logic [63:0] junk;
    for (int i = first_byte; i <= last_byte; i++) begin
      if ((i - first_byte) % 8 == 0) junk = random64();
      body[8*i +: 8] = junk[8*((i - first_byte) % 8) +: 8];
    end
  endfunction

  function automatic void fill_empty(inout logic [1919:0] body, input int slot);
    fill_junk(body, 16*slot, 16*slot + 15);
    body[128*slot +: 8] = SLOT_EMPTY;
  endfunction

  // Take requests in order while they fit one flit
  function automatic int build_flit(output logic [1919:0] body, output int malformed);
    int slot;
    int id;
    request_t request;
    logic [63:0] value;
    logic [7:0] status;
    logic [63:0] mask;
    slot = 0;
    malformed = 0;
    body = '0;
    while (requests.size() > 0) begin
      request = requests[0];
      if (request.kind == REQUEST_BREAK) begin
        void'(requests.pop_front());
        if (slot > 0) break;
        continue;
      end
      if (request.kind == REQUEST_STORE) begin
        if (slot > 10) break;
        fill_junk(body, 16*slot, 16*slot + 15);
        body[128*slot +: 8] = SLOT_STORE;
        body[128*slot + 16 +: 40] = {request.address[39:6], 6'(random64())};
        body[128*slot + 64 +: 64] = request.enables;
        body[128*(slot+1) +: 512] = request.data;
        fwc_tb.reference.store(request.address[39:6], request.enables, request.data);
        slot += 5;
      end else if (request.kind == REQUEST_READ || request.kind == REQUEST_CONFIG_READ) begin
        if (slot > 14) break;
        id = free_id();
        if (id < 0) break;
        fill_junk(body, 16*slot, 16*slot + 15);
        body[128*slot + 8 +: 8] = (8'(random64()) & 8'hC0) | 8'(id);
        id_live[id] = 1;
        live_count++;
        id_kind[id] = request.kind;
        id_tag[id] = request.tag;
        id_sent[id] = -1.0;
        id_snapshot[id][0] = model_crc;
        id_snapshot[id][1] = model_seq;
        id_snapshot[id][2] = request_malformed;
        id_beat[id] = beats_made;
        if (request.kind == REQUEST_READ) begin
          body[128*slot +: 8] = SLOT_READ;
          body[128*slot + 16 +: 40] = {request.address[39:6], 6'(random64())};
          id_data[id] = fwc_tb.reference.read_line(request.address[39:6]);
          id_address[id] = request.address;
        end else begin
          body[128*slot +: 8] = SLOT_CONFIG_READ;
          body[128*slot + 16 +: 8] = 8'(request.register_number);
          fwc_tb.reference.expect_register(request.register_number, value, status, mask);
          if (!request.model) begin
            value = request.value;
            mask = request.mask;
          end
          id_register[id] = request.register_number;
          id_status[id] = status;
          id_data[id] = {448'h0, value};
          id_mask[id] = mask;
        end
        slot += 1;
      end else if (request.kind == REQUEST_CONFIG_WRITE) begin
        if (slot > 14) break;
        fill_junk(body, 16*slot, 16*slot + 15);
        body[128*slot +: 8] = SLOT_CONFIG_WRITE;
        body[128*slot + 16 +: 8] = 8'(request.register_number);
        body[128*slot + 64 +: 64] = request.value;
        fwc_tb.reference.write_register(request.register_number, request.value);
        if (request.register_number == REGISTER_CONTROL_INTERVAL) begin
          control_interval_cycles = int'(request.value[15:0]);
        end
        if (request.register_number == REGISTER_REPLAY_TIMEOUT) begin
          replay_timeout_cycles = int'(request.value[15:0]);
        end
        slot += 1;
      end else if (request.kind == REQUEST_EMPTY) begin
        if (slot > 14) break;
        fill_empty(body, slot);
        slot += 1;
      end else if (request.kind == REQUEST_UNKNOWN) begin
        if (slot > 14) break;
        fill_junk(body, 16*slot, 16*slot + 15);
        body[128*slot +: 8] = request.value[7:0];
        malformed += 1;
        request_malformed += 1;
        slot += 1;
      end else if (request.kind == REQUEST_LATE_STORE) begin
        if (slot > request.slot) break;
        while (slot < request.slot) begin
          fill_empty(body, slot);
          slot++;
        end
        // The slots behind an ignored store look like reads and must stay ignored
        fill_junk(body, 16*slot, 16*15 - 1);
        body[128*slot +: 8] = SLOT_STORE;
        body[128*slot + 16 +: 40] = request.address;
        for (int s = slot + 1; s < 15; s++) begin
          body[128*s +: 8] = SLOT_READ;
        end
        malformed += 15 - slot;
        request_malformed += 15 - slot;
        slot = 15;
      end
      void'(requests.pop_front());
    end
    for (int s = slot; s < 15; s++) begin
      fill_empty(body, s);
    end
    return slot;
  endfunction

  // Trailer, CRC and injected corruption
  function automatic bit start_flit(input logic [7:0] kind, input logic [7:0] seq, input logic [1919:0] body,
                                    input logic [7:0] number, input int malformed);
    logic [2047:0] flit;
    bit corrupt;
    int bit_index;
    flit = '0;
    flit[1919:0] = body;
    flit[8*240 +: 8] = kind;
    flit[8*241 +: 8] = (kind == HOST_DATA) ? seq : 8'h00;
    flit[8*242 +: 8] = ack_value();
    flit[8*244 +: 8] = number;
    flit[8*252 +: 32] = flit_crc(flit);
    ack_sent = ack_value();
    ack_resend = 0;
    corrupt = 0;
    if (corrupt_host_count > 0 && corrupt_host_types[kind[1:0]]) begin
      corrupt = 1;
      corrupt_host_count--;
      bit_index = 64 + random_below(2048 - 64);
      flit[bit_index] = ~flit[bit_index];
    end

    // Only a flit that the block takes moves its view of the acknowledge
    if (!corrupt && !receiver_searching && ack_value() != ack_delivered) begin
      ack_moves.push_back($realtime + (7 + max_skew) * rx_period);
      ack_move_values.push_back(ack_value());
      ack_move_written.push_back(flit_written(beats_made));
      if (ack_moves.size() > 8) begin
        void'(ack_moves.pop_front());
        void'(ack_move_values.pop_front());
        void'(ack_move_written.pop_front());
      end
      ack_delivered = ack_value();
    end

    // Predict the block's view in link order
    if (corrupt) begin
      model_crc++;
      crc_run++;
      if (crc_run == 4) receiver_searching = 1;
    end else begin
      crc_run = 0;
      if (kind == HOST_DATA) begin
        if (seq == model_expected) begin
          model_expected++;
        end else begin
          model_seq++;
        end
      end else if (kind == HOST_RESTART_ACK) begin
        model_expected = 8'd0;
      end
    end
    if (trace) begin
      $display("%0.3f host sends %02h seq %0d ack %0d%s", $realtime, kind, seq, ack_value(), corrupt ? " corrupted" : "");
    end
    current_flit = flit;
    current_beat = 0;
    idle_beats = 0;
    return corrupt;
  endfunction

  function automatic logic [7:0] ack_value();
    return freeze_ack ? frozen_ack : expected_seq;
  endfunction

  // Deadline for the block's acknowledge of a DATA flit
  function automatic void expect_ack(input logic [7:0] seq, input bit corrupt, input real now);
    pending_ack[seq] = !corrupt;
    pending_ack_time[seq] = now + (7 + max_skew) * rx_period + rx_period / 2.0;
    pending_ack_pause[seq] = ack_pause;
  endfunction

  function automatic void set_skew(input int lane0, input int lane1, input int lane2, input int lane3);
    skew[0] = lane0;
    skew[1] = lane1;
    skew[2] = lane2;
    skew[3] = lane3;
    max_skew = 0;
    for (int k = 0; k < 4; k++) begin
      if (skew[k] > max_skew) max_skew = skew[k];
    end
  endfunction

  // Time at which a lane drives a beat, counted from its last falling edge
  function automatic real beat_drive_time(input int lane, input longint index);
    return lane_edge[lane] + real'(index + longint'(skew[lane]) - (lane_count[lane] - 1)) * rx_period;
  endfunction

  // Time at which the host chooses a beat, when the first lane drives it
  function automatic real beat_choice_time(input longint index);
    real earliest;
    earliest = beat_drive_time(0, index);
    for (int k = 1; k < 4; k++) begin
      if (beat_drive_time(k, index) < earliest) earliest = beat_drive_time(k, index);
    end
    return earliest;
  endfunction

  // Write of a flit's last word into the last elastic buffer: each lane
  // samples a word half a period after driving it and writes it a period later
  function automatic real flit_written(input longint first_beat);
    real latest;
    latest = 0.0;
    for (int k = 0; k < 4; k++) begin
      if (beat_drive_time(k, first_beat + 7) + 1.5 * rx_period > latest) begin
        latest = beat_drive_time(k, first_beat + 7) + 1.5 * rx_period;
      end
    end
    return latest;
  endfunction

  // Choose the next beat of the link
  function automatic logic [255:0] next_beat();
    logic [255:0] beat;
    logic [1919:0] body;
    int malformed;
    real now;
    now = $realtime;
    if (current_beat > 0) begin
      beat = current_flit[256*current_beat +: 256];
      current_beat = (current_beat + 1) % 8;
      return beat;
    end

    // Limits that reached the host a turnaround ago
    while (limit_time.size() > 0 && limit_time[0] <= now) begin
      limit_now = limit_value[0];
      void'(limit_time.pop_front());
      void'(limit_value.pop_front());
    end

    // Go back to the acknowledge when it has not moved
    if (link_up && next_seq != oldest_seq && !replaying && now - last_ack_move > replay_wait_ns) begin
      replaying = 1;
      replay_seq = oldest_seq;
      last_ack_move = now;
      host_replays++;
    end

    if (force_marker_beats > 0 || send_markers) begin
      if (force_marker_beats > 0) force_marker_beats--;
      idle_beats = 0;
      receiver_searching = 0;
      return {4{MARKER_WORD}};
    end
    if (boundary_beats.size() > 0 && link_up && !receiver_searching) begin
      // The receiver loses alignment on it, discards it while it searches,
      // and aligns on the MARKER that follows
      beat = boundary_beats.pop_front();
      boundary_beats_sent++;
      force_marker_beats = 1;
      receiver_searching = 1;
      idle_beats = 0;
      if (trace) $display("%0.3f host sends boundary beat %h", $realtime, beat);
      return beat;
    end
    if (restart_ack_pending) begin
      restart_ack_pending = 0;
      link_up = 1;
      body = '0;
      void'(start_flit(HOST_RESTART_ACK, 8'h00, body, restart_ack_number, 0));
    end else if (link_up && replaying && seq_before(replay_seq, limit_now)) begin
      expect_ack(replay_seq, start_flit(HOST_DATA, replay_seq, sent_body[replay_seq], 8'h00,
                                        sent_malformed[replay_seq]), now);
      data_flit_beats.push_back(beats_made);
      data_flits_sent++;
      replay_seq++;
      if (replay_seq == next_seq) replaying = 0;
    end else if (link_up && !replaying && !hold_new_data && seq_before(next_seq, limit_now) &&
                 8'(next_seq - oldest_seq) < 8'd127 && requests.size() > 0 &&
                 build_flit(body, malformed) > 0) begin
      // The replay wait starts with the first flit outstanding
      if (next_seq == oldest_seq) last_ack_move = now;
      sent_body[next_seq] = body;
      sent_malformed[next_seq] = malformed;
      sent_end[next_seq] = now + (7 + max_skew) * rx_period + rx_period / 2.0;
      for (int i = 0; i < 64; i++) begin
        if (id_live[i] && id_sent[i] < 0.0) id_sent[i] = sent_end[next_seq];
      end
      expect_ack(next_seq, start_flit(HOST_DATA, next_seq, body, 8'h00, malformed), now);
      data_flit_beats.push_back(beats_made);
      data_flits_sent++;
      new_flits_sent++;
      next_seq++;
    end else if (link_up && !control_flits_off && (ack_value() != ack_sent || ack_resend) &&
                 seq_before(next_seq, limit_now)) begin
      // A CONTROL flit takes a flit buffer too, so it waits for a free one
      body = '0;
      void'(start_flit(HOST_CONTROL, 8'h00, body, 8'h00, 0));
      control_flits_sent++;
    end else begin
      idle_beats++;
      if (idle_beats >= marker_due) begin
        idle_beats = 0;
        marker_due = 1 + random_below(31);
        receiver_searching = 0;
        return {4{MARKER_WORD}};
      end
      return {4{IDLE_WORD}};
    end
    current_beat = 1;
    return current_flit[255:0];
  endfunction

  function automatic void make_beats(input longint index);
    while (beats_made <= index) begin
      beat_ring[beats_made % 64] = next_beat();
      beats_made++;
    end
  endfunction

  function automatic logic [63:0] lane_word(input int lane);
    longint index;
    index = lane_count[lane] - longint'(skew[lane]);
    lane_count[lane]++;
    lane_edge[lane] = $realtime;
    if (index == watch_beat) watch_time[lane] = $realtime;
    if (index < 0) return IDLE_WORD;
    make_beats(index);
    return beat_ring[index % 64][64*lane +: 64];
  endfunction

  // Drive each lane half a period ahead of its capture edge
  always @(negedge rx_clk0) rx_data0 <= lane_word(0);
  always @(negedge rx_clk1) rx_data1 <= lane_word(1);
  always @(negedge rx_clk2) rx_data2 <= lane_word(2);
  always @(negedge rx_clk3) rx_data3 <= lane_word(3);

  // Receive side

  function automatic logic [7:0] flit_byte(input logic [2047:0] flit, input int index);
    return flit[8*index +: 8];
  endfunction

  function automatic void check_zero(input logic [2047:0] flit, input int first_byte, input int last_byte,
                                     input string what);
    for (int i = first_byte; i <= last_byte; i++) begin
      if (flit[8*i +: 8] !== 8'h00) begin
        fail($sformatf("%s: byte %0d is %02h, not zero", what, i, flit[8*i +: 8]));
      end
    end
  endfunction

  // Acknowledge and limit of every good block flit
  function automatic void take_trailer(input logic [7:0] ack, input logic [7:0] limit, input real now);
    logic [7:0] span;
    span = next_seq - oldest_seq;
    if (8'(ack - oldest_seq) > span) begin
      fail($sformatf("acknowledge %0d outside the flits sent (%0d to %0d)", ack, oldest_seq, next_seq));
    end
    if (8'(limit - ack) > 8'(FLIT_BUFFERS)) begin
      fail($sformatf("limit %0d more than %0d ahead of acknowledge %0d", limit, FLIT_BUFFERS, ack));
    end
    if (seq_before(limit, last_limit)) begin
      fail($sformatf("limit moved back from %0d to %0d", last_limit, limit));
    end
    if (ack != last_ack || limit != last_limit) begin
      last_values_change = now;
    end
    for (logic [7:0] s = oldest_seq; s != ack; s++) begin
      if (pending_ack[s]) begin
        pending_ack[s] = 0;
        if (now - pending_ack_time[s] > max_ack_latency) max_ack_latency = now - pending_ack_time[s];
      end
    end
    if (ack != oldest_seq) begin
      oldest_seq = ack;
      last_ack_move = now;
      if (replaying && seq_before(replay_seq, ack)) replay_seq = ack;
      if (replaying && replay_seq == next_seq) replaying = 0;
    end
    if (limit != last_limit) begin
      limit_value.push_back(limit);
      limit_time.push_back(now + turnaround_ns - rx_period);
      last_limit_change = now;
    end
    last_ack = ack;
    last_limit = limit;
  endfunction

  function automatic void take_responses(input logic [2047:0] flit, input real start);
    int slot;
    int id;
    logic [7:0] kind;
    logic [511:0] data;
    slot = 0;
    while (slot < 15) begin
      kind = flit_byte(flit, 16*slot);
      if (kind == SLOT_EMPTY) begin
        check_zero(flit, 16*slot + 1, 16*slot + 15, "empty response slot");
        slot += 1;
      end else if (kind == SLOT_READ_RESPONSE) begin
        if (slot > 10) fail($sformatf("read response in slot %0d", slot));
        id = int'(flit_byte(flit, 16*slot + 1));
        if (id > 63) fail($sformatf("read response ID byte %02h", id));
        if (flit_byte(flit, 16*slot + 2) != 8'h00) fail("read response status not 0");
        check_zero(flit, 16*slot + 3, 16*slot + 15, "read response slot");
        if (!id_live[id] || id_kind[id] != REQUEST_READ) fail($sformatf("read response for ID %0d, which has no live read", id));
        data = flit[128*(slot+1) +: 512];
        if (data !== id_data[id]) begin
          fail($sformatf("read ID %0d of line %h returned %h, expected %h (differs in %h)", id, id_address[id][39:6], data,
                         id_data[id], data ^ id_data[id]));
        end
        if (id_tag[id] >= 0) begin
          tag_value[id_tag[id]] = data[63:0];
          tag_latency[id_tag[id]] = start - id_sent[id];
          tag_beat[id_tag[id]] = id_beat[id];
          tag_arrival[id_tag[id]] = start;
        end
        if (start - id_sent[id] > max_read_latency) max_read_latency = start - id_sent[id];
        id_live[id] = 0;
        live_count--;
        responses_checked++;
        slot += 5;
      end else if (kind == SLOT_CONFIG_RESPONSE) begin
        id = int'(flit_byte(flit, 16*slot + 1));
        if (id > 63) fail($sformatf("configuration response ID byte %02h", id));
        check_zero(flit, 16*slot + 4, 16*slot + 7, "configuration response slot");
        if (!id_live[id] || id_kind[id] != REQUEST_CONFIG_READ) begin
          fail($sformatf("configuration response for ID %0d, which has no live configuration read", id));
        end
        if (int'(flit_byte(flit, 16*slot + 2)) != id_register[id]) begin
          fail($sformatf("configuration response ID %0d names register %0d, not %0d", id,
                         flit_byte(flit, 16*slot + 2), id_register[id]));
        end
        if (flit_byte(flit, 16*slot + 3) != id_status[id]) begin
          fail($sformatf("register %0d status %0d, expected %0d", id_register[id], flit_byte(flit, 16*slot + 3),
                         id_status[id]));
        end
        data[63:0] = flit[128*slot + 64 +: 64];
        if (((data[63:0] ^ id_data[id][63:0]) & id_mask[id]) != 64'h0) begin
          fail($sformatf("register %0d read %h, expected %h under mask %h", id_register[id], data[63:0],
                         id_data[id][63:0], id_mask[id]));
        end
        if (id_tag[id] >= 0) begin
          tag_value[id_tag[id]] = data[63:0];
          tag_latency[id_tag[id]] = start - id_sent[id];
          tag_beat[id_tag[id]] = id_beat[id];
          for (int i = 0; i < 3; i++) tag_snapshot[id_tag[id]][i] = id_snapshot[id][i];
        end
        id_live[id] = 0;
        live_count--;
        config_checked++;
        slot += 1;
      end else begin
        fail($sformatf("response slot %0d has type %02h", slot, kind));
      end
    end
  endfunction

  // Answer a RESTART and start over from the flash content
  function automatic void take_restart(input logic [2047:0] flit, input real now);
    logic [7:0] number;
    number = flit_byte(flit, 244);
    check_zero(flit, 0, 239, "RESTART slots");
    if (flit_byte(flit, 242) != 8'd0) fail("RESTART acknowledge not 0");
    if (flit_byte(flit, 243) != 8'(FLIT_BUFFERS)) fail($sformatf("RESTART limit %0d", flit_byte(flit, 243)));
    if (int'(number) != restart_expected % 256) begin
      fail($sformatf("RESTART number %0d, expected %0d", number, restart_expected));
    end
    if (last_was_restart) begin
      if (now - last_restart_time < RESTART_INTERVAL * core_period - 40.0 ||
          now - last_restart_time > RESTART_INTERVAL * core_period + 60.0) begin
        fail($sformatf("RESTART repeated after %0.1f ns", now - last_restart_time));
      end
    end
    restart_expected++;
    last_restart_time = now;
    last_was_restart = 1;
    replay_timeout_cycles = 2048;
    core_reset_seen = 0;
    reset_link_state();
    fwc_tb.reference.lines = fwc_tb.flash.memory;
    fwc_tb.reference.reset_registers();
    control_interval_cycles = 1024;
    restart_ack_pending = 1;
    restart_ack_number = number;
    link_up = 0;
    block_restarts++;
  endfunction

  function automatic void take_data(input logic [2047:0] flit, input real start);
    logic [7:0] seq;
    seq = flit_byte(flit, 241);
    if (seq == expected_seq) begin
      take_responses(flit, start);
      received_body[seq] = flit[1919:0];
      received_valid[seq] = 1;
      received_valid[8'(seq + 128)] = 0;
      expected_seq++;
      lost_pending = 0;
    end else if (seq_before(seq, expected_seq)) begin
      if (8'(expected_seq - seq) > 8'(REPLAY_FLITS)) begin
        fail($sformatf("DATA flit %0d sent again, more than %0d behind %0d", seq, REPLAY_FLITS, expected_seq));
      end
      if (received_valid[seq]) note_replay_headers(flit);
      ack_resend = 1;
    end else if (!lost_pending) begin
      fail($sformatf("DATA flit %0d skips expected %0d", seq, expected_seq));
    end
  endfunction

  // Response headers of each slot and sequence number modulo 8 seen again in a replay
  bit replay_header [8][15];

  function automatic void note_replay_headers(input logic [2047:0] flit);
    int slot;
    slot = 0;
    while (slot < 15) begin
      if (flit_byte(flit, 16*slot) != SLOT_EMPTY) replay_header[flit_byte(flit, 241) % 8][slot] = 1;
      slot += (flit_byte(flit, 16*slot) == SLOT_READ_RESPONSE && slot <= 10) ? 5 : 1;
    end
  endfunction

  function automatic int replay_header_count();
    int count;
    count = 0;
    foreach (replay_header[entry, slot]) count += replay_header[entry][slot];
    return count;
  endfunction

  // Slot layout for the trace: R read response and its data, C configuration response, . empty
  function automatic string slot_map(input logic [2047:0] flit);
    string map;
    int slot;
    map = "";
    slot = 0;
    while (slot < 15) begin
      if (flit_byte(flit, 16*slot) == SLOT_READ_RESPONSE && slot <= 10) begin
        map = {map, "Rdddd"};
        slot += 5;
      end else begin
        map = {map, flit_byte(flit, 16*slot) == SLOT_CONFIG_RESPONSE ? "C" :
                    flit_byte(flit, 16*slot) == SLOT_EMPTY ? "." : "?"};
        slot += 1;
      end
    end
    return map;
  endfunction

  // Slot of a response flit as the failure messages name it
  function automatic string slot_name(input logic [1919:0] body, input int slot);
    int header;
    header = 0;
    while (header < 15) begin
      if (body[128*header +: 8] == SLOT_READ_RESPONSE && header <= 10) begin
        if (slot == header) return $sformatf("read response ID %0d", body[128*header + 8 +: 8]);
        if (slot < header + 5) return $sformatf("data of ID %0d", body[128*header + 8 +: 8]);
        header += 5;
      end else begin
        if (slot == header) begin
          case (body[128*header +: 8])
            SLOT_EMPTY: return "empty";
            SLOT_CONFIG_RESPONSE: return $sformatf("configuration response ID %0d", body[128*header + 8 +: 8]);
            default: return $sformatf("type %02h", body[128*header +: 8]);
          endcase
        end
        header += 1;
      end
    end
    return "";
  endfunction

  // Every copy of a DATA flit carries the responses of its first sending,
  // whether or not the host took that copy
  function automatic void check_replay_contents(input logic [2047:0] flit);
    logic [7:0] seq;
    seq = flit_byte(flit, 241);
    if (seq == block_next_seq) begin
      first_body[seq] = flit[1919:0];
      block_next_seq++;
    end else if (seq_before(seq, block_next_seq) && 8'(block_next_seq - seq) <= 8'(REPLAY_FLITS)) begin
      for (int slot = 0; slot < 15; slot++) begin
        if (flit[128*slot +: 128] !== first_body[seq][128*slot +: 128]) begin
          fail($sformatf("replay contents: DATA flit %0d sent again with slot %0d (%s) %h, first sent with %h (%s)",
                         seq, slot, slot_name(flit[1919:0], slot), flit[128*slot +: 128],
                         first_body[seq][128*slot +: 128], slot_name(first_body[seq], slot)));
        end
      end
    end else begin
      fail($sformatf("DATA flit %0d is neither the next new flit %0d nor one of the last %0d", seq, block_next_seq,
                     REPLAY_FLITS));
    end
  endfunction

  // A replay starts at the oldest flit that the block can know to be
  // unacknowledged: never after the host's last acknowledge, and never at a
  // flit that an acknowledge had covered for longer than ack_cover_ns when the
  // replay's first beat left the block
  function automatic void check_replay_first(input logic [7:0] seq, input real start);
    logic [7:0] covered;
    bit known;
    if (seq_before(ack_sent, seq)) begin
      fail($sformatf("replay start: DATA flit %0d sent again first, but the host acknowledges only up to %0d, so %0d was left out",
                     seq, ack_sent, ack_sent));
    end
    known = 0;
    foreach (ack_move_written[i]) begin
      if (ack_move_written[i] + ack_cover_ns < start) begin
        covered = ack_move_values[i];
        known = 1;
      end
    end
    if (check_replay_timing && !tx_reset_seen && known && seq_before(seq, covered)) begin
      fail($sformatf("replay start: DATA flit %0d sent again first, though acknowledge %0d had reached the block more than %0.1f ns earlier",
                     seq, covered, ack_cover_ns));
    end
  endfunction

  function automatic void take_flit(input logic [2047:0] flit, input real start, input real finish);
    logic [7:0] kind;
    int bit_index;
    bit dropped;
    real previous_flit;
    bit reset_before;
    real ack_anchor;
    previous_flit = last_block_flit;
    reset_before = reset_since_flit;
    kind = flit_byte(flit, 240);
    if (trace) begin
      $display("%0.3f block sent %02h seq %0d ack %0d limit %0d slots %s", start, kind, flit_byte(flit, 241),
               flit_byte(flit, 242), flit_byte(flit, 243), slot_map(flit));
    end
    dropped = 0;
    last_block_flit = start;
    last_flit_pause = ack_pause;
    reset_since_flit = 0;
    if (kind == BLOCK_DATA && link_up && !core_reset_seen) begin
      if (last_data_valid && !seq_before(last_data_seq, flit_byte(flit, 241))) begin
        go_back_count++;
        replay_start.push_back(start);
        replay_first.push_back(flit_byte(flit, 241));
        check_replay_first(flit_byte(flit, 241), start);

        // An acknowledge that reached the block less than 50 ns before the
        // replay's first beat may have come after the replay was decided.
        ack_anchor = 0.0;
        foreach (ack_moves[i]) begin
          if (ack_moves[i] < start - 50.0) ack_anchor = ack_moves[i];
        end
        if (check_replay_timing && !tx_reset_seen &&
            start < ack_anchor + replay_timeout_cycles * core_period - 20.0) begin
          fail($sformatf("replay %0.1f ns after the host's acknowledge moved, before %0d cycles",
                         start - ack_anchor, replay_timeout_cycles));
        end

        // The timer starts no sooner than the oldest flit was built, which is
        // at most four flits in the lane FIFOs ahead of its first beat.
        if (check_replay_timing && !tx_reset_seen &&
            start < block_first_seen[flit_byte(flit, 241)] + replay_timeout_cycles * core_period - 60.0) begin
          fail($sformatf("DATA flit %0d sent again %0.1f ns after its first copy, before %0d cycles",
                         flit_byte(flit, 241), start - block_first_seen[flit_byte(flit, 241)],
                         replay_timeout_cycles));
        end
      end else begin
        block_first_seen[flit_byte(flit, 241)] = start;
      end
      check_replay_contents(flit);
      tx_reset_seen = 0;
      last_data_seq = flit_byte(flit, 241);
      last_data_valid = 1;
    end
    if (drop_block_count > 0 && kind[7] && kind[1:0] != 2'b00 && drop_block_types[kind[1:0]] &&
        (!drop_block_with_response || flit_byte(flit, 0) != SLOT_EMPTY)) begin
      drop_block_count--;
      dropped = 1;
      if (kind == BLOCK_DATA && flit_byte(flit, 241) == expected_seq) lost_pending = 1;
      if (kind == BLOCK_RESTART) begin
        restart_expected++;
        last_restart_time = start;
        last_was_restart = 1;
      end
      bit_index = 64 + random_below(2048 - 64);
      flit[bit_index] = ~flit[bit_index];
    end
    if (flit_crc(flit) != flit[8*252 +: 32]) begin
      if (!dropped) fail($sformatf("block flit with bad CRC (type %02h)", kind));
      block_dropped++;
      return;
    end
    if (dropped) fail("corrupted block flit passed its CRC");
    block_flits++;
    check_zero(flit, 245, 251, "trailer");

    // Idle CONTROL spacing
    if (kind == BLOCK_CONTROL && link_up && check_control_interval && !core_reset_seen && !reset_before &&
        flit_byte(flit, 242) == last_ack && flit_byte(flit, 243) == last_limit) begin
      if (start - previous_flit < control_interval_cycles * core_period - 20.0) begin
        fail($sformatf("CONTROL flit %0.1f ns after the last flit, before the interval of %0d cycles",
                       start - previous_flit, control_interval_cycles));
      end
    end
    if (kind == BLOCK_RESTART) begin
      take_restart(flit, start);
      return;
    end
    last_was_restart = 0;
    if (core_reset_seen) fail($sformatf("flit of type %02h after a core reset and before a RESTART", kind));
    if (!link_up) return;
    take_trailer(flit_byte(flit, 242), flit_byte(flit, 243), finish);
    if (kind == BLOCK_CONTROL) begin
      check_zero(flit, 0, 239, "CONTROL slots");
        block_control_flits++;
    end else if (kind == BLOCK_DATA) begin
      block_data_flits++;
      take_data(flit, start);
    end else begin
      fail($sformatf("block flit type %02h", kind));
    end
  endfunction

  // Resets as they stood half a cycle before each edge, since one asserted at
  // the edge itself races the lanes' gating
  bit reset_before_edge = 0;
  always @(negedge tx_clk) reset_before_edge = (core_rst_n !== 1'b1 || tx_rst_n !== 1'b1);

  // Frame the four transmit lanes
  always @(posedge tx_clk) begin
    logic [255:0] beat;
    bit idle_beat;
    bit marker_beat;
    real now;
    now = $realtime - tx_period;
    beat = {tx_data3, tx_data2, tx_data1, tx_data0};
    idle_beat = (beat == {4{IDLE_WORD}});
    marker_beat = (beat == {4{MARKER_WORD}});
    if (core_rst_n !== 1'b1 || tx_rst_n !== 1'b1) begin
      if (check_enable && reset_before_edge && !idle_beat) begin
        fail($sformatf("transmit lanes not IDLE in reset: %h", beat));
      end
      if (tx_rst_n !== 1'b1) tx_reset_seen = 1;
      if (core_rst_n !== 1'b1) begin
        core_reset_seen = 1;
        restart_expected = 0;
        last_was_restart = 0;
      end
      last_block_flit = $realtime;
      last_flit_pause = ack_pause;
      reset_since_flit = 1;
      receive_beat = 0;
      after_reset = 1;
      marker_run = 0;
      best_marker_run = 0;
      rx_idle_run = 0;
    end else if (check_enable) begin
      if ($isunknown(beat)) fail($sformatf("unknown value on the transmit lanes: %h", beat));
      if (receive_beat > 0) begin
        receive_flit[256*receive_beat +: 256] = beat;
        receive_beat = (receive_beat + 1) % 8;
        if (receive_beat == 0) take_flit(receive_flit, receive_start, now);
      end else if (idle_beat || marker_beat) begin
        rx_idle_run = marker_beat ? 0 : rx_idle_run + 1;
        if (rx_idle_run > 31) fail("32 beats without a flit or a MARKER");
        marker_run = marker_beat ? marker_run + 1 : 0;
        if (marker_run > best_marker_run) best_marker_run = marker_run;
      end else if (beat[7:0] == 8'hFE || beat[7:0] == 8'hFF) begin
        fail($sformatf("beat at a flit boundary is neither IDLE, MARKER nor a flit: %h", beat));
      end else begin
        if (after_reset && best_marker_run < 4) begin
          fail($sformatf("flit after a reset behind %0d MARKER beats, not 4", best_marker_run));
        end
        after_reset = 0;
        rx_idle_run = 0;
        marker_run = 0;
        receive_flit[255:0] = beat;
        receive_beat = 1;
        receive_start = now;
      end
    end
  end

  // Acknowledge and interval deadlines of the block. A read in flight may hold
  // back CONTROL flits for as long as its fetch takes, so the acknowledge
  // deadline runs only while no request is live.
  always @(posedge tx_clk) begin
    real now;
    now = $realtime;
    if (live_count > 0) ack_pause += tx_period;
    if (check_enable && link_up && !core_reset_seen && core_rst_n === 1'b1 && tx_rst_n === 1'b1) begin
      if (check_control_interval &&
          now - last_block_flit - (ack_pause - last_flit_pause) > control_interval_cycles * core_period + 80.0) begin
        fail($sformatf("no flit from the block for %0.1f ns with an interval of %0d cycles", now - last_block_flit,
                       control_interval_cycles));
      end
      if (check_ack_latency && oldest_seq != next_seq && pending_ack[oldest_seq] &&
          now - pending_ack_time[oldest_seq] - (ack_pause - pending_ack_pause[oldest_seq]) > ack_bound_ns) begin
        fail($sformatf("DATA flit %0d not acknowledged %0.1f ns after it was sent", oldest_seq,
                       now - pending_ack_time[oldest_seq]));
      end
    end
  end

  // Quiet: nothing queued, live or unacknowledged
  function automatic bit quiet();
    return link_up && !restart_ack_pending && requests.size() == 0 && live_count == 0 && next_seq == oldest_seq &&
           current_beat == 0 && !replaying;
  endfunction

endmodule

// Transmit flit packer

module fwc_tx_packer (
    input  wire         core_clk,
    input  wire         rst,

    // Responses from the tracker
    input  wire         offer_valid,
    input  wire         offer_config,
    input  wire [5:0]   offer_id,
    input  wire [255:0] offer_low,
    input  wire [255:0] offer_high,
    input  wire         offer_high_valid,
    output wire         offer_take,
    output reg          replay_read,
    output reg  [5:0]   replay_id,
    input  wire         replay_grant,
    input  wire         replay_data_valid,
    input  wire [255:0] replay_low,
    input  wire [255:0] replay_high,
    input  wire         read_pending,

    // Link state from flit receive
    input  wire [7:0]   rx_expected,
    input  wire [7:0]   rx_limit,
    input  wire         host_ack_valid,
    input  wire [7:0]   host_ack,
    input  wire         link_restart,
    output reg  [7:0]   restart_number,
    output reg          restart_sent,
    input  wire         masks_cleared,

    // Registers
    input  wire [15:0]  cfg_replay_timeout,
    input  wire [15:0]  cfg_control_interval,
    output reg          count_replay,
    output wire [6:0]   unacked_flits,
    output reg          replay_guard,
    output reg          replay_guard_late,

    // Lane FIFO write side
    input  wire         write_room,
    input  wire         tx_reset,
    output wire         write_valid,
    output wire [255:0] write_data
);

    localparam [1:0] KIND_DATA = 2'd0;
    localparam [1:0] KIND_REPLAY = 2'd1;
    localparam [1:0] KIND_CONTROL = 2'd2;
    localparam [1:0] KIND_RESTART = 2'd3;
    localparam [1:0] SLOT_READ = 2'd1;
    localparam [1:0] SLOT_CONFIG = 2'd2;

    // Flit being built
    reg          active;
    reg  [1:0]   flit_kind;
    reg  [2:0]   beat;
    reg  [7:0]   flit_sequence;
    reg  [2:0]   remaining;
    reg  [255:0] data_low;
    reg  [255:0] data_high;
    reg          high_loaded;
    reg          waiting_high;
    reg          replay_wait;

    // Unacknowledged DATA flits and their descriptors (kind and ID per slot)
    reg  [7:0]   base;
    reg  [3:0]   unacked;
    reg  [3:0]   replay_remaining;
    reg  [959:0] descriptors;

    reg  [15:0]  replay_timer;
    reg  [4:0]   stale_timer;
    reg  [15:0]  idle_timer;
    reg  [10:0]  restart_timer;
    reg  [7:0]   last_ack;
    reg  [7:0]   last_limit;
    reg          last_valid;
    reg          tx_reset_seen;

    // Beat register and CRC
    reg          out_valid;
    reg  [2:0]   out_index;
    reg  [255:0] out_beat;
    reg  [255:0] crc_beat;
    reg          last_pending;
    reg  [31:0]  crc_state;
    reg  [31:0]  crc_tail_state;
    reg  [31:0]  crc_final;
    wire [31:0]  state_part;
    wire [31:0]  start_part;
    wire [31:0]  data_part;
    wire [31:0]  crc_full;
    wire [31:0]  crc_tail;

    reg          restart_timed;
    reg          control_timed;
    wire         restart_due;
    wire         replay_wanted;
    wire         replay_due;
    wire         ack_pending;
    wire         commit_data;
    wire         replay_covered;
    wire         data_due;
    wire         control_due;
    wire         commit;
    reg  [1:0]   start_kind;
    wire [1:0]   kind;
    wire [2:0]   beat_now;
    wire [7:0]   next_sequence;
    wire [7:0]   replay_sequence;
    wire [7:0]   sequence_now;
    wire         building;

    reg  [7:0]   descriptor_a;
    reg  [7:0]   descriptor_b;
    reg  [7:0]   replay_descriptor_a;
    reg  [7:0]   replay_descriptor_b;
    reg  [5:0]   descriptor_key;
    wire         descriptor_fresh;
    wire [3:0]   slot_a;
    wire [3:0]   slot_b;
    wire         has_slot_b;
    wire         fits_a;
    wire         fits_b;
    reg          header_a;
    reg          header_b;
    reg          header_config;
    reg  [5:0]   header_id;
    wire         header_any;
    wire [255:0] incoming_low;
    wire [255:0] incoming_high;
    wire [255:0] high_now;
    wire         high_ok;
    reg  [2:0]   remaining_a;
    reg  [2:0]   remaining_b;
    reg          stall;
    wire         emit;
    reg  [127:0] slot_a_bits;
    reg  [127:0] slot_b_bits;
    wire [127:0] header_bits;
    wire [127:0] trailer_bits;
    reg  [127:0] data_slot_a;
    reg  [127:0] data_slot_b;
    wire [7:0]   type_field;

    wire [7:0]   ack_delta;
    reg  [7:0]   ack_step;
    reg          ack_progress;
    wire [3:0]   unacked_after_ack;
    wire         replay_timeout;
    wire         stale;
    wire         tx_reset_done;
    integer      entry_index;
    integer      slot_index;

    // Choose the next flit: RESTART, replay, DATA, then CONTROL
    assign next_sequence = base + {4'd0, unacked};
    assign replay_sequence = base + {4'd0, unacked} - {4'd0, replay_remaining};
    // A replay waits while an acknowledge is checked or applied, because its
    // sequence number comes from base and unacked, which the acknowledge moves.
    // Nothing else starts meanwhile, so that unacked holds still under it.
    // With eight DATA flits unacknowledged no response can be sent, so a
    // CONTROL flit may start with reads pending.
    assign restart_due = link_restart & masks_cleared & (~restart_sent | restart_timed);
    assign replay_wanted = ~link_restart & (replay_remaining != 4'd0);
    assign ack_pending = host_ack_valid | ack_progress;
    assign replay_due = replay_wanted & ~ack_pending;
    assign data_due = ~link_restart & ~replay_wanted & offer_valid & (unacked < 4'd8);
    assign control_due = ~link_restart & ~replay_wanted & control_timed & ((~read_pending & ~offer_valid) | (unacked == 4'd8));
    assign commit = ~active & ~(out_valid & (out_index == 3'd7)) & write_room & ~tx_reset & (restart_due | replay_due | data_due | control_due);

    always @* begin
        if (restart_due) begin
            start_kind = KIND_RESTART;
        end else if (replay_due) begin
            start_kind = KIND_REPLAY;
        end else if (data_due) begin
            start_kind = KIND_DATA;
        end else begin
            start_kind = KIND_CONTROL;
        end
    end

    assign building = active | commit;
    assign kind = active ? flit_kind : start_kind;
    assign beat_now = active ? beat : 3'd0;
    assign sequence_now = active ? flit_sequence : (start_kind == KIND_REPLAY ? replay_sequence : next_sequence);

    // Place headers: from the tracker's offer, or from the descriptor on replay
    assign slot_a = {beat_now, 1'b0};
    assign slot_b = {beat_now, 1'b1};
    assign has_slot_b = beat_now != 3'd7;
    assign fits_a = offer_config ? 1'b1 : (slot_a <= 4'd10);
    assign fits_b = offer_config ? has_slot_b : (slot_b <= 4'd10);

    always @* begin
        descriptor_a = 8'd0;
        descriptor_b = 8'd0;
        for (entry_index = 0; entry_index < 8; entry_index = entry_index + 1) begin
            for (slot_index = 0; slot_index < 15; slot_index = slot_index + 1) begin
                if ((sequence_now[2:0] == entry_index[2:0]) & (slot_a == slot_index[3:0])) begin
                    descriptor_a = descriptors[8*(15*entry_index + slot_index) +: 8];
                end
                if ((sequence_now[2:0] == entry_index[2:0]) & (slot_b == slot_index[3:0])) begin
                    descriptor_b = descriptors[8*(15*entry_index + slot_index) +: 8];
                end
            end
        end
    end

    // Register the lookup, which starts at the sequence adders. A replayed
    // beat waits a cycle whenever the lookup was made for another beat.
    always @(posedge core_clk) begin
        replay_descriptor_a <= descriptor_a;
        replay_descriptor_b <= descriptor_b;
        descriptor_key <= {sequence_now[2:0], beat_now};
    end

    assign descriptor_fresh = descriptor_key == {sequence_now[2:0], beat_now};

    always @* begin
        header_a = 1'b0;
        header_b = 1'b0;
        header_config = 1'b0;
        header_id = 6'd0;
        if (kind == KIND_DATA) begin
            header_a = (remaining == 3'd0) & offer_valid & fits_a;
            header_b = ~header_a & (remaining <= 3'd1) & offer_valid & fits_b;
            header_config = offer_config;
            header_id = offer_id;
        end else if (kind == KIND_REPLAY) begin
            header_a = replay_descriptor_a[7:6] != 2'd0;
            header_b = has_slot_b & (replay_descriptor_b[7:6] != 2'd0);
            header_config = header_a ? (replay_descriptor_a[7:6] == SLOT_CONFIG) : (replay_descriptor_b[7:6] == SLOT_CONFIG);
            header_id = header_a ? replay_descriptor_a[5:0] : replay_descriptor_b[5:0];
        end
    end

    assign header_any = header_a | header_b;
    assign incoming_low = (kind == KIND_REPLAY) ? replay_low : offer_low;
    assign incoming_high = (kind == KIND_REPLAY) ? replay_high : offer_high;
    assign high_ok = high_loaded | (waiting_high & offer_high_valid);
    assign high_now = high_loaded ? data_high : offer_high;

    // Count data slots and stall for data that has not arrived
    always @* begin
        if (remaining != 3'd0) begin
            remaining_a = remaining - 3'd1;
        end else if (header_a & ~header_config) begin
            remaining_a = 3'd4;
        end else begin
            remaining_a = 3'd0;
        end
        if (~has_slot_b) begin
            remaining_b = 3'd0;
        end else if (remaining_a != 3'd0) begin
            remaining_b = remaining_a - 3'd1;
        end else if (header_b & ~header_config) begin
            remaining_b = 3'd4;
        end else begin
            remaining_b = 3'd0;
        end

        stall = 1'b0;
        if ((remaining != 3'd0) & (remaining != 3'd4) & ~high_ok) begin
            stall = 1'b1;
        end
        if ((kind == KIND_REPLAY) & header_any & ~(replay_wait & replay_data_valid)) begin
            stall = 1'b1;
        end
        if ((kind == KIND_REPLAY) & ~descriptor_fresh) begin
            stall = 1'b1;
        end
    end

    assign emit = building & ~stall & ~tx_reset;

    // Build the two slots of the beat
    assign header_bits = header_config ? {incoming_low[63:0], 32'd0, 7'd0, incoming_low[72], incoming_low[71:64], 2'd0, header_id, 8'h83} : {112'd0, 2'd0, header_id, 8'h81};
    assign type_field = (kind == KIND_CONTROL) ? 8'h82 : (kind == KIND_RESTART ? 8'h83 : 8'h81);
    assign trailer_bits = {32'd0, 56'd0, (kind == KIND_RESTART) ? restart_number : 8'd0, rx_limit, rx_expected, (kind[1] ? 8'd0 : sequence_now), type_field};

    always @* begin
        case (remaining)
            3'd4: data_slot_a = data_low[127:0];
            3'd3: data_slot_a = data_low[255:128];
            3'd2: data_slot_a = high_now[127:0];
            default: data_slot_a = high_now[255:128];
        endcase
        if (header_a) begin
            data_slot_b = incoming_low[127:0];
        end else begin
            case (remaining_a)
                3'd4: data_slot_b = data_low[127:0];
                3'd3: data_slot_b = data_low[255:128];
                3'd2: data_slot_b = high_now[127:0];
                default: data_slot_b = high_now[255:128];
            endcase
        end

        if (remaining != 3'd0) begin
            slot_a_bits = data_slot_a;
        end else if (header_a) begin
            slot_a_bits = header_bits;
        end else begin
            slot_a_bits = 128'd0;
        end
        if (~has_slot_b) begin
            slot_b_bits = trailer_bits;
        end else if (remaining_a != 3'd0) begin
            slot_b_bits = data_slot_b;
        end else if (header_b) begin
            slot_b_bits = header_bits;
        end else begin
            slot_b_bits = 128'd0;
        end
    end

    assign offer_take = emit & (kind == KIND_DATA) & header_any;
    assign commit_data = commit & (start_kind == KIND_DATA);

    // Acknowledge and replay bookkeeping
    // An acknowledge is checked in one cycle and applied in the next; they
    // arrive at most once per received flit, so base cannot move in between.
    assign ack_delta = host_ack - base;
    assign unacked_after_ack = ack_progress ? unacked - ack_step[3:0] : unacked;
    assign replay_timeout = (unacked != 4'd0) & ~ack_progress & (replay_timer >= cfg_replay_timeout);
    assign tx_reset_done = tx_reset_seen & ~tx_reset;
    assign stale = ~last_valid | (last_ack != rx_expected) | (last_limit != rx_limit);
    assign unacked_flits = {3'd0, unacked_after_ack};

    always @(posedge core_clk) begin
        if (rst) begin
            active <= 1'b0;
            flit_kind <= KIND_DATA;
            beat <= 3'd0;
            flit_sequence <= 8'd0;
            remaining <= 3'd0;
            high_loaded <= 1'b0;
            waiting_high <= 1'b0;
            replay_read <= 1'b0;
            replay_id <= 6'd0;
            replay_wait <= 1'b0;
            base <= 8'd0;
            unacked <= 4'd0;
            ack_progress <= 1'b0;
            ack_step <= 8'd0;
            replay_remaining <= 4'd0;
            replay_timer <= 16'd0;
            stale_timer <= 5'd0;
            idle_timer <= 16'd0;
            restart_timer <= 11'd0;
            restart_number <= 8'd0;
            restart_sent <= 1'b0;
            last_ack <= 8'd0;
            last_limit <= 8'd0;
            last_valid <= 1'b0;
            tx_reset_seen <= 1'b0;
            count_replay <= 1'b0;
            restart_timed <= 1'b0;
            control_timed <= 1'b0;
        end else begin
            tx_reset_seen <= tx_reset;

            // Start a flit
            if (commit) begin
                active <= 1'b1;
                flit_kind <= start_kind;
                flit_sequence <= sequence_now;
                beat <= 3'd0;
                idle_timer <= 16'd0;
            end else if (idle_timer != 16'hFFFF) begin
                idle_timer <= idle_timer + 16'd1;
            end
            if (commit & (start_kind == KIND_RESTART)) begin
                restart_timer <= 11'd0;
                restart_sent <= 1'b1;
                if (restart_sent) begin
                    restart_number <= restart_number + 8'd1;
                end
            end else if (restart_timer != 11'd2047) begin
                restart_timer <= restart_timer + 11'd1;
            end

            // Emit a beat
            if (tx_reset) begin
                active <= 1'b0;
                remaining <= 3'd0;
                waiting_high <= 1'b0;
                replay_read <= 1'b0;
                replay_wait <= 1'b0;
                last_valid <= 1'b0;
            end else begin
                if (emit) begin
                    beat <= beat_now + 3'd1;
                    remaining <= remaining_b;
                    if (beat_now == 3'd7) begin
                        active <= 1'b0;
                        last_ack <= rx_expected;
                        last_limit <= rx_limit;
                        last_valid <= 1'b1;
                    end
                end
                if (emit & header_any & ~header_config) begin
                    high_loaded <= (kind == KIND_REPLAY) | offer_high_valid;
                    waiting_high <= (kind == KIND_DATA) & ~offer_high_valid;
                end else if (waiting_high & offer_high_valid) begin
                    high_loaded <= 1'b1;
                    waiting_high <= 1'b0;
                end

                // Fetch replayed responses one at a time
                if (replay_grant) begin
                    replay_read <= 1'b0;
                    replay_wait <= 1'b1;
                end else if (building & (kind == KIND_REPLAY) & descriptor_fresh & header_any & ~replay_wait & ~replay_read) begin
                    replay_read <= 1'b1;
                    replay_id <= header_id;
                end
                if (emit & header_any) begin
                    replay_wait <= 1'b0;
                end
            end

            // Free acknowledged flits and count new ones
            ack_progress <= host_ack_valid & (ack_delta != 8'd0) & (ack_delta <= {4'd0, unacked});
            ack_step <= ack_delta;
            if (ack_progress) begin
                base <= base + ack_step;
            end
            unacked <= unacked_after_ack + {3'd0, commit_data};

            // Replay on timeout and after a transmit reset, from the oldest
            // unacknowledged flit, counting one committed in this cycle
            count_replay <= 1'b0;
            if (replay_timeout | (tx_reset_done & (unacked != 4'd0))) begin
                replay_remaining <= unacked_after_ack + {3'd0, commit_data};
                replay_timer <= 16'd0;
                count_replay <= 1'b1;
            end else begin
                if ((replay_remaining - {3'd0, commit & (start_kind == KIND_REPLAY)}) > unacked_after_ack) begin
                    replay_remaining <= unacked_after_ack;
                end else begin
                    replay_remaining <= replay_remaining - {3'd0, commit & (start_kind == KIND_REPLAY)};
                end
                if ((unacked == 4'd0) | ack_progress) begin
                    replay_timer <= 16'd0;
                end else begin
                    replay_timer <= replay_timer + 16'd1;
                end
            end

            // Compare the timers a cycle ahead; a flit lasts longer than that
            restart_timed <= restart_timer >= 11'd2046;
            control_timed <= (stale & (stale_timer == 5'd16)) | (idle_timer >= cfg_control_interval);

            // Age the trailer values last sent
            if (~stale) begin
                stale_timer <= 5'd0;
            end else if (stale_timer != 5'd16) begin
                stale_timer <= stale_timer + 5'd1;
            end
        end
    end

    // Guard a replayed flit that an acknowledge covers while it is built.
    // The host has its responses and may reuse their IDs, so configuration
    // reads wait from the next cycle, and response RAM writes a cycle later,
    // until the flit ends, to keep the data that the flit still has to read.
    // The late copy lets a configuration read taken just before the guard
    // wait in the registers without meeting the one behind it.
    assign replay_covered = host_ack_valid & active & (flit_kind == KIND_REPLAY) & (ack_delta != 8'd0)
                          & (ack_delta <= {4'd0, unacked}) & (ack_delta > flit_sequence - base);

    always @(posedge core_clk) begin
        if (rst) begin
            replay_guard <= 1'b0;
            replay_guard_late <= 1'b0;
        end else begin
            replay_guard_late <= replay_guard;
            if (tx_reset | (emit & (beat_now == 3'd7))) begin
                replay_guard <= 1'b0;
            end else if (replay_covered) begin
                replay_guard <= 1'b1;
            end
        end
    end

    // Hold the response whose data slots are being sent
    always @(posedge core_clk) begin
        if (emit & header_any & ~header_config) begin
            data_low <= incoming_low;
            data_high <= incoming_high;
        end else if (waiting_high & offer_high_valid) begin
            data_high <= offer_high;
        end
    end

    // Record the headers of each new DATA flit
    always @(posedge core_clk) begin
        for (entry_index = 0; entry_index < 8; entry_index = entry_index + 1) begin
            for (slot_index = 0; slot_index < 15; slot_index = slot_index + 1) begin
                if (emit & (kind == KIND_DATA) & (sequence_now[2:0] == entry_index[2:0])) begin
                    if (slot_a == slot_index[3:0]) begin
                        descriptors[8*(15*entry_index + slot_index) +: 8] <= header_a ? {header_config ? SLOT_CONFIG : SLOT_READ, header_id} : 8'd0;
                    end else if (slot_b == slot_index[3:0]) begin
                        descriptors[8*(15*entry_index + slot_index) +: 8] <= header_b ? {header_config ? SLOT_CONFIG : SLOT_READ, header_id} : 8'd0;
                    end else if (beat_now == 3'd0) begin
                        descriptors[8*(15*entry_index + slot_index) +: 8] <= 8'd0;
                    end
                end
            end
        end
    end

    // Register the beat and write it; the last beat waits a cycle for its CRC
    // The CRC of the last beat is registered before it reaches the FIFO rows,
    // so the next flit starts one cycle later to leave that beat in place.
    always @(posedge core_clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_index <= 3'd0;
            last_pending <= 1'b0;
        end else begin
            out_valid <= emit;
            out_index <= beat_now;
            last_pending <= out_valid & (out_index == 3'd7) & ~tx_reset;
        end
    end

    // The CRC trees take their own copy of the beat, placed beside them, and
    // the lane FIFO rows take the other.
    always @(posedge core_clk) begin
        if (emit) begin
            out_beat <= {slot_b_bits, slot_a_bits};
            crc_beat <= {slot_b_bits, slot_a_bits};
        end
    end

    // The update is linear, so the state and the data are summed apart and
    // the first beat selects the start value's part last.
    fwc_crc32 #(.BYTES(32)) crc_of_state (
        .crc_in  (crc_state),
        .data_in (256'd0),
        .crc_out (state_part)
    );

    fwc_crc32 #(.BYTES(32)) crc_of_start (
        .crc_in  (32'hFFFFFFFF),
        .data_in (256'd0),
        .crc_out (start_part)
    );

    fwc_crc32 #(.BYTES(32)) crc_of_data (
        .crc_in  (32'd0),
        .data_in (crc_beat),
        .crc_out (data_part)
    );

    assign crc_full = ((out_index == 3'd0) ? start_part : state_part) ^ data_part;

    fwc_crc32 #(.BYTES(28)) crc_last (
        .crc_in  (crc_tail_state),
        .data_in (crc_beat[223:0]),
        .crc_out (crc_tail)
    );

    // Keep a copy of the state for the last beat's tree, so that the two
    // trees share no logic and each copy drives one of them.
    always @(posedge core_clk) begin
        if (out_valid) begin
            crc_state <= crc_full;
            crc_tail_state <= crc_full;
        end
        if (out_valid & (out_index == 3'd7)) begin
            crc_final <= ~crc_tail;
        end
    end

    assign write_valid = ((out_valid & (out_index != 3'd7)) | last_pending) & ~tx_reset;
    assign write_data = last_pending ? {crc_final, out_beat[223:0]} : out_beat;

    // Hold every check until the first reset, because a random or unknown
    // start state is not one the design can reach
    reg checks_on = 1'b0;

    always @(posedge core_clk) begin
        if (rst === 1'b1) begin
            checks_on <= 1'b1;
        end
    end

    // Check the flit rules
    control_waits_for_reads: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        (commit & (start_kind == KIND_CONTROL)) |-> (~read_pending | (unacked == 4'd8)));
    replay_from_unacknowledged: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        (commit & (start_kind == KIND_REPLAY)) |-> (~ack_pending & (replay_sequence - base < {4'd0, unacked})));
    eight_unacknowledged: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        unacked <= 4'd8);
    first_beat_next_cycle: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        (commit & (start_kind == KIND_DATA)) |=> (out_valid & (out_index == 3'd0)));
    read_fits: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        (emit & header_a & ~header_config) |-> (slot_a <= 4'd10));

endmodule

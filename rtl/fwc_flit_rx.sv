// Flit receive, check and buffers

module fwc_flit_rx (
    input  wire          core_clk,
    input  wire          rst,
    input  wire          scan_en,

    // Beats from deskew
    input  wire          beat_valid,
    input  wire          beat_first,
    input  wire          beat_last,
    input  wire          beat_abort,
    input  wire [255:0]  beat_data,
    input  wire [255:0]  beat_crc_data,
    output reg           realign,

    // Flit buffers towards decode
    output wire          flit_accept,
    input  wire [149:0]  read_select,
    output reg  [1919:0] read_flit,
    output wire [149:0]  buffer_stops,
    output wire [149:0]  buffer_stores,
    output wire [149:0]  buffer_malformed,
    output reg  [14:0]   receive_stops,
    output reg  [14:0]   receive_stores,
    output reg  [14:0]   receive_malformed,
    output reg  [14:0]   receive_first,
    input  wire          buffer_free,

    // Link state towards the packer
    output wire [7:0]    rx_expected,
    output reg  [7:0]    rx_limit,
    output reg           host_ack_valid,
    output reg  [7:0]    host_ack,
    input  wire [7:0]    restart_number,
    input  wire          restart_sent,
    output wire          link_restart,
    output wire          read_arriving,

    // Counter pulses
    output reg           count_crc_error,
    output reg           count_seq_error,
    output reg           count_no_buffer
);

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam [3:0]  BUFFERS = 4'd10;

    // Ring of buffers: head is the oldest accepted flit, tail takes the next one
    reg  [3:0]   head;
    reg  [3:0]   tail;
    reg  [3:0]   held;
    wire [3:0]   head_next;
    wire [3:0]   tail_next;
    wire         buffer_available;
    wire         room_after_accept;
    wire         room_now;

    reg          receiving;
    reg          has_buffer;
    reg  [2:0]   beat_count;
    wire [2:0]   write_row;

    reg  [31:0]  crc_state;
    wire [31:0]  state_part;
    wire [31:0]  start_part;
    wire [31:0]  data_part;
    wire [31:0]  crc_next;
    reg          check_pending;
    reg  [7:0]   trailer_type;
    reg  [7:0]   trailer_sequence;
    reg  [7:0]   trailer_ack;
    reg  [7:0]   trailer_number;
    reg          in_sequence;

    reg  [7:0]   expected;
    reg          in_restart;
    reg  [1:0]   crc_fail_run;
    wire         crc_good;
    wire         good;
    wire         type_data;
    wire         type_control;
    wire         type_restart_ack;
    wire         sequence_match;

    reg  [2:0]   carry;
    reg          ignored;
    reg  [2:0]   carry_next;
    reg          ignored_next;
    reg  [1:0]   low_class;
    reg  [1:0]   high_class;
    reg          low_read;
    reg          high_read;
    reg          receive_read;
    reg          check_read;
    reg  [9:0]   buffer_read;
    reg  [14:0]  stops_next;
    reg  [14:0]  stores_next;
    reg  [14:0]  malformed_next;
    reg  [14:0]  first_next;
    reg          first_found;
    reg  [149:0] stops_array;
    reg  [149:0] stores_array;
    reg  [149:0] malformed_array;
    wire [19199:0] storage;
    integer      slot_index;
    integer      array_index;
    integer      read_index;

    // Check the flit in the cycle after its last beat
    assign crc_good = crc_state == CRC_RESIDUE;
    assign good = check_pending & crc_good;
    assign type_data = trailer_type == 8'h01;
    assign type_control = trailer_type == 8'h02;
    assign type_restart_ack = trailer_type == 8'h03;
    assign sequence_match = trailer_sequence == expected;
    assign flit_accept = good & ~in_restart & in_sequence;

    // A flit starting in the check cycle takes the buffer after an accepted one
    assign tail_next = (tail == BUFFERS - 4'd1) ? 4'd0 : tail + 4'd1;
    assign head_next = (head == BUFFERS - 4'd1) ? 4'd0 : head + 4'd1;
    assign buffer_available = (held + {3'd0, flit_accept}) < BUFFERS;
    assign room_after_accept = (held + 4'd1) < BUFFERS;
    assign room_now = held < BUFFERS;
    assign write_row = beat_first ? 3'd0 : beat_count;

    always @(posedge core_clk) begin
        if (rst) begin
            head <= 4'd0;
            tail <= 4'd0;
            held <= 4'd0;
        end else begin
            if (buffer_free) begin
                head <= head_next;
            end
            if (flit_accept) begin
                tail <= tail_next;
            end
            held <= held + {3'd0, flit_accept} - {3'd0, buffer_free};
        end
    end

    // Track the flit being received
    always @(posedge core_clk) begin
        if (rst) begin
            receiving <= 1'b0;
            has_buffer <= 1'b0;
            beat_count <= 3'd0;
            check_pending <= 1'b0;
            count_no_buffer <= 1'b0;
        end else begin
            count_no_buffer <= beat_valid & beat_first & ~buffer_available;
            check_pending <= beat_valid & beat_last & receiving & has_buffer;
            if (beat_abort | (beat_valid & beat_last)) begin
                receiving <= 1'b0;
                has_buffer <= 1'b0;
            end else if (beat_valid & beat_first) begin
                receiving <= 1'b1;
                has_buffer <= buffer_available;
                beat_count <= 3'd1;
            end else if (beat_valid) begin
                beat_count <= beat_count + 3'd1;
            end
        end
    end

    // Accumulate CRC-32 over all 256 bytes and compare with the residue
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
        .data_in (beat_crc_data),
        .crc_out (data_part)
    );

    assign crc_next = (beat_first ? start_part : state_part) ^ data_part;

    always @(posedge core_clk) begin
        if (beat_valid) begin
            crc_state <= crc_next;
        end
        if (beat_valid & beat_last) begin
            trailer_type <= beat_data[135:128];
            trailer_sequence <= beat_data[143:136];
            trailer_ack <= beat_data[151:144];
            trailer_number <= beat_data[167:160];
        end
    end

    // Judge type and sequence number at the last beat, which leaves the check
    // cycle the CRC alone. The expected number cannot move in between, because
    // it moves only in a check cycle.
    always @(posedge core_clk) begin
        if (beat_valid & beat_last) begin
            in_sequence <= (beat_data[135:128] == 8'h01) & (beat_data[143:136] == expected);
        end
    end

    // Sequence, acknowledge, restart and error counts
    always @(posedge core_clk) begin
        if (rst) begin
            expected <= 8'd0;
            in_restart <= 1'b1;
            crc_fail_run <= 2'd0;
            realign <= 1'b0;
            host_ack_valid <= 1'b0;
            host_ack <= 8'd0;
            count_crc_error <= 1'b0;
            count_seq_error <= 1'b0;
            rx_limit <= 8'd0;
        end else begin
            if (flit_accept) begin
                expected <= expected + 8'd1;
            end
            if (good & in_restart & type_restart_ack & restart_sent & (trailer_number == restart_number)) begin
                in_restart <= 1'b0;
            end
            if (check_pending) begin
                crc_fail_run <= crc_good ? 2'd0 : crc_fail_run + 2'd1;
            end
            realign <= check_pending & ~crc_good & (crc_fail_run == 2'd3);
            host_ack_valid <= good & ~in_restart & (type_data | type_control);
            host_ack <= trailer_ack;
            count_crc_error <= check_pending & ~crc_good;
            count_seq_error <= good & ~in_restart & type_data & ~sequence_match;
            rx_limit <= expected + {4'd0, BUFFERS - held};
        end
    end

    assign rx_expected = expected;
    assign link_restart = in_restart;

    // Classify the two slots of each beat as it arrives
    always @* begin
        carry_next = beat_first ? 3'd0 : carry;
        ignored_next = beat_first ? 1'b0 : ignored;
        low_class = 2'd0;
        high_class = 2'd0;
        low_read = 1'b0;
        high_read = 1'b0;

        if (ignored_next) begin
            low_class = 2'd3;
        end else if (carry_next != 3'd0) begin
            carry_next = carry_next - 3'd1;
        end else begin
            case (beat_data[7:0])
                8'h00: low_class = 2'd0;
                8'h01: begin
                    low_class = 2'd1;
                    low_read = 1'b1;
                end
                8'h03: low_class = 2'd1;
                8'h04: low_class = 2'd1;
                8'h02: begin
                    if (write_row <= 3'd5) begin
                        low_class = 2'd2;
                        carry_next = 3'd4;
                    end else begin
                        low_class = 2'd3;
                        ignored_next = 1'b1;
                    end
                end
                default: low_class = 2'd3;
            endcase
        end

        if (ignored_next) begin
            high_class = 2'd3;
        end else if (carry_next != 3'd0) begin
            carry_next = carry_next - 3'd1;
        end else begin
            case (beat_data[135:128])
                8'h00: high_class = 2'd0;
                8'h01: begin
                    high_class = 2'd1;
                    high_read = write_row != 3'd7;
                end
                8'h03: high_class = 2'd1;
                8'h04: high_class = 2'd1;
                8'h02: begin
                    if (write_row <= 3'd4) begin
                        high_class = 2'd2;
                        carry_next = 3'd4;
                    end else begin
                        high_class = 2'd3;
                        ignored_next = 1'b1;
                    end
                end
                default: high_class = 2'd3;
            endcase
        end

        stops_next = beat_first ? 15'd0 : receive_stops;
        stores_next = beat_first ? 15'd0 : receive_stores;
        malformed_next = beat_first ? 15'd0 : receive_malformed;
        for (slot_index = 0; slot_index < 7; slot_index = slot_index + 1) begin
            if (write_row == slot_index[2:0]) begin
                stops_next[2*slot_index] = low_class != 2'd0;
                stores_next[2*slot_index] = low_class == 2'd2;
                malformed_next[2*slot_index] = low_class == 2'd3;
                stops_next[2*slot_index+1] = high_class != 2'd0;
                stores_next[2*slot_index+1] = high_class == 2'd2;
                malformed_next[2*slot_index+1] = high_class == 2'd3;
            end
        end
        if (write_row == 3'd7) begin
            stops_next[14] = low_class != 2'd0;
            stores_next[14] = 1'b0;
            malformed_next[14] = low_class == 2'd3;
        end

        first_next = 15'd0;
        first_found = 1'b0;
        for (slot_index = 0; slot_index < 15; slot_index = slot_index + 1) begin
            if (stops_next[slot_index] & ~first_found) begin
                first_next[slot_index] = 1'b1;
                first_found = 1'b1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (rst) begin
            carry <= 3'd0;
            ignored <= 1'b0;
            receive_stops <= 15'd0;
            receive_stores <= 15'd0;
            receive_malformed <= 15'd0;
            receive_first <= 15'd0;
        end else if (beat_valid) begin
            carry <= carry_next;
            ignored <= ignored_next;
            receive_stops <= stops_next;
            receive_stores <= stores_next;
            receive_malformed <= malformed_next;
            receive_first <= first_next;
        end
    end

    // Mark flits that carry a read, from their last beat until decode frees
    // their buffer. The packer holds CONTROL flits on this, because a read is
    // not counted in flight before its dispatch.
    always @(posedge core_clk) begin
        if (rst) begin
            receive_read <= 1'b0;
            check_read <= 1'b0;
            buffer_read <= 10'd0;
        end else begin
            if (beat_valid) begin
                receive_read <= (receive_read & ~beat_first) | low_read | high_read;
            end
            check_read <= beat_valid & beat_last & receiving & has_buffer & (receive_read | low_read | high_read);
            for (array_index = 0; array_index < BUFFERS; array_index = array_index + 1) begin
                if (flit_accept & (tail == array_index[3:0])) begin
                    buffer_read[array_index] <= check_read;
                end
                if (buffer_free & (head == array_index[3:0])) begin
                    buffer_read[array_index] <= 1'b0;
                end
            end
        end
    end

    assign read_arriving = check_read | (buffer_read != 10'd0);

    // Keep the slot classes of each buffer
    always @(posedge core_clk) begin
        for (array_index = 0; array_index < BUFFERS; array_index = array_index + 1) begin
            if (beat_valid & beat_last & has_buffer & (tail == array_index[3:0])) begin
                stops_array[15*array_index +: 15] <= stops_next;
                stores_array[15*array_index +: 15] <= stores_next;
                malformed_array[15*array_index +: 15] <= malformed_next;
            end
        end
    end

    assign buffer_stops = stops_array;
    assign buffer_stores = stores_array;
    assign buffer_malformed = malformed_array;

    // Flit buffers: slots 0 to 14, one gated clock per beat row
    genvar buffer;
    genvar row;
    generate
        for (buffer = 0; buffer < BUFFERS; buffer = buffer + 1) begin : buffers
            // Choose the first beat's buffer both ways and take the check's
            // outcome last, because it arrives late. Only a first beat can
            // meet a check, so later beats go to the tail without it.
            wire first_here = beat_valid & beat_first & (flit_accept ? ((tail_next == buffer) & room_after_accept) : ((tail == buffer) & room_now));
            wire later_here = beat_valid & ~beat_first & has_buffer & (tail == buffer);

            for (row = 0; row < 8; row = row + 1) begin : rows
                localparam WIDTH = (row == 7) ? 128 : 256;
                wire             row_clock;
                reg [WIDTH-1:0]  slots;

                fwc_clock_gate gate (
                    .clk         (core_clk),
                    .enable      ((first_here & (row == 0)) | (later_here & (beat_count == row))),
                    .test_enable (scan_en),
                    .gated_clk   (row_clock)
                );

                always @(posedge row_clock) begin
                    slots <= beat_data[WIDTH-1:0];
                end

                assign storage[1920*buffer + 256*row +: WIDTH] = slots;
            end
        end
    endgenerate

    // Read the buffer that decode walks, each slot on its own select copy
    always @* begin
        read_flit = 1920'd0;
        for (slot_index = 0; slot_index < 15; slot_index = slot_index + 1) begin
            for (read_index = 0; read_index < BUFFERS; read_index = read_index + 1) begin
                if (read_select[10*slot_index + read_index]) begin
                    read_flit[128*slot_index +: 128] = read_flit[128*slot_index +: 128] | storage[1920*read_index + 128*slot_index +: 128];
                end
            end
        end
    end

    // Hold every check until the first reset, because a random or unknown
    // start state is not one the design can reach
    reg checks_on = 1'b0;

    always @(posedge core_clk) begin
        if (rst === 1'b1) begin
            checks_on <= 1'b1;
        end
    end

    // Check that only a first beat arrives in a check cycle
    check_meets_first_beat: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        (flit_accept & beat_valid) |-> beat_first);

    // Check the buffer count
    twelve_buffers: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        held <= BUFFERS);

endmodule

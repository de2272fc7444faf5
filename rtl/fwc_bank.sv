// Merge bank

module fwc_bank (
    input  wire         core_clk,
    input  wire         rst,

    // Requests
    input  wire         req_valid,
    input  wire [2:0]   req_op,
    input  wire [5:0]   req_id,
    input  wire [1:0]   req_slot,
    input  wire [5:0]   req_line,
    input  wire         req_half,
    input  wire [31:0]  req_byte_enable,
    input  wire [255:0] req_data,
    output wire         stat_req_free,

    // Responses
    output reg          rsp_valid,
    output reg  [5:0]   rsp_id,
    output reg          rsp_half,
    output wire [255:0] rsp_data,
    output reg          rsp_from_fill,
    input  wire         rsp_credit,

    // Status
    output reg          stat_parked_read,
    output reg  [1:0]   stat_miss_slot,
    output wire [3:0]   stat_parked,
    output wire         stat_park_full,
    output reg          stat_retire,
    output reg  [1:0]   stat_retire_slot,
    output reg          stat_clear_done,

    // Fetched beats
    input  wire         fill_valid,
    input  wire [1:0]   fill_slot,
    input  wire [5:0]   fill_line,
    input  wire         fill_half,
    input  wire [255:0] fill_data,
    output wire         fill_credit,

    // Drain beats
    output wire         drain_valid,
    output wire [255:0] drain_data,
    output wire         drain_last,
    input  wire         drain_credit,

    // Test
    input  wire         scan_en,
    input  wire         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 4'd0;

    wire gate_test = scan_en | scan_mode;

    // Even cycles read the page macros, odd cycles write them
    reg phase;

    always @(posedge core_clk) begin
        if (rst) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    wire even = ~phase;

    // Clear every mask word after reset
    reg       clearing;
    reg [6:0] clear_address;

    always @(posedge core_clk) begin
        if (rst) begin
            clearing <= 1'b1;
            clear_address <= 7'd0;
            stat_clear_done <= 1'b0;
        end else if (clearing) begin
            clear_address <= clear_address + 7'd1;
            if (clear_address == 7'd127) begin
                clearing <= 1'b0;
                stat_clear_done <= 1'b1;
            end
        end
    end

    // Request queue
    wire         head_valid;
    wire         head_store;
    wire         drain_arrival;
    wire [1:0]   drain_arrival_slot;
    wire         head_complete;
    wire [5:0]   head_id;
    wire [1:0]   head_slot;
    wire [5:0]   head_line;
    wire [1:0]   head_data_index;
    wire         head_pop;
    wire [511:0] store_data;
    wire [63:0]  store_byte_enable;
    wire         store_release;
    reg  [1:0]   operation_data_index;

    fwc_bank_queue queue (
        .core_clk          (core_clk),
        .rst               (rst),
        .gate_test         (gate_test),
        .req_valid         (req_valid),
        .req_op            (req_op),
        .req_id            (req_id),
        .req_slot          (req_slot),
        .req_line          (req_line),
        .req_half          (req_half),
        .req_byte_enable   (req_byte_enable),
        .req_data          (req_data),
        .stat_req_free     (stat_req_free),
        .head_valid        (head_valid),
        .head_store        (head_store),
        .drain_arrival     (drain_arrival),
        .drain_arrival_slot (drain_arrival_slot),
        .head_complete     (head_complete),
        .head_id           (head_id),
        .head_slot         (head_slot),
        .head_line         (head_line),
        .head_data_index   (head_data_index),
        .head_pop          (head_pop),
        .store_index       (operation_data_index),
        .store_release     (store_release),
        .store_data        (store_data),
        .store_byte_enable (store_byte_enable)
    );

    // Fill buffer
    wire         fill_pick_valid;
    wire [1:0]   fill_pick_slot;
    wire [5:0]   fill_pick_line;
    wire         fill_pick_low;
    wire         fill_pick_high;
    wire [1:0]   fill_pick_low_index;
    wire [1:0]   fill_pick_high_index;
    wire         take_fill;
    wire         fill_release;
    reg          operation_fill_low;
    reg          operation_fill_high;
    reg  [1:0]   operation_fill_low_index;
    reg  [1:0]   operation_fill_high_index;
    wire [255:0] fill_low_data;
    wire [255:0] fill_high_data;
    wire [3:0]   fill_slot_busy;

    fwc_bank_fill fill (
        .core_clk           (core_clk),
        .rst                (rst),
        .gate_test          (gate_test),
        .fill_valid         (fill_valid),
        .fill_slot          (fill_slot),
        .fill_line          (fill_line),
        .fill_half          (fill_half),
        .fill_data          (fill_data),
        .fill_credit        (fill_credit),
        .pick_valid         (fill_pick_valid),
        .pick_slot          (fill_pick_slot),
        .pick_line          (fill_pick_line),
        .pick_low           (fill_pick_low),
        .pick_high          (fill_pick_high),
        .pick_low_index     (fill_pick_low_index),
        .pick_high_index    (fill_pick_high_index),
        .take               (take_fill),
        .release_beats      (fill_release),
        .release_low        (operation_fill_low),
        .release_high       (operation_fill_high),
        .release_low_index  (operation_fill_low_index),
        .release_high_index (operation_fill_high_index),
        .low_data           (fill_low_data),
        .high_data          (fill_high_data),
        .slot_busy          (fill_slot_busy)
    );

    // Parked-read table
    wire       park_pick_valid;
    wire [2:0] park_pick_index;
    wire [5:0] park_pick_id;
    wire [1:0] park_pick_slot;
    wire [5:0] park_pick_line;
    wire       take_answer;
    wire       park_now;
    wire       fill_completes;
    wire       answer_release;
    wire       store_blocked;
    wire       park_room;
    reg        operation_valid;
    reg        operation_read;
    reg        operation_answer;
    reg        operation_store;
    reg        operation_fill;
    reg  [1:0] operation_slot;
    reg  [5:0] operation_line;
    reg  [5:0] operation_id;
    reg  [2:0] operation_park_index;

    fwc_bank_park parked_reads (
        .core_clk       (core_clk),
        .rst            (rst),
        .park           (park_now),
        .park_id        (operation_id),
        .park_slot      (operation_slot),
        .park_line      (operation_line),
        .complete       (fill_completes),
        .complete_slot  (operation_slot),
        .complete_line  (operation_line),
        .pick_valid     (park_pick_valid),
        .pick_index     (park_pick_index),
        .pick_id        (park_pick_id),
        .pick_slot      (park_pick_slot),
        .pick_line      (park_pick_line),
        .take           (take_answer),
        .release_entry  (answer_release),
        .release_index  (operation_park_index),
        .check_valid    (head_valid & head_store),
        .check_slot     (head_slot),
        .check_line     (head_line),
        .flight_read    (operation_valid & operation_read),
        .flight_slot    (operation_slot),
        .flight_line    (operation_line),
        .store_blocked  (store_blocked),
        .room           (park_room),
        .stat_parked    (stat_parked),
        .stat_park_full (stat_park_full)
    );

    // Response credits, two held for every read from its start
    reg  [2:0] response_credits;
    wire       response_room = response_credits >= 3'd2;

    // Choose the operation for this even cycle
    // Answers to parked reads go first, then fill lines, then the queue head.
    wire issue_allowed = even & stat_clear_done;
    wire answer_ready = park_pick_valid & response_room;
    wire fill_ready = ~answer_ready & fill_pick_valid;
    wire head_free = ~answer_ready & ~fill_ready & head_valid;
    wire read_ready = head_free & ~head_store & response_room & park_room;
    wire store_ready = head_free & head_store & head_complete & ~store_blocked;

    assign take_answer = issue_allowed & answer_ready;
    assign take_fill = issue_allowed & fill_ready;
    wire take_read = issue_allowed & read_ready;
    wire take_store = issue_allowed & store_ready;
    wire issue = take_answer | take_fill | take_read | take_store;

    assign head_pop = take_read | take_store;

    wire [1:0] issue_slot = take_answer ? park_pick_slot : take_fill ? fill_pick_slot : head_slot;
    wire [5:0] issue_line = take_answer ? park_pick_line : take_fill ? fill_pick_line : head_line;

    // Operation register, held for the line and merge cycles
    always @(posedge core_clk) begin
        if (rst) begin
            operation_valid <= 1'b0;
        end else if (even) begin
            operation_valid <= issue;
        end
    end

    always @(posedge core_clk) begin
        if (issue) begin
            operation_read <= take_read;
            operation_answer <= take_answer;
            operation_store <= take_store;
            operation_fill <= take_fill;
            operation_slot <= issue_slot;
            operation_line <= issue_line;
            operation_id <= take_answer ? park_pick_id : head_id;
            operation_park_index <= park_pick_index;
            operation_data_index <= head_data_index;
            operation_fill_low <= fill_pick_low;
            operation_fill_high <= fill_pick_high;
            operation_fill_low_index <= fill_pick_low_index;
            operation_fill_high_index <= fill_pick_high_index;
        end
    end

    // Merge register, written to the macros in the odd cycle after the merge
    reg         write_valid;
    reg  [1:0]  write_slot;
    reg  [5:0]  write_line;
    reg  [511:0] write_data;
    reg  [63:0] write_mask;

    // Line register, with the same-line bypass from the merge register
    wire [2047:0] page_read_data;
    wire [127:0]  mask_read_data;
    reg  [511:0]  line_data;
    reg  [63:0]   line_mask;

    wire bypass = write_valid && write_slot == operation_slot && write_line == operation_line;
    wire [511:0] macro_line = page_read_data[512 * operation_slot +: 512];
    wire [63:0]  macro_mask = operation_slot[1] ? mask_read_data[127:64] : mask_read_data[63:0];
    wire         line_load = phase & operation_valid;
    wire         line_clock;

    fwc_clock_gate line_gate (
        .clk         (core_clk),
        .enable      (line_load),
        .test_enable (gate_test),
        .gated_clk   (line_clock)
    );

    always @(posedge line_clock) begin
        line_data <= bypass ? write_data : macro_line;
        line_mask <= bypass ? write_mask : macro_mask;
    end

    // Merge store bytes, or overlay fetched bytes where the mask is clear
    wire [63:0]  fill_present = {{32{operation_fill_high}}, {32{operation_fill_low}}};
    wire [63:0]  new_bits = operation_store ? store_byte_enable : fill_present;
    wire [63:0]  byte_select = operation_store ? store_byte_enable : (fill_present & ~line_mask);
    wire [511:0] operand = operation_store ? store_data : {fill_high_data, fill_low_data};
    wire [511:0] merged_data;
    wire [63:0]  merged_mask = line_mask | new_bits;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : merge_byte
            assign merged_data[8 * byte_index +: 8] = byte_select[byte_index] ? operand[8 * byte_index +: 8] : line_data[8 * byte_index +: 8];
        end
    endgenerate

    wire merge_cycle = even & operation_valid;
    wire writes_line = operation_store | operation_fill;
    wire merge_load = merge_cycle & writes_line;
    wire merge_clock;

    fwc_clock_gate merge_gate (
        .clk         (core_clk),
        .enable      (merge_load),
        .test_enable (gate_test),
        .gated_clk   (merge_clock)
    );

    always @(posedge merge_clock) begin
        write_data <= merged_data;
        write_mask <= merged_mask;
    end

    always @(posedge core_clk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= merge_load;
        end
        if (merge_load) begin
            write_slot <= operation_slot;
            write_line <= operation_line;
        end
    end

    // Results of the merge cycle
    wire line_full = &line_mask;
    wire reads_line = operation_read | operation_answer;
    wire respond = merge_cycle & reads_line & line_full;

    assign park_now = merge_cycle & operation_read & ~line_full;
    assign fill_completes = merge_cycle & operation_fill & (&(line_mask | fill_present));
    assign answer_release = merge_cycle & operation_answer;
    assign store_release = merge_cycle & operation_store;
    assign fill_release = merge_cycle & operation_fill;

    always @(posedge core_clk) begin
        if (rst) begin
            stat_parked_read <= 1'b0;
            stat_retire <= 1'b0;
        end else begin
            stat_parked_read <= park_now;
            stat_retire <= respond | store_release;
        end
        stat_miss_slot <= operation_slot;
        stat_retire_slot <= operation_slot;
    end

    // Response beats, half 0 in the merge cycle and half 1 in the next
    reg  second_half_due;
    wire response_load = respond | second_half_due;
    wire response_clock;
    reg  [255:0] response_data;

    always @(posedge core_clk) begin
        if (rst) begin
            rsp_valid <= 1'b0;
            second_half_due <= 1'b0;
        end else begin
            rsp_valid <= response_load;
            second_half_due <= respond;
        end
        if (respond) begin
            rsp_id <= operation_id;
            rsp_from_fill <= operation_answer;
        end
        if (response_load) begin
            rsp_half <= second_half_due;
        end
    end

    fwc_clock_gate response_gate (
        .clk         (core_clk),
        .enable      (response_load),
        .test_enable (gate_test),
        .gated_clk   (response_clock)
    );

    always @(posedge response_clock) begin
        response_data <= second_half_due ? line_data[511:256] : line_data[255:0];
    end

    assign rsp_data = response_data;

    wire [2:0] credits_taken = (take_read | take_answer) ? 3'd2 : 3'd0;
    wire [2:0] credits_back = (park_now ? 3'd2 : 3'd0) + {2'd0, rsp_credit};

    always @(posedge core_clk) begin
        if (rst) begin
            response_credits <= 3'd4;
        end else begin
            response_credits <= response_credits - credits_taken + credits_back;
        end
    end

    // Drain unit
    wire [1:0] drain_slot;
    wire       drain_page_read;
    wire       drain_mask_read;
    wire [5:0] drain_read_line;
    wire [5:0] drain_word_line;
    wire       drain_mask_clear;
    wire [5:0] drain_clear_line;
    reg  [3:0] pipeline_slot_busy;
    wire [3:0] slot_in_use;

    // Register the slots in use for the drain start
    // An operation passes from the fill buffer to the operation register and on to
    // the merge register without a gap, so the value a cycle old is safe.
    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : busy
            assign slot_in_use[slot] = fill_slot_busy[slot]
                                     | (operation_valid && operation_slot == slot)
                                     | (write_valid && write_slot == slot);
        end
    endgenerate

    always @(posedge core_clk) begin
        if (rst) begin
            pipeline_slot_busy <= 4'hf;
        end else begin
            pipeline_slot_busy <= slot_in_use;
        end
    end

    fwc_bank_drain drain (
        .core_clk     (core_clk),
        .rst          (rst),
        .gate_test    (gate_test),
        .phase        (phase),
        .push         (drain_arrival),
        .push_slot    (drain_arrival_slot),
        .accept       (),
        .slot_busy    (pipeline_slot_busy),
        .page_data    (page_read_data),
        .mask_data    (mask_read_data),
        .slot         (drain_slot),
        .page_read    (drain_page_read),
        .mask_read    (drain_mask_read),
        .read_line    (drain_read_line),
        .word_line    (drain_word_line),
        .mask_clear   (drain_mask_clear),
        .clear_line   (drain_clear_line),
        .drain_credit (drain_credit),
        .drain_valid  (drain_valid),
        .drain_data   (drain_data),
        .drain_last   (drain_last)
    );

    // Page macros, two per slot
    wire [3:0] pipeline_read;
    wire [3:0] pipeline_write;
    wire [3:0] drain_read;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : page
            assign pipeline_read[slot] = issue && issue_slot == slot;
            assign pipeline_write[slot] = write_valid && write_slot == slot;
            assign drain_read[slot] = drain_page_read && drain_slot == slot;

            wire       enable = pipeline_read[slot] | pipeline_write[slot] | drain_read[slot];
            wire [5:0] address = pipeline_write[slot] ? write_line : drain_read[slot] ? drain_read_line : issue_line;

            fwc_page_ram low_ram (
                .clk        (core_clk),
                .enable     (enable),
                .write      (pipeline_write[slot]),
                .address    (address),
                .write_data (write_data[255:0]),
                .read_data  (page_read_data[512 * slot +: 256])
            );

            fwc_page_ram high_ram (
                .clk        (core_clk),
                .enable     (enable),
                .write      (pipeline_write[slot]),
                .address    (address),
                .write_data (write_data[511:256]),
                .read_data  (page_read_data[512 * slot + 256 +: 256])
            );
        end
    endgenerate

    // Mask macros, two slots each
    // The pipeline reads in even cycles and writes in odd ones, and the drain takes
    // the other cycle of each port. Reset clearing runs before any request.
    genvar pair;
    generate
        for (pair = 0; pair < 2; pair = pair + 1) begin : mask
            wire       drain_here = drain_slot[1] == pair;
            wire       read_enable = (issue && issue_slot[1] == pair) || (drain_mask_read && drain_here);
            wire [6:0] read_address = drain_mask_read ? {drain_slot[0], drain_word_line} : {issue_slot[0], issue_line};
            wire       write_enable = clearing || (write_valid && write_slot[1] == pair) || (drain_mask_clear && drain_here);
            wire [6:0] write_address = clearing ? clear_address : drain_mask_clear ? {drain_slot[0], drain_clear_line} : {write_slot[0], write_line};

            fwc_mask_ram ram (
                .clk           (core_clk),
                .read_enable   (read_enable),
                .read_address  (read_address),
                .read_data     (mask_read_data[64 * pair +: 64]),
                .write_enable  (write_enable),
                .write_address (write_address),
                .write_data    ({64{write_valid}}),
                .write_mask    (write_valid ? write_mask : 64'hffff_ffff_ffff_ffff)
            );
        end
    endgenerate

    // Hold every check until the first reset, because a random or unknown
    // start state is not one the design can reach
    reg checks_on = 1'b0;

    always @(posedge core_clk) begin
        if (rst === 1'b1) begin
            checks_on <= 1'b1;
        end
    end

    // Pipeline rules
    bank_start_spacing: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        issue |=> !issue);
    bank_start_even: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        issue |-> even);
    bank_store_rate: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        (even && stat_clear_done && head_valid && head_store && head_complete && !store_blocked
         && !fill_pick_valid && !answer_ready) |-> take_store);
    bank_read_write_apart: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        !(issue && write_valid));
    bank_drain_apart: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        (drain_read & (pipeline_read | pipeline_write)) == 4'd0);
    bank_drain_mask_apart: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        !(drain_mask_read && issue) && !(drain_mask_clear && write_valid));
    bank_answer_full: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        (merge_cycle && operation_answer) |-> line_full);
    bank_response_credits: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        response_credits <= 3'd4);
    // Read-hit latency: a read that finds the bank idle has its first beat in the
    // output register, or parks, three or four cycles after its input register.
    // A read that finds no room for a parked read in the cycles where it can
    // first issue waits by design, as the issue logic sees park_room.
    bank_read_latency: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        ($past(req_valid && req_op == 3'd1 && !head_valid && !operation_valid && !fill_valid && !fill_pick_valid
               && fill_slot_busy == 4'd0 && !park_pick_valid && response_credits == 3'd4
               && stat_clear_done, 5) && $past(!fill_valid, 4) && $past(park_room, 4) && $past(park_room, 3))
        |-> (rsp_valid || stat_parked_read || $past(rsp_valid) || $past(stat_parked_read)));
    bank_requests_after_clear: assert property (@(posedge core_clk) disable iff (!checks_on || rst !== 1'b0)
        (req_valid || fill_valid) |-> stat_clear_done);

endmodule

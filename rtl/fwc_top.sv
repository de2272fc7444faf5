// Flash window controller

module fwc_top #(
    parameter OPEN_PAGES = 4
) (
    input  wire         core_clk,
    input  wire         core_rst_n,

    // link receive
    input  wire         rx_clk0,
    input  wire         rx_clk1,
    input  wire         rx_clk2,
    input  wire         rx_clk3,
    input  wire         rx_rst_n0,
    input  wire         rx_rst_n1,
    input  wire         rx_rst_n2,
    input  wire         rx_rst_n3,
    input  wire [63:0]  rx_data0,
    input  wire [63:0]  rx_data1,
    input  wire [63:0]  rx_data2,
    input  wire [63:0]  rx_data3,

    // link transmit
    input  wire         tx_clk,
    input  wire         tx_rst_n,
    output wire [63:0]  tx_data0,
    output wire [63:0]  tx_data1,
    output wire [63:0]  tx_data2,
    output wire [63:0]  tx_data3,

    // flash back end
    output wire         fb_cmd_valid,
    input  wire         fb_cmd_ready,
    output wire         fb_cmd_drain,
    output wire [27:0]  fb_cmd_page,
    output wire [3:0]   fb_cmd_slot,
    output wire         fb_wr_valid,
    input  wire         fb_wr_ready,
    output wire [255:0] fb_wr_data,
    output wire         fb_wr_last,
    input  wire         fb_rd_valid,
    output wire         fb_rd_ready,
    input  wire [255:0] fb_rd_data,
    input  wire [3:0]   fb_rd_slot,
    input  wire         fb_rd_last,

    // test
    input  wire         scan_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [47:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [47:0]  scan_out
);

    localparam BANKS = OPEN_PAGES / 4;

    genvar b;
    genvar k;

    // Core reset: synchronizer, a common stage, then one register for each
    // unit and bank
    wire core_reset_async;

    fwc_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .reset_n   (core_rst_n),
        .scan_mode (scan_mode),
        .reset     (core_reset_async)
    );

    reg             core_reset_stage;
    reg             deskew_reset;
    reg             flit_reset;
    reg             decode_reset;
    reg             directory_reset;
    reg             regs_reset;
    reg             tracker_reset;
    reg             packer_reset;
    reg             flash_port_reset;
    reg [BANKS-1:0] bank_reset;

    always @(posedge core_clk) begin
        core_reset_stage <= core_reset_async;
        deskew_reset <= core_reset_stage;
        flit_reset <= core_reset_stage;
        decode_reset <= core_reset_stage;
        directory_reset <= core_reset_stage;
        regs_reset <= core_reset_stage;
        tracker_reset <= core_reset_stage;
        packer_reset <= core_reset_stage;
        flash_port_reset <= core_reset_stage;
        bank_reset <= {BANKS{core_reset_stage}};
    end

    // Lane receive
    wire [3:0]   rx_clock = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
    wire [3:0]   rx_reset_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
    wire [255:0] rx_word = {rx_data3, rx_data2, rx_data1, rx_data0};
    wire [255:0] lane_word;
    wire [3:0]   lane_valid;
    wire [3:0]   lane_marker;
    wire [3:0]   lane_idle;
    wire [19:0]  lane_fill;
    wire [3:0]   lane_reset;
    wire [3:0]   lane_pop;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            fwc_lane_rx u_lane_rx (
                .rx_clk      (rx_clock[k]),
                .rx_rst_n    (rx_reset_n[k]),
                .rx_data     (rx_word[64*k +: 64]),
                .core_clk    (core_clk),
                .core_rst_n  (core_rst_n),
                .lane_pop    (lane_pop[k]),
                .lane_word   (lane_word[64*k +: 64]),
                .lane_valid  (lane_valid[k]),
                .lane_marker (lane_marker[k]),
                .lane_idle   (lane_idle[k]),
                .lane_fill   (lane_fill[5*k +: 5]),
                .lane_reset  (lane_reset[k]),
                .scan_mode   (scan_mode),
                .scan_en     (scan_en)
            );
        end
    endgenerate

    // Deskew
    wire         beat_valid;
    wire         beat_first;
    wire         beat_last;
    wire         beat_abort;
    wire [255:0] beat_data;
    wire [255:0] beat_crc_data;
    wire         realign;
    wire         count_align_loss;

    fwc_deskew u_deskew (
        .core_clk         (core_clk),
        .rst              (deskew_reset),
        .lane_word        (lane_word),
        .lane_valid       (lane_valid),
        .lane_marker      (lane_marker),
        .lane_idle        (lane_idle),
        .lane_fill        (lane_fill),
        .lane_reset       (lane_reset),
        .lane_pop         (lane_pop),
        .realign          (realign),
        .beat_valid       (beat_valid),
        .beat_first       (beat_first),
        .beat_last        (beat_last),
        .beat_abort       (beat_abort),
        .beat_data        (beat_data),
        .beat_crc_data    (beat_crc_data),
        .count_align_loss (count_align_loss)
    );

    // Flit receive
    wire          flit_accept;
    wire [149:0]  read_select;
    wire [1919:0] read_flit;
    wire [149:0]  buffer_stops;
    wire [149:0]  buffer_stores;
    wire [149:0]  buffer_malformed;
    wire [14:0]   receive_stops;
    wire [14:0]   receive_stores;
    wire [14:0]   receive_malformed;
    wire [14:0]   receive_first;
    wire          buffer_free;
    wire [7:0]    rx_expected;
    wire [7:0]    rx_limit;
    wire          host_ack_valid;
    wire [7:0]    host_ack;
    wire [7:0]    restart_number;
    wire          restart_sent;
    wire          link_restart;
    wire          read_arriving;
    wire          count_crc_error;
    wire          count_seq_error;
    wire          count_no_buffer;

    fwc_flit_rx u_flit_rx (
        .core_clk          (core_clk),
        .rst               (flit_reset),
        .scan_en           (scan_en),
        .beat_valid        (beat_valid),
        .beat_first        (beat_first),
        .beat_last         (beat_last),
        .beat_abort        (beat_abort),
        .beat_data         (beat_data),
        .beat_crc_data     (beat_crc_data),
        .realign           (realign),
        .flit_accept       (flit_accept),
        .read_select       (read_select),
        .read_flit         (read_flit),
        .buffer_stops      (buffer_stops),
        .buffer_stores     (buffer_stores),
        .buffer_malformed  (buffer_malformed),
        .receive_stops     (receive_stops),
        .receive_stores    (receive_stores),
        .receive_malformed (receive_malformed),
        .receive_first     (receive_first),
        .buffer_free       (buffer_free),
        .rx_expected       (rx_expected),
        .rx_limit          (rx_limit),
        .host_ack_valid    (host_ack_valid),
        .host_ack          (host_ack),
        .restart_number    (restart_number),
        .restart_sent      (restart_sent),
        .link_restart      (link_restart),
        .read_arriving     (read_arriving),
        .count_crc_error   (count_crc_error),
        .count_seq_error   (count_seq_error),
        .count_no_buffer   (count_no_buffer)
    );

    // Request decode
    wire         dec_valid;
    wire         dec_ready;
    wire [2:0]   dec_op;
    wire [5:0]   dec_id;
    wire [27:0]  dec_page;
    wire [5:0]   dec_line;
    wire         dec_half;
    wire         dec_last;
    wire [31:0]  dec_byte_enable;
    wire [255:0] dec_data;
    wire [63:0]  dec_config_data;
    wire [7:0]   dec_register;
    wire         dec_buffer_last;
    wire         count_malformed;

    fwc_decode u_decode (
        .core_clk          (core_clk),
        .rst               (decode_reset),
        .flit_accept       (flit_accept),
        .read_select       (read_select),
        .read_flit         (read_flit),
        .buffer_stops      (buffer_stops),
        .buffer_stores     (buffer_stores),
        .buffer_malformed  (buffer_malformed),
        .receive_stops     (receive_stops),
        .receive_stores    (receive_stores),
        .receive_malformed (receive_malformed),
        .receive_first     (receive_first),
        .buffer_free       (buffer_free),
        .dec_valid         (dec_valid),
        .dec_ready         (dec_ready),
        .dec_op            (dec_op),
        .dec_id            (dec_id),
        .dec_page          (dec_page),
        .dec_line          (dec_line),
        .dec_half          (dec_half),
        .dec_last          (dec_last),
        .dec_byte_enable   (dec_byte_enable),
        .dec_data          (dec_data),
        .dec_config_data   (dec_config_data),
        .dec_register      (dec_register),
        .dec_buffer_last   (dec_buffer_last),
        .count_malformed   (count_malformed)
    );

    // Bank ports, gathered by bank; the tracker takes four banks' worth
    wire [BANKS-1:0]    req_valid;
    wire [2:0]          req_op;
    wire [5:0]          req_id;
    wire [1:0]          req_slot;
    wire [5:0]          req_line;
    wire                req_half;
    wire [31:0]         req_byte_enable;
    wire [255:0]        req_data;
    wire [BANKS-1:0]    bank_req_free;
    wire [BANKS-1:0]    bank_parked_read;
    wire [BANKS*2-1:0]  bank_miss_slot;
    wire [BANKS*4-1:0]  bank_parked;
    wire [BANKS-1:0]    bank_retire;
    wire [BANKS*2-1:0]  bank_retire_slot;
    wire [BANKS-1:0]    bank_clear_done;
    wire [BANKS-1:0]    fill_valid;
    wire [1:0]          fill_slot;
    wire [5:0]          fill_line;
    wire                fill_half;
    wire [255:0]        fill_data;
    wire [BANKS-1:0]    fill_credit;
    wire [BANKS-1:0]    drain_valid;
    wire [BANKS*256-1:0] drain_data;
    wire [BANKS-1:0]    drain_last;
    wire [BANKS-1:0]    drain_credit;
    wire [3:0]          rsp_valid;
    wire [23:0]         rsp_id;
    wire [3:0]          rsp_half;
    wire [1023:0]       rsp_data;
    wire [3:0]          rsp_from_fill;
    wire [3:0]          rsp_credit;
    wire [3:0]          parked_read;

    // A full parked-read table holds the read at its bank's queue head, and
    // nothing outside the bank needs to know.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [BANKS-1:0]    bank_park_full;
    /* verilator lint_on UNUSEDSIGNAL */

    // Flash port and directory signals
    wire        cmd_valid;
    wire        cmd_ready;
    wire        cmd_drain;
    wire [27:0] cmd_page;
    wire [3:0]  cmd_slot;
    wire        fetch_done;
    wire [3:0]  fetch_done_slot;
    wire        drain_accepted;
    wire [3:0]  drain_accepted_slot;
    wire        read_dispatched;

    // Registers
    wire        cfg_valid;
    wire        cfg_write;
    wire [5:0]  cfg_id;
    wire [7:0]  cfg_register;
    wire [63:0] cfg_data;
    wire        cfg_rsp_valid;
    wire [5:0]  cfg_rsp_id;
    wire [7:0]  cfg_rsp_register;
    wire        cfg_rsp_status;
    wire [63:0] cfg_rsp_data;
    wire [3:0]  free_target;
    wire        flush;
    wire        flush_busy;
    wire [4:0]  open_count;
    wire [4:0]  free_count;
    wire [15:0] cfg_replay_timeout;
    wire [15:0] cfg_control_interval;
    wire [6:0]  unacked_flits;
    wire        replay_guard;
    wire        replay_guard_late;
    wire        count_replay;

    // Directory
    fwc_directory #(
        .SLOTS (OPEN_PAGES)
    ) u_directory (
        .core_clk            (core_clk),
        .rst                 (directory_reset),
        .dec_valid           (dec_valid),
        .dec_ready           (dec_ready),
        .dec_op              (dec_op),
        .dec_id              (dec_id),
        .dec_page            (dec_page),
        .dec_line            (dec_line),
        .dec_half            (dec_half),
        .dec_last            (dec_last),
        .dec_byte_enable     (dec_byte_enable),
        .dec_data            (dec_data),
        .dec_config_data     (dec_config_data),
        .dec_register        (dec_register),
        .req_valid           (req_valid),
        .req_op              (req_op),
        .req_id              (req_id),
        .req_slot            (req_slot),
        .req_line            (req_line),
        .req_half            (req_half),
        .req_byte_enable     (req_byte_enable),
        .req_data            (req_data),
        .bank_req_free       (bank_req_free),
        .bank_parked_read    (bank_parked_read),
        .bank_miss_slot      (bank_miss_slot),
        .bank_parked         (bank_parked),
        .bank_retire         (bank_retire),
        .bank_retire_slot    (bank_retire_slot),
        .cmd_valid           (cmd_valid),
        .cmd_ready           (cmd_ready),
        .cmd_drain           (cmd_drain),
        .cmd_page            (cmd_page),
        .cmd_slot            (cmd_slot),
        .fetch_done          (fetch_done),
        .fetch_done_slot     (fetch_done_slot),
        .drain_accepted      (drain_accepted),
        .drain_accepted_slot (drain_accepted_slot),
        .read_dispatched     (read_dispatched),
        .cfg_valid           (cfg_valid),
        .cfg_write           (cfg_write),
        .cfg_id              (cfg_id),
        .cfg_register        (cfg_register),
        .cfg_data            (cfg_data),
        .config_hold         (replay_guard),
        .free_target         (free_target),
        .flush               (flush),
        .flush_busy          (flush_busy),
        .open_count          (open_count),
        .free_count          (free_count)
    );

    fwc_regs #(
        .OPEN_PAGES (OPEN_PAGES)
    ) u_regs (
        .core_clk             (core_clk),
        .rst                  (regs_reset),
        .cfg_valid            (cfg_valid),
        .cfg_write            (cfg_write),
        .cfg_id               (cfg_id),
        .cfg_register         (cfg_register),
        .cfg_data             (cfg_data),
        .cfg_rsp_valid        (cfg_rsp_valid),
        .cfg_rsp_id           (cfg_rsp_id),
        .cfg_rsp_register     (cfg_rsp_register),
        .cfg_rsp_status       (cfg_rsp_status),
        .cfg_rsp_data         (cfg_rsp_data),
        .cfg_rsp_hold         (replay_guard_late),
        .free_target          (free_target),
        .flush                (flush),
        .flush_busy           (flush_busy),
        .open_count           (open_count),
        .free_count           (free_count),
        .cfg_replay_timeout   (cfg_replay_timeout),
        .cfg_control_interval (cfg_control_interval),
        .unacked_flits        (unacked_flits),
        .count_crc_error      (count_crc_error),
        .count_seq_error      (count_seq_error),
        .count_align_loss     (count_align_loss),
        .count_no_buffer      (count_no_buffer),
        .count_malformed      (count_malformed),
        .count_replay         (count_replay)
    );

    // Flash port
    fwc_flash_port #(
        .SLOTS (OPEN_PAGES)
    ) u_flash_port (
        .core_clk            (core_clk),
        .rst                 (flash_port_reset),
        .port_reset          (core_reset_async),
        .cmd_valid           (cmd_valid),
        .cmd_ready           (cmd_ready),
        .cmd_drain           (cmd_drain),
        .cmd_page            (cmd_page),
        .cmd_slot            (cmd_slot),
        .fetch_done          (fetch_done),
        .fetch_done_slot     (fetch_done_slot),
        .drain_accepted      (drain_accepted),
        .drain_accepted_slot (drain_accepted_slot),
        .fb_cmd_valid        (fb_cmd_valid),
        .fb_cmd_ready        (fb_cmd_ready),
        .fb_cmd_drain        (fb_cmd_drain),
        .fb_cmd_page         (fb_cmd_page),
        .fb_cmd_slot         (fb_cmd_slot),
        .fb_wr_valid         (fb_wr_valid),
        .fb_wr_ready         (fb_wr_ready),
        .fb_wr_data          (fb_wr_data),
        .fb_wr_last          (fb_wr_last),
        .fb_rd_valid         (fb_rd_valid),
        .fb_rd_ready         (fb_rd_ready),
        .fb_rd_data          (fb_rd_data),
        .fb_rd_slot          (fb_rd_slot),
        .fb_rd_last          (fb_rd_last),
        .fill_valid          (fill_valid),
        .fill_slot           (fill_slot),
        .fill_line           (fill_line),
        .fill_half           (fill_half),
        .fill_data           (fill_data),
        .fill_credit         (fill_credit),
        .drain_valid         (drain_valid),
        .drain_data          (drain_data),
        .drain_last          (drain_last),
        .drain_credit        (drain_credit)
    );

    // Merge banks, each on its own four scan chains
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_bank
            fwc_bank u_bank (
                .core_clk         (core_clk),
                .rst              (bank_reset[b]),
                .req_valid        (req_valid[b]),
                .req_op           (req_op),
                .req_id           (req_id),
                .req_slot         (req_slot),
                .req_line         (req_line),
                .req_half         (req_half),
                .req_byte_enable  (req_byte_enable),
                .req_data         (req_data),
                .stat_req_free    (bank_req_free[b]),
                .rsp_valid        (rsp_valid[b]),
                .rsp_id           (rsp_id[6*b +: 6]),
                .rsp_half         (rsp_half[b]),
                .rsp_data         (rsp_data[256*b +: 256]),
                .rsp_from_fill    (rsp_from_fill[b]),
                .rsp_credit       (rsp_credit[b]),
                .stat_parked_read (bank_parked_read[b]),
                .stat_miss_slot   (bank_miss_slot[2*b +: 2]),
                .stat_parked      (bank_parked[4*b +: 4]),
                .stat_park_full   (bank_park_full[b]),
                .stat_retire      (bank_retire[b]),
                .stat_retire_slot (bank_retire_slot[2*b +: 2]),
                .stat_clear_done  (bank_clear_done[b]),
                .fill_valid       (fill_valid[b]),
                .fill_slot        (fill_slot),
                .fill_line        (fill_line),
                .fill_half        (fill_half),
                .fill_data        (fill_data),
                .fill_credit      (fill_credit[b]),
                .drain_valid      (drain_valid[b]),
                .drain_data       (drain_data[256*b +: 256]),
                .drain_last       (drain_last[b]),
                .drain_credit     (drain_credit[b]),
                .scan_en          (scan_en),
                .scan_mode        (scan_mode),
                .scan_in          (scan_in[4*b +: 4]),
                .scan_out         (scan_out[4*b +: 4])
            );

            assign parked_read[b] = bank_parked_read[b];
        end

        // Response inputs of the tracker for absent banks
        for (b = BANKS; b < 4; b = b + 1) begin : g_absent_bank
            assign rsp_valid[b] = 1'b0;
            assign rsp_id[6*b +: 6] = 6'd0;
            assign rsp_half[b] = 1'b0;
            assign rsp_data[256*b +: 256] = 256'd0;
            assign rsp_from_fill[b] = 1'b0;
            assign parked_read[b] = 1'b0;
        end
    endgenerate

    // Chains of the other domains are stitched after synthesis
    assign scan_out[47:4*BANKS] = {(48-4*BANKS){1'b0}};

    // Mask clearing done in every bank
    reg masks_cleared;

    always @(posedge core_clk) begin
        if (core_reset_stage)
            masks_cleared <= 1'b0;
        else
            masks_cleared <= &bank_clear_done;
    end

    // Response tracker
    wire         offer_valid;
    wire         offer_config;
    wire [5:0]   offer_id;
    wire [255:0] offer_low;
    wire [255:0] offer_high;
    wire         offer_high_valid;
    wire         offer_take;
    wire         replay_read;
    wire [5:0]   replay_id;
    wire         replay_grant;
    wire         replay_data_valid;
    wire [255:0] replay_low;
    wire [255:0] replay_high;
    wire         read_pending;

    fwc_resp_tracker #(
        .BANKS (BANKS)
    ) u_tracker (
        .core_clk          (core_clk),
        .rst               (tracker_reset),
        .scan_en           (scan_en),
        .rsp_valid         (rsp_valid),
        .rsp_id            (rsp_id),
        .rsp_half          (rsp_half),
        .rsp_data          (rsp_data),
        .rsp_from_fill     (rsp_from_fill),
        .rsp_credit        (rsp_credit),
        .stat_parked_read  (parked_read),
        .read_dispatched   (read_dispatched),
        .cfg_rsp_valid     (cfg_rsp_valid),
        .cfg_rsp_id        (cfg_rsp_id),
        .cfg_rsp_register  (cfg_rsp_register),
        .cfg_rsp_status    (cfg_rsp_status),
        .cfg_rsp_data      (cfg_rsp_data),
        .offer_valid       (offer_valid),
        .offer_config      (offer_config),
        .offer_id          (offer_id),
        .offer_low         (offer_low),
        .offer_high        (offer_high),
        .offer_high_valid  (offer_high_valid),
        .offer_take        (offer_take),
        .replay_read       (replay_read),
        .replay_id         (replay_id),
        .replay_guard      (replay_guard_late),
        .replay_grant      (replay_grant),
        .replay_data_valid (replay_data_valid),
        .replay_low        (replay_low),
        .replay_high       (replay_high),
        .read_pending      (read_pending)
    );

    // Transmit packer
    // CONTROL flits wait for a read from its flit's check until the tracker
    // counts it, so that one never starts between acceptance and dispatch.
    wire         read_outstanding = read_arriving | read_dispatched | read_pending;
    wire         write_room;
    wire         tx_reset;
    wire         write_valid;
    wire [255:0] write_data;

    fwc_tx_packer u_packer (
        .core_clk             (core_clk),
        .rst                  (packer_reset),
        .offer_valid          (offer_valid),
        .offer_config         (offer_config),
        .offer_id             (offer_id),
        .offer_low            (offer_low),
        .offer_high           (offer_high),
        .offer_high_valid     (offer_high_valid),
        .offer_take           (offer_take),
        .replay_read          (replay_read),
        .replay_id            (replay_id),
        .replay_grant         (replay_grant),
        .replay_data_valid    (replay_data_valid),
        .replay_low           (replay_low),
        .replay_high          (replay_high),
        .read_pending         (read_outstanding),
        .rx_expected          (rx_expected),
        .rx_limit             (rx_limit),
        .host_ack_valid       (host_ack_valid),
        .host_ack             (host_ack),
        .link_restart         (link_restart),
        .restart_number       (restart_number),
        .restart_sent         (restart_sent),
        .masks_cleared        (masks_cleared),
        .cfg_replay_timeout   (cfg_replay_timeout),
        .cfg_control_interval (cfg_control_interval),
        .count_replay         (count_replay),
        .unacked_flits        (unacked_flits),
        .replay_guard         (replay_guard),
        .replay_guard_late    (replay_guard_late),
        .write_room           (write_room),
        .tx_reset             (tx_reset),
        .write_valid          (write_valid),
        .write_data           (write_data)
    );

    // Lane transmit
    fwc_lane_tx u_lane_tx (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .write_valid (write_valid),
        .write_data  (write_data),
        .write_room  (write_room),
        .tx_reset    (tx_reset),
        .tx_clk      (tx_clk),
        .tx_rst_n    (tx_rst_n),
        .tx_data0    (tx_data0),
        .tx_data1    (tx_data1),
        .tx_data2    (tx_data2),
        .tx_data3    (tx_data3),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en)
    );

    // Hold every check until the first reset, because a random or unknown
    // start state is not one the design can reach
    reg checks_on = 1'b0;

    always @(posedge core_clk) begin
        if (core_reset_stage === 1'b1) begin
            checks_on <= 1'b1;
        end
    end

    // Read-hit latency. A read counts as uncontended when it is the only
    // request of its flit, no accepted flit waits for dispatch, no read is in
    // flight and no DATA flit is unacknowledged, no parked read is held, no
    // request beat reaches a bank in the 16 cycles up to the flit's last beat,
    // no fill beat arrives from 16 cycles before that beat until the read is
    // answered, and no flit beat is written to the lane FIFOs from 8 cycles
    // before that beat until the cycle after it. Taking the last beat
    // leaving deskew as cycle 0, its response header must then be written
    // into the lane FIFOs no later than cycle 10, however decode, dispatch
    // and the bank share those cycles. A read that parks as a miss, and a
    // flit that is dropped at its check, are not counted.
    // The limit test names the flit buffer count, and a wrong count leaves the
    // check vacuous, so it must follow the count in flit receive.
    reg        lone_read;
    reg  [5:0] lone_id;
    reg  [8:0] write_history;
    reg [15:0] request_history;
    reg [15:0] fill_history;
    reg        latency_active;
    reg  [3:0] latency_cycle;
    reg  [5:0] latency_id;
    reg        latency_met;
    reg        latency_excused;
    reg [31:0] latency_checked;

    wire       lone_last = lone_read & (beat_data[7:0] == 8'h00) & (beat_data[135:128] == 8'h01);
    wire       latency_start = checks_on & ~latency_active & beat_valid & beat_last & ~beat_first & lone_last
                             & ~link_restart & ~dec_valid & ~read_pending
                             & (rx_limit - rx_expected == 8'd10) & (unacked_flits == 7'd0) & (bank_parked == {BANKS*4{1'b0}})
                             & ~write_valid & (write_history[7:0] == 8'd0)
                             & ~(|req_valid) & (request_history == 16'd0)
                             & ~(|fill_valid) & (fill_history == 16'd0);
    wire       latency_header = write_valid & (write_data[15:0] == {2'b00, latency_id, 8'h81});
    wire       latency_excuse = (|fill_valid) | (|parked_read) | link_restart
                              | ((latency_cycle <= 4'd8) & (count_crc_error | count_seq_error))
                              | ((latency_cycle == 4'd1) & write_valid & ~latency_header);

    // Track the lone read of each flit from deskew to the lane FIFOs
    always @(posedge core_clk) begin
        write_history <= {write_history[7:0], write_valid};
        request_history <= {request_history[14:0], |req_valid};
        fill_history <= {fill_history[14:0], |fill_valid};
        if (beat_valid) begin
            if (beat_first) begin
                lone_read <= (beat_data[7:0] == 8'h01) & (beat_data[135:128] == 8'h00);
                lone_id <= beat_data[13:8];
            end else begin
                lone_read <= lone_read & (beat_data[7:0] == 8'h00) & (beat_data[135:128] == 8'h00);
            end
        end
        if (core_reset_stage | packer_reset) begin
            latency_active <= 1'b0;
            latency_checked <= 32'd0;
        end else if (latency_start) begin
            latency_active <= 1'b1;
            latency_cycle <= 4'd1;
            latency_id <= lone_id;
            latency_met <= 1'b0;
            latency_excused <= 1'b0;
        end else if (latency_active) begin
            latency_cycle <= latency_cycle + 4'd1;
            latency_met <= latency_met | latency_header;
            latency_excused <= latency_excused | latency_excuse;
            if (latency_cycle == 4'd10) begin
                latency_active <= 1'b0;
                latency_checked <= latency_checked + {31'd0, ~(latency_excused | latency_excuse)};
            end
        end
    end

    read_hit_latency: assert property (@(posedge core_clk) disable iff (!checks_on || core_reset_stage !== 1'b0 || packer_reset !== 1'b0)
        (latency_active && latency_cycle == 4'd10) |-> (latency_met || latency_header || latency_excused || latency_excuse));

endmodule

// Configuration registers

module fwc_regs #(
    parameter OPEN_PAGES = 16
) (
    input  wire        core_clk,
    input  wire        rst,

    // accesses in request order
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [5:0]  cfg_id,
    input  wire [7:0]  cfg_register,
    input  wire [63:0] cfg_data,

    // read responses
    output reg         cfg_rsp_valid,
    output reg  [5:0]  cfg_rsp_id,
    output reg  [7:0]  cfg_rsp_register,
    output reg         cfg_rsp_status,
    output reg  [63:0] cfg_rsp_data,
    input  wire        cfg_rsp_hold,

    // directory
    output wire [3:0]  free_target,
    output wire        flush,
    input  wire        flush_busy,
    input  wire [4:0]  open_count,
    input  wire [4:0]  free_count,

    // link
    output wire [15:0] cfg_replay_timeout,
    output wire [15:0] cfg_control_interval,
    input  wire [6:0]  unacked_flits,
    input  wire        count_crc_error,
    input  wire        count_seq_error,
    input  wire        count_align_loss,
    input  wire        count_no_buffer,
    input  wire        count_malformed,
    input  wire        count_replay
);

    localparam [7:0] REG_ID               = 8'd0;
    localparam [7:0] REG_CONTROL          = 8'd1;
    localparam [7:0] REG_REPLAY_TIMEOUT   = 8'd2;
    localparam [7:0] REG_CONTROL_INTERVAL = 8'd3;
    localparam [7:0] REG_FLUSH            = 8'd4;
    localparam [7:0] REG_STATUS           = 8'd5;
    localparam [7:0] REG_RX_ERRORS        = 8'd6;
    localparam [7:0] REG_TX_REPLAYS       = 8'd7;
    localparam [7:0] REG_SCRATCH          = 8'd8;

    localparam PAGE_COUNT = OPEN_PAGES;
    localparam [31:0] BLOCK_CODE = 32'h4657_4331;

    reg [3:0]  control;
    reg [15:0] replay_timeout;
    reg [15:0] control_interval;
    reg [63:0] scratch;
    reg [15:0] crc_errors;
    reg [15:0] seq_errors;
    reg [15:0] align_losses;
    reg [15:0] no_buffer_drops;
    reg [15:0] replays;
    reg [15:0] malformed_slots;

    wire write = cfg_valid & cfg_write;

    assign free_target = control;
    assign cfg_replay_timeout = replay_timeout;
    assign cfg_control_interval = control_interval;
    assign flush = write & (cfg_register == REG_FLUSH) & cfg_data[0];

    // writable registers
    always @(posedge core_clk) begin
        if (rst) begin
            control <= 4'd1;
            replay_timeout <= 16'd2048;
            control_interval <= 16'd1024;
            scratch <= 64'd0;
        end else if (write) begin
            if (cfg_register == REG_CONTROL)
                control <= cfg_data[3:0];
            if (cfg_register == REG_REPLAY_TIMEOUT)
                replay_timeout <= cfg_data[15:0];
            if (cfg_register == REG_CONTROL_INTERVAL)
                control_interval <= cfg_data[15:0];
            if (cfg_register == REG_SCRATCH)
                scratch <= cfg_data;
        end
    end

    // saturating error counters
    always @(posedge core_clk) begin
        if (rst) begin
            crc_errors <= 16'd0;
            seq_errors <= 16'd0;
            align_losses <= 16'd0;
            no_buffer_drops <= 16'd0;
            replays <= 16'd0;
            malformed_slots <= 16'd0;
        end else begin
            if (count_crc_error && crc_errors != 16'hFFFF)
                crc_errors <= crc_errors + 16'd1;
            if (count_seq_error && seq_errors != 16'hFFFF)
                seq_errors <= seq_errors + 16'd1;
            if (count_align_loss && align_losses != 16'hFFFF)
                align_losses <= align_losses + 16'd1;
            if (count_no_buffer && no_buffer_drops != 16'hFFFF)
                no_buffer_drops <= no_buffer_drops + 16'd1;
            if (count_replay && replays != 16'hFFFF)
                replays <= replays + 16'd1;
            if (count_malformed && malformed_slots != 16'hFFFF)
                malformed_slots <= malformed_slots + 16'd1;
        end
    end

    // select the read value
    reg [63:0] read_value;
    reg        read_missing;
    always @(*) begin
        read_value = 64'd0;
        read_missing = 1'b0;
        case (cfg_register)
            REG_ID:               read_value = {BLOCK_CODE, 24'd0, PAGE_COUNT[7:0]};
            REG_CONTROL:          read_value = {60'd0, control};
            REG_REPLAY_TIMEOUT:   read_value = {48'd0, replay_timeout};
            REG_CONTROL_INTERVAL: read_value = {48'd0, control_interval};
            REG_FLUSH:            read_value = {63'd0, flush_busy};
            REG_STATUS:           read_value = {41'd0, unacked_flits, 3'd0, free_count, 3'd0, open_count};
            REG_RX_ERRORS:        read_value = {no_buffer_drops, align_losses, seq_errors, crc_errors};
            REG_TX_REPLAYS:       read_value = {32'd0, malformed_slots, replays};
            REG_SCRATCH:          read_value = scratch;
            default:              read_missing = 1'b1;
        endcase
    end

    // register the read response, held while the tracker cannot write it
    always @(posedge core_clk) begin
        if (rst)
            cfg_rsp_valid <= 1'b0;
        else if (cfg_valid & ~cfg_write)
            cfg_rsp_valid <= 1'b1;
        else if (!cfg_rsp_hold)
            cfg_rsp_valid <= 1'b0;
    end

    always @(posedge core_clk) begin
        if (cfg_valid && !cfg_write) begin
            cfg_rsp_id <= cfg_id;
            cfg_rsp_register <= cfg_register;
            cfg_rsp_status <= read_missing;
            cfg_rsp_data <= read_value;
        end
    end

endmodule

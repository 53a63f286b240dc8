// Sample-side link

module eom_ch_link #(
    parameter REQ_BITS = 61,
    parameter [REQ_BITS-1:0] CONFIG_RESET = {REQ_BITS{1'b0}}
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                beat_rst_n,

    // From the control side
    input  wire                echo,
    input  wire                req_toggle,
    input  wire [1:0]          req_op,
    input  wire [REQ_BITS-1:0] req_data,
    input  wire [2:0]          free_toggle,

    // To the control side
    output reg                 sample_reset,
    output reg  [2:0]          status,
    output reg                 heartbeat,
    output reg                 ack_toggle,
    output reg  [4:0]          ack_status,

    // Sample-side units
    input  wire                init_done,
    input  wire [2:0]          status_in,
    output reg  [2:0]          free_seen,
    output reg                 clear_command,
    output reg                 start_command,
    output reg                 pattern_write,
    input  wire                pattern_done,
    output wire [39:0]         command_data,
    output reg  [REQ_BITS-1:0] config_data,
    input  wire [1:0]          write_bank,
    input  wire [2:0]          full_toggle
);

    localparam [1:0] OP_CONFIG  = 2'd0;
    localparam [1:0] OP_CLEAR   = 2'd1;
    localparam [1:0] OP_START   = 2'd2;
    localparam [1:0] OP_PATTERN = 2'd3;

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_CLEAR   = 2'd1;
    localparam [1:0] STATE_PATTERN = 2'd2;

    // Keep rxclk activity visible outside the sample-side reset
    reg beat_phase;

    always @(posedge clk or negedge beat_rst_n) begin
        if (!beat_rst_n) begin
            beat_phase <= 1'b0;
            heartbeat <= 1'b0;
        end else begin
            beat_phase <= !beat_phase;
            if (beat_phase) begin
                heartbeat <= !heartbeat;
            end
        end
    end

    // Register the status levels before they cross
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 3'b000;
        end else begin
            status <= status_in;
        end
    end

    // Synchronize the control side's echo and toggles
    wire       echo_seen;
    wire       req_sync;
    wire [2:0] free_sync;
    reg        req_delayed;
    reg        req_seen;

    eom_sync #(.WIDTH(1), .RESET_VALUE(0)) u_sync_echo (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (echo),
        .q     (echo_seen)
    );

    eom_sync #(.WIDTH(4), .RESET_VALUE(0)) u_sync_toggles (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({req_toggle, free_toggle}),
        .q     ({req_sync, free_sync})
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_delayed <= 1'b0;
            free_seen <= 3'b000;
        end else begin
            req_delayed <= req_sync;
            free_seen <= free_sync;
        end
    end

    // Report reset until the control side has seen it, then wait for its
    // echo to fall before taking requests.
    reg run;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_reset <= 1'b1;
            run <= 1'b0;
        end else if (sample_reset) begin
            if (echo_seen & init_done) begin
                sample_reset <= 1'b0;
            end
        end else if (!echo_seen) begin
            run <= 1'b1;
        end
    end

    // Take one request at a time
    reg       config_load;
    reg [1:0] state;
    reg [1:0] clear_wait;
    wire      request;

    assign request = run & (state == STATE_IDLE) & (req_delayed != req_seen);
    assign command_data = req_data[39:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            req_seen <= 1'b0;
            clear_wait <= 2'd0;
            config_load <= 1'b0;
            clear_command <= 1'b0;
            start_command <= 1'b0;
            pattern_write <= 1'b0;
        end else begin
            config_load <= request & (req_op == OP_CONFIG);
            clear_command <= request & (req_op == OP_CLEAR);
            start_command <= request & (req_op == OP_START);
            if (request) begin
                req_seen <= req_delayed;
            end
            case (state)
                STATE_IDLE: begin
                    if (request & (req_op == OP_CLEAR)) begin
                        state <= STATE_CLEAR;
                        clear_wait <= 2'd3;
                    end else if (request & (req_op == OP_PATTERN)) begin
                        state <= STATE_PATTERN;
                        pattern_write <= 1'b1;
                    end
                end
                STATE_CLEAR: begin
                    clear_wait <= clear_wait - 2'd1;
                    if (clear_wait == 2'd1) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    if (pattern_done) begin
                        pattern_write <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Keep the configuration of the last request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_data <= CONFIG_RESET;
        end else if (request & (req_op == OP_CONFIG)) begin
            config_data <= req_data;
        end
    end

    // Acknowledge with the ring position. A clear is acknowledged three
    // cycles after the dwell stops, so that its last full toggle reaches
    // the control side no later than the acknowledge.
    wire ack_now;

    assign ack_now = config_load | start_command | ((state == STATE_CLEAR) & (clear_wait == 2'd1)) | ((state == STATE_PATTERN) & pattern_done);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_toggle <= 1'b0;
            ack_status <= 5'd0;
        end else if (ack_now) begin
            ack_toggle <= !ack_toggle;
            ack_status <= {write_bank, full_toggle};
        end
    end

endmodule

// Channel control side

module eom_ch_control #(
    parameter CONFIG_BITS = 9,
    parameter FLAG_BITS = 4,
    parameter REQ_BITS = 52 + CONFIG_BITS
) (
    input  wire                   clk,
    input  wire                   rst_n,

    // Register access
    input  wire                   cb_req,
    input  wire                   cb_write,
    input  wire [7:0]             cb_addr,
    input  wire [31:0]            cb_wdata,
    output reg                    cb_ack,
    output reg                    cb_err,
    output reg  [31:0]            cb_rdata,

    // Sweep commands
    input  wire                   cb_start,
    input  wire [7:0]             cb_code,
    input  wire                   cb_ref,
    input  wire                   cb_clear,
    output reg                    cb_ready,
    output reg                    cb_busy,
    output reg  [1:0]             cb_count,
    input  wire                   cb_free,
    input  wire                   cb_rd,
    input  wire [7:0]             cb_rd_addr,
    output reg  [31:0]            cb_rd_data,
    output reg  [1:0]             cb_ref_flags,

    // Eye-map read ports
    output wire [2:0]             bank_read,
    output wire [7:0]             bank_addr,
    input  wire [31:0]            bank0_data,
    input  wire [31:0]            bank1_data,
    input  wire [31:0]            bank2_data,

    // From the sample side
    input  wire                   sample_reset,
    input  wire                   heartbeat,
    input  wire                   ack_toggle,
    input  wire [4:0]             ack_status,
    input  wire [2:0]             full_toggle,
    input  wire [FLAG_BITS-1:0]   record_flags,
    input  wire [1:0]             reference_flags,
    input  wire                   pointer_lock,
    input  wire                   pattern_lock,
    input  wire                   sample_clean,

    // To the sample side
    output reg                    kill,
    output wire                   echo,
    output reg                    req_toggle,
    output reg  [1:0]             req_op,
    output reg  [REQ_BITS-1:0]    req_data,
    output reg  [2:0]             free_toggle
);

    // Register indices
    localparam [7:0] REG_CONFIG   = 8'h00;
    localparam [7:0] REG_DWELL    = 8'h01;
    localparam [7:0] REG_SETTLE   = 8'h02;
    localparam [7:0] REG_USER_LEN = 8'h03;
    localparam [7:0] REG_PAT_ADDR = 8'h04;
    localparam [7:0] REG_PAT_DATA = 8'h05;
    localparam [7:0] REG_STATUS   = 8'h06;

    // Request codes to the sample side
    localparam [1:0] OP_CONFIG  = 2'd0;
    localparam [1:0] OP_CLEAR   = 2'd1;
    localparam [1:0] OP_START   = 2'd2;
    localparam [1:0] OP_PATTERN = 2'd3;

    localparam [8:0] CONFIG_RESET = 9'h1B8;
    localparam [27:0] DWELL_RESET = 28'h010_0000;
    localparam [15:0] SETTLE_RESET = 16'd256;

    localparam [6:0] TIMEOUT_LIMIT = 7'd64;
    localparam [3:0] IDLE_LIMIT = 4'd15;

    // Register the bus on entry
    reg        req_q;
    reg        write_q;
    reg [7:0]  addr_q;
    reg [31:0] wdata_q;
    reg        start_q;
    reg [7:0]  code_q;
    reg        ref_q;
    reg        clear_q;
    reg        free_q;
    reg        rd_q;
    reg [7:0]  rd_addr_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_q <= 1'b0;
            start_q <= 1'b0;
            clear_q <= 1'b0;
            free_q <= 1'b0;
            rd_q <= 1'b0;
        end else begin
            req_q <= cb_req;
            start_q <= cb_start;
            clear_q <= cb_clear;
            free_q <= cb_free;
            rd_q <= cb_rd;
        end
    end

    always @(posedge clk) begin
        write_q <= cb_write;
        addr_q <= cb_addr;
        wdata_q <= cb_wdata;
        code_q <= cb_code;
        ref_q <= cb_ref;
        rd_addr_q <= cb_rd_addr;
    end

    // Synchronize the sample side's levels
    wire sample_reset_seen;
    wire heartbeat_sync;
    wire pointer_lock_sync;
    wire pattern_lock_sync;
    wire sample_clean_sync;

    eom_sync #(.WIDTH(1), .RESET_VALUE(1)) u_sync_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (sample_reset),
        .q     (sample_reset_seen)
    );

    eom_sync #(.WIDTH(4), .RESET_VALUE(0)) u_sync_levels (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({heartbeat, pointer_lock, pattern_lock, sample_clean}),
        .q     ({heartbeat_sync, pointer_lock_sync, pattern_lock_sync, sample_clean_sync})
    );

    assign echo = sample_reset_seen;

    // Synchronize toggles one flop later than the reset level, so that the
    // clear for a sample-side reset always acts before its toggles fall.
    wire       ack_sync;
    wire [2:0] full_sync;
    reg        ack_seen;
    reg  [2:0] full_seen;

    eom_sync #(.WIDTH(4), .RESET_VALUE(0)) u_sync_toggles (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({ack_toggle, full_toggle}),
        .q     ({ack_sync, full_sync})
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_seen <= 1'b0;
            full_seen <= 3'b000;
        end else begin
            ack_seen <= ack_sync;
            full_seen <= full_sync;
        end
    end

    // Detect rxclk activity
    reg       heartbeat_last;
    reg [3:0] idle_count;
    wire      active;

    assign active = (idle_count != IDLE_LIMIT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            heartbeat_last <= 1'b0;
            idle_count <= IDLE_LIMIT;
        end else begin
            heartbeat_last <= heartbeat_sync;
            if (heartbeat_sync != heartbeat_last) begin
                idle_count <= 4'd0;
            end else if (active) begin
                idle_count <= idle_count + 4'd1;
            end
        end
    end

    // Hold the ring and handshakes clear while the sample side is in reset
    wire link_clear;
    wire in_flight;
    reg  [6:0] wait_count;
    wire timeout;

    assign link_clear = kill | sample_reset_seen;
    assign in_flight = (req_toggle != ack_seen);
    assign timeout = in_flight & (wait_count == TIMEOUT_LIMIT - 7'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= 7'd0;
        end else if (in_flight & !link_clear) begin
            wait_count <= wait_count + 7'd1;
        end else begin
            wait_count <= 7'd0;
        end
    end

    // Reset the sample side on a time-out or a stopped rxclk, and hold it
    // until rxclk runs again and its reset has been seen here.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kill <= 1'b0;
        end else if (timeout | !active) begin
            kill <= 1'b1;
        end else if (sample_reset_seen) begin
            kill <= 1'b0;
        end
    end

    // Configuration registers
    reg [8:0]             config_reg;
    reg [27:0]            dwell_reg;
    reg [15:0]            settle_reg;
    reg [7:0]             user_words_reg;
    reg [7:0]             pat_addr_reg;

    // Pending work for the sample side
    reg        config_dirty;
    reg        clear_pending;
    reg        start_pending;
    reg [7:0]  start_code;
    reg        start_ref;
    reg        pattern_pending;
    reg        pattern_queued;
    reg [31:0] pattern_word;
    reg [1:0]  owed;
    reg [1:0]  head;
    reg [FLAG_BITS-1:0] last_flags;

    wire       dwell_busy;
    wire       ring_empty_wait;
    wire       ready_now;
    wire       launch;
    wire       acked;
    wire [2:0] full_pending;
    wire [2:0] full_arrived;
    reg  [2:0] full_last;
    wire [1:0] arrivals;
    wire [1:0] full_count;

    assign ring_empty_wait = clear_q | clear_pending | (in_flight & (req_op == OP_CLEAR));
    assign dwell_busy = ring_empty_wait | start_q | start_pending | ((in_flight | acked) & (req_op == OP_START)) | (owed != 2'd0);
    assign ready_now = !link_clear & active;
    wire start_ready;

    assign start_ready = start_pending & sample_clean_sync;
    assign launch = !in_flight & !link_clear & (clear_pending | config_dirty | start_ready | pattern_queued);
    assign acked = !in_flight & (wait_count != 7'd0);
    assign full_pending = full_seen ^ free_toggle;
    assign full_arrived = full_seen ^ full_last;
    assign arrivals = {1'b0, full_arrived[0]} + {1'b0, full_arrived[1]} + {1'b0, full_arrived[2]};
    assign full_count = {1'b0, full_pending[0]} + {1'b0, full_pending[1]} + {1'b0, full_pending[2]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_last <= 3'b000;
        end else begin
            full_last <= full_seen;
        end
    end

    // Decode the register access
    wire access;
    wire is_config;
    wire write_config;
    wire write_pattern;

    assign access = req_q & !pattern_pending;
    assign is_config = (addr_q == REG_CONFIG) | (addr_q == REG_DWELL) | (addr_q == REG_SETTLE) | (addr_q == REG_USER_LEN) | (addr_q == REG_PAT_ADDR);
    assign write_config = access & write_q & is_config & !dwell_busy;
    assign write_pattern = access & write_q & (addr_q == REG_PAT_DATA) & !dwell_busy & ready_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_reg <= CONFIG_RESET;
            dwell_reg <= DWELL_RESET;
            settle_reg <= SETTLE_RESET;
            user_words_reg <= 8'd0;
            pat_addr_reg <= 8'd0;
        end else begin
            if (write_config & (addr_q == REG_CONFIG)) begin
                config_reg <= {wdata_q[10:8], wdata_q[6:4], wdata_q[2:0]};
            end
            if (write_config & (addr_q == REG_DWELL)) begin
                dwell_reg <= wdata_q[27:0];
            end
            if (write_config & (addr_q == REG_SETTLE)) begin
                settle_reg <= wdata_q[15:0];
            end
            if (write_config & (addr_q == REG_USER_LEN)) begin
                user_words_reg <= wdata_q[12:5];
            end
            if (write_config & (addr_q == REG_PAT_ADDR)) begin
                pat_addr_reg <= wdata_q[7:0];
            end else if (pattern_pending & acked & (req_op == OP_PATTERN)) begin
                pat_addr_reg <= pat_addr_reg + 8'd1;
            end
        end
    end

    // Answer the bus
    reg [31:0] read_value;
    reg        read_valid;

    always @(*) begin
        read_valid = 1'b1;
        case (addr_q)
            REG_CONFIG:   read_value = {21'd0, config_reg[8:6], 1'b0, config_reg[5:3], 1'b0, config_reg[2:0]};
            REG_DWELL:    read_value = {4'd0, dwell_reg};
            REG_SETTLE:   read_value = {16'd0, settle_reg};
            REG_USER_LEN: read_value = {19'd0, user_words_reg, 5'h1F};
            REG_PAT_ADDR: read_value = {24'd0, pat_addr_reg};
            REG_STATUS:   read_value = {{(24-FLAG_BITS){1'b0}}, last_flags, 2'd0, pattern_lock_sync, pointer_lock_sync, cb_count, cb_busy, cb_ready};
            default: begin
                read_value = 32'd0;
                read_valid = 1'b0;
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cb_ack <= 1'b0;
            cb_err <= 1'b0;
            cb_rdata <= 32'd0;
        end else if (pattern_pending) begin
            cb_ack <= link_clear | (acked & (req_op == OP_PATTERN));
            cb_err <= link_clear;
            cb_rdata <= 32'd0;
        end else if (access & !write_q) begin
            cb_ack <= 1'b1;
            cb_err <= !read_valid;
            cb_rdata <= read_value;
        end else if (access & write_q) begin
            cb_ack <= !write_pattern;
            cb_err <= !(write_config | write_pattern);
            cb_rdata <= 32'd0;
        end else begin
            cb_ack <= 1'b0;
            cb_err <= 1'b0;
            cb_rdata <= 32'd0;
        end
    end

    // Keep the pattern word until it is launched
    always @(posedge clk) begin
        if (write_pattern) begin
            pattern_word <= wdata_q;
        end
    end

    // Launch one request at a time, clear first, then configuration,
    // then the dwell, then pattern words.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_toggle <= 1'b0;
            req_op <= OP_CONFIG;
        end else if (link_clear) begin
            req_toggle <= 1'b0;
        end else if (launch) begin
            req_toggle <= !req_toggle;
            if (clear_pending) begin
                req_op <= OP_CLEAR;
            end else if (config_dirty) begin
                req_op <= OP_CONFIG;
            end else if (start_ready) begin
                req_op <= OP_START;
            end else begin
                req_op <= OP_PATTERN;
            end
        end
    end

    // Hold the request data from launch to acknowledge
    always @(posedge clk) begin
        if (launch & !clear_pending & config_dirty) begin
            req_data <= {config_reg, user_words_reg, settle_reg, dwell_reg};
        end else if (launch & !clear_pending & start_ready) begin
            req_data <= {{(REQ_BITS-9){1'b0}}, start_ref, start_code};
        end else if (launch & !clear_pending & pattern_queued) begin
            req_data <= {{(REQ_BITS-40){1'b0}}, pat_addr_reg, pattern_word};
        end
    end

    // Track pending work
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_dirty <= 1'b1;
            clear_pending <= 1'b0;
            start_pending <= 1'b0;
            start_code <= 8'd0;
            start_ref <= 1'b0;
            pattern_pending <= 1'b0;
            pattern_queued <= 1'b0;
        end else if (link_clear) begin
            config_dirty <= 1'b1;
            clear_pending <= 1'b0;
            start_pending <= 1'b0;
            pattern_pending <= 1'b0;
            pattern_queued <= 1'b0;
        end else begin
            if (write_config & (addr_q != REG_PAT_ADDR)) begin
                config_dirty <= 1'b1;
            end else if (launch & !clear_pending) begin
                config_dirty <= 1'b0;
            end

            if (clear_q) begin
                clear_pending <= 1'b1;
            end else if (launch) begin
                clear_pending <= 1'b0;
            end

            if (clear_q) begin
                start_pending <= 1'b0;
            end else if (start_q & ready_now) begin
                start_pending <= 1'b1;
                start_code <= code_q;
                start_ref <= ref_q;
            end else if (launch & !clear_pending & !config_dirty & start_ready) begin
                start_pending <= 1'b0;
            end

            if (write_pattern) begin
                pattern_pending <= 1'b1;
            end else if (acked & (req_op == OP_PATTERN)) begin
                pattern_pending <= 1'b0;
            end

            if (write_pattern) begin
                pattern_queued <= 1'b1;
            end else if (launch & !clear_pending & !config_dirty & !start_ready) begin
                pattern_queued <= 1'b0;
            end
        end
    end

    // Keep the bank ring in step with the sample side
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_toggle <= 3'b000;
            head <= 2'd0;
            owed <= 2'd0;
        end else if (link_clear) begin
            free_toggle <= 3'b000;
            head <= 2'd0;
            owed <= 2'd0;
        end else if (acked & (req_op == OP_CLEAR)) begin
            free_toggle <= ack_status[2:0];
            head <= ack_status[4:3];
            owed <= 2'd0;
        end else begin
            if (free_q & (full_count != 2'd0) & !ring_empty_wait) begin
                free_toggle <= free_toggle ^ {head == 2'd2, head == 2'd1, head == 2'd0};
                head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
            end
            if (acked & (req_op == OP_START) & !clear_pending) begin
                owed <= start_ref ? 2'd2 : 2'd1;
            end else if (owed >= arrivals) begin
                owed <= owed - arrivals;
            end else begin
                owed <= 2'd0;
            end
        end
    end

    // Keep the flags of the last record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_flags <= {FLAG_BITS{1'b0}};
        end else if (full_arrived != 3'b000) begin
            last_flags <= record_flags;
        end
    end

    // Keep the flags of the last reference dwell
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cb_ref_flags <= 2'd0;
        end else if (link_clear) begin
            cb_ref_flags <= 2'd0;
        end else if (full_arrived != 3'b000) begin
            cb_ref_flags <= reference_flags;
        end
    end

    // Drive the status levels
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cb_ready <= 1'b0;
            cb_busy <= 1'b0;
            cb_count <= 2'd0;
        end else begin
            cb_ready <= ready_now;
            cb_busy <= dwell_busy & !link_clear;
            cb_count <= (link_clear | ring_empty_wait) ? 2'd0 : full_count;
        end
    end

    // Read the head bank, four cycles from pin to pin
    reg [1:0] read_bank;
    reg [1:0] data_bank;

    assign bank_addr = rd_addr_q;
    assign bank_read[0] = rd_q & (head == 2'd0);
    assign bank_read[1] = rd_q & (head == 2'd1);
    assign bank_read[2] = rd_q & (head == 2'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank <= 2'd0;
            data_bank <= 2'd0;
        end else begin
            read_bank <= head;
            data_bank <= read_bank;
        end
    end

    always @(posedge clk) begin
        case (data_bank)
            2'd0:    cb_rd_data <= bank0_data;
            2'd1:    cb_rd_data <= bank1_data;
            default: cb_rd_data <= bank2_data;
        endcase
    end

endmodule

// APB port, pclk side

module eom_top_port (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [15:0] paddr,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    input  wire        core_alive,
    input  wire        core_busy,
    output wire        link,
    output reg         req_toggle,
    output reg         req_write,
    output reg  [13:0] req_addr,
    output reg  [31:0] req_wdata,
    input  wire        ack_toggle,
    input  wire [31:0] ack_rdata,
    input  wire        ack_err
);

    localparam [31:0] ID_VALUE = 32'h5345_4F4D;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] DONE = 2'd2;

    reg  [1:0] state;
    reg  [1:0] startup;
    reg        ack_late;
    reg        link_last;
    reg        busy_late1;
    reg        busy_late2;
    reg        core_lost;
    wire       ack_sync;
    wire       busy_sync;

    // Synchronize the core's state and acknowledge
    eom_sync u_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_alive),
        .q     (link)
    );

    eom_sync u_busy_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_busy),
        .q     (busy_sync)
    );

    eom_sync u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    // Decode the address map
    wire aligned       = (paddr[1:0] == 2'b00);
    wire id_hit        = aligned && (paddr[15:2] == 14'd0);
    wire top_hit       = (paddr[15:6] == 10'd0) && (paddr[5:2] != 4'd0) && (paddr[5:2] <= 4'd8);
    wire qtable_hit    = (paddr[15:10] == 6'b000001);
    wire channel_hit   = (paddr[15:10] == 6'b000100);
    wire broadcast_hit = (paddr[15:8] == 8'h14);
    wire core_hit      = aligned && (top_hit | qtable_hit | channel_hit | broadcast_hit);

    // Mark the sweep aborted when the core is reset under a running sweep
    wire status_read  = !req_write && (req_addr == 14'd2);
    wire start_write  = req_write && (req_addr == 14'd1) && req_wdata[0];
    wire ack_arrived  = (ack_late == req_toggle);
    wire [31:0] core_rdata = status_read ? (ack_rdata | {29'd0, core_lost, 2'b00}) : ack_rdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_last  <= 1'b0;
            busy_late1 <= 1'b0;
            busy_late2 <= 1'b0;
            core_lost  <= 1'b0;
        end else begin
            link_last  <= link;
            busy_late1 <= busy_sync;
            busy_late2 <= busy_late1;
            if (link_last && !link && busy_late2) begin
                core_lost <= 1'b1;
            end else if (state == WAIT && link && ack_arrived && start_write && !ack_err) begin
                core_lost <= 1'b0;
            end
        end
    end

    // Hold off transfers until the core link has settled after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            startup <= 2'd0;
        end else if (startup != 2'd3) begin
            startup <= startup + 2'd1;
        end
    end

    // Delay the acknowledge one flop more so that a clear from the core acts first
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_late <= 1'b0;
        end else if (!link) begin
            ack_late <= 1'b0;
        end else begin
            ack_late <= ack_sync;
        end
    end

    // Serve local registers and forward core accesses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            req_toggle <= 1'b0;
            req_write  <= 1'b0;
            req_addr   <= 14'd0;
            req_wdata  <= 32'd0;
            prdata     <= 32'd0;
            pready     <= 1'b0;
            pslverr    <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (psel && startup == 2'd3) begin
                        req_write <= pwrite;
                        req_addr  <= paddr[15:2];
                        req_wdata <= pwdata;
                        if (id_hit) begin
                            prdata  <= pwrite ? 32'd0 : ID_VALUE;
                            pslverr <= pwrite;
                            pready  <= 1'b1;
                            state   <= DONE;
                        end else if (!core_hit || !link) begin
                            prdata  <= 32'd0;
                            pslverr <= 1'b1;
                            pready  <= 1'b1;
                            state   <= DONE;
                        end else begin
                            req_toggle <= ~req_toggle;
                            state      <= WAIT;
                        end
                    end
                end

                WAIT: begin
                    if (!link) begin
                        prdata  <= 32'd0;
                        pslverr <= 1'b1;
                        pready  <= 1'b1;
                        state   <= DONE;
                    end else if (ack_arrived) begin
                        prdata  <= core_rdata;
                        pslverr <= ack_err;
                        pready  <= 1'b1;
                        state   <= DONE;
                    end
                end

                // Hold the response until the master is in its access phase
                default: begin
                    if (penable) begin
                        pready  <= 1'b0;
                        pslverr <= 1'b0;
                        state   <= IDLE;
                    end
                end
            endcase

            // Clear the handshake while the core is in reset
            if (!link) begin
                req_toggle <= 1'b0;
            end
        end
    end

endmodule

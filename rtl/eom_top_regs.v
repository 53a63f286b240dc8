// Core registers and channel bus master

module eom_top_regs (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         link_apb,
    input  wire         req_toggle,
    input  wire         req_write,
    input  wire [13:0]  req_addr,
    input  wire [31:0]  req_wdata,
    output reg          ack_toggle,
    output reg  [31:0]  ack_rdata,
    output reg          ack_err,
    output wire         core_alive,

    output reg  [3:0]   enable_mask,
    output reg  [7:0]   code_start,
    output reg  [7:0]   code_stop,
    output reg  [7:0]   code_step,
    output reg  [7:0]   code_ref,
    output reg          sweep_start,
    output reg          sweep_abort,
    input  wire         sweep_busy,
    input  wire         sweep_done,
    input  wire         sweep_aborted,
    input  wire [3:0]   active,
    input  wire [3:0]   dropped,
    input  wire [3:0]   ready,
    input  wire [31:0]  fit_words,
    input  wire [31:0]  fit_cycles,

    output reg          qtable_enable,
    output reg          qtable_write,
    output reg  [7:0]   qtable_addr,
    output reg  [15:0]  qtable_wdata,
    input  wire [15:0]  qtable_rdata,

    output reg  [3:0]   cb_req,
    output reg          cb_write,
    output reg  [7:0]   cb_addr,
    output reg  [31:0]  cb_wdata,
    input  wire [3:0]   cb_ack,
    input  wire [3:0]   cb_err,
    input  wire [127:0] cb_rdata
);

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] QTABLE = 2'd1;
    localparam [1:0] CHBUS  = 2'd2;

    reg  [7:0]  alive_stretch;
    reg         link_last;
    reg         req_late;
    reg         req_seen;
    reg  [1:0]  state;
    reg         cancelled;
    reg  [1:0]  qtable_wait;
    reg  [3:0]  pending;
    reg  [1:0]  target;
    reg         bus_error;
    reg         exec_write;
    wire        link;
    wire        req_sync;

    // Stretch the core reset so that the pclk side always sees it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alive_stretch <= 8'd0;
        end else begin
            alive_stretch <= {alive_stretch[6:0], 1'b1};
        end
    end

    assign core_alive = alive_stretch[7];

    // Synchronize the APB side's link and request
    eom_sync u_link_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (link_apb),
        .q     (link)
    );

    eom_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_toggle),
        .q     (req_sync)
    );

    // Delay the request one flop more so that a clear from the APB side acts first
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_late <= 1'b0;
        end else if (!link) begin
            req_late <= 1'b0;
        end else begin
            req_late <= req_sync;
        end
    end

    wire new_request = link && (req_late != req_seen) && (state == IDLE);

    // Decode the captured request
    wire       top_hit       = (req_addr[13:4] == 10'd0);
    wire       qtable_hit    = (req_addr[13:8] == 6'b000001);
    wire       channel_hit   = (req_addr[13:8] == 6'b000100);
    wire       broadcast_hit = (req_addr[13:6] == 8'b00010100);
    wire [3:0] top_word      = req_addr[3:0];
    wire [1:0] channel       = req_addr[7:6];
    wire [3:0] broadcast_set = ready;
    // Refuse at once an access to a channel that is not ready, since it could never complete
    wire [3:0] channel_set   = channel_hit ? ((4'b0001 << channel) & ready) : broadcast_set;

    // Read the top registers
    reg  [31:0] top_rdata;
    reg         top_valid;

    always @(*) begin
        top_valid = 1'b1;
        case (top_word)
            4'd1: top_rdata = {24'd0, enable_mask, 4'd0};
            4'd2: top_rdata = {16'd0, active, ready, dropped, 1'b0, sweep_aborted, sweep_done, sweep_busy};
            4'd3: top_rdata = {24'd0, code_start};
            4'd4: top_rdata = {24'd0, code_stop};
            4'd5: top_rdata = {24'd0, code_step};
            4'd6: top_rdata = {24'd0, code_ref};
            4'd7: top_rdata = fit_words;
            4'd8: top_rdata = fit_cycles;
            default: begin
                top_rdata = 32'd0;
                top_valid = 1'b0;
            end
        endcase
    end

    // Accept writes to the top registers by the conflict rules
    wire ctrl_abort_only = req_wdata[1] && !req_wdata[0];
    reg  top_write_ok;

    always @(*) begin
        case (top_word)
            4'd1: top_write_ok = !sweep_busy || ctrl_abort_only;
            4'd3: top_write_ok = !sweep_busy;
            4'd4: top_write_ok = !sweep_busy;
            4'd5: top_write_ok = !sweep_busy && (req_wdata[7:0] != 8'd0);
            4'd6: top_write_ok = !sweep_busy;
            default: top_write_ok = 1'b0;
        endcase
    end

    // Pick the read data of the addressed channel
    reg [31:0] channel_rdata;

    always @(*) begin
        case (target)
            2'd0: channel_rdata = cb_rdata[31:0];
            2'd1: channel_rdata = cb_rdata[63:32];
            2'd2: channel_rdata = cb_rdata[95:64];
            default: channel_rdata = cb_rdata[127:96];
        endcase
    end

    wire [3:0] pending_next = pending & ~cb_ack;
    wire       bus_error_next = bus_error | (|(pending & cb_ack & cb_err));

    // Execute one request at a time and answer by toggle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_last     <= 1'b0;
            req_seen      <= 1'b0;
            ack_toggle    <= 1'b0;
            ack_rdata     <= 32'd0;
            ack_err       <= 1'b0;
            state         <= IDLE;
            cancelled     <= 1'b0;
            qtable_wait   <= 2'd0;
            pending       <= 4'd0;
            target        <= 2'd0;
            bus_error     <= 1'b0;
            exec_write    <= 1'b0;
            enable_mask   <= 4'hF;
            code_start    <= 8'h00;
            code_stop     <= 8'hFF;
            code_step     <= 8'h01;
            code_ref      <= 8'h80;
            sweep_start   <= 1'b0;
            sweep_abort   <= 1'b0;
            qtable_enable <= 1'b0;
            qtable_write  <= 1'b0;
            qtable_addr   <= 8'd0;
            qtable_wdata  <= 16'd0;
            cb_req        <= 4'd0;
            cb_write      <= 1'b0;
            cb_addr       <= 8'd0;
            cb_wdata      <= 32'd0;
        end else begin
            link_last     <= link;
            sweep_start   <= 1'b0;
            sweep_abort   <= 1'b0;
            qtable_enable <= 1'b0;
            cb_req        <= 4'd0;

            // Abort the sweep when the APB side goes into reset
            if (link_last && !link) begin
                sweep_abort <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (new_request) begin
                        req_seen   <= req_late;
                        exec_write <= req_write;
                        cancelled  <= 1'b0;
                        if (top_hit) begin
                            ack_toggle <= ~ack_toggle;
                            ack_rdata  <= req_write ? 32'd0 : top_rdata;
                            ack_err    <= req_write ? !top_write_ok : !top_valid;
                            if (req_write && top_write_ok) begin
                                case (top_word)
                                    4'd1: begin
                                        if (!sweep_busy) begin
                                            enable_mask <= req_wdata[7:4];
                                            sweep_start <= req_wdata[0];
                                        end else begin
                                            sweep_abort <= 1'b1;
                                        end
                                    end
                                    4'd3: code_start <= req_wdata[7:0];
                                    4'd4: code_stop <= req_wdata[7:0];
                                    4'd5: code_step <= req_wdata[7:0];
                                    default: code_ref <= req_wdata[7:0];
                                endcase
                            end
                        end else if (qtable_hit && !sweep_busy) begin
                            qtable_enable <= 1'b1;
                            qtable_write  <= req_write;
                            qtable_addr   <= req_addr[7:0];
                            qtable_wdata  <= req_wdata[15:0];
                            qtable_wait   <= 2'd0;
                            state         <= QTABLE;
                        end else if ((channel_hit || (broadcast_hit && req_write)) && !(req_write && sweep_busy) && (channel_set != 4'd0)) begin
                            cb_req    <= channel_set;
                            cb_write  <= req_write;
                            cb_addr   <= {2'b00, req_addr[5:0]};
                            cb_wdata  <= req_wdata;
                            pending   <= channel_set;
                            target    <= channel;
                            bus_error <= 1'b0;
                            state     <= CHBUS;
                        end else begin
                            ack_toggle <= ~ack_toggle;
                            ack_rdata  <= 32'd0;
                            ack_err    <= 1'b1;
                        end
                    end
                end

                // Take the Q table word from the wrapper register two cycles after the access
                QTABLE: begin
                    qtable_wait <= qtable_wait + 2'd1;
                    if (qtable_wait == 2'd2) begin
                        if (!cancelled) begin
                            ack_toggle <= ~ack_toggle;
                        end
                        ack_rdata <= exec_write ? 32'd0 : {16'd0, qtable_rdata};
                        ack_err   <= 1'b0;
                        cancelled <= 1'b0;
                        state     <= IDLE;
                    end
                end

                default: begin
                    pending   <= pending_next;
                    bus_error <= bus_error_next;
                    if (pending_next == 4'd0) begin
                        if (!cancelled) begin
                            ack_toggle <= ~ack_toggle;
                        end
                        ack_rdata <= (exec_write || bus_error_next) ? 32'd0 : channel_rdata;
                        ack_err   <= bus_error_next;
                        cancelled <= 1'b0;
                        state     <= IDLE;
                    end
                end
            endcase

            // Drop the handshake while the APB side is in reset, but let a started access finish
            if (!link) begin
                req_seen   <= 1'b0;
                ack_toggle <= 1'b0;
                if (state != IDLE) begin
                    cancelled <= 1'b1;
                end
            end
        end
    end

endmodule

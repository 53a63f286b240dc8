// Eye capture channel

module eom_channel #(
    parameter K = 1
) (
    // North edge
    input  wire         rxclk,
    input  wire         rx_rst_n,
    input  wire [127:0] rx_samples,
    input  wire         rx_dwell,
    output wire [7:0]   rx_threshold,

    // South edge
    input  wire         cclk,
    input  wire         rst_n,
    input  wire         sclk,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         scan_cap_en,
    input  wire [9:0]   scan_in,
    output wire [9:0]   scan_out,

    // Channel bus
    input  wire         cb_req,
    input  wire         cb_write,
    input  wire [7:0]   cb_addr,
    input  wire [31:0]  cb_wdata,
    output wire         cb_ack,
    output wire         cb_err,
    output wire [31:0]  cb_rdata,
    input  wire         cb_start,
    input  wire [7:0]   cb_code,
    input  wire         cb_ref,
    input  wire         cb_clear,
    output wire         cb_ready,
    output wire         cb_busy,
    output wire [1:0]   cb_count,
    input  wire         cb_free,
    input  wire         cb_rd,
    input  wire [7:0]   cb_rd_addr,
    output wire [31:0]  cb_rd_data,
    output wire [1:0]   cb_ref_flags
);

    localparam CONFIG_BITS = 9;
    localparam REQ_BITS = 52 + CONFIG_BITS;
    localparam COUNTERS = 17 * K;

    // Sample-side configuration after reset, as the control side's registers
    localparam [REQ_BITS-1:0] CONFIG_RESET = {9'h1B8, 8'd0, 16'd256, 28'h010_0000};

    // Chains are stitched by the flow
    assign scan_out = 10'd0;

    // Gate sclk so that the sample side captures only when enabled
    wire rx_test_clk;

    eom_clock_gate u_rxclk_scan_gate (
        .clk     (sclk),
        .enable  (scan_cap_en),
        .scan_en (scan_en),
        .gclk    (rx_test_clk)
    );

    // Select the gated sclk at the root of the rxclk tree in test mode
    wire rx_clk;

    eom_clock_mux u_rxclk_mux (
        .func_clk  (rxclk),
        .test_clk  (rx_test_clk),
        .test_mode (test_mode),
        .clk       (rx_clk)
    );

    // Release each domain's reset on its own clock. The sample side is
    // also held in reset by rst_n and by the control side's kill.
    wire ctl_rst_n;
    wire rx_arst_n;
    wire rx_reset_n;
    wire beat_arst_n;
    wire beat_reset_n;
    wire kill;

    assign rx_arst_n = rx_rst_n & rst_n & !kill;
    assign beat_arst_n = rx_rst_n & rst_n;

    eom_reset_sync u_ctl_reset (
        .clk        (cclk),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .scan_en    (scan_en),
        .rst_n      (ctl_rst_n)
    );

    eom_reset_sync u_rx_reset (
        .clk        (rx_clk),
        .arst_n     (rx_arst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .scan_en    (scan_en),
        .rst_n      (rx_reset_n)
    );

    eom_reset_sync u_beat_reset (
        .clk        (rx_clk),
        .arst_n     (beat_arst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .scan_en    (scan_en),
        .rst_n      (beat_reset_n)
    );

    // Capture
    wire [127:0] word1;
    wire         valid1;

    eom_ch_capture u_capture (
        .clk     (rx_clk),
        .samples (rx_samples),
        .dwell   (rx_dwell),
        .word    (word1),
        .valid   (valid1)
    );

    // Keep the second half of the previous valid word for the edges
    reg [64:0] edge_previous;

    always @(posedge rx_clk or negedge rx_reset_n) begin
        if (!rx_reset_n) begin
            edge_previous <= 65'd0;
        end else if (valid1) begin
            edge_previous <= word1[127:63];
        end
    end

    // Delay the word to the pointer stage
    reg [127:0] word2;
    reg [127:0] word3;
    reg [127:0] word4;

    always @(posedge rx_clk) begin
        word2 <= word1;
        word3 <= word2;
        word4 <= word3;
    end

    // Link to the control side
    wire                echo;
    wire                req_toggle;
    wire [1:0]          req_op;
    wire [REQ_BITS-1:0] req_data;
    wire [2:0]          free_toggle;
    wire                sample_reset;
    wire                heartbeat;
    wire                ack_toggle;
    wire [4:0]          ack_status;
    wire [2:0]          free_seen;
    wire                clear_command;
    wire                start_command;
    wire                pattern_write;
    wire                pattern_done;
    wire [39:0]         command_data;
    wire [REQ_BITS-1:0] config_data;
    wire [1:0]          write_bank;
    wire [2:0]          full_toggle;
    wire [3:0]          record_flags;
    wire [1:0]          reference_flags;
    wire                correlator_clean;
    wire                flushing;
    wire [2:0]          status;
    wire                sample_clean;

    assign sample_clean = correlator_clean & !flushing;
    wire                plock;
    wire                plocked;

    eom_ch_link #(
        .REQ_BITS     (REQ_BITS),
        .CONFIG_RESET (CONFIG_RESET)
    ) u_link (
        .clk           (rx_clk),
        .rst_n         (rx_reset_n),
        .beat_rst_n    (beat_reset_n),
        .echo          (echo),
        .req_toggle    (req_toggle),
        .req_op        (req_op),
        .req_data      (req_data),
        .free_toggle   (free_toggle),
        .sample_reset  (sample_reset),
        .heartbeat     (heartbeat),
        .ack_toggle    (ack_toggle),
        .ack_status    (ack_status),
        .init_done     (sample_clean),
        .status_in     ({sample_clean, plocked, plock}),
        .status        (status),
        .free_seen     (free_seen),
        .clear_command (clear_command),
        .start_command (start_command),
        .pattern_write (pattern_write),
        .pattern_done  (pattern_done),
        .command_data  (command_data),
        .config_data   (config_data),
        .write_bank    (write_bank),
        .full_toggle   (full_toggle)
    );

    // Split the configuration
    wire [27:0] dwell_length;
    wire [15:0] settle_length;
    wire [7:0]  user_words;
    wire [2:0]  pattern_select;
    wire [2:0]  gain_p;
    wire [2:0]  gain_i;

    assign dwell_length = config_data[27:0];
    assign settle_length = config_data[43:28];
    assign user_words = config_data[51:44];
    assign pattern_select = config_data[54:52];
    assign gain_p = config_data[57:55];
    assign gain_i = config_data[60:58];

    // Pointer loop
    wire       valid4;
    wire [3:0] center4;
    wire       forward4;
    wire       backward4;
    wire [7:0] edges4;
    wire [6:0] inner4;

    eom_ch_pointer u_pointer (
        .clk          (rx_clk),
        .rst_n        (rx_reset_n),
        .gain_p       (gain_p),
        .gain_i       (gain_i),
        .word_valid   (valid1),
        .edge_samples ({word1[63:0], edge_previous}),
        .valid        (valid4),
        .center       (center4),
        .forward      (forward4),
        .backward     (backward4),
        .edges        (edges4),
        .inner        (inner4)
    );

    // Recovery
    wire         valid5;
    wire [143:0] slice5;
    wire [1:0]   first5;
    wire [7:0]   edges5;
    wire [6:0]   inner5;

    eom_ch_recover u_recover (
        .clk      (rx_clk),
        .rst_n    (rx_reset_n),
        .valid_in (valid4),
        .word     (word4),
        .center   (center4),
        .forward  (forward4),
        .backward (backward4),
        .edges_in (edges4),
        .inner_in (inner4),
        .valid    (valid5),
        .slice    (slice5),
        .first    (first5),
        .edges    (edges5),
        .inner    (inner5)
    );

    // Pattern checker and its memory
    wire [8:0]  received5;
    wire        pattern_enable;
    wire        pattern_ram_write;
    wire [7:0]  pattern_addr;
    wire [31:0] pattern_wdata;
    wire [31:0] pattern_rdata;
    wire        valid6;
    wire [8:0]  expected6;

    genvar v;
    generate
        for (v = 0; v < 9; v = v + 1) begin : g_received
            assign received5[v] = slice5[16 * v + 8];
        end
    endgenerate

    eom_ch_pattern u_pattern (
        .clk             (rx_clk),
        .rst_n           (rx_reset_n),
        .pattern_select  (pattern_select),
        .user_words      (user_words),
        .valid           (valid5),
        .received        (received5),
        .first           (first5),
        .edges           (edges5),
        .inner           (inner5),
        .pattern_write   (pattern_write),
        .pattern_command (command_data[39:0]),
        .pattern_done    (pattern_done),
        .ram_enable      (pattern_enable),
        .ram_write       (pattern_ram_write),
        .ram_addr        (pattern_addr),
        .ram_wdata       (pattern_wdata),
        .ram_rdata       (pattern_rdata),
        .plock           (plock),
        .plocked         (plocked),
        .checked_valid   (valid6),
        .expected        (expected6)
    );

    eom_ram_sp256x32 u_pattern_ram (
        .clk    (rx_clk),
        .enable (pattern_enable),
        .write  (pattern_ram_write),
        .addr   (pattern_addr),
        .wdata  (pattern_wdata),
        .rdata  (pattern_rdata)
    );

    // Dwell sequencer
    wire        count_enable6;
    wire        slot6;
    wire [2:0]  slot_ui6;
    wire        counter_shift;
    wire [31:0] counter_head;
    wire        counter_overflow;
    wire        copy_start;
    wire        copy_half;
    wire        copy_valid;
    wire [31:0] copy_data;
    wire [2:0]  bank_write;
    wire [7:0]  bank_waddr;
    wire [31:0] bank_wdata;
    eom_ch_dwell #(
        .K (K)
    ) u_dwell (
        .clk              (rx_clk),
        .rst_n            (rx_reset_n),
        .start_command    (start_command),
        .clear_command    (clear_command),
        .start_code       (command_data[7:0]),
        .start_reference  (command_data[8]),
        .settle_length    (settle_length),
        .dwell_length     (dwell_length),
        .valid            (valid5),
        .plock            (plock),
        .plocked          (plocked),
        .count_enable     (count_enable6),
        .slot             (slot6),
        .slot_ui          (slot_ui6),
        .flushing         (flushing),
        .counter_shift    (counter_shift),
        .counter_head     (counter_head),
        .counter_overflow (counter_overflow),
        .copy_start       (copy_start),
        .copy_half        (copy_half),
        .copy_valid       (copy_valid),
        .copy_data        (copy_data),
        .free_seen        (free_seen),
        .full_toggle      (full_toggle),
        .write_bank       (write_bank),
        .bank_write       (bank_write),
        .bank_addr        (bank_waddr),
        .bank_data        (bank_wdata),
        .record_flags     (record_flags),
        .reference_flags  (reference_flags),
        .threshold        (rx_threshold)
    );

    // Class split
    reg  [143:0]   slice6;
    reg  [1:0]     first6;
    wire [9*K-1:0] class_hit7;
    wire [143:0]   wrong7;
    wire           take7;
    wire [7:0]     take_history7;
    wire [4:0]     take_position7;

    always @(posedge rx_clk) begin
        slice6 <= slice5;
        first6 <= first5;
    end

    eom_ch_classify #(
        .K (K)
    ) u_classify (
        .clk           (rx_clk),
        .rst_n         (rx_reset_n),
        .valid_in      (valid6),
        .expected      (expected6),
        .first         (first6),
        .slice         (slice6),
        .count_enable  (count_enable6),
        .slot          (slot6),
        .slot_ui       (slot_ui6),
        .class_hit     (class_hit7),
        .wrong         (wrong7),
        .take          (take7),
        .take_history  (take_history7),
        .take_position (take_position7)
    );

    // Error counters
    wire [COUNTERS*4-1:0] increment8;
    wire                  counted8;

    eom_ch_errors #(
        .K (K)
    ) u_errors (
        .clk       (rx_clk),
        .rst_n     (rx_reset_n),
        .class_hit (class_hit7),
        .wrong     (wrong7),
        .increment (increment8),
        .counted   (counted8)
    );

    eom_ch_counters #(
        .COUNT (COUNTERS)
    ) u_counters (
        .clk       (rx_clk),
        .scan_en   (scan_en),
        .enable    (counted8),
        .increment (increment8),
        .shift     (counter_shift),
        .head      (counter_head),
        .overflow  (counter_overflow)
    );

    // Jitter correlator and its memories
    wire        corr_enable;
    wire        corr_write;
    wire [7:0]  corr_addr;
    wire [31:0] count_wdata;
    wire [31:0] sum_wdata;
    wire [31:0] count_rdata;
    wire [31:0] sum_rdata;

    eom_ch_correlator u_correlator (
        .clk           (rx_clk),
        .rst_n         (rx_reset_n),
        .take          (take7),
        .take_history  (take_history7),
        .take_position (take_position7),
        .clear_command (clear_command),
        .copy_start    (copy_start),
        .copy_half     (copy_half),
        .copy_valid    (copy_valid),
        .copy_data     (copy_data),
        .clean         (correlator_clean),
        .ram_enable    (corr_enable),
        .ram_write     (corr_write),
        .ram_addr      (corr_addr),
        .count_wdata   (count_wdata),
        .sum_wdata     (sum_wdata),
        .count_rdata   (count_rdata),
        .sum_rdata     (sum_rdata)
    );

    eom_ram_sp256x32 u_corr_ram0 (
        .clk    (rx_clk),
        .enable (corr_enable),
        .write  (corr_write),
        .addr   (corr_addr),
        .wdata  (count_wdata),
        .rdata  (count_rdata)
    );

    eom_ram_sp256x32 u_corr_ram1 (
        .clk    (rx_clk),
        .enable (corr_enable),
        .write  (corr_write),
        .addr   (corr_addr),
        .wdata  (sum_wdata),
        .rdata  (sum_rdata)
    );

    // Eye-map banks, written on rxclk and read on cclk
    wire [2:0]  bank_read;
    wire [7:0]  bank_raddr;
    wire [31:0] bank0_data;
    wire [31:0] bank1_data;
    wire [31:0] bank2_data;

    eom_ram_tp256x32 u_emap_ram0 (
        .wclk  (rx_clk),
        .write (bank_write[0]),
        .waddr (bank_waddr),
        .wdata (bank_wdata),
        .rclk  (cclk),
        .read  (bank_read[0]),
        .raddr (bank_raddr),
        .rdata (bank0_data)
    );

    eom_ram_tp256x32 u_emap_ram1 (
        .wclk  (rx_clk),
        .write (bank_write[1]),
        .waddr (bank_waddr),
        .wdata (bank_wdata),
        .rclk  (cclk),
        .read  (bank_read[1]),
        .raddr (bank_raddr),
        .rdata (bank1_data)
    );

    eom_ram_tp256x32 u_emap_ram2 (
        .wclk  (rx_clk),
        .write (bank_write[2]),
        .waddr (bank_waddr),
        .wdata (bank_wdata),
        .rclk  (cclk),
        .read  (bank_read[2]),
        .raddr (bank_raddr),
        .rdata (bank2_data)
    );

    // Control side
    eom_ch_control #(
        .CONFIG_BITS (CONFIG_BITS),
        .REQ_BITS    (REQ_BITS)
    ) u_control (
        .clk              (cclk),
        .rst_n            (ctl_rst_n),
        .cb_req           (cb_req),
        .cb_write         (cb_write),
        .cb_addr          (cb_addr),
        .cb_wdata         (cb_wdata),
        .cb_ack           (cb_ack),
        .cb_err           (cb_err),
        .cb_rdata         (cb_rdata),
        .cb_start         (cb_start),
        .cb_code          (cb_code),
        .cb_ref           (cb_ref),
        .cb_clear         (cb_clear),
        .cb_ready         (cb_ready),
        .cb_busy          (cb_busy),
        .cb_count         (cb_count),
        .cb_free          (cb_free),
        .cb_rd            (cb_rd),
        .cb_rd_addr       (cb_rd_addr),
        .cb_rd_data       (cb_rd_data),
        .cb_ref_flags     (cb_ref_flags),
        .bank_read        (bank_read),
        .bank_addr        (bank_raddr),
        .bank0_data       (bank0_data),
        .bank1_data       (bank1_data),
        .bank2_data       (bank2_data),
        .sample_reset     (sample_reset),
        .heartbeat        (heartbeat),
        .ack_toggle       (ack_toggle),
        .ack_status       (ack_status),
        .full_toggle      (full_toggle),
        .record_flags     (record_flags),
        .reference_flags  (reference_flags),
        .pointer_lock     (status[0]),
        .pattern_lock     (status[1]),
        .sample_clean     (status[2]),
        .kill             (kill),
        .echo             (echo),
        .req_toggle       (req_toggle),
        .req_op           (req_op),
        .req_data         (req_data),
        .free_toggle      (free_toggle)
    );

endmodule

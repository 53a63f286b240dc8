// Shaula-EOM top level

module shaula_eom (
    input  wire         rxclk0,
    input  wire         rxclk1,
    input  wire         rxclk2,
    input  wire         rxclk3,
    input  wire         rx0_rst_n,
    input  wire         rx1_rst_n,
    input  wire         rx2_rst_n,
    input  wire         rx3_rst_n,
    input  wire [127:0] rx0_samples,
    input  wire [127:0] rx1_samples,
    input  wire [127:0] rx2_samples,
    input  wire [127:0] rx3_samples,
    input  wire         rx0_dwell,
    input  wire         rx1_dwell,
    input  wire         rx2_dwell,
    input  wire         rx3_dwell,
    output wire [7:0]   rx0_threshold,
    output wire [7:0]   rx1_threshold,
    output wire [7:0]   rx2_threshold,
    output wire [7:0]   rx3_threshold,

    input  wire         pclk,
    input  wire         presetn,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [15:0]  paddr,
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,

    output wire         res_valid,
    input  wire         res_ready,
    output wire [31:0]  res_data,

    input  wire         cclk,
    input  wire         rst_n,

    input  wire         sclk,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [5:0]   scan_cap_en,
    input  wire [49:0]  scan_in,
    output wire [49:0]  scan_out
);

    // Classes per channel, the default of eom_channel, which sets the record length
    localparam K = 1;

    // Gate sclk per domain, so that every domain shifts and only the enabled one captures
    wire core_test_clk;
    wire apb_test_clk;

    eom_clock_gate u_cclk_scan_gate (
        .clk     (sclk),
        .enable  (scan_cap_en[0]),
        .scan_en (scan_en),
        .gclk    (core_test_clk)
    );

    eom_clock_gate u_pclk_scan_gate (
        .clk     (sclk),
        .enable  (scan_cap_en[1]),
        .scan_en (scan_en),
        .gclk    (apb_test_clk)
    );

    // Select the test clock at the pins and release each domain's reset
    wire core_clk;
    wire apb_clk;
    wire core_rst_n;
    wire apb_rst_n;

    eom_clock_mux u_cclk_mux (
        .func_clk  (cclk),
        .test_clk  (core_test_clk),
        .test_mode (test_mode),
        .clk       (core_clk)
    );

    eom_clock_mux u_pclk_mux (
        .func_clk  (pclk),
        .test_clk  (apb_test_clk),
        .test_mode (test_mode),
        .clk       (apb_clk)
    );

    eom_reset_sync u_core_reset (
        .clk        (core_clk),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .scan_en    (scan_en),
        .rst_n      (core_rst_n)
    );

    eom_reset_sync u_apb_reset (
        .clk        (apb_clk),
        .arst_n     (presetn),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .scan_en    (scan_en),
        .rst_n      (apb_rst_n)
    );

    // Channel bus
    wire [3:0]   cb_req;
    wire         cb_write;
    wire [7:0]   cb_addr;
    wire [31:0]  cb_wdata;
    wire [3:0]   cb_ack;
    wire [3:0]   cb_err;
    wire [127:0] cb_rdata;
    wire [3:0]   cb_start;
    wire [7:0]   cb_code;
    wire         cb_ref;
    wire [3:0]   cb_clear;
    wire [3:0]   cb_ready;
    wire [3:0]   cb_busy;
    wire [7:0]   cb_count;
    wire [3:0]   cb_free;
    wire [3:0]   cb_rd;
    wire [7:0]   cb_rd_addr;
    wire [127:0] cb_rd_data;
    wire [7:0]   cb_ref_flags;

    // Registers and sweep control
    wire [3:0]  enable_mask;
    wire [7:0]  code_start;
    wire [7:0]  code_stop;
    wire [7:0]  code_step;
    wire [7:0]  code_ref;
    wire        sweep_start;
    wire        sweep_abort;
    wire        sweep_busy;
    wire        sweep_done;
    wire        sweep_aborted;
    wire [3:0]  active;
    wire [3:0]  dropped;
    wire [3:0]  ready;
    wire [31:0] fit_words;
    wire [31:0] fit_cycles;
    wire        qtable_enable;
    wire        qtable_write;
    wire [7:0]  qtable_addr;
    wire [15:0] qtable_wdata;
    wire [15:0] qtable_rdata;

    eom_top_apb u_apb (
        .pclk          (apb_clk),
        .presetn       (apb_rst_n),
        .cclk          (core_clk),
        .rst_n         (core_rst_n),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .paddr         (paddr),
        .pwdata        (pwdata),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .enable_mask   (enable_mask),
        .code_start    (code_start),
        .code_stop     (code_stop),
        .code_step     (code_step),
        .code_ref      (code_ref),
        .sweep_start   (sweep_start),
        .sweep_abort   (sweep_abort),
        .sweep_busy    (sweep_busy),
        .sweep_done    (sweep_done),
        .sweep_aborted (sweep_aborted),
        .active        (active),
        .dropped       (dropped),
        .ready         (ready),
        .fit_words     (fit_words),
        .fit_cycles    (fit_cycles),
        .qtable_enable (qtable_enable),
        .qtable_write  (qtable_write),
        .qtable_addr   (qtable_addr),
        .qtable_wdata  (qtable_wdata),
        .qtable_rdata  (qtable_rdata),
        .cb_req        (cb_req),
        .cb_write      (cb_write),
        .cb_addr       (cb_addr),
        .cb_wdata      (cb_wdata),
        .cb_ack        (cb_ack),
        .cb_err        (cb_err),
        .cb_rdata      (cb_rdata)
    );

    // Sequencer and its word stream
    wire        word_valid;
    wire        word_cancel;
    wire [1:0]  word_kind;
    wire [1:0]  word_channel;
    wire [7:0]  word_code;
    wire [7:0]  word_index;
    wire        word_last;
    wire [31:0] word_data;
    wire        eye_done;
    wire        ddj_done;
    wire [8:0]  free_words;
    wire        reserve;
    wire [2:0]  reserve_size;
    wire        end_push;
    wire [31:0] end_data;

    eom_top_seq #(
        .RECORD_WORDS (17 * K + 1)
    ) u_seq (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .sweep_start   (sweep_start),
        .sweep_abort   (sweep_abort),
        .enable_mask   (enable_mask),
        .code_start    (code_start),
        .code_stop     (code_stop),
        .code_step     (code_step),
        .code_ref      (code_ref),
        .sweep_busy    (sweep_busy),
        .sweep_done    (sweep_done),
        .sweep_aborted (sweep_aborted),
        .active        (active),
        .dropped       (dropped),
        .ready         (ready),
        .cb_ready      (cb_ready),
        .cb_busy       (cb_busy),
        .cb_count      (cb_count),
        .cb_rd_data    (cb_rd_data),
        .cb_start      (cb_start),
        .cb_code       (cb_code),
        .cb_ref        (cb_ref),
        .cb_clear      (cb_clear),
        .cb_free       (cb_free),
        .cb_rd         (cb_rd),
        .cb_rd_addr    (cb_rd_addr),
        .word_valid    (word_valid),
        .word_cancel   (word_cancel),
        .word_kind     (word_kind),
        .word_channel  (word_channel),
        .word_code     (word_code),
        .word_index    (word_index),
        .word_last     (word_last),
        .word_data     (word_data),
        .eye_done      (eye_done),
        .ddj_done      (ddj_done),
        .free_words    (free_words),
        .reserve       (reserve),
        .reserve_size  (reserve_size),
        .end_push      (end_push),
        .end_data      (end_data)
    );

    // Share one divider between the fitter and the DDJ reduction
    // They never issue together, because no eye record is read before the last DDJ packet is out.
    wire        fit_div_valid;
    wire [51:0] fit_div_num;
    wire [38:0] fit_div_den;
    wire [3:0]  fit_div_tag;
    wire        ddj_div_valid;
    wire [51:0] ddj_div_num;
    wire [38:0] ddj_div_den;
    wire [3:0]  ddj_div_tag;
    wire        quot_valid;
    wire [16:0] quot;
    wire        quot_overflow;
    wire [3:0]  quot_tag;
    wire        fit_push;
    wire [31:0] fit_push_data;
    wire [2:0]  fit_release;
    wire        ddj_push;
    wire [31:0] ddj_push_data;
    wire [2:0]  ddj_release;

    eom_top_fit #(
        .K (K)
    ) u_fit (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .sweep_start   (sweep_start),
        .dropped       (dropped),
        .word_valid    (word_valid),
        .word_kind     (word_kind),
        .word_channel  (word_channel),
        .word_index    (word_index),
        .word_last     (word_last),
        .word_data     (word_data),
        .qtable_enable (qtable_enable),
        .qtable_write  (qtable_write),
        .qtable_addr   (qtable_addr),
        .qtable_wdata  (qtable_wdata),
        .qtable_rdata  (qtable_rdata),
        .div_valid     (fit_div_valid),
        .div_num       (fit_div_num),
        .div_den       (fit_div_den),
        .div_tag       (fit_div_tag),
        .quot_valid    (quot_valid),
        .quot          (quot),
        .quot_overflow (quot_overflow),
        .quot_tag      (quot_tag),
        .push          (fit_push),
        .push_data     (fit_push_data),
        .release_size  (fit_release),
        .eye_done      (eye_done),
        .fit_words     (fit_words),
        .fit_cycles    (fit_cycles)
    );

    eom_top_ddj u_ddj (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .dropped       (dropped),
        .ref_flags     (cb_ref_flags),
        .word_valid    (word_valid),
        .word_cancel   (word_cancel),
        .word_kind     (word_kind),
        .word_channel  (word_channel),
        .word_code     (word_code),
        .word_index    (word_index),
        .word_last     (word_last),
        .word_data     (word_data),
        .div_valid     (ddj_div_valid),
        .div_num       (ddj_div_num),
        .div_den       (ddj_div_den),
        .div_tag       (ddj_div_tag),
        .quot_valid    (quot_valid),
        .quot          (quot),
        .quot_tag      (quot_tag),
        .push          (ddj_push),
        .push_data     (ddj_push_data),
        .release_size  (ddj_release),
        .ddj_done      (ddj_done)
    );

    eom_top_div u_div (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .in_valid     (fit_div_valid || ddj_div_valid),
        .in_num       (fit_div_valid ? fit_div_num : ddj_div_num),
        .in_den       (fit_div_valid ? fit_div_den : ddj_div_den),
        .in_tag       (fit_div_valid ? fit_div_tag : ddj_div_tag),
        .out_valid    (quot_valid),
        .out_quot     (quot),
        .out_overflow (quot_overflow),
        .out_tag      (quot_tag)
    );

    // Staging buffer, fed by one source at a time in stream order
    wire [31:0] stage_data = ({32{fit_push}} & fit_push_data) | ({32{ddj_push}} & ddj_push_data) | ({32{end_push}} & end_data);

    eom_top_stage u_stage (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .push         (fit_push || ddj_push || end_push),
        .push_data    (stage_data),
        .reserve      (reserve),
        .reserve_size (reserve_size),
        .release_size (fit_release | ddj_release),
        .free_words   (free_words),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_data     (res_data)
    );

    // Channels, west to east
    eom_channel u_channel0 (
        .rxclk        (rxclk0),
        .rx_rst_n     (rx0_rst_n),
        .rx_samples   (rx0_samples),
        .rx_dwell     (rx0_dwell),
        .rx_threshold (rx0_threshold),
        .cclk         (core_clk),
        .rst_n        (rst_n),
        .sclk         (sclk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_cap_en  (scan_cap_en[2]),
        .scan_in      (scan_in[9:0]),
        .scan_out     (scan_out[9:0]),
        .cb_req       (cb_req[0]),
        .cb_write     (cb_write),
        .cb_addr      (cb_addr),
        .cb_wdata     (cb_wdata),
        .cb_ack       (cb_ack[0]),
        .cb_err       (cb_err[0]),
        .cb_rdata     (cb_rdata[31:0]),
        .cb_start     (cb_start[0]),
        .cb_code      (cb_code),
        .cb_ref       (cb_ref),
        .cb_clear     (cb_clear[0]),
        .cb_ready     (cb_ready[0]),
        .cb_busy      (cb_busy[0]),
        .cb_count     (cb_count[1:0]),
        .cb_free      (cb_free[0]),
        .cb_rd        (cb_rd[0]),
        .cb_rd_addr   (cb_rd_addr),
        .cb_rd_data   (cb_rd_data[31:0]),
        .cb_ref_flags (cb_ref_flags[1:0])
    );

    eom_channel u_channel1 (
        .rxclk        (rxclk1),
        .rx_rst_n     (rx1_rst_n),
        .rx_samples   (rx1_samples),
        .rx_dwell     (rx1_dwell),
        .rx_threshold (rx1_threshold),
        .cclk         (core_clk),
        .rst_n        (rst_n),
        .sclk         (sclk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_cap_en  (scan_cap_en[3]),
        .scan_in      (scan_in[19:10]),
        .scan_out     (scan_out[19:10]),
        .cb_req       (cb_req[1]),
        .cb_write     (cb_write),
        .cb_addr      (cb_addr),
        .cb_wdata     (cb_wdata),
        .cb_ack       (cb_ack[1]),
        .cb_err       (cb_err[1]),
        .cb_rdata     (cb_rdata[63:32]),
        .cb_start     (cb_start[1]),
        .cb_code      (cb_code),
        .cb_ref       (cb_ref),
        .cb_clear     (cb_clear[1]),
        .cb_ready     (cb_ready[1]),
        .cb_busy      (cb_busy[1]),
        .cb_count     (cb_count[3:2]),
        .cb_free      (cb_free[1]),
        .cb_rd        (cb_rd[1]),
        .cb_rd_addr   (cb_rd_addr),
        .cb_rd_data   (cb_rd_data[63:32]),
        .cb_ref_flags (cb_ref_flags[3:2])
    );

    eom_channel u_channel2 (
        .rxclk        (rxclk2),
        .rx_rst_n     (rx2_rst_n),
        .rx_samples   (rx2_samples),
        .rx_dwell     (rx2_dwell),
        .rx_threshold (rx2_threshold),
        .cclk         (core_clk),
        .rst_n        (rst_n),
        .sclk         (sclk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_cap_en  (scan_cap_en[4]),
        .scan_in      (scan_in[29:20]),
        .scan_out     (scan_out[29:20]),
        .cb_req       (cb_req[2]),
        .cb_write     (cb_write),
        .cb_addr      (cb_addr),
        .cb_wdata     (cb_wdata),
        .cb_ack       (cb_ack[2]),
        .cb_err       (cb_err[2]),
        .cb_rdata     (cb_rdata[95:64]),
        .cb_start     (cb_start[2]),
        .cb_code      (cb_code),
        .cb_ref       (cb_ref),
        .cb_clear     (cb_clear[2]),
        .cb_ready     (cb_ready[2]),
        .cb_busy      (cb_busy[2]),
        .cb_count     (cb_count[5:4]),
        .cb_free      (cb_free[2]),
        .cb_rd        (cb_rd[2]),
        .cb_rd_addr   (cb_rd_addr),
        .cb_rd_data   (cb_rd_data[95:64]),
        .cb_ref_flags (cb_ref_flags[5:4])
    );

    eom_channel u_channel3 (
        .rxclk        (rxclk3),
        .rx_rst_n     (rx3_rst_n),
        .rx_samples   (rx3_samples),
        .rx_dwell     (rx3_dwell),
        .rx_threshold (rx3_threshold),
        .cclk         (core_clk),
        .rst_n        (rst_n),
        .sclk         (sclk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_cap_en  (scan_cap_en[5]),
        .scan_in      (scan_in[39:30]),
        .scan_out     (scan_out[39:30]),
        .cb_req       (cb_req[3]),
        .cb_write     (cb_write),
        .cb_addr      (cb_addr),
        .cb_wdata     (cb_wdata),
        .cb_ack       (cb_ack[3]),
        .cb_err       (cb_err[3]),
        .cb_rdata     (cb_rdata[127:96]),
        .cb_start     (cb_start[3]),
        .cb_code      (cb_code),
        .cb_ref       (cb_ref),
        .cb_clear     (cb_clear[3]),
        .cb_ready     (cb_ready[3]),
        .cb_busy      (cb_busy[3]),
        .cb_count     (cb_count[7:6]),
        .cb_free      (cb_free[3]),
        .cb_rd        (cb_rd[3]),
        .cb_rd_addr   (cb_rd_addr),
        .cb_rd_data   (cb_rd_data[127:96]),
        .cb_ref_flags (cb_ref_flags[7:6])
    );

    // The top's own chains are stitched in layout, so their outputs stay low here
    assign scan_out[49:40] = 10'd0;

endmodule

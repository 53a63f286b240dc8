// APB slave and core registers

module eom_top_apb (
    input  wire         pclk,
    input  wire         presetn,
    input  wire         cclk,
    input  wire         rst_n,

    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [15:0]  paddr,
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,

    output wire [3:0]   enable_mask,
    output wire [7:0]   code_start,
    output wire [7:0]   code_stop,
    output wire [7:0]   code_step,
    output wire [7:0]   code_ref,
    output wire         sweep_start,
    output wire         sweep_abort,
    input  wire         sweep_busy,
    input  wire         sweep_done,
    input  wire         sweep_aborted,
    input  wire [3:0]   active,
    input  wire [3:0]   dropped,
    input  wire [3:0]   ready,
    input  wire [31:0]  fit_words,
    input  wire [31:0]  fit_cycles,

    output wire         qtable_enable,
    output wire         qtable_write,
    output wire [7:0]   qtable_addr,
    output wire [15:0]  qtable_wdata,
    input  wire [15:0]  qtable_rdata,

    output wire [3:0]   cb_req,
    output wire         cb_write,
    output wire [7:0]   cb_addr,
    output wire [31:0]  cb_wdata,
    input  wire [3:0]   cb_ack,
    input  wire [3:0]   cb_err,
    input  wire [127:0] cb_rdata
);

    wire        core_alive;
    wire        link;
    wire        req_toggle;
    wire        req_write;
    wire [13:0] req_addr;
    wire [31:0] req_wdata;
    wire        ack_toggle;
    wire [31:0] ack_rdata;
    wire        ack_err;

    eom_top_port u_port (
        .clk        (pclk),
        .rst_n      (presetn),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .paddr      (paddr),
        .pwdata     (pwdata),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .core_alive (core_alive),
        .core_busy  (sweep_busy),
        .link       (link),
        .req_toggle (req_toggle),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .ack_toggle (ack_toggle),
        .ack_rdata  (ack_rdata),
        .ack_err    (ack_err)
    );

    eom_top_regs u_regs (
        .clk           (cclk),
        .rst_n         (rst_n),
        .link_apb      (link),
        .req_toggle    (req_toggle),
        .req_write     (req_write),
        .req_addr      (req_addr),
        .req_wdata     (req_wdata),
        .ack_toggle    (ack_toggle),
        .ack_rdata     (ack_rdata),
        .ack_err       (ack_err),
        .core_alive    (core_alive),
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

endmodule

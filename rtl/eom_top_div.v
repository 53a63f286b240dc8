// Pipelined restoring divider

module eom_top_div #(
    parameter NUM_BITS  = 52,
    parameter DEN_BITS  = 39,
    parameter QUOT_BITS = 17,
    parameter TAG_BITS  = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 in_valid,
    input  wire [NUM_BITS-1:0]  in_num,
    input  wire [DEN_BITS-1:0]  in_den,
    input  wire [TAG_BITS-1:0]  in_tag,

    output wire                 out_valid,
    output wire [QUOT_BITS-1:0] out_quot,
    output wire                 out_overflow,
    output wire [TAG_BITS-1:0]  out_tag
);

    localparam STAGES = QUOT_BITS;

    // Stage 0 holds the operands, stage 1 the overflow check, later stages one quotient bit each
    wire [STAGES:0]              valid;
    wire [(STAGES+1)*NUM_BITS-1:0]  rem;
    wire [(STAGES+1)*DEN_BITS-1:0]  den;
    wire [(STAGES+1)*QUOT_BITS-1:0] quot;
    wire [STAGES:0]              overflow;
    wire [(STAGES+1)*TAG_BITS-1:0]  tag;

    reg                 num_valid;
    reg [NUM_BITS-1:0]  num;
    reg [DEN_BITS-1:0]  num_den;
    reg [TAG_BITS-1:0]  num_tag;
    reg                 check_valid;
    reg [NUM_BITS-1:0]  check_rem;
    reg [DEN_BITS-1:0]  check_den;
    reg                 check_overflow;
    reg [TAG_BITS-1:0]  check_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            num_valid   <= 1'b0;
            check_valid <= 1'b0;
        end else begin
            num_valid   <= in_valid;
            check_valid <= num_valid;
        end
    end

    // Flag a quotient that does not fit, so that every step stays in range
    always @(posedge clk) begin
        num            <= in_num;
        num_den        <= in_den;
        num_tag        <= in_tag;
        check_rem      <= num;
        check_den      <= num_den;
        check_overflow <= ({{DEN_BITS{1'b0}}, num[NUM_BITS-1:QUOT_BITS]} >= {{(NUM_BITS-QUOT_BITS){1'b0}}, num_den});
        check_tag      <= num_tag;
    end

    assign valid[0]                  = check_valid;
    assign rem[NUM_BITS-1:0]         = check_rem;
    assign den[DEN_BITS-1:0]         = check_den;
    assign quot[QUOT_BITS-1:0]       = {QUOT_BITS{1'b0}};
    assign overflow[0]               = check_overflow;
    assign tag[TAG_BITS-1:0]         = check_tag;

    // Take one quotient bit per stage, most significant first
    genvar step;

    generate
        for (step = 0; step < QUOT_BITS; step = step + 1) begin : g_step
            eom_top_div_step #(
                .NUM_BITS  (NUM_BITS),
                .DEN_BITS  (DEN_BITS),
                .QUOT_BITS (QUOT_BITS),
                .TAG_BITS  (TAG_BITS),
                .BIT       (QUOT_BITS - 1 - step)
            ) u_step (
                .clk          (clk),
                .rst_n        (rst_n),
                .in_valid     (valid[step]),
                .in_rem       (rem[step*NUM_BITS +: NUM_BITS]),
                .in_den       (den[step*DEN_BITS +: DEN_BITS]),
                .in_quot      (quot[step*QUOT_BITS +: QUOT_BITS]),
                .in_overflow  (overflow[step]),
                .in_tag       (tag[step*TAG_BITS +: TAG_BITS]),
                .out_valid    (valid[step+1]),
                .out_rem      (rem[(step+1)*NUM_BITS +: NUM_BITS]),
                .out_den      (den[(step+1)*DEN_BITS +: DEN_BITS]),
                .out_quot     (quot[(step+1)*QUOT_BITS +: QUOT_BITS]),
                .out_overflow (overflow[step+1]),
                .out_tag      (tag[(step+1)*TAG_BITS +: TAG_BITS])
            );
        end
    endgenerate

    assign out_valid    = valid[QUOT_BITS];
    assign out_quot     = quot[QUOT_BITS*QUOT_BITS +: QUOT_BITS];
    assign out_overflow = overflow[QUOT_BITS];
    assign out_tag      = tag[QUOT_BITS*TAG_BITS +: TAG_BITS];

endmodule

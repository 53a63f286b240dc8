// Divider stage, one quotient bit

module eom_top_div_step #(
    parameter NUM_BITS  = 52,
    parameter DEN_BITS  = 39,
    parameter QUOT_BITS = 17,
    parameter TAG_BITS  = 4,
    parameter BIT       = 0
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 in_valid,
    input  wire [NUM_BITS-1:0]  in_rem,
    input  wire [DEN_BITS-1:0]  in_den,
    input  wire [QUOT_BITS-1:0] in_quot,
    input  wire                 in_overflow,
    input  wire [TAG_BITS-1:0]  in_tag,

    output reg                  out_valid,
    output wire [NUM_BITS-1:0]  out_rem,
    output reg  [DEN_BITS-1:0]  out_den,
    output wire [QUOT_BITS-1:0] out_quot,
    output reg                  out_overflow,
    output reg  [TAG_BITS-1:0]  out_tag
);

    localparam WIDE     = NUM_BITS + DEN_BITS + 1;
    localparam REM_KEEP = (DEN_BITS + BIT < NUM_BITS) ? DEN_BITS + BIT : NUM_BITS;
    localparam QUOT_KEEP = QUOT_BITS - BIT;

    // Compare the remainder with the divisor shifted to this bit
    wire [WIDE-1:0]     wide   = {{(DEN_BITS+1){1'b0}}, in_rem};
    wire [DEN_BITS:0]   window = wide[BIT+DEN_BITS:BIT];
    wire [DEN_BITS+1:0] diff   = {1'b0, window} - {2'b00, in_den};
    wire                take   = !diff[DEN_BITS+1];

    // Put the difference back in place of the window
    wire [WIDE-1:0] field    = {{(WIDE-DEN_BITS-1){1'b0}}, {(DEN_BITS+1){1'b1}}} << BIT;
    wire [WIDE-1:0] inserted = {{(WIDE-DEN_BITS-1){1'b0}}, diff[DEN_BITS:0]} << BIT;
    wire [WIDE-1:0] replaced = (wide & ~field) | inserted;
    wire [WIDE-1:0] next_rem = take ? replaced : wide;

    // Keep only the remainder bits that can still be nonzero, and the quotient bits found so far
    reg  [REM_KEEP-1:0]  rem_low;
    reg  [QUOT_KEEP-1:0] quot_high;
    wire [QUOT_KEEP-1:0] quot_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        rem_low      <= next_rem[REM_KEEP-1:0];
        quot_high    <= quot_next;
        out_den      <= in_den;
        out_overflow <= in_overflow;
        out_tag      <= in_tag;
    end

    generate
        if (QUOT_KEEP > 1) begin : g_quot_join
            assign quot_next = {in_quot[QUOT_BITS-1:BIT+1], take};
        end else begin : g_quot_first
            assign quot_next = take;
        end

        if (REM_KEEP < NUM_BITS) begin : g_rem_pad
            assign out_rem = {{(NUM_BITS-REM_KEEP){1'b0}}, rem_low};
        end else begin : g_rem_full
            assign out_rem = rem_low;
        end

        if (BIT > 0) begin : g_quot_pad
            assign out_quot = {quot_high, {BIT{1'b0}}};
        end else begin : g_quot_full
            assign out_quot = quot_high;
        end
    endgenerate

endmodule

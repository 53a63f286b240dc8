// Error counter array

module eom_ch_counters #(
    parameter COUNT = 68
) (
    input  wire               clk,
    input  wire               clear,
    input  wire               enable,
    input  wire [COUNT*4-1:0] increment,
    input  wire               shift,
    output wire [31:0]        head,
    output wire               overflow
);

    reg  [32*COUNT-1:0] counts;
    wire [32*COUNT-1:0] added;
    wire [COUNT-1:0]    carry;
    wire [32*COUNT-1:0] shifted;

    // Add with saturation
    genvar i;
    generate
        for (i = 0; i < COUNT; i = i + 1) begin : g_add
            wire [32:0] sum;

            assign sum = {1'b0, counts[32*i +: 32]} + {29'd0, increment[4*i +: 4]};
            assign added[32*i +: 32] = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
            assign carry[i] = sum[32];
        end
    endgenerate

    // Shift towards the head while dumping, zeros in at the tail
    assign shifted = {32'd0, counts[32*COUNT-1:32]};

    always @(posedge clk) begin
        if (clear) begin
            counts <= {32*COUNT{1'b0}};
        end else if (shift) begin
            counts <= shifted;
        end else if (enable) begin
            counts <= added;
        end
    end

    assign head = counts[31:0];

    // Report a saturating add to the record header
    assign overflow = enable & !clear & !shift & (carry != {COUNT{1'b0}});

endmodule

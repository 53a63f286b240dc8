// Error counter array

module eom_ch_counters #(
    parameter COUNT = 68
) (
    input  wire               clk,
    input  wire               scan_en,
    input  wire               enable,
    input  wire [COUNT*4-1:0] increment,
    input  wire               shift,
    output wire [31:0]        head,
    output wire               overflow
);

    // Clock the array only while it counts or shifts. A word's carry into
    // the upper 24 bits lands one cycle later, so the clock runs one more.
    reg  enable_last;
    wire array_clk;

    always @(posedge clk) begin
        enable_last <= enable;
    end

    eom_clock_gate u_gate (
        .clk     (clk),
        .enable  (enable | enable_last | shift),
        .scan_en (scan_en),
        .gclk    (array_clk)
    );

    // Each counter is a low byte, a pending carry, the upper 24 bits and a
    // sticky saturation bit, so the words shift out as 32-bit values.
    reg  [8*COUNT-1:0]  low;
    reg  [24*COUNT-1:0] high;
    reg  [COUNT-1:0]    carry;
    reg  [COUNT-1:0]    saturated;
    wire [8*COUNT-1:0]  low_next;
    wire [COUNT-1:0]    carry_next;
    wire [24*COUNT-1:0] high_next;
    wire [COUNT-1:0]    wrap;

    genvar i;
    generate
        for (i = 0; i < COUNT; i = i + 1) begin : g_add
            assign {carry_next[i], low_next[8*i +: 8]} = {1'b0, low[8*i +: 8]} + {5'd0, increment[4*i +: 4]};
            assign high_next[24*i +: 24] = high[24*i +: 24] + {23'd0, carry[i]};
            assign wrap[i] = carry[i] & (high[24*i +: 24] == 24'hFF_FFFF);
        end
    endgenerate

    // Shift towards the head while dumping, zeros in at the tail
    always @(posedge array_clk) begin
        if (shift) begin
            low <= {8'd0, low[8*COUNT-1:8]};
            high <= {24'd0, high[24*COUNT-1:24]};
            carry <= {COUNT{1'b0}};
            saturated <= {1'b0, saturated[COUNT-1:1]};
        end else begin
            low <= low_next;
            high <= high_next;
            carry <= carry_next;
            saturated <= saturated | wrap;
        end
    end

    assign head = saturated[0] ? 32'hFFFF_FFFF : {high[23:0], low[7:0]};

    // Report a saturating add to the record header
    assign overflow = !shift & (wrap != {COUNT{1'b0}});

endmodule

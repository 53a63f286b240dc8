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

    // Clock the array only while it counts or shifts. A word's carries
    // ripple up one part per cycle, so the clock runs two cycles more.
    reg  enable_last;
    reg  enable_second;
    wire array_clk;

    always @(posedge clk) begin
        enable_last <= enable;
        enable_second <= enable_last;
    end

    eom_clock_gate u_gate (
        .clk     (clk),
        .enable  (enable | enable_last | enable_second | shift),
        .scan_en (scan_en),
        .gclk    (array_clk)
    );

    // Each counter is a low byte and two 12-bit parts joined by registered
    // carries, with a sticky saturation bit, so that no add spans more than
    // 12 bits and the words still shift out as 32-bit values.
    reg  [8*COUNT-1:0]  low;
    reg  [12*COUNT-1:0] middle;
    reg  [12*COUNT-1:0] top;
    reg  [COUNT-1:0]    low_carry;
    reg  [COUNT-1:0]    middle_carry;
    reg  [COUNT-1:0]    saturated;
    wire [8*COUNT-1:0]  low_next;
    wire [COUNT-1:0]    low_carry_next;
    wire [12*COUNT-1:0] middle_next;
    wire [COUNT-1:0]    middle_carry_next;
    wire [12*COUNT-1:0] top_next;
    wire [COUNT-1:0]    wrap;

    genvar i;
    generate
        for (i = 0; i < COUNT; i = i + 1) begin : g_add
            assign {low_carry_next[i], low_next[8*i +: 8]} = {1'b0, low[8*i +: 8]} + {5'd0, increment[4*i +: 4]};
            assign {middle_carry_next[i], middle_next[12*i +: 12]} = {1'b0, middle[12*i +: 12]} + {12'd0, low_carry[i]};
            assign top_next[12*i +: 12] = top[12*i +: 12] + {11'd0, middle_carry[i]};
            assign wrap[i] = middle_carry[i] & (top[12*i +: 12] == 12'hFFF);
        end
    endgenerate

    // Shift towards the head while dumping, zeros in at the tail
    always @(posedge array_clk) begin
        if (shift) begin
            low <= {8'd0, low[8*COUNT-1:8]};
            middle <= {12'd0, middle[12*COUNT-1:12]};
            top <= {12'd0, top[12*COUNT-1:12]};
            low_carry <= {COUNT{1'b0}};
            middle_carry <= {COUNT{1'b0}};
            saturated <= {1'b0, saturated[COUNT-1:1]};
        end else begin
            low <= low_next;
            middle <= middle_next;
            top <= top_next;
            low_carry <= low_carry_next;
            middle_carry <= middle_carry_next;
            saturated <= saturated | wrap;
        end
    end

    assign head = saturated[0] ? 32'hFFFF_FFFF : {top[11:0], middle[11:0], low[7:0]};

    // Report a saturating add to the record header
    assign overflow = !shift & (wrap != {COUNT{1'b0}});

endmodule

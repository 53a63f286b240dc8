// Bit recovery

module eom_ch_recover (
    input  wire         clk,
    input  wire         rst_n,

    // Pointer stage
    input  wire         valid_in,
    input  wire [127:0] word,
    input  wire [3:0]   center,
    input  wire         forward,
    input  wire         backward,
    input  wire [7:0]   edges_in,
    input  wire [6:0]   inner_in,

    // Recovered word
    output reg          valid,
    output reg  [143:0] slice,
    output reg  [1:0]   first,
    output reg  [7:0]   edges,
    output reg  [6:0]   inner
);

    // Keep the previous valid word
    reg  [87:0]  previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= 88'd0;
        end else if (valid_in) begin
            previous <= word[127:40];
        end
    end

    // Take the 144 samples at 40 + c of the two-word window
    wire [158:0] span;
    wire [157:0] shift1;
    wire [155:0] shift2;
    wire [151:0] shift4;
    wire [143:0] shift8;

    assign span = {word[70:0], previous};
    assign shift1 = center[0] ? span[158:1] : span[157:0];
    assign shift2 = center[1] ? shift1[157:2] : shift1[155:0];
    assign shift4 = center[2] ? shift2[155:4] : shift2[151:0];
    assign shift8 = center[3] ? shift4[151:8] : shift4[143:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else begin
            valid <= valid_in;
        end
    end

    // Start at UI -1 after a backward wrap, at UI 1 after a forward wrap
    always @(posedge clk) begin
        slice <= shift8;
        first <= backward ? 2'd0 : (forward ? 2'd2 : 2'd1);
        edges <= edges_in;
        inner <= inner_in;
    end

endmodule

// Sample capture

module eom_ch_capture (
    input  wire         clk,
    input  wire [127:0] samples,
    input  wire         dwell,
    output reg  [127:0] word,
    output reg          valid
);

    reg [127:0] fall_samples;
    reg         fall_dwell;

    // Capture on the falling edge behind the pins
    always @(negedge clk) begin
        fall_samples <= samples;
        fall_dwell <= dwell;
    end

    // Move to the rising edge
    always @(posedge clk) begin
        word <= fall_samples;
        valid <= fall_dwell;
    end

endmodule

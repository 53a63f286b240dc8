// Reset synchronizer

module eom_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    input  wire test_rst_n,
    input  wire scan_en,
    output wire rst_n
);

    reg  stage1;
    reg  stage2;
    wire source_n;

    // Take reset from the test pin in test mode
    assign source_n = test_mode ? test_rst_n : arst_n;

    always @(posedge clk or negedge source_n) begin
        if (!source_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Hold every reset inactive while shifting
    assign rst_n = test_mode ? (test_rst_n | scan_en) : stage2;

endmodule

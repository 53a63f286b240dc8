// Error sums per class and phase

module eom_ch_errors #(
    parameter K = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire [9*K-1:0]      class_hit,
    input  wire [143:0]        wrong,
    output reg  [(17*K)*4-1:0] increment,
    output reg                 counted
);

    // Sum the nine UIs into each class and phase, then the UI counts
    reg [(17*K)*4-1:0] total;
    integer            q;
    integer            i;
    integer            v;

    always @(*) begin
        total = {(17*K)*4{1'b0}};
        for (q = 0; q < K; q = q + 1) begin
            for (i = 0; i < 16; i = i + 1) begin
                for (v = 0; v < 9; v = v + 1) begin
                    total[4 * (16 * q + i) +: 4] = total[4 * (16 * q + i) +: 4] + {3'd0, wrong[16 * v + i] & class_hit[9 * q + v]};
                end
            end
            for (v = 0; v < 9; v = v + 1) begin
                total[4 * (16 * K + q) +: 4] = total[4 * (16 * K + q) +: 4] + {3'd0, class_hit[9 * q + v]};
            end
        end
    end

    always @(posedge clk) begin
        increment <= total;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counted <= 1'b0;
        end else begin
            counted <= (class_hit != {9*K{1'b0}});
        end
    end

endmodule

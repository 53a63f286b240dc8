// Phase detector and pointer loop

module eom_ch_pointer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   gain_p,
    input  wire [2:0]   gain_i,

    // Word register stage
    input  wire         word_valid,
    input  wire [128:0] edge_samples,

    // Pointer stage, values that apply to the word leaving it
    output reg          valid,
    output reg  [3:0]   center,
    output reg          forward,
    output reg          backward,
    output reg  [7:0]   edges,
    output reg  [6:0]   inner
);

    localparam signed [19:0] FREQ_MAX = 20'sd262143;

    // Count transitions per phase
    wire [127:0] transition;
    reg  [63:0]  histogram;
    reg          valid_count;
    integer      p;

    assign transition = edge_samples[128:1] ^ edge_samples[127:0];

    always @(posedge clk) begin
        for (p = 0; p < 16; p = p + 1) begin
            histogram[4 * p +: 4] <= {3'd0, transition[p]} + {3'd0, transition[p + 16]} + {3'd0, transition[p + 32]} + {3'd0, transition[p + 48]} + {3'd0, transition[p + 64]} + {3'd0, transition[p + 80]} + {3'd0, transition[p + 96]} + {3'd0, transition[p + 112]};
        end
    end

    // Form the detector output and inner edge count for every pointer
    reg signed [11:0] error_raw [0:15];
    reg        [7:0]  error_all [0:15];
    reg        [6:0]  inner_all [0:15];
    reg        [7:0]  edges_all;
    integer           c;
    integer           offset;

    always @(*) begin
        edges_all = 8'd0;
        for (p = 0; p < 16; p = p + 1) begin
            edges_all = edges_all + {4'd0, histogram[4 * p +: 4]};
        end
        for (c = 0; c < 16; c = c + 1) begin
            error_raw[c] = 12'sd0;
            inner_all[c] = 7'd0;
            for (p = 0; p < 16; p = p + 1) begin
                offset = ((p - c + 16) % 16) - 8;
                error_raw[c] = error_raw[c] + $signed({8'd0, histogram[4 * p +: 4]}) * offset[11:0];
                if ((offset >= -4) && (offset <= 3)) begin
                    inner_all[c] = inner_all[c] + {3'd0, histogram[4 * p +: 4]};
                end
            end
            if (error_raw[c] > 12'sd127) begin
                error_all[c] = 8'h7F;
            end else if (error_raw[c] < -12'sd128) begin
                error_all[c] = 8'h80;
            end else begin
                error_all[c] = error_raw[c][7:0];
            end
        end
    end

    // Register every pointer's values ahead of the loop
    reg [127:0] error_stage;
    reg [111:0] inner_stage;
    reg [7:0]   edges_stage;
    reg         valid_stage;

    always @(posedge clk) begin
        for (c = 0; c < 16; c = c + 1) begin
            error_stage[8 * c +: 8] <= error_all[c];
            inner_stage[7 * c +: 7] <= inner_all[c];
        end
        edges_stage <= edges_all;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_count <= 1'b0;
            valid_stage <= 1'b0;
        end else begin
            valid_count <= word_valid;
            valid_stage <= valid_count;
        end
    end

    // Close the loop in one cycle
    reg  [19:0]        phase;
    reg  signed [18:0] frequency;
    reg                wrap_forward;
    reg                wrap_backward;
    wire [3:0]         pointer;
    wire signed [7:0]  error;
    wire signed [18:0] proportional;
    wire signed [21:0] total;
    wire signed [19:0] integral;
    wire signed [19:0] frequency_sum;

    assign pointer = phase[19:16];
    assign error = error_stage[8 * pointer +: 8];
    assign proportional = {{11{error[7]}}, error} <<< (4 + gain_p);
    assign total = $signed({2'b00, phase}) + {{3{proportional[18]}}, proportional} + {{3{frequency[18]}}, frequency};
    assign integral = {{12{error[7]}}, error} <<< gain_i;
    assign frequency_sum = {frequency[18], frequency} + integral;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 20'd0;
            frequency <= 19'sd0;
            wrap_forward <= 1'b0;
            wrap_backward <= 1'b0;
        end else if (valid_stage) begin
            phase <= total[19:0];
            wrap_forward <= !total[21] & total[20];
            wrap_backward <= total[21];
            if (frequency_sum > FREQ_MAX) begin
                frequency <= FREQ_MAX[18:0];
            end else if (frequency_sum < -FREQ_MAX) begin
                frequency <= -FREQ_MAX[18:0];
            end else begin
                frequency <= frequency_sum[18:0];
            end
        end
    end

    // Pass the pointer used for this word down the pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else begin
            valid <= valid_stage;
        end
    end

    always @(posedge clk) begin
        center <= pointer;
        forward <= wrap_forward;
        backward <= wrap_backward;
        edges <= edges_stage;
        inner <= inner_stage[7 * pointer +: 7];
    end

endmodule

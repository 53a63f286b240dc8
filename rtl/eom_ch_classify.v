// Class split and correlator take

module eom_ch_classify #(
    parameter K = 4
) (
    input  wire           clk,
    input  wire           rst_n,

    // Checked word
    input  wire           valid_in,
    input  wire [8:0]     expected,
    input  wire [1:0]     first,
    input  wire [143:0]   slice,
    input  wire           count_enable,
    input  wire           slot,
    input  wire [2:0]     slot_ui,

    // Classified word
    output reg  [9*K-1:0] class_hit,
    output reg  [143:0]   wrong,
    output reg            take,
    output reg  [7:0]     take_history,
    output reg  [4:0]     take_position
);

    // Line up the expected bits behind the history of earlier words
    reg  [15:0] history;
    reg  [24:0] ordered;

    always @(*) begin
        case (first)
            2'd0:    ordered = {history, expected[0], expected[1], expected[2], expected[3], expected[4], expected[5], expected[6], expected[7], expected[8]};
            2'd1:    ordered = {history[15:0], expected[1], expected[2], expected[3], expected[4], expected[5], expected[6], expected[7], expected[8], 1'b0};
            default: ordered = {history[15:0], expected[2], expected[3], expected[4], expected[5], expected[6], expected[7], expected[8], 2'b00};
        endcase
    end

    // Find each UI's run class and error samples
    reg  [9*K-1:0] class_now;
    reg  [143:0]   wrong_now;
    reg  [7:0]     prior [0:8];
    reg  [2:0]     run;
    reg            same;
    integer        v;
    integer        b;
    integer        q;

    always @(*) begin
        for (v = 0; v < 9; v = v + 1) begin
            for (b = 0; b < 8; b = b + 1) begin
                prior[v][b] = (first == 2'd0) ? ordered[9 - v + b] : ((first == 2'd1) ? ordered[10 - v + b] : ordered[11 - v + b]);
            end
            run = 3'd1;
            same = 1'b1;
            for (b = 1; b < K; b = b + 1) begin
                same = same & (prior[v][b] == prior[v][0]);
                if (same) begin
                    run = run + 3'd1;
                end
            end
            for (q = 0; q < K; q = q + 1) begin
                class_now[9 * q + v] = count_enable & (v >= {30'd0, first}) & ({29'd0, run} == q + 1);
            end
            for (b = 0; b < 16; b = b + 1) begin
                wrong_now[16 * v + b] = slice[16 * v + b] ^ expected[v];
            end
        end
    end

    // Take the slot's edge and its position
    wire [3:0]  slot_index;
    wire [7:0]  slot_prior;
    wire [15:0] slot_field;
    wire [15:0] slot_same;
    reg  [4:0]  same_count;
    wire        slot_edge;

    assign slot_index = {1'b0, slot_ui} + 4'd1;
    assign slot_prior = prior[slot_index];
    assign slot_field = slice[16 * slot_index - 7 +: 16];
    assign slot_same = slot_prior[0] ? slot_field : ~slot_field;
    assign slot_edge = slot & (slot_index >= {2'b00, first}) & (expected[slot_index] != slot_prior[0]);

    always @(*) begin
        same_count = 5'd0;
        for (b = 0; b < 16; b = b + 1) begin
            same_count = same_count + {4'd0, slot_same[b]};
        end
    end

    // Keep 16 expected bits across words
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 16'd0;
        end else if (valid_in) begin
            case (first)
                2'd0:    history <= ordered[15:0];
                2'd1:    history <= ordered[16:1];
                default: history <= ordered[17:2];
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            class_hit <= {9*K{1'b0}};
            take <= 1'b0;
        end else begin
            class_hit <= valid_in ? class_now : {9*K{1'b0}};
            take <= valid_in & slot_edge;
        end
    end

    always @(posedge clk) begin
        wrong <= wrong_now;
        take_history <= slot_prior;
        take_position <= same_count - 5'd7;
    end

endmodule

// DDJ reduction of the correlator copy

module eom_top_ddj (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   dropped,
    input  wire [7:0]   ref_flags,

    input  wire         word_valid,
    input  wire         word_cancel,
    input  wire [1:0]   word_kind,
    input  wire [1:0]   word_channel,
    input  wire [7:0]   word_code,
    input  wire [7:0]   word_index,
    input  wire         word_last,
    input  wire [31:0]  word_data,

    output reg          div_valid,
    output wire [51:0]  div_num,
    output wire [38:0]  div_den,
    output wire [3:0]   div_tag,
    input  wire         quot_valid,
    input  wire [16:0]  quot,
    input  wire [3:0]   quot_tag,

    output reg          push,
    output reg  [31:0]  push_data,
    output reg  [2:0]   release_size,
    output reg          ddj_done
);

    localparam [1:0] KIND_LOW  = 2'd1;
    localparam [1:0] KIND_HIGH = 2'd2;

    // Decode the bank word
    wire correlator  = word_valid && ((word_kind == KIND_LOW) || (word_kind == KIND_HIGH));
    wire first_word  = correlator && (word_kind == KIND_LOW) && (word_index == 8'd0);
    wire count_word  = correlator && !word_index[0];
    wire sum_word    = correlator && word_index[0];
    wire final_word  = correlator && (word_kind == KIND_HIGH) && word_last;

    // Pair each history's count with its sum, and start the mean of a used history
    reg  [31:0] count;
    wire        seen_now = (count != 32'd0);
    wire        used_now = (count[31:1] != 31'd0);
    wire [36:0] offset_sum = {{5{word_data[31]}}, word_data} + {2'b00, count, 3'b000} - {5'd0, count};

    reg         pair_valid;
    reg  [35:0] pair_sum;
    reg  [31:0] pair_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            div_valid  <= 1'b0;
        end else begin
            pair_valid <= sum_word && used_now;
            div_valid  <= pair_valid;
        end
    end

    always @(posedge clk) begin
        if (count_word) begin
            count <= word_data;
        end
        pair_sum   <= offset_sum[35:0];
        pair_count <= count;
    end

    reg  [43:0] issue_num;
    reg  [31:0] issue_den;

    always @(posedge clk) begin
        issue_num <= {pair_sum, 8'd0};
        issue_den <= pair_count;
    end

    assign div_num = {8'd0, issue_num};
    assign div_den = {7'd0, issue_den};
    assign div_tag = 4'b1000;

    // Track the spread of the means and the history counts
    wire        ddj_result = quot_valid && quot_tag[3];
    reg  [8:0]  seen;
    reg  [8:0]  used;
    reg  [12:0] mean_min;
    reg  [12:0] mean_max;
    reg  [4:0]  outstanding;
    reg         complete;
    reg         discard;
    reg  [1:0]  channel;
    reg  [7:0]  code;
    reg  [1:0]  dwell_flags;
    reg         sending;
    wire        drained = complete && !pair_valid && !div_valid && (outstanding == 5'd0) && !sending;
    wire [4:0]  issued  = {4'd0, div_valid};
    wire [4:0]  landed  = {4'd0, ddj_result};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen        <= 9'd0;
            used        <= 9'd0;
            mean_min    <= 13'h1FFF;
            mean_max    <= 13'd0;
            outstanding <= 5'd0;
            complete    <= 1'b0;
            discard     <= 1'b0;
            channel     <= 2'd0;
            code        <= 8'd0;
            dwell_flags <= 2'd0;
        end else begin
            outstanding <= outstanding + issued - landed;

            if (first_word) begin
                seen     <= 9'd0;
                used     <= 9'd0;
                mean_min <= 13'h1FFF;
                mean_max <= 13'd0;
                complete <= 1'b0;
                discard  <= 1'b0;
                channel  <= word_channel;
                code     <= word_code;
                dwell_flags <= ref_flags[2 * word_channel +: 2];
            end else begin
                if (sum_word) begin
                    seen <= seen + {8'd0, seen_now};
                    used <= used + {8'd0, used_now};
                end
                if (ddj_result && quot[12:0] < mean_min) begin
                    mean_min <= quot[12:0];
                end
                if (ddj_result && quot[12:0] > mean_max) begin
                    mean_max <= quot[12:0];
                end
                if (final_word) begin
                    complete <= 1'b1;
                    discard  <= dropped[word_channel];
                end
                if (word_cancel) begin
                    complete <= 1'b1;
                    discard  <= 1'b1;
                end
                if (drained) begin
                    complete <= 1'b0;
                end
            end
        end
    end

    // Send the two packet words, or drop the packet of a lost channel
    wire        valid_ddj = (used >= 9'd2);
    wire [12:0] spread    = valid_ddj ? mean_max - mean_min : 13'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending      <= 1'b0;
            push         <= 1'b0;
            push_data    <= 32'd0;
            release_size <= 3'd0;
            ddj_done     <= 1'b0;
        end else begin
            push         <= 1'b0;
            release_size <= 3'd0;
            ddj_done     <= 1'b0;
            if (drained) begin
                if (discard) begin
                    release_size <= 3'd2;
                    ddj_done     <= 1'b1;
                end else begin
                    push      <= 1'b1;
                    push_data <= {4'h2, channel, valid_ddj, 1'b0, code, dwell_flags[1], 1'b0, dwell_flags[0], 4'd0, seen};
                    sending   <= 1'b1;
                end
            end else if (sending) begin
                push      <= 1'b1;
                push_data <= {3'd0, spread, 7'd0, used};
                sending   <= 1'b0;
                ddj_done  <= 1'b1;
            end
        end
    end

endmodule

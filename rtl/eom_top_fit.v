// Dual-Dirac tail fitter

module eom_top_fit #(
    parameter K = 4
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         sweep_start,
    input  wire [3:0]   dropped,

    input  wire         word_valid,
    input  wire [1:0]   word_kind,
    input  wire [1:0]   word_channel,
    input  wire [7:0]   word_index,
    input  wire         word_last,
    input  wire [31:0]  word_data,

    input  wire         qtable_enable,
    input  wire         qtable_write,
    input  wire [7:0]   qtable_addr,
    input  wire [15:0]  qtable_wdata,
    output wire [15:0]  qtable_rdata,

    output wire         div_valid,
    output wire [51:0]  div_num,
    output wire [38:0]  div_den,
    output wire [3:0]   div_tag,
    input  wire         quot_valid,
    input  wire [16:0]  quot,
    input  wire         quot_overflow,
    input  wire [3:0]   quot_tag,

    output reg          push,
    output reg  [31:0]  push_data,
    output reg  [2:0]   release_size,
    output reg          eye_done,

    output reg  [31:0]  fit_words,
    output reg  [31:0]  fit_cycles
);

    localparam [1:0] KIND_EYE  = 2'd0;
    localparam [7:0] ERR_LAST  = 16 * K;
    localparam [7:0] UI_FIRST  = 16 * K + 1;
    localparam [3:0] CLASS_TOP = K - 1;
    localparam [7:0] D_MIN     = 8'd64;

    // Eight times the base-2 logarithm, from the leading one and the three bits below it
    function [7:0] log_code;
        input [31:0] value;
        integer      b;
        reg   [4:0]  lead;
        reg   [34:0] aligned;
        begin
            lead = 5'd0;
            for (b = 1; b < 32; b = b + 1) begin
                if (value[b]) begin
                    lead = b[4:0];
                end
            end
            aligned  = {value, 3'b000} >> lead;
            log_code = {lead, aligned[2:0]};
        end
    endfunction

    // Decode the record word
    wire       eye       = word_valid && (word_kind == KIND_EYE);
    wire [7:0] offset    = word_index - 8'd1;
    wire [3:0] word_class     = offset[7:4];
    wire [3:0] phase     = offset[3:0];
    wire       is_header = eye && (word_index == 8'd0);
    wire       is_err    = eye && (word_index != 8'd0) && (word_index <= ERR_LAST);
    wire       is_ui     = eye && (word_index >= UI_FIRST);
    wire       is_end    = eye && word_last;

    // Count the fitter's words and the cycles of its records
    reg in_record;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_record  <= 1'b0;
            fit_words  <= 32'd0;
            fit_cycles <= 32'd0;
        end else if (sweep_start) begin
            in_record  <= 1'b0;
            fit_words  <= 32'd0;
            fit_cycles <= 32'd0;
        end else begin
            if (is_header) begin
                in_record <= 1'b1;
            end else if (is_end) begin
                in_record <= 1'b0;
            end
            if (eye) begin
                fit_words <= fit_words + 32'd1;
            end
            if (is_header || in_record) begin
                fit_cycles <= fit_cycles + 32'd1;
            end
        end
    end

    // Sum the classes of each phase in a ring that turns once per error word
    reg  [31:0] class_sum [0:15];
    reg  [31:0] ui_sum;
    wire [31:0] phase_sum = (word_class == 4'd0) ? word_data : class_sum[0] + word_data;
    wire [31:0] ui_total  = (word_index == UI_FIRST) ? word_data : ui_sum + word_data;

    integer j;

    always @(posedge clk) begin
        if (is_err) begin
            for (j = 0; j < 15; j = j + 1) begin
                class_sum[j] <= class_sum[j + 1];
            end
            class_sum[15] <= phase_sum;
        end
        if (is_ui) begin
            ui_sum <= ui_total;
        end
    end

    // Take the logarithm of each phase's total in the last class, and of the UI total
    reg  [31:0] log_input;
    reg  [3:0]  log_phase;
    reg         log_phase_write;
    reg         log_ui_write;
    reg  [7:0]  phase_log [0:15];
    reg  [15:0] phase_seen;
    reg  [7:0]  ui_log;
    wire [7:0]  log_value = log_code(log_input);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            log_phase_write <= 1'b0;
            log_ui_write    <= 1'b0;
        end else begin
            log_phase_write <= is_err && (word_class == CLASS_TOP);
            log_ui_write    <= is_end;
        end
    end

    always @(posedge clk) begin
        log_input <= is_err ? phase_sum : ui_total;
        log_phase <= phase;
        if (log_phase_write) begin
            phase_log[log_phase]  <= log_value;
            phase_seen[log_phase] <= (log_input != 32'd0);
        end
        if (log_ui_write) begin
            ui_log <= log_value;
        end
    end

    // Keep two records' details until their packets leave
    reg         write_slot;
    reg         read_slot;
    reg  [7:0]  header_code;
    reg  [3:0]  header_flags;
    reg  [1:0]  info_channel [0:1];
    reg  [7:0]  info_code    [0:1];
    reg  [3:0]  info_flags   [0:1];
    reg  [31:0] info_ui      [0:1];
    reg         info_discard [0:1];
    reg  [3:0]  info_left_np [0:1];
    reg  [3:0]  info_right_np [0:1];
    reg         info_left_ok [0:1];
    reg         info_right_ok [0:1];

    always @(posedge clk) begin
        if (is_header) begin
            header_code  <= word_data[23:16];
            header_flags <= word_data[31:28];
        end
        if (is_end) begin
            info_channel[write_slot] <= word_channel;
            info_code[write_slot]    <= header_code;
            info_flags[write_slot]   <= header_flags;
            info_ui[write_slot]      <= ui_total;
            info_discard[write_slot] <= dropped[word_channel];
        end
    end

    // Walk the 16 phases once the UI logarithm is known
    reg        walk_start;
    reg        walk_busy;
    reg  [3:0] walk_phase;
    reg        walk_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
            walk_start <= 1'b0;
            walk_busy  <= 1'b0;
            walk_phase <= 4'd0;
            walk_slot  <= 1'b0;
        end else begin
            walk_start <= is_end;
            if (is_end) begin
                write_slot <= !write_slot;
                walk_slot  <= write_slot;
            end
            if (walk_start) begin
                walk_busy  <= 1'b1;
                walk_phase <= 4'd0;
            end else if (walk_busy) begin
                walk_phase <= walk_phase + 4'd1;
                if (walk_phase == 4'd15) begin
                    walk_busy <= 1'b0;
                end
            end
        end
    end

    // Form the Q table index and select usable points
    reg        point_valid;
    reg        point_usable;
    reg  [3:0] point_phase;
    reg        point_slot;
    reg  [7:0] point_index;
    wire [7:0] distance = ui_log - phase_log[walk_phase];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_valid <= 1'b0;
        end else begin
            point_valid <= walk_busy;
        end
    end

    always @(posedge clk) begin
        point_index  <= distance;
        point_usable <= phase_seen[walk_phase] && (distance >= D_MIN);
        point_phase  <= walk_phase;
        point_slot   <= walk_slot;
    end

    // Look up Q, sharing the table with APB loads outside sweeps
    wire [15:0] q_value;

    eom_ram_sp256x16 u_qtable_ram (
        .clk    (clk),
        .enable (point_valid || qtable_enable),
        .write  (!point_valid && qtable_write),
        .addr   (point_valid ? point_index : qtable_addr),
        .wdata  (qtable_wdata),
        .rdata  (q_value)
    );

    assign qtable_rdata = q_value;

    reg        fetch_valid;
    reg        fetch_usable;
    reg  [3:0] fetch_phase;
    reg        fetch_slot;
    reg        lookup_valid;
    reg        lookup_usable;
    reg  [3:0] lookup_phase;
    reg        lookup_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid  <= 1'b0;
            lookup_valid <= 1'b0;
        end else begin
            fetch_valid  <= point_valid;
            lookup_valid <= fetch_valid;
        end
    end

    always @(posedge clk) begin
        fetch_usable  <= point_usable;
        fetch_phase   <= point_phase;
        fetch_slot    <= point_slot;
        lookup_usable <= fetch_usable;
        lookup_phase  <= fetch_phase;
        lookup_slot   <= fetch_slot;
    end

    // Form each point's terms
    reg        term_valid;
    reg        term_usable;
    reg  [3:0] term_phase;
    reg        term_slot;
    reg  [15:0] term_q;
    reg  [31:0] term_qq;
    reg  [19:0] term_tq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= lookup_valid;
        end
    end

    always @(posedge clk) begin
        term_usable <= lookup_usable;
        term_phase  <= lookup_phase;
        term_slot   <= lookup_slot;
        term_q      <= lookup_usable ? q_value : 16'd0;
        term_qq     <= lookup_usable ? q_value * q_value : 32'd0;
        term_tq     <= lookup_usable ? {4'd0, q_value} * {16'd0, lookup_phase} : 20'd0;
    end

    // Accumulate the least-squares sums of one tail, left then right
    reg         tail_done;
    reg         tail_right;
    reg         tail_slot;
    reg  [3:0]  sum_np;
    reg  [6:0]  sum_t;
    reg  [18:0] sum_q;
    reg  [34:0] sum_qq;
    reg  [22:0] sum_tq;
    wire        tail_first = (term_phase[2:0] == 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_done <= 1'b0;
        end else begin
            tail_done <= term_valid && (term_phase[2:0] == 3'd7);
        end
    end

    always @(posedge clk) begin
        tail_right <= term_phase[3];
        tail_slot  <= term_slot;
        if (term_valid) begin
            sum_np <= (tail_first ? 4'd0 : sum_np) + {3'd0, term_usable};
            sum_t  <= (tail_first ? 7'd0 : sum_t) + (term_usable ? {3'd0, term_phase} : 7'd0);
            sum_q  <= (tail_first ? 19'd0 : sum_q) + {3'd0, term_q};
            sum_qq <= (tail_first ? 35'd0 : sum_qq) + {3'd0, term_qq};
            sum_tq <= (tail_first ? 23'd0 : sum_tq) + {3'd0, term_tq};
        end
    end

    // Multiply out the normal equations
    reg         prod_valid;
    reg         prod_right;
    reg         prod_slot;
    reg  [3:0]  prod_np;
    reg  [38:0] prod_np_qq;
    reg  [37:0] prod_q_q;
    reg  [26:0] prod_np_tq;
    reg  [25:0] prod_t_q;
    reg  [41:0] prod_t_qq;
    reg  [41:0] prod_q_tq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_valid <= 1'b0;
        end else begin
            prod_valid <= tail_done;
        end
    end

    always @(posedge clk) begin
        prod_right <= tail_right;
        prod_slot  <= tail_slot;
        prod_np    <= sum_np;
        prod_np_qq <= sum_np * sum_qq;
        prod_q_q   <= sum_q * sum_q;
        prod_np_tq <= sum_np * sum_tq;
        prod_t_q   <= sum_t * sum_q;
        prod_t_qq  <= sum_t * sum_qq;
        prod_q_tq  <= sum_q * sum_tq;
    end

    // Form the denominator and both numerators
    reg         solve_valid;
    reg         solve_right;
    reg  [37:0] solve_den;
    reg  [27:0] solve_nb;
    reg  [42:0] solve_na;
    wire [38:0] den_full = prod_np_qq - {1'b0, prod_q_q};
    wire        tail_ok  = (prod_np >= 4'd2) && (den_full != 39'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solve_valid <= 1'b0;
        end else begin
            solve_valid <= prod_valid;
        end
    end

    always @(posedge clk) begin
        solve_right <= prod_right;
        solve_den   <= den_full[37:0];
        solve_nb    <= {1'b0, prod_np_tq} - {2'b00, prod_t_q};
        solve_na    <= {1'b0, prod_t_qq} - {1'b0, prod_q_tq};
        if (prod_valid && !prod_right) begin
            info_left_np[prod_slot] <= prod_np;
            info_left_ok[prod_slot] <= tail_ok;
        end
        if (prod_valid && prod_right) begin
            info_right_np[prod_slot] <= prod_np;
            info_right_ok[prod_slot] <= tail_ok;
        end
    end

    // Take magnitudes for rounding to nearest, halves away from zero
    reg         mag_valid;
    reg         mag_right;
    reg  [37:0] mag_den;
    reg  [26:0] mag_nb;
    reg  [41:0] mag_na;
    reg         mag_nb_negative;
    reg         mag_na_negative;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mag_valid <= 1'b0;
        end else begin
            mag_valid <= solve_valid;
        end
    end

    always @(posedge clk) begin
        mag_right       <= solve_right;
        mag_den         <= solve_den;
        mag_nb_negative <= solve_nb[27];
        mag_na_negative <= solve_na[42];
        mag_nb          <= solve_nb[27] ? 27'd0 - solve_nb[26:0] : solve_nb[26:0];
        mag_na          <= solve_na[42] ? 42'd0 - solve_na[41:0] : solve_na[41:0];
    end

    // Issue the slope division, then the intercept division a cycle later
    wire [51:0] num_slope     = {6'd0, mag_nb, 19'd0} + {14'd0, mag_den};
    wire [51:0] num_intercept = {1'b0, mag_na, 9'd0} + {14'd0, mag_den};

    reg         second_valid;
    reg  [51:0] second_num;
    reg  [38:0] second_den;
    reg  [3:0]  second_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= mag_valid;
        end
    end

    always @(posedge clk) begin
        second_num <= num_intercept;
        second_den <= {mag_den, 1'b0};
        second_tag <= {1'b0, mag_na_negative, mag_right, 1'b1};
    end

    assign div_valid = mag_valid || second_valid;
    assign div_num   = mag_valid ? num_slope : second_num;
    assign div_den   = mag_valid ? {mag_den, 1'b0} : second_den;
    assign div_tag   = mag_valid ? {1'b0, mag_nb_negative, mag_right, 1'b0} : second_tag;

    // Saturate each quotient to 16 bits with its sign
    wire        fit_result = quot_valid && !quot_tag[3];
    wire        negative   = quot_tag[2];
    wire [1:0]  result_id  = quot_tag[1:0];
    wire [15:0] positive_value = (quot_overflow || quot > 17'd32767) ? 16'h7FFF : quot[15:0];
    wire [15:0] negative_value = (quot_overflow || quot > 17'd32768) ? 16'h8000 : 16'd0 - quot[15:0];
    reg  [15:0] result [0:3];
    reg         results_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            results_ready <= 1'b0;
        end else begin
            results_ready <= fit_result && (result_id == 2'd3);
        end
    end

    always @(posedge clk) begin
        if (fit_result) begin
            result[result_id] <= negative ? negative_value : positive_value;
        end
    end

    // Combine the tails into RJ and DJ
    wire        left_ok    = info_left_ok[read_slot];
    wire        right_ok   = info_right_ok[read_slot];
    wire        both_ok    = left_ok && right_ok;
    wire [15:0] left_slope = left_ok ? result[0] : 16'd0;
    wire [15:0] left_pos   = left_ok ? result[1] : 16'd0;
    wire [15:0] right_b    = right_ok ? result[2] : 16'd0;
    wire [15:0] right_pos  = right_ok ? result[3] : 16'd0;
    wire [15:0] right_slope = (right_b == 16'h8000) ? 16'h7FFF : 16'd0 - right_b;
    wire [16:0] rj_sum     = {left_slope[15], left_slope} + {right_slope[15], right_slope};
    wire [17:0] dj_full    = 18'd4096 - {{2{right_pos[15]}}, right_pos} + {{2{left_pos[15]}}, left_pos};
    wire        dj_high    = !dj_full[17] && (dj_full[16:15] != 2'b00);
    wire        dj_low     = dj_full[17] && (dj_full[16:15] != 2'b11);
    wire [15:0] dj_value   = dj_high ? 16'h7FFF : (dj_low ? 16'h8000 : dj_full[15:0]);

    reg  [15:0] packet_left_slope;
    reg  [15:0] packet_left_pos;
    reg  [15:0] packet_right_slope;
    reg  [15:0] packet_right_pos;
    reg  [15:0] packet_rj;
    reg  [15:0] packet_dj;
    reg         packet_discard;
    reg  [2:0]  packet_word;
    reg         packet_busy;

    always @(posedge clk) begin
        if (results_ready) begin
            packet_left_slope  <= left_slope;
            packet_left_pos    <= left_pos;
            packet_right_slope <= right_slope;
            packet_right_pos   <= right_pos;
            packet_rj          <= both_ok ? rj_sum[16:1] : 16'd0;
            packet_dj          <= both_ok ? dj_value : 16'd0;
        end
    end

    // Send the five packet words, or drop the record of a lost channel
    wire [31:0] header_word = {4'h1, info_channel[read_slot], 2'b00, info_code[read_slot], info_flags[read_slot],
                               info_left_np[read_slot], info_right_np[read_slot], 1'b0, both_ok, right_ok, left_ok};
    reg  [31:0] packet_data;

    always @(*) begin
        case (packet_word)
            3'd0: packet_data = header_word;
            3'd1: packet_data = {packet_left_slope, packet_left_pos};
            3'd2: packet_data = {packet_right_slope, packet_right_pos};
            3'd3: packet_data = {packet_rj, packet_dj};
            default: packet_data = info_ui[read_slot];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot      <= 1'b0;
            packet_busy    <= 1'b0;
            packet_word    <= 3'd0;
            packet_discard <= 1'b0;
            push           <= 1'b0;
            push_data      <= 32'd0;
            release_size   <= 3'd0;
            eye_done       <= 1'b0;
        end else begin
            push         <= 1'b0;
            release_size <= 3'd0;
            eye_done     <= 1'b0;
            if (results_ready) begin
                packet_busy    <= 1'b1;
                packet_word    <= 3'd0;
                packet_discard <= info_discard[read_slot];
            end else if (packet_busy) begin
                push        <= !packet_discard;
                push_data   <= packet_data;
                packet_word <= packet_word + 3'd1;
                if (packet_word == 3'd4) begin
                    packet_busy  <= 1'b0;
                    read_slot    <= !read_slot;
                    eye_done     <= 1'b1;
                    release_size <= packet_discard ? 3'd5 : 3'd0;
                end
            end
        end
    end

endmodule

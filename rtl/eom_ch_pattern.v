// Pattern checker and lock windows

module eom_ch_pattern (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [2:0]  pattern_select,
    input  wire [7:0]  user_words,

    // Recovery stage
    input  wire        valid,
    input  wire [8:0]  received,
    input  wire [1:0]  first,
    input  wire [7:0]  edges,
    input  wire [6:0]  inner,

    // Pattern memory writes from the link
    input  wire        pattern_write,
    input  wire [39:0] pattern_command,
    output reg         pattern_done,

    // Pattern memory port
    output wire        ram_enable,
    output wire        ram_write,
    output wire [7:0]  ram_addr,
    output wire [31:0] ram_wdata,
    input  wire [31:0] ram_rdata,

    // State before the current word
    output wire        plock,
    output wire        plocked,

    // Checked word
    output reg         checked_valid,
    output reg  [8:0]  expected
);

    localparam [1:0] SEARCH = 2'd0;
    localparam [1:0] CHECK  = 2'd1;
    localparam [1:0] LOCKED = 2'd2;

    localparam [3:0] ALIGN_WORDS = 4'd8;

    // Decode the pattern
    reg  [4:0]  prbs_length;
    reg  [30:0] prbs_mask;
    wire        user;

    assign user = (pattern_select == 3'd6) | (pattern_select == 3'd7);

    always @(*) begin
        case (pattern_select)
            3'd0:    prbs_length = 5'd7;
            3'd1:    prbs_length = 5'd9;
            3'd2:    prbs_length = 5'd11;
            3'd3:    prbs_length = 5'd15;
            3'd4:    prbs_length = 5'd23;
            default: prbs_length = 5'd31;
        endcase
        prbs_mask = ~(31'h7FFF_FFFF << prbs_length);
    end

    // Count the recovered bits
    wire [3:0] count;

    assign count = 4'd9 - {2'd0, first};

    // Shift the word's received bits into the history
    reg  [24:0] history;
    reg  [31:0] history_next;

    always @(*) begin
        case (first)
            2'd0:    history_next = {history[22:0], received[0], received[1], received[2], received[3], received[4], received[5], received[6], received[7], received[8]};
            2'd1:    history_next = {history[23:0], received[1], received[2], received[3], received[4], received[5], received[6], received[7], received[8]};
            default: history_next = {history[24:0], received[2], received[3], received[4], received[5], received[6], received[7], received[8]};
        endcase
    end

    // Run the PRBS generator nine steps ahead
    function [39:0] prbs_run;
        input [30:0] state;
        input integer length;
        input integer tap;
        integer step;
        begin
            prbs_run = {state, 9'd0};
            for (step = 0; step < 9; step = step + 1) begin
                prbs_run[8 - step] = prbs_run[8 - step + tap] ^ prbs_run[8 - step + length];
            end
        end
    endfunction

    reg  [30:0] generator;
    reg  [39:0] extended;
    reg  [8:0]  prbs_bits;
    reg  [30:0] generator_next;
    integer     t;

    always @(*) begin
        case (pattern_select)
            3'd0:    extended = prbs_run(generator, 7, 6);
            3'd1:    extended = prbs_run(generator, 9, 5);
            3'd2:    extended = prbs_run(generator, 11, 9);
            3'd3:    extended = prbs_run(generator, 15, 14);
            3'd4:    extended = prbs_run(generator, 23, 18);
            default: extended = prbs_run(generator, 31, 28);
        endcase
        for (t = 0; t < 9; t = t + 1) begin
            prbs_bits[t] = extended[8 - t];
        end
        case (count)
            4'd9:    generator_next = extended[30:0] & prbs_mask;
            4'd8:    generator_next = extended[31:1] & prbs_mask;
            default: generator_next = extended[32:2] & prbs_mask;
        endcase
    end

    // Keep pattern words in an eight-word queue indexed by a running count.
    // A word is usable three cycles after its fetch, and a scan takes one
    // word on every valid word, so the fetch must run five words ahead.
    reg  [31:0] queue [0:7];
    reg  [7:0]  fetch_addr;
    reg  [3:0]  fetch_count;
    reg  [3:0]  head_count;
    reg  [2:0]  issue_slot [0:1];
    reg  [1:0]  issue_live;
    reg         restart_late;
    reg  [7:0]  restart_addr;
    reg  [63:0] window;
    wire        fetch;

    // Track the checker state
    reg         write_pending;
    reg  [7:0]  write_addr;
    reg  [31:0] write_data;
    reg  [1:0]  state;
    reg  [5:0]  search_count;
    reg  [6:0]  run_count;
    reg         scanning;
    reg  [31:0] key;
    reg  [7:0]  scan_word;
    reg  [12:0] offset;
    reg  [3:0]  align_count;
    reg  [7:0]  position_word;
    reg  [4:0]  position_bit;

    reg  [5:0]  window_position;
    reg  [13:0] window_edges;
    reg  [13:0] window_inner;
    reg  [9:0]  window_mismatch;
    reg         edge_lock;
    reg         pointer_lock;

    assign plock = pointer_lock;
    assign plocked = (state == LOCKED);

    // Form the expected bits of the word
    reg  [8:0]  sequence_bits;
    reg  [8:0]  expected_now;
    reg  [8:0]  mismatch_now;
    reg  [3:0]  mismatch_total;
    wire        compare;
    integer     v;

    assign compare = (state != SEARCH) & !(user & (align_count != 4'd0));

    always @(*) begin
        for (t = 0; t < 9; t = t + 1) begin
            sequence_bits[t] = user ? window[{1'b0, position_bit} + t[5:0]] : prbs_bits[t];
        end
        for (v = 0; v < 9; v = v + 1) begin
            if (v < first) begin
                expected_now[v] = 1'b0;
            end else if (compare) begin
                case (first)
                    2'd0:    expected_now[v] = sequence_bits[v];
                    2'd1:    expected_now[v] = sequence_bits[(v + 8) % 9];
                    default: expected_now[v] = sequence_bits[(v + 7) % 9];
                endcase
            end else begin
                expected_now[v] = received[v];
            end
            mismatch_now[v] = (v >= first) & (expected_now[v] != received[v]);
        end
        mismatch_total = 4'd0;
        for (v = 0; v < 9; v = v + 1) begin
            mismatch_total = mismatch_total + {3'd0, mismatch_now[v]};
        end
    end

    // Scan the user pattern for the key, 32 candidates a word
    reg  [31:0] candidate;
    reg  [4:0]  match_index;
    reg         match;
    integer     i;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            candidate[i] = (window[i +: 32] == key);
        end
        match = |candidate;
        match_index = 5'd0;
        for (i = 31; i >= 0; i = i - 1) begin
            if (candidate[i]) begin
                match_index = i[4:0];
            end
        end
    end

    // Advance positions modulo the pattern length
    wire [7:0]  last_word;
    wire [5:0]  position_sum;
    wire [7:0]  position_step;
    wire [5:0]  offset_sum;
    wire [7:0]  offset_word;
    wire [12:0] offset_next;
    wire [5:0]  match_sum;
    wire [7:0]  match_base;
    wire [8:0]  match_word_sum;
    wire [7:0]  match_word_once;
    wire [7:0]  match_word;

    assign last_word = user_words;
    assign position_sum = {1'b0, position_bit} + {2'd0, count};
    assign position_step = (position_word == last_word) ? 8'd0 : position_word + 8'd1;
    assign offset_sum = {1'b0, offset[4:0]} + {2'd0, count};
    assign offset_word = !offset_sum[5] ? offset[12:5] : ((offset[12:5] == last_word) ? 8'd0 : offset[12:5] + 8'd1);
    assign offset_next = {offset_word, offset_sum[4:0]};
    assign match_sum = {1'b0, match_index} + {1'b0, offset_next[4:0]};
    assign match_base = (scan_word == last_word) ? 8'd0 : scan_word + 8'd1;
    assign match_word_sum = {1'b0, match_base} + {1'b0, offset_next[12:5]};
    assign match_word_once = (match_word_sum[8] | (match_word_sum[7:0] > last_word)) ? match_word_sum[7:0] - last_word - 8'd1 : match_word_sum[7:0];
    assign match_word = !match_sum[5] ? match_word_once : ((match_word_once == last_word) ? 8'd0 : match_word_once + 8'd1);

    // Update the checker on each valid word
    wire        window_end;
    wire [13:0] edges_next;
    wire [13:0] inner_next;
    wire [9:0]  mismatch_sum;
    wire [9:0]  mismatch_next;
    wire        edge_next;
    wire        seed_ready;
    wire        key_ready;
    wire        restart;
    reg  [1:0]  state_next;
    reg         restart_word;
    reg         queue_restart;
    reg  [7:0]  queue_start;
    reg         queue_advance;

    assign window_end = (window_position == 6'd63);
    assign edges_next = window_edges + {6'd0, edges};
    assign inner_next = window_inner + {7'd0, inner};
    assign mismatch_sum = window_mismatch + {6'd0, mismatch_total};
    assign mismatch_next = (state == LOCKED) ? ((mismatch_sum < window_mismatch) ? 10'd1023 : mismatch_sum) : window_mismatch;
    assign edge_next = (edges_next >= 14'd64);
    assign seed_ready = ({1'b0, search_count} + {3'd0, count} >= {2'd0, prbs_length}) & ((history_next[30:0] & prbs_mask) != 31'd0) & ((history_next[30:0] & prbs_mask) != prbs_mask);
    assign key_ready = ({1'b0, search_count} + {3'd0, count} >= 7'd32) & (history_next != 32'd0) & (history_next != 32'hFFFF_FFFF);
    assign restart = window_end & (!edge_next | ((state_next == LOCKED) & (mismatch_next > 10'd32)));

    always @(*) begin
        state_next = state;
        restart_word = 1'b0;
        if (state == SEARCH) begin
            if (!user & seed_ready) begin
                state_next = CHECK;
            end else if (user & scanning & match) begin
                state_next = CHECK;
            end
        end else if (state == CHECK) begin
            if (mismatch_total != 4'd0) begin
                restart_word = 1'b1;
            end else if (({1'b0, run_count} + {4'd0, count} >= 8'd64) & edge_lock & (align_count == 4'd0)) begin
                state_next = LOCKED;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SEARCH;
            search_count <= 6'd0;
            run_count <= 7'd0;
            scanning <= 1'b0;
            key <= 32'd0;
            scan_word <= 8'd0;
            offset <= 13'd0;
            align_count <= 4'd0;
            position_word <= 8'd0;
            position_bit <= 5'd0;
            generator <= 31'd0;
            history <= 25'd0;
            window_position <= 6'd0;
            window_edges <= 14'd0;
            window_inner <= 14'd0;
            window_mismatch <= 10'd0;
            edge_lock <= 1'b0;
            pointer_lock <= 1'b0;
        end else begin
            if (valid) begin
                history <= history_next[24:0];

                // Step the generator and the replay position
                if (compare) begin
                    generator <= generator_next;
                end
                if ((state != SEARCH) | (align_count != 4'd0)) begin
                    position_bit <= position_sum[4:0];
                    if (position_sum[5]) begin
                        position_word <= position_step;
                    end
                end

                // Follow the search
                if ((state == SEARCH) & !scanning) begin
                    search_count <= ({1'b0, search_count} + {3'd0, count} > 7'd63) ? 6'd63 : search_count + {2'd0, count};
                end
                if ((state == SEARCH) & !user & seed_ready) begin
                    generator <= history_next[30:0] & prbs_mask;
                end
                if ((state == SEARCH) & user & !scanning & key_ready) begin
                    scanning <= 1'b1;
                    key <= {history_next[0], history_next[1], history_next[2], history_next[3], history_next[4], history_next[5], history_next[6], history_next[7], history_next[8], history_next[9], history_next[10], history_next[11], history_next[12], history_next[13], history_next[14], history_next[15], history_next[16], history_next[17], history_next[18], history_next[19], history_next[20], history_next[21], history_next[22], history_next[23], history_next[24], history_next[25], history_next[26], history_next[27], history_next[28], history_next[29], history_next[30], history_next[31]};
                    scan_word <= 8'd0;
                    offset <= 13'd0;
                end
                if ((state == SEARCH) & user & scanning) begin
                    offset <= offset_next;
                    if (match) begin
                        scanning <= 1'b0;
                        align_count <= ALIGN_WORDS;
                        position_word <= match_word;
                        position_bit <= match_sum[4:0];
                    end else if (scan_word == last_word) begin
                        scanning <= 1'b0;
                        search_count <= 6'd0;
                    end else begin
                        scan_word <= scan_word + 8'd1;
                    end
                end
                if (align_count != 4'd0) begin
                    align_count <= align_count - 4'd1;
                end

                // Count the run towards lock
                if ((state_next == CHECK) & (state == SEARCH)) begin
                    run_count <= 7'd0;
                end else if ((state == CHECK) & (align_count == 4'd0)) begin
                    run_count <= ({1'b0, run_count} + {4'd0, count} > 8'd127) ? 7'd127 : run_count + {3'd0, count};
                end

                // Close the lock window
                window_position <= window_position + 6'd1;
                if (window_end) begin
                    window_edges <= 14'd0;
                    window_inner <= 14'd0;
                    window_mismatch <= 10'd0;
                    edge_lock <= edge_next;
                    pointer_lock <= edge_next & ({inner_next, 2'd0} >= {1'b0, edges_next, 1'b0} + {2'd0, edges_next});
                end else begin
                    window_edges <= edges_next;
                    window_inner <= inner_next;
                    window_mismatch <= mismatch_next;
                end

                if (restart | restart_word) begin
                    state <= SEARCH;
                    search_count <= 6'd0;
                    run_count <= 7'd0;
                    scanning <= 1'b0;
                    align_count <= 4'd0;
                end else begin
                    state <= state_next;
                end
            end

            // Return to the search after a pattern write
            if (write_pending) begin
                state <= SEARCH;
                search_count <= 6'd0;
                run_count <= 7'd0;
                scanning <= 1'b0;
                align_count <= 4'd0;
            end
        end
    end

    // Restart the queue where the next scan or replay begins
    always @(*) begin
        queue_restart = 1'b0;
        queue_start = 8'd0;
        queue_advance = 1'b0;
        if (write_pending) begin
            queue_restart = 1'b1;
        end else if (valid) begin
            if (restart | restart_word) begin
                queue_restart = 1'b1;
            end else if ((state == SEARCH) & user & scanning & match) begin
                queue_restart = 1'b1;
                queue_start = match_word;
            end else if ((state == SEARCH) & user & scanning & (scan_word == last_word)) begin
                queue_restart = 1'b1;
            end else if ((state == SEARCH) & user & scanning) begin
                queue_advance = 1'b1;
            end else if (((state != SEARCH) | (align_count != 4'd0)) & position_sum[5]) begin
                queue_advance = 1'b1;
            end
        end
    end

    // Fetch ahead, and give the port to pattern writes

    wire [7:0] fetch_now;
    wire [7:0] fetch_step;

    assign fetch = !write_pending & (restart_late | ((fetch_count - head_count) < 4'd8));
    assign fetch_now = restart_late ? restart_addr : fetch_addr;
    assign fetch_step = (fetch_now == last_word) ? 8'd0 : fetch_now + 8'd1;
    assign ram_enable = write_pending | fetch;
    assign ram_write = write_pending;
    assign ram_addr = write_pending ? write_addr : fetch_now;
    assign ram_wdata = write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            pattern_done <= 1'b0;
        end else begin
            write_pending <= pattern_write & !write_pending & !pattern_done;
            pattern_done <= write_pending;
        end
    end

    always @(posedge clk) begin
        if (pattern_write & !write_pending) begin
            write_addr <= pattern_command[39:32];
            write_data <= pattern_command[31:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_addr <= 8'd0;
            fetch_count <= 4'd0;
            head_count <= 4'd0;
            issue_live <= 2'b00;
        end else begin
            issue_live <= {issue_live[0], fetch};
            if (restart_late) begin
                fetch_addr <= fetch ? fetch_step : restart_addr;
                fetch_count <= {3'd0, fetch};
                head_count <= {3'd0, queue_advance};
                issue_live <= {1'b0, fetch};
            end else begin
                if (fetch) begin
                    fetch_addr <= fetch_step;
                    fetch_count <= fetch_count + 4'd1;
                end
                if (queue_advance) begin
                    head_count <= head_count + 4'd1;
                end
            end
        end
    end

    // Restart the queue one cycle after the decision, to keep the scan
    // compare out of the path to the memory's address. The restart cycle
    // fetches the first word itself, so that a scan from word 0 still finds
    // both head words after four back-to-back valid words.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_late <= 1'b1;
            restart_addr <= 8'd0;
        end else begin
            restart_late <= queue_restart;
            restart_addr <= queue_start;
        end
    end

    // Keep the two head words in a register of their own, taking a word
    // that arrives in the same cycle straight from the memory
    wire [2:0]  window_base;
    wire [31:0] word0;
    wire [31:0] word1;
    wire [31:0] word2;
    wire [2:0]  slot0;
    wire [2:0]  slot1;
    wire [2:0]  slot2;

    assign window_base = restart_late ? 3'd0 : head_count[2:0];
    assign slot0 = window_base;
    assign slot1 = window_base + 3'd1;
    assign slot2 = window_base + 3'd2;
    assign word0 = (issue_live[1] & (issue_slot[1] == slot0)) ? ram_rdata : queue[slot0];
    assign word1 = (issue_live[1] & (issue_slot[1] == slot1)) ? ram_rdata : queue[slot1];
    assign word2 = (issue_live[1] & (issue_slot[1] == slot2)) ? ram_rdata : queue[slot2];

    always @(posedge clk) begin
        window <= queue_advance ? {word2, word1} : {word1, word0};
    end

    always @(posedge clk) begin
        issue_slot[0] <= restart_late ? 3'd0 : fetch_count[2:0];
        issue_slot[1] <= issue_slot[0];
        if (issue_live[1]) begin
            queue[issue_slot[1]] <= ram_rdata;
        end
    end

    // Register the checked word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checked_valid <= 1'b0;
        end else begin
            checked_valid <= valid;
        end
    end

    always @(posedge clk) begin
        expected <= expected_now;
    end

endmodule

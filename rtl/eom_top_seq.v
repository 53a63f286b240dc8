// Dwell sequencer and bank reader

module eom_top_seq #(
    parameter RECORD_WORDS = 69
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         sweep_start,
    input  wire         sweep_abort,
    input  wire [3:0]   enable_mask,
    input  wire [7:0]   code_start,
    input  wire [7:0]   code_stop,
    input  wire [7:0]   code_step,
    input  wire [7:0]   code_ref,
    output reg          sweep_busy,
    output reg          sweep_done,
    output reg          sweep_aborted,
    output reg  [3:0]   active,
    output reg  [3:0]   dropped,
    output reg  [3:0]   ready,

    input  wire [3:0]   cb_ready,
    input  wire [3:0]   cb_busy,
    input  wire [7:0]   cb_count,
    input  wire [127:0] cb_rd_data,
    output reg  [3:0]   cb_start,
    output reg  [7:0]   cb_code,
    output reg          cb_ref,
    output reg  [3:0]   cb_clear,
    output reg  [3:0]   cb_free,
    output reg  [3:0]   cb_rd,
    output reg  [7:0]   cb_rd_addr,

    output reg          word_valid,
    output reg          word_cancel,
    output reg  [1:0]   word_kind,
    output reg  [1:0]   word_channel,
    output reg  [7:0]   word_code,
    output reg  [7:0]   word_index,
    output reg          word_last,
    output reg  [31:0]  word_data,

    input  wire         eye_done,
    input  wire         ddj_done,
    input  wire [8:0]   free_words,
    output reg          reserve,
    output reg  [2:0]   reserve_size,
    output reg          end_push,
    output reg  [31:0]  end_data
);

    // Record kinds on the word stream
    localparam [1:0] KIND_EYE   = 2'd0;
    localparam [1:0] KIND_LOW   = 2'd1;
    localparam [1:0] KIND_HIGH  = 2'd2;

    // Bus timing of the channel, counted in cclk cycles at the top's flops
    localparam START_GUARD   = 8;
    localparam CLEAR_GUARD   = 8;
    localparam CLEAR_TIMEOUT = 255;
    localparam FREE_DELAY    = 6;
    localparam FREE_GUARD    = 8;

    localparam [2:0] C_IDLE     = 3'd0;
    localparam [2:0] C_CLEAR    = 3'd1;
    localparam [2:0] C_SETTLE   = 3'd2;
    localparam [2:0] C_ISSUE    = 3'd3;
    localparam [2:0] C_RUN      = 3'd4;
    localparam [2:0] C_FINISHED = 3'd5;

    localparam [2:0] R_IDLE       = 3'd0;
    localparam [2:0] R_HOLD       = 3'd1;
    localparam [2:0] R_WAIT       = 3'd2;
    localparam [2:0] R_READ       = 3'd3;
    localparam [2:0] R_ABORT      = 3'd4;
    localparam [2:0] R_ABORT_WAIT = 3'd5;
    localparam [2:0] R_DRAIN      = 3'd6;

    reg  [3:0] busy;
    reg  [7:0] count;
    reg        abort_pending;

    reg  [8:0] command_count;
    reg  [8:0] reader_count;
    reg  [2:0] command_state;
    reg  [7:0] command_timer;
    reg  [7:0] command_code;
    reg        command_ref;

    reg  [2:0] reader_state;
    reg  [7:0] reader_timer;
    reg  [7:0] reader_code;
    reg        reader_ref;
    reg  [1:0] reader_channel;
    reg        reader_high;
    reg  [7:0] reader_addr;
    reg  [1:0] eye_inflight;
    reg  [1:0] ddj_inflight;
    reg  [4:0] free_timer;
    reg  [1:0] free_channel;

    reg        tag_cancel;
    reg  [1:0] tag_kind;
    reg  [1:0] tag_channel;
    reg  [7:0] tag_code;
    reg        tag_last;

    // Register the channel status at the top's edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 4'd0;
            busy  <= 4'd0;
            count <= 8'd0;
        end else begin
            ready <= cb_ready;
            busy  <= cb_busy;
            count <= cb_count;
        end
    end

    wire [3:0] running   = active & ~dropped;
    wire [3:0] unsettled = active & (~ready | busy);

    // Step the threshold code on each side
    wire [8:0] command_next = {1'b0, command_code} + {1'b0, code_step};
    wire [8:0] reader_next  = {1'b0, reader_code} + {1'b0, code_step};
    wire       no_eye       = (code_start > code_stop);
    wire       command_final = command_ref ? no_eye : (command_next > {1'b0, code_stop});
    wire       reader_final  = reader_ref ? no_eye : (reader_next > {1'b0, code_stop});

    // Watch for lost channels outside the clear phases and before the end word
    // A drop seen while draining would reach STATUS but not the end word, which is
    // already being formed, so the drain counts as quiet too.
    wire quiet   = (command_state == C_CLEAR) || (command_state == C_SETTLE)
                   || (reader_state == R_ABORT) || (reader_state == R_ABORT_WAIT)
                   || (reader_state == R_DRAIN);
    wire monitor = sweep_busy && !quiet;

    // Decide whether the head bank of the reader's channel can be read now
    reg  [1:0] head_count;

    always @(*) begin
        case (reader_channel)
            2'd0: head_count = count[1:0];
            2'd1: head_count = count[3:2];
            2'd2: head_count = count[5:4];
            default: head_count = count[7:6];
        endcase
    end

    wire free_pending = (free_timer != 5'd0);
    wire bank_ready   = (head_count != 2'd0) && !(free_pending && free_channel == reader_channel);
    wire channel_live = running[reader_channel];
    wire eye_room     = (eye_inflight < 2'd2) && (ddj_inflight == 2'd0) && (free_words >= 9'd5);
    wire ddj_room     = (ddj_inflight == 2'd0) && (free_words >= 9'd2);
    wire high_next    = reader_ref && !reader_high;
    wire can_start    = reader_ref ? (reader_high || ddj_room) : eye_room;
    wire [7:0] record_end = reader_ref ? 8'd255 : RECORD_WORDS[7:0] - 8'd1;
    wire       take_bank  = (reader_state == R_WAIT) && !abort_pending && channel_live && bank_ready && can_start;
    wire       eye_start  = take_bank && !reader_ref;
    wire       ddj_start  = take_bank && reader_ref && !reader_high;

    // Issue dwells for every running channel
    // The next dwell waits until every bank of the last one has been read, so that a channel that is
    // dropped loses the records of the dwell it was dropped in and of later dwells, and no earlier ones.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_state <= C_IDLE;
            command_count <= 9'd0;
            command_timer <= 8'd0;
            command_code  <= 8'd0;
            command_ref   <= 1'b0;
            cb_start      <= 4'd0;
            cb_code       <= 8'd0;
            cb_ref        <= 1'b0;
        end else begin
            cb_start <= 4'd0;
            if (command_timer != 8'hFF) begin
                command_timer <= command_timer + 8'd1;
            end

            case (command_state)
                C_IDLE: begin
                    if (sweep_start) begin
                        command_count <= 9'd0;
                        command_timer <= 8'd0;
                        command_code  <= code_ref;
                        command_ref   <= 1'b1;
                        command_state <= C_CLEAR;
                    end
                end

                C_CLEAR: begin
                    if (command_timer == CLEAR_GUARD) begin
                        command_state <= C_SETTLE;
                    end
                end

                C_SETTLE: begin
                    if (unsettled == 4'd0 || command_timer == CLEAR_TIMEOUT) begin
                        command_state <= C_ISSUE;
                    end
                end

                C_ISSUE: begin
                    command_count <= command_count + 9'd1;
                    cb_start      <= running;
                    cb_code       <= command_code;
                    cb_ref        <= command_ref;
                    command_timer <= 8'd0;
                    command_state <= C_RUN;
                end

                C_RUN: begin
                    if (command_timer >= START_GUARD && (running & busy) == 4'd0 && reader_count == command_count) begin
                        if (command_final) begin
                            command_state <= C_FINISHED;
                        end else begin
                            command_code  <= command_ref ? code_start : command_next[7:0];
                            command_ref   <= 1'b0;
                            command_state <= C_ISSUE;
                        end
                    end
                end

                default: begin
                    if (!sweep_busy) begin
                        command_state <= C_IDLE;
                    end
                end
            endcase

            if (abort_pending && command_state != C_IDLE) begin
                command_state <= C_FINISHED;
            end
            if (!sweep_busy && !sweep_start) begin
                command_state <= C_IDLE;
            end
        end
    end

    // Read banks in dwell order and channel order, and close the sweep
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reader_state   <= R_IDLE;
            reader_count   <= 9'd0;
            reader_timer   <= 8'd0;
            reader_code    <= 8'd0;
            reader_ref     <= 1'b0;
            reader_channel <= 2'd0;
            reader_high    <= 1'b0;
            reader_addr    <= 8'd0;
            eye_inflight   <= 2'd0;
            ddj_inflight   <= 2'd0;
            free_timer     <= 5'd0;
            free_channel   <= 2'd0;
            sweep_busy     <= 1'b0;
            sweep_done     <= 1'b0;
            sweep_aborted  <= 1'b0;
            abort_pending  <= 1'b0;
            active         <= 4'd0;
            dropped        <= 4'd0;
            cb_clear       <= 4'd0;
            cb_free        <= 4'd0;
            cb_rd          <= 4'd0;
            cb_rd_addr     <= 8'd0;
            reserve        <= 1'b0;
            reserve_size   <= 3'd0;
            end_push       <= 1'b0;
            end_data       <= 32'd0;
            tag_cancel     <= 1'b0;
            tag_kind       <= 2'd0;
            tag_channel    <= 2'd0;
            tag_code       <= 8'd0;
            tag_last       <= 1'b0;
        end else begin
            cb_clear <= 4'd0;
            cb_free  <= 4'd0;
            cb_rd    <= 4'd0;
            reserve  <= 1'b0;
            end_push <= 1'b0;
            if (reader_timer != 8'hFF) begin
                reader_timer <= reader_timer + 8'd1;
            end

            // Give a bank back once its last read has left the channel
            if (free_pending) begin
                free_timer <= free_timer - 5'd1;
            end
            if (free_timer == FREE_GUARD + 1) begin
                cb_free[free_channel] <= 1'b1;
            end

            tag_cancel   <= 1'b0;
            eye_inflight <= eye_inflight + {1'b0, eye_start} - {1'b0, eye_done};
            ddj_inflight <= ddj_inflight + {1'b0, ddj_start} - {1'b0, ddj_done};

            if (sweep_abort && sweep_busy) begin
                abort_pending <= 1'b1;
            end
            if (monitor) begin
                dropped <= dropped | (active & ~ready);
            end

            case (reader_state)
                R_IDLE: begin
                    if (sweep_start) begin
                        sweep_busy     <= 1'b1;
                        sweep_done     <= 1'b0;
                        sweep_aborted  <= 1'b0;
                        abort_pending  <= 1'b0;
                        active         <= enable_mask & ready;
                        dropped        <= 4'd0;
                        cb_clear       <= enable_mask & ready;
                        reader_code    <= code_ref;
                        reader_ref     <= 1'b1;
                        reader_high    <= 1'b0;
                        reader_channel <= 2'd0;
                        reader_count   <= 9'd0;
                        reader_state   <= R_HOLD;
                    end
                end

                R_HOLD: begin
                    if (abort_pending) begin
                        reader_state <= R_ABORT;
                    end else if (command_state == C_SETTLE && (unsettled == 4'd0 || command_timer == CLEAR_TIMEOUT)) begin
                        dropped      <= dropped | unsettled;
                        reader_state <= R_WAIT;
                    end
                end

                R_WAIT: begin
                    if (abort_pending) begin
                        reader_state <= R_ABORT;
                    end else if (!channel_live) begin
                        if (reader_high) begin
                            tag_cancel <= 1'b1;
                        end
                        reader_high <= 1'b0;
                        if (reader_channel == 2'd3) begin
                            reader_count <= reader_count + 9'd1;
                            if (reader_final) begin
                                reader_state <= R_DRAIN;
                            end else begin
                                reader_code <= reader_ref ? code_start : reader_next[7:0];
                                reader_ref  <= 1'b0;
                            end
                        end
                        reader_channel <= reader_channel + 2'd1;
                    end else if (take_bank) begin
                        reader_addr  <= 8'd0;
                        reader_state <= R_READ;
                        if (!reader_high) begin
                            reserve      <= 1'b1;
                            reserve_size <= reader_ref ? 3'd2 : 3'd5;
                        end
                    end
                end

                R_READ: begin
                    cb_rd[reader_channel] <= 1'b1;
                    cb_rd_addr            <= reader_addr;
                    tag_kind              <= reader_ref ? (reader_high ? KIND_HIGH : KIND_LOW) : KIND_EYE;
                    tag_channel           <= reader_channel;
                    tag_code              <= reader_code;
                    tag_last              <= (reader_addr == record_end);
                    reader_addr           <= reader_addr + 8'd1;
                    if (reader_addr == record_end) begin
                        free_timer   <= FREE_DELAY + FREE_GUARD + 1;
                        free_channel <= reader_channel;
                        reader_state <= R_WAIT;
                        if (high_next) begin
                            reader_high <= 1'b1;
                        end else begin
                            reader_high <= 1'b0;
                            if (reader_channel == 2'd3) begin
                                reader_count <= reader_count + 9'd1;
                                if (reader_final) begin
                                    reader_state <= R_DRAIN;
                                end else begin
                                    reader_code <= reader_ref ? code_start : reader_next[7:0];
                                    reader_ref  <= 1'b0;
                                end
                            end
                            reader_channel <= reader_channel + 2'd1;
                        end
                    end
                end

                // Empty every running ring before reporting the abort
                R_ABORT: begin
                    if (!free_pending) begin
                        if (reader_high) begin
                            tag_cancel <= 1'b1;
                            reader_high        <= 1'b0;
                        end
                        cb_clear      <= running;
                        sweep_aborted <= 1'b1;
                        reader_timer  <= 8'd0;
                        reader_state  <= R_ABORT_WAIT;
                    end
                end

                R_ABORT_WAIT: begin
                    if (reader_timer >= CLEAR_GUARD && ((running & (~ready | busy)) == 4'd0 || reader_timer == CLEAR_TIMEOUT)) begin
                        reader_state <= R_DRAIN;
                    end
                end

                default: begin
                    if (eye_inflight == 2'd0 && ddj_inflight == 2'd0 && !free_pending && free_words != 9'd0) begin
                        end_push      <= 1'b1;
                        end_data      <= {4'hF, 16'd0, active, dropped, 2'b00, sweep_aborted, !sweep_aborted};
                        reserve       <= 1'b1;
                        reserve_size  <= 3'd1;
                        sweep_busy    <= 1'b0;
                        sweep_done    <= !sweep_aborted;
                        abort_pending <= 1'b0;
                        reader_state  <= R_IDLE;
                    end
                end
            endcase
        end
    end

    // Carry each read's tag alongside the channel's fixed read latency
    localparam LATENCY = 4;

    reg        pipe_valid   [0:LATENCY-1];
    reg        pipe_cancel  [0:LATENCY-1];
    reg  [1:0] pipe_kind    [0:LATENCY-1];
    reg  [1:0] pipe_channel [0:LATENCY-1];
    reg  [7:0] pipe_code    [0:LATENCY-1];
    reg  [7:0] pipe_index   [0:LATENCY-1];
    reg        pipe_last    [0:LATENCY-1];

    integer stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 0; stage < LATENCY; stage = stage + 1) begin
                pipe_valid[stage]  <= 1'b0;
                pipe_cancel[stage] <= 1'b0;
            end
        end else begin
            pipe_valid[0]  <= |cb_rd;
            pipe_cancel[0] <= tag_cancel;
            for (stage = 1; stage < LATENCY; stage = stage + 1) begin
                pipe_valid[stage]  <= pipe_valid[stage - 1];
                pipe_cancel[stage] <= pipe_cancel[stage - 1];
            end
        end
    end

    always @(posedge clk) begin
        pipe_kind[0]    <= tag_kind;
        pipe_channel[0] <= tag_channel;
        pipe_code[0]    <= tag_code;
        pipe_index[0]   <= cb_rd_addr;
        pipe_last[0]    <= tag_last;
        for (stage = 1; stage < LATENCY; stage = stage + 1) begin
            pipe_kind[stage]    <= pipe_kind[stage - 1];
            pipe_channel[stage] <= pipe_channel[stage - 1];
            pipe_code[stage]    <= pipe_code[stage - 1];
            pipe_index[stage]   <= pipe_index[stage - 1];
            pipe_last[stage]    <= pipe_last[stage - 1];
        end
    end

    // Take the word from the channel that was read
    reg [31:0] channel_word;

    always @(*) begin
        case (pipe_channel[LATENCY-1])
            2'd0: channel_word = cb_rd_data[31:0];
            2'd1: channel_word = cb_rd_data[63:32];
            2'd2: channel_word = cb_rd_data[95:64];
            default: channel_word = cb_rd_data[127:96];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid  <= 1'b0;
            word_cancel <= 1'b0;
        end else begin
            word_valid  <= pipe_valid[LATENCY-1];
            word_cancel <= pipe_cancel[LATENCY-1];
        end
    end

    always @(posedge clk) begin
        word_kind    <= pipe_kind[LATENCY-1];
        word_channel <= pipe_channel[LATENCY-1];
        word_code    <= pipe_code[LATENCY-1];
        word_index   <= pipe_index[LATENCY-1];
        word_last    <= pipe_last[LATENCY-1];
        word_data    <= channel_word;
    end

endmodule

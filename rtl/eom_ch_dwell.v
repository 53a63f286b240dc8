// Dwell sequencer and bank writer

module eom_ch_dwell #(
    parameter K = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    // Commands from the link
    input  wire        start_command,
    input  wire        clear_command,
    input  wire [7:0]  start_code,
    input  wire        start_reference,
    input  wire [15:0] settle_length,
    input  wire [27:0] dwell_length,

    // Word at the pattern stage, with the lock state before it
    input  wire        valid,
    input  wire        plock,
    input  wire        plocked,

    // Counting decisions, registered with the checked word
    output reg         count_enable,
    output reg         slot,
    output reg  [2:0]  slot_ui,

    // Counter array
    output wire        counter_shift,
    output wire        flushing,
    input  wire [31:0] counter_head,
    input  wire        counter_overflow,

    // Correlator copy
    output wire        copy_start,
    output wire        copy_half,
    input  wire        copy_valid,
    input  wire [31:0] copy_data,

    // Bank ring, write side
    input  wire [2:0]  free_seen,
    output reg  [2:0]  full_toggle,
    output reg  [1:0]  write_bank,
    output reg  [2:0]  bank_write,
    output reg  [7:0]  bank_addr,
    output reg  [31:0] bank_data,
    output reg  [3:0]  record_flags,
    output reg  [1:0]  reference_flags,

    // Front end
    output reg  [7:0]  threshold
);

    localparam [2:0] IDLE      = 3'd0;
    localparam [2:0] RUN       = 3'd1;
    localparam [2:0] DRAIN     = 3'd2;
    localparam [2:0] DUMP_WAIT = 3'd3;
    localparam [2:0] DUMP      = 3'd4;
    localparam [2:0] COPY_WAIT = 3'd5;
    localparam [2:0] COPY      = 3'd6;
    localparam [2:0] FLUSH     = 3'd7;

    localparam [7:0] RECORD_LAST = 17 * K;
    localparam [3:0] CLASSES = K;

    reg  [2:0]  state;
    reg  [7:0]  code;
    reg         reference;
    reg  [15:0] settle_left;
    reg  [27:0] dwell_left;
    reg  [15:0] idle_words;
    reg  [3:0]  drain_count;
    reg  [7:0]  word_count;
    reg         half;
    reg         counting_seen;
    reg         missed;
    reg         any_enabled;
    reg         timed_out;
    reg         saturated;
    reg  [15:0] lfsr;
    reg  [1:0]  gap;

    // Decide the word
    wire counting;
    wire enabled;
    wire last_word;
    wire timeout;
    wire bank_free;
    wire [2:0] bank_select;

    assign bank_select = {write_bank == 2'd2, write_bank == 2'd1, write_bank == 2'd0};

    assign counting = (state == RUN) & valid & (settle_left == 16'd0) & (dwell_left != 28'd0);
    assign enabled = counting & plock & plocked;
    assign last_word = ((settle_left == 16'd0) & (dwell_left <= 28'd1)) | ((settle_left == 16'd1) & (dwell_left == 28'd0));
    assign timeout = (state == RUN) & !valid & (idle_words == 16'hFFFF);
    assign bank_free = (write_bank == 2'd0) ? (full_toggle[0] == free_seen[0]) : ((write_bank == 2'd1) ? (full_toggle[1] == free_seen[1]) : (full_toggle[2] == free_seen[2]));

    // Step the slot LFSR four times
    function [15:0] lfsr_four;
        input [15:0] value;
        integer step;
        begin
            lfsr_four = value;
            for (step = 0; step < 4; step = step + 1) begin
                lfsr_four = {lfsr_four[14:0], lfsr_four[15] ^ lfsr_four[13] ^ lfsr_four[12] ^ lfsr_four[10]};
            end
        end
    endfunction

    wire [15:0] lfsr_next;

    assign lfsr_next = lfsr_four(lfsr);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_enable <= 1'b0;
            slot <= 1'b0;
            slot_ui <= 3'd0;
        end else begin
            count_enable <= enabled & !reference;
            slot <= enabled & reference & (gap == 2'd0);
            slot_ui <= lfsr_next[2:0];
        end
    end

    // Control the counters and the correlator copy
    assign counter_shift = ((state == DUMP) & (word_count != 8'd0)) | (state == FLUSH);
    assign flushing = (state == FLUSH);
    assign copy_start = (state == COPY_WAIT) & bank_free;
    assign copy_half = half;

    // Run the dwell
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= FLUSH;
            code <= 8'h80;
            reference <= 1'b0;
            settle_left <= 16'd0;
            dwell_left <= 28'd0;
            idle_words <= 16'd0;
            drain_count <= 4'd0;
            word_count <= 8'd0;
            half <= 1'b0;
            counting_seen <= 1'b0;
            missed <= 1'b0;
            any_enabled <= 1'b0;
            timed_out <= 1'b0;
            saturated <= 1'b0;
            lfsr <= 16'hACE1;
            gap <= 2'd0;
            threshold <= 8'h80;
            full_toggle <= 3'b000;
            write_bank <= 2'd0;
            record_flags <= 4'd0;
            reference_flags <= 2'd0;
        end else if (clear_command) begin
            state <= FLUSH;
            word_count <= 8'd0;
        end else if (start_command) begin
            state <= RUN;
            code <= start_code;
            reference <= start_reference;
            threshold <= start_code;
            settle_left <= settle_length;
            dwell_left <= dwell_length;
            idle_words <= 16'd0;
            counting_seen <= 1'b0;
            missed <= 1'b0;
            any_enabled <= 1'b0;
            timed_out <= 1'b0;
            saturated <= 1'b0;
            lfsr <= 16'hACE1;
            gap <= 2'd0;
        end else begin
            if (counter_overflow) begin
                saturated <= 1'b1;
            end
            case (state)
                RUN: begin
                    if (valid) begin
                        idle_words <= 16'd0;
                        if (settle_left != 16'd0) begin
                            settle_left <= settle_left - 16'd1;
                        end else if (dwell_left != 28'd0) begin
                            dwell_left <= dwell_left - 28'd1;
                        end
                        if (counting) begin
                            counting_seen <= 1'b1;
                        end
                        if (counting & !enabled) begin
                            missed <= 1'b1;
                        end
                        if (enabled) begin
                            any_enabled <= 1'b1;
                        end
                        if (enabled & reference) begin
                            if (gap == 2'd0) begin
                                lfsr <= lfsr_next;
                                gap <= {1'b0, lfsr_next[3]} + 2'd1;
                            end else begin
                                gap <= gap - 2'd1;
                            end
                        end
                        if (last_word) begin
                            state <= DRAIN;
                            drain_count <= 4'd0;
                        end
                    end else if (timeout) begin
                        timed_out <= 1'b1;
                        state <= DRAIN;
                        drain_count <= 4'd0;
                    end else begin
                        idle_words <= idle_words + 16'd1;
                    end
                end
                DRAIN: begin
                    drain_count <= drain_count + 4'd1;
                    if (drain_count == 4'd7) begin
                        state <= reference ? COPY_WAIT : DUMP_WAIT;
                        half <= 1'b0;
                    end
                    if ((drain_count == 4'd7) & reference) begin
                        reference_flags <= {counting_seen & !missed & !timed_out, timed_out};
                    end
                end
                DUMP_WAIT: begin
                    word_count <= 8'd0;
                    if (bank_free) begin
                        state <= DUMP;
                    end
                end
                DUMP: begin
                    word_count <= word_count + 8'd1;
                    if (word_count == RECORD_LAST) begin
                        state <= IDLE;
                        full_toggle <= full_toggle ^ bank_select;
                        write_bank <= (write_bank == 2'd2) ? 2'd0 : write_bank + 2'd1;
                        record_flags <= {counting_seen & !missed & !timed_out, any_enabled, timed_out, saturated};
                    end
                end
                COPY_WAIT: begin
                    word_count <= 8'd0;
                    if (bank_free) begin
                        state <= COPY;
                    end
                end
                COPY: begin
                    if (copy_valid) begin
                        word_count <= word_count + 8'd1;
                        if (word_count == 8'd255) begin
                            full_toggle <= full_toggle ^ bank_select;
                            write_bank <= (write_bank == 2'd2) ? 2'd0 : write_bank + 2'd1;
                            half <= 1'b1;
                            state <= half ? IDLE : COPY_WAIT;
                        end
                    end
                end
                FLUSH: begin
                    word_count <= word_count + 8'd1;
                    if (word_count == RECORD_LAST) begin
                        state <= IDLE;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Write the record or the copy into the bank
    wire [31:0] header;

    assign header = {counting_seen & !missed & !timed_out, any_enabled, timed_out, saturated, 4'd0, code, 12'd0, CLASSES};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write <= 3'b000;
        end else if ((state == DUMP) | ((state == COPY) & copy_valid)) begin
            bank_write <= bank_select;
        end else begin
            bank_write <= 3'b000;
        end
    end

    always @(posedge clk) begin
        bank_addr <= word_count;
        if (state == COPY) begin
            bank_data <= copy_data;
        end else if (word_count == 8'd0) begin
            bank_data <= header;
        end else begin
            bank_data <= counter_head;
        end
    end

endmodule

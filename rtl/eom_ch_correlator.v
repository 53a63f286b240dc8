// Jitter correlator

module eom_ch_correlator (
    input  wire        clk,
    input  wire        rst_n,

    // Edges from the class split
    input  wire        take,
    input  wire [7:0]  take_history,
    input  wire [4:0]  take_position,

    // Clear and copy
    input  wire        clear_command,
    input  wire        copy_start,
    input  wire        copy_half,
    output reg         copy_valid,
    output reg  [31:0] copy_data,
    output wire        clean,

    // Both memories share address and schedule
    output wire        ram_enable,
    output wire        ram_write,
    output wire [7:0]  ram_addr,
    output wire [31:0] count_wdata,
    output wire [31:0] sum_wdata,
    input  wire [31:0] count_rdata,
    input  wire [31:0] sum_rdata
);

    // Clear every address after reset and on a ring clear
    reg       sweeping;
    reg [7:0] sweep_addr;

    assign clean = !sweeping;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweeping <= 1'b1;
            sweep_addr <= 8'd0;
        end else if (clear_command) begin
            sweeping <= 1'b1;
            sweep_addr <= 8'd0;
        end else if (sweeping) begin
            sweep_addr <= sweep_addr + 8'd1;
            if (sweep_addr == 8'd255) begin
                sweeping <= 1'b0;
            end
        end
    end

    // Copy one half, reading on even cycles and clearing on odd ones
    reg       copying;
    reg       copy_phase;
    reg [7:0] copy_addr;
    reg [1:0] copy_arrive;
    reg       copy_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copying <= 1'b0;
            copy_phase <= 1'b0;
            copy_addr <= 8'd0;
            copy_arrive <= 2'b00;
            copy_last <= 1'b0;
        end else if (clear_command) begin
            copying <= 1'b0;
            copy_arrive <= 2'b00;
            copy_last <= 1'b0;
        end else begin
            copy_arrive <= {copy_arrive[0], copying & !copy_phase};
            copy_last <= copy_arrive[1];
            if (copy_start) begin
                copying <= 1'b1;
                copy_phase <= 1'b0;
                copy_addr <= {copy_half, 7'd0};
            end else if (copying) begin
                copy_phase <= !copy_phase;
                if (copy_phase) begin
                    copy_addr <= copy_addr + 8'd1;
                    if (copy_addr[6:0] == 7'd127) begin
                        copying <= 1'b0;
                    end
                end
            end
        end
    end

    // Send the count, then the sum held from the same read
    reg [31:0] sum_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_valid <= 1'b0;
        end else begin
            copy_valid <= copy_arrive[1] | copy_last;
        end
    end

    always @(posedge clk) begin
        if (copy_arrive[1]) begin
            sum_hold <= sum_rdata;
            copy_data <= count_rdata;
        end else begin
            copy_data <= sum_hold;
        end
    end

    // Queue one take for the next read slot. Reads take even cycles and
    // writes, three cycles later, odd ones, so the two never meet.
    reg        slot;
    reg        queued;
    reg [7:0]  queued_addr;
    reg [4:0]  queued_position;
    reg        read_valid;
    reg [7:0]  read_addr;
    reg [4:0]  read_position;
    reg        modify_valid;
    reg [7:0]  modify_addr;
    reg [4:0]  modify_position;
    reg        bypass;
    reg        bypass_live;
    reg        write_valid;
    reg [7:0]  write_addr;
    reg [31:0] count_next;
    reg [31:0] sum_next;
    wire       accept;
    wire       issue;

    assign accept = take & !sweeping;
    assign issue = queued & !slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 1'b0;
            queued <= 1'b0;
            read_valid <= 1'b0;
            modify_valid <= 1'b0;
            write_valid <= 1'b0;
        end else if (clear_command) begin
            slot <= !slot;
            queued <= 1'b0;
            read_valid <= 1'b0;
            modify_valid <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            slot <= !slot;
            queued <= accept | (queued & !issue);
            read_valid <= issue;
            modify_valid <= read_valid;
            write_valid <= modify_valid;
        end
    end

    // Bypass the memory when the previous take had the same history,
    // because its write can still be behind this read.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bypass_live <= 1'b0;
        end else if (sweeping | copying) begin
            bypass_live <= 1'b0;
        end else if (modify_valid) begin
            bypass_live <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            queued_addr <= take_history;
            queued_position <= take_position;
        end
        read_addr <= queued_addr;
        read_position <= queued_position;
        modify_addr <= read_addr;
        modify_position <= read_position;
        bypass <= bypass_live & (read_addr == write_addr);
        if (modify_valid) begin
            write_addr <= modify_addr;
        end
    end

    // Add with saturation
    wire [31:0] count_base;
    wire [31:0] sum_base;
    wire [32:0] count_sum;
    wire [32:0] sum_sum;
    wire        sum_over;

    assign count_base = bypass ? count_next : count_rdata;
    assign sum_base = bypass ? sum_next : sum_rdata;
    assign count_sum = {1'b0, count_base} + 33'd1;
    assign sum_sum = {sum_base[31], sum_base} + {{28{modify_position[4]}}, modify_position};
    assign sum_over = (sum_sum[32] != sum_sum[31]);

    always @(posedge clk) begin
        if (modify_valid) begin
            count_next <= count_sum[32] ? 32'hFFFF_FFFF : count_sum[31:0];
            if (sum_over) begin
                sum_next <= sum_sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
            end else begin
                sum_next <= sum_sum[31:0];
            end
        end
    end

    // Drive the memories
    assign ram_enable = sweeping | copying | write_valid | issue;
    assign ram_write = sweeping | (copying & copy_phase) | (!copying & write_valid);
    assign ram_addr = sweeping ? sweep_addr : (copying ? copy_addr : (write_valid ? write_addr : queued_addr));
    assign count_wdata = (sweeping | copying) ? 32'd0 : count_next;
    assign sum_wdata = (sweeping | copying) ? 32'd0 : sum_next;

endmodule

// Result staging buffer

module eom_top_stage (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        push,
    input  wire [31:0] push_data,
    input  wire        reserve,
    input  wire [2:0]  reserve_size,
    input  wire [2:0]  release_size,
    output wire [8:0]  free_words,

    output wire        res_valid,
    input  wire        res_ready,
    output wire [31:0] res_data
);

    localparam DEPTH = 4;

    reg  [7:0]  write_ptr;
    reg  [7:0]  read_ptr;
    reg  [8:0]  ram_count;
    reg  [8:0]  committed;
    reg         read_issued;
    reg         read_landed;
    reg  [2:0]  out_count;
    reg         out_valid;
    reg  [31:0] out_data [0:DEPTH-1];
    wire [31:0] ram_rdata;

    // Send a word past the SRAM while nothing older is stored there
    wire bypass     = push && (ram_count == 9'd0) && !read_issued && !read_landed && (out_count < DEPTH);
    wire ram_write  = push && !bypass;
    wire [3:0] queued = {1'b0, out_count} + {3'd0, read_issued} + {3'd0, read_landed};
    wire ram_read   = !ram_write && (ram_count != 9'd0) && (queued < DEPTH);
    wire pop        = out_valid && res_ready;
    wire load       = bypass || read_landed;
    wire [31:0] load_data = read_landed ? ram_rdata : push_data;
    wire [2:0]  count_after_pop = out_count - {2'd0, pop};

    eom_ram_sp256x32 u_stage_ram (
        .clk    (clk),
        .enable (ram_write || ram_read),
        .write  (ram_write),
        .addr   (ram_write ? write_ptr : read_ptr),
        .wdata  (push_data),
        .rdata  (ram_rdata)
    );

    // Track the SRAM queue and the space promised to packets
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr   <= 8'd0;
            read_ptr    <= 8'd0;
            ram_count   <= 9'd0;
            committed   <= 9'd0;
            read_issued <= 1'b0;
            read_landed <= 1'b0;
        end else begin
            read_issued <= ram_read;
            read_landed <= read_issued;
            if (ram_write) begin
                write_ptr <= write_ptr + 8'd1;
            end
            if (ram_read) begin
                read_ptr <= read_ptr + 8'd1;
            end
            ram_count <= ram_count + {8'd0, ram_write} - {8'd0, ram_read};
            committed <= committed + (reserve ? {6'd0, reserve_size} : 9'd0) - {8'd0, pop} - {6'd0, release_size};
        end
    end

    assign free_words = 9'd256 - committed;

    // Shift the output queue toward the port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_count <= 3'd0;
            out_valid <= 1'b0;
        end else begin
            out_count <= count_after_pop + {2'd0, load};
            out_valid <= (count_after_pop != 3'd0) || load;
        end
    end

    genvar entry;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_out
            wire [31:0] next_data;

            if (entry == DEPTH - 1) begin : g_last
                assign next_data = out_data[entry];
            end else begin : g_inner
                assign next_data = pop ? out_data[entry + 1] : out_data[entry];
            end

            always @(posedge clk) begin
                if (load && count_after_pop == entry) begin
                    out_data[entry] <= load_data;
                end else begin
                    out_data[entry] <= next_data;
                end
            end
        end
    endgenerate

    assign res_valid = out_valid;
    assign res_data  = out_data[0];

endmodule

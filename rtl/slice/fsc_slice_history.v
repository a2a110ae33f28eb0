// History memory of one slice with its bypass register and read return.
module fsc_slice_history (
    input  wire         clk,
    input  wire         reset_n,        // registered, active low
    input  wire         run,            // enabled and out of reset
    input  wire         scan_en,
    input  wire         write,
    input  wire [7:0]   write_addr,
    input  wire [383:0] write_data,
    input  wire         read,
    input  wire [7:0]   read_addr,
    output reg  [383:0] rd_data,
    output reg          rd_lost_valid,
    output reg  [7:0]   rd_lost_addr
);

    // BYPASS DECISION
    reg         bypass_valid;
    reg [7:0]   bypass_addr;
    reg [383:0] bypass_data;

    wire bypass_hit   = bypass_valid & (bypass_addr == read_addr);
    wire bypass_same  = bypass_valid & (bypass_addr == write_addr);
    wire memory_read  = read & ~bypass_hit;
    wire drop         = write & memory_read;
    wire lost         = drop & bypass_valid & ~bypass_same;

    // MEMORIES
    wire         memory_enable = write | memory_read;
    wire         memory_write  = write & ~memory_read;
    wire [7:0]   memory_addr   = memory_read ? read_addr : write_addr;
    wire [383:0] memory_data;

    genvar bank;
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : g_bank
            fsc_hist_ram u_ram (
                .clk   (clk),
                .ce    (memory_enable),
                .we    (memory_write),
                .addr  (memory_addr),
                .wdata (write_data[128*bank +: 128]),
                .rdata (memory_data[128*bank +: 128])
            );
        end
    endgenerate

    // BYPASS REGISTER
    always @(posedge clk) begin
        if (!run)
            bypass_valid <= 1'b0;
        else if (drop)
            bypass_valid <= 1'b1;
        else if (write & bypass_same)
            bypass_valid <= 1'b0;
    end

    wire bypass_clk;

    fsc_clock_gate u_bypass_gate (
        .clk         (clk),
        .enable      (drop | ~reset_n),
        .test_enable (scan_en),
        .gclk        (bypass_clk)
    );

    always @(posedge bypass_clk) begin
        bypass_addr <= write_addr;
        bypass_data <= write_data;
    end

    // READ EDGE
    reg       from_memory;
    reg       from_bypass;
    reg       lost_seen;
    reg [7:0] lost_addr;
    reg       return_full;

    always @(posedge clk) begin
        if (!reset_n) begin
            from_memory <= 1'b0;
            from_bypass <= 1'b0;
            lost_seen   <= 1'b0;
            return_full <= 1'b0;
        end else begin
            from_memory <= memory_read;
            from_bypass <= read & bypass_hit;
            lost_seen   <= lost;
            return_full <= from_memory | from_bypass;
        end
    end

    always @(posedge clk) begin
        lost_addr <= bypass_addr;
    end

    // RETURN REGISTER
    // It is clocked only around a read, and loads zeros in the cycle after one.
    wire return_clk;

    fsc_clock_gate u_return_gate (
        .clk         (clk),
        .enable      (from_memory | from_bypass | return_full | ~reset_n),
        .test_enable (scan_en),
        .gclk        (return_clk)
    );

    wire select_memory = from_memory & reset_n;
    wire select_bypass = from_bypass & reset_n;
    wire select_lost   = lost_seen & reset_n;

    always @(posedge return_clk) begin
        rd_data       <= ({384{select_memory}} & memory_data) | ({384{select_bypass}} & bypass_data);
        rd_lost_valid <= select_lost;
        rd_lost_addr  <= {8{select_lost}} & lost_addr;
    end

endmodule

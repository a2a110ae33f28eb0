// History memory of one slice with its bypass entries and read return.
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

    // A read that misses the entries takes the SRAM cycle, and the word
    // written in that cycle goes into the next entry in turn. The word it
    // replaces was dropped three reads of this slice before, and no window
    // can need it any more (specification, section Memories and the history
    // read), but it is still reported as lost.
    localparam ENTRIES = 3;

    // BYPASS DECISION
    reg  [ENTRIES-1:0] entry_valid;
    reg  [7:0]         entry_addr [0:ENTRIES-1];
    reg  [383:0]       entry_data [0:ENTRIES-1];
    reg  [ENTRIES-1:0] next_entry;      // one-hot, the oldest when all are full

    wire [ENTRIES-1:0] hit_entry;
    wire [ENTRIES-1:0] same_entry;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_match
            assign hit_entry[entry]  = entry_valid[entry] & (entry_addr[entry] == read_addr);
            assign same_entry[entry] = entry_valid[entry] & (entry_addr[entry] == write_addr);
        end
    endgenerate

    wire bypass_hit  = |hit_entry;
    wire memory_read = read & ~bypass_hit;
    wire drop        = write & memory_read;
    wire lost        = drop & |(next_entry & entry_valid & ~same_entry);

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

    // BYPASS ENTRIES
    // A write of an entry's address supersedes it, whether the word goes to
    // the SRAM or into the next entry.
    always @(posedge clk) begin
        if (!run) begin
            entry_valid <= {ENTRIES{1'b0}};
            next_entry  <= {{ENTRIES-1{1'b0}}, 1'b1};
        end else begin
            entry_valid <= (entry_valid & ~({ENTRIES{write}} & same_entry)) | ({ENTRIES{drop}} & next_entry);
            if (drop)
                next_entry <= {next_entry[ENTRIES-2:0], next_entry[ENTRIES-1]};
        end
    end

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            wire entry_clk;

            fsc_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      ((drop & next_entry[entry]) | ~reset_n),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_addr[entry] <= write_addr;
                entry_data[entry] <= write_data;
            end
        end
    endgenerate

    // READ EDGE
    reg               from_memory;
    reg               from_bypass;
    reg [ENTRIES-1:0] hit_q;
    reg               lost_seen;
    reg [7:0]         lost_addr;
    reg               return_full;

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

    integer k;
    reg [7:0] next_addr;

    always @(*) begin
        next_addr = 8'd0;
        for (k = 0; k < ENTRIES; k = k + 1)
            next_addr = next_addr | ({8{next_entry[k]}} & entry_addr[k]);
    end

    always @(posedge clk) begin
        hit_q     <= hit_entry;
        lost_addr <= next_addr;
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

    reg [383:0] hit_data;

    always @(*) begin
        hit_data = 384'd0;
        for (k = 0; k < ENTRIES; k = k + 1)
            hit_data = hit_data | ({384{hit_q[k]}} & entry_data[k]);
    end

    wire select_memory = from_memory & reset_n;
    wire select_bypass = from_bypass & reset_n;
    wire select_lost   = lost_seen & reset_n;

    always @(posedge return_clk) begin
        rd_data       <= ({384{select_memory}} & memory_data) | ({384{select_bypass}} & hit_data);
        rd_lost_valid <= select_lost;
        rd_lost_addr  <= {8{select_lost}} & lost_addr;
    end

endmodule

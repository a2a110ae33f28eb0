// Configuration and status registers of the core domain.
`include "fsc_defines.vh"

module fsc_config_regs #(
    parameter WRITE_W = (`FSC_CORR_TAPS > 16) ? `FSC_CORR_TAPS : 16
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,

    // ACCESS
    input  wire                      access_valid,
    input  wire                      access_write,
    input  wire [7:0]                access_addr,
    input  wire [WRITE_W-1:0]        access_wdata,
    output reg  [1:0]                access_status,
    output reg  [31:0]               read_data,

    // EVENTS
    input  wire                      frame_skipped,
    input  wire                      seed_sent,
    input  wire                      seed_held,

    // CONFIGURATION
    output reg                       enable,
    output reg                       hold_weak,
    output reg  [`FSC_FRAME_W-1:0]   frame_words,
    output reg  [`FSC_HOLDOFF_W-1:0] holdoff_words,
    output reg  [`FSC_METRIC_W-1:0]  threshold,
    output reg  [`FSC_CORR_TAPS-1:0] tmpl_xi,
    output reg  [`FSC_CORR_TAPS-1:0] tmpl_xq,
    output reg  [`FSC_CORR_TAPS-1:0] tmpl_yi,
    output reg  [`FSC_CORR_TAPS-1:0] tmpl_yq,
    output reg                       config_loaded
);

    localparam TAPS      = `FSC_CORR_TAPS;
    localparam FRAME_W   = `FSC_FRAME_W;
    localparam HOLDOFF_W = `FSC_HOLDOFF_W;
    localparam METRIC_W  = `FSC_METRIC_W;

    localparam [7:0] ADDR_CTRL          = 8'h00;
    localparam [7:0] ADDR_STATUS        = 8'h01;
    localparam [7:0] ADDR_FRAME_WORDS   = 8'h02;
    localparam [7:0] ADDR_HOLDOFF_WORDS = 8'h03;
    localparam [7:0] ADDR_THRESHOLD     = 8'h04;
    localparam [7:0] ADDR_SKIPPED       = 8'h05;
    localparam [7:0] ADDR_SEEDS         = 8'h06;
    localparam [7:0] ADDR_WEAK_HELD     = 8'h07;
    localparam [7:0] ADDR_TMPL_XI       = 8'h10;
    localparam [7:0] ADDR_TMPL_XQ       = 8'h11;
    localparam [7:0] ADDR_TMPL_YI       = 8'h12;
    localparam [7:0] ADDR_TMPL_YQ       = 8'h13;
    localparam [7:0] ADDR_REVISION      = 8'h1E;
    localparam [7:0] ADDR_ID            = 8'h1F;

    localparam [1:0] STATUS_DONE        = 2'h0;
    localparam [1:0] STATUS_IGNORED     = 2'h2;
    localparam [1:0] STATUS_NO_REGISTER = 2'h3;

    localparam [31:0]          ID_VALUE        = 32'h4653_4300 + TAPS;
    localparam [7:0]           REVISION_MAJOR  = 8'h01;
    localparam [7:0]           REVISION_MINOR  = 8'h08;
    localparam [FRAME_W-1:0]   FRAME_WORDS_MIN = 256;
    localparam [HOLDOFF_W-1:0] HOLDOFF_MIN     = 2;

    // DECODE
    reg  mapped;
    reg  protected_addr;
    wire write;
    wire ignored;
    wire config_write;

    always @(*) begin
        case (access_addr)
            ADDR_CTRL,
            ADDR_STATUS,
            ADDR_SKIPPED,
            ADDR_SEEDS,
            ADDR_WEAK_HELD,
            ADDR_REVISION,
            ADDR_ID: begin
                mapped         = 1'b1;
                protected_addr = 1'b0;
            end
            ADDR_FRAME_WORDS,
            ADDR_HOLDOFF_WORDS,
            ADDR_THRESHOLD,
            ADDR_TMPL_XI,
            ADDR_TMPL_XQ,
            ADDR_TMPL_YI,
            ADDR_TMPL_YQ: begin
                mapped         = 1'b1;
                protected_addr = 1'b1;
            end
            default: begin
                mapped         = 1'b0;
                protected_addr = 1'b0;
            end
        endcase
    end

    assign write        = access_valid & access_write;
    assign ignored      = write & protected_addr & enable;
    assign config_write = write & protected_addr & ~enable;

    always @(*) begin
        if (!mapped)
            access_status = STATUS_NO_REGISTER;
        else if (access_write & protected_addr & enable)
            access_status = STATUS_IGNORED;
        else
            access_status = STATUS_DONE;
    end

    // CONTROL AND STATUS
    reg write_ignored;
    reg weak_seen;

    always @(posedge clk) begin
        if (!rst_n)
            enable <= 1'b0;
        else if (write & (access_addr == ADDR_CTRL))
            enable <= access_wdata[0];
    end

    always @(posedge clk) begin
        if (!rst_n)
            hold_weak <= 1'b0;
        else if (write & (access_addr == ADDR_CTRL))
            hold_weak <= access_wdata[1];
    end

    always @(posedge clk) begin
        if (!rst_n)
            write_ignored <= 1'b0;
        else if (ignored)
            write_ignored <= 1'b1;
        else if (write & (access_addr == ADDR_STATUS) & access_wdata[1])
            write_ignored <= 1'b0;
    end

    // A held seed wins over a clear in the same cycle.
    always @(posedge clk) begin
        if (!rst_n)
            weak_seen <= 1'b0;
        else if (seed_held)
            weak_seen <= 1'b1;
        else if (write & (access_addr == ADDR_STATUS) & access_wdata[2])
            weak_seen <= 1'b0;
    end

    // The copies beside the slices and the peak load one cycle after a write.
    always @(posedge clk) begin
        if (!rst_n)
            config_loaded <= 1'b0;
        else
            config_loaded <= config_write;
    end

    // PROTECTED REGISTERS
    // Each register has its own gate, so a write needs no hold multiplexer.
    wire frame_words_clk;
    wire holdoff_words_clk;
    wire threshold_clk;
    wire tmpl_xi_clk;
    wire tmpl_xq_clk;
    wire tmpl_yi_clk;
    wire tmpl_yq_clk;

    fsc_clock_gate u_frame_words_gate (
        .clk         (clk),
        .enable      ((config_write & (access_addr == ADDR_FRAME_WORDS)) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (frame_words_clk)
    );

    fsc_clock_gate u_holdoff_words_gate (
        .clk         (clk),
        .enable      ((config_write & (access_addr == ADDR_HOLDOFF_WORDS)) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (holdoff_words_clk)
    );

    fsc_clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      ((config_write & (access_addr == ADDR_THRESHOLD)) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (threshold_clk)
    );

    fsc_clock_gate u_tmpl_xi_gate (
        .clk         (clk),
        .enable      ((config_write & (access_addr == ADDR_TMPL_XI)) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (tmpl_xi_clk)
    );

    fsc_clock_gate u_tmpl_xq_gate (
        .clk         (clk),
        .enable      ((config_write & (access_addr == ADDR_TMPL_XQ)) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (tmpl_xq_clk)
    );

    fsc_clock_gate u_tmpl_yi_gate (
        .clk         (clk),
        .enable      ((config_write & (access_addr == ADDR_TMPL_YI)) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (tmpl_yi_clk)
    );

    fsc_clock_gate u_tmpl_yq_gate (
        .clk         (clk),
        .enable      ((config_write & (access_addr == ADDR_TMPL_YQ)) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (tmpl_yq_clk)
    );

    // Values below the minimum are raised to it.
    wire [FRAME_W-1:0]   frame_words_value;
    wire [HOLDOFF_W-1:0] holdoff_words_value;

    assign frame_words_value   = (access_wdata[FRAME_W-1:0] < FRAME_WORDS_MIN) ? FRAME_WORDS_MIN : access_wdata[FRAME_W-1:0];
    assign holdoff_words_value = (access_wdata[HOLDOFF_W-1:0] < HOLDOFF_MIN) ? HOLDOFF_MIN : access_wdata[HOLDOFF_W-1:0];

    always @(posedge frame_words_clk) begin
        if (!rst_n)
            frame_words <= 1024;
        else
            frame_words <= frame_words_value;
    end

    always @(posedge holdoff_words_clk) begin
        if (!rst_n)
            holdoff_words <= 32;
        else
            holdoff_words <= holdoff_words_value;
    end

    always @(posedge threshold_clk) begin
        if (!rst_n)
            threshold <= 512;
        else
            threshold <= access_wdata[METRIC_W-1:0];
    end

    always @(posedge tmpl_xi_clk) begin
        if (!rst_n)
            tmpl_xi <= {TAPS{1'b0}};
        else
            tmpl_xi <= access_wdata[TAPS-1:0];
    end

    always @(posedge tmpl_xq_clk) begin
        if (!rst_n)
            tmpl_xq <= {TAPS{1'b0}};
        else
            tmpl_xq <= access_wdata[TAPS-1:0];
    end

    always @(posedge tmpl_yi_clk) begin
        if (!rst_n)
            tmpl_yi <= {TAPS{1'b0}};
        else
            tmpl_yi <= access_wdata[TAPS-1:0];
    end

    always @(posedge tmpl_yq_clk) begin
        if (!rst_n)
            tmpl_yq <= {TAPS{1'b0}};
        else
            tmpl_yq <= access_wdata[TAPS-1:0];
    end

    // COUNTERS
    // A clear and an event in the same cycle leave the count at one.
    reg  [15:0] skipped;
    reg  [15:0] seeds;
    wire        clear_skipped;
    wire        clear_seeds;

    assign clear_skipped = write & (access_addr == ADDR_SKIPPED);
    assign clear_seeds   = write & (access_addr == ADDR_SEEDS);

    always @(posedge clk) begin
        if (!rst_n)
            skipped <= 16'd0;
        else if (clear_skipped)
            skipped <= {15'd0, frame_skipped};
        else if (frame_skipped & (skipped != 16'hFFFF))
            skipped <= skipped + 1'b1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            seeds <= 16'd0;
        else if (clear_seeds)
            seeds <= {15'd0, seed_sent};
        else if (seed_sent & (seeds != 16'hFFFF))
            seeds <= seeds + 1'b1;
    end

    reg  [15:0] weak_held;
    wire        clear_weak_held;

    assign clear_weak_held = write & (access_addr == ADDR_WEAK_HELD);

    always @(posedge clk) begin
        if (!rst_n)
            weak_held <= 16'd0;
        else if (clear_weak_held)
            weak_held <= {15'd0, seed_held};
        else if (seed_held & (weak_held != 16'hFFFF))
            weak_held <= weak_held + 1'b1;
    end

    // REVISION
    wire [7:0] revision_minor;

    fsc_revision #(
        .MINOR (REVISION_MINOR)
    ) u_revision (
        .minor (revision_minor)
    );

    // READ
    always @(*) begin
        case (access_addr)
            ADDR_CTRL:          read_data = {30'd0, hold_weak, enable};
            ADDR_STATUS:        read_data = {29'd0, weak_seen, write_ignored, enable};
            ADDR_FRAME_WORDS:   read_data = {{(32-FRAME_W){1'b0}}, frame_words};
            ADDR_HOLDOFF_WORDS: read_data = {{(32-HOLDOFF_W){1'b0}}, holdoff_words};
            ADDR_THRESHOLD:     read_data = {{(32-METRIC_W){1'b0}}, threshold};
            ADDR_SKIPPED:       read_data = {16'd0, skipped};
            ADDR_SEEDS:         read_data = {16'd0, seeds};
            ADDR_WEAK_HELD:     read_data = {16'd0, weak_held};
            ADDR_TMPL_XI:       read_data = {{(32-TAPS){1'b0}}, tmpl_xi};
            ADDR_TMPL_XQ:       read_data = {{(32-TAPS){1'b0}}, tmpl_xq};
            ADDR_TMPL_YI:       read_data = {{(32-TAPS){1'b0}}, tmpl_yi};
            ADDR_TMPL_YQ:       read_data = {{(32-TAPS){1'b0}}, tmpl_yq};
            ADDR_REVISION:      read_data = {16'h0000, REVISION_MAJOR, revision_minor};
            ADDR_ID:            read_data = ID_VALUE;
            default:            read_data = 32'd0;
        endcase
    end

endmodule

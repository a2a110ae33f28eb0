// Peak partition: frame tracking, history read and full-precision measurement.
`include "fsc_defines.vh"

module fsc_peak (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         enable,
    input  wire [`FSC_FRAME_W-1:0]      frame_words,
    input  wire [`FSC_HOLDOFF_W-1:0]    holdoff_words,
    input  wire [`FSC_METRIC_W-1:0]     threshold,
    input  wire [`FSC_CORR_TAPS-1:0]    tmpl_xi,
    input  wire [`FSC_CORR_TAPS-1:0]    tmpl_xq,
    input  wire [`FSC_CORR_TAPS-1:0]    tmpl_yi,
    input  wire [`FSC_CORR_TAPS-1:0]    tmpl_yq,
    input  wire                         cand_valid,
    input  wire [4*`FSC_METRIC_W-1:0]   cand_metric,
    input  wire [4*3-1:0]               cand_lag,
    input  wire [4*`FSC_ADDR_W-1:0]     cand_addr,
    input  wire [383:0]                 hist_rd_data,
    input  wire                         hist_lost_valid,
    input  wire [`FSC_ADDR_W-1:0]       hist_lost_addr,
    input  wire                         frame_start,
    input  wire                         scan_en,
    input  wire [`FSC_PEAK_CHAINS-1:0]  scan_in,
    output wire [3:0]                   rd_req,
    output wire [`FSC_ADDR_W-1:0]       rd_addr,
    output wire                         seed_valid,
    output wire [63:0]                  seed_data,
    output wire                         frame_skipped,
    output wire [`FSC_PEAK_CHAINS-1:0]  scan_out
);

    localparam TAPS      = `FSC_CORR_TAPS;
    localparam METRIC_W  = `FSC_METRIC_W;
    localparam ADDR_W    = `FSC_ADDR_W;
    localparam FRAME_W   = `FSC_FRAME_W;
    localparam HOLDOFF_W = `FSC_HOLDOFF_W;

    // Chains are stitched after placement.
    assign scan_out = {`FSC_PEAK_CHAINS{1'b0}};

    // CONTROL INPUT REGISTERS
    reg                   reset_q;
    reg                   enable_q;
    reg                   cand_valid_q;
    reg                   frame_start_q;
    reg                   lost_valid_q;
    reg [FRAME_W-1:0]     frame_words_q;
    reg [HOLDOFF_W-1:0]   holdoff_q;
    reg [METRIC_W-1:0]    threshold_q;
    reg [4*METRIC_W-1:0]  cand_metric_q;
    reg [4*3-1:0]         cand_lag_q;
    reg [4*ADDR_W-1:0]    cand_addr_q;

    always @(posedge clk) begin
        reset_q <= ~rst_n;
    end

    always @(posedge clk) begin
        if (reset_q) begin
            enable_q      <= 1'b0;
            cand_valid_q  <= 1'b0;
            frame_start_q <= 1'b0;
            lost_valid_q  <= 1'b0;
        end else begin
            enable_q      <= enable;
            cand_valid_q  <= cand_valid;
            frame_start_q <= frame_start;
            lost_valid_q  <= hist_lost_valid;
        end
    end

    always @(posedge clk) begin
        frame_words_q <= frame_words;
        holdoff_q     <= holdoff_words;
        threshold_q   <= threshold;
        cand_metric_q <= cand_metric;
        cand_lag_q    <= cand_lag;
        cand_addr_q   <= cand_addr;
    end

    // Disabling the correlator clears the partition like a reset.
    wire clear = reset_q | ~enable_q;

    // ENGINE CLOCKS
    wire engine_active;
    wire window_active;
    wire engine_clk;
    wire window_clk;

    fsc_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (engine_active | reset_q),
        .test_enable (scan_en),
        .gclk        (engine_clk)
    );

    fsc_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_active | reset_q),
        .test_enable (scan_en),
        .gclk        (window_clk)
    );

    // ENGINE INPUT REGISTERS
    // The templates are static while enabled, so loading them only while
    // the engine runs is enough.
    reg [TAPS-1:0]   tmpl_xi_q;
    reg [TAPS-1:0]   tmpl_xq_q;
    reg [TAPS-1:0]   tmpl_yi_q;
    reg [TAPS-1:0]   tmpl_yq_q;
    reg [383:0]      hist_data_q;
    reg [ADDR_W-1:0] lost_addr_q;

    always @(posedge engine_clk) begin
        tmpl_xi_q   <= tmpl_xi;
        tmpl_xq_q   <= tmpl_xq;
        tmpl_yi_q   <= tmpl_yi;
        tmpl_yq_q   <= tmpl_yq;
        hist_data_q <= hist_rd_data;
        lost_addr_q <= hist_lost_addr;
    end

    // FRAME TRACKER
    wire                engine_idle;
    wire                start;
    wire                start_parity;
    wire [METRIC_W-1:0] start_metric;
    wire [1:0]          start_slice;
    wire [2:0]          start_lag;
    wire [ADDR_W-1:0]   start_addr;
    wire [FRAME_W-1:0]  start_word;

    fsc_frame_tracker u_tracker (
        .clk          (clk),
        .clear        (clear),
        .frame_words  (frame_words_q),
        .holdoff      (holdoff_q),
        .threshold    (threshold_q),
        .cand_valid   (cand_valid_q),
        .cand_metric  (cand_metric_q),
        .cand_lag     (cand_lag_q),
        .cand_addr    (cand_addr_q),
        .engine_idle  (engine_idle),
        .start        (start),
        .start_parity (start_parity),
        .start_metric (start_metric),
        .start_slice  (start_slice),
        .start_lag    (start_lag),
        .start_addr   (start_addr),
        .start_word   (start_word)
    );

    // VALID MAP
    wire              lost_clear;
    wire [1:0]        lost_slice;
    wire [4*ADDR_W-1:0] check_addr;
    wire [3:0]        check_valid;

    fsc_valid_map u_valid_map (
        .clk         (clk),
        .clear       (clear),
        .set         (cand_valid_q),
        .set_addr    (cand_addr_q),
        .lost        (lost_clear),
        .lost_slice  (lost_slice),
        .lost_addr   (lost_addr_q),
        .check_addr  (check_addr),
        .check_valid (check_valid)
    );

    // MEASUREMENT ENGINE
    wire        result_write;
    wire        result_skip;
    wire        result_parity;
    wire [63:0] result_seed;

    fsc_measure u_measure (
        .clk           (clk),
        .engine_clk    (engine_clk),
        .window_clk    (window_clk),
        .clear         (clear),
        .start         (start),
        .start_parity  (start_parity),
        .start_metric  (start_metric),
        .start_slice   (start_slice),
        .start_lag     (start_lag),
        .start_addr    (start_addr),
        .start_word    (start_word),
        .frame_words   (frame_words_q),
        .threshold     (threshold_q),
        .tmpl_xi       (tmpl_xi_q),
        .tmpl_xq       (tmpl_xq_q),
        .tmpl_yi       (tmpl_yi_q),
        .tmpl_yq       (tmpl_yq_q),
        .check_addr    (check_addr),
        .check_valid   (check_valid),
        .hist_data     (hist_data_q),
        .lost_valid    (lost_valid_q),
        .lost_clear    (lost_clear),
        .lost_slice    (lost_slice),
        .rd_req        (rd_req),
        .rd_addr       (rd_addr),
        .engine_idle   (engine_idle),
        .engine_active (engine_active),
        .window_active (window_active),
        .result_write  (result_write),
        .result_skip   (result_skip),
        .result_parity (result_parity),
        .result_seed   (result_seed)
    );

    // RESULT SLOTS AND SEED RELEASE
    fsc_result_slots u_slots (
        .clk           (clk),
        .reset         (reset_q),
        .clear         (clear),
        .frame_start   (frame_start_q),
        .write         (result_write),
        .skip          (result_skip),
        .write_parity  (result_parity),
        .write_seed    (result_seed),
        .seed_valid    (seed_valid),
        .seed_data     (seed_data),
        .frame_skipped (frame_skipped)
    );

endmodule

// Correlator slice: sign correlation at eight lags, lag maximum and history memory.
`include "fsc_defines.vh"

module fsc_slice (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      enable,
    input  wire                      word_valid,
    input  wire [383:0]              word_data,
    input  wire [4*`FSC_LOOK-1:0]    word_lookahead,
    input  wire [`FSC_ADDR_W-1:0]    word_addr,
    input  wire [`FSC_CORR_TAPS-1:0] tmpl_xi,
    input  wire [`FSC_CORR_TAPS-1:0] tmpl_xq,
    input  wire [`FSC_CORR_TAPS-1:0] tmpl_yi,
    input  wire [`FSC_CORR_TAPS-1:0] tmpl_yq,
    input  wire                      rd_req,
    input  wire [`FSC_ADDR_W-1:0]    rd_addr,
    input  wire                      scan_en,
    input  wire [`FSC_SLICE_CHAINS-1:0] scan_in,
    output reg                       cand_valid,
    output wire [`FSC_METRIC_W-1:0]  cand_metric,
    output wire [2:0]                cand_lag,
    output reg  [`FSC_ADDR_W-1:0]    cand_addr,
    output wire [383:0]              rd_data,
    output wire                      rd_lost_valid,
    output wire [`FSC_ADDR_W-1:0]    rd_lost_addr,
    output wire [`FSC_SLICE_CHAINS-1:0] scan_out
);

    localparam TAPS     = `FSC_CORR_TAPS;
    localparam LOOK     = `FSC_LOOK;
    localparam METRIC_W = `FSC_METRIC_W;
    localparam ADDR_W   = `FSC_ADDR_W;
    localparam SPAN     = 16 + LOOK;     // signs per lane that the lags read
    localparam SUM_W    = $clog2(4 * TAPS * TAPS + 1);

    // Chains are stitched after placement.
    assign scan_out = {`FSC_SLICE_CHAINS{1'b0}};

    // CONTROL INPUT REGISTERS
    reg              reset_n;
    reg              enable_q;
    reg              valid_q;
    reg              rd_req_q;
    reg [ADDR_W-1:0] rd_addr_q;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // The word register below opens one edge after enable_q rises, so a
    // word is marked valid only from that edge on.
    always @(posedge clk) begin
        if (!reset_n) begin
            enable_q <= 1'b0;
            valid_q  <= 1'b0;
            rd_req_q <= 1'b0;
        end else begin
            enable_q <= enable;
            valid_q  <= word_valid & enable_q;
            rd_req_q <= rd_req;
        end
    end

    always @(posedge clk) begin
        rd_addr_q <= rd_addr;
    end

    wire run   = enable_q & reset_n;
    wire write = valid_q & run;

    // DATAPATH CLOCK
    wire datapath_clk;

    fsc_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (enable_q | ~reset_n),
        .test_enable (scan_en),
        .gclk        (datapath_clk)
    );

    // WORD INPUT REGISTERS
    reg [383:0]      data_q;
    reg [4*LOOK-1:0] lookahead_q;
    reg [ADDR_W-1:0] addr_q;
    reg [TAPS-1:0]   tmpl_xi_q;
    reg [TAPS-1:0]   tmpl_xq_q;
    reg [TAPS-1:0]   tmpl_yi_q;
    reg [TAPS-1:0]   tmpl_yq_q;

    always @(posedge datapath_clk) begin
        data_q      <= word_data;
        lookahead_q <= word_lookahead;
        addr_q      <= word_addr;
        tmpl_xi_q   <= tmpl_xi;
        tmpl_xq_q   <= tmpl_xq;
        tmpl_yi_q   <= tmpl_yi;
        tmpl_yq_q   <= tmpl_yq;
    end

    // SIGNS PER LANE
    wire [4*SPAN-1:0] signs;

    genvar lane;
    genvar sample;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            for (sample = 0; sample < 16; sample = sample + 1) begin : g_owned
                assign signs[SPAN*lane + sample] = data_q[96*lane + 6*sample + 5];
            end
            assign signs[SPAN*lane + 16 +: LOOK] = lookahead_q[LOOK*lane +: LOOK];
        end
    endgenerate

    // LAGS
    wire [8*SUM_W-1:0] metrics;

    genvar lag;
    generate
        for (lag = 0; lag < 8; lag = lag + 1) begin : g_lag
            fsc_slice_lag #(
                .TAPS     (TAPS),
                .METRIC_W (SUM_W)
            ) u_lag (
                .gclk    (datapath_clk),
                .sign_xi (signs[SPAN*0 + 2*lag +: TAPS]),
                .sign_xq (signs[SPAN*1 + 2*lag +: TAPS]),
                .sign_yi (signs[SPAN*2 + 2*lag +: TAPS]),
                .sign_yq (signs[SPAN*3 + 2*lag +: TAPS]),
                .tmpl_xi (tmpl_xi_q),
                .tmpl_xq (tmpl_xq_q),
                .tmpl_yi (tmpl_yi_q),
                .tmpl_yq (tmpl_yq_q),
                .metric  (metrics[SUM_W*lag +: SUM_W])
            );
        end
    endgenerate

    // LAG MAXIMUM
    wire [SUM_W-1:0] best_metric;

    fsc_lag_max #(
        .METRIC_W (SUM_W)
    ) u_lag_max (
        .gclk        (datapath_clk),
        .metrics     (metrics),
        .best_metric (best_metric),
        .best_lag    (cand_lag)
    );

    // Below 32 taps the metric needs fewer bits than the port, and the top
    // bits are tied to zero.
    generate
        if (SUM_W < METRIC_W) begin : g_metric_pad
            assign cand_metric = {{(METRIC_W - SUM_W){1'b0}}, best_metric};
        end else begin : g_metric_full
            assign cand_metric = best_metric;
        end
    endgenerate

    // VALID AND ADDRESS PIPELINE
    reg [3:0]          valid_pipe;    // cycles 4 to 7
    reg [4*ADDR_W-1:0] addr_pipe;

    always @(posedge clk) begin
        if (!run) begin
            valid_pipe <= 4'b0;
            cand_valid <= 1'b0;
        end else begin
            valid_pipe <= {valid_pipe[2:0], valid_q};
            cand_valid <= valid_pipe[3];
        end
    end

    always @(posedge datapath_clk) begin
        addr_pipe <= {addr_pipe[3*ADDR_W-1:0], addr_q};
        cand_addr <= addr_pipe[4*ADDR_W-1 -: ADDR_W];
    end

    // HISTORY
    fsc_slice_history u_history (
        .clk           (clk),
        .reset_n       (reset_n),
        .run           (run),
        .scan_en       (scan_en),
        .write         (write),
        .write_addr    (addr_q),
        .write_data    (data_q),
        .read          (rd_req_q),
        .read_addr     (rd_addr_q),
        .rd_data       (rd_data),
        .rd_lost_valid (rd_lost_valid),
        .rd_lost_addr  (rd_lost_addr)
    );

endmodule

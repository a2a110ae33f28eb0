// Top registers placed beside one slice, on every port group of that slice.
`include "fsc_defines.vh"

module fsc_slice_side #(
    parameter SLICE = 0
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,

    // CONFIGURATION
    input  wire                      config_enable,
    input  wire                      config_loaded,
    input  wire [`FSC_CORR_TAPS-1:0] config_tmpl_xi,
    input  wire [`FSC_CORR_TAPS-1:0] config_tmpl_xq,
    input  wire [`FSC_CORR_TAPS-1:0] config_tmpl_yi,
    input  wire [`FSC_CORR_TAPS-1:0] config_tmpl_yq,

    // STAGE 1
    input  wire                      advance,
    input  wire                      s1_full,
    input  wire [`FSC_ADDR_W-1:0]    s1_addr,
    input  wire [383:0]              s1_owned,
    input  wire [4*`FSC_LOOK-1:0]    s1_lookahead,

    // PEAK REQUEST
    input  wire                      peak_rd_req,
    input  wire [`FSC_ADDR_W-1:0]    peak_rd_addr,

    // SLICE INPUTS
    output reg                       slice_rst_n,
    output reg                       slice_enable,
    output reg                       word_valid,
    output reg  [383:0]              word_data,
    output wire [4*`FSC_LOOK-1:0]    word_lookahead,
    output reg  [`FSC_ADDR_W-1:0]    word_addr,
    output reg  [`FSC_CORR_TAPS-1:0] tmpl_xi,
    output reg  [`FSC_CORR_TAPS-1:0] tmpl_xq,
    output reg  [`FSC_CORR_TAPS-1:0] tmpl_yi,
    output reg  [`FSC_CORR_TAPS-1:0] tmpl_yq,
    output reg                       rd_req,
    output reg  [`FSC_ADDR_W-1:0]    rd_addr,

    // SLICE OUTPUTS
    input  wire                      slice_cand_valid,
    input  wire [`FSC_METRIC_W-1:0]  slice_cand_metric,
    input  wire [2:0]                slice_cand_lag,
    input  wire [`FSC_ADDR_W-1:0]    slice_cand_addr,
    input  wire [383:0]              slice_rd_data,
    input  wire                      slice_rd_lost_valid,
    input  wire [`FSC_ADDR_W-1:0]    slice_rd_lost_addr,

    // TOWARDS THE PEAK PARTITION
    output reg  [`FSC_METRIC_W-1:0]  cand_metric,
    output reg  [2:0]                cand_lag,
    output reg  [`FSC_ADDR_W-1:0]    cand_addr,
    output reg  [383:0]              return_data,
    output reg                       return_lost_valid,
    output reg  [`FSC_ADDR_W-1:0]    return_lost_addr
);

    localparam LOOK = `FSC_LOOK;

    // LOCAL RESET AND ENABLE
    // The slice's reset pin has a register of its own, so that register
    // stands beside the pin, and another one resets the registers here.
    reg side_rst_n;

    always @(posedge clk) begin
        slice_rst_n <= rst_n;
        side_rst_n <= rst_n;
    end

    always @(posedge clk) begin
        if (!side_rst_n)
            slice_enable <= 1'b0;
        else
            slice_enable <= config_enable;
    end

    // TEMPLATE COPY
    wire copy_clk;

    fsc_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (config_loaded | ~side_rst_n),
        .test_enable (scan_en),
        .gclk        (copy_clk)
    );

    always @(posedge copy_clk) begin
        tmpl_xi <= config_tmpl_xi;
        tmpl_xq <= config_tmpl_xq;
        tmpl_yi <= config_tmpl_yi;
        tmpl_yq <= config_tmpl_yq;
    end

    // STAGE 2
    wire stage_clk;

    fsc_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (advance | ~side_rst_n),
        .test_enable (scan_en),
        .gclk        (stage_clk)
    );

    always @(posedge stage_clk) begin
        word_data <= s1_owned;
        word_addr <= s1_addr;
    end

    // Stage 2 now holds word n and stage 1 word n+1, so the slice may load.
    always @(posedge clk) begin
        if (!side_rst_n)
            word_valid <= 1'b0;
        else
            word_valid <= advance & s1_full;
    end

    // LOOK-AHEAD SIGNS
    // Signs still inside word n are copied into stage 2 with it. Signs of
    // word n+1 come straight from stage 1.
    genvar lane;
    genvar index;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            for (index = 0; index < LOOK; index = index + 1) begin : g_sign
                if (16 * SLICE + 16 + index < 64) begin : g_same_word
                    reg sign;

                    always @(posedge stage_clk) begin
                        sign <= s1_lookahead[LOOK*lane + index];
                    end

                    assign word_lookahead[LOOK*lane + index] = sign;
                end else begin : g_next_word
                    assign word_lookahead[LOOK*lane + index] = s1_lookahead[LOOK*lane + index];
                end
            end
        end
    endgenerate

    // HISTORY REQUEST
    always @(posedge clk) begin
        if (!side_rst_n)
            rd_req <= 1'b0;
        else
            rd_req <= peak_rd_req;
    end

    always @(posedge clk) begin
        rd_addr <= peak_rd_addr;
    end

    // CANDIDATE
    always @(posedge clk) begin
        if (slice_cand_valid) begin
            cand_metric <= slice_cand_metric;
            cand_lag    <= slice_cand_lag;
            cand_addr   <= slice_cand_addr;
        end
    end

    // HISTORY RETURN
    always @(posedge clk) begin
        if (!side_rst_n)
            return_lost_valid <= 1'b0;
        else
            return_lost_valid <= slice_rd_lost_valid;
    end

    always @(posedge clk) begin
        return_data      <= slice_rd_data;
        return_lost_addr <= slice_rd_lost_addr;
    end

endmodule

// Top registers placed beside the peak partition.
`include "fsc_defines.vh"

module fsc_peak_side (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,

    // CONFIGURATION
    input  wire                      config_enable,
    input  wire                      config_loaded,
    input  wire [`FSC_FRAME_W-1:0]   config_frame_words,
    input  wire [`FSC_HOLDOFF_W-1:0] config_holdoff_words,
    input  wire [`FSC_METRIC_W-1:0]  config_threshold,
    input  wire [`FSC_CORR_TAPS-1:0] config_tmpl_xi,
    input  wire [`FSC_CORR_TAPS-1:0] config_tmpl_xq,
    input  wire [`FSC_CORR_TAPS-1:0] config_tmpl_yi,
    input  wire [`FSC_CORR_TAPS-1:0] config_tmpl_yq,

    // FROM STAGE 1 AND THE SLICES
    input  wire                      frame_start_in,
    input  wire [4*384-1:0]          return_data,
    input  wire [3:0]                return_lost_valid,
    input  wire [4*`FSC_ADDR_W-1:0]  return_lost_addr,

    // PEAK INPUTS
    output reg                       peak_rst_n,
    output reg                       peak_enable,
    output reg  [`FSC_FRAME_W-1:0]   frame_words,
    output reg  [`FSC_HOLDOFF_W-1:0] holdoff_words,
    output reg  [`FSC_METRIC_W-1:0]  threshold,
    output reg  [`FSC_CORR_TAPS-1:0] tmpl_xi,
    output reg  [`FSC_CORR_TAPS-1:0] tmpl_xq,
    output reg  [`FSC_CORR_TAPS-1:0] tmpl_yi,
    output reg  [`FSC_CORR_TAPS-1:0] tmpl_yq,
    output reg                       frame_start,
    output reg  [383:0]              hist_rd_data,
    output reg                       hist_lost_valid,
    output reg  [`FSC_ADDR_W-1:0]    hist_lost_addr
);

    localparam ADDR_W = `FSC_ADDR_W;

    // LOCAL RESET AND ENABLE
    // The peak's reset pin has a register of its own, so that register
    // stands beside the pin, and another one resets the registers here.
    reg side_rst_n;

    always @(posedge clk) begin
        peak_rst_n <= rst_n;
        side_rst_n <= rst_n;
    end

    always @(posedge clk) begin
        if (!side_rst_n)
            peak_enable <= 1'b0;
        else
            peak_enable <= config_enable;
    end

    // CONFIGURATION COPY
    wire copy_clk;

    fsc_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (config_loaded | ~side_rst_n),
        .test_enable (scan_en),
        .gclk        (copy_clk)
    );

    always @(posedge copy_clk) begin
        frame_words   <= config_frame_words;
        holdoff_words <= config_holdoff_words;
        threshold     <= config_threshold;
        tmpl_xi       <= config_tmpl_xi;
        tmpl_xq       <= config_tmpl_xq;
        tmpl_yi       <= config_tmpl_yi;
        tmpl_yq       <= config_tmpl_yq;
    end

    // FRAME START
    always @(posedge clk) begin
        if (!side_rst_n)
            frame_start <= 1'b0;
        else
            frame_start <= frame_start_in;
    end

    // HISTORY RETURN
    // A slice that was not read returns zeros, so the four returns are ORed.
    always @(posedge clk) begin
        if (!side_rst_n)
            hist_lost_valid <= 1'b0;
        else
            hist_lost_valid <= |return_lost_valid;
    end

    always @(posedge clk) begin
        hist_rd_data   <= return_data[0 +: 384] | return_data[384 +: 384] | return_data[768 +: 384] | return_data[1152 +: 384];
        hist_lost_addr <= return_lost_addr[0 +: ADDR_W] | return_lost_addr[ADDR_W +: ADDR_W] | return_lost_addr[2*ADDR_W +: ADDR_W] | return_lost_addr[3*ADDR_W +: ADDR_W];
    end

endmodule

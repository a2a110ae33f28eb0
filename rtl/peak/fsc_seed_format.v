// Frame position, timing phase, skew and flags of a measured pilot.
`include "fsc_defines.vh"

module fsc_seed_format (
    input  wire                     clk,
    input  wire                     capture,
    input  wire [`FSC_FRAME_W-1:0]  frame_words,
    input  wire [`FSC_METRIC_W-1:0] threshold,
    input  wire [`FSC_FRAME_W-1:0]  word,
    input  wire [5:0]               position,
    input  wire [`FSC_METRIC_W-1:0] metric,
    input  wire [3:0]               offset_x,
    input  wire [3:0]               offset_y,
    input  wire                     edge_x,
    input  wire                     edge_y,
    input  wire [8:0]               delta_x,
    input  wire [8:0]               delta_y,
    input  wire [15:0]              angle,
    output wire [63:0]              seed
);

    // TIMING AND SKEW
    // Offsets are kept as d + 4, so the sample of the X peak is
    // 64 * word + position + offset_x - 4.
    wire [23:0] sample  = {2'b00, word, position} + {20'd0, offset_x} - 24'd4;
    wire [31:0] timing  = {sample, 8'd0} + {{23{delta_x[8]}}, delta_x};
    wire [4:0]  apart   = {1'b0, offset_y} - {1'b0, offset_x};
    wire [13:0] skew    = {apart[4], apart, 8'd0} + {{5{delta_y[8]}}, delta_y} - {{5{delta_x[8]}}, delta_x};

    reg [31:0] timing_q;
    reg [13:0] skew_q;

    always @(posedge clk) begin
        if (capture) begin
            timing_q <= timing;
            skew_q   <= skew;
        end
    end

    // FRAME REDUCTION
    // The position lies within one frame length below zero or above the
    // frame, so one correction is enough.
    // The reduced value settles in the cycle after the capture.
    wire [31:0] modulus = {2'b00, frame_words, 14'd0};
    reg  [31:0] reduced;

    always @(posedge clk) begin
        reduced <= timing_q[31] ? timing_q + modulus : ((timing_q >= modulus) ? timing_q - modulus : timing_q);
    end

    // FLAGS
    wire signed [13:0] skew_signed = skew_q;
    wire               skew_wide   = (skew_signed > 14'sd768) | (skew_signed < -14'sd768);
    wire weak_peak = {1'b0, metric} < {threshold, 1'b0};

    assign seed = {reduced[31:8], reduced[7:0], angle, skew_q[13:2], weak_peak, skew_wide, edge_y, edge_x};

endmodule

// Sign metric of one lag: both pilots against both received polarizations.
module fsc_slice_lag #(
    parameter TAPS     = 24,
    parameter METRIC_W = 13
) (
    input  wire                gclk,
    input  wire [TAPS-1:0]     sign_xi,
    input  wire [TAPS-1:0]     sign_xq,
    input  wire [TAPS-1:0]     sign_yi,
    input  wire [TAPS-1:0]     sign_yq,
    input  wire [TAPS-1:0]     tmpl_xi,
    input  wire [TAPS-1:0]     tmpl_xq,
    input  wire [TAPS-1:0]     tmpl_yi,
    input  wire [TAPS-1:0]     tmpl_yq,
    output reg  [METRIC_W-1:0] metric
);

    localparam SQUARE_W = $clog2(TAPS * TAPS + 1);
    localparam KEPT_W   = SQUARE_W - 1;          // squares come without bit 1

    // CORRELATIONS
    // Squares of the real and imaginary parts, in the order XX, YX, XY, YY
    // (received polarization, then pilot).
    wire [8*KEPT_W-1:0] squares;

    fsc_sign_corr #(
        .TAPS (TAPS)
    ) u_corr_xx (
        .gclk        (gclk),
        .sign_i      (sign_xi),
        .sign_q      (sign_xq),
        .tmpl_i      (tmpl_xi),
        .tmpl_q      (tmpl_xq),
        .real_square (squares[KEPT_W*0 +: KEPT_W]),
        .imag_square (squares[KEPT_W*1 +: KEPT_W])
    );

    fsc_sign_corr #(
        .TAPS (TAPS)
    ) u_corr_yx (
        .gclk        (gclk),
        .sign_i      (sign_yi),
        .sign_q      (sign_yq),
        .tmpl_i      (tmpl_xi),
        .tmpl_q      (tmpl_xq),
        .real_square (squares[KEPT_W*2 +: KEPT_W]),
        .imag_square (squares[KEPT_W*3 +: KEPT_W])
    );

    fsc_sign_corr #(
        .TAPS (TAPS)
    ) u_corr_xy (
        .gclk        (gclk),
        .sign_i      (sign_xi),
        .sign_q      (sign_xq),
        .tmpl_i      (tmpl_yi),
        .tmpl_q      (tmpl_yq),
        .real_square (squares[KEPT_W*4 +: KEPT_W]),
        .imag_square (squares[KEPT_W*5 +: KEPT_W])
    );

    fsc_sign_corr #(
        .TAPS (TAPS)
    ) u_corr_yy (
        .gclk        (gclk),
        .sign_i      (sign_yi),
        .sign_q      (sign_yq),
        .tmpl_i      (tmpl_yi),
        .tmpl_q      (tmpl_yq),
        .real_square (squares[KEPT_W*6 +: KEPT_W]),
        .imag_square (squares[KEPT_W*7 +: KEPT_W])
    );

    // PILOT POWERS AND METRIC
    // P_X takes the first four squares and P_Y the last four.
    reg     [METRIC_W-1:0] total;
    reg     [KEPT_W-1:0]   kept;
    integer                index;

    always @(*) begin
        total = {METRIC_W{1'b0}};
        for (index = 0; index < 8; index = index + 1) begin
            kept  = squares[KEPT_W*index +: KEPT_W];
            total = total + {{(METRIC_W - SQUARE_W){1'b0}}, kept[KEPT_W-1:1], 1'b0, kept[0]};
        end
    end

    always @(posedge gclk) begin
        metric <= total;
    end

endmodule

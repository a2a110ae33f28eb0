// Complex sign correlation of one polarization against one pilot, squared.
module fsc_sign_corr #(
    parameter TAPS     = 24,
    parameter SQUARE_W = $clog2(TAPS * TAPS + 1)
) (
    input  wire                gclk,
    input  wire [TAPS-1:0]     sign_i,
    input  wire [TAPS-1:0]     sign_q,
    input  wire [TAPS-1:0]     tmpl_i,
    input  wire [TAPS-1:0]     tmpl_q,
    output reg  [SQUARE_W-2:0] real_square,    // without bit 1, as from fsc_square
    output reg  [SQUARE_W-2:0] imag_square
);

    localparam COUNT_W = $clog2(TAPS + 1);
    localparam SUM_W   = COUNT_W + 1;

    // Adding OFFSET subtracts TAPS modulo 2^SUM_W.
    localparam [SUM_W-1:0] OFFSET = (1 << SUM_W) - TAPS;

    // SIGN PRODUCTS AND COUNTS
    wire [COUNT_W-1:0] count_ii;
    wire [COUNT_W-1:0] count_qq;
    wire [COUNT_W-1:0] count_qi;
    wire [COUNT_W-1:0] count_iq_differ;

    fsc_popcount #(
        .WIDTH (TAPS)
    ) u_count_ii (
        .bits  (sign_i ~^ tmpl_i),
        .count (count_ii)
    );

    fsc_popcount #(
        .WIDTH (TAPS)
    ) u_count_qq (
        .bits  (sign_q ~^ tmpl_q),
        .count (count_qq)
    );

    fsc_popcount #(
        .WIDTH (TAPS)
    ) u_count_qi (
        .bits  (sign_q ~^ tmpl_i),
        .count (count_qi)
    );

    // Counting the disagreements gives TAPS - d, so the imaginary part
    // is formed the same way as the real part.
    fsc_popcount #(
        .WIDTH (TAPS)
    ) u_count_iq (
        .bits  (sign_i ^ tmpl_q),
        .count (count_iq_differ)
    );

    reg [COUNT_W-1:0] count_a;
    reg [COUNT_W-1:0] count_b;
    reg [COUNT_W-1:0] count_c;
    reg [COUNT_W-1:0] count_d_differ;

    always @(posedge gclk) begin
        count_a        <= count_ii;
        count_b        <= count_qq;
        count_c        <= count_qi;
        count_d_differ <= count_iq_differ;
    end

    // REAL AND IMAGINARY PARTS
    wire [SUM_W-1:0] real_part = {1'b0, count_a} + {1'b0, count_b} + OFFSET;
    wire [SUM_W-1:0] imag_part = {1'b0, count_c} + {1'b0, count_d_differ} + OFFSET;

    // SQUARES
    // The two squares are registered apart and summed with the other
    // correlations of the lag in the next cycle, which keeps a carry chain
    // out of this stage.
    wire [SQUARE_W-2:0] real_square_next;
    wire [SQUARE_W-2:0] imag_square_next;

    fsc_square #(
        .MAG_W    (COUNT_W),
        .LIMIT    (TAPS),
        .SQUARE_W (SQUARE_W)
    ) u_real_square (
        .value  (real_part),
        .square (real_square_next)
    );

    fsc_square #(
        .MAG_W    (COUNT_W),
        .LIMIT    (TAPS),
        .SQUARE_W (SQUARE_W)
    ) u_imag_square (
        .value  (imag_part),
        .square (imag_square_next)
    );

    always @(posedge gclk) begin
        real_square <= real_square_next;
        imag_square <= imag_square_next;
    end

endmodule

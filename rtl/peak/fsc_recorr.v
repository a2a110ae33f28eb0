// Full-precision correlation of the window against one pilot, per polarization and pilot half.
`include "fsc_defines.vh"

module fsc_recorr (
    input  wire                        clk,
    input  wire                        next_pilot,
    input  wire [7*`FSC_CORR_TAPS-1:0] sum_x,
    input  wire [7*`FSC_CORR_TAPS-1:0] diff_x,
    input  wire [7*`FSC_CORR_TAPS-1:0] sum_y,
    input  wire [7*`FSC_CORR_TAPS-1:0] diff_y,
    input  wire [`FSC_CORR_TAPS-1:0]   tmpl_xi,
    input  wire [`FSC_CORR_TAPS-1:0]   tmpl_xq,
    input  wire [`FSC_CORR_TAPS-1:0]   tmpl_yi,
    input  wire [`FSC_CORR_TAPS-1:0]   tmpl_yq,
    output wire [95:0]                 halves
);

    localparam TAPS = `FSC_CORR_TAPS;
    localparam HALF = TAPS / 2;

    // TAP CONTROLS
    // With s = +1 for a template bit of 0, r * conj(s) per tap is
    // +-(rI + rQ) or +-(rI - rQ) on each axis, chosen by whether the two
    // template bits agree. A negation is an inversion plus one, and the ones
    // are counted into the same sum. The controls of the pilot of the next
    // cycle are registered to keep the pilot choice off the sums.
    reg [TAPS-1:0] agree;
    reg [TAPS-1:0] real_invert;
    reg [TAPS-1:0] imag_invert;

    always @(posedge clk) begin
        agree       <= next_pilot ? (tmpl_yi ~^ tmpl_yq) : (tmpl_xi ~^ tmpl_xq);
        real_invert <= next_pilot ? tmpl_yi : tmpl_xi;
        imag_invert <= next_pilot ? ~tmpl_yq : ~tmpl_xq;
    end

    // HALF SUMS
    genvar pol;
    genvar half;
    generate
        for (pol = 0; pol < 2; pol = pol + 1) begin : g_pol
            wire [7*TAPS-1:0] sums  = (pol == 0) ? sum_x : sum_y;
            wire [7*TAPS-1:0] diffs = (pol == 0) ? diff_x : diff_y;

            for (half = 0; half < 2; half = half + 1) begin : g_half
                reg [11:0] real_sum;
                reg [11:0] imag_sum;
                reg [6:0]  real_term;
                reg [6:0]  imag_term;
                reg [11:0] real_q;
                reg [11:0] imag_q;
                integer    tap;

                always @* begin
                    real_sum = 12'd0;
                    imag_sum = 12'd0;
                    for (tap = half * HALF; tap < (half + 1) * HALF; tap = tap + 1) begin
                        real_term = (agree[tap] ? sums[7*tap +: 7] : diffs[7*tap +: 7]) ^ {7{real_invert[tap]}};
                        imag_term = (agree[tap] ? diffs[7*tap +: 7] : sums[7*tap +: 7]) ^ {7{imag_invert[tap]}};
                        real_sum  = real_sum + {{5{real_term[6]}}, real_term} + {11'd0, real_invert[tap]};
                        imag_sum  = imag_sum + {{5{imag_term[6]}}, imag_term} + {11'd0, imag_invert[tap]};
                    end
                end

                always @(posedge clk) begin
                    real_q <= real_sum;
                    imag_q <= imag_sum;
                end

                assign halves[12*(4*pol + 2*half) +: 12]     = real_q;
                assign halves[12*(4*pol + 2*half + 1) +: 12] = imag_q;
            end
        end
    endgenerate

endmodule

// Power of the combined pilot halves, summed over both polarizations.
module fsc_power (
    input  wire        clk,
    input  wire [95:0] halves,
    input  wire [95:0] best_halves_x,
    input  wire [95:0] best_halves_y,
    input  wire        use_best,
    input  wire        best_pilot,
    input  wire [1:0]  mode,
    output wire [23:0] energy,
    output wire [95:0] energy_halves
);

    // COMBINE
    // Mode 0 adds the halves for the power. Modes 1 to 3 form H0 - H1,
    // H0 - jH1 and H0 + jH1, whose powers give 4 conj(H0) H1 by differences.
    wire [95:0] source = use_best ? (best_pilot ? best_halves_y : best_halves_x) : halves;
    wire        swap      = mode[1];
    wire        real_sub  = mode[0];
    wire        imag_sub  = mode[1] ^ mode[0];

    reg [4*13-1:0] combined;
    reg [95:0]     halves_combined;

    genvar pol;
    generate
        for (pol = 0; pol < 2; pol = pol + 1) begin : g_combine
            wire signed [12:0] first_real  = {source[12*(4*pol) + 11], source[12*(4*pol) +: 12]};
            wire signed [12:0] first_imag  = {source[12*(4*pol + 1) + 11], source[12*(4*pol + 1) +: 12]};
            wire signed [12:0] second_real = {source[12*(4*pol + 2) + 11], source[12*(4*pol + 2) +: 12]};
            wire signed [12:0] second_imag = {source[12*(4*pol + 3) + 11], source[12*(4*pol + 3) +: 12]};
            wire signed [12:0] real_other  = swap ? second_imag : second_real;
            wire signed [12:0] imag_other  = swap ? second_real : second_imag;

            always @(posedge clk) begin
                combined[13*(2*pol) +: 13]     <= real_sub ? first_real - real_other : first_real + real_other;
                combined[13*(2*pol + 1) +: 13] <= imag_sub ? first_imag - imag_other : first_imag + imag_other;
            end
        end
    endgenerate

    always @(posedge clk) begin
        halves_combined <= halves;
    end

    // PARTIAL SQUARES
    // A square of 13 bits does not fit one cycle, so each component is split
    // as 64 h + l (h signed, l from 0 to 63) and its square is registered as
    // 4096 h^2 + l^2, two fields that do not overlap, and h * l. Every
    // component is at most 64 * TAPS in size (2048 at 32 taps), so h^2 fits
    // 11 bits.
    reg [4*23-1:0] squares;
    reg [4*13-1:0] crosses;
    reg [95:0]     halves_partial;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_partial
            wire signed [6:0] high = combined[13*part + 6 +: 7];
            wire        [5:0] low  = combined[13*part +: 6];
            wire signed [6:0] low_signed = {1'b0, low};
            wire        [10:0] high_square = high * high;
            wire        [11:0] low_square  = low * low;
            always @(posedge clk) begin
                squares[23*part +: 23] <= {high_square, low_square};
                crosses[13*part +: 13] <= high * low_signed;
            end
        end
    endgenerate

    always @(posedge clk) begin
        halves_partial <= halves_combined;
    end

    // SUM
    reg [23:0] energy_sum;
    integer    index;

    always @* begin
        energy_sum = 24'd0;
        for (index = 0; index < 4; index = index + 1) begin
            energy_sum = energy_sum + {1'b0, squares[23*index +: 23]}
                                    + {{4{crosses[13*index + 12]}}, crosses[13*index +: 13], 7'd0};
        end
    end

    reg [23:0] energy_q;
    reg [95:0] halves_summed;

    always @(posedge clk) begin
        energy_q      <= energy_sum;
        halves_summed <= halves_partial;
    end

    assign energy        = energy_q;
    assign energy_halves = halves_summed;

endmodule

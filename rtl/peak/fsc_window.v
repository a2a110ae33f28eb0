// Window shift register of the history samples, kept as lane sums and differences.
`include "fsc_defines.vh"

module fsc_window (
    input  wire                        clk,
    input  wire                        load,
    input  wire                        shift_four,
    input  wire [383:0]                block,
    output wire [7*`FSC_CORR_TAPS-1:0] sum_x,
    output wire [7*`FSC_CORR_TAPS-1:0] diff_x,
    output wire [7*`FSC_CORR_TAPS-1:0] sum_y,
    output wire [7*`FSC_CORR_TAPS-1:0] diff_y
);

    localparam TAPS = `FSC_CORR_TAPS;

    // The window of TAPS + 8 samples starts up to 14 samples into the four
    // loaded blocks, so the register holds that much more before alignment.
    localparam LENGTH = TAPS + 22;
    localparam ENTRY  = LENGTH - 16;

    // INCOMING BLOCK
    // Each sample is stored as XI + XQ, XI - XQ, YI + YQ, YI - YQ (7 bits each).
    wire [28*16-1:0] entry;

    genvar sample;
    generate
        for (sample = 0; sample < 16; sample = sample + 1) begin : g_entry
            wire signed [6:0] xi = {block[96*0 + 6*sample + 5], block[96*0 + 6*sample +: 6]};
            wire signed [6:0] xq = {block[96*1 + 6*sample + 5], block[96*1 + 6*sample +: 6]};
            wire signed [6:0] yi = {block[96*2 + 6*sample + 5], block[96*2 + 6*sample +: 6]};
            wire signed [6:0] yq = {block[96*3 + 6*sample + 5], block[96*3 + 6*sample +: 6]};
            assign entry[28*sample +: 28] = {yi - yq, yi + yq, xi - xq, xi + xq};
        end
    endgenerate

    // SHIFT REGISTER
    // Loads shift by a block, alignment by four or one, and each lag step by one.
    // Positions past the end take the incoming block where their source is absent.
    wire [28*LENGTH-1:0] samples;

    genvar index;
    generate
        for (index = 0; index < LENGTH; index = index + 1) begin : g_position
            wire [27:0] from_block;
            wire [27:0] from_four;
            wire [27:0] from_one;
            reg  [27:0] value;

            if (index < ENTRY) begin : g_low
                assign from_block = samples[28*(index + 16) +: 28];
            end else begin : g_entry
                assign from_block = entry[28*(index - ENTRY) +: 28];
            end

            if (index < LENGTH - 4) begin : g_four
                assign from_four = samples[28*(index + 4) +: 28];
            end else begin : g_four_end
                assign from_four = from_block;
            end

            if (index < LENGTH - 1) begin : g_one
                assign from_one = samples[28*(index + 1) +: 28];
            end else begin : g_one_end
                assign from_one = from_block;
            end

            always @(posedge clk) begin
                value <= load ? from_block : (shift_four ? from_four : from_one);
            end

            assign samples[28*index +: 28] = value;
        end
    endgenerate

    // TAPS
    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
            assign sum_x[7*tap +: 7]  = samples[28*tap +: 7];
            assign diff_x[7*tap +: 7] = samples[28*tap + 7 +: 7];
            assign sum_y[7*tap +: 7]  = samples[28*tap + 14 +: 7];
            assign diff_y[7*tap +: 7] = samples[28*tap + 21 +: 7];
        end
    endgenerate

endmodule

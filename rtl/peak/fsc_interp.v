// Largest power per pilot over the nine offsets and its parabolic fraction.
module fsc_interp (
    input  wire        clk,
    input  wire        track,
    input  wire        track_pilot,
    input  wire [3:0]  track_offset,
    input  wire [23:0] energy,
    input  wire [95:0] energy_halves,
    input  wire        divide_x,
    input  wire        divide_y,
    output wire [95:0] best_halves_x,
    output wire [95:0] best_halves_y,
    output wire [3:0]  offset_x,
    output wire [3:0]  offset_y,
    output wire        edge_x,
    output wire        edge_y,
    output reg  [8:0]  delta_x,
    output wire [8:0]  delta_y
);

    // PEAK SEARCH
    // Offsets arrive in rising order, so a strict compare keeps the smallest
    // offset on ties, and the power after a new maximum is its right neighbour.
    wire [23:0] magnitude   [0:1];
    wire [24:0] denominator [0:1];
    wire [1:0]  negative;
    wire [1:0]  zero;
    wire [95:0] best_halves [0:1];
    wire [3:0]  best_offset [0:1];
    wire [1:0]  on_edge;

    genvar pilot;
    generate
        for (pilot = 0; pilot < 2; pilot = pilot + 1) begin : g_pilot
            reg [23:0] best;
            reg [23:0] left;
            reg [23:0] right;
            reg [23:0] previous;
            reg [3:0]  offset;
            reg        right_pending;
            reg [95:0] halves;

            wire here = track & (track_pilot == pilot);
            wire take = (track_offset == 4'd0) | (energy > best);

            always @(posedge clk) begin
                if (here) begin
                    previous <= energy;
                    if (take) begin
                        best          <= energy;
                        offset        <= track_offset;
                        left          <= previous;
                        right_pending <= 1'b1;
                        halves        <= energy_halves;
                    end else if (right_pending) begin
                        right         <= energy;
                        right_pending <= 1'b0;
                    end
                end
            end

            assign negative[pilot]    = left > right;
            assign magnitude[pilot]   = (left > right) ? left - right : right - left;
            assign denominator[pilot] = {best, 1'b0} - {1'b0, left} - {1'b0, right};
            assign zero[pilot]        = on_edge[pilot] | (denominator[pilot] == 25'd0);
            assign best_halves[pilot] = halves;
            assign best_offset[pilot] = offset;
            assign on_edge[pilot]     = (offset == 4'd0) | (offset == 4'd8);
        end
    endgenerate

    assign best_halves_x = best_halves[0];
    assign best_halves_y = best_halves[1];
    assign offset_x      = best_offset[0];
    assign offset_y      = best_offset[1];
    assign edge_x        = on_edge[0];
    assign edge_y        = on_edge[1];

    // DIVISION
    // One divider serves both pilots, X first.
    wire [7:0] quotient;

    fsc_divider u_divider (
        .clk         (clk),
        .load        (divide_x | divide_y),
        .dividend    (divide_y ? magnitude[1] : magnitude[0]),
        .divisor     (divide_y ? denominator[1] : denominator[0]),
        .quotient    (quotient)
    );

    reg negative_q;
    reg zero_q;

    always @(posedge clk) begin
        if (divide_x | divide_y) begin
            negative_q <= divide_y ? negative[1] : negative[0];
            zero_q     <= divide_y ? zero[1] : zero[0];
        end
    end

    wire [8:0] delta = zero_q ? 9'd0 : (negative_q ? 9'd0 - {1'b0, quotient} : {1'b0, quotient});

    always @(posedge clk) begin
        if (divide_y) begin
            delta_x <= delta;
        end
    end

    assign delta_y = delta;

endmodule

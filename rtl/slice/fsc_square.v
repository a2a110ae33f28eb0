// Square of a small two's complement number, stored without its bit 1.
module fsc_square #(
    parameter MAG_W    = 5,
    parameter LIMIT    = 24,
    parameter SQUARE_W = 10
) (
    input  wire [MAG_W:0]      value,
    output wire [SQUARE_W-2:0] square     // {square[SQUARE_W-1:2], square[0]}
);

    // The value lies in -LIMIT..LIMIT. When LIMIT is a power of two the top
    // magnitude bit is set only for +LIMIT, so it is kept out of the products.
    localparam EXCLUSIVE_TOP = (LIMIT & (LIMIT - 1)) == 0;
    localparam LOW_W         = EXCLUSIVE_TOP ? MAG_W - 1 : MAG_W;
    localparam UPPER_W       = SQUARE_W - 2;

    // ONES' COMPLEMENT MAGNITUDE
    // For a negative value, |value| = inverted + 1, so the square becomes
    // inverted^2 + 2 * inverted + 1 and no increment is needed.
    wire             negative = value[MAG_W];
    wire [MAG_W-1:0] inverted = value[MAG_W-1:0] ^ {MAG_W{negative}};
    wire [LOW_W-1:0] low      = inverted[LOW_W-1:0];

    // Bit 0 is the parity of the magnitude and bit 1 is always zero. The
    // terms below are the square's bits 2 and up.
    wire lowest = low[0] ^ negative;

    // PARTIAL PRODUCTS
    wire [UPPER_W-1:0] low_wide   = {{(UPPER_W - LOW_W){1'b0}}, low};
    wire [UPPER_W-1:0] correction = {UPPER_W{negative}} & ((low_wide >> 1) + {{(UPPER_W - 1){1'b0}}, low[0]});
    wire [UPPER_W*LOW_W-1:0] rows;

    genvar row;
    generate
        for (row = 0; row < LOW_W; row = row + 1) begin : g_row
            wire [UPPER_W-1:0] products = (low_wide >> (row + 1)) << (2 * row);
            if (row == 0) begin : g_first
                assign rows[0 +: UPPER_W] = {UPPER_W{low[0]}} & products;
            end else begin : g_next
                wire [UPPER_W-1:0] diagonal = {{(UPPER_W - 1){1'b0}}, 1'b1} << (2 * row - 2);
                assign rows[UPPER_W*row +: UPPER_W] = {UPPER_W{low[row]}} & (diagonal | products);
            end
        end
    endgenerate

    // SUM
    reg     [UPPER_W-1:0] upper;
    integer               index;

    always @(*) begin
        upper = correction;
        for (index = 0; index < LOW_W; index = index + 1)
            upper = upper + rows[UPPER_W*index +: UPPER_W];
    end

    generate
        if (EXCLUSIVE_TOP) begin : g_exclusive
            wire [UPPER_W-1:0] top_square = {inverted[MAG_W-1], {(UPPER_W - 1){1'b0}}};
            assign square = {upper | top_square, lowest};
        end else begin : g_general
            assign square = {upper, lowest};
        end
    endgenerate

endmodule

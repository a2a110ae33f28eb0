// Number of set bits in a vector.
module fsc_popcount #(
    parameter WIDTH   = 24,
    parameter COUNT_W = $clog2(WIDTH + 1)
) (
    input  wire [WIDTH-1:0]   bits,
    output reg  [COUNT_W-1:0] count
);

    integer index;

    always @(*) begin
        count = {COUNT_W{1'b0}};
        for (index = 0; index < WIDTH; index = index + 1)
            count = count + {{(COUNT_W - 1){1'b0}}, bits[index]};
    end

endmodule

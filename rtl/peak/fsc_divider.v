// Restoring divider giving eight quotient bits of a dividend no larger than the divisor.
module fsc_divider (
    input  wire        clk,
    input  wire        load,
    input  wire [23:0] dividend,
    input  wire [24:0] divisor,
    output reg  [7:0]  quotient
);

    // Every remainder stays below twice the divisor, at most 2^25.
    reg [24:0] remainder;
    reg [24:0] divisor_q;

    wire        fits       = remainder >= divisor_q;
    wire [24:0] difference = remainder - divisor_q;

    // The divider steps on every cycle after a load, and the quotient is
    // complete after eight steps.
    always @(posedge clk) begin
        if (load) begin
            remainder <= {1'b0, dividend};
            divisor_q <= divisor;
        end else begin
            remainder <= (fits ? difference : remainder) << 1;
            quotient  <= {quotient[6:0], fits};
        end
    end

endmodule

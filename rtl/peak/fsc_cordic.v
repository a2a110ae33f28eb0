// Phase step between the pilot halves by CORDIC vectoring.
module fsc_cordic (
    input  wire        clk,
    input  wire        accumulate,
    input  wire        first,
    input  wire [1:0]  mode,
    input  wire [23:0] energy,
    input  wire        rotate_start,
    output reg  [15:0] angle
);

    // PRODUCT SUM
    // The powers of modes 0 to 3 add up to 4 Re(z) and 4 Im(z).
    reg  [25:0] sum_real;
    reg  [25:0] sum_imag;
    wire [25:0] term = {2'b00, energy};

    always @(posedge clk) begin
        if (accumulate) begin
            if (!mode[1]) begin
                sum_real <= mode[0] ? (first ? 26'd0 : sum_real) - term : (first ? 26'd0 : sum_real) + term;
            end else begin
                sum_imag <= mode[0] ? sum_imag - term : sum_imag + term;
            end
            if (first) begin
                sum_imag <= 26'd0;
            end
        end
    end

    wire signed [29:0] start_x = {{6{sum_real[25]}}, sum_real[25:2]};
    wire signed [29:0] start_y = {{6{sum_imag[25]}}, sum_imag[25:2]};

    // VECTORING
    reg signed [29:0] x;
    reg signed [29:0] y;
    reg        [3:0]  iteration;
    reg        [15:0] step_angle;

    always @* begin
        case (iteration)
            4'd0:    step_angle = 16'd8192;
            4'd1:    step_angle = 16'd4836;
            4'd2:    step_angle = 16'd2555;
            4'd3:    step_angle = 16'd1297;
            4'd4:    step_angle = 16'd651;
            4'd5:    step_angle = 16'd326;
            4'd6:    step_angle = 16'd163;
            4'd7:    step_angle = 16'd81;
            4'd8:    step_angle = 16'd41;
            4'd9:    step_angle = 16'd20;
            4'd10:   step_angle = 16'd10;
            4'd11:   step_angle = 16'd5;
            4'd12:   step_angle = 16'd3;
            4'd13:   step_angle = 16'd1;
            default: step_angle = 16'd0;
        endcase
    end

    wire signed [29:0] x_shifted = x >>> iteration;
    wire signed [29:0] y_shifted = y >>> iteration;
    wire               rotate_down = ~y[29];

    // A vector in the left half-plane is turned by half a turn first.
    always @(posedge clk) begin
        if (rotate_start) begin
            iteration <= 4'd0;
        end else begin
            iteration <= iteration + 4'd1;
        end
        if (rotate_start) begin
            x     <= start_x[29] ? -start_x : start_x;
            y     <= start_x[29] ? -start_y : start_y;
            angle <= {start_x[29], 15'd0};
        end else if (rotate_down) begin
            x     <= x + y_shifted;
            y     <= y - x_shifted;
            angle <= angle + step_angle;
        end else begin
            x     <= x - y_shifted;
            y     <= y + x_shifted;
            angle <= angle - step_angle;
        end
    end

endmodule

// Seed output register at the east pins.
module fsc_seed_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        peak_seed_valid,
    input  wire [63:0] peak_seed_data,
    output reg         seed_valid,
    output reg  [63:0] seed_data
);

    // The seed word is held until the next seed.
    always @(posedge clk) begin
        if (!rst_n) begin
            seed_valid <= 1'b0;
            seed_data  <= 64'b0;
        end else begin
            seed_valid <= peak_seed_valid;
            if (peak_seed_valid)
                seed_data <= peak_seed_data;
        end
    end

endmodule

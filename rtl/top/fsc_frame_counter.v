// Frame position of the word entering stage 1, and the frame start pulse.
`include "fsc_defines.vh"

module fsc_frame_counter (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    enable,
    input  wire                    advance,
    input  wire [`FSC_FRAME_W-1:0] config_frame_words,
    input  wire                    config_loaded,
    output reg                     frame_start
);

    localparam FRAME_W = `FSC_FRAME_W;

    // FRAME LENGTH COPY
    wire               copy_clk;
    reg  [FRAME_W-1:0] frame_words;

    fsc_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (config_loaded | ~rst_n),
        .test_enable (scan_en),
        .gclk        (copy_clk)
    );

    always @(posedge copy_clk) begin
        frame_words <= config_frame_words;
    end

    // WORD POSITION
    reg  [FRAME_W-1:0] position;
    wire [FRAME_W-1:0] position_next;

    assign position_next = position + 1'b1;

    always @(posedge clk) begin
        if (!rst_n)
            position <= {FRAME_W{1'b0}};
        else if (!enable)
            position <= {FRAME_W{1'b0}};
        else if (advance) begin
            if (position_next == frame_words)
                position <= {FRAME_W{1'b0}};
            else
                position <= position_next;
        end
    end

    // FRAME START PULSE
    // Two registers carry the pulse from stage 1 towards the peak partition.
    reg frame_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_first <= 1'b0;
            frame_start <= 1'b0;
        end else begin
            frame_first <= advance & (position == {FRAME_W{1'b0}});
            frame_start <= frame_first;
        end
    end

endmodule

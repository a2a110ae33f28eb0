// First stream register at the south pins, with its valid bit and history address.
`include "fsc_defines.vh"

module fsc_stream_stage (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    config_enable,
    input  wire [`FSC_FRAME_W-1:0] config_frame_words,
    input  wire                    config_loaded,
    input  wire [1535:0]           stream_data,
    input  wire                    stream_valid,
    output wire                    advance,
    output reg                     s1_full,
    output wire [1535:0]           s1_data,
    output reg  [`FSC_ADDR_W-1:0]  s1_addr,
    output wire                    frame_start
);

    // LOCAL RESET AND ENABLE
    reg stage_rst_n;
    reg stage_enable;

    always @(posedge clk) begin
        stage_rst_n <= rst_n;
    end

    always @(posedge clk) begin
        if (!stage_rst_n)
            stage_enable <= 1'b0;
        else
            stage_enable <= config_enable;
    end

    // Stage 1 and every stage 2 portion shift on this one net.
    assign advance = stream_valid & stage_enable;

    // VALID BIT
    always @(posedge clk) begin
        if (!stage_rst_n)
            s1_full <= 1'b0;
        else if (!stage_enable)
            s1_full <= 1'b0;
        else if (advance)
            s1_full <= 1'b1;
    end

    // STAGE 1 REGISTER
    wire       load_enable;
    wire [3:0] lane_clk;

    assign load_enable = advance | ~stage_rst_n;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            reg [383:0] lane_data;

            fsc_clock_gate u_gate (
                .clk         (clk),
                .enable      (load_enable),
                .test_enable (scan_en),
                .gclk        (lane_clk[lane])
            );

            always @(posedge lane_clk[lane]) begin
                lane_data <= stream_data[384*lane +: 384];
            end

            assign s1_data[384*lane +: 384] = lane_data;
        end
    endgenerate

    // HISTORY ADDRESS
    // The first word after an enable finds s1_full low and takes address 0.
    always @(posedge lane_clk[0]) begin
        if (s1_full)
            s1_addr <= s1_addr + 1'b1;
        else
            s1_addr <= {`FSC_ADDR_W{1'b0}};
    end

    // FRAME COUNTER
    fsc_frame_counter u_frame_counter (
        .clk                (clk),
        .rst_n              (stage_rst_n),
        .scan_en            (scan_en),
        .enable             (stage_enable),
        .advance            (advance),
        .config_frame_words (config_frame_words),
        .config_loaded      (config_loaded),
        .frame_start        (frame_start)
    );

endmodule

// Largest of the eight lag metrics, the smallest lag on ties.
module fsc_lag_max #(
    parameter METRIC_W = 13
) (
    input  wire                  gclk,
    input  wire [8*METRIC_W-1:0] metrics,
    output reg  [METRIC_W-1:0]   best_metric,
    output reg  [2:0]            best_lag
);

    // FOUR TO ONE PER HALF
    // A later lag wins only when it is strictly larger.
    wire [2*METRIC_W-1:0] half_metric_next;
    wire [3:0]            half_lag_next;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            wire [METRIC_W-1:0] metric0 = metrics[METRIC_W*(4*half + 0) +: METRIC_W];
            wire [METRIC_W-1:0] metric1 = metrics[METRIC_W*(4*half + 1) +: METRIC_W];
            wire [METRIC_W-1:0] metric2 = metrics[METRIC_W*(4*half + 2) +: METRIC_W];
            wire [METRIC_W-1:0] metric3 = metrics[METRIC_W*(4*half + 3) +: METRIC_W];

            wire                take1   = metric1 > metric0;
            wire                take3   = metric3 > metric2;
            wire [METRIC_W-1:0] first   = take1 ? metric1 : metric0;
            wire [METRIC_W-1:0] second  = take3 ? metric3 : metric2;
            wire                take_second = second > first;

            assign half_metric_next[METRIC_W*half +: METRIC_W] = take_second ? second : first;
            assign half_lag_next[2*half +: 2]                  = take_second ? {1'b1, take3} : {1'b0, take1};
        end
    endgenerate

    reg [METRIC_W-1:0] lower_metric;
    reg [METRIC_W-1:0] upper_metric;
    reg [1:0]          lower_lag;
    reg [1:0]          upper_lag;

    always @(posedge gclk) begin
        lower_metric <= half_metric_next[0 +: METRIC_W];
        upper_metric <= half_metric_next[METRIC_W +: METRIC_W];
        lower_lag    <= half_lag_next[1:0];
        upper_lag    <= half_lag_next[3:2];
    end

    // TWO TO ONE
    wire take_upper = upper_metric > lower_metric;

    always @(posedge gclk) begin
        best_metric <= take_upper ? upper_metric : lower_metric;
        best_lag    <= take_upper ? {1'b1, upper_lag} : {1'b0, lower_lag};
    end

endmodule

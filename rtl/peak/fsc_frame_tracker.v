// Frame maximum over the four slices with the tracking and closing-frame candidates.
`include "fsc_defines.vh"

module fsc_frame_tracker (
    input  wire                        clk,
    input  wire                        clear,
    input  wire [`FSC_FRAME_W-1:0]     frame_words,
    input  wire [`FSC_HOLDOFF_W-1:0]   holdoff,
    input  wire [`FSC_METRIC_W-1:0]    threshold,
    input  wire                        cand_valid,
    input  wire [4*`FSC_METRIC_W-1:0]  cand_metric,
    input  wire [4*3-1:0]              cand_lag,
    input  wire [4*`FSC_ADDR_W-1:0]    cand_addr,
    input  wire                        engine_idle,
    output wire                        start,
    output wire                        start_parity,
    output wire [`FSC_METRIC_W-1:0]    start_metric,
    output wire [1:0]                  start_slice,
    output wire [2:0]                  start_lag,
    output wire [`FSC_ADDR_W-1:0]      start_addr,
    output wire [`FSC_FRAME_W-1:0]     start_word
);

    localparam METRIC_W  = `FSC_METRIC_W;
    localparam ADDR_W    = `FSC_ADDR_W;
    localparam FRAME_W   = `FSC_FRAME_W;
    localparam HOLDOFF_W = `FSC_HOLDOFF_W;
    localparam AGE_MAX   = (1 << HOLDOFF_W) - 1;

    // SLICE MAXIMUM
    wire [METRIC_W-1:0] metric0 = cand_metric[0*METRIC_W +: METRIC_W];
    wire [METRIC_W-1:0] metric1 = cand_metric[1*METRIC_W +: METRIC_W];
    wire [METRIC_W-1:0] metric2 = cand_metric[2*METRIC_W +: METRIC_W];
    wire [METRIC_W-1:0] metric3 = cand_metric[3*METRIC_W +: METRIC_W];

    // All six compares run side by side, and lower slices win ties.
    wire wins10 = metric1 > metric0;
    wire wins20 = metric2 > metric0;
    wire wins30 = metric3 > metric0;
    wire wins21 = metric2 > metric1;
    wire wins31 = metric3 > metric1;
    wire wins32 = metric3 > metric2;

    wire best1 = wins10 & ~wins21 & ~wins31;
    wire best2 = wins20 & wins21 & ~wins32;
    wire best3 = wins30 & wins31 & wins32;

    wire [1:0] best_slice = {best2 | best3, best1 | best3};

    reg                 max_valid;
    reg                 max_first;
    reg [METRIC_W-1:0]  max_metric;
    reg [1:0]           max_slice;
    reg [2:0]           max_lag;
    reg [ADDR_W-1:0]    max_addr;
    reg [FRAME_W-1:0]   max_word;

    // WORD COUNTER
    reg  [FRAME_W-1:0] word_count;
    wire [FRAME_W-1:0] word_next = word_count + 1'b1;

    always @(posedge clk) begin
        if (clear) begin
            word_count <= {FRAME_W{1'b0}};
            max_valid  <= 1'b0;
        end else begin
            if (cand_valid) begin
                word_count <= (word_next == frame_words) ? {FRAME_W{1'b0}} : word_next;
            end
            max_valid <= cand_valid;
        end
    end

    always @(posedge clk) begin
        max_first  <= word_count == {FRAME_W{1'b0}};
        max_metric <= cand_metric[METRIC_W*best_slice +: METRIC_W];
        max_slice  <= best_slice;
        max_lag    <= cand_lag[3*best_slice +: 3];
        max_addr   <= cand_addr[ADDR_W*best_slice +: ADDR_W];
        max_word   <= word_count;
    end

    // TRACKING AND CLOSING CANDIDATES
    reg                 track_valid;
    reg                 track_requested;
    reg [HOLDOFF_W-1:0] track_age;
    reg [METRIC_W-1:0]  track_metric;
    reg [1:0]           track_slice;
    reg [2:0]           track_lag;
    reg [ADDR_W-1:0]    track_addr;
    reg [FRAME_W-1:0]   track_word;

    reg                 close_valid;
    reg                 close_requested;
    reg [HOLDOFF_W-1:0] close_age;
    reg [METRIC_W-1:0]  close_metric;
    reg [1:0]           close_slice;
    reg [2:0]           close_lag;
    reg [ADDR_W-1:0]    close_addr;
    reg [FRAME_W-1:0]   close_word;

    reg                 frame_parity;   // parity of the frame that the tracking candidate belongs to

    // SETTLING AND ARBITRATION
    wire track_waiting = track_valid & ~track_requested & (track_age >= holdoff) & (track_metric >= threshold);
    wire close_waiting = close_valid & ~close_requested & (close_age >= holdoff) & (close_metric >= threshold);

    assign start = engine_idle & ~clear & (track_waiting | close_waiting);

    wire start_track = start & ~close_waiting;
    wire start_close = start & close_waiting;

    assign start_parity = close_waiting ? ~frame_parity : frame_parity;
    assign start_metric = close_waiting ? close_metric : track_metric;
    assign start_slice  = close_waiting ? close_slice : track_slice;
    assign start_lag    = close_waiting ? close_lag : track_lag;
    assign start_addr   = close_waiting ? close_addr : track_addr;
    assign start_word   = close_waiting ? close_word : track_word;

    wire track_requested_next = track_requested | start_track;
    wire frame_boundary       = max_valid & max_first;
    wire replace              = max_valid & (max_first | (max_metric > track_metric));

    always @(posedge clk) begin
        if (clear) begin
            track_valid     <= 1'b0;
            track_requested <= 1'b0;
            track_age       <= {HOLDOFF_W{1'b0}};
            close_valid     <= 1'b0;
            close_requested <= 1'b0;
            close_age       <= {HOLDOFF_W{1'b0}};
            frame_parity    <= 1'b1;
        end else begin
            if (replace) begin
                track_valid     <= 1'b1;
                track_requested <= 1'b0;
                track_age       <= {HOLDOFF_W{1'b0}};
            end else begin
                track_requested <= track_requested_next;
                if (max_valid && track_age != AGE_MAX) begin
                    track_age <= track_age + 1'b1;
                end
            end

            if (frame_boundary) begin
                close_valid     <= track_valid;
                close_requested <= track_requested_next;
                close_age       <= track_age;
                frame_parity    <= ~frame_parity;
            end else begin
                close_requested <= close_requested | start_close;
                if (max_valid && close_age != AGE_MAX) begin
                    close_age <= close_age + 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (replace) begin
            track_metric <= max_metric;
            track_slice  <= max_slice;
            track_lag    <= max_lag;
            track_addr   <= max_addr;
            track_word   <= max_word;
        end
        if (frame_boundary) begin
            close_metric <= track_metric;
            close_slice  <= track_slice;
            close_lag    <= track_lag;
            close_addr   <= track_addr;
            close_word   <= track_word;
        end
    end

endmodule

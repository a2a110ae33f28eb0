// Measurement engine: window check, history read, re-correlation and seed computation.
`include "fsc_defines.vh"

module fsc_measure (
    input  wire                        clk,
    input  wire                        engine_clk,
    input  wire                        window_clk,
    input  wire                        clear,
    input  wire                        start,
    input  wire                        start_parity,
    input  wire [`FSC_METRIC_W-1:0]    start_metric,
    input  wire [1:0]                  start_slice,
    input  wire [2:0]                  start_lag,
    input  wire [`FSC_ADDR_W-1:0]      start_addr,
    input  wire [`FSC_FRAME_W-1:0]     start_word,
    input  wire [`FSC_FRAME_W-1:0]     frame_words,
    input  wire [`FSC_METRIC_W-1:0]    threshold,
    input  wire [`FSC_CORR_TAPS-1:0]   tmpl_xi,
    input  wire [`FSC_CORR_TAPS-1:0]   tmpl_xq,
    input  wire [`FSC_CORR_TAPS-1:0]   tmpl_yi,
    input  wire [`FSC_CORR_TAPS-1:0]   tmpl_yq,
    output wire [4*`FSC_ADDR_W-1:0]    check_addr,
    input  wire [3:0]                  check_valid,
    input  wire [383:0]                hist_data,
    input  wire                        lost_valid,
    output wire                        lost_clear,
    output wire [1:0]                  lost_slice,
    output reg  [3:0]                  rd_req,
    output reg  [`FSC_ADDR_W-1:0]      rd_addr,
    output wire                        engine_idle,
    output wire                        engine_active,
    output wire                        window_active,
    output wire                        result_write,
    output wire                        result_skip,
    output wire                        result_parity,
    output wire [63:0]                 result_seed
);

    localparam TAPS     = `FSC_CORR_TAPS;
    localparam METRIC_W = `FSC_METRIC_W;
    localparam ADDR_W   = `FSC_ADDR_W;
    localparam FRAME_W  = `FSC_FRAME_W;

    // The window ends at sample p + TAPS + 3, which lies LAST_BASE or
    // LAST_BASE + 1 blocks after the block of p.
    localparam integer LAST_BASE   = (TAPS + 3) / 16;
    localparam integer LAST_CARRY  = 16 - (TAPS + 3) % 16;
    localparam integer ALIGN_VALUE = (TAPS + 2) % 16;
    localparam [4:0]   CARRY_LAG   = LAST_CARRY[4:0];
    localparam [2:0]   BLOCK_BASE  = LAST_BASE[2:0] + 3'd1;
    localparam [3:0]   ALIGN_BASE  = ALIGN_VALUE[3:0];

    localparam [2:0] IDLE      = 3'd0;
    localparam [2:0] CHECK     = 3'd1;
    localparam [2:0] FETCH     = 3'd2;
    localparam [2:0] ALIGN     = 3'd3;
    localparam [2:0] CORRELATE = 3'd4;
    localparam [2:0] FINISH    = 3'd5;

    // CANDIDATE UNDER MEASUREMENT
    reg                parity_q;
    reg [METRIC_W-1:0] metric_q;
    reg [1:0]          slice_q;
    reg [2:0]          lag_q;
    reg [ADDR_W-1:0]   addr_q;
    reg [FRAME_W-1:0]  word_q;

    always @(posedge engine_clk) begin
        if (start) begin
            parity_q <= start_parity;
            metric_q <= start_metric;
            slice_q  <= start_slice;
            lag_q    <= start_lag;
            addr_q   <= start_addr;
            word_q   <= start_word;
        end
    end

    // BLOCK PLAN
    // Block b of the window is slice b mod 4 of word w + floor(b / 4), and
    // the first block is b = k - 1 for lags 0 and 1, else b = k.
    wire [5:0] position    = {slice_q, lag_q, 1'b0};
    wire       early       = lag_q < 3'd2;
    wire       late        = {1'b0, lag_q, 1'b0} >= CARRY_LAG;
    wire [3:0] first_block = {2'b00, slice_q} - {3'b000, early};
    wire [2:0] block_count = BLOCK_BASE + {2'b00, early} + {2'b00, late};
    wire [3:0] align_shift = {lag_q, 1'b0} + ALIGN_BASE;

    // WINDOW CHECK
    wire [3:0] included;

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_check
            localparam [1:0] SLICE = slice;
            wire [1:0] index = SLICE - first_block[1:0];
            wire [1:0] word  = first_block[3:2] + {1'b0, index > ~first_block[1:0]};
            assign included[slice] = {1'b0, index} < block_count;
            assign check_addr[ADDR_W*slice +: ADDR_W] = addr_q + {{(ADDR_W-2){word[1]}}, word};
        end
    endgenerate

    wire window_ok = &(check_valid | ~included);

    // ENGINE SEQUENCE
    reg [2:0] phase;
    reg [4:0] step;
    reg [3:0] align_left;

    // Requests leave in steps 0 to 3 of the fetch, and their returns reach
    // the input register seven cycles later, in steps 8 to 11.
    wire [2:0] fetch_sum    = {1'b0, first_block[1:0]} + {1'b0, step[1:0]};
    wire [1:0] fetch_slice  = fetch_sum[1:0];
    wire [1:0] fetch_word   = first_block[3:2] + {1'b0, fetch_sum[2]};
    wire [ADDR_W-1:0] fetch_addr = addr_q + {{(ADDR_W-2){fetch_word[1]}}, fetch_word};
    wire       fetch_index  = {1'b0, step[1:0]} < block_count;
    wire       requesting   = (phase == FETCH) & (step[4:2] == 3'b000) & fetch_index;
    wire       returning    = (phase == FETCH) & (step[4:2] == 3'b010) & fetch_index;
    wire       fetch_last   = step == {2'b00, block_count} + 5'd7;
    wire       shift_four   = align_left[3:2] != 2'b00;
    wire [3:0] align_next   = align_left - (shift_four ? 4'd4 : 4'd1);

    always @(posedge clk) begin
        if (clear) begin
            phase      <= IDLE;
            step       <= 5'd0;
            align_left <= 4'd0;
            rd_req     <= 4'd0;
        end else begin
            rd_req <= requesting ? (4'd1 << fetch_slice) : 4'd0;
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= CHECK;
                    end
                end
                CHECK: begin
                    phase      <= window_ok ? FETCH : IDLE;
                    step       <= 5'd0;
                    align_left <= align_shift;
                end
                FETCH: begin
                    step <= step + 5'd1;
                    if (fetch_last) begin
                        phase <= (align_left == 4'd0) ? CORRELATE : ALIGN;
                        step  <= 5'd0;
                    end
                end
                ALIGN: begin
                    align_left <= align_next;
                    if (align_next == 4'd0) begin
                        phase <= CORRELATE;
                    end
                end
                CORRELATE: begin
                    step <= step + 5'd1;
                    if (step == 5'd21) begin
                        phase <= FINISH;
                        step  <= 5'd0;
                    end
                end
                FINISH: begin
                    step <= step + 5'd1;
                    if (step == 5'd26) begin
                        phase <= IDLE;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    always @(posedge engine_clk) begin
        rd_addr <= fetch_addr;
    end

    assign engine_idle   = phase == IDLE;
    assign engine_active = ~engine_idle | start;

    // A history word that a bypass lost can be read again only after it is
    // written anew, so its valid bit is cleared.
    assign lost_clear = returning & lost_valid;
    assign lost_slice = fetch_slice;

    // STEP DECODE
    // In CORRELATE, step s issues offset s / 2 of pilot s mod 2, and its
    // power reaches the peak search in step s + 4. In FINISH, steps 0 to 7
    // issue the product powers, whose sums close in step 10. The divider takes
    // X in steps 0 to 9 and Y in steps 9 to 18, the CORDIC runs in steps 11
    // to 25, and step 26 writes the result.
    wire       correlate      = phase == CORRELATE;
    wire       finish         = phase == FINISH;
    wire [4:0] track_index    = step - 5'd4;
    wire [1:0] product_mode   = step[1:0] - 2'd3;
    wire       window_shift   = correlate & step[0] & (step < 5'd17);
    wire       track          = correlate & (step >= 5'd4);
    wire       accumulate     = finish & (step >= 5'd3) & (step <= 5'd10);
    wire       divide_x       = finish & (step == 5'd0);
    wire       divide_y       = finish & (step == 5'd9);
    wire       rotate_start   = finish & (step == 5'd11);
    wire       format         = finish & (step == 5'd18);

    assign window_active = returning | (phase == ALIGN) | window_shift;

    // WINDOW
    wire [7*TAPS-1:0] sum_x;
    wire [7*TAPS-1:0] diff_x;
    wire [7*TAPS-1:0] sum_y;
    wire [7*TAPS-1:0] diff_y;

    fsc_window u_window (
        .clk        (window_clk),
        .load       (returning),
        .shift_four (phase == ALIGN && shift_four),
        .block      (hist_data),
        .sum_x      (sum_x),
        .diff_x     (diff_x),
        .sum_y      (sum_y),
        .diff_y     (diff_y)
    );

    // RE-CORRELATION
    wire [95:0] halves;

    fsc_recorr u_recorr (
        .clk        (engine_clk),
        .next_pilot (correlate & ~step[0]),
        .sum_x   (sum_x),
        .diff_x  (diff_x),
        .sum_y   (sum_y),
        .diff_y  (diff_y),
        .tmpl_xi (tmpl_xi),
        .tmpl_xq (tmpl_xq),
        .tmpl_yi (tmpl_yi),
        .tmpl_yq (tmpl_yq),
        .halves  (halves)
    );

    // POWERS
    wire [95:0] best_halves_x;
    wire [95:0] best_halves_y;
    wire [95:0] power_halves;
    wire [23:0] energy;

    fsc_power u_power (
        .clk           (engine_clk),
        .halves        (halves),
        .best_halves_x (best_halves_x),
        .best_halves_y (best_halves_y),
        .use_best      (finish),
        .best_pilot    (step[2]),
        .mode          (finish ? step[1:0] : 2'b00),
        .energy        (energy),
        .energy_halves (power_halves)
    );

    // PEAK INTERPOLATION
    wire [3:0] offset_x;
    wire [3:0] offset_y;
    wire       edge_x;
    wire       edge_y;
    wire [8:0] delta_x;
    wire [8:0] delta_y;

    fsc_interp u_interp (
        .clk           (engine_clk),
        .track         (track),
        .track_pilot   (track_index[0]),
        .track_offset  (track_index[4:1]),
        .energy        (energy),
        .energy_halves (power_halves),
        .divide_x      (divide_x),
        .divide_y      (divide_y),
        .best_halves_x (best_halves_x),
        .best_halves_y (best_halves_y),
        .offset_x      (offset_x),
        .offset_y      (offset_y),
        .edge_x        (edge_x),
        .edge_y        (edge_y),
        .delta_x       (delta_x),
        .delta_y       (delta_y)
    );

    // FREQUENCY
    wire [15:0] angle;

    fsc_cordic u_cordic (
        .clk          (engine_clk),
        .accumulate   (accumulate),
        .first        (step == 5'd3),
        .mode         (product_mode),
        .energy       (energy),
        .rotate_start (rotate_start),
        .angle        (angle)
    );

    // SEED WORD
    fsc_seed_format u_format (
        .clk         (engine_clk),
        .capture     (format),
        .frame_words (frame_words),
        .threshold   (threshold),
        .word        (word_q),
        .position    (position),
        .metric      (metric_q),
        .offset_x    (offset_x),
        .offset_y    (offset_y),
        .edge_x      (edge_x),
        .edge_y      (edge_y),
        .delta_x     (delta_x),
        .delta_y     (delta_y),
        .angle       (angle),
        .seed        (result_seed)
    );

    // RESULT
    assign result_write  = finish & (step == 5'd26);
    assign result_skip   = (phase == CHECK) & ~window_ok;
    assign result_parity = parity_q;

endmodule

// Self-checking unit testbench of the correlator slice.
`timescale 1ns/1ps
`include "fsc_defines.vh"

module fsc_slice_tb;

    // CONSTANTS
    localparam integer TAPS       = `FSC_CORR_TAPS;
    localparam integer LOOK       = `FSC_LOOK;
    localparam integer METRIC_W   = `FSC_METRIC_W;
    localparam integer ADDR_W     = `FSC_ADDR_W;
    localparam integer CHAINS     = `FSC_SLICE_CHAINS;
    localparam integer SPAN       = 16 + LOOK;    // signs a lane that the lags read
    localparam integer LATENCY    = 5;            // input register to cand_* in datapath edges
    localparam integer CYCLES     = 8000;
    localparam integer CHECK_FROM = 8;            // first edge whose outputs are judged
    localparam integer FAIL_LIMIT = 40;
    localparam integer ENTRIES    = 3;            // bypass entries of the history

    localparam integer READ_NONE   = 0;
    localparam integer READ_MEMORY = 1;
    localparam integer READ_BYPASS = 2;

    // DUT SIGNALS
    reg                 clk = 1'b0;
    reg                 rst_n = 1'b0;
    reg                 enable = 1'b0;
    reg                 word_valid = 1'b0;
    reg  [383:0]        word_data = {384{1'b1}};
    reg  [4*LOOK-1:0]   word_lookahead = {4*LOOK{1'b1}};
    reg  [ADDR_W-1:0]   word_addr = {ADDR_W{1'b0}};
    reg  [TAPS-1:0]     tmpl_xi = {TAPS{1'b0}};
    reg  [TAPS-1:0]     tmpl_xq = {TAPS{1'b0}};
    reg  [TAPS-1:0]     tmpl_yi = {TAPS{1'b0}};
    reg  [TAPS-1:0]     tmpl_yq = {TAPS{1'b0}};
    reg                 rd_req = 1'b0;
    reg  [ADDR_W-1:0]   rd_addr = {ADDR_W{1'b0}};
    reg                 scan_en = 1'b0;
    reg  [CHAINS-1:0]   scan_in = {CHAINS{1'b0}};
    wire                cand_valid;
    wire [METRIC_W-1:0] cand_metric;
    wire [2:0]          cand_lag;
    wire [ADDR_W-1:0]   cand_addr;
    wire [383:0]        rd_data;
    wire                rd_lost_valid;
    wire [ADDR_W-1:0]   rd_lost_addr;
    wire [CHAINS-1:0]   scan_out;

    fsc_slice dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .enable         (enable),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_lookahead (word_lookahead),
        .word_addr      (word_addr),
        .tmpl_xi        (tmpl_xi),
        .tmpl_xq        (tmpl_xq),
        .tmpl_yi        (tmpl_yi),
        .tmpl_yq        (tmpl_yq),
        .rd_req         (rd_req),
        .rd_addr        (rd_addr),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .cand_valid     (cand_valid),
        .cand_metric    (cand_metric),
        .cand_lag       (cand_lag),
        .cand_addr      (cand_addr),
        .rd_data        (rd_data),
        .rd_lost_valid  (rd_lost_valid),
        .rd_lost_addr   (rd_lost_addr),
        .scan_out       (scan_out)
    );

    // RESULTS
    integer clk_edge = 0;
    integer fail_count = 0;
    integer candidates_compared = 0;
    integer candidates_lost = 0;
    integer idle_compared = 0;
    integer reads_compared = 0;
    integer bypass_reads = 0;
    integer lost_reports = 0;
    integer reads_unknown = 0;
    reg     run_over = 1'b0;

    // History events in the model, each of which must occur
    integer count_hit = 0;
    integer count_drop_free = 0;
    integer count_drop_same = 0;
    integer count_drop_own = 0;
    integer count_superseded = 0;
    integer count_lost = 0;
    integer count_cleared = 0;
    integer count_same_address = 0;

    task automatic finish_run;
        begin
            if (!run_over) begin
                run_over = 1'b1;
                if (fail_count == 0) begin
                    $display("BENCH PASS");
                end else begin
                    $display("BENCH FAIL %0d checks failed", fail_count);
                end
                $finish;
            end
        end
    endtask

    task automatic fail(input string message);
        begin
            fail_count = fail_count + 1;
            $display("BENCH FAIL t=%0.1f ns edge %0d: %s", $realtime, clk_edge, message);
            if (fail_count >= FAIL_LIMIT) begin
                $display("BENCH FAIL too many failures, run stopped");
                finish_run();
            end
        end
    endtask

    // CLOCK
    real clk_period = 0.941;
    real clk_high = 0.4705;
    real clk_low = 0.4705;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period)) begin
            clk_period = 0.941;
        end
        clk_high = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
        clk_low = clk_period - clk_high;
        forever begin
            #(clk_low) clk = 1'b1;
            #(clk_high) clk = 1'b0;
        end
    end

    always @(posedge clk) begin
        clk_edge = clk_edge + 1;
    end

    // WATCHDOG
    initial begin
        #(clk_period * (CYCLES + 2000));
        fail("watchdog expired");
        finish_run();
    end

    // RANDOM NUMBERS
    function automatic integer pick(input integer range);
        begin
            pick = $urandom % range;
        end
    endfunction

    function automatic bit chance(input integer percent);
        begin
            chance = ($urandom % 100) < percent;
        end
    endfunction

    function automatic [TAPS-1:0] random_taps;
        integer index;
        begin
            for (index = 0; index < TAPS; index = index + 1) begin
                random_taps[index] = $urandom % 2;
            end
        end
    endfunction

    // SIGN REFERENCE
    // Returns {lag, metric} of one word, with lags 0 to 7 starting at local
    // samples 0, 2, .. 14 and the signs past sample 15 taken from the look-ahead.
    function automatic [METRIC_W+2:0] reference(input [383:0] data, input [4*LOOK-1:0] lookahead,
                                                input [TAPS-1:0] xi, input [TAPS-1:0] xq,
                                                input [TAPS-1:0] yi, input [TAPS-1:0] yq);
        reg [SPAN-1:0] signs [0:3];
        reg [TAPS-1:0] pilot_i [0:1];
        reg [TAPS-1:0] pilot_q [0:1];
        reg [TAPS-1:0] received_i;
        reg [TAPS-1:0] received_q;
        integer        lane;
        integer        sample;
        integer        lag;
        integer        polarization;
        integer        pilot;
        integer        real_part;
        integer        imag_part;
        integer        metric;
        integer        best_metric;
        integer        best_lag;
        begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                for (sample = 0; sample < 16; sample = sample + 1) begin
                    signs[lane][sample] = data[96 * lane + 6 * sample + 5];
                end
                signs[lane][16 +: LOOK] = lookahead[LOOK * lane +: LOOK];
            end
            pilot_i[0] = xi;
            pilot_q[0] = xq;
            pilot_i[1] = yi;
            pilot_q[1] = yq;

            best_metric = -1;
            best_lag = 0;
            for (lag = 0; lag < 8; lag = lag + 1) begin
                metric = 0;
                for (polarization = 0; polarization < 2; polarization = polarization + 1) begin
                    received_i = signs[2 * polarization][2 * lag +: TAPS];
                    received_q = signs[2 * polarization + 1][2 * lag +: TAPS];
                    for (pilot = 0; pilot < 2; pilot = pilot + 1) begin
                        real_part = $countones(~(received_i ^ pilot_i[pilot]))
                                  + $countones(~(received_q ^ pilot_q[pilot])) - TAPS;
                        imag_part = $countones(~(received_q ^ pilot_i[pilot]))
                                  - $countones(~(received_i ^ pilot_q[pilot]));
                        metric = metric + real_part * real_part + imag_part * imag_part;
                    end
                end
                if (metric > best_metric) begin
                    best_metric = metric;
                    best_lag = lag;
                end
            end
            reference = {best_lag[2:0], best_metric[METRIC_W-1:0]};
        end
    endfunction

    // PIN HISTORY
    // Levels sampled by each edge, indexed by edge modulo 16. Edges before
    // the first count as reset and disabled.
    reg hist_rst_n [0:15];
    reg hist_enable [0:15];
    reg hist_valid [0:15];

    function automatic bit sampled_rst_n(input integer edge_number);
        begin
            sampled_rst_n = (edge_number >= 1) ? hist_rst_n[edge_number % 16] : 1'b0;
        end
    endfunction

    function automatic bit sampled_enable(input integer edge_number);
        begin
            sampled_enable = (edge_number >= 1) ? hist_enable[edge_number % 16] : 1'b0;
        end
    endfunction

    // A word sampled at edge E becomes a candidate at edge E+5 only if enable
    // was high on edges E-1 to E+4 and rst_n on edges E-2 to E+4. The extra
    // reset edge is there because rst_n is registered once more before it
    // clears the registered enable.
    function automatic bit candidate_due(input integer edge_number);
        integer word_edge;
        integer index;
        begin
            word_edge = edge_number - LATENCY;
            candidate_due = (word_edge >= 1) && hist_valid[word_edge % 16];
            for (index = word_edge - 1; index < edge_number; index = index + 1) begin
                if (!sampled_enable(index)) begin
                    candidate_due = 1'b0;
                end
            end
            for (index = word_edge - 2; index < edge_number; index = index + 1) begin
                if (!sampled_rst_n(index)) begin
                    candidate_due = 1'b0;
                end
            end
        end
    endfunction

    // DATAPATH PIPELINE
    // The datapath registers load on every edge except while the registered
    // enable is low out of reset, and cand_* show the reference of the inputs
    // sampled LATENCY loading edges earlier. Outputs therefore hold while the
    // slice is disabled, which is checked as well.
    reg                pipe_known  [0:LATENCY];
    reg [METRIC_W-1:0] pipe_metric [0:LATENCY];
    reg [2:0]          pipe_lag    [0:LATENCY];
    reg [ADDR_W-1:0]   pipe_addr   [0:LATENCY];
    integer            pipe_edge   [0:LATENCY];

    // SLICE INPUT REGISTER MODEL
    reg               model_reset_n = 1'b0;
    reg               model_enable = 1'b0;
    reg               model_valid = 1'b0;
    reg               model_read = 1'b0;
    reg [ADDR_W-1:0]  model_read_addr = 8'h00;
    reg [ADDR_W-1:0]  model_addr = 8'h00;
    reg [383:0]       model_data = 384'h0;
    reg               model_data_known = 1'b0;

    // HISTORY MODEL
    reg [383:0]       memory [0:255];
    reg               memory_known [0:255];
    reg               entry_valid [0:ENTRIES-1];
    reg [ADDR_W-1:0]  entry_addr [0:ENTRIES-1];
    reg [383:0]       entry_data [0:ENTRIES-1];
    reg               entry_known [0:ENTRIES-1];
    integer           next_entry = 0;

    integer           read_kind = READ_NONE;    // registered at the SRAM read edge
    reg [383:0]       read_data = 384'h0;
    reg               read_known = 1'b0;
    reg               read_lost = 1'b0;
    reg [ADDR_W-1:0]  read_lost_addr = 8'h00;
    reg [ADDR_W-1:0]  read_addr_seen = 8'h00;

    integer           return_kind = READ_NONE;  // the slice's return register
    reg [383:0]       return_data = 384'h0;
    reg               return_known = 1'b1;
    reg               return_lost = 1'b0;
    reg [ADDR_W-1:0]  return_lost_addr = 8'h00;
    reg [ADDR_W-1:0]  return_addr = 8'h00;

    integer index_init;

    initial begin
        for (index_init = 0; index_init < 16; index_init = index_init + 1) begin
            hist_rst_n[index_init] = 1'b0;
            hist_enable[index_init] = 1'b0;
            hist_valid[index_init] = 1'b0;
        end
        for (index_init = 0; index_init <= LATENCY; index_init = index_init + 1) begin
            pipe_known[index_init] = 1'b0;
            pipe_metric[index_init] = {METRIC_W{1'b0}};
            pipe_lag[index_init] = 3'd0;
            pipe_addr[index_init] = {ADDR_W{1'b0}};
            pipe_edge[index_init] = 0;
        end
        for (index_init = 0; index_init < 256; index_init = index_init + 1) begin
            memory[index_init] = 384'h0;
            memory_known[index_init] = 1'b0;
        end
        for (index_init = 0; index_init < ENTRIES; index_init = index_init + 1) begin
            entry_valid[index_init] = 1'b0;
            entry_addr[index_init] = 8'h00;
            entry_data[index_init] = 384'h0;
            entry_known[index_init] = 1'b0;
        end
    end

    // MODEL STEP
    // Advances every model by the edge just passed, from the inputs that were
    // driven before it.
    task automatic step_model;
        reg                  run;
        reg                  write;
        reg                  memory_read;
        reg                  memory_write;
        reg                  drop;
        reg                  lost;
        reg                  datapath_loads;
        reg [METRIC_W+2:0]   result;
        integer              stage;
        integer              entry;
        integer              hit_entry;
        integer              same_entry;
        integer              drop_entry;
        reg                  any_valid;
        begin
            hist_rst_n[clk_edge % 16] = rst_n;
            hist_enable[clk_edge % 16] = enable;
            hist_valid[clk_edge % 16] = word_valid;

            // return register
            if (model_reset_n && read_kind != READ_NONE) begin
                return_kind = read_kind;
                return_data = read_data;
                return_known = read_known;
                return_lost = read_lost;
                return_lost_addr = read_lost ? read_lost_addr : 8'h00;
                return_addr = read_addr_seen;
            end else begin
                return_kind = READ_NONE;
                return_data = 384'h0;
                return_known = 1'b1;
                return_lost = 1'b0;
                return_lost_addr = 8'h00;
            end

            // history access at the input stage
            run = model_enable && model_reset_n;
            write = model_valid && run;
            hit_entry = -1;
            same_entry = -1;
            any_valid = 1'b0;
            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
                if (entry_valid[entry]) begin
                    any_valid = 1'b1;
                    if (entry_addr[entry] == model_read_addr) hit_entry = entry;
                    if (entry_addr[entry] == model_addr) same_entry = entry;
                end
            end
            memory_read = model_read && hit_entry < 0;
            memory_write = write && !memory_read;
            drop = write && memory_read;
            drop_entry = next_entry;
            lost = drop && entry_valid[drop_entry] && same_entry != drop_entry;

            // events
            if (model_read && hit_entry >= 0) count_hit = count_hit + 1;
            if (drop && !entry_valid[drop_entry]) count_drop_free = count_drop_free + 1;
            if (drop && same_entry >= 0 && same_entry != drop_entry) count_drop_same = count_drop_same + 1;
            if (drop && same_entry == drop_entry) count_drop_own = count_drop_own + 1;
            if (memory_write && same_entry >= 0) count_superseded = count_superseded + 1;
            if (lost) count_lost = count_lost + 1;
            if (!run && any_valid) count_cleared = count_cleared + 1;
            if (write && model_read && model_read_addr == model_addr) count_same_address = count_same_address + 1;

            read_kind = READ_NONE;
            if (model_reset_n && memory_read) begin
                read_kind = READ_MEMORY;
                read_data = memory[model_read_addr];
                read_known = memory_known[model_read_addr];
            end else if (model_reset_n && model_read) begin
                read_kind = READ_BYPASS;
                read_data = entry_data[hit_entry];
                read_known = entry_known[hit_entry];
            end
            read_lost = model_reset_n && lost;
            read_lost_addr = entry_addr[drop_entry];
            read_addr_seen = model_read_addr;

            if (memory_write) begin
                memory[model_addr] = model_data;
                memory_known[model_addr] = model_data_known;
            end

            // bypass entries
            // Every write clears an entry of its address, a drop included, and
            // the entries load the word register in every reset cycle.
            if (write && same_entry >= 0) begin
                entry_valid[same_entry] = 1'b0;
            end
            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
                if (!model_reset_n || (drop && entry == drop_entry)) begin
                    entry_addr[entry] = model_addr;
                    entry_data[entry] = model_data;
                    entry_known[entry] = model_data_known;
                end
            end
            if (drop) begin
                entry_valid[drop_entry] = 1'b1;
                next_entry = (next_entry + 1) % ENTRIES;
            end
            if (!run) begin
                for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
                    entry_valid[entry] = 1'b0;
                end
                next_entry = 0;
            end

            // datapath registers
            // The first edge may find the clock gate in any state, so what it
            // loads counts as unknown.
            datapath_loads = model_enable || !model_reset_n;
            if (datapath_loads) begin
                for (stage = LATENCY; stage > 0; stage = stage - 1) begin
                    pipe_known[stage] = pipe_known[stage - 1];
                    pipe_metric[stage] = pipe_metric[stage - 1];
                    pipe_lag[stage] = pipe_lag[stage - 1];
                    pipe_addr[stage] = pipe_addr[stage - 1];
                    pipe_edge[stage] = pipe_edge[stage - 1];
                end
                result = reference(word_data, word_lookahead, tmpl_xi, tmpl_xq, tmpl_yi, tmpl_yq);
                pipe_known[0] = (clk_edge >= 2);
                pipe_metric[0] = result[METRIC_W-1:0];
                pipe_lag[0] = result[METRIC_W +: 3];
                pipe_addr[0] = word_addr;
                pipe_edge[0] = clk_edge;
                model_data = word_data;
                model_addr = word_addr;
                model_data_known = (clk_edge >= 2);
            end

            // control registers
            model_valid = model_reset_n && word_valid && model_enable;
            model_read = model_reset_n && rd_req;
            model_enable = model_reset_n && enable;
            model_reset_n = rst_n;
            model_read_addr = rd_addr;
        end
    endtask

    // OUTPUT CHECKS
    task automatic check_outputs;
        reg    due;
        string what_candidate;
        string what_idle;
        string what_source;
        begin
            what_candidate = "candidate";
            what_idle = "idle output";
            what_source = (return_kind == READ_BYPASS) ? "bypass" : "SRAM";
            due = candidate_due(clk_edge);

            if (cand_valid !== due) begin
                fail($sformatf("cand_valid %b, expected %b (word sampled at edge %0d)",
                               cand_valid, due, clk_edge - LATENCY));
            end
            if (due && pipe_edge[LATENCY] != clk_edge - LATENCY) begin
                fail($sformatf("model: candidate due but the datapath holds the word of edge %0d",
                               pipe_edge[LATENCY]));
            end

            if (pipe_known[LATENCY]) begin
                if (cand_metric !== pipe_metric[LATENCY] || cand_lag !== pipe_lag[LATENCY] ||
                    cand_addr !== pipe_addr[LATENCY]) begin
                    fail($sformatf("%s of edge %0d: metric %0d lag %0d addr %h, expected metric %0d lag %0d addr %h",
                                   due ? what_candidate : what_idle, pipe_edge[LATENCY],
                                   cand_metric, cand_lag, cand_addr,
                                   pipe_metric[LATENCY], pipe_lag[LATENCY], pipe_addr[LATENCY]));
                end else if (due) begin
                    candidates_compared = candidates_compared + 1;
                end else begin
                    idle_compared = idle_compared + 1;
                end
            end
            if (!due && hist_valid[(clk_edge - LATENCY) % 16] && clk_edge > LATENCY) begin
                candidates_lost = candidates_lost + 1;
            end

            if (rd_lost_valid !== return_lost || rd_lost_addr !== return_lost_addr) begin
                fail($sformatf("read of %h: lost %b addr %h, expected lost %b addr %h",
                               return_addr, rd_lost_valid, rd_lost_addr, return_lost, return_lost_addr));
            end
            if (!return_known) begin
                reads_unknown = reads_unknown + 1;
            end else if (rd_data !== return_data) begin
                if (return_kind == READ_NONE) begin
                    fail($sformatf("rd_data %h with no read", rd_data));
                end else begin
                    fail($sformatf("read of %h from the %s: rd_data %h, expected %h", return_addr,
                                   what_source, rd_data, return_data));
                end
            end else if (return_kind != READ_NONE) begin
                reads_compared = reads_compared + 1;
                if (return_kind == READ_BYPASS) begin
                    bypass_reads = bypass_reads + 1;
                end
            end
            if (return_lost && rd_lost_valid === 1'b1) begin
                lost_reports = lost_reports + 1;
            end
        end
    endtask

    // STIMULUS STATE
    integer           seed = 1;
    integer           reset_left = 0;
    integer           disabled_left = 0;
    integer           gap_left = 0;
    integer           read_left = 0;
    integer           read_percent = 20;
    integer           gap_percent = 20;
    integer           word_style = 0;
    integer           style_left = 0;
    reg  [ADDR_W-1:0] address_count = 8'h00;
    reg  [ADDR_W-1:0] recent_addr [0:7];
    integer           recent_count = 0;
    integer           recent_next = 0;

    // TEMPLATES
    task automatic new_templates;
        begin
            case (pick(8))
                0: begin
                    tmpl_xi = {TAPS{1'b0}};
                    tmpl_xq = {TAPS{1'b0}};
                    tmpl_yi = {TAPS{1'b0}};
                    tmpl_yq = {TAPS{1'b0}};
                end
                1: begin
                    tmpl_xi = {TAPS{1'b1}};
                    tmpl_xq = random_taps();
                    tmpl_yi = tmpl_xq;
                    tmpl_yq = {TAPS{1'b0}};
                end
                2: begin
                    tmpl_xi = random_taps();
                    tmpl_xq = tmpl_xi;
                    tmpl_yi = random_taps();
                    tmpl_yq = tmpl_yi;
                end
                default: begin
                    tmpl_xi = random_taps();
                    tmpl_xq = random_taps();
                    tmpl_yi = random_taps();
                    tmpl_yq = random_taps();
                end
            endcase
        end
    endtask

    // WORDS
    // Signs are chosen first, from the word style, and the owned samples are
    // then given magnitudes, often at the ends of their sign's range.
    function automatic [5:0] sample_of(input bit negative);
        integer choice;
        begin
            choice = pick(8);
            if (negative) begin
                case (choice)
                    0: sample_of = 6'b111111;
                    1: sample_of = 6'b100000;
                    2: sample_of = 6'b111110;
                    default: sample_of = {1'b1, 5'(pick(32))};
                endcase
            end else begin
                case (choice)
                    0: sample_of = 6'b000000;
                    1: sample_of = 6'b011111;
                    2: sample_of = 6'b000001;
                    default: sample_of = {1'b0, 5'(pick(32))};
                endcase
            end
        end
    endfunction

    task automatic new_word;
        reg [SPAN-1:0] signs [0:3];
        reg [TAPS-1:0] pattern [0:3];
        integer        lane;
        integer        sample;
        integer        offset;
        integer        flips;
        begin
            if (style_left == 0) begin
                word_style = pick(7);
                style_left = 1 + pick(12);
            end
            style_left = style_left - 1;

            for (lane = 0; lane < 4; lane = lane + 1) begin
                for (sample = 0; sample < SPAN; sample = sample + 1) begin
                    signs[lane][sample] = $urandom % 2;
                end
            end
            case (word_style)
                1: begin
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        signs[lane] = {SPAN{1'b0}};
                    end
                end
                2: begin
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        signs[lane] = {SPAN{1'b1}};
                    end
                end
                3: begin
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        signs[lane] = {SPAN{chance(50)}};
                    end
                end
                4, 5: begin
                    // pilot at an even lag, partly disturbed
                    pattern[0] = tmpl_xi;
                    pattern[1] = tmpl_xq;
                    pattern[2] = chance(50) ? tmpl_yi : tmpl_xi;
                    pattern[3] = chance(50) ? tmpl_yq : tmpl_xq;
                    offset = 2 * pick(8);
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        signs[lane][offset +: TAPS] = pattern[lane];
                        for (flips = pick(4); flips > 0; flips = flips - 1) begin
                            sample = offset + pick(TAPS);
                            signs[lane][sample] = !signs[lane][sample];
                        end
                    end
                end
                default: begin
                end
            endcase

            for (lane = 0; lane < 4; lane = lane + 1) begin
                for (sample = 0; sample < 16; sample = sample + 1) begin
                    word_data[96 * lane + 6 * sample +: 6] = sample_of(signs[lane][sample]);
                end
                word_lookahead[LOOK * lane +: LOOK] = signs[lane][16 +: LOOK];
            end
        end
    endtask

    task automatic junk_word;
        integer index;
        begin
            if (chance(50)) begin
                word_data = {384{1'b1}};
                word_lookahead = {4*LOOK{1'b1}};
            end else begin
                for (index = 0; index < 12; index = index + 1) begin
                    word_data[32 * index +: 32] = $urandom;
                end
                for (index = 0; index < 4 * LOOK; index = index + 1) begin
                    word_lookahead[index] = $urandom % 2;
                end
            end
            word_addr = 8'($urandom);
        end
    endtask

    // A disable or reset restarts the address count, at zero as the top does
    // or at a random address to reach every row sooner.
    task automatic restart_addresses;
        begin
            address_count = chance(50) ? 8'h00 : 8'($urandom);
            recent_count = 0;
        end
    endtask

    // CONTROL
    task automatic drive_control;
        begin
            if (reset_left > 0) begin
                reset_left = reset_left - 1;
                rst_n = 1'b0;
            end else if (chance(1) && pick(3) == 0) begin
                reset_left = pick(6);
                rst_n = 1'b0;
                if (chance(50)) begin
                    disabled_left = reset_left + 1 + pick(4);
                end
                restart_addresses();
            end else begin
                rst_n = 1'b1;
            end

            // Templates only change while enable has been low for a cycle.
            if (disabled_left > 0) begin
                if (!enable && chance(40)) begin
                    new_templates();
                end
                disabled_left = disabled_left - 1;
                enable = 1'b0;
            end else if (chance(1) && pick(2) == 0) begin
                disabled_left = chance(20) ? 20 + pick(30) : pick(10);
                enable = 1'b0;
                restart_addresses();
            end else begin
                enable = 1'b1;
            end
        end
    endtask

    // Address of a valid bypass entry in the model, often the next one to
    // be replaced, or -1
    function automatic integer entry_address;
        integer entry;
        integer found;
        begin
            entry_address = -1;
            found = 0;
            if (entry_valid[next_entry] && chance(50)) begin
                return entry_addr[next_entry];
            end
            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
                if (entry_valid[entry]) begin
                    found = found + 1;
                    if (pick(found) == 0) begin
                        entry_address = entry_addr[entry];
                    end
                end
            end
        end
    endfunction

    // WORD STREAM
    task automatic drive_words;
        integer held;
        begin
            if (chance(2)) begin
                gap_percent = pick(4) * 15;
            end
            if (gap_left > 0) begin
                gap_left = gap_left - 1;
                word_valid = 1'b0;
                junk_word();
            end else begin
                word_valid = 1'b1;
                new_word();
                word_addr = address_count;

                // Some words go to an address in use, so a bypass entry
                // is replaced or superseded.
                if (chance(8)) begin
                    held = entry_address();
                    if (held >= 0 && chance(60)) begin
                        word_addr = held[ADDR_W-1:0];
                    end else if (recent_count > 0) begin
                        word_addr = recent_addr[pick(recent_count)];
                    end
                end
                address_count = address_count + 8'd1;
                recent_addr[recent_next] = word_addr;
                recent_next = (recent_next + 1) % 8;
                recent_count = (recent_count < 8) ? recent_count + 1 : 8;
                if (chance(gap_percent)) begin
                    gap_left = chance(10) ? 5 + pick(20) : 1 + pick(3);
                end
            end
        end
    endtask

    // HISTORY READS
    task automatic drive_reads;
        integer choice;
        integer held;
        begin
            if (chance(2)) begin
                read_percent = 5 + pick(5) * 12;
            end
            if (read_left > 0) begin
                read_left = read_left - 1;
                rd_req = 1'b1;
            end else if (chance(read_percent)) begin
                read_left = chance(30) ? pick(4) : 0;
                rd_req = 1'b1;
            end else begin
                rd_req = 1'b0;
            end

            choice = pick(100);
            held = entry_address();
            if (!rd_req) begin
                rd_addr = 8'($urandom);
            end else if (choice < 30 && held >= 0) begin
                rd_addr = held[ADDR_W-1:0];
            end else if (choice < 70 && recent_count > 0) begin
                rd_addr = recent_addr[pick(recent_count)];
            end else if (choice < 73 && word_valid) begin
                rd_addr = word_addr;
            end else begin
                rd_addr = 8'($urandom);
            end
        end
    endtask

    // MAIN
    initial begin : main
        integer cycle;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("fsc_slice_tb: seed %0d, N = %0d, %0d cycles", seed, TAPS, CYCLES);

        // Inputs stay defined from time zero, in reset and disabled.
        new_templates();
        junk_word();
        restart_addresses();

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            step_model();
            if (clk_edge >= CHECK_FROM) begin
                check_outputs();
            end

            if (cycle < 10) begin
                rst_n = 1'b0;
                enable = 1'b0;
                word_valid = 1'b0;
                rd_req = 1'b0;
                junk_word();
            end else if (cycle < 14) begin
                rst_n = 1'b1;
                enable = 1'b0;
                word_valid = 1'b0;
                junk_word();
                drive_reads();
            end else if (cycle < CYCLES - 20) begin
                drive_control();
                drive_words();
                drive_reads();
            end else begin
                // drain
                rst_n = 1'b1;
                enable = 1'b1;
                word_valid = 1'b0;
                rd_req = 1'b0;
                junk_word();
            end
        end

        $display("candidates compared %0d (%0d lost to a reset or disable), idle outputs %0d, reads compared %0d (bypass %0d, lost reports %0d, %0d of unwritten rows)",
                 candidates_compared, candidates_lost, idle_compared, reads_compared, bypass_reads,
                 lost_reports, reads_unknown);
        $display("history events: hits %0d, drops into a free entry %0d, drops clearing another entry of their address %0d, drops into the entry of their address %0d, entries superseded by the SRAM write %0d, words lost %0d, entries cleared while not running %0d, reads and writes of one address %0d",
                 count_hit, count_drop_free, count_drop_same, count_drop_own, count_superseded,
                 count_lost, count_cleared, count_same_address);
        if (candidates_compared == 0) begin
            fail("no candidate compared");
        end
        if (reads_compared == 0) begin
            fail("no read compared");
        end
        if (count_hit == 0 || count_drop_free == 0 || count_drop_same == 0 || count_drop_own == 0 ||
            count_superseded == 0 || count_lost == 0 || count_cleared == 0 || count_same_address == 0) begin
            fail("a history event did not occur");
        end
        finish_run();
    end

endmodule

// Self-checking top-level testbench of the pilot acquisition correlator.
`timescale 1ns/1ps
`include "fsc_defines.vh"

module fsc_tb;

    // CONSTANTS
    localparam integer CASE_MAX      = 65536;
    localparam integer LOG_SIZE      = 4096;
    localparam integer SCAN_W        = `FSC_SCAN_W;
    localparam integer SEED_LATENCY  = 8;
    localparam integer FAIL_LIMIT    = 40;
    localparam [31:0]  CASE_MAGIC    = 32'h4653_4301;
    localparam [31:0]  ID_BASE       = 32'h4653_4300;
    localparam [31:0]  REVISION      = 32'h0000_0108;
    localparam [3:0]   NODE_ID       = 4'h3;
    localparam real    RING_PERIOD   = 4.0;
    localparam real    RING_PHASE    = 1.3171;

    localparam [3:0] OP_WRITE = 4'h1;
    localparam [3:0] OP_READ  = 4'h2;

    localparam [7:0] REG_CTRL      = 8'h00;
    localparam [7:0] REG_STATUS    = 8'h01;
    localparam [7:0] REG_FRAME     = 8'h02;
    localparam [7:0] REG_HOLDOFF   = 8'h03;
    localparam [7:0] REG_THRESHOLD = 8'h04;
    localparam [7:0] REG_SKIPPED   = 8'h05;
    localparam [7:0] REG_SEEDS     = 8'h06;
    localparam [7:0] REG_WEAK_HELD = 8'h07;
    localparam [7:0] REG_TMPL_XI   = 8'h10;
    localparam [7:0] REG_REVISION  = 8'h1E;
    localparam [7:0] REG_ID        = 8'h1F;

    localparam [7:0] ST_DONE       = 8'h00;
    localparam [7:0] ST_CORE_RESET = 8'h01;
    localparam [7:0] ST_PROTECTED  = 8'h02;
    localparam [7:0] ST_UNMAPPED   = 8'h03;

    localparam integer MODE_IDLE  = 0;
    localparam integer MODE_JUNK  = 1;
    localparam integer MODE_WORDS = 2;

    // Expected output of the ring node for the byte sampled one edge earlier.
    localparam integer RING_NONE    = 0;
    localparam integer RING_FORWARD = 1;
    localparam integer RING_REPLY   = 2;

    // DUT SIGNALS
    reg                 clk = 1'b0;
    reg                 rst_n = 1'b0;
    reg                 ring_clk = 1'b0;
    reg                 ring_rst_n = 1'b0;
    reg  [1535:0]       stream_data = {1536{1'b1}};
    reg                 stream_valid = 1'b0;
    wire [63:0]         seed_data;
    wire                seed_valid;
    reg  [7:0]          ring_in_data = 8'h00;
    reg                 ring_in_strobe = 1'b0;
    wire [7:0]          ring_out_data;
    wire                ring_out_strobe;
    reg                 scan_en = 1'b0;
    reg  [SCAN_W-1:0]   scan_in = {SCAN_W{1'b0}};
    wire [SCAN_W-1:0]   scan_out;

    fsc_top dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .stream_data     (stream_data),
        .stream_valid    (stream_valid),
        .seed_data       (seed_data),
        .seed_valid      (seed_valid),
        .ring_in_data    (ring_in_data),
        .ring_in_strobe  (ring_in_strobe),
        .ring_out_data   (ring_out_data),
        .ring_out_strobe (ring_out_strobe),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // RESULTS
    integer clk_edge = 0;
    integer core_reset_run = 0;
    integer fail_count = 0;
    reg     run_over = 1'b0;

    task automatic finish_run;
        begin
            if (!run_over) begin
                run_over = 1'b1;
                $display("FIGURE cycles %0d", clk_edge);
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
            $display("BENCH FAIL t=%0.1f ns: %s", $realtime, message);
            if (fail_count >= FAIL_LIMIT) begin
                $display("BENCH FAIL too many failures, run stopped");
                finish_run();
            end
        end
    endtask

    // CLOCKS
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

    // The ring clock starts on an odd phase so its edges drift against clk.
    initial begin
        #(RING_PHASE);
        forever begin
            #(RING_PERIOD / 2.0) ring_clk = 1'b1;
            #(RING_PERIOD / 2.0) ring_clk = 1'b0;
        end
    end

    // CASE FILE
    reg [31:0] case_mem [0:CASE_MAX-1];
    string     test_name = "";
    string     case_dir = "tests/cases/";
    reg        case_ready = 1'b0;
    real       watchdog_end = 0.0;
    reg        verbose = 1'b0;
    integer    case_taps = 0;
    integer    word_total = 0;
    integer    override_count = 0;
    integer    override_base = 0;
    integer    seed_count = 0;
    integer    seed_base = 0;
    integer    event_count = 0;
    integer    event_base = 0;
    reg [31:0] template_mask = 32'h0;

    task automatic load_case(input string name);
        string path;
        integer index;
        begin
            for (index = 0; index < CASE_MAX; index = index + 1) begin
                case_mem[index] = 32'h0;
            end
            test_name = name;
            path = {case_dir, test_name, ".hex"};
            $readmemh(path, case_mem);
            if (case_mem[0] !== CASE_MAGIC) begin
                fail($sformatf("%s: bad magic word %h", path, case_mem[0]));
                finish_run();
            end
            case_taps = case_mem[1];
            word_total = case_mem[13];
            override_count = case_mem[14];
            override_base = case_mem[15];
            seed_count = case_mem[16];
            seed_base = case_mem[17];
            event_count = case_mem[18];
            event_base = case_mem[19];
            template_mask = (case_taps >= 32) ? 32'hFFFF_FFFF : ((32'h1 << case_taps) - 32'h1);
            if (word_total < 1 || word_total > CASE_MAX) begin
                fail($sformatf("word count %0d out of range", word_total));
                finish_run();
            end
            if (case_mem[10] > 6 || case_mem[9] == 32'h0) begin
                fail("bad noise parameters in the case");
                finish_run();
            end
            $display("case %s: N=%0d words=%0d overrides=%0d seeds=%0d events=%0d",
                     test_name, case_taps, word_total, override_count, seed_count, event_count);
            watchdog_end = $realtime + clk_period * word_total * (2.0 + case_mem[12]) + 200000.0 +
                           20000.0 * event_count;
            case_ready = 1'b1;
        end
    endtask

    // WATCHDOG
    // Each case loaded moves the deadline on.
    initial begin
        wait (case_ready);
        while ($realtime < watchdog_end) begin
            #(watchdog_end - $realtime);
        end
        fail("watchdog expired");
        finish_run();
    end

    // CORE CLOCK EDGES AND RESET MODEL
    // core_reset_run counts the consecutive edges at which the two-flop reset synchronizer holds the core in reset.
    reg     core_sync_1 = 1'b0;
    reg     core_sync_2 = 1'b0;

    always @(posedge clk) begin
        clk_edge = clk_edge + 1;
        if (!core_sync_2) begin
            core_reset_run = core_reset_run + 1;
        end else begin
            core_reset_run = 0;
        end
        core_sync_2 = core_sync_1;
        core_sync_1 = rst_n;
    end

    // STREAM GENERATOR
    integer    stream_mode = MODE_IDLE;
    integer    words_sent = 0;
    integer    words_stop = 0;
    integer    gap_left = 0;
    integer    override_next = 0;
    reg [31:0] noise_state = 32'h1;
    reg [31:0] gap_state = 32'h0;
    integer    sample_edge [0:CASE_MAX-1];
    reg [1535:0] next_word = {1536{1'b1}};
    // Release 1.4 timed events: the next word is not sampled before this edge.
    integer    stream_resume_edge = 0;

    function automatic [31:0] xorshift(input [31:0] state);
        reg [31:0] value;
        begin
            value = state;
            value = value ^ (value << 13);
            value = value ^ (value >> 17);
            value = value ^ (value << 5);
            xorshift = value;
        end
    endfunction

    task automatic build_word(input integer word_number);
        integer lane;
        integer sample;
        integer noise_bits;
        integer level;
        reg [31:0] entry;
        reg [31:0] lanes;
        begin
            noise_bits = case_mem[10];
            for (lane = 0; lane < 4; lane = lane + 1) begin
                for (sample = 0; sample < 64; sample = sample + 1) begin
                    noise_state = xorshift(noise_state);
                    if (noise_bits == 0) begin
                        level = 0;
                    end else begin
                        level = ((noise_state >> 8) & ((1 << noise_bits) - 1)) - (1 << (noise_bits - 1));
                    end
                    next_word[384 * lane + 6 * sample +: 6] = level[5:0];
                end
            end

            // Overrides are sorted by global sample index.
            while (override_next < override_count &&
                   (case_mem[override_base + 2 * override_next] >> 6) <= word_number) begin
                entry = case_mem[override_base + 2 * override_next];
                lanes = case_mem[override_base + 2 * override_next + 1];
                if ((entry >> 6) < word_number) begin
                    fail($sformatf("override %0d (G=%0d) out of order", override_next, entry));
                end else begin
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        next_word[384 * lane + 6 * entry[5:0] +: 6] = lanes[6 * lane +: 6];
                    end
                end
                override_next = override_next + 1;
            end
        end
    endtask

    // Inputs change on the falling edge, so edge clk_edge + 1 samples them.
    always @(negedge clk) begin
        if (stream_mode == MODE_WORDS && gap_left == 0 && words_sent < words_stop &&
            clk_edge + 1 >= stream_resume_edge) begin
            build_word(words_sent);
            stream_valid = 1'b1;
            stream_data = next_word;
            sample_edge[words_sent] = clk_edge + 1;
            words_sent = words_sent + 1;
            if (case_mem[11] != 32'h0) begin
                gap_state = xorshift(gap_state);
                gap_left = (gap_state >> 8) & case_mem[12];
            end
        end else if (stream_mode == MODE_JUNK) begin
            stream_valid = 1'b1;
            stream_data = {1536{1'b1}};
        end else begin
            if (stream_mode == MODE_WORDS && gap_left > 0) begin
                gap_left = gap_left - 1;
            end
            stream_valid = 1'b0;
            stream_data = {1536{1'b1}};
        end
    end

    // SEED MONITOR
    reg        monitor_on = 1'b0;
    integer    seed_next = 0;
    integer    seeds_matched = 0;
    integer    seeds_since_reset = 0;
    integer    first_seed_edge = -1;
    integer    last_seed_word = -1;
    reg [63:0] last_seed = 64'h0;
    reg        scan_reported = 1'b0;

    always @(negedge clk) begin
        if (monitor_on && !run_over) begin
            if ($isunknown(seed_valid)) begin
                fail("seed_valid is unknown");
            end
            if ($isunknown(scan_out) && !scan_reported) begin
                scan_reported = 1'b1;
                fail($sformatf("scan_out is unknown (%b)", scan_out));
            end
            if (seed_valid === 1'b1) begin
                check_seed();
            end else begin
                check_missing_seed();
                if (core_reset_run >= 3) begin
                    if (seed_data !== 64'h0) begin
                        fail($sformatf("seed_data %h during core reset", seed_data));
                    end
                    last_seed = 64'h0;
                    seeds_since_reset = 0;
                end else if (core_reset_run == 0 && seed_data !== last_seed) begin
                    fail($sformatf("seed_data changed to %h without seed_valid (held %h)", seed_data, last_seed));
                    last_seed = seed_data;
                end
            end
        end
    end

    task automatic check_seed;
        integer word;
        integer expected_edge;
        reg [63:0] expected;
        begin
            if (verbose) begin
                $display("seed at edge %0d: %h", clk_edge, seed_data);
            end
            if (seed_next >= seed_count) begin
                fail($sformatf("unexpected seed %h at edge %0d (all %0d expected seeds seen)",
                               seed_data, clk_edge, seed_count));
            end else begin
                word = case_mem[seed_base + 3 * seed_next];
                expected = {case_mem[seed_base + 3 * seed_next + 1], case_mem[seed_base + 3 * seed_next + 2]};
                if (word >= words_sent) begin
                    fail($sformatf("seed %0d (%h) at edge %0d before its frame start word %0d was sent",
                                   seed_next, seed_data, clk_edge, word));
                end else begin
                    expected_edge = sample_edge[word] + SEED_LATENCY;
                    if (clk_edge != expected_edge) begin
                        fail($sformatf("seed %0d at edge %0d, expected at edge %0d (word %0d sampled at %0d)",
                                       seed_next, clk_edge, expected_edge, word, sample_edge[word]));
                    end
                end
                if (seed_data !== expected) begin
                    fail($sformatf("seed %0d data %h, expected %h", seed_next, seed_data, expected));
                end else if (word < words_sent && clk_edge == sample_edge[word] + SEED_LATENCY) begin
                    seeds_matched = seeds_matched + 1;
                end
                if (first_seed_edge < 0) begin
                    first_seed_edge = clk_edge;
                end
                last_seed_word = word;
                seed_next = seed_next + 1;
            end
            last_seed = seed_data;
            seeds_since_reset = seeds_since_reset + 1;
        end
    endtask

    task automatic check_missing_seed;
        integer word;
        begin
            if (seed_next < seed_count) begin
                word = case_mem[seed_base + 3 * seed_next];
                if (word < words_sent && clk_edge > sample_edge[word] + SEED_LATENCY) begin
                    fail($sformatf("seed %0d (%h%h) missing at edge %0d", seed_next,
                                   case_mem[seed_base + 3 * seed_next + 1],
                                   case_mem[seed_base + 3 * seed_next + 2],
                                   sample_edge[word] + SEED_LATENCY));
                    seed_next = seed_next + 1;
                end
            end
        end
    endtask

    // RING EDGES AND NODE MODEL
    // The model follows the node's synchronized reset and the packet boundaries, and sets per edge what ring_out must carry.
    integer ring_edge = 0;
    reg     ring_sync_1 = 1'b0;
    reg     ring_sync_2 = 1'b0;
    reg     ring_reset_at [0:LOG_SIZE-1];
    integer ring_expect [0:LOG_SIZE-1];
    reg [7:0] ring_expect_data [0:LOG_SIZE-1];
    reg     run_strobe = 1'b0;
    integer run_index = 0;
    reg     run_tainted = 1'b0;
    reg     run_ours = 1'b0;

    always @(posedge ring_clk) begin : ring_model
        integer slot;
        integer next_slot;
        reg     in_reset;
        ring_edge = ring_edge + 1;
        slot = ring_edge % LOG_SIZE;
        next_slot = (ring_edge + 1) % LOG_SIZE;
        in_reset = !ring_sync_2;
        ring_reset_at[slot] = in_reset;

        if (ring_in_strobe) begin
            if (!run_strobe) begin
                run_index = 0;
                run_tainted = in_reset;
                run_ours = (ring_in_data[7:4] == NODE_ID) && (ring_in_data[3:0] == OP_WRITE || ring_in_data[3:0] == OP_READ);
            end else begin
                run_index = run_index + 1;
                if (in_reset) begin
                    run_tainted = 1'b1;
                end
            end
        end
        run_strobe = ring_in_strobe;

        ring_expect_data[next_slot] = ring_in_data;
        if (!ring_in_strobe || run_tainted) begin
            ring_expect[next_slot] = RING_NONE;
        end else if (run_ours && run_index >= 12 && run_index <= 16) begin
            ring_expect[next_slot] = RING_REPLY;
        end else begin
            ring_expect[next_slot] = RING_FORWARD;
        end

        ring_sync_2 = ring_sync_1;
        ring_sync_1 = ring_rst_n;
    end

    reg ring_monitor_on = 1'b0;

    always @(negedge ring_clk) begin : ring_monitor
        integer slot;
        slot = ring_edge % LOG_SIZE;
        if (ring_monitor_on && !run_over) begin
            if ($isunknown(ring_out_strobe)) begin
                fail("ring_out_strobe is unknown");
            end else if (ring_reset_at[slot]) begin
                if (ring_out_strobe !== 1'b0 || ring_out_data !== 8'h00) begin
                    fail($sformatf("ring_out %b/%h while the node is in reset", ring_out_strobe, ring_out_data));
                end
            end else if (ring_expect[slot] == RING_NONE) begin
                if (ring_out_strobe !== 1'b0) begin
                    fail($sformatf("ring_out_strobe high at ring edge %0d where no byte is due", ring_edge));
                end
            end else if (ring_out_strobe !== 1'b1) begin
                fail($sformatf("ring_out_strobe low at ring edge %0d where a byte is due", ring_edge));
            end else if (ring_expect[slot] == RING_FORWARD && ring_out_data !== ring_expect_data[slot]) begin
                fail($sformatf("ring_out_data %h at ring edge %0d, forwarded byte was %h",
                               ring_out_data, ring_edge, ring_expect_data[slot]));
            end
        end
    end

    // RING MASTER
    // A packet is sent from a falling edge of ring_clk; each reply byte is read from ring_out one edge after its byte.
    reg [7:0] packet [0:63];
    reg [7:0] reply [0:63];
    integer   packet_length = 17;
    integer   ring_reset_byte = -1;
    integer   ring_reset_cycles = 0;
    integer   core_pulse_byte = -1;
    real      core_pulse_delay = 0.0;
    integer   core_pulse_cycles = 0;
    reg       ring_busy = 1'b0;

    task automatic core_pulse(input real delay, input integer cycles);
        begin
            #(delay);
            @(negedge clk);
            rst_n = 1'b0;
            repeat (cycles) @(negedge clk);
            rst_n = 1'b1;
        end
    endtask

    task automatic ring_send(input integer idle_after);
        integer index;
        begin
            if (ring_clk) begin
                @(negedge ring_clk);
            end
            for (index = 0; index < packet_length; index = index + 1) begin
                if (index == ring_reset_byte) begin
                    ring_rst_n = 1'b0;
                end
                if (ring_reset_byte >= 0 && index == ring_reset_byte + ring_reset_cycles) begin
                    ring_rst_n = 1'b1;
                end
                if (index == core_pulse_byte) begin
                    fork
                        core_pulse(core_pulse_delay, core_pulse_cycles);
                    join_none
                end
                ring_in_strobe = 1'b1;
                ring_in_data = packet[index];
                @(negedge ring_clk);
                if (index > 0) begin
                    reply[index - 1] = ring_out_data;
                end
            end
            ring_in_strobe = 1'b0;
            ring_in_data = 8'h00;
            @(negedge ring_clk);
            reply[packet_length - 1] = ring_out_data;
            if (ring_reset_byte >= 0) begin
                ring_rst_n = 1'b1;
            end
            repeat (idle_after - 1) @(negedge ring_clk);
            ring_reset_byte = -1;
            core_pulse_byte = -1;
        end
    endtask

    task automatic build_access(input [7:0] header, input [7:0] address, input [31:0] value, input integer length);
        integer index;
        begin
            packet_length = length;
            for (index = 0; index < length; index = index + 1) begin
                packet[index] = 8'hC0 + index[7:0];
            end
            packet[0] = header;
            packet[1] = address;
            packet[2] = value[7:0];
            packet[3] = value[15:8];
            packet[4] = value[23:16];
            packet[5] = value[31:24];
        end
    endtask

    task automatic ring_transfer(input [3:0] op, input [7:0] address, input [31:0] value,
                                 output [7:0] status, output [31:0] data);
        begin
            build_access({NODE_ID, op}, address, value, 17);
            ring_send(1);
            status = reply[16];
            data = {reply[15], reply[14], reply[13], reply[12]};
        end
    endtask

    // REGISTER MODEL
    reg        model_enable = 1'b0;
    reg        model_hold_weak = 1'b0;
    reg        model_sticky = 1'b0;
    reg        model_weak_seen = 1'b0;
    reg [15:0] model_frame = 16'd1024;
    reg [5:0]  model_holdoff = 6'd32;
    reg [12:0] model_threshold = 13'd512;
    reg [31:0] model_template [0:3];
    reg        counters_known = 1'b1;

    task automatic model_reset;
        integer index;
        begin
            model_enable = 1'b0;
            model_hold_weak = 1'b0;
            model_sticky = 1'b0;
            model_weak_seen = 1'b0;
            model_frame = 16'd1024;
            model_holdoff = 6'd32;
            model_threshold = 13'd512;
            for (index = 0; index < 4; index = index + 1) begin
                model_template[index] = 32'h0;
            end
        end
    endtask

    function automatic bit is_mapped(input [7:0] address);
        is_mapped = (address <= REG_WEAK_HELD) || (address >= REG_TMPL_XI && address <= REG_TMPL_XI + 8'd3) ||
                    (address == REG_REVISION) || (address == REG_ID);
    endfunction

    function automatic bit is_protected(input [7:0] address);
        is_protected = (address >= REG_FRAME && address <= REG_THRESHOLD) ||
                       (address >= REG_TMPL_XI && address <= REG_TMPL_XI + 8'd3);
    endfunction

    function automatic [31:0] model_value(input [7:0] address);
        case (address)
            REG_CTRL:      model_value = {30'h0, model_hold_weak, model_enable};
            REG_STATUS:    model_value = {29'h0, model_weak_seen, model_sticky, model_enable};
            REG_FRAME:     model_value = {16'h0, model_frame};
            REG_HOLDOFF:   model_value = {26'h0, model_holdoff};
            REG_THRESHOLD: model_value = {19'h0, model_threshold};
            REG_REVISION:  model_value = REVISION;
            REG_ID:        model_value = ID_BASE + case_taps;
            REG_SKIPPED,
            REG_SEEDS,
            REG_WEAK_HELD: model_value = 32'h0;
            default:       model_value = (address >= REG_TMPL_XI && address <= REG_TMPL_XI + 8'd3) ?
                                         model_template[address - REG_TMPL_XI] : 32'h0;
        endcase
    endfunction

    task automatic model_write(input [7:0] address, input [31:0] value);
        begin
            case (address)
                REG_CTRL: begin
                    model_enable = value[0];
                    model_hold_weak = value[1];
                end
                REG_STATUS: begin
                    if (value[1]) model_sticky = 1'b0;
                    if (value[2]) model_weak_seen = 1'b0;
                end
                REG_FRAME:     model_frame = (value[15:0] < 16'd256) ? 16'd256 : value[15:0];
                REG_HOLDOFF:   model_holdoff = (value[5:0] < 6'd2) ? 6'd2 : value[5:0];
                REG_THRESHOLD: model_threshold = value[12:0];
                default: begin
                    if (address >= REG_TMPL_XI && address <= REG_TMPL_XI + 8'd3) begin
                        model_template[address - REG_TMPL_XI] = value & template_mask;
                    end
                end
            endcase
        end
    endtask

    function automatic string register_name(input [7:0] address);
        case (address)
            REG_CTRL:      register_name = "CTRL";
            REG_STATUS:    register_name = "STATUS";
            REG_FRAME:     register_name = "FRAME_WORDS";
            REG_HOLDOFF:   register_name = "HOLDOFF_WORDS";
            REG_THRESHOLD: register_name = "THRESHOLD";
            REG_SKIPPED:   register_name = "SKIPPED";
            REG_SEEDS:     register_name = "SEEDS";
            REG_WEAK_HELD: register_name = "WEAK_HELD";
            8'h10:         register_name = "TMPL_XI";
            8'h11:         register_name = "TMPL_XQ";
            8'h12:         register_name = "TMPL_YI";
            8'h13:         register_name = "TMPL_YQ";
            REG_REVISION:  register_name = "REVISION";
            REG_ID:        register_name = "ID";
            default:       register_name = $sformatf("address %h", address);
        endcase
    endfunction

    // CHECKED ACCESSES
    // A read carries write data too, which the core must ignore.
    task automatic check_read_carrying(input [7:0] address, input [31:0] value);
        reg [7:0]  status;
        reg [31:0] data;
        reg [31:0] expected;
        begin
            ring_transfer(OP_READ, address, value, status, data);
            expected = model_value(address);
            if (!is_mapped(address)) begin
                if (status !== ST_UNMAPPED || data !== 32'h0) begin
                    fail($sformatf("read of %s: status %h data %h, expected 03 and 0", register_name(address), status, data));
                end
            end else if (status !== ST_DONE) begin
                fail($sformatf("read of %s: status %h", register_name(address), status));
            end else if ((address != REG_SKIPPED && address != REG_SEEDS && address != REG_WEAK_HELD) ||
                         counters_known) begin
                if (data !== expected) begin
                    fail($sformatf("read of %s: %h, expected %h", register_name(address), data, expected));
                end
            end
        end
    endtask

    task automatic check_read(input [7:0] address);
        check_read_carrying(address, 32'h0);
    endtask

    task automatic check_write(input [7:0] address, input [31:0] value);
        reg [7:0]  status;
        reg [31:0] data;
        reg [31:0] old_value;
        begin
            old_value = model_value(address);
            ring_transfer(OP_WRITE, address, value, status, data);
            if (!is_mapped(address)) begin
                if (status !== ST_UNMAPPED || data !== 32'h0) begin
                    fail($sformatf("write of %s: status %h data %h, expected 03 and 0", register_name(address), status, data));
                end
            end else if (is_protected(address) && model_enable) begin
                model_sticky = 1'b1;
                if (verbose) begin
                    $display("protected write of %s: status %h data %h", register_name(address), status, data);
                end
                // An ignored write may return either the unchanged value or 0.
                if (status !== ST_PROTECTED || (data !== old_value && data !== 32'h0)) begin
                    fail($sformatf("protected write of %s while enabled: status %h data %h, expected 02 and %h",
                                   register_name(address), status, data, old_value));
                end
            end else begin
                model_write(address, value);
                if (status !== ST_DONE || data !== model_value(address)) begin
                    fail($sformatf("write of %s = %h: status %h data %h, expected 00 and %h",
                                   register_name(address), value, status, data, model_value(address)));
                end
            end
        end
    endtask

    // Right after a core reset the node may still answer 01, and such a write must not take effect.
    task automatic write_after_reset(input [7:0] address, input [31:0] value);
        reg [7:0]  status;
        reg [31:0] data;
        integer    attempt;
        begin
            status = ST_CORE_RESET;
            for (attempt = 0; attempt < 8 && status === ST_CORE_RESET; attempt = attempt + 1) begin
                ring_transfer(OP_WRITE, address, value, status, data);
                if (status === ST_CORE_RESET && data !== 32'h0) begin
                    fail($sformatf("write of %s answered 01 with data %h", register_name(address), data));
                end
            end
            model_write(address, value);
            if (status !== ST_DONE || data !== model_value(address)) begin
                fail($sformatf("write of %s = %h after reset: status %h data %h, expected 00 and %h",
                               register_name(address), value, status, data, model_value(address)));
            end
        end
    endtask

    task automatic read_after_reset(input [7:0] address, output [7:0] status, output [31:0] data);
        integer attempt;
        begin
            status = ST_CORE_RESET;
            for (attempt = 0; attempt < 8 && status === ST_CORE_RESET; attempt = attempt + 1) begin
                ring_transfer(OP_READ, address, 32'h0, status, data);
                if (status === ST_CORE_RESET && data !== 32'h0) begin
                    fail($sformatf("read of %s answered 01 with data %h", register_name(address), data));
                end
            end
        end
    endtask

    task automatic read_counter(input [7:0] address, output [31:0] data);
        reg [7:0] status;
        begin
            ring_transfer(OP_READ, address, 32'h0, status, data);
            if (status !== ST_DONE) begin
                fail($sformatf("read of %s: status %h", register_name(address), status));
            end
        end
    endtask

    // Release 1.4: writes to the addresses one bit away from WEAK_HELD other than
    // SKIPPED and SEEDS (checked below) must leave all three counts alone.
    task automatic check_weak_held_decode(input [31:0] skipped, input [31:0] seeds, input [31:0] weak_held);
        integer    index;
        reg [31:0] skipped_now;
        reg [31:0] seeds_now;
        reg [31:0] weak_held_now;
        begin
            for (index = 2; index < 8; index = index + 1) begin
                check_write(REG_WEAK_HELD ^ (8'h01 << index), 32'hFFFF_FFFF);
            end
            read_counter(REG_SKIPPED, skipped_now);
            read_counter(REG_SEEDS, seeds_now);
            read_counter(REG_WEAK_HELD, weak_held_now);
            if (skipped_now !== skipped || seeds_now !== seeds || weak_held_now !== weak_held) begin
                fail($sformatf("SKIPPED %0d, SEEDS %0d and WEAK_HELD %0d after writes to other addresses, expected %0d, %0d and %0d",
                               skipped_now, seeds_now, weak_held_now, skipped, seeds, weak_held));
            end
        end
    endtask

    // Writes to every address one bit away from SKIPPED or SEEDS must leave both
    // counts alone, and each clear must reach its own counter only.
    task automatic check_counter_decode(input [31:0] skipped, input [31:0] seeds);
        integer    index;
        reg [31:0] skipped_now;
        reg [31:0] seeds_now;
        reg [31:0] weak_held_now;
        begin
            for (index = 0; index < 8; index = index + 1) begin
                check_write(REG_SKIPPED ^ (8'h01 << index), 32'hFFFF_FFFE);
                check_write(REG_SEEDS ^ (8'h01 << index), 32'hFFFF_FFFE);
            end
            check_read(REG_CTRL);
            check_read(REG_STATUS);
            read_counter(REG_SKIPPED, skipped_now);
            read_counter(REG_SEEDS, seeds_now);
            if (skipped_now !== skipped || seeds_now !== seeds) begin
                fail($sformatf("SKIPPED %0d and SEEDS %0d after writes to other addresses, expected %0d and %0d",
                               skipped_now, seeds_now, skipped, seeds));
            end
            // Release 1.4: SKIPPED ^ 0x02 and SEEDS ^ 0x01 are WEAK_HELD, and a write of any value clears it.
            read_counter(REG_WEAK_HELD, weak_held_now);
            if (weak_held_now !== 32'h0) begin
                fail($sformatf("WEAK_HELD %0d after writes of fffffffe to it, expected 0", weak_held_now));
            end

            check_write(REG_SEEDS, 32'h0);
            read_counter(REG_SKIPPED, skipped_now);
            read_counter(REG_SEEDS, seeds_now);
            if (skipped_now !== skipped || seeds_now !== 32'h0) begin
                fail($sformatf("SKIPPED %0d and SEEDS %0d after a write to SEEDS, expected %0d and 0",
                               skipped_now, seeds_now, skipped));
            end

            check_write(REG_SKIPPED, 32'h0);
            read_counter(REG_SKIPPED, skipped_now);
            read_counter(REG_SEEDS, seeds_now);
            if (skipped_now !== 32'h0 || seeds_now !== 32'h0) begin
                fail($sformatf("SKIPPED %0d and SEEDS %0d after a write to SKIPPED, expected 0 and 0",
                               skipped_now, seeds_now));
            end
            check_write(REG_STATUS, 32'h2);
            check_read(REG_STATUS);
        end
    endtask

    // CONFIGURATION
    task automatic program_configuration(input bit after_reset);
        integer index;
        begin
            if (after_reset) begin
                write_after_reset(REG_FRAME, case_mem[2]);
            end else begin
                check_write(REG_FRAME, case_mem[2]);
            end
            check_write(REG_HOLDOFF, case_mem[3]);
            check_write(REG_THRESHOLD, case_mem[4]);
            for (index = 0; index < 4; index = index + 1) begin
                check_write(REG_TMPL_XI + index[7:0], case_mem[5 + index]);
            end
            check_read(REG_FRAME);
            check_read(REG_HOLDOFF);
            check_read(REG_THRESHOLD);
            for (index = 0; index < 4; index = index + 1) begin
                check_read(REG_TMPL_XI + index[7:0]);
            end
            check_read(REG_CTRL);
        end
    endtask

    task automatic enable_correlator;
        begin
            check_write(REG_CTRL, {30'h0, model_hold_weak, 1'b1});
            check_read(REG_STATUS);
        end
    endtask

    task automatic check_identity;
        reg [7:0]  status;
        reg [31:0] data;
        begin
            ring_transfer(OP_READ, REG_ID, 32'h0, status, data);
            if (status !== ST_DONE || data[31:8] !== ID_BASE[31:8]) begin
                fail($sformatf("ID read: status %h data %h", status, data));
                finish_run();
            end
            if (data[7:0] != case_taps) begin
                fail($sformatf("ID reports N=%0d, the case was made for N=%0d", data[7:0], case_taps));
                finish_run();
            end
        end
    endtask

    // EVENTS
    // Codes 1 and 2 restart the correlator and run with the stream stopped; codes 3 and 4 run beside the stream.
    task automatic disable_and_enable;
        begin
            stream_mode = MODE_IDLE;
            check_write(REG_CTRL, {30'h0, model_hold_weak, 1'b0});
            check_read(REG_STATUS);
            stream_mode = MODE_JUNK;
            repeat (24) @(negedge clk);
            stream_mode = MODE_IDLE;
            repeat (2) @(negedge clk);
            @(negedge ring_clk);
            enable_correlator();
        end
    endtask

    task automatic core_reset_event;
        reg [7:0]  status;
        reg [31:0] data;
        begin
            stream_mode = MODE_IDLE;
            @(negedge clk);
            rst_n = 1'b0;
            repeat (4) @(negedge clk);
            stream_mode = MODE_JUNK;

            // access while the core is in reset
            repeat (3) @(negedge ring_clk);
            ring_transfer(OP_WRITE, REG_THRESHOLD, 32'h0000_0123, status, data);
            if (status !== ST_CORE_RESET || data !== 32'h0) begin
                fail($sformatf("write during core reset: status %h data %h, expected 01 and 0", status, data));
            end
            model_reset();

            // access in the first ring cycle after the reset ends
            @(negedge clk);
            @(negedge ring_clk);
            @(negedge clk);
            rst_n = 1'b1;
            ring_transfer(OP_READ, REG_THRESHOLD, 32'h0, status, data);
            if (status === ST_DONE) begin
                if (data !== 32'd512) begin
                    fail($sformatf("first read after core reset: THRESHOLD %h, expected 200", data));
                end
            end else if (status !== ST_CORE_RESET || data !== 32'h0) begin
                fail($sformatf("first read after core reset: status %h data %h", status, data));
            end
            if (verbose) begin
                $display("first access after core reset: status %h", status);
            end

            program_configuration(1'b1);
            stream_mode = MODE_IDLE;
            repeat (2) @(negedge clk);
            @(negedge ring_clk);
            enable_correlator();
        end
    endtask

    // A read in flight is cut by the ring reset, and the ID is read at the first edge the node accepts.
    task automatic ring_reset_event;
        reg [7:0]  status;
        reg [31:0] data;
        begin
            build_access({NODE_ID, OP_READ}, REG_THRESHOLD, 32'h0, 9);
            ring_send(1);
            ring_rst_n = 1'b0;
            repeat (5) @(negedge ring_clk);
            ring_rst_n = 1'b1;
            repeat (2) @(negedge ring_clk);
            ring_transfer(OP_READ, REG_ID, 32'h0, status, data);
            if (status !== ST_DONE || data !== ID_BASE + case_taps) begin
                fail($sformatf("first read after ring reset: status %h data %h, expected 00 and %h",
                               status, data, ID_BASE + case_taps));
            end
            check_read(REG_STATUS);
        end
    endtask

    task automatic protected_write_event;
        begin
            check_write(REG_THRESHOLD, {19'h0, ~model_threshold});
            check_read(REG_STATUS);
            check_write(REG_STATUS, 32'h2);
            check_read(REG_STATUS);
            check_read(REG_THRESHOLD);
        end
    endtask

    task automatic background_ring(input integer code);
        begin
            @(negedge ring_clk);
            if (code == 3) begin
                ring_reset_event();
            end else begin
                protected_write_event();
            end
            ring_busy = 1'b0;
        end
    endtask

    // RELEASE 1.4 AND 1.6 EVENTS
    // Codes 5 to 11 hold their kind in bits [3:0]. Codes 7 and 8 carry a value in
    // bit 4 and a signed offset in bits [15:8], and code 9 the expected WEAK_HELD
    // in bits [31:16]. Codes 9 and 11 carry the expected STATUS[2] in bit 4, and
    // code 11 the STATUS write data in bits [31:16].
    localparam integer EDGE_MARGIN_PS = 50;

    // A CTRL write (code 7) or a WEAK_HELD or STATUS[2] clear (code 8) that the core performs
    // at edge k + 8 + offset, where edge k samples the next stream word, a frame
    // start. The node raises access_req at the ring edge that samples byte 7 of a
    // packet sent with the handshake idle, and the core performs the write at
    // the third clk edge after the first one that samples access_req high (two
    // synchronizer flops, then the perform cycle). The packet starts at a ring
    // falling edge whose byte 7 edge lies at least EDGE_MARGIN_PS from any clk
    // edge, and the stream resumes so that edge k follows from that. Edge times
    // in ps follow from the clock generators above: clk edge e at
    // clk_low + (e - 1) * clk_period, ring edge j at RING_PHASE + RING_PERIOD * (j - 1/2).
    task automatic timed_access(input integer code);
        integer    offset;
        longint    period_ps;
        longint    low_ps;
        longint    byte7_ps;
        longint    before_ps;
        longint    after_ps;
        integer    first;
        integer    perform;
        integer    resume;
        integer    word;
        reg [7:0]  address;
        reg [31:0] value;
        reg [31:0] expected;
        reg [7:0]  status;
        reg [31:0] data;
        begin
            offset = code[15:8];
            if (offset >= 128) begin
                offset = offset - 256;
            end
            low_ps = $rtoi(clk_low * 1000.0 + 0.5);
            period_ps = low_ps + $rtoi(clk_high * 1000.0 + 0.5);
            word = words_sent;
            resume = -1;
            while (resume < 0) begin
                @(negedge ring_clk);
                // this falling edge follows ring edge ring_edge, and byte 7 is sampled 7.5 periods later
                byte7_ps = $rtoi(RING_PHASE * 1000.0 + 0.5) + $rtoi(RING_PERIOD * 1000.0 + 0.5) * (ring_edge + 7) +
                           $rtoi(RING_PERIOD * 500.0 + 0.5);
                first = (byte7_ps - low_ps) / period_ps + 2;
                before_ps = low_ps + (first - 2) * period_ps;
                after_ps = low_ps + (first - 1) * period_ps;
                if (verbose) begin
                    $display("timed write: byte 7 at %0d ps, clk edges %0d at %0d ps and %0d at %0d ps (now %0.3f ns, edge %0d)",
                             byte7_ps, first - 1, before_ps, first, after_ps, $realtime, clk_edge);
                end
                if (after_ps - byte7_ps >= EDGE_MARGIN_PS && byte7_ps - before_ps >= EDGE_MARGIN_PS &&
                    first > clk_edge + 20) begin
                    perform = first + 3;
                    resume = perform - SEED_LATENCY - offset;
                end
            end
            stream_resume_edge = resume;
            if (code[3:0] == 4'd7) begin
                address = REG_CTRL;
                value = {30'h0, code[4], model_enable};
                model_write(REG_CTRL, value);
                expected = model_value(REG_CTRL);
            end else if (code[4]) begin
                // Bit 1 stays 0, so STATUS[1] is kept.
                address = REG_STATUS;
                value = 32'hFFFF_FFFD;
                expected = {29'h0, offset == 1, model_sticky, model_enable};
                model_weak_seen = offset <= 1;
            end else begin
                address = REG_WEAK_HELD;
                value = 32'hA5A5_0000 + code;
                // Only a clear in the cycle after a held seed's load meets its count.
                expected = (offset == 1) ? 32'h1 : 32'h0;
            end
            if (verbose) begin
                $display("timed write of %s = %h: performed at edge %0d, next word at edge %0d",
                         register_name(address), value, perform, resume);
            end
            ring_transfer(OP_WRITE, address, value, status, data);
            if (status !== ST_DONE || data !== expected) begin
                fail($sformatf("write of %s = %h at offset %0d from the seed load: status %h data %h, expected 00 and %h",
                               register_name(address), value, offset, status, data, expected));
            end
            if (words_sent <= word || sample_edge[word] != resume) begin
                fail($sformatf("timed write: word %0d not sampled at edge %0d", word, resume));
            end
            ring_busy = 1'b0;
        end
    endtask

    task automatic weak_event(input integer code);
        reg [31:0] data;
        begin
            case (code[3:0])
                4'd5, 4'd6: begin
                    check_write(REG_CTRL, {30'h0, code[3:0] == 4'd5, model_enable});
                    check_read(REG_CTRL);
                end
                4'd9: begin
                    read_counter(REG_WEAK_HELD, data);
                    if (data !== code[31:16]) begin
                        fail($sformatf("WEAK_HELD reads %0d before word %0d, expected %0d", data, words_sent, code[31:16]));
                    end
                    model_weak_seen = code[4];
                    check_read(REG_STATUS);
                end
                4'd11: begin
                    if (!model_enable) begin
                        fail("case asks for a protected write while disabled");
                    end
                    model_weak_seen = code[4];
                    check_write(REG_THRESHOLD, {19'h0, ~model_threshold});
                    check_read(REG_STATUS);
                    check_write(REG_STATUS, code[31:16]);
                    check_read_carrying(REG_STATUS, 32'hFFFF_FFFF);
                end
                4'd10: begin
                    check_write(REG_SKIPPED, 32'h0000_0001);
                    check_write(REG_SEEDS, 32'h8000_0000);
                    seeds_since_reset = 0;
                end
                default: fail($sformatf("unknown event code %0h", code));
            endcase
        end
    endtask

    task automatic run_event(input integer code);
        begin
            wait (!ring_busy);
            if (verbose) begin
                $display("event %0h before word %0d at edge %0d", code, words_sent, clk_edge);
            end
            // Code 12 holds stream_valid low for bits [31:16] cycles before word m.
            if (code[3:0] == 4'd12) begin
                stream_resume_edge = sample_edge[words_sent - 1] + 1 + code[31:16];
            end else if (code[3:0] >= 4'd5) begin
                ring_busy = 1'b1;
                if (code[3:0] == 4'd7 || code[3:0] == 4'd8) begin
                    stream_resume_edge = 32'h7FFF_FFFF;
                    fork
                        timed_access(code);
                    join_none
                end else begin
                    @(negedge ring_clk);
                    weak_event(code);
                    ring_busy = 1'b0;
                end
            end else case (code)
                1, 2: begin
                    ring_busy = 1'b1;
                    @(negedge ring_clk);
                    if (code == 1) begin
                        disable_and_enable();
                    end else begin
                        core_reset_event();
                    end
                    ring_busy = 1'b0;
                end
                3, 4: begin
                    if (!model_enable && code == 4) begin
                        fail("case asks for a protected write while disabled");
                    end
                    ring_busy = 1'b1;
                    fork
                        background_ring(code);
                    join_none
                end
                default: fail($sformatf("unknown event code %0d", code));
            endcase
        end
    endtask

    // DIRECTED RING TESTS
    task automatic ring_reset_values;
        integer index;
        begin
            check_read(REG_CTRL);
            check_read(REG_STATUS);
            check_read(REG_FRAME);
            check_read(REG_HOLDOFF);
            check_read(REG_THRESHOLD);
            check_read(REG_SKIPPED);
            check_read(REG_SEEDS);
            check_read(REG_WEAK_HELD);
            for (index = 0; index < 4; index = index + 1) begin
                check_read(REG_TMPL_XI + index[7:0]);
            end
            check_read(REG_REVISION);
            check_read(REG_ID);
        end
    endtask

    task automatic ring_unmapped;
        begin
            check_read(8'h07);
            check_read(8'h08);
            check_read(8'h0F);
            check_read(8'h14);
            check_read(8'h1D);
            check_read(8'h20);
            check_read(8'h83);
            check_read(8'hFF);
            check_write(8'h08, 32'hFFFF_FFFF);
            check_write(8'h14, 32'hFFFF_FFFF);
            check_write(8'h22, 32'h0000_0001);
            check_read(REG_STATUS);
            check_read(REG_CTRL);
        end
    endtask

    // REVISION is read-only, and a write is answered 0x00 with its value. The
    // addresses one bit away from it are not mapped, except ID.
    task automatic ring_revision;
        integer index;
        begin
            check_read(REG_REVISION);
            check_write(REG_REVISION, 32'hFFFF_FFFF);
            check_write(REG_REVISION, 32'h0);
            check_read(REG_REVISION);
            for (index = 1; index < 8; index = index + 1) begin
                check_read(REG_REVISION ^ (8'h01 << index));
                check_write(REG_REVISION ^ (8'h01 << index), REVISION);
            end
            check_read(REG_REVISION);
            check_read(REG_STATUS);
        end
    endtask

    task automatic ring_write_patterns;
        integer index;
        begin
            check_write(REG_CTRL, 32'hFFFF_FFFE);
            check_read(REG_CTRL);
            check_write(REG_STATUS, 32'hFFFF_FFFF);
            check_read(REG_STATUS);

            check_write(REG_FRAME, 32'hFFFF_0400);
            check_read(REG_FRAME);
            check_write(REG_FRAME, 32'd0);
            check_read(REG_FRAME);
            check_write(REG_FRAME, 32'd255);
            check_write(REG_FRAME, 32'd256);
            check_write(REG_FRAME, 32'd257);
            check_read(REG_FRAME);
            check_write(REG_FRAME, 32'h0000_FFFF);
            check_read(REG_FRAME);

            check_write(REG_HOLDOFF, 32'd0);
            check_read(REG_HOLDOFF);
            check_write(REG_HOLDOFF, 32'd1);
            check_read(REG_HOLDOFF);
            check_write(REG_HOLDOFF, 32'd2);
            check_write(REG_HOLDOFF, 32'd3);
            check_read(REG_HOLDOFF);
            check_write(REG_HOLDOFF, 32'hFFFF_FFFF);
            check_read(REG_HOLDOFF);
            check_write(REG_HOLDOFF, 32'd42);

            check_write(REG_THRESHOLD, 32'hFFFF_FFFF);
            check_read(REG_THRESHOLD);
            check_write(REG_THRESHOLD, 32'h0000_0A5A);
            check_read(REG_THRESHOLD);

            for (index = 0; index < 4; index = index + 1) begin
                check_write(REG_TMPL_XI + index[7:0], 32'hFFFF_FFFF);
                check_read(REG_TMPL_XI + index[7:0]);
                check_write(REG_TMPL_XI + index[7:0], 32'hA5C3_3C5A ^ (32'h1111_1111 * index));
                check_read(REG_TMPL_XI + index[7:0]);
            end

            check_write(REG_SKIPPED, 32'hFFFF_FFFF);
            check_read(REG_SKIPPED);
            check_write(REG_SEEDS, 32'h0000_0001);
            check_read(REG_SEEDS);
        end
    endtask

    task automatic ring_protection;
        integer index;
        begin
            check_write(REG_CTRL, 32'h0000_0001);
            check_read(REG_STATUS);
            // Release 1.4 and 1.6: CTRL.hold_weak, WEAK_HELD and REVISION are not protected.
            check_write(REG_CTRL, 32'h0000_0003);
            check_read(REG_STATUS);
            check_read(REG_CTRL);
            check_write(REG_WEAK_HELD, 32'h0000_00FF);
            check_read(REG_STATUS);
            check_write(REG_REVISION, 32'h0000_0A5A);
            check_read(REG_STATUS);
            check_write(REG_CTRL, 32'h0000_0001);
            check_read(REG_CTRL);
            check_write(REG_FRAME, 32'h0000_0500);
            check_read(REG_STATUS);
            check_write(REG_HOLDOFF, 32'd7);
            check_write(REG_THRESHOLD, 32'h0000_0111);
            for (index = 0; index < 4; index = index + 1) begin
                check_write(REG_TMPL_XI + index[7:0], 32'h0F0F_0F0F);
            end
            check_read(REG_FRAME);
            check_read(REG_HOLDOFF);
            check_read(REG_THRESHOLD);
            for (index = 0; index < 4; index = index + 1) begin
                check_read(REG_TMPL_XI + index[7:0]);
            end

            // sticky until a 1 is written to it
            check_write(REG_STATUS, 32'h0000_0001);
            check_read(REG_STATUS);
            check_write(REG_SKIPPED, 32'h0);
            check_write(REG_SEEDS, 32'h0);
            check_write(8'h09, 32'h0);
            check_read(REG_STATUS);
            check_write(REG_STATUS, 32'h0000_0002);
            check_read(REG_STATUS);
            check_write(REG_THRESHOLD, 32'h0000_0222);
            check_write(REG_STATUS, 32'hFFFF_FFFF);
            check_read(REG_STATUS);

            check_write(REG_CTRL, 32'h0);
            check_read(REG_STATUS);
            check_write(REG_THRESHOLD, 32'h0000_0333);
            check_read(REG_THRESHOLD);
        end
    endtask

    task automatic ring_forwarding;
        integer index;
        begin
            // other nodes and other operations pass unchanged
            build_access(8'h51, REG_THRESHOLD, 32'h1234_5678, 17);
            ring_send(1);
            build_access(8'h02, REG_THRESHOLD, 32'h8765_4321, 17);
            ring_send(2);
            build_access(8'hF2, REG_CTRL, 32'h0000_0001, 24);
            ring_send(1);
            build_access(8'h30, REG_THRESHOLD, 32'h0000_0444, 17);
            ring_send(1);
            build_access(8'h33, REG_THRESHOLD, 32'h0000_0555, 17);
            ring_send(1);
            build_access(8'h3F, REG_THRESHOLD, 32'h0000_0666, 20);
            ring_send(1);
            check_read(REG_THRESHOLD);

            // no access when the strobe falls before byte 5
            build_access({NODE_ID, OP_WRITE}, REG_THRESHOLD, 32'h0000_0777, 4);
            ring_send(1);
            build_access({NODE_ID, OP_WRITE}, REG_THRESHOLD, 32'h0000_0888, 5);
            ring_send(1);
            check_read(REG_THRESHOLD);

            // a packet that ends right after byte 5 still makes its access
            build_access({NODE_ID, OP_WRITE}, REG_THRESHOLD, 32'h0000_0999, 6);
            ring_send(4);
            model_write(REG_THRESHOLD, 32'h0000_0999);
            check_read(REG_THRESHOLD);

            // bytes beyond the reply pass unchanged
            build_access({NODE_ID, OP_READ}, REG_THRESHOLD, 32'h0, 28);
            ring_send(1);
            if (reply[16] !== ST_DONE || {reply[15], reply[14], reply[13], reply[12]} !== model_value(REG_THRESHOLD)) begin
                fail($sformatf("long read packet: status %h data %h", reply[16],
                               {reply[15], reply[14], reply[13], reply[12]}));
            end

            // packets with a single idle cycle between them
            for (index = 0; index < 3; index = index + 1) begin
                check_write(REG_HOLDOFF, 32'd10 + index);
            end
            check_read(REG_HOLDOFF);
        end
    endtask

    // A ring reset inside another node's packet must leave its tail unparsed, although the tail holds write headers.
    task automatic ring_reset_inside_packet;
        integer index;
        reg [7:0] fake [0:16];
        begin
            for (index = 0; index < 17; index = index + 1) begin
                fake[index] = 8'hC0 + index[7:0];
            end
            fake[0] = {NODE_ID, OP_WRITE};
            fake[1] = REG_THRESHOLD;
            fake[2] = 8'hBB;
            fake[3] = 8'h0A;
            fake[4] = 8'h00;
            fake[5] = 8'h00;
            packet_length = 60;
            for (index = 0; index < 60; index = index + 1) begin
                packet[index] = 8'h50 + index[7:0];
            end
            packet[0] = 8'h52;
            for (index = 14; index < 60; index = index + 1) begin
                packet[index] = fake[(index - 14) % 17];
            end
            ring_reset_byte = 8;
            ring_reset_cycles = 4;
            ring_send(2);
            check_read(REG_THRESHOLD);

            // the same with the reset released exactly when a fake header is due
            for (index = 0; index < 60; index = index + 1) begin
                packet[index] = (index >= 12) ? fake[(index - 12) % 17] : 8'h50 + index[7:0];
            end
            packet[0] = 8'h52;
            ring_reset_byte = 7;
            ring_reset_cycles = 3;
            ring_send(2);
            check_read(REG_THRESHOLD);
            check_read(REG_STATUS);
        end
    endtask

    // Short core resets at several offsets from the start of a write; a write answered 01 must leave no trace.
    task automatic ring_core_reset_overlap;
        integer    trial;
        integer    core_reset_replies;
        integer    done_replies;
        reg [7:0]  status;
        reg [31:0] data;
        reg [7:0]  read_status;
        reg [31:0] read_data;
        begin
            core_reset_replies = 0;
            done_replies = 0;
            for (trial = 0; trial < 48; trial = trial + 1) begin
                build_access({NODE_ID, OP_WRITE}, REG_THRESHOLD, 32'h0000_0ABC, 17);
                core_pulse_byte = 2 + trial / 4;
                core_pulse_delay = (trial % 4) * 0.95 + 0.3;
                core_pulse_cycles = 4;
                ring_send(1);
                status = reply[16];
                data = {reply[15], reply[14], reply[13], reply[12]};
                repeat (4) @(negedge ring_clk);
                model_reset();
                read_after_reset(REG_THRESHOLD, read_status, read_data);
                if (verbose) begin
                    $display("core reset trial %0d: write status %h data %h, read back %h", trial, status, data, read_data);
                end
                if (read_status !== ST_DONE) begin
                    fail($sformatf("read after short core reset: status %h", read_status));
                end else if (status === ST_CORE_RESET) begin
                    core_reset_replies = core_reset_replies + 1;
                    if (data !== 32'h0 || read_data !== 32'd512) begin
                        fail($sformatf("write answered 01 (data %h) but THRESHOLD reads %h after the reset", data, read_data));
                    end
                end else if (status === ST_DONE) begin
                    // The reply holds the value after the write even when the reset has already cleared it.
                    done_replies = done_replies + 1;
                    if (data !== 32'h0ABC || (read_data !== 32'd512 && read_data !== 32'h0ABC)) begin
                        fail($sformatf("write answered 00 with data %h, THRESHOLD reads %h", data, read_data));
                    end
                end else begin
                    fail($sformatf("write overlapped by a core reset answered %h", status));
                end
                check_read(REG_CTRL);
            end
            if (core_reset_replies == 0 || done_replies == 0) begin
                fail($sformatf("writes overlapped by a core reset: %0d answered 01 and %0d answered 00, expected some of each",
                               core_reset_replies, done_replies));
            end

            // a long core reset answers every access with 01, and clears CTRL.hold_weak (Release 1.4)
            check_write(REG_CTRL, 32'h0000_0002);
            check_read(REG_CTRL);
            @(negedge clk);
            rst_n = 1'b0;
            repeat (12) @(negedge ring_clk);
            ring_transfer(OP_WRITE, REG_HOLDOFF, 32'd9, status, data);
            if (status !== ST_CORE_RESET || data !== 32'h0) begin
                fail($sformatf("write during core reset: status %h data %h", status, data));
            end
            ring_transfer(OP_READ, REG_ID, 32'h0, status, data);
            if (status !== ST_CORE_RESET || data !== 32'h0) begin
                fail($sformatf("read during core reset: status %h data %h", status, data));
            end
            @(negedge ring_clk);
            @(negedge clk);
            rst_n = 1'b1;
            model_reset();
            read_after_reset(REG_HOLDOFF, status, data);
            if (status !== ST_DONE || data !== 32'd32) begin
                fail($sformatf("HOLDOFF_WORDS after core reset: status %h data %h, expected 00 and 20", status, data));
            end
        end
    endtask

    task automatic ring_directed_tests;
        begin
            ring_reset_values();
            ring_unmapped();
            ring_revision();
            ring_write_patterns();
            ring_protection();
            ring_forwarding();
            ring_reset_inside_packet();
            ring_core_reset_overlap();
            ring_reset_values();
        end
    endtask

    // WORKLOAD FIGURE
    task automatic report_rate;
        integer first_word;
        integer last_word;
        integer cycles;
        integer words;
        begin
            first_word = -1;
            last_word = last_seed_word - model_frame - 1;
            if (first_seed_edge >= 0) begin
                for (first_word = 0; first_word < words_sent && sample_edge[first_word] <= first_seed_edge;
                     first_word = first_word + 1) begin
                end
            end
            if (first_seed_edge < 0 || last_word <= first_word) begin
                fail("workload: no window between the first seed and the last checked frame");
            end else begin
                words = last_word - first_word + 1;
                cycles = sample_edge[last_word] - sample_edge[first_word] + 1;
                $display("FIGURE samples_per_cycle %0d", 64 * words / cycles);
                $display("workload window: words %0d to %0d, %0d cycles", first_word, last_word, cycles);
            end
        end
    endtask

    // CASE SEQUENCE
    // A case after the first starts from a reset of both domains, with the
    // stream state and the seed checks of the last case cleared.
    task automatic run_case(input string name, input bit again);
        integer    event_next;
        integer    stop;
        reg [31:0] skipped;
        reg [31:0] seeds;
        reg [31:0] weak_held;
        begin
            if (again) begin
                @(negedge ring_clk);
                rst_n = 1'b0;
                ring_rst_n = 1'b0;
                stream_mode = MODE_JUNK;
                words_sent = 0;
                words_stop = 0;
                gap_left = 0;
                override_next = 0;
                stream_resume_edge = 0;
                seed_next = 0;
                seeds_matched = 0;
                first_seed_edge = -1;
                last_seed_word = -1;
                counters_known = 1'b1;
            end
            model_reset();
            load_case(name);
            noise_state = case_mem[9];
            gap_state = case_mem[11];

            // both domains in reset, outputs checked from the fourth ring edge on
            stream_mode = MODE_JUNK;
            repeat (5) @(negedge ring_clk);
            monitor_on = 1'b1;
            ring_monitor_on = 1'b1;
            repeat (3) @(negedge ring_clk);
            ring_rst_n = 1'b1;
            repeat (3) @(negedge clk);
            rst_n = 1'b1;
            repeat (40) @(negedge ring_clk);

            // The ring run enables the correlator on its own, so its stream stays idle.
            check_identity();
            if (test_name == "ring") begin
                stream_mode = MODE_IDLE;
                ring_directed_tests();
                stream_mode = MODE_JUNK;
            end
            program_configuration(1'b0);
            counters_known = 1'b0;
            stream_mode = MODE_IDLE;
            repeat (2) @(negedge clk);
            @(negedge ring_clk);
            enable_correlator();

            // stream with events
            event_next = 0;
            forever begin
                stop = word_total;
                if (event_next < event_count && case_mem[event_base + 2 * event_next] < stop) begin
                    stop = case_mem[event_base + 2 * event_next];
                end
                words_stop = stop;
                stream_mode = MODE_WORDS;
                wait (words_sent >= words_stop);
                if (event_next < event_count && case_mem[event_base + 2 * event_next] <= words_sent) begin
                    run_event(case_mem[event_base + 2 * event_next + 1]);
                    event_next = event_next + 1;
                end else if (words_sent >= word_total) begin
                    break;
                end
            end

            // drain and read the counters
            @(negedge clk);
            stream_mode = MODE_IDLE;
            wait (!ring_busy);
            repeat (400) @(negedge clk);
            @(negedge ring_clk);
            read_counter(REG_SKIPPED, skipped);
            read_counter(REG_SEEDS, seeds);
            if (skipped !== case_mem[20]) begin
                fail($sformatf("SKIPPED reads %0d, expected %0d", skipped, case_mem[20]));
            end
            if (seeds !== case_mem[21]) begin
                fail($sformatf("SEEDS reads %0d, expected %0d", seeds, case_mem[21]));
            end
            if (seeds !== seeds_since_reset) begin
                fail($sformatf("SEEDS reads %0d, %0d seeds seen since the last core reset", seeds, seeds_since_reset));
            end
            read_counter(REG_WEAK_HELD, weak_held);
            if (weak_held !== case_mem[23]) begin
                fail($sformatf("WEAK_HELD reads %0d, expected %0d", weak_held, case_mem[23]));
            end
            check_read(REG_STATUS);
            check_weak_held_decode(skipped, seeds, weak_held);
            check_counter_decode(skipped, seeds);
            if (seed_next < seed_count) begin
                fail($sformatf("only %0d of %0d seeds seen", seed_next, seed_count));
            end
            if (case_mem[22][0]) begin
                report_rate();
            end
            $display("seeds matched %0d of %0d, SKIPPED %0d, SEEDS %0d, WEAK_HELD %0d", seeds_matched, seed_count, skipped, seeds, weak_held);
        end
    endtask

    // MAIN SEQUENCE
    // +test names one case, or several separated by commas.
    initial begin : main
        string  test_list;
        integer first;
        integer index;

        if (!$value$plusargs("test=%s", test_list)) begin
            fail("no +test=NAME given");
            finish_run();
        end
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("cases=%s", case_dir)) begin
            case_dir = "tests/cases/";
        end
        first = 0;
        for (index = 0; index <= test_list.len(); index = index + 1) begin
            if (index == test_list.len() || test_list.getc(index) == ",") begin
                run_case(test_list.substr(first, index - 1), first > 0);
                first = index + 1;
            end
        end
        finish_run();
    end

endmodule

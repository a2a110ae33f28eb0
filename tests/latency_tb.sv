// Latency of the frame candidate and of the history read round trip, measured inside the design.
`timescale 1ns/1ps
`include "fsc_defines.vh"

module latency_tb;

    localparam integer SCAN_W = `FSC_SCAN_W;
    localparam [3:0]   NODE_ID = 4'h3;
    localparam integer WORDS = 1200;

    // DUT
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
        .scan_en         (1'b0),
        .scan_in         ({SCAN_W{1'b0}}),
        .scan_out        (scan_out)
    );

    // Probes inside the peak partition
    wire                     candidate_loaded = dut.u_peak.u_tracker.track_valid;
    wire [`FSC_ADDR_W-1:0]   candidate_addr   = dut.u_peak.u_tracker.track_addr;
    wire [3:0]               request_slice    = dut.u_peak.rd_req;
    wire [`FSC_ADDR_W-1:0]   request_addr     = dut.u_peak.rd_addr;
    wire [383:0]             peak_hist_data   = dut.u_peak.hist_data_q;

    // CLOCKS
    initial forever begin
        #0.4705 clk = 1'b1;
        #0.4705 clk = 1'b0;
    end

    initial begin
        #1.3171;
        forever begin
            #2.0 ring_clk = 1'b1;
            #2.0 ring_clk = 1'b0;
        end
    end

    integer clk_edge = 0;
    reg     failed = 1'b0;

    always @(posedge clk) begin
        clk_edge = clk_edge + 1;
    end

    // RING WRITE
    task automatic ring_write(input [7:0] address, input [31:0] value);
        reg [7:0] packet [0:16];
        integer   index;
        begin
            for (index = 0; index < 17; index = index + 1) begin
                packet[index] = 8'h00;
            end
            packet[0] = {NODE_ID, 4'h1};
            packet[1] = address;
            packet[2] = value[7:0];
            packet[3] = value[15:8];
            packet[4] = value[23:16];
            packet[5] = value[31:24];
            @(negedge ring_clk);
            for (index = 0; index < 17; index = index + 1) begin
                ring_in_strobe = 1'b1;
                ring_in_data = packet[index];
                @(negedge ring_clk);
            end
            ring_in_strobe = 1'b0;
            ring_in_data = 8'h00;
            @(negedge ring_clk);
            if (ring_out_data !== 8'h00) begin
                $display("LATENCY FAIL write of %h answered %h", address, ring_out_data);
                failed = 1'b1;
            end
        end
    endtask

    // STREAM
    reg [31:0]   noise = 32'h2545_F491;
    reg [1535:0] history [0:255];
    integer      word_edge [0:WORDS-1];
    integer      words_sent = 0;
    reg          streaming = 1'b0;

    always @(negedge clk) begin : stream
        integer position;
        if (streaming && words_sent < WORDS) begin
            for (position = 0; position < 1536; position = position + 32) begin
                noise = noise ^ (noise << 13);
                noise = noise ^ (noise >> 17);
                noise = noise ^ (noise << 5);
                stream_data[position +: 32] = noise;
            end
            stream_valid = 1'b1;
            history[words_sent % 256] = stream_data;
            word_edge[words_sent] = clk_edge + 1;
            words_sent = words_sent + 1;
        end else begin
            stream_valid = 1'b0;
        end
    end

    // MEASUREMENT
    integer    candidate_latency = -1;
    integer    history_latency = -1;
    integer    request_edge = -1;
    reg [383:0] request_data = 384'h0;

    function automatic [383:0] slice_word(input [1535:0] word, input integer slice);
        integer lane;
        begin
            slice_word = 384'h0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                slice_word[96 * lane +: 96] = word[384 * lane + 96 * slice +: 96];
            end
        end
    endfunction

    function automatic integer one_hot_index(input [3:0] value);
        one_hot_index = value[0] ? 0 : value[1] ? 1 : value[2] ? 2 : 3;
    endfunction

    always @(negedge clk) begin
        if (streaming && words_sent > 0) begin
            // The sampling edge loads the first stage, so it counts as cycle 1.
            if (candidate_latency < 0 && candidate_loaded === 1'b1) begin
                candidate_latency = clk_edge - word_edge[0] + 1;
                if (candidate_addr !== 0) begin
                    $display("LATENCY FAIL first candidate has address %0d", candidate_addr);
                    failed = 1'b1;
                end
            end
            if (request_edge < 0 && request_slice !== 4'h0) begin
                request_edge = clk_edge;
                request_data = slice_word(history[request_addr], one_hot_index(request_slice));
            end else if (request_edge >= 0 && history_latency < 0 && peak_hist_data === request_data) begin
                history_latency = clk_edge - request_edge;
            end
        end
    end

    // MAIN
    initial begin : main
        integer candidate_bound;
        integer history_bound;
        if (!$value$plusargs("max_candidate=%d", candidate_bound)) begin
            candidate_bound = 13;
        end
        if (!$value$plusargs("max_history=%d", history_bound)) begin
            history_bound = 8;
        end

        repeat (8) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (40) @(negedge ring_clk);

        // Threshold 0 and the shortest holdoff start a history read within the first frames.
        ring_write(8'h02, 32'd256);
        ring_write(8'h03, 32'd2);
        ring_write(8'h04, 32'd0);
        ring_write(8'h10, 32'h00F0_F0F0);
        ring_write(8'h11, 32'h000F_FF00);
        ring_write(8'h12, 32'h00FF_0000);
        ring_write(8'h13, 32'h000F_00F0);
        ring_write(8'h00, 32'd1);
        repeat (4) @(negedge clk);
        streaming = 1'b1;

        wait (words_sent == WORDS || (candidate_latency >= 0 && history_latency >= 0));
        repeat (4) @(negedge clk);

        if (candidate_latency < 0) begin
            $display("LATENCY FAIL no frame candidate was loaded");
            failed = 1'b1;
        end else begin
            $display("LATENCY frame_candidate %0d", candidate_latency);
            if (candidate_latency > candidate_bound) begin
                $display("LATENCY FAIL frame_candidate %0d exceeds %0d", candidate_latency, candidate_bound);
                failed = 1'b1;
            end
        end
        if (history_latency < 0) begin
            $display("LATENCY FAIL no history read returned its word");
            failed = 1'b1;
        end else begin
            $display("LATENCY history_read %0d", history_latency);
            if (history_latency > history_bound) begin
                $display("LATENCY FAIL history_read %0d exceeds %0d", history_latency, history_bound);
                failed = 1'b1;
            end
        end
        if (failed) begin
            $fatal(1, "LATENCY FAIL");
        end
        $display("LATENCY PASS");
        $finish;
    end

endmodule

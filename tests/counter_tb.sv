// Saturation and clearing of the status counters, at the configuration registers alone.
`timescale 1ns/1ps
`include "fsc_defines.vh"

module counter_tb;

    localparam [7:0] ADDR_CTRL      = 8'h00;
    localparam [7:0] ADDR_STATUS    = 8'h01;
    localparam [7:0] ADDR_THRESHOLD = 8'h04;
    localparam [7:0] ADDR_SKIPPED   = 8'h05;
    localparam [7:0] ADDR_SEEDS     = 8'h06;
    localparam [7:0] ADDR_WEAK_HELD = 8'h07;
    localparam integer WRITE_W = (`FSC_CORR_TAPS > 16) ? `FSC_CORR_TAPS : 16;

    // DUT
    reg                clk = 1'b0;
    reg                rst_n = 1'b0;
    reg                access_valid = 1'b0;
    reg                access_write = 1'b0;
    reg  [7:0]         access_addr = 8'h00;
    reg  [WRITE_W-1:0] access_wdata = '0;
    reg                frame_skipped = 1'b0;
    reg                seed_sent = 1'b0;
    reg                seed_held = 1'b0;
    wire [1:0]         access_status;
    wire [31:0]        read_data;
    integer            failures = 0;

    fsc_config_regs dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .access_valid  (access_valid),
        .access_write  (access_write),
        .access_addr   (access_addr),
        .access_wdata  (access_wdata),
        .access_status (access_status),
        .read_data     (read_data),
        .frame_skipped (frame_skipped),
        .seed_sent     (seed_sent),
        .seed_held     (seed_held),
        .enable        (),
        .hold_weak     (),
        .frame_words   (),
        .holdoff_words (),
        .threshold     (),
        .tmpl_xi       (),
        .tmpl_xq       (),
        .tmpl_yi       (),
        .tmpl_yq       (),
        .config_loaded ()
    );

    always #0.5 clk = ~clk;

    task automatic expect_count(input [7:0] address, input [31:0] expected, input string what);
        begin
            access_addr = address;
            #0.1;
            if (read_data !== expected) begin
                $display("COUNTER FAIL %s: register %h reads %0d, expected %0d", what, address, read_data, expected);
                failures = failures + 1;
            end
        end
    endtask

    task automatic clear(input [7:0] address, input bit with_event);
        begin
            @(negedge clk);
            access_valid = 1'b1;
            access_write = 1'b1;
            access_addr = address;
            access_wdata = '1;
            frame_skipped = with_event && address == ADDR_SKIPPED;
            seed_sent = with_event && address == ADDR_SEEDS;
            seed_held = with_event && address == ADDR_WEAK_HELD;
            @(negedge clk);
            access_valid = 1'b0;
            access_write = 1'b0;
            frame_skipped = 1'b0;
            seed_sent = 1'b0;
            seed_held = 1'b0;
        end
    endtask

    task automatic write_register(input [7:0] address, input [31:0] value, input bit with_held);
        begin
            @(negedge clk);
            access_valid = 1'b1;
            access_write = 1'b1;
            access_addr = address;
            access_wdata = value;
            seed_held = with_held;
            @(negedge clk);
            access_valid = 1'b0;
            access_write = 1'b0;
            seed_held = 1'b0;
        end
    endtask

    task automatic hold_seed;
        begin
            @(negedge clk);
            seed_held = 1'b1;
            @(negedge clk);
            seed_held = 1'b0;
        end
    endtask

    task automatic expect_status(input [2:0] expected, input string what);
        expect_count(ADDR_STATUS, {29'd0, expected}, what);
    endtask

    // STATUS[2] beside a WEAK_HELD that has stopped at 65,535
    task automatic weak_seen_at_stop;
        begin
            expect_status(3'b100, "STATUS once WEAK_HELD has counted");
            write_register(ADDR_STATUS, 32'h4, 1'b0);
            expect_status(3'b000, "STATUS after a clear of bit 2");
            expect_count(ADDR_WEAK_HELD, 32'd65535, "WEAK_HELD after a clear of STATUS");
            hold_seed();
            expect_count(ADDR_WEAK_HELD, 32'd65535, "WEAK_HELD stopped, one more seed held");
            expect_status(3'b100, "STATUS with WEAK_HELD stopped, one more seed held");
            write_register(ADDR_STATUS, 32'h4, 1'b1);
            expect_status(3'b100, "STATUS cleared in the cycle of a held seed");
            write_register(ADDR_STATUS, 32'hFFFF_FFFD, 1'b0);
            expect_status(3'b000, "STATUS cleared with all other bits but 1");
        end
    endtask

    // Each counter counts one event a cycle to its stop, and holds there.
    task automatic saturate(input [7:0] address, input string name);
        integer cycle;
        begin
            clear(address, 1'b0);
            expect_count(address, 32'd0, {name, " after a clear"});
            @(negedge clk);
            frame_skipped = address == ADDR_SKIPPED;
            seed_sent = address == ADDR_SEEDS;
            seed_held = address == ADDR_WEAK_HELD;
            for (cycle = 1; cycle <= 65540; cycle = cycle + 1) begin
                @(negedge clk);
                if (cycle == 1000) begin
                    expect_count(address, 32'd1000, {name, " counting"});
                end
                if (cycle == 65534 || cycle == 65535 || cycle == 65540) begin
                    expect_count(address, cycle > 65535 ? 32'd65535 : cycle, {name, " at its stop"});
                end
            end
            frame_skipped = 1'b0;
            seed_sent = 1'b0;
            seed_held = 1'b0;
            @(negedge clk);
            expect_count(address, 32'd65535, {name, " held at its stop"});
            if (address == ADDR_WEAK_HELD) begin
                weak_seen_at_stop();
            end
            clear(address, 1'b1);
            expect_count(address, 32'd1, {name, " cleared in the cycle of an event"});
            expect_status({address == ADDR_WEAK_HELD, 2'b00}, {"STATUS after ", name, " cleared in the cycle of an event"});
            clear(address, 1'b0);
            expect_count(address, 32'd0, {name, " cleared"});
            expect_status({address == ADDR_WEAK_HELD, 2'b00}, {"STATUS after ", name, " cleared"});
        end
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        expect_count(ADDR_WEAK_HELD, 32'd0, "WEAK_HELD after reset");
        expect_status(3'b000, "STATUS after reset");
        saturate(ADDR_WEAK_HELD, "WEAK_HELD");
        expect_count(ADDR_SEEDS, 32'd0, "SEEDS while WEAK_HELD counted");
        expect_count(ADDR_SKIPPED, 32'd0, "SKIPPED while WEAK_HELD counted");

        // STATUS bits 1 and 2 each cleared on their own
        write_register(ADDR_CTRL, 32'h1, 1'b0);
        write_register(ADDR_THRESHOLD, 32'h0, 1'b0);
        expect_status(3'b111, "STATUS after a protected write");
        write_register(ADDR_STATUS, 32'h2, 1'b0);
        expect_status(3'b101, "STATUS after a write of 2");
        write_register(ADDR_THRESHOLD, 32'h0, 1'b0);
        write_register(ADDR_STATUS, 32'h4, 1'b0);
        expect_status(3'b011, "STATUS after a write of 4");
        hold_seed();
        expect_status(3'b111, "STATUS after a held seed");
        write_register(ADDR_STATUS, 32'h6, 1'b0);
        expect_status(3'b001, "STATUS after a write of 6");

        // a disable keeps STATUS[2]
        hold_seed();
        write_register(ADDR_CTRL, 32'h0, 1'b0);
        expect_status(3'b100, "STATUS after a disable");
        write_register(ADDR_STATUS, 32'h4, 1'b0);
        clear(ADDR_WEAK_HELD, 1'b0);

        saturate(ADDR_SEEDS, "SEEDS");
        saturate(ADDR_SKIPPED, "SKIPPED");
        expect_count(ADDR_WEAK_HELD, 32'd0, "WEAK_HELD while SEEDS and SKIPPED counted");

        // a core reset clears STATUS[2]
        hold_seed();
        expect_status(3'b100, "STATUS before a core reset");
        @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        expect_status(3'b000, "STATUS after a core reset");
        if (failures == 0) begin
            $display("COUNTER PASS");
        end else begin
            $display("COUNTER FAIL %0d checks failed", failures);
        end
        $finish;
    end

endmodule

// Core side of the register access from the ring node.
`include "fsc_defines.vh"

module fsc_ring_port #(
    parameter WRITE_W = (`FSC_CORR_TAPS > 16) ? `FSC_CORR_TAPS : 16
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // RING NODE
    input  wire                 ring_req,
    input  wire                 ring_reset_ack,
    input  wire                 ring_write,
    input  wire [7:0]           ring_addr,
    input  wire [WRITE_W-1:0]   ring_wdata,
    output reg                  ack,
    output reg                  reset_flag,
    output reg  [31:0]          reply_data,
    output reg  [1:0]           reply_status,

    // REGISTER FILE
    output wire                 access_valid,
    output reg                  access_write,
    output reg  [7:0]           access_addr,
    output reg  [WRITE_W-1:0]   access_wdata,
    input  wire [1:0]           access_status,
    input  wire [31:0]          read_data
);

    localparam [1:0] STATUS_DONE = 2'h0;

    // RING SIGNALS
    wire [1:0] ring_seen;
    wire       req_seen;
    wire       reset_ack_seen;

    fsc_sync #(
        .WIDTH (2)
    ) u_ring_sync (
        .clk (clk),
        .d   ({ring_reset_ack, ring_req}),
        .q   (ring_seen)
    );

    assign req_seen       = ring_seen[0];
    assign reset_ack_seen = ring_seen[1];

    // CORE RESET FLAG
    // It stays set after reset until the ring node has acknowledged it with
    // its request low, so no request from before the reset is served.
    always @(posedge clk) begin
        if (!rst_n)
            reset_flag <= 1'b1;
        else if (reset_ack_seen & ~req_seen)
            reset_flag <= 1'b0;
    end

    // ACCESS SEQUENCE
    // Capture the held request, then perform the write, then read back the
    // register and raise the acknowledge.
    reg       perform;
    reg       respond;
    reg [1:0] status;
    wire      start;

    assign start        = req_seen & ~ack & ~perform & ~respond & ~reset_flag;
    assign access_valid = perform;

    always @(posedge clk) begin
        if (!rst_n) begin
            perform <= 1'b0;
            respond <= 1'b0;
        end else begin
            perform <= start;
            respond <= perform;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            access_write <= ring_write;
            access_addr  <= ring_addr;
            access_wdata <= ring_wdata;
        end
    end

    always @(posedge clk) begin
        if (perform)
            status <= access_status;
    end

    // REPLY AND ACKNOWLEDGE
    always @(posedge clk) begin
        if (respond) begin
            reply_status <= status;
            if (status == STATUS_DONE)
                reply_data <= read_data;
            else
                reply_data <= 32'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            ack <= 1'b0;
        else if (respond)
            ack <= 1'b1;
        else if (!req_seen)
            ack <= 1'b0;
    end

endmodule

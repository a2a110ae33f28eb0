// Register ring node: packet parsing, forwarding and the ring side of the register access.
`include "fsc_defines.vh"

module fsc_ring_node #(
    parameter WRITE_W = (`FSC_CORR_TAPS > 16) ? `FSC_CORR_TAPS : 16
) (
    input  wire                 ring_clk,
    input  wire                 rst_n,
    input  wire [7:0]           ring_in_data,
    input  wire                 ring_in_strobe,
    output reg  [7:0]           ring_out_data,
    output reg                  ring_out_strobe,

    // ACCESS HANDSHAKE
    output reg                  access_req,
    output reg                  access_write,
    output reg  [7:0]           access_addr,
    output reg  [WRITE_W-1:0]   access_wdata,
    output reg                  reset_ack,
    input  wire                 core_ack,
    input  wire                 core_reset_flag,
    input  wire [31:0]          core_reply_data,
    input  wire [1:0]           core_reply_status
);

    localparam [3:0] OP_WRITE          = 4'h1;
    localparam [3:0] OP_READ           = 4'h2;
    localparam [2:0] STATUS_CORE_RESET = 3'h1;
    localparam [2:0] STATUS_NO_ACK     = 3'h4;
    localparam [4:0] BYTE_LAST_DATA    = 5'd5;
    localparam [4:0] BYTE_REPLY        = 5'd12;
    localparam [4:0] BYTE_STATUS       = 5'd16;
    localparam [4:0] BYTE_BEYOND       = 5'd17;

    // INPUT REGISTER
    // It samples in reset too, so a low strobe seen just before reset ends
    // lets the next header through.
    reg [7:0] in_data;
    reg       in_strobe;

    always @(posedge ring_clk) begin
        in_data   <= ring_in_data;
        in_strobe <= ring_in_strobe;
    end

    // PACKET FRAMING
    reg       armed;                     // strobe seen low since reset
    reg [4:0] position;                  // byte index in the input register
    wire      active;

    always @(posedge ring_clk) begin
        if (!rst_n)
            armed <= ~in_strobe;
        else if (!in_strobe)
            armed <= 1'b1;
    end

    assign active = armed & in_strobe;

    always @(posedge ring_clk) begin
        if (!rst_n)
            position <= 5'd0;
        else if (!in_strobe)
            position <= 5'd0;
        else if (position != BYTE_BEYOND)
            position <= position + 1'b1;
    end

    // HEADER
    reg  mine;
    wire header_mine;
    wire take;

    assign header_mine = active & (position == 5'd0) & (in_data[7:4] == `FSC_NODE_ID) & ((in_data[3:0] == OP_WRITE) | (in_data[3:0] == OP_READ));
    assign take        = active & mine;

    always @(posedge ring_clk) begin
        if (!rst_n)
            mine <= 1'b0;
        else if (active & (position == 5'd0))
            mine <= header_mine;
    end

    // PACKET BUFFER
    // Only the data bits that some register can store are kept.
    reg               buffer_write;
    reg [7:0]         buffer_addr;
    reg [WRITE_W-1:0] buffer_wdata;

    always @(posedge ring_clk) begin
        if (header_mine)
            buffer_write <= (in_data[3:0] == OP_WRITE);
        if (take & (position == 5'd1))
            buffer_addr <= in_data;
    end

    genvar data_byte;
    generate
        for (data_byte = 0; data_byte < (WRITE_W + 7) / 8; data_byte = data_byte + 1) begin : g_data_byte
            localparam LOW   = 8 * data_byte;
            localparam WIDTH = (WRITE_W - LOW < 8) ? WRITE_W - LOW : 8;

            always @(posedge ring_clk) begin
                if (take & (position == 5'd2 + data_byte))
                    buffer_wdata[LOW +: WIDTH] <= in_data[WIDTH-1:0];
            end
        end
    endgenerate

    // CORE SIGNALS
    wire [1:0] core_seen;
    wire       ack_seen;
    wire       flag_seen;

    fsc_sync #(
        .WIDTH (2)
    ) u_core_sync (
        .clk (ring_clk),
        .d   ({core_reset_flag, core_ack}),
        .q   (core_seen)
    );

    assign ack_seen  = core_seen[0];
    assign flag_seen = core_seen[1];

    // ACCESS REQUEST
    // An access is wanted from byte 5 on and issued once the previous
    // handshake has fully returned to idle. A new header for this node
    // drops a wanted access that never issued, because the buffer is reused.
    reg  wanted;
    wire start;
    wire issue;
    wire refuse;
    wire answered;

    assign start    = take & (position == BYTE_LAST_DATA);
    assign issue    = wanted & ~access_req & ~ack_seen & ~reset_ack & ~flag_seen;
    assign refuse   = wanted & flag_seen;
    assign answered = access_req & (ack_seen | flag_seen);

    always @(posedge ring_clk) begin
        if (!rst_n)
            wanted <= 1'b0;
        else if (start)
            wanted <= 1'b1;
        else if (header_mine | issue | refuse)
            wanted <= 1'b0;
    end

    always @(posedge ring_clk) begin
        if (!rst_n)
            access_req <= 1'b0;
        else if (issue)
            access_req <= 1'b1;
        else if (answered)
            access_req <= 1'b0;
    end

    always @(posedge ring_clk) begin
        if (issue) begin
            access_write <= buffer_write;
            access_addr  <= buffer_addr;
            access_wdata <= buffer_wdata;
        end
    end

    // CORE RESET ACKNOWLEDGE
    // Raised only on a cycle after the request is low, so the core never
    // sees the acknowledge with a request still standing.
    always @(posedge ring_clk) begin
        if (!rst_n)
            reset_ack <= 1'b0;
        else if (!flag_seen)
            reset_ack <= 1'b0;
        else if (!access_req)
            reset_ack <= 1'b1;
    end

    // REPLY
    // The reply is frozen when byte 12 leaves, so data and status always
    // belong to the same answer.
    reg        reply_open;
    reg        request_owner;           // the request in flight answers this packet
    reg [31:0] reply_data;
    reg [2:0]  reply_status;
    wire       close;
    wire       accept;

    assign close  = ~in_strobe | (take & (position == BYTE_REPLY));
    assign accept = reply_open & ~close;

    always @(posedge ring_clk) begin
        if (!rst_n)
            reply_open <= 1'b0;
        else if (start)
            reply_open <= 1'b1;
        else if (close)
            reply_open <= 1'b0;
    end

    always @(posedge ring_clk) begin
        if (!rst_n)
            request_owner <= 1'b0;
        else if (close)
            request_owner <= 1'b0;
        else if (issue)
            request_owner <= reply_open;
    end

    always @(posedge ring_clk) begin
        if (start) begin
            reply_data   <= 32'b0;
            reply_status <= STATUS_NO_ACK;
        end else if (accept & (refuse | (answered & request_owner & flag_seen))) begin
            reply_data   <= 32'b0;
            reply_status <= STATUS_CORE_RESET;
        end else if (accept & answered & request_owner) begin
            reply_data   <= core_reply_data;
            reply_status <= {1'b0, core_reply_status};
        end
    end

    // OUTPUT REGISTER
    reg  [7:0] reply_byte;
    wire       replace;

    always @(*) begin
        case (position)
            5'd12:   reply_byte = reply_data[7:0];
            5'd13:   reply_byte = reply_data[15:8];
            5'd14:   reply_byte = reply_data[23:16];
            5'd15:   reply_byte = reply_data[31:24];
            default: reply_byte = {5'b0, reply_status};
        endcase
    end

    assign replace = mine & (position >= BYTE_REPLY) & (position <= BYTE_STATUS);

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            ring_out_strobe <= 1'b0;
            ring_out_data   <= 8'b0;
        end else begin
            ring_out_strobe <= active;
            if (!active)
                ring_out_data <= 8'b0;
            else if (replace)
                ring_out_data <= reply_byte;
            else
                ring_out_data <= in_data;
        end
    end

endmodule

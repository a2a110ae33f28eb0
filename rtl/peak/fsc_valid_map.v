// Record of the history words that each slice holds since the correlator was enabled.
`include "fsc_defines.vh"

module fsc_valid_map (
    input  wire                       clk,
    input  wire                       clear,
    input  wire                       set,
    input  wire [4*`FSC_ADDR_W-1:0]   set_addr,
    input  wire                       lost,
    input  wire [1:0]                 lost_slice,
    input  wire [`FSC_ADDR_W-1:0]     lost_addr,
    input  wire [4*`FSC_ADDR_W-1:0]   check_addr,
    output wire [3:0]                 check_valid
);

    localparam ADDR_W = `FSC_ADDR_W;
    localparam WORDS  = 1 << ADDR_W;

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
            reg  [WORDS-1:0] written;
            wire [WORDS-1:0] set_mask  = {{(WORDS-1){1'b0}}, set} << set_addr[ADDR_W*slice +: ADDR_W];
            wire             lost_here = lost & (lost_slice == slice);
            wire [WORDS-1:0] lost_mask = {{(WORDS-1){1'b0}}, lost_here} << lost_addr;

            // A lost report wins over a set of the same word.
            always @(posedge clk) begin
                if (clear) begin
                    written <= {WORDS{1'b0}};
                end else begin
                    written <= (written | set_mask) & ~lost_mask;
                end
            end

            assign check_valid[slice] = written[check_addr[ADDR_W*slice +: ADDR_W]];
        end
    endgenerate

endmodule

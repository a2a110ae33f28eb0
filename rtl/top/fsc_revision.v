// Minor revision number of the REVISION register.
module fsc_revision #(
    parameter [7:0] MINOR = 8'h00
) (
    output wire [7:0] minor
);

    // Each bit comes from an instantiated tie cell, which synthesis keeps
    // rather than folding the constant. A metal-only change can then move a
    // bit's net to a tie cell of the other value placed beside it.
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_minor
            if (MINOR[i]) begin : g_tie
                TIEHIx1_ASAP7_75t_R u_tie (
                    .H (minor[i])
                );
            end else begin : g_tie
                TIELOx1_ASAP7_75t_R u_tie (
                    .L (minor[i])
                );
            end
        end
    endgenerate

endmodule

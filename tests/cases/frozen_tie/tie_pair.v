// Two tie cells, the high one driving the output.
module tie_pair (
    output wire out
);

    TIEHIx1_ASAP7_75t_R u_hi (
        .H (out)
    );

    TIELOx1_ASAP7_75t_R u_lo ();

endmodule

// Result slots by frame parity and the seed release at frame start.
module fsc_result_slots (
    input  wire        clk,
    input  wire        reset,
    input  wire        clear,
    input  wire        frame_start,
    input  wire        write,
    input  wire        skip,
    input  wire        write_parity,
    input  wire [63:0] write_seed,
    output reg         seed_valid,
    output reg  [63:0] seed_data,
    output reg         frame_skipped
);

    // RELEASE DELAY
    // Three more stages after the input register place the seed output
    // register at edge k + 7, so the top drives the seed at the latency that
    // timing recovery expects.
    reg [2:0] release_delay;
    reg       release_parity;   // parity of the frame that the next frame start opens

    wire release_due = release_delay[2];

    // SLOTS
    reg  [1:0]  slot_full;
    wire [63:0] slot_seed [0:1];

    wire release_full = slot_full[release_parity];

    genvar parity;
    generate
        for (parity = 0; parity < 2; parity = parity + 1) begin : g_slot
            wire released = release_due & (release_parity == parity);
            wire written  = write & (write_parity == parity);
            wire emptied  = skip & (write_parity == parity);

            // The release of frame f - 2 and a result of that frame never meet
            // within the frame lengths allowed, and the release wins if they do.
            always @(posedge clk) begin
                if (clear) begin
                    slot_full[parity] <= 1'b0;
                end else if (released || emptied) begin
                    slot_full[parity] <= 1'b0;
                end else if (written) begin
                    slot_full[parity] <= 1'b1;
                end
            end

            reg [63:0] seed;

            always @(posedge clk) begin
                if (written && !released) begin
                    seed <= write_seed;
                end
            end

            assign slot_seed[parity] = seed;
        end
    endgenerate

    // CONTROL
    always @(posedge clk) begin
        if (clear) begin
            release_delay  <= 3'd0;
            release_parity <= 1'b0;
            seed_valid     <= 1'b0;
            frame_skipped  <= 1'b0;
        end else begin
            release_delay <= {release_delay[1:0], frame_start};
            seed_valid    <= release_due & release_full;
            frame_skipped <= skip;
            if (release_due) begin
                release_parity <= ~release_parity;
            end
        end
    end

    // OUTPUT WORD
    always @(posedge clk) begin
        if (reset) begin
            seed_data <= 64'd0;
        end else if (release_due && release_full) begin
            seed_data <= slot_seed[release_parity];
        end
    end

endmodule

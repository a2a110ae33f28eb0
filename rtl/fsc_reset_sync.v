// Two-flop synchronizer that turns an asynchronous active-low reset into a synchronous one.
module fsc_reset_sync (
    input  wire clk,
    input  wire rst_n_async,
    output wire rst_n_sync
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n_async;
        stage2 <= stage1;
    end

    assign rst_n_sync = stage2;

endmodule

// Reset synchroniser

module iq_reset_sync (
    input  clk,
    input  reset_n,
    output reset
);

    // Assert and release through the same two flops, since no flop here has an asynchronous reset
    iq_sync #(
        .WIDTH(1)
    ) u_sync (
        .clk(clk),
        .d  (~reset_n),
        .q  (reset)
    );

endmodule

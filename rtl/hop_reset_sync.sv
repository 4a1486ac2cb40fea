// Reset synchronizer: asynchronous active-low input, synchronous active-high output

module hop_reset_sync (
    input  logic clk,
    input  logic reset_n_async,
    input  logic test_mode,
    output logic reset
);

    // No reset on these two flops, since the kit's scan flops have none. Both assertion and release
    // therefore take two clk edges.
    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk) begin
        stage1_q <= ~reset_n_async;
        stage2_q <= stage1_q;
    end

    // In test mode the tester drives the reset directly
    assign reset = test_mode ? ~reset_n_async : stage2_q;

endmodule

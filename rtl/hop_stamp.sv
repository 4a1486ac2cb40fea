`default_nettype none

// Ring-order stamp counter, CW before CCW within a cycle
module hop_stamp (
    input  logic        clk,
    input  logic        reset,
    input  logic        cw_new,
    input  logic        ccw_new,
    output logic [9:0]  cw_stamp,
    output logic [9:0]  ccw_stamp,
    output logic [10:0] count,
    output logic [10:0] next_count,
    output logic [1:0]  advance
);

    // The stamps are the low ten bits. The top bit counts laps, so that ages up to 1024 can be told apart.
    logic [10:0] count_q;

    assign cw_stamp   = count_q[9:0];
    assign ccw_stamp  = count_q[9:0] + 10'(cw_new);
    assign advance    = 2'(cw_new) + 2'(ccw_new);
    assign next_count = reset ? 11'd0 : count_q + 11'(advance);
    assign count      = count_q;

    always_ff @(posedge clk)
        count_q <= next_count;

endmodule

`default_nettype wire

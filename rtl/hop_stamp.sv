`default_nettype none

// Ring-order stamp counter, CW before CCW within a cycle
module hop_stamp (
    input  logic       clk,
    input  logic       reset,
    input  logic       cw_new,
    input  logic       ccw_new,
    output logic [9:0] cw_stamp,
    output logic [9:0] ccw_stamp,
    output logic [9:0] next_count,
    output logic [1:0] advance
);

    logic [9:0] count_q;

    assign cw_stamp   = count_q;
    assign ccw_stamp  = count_q + 10'(cw_new);
    assign advance    = 2'(cw_new) + 2'(ccw_new);
    assign next_count = reset ? 10'd0 : count_q + 10'(advance);

    always_ff @(posedge clk)
        count_q <= next_count;

endmodule

`default_nettype wire

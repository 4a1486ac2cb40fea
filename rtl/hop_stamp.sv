`default_nettype none

// Ring-order stamp counter, CW before CCW within a cycle
module hop_stamp (
    input  logic       clk,
    input  logic       reset,
    input  logic       cw_new,
    input  logic       ccw_new,
    output logic [9:0] cw_stamp,
    output logic [9:0] ccw_stamp
);

    logic [9:0] count_q;

    assign cw_stamp  = count_q;
    assign ccw_stamp = count_q + 10'(cw_new);

    always_ff @(posedge clk) begin
        if (reset)
            count_q <= '0;
        else
            count_q <= count_q + 10'(cw_new) + 10'(ccw_new);
    end

endmodule

`default_nettype wire

`default_nettype none

// Age order of two extended stamps: a is older than b when (b - a) mod 2048 lies between 1 and 1023
module hop_age_compare (
    input  logic [10:0] a,
    input  logic [10:0] b,
    output logic        older,
    output logic        equal
);

    logic below;
    logic same;

    assign below = a[9:0] < b[9:0];
    assign same  = a[9:0] == b[9:0];
    assign older = (a[10] ^ b[10]) ? !(below || same) : below;
    assign equal = same && (a[10] == b[10]);

endmodule

`default_nettype wire

// Integrated clock gate from the standard-cell kit

module hop_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    ICGx1_ASAP7_75t_R u_icg (
        .GCLK (gated_clk),
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk)
    );

endmodule

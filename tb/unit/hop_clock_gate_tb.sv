// Unit test of hop_clock_gate: pins of the cell, enable held through the high phase, test enable

`timescale 1ns/1ps

module hop_clock_gate_tb;

    logic clk = 1'b0;
    logic enable;
    logic test_enable;
    logic gated_clk;

    bit   break_expected;
    int   errors = 0;
    int   checks = 0;
    int   pulses = 0;
    int   expected_pulses = 0;

    hop_clock_gate dut (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always #0.625 clk = ~clk;

    always @(posedge gated_clk)
        pulses++;

    // The gated clock never rises outside a rising edge of clk and never falls while clk is high
    always @(gated_clk) begin
        if (gated_clk && !clk) begin
            errors++;
            $display("FAIL gated clock rose while clk was low at %0t", $time);
        end
    end

    always @(negedge gated_clk) begin
        if (clk) begin
            errors++;
            $display("FAIL gated clock fell while clk was high at %0t", $time);
        end
    end

    initial begin
        break_expected = $test$plusargs("break");
        enable = 1'b0;
        test_enable = 1'b0;
        @(negedge clk);
        pulses = 0;

        // Inputs change at random points of the cycle, also while clk is high
        for (int n = 0; n < 2000; n++) begin
            @(negedge clk);
            #($urandom_range(600, 1) * 0.001);
            enable = 1'($urandom);
            test_enable = $urandom_range(7) == 0;
            @(posedge clk);
            if (enable || test_enable)
                expected_pulses++;
            #($urandom_range(600, 1) * 0.001);
            enable = 1'($urandom);
            test_enable = 1'($urandom);
        end
        @(negedge clk);
        if (break_expected)
            expected_pulses++;

        checks++;
        if (pulses != expected_pulses) begin
            errors++;
            $display("FAIL %0d gated pulses, expected %0d", pulses, expected_pulses);
        end

        if (errors == 0) begin
            $display("hop_clock_gate_tb: %0d gated pulses in 2000 cycles", pulses);
            $display("PASS");
        end else begin
            $display("hop_clock_gate_tb: %0d errors", errors);
            $fatal(1, "FAIL");
        end
        $finish;
    end

endmodule

// Unit test of hop_reset_sync: assertion and release on the second edge, test-mode bypass

`timescale 1ns/1ps

module hop_reset_sync_tb;

    logic clk = 1'b0;
    logic reset_n_async;
    logic test_mode;
    logic reset;

    bit   break_expected;
    int   errors = 0;
    int   checks = 0;

    hop_reset_sync dut (
        .clk           (clk),
        .reset_n_async (reset_n_async),
        .test_mode     (test_mode),
        .reset         (reset)
    );

    always #0.625 clk = ~clk;

    task automatic check(string what, logic got, logic want);
        checks++;
        if (break_expected)
            want = ~want;
        if (got !== want) begin
            errors++;
            if (errors <= 10)
                $display("FAIL %s at %0t: got %b, expected %b", what, $time, got, want);
        end
    endtask

    // Change the input at a random point between edges, then count edges until the output follows
    task automatic change_and_count(logic level);
        int delay_ps = $urandom_range(1200, 1);
        if (delay_ps == 625)
            delay_ps++;
        #(delay_ps * 0.001);
        reset_n_async = level;
        #0.001;
        check("output held before the first edge", reset, level);
        @(posedge clk);
        #0.001;
        check("output held after the first edge", reset, level);
        @(posedge clk);
        #0.001;
        check("output changed on the second edge", reset, ~level);
    endtask

    initial begin
        break_expected = $test$plusargs("break");
        test_mode = 1'b0;
        reset_n_async = 1'b0;
        repeat (3) @(posedge clk);
        #0.001;
        check("reset asserted", reset, 1'b1);

        for (int n = 0; n < 200; n++) begin
            @(negedge clk);
            change_and_count(1'b1);
            repeat ($urandom_range(4)) @(posedge clk);
            @(negedge clk);
            change_and_count(1'b0);
            repeat ($urandom_range(4)) @(posedge clk);
        end

        // Test mode follows the input without a clock edge
        test_mode = 1'b1;
        for (int n = 0; n < 20; n++) begin
            #($urandom_range(2000) * 0.001);
            reset_n_async = 1'($urandom);
            #0.001;
            check("test-mode bypass", reset, ~reset_n_async);
        end

        if (errors == 0 && checks > 1000) begin
            $display("hop_reset_sync_tb: %0d checks", checks);
            $display("PASS");
        end else begin
            $display("hop_reset_sync_tb: %0d of %0d checks failed", errors, checks);
            $fatal(1, "FAIL");
        end
        $finish;
    end

endmodule

// Unit test of hop_sync: reset value and two-edge latency

`timescale 1ns/1ps

module hop_sync_tb;

    logic       clk = 1'b0;
    logic       reset;
    logic [2:0] wide_in;
    logic [2:0] wide_out;
    logic       narrow_in;
    logic       narrow_out;

    logic [2:0] wide_history [3];
    logic       narrow_history [3];
    bit         break_expected;
    int         errors = 0;
    int         checks = 0;

    hop_sync #(
        .WIDTH       (3),
        .RESET_VALUE (3'b101)
    ) dut_wide (
        .clk      (clk),
        .reset    (reset),
        .async_in (wide_in),
        .sync_out (wide_out)
    );

    hop_sync dut_narrow (
        .clk      (clk),
        .reset    (reset),
        .async_in (narrow_in),
        .sync_out (narrow_out)
    );

    always #0.625 clk = ~clk;

    task automatic check(string what, logic [2:0] got, logic [2:0] want);
        checks++;
        if (break_expected)
            want[0] = ~want[0];
        if (got !== want) begin
            errors++;
            if (errors <= 10)
                $display("FAIL %s at %0t: got %b, expected %b", what, $time, got, want);
        end
    endtask

    initial begin
        break_expected = $test$plusargs("break");
        reset = 1'b1;
        wide_in = 3'b010;
        narrow_in = 1'b1;

        // Reset value while the input differs
        repeat (3) @(negedge clk);
        check("wide output in reset", wide_out, 3'b101);
        check("narrow output in reset", 3'(narrow_out), 3'b000);

        // Random input, changed between edges, seen two edges later
        reset = 1'b0;
        for (int n = 0; n < 500; n++) begin
            wide_history[2] = wide_history[1];
            wide_history[1] = wide_history[0];
            wide_history[0] = wide_in;
            narrow_history[2] = narrow_history[1];
            narrow_history[1] = narrow_history[0];
            narrow_history[0] = narrow_in;
            @(posedge clk);
            #0.3;
            wide_in = 3'($urandom);
            narrow_in = 1'($urandom);
            @(negedge clk);
            if (n >= 2) begin
                check("wide output", wide_out, wide_history[1]);
                check("narrow output", 3'(narrow_out), 3'(narrow_history[1]));
            end
        end

        // Synchronous reset returns both stages to the reset value
        reset = 1'b1;
        @(negedge clk);
        check("wide output after reset", wide_out, 3'b101);
        check("narrow output after reset", 3'(narrow_out), 3'b000);

        if (errors == 0 && checks > 900) begin
            $display("hop_sync_tb: %0d checks", checks);
            $display("PASS");
        end else begin
            $display("hop_sync_tb: %0d of %0d checks failed", errors, checks);
            $fatal(1, "FAIL");
        end
        $finish;
    end

endmodule

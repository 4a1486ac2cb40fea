// Unit test of hop_retry_bank: 274-bit words through six macros

`timescale 1ns/1ps

module hop_retry_bank_tb;

    logic         clk = 1'b0;
    logic         write_enable;
    logic [4:0]   write_address;
    logic [273:0] write_data;
    logic         read_enable;
    logic [4:0]   read_address;
    logic [273:0] read_data;

    logic [273:0] model [32];
    logic [273:0] expected;
    bit           expected_valid = 1'b0;
    bit           break_expected;
    int           errors = 0;
    int           checks = 0;

    hop_retry_bank dut (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    always #0.625 clk = ~clk;

    function automatic logic [273:0] random_word();
        logic [287:0] bits;
        for (int i = 0; i < 9; i++)
            bits[32 * i +: 32] = $urandom;
        return bits[273:0];
    endfunction

    task automatic check(string what, logic [273:0] got, logic [273:0] want);
        checks++;
        if (got !== want) begin
            errors++;
            if (errors <= 10)
                $display("FAIL %s: got %h, expected %h", what, got, want);
        end
    endtask

    task automatic step();
        if (read_enable) begin
            expected = model[read_address];
            if (break_expected)
                expected[273] = ~expected[273];
            expected_valid = 1'b1;
        end
        if (write_enable)
            model[write_address] = write_data;
        @(negedge clk);
        if (expected_valid)
            check("read_data", read_data, expected);
    endtask

    initial begin
        break_expected = $test$plusargs("break");
        read_enable = 1'b0;
        write_enable = 1'b0;
        read_address = '0;
        write_address = '0;
        write_data = '0;
        @(negedge clk);

        for (int a = 0; a < 32; a++) begin
            write_enable = 1'b1;
            write_address = 5'(a);
            write_data = random_word();
            step();
        end

        for (int n = 0; n < 3000; n++) begin
            read_enable = $urandom_range(3) != 0;
            read_address = 5'($urandom);
            write_enable = 1'($urandom_range(1));
            write_address = $urandom_range(3) == 0 ? read_address : 5'($urandom);
            write_data = random_word();
            step();
        end

        // Spare bits of the last macro
        for (int a = 0; a < 32; a++) begin
            checks++;
            if (dut.u_sram5.u_macro.memory[a][45:44] !== 2'b00) begin
                errors++;
                $display("FAIL spare bits of word %0d are %b", a, dut.u_sram5.u_macro.memory[a][45:44]);
            end
        end

        if (errors == 0 && checks > 1000) begin
            $display("hop_retry_bank_tb: %0d checks", checks);
            $display("PASS");
        end else begin
            $display("hop_retry_bank_tb: %0d of %0d checks failed", errors, checks);
            $fatal(1, "FAIL");
        end
        $finish;
    end

endmodule

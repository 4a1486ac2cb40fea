// Unit test of hop_rb_sram and the macro model: masked writes, held reads, read during write

`timescale 1ns/1ps

module hop_rb_sram_tb;

    logic        clk = 1'b0;
    logic        read_enable;
    logic [4:0]  read_address;
    logic [45:0] read_data;
    logic        write_enable;
    logic [4:0]  write_address;
    logic [45:0] write_data;
    logic [45:0] write_mask;

    logic [45:0] model [32];
    logic [45:0] expected;
    bit          expected_valid = 1'b0;
    bit          break_expected;
    int          errors = 0;
    int          checks = 0;
    int          same_word = 0;

    hop_rb_sram dut (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask)
    );

    always #0.625 clk = ~clk;

    function automatic logic [45:0] random_word();
        return 46'({$urandom, $urandom});
    endfunction

    // Inputs change at the falling edge, so the model steps there too
    task automatic step();
        if (read_enable) begin
            expected = break_expected ? model[read_address] ^ 46'd1 : model[read_address];
            expected_valid = 1'b1;
        end
        if (write_enable)
            model[write_address] = (model[write_address] & ~write_mask) | (write_data & write_mask);
        @(negedge clk);
        if (expected_valid) begin
            checks++;
            if (read_data !== expected) begin
                errors++;
                if (errors <= 10)
                    $display("FAIL read_data %h, expected %h", read_data, expected);
            end
        end
    endtask

    initial begin
        break_expected = $test$plusargs("break");
        read_enable = 1'b0;
        write_enable = 1'b0;
        read_address = '0;
        write_address = '0;
        write_data = '0;
        write_mask = '0;
        @(negedge clk);

        // Fill every word
        for (int a = 0; a < 32; a++) begin
            write_enable = 1'b1;
            write_address = 5'(a);
            write_data = random_word();
            write_mask = '1;
            step();
        end

        // Random traffic with partial masks, idle reads and reads of the word being written
        for (int n = 0; n < 4000; n++) begin
            read_enable = $urandom_range(3) != 0;
            read_address = 5'($urandom);
            write_enable = 1'($urandom_range(1));
            write_address = $urandom_range(3) == 0 ? read_address : 5'($urandom);
            write_data = random_word();
            case ($urandom_range(3))
                0: write_mask = '1;
                1: write_mask = '0;
                default: write_mask = random_word();
            endcase
            if (read_enable && write_enable && read_address == write_address)
                same_word++;
            step();
        end

        if (errors == 0 && checks > 1000 && same_word > 100) begin
            $display("hop_rb_sram_tb: %0d checks, %0d reads of the word being written", checks, same_word);
            $display("PASS");
        end else begin
            $display("hop_rb_sram_tb: %0d of %0d checks failed", errors, checks);
            $fatal(1, "FAIL");
        end
        $finish;
    end

endmodule

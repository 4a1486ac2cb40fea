// Unit test of hop_secded_enc and hop_secded_dec against a position-by-position model

`timescale 1ns/1ps

module hop_secded_tb;

    logic [127:0] data;
    logic [8:0]   check;
    logic [127:0] received_data;
    logic [8:0]   received_check;
    logic [127:0] corrected;
    logic         corrected_error;
    logic         uncorrectable_error;

    int errors = 0;
    int checks = 0;
    bit break_expected;

    hop_secded_enc u_enc (
        .data  (data),
        .check (check)
    );

    hop_secded_dec u_dec (
        .data                (received_data),
        .check               (received_check),
        .corrected           (corrected),
        .corrected_error     (corrected_error),
        .uncorrectable_error (uncorrectable_error)
    );

    // Model: positions 1 to 136 of the Hamming word, p kept at index 0
    function automatic logic [136:0] model_codeword(logic [127:0] value);
        logic [136:0] word = '0;
        int           next = 0;
        for (int position = 1; position <= 136; position++) begin
            if ((position & (position - 1)) != 0) begin
                word[position] = value[next];
                next++;
            end
        end
        for (int i = 0; i < 8; i++) begin
            for (int position = 1; position <= 136; position++) begin
                if ((position & (position - 1)) != 0 && ((position >> i) & 1) != 0)
                    word[1 << i] ^= word[position];
            end
        end
        word[0] = ^word[136:1];
        return word;
    endfunction

    function automatic logic [8:0] model_check(logic [127:0] value);
        logic [136:0] word = model_codeword(value);
        logic [8:0]   result;
        for (int i = 0; i < 8; i++)
            result[i] = word[1 << i];
        result[8] = word[0];
        return result;
    endfunction

    // Codeword bit k: data bits 0 to 127, then check bits 0 to 8
    function automatic logic [136:0] flip_mask(int k);
        logic [136:0] mask = '0;
        mask[k] = 1'b1;
        return mask;
    endfunction

    task automatic expect_bits(string what, logic [255:0] got, logic [255:0] want);
        checks++;
        if (got !== want) begin
            errors++;
            if (errors <= 10)
                $display("FAIL %s: got %h, expected %h", what, got, want);
        end
    endtask

    task automatic encode_and_check(logic [127:0] value);
        logic [8:0] want = model_check(value);
        if (break_expected)
            want[0] = ~want[0];
        data = value;
        #1;
        expect_bits($sformatf("check of %h", value), 256'(check), 256'(want));
    endtask

    task automatic decode(logic [127:0] value, logic [136:0] flips);
        data = value;
        #1;
        {received_check, received_data} = {check, data} ^ flips;
        #1;
    endtask

    task automatic expect_decode(string what, logic [127:0] value, bit want_corrected, bit want_uncorrectable);
        expect_bits({what, " corrected data"}, 256'(corrected), 256'(value));
        expect_bits({what, " flags"}, 256'({corrected_error, uncorrectable_error}),
                    256'({want_corrected, want_uncorrectable}));
    endtask

    logic [127:0] words [4];
    logic [136:0] flips;
    int           first;
    int           second;

    initial begin
        break_expected = $test$plusargs("break");
        data = '0;
        received_data = '0;
        received_check = '0;

        // Known answers from the code's definition
        data = 128'd1;
        #1;
        expect_bits("check of data bit 0", 256'(check), 256'(9'h103));
        data = 128'd1 << 127;
        #1;
        expect_bits("check of data bit 127", 256'(check), 256'(9'h188));

        // Encoder against the model
        encode_and_check('0);
        encode_and_check('1);
        for (int n = 0; n < 128; n++)
            encode_and_check(128'd1 << n);
        for (int n = 0; n < 3000; n++)
            encode_and_check({$urandom, $urandom, $urandom, $urandom});

        words[0] = '0;
        words[1] = '1;
        words[2] = {$urandom, $urandom, $urandom, $urandom};
        words[3] = {$urandom, $urandom, $urandom, $urandom};

        // Clean words
        for (int w = 0; w < 4; w++) begin
            decode(words[w], '0);
            expect_decode("clean", words[w], 1'b0, 1'b0);
        end

        // Every single error in every word
        for (int w = 0; w < 4; w++) begin
            for (int k = 0; k < 137; k++) begin
                decode(words[w], flip_mask(k));
                expect_decode($sformatf("single error at bit %0d", k), words[w], 1'b1, 1'b0);
            end
        end
        for (int n = 0; n < 2000; n++) begin
            first = $urandom_range(136);
            words[2] = {$urandom, $urandom, $urandom, $urandom};
            decode(words[2], flip_mask(first));
            expect_decode($sformatf("single error at bit %0d", first), words[2], 1'b1, 1'b0);
        end

        // Every double error in one word, then random pairs in random words
        for (int a = 0; a < 137; a++) begin
            for (int b = a + 1; b < 137; b++) begin
                decode(words[3], flip_mask(a) | flip_mask(b));
                expect_bits($sformatf("double error at %0d and %0d flags", a, b),
                            256'({corrected_error, uncorrectable_error}), 256'(2'b01));
            end
        end
        for (int n = 0; n < 20000; n++) begin
            first = $urandom_range(136);
            second = (first + 1 + $urandom_range(135)) % 137;
            words[2] = {$urandom, $urandom, $urandom, $urandom};
            decode(words[2], flip_mask(first) | flip_mask(second));
            expect_bits($sformatf("double error at %0d and %0d flags", first, second),
                        256'({corrected_error, uncorrectable_error}), 256'(2'b01));
        end

        // Syndromes above 136 with odd parity
        for (int s = 137; s < 256; s++) begin
            flips = '0;
            flips[135:128] = 8'(s);
            flips[136] = ~^flips[135:128];
            decode(words[2], flips);
            expect_decode($sformatf("syndrome %0d", s), words[2], 1'b0, 1'b1);
        end

        if (errors == 0 && checks > 0) begin
            $display("hop_secded_tb: %0d checks", checks);
            $display("PASS");
        end else begin
            $display("hop_secded_tb: %0d of %0d checks failed", errors, checks);
            $fatal(1, "FAIL");
        end
        $finish;
    end

endmodule

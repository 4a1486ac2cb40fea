// SEC-DED (137,128) decoder of one 128-bit half

module hop_secded_dec (
    input  logic [127:0] data,
    input  logic [8:0]   check,
    output logic [127:0] corrected,
    output logic         corrected_error,
    output logic         uncorrectable_error
);

    function automatic int unsigned data_position(int unsigned index);
        int unsigned position = 2;
        for (int unsigned count = 0; count <= index; count++) begin
            position++;
            while ((position & (position - 1)) == 0)
                position++;
        end
        return position;
    endfunction

    function automatic logic [127:0] check_mask(int unsigned check_index);
        logic [127:0] mask = '0;
        for (int unsigned index = 0; index < 128; index++)
            mask[index] = ((data_position(index) >> check_index) & 1) != 0;
        return mask;
    endfunction

    // Syndrome and overall parity
    logic [7:0] syndrome;
    logic       parity_error;

    for (genvar i = 0; i < 8; i++) begin : g_syndrome
        localparam logic [127:0] MASK = check_mask(i);
        assign syndrome[i] = ^{data & MASK, check[i]};
    end

    assign parity_error = ^{check, data};

    // Correction
    for (genvar j = 0; j < 128; j++) begin : g_correct
        localparam logic [7:0] POSITION = 8'(data_position(j));
        assign corrected[j] = data[j] ^ (parity_error && syndrome == POSITION);
    end

    // Flags
    assign corrected_error = parity_error && syndrome <= 8'd136;
    assign uncorrectable_error = parity_error ? syndrome > 8'd136 : syndrome != 8'd0;

endmodule

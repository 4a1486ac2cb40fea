// SEC-DED (137,128) check bits of one 128-bit half

module hop_secded_enc (
    input  logic [127:0] data,
    output logic [8:0]   check
);

    // Hamming position of each data bit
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

    // p is taken straight from the data bits whose position has an even number of ones, which is the
    // same sum as all data and c bits. This keeps it one tree deep instead of stacking it on the c trees.
    function automatic logic [127:0] parity_mask();
        logic [127:0] mask = '0;
        logic [7:0]   position;
        for (int unsigned index = 0; index < 128; index++) begin
            position = 8'(data_position(index));
            mask[index] = ~^position;
        end
        return mask;
    endfunction

    localparam logic [127:0] PARITY_MASK = parity_mask();

    // Check bits
    for (genvar i = 0; i < 8; i++) begin : g_check
        localparam logic [127:0] MASK = check_mask(i);
        assign check[i] = ^(data & MASK);
    end

    assign check[8] = ^(data & PARITY_MASK);

endmodule

// Retry-buffer bank of one ring direction: six macros side by side, one flit per word

module hop_retry_bank (
    input  logic         clk,
    input  logic         write_enable,
    input  logic [4:0]   write_address,
    input  logic [273:0] write_data,
    input  logic         read_enable,
    input  logic [4:0]   read_address,
    output logic [273:0] read_data
);

    // Macro k holds word bits [46k+45:46k]. The top two bits of u_sram5 are spare and written 0.
    logic [275:0] write_word;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [275:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_word = {2'b00, write_data};

    hop_rb_sram u_sram0 (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_word[45:0]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_word[45:0]),
        .write_mask    ('1)
    );

    hop_rb_sram u_sram1 (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_word[91:46]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_word[91:46]),
        .write_mask    ('1)
    );

    hop_rb_sram u_sram2 (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_word[137:92]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_word[137:92]),
        .write_mask    ('1)
    );

    hop_rb_sram u_sram3 (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_word[183:138]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_word[183:138]),
        .write_mask    ('1)
    );

    hop_rb_sram u_sram4 (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_word[229:184]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_word[229:184]),
        .write_mask    ('1)
    );

    hop_rb_sram u_sram5 (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_word[275:230]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_word[275:230]),
        .write_mask    ('1)
    );

    assign read_data = read_word[273:0];

endmodule

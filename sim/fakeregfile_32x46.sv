// Behavioural model of the fakeregfile_32x46 macro with a bit write mask

module fakeregfile_32x46 (
    output logic [45:0] rdata_out,
    input  logic [4:0]  raddr_in,
    input  logic        ren_in,
    input  logic [45:0] wdata_in,
    input  logic [4:0]  waddr_in,
    input  logic        wen_in,
    input  logic [45:0] wmask_in,
    input  logic        rclk,
    input  logic        wclk
);

    logic [45:0] memory [32];

    always_ff @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // A read of the word being written returns its old contents
    always_ff @(posedge rclk) begin
        if (ren_in)
            rdata_out <= memory[raddr_in];
    end

endmodule

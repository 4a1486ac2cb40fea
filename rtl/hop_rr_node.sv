// Register-ring node on rr_clk. Packets pass through an input and an output register, and a request
// whose hop count has reached zero is taken and carried to hop_csr over the four-phase handshake. While
// that access is open, another request for this node is answered as busy in its own slot. The response
// of the access goes out in the next empty slot.

module hop_rr_node (
    input  logic        rr_clk,
    input  logic        reset,
    input  logic        scan_enable,

    input  logic        rr_in_valid,
    input  logic [46:0] rr_in_packet,
    output logic        rr_out_valid,
    output logic [46:0] rr_out_packet,

    output logic        rr_request,
    output logic        rr_write,
    output logic [5:0]  rr_address,
    output logic [31:0] rr_write_data,
    input  logic        csr_ack,
    input  logic [31:0] csr_read_data,
    input  logic [1:0]  csr_status,
    input  logic        clk_running,
    output logic        rr_running
);

    localparam logic [1:0] STATUS_MAIN_RESET = 2'd1;
    localparam logic [1:0] STATUS_BUSY = 2'd3;

    logic test_enable;
    assign test_enable = scan_enable;

    // Synchronizers from the clk domain
    logic ack_seen;
    logic main_running;

    hop_sync u_ack_sync (
        .clk      (rr_clk),
        .reset    (reset),
        .async_in (csr_ack),
        .sync_out (ack_seen)
    );

    hop_sync u_running_sync (
        .clk      (rr_clk),
        .reset    (reset),
        .async_in (clk_running),
        .sync_out (main_running)
    );

    // Input register
    logic        in_valid_q;
    logic [46:0] in_packet_q;
    logic        in_clock;

    hop_clock_gate u_in_gate (
        .clk         (rr_clk),
        .enable      (rr_in_valid),
        .test_enable (test_enable),
        .gated_clk   (in_clock)
    );

    always_ff @(posedge rr_clk) begin
        if (reset)
            in_valid_q <= 1'b0;
        else
            in_valid_q <= rr_in_valid;
    end

    always_ff @(posedge in_clock) begin
        in_packet_q <= rr_in_packet;
    end

    // Slot decode
    logic [4:0] in_hops;
    logic       in_request;
    logic       addressed;
    logic       take;
    logic       answer_busy;
    logic       inject;
    logic       busy;
    logic       respond;

    assign in_hops = in_packet_q[46:42];
    assign in_request = in_valid_q && !in_packet_q[41];
    assign addressed = in_request && in_hops == 5'd0;
    assign take = addressed && !busy;
    assign answer_busy = addressed && busy;
    assign inject = !in_valid_q && respond;

    // Access holding registers, which also drive the handshake
    logic [1:0]  hold_status;
    logic        capture;
    logic        abort;
    logic        hold_clock;

    assign capture = rr_request && ack_seen;
    assign abort = busy && !respond && !capture && !main_running;

    hop_clock_gate u_hold_gate (
        .clk         (rr_clk),
        .enable      (take || (capture && !rr_write)),
        .test_enable (test_enable),
        .gated_clk   (hold_clock)
    );

    // Read data replaces the write data, which a read does not use
    always_ff @(posedge hold_clock) begin
        if (take) begin
            rr_write <= in_packet_q[40];
            rr_address <= in_packet_q[37:32];
        end
        rr_write_data <= take ? in_packet_q[31:0] : csr_read_data;
    end

    always_ff @(posedge rr_clk) begin
        if (capture)
            hold_status <= csr_status;
        else if (abort)
            hold_status <= STATUS_MAIN_RESET;
    end

    // Handshake
    always_ff @(posedge rr_clk) begin
        if (reset) begin
            busy <= 1'b0;
            respond <= 1'b0;
            rr_request <= 1'b0;
            rr_running <= 1'b0;
        end else begin
            rr_running <= 1'b1;
            if (take)
                busy <= 1'b1;
            else if (inject)
                busy <= 1'b0;
            if (capture || abort)
                respond <= 1'b1;
            else if (inject)
                respond <= 1'b0;
            if (capture || abort)
                rr_request <= 1'b0;
            else if (busy && !respond && !ack_seen)
                rr_request <= 1'b1;
        end
    end

    // Output register
    logic        out_valid_next;
    logic [46:0] out_packet_next;
    logic        out_clock;

    always_comb begin
        out_valid_next = in_valid_q && !take;
        out_packet_next = in_packet_q;
        if (in_request && !addressed)
            out_packet_next[46:42] = in_hops - 5'd1;
        if (answer_busy) begin
            out_packet_next[41] = 1'b1;
            out_packet_next[39:38] = STATUS_BUSY;
        end
        if (inject) begin
            out_valid_next = 1'b1;
            out_packet_next = {5'd0, 1'b1, rr_write, hold_status, rr_address, rr_write_data};
        end
    end

    hop_clock_gate u_out_gate (
        .clk         (rr_clk),
        .enable      (out_valid_next),
        .test_enable (test_enable),
        .gated_clk   (out_clock)
    );

    always_ff @(posedge rr_clk) begin
        if (reset)
            rr_out_valid <= 1'b0;
        else
            rr_out_valid <= out_valid_next;
    end

    always_ff @(posedge out_clock) begin
        rr_out_packet <= out_packet_next;
    end

endmodule

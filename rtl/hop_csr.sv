// Register file of the clk domain and its end of the register-ring handshake.
// We start an access when the synchronized request is high, has been seen low since our reset ended, and
// the node is seen out of reset. The access takes one cycle, in which a write updates HOP_CTRL or clears a
// counter and a read loads csr_read_data. csr_ack then stays high, with data and status held, until the
// request is seen low.

module hop_csr (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_enable,

    input  logic        rr_request,
    input  logic        rr_write,
    input  logic [5:0]  rr_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] rr_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        csr_ack,
    output logic [31:0] csr_read_data,
    output logic [1:0]  csr_status,
    input  logic        rr_running,
    output logic        clk_running,

    output logic        cw_enable,
    output logic        ccw_enable,
    output logic [4:0]  stop_id,

    input  logic        flush_done,
    input  logic        cw_reserved,
    input  logic        ccw_reserved,
    input  logic        epoch,

    input  logic [1:0]  count_accepted,
    input  logic [1:0]  count_bounced,
    input  logic [1:0]  count_displaced,
    input  logic [1:0]  count_escalated,
    input  logic        count_replayed,
    input  logic [2:0]  count_corrected,
    input  logic [2:0]  count_uncorrectable,
    input  logic [1:0]  count_stale
);

    localparam logic [31:0] HOP_ID_VALUE = 32'h484F_5001;

    localparam logic [5:0] ADDRESS_ID = 6'h00;
    localparam logic [5:0] ADDRESS_CTRL = 6'h01;
    localparam logic [5:0] ADDRESS_STATUS = 6'h02;
    localparam logic [5:0] ADDRESS_COUNTER = 6'h04;

    localparam logic [1:0] STATUS_DONE = 2'd0;
    localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

    logic test_enable;
    assign test_enable = scan_enable;

    // Handshake synchronizers
    logic request_seen;
    logic node_running;

    // The request synchronizer resets to 1, so that its reset value is never taken for a request seen low
    hop_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk      (clk),
        .reset    (reset),
        .async_in (rr_request),
        .sync_out (request_seen)
    );

    hop_sync u_running_sync (
        .clk      (clk),
        .reset    (reset),
        .async_in (rr_running),
        .sync_out (node_running)
    );

    // Handshake
    logic armed;
    logic start;

    assign start = request_seen && armed && node_running && !csr_ack;

    always_ff @(posedge clk) begin
        if (reset) begin
            armed <= 1'b0;
            csr_ack <= 1'b0;
            clk_running <= 1'b0;
        end else begin
            clk_running <= 1'b1;
            if (!request_seen)
                armed <= 1'b1;
            if (start)
                csr_ack <= 1'b1;
            else if (!request_seen)
                csr_ack <= 1'b0;
        end
    end

    // HOP_CTRL
    always_ff @(posedge clk) begin
        if (reset) begin
            cw_enable <= 1'b0;
            ccw_enable <= 1'b0;
            stop_id <= '0;
        end else if (start && rr_write && rr_address == ADDRESS_CTRL) begin
            cw_enable <= rr_write_data[0];
            ccw_enable <= rr_write_data[1];
            stop_id <= rr_write_data[12:8];
        end
    end

    // Event counters, each on its own clock gate
    logic [2:0]  counter_event [8];
    logic [31:0] counter_value [8];

    assign counter_event[0] = 3'(count_accepted);
    assign counter_event[1] = 3'(count_bounced);
    assign counter_event[2] = 3'(count_displaced);
    assign counter_event[3] = 3'(count_escalated);
    assign counter_event[4] = 3'(count_replayed);
    assign counter_event[5] = count_corrected;
    assign counter_event[6] = count_uncorrectable;
    assign counter_event[7] = 3'(count_stale);

    for (genvar k = 0; k < 8; k++) begin : g_counter
        logic        clear;
        logic        counter_clock;
        logic [31:0] count;

        assign clear = start && rr_write && rr_address == ADDRESS_COUNTER + 6'(k);

        hop_clock_gate u_gate (
            .clk         (clk),
            .enable      (reset || clear || counter_event[k] != 3'd0),
            .test_enable (test_enable),
            .gated_clk   (counter_clock)
        );

        // A clear takes precedence over an event in the same cycle
        always_ff @(posedge counter_clock) begin
            if (reset || clear)
                count <= '0;
            else
                count <= count + 32'(counter_event[k]);
        end

        assign counter_value[k] = count;
    end

    // Read side
    logic [31:0] read_value;
    logic        address_known;

    always_comb begin
        read_value = '0;
        address_known = 1'b1;
        case (rr_address)
            ADDRESS_ID:     read_value = HOP_ID_VALUE;
            ADDRESS_CTRL:   read_value = {19'd0, stop_id, 6'd0, ccw_enable, cw_enable};
            ADDRESS_STATUS: read_value = {28'd0, epoch, ccw_reserved, cw_reserved, flush_done};
            6'h04:          read_value = counter_value[0];
            6'h05:          read_value = counter_value[1];
            6'h06:          read_value = counter_value[2];
            6'h07:          read_value = counter_value[3];
            6'h08:          read_value = counter_value[4];
            6'h09:          read_value = counter_value[5];
            6'h0A:          read_value = counter_value[6];
            6'h0B:          read_value = counter_value[7];
            default:        address_known = 1'b0;
        endcase
    end

    logic read_clock;

    hop_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
        csr_read_data <= read_value;
        csr_status <= address_known ? STATUS_DONE : STATUS_NO_REGISTER;
    end

endmodule

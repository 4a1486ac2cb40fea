// Unit test of hop_rr_node with hop_csr: ring traffic, register accesses and resets of either domain

`timescale 1ns/1ps

module hop_rr_node_tb;

    logic        clk = 1'b0;
    logic        rr_clk = 1'b0;
    logic        rst_n;
    logic        rr_rst_n;
    logic        reset;
    logic        rr_reset;

    logic        rr_in_valid;
    logic [46:0] rr_in_packet;
    logic        rr_out_valid;
    logic [46:0] rr_out_packet;
    logic        rr_request;
    logic        rr_write;
    logic [5:0]  rr_address;
    logic [31:0] rr_write_data;
    logic        csr_ack;
    logic [31:0] csr_read_data;
    logic [1:0]  csr_status;
    logic        clk_running;
    logic        rr_running;
    logic        cw_enable;
    logic        ccw_enable;
    logic [4:0]  stop_id;

    localparam logic [3:0] STATUS_INPUTS = 4'b1011;

    hop_reset_sync u_reset_sync (
        .clk           (clk),
        .reset_n_async (rst_n),
        .test_mode     (1'b0),
        .reset         (reset)
    );

    hop_reset_sync u_rr_reset_sync (
        .clk           (rr_clk),
        .reset_n_async (rr_rst_n),
        .test_mode     (1'b0),
        .reset         (rr_reset)
    );

    hop_csr u_csr (
        .clk                 (clk),
        .reset               (reset),
        .scan_enable         (1'b0),
        .rr_request          (rr_request),
        .rr_write            (rr_write),
        .rr_address          (rr_address),
        .rr_write_data       (rr_write_data),
        .csr_ack             (csr_ack),
        .csr_read_data       (csr_read_data),
        .csr_status          (csr_status),
        .rr_running          (rr_running),
        .clk_running         (clk_running),
        .cw_enable           (cw_enable),
        .ccw_enable          (ccw_enable),
        .stop_id             (stop_id),
        .flush_done          (STATUS_INPUTS[0]),
        .cw_reserved         (STATUS_INPUTS[1]),
        .ccw_reserved        (STATUS_INPUTS[2]),
        .epoch               (STATUS_INPUTS[3]),
        .count_accepted      (2'd0),
        .count_bounced       (2'd0),
        .count_displaced     (2'd0),
        .count_escalated     (2'd0),
        .count_replayed      (1'b0),
        .count_corrected     (3'd0),
        .count_uncorrectable (3'd0),
        .count_stale         (2'd0)
    );

    hop_rr_node dut (
        .rr_clk        (rr_clk),
        .reset         (rr_reset),
        .scan_enable   (1'b0),
        .rr_in_valid   (rr_in_valid),
        .rr_in_packet  (rr_in_packet),
        .rr_out_valid  (rr_out_valid),
        .rr_out_packet (rr_out_packet),
        .rr_request    (rr_request),
        .rr_write      (rr_write),
        .rr_address    (rr_address),
        .rr_write_data (rr_write_data),
        .csr_ack       (csr_ack),
        .csr_read_data (csr_read_data),
        .csr_status    (csr_status),
        .clk_running   (clk_running),
        .rr_running    (rr_running)
    );

    // Clock periods can be changed to check the handshake at other ratios
    real clk_half_period = 0.625;
    real rr_half_period = 4.9731;
    real reset_length = 40.0;

    always #(clk_half_period) clk = ~clk;
    always #(rr_half_period) rr_clk = ~rr_clk;

    int errors = 0;
    int checks = 0;
    bit break_expected;

    task automatic fail(string message);
        errors++;
        if (errors <= 20)
            $display("FAIL %s at %0t", message, $time);
    endtask

    // Register model, stepped at the csr's access edges
    logic [31:0] model_ctrl = '0;
    bit          ctrl_known = 1'b0;
    logic [31:0] snapshot_ctrl;
    logic        snapshot_write;
    logic [5:0]  snapshot_address;
    logic [31:0] snapshot_write_data;
    logic        previous_ack;
    bit          request_answered = 1'b0;
    int          csr_accesses = 0;
    logic [31:0] access_read_data;
    logic [1:0]  access_status;
    realtime     main_reset_time = 0;

    function automatic logic [33:0] expected_read(logic [5:0] address);
        logic [33:0] value;
        case (address)
            6'h00: value = {2'd0, 32'h484F_5001};
            6'h01: value = {2'd0, snapshot_ctrl};
            6'h02: value = {2'd0, 28'd0, STATUS_INPUTS};
            6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09, 6'h0A, 6'h0B: value = '0;
            default: value = {2'd2, 32'd0};
        endcase
        if (break_expected && address == 6'h00)
            value[0] = ~value[0];
        return value;
    endfunction

    always @(posedge clk) begin
        snapshot_ctrl = model_ctrl;
        snapshot_write = rr_write;
        snapshot_address = rr_address;
        snapshot_write_data = rr_write_data;
        previous_ack = csr_ack;
        if (!rr_request)
            request_answered = 1'b0;
        if (reset) begin
            model_ctrl = '0;
            ctrl_known = 1'b1;
            main_reset_time = $realtime;
        end
        #0.1;
        if (!previous_ack && csr_ack) begin
            if (request_answered)
                fail("second access for one request");
            request_answered = 1'b1;
            csr_accesses++;
            {access_status, access_read_data} = expected_read(snapshot_address);
            if (snapshot_write && snapshot_address == 6'h01)
                model_ctrl = {19'd0, snapshot_write_data[12:8], 6'd0, snapshot_write_data[1:0]};
        end
        checks++;
        if (ctrl_known && {19'd0, stop_id, 6'd0, ccw_enable, cw_enable} !== model_ctrl)
            fail("HOP_CTRL outputs differ from the model");
    end

    // The node raises its request only after the previous acknowledge has fallen
    always @(posedge rr_request) begin
        checks++;
        if (csr_ack)
            fail("request raised while csr_ack is high");
    end

    // Ring side. Slot s is driven before rising edge s, loaded then, and leaves at edge s + 1.
    int          edge_count = 0;
    bit          reset_at [int];
    bit          sent_valid [int];
    logic [46:0] sent_packet [int];

    always @(posedge rr_clk) begin
        reset_at[edge_count + 1] = rr_reset;
        edge_count++;
    end

    // Node model
    bit          node_busy = 1'b0;
    logic [46:0] pending_packet;
    realtime     pending_time;
    int          pending_accesses;
    int          takes = 0;
    int          busy_answers = 0;
    int          responses [4];
    int          passed_requests = 0;
    int          passed_responses = 0;
    int          lost = 0;

    function automatic logic [46:0] make_packet(logic [4:0] hops, bit response, bit write, logic [1:0] status,
                                                logic [5:0] address, logic [31:0] data);
        return {hops, response, write, status, address, data};
    endfunction

    task automatic check_response(logic [46:0] packet);
        logic [1:0] status = packet[39:38];
        checks++;
        if (packet[46:42] != 5'd0 || !packet[41] || packet[40] != pending_packet[40]
                || packet[37:32] != pending_packet[37:32])
            fail($sformatf("response %h does not match request %h", packet, pending_packet));
        if (status == 2'd1) begin
            if (main_reset_time < pending_time - 60.0)
                fail("status 1 with the clk domain out of reset");
            if (csr_accesses - pending_accesses > 1)
                fail("more than one access for a request answered with status 1");
        end else if (status == 2'd3) begin
            fail("busy status on the response of an access");
        end else begin
            if (csr_accesses - pending_accesses != 1)
                fail($sformatf("%0d accesses for one response", csr_accesses - pending_accesses));
            if (status != access_status)
                fail($sformatf("status %0d, the register file gave %0d", status, access_status));
            if (packet[31:0] != (pending_packet[40] ? pending_packet[31:0] : access_read_data))
                fail($sformatf("response data %h for address %h", packet[31:0], pending_packet[37:32]));
        end
        responses[status]++;
    endtask

    // Check the slot loaded at edge_count - 1, which left at edge_count
    task automatic check_slot(int slot);
        logic [46:0] packet = sent_packet[slot];
        logic [46:0] want;
        bit          valid = sent_valid[slot] && !reset_at[slot];
        checks++;
        if (reset_at[slot + 1]) begin
            if (rr_out_valid)
                fail("output valid while the node is in reset");
            if (node_busy)
                lost++;
            node_busy = 1'b0;
            return;
        end
        if (!valid) begin
            if (rr_out_valid) begin
                if (!node_busy)
                    fail($sformatf("unexpected packet %h in an empty slot", rr_out_packet));
                else
                    check_response(rr_out_packet);
                node_busy = 1'b0;
            end
            return;
        end
        if (packet[41] || packet[46:42] != 5'd0) begin
            want = packet;
            if (!packet[41]) begin
                want[46:42] = packet[46:42] - 5'd1;
                passed_requests++;
            end else begin
                passed_responses++;
            end
            if (!rr_out_valid || rr_out_packet !== want)
                fail($sformatf("passing packet %h left as %b %h", packet, rr_out_valid, rr_out_packet));
            return;
        end
        if (node_busy) begin
            want = packet;
            want[41] = 1'b1;
            want[39:38] = 2'd3;
            busy_answers++;
            if (!rr_out_valid || rr_out_packet !== want)
                fail($sformatf("request %h while busy left as %b %h", packet, rr_out_valid, rr_out_packet));
            return;
        end
        if (rr_out_valid)
            fail($sformatf("taken request %h left a full slot", packet));
        node_busy = 1'b1;
        pending_packet = packet;
        pending_time = $realtime;
        pending_accesses = csr_accesses;
        takes++;
    endtask

    // Traffic
    int  empty_percent = 50;
    bit  random_accesses = 1'b1;
    bit  start_access = 1'b0;
    bit  after_node_reset = 1'b0;
    bit  after_main_reset = 1'b0;
    bit  node_reset_seen = 1'b0;
    bit  main_reset_seen = 1'b0;
    int  first_cycle_node = 0;
    int  first_cycle_main = 0;

    function automatic logic [46:0] random_access();
        logic [5:0] address = $urandom_range(3) == 0 ? 6'($urandom) : 6'($urandom_range(11));
        return make_packet(5'd0, 1'b0, 1'($urandom), 2'($urandom), address, $urandom);
    endfunction

    function automatic logic [46:0] random_passing();
        if ($urandom_range(2) == 0)
            return make_packet(5'($urandom), 1'b1, 1'($urandom), 2'($urandom), 6'($urandom), $urandom);
        return make_packet(5'($urandom_range(31, 1)), 1'b0, 1'($urandom), 2'($urandom), 6'($urandom), $urandom);
    endfunction

    always @(negedge rr_clk) begin
        automatic int slot = edge_count;
        automatic bit access_now = 1'b0;
        if (slot >= 3)
            check_slot(slot - 1);
        if (node_busy && $realtime - pending_time > 160.0 * rr_half_period)
            fail("no response within 80 rr_clk cycles");

        // Accesses at set points: on request, and in the first cycle after each reset
        if (start_access) begin
            start_access = 1'b0;
            access_now = 1'b1;
        end
        if (node_reset_seen && !rr_reset) begin
            node_reset_seen = 1'b0;
            if (after_node_reset) begin
                after_node_reset = 1'b0;
                access_now = 1'b1;
                first_cycle_node++;
            end
        end
        if (main_reset_seen && !reset) begin
            main_reset_seen = 1'b0;
            if (after_main_reset) begin
                after_main_reset = 1'b0;
                access_now = 1'b1;
                first_cycle_main++;
            end
        end
        node_reset_seen |= rr_reset;
        main_reset_seen |= reset;

        if (access_now) begin
            sent_valid[slot + 1] = 1'b1;
            sent_packet[slot + 1] = random_access();
        end else if ($urandom_range(99) < empty_percent) begin
            sent_valid[slot + 1] = 1'b0;
            sent_packet[slot + 1] = 47'({$urandom, $urandom});
        end else begin
            sent_valid[slot + 1] = 1'b1;
            if (random_accesses && $urandom_range(1) == 0)
                sent_packet[slot + 1] = random_access();
            else
                sent_packet[slot + 1] = random_passing();
        end
        rr_in_valid = sent_valid[slot + 1];
        rr_in_packet = sent_packet[slot + 1];
    end

    task automatic wait_idle();
        int cycles = 0;
        while (node_busy && cycles < 200) begin
            @(negedge rr_clk);
            cycles++;
        end
    endtask

    // A reset at its minimum length of 40 ns
    task automatic pulse_reset(bit main, bit node);
        if (main)
            rst_n = 1'b0;
        if (node)
            rr_rst_n = 1'b0;
        #(reset_length);
        rst_n = 1'b1;
        rr_rst_n = 1'b1;
    endtask

    initial begin
        break_expected = $test$plusargs("break");
        void'($value$plusargs("rr_half_period=%f", rr_half_period));
        void'($value$plusargs("clk_half_period=%f", clk_half_period));
        if (8.0 * clk_half_period > reset_length)
            reset_length = 8.0 * clk_half_period;
        foreach (responses[i])
            responses[i] = 0;
        rr_in_valid = 1'b0;
        rr_in_packet = '0;
        rst_n = 1'b0;
        rr_rst_n = 1'b0;
        #($urandom_range(20000) * 0.001);
        rst_n = 1'b1;
        #($urandom_range(20000) * 0.001);
        rr_rst_n = 1'b1;

        // Random traffic, then with fewer empty slots
        repeat (1500) @(negedge rr_clk);
        empty_percent = 15;
        repeat (1500) @(negedge rr_clk);
        empty_percent = 50;

        // Each reset alone and both together, started at every point of an access, with an access in the
        // first cycle after the reset ends
        random_accesses = 1'b0;
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < 64; offset++) begin
                wait_idle();
                repeat (2) @(negedge rr_clk);
                start_access = 1'b1;
                @(negedge rr_clk);
                after_main_reset = kind != 1;
                after_node_reset = kind != 0;
                #(offset * 1.25 + 0.3);
                pulse_reset(kind != 1, kind != 0);
                repeat (30) @(negedge rr_clk);
            end
        end
        random_accesses = 1'b1;
        repeat (500) @(negedge rr_clk);

        wait_idle();
        repeat (20) @(negedge rr_clk);

        checks++;
        if (takes < 500 || busy_answers < 100 || responses[0] < 150 || responses[1] < 10 || responses[2] < 30
                || first_cycle_node < 120 || first_cycle_main < 120)
            fail("too little of the traffic was exercised");
        $display("hop_rr_node_tb: %0d takes, %0d busy answers, responses by status %0d %0d %0d, %0d lost",
                 takes, busy_answers, responses[0], responses[1], responses[2], lost);
        $display("hop_rr_node_tb: %0d passed requests, %0d passed responses",
                 passed_requests, passed_responses);
        $display("hop_rr_node_tb: accesses in the first cycle after a reset: %0d of rr_clk, %0d of clk",
                 first_cycle_node, first_cycle_main);
        if (errors == 0) begin
            $display("hop_rr_node_tb: %0d checks", checks);
            $display("PASS");
        end else begin
            $display("hop_rr_node_tb: %0d of %0d checks failed", errors, checks);
            $fatal(1, "FAIL");
        end
        $finish;
    end

    initial begin
        #1ms;
        $fatal(1, "FAIL watchdog");
    end

endmodule

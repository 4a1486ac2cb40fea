// Unit test of hop_csr: register map, counters and the handshake driven from an asynchronous clock

`timescale 1ns/1ps

module hop_csr_tb;

    logic        clk = 1'b0;
    logic        rr_clk = 1'b0;
    logic        reset;

    logic        rr_request;
    logic        rr_write;
    logic [5:0]  rr_address;
    logic [31:0] rr_write_data;
    logic        csr_ack;
    logic [31:0] csr_read_data;
    logic [1:0]  csr_status;
    logic        rr_running;
    logic        clk_running;
    logic        cw_enable;
    logic        ccw_enable;
    logic [4:0]  stop_id;
    logic        flush_done;
    logic        cw_reserved;
    logic        ccw_reserved;
    logic        epoch;
    logic [1:0]  count_accepted;
    logic [1:0]  count_bounced;
    logic [1:0]  count_displaced;
    logic [1:0]  count_escalated;
    logic        count_replayed;
    logic [2:0]  count_corrected;
    logic [2:0]  count_uncorrectable;
    logic [1:0]  count_stale;

    hop_csr dut (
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
        .flush_done          (flush_done),
        .cw_reserved         (cw_reserved),
        .ccw_reserved        (ccw_reserved),
        .epoch               (epoch),
        .count_accepted      (count_accepted),
        .count_bounced       (count_bounced),
        .count_displaced     (count_displaced),
        .count_escalated     (count_escalated),
        .count_replayed      (count_replayed),
        .count_corrected     (count_corrected),
        .count_uncorrectable (count_uncorrectable),
        .count_stale         (count_stale)
    );

    // Clocks: rr_clk near 100 MHz and drifting against clk
    real rr_half_period = 4.9731;

    always #0.625 clk = ~clk;
    always #(rr_half_period) rr_clk = ~rr_clk;

    int errors = 0;
    int checks = 0;
    bit break_expected;

    task automatic check(string what, logic [31:0] got, logic [31:0] want);
        checks++;
        if (got !== want) begin
            errors++;
            if (errors <= 20)
                $display("FAIL %s at %0t: got %h, expected %h", what, $time, got, want);
        end
    endtask

    // Reference model of the clk domain
    logic [31:0] model_counter [8];
    logic        model_cw_enable;
    logic        model_ccw_enable;
    logic [4:0]  model_stop_id;
    logic [31:0] snapshot_counter [8];
    logic [31:0] snapshot_status;
    logic [31:0] snapshot_ctrl;
    logic        snapshot_write;
    logic [5:0]  snapshot_address;
    logic [31:0] snapshot_write_data;
    logic        previous_ack;
    logic [31:0] ack_read_data;
    logic [1:0]  ack_status;
    bit          request_answered = 1'b0;
    int          accesses = 0;
    int          counter_reads = 0;

    function automatic logic [2:0] event_of(int k);
        case (k)
            0: return 3'(count_accepted);
            1: return 3'(count_bounced);
            2: return 3'(count_displaced);
            3: return 3'(count_escalated);
            4: return 3'(count_replayed);
            5: return count_corrected;
            6: return count_uncorrectable;
            default: return 3'(count_stale);
        endcase
    endfunction

    function automatic logic [33:0] expected_read(logic [5:0] address);
        case (address)
            6'h00: return {2'd0, 32'h484F_5001};
            6'h01: return {2'd0, snapshot_ctrl};
            6'h02: return {2'd0, snapshot_status};
            6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09, 6'h0A, 6'h0B:
                return {2'd0, snapshot_counter[3'(address - 6'h04)]};
            default: return {2'd2, 32'd0};
        endcase
    endfunction

    // At each edge: take the values the design sees, then step the model
    always @(posedge clk) begin
        for (int k = 0; k < 8; k++)
            snapshot_counter[k] = model_counter[k];
        snapshot_ctrl = {19'd0, model_stop_id, 6'd0, model_ccw_enable, model_cw_enable};
        snapshot_status = {28'd0, epoch, ccw_reserved, cw_reserved, flush_done};
        snapshot_write = rr_write;
        snapshot_address = rr_address;
        snapshot_write_data = rr_write_data;
        previous_ack = csr_ack;
        if (!rr_request)
            request_answered = 1'b0;
        if (reset) begin
            for (int k = 0; k < 8; k++)
                model_counter[k] = '0;
            model_cw_enable = 1'b0;
            model_ccw_enable = 1'b0;
            model_stop_id = '0;
        end else begin
            for (int k = 0; k < 8; k++)
                model_counter[k] = model_counter[k] + 32'(event_of(k));
        end
        #0.1;

        // An access happened at this edge if csr_ack rose
        if (!previous_ack && csr_ack) begin
            automatic logic [33:0] want = expected_read(snapshot_address);
            accesses++;
            if (snapshot_address >= 6'h04 && snapshot_address <= 6'h0B && !snapshot_write)
                counter_reads++;
            if (break_expected)
                want[0] = ~want[0];
            if (!rr_request) begin
                errors++;
                $display("FAIL csr_ack rose without a request at %0t", $time);
            end
            if (request_answered) begin
                errors++;
                $display("FAIL second access for one request at %0t", $time);
            end
            request_answered = 1'b1;
            check($sformatf("read data of address %h", snapshot_address), csr_read_data, want[31:0]);
            check($sformatf("status of address %h", snapshot_address), 32'(csr_status), 32'(want[33:32]));
            ack_read_data = csr_read_data;
            ack_status = csr_status;
            if (snapshot_write) begin
                if (snapshot_address == 6'h01) begin
                    model_cw_enable = snapshot_write_data[0];
                    model_ccw_enable = snapshot_write_data[1];
                    model_stop_id = snapshot_write_data[12:8];
                end
                if (snapshot_address >= 6'h04 && snapshot_address <= 6'h0B)
                    model_counter[3'(snapshot_address - 6'h04)] = '0;
            end
        end

        // Held response, and csr_ack falls only after the request has fallen
        if (previous_ack && csr_ack) begin
            check("read data held", csr_read_data, ack_read_data);
            check("status held", 32'(csr_status), 32'(ack_status));
        end
        if (previous_ack && !csr_ack && !reset && rr_request) begin
            errors++;
            $display("FAIL csr_ack fell while the request was high at %0t", $time);
        end

        check("HOP_CTRL outputs", {19'd0, stop_id, 6'd0, ccw_enable, cw_enable},
              {19'd0, model_stop_id, 6'd0, model_ccw_enable, model_cw_enable});
        check("clk_running", 32'(clk_running), 32'(!reset));
    end

    // Inputs of the clk domain change shortly after the rising edge
    bit events_on = 1'b1;

    always @(posedge clk) begin
        #0.2;
        if (events_on && $urandom_range(3) == 0) begin
            count_accepted = 2'($urandom_range(2));
            count_bounced = 2'($urandom_range(2));
            count_displaced = 2'($urandom_range(2));
            count_escalated = 2'($urandom_range(2));
            count_replayed = 1'($urandom);
            count_corrected = 3'($urandom_range(4));
            count_uncorrectable = 3'($urandom_range(4));
            count_stale = 2'($urandom_range(3));
        end else begin
            count_accepted = '0;
            count_bounced = '0;
            count_displaced = '0;
            count_escalated = '0;
            count_replayed = '0;
            count_corrected = '0;
            count_uncorrectable = '0;
            count_stale = '0;
        end
        if ($urandom_range(15) == 0)
            {epoch, ccw_reserved, cw_reserved, flush_done} = 4'($urandom);
    end

    // Node side, on rr_clk
    logic ack_view;
    logic running_view;

    always @(posedge rr_clk) begin
        ack_view <= csr_ack;
        running_view <= clk_running;
    end

    task automatic rr_cycles(int n);
        repeat (n) @(posedge rr_clk);
    endtask

    // One access as the node makes it. Returns 0 if it gave up because clk was seen in reset.
    task automatic rr_access(bit write, logic [5:0] address, logic [31:0] data,
                             output logic [31:0] read_data, output logic [1:0] status, output bit done);
        int wait_cycles = 0;
        @(posedge rr_clk);
        rr_write <= write;
        rr_address <= address;
        rr_write_data <= data;
        done = 1'b0;
        do begin
            @(posedge rr_clk);
            wait_cycles++;
        end while ((ack_view || !running_view) && wait_cycles < 50);
        if (ack_view || !running_view)
            return;
        rr_request <= 1'b1;
        wait_cycles = 0;
        do begin
            @(posedge rr_clk);
            wait_cycles++;
        end while (!ack_view && running_view && wait_cycles < 50);
        if (!ack_view && wait_cycles >= 50) begin
            errors++;
            $display("FAIL no acknowledge for address %h at %0t", address, $time);
        end
        rr_request <= 1'b0;
        if (ack_view) begin
            read_data = csr_read_data;
            status = csr_status;
            done = 1'b1;
        end
    endtask

    task automatic expect_access(bit write, logic [5:0] address, logic [31:0] data);
        logic [31:0] read_data;
        logic [1:0]  status;
        bit          done;
        rr_access(write, address, data, read_data, status, done);
        checks++;
        if (!done) begin
            errors++;
            $display("FAIL access to %h did not complete at %0t", address, $time);
        end else begin
            check("read data seen by the node", read_data, ack_read_data);
            check("status seen by the node", 32'(status), 32'(ack_status));
        end
    endtask

    task automatic clk_reset(int cycles);
        @(negedge clk);
        reset = 1'b1;
        repeat (cycles) @(negedge clk);
        reset = 1'b0;
    endtask

    logic [31:0] read_data;
    logic [1:0]  status;
    bit          done;
    int          accesses_before;

    initial begin
        break_expected = $test$plusargs("break");
        void'($value$plusargs("rr_half_period=%f", rr_half_period));
        reset = 1'b1;
        rr_request = 1'b0;
        rr_write = 1'b0;
        rr_address = '0;
        rr_write_data = '0;
        rr_running = 1'b0;
        {epoch, ccw_reserved, cw_reserved, flush_done} = 4'b0101;
        repeat (40) @(negedge clk);
        reset = 1'b0;
        rr_cycles(2);
        rr_running <= 1'b1;
        rr_cycles(4);

        // Every address, read and write
        for (int a = 0; a < 64; a++)
            expect_access(1'b0, 6'(a), $urandom);
        for (int a = 0; a < 64; a++) begin
            expect_access(1'b1, 6'(a), $urandom);
            expect_access(1'b0, 6'(a), $urandom);
        end

        // Random traffic, mostly to existing registers
        for (int n = 0; n < 400; n++)
            expect_access(1'($urandom), $urandom_range(3) == 0 ? 6'($urandom) : 6'($urandom_range(11)), $urandom);

        // Counter wrap
        @(negedge clk);
        dut.g_counter[5].count = 32'hFFFF_FFF0;
        model_counter[5] = 32'hFFFF_FFF0;
        repeat (40) @(negedge clk);
        expect_access(1'b0, 6'h09, 32'd0);
        checks++;
        if (ack_read_data >= 32'hFFFF_FFF0) begin
            errors++;
            $display("FAIL counter did not wrap, read %h", ack_read_data);
        end

        // No access while the node is seen in reset, then the held request goes ahead
        @(posedge rr_clk);
        rr_running <= 1'b0;
        rr_write <= 1'b0;
        rr_address <= 6'h00;
        rr_cycles(4);
        rr_request <= 1'b1;
        accesses_before = accesses;
        rr_cycles(10);
        check("accesses while the node is in reset", 32'(accesses), 32'(accesses_before));
        rr_running <= 1'b1;
        rr_cycles(4);
        check("access once the node is running", 32'(accesses), 32'(accesses_before + 1));
        rr_request <= 1'b0;
        rr_cycles(4);

        // A request already high when our reset ends is ignored until it has been low
        rr_address <= 6'h01;
        rr_request <= 1'b1;
        rr_cycles(4);
        rr_request <= 1'b0;
        rr_cycles(1);
        rr_request <= 1'b1;
        clk_reset(32);
        accesses_before = accesses;
        rr_cycles(20);
        check("accesses on a request held over reset", 32'(accesses), 32'(accesses_before));
        rr_request <= 1'b0;
        rr_cycles(3);
        rr_request <= 1'b1;
        rr_cycles(4);
        check("access on a fresh request", 32'(accesses), 32'(accesses_before + 1));
        rr_request <= 1'b0;
        rr_cycles(4);

        // Our reset at every point of an access, then an access as soon as the node sees us running
        for (int offset = 0; offset < 48; offset++) begin
            fork
                rr_access(1'($urandom), 6'($urandom_range(11)), $urandom, read_data, status, done);
                begin
                    #(0.1 + offset * 1.3);
                    clk_reset(32);
                end
            join
            rr_cycles(2);
            expect_access(1'b0, 6'h00, 32'd0);
        end

        // Node reset at every point of an access: the request and rr_running fall together
        for (int offset = 0; offset < 48; offset++) begin
            fork
                begin
                    fork
                        rr_access(1'($urandom), 6'($urandom_range(11)), $urandom, read_data, status, done);
                        begin
                            #(0.1 + offset * 1.3);
                            @(posedge rr_clk);
                        end
                    join_any
                    disable fork;
                end
            join
            rr_request <= 1'b0;
            rr_running <= 1'b0;
            rr_cycles(4);
            rr_running <= 1'b1;
            rr_cycles(1);
            expect_access(1'b0, 6'h01, 32'd0);
        end

        events_on = 1'b0;
        rr_cycles(4);
        for (int a = 4; a < 12; a++)
            expect_access(1'b0, 6'(a), 32'd0);

        if (errors == 0 && accesses > 700 && counter_reads > 50) begin
            $display("hop_csr_tb: %0d accesses, %0d counter reads, %0d checks", accesses, counter_reads, checks);
            $display("PASS");
        end else begin
            $display("hop_csr_tb: %0d of %0d checks failed, %0d accesses", errors, checks, accesses);
            $fatal(1, "FAIL");
        end
        $finish;
    end

    initial begin
        #2ms;
        $fatal(1, "FAIL watchdog");
    end

endmodule

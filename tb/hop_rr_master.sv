// Register-ring neighbours of the block: sends packets, checks every slot that comes back
module hop_rr_master
  import hop_tb_pkg::*;
(
  input  logic        rr_clk,
  input  logic        rr_rst_n,
  output logic        rr_in_valid,
  output logic [46:0] rr_in_packet,
  input  logic        rr_out_valid,
  input  logic [46:0] rr_out_packet
);

  localparam int RESPONSE_LIMIT = 400;
  localparam int BUSY_GRACE = 8;

  int     errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL rr cycle %0d: %s", cycle, message);
  endfunction

  // Reset of the node as it sees it
  logic reset_stage1 = 1'b0;
  logic reset_stage2 = 1'b0;
  logic reset_stage2_before = 1'b0;
  logic in_reset;
  int   reset_cycles = 0;
  assign in_reset = reset_stage2;

  // Packets sent, by cycle
  logic        sent_valid[4];
  logic [46:0] sent_packet[4];
  logic        sent_in_reset[4];

  // Access in progress at the node
  logic        busy = 1'b0;
  logic [46:0] busy_request;
  longint      busy_since = 0;
  longint      last_response = -100;
  logic        got_response = 1'b0;
  logic [46:0] response;

  logic        hold_valid = 1'b0;
  logic [46:0] hold_packet;

  // Slack granted by the test around a reset of either domain
  logic        relaxed = 1'b0;

  // Packet queue for the next free cycles
  logic [46:0] send_queue[$];
  logic        next_valid = 1'b0;
  logic [46:0] next_packet = '0;
  int          packets_seen = 0;
  logic [46:0] passed_log[$];

  initial begin
    rr_in_valid = 1'b0;
    rr_in_packet = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      sent_valid[i] = 1'b0;
      sent_packet[i] = '0;
      sent_in_reset[i] = 1'b0;
    end
  end

  always @(posedge rr_clk) begin
    int   back;
    logic [46:0] in_packet;
    logic        in_valid;
    back = int'((cycle + 2) % 4);
    sent_valid[cycle % 4] = rr_in_valid;
    sent_packet[cycle % 4] = rr_in_packet;
    sent_in_reset[cycle % 4] = in_reset;
    if (in_reset) reset_cycles++;

    // Slot that entered two cycles ago
    in_valid = sent_valid[back] && !sent_in_reset[back] && !sent_in_reset[(cycle + 3) % 4];
    in_packet = sent_packet[back];
    if (reset_cycles >= 2 && in_reset) begin
      // A packet already in the output register may leave in the first cycle of the reset
      if (rr_out_valid && reset_stage2_before) fail("rr_out_valid high while the node is in reset");
      busy = 1'b0;
      hold_valid = 1'b0;
    end else if (reset_cycles >= 1 && cycle >= 4) begin
      if (rr_out_valid) begin
        hold_valid = 1'b1;
        hold_packet = rr_out_packet;
      end else if (hold_valid && rr_out_packet != hold_packet) begin
        fail("rr_out_packet changed while rr_out_valid was low");
        hold_packet = rr_out_packet;
      end
      check_slot(in_valid, in_packet);
    end
    if (busy && cycle > busy_since + RESPONSE_LIMIT) begin
      if (!relaxed) fail($sformatf("no response to register access %h", busy_request));
      busy = 1'b0;
    end

    next_valid = send_queue.size() != 0;
    next_packet = next_valid ? send_queue.pop_front() : rr_in_packet;
    reset_stage2_before <= reset_stage2;
    reset_stage2 <= reset_stage1;
    reset_stage1 <= !rr_rst_n;
    cycle++;
  end

  always @(negedge rr_clk) begin
    rr_in_valid <= next_valid;
    rr_in_packet <= next_packet;
  end

  function automatic void check_slot(logic in_valid, logic [46:0] in_packet);
    logic [46:0] expected;
    if (in_valid && (in_packet[41] || in_packet[46:42] != 0)) begin
      expected = in_packet;
      if (!in_packet[41]) expected[46:42] = in_packet[46:42] - 5'd1;
      if (!rr_out_valid || rr_out_packet != expected) begin
        if (!relaxed) fail($sformatf("packet %h did not pass as %h (got %0d/%h)", in_packet, expected, rr_out_valid,
                                     rr_out_packet));
      end else begin
        passed_log.push_back(rr_out_packet);
      end
      return;
    end
    if (in_valid) begin
      // Request for this node
      if (busy && rr_out_valid && rr_out_packet[41] && rr_out_packet[39:38] == 2'd3) begin
        expect_shape(in_packet, rr_out_packet, "busy response");
        return;
      end
      if (busy && !relaxed) begin
        fail($sformatf("request %h during access %h not answered busy in its own slot", in_packet, busy_request));
        return;
      end
      if (!busy && rr_out_valid && rr_out_packet[41] && rr_out_packet[39:38] == 2'd3) begin
        if (cycle > last_response + BUSY_GRACE && !relaxed) fail($sformatf("request %h answered busy with no access open", in_packet));
        got_response = 1'b1;
        response = rr_out_packet;
        return;
      end
      busy = 1'b1;
      busy_request = in_packet;
      busy_since = cycle;
    end
    if (rr_out_valid) begin
      if (!busy) begin
        if (!relaxed) fail($sformatf("unexpected packet %h on rr_out", rr_out_packet));
        return;
      end
      expect_shape(busy_request, rr_out_packet, "response");
      busy = 1'b0;
      got_response = 1'b1;
      response = rr_out_packet;
      last_response = cycle;
    end
  endfunction

  function automatic void expect_shape(logic [46:0] request, logic [46:0] answer, string what);
    if (answer[46:42] != 0 || !answer[41] || answer[40] != request[40] || answer[37:32] != request[37:32])
      fail($sformatf("%s %h does not match request %h", what, answer, request));
    if (answer[39:38] == 2'd0 && request[40] && answer[31:0] != request[31:0])
      fail($sformatf("%s %h does not return the written data", what, answer));
  endfunction

  // One access to the node, answered or not
  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] data, output logic [1:0] status,
                        output logic [31:0] read_data, output logic answered);
    longint start;
    got_response = 1'b0;
    send_queue.push_back(make_packet(5'd0, 1'b0, write, 2'd0, address, data));
    start = cycle;
    while (!got_response && cycle < start + RESPONSE_LIMIT + 8) @(posedge rr_clk);
    answered = got_response;
    status = response[39:38];
    read_data = response[31:0];
    got_response = 1'b0;
  endtask

  task automatic send(logic [46:0] packet);
    send_queue.push_back(packet);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge rr_clk);
  endtask

endmodule

`timescale 1ns / 1ps

module tamarisk_hop_tb #(
  parameter int TRACKER_DEPTH = 32
);
  import hop_tb_pkg::*;

  localparam int HALF = TRACKER_DEPTH / 2;
  localparam logic [4:0] HOME = 5'd9;
  localparam logic [31:0] CTRL_ON = {19'd0, HOME, 8'h03};
  localparam real RR_PERIOD_NS = 10.0;
  localparam real MIN_RESET_NS = 40.0;

  // Run options
  string test = "workload";
  int    seed = 1;
  string cases = "tests/cases";
  real   period_ns = 1.25;
  real   rr_phase_ns = 3.37;

  // Clocks and resets
  logic clk = 1'b0;
  logic rr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rr_rst_n = 1'b0;
  logic clocks_ready = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    rr_phase_ns = 1.0 + real'($urandom_range(800)) / 100.0;
    clocks_ready = 1'b1;
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    wait (clocks_ready);
    #(rr_phase_ns);
    forever #(RR_PERIOD_NS / 2.0) rr_clk = !rr_clk;
  end

  longint tb_cycle = 0;
  always @(posedge clk) tb_cycle <= tb_cycle + 1;

  // Ring inputs: ring model, or the directed driver
  logic [1:0]         ring_req_v;
  logic [1:0][79:0]   ring_req_f;
  logic [1:0]         ring_rsp_v;
  logic [1:0][39:0]   ring_rsp_f;
  logic [1:0]         ring_dat_v;
  logic [1:0][291:0]  ring_dat_f;
  logic [1:0]         direct_req_v = '0;
  logic [1:0][79:0]   direct_req_f = '0;
  logic [1:0]         direct_rsp_v = '0;
  logic [1:0][39:0]   direct_rsp_f = '0;
  logic [1:0]         direct_dat_v = '0;
  logic [1:0][291:0]  direct_dat_f = '0;
  logic               use_direct = 1'b0;
  logic               lane_noise = 1'b0;

  logic [1:0]         req_in_v;
  logic [1:0][79:0]   req_in_f;
  logic [1:0]         rsp_in_v;
  logic [1:0][39:0]   rsp_in_f;
  logic [1:0]         dat_in_v;
  logic [1:0][291:0]  dat_in_f;
  logic [1:0]         req_out_v;
  logic [1:0][79:0]   req_out_f;
  logic [1:0]         rsp_out_v;
  logic [1:0][39:0]   rsp_out_f;
  logic [1:0]         dat_out_v;
  logic [1:0][291:0]  dat_out_f;

  assign ring.detached = use_direct;
  assign req_in_v = use_direct ? direct_req_v : ring_req_v;
  assign req_in_f = use_direct ? direct_req_f : ring_req_f;
  assign rsp_in_v = use_direct ? direct_rsp_v : ring_rsp_v;
  assign rsp_in_f = use_direct ? direct_rsp_f : ring_rsp_f;
  assign dat_in_v = use_direct ? direct_dat_v : ring_dat_v;
  assign dat_in_f = use_direct ? direct_dat_f : ring_dat_f;

  // Slice and register ring
  logic               sl_req_valid;
  logic               sl_req_ready;
  logic [95:0]        sl_req_data;
  logic               sl_cpl_valid;
  logic               sl_cpl_ready;
  logic [5:0]         sl_cpl_tag;
  logic               sl_cpl_status;
  logic               sl_flush_req;
  logic               sl_flush_ack;
  logic [1:0]         wd_valid;
  logic [1:0]         wd_ready;
  logic [1:0][255:0]  wd_data;
  logic [1:0][5:0]    wd_tag;
  logic [1:0]         wd_last;
  logic [1:0]         wd_poison;
  logic [1:0]         rd_valid;
  logic [1:0]         rd_ready;
  logic [1:0][255:0]  rd_data;
  logic [1:0][5:0]    rd_tag;
  logic [1:0]         rd_last;
  logic               rr_in_valid;
  logic [46:0]        rr_in_packet;
  logic               rr_out_valid;
  logic [46:0]        rr_out_packet;
  logic [7:0]         scan_out;

  // A depth run defines BENCH_DEPTH_OVERRIDE and passes the bench's depth down. Every other build leaves the
  // design at its own default, which is also the depth of the netlists.
`ifdef BENCH_DEPTH_OVERRIDE
  tamarisk_hop #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) dut (
`else
  tamarisk_hop dut (
`endif
    .clk              (clk),
    .rst_n            (rst_n),
    .rr_clk           (rr_clk),
    .rr_rst_n         (rr_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .cw_req_in_valid  (req_in_v[CW]),
    .cw_req_in_flit   (req_in_f[CW]),
    .cw_rsp_in_valid  (rsp_in_v[CW]),
    .cw_rsp_in_flit   (rsp_in_f[CW]),
    .cw_dat_in_valid  (dat_in_v[CW]),
    .cw_dat_in_flit   (dat_in_f[CW]),
    .cw_req_out_valid (req_out_v[CW]),
    .cw_req_out_flit  (req_out_f[CW]),
    .cw_rsp_out_valid (rsp_out_v[CW]),
    .cw_rsp_out_flit  (rsp_out_f[CW]),
    .cw_dat_out_valid (dat_out_v[CW]),
    .cw_dat_out_flit  (dat_out_f[CW]),
    .ccw_req_in_valid (req_in_v[CCW]),
    .ccw_req_in_flit  (req_in_f[CCW]),
    .ccw_rsp_in_valid (rsp_in_v[CCW]),
    .ccw_rsp_in_flit  (rsp_in_f[CCW]),
    .ccw_dat_in_valid (dat_in_v[CCW]),
    .ccw_dat_in_flit  (dat_in_f[CCW]),
    .ccw_req_out_valid(req_out_v[CCW]),
    .ccw_req_out_flit (req_out_f[CCW]),
    .ccw_rsp_out_valid(rsp_out_v[CCW]),
    .ccw_rsp_out_flit (rsp_out_f[CCW]),
    .ccw_dat_out_valid(dat_out_v[CCW]),
    .ccw_dat_out_flit (dat_out_f[CCW]),
    .sl_req_valid     (sl_req_valid),
    .sl_req_ready     (sl_req_ready),
    .sl_req_data      (sl_req_data),
    .sl_cpl_valid     (sl_cpl_valid),
    .sl_cpl_ready     (sl_cpl_ready),
    .sl_cpl_tag       (sl_cpl_tag),
    .sl_cpl_status    (sl_cpl_status),
    .sl_flush_req     (sl_flush_req),
    .sl_flush_ack     (sl_flush_ack),
    .sl_cw_wd_valid   (wd_valid[CW]),
    .sl_cw_wd_ready   (wd_ready[CW]),
    .sl_cw_wd_data    (wd_data[CW]),
    .sl_cw_wd_tag     (wd_tag[CW]),
    .sl_cw_wd_last    (wd_last[CW]),
    .sl_cw_wd_poison  (wd_poison[CW]),
    .sl_ccw_wd_valid  (wd_valid[CCW]),
    .sl_ccw_wd_ready  (wd_ready[CCW]),
    .sl_ccw_wd_data   (wd_data[CCW]),
    .sl_ccw_wd_tag    (wd_tag[CCW]),
    .sl_ccw_wd_last   (wd_last[CCW]),
    .sl_ccw_wd_poison (wd_poison[CCW]),
    .sl_cw_rd_valid   (rd_valid[CW]),
    .sl_cw_rd_ready   (rd_ready[CW]),
    .sl_cw_rd_data    (rd_data[CW]),
    .sl_cw_rd_tag     (rd_tag[CW]),
    .sl_cw_rd_last    (rd_last[CW]),
    .sl_ccw_rd_valid  (rd_valid[CCW]),
    .sl_ccw_rd_ready  (rd_ready[CCW]),
    .sl_ccw_rd_data   (rd_data[CCW]),
    .sl_ccw_rd_tag    (rd_tag[CCW]),
    .sl_ccw_rd_last   (rd_last[CCW]),
    .rr_in_valid      (rr_in_valid),
    .rr_in_packet     (rr_in_packet),
    .rr_out_valid     (rr_out_valid),
    .rr_out_packet    (rr_out_packet)
  );

  hop_ring_model ring (
    .clk          (clk),
    .req_out_valid(req_out_v),
    .req_out_flit (req_out_f),
    .rsp_out_valid(rsp_out_v),
    .rsp_out_flit (rsp_out_f),
    .dat_out_valid(dat_out_v),
    .dat_out_flit (dat_out_f),
    .req_in_valid (ring_req_v),
    .req_in_flit  (ring_req_f),
    .rsp_in_valid (ring_rsp_v),
    .rsp_in_flit  (ring_rsp_f),
    .dat_in_valid (ring_dat_v),
    .dat_in_flit  (ring_dat_f)
  );

  hop_slice_model slice (
    .clk          (clk),
    .sl_req_valid (sl_req_valid),
    .sl_req_ready (sl_req_ready),
    .sl_req_data  (sl_req_data),
    .sl_cpl_valid (sl_cpl_valid),
    .sl_cpl_ready (sl_cpl_ready),
    .sl_cpl_tag   (sl_cpl_tag),
    .sl_cpl_status(sl_cpl_status),
    .sl_flush_req (sl_flush_req),
    .sl_flush_ack (sl_flush_ack),
    .wd_valid     (wd_valid),
    .wd_ready     (wd_ready),
    .wd_data      (wd_data),
    .wd_tag       (wd_tag),
    .wd_last      (wd_last),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_tag       (rd_tag),
    .rd_last      (rd_last)
  );

  hop_rr_master rr (
    .rr_clk       (rr_clk),
    .rr_rst_n     (rr_rst_n),
    .rr_in_valid  (rr_in_valid),
    .rr_in_packet (rr_in_packet),
    .rr_out_valid (rr_out_valid),
    .rr_out_packet(rr_out_packet)
  );

  hop_scoreboard #(
    .DEPTH (TRACKER_DEPTH)
  ) sb (
    .clk          (clk),
    .rst_n        (rst_n),
    .rr_rst_n     (rr_rst_n),
    .req_in_valid (req_in_v),
    .req_in_flit  (req_in_f),
    .rsp_in_valid (rsp_in_v),
    .rsp_in_flit  (rsp_in_f),
    .dat_in_valid (dat_in_v),
    .dat_in_flit  (dat_in_f),
    .req_out_valid(req_out_v),
    .req_out_flit (req_out_f),
    .rsp_out_valid(rsp_out_v),
    .rsp_out_flit (rsp_out_f),
    .dat_out_valid(dat_out_v),
    .dat_out_flit (dat_out_f),
    .sl_req_valid (sl_req_valid),
    .sl_req_ready (sl_req_ready),
    .sl_req_data  (sl_req_data),
    .sl_cpl_valid (sl_cpl_valid),
    .sl_cpl_ready (sl_cpl_ready),
    .sl_cpl_tag   (sl_cpl_tag),
    .sl_cpl_status(sl_cpl_status),
    .sl_flush_req (sl_flush_req),
    .sl_flush_ack (sl_flush_ack),
    .wd_valid     (wd_valid),
    .wd_ready     (wd_ready),
    .wd_data      (wd_data),
    .wd_tag       (wd_tag),
    .wd_last      (wd_last),
    .wd_poison    (wd_poison),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_tag       (rd_tag),
    .rd_last      (rd_last)
  );

  // Transactions that the block lost in a reset
  always @(posedge clk) begin
    while (sb.lost.size() != 0) begin
      lost_t item;
      item = sb.lost.pop_front();
      ring.abandon(item.requester, item.txn);
    end
  end

  // Bench's own failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at cycle %0d: %s", test, tb_cycle, message);
  endfunction

  function automatic int all_errors();
    return errors + sb.errors + ring.errors + rr.errors;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Directed driving, applied at the falling edge of the cycle named
  typedef struct {
    longint       at;
    int           kind;
    int           ring;
    logic [291:0] flit;
  } plan_t;

  plan_t plan[$];

  localparam int PLAN_REQ = 1;
  localparam int PLAN_DAT = 2;
  localparam int PLAN_RSP = 3;
  localparam int PLAN_READY = 4;
  localparam int PLAN_EXPECT = 5;

  always @(negedge clk) begin
    logic [1:0] req_v;
    logic [1:0] rsp_v;
    logic [1:0] dat_v;
    req_v = '0;
    rsp_v = '0;
    dat_v = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < plan.size(); i++) begin
      if (plan[i].kind == PLAN_READY && plan[i].at == tb_cycle + 1) begin
        slice.req_hold_low = !plan[i].flit[0];
        plan.delete(i);
        i--;
      end else if (plan[i].at == tb_cycle) begin
        case (plan[i].kind)
          PLAN_REQ: begin
            req_v[plan[i].ring] = 1'b1;
            direct_req_f[plan[i].ring] <= plan[i].flit[79:0];
          end
          PLAN_DAT: begin
            dat_v[plan[i].ring] = 1'b1;
            direct_dat_f[plan[i].ring] <= plan[i].flit;
          end
          PLAN_RSP: begin
            rsp_v[plan[i].ring] = 1'b1;
            direct_rsp_f[plan[i].ring] <= plan[i].flit[39:0];
          end
          PLAN_EXPECT: begin
            if (plan[i].flit[80] && (!req_out_v[plan[i].ring] || req_out_f[plan[i].ring] != plan[i].flit[79:0]))
              fail($sformatf("%s lookup bounce %h expected, got %0d/%h", plan[i].ring == CW ? "CW" : "CCW",
                             plan[i].flit[79:0], req_out_v[plan[i].ring], req_out_f[plan[i].ring]));
            if (!plan[i].flit[80] && req_out_v[plan[i].ring])
              fail($sformatf("%s lookup acceptance expected, got %h", plan[i].ring == CW ? "CW" : "CCW",
                             req_out_f[plan[i].ring]));
          end
          default: ;
        endcase
        plan.delete(i);
        i--;
      end
    end
    if (lane_noise) begin
      logic [319:0] bits;
      /*verilator unroll_disable*/
      for (int ring_index = 0; ring_index < 2; ring_index++) begin
        /*verilator unroll_disable*/
        for (int word = 0; word < 10; word++) bits[word * 32 +: 32] = $urandom();
        direct_req_f[ring_index] <= bits[79:0];
        direct_rsp_f[ring_index] <= bits[119:80];
        direct_dat_f[ring_index] <= bits[291:0] ^ {bits[211:0], bits[319:240]};
      end
      req_v = 2'($urandom()) | 2'($urandom());
      rsp_v = 2'($urandom()) | 2'($urandom());
      dat_v = 2'($urandom()) | 2'($urandom());
    end
    direct_req_v <= req_v;
    direct_rsp_v <= rsp_v;
    direct_dat_v <= dat_v;
  end

  function automatic void plan_request(longint at, int ring_index, logic [79:0] flit);
    plan.push_back('{at: at, kind: PLAN_REQ, ring: ring_index, flit: {212'd0, flit}});
  endfunction

  function automatic void plan_data(longint at, int ring_index, logic [291:0] flit);
    plan.push_back('{at: at, kind: PLAN_DAT, ring: ring_index, flit: flit});
  endfunction

  function automatic void plan_response(longint at, int ring_index, logic [39:0] flit);
    plan.push_back('{at: at, kind: PLAN_RSP, ring: ring_index, flit: {252'd0, flit}});
  endfunction

  // Resets
  task automatic reset_main(real length_ns);
    sb.epoch_rule = sb.EPOCH_FLIPS;
    #(0.3 + real'($urandom_range(90)) / 100.0);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic reset_rr(real length_ns);
    #(0.2 + real'($urandom_range(90)) / 100.0);
    rr_rst_n = 1'b0;
    #(length_ns);
    rr_rst_n = 1'b1;
  endtask

  task automatic reset_both(real length_ns);
    sb.epoch_rule = sb.EPOCH_ZERO;
    #(0.4 + real'($urandom_range(90)) / 100.0);
    rst_n = 1'b0;
    rr_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    rr_rst_n = 1'b1;
  endtask

  // Register accesses
  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] read_data, output logic answered);
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 20; attempt++) begin
      rr.access(write, address, data, status, read_data, answered);
      if (!answered || status != 2'd3) return;
      rr.wait_cycles(4);
    end
  endtask

  task automatic reg_write(logic [5:0] address, logic [31:0] data);
    logic [1:0] status;
    logic [31:0] read_data;
    logic answered;
    if (address == 6'h01) sb.config_write_started(data);
    access(1'b1, address, data, status, read_data, answered);
    if (address == 6'h01) sb.config_write_done(answered && status == 2'd0);
    if (!answered || status != 2'd0) fail($sformatf("write of %h to register %h: status %0d answered %0d", data, address,
                                                    status, answered));
    if (address >= 6'h04 && address <= 6'h0B && answered && status == 2'd0) sb.count[address - 4] = 0;
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] value);
    logic [1:0] status;
    logic answered;
    access(1'b0, address, '0, status, value, answered);
    if (!answered || status != 2'd0) fail($sformatf("read of register %h: status %0d answered %0d", address, status,
                                                    answered));
  endtask

  task automatic reg_expect(logic [5:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // Configuration after a reset of the clk domain
  task automatic configure();
    logic [31:0] status;
    reg_write(6'h01, CTRL_ON);
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++) begin
      reg_read(6'h02, status);
      if (status[0]) break;
    end
    if (!status[0]) fail("slice flush does not complete");
    sb.learn_epoch(status[3]);
  endtask

  // Random flits on every lane input before and during the power-on reset, as other stops may send at power-up.
  // None of them may leave the block after the reset.
  task automatic power_up();
    use_direct = 1'b1;
    lane_noise = 1'b1;
    rst_n = 1'b0;
    rr_rst_n = 1'b0;
    #(60.0 + real'($urandom_range(100)) / 10.0);
    rst_n = 1'b1;
    #(0.7);
    rr_rst_n = 1'b1;
    lane_noise = 1'b0;
    wait_cycles(8);
    use_direct = 1'b0;
    rr.wait_cycles(4);
    ring.powered = 1'b1;
  endtask

  // Settling and the counters
  task automatic drain(int limit);
    int given_up;
    ring.generate_traffic = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < limit; i++) begin
      wait_cycles(16);
      if (ring.outstanding() == 0 && sb.quiet() && slice.idle()) break;
    end
    // A request given up here has been bouncing to the end of the drain, which a livelock would look like
    given_up = ring.give_up_active(200);
    if (given_up != 0) begin
      fail($sformatf("%0d requests still bouncing at the end of the drain", given_up));
      wait_cycles(600);
    end
    wait_cycles(32);
    if (ring.outstanding() != 0) begin
      fail($sformatf("%0d transactions never completed", ring.outstanding()));
      ring.report_stuck();
      sb.report_entries();
    end
  endtask

  task automatic check_counters();
    string names[8] = '{"CNT_ACCEPTED", "CNT_BOUNCED", "CNT_DISPLACED", "CNT_ESCALATED", "CNT_REPLAYED",
                        "CNT_CORRECTED", "CNT_UNCORRECTABLE", "CNT_STALE"};
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) reg_expect(6'(4 + i), 32'(sb.count[i]), names[i]);
  endtask

  // Directed cases generated by the model
  localparam int CASE_RECORDS = 8192;
  logic [335:0] case_record[CASE_RECORDS];

  task automatic play_cases(string file);
    int first;
    int index;
    /*verilator unroll_disable*/
    for (int i = 0; i < CASE_RECORDS; i++) case_record[i] = '0;
    $readmemh(file, case_record);
    index = 0;
    while (index < CASE_RECORDS && case_record[index][319:316] == 4'h9) begin
      first = index;
      index++;
      while (index < CASE_RECORDS && case_record[index][319:316] != 4'h9 && case_record[index][319:316] != 4'hF) index++;
      play_segment(first, index);
    end
    if (index == 0) fail($sformatf("no cases in %s", file));
    reset_main(MIN_RESET_NS);
    wait_cycles(8);
  endtask

  task automatic play_segment(int first, int stop);
    longint base;
    longint last;
    logic [39:0]  responses[2][$];
    logic [95:0]  requests[$];
    int           counter_address[$];
    logic [31:0]  counter_value[$];
    int           found;
    logic [335:0] record;

    $display("case %0d: %0d records", case_record[first][311:292], stop - first - 1);
    reset_main(MIN_RESET_NS);
    wait_cycles(8);
    configure();
    use_direct = 1'b1;
    sb.outcome_log.delete();
    sb.response_log[0].delete();
    sb.response_log[1].delete();
    sb.slice_request_log.delete();
    sb.record_events = 1'b1;
    @(posedge clk);
    base = tb_cycle + 2;
    last = base;
    /*verilator unroll_disable*/
    for (int i = first + 1; i < stop; i++) begin
      record = case_record[i];
      case (record[319:316])
        4'h1: plan_request(base + longint'(record[335:320]), int'(record[315:312]), record[79:0]);
        4'h2: plan_data(base + longint'(record[335:320]), int'(record[315:312]), record[291:0]);
        4'h3: plan_response(base + longint'(record[335:320]), int'(record[315:312]), record[39:0]);
        4'h4: plan.push_back('{at: base + longint'(record[335:320]), kind: PLAN_READY, ring: 0, flit: {291'd0, record[292]}});
        4'h5: plan.push_back('{at: base + longint'(record[335:320]), kind: PLAN_EXPECT, ring: int'(record[315:312]),
                               flit: {211'd0, record[292], record[79:0]}});
        4'h6: responses[record[315:312]].push_back(record[39:0]);
        4'h7: requests.push_back(record[95:0]);
        4'h8: begin
          counter_address.push_back(int'(record[299:292]));
          counter_value.push_back(record[31:0]);
        end
        4'hA: last = base + longint'(record[335:320]);
        default: ;
      endcase
    end
    while (tb_cycle <= last) @(posedge clk);
    slice.req_hold_low = 1'b0;
    wait_cycles(300);
    sb.record_events = 1'b0;
    use_direct = 1'b0;

    // Responses and slice requests as sets
    /*verilator unroll_disable*/
    for (int ring_index = 0; ring_index < 2; ring_index++) begin
      foreach (responses[ring_index][k]) begin
        found = -1;
        foreach (sb.response_log[ring_index][j]) if (found < 0 && sb.response_log[ring_index][j] == responses[ring_index][k]) found = j;
        if (found < 0) fail($sformatf("expected response %h on the %s lane did not appear", responses[ring_index][k],
                                      ring_index == CW ? "CW" : "CCW"));
        else sb.response_log[ring_index].delete(found);
      end
      foreach (sb.response_log[ring_index][j]) fail($sformatf("response %h not expected by the model",
                                                              sb.response_log[ring_index][j]));
    end
    foreach (requests[k]) begin
      found = -1;
      foreach (sb.slice_request_log[j]) begin
        logic [95:0] seen;
        seen = sb.slice_request_log[j];
        seen[52] = 1'b0;
        if (found < 0 && seen == requests[k]) found = j;
      end
      if (found < 0) fail($sformatf("expected slice request %h did not appear", requests[k]));
      else sb.slice_request_log.delete(found);
    end
    foreach (sb.slice_request_log[j]) fail($sformatf("slice request %h not expected by the model", sb.slice_request_log[j]));
    foreach (counter_address[k]) reg_expect(6'(counter_address[k]), counter_value[k], $sformatf("counter %h", counter_address[k]));
  endtask

  // Tests
  task automatic test_workload();
    localparam int SETTLE = 2000;
    localparam int LINE_WINDOW = 4800;
    localparam int LOOKUP_WINDOW = 1200;
    longint lookups_start;
    longint lines_start[2];
    longint lines_goal;
    real    lines_per_cycle[2];
    real    lookups_per_cycle;

    // Line rate: a new request every second cycle on each ring, reads and writes to distinct lines
    ring.generate_traffic = 1'b1;
    ring.paced = 1'b1;
    ring.inject_percent = 100;
    ring.shared_percent = 0;
    wait_cycles(SETTLE);
    lines_start[0] = sb.lines[0];
    lines_start[1] = sb.lines[1];
    sb.watch_slice_port(1'b1);
    wait_cycles(LINE_WINDOW);
    sb.watch_slice_port(1'b0);
    $display("line rate: %0d and %0d new requests, %0d and %0d paced slots missed, %0d bounces", ring.paced_opened[CW],
             ring.paced_opened[CCW], ring.paced_missed[CW], ring.paced_missed[CCW], sb.bounces_seen);
    $display("lines at the slice ports during the window: %0d and %0d", sb.lines[CW] - lines_start[CW],
             sb.lines[CCW] - lines_start[CCW]);
    sb.report_slice_port();

    // Each line counts for the cycle its request was accepted, so the window's edges cut no line in two
    wait_cycles(200);
    /*verilator unroll_disable*/
    for (int d = 0; d < 2; d++) lines_per_cycle[d] = real'(sb.measured_lines[d]) / real'(LINE_WINDOW);
    $display("FIGURE cw_lines_per_cycle %0.4f", lines_per_cycle[CW]);
    $display("FIGURE ccw_lines_per_cycle %0.4f", lines_per_cycle[CCW]);
    lines_goal = sb.expect_wrong == "line_rate" ? LINE_WINDOW / 2 + 1 : LINE_WINDOW / 2;
    /*verilator unroll_disable*/
    for (int d = 0; d < 2; d++)
      if (sb.measured_lines[d] < lines_goal)
        fail($sformatf("%s line rate %0.4f, %0d lines in %0d cycles, below the goal of %0d", sb.half_name(d),
                       lines_per_cycle[d], sb.measured_lines[d], LINE_WINDOW, lines_goal));

    // Lookup rate: every slot into this block carries a request for it
    ring.paced = 1'b0;
    ring.keep_full = 1'b1;
    ring.write_percent = 50;
    ring.shared_percent = 10;
    ring.shared_lines = 32;
    ring.patience = 1 << 30;
    wait_cycles(300);
    lookups_start = sb.lookups;
    wait_cycles(LOOKUP_WINDOW);
    lookups_per_cycle = real'(sb.lookups - lookups_start) / real'(LOOKUP_WINDOW);
    $display("FIGURE lookups_per_cycle %0.4f", lookups_per_cycle);
    if (sb.lookups - lookups_start < 2 * LOOKUP_WINDOW) fail($sformatf("lookup rate %0.4f, below 2", lookups_per_cycle));
    $display("workload: %0d reads and %0d writes completed, %0d bounces, %0d retries taken", ring.completed_reads,
             ring.completed_writes, sb.bounces_seen, ring.retries_taken);
    drain(400);
    check_counters();
  endtask

  task automatic test_conflict();
    play_cases({cases, "/conflict.hex"});
    configure();
    ring.generate_traffic = 1'b1;
    ring.request_percent = 20;
    ring.shared_percent = 80;
    ring.shared_lines = 6;
    slice.req_stall_percent = 30;
    wait_cycles(3000);
    drain(400);
    if (sb.displaced_seen == 0) fail("no displacement in conflict traffic");
    check_counters();
  endtask

  // An escalated request from one requester keeps coming on odd cycles while fresh reads fill the half
  task automatic reservation_race(int direction, int fillers);
    logic [79:0] hot;
    longint      start;
    longint      accepted_at;
    longint      taken_before;
    int          txn_index;
    logic        resend;
    logic [31:0] status;
    use_direct = 1'b1;
    slice.req_hold_low = 1'b1;
    start = tb_cycle + 4;
    /*verilator unroll_disable*/
    for (int i = 0; i < fillers; i++)
      plan_request(start + 2 * i, direction, make_request(HOME, {5'd28, 1'b0}, 6'(i), 1'b0, 1'b0, 4'd0, 1'b0,
                                                          '0, {38'h3C0, 8'(i)}));
    wait_cycles(2 * fillers + 8);
    hot = make_request(HOME, {5'd29, 1'b1}, 6'd9, 1'b0, 1'b0, 4'd8, 1'b1, 10'd5, {38'h3C1, 8'd0});
    plan_request(tb_cycle + 3 + (tb_cycle % 2), direction, hot);
    resend = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 20 && !resend; i++) begin
      @(negedge clk);
      resend = is_retry_of(direction, hot);
    end
    if (!resend) fail("the escalated request was not bounced by the full half");
    hot[60:57] = bump(hot[60:57]);
    reg_read(6'h02, status);
    if (!status[1 + direction]) fail("HOP_STATUS does not show the reservation of a full half");
    taken_before = sb.reservations_taken;
    slice.req_hold_low = 1'b0;
    accepted_at = -1;
    txn_index = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 400 && accepted_at < 0; i++) begin
      @(negedge clk);
      if (is_retry_of(direction, hot)) begin
        hot[60:57] = bump(hot[60:57]);
        resend = 1'b1;
      end
      if (tb_cycle % 2 == 0) begin
        txn_index++;
        plan_request(tb_cycle + 2, direction, make_request(HOME, {5'd30, 1'b0}, 6'(txn_index % 64), 1'b0, 1'b0, 4'd0,
                                                           1'b0, '0, {38'h3C2, 8'(txn_index)}));
      end else if (resend) begin
        plan_request(tb_cycle + 2, direction, hot);
        resend = 1'b0;
      end
      if (sb.reservations_taken != taken_before) accepted_at = tb_cycle;
    end
    if (accepted_at < 0) fail("the escalated request never took the reserved entry");
    wait_cycles(200);
    use_direct = 1'b0;
  endtask

  function automatic logic is_retry_of(int direction, logic [79:0] request);
    return req_out_v[direction] && rq_retry(req_out_f[direction]) && rq_txn(req_out_f[direction]) == rq_txn(request)
        && rq_requester(req_out_f[direction]) == rq_requester(request);
  endfunction

  // A reserved half must go on serving other requests while its owner cannot get back onto a full lane
  task automatic reservation_livelock();
    localparam int READS = 400;
    localparam int LIMIT = 8000;
    logic [31:0] status;
    longint      reads_before;
    longint      bounces_before;
    longint      taken_before;
    longint      start;
    int          owner;
    int          opened;
    longint      served;
    string       owner_state;

    ring.inject_percent = 100;
    ring.patience = 1 << 30;
    ring.resend_first = 1'b1;

    // The CW half fills with writes whose data is held back
    ring.data_held[1] = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < HALF; i++) void'(ring.issue(1, 0, CW, 1'b1, {38'h3B0, 8'(i)}));
    wait_cycles(200);
    if (sb.live_entries(CW) != HALF) fail($sformatf("%0d of %0d CW entries hold a write", sb.live_entries(CW), HALF));

    // An escalated read from the stop just before this block finds the half full and reserves it. Its requester
    // sends it again only 100 cycles after each retry, by which time it needs an empty slot to come by.
    taken_before = sb.reservations_taken;
    ring.slow_requester = 2 * (STOPS - 2);
    ring.slow_delay = 100;
    owner = ring.issue_resend(STOPS - 1, 0, CW, 1'b0, 46'h3B100, 10'd1, 4'(ESCALATION_BOUNCES));
    /*verilator unroll_disable*/
    for (int i = 0; i < 200 && !sb.reserved[CW]; i++) wait_cycles(1);
    reg_read(6'h02, status);
    if (!status[1]) fail("the escalated read did not reserve the full CW half");

    // Reads of new lines from the other stops keep the lane full while the writes complete
    reads_before = ring.completed_reads;
    bounces_before = sb.reservation_bounces;
    opened = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < READS; i++)
      opened += int'(ring.issue(1 + i % (STOPS - 3), i / (STOPS - 3) % 2, CW, 1'b0, {30'h3B2, 8'(i / 256), 8'(i)}) >= 0);
    if (opened != READS) fail($sformatf("only %0d of %0d reads opened", opened, READS));
    ring.data_held[1] = 1'b0;
    start = tb_cycle;
    while (tb_cycle < start + LIMIT
           && (ring.completed_reads - reads_before < READS + 1 || ring.is_open(STOPS - 1, 0, owner)))
      wait_cycles(16);
    owner_state = ring.is_open(STOPS - 1, 0, owner) ? "still open" : "served";
    served = ring.completed_reads - reads_before - longint'(!ring.is_open(STOPS - 1, 0, owner));
    $display("reservation livelock: %0d of %0d reads served in %0d cycles, owner %s, %0d lookups refused by the reservation",
             served, READS, tb_cycle - start, owner_state, sb.reservation_bounces - bounces_before);
    if (ring.is_open(STOPS - 1, 0, owner) || served < READS)
      fail($sformatf("reads are not served while the CW half is reserved (%0d of %0d, owner %s) after %0d cycles",
                     served, READS, owner_state, LIMIT));
    if (sb.reservations_taken == taken_before) fail("the owner never took its reserved entry");
    ring.resend_first = 1'b0;
    ring.inject_percent = 60;
    ring.patience = 24;
    ring.slow_requester = -1;
    drain(200);
  endtask

  // Six writes of one line whose stamps span the whole range, each sent again soon after every retry
  task automatic same_line_stamps();
    localparam int WRITERS = 6;
    localparam int LIMIT = 4000;
    localparam logic [45:0] LINE = 46'h3B7C0;
    logic [79:0]  write[WRITERS];
    logic [255:0] data[WRITERS][2];
    logic         done[WRITERS];
    longint       start;
    longint       displaced_before;
    int           completed;

    reset_main(MIN_RESET_NS);
    wait_cycles(8);
    configure();
    use_direct = 1'b1;
    lane_busy.delete();
    displaced_before = sb.displacements_observed;
    start = tb_cycle + 4;
    /*verilator unroll_disable*/
    for (int k = 0; k < WRITERS; k++) begin
      write[k] = make_request(HOME, {5'(20 + k), 1'b0}, 6'd12, 1'b1, 1'b0, 4'd15, 1'b1, 10'(171 * k), LINE);
      data[k][0] = {8{$urandom}};
      data[k][1] = {8{$urandom}};
      done[k] = 1'b0;
      send_same_line_write(start + 3 * k, write[k], data[k]);
    end

    // A retry on the request lane or a displacement on the response lane sends the write again
    completed = 0;
    while (tb_cycle < start + LIMIT && completed < WRITERS) begin
      @(negedge clk);
      /*verilator unroll_disable*/
      for (int k = 0; k < WRITERS; k++) begin
        logic [39:0] response;
        response = rsp_out_f[CCW];
        if (is_retry_of(CW, write[k])) begin
          write[k][60:46] = req_out_f[CW][60:46];
          send_same_line_write(tb_cycle + 1 + $urandom_range(6), write[k], data[k]);
        end
        if (rsp_out_v[CCW] && response[34:23] == {rq_requester(write[k]), rq_txn(write[k])}) begin
          if (response[22]) begin
            write[k][60:57] = response[11:8];
            write[k][55:46] = response[21:12];
            send_same_line_write(tb_cycle + 1 + $urandom_range(6), write[k], data[k]);
          end else if (!done[k]) begin
            done[k] = 1'b1;
            completed++;
          end
        end
      end
    end
    $display("same-line writes: %0d of %0d completed in %0d cycles, %0d displacements, %0d circles", completed, WRITERS,
             tb_cycle - start, sb.displacements_observed - displaced_before, sb.circles_seen);
    if (completed != WRITERS)
      fail($sformatf("%0d of %0d writes of line %h with stamps 0 to 855 completed in %0d cycles", completed, WRITERS, LINE,
                     LIMIT));

    // Every writer is escalated, so a holder is displaced only by an older writer and each serving allows one
    // fewer displacement than writers left
    if (sb.displacements_observed - displaced_before > WRITERS * (WRITERS - 1) / 2)
      fail($sformatf("%0d displacements among %0d same-line writes, at most %0d under one order", sb.displacements_observed
                     - displaced_before, WRITERS, WRITERS * (WRITERS - 1) / 2));
    wait_cycles(300);
    use_direct = 1'b0;
  endtask

  // Request and data planned into free slots of the CW lanes, the data ten cycles behind
  logic [1:0] lane_busy[longint];

  function automatic void send_same_line_write(longint at, logic [79:0] request, logic [255:0] data[2]);
    while (lane_busy.exists(at) && lane_busy[at][0]) at++;
    lane_busy[at] = lane_busy.exists(at) ? lane_busy[at] | 2'b01 : 2'b01;
    plan_request(at, CW, request);
    at += 10;
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 2; beat++) begin
      while (lane_busy.exists(at) && lane_busy[at][1]) at++;
      lane_busy[at] = lane_busy.exists(at) ? lane_busy[at] | 2'b10 : 2'b10;
      plan_data(at, CW, encode_data(HOME, rq_requester(request), rq_txn(request), 1'(beat), data[beat]));
      at++;
    end
  endfunction

  task automatic test_starvation();
    play_cases({cases, "/starvation.hex"});
    configure();
    reservation_race(CW, HALF);
    reservation_race(CCW, HALF);
    drain(100);
    check_counters();
    reservation_livelock();
    check_counters();
    same_line_stamps();
    check_counters();

    // A hot line: one requester keeps it busy with writes while another's read waits
    ring.generate_traffic = 1'b1;
    ring.request_percent = 10;
    ring.shared_percent = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      void'(ring.issue(2, 0, CW, 1'b1, 46'h3FF00));
      void'(ring.issue(12, 1, CCW, 1'b1, 46'h3FF00));
      wait_cycles(30);
    end
    void'(ring.issue(5, 0, CW, 1'b0, 46'h3FF00));
    wait_cycles(1500);
    drain(400);
    check_counters();
  endtask

  task automatic test_replay();
    ring.generate_traffic = 1'b1;
    ring.request_percent = 15;
    ring.write_percent = 60;
    slice.retry_percent = 30;
    wait_cycles(3000);
    slice.retry_next = 4;
    wait_cycles(1000);
    drain(400);
    slice.retry_percent = 0;
    if (sb.count[4] == 0) fail("no slice retry was taken");
    check_counters();
  endtask

  // One write per error pattern: [half][kind] with kinds clean, data bit, check bit, parity bit, two data bits,
  // data and check, three data bits
  task automatic test_ecc();
    logic [291:0] flit;
    logic [255:0] data;
    logic [5:0] writer;
    int pattern;
    use_direct = 1'b1;
    writer = {5'd26, 1'b0};
    pattern = 0;
    /*verilator unroll_disable*/
    for (int direction = 0; direction < 2; direction++) begin
      /*verilator unroll_disable*/
      for (int low = 0; low < 7; low++) begin
        /*verilator unroll_disable*/
        for (int high = 0; high < 7; high += (low == 0 ? 1 : 5)) begin
          longint at;
          at = tb_cycle + 4;
          plan_request(at, direction, make_request(HOME, writer, 6'(pattern), 1'b1, 1'b0, 4'd0, 1'b0, '0,
                                                   {38'h1EC, 8'(pattern)}));
          /*verilator unroll_disable*/
          for (int beat = 0; beat < 2; beat++) begin
            data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            flit = encode_data(HOME, writer, 6'(pattern), 1'(beat), data);
            if (beat == 0) begin
              flit = inject_error(flit, 0, low);
              flit = inject_error(flit, 1, high);
            end else begin
              flit = inject_error(flit, 0, high);
              flit = inject_error(flit, 1, low);
            end
            plan_data(at + 3 + beat, direction, flit);
          end
          pattern++;
          wait_cycles(40);
        end
      end
    end
    wait_cycles(200);
    /*verilator unroll_disable*/
    for (int direction = 0; direction < 2; direction++) sweep_single_errors(direction);
    use_direct = 1'b0;
    if (sb.count[5] == 0 || sb.count[6] == 0) fail("error patterns did not reach both error counters");
    ring.generate_traffic = 1'b1;
    ring.request_percent = 10;
    ring.write_percent = 80;
    ring.error_percent = 40;
    wait_cycles(2500);
    drain(400);
    check_counters();
  endtask

  // A single error at every data position of both halves: write j flips bit j in one half and bit 127 - j in the
  // other, and its second beat swaps them
  task automatic sweep_single_errors(int direction);
    logic [291:0] flit;
    logic [255:0] data;
    logic [5:0] writer;
    int corrected;
    longint start;
    writer = {5'd26, 1'b0};
    corrected = sb.count[5];
    start = tb_cycle + 4;
    /*verilator unroll_disable*/
    for (int j = 0; j < 64; j++) begin
      longint at;
      at = start + 6 * j;
      plan_request(at, direction, make_request(HOME, writer, 6'(j), 1'b1, 1'b0, 4'd0, 1'b0, '0,
                                               {38'h1EE, 1'(direction), 7'(j)}));
      /*verilator unroll_disable*/
      for (int beat = 0; beat < 2; beat++) begin
        data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        flit = encode_data(HOME, writer, 6'(j), 1'(beat), data);
        flit[beat == 0 ? j : 127 - j] ^= 1'b1;
        flit[beat == 0 ? 255 - j : 128 + j] ^= 1'b1;
        plan_data(at + 3 + beat, direction, flit);
      end
    end
    wait_cycles(6 * 64 + 100);
    if (sb.count[5] - corrected != 256)
      fail($sformatf("%s sweep: %0d corrected halves, expected 256", direction == CW ? "CW" : "CCW",
                     sb.count[5] - corrected));
  endtask

  // Kind 4 flips data_bit and data_bit + 5, so it draws from the lower 123 bits to stay in the half
  function automatic logic [291:0] inject_error(logic [291:0] flit, int half, int kind);
    int base;
    int check_base;
    int data_bit;
    int check_bit;
    logic [127:0] flips;
    base = half * 128;
    check_base = half == 0 ? 256 : 265;
    data_bit = base + int'($urandom_range(kind == 4 ? 122 : 127));
    check_bit = check_base + int'($urandom_range(7));
    case (kind)
      1: flit[data_bit] ^= 1'b1;
      2: flit[check_bit] ^= 1'b1;
      3: flit[check_base + 8] ^= 1'b1;
      4: begin
        flit[data_bit] ^= 1'b1;
        flit[data_bit + 5] ^= 1'b1;
      end
      5: begin
        flit[data_bit] ^= 1'b1;
        flit[check_bit] ^= 1'b1;
      end
      6: begin
        // Three flips leave odd parity, and a syndrome above 136 names no position, so the half is uncorrectable
        do begin
          flips = '0;
          while ($countones(flips) < 3) flips[$urandom_range(127)] = 1'b1;
        end while (hamming(flips) <= 8'd136);
        flit[base +: 128] ^= flips;
      end
      default: ;
    endcase
    return flit;
  endfunction

  // Write data that reaches this block ahead of its request passes, and the entry waits for data sent behind it
  task automatic early_data_then_late_data();
    logic [5:0]   writer;
    logic [79:0]  write_request;
    logic [255:0] data[2];
    longint       at;
    logic         done;
    writer = {5'd27, 1'b0};
    write_request = make_request(HOME, writer, 6'd5, 1'b1, 1'b0, 4'd0, 1'b0, '0, 46'h3E5);
    data[0] = {8{$urandom}};
    data[1] = {8{$urandom}};
    use_direct = 1'b1;
    sb.response_log[CCW].delete();
    sb.record_events = 1'b1;
    at = tb_cycle + 4;
    plan_data(at, CW, encode_data(HOME, writer, 6'd5, 1'b0, data[0]));
    plan_data(at + 1, CW, encode_data(HOME, writer, 6'd5, 1'b1, data[1]));
    plan_request(at + 2, CW, write_request);
    plan_data(at + 42, CW, encode_data(HOME, writer, 6'd5, 1'b0, data[0]));
    plan_data(at + 43, CW, encode_data(HOME, writer, 6'd5, 1'b1, data[1]));
    wait_cycles(150);
    done = 1'b0;
    foreach (sb.response_log[CCW][i])
      if (sb.response_log[CCW][i] == make_response(writer, 6'd5, 1'b0, '0, '0, HOME)) done = 1'b1;
    if (!done) fail("the write whose data came ahead of its request did not complete with the later data");
    sb.record_events = 1'b0;
    use_direct = 1'b0;
  endtask

  task automatic test_latency();
    early_data_then_late_data();
    ring.saturate_responses = 1'b1;
    ring.generate_traffic = 1'b1;
    ring.request_percent = 25;
    ring.shared_percent = 50;
    ring.shared_lines = 8;
    ring.write_percent = 60;
    wait_cycles(2500);
    ring.saturate_responses = 1'b0;
    wait_cycles(500);
    drain(400);
    if (sb.bounces_seen == 0) fail("no bounce under the saturated response lane");
    check_counters();
  endtask

  // A stamp of the given age while only stamped requests arrive, so the counter stands still
  function automatic logic [9:0] stamp_of_age(int age);
    return sb.stamp_counter - 10'(age);
  endfunction

  // Each of the eight counter events at least once, with no ring traffic
  task automatic counter_events(int round);
    logic [5:0]   writer;
    logic [45:0]  contested;
    logic [291:0] flit;
    longint       at;
    use_direct = 1'b1;
    slice.retry_next = 1;
    at = tb_cycle + 4;

    // Escalated write with a corrected and an uncorrectable half, which the slice may retry
    writer = {5'd24, 1'b0};
    plan_request(at, CW, make_request(HOME, writer, 6'(round), 1'b1, 1'b0, 4'd8, 1'b1, 10'd200,
                                      {38'h3D0, 8'(round)}));
    flit = encode_data(HOME, writer, 6'(round), 1'b0, {8{$urandom}});
    plan_data(at + 3, CW, inject_error(flit, 0, 1));
    flit = encode_data(HOME, writer, 6'(round), 1'b1, {8{$urandom}});
    plan_data(at + 4, CW, inject_error(flit, 1, 4));

    // Older read displaces a waiting write, newer read bounces
    contested = {38'h3D1, 8'(round)};
    plan_request(at, CCW, make_request(HOME, {5'd24, 1'b1}, 6'(round), 1'b1, 1'b0, 4'd0, 1'b1, stamp_of_age(300),
                                       contested));
    plan_request(at + 2, CCW, make_request(HOME, {5'd23, 1'b1}, 6'(round), 1'b0, 1'b0, 4'd0, 1'b1, stamp_of_age(400),
                                           contested));
    plan_request(at + 3, CW, make_request(HOME, {5'd23, 1'b0}, 6'(round), 1'b0, 1'b0, 4'd0, 1'b1, stamp_of_age(200),
                                          contested));

    // Stale completion from the other epoch
    wait_cycles(20);
    slice.present_completion({!sb.epoch, 5'd15}, 1'b0);
    wait_cycles(150);
    use_direct = 1'b0;
  endtask

  // Clearing one counter leaves the other seven as they were
  task automatic clear_each_counter();
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      counter_events(i);
      /*verilator unroll_disable*/
      for (int j = 0; j < 8; j++)
        if (sb.count[j] == 0) fail($sformatf("counter %h holds no events before counter %h is cleared", 4 + j, 4 + i));
      reg_write(6'(4 + i), $urandom);
      if (sb.expect_wrong == "counter_clear") sb.count[i ^ 2] = 0;
      check_counters();
    end
  endtask

  task automatic test_regring();
    logic [1:0] status;
    logic [31:0] value;
    logic answered;

    reg_expect(6'h00, HOP_ID_VALUE, "HOP_ID");
    reg_expect(6'h01, CTRL_ON, "HOP_CTRL");
    ring.generate_traffic = 1'b1;
    ring.request_percent = 10;
    wait_cycles(1500);
    drain(300);
    check_counters();
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) reg_write(6'(4 + i), 32'hFFFF_FFFF);
    check_counters();
    clear_each_counter();
    reg_write(6'h00, 32'h1234_5678);
    reg_expect(6'h00, HOP_ID_VALUE, "HOP_ID after a write");

    // HOP_CTRL keeps only its fields
    reg_write(6'h01, 32'hFFFF_E0FC | CTRL_ON);
    reg_expect(6'h01, CTRL_ON, "HOP_CTRL after writing ones to other bits");
    reg_expect(6'h02, {28'd0, sb.epoch, 2'b00, 1'b1}, "HOP_STATUS");

    // No such register
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) begin
      logic [5:0] address;
      address = i == 0 ? 6'h03 : i == 1 ? 6'h0C : i == 2 ? 6'h0D : i == 3 ? 6'h1F : 6'h3F;
      access(1'b0, address, '0, status, value, answered);
      if (!answered || status != 2'd2) fail($sformatf("read of %h: status %0d, expected 2", address, status));
      access(1'b1, address, 32'hFFFF_FFFF, status, value, answered);
      if (!answered || status != 2'd2) fail($sformatf("write of %h: status %0d, expected 2", address, status));
    end
    reg_expect(6'h01, CTRL_ON, "HOP_CTRL after bad writes");

    // Hop counts and passing responses
    /*verilator unroll_disable*/
    for (int hops = 1; hops < 32; hops++) rr.send(make_packet(5'(hops), 1'b0, 1'(hops % 2), 2'd0, 6'(hops), $urandom));
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) rr.send(make_packet(5'($urandom), 1'b1, 1'($urandom), 2'($urandom), 6'($urandom), $urandom));
    rr.wait_cycles(60);
    if (rr.passed_log.size() != 47) fail($sformatf("%0d of 47 passing packets came out", rr.passed_log.size()));

    // Busy: a second request right behind the first
    rr.send(make_packet(5'd0, 1'b0, 1'b0, 2'd0, 6'h00, '0));
    rr.send(make_packet(5'd0, 1'b0, 1'b0, 2'd0, 6'h01, '0));
    rr.wait_cycles(100);

    // Main domain in reset answers status 1
    fork
      reset_main(400.0);
      begin
        rr.wait_cycles(12);
        access(1'b0, 6'h00, '0, status, value, answered);
        if (!answered || status != 2'd1) fail($sformatf("access while the main domain is in reset: status %0d", status));
      end
    join
    wait_cycles(20);
    reg_expect(6'h01, 32'd0, "HOP_CTRL after rst_n");
    configure();
    reg_expect(6'h02, {28'd0, sb.epoch, 3'b001}, "HOP_STATUS after rst_n");
  endtask

  task automatic test_reset_main();
    logic [1:0] status;
    logic [31:0] value;
    logic answered;
    sb.epoch_rule = sb.EPOCH_FLIPS;
    ring.generate_traffic = 1'b1;
    ring.request_percent = 30;
    ring.shared_percent = 30;
    slice.retry_percent = 10;

    // In mid-traffic, with completions and read beats held by the slice
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      wait_cycles(600 + 37 * round);
      slice.hold_across_reset = round != 1;
      slice.ack_delay = round == 2 ? 300 : 3;
      fork
        reset_main(MIN_RESET_NS);
        begin
          rr.relaxed = 1'b1;
          access(1'b0, 6'h02, '0, status, value, answered);
        end
      join
      rr.relaxed = 1'b0;
      configure();
      slice.hold_across_reset = 1'b0;
    end

    // Flush waits for sl_flush_ack low
    slice.ack_held_high = 1'b1;
    reset_main(MIN_RESET_NS);
    wait_cycles(60);
    if (sl_flush_req) fail("sl_flush_req raised while sl_flush_ack is high");
    slice.ack_held_high = 1'b0;
    configure();

    // A ring request and a slice transfer in the first cycle out of reset
    wait_cycles(200);
    slice.hold_across_reset = 1'b1;
    fork
      reset_main(MIN_RESET_NS);
      begin
        wait_cycles(20);
        slice.present_completion(6'h21, 1'b0);
        slice.present_read_beat(CCW, 6'h31, 1'b1);
      end
    join
    @(posedge clk);
    @(posedge clk);
    #(0.1);
    ring.put_request(CW, make_request(HOME, {5'd28, 1'b0}, 6'd1, 1'b0, 1'b0, 4'd0, 1'b0, '0, 46'h3E0));
    @(negedge clk);
    #(0.1);
    if (!sl_cpl_valid || !sl_cpl_ready) fail("no completion taken in the first cycle out of reset");
    if (!rd_valid[CCW] || !rd_ready[CCW]) fail("no read beat taken in the first cycle out of reset");
    if (!req_in_v[CW]) fail("no ring request in the first cycle out of reset");
    configure();
    slice.hold_across_reset = 1'b0;
    wait_cycles(800);
    drain(400);
    check_counters();
  endtask

  task automatic test_reset_rr();
    logic [1:0] status;
    logic [31:0] value;
    logic answered;
    ring.generate_traffic = 1'b1;
    ring.request_percent = 10;
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 12; phase++) begin
      rr.relaxed = 1'b1;
      fork
        access(phase % 2 ? 1'b1 : 1'b0, phase % 2 ? 6'h01 : 6'h00, CTRL_ON, status, value, answered);
        begin
          rr.wait_cycles(phase);
          reset_rr(MIN_RESET_NS);
        end
      join
      // an access in the first cycle after the reset ends
      @(posedge rr_clk);
      while (rr.in_reset) @(posedge rr_clk);
      access(1'b0, 6'h00, '0, status, value, answered);
      rr.relaxed = 1'b0;
      if (!answered || (status != 2'd0 && status != 2'd1)) fail($sformatf("first access after rr_rst_n: status %0d", status));
      if (answered && status == 2'd0 && value != HOP_ID_VALUE) fail("first access after rr_rst_n read a wrong HOP_ID");
      reg_expect(6'h01, CTRL_ON, "HOP_CTRL after rr_rst_n");
    end
    drain(400);
    check_counters();
  endtask

  task automatic test_reset_both();
    logic [1:0] status;
    logic [31:0] value;
    logic answered;
    ring.generate_traffic = 1'b1;
    ring.request_percent = 25;
    ring.shared_percent = 40;
    wait_cycles(700 + $urandom_range(300));
    sb.epoch_rule = sb.EPOCH_ZERO;
    reset_both(MIN_RESET_NS);
    wait_cycles(8);
    rr.wait_cycles(3);
    configure();
    reg_read(6'h02, value);
    if (value[0] != 1'b1 || value[3] != 1'b0) fail($sformatf("HOP_STATUS after both resets reads %h", value));

    // Each reset started in each cycle of a register transfer
    /*verilator unroll_disable*/
    for (int which = 0; which < 2; which++) begin
      /*verilator unroll_disable*/
      for (int offset = 0; offset < 64; offset += (which == 0 ? 3 : 8)) begin
        rr.relaxed = 1'b1;
        sb.epoch_rule = sb.EPOCH_FLIPS;
        fork
          access(1'b0, 6'h02, '0, status, value, answered);
          begin
            wait_cycles(offset);
            if (which == 0) reset_main(MIN_RESET_NS);
            else reset_rr(MIN_RESET_NS);
          end
        join
        rr.wait_cycles(4);
        rr.relaxed = 1'b0;
        if (which == 0) configure();
        else reg_expect(6'h01, CTRL_ON, "HOP_CTRL after rr_rst_n");
      end
    end
    drain(400);
    check_counters();
  endtask

  task automatic test_random();
    ring.generate_traffic = 1'b1;
    ring.request_percent = 20;
    ring.shared_percent = 40;
    ring.shared_lines = 24;
    ring.write_percent = 50;
    ring.error_percent = 10;
    slice.retry_percent = 8;
    slice.req_stall_percent = 20;
    slice.wd_stall_percent = 20;
    slice.rd_stall_percent = 20;
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 12; phase++) begin
      ring.request_percent = 5 + int'($urandom_range(45));
      ring.shared_lines = 4 + int'($urandom_range(40));
      ring.write_percent = int'($urandom_range(100));
      wait_cycles(2000);
    end
    drain(400);
    check_counters();
  endtask

  // Line rate with a read request in every slot of both rings, bounced reads sent again at once
  task automatic full_rate_reads();
    localparam int WARM_UP = 1500;
    localparam int WINDOW = 4000;
    longint reservations_before;
    longint blocked_before;
    longint lookups_before;
    longint port_lines[2];
    real    rate[2];

    ring.generate_traffic = 1'b1;
    ring.keep_full = 1'b1;
    ring.random_rings = 1'b1;
    ring.write_percent = 0;
    ring.shared_percent = 0;
    ring.max_open = 20;
    ring.inject_percent = 100;
    ring.patience = 1 << 30;
    ring.resend_first = 1'b1;
    wait_cycles(WARM_UP);
    reservations_before = sb.reservations_made;
    blocked_before = sb.reservation_bounces;
    lookups_before = sb.lookups;
    port_lines[CW] = sb.lines[CW];
    port_lines[CCW] = sb.lines[CCW];
    sb.watch_slice_port(1'b1);
    wait_cycles(WINDOW);
    sb.watch_slice_port(1'b0);
    $display("full-rate reads: %0.4f lookups a cycle, %0d reservations made, %0d lookups refused by a reservation",
             real'(sb.lookups - lookups_before) / real'(WINDOW), sb.reservations_made - reservations_before,
             sb.reservation_bounces - blocked_before);
    $display("full-rate reads: %0d and %0d lines at the slice ports during the window", sb.lines[CW] - port_lines[CW],
             sb.lines[CCW] - port_lines[CCW]);
    ring.generate_traffic = 1'b0;
    wait_cycles(200);

    // A line counts for the cycle in which its request was accepted, so the window's edges can cut off at most the
    // lines of one half's entries
    /*verilator unroll_disable*/
    for (int d = 0; d < 2; d++) begin
      rate[d] = real'(sb.measured_lines[d]) / real'(WINDOW);
      $display("full-rate reads: %s %0d lines in %0d cycles, %0.4f a cycle", sb.half_name(d), sb.measured_lines[d],
               WINDOW, rate[d]);
      if (sb.measured_lines[d] < WINDOW / 2 - HALF)
        fail($sformatf("%s line rate %0.4f with a read in every slot, below %0.4f", sb.half_name(d), rate[d],
                       real'(WINDOW / 2 - HALF) / real'(WINDOW)));
    end
    ring.keep_full = 1'b0;
    ring.random_rings = 1'b0;
    ring.max_open = 64;
    ring.inject_percent = 60;
    ring.patience = 24;
    ring.resend_first = 1'b0;
    drain(400);
  endtask

  task automatic test_full();
    // Halves fill while the slice port is blocked
    ring.generate_traffic = 1'b1;
    ring.request_percent = 40;
    ring.shared_percent = 60;
    ring.shared_lines = 40;
    slice.req_hold_low = 1'b1;
    ring.saturate_responses = 1'b1;
    wait_cycles(800);
    if (sb.live_entries(CW) != HALF || sb.live_entries(CCW) != HALF) fail("halves did not fill");
    slice.req_hold_low = 1'b0;
    wait_cycles(800);
    ring.saturate_responses = 1'b0;
    wait_cycles(800);
    drain(400);
    check_counters();
    if (sb.displaced_seen == 0) fail("no displacement while the response lane was busy");

    // A resend that finds its half reserved
    reservation_race(CCW, HALF);
    if (sb.reservation_bounces == 0) fail("no lookup found its half reserved");
    drain(200);
    check_counters();

    full_rate_reads();
    check_counters();
  endtask

  // Run
  initial begin
    wait (clocks_ready);
    $display("test %s seed %0d clk %0.3f ns, TRACKER_DEPTH %0d", test, seed, period_ns, TRACKER_DEPTH);
    power_up();
    configure();
    case (test)
      "workload": test_workload();
      "conflict": test_conflict();
      "starvation": test_starvation();
      "replay": test_replay();
      "ecc": test_ecc();
      "latency": test_latency();
      "regring": test_regring();
      "reset_main": test_reset_main();
      "reset_rr": test_reset_rr();
      "reset_both": test_reset_both();
      "random": test_random();
      "full": test_full();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(20);
    $display("%s: %0d lookups, %0d bounces, %0d displaced, %0d reads and %0d writes completed", test, sb.lookups,
             sb.bounces_seen, sb.displaced_seen, ring.completed_reads, ring.completed_writes);
    $display("arbiter order checked in %0d selections against escalation, %0d against the halves, %0d in round robin",
             sb.order_checks[0], sb.order_checks[1], sb.order_checks[2]);
    if (all_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", all_errors());
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    $display("BENCH FAIL watchdog: test %s did not finish", test);
    $finish;
  end

endmodule

// Port-level model of the block that checks every output of the clk domain
module hop_scoreboard
  import hop_tb_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 rr_rst_n,
  input logic [1:0]           req_in_valid,
  input logic [1:0][79:0]     req_in_flit,
  input logic [1:0]           rsp_in_valid,
  input logic [1:0][39:0]     rsp_in_flit,
  input logic [1:0]           dat_in_valid,
  input logic [1:0][291:0]    dat_in_flit,
  input logic [1:0]           req_out_valid,
  input logic [1:0][79:0]     req_out_flit,
  input logic [1:0]           rsp_out_valid,
  input logic [1:0][39:0]     rsp_out_flit,
  input logic [1:0]           dat_out_valid,
  input logic [1:0][291:0]    dat_out_flit,
  input logic                 sl_req_valid,
  input logic                 sl_req_ready,
  input logic [95:0]          sl_req_data,
  input logic                 sl_cpl_valid,
  input logic                 sl_cpl_ready,
  input logic [5:0]           sl_cpl_tag,
  input logic                 sl_cpl_status,
  input logic                 sl_flush_req,
  input logic                 sl_flush_ack,
  input logic [1:0]           wd_valid,
  input logic [1:0]           wd_ready,
  input logic [1:0][255:0]    wd_data,
  input logic [1:0][5:0]      wd_tag,
  input logic [1:0]           wd_last,
  input logic [1:0]           wd_poison,
  input logic [1:0]           rd_valid,
  input logic [1:0]           rd_ready,
  input logic [1:0][255:0]    rd_data,
  input logic [1:0][5:0]      rd_tag,
  input logic [1:0]           rd_last
);

  localparam int HALF = DEPTH / 2;
  localparam int HISTORY = 8;
  localparam int PEND_NONE = 0;
  localparam int PEND_RESPOND = 1;
  localparam int PEND_READY = 2;
  localparam int PEND_FREE = 3;
  localparam int EFFECT_LIMIT = 3;
  localparam int INJECT_PATIENCE = 6;
  localparam int ARBITER_PATIENCE = 400;

  // Failures
  int errors = 0;
  logic trace = 1'b0;
  // A check named here expects the wrong outcome on purpose, to show that it can fail
  string expect_wrong = "";
  initial begin
    trace = $test$plusargs("trace");
    void'($value$plusargs("expect_wrong=%s", expect_wrong));
  end
  int reported = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    if (reported < 40) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    reported++;
  endfunction

  // Port samples by cycle
  typedef struct {
    logic [1:0]          req_in_v;
    logic [1:0][79:0]    req_in_f;
    logic [1:0]          rsp_in_v;
    logic [1:0][39:0]    rsp_in_f;
    logic [1:0]          dat_in_v;
    logic [1:0][291:0]   dat_in_f;
    logic [1:0]          req_out_v;
    logic [1:0][79:0]    req_out_f;
    logic [1:0]          rsp_out_v;
    logic [1:0][39:0]    rsp_out_f;
    logic [1:0]          dat_out_v;
    logic [1:0][291:0]   dat_out_f;
    logic                sreq_v;
    logic                sreq_r;
    logic [95:0]         sreq_d;
    logic                cpl_v;
    logic                cpl_r;
    logic [5:0]          cpl_tag;
    logic                cpl_status;
    logic [1:0]          wd_v;
    logic [1:0]          wd_r;
    logic [1:0][255:0]   wd_d;
    logic [1:0][5:0]     wd_t;
    logic [1:0]          wd_l;
    logic [1:0]          wd_p;
    logic [1:0]          rd_v;
    logic [1:0]          rd_r;
    logic [1:0][255:0]   rd_d;
    logic [1:0][5:0]     rd_t;
    logic [1:0]          rd_l;
    logic                flush_req;
    logic                flush_ack;
    logic                in_reset;
    logic                clear;
  } sample_t;

  sample_t history[HISTORY];
  longint cycle = 0;
  longint tracker_cycle = 0;
  longint checking_from = -1;
  int     reset_cycles = 0;

  function automatic int slot(longint at);
    return int'(at % HISTORY);
  endfunction

  // Reset as the block sees it
  logic reset_stage1 = 1'b0;
  logic reset_stage2 = 1'b0;

  // rr_rst_n as the clk domain sees it. Every edge at which both are seen clears the lane valid bits.
  logic rr_reset_stage1 = 1'b0;
  logic rr_reset_stage2 = 1'b0;
  longint clear_end = -1;

  // Tracker model
  typedef struct {
    entry_state_t      state;
    int                serial;
    logic [45:0]       address;
    logic [5:0]        requester;
    logic [5:0]        txn;
    logic              write;
    logic [3:0]        bounces;
    logic [9:0]        stamp;
    int                age;
    logic              escalated;
    logic [1:0]        have;
    logic [1:0][291:0] beat;
    logic              read_beat0;
    logic [39:0]       response;
    longint            since;
    int                pend;
    longint            pend_cycle;
    longint            waited;
    longint            free_at;
    logic              measured;
  } entry_t;

  entry_t entry[DEPTH];
  int serial = 0;

  typedef struct {
    logic       waiting;
    int         serial;
    logic [5:0] requester;
    logic [5:0] txn;
    logic [1:0] have;
  } shadow_t;

  shadow_t shadow_previous[DEPTH];
  shadow_t shadow_current[DEPTH];

  // Expected slice write beats and ring read flits
  typedef struct {
    logic [255:0] data;
    logic [1:0]   halves_known;
    logic [5:0]   tag;
    logic         last;
    logic         poison;
    int           corrected;
    int           uncorrectable;
  } write_beat_t;

  write_beat_t write_expect[2][$];

  typedef struct {
    logic [291:0] flit;
    longint       since;
  } read_flit_t;

  read_flit_t read_expect[2][$];

  // Configuration, stamps, reservations, flush, epoch
  logic [1:0]  enable = '0;
  logic [4:0]  stop_id = '0;
  logic        config_pending = 1'b0;
  logic [1:0]  pending_enable = '0;
  logic [4:0]  pending_stop_id = '0;
  logic [9:0]  stamp_counter = '0;
  logic [1:0]  reserved = '0;
  logic [5:0]  reserved_requester[2];
  logic [5:0]  reserved_txn[2];
  logic        epoch = 1'b0;
  logic        epoch_known = 1'b0;

  // The time a completion takes effect is not specified, so an escalated lookup that bounces on a line whose entry
  // has a completion pending may or may not have reserved its half. The other reading is kept until a lookup tells.
  logic [1:0]  alternative = '0;
  logic [1:0]  alt_reserved = '0;
  logic [5:0]  alt_requester[2];
  logic [5:0]  alt_txn[2];

  // Epoch after the reset in progress: flips, is 0 (rr_rst_n seen low too), or is learnt
  localparam int EPOCH_FLIPS = 0;
  localparam int EPOCH_ZERO = 1;
  localparam int EPOCH_UNKNOWN = 2;
  int          epoch_rule = EPOCH_ZERO;

  localparam int FLUSH_WAIT = 0;
  localparam int FLUSH_REQUEST = 1;
  localparam int FLUSH_ACKED = 2;
  localparam int FLUSH_FALLING = 3;
  localparam int FLUSH_DONE = 4;
  int          flush_state = FLUSH_WAIT;
  longint      flush_mark = 0;
  logic        flush_certain = 1'b0;

  // Counters in register order from CNT_ACCEPTED
  localparam int C_ACCEPTED = 0;
  localparam int C_BOUNCED = 1;
  localparam int C_DISPLACED = 2;
  localparam int C_ESCALATED = 3;
  localparam int C_REPLAYED = 4;
  localparam int C_CORRECTED = 5;
  localparam int C_UNCORRECTABLE = 6;
  localparam int C_STALE = 7;
  longint count[8];

  // Figures and observations for the tests
  longint lookups = 0;
  longint lines[2];
  longint bounces_seen = 0;
  longint reservation_bounces = 0;
  longint reserved_holder_bounces = 0;
  longint reservations_taken = 0;
  longint reservations_made = 0;
  longint displaced_seen = 0;

  // Displacements seen at the ports, by line, since that line last went to the slice. Under one total order a
  // request can hold a line a second time before it is served only after it became escalated, so the same
  // request, stamp and escalation displaced twice means that the line's requests displace one another in a circle.
  typedef struct {
    logic [45:0] address;
    logic [5:0]  requester;
    logic [5:0]  txn;
    logic [9:0]  stamp;
    logic        escalated;
    longint      at;
  } holding_t;

  localparam int HOLDINGS = 4096;
  holding_t   displaced_holdings[$];
  logic [45:0] line_of[logic [11:0]];
  longint     served_at[logic [45:0]];
  longint     circles_seen = 0;
  longint     displacements_observed = 0;

  lost_t lost[$];

  // Events that a directed case looks for
  typedef struct {
    longint      at;
    int          ring;
    logic        accepted;
    logic [79:0] flit;
  } outcome_t;

  outcome_t outcome_log[$];
  logic [39:0] response_log[2][$];
  logic [95:0] slice_request_log[$];
  logic        record_events = 1'b0;

  // Arbiter history: the half and class (escalated or not) of the last selection, and per half the last entry
  // selected and its class, -1 until known
  int last_half = -1;
  int last_class = -1;
  int last_entry[2] = '{-1, -1};
  int last_entry_class[2] = '{-1, -1};
  longint order_checks[3] = '{0, 0, 0};

  // Slice port use while a test watches it
  localparam int EXAMPLES = 6;
  logic   watching = 1'b0;
  longint watch_cycles = 0;
  longint watch_taken = 0;
  longint watch_same_half = 0;
  longint watch_idle = 0;
  longint watch_idle_ready[4];
  longint watch_split_writes[2];
  longint measured_lines[2] = '{0, 0};
  longint beat0_at[2];
  string  watch_examples[$];

  // Last transfers for the hold rule
  logic              hold_valid_sreq = 1'b0;
  logic [95:0]       hold_sreq;
  logic [1:0]        hold_valid_wd = '0;
  logic [1:0][263:0] hold_wd;
  logic [1:0]        hold_valid_req = '0;
  logic [1:0][79:0]  hold_req;
  logic [1:0]        hold_valid_rsp = '0;
  logic [1:0][39:0]  hold_rsp;
  logic [1:0]        hold_valid_dat = '0;
  logic [1:0][291:0] hold_dat;

  function automatic void note_lookup_line(logic [79:0] flit);
    line_of[{rq_requester(flit), rq_txn(flit)}] = rq_address(flit);
  endfunction

  function automatic void note_line_served(logic [45:0] address, longint at);
    served_at[address] = at;
    /*verilator unroll_disable*/
    for (int k = displaced_holdings.size() - 1; k >= 0; k--)
      if (displaced_holdings[k].address == address) displaced_holdings.delete(k);
  endfunction

  // The response can leave long after the displacement, so the displacement's cycle comes from the entry
  function automatic void note_displacement(logic [39:0] response, longint at);
    holding_t held;
    logic [11:0] key;
    key = response[34:23];
    if (!line_of.exists(key)) return;
    held = '{address: line_of[key], requester: response[34:29], txn: response[28:23], stamp: response[21:12],
             escalated: response[11:8] == 4'd15 || int'(response[11:8]) > ESCALATION_BOUNCES, at: at};
    if (served_at.exists(held.address) && served_at[held.address] > at) return;
    foreach (displaced_holdings[k]) begin
      if (displaced_holdings[k].address == held.address && displaced_holdings[k].requester == held.requester
          && displaced_holdings[k].txn == held.txn && displaced_holdings[k].stamp == held.stamp
          && displaced_holdings[k].escalated == held.escalated) begin
        // The first circles are shown even after many other failures
        circles_seen++;
        errors++;
        if (circles_seen <= 3)
          $display("BENCH FAIL cycle %0d: line %h: requester %h txn %0d stamp %0d displaced twice before the line was served, so its requests displace one another in a circle",
                   cycle, held.address, held.requester, held.txn, held.stamp);
        note_line_served(held.address, at);
        return;
      end
    end
    if (displaced_holdings.size() >= HOLDINGS) void'(displaced_holdings.pop_front());
    displaced_holdings.push_back(held);
  endfunction

  function automatic void clear_model();
    displaced_holdings.delete();
    served_at.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] = '{state: ST_FREE, serial: 0, address: '0, requester: '0, txn: '0, write: 1'b0,
                   bounces: '0, stamp: '0, age: 0, escalated: 1'b0, have: '0, beat: '0, read_beat0: 1'b0,
                   response: '0, since: 0, pend: PEND_NONE, pend_cycle: 0, waited: 0, free_at: 0,
                   measured: 1'b0};
      shadow_previous[i] = '{waiting: 1'b0, serial: 0, requester: '0, txn: '0, have: '0};
      shadow_current[i] = shadow_previous[i];
    end
    /*verilator unroll_disable*/
    for (int d = 0; d < 2; d++) begin
      write_expect[d].delete();
      read_expect[d].delete();
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) count[i] = 0;
    enable = '0;
    stop_id = '0;
    stamp_counter = '0;
    reserved = '0;
    alternative = '0;
    flush_state = FLUSH_WAIT;
    flush_certain = 1'b0;
    hold_valid_sreq = 1'b0;
    hold_valid_wd = '0;
    last_half = -1;
    last_class = -1;
    last_entry = '{-1, -1};
    last_entry_class = '{-1, -1};
  endfunction

  initial begin
    clear_model();
    lines[0] = 0;
    lines[1] = 0;
  end

  // Configuration from the register ring
  function automatic void config_write_started(logic [31:0] value);
    if (trace) $display("trace %0d HOP_CTRL write %h started", cycle, value);
    config_pending = 1'b1;
    pending_enable = value[1:0];
    pending_stop_id = value[12:8];
  endfunction

  function automatic void config_write_done(logic applied);
    if (trace) $display("trace %0d HOP_CTRL write done, applied %0d", cycle, applied);
    if (config_pending && applied) begin
      enable = pending_enable;
      stop_id = pending_stop_id;
    end
    config_pending = 1'b0;
  endfunction

  function automatic void learn_epoch(logic value);
    if (epoch_known && value != epoch) fail($sformatf("epoch reads %0d, expected %0d", value, epoch));
    epoch = value;
    epoch_known = 1'b1;
  endfunction

  function automatic logic flush_complete();
    return flush_state == FLUSH_DONE || (flush_state == FLUSH_FALLING && flush_certain);
  endfunction

  function automatic void report_entries();
    /*verilator unroll_disable*/
    for (int i = 0; i < DEPTH; i++) begin
      if (entry[i].state != ST_FREE)
        $display("entry %0d %s line %h requester %h txn %0d stamp %0d have %b pend %0d since %0d", i, entry[i].state.name(),
                 entry[i].address, entry[i].requester, entry[i].txn, entry[i].stamp, entry[i].have, entry[i].pend,
                 entry[i].since);
    end
    $display("reserved %b", reserved);
  endfunction

  function automatic logic quiet();
    /*verilator unroll_disable*/
    for (int i = 0; i < DEPTH; i++) if (entry[i].state != ST_FREE) return 1'b0;
    return write_expect[0].size() == 0 && write_expect[1].size() == 0 && read_expect[0].size() == 0
        && read_expect[1].size() == 0;
  endfunction

  function automatic int live_entries(int direction);
    int n;
    n = 0;
    /*verilator unroll_disable*/
    for (int i = direction * HALF; i < (direction + 1) * HALF; i++) if (entry[i].state != ST_FREE) n++;
    return n;
  endfunction

  // Helpers of the tracker rules
  function automatic logic eject_rule(logic [1:0] en, logic [4:0] id, int ring, logic [79:0] flit);
    return en[ring] && !rq_retry(flit) && rq_dest(flit) == id;
  endfunction

  function automatic int holder(logic [45:0] address);
    /*verilator unroll_disable*/
    for (int i = 0; i < DEPTH; i++) begin
      if ((entry[i].state == ST_DATA || entry[i].state == ST_READY || entry[i].state == ST_ISSUED)
          && entry[i].address == address) return i;
    end
    return -1;
  endfunction

  function automatic int free_entries(int direction);
    int n;
    n = 0;
    /*verilator unroll_disable*/
    for (int i = direction * HALF; i < (direction + 1) * HALF; i++) n += int'(entry[i].state == ST_FREE);
    return n;
  endfunction

  function automatic int lowest_free(int direction);
    /*verilator unroll_disable*/
    for (int i = direction * HALF; i < (direction + 1) * HALF; i++) if (entry[i].state == ST_FREE) return i;
    return -1;
  endfunction

  function automatic void apply_pending(int i);
    if (entry[i].pend == PEND_RESPOND) begin
      entry[i].state = ST_RESPOND;
      entry[i].since = tracker_cycle;
    end else if (entry[i].pend == PEND_READY) begin
      entry[i].state = ST_READY;
      entry[i].since = tracker_cycle;
      entry[i].waited = 0;
    end
    entry[i].pend = PEND_NONE;
  endfunction

  function automatic void make_respond(int i, logic [39:0] response);
    entry[i].state = ST_RESPOND;
    entry[i].response = response;
    entry[i].since = tracker_cycle + 1;
    entry[i].pend = PEND_NONE;
  endfunction

  // Outcome of one lookup against the table: 0 bounce, 1 accept
  typedef struct {
    logic accept;
    int   take;
    int   displace;
    logic reserve;
    logic blocked;
    int   pend_entry;
  } verdict_t;

  function automatic verdict_t judge(logic [79:0] flit, int direction, logic [9:0] stamp, logic escalated,
                                     logic early);
    verdict_t v;
    int h;
    entry_state_t state;
    v = '{accept: 1'b0, take: -1, displace: -1, reserve: 1'b0, blocked: 1'b0, pend_entry: -1};
    h = holder(rq_address(flit));
    if (h >= 0) begin
      state = entry[h].state;
      if (entry[h].pend != PEND_NONE) v.pend_entry = h;
      if (early && entry[h].pend == PEND_RESPOND) h = -1;
      else if (early && entry[h].pend == PEND_READY) state = ST_READY;
    end
    if (h >= 0) begin
      int order;
      if (state == ST_ISSUED) return v;
      order = a0_beats(stamp_age(stamp_counter, stamp), escalated, entry[h].age, entry[h].escalated);
      if (order == 0 || (order == 2 && expect_wrong != "entry_tie")) return v;
      v.displace = h;
    end
    v.take = lowest_free(direction);

    // A reserved half keeps its last free entry for the owner
    if (reserved[direction] && !(reserved_requester[direction] == rq_requester(flit)
                                 && reserved_txn[direction] == rq_txn(flit)) && free_entries(direction) < 2) begin
      v.blocked = v.take >= 0;
      v.take = -1;
      return v;
    end
    if (v.take < 0) begin
      v.reserve = escalated && !reserved[direction];
      return v;
    end
    v.accept = 1'b1;
    return v;
  endfunction

  function automatic void apply_accept(logic [79:0] flit, int direction, logic [9:0] stamp, logic escalated,
                                       verdict_t v);
    int i;
    if (v.displace >= 0) begin
      entry[v.displace].waited = 0;
      make_respond(v.displace, make_response(entry[v.displace].requester, entry[v.displace].txn, 1'b1,
                                             entry[v.displace].stamp, bump(entry[v.displace].bounces),
                                             stop_id));
      count[C_DISPLACED]++;
      displaced_seen++;
    end
    if (reserved[direction] && reserved_requester[direction] == rq_requester(flit)
        && reserved_txn[direction] == rq_txn(flit)) begin
      reserved[direction] = 1'b0;
      reservations_taken++;
    end
    i = v.take;
    serial++;
    entry[i].state = rq_write(flit) ? ST_DATA : ST_READY;
    entry[i].serial = serial;
    entry[i].address = rq_address(flit);
    entry[i].requester = rq_requester(flit);
    entry[i].txn = rq_txn(flit);
    entry[i].write = rq_write(flit);
    entry[i].bounces = rq_bounces(flit);
    entry[i].stamp = stamp;
    entry[i].age = stamp_age(stamp_counter, stamp);
    entry[i].escalated = escalated;
    entry[i].have = '0;
    entry[i].read_beat0 = 1'b0;
    entry[i].pend = PEND_NONE;
    entry[i].since = tracker_cycle + 1;
    entry[i].waited = 0;
    entry[i].measured = watching;
    count[C_ACCEPTED]++;
  endfunction

  function automatic void apply_bounce(logic [79:0] flit, int direction, verdict_t v);
    count[C_BOUNCED]++;
    bounces_seen++;
    if (v.blocked) reservation_bounces++;
    if (reserved[direction] && !v.blocked && v.take < 0 && rq_requester(flit) == reserved_requester[direction]
        && rq_txn(flit) == reserved_txn[direction]) reserved_holder_bounces++;
    if (v.reserve) begin
      reservations_made++;
      reserved[direction] = 1'b1;
      reserved_requester[direction] = rq_requester(flit);
      reserved_txn[direction] = rq_txn(flit);
    end
  endfunction

  function automatic verdict_t judge_alternative(logic [79:0] flit, int direction, logic [9:0] stamp,
                                                logic escalated);
    verdict_t v;
    logic saved_reserved;
    logic [5:0] saved_requester;
    logic [5:0] saved_txn;
    saved_reserved = reserved[direction];
    saved_requester = reserved_requester[direction];
    saved_txn = reserved_txn[direction];
    reserved[direction] = alt_reserved[direction];
    reserved_requester[direction] = alt_requester[direction];
    reserved_txn[direction] = alt_txn[direction];
    v = judge(flit, direction, stamp, escalated, 1'b0);
    reserved[direction] = saved_reserved;
    reserved_requester[direction] = saved_requester;
    reserved_txn[direction] = saved_txn;
    return v;
  endfunction

  // Side effects of a lookup on the other reading of the reservation, then whether the readings have met again
  function automatic void follow_alternative(logic [79:0] flit, int direction, logic accepted, verdict_t v);
    if (accepted && alt_reserved[direction] && alt_requester[direction] == rq_requester(flit)
        && alt_txn[direction] == rq_txn(flit)) alt_reserved[direction] = 1'b0;
    if (!accepted && v.reserve) begin
      alt_reserved[direction] = 1'b1;
      alt_requester[direction] = rq_requester(flit);
      alt_txn[direction] = rq_txn(flit);
    end
  endfunction

  function automatic void close_alternative(int direction);
    if (alt_reserved[direction] == reserved[direction]
        && (!reserved[direction] || (alt_requester[direction] == reserved_requester[direction]
                                     && alt_txn[direction] == reserved_txn[direction])))
      alternative[direction] = 1'b0;
  endfunction

  // Checks one lookup against the slot that left in the next cycle
  function automatic void settle_lookup(int ring, logic [79:0] flit, logic [9:0] stamp, logic escalated,
                                        logic out_valid, logic [79:0] out_flit, logic must_bounce,
                                        string why);
    logic observed_accept;
    verdict_t late;
    verdict_t early;
    verdict_t other;
    logic [79:0] retry;
    retry = retry_of(flit, stamp);
    if (out_valid && out_flit != retry) begin
      fail($sformatf("%s request lane: lookup of %h left as %h, expected retry %h or an empty slot",
                     ring == CW ? "CW" : "CCW", flit, out_flit, retry));
      return;
    end
    observed_accept = !out_valid;
    if (record_events) outcome_log.push_back('{at: tracker_cycle, ring: ring, accepted: observed_accept, flit: retry});
    if (must_bounce) begin
      if (observed_accept) fail($sformatf("%s lookup %h accepted, expected a bounce (%s)",
                                          ring == CW ? "CW" : "CCW", flit, why));
      count[C_BOUNCED]++;
      bounces_seen++;
      return;
    end
    if (!flush_complete()) begin
      if (flush_state != FLUSH_FALLING || !observed_accept) begin
        if (observed_accept) fail($sformatf("%s lookup %h accepted before the slice flush completed",
                                            ring == CW ? "CW" : "CCW", flit));
        count[C_BOUNCED]++;
        bounces_seen++;
        return;
      end
      flush_certain = 1'b1;
    end
    late = judge(flit, ring, stamp, escalated, 1'b0);
    if (alternative[ring]) begin
      other = judge_alternative(flit, ring, stamp, escalated);
      if (other.accept != late.accept) begin
        if (other.accept == observed_accept) begin
          reserved[ring] = alt_reserved[ring];
          reserved_requester[ring] = alt_requester[ring];
          reserved_txn[ring] = alt_txn[ring];
          late = other;
        end
        alternative[ring] = 1'b0;
      end
    end
    if (trace) $display("trace %0d lookup %s %h stamp %0d: %s take %0d displace %0d holder %0d", tracker_cycle,
                        ring == CW ? "CW" : "CCW", flit, stamp, observed_accept ? "accept" : "bounce", late.take,
                        late.displace, holder(rq_address(flit)));
    if (late.accept == observed_accept) begin
      if (!observed_accept && late.pend_entry >= 0 && !alternative[ring]) begin
        early = judge(flit, ring, stamp, escalated, 1'b1);
        if (!early.accept && early.reserve != late.reserve) begin
          if (trace) $display("trace %0d reservation of the %s half depends on when a completion landed",
                              tracker_cycle, half_name(ring));
          alternative[ring] = 1'b1;
          alt_reserved[ring] = reserved[ring];
          alt_requester[ring] = reserved_requester[ring];
          alt_txn[ring] = reserved_txn[ring];
          other = early;
        end
      end
      if (alternative[ring]) follow_alternative(flit, ring, observed_accept, other);
      if (observed_accept) apply_accept(flit, ring, stamp, escalated, late);
      else apply_bounce(flit, ring, late);
      if (alternative[ring]) close_alternative(ring);
      return;
    end
    early = judge(flit, ring, stamp, escalated, 1'b1);
    if (late.pend_entry >= 0 && early.accept == observed_accept) begin
      apply_pending(late.pend_entry);
      early = judge(flit, ring, stamp, escalated, 1'b0);
      if (observed_accept) apply_accept(flit, ring, stamp, escalated, early);
      else apply_bounce(flit, ring, early);
      return;
    end
    if (observed_accept) begin
      fail($sformatf("%s lookup %h (stamp %0d) accepted, expected a bounce", ring == CW ? "CW" : "CCW",
                     flit, stamp));
      if (late.take >= 0) apply_accept(flit, ring, stamp, escalated, late);
    end else begin
      fail($sformatf("%s lookup %h (stamp %0d) bounced, expected it to take entry %0d%s",
                     ring == CW ? "CW" : "CCW", flit, stamp, late.take,
                     late.displace >= 0 ? $sformatf(" and displace entry %0d", late.displace) : ""));
      count[C_BOUNCED]++;
    end
  endfunction

  // One tracker cycle, judged when the cycle after it has been sampled
  task automatic process(longint t);
    sample_t now;
    sample_t next;
    sample_t before1;
    sample_t before2;
    logic [1:0] eject;
    logic [1:0][9:0] stamp;
    logic [1:0] escalated;
    logic [1:0] slot_free;
    logic [1:0] ejected_data;
    int selected;
    int advance;

    tracker_cycle = t;
    now = history[slot(t)];
    next = history[slot(t + 1)];
    before1 = history[slot(t - 1)];
    before2 = history[slot(t - 2)];

    // Completion effects that must have landed
    /*verilator unroll_disable*/
    for (int i = 0; i < DEPTH; i++) begin
      if (entry[i].pend != PEND_NONE && entry[i].pend != PEND_FREE && t >= entry[i].pend_cycle + EFFECT_LIMIT)
        apply_pending(i);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < DEPTH; i++) begin
      shadow_previous[i] = shadow_current[i];
      shadow_current[i] = '{waiting: entry[i].state == ST_DATA, serial: entry[i].serial,
                            requester: entry[i].requester, txn: entry[i].txn, have: entry[i].have};
    end
    if (flush_state == FLUSH_FALLING && t >= flush_mark + EFFECT_LIMIT) flush_state = FLUSH_DONE;

    // Data lanes: match against the shadow of cycle 1
    /*verilator unroll_disable*/
    for (int ring = 0; ring < 2; ring++) begin
      ejected_data[ring] = 1'b0;
      if (before2.dat_in_v[ring]) ejected_data[ring] = match_data(ring, before2.dat_in_f[ring]);
      if (before2.dat_in_v[ring] && !ejected_data[ring]) begin
        if (!next.dat_out_v[ring] || next.dat_out_f[ring] != before2.dat_in_f[ring])
          fail($sformatf("%s data lane: flit %h not passed through in 3 cycles", ring == CW ? "CW" : "CCW",
                         before2.dat_in_f[ring][291:256]));
      end
      slot_free[ring] = !before2.dat_in_v[ring] || (ejected_data[ring] && expect_wrong != "emptied_slot");
    end

    // Slice request port
    selected = -1;
    if (now.sreq_v && now.sreq_r) note_line_served(now.sreq_d[45:0], t);
    if (now.sreq_v && !now.sreq_r) begin
      if (!next.sreq_v || next.sreq_d != now.sreq_d) fail("sl_req valid or payload changed before it was taken");
    end else if (next.sreq_v) begin
      selected = int'(next.sreq_d[51:47]);
      check_selection(selected, next.sreq_d, t);
    end else if (flush_complete()) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < DEPTH; i++) begin
        if (entry[i].state == ST_READY && entry[i].pend == PEND_NONE && !entry[i].write && entry[i].since <= t)
          fail($sformatf("arbiter left the free slice port idle with read entry %0d Ready", i));
      end
      if (watching) note_idle_port(t);
    end
    if (watching) begin
      watch_cycles++;
      watch_taken += now.sreq_v && now.sreq_r;
    end
    if (!(now.sreq_v && !now.sreq_r)) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < DEPTH; i++) begin
        if (entry[i].state == ST_READY && i != selected) begin
          entry[i].waited++;
          if (entry[i].waited == ARBITER_PATIENCE)
            fail($sformatf("entry %0d Ready for %0d free slice cycles without selection", i, ARBITER_PATIENCE));
        end
      end
    end

    // Ring responses: pass-through and injection
    /*verilator unroll_disable*/
    for (int ring = 0; ring < 2; ring++) check_response_lane(ring, t, before1, next);

    // Request lanes: eject decode in cycle 1, lookup in cycle 2
    advance = 0;
    /*verilator unroll_disable*/
    for (int ring = 0; ring < 2; ring++) begin
      eject[ring] = 1'b0;
      escalated[ring] = 1'b0;
      stamp[ring] = '0;
      if (before2.req_in_v[ring]) begin
        eject[ring] = eject_rule(enable, stop_id, ring, before2.req_in_f[ring]);
        if (config_pending && eject_rule(pending_enable, pending_stop_id, ring, before2.req_in_f[ring]) != eject[ring])
        begin
          eject[ring] = !(next.req_out_v[ring] && next.req_out_f[ring] == before2.req_in_f[ring]);
          if (eject[ring]) begin
            enable = pending_enable;
            stop_id = pending_stop_id;
          end
        end
      end
    end
    /*verilator unroll_disable*/
    for (int ring = 0; ring < 2; ring++) begin
      if (eject[ring]) begin
        escalated[ring] = int'(rq_bounces(before2.req_in_f[ring])) >= ESCALATION_BOUNCES;
        if (rq_stamped(before2.req_in_f[ring])) stamp[ring] = rq_stamp(before2.req_in_f[ring]);
        else begin
          stamp[ring] = stamp_counter;
          stamp_counter++;
          advance++;
        end
        count[C_ESCALATED] += escalated[ring];
        lookups++;
        note_lookup_line(before2.req_in_f[ring]);
      end else if (before2.req_in_v[ring]) begin
        if (!next.req_out_v[ring] || next.req_out_f[ring] != before2.req_in_f[ring])
          fail($sformatf("%s request lane: flit %h not passed through in 3 cycles (got %0d/%h)",
                         ring == CW ? "CW" : "CCW", before2.req_in_f[ring], next.req_out_v[ring],
                         next.req_out_f[ring]));
      end else if (next.req_out_v[ring]) begin
        fail($sformatf("%s request lane: flit %h from an empty slot", ring == CW ? "CW" : "CCW",
                       next.req_out_f[ring]));
      end
    end

    // Entries age with every stamp given
    /*verilator unroll_disable*/
    for (int i = 0; i < DEPTH; i++) if (entry[i].state != ST_FREE) entry[i].age = aged(entry[i].age, advance);

    if (eject == 2'b11 && rq_address(before2.req_in_f[CW]) == rq_address(before2.req_in_f[CCW])) begin
      int loser;
      loser = a0_beats(stamp_age(stamp_counter, stamp[CW]), escalated[CW], stamp_age(stamp_counter, stamp[CCW]),
                       escalated[CCW]) == 0 ? CW : CCW;
      settle_lookup(loser, before2.req_in_f[loser], stamp[loser], escalated[loser], next.req_out_v[loser],
                    next.req_out_f[loser], 1'b1, "same line in the other lookup");
      settle_lookup(1 - loser, before2.req_in_f[1 - loser], stamp[1 - loser], escalated[1 - loser],
                    next.req_out_v[1 - loser], next.req_out_f[1 - loser], 1'b0, "");
    end else begin
      /*verilator unroll_disable*/
      for (int ring = 0; ring < 2; ring++) begin
        if (eject[ring]) settle_lookup(ring, before2.req_in_f[ring], stamp[ring], escalated[ring],
                                       next.req_out_v[ring], next.req_out_f[ring], 1'b0, "");
      end
    end

    // A write whose second beat was stored in this cycle moves to Ready in the next, so the arbiter may take it in
    // the one after. Lookups treat Data and Ready alike, so the state changes here already.
    /*verilator unroll_disable*/
    for (int i = 0; i < DEPTH; i++) begin
      if (entry[i].state == ST_DATA && entry[i].have == 2'b11) begin
        entry[i].state = ST_READY;
        entry[i].since = expect_wrong == "write_ready" ? t + 3 : t + 2;
        entry[i].waited = 0;
      end
    end

    // Read data flits into free data slots
    /*verilator unroll_disable*/
    for (int ring = 0; ring < 2; ring++) begin
      int direction;
      direction = 1 - ring;
      if (slot_free[ring] && next.dat_out_v[ring]) begin
        if (read_expect[direction].size() == 0)
          fail($sformatf("%s data lane: unexpected flit %h", ring == CW ? "CW" : "CCW", next.dat_out_f[ring][291:256]));
        else if (next.dat_out_f[ring] != read_expect[direction][0].flit)
          fail($sformatf("%s data lane: read flit %h, expected %h", ring == CW ? "CW" : "CCW",
                         next.dat_out_f[ring][291:256], read_expect[direction][0].flit[291:256]));
        if (read_expect[direction].size() != 0) void'(read_expect[direction].pop_front());
      end else if (slot_free[ring] && read_expect[direction].size() != 0
                   && read_expect[direction][0].since + INJECT_PATIENCE <= t) begin
        fail($sformatf("%s data lane: free slot left empty while a read flit waits", ring == CW ? "CW" : "CCW"));
        read_expect[direction][0].since = t + 1000000;
      end
    end

    // Completions
    if (now.cpl_v && now.cpl_r) take_completion(now.cpl_tag, now.cpl_status, t);

    // Read beats from the slice
    /*verilator unroll_disable*/
    for (int direction = 0; direction < 2; direction++) begin
      if (now.rd_v[direction] && now.rd_r[direction])
        take_read_beat(direction, now.rd_d[direction], now.rd_t[direction], now.rd_l[direction], t);
      if (now.rd_v[direction] && !now.rd_r[direction] && read_expect[direction].size() < 2 && flush_complete())
        fail($sformatf("sl_%s_rd_ready low with %0d flits queued", direction == CW ? "cw" : "ccw",
                       read_expect[direction].size()));
      if (now.rd_v[direction] && now.rd_r[direction] && read_expect[direction].size() > 6)
        fail($sformatf("sl_%s_rd_ready high with %0d flits queued", direction == CW ? "cw" : "ccw",
                       read_expect[direction].size()));
    end

    // Write beats to the slice
    /*verilator unroll_disable*/
    for (int direction = 0; direction < 2; direction++) check_write_beat(direction, now, next);

    // Entries freed in this cycle
    /*verilator unroll_disable*/
    for (int i = 0; i < DEPTH; i++) begin
      if (entry[i].state == ST_RESPOND && entry[i].since < 0 && entry[i].free_at <= t) entry[i].state = ST_FREE;
      if (entry[i].pend == PEND_FREE && entry[i].free_at <= t) begin
        entry[i].state = ST_FREE;
        entry[i].pend = PEND_NONE;
      end
    end
  endtask

  function automatic void check_selection(int i, logic [95:0] request, longint t);
    logic [95:0] expected;
    if (!flush_complete()) begin
      if (flush_state == FLUSH_FALLING) flush_certain = 1'b1;
      else fail("slice request before the slice flush completed");
    end
    // A design built at another depth than the bench names entries past the end or in the other half
    if (i >= DEPTH || request[80] != 1'(i / HALF)) begin
      fail($sformatf("slice request %h names entry %0d from the %s half, which does not fit the bench's TRACKER_DEPTH %0d",
                     request, i, half_name(int'(request[80])), DEPTH));
      return;
    end
    if (!epoch_known) learn_epoch(request[52]);
    if (trace) $display("trace %0d select entry %0d %h", tracker_cycle, i, request);
    if (entry[i].state == ST_ISSUED && entry[i].pend == PEND_READY) apply_pending(i);
    if (entry[i].state == ST_DATA && entry[i].have == 2'b11) begin
      fail($sformatf("write entry %0d selected in the cycle its second beat was stored, before it is Ready", i));
      entry[i].state = ST_READY;
    end
    if (entry[i].state != ST_READY) begin
      fail($sformatf("slice request for entry %0d, which is not Ready (%s)", i, entry[i].state.name()));
      return;
    end
    if (entry[i].since > t) fail($sformatf("write entry %0d selected before it is Ready in cycle %0d", i, entry[i].since));
    expected = {15'd0, 1'(i / HALF), entry[i].escalated, entry[i].bounces, entry[i].stamp, entry[i].txn,
                entry[i].requester, epoch, 5'(i), entry[i].write, entry[i].address};
    if (request != expected) fail($sformatf("slice request %h, expected %h", request, expected));
    check_arbiter_order(i, t);
    if (record_events) slice_request_log.push_back(request);
    entry[i].state = ST_ISSUED;
    entry[i].read_beat0 = 1'b0;
    entry[i].waited = 0;
    if (entry[i].write) queue_write_beats(i);
  endfunction

  // An entry that the arbiter must consider in cycle t. The room in a direction's write-beat queue cannot be seen at
  // the ports, so a write counts only when a write of its half is selected in that cycle.
  function automatic logic certain_candidate(int j, longint t, logic room);
    return entry[j].state == ST_READY && entry[j].pend == PEND_NONE && entry[j].since <= t && (!entry[j].write || room);
  endfunction

  function automatic string half_name(int half);
    if (half == CW) return "CW";
    return "CCW";
  endfunction

  function automatic string kind_name(int i);
    if (entry[i].write) return "write";
    return "read";
  endfunction

  function automatic void check_arbiter_order(int selected, longint t);
    int   half;
    int   other;
    logic escalated;
    logic room[2];
    int   skipped;
    int   j;
    half = selected / HALF;
    other = 1 - half;
    escalated = entry[selected].escalated;
    room[half] = entry[selected].write;
    room[other] = 1'b0;

    // Escalated entries first
    skipped = -1;
    /*verilator unroll_disable*/
    for (j = 0; j < DEPTH && skipped < 0; j++)
      if (certain_candidate(j, t, room[j / HALF]) && entry[j].escalated != escalated) skipped = j;
    if (skipped >= 0) begin
      order_checks[0]++;
      if (expect_wrong == "arbiter_escalated" ? escalated : !escalated)
        fail($sformatf("arbiter selected entry %0d (escalated %0d) ahead of entry %0d (escalated %0d)", selected,
                       escalated, skipped, entry[skipped].escalated));
    end

    // The halves alternate when both have a candidate. Only selections of one class are compared, because the
    // order across a change of class is not specified.
    if (last_class == int'(escalated)) begin
      skipped = -1;
      /*verilator unroll_disable*/
      for (j = other * HALF; j < (other + 1) * HALF && skipped < 0; j++)
        if (certain_candidate(j, t, 1'b0) && entry[j].escalated == escalated) skipped = j;
      if (skipped >= 0) order_checks[1]++;
      if (skipped >= 0 && (expect_wrong == "arbiter_halves" ? half != last_half : half == last_half))
        fail($sformatf("arbiter selected entry %0d in the %s half after a selection in the %s half, with entry %0d Ready",
                       selected, half_name(half), half_name(last_half), skipped));
    end

    // Round robin within the half from the entry after the last one selected there
    if (last_entry_class[half] == int'(escalated)) begin
      /*verilator unroll_disable*/
      for (j = half * HALF; j < (half + 1) * HALF; j++) begin
        if (j != selected && certain_candidate(j, t, room[half]) && entry[j].escalated == escalated) begin
          order_checks[2]++;
          break;
        end
      end
      skipped = -1;
      /*verilator unroll_disable*/
      for (int k = 1; k <= HALF && skipped < 0; k++) begin
        int step;
        step = expect_wrong == "arbiter_round_robin" ? HALF - k : k;
        j = half * HALF + (last_entry[half] - half * HALF + step) % HALF;
        if (j == selected) break;
        if (certain_candidate(j, t, room[half]) && entry[j].escalated == escalated) skipped = j;
      end
      if (skipped >= 0)
        fail($sformatf("arbiter selected entry %0d (%s) after entry %0d, passing over entry %0d (%s Ready since %0d)",
                       selected, kind_name(selected), last_entry[half], skipped, kind_name(skipped),
                       entry[skipped].since));
    end

    if (watching && last_half == half) watch_same_half++;
    last_half = half;
    last_class = int'(escalated);
    last_entry[half] = selected;
    last_entry_class[half] = int'(escalated);
  endfunction

  // Slice request port use, to find where a line rate is lost
  function automatic void watch_slice_port(logic on);
    if (on) begin
      watch_cycles = 0;
      watch_taken = 0;
      watch_same_half = 0;
      watch_idle = 0;
      watch_idle_ready = '{0, 0, 0, 0};
      watch_split_writes = '{0, 0};
      beat0_at = '{-1, -1};
      watch_examples.delete();
      measured_lines = '{0, 0};
    end
    watching = on;
  endfunction

  // Lines of requests accepted while the port is watched, counted when they move to or from the slice
  function automatic void count_measured_line(int i);
    if (entry[i].measured) measured_lines[i / HALF]++;
    entry[i].measured = 1'b0;
  endfunction

  // A cycle in which the arbiter could select and did not, by the halves that held a Ready entry
  function automatic void note_idle_port(longint t);
    logic [1:0] ready;
    ready = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < DEPTH; i++)
      if (entry[i].state == ST_READY && entry[i].pend == PEND_NONE && entry[i].since <= t) ready[i / HALF] = 1'b1;
    watch_idle++;
    watch_idle_ready[ready]++;
    if (ready != 0 && watch_examples.size() < EXAMPLES)
      watch_examples.push_back($sformatf("cycle %0d: sl_req free and nothing selected, Ready entry in %s", t,
                                         ready == 2'b11 ? "both halves" : half_name(ready[CW] ? CW : CCW)));
  endfunction

  function automatic void report_slice_port();
    $display("slice port: %0d cycles, %0d requests taken, %0d same half twice, %0d idle (%0d with no Ready entry,",
             watch_cycles, watch_taken, watch_same_half, watch_idle, watch_idle_ready[0]);
    $display("  %0d with a Ready entry in CW only, %0d in CCW only, %0d in both)", watch_idle_ready[1],
             watch_idle_ready[2], watch_idle_ready[3]);
    $display("write beats: %0d and %0d writes with their beats not back to back (CW, CCW)", watch_split_writes[CW],
             watch_split_writes[CCW]);
    foreach (watch_examples[i]) $display("  %s", watch_examples[i]);
  endfunction

  function automatic void queue_write_beats(int i);
    /*verilator unroll_disable*/
    for (int b = 0; b < 2; b++) begin
      write_beat_t beat;
      logic [127:0] low;
      logic [127:0] high;
      logic ce_low;
      logic ue_low;
      logic ce_high;
      logic ue_high;
      secded_decode(entry[i].beat[b][127:0], entry[i].beat[b][264:256], low, ce_low, ue_low,
                    expect_wrong != "syndrome_limit");
      secded_decode(entry[i].beat[b][255:128], entry[i].beat[b][273:265], high, ce_high, ue_high,
                    expect_wrong != "syndrome_limit");
      beat.data = {high, low};
      beat.halves_known = {!ue_high, !ue_low};
      beat.tag = {epoch, 5'(i)};
      beat.last = 1'(b);
      beat.poison = ue_low | ue_high;
      beat.corrected = int'(ce_low) + int'(ce_high);
      beat.uncorrectable = int'(ue_low) + int'(ue_high);
      write_expect[i / HALF].push_back(beat);
    end
  endfunction

  function automatic void check_write_beat(int direction, sample_t now, sample_t next);
    write_beat_t beat;
    string name;
    name = direction == CW ? "sl_cw_wd" : "sl_ccw_wd";
    if (now.wd_v[direction] && !now.wd_r[direction]) begin
      if (!next.wd_v[direction] || next.wd_d[direction] != now.wd_d[direction] || next.wd_t[direction] != now.wd_t[direction]
          || next.wd_l[direction] != now.wd_l[direction] || next.wd_p[direction] != now.wd_p[direction])
        fail($sformatf("%s valid or payload changed before it was taken", name));
    end
    if (!(now.wd_v[direction] && now.wd_r[direction])) return;
    if (watching && !now.wd_l[direction]) beat0_at[direction] = tracker_cycle;
    if (watching && now.wd_l[direction] && beat0_at[direction] >= 0 && beat0_at[direction] != tracker_cycle - 1) begin
      watch_split_writes[direction]++;
      if (watch_examples.size() < 2 * EXAMPLES)
        watch_examples.push_back($sformatf("cycle %0d: %s beat 1 of tag %h, beat 0 taken in cycle %0d", tracker_cycle,
                                           name, now.wd_t[direction], beat0_at[direction]));
    end
    if (write_expect[direction].size() == 0) begin
      fail($sformatf("%s beat with tag %h and no write issued", name, now.wd_t[direction]));
      return;
    end
    beat = write_expect[direction].pop_front();
    if (now.wd_t[direction] != beat.tag || now.wd_l[direction] != beat.last || now.wd_p[direction] != beat.poison)
      fail($sformatf("%s beat tag %h last %0d poison %0d, expected %h %0d %0d", name, now.wd_t[direction],
                     now.wd_l[direction], now.wd_p[direction], beat.tag, beat.last, beat.poison));
    if (beat.halves_known[0] && now.wd_d[direction][127:0] != beat.data[127:0])
      fail($sformatf("%s beat low half %h, expected %h", name, now.wd_d[direction][127:0], beat.data[127:0]));
    if (beat.halves_known[1] && now.wd_d[direction][255:128] != beat.data[255:128])
      fail($sformatf("%s beat high half %h, expected %h", name, now.wd_d[direction][255:128], beat.data[255:128]));
    count[C_CORRECTED] += beat.corrected;
    count[C_UNCORRECTABLE] += beat.uncorrectable;
    if (beat.last) count_measured_line(int'(beat.tag[4:0]));
  endfunction

  function automatic void drop_stale(string what);
    count[C_STALE]++;
    if (trace) $display("trace %0d stale %s", tracker_cycle, what);
  endfunction

  function automatic void take_completion(logic [5:0] tag, logic status, longint t);
    int i;
    i = int'(tag[4:0]);
    if (trace) $display("trace %0d completion tag %h status %0d", t, tag, status);
    if (!flush_complete() || !epoch_known || tag[5] != epoch) begin drop_stale("completion"); return; end
    if (entry[i].state != ST_ISSUED || entry[i].pend != PEND_NONE || (!status && !entry[i].write))
      begin drop_stale("completion"); return; end
    entry[i].pend = status ? PEND_READY : PEND_RESPOND;
    entry[i].pend_cycle = t;
    if (status) count[C_REPLAYED]++;
    else begin
      entry[i].response = make_response(entry[i].requester, entry[i].txn, 1'b0, '0, '0, stop_id);
      entry[i].since = t + 1;
    end
  endfunction

  function automatic void take_read_beat(int direction, logic [255:0] data, logic [5:0] tag, logic last, longint t);
    int i;
    i = int'(tag[4:0]);
    if (!flush_complete() || !epoch_known || tag[5] != epoch || i / HALF != direction) begin drop_stale("read beat"); return; end
    if (entry[i].state != ST_ISSUED || entry[i].pend != PEND_NONE || entry[i].write || (last && !entry[i].read_beat0))
      begin drop_stale("read beat"); return; end
    read_expect[direction].push_back('{flit: encode_data(entry[i].requester[5:1], entry[i].requester, entry[i].txn,
                                                         last, data), since: t + 1});
    // The entry stays Issued for the lookups of the next cycle and is free for those of the cycle after
    if (last) begin
      count_measured_line(i);
      entry[i].pend = PEND_FREE;
      entry[i].pend_cycle = t;
      entry[i].free_at = expect_wrong == "read_release" ? t : t + 1;
    end else begin
      entry[i].read_beat0 = 1'b1;
    end
  endfunction

  // Response lane of one ring: pass-through, or a waiting response in a free slot
  task automatic check_response_lane(int ring, longint t, sample_t before1, sample_t next);
    int direction;
    int found;
    direction = 1 - ring;
    if (before1.rsp_in_v[ring]) begin
      if (!next.rsp_out_v[ring] || next.rsp_out_f[ring] != before1.rsp_in_f[ring])
        fail($sformatf("%s response lane: flit %h not passed through in 2 cycles", ring == CW ? "CW" : "CCW",
                       before1.rsp_in_f[ring]));
      return;
    end
    if (!next.rsp_out_v[ring]) begin
      /*verilator unroll_disable*/
      for (int i = direction * HALF; i < (direction + 1) * HALF; i++) begin
        if (entry[i].state == ST_RESPOND && entry[i].since >= 0 && entry[i].since + INJECT_PATIENCE <= t) begin
          fail($sformatf("%s response lane: free slot left empty while entry %0d waits to respond",
                         ring == CW ? "CW" : "CCW", i));
          entry[i].since = t + 1000000;
        end
      end
      return;
    end
    displacements_observed += next.rsp_out_f[ring][22];
    found = -1;
    /*verilator unroll_disable*/
    for (int i = direction * HALF; i < (direction + 1) * HALF && found < 0; i++) begin
      if (entry[i].response == next.rsp_out_f[ring] && entry[i].since >= 0 && entry[i].since <= t
          && (entry[i].state == ST_RESPOND || (entry[i].state == ST_ISSUED && entry[i].pend == PEND_RESPOND)))
        found = i;
    end
    if (next.rsp_out_f[ring][22]) note_displacement(next.rsp_out_f[ring], found >= 0 ? entry[found].since - 1 : t);
    if (found < 0) begin
      fail($sformatf("%s response lane: unexpected response %h", ring == CW ? "CW" : "CCW", next.rsp_out_f[ring]));
      return;
    end
    if (trace) $display("trace %0d response %h from entry %0d", t, next.rsp_out_f[ring], found);
    if (record_events) response_log[ring].push_back(next.rsp_out_f[ring]);
    entry[found].pend = PEND_NONE;
    entry[found].state = ST_RESPOND;
    entry[found].since = -1;
    entry[found].free_at = t;
  endtask

  // Data flit ejection: returns 1 when the flit must leave the lane
  function automatic logic match_data(int ring, logic [291:0] flit);
    logic [5:0] requester;
    logic [5:0] txn;
    logic beat;
    if (flit[291:287] != stop_id) return 1'b0;
    requester = flit[286:281];
    txn = flit[280:275];
    beat = flit[274];
    /*verilator unroll_disable*/
    for (int i = ring * HALF; i < (ring + 1) * HALF; i++) begin
      if (shadow_previous[i].waiting && shadow_previous[i].requester == requester && shadow_previous[i].txn == txn
          && !shadow_previous[i].have[beat]) begin
        if (trace) $display("trace %0d data %h beat %0d into entry %0d", tracker_cycle, flit[291:275], beat, i);
        if (entry[i].serial == shadow_previous[i].serial && entry[i].state == ST_DATA) begin
          entry[i].have[beat] = 1'b1;
          entry[i].beat[beat] = flit;
        end
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Flush handshake seen from the slice side
  function automatic void track_flush(sample_t now, longint t);
    case (flush_state)
      FLUSH_WAIT: begin
        if (now.flush_req) begin
          if (now.flush_ack) fail("sl_flush_req raised while sl_flush_ack was high");
          flush_state = FLUSH_REQUEST;
        end
      end
      FLUSH_REQUEST: begin
        if (!now.flush_req) fail("sl_flush_req dropped before sl_flush_ack");
        else if (now.flush_ack) begin
          flush_state = FLUSH_ACKED;
          flush_mark = t;
        end
      end
      FLUSH_ACKED: begin
        if (!now.flush_req && !now.flush_ack) begin
          flush_state = FLUSH_FALLING;
          flush_mark = t;
          flush_certain = 1'b0;
        end else if (now.flush_req && t > flush_mark + 4) begin
          fail("sl_flush_req still high four cycles after sl_flush_ack");
          flush_mark = t + 1000000;
        end
      end
      default: begin
        if (now.flush_req) fail("sl_flush_req raised after the flush completed");
      end
    endcase
  endfunction

  // Hold rule of payload outputs
  function automatic void check_hold(sample_t now);
    if (now.sreq_v && now.sreq_r) begin
      hold_valid_sreq = 1'b1;
      hold_sreq = now.sreq_d;
    end else if (!now.sreq_v && hold_valid_sreq && now.sreq_d != hold_sreq) begin
      fail("sl_req_data changed while sl_req_valid was low");
      hold_sreq = now.sreq_d;
    end
    /*verilator unroll_disable*/
    for (int d = 0; d < 2; d++) begin
      if (now.wd_v[d] && now.wd_r[d]) begin
        hold_valid_wd[d] = 1'b1;
        hold_wd[d] = {now.wd_d[d], now.wd_t[d], now.wd_l[d], now.wd_p[d]};
      end else if (!now.wd_v[d] && hold_valid_wd[d] && {now.wd_d[d], now.wd_t[d], now.wd_l[d], now.wd_p[d]} != hold_wd[d]) begin
        fail($sformatf("sl_%s_wd payload changed while valid was low", d == CW ? "cw" : "ccw"));
        hold_wd[d] = {now.wd_d[d], now.wd_t[d], now.wd_l[d], now.wd_p[d]};
      end
      if (now.req_out_v[d]) begin
        hold_valid_req[d] = 1'b1;
        hold_req[d] = now.req_out_f[d];
      end else if (hold_valid_req[d] && now.req_out_f[d] != hold_req[d]) begin
        fail($sformatf("%s request lane payload changed while valid was low", d == CW ? "CW" : "CCW"));
        hold_req[d] = now.req_out_f[d];
      end
      if (now.rsp_out_v[d]) begin
        hold_valid_rsp[d] = 1'b1;
        hold_rsp[d] = now.rsp_out_f[d];
      end else if (hold_valid_rsp[d] && now.rsp_out_f[d] != hold_rsp[d]) begin
        fail($sformatf("%s response lane payload changed while valid was low", d == CW ? "CW" : "CCW"));
        hold_rsp[d] = now.rsp_out_f[d];
      end
      if (now.dat_out_v[d]) begin
        hold_valid_dat[d] = 1'b1;
        hold_dat[d] = now.dat_out_f[d];
      end else if (hold_valid_dat[d] && now.dat_out_f[d] != hold_dat[d]) begin
        fail($sformatf("%s data lane payload changed while valid was low", d == CW ? "CW" : "CCW"));
        hold_dat[d] = now.dat_out_f[d];
      end
    end
  endfunction

  // Ports while the clk domain is in reset
  function automatic void check_in_reset(sample_t now);
    if (now.sreq_v || now.wd_v != 0 || now.flush_req)
      fail("a slice-side valid is high while the block is in reset");
    if (now.cpl_r || now.rd_r != 0) fail("a slice-side ready is high while the block is in reset");
  endfunction

  // Lanes in the cycles around the start of a reset, where any of the three outcomes is legal
  function automatic void relaxed_lanes(longint t, sample_t before1, sample_t before2, sample_t next);
    /*verilator unroll_disable*/
    for (int ring = 0; ring < 2; ring++) begin
      if (before2.req_in_v[ring]) begin
        if (next.req_out_v[ring] && next.req_out_f[ring] != before2.req_in_f[ring]
            && !(rq_retry(next.req_out_f[ring]) && rq_requester(next.req_out_f[ring]) == rq_requester(before2.req_in_f[ring])
                 && rq_txn(next.req_out_f[ring]) == rq_txn(before2.req_in_f[ring])))
          fail($sformatf("%s request lane: flit %h changed at reset", ring == CW ? "CW" : "CCW", before2.req_in_f[ring]));
        if (!next.req_out_v[ring]) begin
          lost.push_back('{requester: rq_requester(before2.req_in_f[ring]), txn: rq_txn(before2.req_in_f[ring])});
        end
      end else if (next.req_out_v[ring]) begin
        fail($sformatf("%s request lane: flit from an empty slot at reset", ring == CW ? "CW" : "CCW"));
      end
      if (before1.rsp_in_v[ring] && (!next.rsp_out_v[ring] || next.rsp_out_f[ring] != before1.rsp_in_f[ring]))
        fail($sformatf("%s response lane: flit %h not passed through at reset", ring == CW ? "CW" : "CCW",
                       before1.rsp_in_f[ring]));
      if (next.dat_out_v[ring] && !(before2.dat_in_v[ring] && next.dat_out_f[ring] == before2.dat_in_f[ring])) begin
        if (read_expect[1 - ring].size() != 0 && next.dat_out_f[ring] == read_expect[1 - ring][0].flit)
          void'(read_expect[1 - ring].pop_front());
        else fail($sformatf("%s data lane: flit %h at reset is neither passed nor a waiting read flit",
                            ring == CW ? "CW" : "CCW", next.dat_out_f[ring][291:256]));
      end
    end
  endfunction

  function automatic void start_reset();
    config_pending = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < DEPTH; i++) begin
      if (entry[i].state != ST_FREE) lost.push_back('{requester: entry[i].requester, txn: entry[i].txn});
    end
    /*verilator unroll_disable*/
    for (int d = 0; d < 2; d++) begin
      foreach (read_expect[d][k]) lost.push_back('{requester: read_expect[d][k].flit[286:281], txn: read_expect[d][k].flit[280:275]});
    end
    clear_model();
  endfunction

  // Sampling
  always @(posedge clk) begin
    sample_t now;
    now.req_in_v = req_in_valid;
    now.req_in_f = req_in_flit;
    now.rsp_in_v = rsp_in_valid;
    now.rsp_in_f = rsp_in_flit;
    now.dat_in_v = dat_in_valid;
    now.dat_in_f = dat_in_flit;
    now.req_out_v = req_out_valid;
    now.req_out_f = req_out_flit;
    now.rsp_out_v = rsp_out_valid;
    now.rsp_out_f = rsp_out_flit;
    now.dat_out_v = dat_out_valid;
    now.dat_out_f = dat_out_flit;
    now.sreq_v = sl_req_valid;
    now.sreq_r = sl_req_ready;
    now.sreq_d = sl_req_data;
    now.cpl_v = sl_cpl_valid;
    now.cpl_r = sl_cpl_ready;
    now.cpl_tag = sl_cpl_tag;
    now.cpl_status = sl_cpl_status;
    now.wd_v = wd_valid;
    now.wd_r = wd_ready;
    now.wd_d = wd_data;
    now.wd_t = wd_tag;
    now.wd_l = wd_last;
    now.wd_p = wd_poison;
    now.rd_v = rd_valid;
    now.rd_r = rd_ready;
    now.rd_d = rd_data;
    now.rd_t = rd_tag;
    now.rd_l = rd_last;
    now.flush_req = sl_flush_req;
    now.flush_ack = sl_flush_ack;
    now.in_reset = reset_stage2;
    now.clear = reset_stage2 && rr_reset_stage2;
    history[slot(cycle)] = now;
    if (!now.clear && cycle > 0 && history[slot(cycle - 1)].clear) clear_end = cycle;

    // Lines moved to or from the slice, for the figures
    if (!now.in_reset) begin
      /*verilator unroll_disable*/
      for (int d = 0; d < 2; d++) lines[d] += (now.wd_v[d] && now.wd_r[d] && now.wd_l[d]) + (now.rd_v[d] && now.rd_r[d] && now.rd_l[d]);
    end

    // Judge nothing before the first reset has acted
    if (now.in_reset) reset_cycles++;
    if (reset_cycles == 1 && now.in_reset) checking_from = cycle + 4;
    if (reset_cycles >= 2) begin
      if (now.in_reset) check_in_reset(now);
      else check_hold(now);
    end

    if (checking_from >= 0 && cycle >= checking_from) begin
      longint t;
      t = cycle - 1;
      tracker_cycle = t;
      cleared_lanes(t, now);
      if (!history[slot(t)].in_reset && now.in_reset) begin
        // Outputs of the next cycle are already forced by the reset
        relaxed_lanes(t, history[slot(t - 1)], history[slot(t - 2)], now);
      end else if (history[slot(t)].in_reset) begin
        if (!history[slot(t - 1)].in_reset) start_reset();
        if (!history[slot(t - 1)].in_reset || !history[slot(t - 2)].in_reset)
          relaxed_lanes(t, history[slot(t - 1)], history[slot(t - 2)], now);
        else strict_lanes_in_reset(t, now);
        clear_model();
        hold_valid_sreq = 1'b0;
        hold_valid_wd = '0;
        hold_valid_req = '0;
        hold_valid_rsp = '0;
        hold_valid_dat = '0;
      end else begin
        if (history[slot(t - 1)].in_reset) begin
          if (epoch_rule == EPOCH_ZERO) begin
            epoch = 1'b0;
            epoch_known = 1'b1;
          end else if (epoch_rule == EPOCH_FLIPS) epoch = !epoch;
          else epoch_known = 1'b0;
        end
        track_flush(history[slot(t)], t);
        process(t);
      end
    end

    reset_stage2 <= reset_stage1;
    reset_stage1 <= !rst_n;
    rr_reset_stage2 <= rr_reset_stage1;
    rr_reset_stage1 <= !rr_rst_n;
    cycle <= cycle + 1;
  end

  // Lane clear by a reset of both domains. An output two edges after two clearing edges must be low, and so must
  // the first three outputs (two on the response lane) from the first edge without a clear. One edge of slack is
  // left on each side: the clear may start an edge early or late, and inputs on the first two edges after it may
  // still be dropped. A dropped input becomes an empty slot in the history, so the checks after this one see the
  // lane as the block left it.
  function automatic logic lane_must_clear(longint at, int depth);
    return (history[slot(at - 1)].clear && history[slot(at - 2)].clear)
           || (clear_end >= 0 && at >= clear_end && at < clear_end + depth);
  endfunction

  function automatic logic lane_may_clear(longint at, int depth, logic clear_now);
    logic seen;
    seen = clear_now;
    /*verilator unroll_disable*/
    for (int back = 1; back <= depth; back++) seen |= history[slot(at - back)].clear;
    return seen || (clear_end >= 0 && at >= clear_end + depth && at < clear_end + depth + 2);
  endfunction

  function automatic string clear_phase(longint at);
    return history[slot(at - 1)].clear && history[slot(at - 2)].clear ? "during" : "after";
  endfunction

  function automatic void cleared_lanes(longint t, sample_t next);
    longint at;
    at = t + 1;
    /*verilator unroll_disable*/
    for (int ring = 0; ring < 2; ring++) begin
      string name;
      name = ring == CW ? "CW" : "CCW";
      if (lane_must_clear(at, 3) && next.req_out_v[ring])
        fail($sformatf("%s request lane: flit %h sent %s a reset of both domains", name, next.req_out_f[ring],
                       clear_phase(at)));
      else if (lane_must_clear(at, 3) || (lane_may_clear(at, 3, next.clear) && !next.req_out_v[ring])) begin
        if (history[slot(at - 3)].req_in_v[ring])
          lost.push_back('{requester: rq_requester(history[slot(at - 3)].req_in_f[ring]),
                           txn: rq_txn(history[slot(at - 3)].req_in_f[ring])});
        history[slot(at - 3)].req_in_v[ring] = 1'b0;
      end

      if (lane_must_clear(at, 3) && next.dat_out_v[ring])
        fail($sformatf("%s data lane: flit %h sent %s a reset of both domains", name, next.dat_out_f[ring][291:256],
                       clear_phase(at)));
      else if (lane_must_clear(at, 3) || (lane_may_clear(at, 3, next.clear) && !next.dat_out_v[ring])) begin
        if (history[slot(at - 3)].dat_in_v[ring])
          lost.push_back('{requester: history[slot(at - 3)].dat_in_f[ring][286:281],
                           txn: history[slot(at - 3)].dat_in_f[ring][280:275]});
        history[slot(at - 3)].dat_in_v[ring] = 1'b0;
      end

      if (lane_must_clear(at, 2) && next.rsp_out_v[ring])
        fail($sformatf("%s response lane: flit %h sent %s a reset of both domains", name, next.rsp_out_f[ring],
                       clear_phase(at)));
      else if (lane_must_clear(at, 2) || (lane_may_clear(at, 2, next.clear) && !next.rsp_out_v[ring])) begin
        if (history[slot(at - 2)].rsp_in_v[ring])
          lost.push_back('{requester: history[slot(at - 2)].rsp_in_f[ring][34:29],
                           txn: history[slot(at - 2)].rsp_in_f[ring][28:23]});
        history[slot(at - 2)].rsp_in_v[ring] = 1'b0;
      end
    end
  endfunction

  // In reset the lanes only pass flits
  function automatic void strict_lanes_in_reset(longint t, sample_t next);
    sample_t before1;
    sample_t before2;
    before1 = history[slot(t - 1)];
    before2 = history[slot(t - 2)];
    /*verilator unroll_disable*/
    for (int ring = 0; ring < 2; ring++) begin
      if (before2.req_in_v[ring] != next.req_out_v[ring]
          || (before2.req_in_v[ring] && before2.req_in_f[ring] != next.req_out_f[ring]))
        fail($sformatf("%s request lane does not pass flits while in reset", ring == CW ? "CW" : "CCW"));
      if (before2.dat_in_v[ring] != next.dat_out_v[ring]
          || (before2.dat_in_v[ring] && before2.dat_in_f[ring] != next.dat_out_f[ring]))
        fail($sformatf("%s data lane does not pass flits while in reset", ring == CW ? "CW" : "CCW"));
      if (before1.rsp_in_v[ring] != next.rsp_out_v[ring]
          || (before1.rsp_in_v[ring] && before1.rsp_in_f[ring] != next.rsp_out_f[ring]))
        fail($sformatf("%s response lane does not pass flits while in reset", ring == CW ? "CW" : "CCW"));
    end
  endfunction

endmodule

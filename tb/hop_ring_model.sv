// Both rings with the fifteen other stops and their requesters
module hop_ring_model
  import hop_tb_pkg::*;
(
  input  logic                clk,
  input  logic [1:0]          req_out_valid,
  input  logic [1:0][79:0]    req_out_flit,
  input  logic [1:0]          rsp_out_valid,
  input  logic [1:0][39:0]    rsp_out_flit,
  input  logic [1:0]          dat_out_valid,
  input  logic [1:0][291:0]   dat_out_flit,
  output logic [1:0]          req_in_valid,
  output logic [1:0][79:0]    req_in_flit,
  output logic [1:0]          rsp_in_valid,
  output logic [1:0][39:0]    rsp_in_flit,
  output logic [1:0]          dat_in_valid,
  output logic [1:0][291:0]   dat_in_flit
);

  localparam int LONG_LANE = 3 * (STOPS - 1);
  localparam int SHORT_LANE = 2 * (STOPS - 1);
  localparam int REQUESTERS = 2 * (STOPS - 1);
  localparam int TXNS = 64;
  localparam int ABANDON_COOLDOWN = 600;
  localparam int TXN_REUSE_GAP = 64;
  localparam logic [4:0] FILLER_HOME = 5'd31;

  localparam int T_IDLE = 0;
  localparam int T_QUEUED = 1;
  localparam int T_OPEN = 2;
  localparam int T_ABANDONED = 3;

  // Traffic set by the test
  logic [4:0] home = 5'd9;
  logic       generate_traffic = 1'b0;
  logic       keep_full = 1'b0;
  int         request_percent = 0;
  int         write_percent = 50;
  int         shared_percent = 0;
  int         shared_lines = 16;
  int         error_percent = 0;
  logic [1:0] rings = 2'b11;
  logic       saturate_responses = 1'b0;
  int         max_open = TXNS;
  int         inject_percent = 60;
  logic       detached;
  logic       powered = 1'b0;
  int         patience = 24;
  logic       random_rings = 1'b0;
  logic       resend_first = 1'b0;
  logic       data_held[STOPS];
  int         slow_requester = -1;
  int         slow_delay = 0;
  int         slow_resends[$];
  longint     slow_due[$];

  // Paced traffic: every second slot of each request lane belongs to one stop in turn, which fills it with a new
  // request, reads and writes alternating. The other slots carry resends.
  logic       paced = 1'b0;
  longint     paced_opened[2];
  longint     paced_missed[2];

  int     errors = 0;
  longint now = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL ring cycle %0d: %s", now, message);
  endfunction

  // A starving stop reserves a passing slot, and only it may fill that slot when it comes by empty
  int                req_tag[2][LONG_LANE];
  int                dat_tag[2][LONG_LANE];
  int                req_tag_block[2][3];
  int                dat_tag_block[2][3];
  logic              req_reserving[STOPS][2];
  logic              dat_reserving[STOPS][2];

  // Lanes, position 0 right after this block
  logic              req_v[2][LONG_LANE];
  logic [79:0]       req_f[2][LONG_LANE];
  logic              dat_v[2][LONG_LANE];
  logic [291:0]      dat_f[2][LONG_LANE];
  logic              rsp_v[2][SHORT_LANE];
  logic [39:0]       rsp_f[2][SHORT_LANE];

  // Transactions
  typedef struct {
    int          state;
    int          ring;
    logic        write;
    logic [45:0] address;
    logic        stamped;
    logic [9:0]  stamp;
    logic [3:0]  bounces;
    logic [1:0]  got;
    longint      opened;
    longint      changed;
    longint      closed;
    int          tries;
    logic [1:0][255:0] line;
  } txn_t;

  txn_t   txn[REQUESTERS][TXNS];
  int     next_txn[REQUESTERS];
  int     open_count[REQUESTERS];
  longint line_counter[REQUESTERS];

  typedef struct {
    logic [291:0] flit;
    longint       earliest;
    int           handle;
    longint       opened;
  } data_item_t;

  int         request_queue[STOPS][2][$];
  data_item_t data_queue[STOPS][2][$];

  // Statistics
  longint completed_reads = 0;
  longint completed_writes = 0;
  longint retries_taken = 0;
  longint displaced_taken = 0;
  longint most_tries = 0;
  longint returned_requests = 0;

  function automatic logic [4:0] stop_id(int stop);
    return 5'(int'(home) + stop);
  endfunction

  function automatic int stop_of(logic [4:0] id);
    return int'(5'(id - home));
  endfunction

  function automatic logic [5:0] requester_id(int r);
    return {stop_id(r / 2 + 1), 1'(r % 2)};
  endfunction

  function automatic int requester_index(logic [5:0] id);
    int stop;
    stop = stop_of(id[5:1]);
    if (stop < 1 || stop >= STOPS) return -1;
    return (stop - 1) * 2 + int'(id[0]);
  endfunction

  function automatic logic on_ring(logic [4:0] id);
    return stop_of(id) >= 1 && stop_of(id) < STOPS;
  endfunction

  function automatic logic keeps(logic [4:0] dest, logic [4:0] source);
    return on_ring(dest) || (dest == home && on_ring(source));
  endfunction

  function automatic int long_position(int ring, int stop);
    return ring == CW ? 3 * (stop - 1) + 1 : 3 * (STOPS - 1 - stop) + 1;
  endfunction

  function automatic int short_position(int ring, int stop);
    return ring == CW ? 2 * (stop - 1) + 1 : 2 * (STOPS - 1 - stop) + 1;
  endfunction

  function automatic logic roll(int percent);
    return percent > 0 && int'($urandom_range(99)) < percent;
  endfunction

  initial begin
    /*verilator unroll_disable*/
    for (int ring = 0; ring < 2; ring++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < LONG_LANE; i++) begin
        req_v[ring][i] = 1'b0;
        req_f[ring][i] = '0;
        req_tag[ring][i] = 0;
        dat_tag[ring][i] = 0;
        dat_v[ring][i] = 1'b0;
        dat_f[ring][i] = '0;
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < SHORT_LANE; i++) begin
        rsp_v[ring][i] = 1'b0;
        rsp_f[ring][i] = '0;
      end
    end
    /*verilator unroll_disable*/
    for (int ring = 0; ring < 2; ring++) begin
      for (int i = 0; i < 3; i++) begin
        req_tag_block[ring][i] = 0;
        dat_tag_block[ring][i] = 0;
      end
      for (int stop = 0; stop < STOPS; stop++) begin
        req_reserving[stop][ring] = 1'b0;
        dat_reserving[stop][ring] = 1'b0;
        data_held[stop] = 1'b0;
      end
    end
    /*verilator unroll_disable*/
    for (int r = 0; r < REQUESTERS; r++) begin
      next_txn[r] = 0;
      open_count[r] = 0;
      line_counter[r] = 0;
      /*verilator unroll_disable*/
      for (int t = 0; t < TXNS; t++) txn[r][t] = '{state: T_IDLE, ring: 0, write: 1'b0, address: '0, stamped: 1'b0,
                                                 stamp: '0, bounces: '0, got: '0, opened: 0, changed: 0,
                                                 closed: -TXN_REUSE_GAP, tries: 0, line: '0};
    end
    paced_opened = '{0, 0};
    paced_missed = '{0, 0};
    req_in_valid = '0;
    req_in_flit = '0;
    rsp_in_valid = '0;
    rsp_in_flit = '0;
    dat_in_valid = '0;
    dat_in_flit = '0;
  end

  // New transactions
  function automatic logic [45:0] pick_address(int r);
    if (roll(shared_percent)) return {38'h2A0, 8'($urandom_range(shared_lines - 1))};
    line_counter[r]++;
    return {requester_id(r), 8'h00, 32'(line_counter[r])};
  endfunction

  function automatic int open_transaction(int r, int ring, logic write, logic [45:0] address, logic queue = 1'b1);
    int t;
    if (open_count[r] >= max_open) return -1;
    /*verilator unroll_disable*/
    for (int k = 0; k < TXNS; k++) begin
      t = (next_txn[r] + k) % TXNS;
      // Data of the last use of this txn may still be on the ring for up to a lap
      if (txn[r][t].state == T_IDLE && now >= txn[r][t].closed + TXN_REUSE_GAP) begin
        next_txn[r] = (t + 1) % TXNS;
        txn[r][t] = '{state: T_QUEUED, ring: ring, write: write, address: address, stamped: 1'b0, stamp: '0,
                      bounces: '0, got: '0, opened: now, changed: now, closed: 0, tries: 0, line: '0};
        if (write) txn[r][t].line = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                     $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        open_count[r]++;
        if (queue) request_queue[r / 2 + 1][ring].push_back(r * TXNS + t);
        return t;
      end
    end
    return -1;
  endfunction

  function automatic void close_transaction(int r, int t);
    if (txn[r][t].state != T_IDLE) open_count[r]--;
    txn[r][t].state = T_IDLE;
    txn[r][t].closed = now;
  endfunction

  function automatic void resend(int r, int t, logic [9:0] stamp, logic [3:0] bounces);
    txn[r][t].stamped = 1'b1;
    txn[r][t].stamp = stamp;
    txn[r][t].bounces = bounces;
    txn[r][t].state = T_QUEUED;
    txn[r][t].changed = now;
    txn[r][t].tries++;
    if (txn[r][t].tries > most_tries) most_tries = txn[r][t].tries;
    if (r == slow_requester) begin
      slow_resends.push_back(r * TXNS + t);
      slow_due.push_back(now + longint'(slow_delay));
    end else if (resend_first) request_queue[r / 2 + 1][txn[r][t].ring].push_front(r * TXNS + t);
    else request_queue[r / 2 + 1][txn[r][t].ring].push_back(r * TXNS + t);
  endfunction

  // A transaction that the block lost in a reset
  function automatic void abandon(logic [5:0] requester, logic [5:0] id);
    int r;
    int t;
    r = requester_index(requester);
    t = int'(id);
    if (r < 0) return;
    if (txn[r][t].state == T_OPEN) begin
      txn[r][t].state = T_ABANDONED;
      txn[r][t].changed = now;
    end
  endfunction

  function automatic logic [291:0] write_flit(int r, int t, int beat);
    logic [291:0] flit;
    int error_bit;
    int kind;
    int check_bit;
    flit = encode_data(home, requester_id(r), 6'(t), 1'(beat), txn[r][t].line[beat]);
    if (roll(error_percent)) begin
      kind = int'($urandom_range(3));
      error_bit = int'($urandom_range(254));
      check_bit = 256 + int'($urandom_range(17));
      case (kind)
        0: flit[error_bit] ^= 1'b1;
        1: flit[check_bit] ^= 1'b1;
        2: begin
          flit[error_bit] ^= 1'b1;
          flit[error_bit + 1] ^= 1'b1;
        end
        default: begin
          flit[error_bit] ^= 1'b1;
          flit[check_bit] ^= 1'b1;
        end
      endcase
    end
    return flit;
  endfunction

  // Ejection at a requester's stop
  function automatic void take_retry(logic [79:0] flit);
    int r;
    int t;
    r = requester_index(rq_requester(flit));
    t = int'(rq_txn(flit));
    if (r < 0) return;
    if (txn[r][t].state == T_ABANDONED) begin
      close_transaction(r, t);
      return;
    end
    if (txn[r][t].state != T_OPEN) begin
      fail($sformatf("retry %h for a transaction that is not open", flit));
      return;
    end
    if (rq_address(flit) != txn[r][t].address || rq_write(flit) != txn[r][t].write)
      fail($sformatf("retry %h does not match its request", flit));
    retries_taken++;
    resend(r, t, rq_stamp(flit), rq_bounces(flit));
  endfunction

  function automatic void take_response(logic [39:0] flit);
    int r;
    int t;
    if (flit[7:3] == FILLER_HOME) return;
    r = requester_index(flit[34:29]);
    t = int'(flit[28:23]);
    if (r < 0) return;
    if (flit[7:3] != home || flit[2:0] != 0) fail($sformatf("response %h with a wrong home or reserved bits", flit));
    if (txn[r][t].state == T_ABANDONED) begin
      close_transaction(r, t);
      return;
    end
    if (txn[r][t].state != T_OPEN) begin
      fail($sformatf("response %h for a transaction that is not open", flit));
      return;
    end
    if (flit[22]) begin
      displaced_taken++;
      resend(r, t, flit[21:12], flit[11:8]);
    end else if (!txn[r][t].write) begin
      fail($sformatf("write done %h for a read", flit));
    end else begin
      completed_writes++;
      close_transaction(r, t);
    end
  endfunction

  function automatic void take_read_data(logic [291:0] flit);
    int r;
    int t;
    logic beat;
    r = requester_index(flit[286:281]);
    t = int'(flit[280:275]);
    beat = flit[274];
    if (r < 0) return;
    if (txn[r][t].state == T_ABANDONED) begin
      txn[r][t].got[beat] = 1'b1;
      if (txn[r][t].got == 2'b11) close_transaction(r, t);
      return;
    end
    if (txn[r][t].state != T_OPEN || txn[r][t].write) begin
      fail($sformatf("read data %h for a transaction that is not an open read", flit[291:256]));
      return;
    end
    if (flit[255:0] != line_pattern(txn[r][t].address, beat) || flit != encode_data(flit[291:287], flit[286:281],
                                                                                      flit[280:275], beat, flit[255:0]))
      fail($sformatf("read data beat %0d of line %h is wrong", beat, txn[r][t].address));
    if (txn[r][t].got[beat]) fail($sformatf("read data beat %0d of line %h twice", beat, txn[r][t].address));
    txn[r][t].got[beat] = 1'b1;
    if (txn[r][t].got == 2'b11) begin
      completed_reads++;
      close_transaction(r, t);
    end
  endfunction

  function automatic logic data_wanted(data_item_t item);
    txn_t owner;
    owner = txn[item.handle / TXNS][item.handle % TXNS];
    return owner.opened == item.opened && (owner.state == T_QUEUED || owner.state == T_OPEN);
  endfunction

  function automatic void send_request(int stop, int ring, int p, int r, int t);
    req_v[ring][p] = 1'b1;
    req_f[ring][p] = make_request(home, requester_id(r), 6'(t), txn[r][t].write, 1'b0, txn[r][t].bounces,
                                  txn[r][t].stamped, txn[r][t].stamp, txn[r][t].address);
    txn[r][t].state = T_OPEN;
    txn[r][t].got = '0;
    txn[r][t].changed = now;
    if (txn[r][t].write) begin
      /*verilator unroll_disable*/
      for (int beat = 0; beat < 2; beat++)
        data_queue[stop][ring].push_back('{flit: write_flit(r, t, beat), earliest: now + 2, handle: r * TXNS + t,
                                           opened: txn[r][t].opened});
    end
  endfunction

  // A slot's parity and owner come from the cycle in which it left this block
  function automatic logic new_request_slot(int p);
    return paced && generate_traffic && (now - longint'(p)) % 2 == 0;
  endfunction

  function automatic int paced_owner(int p);
    return 1 + int'((now - longint'(p)) / 2 % (STOPS - 1));
  endfunction

  // One stop on one ring
  function automatic void stop_action(int stop, int ring);
    int p;
    int handle;
    int r;
    int t;
    logic [4:0] id;
    id = stop_id(stop);

    // Request lane
    p = long_position(ring, stop);
    if (req_v[ring][p]) begin
      if (rq_retry(req_f[ring][p]) && rq_dest(req_f[ring][p]) == id) begin
        take_retry(req_f[ring][p]);
        req_v[ring][p] = 1'b0;
      end else if (!rq_retry(req_f[ring][p]) && req_f[ring][p][74:70] == id) begin
        // Our own request came round: the home stop was disabled, so send it again
        r = requester_index(rq_requester(req_f[ring][p]));
        t = int'(rq_txn(req_f[ring][p]));
        returned_requests++;
        req_v[ring][p] = 1'b0;
        if (txn[r][t].state == T_OPEN) begin
          txn[r][t].state = T_QUEUED;
          request_queue[stop][ring].push_back(r * TXNS + t);
        end else if (txn[r][t].state == T_ABANDONED) begin
          close_transaction(r, t);
        end
      end
    end
    if (new_request_slot(p)) begin
      if (paced_owner(p) == stop) begin
        r = (stop - 1) * 2 + int'(paced_opened[ring] / 2 % 2);
        t = req_v[ring][p] ? -1 : open_transaction(r, ring, paced_opened[ring] % 2 == 0, pick_address(r), 1'b0);
        if (t >= 0) begin
          send_request(stop, ring, p, r, t);
          paced_opened[ring]++;
        end else begin
          paced_missed[ring]++;
        end
      end
    end else while (!req_v[ring][p] && request_queue[stop][ring].size() != 0
           && (req_tag[ring][p] == stop || (req_tag[ring][p] == 0 && roll(inject_percent)))) begin
      handle = request_queue[stop][ring].pop_front();
      r = handle / TXNS;
      t = handle % TXNS;
      if (txn[r][t].state != T_QUEUED) continue;
      if (req_tag[ring][p] == stop) req_reserving[stop][ring] = 1'b0;
      req_tag[ring][p] = 0;
      send_request(stop, ring, p, r, t);
    end

    // Data lane
    if (dat_v[ring][p]) begin
      if (dat_f[ring][p][291:287] == id) begin
        take_read_data(dat_f[ring][p]);
        dat_v[ring][p] = 1'b0;
      end else if (dat_f[ring][p][286:282] == id) begin
        dat_v[ring][p] = 1'b0;
      end
    end
    // Every attempt sends its data, bounced or not, but a finished or lost write sends nothing more
    while (data_queue[stop][ring].size() != 0 && !data_wanted(data_queue[stop][ring][0]))
      void'(data_queue[stop][ring].pop_front());
    if (!dat_v[ring][p] && !data_held[stop] && data_queue[stop][ring].size() != 0 && data_queue[stop][ring][0].earliest <= now
        && (dat_tag[ring][p] == stop || (dat_tag[ring][p] == 0 && roll(inject_percent)))) begin
      if (dat_tag[ring][p] == stop) dat_reserving[stop][ring] = 1'b0;
      dat_tag[ring][p] = 0;
      dat_v[ring][p] = 1'b1;
      dat_f[ring][p] = data_queue[stop][ring].pop_front().flit;
    end

    if (!req_reserving[stop][ring] && request_queue[stop][ring].size() != 0 && req_tag[ring][p] == 0
        && !new_request_slot(p)
        && now >= txn[request_queue[stop][ring][0] / TXNS][request_queue[stop][ring][0] % TXNS].changed + patience) begin
      req_tag[ring][p] = stop;
      req_reserving[stop][ring] = 1'b1;
    end
    if (!dat_reserving[stop][ring] && data_queue[stop][ring].size() != 0 && dat_tag[ring][p] == 0
        && now >= data_queue[stop][ring][0].earliest + patience) begin
      dat_tag[ring][p] = stop;
      dat_reserving[stop][ring] = 1'b1;
    end

    // Response lane
    p = short_position(ring, stop);
    if (rsp_v[ring][p] && rsp_f[ring][p][39:35] == id) begin
      take_response(rsp_f[ring][p]);
      rsp_v[ring][p] = 1'b0;
    end
    if (saturate_responses && !rsp_v[ring][p] && stop == (ring == CW ? STOPS - 1 : 1)) begin
      rsp_v[ring][p] = 1'b1;
      rsp_f[ring][p] = make_response({stop_id(ring == CW ? 1 : STOPS - 1), 1'b0}, 6'd63, 1'b0, '0, '0, FILLER_HOME);
    end
  endfunction

  logic [1:0]         next_req_v;
  logic [1:0][79:0]   next_req_f;
  logic [1:0]         next_rsp_v;
  logic [1:0][39:0]   next_rsp_f;
  logic [1:0]         next_dat_v;
  logic [1:0][291:0]  next_dat_f;

  always @(posedge clk) begin
    // Tags ride through this block with their slots
    /*verilator unroll_disable*/
    for (int ring = 0; ring < 2; ring++) begin
      req_tag_block[ring][2] = req_tag_block[ring][1];
      req_tag_block[ring][1] = req_tag_block[ring][0];
      req_tag_block[ring][0] = req_tag[ring][LONG_LANE - 1];
      dat_tag_block[ring][2] = dat_tag_block[ring][1];
      dat_tag_block[ring][1] = dat_tag_block[ring][0];
      dat_tag_block[ring][0] = dat_tag[ring][LONG_LANE - 1];
    end

    // Lap
    /*verilator unroll_disable*/
    for (int ring = 0; ring < 2; ring++) begin
      /*verilator unroll_disable*/
      for (int i = LONG_LANE - 1; i > 0; i--) begin
        req_v[ring][i] = req_v[ring][i - 1];
        req_f[ring][i] = req_f[ring][i - 1];
        req_tag[ring][i] = req_tag[ring][i - 1];
        dat_tag[ring][i] = dat_tag[ring][i - 1];
        dat_v[ring][i] = dat_v[ring][i - 1];
        dat_f[ring][i] = dat_f[ring][i - 1];
      end
      /*verilator unroll_disable*/
      for (int i = SHORT_LANE - 1; i > 0; i--) begin
        rsp_v[ring][i] = rsp_v[ring][i - 1];
        rsp_f[ring][i] = rsp_f[ring][i - 1];
      end
      req_tag[ring][0] = req_tag_block[ring][2];
      dat_tag[ring][0] = dat_tag_block[ring][2];
      // While the block is driven directly, what it sends belongs to no requester here
      req_v[ring][0] = req_out_valid[ring] === 1'b1 && !detached && powered;
      req_f[ring][0] = req_out_flit[ring];
      dat_v[ring][0] = dat_out_valid[ring] === 1'b1 && !detached && powered;
      dat_f[ring][0] = dat_out_flit[ring];
      rsp_v[ring][0] = rsp_out_valid[ring] === 1'b1 && !detached && powered;
      rsp_f[ring][0] = rsp_out_flit[ring];

      // Flits of stops beyond this ring leave through a bridge
      if (!keeps(req_f[ring][0][79:75], req_f[ring][0][74:70])) req_v[ring][0] = 1'b0;
      if (!keeps(dat_f[ring][0][291:287], dat_f[ring][0][286:282])) dat_v[ring][0] = 1'b0;
      if (!on_ring(rsp_f[ring][0][39:35])) rsp_v[ring][0] = 1'b0;
    end

    // Requesters: offered load per ring, or a request waiting at every stop
    /*verilator unroll_disable*/
    for (int ring = 0; ring < 2; ring++) begin
      if (generate_traffic && rings[ring] && !keep_full && roll(request_percent)) begin
        int r;
        r = int'($urandom_range(REQUESTERS - 1));
        if (request_queue[r / 2 + 1][ring].size() < 4) void'(open_transaction(r, ring, roll(write_percent), pick_address(r)));
      end
    end
    while (slow_due.size() != 0 && slow_due[0] <= now) begin
      int handle;
      handle = slow_resends.pop_front();
      void'(slow_due.pop_front());
      request_queue[handle / TXNS / 2 + 1][txn[handle / TXNS][handle % TXNS].ring].push_front(handle);
    end
    /*verilator unroll_disable*/
    for (int stop = 1; stop < STOPS; stop++) begin
      /*verilator unroll_disable*/
      for (int ring = 0; ring < 2; ring++) begin
        if (generate_traffic && rings[ring] && keep_full && request_queue[stop][ring].size() == 0) begin
          int r;
          r = (stop - 1) * 2 + int'($urandom_range(1));
          void'(open_transaction(r, random_rings ? int'($urandom_range(1)) : ring, roll(write_percent), pick_address(r)));
        end
        stop_action(stop, ring);
      end
    end
    /*verilator unroll_disable*/
    for (int r = 0; r < REQUESTERS; r++) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < TXNS; t++) begin
        if (txn[r][t].state == T_ABANDONED && now > txn[r][t].changed + ABANDON_COOLDOWN) close_transaction(r, t);
      end
    end

    /*verilator unroll_disable*/
    for (int ring = 0; ring < 2; ring++) begin
      next_req_v[ring] = req_v[ring][LONG_LANE - 1];
      next_req_f[ring] = req_f[ring][LONG_LANE - 1];
      next_dat_v[ring] = dat_v[ring][LONG_LANE - 1];
      next_dat_f[ring] = dat_f[ring][LONG_LANE - 1];
      next_rsp_v[ring] = rsp_v[ring][SHORT_LANE - 1];
      next_rsp_f[ring] = rsp_f[ring][SHORT_LANE - 1];
    end
    now++;
  end

  always @(negedge clk) begin
    req_in_valid <= next_req_v;
    req_in_flit <= next_req_f;
    rsp_in_valid <= next_rsp_v;
    rsp_in_flit <= next_rsp_f;
    dat_in_valid <= next_dat_v;
    dat_in_flit <= next_dat_f;
  end

  // A flit entering this block in the next cycle, when that slot is empty
  function automatic void put_request(int ring, logic [79:0] flit);
    if (!next_req_v[ring]) begin
      next_req_v[ring] = 1'b1;
      next_req_f[ring] = flit;
    end
  endfunction

  // Open transactions, abandoned ones aside
  function automatic int outstanding();
    int n;
    n = 0;
    /*verilator unroll_disable*/
    for (int r = 0; r < REQUESTERS; r++) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < TXNS; t++) if (txn[r][t].state == T_OPEN || txn[r][t].state == T_QUEUED) n++;
    end
    return n;
  endfunction

  // Requests still being bounced, as in a livelock, are given up so the rings can settle
  function automatic int give_up_active(longint window);
    int n;
    n = 0;
    /*verilator unroll_disable*/
    for (int r = 0; r < REQUESTERS; r++) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < TXNS; t++) begin
        if ((txn[r][t].state == T_OPEN || txn[r][t].state == T_QUEUED) && txn[r][t].changed + window >= now) begin
          $display("note: requester %h txn %0d (line %h) still bouncing after %0d tries, given up", requester_id(r), t,
                   txn[r][t].address, txn[r][t].tries);
          txn[r][t].state = T_ABANDONED;
          txn[r][t].changed = now;
          n++;
        end
      end
    end
    return n;
  endfunction

  function automatic void report_stuck();
    int shown;
    shown = 0;
    /*verilator unroll_disable*/
    for (int r = 0; r < REQUESTERS; r++) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < TXNS; t++) begin
        if ((txn[r][t].state == T_OPEN || txn[r][t].state == T_QUEUED) && shown < 8) begin
          fail($sformatf("requester %h txn %0d (%s line %h) open since cycle %0d, %0d tries", requester_id(r), t,
                         txn[r][t].write ? "write" : "read", txn[r][t].address, txn[r][t].opened, txn[r][t].tries));
          shown++;
        end
      end
    end
  endfunction

  // A chosen request from a chosen requester
  function automatic int issue(int stop, int side, int ring, logic write, logic [45:0] address);
    return open_transaction((stop - 1) * 2 + side, ring, write, address);
  endfunction

  // A request that arrives as a resend with the stamp and bounce count given
  function automatic int issue_resend(int stop, int side, int ring, logic write, logic [45:0] address,
                                      logic [9:0] stamp, logic [3:0] bounces);
    int r;
    int t;
    r = (stop - 1) * 2 + side;
    t = open_transaction(r, ring, write, address, 1'b0);
    if (t < 0) return t;
    txn[r][t].stamped = 1'b1;
    txn[r][t].stamp = stamp;
    txn[r][t].bounces = bounces;
    request_queue[stop][ring].push_back(r * TXNS + t);
    return t;
  endfunction

  function automatic int tries_of(int stop, int side, int t);
    return txn[(stop - 1) * 2 + side][t].tries;
  endfunction

  function automatic logic is_open(int stop, int side, int t);
    return txn[(stop - 1) * 2 + side][t].state == T_OPEN || txn[(stop - 1) * 2 + side][t].state == T_QUEUED;
  endfunction

endmodule

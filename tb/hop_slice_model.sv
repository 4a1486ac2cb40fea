// Cache slice behind the block: request, completion, write and read data ports and the flush handshake
module hop_slice_model
  import hop_tb_pkg::*;
(
  input  logic                clk,
  input  logic                sl_req_valid,
  output logic                sl_req_ready,
  input  logic [95:0]         sl_req_data,
  output logic                sl_cpl_valid,
  input  logic                sl_cpl_ready,
  output logic [5:0]          sl_cpl_tag,
  output logic                sl_cpl_status,
  input  logic                sl_flush_req,
  output logic                sl_flush_ack,
  input  logic [1:0]          wd_valid,
  output logic [1:0]          wd_ready,
  input  logic [1:0][255:0]   wd_data,
  input  logic [1:0][5:0]     wd_tag,
  input  logic [1:0]          wd_last,
  output logic [1:0]          rd_valid,
  input  logic [1:0]          rd_ready,
  output logic [1:0][255:0]   rd_data,
  output logic [1:0][5:0]     rd_tag,
  output logic [1:0]          rd_last
);

  // Behaviour set by the test
  int   req_stall_percent = 0;
  logic req_hold_low = 1'b0;
  int   wd_stall_percent = 0;
  int   rd_stall_percent = 0;
  int   retry_percent = 0;
  int   retry_next = 0;
  logic hold_across_reset = 1'b0;
  int   ack_delay = 3;
  int   ack_release_delay = 2;
  logic ack_held_high = 1'b0;
  logic [45:0] stall_address = '1;

  longint now = 0;
  longint taken_requests = 0;

  typedef struct {
    longint      due;
    logic [5:0]  tag;
    logic        status;
  } completion_t;

  typedef struct {
    longint       due;
    logic [255:0] data;
    logic [5:0]   tag;
    logic         last;
  } read_beat_t;

  typedef struct {
    logic [5:0]  tag;
    logic        have_request;
    longint      request_at;
    int          beats;
    longint      last_at;
    logic        status;
  } write_t;

  completion_t completions[$];
  read_beat_t  read_beats[2][$];
  write_t      writes[$];

  int     flush_phase = 0;
  longint flush_mark = 0;

  function automatic logic roll(int percent);
    return percent > 0 && int'($urandom_range(99)) < percent;
  endfunction

  function automatic void discard_all();
    completions.delete();
    read_beats[0].delete();
    read_beats[1].delete();
    writes.delete();
  endfunction

  function automatic int find_write(logic [5:0] tag);
    foreach (writes[i]) if (writes[i].tag == tag) return i;
    return -1;
  endfunction

  function automatic void write_progress(int i);
    if (writes[i].have_request && writes[i].beats == 2) begin
      longint start;
      start = writes[i].request_at > writes[i].last_at ? writes[i].request_at : writes[i].last_at;
      completions.push_back('{due: start + SLICE_LATENCY, tag: writes[i].tag, status: writes[i].status});
      writes.delete(i);
    end
  endfunction

  function automatic int next_completion();
    int best;
    best = -1;
    foreach (completions[i]) begin
      if (completions[i].due <= now + 1 && (best < 0 || completions[i].due < completions[best].due)) best = i;
    end
    return best;
  endfunction

  initial begin
    sl_req_ready = 1'b0;
    sl_cpl_valid = 1'b0;
    sl_cpl_tag = '0;
    sl_cpl_status = 1'b0;
    sl_flush_ack = 1'b0;
    wd_ready = '0;
    rd_valid = '0;
    rd_data = '0;
    rd_tag = '0;
    rd_last = '0;
  end

  logic        next_req_ready;
  logic        next_cpl_valid;
  logic [5:0]  next_cpl_tag;
  logic        next_cpl_status;
  logic        next_ack;
  logic [1:0]  next_wd_ready;
  logic [1:0]  next_rd_valid;
  logic [1:0][255:0] next_rd_data;
  logic [1:0][5:0]   next_rd_tag;
  logic [1:0]  next_rd_last;
  logic        cpl_presented = 1'b0;
  int          cpl_index_presented = -1;

  always @(posedge clk) begin
    logic status;
    int i;

    // Transfers of the cycle that ends here
    if (sl_req_valid && sl_req_ready) begin
      logic [95:0] request;
      int direction;
      request = sl_req_data;
      direction = int'(request[80]);
      taken_requests++;
      status = 1'b0;
      if (retry_next > 0) begin
        retry_next--;
        status = 1'b1;
      end else if (roll(retry_percent)) begin
        status = 1'b1;
      end
      if (request[46]) begin
        i = find_write(request[52:47]);
        if (i < 0) begin
          writes.push_back('{tag: request[52:47], have_request: 1'b1, request_at: now, beats: 0, last_at: 0,
                             status: status});
          i = writes.size() - 1;
        end else begin
          writes[i].have_request = 1'b1;
          writes[i].request_at = now;
          writes[i].status = status;
        end
        write_progress(i);
      end else if (status) begin
        completions.push_back('{due: now + SLICE_LATENCY, tag: request[52:47], status: 1'b1});
      end else begin
        /*verilator unroll_disable*/
        for (int beat = 0; beat < 2; beat++)
          read_beats[direction].push_back('{due: now + SLICE_LATENCY, data: line_pattern(request[45:0], 1'(beat)),
                                            tag: request[52:47], last: 1'(beat)});
      end
    end
    /*verilator unroll_disable*/
    for (int d = 0; d < 2; d++) begin
      if (wd_valid[d] && wd_ready[d]) begin
        i = find_write(wd_tag[d]);
        if (i < 0) begin
          writes.push_back('{tag: wd_tag[d], have_request: 1'b0, request_at: 0, beats: 0, last_at: 0, status: 1'b0});
          i = writes.size() - 1;
        end
        writes[i].beats++;
        if (wd_last[d]) writes[i].last_at = now;
        write_progress(i);
      end
      if (rd_valid[d] && rd_ready[d]) void'(read_beats[d].pop_front());
    end
    if (sl_cpl_valid && sl_cpl_ready) completions.delete(cpl_index_presented);

    // Flush handshake
    case (flush_phase)
      0: if (sl_flush_req) begin
        flush_phase = 1;
        flush_mark = now;
        if (!hold_across_reset) discard_all();
      end
      1: begin
        if (hold_across_reset && (completions.size() != 0 || read_beats[0].size() != 0 || read_beats[1].size() != 0))
          flush_mark = now;
        else if (now >= flush_mark + ack_delay) begin
          writes.delete();
          flush_phase = 2;
        end
      end
      2: if (!sl_flush_req) begin
        flush_phase = 3;
        flush_mark = now;
      end
      default: if (now >= flush_mark + ack_release_delay) flush_phase = 0;
    endcase
    next_ack = flush_phase == 2 || flush_phase == 3 || ack_held_high;

    // Next cycle's drive
    next_req_ready = !req_hold_low && !roll(req_stall_percent);
    if (sl_cpl_valid && !sl_cpl_ready) begin
      next_cpl_valid = 1'b1;
      next_cpl_tag = sl_cpl_tag;
      next_cpl_status = sl_cpl_status;
    end else begin
      i = next_completion();
      next_cpl_valid = i >= 0;
      cpl_index_presented = i;
      next_cpl_tag = i >= 0 ? completions[i].tag : sl_cpl_tag;
      next_cpl_status = i >= 0 ? completions[i].status : sl_cpl_status;
    end
    /*verilator unroll_disable*/
    for (int d = 0; d < 2; d++) begin
      next_wd_ready[d] = !roll(wd_stall_percent);
      if (rd_valid[d] && !rd_ready[d]) begin
        next_rd_valid[d] = 1'b1;
        next_rd_data[d] = rd_data[d];
        next_rd_tag[d] = rd_tag[d];
        next_rd_last[d] = rd_last[d];
      end else begin
        next_rd_valid[d] = read_beats[d].size() != 0 && read_beats[d][0].due <= now + 1 && !roll(rd_stall_percent);
        next_rd_data[d] = read_beats[d].size() != 0 ? read_beats[d][0].data : rd_data[d];
        next_rd_tag[d] = read_beats[d].size() != 0 ? read_beats[d][0].tag : rd_tag[d];
        next_rd_last[d] = read_beats[d].size() != 0 ? read_beats[d][0].last : rd_last[d];
      end
    end
    now++;
  end

  always @(negedge clk) begin
    sl_req_ready <= next_req_ready;
    sl_cpl_valid <= next_cpl_valid;
    sl_cpl_tag <= next_cpl_tag;
    sl_cpl_status <= next_cpl_status;
    sl_flush_ack <= next_ack;
    wd_ready <= next_wd_ready;
    rd_valid <= next_rd_valid;
    rd_data <= next_rd_data;
    rd_tag <= next_rd_tag;
    rd_last <= next_rd_last;
  end

  // Completions and read beats presented on purpose with a given tag
  task automatic present_completion(logic [5:0] tag, logic status);
    completions.push_back('{due: now, tag: tag, status: status});
  endtask

  task automatic present_read_beat(int direction, logic [5:0] tag, logic last);
    read_beats[direction].push_front('{due: now, data: '0, tag: tag, last: last});
  endtask

  function automatic logic idle();
    return completions.size() == 0 && read_beats[0].size() == 0 && read_beats[1].size() == 0 && writes.size() == 0;
  endfunction

endmodule

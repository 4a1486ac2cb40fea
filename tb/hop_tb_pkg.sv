// Flit layouts, SEC-DED and line data shared by the testbench models
package hop_tb_pkg;

  localparam int CW = 0;
  localparam int CCW = 1;
  localparam int STOPS = 16;
  localparam int SLICE_LATENCY = 8;
  localparam logic [31:0] HOP_ID_VALUE = 32'h484F5001;

  typedef struct {
    logic [5:0] requester;
    logic [5:0] txn;
  } lost_t;

  typedef enum logic [2:0] {
    ST_FREE,
    ST_DATA,
    ST_READY,
    ST_ISSUED,
    ST_RESPOND
  } entry_state_t;

  // Request flit
  function automatic logic [79:0] make_request(logic [4:0] dest, logic [5:0] requester, logic [5:0] txn,
                                               logic write, logic retry, logic [3:0] bounces,
                                               logic stamped, logic [9:0] stamp, logic [45:0] address);
    return {dest, requester, txn, write, retry, bounces, stamped, stamp, address};
  endfunction

  function automatic logic [4:0] rq_dest(logic [79:0] flit);
    return flit[79:75];
  endfunction
  function automatic logic [5:0] rq_requester(logic [79:0] flit);
    return flit[74:69];
  endfunction
  function automatic logic [5:0] rq_txn(logic [79:0] flit);
    return flit[68:63];
  endfunction
  function automatic logic rq_write(logic [79:0] flit);
    return flit[62];
  endfunction
  function automatic logic rq_retry(logic [79:0] flit);
    return flit[61];
  endfunction
  function automatic logic [3:0] rq_bounces(logic [79:0] flit);
    return flit[60:57];
  endfunction
  function automatic logic rq_stamped(logic [79:0] flit);
    return flit[56];
  endfunction
  function automatic logic [9:0] rq_stamp(logic [79:0] flit);
    return flit[55:46];
  endfunction
  function automatic logic [45:0] rq_address(logic [79:0] flit);
    return flit[45:0];
  endfunction

  function automatic logic [3:0] bump(logic [3:0] bounces);
    return bounces == 4'd15 ? 4'd15 : bounces + 4'd1;
  endfunction

  function automatic logic [79:0] retry_of(logic [79:0] flit, logic [9:0] stamp);
    return make_request(flit[74:70], flit[74:69], flit[68:63], flit[62], 1'b1, bump(flit[60:57]), 1'b1, stamp,
                        flit[45:0]);
  endfunction

  // Response flit
  function automatic logic [39:0] make_response(logic [5:0] requester, logic [5:0] txn, logic kind,
                                                logic [9:0] stamp, logic [3:0] bounces, logic [4:0] home);
    return {requester[5:1], requester, txn, kind, stamp, bounces, home, 3'b000};
  endfunction

  // Data flit
  function automatic logic [291:0] make_data(logic [4:0] dest, logic [5:0] requester, logic [5:0] txn,
                                             logic beat, logic [8:0] check_high, logic [8:0] check_low,
                                             logic [255:0] data);
    return {dest, requester, txn, beat, check_high, check_low, data};
  endfunction

  function automatic logic [291:0] encode_data(logic [4:0] dest, logic [5:0] requester, logic [5:0] txn,
                                               logic beat, logic [255:0] data);
    return make_data(dest, requester, txn, beat, secded_check(data[255:128]), secded_check(data[127:0]), data);
  endfunction

  // SEC-DED (137,128)
  function automatic logic [7:0] hamming(logic [127:0] data);
    logic [7:0] check;
    int bit_index;
    check = '0;
    bit_index = 0;
    /*verilator unroll_disable*/
    for (int position = 3; position <= 136; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[bit_index]) check ^= position[7:0];
        bit_index++;
      end
    end
    return check;
  endfunction

  function automatic logic [8:0] secded_check(logic [127:0] data);
    logic [7:0] c;
    c = hamming(data);
    return {^data ^ ^c, c};
  endfunction

  function automatic int data_bit_at(int position);
    int bit_index;
    bit_index = 0;
    /*verilator unroll_disable*/
    for (int p = 3; p < position; p++) begin
      if ((p & (p - 1)) != 0) bit_index++;
    end
    return bit_index;
  endfunction

  function automatic void secded_decode(input logic [127:0] data, input logic [8:0] check,
                                        output logic [127:0] corrected, output logic corrected_error,
                                        output logic uncorrectable_error, input logic limit_applies = 1'b1);
    logic [7:0] syndrome;
    logic parity;
    syndrome = hamming(data) ^ check[7:0];
    parity = ^data ^ ^check;
    corrected = data;
    corrected_error = 1'b0;
    uncorrectable_error = 1'b0;
    if (parity) begin
      if (syndrome > 8'd136 && limit_applies) begin
        uncorrectable_error = 1'b1;
      end else begin
        corrected_error = 1'b1;
        if ((syndrome & (syndrome - 8'd1)) != 0) corrected[data_bit_at(int'(syndrome))] ^= 1'b1;
      end
    end else if (syndrome != 0) begin
      uncorrectable_error = 1'b1;
    end
  endfunction

  // Line contents that the slice returns
  function automatic logic [255:0] line_pattern(logic [45:0] address, logic beat);
    logic [63:0] word;
    word = {17'd0, address, beat} * 64'h9E3779B97F4A7C15;
    return {4{word}};
  endfunction

  // Request order. An age is (counter - stamp) mod 1024 for a lookup, and for a live entry the same count
  // continued past 1023 and held at AGE_WRAPPED, which is older than any lookup.
  localparam int ESCALATION_BOUNCES = 8;
  localparam int AGE_WRAPPED = 1024;

  function automatic int stamp_age(logic [9:0] counter, logic [9:0] stamp);
    return int'(10'(counter - stamp));
  endfunction

  function automatic int aged(int age, int steps);
    return age + steps >= AGE_WRAPPED ? AGE_WRAPPED : age + steps;
  endfunction

  // 1 when A beats B, 0 when B beats A, 2 when the tie rules decide
  function automatic int a0_beats(int a_age, logic a_escalated, int b_age, logic b_escalated);
    if (a_age > b_age) return 1;
    if (b_age > a_age) return 0;
    if (a_escalated != b_escalated) return a_escalated ? 1 : 0;
    return 2;
  endfunction

  // Register ring packet
  function automatic logic [46:0] make_packet(logic [4:0] hops, logic response, logic write, logic [1:0] status,
                                              logic [5:0] address, logic [31:0] data);
    return {hops, response, write, status, address, data};
  endfunction

endpackage

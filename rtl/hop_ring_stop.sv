`default_nettype none

// One ring stop: the request, response and data lanes of one ring as they cross the block. A request for
// this stop is stamped at the entry edge, looked up in the tracker from the lookup register, and leaves the
// exit register as an empty slot or as a retry in its own slot. Write data for a waiting entry is handed to
// the bank in the data lane's second stage and leaves an empty slot, and responses and read data of the
// other ring's entries are injected into empty slots. While the block is in reset the stop neither ejects
// nor injects, so every flit passes through unchanged. Only a reset of both domains (lane_clear) empties
// the lanes, and only their valid bits are cleared.
module hop_ring_stop (
    input  logic         clk,
    input  logic         reset,
    input  logic         lane_clear,
    input  logic         scan_enable,
    input  logic         stop_enable,
    input  logic [4:0]   stop_id,

    // ring lanes
    input  logic         req_in_valid,
    input  logic [79:0]  req_in_flit,
    output logic         req_out_valid,
    output logic [79:0]  req_out_flit,
    input  logic         rsp_in_valid,
    input  logic [39:0]  rsp_in_flit,
    output logic         rsp_out_valid,
    output logic [39:0]  rsp_out_flit,
    input  logic         dat_in_valid,
    input  logic [291:0] dat_in_flit,
    output logic         dat_out_valid,
    output logic [291:0] dat_out_flit,

    // stamp unit
    output logic         new_request,
    input  logic [9:0]   new_stamp,
    input  logic [10:0]  next_count,

    // tracker lookup
    output logic         lookup_valid,
    output logic [45:0]  lookup_address,
    output logic [10:0]  lookup_extended_stamp,
    output logic [3:0]   lookup_bounces,
    output logic [5:0]   lookup_requester,
    output logic [5:0]   lookup_txn,
    output logic         lookup_write,
    output logic         lookup_escalated,
    input  logic         bounce,

    // response injection
    input  logic         response_valid,
    input  logic [39:0]  response_flit,
    output logic         response_taken,

    // write data for the bank
    output logic         store_valid,
    output logic [5:0]   store_requester,
    output logic [5:0]   store_txn,
    output logic         store_beat,
    output logic [273:0] store_word,
    input  logic         stored,

    // read data injection
    input  logic         inject_valid,
    input  logic [291:0] inject_flit,
    output logic         inject_taken
);

    typedef struct packed {
        logic [4:0]  dest;
        logic [5:0]  requester;
        logic [5:0]  txn;
        logic        write;
        logic        retry;
        logic [3:0]  bounces;
        logic        stamped;
        logic [9:0]  stamp;
        logic [45:0] address;
    } request_flit_t;

    typedef struct packed {
        logic [4:0]   dest;
        logic [5:0]   requester;
        logic [5:0]   txn;
        logic         beat;
        logic [273:0] word;
    } data_flit_t;

    // request lane: entry register
    logic          req_entry_valid_q;
    request_flit_t req_entry_q;
    logic          req_entry_clk;

    always_ff @(posedge clk)
        req_entry_valid_q <= req_in_valid && !lane_clear;

    hop_clock_gate u_req_entry_gate (
        .clk         (clk),
        .enable      (req_in_valid),
        .test_enable (scan_enable),
        .gated_clk   (req_entry_clk)
    );

    always_ff @(posedge req_entry_clk)
        req_entry_q <= req_in_flit;

    // eject decode, stamp and threshold compare
    logic        req_eject;
    logic        req_escalated;
    logic [9:0]  req_stamp;
    logic [10:0] req_extended_stamp;

    assign req_eject     = req_entry_valid_q && stop_enable && !req_entry_q.retry && (req_entry_q.dest == stop_id);
    assign req_escalated = req_eject && (req_entry_q.bounces >= 4'd8);
    assign new_request   = req_eject && !req_entry_q.stamped;
    assign req_stamp     = new_request ? new_stamp : req_entry_q.stamp;

    // We extend the stamp by one bit to the value within 1023 below the counter's next value, whose difference
    // is the age, so that the tracker orders requests with one subtract and keeps no ages.
    assign req_extended_stamp = {next_count[10] ^ (req_stamp > next_count[9:0]), req_stamp};

    // request lane: lookup register
    logic          req_lookup_valid_q;
    logic          req_lookup_eject_q;
    logic          req_lookup_escalated_q;
    request_flit_t req_lookup_q;
    logic [10:0]   req_lookup_extended_stamp_q;
    logic          req_lookup_clk;
    logic          req_looked_up;

    always_ff @(posedge clk) begin
        req_lookup_valid_q     <= req_entry_valid_q && !lane_clear;
        req_lookup_eject_q     <= req_eject && !lane_clear;
        req_lookup_escalated_q <= req_escalated && !lane_clear;
    end

    hop_clock_gate u_req_lookup_gate (
        .clk         (clk),
        .enable      (req_entry_valid_q),
        .test_enable (scan_enable),
        .gated_clk   (req_lookup_clk)
    );

    always_ff @(posedge req_lookup_clk) begin
        req_lookup_q                <= req_entry_q;
        req_lookup_extended_stamp_q <= req_extended_stamp;
    end

    // A request ejected just before a reset reaches the lookup register in reset and passes unchanged.
    assign req_looked_up = req_lookup_valid_q && req_lookup_eject_q && !reset;

    assign lookup_valid          = req_looked_up;
    assign lookup_address        = req_lookup_q.address;
    assign lookup_extended_stamp = req_lookup_extended_stamp_q;
    assign lookup_bounces        = req_lookup_q.bounces;
    assign lookup_requester      = req_lookup_q.requester;
    assign lookup_txn            = req_lookup_q.txn;
    assign lookup_write          = req_lookup_q.write;
    assign lookup_escalated      = req_lookup_escalated_q;

    // retry in the request's own slot
    request_flit_t req_retry;

    always_comb begin
        req_retry         = req_lookup_q;
        req_retry.dest    = req_lookup_q.requester[5:1];
        req_retry.retry   = 1'b1;
        req_retry.stamped = 1'b1;
        req_retry.stamp   = req_lookup_extended_stamp_q[9:0];
        if (req_lookup_q.bounces != 4'd15)
            req_retry.bounces = req_lookup_q.bounces + 4'd1;
    end

    // request lane: exit register, written only by a full slot
    logic          req_leaves;
    logic          req_exit_valid_q;
    request_flit_t req_exit_q;
    logic          req_exit_clk;

    assign req_leaves = req_lookup_valid_q && (!req_looked_up || bounce);

    always_ff @(posedge clk)
        req_exit_valid_q <= req_leaves && !lane_clear;

    hop_clock_gate u_req_exit_gate (
        .clk         (clk),
        .enable      (req_leaves),
        .test_enable (scan_enable),
        .gated_clk   (req_exit_clk)
    );

    always_ff @(posedge req_exit_clk)
        req_exit_q <= req_looked_up ? req_retry : req_lookup_q;

    assign req_out_valid = req_exit_valid_q;
    assign req_out_flit  = req_exit_q;

    // response lane: entry register
    logic        rsp_entry_valid_q;
    logic [39:0] rsp_entry_q;
    logic        rsp_entry_clk;

    always_ff @(posedge clk)
        rsp_entry_valid_q <= rsp_in_valid && !lane_clear;

    hop_clock_gate u_rsp_entry_gate (
        .clk         (clk),
        .enable      (rsp_in_valid),
        .test_enable (scan_enable),
        .gated_clk   (rsp_entry_clk)
    );

    always_ff @(posedge rsp_entry_clk)
        rsp_entry_q <= rsp_in_flit;

    // response lane: exit register, with injection into an empty slot
    logic        rsp_leaves;
    logic        rsp_exit_valid_q;
    logic [39:0] rsp_exit_q;
    logic        rsp_exit_clk;

    assign response_taken = response_valid && !rsp_entry_valid_q && !reset;
    assign rsp_leaves     = rsp_entry_valid_q || response_taken;

    always_ff @(posedge clk)
        rsp_exit_valid_q <= rsp_leaves && !lane_clear;

    hop_clock_gate u_rsp_exit_gate (
        .clk         (clk),
        .enable      (rsp_leaves),
        .test_enable (scan_enable),
        .gated_clk   (rsp_exit_clk)
    );

    always_ff @(posedge rsp_exit_clk)
        rsp_exit_q <= rsp_entry_valid_q ? rsp_entry_q : response_flit;

    assign rsp_out_valid = rsp_exit_valid_q;
    assign rsp_out_flit  = rsp_exit_q;

    // data lane: entry register
    logic       dat_entry_valid_q;
    data_flit_t dat_entry_q;
    logic       dat_entry_clk;
    logic       dat_for_stop;

    always_ff @(posedge clk)
        dat_entry_valid_q <= dat_in_valid && !lane_clear;

    hop_clock_gate u_dat_entry_gate (
        .clk         (clk),
        .enable      (dat_in_valid),
        .test_enable (scan_enable),
        .gated_clk   (dat_entry_clk)
    );

    always_ff @(posedge dat_entry_clk)
        dat_entry_q <= dat_in_flit;

    // Data ejection ignores the stop enable, so writes accepted before a stop is disabled still complete.
    assign dat_for_stop = dat_entry_valid_q && (dat_entry_q.dest == stop_id);

    // data lane: match register, where the shadow decides whether the beat is stored
    logic       dat_match_valid_q;
    logic       dat_match_for_stop_q;
    data_flit_t dat_match_q;
    logic       dat_match_clk;

    always_ff @(posedge clk) begin
        dat_match_valid_q    <= dat_entry_valid_q && !lane_clear;
        dat_match_for_stop_q <= dat_for_stop && !lane_clear;
    end

    hop_clock_gate u_dat_match_gate (
        .clk         (clk),
        .enable      (dat_entry_valid_q),
        .test_enable (scan_enable),
        .gated_clk   (dat_match_clk)
    );

    always_ff @(posedge dat_match_clk)
        dat_match_q <= dat_entry_q;

    assign store_valid     = dat_match_valid_q && dat_match_for_stop_q && !reset;
    assign store_requester = dat_match_q.requester;
    assign store_txn       = dat_match_q.txn;
    assign store_beat      = dat_match_q.beat;
    assign store_word      = dat_match_q.word;

    // data lane: exit register, with read data injected into an empty slot
    logic         dat_passes;
    logic         dat_leaves;
    logic         dat_exit_valid_q;
    logic [291:0] dat_exit_q;
    logic         dat_exit_clk;

    assign dat_passes   = dat_match_valid_q && !stored;
    assign inject_taken = inject_valid && !dat_passes && !reset;
    assign dat_leaves   = dat_passes || inject_taken;

    always_ff @(posedge clk)
        dat_exit_valid_q <= dat_leaves && !lane_clear;

    hop_clock_gate u_dat_exit_gate (
        .clk         (clk),
        .enable      (dat_leaves),
        .test_enable (scan_enable),
        .gated_clk   (dat_exit_clk)
    );

    always_ff @(posedge dat_exit_clk)
        dat_exit_q <= dat_passes ? dat_match_q : inject_flit;

    assign dat_out_valid = dat_exit_valid_q;
    assign dat_out_flit  = dat_exit_q;

endmodule

`default_nettype wire

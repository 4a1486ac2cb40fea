`default_nettype none

// Tracker of the lines that this slice is ordering, one entry per live line. Each cycle it takes one lookup
// from each ring stop, orders it against the entry that holds its line and against the other lookup, and
// either gives it a free entry of its own half or bounces it. Match, age compare, decision and entry update
// close in one cycle, because a same-line lookup in the next cycle must see the result. The arbiter's pick,
// completions, read beats, the data shadows and the response lanes move entries through their other states.
module hop_tracker #(
    parameter int TRACKER_DEPTH = 32
) (
    input  logic                             clk,
    input  logic                             reset,
    input  logic                             scan_enable,
    input  logic                             accept_enable,
    input  logic [4:0]                       stop_id,
    input  logic [10:0]                      stamp_count,
    input  logic [1:0]                       stamp_advance,

    // CW lookup
    input  logic                             cw_lookup_valid,
    input  logic [45:0]                      cw_lookup_address,
    input  logic [10:0]                      cw_lookup_extended_stamp,
    input  logic [3:0]                       cw_lookup_bounces,
    input  logic [5:0]                       cw_lookup_requester,
    input  logic [5:0]                       cw_lookup_txn,
    input  logic                             cw_lookup_write,
    input  logic                             cw_lookup_escalated,
    output logic                             cw_bounce,

    // CCW lookup
    input  logic                             ccw_lookup_valid,
    input  logic [45:0]                      ccw_lookup_address,
    input  logic [10:0]                      ccw_lookup_extended_stamp,
    input  logic [3:0]                       ccw_lookup_bounces,
    input  logic [5:0]                       ccw_lookup_requester,
    input  logic [5:0]                       ccw_lookup_txn,
    input  logic                             ccw_lookup_write,
    input  logic                             ccw_lookup_escalated,
    output logic                             ccw_bounce,

    // slice arbiter and slice answers
    input  logic [TRACKER_DEPTH-1:0]         candidate,
    input  logic                             select_go,
    input  logic                             cpl_done_valid,
    input  logic [4:0]                       cpl_done_entry,
    input  logic                             cpl_retry_valid,
    input  logic [4:0]                       cpl_retry_entry,
    input  logic                             cw_read_done_valid,
    input  logic [4:0]                       cw_read_done_entry,
    input  logic                             ccw_read_done_valid,
    input  logic [4:0]                       ccw_read_done_entry,

    // write data shadows
    input  logic [TRACKER_DEPTH-1:0]         data_complete,

    // entry contents
    output logic [TRACKER_DEPTH-1:0]         entry_waiting_data,
    output logic [TRACKER_DEPTH-1:0]         entry_ready,
    output logic [TRACKER_DEPTH-1:0]         entry_issued,
    output logic [TRACKER_DEPTH-1:0]         entry_write,
    output logic [TRACKER_DEPTH-1:0]         entry_escalated,
    output logic [TRACKER_DEPTH-1:0][45:0]   entry_address,
    output logic [TRACKER_DEPTH-1:0][9:0]    entry_stamp,
    output logic [TRACKER_DEPTH-1:0][3:0]    entry_bounces,
    output logic [TRACKER_DEPTH-1:0][5:0]    entry_requester,
    output logic [TRACKER_DEPTH-1:0][5:0]    entry_txn,

    // responses of CW entries (to the CCW lane) and of CCW entries (to the CW lane)
    output logic                             cw_response_valid,
    output logic [39:0]                      cw_response_flit,
    input  logic                             cw_response_taken,
    output logic                             ccw_response_valid,
    output logic [39:0]                      ccw_response_flit,
    input  logic                             ccw_response_taken,

    // status and counter events
    output logic                             cw_reserved,
    output logic                             ccw_reserved,
    output logic [1:0]                       count_accepted,
    output logic [1:0]                       count_bounced,
    output logic [1:0]                       count_displaced,
    output logic [1:0]                       count_escalated
);

    localparam int HALF = TRACKER_DEPTH / 2;

    typedef enum logic [2:0] {
        FREE    = 3'd0,
        DATA    = 3'd1,
        READY   = 3'd2,
        ISSUED  = 3'd3,
        RESPOND = 3'd4
    } entry_state_t;

    typedef struct packed {
        logic [45:0] address;
        logic [10:0] extended_stamp;
        logic [3:0]  bounces;
        logic        escalated;
        logic [5:0]  requester;
        logic [5:0]  txn;
        logic        write;
    } entry_payload_t;

    typedef struct packed {
        logic [4:0]  dest;
        logic [5:0]  requester;
        logic [5:0]  txn;
        logic        kind;
        logic [9:0]  stamp;
        logic [3:0]  bounces;
        logic [4:0]  home;
        logic [2:0]  reserved;
    } response_flit_t;

    // a is older than b when (b - a) mod 2048 lies between 1 and 1023. We compare the low bits instead of
    // subtracting, because synthesis builds each subtract as a full carry-lookahead adder, which made the
    // tracker alone about 3,000 cells larger.
    function automatic logic stamp_older(input logic [10:0] a, input logic [10:0] b);
        logic below;
        logic same;
        below = a[9:0] < b[9:0];
        same  = a[9:0] == b[9:0];
        return (a[10] ^ b[10]) ? !(below || same) : below;
    endfunction

    // An age reaches 1024 when the counter comes to the extended stamp with its top bit inverted. The counter
    // can step two at once, so the counter's next two values are both compared, qualified by the advance.
    function automatic logic age_stops(input logic [10:0] extended_stamp, input logic [10:0] count_one,
                                       input logic [10:0] count_two, input logic [1:0] advance);
        logic [10:0] limit;
        limit = {~extended_stamp[10], extended_stamp[9:0]};
        return (advance != 2'd0 && limit == count_one) || (advance == 2'd2 && limit == count_two);
    endfunction

    function automatic logic [HALF-1:0] lowest_one(input logic [HALF-1:0] bits);
        return bits & (~bits + 1'b1);
    endfunction

    function automatic logic [3:0] bounce_increment(input logic [3:0] bounces);
        return (bounces == 4'd15) ? bounces : bounces + 4'd1;
    endfunction

    // entry state as seen by this cycle's lookups
    logic [TRACKER_DEPTH-1:0] entry_free;
    logic [TRACKER_DEPTH-1:0] entry_live;
    logic [TRACKER_DEPTH-1:0] entry_respond;
    logic [TRACKER_DEPTH-1:0] entry_retry_response;

    // extended stamps of the entries, and whether each has reached the age of 1024
    logic [TRACKER_DEPTH-1:0][10:0] entry_extended_stamp;
    logic [TRACKER_DEPTH-1:0]       entry_age_stopped;

    // address and age compares, every entry against both lookups in parallel
    logic [TRACKER_DEPTH-1:0] cw_hit;
    logic [TRACKER_DEPTH-1:0] cw_older_than_entry;
    logic [TRACKER_DEPTH-1:0] cw_equal_age_entry;
    logic [TRACKER_DEPTH-1:0] ccw_hit;
    logic [TRACKER_DEPTH-1:0] ccw_older_than_entry;
    logic [TRACKER_DEPTH-1:0] ccw_equal_age_entry;

    for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_compare
        logic cw_entry_older;
        logic cw_entry_equal;
        logic ccw_entry_older;
        logic ccw_entry_equal;

        hop_age_compare u_cw_age (
            .a     (cw_lookup_extended_stamp),
            .b     (entry_extended_stamp[i]),
            .older (cw_entry_older),
            .equal (cw_entry_equal)
        );

        hop_age_compare u_ccw_age (
            .a     (ccw_lookup_extended_stamp),
            .b     (entry_extended_stamp[i]),
            .older (ccw_entry_older),
            .equal (ccw_entry_equal)
        );

        assign cw_hit[i]               = entry_live[i] && (entry_address[i] == cw_lookup_address);
        assign cw_older_than_entry[i]  = !entry_age_stopped[i] && cw_entry_older;
        assign cw_equal_age_entry[i]   = !entry_age_stopped[i] && cw_entry_equal;
        assign ccw_hit[i]              = entry_live[i] && (entry_address[i] == ccw_lookup_address);
        assign ccw_older_than_entry[i] = !entry_age_stopped[i] && ccw_entry_older;
        assign ccw_equal_age_entry[i]  = !entry_age_stopped[i] && ccw_entry_equal;
    end

    // OR trees down to one set of signals per lookup. At most one live entry holds a line, so each
    // signal describes that one entry, and the rule is applied once after the reduction.
    logic cw_hit_any;
    logic cw_hit_blocked;
    logic cw_older_than_table;
    logic cw_equal_age_table;
    logic cw_table_escalated;
    logic ccw_hit_any;
    logic ccw_hit_blocked;
    logic ccw_older_than_table;
    logic ccw_equal_age_table;
    logic ccw_table_escalated;

    // The arbiter's go depends on sl_req_ready, so it joins the reduction at its last gate.
    assign cw_hit_any           = |cw_hit;
    assign cw_hit_blocked       = (|(cw_hit & entry_issued)) || (select_go && (|(cw_hit & candidate)));
    assign cw_older_than_table  = |(cw_hit & cw_older_than_entry);
    assign cw_equal_age_table   = |(cw_hit & cw_equal_age_entry);
    assign cw_table_escalated   = |(cw_hit & entry_escalated);
    assign ccw_hit_any          = |ccw_hit;
    assign ccw_hit_blocked      = (|(ccw_hit & entry_issued)) || (select_go && (|(ccw_hit & candidate)));
    assign ccw_older_than_table = |(ccw_hit & ccw_older_than_entry);
    assign ccw_equal_age_table  = |(ccw_hit & ccw_equal_age_entry);
    assign ccw_table_escalated  = |(ccw_hit & entry_escalated);

    // CW against CCW
    logic cw_ccw_same_line;
    logic ccw_older_than_cw;
    logic cw_ccw_equal_age;

    assign cw_ccw_same_line  = cw_lookup_valid && ccw_lookup_valid && (cw_lookup_address == ccw_lookup_address);
    assign ccw_older_than_cw = stamp_older(ccw_lookup_extended_stamp, cw_lookup_extended_stamp);
    assign cw_ccw_equal_age  = ccw_lookup_extended_stamp == cw_lookup_extended_stamp;

    // decision points
    logic cw_wins_table;
    logic ccw_wins_table;
    logic cw_wins_ccw;

    assign cw_wins_table  = cw_older_than_table || (cw_equal_age_table && cw_lookup_escalated && !cw_table_escalated);
    assign ccw_wins_table = ccw_older_than_table || (ccw_equal_age_table && ccw_lookup_escalated && !ccw_table_escalated);
    assign cw_wins_ccw    = !(ccw_older_than_cw || (cw_ccw_equal_age && ccw_lookup_escalated && !cw_lookup_escalated));

    // free entries and reservations of each half
    logic [HALF-1:0] cw_free_pick;
    logic [HALF-1:0] ccw_free_pick;
    logic            cw_free_any;
    logic            ccw_free_any;
    logic            cw_free_two;
    logic            ccw_free_two;
    logic            cw_reserved_q;
    logic [5:0]      cw_reserved_requester_q;
    logic [5:0]      cw_reserved_txn_q;
    logic            ccw_reserved_q;
    logic [5:0]      ccw_reserved_requester_q;
    logic [5:0]      ccw_reserved_txn_q;
    logic            cw_owner;
    logic            ccw_owner;
    logic            cw_reservation_allows;
    logic            ccw_reservation_allows;

    assign cw_free_pick  = lowest_one(entry_free[HALF-1:0]);
    assign ccw_free_pick = lowest_one(entry_free[TRACKER_DEPTH-1:HALF]);
    assign cw_free_any   = |entry_free[HALF-1:0];
    assign ccw_free_any  = |entry_free[TRACKER_DEPTH-1:HALF];
    assign cw_free_two   = |(entry_free[HALF-1:0] & ~cw_free_pick);
    assign ccw_free_two  = |(entry_free[TRACKER_DEPTH-1:HALF] & ~ccw_free_pick);

    // A reserved half keeps its last free entry for the owner, and serves every other lookup while two are free.
    assign cw_owner               = cw_reserved_requester_q == cw_lookup_requester && cw_reserved_txn_q == cw_lookup_txn;
    assign ccw_owner              = ccw_reserved_requester_q == ccw_lookup_requester && ccw_reserved_txn_q == ccw_lookup_txn;
    assign cw_reservation_allows  = !cw_reserved_q || cw_owner || cw_free_two;
    assign ccw_reservation_allows = !ccw_reserved_q || ccw_owner || ccw_free_two;

    // lookup outcome
    logic cw_contends;
    logic cw_may_enter;
    logic cw_takes_entry;
    logic cw_displaces;
    logic cw_reserves;
    logic ccw_contends;
    logic ccw_may_enter;
    logic ccw_takes_entry;
    logic ccw_displaces;
    logic ccw_reserves;

    assign cw_contends     = cw_lookup_valid && accept_enable && !(cw_ccw_same_line && !cw_wins_ccw);
    assign cw_may_enter    = cw_contends && !cw_hit_blocked && (!cw_hit_any || cw_wins_table);
    assign cw_takes_entry  = cw_may_enter && cw_free_any && cw_reservation_allows;
    assign cw_displaces    = cw_takes_entry && cw_hit_any;
    assign cw_reserves     = cw_may_enter && !cw_free_any && cw_lookup_escalated && !cw_reserved_q;
    assign cw_bounce       = cw_lookup_valid && !cw_takes_entry;

    assign ccw_contends    = ccw_lookup_valid && accept_enable && !(cw_ccw_same_line && cw_wins_ccw);
    assign ccw_may_enter   = ccw_contends && !ccw_hit_blocked && (!ccw_hit_any || ccw_wins_table);
    assign ccw_takes_entry = ccw_may_enter && ccw_free_any && ccw_reservation_allows;
    assign ccw_displaces   = ccw_takes_entry && ccw_hit_any;
    assign ccw_reserves    = ccw_may_enter && !ccw_free_any && ccw_lookup_escalated && !ccw_reserved_q;
    assign ccw_bounce      = ccw_lookup_valid && !ccw_takes_entry;

    // reservations
    always_ff @(posedge clk) begin
        if (reset) begin
            cw_reserved_q  <= 1'b0;
            ccw_reserved_q <= 1'b0;
        end else begin
            if (cw_reserves)
                cw_reserved_q <= 1'b1;
            else if (cw_takes_entry && cw_owner)
                cw_reserved_q <= 1'b0;
            if (ccw_reserves)
                ccw_reserved_q <= 1'b1;
            else if (ccw_takes_entry && ccw_owner)
                ccw_reserved_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (cw_reserves) begin
            cw_reserved_requester_q <= cw_lookup_requester;
            cw_reserved_txn_q       <= cw_lookup_txn;
        end
        if (ccw_reserves) begin
            ccw_reserved_requester_q <= ccw_lookup_requester;
            ccw_reserved_txn_q       <= ccw_lookup_txn;
        end
    end

    assign cw_reserved  = cw_reserved_q;
    assign ccw_reserved = ccw_reserved_q;

    // payload that each half's lookup writes into a new entry
    entry_payload_t cw_payload;
    entry_payload_t ccw_payload;

    assign cw_payload.address        = cw_lookup_address;
    assign cw_payload.extended_stamp = cw_lookup_extended_stamp;
    assign cw_payload.bounces        = cw_lookup_bounces;
    assign cw_payload.escalated      = cw_lookup_escalated;
    assign cw_payload.requester      = cw_lookup_requester;
    assign cw_payload.txn            = cw_lookup_txn;
    assign cw_payload.write          = cw_lookup_write;

    assign ccw_payload.address        = ccw_lookup_address;
    assign ccw_payload.extended_stamp = ccw_lookup_extended_stamp;
    assign ccw_payload.bounces        = ccw_lookup_bounces;
    assign ccw_payload.escalated      = ccw_lookup_escalated;
    assign ccw_payload.requester      = ccw_lookup_requester;
    assign ccw_payload.txn            = ccw_lookup_txn;
    assign ccw_payload.write          = ccw_lookup_write;

    // responses: lowest-numbered entry in Respond of each half
    logic [HALF-1:0] cw_response_pick;
    logic [HALF-1:0] ccw_response_pick;

    assign cw_response_pick   = lowest_one(entry_respond[HALF-1:0]);
    assign ccw_response_pick  = lowest_one(entry_respond[TRACKER_DEPTH-1:HALF]);
    assign cw_response_valid  = |entry_respond[HALF-1:0];
    assign ccw_response_valid = |entry_respond[TRACKER_DEPTH-1:HALF];

    response_flit_t cw_response;
    response_flit_t ccw_response;

    always_comb begin
        cw_response  = '0;
        ccw_response = '0;
        for (int i = 0; i < HALF; i++) begin
            if (cw_response_pick[i]) begin
                cw_response.requester = cw_response.requester | entry_requester[i];
                cw_response.txn       = cw_response.txn | entry_txn[i];
                cw_response.kind      = cw_response.kind | entry_retry_response[i];
                if (entry_retry_response[i]) begin
                    cw_response.stamp   = cw_response.stamp | entry_stamp[i];
                    cw_response.bounces = cw_response.bounces | bounce_increment(entry_bounces[i]);
                end
            end
            if (ccw_response_pick[i]) begin
                ccw_response.requester = ccw_response.requester | entry_requester[HALF + i];
                ccw_response.txn       = ccw_response.txn | entry_txn[HALF + i];
                ccw_response.kind      = ccw_response.kind | entry_retry_response[HALF + i];
                if (entry_retry_response[HALF + i]) begin
                    ccw_response.stamp   = ccw_response.stamp | entry_stamp[HALF + i];
                    ccw_response.bounces = ccw_response.bounces | bounce_increment(entry_bounces[HALF + i]);
                end
            end
        end
        cw_response.dest  = cw_response.requester[5:1];
        cw_response.home  = stop_id;
        ccw_response.dest = ccw_response.requester[5:1];
        ccw_response.home = stop_id;
    end

    assign cw_response_flit  = cw_response;
    assign ccw_response_flit = ccw_response;

    // age flag steps, shared by every entry
    logic [10:0] count_one;
    logic [10:0] count_two;
    logic        cw_lookup_age_stops;
    logic        ccw_lookup_age_stops;

    assign count_one            = stamp_count + 11'd1;
    assign count_two            = stamp_count + 11'd2;
    assign cw_lookup_age_stops  = age_stops(cw_lookup_extended_stamp, count_one, count_two, stamp_advance);
    assign ccw_lookup_age_stops = age_stops(ccw_lookup_extended_stamp, count_one, count_two, stamp_advance);

    // age flag clocks of each half
    logic cw_age_enable;
    logic ccw_age_enable;
    logic cw_age_clk;
    logic ccw_age_clk;

    // The lookup's valid opens the gate too, because an entry allocated in a cycle with no advance must still
    // clear the flag that it kept while free.
    assign cw_age_enable  = cw_lookup_valid || (stamp_advance != 2'd0);
    assign ccw_age_enable = ccw_lookup_valid || (stamp_advance != 2'd0);

    hop_clock_gate u_cw_age_gate (
        .clk         (clk),
        .enable      (cw_age_enable),
        .test_enable (scan_enable),
        .gated_clk   (cw_age_clk)
    );

    hop_clock_gate u_ccw_age_gate (
        .clk         (clk),
        .enable      (ccw_age_enable),
        .test_enable (scan_enable),
        .gated_clk   (ccw_age_clk)
    );

    // entries
    for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_entry
        localparam bit CCW_HALF = i >= HALF;
        localparam int LOCAL    = CCW_HALF ? i - HALF : i;

        entry_state_t   state_q;
        entry_state_t   state_next;
        logic           retry_response_q;
        entry_payload_t payload_q;
        logic           payload_clk;
        logic           allocate;
        logic           displaced;
        logic           selected;
        logic           completed;
        logic           replayed;
        logic           read_done;
        logic           response_sent;
        logic           lookup_write;
        logic           lookup_age_stops;
        logic           age_clk;
        logic           age_stops_now;
        logic           age_stopped_q;

        if (CCW_HALF) begin : g_ccw
            assign allocate         = ccw_takes_entry && ccw_free_pick[LOCAL];
            assign read_done        = ccw_read_done_valid && (ccw_read_done_entry == 5'(i));
            assign response_sent    = ccw_response_taken && ccw_response_pick[LOCAL];
            assign lookup_write     = ccw_lookup_write;
            assign lookup_age_stops = ccw_lookup_age_stops;
            assign age_clk          = ccw_age_clk;
        end else begin : g_cw
            assign allocate         = cw_takes_entry && cw_free_pick[LOCAL];
            assign read_done        = cw_read_done_valid && (cw_read_done_entry == 5'(i));
            assign response_sent    = cw_response_taken && cw_response_pick[LOCAL];
            assign lookup_write     = cw_lookup_write;
            assign lookup_age_stops = cw_lookup_age_stops;
            assign age_clk          = cw_age_clk;
        end

        assign displaced = (cw_displaces && cw_hit[i]) || (ccw_displaces && ccw_hit[i]);
        assign selected  = select_go && candidate[i];
        assign completed = cpl_done_valid && (cpl_done_entry == 5'(i));
        assign replayed  = cpl_retry_valid && (cpl_retry_entry == 5'(i));

        // A selected entry is never displaced, because a lookup that hits it is bounced.
        always_comb begin
            state_next = state_q;
            case (state_q)
                FREE: begin
                    if (allocate && lookup_write)
                        state_next = DATA;
                    else if (allocate)
                        state_next = READY;
                end
                DATA: begin
                    if (displaced)
                        state_next = RESPOND;
                    else if (data_complete[i])
                        state_next = READY;
                end
                READY: begin
                    if (displaced)
                        state_next = RESPOND;
                    else if (selected)
                        state_next = ISSUED;
                end
                ISSUED: begin
                    if (completed)
                        state_next = RESPOND;
                    else if (read_done)
                        state_next = FREE;
                    else if (replayed)
                        state_next = READY;
                end
                RESPOND: begin
                    if (response_sent)
                        state_next = FREE;
                end
                default: state_next = FREE;
            endcase
        end

        always_ff @(posedge clk) begin
            if (reset)
                state_q <= FREE;
            else
                state_q <= state_next;
        end

        always_ff @(posedge clk) begin
            if (displaced)
                retry_response_q <= 1'b1;
            else if (completed)
                retry_response_q <= 1'b0;
        end

        // payload, written only when the entry is allocated
        hop_clock_gate u_payload_gate (
            .clk         (clk),
            .enable      (allocate),
            .test_enable (scan_enable),
            .gated_clk   (payload_clk)
        );

        always_ff @(posedge payload_clk)
            payload_q <= CCW_HALF ? ccw_payload : cw_payload;

        // A free entry takes its half's lookup test whether or not the lookup takes it, so allocation stays off
        // this path. The flag then holds until the entry is free again.
        assign age_stops_now = entry_free[i] ? lookup_age_stops
                                             : age_stops(payload_q.extended_stamp, count_one, count_two, stamp_advance);

        always_ff @(posedge age_clk)
            age_stopped_q <= age_stops_now || (age_stopped_q && !entry_free[i]);

        assign entry_free[i]           = state_q == FREE;
        assign entry_live[i]           = (state_q == DATA) || (state_q == READY) || (state_q == ISSUED);
        assign entry_respond[i]        = state_q == RESPOND;
        assign entry_retry_response[i] = retry_response_q;
        assign entry_extended_stamp[i] = payload_q.extended_stamp;
        assign entry_age_stopped[i]    = age_stopped_q;
        assign entry_waiting_data[i]   = state_q == DATA;
        assign entry_ready[i]          = state_q == READY;
        assign entry_issued[i]         = state_q == ISSUED;
        assign entry_write[i]          = payload_q.write;
        assign entry_escalated[i]      = payload_q.escalated;
        assign entry_address[i]        = payload_q.address;
        assign entry_stamp[i]          = payload_q.extended_stamp[9:0];
        assign entry_bounces[i]        = payload_q.bounces;
        assign entry_requester[i]      = payload_q.requester;
        assign entry_txn[i]            = payload_q.txn;
    end

    // counter events
    always_ff @(posedge clk) begin
        if (reset) begin
            count_accepted  <= '0;
            count_bounced   <= '0;
            count_displaced <= '0;
            count_escalated <= '0;
        end else begin
            count_accepted  <= 2'(cw_takes_entry) + 2'(ccw_takes_entry);
            count_bounced   <= 2'(cw_bounce) + 2'(ccw_bounce);
            count_displaced <= 2'(cw_displaces) + 2'(ccw_displaces);
            count_escalated <= 2'(cw_lookup_valid && cw_lookup_escalated) + 2'(ccw_lookup_valid && ccw_lookup_escalated);
        end
    end

endmodule

`default_nettype wire

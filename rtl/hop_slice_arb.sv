`default_nettype none

// Slice request arbiter, completion handling, and the slice flush handshake with the reset epoch. Each
// cycle in which the request register is empty or is being taken it moves one Ready entry to Issued:
// escalated entries first, the halves alternating when both have a candidate, and round robin within a
// half. The pick is computed from registered state only and sl_req_ready joins at the end, so the tracker
// can bounce a lookup that hits the picked entry in the same update. Completions are registered, checked
// against their entry, and finish or replay it.
module hop_slice_arb #(
    parameter int TRACKER_DEPTH = 32
) (
    input  logic                             clk,
    input  logic                             reset,
    input  logic                             scan_enable,
    input  logic                             rr_in_reset,
    output logic                             flush_done,
    output logic                             epoch,

    // tracker entries
    input  logic [TRACKER_DEPTH-1:0]         entry_ready,
    input  logic [TRACKER_DEPTH-1:0]         entry_issued,
    input  logic [TRACKER_DEPTH-1:0]         entry_write,
    input  logic [TRACKER_DEPTH-1:0]         entry_escalated,
    input  logic [TRACKER_DEPTH-1:0][45:0]   entry_address,
    input  logic [TRACKER_DEPTH-1:0][9:0]    entry_stamp,
    input  logic [TRACKER_DEPTH-1:0][3:0]    entry_bounces,
    input  logic [TRACKER_DEPTH-1:0][5:0]    entry_requester,
    input  logic [TRACKER_DEPTH-1:0][5:0]    entry_txn,
    output logic [TRACKER_DEPTH-1:0]         candidate,
    output logic                             select_go,

    // slice request port
    output logic                             sl_req_valid,
    input  logic                             sl_req_ready,
    output logic [95:0]                      sl_req_data,

    // slice completion port
    input  logic                             sl_cpl_valid,
    output logic                             sl_cpl_ready,
    input  logic [5:0]                       sl_cpl_tag,
    input  logic                             sl_cpl_status,
    output logic                             cpl_done_valid,
    output logic [4:0]                       cpl_done_entry,
    output logic                             cpl_retry_valid,
    output logic [4:0]                       cpl_retry_entry,

    // slice flush handshake
    output logic                             sl_flush_req,
    input  logic                             sl_flush_ack,

    // write-beat queues
    output logic                             cw_write_issue_valid,
    output logic [5:0]                       cw_write_issue_tag,
    output logic                             ccw_write_issue_valid,
    output logic [5:0]                       ccw_write_issue_tag,
    input  logic                             cw_write_beat_sent,
    input  logic                             ccw_write_beat_sent,

    // counter events
    output logic                             count_replayed,
    output logic                             count_stale
);

    localparam int HALF              = TRACKER_DEPTH / 2;
    localparam int WRITE_QUEUE_BEATS = 8;

    typedef struct packed {
        logic        direction;
        logic        escalated;
        logic [3:0]  bounces;
        logic [9:0]  stamp;
        logic [5:0]  txn;
        logic [5:0]  requester;
        logic [5:0]  tag;
        logic        write;
        logic [45:0] address;
    } slice_request_t;

    function automatic logic [HALF-1:0] lowest_one(input logic [HALF-1:0] bits);
        return bits & (~bits + 1'b1);
    endfunction

    // round robin from the entry after the last one selected
    function automatic logic [HALF-1:0] round_robin(input logic [HALF-1:0] requests, input logic [3:0] last);
        logic [HALF-1:0] after_last;
        logic [HALF-1:0] upper;
        for (int j = 0; j < HALF; j++)
            after_last[j] = 4'(j) > last;
        upper = requests & after_last;
        return (|upper) ? lowest_one(upper) : lowest_one(requests);
    endfunction

    // Reset epoch. It has no reset of its own: it flips as each rst_n reset ends, so that slice tags from
    // before the reset no longer match. A reset in which the register-ring domain was also seen in reset,
    // such as the power-on reset, leaves it 0 instead, so that it is defined from then on.
    logic reset_delayed_q;
    logic rr_reset_seen_q;
    logic epoch_q;

    always_ff @(posedge clk) begin
        reset_delayed_q <= reset;
        if (reset && !reset_delayed_q)
            rr_reset_seen_q <= rr_in_reset;
        else if (reset)
            rr_reset_seen_q <= rr_reset_seen_q || rr_in_reset;
        if (reset_delayed_q && !reset)
            epoch_q <= rr_reset_seen_q ? 1'b0 : !epoch_q;
    end

    assign epoch = epoch_q;

    // slice flush handshake
    typedef enum logic [1:0] {
        FLUSH_WAIT_IDLE    = 2'd0,
        FLUSH_REQUEST      = 2'd1,
        FLUSH_WAIT_RELEASE = 2'd2,
        FLUSH_DONE         = 2'd3
    } flush_state_t;

    flush_state_t flush_state_q;
    logic         flush_ack_q;
    logic         flush_request_q;
    logic         flush_done_q;

    always_ff @(posedge clk)
        flush_ack_q <= sl_flush_ack;

    always_ff @(posedge clk) begin
        if (reset) begin
            flush_state_q   <= FLUSH_WAIT_IDLE;
            flush_request_q <= 1'b0;
            flush_done_q    <= 1'b0;
        end else begin
            case (flush_state_q)
                FLUSH_WAIT_IDLE: begin
                    if (!flush_ack_q) begin
                        flush_state_q   <= FLUSH_REQUEST;
                        flush_request_q <= 1'b1;
                    end
                end
                FLUSH_REQUEST: begin
                    if (flush_ack_q) begin
                        flush_state_q   <= FLUSH_WAIT_RELEASE;
                        flush_request_q <= 1'b0;
                    end
                end
                FLUSH_WAIT_RELEASE: begin
                    if (!flush_ack_q) begin
                        flush_state_q <= FLUSH_DONE;
                        flush_done_q  <= 1'b1;
                    end
                end
                default: ;
            endcase
        end
    end

    // Masked in the first cycle of a reset, before the register itself is cleared.
    assign sl_flush_req = flush_request_q && !reset;
    assign flush_done   = flush_done_q;

    // write-beat queue room per direction, counted in beats from selection to transfer
    logic [3:0] cw_committed_q;
    logic [3:0] ccw_committed_q;
    logic       cw_write_room;
    logic       ccw_write_room;

    assign cw_write_room  = cw_committed_q <= 4'(WRITE_QUEUE_BEATS - 2);
    assign ccw_write_room = ccw_committed_q <= 4'(WRITE_QUEUE_BEATS - 2);

    // candidates
    logic [TRACKER_DEPTH-1:0] write_blocked;
    logic [TRACKER_DEPTH-1:0] eligible;
    logic [TRACKER_DEPTH-1:0] contenders;
    logic                     escalated_first;
    logic [HALF-1:0]          cw_contenders;
    logic [HALF-1:0]          ccw_contenders;
    logic [HALF-1:0]          cw_pick;
    logic [HALF-1:0]          ccw_pick;
    logic                     choose_ccw;
    logic                     any_contender;
    logic [3:0]               cw_last_q;
    logic [3:0]               ccw_last_q;
    logic                     last_was_ccw_q;

    assign write_blocked   = entry_write & {{(TRACKER_DEPTH - HALF){!ccw_write_room}}, {HALF{!cw_write_room}}};
    assign eligible        = entry_ready & ~write_blocked & {TRACKER_DEPTH{flush_done_q}};
    assign escalated_first = |(eligible & entry_escalated);
    assign contenders      = escalated_first ? (eligible & entry_escalated) : eligible;
    assign cw_contenders   = contenders[HALF-1:0];
    assign ccw_contenders  = contenders[TRACKER_DEPTH-1:HALF];
    assign cw_pick         = round_robin(cw_contenders, cw_last_q);
    assign ccw_pick        = round_robin(ccw_contenders, ccw_last_q);
    assign choose_ccw      = (|ccw_contenders) && (!(|cw_contenders) || !last_was_ccw_q);
    assign any_contender   = |contenders;
    assign candidate       = choose_ccw ? {ccw_pick, HALF'(0)} : {HALF'(0), cw_pick};

    // selection
    logic           sl_req_valid_q;
    logic           selected;
    logic [4:0]     pick_entry;
    logic [3:0]     pick_local;
    slice_request_t pick_request;

    assign select_go = !sl_req_valid_q || sl_req_ready;
    assign selected  = select_go && any_contender;

    always_comb begin
        pick_entry   = '0;
        pick_request = '0;
        for (int i = 0; i < TRACKER_DEPTH; i++) begin
            if (candidate[i]) begin
                pick_entry             = pick_entry | 5'(i);
                pick_request.escalated = pick_request.escalated | entry_escalated[i];
                pick_request.bounces   = pick_request.bounces | entry_bounces[i];
                pick_request.stamp     = pick_request.stamp | entry_stamp[i];
                pick_request.txn       = pick_request.txn | entry_txn[i];
                pick_request.requester = pick_request.requester | entry_requester[i];
                pick_request.write     = pick_request.write | entry_write[i];
                pick_request.address   = pick_request.address | entry_address[i];
            end
        end
        pick_request.direction = choose_ccw;
        pick_request.tag       = {epoch_q, pick_entry};
    end

    assign pick_local = choose_ccw ? 4'(pick_entry - 5'(HALF)) : pick_entry[3:0];

    always_ff @(posedge clk) begin
        if (reset) begin
            sl_req_valid_q <= 1'b0;
            cw_last_q      <= 4'(HALF - 1);
            ccw_last_q     <= 4'(HALF - 1);
            last_was_ccw_q <= 1'b1;
        end else begin
            if (select_go)
                sl_req_valid_q <= any_contender;
            if (selected) begin
                if (choose_ccw)
                    ccw_last_q <= pick_local;
                else
                    cw_last_q <= pick_local;
                last_was_ccw_q <= choose_ccw;
            end
        end
    end

    // request register, loaded only on a selection
    slice_request_t sl_req_q;
    logic           sl_req_clk;

    hop_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (selected),
        .test_enable (scan_enable),
        .gated_clk   (sl_req_clk)
    );

    always_ff @(posedge sl_req_clk)
        sl_req_q <= pick_request;

    // Valid is masked in the first cycle of a reset, before the register itself is cleared.
    assign sl_req_valid = sl_req_valid_q && !reset;
    assign sl_req_data  = {15'd0, sl_req_q};

    // writes handed to the write-beat queues, whose bank reads start while the request is on the port
    logic cw_write_selected;
    logic ccw_write_selected;

    assign cw_write_selected     = selected && pick_request.write && !choose_ccw;
    assign ccw_write_selected    = selected && pick_request.write && choose_ccw;
    assign cw_write_issue_valid  = cw_write_selected;
    assign cw_write_issue_tag    = pick_request.tag;
    assign ccw_write_issue_valid = ccw_write_selected;
    assign ccw_write_issue_tag   = pick_request.tag;

    always_ff @(posedge clk) begin
        if (reset) begin
            cw_committed_q  <= '0;
            ccw_committed_q <= '0;
        end else begin
            cw_committed_q  <= cw_committed_q + (cw_write_selected ? 4'd2 : 4'd0) - 4'(cw_write_beat_sent);
            ccw_committed_q <= ccw_committed_q + (ccw_write_selected ? 4'd2 : 4'd0) - 4'(ccw_write_beat_sent);
        end
    end

    // completion input register
    logic       cpl_valid_q;
    logic [5:0] cpl_tag_q;
    logic       cpl_status_q;

    assign sl_cpl_ready = !reset;

    always_ff @(posedge clk) begin
        if (reset)
            cpl_valid_q <= 1'b0;
        else
            cpl_valid_q <= sl_cpl_valid;
    end

    always_ff @(posedge clk) begin
        if (sl_cpl_valid) begin
            cpl_tag_q    <= sl_cpl_tag;
            cpl_status_q <= sl_cpl_status;
        end
    end

    // completion check: current epoch, entry Issued, and a retry or the done of a write
    logic [4:0] cpl_entry;
    logic       cpl_fits;

    assign cpl_entry = cpl_tag_q[4:0];
    assign cpl_fits  = flush_done_q
                    && (cpl_tag_q[5] == epoch_q)
                    && ({1'b0, cpl_entry} < 6'(TRACKER_DEPTH))
                    && entry_issued[cpl_entry]
                    && (cpl_status_q || entry_write[cpl_entry]);

    assign cpl_done_valid  = cpl_valid_q && cpl_fits && !cpl_status_q;
    assign cpl_done_entry  = cpl_entry;
    assign cpl_retry_valid = cpl_valid_q && cpl_fits && cpl_status_q;
    assign cpl_retry_entry = cpl_entry;

    always_ff @(posedge clk) begin
        if (reset) begin
            count_replayed <= 1'b0;
            count_stale    <= 1'b0;
        end else begin
            count_replayed <= cpl_retry_valid;
            count_stale    <= cpl_valid_q && !cpl_fits;
        end
    end

endmodule

`default_nettype wire

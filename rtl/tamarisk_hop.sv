`default_nettype none

// Tamarisk-HOP, the home ordering point of one cache slice on the CW and CCW rings. Besides wiring the
// units together, the top synchronizes both resets and registers the counter events on their way to the
// register file.
module tamarisk_hop #(
    parameter int TRACKER_DEPTH = 32
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rr_clk,
    input  logic         rr_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    // CW ring
    input  logic         cw_req_in_valid,
    input  logic [79:0]  cw_req_in_flit,
    input  logic         cw_rsp_in_valid,
    input  logic [39:0]  cw_rsp_in_flit,
    input  logic         cw_dat_in_valid,
    input  logic [291:0] cw_dat_in_flit,
    output logic         cw_req_out_valid,
    output logic [79:0]  cw_req_out_flit,
    output logic         cw_rsp_out_valid,
    output logic [39:0]  cw_rsp_out_flit,
    output logic         cw_dat_out_valid,
    output logic [291:0] cw_dat_out_flit,

    // CCW ring
    input  logic         ccw_req_in_valid,
    input  logic [79:0]  ccw_req_in_flit,
    input  logic         ccw_rsp_in_valid,
    input  logic [39:0]  ccw_rsp_in_flit,
    input  logic         ccw_dat_in_valid,
    input  logic [291:0] ccw_dat_in_flit,
    output logic         ccw_req_out_valid,
    output logic [79:0]  ccw_req_out_flit,
    output logic         ccw_rsp_out_valid,
    output logic [39:0]  ccw_rsp_out_flit,
    output logic         ccw_dat_out_valid,
    output logic [291:0] ccw_dat_out_flit,

    // slice request, completion and flush
    output logic         sl_req_valid,
    input  logic         sl_req_ready,
    output logic [95:0]  sl_req_data,
    input  logic         sl_cpl_valid,
    output logic         sl_cpl_ready,
    input  logic [5:0]   sl_cpl_tag,
    input  logic         sl_cpl_status,
    output logic         sl_flush_req,
    input  logic         sl_flush_ack,

    // slice write beats
    output logic         sl_cw_wd_valid,
    input  logic         sl_cw_wd_ready,
    output logic [255:0] sl_cw_wd_data,
    output logic [5:0]   sl_cw_wd_tag,
    output logic         sl_cw_wd_last,
    output logic         sl_cw_wd_poison,
    output logic         sl_ccw_wd_valid,
    input  logic         sl_ccw_wd_ready,
    output logic [255:0] sl_ccw_wd_data,
    output logic [5:0]   sl_ccw_wd_tag,
    output logic         sl_ccw_wd_last,
    output logic         sl_ccw_wd_poison,

    // slice read beats
    input  logic         sl_cw_rd_valid,
    output logic         sl_cw_rd_ready,
    input  logic [255:0] sl_cw_rd_data,
    input  logic [5:0]   sl_cw_rd_tag,
    input  logic         sl_cw_rd_last,
    input  logic         sl_ccw_rd_valid,
    output logic         sl_ccw_rd_ready,
    input  logic [255:0] sl_ccw_rd_data,
    input  logic [5:0]   sl_ccw_rd_tag,
    input  logic         sl_ccw_rd_last,

    // register ring
    input  logic         rr_in_valid,
    input  logic [46:0]  rr_in_packet,
    output logic         rr_out_valid,
    output logic [46:0]  rr_out_packet
);

    localparam int HALF = TRACKER_DEPTH / 2;

    // Scan chains are stitched after synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] scan_in_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_in_unused = scan_in;
    assign scan_out       = 8'd0;

    // resets
    logic reset;
    logic rr_reset;

    hop_reset_sync u_reset_sync (
        .clk           (clk),
        .reset_n_async (rst_n),
        .test_mode     (test_mode),
        .reset         (reset)
    );

    hop_reset_sync u_rr_reset_sync (
        .clk           (rr_clk),
        .reset_n_async (rr_rst_n),
        .test_mode     (test_mode),
        .reset         (rr_reset)
    );

    // rr_rst_n as seen from the clk domain, for the epoch rule and the lane clear. It has no reset, because it must be
    // watched while the clk domain is itself in reset.
    logic rr_reset_n_seen;

    hop_sync u_rr_reset_seen_sync (
        .clk      (clk),
        .reset    (1'b0),
        .async_in (rr_rst_n),
        .sync_out (rr_reset_n_seen)
    );

    // Clear the ring-stop lanes only in a reset of both domains. A reset of rst_n alone must keep the
    // rings running for the other stops, but at power-up every stop of a ring holds random flits that no
    // source will remove.
    logic lane_clear;

    assign lane_clear = reset && !rr_reset_n_seen;

    // lookups are taken only once the slice flush is complete
    logic flush_done;
    logic epoch;
    logic accept_enable;

    assign accept_enable = flush_done && !reset;

    // register file and register-ring node
    logic        cw_enable;
    logic        ccw_enable;
    logic [4:0]  stop_id;
    logic        rr_request;
    logic        rr_write;
    logic [5:0]  rr_address;
    logic [31:0] rr_write_data;
    logic        csr_ack;
    logic [31:0] csr_read_data;
    logic [1:0]  csr_status;
    logic        rr_running;
    logic        clk_running;
    logic        cw_reserved;
    logic        ccw_reserved;

    logic [1:0]  event_accepted;
    logic [1:0]  event_bounced;
    logic [1:0]  event_displaced;
    logic [1:0]  event_escalated;
    logic        event_replayed;
    logic        event_cpl_stale;
    logic [1:0]  event_cw_corrected;
    logic [1:0]  event_ccw_corrected;
    logic [1:0]  event_cw_uncorrectable;
    logic [1:0]  event_ccw_uncorrectable;
    logic        event_cw_stale;
    logic        event_ccw_stale;

    // The units register their events, and these registers sit beside the register file, far away.
    logic [1:0]  count_accepted_q;
    logic [1:0]  count_bounced_q;
    logic [1:0]  count_displaced_q;
    logic [1:0]  count_escalated_q;
    logic        count_replayed_q;
    logic [2:0]  count_corrected_q;
    logic [2:0]  count_uncorrectable_q;
    logic [1:0]  count_stale_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            count_accepted_q      <= '0;
            count_bounced_q       <= '0;
            count_displaced_q     <= '0;
            count_escalated_q     <= '0;
            count_replayed_q      <= 1'b0;
            count_corrected_q     <= '0;
            count_uncorrectable_q <= '0;
            count_stale_q         <= '0;
        end else begin
            count_accepted_q      <= event_accepted;
            count_bounced_q       <= event_bounced;
            count_displaced_q     <= event_displaced;
            count_escalated_q     <= event_escalated;
            count_replayed_q      <= event_replayed;
            count_corrected_q     <= 3'(event_cw_corrected) + 3'(event_ccw_corrected);
            count_uncorrectable_q <= 3'(event_cw_uncorrectable) + 3'(event_ccw_uncorrectable);
            count_stale_q         <= 2'(event_cpl_stale) + 2'(event_cw_stale) + 2'(event_ccw_stale);
        end
    end

    hop_csr u_csr (
        .clk                 (clk),
        .reset               (reset),
        .scan_enable         (scan_en),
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
        .count_accepted      (count_accepted_q),
        .count_bounced       (count_bounced_q),
        .count_displaced     (count_displaced_q),
        .count_escalated     (count_escalated_q),
        .count_replayed      (count_replayed_q),
        .count_corrected     (count_corrected_q),
        .count_uncorrectable (count_uncorrectable_q),
        .count_stale         (count_stale_q)
    );

    hop_rr_node u_rr_node (
        .rr_clk        (rr_clk),
        .reset         (rr_reset),
        .scan_enable   (scan_en),
        .rr_in_valid   (rr_in_valid),
        .rr_in_packet  (rr_in_packet),
        .rr_out_valid  (rr_out_valid),
        .rr_out_packet (rr_out_packet),
        .rr_request    (rr_request),
        .rr_write      (rr_write),
        .rr_address    (rr_address),
        .rr_write_data (rr_write_data),
        .csr_ack       (csr_ack),
        .csr_read_data (csr_read_data),
        .csr_status    (csr_status),
        .clk_running   (clk_running),
        .rr_running    (rr_running)
    );

    // stamp unit
    logic       cw_new_request;
    logic       ccw_new_request;
    logic [9:0]  cw_new_stamp;
    logic [9:0]  ccw_new_stamp;
    logic [10:0] stamp_count;
    logic [10:0] stamp_next_count;
    logic [1:0]  stamp_advance;

    hop_stamp u_stamp (
        .clk        (clk),
        .reset      (reset),
        .cw_new     (cw_new_request),
        .ccw_new    (ccw_new_request),
        .cw_stamp   (cw_new_stamp),
        .ccw_stamp  (ccw_new_stamp),
        .count      (stamp_count),
        .next_count (stamp_next_count),
        .advance    (stamp_advance)
    );

    // tracker
    logic                           cw_lookup_valid;
    logic [45:0]                    cw_lookup_address;
    logic [10:0]                    cw_lookup_extended_stamp;
    logic [3:0]                     cw_lookup_bounces;
    logic [5:0]                     cw_lookup_requester;
    logic [5:0]                     cw_lookup_txn;
    logic                           cw_lookup_write;
    logic                           cw_lookup_escalated;
    logic                           cw_bounce;
    logic                           ccw_lookup_valid;
    logic [45:0]                    ccw_lookup_address;
    logic [10:0]                    ccw_lookup_extended_stamp;
    logic [3:0]                     ccw_lookup_bounces;
    logic [5:0]                     ccw_lookup_requester;
    logic [5:0]                     ccw_lookup_txn;
    logic                           ccw_lookup_write;
    logic                           ccw_lookup_escalated;
    logic                           ccw_bounce;

    logic [TRACKER_DEPTH-1:0]       candidate;
    logic                           select_go;
    logic                           cpl_done_valid;
    logic [4:0]                     cpl_done_entry;
    logic                           cpl_retry_valid;
    logic [4:0]                     cpl_retry_entry;
    logic                           cw_read_done_valid;
    logic [4:0]                     cw_read_done_entry;
    logic                           ccw_read_done_valid;
    logic [4:0]                     ccw_read_done_entry;
    logic [TRACKER_DEPTH-1:0]       data_complete;

    logic [TRACKER_DEPTH-1:0]       entry_waiting_data;
    logic [TRACKER_DEPTH-1:0]       entry_ready;
    logic [TRACKER_DEPTH-1:0]       entry_issued;
    logic [TRACKER_DEPTH-1:0]       entry_write;
    logic [TRACKER_DEPTH-1:0]       entry_escalated;
    logic [TRACKER_DEPTH-1:0][45:0] entry_address;
    logic [TRACKER_DEPTH-1:0][9:0]  entry_stamp;
    logic [TRACKER_DEPTH-1:0][3:0]  entry_bounces;
    logic [TRACKER_DEPTH-1:0][5:0]  entry_requester;
    logic [TRACKER_DEPTH-1:0][5:0]  entry_txn;

    logic                           cw_response_valid;
    logic [39:0]                    cw_response_flit;
    logic                           cw_response_taken;
    logic                           ccw_response_valid;
    logic [39:0]                    ccw_response_flit;
    logic                           ccw_response_taken;

    hop_tracker #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_tracker (
        .clk                       (clk),
        .reset                     (reset),
        .scan_enable               (scan_en),
        .accept_enable             (accept_enable),
        .stop_id                   (stop_id),
        .stamp_count               (stamp_count),
        .stamp_advance             (stamp_advance),
        .cw_lookup_valid           (cw_lookup_valid),
        .cw_lookup_address         (cw_lookup_address),
        .cw_lookup_extended_stamp  (cw_lookup_extended_stamp),
        .cw_lookup_bounces         (cw_lookup_bounces),
        .cw_lookup_requester       (cw_lookup_requester),
        .cw_lookup_txn             (cw_lookup_txn),
        .cw_lookup_write           (cw_lookup_write),
        .cw_lookup_escalated       (cw_lookup_escalated),
        .cw_bounce                 (cw_bounce),
        .ccw_lookup_valid          (ccw_lookup_valid),
        .ccw_lookup_address        (ccw_lookup_address),
        .ccw_lookup_extended_stamp (ccw_lookup_extended_stamp),
        .ccw_lookup_bounces        (ccw_lookup_bounces),
        .ccw_lookup_requester      (ccw_lookup_requester),
        .ccw_lookup_txn            (ccw_lookup_txn),
        .ccw_lookup_write          (ccw_lookup_write),
        .ccw_lookup_escalated      (ccw_lookup_escalated),
        .ccw_bounce                (ccw_bounce),
        .candidate                 (candidate),
        .select_go                 (select_go),
        .cpl_done_valid            (cpl_done_valid),
        .cpl_done_entry            (cpl_done_entry),
        .cpl_retry_valid           (cpl_retry_valid),
        .cpl_retry_entry           (cpl_retry_entry),
        .cw_read_done_valid        (cw_read_done_valid),
        .cw_read_done_entry        (cw_read_done_entry),
        .ccw_read_done_valid       (ccw_read_done_valid),
        .ccw_read_done_entry       (ccw_read_done_entry),
        .data_complete             (data_complete),
        .entry_waiting_data        (entry_waiting_data),
        .entry_ready               (entry_ready),
        .entry_issued              (entry_issued),
        .entry_write               (entry_write),
        .entry_escalated           (entry_escalated),
        .entry_address             (entry_address),
        .entry_stamp               (entry_stamp),
        .entry_bounces             (entry_bounces),
        .entry_requester           (entry_requester),
        .entry_txn                 (entry_txn),
        .cw_response_valid         (cw_response_valid),
        .cw_response_flit          (cw_response_flit),
        .cw_response_taken         (cw_response_taken),
        .ccw_response_valid        (ccw_response_valid),
        .ccw_response_flit         (ccw_response_flit),
        .ccw_response_taken        (ccw_response_taken),
        .cw_reserved               (cw_reserved),
        .ccw_reserved              (ccw_reserved),
        .count_accepted            (event_accepted),
        .count_bounced             (event_bounced),
        .count_displaced           (event_displaced),
        .count_escalated           (event_escalated)
    );

    // slice arbiter
    logic       cw_write_issue_valid;
    logic [5:0] cw_write_issue_tag;
    logic       ccw_write_issue_valid;
    logic [5:0] ccw_write_issue_tag;
    logic       cw_write_beat_sent;
    logic       ccw_write_beat_sent;

    hop_slice_arb #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_arb (
        .clk                   (clk),
        .reset                 (reset),
        .scan_enable           (scan_en),
        .rr_in_reset           (!rr_reset_n_seen),
        .flush_done            (flush_done),
        .epoch                 (epoch),
        .entry_ready           (entry_ready),
        .entry_issued          (entry_issued),
        .entry_write           (entry_write),
        .entry_escalated       (entry_escalated),
        .entry_address         (entry_address),
        .entry_stamp           (entry_stamp),
        .entry_bounces         (entry_bounces),
        .entry_requester       (entry_requester),
        .entry_txn             (entry_txn),
        .candidate             (candidate),
        .select_go             (select_go),
        .sl_req_valid          (sl_req_valid),
        .sl_req_ready          (sl_req_ready),
        .sl_req_data           (sl_req_data),
        .sl_cpl_valid          (sl_cpl_valid),
        .sl_cpl_ready          (sl_cpl_ready),
        .sl_cpl_tag            (sl_cpl_tag),
        .sl_cpl_status         (sl_cpl_status),
        .cpl_done_valid        (cpl_done_valid),
        .cpl_done_entry        (cpl_done_entry),
        .cpl_retry_valid       (cpl_retry_valid),
        .cpl_retry_entry       (cpl_retry_entry),
        .sl_flush_req          (sl_flush_req),
        .sl_flush_ack          (sl_flush_ack),
        .cw_write_issue_valid  (cw_write_issue_valid),
        .cw_write_issue_tag    (cw_write_issue_tag),
        .ccw_write_issue_valid (ccw_write_issue_valid),
        .ccw_write_issue_tag   (ccw_write_issue_tag),
        .cw_write_beat_sent    (cw_write_beat_sent),
        .ccw_write_beat_sent   (ccw_write_beat_sent),
        .count_replayed        (event_replayed),
        .count_stale           (event_cpl_stale)
    );

    // ring stops
    logic         cw_store_valid;
    logic [5:0]   cw_store_requester;
    logic [5:0]   cw_store_txn;
    logic         cw_store_beat;
    logic [273:0] cw_store_word;
    logic         cw_stored;
    logic         ccw_store_valid;
    logic [5:0]   ccw_store_requester;
    logic [5:0]   ccw_store_txn;
    logic         ccw_store_beat;
    logic [273:0] ccw_store_word;
    logic         ccw_stored;

    logic         cw_inject_valid;
    logic [291:0] cw_inject_flit;
    logic         cw_inject_taken;
    logic         ccw_inject_valid;
    logic [291:0] ccw_inject_flit;
    logic         ccw_inject_taken;

    // The CW stop carries the responses and read data of CCW entries, and the CCW stop those of CW entries.
    hop_ring_stop u_stop_cw (
        .clk                   (clk),
        .reset                 (reset),
        .lane_clear            (lane_clear),
        .scan_enable           (scan_en),
        .stop_enable           (cw_enable),
        .stop_id               (stop_id),
        .req_in_valid          (cw_req_in_valid),
        .req_in_flit           (cw_req_in_flit),
        .req_out_valid         (cw_req_out_valid),
        .req_out_flit          (cw_req_out_flit),
        .rsp_in_valid          (cw_rsp_in_valid),
        .rsp_in_flit           (cw_rsp_in_flit),
        .rsp_out_valid         (cw_rsp_out_valid),
        .rsp_out_flit          (cw_rsp_out_flit),
        .dat_in_valid          (cw_dat_in_valid),
        .dat_in_flit           (cw_dat_in_flit),
        .dat_out_valid         (cw_dat_out_valid),
        .dat_out_flit          (cw_dat_out_flit),
        .new_request           (cw_new_request),
        .new_stamp             (cw_new_stamp),
        .next_count            (stamp_next_count),
        .lookup_valid          (cw_lookup_valid),
        .lookup_address        (cw_lookup_address),
        .lookup_extended_stamp (cw_lookup_extended_stamp),
        .lookup_bounces        (cw_lookup_bounces),
        .lookup_requester      (cw_lookup_requester),
        .lookup_txn            (cw_lookup_txn),
        .lookup_write          (cw_lookup_write),
        .lookup_escalated      (cw_lookup_escalated),
        .bounce                (cw_bounce),
        .response_valid        (ccw_response_valid),
        .response_flit         (ccw_response_flit),
        .response_taken        (ccw_response_taken),
        .store_valid           (cw_store_valid),
        .store_requester       (cw_store_requester),
        .store_txn             (cw_store_txn),
        .store_beat            (cw_store_beat),
        .store_word            (cw_store_word),
        .stored                (cw_stored),
        .inject_valid          (ccw_inject_valid),
        .inject_flit           (ccw_inject_flit),
        .inject_taken          (ccw_inject_taken)
    );

    hop_ring_stop u_stop_ccw (
        .clk                   (clk),
        .reset                 (reset),
        .lane_clear            (lane_clear),
        .scan_enable           (scan_en),
        .stop_enable           (ccw_enable),
        .stop_id               (stop_id),
        .req_in_valid          (ccw_req_in_valid),
        .req_in_flit           (ccw_req_in_flit),
        .req_out_valid         (ccw_req_out_valid),
        .req_out_flit          (ccw_req_out_flit),
        .rsp_in_valid          (ccw_rsp_in_valid),
        .rsp_in_flit           (ccw_rsp_in_flit),
        .rsp_out_valid         (ccw_rsp_out_valid),
        .rsp_out_flit          (ccw_rsp_out_flit),
        .dat_in_valid          (ccw_dat_in_valid),
        .dat_in_flit           (ccw_dat_in_flit),
        .dat_out_valid         (ccw_dat_out_valid),
        .dat_out_flit          (ccw_dat_out_flit),
        .new_request           (ccw_new_request),
        .new_stamp             (ccw_new_stamp),
        .next_count            (stamp_next_count),
        .lookup_valid          (ccw_lookup_valid),
        .lookup_address        (ccw_lookup_address),
        .lookup_extended_stamp (ccw_lookup_extended_stamp),
        .lookup_bounces        (ccw_lookup_bounces),
        .lookup_requester      (ccw_lookup_requester),
        .lookup_txn            (ccw_lookup_txn),
        .lookup_write          (ccw_lookup_write),
        .lookup_escalated      (ccw_lookup_escalated),
        .bounce                (ccw_bounce),
        .response_valid        (cw_response_valid),
        .response_flit         (cw_response_flit),
        .response_taken        (cw_response_taken),
        .store_valid           (ccw_store_valid),
        .store_requester       (ccw_store_requester),
        .store_txn             (ccw_store_txn),
        .store_beat            (ccw_store_beat),
        .store_word            (ccw_store_word),
        .stored                (ccw_stored),
        .inject_valid          (cw_inject_valid),
        .inject_flit           (cw_inject_flit),
        .inject_taken          (cw_inject_taken)
    );

    // retry banks and slice data lanes
    logic         cw_bank_write_enable;
    logic [4:0]   cw_bank_write_address;
    logic         cw_bank_read_enable;
    logic [4:0]   cw_bank_read_address;
    logic [273:0] cw_bank_read_data;
    logic         ccw_bank_write_enable;
    logic [4:0]   ccw_bank_write_address;
    logic         ccw_bank_read_enable;
    logic [4:0]   ccw_bank_read_address;
    logic [273:0] ccw_bank_read_data;

    hop_retry_bank u_bank_cw (
        .clk           (clk),
        .write_enable  (cw_bank_write_enable),
        .write_address (cw_bank_write_address),
        .write_data    (cw_store_word),
        .read_enable   (cw_bank_read_enable),
        .read_address  (cw_bank_read_address),
        .read_data     (cw_bank_read_data)
    );

    hop_retry_bank u_bank_ccw (
        .clk           (clk),
        .write_enable  (ccw_bank_write_enable),
        .write_address (ccw_bank_write_address),
        .write_data    (ccw_store_word),
        .read_enable   (ccw_bank_read_enable),
        .read_address  (ccw_bank_read_address),
        .read_data     (ccw_bank_read_data)
    );

    hop_slice_data #(
        .TRACKER_DEPTH (TRACKER_DEPTH),
        .ENTRY_BASE    (0)
    ) u_slice_data_cw (
        .clk                 (clk),
        .reset               (reset),
        .scan_enable         (scan_en),
        .epoch               (epoch),
        .flush_done          (flush_done),
        .entry_waiting_data  (entry_waiting_data[HALF-1:0]),
        .entry_issued        (entry_issued[HALF-1:0]),
        .entry_write         (entry_write[HALF-1:0]),
        .entry_requester     (entry_requester[HALF-1:0]),
        .entry_txn           (entry_txn[HALF-1:0]),
        .data_complete       (data_complete[HALF-1:0]),
        .store_valid         (cw_store_valid),
        .store_requester     (cw_store_requester),
        .store_txn           (cw_store_txn),
        .store_beat          (cw_store_beat),
        .stored              (cw_stored),
        .bank_write_enable   (cw_bank_write_enable),
        .bank_write_address  (cw_bank_write_address),
        .bank_read_enable    (cw_bank_read_enable),
        .bank_read_address   (cw_bank_read_address),
        .bank_read_data      (cw_bank_read_data),
        .write_issue_valid   (cw_write_issue_valid),
        .write_issue_tag     (cw_write_issue_tag),
        .write_beat_sent     (cw_write_beat_sent),
        .sl_wd_valid         (sl_cw_wd_valid),
        .sl_wd_ready         (sl_cw_wd_ready),
        .sl_wd_data          (sl_cw_wd_data),
        .sl_wd_tag           (sl_cw_wd_tag),
        .sl_wd_last          (sl_cw_wd_last),
        .sl_wd_poison        (sl_cw_wd_poison),
        .sl_rd_valid         (sl_cw_rd_valid),
        .sl_rd_ready         (sl_cw_rd_ready),
        .sl_rd_data          (sl_cw_rd_data),
        .sl_rd_tag           (sl_cw_rd_tag),
        .sl_rd_last          (sl_cw_rd_last),
        .read_done_valid     (cw_read_done_valid),
        .read_done_entry     (cw_read_done_entry),
        .inject_valid        (cw_inject_valid),
        .inject_flit         (cw_inject_flit),
        .inject_taken        (cw_inject_taken),
        .count_corrected     (event_cw_corrected),
        .count_uncorrectable (event_cw_uncorrectable),
        .count_stale         (event_cw_stale)
    );

    hop_slice_data #(
        .TRACKER_DEPTH (TRACKER_DEPTH),
        .ENTRY_BASE    (HALF)
    ) u_slice_data_ccw (
        .clk                 (clk),
        .reset               (reset),
        .scan_enable         (scan_en),
        .epoch               (epoch),
        .flush_done          (flush_done),
        .entry_waiting_data  (entry_waiting_data[TRACKER_DEPTH-1:HALF]),
        .entry_issued        (entry_issued[TRACKER_DEPTH-1:HALF]),
        .entry_write         (entry_write[TRACKER_DEPTH-1:HALF]),
        .entry_requester     (entry_requester[TRACKER_DEPTH-1:HALF]),
        .entry_txn           (entry_txn[TRACKER_DEPTH-1:HALF]),
        .data_complete       (data_complete[TRACKER_DEPTH-1:HALF]),
        .store_valid         (ccw_store_valid),
        .store_requester     (ccw_store_requester),
        .store_txn           (ccw_store_txn),
        .store_beat          (ccw_store_beat),
        .stored              (ccw_stored),
        .bank_write_enable   (ccw_bank_write_enable),
        .bank_write_address  (ccw_bank_write_address),
        .bank_read_enable    (ccw_bank_read_enable),
        .bank_read_address   (ccw_bank_read_address),
        .bank_read_data      (ccw_bank_read_data),
        .write_issue_valid   (ccw_write_issue_valid),
        .write_issue_tag     (ccw_write_issue_tag),
        .write_beat_sent     (ccw_write_beat_sent),
        .sl_wd_valid         (sl_ccw_wd_valid),
        .sl_wd_ready         (sl_ccw_wd_ready),
        .sl_wd_data          (sl_ccw_wd_data),
        .sl_wd_tag           (sl_ccw_wd_tag),
        .sl_wd_last          (sl_ccw_wd_last),
        .sl_wd_poison        (sl_ccw_wd_poison),
        .sl_rd_valid         (sl_ccw_rd_valid),
        .sl_rd_ready         (sl_ccw_rd_ready),
        .sl_rd_data          (sl_ccw_rd_data),
        .sl_rd_tag           (sl_ccw_rd_tag),
        .sl_rd_last          (sl_ccw_rd_last),
        .read_done_valid     (ccw_read_done_valid),
        .read_done_entry     (ccw_read_done_entry),
        .inject_valid        (ccw_inject_valid),
        .inject_flit         (ccw_inject_flit),
        .inject_taken        (ccw_inject_taken),
        .count_corrected     (event_ccw_corrected),
        .count_uncorrectable (event_ccw_uncorrectable),
        .count_stale         (event_ccw_stale)
    );

endmodule

`default_nettype wire

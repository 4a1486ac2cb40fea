`default_nettype none

// Slice data lanes of one ring direction. Write beats are read from the retry bank one word a cycle,
// registered, corrected and sent on sl_*_wd, through an output register with a skid register so that the
// bank side sees only registered backpressure and consecutive writes stream with no bubble. Read beats from
// sl_*_rd are checked against their entry, encoded and queued for the other ring's data lane. The write-data
// shadow of this half's entries lives here, beside the bank, one cycle behind the tracker.
module hop_slice_data #(
    parameter int TRACKER_DEPTH = 32,
    parameter int ENTRY_BASE    = 0
) (
    input  logic                              clk,
    input  logic                              reset,
    input  logic                              scan_enable,
    input  logic                              epoch,
    input  logic                              flush_done,

    // entries of this direction's half
    input  logic [TRACKER_DEPTH/2-1:0]        entry_waiting_data,
    input  logic [TRACKER_DEPTH/2-1:0]        entry_issued,
    input  logic [TRACKER_DEPTH/2-1:0]        entry_write,
    input  logic [TRACKER_DEPTH/2-1:0][5:0]   entry_requester,
    input  logic [TRACKER_DEPTH/2-1:0][5:0]   entry_txn,
    output logic [TRACKER_DEPTH/2-1:0]        data_complete,

    // write data arriving on the ring
    input  logic                              store_valid,
    input  logic [5:0]                        store_requester,
    input  logic [5:0]                        store_txn,
    input  logic                              store_beat,
    output logic                              stored,

    // retry bank
    output logic                              bank_write_enable,
    output logic [4:0]                        bank_write_address,
    output logic                              bank_read_enable,
    output logic [4:0]                        bank_read_address,
    input  logic [273:0]                      bank_read_data,

    // writes issued on the slice request port
    input  logic                              write_issue_valid,
    input  logic [5:0]                        write_issue_tag,
    output logic                              write_beat_sent,

    // slice write beats
    output logic                              sl_wd_valid,
    input  logic                              sl_wd_ready,
    output logic [255:0]                      sl_wd_data,
    output logic [5:0]                        sl_wd_tag,
    output logic                              sl_wd_last,
    output logic                              sl_wd_poison,

    // slice read beats
    input  logic                              sl_rd_valid,
    output logic                              sl_rd_ready,
    input  logic [255:0]                      sl_rd_data,
    input  logic [5:0]                        sl_rd_tag,
    input  logic                              sl_rd_last,
    output logic                              read_done_valid,
    output logic [4:0]                        read_done_entry,

    // read data flits for the other ring
    output logic                              inject_valid,
    output logic [291:0]                      inject_flit,
    input  logic                              inject_taken,

    // counter events
    output logic [1:0]                        count_corrected,
    output logic [1:0]                        count_uncorrectable,
    output logic                              count_stale
);

    localparam int HALF               = TRACKER_DEPTH / 2;
    localparam int PENDING_WRITES   = 4;
    localparam int READ_QUEUE_FLITS = 4;

    typedef struct packed {
        logic [255:0] data;
        logic [5:0]   tag;
        logic         last;
        logic         poison;
    } write_beat_t;

    typedef struct packed {
        logic [5:0]   requester;
        logic [5:0]   txn;
        logic         beat;
        logic [8:0]   check_high;
        logic [8:0]   check_low;
        logic [255:0] data;
    } read_flit_t;

    function automatic logic [HALF-1:0] lowest_one(input logic [HALF-1:0] bits);
        return bits & (~bits + 1'b1);
    endfunction

    // write-data shadow
    logic [HALF-1:0]      shadow_waiting_q;
    logic [HALF-1:0][5:0] shadow_requester_q;
    logic [HALF-1:0][5:0] shadow_txn_q;
    logic [HALF-1:0][1:0] shadow_received_q;
    logic [HALF-1:0]      shadow_load;
    logic [HALF-1:0]      shadow_match;
    logic [HALF-1:0]      store_pick;
    logic [3:0]           store_entry;

    assign shadow_load = entry_waiting_data & ~shadow_waiting_q;

    for (genvar e = 0; e < HALF; e++) begin : g_shadow
        assign shadow_match[e]  = shadow_waiting_q[e]
                               && (shadow_requester_q[e] == store_requester)
                               && (shadow_txn_q[e] == store_txn)
                               && !shadow_received_q[e][store_beat];
        assign data_complete[e] = shadow_waiting_q[e] && (&shadow_received_q[e]);
    end

    assign store_pick = lowest_one(shadow_match);
    assign stored     = store_valid && (|shadow_match);

    always_comb begin
        store_entry = '0;
        for (int e = 0; e < HALF; e++)
            if (store_pick[e])
                store_entry = store_entry | 4'(e);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            shadow_waiting_q  <= '0;
            shadow_received_q <= '0;
        end else begin
            shadow_waiting_q <= entry_waiting_data;
            for (int e = 0; e < HALF; e++) begin
                if (shadow_load[e])
                    shadow_received_q[e] <= 2'b00;
                else if (stored && store_pick[e])
                    shadow_received_q[e] <= shadow_received_q[e] | (store_beat ? 2'b10 : 2'b01);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < HALF; e++) begin
            if (shadow_load[e]) begin
                shadow_requester_q[e] <= entry_requester[e];
                shadow_txn_q[e]       <= entry_txn[e];
            end
        end
    end

    assign bank_write_enable  = stored;
    assign bank_write_address = {store_entry, store_beat};

    // Writes waiting for their bank reads, in issue order. The arbiter admits at most eight beats a
    // direction until they are sent, so four places always suffice.
    logic [5:0] pending_tag_q [PENDING_WRITES];
    logic [1:0] pending_head_q;
    logic [1:0] pending_tail_q;
    logic [2:0] pending_count_q;
    logic [5:0] pending_tag;
    logic       pending_pop;

    assign pending_tag = pending_tag_q[pending_head_q];

    always_ff @(posedge clk) begin
        if (reset) begin
            pending_head_q  <= '0;
            pending_tail_q  <= '0;
            pending_count_q <= '0;
        end else begin
            if (write_issue_valid)
                pending_tail_q <= pending_tail_q + 2'd1;
            if (pending_pop)
                pending_head_q <= pending_head_q + 2'd1;
            pending_count_q <= pending_count_q + 3'(write_issue_valid) - 3'(pending_pop);
        end
    end

    always_ff @(posedge clk)
        if (write_issue_valid)
            pending_tag_q[pending_tail_q] <= write_issue_tag;

    // bank read, one word a cycle while the pipeline has room
    logic         read_beat_q;
    logic         read_now;
    logic         macro_valid_q;
    logic [5:0]   macro_tag_q;
    logic         macro_last_q;
    logic         macro_free;
    logic         word_valid_q;
    logic [5:0]   word_tag_q;
    logic         word_last_q;
    logic [273:0] word_q;
    logic         word_clk;
    logic         word_free;
    logic         word_load;
    logic         beat_push;
    logic         skid_valid_q;

    // The macro holds its output while it is not read, so it is the first stage of the pipeline.
    assign beat_push   = word_valid_q && !skid_valid_q;
    assign word_free   = !word_valid_q || beat_push;
    assign word_load   = macro_valid_q && word_free;
    assign macro_free  = !macro_valid_q || word_load;
    assign read_now    = (pending_count_q != 3'd0) && macro_free;
    assign pending_pop = read_now && read_beat_q;

    assign bank_read_enable  = read_now;
    assign bank_read_address = {4'(pending_tag[4:0] - 5'(ENTRY_BASE)), read_beat_q};

    always_ff @(posedge clk) begin
        if (reset) begin
            read_beat_q   <= 1'b0;
            macro_valid_q <= 1'b0;
            word_valid_q  <= 1'b0;
        end else begin
            if (read_now)
                read_beat_q <= !read_beat_q;
            macro_valid_q <= read_now || (macro_valid_q && !word_load);
            word_valid_q  <= word_load || (word_valid_q && !beat_push);
        end
    end

    always_ff @(posedge clk) begin
        if (read_now) begin
            macro_tag_q  <= pending_tag;
            macro_last_q <= read_beat_q;
        end
    end

    // The macro output arrives late in the cycle, so the word is registered before it is decoded.
    hop_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_enable),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_q      <= bank_read_data;
        word_tag_q  <= macro_tag_q;
        word_last_q <= macro_last_q;
    end

    // correction
    logic [127:0] corrected_low;
    logic [127:0] corrected_high;
    logic         low_corrected;
    logic         high_corrected;
    logic         low_uncorrectable;
    logic         high_uncorrectable;
    write_beat_t  decoded;

    hop_secded_dec u_decode_low (
        .data                (word_q[127:0]),
        .check               (word_q[264:256]),
        .corrected           (corrected_low),
        .corrected_error     (low_corrected),
        .uncorrectable_error (low_uncorrectable)
    );

    hop_secded_dec u_decode_high (
        .data                (word_q[255:128]),
        .check               (word_q[273:265]),
        .corrected           (corrected_high),
        .corrected_error     (high_corrected),
        .uncorrectable_error (high_uncorrectable)
    );

    assign decoded.data   = {corrected_high, corrected_low};
    assign decoded.tag    = word_tag_q;
    assign decoded.last   = word_last_q;
    assign decoded.poison = low_uncorrectable || high_uncorrectable;

    // write beat output and skid registers
    logic        wd_valid_q;
    write_beat_t wd_q;
    write_beat_t skid_q;
    logic        wd_clk;
    logic        skid_clk;
    logic        wd_sent;
    logic        wd_open;
    logic        wd_load;
    logic        skid_load;

    assign wd_sent   = sl_wd_valid && sl_wd_ready;
    assign wd_open   = !wd_valid_q || wd_sent;
    assign wd_load   = wd_open && (skid_valid_q || beat_push);
    assign skid_load = beat_push && !wd_open;

    always_ff @(posedge clk) begin
        if (reset) begin
            wd_valid_q      <= 1'b0;
            skid_valid_q    <= 1'b0;
            write_beat_sent <= 1'b0;
        end else begin
            if (wd_open)
                wd_valid_q <= skid_valid_q || beat_push;
            skid_valid_q    <= skid_valid_q ? !wd_open : skid_load;
            write_beat_sent <= wd_sent;
        end
    end

    hop_clock_gate u_wd_gate (
        .clk         (clk),
        .enable      (wd_load),
        .test_enable (scan_enable),
        .gated_clk   (wd_clk)
    );

    always_ff @(posedge wd_clk)
        wd_q <= skid_valid_q ? skid_q : decoded;

    hop_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_enable),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk)
        skid_q <= decoded;

    // Valid is masked in the first cycle of a reset, before the register itself is cleared.
    assign sl_wd_valid  = wd_valid_q && !reset;
    assign sl_wd_data   = wd_q.data;
    assign sl_wd_tag    = wd_q.tag;
    assign sl_wd_last   = wd_q.last;
    assign sl_wd_poison = wd_q.poison;

    // read beat input register
    logic         read_room_q;
    logic         read_accept;
    logic         rd_valid_q;
    logic [255:0] rd_data_q;
    logic [5:0]   rd_tag_q;
    logic         rd_last_q;
    logic         rd_clk;

    assign sl_rd_ready = read_room_q && !reset;
    assign read_accept = sl_rd_valid && sl_rd_ready;

    always_ff @(posedge clk) begin
        if (reset)
            rd_valid_q <= 1'b0;
        else
            rd_valid_q <= read_accept;
    end

    hop_clock_gate u_rd_gate (
        .clk         (clk),
        .enable      (read_accept),
        .test_enable (scan_enable),
        .gated_clk   (rd_clk)
    );

    always_ff @(posedge rd_clk) begin
        rd_data_q <= sl_rd_data;
        rd_tag_q  <= sl_rd_tag;
        rd_last_q <= sl_rd_last;
    end

    // read beat check against its entry
    logic [4:0] rd_entry;
    logic [5:0] rd_offset;
    logic [3:0] rd_local;
    logic       rd_in_half;
    logic       rd_follows;
    logic       rd_fits;
    logic       rd_push;

    // beat 0 taken, per entry, for as long as the entry stays Issued
    logic [HALF-1:0] first_beat_q;

    assign rd_entry   = rd_tag_q[4:0];
    assign rd_offset  = {1'b0, rd_entry} - 6'(ENTRY_BASE);
    assign rd_local   = rd_offset[3:0];
    assign rd_in_half = rd_offset < 6'(HALF);
    assign rd_follows = !rd_last_q || first_beat_q[rd_local];
    assign rd_fits    = flush_done
                     && (rd_tag_q[5] == epoch)
                     && rd_in_half
                     && entry_issued[rd_local]
                     && !entry_write[rd_local]
                     && rd_follows;
    assign rd_push    = rd_valid_q && rd_fits;

    assign read_done_valid = rd_push && rd_last_q;
    assign read_done_entry = rd_entry;

    always_ff @(posedge clk) begin
        if (reset) begin
            first_beat_q <= '0;
        end else begin
            for (int e = 0; e < HALF; e++)
                first_beat_q[e] <= entry_issued[e] && (first_beat_q[e] || (rd_push && !rd_last_q && rd_local == 4'(e)));
        end
    end

    // encode
    logic [8:0] check_low;
    logic [8:0] check_high;
    read_flit_t rd_flit;

    hop_secded_enc u_encode_low (
        .data  (rd_data_q[127:0]),
        .check (check_low)
    );

    hop_secded_enc u_encode_high (
        .data  (rd_data_q[255:128]),
        .check (check_high)
    );

    assign rd_flit.requester  = entry_requester[rd_local];
    assign rd_flit.txn        = entry_txn[rd_local];
    assign rd_flit.beat       = rd_last_q;
    assign rd_flit.check_high = check_high;
    assign rd_flit.check_low  = check_low;
    assign rd_flit.data       = rd_data_q;

    // read queue
    read_flit_t [READ_QUEUE_FLITS-1:0] queue_slot;
    logic [1:0] queue_head_q;
    logic [1:0] queue_tail_q;
    logic [2:0] queue_count_q;
    logic [2:0] queue_count_next;
    read_flit_t queue_head;

    for (genvar s = 0; s < READ_QUEUE_FLITS; s++) begin : g_queue
        logic       slot_clk;
        read_flit_t slot_q;

        hop_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (rd_push && (queue_tail_q == 2'(s))),
            .test_enable (scan_enable),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk)
            slot_q <= rd_flit;

        assign queue_slot[s] = slot_q;
    end

    assign queue_count_next = queue_count_q + 3'(rd_push) - 3'(inject_taken);

    // sl_rd_ready is registered, so it counts the beat in the input register as well as the queue.
    always_ff @(posedge clk) begin
        if (reset) begin
            queue_head_q  <= '0;
            queue_tail_q  <= '0;
            queue_count_q <= '0;
            read_room_q   <= 1'b1;
        end else begin
            if (rd_push)
                queue_tail_q <= queue_tail_q + 2'd1;
            if (inject_taken)
                queue_head_q <= queue_head_q + 2'd1;
            queue_count_q <= queue_count_next;
            read_room_q   <= (queue_count_next + 3'(read_accept)) < 3'(READ_QUEUE_FLITS);
        end
    end

    assign queue_head   = queue_slot[queue_head_q];
    assign inject_valid = queue_count_q != 3'd0;
    assign inject_flit  = {queue_head.requester[5:1], queue_head.requester, queue_head.txn, queue_head.beat,
                           queue_head.check_high, queue_head.check_low, queue_head.data};

    // counter events
    always_ff @(posedge clk) begin
        if (reset) begin
            count_corrected     <= '0;
            count_uncorrectable <= '0;
            count_stale         <= 1'b0;
        end else begin
            count_corrected     <= beat_push ? 2'(low_corrected) + 2'(high_corrected) : 2'd0;
            count_uncorrectable <= beat_push ? 2'(low_uncorrectable) + 2'(high_uncorrectable) : 2'd0;
            count_stale         <= rd_valid_q && !rd_fits;
        end
    end

endmodule

`default_nettype wire

diff --git a/rtl/hop_csr.sv b/rtl/hop_csr.sv
index 5ce8ad4..b8fdb71 100644
--- a/rtl/hop_csr.sv
+++ b/rtl/hop_csr.sv
@@ -37,7 +37,9 @@ module hop_csr (
     input  logic        count_replayed,
     input  logic [2:0]  count_corrected,
     input  logic [2:0]  count_uncorrectable,
-    input  logic [1:0]  count_stale
+    input  logic [1:0]  count_stale,
+    input  logic        cw_escalated_win,
+    input  logic        ccw_escalated_win
 );
 
     localparam logic [31:0] HOP_ID_VALUE = 32'h484F_5001;
@@ -46,6 +48,7 @@ module hop_csr (
     localparam logic [5:0] ADDRESS_CTRL = 6'h01;
     localparam logic [5:0] ADDRESS_STATUS = 6'h02;
     localparam logic [5:0] ADDRESS_COUNTER = 6'h04;
+    localparam logic [5:0] ADDRESS_ESC_WINS = 6'h0C;
 
     localparam logic [1:0] STATUS_DONE = 2'd0;
     localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;
@@ -147,6 +150,28 @@ module hop_csr (
         assign counter_value[k] = count;
     end
 
+    // ESC_WINS. The two win events come registered from the tracker, so both lookups can add in one cycle.
+    logic       esc_wins_clear;
+    logic [1:0] esc_wins_step;
+    logic [8:0] esc_wins_sum;
+    logic [7:0] esc_wins_count;
+    logic       esc_wins_seen;
+
+    assign esc_wins_clear = start && rr_write && rr_address == ADDRESS_ESC_WINS;
+    assign esc_wins_step  = 2'(cw_escalated_win) + 2'(ccw_escalated_win);
+    assign esc_wins_sum   = 9'(esc_wins_count) + 9'(esc_wins_step);
+
+    // A clear takes precedence over a win in the same cycle
+    always_ff @(posedge clk) begin
+        if (reset || esc_wins_clear) begin
+            esc_wins_count <= '0;
+            esc_wins_seen <= 1'b0;
+        end else if (esc_wins_step != 2'd0) begin
+            esc_wins_count <= esc_wins_sum[8] ? 8'hFF : esc_wins_sum[7:0];
+            esc_wins_seen <= 1'b1;
+        end
+    end
+
     // Read side
     logic [31:0] read_value;
     logic        address_known;
@@ -166,6 +191,7 @@ module hop_csr (
             6'h09:          read_value = counter_value[5];
             6'h0A:          read_value = counter_value[6];
             6'h0B:          read_value = counter_value[7];
+            ADDRESS_ESC_WINS: read_value = {23'd0, esc_wins_seen, esc_wins_count};
             default:        address_known = 1'b0;
         endcase
     end
diff --git a/rtl/hop_tracker.sv b/rtl/hop_tracker.sv
index f4a2d20..a1c757e 100644
--- a/rtl/hop_tracker.sv
+++ b/rtl/hop_tracker.sv
@@ -79,7 +79,9 @@ module hop_tracker #(
     output logic [1:0]                       count_accepted,
     output logic [1:0]                       count_bounced,
     output logic [1:0]                       count_displaced,
-    output logic [1:0]                       count_escalated
+    output logic [1:0]                       count_escalated,
+    output logic                             cw_escalated_win,
+    output logic                             ccw_escalated_win
 );
 
     localparam int HALF = TRACKER_DEPTH / 2;
@@ -205,9 +207,11 @@ module hop_tracker #(
     // CW against CCW
     logic cw_ccw_same_line;
     logic ccw_older_than_cw;
+    logic cw_older_than_ccw;
 
     assign cw_ccw_same_line  = cw_lookup_valid && ccw_lookup_valid && (cw_lookup_address == ccw_lookup_address);
     assign ccw_older_than_cw = stamp_older(ccw_lookup_extended_stamp, cw_lookup_extended_stamp);
+    assign cw_older_than_ccw = !ccw_older_than_cw && (cw_lookup_extended_stamp != ccw_lookup_extended_stamp);
 
     // decision points
     logic cw_wins_table;
@@ -543,6 +547,30 @@ module hop_tracker #(
         assign entry_txn[i]            = payload_q.txn;
     end
 
+    // Escalated wins: an escalated lookup beats a plain request at a decision point that its age alone would
+    // not have won. A lookup that wins at both points counts once.
+    logic cw_escalated_win_next;
+    logic ccw_escalated_win_next;
+
+    assign cw_escalated_win_next  = cw_lookup_valid && accept_enable && cw_lookup_escalated
+                                  && ((cw_ccw_same_line && !ccw_lookup_escalated && !cw_older_than_ccw)
+                                      || (cw_contends && cw_hit_any && !cw_hit_blocked && !cw_table_escalated
+                                          && !cw_older_than_table));
+    assign ccw_escalated_win_next = ccw_lookup_valid && accept_enable && ccw_lookup_escalated
+                                  && ((cw_ccw_same_line && !cw_lookup_escalated && !ccw_older_than_cw)
+                                      || (ccw_contends && ccw_hit_any && !ccw_hit_blocked && !ccw_table_escalated
+                                          && !ccw_older_than_table));
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            cw_escalated_win  <= 1'b0;
+            ccw_escalated_win <= 1'b0;
+        end else begin
+            cw_escalated_win  <= cw_escalated_win_next;
+            ccw_escalated_win <= ccw_escalated_win_next;
+        end
+    end
+
     // counter events
     always_ff @(posedge clk) begin
         if (reset) begin
diff --git a/rtl/tamarisk_hop.sv b/rtl/tamarisk_hop.sv
index 5497683..ee397cf 100644
--- a/rtl/tamarisk_hop.sv
+++ b/rtl/tamarisk_hop.sv
@@ -160,6 +160,8 @@ module tamarisk_hop #(
     logic [1:0]  event_bounced;
     logic [1:0]  event_displaced;
     logic [1:0]  event_escalated;
+    logic        event_cw_escalated_win;
+    logic        event_ccw_escalated_win;
     logic        event_replayed;
     logic        event_cpl_stale;
     logic [1:0]  event_cw_corrected;
@@ -228,7 +230,9 @@ module tamarisk_hop #(
         .count_replayed      (count_replayed_q),
         .count_corrected     (count_corrected_q),
         .count_uncorrectable (count_uncorrectable_q),
-        .count_stale         (count_stale_q)
+        .count_stale         (count_stale_q),
+        .cw_escalated_win    (event_cw_escalated_win),
+        .ccw_escalated_win   (event_ccw_escalated_win)
     );
 
     hop_rr_node u_rr_node (
@@ -381,7 +385,9 @@ module tamarisk_hop #(
         .count_accepted            (event_accepted),
         .count_bounced             (event_bounced),
         .count_displaced           (event_displaced),
-        .count_escalated           (event_escalated)
+        .count_escalated           (event_escalated),
+        .cw_escalated_win          (event_cw_escalated_win),
+        .ccw_escalated_win         (event_ccw_escalated_win)
     );
 
     // slice arbiter
diff --git a/tb/hop_scoreboard.sv b/tb/hop_scoreboard.sv
index f60a631..4bf890f 100644
--- a/tb/hop_scoreboard.sv
+++ b/tb/hop_scoreboard.sv
@@ -259,6 +259,19 @@ module hop_scoreboard
   longint     circles_seen = 0;
   longint     displacements_observed = 0;
 
+  // Escalated wins since rst_n, as a least and a most count. The ports do not always show whether a completion
+  // had landed or the flush had ended when an escalated lookup met the table. A write to ESC_WINS clears what was
+  // counted before it, which is known only between the cleared least and most.
+  longint esc_wins_least = 0;
+  longint esc_wins_most = 0;
+  longint esc_cleared_least = 0;
+  longint esc_cleared_most = 0;
+  longint esc_wins_seen = 0;
+  longint esc_wins_unsure = 0;
+  longint esc_win_pairs = 0;
+  logic [1:0] table_win_sure;
+  logic [1:0] table_win_maybe;
+
   lost_t lost[$];
 
   // Events that a directed case looks for
@@ -364,6 +377,10 @@ module hop_scoreboard
     end
     /*verilator unroll_disable*/
     for (int i = 0; i < 8; i++) count[i] = 0;
+    esc_wins_least = 0;
+    esc_wins_most = 0;
+    esc_cleared_least = 0;
+    esc_cleared_most = 0;
     enable = '0;
     stop_id = '0;
     stamp_counter = '0;
@@ -620,6 +637,30 @@ module hop_scoreboard
       alternative[direction] = 1'b0;
   endfunction
 
+  // An escalated lookup that beats a plain Data or Ready entry without being older
+  function automatic logic table_win(logic [79:0] flit, logic [9:0] stamp, logic escalated, logic early);
+    int h;
+    entry_state_t state;
+    if (!escalated) return 1'b0;
+    h = holder(rq_address(flit));
+    if (h < 0) return 1'b0;
+    state = entry[h].state;
+    if (early && entry[h].pend == PEND_RESPOND) return 1'b0;
+    if (early && entry[h].pend == PEND_READY) state = ST_READY;
+    return state != ST_ISSUED && !entry[h].escalated && stamp_age(stamp_counter, stamp) <= entry[h].age;
+  endfunction
+
+  // Both readings of a pending completion, taken before the lookup changes the table
+  function automatic void note_table_win(int ring, logic [79:0] flit, logic [9:0] stamp, logic escalated,
+                                         logic pending);
+    logic late;
+    logic early;
+    late = table_win(flit, stamp, escalated, 1'b0);
+    early = pending ? table_win(flit, stamp, escalated, 1'b1) : late;
+    table_win_sure[ring] = late && early;
+    table_win_maybe[ring] = late || early;
+  endfunction
+
   // Checks one lookup against the slot that left in the next cycle
   function automatic void settle_lookup(int ring, logic [79:0] flit, logic [9:0] stamp, logic escalated,
                                         logic out_valid, logic [79:0] out_flit, logic must_bounce,
@@ -648,6 +689,8 @@ module hop_scoreboard
       if (flush_state != FLUSH_FALLING || !observed_accept) begin
         if (observed_accept) fail($sformatf("%s lookup %h accepted before the slice flush completed",
                                             ring == CW ? "CW" : "CCW", flit));
+        if (flush_state == FLUSH_FALLING)
+          table_win_maybe[ring] = table_win(flit, stamp, escalated, 1'b0) || table_win(flit, stamp, escalated, 1'b1);
         count[C_BOUNCED]++;
         bounces_seen++;
         return;
@@ -671,6 +714,7 @@ module hop_scoreboard
                         ring == CW ? "CW" : "CCW", flit, stamp, observed_accept ? "accept" : "bounce", late.take,
                         late.displace, holder(rq_address(flit)));
     if (late.accept == observed_accept) begin
+      note_table_win(ring, flit, stamp, escalated, late.pend_entry >= 0);
       if (!observed_accept && late.pend_entry >= 0 && !alternative[ring]) begin
         early = judge(flit, ring, stamp, escalated, 1'b1);
         if (!early.accept && early.reserve != late.reserve) begin
@@ -692,11 +736,13 @@ module hop_scoreboard
     early = judge(flit, ring, stamp, escalated, 1'b1);
     if (late.pend_entry >= 0 && early.accept == observed_accept) begin
       apply_pending(late.pend_entry);
+      note_table_win(ring, flit, stamp, escalated, 1'b0);
       early = judge(flit, ring, stamp, escalated, 1'b0);
       if (observed_accept) apply_accept(flit, ring, stamp, escalated, early);
       else apply_bounce(flit, ring, early);
       return;
     end
+    note_table_win(ring, flit, stamp, escalated, 1'b0);
     if (observed_accept) begin
       fail($sformatf("%s lookup %h (stamp %0d) accepted, expected a bounce", ring == CW ? "CW" : "CCW",
                      flit, stamp));
@@ -718,6 +764,7 @@ module hop_scoreboard
     logic [1:0] eject;
     logic [1:0][9:0] stamp;
     logic [1:0] escalated;
+    logic [1:0] line_win;
     logic [1:0] slot_free;
     logic [1:0] ejected_data;
     int selected;
@@ -838,6 +885,9 @@ module hop_scoreboard
     /*verilator unroll_disable*/
     for (int i = 0; i < DEPTH; i++) if (entry[i].state != ST_FREE) entry[i].age = aged(entry[i].age, advance);
 
+    line_win = '0;
+    table_win_sure = '0;
+    table_win_maybe = '0;
     if (eject == 2'b11 && rq_address(before2.req_in_f[CW]) == rq_address(before2.req_in_f[CCW])) begin
       int loser;
       loser = b0_beats(stamp_age(stamp_counter, stamp[CW]), escalated[CW], stamp_age(stamp_counter, stamp[CCW]),
@@ -846,6 +896,8 @@ module hop_scoreboard
                     next.req_out_f[loser], 1'b1, "same line in the other lookup");
       settle_lookup(1 - loser, before2.req_in_f[1 - loser], stamp[1 - loser], escalated[1 - loser],
                     next.req_out_v[1 - loser], next.req_out_f[1 - loser], 1'b0, "");
+      line_win[1 - loser] = escalated[1 - loser] && !escalated[loser]
+                            && stamp_age(stamp_counter, stamp[1 - loser]) <= stamp_age(stamp_counter, stamp[loser]);
     end else begin
       /*verilator unroll_disable*/
       for (int ring = 0; ring < 2; ring++) begin
@@ -853,6 +905,7 @@ module hop_scoreboard
                                        next.req_out_v[ring], next.req_out_f[ring], 1'b0, "");
       end
     end
+    count_escalated_wins(line_win);
 
     // A write whose second beat was stored in this cycle moves to Ready in the next, so the arbiter may take it in
     // the one after. Lookups treat Data and Ready alike, so the state changes here already.
@@ -915,6 +968,36 @@ module hop_scoreboard
     end
   endtask
 
+  // A lookup counts once for its two decision points. The one between the lookups is reached only after the flush.
+  function automatic void count_escalated_wins(logic [1:0] line_win);
+    logic [1:0] sure;
+    logic [1:0] maybe;
+    sure = table_win_sure | (flush_complete() ? line_win : 2'b00);
+    maybe = sure | table_win_maybe | (flush_state == FLUSH_FALLING ? line_win : 2'b00);
+    if (trace && maybe != 0) $display("trace %0d escalated win CW %0d/%0d CCW %0d/%0d", tracker_cycle, sure[CW],
+                                      maybe[CW], sure[CCW], maybe[CCW]);
+    esc_wins_least += $countones(sure);
+    esc_wins_most += $countones(maybe);
+    esc_wins_seen += $countones(sure);
+    esc_wins_unsure += $countones(maybe & ~sure);
+    if (sure == 2'b11) esc_win_pairs++;
+  endfunction
+
+  function automatic longint esc_wins_since_clear();
+    return esc_wins_least - esc_cleared_most;
+  endfunction
+
+  // ESC_WINS as it may read, with the count saturating at 255 and the flag set by the first win
+  function automatic void esc_wins_range(output logic [8:0] least, output logic [8:0] most);
+    longint low;
+    longint high;
+    low = esc_wins_least - esc_cleared_most;
+    high = esc_wins_most - esc_cleared_least;
+    if (low < 0) low = 0;
+    least = {low != 0, low > 255 ? 8'hFF : 8'(low)};
+    most = {high != 0, high > 255 ? 8'hFF : 8'(high)};
+  endfunction
+
   function automatic void check_selection(int i, logic [95:0] request, longint t);
     logic [95:0] expected;
     if (!flush_complete()) begin
diff --git a/tb/tamarisk_hop_tb.sv b/tb/tamarisk_hop_tb.sv
index 168b607..27757d1 100644
--- a/tb/tamarisk_hop_tb.sv
+++ b/tb/tamarisk_hop_tb.sv
@@ -429,12 +429,20 @@ module tamarisk_hop_tb #(
     logic [1:0] status;
     logic [31:0] read_data;
     logic answered;
+    longint wins_before;
     if (address == 6'h01) sb.config_write_started(data);
+    wins_before = sb.esc_wins_least;
     access(1'b1, address, data, status, read_data, answered);
     if (address == 6'h01) sb.config_write_done(answered && status == 2'd0);
     if (!answered || status != 2'd0) fail($sformatf("write of %h to register %h: status %0d answered %0d", data, address,
                                                     status, answered));
     if (address >= 6'h04 && address <= 6'h0B && answered && status == 2'd0) sb.count[address - 4] = 0;
+
+    // Wins seen while the write was on its way may or may not have been cleared
+    if (address == 6'h0C && answered && status == 2'd0) begin
+      sb.esc_cleared_least = wins_before;
+      sb.esc_cleared_most = sb.esc_wins_most;
+    end
   endtask
 
   task automatic reg_read(input logic [5:0] address, output logic [31:0] value);
@@ -510,6 +518,29 @@ module tamarisk_hop_tb #(
                         "CNT_CORRECTED", "CNT_UNCORRECTABLE", "CNT_STALE"};
     /*verilator unroll_disable*/
     for (int i = 0; i < 8; i++) reg_expect(6'(4 + i), 32'(sb.count[i]), names[i]);
+    esc_wins_expect("with the counters");
+  endtask
+
+  // ESC_WINS against the scoreboard's own count of escalated wins. A read during traffic may include any win seen
+  // between the request and its answer.
+  int          esc_wins_reads = 0;
+  int          esc_wins_saturated_reads = 0;
+  logic [31:0] esc_wins_last = '0;
+
+  task automatic esc_wins_expect(string when);
+    logic [8:0]  least;
+    logic [8:0]  most;
+    logic [8:0]  unused;
+    logic [31:0] value;
+    sb.esc_wins_range(least, unused);
+    reg_read(6'h0C, value);
+    sb.esc_wins_range(unused, most);
+    esc_wins_reads++;
+    esc_wins_saturated_reads += least[7:0] == 8'hFF;
+    esc_wins_last = value;
+    $display("ESC_WINS %h %s, %h to %h expected", value, when, least, most);
+    if (value[31:9] != 0 || value[8] != (value[7:0] != 0) || value[7:0] < least[7:0] || value[7:0] > most[7:0])
+      fail($sformatf("ESC_WINS reads %h %s, expected %h to %h", value, when, least, most));
   endtask
 
   // Directed cases generated by the model
@@ -631,7 +662,13 @@ module tamarisk_hop_tb #(
     lines_start[0] = sb.lines[0];
     lines_start[1] = sb.lines[1];
     sb.watch_slice_port(1'b1);
-    wait_cycles(LINE_WINDOW);
+    fork
+      wait_cycles(LINE_WINDOW);
+      begin
+        wait_cycles(LINE_WINDOW / 2);
+        esc_wins_expect("at the line rate");
+      end
+    join
     sb.watch_slice_port(1'b0);
     $display("line rate: %0d and %0d new requests, %0d and %0d paced slots missed, %0d bounces", ring.paced_opened[CW],
              ring.paced_opened[CCW], ring.paced_missed[CW], ring.paced_missed[CCW], sb.bounces_seen);
@@ -661,7 +698,13 @@ module tamarisk_hop_tb #(
     ring.patience = 1 << 30;
     wait_cycles(300);
     lookups_start = sb.lookups;
-    wait_cycles(LOOKUP_WINDOW);
+    fork
+      wait_cycles(LOOKUP_WINDOW);
+      begin
+        wait_cycles(LOOKUP_WINDOW / 4);
+        esc_wins_expect("at the lookup rate");
+      end
+    join
     lookups_per_cycle = real'(sb.lookups - lookups_start) / real'(LOOKUP_WINDOW);
     $display("FIGURE lookups_per_cycle %0.4f", lookups_per_cycle);
     if (sb.lookups - lookups_start < 2 * LOOKUP_WINDOW) fail($sformatf("lookup rate %0.4f, below 2", lookups_per_cycle));
@@ -1182,7 +1225,7 @@ module tamarisk_hop_tb #(
     /*verilator unroll_disable*/
     for (int i = 0; i < 5; i++) begin
       logic [5:0] address;
-      address = i == 0 ? 6'h03 : i == 1 ? 6'h0C : i == 2 ? 6'h0D : i == 3 ? 6'h1F : 6'h3F;
+      address = i == 0 ? 6'h03 : i == 1 ? 6'h10 : i == 2 ? 6'h0D : i == 3 ? 6'h1F : 6'h3F;
       access(1'b0, address, '0, status, value, answered);
       if (!answered || status != 2'd2) fail($sformatf("read of %h: status %0d, expected 2", address, status));
       access(1'b1, address, 32'hFFFF_FFFF, status, value, answered);
@@ -1216,6 +1259,75 @@ module tamarisk_hop_tb #(
     reg_expect(6'h01, 32'd0, "HOP_CTRL after rst_n");
     configure();
     reg_expect(6'h02, {28'd0, sb.epoch, 3'b001}, "HOP_STATUS after rst_n");
+    escalated_wins();
+  endtask
+
+  // Same line on both rings in one cycle: the escalated CW read beats the older plain CCW read, one win each
+  task automatic escalated_win_pairs(int pairs, int first);
+    longint at;
+    at = tb_cycle + 4;
+    /*verilator unroll_disable*/
+    for (int i = first; i < first + pairs; i++) begin
+      plan_request(at, CW, make_request(HOME, {5'd25, 1'b0}, 6'(i % 64), 1'b0, 1'b0, 4'd4, 1'b1, stamp_of_age(100),
+                                        {30'h3B, 16'(i)}));
+      plan_request(at, CCW, make_request(HOME, {5'd25, 1'b1}, 6'(i % 64), 1'b0, 1'b0, 4'd0, 1'b1, stamp_of_age(300),
+                                         {30'h3B, 16'(i)}));
+      at += 4;
+    end
+    while (tb_cycle < at + 4) @(posedge clk);
+  endtask
+
+  task automatic escalated_wins();
+    logic [31:0] value;
+    longint at;
+    use_direct = 1'b1;
+    reg_write(6'h0C, 32'hFFFF_FFFF);
+    reg_expect(6'h0C, 32'h0, "ESC_WINS after a write");
+
+    // Both lookups win in one cycle: each displaces an older plain write that waits for its data
+    at = tb_cycle + 4;
+    plan_request(at, CW, make_request(HOME, {5'd26, 1'b0}, 6'd1, 1'b1, 1'b0, 4'd0, 1'b1, stamp_of_age(300), 46'h3A0));
+    plan_request(at, CCW, make_request(HOME, {5'd26, 1'b1}, 6'd1, 1'b1, 1'b0, 4'd0, 1'b1, stamp_of_age(300), 46'h3A1));
+    plan_request(at + 4, CW, make_request(HOME, {5'd27, 1'b0}, 6'd1, 1'b0, 1'b0, 4'd4, 1'b1, stamp_of_age(100),
+                                          46'h3A0));
+    plan_request(at + 4, CCW, make_request(HOME, {5'd27, 1'b1}, 6'd1, 1'b0, 1'b0, 4'd4, 1'b1, stamp_of_age(100),
+                                           46'h3A1));
+    wait_cycles(120);
+    reg_expect(6'h0C, 32'h102, "ESC_WINS after two wins in one cycle");
+
+    // rr_rst_n alone keeps the count
+    reset_rr(MIN_RESET_NS);
+    rr.wait_cycles(4);
+    reg_expect(6'h0C, 32'h102, "ESC_WINS after rr_rst_n alone");
+
+    // A read while wins keep coming sees a count between the one before and the one after
+    fork
+      escalated_win_pairs(40, 0);
+      begin
+        wait_cycles(40);
+        reg_read(6'h0C, value);
+        if (value[8] != 1'b1 || value[7:0] < 8'd2 || value[7:0] > 8'd42)
+          fail($sformatf("ESC_WINS read during wins: %h", value));
+      end
+    join
+    wait_cycles(100);
+    reg_expect(6'h0C, 32'h12A, "ESC_WINS after 42 wins");
+
+    // Saturation at 255
+    escalated_win_pairs(220, 40);
+    wait_cycles(100);
+    reg_expect(6'h0C, 32'h1FF, "ESC_WINS after 262 wins");
+    escalated_win_pairs(4, 260);
+    wait_cycles(100);
+    reg_expect(6'h0C, 32'h1FF, "ESC_WINS held at 255");
+
+    // rst_n alone clears the count and the flag
+    wait_cycles(200);
+    use_direct = 1'b0;
+    reset_main(MIN_RESET_NS);
+    wait_cycles(8);
+    configure();
+    reg_expect(6'h0C, 32'h0, "ESC_WINS after rst_n alone");
   endtask
 
   task automatic test_reset_main();
@@ -1367,10 +1479,53 @@ module tamarisk_hop_tb #(
       ring.request_percent = 5 + int'($urandom_range(45));
       ring.shared_lines = 4 + int'($urandom_range(40));
       ring.write_percent = int'($urandom_range(100));
-      wait_cycles(2000);
+      fork
+        wait_cycles(2000);
+        begin
+          wait_cycles(1000);
+          esc_wins_expect($sformatf("in phase %0d", phase));
+        end
+      join
     end
     drain(400);
     check_counters();
+
+    // Fresh requests on more shared lines than entries, with the slice port held. Bounced requests escalate and
+    // come back every lap to a plain, older holder that no free entry lets them displace, so both lookups win
+    // escalated in many cycles. The write comes before any request has escalated, and the burst stops at about
+    // 150 wins, so the check after it is exact and not saturated.
+    ring.generate_traffic = 1'b1;
+    ring.request_percent = 30;
+    ring.shared_percent = 100;
+    ring.shared_lines = 40;
+    slice.req_hold_low = 1'b1;
+    reg_write(6'h0C, $urandom);
+    wait_cycles(450);
+    esc_wins_expect("with the slice port held");
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 2000 && sb.esc_wins_since_clear() < 150; i++) @(posedge clk);
+    slice.req_hold_low = 1'b0;
+    wait_cycles(1000);
+    drain(400);
+    check_counters();
+
+    // The second burst runs ESC_WINS to 255, and a write clears it while wins keep coming
+    ring.generate_traffic = 1'b1;
+    slice.req_hold_low = 1'b1;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 3000 && sb.esc_wins_since_clear() < 300; i++) @(posedge clk);
+    esc_wins_expect("with the slice port held");
+    reg_write(6'h0C, $urandom);
+    esc_wins_expect("after a write with the slice port held");
+    wait_cycles(100);
+    slice.req_hold_low = 1'b0;
+    esc_wins_expect("after the slice port was released");
+    wait_cycles(1000);
+    drain(400);
+    check_counters();
+    if (esc_wins_saturated_reads == 0 || sb.esc_win_pairs == 0)
+      fail($sformatf("ESC_WINS never had to read 255 (%0d escalated wins), or no cycle had two (%0d)",
+                     sb.esc_wins_seen, sb.esc_win_pairs));
   endtask
 
   // Line rate with a read request in every slot of both rings, bounced reads sent again at once
@@ -1483,6 +1638,8 @@ module tamarisk_hop_tb #(
              sb.bounces_seen, sb.displaced_seen, ring.completed_reads, ring.completed_writes);
     $display("arbiter order checked in %0d selections against escalation, %0d against the halves, %0d in round robin",
              sb.order_checks[0], sb.order_checks[1], sb.order_checks[2]);
+    $display("escalated wins: %0d seen (%0d more unsure), %0d cycles with two; ESC_WINS read %0d times, last %h",
+             sb.esc_wins_seen, sb.esc_wins_unsure, sb.esc_win_pairs, esc_wins_reads, esc_wins_last);
     if (all_errors() == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", all_errors());
     $finish;

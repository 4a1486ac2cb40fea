diff --git a/rtl/hop_ring_stop.sv b/rtl/hop_ring_stop.sv
index d0a20bb..1f4915c 100644
--- a/rtl/hop_ring_stop.sv
+++ b/rtl/hop_ring_stop.sv
@@ -109,7 +109,7 @@ module hop_ring_stop (
     logic [10:0] req_extended_stamp;
 
     assign req_eject     = req_entry_valid_q && stop_enable && !req_entry_q.retry && (req_entry_q.dest == stop_id);
-    assign req_escalated = req_eject && (req_entry_q.bounces >= 4'd8);
+    assign req_escalated = req_eject && (req_entry_q.bounces >= 4'd4);
     assign new_request   = req_eject && !req_entry_q.stamped;
     assign req_stamp     = new_request ? new_stamp : req_entry_q.stamp;
 
diff --git a/rtl/hop_tracker.sv b/rtl/hop_tracker.sv
index 1301499..f4a2d20 100644
--- a/rtl/hop_tracker.sv
+++ b/rtl/hop_tracker.sv
@@ -154,37 +154,31 @@ module hop_tracker #(
     // address and age compares, every entry against both lookups in parallel
     logic [TRACKER_DEPTH-1:0] cw_hit;
     logic [TRACKER_DEPTH-1:0] cw_older_than_entry;
-    logic [TRACKER_DEPTH-1:0] cw_equal_age_entry;
     logic [TRACKER_DEPTH-1:0] ccw_hit;
     logic [TRACKER_DEPTH-1:0] ccw_older_than_entry;
-    logic [TRACKER_DEPTH-1:0] ccw_equal_age_entry;
 
     for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_compare
         logic cw_entry_older;
-        logic cw_entry_equal;
         logic ccw_entry_older;
-        logic ccw_entry_equal;
 
         hop_age_compare u_cw_age (
             .a     (cw_lookup_extended_stamp),
             .b     (entry_extended_stamp[i]),
             .older (cw_entry_older),
-            .equal (cw_entry_equal)
+            .equal ()
         );
 
         hop_age_compare u_ccw_age (
             .a     (ccw_lookup_extended_stamp),
             .b     (entry_extended_stamp[i]),
             .older (ccw_entry_older),
-            .equal (ccw_entry_equal)
+            .equal ()
         );
 
         assign cw_hit[i]               = entry_live[i] && (entry_address[i] == cw_lookup_address);
         assign cw_older_than_entry[i]  = !entry_age_stopped[i] && cw_entry_older;
-        assign cw_equal_age_entry[i]   = !entry_age_stopped[i] && cw_entry_equal;
         assign ccw_hit[i]              = entry_live[i] && (entry_address[i] == ccw_lookup_address);
         assign ccw_older_than_entry[i] = !entry_age_stopped[i] && ccw_entry_older;
-        assign ccw_equal_age_entry[i]  = !entry_age_stopped[i] && ccw_entry_equal;
     end
 
     // OR trees down to one set of signals per lookup. At most one live entry holds a line, so each
@@ -192,43 +186,41 @@ module hop_tracker #(
     logic cw_hit_any;
     logic cw_hit_blocked;
     logic cw_older_than_table;
-    logic cw_equal_age_table;
     logic cw_table_escalated;
     logic ccw_hit_any;
     logic ccw_hit_blocked;
     logic ccw_older_than_table;
-    logic ccw_equal_age_table;
     logic ccw_table_escalated;
 
     // The arbiter's go depends on sl_req_ready, so it joins the reduction at its last gate.
     assign cw_hit_any           = |cw_hit;
     assign cw_hit_blocked       = (|(cw_hit & entry_issued)) || (select_go && (|(cw_hit & candidate)));
     assign cw_older_than_table  = |(cw_hit & cw_older_than_entry);
-    assign cw_equal_age_table   = |(cw_hit & cw_equal_age_entry);
     assign cw_table_escalated   = |(cw_hit & entry_escalated);
     assign ccw_hit_any          = |ccw_hit;
     assign ccw_hit_blocked      = (|(ccw_hit & entry_issued)) || (select_go && (|(ccw_hit & candidate)));
     assign ccw_older_than_table = |(ccw_hit & ccw_older_than_entry);
-    assign ccw_equal_age_table  = |(ccw_hit & ccw_equal_age_entry);
     assign ccw_table_escalated  = |(ccw_hit & entry_escalated);
 
     // CW against CCW
     logic cw_ccw_same_line;
     logic ccw_older_than_cw;
-    logic cw_ccw_equal_age;
 
     assign cw_ccw_same_line  = cw_lookup_valid && ccw_lookup_valid && (cw_lookup_address == ccw_lookup_address);
     assign ccw_older_than_cw = stamp_older(ccw_lookup_extended_stamp, cw_lookup_extended_stamp);
-    assign cw_ccw_equal_age  = ccw_lookup_extended_stamp == cw_lookup_extended_stamp;
 
     // decision points
     logic cw_wins_table;
     logic ccw_wins_table;
     logic cw_wins_ccw;
 
-    assign cw_wins_table  = cw_older_than_table || (cw_equal_age_table && cw_lookup_escalated && !cw_table_escalated);
-    assign ccw_wins_table = ccw_older_than_table || (ccw_equal_age_table && ccw_lookup_escalated && !ccw_table_escalated);
-    assign cw_wins_ccw    = !(ccw_older_than_cw || (cw_ccw_equal_age && ccw_lookup_escalated && !cw_lookup_escalated));
+    // An escalated request beats a plain one whatever the ages, and otherwise the older request wins
+    assign cw_wins_table  = (cw_lookup_escalated && !cw_table_escalated)
+                          || (cw_lookup_escalated == cw_table_escalated && cw_older_than_table);
+    assign ccw_wins_table = (ccw_lookup_escalated && !ccw_table_escalated)
+                          || (ccw_lookup_escalated == ccw_table_escalated && ccw_older_than_table);
+    assign cw_wins_ccw    = (cw_lookup_escalated && !ccw_lookup_escalated)
+                          || (cw_lookup_escalated == ccw_lookup_escalated && !ccw_older_than_cw);
 
     // free entries and reservations of each half
     logic [HALF-1:0] cw_free_pick;
diff --git a/tb/hop_scoreboard.sv b/tb/hop_scoreboard.sv
index 1e95bb2..f60a631 100644
--- a/tb/hop_scoreboard.sv
+++ b/tb/hop_scoreboard.sv
@@ -511,7 +511,7 @@ module hop_scoreboard
     if (h >= 0) begin
       int order;
       if (state == ST_ISSUED) return v;
-      order = a0_beats(stamp_age(stamp_counter, stamp), escalated, entry[h].age, entry[h].escalated);
+      order = b0_beats(stamp_age(stamp_counter, stamp), escalated, entry[h].age, entry[h].escalated);
       if (order == 0 || (order == 2 && expect_wrong != "entry_tie")) return v;
       v.displace = h;
     end
@@ -840,7 +840,7 @@ module hop_scoreboard
 
     if (eject == 2'b11 && rq_address(before2.req_in_f[CW]) == rq_address(before2.req_in_f[CCW])) begin
       int loser;
-      loser = a0_beats(stamp_age(stamp_counter, stamp[CW]), escalated[CW], stamp_age(stamp_counter, stamp[CCW]),
+      loser = b0_beats(stamp_age(stamp_counter, stamp[CW]), escalated[CW], stamp_age(stamp_counter, stamp[CCW]),
                        escalated[CCW]) == 0 ? CW : CCW;
       settle_lookup(loser, before2.req_in_f[loser], stamp[loser], escalated[loser], next.req_out_v[loser],
                     next.req_out_f[loser], 1'b1, "same line in the other lookup");
diff --git a/tb/hop_tb_pkg.sv b/tb/hop_tb_pkg.sv
index 813f419..9b637fd 100644
--- a/tb/hop_tb_pkg.sv
+++ b/tb/hop_tb_pkg.sv
@@ -145,7 +145,7 @@ package hop_tb_pkg;
 
   // Request order. An age is (counter - stamp) mod 1024 for a lookup, and for a live entry the same count
   // continued past 1023 and held at AGE_WRAPPED, which is older than any lookup.
-  localparam int ESCALATION_BOUNCES = 8;
+  localparam int ESCALATION_BOUNCES = 4;
   localparam int AGE_WRAPPED = 1024;
 
   function automatic int stamp_age(logic [9:0] counter, logic [9:0] stamp);
@@ -164,6 +164,12 @@ package hop_tb_pkg;
     return 2;
   endfunction
 
+  // B0: an escalated request beats a plain one whatever the ages
+  function automatic int b0_beats(int a_age, logic a_escalated, int b_age, logic b_escalated);
+    if (a_escalated != b_escalated) return a_escalated ? 1 : 0;
+    return a0_beats(a_age, a_escalated, b_age, b_escalated);
+  endfunction
+
   // Register ring packet
   function automatic logic [46:0] make_packet(logic [4:0] hops, logic response, logic write, logic [1:0] status,
                                               logic [5:0] address, logic [31:0] data);
diff --git a/tb/tamarisk_hop_tb.sv b/tb/tamarisk_hop_tb.sv
index 4c6334b..168b607 100644
--- a/tb/tamarisk_hop_tb.sv
+++ b/tb/tamarisk_hop_tb.sv
@@ -14,7 +14,7 @@ module tamarisk_hop_tb #(
   // Run options
   string test = "workload";
   int    seed = 1;
-  string cases = "tests/cases";
+  string cases = "build/b0/tests/cases";
   real   period_ns = 1.25;
   real   rr_phase_ns = 3.37;
 
diff --git a/tests/cases/gen_bench_cases.py b/tests/cases/gen_bench_cases.py
index 058c3f0..3ec9f71 100644
--- a/tests/cases/gen_bench_cases.py
+++ b/tests/cases/gen_bench_cases.py
@@ -16,6 +16,8 @@ HOME = 9
 DRAIN = 300
 DEPTH = 32
 HALF = DEPTH // 2
+B0 = "--b0" in sys.argv[1:]
+THRESHOLD = 4 if B0 else 8
 
 # Record kinds, as tamarisk_hop_tb.sv reads them
 DRIVE_REQ, DRIVE_DAT, DRIVE_RSP, SLICE_READY = 1, 2, 3, 4
@@ -40,7 +42,7 @@ class Case:
     def __init__(self, number, title):
         self.number = number
         self.title = title
-        self.s = Scenario(title, stop_id=HOME, depth=DEPTH)
+        self.s = Scenario(title, stop_id=HOME, depth=DEPTH, b0=B0)
         self.lookups = []
         self.last = 0
 
@@ -312,7 +314,7 @@ def conflict_cases():
 # Starvation
 
 def escalation(number):
-    case = Case(number, "bounce count rises to 8, escalates, and holds at 15")
+    case = Case(number, f"bounce count rises to {THRESHOLD}, escalates, and holds at 15")
     case.s.slice_ready(0, False)
     case.request(0, CW, requester=requester(20), txn=8, write=0, address=0xC0)
     probe = dict(requester=requester(21), txn=8, write=0, address=0xC0)
@@ -324,7 +326,7 @@ def escalation(number):
     case.run()
     assert all(case.bounced(i) for i in range(1, 19))
     assert Request.unpack(case.s.req_out(case.lookups[-1][0] + 3, CCW)).bounces == 15
-    assert case.s.model.counters["escalated"] == 10
+    assert case.s.model.counters["escalated"] == (14 if B0 else 10)
     return case
 
 
@@ -365,7 +367,31 @@ def reserved_half(number):
     return case
 
 
+def escalated_beats_older_plain(number):
+    case = Case(number, "B0: an escalated read beats a plain read of its line that is older by age")
+    hot = 0xC1
+    starving = dict(requester=requester(22), txn=9, write=0, address=hot)
+    case.s.slice_ready(0, False)
+    case.request(0, CW, requester=requester(20), txn=9, write=0, address=hot)
+    case.request(2, CW, **starving)
+    for bounce in range(1, 4):
+        case.request(2 + 4 * bounce, CW, **starving, stamped=1, stamp=1, bounces=bounce)
+    case.s.slice_ready(40, True)
+    older = (2 - 500) % 1024
+    plain = case.request(80, CCW, requester=requester(23), txn=9, write=0, address=hot, stamped=1, stamp=older)
+    again = case.request(80, CW, **starving, stamped=1, stamp=1, bounces=4)
+    case.run()
+    model = case.s.model
+    assert model.stamp_counter == 2
+    assert case.bounced(len(case.lookups) - 2) and not case.bounced(len(case.lookups) - 1)
+    assert model.read_register(0x0C) == (0, 0x101)
+    del plain, again
+    return case
+
+
 def starvation_cases():
+    if B0:
+        return [escalation(1), escalated_beats_older_plain(2), reserved_half(3)]
     return [escalation(1), wrapped_stamp(2), reserved_half(3)]
 
 

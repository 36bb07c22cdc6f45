--- a/tb/policer_tb.sv
+++ b/tb/policer_tb.sv
@@ -117,6 +117,19 @@
   int errors;
   int max_errors;
 
+  // verdicts of the run that yellow_drop alone dropped, as the model has them
+  longint yellow_dropped;
+  longint red_dropped;
+  bit drops_reported;
+
+  // printed once, also by a run that stops early
+  function automatic void report_drops();
+    if (drops_reported) return;
+    drops_reported = 1;
+    $display("- yellow_drop: %0d verdicts dropped by yellow_drop (%0d yellow, %0d red with red_mark)",
+             yellow_dropped + red_dropped, yellow_dropped, red_dropped);
+  endfunction
+
   // random source of the bench
   longint unsigned random_state;
 
@@ -139,6 +152,7 @@
     errors++;
     $display("BENCH FAIL cycle %0d: %s", cycle, message);
     if (errors >= max_errors) begin
+      report_drops();
       $display("BENCH FAIL stopping after %0d errors", errors);
       $finish;
     end
@@ -381,6 +395,8 @@
     end
     models[p] = kept;
     applied[p] = kept_applied;
+    if (kept[0].seen_yellow_dropped) yellow_dropped++;
+    if (kept[0].seen_red_dropped) red_dropped++;
 
     // latency and hold bound
     if (cycle - d.sent < 10)
@@ -708,6 +724,7 @@
     check_ready_history();
     if (cycle > watchdog) begin
       fail("watchdog");
+      report_drops();
       $finish;
     end
   endfunction
@@ -1080,6 +1097,7 @@
       $display("verdicts %0d %0d %0d %0d %0d %0d %0d %0d, responses %0d", verdicts_seen[0],
                verdicts_seen[1], verdicts_seen[2], verdicts_seen[3], verdicts_seen[4], verdicts_seen[5],
                verdicts_seen[6], verdicts_seen[7], read_data.size());
+      report_drops();
       foreach (models[p]) if (models[p].size() > 1)
         $display("pipe %0d: %0d orders of configuration still open", p, models[p].size());
       $display("finished after %0d cycles", cycle);
@@ -1264,6 +1282,76 @@
         for (int s = 0; s < PIPES; s++)
           void'(cfg_write(s, 4, mapped[k], {57'(random_word()), k == 3 ? 7'd93 : 7'(between(3, 127))}));
       probe_map(93);
+
+      check_yellow_drop();
+    endtask
+
+    // bursts of two and four frames of 100 bytes, at one unit a tick and with no loan, so six
+    // frames of a freshly written child are two green, two yellow and two red unless its
+    // precolor rules some out. Bit 3 is random and must change nothing.
+    static function bit [63:0] drop_child(bit [2:0] flags);
+      return child_word(field(1, 0), field(1, 0), field(200, 8), field(200, 9), field(0, 0),
+                        {1'(random_word()), flags});
+    endfunction
+
+    static function void drop_shades(bit [2:0] flags, bit [1:0] precolor, output int green,
+                                     output int yellow, output int red);
+      green = 2;
+      yellow = 2;
+      red = 2;
+      if (flags[0] && precolor == YELLOW) begin
+        green = 0;
+        yellow = 4;
+      end else if (flags[0] && precolor[1]) begin
+        green = 0;
+        yellow = 0;
+        red = 6;
+      end
+    endfunction
+
+    // children 40 to 47 with every combination of color_aware, red_mark and yellow_drop, each
+    // precolor in turn on every pipe, the green, yellow, red and dropped counters against the rule
+    static task check_yellow_drop();
+      int counted [4] = '{0, 1, 2, 6};
+      int tags [PIPES][4];
+      int expected [4];
+      bit [63:0] data;
+      wait_idle();
+      set_loads(100);
+      for (int precolor = 0; precolor < 4; precolor++) begin
+        for (int s = 0; s < PIPES; s++) begin
+          for (int flags = 0; flags < 8; flags++) void'(cfg_write(s, 0, 40 + flags, drop_child(3'(flags))));
+          foreach (counted[i]) void'(cfg_write(8, 1, 8 * s + counted[i], 64'd0));
+        end
+        wait_config();
+
+        for (int p = 0; p < PIPES; p++)
+          repeat (6)
+            for (int flags = 0; flags < 8; flags++) send(p, 40 + flags, 100, 2'(precolor));
+        wait_pipes();
+
+        expected = '{0, 0, 0, 0};
+        for (int flags = 0; flags < 8; flags++) begin
+          int green, yellow, red;
+          bit mark_red = flags[1] && !flags[2];
+          drop_shades(3'(flags), 2'(precolor), green, yellow, red);
+          expected[0] += green;
+          expected[1] += yellow;
+          expected[2] += red;
+          expected[3] += (flags[2] ? yellow : 0) + (mark_red ? 0 : red);
+        end
+        for (int s = 0; s < PIPES; s++)
+          foreach (counted[i]) tags[s][i] = cfg_read(8, 1, 8 * s + counted[i]);
+        for (int s = 0; s < PIPES; s++)
+          foreach (counted[i]) begin
+            wait_reply(tags[s][i], data);
+            if (read_status[tags[s][i]] != 0 || data != 64'(expected[i]))
+              fail($sformatf("pipe %0d precolor %0d: counter %0d reads %0d with status %0d, the rule gives %0d",
+                             s, precolor, counted[i], data, read_status[tags[s][i]], expected[i]));
+          end
+        $display("yellow_drop check, precolor %0d: green %0d, yellow %0d, red %0d, dropped %0d on each pipe",
+                 precolor, expected[0], expected[1], expected[2], expected[3]);
+      end
     endtask
 
     static task run_borrow();
@@ -2486,6 +2574,9 @@
     clear_cycle = NEVER;
     wrap_pipe = -1;
     wrap_counter = -1;
+    yellow_dropped = 0;
+    red_dropped = 0;
+    drops_reported = 0;
     for (int p = 0; p < PIPES; p++) begin
       counters[p] = new();
       load[p] = 100;
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -2,7 +2,7 @@
 +test=workload
 # one child back to back, two and four children of one parent and interleaved parents, checking order, verdicts and hold bounds
 +test=contention
-# child, parent and parent map writes while descriptors of those entries flow, reads of every table, and the parent map probed by conflicts after reset and after writes
+# child, parent and parent map writes while descriptors of those entries flow, reads of every table, the parent map probed by conflicts after reset and after writes, then every combination of color_aware, red_mark and yellow_drop with every precolor against the verdict counters
 +test=config
 # one child far over its rate beside three siblings under one parent, checking the lending limit, sibling rates and repayment, then parent writes and state reads while four children borrow, and parent state reads in a stream beside a borrowing descriptor
 +test=borrow

--- a/rtl/policer_meter.sv
+++ b/rtl/policer_meter.sv
@@ -75,6 +75,7 @@
   logic [1:0]         s3_color;
   logic               s3_color_aware;
   logic               s3_red_mark;
+  logic               s3_yellow_drop;
   logic [15:0]        s3_now;
   logic [15:0]        s3_dither;
   logic               s3_child_full;
@@ -110,6 +111,7 @@
     s3_color <= s2_color;
     s3_color_aware <= s2_child_config[0];
     s3_red_mark <= s2_child_config[1];
+    s3_yellow_drop <= s2_child_config[2];
     s3_now <= s2_now;
     s3_dither <= dither;
     s3_child_full <= s2_child_full;
@@ -165,6 +167,7 @@
   logic [1:0]         s4_color;
   logic               s4_color_aware;
   logic               s4_red_mark;
+  logic               s4_yellow_drop;
   logic [15:0]        s4_now;
   logic               s4_child_full;
   logic               s4_parent_full;
@@ -202,6 +205,7 @@
     s4_color <= s3_color;
     s4_color_aware <= s3_color_aware;
     s4_red_mark <= s3_red_mark;
+    s4_yellow_drop <= s3_yellow_drop;
     s4_now <= s3_now;
     s4_child_full <= s3_child_full;
     s4_parent_full <= s3_parent_full;
@@ -267,6 +271,7 @@
   logic [1:0]  s5_color;
   logic        s5_color_aware;
   logic        s5_red_mark;
+  logic        s5_yellow_drop;
   logic [15:0] s5_now;
   logic [23:0] s5_balance;
   logic [23:0] s5_tokens;
@@ -293,6 +298,7 @@
     s5_color <= s4_color;
     s5_color_aware <= s4_color_aware;
     s5_red_mark <= s4_red_mark;
+    s5_yellow_drop <= s4_yellow_drop;
     s5_now <= s4_now;
     s5_balance <= s4_balance_refilled;
     s5_tokens <= s4_tokens_refilled;
@@ -341,6 +347,7 @@
   logic        s6_index_error;
   logic        s6_red;
   logic        s6_red_mark;
+  logic        s6_yellow_drop;
   logic        s6_take_peak;
   logic        s6_plain_green;
   logic        s6_borrow_candidate;
@@ -370,6 +377,7 @@
     s6_index_error <= s5_index_error;
     s6_red <= s5_red;
     s6_red_mark <= s5_red_mark;
+    s6_yellow_drop <= s5_yellow_drop;
     s6_take_peak <= s5_metered && !s5_red;
     s6_plain_green <= s5_green_eligible && s5_committed_ok;
     s6_borrow_candidate <= s5_green_eligible && !s5_committed_ok && s5_limit_ok;
@@ -415,6 +423,10 @@
       s6_verdict_action = ACTION_INDEX_ERROR;
     end else if (s6_red && !s6_red_mark) begin
       s6_verdict_action = ACTION_DROP;
+    end else if ((s6_red || !s6_green) && s6_yellow_drop) begin
+      // yellow_drop takes precedence over red_mark, so red is never forwarded
+      // where yellow is dropped
+      s6_verdict_action = ACTION_DROP;
     end else if (s6_red || !s6_green) begin
       s6_verdict_action = ACTION_MARK;
     end else begin

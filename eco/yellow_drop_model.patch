--- a/tb/policer_model.sv
+++ b/tb/policer_model.sv
@@ -66,6 +66,8 @@
     longint seen_balance, seen_peak, seen_pool;
     longint seen_committed_cost, seen_peak_cost, seen_debit;
     int seen_parent;
+    // a yellow or red verdict dropped only because of yellow_drop
+    bit seen_yellow_dropped, seen_red_dropped;
 
     function new();
       reset();
@@ -163,6 +165,8 @@
       int committed_exponent, pool_exponent;
       bit aware;
 
+      seen_yellow_dropped = 1'b0;
+      seen_red_dropped = 1'b0;
       if (child >= children) begin
         color = RED;
         action = INDEX_ERROR;
@@ -228,11 +232,14 @@
         tokens -= peak_cost;
       end
 
+      // yellow_drop drops yellow, and red whatever red_mark says
       case (color)
         GREEN: action = PASS;
-        YELLOW: action = MARK;
-        default: action = word[1] ? MARK : DROP;
+        YELLOW: action = word[2] ? DROP : MARK;
+        default: action = word[1] && !word[2] ? MARK : DROP;
       endcase
+      seen_yellow_dropped = color == YELLOW && word[2];
+      seen_red_dropped = color == RED && word[1] && word[2];
 
       balance[child] = committed;
       peak[child] = tokens;

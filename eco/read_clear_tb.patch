--- a/tb/policer_model.sv
+++ b/tb/policer_model.sv
@@ -336,35 +336,70 @@
 
   class pipe_counters;
     bit [47:0] value [8];
+    // verdicts since the last write or reset, and what the read-and-clears returned of them
+    bit [47:0] total [8];
+    bit [47:0] drained [8];
+    int clears [8];
 
     function new();
       clear();
     endfunction
 
     function void clear();
-      foreach (value[k]) value[k] = '0;
+      foreach (value[k]) begin
+        value[k] = '0;
+        total[k] = '0;
+        drained[k] = '0;
+        clears[k] = 0;
+      end
     endfunction
 
     static function bit [47:0] mask(int k);
       return (k >= 3 && k <= 5) ? 48'hFFFF_FFFF_FFFF : 48'h00FF_FFFF_FFFF;
     endfunction
 
+    // what one verdict adds to counter k
+    static function longint increment(int k, bit [1:0] color, bit [1:0] action, int length);
+      int shade = color == GREEN ? 0 : (color == YELLOW ? 1 : 2);
+      case (k)
+        0, 1, 2: return shade == k ? 1 : 0;
+        3, 4, 5: return shade == k - 3 ? longint'(length) : 0;
+        6: return (action == DROP || action == INDEX_ERROR) ? 1 : 0;
+        default: return action == INDEX_ERROR ? 1 : 0;
+      endcase
+    endfunction
+
     function void add(int k, longint amount);
       value[k] = (value[k] + 48'(amount)) & mask(k);
+      total[k] = (total[k] + 48'(amount)) & mask(k);
     endfunction
 
     function void count(bit [1:0] color, bit [1:0] action, int length);
-      case (color)
-        GREEN: begin add(0, 1); add(3, length); end
-        YELLOW: begin add(1, 1); add(4, length); end
-        default: begin add(2, 1); add(5, length); end
-      endcase
-      if (action == DROP || action == INDEX_ERROR) add(6, 1);
-      if (action == INDEX_ERROR) add(7, 1);
+      for (int k = 0; k < 8; k++) add(k, increment(k, color, action, length));
     endfunction
 
     function void write(int k, bit [63:0] data);
       value[k] = data[47:0] & mask(k);
+      total[k] = value[k];
+      drained[k] = '0;
+      clears[k] = 0;
+    endfunction
+
+    // the value of the header cycle is returned, and the verdict of that cycle starts the new count
+    function bit [47:0] read_clear(int k);
+      bit [47:0] returned = value[k];
+      value[k] = '0;
+      return returned;
+    endfunction
+
+    function void drain(int k, bit [47:0] seen);
+      drained[k] = (drained[k] + (seen & mask(k))) & mask(k);
+      clears[k]++;
+    endfunction
+
+    // the returned values and a value seen now add up to the total counted up to now
+    function bit balanced(int k, bit [47:0] seen, bit [47:0] total_then);
+      return ((drained[k] + (seen & mask(k))) & mask(k)) == total_then;
     endfunction
   endclass
 
--- a/tb/policer_tb.sv
+++ b/tb/policer_tb.sv
@@ -38,6 +38,7 @@
     bit [31:0] reply [3];
     int reply_count;
     bit [63:0] expected;
+    bit [47:0] total;
   } request_t;
 
   typedef struct {
@@ -204,6 +205,13 @@
   longint ready_low_cycles [PIPES];
   bit logging [PIPES];
   longint logged_verdicts [PIPES][$];
+  int clear_pipe;
+  int clear_counter;
+  longint clear_cycle;
+  int landed [PIPES][8];
+  int wrap_pipe;
+  int wrap_counter;
+  longint wrap_verdicts [$];
 
   // configuration stream
   request_t to_send [$];
@@ -403,6 +411,11 @@
     for (longint k = d.sent; k <= metered; k++) occupancy[p][k]++;
 
     counters[p].count(color, action, d.length);
+    if (cycle == clear_cycle && p == clear_pipe &&
+        pipe_counters::increment(clear_counter, color, action, d.length) != 0)
+      landed[p][clear_counter]++;
+    if (p == wrap_pipe && pipe_counters::increment(wrap_counter, color, action, d.length) != 0)
+      wrap_verdicts.push_back(cycle);
     verdicts_seen[p]++;
     if (cycle >= window_from && cycle < window_to) window_count[p]++;
     if (d.sent >= latency_from && d.sent < latency_to && cycle - d.sent > latency_max)
@@ -427,7 +440,7 @@
   endfunction
 
   function automatic int reply_words(request_t r);
-    return (r.status == 0 && r.opcode == 2'd0) ? 3 : 1;
+    return (r.status == 0 && r.opcode != 2'd1) ? 3 : 1;
   endfunction
 
   // top registers act in the first cycle in which a response header is valid
@@ -465,8 +478,27 @@
     end
     pipe = r.index / 8;
     k = r.index % 8;
+    r.total = counters[pipe].total[k];
     if (r.opcode == 2'd1) counters[pipe].write(k, r.data);
-    else r.expected = 64'(counters[pipe].value[k]);
+    else if (r.opcode == 2'd2) begin
+      r.expected = 64'(counters[pipe].read_clear(k));
+      clear_pipe = pipe;
+      clear_counter = k;
+      clear_cycle = cycle;
+    end else r.expected = 64'(counters[pipe].value[k]);
+  endfunction
+
+  // the read-and-clears since the last write or reset and the value now read add up to the total
+  function automatic void tally_counter(request_t r);
+    int pipe = r.index / 8;
+    int k = r.index % 8;
+    bit [63:0] data = {r.reply[1], r.reply[2]};
+    bit [47:0] seen = data[47:0];
+    if (r.target != 8 || r.table_id != 1 || r.status != 0 || r.opcode == 2'd1) return;
+    if (!counters[pipe].balanced(k, seen, r.total))
+      fail($sformatf("pipe %0d counter %0d: %0d read-and-clears returned %0d and %0d is read, against %0d counted",
+                     pipe, k, counters[pipe].clears[k], counters[pipe].drained[k], seen, r.total));
+    if (r.opcode == 2'd2) counters[pipe].drain(k, seen);
   endfunction
 
   function automatic void check_reply(request_t r);
@@ -478,7 +510,7 @@
     read_data[r.tag] = data;
     reply_cycles[r.tag] = r.header_cycle - r.last_cycle;
     reply_header[r.tag] = r.header_cycle;
-    if (r.status != 0 || r.opcode != 2'd0) return;
+    if (r.status != 0 || r.opcode == 2'd1) return;
     if (r.target == 8) begin
       if (r.table_id == 0 && r.index == 1) begin
         good = 0;
@@ -774,6 +806,7 @@
         if (r.reply_count != reply_words(r))
           fail($sformatf("response to %h has %0d words, expected %0d", r.word[0], r.reply_count,
                          reply_words(r)));
+        else tally_counter(r);
         response_open = 0;
         hold_ready_from = NEVER;
         checks.push_back(r);
@@ -870,6 +903,7 @@
 
     static function int status_of(bit [1:0] opcode, int target, int table_id, int index,
                                   int words);
+      if (opcode == 2'd2 && target == 8 && table_id == 1 && words == 1) return index < 64 ? 0 : 2;
       if (opcode[1] || words != (opcode == 2'd1 ? 3 : 1)) return 3;
       if (target >= 9) return 1;
       if (target == 8) begin
@@ -909,6 +943,7 @@
       r.header_cycle = NEVER;
       r.reply_count = 0;
       r.expected = '0;
+      r.total = '0;
       to_send.push_back(r);
       return r.tag;
     endfunction
@@ -921,6 +956,10 @@
       return packet(2'd1, target, table_id, index, data, 3);
     endfunction
 
+    static function int cfg_clear(int index);
+      return packet(2'd2, 8, 1, index, '0, 1);
+    endfunction
+
     static function bit config_idle();
       return to_send.size() == 0 && outstanding.size() == 0 && !response_open;
     endfunction
@@ -1577,6 +1616,289 @@
       wait_config();
     endtask
 
+    // color-aware children with buckets that never run dry, so every verdict takes its precolor.
+    // Odd children mark their red frames and even ones drop them.
+    static function bit [63:0] precolor_child(int c);
+      return child_word(field(255, 15), field(255, 15), field(255, 15), field(255, 15), field(0, 0),
+                        {2'b00, 1'(c % 2), 1'b1});
+    endfunction
+
+    static function int next_child(int p);
+      if (pending[p].size() > 0) return (pending[p][$].child + 1) % 16;
+      if (flight[p].size() > 0) return (flight[p][$].child + 1) % 16;
+      return 0;
+    endfunction
+
+    // sixteen children in turn, one verdict a cycle on every pipe
+    static function void keep_loaded(int except = -1);
+      for (int p = 0; p < PIPES; p++)
+        while (p != except && pending[p].size() < 64)
+          send(p, next_child(p), random_length(), 2'(random_word()));
+    endfunction
+
+    static function bit counts_in(int k, int child, bit [1:0] precolor, int length);
+      bit [1:0] color = precolor[1] ? RED : precolor;
+      bit [1:0] action = precolor[1] ? (child % 2 == 1 ? MARK : DROP) : precolor;
+      return pipe_counters::increment(k, color, action, length) != 0;
+    endfunction
+
+    // a descriptor of the next child that counter k does not count
+    static function void send_beside(int p, int k);
+      int child = next_child(p);
+      bit [1:0] precolor;
+      int length;
+      do begin
+        precolor = 2'(random_word());
+        length = random_length();
+      end while (counts_in(k, child, precolor, length));
+      send(p, child, length, precolor);
+    endfunction
+
+    // The counter is written to preset, and one verdict of it carries out of the low 24 bits. The
+    // request is timed from that descriptor's latency of 10 cycles and from the last answer time
+    // of its own kind, and the header cycle it reached is checked afterwards. With twice, a second
+    // verdict of the counter follows in the next cycle.
+    static task wrap_trial(int p, int k, bit clear, int offset, int length, inout int answer,
+                           input bit [47:0] preset, input bit twice);
+      int index = 8 * p + k;
+      int behind = 24;
+      int child, tag;
+      bit [1:0] precolor;
+      bit [63:0] data;
+      longint sent, word;
+      int increment = (k >= 3 && k <= 5) ? length : 1;
+
+      if (25'(preset[23:0]) + 25'(increment) < 25'h100_0000)
+        fail($sformatf("pipe %0d counter %0d: an increment of %0d does not carry from %h",
+                       p, k, increment, preset));
+
+      // preset value, beside verdicts of other counters
+      wait_idle();
+      wrap_pipe = p;
+      wrap_counter = k;
+      wrap_verdicts.delete();
+      keep_loaded(p);
+      repeat (behind) send_beside(p, k);
+      write_value(8, 1, index, 64'(preset));
+
+      // the verdict that carries
+      while (pending[p].size() > 0) @(posedge clk);
+      child = next_child(p);
+      if (k == 6 && child % 2 == 1) child = (child + 1) % 16;
+      case (k)
+        0, 3: precolor = GREEN;
+        1, 4: precolor = YELLOW;
+        default: precolor = 2'(between(2, 3));
+      endcase
+      send(p, child, length, precolor);
+      if (twice) send(p, (child + (k == 6 ? 2 : 1)) % 16, between(64, 1518), precolor);
+      repeat (behind) send_beside(p, k);
+      while (pending[p].size() > behind + int'(twice)) @(posedge clk);
+      sent = cycle;
+
+      // the request
+      word = sent + 10 + offset - answer;
+      while (cycle < word - 1) @(posedge clk);
+      tag = clear ? cfg_clear(index) : cfg_read(8, 1, index);
+      wait_reply(tag, data);
+      answer = reply_cycles[tag];
+
+      // what is left, and the sum rule across the carry
+      if (clear) void'(cfg_clear(index));
+      void'(cfg_read(8, 1, index));
+      wait_idle();
+      if (wrap_verdicts.size() != 1 + int'(twice))
+        fail($sformatf("pipe %0d counter %0d: %0d verdicts of the counter around its carry, expected %0d",
+                       p, k, wrap_verdicts.size(), 1 + int'(twice)));
+      else if (reply_header[tag] - wrap_verdicts[0] != offset)
+        fail($sformatf("pipe %0d counter %0d: header at %0d, %0d cycles after the verdict that carries, expected %0d",
+                       p, k, reply_header[tag], reply_header[tag] - wrap_verdicts[0], offset));
+      else if (twice && wrap_verdicts[1] != wrap_verdicts[0] + 1)
+        fail($sformatf("pipe %0d counter %0d: second verdict %0d cycles after the one that carries, expected 1",
+                       p, k, wrap_verdicts[1] - wrap_verdicts[0]));
+      wrap_pipe = -1;
+    endtask
+
+    static task expect_zero(int index, bit clear);
+      bit [63:0] data;
+      int tag = clear ? cfg_clear(index) : cfg_read(8, 1, index);
+      wait_reply(tag, data);
+      if (read_status[tag] != 0 || data != 64'd0)
+        fail($sformatf("counter %0d reads %0d with status %0d after the reset", index, data,
+                       read_status[tag]));
+    endtask
+
+    static task run_read_clear();
+      int cleared [4] = '{0, 2, 5, 7};
+      int wrapping [3] = '{0, 3, 6};
+      int answer [2];
+      int wraps = 0;
+      int carries = 0;
+      int seconds = 0;
+      int last_tag = 0;
+      int latency;
+      run_counters();
+
+      // children that take their precolor
+      wait_idle();
+      for (int s = 0; s < PIPES; s++)
+        for (int c = 0; c < 16; c++) void'(cfg_write(s, 0, c, precolor_child(c)));
+      wait_config();
+      set_loads(100);
+
+      // frames, bytes and dropped counters read and then read-and-cleared around their wrap, with
+      // the header from the cycle before the verdict to two cycles after it, where a 40-bit
+      // counter's carry into its high part is due
+      foreach (answer[clear]) begin
+        bit [63:0] ignored;
+        int tag = clear ? cfg_clear(0) : cfg_read(8, 1, 0);
+        wait_reply(tag, ignored);
+        answer[clear] = reply_cycles[tag];
+        foreach (wrapping[kind])
+          for (int offset = -1; offset <= 2; offset++) begin
+            int k = wrapping[kind] + (wrapping[kind] < 6 ? (offset + 1) % 3 : 0);
+            int length = random_length();
+            if (k >= 3 && k <= 5) length = offset % 2 == 0 ? 1 : between(64, 1518);
+            wrap_trial(between(0, 7), k, clear, offset, length, answer[clear], pipe_counters::mask(k), 0);
+            wraps++;
+          end
+
+        // carries below the wrap with the header in the next cycle: a frames counter, the dropped
+        // counter just below its wrap, a bytes counter into bit 40 and one higher up
+        for (int trial = 0; trial < 4; trial++) begin
+          int k = trial == 0 ? between(0, 2) : (trial == 1 ? 6 : between(3, 5));
+          int length = between(64, 1518);
+          bit [23:0] high, low;
+          case (trial)
+            0: high = 24'(between(0, 'hFFFE));
+            1: high = 24'h00_FFFE;
+            2: high = 24'h00_FFFF;
+            default: high = 24'(between('h1_0000, 'hFF_FFFE));
+          endcase
+          low = (k >= 3 && k <= 5) ? 24'('hFF_FFFF - between(0, length - 1)) : 24'hFF_FFFF;
+          wrap_trial(between(0, 7), k, clear, 1, length, answer[clear], {high, low}, 0);
+          carries++;
+        end
+
+        // a second verdict of the counter in the header cycle after its wrap
+        foreach (wrapping[kind]) begin
+          int k = wrapping[kind] + (wrapping[kind] < 6 ? between(0, 2) : 0);
+          wrap_trial(between(0, 7), k, clear, 1, between(1, 1518), answer[clear], pipe_counters::mask(k), 1);
+          seconds++;
+        end
+      end
+      $display("counters wrapped %0d times, carried below the wrap %0d times, wrapped beside a second verdict %0d times",
+               wraps, carries, seconds);
+      $display("read answered %0d cycles after its word, read-and-clear %0d", answer[0], answer[1]);
+      foreach (landed[p, k]) landed[p][k] = 0;
+
+      // full load on every pipe
+      keep_loaded();
+      wait_cycles(30);
+
+      // every counter of four pipes read-and-cleared until a verdict of it has twice landed in
+      // the header cycle, with reads of any counter between
+      for (int k = 0; k < 8; k++)
+        foreach (cleared[i]) begin
+          int p = cleared[i];
+          int attempts = 0;
+          // counter 7 counts index errors, which a 9-bit child index cannot cause
+          while (attempts < 3 || (k < 7 && landed[p][k] < 2 && attempts < 40)) begin
+            keep_loaded();
+            out_ready_load = chance(50) ? 100 : between(30, 90);
+            last_tag = cfg_clear(8 * p + k);
+            if (chance(25)) void'(cfg_read(8, 1, between(0, 63)));
+            wait_config();
+            wait_cycles(between(0, 5));
+            attempts++;
+          end
+          if (k < 7 && landed[p][k] < 2)
+            fail($sformatf("pipe %0d counter %0d: %0d read-and-clears, %0d with a verdict of the counter in the header cycle",
+                           p, k, attempts, landed[p][k]));
+        end
+      out_ready_load = 100;
+      wait_pipes();
+      wait_cycles(20);
+      for (int p = 0; p < PIPES; p++) read_counters(p);
+      wait_config();
+      latency = reply_cycles[last_tag];
+      foreach (cleared[i]) begin
+        string clears = "";
+        string hits = "";
+        for (int k = 0; k < 8; k++) begin
+          clears = {clears, $sformatf(" %0d", counters[cleared[i]].clears[k])};
+          hits = {hits, $sformatf(" %0d", landed[cleared[i]][k])};
+        end
+        $display("pipe %0d: read-and-clears%s, verdicts in the header cycle%s", cleared[i], clears, hits);
+      end
+      $display("read-and-clear answered %0d cycles after its word", latency);
+
+      // writes and read-and-clears of one counter back to back, bits above the width ignored
+      for (int k = 0; k < 8; k++) begin
+        int index = 8 * cleared[between(0, 3)] + k;
+        keep_loaded();
+        void'(cfg_write(8, 1, index, {random_word(), random_word()}));
+        void'(cfg_clear(index));
+        void'(cfg_clear(index));
+        void'(cfg_write(8, 1, index, {random_word(), random_word()}));
+        void'(cfg_read(8, 1, index));
+        void'(cfg_clear(index));
+        wait_config();
+      end
+
+      // indices of 64 and more are refused whatever their low bits, and clear nothing
+      for (int i = 0; i < 8; i++) begin
+        int index = 8 * cleared[i % 4] + between(0, 7);
+        keep_loaded();
+        void'(cfg_clear(index + 64 * between(1, 1023)));
+        void'(cfg_read(8, 1, index));
+        wait_config();
+      end
+      void'(cfg_clear(64));
+      void'(cfg_clear(65535));
+
+      // opcode 2 elsewhere, or with more than one word, is malformed and clears nothing
+      for (int t = 0; t < 16; t++)
+        if (t != 8) void'(packet(2'd2, t, between(0, 4), between(0, 127), '0, 1));
+      void'(packet(2'd2, 8, 0, 0, '0, 1));
+      void'(packet(2'd2, 8, 0, 1, '0, 1));
+      void'(cfg_read(8, 0, 0));
+      void'(cfg_read(8, 0, 1));
+      for (int words = 2; words <= 8; words++) begin
+        int index = 8 * cleared[between(0, 3)] + between(0, 7);
+        keep_loaded();
+        void'(packet(2'd2, 8, 1, index, {random_word(), random_word()}, words));
+        void'(cfg_read(8, 1, index));
+        void'(packet(2'd2, 8, between(2, 15), index, '0, 1));
+        void'(packet(2'd3, 8, 1, index, '0, 1));
+        void'(cfg_read(8, 1, index));
+        wait_config();
+      end
+      wait_pipes();
+      for (int p = 0; p < PIPES; p++) read_counters(p);
+      wait_config();
+
+      // resets from the cycle after the word of a read-and-clear to past its header, held or
+      // moving, each after traffic on every pipe
+      for (int round = 0; round < latency + 6; round++) begin
+        int index = between(0, 63);
+        int position = round <= latency + 2 ? round : round - 3;
+        for (int p = 0; p < PIPES; p++)
+          repeat (24) send(p, between(0, 15), random_length(), random_color());
+        wait_pipes();
+        out_ready_load = round <= latency + 2 ? 0 : 100;
+        void'(cfg_clear(index));
+        while (outstanding.size() == 0) @(posedge clk);
+        wait_cycles(position);
+        reset_when(cycle + 1);
+        start();
+        out_ready_load = 100;
+        expect_zero(index, 1);
+        for (int k = 0; k < 8; k++) if (8 * (index / 8) + k != index) expect_zero(8 * (index / 8) + k, 0);
+        for (int p = 0; p < PIPES; p++) if (p != index / 8) expect_zero(8 * p + between(0, 7), 0);
+      end
+    endtask
+
     static task timed_read(int s, output longint cycles);
       bit [63:0] ignored;
       int tag = cfg_read(s, 0, family[between(0, 7)]);
@@ -2159,6 +2481,11 @@
     latency_from = NEVER;
     latency_to = NEVER;
     latency_max = 0;
+    clear_pipe = -1;
+    clear_counter = -1;
+    clear_cycle = NEVER;
+    wrap_pipe = -1;
+    wrap_counter = -1;
     for (int p = 0; p < PIPES; p++) begin
       counters[p] = new();
       load[p] = 100;
@@ -2169,6 +2496,7 @@
       tracked_child[p] = -1;
       ready_low_cycles[p] = 0;
       logging[p] = 0;
+      foreach (landed[p][k]) landed[p][k] = 0;
       for (int c = 0; c < MOST_CHILDREN; c++) begin
         green_frames[p][c] = 0;
         other_frames[p][c] = 0;
@@ -2194,7 +2522,7 @@
       "config": sequences::run_config();
       "borrow": sequences::run_borrow();
       "timebase": sequences::run_timebase();
-      "counters": sequences::run_counters();
+      "read_clear": sequences::run_read_clear();
       "backpressure": sequences::run_backpressure();
       "packets": sequences::run_packets();
       "reset": sequences::run_reset();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -8,8 +8,8 @@
 +test=borrow
 # short and zero ticks, the tick counter written near 0xFFFF so that boundaries fall inside the pipeline, idle children across boundaries, entries first metered across a boundary, every bit of both time base registers
 +test=timebase
-# every counter of several pipes read and written during increments, wrap and bits above the width, both bit patterns in every counter of every pipe
-+test=counters
+# every counter of several pipes read and written during increments, wrap and bits above the width, both bit patterns in every counter of every pipe, then frames, bytes and dropped counters read and read-and-cleared in the cycles around their wrap, in the cycle after a carry below the wrap and beside a second verdict in the cycle after the wrap, read-and-clears of every counter of four pipes under full load with verdicts in the header cycle, writes beside them, refused indices, malformed opcode 2 and resets during a read-and-clear
++test=read_clear
 # queues held by contention with pipes that obey ready, ready falling and rising, configuration access under load
 +test=backpressure
 # unclaimed targets, bad tables and indices, read-only tables, malformed packets and response back-pressure

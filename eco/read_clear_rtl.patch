diff -ru a/rtl/policer_pkg.sv b/rtl/policer_pkg.sv
--- a/rtl/policer_pkg.sv
+++ b/rtl/policer_pkg.sv
@@ -34,6 +34,7 @@
   // configuration packets
   localparam logic [1:0] OPCODE_READ = 2'd0;
   localparam logic [1:0] OPCODE_WRITE = 2'd1;
+  localparam logic [1:0] OPCODE_READ_CLEAR = 2'd2;
   localparam logic [3:0] TARGET_TOP = 4'd8;
   localparam logic [1:0] STATUS_DONE = 2'd0;
   localparam logic [1:0] STATUS_UNCLAIMED = 2'd1;
diff -ru a/rtl/policer_top.sv b/rtl/policer_top.sv
--- a/rtl/policer_top.sv
+++ b/rtl/policer_top.sv
@@ -141,6 +141,7 @@
   logic                              write_counter;
   logic [5:0]                        counter_index;
   logic [47:0]                       write_value;
+  logic                              clear_counter;
   logic [15:0]                       tick_cycles;
   logic [15:0]                       time_now;
   logic [47:0]                       counter_value;
@@ -598,6 +599,7 @@
     .write_counter     (write_counter),
     .counter_index     (counter_index),
     .write_value       (write_value),
+    .clear_counter     (clear_counter),
     .tick_cycles       (tick_cycles),
     .tick_count        (time_now),
     .counter_value     (counter_value)
@@ -627,6 +629,7 @@
     .write_enable   (write_counter),
     .write_index    (counter_index),
     .write_value    (write_value),
+    .clear_enable   (clear_counter),
     .read_index     (counter_index),
     .read_value     (counter_value)
   );
diff -ru a/rtl/policer_top_config.sv b/rtl/policer_top_config.sv
--- a/rtl/policer_top_config.sv
+++ b/rtl/policer_top_config.sv
@@ -32,6 +32,7 @@
   output logic             write_counter,
   output logic [5:0]       counter_index,
   output logic [47:0]      write_value,
+  output logic             clear_counter,
   input  logic [15:0]      tick_cycles,
   input  logic [15:0]      tick_count,
   input  logic [47:0]      counter_value
@@ -66,6 +67,7 @@
   logic [1:0]  word_count;
   logic [1:0]  packet_opcode;
   logic        length_fits;
+  logic        read_clear_header;
 
   logic [31:0] header;
   logic [31:0] data_high;
@@ -83,6 +85,7 @@
   logic        top_access;
   logic        top_write;
   logic        top_read;
+  logic        read_opcode;
 
   logic        header_start;
   logic [1:0]  status;
@@ -148,8 +151,12 @@
 
   // packet collection
   assign packet_opcode = (word_count == 2'd0) ? word_data[31:30] : header[31:30];
+  assign read_clear_header = word_data[31:30] == OPCODE_READ_CLEAR
+                          && word_data[29:26] == TARGET_TOP
+                          && word_data[25:22] == TABLE_COUNTERS;
   assign length_fits = (packet_opcode == OPCODE_READ && word_count == 2'd0)
-                    || (packet_opcode == OPCODE_WRITE && word_count == 2'd2);
+                    || (packet_opcode == OPCODE_WRITE && word_count == 2'd2)
+                    || (read_clear_header && word_count == 2'd0);
 
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
@@ -196,8 +203,9 @@
   assign time_access = table_number == TABLE_TIME_BASE && index[15:1] == 15'd0;
   assign counter_access = table_number == TABLE_COUNTERS && index[15:6] == 10'd0;
   assign top_access = state == STATE_EXECUTE && !malformed && to_top;
+  assign read_opcode = opcode == OPCODE_READ || opcode == OPCODE_READ_CLEAR;
   assign top_write = top_access && opcode == OPCODE_WRITE;
-  assign top_read = top_access && opcode == OPCODE_READ && (time_access || counter_access);
+  assign top_read = top_access && read_opcode && (time_access || counter_access);
 
   // a top write takes effect in the cycle its response header is first valid
   assign write_tick_cycles = top_write && time_access && !index[0];
@@ -271,7 +279,7 @@
     end
   end
 
-  assign response_words = (status == STATUS_DONE && opcode == OPCODE_READ) ? 2'd2 : 2'd0;
+  assign response_words = (status == STATUS_DONE && read_opcode) ? 2'd2 : 2'd0;
   assign response_header = {opcode, target, table_number, status, 4'd0, index};
 
   // a top read returns the register as it is in the header's first cycle,
@@ -284,6 +292,9 @@
     end
   end
 
+  // a read-and-clear clears the counter in the cycle in which it is read
+  assign clear_counter = top_read_first && opcode == OPCODE_READ_CLEAR;
+
   assign top_value = time_access ? {48'd0, index[0] ? tick_count : tick_cycles} : {16'd0, counter_value};
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/policer_top_counters.sv b/rtl/policer_top_counters.sv
--- a/rtl/policer_top_counters.sv
+++ b/rtl/policer_top_counters.sv
@@ -12,6 +12,7 @@
   input  logic                                write_enable,
   input  logic [5:0]                          write_index,
   input  logic [47:0]                         write_value,
+  input  logic                                clear_enable,
   input  logic [5:0]                          read_index,
   output logic [47:0]                         read_value
 );
@@ -24,6 +25,7 @@
   logic [8*PIPES-1:0]                counter_carry;
   logic [8*PIPES-1:0][23:0]          counter_high;
   logic [23:0]                       read_high;
+  logic                              read_wide;
 
   // verdicts are taken in the same cycle as the output station takes them,
   // so a counter holds every verdict of the cycles before its own
@@ -71,12 +73,17 @@
         assign increment = 24'(count_error[pipe]);
       end
 
-      // a write replaces the count of the cycles before it
+      // a write replaces the count of the cycles before it, and a clear keeps
+      // the verdicts of its own cycle
       always_ff @(posedge clk) begin
         if (!reset_n) begin
           low <= 24'd0;
           carry <= 1'b0;
           high <= '0;
+        end else if (clear_enable && read_index == 6'(INDEX)) begin
+          low <= increment;
+          carry <= 1'b0;
+          high <= '0;
         end else if (write_enable && write_index == 6'(INDEX)) begin
           low <= write_value[23:0];
           carry <= 1'b0;
@@ -93,7 +100,10 @@
     end
   end
 
-  assign read_high = counter_high[read_index] + 24'(counter_carry[read_index]);
+  // The high part of a 40-bit counter is 16 bits wide, so a carry pending at
+  // its wrap must not show in bit 40 of a read.
+  assign read_wide = read_index[2:0] >= 3'd3 && read_index[2:0] <= 3'd5;
+  assign read_high = (counter_high[read_index] + 24'(counter_carry[read_index])) & (read_wide ? 24'hFF_FFFF : 24'h00_FFFF);
   assign read_value = {read_high, counter_low[read_index]};
 
 endmodule

diff -ru a/rtl/bank/ser_bank.sv b/rtl/bank/ser_bank.sv
--- a/rtl/bank/ser_bank.sv
+++ b/rtl/bank/ser_bank.sv
@@ -94,6 +94,7 @@
   logic                  scan_word_valid;
   logic [1:0][59:0]      count_word_data;
   logic [WINDOWS-1:0][5:0] window_lanes;
+  logic [4:0]            threshold;
 
   // RAM ports
   logic [1:0]            count_ram_read;
@@ -195,7 +196,10 @@
     .write         (scan_write),
     .write_word    (scan_write_word),
     .write_data    (scan_write_data),
-    .window_lanes  (window_lanes)
+    .window_lanes  (window_lanes),
+    .close         (close_arrival),
+    .threshold     (threshold),
+    .round_records (round_records)
   );
 
   ser_bank_scatter #(
@@ -279,7 +283,8 @@
     .count_cycles   (count_cycles),
     .scan_cycles    (scan_cycles),
     .scatter_cycles (scatter_cycles),
-    .readout_cycles (readout_cycles)
+    .readout_cycles (readout_cycles),
+    .threshold      (threshold)
   );
 
   ser_bank_ctrl u_ctrl (
diff -ru a/rtl/bank/ser_bank_ring.sv b/rtl/bank/ser_bank_ring.sv
--- a/rtl/bank/ser_bank_ring.sv
+++ b/rtl/bank/ser_bank_ring.sv
@@ -17,7 +17,9 @@
   input  logic [15:0] count_cycles,
   input  logic [15:0] scan_cycles,
   input  logic [15:0] scatter_cycles,
-  input  logic [15:0] readout_cycles
+  input  logic [15:0] readout_cycles,
+
+  output logic [4:0]  threshold
 );
 
   logic        hit;
@@ -29,11 +31,12 @@
             && ring_in_data[RING_UNIT_LSB +: 7] == 7'd0
             && ring_in_data[RING_STATION_LSB +: 4] == 4'(bank_index) + 4'd1;
 
-  // station registers, threshold (2) reads 0 in this revision
+  // station registers
   always_comb begin
     case (ring_in_data[RING_REG_LSB +: 3])
       3'd0: value = {13'd0, phase};
       3'd1: value = rounds;
+      3'd2: value = {11'd0, threshold};
       3'd3: value = {6'd0, round_records};
       3'd4: value = count_cycles;
       3'd5: value = scan_cycles;
@@ -63,4 +66,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      threshold <= '0;
+    end else if (hit && ring_in_data[RING_WRITE] && ring_in_data[RING_REG_LSB +: 3] == 3'd2) begin
+      threshold <= ring_in_data[4:0];
+    end
+  end
+
 endmodule
diff -ru a/rtl/bank/ser_bank_scan.sv b/rtl/bank/ser_bank_scan.sv
--- a/rtl/bank/ser_bank_scan.sv
+++ b/rtl/bank/ser_bank_scan.sv
@@ -3,6 +3,9 @@
 // twelve counts into start values: pair sums, prefixes inside each six-bin half, then the absolute
 // running sum, after which the starts are written back in place as cursors. A window table entry
 // is written as the running sum leaves its 32-position window, and the last window gets the rest.
+// With a nonzero threshold, each bin at or over it takes one more pass in stage 3, which moves its
+// start up to the next multiple of 32, and every later start by as much, if the list still fits in
+// 512 positions. The words behind a pass are dropped and read again.
 module ser_bank_scan
   import ser_pkg::*;
 (
@@ -20,7 +23,11 @@
   output logic [5:0]               write_word,
   output logic [1:0][59:0]         write_data,
 
-  output logic [WINDOWS-1:0][5:0]  window_lanes
+  output logic [WINDOWS-1:0][5:0]  window_lanes,
+
+  input  logic                     close,
+  input  logic [4:0]               threshold,
+  input  logic [9:0]               round_records
 );
 
   localparam int FB = COUNT_FIELD_BITS;
@@ -30,19 +37,41 @@
   // cycles before that.
   localparam int SCATTER_CYCLE = COUNT_WORDS + 1;
 
+  // threshold of the round, taken at its close
+  logic [4:0] round_threshold;
+  logic       padding;
+
+  always_ff @(posedge clk) begin
+    if (close) begin
+      round_threshold <= threshold;
+    end
+  end
+
+  assign padding = round_threshold != 5'd0;
+
   // read sequence
+  // With padding on, the scatter starts with the last write, because passes and replays can
+  // follow the last read by any number of cycles.
   logic       busy;
   logic [5:0] cycle;
+  logic       read_end;
+  logic       scan_end;
+  logic       finish;
+  logic       replay;
+  logic [5:0] resume_word;
+
+  assign read_end = cycle == 6'(SCATTER_CYCLE - 1);
+  assign scan_end = padding ? finish : read_end;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       busy <= 1'b0;
       scatter_start <= 1'b0;
     end else begin
-      scatter_start <= busy && cycle == 6'(SCATTER_CYCLE - 1);
+      scatter_start <= busy && scan_end;
       if (start) begin
         busy <= 1'b1;
-      end else if (cycle == 6'(SCATTER_CYCLE - 1)) begin
+      end else if (scan_end) begin
         busy <= 1'b0;
       end
     end
@@ -51,7 +80,9 @@
   always_ff @(posedge clk) begin
     if (start) begin
       cycle <= 6'd1;
-    end else if (busy) begin
+    end else if (replay) begin
+      cycle <= resume_word;
+    end else if (busy && !read_end) begin
       cycle <= cycle + 6'd1;
     end
   end
@@ -60,10 +91,18 @@
   assign read = start || (busy && cycle < 6'(COUNT_WORDS));
   assign read_word = start ? 6'd0 : cycle;
 
+  // bins at or over the threshold
+  logic [11:0] qualify;
+
+  for (genvar k = 0; k < 12; k++) begin : g_qualify
+    assign qualify[k] = padding && word[k / 6][(k % 6)*FB +: FB] >= FB'(round_threshold);
+  end
+
   // stage 1: pair sums
   logic                      pair_valid;
   logic [1:0][2:0][FB-1:0]   pair_first;
   logic [1:0][2:0][FB-1:0]   pair_sum;
+  logic [11:0]               pair_qualify;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -73,6 +112,10 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    pair_qualify <= qualify;
+  end
+
   for (genvar h = 0; h < 2; h++) begin : g_pair
     for (genvar j = 0; j < 3; j++) begin : g_sum
       always_ff @(posedge clk) begin
@@ -86,6 +129,7 @@
   logic                      half_valid;
   logic [1:0][5:1][FB-1:0]   half_prefix;
   logic [1:0][FB-1:0]        half_total;
+  logic [11:0]               half_qualify;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -95,6 +139,10 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    half_qualify <= pair_qualify;
+  end
+
   for (genvar h = 0; h < 2; h++) begin : g_half
     always_ff @(posedge clk) begin
       half_prefix[h][1] <= pair_first[h][0];
@@ -112,23 +160,94 @@
   logic [5:0]    next_word;
   logic          last_write;
 
+  // padding passes, one qualifying bin each, on the starts held in write_data
+  logic                  accept;
+  logic                  pass;
+  logic [2:0]            flush;
+  logic [11:0]           remain;
+  logic [11:0]           above;
+  logic [11:0]           lowest;
+  logic [11:0][FB-1:0]   start_value;
+  logic [1:0][59:0]      padded_data;
+  logic [FB-1:0]         pass_start;
+  logic [4:0]            pad;
+  logic [FB-1:0]         grow;
+  logic [FB-1:0]         room;
+  logic                  cut;
+  logic [4:0]            cut_lanes;
+
+  // words that arrive in the four cycles after a replay were read before it
+  assign accept = half_valid && flush == 3'd0;
+  assign pass = remain != 12'd0;
+
+  for (genvar k = 0; k < 12; k++) begin : g_above
+    assign above[k] = |remain[k:0];
+  end
+
+  assign lowest = remain & ~{above[10:0], 1'b0};
+
+  for (genvar k = 0; k < 12; k++) begin : g_start
+    assign start_value[k] = write_data[k / 6][(k % 6)*FB +: FB];
+    assign padded_data[k / 6][(k % 6)*FB +: FB] = start_value[k] + (above[k] ? grow : '0);
+  end
+
+  always_comb begin
+    pass_start = '0;
+    for (int k = 0; k < 12; k++) begin
+      if (lowest[k]) begin
+        pass_start = pass_start | start_value[k];
+      end
+    end
+  end
+
+  assign pad = 5'd0 - pass_start[4:0];
+  assign grow = FB'(pad) <= room ? FB'(pad) : '0;
+  assign replay = accept ? half_qualify != 12'd0 : pass && (remain & ~lowest) != 12'd0;
+  assign finish = !replay && ((accept && next_word == 6'(COUNT_WORDS - 1)) || (pass && last_write));
+  assign resume_word = next_word + 6'(accept);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write <= 1'b0;
+      flush <= '0;
+      remain <= '0;
     end else begin
-      write <= half_valid;
+      write <= accept || pass;
+      if (replay) begin
+        flush <= 3'd4;
+      end else if (flush != 3'd0) begin
+        flush <= flush - 3'd1;
+      end
+      if (accept) begin
+        remain <= half_qualify;
+      end else begin
+        remain <= remain & ~lowest;
+      end
     end
   end
 
+  // room is 512 less the records and the padding so far, and grow is 0 outside a pass
+  always_ff @(posedge clk) begin
+    if (start) begin
+      room <= 10'(ROUND_RECORDS) - round_records;
+    end else begin
+      room <= room - grow;
+    end
+    cut <= grow != '0;
+    cut_lanes <= pass_start[4:0];
+  end
+
   always_ff @(posedge clk) begin
     if (start) begin
       sum <= '0;
       next_word <= '0;
-    end else if (half_valid) begin
+    end else if (accept) begin
       sum <= sum + half_total[0] + half_total[1];
       next_word <= next_word + 6'd1;
+    end else if (pass) begin
+      sum <= sum + grow;
     end
-    if (half_valid) begin
+    if (accept) begin
       window_before <= sum[9:5];
       write_word <= next_word;
       write_data[0][FB-1:0] <= sum;
@@ -137,6 +256,9 @@
         write_data[0][k*FB +: FB] <= sum + half_prefix[0][k];
         write_data[1][k*FB +: FB] <= sum + half_total[0] + half_prefix[1][k];
       end
+    end else if (pass) begin
+      window_before <= pass_start[9:5];
+      write_data <= padded_data;
     end
   end
 
@@ -151,6 +273,9 @@
         if (5'(w) >= window_before && 5'(w) < sum[9:5]) begin
           window_lanes[w] <= 6'd32;
         end
+        if (cut && 5'(w) == window_before) begin
+          window_lanes[w] <= {1'b0, cut_lanes};
+        end
         if (last_write && 5'(w) == sum[9:5]) begin
           window_lanes[w] <= {1'b0, sum[4:0]};
         end

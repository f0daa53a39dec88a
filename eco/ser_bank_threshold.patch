diff -ru a/rtl/bank/ser_bank.sv b/rtl/bank/ser_bank.sv
--- a/rtl/bank/ser_bank.sv	2026-12-26 16:15:16.355715870 +0000
+++ b/rtl/bank/ser_bank.sv	2026-12-26 16:15:16.357432726 +0000
@@ -99,6 +99,12 @@
   logic                  scan_write;
   logic [5:0]            scan_write_word;
   logic [1:0][59:0]      scan_write_data;
+  logic [11:0]           scan_write_mask;
+  logic [4:0]            threshold;
+  logic                  probe;
+  logic                  probe_side;
+  logic [2:0]            probe_field;
+  logic [8:0]            probe_start;
   logic                  scan_word_valid;
   logic [1:0][59:0]      count_word_data;
   logic [WINDOWS-1:0][5:0] window_lanes;
@@ -179,6 +185,7 @@
     .scan_write       (scan_write),
     .scan_write_word  (scan_write_word),
     .scan_write_data  (scan_write_data),
+    .scan_write_mask  (scan_write_mask),
     .clear_start      (clear_start),
     .clear_busy       (clear_busy),
     .scan_word_valid  (scan_word_valid),
@@ -204,7 +211,15 @@
     .write         (scan_write),
     .write_word    (scan_write_word),
     .write_data    (scan_write_data),
-    .window_lanes  (window_lanes)
+    .write_mask    (scan_write_mask),
+    .window_lanes  (window_lanes),
+    .close         (close_arrival),
+    .threshold     (threshold),
+    .round_records (round_records),
+    .probe         (probe),
+    .probe_side    (probe_side),
+    .probe_field   (probe_field),
+    .probe_start   (probe_start)
   );
 
   ser_bank_scatter #(
@@ -230,7 +245,11 @@
     .word             (count_word_data),
     .list_write       (list_write),
     .list_addr        (list_write_addr),
-    .list_data        (list_write_data)
+    .list_data        (list_write_data),
+    .probe            (probe),
+    .probe_side       (probe_side),
+    .probe_field      (probe_field),
+    .probe_start      (probe_start)
   );
 
   ser_bank_readout u_readout (
@@ -291,7 +310,8 @@
     .count_cycles   (count_cycles),
     .scan_cycles    (scan_cycles),
     .scatter_cycles (scatter_cycles),
-    .readout_cycles (readout_cycles)
+    .readout_cycles (readout_cycles),
+    .threshold      (threshold)
   );
 
   ser_bank_ctrl u_ctrl (
diff -ru a/rtl/bank/ser_bank_count.sv b/rtl/bank/ser_bank_count.sv
--- a/rtl/bank/ser_bank_count.sv	2026-12-26 16:15:16.359134464 +0000
+++ b/rtl/bank/ser_bank_count.sv	2026-12-26 16:15:16.361003142 +0000
@@ -30,6 +30,7 @@
   input  logic                  scan_write,
   input  logic [5:0]            scan_write_word,
   input  logic [1:0][59:0]      scan_write_data,
+  input  logic [11:0]           scan_write_mask,
 
   input  logic                  clear_start,
   output logic                  clear_busy,
@@ -243,6 +244,9 @@
         ram_write[r] = 1'b1;
         ram_write_addr[r] = scan_write_word;
         write_word = scan_write_data[r];
+        for (int f = 0; f < COUNT_FIELDS; f++) begin
+          write_mask[f*COUNT_FIELD_BITS +: COUNT_FIELD_BITS] = {COUNT_FIELD_BITS{scan_write_mask[COUNT_FIELDS*r + f]}};
+        end
       end else if (clear_active) begin
         ram_write[r] = 1'b1;
       end
diff -ru a/rtl/bank/ser_bank_ring.sv b/rtl/bank/ser_bank_ring.sv
--- a/rtl/bank/ser_bank_ring.sv	2026-12-26 16:15:16.362488912 +0000
+++ b/rtl/bank/ser_bank_ring.sv	2026-12-26 16:15:16.364162536 +0000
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
@@ -63,4 +66,13 @@
     end
   end
 
+  // threshold, the only register the ring writes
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
--- a/rtl/bank/ser_bank_scan.sv	2026-12-26 16:15:16.365774191 +0000
+++ b/rtl/bank/ser_bank_scan.sv	2026-12-26 16:15:16.367646101 +0000
@@ -3,6 +3,9 @@
 // twelve counts into start values: pair sums, prefixes inside each six-bin half, then the absolute
 // running sum, after which the starts are written back in place as cursors. A window table entry
 // is written as the running sum leaves its 32-position window, and the last window gets the rest.
+// With a nonzero threshold, a word with bins at or over it stays in stage 1 while stage 3 pads
+// them one at a time: it reads the bin's start back, raises the running base by the padding and
+// computes the word again, writing only the fields from that bin on.
 module ser_bank_scan
   import ser_pkg::*;
 (
@@ -19,8 +22,17 @@
   output logic                     write,
   output logic [5:0]               write_word,
   output logic [1:0][59:0]         write_data,
+  output logic [11:0]              write_mask,
 
-  output logic [WINDOWS-1:0][5:0]  window_lanes
+  output logic [WINDOWS-1:0][5:0]  window_lanes,
+
+  input  logic                     close,
+  input  logic [4:0]               threshold,
+  input  logic [9:0]               round_records,
+  output logic                     probe,
+  output logic                     probe_side,
+  output logic [2:0]               probe_field,
+  input  logic [8:0]               probe_start
 );
 
   localparam int FB = COUNT_FIELD_BITS;
@@ -30,38 +42,99 @@
   // read misses, and its own write follows the last of them.
   localparam int SCATTER_CYCLE = COUNT_WORDS + 1;
 
+  // threshold of the round
+  logic [4:0] round_threshold;
+  logic       padding;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      round_threshold <= '0;
+    end else if (close) begin
+      round_threshold <= threshold;
+    end
+  end
+
+  assign padding = round_threshold != 5'd0;
+
+  // bins at or over the threshold
+  logic [11:0] qualify;
+
+  for (genvar k = 0; k < 12; k++) begin : g_qualify
+    assign qualify[k] = word[k / 6][(k % 6)*FB +: FB] >= FB'(round_threshold);
+  end
+
+  // held word
+  logic        hold;
+  logic        load;
+  logic        current;
+  logic        pair_valid;
+  logic [11:0] pair_qualify;
+  logic [11:0] later;
+  logic [11:0] remain;
+  logic [11:0] reach;
+  logic [11:0] lowest;
+
+  assign remain = pair_qualify & later;
+  assign hold = padding && current && remain != 12'd0;
+  assign load = word_valid && !hold;
+
+  for (genvar k = 0; k < 12; k++) begin : g_reach
+    assign reach[k] = |remain[k:0];
+  end
+
+  assign lowest = reach & ~{reach[10:0], 1'b0};
+
+  // Stage 1 still holds the last word of the previous round when a scan starts.
+  always_ff @(posedge clk) begin
+    if (start) begin
+      current <= 1'b0;
+    end else if (load) begin
+      current <= 1'b1;
+    end
+  end
+
   // read sequence
   logic       busy;
   logic [5:0] cycle;
+  logic       scan_end;
+  logic       final_write;
+  logic       last_write;
+
+  // With padding the scan ends with the last write, since a held word can follow the last read by
+  // any number of cycles.
+  assign scan_end = padding ? final_write && last_write : cycle == 6'(SCATTER_CYCLE - 1);
 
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
   end
 
+  // Two reads are already on their way when a word is held, so the count steps back to the word
+  // after it and the two are read again once the hold ends.
   always_ff @(posedge clk) begin
     if (start) begin
       cycle <= 6'd1;
-    end else if (busy) begin
+    end else if (hold && pair_valid) begin
+      cycle <= {cycle[5:1] - 5'd1, cycle[0]};
+    end else if (busy && !hold) begin
       cycle <= cycle + 6'd1;
     end
   end
 
   // word 0 is read in the start cycle
-  assign read = start || (busy && cycle < 6'(COUNT_WORDS));
-  assign read_word = start ? 6'd0 : cycle;
+  assign read = start || probe || (busy && cycle < 6'(COUNT_WORDS) && !hold);
+  assign read_word = start ? 6'd0 : probe ? write_word : cycle;
 
   // stage 1: pair sums
-  logic                      pair_valid;
   logic [1:0][2:0][FB-1:0]   pair_first;
   logic [1:0][2:0][FB-1:0]   pair_sum;
 
@@ -69,7 +142,7 @@
     if (!rst_n) begin
       pair_valid <= 1'b0;
     end else begin
-      pair_valid <= word_valid;
+      pair_valid <= load;
     end
   end
 
@@ -78,7 +151,7 @@
   for (genvar h = 0; h < 2; h++) begin : g_pair
     for (genvar j = 0; j < 3; j++) begin : g_sum
       always_ff @(posedge clk) begin
-        if (word_valid) begin
+        if (load) begin
           pair_first[h][j] <= word[h][2*j*FB +: FB];
           pair_sum[h][j] <= word[h][2*j*FB +: FB] + word[h][(2*j+1)*FB +: FB];
         end
@@ -86,6 +159,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (load) begin
+      pair_qualify <= qualify;
+    end
+  end
+
   // stage 2: exclusive prefixes inside each half
   logic                      half_valid;
   logic [1:0][5:1][FB-1:0]   half_prefix;
@@ -110,17 +189,105 @@
     end
   end
 
+  // padding steps
+  // The probe rereads the word just written and names the bin to the scatter, whose place stage is
+  // idle during the scan. The bin's start comes back from it three cycles later, for one cycle only,
+  // so the check takes the window cut and the room then and leaves the running base for the update.
+  localparam logic [2:0] IDLE = 3'd0;
+  localparam logic [2:0] PROBE = 3'd1;
+  localparam logic [2:0] WAIT = 3'd2;
+  localparam logic [2:0] ARRIVE = 3'd3;
+  localparam logic [2:0] CHECK = 3'd4;
+  localparam logic [2:0] UPDATE = 3'd5;
+  localparam logic [2:0] COMPUTE = 3'd6;
+
+  logic [2:0] step;
+  logic       held;
+  logic       accept;
+  logic       compute;
+  logic       checking;
+  logic       updating;
+
+  assign held = hold && !pair_valid;
+  assign checking = step == CHECK;
+  assign updating = step == UPDATE;
+  assign accept = (half_valid && !held) || (step == COMPUTE && !hold);
+  assign compute = half_valid || step == COMPUTE;
+  assign probe = step == PROBE;
+  assign probe_side = |lowest[11:6];
+
+  always_comb begin
+    probe_field = '0;
+    for (int f = 0; f < COUNT_FIELDS; f++) begin
+      if (lowest[f] || lowest[f + COUNT_FIELDS]) begin
+        probe_field = 3'(f);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      step <= IDLE;
+    end else begin
+      case (step)
+        IDLE: step <= half_valid && held ? PROBE : IDLE;
+        PROBE: step <= WAIT;
+        WAIT: step <= ARRIVE;
+        ARRIVE: step <= CHECK;
+        CHECK: step <= UPDATE;
+        UPDATE: step <= COMPUTE;
+        default: step <= hold ? PROBE : IDLE;
+      endcase
+    end
+  end
+
+  // room for padding
+  // The list grows by a padding only if it still ends at or before position 512.
+  logic [4:0] pad;
+  logic [9:0] list_length;
+  logic [9:0] padded_length;
+  logic [4:0] grant;
+  logic       cut;
+  logic [4:0] granted;
+
+  assign pad = 5'd0 - probe_start[4:0];
+  assign padded_length = list_length + 10'(pad);
+  assign grant = padded_length <= 10'(ROUND_RECORDS) ? pad : 5'd0;
+  assign cut = checking && grant != 5'd0;
+
+  always_ff @(posedge clk) begin
+    if (start) begin
+      list_length <= round_records;
+    end else if (cut) begin
+      list_length <= padded_length;
+    end
+    if (load) begin
+      later <= '1;
+    end else if (updating) begin
+      later <= {reach[10:0], 1'b0};
+    end
+    granted <= grant;
+  end
+
+  // fields from the padded bin on
+  assign write_mask = {1'b1, later[11:1]};
+
   // stage 3: absolute starts and running sum
   logic [FB-1:0] sum;
+  logic [FB-1:0] addend_first;
+  logic [FB-1:0] addend_second;
   logic [4:0]    window_before;
   logic [5:0]    next_word;
-  logic          last_write;
+  logic [FB-1:0] edge_value;
+
+  assign addend_first = updating ? FB'(granted) : half_total[0];
+  assign addend_second = updating ? '0 : half_total[1];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write <= 1'b0;
     end else begin
-      write <= half_valid;
+      write <= compute;
     end
   end
 
@@ -128,12 +295,20 @@
     if (start) begin
       sum <= '0;
       next_word <= '0;
-    end else if (half_valid) begin
-      sum <= sum + half_total[0] + half_total[1];
-      next_word <= next_word + 6'd1;
+    end else begin
+      if (accept || updating) begin
+        sum <= sum + addend_first + addend_second;
+      end
+      if (accept) begin
+        next_word <= next_word + 6'd1;
+      end
     end
     if (half_valid) begin
       window_before <= sum[9:5];
+    end else if (cut) begin
+      window_before <= probe_start[8:5] + 5'd1;
+    end
+    if (compute) begin
       write_word <= next_word;
       write_data[0][FB-1:0] <= sum;
       write_data[1][FB-1:0] <= sum + half_total[0];
@@ -144,19 +319,23 @@
     end
   end
 
+  // A held word is written after every pass, and only its last write ends the scan.
   assign last_write = write_word == 6'(COUNT_WORDS - 1);
+  assign final_write = write && step != PROBE;
+  assign edge_value = checking ? FB'(probe_start) : sum;
 
   // window table
+  // A cut fills the windows up to the padded bin's start and gives that window the lanes before it.
   always_ff @(posedge clk) begin
     for (int w = 0; w < WINDOWS; w++) begin
       if (start) begin
         window_lanes[w] <= '0;
-      end else if (write) begin
-        if (5'(w) >= window_before && 5'(w) < sum[9:5]) begin
+      end else if (write || cut) begin
+        if (5'(w) >= window_before && 5'(w) < edge_value[9:5]) begin
           window_lanes[w] <= 6'd32;
         end
-        if (last_write && 5'(w) == sum[9:5]) begin
-          window_lanes[w] <= {1'b0, sum[4:0]};
+        if ((cut || (final_write && last_write)) && 5'(w) == edge_value[9:5]) begin
+          window_lanes[w] <= {1'b0, edge_value[4:0]};
         end
       end
     end
diff -ru a/rtl/bank/ser_bank_scatter.sv b/rtl/bank/ser_bank_scatter.sv
--- a/rtl/bank/ser_bank_scatter.sv	2026-12-26 16:15:16.369299771 +0000
+++ b/rtl/bank/ser_bank_scatter.sv	2026-12-26 16:15:16.371097621 +0000
@@ -36,7 +36,12 @@
 
   output logic [1:0]           list_write,
   output logic [1:0][7:0]      list_addr,
-  output logic [1:0][31:0]     list_data
+  output logic [1:0][31:0]     list_data,
+
+  input  logic                 probe,
+  input  logic                 probe_side,
+  input  logic [2:0]           probe_field,
+  output logic [8:0]           probe_start
 );
 
   localparam int STAGES = READ_LATENCY + 1;
@@ -186,8 +191,14 @@
     end
   end
 
+  // The scatter is idle during the scan, which borrows slot 0 of the place stage to read a start back.
   always_ff @(posedge clk) begin
     stage_slot[1] <= issue_slot;
+    if (probe) begin
+      stage_slot[1][0].side <= probe_side;
+      stage_slot[1][0].field <= probe_field;
+      stage_slot[1][0].plus <= 1'b0;
+    end
     for (int k = 2; k <= STAGES; k++) begin
       stage_slot[k] <= stage_slot[k-1];
     end
@@ -232,6 +243,8 @@
     end
   end
 
+  assign probe_start = place_pos[0];
+
   // Done rises in the cycle of the last list write, so the readout can read in the next one.
   // Records in the compute stage may all go to one list RAM and count against both, so done can
   // come a cycle late when the last two records part.

--- a/tb/zither_ser_tb.sv	2026-12-24 14:50:05.595127692 +0000
+++ b/tb/zither_ser_tb.sv	2026-12-24 14:50:05.761234344 +0000
@@ -1370,8 +1370,9 @@
       ring_expect(0, register, 16'h0000, "unlisted after a write");
     end
     for (int p = 0; p < BANKS; p++) begin
-      ring_write(1 + p, 2, 16'h001F);
-      ring_expect(1 + p, 2, 16'h0000, "threshold after a write");
+      // bits 15:5 of the write are dropped
+      ring_write(1 + p, 2, 16'hFFFF);
+      ring_expect(1 + p, 2, 16'h001F, "threshold after a write");
       ring_write(1 + p, p % 2 == 1 ? 1 : 3, 16'h0101);
       ring_write(1 + p, 4 + p % 4, 16'h0202);
       ring_write(1 + p, 0, 16'h0003);

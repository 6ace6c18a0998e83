# ------------------------------------------------------------------
# rtl.patch : revision B changes to the capture and register units
# ------------------------------------------------------------------
# Applied with patch -p1 to a copy of the sources. Gate 0 is cleared
# in the last pair of every period and the ID register reads 0xDA53.

--- a/rtl/das_capture.v
+++ b/rtl/das_capture.v
@@ -221,7 +221,13 @@
     wire        pulse_on_next   = started | pair_last_q;
     wire [16:0] gate_end        = {1'b0, cfg_delay} + {9'd0, cfg_width};
 
-    wire gate0_next = pulse_on_next & (pair_count_next < {8'd0, cfg_width});
+    wire pair_last_next = ~pair_last_q & (pair_count_inc == period_last);
+
+    // Revision B: gate 0 is held low in the last pair of every period, so
+    // that it rises at every pulse start even with a width of Pe or more
+    wire gate0_next = pulse_on_next
+                    & (pair_count_next < {8'd0, cfg_width})
+                    & ~pair_last_next;
     wire gate1_next = pulse_on_next
                     & (pair_count_next >= cfg_delay)
                     & ({1'b0, pair_count_next} < gate_end);
@@ -234,7 +240,7 @@
             pulse_gate_q <= 2'b00;
         end else begin
             pair_count   <= pair_count_next;
-            pair_last_q  <= ~pair_last_q & (pair_count_inc == period_last);
+            pair_last_q  <= pair_last_next;
             started      <= pulse_on_next;
             pulse_gate_q <= {gate1_next, gate0_next};
         end
--- a/rtl/das_regs.v
+++ b/rtl/das_regs.v
@@ -87,7 +87,7 @@
     localparam [6:0] ADDR_MEM_DATA2   = 7'h23;
     localparam [6:0] ADDR_MEM_DATA3   = 7'h24;
 
-    localparam [15:0] CHIP_ID         = 16'hDA52;
+    localparam [15:0] CHIP_ID         = 16'hDA53;
 
     // ------------------------------------------------------------------
     // SPI receivers

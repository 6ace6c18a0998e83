deliberate test bug: revision B's gate 0 loses its clear in the last pair, so with a
width of Pe or more it stays high through the period as in revision A
--- a/build/das_chip_revision_b/src/rtl/das_capture.v
+++ b/build/das_chip_revision_b/src/rtl/das_capture.v
@@ -226,8 +226,7 @@
     // Revision B: gate 0 is held low in the last pair of every period, so
     // that it rises at every pulse start even with a width of Pe or more
     wire gate0_next = pulse_on_next
-                    & (pair_count_next < {8'd0, cfg_width})
-                    & ~pair_last_next;
+                    & (pair_count_next < {8'd0, cfg_width});
     wire gate1_next = pulse_on_next
                     & (pair_count_next >= cfg_delay)
                     & ({1'b0, pair_count_next} < gate_end);

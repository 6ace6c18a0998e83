# ------------------------------------------------------------------
# reset_sim.patch : revision B identity in the reset simulation
# ------------------------------------------------------------------
# Applied with patch -p1 to a copy of the reset simulation. The ID
# register reads 0xDA53 in revision B.

--- a/scripts/reset_sim/das_reset_tb.sv
+++ b/scripts/reset_sim/das_reset_tb.sv
@@ -259,7 +259,7 @@
 
     // Configuration: defaults plus both channels, then APPLY
     spi_read(7'h00, id_value);
-    if (id_value !== 16'hDA52)
+    if (id_value !== 16'hDA53)
       fail($sformatf("ID reads %h", id_value));
     spi_write(7'h08, 16'h0003);
     spi_write(7'h01, 16'h0001);

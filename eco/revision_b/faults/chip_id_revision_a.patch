deliberate test bug: revision B's ID register reads 0xDA52, the code of releases
1.0 to 1.2
--- a/build/das_chip_revision_b/src/rtl/das_regs.v
+++ b/build/das_chip_revision_b/src/rtl/das_regs.v
@@ -87,7 +87,7 @@
     localparam [6:0] ADDR_MEM_DATA2   = 7'h23;
     localparam [6:0] ADDR_MEM_DATA3   = 7'h24;
 
-    localparam [15:0] CHIP_ID         = 16'hDA53;
+    localparam [15:0] CHIP_ID         = 16'hDA52;
 
     // ------------------------------------------------------------------
     // SPI receivers

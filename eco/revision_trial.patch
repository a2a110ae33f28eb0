--- a/rtl/top/fsc_config_regs.v
+++ b/rtl/top/fsc_config_regs.v
@@ -60,7 +60,7 @@
 
     localparam [31:0]          ID_VALUE        = 32'h4653_4300 + TAPS;
     localparam [7:0]           REVISION_MAJOR  = 8'h01;
-    localparam [7:0]           REVISION_MINOR  = 8'h07;
+    localparam [7:0]           REVISION_MINOR  = 8'h08;
     localparam [FRAME_W-1:0]   FRAME_WORDS_MIN = 256;
     localparam [HOLDOFF_W-1:0] HOLDOFF_MIN     = 2;
 

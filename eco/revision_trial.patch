--- a/rtl/top/fsc_config_regs.v
+++ b/rtl/top/fsc_config_regs.v
@@ -60,7 +60,7 @@
 
     localparam [31:0]          ID_VALUE        = 32'h4653_4300 + TAPS;
     localparam [7:0]           REVISION_MAJOR  = 8'h01;
-    localparam [7:0]           REVISION_MINOR  = 8'h08;
+    localparam [7:0]           REVISION_MINOR  = 8'h17;
     localparam [FRAME_W-1:0]   FRAME_WORDS_MIN = 256;
     localparam [HOLDOFF_W-1:0] HOLDOFF_MIN     = 2;
 
--- a/tb/fsc_tb.sv
+++ b/tb/fsc_tb.sv
@@ -12,7 +12,7 @@
     localparam integer FAIL_LIMIT    = 40;
     localparam [31:0]  CASE_MAGIC    = 32'h4653_4301;
     localparam [31:0]  ID_BASE       = 32'h4653_4300;
-    localparam [31:0]  REVISION      = 32'h0000_0108;
+    localparam [31:0]  REVISION      = 32'h0000_0117;
     localparam [3:0]   NODE_ID       = 4'h3;
     localparam real    RING_PERIOD   = 4.0;
     localparam real    RING_PHASE    = 1.3171;

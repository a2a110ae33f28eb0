diff --git a/rtl/top/fsc_config_regs.v b/rtl/top/fsc_config_regs.v
index ab7e96f..29528ce 100644
--- a/rtl/top/fsc_config_regs.v
+++ b/rtl/top/fsc_config_regs.v
@@ -328,7 +328,7 @@ module fsc_config_regs #(
     always @(*) begin
         case (access_addr)
             ADDR_CTRL:          read_data = {30'd0, hold_weak, enable};
-            ADDR_STATUS:        read_data = {29'd0, weak_seen, write_ignored, enable};
+            ADDR_STATUS:        read_data = {28'd0, hold_weak, weak_seen, write_ignored, enable};
             ADDR_FRAME_WORDS:   read_data = {{(32-FRAME_W){1'b0}}, frame_words};
             ADDR_HOLDOFF_WORDS: read_data = {{(32-HOLDOFF_W){1'b0}}, holdoff_words};
             ADDR_THRESHOLD:     read_data = {{(32-METRIC_W){1'b0}}, threshold};

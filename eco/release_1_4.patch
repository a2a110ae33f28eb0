diff --git a/rtl/fsc_top.v b/rtl/fsc_top.v
index de2852d..ec03a1e 100644
--- a/rtl/fsc_top.v
+++ b/rtl/fsc_top.v
@@ -103,6 +103,8 @@ module fsc_top (
 
     // CONFIGURATION AND STATUS
     wire                 config_enable;
+    wire                 config_hold_weak;
+    wire                 seed_held;
     wire [FRAME_W-1:0]   config_frame_words;
     wire [HOLDOFF_W-1:0] config_holdoff_words;
     wire [METRIC_W-1:0]  config_threshold;
@@ -125,7 +127,9 @@ module fsc_top (
         .read_data     (register_rdata),
         .frame_skipped (frame_skipped),
         .seed_sent     (seed_valid),
+        .seed_held     (seed_held),
         .enable        (config_enable),
+        .hold_weak     (config_hold_weak),
         .frame_words   (config_frame_words),
         .holdoff_words (config_holdoff_words),
         .threshold     (config_threshold),
@@ -491,10 +495,12 @@ module fsc_top (
     fsc_seed_out u_seed_out (
         .clk             (clk),
         .rst_n           (core_rst_n),
+        .hold_weak       (config_hold_weak),
         .peak_seed_valid (peak_seed_valid),
         .peak_seed_data  (peak_seed_data),
         .seed_valid      (seed_valid),
-        .seed_data       (seed_data)
+        .seed_data       (seed_data),
+        .seed_held       (seed_held)
     );
 
     // OWN SCAN CHAINS
diff --git a/rtl/top/fsc_config_regs.v b/rtl/top/fsc_config_regs.v
index 4dd7b99..64ffec0 100644
--- a/rtl/top/fsc_config_regs.v
+++ b/rtl/top/fsc_config_regs.v
@@ -19,9 +19,11 @@ module fsc_config_regs #(
     // EVENTS
     input  wire                      frame_skipped,
     input  wire                      seed_sent,
+    input  wire                      seed_held,
 
     // CONFIGURATION
     output reg                       enable,
+    output reg                       hold_weak,
     output reg  [`FSC_FRAME_W-1:0]   frame_words,
     output reg  [`FSC_HOLDOFF_W-1:0] holdoff_words,
     output reg  [`FSC_METRIC_W-1:0]  threshold,
@@ -44,6 +46,7 @@ module fsc_config_regs #(
     localparam [7:0] ADDR_THRESHOLD     = 8'h04;
     localparam [7:0] ADDR_SKIPPED       = 8'h05;
     localparam [7:0] ADDR_SEEDS         = 8'h06;
+    localparam [7:0] ADDR_WEAK_HELD     = 8'h07;
     localparam [7:0] ADDR_TMPL_XI       = 8'h10;
     localparam [7:0] ADDR_TMPL_XQ       = 8'h11;
     localparam [7:0] ADDR_TMPL_YI       = 8'h12;
@@ -71,6 +74,7 @@ module fsc_config_regs #(
             ADDR_STATUS,
             ADDR_SKIPPED,
             ADDR_SEEDS,
+            ADDR_WEAK_HELD,
             ADDR_ID: begin
                 mapped         = 1'b1;
                 protected_addr = 1'b0;
@@ -115,6 +119,13 @@ module fsc_config_regs #(
             enable <= access_wdata[0];
     end
 
+    always @(posedge clk) begin
+        if (!rst_n)
+            hold_weak <= 1'b0;
+        else if (write & (access_addr == ADDR_CTRL))
+            hold_weak <= access_wdata[1];
+    end
+
     always @(posedge clk) begin
         if (!rst_n)
             write_ignored <= 1'b0;
@@ -275,16 +286,31 @@ module fsc_config_regs #(
             seeds <= seeds + 1'b1;
     end
 
+    reg  [15:0] weak_held;
+    wire        clear_weak_held;
+
+    assign clear_weak_held = write & (access_addr == ADDR_WEAK_HELD);
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            weak_held <= 16'd0;
+        else if (clear_weak_held)
+            weak_held <= {15'd0, seed_held};
+        else if (seed_held & (weak_held != 16'hFFFF))
+            weak_held <= weak_held + 1'b1;
+    end
+
     // READ
     always @(*) begin
         case (access_addr)
-            ADDR_CTRL:          read_data = {31'd0, enable};
+            ADDR_CTRL:          read_data = {30'd0, hold_weak, enable};
             ADDR_STATUS:        read_data = {30'd0, write_ignored, enable};
             ADDR_FRAME_WORDS:   read_data = {{(32-FRAME_W){1'b0}}, frame_words};
             ADDR_HOLDOFF_WORDS: read_data = {{(32-HOLDOFF_W){1'b0}}, holdoff_words};
             ADDR_THRESHOLD:     read_data = {{(32-METRIC_W){1'b0}}, threshold};
             ADDR_SKIPPED:       read_data = {16'd0, skipped};
             ADDR_SEEDS:         read_data = {16'd0, seeds};
+            ADDR_WEAK_HELD:     read_data = {16'd0, weak_held};
             ADDR_TMPL_XI:       read_data = {{(32-TAPS){1'b0}}, tmpl_xi};
             ADDR_TMPL_XQ:       read_data = {{(32-TAPS){1'b0}}, tmpl_xq};
             ADDR_TMPL_YI:       read_data = {{(32-TAPS){1'b0}}, tmpl_yi};
diff --git a/rtl/top/fsc_seed_out.v b/rtl/top/fsc_seed_out.v
index 901d82f..a8ea266 100644
--- a/rtl/top/fsc_seed_out.v
+++ b/rtl/top/fsc_seed_out.v
@@ -2,20 +2,30 @@
 module fsc_seed_out (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        hold_weak,
     input  wire        peak_seed_valid,
     input  wire [63:0] peak_seed_data,
     output reg         seed_valid,
-    output reg  [63:0] seed_data
+    output reg  [63:0] seed_data,
+    output reg         seed_held
 );
 
+    wire held;
+    wire send;
+
+    assign held = peak_seed_valid & hold_weak & peak_seed_data[3];
+    assign send = peak_seed_valid & ~held;
+
     // The seed word is held until the next seed.
     always @(posedge clk) begin
         if (!rst_n) begin
             seed_valid <= 1'b0;
+            seed_held  <= 1'b0;
             seed_data  <= 64'b0;
         end else begin
-            seed_valid <= peak_seed_valid;
-            if (peak_seed_valid)
+            seed_valid <= send;
+            seed_held  <= held;
+            if (send)
                 seed_data <= peak_seed_data;
         end
     end

diff --git a/model/fsc_model.py b/model/fsc_model.py
index f4e36b3..5efbfb6 100644
--- a/model/fsc_model.py
+++ b/model/fsc_model.py
@@ -39,15 +39,19 @@ EVENT_PROTECTED_WRITE = 4
 EVENT_HOLD_WEAK = 5        # CTRL.hold_weak = 1 before word m, stream stopped
 EVENT_SEND_WEAK = 6        # CTRL.hold_weak = 0 before word m, stream stopped
 EVENT_TIMED_CTRL = 7       # CTRL.hold_weak = bit 4, performed at edge k + 8 + offset
-EVENT_TIMED_CLEAR = 8      # WEAK_HELD cleared, performed at edge k + 8 + offset
+EVENT_TIMED_CLEAR = 8      # WEAK_HELD (bit 4 = 0) or STATUS[2] cleared, performed at edge k + 8 + offset
 EVENT_CHECK = 9            # WEAK_HELD read before word m, expected in bits [31:16]
 EVENT_CLEAR_COUNTS = 10    # SKIPPED and SEEDS cleared before word m, stream stopped
+# Release 1.6: STATUS[2]. Codes 9 and 11 also read STATUS, with the expected
+# STATUS[2] in bit 4, and code 11 writes STATUS with bits [31:16].
+EVENT_STATUS_WRITE = 11    # protected write, then STATUS written, before word m
 WEAK_FLAG = 0x8
 
 # With word m taken at edge k, the seed released at word m is loaded at edge
 # k + 8. A CTRL write performed at edge k + 7 or earlier decides it, and a
 # WEAK_HELD clear performed at edge k + 9 or earlier still counts it (at
-# k + 9 the clear and the count meet and leave 1).
+# k + 9 the clear and the count meet and leave 1). A clear of STATUS[2]
+# meets the held seed at the same edges.
 CTRL_LAST_OFFSET = -1
 CLEAR_LAST_OFFSET = 1
 
@@ -68,6 +72,10 @@ def event_offset(code):
 def timed_event(code, value, offset):
     return code | value << 4 | (offset & 0xFF) << 8
 
+
+def status_write(value):
+    return EVENT_STATUS_WRITE | value << 16
+
 HEADER = Path(__file__).resolve().parent.parent / "rtl" / "fsc_defines.vh"
 
 SIGN_TABLE = bytes(ord("1") if value >= 0x80 else ord("0") for value in range(256))
@@ -377,6 +385,7 @@ class Result:
     skipped: int = 0
     seed_count: int = 0
     weak_held: int = 0
+    weak_seen: int = 0
     events: list = field(default_factory=list)
     requests: list = field(default_factory=list)
     segments: list = field(default_factory=list)
@@ -418,9 +427,16 @@ def run(stream, config, words, events, steady=False):
             elif kind == EVENT_TIMED_CTRL and (event_offset(code) <= CTRL_LAST_OFFSET) == before:
                 hold_weak = bool(event_value(code))
             elif kind == EVENT_TIMED_CLEAR and (event_offset(code) <= CLEAR_LAST_OFFSET) == before:
-                result.weak_held = 0
+                if event_value(code):
+                    result.weak_seen = 0
+                else:
+                    result.weak_held = 0
             elif kind == EVENT_CHECK and before:
-                result.events[number] = (m, EVENT_CHECK | result.weak_held << 16)
+                result.events[number] = (m, EVENT_CHECK | result.weak_seen << 4 | result.weak_held << 16)
+            elif kind == EVENT_STATUS_WRITE and before:
+                result.events[number] = (m, code & ~0x10 | result.weak_seen << 4)
+                if code >> 18 & 1:
+                    result.weak_seen = 0
             elif kind == EVENT_CLEAR_COUNTS and before:
                 result.skipped = 0
                 result.seed_count = 0
@@ -430,6 +446,7 @@ def run(stream, config, words, events, steady=False):
             result.skipped = 0
             result.seed_count = 0
             result.weak_held = 0
+            result.weak_seen = 0
             hold_weak = False
         result.segments.append((start, end))
         length = end - start
@@ -449,6 +466,7 @@ def run(stream, config, words, events, steady=False):
                 if released is not None and hold_weak and released.seed & WEAK_FLAG:
                     result.held.append((start + n, released.seed, frame - 2, released))
                     result.weak_held = min(result.weak_held + 1, 0xFFFF)
+                    result.weak_seen = 1
                 elif released is not None:
                     result.seeds.append((start + n, released.seed, frame - 2, released))
                     result.seed_count = min(result.seed_count + 1, 0xFFFF)
@@ -616,7 +634,7 @@ def check_file(path):
     if result.weak_held != case.weak_held:
         failures.append(f"WEAK_HELD file {case.weak_held}, model {result.weak_held}")
     if result.events != case.events:
-        failures.append("WEAK_HELD checks in the event table differ from the model")
+        failures.append("WEAK_HELD and STATUS checks in the event table differ from the model")
     return case, result, failures
 
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index ee8290c..1b3b2eb 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -21,6 +21,9 @@ SIZE_LIMIT = 60000
 BUSY_WORDS = 100
 DROP_WORDS = 24
 EVENT_MARGIN = 24
+# Words that a held seed keeps clear of a ring reset or protected write
+# event, whose STATUS read runs beside the stream.
+STATUS_MARGIN = 600
 
 
 # PILOT SYNTHESIS
@@ -285,7 +288,7 @@ class Case:
         events = sorted(self.events, key=lambda event: event[0])
         result = model.run(stream, self.config, words, events, steady=self.gap_seed == 0)
         problems = check_pilots(self, result) + check_engine(self, result)
-        problems += check_events(self, result) + check_ties(self, stream)
+        problems += check_events(self, result) + check_status(result) + check_ties(self, stream)
         case = model.CaseFile(self.config, self.noise_seed, self.noise_bits, self.gap_seed,
                               self.gap_mask, words, overrides,
                               [(m0, seed) for m0, seed, _, _ in result.seeds],
@@ -462,6 +465,45 @@ def check_events(case, result):
     return problems
 
 
+def check_status(result):
+    """The testbench must know STATUS[2] at every STATUS read that no code 9 or 11 sets.
+
+    It takes STATUS[2] from codes 9 and 11, from a timed clear of it and from
+    a core reset, and a held seed can only set it, so a held seed while its
+    copy is 0 leaves the copy unknown until the next of those.
+    """
+    problems = []
+    held = sorted(m0 for m0, _, _, _ in result.held)
+    at_word = {}
+    for m, code in result.events:
+        at_word.setdefault(m, []).append(code)
+    copy = 0
+    known = True
+    for m in sorted(set(at_word) | set(held)):
+        timed = None
+        for code in at_word.get(m, []):
+            kind = model.event_code(code)
+            if code in (model.EVENT_DISABLE, model.EVENT_RING_RESET, model.EVENT_PROTECTED_WRITE):
+                late = code != model.EVENT_DISABLE and any(m <= h < m + STATUS_MARGIN for h in held)
+                if not known or (late and not copy):
+                    problems.append(f"event {code} at word {m} reads STATUS[2] that the testbench cannot know")
+            elif code == model.EVENT_CORE_RESET:
+                copy, known = 0, True
+            elif kind in (model.EVENT_CHECK, model.EVENT_STATUS_WRITE):
+                copy, known = model.event_value(code), True
+                if kind == model.EVENT_STATUS_WRITE and code >> 18 & 1:
+                    copy = 0
+            elif kind == model.EVENT_TIMED_CLEAR and model.event_value(code):
+                timed = int(model.event_offset(code) <= model.CLEAR_LAST_OFFSET)
+        if m in held and not copy and timed is None:
+            known = False
+        if timed is not None:
+            copy, known = timed, True
+    if not known:
+        problems.append("STATUS[2] at the end is unknown to the testbench")
+    return problems
+
+
 # CASES
 def workload():
     case = Case("workload", 101, flags=1)
@@ -702,7 +744,7 @@ CLEAR_OFFSETS = range(-1, 4)
 
 
 def ring():
-    """One pilot and a protected write, then CTRL.hold_weak and WEAK_HELD (Release 1.4).
+    """One pilot and a protected write, then CTRL.hold_weak and WEAK_HELD (Release 1.4) and STATUS[2] (Release 1.6).
 
     Weak pilots of an exact metric between THRESHOLD and twice it. The frame
     of pilot f releases its seed at word 256 (f + 2) of its segment, and the
@@ -732,11 +774,17 @@ def ring():
 
     # Weak seed sent while hold_weak is 0, then held, a strong one sent between
     add(1, "weak")
+    case.event(release(1) + 16, model.EVENT_CHECK)
     case.event(release(1) + 32, model.EVENT_HOLD_WEAK)
     add(2, "held")
     add(3, "seed", strong=True)
     add(4, "held")
 
+    # STATUS[1] and STATUS[2] cleared each on its own, then both
+    case.event(release(2) + 16, model.status_write(0x2))
+    case.event(release(3) + 16, model.status_write(0x4))
+    case.event(release(4) + 16, model.status_write(0x6))
+
     # CTRL writes performed at every offset from the edge that loads the seed,
     # first to 0 while it is 1, then back to 1
     frame = 5
@@ -757,27 +805,39 @@ def ring():
         case.event(release(frame) + 16, model.EVENT_CHECK)
         frame += 1
 
+    # STATUS[2] clears performed at the same offsets
+    for offset in CLEAR_OFFSETS:
+        add(frame, "held")
+        case.event(release(frame), model.timed_event(model.EVENT_TIMED_CLEAR, 1, offset))
+        case.event(release(frame) + 16, model.EVENT_CHECK)
+        frame += 1
+
     # Two more held seeds, counted from the last clear
     for _ in range(2):
         add(frame, "held")
         frame += 1
     case.event(release(frame - 1) + 16, model.EVENT_CHECK)
+    case.event(release(frame - 1) + 24, model.status_write(0x2))
 
-    # A disable keeps hold_weak and the count
+    # A disable keeps hold_weak, the count and STATUS[2]
     start = release(frame - 1) + 40
     case.event(start, model.EVENT_DISABLE)
     add(0, "held")
     add(1, "seed", strong=True)
+    add(2, "held")
     case.event(release(0) + 16, model.EVENT_CHECK)
+    case.event(release(1) + 16, model.status_write(0x6))
+    case.event(release(2) + 16, model.EVENT_CHECK)
 
-    # A core reset clears both
-    start = release(1) + 40
+    # A core reset clears all three
+    start = release(2) + 40
     case.event(start, model.EVENT_CORE_RESET)
     case.event(start + 16, model.EVENT_CHECK)
     add(0, "weak")
     case.event(release(0) + 32, model.EVENT_HOLD_WEAK)
     add(1, "held")
-    return case, release(1) + 16
+    case.event(release(1) + 16, model.EVENT_CHECK)
+    return case, release(1) + 32
 
 
 def lost_words(case, first_frame):
diff --git a/rtl/top/fsc_config_regs.v b/rtl/top/fsc_config_regs.v
index 64ffec0..a3d4f59 100644
--- a/rtl/top/fsc_config_regs.v
+++ b/rtl/top/fsc_config_regs.v
@@ -51,6 +51,7 @@ module fsc_config_regs #(
     localparam [7:0] ADDR_TMPL_XQ       = 8'h11;
     localparam [7:0] ADDR_TMPL_YI       = 8'h12;
     localparam [7:0] ADDR_TMPL_YQ       = 8'h13;
+    localparam [7:0] ADDR_REVISION      = 8'h1E;
     localparam [7:0] ADDR_ID            = 8'h1F;
 
     localparam [1:0] STATUS_DONE        = 2'h0;
@@ -58,6 +59,7 @@ module fsc_config_regs #(
     localparam [1:0] STATUS_NO_REGISTER = 2'h3;
 
     localparam [31:0]          ID_VALUE        = 32'h4653_4300 + TAPS;
+    localparam [31:0]          REVISION_VALUE  = 32'h0000_0106;
     localparam [FRAME_W-1:0]   FRAME_WORDS_MIN = 256;
     localparam [HOLDOFF_W-1:0] HOLDOFF_MIN     = 2;
 
@@ -75,6 +77,7 @@ module fsc_config_regs #(
             ADDR_SKIPPED,
             ADDR_SEEDS,
             ADDR_WEAK_HELD,
+            ADDR_REVISION,
             ADDR_ID: begin
                 mapped         = 1'b1;
                 protected_addr = 1'b0;
@@ -111,6 +114,7 @@ module fsc_config_regs #(
 
     // CONTROL AND STATUS
     reg write_ignored;
+    reg weak_seen;
 
     always @(posedge clk) begin
         if (!rst_n)
@@ -135,6 +139,16 @@ module fsc_config_regs #(
             write_ignored <= 1'b0;
     end
 
+    // A held seed wins over a clear in the same cycle.
+    always @(posedge clk) begin
+        if (!rst_n)
+            weak_seen <= 1'b0;
+        else if (seed_held)
+            weak_seen <= 1'b1;
+        else if (write & (access_addr == ADDR_STATUS) & access_wdata[2])
+            weak_seen <= 1'b0;
+    end
+
     // The copies beside the slices and the peak load one cycle after a write.
     always @(posedge clk) begin
         if (!rst_n)
@@ -304,7 +318,7 @@ module fsc_config_regs #(
     always @(*) begin
         case (access_addr)
             ADDR_CTRL:          read_data = {30'd0, hold_weak, enable};
-            ADDR_STATUS:        read_data = {30'd0, write_ignored, enable};
+            ADDR_STATUS:        read_data = {29'd0, weak_seen, write_ignored, enable};
             ADDR_FRAME_WORDS:   read_data = {{(32-FRAME_W){1'b0}}, frame_words};
             ADDR_HOLDOFF_WORDS: read_data = {{(32-HOLDOFF_W){1'b0}}, holdoff_words};
             ADDR_THRESHOLD:     read_data = {{(32-METRIC_W){1'b0}}, threshold};
@@ -315,6 +329,7 @@ module fsc_config_regs #(
             ADDR_TMPL_XQ:       read_data = {{(32-TAPS){1'b0}}, tmpl_xq};
             ADDR_TMPL_YI:       read_data = {{(32-TAPS){1'b0}}, tmpl_yi};
             ADDR_TMPL_YQ:       read_data = {{(32-TAPS){1'b0}}, tmpl_yq};
+            ADDR_REVISION:      read_data = REVISION_VALUE;
             ADDR_ID:            read_data = ID_VALUE;
             default:            read_data = 32'd0;
         endcase
diff --git a/tb/fsc_tb.sv b/tb/fsc_tb.sv
index 56f1361..3995e75 100644
--- a/tb/fsc_tb.sv
+++ b/tb/fsc_tb.sv
@@ -12,6 +12,7 @@ module fsc_tb;
     localparam integer FAIL_LIMIT    = 40;
     localparam [31:0]  CASE_MAGIC    = 32'h4653_4301;
     localparam [31:0]  ID_BASE       = 32'h4653_4300;
+    localparam [31:0]  REVISION      = 32'h0000_0106;
     localparam [3:0]   NODE_ID       = 4'h3;
     localparam real    RING_PERIOD   = 4.0;
     localparam real    RING_PHASE    = 1.3171;
@@ -28,6 +29,7 @@ module fsc_tb;
     localparam [7:0] REG_SEEDS     = 8'h06;
     localparam [7:0] REG_WEAK_HELD = 8'h07;
     localparam [7:0] REG_TMPL_XI   = 8'h10;
+    localparam [7:0] REG_REVISION  = 8'h1E;
     localparam [7:0] REG_ID        = 8'h1F;
 
     localparam [7:0] ST_DONE       = 8'h00;
@@ -565,6 +567,7 @@ module fsc_tb;
     reg        model_enable = 1'b0;
     reg        model_hold_weak = 1'b0;
     reg        model_sticky = 1'b0;
+    reg        model_weak_seen = 1'b0;
     reg [15:0] model_frame = 16'd1024;
     reg [5:0]  model_holdoff = 6'd32;
     reg [12:0] model_threshold = 13'd512;
@@ -577,6 +580,7 @@ module fsc_tb;
             model_enable = 1'b0;
             model_hold_weak = 1'b0;
             model_sticky = 1'b0;
+            model_weak_seen = 1'b0;
             model_frame = 16'd1024;
             model_holdoff = 6'd32;
             model_threshold = 13'd512;
@@ -588,7 +592,7 @@ module fsc_tb;
 
     function automatic bit is_mapped(input [7:0] address);
         is_mapped = (address <= REG_WEAK_HELD) || (address >= REG_TMPL_XI && address <= REG_TMPL_XI + 8'd3) ||
-                    (address == REG_ID);
+                    (address == REG_REVISION) || (address == REG_ID);
     endfunction
 
     function automatic bit is_protected(input [7:0] address);
@@ -599,10 +603,11 @@ module fsc_tb;
     function automatic [31:0] model_value(input [7:0] address);
         case (address)
             REG_CTRL:      model_value = {30'h0, model_hold_weak, model_enable};
-            REG_STATUS:    model_value = {30'h0, model_sticky, model_enable};
+            REG_STATUS:    model_value = {29'h0, model_weak_seen, model_sticky, model_enable};
             REG_FRAME:     model_value = {16'h0, model_frame};
             REG_HOLDOFF:   model_value = {26'h0, model_holdoff};
             REG_THRESHOLD: model_value = {19'h0, model_threshold};
+            REG_REVISION:  model_value = REVISION;
             REG_ID:        model_value = ID_BASE + case_taps;
             REG_SKIPPED,
             REG_SEEDS,
@@ -619,7 +624,10 @@ module fsc_tb;
                     model_enable = value[0];
                     model_hold_weak = value[1];
                 end
-                REG_STATUS:    if (value[1]) model_sticky = 1'b0;
+                REG_STATUS: begin
+                    if (value[1]) model_sticky = 1'b0;
+                    if (value[2]) model_weak_seen = 1'b0;
+                end
                 REG_FRAME:     model_frame = (value[15:0] < 16'd256) ? 16'd256 : value[15:0];
                 REG_HOLDOFF:   model_holdoff = (value[5:0] < 6'd2) ? 6'd2 : value[5:0];
                 REG_THRESHOLD: model_threshold = value[12:0];
@@ -646,18 +654,20 @@ module fsc_tb;
             8'h11:         register_name = "TMPL_XQ";
             8'h12:         register_name = "TMPL_YI";
             8'h13:         register_name = "TMPL_YQ";
+            REG_REVISION:  register_name = "REVISION";
             REG_ID:        register_name = "ID";
             default:       register_name = $sformatf("address %h", address);
         endcase
     endfunction
 
     // CHECKED ACCESSES
-    task automatic check_read(input [7:0] address);
+    // A read carries write data too, which the core must ignore.
+    task automatic check_read_carrying(input [7:0] address, input [31:0] value);
         reg [7:0]  status;
         reg [31:0] data;
         reg [31:0] expected;
         begin
-            ring_transfer(OP_READ, address, 32'h0, status, data);
+            ring_transfer(OP_READ, address, value, status, data);
             expected = model_value(address);
             if (!is_mapped(address)) begin
                 if (status !== ST_UNMAPPED || data !== 32'h0) begin
@@ -674,6 +684,10 @@ module fsc_tb;
         end
     endtask
 
+    task automatic check_read(input [7:0] address);
+        check_read_carrying(address, 32'h0);
+    endtask
+
     task automatic check_write(input [7:0] address, input [31:0] value);
         reg [7:0]  status;
         reg [31:0] data;
@@ -964,13 +978,14 @@ module fsc_tb;
         end
     endtask
 
-    // RELEASE 1.4 EVENTS
-    // Codes 5 to 10 hold their kind in bits [3:0]. Codes 7 and 8 carry a value in
+    // RELEASE 1.4 AND 1.6 EVENTS
+    // Codes 5 to 11 hold their kind in bits [3:0]. Codes 7 and 8 carry a value in
     // bit 4 and a signed offset in bits [15:8], and code 9 the expected WEAK_HELD
-    // in bits [31:16].
+    // in bits [31:16]. Codes 9 and 11 carry the expected STATUS[2] in bit 4, and
+    // code 11 the STATUS write data in bits [31:16].
     localparam integer EDGE_MARGIN_PS = 50;
 
-    // A CTRL write (code 7) or a WEAK_HELD clear (code 8) that the core performs
+    // A CTRL write (code 7) or a WEAK_HELD or STATUS[2] clear (code 8) that the core performs
     // at edge k + 8 + offset, where edge k samples the next stream word, a frame
     // start. The node raises access_req at the ring edge that samples byte 7 of a
     // packet sent with the handshake idle, and the core performs the write at
@@ -1029,6 +1044,12 @@ module fsc_tb;
                 value = {30'h0, code[4], model_enable};
                 model_write(REG_CTRL, value);
                 expected = model_value(REG_CTRL);
+            end else if (code[4]) begin
+                // Bit 1 stays 0, so STATUS[1] is kept.
+                address = REG_STATUS;
+                value = 32'hFFFF_FFFD;
+                expected = {29'h0, offset == 1, model_sticky, model_enable};
+                model_weak_seen = offset <= 1;
             end else begin
                 address = REG_WEAK_HELD;
                 value = 32'hA5A5_0000 + code;
@@ -1064,6 +1085,18 @@ module fsc_tb;
                     if (data !== code[31:16]) begin
                         fail($sformatf("WEAK_HELD reads %0d before word %0d, expected %0d", data, words_sent, code[31:16]));
                     end
+                    model_weak_seen = code[4];
+                    check_read(REG_STATUS);
+                end
+                4'd11: begin
+                    if (!model_enable) begin
+                        fail("case asks for a protected write while disabled");
+                    end
+                    model_weak_seen = code[4];
+                    check_write(REG_THRESHOLD, {19'h0, ~model_threshold});
+                    check_read(REG_STATUS);
+                    check_write(REG_STATUS, code[31:16]);
+                    check_read_carrying(REG_STATUS, 32'hFFFF_FFFF);
                 end
                 4'd10: begin
                     check_write(REG_SKIPPED, 32'h0000_0001);
@@ -1133,6 +1166,7 @@ module fsc_tb;
             for (index = 0; index < 4; index = index + 1) begin
                 check_read(REG_TMPL_XI + index[7:0]);
             end
+            check_read(REG_REVISION);
             check_read(REG_ID);
         end
     endtask
@@ -1143,7 +1177,7 @@ module fsc_tb;
             check_read(8'h08);
             check_read(8'h0F);
             check_read(8'h14);
-            check_read(8'h1E);
+            check_read(8'h1D);
             check_read(8'h20);
             check_read(8'h83);
             check_read(8'hFF);
@@ -1155,6 +1189,24 @@ module fsc_tb;
         end
     endtask
 
+    // REVISION is read-only, and a write is answered 0x00 with its value. The
+    // addresses one bit away from it are not mapped, except ID.
+    task automatic ring_revision;
+        integer index;
+        begin
+            check_read(REG_REVISION);
+            check_write(REG_REVISION, 32'hFFFF_FFFF);
+            check_write(REG_REVISION, 32'h0);
+            check_read(REG_REVISION);
+            for (index = 1; index < 8; index = index + 1) begin
+                check_read(REG_REVISION ^ (8'h01 << index));
+                check_write(REG_REVISION ^ (8'h01 << index), 32'h0000_0106);
+            end
+            check_read(REG_REVISION);
+            check_read(REG_STATUS);
+        end
+    endtask
+
     task automatic ring_write_patterns;
         integer index;
         begin
@@ -1209,12 +1261,14 @@ module fsc_tb;
         begin
             check_write(REG_CTRL, 32'h0000_0001);
             check_read(REG_STATUS);
-            // Release 1.4: CTRL.hold_weak and WEAK_HELD are not protected.
+            // Release 1.4 and 1.6: CTRL.hold_weak, WEAK_HELD and REVISION are not protected.
             check_write(REG_CTRL, 32'h0000_0003);
             check_read(REG_STATUS);
             check_read(REG_CTRL);
             check_write(REG_WEAK_HELD, 32'h0000_00FF);
             check_read(REG_STATUS);
+            check_write(REG_REVISION, 32'h0000_0A5A);
+            check_read(REG_STATUS);
             check_write(REG_CTRL, 32'h0000_0001);
             check_read(REG_CTRL);
             check_write(REG_FRAME, 32'h0000_0500);
@@ -1416,6 +1470,7 @@ module fsc_tb;
         begin
             ring_reset_values();
             ring_unmapped();
+            ring_revision();
             ring_write_patterns();
             ring_protection();
             ring_forwarding();
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 85306a8..93ba5a7 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -7,7 +7,9 @@ regenerate them from the repository root with ``python3 model/gen_cases.py``
 whenever the model, the generator or ``FSC_CORR_TAPS`` in ``rtl/fsc_defines.vh``
 changes. Every case has its own fixed random seed, so an unchanged model gives
 identical files. The generator exits with status 1 when a case does not give
-the outcome it was built for.
+the outcome it was built for. ``python3 model/gen_cases.py NAME ...`` writes
+only the cases named. Release 1.6 changed ``ring.hex`` alone, and every other
+file came out identical.
 
 ``python3 model/fsc_model.py tests/cases/NAME.hex`` decodes a file, reruns the
 model on the stream it describes and lists the seeds with their fields.
@@ -93,6 +95,26 @@ whose byte 7 edge lies at least 50 ps from every ``clk`` edge and then picks
 k. The seed table holds only the seeds sent, so a held seed must not appear
 on ``seed_valid``, and ``seed_data`` must keep the last seed sent.
 
+Release 1.6 adds STATUS[2], which a held seed sets, and code 11. Codes 9 and
+11 also read STATUS, and its bit 2 must equal bit 4 of the code. A code 8
+with bit 4 set clears STATUS[2] instead of WEAK_HELD, with the write data
+32'hFFFF_FFFD (bit 1 is 0, so STATUS[1] is kept), and its reply must hold
+STATUS[2] = 1 for d = 1 and 0 otherwise.
+
+====  ======================================================================
+code  the testbench, with the stream stopped before word m
+====  ======================================================================
+11    writes THRESHOLD while enabled (ignored, sets STATUS[1]), reads STATUS,
+      writes STATUS with bits [31:16] and reads it back in a packet whose
+      data bytes are all ones, which the read must ignore
+====  ======================================================================
+
+The testbench learns STATUS[2] only from codes 8 (bit 4 set), 9 and 11 and
+from a core reset. The generator therefore rejects a case in which a held
+seed could have set it unseen before another STATUS read, that is before a
+code 1, 3 or 4 (600 words after codes 3 and 4, which run beside the stream)
+or the end of the run.
+
 Pilot synthesis
 ---------------
 
@@ -156,6 +178,11 @@ expected count into each code 9 and rejects a file whose code 9 words
 differ from its own. The generator checks that every code 7 meets a weak
 seed and every code 8 a held one.
 
+STATUS[2] (Release 1.6) is 0 after a core reset and set by every held seed.
+A code 11 whose data bit 2 is 1 clears it before the release at word m, and
+a code 8 with bit 4 set clears it at the same offsets as a WEAK_HELD clear.
+The model writes the expected STATUS[2] into bit 4 of each code 9 and 11.
+
 On a stream without gaps a word is taken every cycle, so the model follows
 the engine and the bypass registers cycle by cycle:
 
@@ -303,12 +330,30 @@ ring
   decides the seed, from 0 on the old one, so 8 of the 16 are held. A code 9
   reads the count (10), a code 10 clears SKIPPED and SEEDS, and a code 9
   reads 10 again. Frames 21 to 25 place a code 8 at d = -1 to 3 on held
-  seeds, each followed by a code 9 (1, 1, 1, 0, 0), and frames 26 and 27 are
-  held (2). A code 1 follows (with CTRL.hold_weak kept), whose segment holds
-  a weak seed and sends a strong one, and WEAK_HELD reads 3. A code 2 then
-  clears CTRL.hold_weak and WEAK_HELD (read 0), the next weak seed is sent, a
-  code 5 sets CTRL.hold_weak again and the last one is held, so the run ends
-  with SEEDS 1 and WEAK_HELD 1.
+  seeds, each followed by a code 9 (1, 1, 1, 0, 0), and frames 26 to 30 do
+  the same for STATUS[2] (Release 1.6, WEAK_HELD 1 to 5). Frames 31 and 32 are
+  held (7). A code 1 follows (with CTRL.hold_weak kept), whose segment holds
+  two weak seeds and sends a strong one between them, and WEAK_HELD reads 8
+  and then 9. A code 2 then clears CTRL.hold_weak and WEAK_HELD (read 0), the
+  next weak seed is sent, a code 5 sets CTRL.hold_weak again and the last one
+  is held, so the run ends with SEEDS 1 and WEAK_HELD 1.
+
+  Release 1.6 adds REVISION and STATUS[2]. The testbench's own ring tests
+  read REVISION (32'h0000_0106, answered 0x00) after reset and at the end,
+  write it with all ones and with 0 while disabled and once while enabled
+  (answered 0x00 with the value unchanged, STATUS[1] stays 0), and read and
+  write the addresses one bit away from 0x1E other than ID, which all answer
+  0x03.
+  In the stream, every code 9 also reads STATUS[2]. It reads 0 after frame
+  1's weak seed is sent, and the held seeds of frames 2 and 4 set it. Code 11
+  events then clear the two sticky bits with STATUS[1] set beside STATUS[2]:
+  32'h2 after frame 2 (STATUS[2] stays), 32'h4 after frame 3 (STATUS[1]
+  stays) and 32'h6 after frame 4 (both). The code 8 events of frames 26 to 30
+  read 1, 1, 1, 0, 0 after the clear, with reply bit 2 at 0, 0, 1, 0, 0. A
+  write of 32'h2 before the code 1 leaves STATUS[2] set, and the disable
+  keeps it (STATUS reads 4 after CTRL is written 0). In the next segment a
+  write of 32'h6 clears it, the next held seed sets it again, and the code 2
+  clears it (read 0).
 
   WEAK_HELD's stop at 65,535 is not reached by any run. It takes 65,535
   held seeds, one a frame of at least 256 words, so about 16.8 million
diff --git a/tests/cases/ring.hex b/tests/cases/ring.hex
index ef6a905..48433a0 100644
--- a/tests/cases/ring.hex
+++ b/tests/cases/ring.hex
@@ -12,13 +12,13 @@ f00fff00
 00000004
 00000000
 00000000
-00002360
-00000401
+00002970
+000004c1
 00000018
 0000000d
-0000081a
-00000025
-00000841
+0000099a
+00000037
+000009c1
 00000000
 00000001
 00000000
@@ -1817,262 +1817,646 @@ f00fff00
 0033744f
 0006cf29
 004b3acb
-00075904
-00b94bb5
-00075905
-00d0abf1
-00075906
-00c54cea
-00075907
-00d4ac32
-00075908
-0038c4eb
-00075909
-0054a557
-0007590a
-004ca42b
-0007590b
-0024c436
-0007590c
-00b302b7
-0007590d
-00df322a
-0007590e
-00db6b96
-0007590f
-00d28d57
-00075910
-0022c516
-00075911
-004af408
-00075912
-003f424f
-00075913
-002e8cd2
-00075914
-00a34593
-00075915
-00411488
-00075916
-00b34555
-00075917
-00cb4552
-00075918
-00c8dad3
-00075919
-00257c56
-0007591a
-00a88b4c
-0007591b
-00db1c09
-0007591c
-00c2c394
-0007591d
-00cb236c
-0007591e
-00b144ee
-0007591f
-00b91c2f
-00075920
-003b3413
-00075921
-002713d7
-00075922
-0056844b
-00075923
-005b6c93
-00079906
-00bd2aac
-00079907
-00ad6db0
-00079908
-00a0db70
-00079909
-00d97af1
-0007990a
-00513572
-0007990b
-0055432a
-0007990c
-0020c535
-0007990d
-0050e2e8
-0007990e
-00c77c0a
-0007990f
-00bb0b0e
-00079910
-00caec0e
-00079911
-00d6eb10
-00079912
-003ab24b
-00079913
-003325d5
-00079914
-005f44c9
-00079915
-002aa5cc
-00079916
-00c2d44f
-00079917
-00b705cb
-00079918
-00a3234d
-00079919
-00af03d2
-0007991a
-00b0dbd7
-0007991b
-00a89bd3
-0007991c
-00c8fbd3
-0007991d
-00d09ad0
-0007991e
-00a49417
-0007991f
-00d5750a
-00079920
-00b0b353
-00079921
-00a8e553
-00079922
-0036f44c
-00079923
-0047554c
-00079924
-0022f553
-00079925
-002b340b
-00082304
-00a10c2b
-00082305
-00ccdb71
-00082306
-00ac9df4
-00082307
-00ad7d69
-00082308
-0050c275
-00082309
-0038d24f
-0008230a
-00497331
-0008230b
-0054f4ab
-0008230c
-00bf43b3
-0008230d
-00bea334
-0008230e
-00ab4bca
-0008230f
-00a73cce
-00082310
-002ec3c8
-00082311
-00435415
-00082312
-004b4588
-00082313
-005b4d53
-00082314
-00b36355
-00082315
-0054a351
-00082316
-00c77309
-00082317
-00c2e593
-00082318
-00c4da8d
-00082319
-00552d55
-0008231a
-00a4dd0e
-0008231b
-00b72a52
-0008231c
-00a6a4d1
-0008231d
-00d2c4aa
-0008231e
-00cc836c
-0008231f
-00d4edf4
-00082320
-002342c8
-00082321
-003b248a
-00082322
-003f7454
-00082323
-004ada8e
-00086306
-00cd7a69
-00086307
-00c54af6
-00086308
-00dd6c28
-00086309
-00c48ab6
-0008630a
-0034a56d
-0008630b
-002c9254
-0008630c
-0048c3e9
-0008630d
-005972ed
-0008630e
-00deb32c
-0008630f
-00caa5f7
-00086310
-00b71ad6
-00086311
-00caebd1
-00086312
-0022f24c
-00086313
-0052f488
-00086314
-0046f20e
-00086315
-0046da4f
-00086316
-00ab4511
-00086317
-0050f514
-00086318
-00d3224a
-00086319
-00c2c4c9
-0008631a
-00d12d0d
-0008631b
-002d5a4c
-0008631c
-00dcec10
-0008631d
-00a34a50
-0008631e
-00bab5d0
-0008631f
-00d77377
-00086320
-00ad042e
-00086321
-00d16a29
-00086322
-00274410
-00086323
-0056c40c
-00086324
-00577555
-00086325
-00429b48
+00070f0c
+00d0daef
+00070f0d
+00d54b2d
+00070f0e
+00ad2aee
+00070f0f
+00dd3b28
+00070f10
+0041346f
+00070f11
+0048b54b
+00070f12
+005512e8
+00070f13
+0030e46d
+00070f14
+00bb0577
+00070f15
+00a73229
+00070f16
+00bf7c4d
+00070f17
+00d35b49
+00070f18
+005754ca
+00070f19
+004283d7
+00070f1a
+00375315
+00070f1b
+003abb56
+00070f1c
+00d33555
+00070f1d
+00495457
+00070f1e
+00c2c50a
+00070f1f
+00d75250
+00070f20
+00dced4d
+00070f21
+0048fa8e
+00070f22
+00a50b91
+00070f23
+00ae8d50
+00070f24
+00bec54d
+00070f25
+00cf6569
+00070f26
+00dd52ef
+00070f27
+00b90ca9
+00070f28
+005b630e
+00070f29
+0046d493
+00070f2a
+003e84d7
+00070f2b
+004eac95
+00074f0e
+00c49b30
+00074f0f
+00ccfaf3
+00074f10
+00b97a69
+00074f11
+00a94b68
+00074f12
+002cc56c
+00074f13
+0040820f
+00074f14
+003502eb
+00074f15
+00497531
+00074f16
+00af74ab
+00074f17
+00af0529
+00074f18
+00b6dc52
+00074f19
+00d70b12
+00074f1a
+002b7490
+00074f1b
+00573314
+00074f1c
+0046b391
+00074f1d
+00230b8e
+00074f1e
+00ae850a
+00074f1f
+003d6208
+00074f20
+00b33450
+00074f21
+00bef38c
+00074f22
+00a8da48
+00074f23
+003d0dd6
+00074f24
+00a0bc92
+00074f25
+00d68c55
+00074f26
+00aaf5c8
+00074f27
+00b323b3
+00074f28
+00c53437
+00074f29
+00a8caf4
+00074f2a
+003ae217
+00074f2b
+004ec34f
+00074f2c
+002283cb
+00074f2d
+00232b48
+00078f10
+00d93de8
+00078f11
+00b8ad33
+00078f12
+00acfa6d
+00078f13
+00bcfa37
+00078f14
+0038b431
+00078f15
+00351408
+00078f16
+0024b576
+00078f17
+00493373
+00078f18
+00d2826d
+00078f19
+00c683aa
+00078f1a
+00c37d97
+00078f1b
+00ba9bca
+00078f1c
+0036b28a
+00078f1d
+003eb20d
+00078f1e
+0046d217
+00078f1f
+005a8d49
+00078f20
+00d6d5d3
+00078f21
+0039750e
+00078f22
+00af748d
+00078f23
+00c71450
+00078f24
+00ad2a10
+00078f25
+00452b17
+00078f26
+00b57c08
+00078f27
+00d6eaca
+00078f28
+00aaf5d1
+00078f29
+00baf22e
+00078f2a
+00ac932c
+00078f2b
+00b08d33
+00078f2c
+003b7448
+00078f2d
+003f52ce
+00078f2e
+002e844e
+00078f2f
+002e9b49
+0007cf12
+00a8ea71
+0007cf13
+00b4acae
+0007cf14
+00a0dcb4
+0007cf15
+00dccaa8
+0007cf16
+00493274
+0007cf17
+0024b296
+0007cf18
+0050c46f
+0007cf19
+003cc2ed
+0007cf1a
+00cb72f0
+0007cf1b
+00a6e32f
+0007cf1c
+00df0c52
+0007cf1d
+00af5d13
+0007cf1e
+0042950d
+0007cf1f
+005303cd
+0007cf20
+003aa392
+0007cf21
+00577a55
+0007cf22
+00a29489
+0007cf23
+0024a494
+0007cf24
+00bf1517
+0007cf25
+00a6a50f
+0007cf26
+00ac8a91
+0007cf27
+0058accc
+0007cf28
+00d0da4d
+0007cf29
+00d6ca96
+0007cf2a
+00a69314
+0007cf2b
+00af62a8
+0007cf2c
+00d094ea
+0007cf2d
+00ccdc35
+0007cf2e
+0022c595
+0007cf2f
+005685d4
+0007cf30
+00473415
+0007cf31
+005abd54
+00080f14
+00b97af2
+00080f15
+00a92cf5
+00080f16
+00b10a33
+00080f17
+00c89dee
+00080f18
+0054e46c
+00080f19
+005905cd
+00080f1a
+005155f6
+00080f1b
+0058852e
+00080f1c
+00c30336
+00080f1d
+00c2b336
+00080f1e
+00a2da16
+00080f1f
+00c76acd
+00080f20
+004372cd
+00080f21
+0022b454
+00080f22
+003ed316
+00080f23
+003abdd4
+00080f24
+00a2840e
+00080f25
+005d0454
+00080f26
+00bf158b
+00080f27
+00ab1517
+00080f28
+00c08c91
+00080f29
+00356c0b
+00080f2a
+00c08cca
+00080f2b
+00c6caca
+00080f2c
+00cef490
+00080f2d
+00c314ed
+00080f2e
+00b0a5f5
+00080f2f
+00b16d2a
+00080f30
+0032b44a
+00080f31
+0036f3d6
+00080f32
+003b55cc
+00080f33
+00534ccd
+00089904
+00a49b6d
+00089905
+00dcabb3
+00089906
+00cd3ca9
+00089907
+00a4dcea
+00089908
+003914af
+00089909
+0031220d
+0008990a
+00492570
+0008990b
+004885af
+0008990c
+00d6a4ec
+0008990d
+00c702b7
+0008990e
+00cb5bd1
+0008990f
+00cb4c11
+00089910
+0032d354
+00089911
+004b6589
+00089912
+00569293
+00089913
+00272a51
+00089914
+00da848c
+00089915
+003485d1
+00089916
+00aad50c
+00089917
+00d3258a
+00089918
+00d54c08
+00089919
+00311c8e
+0008991a
+00a8bad6
+0008991b
+00bb1b17
+0008991c
+00a6d548
+0008991d
+00d32575
+0008991e
+00a8c26f
+0008991f
+00c11a6f
+00089920
+005ec3d0
+00089921
+005ee592
+00089922
+005b650f
+00089923
+004f1a09
+0008d906
+00bcdceb
+0008d907
+00b4aa29
+0008d908
+00cd7cb6
+0008d909
+00c51c6e
+0008d90a
+0054b2aa
+0008d90b
+0055642d
+0008d90c
+0029622b
+0008d90d
+0024b3ad
+0008d90e
+00b6bb97
+0008d90f
+00da8bc8
+0008d910
+00a75d10
+0008d911
+00bebd11
+0008d912
+004ee451
+0008d913
+0046a3ca
+0008d914
+0047258d
+0008d915
+0037554f
+0008d916
+00d762cc
+0008d917
+00cf7217
+0008d918
+00ca9349
+0008d919
+00a6c354
+0008d91a
+00cd7b0c
+0008d91b
+00d8ab53
+0008d91c
+00c0dbc9
+0008d91d
+00a0dc4a
+0008d91e
+00a0d317
+0008d91f
+00a4f40d
+0008d920
+00b5450c
+0008d921
+00a0d250
+0008d922
+0052c3d6
+0008d923
+004733d3
+0008d924
+003eb449
+0008d925
+003294c9
+00091908
+00c89cb6
+00091909
+00c57a28
+0009190a
+00a14c29
+0009190b
+00cd4d35
+0009190c
+0058f5f5
+0009190d
+00493252
+0009190e
+003c94af
+0009190f
+00255274
+00091910
+00ab0274
+00091911
+00c2e5b5
+00091912
+00a6dd57
+00091913
+00b69a8d
+00091914
+005693d2
+00091915
+002ed34f
+00091916
+00331349
+00091917
+005f1d94
+00091918
+00d36491
+00091919
+0050c24c
+0009191a
+00bad2cf
+0009191b
+00aa938e
+0009191c
+00dd1b8b
+0009191d
+002c9d51
+0009191e
+00d08d4b
+0009191f
+00a29d50
+00091920
+00a28211
+00091921
+00b764f7
+00091922
+00c96570
+00091923
+00c8db6a
+00091924
+0046f253
+00091925
+003342d7
+00091926
+00232350
+00091927
+003afc14
+0009a304
+00a15d74
+0009a305
+00ccfaeb
+0009a306
+00d4aab1
+0009a307
+00a16af6
+0009a308
+00515431
+0009a309
+005485cf
+0009a30a
+003cf3b5
+0009a30b
+0034e332
+0009a30c
+00a742b5
+0009a30d
+00cf72b1
+0009a30e
+00b6ddc9
+0009a30f
+00db7a4b
+0009a310
+00330388
+0009a311
+003af5ce
+0009a312
+004e9252
+0009a313
+002f6a50
+0009a314
+00c6e30e
+0009a315
+005d02d1
+0009a316
+00d695c9
+0009a317
+00a7348f
+0009a318
+00b8fbd0
+0009a319
+0024dd56
+0009a31a
+00b08dd1
+0009a31b
+00c72c96
+0009a31c
+00af62ce
+0009a31d
+00cb3236
+0009a31e
+00cc85a8
+0009a31f
+00c14ba9
+0009a320
+0037228f
+0009a321
+005eb4ca
+0009a322
+00370450
+0009a323
+005ecd53
+0009e306
+00dd5ae8
+0009e307
+00c0bae9
+0009e308
+00b95b34
+0009e309
+00c11be9
+0009e30a
+004485ad
+0009e30b
+0040f292
+0009e30c
+004953ab
+0009e30d
+00254574
+0009e30e
+00bb4475
+0009e30f
+00a7352b
+0009e310
+00a2add5
+0009e311
+00b6aa15
+0009e312
+0027320a
+0009e313
+002ac30c
+0009e314
+0056c58d
+0009e315
+003aab88
+0009e316
+00aab548
+0009e317
+00489312
+0009e318
+00df654f
+0009e319
+00d6f28e
+0009e31a
+00bd1c14
+0009e31b
+0050ea4c
+0009e31c
+00a0accd
+0009e31d
+00d72a14
+0009e31e
+00b3630d
+0009e31f
+00b2f36c
+0009e320
+00acb2a8
+0009e321
+00a4ca6b
+0009e322
+00369317
+0009e323
+00572512
+0009e324
+003755ce
+0009e325
+004b2bd3
 00000200
 000a0c04
 ff6d0020
@@ -2106,16 +2490,24 @@ ff49fef8
 00001600
 000f2c10
 fbcbffd8
-00002028
-000f0605
-ffd3ffe0
-00002250
-000f0420
-fc0dff98
+00002528
+000f05fe
+fc49ffd0
+00002850
+000f042a
+fca1ff38
 000000c8
 00000004
+00000310
+00000009
 00000320
 00000005
+00000410
+0002001b
+00000510
+0004001b
+00000610
+0006001b
 00000700
 0000fc07
 00000800
@@ -2149,40 +2541,68 @@ fc0dff98
 00001600
 00000317
 00001610
-000a0009
+000a0019
 00001620
 0000000a
 00001630
-000a0009
+000a0019
 00001700
 0000ff08
 00001710
-00010009
+00010019
 00001800
 00000008
 00001810
-00010009
+00010019
 00001900
 00000108
 00001910
-00010009
+00010019
 00001a00
 00000208
 00001a10
-00000009
+00000019
 00001b00
 00000308
 00001b10
-00000009
+00000019
+00001c00
+0000ff18
+00001c10
+00010019
+00001d00
+00000018
 00001d10
-00020009
-00001d28
+00020019
+00001e00
+00000118
+00001e10
+00030019
+00001f00
+00000218
+00001f10
+00040009
+00002000
+00000318
+00002010
+00050009
+00002210
+00070019
+00002218
+0002001b
+00002228
 00000001
-00001f38
-00030009
-00002050
+00002438
+00080019
+00002538
+0006001b
+00002638
+00090019
+00002650
 00000002
-00002060
+00002660
 00000009
-00002270
+00002870
 00000005
+00002960
+00010019
diff --git a/tests/counter_tb.sv b/tests/counter_tb.sv
index 92dd8ab..2747795 100644
--- a/tests/counter_tb.sv
+++ b/tests/counter_tb.sv
@@ -4,6 +4,9 @@
 
 module counter_tb;
 
+    localparam [7:0] ADDR_CTRL      = 8'h00;
+    localparam [7:0] ADDR_STATUS    = 8'h01;
+    localparam [7:0] ADDR_THRESHOLD = 8'h04;
     localparam [7:0] ADDR_SKIPPED   = 8'h05;
     localparam [7:0] ADDR_SEEDS     = 8'h06;
     localparam [7:0] ADDR_WEAK_HELD = 8'h07;
@@ -80,6 +83,51 @@ module counter_tb;
         end
     endtask
 
+    task automatic write_register(input [7:0] address, input [31:0] value, input bit with_held);
+        begin
+            @(negedge clk);
+            access_valid = 1'b1;
+            access_write = 1'b1;
+            access_addr = address;
+            access_wdata = value;
+            seed_held = with_held;
+            @(negedge clk);
+            access_valid = 1'b0;
+            access_write = 1'b0;
+            seed_held = 1'b0;
+        end
+    endtask
+
+    task automatic hold_seed;
+        begin
+            @(negedge clk);
+            seed_held = 1'b1;
+            @(negedge clk);
+            seed_held = 1'b0;
+        end
+    endtask
+
+    task automatic expect_status(input [2:0] expected, input string what);
+        expect_count(ADDR_STATUS, {29'd0, expected}, what);
+    endtask
+
+    // STATUS[2] beside a WEAK_HELD that has stopped at 65,535
+    task automatic weak_seen_at_stop;
+        begin
+            expect_status(3'b100, "STATUS once WEAK_HELD has counted");
+            write_register(ADDR_STATUS, 32'h4, 1'b0);
+            expect_status(3'b000, "STATUS after a clear of bit 2");
+            expect_count(ADDR_WEAK_HELD, 32'd65535, "WEAK_HELD after a clear of STATUS");
+            hold_seed();
+            expect_count(ADDR_WEAK_HELD, 32'd65535, "WEAK_HELD stopped, one more seed held");
+            expect_status(3'b100, "STATUS with WEAK_HELD stopped, one more seed held");
+            write_register(ADDR_STATUS, 32'h4, 1'b1);
+            expect_status(3'b100, "STATUS cleared in the cycle of a held seed");
+            write_register(ADDR_STATUS, 32'hFFFF_FFFD, 1'b0);
+            expect_status(3'b000, "STATUS cleared with all other bits but 1");
+        end
+    endtask
+
     // Each counter counts one event a cycle to its stop, and holds there.
     task automatic saturate(input [7:0] address, input string name);
         integer cycle;
@@ -104,10 +152,15 @@ module counter_tb;
             seed_held = 1'b0;
             @(negedge clk);
             expect_count(address, 32'd65535, {name, " held at its stop"});
+            if (address == ADDR_WEAK_HELD) begin
+                weak_seen_at_stop();
+            end
             clear(address, 1'b1);
             expect_count(address, 32'd1, {name, " cleared in the cycle of an event"});
+            expect_status({address == ADDR_WEAK_HELD, 2'b00}, {"STATUS after ", name, " cleared in the cycle of an event"});
             clear(address, 1'b0);
             expect_count(address, 32'd0, {name, " cleared"});
+            expect_status({address == ADDR_WEAK_HELD, 2'b00}, {"STATUS after ", name, " cleared"});
         end
     endtask
 
@@ -115,12 +168,44 @@ module counter_tb;
         repeat (4) @(negedge clk);
         rst_n = 1'b1;
         expect_count(ADDR_WEAK_HELD, 32'd0, "WEAK_HELD after reset");
+        expect_status(3'b000, "STATUS after reset");
         saturate(ADDR_WEAK_HELD, "WEAK_HELD");
         expect_count(ADDR_SEEDS, 32'd0, "SEEDS while WEAK_HELD counted");
         expect_count(ADDR_SKIPPED, 32'd0, "SKIPPED while WEAK_HELD counted");
+
+        // STATUS bits 1 and 2 each cleared on their own
+        write_register(ADDR_CTRL, 32'h1, 1'b0);
+        write_register(ADDR_THRESHOLD, 32'h0, 1'b0);
+        expect_status(3'b111, "STATUS after a protected write");
+        write_register(ADDR_STATUS, 32'h2, 1'b0);
+        expect_status(3'b101, "STATUS after a write of 2");
+        write_register(ADDR_THRESHOLD, 32'h0, 1'b0);
+        write_register(ADDR_STATUS, 32'h4, 1'b0);
+        expect_status(3'b011, "STATUS after a write of 4");
+        hold_seed();
+        expect_status(3'b111, "STATUS after a held seed");
+        write_register(ADDR_STATUS, 32'h6, 1'b0);
+        expect_status(3'b001, "STATUS after a write of 6");
+
+        // a disable keeps STATUS[2]
+        hold_seed();
+        write_register(ADDR_CTRL, 32'h0, 1'b0);
+        expect_status(3'b100, "STATUS after a disable");
+        write_register(ADDR_STATUS, 32'h4, 1'b0);
+        clear(ADDR_WEAK_HELD, 1'b0);
+
         saturate(ADDR_SEEDS, "SEEDS");
         saturate(ADDR_SKIPPED, "SKIPPED");
         expect_count(ADDR_WEAK_HELD, 32'd0, "WEAK_HELD while SEEDS and SKIPPED counted");
+
+        // a core reset clears STATUS[2]
+        hold_seed();
+        expect_status(3'b100, "STATUS before a core reset");
+        @(negedge clk);
+        rst_n = 1'b0;
+        repeat (2) @(negedge clk);
+        rst_n = 1'b1;
+        expect_status(3'b000, "STATUS after a core reset");
         if (failures == 0) begin
             $display("COUNTER PASS");
         end else begin

diff -u a/model/dlc_model.py b/model/dlc_model.py
--- a/model/dlc_model.py
+++ b/model/dlc_model.py
@@ -36,7 +36,7 @@
 REG_CNT_RUNS = 0x37
 REG_CNT_ROUNDS = 0x38
 
-ID_VALUE = 0x444C4302
+ID_VALUE = 0x444C4303
 
 # arm results
 ARM_NONE = 0
@@ -54,6 +54,7 @@
 FLAG_ARM_TOO_FAR = 1 << 3
 FLAG_ABOVE_64G = 1 << 4
 FLAG_LATE = 1 << 5
+FLAG_DISABLED_SOURCE = 1 << 6
 
 ARM_FLAG = {
     ARM_BUSY: FLAG_ARM_BUSY,
@@ -540,6 +541,10 @@
                 self.counters["late"] += 1
                 self.flags |= FLAG_LATE
 
+        # flag a page of a disabled source
+        if not (self.src_enable >> source) & 1 and not fields["marker"]:
+            self.flags |= FLAG_DISABLED_SOURCE
+
         # update the watermark and the passed flag
         self.watermark[source] = sequence
         self.watermark_valid[source] = True
@@ -858,6 +863,24 @@
     model.drain_over()
     report("arm after the drain", model.arm(2) == ARM_ARMED)
 
+    # pages of a disabled source
+    model = DlcModel()
+    model.reg_write(REG_SRC_ENABLE, 0xFFFE)
+    model.accept([(0, make_record(0, 0, 0, marker=True)), (1, make_record(0x201, 1, 0))])
+    report("marker of a disabled source and page of an enabled one set no flag", model.reg_read(REG_FLAGS) == 0)
+    model.accept([(2, make_record(0x202, 0, 1))])
+    report("page of a disabled source sets flag 6 and is logged",
+           model.reg_read(REG_FLAGS) == FLAG_DISABLED_SOURCE and model.counters["records"] == 2)
+    model.reg_write(REG_FLAGS, 0x3F)
+    report("flag 6 stays through a clear of bits 0 to 5", model.reg_read(REG_FLAGS) == FLAG_DISABLED_SOURCE)
+    model.reg_write(REG_FLAGS, FLAG_DISABLED_SOURCE)
+    report("flag 6 clears by writing one", model.reg_read(REG_FLAGS) == 0)
+    model.accept([(0, make_record(0x203, 0, 2))])
+    flags_before = model.reg_read(REG_FLAGS)
+    model.reset()
+    report("core reset clears flag 6", flags_before == FLAG_DISABLED_SOURCE and model.reg_read(REG_FLAGS) == 0)
+    report("ID reads revision 0x03", model.reg_read(REG_ID) == 0x444C4303)
+
     # counter ranges
     model = DlcModel()
     model.accept([(0, make_record(0x500, 0, 0)), (1, make_record(0x500, 1, 0)), (2, make_record(0x501, 2, 0))])
diff -u a/rtl/top/dlc_regs.sv b/rtl/top/dlc_regs.sv
--- a/rtl/top/dlc_regs.sv
+++ b/rtl/top/dlc_regs.sv
@@ -24,6 +24,7 @@
   input  logic [3:0]        e1_valid,
   input  logic [3:0]        e1_marker,
   input  logic [3:0]        e1_late,
+  input  logic              e1_disabled,
   input  logic              sent_region,
   input  logic              sent_run,
   input  logic              drain_over,
@@ -59,7 +60,7 @@
   localparam logic [3:0] PAGE_WATERMARK = 4'h2;
   localparam logic [3:0] PAGE_COUNTER = 4'h3;
   localparam logic [23:0] ID_DESIGN = 24'h444C43;
-  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [7:0] ID_REVISION = 8'h03;
 
   localparam logic [2:0] RESULT_BUSY = 3'd3;
   localparam logic [2:0] RESULT_CUTS_MISSING = 3'd4;
@@ -93,7 +94,7 @@
   logic          read_strobe;
   logic          cut_write;
   logic [15:0]   cuts_written;
-  logic [5:0]    flags;
+  logic [6:0]    flags;
 
   // Keep the FLAGS decode and the read value as nets, so that a metal-only
   // change can read and extend them.
@@ -292,7 +293,7 @@
     if (rst) begin
       flags <= '0;
     end else begin
-      flags <= flags_write ? flags & ~access_wdata[5:0] : flags;
+      flags <= flags_write ? flags & ~access_wdata[6:0] : flags;
       if (arm_done && arm_result == RESULT_BUSY) begin
         flags[0] <= 1'b1;
       end
@@ -311,6 +312,9 @@
       if (increment[COUNT_LATE] != '0) begin
         flags[5] <= 1'b1;
       end
+      if (e1_disabled) begin
+        flags[6] <= 1'b1;
+      end
     end
   end
 
@@ -341,7 +345,7 @@
           ADDR_STATUS: read_value = {12'd0, cuts_all_written, init_done, drain_busy, older_closing, newest_round};
           ADDR_SRC_ENABLE: read_value = {16'd0, source_enable};
           ADDR_ARM: read_value = {13'd0, last_result, arm_round};
-          ADDR_FLAGS: read_value = {26'd0, flags};
+          ADDR_FLAGS: read_value = {25'd0, flags};
           default: read_value = '0;
         endcase
       end
diff -u a/rtl/top/dlc_round_tag.sv b/rtl/top/dlc_round_tag.sv
--- a/rtl/top/dlc_round_tag.sv
+++ b/rtl/top/dlc_round_tag.sv
@@ -27,7 +27,8 @@
   output logic [3:0][KEY_WIDTH-1:0] e1_key,
   output logic [3:0]                e1_slot,
   output logic [3:0]                e1_marker,
-  output logic [3:0]                e1_late
+  output logic [3:0]                e1_late,
+  output logic                      e1_disabled
 );
 
   logic [3:0][3:0]  source;
@@ -83,10 +84,12 @@
       e1_valid <= '0;
       e1_marker <= '0;
       e1_late <= '0;
+      e1_disabled <= 1'b0;
     end else begin
       e1_valid <= lane_page;
       e1_marker <= e0_valid & lane_marker;
       e1_late <= lane_page & lane_late;
+      e1_disabled <= |(lane_page & ~lane_enabled);
     end
   end
 
diff -u a/rtl/top/dlc_top.sv b/rtl/top/dlc_top.sv
--- a/rtl/top/dlc_top.sv
+++ b/rtl/top/dlc_top.sv
@@ -112,6 +112,7 @@
   logic [3:0]                e1_slot;
   logic [3:0]                e1_marker;
   logic [3:0]                e1_late;
+  logic                      e1_disabled;
 
   dlc_round_tag u_round_tag (
     .clk           (clk),
@@ -131,7 +132,8 @@
     .e1_key        (e1_key),
     .e1_slot       (e1_slot),
     .e1_marker     (e1_marker),
-    .e1_late       (e1_late)
+    .e1_late       (e1_late),
+    .e1_disabled   (e1_disabled)
   );
 
   // watermarks and completion
@@ -490,6 +492,7 @@
     .e1_valid         (e1_valid),
     .e1_marker        (e1_marker),
     .e1_late          (e1_late),
+    .e1_disabled      (e1_disabled),
     .sent_region      (sent_region),
     .sent_run         (sent_run),
     .drain_over       (drain_over),

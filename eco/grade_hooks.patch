diff -u a/rtl/top/dlc_regs.sv b/rtl/top/dlc_regs.sv
--- a/rtl/top/dlc_regs.sv
+++ b/rtl/top/dlc_regs.sv
@@ -94,8 +94,13 @@
   logic          cut_write;
   logic [15:0]   cuts_written;
   logic [5:0]    flags;
+
+  // Keep the FLAGS decode and the read value as nets, so that a metal-only
+  // change can read and extend them.
+  (* keep *) logic flags_select;
+  (* keep *) logic flags_write;
   logic [2:0]    last_result;
-  logic [31:0]   read_value;
+  (* keep *) logic [31:0] read_value;
   logic          gated_cut_clk;
 
   // synchronize the request level
@@ -278,12 +283,16 @@
     end
   end
 
+  // decode FLAGS
+  assign flags_select = access_addr == ADDR_FLAGS;
+  assign flags_write = write_strobe & flags_select;
+
   // keep the sticky flags
   always_ff @(posedge clk) begin
     if (rst) begin
       flags <= '0;
     end else begin
-      flags <= (write_strobe && access_addr == ADDR_FLAGS) ? flags & ~access_wdata[5:0] : flags;
+      flags <= flags_write ? flags & ~access_wdata[5:0] : flags;
       if (arm_done && arm_result == RESULT_BUSY) begin
         flags[0] <= 1'b1;
       end
diff -u a/rtl/top/dlc_round_tag.sv b/rtl/top/dlc_round_tag.sv
--- a/rtl/top/dlc_round_tag.sv
+++ b/rtl/top/dlc_round_tag.sv
@@ -35,7 +35,8 @@
   logic [3:0][15:0] lane_cut;
   logic [3:0][15:0] distance;
   logic [3:0]       before_cut;
-  logic [3:0]       lane_enabled;
+  // kept for metal-only changes
+  (* keep *) logic [3:0] lane_enabled;
   logic [3:0]       lane_passed;
   logic [3:0]       lane_older;
   logic [3:0]       lane_late;
diff -u a/rtl/top/dlc_top.sv b/rtl/top/dlc_top.sv
--- a/rtl/top/dlc_top.sv
+++ b/rtl/top/dlc_top.sv
@@ -104,7 +104,8 @@
   logic                      older_slot;
   logic                      newest_slot;
   logic [3:0]                lane_reached;
-  logic [3:0]                lane_page;
+  // kept for metal-only changes
+  (* keep *) logic [3:0]     lane_page;
   logic [3:0]                lane_slot;
   logic [3:0]                e1_valid;
   logic [3:0][KEY_WIDTH-1:0] e1_key;

diff -u a/model/dlc_model.py b/model/dlc_model.py
--- a/model/dlc_model.py
+++ b/model/dlc_model.py
@@ -36,7 +36,7 @@
 REG_CNT_RUNS = 0x37
 REG_CNT_ROUNDS = 0x38
 
-ID_VALUE = 0x444C4301
+ID_VALUE = 0x444C4302
 
 # arm results
 ARM_NONE = 0
@@ -72,9 +72,9 @@
 
 # frame, bank, set and tag of the specification's examples
 HASH_EXAMPLES = [
-    (0x00_0000_0010, 1, 0x41, 0x0040_8010),
-    (0x00_0001_2345, 1, 0x27, 0x041B_213D),
-    (0x12_3456_789A, 1, 0xF6, 0x10DF_F10E),
+    (0x00_0000_0010, 1, 0x41, 0x0804_0A04),
+    (0x00_0001_2345, 1, 0x6D, 0x28F4_7281),
+    (0x12_3456_789A, 1, 0x82, 0x026E_68D6),
 ]
 
 
@@ -85,18 +85,18 @@
 def mix(x):
     left = (x >> 18) & MASK18
     right = x & MASK18
-    right1 = right ^ rotl18(left, 5) ^ rotl18(left, 12)
-    left1 = left ^ rotl18(right1, 3) ^ rotl18(right1, 10)
-    right2 = right1 ^ rotl18(left1, 7) ^ rotl18(left1, 14)
+    right1 = right ^ rotl18(left, 4) ^ rotl18(left, 11)
+    left1 = left ^ rotl18(right1, 6) ^ rotl18(right1, 15)
+    right2 = right1 ^ rotl18(left1, 2) ^ rotl18(left1, 9)
     return (left1 << 18) | right2
 
 
 def unmix(y):
     left1 = (y >> 18) & MASK18
     right2 = y & MASK18
-    right1 = right2 ^ rotl18(left1, 7) ^ rotl18(left1, 14)
-    left = left1 ^ rotl18(right1, 3) ^ rotl18(right1, 10)
-    right = right1 ^ rotl18(left, 5) ^ rotl18(left, 12)
+    right1 = right2 ^ rotl18(left1, 2) ^ rotl18(left1, 9)
+    left = left1 ^ rotl18(right1, 6) ^ rotl18(right1, 15)
+    right = right1 ^ rotl18(left, 4) ^ rotl18(left, 11)
     return (left << 18) | right
 
 
diff -u a/rtl/bank/dlc_set_hash.sv b/rtl/bank/dlc_set_hash.sv
--- a/rtl/bank/dlc_set_hash.sv
+++ b/rtl/bank/dlc_set_hash.sv
@@ -21,9 +21,9 @@
   assign right = key[19:2];
 
   // run the three rounds
-  assign right_1 = right ^ rotl(left, 5) ^ rotl(left, 12);
-  assign left_1 = left ^ rotl(right_1, 3) ^ rotl(right_1, 10);
-  assign right_2 = right_1 ^ rotl(left_1, 7) ^ rotl(left_1, 14);
+  assign right_1 = right ^ rotl(left, 4) ^ rotl(left, 11);
+  assign left_1 = left ^ rotl(right_1, 6) ^ rotl(right_1, 15);
+  assign right_2 = right_1 ^ rotl(left_1, 2) ^ rotl(left_1, 9);
 
   // take set index and tag
   assign set_index = right_2[7:0];
diff -u a/rtl/bank/dlc_unhash.sv b/rtl/bank/dlc_unhash.sv
--- a/rtl/bank/dlc_unhash.sv
+++ b/rtl/bank/dlc_unhash.sv
@@ -21,9 +21,9 @@
   assign right_2 = {tag[11:2], set_index};
 
   // undo the rounds in reverse order
-  assign right_1 = right_2 ^ rotl(left_1, 7) ^ rotl(left_1, 14);
-  assign left = left_1 ^ rotl(right_1, 3) ^ rotl(right_1, 10);
-  assign right = right_1 ^ rotl(left, 5) ^ rotl(left, 12);
+  assign right_1 = right_2 ^ rotl(left_1, 2) ^ rotl(left_1, 9);
+  assign left = left_1 ^ rotl(right_1, 6) ^ rotl(right_1, 15);
+  assign right = right_1 ^ rotl(left, 4) ^ rotl(left, 11);
 
   // rebuild frame bits 39:2
   assign key = {left, right, tag[1:0]};
diff -u a/rtl/top/dlc_regs.sv b/rtl/top/dlc_regs.sv
--- a/rtl/top/dlc_regs.sv
+++ b/rtl/top/dlc_regs.sv
@@ -59,7 +59,7 @@
   localparam logic [3:0] PAGE_WATERMARK = 4'h2;
   localparam logic [3:0] PAGE_COUNTER = 4'h3;
   localparam logic [23:0] ID_DESIGN = 24'h444C43;
-  localparam logic [7:0] ID_REVISION = 8'h01;
+  localparam logic [7:0] ID_REVISION = 8'h02;
 
   localparam logic [2:0] RESULT_BUSY = 3'd3;
   localparam logic [2:0] RESULT_CUTS_MISSING = 3'd4;
diff -u a/tb/dlc_tb_pkg.sv b/tb/dlc_tb_pkg.sv
--- a/tb/dlc_tb_pkg.sv
+++ b/tb/dlc_tb_pkg.sv
@@ -23,7 +23,7 @@
   localparam logic [7:0] ADDR_CNT_REGIONS = 8'h36;
   localparam logic [7:0] ADDR_CNT_RUNS = 8'h37;
   localparam logic [7:0] ADDR_CNT_ROUNDS = 8'h38;
-  localparam logic [31:0] ID_VALUE = 32'h444C4301;
+  localparam logic [31:0] ID_VALUE = 32'h444C4302;
 
   // arm results
   localparam int ARM_NONE = 0;
@@ -55,8 +55,8 @@
   localparam int HASH_EXAMPLES = 3;
   localparam logic [39:0] HASH_EXAMPLE_FRAME [HASH_EXAMPLES] = '{40'h00_0000_0010, 40'h00_0001_2345, 40'h12_3456_789A};
   localparam logic [1:0] HASH_EXAMPLE_BANK [HASH_EXAMPLES] = '{2'd1, 2'd1, 2'd1};
-  localparam logic [7:0] HASH_EXAMPLE_SET [HASH_EXAMPLES] = '{8'h41, 8'h27, 8'hF6};
-  localparam logic [29:0] HASH_EXAMPLE_TAG [HASH_EXAMPLES] = '{30'h0040_8010, 30'h041B_213D, 30'h10DF_F10E};
+  localparam logic [7:0] HASH_EXAMPLE_SET [HASH_EXAMPLES] = '{8'h41, 8'h6D, 8'h82};
+  localparam logic [29:0] HASH_EXAMPLE_TAG [HASH_EXAMPLES] = '{30'h0804_0A04, 30'h28F4_7281, 30'h026E_68D6};
 
   // rotate an 18-bit half left
   function automatic logic [17:0] rotate_left(input logic [17:0] value, input int amount);
@@ -74,9 +74,9 @@
     logic [17:0] right2;
     left = x[35:18];
     right = x[17:0];
-    right1 = right ^ rotate_left(left, 5) ^ rotate_left(left, 12);
-    left1 = left ^ rotate_left(right1, 3) ^ rotate_left(right1, 10);
-    right2 = right1 ^ rotate_left(left1, 7) ^ rotate_left(left1, 14);
+    right1 = right ^ rotate_left(left, 4) ^ rotate_left(left, 11);
+    left1 = left ^ rotate_left(right1, 6) ^ rotate_left(right1, 15);
+    right2 = right1 ^ rotate_left(left1, 2) ^ rotate_left(left1, 9);
     return {left1, right2};
   endfunction
 
@@ -89,9 +89,9 @@
     logic [17:0] right;
     left1 = y[35:18];
     right2 = y[17:0];
-    right1 = right2 ^ rotate_left(left1, 7) ^ rotate_left(left1, 14);
-    left = left1 ^ rotate_left(right1, 3) ^ rotate_left(right1, 10);
-    right = right1 ^ rotate_left(left, 5) ^ rotate_left(left, 12);
+    right1 = right2 ^ rotate_left(left1, 2) ^ rotate_left(left1, 9);
+    left = left1 ^ rotate_left(right1, 6) ^ rotate_left(right1, 15);
+    right = right1 ^ rotate_left(left, 4) ^ rotate_left(left, 11);
     return {left, right};
   endfunction
 

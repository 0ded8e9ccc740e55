diff -u a/tb/dlc_tb.sv b/tb/dlc_tb.sv
--- a/tb/dlc_tb.sv
+++ b/tb/dlc_tb.sv
@@ -255,6 +255,7 @@
   longint repeats_offered = 0;
   logic [31:0] flags_required = 32'h0;
   logic [31:0] flags_possible = 32'h0;
+  longint last_disabled_page_cycle = -100;
 
   // Logged pages by round and frame. State 1 must appear, 2 may appear, and 3 may appear
   // or else moves to the next round.
@@ -549,6 +550,8 @@
     logic [1:0] late_before;
     logic [1:0] late_after;
     bit [55:0] key;
+    logic disabled_before;
+    logic disabled_after;
     tag_record(0, record, accept_cycle, round_before, late_before);
     round_after = round_before;
     late_after = late_before;
@@ -567,6 +570,17 @@
         possible_spills_total = possible_spills_total + 1;
       end
 
+      // A mask write in progress leaves bit 6 possible where the two copies differ.
+      disabled_before = !model_enable[0][record[43:40]];
+      disabled_after = alternate_active ? !model_enable[1][record[43:40]] : disabled_before;
+      if (disabled_before || disabled_after) begin
+        flags_possible[FLAG_DISABLED_SOURCE] = 1'b1;
+        last_disabled_page_cycle = accept_cycle;
+      end
+      if (disabled_before && disabled_after) begin
+        flags_required[FLAG_DISABLED_SOURCE] = 1'b1;
+      end
+
       if (round_before == round_after) begin
         key = {round_before, record[39:0]};
         if (same_cycle_key.exists(key) && same_cycle_key[key] == accept_cycle) begin
@@ -1473,6 +1487,19 @@
     cuts_written[source] = 1'b1;
   endtask
 
+  // Clear flags in the model too. A page of a disabled source accepted just before or
+  // during the access can set bit 6 on either side of the clear.
+  task automatic write_flags(input logic [31:0] data);
+    longint start;
+    start = cycle;
+    reg_write32(ADDR_FLAGS, data);
+    flags_required = flags_required & ~data;
+    flags_possible = flags_possible & ~data;
+    if (data[FLAG_DISABLED_SOURCE] && last_disabled_page_cycle >= start - 2) begin
+      flags_possible[FLAG_DISABLED_SOURCE] = 1'b1;
+    end
+  endtask
+
   // write the source mask
   task automatic write_enable(input logic [15:0] enable);
     open_window();
@@ -1631,6 +1658,11 @@
   endfunction
 
   // start from random inputs and state, then reset both domains at the minimum length
+  // A second start in one run keeps the test controls low: the checks stay
+  // armed from the first, and a scan shift through the gate-level chains
+  // would upset the state they watch before the reset.
+  logic start_test_noise = 1'b1;
+
   task automatic start_run();
     logic [63:0] value;
     random_inputs = 1'b1;
@@ -1642,8 +1674,8 @@
       reg_write = value[1];
       reg_addr = value[9:2];
       reg_wdata = value[41:10];
-      scan_en = value[42];
-      test_mode = value[43];
+      scan_en = value[42] & start_test_noise;
+      test_mode = value[43] & start_test_noise;
       scan_in = {value[63:44], value[19:0]};
     end
 
@@ -1778,7 +1810,7 @@
                      above_64g_missing));
     end
     reg_read32(ADDR_FLAGS, data);
-    if ((data & flags_required) != flags_required || (data & ~flags_possible & 32'h3F) != 0) begin
+    if ((data & flags_required) != flags_required || (data & ~flags_possible & 32'h7F) != 0) begin
       fail($sformatf("%s: FLAGS reads %h, required %h, possible %h", what, data, flags_required, flags_possible));
     end
   endtask
@@ -1873,7 +1905,7 @@
 
   // Log frames 0x1000 and 0x20 alone in a round and compare their run order with
   // the ID revision. Revision 0x01 carries the first mix, which sends 0x1000
-  // first, and revision 0x02 the second, which sends 0x20 first.
+  // first, and revisions 0x02 and 0x03 the second, which sends 0x20 first.
   task automatic check_revision_order();
     logic [31:0] id;
     logic [35:0] first_base;
@@ -1881,6 +1913,7 @@
     case (id[7:0])
       8'h01: first_base = 36'h100;
       8'h02: first_base = 36'h2;
+      8'h03: first_base = 36'h2;
       default: begin
         fail($sformatf("ID revision %h names no set-index mix", id[7:0]));
         return;
@@ -1914,9 +1947,7 @@
     end else if (address == ADDR_SRC_ENABLE) begin
       write_enable(data[15:0]);
     end else if (address == ADDR_FLAGS) begin
-      reg_write32(address, data);
-      flags_required = flags_required & ~data;
-      flags_possible = flags_possible & ~data;
+      write_flags(data);
     end else begin
       reg_write32(address, data);
     end
@@ -3614,6 +3645,423 @@
     check_counters("end of random");
   endtask
 
+  // FLAGS bit 6
+
+  localparam int FLAG_OFFSETS = 20;
+  localparam logic [31:0] FLAG_BIT_LATE = 32'h20;
+  localparam logic [31:0] FLAG_BIT_DISABLED = 32'h40;
+  int flag_offer_id = 2000;
+
+  // fail a check of the flag run
+  function automatic void flag_fail(input string message);
+    fail(message);
+    $error("%s", message);
+  endfunction
+
+  // take frames of one 64 KB group
+  function automatic logic [39:0] flag_frame(input int index);
+    return 40'h00_0061_0000 + 40'(index);
+  endfunction
+
+  // Find the one change in a row of outcomes. Return its index, or -1 unless the row
+  // starts with the given value and changes exactly once.
+  function automatic int single_change(input logic outcomes [$], input logic first);
+    int change;
+    change = -1;
+    if (outcomes.size() == 0 || outcomes[0] != first) begin
+      return -1;
+    end
+    for (int index = 1; index < outcomes.size(); index++) begin
+      if (outcomes[index] != outcomes[index - 1]) begin
+        if (change >= 0) begin
+          return -1;
+        end
+        change = index;
+      end
+    end
+    return change;
+  endfunction
+
+  // read FLAGS and compare every bit
+  task automatic expect_flags(input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    reg_read32(ADDR_FLAGS, data);
+    if (data !== expected) begin
+      flag_fail($sformatf("%s: FLAGS reads %h, expected %h", what, data, expected));
+    end else begin
+      note($sformatf("%s: FLAGS %h", what, data));
+    end
+  endtask
+
+  // let offered records land
+  task automatic settle_and_expect_flags(input logic [31:0] expected, input string what);
+    wait_traffic_idle(8, 2000);
+    expect_flags(expected, what);
+  endtask
+
+  // clear every flag once no record is in flight
+  task automatic clear_flags_when_idle();
+    wait_traffic_idle(8, 2000);
+    write_flags(32'hFFFFFFFF);
+  endtask
+
+  // Run one register access and offer record i on lane i at its offset, in cycles, from
+  // the first clk edge that sees reg_req high. A record at offset 0 is accepted at the
+  // second edge after that one. Each must be taken at once, or its offset means nothing.
+  task automatic access_with_records(input logic write, input logic [7:0] address, input logic [31:0] data,
+                                     input logic [63:0] records [$], input int offsets [$]);
+    longint seen_cycle;
+    int last_offset;
+    int ids [$];
+    longint due [$];
+    logic [3:0] valid;
+    logic [63:0] lanes [0:3];
+    last_offset = 0;
+    foreach (offsets[index]) begin
+      if (offsets[index] > last_offset) begin
+        last_offset = offsets[index];
+      end
+    end
+    fork
+      reg_access(write, address, data);
+      begin
+        @(posedge clk);
+        while (reg_req !== 1'b1) begin
+          @(posedge clk);
+        end
+        seen_cycle = cycle;
+        for (int offset = 0; offset <= last_offset; offset++) begin
+          valid = 4'b0000;
+          for (int lane = 0; lane < 4; lane++) begin
+            lanes[lane] = 64'h0;
+          end
+          foreach (records[index]) begin
+            if (offsets[index] == offset) begin
+              valid[index] = 1'b1;
+              lanes[index] = records[index];
+            end
+          end
+          if (valid != 4'b0000) begin
+            flag_offer_id = flag_offer_id + 1;
+            ids.push_back(flag_offer_id);
+            due.push_back(seen_cycle + 2 + longint'(offset));
+            push_bundle(valid, lanes[0], lanes[1], lanes[2], lanes[3], flag_offer_id);
+          end else begin
+            push_bundle(4'b0000, 64'h0, 64'h0, 64'h0, 64'h0, 0);
+          end
+        end
+      end
+    join
+    wait_traffic_idle(4, 2000);
+    foreach (ids[index]) begin
+      if (!accept_cycle_of.exists(ids[index]) || accept_cycle_of[ids[index]] != due[index]) begin
+        flag_fail($sformatf("records due at cycle %0d were not accepted in that cycle", due[index]));
+      end
+    end
+  endtask
+
+  // Give each lane a source of its own, the only one disabled. Its page must set the flag,
+  // while its markers and the pages of the four sources one bit away must not.
+  task automatic check_flag_lanes();
+    logic [3:0] lane_source [0:3];
+    logic [63:0] records [0:3];
+    logic [3:0] source;
+    logic [3:0] neighbour;
+    lane_source[0] = 4'd5;
+    lane_source[1] = 4'd10;
+    lane_source[2] = 4'd3;
+    lane_source[3] = 4'd12;
+    for (int lane = 0; lane < 4; lane++) begin
+      source = lane_source[lane];
+      write_enable(~(16'h1 << source));
+      clear_flags_when_idle();
+
+      // offer markers of the source beside pages of its neighbours
+      for (int bit_index = 0; bit_index < 4; bit_index++) begin
+        for (int other = 0; other < 4; other++) begin
+          neighbour = source ^ (4'h1 << bit_index);
+          if (other == lane) begin
+            records[other] = take_page(int'(neighbour), flag_frame(bit_index));
+          end else begin
+            records[other] = take_marker(int'(source));
+          end
+        end
+        push_bundle(4'b1111, records[0], records[1], records[2], records[3], 0);
+      end
+      settle_and_expect_flags(32'h0, $sformatf("lane %0d, markers of disabled source %0d and pages of sources one bit away",
+                                               lane, source));
+
+      // offer one page of the source
+      for (int other = 0; other < 4; other++) begin
+        records[other] = 64'h0;
+      end
+      records[lane] = take_page(int'(source), flag_frame(4));
+      push_bundle(4'b0001 << lane, records[0], records[1], records[2], records[3], 0);
+      settle_and_expect_flags(FLAG_BIT_DISABLED, $sformatf("lane %0d, one page of disabled source %0d", lane, source));
+    end
+  endtask
+
+  // Leave every lane idle with noise on its record while every source is disabled, then
+  // offer markers alone.
+  task automatic check_flag_idle_lanes();
+    write_enable(16'h0000);
+    clear_flags_when_idle();
+    wait_cycles(200);
+    push_bundle(4'b1111, take_marker(1), take_marker(2), take_marker(4), take_marker(8), 0);
+    settle_and_expect_flags(32'h0, "every source disabled, 200 idle cycles of noise and a marker on each lane");
+  endtask
+
+  // check write-one-to-clear on bit 6 alone and beside bit 1
+  task automatic check_flag_clear();
+    int result;
+    write_enable(~(16'h1 << 7));
+    clear_flags_when_idle();
+    push_bundle(4'b0001, take_page(7, flag_frame(5)), 64'h0, 64'h0, 64'h0, 0);
+    settle_and_expect_flags(FLAG_BIT_DISABLED, "page of disabled source 7");
+    expect_flags(FLAG_BIT_DISABLED, "a second read");
+    write_flags(32'h0);
+    expect_flags(FLAG_BIT_DISABLED, "after writing 0");
+    write_flags(32'hFFFFFFBF);
+    expect_flags(FLAG_BIT_DISABLED, "after writing 1 to every bit but 6");
+    write_cut(0, 16'hFFFF);
+    reg_write32(8'h05, 32'hFFFFFFFF);
+    reg_write32(ADDR_STATUS, 32'hFFFFFFFF);
+    expect_flags(FLAG_BIT_DISABLED, "after writing ones to CUT[0], an unmapped address and STATUS");
+
+    // set bit 1 beside it and clear each alone
+    arm_round(model_newest[0] + 16'd1, ARM_CUTS_MISSING, result);
+    expect_flags(32'h42, "after an arm refused with cuts missing");
+    write_flags(FLAG_BIT_DISABLED);
+    expect_flags(32'h02, "after writing 1 to bit 6");
+    push_bundle(4'b0010, 64'h0, take_page(7, flag_frame(6)), 64'h0, 64'h0, 0);
+    settle_and_expect_flags(32'h42, "another page of disabled source 7");
+    write_flags(32'h02);
+    expect_flags(FLAG_BIT_DISABLED, "after writing 1 to bit 1");
+    write_flags(FLAG_BIT_DISABLED);
+    expect_flags(32'h0, "after writing 1 to bit 6 again");
+    write_flags(FLAG_BIT_DISABLED);
+    expect_flags(32'h0, "after a repeated clear");
+  endtask
+
+  // A register reset alone keeps the flag, and a core reset clears it.
+  task automatic check_flag_resets();
+    push_bundle(4'b0100, 64'h0, 64'h0, take_page(7, flag_frame(7)), 64'h0, 0);
+    settle_and_expect_flags(FLAG_BIT_DISABLED, "page of disabled source 7 before the resets");
+    note("register reset alone");
+    pulse_resets(1'b0, 1'b1, 80.0);
+    wait_reg_domain_out_of_reset();
+    expect_flags(FLAG_BIT_DISABLED, "after a register reset alone");
+    note("core reset alone");
+    pulse_resets(1'b1, 1'b0, 80.0);
+    model_after_core_reset();
+    wait_reg_domain_out_of_reset();
+    expect_flags(32'h0, "in the first access after a core reset");
+    wait_ready(INIT_TIMEOUT);
+    push_bundle(4'b1000, 64'h0, 64'h0, 64'h0, take_page(7, flag_frame(7)), 0);
+    settle_and_expect_flags(32'h0, "page of source 7, enabled again by the core reset");
+  endtask
+
+  // Find where the access's edge lies among the offsets: read FLAGS with a page of a
+  // disabled source at every fourth offset until the read no longer sees it. The sweeps
+  // below then take FLAG_OFFSETS offsets from ten before that one.
+  task automatic locate_access_edge(input int disabled_source, output int first_offset);
+    logic [31:0] data;
+    first_offset = -1;
+    for (int offset = 0; offset <= 64; offset = offset + 4) begin
+      clear_flags_when_idle();
+      access_with_records(1'b0, ADDR_FLAGS, 32'h0, {take_page(disabled_source, flag_frame(10))}, {offset});
+      data = last_read;
+      note($sformatf("locating the access's edge, offset %0d: FLAGS %h", offset, data));
+      if (!data[FLAG_DISABLED_SOURCE]) begin
+        first_offset = (offset > 10) ? offset - 10 : 0;
+        break;
+      end
+    end
+    if (first_offset < 0) begin
+      flag_fail("every read within 64 cycles of the request saw a page offered after it");
+      first_offset = 0;
+    end else begin
+      note($sformatf("sweeps take offsets %0d to %0d", first_offset, first_offset + FLAG_OFFSETS - 1));
+    end
+  endtask
+
+  // Toggle a passed source's enable in the access that carries one of its pages before its
+  // cut. The enable at the tagging edge decides both the late rule and the flag, so the page
+  // sets exactly one of bits 5 and 6. Return whether it saw the new enable.
+  task automatic enable_probe(input int source, input logic disable_it, input int offset, output logic took_new);
+    logic [15:0] enable_new;
+    logic [63:0] page;
+    logic [31:0] data;
+    enable_new = disable_it ? model_enable[0] & ~(16'h1 << source) : model_enable[0] | (16'h1 << source);
+    page = page_record(flag_frame(8), 4'(source), model_cut[0][source] - 16'd1);
+    clear_flags_when_idle();
+    open_window();
+    apply_enable(1, enable_new);
+    access_with_records(1'b1, ADDR_SRC_ENABLE, {16'h0, enable_new}, {page}, {offset});
+    repeat (2) @(negedge clk);
+    close_window(1'b1);
+    reg_read32(ADDR_FLAGS, data);
+    if (data != FLAG_BIT_LATE && data != FLAG_BIT_DISABLED) begin
+      flag_fail($sformatf("source %0d %s, page at offset %0d: FLAGS reads %h, not exactly one of late and disabled", source,
+                          disable_it ? "disabled" : "enabled", offset, data));
+    end
+    took_new = (data == FLAG_BIT_DISABLED) == disable_it;
+    note($sformatf("offset %0d, source %0d %s: FLAGS %h, the page saw the %s enable", offset, source,
+                   disable_it ? "disabled" : "enabled", data, took_new ? "new" : "old"));
+  endtask
+
+  // Disable and enable a passed source at each offset. In each direction the first offsets
+  // must see the old enable and the last ones the new, with one change between.
+  task automatic check_enable_edges(input int source, input int first_offset);
+    logic took_new;
+    logic disabled_row [$];
+    logic enabled_row [$];
+    int change;
+    note($sformatf("source %0d disabled and enabled in the access that carries its late page", source));
+    for (int offset = first_offset; offset < first_offset + FLAG_OFFSETS; offset++) begin
+      enable_probe(source, 1'b1, offset, took_new);
+      disabled_row.push_back(took_new);
+      enable_probe(source, 1'b0, offset, took_new);
+      enabled_row.push_back(took_new);
+    end
+    change = single_change(disabled_row, 1'b0);
+    if (change < 0) begin
+      flag_fail($sformatf("source %0d disabled: the offsets did not go from the old enable to the new in one step", source));
+    end else begin
+      note($sformatf("source %0d disabled: pages from offset %0d on saw the new enable", source, first_offset + change));
+    end
+    change = single_change(enabled_row, 1'b0);
+    if (change < 0) begin
+      flag_fail($sformatf("source %0d enabled: the offsets did not go from the old enable to the new in one step", source));
+    end else begin
+      note($sformatf("source %0d enabled: pages from offset %0d on saw the new enable", source, first_offset + change));
+    end
+  endtask
+
+  // Read FLAGS while a late page and a page of a disabled source arrive in one cycle, at
+  // each offset, to find by how many cycles bit 5 follows its record later than bit 6.
+  task automatic measure_flag_lag(input int late_source, input int disabled_source, input int first_offset, output int lag);
+    logic [63:0] late_page;
+    logic [31:0] data;
+    logic seen_late [$];
+    logic seen_disabled [$];
+    int edge_late;
+    int edge_disabled;
+    lag = 0;
+    note("reads of FLAGS with a late page and a page of a disabled source in one cycle");
+    late_page = page_record(flag_frame(9), 4'(late_source), model_cut[0][late_source] - 16'd1);
+    for (int offset = first_offset; offset < first_offset + FLAG_OFFSETS; offset++) begin
+      clear_flags_when_idle();
+      access_with_records(1'b0, ADDR_FLAGS, 32'h0, {late_page, take_page(disabled_source, flag_frame(10))}, {offset, offset});
+      data = last_read;
+      if ((data & ~(FLAG_BIT_LATE | FLAG_BIT_DISABLED)) != 32'h0) begin
+        flag_fail($sformatf("offset %0d: FLAGS reads %h, with bits other than 5 and 6", offset, data));
+      end
+      seen_late.push_back(data[FLAG_LATE]);
+      seen_disabled.push_back(data[FLAG_DISABLED_SOURCE]);
+      note($sformatf("offset %0d: FLAGS %h", offset, data));
+    end
+    edge_late = single_change(seen_late, 1'b1);
+    edge_disabled = single_change(seen_disabled, 1'b1);
+    if (edge_late < 0 || edge_disabled < 0) begin
+      flag_fail("the reads did not show each flag set before the read's edge at the first offsets and after it at the last");
+    end else begin
+      lag = edge_disabled - edge_late;
+      note($sformatf("delay of bit 5 behind bit 6 from records in one cycle, in cycles: %0d", lag));
+    end
+  endtask
+
+  // Clear bits 5 and 6 with their records placed so that both flags are set at one edge,
+  // at each offset. Both were set before, so a setting before the clear's edge is cleared
+  // and one in its cycle or later stays. Bit 5 follows the rule of bits 0 to 5, so bit 6
+  // must read as bit 5 does at every offset, the one whose setting falls in the clear's
+  // cycle included.
+  task automatic check_flag_same_cycle(input int late_source, input int disabled_source, input int first_offset,
+                                       input int lag);
+    logic [63:0] late_page;
+    logic [63:0] disabled_page;
+    logic [31:0] preset;
+    logic [31:0] data;
+    logic kept [$];
+    int change;
+    int late_offset;
+    int disabled_offset;
+    note($sformatf("clears of bits 5 and 6 with the late page %0d cycles ahead of the disabled source's page", lag));
+    late_page = page_record(flag_frame(9), 4'(late_source), model_cut[0][late_source] - 16'd1);
+    for (int offset = first_offset; offset < first_offset + FLAG_OFFSETS; offset++) begin
+      late_offset = (lag < 0) ? offset - lag : offset;
+      disabled_offset = (lag > 0) ? offset + lag : offset;
+      wait_traffic_idle(8, 2000);
+      push_bundle(4'b0011, late_page, take_page(disabled_source, flag_frame(10)), 64'h0, 64'h0, 0);
+      wait_traffic_idle(8, 2000);
+      reg_read32(ADDR_FLAGS, preset);
+      if (preset != (FLAG_BIT_LATE | FLAG_BIT_DISABLED)) begin
+        flag_fail($sformatf("offset %0d: FLAGS reads %h before the clear, expected 00000060", offset, preset));
+      end
+      disabled_page = take_page(disabled_source, flag_frame(10));
+      access_with_records(1'b1, ADDR_FLAGS, FLAG_BIT_LATE | FLAG_BIT_DISABLED, {late_page, disabled_page},
+                          {late_offset, disabled_offset});
+      reg_read32(ADDR_FLAGS, data);
+      if ((data & ~(FLAG_BIT_LATE | FLAG_BIT_DISABLED)) != 32'h0 || data[FLAG_LATE] != data[FLAG_DISABLED_SOURCE]) begin
+        flag_fail($sformatf("offset %0d: FLAGS reads %h after the clear, so bits 5 and 6 set at one edge took different rules",
+                            offset, data));
+      end
+      kept.push_back(data[FLAG_DISABLED_SOURCE]);
+      note($sformatf("offset %0d: FLAGS %h after the clear", offset, data));
+    end
+    change = single_change(kept, 1'b0);
+    if (change < 0) begin
+      flag_fail("the clears did not go from clearing the new settings to keeping them in one step");
+    end else begin
+      note($sformatf("offset %0d sets both flags in the clear's cycle, and both stay set", first_offset + change));
+    end
+  endtask
+
+  // check FLAGS bit 6 and the ID of revision 0x03
+  task automatic run_flag6();
+    logic [31:0] data;
+    int result;
+    int first_offset;
+    int lag;
+    watchdog_ns = 60000.0;
+    start_run();
+    reg_read32(ADDR_ID, data);
+    if (data !== ID_VALUE) begin
+      flag_fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
+    end else begin
+      note($sformatf("ID %h, revision %h", data, data[7:0]));
+    end
+
+    note("pages and markers by lane");
+    check_flag_lanes();
+    check_flag_idle_lanes();
+    note("write-one-to-clear");
+    check_flag_clear();
+    check_flag_resets();
+
+    // hold round 0 open by source 0, pass source 6 at its cut and disable source 9
+    note("round 0 closing, source 6 passed, source 9 disabled");
+    write_cuts_ahead(4);
+    arm_round(16'd1, ARM_ARMED, result);
+    next_sequence[6] = model_cut[0][6];
+    push_bundle(4'b0001, take_marker(6), 64'h0, 64'h0, 64'h0, 0);
+    wait_traffic_idle(8, 2000);
+    reg_expect(ADDR_WATERMARK + 8'd6, 32'h00020000, 32'h00020000, "source 6 passed");
+    write_enable(16'hFFFF & ~16'h0200);
+    locate_access_edge(9, first_offset);
+    check_enable_edges(6, first_offset);
+    measure_flag_lag(6, 9, first_offset, lag);
+    check_flag_same_cycle(6, 9, first_offset, lag);
+
+    // finish both rounds
+    note("rounds 0 and 1 to the list port");
+    write_enable(16'hFFFF);
+    clear_flags_when_idle();
+    pass_all_sources();
+    wait_no_older(20000);
+    close_round(20000);
+    check_counters("end of flag6");
+  endtask
 
   // select and run the test
   initial begin
@@ -3658,6 +4106,13 @@
       "drain": run_drain();
       "walk": run_walk();
       "regs": run_regs();
+      "flag6": begin
+        // run the register checks first: the sign-off takes at most twelve
+        // runs, so this run stands in for regs too
+        run_regs();
+        start_test_noise = 1'b0;
+        run_flag6();
+      end
       "random": run_random();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
diff -u a/tb/dlc_tb_pkg.sv b/tb/dlc_tb_pkg.sv
--- a/tb/dlc_tb_pkg.sv
+++ b/tb/dlc_tb_pkg.sv
@@ -23,7 +23,7 @@
   localparam logic [7:0] ADDR_CNT_REGIONS = 8'h36;
   localparam logic [7:0] ADDR_CNT_RUNS = 8'h37;
   localparam logic [7:0] ADDR_CNT_ROUNDS = 8'h38;
-  localparam logic [31:0] ID_VALUE = 32'h444C4302;
+  localparam logic [31:0] ID_VALUE = 32'h444C4303;
 
   // arm results
   localparam int ARM_NONE = 0;
@@ -41,6 +41,7 @@
   localparam int FLAG_ARM_TOO_FAR = 3;
   localparam int FLAG_ABOVE_64G = 4;
   localparam int FLAG_LATE = 5;
+  localparam int FLAG_DISABLED_SOURCE = 6;
 
   // drain time bound, in cycles with list_ready high
   localparam int DRAIN_BASE_CYCLES = 1100;

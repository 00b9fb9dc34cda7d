--- a/model/hoopoe_model.py
+++ b/model/hoopoe_model.py
@@ -93,6 +93,7 @@
         self.staging = 0
         self.port_disable = 0
         self.drop_count = 0
+        self.drop_seen = False
         self.error_count = 0
         self.maybe_pending = False
         self.frames = []
@@ -130,6 +131,7 @@
             self.maybe_pending = True
         elif addr == REG_DROP_COUNT:
             self.drop_count = 0
+            self.drop_seen = False
         elif addr == REG_ERROR_COUNT:
             self.error_count = 0
         elif addr == REG_PORT_DISABLE_LO:
@@ -156,12 +158,16 @@
         """Check a read; return a complaint or None."""
         shadow = self.shadow()
         if addr == REG_STATUS:
-            if data >> 3:
+            if data >> 4:
                 return f"STATUS reads {data:08x}"
+            seen = int(self.drop_seen) << 3
             if data & 1:
-                return None if self.maybe_pending else f"STATUS reads {data:08x} with no flip pending"
-            self.maybe_pending = False
-            expected = self.epoch << 1
+                if not self.maybe_pending:
+                    return f"STATUS reads {data:08x} with no flip pending"
+                expected = (data & 0x7) | seen
+            else:
+                self.maybe_pending = False
+                expected = (self.epoch << 1) | seen
         elif addr == REG_ID:
             expected = ID_VALUE
         elif addr == REG_PORT_DISABLE_LO:
@@ -203,6 +209,7 @@
         frame.mask = self.lookup(frame.group, port)
         if frame.mask == 0:
             self.drop_count += 1
+            self.drop_seen = True
         frame.words.append(word)
         self.open = frame
 
--- a/rtl/top/mre_reg_core.sv
+++ b/rtl/top/mre_reg_core.sv
@@ -70,6 +70,7 @@
   logic [31:0] error_count;
   logic        clear_drop;
   logic        clear_error;
+  logic        drop_seen;
 
   // Synchronize the request
   mre_sync2 #(.W(1)) u_request_sync (
@@ -139,7 +140,7 @@
     read_value = 32'd0;
     case (access_addr)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_STATUS: read_value = {29'd0, closed, epoch, flip_pending};
+      ADDR_STATUS: read_value = {28'd0, drop_seen, closed, epoch, flip_pending};
       ADDR_DISABLE_LO: read_value = port_disable[31:0];
       ADDR_DISABLE_HI: read_value = port_disable[63:32];
       ADDR_DROP_COUNT: read_value = drop_count;
@@ -217,4 +218,30 @@
     end
   end
 
+  // Flag a dropped frame until the next clear of DROP_COUNT
+  // The flag follows the counter's rules, so a clear and a drop in one cycle leave it set.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_seen <= 1'b0;
+    end else if (drop_event) begin
+      drop_seen <= 1'b1;
+    end else if (clear_drop) begin
+      drop_seen <= 1'b0;
+    end
+  end
+
+  // Arm the check once a reset has been seen, because gate simulation
+  // starts from random states
+  bit checks_armed = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  // Keep the flag equal to a count that is not zero
+  drop_seen_matches_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
+    drop_seen == (drop_count != 32'd0));
+
 endmodule
--- a/tb/hoopoe_mre_tb.sv
+++ b/tb/hoopoe_mre_tb.sv
@@ -154,6 +154,13 @@
     $display("[%0d] %s", core_cycle, message);
   endfunction
 
+  function automatic void fail_seen(input string check, input string message);
+    fail_count++;
+    if (fail_count <= 25) begin
+      $display("BENCH FAIL drop_seen: %s: %s (cycle %0d)", check, message, core_cycle);
+    end
+  endfunction
+
   // Frame records
 
   logic [31:0] fr_serial [FRAMES];
@@ -347,9 +354,20 @@
   int          clear_high_base [2];
   logic        clear_unsettled [2];
   logic        count_preset [2];
+  logic [31:0] drop_preset;
   int          last_count_low;
   int          last_count_high;
 
+  // STATUS bit 3. A directed check names itself and the bit it expects before
+  // it reads STATUS. Other reads are held to the model, which knows the bit
+  // wherever the range of DROP_COUNT leaves out 0.
+  string       seen_check;
+  string       seen_when;
+  logic        seen_expected;
+  logic        seen_checked;
+  logic        seen_known;
+  logic        seen_value;
+
   task automatic finish_run();
     int copies;
     copies = 0;
@@ -1301,8 +1319,10 @@
 
   function automatic void check_status(input logic [31:0] data);
     logic stable;
+    int lowest;
+    int highest;
     stable = (words_accepted == ms_req_words);
-    if (data[31:3] != 0) begin
+    if (data[31:4] != 0) begin
       fail($sformatf("STATUS reads %h: unused bits set", data));
     end
     if (flip_state == 0) begin
@@ -1323,6 +1343,24 @@
       end
       flip_state = 0;
     end
+
+    // Bit 3 is DROP_COUNT != 0 in the cycle of the read
+    count_range(0, lowest, highest);
+    seen_known = count_preset[0] ? (drop_preset != 0) : (lowest > 0 || highest <= 0);
+    seen_value = count_preset[0] || lowest > 0;
+    if (seen_check != "") begin
+      seen_checked = 1'b1;
+      if (data[3] !== seen_expected) begin
+        fail_seen(seen_check, $sformatf("STATUS reads %h %s, bit 3 expected %0d", data, seen_when, seen_expected));
+      end
+      if (seen_known && seen_value !== seen_expected) begin
+        fail($sformatf("bench model expects STATUS bit 3 at %0d, check %s at %0d", seen_value, seen_check,
+                       seen_expected));
+      end
+    end else if (seen_known && data[3] !== seen_value) begin
+      fail($sformatf("STATUS reads %h, bit 3 expected %0d with DROP_COUNT %0d to %0d", data, seen_value,
+                     lowest, highest));
+    end
   endfunction
 
   function automatic string counter_name(input int counter);
@@ -3509,12 +3547,14 @@
     wait_delivered(3000);
     check_reg(REG_ERROR_COUNT);
     check_reg(REG_DROP_COUNT);
+    check_reg(REG_STATUS);
 
     // Clear each counter with a write of any data
     note("registers: counters cleared by writes");
     write_reg(REG_DROP_COUNT, 32'h55, data);
     check_reg(REG_DROP_COUNT);
     check_reg(REG_ERROR_COUNT);
+    check_reg(REG_STATUS);
     queue_frame(1, 1, 3, 8'h44, 0, 0, 1'b1);
     push_word(1'b0, 1'b0, 1, 3, 8'h00, 0, 1'b1, 1'b1);
     wait_delivered(3000);
@@ -3522,6 +3562,7 @@
     write_reg(REG_ERROR_COUNT, 32'hFFFF_FFFF, data);
     check_reg(REG_ERROR_COUNT);
     check_reg(REG_DROP_COUNT);
+    check_reg(REG_STATUS);
 
     // Core reset clears registers but not the alias tables
     note("registers: core reset");
@@ -3571,7 +3612,7 @@
   // burst offset core cycles after that edge. The clocks run at exactly 5:1
   // from a fixed phase, so an offset places the burst in the same cycles around
   // the access in every trial.
-  task automatic timed_access(input logic write, input int counter, input int offset,
+  task automatic timed_access(input logic write, input int counter, input int offset, input int events,
                               output logic [31:0] data);
     logic acked;
     wait_ingress_idle();
@@ -3580,7 +3621,7 @@
     fork
       begin
         repeat (offset) @(posedge clk);
-        event_burst(counter, BURST);
+        event_burst(counter, events);
       end
       begin
         repeat (2) @(posedge mgmt_clk);
@@ -3616,7 +3657,7 @@
     reads = "";
     for (int offset = 1; offset < SWEEP && empty < 0; offset++) begin
       read_reg(counter_addr(counter), base);
-      timed_access(1'b0, counter, offset, data);
+      timed_access(1'b0, counter, offset, BURST, data);
       ahead[offset] = int'(data - base);
       reads = {reads, $sformatf(" %0d", ahead[offset])};
       if (ahead[offset] < 0 || ahead[offset] > BURST) begin
@@ -3644,7 +3685,7 @@
     hits = 0;
     clears = "";
     for (int offset = full; offset <= empty; offset++) begin
-      timed_access(1'b1, counter, offset, data);
+      timed_access(1'b1, counter, offset, BURST, data);
       read_reg(counter_addr(counter), data);
       kept = int'(data);
       clears = {clears, $sformatf(" %0d", kept)};
@@ -3670,6 +3711,9 @@
   task automatic preset_count(input int counter, input logic [31:0] value);
     logic [31:0] data;
     count_preset[counter] = 1'b1;
+    if (counter == 0) begin
+      drop_preset = value;
+    end
     preset_addr = counter_addr(counter);
     preset_value = value;
     preset_go = 1'b1;
@@ -3707,7 +3751,7 @@
     note($sformatf("counter_clear: %s preset to ffffffff and cleared in the cycle of an event (offset %0d)",
                    counter_name(counter), meet_offset[counter]));
     preset_count(counter, 32'hFFFF_FFFF);
-    timed_access(1'b1, counter, meet_offset[counter], data);
+    timed_access(1'b1, counter, meet_offset[counter], BURST, data);
     read_reg(counter_addr(counter), data);
     if (data !== 32'(BURST - meet_ahead[counter])) begin
       fail($sformatf("saturated %s cleared in the cycle of an event reads %h, expected %0d", counter_name(counter),
@@ -3816,9 +3860,14 @@
         fail($sformatf("clear of %s during a flip acknowledged with %h", counter_name(counter), ack_data));
       end
     end
+
+    // The flip bits stay, and bit 3 follows the cleared DROP_COUNT
     read_reg(REG_STATUS, data);
-    if (data !== status_before) begin
-      fail($sformatf("STATUS reads %h after the clears, %h before", data, status_before));
+    if (!seen_known) begin
+      fail("bench model cannot tell STATUS bit 3 after the clears");
+    end else if (data !== {28'h0, seen_value, status_before[2:0]}) begin
+      fail($sformatf("STATUS reads %h after the clears, %h before, expected %h", data, status_before,
+                     {28'h0, seen_value, status_before[2:0]}));
     end
     for (int index = 0; index < 6; index++) begin
       read_reg(shadow_addr[index], data);
@@ -3937,6 +3986,170 @@
     commit_tables();
   endtask
 
+  // STATUS bit 3
+
+  // Read STATUS for a directed check, which fails unless bit 3 reads as expected
+  task automatic expect_seen(input string check, input logic expected, input string when);
+    logic [31:0] data;
+    seen_check = check;
+    seen_when = when;
+    seen_expected = expected;
+    seen_checked = 1'b0;
+    read_reg(REG_STATUS, data);
+    seen_check = "";
+    if (!seen_checked) begin
+      fail_seen(check, $sformatf("the STATUS read %s was not checked", when));
+    end
+  endtask
+
+  task automatic expect_drops(input string check, input logic [31:0] expected, input string when);
+    logic [31:0] data;
+    read_reg(REG_DROP_COUNT, data);
+    if (data !== expected) begin
+      fail_seen(check, $sformatf("DROP_COUNT reads %h %s, expected %h", data, when, expected));
+    end
+  endtask
+
+  function automatic void seen_passed(input string check, input int failures, input string detail);
+    if (fail_count == failures) begin
+      note($sformatf("drop_seen: %s: passed, %s", check, detail));
+    end
+  endfunction
+
+  // Drop one frame and let the engine go idle
+  task automatic drop_frame();
+    event_burst(0, 1);
+    wait_ingress_idle();
+    cycles(60);
+  endtask
+
+  // The checks run in this order, so that a fault in one rule fails at its own
+  // check: set, cleared, clear meeting a drop, saturated, management reset,
+  // core reset. Every read is made on an idle engine.
+  task automatic drop_seen_checks();
+    logic [31:0] data;
+    logic [31:0] ack_data;
+    int          failures;
+    int          meet;
+    string       check;
+    note("counter_clear: STATUS bit 3 (DROP_SEEN) directed checks");
+
+    // Set by a drop
+    check = "set by a drop";
+    failures = fail_count;
+    expect_seen(check, 1'b0, "before any drop since the core reset");
+    drop_frame();
+    expect_seen(check, 1'b1, "after a dropped frame");
+    expect_drops(check, 32'd1, "after one dropped frame");
+    seen_passed(check, failures, "0 before the first drop and 1 after it");
+
+    // Cleared by a write to DROP_COUNT only
+    check = "cleared by a clear";
+    failures = fail_count;
+    write_reg(REG_ERROR_COUNT, draw32(rng_state), ack_data);
+    expect_seen(check, 1'b1, "after a clear of ERROR_COUNT");
+    write_reg(REG_DROP_COUNT, draw32(rng_state), ack_data);
+    expect_seen(check, 1'b0, "after a clear of DROP_COUNT with no drop");
+    write_reg(REG_ERROR_COUNT, draw32(rng_state), ack_data);
+    expect_seen(check, 1'b0, "after a second clear of ERROR_COUNT");
+    seen_passed(check, failures, "1 after the ERROR_COUNT clear, 0 after the DROP_COUNT clear");
+
+    // Clear with one drop at rising offsets, each from a count of at least 1.
+    // The first offset whose drop outlives the clear puts the drop in the
+    // clear's own cycle, because one offset less put it in the cycle before.
+    check = "clear meeting a drop";
+    failures = fail_count;
+    meet = -1;
+    for (int offset = 1; offset < SWEEP && meet < 0; offset++) begin
+      drop_frame();
+      timed_access(1'b1, 0, offset, 1, data);
+      read_reg(REG_DROP_COUNT, data);
+      if (data > 32'd1) begin
+        fail_seen(check, $sformatf("DROP_COUNT reads %0d after a clear at offset %0d", data, offset));
+      end
+      expect_seen(check, data != 0, $sformatf("after a clear at offset %0d with DROP_COUNT at %0d", offset, data));
+      if (data == 32'd1) begin
+        meet = offset;
+      end
+    end
+    if (meet < 0) begin
+      fail_seen(check, $sformatf("no clear at offsets 1 to %0d left the drop counted", SWEEP - 1));
+    end else if (meet == 1) begin
+      fail_seen(check, "the drop outlived the clear already at offset 1, so the meeting cycle is not known");
+      meet = -1;
+    end else begin
+      seen_passed(check, failures, $sformatf("the clear met the drop at offset %0d and left DROP_COUNT at 1", meet));
+    end
+
+    // Saturated counts come from the preset, which sets the bit with the count
+    if (!preset_served) begin
+      note("drop_seen: saturated checks SKIPPED, this build has no counter preset");
+    end else begin
+      check = "clear of a saturated counter";
+      failures = fail_count;
+      preset_count(0, 32'hFFFF_FFFF);
+      expect_seen(check, 1'b1, "with DROP_COUNT preset to ffffffff");
+      write_reg(REG_DROP_COUNT, draw32(rng_state), ack_data);
+      expect_seen(check, 1'b0, "after a clear of the saturated count with no drop");
+      expect_drops(check, 32'd0, "after a clear of the saturated count");
+      seen_passed(check, failures, "0 after the clear");
+
+      check = "drop while saturated";
+      failures = fail_count;
+      preset_count(0, 32'hFFFF_FFFF);
+      drop_frame();
+      expect_drops(check, 32'hFFFF_FFFF, "after a drop at saturation");
+      expect_seen(check, 1'b1, "after a drop at saturation");
+      seen_passed(check, failures, "1 after the drop, count held at ffffffff");
+
+      // Clear one cycle after the drop, then in the drop's own cycle
+      check = "clear meeting a drop at saturation";
+      failures = fail_count;
+      if (meet < 0) begin
+        fail_seen(check, "no offset at which a clear meets a drop");
+      end else begin
+        preset_count(0, 32'hFFFF_FFFF);
+        timed_access(1'b1, 0, meet - 1, 1, data);
+        expect_seen(check, 1'b0, $sformatf("after a clear at offset %0d, the cycle after a drop at saturation",
+                                           meet - 1));
+        expect_drops(check, 32'd0, "after a clear the cycle after a drop at saturation");
+        preset_count(0, 32'hFFFF_FFFF);
+        timed_access(1'b1, 0, meet, 1, data);
+        expect_seen(check, 1'b1, $sformatf("right after a clear in the cycle of a drop at saturation (offset %0d)",
+                                           meet));
+        expect_drops(check, 32'd1, "after a clear in the cycle of a drop at saturation");
+        seen_passed(check, failures, $sformatf("1 after the clear met the drop at offset %0d", meet));
+      end
+    end
+
+    // Kept through a management reset
+    check = "management reset alone";
+    failures = fail_count;
+    drop_frame();
+    expect_seen(check, 1'b1, "after a drop, before the management reset");
+    mgmt_reset_pulse(16);
+    expect_seen(check, 1'b1, "after a management reset alone");
+    seen_passed(check, failures, "1 before and after the reset");
+
+    // Cleared by a core reset, and left clear by a clear that comes first after one
+    check = "core reset alone";
+    failures = fail_count;
+    core_reset_pulse(16);
+    expect_seen(check, 1'b0, "after a core reset alone");
+    wait_live();
+    drop_frame();
+    expect_seen(check, 1'b1, "after a drop that followed the core reset");
+    core_reset_pulse(16);
+    write_reg(REG_DROP_COUNT, draw32(rng_state), ack_data);
+    expect_seen(check, 1'b0, "after a clear that was the first access after a core reset");
+    wait_live();
+    seen_passed(check, failures, "0 after the reset and after a clear that was the first access");
+
+    // Tables again for the counter clear
+    load_tables('1, '0);
+    commit_tables();
+  endtask
+
   task automatic test_counter_clear();
     bring_up();
     setup_random_groups(8);
@@ -3948,6 +4161,7 @@
     load_tables('1, '0);
     commit_tables();
     randomize_macs(0);
+    drop_seen_checks();
 
     // Meet a clear with an event in one cycle, on an idle engine
     for (int counter = 0; counter < 2; counter++) begin
@@ -4055,6 +4269,13 @@
     end
     last_count_low = 0;
     last_count_high = 0;
+    drop_preset = '0;
+    seen_check = "";
+    seen_when = "";
+    seen_expected = 1'b0;
+    seen_checked = 1'b0;
+    seen_known = 1'b0;
+    seen_value = 1'b0;
     for (int index = 0; index < 32; index++) begin
       count_history[index][0] = 0;
       count_history[index][1] = 0;
@@ -4148,7 +4369,7 @@
       "resets": watchdog_cycles = 50000;
       "reset_sweep": watchdog_cycles = 100000;
       "long": watchdog_cycles = 15000;
-      "counter_clear": watchdog_cycles = 72000;
+      "counter_clear": watchdog_cycles = 96000;
       default: watchdog_cycles = 30000;
     endcase
     if ($value$plusargs("watchdog=%d", watchdog_cycles)) begin
--- a/tb/mre_tb_count_preset.sv
+++ b/tb/mre_tb_count_preset.sv
@@ -15,6 +15,7 @@
     if (preset_go) begin
       if (preset_addr == REG_DROP_COUNT) begin
         hoopoe_mre_tb.dut.u_reg_core.drop_count <= preset_value;
+        hoopoe_mre_tb.dut.u_reg_core.drop_seen <= (preset_value != 0);
       end else begin
         hoopoe_mre_tb.dut.u_reg_core.error_count <= preset_value;
       end

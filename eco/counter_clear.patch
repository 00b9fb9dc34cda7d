diff -ruN a/model/hoopoe_model.py b/model/hoopoe_model.py
--- a/model/hoopoe_model.py
+++ b/model/hoopoe_model.py
@@ -128,6 +128,10 @@
             self.active = shadow
             self.epoch ^= 1
             self.maybe_pending = True
+        elif addr == REG_DROP_COUNT:
+            self.drop_count = 0
+        elif addr == REG_ERROR_COUNT:
+            self.error_count = 0
         elif addr == REG_PORT_DISABLE_LO:
             self.port_disable = (self.port_disable & ~MASK32) | data
         elif addr == REG_PORT_DISABLE_HI:
diff -ruN a/rtl/top/mre_reg_core.sv b/rtl/top/mre_reg_core.sv
--- a/rtl/top/mre_reg_core.sv
+++ b/rtl/top/mre_reg_core.sv
@@ -68,6 +68,8 @@
   logic [31:0] alias_hi_staging;
   logic [31:0] drop_count;
   logic [31:0] error_count;
+  logic        clear_drop;
+  logic        clear_error;
 
   // Synchronize the request
   mre_sync2 #(.W(1)) u_request_sync (
@@ -191,16 +193,25 @@
     end
   end
 
+  // Clear a counter on a write of any data to its address, also while a flip is pending
+  assign clear_drop = capture & access_write & (access_addr == ADDR_DROP_COUNT);
+  assign clear_error = capture & access_write & (access_addr == ADDR_ERROR_COUNT);
+
   // Count dropped frames and framing errors
+  // A clear and an event in the same cycle leave the counter at 1, so that no event is lost
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       drop_count <= 32'd0;
       error_count <= 32'd0;
     end else begin
-      if (drop_event & (drop_count != 32'hFFFF_FFFF)) begin
+      if (clear_drop) begin
+        drop_count <= {31'd0, drop_event};
+      end else if (drop_event & (drop_count != 32'hFFFF_FFFF)) begin
         drop_count <= drop_count + 32'd1;
       end
-      if (error_event & (error_count != 32'hFFFF_FFFF)) begin
+      if (clear_error) begin
+        error_count <= {31'd0, error_event};
+      end else if (error_event & (error_count != 32'hFFFF_FFFF)) begin
         error_count <= error_count + 32'd1;
       end
     end
diff -ruN a/tb/hoopoe_mre_tb.sv b/tb/hoopoe_mre_tb.sv
--- a/tb/hoopoe_mre_tb.sv
+++ b/tb/hoopoe_mre_tb.sv
@@ -331,13 +331,24 @@
   int          ms_wait_cycles;
   int          ms_req_words;
   int          ms_req_drop;
+  int          ms_req_drop_high;
   int          ms_req_errors;
   int          ms_req_core_resets;
   logic [63:0] ms_req_disable;
   longint      ms_req_cycle;
   logic        busy_expected;
   int          access_count;
-  int          count_history [32][2];
+  int          count_history [32][3];
+
+  // Counter clears, index 0 for DROP_COUNT and 1 for ERROR_COUNT. A read
+  // counts from the totals at the last clear: at its reg_ack for the fewest
+  // events, and 24 cycles before its request for the most.
+  int          clear_low_base [2];
+  int          clear_high_base [2];
+  logic        clear_unsettled [2];
+  logic        count_preset [2];
+  int          last_count_low;
+  int          last_count_high;
 
   task automatic finish_run();
     int copies;
@@ -630,12 +641,23 @@
     for (int index = 0; index < 32; index++) begin
       count_history[index][0] = 0;
       count_history[index][1] = 0;
+      count_history[index][2] = 0;
     end
     ing_open = 1'b0;
     ing_tail = 1'b0;
     error_count = 0;
     drop_low = 0;
     drop_high = 0;
+
+    // A request raised during the reset is performed after it, on counts from 0
+    ms_req_drop = 0;
+    ms_req_drop_high = 0;
+    ms_req_errors = 0;
+    for (int counter = 0; counter < 2; counter++) begin
+      clear_low_base[counter] = 0;
+      clear_high_base[counter] = 0;
+      count_preset[counter] = 1'b0;
+    end
     active_table = 0;
     epoch = 0;
     for (int copy = 0; copy < 2; copy++) begin
@@ -1106,6 +1128,7 @@
     end
     count_history[core_cycle % 32][0] = drop_low;
     count_history[core_cycle % 32][1] = error_count;
+    count_history[core_cycle % 32][2] = drop_high;
 
     if (!core_judge) begin
       return;
@@ -1236,6 +1259,15 @@
     ms_req_words = words_accepted;
     ms_req_drop = (core_cycle < 24) ? 0 : count_history[(core_cycle - 24) % 32][0];
     ms_req_errors = (core_cycle < 24) ? 0 : count_history[(core_cycle - 24) % 32][1];
+    ms_req_drop_high = (core_cycle < 24) ? 0 : count_history[(core_cycle - 24) % 32][2];
+
+    // Settle a clear that a management reset cut, which is done by now
+    for (int counter = 0; counter < 2; counter++) begin
+      if (clear_unsettled[counter]) begin
+        clear_unsettled[counter] = 1'b0;
+        clear_low_base[counter] = (counter == 0) ? drop_low : error_count;
+      end
+    end
     ms_req_core_resets = core_reset_count;
     ms_req_disable = port_disable;
     ms_req_cycle = core_cycle;
@@ -1293,11 +1325,43 @@
     end
   endfunction
 
+  function automatic string counter_name(input int counter);
+    return (counter == 0) ? "DROP_COUNT" : "ERROR_COUNT";
+  endfunction
+
+  function automatic logic [15:0] counter_addr(input int counter);
+    return (counter == 0) ? REG_DROP_COUNT : REG_ERROR_COUNT;
+  endfunction
+
+  // Range of a counter read whose request the master has just acknowledged
+  function automatic void count_range(input int counter, output int lowest, output int highest);
+    lowest = (counter == 0) ? ms_req_drop : ms_req_errors;
+    lowest -= clear_low_base[counter];
+    if (lowest < 0 || ms_req_core_resets != core_reset_count) begin
+      lowest = 0;
+    end
+    highest = ((counter == 0) ? drop_high : error_count) - clear_high_base[counter];
+  endfunction
+
+  // A performed clear restarts the count somewhere between its request and its reg_ack
+  function automatic void note_clear(input int counter);
+    clear_low_base[counter] = (counter == 0) ? drop_low : error_count;
+    if (ms_req_core_resets != core_reset_count) begin
+      clear_high_base[counter] = 0;
+    end else begin
+      clear_high_base[counter] = (counter == 0) ? ms_req_drop_high : ms_req_errors;
+    end
+    clear_unsettled[counter] = 1'b0;
+    count_preset[counter] = 1'b0;
+  endfunction
+
   function automatic void check_read(input logic [15:0] addr, input logic [31:0] data);
     logic [31:0] expected;
     logic [31:0] other;
     logic either;
+    int counter;
     int lowest;
+    int highest;
     int shadow;
     int group;
     shadow = 1 - active_table;
@@ -1306,13 +1370,12 @@
 
     // Counters may move during the access
     if (addr == REG_DROP_COUNT || addr == REG_ERROR_COUNT) begin
-      lowest = (ms_req_core_resets != core_reset_count) ? 0
-             : (addr == REG_DROP_COUNT) ? ms_req_drop : ms_req_errors;
-      if (addr == REG_DROP_COUNT && (int'(data) < lowest || int'(data) > drop_high)) begin
-        fail($sformatf("DROP_COUNT reads %0d, expected %0d to %0d", data, lowest, drop_high));
-      end
-      if (addr == REG_ERROR_COUNT && (int'(data) < lowest || int'(data) > error_count)) begin
-        fail($sformatf("ERROR_COUNT reads %0d, expected %0d to %0d", data, lowest, error_count));
+      counter = (addr == REG_DROP_COUNT) ? 0 : 1;
+      count_range(counter, lowest, highest);
+      last_count_low = lowest;
+      last_count_high = highest;
+      if (!count_preset[counter] && (longint'(data) > longint'(highest) || longint'(data) < longint'(lowest))) begin
+        fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(counter), data, lowest, highest));
       end
       return;
     end
@@ -1458,6 +1521,8 @@
       REG_TREE_ISL_HI: tree_isl[shadow][63:32] = data;
       REG_LOCAL_FPORT_LO: tree_fport[shadow][31:0] = data;
       REG_LOCAL_FPORT_HI: tree_fport[shadow][63:32] = data;
+      REG_DROP_COUNT: note_clear(0);
+      REG_ERROR_COUNT: note_clear(1);
       default: begin
         if (addr >= REG_ALIAS_BASE && addr < REG_ALIAS_BASE + 16'd512) begin
           group = int'(addr - REG_ALIAS_BASE) / 2;
@@ -1491,7 +1556,12 @@
       if (rq_write && rq_addr == REG_COMMIT) begin
         fail("bench cannot follow a commit cut by a core reset");
       end
-      if (rq_write && reg_rdata == 32'd0) begin
+      if (rq_write && (rq_addr == REG_DROP_COUNT || rq_addr == REG_ERROR_COUNT)) begin
+        if (reg_rdata != 32'd0) begin
+          fail($sformatf("clear of %h acknowledged with %h", rq_addr, reg_rdata));
+        end
+        note_clear((rq_addr == REG_DROP_COUNT) ? 0 : 1);
+      end else if (rq_write && reg_rdata == 32'd0) begin
         unknown_valid = 1'b1;
         unknown_addr = rq_addr;
         unknown_value = rq_wdata;
@@ -1514,7 +1584,9 @@
       if (rq_write && rq_addr == REG_COMMIT) begin
         fail("bench cannot follow a commit cut by a management reset");
       end
-      if (rq_write) begin
+      if (rq_write && (rq_addr == REG_DROP_COUNT || rq_addr == REG_ERROR_COUNT)) begin
+        clear_unsettled[(rq_addr == REG_DROP_COUNT) ? 0 : 1] = 1'b1;
+      end else if (rq_write) begin
         unknown_valid = 1'b1;
         unknown_addr = rq_addr;
         unknown_value = rq_wdata;
@@ -2411,6 +2483,15 @@
     wait_ingress_idle();
     wait_delivered(20000);
 
+    // Clear both counters while idle
+    note("random: counters cleared");
+    check_reg(REG_DROP_COUNT);
+    check_reg(REG_ERROR_COUNT);
+    write_retry(REG_DROP_COUNT, 32'h0000_0008);
+    write_retry(REG_ERROR_COUNT, 32'hFFFF_FFFF);
+    check_reg(REG_DROP_COUNT);
+    check_reg(REG_ERROR_COUNT);
+
     // New tables while idle
     note("random: second table");
     random_masks(0, group_count - 1);
@@ -3378,8 +3459,6 @@
     note("registers: read-only and unmapped writes");
     write_reg(REG_ID, 32'h0, data);
     write_reg(REG_STATUS, 32'h7, data);
-    write_reg(REG_DROP_COUNT, 32'h55, data);
-    write_reg(REG_ERROR_COUNT, 32'h66, data);
     write_reg(REG_COMMIT, 32'h0, data);
     foreach (unmapped[index]) begin
       write_reg(unmapped[index], 32'hDEAD_BEEF, data);
@@ -3431,6 +3510,19 @@
     check_reg(REG_ERROR_COUNT);
     check_reg(REG_DROP_COUNT);
 
+    // Clear each counter with a write of any data
+    note("registers: counters cleared by writes");
+    write_reg(REG_DROP_COUNT, 32'h55, data);
+    check_reg(REG_DROP_COUNT);
+    check_reg(REG_ERROR_COUNT);
+    queue_frame(1, 1, 3, 8'h44, 0, 0, 1'b1);
+    push_word(1'b0, 1'b0, 1, 3, 8'h00, 0, 1'b1, 1'b1);
+    wait_delivered(3000);
+    check_reg(REG_DROP_COUNT);
+    write_reg(REG_ERROR_COUNT, 32'hFFFF_FFFF, data);
+    check_reg(REG_ERROR_COUNT);
+    check_reg(REG_DROP_COUNT);
+
     // Core reset clears registers but not the alias tables
     note("registers: core reset");
     write_reg(REG_PORT_DISABLE_HI, 32'h00F0_0000, data);
@@ -3454,6 +3546,436 @@
     drain(3000);
   endtask
 
+  // Counter clears
+
+  localparam int BURST = 4;
+  localparam int SWEEP = 48;
+
+  logic [7:0] zero_group;
+  int         meet_offset [2];
+  int         meet_ahead [2];
+
+  // Queue a burst of events: stray words for ERROR_COUNT, and one-word frames
+  // of a group with a zero mask for DROP_COUNT
+  task automatic event_burst(input int counter, input int count);
+    for (int index = 0; index < count; index++) begin
+      if (counter == 0) begin
+        push_word(1'b1, 1'b1, 1, 5, zero_group, 0, 1'b1, 1'b1);
+      end else begin
+        push_word(1'b0, 1'b0, 1, 5, 8'h00, 0, 1'b1, 1'b1);
+      end
+    end
+  endtask
+
+  // Raise an access two management edges after an aligning edge, and start a
+  // burst offset core cycles after that edge. The clocks run at exactly 5:1
+  // from a fixed phase, so an offset places the burst in the same cycles around
+  // the access in every trial.
+  task automatic timed_access(input logic write, input int counter, input int offset,
+                              output logic [31:0] data);
+    logic acked;
+    wait_ingress_idle();
+    cycles(60);
+    @(posedge mgmt_clk);
+    fork
+      begin
+        repeat (offset) @(posedge clk);
+        event_burst(counter, BURST);
+      end
+      begin
+        repeat (2) @(posedge mgmt_clk);
+        start_reg(write, counter_addr(counter), write ? draw32(rng_state) : 32'h0);
+      end
+    join
+    finish_reg(data, acked);
+    wait_ingress_idle();
+    cycles(60);
+  endtask
+
+  // Read trials find how many events of the burst come ahead of the cycle that
+  // performs the access, for every offset. A clear takes the count that a read
+  // performed in the same cycle returns, so clear and read add up to the
+  // burst. Where one more offset moves one event behind the access, a clear at
+  // that offset meets an event in its own cycle, which must count after it.
+  task automatic clear_sweep(input int counter);
+    int          ahead [SWEEP];
+    logic [31:0] base;
+    logic [31:0] data;
+    int          full;
+    int          empty;
+    int          hits;
+    int          kept;
+    string       reads;
+    string       clears;
+    note($sformatf("counter_clear: %s, a burst of %0d events swept across one access",
+                   counter_name(counter), BURST));
+
+    // Read at rising offsets until the burst lies wholly after the access
+    full = -1;
+    empty = -1;
+    reads = "";
+    for (int offset = 1; offset < SWEEP && empty < 0; offset++) begin
+      read_reg(counter_addr(counter), base);
+      timed_access(1'b0, counter, offset, data);
+      ahead[offset] = int'(data - base);
+      reads = {reads, $sformatf(" %0d", ahead[offset])};
+      if (ahead[offset] < 0 || ahead[offset] > BURST) begin
+        fail($sformatf("%s read %0d events of a burst of %0d", counter_name(counter), ahead[offset], BURST));
+        return;
+      end
+      if (offset > 1 && (ahead[offset] > ahead[offset - 1] || ahead[offset - 1] - ahead[offset] > 1)) begin
+        fail($sformatf("%s reads %0d events at offset %0d after %0d at the offset below", counter_name(counter),
+                       ahead[offset], offset, ahead[offset - 1]));
+      end
+      if (ahead[offset] == BURST) begin
+        full = offset;
+      end
+      if (ahead[offset] == 0) begin
+        empty = offset;
+      end
+    end
+    note($sformatf("counter_clear: events ahead of a read, offsets 1 to %0d:%s", (empty < 0) ? SWEEP - 1 : empty, reads));
+    if (full < 0 || empty < 0) begin
+      fail($sformatf("%s sweep did not reach both ends of the burst", counter_name(counter)));
+      return;
+    end
+
+    // Clear at the same offsets
+    hits = 0;
+    clears = "";
+    for (int offset = full; offset <= empty; offset++) begin
+      timed_access(1'b1, counter, offset, data);
+      read_reg(counter_addr(counter), data);
+      kept = int'(data);
+      clears = {clears, $sformatf(" %0d", kept)};
+      if (kept != BURST - ahead[offset]) begin
+        fail($sformatf("%s clear at offset %0d kept %0d events, expected %0d", counter_name(counter), offset,
+                       kept, BURST - ahead[offset]));
+      end
+      if (offset > 1 && ahead[offset - 1] > ahead[offset]) begin
+        hits++;
+        if (ahead[offset] == BURST - 1) begin
+          meet_offset[counter] = offset;
+          meet_ahead[counter] = ahead[offset];
+        end
+      end
+    end
+    note($sformatf("counter_clear: events kept by a clear, offsets %0d to %0d:%s", full, empty, clears));
+    note($sformatf("counter_clear: %s, %0d clears met an event in their own cycle", counter_name(counter), hits));
+    if (hits == 0) begin
+      fail($sformatf("no %s clear met an event in its own cycle", counter_name(counter)));
+    end
+  endtask
+
+  task automatic preset_count(input int counter, input logic [31:0] value);
+    logic [31:0] data;
+    count_preset[counter] = 1'b1;
+    preset_addr = counter_addr(counter);
+    preset_value = value;
+    preset_go = 1'b1;
+    while (preset_go) @(posedge clk);
+    read_reg(counter_addr(counter), data);
+    if (data !== value) begin
+      fail($sformatf("%s preset to %h reads %h", counter_name(counter), value, data));
+    end
+  endtask
+
+  task automatic saturated_clears(input int counter);
+    logic [31:0] data;
+    logic [31:0] ack_data;
+
+    // Count to saturation
+    note($sformatf("counter_clear: %s preset to fffffffd, then %0d events", counter_name(counter), BURST));
+    preset_count(counter, 32'hFFFF_FFFD);
+    event_burst(counter, BURST);
+    wait_ingress_idle();
+    cycles(60);
+    read_reg(counter_addr(counter), data);
+    if (data !== 32'hFFFF_FFFF) begin
+      fail($sformatf("%s reads %h after saturating", counter_name(counter), data));
+    end
+
+    // Clear the saturated count on an idle engine
+    note($sformatf("counter_clear: %s saturated and cleared", counter_name(counter)));
+    write_reg(counter_addr(counter), draw32(rng_state), ack_data);
+    read_reg(counter_addr(counter), data);
+    if (data !== 32'd0) begin
+      fail($sformatf("clear of a saturated %s left %h", counter_name(counter), data));
+    end
+
+    // Clear the saturated count in the cycle of an event
+    note($sformatf("counter_clear: %s preset to ffffffff and cleared in the cycle of an event (offset %0d)",
+                   counter_name(counter), meet_offset[counter]));
+    preset_count(counter, 32'hFFFF_FFFF);
+    timed_access(1'b1, counter, meet_offset[counter], data);
+    read_reg(counter_addr(counter), data);
+    if (data !== 32'(BURST - meet_ahead[counter])) begin
+      fail($sformatf("saturated %s cleared in the cycle of an event reads %h, expected %0d", counter_name(counter),
+                     data, BURST - meet_ahead[counter]));
+    end
+  endtask
+
+  task automatic clears_under_traffic();
+    logic [31:0] earlier [2];
+    logic [31:0] later [2];
+    logic [31:0] ack_data;
+    int shown [2];
+    int highest;
+    int counter;
+    int other;
+    note("counter_clear: clears of each counter under traffic while both count");
+    shown[0] = 0;
+    shown[1] = 0;
+    traffic_profile = 2;
+    traffic_gap = 1;
+    traffic_port_low = 0;
+    traffic_port_high = 63;
+    traffic_errors = 1'b1;
+    traffic_on = 1'b1;
+    cycles(1500);
+    for (int round = 0; round < 8; round++) begin
+      counter = round % 2;
+      other = 1 - counter;
+      read_reg(counter_addr(counter), earlier[counter]);
+      read_reg(counter_addr(other), earlier[other]);
+      write_reg(counter_addr(counter), draw32(rng_state), ack_data);
+      read_reg(counter_addr(counter), later[counter]);
+      highest = last_count_high;
+      read_reg(counter_addr(other), later[other]);
+      note($sformatf("counter_clear: %s %0d, cleared, then %0d (at most %0d); %s %0d, then %0d",
+                     counter_name(counter), earlier[counter], later[counter], highest, counter_name(other),
+                     earlier[other], later[other]));
+      if (later[other] < earlier[other]) begin
+        fail($sformatf("%s fell from %0d to %0d while %s was cleared", counter_name(other), earlier[other],
+                       later[other], counter_name(counter)));
+      end
+      if (earlier[counter] > 32'(highest)) begin
+        shown[counter]++;
+      end
+      cycles(draw(rng_state, 200, 600));
+    end
+    if (shown[0] == 0 || shown[1] == 0) begin
+      fail("traffic too light to tell a clear from none");
+    end
+    traffic_on = 1'b0;
+    traffic_errors = 1'b0;
+    close_ingress();
+    wait_ingress_idle();
+    wait_delivered(20000);
+  endtask
+
+  task automatic clear_during_flip();
+    int          stalled;
+    logic [31:0] data;
+    logic [31:0] ack_data;
+    logic [15:0] shadow_addr [6];
+    logic [31:0] shadow_before [6];
+    logic [31:0] status_before;
+    logic [31:0] count_before [2];
+    stalled = 9;
+    note("counter_clear: clears while a flip waits for a stalled port");
+    add_group(8'hE3, (64'h1 << stalled) | (64'h1 << 49));
+    load_tables('1, '0);
+    commit_tables();
+
+    // Hold the flip behind port 9, with both counters above 0
+    mac_mode[stalled] = MAC_STALL;
+    for (int index = 0; index < 8; index++) begin
+      queue_frame(draw(rng_state, 1, 4), draw(rng_state, 0, 7), 30, 8'hE3, 0, 0, 1'b1);
+    end
+    event_burst(0, 3);
+    event_burst(1, 3);
+    wait_ingress_idle();
+    cycles(100);
+    random_masks(0, 7);
+    load_tables(draw64(rng_state) | draw64(rng_state), draw64(rng_state));
+    write_retry(REG_COMMIT, 32'h1);
+    cycles(200);
+
+    // Read the shadow tables, STATUS and counts before the clears
+    for (int index = 0; index < 4; index++) begin
+      shadow_addr[index] = REG_TREE_ISL_LO + 16'(index);
+    end
+    shadow_addr[4] = REG_ALIAS_BASE + 16'(2 * group_list[0]);
+    shadow_addr[5] = REG_ALIAS_BASE + 16'(2 * group_list[0] + 1);
+    read_reg(REG_STATUS, status_before);
+    if (status_before[0] !== 1'b1) begin
+      fail($sformatf("STATUS reads %h while port %0d holds the flip", status_before, stalled));
+    end
+    for (int index = 0; index < 6; index++) begin
+      read_reg(shadow_addr[index], shadow_before[index]);
+    end
+    for (int counter = 0; counter < 2; counter++) begin
+      read_reg(counter_addr(counter), count_before[counter]);
+    end
+
+    // Clear both and check that nothing else changed
+    for (int counter = 0; counter < 2; counter++) begin
+      write_reg(counter_addr(counter), draw32(rng_state), ack_data);
+      if (ack_data !== 32'd0) begin
+        fail($sformatf("clear of %s during a flip acknowledged with %h", counter_name(counter), ack_data));
+      end
+    end
+    read_reg(REG_STATUS, data);
+    if (data !== status_before) begin
+      fail($sformatf("STATUS reads %h after the clears, %h before", data, status_before));
+    end
+    for (int index = 0; index < 6; index++) begin
+      read_reg(shadow_addr[index], data);
+      if (data !== shadow_before[index]) begin
+        fail($sformatf("shadow register %h reads %h after the clears, %h before", shadow_addr[index], data,
+                       shadow_before[index]));
+      end
+    end
+
+    // Expect both at 0 while the ingress is closed
+    for (int counter = 0; counter < 2; counter++) begin
+      read_reg(counter_addr(counter), data);
+      note($sformatf("counter_clear: %s %0d before the clear, %0d after, with the flip pending",
+                     counter_name(counter), count_before[counter], data));
+      if (count_before[counter] == 0) begin
+        fail($sformatf("%s was 0 before the clear during the flip", counter_name(counter)));
+      end
+      if (data !== 32'd0) begin
+        fail($sformatf("%s reads %0d after a clear with the ingress closed", counter_name(counter), data));
+      end
+    end
+
+    // Let the flip complete and carry traffic on the new tables
+    note("counter_clear: stalled port released");
+    mac_mode[stalled] = MAC_NORMAL;
+    wait_flip();
+    check_reg(REG_STATUS);
+    traffic_on = 1'b1;
+    cycles(800);
+    traffic_on = 1'b0;
+    close_ingress();
+    wait_ingress_idle();
+    wait_delivered(20000);
+  endtask
+
+  task automatic clears_after_resets();
+    logic [31:0] data;
+    logic [31:0] earlier [2];
+    logic [31:0] later [2];
+    logic acked;
+    int highest;
+    int other;
+    note("counter_clear: clears around resets in mid-traffic");
+    traffic_profile = 2;
+    traffic_gap = 1;
+    traffic_errors = 1'b1;
+    traffic_on = 1'b1;
+    cycles(800);
+
+    // Raise a clear while the core reset is asserted
+    note("counter_clear: DROP_COUNT clear raised during a core reset");
+    fork
+      core_reset_pulse(24);
+      begin
+        cycles(6);
+        start_reg(1'b1, REG_DROP_COUNT, draw32(rng_state));
+      end
+    join
+    finish_reg(data, acked);
+    if (!acked || data !== 32'd0) begin
+      fail($sformatf("clear raised during a core reset: acknowledged %0d with %h", acked, data));
+    end
+    wait_live();
+    cycles(300);
+    read_reg(REG_DROP_COUNT, data);
+    note($sformatf("counter_clear: DROP_COUNT %0d after the reset and the clear (%0d to %0d)", data,
+                   last_count_low, last_count_high));
+    if (last_count_low == 0) begin
+      fail("too few drops after the core reset to show counting");
+    end
+
+    // Clear in the first access after a core reset
+    note("counter_clear: ERROR_COUNT clear as the first access after a core reset");
+    core_reset_pulse(draw(rng_state, 16, 30));
+    write_reg(REG_ERROR_COUNT, draw32(rng_state), data);
+    if (data !== 32'd0) begin
+      fail($sformatf("clear after a core reset acknowledged with %h", data));
+    end
+    wait_live();
+    cycles(300);
+    check_reg(REG_ERROR_COUNT);
+    check_reg(REG_DROP_COUNT);
+
+    // Clear in the first access after a management reset alone
+    for (int counter = 0; counter < 2; counter++) begin
+      other = 1 - counter;
+      note($sformatf("counter_clear: %s clear as the first access after a management reset",
+                     counter_name(counter)));
+      cycles(draw(rng_state, 200, 400));
+      read_reg(counter_addr(counter), earlier[counter]);
+      read_reg(counter_addr(other), earlier[other]);
+      mgmt_reset_pulse(draw(rng_state, 16, 24));
+      write_reg(counter_addr(counter), draw32(rng_state), data);
+      if (data !== 32'd0) begin
+        fail($sformatf("clear after a management reset acknowledged with %h", data));
+      end
+      read_reg(counter_addr(counter), later[counter]);
+      highest = last_count_high;
+      read_reg(counter_addr(other), later[other]);
+      note($sformatf("counter_clear: %s %0d before the reset, %0d after the clear (at most %0d); %s %0d, then %0d",
+                     counter_name(counter), earlier[counter], later[counter], highest, counter_name(other),
+                     earlier[other], later[other]));
+      if (earlier[counter] <= 32'(highest)) begin
+        fail($sformatf("%s too low before the management reset to tell a clear from none", counter_name(counter)));
+      end
+      if (later[other] < earlier[other]) begin
+        fail($sformatf("%s fell from %0d to %0d across the management reset", counter_name(other),
+                       earlier[other], later[other]));
+      end
+    end
+
+    // Load the tables again for the drain
+    traffic_on = 1'b0;
+    traffic_errors = 1'b0;
+    load_tables('1, '0);
+    commit_tables();
+  endtask
+
+  task automatic test_counter_clear();
+    bring_up();
+    setup_random_groups(8);
+    zero_group = fresh_group();
+    add_group(zero_group, '0);
+    add_group(fresh_group(), '0);
+    group_low = 0;
+    group_high = group_count - 1;
+    load_tables('1, '0);
+    commit_tables();
+    randomize_macs(0);
+
+    // Meet a clear with an event in one cycle, on an idle engine
+    for (int counter = 0; counter < 2; counter++) begin
+      meet_offset[counter] = -1;
+      meet_ahead[counter] = 0;
+      clear_sweep(counter);
+    end
+
+    // Preset the count near saturation where the build can, since 2^32 events take too long
+    if (!preset_served) begin
+      note("counter_clear: saturated clears SKIPPED, this build has no counter preset (2^32 events are out of reach)");
+    end else begin
+      note("counter_clear: saturated clears on counts preset by the bound preset module");
+      for (int counter = 0; counter < 2; counter++) begin
+        if (meet_offset[counter] < 0) begin
+          fail($sformatf("no offset at which a %s clear meets the burst's last event", counter_name(counter)));
+        end else begin
+          saturated_clears(counter);
+        end
+      end
+    end
+
+    clears_under_traffic();
+    clear_during_flip();
+    clears_after_resets();
+    drain(30000);
+  endtask
+
   // Start
 
   initial begin : main
@@ -3528,9 +4050,15 @@
     unknown_value = '0;
     busy_expected = 1'b0;
     access_count = 0;
+    for (int counter = 0; counter < 2; counter++) begin
+      clear_unsettled[counter] = 1'b0;
+    end
+    last_count_low = 0;
+    last_count_high = 0;
     for (int index = 0; index < 32; index++) begin
       count_history[index][0] = 0;
       count_history[index][1] = 0;
+      count_history[index][2] = 0;
     end
     wq_head = 0;
     wq_tail = 0;
@@ -3620,6 +4148,7 @@
       "resets": watchdog_cycles = 50000;
       "reset_sweep": watchdog_cycles = 100000;
       "long": watchdog_cycles = 15000;
+      "counter_clear": watchdog_cycles = 72000;
       default: watchdog_cycles = 30000;
     endcase
     if ($value$plusargs("watchdog=%d", watchdog_cycles)) begin
@@ -3639,6 +4168,7 @@
       "reset_sweep": test_reset_sweep();
       "long": test_long();
       "registers": test_registers();
+      "counter_clear": test_counter_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/mre_tb_count_preset.sv b/tb/mre_tb_count_preset.sv
--- a/tb/mre_tb_count_preset.sv
+++ b/tb/mre_tb_count_preset.sv
@@ -0,0 +1,32 @@
+// Counter preset
+
+`timescale 1ns/1ps
+
+module mre_tb_count_preset (
+  input logic clk
+);
+
+  import mre_tb_pkg::*;
+
+  initial preset_served = 1'b1;
+
+  // Write the count between edges, so that the next edge counts from it
+  always @(negedge clk) begin
+    if (preset_go) begin
+      if (preset_addr == REG_DROP_COUNT) begin
+        hoopoe_mre_tb.dut.u_reg_core.drop_count <= preset_value;
+      end else begin
+        hoopoe_mre_tb.dut.u_reg_core.error_count <= preset_value;
+      end
+      preset_go <= 1'b0;
+    end
+  end
+
+endmodule
+
+// A bound preset module reaches inside the design, which the sign-off bench must not
+// do, so only the project's own builds (tb/tb.f) read this file. A netlist has
+// no such register names, and the bench reports the saturated clears as skipped.
+bind hoopoe_mre_tb mre_tb_count_preset u_count_preset (
+  .clk (clk)
+);
diff -ruN a/tb/mre_tb_pkg.sv b/tb/mre_tb_pkg.sv
--- a/tb/mre_tb_pkg.sv
+++ b/tb/mre_tb_pkg.sv
@@ -20,6 +20,13 @@
   localparam logic [15:0] REG_LOCAL_FPORT_HI  = 16'h0013;
   localparam logic [15:0] REG_ALIAS_BASE      = 16'h1000;
 
+  // Counter preset. Only the project's own builds bind the preset module that serves
+  // it, because it writes a register inside the design.
+  bit          preset_served = 1'b0;
+  bit          preset_go = 1'b0;
+  logic [15:0] preset_addr = '0;
+  logic [31:0] preset_value = '0;
+
   // Mix a 32-bit value (murmur finalizer)
   function automatic logic [31:0] mix32(input logic [31:0] value);
     logic [31:0] x;
diff -ruN a/tb/tb.f b/tb/tb.f
--- a/tb/tb.f
+++ b/tb/tb.f
@@ -6,3 +6,4 @@
 tb/mre_tb_pkg.sv
 tb/hoopoe_mre_tb.sv
 tb/mre_tb_desc_checks.sv
+tb/mre_tb_count_preset.sv

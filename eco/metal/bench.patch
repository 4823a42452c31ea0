--- a/tb/itc_tb.sv
+++ b/tb/itc_tb.sv
@@ -597,6 +597,7 @@
     longint waiting;
     longint axi_errors;
     longint resets;
+    longint next_edge;
   } tally_t;
 
   tally_t at_request;
@@ -612,6 +613,7 @@
     tally.waiting = pending.size();
     tally.axi_errors = mem.error_responses - axi_errors_at_reset + mem.last_low_responses - last_low_at_reset;
     tally.resets = core_resets;
+    tally.next_edge = cycle;
     return tally;
   endfunction
 
@@ -1092,13 +1094,17 @@
       "misses": bench::run_misses();
       "commands": bench::run_commands();
       "ecc": bench::run_ecc();
-      "faults": bench::run_faults();
+      "faults": begin
+        bench::run_faults();
+        bench::run_drop_record();
+      end
       "locks": bench::run_locks();
       "backpressure": bench::run_backpressure();
       "resets": bench::run_resets();
       "pipeline": bench::run_pipeline();
       "random": bench::run_random();
       "counters": bench::run_counters();
+      "drop_record": bench::run_drop_record();
       default: fail($sformatf("no run named %s", test_name));
     endcase
 
--- a/tb/itc_tests.svh
+++ b/tb/itc_tests.svh
@@ -589,11 +589,12 @@
       reg_expect(REG_DROP_CAUSE, 32'h0, "DROP_CAUSE");
     endtask
 
-    static task expect_drop_record(key_t key, int cause, string what);
+    static task expect_drop_record(key_t key, int cause, string what, bit overflow = 1'b0);
       bit [19:0] device;
       device = key_device(key);
       reg_expect(REG_DROP_KEY_LO, {device[15:0], key_event(key)}, {what, " DROP_KEY_LO"});
-      reg_expect(REG_DROP_CAUSE, 32'h8000_0000 | (32'(device[19:16]) << 8) | 32'(cause), {what, " DROP_CAUSE"});
+      reg_expect(REG_DROP_CAUSE, 32'h8000_0000 | (32'(overflow) << 30) | (32'(device[19:16]) << 8) | 32'(cause),
+                 {what, " DROP_CAUSE"});
     endtask
 
     static task clear_drop_record();
@@ -647,9 +648,9 @@
       expect_equal("reads for keys outside the table", mem.reads_accepted, reads);
       reg_delta(REG_DROPPED, dropped, 3, 3, "DROPPED");
       reg_delta(REG_FAULTS, faults, 3, 3, "FAULTS");
-      expect_drop_record(outside_device, 1, "cause 1");
+      expect_drop_record(outside_device, 1, "cause 1", 1'b1);
       reg_write(REG_DROP_CAUSE, 32'h7FFF_FFFF);
-      expect_drop_record(outside_device, 1, "cause 1 after a write of 0 to bit 31");
+      expect_drop_record(outside_device, 1, "cause 1 after a write of 0 to bit 31", 1'b1);
       clear_drop_record();
 
       note("drop cause 2: invalid table entry");
@@ -660,13 +661,13 @@
       reg_delta(REG_DROPPED, dropped, 3, 3, "DROPPED");
       reg_delta(REG_FAULTS, faults, 3, 3, "FAULTS");
       reg_delta(REG_MISSES, misses, 1, 1, "MISSES");
-      expect_drop_record(invalid, 2, "cause 2");
+      expect_drop_record(invalid, 2, "cause 2", 1'b1);
       prefill('{invalid}, "invalid entry again");
       expect_equal("reads of an invalid entry", mem.reads_accepted, reads + 2);
       reg_delta(REG_DROPPED, dropped, 1, 1, "DROPPED");
       reg_delta(REG_FAULTS, faults, 1, 1, "FAULTS");
       reg_delta(REG_MISSES, misses, 1, 1, "MISSES");
-      expect_drop_record(invalid, 2, "cause 2 keeps the first");
+      expect_drop_record(invalid, 2, "cause 2 keeps the first", 1'b1);
       clear_drop_record();
 
       note("drop cause 3: read errors");
@@ -677,7 +678,7 @@
       model.drop_allowed.delete(slverr);
       reg_delta(REG_DROPPED, dropped, 1, 1, "DROPPED");
       reg_delta(REG_AXI_ERRORS, axi_errors, 1, 1, "AXI_ERRORS after SLVERR");
-      reg_delta(REG_FAULTS, faults, 0, 0, "FAULTS");
+      reg_delta(REG_FAULTS, faults, 1, 1, "FAULTS");
       expect_drop_record(slverr, 3, "cause 3");
       prefill('{slverr}, "after SLVERR");
       reg_delta(REG_MISSES, misses, 2, 2, "MISSES");
@@ -690,7 +691,8 @@
       model.drop_allowed.delete(decerr);
       reg_delta(REG_DROPPED, dropped, 3, 3, "DROPPED");
       reg_delta(REG_AXI_ERRORS, axi_errors, 1, 1, "AXI_ERRORS after DECERR");
-      expect_drop_record(decerr, 3, "cause 3");
+      reg_delta(REG_FAULTS, faults, 3, 3, "FAULTS");
+      expect_drop_record(decerr, 3, "cause 3", 1'b1);
       clear_drop_record();
 
       last_low = new_key(0, 5);
@@ -701,6 +703,7 @@
       reg_delta(REG_DROPPED, dropped, 1, 1, "DROPPED");
       reg_delta(REG_AXI_ERRORS, axi_errors, 1, 1, "AXI_ERRORS after rlast low");
       reg_expect(REG_AXI_ERRORS, axi_errors_expected(), "AXI_ERRORS against the memory's count");
+      reg_delta(REG_FAULTS, faults, 1, 1, "FAULTS");
       expect_drop_record(last_low, 3, "cause 3 with rlast low");
       clear_drop_record();
       prefill('{slverr, decerr, last_low}, "after read errors");
@@ -729,7 +732,7 @@
 
       note("the drop record keeps the first drop");
       prefill('{outside_event, invalid, unmapped}, "three causes");
-      expect_drop_record(outside_event, 1, "first of three causes");
+      expect_drop_record(outside_event, 1, "first of three causes", 1'b1);
       clear_drop_record();
 
       note("STATUS");
@@ -1049,7 +1052,11 @@
           default: keys.push_back(pick(hit_keys));
         endcase
       case (index)
-        COUNTER_MISSES, COUNTER_AXI_ERRORS: counted[COUNTER_MISSES] += count;
+        COUNTER_MISSES: counted[COUNTER_MISSES] += count;
+        COUNTER_AXI_ERRORS: begin
+          counted[COUNTER_MISSES] += count;
+          counted[COUNTER_FAULTS] += count;
+        end
         COUNTER_CORRECTED, COUNTER_UNCORRECTABLE: begin
           counted[COUNTER_HITS] += count;
           counted[index] += count;
@@ -1090,6 +1097,7 @@
       drain("error pair");
       model.drop_allowed.delete(read_key);
       counted[COUNTER_MISSES]++;
+      counted[COUNTER_FAULTS]++;
     endtask
 
     // Fills go on after their deliveries, so wait until STATUS shows no miss outstanding
@@ -1436,6 +1444,310 @@
     endtask
 
     //--------------------------------------------------------------------------
+    // Drop record overflow, FAULTS causes and the revision in ID
+
+    localparam int WINDOW_SINGLE_ROUNDS = 64;
+    localparam int WINDOW_SINGLE_SPAN = 32;
+    localparam int WINDOW_TRIPLE_ROUNDS = 56;
+    localparam int WINDOW_LEAD = 60;
+    localparam int WINDOW_STEP = 3;
+
+    static task drop_record_expect(string what);
+      reg_expect_model(REG_DROP_CAUSE, $sformatf("DROP_CAUSE %s (%s)", what, drop_record_name(model.drop_record)));
+      reg_expect_model(REG_DROP_KEY_LO, $sformatf("DROP_KEY_LO %s (%s)", what, drop_record_name(model.drop_record)));
+    endtask
+
+    // Offer the same key count times and bound the drops by the first acceptance and the SYNC behind the last
+    static task drop_keys(key_t key, bit [2:0] cause, int count, output drop_t drop);
+      longint accepted;
+      accepted = accepted_total;
+      repeat (count)
+        offer(key);
+      while (accepted_total < accepted + 1)
+        @(posedge clk);
+      drop.key = key;
+      drop.cause = cause;
+      drop.first = last_accept_cycle + 1;
+      while (accepted_total < accepted + count)
+        @(posedge clk);
+      sync();
+      wait_commands("SYNC behind a drop");
+      drop.last = sync_done_cycle;
+    endtask
+
+    // Drops whose order the bench knows, told to the model
+    static task drop_known(key_t key, bit [2:0] cause, int count = 1);
+      drop_t drop;
+      drop_keys(key, cause, count, drop);
+      repeat (count)
+        model.take_drop(key, cause);
+    endtask
+
+    // Keys for each cause
+    static function key_t invalid_key();
+      key_t key;
+      key = key_at(random_range(0, 3), random_range(0, 255));
+      table_put(key, 1'b0, 6'd0, 16'h0);
+      return key;
+    endfunction
+
+    static function key_t failed_read_key(int kind);
+      key_t key;
+      key = new_key(random_range(0, 3), random_range(0, 255));
+      mem.error_next_read(model.address(key), kind);
+      model.drop_allowed[key] = 1'b1;
+      return key;
+    endfunction
+
+    static function key_t unmapped_key();
+      key_t key;
+      key = key_at(random_range(0, 3), random_range(0, 255));
+      table_put(key, 1'b1, 6'(random_range(mapped_collections, 63)), next_lpi);
+      next_lpi++;
+      return key;
+    endfunction
+
+    static task drop_record_faults();
+      bit [31:0] faults;
+      bit [31:0] dropped;
+      bit [31:0] axi_errors;
+      key_t key;
+
+      note("FAULTS counts drops of causes 1, 2 and 3");
+      clear_drop_record();
+      reg_read(REG_FAULTS, faults);
+      reg_read(REG_DROPPED, dropped);
+      reg_read(REG_AXI_ERRORS, axi_errors);
+
+      drop_known(outside_key(), 3'd1, 2);
+      reg_delta(REG_FAULTS, faults, 2, 2, "FAULTS after cause 1");
+      reg_delta(REG_DROPPED, dropped, 2, 2, "DROPPED after cause 1");
+
+      drop_known(invalid_key(), 3'd2);
+      reg_delta(REG_FAULTS, faults, 1, 1, "FAULTS after cause 2");
+
+      drop_known(failed_read_key(mem.ERROR_SLVERR), 3'd3);
+      reg_delta(REG_FAULTS, faults, 1, 1, "FAULTS after cause 3 by SLVERR");
+      reg_delta(REG_DROPPED, dropped, 2, 2, "DROPPED after causes 2 and 3");
+      reg_delta(REG_AXI_ERRORS, axi_errors, 1, 1, "AXI_ERRORS after SLVERR");
+
+      // Every interrupt waiting for the failed read counts
+      drop_known(failed_read_key(mem.ERROR_DECERR), 3'd3, 3);
+      reg_delta(REG_FAULTS, faults, 3, 3, "FAULTS after three drops by one DECERR");
+      reg_delta(REG_AXI_ERRORS, axi_errors, 1, 1, "AXI_ERRORS after DECERR");
+
+      drop_known(failed_read_key(mem.ERROR_LAST), 3'd3);
+      reg_delta(REG_FAULTS, faults, 1, 1, "FAULTS after cause 3 by rlast low");
+      reg_delta(REG_AXI_ERRORS, axi_errors, 1, 1, "AXI_ERRORS after rlast low");
+
+      drop_known(unmapped_key(), 3'd4, 2);
+      reg_delta(REG_FAULTS, faults, 0, 0, "FAULTS after cause 4");
+      reg_delta(REG_DROPPED, dropped, 6, 6, "DROPPED after causes 3 and 4");
+
+      note("error responses to commands drop nothing and leave FAULTS");
+      key = new_key(1, 200);
+      mem.error_next_read(model.address(key), mem.ERROR_SLVERR);
+      movi(key, 6'(random_collection()), 1);
+      key = new_key(2, 200);
+      mem.error_next_write(model.address(key), mem.ERROR_SLVERR);
+      mapti(key, 6'(random_collection()), next_lpi, 1);
+      next_lpi++;
+      wait_commands("commands with error responses");
+      reg_delta(REG_AXI_ERRORS, axi_errors, 2, 2, "AXI_ERRORS after the command errors");
+      reg_delta(REG_FAULTS, faults, 0, 0, "FAULTS after the command errors");
+      reg_delta(REG_DROPPED, dropped, 0, 0, "DROPPED after the command errors");
+      drop_record_expect("after drops of every cause");
+    endtask
+
+    static task drop_record_overflow();
+      note("overflow: clear after a first drop, set by a second, kept by later drops");
+      clear_drop_record();
+      drop_record_expect("after a clear");
+      drop_known(invalid_key(), 3'd2);
+      drop_record_expect("after a first drop");
+      drop_known(unmapped_key(), 3'd4);
+      drop_record_expect("after a second drop");
+      drop_known(outside_key(), 3'd1);
+      drop_known(failed_read_key(mem.ERROR_SLVERR), 3'd3);
+      drop_record_expect("after four drops");
+
+      note("overflow: writes of 0 to bit 31 keep it, a write of 1 clears it with the record");
+      reg_write(REG_DROP_CAUSE, 32'h7FFF_FFFF);
+      drop_record_expect("after a write of 0x7FFFFFFF");
+      reg_write(REG_DROP_CAUSE, 32'h4000_0000);
+      drop_record_expect("after a write of 0x40000000");
+      reg_write(REG_DROP_CAUSE, 32'h8000_0000);
+      drop_record_expect("after a write of 0x80000000");
+      drop_known(failed_read_key(mem.ERROR_LAST), 3'd3);
+      drop_record_expect("after a first drop since the clear");
+      drop_known(outside_key(), 3'd1);
+      drop_record_expect("after a second drop since the clear");
+    endtask
+
+    // Bring the record to valid with its overflow bit set
+    static task fill_drop_record();
+      key_t key;
+      key = outside_key();
+      while (!model.drop_record.overflow)
+        drop_known(key, 3'd1);
+    endtask
+
+    // Read the record after a clearing write that met the drops, and judge it by every edge the write can have
+    // taken effect on. Returns how many of the drops the write cleared.
+    static task window_judge(drop_t drops[$], tally_t request, tally_t acknowledge, string what,
+                             output int cleared);
+      drop_record_t outcomes[$];
+      bit [31:0] cause_word;
+      bit [31:0] key_word;
+      string allowed;
+      int found;
+
+      model.drop_window(drops, request.next_edge, acknowledge.next_edge - 1, outcomes);
+      reg_read(REG_DROP_CAUSE, cause_word);
+      reg_read(REG_DROP_KEY_LO, key_word);
+      found = -1;
+      allowed = "";
+      foreach (outcomes[i]) begin
+        if (cause_word === drop_cause_word(outcomes[i]) && key_word === drop_key_word(outcomes[i]))
+          found = i;
+        if (i > 0)
+          allowed = {allowed, ", "};
+        allowed = {allowed, drop_record_name(outcomes[i])};
+      end
+      if (found < 0) begin
+        fail({$sformatf("%s: DROP_CAUSE 0x%08h and DROP_KEY_LO 0x%08h after a clear between edges %0d and %0d", what,
+                        cause_word, key_word, request.next_edge, acknowledge.next_edge - 1), ", allowed ", allowed});
+        model.drop_record = '{default: 0};
+        cleared = -1;
+        return;
+      end
+      model.drop_record = outcomes[found];
+      cleared = drops.size();
+      foreach (drops[i])
+        if (outcomes[found].valid && drops[i].key == outcomes[found].key)
+          cleared = i;
+    endtask
+
+    // One drop offered a given number of cycles after mgmt_req of the clearing write rises, so that in each pass
+    // over the span it reaches the record on every edge from before the write's edge to after it. The passes meet
+    // the synchronizer in other phases.
+    static task window_single();
+      int seen[2];
+      int cleared;
+      drop_t drop;
+      drop_t drops[$];
+      tally_t request;
+      tally_t acknowledge;
+
+      note($sformatf("a drop meeting the clearing write, %0d rounds", WINDOW_SINGLE_ROUNDS));
+      seen = '{0, 0};
+      for (int round = 0; round < WINDOW_SINGLE_ROUNDS; round++) begin
+        fill_drop_record();
+        fork
+          begin
+            reg_write(REG_DROP_CAUSE, 32'h8000_0000);
+            request = at_request;
+            acknowledge = at_acknowledge;
+          end
+          begin
+            @(posedge mgmt_req);
+            wait_cycles(round % WINDOW_SINGLE_SPAN);
+            drop_keys(outside_key(), 3'd1, 1, drop);
+          end
+        join
+        drops.delete();
+        drops.push_back(drop);
+        window_judge(drops, request, acknowledge, $sformatf("single drop, round %0d", round), cleared);
+        if (cleared >= 0)
+          seen[cleared]++;
+      end
+      note($sformatf("a drop meeting the clearing write: recorded in %0d rounds, cleared in %0d", seen[0], seen[1]));
+      if (seen[0] == 0 || seen[1] == 0)
+        fail("the single drops did not fall on both sides of the clearing write");
+    endtask
+
+    // Three drops of different causes, each bounded by a SYNC, while the clearing write starts later in each round
+    static task window_triple();
+      int seen[4];
+      int cleared;
+      drop_t drop;
+      drop_t drops[$];
+      tally_t request;
+      tally_t acknowledge;
+
+      note($sformatf("three drops meeting the clearing write, %0d rounds", WINDOW_TRIPLE_ROUNDS));
+      seen = '{0, 0, 0, 0};
+      for (int round = 0; round < WINDOW_TRIPLE_ROUNDS; round++) begin
+        fill_drop_record();
+        drops.delete();
+        fork
+          begin
+            wait_cycles(round * WINDOW_STEP);
+            reg_write(REG_DROP_CAUSE, 32'h8000_0000);
+            request = at_request;
+            acknowledge = at_acknowledge;
+          end
+          begin
+            wait_cycles(WINDOW_LEAD);
+            drop_keys(outside_key(), 3'd1, 1, drop);
+            drops.push_back(drop);
+            drop_keys(invalid_key(), 3'd2, 1, drop);
+            drops.push_back(drop);
+            drop_keys(unmapped_key(), 3'd4, 1, drop);
+            drops.push_back(drop);
+          end
+        join
+        window_judge(drops, request, acknowledge, $sformatf("three drops, round %0d", round), cleared);
+        if (cleared >= 0)
+          seen[cleared]++;
+      end
+      note($sformatf("three drops meeting the clearing write: %0d, %0d, %0d and %0d rounds cleared 0 to 3 of them",
+                     seen[0], seen[1], seen[2], seen[3]));
+      foreach (seen[i])
+        if (seen[i] == 0)
+          fail($sformatf("no round cleared exactly %0d of the three drops", i));
+    endtask
+
+    static task drop_record_resets();
+      note("rst_mgmt_n keeps the drop record");
+      fill_drop_record();
+      drop_record_expect("before rst_mgmt_n");
+      rst_mgmt_n = 1'b0;
+      repeat (4) @(posedge clk_mgmt);
+      #1.0;
+      rst_mgmt_n = 1'b1;
+      drop_record_expect("after rst_mgmt_n");
+
+      note("rst_n clears the drop record with its overflow bit");
+      drain("drops before rst_n");
+      core_reset(20);
+      wait_ready("drop record reset");
+      drop_record_expect("after rst_n");
+      setup(TABLE_BASE, 32'h0000_0C10);
+      drop_known(outside_key(), 3'd1);
+      drop_record_expect("after a first drop since rst_n");
+      drop_known(invalid_key(), 3'd2);
+      drop_record_expect("after a second drop since rst_n");
+    endtask
+
+    static task run_drop_record();
+      setup(TABLE_BASE, 32'h0000_0C10);
+      mem.set_latency(10, 30, 10, 30);
+
+      note("ID carries revision 0x12");
+      reg_expect(REG_ID, 32'h4954_4312, "ID");
+      reg_write(REG_ID, 32'hFFFF_FF01);
+      reg_expect(REG_ID, 32'h4954_4312, "ID after a write");
+
+      drop_record_faults();
+      drop_record_overflow();
+      window_single();
+      window_triple();
+      drop_record_resets();
+      flush_and_check("drop_record");
+    endtask
+
+    //--------------------------------------------------------------------------
     // Exact accesses: hits, misses, victims and writebacks that the specification fixes
 
     static int reads_expected[bit [47:0]];

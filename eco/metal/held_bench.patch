Bench case of release 1.2: hits beside lookups that a locked set holds, at the end of the locks run

Apply with patch -p1 after eco/metal/bench.patch. The case runs after the rest of the locks run and caches 40 keys
in sets 8 to 47, half of them in bank 2 with the key K. In each of eight cases a MAPTI of K is taken at cycle 0
while the memory model holds its write response, 0 to 3 lookups of K follow from cycle 40, and lookups of other
cached keys, all in bank 2 or all in the other banks, are offered in every cycle from 60 to 459. It prints the
transfers of that stream as FIGURE held_same_bank_N and held_other_banks_N, and fails below 396 in bank 2 (400 less
the two bank operations of MAPTI and two cycles) or 398 in the other banks. After the window the response is
released, and every interrupt must leave exactly once, K with the mapping of the MAPTI after a SYNC, with no table
read.

--- a/tb/itc_tb.sv
+++ b/tb/itc_tb.sv
@@ -1098,7 +1098,10 @@
         bench::run_faults();
         bench::run_drop_record();
       end
-      "locks": bench::run_locks();
+      "locks": begin
+        bench::run_locks();
+        bench::run_held();
+      end
       "backpressure": bench::run_backpressure();
       "resets": bench::run_resets();
       "pipeline": bench::run_pipeline();
--- a/tb/itc_tests.svh
+++ b/tb/itc_tests.svh
@@ -940,6 +940,158 @@
     endtask
 
     //--------------------------------------------------------------------------
+    // Hits beside lookups held by a locked set
+
+    localparam int HELD_BANK = 2;
+    localparam int HELD_KEYS = 40;
+    localparam int HELD_FIRST_SET = 8;
+    localparam int HELD_LOOKUP_CYCLE = 40;
+    localparam int HELD_WINDOW_CYCLE = 60;
+    localparam int HELD_WINDOW = 400;
+
+    // Hits go on at one a cycle except in the cycles that a fill or a command takes in the bank of the lookup. No
+    // fill runs here, and MAPTI takes two bank operations in the bank of its key, one to read the set and one to
+    // change it, and none for its write to memory. The bar of the same bank allows both even though they should
+    // come before the window. The held lookups resume only after the write response, which is after the window.
+    // Two cycles are allowed for the start of the stream.
+    localparam int HELD_COMMAND_OPERATIONS = 2;
+    localparam int HELD_MARGIN = 2;
+
+    // Offer keys so that the first transfer can be on the next edge but one
+    static task offer_after_edge(key_t keys[$]);
+      #(period_ns / 4.0);
+      foreach (keys[i])
+        offer(keys[i]);
+    endtask
+
+    static function string held_name(int held, bit same_bank);
+      if (same_bank)
+        return $sformatf("held_same_bank_%0d", held);
+      return $sformatf("held_other_banks_%0d", held);
+    endfunction
+
+    // A MAPTI whose write response is held keeps the set of key locked while lookups of key wait and a stream of
+    // hits to other sets runs. Returns the stream's transfers in the window.
+    static task held_case(key_t key, key_t others[$], int held, bit same_bank, output int count);
+      string name;
+      key_t lookups[$];
+      key_t stream[$];
+      longint accepted;
+      longint outputs;
+      longint drops;
+      longint reads;
+      longint writes;
+      longint done;
+      int low;
+
+      name = held_name(held, same_bank);
+      note($sformatf("%s: MAPTI with its write response held, %0d lookups of its key", name, held));
+      accepted = accepted_total;
+      outputs = outputs_total;
+      drops = drops_since_reset;
+      reads = mem.reads_accepted;
+      writes = mem.writes_accepted;
+      done = commands_done_total;
+      repeat (held)
+        lookups.push_back(key);
+      for (int i = 0; i < HELD_WINDOW; i++)
+        stream.push_back(others[i % others.size()]);
+
+      // Hold every response, so that the write of MAPTI keeps its set locked. Nothing else reads or writes.
+      mem.hold_responses = 1'b1;
+      mapti(key, 6'(random_collection()), next_lpi);
+      next_lpi++;
+
+      // Cycle 0 is the command transfer
+      do
+        @(posedge clk);
+      while (!(cmd_valid && cmd_ready === 1'b1));
+
+      // Lookups of the locked key from cycle 40
+      repeat (HELD_LOOKUP_CYCLE - 2)
+        @(posedge clk);
+      offer_after_edge(lookups);
+
+      // Stream from cycle 60, and count its transfers up to cycle 459
+      repeat (HELD_WINDOW_CYCLE - HELD_LOOKUP_CYCLE)
+        @(posedge clk);
+      offer_after_edge(stream);
+      @(posedge clk);
+      count = 0;
+      low = 0;
+      repeat (HELD_WINDOW) begin
+        @(posedge clk);
+        if (!in_valid)
+          low++;
+        else if (in_ready === 1'b1 && make_key(in_device_id, in_event_id) != key)
+          count++;
+      end
+      $display("FIGURE %s %0d", name, count);
+      expect_equal({name, ": cycles of the window without in_valid"}, low, 0);
+      expect_equal({name, ": writes taken while the response is held"}, mem.writes_accepted - writes, 1);
+      expect_equal({name, ": commands completed before the write response"}, commands_done_total - done, 0);
+
+      // Release the response, and let everything leave
+      mem.hold_responses = 1'b0;
+      wait_commands({name, " MAPTI"}, 2000);
+      sync();
+      wait_commands({name, " SYNC"}, 2000);
+      drain(name, 4000);
+
+      // Since the SYNC the key must translate with the mapping of the MAPTI
+      offer(key);
+      drain({name, " lookup after the SYNC"}, 200);
+      expect_equal({name, ": interrupts left"}, outputs_total - outputs, accepted_total - accepted);
+      expect_equal({name, ": interrupts accepted"}, accepted_total - accepted, held + HELD_WINDOW + 1);
+      expect_equal({name, ": drops"}, drops_since_reset - drops, 0);
+      expect_equal({name, ": table reads"}, mem.reads_accepted - reads, 0);
+    endtask
+
+    static task run_held();
+      key_t keys[$];
+      key_t key;
+      key_t same[$];
+      key_t other[$];
+      int count;
+      int bar;
+      string below;
+
+      setup(TABLE_BASE, TABLE_SIZE_RESET);
+      mem.set_latency(4, 8, 4, 8);
+
+      // Cache 40 keys in sets 8 to 47, every other one in the bank of the locked key
+      note($sformatf("held: %0d keys in %0d sets, the locked key in bank %0d", HELD_KEYS, HELD_KEYS, HELD_BANK));
+      for (int i = 0; i < HELD_KEYS; i++)
+        keys.push_back(new_key((i % 2 == 0) ? HELD_BANK : (HELD_BANK + 1 + (i / 2) % 3) % 4, HELD_FIRST_SET + i));
+      foreach (keys[i])
+        for (int j = 0; j < i; j++)
+          if (key_set(keys[i]) == key_set(keys[j]))
+            fail($sformatf("held setup: keys %0d and %0d share set %0d", j, i, key_set(keys[i])));
+      prefill(keys, "held setup");
+      wait_status_idle("held setup");
+      key = keys[0];
+      for (int i = 1; i < HELD_KEYS; i++)
+        if (key_bank(keys[i]) == HELD_BANK)
+          same.push_back(keys[i]);
+        else
+          other.push_back(keys[i]);
+
+      // Judge the windows after all of them ran, so that every count is printed
+      below = "";
+      for (int held = 0; held <= 3; held++)
+        for (int same_bank = 1; same_bank >= 0; same_bank--) begin
+          held_case(key, same_bank ? same : other, held, same_bank[0], count);
+          bar = HELD_WINDOW - HELD_MARGIN - (same_bank ? HELD_COMMAND_OPERATIONS : 0);
+          if (count < bar)
+            below = {below, $sformatf(" %s %0d of %0d,", held_name(held, same_bank[0]), count, bar)};
+        end
+      flush_and_check("held");
+      if (below != "")
+        fail({"hits in a window of 400 cycles beside held lookups, below their bars:",
+              below.substr(0, below.len() - 2)});
+    endtask
+
+    //--------------------------------------------------------------------------
     // Random mix
 
     static task run_random();

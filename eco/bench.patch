--- a/tb/itc_axi_mem.sv
+++ b/tb/itc_axi_mem.sv
@@ -88,6 +88,9 @@
   int write_error[bit [43:0]];
   int write_delay[bit [43:0]];
 
+  // Keep every response back while set, so that the ones due leave together once it clears
+  bit hold_responses;
+
   // Statistics
   int reads_accepted;
   int writes_accepted;
@@ -308,7 +311,7 @@
     int best;
     best = -1;
     foreach (reads[i])
-      if (reads[i].due <= cycle + 1)
+      if (reads[i].due <= cycle + 1 && !hold_responses)
         if (best < 0 || reads[i].due < reads[best].due || (reads[i].due == reads[best].due && coin()))
           best = i;
     return best;
@@ -318,7 +321,7 @@
     int best;
     best = -1;
     foreach (writes[i])
-      if (writes[i].due <= cycle + 1)
+      if (writes[i].due <= cycle + 1 && !hold_responses)
         if (best < 0 || writes[i].due < writes[best].due || (writes[i].due == writes[best].due && coin()))
           best = i;
     return best;
--- a/tb/itc_tb.sv
+++ b/tb/itc_tb.sv
@@ -235,6 +235,7 @@
     key_t     key;
     bit       check_memory;
     mapping_t mapping;
+    longint   accepted_before;
   } command_record_t;
 
   pending_t pending[$];
@@ -248,6 +249,8 @@
   longint previous_sync_seq;
   longint outputs_total;
   longint accepted_total;
+  longint resolved_total;
+  longint last_accept_cycle = -1;
   longint commands_queued_total;
   longint commands_done_total;
   longint command_seq;
@@ -268,6 +271,7 @@
     model.reset_core(cycle);
     accepted_since_reset = 0;
     drops_since_reset = 0;
+    resolved_total = accepted_total;
     axi_errors_at_reset = mem.error_responses;
     last_low_at_reset = mem.last_low_responses;
     previous_sync_seq = 0;
@@ -405,6 +409,7 @@
       first_in_accept = cycle;
     accepted_since_reset++;
     accepted_total++;
+    last_accept_cycle = cycle;
   endfunction
 
   always @(posedge clk) begin
@@ -512,6 +517,9 @@
     record.expected_error = model.accept_command(request.data, command_seq, cycle, request.forced_error);
     record.mapping = model.current(record.key);
     record.check_memory = 1'b0;
+
+    // Interrupts accepted on the same edge may or may not precede the command
+    record.accepted_before = accepted_total - ((last_accept_cycle == cycle) ? 1 : 0);
     if (record.expected_error == 0 && !command.reserved_set)
       case (command.opcode)
         OP_MAPTI, OP_DISCARD: record.check_memory = 1'b1;
@@ -537,6 +545,8 @@
     if (record.opcode == OP_SYNC) begin
       previous_sync_seq = model.sync_seq;
       sync_done_cycle = cycle;
+      if (record.expected_error == 0 && record.accepted_before > resolved_total)
+        resolved_total = record.accepted_before;
     end
     model.complete_command(record.opcode, record.seq, cycle);
     if (record.check_memory) begin
@@ -577,6 +587,40 @@
   always @(posedge mgmt_ack)
     ack_rise_ns = $realtime;
 
+  // Count the events seen when mgmt_req and mgmt_ack rise, which bound the clk edge of a counter access
+  typedef struct {
+    longint accepted;
+    longint outputs;
+    longint resolved;
+    longint lookups;
+    longint drops;
+    longint waiting;
+    longint axi_errors;
+    longint resets;
+  } tally_t;
+
+  tally_t at_request;
+  tally_t at_acknowledge;
+
+  function automatic tally_t tally_now();
+    tally_t tally;
+    tally.accepted = accepted_total;
+    tally.outputs = outputs_total;
+    tally.resolved = resolved_total;
+    tally.lookups = accepted_since_reset;
+    tally.drops = drops_since_reset;
+    tally.waiting = pending.size();
+    tally.axi_errors = mem.error_responses - axi_errors_at_reset + mem.last_low_responses - last_low_at_reset;
+    tally.resets = core_resets;
+    return tally;
+  endfunction
+
+  always @(posedge mgmt_req)
+    at_request = tally_now();
+
+  always @(posedge mgmt_ack)
+    at_acknowledge = tally_now();
+
   task automatic register_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                  output bit [31:0] rdata, output bit done);
     int waited;
@@ -745,12 +789,37 @@
       bit [31:0] unused;
       bit done;
       host_access(1'b1, addr, data, unused, done);
-      if (done)
+      if (done) begin
         model.write_register(addr, data);
-      else
+        place_counter_write(counter_index(addr));
+      end else begin
         mgmt_abandoned = 1'b1;
+      end
     endtask
 
+    // Bound the edge of a counter write by the events that the bench counts itself. Other counters are placed
+    // by the test that writes them.
+    static function void place_counter_write(int index);
+      tally_t now;
+      tally_t first;
+      tally_t last;
+      now = tally_now();
+      first = at_request;
+      last = at_acknowledge;
+
+      // A write held over rst_n is performed after the walk, on the cleared counter
+      if (first.resets != now.resets) begin
+        first = '{default: 0};
+        last = now;
+      end
+      case (index)
+        COUNTER_LOOKUPS: model.counter_place(index, first.lookups, last.lookups);
+        COUNTER_DROPPED: model.counter_place(index, first.drops, last.drops + last.waiting);
+        COUNTER_AXI_ERRORS: model.counter_place(index, first.axi_errors, last.axi_errors);
+        default: ;
+      endcase
+    endfunction
+
     static task reg_read(bit [11:0] addr, output bit [31:0] data);
       bit done;
       host_access(1'b0, addr, '0, data, done);
@@ -769,6 +838,21 @@
       reg_expect(addr, model.register_value(addr), what);
     endtask
 
+    // Read a counter and judge it by the range of the model, given the bench's count of its events
+    static task counter_expect(bit [11:0] addr, longint events, string what);
+      bit [31:0] data;
+      bit [31:0] low;
+      bit [31:0] high;
+      low = model.counter_low(counter_index(addr), events);
+      high = model.counter_high(counter_index(addr), events);
+      reg_read(addr, data);
+      if (low == high && data !== low)
+        fail($sformatf("register %s (0x%03h) reads 0x%08h, expected 0x%08h", what, addr, data, low));
+      else if (data < low || data > high)
+        fail($sformatf("register %s (0x%03h) reads 0x%08h, expected 0x%08h to 0x%08h", what, addr, data, low,
+                       high));
+    endtask
+
     static task reg_delta(bit [11:0] addr, inout bit [31:0] last, input longint low, input longint high,
                              input string what);
       bit [31:0] data;
@@ -903,9 +987,9 @@
 
     static task check_counters(string what);
       note($sformatf("%s: counters", what));
-      reg_expect(REG_LOOKUPS, 32'(accepted_since_reset), "LOOKUPS");
-      reg_expect(REG_DROPPED, 32'(drops_since_reset), "DROPPED");
-      reg_expect(REG_AXI_ERRORS, axi_errors_expected(), "AXI_ERRORS");
+      counter_expect(REG_LOOKUPS, accepted_since_reset, "LOOKUPS");
+      counter_expect(REG_DROPPED, drops_since_reset, "DROPPED");
+      counter_expect(REG_AXI_ERRORS, axi_errors_expected(), "AXI_ERRORS");
     endtask
 
     // Compare the table in memory with the model, after every dirty entry has been written back
@@ -1014,6 +1098,7 @@
       "resets": bench::run_resets();
       "pipeline": bench::run_pipeline();
       "random": bench::run_random();
+      "counters": bench::run_counters();
       default: fail($sformatf("no run named %s", test_name));
     endcase
 
--- a/tb/itc_tests.svh
+++ b/tb/itc_tests.svh
@@ -564,7 +564,7 @@
       reg_write(REG_ID, 32'h0);
       reg_expect(REG_ID, ID_VALUE, "ID after a write");
       reg_write(REG_LOOKUPS, 32'h55);
-      reg_expect(REG_LOOKUPS, 32'h0, "LOOKUPS after a write");
+      counter_expect(REG_LOOKUPS, accepted_since_reset, "LOOKUPS after a write");
       reg_write(REG_STATUS, 32'hFFFF_FFFF);
       reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
       reg_write(REG_TABLE_BASE_LO, 32'hFFFF_FFFF);
@@ -979,6 +979,463 @@
     endtask
 
     //--------------------------------------------------------------------------
+    // Counters: saturation, loads, and loads under traffic
+
+    localparam int STREAM_POINT = 0;
+    localparam int STREAM_OUTPUT = 1;
+    localparam int STREAM_SYNC = 2;
+    localparam int STREAM_RESPONSE = 3;
+    localparam int STREAM_LENGTH = 300;
+    localparam int ECC_MIX = 70;
+
+    // Events that this run made, for the counters that the bench does not follow in every run
+    static longint counted[COUNTERS];
+    static key_t hit_keys[$];
+    static key_t corrected_keys[$];
+    static key_t corrected_command_keys[$];
+    static key_t uncorrectable_keys[$];
+    static key_t uncorrectable_command_keys[$];
+    static int miss_serial;
+
+    static function longint counter_tally(int index);
+      case (index)
+        COUNTER_LOOKUPS: return accepted_since_reset;
+        COUNTER_DROPPED: return drops_since_reset;
+        COUNTER_AXI_ERRORS: return axi_errors_expected();
+        default: return counted[index];
+      endcase
+    endfunction
+
+    // Load a counter with no event near the write, and read it back at once
+    static task counter_load(int index, bit [31:0] value);
+      reg_write(counter_address(index), value);
+      model.counter_place(index, counter_tally(index), counter_tally(index));
+      counter_check(index, $sformatf("right after a load of 0x%08h", value));
+    endtask
+
+    static task counter_check(int index, string what);
+      counter_expect(counter_address(index), counter_tally(index), {counter_name(index), " ", what});
+    endtask
+
+    // Keys for each kind of event
+    static function key_t miss_key();
+      key_t key;
+      key = new_key(miss_serial % 4, 100 + (miss_serial / 4) % 120);
+      miss_serial++;
+      return key;
+    endfunction
+
+    static function key_t outside_key();
+      return make_key(20'h1_0000 | 20'(random_word()), 16'(random_word()));
+    endfunction
+
+    static function key_t error_key();
+      key_t key;
+      key = miss_key();
+      mem.error_next_read(model.address(key), mem.ERROR_SLVERR);
+      model.drop_allowed[key] = 1'b1;
+      return key;
+    endfunction
+
+    // Keys whose lookups each make exactly one event of the counter, and count them
+    static function void event_keys(int index, int count, ref key_t keys[$]);
+      for (int i = 0; i < count; i++)
+        case (index)
+          COUNTER_MISSES: keys.push_back(miss_key());
+          COUNTER_CORRECTED: keys.push_back(pick(corrected_keys));
+          COUNTER_UNCORRECTABLE: keys.push_back(pick(uncorrectable_keys));
+          COUNTER_DROPPED, COUNTER_FAULTS: keys.push_back(outside_key());
+          COUNTER_AXI_ERRORS: keys.push_back(error_key());
+          default: keys.push_back(pick(hit_keys));
+        endcase
+      case (index)
+        COUNTER_MISSES, COUNTER_AXI_ERRORS: counted[COUNTER_MISSES] += count;
+        COUNTER_CORRECTED, COUNTER_UNCORRECTABLE: begin
+          counted[COUNTER_HITS] += count;
+          counted[index] += count;
+        end
+        COUNTER_DROPPED, COUNTER_FAULTS: counted[COUNTER_FAULTS] += count;
+        default: counted[COUNTER_HITS] += count;
+      endcase
+    endfunction
+
+    // One read and one write error response on the same edge
+    static task axi_error_pair();
+      key_t read_key;
+      key_t write_key;
+      longint reads;
+      longint writes;
+      int waited;
+
+      read_key = error_key();
+      write_key = new_key((key_bank(read_key) + 1) % 4, 8);
+      mem.error_next_write(model.address(write_key), mem.ERROR_SLVERR);
+      mem.hold_responses = 1'b1;
+      reads = mem.reads_accepted;
+      writes = mem.writes_accepted;
+      offer(read_key);
+      mapti(write_key, 6'(random_collection()), next_lpi, 1);
+      next_lpi++;
+
+      // Release both once they are due
+      waited = 0;
+      while ((mem.reads_accepted == reads || mem.writes_accepted == writes) && waited < 400) begin
+        @(posedge clk);
+        waited++;
+      end
+      wait_cycles(20);
+      expect_equal("requests held for an error pair", (mem.reads_accepted - reads) + (mem.writes_accepted - writes), 2);
+      mem.hold_responses = 1'b0;
+      wait_commands("error pair");
+      drain("error pair");
+      model.drop_allowed.delete(read_key);
+      counted[COUNTER_MISSES]++;
+    endtask
+
+    // Fills go on after their deliveries, so wait until STATUS shows no miss outstanding
+    static task wait_status_idle(string what);
+      bit [31:0] status;
+      for (int i = 0; i < 20; i++) begin
+        reg_read(REG_STATUS, status);
+        if (status == 32'h0)
+          return;
+      end
+      fail($sformatf("%s: STATUS still reads 0x%08h", what, status));
+    endtask
+
+    // Make exactly count events of one counter, as close together as the block takes them, and let them settle
+    static task counter_events(int index, int count);
+      key_t keys[$];
+      if (index == COUNTER_AXI_ERRORS) begin
+        repeat (count / 2)
+          axi_error_pair();
+        count = count % 2;
+      end
+      event_keys(index, count, keys);
+      prefill(keys, $sformatf("%0d events of %s", count, counter_name(index)));
+      foreach (keys[i])
+        model.drop_allowed.delete(keys[i]);
+    endtask
+
+    // Count up to the top from below it, and stay there
+    static task counter_saturation(int index);
+      note($sformatf("%s: loads near the top and saturation", counter_name(index)));
+      counter_load(index, 32'hFFFF_FFFC);
+      counter_events(index, 2);
+      counter_check(index, "two events after 0xFFFFFFFC");
+      counter_events(index, 4);
+      counter_check(index, "four more events");
+      counter_load(index, 32'hFFFF_FFFD);
+      counter_events(index, 3);
+      counter_check(index, "three events after 0xFFFFFFFD");
+      counter_load(index, 32'hFFFF_FFFE);
+      counter_events(index, (counter_most(index) > 1) ? 2 : 1);
+      counter_check(index, "saturated from 0xFFFFFFFE");
+      counter_events(index, 1);
+      counter_check(index, "one event at the top");
+
+      // Clear with no event on the edge of the write
+      counter_load(index, 32'h0);
+      counter_events(index, 1);
+      counter_check(index, "one event after a clear");
+
+      // Carry into the upper bits
+      counter_load(index, 32'h7FFF_FFFB);
+      counter_events(index, 6);
+      counter_check(index, "six events after 0x7FFFFFFB");
+      counter_load(index, 32'hFFFF_FFF5);
+      counter_events(index, 4);
+      counter_check(index, "four events after 0xFFFFFFF5");
+    endtask
+
+    // Put an entry with flipped bits in way 0 of a set, and three clean keys beside it
+    static task flipped_set(int bank, int set, bit second, ref key_t keys[$]);
+      reg_write(REG_WAY_LOCK, 32'hE);
+      reg_write(REG_ECC_INJECT, ecc_inject_word(bank, 9, 41, 1'b1, second));
+      prefill('{new_key(bank, set)}, "flipped entry");
+      reg_expect(REG_ECC_INJECT, ecc_inject_word(bank, 9, 41, 1'b1, second) & 32'h7FFF_FFFF,
+                 "ECC_INJECT after the flipped fill");
+      reg_write(REG_WAY_LOCK, 32'h1);
+      for (int i = 0; i < 3; i++)
+        keys.push_back(new_key(bank, set));
+      prefill(keys, "keys beside the flipped entry");
+    endtask
+
+    // Lookups in bank 0, fills in bank 1 and commands in bank 2, each reading a set with a flipped way, so that
+    // the counter takes up to three events in one cycle
+    static task ecc_mix(int index, int count, int set, output longint least);
+      key_t keys[$];
+      key_t lookups[$];
+      key_t commands[$];
+      int hits;
+      int misses;
+      int moves;
+
+      lookups = (index == COUNTER_CORRECTED) ? corrected_keys : uncorrectable_keys;
+      commands = (index == COUNTER_CORRECTED) ? corrected_command_keys : uncorrectable_command_keys;
+      hits = (count + 1) / 2;
+      misses = count / 2;
+      moves = count / 12 + 1;
+      for (int i = 0; i < moves; i++)
+        movi(commands[i % 3], 6'(random_collection()));
+      for (int i = 0; i < count; i++)
+        keys.push_back((i % 2 == 0) ? lookups[i % 3] : new_key(1, set));
+      mem.set_latency(2, 2, 2, 2);
+      foreach (keys[i])
+        offer(keys[i]);
+      wait_commands("ECC mix");
+      drain("ECC mix");
+      wait_status_idle("ECC mix");
+      mem.set_latency(2, 6, 2, 6);
+
+      // Every lookup reads its set once, a miss adds its fill read, and a MOVI reads its set once
+      least = hits + 2 * misses + moves;
+      counted[COUNTER_HITS] += hits;
+      counted[COUNTER_MISSES] += misses;
+      counted[index] += least;
+    endtask
+
+    static task ecc_mix_saturation(int index, int set);
+      longint least;
+      note($sformatf("%s: lookups, fills and commands together across the top", counter_name(index)));
+      for (int round = 0; round < 3; round++) begin
+        counter_load(index, 32'hFFFF_FFFC + 32'(round));
+        ecc_mix(index, 4, set, least);
+        counter_check(index, "after a short mix");
+      end
+
+      // Count a whole mix exactly from below the top
+      counter_load(index, COUNTER_TOP - 32'(5 * ECC_MIX / 3));
+      ecc_mix(index, ECC_MIX, set, least);
+      counter_check(index, "after a mix that stays below the top");
+
+      // Repeat the mix from each load that its events reach, so that the top falls once on every event of it
+      for (int below = 1; below <= least; below++) begin
+        reg_write(counter_address(index), COUNTER_TOP - 32'(below));
+        model.counter_place(index, counter_tally(index), counter_tally(index));
+        ecc_mix(index, ECC_MIX, set, least);
+        counter_check(index, $sformatf("after a mix from %0d below the top", below));
+      end
+    endtask
+
+    // Stream bounds: events surely taken by the tally of an edge, and events possibly taken by it
+    static int stream_kind;
+    static longint stream_base;
+    static longint stream_accepted;
+    static longint stream_outputs;
+
+    static function longint stream_clamp(longint events);
+      if (events < stream_base)
+        return stream_base;
+      if (events > stream_base + STREAM_LENGTH)
+        return stream_base + STREAM_LENGTH;
+      return events;
+    endfunction
+
+    static function longint stream_done(tally_t tally);
+      case (stream_kind)
+        STREAM_POINT: return stream_clamp(tally.lookups);
+        STREAM_OUTPUT: return stream_clamp(stream_base + tally.outputs - stream_outputs);
+        STREAM_SYNC: return stream_clamp(stream_base + tally.resolved - stream_accepted);
+        default: return stream_clamp(tally.axi_errors);
+      endcase
+    endfunction
+
+    static function longint stream_started(tally_t tally);
+      case (stream_kind)
+        STREAM_POINT: return stream_clamp(tally.lookups);
+        STREAM_SYNC, STREAM_OUTPUT: return stream_clamp(stream_base + tally.accepted - stream_accepted);
+        default: return stream_clamp(tally.axi_errors);
+      endcase
+    endfunction
+
+    // Write a counter and then read it while its own events stream in, and judge both by their windows
+    static task counter_write_in_stream(int index, bit [31:0] value);
+      key_t keys[$];
+      tally_t write_request;
+      tally_t write_acknowledge;
+      tally_t read_request;
+      tally_t read_acknowledge;
+      bit [31:0] data;
+      bit [31:0] low;
+      bit [31:0] high;
+      longint surely;
+      longint possibly;
+      bit streaming;
+
+      case (index)
+        COUNTER_LOOKUPS: stream_kind = STREAM_POINT;
+        COUNTER_DROPPED, COUNTER_FAULTS: stream_kind = STREAM_SYNC;
+        COUNTER_AXI_ERRORS: stream_kind = STREAM_RESPONSE;
+        default: stream_kind = STREAM_OUTPUT;
+      endcase
+      stream_base = counter_tally(index);
+      stream_accepted = accepted_total;
+      stream_outputs = outputs_total;
+      event_keys(index, STREAM_LENGTH, keys);
+      note($sformatf("%s: write and read while %0d events stream in", counter_name(index), STREAM_LENGTH));
+
+      streaming = 1'b1;
+      fork
+        begin
+          if (stream_kind == STREAM_RESPONSE) begin
+            foreach (keys[i]) begin
+              offer(keys[i]);
+              wait_cycles(2);
+            end
+          end else begin
+            foreach (keys[i])
+              offer(keys[i]);
+          end
+          while (ingress_queue.size() > 0 || in_valid)
+            @(posedge clk);
+          streaming = 1'b0;
+        end
+        begin
+          wait_cycles(STREAM_LENGTH / 5);
+          reg_write(counter_address(index), value);
+          write_request = at_request;
+          write_acknowledge = at_acknowledge;
+          reg_read(counter_address(index), data);
+          read_request = at_request;
+          read_acknowledge = at_acknowledge;
+        end
+
+        // Bound each drop by the SYNC after it
+        while (stream_kind == STREAM_SYNC && streaming) begin
+          sync();
+          wait_commands("SYNC in the stream");
+        end
+      join
+      sync();
+      wait_commands("stream");
+      drain("stream");
+      foreach (keys[i])
+        model.drop_allowed.delete(keys[i]);
+
+      // Judge the write by the events that surely and possibly came before its edge
+      surely = stream_done(write_request);
+      possibly = stream_started(write_acknowledge);
+      if (surely == stream_base || possibly == stream_base + STREAM_LENGTH)
+        fail($sformatf("%s: the write did not fall inside the stream (%0d to %0d of %0d events before it)",
+                       counter_name(index), surely - stream_base, possibly - stream_base, STREAM_LENGTH));
+      model.counter_place(index, surely, possibly);
+      low = model.counter_low(index, stream_done(read_request));
+      high = model.counter_high(index, stream_started(read_acknowledge));
+      note($sformatf("%s: %0d to %0d events before the write, read 0x%08h in 0x%08h to 0x%08h", counter_name(index),
+                     surely - stream_base, possibly - stream_base, data, low, high));
+      if (data < low || data > high)
+        fail($sformatf("%s read in the stream is 0x%08h, expected 0x%08h to 0x%08h", counter_name(index), data, low,
+                       high));
+      counter_check(index, "after a write in the stream");
+    endtask
+
+    // Counter writes leave every other register alone, and writes elsewhere leave the counters
+    static task counters_apart();
+      bit [11:0] elsewhere[$] = '{12'h03C, 12'h041, 12'h042, 12'h05D, 12'h05E, 12'h06C, 12'h07C, 12'h840};
+      bit [31:0] ecc_record;
+      bit [31:0] drop_key;
+      bit [31:0] drop_cause;
+
+      note("counter writes and the other registers");
+      reg_write(REG_ECC_INJECT, 32'h0013_2A05);
+      reg_read(REG_ECC_RECORD, ecc_record);
+      reg_read(REG_DROP_KEY_LO, drop_key);
+      reg_read(REG_DROP_CAUSE, drop_cause);
+      for (int i = 0; i < COUNTERS; i++)
+        counter_load(i, 32'h5A00_0001 ^ (32'h0111_1110 << i));
+      reg_expect(REG_ID, ID_VALUE, "ID after counter writes");
+      reg_expect(REG_STATUS, 32'h0, "STATUS after counter writes");
+      reg_expect_model(REG_TABLE_BASE_LO, "TABLE_BASE_LO after counter writes");
+      reg_expect_model(REG_TABLE_BASE_HI, "TABLE_BASE_HI after counter writes");
+      reg_expect_model(REG_TABLE_SIZE, "TABLE_SIZE after counter writes");
+      reg_expect_model(REG_WAY_LOCK, "WAY_LOCK after counter writes");
+      reg_expect_model(REG_ECC_INJECT, "ECC_INJECT after counter writes");
+      reg_expect(REG_ECC_RECORD, ecc_record, "ECC_RECORD after counter writes");
+      reg_expect(REG_DROP_KEY_LO, drop_key, "DROP_KEY_LO after counter writes");
+      reg_expect(REG_DROP_CAUSE, drop_cause, "DROP_CAUSE after counter writes");
+      for (int i = 0; i < COUNTERS; i++)
+        counter_check(i, "after the writes of every counter");
+
+      // Write every other register with the value it holds, and unlisted addresses beside the counters
+      reg_write(REG_ID, 32'h0);
+      reg_write(REG_STATUS, 32'hFFFF_FFFF);
+      reg_write(REG_TABLE_BASE_LO, model.register_value(REG_TABLE_BASE_LO));
+      reg_write(REG_TABLE_BASE_HI, model.register_value(REG_TABLE_BASE_HI));
+      reg_write(REG_TABLE_SIZE, model.register_value(REG_TABLE_SIZE));
+      reg_write(REG_WAY_LOCK, model.register_value(REG_WAY_LOCK));
+      reg_write(REG_ECC_INJECT, 32'h0);
+      reg_write(REG_ECC_RECORD, 32'h7FFF_FFFF);
+      reg_write(REG_DROP_KEY_LO, 32'hFFFF_FFFF);
+      reg_write(REG_DROP_CAUSE, 32'h7FFF_FFFF);
+      foreach (elsewhere[i]) begin
+        reg_write(elsewhere[i], 32'hFFFF_FFFF);
+        reg_expect(elsewhere[i], 32'h0, "unlisted address beside the counters");
+      end
+      for (int i = 0; i < COUNTERS; i++)
+        counter_check(i, "after writes of other registers");
+    endtask
+
+    // rst_n clears every counter, and a counter write held over it lands on the cleared counter
+    static task counters_across_reset();
+      bit [31:0] value;
+
+      note("counters across rst_n, with a counter write held over it");
+      for (int i = 0; i < COUNTERS; i++)
+        counter_load(i, 32'hFFFF_FFF0 - 32'(i));
+      value = 32'h2468_ACE1;
+      fork
+        reg_write(REG_HITS, value);
+        begin
+          @(posedge mgmt_req);
+          core_reset(20);
+        end
+      join
+      wait_ready("counter reset");
+      if (last_ack_ns < walk_end_ns)
+        fail($sformatf("the counter write held over rst_n was acknowledged %0.1f ns before the walk ended",
+                       walk_end_ns - last_ack_ns));
+      for (int i = 0; i < COUNTERS; i++)
+        counted[i] = 0;
+      model.counter_place(COUNTER_HITS, 0, 0);
+      for (int i = 0; i < COUNTERS; i++)
+        counter_check(i, "after rst_n");
+    endtask
+
+    static task run_counters();
+      key_t fill_neighbours[$];
+
+      setup(TABLE_BASE, 32'h0000_0C10);
+      mem.set_latency(2, 6, 2, 6);
+      for (int i = 0; i < COUNTERS; i++)
+        counted[i] = 0;
+
+      // Flipped entries in way 0, which stays locked for the rest of the run
+      note("keys for hits, and sets with a flipped way in banks 0 to 2");
+      flipped_set(0, 20, 1'b0, corrected_keys);
+      flipped_set(1, 20, 1'b0, fill_neighbours);
+      flipped_set(2, 20, 1'b0, corrected_command_keys);
+      flipped_set(0, 21, 1'b1, uncorrectable_keys);
+      flipped_set(1, 21, 1'b1, fill_neighbours);
+      flipped_set(2, 21, 1'b1, uncorrectable_command_keys);
+      for (int i = 0; i < 8; i++)
+        hit_keys.push_back(new_key(i % 4, 10 + i / 4));
+      prefill(hit_keys, "hit keys");
+
+      counters_apart();
+      for (int i = 0; i < COUNTERS; i++)
+        counter_saturation(i);
+      ecc_mix_saturation(COUNTER_CORRECTED, 20);
+      ecc_mix_saturation(COUNTER_UNCORRECTABLE, 21);
+      for (int i = 0; i < COUNTERS; i++)
+        counter_write_in_stream(i, 32'h0000_1000 << i);
+      counters_across_reset();
+
+      setup(TABLE_BASE, 32'h0000_0C10);
+      flush_and_check("counters");
+    endtask
+
+    //--------------------------------------------------------------------------
     // Exact accesses: hits, misses, victims and writebacks that the specification fixes
 
     static int reads_expected[bit [47:0]];

// Plan review cases

    // R1: writes of one key must land in order although the fabric reorders responses
    static task case_r1_reordered_writes();
      key_t key;
      key_t evictor;

      note("r1_reordered_writes: evict dirty K, then DISCARD and MAPTI of K, SYNC, look K up");
      reg_write(REG_WAY_LOCK, 32'hE);
      mem.set_latency(10, 20, 10, 20);
      key = new_key(2, 210);
      prefill('{key}, "r1 fill");
      movi(key, 6'((model.current(key).coll + 1) % mapped_collections));
      sync();
      wait_commands("r1 MOVI");

      // Hold the victim writeback long enough for both command writes to overtake it
      evictor = new_key(2, 210);
      mem.delay_next_write(model.address(key), 300);
      offer(evictor);
      wait_cycles(30);
      discard(key);
      mapti(key, 6'(random_collection()), next_lpi);
      next_lpi++;
      sync();
      wait_commands("r1 commands");
      prefill('{key, key}, "r1 lookups");
      reg_write(REG_WAY_LOCK, 32'h0);
    endtask

    // R2: a MOVI fill takes a miss credit like a lookup
    static task case_r2_movi_miss_credit();
      key_t keys[$];
      key_t moved;

      note("r2_movi_miss_credit: MOVI of an uncached key while lookups fill the miss buffer");
      mem.set_latency(120, 120, 20, 20);
      for (int offset = 0; offset < 4; offset++) begin
        keys.delete();
        for (int i = 0; i < MISS_DEPTH + 4; i++)
          keys.push_back(new_key(i % 4, 150 + offset * 8 + i / 4));
        moved = new_key(offset, 185 + offset);
        foreach (keys[i])
          offer(keys[i]);
        wait_cycles(10 + 2 * offset);
        movi(moved, 6'(random_collection()));
        sync();
        wait_commands("r2 MOVI");
        offer(moved);
        drain("r2 lookups");
      end
      mem.set_latency(10, 30, 10, 30);
    endtask

    // R3: the waiters of one miss are bounded
    static task case_r3_waiter_bound();
      key_t key;
      longint accepted;

      note("r3_waiter_bound: one key at full rate behind a 300-cycle read");
      mem.set_latency(300, 300, 10, 10);
      key = new_key(3, 250);
      repeat (400)
        offer(key);
      drain("r3 with out_ready high");

      key = new_key(2, 250);
      accepted = accepted_since_reset;
      out_ready_mode = READY_LOW;
      repeat (400)
        offer(key);
      wait_cycles(600);
      note($sformatf("r3: %0d interrupts taken while out_ready was low", accepted_since_reset - accepted));
      out_ready_mode = READY_ALWAYS;
      drain("r3 with out_ready low");
      check_counters("r3");
      mem.set_latency(10, 30, 10, 30);
    endtask

    // R4: INVALL locks set s in every bank at once
    static task case_r4_invall_all_banks();
      key_t keys[$];
      longint outputs;
      longint start;

      note("r4_invall_all_banks: INVALL with lookups to the locked set in every bank");
      mem.set_latency(10, 30, 60, 60);
      for (int i = 0; i < 64; i++)
        keys.push_back(new_key(i % 4, (i / 4) % 4));
      prefill(keys, "r4 fill");
      for (int i = 0; i < 12; i++)
        movi(keys[(i * 5) % 64], 6'(random_collection()));
      sync();
      wait_commands("r4 MOVI");

      outputs = outputs_total;
      start = cycle;
      invall();
      while (commands_done_total < commands_queued_total && cycle - start < 40000) begin
        if (ingress_queue.size() < 3)
          offer(pick(keys));
        @(posedge clk);
      end
      note($sformatf("r4: %0d interrupts left in %0d cycles of INVALL", outputs_total - outputs, cycle - start));
      sync();
      drain("r4 lookups");
    endtask

    // R5: a command waits for the fills of its set
    static task case_r5_fill_behind_writebacks();
      key_t dirty[$];
      key_t fresh[$];
      key_t late;

      note("r5_fill_behind_writebacks: MAPTI of a key whose fill waits for a writeback slot");
      reg_write(REG_WAY_LOCK, 32'hE);
      mem.set_latency(5, 15, 5, 15);
      for (int i = 0; i < MISS_DEPTH + 2; i++)
        dirty.push_back(new_key(i % 4, 230 + i / 4));
      dirty.push_back(new_key(1, 240));
      prefill(dirty, "r5 fill");
      foreach (dirty[i])
        movi(dirty[i], 6'((model.current(dirty[i]).coll + 1) % mapped_collections));
      sync();
      wait_commands("r5 MOVI");

      // Fill every writeback slot with slow victim writes
      for (int i = 0; i < MISS_DEPTH + 2; i++)
        fresh.push_back(new_key(i % 4, 230 + i / 4));
      late = new_key(1, 240);
      mem.set_latency(5, 5, 400, 400);
      foreach (fresh[i])
        offer(fresh[i]);
      wait_cycles(30);
      offer(late);
      wait_cycles(30);
      mapti(late, 6'(random_collection()), next_lpi);
      next_lpi++;
      sync();
      wait_commands("r5 MAPTI");
      repeat (3)
        offer(late);
      drain("r5 lookups");
      mem.set_latency(10, 30, 10, 30);
      reg_write(REG_WAY_LOCK, 32'h0);
    endtask

    // R6: a core reset drops the fabric's transfers, and new misses reuse the IDs
    static task case_r6_reset_with_transfers();
      key_t keys[$];
      key_t written[$];
      key_t first;
      longint dropped;

      note("r6_reset_with_transfers: rst_n with reads and writes outstanding");
      mem.set_latency(200, 200, 200, 200);
      for (int i = 0; i < MISS_DEPTH; i++)
        keys.push_back(new_key(i % 4, 80 + i / 4));
      for (int i = 0; i < 3; i++) begin
        written.push_back(new_key(i, 90));
        mapti(written[i], 6'(random_collection()), next_lpi);
        next_lpi++;
      end
      foreach (keys[i])
        offer(keys[i]);
      wait_cycles(60);
      if (mem.reads.size() == 0 || mem.writes_open.size() == 0)
        fail("r6: no reads or writes outstanding before the reset");
      dropped = mem.transfers_dropped;

      // Offer an interrupt and a command during the reset, to be taken in the first ready cycle
      flush_stimulus();
      first = new_key(1, 95);
      fork
        core_reset(12);
      join_none
      wait (rst_n === 1'b0);
      mem.set_latency(40, 40, 10, 10);
      offer(first);
      mapc(6'd5, rdist_of[5], 1'b1);
      wait_ready("r6");
      wait_cycles(2);
      if (mem.transfers_dropped == dropped)
        fail("r6: the reset dropped no transfers");
      if (first_in_accept != first_in_ready)
        fail($sformatf("r6: first interrupt taken at cycle %0d, in_ready rose at %0d", first_in_accept,
                       first_in_ready));
      if (first_cmd_accept != first_cmd_ready)
        fail($sformatf("r6: first command taken at cycle %0d, cmd_ready rose at %0d", first_cmd_accept,
                       first_cmd_ready));

      // Misses after the reset reuse the read IDs
      setup(48'h0, TABLE_SIZE_RESET);
      mem.set_latency(5, 30, 5, 30);
      prefill(keys, "r6 misses after the reset");
      prefill(written, "r6 keys whose writes were dropped");
      check_counters("r6");
    endtask

    // Judge a write across a core reset by when its acknowledge was seen
    static task check_held_write(bit [31:0] value, string what);
      bit [31:0] data;
      realtime after;
      after = last_ack_ns - reset_fall_ns;
      if (after < 0.0) begin
        note($sformatf("%s: acknowledged %0.1f ns before the reset", what, -after));
        reg_expect(REG_WAY_LOCK, 32'h0, {what, ", WAY_LOCK after the reset"});
      end else if (after <= ACK_CROSSING_NS) begin
        reg_read(REG_WAY_LOCK, data);
        note($sformatf("%s: acknowledged %0.1f ns into the reset, WAY_LOCK 0x%0h", what, after, data));
        if (data != 32'h0 && data != value)
          fail($sformatf("%s: WAY_LOCK reads 0x%08h, expected 0 or 0x%08h", what, data, value));
      end else begin
        note($sformatf("%s: acknowledged %0.1f ns after the walk", what, last_ack_ns - walk_end_ns));
        if (last_ack_ns < walk_end_ns)
          fail($sformatf("%s: acknowledged %0.1f ns after rst_n fell, before the walk ended", what, after));
        reg_expect(REG_WAY_LOCK, value, {what, ", WAY_LOCK"});
      end
    endtask

    // R7: a register write in flight at a core reset is performed once, after the walk
    static task case_r7_reset_in_register_write();
      int delays[$] = '{0, 12, 24, 27, 30, 33, 36, 39, 42, 45, 48, 60};
      bit [31:0] value;

      // Step through the acknowledge, which rises about 43 core cycles after the request
      note("r7_reset_in_register_write: rst_n in the middle of a register write");
      foreach (delays[i]) begin
        value = 32'(1 + i);
        fork
          reg_write(REG_WAY_LOCK, value);
          begin
            @(posedge mgmt_req);
            wait_cycles(delays[i]);
            core_reset(20);
          end
        join
        wait_ready("r7");
        check_held_write(value, $sformatf("r7 with the reset %0d cycles into the access", delays[i]));
      end
      reg_write(REG_WAY_LOCK, 32'h0);
      setup(48'h0, TABLE_SIZE_RESET);
    endtask

    // Case 4: a 3-cycle rst_n pulse between two clk_mgmt edges
    static task case_4_short_reset_in_register_access();
      bit [31:0] value;
      bit [31:0] data;
      bit [11:0] addr;

      note("4_short_reset_in_register_access: 3-cycle rst_n pulse during a register access");
      for (int delay = 0; delay < 8; delay++) begin
        value = 32'(8 + delay);
        addr = (delay % 4 == 3) ? REG_STATUS : REG_ID;
        fork
          if (delay % 2 == 0)
            reg_write(REG_WAY_LOCK, value);
          else
            reg_read(addr, data);
          begin
            @(posedge mgmt_req);
            repeat (delay) @(posedge clk_mgmt);
            #1.0;
            rst_n = 1'b0;
            #(3.0 * period_ns);
            rst_n = 1'b1;
          end
        join
        wait_ready("case 4");
        if (delay % 2 == 0) begin
          check_held_write(value, $sformatf("case 4 write with the pulse %0d cycles in", delay));
        end else begin

          // STATUS bit 0 reads 0 because the access waits for the walk, and the block is idle
          if (data !== ((addr == REG_STATUS) ? 32'h0 : ID_VALUE))
            fail($sformatf("case 4: read of 0x%03h across the pulse returned 0x%08h", addr, data));
          reg_write(REG_WAY_LOCK, 32'h0);
        end
      end
      reg_write(REG_WAY_LOCK, 32'h0);
      setup(48'h0, TABLE_SIZE_RESET);
      check_counters("case 4");
    endtask

    // R8: a double flip on a dirty entry reports the lost collection change
    static task case_r8_double_flip_dirty();
      key_t key;
      mapping_t previous;

      note("r8_double_flip_dirty: double flip on a dirty entry");
      key = new_key(1, 30);
      prefill('{key}, "r8 fill");
      previous = model.current(key);
      reg_write(REG_ECC_INJECT, ecc_inject_word(1, 10, 33, 1'b1, 1'b1));
      movi(key, 6'((previous.coll + 1) % mapped_collections));
      sync();
      wait_commands("r8 MOVI");

      // The entry and its collection change are lost, so the table's copy comes back
      model.load(key, previous);
      prefill('{key}, "r8 lookup");
      reg_expect(REG_ECC_RECORD, ecc_record_word(1, 30, 0, 1'b1), "ECC_RECORD of a dirty entry");
      if (entry_mapping(mem.peek(model.address(key))) != previous)
        fail("r8: the table entry changed");
    endtask

    // R13: every transfer is taken once however the ready inputs toggle
    static task case_r13_ready_toggle();
      key_t pool[$];
      bit [31:0] misses;

      note("r13_ready_toggle: out_ready and the AXI ready inputs toggle every cycle");
      mem.set_latency(5, 60, 5, 60);
      for (int i = 0; i < 160; i++)
        pool.push_back(new_key(i % 4, 100 + (i / 4) % 8));
      out_ready_mode = READY_TOGGLE;
      mem.ready_mode = mem.READY_TOGGLE;
      random_traffic(pool, 3000, 90, 4);
      drain("r13 toggling");
      check_counters("r13 toggling");
      reg_read(REG_MISSES, misses);
      if (misses > mem.reads_accepted)
        fail($sformatf("r13: MISSES is %0d but only %0d reads were made", misses, mem.reads_accepted));

      note("r13: ready inputs at random");
      out_ready_mode = READY_RANDOM;
      out_ready_percent = 50;
      mem.ready_mode = mem.READY_RANDOM;
      mem.ready_percent = 50;
      ingress_percent = 60;
      random_traffic(pool, 2000, 90, 4);
      out_ready_mode = READY_ALWAYS;
      mem.ready_mode = mem.READY_ALWAYS;
      ingress_percent = 100;
      drain("r13 random");
      check_counters("r13 random");
    endtask

    // Case 1: a lookup delayed by a fill must not collide with another bank's lookup
    static task case_1_fill_collisions();
      key_t hot[$];
      key_t cold[$];

      note("1_fill_collisions: fills in one bank while lookups stream to every bank");
      mem.set_latency(4, 12, 4, 12);
      for (int i = 0; i < 16; i++)
        hot.push_back(new_key(i % 4, i / 4));
      prefill(hot, "case 1 fill");
      for (int bank = 0; bank < 4; bank++) begin
        cold.delete();
        for (int i = 0; i < 120; i++)
          cold.push_back(new_key(bank, 100 + i % 100));
        for (int i = 0; i < 120; i++) begin
          offer(hot[bank + 4 * random_range(0, 3)]);
          offer(hot[(bank + 1) % 4 + 4 * random_range(0, 3)]);
          offer(cold[i]);
        end
        drain($sformatf("case 1 with fills in bank %0d", bank));
      end
      mem.set_latency(10, 30, 10, 30);
    endtask

    // Case 2: MOVI of an uncached key that the device keeps posting
    static task case_2_movi_active_key();
      key_t key;

      note("2_movi_active_key: MOVI of an uncached key while its lookups fill the hold queue");
      mem.set_latency(40, 40, 10, 10);
      for (int start = 0; start < 3; start++) begin
        key = new_key(start, 220 + start);
        repeat (80)
          offer(key);
        wait_cycles(start * 4);
        movi(key, 6'((model.current(key).coll + 1) % mapped_collections));
        sync();
        wait_commands("case 2 MOVI", 5000);
        drain("case 2 lookups");
      end
      mem.set_latency(10, 30, 10, 30);
    endtask

    // Case 3: held lookups must leave an egress slot for the deliveries that unlock them
    static task case_3_invall_held_lookups();
      key_t hot[$];
      key_t missing[$];

      note("3_invall_held_lookups: INVALL meets a miss outstanding in set 0 of every bank");
      mem.set_latency(10, 30, 10, 30);
      for (int i = 0; i < 16; i++)
        hot.push_back(new_key(i % 4, 20 + i / 4));
      prefill(hot, "case 3 fill");
      mem.set_latency(200, 200, 10, 10);
      for (int bank = 0; bank < 4; bank++) begin
        missing.push_back(new_key(bank, 0));
        offer(missing[bank]);
      end
      wait_cycles(8);
      invall();
      wait_cycles(10);
      out_ready_mode = READY_LOW;
      for (int bank = 0; bank < 4; bank++) begin
        offer(missing[bank]);
        offer(new_key(bank, 0));
        offer(new_key(bank, 0));
      end
      for (int i = 0; i < 20; i++)
        offer(pick(hot));
      wait_cycles(120);
      out_ready_mode = READY_ALWAYS;
      wait_commands("case 3 INVALL");
      drain("case 3 lookups");
      mem.set_latency(10, 30, 10, 30);
    endtask

    // Case 5: misses that evict dirty entries keep their throughput
    static task case_5_dirty_victims();
      key_t dirty[$];
      key_t fresh[$];
      real per_cycle;
      real ideal;
      longint writes;

      note("5_dirty_victims: 200 misses that each evict a dirty entry");
      reg_write(REG_WAY_LOCK, 32'hE);
      mem.set_latency(4, 16, 4, 16);
      for (int i = 0; i < 200; i++)
        dirty.push_back(new_key(i % 4, 128 + i / 4));
      prefill(dirty, "case 5 fill");
      foreach (dirty[i])
        movi(dirty[i], 6'((model.current(dirty[i]).coll + 1) % mapped_collections));
      sync();
      wait_commands("case 5 MOVI", 100000);

      for (int i = 0; i < 200; i++)
        fresh.push_back(new_key(i % 4, 128 + i / 4));
      mem.set_latency(MISS_LATENCY, MISS_LATENCY, MISS_LATENCY, MISS_LATENCY);
      writes = mem.writes_accepted;
      measure_misses(fresh, 24, 184, "case 5 misses", per_cycle);
      expect_equal("victim writebacks", mem.writes_accepted - writes, 200);
      foreach (dirty[i])
        if (entry_mapping(mem.peek(model.address(dirty[i]))) != model.current(dirty[i]))
          fail($sformatf("case 5: victim 0x%09h was not written back", dirty[i]));

      ideal = real'(MISS_DEPTH) / real'(MISS_LATENCY);
      note($sformatf("%0.4f misses per cycle with dirty victims, %0.1f%% of MISS_DEPTH / latency", per_cycle,
                     100.0 * per_cycle / ideal));
      $display("FIGURE miss_dirty_per_cycle %0.4f", per_cycle);
      if (per_cycle < MISS_MARGIN * ideal)
        fail($sformatf("miss throughput with dirty victims %0.4f per cycle is below %0.0f%% of %0.4f", per_cycle,
                       100.0 * MISS_MARGIN, ideal));
      reg_write(REG_WAY_LOCK, 32'h0);
      mem.set_latency(10, 30, 10, 30);
    endtask

// Testbench runs

    localparam bit [47:0] TABLE_BASE = 48'h3A5C_0000_0000;
    localparam int MISS_LATENCY = 128;
    localparam real MISS_MARGIN = 0.8;

    static function bit [31:0] ecc_inject_word(int bank, int first, int second, bit flip_first, bit flip_second);
      return 32'h8000_0000 | (32'(bank) << 20) | (32'(flip_second) << 17) | (32'(flip_first) << 16) |
             (32'(second) << 8) | 32'(first);
    endfunction

    static function bit [31:0] ecc_record_word(int bank, int set, int way, bit dirty);
      return 32'h8000_0000 | (32'(bank) << 28) | (32'(set) << 20) | (32'(way) << 18) | (32'(dirty) << 16);
    endfunction

    static task prefill(key_t keys[$], string what);
      foreach (keys[i])
        offer(keys[i]);
      drain(what);
    endtask

    static function key_t pick(key_t keys[$]);
      return keys[random_range(0, keys.size() - 1)];
    endfunction

    // Offer all keys at full rate and time the outputs from number first to number last
    static task measure_misses(key_t keys[$], int first, int last, string what, output real per_cycle);
      longint base;
      longint start;
      base = outputs_total;
      foreach (keys[i])
        offer(keys[i]);
      wait_outputs(base + first, what);
      start = cycle;
      wait_outputs(base + last, what);
      per_cycle = real'(last - first) / real'(cycle - start);
      drain(what);
    endtask

    static function void random_command(key_t pool[$]);
      int choice;
      key_t key;
      key = pick(pool);
      choice = random_range(0, 99);
      if (choice < 30) begin
        mapti(key, 6'(random_collection()), next_lpi);
        next_lpi++;
      end else if (choice < 55) begin
        movi(key, 6'(random_collection()));
      end else if (choice < 63) begin
        discard(key);
      end else if (choice < 73) begin
        inv(key);
      end else if (choice < 83) begin
        int coll;
        coll = random_collection();
        rdist_of[coll] = 16'(random_word());
        mapc(6'(coll), rdist_of[coll], coll < 40 || chance(70));
      end else if (choice < 98) begin
        sync();
      end else begin
        invall();
      end
    endfunction

    // Interrupts at a given rate with a command now and then
    static task random_traffic(key_t pool[$], int cycles, int interrupt_percent, int command_percent);
      repeat (cycles) begin
        if (ingress_queue.size() < 3 && chance(interrupt_percent))
          offer(pick(pool));
        if (command_queue.size() == 0 && chance(command_percent))
          random_command(pool);
        @(posedge clk);
      end
    endtask

    //--------------------------------------------------------------------------
    // Sustained hits, latency and the power windows

    static task run_workload();
      key_t keys[$];
      bit [31:0] hits;
      bit [31:0] misses;
      longint window_start;
      longint window_outputs;
      real load_start_ns;
      real load_end_ns;
      real idle_start_ns;
      real idle_end_ns;
      int idle_cycles;
      real mtps;
      int probe_max;
      int stream_latency;
      localparam int STREAM = 2600;
      localparam int WINDOW = 2000;

      setup(TABLE_BASE, TABLE_SIZE_RESET);

      // Prefill one key in each of sets 0 to 63 of every bank
      note("prefill 256 keys");
      mem.set_latency(8, 40, 8, 40);
      for (int i = 0; i < 256; i++)
        keys.push_back(new_key(i % 4, i / 4));
      prefill(keys, "prefill");
      reg_read(REG_HITS, hits);
      reg_read(REG_MISSES, misses);
      expect_equal("MISSES after prefill", misses, 256);
      expect_equal("HITS after prefill", hits, 0);

      // Time single hits once the last fills are done
      note("latency of single hits");
      wait_cycles(50);
      probe_max = 0;
      for (int i = 0; i < 8; i++) begin
        offer(pick(keys));
        wait_outputs(outputs_total + 1, "latency probe");
        if (latency_last != HIT_LATENCY)
          fail($sformatf("a single hit took %0d cycles, expected %0d", latency_last, HIT_LATENCY));
        if (latency_last > probe_max)
          probe_max = latency_last;
        wait_cycles(10);
      end

      // Stream hits at full rate and count them in a window
      note($sformatf("stream %0d hits at full rate", STREAM));
      latency_max = 0;
      for (int i = 0; i < STREAM; i++)
        offer(pick(keys));
      wait_cycles(100);
      window_start = cycle;
      window_outputs = outputs_total;
      load_start_ns = $realtime;
      wait_cycles(WINDOW);
      window_outputs = outputs_total - window_outputs;
      load_end_ns = $realtime;
      drain("hit stream");
      stream_latency = latency_max;

      mtps = real'(window_outputs) / (real'(WINDOW) * period_ns / 1000.0);
      note($sformatf("%0d hits in %0d cycles, largest latency %0d cycles", window_outputs, WINDOW, stream_latency));
      if (window_outputs < WINDOW)
        fail($sformatf("only %0d hits left in a window of %0d cycles", window_outputs, WINDOW));
      if (stream_latency > 9)
        fail($sformatf("a hit took %0d cycles in the stream", stream_latency));
      $display("FIGURE hit_mtps %0.1f", mtps);
      $display("FIGURE hit_latency_cycles %0d", (stream_latency > probe_max) ? stream_latency : probe_max);
      $display("FIGURE load_start_ns %0.3f", load_start_ns);
      $display("FIGURE load_end_ns %0.3f", load_end_ns);

      reg_read(REG_HITS, hits);
      reg_read(REG_MISSES, misses);
      expect_equal("HITS after the stream", hits, STREAM + 8);
      expect_equal("MISSES after the stream", misses, 256);
      check_counters("workload");

      // Idle with the clock running
      if (!$value$plusargs("idle_cycles=%d", idle_cycles))
        idle_cycles = 2000;
      note($sformatf("idle window of %0d cycles", idle_cycles));
      wait_cycles(100);
      idle_start_ns = $realtime;
      wait_cycles(idle_cycles);
      idle_end_ns = $realtime;
      $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
      $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    endtask

    //--------------------------------------------------------------------------
    // Sustained misses

    static task run_misses();
      key_t keys[$];
      real per_cycle;
      real ideal;
      bit [31:0] misses;

      setup(TABLE_BASE, TABLE_SIZE_RESET);
      ideal = real'(MISS_DEPTH) / real'(MISS_LATENCY);

      // Clean misses to distinct sets
      note($sformatf("480 misses with a fixed memory latency of %0d cycles", MISS_LATENCY));
      mem.set_latency(MISS_LATENCY, MISS_LATENCY, MISS_LATENCY, MISS_LATENCY);
      for (int i = 0; i < 480; i++)
        keys.push_back(new_key(i % 4, i / 4));
      reg_read(REG_MISSES, misses);
      measure_misses(keys, 64, 448, "clean misses", per_cycle);
      reg_delta(REG_MISSES, misses, 480, 480, "MISSES");
      note($sformatf("%0.4f misses per cycle, %0.1f%% of MISS_DEPTH / latency", per_cycle, 100.0 * per_cycle / ideal));
      $display("FIGURE miss_per_cycle %0.4f", per_cycle);
      if (per_cycle < MISS_MARGIN * ideal)
        fail($sformatf("miss throughput %0.4f per cycle is below %0.0f%% of %0.4f", per_cycle, 100.0 * MISS_MARGIN,
                       ideal));

      case_5_dirty_victims();
      case_r3_waiter_bound();
      misses_replacement_order();
      misses_victims_behind_stalled_writes();
      flush_and_check("misses");
    endtask

    //--------------------------------------------------------------------------
    // Commands

    static task commands_errors();
      key_t k1;
      key_t k2;
      key_t k3;
      key_t k4;
      key_t k5;
      key_t k6;
      key_t k7;
      key_t k8;
      key_t k9;
      key_t outside_device;
      key_t outside_event;
      bit [255:0] data;
      longint writes;
      longint reads;
      mapping_t previous;

      note("command errors");
      mem.set_latency(10, 30, 10, 30);
      k1 = new_key(0, 10);
      k2 = new_key(1, 10);
      prefill('{k1, k2}, "error setup");

      // Illegal opcodes and reserved bits
      writes = mem.writes_accepted;
      send_command(command_data(8'h00, k1, 16'h7777, 6'd5, 16'h0, 1'b0));
      send_command(command_data(8'h08, k1, 16'h7777, 6'd5, 16'h0, 1'b0));
      send_command(command_data(8'h81, k1, 16'h7777, 6'd5, 16'h0, 1'b0));
      send_command(command_data(8'hFF, k1, 16'h7777, 6'd5, 16'h0, 1'b0));
      data = command_data(OP_MAPTI, k1, 16'h7777, 6'd5, 16'h0, 1'b0);
      data[83] = 1'b1;
      send_command(data);
      data = command_data(OP_DISCARD, k2, 16'h0, 6'd0, 16'h0, 1'b0);
      data[255] = 1'b1;
      send_command(data);
      data = command_data(OP_MAPC, '0, 16'h0, 6'd3, 16'hBEEF, 1'b1);
      data[200] = 1'b1;
      send_command(data);
      data = command_data(OP_SYNC, '0, 16'h0, 6'd0, 16'h0, 1'b0);
      data[131] = 1'b1;
      send_command(data);
      wait_commands("illegal commands");
      expect_equal("writes after illegal commands", mem.writes_accepted, writes);

      // Keys outside the table
      outside_device = make_key(20'hA_1234, 16'h0012);
      outside_event = make_key(20'h0_0042, 16'h1001);
      reads = mem.reads_accepted;
      mapti(outside_device, 6'd4, 16'h4444);
      movi(outside_event, 6'd4);
      discard(outside_device);
      inv(outside_event);
      wait_commands("keys outside the table");
      expect_equal("writes after commands outside the table", mem.writes_accepted, writes);
      expect_equal("reads after commands outside the table", mem.reads_accepted, reads);

      // MOVI of an invalid entry
      k3 = key_at(2, 10);
      table_put(k3, 1'b0, 6'd7, 16'h3333);
      movi(k3, 6'd3);
      wait_commands("MOVI of an invalid entry");

      // Error responses
      note("commands with error responses");
      k4 = new_key(3, 10);
      mem.error_next_read(model.address(k4), mem.ERROR_SLVERR);
      movi(k4, 6'd9, 1);
      wait_commands("MOVI with a read error");

      k5 = new_key(0, 11);
      mem.error_next_write(model.address(k5), mem.ERROR_SLVERR);
      mapti(k5, 6'd12, next_lpi, 1);
      next_lpi++;
      wait_commands("MAPTI with a write error");

      // A failed MAPTI write still updates the cached copy, so the cache and the table differ until INV
      k9 = new_key(0, 12);
      prefill('{k9}, "cached MAPTI setup");
      previous = model.current(k9);
      mem.error_next_write(model.address(k9), mem.ERROR_SLVERR);
      mapti(k9, 6'd15, next_lpi, 1);
      next_lpi++;
      sync();
      wait_commands("MAPTI of a cached key with a write error");
      model.uncertain.delete(k9);
      prefill('{k9, k9}, "cached copy after the failed MAPTI write");
      inv(k9);
      wait_commands("INV of the clean copy");
      model.force_mapping(k9, previous, command_seq);
      sync();
      wait_commands("SYNC after INV");
      prefill('{k9}, "table copy after INV");

      k6 = new_key(1, 11);
      prefill('{k6}, "DISCARD setup");
      mem.error_next_write(model.address(k6), mem.ERROR_DECERR);
      discard(k6, 1);
      wait_commands("DISCARD with a write error");

      // A failed writeback loses the collection change, so the key falls back to its table entry
      k7 = new_key(2, 11);
      prefill('{k7}, "INV setup");
      movi(k7, 6'd20);
      wait_commands("INV setup");
      mem.error_next_write(model.address(k7), mem.ERROR_SLVERR);
      inv(k7, 1);
      wait_commands("INV with a write error");
      model.force_mapping(k7, entry_mapping(mem.peek(model.address(k7))), command_seq);

      k8 = new_key(3, 11);
      prefill('{k8}, "INVALL setup");
      movi(k8, 6'd21);
      wait_commands("INVALL setup");
      mem.error_next_write(model.address(k8), mem.ERROR_SLVERR);
      invall(1);
      wait_commands("INVALL with a write error");
      model.force_mapping(k8, entry_mapping(mem.peek(model.address(k8))), command_seq);

      // Map the open keys again and look everything up after a SYNC
      mapti(k5, 6'd13, next_lpi);
      next_lpi++;
      mapti(k6, 6'd14, next_lpi);
      next_lpi++;
      mapti(k9, 6'd16, next_lpi);
      next_lpi++;
      sync();
      wait_commands("remap");
      prefill('{k1, k2, k3, k4, k5, k6, k7, k8, k9}, "after command errors");
      check_counters("command errors");
    endtask

    static task commands_sync_ordering();
      key_t k;
      key_t slow;
      int coll;

      note("SYNC ordering under a full-rate stream");
      mem.set_latency(10, 30, 10, 30);
      k = new_key(2, 20);
      prefill('{k}, "SYNC setup");
      repeat (400)
        offer(k);
      wait_cycles(40);
      mapti(k, 6'(random_collection()), next_lpi);
      next_lpi++;
      sync();
      wait_cycles(80);
      coll = random_collection();
      movi(k, 6'(coll));
      sync();
      wait_cycles(80);
      rdist_of[coll] = 16'(random_word());
      mapc(6'(coll), rdist_of[coll], 1'b1);
      sync();
      wait_cycles(80);
      discard(k);
      sync();
      drain("SYNC stream");

      note("SYNC ordering with a miss outstanding");
      mem.set_latency(150, 150, 10, 10);
      slow = new_key(3, 20);
      repeat (5)
        offer(slow);
      wait_cycles(20);
      mapti(slow, 6'(random_collection()), next_lpi);
      next_lpi++;
      sync();
      for (int i = 0; i < 60; i++) begin
        offer(slow);
        wait_cycles(8);
      end
      drain("SYNC with a miss");
      mem.set_latency(10, 30, 10, 30);
    endtask

    static task commands_traffic();
      key_t pool[$];

      note("every command under random traffic");
      mem.set_latency(5, 60, 5, 60);
      for (int i = 0; i < 96; i++)
        pool.push_back(new_key(i % 4, 40 + (i / 4) % 4));
      out_ready_mode = READY_RANDOM;
      out_ready_percent = 80;
      random_traffic(pool, 4000, 70, 4);
      out_ready_mode = READY_ALWAYS;
      drain("command traffic");
    endtask

    static task run_commands();
      setup(TABLE_BASE, 32'h0000_0C10);
      commands_errors();
      commands_sync_ordering();
      case_r1_reordered_writes();
      case_r2_movi_miss_credit();
      case_r5_fill_behind_writebacks();
      case_2_movi_active_key();
      commands_write_queue();
      commands_traffic();
      flush_and_check("commands");
    endtask

    //--------------------------------------------------------------------------
    // ECC

    static task run_ecc();
      key_t k1;
      key_t k2;
      key_t k3;
      key_t k4;
      key_t set_keys[$];
      bit [31:0] corrected;
      bit [31:0] uncorrectable;
      bit [31:0] hits;
      bit [31:0] misses;
      bit [31:0] record;
      bit [31:0] word;
      longint writes;

      setup(TABLE_BASE, TABLE_SIZE_RESET);
      mem.set_latency(10, 30, 10, 30);

      // Lock ways 1 to 3, so that every fill lands in way 0
      reg_write(REG_WAY_LOCK, 32'hE);
      reg_read(REG_ECC_CORRECTED, corrected);
      reg_read(REG_ECC_UNCORRECTABLE, uncorrectable);
      reg_read(REG_HITS, hits);
      reg_read(REG_MISSES, misses);

      note("single flip on a clean entry");
      k1 = new_key(1, 5);
      word = ecc_inject_word(1, 7, 0, 1'b1, 1'b0);
      reg_write(REG_ECC_INJECT, word);
      prefill('{k1}, "single clean fill");
      reg_expect(REG_ECC_INJECT, word & 32'h7FFF_FFFF, "ECC_INJECT after its write");
      for (int i = 0; i < 4; i++) begin
        offer(k1);
        wait_cycles(12);
      end
      drain("single clean lookups");
      reg_delta(REG_ECC_CORRECTED, corrected, 4, 4, "ECC_CORRECTED");
      reg_delta(REG_ECC_UNCORRECTABLE, uncorrectable, 0, 0, "ECC_UNCORRECTABLE");
      reg_delta(REG_HITS, hits, 4, 4, "HITS");
      reg_delta(REG_MISSES, misses, 1, 1, "MISSES");

      note("single flip on a dirty entry");
      k2 = new_key(2, 9);
      prefill('{k2}, "single dirty fill");
      reg_write(REG_ECC_INJECT, ecc_inject_word(2, 40, 0, 1'b1, 1'b0));
      movi(k2, 6'(random_collection()));
      sync();
      wait_commands("single dirty MOVI");
      for (int i = 0; i < 2; i++) begin
        offer(k2);
        wait_cycles(12);
      end
      drain("single dirty lookups");
      reg_delta(REG_ECC_CORRECTED, corrected, 2, 2, "ECC_CORRECTED");
      inv(k2);
      wait_commands("INV of the corrected entry");
      if (entry_mapping(mem.peek(model.address(k2))) != model.current(k2))
        fail("INV did not write back the corrected dirty entry");
      reg_delta(REG_ECC_CORRECTED, corrected, 1, 1, "ECC_CORRECTED by the set read of INV");
      reg_read(REG_HITS, hits);
      reg_read(REG_MISSES, misses);

      note("double flip on a clean entry");
      k3 = new_key(3, 11);
      reg_write(REG_ECC_INJECT, ecc_inject_word(3, 3, 50, 1'b1, 1'b1));
      prefill('{k3}, "double clean fill");
      reg_delta(REG_ECC_UNCORRECTABLE, uncorrectable, 0, 0, "ECC_UNCORRECTABLE after the fill");
      reg_delta(REG_MISSES, misses, 1, 1, "MISSES");
      prefill('{k3}, "double clean lookup");
      reg_delta(REG_ECC_UNCORRECTABLE, uncorrectable, 2, 2, "ECC_UNCORRECTABLE by the lookup and the fill");
      reg_delta(REG_MISSES, misses, 1, 1, "MISSES after an uncorrectable read");
      reg_delta(REG_HITS, hits, 0, 0, "HITS after an uncorrectable read");
      reg_expect(REG_ECC_RECORD, ecc_record_word(3, 11, 0, 1'b0), "ECC_RECORD");
      prefill('{k3}, "lookup after the refill");
      reg_delta(REG_HITS, hits, 1, 1, "HITS after the refill");
      reg_delta(REG_ECC_UNCORRECTABLE, uncorrectable, 0, 0, "ECC_UNCORRECTABLE after the refill");

      // The fill after an uncorrectable error replaces that way and keeps the other three
      note("double flip in a full set");
      reg_write(REG_WAY_LOCK, 32'h0);
      for (int i = 0; i < 3; i++)
        set_keys.push_back(new_key(0, 17));
      prefill(set_keys, "full set");
      k4 = new_key(0, 17);
      reg_write(REG_ECC_INJECT, ecc_inject_word(0, 12, 61, 1'b1, 1'b1));
      prefill('{k4}, "full set, flipped fill");
      prefill('{k4}, "full set, uncorrectable lookup");
      reg_read(REG_MISSES, misses);
      reg_read(REG_HITS, hits);
      prefill(set_keys, "full set after the refill");
      prefill('{k4}, "full set after the refill");
      reg_delta(REG_HITS, hits, 4, 4, "HITS in the full set");
      reg_delta(REG_MISSES, misses, 0, 0, "MISSES in the full set");
      reg_delta(REG_ECC_UNCORRECTABLE, uncorrectable, 2, 2, "ECC_UNCORRECTABLE by the lookup and the fill");
      reg_expect(REG_ECC_RECORD, ecc_record_word(3, 11, 0, 1'b0), "ECC_RECORD keeps the first error");

      // Clear the record
      reg_write(REG_ECC_RECORD, 32'h7FFF_FFFF);
      reg_expect(REG_ECC_RECORD, ecc_record_word(3, 11, 0, 1'b0), "ECC_RECORD after a write of 0 to bit 31");
      reg_write(REG_ECC_RECORD, 32'h8000_0000);
      reg_read(REG_ECC_RECORD, record);
      if (record[31])
        fail("ECC_RECORD is still valid after a write of 1 to bit 31");

      reg_write(REG_WAY_LOCK, 32'hE);
      case_r8_double_flip_dirty();
      reg_delta(REG_ECC_UNCORRECTABLE, uncorrectable, 2, 2, "ECC_UNCORRECTABLE after r8");

      note("INVALL after the lost entry writes nothing");
      writes = mem.writes_accepted;
      invall();
      sync();
      wait_commands("INVALL");
      expect_equal("writes by INVALL", mem.writes_accepted, writes);

      // An armed injection waits for a write in its own bank
      note("ECC_INJECT arming");
      word = ecc_inject_word(2, 0, 0, 1'b0, 1'b0);
      reg_write(REG_ECC_INJECT, word);
      prefill('{new_key(0, 30)}, "fill in bank 0");
      reg_expect(REG_ECC_INJECT, word, "ECC_INJECT after a write in another bank");
      prefill('{new_key(2, 30)}, "fill in bank 2");
      reg_expect(REG_ECC_INJECT, word & 32'h7FFF_FFFF, "ECC_INJECT after a write in its bank");
      reg_write(REG_ECC_INJECT, 32'h7FFF_FFFF);
      reg_expect(REG_ECC_INJECT, 32'h0033_3F3F, "ECC_INJECT fields");
      reg_write(REG_ECC_INJECT, 32'h0);
      reg_delta(REG_ECC_UNCORRECTABLE, uncorrectable, 0, 0, "ECC_UNCORRECTABLE");

      reg_write(REG_WAY_LOCK, 32'h0);
      ecc_every_position();
      flush_and_check("ecc");
    endtask

    //--------------------------------------------------------------------------
    // Faults, drops and registers

    static task registers_after_reset();
      bit [11:0] unlisted[$] = '{12'h01C, 12'h020, 12'h03C, 12'h06C, 12'h070, 12'h100, 12'h800, 12'hFFC};

      note("register reset values");
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_expect(REG_STATUS, 32'h0, "STATUS");
      reg_expect(REG_TABLE_BASE_LO, 32'h0, "TABLE_BASE_LO");
      reg_expect(REG_TABLE_BASE_HI, 32'h0, "TABLE_BASE_HI");
      reg_expect(REG_TABLE_SIZE, TABLE_SIZE_RESET, "TABLE_SIZE");
      reg_expect(REG_WAY_LOCK, 32'h0, "WAY_LOCK");
      reg_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT");
      for (bit [11:0] addr = REG_LOOKUPS; addr <= REG_DROP_CAUSE; addr += 4)
        reg_expect(addr, 32'h0, $sformatf("register 0x%03h", addr));

      note("register fields and unlisted addresses");
      foreach (unlisted[i]) begin
        reg_write(unlisted[i], 32'hFFFF_FFFF);
        reg_expect(unlisted[i], 32'h0, "unlisted address");
      end
      reg_write(REG_ID, 32'h0);
      reg_expect(REG_ID, ID_VALUE, "ID after a write");
      reg_write(REG_LOOKUPS, 32'h55);
      reg_expect(REG_LOOKUPS, 32'h0, "LOOKUPS after a write");
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
      reg_write(REG_TABLE_BASE_LO, 32'hFFFF_FFFF);
      reg_expect_model(REG_TABLE_BASE_LO, "TABLE_BASE_LO");
      reg_write(REG_TABLE_BASE_HI, 32'hFFFF_FFFF);
      reg_expect_model(REG_TABLE_BASE_HI, "TABLE_BASE_HI");
      reg_write(REG_TABLE_SIZE, 32'hFFFF_FFFF);
      reg_expect(REG_TABLE_SIZE, TABLE_SIZE_RESET, "TABLE_SIZE clamped");
      reg_write(REG_TABLE_SIZE, 32'h0000_0305);
      reg_expect(REG_TABLE_SIZE, 32'h0000_0305, "TABLE_SIZE");
      reg_write(REG_TABLE_SIZE, 32'h0000_1115);
      reg_expect(REG_TABLE_SIZE, 32'h0000_1014, "TABLE_SIZE clamped per field");
      reg_write(REG_WAY_LOCK, 32'hFFFF_FFF5);
      reg_expect(REG_WAY_LOCK, 32'h5, "WAY_LOCK");
      reg_write(REG_WAY_LOCK, 32'h0);
      reg_write(REG_ECC_INJECT, 32'h7FFF_FFFF);
      reg_expect(REG_ECC_INJECT, 32'h0033_3F3F, "ECC_INJECT");
      reg_write(REG_ECC_INJECT, 32'h0);
      reg_write(REG_ECC_RECORD, 32'hFFFF_FFFF);
      reg_expect(REG_ECC_RECORD, 32'h0, "ECC_RECORD");
      reg_write(REG_DROP_CAUSE, 32'hFFFF_FFFF);
      reg_expect(REG_DROP_CAUSE, 32'h0, "DROP_CAUSE");
    endtask

    static task expect_drop_record(key_t key, int cause, string what);
      bit [19:0] device;
      device = key_device(key);
      reg_expect(REG_DROP_KEY_LO, {device[15:0], key_event(key)}, {what, " DROP_KEY_LO"});
      reg_expect(REG_DROP_CAUSE, 32'h8000_0000 | (32'(device[19:16]) << 8) | 32'(cause), {what, " DROP_CAUSE"});
    endtask

    static task clear_drop_record();
      bit [31:0] data;
      reg_write(REG_DROP_CAUSE, 32'h8000_0000);
      reg_read(REG_DROP_CAUSE, data);
      if (data[31])
        fail("DROP_CAUSE is still valid after a write of 1 to bit 31");
    endtask

    static task run_faults();
      key_t wrapped;
      key_t outside_device;
      key_t outside_event;
      key_t invalid;
      key_t slverr;
      key_t decerr;
      key_t last_low;
      key_t unmapped;
      key_t slow;
      bit [31:0] dropped;
      bit [31:0] faults;
      bit [31:0] axi_errors;
      bit [31:0] misses;
      bit [31:0] hits;
      bit [31:0] status;
      longint reads;

      registers_after_reset();

      // A base near the top of the address space, so that entries wrap at 2**48
      setup(48'hFFFF_FFFF_FF00, 32'h0000_080C);
      mem.set_latency(10, 30, 10, 30);
      note("table addresses wrap at 2**48");
      wrapped = new_key(0, 3);
      if (model.address(wrapped) >= 48'hFFFF_FFFF_FF00)
        fail("the wrap case does not wrap");
      prefill('{wrapped}, "wrapped entry");

      reg_read(REG_DROPPED, dropped);
      reg_read(REG_FAULTS, faults);
      reg_read(REG_AXI_ERRORS, axi_errors);
      reg_read(REG_MISSES, misses);
      reg_read(REG_HITS, hits);

      note("drop cause 1: keys outside the table");
      outside_device = make_key(20'hA_1234, 16'h0012);
      outside_event = make_key(20'h0_0123, 16'h0100);
      reads = mem.reads_accepted;
      prefill('{outside_device, outside_event, outside_device}, "keys outside the table");
      expect_equal("reads for keys outside the table", mem.reads_accepted, reads);
      reg_delta(REG_DROPPED, dropped, 3, 3, "DROPPED");
      reg_delta(REG_FAULTS, faults, 3, 3, "FAULTS");
      expect_drop_record(outside_device, 1, "cause 1");
      reg_write(REG_DROP_CAUSE, 32'h7FFF_FFFF);
      expect_drop_record(outside_device, 1, "cause 1 after a write of 0 to bit 31");
      clear_drop_record();

      note("drop cause 2: invalid table entry");
      invalid = key_at(1, 4);
      table_put(invalid, 1'b0, 6'd5, 16'h1234);
      reads = mem.reads_accepted;
      prefill('{invalid, invalid, invalid}, "invalid entry");
      reg_delta(REG_DROPPED, dropped, 3, 3, "DROPPED");
      reg_delta(REG_FAULTS, faults, 3, 3, "FAULTS");
      reg_delta(REG_MISSES, misses, 1, 1, "MISSES");
      expect_drop_record(invalid, 2, "cause 2");
      prefill('{invalid}, "invalid entry again");
      expect_equal("reads of an invalid entry", mem.reads_accepted, reads + 2);
      reg_delta(REG_DROPPED, dropped, 1, 1, "DROPPED");
      reg_delta(REG_FAULTS, faults, 1, 1, "FAULTS");
      reg_delta(REG_MISSES, misses, 1, 1, "MISSES");
      expect_drop_record(invalid, 2, "cause 2 keeps the first");
      clear_drop_record();

      note("drop cause 3: read errors");
      slverr = new_key(2, 4);
      mem.error_next_read(model.address(slverr), mem.ERROR_SLVERR);
      model.drop_allowed[slverr] = 1'b1;
      prefill('{slverr}, "SLVERR");
      model.drop_allowed.delete(slverr);
      reg_delta(REG_DROPPED, dropped, 1, 1, "DROPPED");
      reg_delta(REG_AXI_ERRORS, axi_errors, 1, 1, "AXI_ERRORS after SLVERR");
      reg_delta(REG_FAULTS, faults, 0, 0, "FAULTS");
      expect_drop_record(slverr, 3, "cause 3");
      prefill('{slverr}, "after SLVERR");
      reg_delta(REG_MISSES, misses, 2, 2, "MISSES");
      clear_drop_record();

      decerr = new_key(3, 4);
      mem.error_next_read(model.address(decerr), mem.ERROR_DECERR);
      model.drop_allowed[decerr] = 1'b1;
      prefill('{decerr, decerr, decerr}, "DECERR");
      model.drop_allowed.delete(decerr);
      reg_delta(REG_DROPPED, dropped, 3, 3, "DROPPED");
      reg_delta(REG_AXI_ERRORS, axi_errors, 1, 1, "AXI_ERRORS after DECERR");
      expect_drop_record(decerr, 3, "cause 3");
      clear_drop_record();

      last_low = new_key(0, 5);
      mem.error_next_read(model.address(last_low), mem.ERROR_LAST);
      model.drop_allowed[last_low] = 1'b1;
      prefill('{last_low}, "rlast low");
      model.drop_allowed.delete(last_low);
      reg_delta(REG_DROPPED, dropped, 1, 1, "DROPPED");
      reg_delta(REG_AXI_ERRORS, axi_errors, 1, 1, "AXI_ERRORS after rlast low");
      reg_expect(REG_AXI_ERRORS, axi_errors_expected(), "AXI_ERRORS against the memory's count");
      expect_drop_record(last_low, 3, "cause 3 with rlast low");
      clear_drop_record();
      prefill('{slverr, decerr, last_low}, "after read errors");

      note("drop cause 4: unmapped collection");
      unmapped = key_at(1, 6);
      table_put(unmapped, 1'b1, 6'd60, next_lpi);
      next_lpi++;
      prefill('{unmapped}, "unmapped collection");
      reg_delta(REG_DROPPED, dropped, 1, 1, "DROPPED");
      reg_delta(REG_FAULTS, faults, 0, 0, "FAULTS");
      expect_drop_record(unmapped, 4, "cause 4");
      reg_read(REG_MISSES, misses);
      reg_read(REG_HITS, hits);
      rdist_of[60] = 16'hC060;
      mapc(6'd60, rdist_of[60], 1'b1);
      sync();
      wait_commands("MAPC 60");
      prefill('{unmapped}, "mapped collection");
      reg_delta(REG_HITS, hits, 1, 1, "HITS after the MAPC");
      reg_delta(REG_MISSES, misses, 0, 0, "MISSES after the MAPC");
      mapc(6'd60, 16'h0, 1'b0);
      sync();
      wait_commands("unmap 60");
      clear_drop_record();

      note("the drop record keeps the first drop");
      prefill('{outside_event, invalid, unmapped}, "three causes");
      expect_drop_record(outside_event, 1, "first of three causes");
      clear_drop_record();

      note("STATUS");
      reg_expect(REG_STATUS, 32'h0, "STATUS idle");
      mem.set_latency(900, 900, 10, 10);
      slow = new_key(2, 7);
      offer(slow);
      wait_cycles(30);
      reg_read(REG_STATUS, status);
      expect_equal("STATUS with a miss outstanding", status, 32'h4);
      drain("slow miss");
      reg_expect(REG_STATUS, 32'h0, "STATUS after the miss");
      mem.set_latency(10, 10, 600, 600);
      movi(slow, 6'd2);
      wait_commands("MOVI before INVALL");
      invall();
      wait_cycles(30);
      reg_read(REG_STATUS, status);
      if (!status[1] || status[0])
        fail($sformatf("STATUS reads 0x%08h while INVALL runs", status));
      wait_commands("INVALL");
      reg_expect(REG_STATUS, 32'h0, "STATUS after INVALL");

      mem.set_latency(10, 30, 10, 30);
      flush_and_check("faults");
    endtask

    //--------------------------------------------------------------------------
    // Way locks

    static task run_locks();
      key_t locked;
      key_t others[$];
      key_t through;
      key_t through_mapped;
      key_t none[$];
      bit [31:0] hits;
      bit [31:0] misses;
      longint writes;

      setup(TABLE_BASE, TABLE_SIZE_RESET);
      mem.set_latency(10, 40, 10, 40);

      note("a locked way keeps its entry through fills");
      reg_write(REG_WAY_LOCK, 32'hE);
      locked = new_key(2, 40);
      prefill('{locked}, "locked entry");
      reg_write(REG_WAY_LOCK, 32'h1);
      for (int i = 0; i < 6; i++)
        others.push_back(new_key(2, 40));
      prefill(others, "fills around the locked way");
      reg_read(REG_HITS, hits);
      reg_read(REG_MISSES, misses);
      prefill('{locked}, "locked entry after the fills");
      reg_delta(REG_HITS, hits, 1, 1, "HITS of the locked entry");
      reg_delta(REG_MISSES, misses, 0, 0, "MISSES of the locked entry");

      note("commands change a locked entry");
      movi(locked, 6'(random_collection()));
      sync();
      wait_commands("MOVI of a locked entry");
      prefill('{locked}, "after MOVI");
      mapti(locked, 6'(random_collection()), next_lpi);
      next_lpi++;
      sync();
      wait_commands("MAPTI of a locked entry");
      prefill('{locked}, "after MAPTI");
      reg_delta(REG_HITS, hits, 2, 2, "HITS after the commands");
      reg_delta(REG_MISSES, misses, 0, 0, "MISSES after the commands");
      inv(locked);
      sync();
      wait_commands("INV of a locked entry");
      prefill('{locked}, "after INV");
      reg_delta(REG_MISSES, misses, 1, 1, "MISSES after INV");

      note("MOVI with every way locked writes through");
      reg_write(REG_WAY_LOCK, 32'hF);
      through = new_key(1, 41);
      writes = mem.writes_accepted;
      movi(through, 6'(random_collection()));
      sync();
      wait_commands("MOVI write-through");
      expect_equal("writes by MOVI with every way locked", mem.writes_accepted, writes + 1);
      reg_read(REG_MISSES, misses);
      for (int i = 0; i < 3; i++)
        prefill('{through}, "lookup with every way locked");
      reg_delta(REG_MISSES, misses, 3, 3, "MISSES with every way locked");
      through_mapped = new_key(3, 41);
      mapti(through_mapped, 6'(random_collection()), next_lpi);
      next_lpi++;
      sync();
      wait_commands("MAPTI with every way locked");
      prefill('{through_mapped, through_mapped}, "after MAPTI with every way locked");
      discard(through_mapped);
      sync();
      wait_commands("DISCARD with every way locked");
      prefill('{through_mapped}, "after DISCARD with every way locked");
      reg_write(REG_WAY_LOCK, 32'h0);

      empty_cache("INVALL setup");
      invall_every_bank(none, "INVALL in every bank");
      case_r4_invall_all_banks();
      case_3_invall_held_lookups();
      flush_and_check("locks");
    endtask

    //--------------------------------------------------------------------------
    // Back-pressure

    static task run_backpressure();
      setup(TABLE_BASE, TABLE_SIZE_RESET);
      case_r13_ready_toggle();
      flush_and_check("backpressure");
    endtask

    //--------------------------------------------------------------------------
    // Resets

    static task run_resets();
      setup(48'h0, TABLE_SIZE_RESET);
      case_r6_reset_with_transfers();
      case_r7_reset_in_register_write();
      case_4_short_reset_in_register_access();
      resets_management_alone();
      resets_walk_clears_every_set();
      flush_and_check("resets");
    endtask

    static task resets_management_alone();
      key_t pool[$];
      bit [31:0] data;
      bit done;

      note("rst_mgmt_n alone in mid-traffic and mid-access");
      mem.set_latency(5, 50, 5, 50);
      for (int i = 0; i < 48; i++)
        pool.push_back(new_key(i % 4, 60 + (i / 4) % 6));
      fork
        random_traffic(pool, 3000, 80, 2);
        begin
          for (int round = 0; round < 3; round++) begin
            fork
              register_access(round == 1, REG_WAY_LOCK, 32'hA, data, done);
              begin
                @(posedge mgmt_req);
                repeat (round + 1) @(posedge clk_mgmt);
                #1.0;
                rst_mgmt_n = 1'b0;
                repeat (4) @(posedge clk_mgmt);
                #1.0;
                rst_mgmt_n = 1'b1;
              end
            join
            if (done)
              fail("an access across rst_mgmt_n reported completion");

            // Raise a request in the first clk_mgmt cycle after the release
            reg_expect(REG_ID, ID_VALUE, "ID right after rst_mgmt_n");
            reg_write(REG_WAY_LOCK, 32'h0);
            reg_expect_model(REG_TABLE_BASE_LO, "TABLE_BASE_LO after rst_mgmt_n");
            reg_expect_model(REG_TABLE_SIZE, "TABLE_SIZE after rst_mgmt_n");
            repeat (20) @(posedge clk_mgmt);
          end
        end
      join
      drain("traffic across rst_mgmt_n");
      check_counters("rst_mgmt_n");
    endtask

    //--------------------------------------------------------------------------
    // Pipeline hazards

    static task pipeline_held_lookups();
      key_t hot[$];

      note("lookups held by commands on the sets they stream to");
      mem.set_latency(5, 30, 5, 30);
      for (int i = 0; i < 32; i++)
        hot.push_back(new_key(i % 4, 8 + (i / 4) % 4));
      prefill(hot, "held lookup setup");
      fork
        for (int i = 0; i < 1500; i++)
          offer(pick(hot));
        repeat (40) begin
          wait_cycles(random_range(10, 40));
          if (chance(50)) begin
            mapti(pick(hot), 6'(random_collection()), next_lpi);
            next_lpi++;
          end else begin
            movi(pick(hot), 6'(random_collection()));
          end
          if (chance(30))
            sync();
        end
      join
      drain("held lookups");
    endtask

    static task run_pipeline();
      setup(TABLE_BASE, TABLE_SIZE_RESET);
      case_1_fill_collisions();
      pipeline_held_lookups();
      run_model_cases();
      flush_and_check("pipeline");
    endtask

    //--------------------------------------------------------------------------
    // Random mix

    static task run_random();
      key_t pool[$];
      int locks[4] = '{0, 1, 6, 14};

      setup(TABLE_BASE, TABLE_SIZE_RESET);
      note("random mix of traffic, commands, latencies and ready patterns");
      for (int i = 0; i < 160; i++) begin
        if (i % 16 == 15) begin
          pool.push_back(key_at(i % 4, (i / 4) % 24));
          table_put(pool[i], 1'b0, 6'd0, 16'h0);
        end else begin
          pool.push_back(new_key(i % 4, (i / 4) % 24));
        end
      end
      for (int phase = 0; phase < 8; phase++) begin
        mem.set_latency(random_range(1, 20), random_range(20, 120), random_range(1, 20), random_range(20, 120));
        mem.ready_mode = random_range(0, 2);
        out_ready_mode = (phase % 4 == 3) ? READY_TOGGLE : READY_RANDOM;
        out_ready_percent = random_range(40, 100);
        ingress_percent = random_range(50, 100);
        note($sformatf("phase %0d: memory latency %0d to %0d, ready mode %0d", phase, mem.read_latency_min,
                       mem.read_latency_max, mem.ready_mode));
        fork
          random_traffic(pool, 1000, 85, 3);
          begin
            reg_write(REG_WAY_LOCK, 32'(locks[random_range(0, 3)]));
            reg_write(REG_ECC_INJECT, ecc_inject_word(random_range(0, 3), random_range(0, 63), 0, 1'b1, 1'b0));
          end
        join
      end
      out_ready_mode = READY_ALWAYS;
      ingress_percent = 100;
      mem.ready_mode = mem.READY_ALWAYS;
      drain("random mix");
      reg_write(REG_WAY_LOCK, 32'h0);
      reg_write(REG_ECC_INJECT, 32'h0);
      flush_and_check("random");
    endtask

    //--------------------------------------------------------------------------
    // Exact accesses: hits, misses, victims and writebacks that the specification fixes

    static int reads_expected[bit [47:0]];
    static int writes_expected[bit [47:0]];
    static key_t key_of_address[bit [47:0]];

    static function void expect_read(key_t key);
      key_of_address[model.address(key)] = key;
      reads_expected[model.address(key)]++;
    endfunction

    static function void expect_write(key_t key);
      key_of_address[model.address(key)] = key;
      writes_expected[model.address(key)]++;
    endfunction

    static function string address_name(bit [47:0] addr);
      if (key_of_address.exists(addr))
        return $sformatf("key 0x%09h (bank %0d set %0d)", key_of_address[addr], key_bank(key_of_address[addr]),
                         key_set(key_of_address[addr]));
      return $sformatf("address 0x%012h", addr);
    endfunction

    // Compare one kind of logged access with the expected count per address
    static function void compare_accesses(bit [47:0] seen[$], int expected[bit [47:0]], string kind, string what);
      int count[bit [47:0]];
      foreach (seen[i])
        count[seen[i]]++;
      foreach (expected[addr])
        if (!count.exists(addr) || count[addr] != expected[addr])
          fail($sformatf("%s: %0d %s of %s, expected %0d", what, count.exists(addr) ? count[addr] : 0, kind,
                         address_name(addr), expected[addr]));
      foreach (count[addr])
        if (!expected.exists(addr))
          fail($sformatf("%s: unexpected %s of %s (%0d)", what, kind, address_name(addr), count[addr]));
    endfunction

    static function void start_accesses();
      reads_expected.delete();
      writes_expected.delete();
      mem.read_log.delete();
      mem.write_log.delete();
      mem.log_addresses = 1'b1;
    endfunction

    static function void check_accesses(string what);
      compare_accesses(mem.read_log, reads_expected, "reads", what);
      compare_accesses(mem.write_log, writes_expected, "writes", what);
      mem.log_addresses = 1'b0;
      mem.read_log.delete();
      mem.write_log.delete();
    endfunction

    // Empty the cache, writing back what is dirty
    static task empty_cache(string what);
      sync();
      invall();
      sync();
      wait_commands(what);
      drain(what);
    endtask

    // Tree bit 0 names the victim half, bit 1 the victim of ways 0 and 1, bit 2 the victim of ways 2 and 3
    static function bit [2:0] plru_touch(bit [2:0] tree, int way);
      tree[0] = (way < 2);
      if (way < 2)
        tree[1] = (way == 0);
      else
        tree[2] = (way == 2);
      return tree;
    endfunction

    static function int plru_victim(bit [2:0] tree);
      if (tree[0])
        return tree[2] ? 3 : 2;
      return tree[1] ? 1 : 0;
    endfunction

    // Four-way model of the sets under test, with the victim rule of the specification
    localparam int REPLACEMENT_SETS = 32;
    static key_t held_key[REPLACEMENT_SETS][4];
    static bit held_valid[REPLACEMENT_SETS][4];
    static bit held_dirty[REPLACEMENT_SETS][4];
    static bit [2:0] held_tree[REPLACEMENT_SETS];
    static int hits_expected;
    static int misses_expected;

    static function void predict_lookup(int slot, key_t key);
      int way;
      way = -1;
      for (int w = 0; w < 4; w++)
        if (held_valid[slot][w] && held_key[slot][w] == key)
          way = w;
      if (way >= 0) begin
        hits_expected++;
        held_tree[slot] = plru_touch(held_tree[slot], way);
        return;
      end

      // Miss: the first invalid way, else the pseudo-LRU victim
      misses_expected++;
      expect_read(key);
      for (int w = 3; w >= 0; w--)
        if (!held_valid[slot][w])
          way = w;
      if (way < 0)
        way = plru_victim(held_tree[slot]);
      if (held_valid[slot][way] && held_dirty[slot][way])
        expect_write(held_key[slot][way]);
      held_key[slot][way] = key;
      held_valid[slot][way] = 1'b1;
      held_dirty[slot][way] = 1'b0;
      held_tree[slot] = plru_touch(held_tree[slot], way);
    endfunction

    // One lookup in each set under test, then every access of the round must be the predicted one
    static task replacement_round(key_t keys[REPLACEMENT_SETS], string what);
      start_accesses();
      for (int slot = 0; slot < REPLACEMENT_SETS; slot++) begin
        predict_lookup(slot, keys[slot]);
        offer(keys[slot]);
      end
      drain(what);

      // Let the last fill write and its victim write reach the port
      wait_cycles(40);
      check_accesses(what);
    endtask

    static task misses_replacement_order();
      key_t pool[REPLACEMENT_SETS][6];
      key_t round_keys[REPLACEMENT_SETS];
      int order[REPLACEMENT_SETS][4];
      int bank;
      int set;
      int way;
      bit [31:0] hits;
      bit [31:0] misses;

      note("replacement order: eight sets of every bank, one per PLRU bit group, with dirty victims");
      empty_cache("replacement setup");
      mem.set_latency(4, 12, 4, 12);
      for (int slot = 0; slot < REPLACEMENT_SETS; slot++) begin
        bank = slot % 4;
        set = 8 * (20 + slot / 4) + slot / 4;
        for (int i = 0; i < 6; i++)
          pool[slot][i] = new_key(bank, set);
        for (int w = 0; w < 4; w++)
          held_valid[slot][w] = 1'b0;
      end
      hits_expected = 0;
      misses_expected = 0;
      reg_read(REG_HITS, hits);
      reg_read(REG_MISSES, misses);

      // Fill ways 0 to 3 in order, which writes every tree bit
      for (int round = 0; round < 4; round++) begin
        foreach (round_keys[slot])
          round_keys[slot] = pool[slot][round];
        replacement_round(round_keys, $sformatf("replacement fill %0d", round));
      end

      for (int pass = 0; pass < 3; pass++) begin

        // Make two ways of each set dirty
        start_accesses();
        for (int slot = 0; slot < REPLACEMENT_SETS; slot++)
          for (int i = 0; i < 2; i++) begin
            way = (pass + 2 * i + slot) % 4;
            movi(held_key[slot][way], 6'((model.current(held_key[slot][way]).coll + 1 + i) % mapped_collections));
            held_dirty[slot][way] = 1'b1;
          end
        sync();
        wait_commands("replacement MOVI");
        check_accesses("MOVI of cached keys");

        // Touch the four ways in a random order, which fixes the tree whatever the commands did to it
        for (int slot = 0; slot < REPLACEMENT_SETS; slot++) begin
          for (int i = 0; i < 4; i++)
            order[slot][i] = i;
          for (int i = 3; i > 0; i--) begin
            way = random_range(0, i);
            {order[slot][i], order[slot][way]} = {order[slot][way], order[slot][i]};
          end
        end
        for (int round = 0; round < 4; round++) begin
          foreach (round_keys[slot])
            round_keys[slot] = held_key[slot][order[slot][round]];
          replacement_round(round_keys, $sformatf("replacement pass %0d touch %0d", pass, round));
        end

        // Random lookups from six keys per set
        for (int round = 0; round < 12; round++) begin
          foreach (round_keys[slot])
            round_keys[slot] = pool[slot][random_range(0, 5)];
          replacement_round(round_keys, $sformatf("replacement pass %0d round %0d", pass, round));
        end
        note($sformatf("replacement pass %0d: %0d hits and %0d misses as predicted", pass, hits_expected,
                       misses_expected));
      end

      reg_delta(REG_HITS, hits, hits_expected, hits_expected, "HITS in the replacement test");
      reg_delta(REG_MISSES, misses, misses_expected, misses_expected, "MISSES in the replacement test");
      mem.set_latency(10, 30, 10, 30);
    endtask

    // A single flip at each stored bit of each way of each bank, in a set of its own
    static task ecc_every_position();
      key_t keys[$];
      key_t key;
      longint outputs;
      bit [31:0] corrected;
      bit [31:0] uncorrectable;
      bit [31:0] hits;
      bit [31:0] misses;

      note("single flips at every stored bit of every way in every bank");
      empty_cache("flip sweep setup");
      mem.set_latency(2, 6, 2, 6);
      reg_read(REG_ECC_CORRECTED, corrected);
      reg_read(REG_ECC_UNCORRECTABLE, uncorrectable);
      reg_read(REG_HITS, hits);
      reg_read(REG_MISSES, misses);

      // Leave one way unlocked, so that each fill lands in it
      for (int way = 0; way < 4; way++) begin
        reg_write(REG_WAY_LOCK, 32'(4'hF & ~(4'h1 << way)));
        for (int position = 0; position < 64; position++)
          for (int bank = 0; bank < 4; bank++) begin
            key = new_key(bank, 64 * way + position);
            reg_write(REG_ECC_INJECT, ecc_inject_word(bank, position, 0, 1'b1, 1'b0));
            outputs = outputs_total;
            offer(key);
            wait_outputs(outputs + 1, "flip sweep fill");

            // Keep the next arming clear of this fill's write
            wait_cycles(12);
            keys.push_back(key);
          end
        note($sformatf("flip sweep: way %0d filled with a flip at each of 64 positions in every bank", way));
      end
      reg_write(REG_WAY_LOCK, 32'h0);
      reg_expect(REG_ECC_INJECT, ecc_inject_word(3, 63, 0, 1'b1, 1'b0) & 32'h7FFF_FFFF,
                 "ECC_INJECT after the last flipped fill");
      reg_delta(REG_MISSES, misses, keys.size(), keys.size(), "MISSES by the flipped fills");
      reg_delta(REG_HITS, hits, 0, 0, "HITS by the flipped fills");
      reg_delta(REG_ECC_CORRECTED, corrected, 0, 0, "ECC_CORRECTED by the flipped fills");

      // Every lookup must hit and correct its word
      prefill(keys, "flip sweep lookups");
      reg_delta(REG_HITS, hits, keys.size(), keys.size(), "HITS of the flipped entries");
      reg_delta(REG_MISSES, misses, 0, 0, "MISSES of the flipped entries");
      reg_delta(REG_ECC_CORRECTED, corrected, keys.size(), keys.size(), "ECC_CORRECTED of the flipped entries");
      reg_delta(REG_ECC_UNCORRECTABLE, uncorrectable, 0, 0, "ECC_UNCORRECTABLE of the flipped entries");
      mem.set_latency(10, 30, 10, 30);
    endtask

    // Writes of one key queue behind its slow victim write, with 0 to 11 other writes outstanding
    static task commands_write_queue();
      key_t background[$];
      key_t key;
      int serial;
      int written;
      longint writes;

      note("write_queue: DISCARD, MAPTI and MOVI of a key behind its slow victim write, among other writes");
      serial = 0;
      for (int depth = 0; depth < 12; depth++) begin
        reg_write(REG_WAY_LOCK, 32'hE);
        mem.set_latency(5, 10, 5, 10);
        background.delete();
        for (int i = 0; i < depth; i++) begin
          background.push_back(new_key(serial % 4, 60 + serial / 4));
          serial++;
        end
        key = new_key(serial % 4, 60 + serial / 4);
        serial++;
        prefill(background, "write queue setup");
        prefill('{key}, "write queue setup");
        foreach (background[i])
          movi(background[i], 6'((model.current(background[i]).coll + 1) % mapped_collections));
        movi(key, 6'((model.current(key).coll + 1) % mapped_collections));
        sync();
        wait_commands("write queue MOVI");

        // Evict every dirty entry, with responses reordered and the key's own write last
        writes = mem.writes_accepted;
        mem.set_latency(5, 10, 500, 900);
        foreach (background[i])
          offer(new_key(key_bank(background[i]), key_set(background[i])));
        wait_cycles(30);
        mem.delay_next_write(model.address(key), 1000);
        offer(new_key(key_bank(key), key_set(key)));
        wait_cycles(30);

        // Every way locked, so that MOVI writes through
        reg_write(REG_WAY_LOCK, 32'hF);
        discard(key);
        mapti(key, 6'(random_collection()), next_lpi);
        next_lpi++;
        movi(key, 6'(random_collection()));
        sync();
        wait_commands("write queue commands");
        drain("write queue");
        written = int'(mem.writes_accepted - writes);
        expect_equal($sformatf("writes with %0d others outstanding", depth), written, depth + 4);

        background.push_back(key);
        foreach (background[i])
          if (entry_mapping(mem.peek(model.address(background[i]))) != model.current(background[i]))
            fail($sformatf("write queue: table entry of key 0x%09h is not its last write", background[i]));

        // Read every key that was written, which must wait for nothing now
        prefill('{key, key}, "write queue lookups");
        reg_write(REG_WAY_LOCK, 32'h0);
        prefill(background, "write queue lookups");
      end
      note($sformatf("write_queue: %0d keys written in order", serial));
      mem.set_latency(10, 30, 10, 30);
    endtask

    localparam int STALLED_VICTIMS = 12;

    // Dirty victims wait in the writeback slots while the write channel is stalled, after a DISCARD wrote an
    // invalid entry. Each must still be written back with its own valid entry, whichever slot holds it.
    static task misses_victims_behind_stalled_writes();
      key_t dirty[$];
      key_t fresh[$];
      key_t discarded;
      longint reads;
      longint writes;
      int waited;

      note($sformatf("victims_behind_stalled_writes: %0d dirty victims queue while the AXI ready inputs are low",
                     STALLED_VICTIMS));
      empty_cache("stalled writes setup");
      reg_write(REG_WAY_LOCK, 32'hE);
      mem.set_latency(4, 12, 4, 12);

      // Make one entry dirty in each of twelve sets
      for (int i = 0; i < STALLED_VICTIMS; i++)
        dirty.push_back(new_key(i % 4, 232 + i / 4));
      prefill(dirty, "stalled writes fill");
      foreach (dirty[i])
        movi(dirty[i], 6'((model.current(dirty[i]).coll + 1) % mapped_collections));

      // End the commands with a write of an invalid entry
      discarded = new_key(0, 240);
      discard(discarded);
      sync();
      wait_commands("stalled writes commands");
      drain("stalled writes commands");

      // Start the misses, then stall the AXI ready inputs before the first read data returns
      for (int i = 0; i < STALLED_VICTIMS; i++)
        fresh.push_back(new_key(key_bank(dirty[i]), key_set(dirty[i])));
      mem.set_latency(60, 60, 4, 12);
      reads = mem.reads_accepted;
      writes = mem.writes_accepted;
      foreach (fresh[i])
        offer(fresh[i]);
      waited = 0;
      while (mem.reads_accepted - reads < STALLED_VICTIMS && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      expect_equal("reads accepted before the stall", mem.reads_accepted - reads, STALLED_VICTIMS);
      mem.ready_mode = mem.READY_RANDOM;
      mem.ready_percent = 0;

      // Hold the stall until every fill has queued its victim
      wait_cycles(250);
      expect_equal("writes accepted during the stall", mem.writes_accepted - writes, 0);
      mem.ready_mode = mem.READY_ALWAYS;
      mem.ready_percent = 70;
      drain("stalled writes");

      // Compare every victim's table entry with its dirty mapping
      expect_equal("victim writebacks after the stall", mem.writes_accepted - writes, STALLED_VICTIMS);
      foreach (dirty[i])
        if (entry_mapping(mem.peek(model.address(dirty[i]))) != model.current(dirty[i]))
          fail($sformatf("stalled writes: victim 0x%09h (victim %0d) left table entry 0x%032h", dirty[i], i,
                         mem.peek(model.address(dirty[i]))));
      reg_write(REG_WAY_LOCK, 32'h0);
      mem.set_latency(10, 30, 10, 30);
    endtask

    // The walk after rst_n must clear every set of every bank
    static task resets_walk_clears_every_set();
      key_t keys[$];
      bit [31:0] hits;
      bit [31:0] misses;
      longint reads;

      note("walk_clears_every_set: an entry in each of the 1,024 sets, then rst_n");
      mem.set_latency(4, 20, 4, 20);
      for (int i = 0; i < 1024; i++)
        keys.push_back(new_key(i % 4, i / 4));
      prefill(keys, "walk setup");
      core_reset(10);
      wait_ready("walk");
      setup(48'h0, TABLE_SIZE_RESET);

      // Change every entry in memory, so that an entry left in the cache would show its old LPI
      foreach (keys[i]) begin
        table_put(keys[i], 1'b1, 6'(random_collection()), next_lpi);
        next_lpi++;
      end
      reads = mem.reads_accepted;
      prefill(keys, "lookups after the walk");
      expect_equal("reads after the walk", mem.reads_accepted - reads, keys.size());
      reg_read(REG_HITS, hits);
      reg_read(REG_MISSES, misses);
      expect_equal("HITS after the walk", hits, 0);
      expect_equal("MISSES after the walk", misses, keys.size());
      check_counters("walk");
      invall_every_bank(keys, "INVALL after the walk");
    endtask

    // INVALL must write back exactly the dirty entries and leave every set empty, in every bank
    static task invall_every_bank(key_t cached[$], string what);
      key_t dirty[$];
      int sets[6] = '{0, 1, 127, 128, 254, 255};
      bit [31:0] hits;
      bit [31:0] misses;

      note($sformatf("%s: dirty entries in sets 0, 1, 127, 128, 254 and 255 of every bank", what));
      mem.set_latency(4, 20, 4, 20);
      for (int bank = 0; bank < 4; bank++)
        foreach (sets[i])
          dirty.push_back(new_key(bank, sets[i]));
      prefill(dirty, what);
      foreach (dirty[i])
        movi(dirty[i], 6'((model.current(dirty[i]).coll + 1) % mapped_collections));
      sync();
      wait_commands(what);

      start_accesses();
      foreach (dirty[i])
        expect_write(dirty[i]);
      invall();
      sync();
      wait_commands(what);
      drain(what);
      check_accesses(what);
      check_table(what);

      // Nothing may hit after INVALL
      start_accesses();
      foreach (dirty[i])
        expect_read(dirty[i]);
      foreach (cached[i])
        expect_read(cached[i]);
      reg_read(REG_HITS, hits);
      reg_read(REG_MISSES, misses);
      prefill(dirty, what);
      prefill(cached, what);
      wait_cycles(40);
      check_accesses({what, ", lookups"});
      reg_delta(REG_HITS, hits, 0, 0, {what, ", HITS"});
      reg_delta(REG_MISSES, misses, dirty.size() + cached.size(), dirty.size() + cached.size(), {what, ", MISSES"});
    endtask

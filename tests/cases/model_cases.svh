// Protocol model counterexamples

    static task run_model_cases();
      case_held_lookups_take_egress_slots();
      case_hold_queue_overflow();
      case_lock_without_wait();
      case_movi_fill_entry_outlives_update();
      case_two_results_at_stage_e();
      case_writes_of_one_key_reordered();
      mem.set_latency(10, 30, 10, 30);
    endtask

    // Held lookups in every bank and waiting outputs must leave a slot for the delivery that frees set 0
    static task case_held_lookups_take_egress_slots();
      key_t missing;
      key_t held[$];
      key_t others[$];

      note("held_lookups_take_egress_slots: INVALL holds lookups of set 0 while a miss of set 0 is out");
      mem.set_latency(5, 10, 5, 10);
      for (int bank = 1; bank < 4; bank++)
        held.push_back(new_key(bank, 0));
      for (int bank = 0; bank < 4; bank++)
        others.push_back(new_key(bank, 1));
      prefill(held, "egress setup");
      prefill(others, "egress setup");

      // Start a slow miss in set 0 of bank 0, then lock set 0 of every bank
      mem.set_latency(160, 160, 10, 10);
      missing = new_key(0, 0);
      offer(missing);
      wait_cycles(12);
      out_ready_mode = READY_LOW;
      invall();
      wait_cycles(12);

      // Fill the hold queues, then the egress, before the read returns
      repeat (3) begin
        offer(missing);
        foreach (held[i])
          offer(held[i]);
      end
      repeat (3)
        foreach (others[i])
          offer(others[i]);
      wait_cycles(260);
      out_ready_mode = READY_ALWAYS;
      wait_commands("held_lookups_take_egress_slots INVALL", 20000);
      drain("held_lookups_take_egress_slots");
    endtask

    // Lookups to a locked set on consecutive cycles must each find room in the hold queue
    static task case_hold_queue_overflow();
      key_t key;
      key_t neighbour;

      note("hold_queue_overflow: lookups on consecutive cycles to a set that MAPTI keeps locked");
      mem.set_latency(5, 10, 5, 10);
      key = new_key(2, 44);
      neighbour = new_key(2, 44);
      prefill('{key, neighbour}, "hold queue setup");

      // Keep the set locked by a slow write response
      for (int held = 0; held < 3; held++) begin
        mem.set_latency(5, 10, 200, 200);
        mapti(key, 6'(random_collection()), next_lpi);
        next_lpi++;
        wait_cycles(20);
        repeat (held)
          offer(neighbour);
        wait_cycles(4);
        repeat (4) begin
          offer(key);
          offer(neighbour);
        end
        sync();
        wait_commands("hold_queue_overflow MAPTI");
        drain("hold_queue_overflow");
        prefill('{key}, "hold_queue_overflow after SYNC");
      end
    endtask

    // A lookup that passed the lock check before MAPTI must not install the old mapping after it
    static task case_lock_without_wait();
      key_t key;

      note("lock_without_wait: lookups of an uncached key start around its MAPTI");
      mem.set_latency(20, 20, 10, 10);
      for (int offset = 0; offset < 10; offset++) begin
        key = new_key(offset % 4, 48 + offset);
        mapti(key, 6'(random_collection()), next_lpi);
        next_lpi++;
        wait_cycles(offset);
        repeat (12)
          offer(key);
        sync();
        wait_commands("lock_without_wait MAPTI");
        drain("lock_without_wait");
        prefill('{key, key, key}, "lock_without_wait after SYNC");
      end
    endtask

    // The miss entry of a MOVI fill must not deliver the mapping from before the MOVI
    static task case_movi_fill_entry_outlives_update();
      key_t moved;
      key_t evictor;

      note("movi_fill_entry_outlives_update: MOVI of an uncached key that is evicted as it completes");
      reg_write(REG_WAY_LOCK, 32'hE);
      for (int offset = 0; offset <= 30; offset += 3) begin
        mem.set_latency(20, 20, 20, 20);
        moved = new_key(offset % 4, 60 + offset / 3);
        evictor = new_key(offset % 4, 60 + offset / 3);
        movi(moved, 6'((model.current(moved).coll + 1) % mapped_collections));
        sync();
        wait_cycles(offset);
        offer(evictor);
        repeat (30)
          offer(moved);
        wait_commands("movi_fill_entry_outlives_update MOVI");
        drain("movi_fill_entry_outlives_update");
        prefill('{moved}, "movi_fill_entry_outlives_update after SYNC");
      end
      reg_write(REG_WAY_LOCK, 32'h0);
    endtask

    // Miss deliveries and resumed lookups among hits of another bank, each output exactly once
    static task case_two_results_at_stage_e();
      key_t hits[$];
      key_t misses[$];
      key_t held;
      longint outputs;
      longint accepted;

      note("two_results_at_stage_e: miss deliveries and a resumed lookup among full-rate hits");
      mem.set_latency(5, 10, 5, 10);
      for (int i = 0; i < 4; i++)
        hits.push_back(new_key(1, 52 + i));
      held = new_key(0, 51);
      prefill(hits, "stage E setup");
      prefill('{held}, "stage E setup");
      for (int i = 0; i < 12; i++)
        misses.push_back(new_key(0, 52 + i));

      mem.set_latency(30, 30, 60, 60);
      outputs = outputs_total;
      accepted = accepted_total;
      for (int step = 0; step < 300; step++) begin
        offer(pick(hits));
        if (step % 25 == 0)
          offer(misses[step / 25]);
        if (step % 50 == 10)
          offer(held);
        if (step % 100 == 5) begin
          mapti(held, 6'(random_collection()), next_lpi);
          next_lpi++;
        end
      end
      sync();
      wait_commands("two_results_at_stage_e commands");
      drain("two_results_at_stage_e");
      expect_equal("two_results_at_stage_e outputs", outputs_total - outputs, accepted_total - accepted);
    endtask

    // A MAPTI write must wait for the response of the victim write of its key
    static task case_writes_of_one_key_reordered();
      key_t key;
      key_t evictor;

      note("writes_of_one_key_reordered: MOVI fill, eviction of the dirty key, then MAPTI of it");
      reg_write(REG_WAY_LOCK, 32'hE);
      mem.set_latency(10, 20, 10, 20);
      key = new_key(3, 56);
      movi(key, 6'((model.current(key).coll + 1) % mapped_collections));
      sync();
      wait_commands("writes_of_one_key_reordered MOVI");

      // Hold the victim write so that the MAPTI write could overtake it
      evictor = new_key(3, 56);
      mem.delay_next_write(model.address(key), 300);
      offer(evictor);
      wait_cycles(40);
      mapti(key, 6'(random_collection()), next_lpi);
      next_lpi++;
      sync();
      wait_commands("writes_of_one_key_reordered MAPTI");
      prefill('{key, key}, "writes_of_one_key_reordered lookups");
      reg_write(REG_WAY_LOCK, 32'h0);
    endtask

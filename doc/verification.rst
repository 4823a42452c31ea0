Bregenz-ITC verification
========================

The testbench ``itc_tb`` checks the block at its ports against the interface specification. It drives the ingress,
command and register ports, models the translation table in memory behind the AXI4 master, and compares every
output, command completion, memory write and register read with a reference model. The bench was written from the
specification, not from the RTL, and it never looks inside ``dut``.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/itc_tb.sv``
     - top module ``itc_tb``: clocks, resets, port drivers, scoreboard, port rules and the run selection
   * - ``tb/itc_tests.svh``
     - the runs and their directed phases
   * - ``tb/itc_ref.sv``
     - package ``itc_ref_pkg`` with the reference model class ``itc_ref``
   * - ``tb/itc_axi_mem.sv``
     - module ``itc_axi_mem``, the translation table on AXI4
   * - ``tests/cases/review_cases.svh``
     - one directed case for each plan review finding that the bench covers
   * - ``tests/cases/model_cases.svh``
     - the counterexamples of the protocol models, replayed as directed cases
   * - ``tb/bench.mk``
     - the make targets ``sim`` and ``sim-four-state``

The core clock runs at the period given by ``+period_ns`` (1.176 ns unless given) and ``clk_mgmt`` at 10 ns.
Inputs change on the clock edge by non-blocking assignment and outputs are sampled on the edge, so the bench
behaves the same on RTL and on netlists without delays. The bench draws its random numbers from its own generator,
seeded by ``+seed``, so that a run repeats exactly in one simulator. Simulators may evaluate the calls within one
statement in another order, so the stimulus of the same seed can differ between them.

Reference model
~~~~~~~~~~~~~~~

``itc_ref`` holds the registers, the table entries and the collection table as the specification defines them. It
does not model the cache, because replacement order is not part of the interface. For every key it keeps the list
of mappings that commands have set since the last core reset, each tagged with the sequence number of its command.
An interrupt records the sequence number of the last SYNC completed before it was accepted. Its output may carry
that SYNC's mapping or any later one, which is the rule of the specification for interrupts that meet commands.
The redistributor is judged in the same way. Every MAPC opens a new value of its collection when it is accepted and
closes the old one at its ``cmd_done``, and an output may use any value that was open between the interrupt's
acceptance and its output.

Memory model
~~~~~~~~~~~~

``itc_axi_mem`` holds the table as 16-byte entries and answers single-beat reads and writes after a random latency
per transfer, so read data and write responses come back out of order across IDs. A write lands in the table when
its response is sent, which is the latest time a reordering fabric could land it. The model checks every rule of
the specification's memory accesses section:

- length 0, size 4, INCR, 16-byte alignment, all strobes and ``axi_wlast``;
- IDs below ``MISS_DEPTH``, and no ID reused while its transfer is outstanding;
- no write of an entry while an earlier write of it has no response, no read of an entry while a write of it is
  outstanding, and at most one read of an entry outstanding;
- reserved bits of written entries zero, and an invalid entry written as all zero;
- valid held and address and data stable until the transfer.

Tests can set the latency range, ready patterns (always, toggling every cycle, random), an error response or a low
``axi_rlast`` on the next read of an entry, an error on the next write, and a long delay for the next write of an
entry. Read data carries random bits in the reserved fields, which the block must ignore. The model drops every
outstanding transfer while ``rst_n`` is low, as the integration notes require of the fabric.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - what
     - rule
   * - interrupts
     - Every output must match an accepted interrupt under the mapping rules above. It is matched to the waiting
       interrupt whose allowed set is smallest, oldest first. When traffic settles, every interrupt that never left
       must have a reason to be dropped, and their number must equal the increase of ``DROPPED``.
   * - commands
     - ``cmd_done`` pulses once per command, in order, with the ``cmd_error`` that the model expects. After a MAPTI,
       DISCARD, or MOVI with every way locked, the table entry must already hold the new value at ``cmd_done``.
   * - table
     - Each run ends with SYNC, INVALL and SYNC, after which every table entry that the run touched must equal the
       model's latest mapping.
   * - registers
     - Reset values, field masks, clamping of ``TABLE_SIZE``, read-only and unlisted addresses, write-one-to-clear
       records, and the counters ``LOOKUPS``, ``DROPPED`` and ``AXI_ERRORS`` at the end of every phase.
   * - resets
     - From the fourth ``clk`` edge after ``rst_n`` falls until the walk ends, ``in_ready``, ``cmd_ready``,
       ``out_valid``, ``cmd_done`` and the AXI valid and ready outputs must be low. The walk must end within 310
       cycles of the release (300 cycles of walk and the reset synchronizer). ``mgmt_ack`` must be low from the
       fourth ``clk_mgmt`` edge of ``rst_mgmt_n``.
   * - port rules
     - ``axi_rready`` and ``axi_bready`` high whenever the core is out of reset, ``out_valid`` and its data held
       until the transfer, ``scan_out`` low, and no unknown control output after reset in four-state simulation.

Every run has a watchdog of 400,000 core cycles, and every wait for an output, a command, an acknowledge or the end
of the reset walk has a limit of its own. A failed check prints ``BENCH FAIL`` with the cycle and calls ``$error``.
The last line of a passing run is ``BENCH PASS``.

Running the bench
-----------------

``make sim`` builds the bench with Verilator and runs every run at 1.176 ns. ``make sim-four-state`` runs the same list
in the four-state simulator, whose command line is defined in the tools include. Logs are written to ``build/tb/``
and to the four-state simulator's build folder, one per run, and the make target prints each run's figures.
A run stops at its first failure. Add ``+keep_going`` to see up to 20 failures, for example
``build/tb/obj/Vitc_tb +test=resets +keep_going``. All eleven runs take about 3.5 seconds in Verilator.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``+test=workload``
     - 256 keys prefilled, eight single hits timed, then 2,600 hits at full rate and a 2,000-cycle idle window
   * - ``+test=misses``
     - 480 misses to distinct sets with a fixed memory latency, 200 misses that each evict a dirty entry, and one
       key at full rate behind a 300-cycle read
   * - ``+test=commands``
     - illegal commands, keys out of range and error responses, SYNC ordering under a full-rate stream, random
       commands under traffic, and the review cases R1, R2, R5 and case 2
   * - ``+test=ecc``
     - single and double flips on clean and dirty entries, the ``ECC_RECORD`` fields, the counters, the victim
       choice after an uncorrectable error and the arming of ``ECC_INJECT``
   * - ``+test=faults``
     - register reset values and fields, drops of causes 1 to 4 with their counters and record, table addresses
       that wrap at 2**48, and ``STATUS``
   * - ``+test=locks``
     - ``WAY_LOCK`` through fills and commands, MOVI write-through with every way locked, and INVALL under traffic
   * - ``+test=backpressure``
     - ``out_ready`` and the AXI ready inputs toggling every cycle, then at random, with commands
   * - ``+test=resets``
     - ``rst_n`` with transfers outstanding and during register accesses, a 3-cycle ``rst_n`` pulse,
       ``rst_mgmt_n`` alone under traffic, and an access in the first cycle after each reset
   * - ``+test=pipeline``
     - fills in one bank while lookups stream to every bank, and lookups held by commands on their sets
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random traffic, commands, latencies, ready patterns, way locks and single-bit injections in eight phases

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
   * - ``hit_mtps``
     - workload
     - hits that leave in a 2,000-cycle window of the stream, per microsecond at the bench's period
   * - ``hit_latency_cycles``
     - workload
     - the largest number of cycles from ingress to output handshake of a hit, with no contention
   * - ``load_start_ns``, ``load_end_ns``
     - workload
     - the full-load window for power
   * - ``idle_start_ns``, ``idle_end_ns``
     - workload
     - the idle window for power, with the clock running and no traffic
   * - ``miss_per_cycle``
     - misses
     - misses completed per cycle with a fixed memory latency of 128 cycles
   * - ``miss_dirty_per_cycle``
     - misses
     - the same when every miss evicts a dirty entry
   * - ``cycles``
     - every run
     - the length of the run in core cycles

The workload run fails when fewer than one hit per cycle leaves in the window, when a single hit takes other than
seven cycles, or when any hit takes more than nine. The misses run fails when either miss figure is below 80% of
``MISS_DEPTH`` / 128. The margin covers the cycles that each miss spends in the pipeline and in its fill besides
the memory latency, and it still fails a design that can keep only four writebacks in flight, which reaches 25%.
The bench assumes ``MISS_DEPTH`` = 16, the default of the RTL, because it may not override parameters.

Review coverage
---------------

Each finding of the plan review that a simulation can show has a directed case. You can cite a case as the run and
the case name, for example "run test=commands, case r1_reordered_writes". Findings R9 to R12 concern power, the
clock tree, the die size and hold repair, and are covered by the flow's runs, not by the bench.

.. list-table::
   :header-rows: 1

   * - finding
     - run
     - case
     - what the case does
   * - R1
     - commands
     - ``r1_reordered_writes``
     - A dirty key is evicted with its writeback held 300 cycles, then DISCARD and MAPTI of the key write it again.
       After a SYNC, a lookup must see the MAPTI, and the memory model fails any write issued before the earlier
       one has its response.
   * - R2
     - commands
     - ``r2_movi_miss_credit``
     - MOVI of an uncached key arrives while 20 misses fill the miss buffer, at four offsets.
   * - R3
     - misses
     - ``r3_waiter_bound``
     - One key is offered 400 times behind a 300-cycle read, once with ``out_ready`` high and once held low for
       600 cycles. Every accepted interrupt must leave once.
   * - R4
     - locks
     - ``r4_invall_all_banks``
     - INVALL with twelve dirty entries runs while lookups stream to sets 0 to 3 of every bank. The run prints the
       hit rate during INVALL.
   * - R5
     - commands
     - ``r5_fill_behind_writebacks``
     - Every writeback slot is held by a slow victim write, a miss of key K waits for a slot to fill, and MAPTI of
       K runs meanwhile. After a SYNC, K must show the MAPTI.
   * - R6
     - resets
     - ``r6_reset_with_transfers``
     - ``rst_n`` arrives with reads and writes outstanding, an interrupt and a command are offered during the
       reset and must be taken in the first ready cycle, and 24 misses after the reset reuse the IDs.
   * - R7
     - resets
     - ``r7_reset_in_register_write``
     - ``rst_n`` arrives at five points of a ``WAY_LOCK`` write. The write must be acknowledged after the walk and
       hold its value, unless it was acknowledged before the reset.
   * - R8
     - ecc
     - ``r8_double_flip_dirty``
     - A MOVI write carries a double flip. The next lookup must return the table's collection and ``ECC_RECORD``
       must report the dirty bit.
   * - R13
     - backpressure
     - ``r13_ready_toggle``
     - ``out_ready`` and the AXI ready inputs toggle every cycle for 3,000 cycles of traffic and commands, then
       follow a random pattern for 2,000.
   * - case 1
     - pipeline
     - ``case_1_fill_collisions``
     - Hits to two banks and misses to one are interleaved at full rate, so that fills take the bank of the next
       lookup, for each bank in turn.
   * - case 2
     - commands
     - ``case_2_movi_active_key``
     - MOVI of an uncached key while the same key is offered 80 times at full rate, at three offsets.
   * - case 3
     - locks
     - ``case_3_invall_held_lookups``
     - INVALL locks set 0 of every bank while a 200-cycle miss is outstanding in each, more lookups of those sets
       are held, and ``out_ready`` is low for 120 cycles.
   * - case 4
     - resets
     - ``case_4_short_reset``
     - A 3-cycle ``rst_n`` pulse falls between two ``clk_mgmt`` edges during a register write or read, at six
       points. The access must complete once, after the walk.
   * - case 5
     - misses
     - ``case_5_dirty_victims``
     - 200 entries made dirty by MOVI are evicted by new keys with a fixed latency of 128 cycles. The miss rate
       must reach 80% of ``MISS_DEPTH`` / 128 and every victim must reach the table.

Protocol model counterexamples
------------------------------

A counterexample of a protocol model becomes a task in ``tests/cases/model_cases.svh``, named after its trace, and
is called from ``run_model_cases``, which the commands run calls before its final flush. Write the case with the
same helpers as the review cases: ``new_key`` with the bank and set of the trace, ``offer`` for interrupts, the
command functions, and the memory model's latency and write delay to force the order of responses that the trace
shows.

Limits
------

These are not checked, because the interface leaves them open or does not show them:

- which way a fill replaces, except where ``WAY_LOCK`` leaves a single way or an uncorrectable error names one;
- the exact ``HITS``, ``MISSES`` and ECC counts in the random and traffic phases, which depend on replacement;
  directed phases check them exactly;
- ``STATUS`` bit 0, since a register access waits for the end of the walk;
- the table contents after a write that got an error response. The bench's memory drops such a write, and the key
  is mapped again before the final comparison.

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
   * - ``tb/macros/``, ``tb/cells/``
     - simulation models of the SRAM macros and the clock-gate cell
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
entry. Read data carries random bits in the reserved fields, which the block must ignore. A directed phase can also
have the model log the address of every read and write it accepts, and compare the log with the accesses it
predicted. The model drops every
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
       records, ``STATUS`` bit 0 always 0, and the counters ``LOOKUPS``, ``DROPPED`` and ``AXI_ERRORS`` at the end
       of every phase. ``AXI_ERRORS`` must equal the number of responses other than OKAY plus the reads with
       ``axi_rlast`` low that the memory model sent since the last core reset.
   * - resets
     - From the fourth ``clk`` edge after ``rst_n`` falls until the walk ends, ``in_ready``, ``cmd_ready``,
       ``out_valid``, ``cmd_done``, ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` must be low.
       ``axi_rready`` and ``axi_bready`` must be low from that edge while ``rst_n`` is low, and high from the
       fourth edge after ``rst_n`` rises. ``in_ready`` and ``cmd_ready`` must both rise within 270 cycles of the
       release. ``mgmt_ack`` must be low from the fourth ``clk_mgmt`` edge of ``rst_mgmt_n``.
   * - register access across ``rst_n``
     - The rise of ``mgmt_ack`` is timed at the port. A write acknowledged before ``rst_n`` fell must read as reset
       after the walk. One acknowledged within 30 ns after the fall may read either way. One acknowledged later
       must be acknowledged after the walk and hold its value.
   * - exact accesses
     - In the directed phases below, the bench predicts every lookup as a hit or a miss and every victim, using the
       victim rule of the design plan and its pseudo-LRU tree. Each round must make exactly the predicted table
       reads and victim writes, and ``HITS`` and ``MISSES`` must change by exactly the predicted counts.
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
``build/tb/obj/Vitc_tb +test=resets +keep_going``. All eleven runs take about 9 seconds in Verilator and about
14 seconds in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``+test=workload``
     - 256 keys prefilled, eight single hits timed, then 2,600 hits at full rate and a 2,000-cycle idle window
   * - ``+test=misses``
     - 480 misses to distinct sets with a fixed memory latency, 200 misses that each evict a dirty entry, one
       key at full rate behind a 300-cycle read, and the replacement order in eight sets of every bank (one set
       for each tree group of a PLRU row), with dirty victims and exact accesses, and twelve dirty victims queued
       behind a stalled write channel, each of which must reach memory with its own mapping
   * - ``+test=commands``
     - illegal commands, keys out of range and error responses (a failed MAPTI write on a cached key included),
       SYNC ordering under a full-rate stream, random commands under traffic, the review cases R1, R2, R5 and
       case 2, and DISCARD, MAPTI and MOVI write-through of a key behind its slow victim write, with 0 to 11 other
       writes outstanding
   * - ``+test=ecc``
     - single and double flips on clean and dirty entries, the ``ECC_RECORD`` fields, the counters, the victim
       choice after an uncorrectable error, the arming of ``ECC_INJECT``, and a single flip at each of the 64 stored
       bits of every way in every bank, 1,024 entries each in a set of its own, with exact counters
   * - ``+test=faults``
     - register reset values and fields, drops of causes 1 to 4 with their counters and record, table addresses
       that wrap at 2**48, and ``STATUS``
   * - ``+test=locks``
     - ``WAY_LOCK`` through fills and commands, MOVI write-through with every way locked, INVALL with dirty entries
       in the first, middle and last sets of every bank (exact writes and misses), and INVALL under traffic. From
       release 1.2 on it ends with the held-lookup case: a MAPTI whose write response the memory model holds
       keeps its set locked while 0 to 3 lookups of its key wait, and cached keys of other sets, all in the key's
       bank or all in the other banks, are offered in each of 400 cycles
   * - ``+test=backpressure``
     - ``out_ready`` and the AXI ready inputs toggling every cycle, then at random, with commands
   * - ``+test=resets``
     - ``rst_n`` with transfers outstanding and during register accesses, a 3-cycle ``rst_n`` pulse,
       ``rst_mgmt_n`` alone under traffic, an access in the first cycle after each reset, and an entry in each of
       the 1,024 sets before ``rst_n``, every one of which must miss after the walk, followed by the INVALL case
       of the locks run
   * - ``+test=pipeline``
     - fills in one bank while lookups stream to every bank, lookups held by commands on their sets, and the
       protocol model counterexamples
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
   * - ``held_same_bank_N``, ``held_other_banks_N``
     - locks, from release 1.2 on
     - interrupts accepted in the 400 cycles of the held-lookup case with ``N`` lookups held, to the key's bank
       or to the other banks
   * - ``cycles``
     - every run
     - the length of the run in core cycles

The workload run fails when fewer than one hit per cycle leaves in the window, when a single hit takes other than
seven cycles, or when any hit takes more than nine. The misses run fails when either miss figure is below 80% of
``MISS_DEPTH`` / 128, which is 0.150 misses per cycle. The bench assumes ``MISS_DEPTH`` = 24, the default of the
RTL, because it may not override parameters. The held-lookup case fails when fewer than 396 interrupts are
accepted to the key's bank, which is 400 less the MAPTI's two bank operations and two cycles, or fewer than 398
to the other banks.
A copy of the bench that runs the case with 4, 5 and 6 lookups held gave 400, 200 and 0 accepted in both the key's
bank and the others. Two held lookups in the bank and two more in the ingress queue cost nothing, a fifth halves
the rate of the others and a sixth stops the ingress until the write responds, as the plan gives. The bench keeps
0 to 3.

The sign-off judges both miss figures against the requirement itself, ``MISS_DEPTH`` / 128 = 0.1875. An entry is
held from before its read's address handshake to after its read data, longer than the 128-cycle latency, so no
design with 24 entries reaches that figure, and the goal stands open in every release.

The bar follows from the lifetime of a miss entry. Misses reach ``MISS_DEPTH`` over the latency only if an entry
is free again as its read returns, but the design plan (section "Misses, fills and writebacks") keeps it longer:

.. list-table::
   :header-rows: 1

   * - part of the lifetime
     - cycles
   * - issue at stage S to allocation at stage C, and the read address
     - 4
   * - memory latency, read address to read data
     - 128
   * - read data registered, delivery grant
     - 2
   * - fill read and fill write as bank operations
     - 6
   * - entry kept after the fill write reaches the macro
     - 3
   * - entry freed and its credit back at the steering
     - 2
   * - total
     - 145

A design that meets the plan therefore reaches 128 / 145 = 88% of ``MISS_DEPTH`` / 128. The bar of 80% allows an
entry 160 cycles, so 15 cycles remain for fills that wait for the bank or for other fills, and for deliveries
that wait behind hits. Dirty victims do not lengthen the entry, because each writeback holds a slot of its own.
The bar fails a design that keeps only four writebacks in flight (25%), and one that takes eight cycles or more
for each fill one at a time (at most 1/8 per cycle, 67%).

Results
~~~~~~~

The latest runs on the current RTL give these results, and every run passes in both simulators.

.. list-table::
   :header-rows: 1

   * - figure or run
     - Verilator
     - four-state simulator
     - bar
   * - ``hit_mtps``
     - 850.3
     - 850.3
     - 850
   * - ``hit_latency_cycles``
     - 7
     - 7
     - 7 single, 9 at most
   * - ``miss_per_cycle``
     - 0.1600 (85.3%)
     - 0.1600 (85.3%)
     - 0.150
   * - ``miss_dirty_per_cycle``
     - 0.1553 (82.8%)
     - 0.1553 (82.8%)
     - 0.150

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
       reset and must be taken in the first ready cycle, and ``MISS_DEPTH`` misses after the reset reuse the IDs.
   * - R7
     - resets
     - ``r7_reset_in_register_write``
     - ``rst_n`` arrives at twelve points of a ``WAY_LOCK`` write, eight of them within 30 ns of the acknowledge.
       The outcome is judged as in the checks above.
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
     - ``1_fill_collisions``
     - Hits to two banks and misses to one are interleaved at full rate, so that fills take the bank of the next
       lookup, for each bank in turn.
   * - case 2
     - commands
     - ``2_movi_active_key``
     - MOVI of an uncached key while the same key is offered 80 times at full rate, at three offsets.
   * - case 3
     - locks
     - ``3_invall_held_lookups``
     - INVALL locks set 0 of every bank while a 200-cycle miss is outstanding in each, more lookups of those sets
       are held, and ``out_ready`` is low for 120 cycles.
   * - case 4
     - resets
     - ``4_short_reset_in_register_access``
     - A 3-cycle ``rst_n`` pulse falls between two ``clk_mgmt`` edges during a register write or read, at eight
       points. A read of ``ID`` or ``STATUS`` must return its value, and a write is judged as for R7.
   * - case 5
     - misses
     - ``5_dirty_victims``
     - 200 entries made dirty by MOVI are evicted by new keys with a fixed latency of 128 cycles. The miss rate
       must reach 80% of ``MISS_DEPTH`` / 128 and every victim must reach the table.

Protocol model counterexamples
------------------------------

Each trace in the protocol models' counterexamples is replayed as a case of ``test=pipeline`` with the trace's name,
for example "run test=pipeline, case lock_without_wait". The cases work at full size, so they reproduce the shape
of a trace rather than its exact cycles. Where the trace's order of events depends on timing, the case steps the
offset between the command and the lookups.

.. list-table::
   :header-rows: 1

   * - case
     - what the case does
   * - ``held_lookups_take_egress_slots``
     - A 160-cycle miss is outstanding in set 0 of bank 0 when INVALL locks set 0 of every bank. Lookups of set 0
       fill every hold queue and hits fill the egress while ``out_ready`` is low for 260 cycles. Every interrupt
       must leave and INVALL must complete.
   * - ``hold_queue_overflow``
     - MAPTI keeps a set locked behind a 200-cycle write response. With zero, one and two lookups already held,
       eight more lookups of that set arrive on consecutive cycles. None may be lost, and a lookup after the SYNC
       must see the MAPTI.
   * - ``lock_without_wait``
     - MAPTI of an uncached key, then twelve lookups of the key from 0 to 9 cycles later, and a SYNC. Lookups after
       the SYNC must see the MAPTI.
   * - ``movi_fill_entry_outlives_update``
     - With one unlocked way, MOVI of an uncached key, a SYNC, and a key of the same set offered 0 to 30 cycles
       later to evict it, followed by 30 lookups of the moved key. Lookups after the SYNC must see the new
       collection.
   * - ``two_results_at_stage_e``
     - Hits to bank 1 at full rate with a miss of bank 0 every 25 cycles and a key held by MAPTI on its set.
       The number of outputs must equal the number of accepted interrupts.
   * - ``writes_of_one_key_reordered``
     - MOVI fills an uncached key and makes it dirty, its eviction's writeback is held 300 cycles, and MAPTI of
       the key follows. The memory model fails the MAPTI write if it is issued before the writeback's response, and
       the table must hold the MAPTI at its ``cmd_done``.

Checks seen failing
-------------------

Each check below was seen to fail once, on a copy of the RTL or of the bench with the named fault, built outside
the source tree. The RTL itself is never changed for this.

.. list-table::
   :header-rows: 1

   * - check
     - fault in the copy
     - run and first failure
   * - one write of a key at a time
     - writes of one key not ordered, and commands not waiting for writes of their set
     - commands, ``r1_reordered_writes``, and pipeline, ``writes_of_one_key_reordered``: "write of ... before an
       earlier write of it has its response"
   * - reserved bits of written entries
     - bit 48 of ``axi_wdata`` set
     - commands: "write data ... has reserved bits set"
   * - AXI valid and data stability
     - bit 0 of ``axi_araddr`` follows ``axi_arready`` inverted
     - backpressure: "read address changed or withdrawn before its transfer"
   * - output valid and data stability
     - bit 0 of ``out_lpi`` inverted while ``out_ready`` is low
     - backpressure: "out_valid or its data changed before the transfer"
   * - ``DROP_KEY_LO`` and ``DROP_CAUSE``
     - the drop record keeps the last drop, not the first
     - faults: "first of three causes DROP_KEY_LO"
   * - ``ECC_RECORD``
     - bit 16 always 0
     - ecc: "ECC_RECORD of a dirty entry"
   * - ``STATUS``
     - bit 2 always 0
     - faults: "STATUS with a miss outstanding is 0"
   * - ``AXI_ERRORS``
     - write responses not counted
     - commands: "AXI_ERRORS reads 0x00000001, expected 0x00000006"
   * - ECC counters
     - only lookups counted, not fill and command reads
     - ecc: "ECC_UNCORRECTABLE by the lookup and the fill increase is 1"
   * - response ready in reset
     - ``axi_rready`` high in reset
     - workload: "rready 1 and bready 0 must be low while rst_n is asserted"
   * - response ready in the walk
     - ``axi_rready`` rises only with the first read address
     - workload: "rready 0 and bready 1 must be high in walk cycle 4"
   * - end of the walk
     - bench limit set to 250 cycles
     - workload: "in_ready 0 and cmd_ready 0 are not both high 250 cycles after rst_n rose"
   * - register access across ``rst_n``
     - bench window set to 5 ns
     - resets: "acknowledged 20.7 ns after rst_n fell, before the walk ended"
   * - single flips at every stored bit
     - mutant 11 of the mutants check (one syndrome compare stuck in bank 3, way 2)
     - ecc: "output lpi ... matches no accepted interrupt"
   * - exact accesses in the replacement test
     - mutants 19, 20, 23, 92 and 101 (a PLRU write bit stuck, a tag bit inverted, a fill in the wrong way, every
       victim dirty, fills that do not update the PLRU)
     - misses: for example "replacement pass 0 round 5: 0 writes of key ..., expected 1" and "replacement fill
       0: unexpected writes of address ..."
   * - writes behind a slow victim write
     - bench copy that expects one write fewer
     - commands: "writes with 0 others outstanding is 4 (0x4), expected 3 (0x3)"
   * - every set cleared by the walk
     - bench copy with the ``rst_n`` pulse left out
     - resets: "output lpi ... matches no accepted interrupt", then "reads after the walk"
   * - exact INVALL writebacks
     - bench copy that sends SYNC in place of INVALL
     - locks: "INVALL in every bank: 0 writes of key ... (bank 0 set 0), expected 1"
   * - hold queue room
     - a lookup issued while the bank's request register holds one and the hold queue has one place
     - pipeline, ``hold_queue_overflow``: the RTL's own assertion, and without it "interrupt ... never left"
   * - hits beside held lookups
     - the steering of releases 1.0 to 1.1, in which every lookup needs hold room, only the queue head issues and a
       held lookup keeps its egress slot
     - locks: "hits in a window of 400 cycles beside held lookups, below their bars: held_same_bank_1 203 of 396,
       held_same_bank_2 4 of 396, held_other_banks_2 353 of 398, held_same_bank_3 3 of 396, held_other_banks_3 3
       of 398", the same in 1.2, 2.0 at 1 ns and 3.0

Two model cases were not seen failing. ``held_lookups_take_egress_slots`` passes with the delivery reserve
removed, because four hold queues of two hold at most eight of the ten egress slots in releases 1.0 and 1.1, and
from release 1.2 on a held lookup holds no slot at all. ``lock_without_wait`` passes with the command's lock wait
cut to zero cycles. The pipeline model's traces ``locked_set_without_hold_room``, ``resumed_lookup_held_again`` and
``resume_without_egress_slot``, taken on the mended steering, have no case in ``test=pipeline`` yet.

Mutants
-------

The mutants check of the sign-off command gives these results with the current bench (sign-off 1.6d,
``signoff run signoff/itc.toml --only mutants -j 4``, run ``build/mutproof/signoff``, 459 s).

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all modules
     - 29 of 30
     - 26
   * - control logic
     - 18 of 20
     - 14

Mutant 102, which made writeback slot 6 load the valid bit of its entry in every cycle, survived earlier and is
now caught by the stalled-write case of the misses run ("victim 6 left table entry 0"). Three mutants survive.

.. list-table::
   :header-rows: 1

   * - mutant
     - place and change
     - outcome
   * - 13
     - ``rtl/itc_miss_slot.v`` line 60, writeback slot 6: a write allocated behind an outstanding write of the same
       key goes to ``ISSUED`` in place of ``BLOCKED``
     - no test, ``BLOCKED`` proved unreachable over the whole block
   * - 103
     - ``rtl/itc_bank.v`` line 300, bank 0: bit 6 of ``walk_set`` inverted wherever it is read
     - proved equal at the ports of ``itc``, from a start of zeros
   * - 106
     - ``rtl/itc_cmd.v`` line 410: the reset value of the command processor's ``bank`` counter is 1, not 0
     - proved equal at the ports of ``itc_cmd``, from any equal start

Proofs
~~~~~~

No port or register shows mutants 103 and 106, so they are answered by proofs rather than tests. ``make
prove-mutants`` (file ``scripts/prove.mk``, included from the Makefile) runs them with the open formal tools. For
each mutant it applies the mutant's patch in ``tests/mutants/`` to a copy of the RTL file that the patch names,
renames the copied module, and proves the mutant's harness by k-induction. The harness drives the module and its
mutant from the same inputs and asserts that every output and every other register of the two are equal, together
with an invariant that ties the mutated register to the original one. A cover run then shows that the mutant's
difference is reached under the harness's assumptions. The target fails when a proof or a cover fails, ends
without an answer, or runs past ``PROVE_SECONDS`` (1,800 s) or ``PROVE_BLOCK_SECONDS`` (2,400 s).

.. list-table::
   :header-rows: 1

   * - harness
     - what it proves
   * - ``cmd_bank_reset.sv`` (106)
     - ``itc_cmd`` and its mutant give equal outputs. The two ``bank`` counters are equal in every state but
       idle, MAPC and SYNC, none of which reads them, because every command that reads the counter sets it
       first.
   * - ``bank_walk_order.sv`` (103)
     - ``itc_bank`` of bank 0 and its mutant give equal outputs. In step n the mutant walk clears set n XOR 64
       for even n and set n for odd n, which visits every set once and ends with set 255, as the original does.
       During the walk each set that a bank has passed is zero in that bank, and outside the walk the way memories
       of the two banks are equal.
   * - ``walk_quiet.sv``
     - Over the whole block, while bank 0 walks, no lookup is issued to it and neither the miss engine nor the
       command processor sends it an operation. At any time its operations are granted at once and a held lookup
       resumes only where it asks. These are the assumptions of ``bank_walk_order.sv``.

.. list-table::
   :header-rows: 1

   * - proof
     - result
     - proof time
     - cover time
   * - ``walk_quiet.sv``
     - proved
     - 672 s
     - none
   * - 103
     - proved, difference reached in step 3
     - 546 s
     - 25 s
   * - 106
     - proved, difference reached in step 1 and both counters set by a command in step 7
     - 38 s
     - 44 s

The figures are those of ``make prove-mutants`` at the current RTL (run ``build/mutproof/prove``, 22 minutes in
all). The times vary with the machine's load, and the block proof took 1,051 s in an earlier run.

The bank proof of 103 holds as long as the bank's inputs follow the rules that ``walk_quiet.sv`` proves for the
original block. While the two banks agree, the rest of the block sees the same outputs and gives the same inputs,
so the block with the mutant bank follows the same rules, cycle by cycle, and the two blocks agree at their ports.

These choices keep the proofs small:

- The mutant proofs start from any state in which the module and its mutant are equal (for 103, outside the
  walk). ``walk_quiet.sv`` starts from zeros, as the sign-off command's own proofs do, and cuts the macros out,
  so their read data is free.
- The memory invariant of 103 is asserted for one set that the solver chooses freely, and each way memory keeps
  only the word of that set and returns any word on a read. Reads outside the walk are assumed to return equal
  words in both banks. That holds wherever the invariant held at the read set one cycle earlier, so the first
  difference of any trace would still be found, at the set where it starts.
- In the mutant proofs the gated clock comes from the clock-gate cell model with a free enable, so every gating
  pattern is covered. ``walk_quiet.sv`` keeps the block's own gates, with the cell's latch written as a flop on
  the proof's time step (``tests/mutants/clock_gate_latch.v``), which opens exactly when the model's latch does.
- Unknown values in the RTL are free at every step, and scan is held off.

Each check was seen to fail on a bad input. In place of mutant 106, ``bank <= 2'd1`` at line 414 of
``rtl/itc_cmd.v`` (the INVALL set advance) fails the counter invariant at step 1, and ``cmd_error`` without
``reject`` fails the output comparison at step 1. In place of mutant 103, bit 6 of ``walk_set`` read as 1, so
that the walk skips half of the sets, fails the induction at the walk invariant and leaves the proof undecided. An
earlier version of the 103 proof, with whole way memories, ran into a limit of 1,200 s and failed the target as a
time-out. ``walk_quiet.sv`` with the property that bank 0 never walks fails at step 1.
A bad mutant is given as ``make prove-mutants PROVE_BLOCK= PROVE_MUTANTS=106 PROVE_PATCH_106=PATCH``.

The equivalence checker of the flow was tried first on mutant 106, with the command processor's reference model
against a synthesized netlist of its mutant, in its reset mode. It ended without an answer after its budget of
120 s, having found no relation between the registers, which is why the proofs use the open formal tools.

Mutant 13
~~~~~~~~~

A slot enters ``BLOCKED`` only when a write is allocated while an earlier write of the same key is outstanding. A
command write cannot meet one, because the command waits until no write of a key in its set is outstanding before
it reads the set, and holds the set's lock until its own writes have their responses. A victim write comes from a
dirty entry. An entry becomes dirty only by MOVI, which waits in the same way, and a key that was written back is
read again only after that write's response. The coverage agrees: lines 60, 63, 64 and 86 of ``itc_miss_slot.v``
are never reached by the bench.

A proof over the whole block shows that no writeback slot enters ``BLOCKED`` in any reachable state. Line 60 then
never sees ``allocate_blocked`` true, so mutant 13 cannot change the block's behaviour. It stays a survivor of the
bench, answered by the proof. The harness ``tests/mutants/writeback_order.sv`` runs the whole block from the first
reset edge, with the core clock toggling on every proof step. It watches one key that the solver chooses freely.
Each way memory keeps only the word of that key's set and returns any word for the other sets, which cannot hold
the key. The memory answers a read or a write only while its entry or slot waits for it, once each, as the
interface specification requires of the fabric, and scan is held off. Nothing else is assumed.

The claim is split into 357 lemmas, which ``tests/mutants/writeback_order.lemmas`` lists with the lemmas that each
proof assumes. The claim itself is ``slot_never_waits``, one lemma per slot. Every lemma is proved alone by one step
of induction: from any state in which its supports held one step earlier, and its same-step supports hold, one step
of the block keeps it true. The script refuses a table in which the same-step supports form a loop. The ``ind``
command of yosys-abc, which runs these steps, checks only the inductive case ("runs the inductive case of the K-step
induction", in its usage text). So the script checks the base case itself before the steps: one bounded model check
(``bmc3``) of every lemma from the model's initial state over 30 steps (15 core clock cycles). The lemmas are
checked from the first reset edge on, which can come in step 1 (the first false claim below fails there), so the
check reaches 14 cycles past a reset. With the base case and every step proved, no lemma can be the first to fail at
any step, and the claim holds in every reachable state.

The harness keeps the slot that holds the watched key in a register of its own (``owner``), tied to the slots by
``slot_owned``. ``command_alone`` (no command hands over the watched key while its write is outstanding) and
``dirty_alone`` (a dirty copy of the watched key is stored only while its write is on its way) were undecided after
300 s when stated over the owner register. Each now has a copy per slot (``command_alone_slot``, 24 lemmas, and
``dirty_alone_slot``, 96 lemmas for 24 slots and 4 ways), which is proved by induction. The owner forms follow in
the same step from these copies, ``slot_owned`` and ``owner_known``.

You can run it with ``make prove-mutants PROVE_INVARIANT=writeback_order`` (``scripts/prove_invariant.sh``). It
builds one model of the block, checks the base case, then runs one solver per lemma, ``PROVE_INVARIANT_JOBS`` at a
time (2 by default), each limited to ``PROVE_INVARIANT_SECONDS`` (600 s). The lemma ``write_decodes``, that the
SEC-DED decoder returns every word written to the watched bank, or flags it when an injection flipped two bits,
holds in every state and is proved on decision diagrams, because neither the induction nor SAT sweeping proved it
within minutes. The target fails when the base case fails or a lemma is not proved.

The first attempt proved 22 groups of invariants as one claim, and its step did not finish in 40 minutes. Single
lemmas showed where the time went:

- claims over all 24 slots at once, such as "no slot holding the watched key waits", which ran more than 10 minutes
  even with three supports, while the same claim for one slot is proved in 2 s;
- the decoder, wherever a lemma compares a written word with its decoded value;
- the group on the command's writes, with its count of outstanding writes, which turned a 2 s counterexample of the
  never-wait step into a time-out of 150 s when it was assumed.

One gap in the old invariant was also found. In SELECT of an INV, the watched set could hold the command's key in a
second way that was not pending, which failed the capture invariant in HANDOFF. No run can reach that state. The
lemma "the watched key in one way at most" is now "no tag in two ways" (``tag_apart``), which rules it out.

The table gives the run of ``scripts/prove_invariant.sh`` at the current RTL with 10 solvers at a time and 600 s
a lemma (run ``build/prove/writeback_order``, 14 minutes in all, 118 minutes of solver time). It ended with this
line::

    prove: writeback_order: all 357 lemmas proved in 756 s

A second run of ``make prove-mutants PROVE_INVARIANT=writeback_order PROVE_INVARIANT_JOBS=6`` on the same files
(with ``PROVE_MUTANTS`` and ``PROVE_BLOCK`` empty) passed the base case in 36 s and ended ``all 357 lemmas proved
in 1040 s``.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - model build
     - built
     - 59 s
   * - base case, every lemma over the first 30 steps
     - holds
     - 40 s
   * - 21 lemmas on the walk, the lookups, the credits, the fills, the command's state, lock and writes
     - proved
     - 2 s to 68 s
   * - ``write_decodes``
     - proved on decision diagrams
     - 80 s
   * - 32 lemmas that tie the fill and the command to each way of the watched set, and the six of ``tag_apart``
     - proved
     - 4 s to 122 s
   * - ``victim_alone``, ``allocation_alone``, ``handed_once``, ``owner_known``
     - proved
     - 2 s to 3 s
   * - ``slot_owned``, ``slot_never_waits``, ``slot_allocation_clear`` and the drained set, 24 lemmas each
     - proved
     - 1 s to 45 s
   * - ``command_alone_slot``, 24 lemmas
     - proved
     - 2 s to 4 s
   * - ``dirty_alone_slot``, 96 lemmas
     - proved
     - 20 s to 119 s
   * - ``command_alone`` and the four ``dirty_alone``, from their copies in the same step
     - proved
     - 1 s to 2 s

Before the per-slot copies, runs with 150 s and 300 s a lemma proved 232 of 237 lemmas and left ``command_alone``
and the four ``dirty_alone`` lemmas undecided.

The check was seen to fail on false claims, in a scratch copy of the harness with one more lemma,
``never_cached``, that the watched key is never in the cache. The second form passes the base case and fails its
induction step, which ``ind`` reports as undecided and the script as failed. It was numbered 0 in that copy, so
that it ran first:

.. list-table::
   :header-rows: 1

   * - claim
     - line of the script
   * - ``stored_watched == 4'd0``, false at once because the way memories hold any word until the walk clears them
     - ``prove: writeback_order: lemma 357 never_cached fails in step 1 from the initial state: FAIL``
   * - ``walking || stored_watched == 4'd0``, false once a fill installs the watched key, with the supports of
       ``dirty_alone_slot`` and all 120 slot copies
     - ``prove: writeback_order: lemma 0 never_cached (step): failed, a counterexample was found in 16 s``, and at
       the end ``prove: writeback_order: 357 of 358 lemmas proved after 721 s: FAIL``

``slot_never_waits[6]`` assumed only by itself, without the lemmas that clear each allocation, also fails its
induction step in 2 s, and is proved in 1 s with them.

Release 1.1
-----------

Release 1.1 changes the counters (interface specification, "Counters in release 1.1"). Its bench is the release
1.0 bench with the patches ``eco/model.patch`` and ``eco/bench.patch``, which ``make eco-src`` applies to a copy in
``build/eco/src``. ``make eco-sim`` runs all twelve runs on the patched RTL, and ``signoff/itc_eco.toml`` gives the
sign-off the same list through ``eco/design.json``.

The model keeps each counter's last written value, clears it on ``rst_n`` and saturates it at 0xFFFFFFFF. The bench
records its own event counts when ``mgmt_req`` and ``mgmt_ack`` rise, so a counter read is checked against the range
that the write window of the specification allows: the written value plus the events after the latest possible write
edge at least, and plus the events after the earliest possible one at most. The faults run's write to ``LOOKUPS``,
which release 1.0 ignores, now expects the written value. The memory model can hold its responses back and release a
read and a write error in the same cycle.

The run ``+test=counters`` (about 211,000 cycles, 1.5 s) checks, for each of the eight counters:

- loads of 0xFFFFFFFC, 0xFFFFFFFD and 0xFFFFFFFE, each read straight after the load, then the counter's own events up
  to 0xFFFFFFFF, where it stays;
- a write of 0 with no event in that cycle, then counting from 0;
- loads of 0x7FFFFFFB and 0xFFFFFFF5, then events that carry into the upper bits;
- a write and a read while 300 of its own events stream in, both against the write window;
- every other register unchanged by counter writes, and the counters unchanged by writes to other, unlisted or
  unaligned addresses;
- ``rst_n`` clearing every counter, and a counter write held over ``rst_n`` landing on the cleared counter.

``AXI_ERRORS`` also takes a read and a write error in one cycle, from 0xFFFFFFFE. The ECC counters take a mix of
lookups, fills and commands in three banks, repeated from each start below the top that its events reach, so that
the top falls on each event once, including cycles with three events. A probe copy of ``itc_regs.v`` outside the
source tree showed such three-event cycles crossing the top from 0xFFFFFFFC, 0xFFFFFFFD and 0xFFFFFFFE for both ECC
counters on seeds 1 and 3. Four ECC events or two hits in one cycle cannot occur, so the four-hit case is four hits
on consecutive cycles.

Each new check was seen to fail on a copy of the patched RTL outside the source tree:

.. list-table::
   :header-rows: 1

   * - fault in the copy
     - first failure
   * - saturation removed
     - counters: "LOOKUPS four more events (0x040) reads 0x00000002, expected 0xffffffff"
   * - counter write left out of the clock gate's enable
     - counters: "LOOKUPS right after a load of 0x5b111111 (0x040) reads 0x00000023, expected 0x5b111111"
   * - saturation only from 0xFFFFFFFF, so a jump of several events wraps
     - counters: "AXI_ERRORS four more events (0x05c) reads 0x00000002, expected 0xffffffff"
   * - a ``LOOKUPS`` write lost when an event meets it
     - counters: "LOOKUPS read in the stream is 0xffffffff, expected 0x00001022 to 0x00001077"
   * - release 1.0 RTL
     - counters, "right after a load", and faults, the write of 0x55 to ``LOOKUPS``

On the release 1.1 sign-off of run ``eco-5`` all twelve runs passed, coverage was 99.12% of lines and 97.72% of
branches, and 29 of 30 mutants and 18 of 20 control mutants were caught. The survivors are mutants 13, 103 and 106
of release 1.0, since that draw put no mutant in the new lines. The gate-level runs passed on the patched synthesis
and on the ECO netlist.

These are limits of the release 1.1 bench:

- The number of events in one cycle is not visible at the ports. The three-event cases rest on the repeatable timing
  of the mix, shown only with the probe copy, and would still pass, untested, if that timing changed.
- Fills that go on after their delivery are waited for through bit 2 of ``STATUS``.
- A counter write across ``rst_n`` is tested only with the reset right after the request rises. A write acknowledged
  before the reset, or within 30 ns after it, is not tested with a counter.
- A design that also counts the events of the write's own edge cannot be told apart at the ports.

Release 1.2
-----------

Release 1.2 changes ``ID``, ``FAULTS`` and ``DROP_CAUSE`` (interface specification, "Release 1.2 changes"). Its
bench is the release 1.1 bench with ``eco/metal/model.patch`` and ``eco/metal/bench.patch``, which ``make
metal-src`` applies to a copy of the patched 1.1 sources in ``build/metal/src``. The 1.0 and 1.1 benches are
unchanged. ``make metal-sim`` runs the same twelve runs, and the new cases run inside ``+test=faults``, since the
sign-off allows twelve runs. ``+test=drop_record`` runs them alone.

The model reads ``ID`` as 0x49544312, counts causes 1 to 3 in ``FAULTS`` and keeps the drop record with its
overflow bit. For a clearing write it lists every record that some edge of the write's window can leave, taking the
drops in order, each between its earliest and latest edge. The faults run's existing checks now expect bit 30 after
repeated drops, and ``FAULTS`` increases of 1, 3 and 1 after a read error, an error with three waiting interrupts and
``axi_rlast`` low. The new cases check:

- ``ID`` reads 0x49544312, also after a write to it;
- ``FAULTS`` and ``DROPPED`` after drops of cause 1, cause 2, cause 3 from SLVERR, from DECERR with three waiting
  interrupts and from ``axi_rlast`` low, and cause 4, which ``FAULTS`` does not count; command read and write errors
  leave both unchanged;
- bit 30 clear after a first drop, set by a second, held through further drops and through writes of 0x7FFFFFFF and
  0x40000000, cleared by a write of 0x80000000, and clear again after the next first drop;
- ``rst_mgmt_n`` keeping the record and ``rst_n`` clearing it with bit 30;
- 64 rounds of one drop offered 0 to 31 cycles after ``mgmt_req`` rises for a clearing write, and 56 rounds of three
  drops (causes 1, 2 and 4) with the write starting three cycles later each round, each judged by the model's list.
  The single drops were recorded in 40 rounds and cleared in 24, and the three-drop rounds cleared 0, 1, 2 and 3
  drops in 15, 13, 15 and 13 rounds.

``make metal-bench-cases`` applies two planted faults to a copy of the 1.2 sources and runs the faults run on each:

.. list-table::
   :header-rows: 1

   * - fault in the copy
     - first failure
   * - cause 3 not counted (``tests/cases/release_1.2_cause3_uncounted.patch``)
     - faults: "FAULTS increase is 0, expected 1 to 1"
   * - overflow set by a drop at the clearing write's edge (``tests/cases/release_1.2_overflow_unmasked.patch``)
     - faults: "single drop, round 12: DROP_CAUSE 0xc0000101 ... allowed key 0x10f7bd3dc cause 1, empty"

The 1.2 bench on the 1.1 RTL fails on ``ID``, the ``FAULTS`` increases, bit 30 and the three-drop rounds. Mutants
of the 1.2 RTL outside the source tree (overflow not cleared by the write, set on the first drop, a drop at the
clearing edge not recorded, cause 4 counted, ``ID`` 0x49544311) were caught too. One was not: the overflow flop
without its reset. The RTL clears the flag at the next edge whenever the record is not valid, and a read masks it
with bit 31, so no port shows the reset. No test was added for it, and a proof added with release 2.0 shows that it
changes no output (section "Release 2.0", "Overflow flop reset").

The sign-off's mutants check drew none of its 50 mutants in the new lines, and gave 29 of 30 and 18 of 20 caught on
the 1.2 bench, coverage 99.12% of lines and 97.72% of branches (``signoff run --only bench,coverage,mutants``).

These are limits of the release 1.2 bench:

- Whether a single drop lands exactly on the write's edge depends on the synchronizer's timing. The sweep hit it
  in both passes, but the check only requires outcomes on both sides of the edge.
- The window's bounds assume that a drop reaches the record at least one edge after its interrupt is accepted, and
  no later than the ``cmd_done`` of a SYNC issued behind it.
- The four-state simulator was not run on the 1.2 bench.

Release 2.0
-----------

Release 2.0 has the function of release 1.2, so its bench is the release 1.2 bench, locked and unchanged. ``make
g1000-src`` applies ``g1000/rtl.patch`` to a copy of the 1.2 sources in ``build/g1000/src``, and ``make g1000-sim``
runs the twelve runs on the 2.0 RTL with ``+period_ns=1.0``. The sign-off configuration ``signoff/itc_g1000.toml``
gives the sign-off the same runs at the same period, and raises the hit throughput goal to 1,000 M/s, which is one
hit a cycle at 1 GHz. ``make ci`` runs its lock, design, bench, coverage and mutants checks on every landing.

Every run passed on the 2.0 RTL in the whole sign-off of release 2.0 (run ``g1000-8``), and the synthesized and
final netlists passed every run from four start states (three seeds and all ones) in its gate-level simulation. The
CI run ``ci-g1000`` gave the same bench, coverage and mutant figures.

.. list-table::
   :header-rows: 1

   * - figure
     - result in ``g1000-8``
     - bar
   * - runs
     - 12 of 12 pass at 1.0 ns
     - every run
   * - ``hit_mtps``
     - 1000.0
     - 1000
   * - ``hit_latency_cycles``
     - 7
     - 7 single, 9 at most
   * - ``miss_per_cycle``
     - 0.1600 (85.3%)
     - 0.150
   * - ``miss_dirty_per_cycle``
     - 0.1553 (82.8%)
     - 0.150
   * - lines covered
     - 99.21% (1,250 of 1,260)
     - 90%
   * - branches covered
     - 98.03% (647 of 660)
     - 90%
   * - mutants caught, all modules
     - 29 of 30, one more proved equivalent by the sign-off command
     - 26
   * - mutants caught, control logic
     - 18 of 20, one more set aside by rule and redrawn
     - 14

The miss figures equal those of release 1.x, because the bench counts misses per cycle and the miss engine keeps
its cycles.

Equivalence
~~~~~~~~~~~

In ``g1000-8`` the sign-off's ``equiv`` check proved all 352 outputs, the next states of all 11,269 registers
and all 1,624 memory inputs of the final netlist equal to the synthesized netlist. Its ``rtl`` check proved the 352
outputs equal to the RTL, with 11,173 of the 11,269 next states and 1,512 of the 1,624 memory inputs proved, and
208 of 35,775 compare points resting on 20,000 random cycles, which showed no difference in 64 runs. Both hold
with ``scan_en`` at 0 and leave out ``scan_out``. ``make g1000-equivalence`` found the final netlist of ``g1000-7``
equivalent to the 2.0 RTL in the equivalence checker, with ``scan_en`` held at 0, registers not paired one to one,
and the 20 memories compared at their pins.

Own checks
~~~~~~~~~~

``make g1000-own-checks`` runs the project's own checks on the layout of ``g1000-7`` with the bench at 1 ns, and
``make g1000-power-idle-windows`` adds the long idle window at SS and both windows at FF.

.. list-table::
   :header-rows: 1

   * - check
     - result on ``g1000-7``
   * - scan shift, final netlist, 1,665 cycles at 10 ns
     - all 8 chains shifted end to end, chains 0 to 6 of 1,409 flops, chain 7 of 1,402 with the lockup latch
   * - control outputs after reset, 2.0 RTL in the four-state simulator
     - none unknown in 600 cycles after both resets were held for 16 cycles
   * - hit latency, from the workload run at 1 ns
     - 7 cycles
   * - clock report, SS / FF
     - insertion 299.1 / 165.6 ps, skew of early and late arrivals 55.4 and 69.1 / 33.2 and 40.4 ps, memory lead
       32.7 to 39.2 / 16.5 to 23.5 ps by bank
   * - hold buffers
     - 3,060 cells, 2.29% of the standard-cell area
   * - standard-cell idle power, SS
     - 13.7% (0.889 of 6.491 mW) with the 2,000-cycle and the 10,000-cycle window
   * - standard-cell idle power, FF
     - 9.9% (1.005 of 10.148 mW) with either window, not judged

The SLVT check ran within ``make g1000-own-checks`` and keeps no log. The final netlist has 1,107 SLVT cells of
64,834 (1.7%), as *Release 2.0 layout runs* gives them.

The hold-buffer check counts every cell on an HB delay cell, whatever its name, and every cell that a hold step
names (``hold<N>``, ``eco_hold*`` and ``held_delay*``). The flow bars the HB cells except while hold is mended, so
the rule also finds the delay cells that ``g1000/post_cts.tcl`` puts on the held words, and the port buffers
(``input<N>``) that hold repair swaps to delay cells. The hold-buffer figure above was taken with the earlier rule,
which counted only the names ``hold<N>`` and ``eco_hold<N>`` and so left these cells out. Run ``hold-cells`` gives
both counts on every release (3,244 cells and 2.44% on this layout). The planted case
``tests/cases/hold_delay_heavy.def`` passes the limit only through such cells, and the check must fail on it in
``make check-cases-own`` and in the sign-off's ``faults`` check of releases 2.0 and 3.0.

Each own check refused its planted case from ``tests/cases/`` in the same run:

.. list-table::
   :header-rows: 1

   * - planted case
     - line of the check
   * - ``clock_skewed``
     - "clock_report: 6 failed"
   * - ``hold_heavy.def``
     - "58.33% of standard-cell area, limit under 10%: FAIL"
   * - ``latency_missing.txt``
     - "no FIGURE hit_latency_cycles in tests/cases/latency_missing.txt: FAIL"
   * - ``latency_slow.txt``
     - "hit latency 11 cycles, limit 9: FAIL"
   * - ``power_busy_idle.txt``
     - "standard-cell idle power 0.889 mW is 100.0% of full load 0.889 mW, limit 15%: FAIL"
   * - ``scan_mux_select_wrong.tcl``
     - "chain 6 from scan_in[6] ends ... after 494 flops: FAIL"
   * - ``scan_wrong_length.f``
     - "chain 7, 1407 flops, 148 of 258 bits wrong: FAIL"
   * - ``slvt_heavy.v``
     - "3 of 4 standard cells are SLVT (master suffix _SL), 75.0%, limit 25%: FAIL"
   * - ``xprop_no_reset.f``
     - "the simulation ended with status 1 ...: FAIL"

The sign-off's ``faults`` check, run alone on the 2.0 configuration (run ``g1000-faults``), saw all five of its
planted faults fail: ``slvt_heavy``, ``hold_heavy``, ``pin_on_wrong_edge``, ``macro_overlap`` and
``supply_pin_open``.

Mutants
~~~~~~~

The sign-off's mutants check drew its mutants afresh on the 2.0 RTL in ``g1000-8``, as in ``g1000-full1``. Three
survive.

.. list-table::
   :header-rows: 1

   * - mutant
     - place and change
     - outcome
   * - 25
     - ``itc_miss_slot.v`` line 63, slot 10: ``write_slot == predecessor`` inverted in the step that takes a
       waiting slot from ``BLOCKED`` to ``READY``
     - no test, proved harmless: no slot ever waits, by the writeback-order proof run again on the 2.0 RTL
   * - 107
     - ``itc_bank.v`` line 300, bank 0: bit 6 of ``walk_set`` inverted, the change of mutant 103 of release 1.0
     - no test, proved harmless: the proof of 103 run again on the 2.0 RTL
   * - 110
     - ``itc_cmd.v`` line 410: the reset value of the ``bank`` counter is 1, the change of mutant 106 of release 1.0
     - no test, proved harmless: the proof of 106 run again on the 2.0 RTL

Mutant 25 can act only in ``BLOCKED``, which release 1.0's proof (section "Mutant 13") shows unreachable. Release
2.0 changes the slot's issue and the write handshake in ``itc_miss_slot.v`` and ``itc_miss.v``, so the proof was run
again on the 2.0 RTL with the same harness and lemmas, which name no signal that the patch changed (``make prove-
writeback-order-2.0``). All 357 lemmas were proved in 2,092 s, the 24 lemmas that no slot waits among them. No slot
ever enters ``BLOCKED``, so the inverted comparison, which is taken only there, changes nothing.

Release 2.0 leaves ``itc_bank.v`` and ``itc_cmd.v`` as they are in release 1.0, but changes the miss engine and the
ports of the block around them. The 1.0 proofs were therefore run again on the 2.0 RTL, with
``make prove-mutants-2.0``, which runs ``prove-mutants`` with ``PROVE_RTL_DIR=build/g1000/src/rtl``. The quiet inputs of
the walking bank held over the whole 2.0 block (``walk_quiet``, 206 s), mutant 107 is equal to the RTL at the ports
of ``itc_bank`` (proof 211 s, covers 10 s), and mutant 110 at the ports of ``itc_cmd``, with both covers reached.

Overflow flop reset
~~~~~~~~~~~~~~~~~~~

The mutant that removes the reset of the ``DROP_CAUSE`` overflow flop survives the release 1.2 bench, and the
reset was said to be invisible at the ports. ``make prove-overflow-reset`` proves it, on the release 1.2 and the
release 2.0 RTL. It applies ``tests/mutants/overflow_reset.patch`` to a copy of ``itc_regs.v`` of each release,
and the harness ``tests/mutants/drop_overflow_reset.sv`` drives the register file and its copy without the reset
from the same inputs. Both clocks, both resets and scan are free at every step, and the two copies start from any
equal state, which includes every state after a reset. The harness asserts that every output and every other
register of the two are equal, and that the two overflow flags differ only while the drop record is empty. That
holds because a read masks bit 30 with the record's valid bit, and the flag's next state is 0 while the record is
empty.

.. list-table::
   :header-rows: 1

   * - release
     - proof, induction at depth 1
     - covers, at most 6 steps
   * - 1.2
     - proved in 5 s
     - all three reached in 1 s
   * - 2.0
     - proved in 6 s
     - all three reached in 2 s

The covers show that the proof is not empty. The flags differ after a reset edge that meets a valid record with an
overflow (step 1), ``DROP_CAUSE`` is read while they differ (step 3), and a new record makes them equal again
(step 3).

The proof was seen to fail on two bad copies, given as ``make prove-overflow-reset
PROVE_PATCH_OVERFLOW_RESET=PATCH``:

.. list-table::
   :header-rows: 1

   * - bad copy
     - result
   * - bit 30 read without the valid mask
     - the comparison of the other registers fails the induction step on both releases (1 s and 2 s), and with
       depth 10 the base case gives a counterexample at step 1 on release 1.2
   * - flag held while the record is empty, in place of cleared
     - the flag comparison fails the induction step on both releases (2 s and 4 s), and with depth 10 the base case
       gives a counterexample at step 1 on release 1.2

Limits of the release 2.0 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The four-state simulator was not run on the 2.0 bench at its release. ``make g1000-sim-four-state``, added with
  release 3.0, later ran all twelve runs at 1 ns in it, and all passed (working build, commit 4d07a33, which adds the
  target).
- The bench is that of release 1.2 at a shorter period and has no case of its own for the changes of the grade.
  The changed next-state logic of the counters and the ports is checked by the existing runs and by equivalence.
- The limits of the 1.1 and 1.2 benches above hold for release 2.0 too.

Release 3.0
-----------

Release 3.0, the 2,048-entry derivative, has the function of release 2.0 with 128 sets a bank. Its bench is the
locked release 1.2 bench with one patch, ``d2k/bench.patch``, which ``make d2k-src`` applies to a copy in
``build/d2k/src/tb`` after the RTL patch ``d2k/rtl.patch``. The patch's description names every change. It keeps
all twelve runs of the 1.2 bench, and changes an expectation only where the capacity shows:

- the reference model's set count (``SETS`` 128 beside ``BANKS`` 4) and its 9-bit index;
- ``ID``, 0x49324B12 in place of 0x49544312;
- the ``ECC_RECORD`` set field, bits 26:20, with bit 27 reading 0;
- the walk limits: the reset walk must end within 142 cycles (270 before), and an INVALL of an empty cache within
  7,680 cycles.

The key helper ``key_at`` narrows at the set: a locked case that names a set above 127 takes it modulo 128, and the
patch lists each such case with its old and new sets. The sustained workload still measures one hit a cycle: it
prefills 256 keys, one in each of sets 0 to 63 of every bank, so no four-way set holds more than one of them and
every lookup of the stream hits. The new cases run inside the existing runs:

.. list-table::
   :header-rows: 1

   * - case (run)
     - what it checks
   * - ``misses_folded_set`` (``test=misses``)
     - five keys in one set of every bank whose release 1.x indices differ in bit 9; the fifth evicts the PLRU
       victim, which is dirty, with the exact AXI4 reads and writes and the victim's written entry checked. It runs
       once on set 127 of every bank and once on sets 0, 42, 64 and 126. Twin keys that differ in ``event[9]`` alone
       must each hit with their own LPI (tag bit 52)
   * - set 127 of every bank (``test=misses``, ``test=resets``)
     - install, hit and evict in the last set, and the walks' last set
   * - ``ECC_RECORD`` bit 27 (``test=ecc``)
     - an uncorrectable error in set 101 of bank 1 (release 1.x set 229) reads bit 27 as 0 and bit 26 as 1
   * - ``resets_walk_clears_every_set`` (``test=resets``)
     - every way of the 512 sets filled before ``rst_n``; lookups and MAPC offered while ``rst_n`` is low are taken
       in the first cycle of ``in_ready`` and ``cmd_ready``, within 142 cycles, and leave with the new LPI
   * - ``resets_invall_walk`` (``test=resets``)
     - INVALL of an empty cache timed against 7,680 cycles, then INVALL over dirty entries in set 127 of every bank
       with lookups of that set streaming in and a MAPTI held behind it until INVALL completes

``make d2k-sim`` runs the twelve runs at 850 MHz, and ``make d2k-sim-four-state`` runs them in the four-state
simulator. All twelve passed there in 8 s in the working build at commit 4d07a33, with the same hit, latency and
miss figures, the reset walk of 132 cycles and the idle INVALL of 4,994 cycles. In the whole sign-off of release 3.0
(run ``d2k-3``, a clean checkout of commit 029fcd3) the sign-off's ``bench`` check passed 16 of 16 items, and ``make
d2k-sim`` in the same target passed every run. The synthesized and final netlists passed every run from four start
states (three seeds and all ones) in the sign-off's gate-level simulation (24 of 24 items).

The present 3.0 RTL carries the mended steering, with the entry ages in one clock-gated register and each bank's
hold flag on the bank's gated clock. On it, ``make d2k-sim`` and ``make d2k-sim-four-state`` passed all twelve runs
in the working build at commit b13c264, with 400 of 400 interrupts accepted in every held-lookup case and the same
hit, latency and miss figures. In the whole sign-off of layout ``d2k-8`` (working build, commit 015d880) the
``bench`` check passed 16 of 16 items and ``gatesim`` 24 of 24, and the own checks passed: idle power 14.5% of full
load at SS (0.798 of 5.512 mW) with either idle window and 10.9% at FF, scan shift of all 8 chains (seven of 1,419
flops, one of 1,414), hold cells 2.13%, SLVT cells 0.9%, and the planted idle case refused with "standard-cell idle
power 0.798 mW is 99.9% of full load 0.799 mW, limit 15%: FAIL". The tables below record ``d2k-3``.

.. list-table::
   :header-rows: 1

   * - figure
     - result in ``d2k-3``
     - bar
   * - runs
     - 12 of 12 pass at 1.176 ns
     - every run
   * - ``hit_mtps``
     - 850.3
     - 850
   * - ``hit_latency_cycles``
     - 7
     - 7 single, 9 at most
   * - ``miss_per_cycle``
     - 0.1600 (85.3%)
     - 0.150
   * - ``miss_dirty_per_cycle``
     - 0.1553 (82.8%)
     - 0.150
   * - reset walk, ``rst_n`` rising to ``in_ready`` and ``cmd_ready``
     - 132 cycles
     - 142
   * - INVALL of an empty cache
     - 4,994 cycles; with four writebacks under traffic 5,049 cycles
     - 7,680
   * - lines covered
     - 99.21% (1,253 of 1,263)
     - 90%
   * - branches covered
     - 98.03% (647 of 660)
     - 90%
   * - mutants caught, all modules
     - 29 of 30, one more proved equivalent by the sign-off command
     - 26
   * - mutants caught, control logic
     - 19 of 20, two set aside by rule and redrawn
     - 14

The walk limits were seen to fail on the release 2.0 RTL: the derivative's bench on it fails every run at power-on
(a walk of 260 cycles) and the idle INVALL (9,986 cycles).

Equivalence
~~~~~~~~~~~

In ``d2k-3`` the sign-off's ``equiv`` check proved all 352 outputs, the next states of all 11,295 registers and all
1,608 memory inputs of the final netlist equal to the synthesized netlist. Its ``rtl`` check proved the 352 outputs
equal to the RTL, with 11,199 of the 11,295 next states and 1,496 of the 1,608 memory inputs proved, and 208 of
35,837 compare points resting on 20,000 random cycles, which showed no difference in 64 runs. Both hold with
``scan_en`` at 0 and leave out ``scan_out``. ``make d2k-equivalence``, in the same target, found the final netlist
equivalent to the derivative's RTL in the equivalence checker, with ``scan_en`` held at 0, registers not paired one
to one, and the 20 memories compared at their pins. CI runs the same comparison on the placed netlist.

Own checks
~~~~~~~~~~

``make d2k-own-checks`` runs the project's own checks on the 3.0 layout with the derivative's bench, and ``make
d2k-power-idle-windows`` adds the long idle window at SS and both windows at FF. Both ran in ``d2k-3``.

.. list-table::
   :header-rows: 1

   * - check
     - result in ``d2k-3``
   * - scan shift, final netlist, 1,668 cycles at 10 ns
     - all 8 chains shifted end to end, chains 0 to 6 of 1,412 flops, chain 7 of 1,407 with the lockup latch
   * - control outputs after reset, 3.0 RTL in the four-state simulator
     - none unknown in 600 cycles after both resets were held for 16 cycles
   * - hit latency, from the workload run
     - 7 cycles
   * - SLVT cells
     - 475 of 62,147 standard cells (0.8%)
   * - clock report, SS / FF
     - insertion 275.1 / 155.7 ps, skew of early and late arrivals 50.4 and 65.4 / 30.3 and 40.1 ps, memory lead
       35.6 to 42.0 / 20.4 to 24.8 ps by bank
   * - hold buffers
     - 2,943 cells, 2.19% of the standard-cell area
   * - standard-cell idle power, SS
     - 13.3% (0.720 of 5.426 mW) with the 2,000-cycle window and with the 10,000-cycle window
   * - standard-cell idle power, FF
     - 9.7% (0.830 of 8.537 mW) with either window, not judged

The hold-buffer figure in this table was also taken with the earlier rule of the hold-buffer check, so it leaves
out the held words' delay cells, as described for release 2.0. Under the present rule this layout has 2,997 hold
cells, 2.24% of the standard-cell area (run ``hold-cells``).

Each own check refused its planted case from ``tests/cases/`` in the same run, and the scan length case has a copy
for the derivative's chains (``d2k/cases/scan_wrong_length.f``):

.. list-table::
   :header-rows: 1

   * - planted case
     - line of the check
   * - ``clock_skewed``
     - "skew: clk, 2 pins: early 268.8 ps, late 277.3 ps, limit 80 ps: FAIL"
   * - ``hold_heavy.def``
     - "58.33% of standard-cell area, limit under 10%: FAIL"
   * - ``latency_missing.txt``
     - "no FIGURE hit_latency_cycles in tests/cases/latency_missing.txt: FAIL"
   * - ``latency_slow.txt``
     - "hit latency 11 cycles, limit 9: FAIL"
   * - ``power_busy_idle.txt``
     - "standard-cell idle power 0.720 mW is 99.9% of full load 0.721 mW, limit 15%: FAIL"
   * - ``scan_mux_select_wrong.tcl``
     - "chain 5 from scan_in[5] ends at 0 elements after ... : FAIL"
   * - ``d2k/cases/scan_wrong_length.f``
     - "chain 7, 1406 flops inverting, 119 of 262 bits wrong: FAIL"
   * - ``slvt_heavy.v``
     - "3 of 4 standard cells are SLVT (master suffix _SL), 75.0%, limit 25%: FAIL"
   * - ``xprop_no_reset.f``
     - "in_ready is x at core cycle 16: FAIL"

The sign-off's ``faults`` check of the 3.0 configuration saw all five of its planted faults fail in ``d2k-3``:
``slvt_heavy``, ``hold_heavy``, ``pin_on_wrong_edge``, ``macro_overlap`` and ``supply_pin_open``, each run on the
derivative's file names and memory master.

CI and the planted wrong-edge pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ci`` runs the derivative's lock, design, bench, coverage and mutants checks, then its synthesis, floorplan
and global placement, the floorplan check, the placement checks in both modes with the pin and chain checks, the
equivalence of the placed netlist with the RTL and the sign-off's early check. To see that this stops a bad
landing, a copy of commit 029fcd3 had ``d2k/pins.tcl`` changed to put ``in_valid`` on the east edge, and CI ran on
it from a fresh clone with an empty ``HOME`` (``bash .ci/run``). The RTL checks of all three configurations passed
(in ``ci-2k`` the bench 16 of 16 items, coverage 3 of 3, and mutants 2 of 2 with survivors 24, 107 and 110),
the floorplan check passed (it checks no pins at the floorplan), and the placement check stopped CI with exit
status 2 after 14 minutes::

    check_floorplan: pins: ports by edge, wrong: {in_valid on east}: FAIL
    check_floorplan: 1 failed
    make: *** [Makefile:196: ci] Error 2

Mutants
~~~~~~~

The sign-off's mutants check draws its mutants on the 3.0 RTL. In ``d2k-3`` one mutant of the all-modules draw and
one of the control draw survived. In the CI run ``ci-2k`` on the same RTL (the planted copy above), and in an
earlier whole run of the same commit whose reports were lost with its machine, control mutant 110 survived as well,
where ``d2k-3`` set it aside by rule. The rule's text, that the mutant changes only a RAM's idle pins, unused reads or the order of words, or scan
mode, does not describe mutant 110, so it is answered here as a survivor.

.. list-table::
   :header-rows: 1

   * - mutant
     - place and change
     - outcome
   * - 24
     - ``itc_miss_slot.v`` line 63, slot 10: ``write_slot == predecessor`` inverted in the step that takes a
       waiting slot from ``BLOCKED`` to ``READY``
     - no test, proved harmless: no slot ever waits, by the writeback-order proof on the 3.0 RTL
   * - 107
     - ``itc_bank.v`` line 303, bank 0: bit 6 of ``walk_set`` inverted, the change of mutant 103 of release 1.0
     - no test, proved harmless: the walk-order proof on the 3.0 RTL
   * - 110
     - ``itc_cmd.v`` line 415: the reset value of the ``bank`` counter is 1, the change of mutant 106 of release 1.0
     - no test, proved harmless: the proof of 106 on the 3.0 RTL

The derivative narrows the set, and its tag gains bit 52, so the writeback-order and walk-order harnesses have 3.0
copies with those widths and the 128x64 memory model (``tests/mutants/writeback_order_2k.sv``,
``tests/mutants/walk_quiet_2k.sv``, ``tests/mutants/bank_walk_order_2k.sv``, ``tests/mutants/107_2k.patch``). The
writeback-order copy keeps the lemma vector of release 1.0, so both share one lemma table. The command
processor's harness and the patch of mutant 106 apply to the 3.0 ``itc_cmd.v`` unchanged, five lines lower.

.. list-table::
   :header-rows: 1

   * - proof
     - result
   * - ``make prove-writeback-order-3.0``
     - all 357 lemmas proved in 2,096 s and again in 2,196 s, the 24 lemmas that no slot waits among them. Two
       planted faults, one in tag bit 52 and one in the drain, made it fail, with 356 and 333 of the 357 lemmas
       proved
   * - ``make prove-mutants-3.0``: the quiet inputs of the walking bank over the whole 3.0 block
     - proved in 254 s
   * - the same: mutant 107 at the ports of ``itc_bank``
     - proved by induction in 225 s, cover reached at step 3 in 38 s
   * - the same: mutant 110 at the ports of ``itc_cmd``
     - proved in 19 s, both covers reached (steps 1 and 7) in 34 s

The ``make prove-mutants-3.0`` figures come from one run in the working build at commit 3d8360a. ``make
prove-writeback-order-3.0`` ran in the same build at the same commit and proved all 357 lemmas in 2,196 s. The
2,096 s and the two planted-fault runs come from its first runs, at the commit that added the target, whose logs were
lost with their machine. The planted-fault runs were not repeated.

Limits of the release 3.0 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Tag bit 52 is set apart from the set by ``misses_folded_set`` alone; the random and traffic runs draw
  ``event[9]`` at random and do not count its hits separately.
- Control mutants 107 and 110 and mutant 24 are answered by proofs, not by tests.
- The limits of the 1.1, 1.2 and 2.0 benches above hold for release 3.0 too.

Limits
------

These are not checked, because the interface leaves them open or does not show them:

- which way a fill replaces in the random and traffic phases, and the exact ``HITS``, ``MISSES`` and ECC counts
  there. The directed phases predict and check them exactly;
- the pseudo-LRU state right after the walk, because the first four fills of a set go to its invalid ways and
  write every tree bit before the tree chooses a victim;
- the table contents after a write that got an error response. The bench's memory drops such a write, and the key
  is mapped again before the final comparison;
- whether a register write acknowledged within 30 ns after ``rst_n`` falls was performed once or twice, which no
  register shows.

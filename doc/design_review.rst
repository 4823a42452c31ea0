Design review
=============

The plan was reviewed twice by readers who had no part in it and had only the requirements and the plan. Each
finding below was shown with a failing case. The first review's findings are R1 to R13, the second review's S1 to
S5. A run named here is a run of the testbench (``make sim``), given as its plusargs and the case inside it. Its
result is in the README's table of results.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Writes of one key on different AXI IDs land out of order. A dirty victim's writeback and a later DISCARD
       of the same key complete in reverse, memory keeps the old mapping, and a miss after a SYNC reads it.
     - high
     - A write waits while an earlier write of its key is outstanding, and a command waits until no write of a key
       in its set is outstanding before it reads the set.
     - ``test=commands``, case ``r1_reordered_writes``. Message model.
   * - R2
     - A MOVI fill takes a miss entry that the steering has already promised to a lookup in flight, and the lookup
       then misses with no entry left.
     - high
     - A command fill takes a miss credit from the steering, like a lookup.
     - ``test=commands``, case ``r2_movi_miss_credit``.
   * - R3
     - The number of lookups merged into one miss has no bound, so a waiter count wraps under a long read with
       ``out_ready`` low.
     - high
     - Waiters of all entries plus lookups in flight stay below 64, and the steering stops at that bound.
     - ``test=misses``, case ``r3_waiter_bound``.
   * - R4
     - One held lookup stops every bank, and held lookups of two banks resume together and collide at stage C.
     - high
     - A bank holds a lookup to a locked set in its own hold queue and goes on. Held lookups resume one a cycle on a
       steering grant, in place of a new lookup.
     - ``test=locks``, case ``r4_invall_all_banks``. Pipeline model.
   * - R5
     - A fill that waits for a writeback slot installs the old mapping into a set that MAPTI has just updated.
     - medium
     - A command waits until every miss entry of its set is freed, after its fill's write and keep phase.
     - ``test=commands``, case ``r5_fill_behind_writebacks``. Pipeline model.
   * - R6
     - After a core reset alone, a stale read response is taken as the data of a new miss that reuses its ID.
     - high
     - ``rst_n`` also resets the fabric's side of the AXI port (integration notes), and the block's ready outputs
       stay low in reset.
     - ``test=resets``, case ``r6_reset_with_transfers``.
   * - R7
     - A register write is performed, then the core is reset and drops its acknowledge as a pulse too short for the
       management clock, so the write is acknowledged after being erased or performed twice.
     - high
     - The core's readiness crosses into the management domain. The core acts only on a request that rises after
       its reset, and the management side presents the access again after the reset.
     - ``test=resets``, case ``r7_reset_in_register_write``.
   * - R8
     - A double-bit error cannot tell whether the entry was dirty, so a lost collection change cannot be reported.
     - medium
     - The dirty bit is stored three times, and the error record says whether any copy was set.
     - ``test=ecc``, case ``r8_double_flip_dirty``.
   * - R9
     - About 1,700 flops stay ungated with only six coarse gates, which gives 17 to 22% of full-load power at idle.
     - high
     - The collection table is gated in groups of eight entries and the register file by its writes and counter
       events. Synthesis gates the load enables outside the coarse gates (190 fine gates). The routed-database
       repair moves cells with setup slack to a higher threshold, and the running part of the clock tree that
       leads to no coarse gate is built of small buffers.
     - Idle and full-load power at SS of the routed netlist (``make power-idle``, run ``route-13``): idle is
       14.1% of full load.
   * - R10
     - An RVT clock tree from the south edge reaches the north row with about 405 ps of insertion, over the 350 ps
       limit, and the macros have 24 clock pins, not 20.
     - medium
     - LVT clock cells, clock nets on M5 and above, and the north row flipped so that every macro's clock end
       faces the central band.
     - Clock report after the tree (``make clock-report``, run ``route-13``): 323.7 ps of insertion and
       72.0 ps of skew over 11,197 clock pins, macros included.
   * - R11
     - 50,000 cells do not fit a 215 x 135 um die at 54% next to 11,644 um2 of macros.
     - medium
     - The die is sized from the first synthesis area with scan.
     - First synthesis, recorded in the run record of the first synthesis.
   * - R12
     - Hold into 1,424 macro inputs can use the whole hold-buffer budget of 10% of cell area.
     - medium
     - Macro clock pins arrive 30 to 40 ps before their bank's flops, and hold repair may use the HB delay cells.
     - Hold-buffer area (``make check-hold-buffers``, run ``route-13``): 0.91% of cell area after clock-tree
       repair and 2.16% after routing and the routed-database repair.
   * - R13
     - A registered ready input sends one transfer twice.
     - high
     - A ready input drives only its channel's load enable and queue pop.
     - ``test=backpressure``, case ``r13_ready_toggle``.
   * - S1
     - A lookup delayed in the bank request register by a fill meets a lookup of another bank at stage C, and one
       result is lost.
     - high
     - The steering grants every bank access, fills and command accesses included, so nothing waits in a bank
       request register, and a lookup of a locked set is issued only while its bank's hold queue can take it.
     - ``test=pipeline``, case ``1_fill_collisions``. Pipeline model check of one result at stage E.
   * - S2
     - MOVI of an uncached key deadlocks when its bank's hold queue is full, because its fill would enter the
       bank as a lookup behind its own lock.
     - high
     - A command fill goes from the command processor straight to the miss engine, past the hold queue and the
       lock check, and fills by bank operations.
     - ``test=commands``, case ``2_movi_active_key``. Pipeline model.
   * - S3
     - Held lookups take every egress slot that the miss deliveries need to release the locks.
     - high
     - The egress has 10 slots, a lookup needs two free and a delivery one, so one slot is only for deliveries.
     - ``test=locks``, case ``3_invall_held_lookups``. Pipeline model, which deadlocks without the reserve.
   * - S4
     - A core reset shorter than a management cycle is never seen by the management side, which then waits
       forever for an acknowledge.
     - high
     - The core's readiness includes the reset walk, which the management side sees with ``clk_mgmt`` at 20 MHz or
       more.
     - ``test=resets``, case ``4_short_reset_in_register_access``.
   * - S5
     - Four writeback slots cut miss throughput to a quarter of ``MISS_DEPTH`` over the latency when victims are
       dirty.
     - medium
     - ``MISS_DEPTH`` writeback slots, with the slot number as write ID.
     - ``test=misses``, case ``5_dirty_victims``.

The protocol models found one more case, which the plan did not cover. A MOVI of an uncached key changed the set
while its own fill's miss entry still held the old mapping, and a later lookup merged into that entry and left with
the old mapping after a SYNC. MOVI now drains its set again after its fill. The case is in ``test=pipeline`` with
the other model traces.

Release 1.1 ECO
---------------

The plan of the release 1.1 ECO (design plan, section "Release 1.1 ECO") was reviewed in the same way, and its
findings are E1 to E5. The runs named ``eco-1`` to ``eco-5`` are runs of the ECO stage, recorded in
*Release 1.1 ECO runs* (``runs/eco.rst``), and ``eco-5`` is the one that was signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The write data reaches 256 counter flops on new paths from ``clk_mgmt``. In shift mode at FF they need about
       100 ps of hold at D pins that also end a setup path with 24 ps to spare, and per-endpoint hold repair either
       stops at its endpoint limit or takes that setup slack.
     - high
     - Delay cells go on the management-side registers (``held_data``, ``held_address``, ``held_write``) where
       their paths first enter the new cones, one chain for all counters, and each chain stops before the
       crossing's bound loses more than 20 ps. Setup and the remaining hold are repaired with new cells only.
     - Run ``eco-5``: 27 shared delay cells take the counters' shift hold at FF from -37.1 to +12.2 ps before
       the repair; the sign-off's slack check at every corner.
   * - E2
     - The frozen placement fails if the repair upsizes a start cell and the legalizer moves it.
     - high
     - Start cells are locked and marked don't-touch for the whole ECO, so only new cells are sized and placed.
       Buffering uses new cells.
     - Run ``eco-5``: frozen check, placement kept, ``cells_moved`` and ``cells_resized`` 0. Run ``eco-1`` moved four
       start cells, whose lock did not yet cover the repair.
   * - E3
     - The counters' clock gate opens only on events, so a write with no event never loads the counter, and a patch
       of the D cones alone fails equivalence.
     - high
     - The gate's enable includes the decoded counter write, and the patch copies the enable's cone with the D
       cones.
     - ``test=counters``, case "a write of 0 with no event"; run ``eco-5``: equivalence check.
   * - E4
     - Editing ``rtl/`` in place and adding a frozen table to the release 1.0 configuration breaks the 1.0
       sign-off and the rule that the frozen design rebuilds its database.
     - high
     - RTL, model and bench changes are patches in ``eco/``, applied to a copy. Release 1.1 has its own sign-off
       configuration with the same limits, a frozen table and its own goals.
     - ``make signoff``: both configurations; the 1.0 final DEF keeps its SHA-256.
   * - E5
     - "The same core cycle" cannot be seen at the ports, and a counter can gain several events in one cycle.
     - medium
     - The interface specification states the write window at the ports and the most events per cycle.
     - ``test=counters``: writes during traffic checked against the window, and cycles with two and three events
       across the top.

Release 1.2 metal ECO
---------------------

The plan of the release 1.2 metal ECO (design plan, section "Release 1.2 metal ECO") was reviewed in the same way,
and its findings are P1 to P5. R1 to R4 are faults of release 1.1 that the review of that release found, and
release 1.2 answers them. The run ``metal-1`` is recorded in *Release 1.2 metal ECO runs* (``runs/metal.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - The 1.1 build applies every ``eco/*.patch``, so 1.2 patches there would change the 1.1 synthesis, its patch
       cones would stop on the new register, and release 1.1 would no longer rebuild.
     - high
     - The 1.2 patches stand in ``eco/metal/`` and apply to a copy of the patched 1.1 sources. ``make`` checks
       the 1.0 and 1.1 final DEFs against their released SHA-256 sums before the 1.2 stage starts.
     - ``make metal-start``; clean-checkout rebuild of all three releases
   * - P2
     - The scan trace follows only SDFH SI pins and buffers, so a flop whose scan mux is an AO22 ends the trace
       and ``make scan-shift`` fails before it simulates.
     - high
     - The trace accepts an AO22 whose one product is ``scan_en`` with the chain and whose other is the inverse
       of ``scan_en`` with a functional input, when it drives the D pin of one DFFHQN alone.
     - ``make scan-shift`` on 1.0, 1.1 (unchanged) and 1.2 (one flop longer); planted case
       ``tests/cases/scan_mux_select_wrong.tcl``
   * - P3
     - Clocks route on M5 and above, so the new sink needs M5 and V4, and the 1.1 route script deletes the whole
       wire of a net whose pins change. A frozen list of layers from an M1 to M4 aim fails.
     - high
     - The frozen layers are V5 to V9, M6 to M9 and the pad layer. Nets with wires keep them and only gain or lose
       branches, and every other net is held while the router works.
     - ``eco/metal/check_wires.py`` and the frozen check, run ``metal-1``
   * - P4
     - Stitched next to a ``clk_mgmt`` flop at the head of chain 7, the new flop takes shift hold from a domain
       about 100 ps early at FF through one gate, and no spare hold cell or latch can repair it.
     - high
     - The flop is stitched after the drop record's valid flop, on the same ``clk`` leaf, and ahead of the next
       ``clk`` flop of that chain.
     - shift hold at FF of both scan paths, run ``metal-1``
   * - P5
     - The existing drop-record, ``FAULTS`` and ``ID`` checks fail on release 1.2 as written.
     - medium
     - Their expectations change in the 1.2 bench patch alone. The overflow set is masked by the clearing write,
       since the record already keeps a drop that meets the clear.
     - ``make metal-sim``, ``make sim`` and ``make eco-sim``; planted RTL faults in ``make metal-bench-cases``
   * - R1
     - ``ID`` reads 0x49544301 in releases 1.0 and 1.1, so software cannot tell which counter behaviour it has.
     - medium
     - Bits 7:0 of ``ID`` are the revision, 0x12 from release 1.2 on.
     - ``test=faults``, case "ID carries revision 0x12"
   * - R2
     - The spare flops are not scan flops, so a state element added in metal breaks full scan unless its scan
       mux is built from spare gates.
     - medium
     - The overflow flop's scan mux is a spare AO22 and inverter. A future base-layer release should place scan
       flops as spares.
     - ``make scan-shift``, run ``metal-1``
   * - R3
     - The 1.1 cell budget was raised from 1,570 to 1,700 after run ``eco-5`` missed it.
     - medium
     - The 1.2 goals were set from the plan before the first run: no cell added, removed, moved or resized, and at
       most 39 nets rerouted.
     - goals, run ``metal-1``
   * - R4
     - Bank 0's memory clock lead moved from 39.8 to 40.1 ps at SS in release 1.1 with the clock tree kept, and
       the cause was not traced.
     - low
     - Traced to two wires that the 1.1 setup repair placed on the M6 tracks beside two of bank 0's flop clock
       nets. Release 1.2 changes no clock net but the new sink's leaf, and only by a branch.
     - *Release 1.2 metal ECO runs*, "Bank 0 clock lead"; clock report of run ``metal-1``

Release 2.0, the 1 GHz grade
----------------------------

The plan of the 1 GHz grade (design plan, section "Release 2.0, the 1 GHz grade") was reviewed in the same way, and
its findings are G1 to G5. A second reading of the written plan found V1 to V4. Q1 to Q3 are faults of release
1.2 that the review of that release found. The runs
``g1000-1`` to ``g1000-7`` are recorded in *Release 2.0 layout runs* (``runs/g1000.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The port budgets count from the block's own mean clock arrival, so a new tree 40 ps shorter at SS shifts
       40 ps of the ingress, command and AXI4 neighbours' time into the block, and the outputs move 20 ps earlier
       at FF against minimum budgets of 0, unseen by the block's sign-off.
     - high
     - The chip balances its clock to the 2.0 insertion, which the integration notes give beside 1.2's with the
       differences of the Liberty port arcs. The 2.0 mean arrival is within 2 ps of 1.2's at SS and FF.
     - ``make g1000-mean-arrival`` and ``make g1000-compare-views``, run ``g1000-7``
   * - G2
     - The block's power pins are its M9 straps, which the chip's grid lands on, and the frozen ``pins`` item
       skips supply ports.
     - high
     - M8, V8, M9 and V9 are kept under [frozen] layers, and the LEF comparison checks the supply pins' shapes.
     - frozen ``layers``; ``make g1000-compare-views``, planted case ``make g1000-compare-cases``
   * - G3
     - The outline and 54 +-2% at the floorplan cap standard cells, scan and taps at about 9,170 um2, and a
       synthesis recipe that costs 23% more area fails it.
     - medium
     - The synthesis settings stay those of release 1.0, and every change was judged against the cap. Release
       2.0 takes 8,761 um2 (54.9%) at the floorplan.
     - timing study; floorplan check of run ``g1000-7``
   * - G4
     - Moving the hit decision and the miss search from stage C to E keeps 7 cycles at the ports, so the locked
       bench passes, but a lookup that read the set one cycle before a fill's write then reaches the search after
       the entry is freed and starts a second fill.
     - high
     - No stage moves. The RTL changes are next-state selects and the counters' carry, so the pipeline model, the
       command wait and the miss entry's keep window stand.
     - ``make model`` unchanged; the locked bench at 1 ns
   * - G5
     - A locked pending row ``*`` also lets rows for the 1.x releases stand, and a 1.x sign-off target that checks
       only the exit status passes on SIGNOFF OPEN.
     - high
     - The locked row is ``itc-g1000:*``, and every sign-off target fails on any verdict but SIGNOFF PASS.
     - ``make signoff-verdict-cases`` (planted SIGNOFF OPEN and SIGNOFF FAIL logs)
   * - V1
     - The requirement caps skew at 80 ps across flops and SRAM clock pins. The latest late arrival less the
       earliest early one is 98.8 ps at SS, and common-path credit cannot bring it to 80 ps, since the earliest
       sink's whole path is about 211 ps.
     - medium
     - None to the tree. As in release 1.x, the own clock report judges the early and the late arrivals each
       (55.4 and 69.1 ps at SS) and reports the early-to-late spread, and the timing checks count the derates
       with common-path credit. A reader who takes the mixed figure as the limit counts this as a miss, and it
       stays listed as open.
     - ``make clock-report`` on run ``g1000-7``; sign-off ``clocks``
   * - V2
     - Static IR drop scales with the access rate on a grid whose M8 and M9 cannot change, so a release 1.2 drop
       over 2.55% would exceed 3% at 1 GHz, and the plan gave no figure.
     - medium
     - Measured with the memories' power scaled by 1000/850 (4.12 and 1.42 mW): VDD 2.35%, VSS 2.39%.
     - sign-off ``ir``, run ``g1000-power1`` on the layout of ``g1000-7``
   * - V3
     - The starting utilization of 54.9% is not the requirement's 54%.
     - low
     - None. The outline is release 1.2's, sized at 54% for release 1.0, and the grade keeps it. The grade is held
       to the floorplan check's 54 +-2%.
     - floorplan check of run ``g1000-7``
   * - V4
     - The plan gave a register path 965 ps less its setup time, leaving out the derates on the data and the clock
       spread between far branches, which together take up to about 140 ps.
     - low
     - The plan states the budget with its derates, and the run records give the propagated-clock slack of the
       routed layout (setup +12.0 ps, hold +6.1 ps).
     - whole sign-off of run ``g1000-7``
   * - Q1
     - The mutant that removes the overflow flop's reset survives, and the reset was called invisible at the
       ports without proof.
     - medium
     - Proved: the read is masked by the record's valid bit, and while the record is invalid the flop's next state
       is 0. Two copies of the register file, one without the reset, give equal outputs from any equal state.
     - ``make prove-overflow-reset``, releases 1.2 and 2.0 (induction at depth 1, three covers reached)
   * - Q2
     - The 1.2 routing let the router use M2 to M7 and refused M6 and M7 only afterwards, in the wire check.
     - low
     - A later metal fix gives the router only the layers that its plan allows. Release 2.0 is a base-layer
       release, whose routing uses M2 to M7 as the specification allows.
     - none for release 2.0; recorded for the next metal fix
   * - Q3
     - The 1.2 sign-off lists no planted faults of its own, while the own checks have planted cases behind make
       targets.
     - low
     - The 2.0 configuration lists its own [[fault]] entries for the own checks' planted cases.
     - ``faults`` check of the 2.0 sign-off

Release 3.0, the 2,048-entry derivative
---------------------------------------

The plan of the derivative (design plan, section "Release 3.0, the 2,048-entry derivative") was reviewed in the
same way, and its findings are T1 to T6. S1 to S4 are findings of a review of release 2.0 that the derivative's
work answers. Runs ``d2k-1`` and the trials are recorded in *Layout of the 2,048-entry derivative*
(``runs/d2k.rst``), and the sign-off runs in *Release 3.0 sign-off* (``runs/signoff-d2k.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - The 1.x constraints and several shared scripts name ``fakeram_256x64``. Reused for the derivative, the
       memory derate of 10% matches nothing (about 10.9 ps lost each way on the 218 ps read into the ECC
       registers), synthesis and equivalence read no view of the way memory, the corner libraries stop at the
       unknown master, and the clock report finds 8 of 24 memory clock pins and no lead per bank.
     - high
     - The derivative has its own constraints, whose derate names ``fakeram7_128x64``. Every script that names
       a memory master takes it from ``ITC_WAY_MASTER`` and ``ITC_PLRU_MASTER``, release 1.x's by default, and a
       master without its views fails the script. The frozen 1.0 flow scripts have copies under ``d2k/``.
     - placement check in both modes, no unmatched name (``make d2k-check-place``); ``make d2k-derate-report``:
       239.8 ps, 1.10 times 218 ps, and 228.9 ps with the 1.x constraints, refused; clock report of ``d2k-1``
       with a lead for each bank
   * - T2
     - Scaling 1.x's IR drop by the die's average density gives about 2.7%, but the drop sits at the memories:
       each 128x64 carries twice the current density of a 256x64 and is crossed by half the M8 straps.
     - high
     - The way macros get M5, M6 and M7 straps at half the 1.x pitch. The sign-off's ``ir`` ran on the first
       routed trial.
     - ``make d2k-grid-study`` (memories VSS 2.67% with the 1.x grid, 0.62% with the new one); sign-off ``ir``
       on ``d2k-1``: VDD 1.08%, VSS 1.87%
   * - T3
     - CI lays out only release 1.0, whose inputs are frozen, so a derivative landing with a pin on the wrong
       edge, a constraint that matches nothing or 57% utilization passes CI.
     - high
     - CI's flow stage runs on the derivative: synthesis, floorplan check, global placement with the placement
       checks in both modes and the floorplan and pin checks, equivalence of the placed netlist and
       ``signoff run --early``. Release 1.0's flow stage gave way to it.
     - ``make ci``; a planted wrong-edge pin of the derivative failing ``make ci`` once (see the verification
       record, section "Release 3.0")
   * - T4
     - The bench's ``key_at`` builds keys from ``{set[7:0], bank}``. Narrowed at the index instead of the set, a
       locked case that names set 210 loops until the bench times out.
     - medium
     - The bench patch narrows ``key_at`` at the set, and each locked case that names a set above 127 takes it
       modulo 128, named one by one in the patch's description.
     - the derivative's bench, all 12 runs
   * - T5
     - The bench's walk limit of 270 cycles is not among the expectations that may change, so a derivative whose
       walks still take 256 sets passes.
     - medium
     - The walk limit is 142 cycles and INVALL of an empty cache must end within 7,680 cycles.
     - the derivative's bench on the 2.0 RTL fails every run at power-on (260 cycles) and the idle INVALL (9,986
       cycles)
   * - T6
     - The interface says bits 7:0 of ``ID`` name the function and bits 31:8 never change, so an ``ID`` of the
       derivative's own breaks one rule.
     - low
     - Bits 7:0 stay 0x12, and bits 31:8 name the part: 0x495443 for the 4,096-entry part, 0x49324B for the
       derivative, whose ``ID`` is 0x49324B12. The interface's sentence is amended.
     - runs ``test=faults``, ``test=resets`` and ``test=counters`` of the derivative's bench
   * - S1
     - The DRC of the 2.0 layout rests on one draw, 80 of the die's 400 windows, while release 1.0 had five draws
       covering 178.
     - medium
     - Four further draws on the 2.0 layout (seeds 11 to 14) and on the derivative's, each with its own output
       folder, and the windows each adds counted by ``scripts/drc_windows.py``.
     - *DRC on further draws of the die* (``runs/drc-seeds.rst``)
   * - S2
     - The worst setup path of 2.0 at SS is a command-port input into ``u_cmd.command_reserved``, because the
       command register's strip is released after global placement and the command processor sits at the
       centre.
     - low
     - In the derivative the command register is held in the west strip during global placement, as in 2.0, and
       ``u_cmd.command_reserved`` and the five OR gates of its decode end within 10 um of the west edge. The worst
       command-port setup path at SS, ``cmd_data[104]`` into ``u_cmd.command_reserved``, has +157.1 ps, so the
       path report asks for no further move.
     - *Release 3.0 sign-off*, section "Command port" (run ``d2k-3``)
   * - S3
     - The README's equivalence rows say "proved", while 208 of 35,775 compare points of the sign-off's
       comparison with the RTL rest on 20,000 random cycles.
     - low
     - The rows of 2.0 and 3.0 say which part is proved and which part is simulated.
     - README tables of releases 2.0 and 3.0
   * - S4
     - After release 2.0 the 1.x sign-offs were run again in the working build, not in a clean checkout.
     - low
     - The release record of 3.0 says which sign-offs ran in a clean checkout and which in the working build.
     - release notes, section "Release 3.0"

Mutants without a test
----------------------

Three mutants of the sign-off command's mutants check survive the bench (run ``build/mutproof/signoff``, 29 of 30
over all modules and 18 of 20 in control logic). No port or register shows them, so they are answered by
proofs. The proofs and their limits are described in "Bregenz-ITC verification", section "Mutants".

.. list-table::
   :header-rows: 1
   :widths: 8 37 35 20

   * - mutant
     - change
     - result
     - command and run
   * - 13
     - Writeback slot 6 takes a write that must wait behind an outstanding write of its key as already issued.
     - Not caught, and proved harmless. Commands and dirty entries wait for their set's writes (R1), and a proof
       over the whole block shows that no slot ever waits, so ``BLOCKED`` is unreachable. The proof is split into
       357 lemmas, each proved by one step of induction over listed supports, with the base case checked by a
       bounded model check from the initial state over 15 cycles.
     - ``make prove-mutants PROVE_INVARIANT=writeback_order``, run ``build/prove/writeback_order`` (all 357 lemmas
       proved)
   * - 103
     - Bank 0 walks its sets in another order after reset.
     - Proved equal at the ports of ``itc`` from a start of zeros: the bank by k-induction (546 s), and the
       quiet inputs of the bank during its walk over the whole block (672 s).
     - ``make prove-mutants``, run ``build/mutproof/prove``
   * - 106
     - The command processor's bank counter resets to 1.
     - Proved equal at the ports of ``itc_cmd`` by k-induction (38 s).
     - ``make prove-mutants``, run ``build/mutproof/prove``

Releases 2.0 and 3.0 repeat these three changes in their own RTL: mutants 25, 107 and 110 of release 2.0, and
mutants 24, 107 and 110 of release 3.0. Each was answered by the same proof run on that release's RTL, with
harnesses of the derivative's widths for release 3.0 (*Bregenz-ITC verification*, sections "Release 2.0" and
"Release 3.0").

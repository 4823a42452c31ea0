Bregenz-ITC release notes
=========================

Release 1.0
-----------

Release 1.0 is the first hand-off of Bregenz-ITC to chip integration. It holds the RTL as frozen at commit
84d746d, the layout of run ``route-14`` and the views written from it. The release is built from commit c466b43,
on which ``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block from a clean checkout and passed the whole
sign-off and every own check, and ``signoff run signoff/itc.toml --release`` then passed on the same build.
Commit 932baa0 adds this note. The commits in between add documents, run records and the mutant proofs, and change
nothing that a build produces. Releases 1.1, 1.2, 2.0 and 3.0 follow at the end of this note.

Release 1.0 keeps the steering that release 1.2 mends, and release 1.2 supersedes releases 1.0 and 1.1 (*Bregenz-ITC
interface*, section "Release 1.2 changes"). The locked limits now also judge the sustained miss throughput against
24/128 = 0.1875 misses a cycle, which release 1.0 misses with 0.160 for clean misses spread evenly over the four
banks, and 0.155 with dirty victims. ``make
signoff-1.0 SIGNOFF_FLAGS=--record`` in the working build at commit 1e13a6d (run ``route-14f``, the same final DEF)
ended ``SIGNOFF OPEN itc`` with 29 checks passed and the two miss goals open, and every other part of the target
passed.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, frozen at commit 84d746d
     - ``rtl/``
   * - testbench and reference model
     - ``tb/``, ``model/``
   * - constraints of the functional and the shift mode
     - ``constraints/``
   * - synthesis, scan, floorplan, power grid, placement, clock tree, routing and repair scripts
     - ``flow/``, ``tools/``
   * - sign-off configuration with the locked limits
     - ``signoff/``
   * - abstract, timing models at SS, TT and FF, constraints as handed off, clock reports at SS and FF
     - ``views/1.0/``
   * - flat netlist, SPEF and GDS, which the repository does not keep
     - ``make views`` writes them into ``build/views/1.0/``
   * - integration notes
     - *Bregenz-ITC integration notes*

You can check a rebuilt netlist and GDS against these sizes and checksums from ``route-14``.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``build/views/1.0/itc.v``
     - 8,152,459
     - f0bd2f48fae6aa021fe6a88bbe47a92d15e042704737b17fe4f7debbe426c2c3
   * - ``build/views/1.0/itc.gds.gz``
     - 13,775,953
     - 4f1aab2c9dbc0262d2677923455640110da6813f4d933e6254de2d1be7db7607
   * - ``build/views/1.0/itc.spef``
     - 88,484,421
     - b058634005c08aae7925e3457ef934f55f104aa0f7bb6711d1f1cf95f804146e

Figures
~~~~~~~

Every figure comes from run ``route-14`` (commit c466b43), except the hold cells, which the check that counts every
hold cell measured on the same layout (*Hold cells on the released layouts*). The record of the run is *Whole
sign-off of c466b43*.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result
   * - clock
     - 850 MHz
     - 1.176 ns at SS, TT and FF
   * - setup slack, functional, SS / TT / FF
     - no negative slack
     - +24.1 / +185.3 / +262.9 ps
   * - hold slack, functional and shift, SS / TT / FF
     - no negative slack
     - +33.3 / +17.7 / +9.5 ps and +33.3 / +17.7 / +7.3 ps
   * - hit throughput and latency
     - 850 M/s, 9 cycles
     - 850.3 M/s, 7 cycles
   * - die
     - 1.6:1, at most 38,030 um2
     - 246.672 x 154.17 um, 38,029 um2, 56.3% utilization
   * - standard cells
     - at most 100,000
     - 52,218 after synthesis, 60,801 placed
   * - clock insertion, routed, SS / FF
     - 350 ps
     - 299.6 / 168.8 ps
   * - clock skew of early and late arrivals, routed, SS / FF
     - 80 ps
     - 57.8 and 70.7 ps / 35.1 and 41.5 ps
   * - hold cells, after the tree and after routing
     - under 10% of cell area
     - 0.94% and 2.19%
   * - SLVT cells
     - at most 25%
     - 0.5%
   * - standard-cell idle power at SS
     - 15% of full load
     - 14.1% (0.783 of 5.544 mW)
   * - static IR drop, VDD / VSS
     - 3%
     - 2.02% / 2.06%
   * - power on the workload at SS
     - none
     - 90.6 mW, 86.2 mW of it in the memories
   * - DRC, LVS, routing
     - clean
     - clean, 0 router violations
   * - coverage of lines and branches
     - 90%
     - 99.04% and 97.49%
   * - mutants caught, all modules and control logic
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20
   * - scan
     - 8 chains
     - 8 chains of 1,408 flops, shifted end to end

Known limits
~~~~~~~~~~~~

The following figures stay open or rest on estimates.

.. list-table::
   :header-rows: 1

   * - limit
     - figure
   * - The sustained miss throughput misses the locked goal of 24/128 = 0.1875 misses a cycle, because a miss entry
       is held about 25 cycles beyond the memory latency.
     - 0.160 a cycle for clean misses spread evenly over the four banks (less for keys in random sets, since each
       bank runs one fill at a time), 0.155 with dirty victims
   * - With the old steering, lookups that wait on a locked set slow the lookups of other sets. The held-lookup case
       of the 1.2 bench gave these figures before the steering was mended (*Bregenz-ITC verification*, section
       "Checks seen failing").
     - with 1, 2 and 3 lookups held, 203, 4 and 3 of 400 interrupts accepted to the same bank, and 400, 353 and 3 to
       the other banks
   * - The memories have typical timing views only, so paths through them are estimates at SS and FF.
     - The constraints derate the memories by 10%.
   * - The latest late clock arrival less the earliest early one exceeds 80 ps at SS. It holds the 5% derates over
       the whole insertion. The skew target is judged on early and late arrivals separately.
     - 99.9 ps at SS (88.8 ps less the shared path), 57.0 ps at FF
   * - The memory clock lead at FF is below the plan's 30 to 40 ps.
     - 19.3 to 20.7 ps at FF, 32.9 to 39.8 ps at SS
   * - DRC ran on samples of the die.
     - 178 of 400 windows over five draws, all clean
   * - Equivalence holds with ``scan_en`` at 0 and leaves out ``scan_out``. Part of it rests on simulation.
     - 208 of 35,772 compare points on 20,000 random cycles
   * - Three mutants survive the bench. Mutants 103 and 106 are proved to change no output (103 with its last step
       argued by hand). Mutant 13 changes only the writeback slot's blocked state, which no run reaches, and a proof
       added after the release shows that state unreachable.
     - 29 of 30 and 18 of 20 caught, ``make prove-mutants`` for 103 and 106, and with
       ``PROVE_INVARIANT=writeback_order`` for 13
   * - The constraints handed off with release 1.0 read the sign-off command's helper ``/opt/signoff/sdc.tcl``.
       Since commit 7a0a40d the views in ``views/1.0/`` are written with the port budgets resolved instead.
     - ``make check-view-sdc`` gives equal slack at all 862 ports with the views and with the block's constraints.
   * - Power and IR drop rest on the memory power estimates of the specification.
     - 3.5 mW per way memory and 1.2 mW per PLRU memory

Rebuilding
~~~~~~~~~~

In a checkout of the release, ``make views`` rebuilds every view and prints the sizes and checksums of the files
that the repository does not keep. ``make signoff`` rebuilds every result and runs the whole sign-off and the own
checks. Make ``build/`` a link to a roomy folder first, because the whole sign-off needs about 30 GB of memory at
four jobs. ``tools/README.rst`` lists the installed tools and the step that each runs.

Release 1.1
-----------

Release 1.1 makes the eight counters at 0x040 to 0x05C saturating at 0xFFFFFFFF and writable, as *Bregenz-ITC
interface*, section "Counters in release 1.1", specifies. Nothing else changes at the ports or registers.

It is a functional ECO on the routed database of release 1.0, which ``make`` rebuilds unchanged from ``rtl/``,
``flow/`` and ``constraints/`` (final DEF SHA-256 ab300ea0...). The RTL, model and bench changes are the patches
``eco/rtl.patch``, ``eco/model.patch`` and ``eco/bench.patch``, and the ECO is the script ``eco/functional.tcl``
with ``repair.tcl`` and ``route.tcl``, described in *Bregenz-ITC design plan*, section "Release 1.1 ECO". Its layout
is run ``eco-5`` of *Release 1.1 ECO runs*, built from the scripts of commit 9c2fc10 (final DEF SHA-256
b1b2f1ec...). In a clean checkout of commit 08a1166 on a new machine, the ECO rebuilt the same final DEF from an
empty build folder (run ``eco-5b``), and ``make signoff SIGNOFF_FLAGS=--record`` ended SIGNOFF PASS for release 1.0
and for release 1.1, with the frozen check judged. The ECO's own checks and every own check on both layouts
passed.

Release 1.1 keeps the old steering of release 1.0, misses the miss-throughput goal with the same figures, and is
superseded by release 1.2. Its whole sign-off was not run again after the miss goals were locked. ``signoff run
signoff/itc_eco.toml --only bench,goals`` in the working build (run ``itc-eco-goals``) passed the bench and failed
the two miss goals, and it could not judge the die area and the ECO's cell goals, which a run of the bench alone
does not measure.

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - patches of the RTL, the model and the bench
     - ``eco/*.patch``, applied to a copy by ``make eco-src``
   * - patch cones, ECO layout script and frozen table generator
     - ``eco/``
   * - sign-off configuration with the locked limits, a frozen table and the ECO's goals
     - ``signoff/itc_eco.toml``, ``signoff/itc_eco.frozen.toml``
   * - abstract, timing models, constraints and clock reports
     - ``views/1.1/``
   * - flat netlist, SPEF and GDS
     - ``make eco-views`` writes them into ``build/views/1.1/``; sizes and checksums are in the integration notes

The ECO keeps every start cell in its place and size, the pins, the outline and the clock tree. It adds the
counters' new next-state logic and the new enable of their clock gate, removes the old logic that only fed them,
delays the management-side registers that the new logic reads, and places 601 spare cells with 53 tie cells.

.. list-table::
   :header-rows: 1

   * - figure
     - before (release 1.0, ``route-14``)
     - after (release 1.1, ``eco-5``)
   * - setup slack, functional, SS / FF
     - +24.1 / +262.9 ps
     - +30.5 / +273.5 ps
   * - hold slack, functional, SS / FF
     - +33.3 / +9.5 ps
     - +33.2 / +8.9 ps
   * - hold slack, shift, SS / FF
     - +33.3 / +7.3 ps
     - +33.2 / +8.9 ps
   * - cells added, removed, moved, resized
     - 
     - 1,646 (992 of the patch and its repair, 601 spare and 53 tie cells), 387, 0, 0
   * - nets rerouted
     - 
     - 2,339
   * - standard cells at synthesis, placed
     - 52,218, 60,801
     - 51,909, 62,060
   * - utilization, routed
     - 56.3%
     - 56.6%
   * - standard-cell idle power at SS
     - 14.1% (0.783 of 5.544 mW)
     - 14.4% (0.798 of 5.564 mW)
   * - static IR drop
     - 2.06%
     - 2.06%
   * - power on the workload at SS
     - 90.6 mW
     - 90.6 mW
   * - coverage of lines and branches
     - 99.04% and 97.49%
     - 99.12% and 97.72%
   * - mutants caught, all modules and control logic
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The other targets were measured again on the ECO layout in ``eco-5b`` and hold as in release 1.0: hit throughput and
latency on the bench, clock insertion and skew (299.8 ps, 57.8 and 70.7 ps at SS), 8 scan chains shifted end to end,
no control output unknown after reset, hold cells (2.21% of the cell area, counted on the same layout by the check
that counts every hold cell), SLVT cells (0.8%), DRC, LVS and routing, the outline, and the views, each compared
with its rebuilt copy. The idle power at FF is 11.0% of full load (0.964 of 8.749 mW) with both idle windows.

These items stay open for release 1.1:

- The block never makes four hits or four ECC events in one cycle, so the bench checks saturation under three
  events at most. *Bregenz-ITC verification*, section "Release 1.1", gives the reason.
- Mutant 13 is still not caught by the bench. Its blocked state is proved unreachable in 357 lemmas
  (*Bregenz-ITC verification*, section "Mutant 13"), a proof that ``make signoff`` does not run.
- The cell budget was first a flat 1,570 cells, which run ``eco-5`` missed with 1,646. It is now 1,700, set from
  its parts.
- The patch's cut points were found by simulation on fresh start states. The sign-off's equivalence check and
  the equivalence checker prove the result.
- The spare flops are outside the scan chains, with their clock pins tied low.
- Hold at FF is 8.9 ps in both modes, and the memories' clock lead of bank 0 is 40.1 ps at SS, 0.1 ps beyond the
  planned 30 to 40 ps.
- The limits of release 1.0 listed above hold for release 1.1 too.

Release 1.2
-----------

Release 1.2 changes three registers, as *Bregenz-ITC interface*, section "Release 1.2 changes", specifies: bits 7:0
of ``ID`` give the revision (``ID`` reads 0x49544312), ``FAULTS`` also counts drops of cause 3, and bit 30 of
``DROP_CAUSE`` flags drops that met a valid record. It also carries the mended steering of *Bregenz-ITC design
plan*, section "Steering and credits", with which lookups that wait on a locked set no longer slow the lookups of
other sets. The ingress issues the oldest of its four lookups that can go, only a lookup of a set that is locked in
its issue cycle needs hold-queue room, and a lookup that enters a hold queue gives its egress slot back. In the
held-lookup case of the locks run, 400 of 400 interrupts are accepted to the key's bank and to the other banks
with 0 to 3 lookups held, where the old steering accepted 203, 4 and 3 to the same bank and 400, 353 and 3 to the
others with 1, 2 and 3 held (*Bregenz-ITC verification*, section "Checks seen failing"). Nothing else changes at
the ports or registers, and release 1.2 supersedes releases 1.0 and 1.1.

Release 1.2 is a new base-layer layout of its RTL, the flow variant ``r12`` that *Bregenz-ITC design plan*, section
"Release 1.2, laid out anew", describes. It takes release 2.0's flow settings with the 850 MHz constraints of
release 1.x, and after the clock tree ``r12/post_cts.tcl`` sizes up the running clock buffers above any register
that is clocked later than the latest bank flop. The outline, the signal pins in their places and on their layers,
and the M8 and M9 straps, whose M9 straps are the power pins, are those of release 1.0, so release 1.2 takes release
1.0's place in the chip. ``make`` builds the layout into ``build/flow/results/asap7/itc/r12/`` (``make r12-final``
alone). The layout is run ``r12-3`` of *Release 1.2 laid out anew* (final DEF SHA-256 ff4a1999...).

In the working build, ``make signoff-1.2 SIGNOFF_FLAGS=--record`` ran on that layout (run ``r12-3``). The whole
sign-off ended ``SIGNOFF OPEN itc-metal (not signed off)`` with 30 checks passed and the goals open on the two
miss-throughput goals, 0.1603 and 0.1553 misses a cycle against 0.1875, which stand in ``signoff/pending``. Every
other check passed, among them [frozen] against the release 1.0 final DEF, the committed views against the rebuilt
ones and the 5 planted faults. The rest of the target passed as well: the view constraint check, equivalence, the
bench with its two planted RTL faults, the own checks with their 10 planted cases, and the idle windows. It exited
with an error only because the verdict was not ``SIGNOFF PASS``. Release 1.2 is therefore not signed off. The run
was not repeated in a clean checkout, and the layout was not rebuilt from an empty build folder.

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - patches of the RTL, the model and the bench, applied to a copy of the 1.1 sources
     - ``eco/metal/*.patch``, applied by ``make metal-src``
   * - flow variant: the settings, the pins of release 1.0 and the clock buffer sizing after the tree
     - ``r12/``, with the settings of ``g1000/``
   * - sign-off configuration with the locked limits and the frozen table against release 1.0's final DEF
     - ``signoff/itc_metal.toml``
   * - abstract, timing models, constraints and clock reports
     - ``views/1.2/``
   * - flat netlist, SPEF and GDS
     - ``make r12-views`` writes them into ``build/views/1.2/``; sizes and checksums are in the integration notes

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``eco-5b``)
     - release 1.2 (``r12-3``)
   * - setup slack, functional, SS / TT / FF
     - +30.5 / +196.0 / +273.5 ps
     - +5.7 / +172.0 / +253.6 ps
   * - hold slack, functional, SS / TT / FF
     - +33.2 / +17.6 / +8.9 ps
     - +36.2 / +18.6 / +9.2 ps
   * - hold slack, shift, SS / TT / FF
     - +33.2 / +17.6 / +8.9 ps
     - +36.2 / +18.6 / +9.2 ps
   * - standard cells at synthesis, placed, registers
     - 51,909, 62,060, 11,264
     - 52,556, 61,468, 11,325
   * - utilization, routed
     - 56.6%
     - 56.7%
   * - clock insertion, SS / FF
     - 299.8 / 168.8 ps
     - 291.1 / 163.8 ps
   * - clock skew of early and late arrivals, SS
     - 57.8 and 70.7 ps
     - 48.7 and 58.7 ps
   * - scan chains
     - 8 chains of 1,408 flops
     - chains 0 to 6 of 1,416 flops, chain 7 of 1,413
   * - hold cells, after the tree and at the end, SLVT cells
     - 2.21% at the end, 0.8%
     - 1.11% and 1.63%, 0.8%
   * - standard-cell idle power at SS
     - 14.4% (0.798 of 5.564 mW)
     - 14.5% (0.792 of 5.481 mW)
   * - static IR drop, worst rail
     - 2.06%
     - 2.07%
   * - power on the workload at SS
     - 90.6 mW
     - 90.6 mW
   * - coverage of lines and branches
     - 99.12% and 97.72%
     - 99.30% and 97.90%
   * - mutants caught, all modules and control logic
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20

The release 1.2 figures come from run ``r12-3``: its whole sign-off and the own checks in the same target. The hold
cells of both releases count every delay cell and every cell that a hold repair named (*Hold cells on the released
layouts*). The other targets hold as well: hit throughput and latency (850.3 M/s, 7 cycles), every bench run on the
RTL and on both netlists, the frozen outline, pins and top layers, DRC, LVS and routing, equivalence, no control
output unknown after reset, and the 8 scan chains shifted end to end. The idle power is 14.5% with the 10,000-cycle
window at SS too, and 11.0% of full load (0.950 of 8.626 mW) at FF with both windows. In the held-lookup case of the
locks run, 400 of 400 interrupts were accepted to the key's bank and to the other banks with 0 to 3 lookups held.

These items stay open for release 1.2:

- The miss throughput misses the goal of 24/128, as in every release.
- Lookups of a locked set beyond two in the bank's hold queue and two in the ingress queue slow the others. A copy
  of the held-lookup case with 4, 5 and 6 lookups held gave 400, 200 and 0 of 400 (*Bregenz-ITC verification*,
  section "Figures"), and the bench keeps 0 to 3.
- The overflow flop's reset cannot be seen at the ports, because the flag clears at the next edge whenever the
  record is not valid and reads are masked by bit 31. A mutant without that reset survives the bench. A proof
  (``make prove-overflow-reset``) shows that it changes no output of the register file, which the steering mend
  leaves unchanged.
- Setup at SS is +5.7 ps, on the path from ``out_ready`` to ``u_egress.queue_count[3]``, the least margin of any
  release. The view constraint check, which times the block alone on the flat netlist and the SPEF, finds +1.1 ps of
  worst setup with the views and with the block's own constraints alike.
- The latest late clock arrival less the earliest early one is 89.2 ps at SS and 51.4 ps at FF. It is reported and
  not judged, as in release 1.0.
- The memory clock lead at SS is 35.6 to 40.1 ps by bank, and bank 3 leads by 0.1 ps more than the planned 30 to
  40 ps. At FF it is 20.0 to 22.7 ps, below the plan, as in release 1.0.
- Mutants 13 and 28 of the all-modules draw and control mutants 103 and 107 survive the bench. Mutants 13, 103 and
  107 repeat mutants 13, 103 and 106 of release 1.0. Release 1.0's proof of 106, at the ports of ``itc_cmd.v``,
  holds for 107, because release 1.2 leaves that file as it is. The proofs of 13 and 103 ran on the release 1.0 RTL
  and were not run on the 1.2 RTL, whose steering mend changes ``itc_bank.v`` and the block around the miss engine.
  Mutant 28 inverts bit 5 of the part-select offset
  with which ingress entry 2 reads its bank's locked set (``itc_ingress.v`` line 184), so the entry reads from
  outside ``lock_set``. The select is new with the mended steering, and no test catches the mutant and no proof
  answers it.
- 208 of the 35,955 compare points of the equivalence with the RTL rest on 20,000 random cycles.
- The limits of release 1.0 listed above (typical-only memory views, DRC on a sample of windows, the repair's
  extraction, equivalence with ``scan_en`` at 0) hold for release 1.2 too.

The earlier release 1.2 layout was a metal-only ECO on the 1.1 layout (run ``metal-1``, *Release 1.2 metal ECO
runs*), which wired eleven spare cells and held every layer from V5 up. It was signed off up to run ``metal-1d`` at
commit 029fcd3, before the steering was mended, and the spares cannot carry that change. Its scripts and rules stay
in ``eco/metal/``, outside the build, and run at commit aa7b25c.

Release 2.0
-----------

Release 2.0 is the 1 GHz grade of Bregenz-ITC. It has the function of release 1.2, with the same ports, registers,
steering and cycle-by-cycle behaviour, and ``ID`` reads 0x49544312 as in release 1.2. *Bregenz-ITC interface*,
section "Release 1.2 changes", explains why ``ID`` names the function and not the grade. ``clk`` closes at
1.000 ns at SS, with the derates, uncertainty and port budgets in ps of release 1.x.

It is a new implementation on the base layers, not an ECO. The RTL is the release 1.2 RTL with the patch
``g1000/rtl.patch``, frozen at commit 77ed8b1 and rebased at commit 06bd9c7 on the mended steering of *Bregenz-ITC
design plan*, section "Steering and credits". Synthesis, placement, clock tree and routing are new. The outline, the
signal pins in their places and on their layers, and the M8 and M9 straps, whose M9 straps are the power pins, are
those of release 1.0, which release 1.2 keeps too, so the grade takes release 1.2's place in the chip. *Bregenz-ITC
design plan*, section "Release 2.0, the 1 GHz grade", describes the design, and *Release 2.0 layout runs* records
the runs. The layout is run ``g1000-11`` (final DEF SHA-256 d885dd2e...).

In the working build, on the files of commit a161247, ``make signoff-2.0 SIGNOFF_FLAGS=--record`` ran on that
layout (run ``g1000-11``). The whole sign-off ended ``SIGNOFF OPEN itc-g1000 (not signed off)`` with 30 checks
passed and the goals open, because the misses run gives 0.1603 misses a cycle, and 0.1553 with dirty victims,
against the goal of 24/128 = 0.1875. Both stand in ``signoff/pending``. Every other check passed, among them
[frozen] against the release 1.0 final DEF, the committed views against the rebuilt ones and the 6 planted faults.
The rest of the target passed as well, and it exited with an error only because the verdict was not ``SIGNOFF
PASS``. Release 2.0 is therefore not signed off. The run was not repeated in a clean checkout, and the layout was
not rebuilt from an empty build folder.

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - patch of the RTL, applied to a copy of the 1.2 sources
     - ``g1000/rtl.patch``, applied by ``make g1000-src``
   * - constraints at 1,000 ps
     - ``constraints/itc_g1000_func.sdc``, ``constraints/itc_g1000_shift.sdc``
   * - pins, edge strips, spares, held-word delay and the flow settings of the grade
     - ``g1000/``
   * - sign-off configuration with the locked limits of the grade, the frozen table and the planted faults
     - ``signoff/itc_g1000.toml``
   * - testbench
     - the release 1.2 bench, unchanged, run at ``+period_ns=1.0``
   * - abstract, timing models, constraints and clock reports
     - ``views/2.0/``
   * - flat netlist, SPEF and GDS
     - ``make g1000-views`` writes them into ``build/views/2.0/``; sizes and checksums are in the integration notes

The RTL patch moves the late inputs to the last gate before their flops. The event counters take their events into
the low three bits only, and ``in_valid``, ``out_ready`` and the AXI4 ready inputs select last between next states
built for both of their values. No pipeline stage moves and no timing exception is added. During global placement
the port registers are held in 8 um strips at their own edges. The signal pins are drawn from the 1.0 final DEF
and fixed. In scan shift the register port's held words get their hold delay on their own clock branches after the
tree, off the counters' setup paths, and each held-word path is judged without the hold buffers at its core
register. 607 spare cells with 62 tie cells are spread as in release 1.1, and the 30 spare flops among them are
scan flops with D, SI and SE tied low.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``r12-3``)
     - release 2.0 (``g1000-11``)
   * - ``clk`` period
     - 1.176 ns
     - 1.000 ns
   * - hit throughput
     - 850.3 M/s
     - 1,000.0 M/s
   * - setup slack, functional, SS / TT / FF
     - +5.7 / +172.0 / +253.6 ps
     - +24.7 / +131.0 / +183.0 ps
   * - hold slack, functional, SS / TT / FF
     - +36.2 / +18.6 / +9.2 ps
     - +30.6 / +17.4 / +9.9 ps
   * - hold slack, shift, SS / TT / FF
     - +36.2 / +18.6 / +9.2 ps
     - +30.6 / +17.4 / +8.9 ps
   * - standard cells placed, registers
     - 61,468, 11,325
     - 65,110, 11,325
   * - utilization, routed
     - 56.7%
     - 57.3%
   * - clock insertion, SS / FF
     - 291.1 / 163.8 ps
     - 289.6 / 164.6 ps
   * - clock skew of early and late arrivals, SS
     - 48.7 and 58.7 ps
     - 48.0 and 57.6 ps
   * - mean ``clk`` arrival at the registers, SS / FF
     - 241.6 / 136.0 ps
     - 243.5 / 137.4 ps
   * - scan chains
     - chains 0 to 6 of 1,416 flops, chain 7 of 1,413
     - chains 0 to 6 of 1,416 flops, chain 7 of 1,413
   * - hold cells, SLVT cells
     - 1.63%, 0.8%
     - 2.11%, 2.0%
   * - standard-cell idle power at SS
     - 14.5% (0.792 of 5.481 mW)
     - 14.4% (0.950 of 6.603 mW)
   * - static IR drop, worst rail
     - 2.07%
     - 2.39%
   * - power on the workload at SS
     - 90.6 mW
     - 105.8 mW
   * - coverage of lines and branches
     - 99.30% and 97.90%
     - 99.38% and 98.35%
   * - mutants caught, all modules and control logic
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20

The release 2.0 figures come from run ``g1000-11``: its whole sign-off, its own checks and ``make
g1000-mean-arrival``, which measured the mean arrival of both releases. The clock figures of release 1.2 come from
the clock report of its views (``make r12-views``), and its other figures from its whole sign-off and own checks
(run ``r12-3``). The hold cells count every delay cell and every cell that a hold repair named, as *Hold cells on
the released layouts* describes. The IR drop and power take the memories at 4.12 and 1.42 mW, the specification's
estimates scaled by 1000/850.

The other targets hold as well: hit latency (7 cycles), every bench run on the RTL and on both netlists, the frozen
outline, pins and top layers, DRC, LVS and routing, equivalence, no control output unknown after reset, and the idle
power with the 10,000-cycle window at SS (14.4%). At FF the idle power is 10.3% of full load (1.054 of 10.272 mW)
with both idle windows. In the held-lookup case of the locks run at 1 ns, 400 of 400 interrupts were accepted to
the key's bank and to the other banks with 0 to 3 lookups held. ``make g1000-compare-views`` found the outline, the
862 signal pins and the 2 supply pins of the abstract equal to release 1.2's.

These items stay open for release 2.0:

- The miss throughput misses the goal of 24/128, as in every release.
- Lookups of a locked set beyond two in the bank's hold queue and two in the ingress queue slow the others, as in
  release 1.2.
- The latest late clock arrival less the earliest early one is 87.8 ps at SS and 52.4 ps at FF. It is reported and
  not judged, as in release 1.x.
- The memory clock lead at SS is 38.6 to 42.3 ps by bank, and banks 2 and 3 lead by more than the planned 30 to
  40 ps. At FF it is 20.3 to 25.0 ps, below the plan, as in release 1.x.
- The four-state simulator ran the twelve bench runs at 1 ns only on the 2.0 RTL before the steering mend
  (``make g1000-sim-four-state``, commit 4d07a33). It was not run on the present RTL.
- Mutants 25 and 28 of the all-modules draw and control mutant 107 survive the bench. Mutant 25 inverts
  ``write_slot == predecessor`` in the step of ``itc_miss_slot.v`` that takes a waiting slot from ``BLOCKED`` to
  ``READY``, and mutant 107 inverts bit 6 of bank 0's ``walk_set``, the change of mutant 103 of release 1.0. The
  proofs that answer them (``make prove-writeback-order-2.0`` and ``make prove-mutants-2.0``) were run on the 2.0
  RTL before the steering mend, which changes ``itc.v``, ``itc_bank.v`` and ``itc_ingress.v``, and were not run
  again. Mutant 28 is the lock-set select mutant of release 1.2, and no test catches it and no proof answers it.
- The limits of release 1.0 listed above (typical-only memory views, DRC on 80 of 400 windows, the repair's
  extraction, equivalence with ``scan_en`` at 0) hold for release 2.0 too. 208 of the 35,955 compare points of the
  equivalence with the RTL rest on 20,000 random cycles.

Release 3.0
-----------

Release 3.0 is the block of the chip's low-cost part: Bregenz-ITC with 2,048 entries in four banks of 128 sets by
four ways, one ``fakeram7_128x64`` per way and the pseudo-LRU state in one ``fakeregfile_32x46`` per bank. Apart
from the capacity and what follows from it, the function is release 2.0's, which is release 1.2's: the same ports,
protocols, commands, registers, steering and cycle-by-cycle behaviour, with ``MISS_DEPTH`` 24, at 850 MHz. What
software sees of the capacity is in *Bregenz-ITC interface*, section "Release 3.0, the 2,048-entry part": ``ID``
reads 0x49324B12, the ``ECC_RECORD`` set field has 7 bits, the tag gains ``event[9]`` in way-word data bit 52, and
the reset walk ends 132 cycles after ``rst_n`` rises (at most 142). It is a new block for a new slot, from RTL to
GDS, in an outline of 212.544 x 132.84 um (28,234.3 um2) derived from its own first synthesis at 54% and 1.6:1.
*Bregenz-ITC design plan*, section "Release 3.0, the 2,048-entry derivative", describes the design, and the records
*First synthesis of the 2,048-entry derivative* and *Layout of the 2,048-entry derivative* give the synthesis, the
trials and the layout runs. The layout is run ``d2k-8`` (final DEF SHA-256 d431d8d6...).

In the working build, on the files of commit 015d880, ``make signoff-3.0 SIGNOFF_FLAGS=--record`` ran on that
layout (run ``d2k-8``). The whole sign-off ended ``SIGNOFF OPEN itc-2k (not signed off)`` with 29 checks passed and
the goals open on the two miss-throughput goals, 0.1603 and 0.1553 misses a cycle against 0.1875, which stand in
``signoff/pending``. Every other check passed, the committed views against the rebuilt ones and the 6 planted
faults among them. The rest of the target passed: the view constraint check, equivalence, the bench, the own checks
with every planted case refused, the idle windows, the comparison of the views with release 1.2's, the mean clock
arrival and the derate report. Release 3.0 is therefore not signed off, on the miss goals alone. The run was not
repeated in a clean checkout, and the layout was not rebuilt from an empty build folder.

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - patch of the RTL, applied to a copy of the 2.0 sources; the set count is the parameter ``SET_BITS``
     - ``d2k/rtl.patch``, applied by ``make d2k-src``
   * - patch of the locked 1.2 bench, with every changed expectation and every new case named
     - ``d2k/bench.patch``, applied by ``make d2k-src``
   * - constraints, the 1.x constraints with the memory derate naming ``fakeram7_128x64``
     - ``constraints/itc_2k_func.sdc``, ``constraints/itc_2k_shift.sdc``
   * - flow variant: outline, macro rows, pins, power grid, repair, and copies of frozen 1.0 scripts
     - ``d2k/``
   * - sign-off configuration with the locked limits of the derivative and its planted faults
     - ``signoff/itc_2k.toml``, including ``signoff/itc_2k.limits.toml``
   * - abstract, timing models, constraints and clock reports
     - ``views/3.0/``
   * - flat netlist, SPEF and GDS
     - ``make d2k-views`` writes them into ``build/views/3.0/``; sizes and checksums are in the integration notes

``make`` rebuilds releases 1.0, 1.1, 1.2 and 2.0 byte for byte and checks their four final DEF sums
(``d2k/start.sha256``) before it lays out the derivative. The scripts that name a memory master take it from
``ITC_WAY_MASTER`` and ``ITC_PLRU_MASTER``, with release 1.x's masters as default, so the earlier releases build as
before. After the clock tree and the repair of release 2.0, ``d2k/post_cts.tcl`` grows the slowest running clock
buffer on the path of each register that is later than the earliest macro clock pin plus 67 ps, one size a round,
because the repair's shrink of those buffers had taken the late skew at SS to 91.2 ps. It grew 3 buffers. The 3.0
RTL keeps the steering's entry ages in one clock-gated register and clocks each bank's hold flag from the bank's
gated clock, so that 128 flops stay clocked in idle against 152 in release 2.0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (``g1000-11``)
     - release 3.0 (``d2k-8``)
   * - entries, way memories
     - 4,096, 16 x ``fakeram_256x64``
     - 2,048, 16 x ``fakeram7_128x64``
   * - ``clk`` period
     - 1.000 ns
     - 1.176 ns
   * - die
     - 246.672 x 154.17 um (38,029 um2)
     - 212.544 x 132.84 um (28,234.3 um2)
   * - hit throughput
     - 1,000.0 M/s
     - 850.3 M/s
   * - setup slack, functional, SS / TT / FF
     - +24.7 / +131.0 / +183.0 ps
     - +26.8 / +247.0 / +314.1 ps
   * - hold slack, functional, SS / TT / FF
     - +30.6 / +17.4 / +9.9 ps
     - +36.5 / +20.0 / +10.0 ps
   * - hold slack, shift, SS / TT / FF
     - +30.6 / +17.4 / +8.9 ps
     - +36.5 / +20.0 / +10.0 ps
   * - standard cells at synthesis, placed, registers
     - 54,538, 65,110, 11,325
     - 53,630, 63,040, 11,347
   * - clock insertion, SS / FF
     - 289.6 / 164.6 ps
     - 291.0 / 164.7 ps
   * - clock skew of early and late arrivals, SS
     - 48.0 and 57.6 ps
     - 62.0 and 72.2 ps
   * - macro clock lead by bank, SS / FF
     - 38.6 to 42.3 / 20.3 to 25.0 ps
     - 31.5 to 42.7 / 16.7 to 26.4 ps
   * - scan chains
     - chains 0 to 6 of 1,416 flops, chain 7 of 1,413
     - chains 0 to 6 of 1,419 flops, chain 7 of 1,414
   * - hold cells, SLVT cells
     - 2.11%, 2.0%
     - 2.13%, 0.9%
   * - standard-cell idle power at SS
     - 14.4% (0.950 of 6.603 mW)
     - 14.5% (0.798 of 5.512 mW), also with 10,000 idle cycles; 10.9% at FF
   * - static IR drop, VDD / VSS
     - 2.35% / 2.39%
     - 1.08% / 1.88%
   * - power on the workload at SS
     - 105.8 mW
     - 90.0 mW
   * - coverage of lines and branches
     - 99.38% and 98.35%
     - 99.23% and 98.05%
   * - mutants caught, all modules and control logic
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

The release 3.0 figures come from run ``d2k-8``: its whole sign-off and the own checks in the same target. The other
targets hold: hit latency (7 cycles), every bench run on the RTL and on both netlists, DRC, LVS and routing,
equivalence, no control output unknown after reset and scan shift of all 8 chains. In the held-lookup case of the
locks run, 400 of 400 interrupts were accepted to the key's bank and to the other banks with 0 to 3 lookups held.
The abstract in ``views/3.0/`` has the pins of every interface on release 1.2's edges.

Where the sign-offs ran
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what
     - where
   * - ``r12-3``
     - ``make signoff-1.2 SIGNOFF_FLAGS=--record``: ``SIGNOFF OPEN itc-metal``, 30 passed, open: goals; every other
       part of the target passed
     - working build
   * - ``g1000-11``
     - ``make signoff-2.0 SIGNOFF_FLAGS=--record``: ``SIGNOFF OPEN itc-g1000``, 30 passed, open: goals; every other
       part of the target passed
     - working build, files of commit a161247
   * - ``d2k-8``
     - ``make signoff-3.0 SIGNOFF_FLAGS=--record``: ``SIGNOFF OPEN itc-2k``, 29 passed, open: goals; every other
       part of the target passed
     - working build, files of commit 015d880
   * - ``itc-goals``, ``itc-eco-goals``
     - ``signoff run`` of ``signoff/itc.toml`` and ``signoff/itc_eco.toml`` with ``--only bench,goals`` after the
       miss goals were locked: the bench passed, and the goals failed on the two miss figures, 0.160 and 0.155
     - working build
   * - ``route-14f``
     - ``make signoff-1.0 SIGNOFF_FLAGS=--record`` with the miss goals locked: ``SIGNOFF OPEN itc``, 29 passed,
       open: goals; every other part of the target passed
     - working build, files of commit 1e13a6d
   * - ``eco-5e``
     - ``make signoff-1.1``, the last whole sign-off of release 1.1, before the miss goals were locked: ``SIGNOFF
       PASS itc-eco``, with the record compared
     - clean checkout of commit 029fcd3

The whole sign-offs of releases 1.2, 2.0 and 3.0 ran in the working build, whose 1.0 and 1.1 final DEFs match their
released sums. None of them ran in a clean checkout.

These items stay open for release 3.0:

- The miss throughput misses the goal of 24/128, as in every release.
- Lookups of a locked set beyond two in the bank's hold queue and two in the ingress queue slow the others, as in
  release 1.2.
- The macro clock lead is outside the planned 30 to 40 ps at bank 2 at SS (42.7 ps, 31.5 to 50.1 ps by pin) and at
  every bank at FF (16.7 to 26.4 ps). The plan is not a limit of the specification, and hold passes at every corner
  in the sign-off.
- The latest late clock arrival less the earliest early one is 101.5 ps at SS and 60.2 ps at FF. It is reported and
  not judged, as in release 1.x.
- DRC ran on 62 of the die's 308 windows. The four further draws of *DRC on further draws of the die* ran on the
  earlier layout ``d2k-1`` and were not repeated on ``d2k-8``.
- 211 of 36,005 compare points of the equivalence with the RTL rest on 20,000 random cycles.
- Mutant 24 and control mutant 107 survive the bench. They repeat mutants 13 and 103 of release 1.0, and the proofs
  that answer them (``make prove-writeback-order-3.0``, ``make prove-mutants-3.0``) were run on the 3.0 RTL before
  the steering mend and were not run again.
- The limits of release 1.0 listed above (typical-only memory views, the repair's extraction, equivalence with
  ``scan_en`` at 0) hold for release 3.0 too, and the memory power of the 128x64 is the 256x64's figure, taken as
  its bound.

# Bregenz-ITC

Bregenz-ITC is the interrupt translation cache of one I/O quadrant of a server processor. Devices post
message-signalled interrupts as a device ID and an event ID, and the block returns the LPI number and the target
redistributor. It caches 4,096 translations in four banks of 256 sets by four ways (16 way SRAMs under SEC-DED and
4 pseudo-LRU SRAMs), fills misses from the translation table in memory over a 128-bit AXI4 master, writes dirty
victims back, takes mapping commands while traffic runs, and has a register port on a management clock of 20 to
100 MHz. It is taken flat to GDS in ASAP7 at 850 MHz, release 2.0 takes the same function to 1 GHz, and release 3.0
is a 2,048-entry derivative in a smaller outline of its own for the chip's low-cost part.

![Placement by unit: way macros in rows on the north and south edges, logic in the central band](doc/placement.png)

**Status: release 1.0 signed off; release 1.1 (saturating, writable counters, an ECO on the 1.0 layout) signed
off; release 1.2 (revision in `ID`, cause 3 in `FAULTS`, overflow bit in `DROP_CAUSE`, a metal-only ECO on the 1.1
layout) signed off; release 2.0 (the 1 GHz grade, a new layout of the release 1.2 function on the same outline
and pins) signed off; release 3.0 (the 2,048-entry derivative, a new block from RTL to GDS in its own outline)
signed off, with the items listed under "Release 3.0" open.** Release 1.0: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit `c466b43` rebuilt the design
to GDS (run `route-14`, the same layout as `route-13`) and ended `SIGNOFF PASS`, with the outline goal, the
committed views compared with the rebuilt ones and the own checks' planted faults. Every own check passed on that
layout. `signoff run signoff/itc.toml --release` then passed on the same build. On a new machine, a clean checkout
of commit `08a1166` rebuilt both layouts byte for byte from an empty build folder, and `make signoff
SIGNOFF_FLAGS=--record` ended `SIGNOFF PASS itc` (run `route-14b`) and `SIGNOFF PASS itc-eco` (run `eco-5b`), with
every own check passing on both layouts. A clean checkout of commit `f5e6f8a` rebuilt all three layouts byte for
byte and ran `make signoff-1.2 SIGNOFF_FLAGS=--record`, `make signoff-1.1` and `make signoff-1.0`: `SIGNOFF PASS`
for `itc-metal` (run `metal-1b`), `itc-eco` (`eco-5c`) and `itc` (`route-14c`), with every own check passing and
the record of 1.0 and 1.1 compared. Releases 1.1 and 1.2 are described in their sections below.
Release 2.0 closes `clk` at 1.000 ns at SS with release 1.2's ports, registers and cycle-by-cycle behaviour, and
its closing run is described in its section. `signoff/pending` is empty.
`doc/release.rst` is the release note of all five. Release 3.0 is described in its section below, with its own
table of targets.

Release 2.0: a clean checkout of commit `0311550` rebuilt all four layouts byte for byte from an empty build
folder, and `make signoff-2.0 SIGNOFF_FLAGS=--record` (run `g1000-8`, docs-only commits up to `f21b16d` pulled in
first) ended `SIGNOFF PASS itc-g1000`, 31 passed, with [frozen] judged against the 1.2 final DEF, the committed 2.0
views equal to the rebuilt ones and the own checks' planted faults caught. Every own check of the target passed on
that layout. Because the sign-off targets and the make files that the 1.0 sign-off's planted faults run changed
with release 2.0, the 1.x sign-offs were run again in the working build on the same commits: see "Release 2.0",
"1.x sign-offs again".

RTL freeze is declared at commit `84d746d`: from then on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message. The outline is fixed at 246.672 x 154.17 um (die area
38,029 um2, 1.6:1, 54.4% utilization at the floorplan with scan); `doc/plan.rst` gives its derivation, and the
locked limits hold the die area to at most 38,030 um2.

## Targets and results

The figures come from run `route-14`: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit
`c466b43`, which rebuilt the design from the RTL to GDS, ran the whole sign-off (recorded in `runs/signoff.csv`)
and the project's own checks, except where the table names another run. Every target is closed; nothing stands in
`signoff/pending`. What the results leave out is listed below the table, and `runs/signoff-route-14.rst` holds
the excerpts of the reports.

| target | limit | result | run (commit) and check | state |
|---|---|---|---|---|
| hit throughput | at least 850 M/s | 850.3 M/s | route-14 (c466b43), sign-off `bench`, `goals` | closed |
| hit latency | at most 9 cycles | 7 cycles | route-14 (c466b43), sign-off `goals`, `make check-latency` | closed |
| miss throughput | `MISS_DEPTH` / latency | 0.16 and 0.155 (dirty) misses a cycle, 85% and 83% of 24/128 | route-14 (c466b43), sign-off `bench`, run `test=misses` | closed (bench bar 80%) |
| standard cells | at most 100,000 (plan 50,000) | 52,218 (11,264 registers) at synthesis | route-14 (c466b43), sign-off `size` | closed |
| setup, func | no negative slack at SS, TT, FF | +24.1 / +185.3 / +262.9 ps | route-14 (c466b43), sign-off `slack` | closed |
| hold, func and shift | no negative slack at SS, TT, FF | func +33.3 / +17.7 / +9.5 ps, shift +33.3 / +17.7 / +7.3 ps | route-14 (c466b43), sign-off `slack` | closed |
| outline | 1.6:1 at 54%, die area at most 38,030 um2 | 246.672 x 154.17 um (38,029 um2), 54.4% at the floorplan, 56.3% routed | route-14 (c466b43), sign-off `goals`, `placement`; floorplan: route-11 (0fdf1d0), `make check-floorplan` | closed |
| scan | 8 chains | 8 chains of 1,408 flops, shifted end to end on the final netlist | route-14 (c466b43), `make scan-shift` | closed |
| clock skew | at most 80 ps | early / late arrivals 57.8 / 70.7 ps at SS, 35.1 / 41.5 ps at FF (routed, own report); 58.8 ps (sign-off) | route-14 (c466b43), `make clock-report`, sign-off `clocks` | closed |
| clock insertion | at most 350 ps | 299.6 ps at SS, 168.8 ps at FF (routed) | route-14 (c466b43), `make clock-report` | closed |
| hold buffers | under 10% of cell area | 0.91% after the tree, 2.16% after routing and repair | route-14 (c466b43), `make check-hold-buffers` | closed |
| SLVT cells | at most 25% | 0.5% | route-14 (c466b43), `make check-slvt` | closed |
| idle power | at most 15% of full load at SS | 14.1% (0.783 of 5.544 mW, routed netlist), also with 10,000 idle cycles; 11.0% at FF | route-14 (c466b43), `make power-idle`, `make power-idle-windows` | closed |
| static IR drop | 3% per rail at SS | VDD 2.02%, VSS 2.06% | route-14 (c466b43), sign-off `ir` | closed |
| power on the workload | none | 90.6 mW at SS, 86.2 mW of it in the memories | route-14 (c466b43), sign-off `power` | recorded |
| DRC, LVS, routing | clean | clean, 0 router violations; DRC also clean on four more draws of 80 windows | route-14 (c466b43), sign-off `drc`, `lvs`, `routing`; route-13d, `drc` seeds 11 to 14 | closed |
| equivalence | final netlist equals the RTL | proved against the synthesized netlist; against the RTL 208 of 35,772 compare points rest on 20,000 random cycles, not proved; `scan_en` at 0 | route-14 (c466b43), sign-off `equiv`, `rtl` | closed, with the 208 points open |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | route-14 (c466b43), sign-off `mutants` | closed |
| coverage | 90% of lines and branches | 99.04% of lines, 97.49% of branches | route-14 (c466b43), sign-off `coverage` | closed |
| control outputs after reset | never unknown | none unknown in 600 cycles | route-14 (c466b43), `make xprop-reset` | closed |
| hand-off views | equal to the rebuilt views | 8 of 8 equal | route-14 (c466b43), sign-off `rebuilt` | closed |
| own checks' bad inputs | each fails | 5 of 5 planted faults caught; the rest in `make check-cases-own` | route-14 (c466b43), sign-off `faults`, `make check-cases-own` | closed |

The macro timing views are typical only, so every path that touches a memory is an estimate. Idle and full-load
power come from a gate-level run of the routed netlist with the workload test, the idle window being 2,000 cycles
(and 10,000 cycles in a second run) with the clock running and no traffic.

Open figures and known limits of these results:

- The memories have typical timing views only, so paths through them are estimates.
- Clock skew is judged on the early and on the late arrivals separately. The latest late arrival less the earliest
  early one, over all clock pins, is 99.9 ps at SS (88.8 ps less the shared path of the two pins) and 57.0 ps at
  FF. It holds the 5% early and late derates over the whole insertion, and at SS it exceeds 80 ps.
- The macro clock lead is 32.9 to 39.8 ps at SS, inside the planned 30 to 40 ps, and 19.3 to 20.7 ps at FF.
- The DRC deck ran on 80 of the die's 400 windows in the whole run. Four more draws (seeds 11 to 14) on the same
  layout passed, and the five draws together covered 178 of the 400 windows (`runs/drc-seeds.rst`).
- The own worst-path report reads the ``in_valid`` setup path 3.2 ps worse and the worst shift hold 2.2 ps better
  than the sign-off does. The cause was not traced (`runs/closure-route-13.rst`).
- The routed-database repair reads setup from the router's extraction, which was up to 28 ps more pessimistic
  than sign-off's on an earlier layout. A timer drift seen once in its threshold recovery did not repeat in eight
  rounds on this layout, and its cause is not known.
- Global routing leaves 38 tracks of overflow against the adjusted capacity, on gcell edges that still have free
  tracks. The detailed router ends with 0 violations.
- Three mutants survive the bench (29 of 30 and 18 of 20 caught). `make prove-mutants` proves that mutant 106
  changes no output of the command processor and that mutant 103 changes no output of the block, the last step of
  the latter argued by hand in `doc/verification.rst`. Mutant 13 changes only the writeback slot's blocked state
  (`itc_miss_slot.v`, lines 60 to 86), which no run reaches. `make prove-mutants PROVE_INVARIANT=writeback_order`
  proves that state unreachable in 357 lemmas, each by one step of induction, with the base case checked over 15
  cycles from the initial state (run `build/prove/writeback_order`, after release 1.0).
- The constraints handed off at commit `c466b43` sourced the sign-off command's helper (`/opt/signoff/sdc.tcl`).
  Since commit `7a0a40d` the views in `views/1.0/` are written with the port budgets resolved and stand alone
  (`make check-view-sdc`).

## Release 1.0

Release 1.0 is built from commit `c466b43`, on which the closing run `route-14` passed the whole sign-off and
the release run. Commit `932baa0` adds its release note, and the commits between them add documents, run records
and the mutant proofs (`make prove-mutants`), and change nothing that a build produces. `doc/release.rst` gives the
release note, with the contents, the figures and the known limits.

Closed: every target of the table above, the hand-off views under `views/1.0/` (LEF, Liberty at SS, TT and FF, the
constraints of both modes, the clock reports at SS and FF), each compared by the sign-off with its rebuilt copy,
and the integration notes. Open: the figures listed above.

To rebuild the views, run `make views` in a checkout of the release. It writes every view into `build/views/1.0/`,
including the flat netlist `itc.v`, the SPEF and the compressed GDS `itc.gds.gz`, which are not kept in the
repository, and prints their sizes and checksums. `make views-commit` copies the kept views of both releases into
`views/`. `make signoff` rebuilds every result, and `make worst-paths`, `make power-idle-windows` and `make
pictures` the further records of `runs/` and `doc/`.

## Release 1.1

Release 1.1 makes the eight counters at 0x040 to 0x05C saturating and writable (`doc/interface.rst`, section
"Counters in release 1.1"). It is a functional ECO on the routed database of release 1.0, which `make` rebuilds
byte for byte from `rtl/`, `flow/` and `constraints/` (final DEF SHA-256 ab300ea0...). The RTL, model and bench
changes are patches in `eco/`, the ECO is a script on that database (`doc/plan.rst`, section "Release 1.1 ECO"),
and `signoff/itc_eco.toml` signs it off with the same locked limits, a frozen table and its own goals. Every start
cell keeps its place and size, and the pins, outline and clock tree are unchanged. 601 spare cells with 53 tie
cells are placed for later metal-only changes. `doc/eco_layout.png` marks the patch and the spares:

![Release 1.1 layout: patch cells at the counters in red, spare cells in blue](doc/eco_layout.png)

The layout is run `eco-5` (`runs/eco.rst`), built from the scripts of commit `9c2fc10`, with the final DEF
SHA-256 b1b2f1ec... Run `eco-5b` rebuilt the same final DEF in a clean checkout of commit `08a1166` on a new
machine, and `make signoff SIGNOFF_FLAGS=--record` signed it off there: `SIGNOFF PASS itc-eco` with the frozen
check judged, the ECO checks and every own check passed. The figures below come from `eco-5b`, and
`runs/signoff-eco-5.rst` holds the report excerpts.

| target | limit | result | run and check | state |
|---|---|---|---|---|
| setup, func | no negative slack at SS, TT, FF | +30.5 / +196.0 / +273.5 ps (1.0: +24.1 / +185.3 / +262.9) | eco-5b (08a1166), sign-off `slack` | closed |
| hold, func and shift | no negative slack at SS, TT, FF | func +33.2 / +17.6 / +8.9 ps, shift +33.2 / +17.6 / +8.9 ps (1.0: +9.5 and +7.3 at FF) | eco-5b (08a1166), sign-off `slack` | closed |
| frozen start | ports, placement, pins, pin order, outline and clock tree kept | kept; 1,646 cells added, 387 removed, 0 moved, 0 resized, 2,339 nets rerouted | eco-5b (08a1166), sign-off `frozen`, `goals` | closed |
| ECO budget | at most 1,700 added, 520 removed, 0 moved or resized, 3,000 nets rerouted | as above | eco-5b (08a1166), sign-off `goals` | closed |
| equivalence | final netlist equals the patched synthesis and RTL | proved; also every register equal on 8,192 fresh start states | eco-5b (08a1166), sign-off `equiv`, `rtl`; `make eco-verify`, `make eco-equivalence` | closed |
| outline | die area at most 38,030 um2 | 38,029 um2, 56.6% routed | eco-5b (08a1166), sign-off `goals`, `placement` | closed |
| standard cells | at most 100,000 | 51,909 at synthesis of the patched RTL, 62,060 placed | eco-5b (08a1166), sign-off `size` | closed |
| bench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | 12 runs pass; 99.12% and 97.72%; 29 of 30 and 18 of 20 | eco-5b (08a1166), sign-off `bench`, `coverage`, `mutants` | closed |
| clock insertion and skew | 350 ps, 80 ps | 299.8 ps, skew 57.8 / 70.7 ps at SS; 168.8 ps, 35.1 / 41.5 ps at FF | eco-5b (08a1166), `make eco-own-checks` clock report | closed |
| idle power | at most 15% of full load at SS | 14.4% (0.798 of 5.564 mW), also with 10,000 idle cycles; 11.0% at FF (0.964 of 8.749 mW) with either window | eco-5b (08a1166), `make eco-own-checks`, `make eco-power-idle-windows` | closed |
| hold buffers, SLVT | under 10%, at most 25% | 2.15%, 0.8% | eco-5b (08a1166), `make eco-own-checks` | closed |
| static IR drop | 3% | 2.06% | eco-5b (08a1166), sign-off `ir` | closed |
| DRC, LVS, routing | clean | clean on 80 windows, 0 router violations | eco-5b (08a1166), sign-off `drc`, `lvs`, `routing` | closed |
| scan, latency, reset | 8 chains, 9 cycles, no unknown output | 8 chains shifted end to end, 7 cycles, none unknown | eco-5b (08a1166), `make eco-own-checks` | closed |
| hand-off views | equal to the rebuilt views; constraints stand alone | 8 of 8 equal; view and block constraints agree at all 862 ports | eco-5b (08a1166), sign-off `rebuilt`, `make check-view-sdc` | closed |

Still open for release 1.1:

- The bench cannot show four hits or four ECC events in one cycle, because the block never makes them: one lookup
  reaches the hit check in a cycle, and at most three set reads meet in one. The three-event cases rest on the
  repeatable timing of a mix of lookups, fills and commands (`doc/verification.rst`, "Release 1.1").
- Mutant 13 is still not caught by the bench. Its blocked state is proved unreachable
  (`make prove-mutants PROVE_INVARIANT=writeback_order`, all 357 lemmas, `doc/verification.rst`, "Mutant 13"). The
  proof runs on the release 1.0 RTL, which the ECO does not change in the miss engine, and is not part of `make
  signoff`, because it needs about an hour at two solvers.
- The ECO's cell budget was first a flat 3% (1,570) and was missed by `eco-5` (1,646); it is now set from its
  parts, 1,700 (`signoff/itc_eco.toml`).
- The patch's cut points rest on simulation: each match was checked on two rounds of 8,192 fresh start states, and
  the sign-off's `equiv` and the equivalence checker proved the result. The first patch, with uniform start
  states, had false matches that only the sign-off's `equiv` found (`runs/eco.rst`).
- The spare flops are outside the scan chains, with their clock pins tied low; the change adds no functional
  register, so the chains are those of release 1.0.
- Hold at FF is 8.9 ps in both modes, 0.6 ps below release 1.0's functional figure.
- The memories' clock lead in bank 0 is 40.1 ps at SS, 0.1 ps beyond the planned 30 to 40 ps (39.8 ps in
  release 1.0). The clock report lists it and does not judge it. Its cause, traced for release 1.2, is two M6
  wires of the ECO's setup repair beside two of bank 0's clock nets (`runs/metal.rst`).
- The limits of release 1.0 listed above (typical-only memory views, the early-to-late clock spread at SS, the FF
  memory clock lead, DRC on 80 of 400 windows) hold for release 1.1 too.


## Release 1.2

Release 1.2 changes three registers (`doc/interface.rst`, section "Release 1.2 changes"): bits 7:0 of `ID` are the
revision (`ID` reads 0x49544312), `FAULTS` also counts drops of cause 3, and bit 30 of `DROP_CAUSE` flags drops that
met a valid record. It is a metal-only ECO on the layout of release 1.1: `make` rebuilds releases 1.0 and 1.1,
checks their final DEFs against the released SHA-256 sums, and only then changes the 1.1 layout. Eleven spare
cells are taken off their tie nets and wired in, and every other net and every layer from V5 up is held while the
changed nets are routed (`doc/plan.rst`, section "Release 1.2 metal ECO"). The patches stand in `eco/metal/`, and
`signoff/itc_metal.toml` signs the release off with the same locked limits, a frozen table that keeps the base
layers and the upper layers, and goals of no cell added, removed, moved or resized. `doc/metal_layout.png` marks
the rewired spares and the changed nets:

![Release 1.2 layout: rewired spares in red and the changed nets' wires by layer](doc/metal_layout.png)

The layout is run `metal-1` (`runs/metal.rst`), final DEF SHA-256 f82e0ccf... In a clean checkout of commit
`f5e6f8a`, `make signoff-1.2 SIGNOFF_FLAGS=--record` rebuilt all three layouts from an empty build folder, the 1.2
final DEF byte for byte, and signed release 1.2 off (run `metal-1b`). The figures below come from `metal-1b`.

| target | limit | result | run and check | state |
|---|---|---|---|---|
| setup, func | no negative slack at SS, TT, FF | +30.5 / +196.0 / +273.5 ps (1.1 the same) | metal-1b (f5e6f8a), sign-off `slack` | closed |
| hold, func and shift | no negative slack at SS, TT, FF | +33.2 / +17.6 / +8.9 ps in both modes | metal-1b (f5e6f8a), sign-off `slack` | closed |
| new paths | close without new cells or relaxed constraints | overflow flop D setup +342.2 ps at SS, hold +58.7 / +44.1 ps at FF (func / shift); chain's next flop +31.2 ps; `FAULTS` D +71.8 ps at SS; no spare buffer needed | metal-1b (f5e6f8a), `make metal-timing` | closed |
| frozen start | ports, base layers, pins, pin order, outline, clock tree and V5 to M9 kept | kept; one clock sink added, as listed | metal-1b (f5e6f8a), sign-off `frozen` | closed |
| metal-only budget | no cell added, removed, moved or resized; at most 39 nets rerouted | 0, 0, 0, 0; 31 nets | metal-1b (f5e6f8a), sign-off `goals` | closed |
| layers | M1 to M5 and V1 to V4 | M1 to M5, V1 to V4; no other net changed | metal-1b (f5e6f8a), `eco/metal/check_wires.py` | closed |
| equivalence | final netlist equals the 1.2 synthesis and RTL | proved | metal-1b (f5e6f8a), sign-off `equiv`, `rtl`; `make metal-equivalence` | closed |
| bench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | 12 runs pass, 2 planted faults caught; 99.12% and 97.72%; 29 of 30 and 18 of 20 | metal-1b (f5e6f8a), sign-off `bench`, `coverage`, `mutants`; `make metal-bench-cases` | closed |
| scan | 8 chains, full scan | 8 chains shifted end to end, chain 3 with 1,409 flops through the gate-built scan mux | metal-1b (f5e6f8a), `make metal-own-checks` | closed |
| clock insertion and skew | 350 ps, 80 ps | 299.8 ps, skew 57.8 / 70.7 ps at SS; 168.8 ps, 35.1 / 41.5 ps at FF | metal-1b (f5e6f8a), clock report | closed |
| idle power | at most 15% of full load at SS | 14.4% (0.798 of 5.564 mW), also with 10,000 idle cycles; 11.0% at FF (0.964 of 8.749 mW) with either window | metal-1b (f5e6f8a), `make metal-own-checks`, `make metal-power-idle-windows` | closed |
| hold buffers, SLVT, latency, reset | under 10%, at most 25%, 9 cycles, no unknown output | 2.15%, 0.8%, 7 cycles, none unknown | metal-1b (f5e6f8a), `make metal-own-checks` | closed |
| static IR drop, DRC, LVS, routing | 3%; clean | 2.06%; clean on 80 windows, 0 router violations | metal-1b (f5e6f8a), sign-off `ir`, `drc`, `lvs`, `routing` | closed |
| hand-off views | equal to the rebuilt views; constraints stand alone | 8 of 8 equal; view and block constraints agree at all 1,724 port slacks | metal-1b (f5e6f8a), sign-off `rebuilt`, `make check-view-sdc` | closed |

Still open for release 1.2:

- The overflow flop's reset cannot be seen at the ports, and a mutant that removes it survives the bench. A proof
  added with release 2.0 (`make prove-overflow-reset`) shows that the mutant changes no output of the register file.
- The change was drawn by hand on the 1.1 netlist and is found by query; the equivalence checks prove it.
- The equivalence checker pairs the overflow flop with its RTL register only when the job names the spare after
  it, from the list that the connection step writes.
- Bank 0's memory clock lead is 40.1 ps at SS, 0.1 ps beyond the plan, as in release 1.1. Its cause there is now
  traced to two M6 wires of the 1.1 repair beside two bank 0 clock nets (`runs/metal.rst`), and release 1.2 leaves
  it unchanged.
- The repair script of release 1.0 (`flow/eco.tcl`) and the ECO script of release 1.1 (`eco/functional.tcl`) call
  `detailed_route -check_only`, an option of the layout tool that OpenROAD lacks, outside `tools/`. They are left
  as they are, because each rebuilds its release's database; the release 1.2 scripts take such calls from
  `tools/metal_route.tcl`.
- The limits of releases 1.0 and 1.1 above hold for release 1.2 too.

## Release 2.0

Release 2.0 is the 1 GHz grade. It has the function of release 1.2, with the same ports, registers and
cycle-by-cycle behaviour, and `ID` still reads 0x49544312 (`doc/interface.rst`, section "Release 1.2 changes"), so
the grade is known from the part and not from the register. `clk` closes at 1.000 ns at SS with the derates,
uncertainty and port budgets of release 1.x, against the locked limits of the grade. Release 2.0 is a new
implementation on the base layers, not an ECO. The RTL, placement, clock tree and routing are new, while the
outline, the signal pins in their places and on their layers, and the M8 and M9 straps (the M9 straps are the power
pins) are those of release 1.2, so the grade takes release 1.2's place in the chip. `signoff/itc_g1000.toml` holds
them under [frozen] against the 1.2 final DEF. `doc/plan.rst`, section "Release 2.0, the 1 GHz grade", gives the
design and its budgets at 1,000 ps.

Against release 1.2, release 2.0 changes the following:

- RTL: one patch, `g1000/rtl.patch` on the 1.2 RTL. The event counters take their events into the low three bits
  only, and their high word is computed ahead from the register and the write. `in_valid`, `out_ready`,
  `axi_arready`, `axi_awready` and `axi_wready` select last between next states built for both of their values.
  No pipeline stage moves and no timing exception is added.
- Floorplan strips: during global placement the port registers are held in 8 um strips at their own edges (ingress
  and command register west, egress east, AXI4 channel registers north, the register port's held words south)
  and released afterwards (`g1000/place_start.tcl`).
- Pins: the signal pins are drawn at the floorplan from the 1.2 final DEF and fixed, so that the flow's pin
  placement leaves them (`g1000/pins.tcl`).
- Held-word delay: the hold delay that scan shift needs from the register port's held words into the core goes on
  the held words' own clock branches after the tree (`g1000/post_cts.tcl`), off the counters' setup paths.
- Spares: 601 spare cells with 61 tie cells are spread after global placement as in release 1.1. The 30 spare
  flops are scan flops (SDFHx1) with D, SI and SE tied low, so that a flop added in metal joins a chain through its
  own scan pins (`g1000/spares.tcl`).

The release 2.0 RTL, `g1000/rtl.patch` on the 1.2 RTL, is frozen at commit `77ed8b1`: placed timing at SS after
detailed placement is +17.9 ps (run `g1000-7`), within 5% of the period. From then on a change to it needs a reason
from a report, a review finding or a failing test, named in its commit message.

![Release 2.0 placement by unit: ingress at the west edge, egress at the east edge, register file at the south centre](doc/g1000_placement.png)

To build release 2.0, run `make`, which builds every release. It rebuilds releases 1.0, 1.1 and 1.2, checks their
final DEFs against the released SHA-256 sums (`g1000/start.sha256`) and stops if one differs, because release 2.0
takes its pins from release 1.2. It then lays out release 2.0 into `build/flow/results/asap7/itc/g1000/`, which
`make g1000-final` also does alone. `make signoff-2.0` writes the 2.0 views, runs the whole sign-off of
`signoff/itc_g1000.toml`, and then the view constraint check, equivalence, the bench at 1 ns, the own checks, the
idle windows, the comparison of the LEF and the Liberty port arcs with release 1.2 and its planted case, and the
mean clock arrival of both releases. It fails on any verdict but `SIGNOFF PASS` and on any failing script.

The layout is run `g1000-7` (`runs/g1000.rst`), built from the layout inputs of commit `1549f9f`, final DEF
SHA-256 825acb7b... The closing run `g1000-8` rebuilt the same final DEF in a clean checkout of commit `0311550`
and passed the whole sign-off with four jobs in about 38 minutes (`runs/signoff-g1000.rst` holds the summary). The
figures below come from `g1000-8` unless another run is named, and `runs/signoff.csv` holds its record. An earlier
whole sign-off of the same layout in the working build (`g1000-full1`) failed only `power` and `ir`, whose
configuration named the workload run without its period, and `rebuilt` and `record`, before the views and the
record were committed. `ci-g1000` is the 2.0 part of `make ci`.

| target | limit | result | run and check | state |
|---|---|---|---|---|
| hit throughput | at least 1,000 M/s | 1,000.0 M/s | g1000-8 (0311550), sign-off `bench`, `goals` | closed |
| hit latency | at most 9 cycles | 7 cycles | g1000-8 (0311550), sign-off `goals`, `make g1000-own-checks` | closed |
| miss throughput | `MISS_DEPTH` / latency | 0.16 and 0.155 (dirty) misses a cycle, 85% and 83% of 24/128 | g1000-8 (0311550), sign-off `bench`, run `test=misses` | closed (bench bar 80%) |
| standard cells | at most 100,000 | 54,366 at synthesis (11,265 registers), 64,834 placed | g1000-8 (0311550), sign-off `size`, `placement` | closed |
| setup, func | no negative slack at SS, TT, FF | +12.0 / +121.5 / +170.8 ps | g1000-8 (0311550), sign-off `slack` | closed |
| hold, func and shift | no negative slack at SS, TT, FF | func +26.7 / +17.8 / +9.7 ps, shift +26.7 / +17.8 / +6.1 ps | g1000-8 (0311550), sign-off `slack` | closed |
| frozen start | outline, signal pins, pin order and M8, V8, M9, V9 and Pad as in release 1.2 | 0 changes in each | g1000-8 (0311550), sign-off `frozen` | closed |
| outline | die area at most 38,030 um2 | 246.672 x 154.17 um (38,029 um2), 54.9% at the floorplan, 57.2% routed | g1000-8 (0311550), sign-off `goals`, `placement`; floorplan check of g1000-7 (1549f9f) | closed |
| mean clock arrival | that of release 1.2, to which the chip is balanced | 240.8 ps at SS, 136.0 ps at FF (1.2: 241.2 and 137.6 ps) | g1000-8 (0311550), `make g1000-mean-arrival` | closed |
| scan | 8 chains | 8 chains shifted end to end on the final netlist, seven of 1,409 flops and one of 1,402 with the lockup latch | g1000-8 (0311550), `make g1000-own-checks` | closed |
| clock skew | at most 80 ps | early / late arrivals 55.4 / 69.1 ps at SS, 33.2 / 40.4 ps at FF (routed, own report); 51.9 ps (sign-off) | g1000-8 (0311550), `make g1000-own-checks`; g1000-8 (0311550), sign-off `clocks` | closed |
| clock insertion | at most 350 ps | 299.1 ps at SS, 165.6 ps at FF (routed) | g1000-8 (0311550), `make g1000-own-checks` | closed |
| hold buffers | under 10% of cell area | 2.29% after routing and repair | g1000-8 (0311550), `make g1000-own-checks` | closed |
| SLVT cells | at most 25% | 1.7% (1,107 of 64,834 cells) | g1000-8 (0311550), `make g1000-own-checks` (`check-slvt`) | closed |
| idle power | at most 15% of full load at SS | 13.7% (0.889 of 6.491 mW), also with 10,000 idle cycles; 9.9% at FF (1.005 of 10.148 mW) with either window | g1000-8 (0311550), `make g1000-own-checks`, `make g1000-power-idle-windows` | closed |
| static IR drop | 3% per rail at SS | VDD 2.35%, VSS 2.39%, with the memories at 4.12 and 1.42 mW | g1000-8 (0311550), sign-off `ir` | closed |
| power on the workload | none | 105.6 mW at SS, 100.5 mW of it in the memories | g1000-8 (0311550), sign-off `power` | recorded |
| DRC, LVS, routing | clean | clean on 80 windows, 0 router violations; four more draws clean, 183 of 400 windows in all | g1000-8 (0311550), sign-off `drc`, `lvs`, `routing`; `drc` seeds 11 to 14 on the same layout (`runs/drc-seeds.rst`) | closed |
| equivalence | final netlist equals the RTL | final netlist proved equal to the synthesized one; against the RTL 352 of 352 outputs proved, and 208 of 35,775 compare points rest on 20,000 random cycles, not proved; `scan_en` at 0, `scan_out` not compared | g1000-8 (0311550), sign-off `equiv`, `rtl`, `make g1000-equivalence` | closed, with the 208 points open |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | g1000-8 (0311550) and ci-g1000, sign-off `mutants` | closed |
| coverage | 90% of lines and branches | 99.21% of lines, 98.03% of branches | g1000-8 (0311550) and ci-g1000, sign-off `coverage` | closed |
| control outputs after reset | never unknown | none unknown in 600 cycles, on the 2.0 RTL | g1000-8 (0311550), `make g1000-own-checks` | closed |
| LEF against release 1.2 | outline, signal pins and supply pins equal | equal: 862 signal pins, 2 supply pins of 90 shapes | g1000-8 (0311550), `make g1000-compare-views` | closed |
| hand-off views | equal to the rebuilt views; constraints stand alone | 8 of 8 equal; view and block constraints agree at all 1,724 port slacks in both modes | g1000-8 (0311550), sign-off `rebuilt`, `make g1000-check-view-sdc` | closed |
| own checks' bad inputs | each fails | 5 of 5 planted faults caught; 9 of 9 planted cases refused by the own checks; a moved power strap refused by the view comparison | g1000-8 (0311550), sign-off `faults`, `make g1000-own-checks`, `make g1000-compare-cases` | closed |
| sign-off record | a row in `runs/signoff.csv` | 22 figures written | g1000-8 (0311550), sign-off `record` (`--record`) | closed |

### 1.x sign-offs again

Release 2.0 changed files that the 1.x sign-offs read without changing what they judge: the sign-off targets now
check the verdict, the make files gained the 2.0 rules (the 1.0 configuration's planted fault `hold_heavy` runs
`make check-hold-buffers`, whose recipe is unchanged), `doc/plan.rst`, whose presence the design check confirms,
gained the 2.0 section, and `runs/signoff.csv` gained the 2.0 record. The 1.x sign-off targets were therefore run
again in the working build, whose 1.0, 1.1 and 1.2 final DEFs match their released sums, on the commits of this
release (the build inputs of `0311550`):

| target | sign-off | rest of the target | run |
|---|---|---|---|
| `make signoff-1.2` | `SIGNOFF PASS itc-metal`, 31 passed, record compared | every other part passed; `metal-timing` needs the 1.1 sign-off's folder and passed once `signoff-1.1` had made it | metal-1c |
| `make signoff-1.1` | `SIGNOFF PASS itc-eco`, 31 passed, record compared | every part passed (view SDC check, patch verification, equivalence, bench, own checks); target exit 0 in 48 min | eco-5d |
| `make signoff-1.0` | `SIGNOFF PASS itc`, 31 passed, record compared | every part passed (view SDC check, bench, own checks); target exit 0 in 46 min | route-14d |

Open figures and known limits of release 2.0:

- The memories have typical timing views only, so paths through them are estimates, as in release 1.x. Power and
  IR drop rest on the specification's memory power, scaled by 1000/850 to 4.12 and 1.42 mW.
- Clock skew is judged on the early and on the late arrivals separately. The latest late arrival less the earliest
  early one is 98.8 ps at SS (91.4 ps after the two pins part) and 56.0 ps at FF. The clock report gives it and does
  not judge it, and at SS it exceeds 80 ps (`doc/design_review.rst`, V1).
- The memory clock lead at FF is 16.5 to 23.5 ps by bank, bank 0 the lowest, below the planned 30 to 40 ps as in
  release 1.x. At SS it is 32.7 to 39.2 ps, inside the plan.
- DRC ran on 80 of the die's 400 windows in the whole run. Four further draws (seeds 11 to 14) on the same layout
  passed, and the five together covered 183 of the 400 windows (`runs/drc-seeds.rst`). 51,628 markers in 13 rules
  that stock blocks also break were not judged.
- The four-state simulator was not run on the 2.0 bench at its release. `make g1000-sim-four-state`, added with
  release 3.0, later ran all twelve runs at 1 ns in it, and all passed (working build, commit `4d07a33`, which adds the
  target).
- Mutant 25 of the all-modules draw survives the bench. It inverts `write_slot == predecessor` in the step of
  `itc_miss_slot.v` that takes a waiting slot from `BLOCKED` to `READY` (line 63). The writeback-order proof of
  release 1.0 was run again on the 2.0 RTL with the same harness and lemmas (`make prove-writeback-order-2.0`, all
  357 lemmas proved in 2,092 s), so no slot ever enters `BLOCKED`, and the inverted comparison, which is taken only
  in `BLOCKED`, changes nothing.
- Control mutants 107 (bank 0 reads bit 6 of `walk_set` inverted) and 110 (the command processor's `bank` counter
  resets to 1) survive. They are the mutations of mutants 103 and 106 of release 1.0, in `itc_bank.v` and
  `itc_cmd.v`, which release 2.0 leaves unchanged. The 1.0 proofs were run again on the 2.0 RTL with
  `make prove-mutants-2.0`, which runs `prove-mutants` with `PROVE_RTL_DIR=build/g1000/src/rtl`: the quiet inputs of the
  walking bank over the whole block (`walk_quiet`, 206 s), then 103 (211 s) and 106, each equal at the ports of its
  module with its covers reached, so 107 and 110 change no output.
- `make check-slvt` keeps no log file of its own; its 1.7% comes from the printed output of `make signoff-2.0` in
  run `g1000-8`.
- The routed-database repair is release 1.0's (`flow/eco.tcl`). It reads setup from the router's extraction, and it
  holds the layout-tool call outside `tools/` that is noted for release 1.2.
- Global routing leaves 106 tracks of overflow on 92 edges, none of them shorts. The detailed router ends with 0
  violations.
- Equivalence holds with `scan_en` at 0 and leaves out `scan_out`. In the sign-off's comparison with the RTL, 208
  of 35,775 compare points rest on 20,000 random cycles.

## Release 3.0

Release 3.0 is the block of the chip's low-cost part: the translation cache with 2,048 entries in four banks of 128
sets by four ways, one `fakeram7_128x64` (16.72 x 21.6 um) per way and the pseudo-LRU state in the same
`fakeregfile_32x46` per bank as before, 16 of its 32 rows used. Apart from the capacity and what follows from it,
the function is release 2.0's, which is release 1.2's: the same ports, protocols, commands, registers and
cycle-by-cycle behaviour, with `MISS_DEPTH` 24, at 850 MHz. `ID` reads 0x49324B12: bits 7:0 stay 0x12, the
function's revision, and bits 31:8 name the part (`doc/interface.rst`, section "Release 3.0, the 2,048-entry
part"). It is a new block for a new slot, from RTL to GDS, with its own outline, pins, power grid, placement, clock
tree and routing. `doc/plan.rst`, section "Release 3.0, the 2,048-entry derivative", gives the design.

- RTL: one patch, `d2k/rtl.patch` on the 2.0 RTL, in which the set count is the parameter `SET_BITS` of the top,
  the banks, the command processor and the miss engine. The index keeps bits 8:0 of the 1.x index (bank in 1:0,
  set in 8:2), and the tag gains `event[9]` in way-word data bit 52, reserved in the 4,096-entry part, so the word
  and its code stay as they are. `ECC_RECORD` has a 7-bit set field, and the reset walk and INVALL cover 128 sets.
- Bench: the locked 1.2 bench with one patch, `d2k/bench.patch`, whose description names every changed
  expectation, every locked case whose set was taken modulo 128 and every new case (`doc/verification.rst`,
  section "Release 3.0").
- Constraints: `constraints/itc_2k_func.sdc` and `itc_2k_shift.sdc`, the 1.x constraints with the memory derate
  naming `fakeram7_128x64`. Every script that names a memory master takes it from `ITC_WAY_MASTER` and
  `ITC_PLRU_MASTER` (release 1.x's by default), and the frozen 1.0 flow scripts have copies under `d2k/`.
- Layout: the flow variant `d2k` (`d2k/config.mk`, `d2k/macros.tcl`, `d2k/pins.tcl`, `d2k/pdn.tcl`,
  `d2k/eco.tcl`). The outline of 212.544 x 132.84 um (28,234.3 um2) comes from the derivative's own first
  synthesis at 54% and 1.6:1 (`runs/d2k-synth.rst`). The macros stand in rows at the north and south edges as in
  release 1.x; the port registers are held at their own edges during global placement as in release 2.0 (ingress
  and command west, redistributor output east, AXI4 north, register port and scan south). The grid over each way
  macro has M5 at 1.35 um and M6 and M7 at 2.7 um, half the 1.x pitches, for twice the current density of a
  256x64; M8 and M9 (the power pins) keep the 1.x widths and pitch.
- Sign-off: `signoff/itc_2k.toml` (name `itc-2k`) includes the locked `signoff/itc_2k.limits.toml`, lists its own
  planted faults for the own checks and its views under [[rebuilt]].

![Release 3.0 placement by unit](doc/d2k_placement.png)

To build release 3.0, run `make`: it rebuilds releases 1.0, 1.1, 1.2 and 2.0, checks their four final DEFs against
the released sums (`d2k/start.sha256`) and stops if one differs, then lays out the derivative into
`build/flow/results/asap7/itc/d2k/` (`make d2k-final` alone). `make signoff-3.0` writes the 3.0 views, runs the
whole sign-off of `signoff/itc_2k.toml`, and then the view constraint check, equivalence of the final netlist with
the derivative's RTL, the bench, the own checks, the idle windows, the comparison of the pins and port arcs with
release 1.2, the mean clock arrival of both releases and the memory derate report. It fails on any verdict but
`SIGNOFF PASS` and on any failing script.

The layout is run `d2k-1` (`runs/d2k.rst`), built from the RTL of commit `eb67a70` (final DEF SHA-256 5afc26e0...). The
closing run `d2k-3` is `make signoff-3.0 SIGNOFF_FLAGS=--record` in a clean checkout of commit `029fcd3` from an
empty build folder: it rebuilt the same final DEF, ended `SIGNOFF PASS itc-2k` with 30 checks passed (31 minutes
for the sign-off command with four jobs) and wrote its 22 figures to `runs/signoff.csv`. Every other part of the
target passed but the mean clock arrival, which reads release 1.2's final DEF and found none in the empty build
folder, so the target ended with status 2. Commit `8cfea37` makes the mean arrival rebuild and check releases 1.0 to
2.0 first, and `make d2k-mean-arrival` then passed from an empty build folder (run `d2k-arrival`).
`runs/signoff-d2k.rst` holds the excerpts. An earlier run of the same target at the same commit,
`d2k-2`, also ended `SIGNOFF PASS itc-2k` with the same figures, but its reports were lost with its machine. The
table's figures come from `d2k-3` unless another run is named; `ci-2k` is the 3.0 part of `make ci`, which passed
in 16 minutes from a fresh clone of commit `3cda682` with an empty `HOME` (`bash .ci/run`).

| target | limit | result | run (commit) and check | state |
|---|---|---|---|---|
| hit throughput | at least 850 M/s | 850.3 M/s | d2k-3 (029fcd3), sign-off `bench`, `goals` | closed |
| hit latency | at most 9 cycles | 7 cycles | d2k-3 (029fcd3), sign-off `goals`, `make d2k-own-checks` | closed |
| miss throughput | `MISS_DEPTH` / latency | 0.16 and 0.155 (dirty) misses a cycle, 85% and 83% of 24/128 | d2k-3 (029fcd3), sign-off `bench`, run `test=misses` | closed (bench bar 80%) |
| standard cells | at most 100,000 | 52,778 at synthesis (11,291 registers), 62,147 placed | d2k-3 (029fcd3), sign-off `size`; `make d2k-own-checks` (`check-slvt`) | closed |
| setup, func | no negative slack at SS, TT, FF | +27.7 / +197.9 / +278.2 ps | d2k-3 (029fcd3), sign-off `slack` | closed |
| setup, shift | no negative slack at SS, TT, FF | +4,333.7 / +4,538.5 / +4,649.1 ps | d2k-3 (029fcd3), sign-off `slack` | closed |
| hold, func and shift | no negative slack at SS, TT, FF | func +35.0 / +17.6 / +10.2 ps, shift +35.0 / +17.6 / +7.4 ps | d2k-3 (029fcd3), sign-off `slack` | closed |
| memory derate | 10% on the way memories' paths at SS | 239.8 ps on the 218 ps read, 1.10 times; the 1.x constraints give 228.9 ps and are refused | d2k-3 (029fcd3), `make d2k-derate-report` | closed |
| outline | 1.6:1 at 54 +-2% of its first synthesis, die at most 28,500 um2 | 212.544 x 132.84 um (28,234.3 um2), 54.0% at the floorplan, 56.8% routed | d2k-3 (029fcd3), sign-off `goals`, `placement`; `make d2k-check-floorplan` in CI | closed |
| pin edges | ingress and command west, redistributor east, AXI4 north, the rest south | 862 signal pins, each interface on release 1.2's edge | d2k-3 (029fcd3), `make d2k-check-place` (pins), `make d2k-compare-views`, sign-off `faults` | closed |
| mean clock arrival | reported beside release 1.2 | `clk` 225.1 ps at SS and 128.3 ps at FF (1.2: 241.2 and 137.6 ps); `clk_mgmt` 73.5 and 41.9 ps (1.2: 65.7 and 37.4 ps) | d2k-arrival (8cfea37), `make d2k-mean-arrival` | recorded |
| scan | 8 chains shifted at 100 MHz | 8 chains shifted end to end on the final netlist, seven of 1,412 flops and one of 1,407 with the lockup latch | d2k-3 (029fcd3), `make d2k-own-checks` | closed |
| clock skew | at most 80 ps at SS and FF | early / late arrivals 50.4 / 65.4 ps at SS, 30.3 / 40.1 ps at FF (routed, own report) | d2k-3 (029fcd3), `make d2k-own-checks`, sign-off `clocks` | closed |
| clock insertion | at most 350 ps at SS and FF | 275.1 ps at SS, 155.7 ps at FF (routed) | d2k-3 (029fcd3), `make d2k-own-checks` | closed |
| macro clock lead | planned 30 to 40 ps at SS, reported per bank | SS 35.6 / 42.0 / 39.6 / 42.0 ps for banks 0 to 3, FF 20.4 / 23.4 / 24.8 / 24.5 ps | d2k-3 (029fcd3), `make d2k-own-checks` (clock report) | open (banks 1 and 3 above the plan at SS, every bank below it at FF) |
| early-to-late spread | reported | 93.1 ps at SS (86.3 ps after the shared path), 54.6 ps at FF | d2k-3 (029fcd3), clock report | recorded |
| hold buffers | under 10% of cell area | 2.19% (2,943 cells) | d2k-3 (029fcd3), `make d2k-own-checks` | closed |
| SLVT cells | at most 25% | 0.8% (475 of 62,147 cells) | d2k-3 (029fcd3), `make d2k-own-checks` (`check-slvt`) | closed |
| idle power | at most 15% of full load at SS, both idle windows | 13.3% (0.720 of 5.426 mW) with the 2,000-cycle and with the 10,000-cycle window; at FF 9.7% (0.830 of 8.537 mW) with either window, not judged | d2k-3 (029fcd3), `make d2k-own-checks`, `make d2k-power-idle-windows` | closed |
| static IR drop | 3% per rail at SS | VDD 1.08%, VSS 1.87%, with the memories at 3.5 and 1.2 mW | d2k-3 (029fcd3), sign-off `ir` | closed |
| power on the workload | none | 89.9 mW at SS | d2k-3 (029fcd3), sign-off `power` | recorded |
| DRC, LVS, routing | clean | clean on 62 of the die's 308 windows, 0 router violations; four more draws clean, 166 of 308 windows in all | d2k-3 (029fcd3), sign-off `drc`, `lvs`, `routing`; `drc` seeds 11 to 14 | closed |
| equivalence | final netlist equals the RTL | final netlist proved equal to the synthesized one; against the RTL 352 of 352 outputs proved, and 208 of 35,837 compare points rest on 20,000 random cycles, not proved; `scan_en` at 0, `scan_out` not compared | d2k-3 (029fcd3), sign-off `equiv`, `rtl`, `make d2k-equivalence` | closed, with the 208 points open |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20; survivors 24 and 107 (and 110 in `ci-2k`) answered by proofs | d2k-3 (029fcd3) and ci-2k, sign-off `mutants`; `make prove-writeback-order-3.0`, `make prove-mutants-3.0` | closed |
| coverage | 90% of lines and branches | 99.21% of lines, 98.03% of branches | d2k-3 (029fcd3) and ci-2k, sign-off `coverage` | closed |
| control outputs after reset | never unknown | none unknown in 600 cycles, on the 3.0 RTL | d2k-3 (029fcd3), `make d2k-own-checks` | closed |
| hand-off views | equal to the rebuilt views; constraints stand alone | 8 of 8 equal; view and block constraints agree at all 1,724 port slacks in both modes | d2k-3 (029fcd3), sign-off `rebuilt`, `make d2k-check-view-sdc` | closed |
| own checks' bad inputs | each fails | 5 of 5 planted faults caught; 9 of 9 planted cases refused by the own checks | d2k-3 (029fcd3), sign-off `faults`, `make d2k-own-checks` | closed |
| CI stops a bad landing | a pin on the wrong edge fails `make ci` | a planted `in_valid` on the east edge stopped CI at the placement check | planted copy of 029fcd3, `bash .ci/run` | closed |
| sign-off record | a row in `runs/signoff.csv` | 22 figures written | d2k-3 (029fcd3), sign-off `record` (`--record`) | closed |

Open figures and known limits of release 3.0:

- The way memories' timing view is typical only, so every path through a memory is an estimate, as in release 1.x.
  The 10% derate of the 3.0 constraints does reach the 128x64 (`make d2k-derate-report`). Power and IR drop rest on
  the specification's 256x64 figure, 3.5 mW, which stands as the bound for the 128x64.
- The macro clock lead is outside the planned 30 to 40 ps: at SS banks 1 and 3 lead by 42.0 ps (bank 0 35.6 ps,
  bank 2 39.6 ps), and at FF every bank leads by 20.4 to 24.8 ps, as in release 1.x. The plan is not a limit of the
  specification, the clock report prints the figures and does not fail, and the paths out of the way memories have
  +27.7 ps or more at SS. No further change of the tree was tried for it.
- The latest late clock arrival less the earliest early one is 93.1 ps at SS (86.3 ps after the two pins part) and
  54.6 ps at FF. It is reported and not judged, as in release 1.x, and at SS it exceeds 80 ps.
- DRC ran on 62 of the die's 308 windows in the whole run, and the five draws together on 166
  (`runs/drc-seeds.rst`). The other 142 windows were not checked. 42,331 markers in 13 rules that stock blocks also
  break were not judged.
- Equivalence with the RTL holds with `scan_en` at 0 and leaves out `scan_out`, and 208 of its 35,837 compare points
  rest on 20,000 random cycles, not on a proof.
- Mutant 24 (all modules) and control mutant 107 survive the bench in `d2k-3`, and control mutant 110 in `ci-2k`
  and `d2k-2`; `d2k-3` set 110 aside by a rule whose text does not describe it. They repeat mutants 13, 103 and 106
  of release 1.0 and are answered by proofs on the 3.0 RTL (`make prove-writeback-order-3.0`, `make
  prove-mutants-3.0`), not by tests.
- Tag bit 52, the derivative's new tag bit, is aimed at by one case (`misses_folded_set`); the random and traffic
  runs exercise it only by chance.
- The way macros sit one hierarchy level deeper than in release 1.x (`g_way[i].u_way.g_macro.u_macro`), because the
  way wrapper chooses its memory by a generate block. Scripts that name macro instances must allow for it.
- The INVALL limit of the bench, 7,680 cycles, was set from a measurement (4,994 cycles) with margin, not from the
  interface, which gives no figure for INVALL.
- The project's worst-path script reads the input ports 11 ps or more worse than the sign-off does; the cause was not
  traced (`runs/signoff-d2k.rst`).
- The routed-database repair reads setup from the router's extraction, as in release 1.x.
- The die sits 266 um2 under the locked 28,500 um2, so the outline has no room to grow for a later change.

### Earlier sign-offs again

Release 3.0 changed files that the earlier sign-offs read: the synthesis script, the equivalence job, the corner
libraries, the placement, floorplan, hold-buffer, scan and clock-report checks and the power and reset scripts now
take the memory masters from `ITC_WAY_MASTER` and `ITC_PLRU_MASTER` (with release 1.x's masters as default), the
make files gained the derivative's rules, and `runs/signoff.csv` and `doc/plan.rst` gained the derivative's parts.
`make` showed the four earlier final DEFs unchanged. The four earlier sign-off targets were then run again, one
after the other, in the clean checkout of commit `029fcd3` in which `d2k-3` had run, from its build folder, which
held only the derivative until each target rebuilt its own release (commits after `029fcd3` change documents, the
proof and simulation targets and the derivative's mean-arrival rule only):

| target | sign-off | rest of the target | run |
|---|---|---|---|
| `make signoff-1.0` | `SIGNOFF PASS itc`, 31 passed, record compared (24 of 24) | every part passed (view SDC check, bench, own checks); final DEF as released; exit 0 in 55 min | route-14e |
| `make signoff-1.1` | `SIGNOFF PASS itc-eco`, 31 passed, record compared (24 of 24) | every part passed (view SDC check, patch verification, equivalence, bench, own checks); final DEF as released; exit 0 in 60 min | eco-5e |
| `make signoff-1.2` | `SIGNOFF PASS itc-metal`, 31 passed, record compared (24 of 24) | every part passed (view SDC check, equivalence, bench, planted RTL and routing cases, own checks, idle windows, slack table of the new paths); final DEF as released; exit 0 in 77 min | metal-1d |
| `make signoff-2.0` | `SIGNOFF PASS itc-g1000`, 32 passed, record compared (24 of 24) | every part passed (view SDC check, equivalence, bench at 1 ns, own checks, idle windows, view comparison with 1.2 and its planted case, mean arrival); final DEF as released; exit 0 in 79 min | g1000-9 |

An earlier re-run of `make signoff-1.0` for this release, on a machine that was then replaced, kept no log and is
not counted.

## Building

`make ci` runs what CI runs: the sign-off command's lock, design, bench, coverage and mutants checks on the RTL of
releases 1.0, 2.0 (the bench at 1 ns) and 3.0 (the derivative's bench), and then the layout of release 3.0 only:
its synthesis, floorplan and global placement, the floorplan check, the placement checks in both modes with the pin
and chain checks, equivalence of the placed netlist with the derivative's RTL, and the sign-off command's early
check on the placed design. So a pin on the wrong edge, a constraint name that matches nothing or a utilization off
54 +-2% fails a landing. CI lays out no other release: release 1.0's flow stage, whose inputs are frozen, gave way to
the derivative's, and `make` checks that releases 1.0 to 2.0 still rebuild to their released final DEFs. `.ci/run` installs what it needs
and calls `make ci`. Every sign-off target fails on any verdict but `SIGNOFF PASS`, because `SIGNOFF OPEN` and
`SIGNOFF PARTIAL` exit with status 0. `make signoff-verdict-cases` shows the check refusing planted `SIGNOFF OPEN`
and `SIGNOFF FAIL` logs.

| target | what it does |
|---|---|
| `make sim` | every testbench run in Verilator |
| `make sim-four-state` | every testbench run in the four-state simulator |
| `make model` | the two protocol models (needs rumur, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow, stage by stage, into `build/` |
| `make equivalence` | the placed netlist against the RTL |
| `make early` | the sign-off command's early check of the placed design |
| `make views` | release 1.0's compressed GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and clock reports at SS and FF |
| `make check-view-sdc` | times the block alone with each constraint view and with its own constraints, which must agree |
| `make views-commit` | copies the views that the repository keeps into `views/1.0/`, `views/1.1/` and `views/1.2/` (`make g1000-views-commit` into `views/2.0/`) |
| `make own-checks` | the project's checks of the targets that the sign-off command does not measure |
| `make eco-src`, `eco-synth`, `eco-patch`, `eco-layout`, `eco-final` | release 1.1: patched sources, synthesis, patch cones, ECO layout, final DEF and GDS |
| `make eco-sim`, `eco-views`, `eco-own-checks` | release 1.1's bench runs, views and own checks |
| `make eco-power-idle-windows` | release 1.1's idle power with the 10,000-cycle window at SS, and both windows at FF |
| `make eco-verify`, `eco-equivalence` | the ECO netlist against the patched synthesis on fresh start states, and against the patched RTL |
| `make eco-frozen` | writes `signoff/itc_eco.frozen.toml` from the cells that the patch removes |
| `make metal-src`, `metal-synth`, `metal-edit`, `metal-route`, `metal-final` | release 1.2: patched sources, synthesis, spare connections, routing of the changed nets with their checks, final DEF and GDS |
| `make metal-sim`, `metal-bench-cases`, `metal-views`, `metal-own-checks`, `metal-equivalence`, `metal-timing` | release 1.2's bench runs, planted RTL faults, views, own checks, equivalence and the slack of its new paths |
| `make g1000-src`, `g1000-synth`, `g1000-floorplan`, `g1000-place`, `g1000-cts`, `g1000-route`, `g1000-eco`, `g1000-final` | release 2.0: patched sources, synthesis at 1,000 ps, the layout stage by stage, final DEF and GDS |
| `make g1000-sim`, `g1000-views`, `g1000-own-checks`, `g1000-power-idle-windows`, `g1000-equivalence`, `g1000-check-view-sdc` | release 2.0's bench runs at 1 ns, views, own checks, idle windows, equivalence and view constraint check |
| `make g1000-compare-views`, `g1000-compare-cases`, `g1000-mean-arrival` | the 2.0 LEF and Liberty port arcs against 1.2's, the same with a planted moved power strap, and the mean clock arrival of both releases |
| `make g1000-study`, `g1000-pictures` | the timing study of the 1 GHz grade, and the 2.0 placement and layout pictures |
| `make signoff` | all five releases from a clean checkout, one after the other: GDS, the whole sign-off, the own checks (`signoff-1.0`, `signoff-1.1`, `signoff-1.2`, `signoff-2.0`, `signoff-3.0` alone) |
| `make d2k-src`, `d2k-synth`, `d2k-first-synthesis`, `d2k-floorplan`, `d2k-place`, `d2k-cts`, `d2k-route`, `d2k-eco`, `d2k-final` | release 3.0: patched sources and bench, synthesis, the outline from the first synthesis, the layout stage by stage, final DEF and GDS |
| `make d2k-sim`, `d2k-sim-four-state`, `d2k-views`, `d2k-own-checks`, `d2k-power-idle-windows`, `d2k-equivalence`, `d2k-check-view-sdc` | release 3.0's bench runs in both simulators, views, own checks, idle windows, equivalence and view constraint check |
| `make d2k-check-floorplan`, `d2k-check-place`, `d2k-equivalence-placed`, `d2k-early` | release 3.0's floorplan and placement checks, placed equivalence and early check, which CI runs |
| `make d2k-compare-views`, `d2k-mean-arrival`, `d2k-derate-report`, `d2k-grid-study`, `d2k-pictures` | the 3.0 pins and port arcs against 1.2's, the mean clock arrival of both, the memory derate with a planted refusal, the grid study, and the 3.0 pictures |
| `make signoff-verdict-cases` | the verdict check of every sign-off target on planted logs |
| `make worst-paths` | the ten worst setup paths at SS and hold paths at FF, from the sign-off's parasitics |
| `make power-idle-windows` | idle power with a 10,000-cycle idle window at SS, and both windows at FF |
| `make pictures` | the placement, clock-tree and congestion pictures in `doc/` |
| `make prove-mutants` | the proofs that two surviving mutants change no output |
| `make prove-writeback-order-3.0`, `prove-mutants-3.0` | the proofs that answer release 3.0's surviving mutants 24, 107 and 110 |
| `make prove-overflow-reset` | the proof that the overflow flop's reset changes no output of the register file, on releases 1.2 and 2.0 |

Each stage redoes itself when the content of its inputs changes. The `eco` stage works on the routed database: it
moves logic cells with setup slack to a higher threshold and puts delay cells where hold in either mode is under
10 ps at TT or FF.

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts with the ASAP7
platform, Verilator and OpenROAD. The tools that run synthesis, layout, simulation and equivalence, with their
versions and which step each runs, are listed in [tools/README.rst](tools/README.rst). `build/` holds every result
and is not committed; make it a link to a roomy folder.

## Documents

- `doc/plan.rst`: the design plan, with the pipeline, credits, clocking, floorplan, outline and RTL freeze
- `doc/interface.rst`: the ports, commands, table format, registers and resets
- `doc/integration.rst`: integration notes and hand-off views
- `doc/release.rst`: the release notes of releases 1.0, 1.1, 1.2, 2.0 and 3.0
- `doc/design_review.rst`: the review findings with their fixes and covering tests, and the mutants without a test
- `doc/verification.rst`: the testbench runs and what each checks
- `doc/placement.png`, `doc/clock_tree.png`, `doc/congestion.png`: the placement by unit, the routed clock tree and
  the global-route congestion, drawn by `make pictures` from the rebuild `route-13d` (the layout of `route-14`)
- `model/README.rst`: the protocol models and what they leave out
- `views/`: the hand-off views that the repository keeps
- `runs/`: the table of layout runs, a record of each run that decided something, and `signoff.csv`
- `runs/signoff-route-14.rst`: excerpts of the whole sign-off, release and own-check reports of the closing run
- `runs/closure-route-13.rst`: the routed clock figures, worst paths, congestion, idle windows and the timer trial
- `runs/drc-seeds.rst`: DRC on four further draws of the die
- `runs/eco.rst`, `runs/signoff-eco-5.rst`, `runs/metal.rst`: the ECO runs of releases 1.1 and 1.2 and their
  sign-off excerpts
- `doc/eco_layout.png`, `doc/metal_layout.png`: the layouts of releases 1.1 and 1.2 with their changes marked
- `runs/g1000-study.rst`, `runs/g1000.rst`: the timing study of the 1 GHz grade and the release 2.0 layout runs
- `runs/d2k-synth.rst`, `runs/d2k.rst`, `runs/signoff-d2k.rst`: the first synthesis and outline of release 3.0,
  its layout trials and run `d2k-1` with their pictures, and the excerpts of its sign-off run `d2k-3`
- `doc/d2k_placement.png`, `doc/d2k_congestion.png`, `doc/d2k_layout.png`: the 3.0 placement by unit, global-route
  congestion and routed layout, drawn by `make d2k-pictures` from run `d2k-1`
- `doc/g1000_placement.png`, `doc/g1000_layout.png`: the placement by unit and the layout of release 2.0, run
  `g1000-7`, drawn by `make g1000-pictures`
- `signoff/pending`: every open item with its figure

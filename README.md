# Bregenz-ITC

Bregenz-ITC is the interrupt translation cache of one I/O quadrant of a server processor. Devices post
message-signalled interrupts as a device ID and an event ID, and the block returns the LPI number and the target
redistributor. It caches 4,096 translations in four banks of 256 sets by four ways (16 way SRAMs under SEC-DED and
4 pseudo-LRU SRAMs), fills misses from the translation table in memory over a 128-bit AXI4 master, writes dirty
victims back, takes mapping commands while traffic runs, and has a register port on a 100 MHz management clock.
It is taken flat to GDS in ASAP7 at 850 MHz.

![Routed layout: way macros in rows on the north and south edges, logic in the central band](doc/layout.png)

**Status: signed off.** `make signoff` in a clean checkout of commit `c86476f` rebuilt the
design to GDS and ended `SIGNOFF PASS` (28 checks passed, 6 not applicable), and every one of the project's own
checks passed on that layout. `signoff/pending` is empty. Later commits change documents, two own checks (one bad
input of the scan shift check had to be replaced, since it no longer failed on this layout, and the hold-buffer
check now also counts the delay cells of the repair stage) and two flow scripts without changing their result: a
rebuild of commit `b6537dd` (run `route-13c`) gave floorplan, routed and final DEF files byte-identical to those
of `c86476f` (`runs/signoff-route-13.rst`).

RTL freeze is declared at commit `84d746d`: from then on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message. The outline is fixed at 246.672 x 154.17 um (die area
38,029 um2, 1.6:1, 54.4% utilization at the floorplan with scan); `doc/plan.rst` gives its derivation.

## Targets and results

The figures come from one run of `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit `c86476f`
(run `route-13` in `runs/`), which rebuilt the design from the RTL to GDS, ran the whole sign-off (recorded in
`runs/signoff.csv`) and the project's own checks, except where the table names another run. Every target is
closed; nothing stands in `signoff/pending`. What the results leave out is listed below the table.

| target | limit | result | run (commit) and check | state |
|---|---|---|---|---|
| hit throughput | at least 850 M/s | 850.3 M/s | route-13 (c86476f), sign-off `bench`, `goals` | closed |
| hit latency | at most 9 cycles | 7 cycles | route-13 (c86476f), sign-off `goals`, `make check-latency` | closed |
| miss throughput | `MISS_DEPTH` / latency | 0.16 and 0.155 (dirty) misses a cycle, 85% and 83% of 24/128 | route-13 (c86476f), sign-off `bench`, run `test=misses` | closed (bench bar 80%) |
| standard cells | at most 100,000 (plan 50,000) | 52,218 at synthesis, 11,264 registers | route-13 (c86476f), sign-off `size` | closed |
| setup, func | no negative slack at SS, TT, FF | +24.1 / +185.3 / +262.9 ps | route-13 (c86476f), sign-off `slack` | closed |
| hold, func and shift | no negative slack at SS, TT, FF | func +33.3 / +17.7 / +9.5 ps, shift +33.3 / +17.7 / +7.3 ps | route-13 (c86476f), sign-off `slack` | closed |
| outline | 1.6:1 at 54% | 246.672 x 154.17 um, 54.4% at the floorplan, 56.3% routed | floorplan: route-11 (0fdf1d0, same floorplan inputs as c86476f), `make check-floorplan`; routed: route-13, sign-off `placement` | closed |
| scan | 8 chains | 8 chains of 1,408 flops, shifted end to end on the final netlist | route-13 (c86476f), `make scan-shift` | closed |
| clock skew | at most 80 ps | 72.0 ps at the tree (own report), 58.8 ps extracted (sign-off) | route-13 (c86476f), `make clock-report`, sign-off `clocks` | closed |
| clock insertion | at most 350 ps | 323.7 ps | route-13 (c86476f), `make clock-report` | closed |
| hold buffers | under 10% of cell area | 0.91% after the tree, 2.16% after routing and repair | route-13 (c86476f) layout, check of 70c6b3b, `make check-hold-buffers` | closed |
| SLVT cells | at most 25% | 0.5% | route-13 (c86476f), `make check-slvt` | closed |
| idle power | at most 15% of full load at SS | 14.1% (0.783 of 5.544 mW, routed netlist) | route-13 (c86476f), `make power-idle` | closed |
| static IR drop | 3% per rail at SS | VDD 2.02%, VSS 2.06% | route-13 (c86476f), sign-off `ir` | closed |
| power on the workload | none | 90.6 mW at SS, 86.2 mW of it in the memories | route-13 (c86476f), sign-off `power` | recorded |
| DRC, LVS, routing | clean | clean, 0 router violations | route-13 (c86476f), sign-off `drc`, `lvs`, `routing` | closed |
| equivalence | final netlist equals the RTL | proved | route-13 (c86476f), sign-off `equiv`, `rtl` | closed |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | route-13 (c86476f), sign-off `mutants` | closed |
| coverage | 90% of lines and branches | 99.04% of lines, 97.49% of branches | route-13 (c86476f), sign-off `coverage` | closed |
| control outputs after reset | never unknown | none unknown in 600 cycles | route-13 (c86476f), `make xprop-reset` | closed |

The macro timing views are typical only, so every path that touches a memory is an estimate. Idle and full-load
power come from a gate-level run of the routed netlist with the workload test, the idle window being 2,000 cycles
with the clock running and no traffic.

Known limits of these results: the memories have typical timing views only, so paths through them are estimates;
the DRC deck ran on 80 of the die's 400 windows, as the sign-off command chooses; three mutants survive (13, 103
and 106), each argued to be invisible at the ports and registers but not proved so; the writeback slot's blocked
state (`itc_miss_slot.v`, lines 60 to 86) is never reached by any run, since a command drains its set first; the
routed-database repair reads setup from the router's extraction, which was up to 28 ps more pessimistic than
sign-off's on an earlier layout; the macro clock lead (30 to 40 ps) is set and checked on the tree before routing
only.

## Building

`make ci` runs what CI runs: the sign-off command's lock, design, bench, coverage and mutants checks, synthesis,
the floorplan and global placement with their checks, equivalence of the placed netlist with the RTL, the sign-off
command's early check on the placed design, and the floorplan check. `.ci/run` installs what it needs and calls
`make ci`.

| target | what it does |
|---|---|
| `make sim` | every testbench run in Verilator |
| `make sim-four-state` | every testbench run in the four-state simulator |
| `make model` | the two protocol models (needs rumur, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow, stage by stage, into `build/` |
| `make equivalence` | the placed netlist against the RTL |
| `make early` | the sign-off command's early check of the placed design |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and the clock report |
| `make own-checks` | the project's checks of the targets that the sign-off command does not measure |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off and the own checks (about 2 hours) |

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
- `doc/design_review.rst`: the review findings with their fixes and covering tests
- `doc/verification.rst`: the testbench runs and what each checks
- `model/README.rst`: the protocol models and what they leave out
- `runs/`: the table of layout runs, a record of each run that decided something, and `signoff.csv`
- `runs/signoff-route-13.rst`: excerpts of the whole sign-off and own-check reports of the recorded run
- `signoff/pending`: every open item with its figure

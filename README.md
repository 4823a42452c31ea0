# Bregenz-ITC

Bregenz-ITC is the interrupt translation cache of one I/O quadrant of a server processor. Devices post
message-signalled interrupts as a device ID and an event ID, and the block returns the LPI number and the target
redistributor. It caches 4,096 translations in four banks of 256 sets by four ways (16 way SRAMs under SEC-DED and
4 pseudo-LRU SRAMs), fills misses from the translation table in memory over a 128-bit AXI4 master, writes dirty
victims back, takes mapping commands while traffic runs, and has a register port on a 100 MHz management clock.
It is taken flat to GDS in ASAP7 at 850 MHz.

![Routed layout: way macros in rows on the north and south edges, logic in the central band](doc/layout.png)

**Status: not signed off.** The design is routed to GDS, and the whole sign-off on it ended `SIGNOFF FAIL` with 26
checks passed and ir, slack and record failed. Static IR drop at the
memories, hold in scan shift at the fast corners and idle power miss their targets, and each miss is listed in
`signoff/pending` with its figure. RTL freeze has not been declared.

## Targets and results

Bench figures come from `signoff run --only bench` on commit `2fa538e`. Layout figures come from the whole sign-off
run `head` on the layout built from the RTL of commit `84d746d` (the RTL of `2fa538e`) with the flow of `dd5cfec`,
and from the project's own checks on that layout.

| target | limit | result | run | state |
|---|---|---|---|---|
| hit throughput | at least 850 M/s | 850.3 M/s | bench `test=workload` | met |
| hit latency | at most 9 cycles | 7 cycles | bench `test=workload` | met |
| miss throughput | `MISS_DEPTH` / latency | 85.3% clean, 82.8% with dirty victims | bench `test=misses` | met (bench bar 80%) |
| standard cells | at most 100,000 (plan 50,000) | 54,278 logic cells (52,009 at first synthesis) | sign-off `size` | met |
| setup, func | no negative slack at SS, TT, FF | met at every corner, +28.6 ps at SS | sign-off `slack` | met |
| hold, func and shift | no negative slack at SS, TT, FF | func met; shift -10.6 ps at TT and -19.9 ps at FF on 4 register-port endpoints | sign-off `slack` | open |
| outline | 1.6:1 at 54% | 246.672 x 154.17 um, 56.4% after repair | sign-off `placement` | met at floorplan (54.0%) |
| scan | 8 chains | 8 chains, shifted end to end | `make scan-shift` | met |
| clock skew | at most 80 ps | 56.2 ps | `make clock-report` | met |
| clock insertion | at most 350 ps | 306.3 ps | `make clock-report` | met |
| hold buffers | under 10% of cell area | 0.81% after the tree, 2.05% after routing | `make check-hold-buffers` | met |
| SLVT cells | at most 25% | 1.5% | `make check-slvt` | met |
| idle power | at most 15% of full load | 42.1% (placed netlist of `place-9`) | `make power-idle` | open |
| static IR drop | 3% per rail | VDD 6.10%, VSS 9.37%, worst at the PLRU macros | sign-off `ir` | open |
| DRC, LVS, routing | clean | DRC, LVS and routing clean, 0 router violations | sign-off `drc`, `lvs`, `routing` | met |
| equivalence | final netlist equals the RTL | proved | sign-off `equiv`, `rtl`; `make equivalence` | met |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 | sign-off `mutants` | met |
| coverage | 90% of lines and branches | passed | sign-off `coverage` | met |

The macro timing views are typical only, so every path that touches a memory is an estimate. The idle-power figure
comes from a gate-level run of the placed netlist before the clock tree, so it leaves out the tree's power.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, stage by stage, into `build/` |
| `make equivalence` | the placed netlist against the RTL |
| `make early` | the sign-off command's early check of the placed design |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and the clock report |
| `make own-checks` | the project's checks of the targets that the sign-off command does not measure |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off and the own checks |

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts with the ASAP7
platform, Verilator and OpenROAD. The tools that run synthesis, layout, simulation and equivalence, with their
versions and which step each runs, are listed in [tools/README.rst](tools/README.rst). `build/` holds every result
and is not committed; make it a link to a roomy folder.

## Documents

- `doc/plan.rst`: the design plan, with the pipeline, credits, clocking and floorplan
- `doc/interface.rst`: the ports, commands, table format, registers and resets
- `doc/integration.rst`: integration notes and hand-off views
- `doc/design_review.rst`: the review findings with their fixes and covering tests
- `doc/verification.rst`: the testbench runs and what each checks
- `model/README.rst`: the protocol models and what they leave out
- `runs/`: the table of layout runs and a record of each run that decided something
- `signoff/pending`: every open item with its figure

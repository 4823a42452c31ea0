Whole sign-off of c86476f
=========================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
c86476f on 2026-12-20. It rebuilt the design from the RTL to GDS (layout run
``route-13``), wrote the hand-off views, ran the whole sign-off with four
jobs in about 75 minutes, recorded its figures in ``runs/signoff.csv``, and ran the
testbench and the project's own checks. The sign-off ended
``SIGNOFF PASS itc: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``.

Every own check passed on that layout. The run of the checks' bad inputs
(``check-cases-own``) then failed on one case: the scan shift check passed
its bad input, which claimed that chain 7 does not invert, because on this
layout no chain inverts. Commit a758042 replaced it with a chain length one
flop short, and ``make check-cases-own`` in the same checkout then rejected
every bad input. Commit 70c6b3b made the hold-buffer check count the repair
stage's ``eco_hold`` cells as well (2,823 buffers, 2.16%, in place of 2,808,
2.15%).

Commits a885431 and b6537dd then joined the two macro grids' connections in
one loop and made the threshold guard refuse a limit report line that it
cannot read. A rebuild of b6537dd in the same checkout (``route-13c``) gave
floorplan, routed and final DEF files byte-identical to those of c86476f.

Sign-off
--------

The command's summary, as printed (lines cut at 160 characters)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 63 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 86 s
            note: latches that are listed: 1
            note: constant outputs that are listed: 156
            note: unread inputs that are listed: 105
    PASS  grid         7 of 7 items passed, 101 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  lvs          7 of 7 items passed, 358 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_32x46
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    5 of 5 items passed, 738 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  routing      6 of 6 items passed, 1389 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  macros       11 of 11 items passed, 1390 s
    PASS  parasitics   3 of 3 items passed, 1406 s
    PASS  electrical   13 of 13 items passed, 1406 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 1410 s
            note: paths that touch fakeram_256x64, fakeregfile_32x46 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 1410 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  equiv        6 of 6 items passed, 1418 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  coverage     3 of 3 items passed, 1612 s
            note: 6 points in constant functions, or in code that constants switch off, are not counted
    PASS  bench        15 of 15 items passed, 1732 s
    PASS  power        4 of 4 items passed, 2110 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeregfile_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 2603 s
            note: static, with ideal supplies: VDD over its 45 pin shapes on M9; VSS over its 45 pin shapes on M9
    PASS  rtl          7 of 7 items passed, 2660 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 208 of 35772 compare points rest on 20000 random cycles (g_bank[3].u_bank.g_way[3].u_way.u_macro/wd_in[0], g_bank[3].u_bank.g_wa
    PASS  exceptions   3 of 3 items passed, 3073 s
    PASS  constrained  19 of 19 items passed, 3073 s
    PASS  clocks       16 of 16 items passed, 3073 s
    PASS  sdc          21 of 21 items passed, 3074 s
            note: the design's flow.sdc names constraints/itc_shift.sdc, which the main [[mode]] does not list
    PASS  gatesim      22 of 22 items passed, 3086 s
    PASS  drc          3 of 3 items passed, 3897 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_32x46
            note: the deck ran on 80 of the die's 400 windows; --seed draws others
            note: 53641 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4048 s
            note: survivor 13 (all): rtl/itc_miss_slot.v:60: bit 1 of 'allocate_blocked ? BLOCKED : READY' stuck at 1, in the logic of u_miss.g_slot[6].u_slot.state
            note: control: set aside by rule, without proof, and redrawn: 96. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 103 (control): rtl/itc_bank.v:300: g_bank[0].u_bank.walk_set[6] inverted (Yosys's $dff, pin Q, bit 6 of 8)
            note: survivor 106 (control): rtl/itc_cmd.v:410: bit 0 of a constant inverted in 'bank <= 2'd0;', in the logic of u_cmd.bank (Yosys's $mux, pin A, bit 0
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: bench_hit_mtps=850.3 bench_hit_latency_cycles=7 bench_load_start_ns=2389 bench_load_end_ns=4741 bench_idle_start_ns=5901.8 bench_idle_end_ns=8253.8 ben
    SIGNOFF PASS itc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

===============================  ==========================================
figure                           value
===============================  ==========================================
setup slack, func, SS/TT/FF      +24.1 / +185.3 / +262.9 ps
hold slack, func, SS/TT/FF       +33.3 / +17.7 / +9.5 ps
hold slack, shift, SS/TT/FF      +33.3 / +17.7 / +7.3 ps
static IR drop, VDD / VSS        2.02% (12.8 mV) / 2.06% (13.0 mV)
power on the workload, SS        90.6 mW (macros 86.2 mW)
clock skew, slew at TT           58.8 ps, 33.0 ps
synthesized cells, registers     52,218, 11,264
cell area, utilization           9,205 um2, 56.3% with the macros
wire length                      563,479 um
mutants, all / control           29 of 30, 18 of 20
coverage, lines / branches       99.04% / 97.49%
bench                            850.3 M hits/s, hit latency 7 cycles
===============================  ==========================================

Own checks
----------

::

    check_slvt: slvt: 321 of 60801 standard cells are SLVT (master suffix _SL), 0.5%, limit 25%: ok
    check_hold_buffers: hold: 4_cts: 1274 hold buffers (named hold<N>), 82.9 um2, 0.91% of standard-cell area, limit under 10%: ok
    check_hold_buffers: hold: 5_route: 2808 hold buffers (named hold<N>), 197.7 um2, 2.15% of standard-cell area, limit under 10%: ok
    clock_report: all passed
    clk: all clock pins                                 11197      251.7      323.7      72.0
    power_idle: idle: standard-cell idle power 0.783 mW is 14.1% of full load 5.544 mW, limit 15%: ok
    check_latency: latency: hit latency 7 cycles, limit 9: ok
    xprop_reset: xprop: no control output unknown in 600 cycles after reset: ok
    scan_shift: all 8 chains shifted correctly

The clock report line gives the pins, the earliest and latest arrival and the
skew in ps at SS on the clock tree's placement parasitics; the sign-off
command's own skew figure, on extracted parasitics, is 58.8 ps.

What it leaves out
------------------

The memories have typical timing views only, so paths through them are
estimates. DRC ran on 80 of the die's 400 windows, as the command chooses,
and 53,641 markers in 14 rules that stock blocks also break were not judged.
Three mutants survive (13, 103 and 106); mutant 102, which survived the
previous whole run, is now caught by the misses run. Each survivor is argued to be invisible at the ports and
registers (a writeback slot's blocked state that the command drain never
reaches, a reset walk that visits the same sets in another order, a reset
value that is always reloaded before use); none of the three arguments is a
formal proof.

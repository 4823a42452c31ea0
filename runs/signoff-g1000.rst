Whole sign-off of release 2.0 (g1000-8)
=======================================

A clean checkout of commit 0311550 rebuilt every layout from an empty build folder with ``make g1000-views`` in
13.5 minutes. The final DEFs of releases 1.0, 1.1 and 1.2 matched their released sums (``g1000/start.sha256``), and
the release 2.0 final DEF has the SHA-256 825acb7b... of run ``g1000-7``. The eight rebuilt views equal the
committed ones in ``views/2.0/`` byte for byte. Commits up to f21b16d, which change documents and the proof scripts
only, were then pulled into that checkout, and ``make signoff-2.0 SIGNOFF_FLAGS=--record`` ran the whole sign-off
with four jobs in about 38 minutes and wrote its 22 figures to ``runs/signoff.csv``. This run is ``g1000-8``.

Sign-off
--------

The command's summary, as printed (notes cut at 160 characters)::

    signoff 1.6d: itc-g1000 (block, asap7); logs in /var/cache/itc-clean4-build/signoff/itc-g1000
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  structure    7 of 7 items passed, 53 s
            note: latches that are listed: 1
            note: constant outputs that are listed: 156
            note: unread inputs that are listed: 105
    PASS  design       14 of 14 items passed, 118 s
    PASS  frozen       9 of 9 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 183 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  lvs          7 of 7 items passed, 238 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_32x46
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    5 of 5 items passed, 358 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  macros       11 of 11 items passed, 476 s
    PASS  routing      6 of 6 items passed, 525 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  electrical   13 of 13 items passed, 607 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 609 s
    PASS  slack        36 of 36 items passed, 610 s
            note: paths that touch fakeram_256x64, fakeregfile_32x46 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 610 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  rtl          7 of 7 items passed, 660 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 208 of 35775 compare points rest on 20000 random cycles (g_bank[3].u_bank.g_way[3].u_way.u_macro/wd_in[0], g_bank[3].u_bank.g_wa
    PASS  power        4 of 4 items passed, 701 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeregfile_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 850 s
            note: static, with ideal supplies: VDD over its 45 pin shapes on M9; VSS over its 45 pin shapes on M9
    PASS  coverage     3 of 3 items passed, 896 s
            note: 6 points in constant functions, or in code that constants switch off, are not counted
    PASS  bench        16 of 16 items passed, 896 s
    PASS  gatesim      24 of 24 items passed, 1421 s
    PASS  exceptions   3 of 3 items passed, 1433 s
    PASS  constrained  19 of 19 items passed, 1434 s
    PASS  clocks       16 of 16 items passed, 1434 s
    PASS  sdc          21 of 21 items passed, 1434 s
            note: the design's flow.sdc names constraints/itc_g1000_shift.sdc, which the main [[mode]] does not list
    PASS  drc          3 of 3 items passed, 1600 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_32x46
            note: the deck ran on 80 of the die's 400 windows; --seed draws others
            note: 51628 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1780 s
            note: survivor 25 (all): ../../var/cache/itc-clean4-build/g1000/src/rtl/itc_miss_slot.v:63: 'write_slot == predecessor' inverted, in the logic of u_miss
            note: control: set aside by rule, without proof, and redrawn: 99. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 107 (control): ../../var/cache/itc-clean4-build/g1000/src/rtl/itc_bank.v:300: g_bank[0].u_bank.walk_set[6] inverted (Yosys's $dff, pin Q,
            note: survivor 110 (control): ../../var/cache/itc-clean4-build/g1000/src/rtl/itc_cmd.v:410: bit 0 of a constant inverted in 'bank <= 2'd0;', in the logi
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 15 s
            note: the project is over 3 GB, so its copies lack 236 built files of over 1 MB; a fault's needs = [paths] adds some
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: bench_hit_mtps=1000 bench_hit_latency_cycles=7 bench_load_start_ns=2106.5 bench_load_end_ns=4106.5 bench_idle_start_ns=5164.5 bench_idle_end_ns=7164.5 
    SIGNOFF PASS itc-g1000: 31 passed; not applicable: antenna, levels, record


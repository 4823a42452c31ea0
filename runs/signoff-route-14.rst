Whole sign-off of c466b43 (route-14)
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit c466b43 on 2026-12-21. It rebuilt the
design from the RTL to GDS (layout run ``route-14``), wrote the hand-off views, ran the whole sign-off with four
jobs in about 64 minutes, wrote its figures to ``runs/signoff.csv``, and ran the testbench and the project's own
checks. The final DEF has the SHA-256 ab300ea0776328eb... of ``route-13``, and the 22 recorded figures equal those
of ``route-13``, so ``runs/signoff.csv`` did not change. The hand-off views equal the committed ones.

Since ``route-13`` the locked limits gained the outline goal (die area at most 38,030 um2), the configuration
lists the eight committed views under ``rebuilt`` and five bad inputs of the own checks as planted faults, and
the clock report reads the routed layout at SS and FF.

Sign-off
--------

The command's summary, as printed (notes cut at 160 characters)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 58 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  structure    7 of 7 items passed, 86 s
            note: latches that are listed: 1
            note: constant outputs that are listed: 156
            note: unread inputs that are listed: 105
    PASS  grid         7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  lvs          7 of 7 items passed, 367 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_32x46
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  equiv        6 of 6 items passed, 490 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  crossings    5 of 5 items passed, 995 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  bench        15 of 15 items passed, 1158 s
    PASS  parasitics   3 of 3 items passed, 1210 s
    PASS  electrical   13 of 13 items passed, 1210 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 1213 s
            note: paths that touch fakeram_256x64, fakeregfile_32x46 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 1213 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  rtl          7 of 7 items passed, 1449 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 208 of 35772 compare points rest on 20000 random cycles (g_bank[3].u_bank.g_way[3].u_way.u_macro/wd_in[0], g_bank[3].u_bank.g_wa
    PASS  power        4 of 4 items passed, 1758 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeregfile_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 1986 s
            note: static, with ideal supplies: VDD over its 45 pin shapes on M9; VSS over its 45 pin shapes on M9
    PASS  coverage     3 of 3 items passed, 2363 s
            note: 6 points in constant functions, or in code that constants switch off, are not counted
    PASS  routing      6 of 6 items passed, 2500 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  macros       11 of 11 items passed, 2505 s
    PASS  exceptions   3 of 3 items passed, 2828 s
    PASS  clocks       16 of 16 items passed, 2828 s
    PASS  constrained  19 of 19 items passed, 2828 s
    PASS  sdc          21 of 21 items passed, 2830 s
            note: the design's flow.sdc names constraints/itc_shift.sdc, which the main [[mode]] does not list
    PASS  gatesim      22 of 22 items passed, 2920 s
    PASS  drc          3 of 3 items passed, 3660 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_32x46
            note: the deck ran on 80 of the die's 400 windows; --seed draws others
            note: 53641 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3813 s
            note: survivor 13 (all): rtl/itc_miss_slot.v:60: bit 1 of 'allocate_blocked ? BLOCKED : READY' stuck at 1, in the logic of u_miss.g_slot[6].u_slot.state
            note: control: set aside by rule, without proof, and redrawn: 96. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 103 (control): rtl/itc_bank.v:300: g_bank[0].u_bank.walk_set[6] inverted (Yosys's $dff, pin Q, bit 6 of 8)
            note: survivor 106 (control): rtl/itc_cmd.v:410: bit 0 of a constant inverted in 'bank <= 2'd0;', in the logic of u_cmd.bank (Yosys's $mux, pin A, bit 0
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 50 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS itc: 30 passed; not applicable: frozen, antenna, levels, record

The goals, the planted faults and the rebuilt views, as ``report.json`` gives them::

    goals: bench_hit_mtps: 850.3 (at least 850)
    goals: bench_hit_latency_cycles: 7 (at most 9)
    goals: die_area_um2: 38029 (at most 38030)
    faults: slvt_heavy: the command exited with 1 and printed '3 of 4 standard cells are SLVT'
    faults: hold_heavy: the command exited with 2 and printed '58.33% of standard-cell area, limit under 10%: FAIL'
    faults: pin_on_wrong_edge: the command exited with 1 and printed '{in_valid on east}: FAIL'
    faults: macro_overlap: the command exited with 1 and printed 'overlaps'
    faults: supply_pin_open: the command exited with 1 and printed '1 supply pins off their net'
    rebuilt: views/itc.lef: equals build/views/itc.lef
    rebuilt: views/itc_ss.lib: 0 entries differ from build/views/itc_ss.lib
    rebuilt: views/itc_tt.lib: 0 entries differ from build/views/itc_tt.lib
    rebuilt: views/itc_ff.lib: 0 entries differ from build/views/itc_ff.lib
    rebuilt: views/itc_func.sdc: equals build/views/itc_func.sdc
    rebuilt: views/itc_shift.sdc: equals build/views/itc_shift.sdc
    rebuilt: views/clock_report_ss.txt: equals build/views/clock_report_ss.txt
    rebuilt: views/clock_report_ff.txt: equals build/views/clock_report_ff.txt

Own checks
----------

Every own check passed on the same layout (``make own-checks``, run by ``make signoff``)::

    check_slvt: slvt: 321 of 60801 standard cells are SLVT (master suffix _SL), 0.5%, limit 25%: ok
    check_hold_buffers: hold: 4_cts: 1274 hold buffers (named hold<N> or eco_hold<N>), 82.9 um2, 0.91% of standard-cell area, limit under 10%: ok
    check_hold_buffers: hold: 5_route: 2823 hold buffers (named hold<N> or eco_hold<N>), 198.8 um2, 2.16% of standard-cell area, limit under 10%: ok
    clock_report: skew: clk, 11197 pins: early 57.8 ps, late 70.7 ps, limit 80 ps: ok
    clock_report: insertion: clk, 11197 pins: 299.6 ps, limit 350 ps: ok
    clock_report: skew: clk_mgmt, 92 pins: early 2.8 ps, late 4.4 ps, limit 80 ps: ok
    clock_report: insertion: clk_mgmt, 92 pins: 72.2 ps, limit 350 ps: ok
    clock_report: lead: bank 0: macros 39.8 ps ahead of the flops, 30.5 to 46.3 ps by pin, planned 30 to 40 ps: ok
    clock_report: lead: bank 1: macros 32.9 ps ahead of the flops, 20.6 to 40.6 ps by pin, planned 30 to 40 ps: ok
    clock_report: lead: bank 2: macros 39.0 ps ahead of the flops, 29.9 to 45.3 ps by pin, planned 30 to 40 ps: ok
    clock_report: lead: bank 3: macros 33.5 ps ahead of the flops, 21.1 to 41.6 ps by pin, planned 30 to 40 ps: ok
    clock_report: skew: clk, 11197 pins: early 35.1 ps, late 41.5 ps, limit 80 ps: ok
    clock_report: insertion: clk, 11197 pins: 168.8 ps, limit 350 ps: ok
    clock_report: skew: clk_mgmt, 92 pins: early 2.4 ps, late 2.8 ps, limit 80 ps: ok
    clock_report: insertion: clk_mgmt, 92 pins: 41.4 ps, limit 350 ps: ok
    power_idle: idle: standard-cell idle power 0.783 mW is 14.1% of full load 5.544 mW, limit 15%: ok
    check_latency: latency: hit latency 7 cycles, limit 9: ok
    xprop_reset: xprop: no control output unknown in 600 cycles after reset: ok
    scan_shift: shift: chain 0, 1408 flops, 256 bits out as shifted in: ok
    scan_shift: shift: chain 1, 1408 flops, 256 bits out as shifted in: ok
    scan_shift: shift: chain 2, 1408 flops, 256 bits out as shifted in: ok
    scan_shift: shift: chain 3, 1408 flops, 256 bits out as shifted in: ok
    scan_shift: shift: chain 4, 1408 flops, 256 bits out as shifted in: ok
    scan_shift: shift: chain 5, 1408 flops, 256 bits out as shifted in: ok
    scan_shift: shift: chain 6, 1408 flops, 256 bits out as shifted in: ok
    scan_shift: shift: chain 7, 1408 flops, 256 bits out as shifted in: ok
    check-cases-own: every bad input failed on its item
    own-checks: every check passed

The clock report also printed, and did not judge, the early-to-late spread over all clock pins (99.9 ps at SS,
57.0 ps at FF) and the macro clock lead at FF (19.3 to 20.7 ps as bank means, below the plan's 30 to 40 ps). Every
bad input of ``tests/cases`` failed on its item in ``make check-cases-own``.

Worst paths
-----------

``make worst-paths`` on this build, with the parasitics of this sign-off, gave the same ten paths and slacks as on
``route-13`` (``runs/closure-route-13.rst``): setup at SS from +20.9 ps (``in_valid``, west-edge port) and +24.1 ps
(bank 1's corrected-error flag into the ``corrected`` counter), hold at FF from +9.5 ps (``mgmt_wdata[10]`` into
the register port) in both modes.

Idle power windows
------------------

``make power-idle-windows`` on this build gave the figures of ``route-13d``: standard-cell idle power at SS of
0.783 of 5.544 mW (14.1%) with 2,000 and with 10,000 idle cycles, and at FF, where the limit is not judged, 0.963 of
8.740 mW (11.0%) with either window. The lines below are, in order, the SS window of 10,000 cycles and the FF
windows of 2,000 and 10,000 cycles::

    power_idle: idle: standard-cell idle power 0.783 mW is 14.1% of full load 5.544 mW, limit 15%: ok
    power_idle: idle: standard-cell idle power 0.963 mW is 11.0% of full load 8.740 mW, limit 15%, at FF not judged: info
    power_idle: idle: standard-cell idle power 0.963 mW is 11.0% of full load 8.740 mW, limit 15%, at FF not judged: info

Release run
-----------

``signoff run signoff/itc.toml --release -j 4`` then ran on the same build in about 66 minutes, in parallel with
the own checks. It compared the run's figures with ``runs/signoff.csv`` and ended as follows (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 59 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  lvs          7 of 7 items passed, 354 s
    PASS  equiv        6 of 6 items passed, 662 s
    PASS  crossings    5 of 5 items passed, 755 s
    PASS  electrical   13 of 13 items passed, 841 s
    PASS  parasitics   3 of 3 items passed, 844 s
    PASS  slack        36 of 36 items passed, 848 s
    PASS  corners      11 of 11 items passed, 848 s
    PASS  macros       11 of 11 items passed, 871 s
    PASS  bench        15 of 15 items passed, 1263 s
    PASS  routing      6 of 6 items passed, 1605 s
    PASS  coverage     3 of 3 items passed, 1883 s
    PASS  rtl          7 of 7 items passed, 2065 s
    PASS  power        4 of 4 items passed, 2311 s
    PASS  ir           2 of 2 items passed, 2604 s
    PASS  exceptions   3 of 3 items passed, 2859 s
    PASS  constrained  19 of 19 items passed, 2860 s
    PASS  clocks       16 of 16 items passed, 2860 s
    PASS  sdc          21 of 21 items passed, 2861 s
    PASS  gatesim      22 of 22 items passed, 2906 s
    PASS  drc          3 of 3 items passed, 3719 s
    PASS  mutants      2 of 2 items passed, 3916 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 29 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS itc: 31 passed; not applicable: frozen, antenna, levels

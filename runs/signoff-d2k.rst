Release 3.0 sign-off
====================

Run ``d2k-3``: a clean checkout of commit 029fcd3 with an empty build folder ran ``make signoff-3.0
SIGNOFF_FLAGS=--record``. It synthesized the derivative, laid it out to the same final DEF as run ``d2k-1`` (SHA-256
5afc26e0...) in about four minutes, wrote the 3.0 views, ran the whole sign-off of ``signoff/itc_2k.toml`` with four
jobs in 31 minutes (1,842 s) and wrote its 22 figures to ``runs/signoff.csv``. The rest of the target then ran: the
view constraint check, equivalence of the final netlist with the derivative's RTL, the bench, the own checks, the
idle windows, the view comparison with release 1.2 and the memory derate report, and each passed. The mean clock
arrival failed, because it reads release 1.2's final DEF, which the target did not build in an empty folder, so the
target ended with exit status 2. Commit 8cfea37 makes the mean arrival rebuild and check releases 1.0 to 2.0 first;
the run of the fixed target is given below under "Mean clock arrival".

An earlier run of the same target at the same commit, ``d2k-2``, in a checkout whose build folder already held the
1.x and 2.0 layouts, ended ``SIGNOFF PASS itc-2k`` with the same 22 figures and passed every part of the target that
had finished when its machine was replaced. Its reports were lost with the machine, and its figures are not used.

Sign-off
--------

The command's summary, as printed (notes cut at 160 characters, the build folder shortened to ``build``)::

    signoff 1.6d: itc-2k (block, asap7); logs in build/signoff/itc-2k
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 43 s
            note: latches that are listed: 1
            note: constant outputs that are listed: 156
            note: unread inputs that are listed: 105
    PASS  grid         7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  lvs          7 of 7 items passed, 175 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_32x46
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    5 of 5 items passed, 658 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  power        4 of 4 items passed, 729 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_128x64, fakeregfile_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  equiv        6 of 6 items passed, 752 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  routing      6 of 6 items passed, 783 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  macros       11 of 11 items passed, 793 s
    PASS  coverage     3 of 3 items passed, 797 s
            note: 6 points in constant functions, or in code that constants switch off, are not counted
    PASS  parasitics   3 of 3 items passed, 843 s
    PASS  bench        16 of 16 items passed, 844 s
    PASS  electrical   13 of 13 items passed, 844 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 845 s
            note: paths that touch fakeram7_128x64, fakeregfile_32x46 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 845 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  rtl          7 of 7 items passed, 1016 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 208 of 35837 compare points rest on 20000 random cycles (g_bank[3].u_bank.g_way[3].u_way.g_macro.u_macro/wd_in[0], g_bank[3].u_b
    PASS  ir           2 of 2 items passed, 1065 s
            note: static, with ideal supplies: VDD over its 38 pin shapes on M9; VSS over its 39 pin shapes on M9
    PASS  gatesim      24 of 24 items passed, 1444 s
    PASS  exceptions   3 of 3 items passed, 1505 s
    PASS  constrained  19 of 19 items passed, 1505 s
    PASS  clocks       16 of 16 items passed, 1505 s
    PASS  sdc          21 of 21 items passed, 1506 s
            note: the design's flow.sdc names constraints/itc_2k_shift.sdc, which the main [[mode]] does not list
    PASS  drc          3 of 3 items passed, 1615 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_32x46
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 42331 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1842 s
            note: survivor 24 (all): build/d2k/src/rtl/itc_miss_slot.v:63: 'write_slot == predecessor' inverted, in the logic of u_miss.g_slot[10].u_slot.state
            note: control: set aside by rule, without proof, and redrawn: 99, 110. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 107 (control): build/d2k/src/rtl/itc_bank.v:303: g_bank[0].u_bank.walk_set[6] inverted (Yosys's $dff, pin Q, bit 6 of 7)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 24 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: bench_hit_mtps=850.3 bench_hit_latency_cycles=7 bench_load_start_ns=2239.7 bench_load_end_ns=4591.7 bench_idle_start_ns=5752.4 bench_idle_end_ns=8104.4
    SIGNOFF PASS itc-2k: 30 passed; not applicable: frozen, antenna, levels, record

Control mutant 110, which the sign-off set aside by rule in this run, survived in ``d2k-2`` and in the CI run
``ci-2k`` of the same RTL, where mutant 99 alone was set aside. *Bregenz-ITC verification*, section "Release 3.0",
answers survivors 24, 107 and 110 with proofs.

Timing at each corner
---------------------

From the ``slack`` check, with the worst path's start and end:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - +27.7 ps, ``g_bank[3].u_bank.c_key[12]`` to ``u_miss.g_entry[12].u_entry.waiters_odd[5]``
     - +197.9 ps, ``out_ready`` to ``clockgate$_187/ENA``
     - +278.2 ps, the same
   * - hold, func
     - +35.0 ps, ``mgmt_wdata[20]`` to ``u_regs.held_data[20]``
     - +17.6 ps, the same
     - +10.2 ps, the same
   * - setup, shift
     - +4,333.7 ps, ``axi_arready`` to ``u_miss.g_entry[15].u_entry.state[1]``
     - +4,538.5 ps
     - +4,649.1 ps
   * - hold, shift
     - +35.0 ps, ``mgmt_wdata[20]`` to ``u_regs.held_data[20]``
     - +17.6 ps
     - +7.4 ps, ``u_regs.held_data[24]`` to ``u_regs.uncorrectable[24]``
   * - output setup / hold, func
     - +257.7 / +104.6 ps
     - +332.3 / +66.7 ps
     - +375.9 / +44.2 ps

``scripts/worst_paths.tcl`` was run by hand on the final DEF with the sign-off's parasitics and the derivative's
constraints and masters, for the ten worst setup paths at SS and hold paths at FF (logs kept in the build folder
only). Its worst setup path at SS is ``axi_arready`` into ``u_miss.g_entry[15].u_entry.state[1]`` at +16.5 ps, 10
cells deep, followed by ``out_ready`` into the egress clock gates at +21.4 ps. The sign-off times the same path at
not less than +27.7 ps, so this script reads the input ports 11 ps or more worse than the sign-off does, as it read
``in_valid`` 3.2 ps worse in release 1.0; the cause was not traced. Its worst hold paths at FF, in both modes, are
the register port's held words at +10.2 ps and scan inputs at +10.3 ps and up.

Command port
~~~~~~~~~~~~

The worst command-port path at SS is ``cmd_data[104]`` into ``u_cmd.command_reserved`` at +157.1 ps (rank 1,786 of
the setup endpoints, after a report of 3,000), through an input buffer and five OR gates. That register sits at
x = 6.6 um, and the gates of its decode between x = 1.7 and 9.7 um, at y = 69 to 89 um, all within 10 um of the
west edge, where global placement held the command register in its 8 um strip. The command processor's other
registers, 440 flops in all, centre at (95.3, 57.9) um, with 88 of them within 20 um of the west edge. The path
report asks for no further move.

Power and IR drop
-----------------

::

    PASS  power  total | 89.9 mW on the run test=workload,period_ns=1.176, mode func, corner SS
    PASS  ir     drop/VDD | 1.0805 % (at most 3), 6.81 mV at g_bank[3].u_bank.u_plru.u_macro (119.384, 14.448)
    PASS  ir     drop/VSS | 1.8732 % (at most 3), 11.8 mV at g_bank[1].u_bank.u_plru.u_macro (119.384, 119.208)

The worst drop sits at the PLRU macros, whose grid is release 1.x's, not at the way memories.

Own checks
----------

Excerpts of ``make d2k-own-checks`` and ``make d2k-power-idle-windows`` in the same target::

    check_slvt: slvt: 475 of 62147 standard cells are SLVT (master suffix _SL), 0.8%, limit 25%: ok
    check_hold_buffers: hold: 6_final: 2943 hold buffers (named hold<N> or eco_hold<N>), 205.2 um2, 2.19% of standard-cell area, limit under 10%: ok
    clock_report: skew: clk, 11224 pins: early 50.4 ps, late 65.4 ps, limit 80 ps: ok
    clock_report: early to late: clk: 93.1 ps, not judged
    clock_report: insertion: clk, 11224 pins: 275.1 ps, limit 350 ps: ok
    clock_report: lead: bank 1: macros 42.0 ps ahead of the flops, 32.2 to 48.8 ps by pin, planned 30 to 40 ps: outside the plan
    clock_report: skew: clk, 11224 pins: early 30.3 ps, late 40.1 ps, limit 80 ps: ok
    clock_report: insertion: clk, 11224 pins: 155.7 ps, limit 350 ps: ok
    power_idle: idle: standard-cell idle power 0.720 mW is 13.3% of full load 5.426 mW, limit 15%: ok
    check_latency: latency: hit latency 7 cycles, limit 9: ok
    xprop_reset: xprop: no control output unknown in 600 cycles after reset: ok
    scan_shift: all 8 chains shifted correctly
    check-cases-own: every bad input failed on its item
    own-checks: every check passed
    power-idle-windows: SS, idle window of 10000 cycles
    power_idle: idle: standard-cell idle power 0.720 mW is 13.3% of full load 5.426 mW, limit 15%: ok
    power-idle-windows: FF, idle window of 2000 cycles
    power_idle: idle: standard-cell idle power 0.830 mW is 9.7% of full load 8.537 mW, limit 15%, at FF not judged: info
    power-idle-windows: FF, idle window of 10000 cycles
    power_idle: idle: standard-cell idle power 0.830 mW is 9.7% of full load 8.537 mW, limit 15%, at FF not judged: info

The macro clock lead by bank, mean of the bank's flops below its gate less that of its six SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - bank
     - SS
     - FF
   * - 0
     - 35.6 ps (26.0 to 42.0 by pin)
     - 20.4 ps (17.1 to 23.8)
   * - 1
     - 42.0 ps (32.2 to 48.8)
     - 23.4 ps (19.9 to 27.1)
   * - 2
     - 39.6 ps (31.3 to 45.6)
     - 24.8 ps (22.8 to 27.6)
   * - 3
     - 42.0 ps (32.8 to 48.3)
     - 24.5 ps (21.4 to 27.8)

Banks 1 and 3 lead by 2 ps more than the planned 30 to 40 ps at SS, and every bank leads by less at FF, as in
release 1.x. The report prints "outside the plan" and does not fail, because the plan is not a limit of the
specification. The setup paths out of the way memories have +27.7 ps or more at SS.

Views, equivalence and the rest of the target
---------------------------------------------

::

    check_view_sdc: func: setup 15.583 / 15.583 ps, hold 36.135 / 36.135 ps (original / view), 0 of 1724 port slacks differ: PASS
    check_view_sdc: shift: setup 4444.290 / 4444.290 ps, hold 36.135 / 36.135 ps (original / view), 0 of 1724 port slacks differ: PASS
    d2k-equivalence: build/flow/results/asap7/itc/d2k/6_final.v against the derivative's RTL
    bench: every run passed
    compare_views: the same ports on the same edges and the same arcs as release 1.2
    derate_report: g_bank[2].u_bank.g_way[3].u_way.g_macro.u_macro/rd_out[31] clock to output 239.8 ps, 1.100 times the view's 218 ps
    derate_report: the memory arc carries the 1.10 late derate: ok
    d2k-derate-report: with release 1.x constraints, as planted: derate_report: the memory arc does not carry the 1.10 late derate: FAIL
    d2k-mean-arrival: no figure for 1.2 at ss: FAIL

The equivalence checker found the final netlist equivalent to the derivative's RTL, with ``scan_en`` held at 0,
registers not paired one to one and the memories compared at their pins. The view check's worst setup of 15.6 ps comes from the project's own timing script, which reads the input ports
worse than the sign-off does, as the worst paths above show; the sign-off's ``slack`` check is the figure that signs
off.

Mean clock arrival
~~~~~~~~~~~~~~~~~~

Run ``d2k-arrival``: ``make d2k-mean-arrival`` at commit 8cfea37 in the working build, from an empty build folder.
It rebuilt releases 1.0 to 2.0, found all four final DEF sums as released, rebuilt the 3.0 final DEF of ``d2k-1``
(SHA-256 5afc26e0...) and measured both releases in 16 minutes::

    mean_arrival: 1.2 ss clk 241.2 ps
    mean_arrival: 1.2 ss clk_mgmt 65.7 ps
    mean_arrival: 3.0 ss clk 225.1 ps
    mean_arrival: 3.0 ss clk_mgmt 73.5 ps
    mean_arrival: 1.2 ff clk 137.6 ps
    mean_arrival: 1.2 ff clk_mgmt 37.4 ps
    mean_arrival: 3.0 ff clk 128.3 ps
    mean_arrival: 3.0 ff clk_mgmt 41.9 ps

DRC draws
---------

The sign-off's ``drc`` check ran on 62 of the die's 308 windows. Four further draws are recorded in *DRC on further
draws of the die* (``runs/drc-seeds.rst``).

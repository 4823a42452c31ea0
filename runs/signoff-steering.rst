Sign-off of the mended steering
===============================

Releases 1.2, 2.0 and 3.0 were laid out anew with the mended steering and signed off with ``make signoff-1.2``,
``make signoff-2.0`` and ``make signoff-3.0`` with ``SIGNOFF_FLAGS=--record``, one after the other, in the working
build, whose 1.0 and 1.1 final DEFs match their released sums. Each sign-off ends ``SIGNOFF OPEN`` on the two
miss-throughput goals that ``signoff/pending`` lists, and each target therefore ends with status 1. The lines
below are excerpts of ``build/signoff/logs/`` and of the targets' output.

Release 2.0, run g1000-11
-------------------------

Layout of run ``g1000-11`` (final DEF SHA-256 d885dd2e...), sign-off on the files of commit ``a161247``.

.. code-block:: none

   PASS  frozen       9 of 9 items passed, 179 s
   PASS  slack        36 of 36 items passed, 404 s
   PASS  equiv        6 of 6 items passed, 734 s
   PASS  ir           2 of 2 items passed, 1130 s
   PASS  bench        16 of 16 items passed, 1130 s
   PASS  clocks       16 of 16 items passed, 1269 s
   PASS  coverage     3 of 3 items passed, 1303 s
   PASS  rtl          7 of 7 items passed, 1515 s
   PASS  drc          3 of 3 items passed, 1842 s
   PASS  mutants      2 of 2 items passed, 1957 s
   OPEN  goals        3 of 5 items passed, 0 s
           fail bench_miss_per_cycle: 0.1603 (at least 0.1875) [open: ...]
           fail bench_miss_dirty_per_cycle: 0.1553 (at least 0.1875) [open: ...]
   PASS  faults       6 of 6 items passed, 20 s
   SIGNOFF OPEN itc-g1000 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record

The rest of the target:

.. code-block:: none

   check_view_sdc: func: setup 15.025 / 15.025 ps, hold 31.006 / 31.006 ps (original / view), 0 of 1724 port slacks differ: PASS
   check_view_sdc: shift: setup 4564.358 / 4564.358 ps, hold 34.930 / 34.930 ps (original / view), 0 of 1724 port slacks differ: PASS
   Verdict: EQUIVALENT (exit 0)
   bench: every run passed
   check_slvt: slvt: 1291 of 65110 standard cells are SLVT (master suffix _SL), 2.0%, limit 25%: ok
   check_hold_buffers: hold: 6_final: 2740 hold cells (HB delay cells and cells named hold<N>, eco_hold* or held_delay*), 202.3 um2, 2.11% of standard-cell area, limit under 10%: ok
   clock_report: skew: clk, 11258 pins: early 48.0 ps, late 57.6 ps, limit 80 ps: ok
   clock_report: insertion: clk, 11258 pins: 289.6 ps, limit 350 ps: ok
   check_latency: latency: hit latency 7 cycles, limit 9: ok
   xprop_reset: xprop: no control output unknown in 600 cycles after reset: ok
   scan_shift: all 8 chains shifted correctly
   check-cases-own: every bad input failed on its item
   power_idle: idle: standard-cell idle power 0.950 mW is 14.4% of full load 6.603 mW, limit 15%: ok
   power_idle: idle: standard-cell idle power 1.054 mW is 10.3% of full load 10.272 mW, limit 15%, at FF not judged: info
   compare_views: outline, signal pins and supply pins equal release 1.2's
   g1000-compare-cases: refused as planted: compare_views: pin VDD differs: FAIL
   mean_arrival: 1.2 ss clk 241.6 ps
   mean_arrival: 2.0 ss clk 243.5 ps
   mean_arrival: 1.2 ff clk 136.0 ps
   mean_arrival: 2.0 ff clk 137.4 ps

The mutants that survive are 25 (``itc_miss_slot.v``, line 63, answered by the writeback-order proof), 28 (entry 2 of
the ingress selects its slice of ``lock_set`` from outside the vector and misses the lock, which no test catches
and no proof answers) and control mutant 107 (answered by the walk-quiet proof). The mean arrival of 1.2 is that of run ``r12-3``.

Release 1.2, run r12-3
----------------------

Layout of run ``r12-3`` (final DEF SHA-256 ff4a1999...), sign-off on the files of commit ``e7bfe0c``.

.. code-block:: none

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       9 of 9 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 550 s
   PASS  slack        36 of 36 items passed, 612 s
   PASS  ir           2 of 2 items passed, 1042 s
   PASS  bench        16 of 16 items passed, 1122 s
   PASS  coverage     3 of 3 items passed, 1298 s
   PASS  rtl          7 of 7 items passed, 1358 s
   PASS  clocks       16 of 16 items passed, 1396 s
   PASS  gatesim      24 of 24 items passed, 1720 s
   PASS  drc          3 of 3 items passed, 1953 s
   PASS  mutants      2 of 2 items passed, 2124 s
   OPEN  goals        3 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 24 s
   SIGNOFF OPEN itc-metal (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record

The rest of the target:

.. code-block:: none

   check_view_sdc: func: setup 1.072 / 1.072 ps, hold 37.719 / 37.719 ps (original / view), 0 of 1724 port slacks differ: PASS
   check_view_sdc: shift: setup 4366.860 / 4366.860 ps, hold 37.719 / 37.719 ps (original / view), 0 of 1724 port slacks differ: PASS
   Verdict: EQUIVALENT (exit 0)
   bench: every run passed
   metal-bench-cases: release_1.2_cause3_uncounted: caught
   metal-bench-cases: release_1.2_overflow_unmasked: caught
   check_slvt: slvt: 502 of 61468 standard cells are SLVT (master suffix _SL), 0.8%, limit 25%: ok
   check_hold_buffers: hold: 4_cts: 1484 hold cells (...), 102.8 um2, 1.11% of standard-cell area, limit under 10%: ok
   check_hold_buffers: hold: 6_final: 2164 hold cells (...), 152.7 um2, 1.63% of standard-cell area, limit under 10%: ok
   clock_report: skew: clk, 11258 pins: early 48.7 ps, late 58.7 ps, limit 80 ps: ok
   clock_report: insertion: clk, 11258 pins: 291.1 ps, limit 350 ps: ok
   power_idle: idle: standard-cell idle power 0.792 mW is 14.5% of full load 5.481 mW, limit 15%: ok
   check_latency: latency: hit latency 7 cycles, limit 9: ok
   xprop_reset: xprop: no control output unknown in 600 cycles after reset: ok
   scan_shift: all 8 chains shifted correctly
   check-cases-own: every bad input failed on its item

The own constraint-view check times the worst functional setup at +1.1 ps where the sign-off gives +5.7 ps on
the path from ``out_ready`` to ``u_egress.queue_count[3]``; both are positive, and the cause of the difference was
not traced. The mutants that survive are 13 and 28 of the all-modules draw and control mutants 103 and 107.

Release 3.0, run d2k-8
----------------------

Layout of run ``d2k-8`` (final DEF SHA-256 d431d8d6...), with the steering's entry ages and hold flags clock-gated,
sign-off on the files of commit ``015d880``. It supersedes the whole sign-off of ``d2k-7`` (``SIGNOFF OPEN
itc-2k``, 29 passed, idle power 15.3% of full load, over the limit) and of ``d2k-5`` before it.

.. code-block:: none

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  rtl          7 of 7 items passed, 559 s
   PASS  slack        36 of 36 items passed, 590 s
   PASS  bench        16 of 16 items passed, 790 s
   PASS  coverage     3 of 3 items passed, 902 s
   PASS  ir           2 of 2 items passed, 1112 s
   PASS  clocks       16 of 16 items passed, 1296 s
   PASS  gatesim      24 of 24 items passed, 1408 s
   PASS  drc          3 of 3 items passed, 1527 s
   PASS  mutants      2 of 2 items passed, 1635 s
   OPEN  goals        3 of 5 items passed, 0 s
   PASS  faults       6 of 6 items passed, 18 s
   SIGNOFF OPEN itc-2k (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

The rest of the target (``make signoff-3.0``), every part passed; the equivalence of the final netlist with the RTL
ended equivalent:

.. code-block:: none

   check_view_sdc: func: setup 16.403 / 16.403 ps, hold 37.317 / 37.317 ps (original / view), 0 of 1724 port slacks differ: PASS
   check_view_sdc: shift: setup 4550.967 / 4550.967 ps, hold 38.917 / 38.917 ps (original / view), 0 of 1724 port slacks differ: PASS
   bench: every run passed
   clock_report: skew: clk, 11280 pins: early 62.0 ps, late 72.2 ps, limit 80 ps: ok
   clock_report: insertion: clk, 11280 pins: 291.0 ps, limit 350 ps: ok
   power_idle: idle: standard-cell idle power 0.798 mW is 14.5% of full load 5.512 mW, limit 15%: ok
   check-cases-own: every bad input failed on its item
   own-checks: every check passed
   power-idle-windows: SS, idle window of 10000 cycles
   power_idle: idle: standard-cell idle power 0.798 mW is 14.5% of full load 5.512 mW, limit 15%: ok
   power-idle-windows: FF, idle window of 2000 cycles
   power_idle: idle: standard-cell idle power 0.944 mW is 10.9% of full load 8.655 mW, limit 15%, at FF not judged: info
   compare_views: the same ports on the same edges and the same arcs as release 1.2
   mean_arrival: 3.0 ss clk 238.1 ps
   mean_arrival: 3.0 ff clk 135.6 ps
   derate_report: the memory arc carries the 1.10 late derate: ok
   d2k-derate-report: with release 1.x constraints, as planted: derate_report: the memory arc does not carry the 1.10 late derate: FAIL

The last line is the planted case of the derate report, which must fail. The mutants that survive are 24
(``itc_miss_slot.v``, line 63) and control mutant 107 (``walk_set``), both answered by proofs run on the RTL before
the steering mend, which were not run again.

Release 1.0, run route-14f
--------------------------

The release 1.0 layout of ``route-14`` (final DEF as released), signed off again with the miss goals locked, on the
files of commit ``1e13a6d``. Release 1.1 was not signed off again.

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 1780 s
   OPEN  goals        3 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 17 s
   SIGNOFF OPEN itc (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
   check_view_sdc: func: setup 16.260 / 16.260 ps, hold 32.941 / 32.941 ps (original / view), 0 of 1724 port slacks differ: PASS
   bench: every run passed
   check_hold_buffers: hold: 5_route: 2862 hold cells (...), 201.3 um2, 2.19% of standard-cell area, limit under 10%: ok
   power_idle: idle: standard-cell idle power 0.783 mW is 14.1% of full load 5.544 mW, limit 15%: ok
   scan_shift: all 8 chains shifted correctly
   own-checks: every check passed

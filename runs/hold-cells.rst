Hold cells on the released layouts
==================================

The hold-buffer check counted only instances named ``hold<N>`` or ``eco_hold<N>``. Three kinds of hold cell
escaped that rule:

- the delay cells that ``g1000/post_cts.tcl`` puts on the register port's held words (``held_delay<N>``,
  HB4xp67), in releases 2.0 and 3.0;
- the delay chains of the release 1.1 repair on the management-side registers (``eco_hold_held_data_3_1`` and
  the like, HB4xp67), in releases 1.1 and 1.2;
- port buffers (``input<N>``) that the clock-tree stage's hold repair swaps from BUFx2 to HB1xp67 or HB2xp67, in
  every release.

Commit 306b9b6 counts every instance on an HB delay cell, whatever its name, and every instance named
``hold<N>``, ``eco_hold*`` or ``held_delay*``. No other step can place an HB cell, because synthesis and
``DONT_USE_CELLS`` bar them through the ``*xp*`` pattern, and each script that frees them (``flow/post_cts.tcl``,
``g1000/post_cts.tcl``, ``flow/eco.tcl``, ``d2k/eco.tcl`` and ``eco/repair.tcl``) bars them again right after its
hold step. On every layout below, the delay cells outside the names were all port buffers. The names still matter,
because the hold repair after global routing runs with the HB cells barred and inserts BUFx2 and BUFx4 cells. On
the routed release 1.0, 1,568 of the named cells are BUFx2 or BUFx4, and only 19 of those were there after the tree.

Run
---

In a working build of commit e5b07ff, ``make g1000-final`` and ``make d2k-final`` rebuilt releases 1.0 to 3.0
from an empty build folder with ``NUM_CORES=4``. The final DEFs of 1.0, 1.1, 1.2 and 2.0 matched their sums in
``g1000/start.sha256`` and ``d2k/start.sha256``. Release 3.0 has no DEF sum in the repository, but its count
under the old rule equals that of ``d2k-3`` (2,943 cells, 205.2 um2). Each DEF was checked with the script of
commit aa7b25c and with the new one::

    check_hold_buffers: hold: 6_final: 3060 hold buffers (named hold<N> or eco_hold<N>), 218.4 um2, 2.29% of standard-cell area, limit under 10%: ok
    check_hold_buffers: 6_final: 3102 cells named hold<N>, eco_hold* or held_delay*, 1318 of them on HB delay cells
    check_hold_buffers: 6_final: 142 HB delay cells under other names, such as input533, input534, input535, input536, input537
    check_hold_buffers: hold: 6_final: 3244 hold cells (HB delay cells and cells named hold<N>, eco_hold* or held_delay*), 232.8 um2, 2.44% of standard-cell area, limit under 10%: ok

.. list-table::
   :header-rows: 1

   * - release and DEF
     - old rule
     - new rule
     - cells added
   * - 1.0, ``4_cts``
     - 1,274 cells, 82.9 um2, 0.91%
     - 1,314 cells, 85.5 um2, 0.94%
     - 40 port buffers
   * - 1.0, ``5_route``
     - 2,823 cells, 198.8 um2, 2.16%
     - 2,862 cells, 201.3 um2, 2.19%
     - 39 port buffers
   * - 1.1 and 1.2, ``6_final``
     - 2,852 cells, 201.0 um2, 2.15%
     - 2,918 cells, 206.2 um2, 2.21%
     - 27 chain cells, 39 port buffers
   * - 2.0, ``4_cts``
     - 1,287 cells, 82.0 um2, 0.88%
     - 1,471 cells, 96.4 um2, 1.03%
     - 42 ``held_delay``, 142 port buffers
   * - 2.0, ``6_final``
     - 3,060 cells, 218.4 um2, 2.29%
     - 3,244 cells, 232.8 um2, 2.44%
     - 42 ``held_delay``, 142 port buffers
   * - 3.0, ``6_final``
     - 2,943 cells, 205.2 um2, 2.19%
     - 2,997 cells, 210.0 um2, 2.24%
     - 33 ``held_delay``, 21 port buffers

Every release stays far under the 10% limit. A swapped port buffer counts with the whole area of its delay cell,
although the port would carry a BUFx2 without hold repair. Since HB1xp67 and HB2xp67 are no larger than BUFx2,
the new figures overstate the hold cost slightly.

Planted case
------------

``tests/cases/hold_delay_heavy.def`` holds a ``held_delay`` cell on HB4xp67, a ``held_delay`` cell resized to
BUFx2 and an HB4xp67 cell under another name. Together they take 11.88% of the cell area. The master rule alone
counts 8.75% and the name rule alone 7.50%, so the case fails only if the check keeps both rules. The old script
passed it (``0 hold buffers ... 0.00% ... ok``). The new one fails it in ``make check-cases-own`` and in the
``faults`` check of ``signoff/itc_g1000.toml`` and ``signoff/itc_2k.toml`` (6 of 6 faults caught in each).

Not run
-------

``make check-cases-own`` refused every case up to the idle-power case, which then stopped because no workload VCD
had been simulated in this build (``make power-idle`` was not run). The own checks and the sign-off were not run as
a whole. The README, the release notes and the verification record still give the figures of the old rule.

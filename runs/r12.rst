Release 1.2 laid out anew
=========================

Release 1.2 is laid out by the flow variant ``r12`` (``make r12-final``), from the 1.2 synthesis (``make
metal-synth``) to the final DEF and GDS, on release 1.0's outline and signal pins with release 2.0's flow settings
at 850 MHz. Both runs below used the release 1.2 RTL as it stood at commit ``aa7b25c``, so they try the flow, and
their figures will move with any change of that RTL. Figures named "repair stage" are the routed repair stage's
own extraction (``flow/eco.tcl``); sign-off figures come from ``signoff run signoff/itc_metal.toml --only
slack,electrical``.

Pins and straps of release 1.0
------------------------------

Release 2.0 took its pins from the final DEF of the metal-only release 1.2, which now leaves the build. Both that
DEF and release 1.0's were rebuilt to their released sums (``make g1000-start`` at commit ``aa7b25c``, 6.9 minutes
for the three layouts), and ``g1000/pin_list.py`` read each:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (``base``)
     - metal-only release 1.2 (``metal``)
   * - signal pins
     - 862 (189 on M4, 325 on M5, 143 on M6, 205 on M7)
     - the same list, byte for byte (SHA-256 b8cf0d7d...)
   * - special-net wiring on M8, V8, M9, V9 and Pad
     - 3,870 shapes and vias of VDD and VSS
     - equal; the whole SPECIALNETS section is byte-identical
   * - power pins
     - VDD and VSS, 90 shapes on M9
     - equal
   * - signal wiring on M8 or M9, die area
     - none; 246.672 x 154.17 um
     - the same

Releases 1.2 and 2.0 therefore take their pins from release 1.0's final DEF, and both sign-off configurations
hold their [frozen] items against it. With the list taken from release 1.0, ``make g1000-final`` rebuilt the
release 2.0 final DEF to its released sum (825acb7b...) in 144 s.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement WNS (ps)
     - global route WNS (ps) / overflow
     - repair stage setup at SS, hold at FF (ps)
     - outcome
   * - r12-1
     - release 2.0's settings with the 850 MHz constraints
     - +44.7
     - +31.5 / 37
     - +15.4, +10.1
     - sign-off setup +2.5 ps, hold +9.4 ps; clock skew at SS 84.8 ps, over the 80 ps target
   * - r12-2
     - running clock buffers sized back up to the banks after the tree (``r12/post_cts.tcl``)
     - +44.7
     - +25.6 / 38
     - +15.2, +10.0
     - sign-off setup +16.7 ps, hold +9.9 ps; skew 64.1 ps; every own check passed

R12-1: the running tree
-----------------------

The clock report of r12-1 failed the skew target at SS::

    clock_report: skew: clk, 11198 pins: early 70.1 ps, late 84.8 ps, limit 80 ps: FAIL
    clock_report: skew: clk: late 307.2 ps at g_bank[2].u_bank.injection_used$_DFFE_PP_/CLK
    clock_report: skew: clk: early 193.2 ps at g_bank[3].u_bank.g_way[3].u_way.u_macro/clk

The tree builder left 20.6 ps of skew, but after the tree the repair shrinks the running buffers that lead to no
coarse gate, for idle power, and the registers below the deepest of them then came up to 20 ps after the latest
bank flop (``clock tree: clk, 11194 register clock pins from 229.0 to 312.0 ps, skew 83.0 ps``). All 73 registers
later than 290 ps sat below the shrunk buffers ``clkbuf_leaf_3_clk`` and ``clkbuf_2_2_0_clk``, seven levels deep,
with BUFx4 cells of one to eight loads. The macros lead the bank flops by 40 to 43 ps as planned, so the early end
was already set. The same path hurt setup: ``u_egress.queue_count[3]``, clocked 35 ps before the mean arrival
from which the port budgets count, closed from ``out_ready`` with only +2.5 ps.

``r12/post_cts.tcl`` runs release 2.0's repair and then sizes up, a round at a time, each running buffer on the
way to a register that is later than every bank flop, leaving those that also feed registers within 15 ps of the
earliest. In r12-2 it sized up 28 buffers in four rounds and brought the registers to 236.8 to 289.8 ps at the
placement estimate. Nothing in release 2.0's scripts depends on the period otherwise: the held-word delay's 30 ps
is a hold margin, and the crossing's bound and the port budgets come from the constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - r12-1
     - r12-2
   * - setup at SS / TT / FF, func (sign-off)
     - +2.5 / +160.7 / +248.0 ps
     - +16.7 / +171.9 / +253.6 ps
   * - hold at SS / TT / FF, func (sign-off)
     - +34.8 / +17.6 / +9.9 ps
     - +35.0 / +17.6 / +9.9 ps
   * - hold at SS / TT / FF, shift (sign-off)
     - +34.8 / +17.6 / +9.4 ps
     - +35.0 / +17.6 / +9.9 ps
   * - worst setup path at SS
     - ``out_ready`` to ``u_egress.queue_count[3]``
     - ``out_ready`` to ``u_egress.out_lpi[8]``
   * - clock skew at SS, early / late
     - 70.1 / 84.8 ps (fail)
     - 52.9 / 64.1 ps
   * - clock skew at FF, early / late
     - 41.3 / 48.5 ps
     - 31.1 / 37.0 ps
   * - insertion at SS / FF
     - 307.2 / 170.1 ps
     - 287.3 / 159.3 ps
   * - mean clock arrival at SS / FF
     - 238.6 / 133.8 ps
     - 238.2 / 133.7 ps
   * - global route overflow
     - 37 edges by 37 tracks
     - 38 edges by 38 tracks
   * - router violations
     - 0
     - 0
   * - hold buffers after the tree / at the end
     - 1.04% / 2.34%
     - 1.04% / 2.28%
   * - SLVT cells
     - 329 of 62,027 (0.5%)
     - 408 of 61,945 (0.7%)
   * - idle power at SS
     -
     - 14.3% (0.783 of 5.459 mW)

Both runs place 577 spares with 61 tie cells and 45 held-word delay cells, and the floorplan check gives 54.6% of
the core at the floorplan and 55.8% after global placement. The die is 246.672 x 154.17 um (38,029 um2), and the
flow reports 21,067 um2 of cells and macros, 57% of the core, after routing. Synthesis took 12 s, and the
floorplan, placement, tree, routing, repair and final stages of r12-2 took 9, 15, 44, 22, 34 and 17 s on 8 threads
beside other work (r12-1: 12, 18, 45, 25, 33 and 21 s). ``make r12-views`` later ran the stages from the tree on
again from a working copy whose ``r12/post_cts.tcl`` differs from that of r12-2 in a comment only, and wrote the
same final DEF (SHA-256 74cc168d...).

``make r12-pictures`` drew the placement, layout and congestion of both runs (kept in the build folder). As in
release 2.0, the ingress and command registers sit in the west strip, the egress with its collection table at the
east edge, the register file at the south centre and the miss engine over the north centre and the west half of
the central band. The global route overflow lies in the central band between the PLRU macros, on M2 and M4, one
track over on each edge.

Own checks and sign-off of r12-2
--------------------------------

``make r12-own-checks`` passed every check on the final layout of r12-2 in 635 s: hit latency 7 cycles, no
control output unknown after reset, the 8 chains shifted end to end (seven of 1,409 flops and one of 1,402 with
the lockup latch), and every planted bad input refused. The bank memories lead their flops by 39.3 to 43.9 ps at
SS and 20.1 to 24.4 ps at FF, outside the planned 30 to 40 ps at three banks, as in releases 1.x and 3.0. ``make
r12-equivalence`` proved the final netlist equal to the 1.2 RTL (exit 0, 12 s, on both runs). ``signoff run
signoff/itc_metal.toml --only frozen`` passed all 9 items against release 1.0's final DEF. ``make r12-views``
wrote the views in 477 s. Its LEF is the same file as the committed ``views/1.2/itc.lef`` of the metal-only layout,
and its constraint views differ from the committed ones, since their budgets count from other registers.

The mean clock arrival is 3.0 ps (SS) and 3.9 ps (FF) earlier than the metal-only release 1.2's, to which the
chip and release 2.0 are balanced.

Not run on r12-1 and r12-2: the whole sign-off, and with it DRC, LVS, IR drop, power, the committed views and the
record, the idle windows and the view constraint check. No picture of these runs is committed. Release 1.2 takes
the layout of run r12-3 below, on the RTL with the mended steering.

R12-3: the release layout
-------------------------

R12-3 lays out the 1.2 RTL with the mended steering (``eco/metal/steering.patch``), with the settings of r12-2
and the held-word delay of ``g1000/post_cts.tcl`` judged without the hold buffers at the core registers. After
the tree no register was later than the latest bank flop, so the balance step grew no buffer:

.. code-block:: none

   clock balance: latest bank flop at 299.3 ps, earliest register at 244.4 ps
   clock balance: 0 buffers sized up, registers from 244.4 to 299.3 ps, skew 54.9 ps
   eco: after  func_SS        37.16      15.16          0          0
   eco: after  shift_FF       10.39    4647.86          0          0

.. list-table::
   :header-rows: 1

   * - figure
     - r12-2 (before the mend)
     - r12-3
   * - setup at SS, func (sign-off)
     - +16.7 ps
     - +5.7 ps, ``out_ready`` to ``u_egress.queue_count[3]``
   * - hold at FF, func and shift (sign-off)
     - +9.9 ps
     - +9.2 ps
   * - skew early / late at SS, insertion
     - 52.9 / 64.1 ps, 287.3 ps
     - 48.7 / 58.7 ps, 291.1 ps
   * - router violations
     - 0
     - 0
   * - hold cells at the end (every one counted)
     - 2.28% by the earlier rule
     - 1.63%
   * - idle power at SS
     - 14.3%
     - 14.5% (0.792 of 5.481 mW)

The global router's last overflow line reads 154 tracks on 134 gcell edges, none short; it was not read the way the
overflow of r12-1 and r12-2 above was, so the two are not compared. The final DEF has SHA-256 ff4a1999... ``make signoff-1.2`` signed it off as *Sign-off of the mended steering*
records, and ``doc/r12_placement.png``, ``doc/r12_congestion.png`` and ``doc/r12_layout.png`` show it.

.. image:: ../doc/r12_placement.png

.. image:: ../doc/r12_layout.png

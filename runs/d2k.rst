Layout of the 2,048-entry derivative
====================================

Release 3.0 is laid out by the flow variant ``d2k`` (``make d2k-final``), from the first synthesis (record *First
synthesis of the 2,048-entry derivative*) to the final DEF and GDS, in its own outline of 212.544 x 132.84 um. The
trials A to C ran by hand in a scratch folder before the variant's make targets were complete, and decided the grid
and the pin band. Figures named "repair stage" are the routed repair stage's own extraction (``d2k/eco.tcl``).

.. list-table::
   :header-rows: 1

   * - run
     - netlist and change
     - placement WNS (ps)
     - global route WNS / overflow
     - repair stage hold / setup at SS, hold at FF (ps)
     - outcome
   * - trial A
     - release 2.0 netlist with its ways renamed to 128x64 (a stand-in), release 1.x's grid, outline of about
       27,800 um2
     -
     -
     -
     - grid study: drop at the memories VDD 1.77%, VSS 2.67%
   * - trial B
     - the same stand-in, way straps at half pitch
     - +122.5
     - +20.9 ps / 6
     -
     - drop at the memories VDD 0.71%, VSS 0.62%; tightest gcell in the central band, not at the pin channels
   * - trial C
     - the derivative's RTL before its final review, the outline of its first synthesis
     - +35.1
     - +24.4 ps / 1
     -
     - side pins spread over the macro rows: the pin band was taken from the macros before they were placed
   * - d2k-1
     - the derivative's RTL (commit ``eb67a70``), pin band from the way height
     - -82.6
     - +13.1 ps / 0
     - +35.4 / +15.1, +10.5 (func), +10.2 (shift)
     - closing run

Grid
----

Trial A built the floorplan with release 1.x's grid, whose way straps (M5 at 2.7 um, M7 at 5.4 um) were sized for
the 42 um tall 256x64. ``d2k/ir_study.tcl`` feeds each rail over its M9 straps, gives each memory its power of the
specification (3.5 and 1.2 mW) and spreads 30 mW of standard-cell power over the placed cells, which at the
floorplan are only the taps. Its figure at the cells is therefore far too high and is not used. At the memories it
read VSS 2.67%, twice the 1.31% of the same grid on release 2.0's floorplan, as the current density predicts. With
M5 at 1.35 um and M6 and M7 at 2.7 um over each way (``d2k/pdn.tcl``), the drop at the memories fell to 0.62% (VSS)
and 0.73% (VDD) on the closing floorplan (``make d2k-grid-study``). M8 and M9 keep the 1.x pitch.

The sign-off's ``ir`` and ``power`` ran on the first routed layout, d2k-1, before anything else was judged
(``signoff run signoff/itc_2k.toml --only power,ir -j 3 --out build/signoff/d2k-ir1``)::

    PASS  power        4 of 4 items passed, 297 s
    PASS  ir           2 of 2 items passed, 403 s
       drop/VDD pass 1.0805 % (at most 3), 6.81 mV at g_bank[3].u_bank.u_plru.u_macro (119.384, 14.448)
       drop/VSS pass 1.8732 % (at most 3), 11.8 mV at g_bank[1].u_bank.u_plru.u_macro (119.384, 119.208)
    figures: power_mw=89.897

The worst drop now sits at the PLRU macros, whose grid is release 1.x's, not at the way memories.

Floorplan and placement
-----------------------

Trial B placed the stand-in netlist in the derivative's floorplan and routed it globally. The congestion map
(``runs/d2k/trial_b_congestion.png``) shows the pin channels between the 128x64 ways below the central band's
level, with 6 overflowing gcell edges in the band, so the channels stay 10 um wide. Trial C placed the derivative's
own netlist. Its west and east pins reached into the macro rows, because ``d2k/pins.tcl`` took the band from the
macros' places while the flow sources it before macro placement. The band now comes from the way master's height.

.. figure:: d2k/trial_c_placement.png

   Trial C, placement by unit

.. figure:: d2k/trial_c_congestion.png

   Trial C, global route congestion

Run d2k-1
---------

The closing run needed no second layout. Global placement held the port registers in 8 um strips at their edges,
as release 2.0 does, and the placement checks passed in both modes (``make d2k-check-place``): every name of both
constraint files matches, 20 macros fixed without overlap, both grids connected, 8 channels blocked with their
mouths clear, ports on their edges, 8 chains of 1,407 to 1,412 flops. The floorplan check read 54.0% at the
floorplan. Global route had no overflow, and the tightest gcell was at the south centre below the register file.
Detailed routing left no violation. The repair stage moved 2,772 cells to a higher threshold and added 12 hold cells.

Worst paths of d2k-1
~~~~~~~~~~~~~~~~~~~~

``scripts/worst_paths.tcl`` on the final DEF of ``d2k-1``, as rebuilt by ``d2k-3``, with the sign-off's parasitics of
that run and the derivative's constraints and masters; the five worst of each ten (slack in ps, cells after the
launch, of them logic). This script reads input ports 11 ps or more worse than the sign-off's ``slack`` check, whose
worst setup at SS is +27.7 ps (*Release 3.0 sign-off*).

.. list-table:: setup at SS, functional
   :header-rows: 1

   * - slack
     - start
     - end
     - cells / logic
   * - +16.5
     - ``axi_arready``
     - ``u_miss.g_entry[15].u_entry.state[1]$_DFFE_PP_/D``
     - 10 / 6
   * - +21.4
     - ``out_ready``
     - ``clockgate$_187/ENA``
     - 4 / 2
   * - +21.5
     - ``out_ready``
     - ``clockgate$_188/ENA``
     - 4 / 2
   * - +21.6
     - ``axi_arready``
     - ``u_miss.g_entry[15].u_entry.state[0]$_DFFE_PP_/D``
     - 10 / 6
   * - +27.7
     - ``g_bank[3].u_bank.c_key[12]$_DFFE_PP_/QN``
     - ``u_miss.g_entry[12].u_entry.waiters_odd[5]$_DFF_P_/D``
     - 19 / 16

.. list-table:: hold at FF, functional
   :header-rows: 1

   * - slack
     - start
     - end
     - cells / logic
   * - +10.2
     - ``mgmt_wdata[20]``
     - ``u_regs.held_data[20]$_DFFE_PP_/D``
     - 1 / 1
   * - +10.3
     - ``g_bank[3].u_bank.injection_armed$_DFF_P_/QN``
     - ``u_regs.hits[14]$_DFF_P_/SI``
     - 0 / 0
   * - +10.4
     - ``mgmt_wdata[16]``
     - ``u_regs.held_data[16]$_DFFE_PP_/D``
     - 1 / 1
   * - +10.4
     - ``g_bank[2].u_bank.request_tag[16]$_DFFE_PP_/QN``
     - ``g_bank[3].u_bank.hold_entry[1][30]$_DFFE_PP_/SI``
     - 0 / 0
   * - +10.6
     - ``mgmt_wdata[31]``
     - ``u_regs.held_data[31]$_DFFE_PP_/D``
     - 1 / 1

.. list-table:: hold at FF, shift
   :header-rows: 1

   * - slack
     - start
     - end
     - cells / logic
   * - +10.2
     - ``mgmt_wdata[20]``
     - ``u_regs.held_data[20]$_DFFE_PP_/D``
     - 1 / 1
   * - +10.4
     - ``mgmt_wdata[16]``
     - ``u_regs.held_data[16]$_DFFE_PP_/D``
     - 1 / 1
   * - +10.6
     - ``mgmt_wdata[31]``
     - ``u_regs.held_data[31]$_DFFE_PP_/D``
     - 1 / 1
   * - +10.6
     - ``mgmt_wdata[6]``
     - ``u_regs.held_data[6]$_DFFE_PP_/D``
     - 1 / 1
   * - +10.6
     - ``mgmt_addr[0]``
     - ``u_regs.held_address[0]$_DFFE_PP_/D``
     - 1 / 1

The trials A to C kept no worst-path report; their placement and global-route slacks are in the table above.

D2k-4 to d2k-7: the mended steering
-----------------------------------

Both runs lay out the 3.0 RTL with the mended steering, ``d2k/rtl.patch`` rebased on the 2.0 RTL that carries it,
and with the held-word delay of ``g1000/post_cts.tcl`` judged without the hold buffers at the core registers.

D2k-4 routed and repaired clean (func SS setup +15.4 ps, hold at least +10.0 ps at the repair stage), but its
clock report missed the skew target at SS:

.. code-block:: none

   clock_report: skew: clk, 11280 pins: early 73.8 ps, late 91.2 ps, limit 80 ps: FAIL
   clock_report: skew: clk: late 306.2 ps at g_bank[2].u_bank.injection_used$_DFFE_PP_/CLK
   clock_report: skew: clk: early 187.2 ps at g_bank[2].u_bank.g_way[3].u_way.g_macro.u_macro/clk

The tree builder had the registers within 18.9 ps (223.9 to 242.8 ps). The shrink of the running buffers after the
tree, which sizes each for slew alone to save idle power, left the ungated and finely gated registers up to 309.8 ps
at the placement estimate, 67 ps later, and their branches 254 to 299 ps late after routing against the banks'
coarse branches. ``d2k/post_cts.tcl`` now runs after the 2.0 repair and grows each running buffer one size while its
branch holds a register later than the earliest macro clock pin plus 64 ps. In d2k-5 one round grew 51 buffers:

.. code-block:: none

   clock growth: earliest macro clock pin at 225.6 ps, registers allowed to 289.6 ps
   clock growth: round 1, 51 buffers one size up, latest register at 287.1 ps
   clock_report: skew: clk, 11280 pins: early 60.1 ps, late 73.1 ps, limit 80 ps: ok
   clock_report: insertion: clk, 11280 pins: 289.7 ps, limit 350 ps: ok

.. list-table::
   :header-rows: 1

   * - figure
     - d2k-1
     - d2k-4
     - d2k-5
   * - skew early / late at SS (routed)
     - 50.4 / 65.4 ps
     - 73.8 / 91.2 ps
     - 60.1 / 73.1 ps
   * - skew early / late at FF (routed)
     - 30.3 / 40.1 ps
     -
     - 31.3 / 37.8 ps
   * - insertion at SS / FF
     - 275.1 / 155.7 ps
     - 306.2 ps /
     - 289.7 / 157.8 ps
   * - repair stage, func SS setup, worst hold
     -
     - +15.4 ps, +10.0 ps
     - +15.0 ps, +10.2 ps
   * - global route overflow
     -
     -
     - 12 tracks on 12 edges, none short

The growth spends idle power, because every running buffer toggles in idle. D2k-5 missed the idle target, 15.9%
of full load at SS (0.889 of 5.575 mW) against 15%. The step now grows only the slowest running buffer on each
late register's path. D2k-6 (bound 64 ps) grew 22 buffers, and d2k-7 (bound 67 ps) 19:

.. code-block:: none

   clock growth: earliest macro clock pin at 225.6 ps, registers allowed to 292.6 ps
   clock growth: round 1, 192 registers late, 14 buffers one size up, latest register at 297.2 ps
   clock growth: round 2, 49 registers late, 5 buffers one size up, latest register at 292.0 ps
   clock_report: skew: clk, 11280 pins: early 58.8 ps, late 72.5 ps, limit 80 ps: ok
   power_idle: idle: standard-cell idle power 0.848 mW is 15.3% of full load 5.533 mW, limit 15%: FAIL

.. list-table::
   :header-rows: 1

   * - run
     - buffers grown
     - skew early / late at SS
     - idle power at SS (clock part)
   * - d2k-4
     - 0
     - 73.8 / 91.2 ps, over the target
     - not measured
   * - d2k-5
     - 51
     - 60.1 / 73.1 ps
     - 15.9%, 0.889 mW (0.575 mW)
   * - d2k-6
     - 22
     - 59.2 / 72.2 ps
     - 15.3%, 0.848 mW (0.532 mW)
   * - d2k-7
     - 19
     - 58.8 / 72.5 ps
     - 15.3%, 0.848 mW (0.527 mW)

From d2k-5 to d2k-6, 29 fewer grown buffers saved 0.043 mW of clock power, about 1.5 uW a buffer, so the 19 of
d2k-7 cost about 0.03 mW. Without them the idle power would still be near the limit: the steering mend added
ungated registers (the ingress entries' valid bits and age matrix and each bank's hold report), and d2k-1 had
13.3%. D2k-7 met the skew target and missed the idle target by 0.3 points; d2k-8 below replaced it. Slowing the
gated bank branches instead of speeding the running ones would cost no idle power, but it moves every bank path
and was not tried.

D2k-8: the steering's idle clock load gated
-------------------------------------------

The idle power of d2k-7 was taken apart by instance from its own check's placed design and idle window (a report
of power by instance at SS, run by hand on ``build/own_checks_d2k/power``, not a make target). Of the 0.848 mW, the
running clock buffers took 0.426 mW, the 210 clock gates 0.07 mW and the 148 flops clocked in idle about 0.85 uW
each. 20 of those flops came with the steering mend: the ingress entry ages (``older``, 16 flops, which synthesis
had mapped without an enable because the array was written entry by entry) and each bank's hold flag
(``hold_entered``). The running tree counted 96 buffers against 55 in d2k-3 before the mend, with the ungated flops
one level deeper.

The 3.0 RTL now keeps the ages in one 16-bit register loaded only on an accepted interrupt, which synthesis gives a
fine gate, and clocks each bank's hold flag from the bank's gated clock, whose enable includes the flag
(``d2k/rtl.patch``). Synthesis leaves 128 flops on the running clock against 148, with 213 clock gates. The 3.0
bench passed every run in both simulators, with 400 of 400 in each held-lookup case (``make d2k-sim``, ``make
d2k-sim-four-state``).

D2k-8 laid the derivative out again with these files and no change of setting. The tree builder gave 82 running
buffers, and ``d2k/post_cts.tcl`` grew 3 of them:

.. code-block:: none

   clock tree: clk, 11276 register clock pins from 229.1 to 300.2 ps, skew 71.1 ps
   clock growth: earliest macro clock pin at 229.0 ps, registers allowed to 296.0 ps
   clock growth: round 1, 11 registers late, 3 buffers one size up, latest register at 292.8 ps
   clock_report: skew: clk, 11280 pins: early 62.0 ps, late 72.2 ps, limit 80 ps: ok
   power_idle: idle: standard-cell idle power 0.798 mW is 14.5% of full load 5.512 mW, limit 15%: ok

The first own check on d2k-8 stopped before it measured: the timer read the VCD identifier code ``#E^``, which the
simulation gave a real testbench variable, as a time (``stoll``). The check's window cut now puts a ``~`` before
every code; on d2k-7's simulation it gives the same 0.848 of 5.533 mW as before.

.. list-table::
   :header-rows: 1

   * - figure
     - d2k-7
     - d2k-8
   * - flops clocked in idle, running clock buffers
     - 148, 96
     - 128, 82
   * - buffers grown after the tree
     - 19
     - 3
   * - skew early / late at SS (routed, own report)
     - 58.8 / 72.5 ps
     - 62.0 / 72.2 ps
   * - repair stage, func SS setup, worst hold (FF)
     - +15.9 ps, +10.2 ps
     - +15.6 ps, +10.2 ps
   * - idle power at SS, 2,000 and 10,000 cycles (clock part)
     - 15.3%, 0.848 of 5.533 mW (0.527 mW); 10,000 not measured
     - 14.5%, 0.798 of 5.512 mW (0.496 mW), both windows
   * - idle power at FF
     - not measured
     - 10.9%, 0.944 of 8.655 mW, both windows

.. figure:: ../doc/d2k_placement.png

   Run d2k-8, placement by unit

.. figure:: ../doc/d2k_congestion.png

   Run d2k-8, global route congestion

.. figure:: ../doc/d2k_layout.png

   Run d2k-8, routed layout

Release 2.0 layout runs
=======================

Release 2.0 is laid out by the flow variant ``g1000`` (``make g1000-final``), from synthesis of the release 2.0
RTL at 1,000 ps to the final DEF and GDS. Each run below decided something. The timing study that came before
them is recorded in *Timing study of the 1 GHz grade*. Figures named "repair stage" are the routed repair stage's
own extraction (``flow/eco.tcl``); sign-off figures come from the sign-off command.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement WNS (ps)
     - global route WNS (ps)
     - repair stage setup / hold at SS and FF (ps)
     - outcome
   * - study-2
     - release 1.2 RTL and floorplan at 1,000 ps
     - -54.9
     - +14.1
     - +29.2 before, -41.8 after
     - repair failed: hold cells at the counters' D pins
   * - g1000-1
     - port registers held in 30 um regions at their edges
     - -13.5
     -
     -
     - regions emptied the PLRU gaps; pins moved by the flow's pin placement
   * - g1000-2
     - 8 um strips
     - -24.3
     - +13.5
     - +28.9 before, -33.0 after
     - repair failed as in study-2
   * - g1000-3
     - held words delayed after the tree, no corner named
     -
     - +15.3
     - +31.3 before, -35.5 after
     - repair failed; sign-off of the unrepaired layout: shift hold -92.6 ps, 862 pins moved
   * - g1000-4
     - hold margin of the held words 60 ps
     -
     -
     - 231 endpoints under 10 ps
     - repair stage stopped (limit 200)
   * - g1000-5
     - release 2.0 RTL; held words timed at the slow and fast corners
     -
     - +13.5
     - +43.7 before, +1.9 / +10.1 after
     - repair passed; pins still moved
   * - g1000-6
     - pins drawn from release 1.2 and fixed
     - -68.1
     - +3.2
     - +5.6 before, +6.0 / +10.1 after
     - sign-off slack: setup +25.9, hold +7.0; frozen 9 of 9
   * - g1000-7
     - 601 spares with 61 tie cells after global placement
     - -68.1
     - +18.3
     - +32.9 before, +15.0 / +10.0 after
     - whole sign-off: setup +12.0, hold +6.1

Study-2 and g1000-2: the counters
---------------------------------

Both layouts routed at 1,000 ps with setup met, and scan shift then missed hold by up to 88 ps on the paths from
the register port's held words into the core registers. The repair stage put its delay cells at the core registers'
D pins, which are also the ends of the counters' 25-level setup paths::

    eco: u_regs.hits[25]$_DFF_P_/D gets HB1xp67_ASAP7_75t_R, hold -0.85 ps, setup -9.48 ps
    eco: FAIL setup in func_SS fell to -32.95 ps
    eco: FAIL u_regs.hits[22]$_DFF_P_/D still at -24.68 ps

Two fixes followed: the RTL's counters take their events into the low three bits only (design plan, section
"RTL changes"), and the delay goes onto the held words' own branches after the tree (``g1000/post_cts.tcl``).

G1000-3 and g1000-4: where the hold delay goes
----------------------------------------------

The first delay step searched the shift mode without naming a corner, found every held word's path long enough
after 34 cells, and after routing the held words still missed hold by 89.4 ps at SS and 73.5 ps at FF. The
sign-off of the unrepaired layout showed it::

    fail hold/shift/SS: -0.092639 ns (at least 0), u_regs.held_data[22]$_DFFE_PP_/QN to u_regs.hits[22]$_DFF_P_/D

A margin of 60 ps (g1000-4) put in more cells but left 231 endpoints under the repair stage's 10 ps, more than its
limit of 200. The step now searches the slow and the fast corner by name with a margin of 30 ps, which left 6
endpoints at FF for the repair stage in g1000-6.

G1000-5 and g1000-6: the pins
-----------------------------

The sign-off's frozen check of g1000-5 found all 862 signal pins moved. The pins were drawn at the floorplan, but
the flow's pin placement moved every one, and a hook after it runs only once the stage has written its database.
The pins are now fixed when drawn, which the pin placement leaves, and set back to placed after global placement.
Placement timing fell from -24.3 to -68.1 ps, because the AXI4 pins now spread over the whole north edge, as in
release 1.2, and the search of the miss buffer (``u_miss.g_slot[18].u_slot.key[29]`` to
``u_miss.staged_read_entry[1]``) gets its buffers only at the repair after placement. After detailed placement
the worst slack is +17.9 ps.

G1000-7: the release layout
---------------------------

The spares add 662 cells. The whole sign-off of g1000-7 (working build, ``build/signoff/g1000-full1``) passed every
timing, layout and function check; power and IR did not run, because the configuration named the workload run
without its period, and the views and the record were not yet written.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, worst path
     - +12.0 ps, ``cmd_data[104]`` to ``u_cmd.command_reserved``
   * - hold at FF, functional
     - +9.7 ps, ``u_egress.out_rdist[12]`` to ``u_egress.queue_rdist[3][5]``
   * - hold at FF, shift
     - +6.1 ps, ``u_regs.held_address[11]`` to ``u_regs.drop_record_valid``
   * - standard-cell area
     - 9,534 um2
   * - global route overflow
     - 106 tracks on 92 edges, none short
   * - router violations
     - 0
   * - thresholds
     - 60,304 RVT, 3,423 LVT, 1,107 SLVT (1.7%)

G1000-10 and g1000-11: the mended steering
------------------------------------------

Both runs lay out the 2.0 RTL with the mended steering, ``g1000/rtl.patch`` rebased on the 1.2 RTL that carries
``eco/metal/steering.patch``, from synthesis on (54,538 cells, 11,325 registers).

G1000-10 failed its routed-database repair. The shift-mode hold repair after the tree had mended the path from
``u_regs.held_data[5]`` to ``u_regs.corrected[5]`` with three delay cells at the counter's D pin, so the path was
not among the held words' branches to delay, and the setup repair after routing swapped those cells for SLVT
buffers. The routed path then had -43.8 ps of hold at FF in scan shift, and the repair's delay cell on the
counter's setup path took func SS to -20.5 ps:

.. code-block:: none

   eco: before shift_FF      -43.78    4730.33          3          4
   eco: after  func_SS        29.82     -20.49          0          0
   eco: FAIL setup in func_SS fell to -20.49 ps

``g1000/post_cts.tcl`` now judges each held-word path without the hold buffers at its core register. In
g1000-11 it delayed 57 held-word branches (37 before), and the repair ended clean:

.. code-block:: none

   held words: 57 delay cells, 1 nets still short of hold
   eco: after  func_SS        31.02      15.08          0          0
   eco: after  shift_FF       10.07    4731.60          0          0

.. list-table::
   :header-rows: 1

   * - figure
     - g1000-7
     - g1000-11
   * - setup at SS, worst path (sign-off)
     - +12.0 ps, ``cmd_data[104]`` to ``u_cmd.command_reserved``
     - +24.7 ps, ``u_cmd.set[1]`` to ``u_ingress.egress_free[2]``
   * - hold at FF, functional (sign-off)
     - +9.7 ps
     - +9.9 ps, ``u_miss.g_entry[15].u_entry.key[16]`` to the next entry's SI
   * - hold at FF, shift (sign-off)
     - +6.1 ps
     - +8.9 ps, ``u_regs.held_address[3]`` to ``u_regs.ecc_record_valid``
   * - global route overflow
     - 106 tracks on 92 edges, none short
     - 143 tracks on 128 edges, none short
   * - router violations
     - 0
     - 0
   * - thresholds
     - 60,304 RVT, 3,423 LVT, 1,107 SLVT (1.7%)
     - 60,522 RVT, 3,297 LVT, 1,291 SLVT (2.0%)
   * - clock skew early / late at SS, insertion
     - 55.4 / 69.1 ps, 299.1 ps
     - 48.0 / 57.6 ps, 289.6 ps

The worst setup path of g1000-11 runs from the command processor's set register through the ingress entries'
lock compare and the oldest-entry choice into the egress credit count. The whole sign-off of g1000-11 is
recorded in *Sign-off of the mended steering*.

.. image:: ../doc/g1000_placement.png

.. image:: ../doc/g1000_layout.png

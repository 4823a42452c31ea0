Closure figures of route-13 on the routed database
==================================================

These measurements were taken on ``route-13d``, a rebuild of commit 68e0e57 from synthesis to GDS in the working
checkout. Its final DEF has the SHA-256 ab300ea0776328eb... of ``route-13c``, so it is the layout that the whole
sign-off of c86476f passed. No layout script changed between them. Each section names the command that gave it.

Clock tree after routing
------------------------

``make clock-report`` read ``6_final.def`` with the flow's extracted ``6_final.spef`` and the functional constraints,
in one session at SS and one at FF. Before, the report read the tree before routing with placement parasitics at
SS only, and took skew from late arrivals only. The target of 80 ps is now judged on the spread of early arrivals
and on the spread of late arrivals, each over every register and SRAM clock pin of ``clk``.

.. list-table::
   :header-rows: 1

   * - ``clk``, 11,197 pins
     - SS
     - FF
     - limit
   * - insertion, latest late arrival
     - 299.6 ps
     - 168.8 ps
     - 350 ps
   * - skew of early arrivals
     - 57.8 ps
     - 35.1 ps
     - 80 ps
   * - skew of late arrivals
     - 70.7 ps
     - 41.5 ps
     - 80 ps
   * - latest late less earliest early arrival
     - 99.9 ps
     - 57.0 ps
     - not judged
   * - the same, less the shared path of the two pins
     - 88.8 ps
     - 51.3 ps
     - not judged
   * - macro clock lead, mean of each bank
     - 32.9 to 39.8 ps
     - 19.3 to 20.7 ps
     - planned 30 to 40 ps

The late skew before routing was 72.0 ps (``route-13``, placement parasitics). The sign-off's own figure
``clock_skew_ns`` was 58.8 ps. The early-to-late spread holds the 5% early and late derates over the whole
insertion (about 10% of 230 to 300 ps), which the timing checks count with common-path credit, and so it is not
the skew of the target. It is listed as an open figure in the README, because at SS it exceeds 80 ps. Its extreme
pins are ``g_bank[1].u_bank.request_tag[2]`` behind the fine gate ``clockgate$_124`` (late 299.6 ps) and the clock
pin of bank 1, way 3 (early 199.7 ps).

At FF the memories lead their bank's flops by about 20 ps, below the plan's 30 to 40 ps, which was set at SS where
the tree is slower. Hold into the memories at FF passed the sign-off with the worst hold slack of +9.5 ps.

The full tables per macro group and gated branch are in ``views/clock_report_ss.txt`` and
``views/clock_report_ff.txt``. ::

    clock_report: skew: clk, 11197 pins: early 57.8 ps, late 70.7 ps, limit 80 ps: ok
    clock_report: early to late: clk: 99.9 ps, not judged
    clock_report: insertion: clk, 11197 pins: 299.6 ps, limit 350 ps: ok
    clock_report: skew: clk, 11197 pins: early 35.1 ps, late 41.5 ps, limit 80 ps: ok
    clock_report: insertion: clk, 11197 pins: 168.8 ps, limit 350 ps: ok

Worst paths
-----------

``make worst-paths PATHS_PARASITICS=...`` timed ``6_final.def`` with the sign-off's own parasitics of ``route-13``
(``parasitics/SS.spef`` and ``FF.spef``). The columns give the number of cells after the launching register and
the logic depth without buffers and inverters. The risk column names the specification's known risks: the bank
read, correct and compare chain, the lock check, and the west-edge ports.

Setup at SS, functional mode::

    rank  slack  start                                      end                                   cells logic  risk
    1      20.9  in_valid                                   u_ingress.pending_even[6]/D              14    10  west-edge port
    2      24.1  g_bank[1].u_bank.ecc_corrected/QN          u_regs.corrected[31]/D                   32    25  none (bank 1 to regs)
    3      25.2  out_ready                                  u_egress.out_lpi[14]/D                    7     5  none (port to egress)
    4      26.7  out_ready                                  u_egress.queue_count[3]/D                 8     6  none (port to egress)
    5      26.9  out_ready                                  u_egress.out_lpi[5]/D                     7     5  none (port to egress)
    6      27.2  out_ready                                  u_egress.out_lpi[2]/D                     7     5  none (port to egress)
    7      27.7  in_valid                                   u_ingress.epoch_old_empty/D              12    10  west-edge port
    8      28.1  out_ready                                  u_egress.out_lpi[13]/D                    7     5  none (port to egress)
    9      29.6  out_ready                                  u_egress.out_lpi[12]/D                    7     5  none (port to egress)
    10     29.9  out_ready                                  u_egress.out_lpi[0]/D                     7     5  none (port to egress)

Hold at FF, functional mode::

    1       9.5  mgmt_wdata[10]                             u_regs.held_data[10]/D                    1     1  none (port to regs)
    2      10.1  mgmt_wdata[28]                             u_regs.held_data[28]/D                    1     1  none (port to regs)
    3      10.1  mgmt_wdata[29]                             u_regs.held_data[29]/D                    1     1  none (port to regs)
    4      10.1  mgmt_wdata[27]                             u_regs.held_data[27]/D                    1     1  none (port to regs)
    5      10.2  mgmt_wdata[25]                             u_regs.held_data[25]/D                    1     1  none (port to regs)
    6      10.2  mgmt_wdata[9]                              u_regs.held_data[9]/D                     1     1  none (port to regs)
    7      10.3  g_bank[2].u_bank.command_op_data[1]/QN     u_cmd.write_entry[22]/SI                  0     0  none (bank 2 to cmd)
    8      10.3  mgmt_addr[3]                               u_regs.held_address[3]/D                  1     1  none (port to regs)
    9      10.3  g_bank[2].u_bank.fill_op_data[1]/QN        u_cmd.write_entry[15]/SI                  0     0  none (bank 2 to cmd)
    10     10.4  u_miss.g_fill[0].u_fill.state[0]/QN        u_miss.g_fill[0].u_fill.way[0]/SI         0     0  none (miss)

Hold at FF, shift mode: the same register-port paths, ``mgmt_wdata[10]`` at 9.5 ps to ``mgmt_wdata[1]`` at
10.5 ps, each through one input buffer into ``u_regs.held_data`` or ``held_address``.

Only the two ``in_valid`` paths belong to a named risk. The bank read, correct and compare chain and the lock check
are not among the ten worst at SS. Setup is set by the ingress and egress port budgets and by the ECC counter
update (bank 1's corrected-error flag into the 32-bit ``corrected`` counter, 25 logic levels). Hold at FF is set by
the register port, whose inputs reach their flops through a single buffer.

The sign-off's worst functional setup slack at SS was 24.1 ps, the path ranked second here. The ``in_valid`` path
reads 3.2 ps worse in this session. This session reads the kit's Liberty files directly and the sign-off reads its
own copies of the sequential ones, and the cause of the difference was not traced. The sign-off's worst shift hold
at FF was 7.3 ps, against 9.5 ps here, for the same reason or another that was not found.

Global-route congestion
-----------------------

The global router ended with 38 tracks of overflow on 36 gcell edges (M2 3, M4 31, M6 4), and after the repair
stage's incremental route with 33 tracks on 31 edges. Its own summary reads::

    [INFO GRT-9010] 36 gcell edges exceed the adjusted capacity by 38 tracks; all have free tracks.

Each edge is one track over, two M4 edges two. The capacity that the global router counts is reduced by the
platform's layer adjustments, and every overflowing edge still had free physical tracks, which the detailed router
uses. The detailed router ended with 0 violations. 29 of the 31 edges lie at x 119 to 143 um and y 74 to 87 um,
in the middle of the logic band between the two PLRU memories of the north row (``doc/congestion.png``). They sit
on three gcell columns just east of the core's M5 power straps, whose via stacks take M4 tracks. Near the pin edges
there is no overflow.

Idle power windows
------------------

``make power-idle`` and ``make power-idle-windows`` simulated the workload on the final netlist, once with the
default idle window of 2,000 cycles and once with 10,000, and measured standard-cell power with placement
parasitics.

.. list-table::
   :header-rows: 1

   * - corner
     - idle window
     - idle
     - full load
     - share
   * - SS (judged, limit 15%)
     - 2,000 cycles
     - 0.783 mW
     - 5.544 mW
     - 14.1%
   * - SS
     - 10,000 cycles
     - 0.783 mW
     - 5.544 mW
     - 14.1%
   * - FF (reported)
     - 2,000 cycles
     - 0.963 mW
     - 8.740 mW
     - 11.0%
   * - FF
     - 10,000 cycles
     - 0.963 mW
     - 8.740 mW
     - 11.0%

Idle power is the same for both lengths, so the short window holds no tail of earlier traffic. At SS the clock
network draws 0.505 mW of the 0.783 mW, the registers 0.162 mW and the other logic 0.116 mW.

Threshold recovery and the timer
--------------------------------

The recovery in ``flow/vt_recover.tcl`` was capped at two rounds after a run that read a worst slack of -1,021 ps in
the session against +20 ps in a fresh one. On copies of the rebuilt ``5_3_fillcell.odb`` and of two older routed
databases, the recovery ran 4, 6 and 8 rounds with parasitics from the flow's extraction, from a SPEF read back,
from estimates after global routing and after placement, and at one and four threads. After each run, 0 of 62,518
logic output pins changed setup or hold slack by more than 0.1 ps when the timer was invalidated, and fresh sessions
gave the same worst slacks. Random swaps (about 4,600) and a swap of the port budgets' reference register did not
show it either. The drift was not reproduced, so its cause is not known.

.. list-table::
   :header-rows: 1

   * - recovery
     - setup, SS
     - hold at FF, func / shift
     - cells moved up
     - SLVT / LVT / RVT
     - logic leakage at SS
   * - none
     - 15.19 ps
     - 9.19 / -54.22 ps
     - 0
     - 727 / 3,800 / 56,259
     - 115.6 uW
   * - 2 rounds and hold repair (the flow)
     - 15.19 ps
     - 10.13 / 10.13 ps
     - 1,968
     - 321 / 2,355 / 58,125
     - 80.79 uW
   * - 4 rounds and hold repair
     - 15.19 ps
     - 10.13 / 10.13 ps
     - 2,032
     - 316 / 2,292 / 58,193
     - 80.21 uW

The slacks in this table come from the flow's extraction. The cap stays, because later rounds retry about a
thousand cells that were taken back before and save under 1% of the logic's leakage. The re-time from scratch at the
end of the recovery also stays, at a cost of about a second.

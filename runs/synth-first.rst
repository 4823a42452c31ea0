First synthesis of the whole RTL
================================

The whole RTL was synthesized at the slow corner with the default
``MISS_DEPTH`` of 16, with registers kept by name and polarity. The figures
below are counted from the written netlist, with the cell areas of the LEF
views.

=================================  ============
Figure                             Value
=================================  ============
Cells, macros included             43,222
Registers                          9,583
Standard cell area                 6,436 um2
Macro area (16 ways, 4 PLRU)       11,644 um2
Full and half adders               1,603
Cells by Vt (RVT, LVT, SLVT)       41,594, 1,128, 480
=================================  ============

Synthesis itself reports 43,371 cells and 9,590 registers, counted before
its last clean-up, and 17,785 um2 from the Liberty areas, which are smaller
than the LEF footprints for the macros.

The count is 14% below the plan's estimate of 50,000 cells and well under
the ceiling of 100,000. One miss entry is about 200 cells, so the largest
``MISS_DEPTH`` of 24 would add about 1,600 cells and still leave the count
near 45,000.

Registers by unit
-----------------

=============  =========
Unit           Registers
=============  =========
4 banks        4,052
Miss engine    2,845
Egress         1,538
Register file  513
Commands       444
Ingress        196
=============  =========

Timing
------

The synthesis timer, with ideal clocks and wires by fan-out and before
any repair, gives a worst slack of -186 ps and a total of -30,599 ps. The
worst paths all start at ``in_valid`` (530 ps input budget) and reach the
ingress queue through one OR3 and one inverter that each drive 38 loads::

    244.6   872.4 ^  38  _053310_/A -> Y (OR3x1_ASAP7_75t_R)
    323.7  1196.0 v  38  _053312_/A -> Y (INVx1_ASAP7_75t_R)
            -186.4   slack (violated)

Layout repair buffers such nets, and its own estimate with wires and
port buffers expects the clock to be met with 3 ps to spare. The placed
timing is in ``place-2.rst``.

Sizing of the die
-----------------

Scan replaces each flop by its scan twin, which is 0.073 um2 larger at
every drive (SDFHx1 0.3645 against DFFHQNx1 0.2916 um2), so the 9,583
flops add 699 um2. Taps add about 140 um2.

===========================================  ==========
Item                                         Area (um2)
===========================================  ==========
Standard cells                               6,436
Scan swap                                    699
Taps                                         140
Macros                                       11,644
Total                                        18,919
Core at 54%                                  35,035
===========================================  ==========

The core is 236.736 x 147.15 um (545 rows, 34,836 um2), which gives 54.3%.
With a margin of 1.08 um the die is 238.896 x 149.31 um, 1.600 to 1, against
the plan's 230 x 145 um.

Open items
----------

- The miss engine reads ``write_response_valid`` and ``write_response_id``
  in each entry without a driver (WIR-001, ``itc_miss.v`` lines 669 and
  670), so synthesis ties them off. The count may change once they are
  driven.
- Three reads in the egress queue can pass the end of a 9-entry array
  (SV-276, ``itc_egress.v`` lines 221 to 223).

Choice of MISS_DEPTH
--------------------

The whole RTL was then synthesized at the other depths with the same script.
One miss entry with its writeback slot costs about 1,080 cells, far more than
the plan's 200, because every entry and slot holds a full key with its own
comparators.

=============  ========  ==================  ============
MISS_DEPTH     Cells     Area, macros incl.  Worst slack
=============  ========  ==================  ============
16             43,371    17,785 um2          -186 ps
20             47,697    18,315 um2          -189 ps
24             52,009    18,827 um2          -168 ps
=============  ========  ==================  ============

24 comes nearest the planned 50,000 cells (4% over, against 5% under at 20),
so it is the default from here on. The die is sized again from its area.

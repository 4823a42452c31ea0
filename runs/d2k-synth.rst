First synthesis of the 2,048-entry derivative
=============================================

The derivative's RTL (``make d2k-src``, the 2.0 RTL with ``d2k/rtl.patch``) was synthesized once at 1,176 ps with
the derivative's constraints, the 128x64 way memories and the settings of release 1.x: RVT first, clock gates on
the ungated units' enabled registers, plain flops that the floorplan swaps for scan flops, ``MISS_DEPTH`` 24. The
outline follows from it with ``make d2k-first-synthesis``, which runs ``d2k/outline.py`` on the synthesis log.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (1,000 ps)
     - derivative (1,176 ps)
   * - cells
     - 54,386
     - 52,798
   * - registers
     - 11,265
     - 11,291
   * - standard-cell area, macros left out
     - 7,830 um2
     - 7,745.0 um2
   * - clock gates
     -
     - 206
   * - macro area in the LEF views
     - 11,644.4 um2
     - 6,187.0 um2 (16 x 361.2 and 4 x 102.1)

The registers grow by 26, because the tag is one bit wider in the bank pipelines and the miss entries, while the
set registers lose one bit each. The standard cells lose 85 um2 against release 2.0, whose faster clock costs area
that the derivative's 1,176 ps does not.

Outline
-------

The scan swap adds 0.073 um2 to each of the 11,291 flops (824.2 um2), and the taps take about 0.38% of the core,
as in release 1.x. The macros and cells then need 27,518 um2 of core at 54%. The script picks the row count whose
core, with the 1.08 um margin and the die at 1.6 to 1, comes nearest 54%:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 210.384 x 130.68 um (3,896 sites by 484 rows, 27,493.0 um2)
   * - die
     - 212.544 x 132.84 um (28,234.3 um2), width over height 1.600
   * - locked die goal
     - at most 28,500 um2
   * - utilization at the floorplan, macros and taps included
     - 54.0% (floorplan check, ``make d2k-check-floorplan``)

The die sits 266 um2 under the locked goal, so the outline leaves no room to grow the block for closure, as the
limits intend. ``d2k/config.mk`` holds the outline. ``outline.py`` fails when the die comes out over the goal:
given the 2.0 synthesis log, whose 256x64 macros it does not count as macros, it asked for 38,296 um2 and failed.

DRC on further draws of the die
===============================

The sign-off command runs the DRC deck on 80 of the die's 400 windows, drawn by a seed. On the layout of
``route-13d`` (final DEF identical to that of ``route-13`` and ``route-14``), the ``drc`` check ran four more times,
each with its own seed and output folder, for example::

    signoff run signoff/itc.toml --only drc --seed 11 -j 2 --out build/drc_seed11

.. list-table::
   :header-rows: 1

   * - draw
     - result
     - time
     - unjudged markers of the stock rules
     - windows not in an earlier draw
   * - default seed, whole run of ``route-14``
     - PASS, 0 violations
     - 3,660 s
     - 53,641 in 14 rules
     - 80
   * - seed 11
     - PASS, 0 violations
     - 3,164 s
     - 52,771 in 14 rules
     - 42
   * - seed 12
     - PASS, 0 violations
     - 3,100 s
     - 52,710 in 14 rules
     - 29
   * - seed 13
     - PASS, 0 violations
     - 3,108 s
     - 48,445 in 13 rules
     - 19
   * - seed 14
     - PASS, 0 violations
     - 2,971 s
     - 51,668 in 14 rules
     - 8

Each draw also found the GDS equal to the database in wires, vias, pins and cells. The windows of each draw were
told apart by the extent of the V1 shapes in the window files that the command wrote. The draws overlap more with
each seed, and the five together covered 178 distinct windows of the 400. The other 222 were not checked, so the DRC
result still rests on a sample.

Release 2.0
-----------

The 2.0 layout of run ``g1000-7`` (final DEF 825acb7b..., rebuilt byte for byte by every later build) got the same
four further draws in the working build, each with its own output folder, for example::

    signoff run signoff/itc_g1000.toml --only drc --seed 11 -j 2 --out build/drc_g1000_seed11

``scripts/drc_windows.py`` tells the windows apart. The deck cuts most layers of a window file to the window, some
only across their own direction, so the script takes the centre of the busiest layer that is cut both ways, to
4 um. It fails when two files of one draw fall in one window or when a file holds nothing it can place (seen on an
empty folder, and on the first forms of the script, which took the whole layout's extent)::

    $PYTHON_EXE scripts/drc_windows.py <sign-off drc folder of g1000-8> build/drc_g1000_seed1{1,2,3,4}/drc

.. list-table::
   :header-rows: 1

   * - draw
     - result
     - time
     - unjudged markers of the stock rules
     - windows not in an earlier draw
   * - default seed, whole run ``g1000-8``
     - PASS, 0 violations
     -
     - 51,628 in 13 rules
     - 80
   * - seed 11
     - PASS, 0 violations
     - 1,308 s
     - 48,148 in 14 rules
     - 47
   * - seed 12
     - PASS, 0 violations
     - 1,351 s
     - 51,059 in 13 rules
     - 30
   * - seed 13
     - PASS, 0 violations
     - 1,314 s
     - 46,810 in 14 rules
     - 14
   * - seed 14
     - PASS, 0 violations
     - 1,234 s
     - 50,649 in 14 rules
     - 12

The five draws covered 183 of the 400 windows of the 2.0 die.

Release 3.0
-----------

The derivative's layout (run ``d2k-1``, final DEF 5afc26e0..., rebuilt by the closing run ``d2k-3``) got four further
draws in the clean checkout of ``d2k-3``, one after the other beside the rest of that work, each with its own output
folder, for example::

    signoff run signoff/itc_2k.toml --only drc --seed 11 -j 2 --out build/drc_d2k_seed11
    $PYTHON_EXE scripts/drc_windows.py --windows 308 <sign-off drc folder of d2k-3> build/drc_d2k_seed1{1,2,3,4}/drc

The derivative's die has 308 windows, and each draw checks 62 of them.

.. list-table::
   :header-rows: 1

   * - draw
     - result
     - time
     - unjudged markers of the stock rules
     - windows not in an earlier draw
   * - default seed, whole run ``d2k-3``
     - PASS, 0 violations
     -
     - 42,331 in 13 rules
     - 62
   * - seed 11
     - PASS, 0 violations
     - 1,045 s
     - 39,276 in 14 rules
     - 40
   * - seed 12
     - PASS, 0 violations
     - 1,001 s
     - 41,432 in 13 rules
     - 33
   * - seed 13
     - PASS, 0 violations
     - 1,012 s
     - 39,357 in 13 rules
     - 19
   * - seed 14
     - PASS, 0 violations
     - 983 s
     - 40,875 in 13 rules
     - 12

The five draws covered 166 of the 308 windows of the 3.0 die. The other 142 were not checked. The same four seeds
had given the same results on the same layout in an earlier checkout of the same commit, whose logs were lost with
its machine.

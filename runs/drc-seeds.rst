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

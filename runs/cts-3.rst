First clock tree
================

The clock tree hooks were tried on ``place-5`` (43,621 cells and 9,663
registers from synthesis, +92.3 ps of setup slack at global placement).
The six coarse gates were lined up two rows above the clock pin, every
clock gate was swapped to LVT, the 24 macro clock pins were taken off
their nets during the tree build and hung back afterwards, and repair ran
in the hook after the tree, with the HB delay cells freed for hold only.

Detailed placement
------------------

The first attempt (``cts-1``, on ``place-2``) stopped in detailed
placement::

    [WARNING DPL-9532] 2652 of them are fixed and lie under a placement
      blockage, first PHY_EDGE_ROW_381_6_Right_0.
    [ERROR DPL-0033] detailed placement checks failed

Taps and end caps stood in rows under the hard channel blockages and the
partial blockages at the channel mouths. The horizontal macro halo is now
5 um, half the pin channel, so no row runs through a channel, and the
mouth blockages are soft. Global placement still keeps logic out of them.

The tree
--------

=========  ======  ========  ===============  =========  ==========
Clock      Sinks   Buffers   Latency (ps)     Skew (ps)  Max slew
=========  ======  ========  ===============  =========  ==========
clk        9,572   390       218.0 to 232.7   14.7       44.6 ps
clk_mgmt   92      4         55.1 to 57.2     2.1        26.4 ps
=========  ======  ========  ===============  =========  ==========

The figures are the tree builder's own estimate at the slow corner.

Macro clocks
------------

The macros do not lead their bank's flops as planned. They trail them:

==========  ===============  =================  ===========
Bank        Flops (ps)       Macro branch (ps)  Lead (ps)
==========  ===============  =================  ===========
0           239.8            131.4              -80.6
1           238.9            136.8              -96.7
2           237.9            124.3              -58.5
3           237.9            135.3              -93.4
==========  ===============  =================  ===========

The gates stand beside the clock pin, but the tree builder treats each
gate's clock pin as a sink of the root tree and balances it with the
ungated flops, so the gated clock leaves the gate at about 189 ps and the
bank's own tree below it takes only 50 ps. The macro branch (a BUFx12f
trunk and one BUFx4 beside each macro) needs 124 to 137 ps to cross the
100 um from the gate to the macro rows, so no tap of the bank's branch can
bring the macros ahead of its flops. ``cts-2`` hung all six pins of a bank
on a single buffer and trailed by 259 to 284 ps.

Repair
------

============  ========  ========  ===========  ============
Run           Setup     TNS       Hold after   Hold buffers
============  ========  ========  ===========  ============
cts-2         +25.8     0.0       +10.2        2,183
cts-3         +34.4     0.0       +10.0        1,576
============  ========  ========  ===========  ============

Before hold repair, 1,374 endpoints missed hold, the worst by 59 ps at
scan inputs of bank 1 (``check_data[161]``). The 1,576 hold buffers add
0.6% to the cell area. Setup is the figure after setup repair and before
hold repair, which the flow does not report again.

Open items
----------

- The macro lead of 30 to 40 ps needs the bank's flops to sit deeper in
  the tree than the macros, for example a tree built below each gate
  first and balanced from there, or a gate placed in the central band
  near its macros. This is a decision for the floorplan.
- Setup after hold repair, the fast corner, routing and the final views
  were not run.

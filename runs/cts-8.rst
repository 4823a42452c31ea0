Macro clocks ahead of their bank
================================

The memories of a bank must be clocked 30 to 40 ps before the bank's flops.
In ``cts-3`` they trailed them by 58 to 97 ps, because the coarse gates stood
beside the clock pin and the macro branch crossed 100 um to reach the rows.
The runs below place the netlist of ``place-7``.

Structure
---------

Each bank's coarse gate is now placed in the central band, two rows in front
of the middle of its six macro clock pins, and is an ``ICGx4`` in LVT. The
miss and command gates stay beside the clock pin. The macro clock pins are
taken off their nets before the tree is built, so that the tree builder
balances the flops alone. It puts them three buffers below the gate, about
100 ps after the gate's output. After the tree, each macro gets a leaf buffer
beside its clock pins, fed straight from the gate's output, and the leaves
take the size (x4, x8 or x12f) whose lead comes nearest 35 ps.

=========  ===========================================  =====================
Run        Macro branch                                 Lead (ps)
=========  ===========================================  =====================
cts-3      gates at the clock pin, trunk and x4 leaves  -97 to -58
cts-5      gates in the band (ICGx1), trunk, x4 leaves  -93 to -55
cts-6      gates in the band (ICGx4), trunk, x4 leaves  -10 to -8
cts-8      gates in the band (ICGx4), x8 leaves         +34.8 to +37.6
=========  ===========================================  =====================

In ``cts-6`` the trunk buffer and the x4 leaves took 110 ps between them
(``4_macro_clocks.rpt``), against 95 ps for the three buffers above the
flops::

    164.6 ^  g_bank[0].u_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)
    205.2 ^  macro_clock_trunk_0/Y (BUFx12f_ASAP7_75t_L)
    273.7 ^  macro_clock_leaf_0_0/Y (BUFx4_ASAP7_75t_L)
    274.7 ^  g_bank[0].u_bank.g_way[0].u_way.u_macro/clk (fakeram_256x64)

Leaving out the trunk and sizing the leaves closed that gap:

=====  ==================  ==================  =========
Bank   Flops (ps)          Macros (ps)         Lead (ps)
=====  ==================  ==================  =========
0      285.1 to 290.6      245.9 to 259.6      34.8
1      284.7 to 292.3      243.7 to 260.4      35.8
2      284.7 to 289.9      243.1 to 256.7      37.6
3      283.1 to 290.0      241.9 to 259.3      37.1
=====  ==================  ==================  =========

The lead is taken between the means. By single macro it runs from 28 to
44 ps, since the macros of a bank spread by 14 to 17 ps.

The tree
--------

=====================  ========  ========  ==========
Figure                 cts-3     cts-8     Limit
=====================  ========  ========  ==========
Insertion, clk         233 ps    292 ps    350 ps
Skew, clk              15 ps     50 ps     80 ps
Skew, bank branches    n/a       5-8 ps    
Skew, miss and cmd     n/a       6, 5 ps   
Skew, clk_mgmt         2 ps      5 ps      80 ps
Setup after repair     +34.4     +28.5     
Hold buffers           1,576     874       
Hold buffer area       0.6%      0.3%      10%
=====================  ========  ========  ==========

The leaves load each gate's output, which delays the bank's flops by about
35 ps after the tree is built. They now trail the miss and command flops
(248 to 255 ps), and that sets the skew of 50 ps. Before hold repair 732
endpoints missed hold, the worst by 31 ps at a scan input of bank 2.

Not checked
-----------

- The figures are the flow's estimate at the slow corner with placement
  parasitics. The fast corner, routing and sign-off timing were not run,
  nor the 50 ps of hold at the macro inputs.
- The runs place the RTL of b445061. The RTL of c24aac0 was only placed.

Clock power in idle
===================

After ``route-11`` idle power stood at 16.4% of full load. A breakdown of the
idle window by instance showed where the dynamic part goes::

    BUFx12f   65 toggling   internal 232.1 uW   switching 176.9 uW
    SDFHx1   223 toggling   internal 148.0 uW
    BUFx8     19 toggling   internal  52.2 uW   switching  38.1 uW
    ICGx1    202 toggling   internal  63.3 uW

The running part of the tree, from the root to the clock gates and the 132
ungated flops, is built of BUFx12f, and those buffers alone take 0.41 mW of
the 0.93 mW idle figure. Of the 58 BUFx12f there, 46 lead to no coarse gate.

``route-12`` built the whole tree from BUFx4 and BUFx8. Idle power fell to
13.6%, but the banks' flops, the deepest branches, reached 357 ps of
insertion against 350.

``route-13`` keeps BUFx12f in the tree and, once it is built, shrinks each
running buffer that leads to no coarse gate to the smallest size that keeps
the slew at its loads under 45 ps at SS::

    clock tree: 28 running buffers BUFx12f_ASAP7_75t_L to BUFx8_ASAP7_75t_L
    clock tree: 17 running buffers BUFx12f_ASAP7_75t_L to BUFx4_ASAP7_75t_L
    clock tree: 10 running buffers BUFx8_ASAP7_75t_L to BUFx4_ASAP7_75t_L

===========================  ============  ============  ============
routed layout, SS            ``route-11``  ``route-12``  ``route-13``
===========================  ============  ============  ============
full load, standard cells    5.687 mW      5.497 mW      5.544 mW
idle, standard cells         0.931 mW      0.749 mW      0.783 mW
idle share (limit 15%)       16.4%         13.6%         14.1%
clock insertion (350 ps)     310.1 ps      357.2 ps      323.7 ps
clock skew (80 ps)           58.0 ps       66.7 ps       72.0 ps
===========================  ============  ============  ============

The insertion and skew figures come from ``make clock-report`` on each
layout's clock tree. The fine-gated flops now arrive later than before, so
skew rose toward the limit, and the threshold recovery moved fewer cells
(1,968 against 3,458), since setup slack fell. The shrinking happens before
timing repair, which then works on the final tree.

Two clean-checkout runs of ``make signoff`` were stopped before this one. The
first, of 4483e42, rebuilt ``route-11`` exactly (``route-11b``) and was
stopped after eight sign-off checks, because it ran in a folder where the
lock could not be compared and because ``route-12`` was under way. The
second, of 1611a10 (``route-12b``), was stopped in synthesis once ``route-12``
had missed insertion.

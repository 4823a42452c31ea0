First placement of the whole RTL
================================

The netlist of ``synth-first`` was placed through global placement on the
die of 238.896 x 149.31 um, with scan flops swapped in after the floorplan
and eight chains stitched by location. Timing is read at the slow corner
with ideal clocks, placement parasitics, the 5% and 10% derates and 35 ps
of setup uncertainty.

Macro snap
----------

In ``place-1`` the placement checks failed because the north macros stood
18 nm above the core::

    check_place: macros: 20 macros fixed in the core without overlap,
      {g_bank\[0\].u_bank.g_way\[0\].u_way.u_macro leaves the core} ...: FAIL

``place_macro`` snaps each macro so that its pins sit on the routing
tracks, and it moved the north row from y = 106.230 to 106.248 um. The
macro script now reads the placed outline back and pulls a macro into the
core when the snap pushed it over an edge (106.200 um after the fix).

=========  =====  ======  ======  ==============  ===============
Run        WNS    TNS     Hold    Std cell area   Utilization
=========  =====  ======  ======  ==============  ===============
place-1    -13.4  -17.6   n/a     n/a             n/a
place-2    +30.3  0.0     -5.4    7,483.5 um2     55.3%
=========  =====  ======  ======  ==============  ===============

The 44 ps between the two runs come from the 48 nm shift of the north row
alone, so differences of that size between placements are noise.

Timing of place-2
-----------------

With ``scan_en`` held at 0, as in the functional sign-off mode, the worst
setup slack is +30.6 ps and no endpoint fails. 46 endpoints lie within
150 ps of failing:

=============================  =========  ===========  ======
Start and end unit             Endpoints  Worst (ps)   Levels
=============================  =========  ===========  ======
Bank 3 macro read to ECC       2          +30.6        8
Egress drop cause to counters  3          +83.4        28-29
Bank 1 macro read to ECC       2          +96.6        6-7
``out_ready`` to egress queue  8          +112.1       8-9
Miss engine victim to slots    20         +112.5       13-15
Ingress credits                1          +118.2       16
Bank 0 ECC to counters         2          +125.1       26
Bank 2 macro read to ECC       2          +125.7       7
``in_valid`` to ingress        4          +131.7       15-17
Ingress to lookup counter      2          +134.7       31-32
=============================  =========  ===========  ======

The worst path is stage R of a bank. The macro's read data (240 ps after
the clock) passes through an XOR tree that synthesis built from full-adder
sum outputs::

    239.8   239.8 v  g_bank[3]...u_macro/rd_out[31] (fakeram_256x64)
    153.7   460.8 v  _072908_/SN (FAx1_ASAP7_75t_R)
    176.8   637.6 v  _072909_/SN (FAx1_ASAP7_75t_R)
    103.8   835.2 v  _072924_/SN (FAx1_ASAP7_75t_R)
    122.8   958.0 v  _072925_/SN (FAx1_ASAP7_75t_R)
     38.6  1068.0 ^  _073715_/Y (AO32x1_ASAP7_75t_R)
            +30.6    slack (met)

The paths into the register file's event counters have 26 to 32 levels
of a 32-bit increment, but meet timing with 83 ps or more.

Checks
------

Every check of the placed design passed in both modes: every name in the
constraints matches, no endpoint is unconstrained, the 20 macros are fixed
in the core, every supply pin is on its net, the grid is in one piece, the
pins are on their edges and the eight chains trace from ``scan_in`` to
``scan_out`` (1,197 or 1,198 flops each, the 91 management flops at the
head of chain 7).

Not checked
-----------

- Hold (-5.4 ps with ideal clocks) means little before the clock tree.
- The fast corner was not read at this stage.
- The picture of the placement is ``build/place-2.png``.

Placement at MISS_DEPTH 24
==========================

With ``MISS_DEPTH`` at 24 the netlist has 52,009 cells and 10,855 registers,
so the die was sized again. The standard cells take 7,490 um2 by their LEF
outlines, scan adds 791 um2 and the taps about 140 um2, which with the macros
comes to 20,065 um2.

==================  ==========================  ==========================
Item                Before                      After
==================  ==========================  ==========================
Die                 238.896 x 149.31 um         246.672 x 154.17 um
Core                236.736 x 147.15 um         244.512 x 152.01 um
Rows and sites      545 rows                    563 rows, 4,528 sites
Utilization         54.3% (at depth 16)         54.0% (at depth 24)
==================  ==========================  ==========================

Macro snap
----------

``place-6`` failed the placement checks because the north ways stood 6 nm
above the core::

    check_place: macros: 20 macros fixed in the core without overlap,
      {g_bank\[0\].u_bank.g_way\[0\].u_way.u_macro leaves the core} ...: FAIL

The macro script pulled each macro back by its overshoot, but a move that
small was undone by the snap of the pins to the tracks, which took the row
back to y = 111.096 um at every retry. Each retry now steps back by the
overshoot and a margin that grows by 0.05 um, and the north ways stand at
111.048 um.

Timing
------

=========  ==============  =======  ======  =========  ===========
Run        RTL             WNS      TNS     Failing    Cell area
=========  ==============  =======  ======  =========  ===========
place-6    b445061         -150.2   -417.7  4          8,762 um2
place-7    b445061         -17.2    -17.2   1          8,748 um2
place-9    c24aac0         +34.1    0.0     0          9,040 um2
=========  ==============  =======  ======  =========  ===========

The 48 nm move of the north row alone changed the worst slack by 133 ps,
so a single placement says little about paths within 150 ps of the period.

In ``place-6`` the four ends of ``lock_busy`` in the miss engine failed.
Each miss entry and writeback slot hashes its key to a set index and
compares it with the set that each bank has locked (``itc_miss.v``, lines
935 to 962), so 48 hashes and 192 comparisons fold into four bits. The
path has 12 cells, but weak cells drive the key bits to the 24 comparators
with slews near 300 ps::

    178.2   178.2 v  8  u_miss.g_slot[5].u_slot.key[8]$_DFFE_PP_/QN (SDFHx1)
    199.5   377.7 ^  7  _063021_/Y (INVx1_ASAP7_75t_R)
    219.1   596.8 ^  1  _072583_/Y (AO32x1_ASAP7_75t_R)
             -150.2    slack (violated)

A register of each entry's set index, written with its key, would take the
hash out of this path. In ``place-7`` only the allocation of a miss entry
failed, from a bank's ``c_miss`` through 24 cells to
``u_miss.g_entry[16].u_entry.state[0]``.

Not checked
-----------

- Hold and the fast corner at placement.
- The picture ``doc/layout.png`` shows cell density of ``place-9``.

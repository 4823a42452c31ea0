Routing to GDS
==============

The runs below take the RTL of commit f79fd7e, copied out of that commit
into ``build/rtl_pin/`` and passed as ``RTL_FILES``, so that edits in the
working tree do not reach them. They run in folders of their own under
``build/pin/``. From synthesis to the GDS the flow takes five and a half
minutes on 8 threads. A change to the clock tree scripts reruns the tree,
routing and final stages only, in two and a half minutes.

Netlist names
-------------

In ``route-1`` the sign-off checks that read the final netlist stopped at
once::

    ERROR: Cannot add cell `\macro_clock_leaf_0_0' because a signal with the
    same name was already created at .../layout/final.v:55803

The repair hook gave each macro clock leaf buffer and its output net the same
name. The layout database accepts that, but the netlist reader does not. The
nets are now named ``macro_clock_<bank>_<leaf>``, and no other cell shares a
name with a wire. ``route-2`` gave the same figures to the last digit.

Wire parasitics
---------------

The layout settings named the parasitics script ``flow/rc.tcl`` through
``SET_RC_TCL``, which the flow never reads, so every stage so far used the
platform's script. It is now given as ``LAYER_PARASITICS_FILE``. Clock wires
are then estimated on M5, and M8 and M9 carry a resistance, without which the
final drop analysis stops.

Figures by stage
----------------

==================  ========  ========  ==========================
Stage               Setup     Hold      Notes
==================  ========  ========  ==========================
Global placement    +34.1     -4.9      same as ``place-9``
Clock tree repair   +26.4     +10.0     1,007 hold buffers
Global route        +47.2     +10.1     after the flow's repair
Final, extracted    +60.0     +8.9      slow and fast SPEF each
==================  ========  ========  ==========================

Slack is in ps at the flow's corners, with OCV and uncertainty. The macros
of banks 0 to 3 lead their flops by 38.3, 34.0, 41.5 and 37.1 ps, and
bank 2 lies 1.5 ps outside the 30 to 40 ps window that the tree script aims
for. The insertion delay at the flops is 231 to 284 ps.

Global route left 13 tracks of overflow on 13 gcell edges (11 after the
last repair), one track each, all horizontal and all in the central band
between x = 109 and 142 um and y = 54 and 88 um. The first routes had
overflowed by 11,610 tracks. Detailed routing went from 5,742 violations to
none in six passes, and the antenna check found nothing (ASAP7 has no
antenna rules). Signal wiring stays on M2 to M7.

==================  ==============
Item                route-2
==================  ==============
Instances           145,573
Fill cells          81,087
Standard cells      9,304 um2
Utilization         56.4%
Wire length         701,873 um
==================  ==============

Not checked
-----------

- The flow's own drop analysis read 85 mV on VDD and 130 mV on VSS at
  0.63 V, with its default activity and 125 mW. Sign-off computes the drop
  from the workload.
- Metal density fill was not inserted (``USE_FILL`` is off), so the density
  rules are not met.

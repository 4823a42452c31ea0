Release 1.1 ECO runs
====================

Release 1.1 was made in five runs of the ECO stage (``make eco-final``) on the routed database of ``route-14``,
whose final DEF every run rebuilt byte for byte (SHA-256 ab300ea0...). Each run names the counter D pins' slack
from the stage's own extraction, which the sign-off's differs from.

.. list-table::
   :header-rows: 1

   * - run
     - patch cells, removed
     - repair cells
     - routed, counter D pins setup / hold (own extraction)
     - outcome
   * - eco-1
     - 597, 383
     - 170
     - +36.7 / +23.5 ps, 0 router violations
     - frozen check passed; equivalence failed on all 256 counter registers
   * - eco-2
     - 847, 337
     - 305
     - -53.0 ps, 2,458 router violations
     - route not closed
   * - eco-3
     - 723, 385
     - 200
     - -6.1 / +32.6 ps, 0 router violations
     - the patch check failed on 91 registers with fresh start states
   * - eco-4
     - 752, 387
     - 878
     - +33.3 / +33.7 ps, 0 router violations
     - too many buffers
   * - eco-5
     - 752, 387
     - 213
     - +8.9 / +32.2 ps, 0 router violations
     - taken to sign-off

eco-1
-----

A first try of this run locked the start cells only around the legalization of the new cells. The repair's own
legalization then moved four start cells by one to seven sites, and the frozen check failed::

    fail placement: 4 changes: _063729_ (was 102.168 24.84 MY, is 101.79 24.84 MY), ...

Since then every start cell stays locked from the patch to the final write.

The first patch matched the new cones to old nets on 8,192 start states with uniform counter values. The
sign-off's equivalence check then found all 256 counter registers different from the patched synthesis::

    FAIL  equiv        4 of 6 items passed, 230 s
            fail registers: 256 of 11268 registers' next states differ from the synthesised netlist

Uniform words almost never carry far, so the carry nets of a new adder looked like other nets of the old one.
The patch check (``make eco-verify``) then drew counters with ones up to each bit, ones down to each bit and runs
of ones, and found 253 pins different on the eco-1 netlist, as the sign-off had. Fix: those counter values in the
start states.

eco-2
-----

With the new start states the patch grew to 847 cells, all of them at the counters, where the area is full. The
router left 2,458 violations (969 end-of-line keep-outs, 659 shorts), every one inside x 100 to 120 um and y 30 to
50 um. Fix: the counters' sums are kept as words in the RTL patch, so that more of the release 1.0 adders are
reused, and every new cell is legalized with a free site on each side.

eco-3
-----

The patch fell to 723 cells and routed clean, but the counter paths lost 36 ps from the placement estimate to
the routed extraction (+29.9 to -6.1 ps). The patch check with a second seed also found 91 registers different:
a flag of the high bits matched an old carry net on every drawn state but one. Fix: each match is checked on fresh
start states, a failing match is copied instead, and the cones are built again until two rounds of fresh states
find no false match (4, 2, 0 and 0 on the next run). The setup repair takes a 40 ps margin.

eco-4
-----

A 40 ps setup margin on every path added 878 buffers over the whole die. Fix: the first repair keeps 5 ps, and a
second one with 40 ps holds every start net, so that only the patch's own cells and nets change.

eco-5
-----

The patch has 752 cells (112 of them inverters for matches of the complement) and sweeps 387 cells of the old
counter cones. 27 delay cells on ``held_data``, ``held_address`` and ``held_write`` take shift hold at FF into the
counters from -37.1 ps to +12.2 ps, the repair adds 213 cells (26 of them hold buffers), and 601 spare cells with
53 tie cells go in. The stage routed 1,727 nets with 0 violations and no antenna violation. The patch check on
fresh start states (seed 2) finds every register and clock gate equal to the patched synthesis.

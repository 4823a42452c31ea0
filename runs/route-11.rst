Idle power, IR drop and shift hold
==================================

The whole sign-off of ``route-8`` left three misses: static IR drop at the
memories, hold in scan shift on four register-port endpoints, and idle power.
``route-9`` to ``route-11`` take the RTL of commit 84d746d unchanged.

Fine clock gates
----------------

A gate-level run of the placed netlist of ``place-9`` with the workload test
put idle power at 42.1% of full load. Only the coarse gates were closed in
idle; 1,205 flops outside them stayed clocked at about 0.9 uW each at SS
(egress 333 uW, ingress 166 uW, the four banks' request registers 375 uW).
1,081 of them have a load enable. Synthesis now turns those enables into 190
ICGx1 gates, and the scan swap moves their test enable to ``scan_en``.
Equivalence of the placed netlist with the RTL passes with the gating hints.

=========================  ===========  ===========
placed netlist, SS         ``place-9``  ``route-9``
=========================  ===========  ===========
full load, standard cells  3.196 mW     2.659 mW
idle, standard cells       1.345 mW     0.596 mW
idle share                 42.1%        22.4%
=========================  ===========  ===========

On the routed layout the clock tree adds its running part to both windows.

IR drop
-------

The worst drop sat at the PLRU macros (VDD 6.10%, VSS 9.37%). A PLRU macro
draws about 5 mA, and on the old grid its VSS reached M6 through one M5
strap and a single two-cut V5 via, with no M6 to M7 via over the macro. Way
macros had no M7 over them in half of the cases. The grid now runs M8 and M9
at 5.4 um, gives the way macros M7 straps to M8, and gives the PLRU macros
their own M5 at 1.62 um with M6 and M7 at 5.4 um. Sign-off's ir check on a
routed layout of this grid (trial ``ir-1``) read VDD 2.02% and VSS 2.06%; its
grid, routing and DRC checks passed. That layout's hold fell to +3.2 ps in the
flow's report, which the repair stage below covers.

Routed-database repair
----------------------

A new stage between routing and the final views works on the routed
database. It moves logic cells with setup slack to a higher threshold, then
puts delay cells at the D pins of endpoints under 10 ps of hold in either
mode at TT and FF and reroutes only the touched nets::

    eco: before shift_FF      -17.39    4674.21          5         59
    vt recovery: round 1, 3062 of 5442 swaps kept, setup wns 16.4 ps
    vt recovery: round 2, 837 of 3056 swaps kept, setup wns 15.1 ps
    vt recovery: 1 swaps taken back for slew or capacitance limits
    eco: after  shift_FF       10.07    4651.16          0          0
    eco: 57 delay cells added, 3458 cells on a higher threshold

Its first version (trial ``eco-1``, on the route-8 database) put five delay
cells at the register-port endpoints, and sign-off's slack check then met
every mode and corner (shift hold +7.4 ps at FF). In ``route-10`` the stage
had no limit guard, and sign-off's electrical
check found one pin over the 320 ps slew limit (331 ps) behind a full adder
moved to RVT; the guard now takes such swaps back. Sign-off's slack check on
``route-10`` passed every mode and corner, the shift-mode hold included.

The flow's final report of ``route-10`` read -77.4 ps, all on paths from
``scan_en``, which the flow leaves free. The threshold recovery reads those
cells as untimed, since both modes hold ``scan_en``, and moved them up. The
final report now holds ``scan_en`` low as the functional mode does
(``route-11``: +1.0 ps with the flow's extraction).

Idle power measurement
----------------------

On the routed layout of ``route-10`` the idle check first read 32.1%. The
timer took each net's time high from the start of the cut VCD file, whose
times began at the window's start, so a constant high net had a duty of
about 3.6 in the idle window and about 2.1 in the load window. Cells with
several such inputs read leakage up to four orders above their library
values (one OA331x2 at 1.77 mW). The cut files now count time from zero.
Measured again on the same layout::

    power_idle: load     5.687 mW standard cells (sequential 2.857, combinational 1.132, clock 1.698)
    power_idle: idle     0.931 mW standard cells (sequential 0.162, combinational 0.149, clock 0.621)
    power_idle: idle: standard-cell idle power 0.931 mW is 16.4% of full load 5.687 mW, limit 15%: FAIL

The clock tree's running part (99 buffers from the root to 206 clock gates and
132 ungated flops) is 0.62 mW of the idle figure, so the remaining miss is
there. It stays open.

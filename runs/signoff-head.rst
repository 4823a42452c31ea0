Whole sign-off of route-8
=========================

The second whole sign-off run judged the layout of ``route-8``: the RTL of
commit 84d746d (unchanged up to 2fa538e) through the flow of commit dd5cfec.
A rebuild of dd5cfec at the standard paths gave the same DEF, apart from its
header, so the figures hold for that commit::

    signoff run build/itc_head.toml -j 4 --out build/signoff/head

``build/itc_head.toml`` is ``signoff/itc.toml`` with ``name = "itc"`` and the
files of ``build/flow_head``.

Results
-------

Against the first whole run (``signoff-full.rst``), the register-port
crossings, the allow lists, the scan outputs gated by ``scan_en`` and the
rebuilt layout cleared structure, crossings, rtl, gatesim, power, exceptions
and the functional hold misses.

=============  ==================  ==================
Check          route-2             route-8
=============  ==================  ==================
bench          fail (stale row)    pass
mutants        error               pass
gatesim        fail                pass, 22 of 22
rtl            fail                pass
structure      fail                pass
crossings      fail                pass
power          error               pass
ir             error               fail
slack          fail                fail
exceptions     fail                pass
drc            pass                pass
=============  ==================  ==================

Two checks still fail, besides ``record``::

    fail drop/VDD: 6.0998 % (at most 3), 38.4 mV at g_bank[1].u_bank.u_plru.u_macro
    fail drop/VSS: 9.3683 % (at most 3), 59 mV at g_bank[0].u_bank.u_plru.u_macro
    fail hold/shift/TT: -0.010628 ns, u_regs.held_data[30]$_DFFE_PP_/QN to
      u_regs.table_base_low[30]$_DFFE_PP_/D; 4 of 23969 endpoints miss
    fail hold/shift/FF: -0.01988 ns, same endpoints

The drop is worst at the PLRU macros and about 3.7% at the way macros, while
the standard cells stay near 1.7%: the macro grid's M5 straps are too sparse
for the macro power estimates. The shift-mode hold misses are register-port
crossings, which scan shift times between the two clocks; the hold repair
after the tree left four of them. Both stand in ``signoff/pending``, and
neither fix has been tried: the next steps are a denser macro grid and an
ECO stage on the routed database.

Verdict
-------

``record`` has no row yet, since no whole run has passed. The run applied
none of the rows in ``signoff/pending``, which name ir, slack and record, most
likely because its configuration lay in ``build/``, so it ends in FAIL rather
than OPEN::

    SIGNOFF FAIL itc (not signed off): 26 passed; failed: ir, slack, record;
      not applicable: frozen, antenna, rebuilt, levels, faults

Its main figures: setup slack +28.6 ps at SS in func, hold +10.8 ps at FF in
func, 54,278 logic cells, 9,354 um2 of standard cells, 91.5 mW in the workload
(86.2 mW of it the macro estimates), IR drop 9.37% at VSS.

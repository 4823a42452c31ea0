Whole sign-off of route-2
=========================

The first whole sign-off run judged the layout of ``route-2``, built from the
RTL of commit f79fd7e. It took 47 minutes on 8 jobs::

    signoff run signoff/itc.toml -j 8 --out build/signoff/full
    SIGNOFF FAIL itc (not signed off): 18 passed; failed: bench, mutants, gatesim,
      rtl, structure, crossings, power, ir, slack, exceptions, record;
      not applicable: frozen, antenna, rebuilt, levels, faults

The bench and the ``rtl`` check read the RTL of the working tree, which held
an uncommitted change to the miss entries (``itc_miss.v``,
``itc_miss_entry.v``, ``itc_miss_fill.v``), while the layout carries the
committed RTL.

Figures
-------

========================  ===========  ===========  ===========
Figure                    SS           TT           FF
========================  ===========  ===========  ===========
Setup slack, func         +66.5 ps     +199.7 ps    +268.1 ps
Hold slack, func          +26.9 ps     +17.1 ps     +8.6 ps
Hold slack, shift         -66.3 ps     -56.2 ps     -52.7 ps
Clock arrival, clk        227 ps       165 ps       130 ps
========================  ===========  ===========  ===========

Clock skew was 43 ps, port skew 21 ps and clock slew 33 ps. The layout has
53,029 synthesized cells, 9,232 um2 of standard cells at 56.4% of the core,
567 mm of signal wire on M2 to M7 and no router or DRC violation (37,303
markers of the 13 rules that stock blocks break were not judged). LVS,
equivalence with the synthesized netlist, placement, grid, routing, clocks,
electrical, constraints and DRC passed.

Failures
--------

``structure`` listed 156 constant outputs and 105 unread inputs. These are
the fixed AXI fields (``axi_arlen``, ``axi_wstrb`` and the like), the four
low address bits of each channel and the unused bits of a 128-bit table
entry. They are now listed under ``[[allow]]``.

``crossings`` found the register port handshake without ``[[crossing]]``
entries: three synchronized levels, and the held access and read data that
they qualify. The entries are now in ``signoff/itc.toml``.

``slack`` failed hold in scan shift, where both clocks come from one source::

    fail hold/shift/SS: -0.066273 ns, u_regs.core_request$_DFFE_PP_/QN to
      u_regs.u_request_sync.stage[0]$_DFF_P_/D; 33 of 23967 endpoints miss

The flow repaired hold in the functional mode alone, which holds no hold
check between the two clocks. The clock tree hook now repairs hold under the
shift constraints as well.

``gatesim``, ``power`` and ``ir`` stopped on the bench's check that
``scan_out`` stays low in functional operation::

    BENCH FAIL at cycle 293 in workload: scan_out is 0xff in functional operation

The stitched chains drove the ports straight from their last flops. Each
scan output is now driven through an AND with ``scan_en``.

``exceptions`` found no reason above the second ``set_max_delay`` of
``itc_func.sdc``. It now has one.

``rtl`` found 2,643 of 11,184 registers whose next state differs from the
RTL, and 112 undecided macro inputs. The RTL that it read is not the RTL of
the layout.

``gatesim`` also failed ``test=misses`` on the synthesized netlist: 0.1477
misses a cycle with dirty victims, below 80% of 0.1875. The bench passed on
the working tree's RTL with 0.1553, so the pending row of that test no longer
fails there.

``mutants`` could not build the bench on the mutated RTL of the working tree
of that moment (``%Error-BLKANDNBLK`` on a register assigned in two ways). On
the RTL of commit 7c02fff it passed, 2 of 2 items
(``--only mutants --out build/signoff/mutants-1``). ``record`` found no row in
``runs/signoff.csv``.

Rerun of the failed groups
--------------------------

The groups that failed on the layout were run again on ``route-6``, which
carries the gated scan outputs, the hold repair in shift and the new entries
of ``signoff/itc.toml``. ``route-7``, rebuilt after a comment change, gave
the same figures. The run took 17 minutes::

    signoff run signoff/itc.toml -j 8 --only structure,crossings,slack,power,ir,gatesim \
        --out build/signoff/fix-1
    SIGNOFF FAIL itc (not signed off): 4 passed; failed: gatesim, ir

========================  ===========  ===========  ===========
Figure                    SS           TT           FF
========================  ===========  ===========  ===========
Setup slack, func         +56.0 ps     +190.7 ps    +260.4 ps
Hold slack, func          +27.5 ps     +17.4 ps     +9.7 ps
Hold slack, shift         +27.5 ps     +17.4 ps     +8.8 ps
========================  ===========  ===========  ===========

``structure``, ``crossings``, ``slack`` and ``power`` passed. The workload
draws 91.3 mW, of which the macros take 86.1 mW. ``gatesim`` now fails only
``test=misses``, on both netlists, with the throughput of the pinned RTL.

``ir`` fails at the macros::

    fail drop/VDD: 6.0921 % (at most 3), 38.4 mV at g_bank[1].u_bank.u_plru.u_macro
    fail drop/VSS: 9.3595 % (at most 3), 59 mV at g_bank[0].u_bank.u_plru.u_macro

The standard cells drop 11.3 mV at most (1.8%), and the way macros up to
23 mV. Each macro takes its power through the macro grid's M5 straps, 2.7 um
apart, into its M4 supply rails, and the 6 um wide PLRU macros get the
fewest. The open items are in ``signoff/pending``.

Not checked
-----------

- ``rtl`` on the RTL that the layout was built from. The placed netlist of
  ``route-6`` was proved equal to the RTL of f79fd7e by the project's own
  equivalence target in 26 s.
- ``exceptions`` after the new reason in ``itc_func.sdc``, and the groups
  that passed in the whole run (placement, routing, DRC, LVS, equivalence)
  on ``route-6``.

Scan outputs and shift hold
===========================

The whole sign-off of ``route-2`` failed on two faults of the layout flow,
and ``route-3`` to ``route-7`` mend them. They take the same pinned RTL of
commit f79fd7e.

Scan outputs
------------

The testbench requires ``scan_out`` to stay low in functional operation, as
the RTL ties it. After stitching, each port was driven straight from the last
flop of its chain, and every bench run on the final netlist failed at cycle
293. The stitch script now puts an ``AND2x2`` between the last flop and the
port, with ``scan_en`` on its other input, so the outputs are held low
outside shift and do not toggle.

With ``scan_en`` left free in the flow, the gate makes a path from the
``scan_en`` port to the ``scan_out`` ports. Its two budgets of 588 ps
together exceed the period, so ``route-4`` ended at -145.7 ps on those eight
ports alone::

    scan_out[6] (output)                  757.12  902.86 -145.74 (VIOLATED)

Sign-off holds ``scan_en`` low in the functional mode and high in shift, so
it never times this path. The functional constraints now make it a false
path, in the branch that only the layout flow reads.

Hold in shift
-------------

The flow repaired hold under the functional constraints only. There the two
clocks are asynchronous, so the paths between them have no hold check. In
shift both clocks come from one source, and the paths from ``clk_mgmt``
(insertion 72 to 77 ps) into ``clk`` (230 to 287 ps) missed hold by up to
66 ps at sign-off. After the functional repair, the clock tree hook now reads
the shift constraints as a second mode, repairs hold there, and returns to
the functional mode::

    [INFO RSZ-0046] Found 79 endpoints with hold violations.
            0 |   0 |   0 |   0 | +0.0% | -68.000 | -1124.616 | u_regs.u_request_sync.stage[0]$_DFF_P_/D
        final |   0 | 129 |   0 | +0.0% |  10.194 |     0.000 | u_miss.read_response_id[4]$_DFFE_PP_/SI

Reading a second mode drops the first, and ``read_sdc -mode func`` returns
to the mode that was current. In ``route-3`` the hook ended in the shift
mode, the flow wrote the shift constraints as ``4_cts.sdc``, and global
route then repaired against a 10 ns clock. The run was stopped there. The
hook now ends with ``set_mode func``.

Results
-------

==================  ============  ============
Figure              route-2       route-7
==================  ============  ============
Placement setup     +34.1 ps      +74.7 ps
Global route setup  +47.2 ps      +33.9 ps
Final setup         +60.0 ps      +45.0 ps
Final hold          +8.9 ps       +8.3 ps
Hold buffers, tree  1,007         1,174
GRT overflow        13 tracks     9 tracks
DRC after routing   0             0
Standard cells      9,304 um2     9,326 um2
==================  ============  ============

``route-5``, ``route-6`` and ``route-7`` differ only in comments of the
constraints and the clock tree hook, and gave the same figures. The slack is
the flow's own, with extracted parasitics at both corners.

Not checked
-----------

- The macro clock lead moved with the new placement: banks 0 to 3 now lead
  by 43.3, 36.4, 23.7 and 37.3 ps, so banks 0 and 2 lie outside the 30 to
  40 ps window.
- The new functional mode has no corners in the clock tree session, so the
  hook does not report slack after the shift repair. The next stage times it
  again.

Bregenz-ITC integration notes
=============================

Bregenz-ITC is delivered as one flat hard block for each I/O quadrant. You place it next to the quadrant's PCIe
root ports, with its ingress and command ports facing west, the redistributor output east, the AXI4 master north
and the register port, clocks, resets and scan south. What the ports do is specified in the interface
specification (doc/interface.rst).

Hand-off views
--------------

``make views`` builds every view from the routed database into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``itc.gds``
   * - abstract
     - ``itc.lef``
   * - timing, SS, TT and FF
     - ``itc_ss.lib``, ``itc_tt.lib``, ``itc_ff.lib``
   * - flat netlist
     - ``itc.v``
   * - parasitics
     - ``itc.spef``, extracted once by the flow
   * - constraints
     - ``itc_func.sdc``, ``itc_shift.sdc``
   * - clock report
     - ``clock_report.txt``, insertion and skew per macro group and per gated branch

Each timing view is written in a session of its own, with one corner loaded, because with several corners loaded
the fast view takes the slow clock-to-output and hides hold misses at the level above. The views are written with
the functional constraints as they stand, so their input arcs include the BUFx2 driver that the constraints put on
every port.

Clocks and resets
-----------------

``clk`` runs at up to 850 MHz and ``clk_mgmt`` at up to 100 MHz, with no phase relation between them. Drive both
from the south edge. In scan shift both clocks must come from one tester source at 10 ns.

``rst_n`` must also reset the fabric's side of the AXI4 port (the interconnect and the memory controller's queues
for this master), so that no response of a transaction from before the reset reaches the block after it. The block
reuses its AXI IDs from zero after a reset and cannot tell a stale response from a new one.

``rst_mgmt_n`` resets only the register port, so you can reset the management domain without stopping
translations.

Port budgets
------------

The port budgets count from the mean clock arrival at the block's registers. Every input is driven by a BUFx2 cell
(clocks by a BUFx4 cell), and every output sees 4 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget inside the block
   * - ingress
     - west
     - 530 ps in and out
   * - command
     - west
     - 470 ps in and out
   * - AXI4 master
     - north
     - 470 ps in and out
   * - redistributor output
     - east
     - 640 ps in and out
   * - register port
     - south
     - 5 ns in and out on ``clk_mgmt``
   * - resets and scan
     - south
     - half the clock period

A ready input drives only its own channel's register load enable and queue pop, so a neighbour may change ready in
any cycle. Valid, ready and data outputs come straight from flops.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block carries its power on M8 and M9, and you connect to its M9 straps
from above. The static IR-drop limit of 3% of the supply applies to the block and the level above together, so your
grid must leave room for the block's own drop, given in the README's results.

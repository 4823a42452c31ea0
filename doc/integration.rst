Bregenz-ITC integration notes
=============================

Bregenz-ITC is the interrupt translation cache of one I/O quadrant. It is delivered as a flat hard block of
246.672 x 154.17 um in ASAP7, closed at 850 MHz at the SS corner (0.63 V, 100 C), and you place one instance in each
quadrant next to its PCIe root ports. The ingress and command ports face west, the redistributor output east, the
AXI4 master north, and the register port, clocks, resets and scan south. What the ports do is specified in
*Bregenz-ITC interface*, and how the block is built is described in *Bregenz-ITC design plan*.

Five releases are delivered. Release 1.0 is the layout of run ``route-14``, built from commit c466b43. Release 1.1
makes the eight counters saturating and writable (*Bregenz-ITC interface*, section "Counters in release 1.1") by a
functional ECO on that layout, run ``eco-5``, which keeps every start cell in its place, the pins, the outline and
the clock tree. Release 1.2 changes ``ID``, ``FAULTS`` and ``DROP_CAUSE`` and mends the steering of lookups that
wait on a locked set (*Bregenz-ITC interface*, section "Release 1.2 changes"). It is laid out anew from its RTL
(run ``r12-3``) on release 1.0's outline, signal pins and M8 and M9 straps, and it supersedes releases 1.0 and 1.1.
What this page says of pins, resets, power and keep-outs holds for every 1.x release, and the clock tree of release
1.2 is its own. Release 2.0 is the 1 GHz grade, which lays out release 1.2's function anew for ``clk`` at 1.000 ns
on the same outline, signal pins and M8 and M9 straps (run ``g1000-11``), and release 3.0 is the 2,048-entry
derivative in an outline of its own. Their sections at the end of this page give what changes for the chip. The
figures on this page come from run ``route-14`` unless they are named as figures of another release. The records
are *Whole sign-off of c466b43 (route-14)*, *Release 1.1 ECO runs*, *Release 1.2 laid out anew*, *Release 2.0
layout runs* and *Layout of the 2,048-entry derivative*.

Hand-off views
--------------

``make views`` writes every view of release 1.0 from its routed database into ``build/views/1.0/``, ``make
eco-views`` those of release 1.1 into ``build/views/1.1/`` and ``make r12-views`` those of the new release 1.2
layout into ``build/views/1.2/``. Its LEF is that of the metal-only layout, whose outline, signal pins and power
pins the new layout keeps. The abstract, the timing models, the constraints and the clock reports of each release are
committed as copies in ``views/1.0/``, ``views/1.1/`` and ``views/1.2/``, and each sign-off configuration compares
them with the rebuilt ones. The views of release 2.0 are listed in its section.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``views/1.0/``, ``views/1.1/`` and ``views/1.2/``
     - contents
   * - abstract
     - ``itc.lef``
     - outline, signal pins, the VDD and VSS pins on M9, obstructions
   * - timing model, SS
     - ``itc_ss.lib``
     - slow corner, 0.63 V, 100 C
   * - timing model, TT
     - ``itc_tt.lib``
     - typical corner, 0.70 V, 25 C
   * - timing model, FF
     - ``itc_ff.lib``
     - fast corner, 0.77 V, 0 C
   * - constraints, functional mode
     - ``itc_func.sdc``
     - the functional constraints, with the port budgets resolved on the routed layout
   * - constraints, shift mode
     - ``itc_shift.sdc``
     - the scan shift constraints, with the port budgets resolved on the routed layout
   * - clock report, SS
     - ``clock_report_ss.txt``
     - insertion and skew for each memory group and each gated branch
   * - clock report, FF
     - ``clock_report_ff.txt``
     - insertion and skew for each memory group and each gated branch

The two constraint views are written from the routed layout. For each mode, ``make views`` reads the block's
constraints of that mode in a timing session of its own, with the SS libraries, the routed DEF and its parasitics,
and writes back what the session holds. The views therefore source no file and need neither the sign-off command
nor its helper. They contain the clocks with propagated latency, the clock uncertainty, the case analysis on
``scan_en``, the exceptions, the derates, and the drivers and loads of the ports, in ps and fF. Every
``set_input_delay`` and ``set_output_delay`` names its clock and, with ``-reference_pin``, the clock pin of the
register nearest the mean clock arrival at SS (see Port budgets). These pins were chosen at SS, and you use the same
pins at TT and FF. The written reason for each exception stays in the block's own constraints. ``make
check-view-sdc`` times the block alone with each view, the flat netlist and the SPEF, and with the block's own
constraints, and every port gives the same setup and hold slack at SS to within 0.5 ps. The memory derates name the
memories' Liberty library, so a session that loads renamed memory libraries must repeat them.

The flat netlist and the GDS are not committed, because the project keeps no netlists or layout in its repository.
Rebuild them with ``make views``, ``make eco-views`` or ``make r12-views`` in a checkout of the closing commit.
The sizes and checksums below are those of the release 1.0 closing run ``route-14``, the release 1.1 run ``eco-5``
and the release 1.2 run ``r12-3``. The GDS is written
again without time stamps before it is compressed, so a rebuild of the same layout gives the same bytes.

.. list-table::
   :header-rows: 1

   * - release
     - file
     - size
     - SHA-256
   * - 1.0
     - ``build/views/1.0/itc.v``
     - 8,152,459 bytes
     - f0bd2f48fae6aa021fe6a88bbe47a92d15e042704737b17fe4f7debbe426c2c3
   * - 1.0
     - ``build/views/1.0/itc.gds.gz``
     - 13,775,953 bytes
     - 4f1aab2c9dbc0262d2677923455640110da6813f4d933e6254de2d1be7db7607
   * - 1.0
     - ``build/views/1.0/itc.spef``
     - 88,484,421 bytes
     - b058634005c08aae7925e3457ef934f55f104aa0f7bb6711d1f1cf95f804146e
   * - 1.1
     - ``build/views/1.1/itc.v``
     - 8,301,069 bytes
     - 94111d144c023c08751501da49b24fd1f3647317e08c930d48e175a0141c5c0e
   * - 1.1
     - ``build/views/1.1/itc.gds.gz``
     - 14,164,274 bytes
     - e078ea9acf40f08f1892afcd5ecd356f71184d6f312c9dcf8f040c474d8124f1
   * - 1.1
     - ``build/views/1.1/itc.spef``
     - 90,908,779 bytes
     - 45e568113a6e775648e1aae98bc667470edb32bf32f4d9042f5e7671d886e1e8
   * - 1.2
     - ``build/views/1.2/itc.v``
     - 8,291,906 bytes
     - b86ed5612750e4889b05fca163363f1e41e7281f295817cb0ae92e09af693f54
   * - 1.2
     - ``build/views/1.2/itc.gds.gz``
     - 14,210,460 bytes
     - 09828fc78c29059640a465fa18f0c2738720632710ebcefb92ac2069e0248c1d
   * - 1.2
     - ``build/views/1.2/itc.spef``
     - 92,934,968 bytes
     - d61f10959095ffdb1cf764fe47a74ccdc450ca144139bc9457132cda75a7e1f8

``make views`` also copies the flow's extracted parasitics to ``itc.spef``. The netlist instantiates the 20
memories as ``fakeram_256x64`` and ``fakeregfile_32x46`` cells of the ASAP7 platform. These have no layout, so the
GDS holds them as empty cells, and their pins and obstructions are only in the platform's LEF. The release 1.1
netlist also holds 601 spare cells and 53 tie cells named ``spare_`` (*Bregenz-ITC design plan*, section "Spare
cells"), which have inputs tied low and no load. The release 1.2 netlist holds 581 spare cells and 64 tie cells
named ``spare_``, spread as in release 2.0, and its 29 spare flops are scan flops outside the chains.

Pins
----

Each interface has its own edge. The pins are placed on the routing tracks within the regions below, at least two
tracks apart (0.096 um on M4 and M5, 0.128 um on M6 and M7). Coordinates count from the lower left corner of the
die, and the exact position of every pin is in the abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - region
   * - west
     - ``in_*``, ``cmd_*``
     - 298
     - M4, M6
     - y from 46.0 to 108.17 um
   * - east
     - ``out_*``
     - 34
     - M4, M6
     - y from 46.0 to 108.17 um
   * - north
     - ``axi_*``
     - 430
     - M5, M7
     - the whole edge
   * - south
     - ``clk``
     - 1
     - M5
     - the centre of the edge, x = 123.336 um
   * - south
     - ``clk_mgmt``, ``rst_n``, ``rst_mgmt_n``, ``mgmt_*``, ``scan_*``
     - 99
     - M5, M7
     - x from 83.336 to 163.336 um

The west and east pins stay between the memory rows, which fill the outer 46 um at the north and south edges. The
south pins stay within 40 um of the centre, next to the register file and the synchronizers.

Clocks
------

``clk`` runs at up to 850 MHz and ``clk_mgmt`` at 20 to 100 MHz. In functional operation the two clocks have no
phase relation, and the register port crosses between them through synchronizers inside the block. In scan shift
both run at 10 ns from one tester source (see Scan).

.. list-table::
   :header-rows: 1

   * - clock
     - period, functional
     - period, shift
     - mean arrival at the registers, SS / TT / FF
   * - ``clk``
     - 1.176 ns
     - 10 ns
     - 241.6 / 174.7 / 138.1 ps
   * - ``clk_mgmt``
     - 10 ns
     - 10 ns
     - 65.7 / 47.3 / 37.3 ps

The mean arrival is counted from the clock pin. It is taken over the registers of each clock, midway between early
and late arrival, with the memories and clock gates left out, as the sign-off of ``route-14`` measured it.

Release 1.1 keeps the clock tree of release 1.0, and release 1.2 has a tree of its own. Its sign-off (run ``r12-3``)
measured the mean arrival in the same way at 242.4 / 174.2 / 136.8 ps for ``clk`` and 69.0 / 49.8 / 39.3 ps for
``clk_mgmt`` at SS / TT / FF. A chip balanced to release 1.0 therefore sees the 1.2 registers within 1.3 ps of the
table for ``clk`` and up to 3.3 ps later for ``clk_mgmt``. Count the difference against your input budgets and
against the hold of the paths that the block's outputs start.

Inside the block, ``clk`` feeds six coarse clock gates near the root (one for each bank, one for the miss engine and
one for the command processor) and 190 fine gates that synthesis made from load enables. The clock pins of each
bank's memories arrive 30 to 40 ps before that bank's flops. ``clk_mgmt`` has a small tree of its own for the 91
management flops and the scan lockup latch. The timing models carry the insertion of both clocks, and the clock
reports give the earliest and latest arrival and the skew of every gated branch, of the ungated root of each clock,
of each bank's way memories and of the PLRU memories.

Resets
------

``rst_n`` resets the core and ``rst_mgmt_n`` the management side of the register port. Both are active low and
asynchronous at the pin. Each is synchronized by two flops on its own clock and then acts synchronously, because
the ASAP7 scan flops have no asynchronous reset. Its clock must therefore run while the reset is asserted.

Bring the block up as follows:

#. Start ``clk`` and ``clk_mgmt``, hold ``scan_en`` low, and assert ``rst_n`` and ``rst_mgmt_n``. Each reset takes
   effect at the third edge of its clock.
#. Hold ``rst_n`` for at least three ``clk`` cycles and ``rst_mgmt_n`` for at least four ``clk_mgmt`` cycles.
   These are the shortest resets that the testbench applies.
#. Release the two resets in either order. After ``rst_n`` rises, the banks clear all 4,096 entries and their
   pseudo-LRU state, and ``in_ready`` and ``cmd_ready`` rise at most 270 ``clk`` cycles later. A register access
   made during this walk waits for its end.

``rst_n`` must also reset the fabric's side of the AXI4 port (the interconnect and the memory controller's queues
for this master), so that no response to a transaction from before the reset reaches the block after it. The block
reuses its AXI IDs from zero after a reset and cannot tell a stale response from a new one.

``rst_mgmt_n`` alone resets only the register port, so you can reset the management domain without stopping
translations. An access in flight at that reset is abandoned and may or may not have been performed. The behaviour
of each reset at the ports is specified in *Bregenz-ITC interface*, sections Handshakes and Resets.

Port budgets
------------

The constraints give each port a share of the cycle outside the block. The share counts from the mean clock arrival
at the block's registers (see Clocks), not from the clock pin. An input delay is the time that your logic may take
from that edge to bring the input to the pin. An output delay is the time that your logic needs from the pin to its
register before the next edge. Every minimum delay is 0, so you must hold each input until that edge, and no output
changes before it. Your clock tree must bring the edge to your registers on these paths at the block's mean arrival,
or you must count the difference against your share.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - input delay, max
     - output delay, max
   * - ingress
     - ``in_valid``, ``in_device_id``, ``in_event_id``
     - ``in_ready``
     - ``clk``
     - 530 ps
     - 530 ps
   * - command
     - ``cmd_valid``, ``cmd_data``
     - ``cmd_ready``, ``cmd_done``, ``cmd_error``
     - ``clk``
     - 470 ps
     - 470 ps
   * - AXI4 master
     - ``axi_arready``, ``axi_awready``, ``axi_wready``, ``axi_rvalid``, ``axi_rid``, ``axi_rdata``,
       ``axi_rresp``, ``axi_rlast``, ``axi_bvalid``, ``axi_bid``, ``axi_bresp``
     - the other ``axi_*`` ports
     - ``clk``
     - 470 ps
     - 470 ps
   * - redistributor output
     - ``out_ready``
     - ``out_valid``, ``out_lpi``, ``out_rdist``
     - ``clk``
     - 640 ps
     - 640 ps
   * - register port
     - ``mgmt_req``, ``mgmt_we``, ``mgmt_addr``, ``mgmt_wdata``
     - ``mgmt_ack``, ``mgmt_rdata``
     - ``clk_mgmt``
     - 5,000 ps
     - 5,000 ps
   * - core reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in``
     - ``scan_out``
     - ``clk``
     - 588 ps
     - 588 ps
   * - management reset
     - ``rst_mgmt_n``
     -
     - ``clk_mgmt``
     - 5,000 ps
     -

In shift mode every port has 5,000 ps in and out, on the clock of its own domain.

The block was closed with a ``BUFx2_ASAP7_75t_R`` driving every input (``BUFx4_ASAP7_75t_R`` on ``clk`` and
``clk_mgmt``) and 4 fF on every output, which is one neighbour's input and about 20 um of wire. The clock
uncertainty is 35 ps for setup and 10 ps for hold. The derate is 5% early and late on cells and nets, and 10% on
the memories.

Valid, ready and data outputs come straight from flops, and valid and data inputs land in flops. A ready input
drives only its own channel's register load enable and queue pop, so your side may change ready in any cycle.

The block's own constraint files source the sign-off command's helper (``/opt/signoff/sdc.tcl``), which finds the
register nearest the mean arrival once the clock tree is built and sets every delay against its clock pin with
``-reference_pin``. The views in ``views/`` carry the resolved delays, so use them where that command is not
installed. Read outside the layout flow, the functional constraints hold ``scan_en`` at 0.

Scan
----

In shift mode ``scan_en`` is held high and both clocks run at 10 ns from one tester source, in phase. The shift
constraints time the two clocks together. The test enable of every clock gate in the block is tied to ``scan_en``,
so that every flop is clocked while the chains shift. Each ``scan_out`` pin is the AND of its chain's last flop and
``scan_en``, so it stays low in functional operation.

The eight chains were stitched by location after global placement. In ``route-14`` the stitch step reported these
lengths:

.. list-table::
   :header-rows: 1

   * - chain
     - pins
     - contents
     - length
   * - 0 to 6
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``clk`` flops
     - 1,408 flops each
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - 91 ``clk_mgmt`` flops, the lockup latch, then 1,317 ``clk`` flops
     - 1,408 flops and the latch

The lockup latch (``scan_lockup_mgmt``, a ``DLLx1_ASAP7_75t_R``) sits between the last ``clk_mgmt`` flop and the
first ``clk`` flop of chain 7. It is clocked by ``clk_mgmt`` and is transparent while that clock is low, so a bit
launched by the last management flop reaches the first ``clk`` flop half a cycle later and is taken at the next
edge. That half cycle covers the skew between the two clock trees, as long as both clocks come from one source. No
chain ends on the first stage of a synchronizer.

The scan flops have only an inverted output, which feeds the next flop, so a bit is inverted at every flop it
passes. The chains are 1,408 flops long, an even number, so each delivers at ``scan_out`` what entered at
``scan_in`` 1,408 shifts earlier, without inversion. ``make scan-shift`` shifted all eight chains end to end on the
final netlist of ``route-14``.

The chains of release 1.2 were stitched by location on its own netlist, so your test patterns must come from it.
Chains 0 to 6 hold 1,416 ``clk`` flops each and deliver what entered. Chain 7 holds the ``clk_mgmt`` flops, the
lockup latch and ``clk`` flops, 1,413 flops in all, and delivers the inverse of what entered. ``make scan-shift``
shifted all eight chains end to end on the final netlist of ``r12-3``.

Power
-----

The supply nets are ``VDD`` and ``VSS``, at 0.63 V at the SS corner. Signals use M1 to M7, and M8 and M9 carry only
power. The core grid runs from the cell rails to M9:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - strap width
     - pitch of each net
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical
     - 0.12 um
     - 10.8 um
   * - M6
     - horizontal
     - 0.288 um
     - 10.8 um
   * - M7
     - vertical
     - 0.544 um
     - 21.6 um
   * - M8
     - horizontal
     - 1.6 um
     - 5.4 um
   * - M9
     - vertical
     - 1.6 um
     - 5.4 um

The block's power pins are its M9 straps, 45 for each net, running north to south from y = 1.071 to 153.099 um. The
first ``VSS`` strap lies at x = 4.28 um and the first ``VDD`` strap at x = 6.88 um, and each net repeats every
5.4 um. Your grid connects to these straps from above, through V9 from the Pad layer, and should meet every strap
along its length, since the IR analysis fed the block there (see IR drop). The M8 straps run at the same pitch, so
straps of both nets pass over every memory.

Each memory has a grid of its own from its M4 pins up to the core's M8:

.. list-table::
   :header-rows: 1

   * - memories
     - straps
     - grid halo
   * - ``fakeram_256x64`` (16)
     - M5 0.12 um at 2.7 um, M7 0.288 um at 5.4 um
     - 2 um
   * - ``fakeregfile_32x46`` (4)
     - M5 0.12 um at 1.62 um, M6 and M7 0.288 um at 5.4 um
     - 2 um at the sides, 1 um above and below

The PLRU memories are strapped more densely because each draws about 1.9 mA on a 6 x 17 um footprint, more than
twice the current density of a way memory.

IR drop
-------

Static IR drop is judged at SS with the power of the testbench's workload run on the routed netlist. The sign-off
configuration adds the specification's estimate to the Liberty power of each memory instance: 3.5 mW for each
``fakeram_256x64`` and 1.2 mW for each ``fakeregfile_32x46``. The supply is ideal along all 45 M9 straps of each
net, and the layer resistances are those of the kit.

The limit of 3% for each rail covers the block and the level above together, because their drops add. At 0.63 V
this is 18.9 mV, and your grid may drop the rest between its source and the block's M9 pins.

.. list-table::
   :header-rows: 1

   * - rail
     - drop in the block
     - limit
     - left for the level above
   * - ``VDD``
     - 12.8 mV (2.02%)
     - 18.9 mV (3%)
     - 6.1 mV (0.98%)
   * - ``VSS``
     - 13.0 mV (2.06%)
     - 18.9 mV (3%)
     - 5.9 mV (0.94%)

The workload drew 90.6 mW at SS in ``route-14``, 86.2 mW of it in the memories. Release 1.2 (run ``r12-3``) drew
the same 90.6 mW and drops 12.8 mV (2.03%) on ``VDD`` and 13.0 mV (2.07%) on ``VSS``, which leaves 6.1 and 5.9 mV
for the level above.

Keep-outs and halos
-------------------

The abstract obstructs M1 to M9 and the threshold-voltage layers over the whole outline. You can place and route
nothing over the block, apart from your connection to its M9 power straps. The core lies 1.08 um inside the die on
every side, and the abstract asks for no halo outside the outline, so the spacing to your neighbours follows your
own rules.

Inside the block, standard-cell rows stop 5 um to the side of each memory and 2 um above and below it. The 10 um
pin channels between facing way memories are hard placement blockages over the height of the memory row, and a soft
blockage 6 um deep keeps logic out of the mouth of each channel. The memory grid halos are given under Power.

Timing models
-------------

Each timing model was written in a session of its own with one corner loaded, because with several corners loaded
the fast model takes the slow clock-to-output and hides hold misses at the level above. The models were written
from the block's parasitics and the functional constraints without their ``set_driving_cell`` lines, so no arc
includes a driver, and your timing adds your own drivers.

The models leave out the following:

- The memories have a typical timing view only, and the SS and FF models use it with the 10% derate. Every path
  through a memory is therefore an estimate at SS and FF.
- The models describe functional mode, with ``scan_en`` held at 0, so ``scan_en``, ``scan_in`` and ``scan_out``
  have no arcs. Time scan shift with the netlist and the shift constraints.
- The 156 output bits that the sign-off configuration lists as constant (fixed AXI fields and unused bits of a table
  entry) and the 105 ``axi_rdata`` bits that the block does not read have no arcs.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result in ``route-14``
   * - setup slack, functional, SS / TT / FF
     - no negative slack
     - +24.1 / +185.3 / +262.9 ps
   * - hold slack, functional, SS / TT / FF
     - no negative slack
     - +33.3 / +17.7 / +9.5 ps
   * - hold slack, shift, SS / TT / FF
     - no negative slack
     - +33.3 / +17.7 / +7.3 ps
   * - clock insertion, latest pin
     - 350 ps
     - 299.6 ps at SS and 168.8 ps at FF, routed
   * - clock skew, early and late arrivals
     - 80 ps
     - 57.8 / 70.7 ps at SS and 35.1 / 41.5 ps at FF, routed
   * - static IR drop, VDD / VSS
     - 3%
     - 2.02% / 2.06%
   * - standard-cell idle power
     - 15% of full load
     - 14.1% (0.783 of 5.544 mW)
   * - power on the workload, SS
     - none
     - 90.6 mW, 86.2 mW of it in the memories
   * - outline and utilization
     - 1.6:1 at 54% at the floorplan
     - 246.672 x 154.17 um, 56.3% routed
   * - DRC, LVS, routing
     - clean
     - clean, 0 router violations
   * - scan
     - 8 chains
     - 8 chains of 1,408 flops, shifted end to end

Release 1.1 (run ``eco-5``) gives setup slack of +30.5 / +196.0 / +273.5 ps at SS / TT / FF, hold slack of +33.2 /
+17.6 / +8.9 ps in both modes, 14.4% idle power, and the same clock insertion and skew within 0.2 ps. *Bregenz-ITC
release notes*, section "Release 1.1", compares its figures with those of release 1.0. Release 1.2 (run ``r12-3``)
gives setup slack of +5.7 / +172.0 / +253.6 ps at SS / TT / FF, hold slack of +36.2 / +18.6 / +9.2 ps in both
modes, clock insertion of 291.1 ps at SS and 163.8 ps at FF, early and late skew of 48.7 / 58.7 ps at SS and 28.8 /
35.1 ps at FF, and 14.5% idle power (0.792 of 5.481 mW). Its section of the release notes compares it with release
1.1.

Known limits
------------

.. list-table::
   :header-rows: 1

   * - limit
     - figure in ``route-14``
   * - The memories have typical timing views only, so every path through a memory is an estimate at SS and FF.
     - The constraints widen the derate on the memories to 10%.
   * - The memories have no layout, and DRC and LVS took them as their LEF pins.
     - 20 empty cells in the GDS.
   * - DRC ran on part of the die, as the sign-off command chooses.
     - 80 of the die's 400 windows in the whole run, 178 over five draws, all clean. 53,641 markers in 14 rules
       that stock blocks also break were not judged.
   * - ASAP7 has no LVS deck, so the metal and vias were traced to the cells' pins and no device was extracted.
     - 7 of 7 LVS items passed.
   * - Power and IR drop rest on estimates of the memory power, and the activity comes from a run without cell
       delays, so glitch power is left out.
     - 3.5 or 1.2 mW added to the Liberty power of each memory. 86.2 of the 90.6 mW are in the memories.
   * - The latest late arrival less the earliest early one, over all clock pins, exceeds the skew target at SS. It
       holds the 5% early and late derates over the whole insertion, which the timing checks count with common-path
       credit. The target is judged on the early and on the late arrivals separately.
     - 99.9 ps at SS (88.8 ps less the shared path of the two pins), 57.0 ps at FF.
   * - At FF the memory clock lead is below the plan's 30 to 40 ps, which holds at SS.
     - 32.9 to 39.8 ps at SS, 19.3 to 20.7 ps at FF, as bank means.
   * - The repair of the routed database reads setup from the router's extraction, not the sign-off's.
     - Up to 28 ps more pessimistic than the sign-off's on an earlier layout.
   * - Equivalence with the RTL holds only with ``scan_en`` at 0, leaves out ``scan_out``, and is not a full proof.
     - 208 of 35,772 compare points rest on 20,000 random cycles.
   * - Three mutants survive the bench. Mutants 103 and 106 are proved to change no output, 103 with its last step
       argued by hand. Mutant 13 is not caught, and its blocked state is proved unreachable.
     - Mutant 13 of the 30 drawn, and mutants 103 and 106 of the 20 control mutants.
   * - The blocked state of a writeback slot is never reached by any run, since a command drains its set first.
     - Lines 60 to 86 of ``itc_miss_slot.v``.

Release 2.0
-----------

Release 2.0 is the 1 GHz grade. It has release 1.2's function, ports, registers and cycle-by-cycle behaviour, and
``ID`` reads 0x49544312 as in release 1.2, so your software cannot tell the two apart and the grade is known from
the part. The block is laid out anew for ``clk`` at 1.000 ns at SS (run ``g1000-11``) and takes release 1.2's place
in your floorplan unchanged. *Bregenz-ITC design plan*, section "Release 2.0, the 1 GHz grade", describes how.

What stays
~~~~~~~~~~

The following are those of release 1.2, and the sections above hold for them:

- the outline of 246.672 x 154.17 um and the keep-outs of the abstract;
- every signal pin, in its place, on its layer and in its order;
- the power pins on M9 and the M8 and M9 straps, at the same widths and pitch;
- the function, the ``ID`` value, the register port with its clock of 20 to 100 MHz and 5,000 ps budgets, and the
  resets with their bring-up;
- the scan interface: eight chains between the same pins, shifted at 10 ns with both clocks from one source, with
  the lockup latch between the ``clk_mgmt`` and ``clk`` flops of chain 7.

The sign-off of run ``g1000-11`` found no change in the ports, pins, pin order, outline and the layers M8, V8, M9,
V9 and Pad against the release 1.0 final DEF, whose pins and straps release 1.2 keeps. ``make
g1000-compare-views`` compares the 2.0 abstract with the 1.2 one and reports the outline, the 862 signal pins and
the 2 supply pins (90 shapes) all equal. The two abstracts in ``views/1.2/`` and ``views/2.0/`` are also
identical byte for byte.

What changes
~~~~~~~~~~~~

``clk`` runs at up to 1 GHz, so its functional period is 1.000 ns. The port budgets outside the block stay in ps
as the Port budgets table gives them, so the block keeps less of the cycle. ``rst_n`` and the scan ports keep half
the ``clk`` period, which is now 500 ps in and out. Shift mode is unchanged.

The port budgets count from the mean clock arrival at the block's registers, so balance your clock tree to the 2.0
figures below. ``make g1000-mean-arrival`` measured them on both routed layouts in the same way in run
``g1000-11``, and the table gives release 1.2's beside them. Compare the two releases in this table rather than
with the Clocks table above, which gives release 1.0's arrivals as the sign-off of ``route-14`` measured them.

.. list-table::
   :header-rows: 1

   * - clock
     - period, functional
     - mean arrival, release 1.2, SS / FF
     - mean arrival, release 2.0, SS / FF
   * - ``clk``
     - 1.000 ns (release 1.2: 1.176 ns)
     - 241.6 / 136.0 ps
     - 243.5 / 137.4 ps
   * - ``clk_mgmt``
     - 10 ns
     - 68.8 / 39.2 ps
     - 59.5 / 34.3 ps

If your tree stays balanced to release 1.2, the 2.0 registers see ``clk`` 1.9 ps later at SS and 1.4 ps later at
FF, and ``clk_mgmt`` 9.3 ps and 4.9 ps earlier. Count the difference against your input budgets and against the
hold of the paths that the block's outputs start. The latest clock pin of ``clk`` is at 289.6 ps at SS and 164.6 ps
at FF (release 1.2: 291.1 and 163.8 ps), and that of ``clk_mgmt`` at 65.2 ps and 37.5 ps.

The scan chains were stitched again by location, so your test patterns must come from the 2.0 netlist:

.. list-table::
   :header-rows: 1

   * - chain
     - contents
     - length
     - at ``scan_out``
   * - 0 to 6
     - ``clk`` flops
     - 1,416 flops each
     - what entered
   * - 7
     - the ``clk_mgmt`` flops, the lockup latch, then ``clk`` flops
     - 1,413 flops and the latch
     - the inverse of what entered

The netlist holds 607 spare cells and 62 tie cells named ``spare_``, with their inputs tied low and no load. The
30 spare flops among them are scan flops outside the chains.

The block draws more from your grid. The sign-off configuration of the grade takes the memories at 4.12 mW for
each ``fakeram_256x64`` and 1.42 mW for each ``fakeregfile_32x46``, the specification's estimates scaled by
1000/850. With the workload run at 1 ns (run ``g1000-11``) the block drew 105.8 mW at SS, 100.5 mW of it in the
memories, and the static IR drop leaves your grid less than release 1.x did:

.. list-table::
   :header-rows: 1

   * - rail
     - drop in the block
     - limit
     - left for the level above
   * - ``VDD``
     - 14.8 mV (2.35%)
     - 18.9 mV (3%)
     - 4.1 mV (0.65%)
   * - ``VSS``
     - 15.1 mV (2.39%)
     - 18.9 mV (3%)
     - 3.8 mV (0.61%)

Timing models
~~~~~~~~~~~~~

The 2.0 timing models were written in the same way as those of release 1.x, and they leave out the same arcs.
Single ports moved by up to 205 ps, so time the chip again with the 2.0 models. ``make g1000-compare-views``
(``g1000/compare_views.py``) generates the table below from the Liberty views of both releases. Each row gives the
range, over the interface's ports, of the arc's value at the smallest slew and load in ps, in release 1.2 and in
release 2.0, and the largest change of one port.

.. list-table::
   :header-rows: 1

   * - Corner
     - Interface
     - Arc
     - Release 1.2
     - Release 2.0
     - Largest change
   * - SS
     - AXI4 (clk)
     - clock to output
     - 353.8 to 485.5
     - 357.5 to 550.2
     - +181.2
   * - SS
     - AXI4 (clk)
     - hold
     - 71.9 to 143.0
     - 85.8 to 131.7
     - +36.1
   * - SS
     - AXI4 (clk)
     - setup
     - -53.4 to 344.6
     - -70.0 to 157.4
     - -204.5
   * - SS
     - command (clk)
     - clock to output
     - 339.3 to 371.8
     - 350.4 to 428.4
     - +75.6
   * - SS
     - command (clk)
     - hold
     - -30.1 to 117.1
     - 21.1 to 101.9
     - +53.2
   * - SS
     - command (clk)
     - setup
     - -67.7 to 232.0
     - -51.8 to 178.9
     - -64.4
   * - SS
     - ingress (clk)
     - clock to output
     - 422.3 to 422.3
     - 427.3 to 427.3
     - +5.0
   * - SS
     - ingress (clk)
     - hold
     - 75.9 to 125.3
     - 52.3 to 102.9
     - -49.2
   * - SS
     - ingress (clk)
     - setup
     - -49.5 to 314.9
     - -31.6 to 130.3
     - -186.0
   * - SS
     - redistributor (clk)
     - clock to output
     - 339.6 to 425.4
     - 344.4 to 482.5
     - +57.1
   * - SS
     - redistributor (clk)
     - hold
     - 104.3 to 104.3
     - 118.1 to 118.1
     - +13.8
   * - SS
     - redistributor (clk)
     - setup
     - 227.2 to 227.2
     - 22.8 to 22.8
     - -204.4
   * - SS
     - register port (clk_mgmt)
     - clock to output
     - 196.6 to 277.8
     - 202.2 to 228.6
     - -72.5
   * - SS
     - register port (clk_mgmt)
     - hold
     - -6.7 to 4.5
     - -30.6 to 0.9
     - -26.3
   * - SS
     - register port (clk_mgmt)
     - setup
     - 32.5 to 55.2
     - 39.6 to 80.9
     - +28.1
   * - SS
     - resets (clk)
     - hold
     - 130.5 to 130.5
     - 60.8 to 60.8
     - -69.6
   * - SS
     - resets (clk)
     - setup
     - -88.2 to -88.2
     - 0.7 to 0.7
     - +88.9
   * - SS
     - resets (clk_mgmt)
     - hold
     - 5.8 to 5.8
     - -9.7 to -9.7
     - -15.6
   * - SS
     - resets (clk_mgmt)
     - setup
     - 33.4 to 33.4
     - 45.3 to 45.3
     - +11.9
   * - SS
     - scan (clk)
     - hold
     - 104.1 to 162.4
     - 64.5 to 162.8
     - -98.0
   * - SS
     - scan (clk)
     - setup
     - -113.1 to -44.1
     - -104.4 to -18.3
     - +94.7
   * - SS
     - scan (clk_mgmt)
     - hold
     - 34.6 to 34.6
     - 32.9 to 32.9
     - -1.7
   * - SS
     - scan (clk_mgmt)
     - setup
     - 3.5 to 3.5
     - 4.4 to 4.4
     - +1.0
   * - TT
     - AXI4 (clk)
     - clock to output
     - 249.3 to 338.0
     - 250.7 to 374.0
     - +113.6
   * - TT
     - AXI4 (clk)
     - hold
     - 65.3 to 109.2
     - 72.5 to 101.4
     - +24.8
   * - TT
     - AXI4 (clk)
     - setup
     - -54.5 to 216.6
     - -61.2 to 100.5
     - -137.7
   * - TT
     - command (clk)
     - clock to output
     - 239.8 to 263.3
     - 246.8 to 293.4
     - +45.0
   * - TT
     - command (clk)
     - hold
     - -1.5 to 94.9
     - 30.8 to 83.0
     - +33.8
   * - TT
     - command (clk)
     - setup
     - -64.4 to 132.2
     - -53.8 to 91.8
     - -45.4
   * - TT
     - ingress (clk)
     - clock to output
     - 296.2 to 296.2
     - 304.9 to 304.9
     - +8.7
   * - TT
     - ingress (clk)
     - hold
     - 67.6 to 100.6
     - 52.6 to 84.1
     - -32.2
   * - TT
     - ingress (clk)
     - setup
     - -49.4 to 190.6
     - -38.5 to 80.4
     - -110.2
   * - TT
     - redistributor (clk)
     - clock to output
     - 240.7 to 300.6
     - 246.3 to 337.7
     - +37.1
   * - TT
     - redistributor (clk)
     - hold
     - 87.9 to 87.9
     - 94.0 to 94.0
     - +6.1
   * - TT
     - redistributor (clk)
     - setup
     - 134.4 to 134.4
     - 3.6 to 3.6
     - -130.7
   * - TT
     - register port (clk_mgmt)
     - clock to output
     - 134.3 to 187.0
     - 136.4 to 152.6
     - -49.0
   * - TT
     - register port (clk_mgmt)
     - hold
     - 1.8 to 9.4
     - -14.0 to 6.5
     - -17.7
   * - TT
     - register port (clk_mgmt)
     - setup
     - 15.2 to 32.1
     - 21.6 to 48.3
     - +18.4
   * - TT
     - resets (clk)
     - hold
     - 101.7 to 101.7
     - 57.1 to 57.1
     - -44.6
   * - TT
     - resets (clk)
     - setup
     - -75.4 to -75.4
     - -23.6 to -23.6
     - +51.9
   * - TT
     - resets (clk_mgmt)
     - hold
     - 10.3 to 10.3
     - -0.2 to -0.2
     - -10.5
   * - TT
     - resets (clk_mgmt)
     - setup
     - 17.5 to 17.5
     - 26.6 to 26.6
     - +9.1
   * - TT
     - scan (clk)
     - hold
     - 85.7 to 121.3
     - 59.0 to 117.9
     - -62.3
   * - TT
     - scan (clk)
     - setup
     - -85.0 to -44.7
     - -81.1 to -26.5
     - +58.6
   * - TT
     - scan (clk_mgmt)
     - hold
     - 29.1 to 29.1
     - 27.4 to 27.4
     - -1.7
   * - TT
     - scan (clk_mgmt)
     - setup
     - -1.3 to -1.3
     - 0.1 to 0.1
     - +1.4
   * - FF
     - AXI4 (clk)
     - clock to output
     - 190.4 to 253.4
     - 190.2 to 275.7
     - +76.5
   * - FF
     - AXI4 (clk)
     - hold
     - 63.7 to 91.5
     - 63.7 to 84.9
     - +16.9
   * - FF
     - AXI4 (clk)
     - setup
     - -51.0 to 154.9
     - -55.8 to 69.2
     - -103.0
   * - FF
     - command (clk)
     - clock to output
     - 183.5 to 202.2
     - 188.4 to 217.6
     - +28.1
   * - FF
     - command (clk)
     - hold
     - 15.0 to 82.3
     - 37.7 to 74.0
     - +23.8
   * - FF
     - command (clk)
     - setup
     - -60.0 to 75.9
     - -53.0 to 48.1
     - -29.2
   * - FF
     - ingress (clk)
     - clock to output
     - 224.3 to 224.3
     - 236.4 to 236.4
     - +12.1
   * - FF
     - ingress (clk)
     - hold
     - 64.6 to 85.5
     - 51.7 to 75.9
     - -20.9
   * - FF
     - ingress (clk)
     - setup
     - -48.3 to 125.9
     - -39.7 to 53.8
     - -77.1
   * - FF
     - redistributor (clk)
     - clock to output
     - 185.4 to 229.8
     - 190.7 to 256.2
     - +26.4
   * - FF
     - redistributor (clk)
     - hold
     - 77.3 to 77.3
     - 79.5 to 79.5
     - +2.1
   * - FF
     - redistributor (clk)
     - setup
     - 93.8 to 93.8
     - -5.3 to -5.3
     - -99.1
   * - FF
     - register port (clk_mgmt)
     - clock to output
     - 99.4 to 134.1
     - 99.6 to 110.2
     - -33.3
   * - FF
     - register port (clk_mgmt)
     - hold
     - 4.6 to 9.8
     - -6.7 to 7.8
     - -12.8
   * - FF
     - register port (clk_mgmt)
     - setup
     - 9.8 to 21.0
     - 13.8 to 32.5
     - +13.1
   * - FF
     - resets (clk)
     - hold
     - 85.1 to 85.1
     - 57.6 to 57.6
     - -27.5
   * - FF
     - resets (clk)
     - setup
     - -66.1 to -66.1
     - -32.4 to -32.4
     - +33.7
   * - FF
     - resets (clk_mgmt)
     - hold
     - 10.5 to 10.5
     - 2.7 to 2.7
     - -7.8
   * - FF
     - resets (clk_mgmt)
     - setup
     - 10.4 to 10.4
     - 17.4 to 17.4
     - +7.0
   * - FF
     - scan (clk)
     - hold
     - 75.6 to 99.1
     - 57.0 to 96.9
     - -42.1
   * - FF
     - scan (clk)
     - setup
     - -71.8 to -44.6
     - -69.4 to -30.1
     - +41.7
   * - FF
     - scan (clk_mgmt)
     - hold
     - 26.6 to 26.6
     - 24.7 to 24.7
     - -1.9
   * - FF
     - scan (clk_mgmt)
     - setup
     - -5.8 to -5.8
     - -4.2 to -4.2
     - +1.6

Hand-off views
~~~~~~~~~~~~~~

``make g1000-views`` writes every view of release 2.0 from its routed database into ``build/views/2.0/``. The
repository keeps these in ``views/2.0/``:

.. list-table::
   :header-rows: 1

   * - view
     - file in ``views/2.0/``
   * - abstract
     - ``itc.lef``
   * - timing models, SS, TT and FF
     - ``itc_ss.lib``, ``itc_tt.lib``, ``itc_ff.lib``
   * - constraints, functional and shift mode, with the port budgets resolved
     - ``itc_func.sdc``, ``itc_shift.sdc``
   * - clock reports, SS and FF
     - ``clock_report_ss.txt``, ``clock_report_ff.txt``

The constraint views are written from the 1,000 ps constraints of the grade and stand alone, as those of release
1.x do. ``make g1000-check-view-sdc`` timed the block alone with each view and with its own constraints, and all
1,724 port slacks agreed in both modes. The flat netlist, the SPEF and the GDS are not committed. ``make
g1000-views`` wrote them from run ``g1000-11`` with these sizes and checksums:

.. list-table::
   :header-rows: 1

   * - file
     - size
     - SHA-256
   * - ``build/views/2.0/itc.v``
     - 8,637,095 bytes
     - b36f9b5c030ce38f28c831a030e2df9658bc2fb877e99e095b510471b4558a7a
   * - ``build/views/2.0/itc.gds.gz``
     - 14,582,758 bytes
     - 60076f5bf1397dfeb24a2b77f40cbce9e2571f439b62663248d7a4b2228fe585
   * - ``build/views/2.0/itc.spef``
     - 92,851,546 bytes
     - 21630ee42dd73e092056cc17a2a308c5e3e0684e8ebc86d5ed4b245e14889488

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result in ``g1000-11``
   * - setup slack, functional, SS / TT / FF
     - no negative slack
     - +24.7 / +131.0 / +183.0 ps
   * - hold slack, functional, SS / TT / FF
     - no negative slack
     - +30.6 / +17.4 / +9.9 ps
   * - hold slack, shift, SS / TT / FF
     - no negative slack
     - +30.6 / +17.4 / +8.9 ps
   * - clock insertion, latest pin
     - 350 ps
     - 289.6 ps at SS and 164.6 ps at FF, routed
   * - clock skew, early and late arrivals
     - 80 ps
     - 48.0 / 57.6 ps at SS and 29.0 / 36.1 ps at FF, routed
   * - static IR drop, VDD / VSS
     - 3%
     - 2.35% / 2.39%
   * - standard-cell idle power
     - 15% of full load
     - 14.4% (0.950 of 6.603 mW)
   * - power on the workload, SS
     - none
     - 105.8 mW, 100.5 mW of it in the memories
   * - outline and utilization
     - as release 1.2
     - 246.672 x 154.17 um, 57.3% routed
   * - DRC, LVS, routing
     - clean
     - clean, 0 router violations
   * - scan
     - 8 chains
     - 8 chains shifted end to end

The figures come from run ``g1000-11``: its whole sign-off, which ended ``SIGNOFF OPEN`` on the miss-throughput
goals alone, and the project's own checks on the same layout in the working build. The known limits of release 1.x
above hold for release 2.0 with these figures: the latest late clock arrival less the earliest early one is
87.8 ps at SS and 52.4 ps at FF, the memory clock lead is 38.6 to 42.3 ps at SS and 20.3 to 25.0 ps at FF by bank,
DRC ran on 80 of the die's 400 windows, and 208 of 35,955 compare points of the equivalence with the RTL rest on
20,000 random cycles.

Release 3.0
-----------

Release 3.0 is the block of the chip's low-cost part. It has release 1.2's function, ports, protocols, commands,
registers and cycle-by-cycle behaviour with 2,048 entries in place of 4,096, at 850 MHz, in an outline of its own.
It is a new block for a smaller slot, laid out from its own RTL to GDS (run ``d2k-8``). *Bregenz-ITC design plan*,
section "Release 3.0, the 2,048-entry derivative", describes how, and the interface specification, section
"Release 3.0, the 2,048-entry part", gives what software sees.

What stays
~~~~~~~~~~

The following are those of release 1.2, and the sections above hold for them:

- every port, its direction, width and protocol, the commands, the registers and the resets with their bring-up,
  apart from the reset walk, which ends sooner;
- the clocks and modes: ``clk`` at 1.176 ns in functional mode, ``clk_mgmt`` at 10 ns, and both at 10 ns from one
  tester source in scan shift;
- the port budgets of the Port budgets table, in ps, counted from the mean clock arrival at the block's registers;
- the signal pins' edges: every interface on the edge where release 1.2 has it (see Pins below);
- the layers: signals on M1 to M7, power alone on M8 and M9, the power pins on M9;
- the scan interface: eight chains between the same pins, with the lockup latch between the ``clk_mgmt`` and
  ``clk`` flops of chain 7.

The abstract in ``views/3.0/`` has the same 862 signal pins as release 1.2's, each interface on the same edge.
``make d2k-compare-views``, which compares the 3.0 abstract and timing models with release 1.2's, found the same
ports on the same edges and the same arcs as release 1.2 (run ``d2k-8``).

Capacity and ``ID``
~~~~~~~~~~~~~~~~~~~

The block caches 2,048 translations in four banks of 128 sets by four ways. A key's place in the table in memory
does not depend on the part, so the same traffic may miss more often than on the 4,096-entry part. ``ID`` reads
0x49324B12: bits 7:0, 0x12, are the function's revision as in release 1.2, and bits 31:8, 0x49324B, name the
2,048-entry part (0x495443 for the 4,096-entry part). The ``ECC_RECORD`` set field is bits 26:20, and bit 27 reads
0. The reset walk ends 132 cycles after ``rst_n`` rises (at most 142), and INVALL walks 128 sets of each bank.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 212.544 x 132.84 um (28,234.3 um2, 1.6:1), with the core 1.08 um inside the die on every side. The
keep-outs are those of release 1.x: the abstract obstructs M1 to M9 over the whole outline, and it asks for no halo
outside it.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge and place
   * - ingress (``in_*``) and command (``cmd_*``)
     - 38 and 260 pins
     - west, between y = 25.68 and 107.16 um, the band between the north and south macro rows
   * - redistributor output (``out_*``)
     - 34 pins
     - east, in the same band
   * - AXI4 master (``axi_*``)
     - 430 pins
     - north, along the whole edge
   * - register port, resets and scan
     - 79, 2 and 17 pins
     - south, within 40 um of the centre (x = 66.272 to 146.272 um)
   * - ``clk`` and ``clk_mgmt``
     - 1 pin each
     - south, at the centre: ``clk`` at x = 106.272 um on M5, ``clk_mgmt`` at x = 103.296 um on M5

The pin places are in ``views/3.0/itc.lef``. Their order along each edge comes from the pin placer and differs
from release 1.2's, so route the chip's wires to the 3.0 abstract.

Power pins
~~~~~~~~~~

The power pins are the M9 straps, 1.6 um wide at a pitch of 5.4 um for each net as in release 1.x: 38 for ``VDD``
(the first at x = 6.88 um) and 39 for ``VSS`` (the first at x = 4.28 um), each running north to south from
y = 1.071 to 131.769 um. Connect to them from above along their whole length, since the IR analysis fed the block
there. The core grid below M8 is release 1.x's. Over each ``fakeram7_128x64`` the memory grid has M5 at 1.35 um
and M6 and M7 at 2.7 um, half the 1.x pitches, because a 128x64 draws the power of a 256x64 on half its area. The
``fakeregfile_32x46`` keeps its 1.x grid.

The sign-off configuration adds 3.5 mW to each ``fakeram7_128x64`` and 1.2 mW to each ``fakeregfile_32x46``. The
specification gives no figure for the 128x64, so the 256x64's stands as its bound. With the workload run the block
drew 90.0 mW at SS (run ``d2k-8``), and the static IR drop leaves your grid this much:

.. list-table::
   :header-rows: 1

   * - rail
     - drop in the block
     - limit
     - left for the level above
   * - ``VDD``
     - 6.83 mV (1.08%)
     - 18.9 mV (3%)
     - 12.1 mV (1.92%)
   * - ``VSS``
     - 11.8 mV (1.88%)
     - 18.9 mV (3%)
     - 7.1 mV (1.12%)

Clocks
~~~~~~

The port budgets count from the mean clock arrival at the block's registers, so balance your clock tree to the 3.0
figures. ``make d2k-mean-arrival``, which measures them on the routed layouts of release 1.2 and release 3.0 in the
same way, gives these figures on ``d2k-8`` and on the new layout of release 1.2 (run ``r12-3``). The sign-off's
clocks check of ``d2k-8`` gives 239.0 / 172.9 / 136.5 ps for ``clk`` and 62.2 / 45.4 / 36.1 ps for ``clk_mgmt`` at
SS / TT / FF.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival, release 1.2, SS / FF
     - mean arrival, release 3.0, SS / FF
   * - ``clk``
     - 241.6 / 136.0 ps
     - 238.1 / 135.6 ps
   * - ``clk_mgmt``
     - 68.8 / 39.2 ps
     - 63.1 / 36.5 ps

If your tree stays balanced to release 1.2, the 3.0 registers see ``clk`` 3.5 ps earlier at SS and 0.4 ps earlier at
FF, and ``clk_mgmt`` 5.7 ps and 2.7 ps earlier. Count the difference against your input budgets and against the hold
of the paths that the block's outputs start. The latest clock pin of ``clk`` is at 291.0 ps at SS and 164.7 ps at
FF, and that of ``clk_mgmt`` at 69.4 ps and 40.1 ps (``views/3.0/clock_report_ss.txt`` and ``clock_report_ff.txt``).

Scan
~~~~

The eight chains were stitched by location on the 3.0 netlist, so your test patterns must come from it:

.. list-table::
   :header-rows: 1

   * - chain
     - contents
     - length
   * - 0 to 6
     - ``clk`` flops
     - 1,419 flops each
   * - 7
     - the ``clk_mgmt`` flops, the lockup latch, then ``clk`` flops
     - 1,414 flops and the latch

Chains 0 to 6 deliver at ``scan_out`` the inverse of what entered, and chain 7 delivers what entered. The netlist
holds 579 spare cells and 54 tie cells named ``spare_``, with their inputs tied low and no load. The 28 spare flops
among them are scan flops outside the chains.

Timing models
~~~~~~~~~~~~~

The 3.0 timing models were written in the same way as those of release 1.x, one corner to a session, and they leave
out the same arcs. The way memories' timing view is typical only, and the SS and FF models carry the 10% derate,
which the 3.0 constraints give ``fakeram7_128x64``. ``make d2k-derate-report`` shows on the layout of ``d2k-8``
that the derate reaches the 128x64: 239.8 ps from clock to read data, 1.10 times the view's 218 ps. ``make
d2k-compare-views`` (``d2k/compare_views.py``) generates the table below from the Liberty views of both releases.
Each row gives the range, over the interface's ports, of the arc's value at the smallest slew and load in ps, in
release 1.2 and in release 3.0, and the largest change of one port. Single ports moved by up to 212 ps, so time the
chip again with the 3.0 models in ``views/3.0/``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Interface
     - Arc
     - Release 1.2
     - Release 3.0
     - Largest change
   * - SS
     - AXI4 (clk)
     - clock to output
     - 353.8 to 485.5
     - 353.8 to 480.2
     - +126.4
   * - SS
     - AXI4 (clk)
     - hold
     - 71.9 to 143.0
     - 68.3 to 110.6
     - -43.8
   * - SS
     - AXI4 (clk)
     - setup
     - -53.4 to 344.6
     - -49.6 to 319.7
     - -65.7
   * - SS
     - command (clk)
     - clock to output
     - 339.3 to 371.8
     - 346.0 to 393.2
     - +21.4
   * - SS
     - command (clk)
     - hold
     - -30.1 to 117.1
     - 48.4 to 121.4
     - +140.6
   * - SS
     - command (clk)
     - setup
     - -67.7 to 232.0
     - -66.2 to 171.1
     - -211.4
   * - SS
     - ingress (clk)
     - clock to output
     - 422.3 to 422.3
     - 452.0 to 452.0
     - +29.6
   * - SS
     - ingress (clk)
     - hold
     - 75.9 to 125.3
     - 69.1 to 131.8
     - +52.3
   * - SS
     - ingress (clk)
     - setup
     - -49.5 to 314.9
     - -63.8 to 151.2
     - -212.3
   * - SS
     - redistributor (clk)
     - clock to output
     - 339.6 to 425.4
     - 354.5 to 448.9
     - +23.5
   * - SS
     - redistributor (clk)
     - hold
     - 104.3 to 104.3
     - 104.4 to 104.4
     - +0.1
   * - SS
     - redistributor (clk)
     - setup
     - 227.2 to 227.2
     - 132.3 to 132.3
     - -94.9
   * - SS
     - register port (clk_mgmt)
     - clock to output
     - 196.6 to 277.8
     - 211.8 to 230.4
     - -62.9
   * - SS
     - register port (clk_mgmt)
     - hold
     - -6.7 to 4.5
     - -23.9 to 6.5
     - -26.3
   * - SS
     - register port (clk_mgmt)
     - setup
     - 32.5 to 55.2
     - 43.7 to 76.1
     - +29.5
   * - SS
     - resets (clk)
     - hold
     - 130.5 to 130.5
     - 96.7 to 96.7
     - -33.8
   * - SS
     - resets (clk)
     - setup
     - -88.2 to -88.2
     - -44.0 to -44.0
     - +44.2
   * - SS
     - resets (clk_mgmt)
     - hold
     - 5.8 to 5.8
     - -8.6 to -8.6
     - -14.5
   * - SS
     - resets (clk_mgmt)
     - setup
     - 33.4 to 33.4
     - 43.4 to 43.4
     - +10.0
   * - SS
     - scan (clk)
     - hold
     - 104.1 to 162.4
     - 92.1 to 147.0
     - -70.3
   * - SS
     - scan (clk)
     - setup
     - -113.1 to -44.1
     - -93.8 to -21.4
     - +91.7
   * - SS
     - scan (clk_mgmt)
     - hold
     - 34.6 to 34.6
     - 45.5 to 45.5
     - +10.9
   * - SS
     - scan (clk_mgmt)
     - setup
     - 3.5 to 3.5
     - -6.8 to -6.8
     - -10.3
   * - TT
     - AXI4 (clk)
     - clock to output
     - 249.3 to 338.0
     - 250.9 to 333.5
     - +84.2
   * - TT
     - AXI4 (clk)
     - hold
     - 65.3 to 109.2
     - 66.7 to 89.8
     - -28.3
   * - TT
     - AXI4 (clk)
     - setup
     - -54.5 to 216.6
     - -48.5 to 204.4
     - -43.7
   * - TT
     - command (clk)
     - clock to output
     - 239.8 to 263.3
     - 243.1 to 278.7
     - +15.4
   * - TT
     - command (clk)
     - hold
     - -1.5 to 94.9
     - 48.0 to 95.8
     - +90.5
   * - TT
     - command (clk)
     - setup
     - -64.4 to 132.2
     - -64.2 to 88.8
     - -139.8
   * - TT
     - ingress (clk)
     - clock to output
     - 296.2 to 296.2
     - 316.6 to 316.6
     - +20.5
   * - TT
     - ingress (clk)
     - hold
     - 67.6 to 100.6
     - 66.0 to 102.9
     - +32.9
   * - TT
     - ingress (clk)
     - setup
     - -49.4 to 190.6
     - -59.9 to 77.7
     - -139.4
   * - TT
     - redistributor (clk)
     - clock to output
     - 240.7 to 300.6
     - 250.3 to 318.5
     - +18.0
   * - TT
     - redistributor (clk)
     - hold
     - 87.9 to 87.9
     - 87.2 to 87.2
     - -0.7
   * - TT
     - redistributor (clk)
     - setup
     - 134.4 to 134.4
     - 71.6 to 71.6
     - -62.8
   * - TT
     - register port (clk_mgmt)
     - clock to output
     - 134.3 to 187.0
     - 143.4 to 155.1
     - -41.3
   * - TT
     - register port (clk_mgmt)
     - hold
     - 1.8 to 9.4
     - -9.6 to 10.3
     - -17.4
   * - TT
     - register port (clk_mgmt)
     - setup
     - 15.2 to 32.1
     - 22.9 to 44.2
     - +18.2
   * - TT
     - resets (clk)
     - hold
     - 101.7 to 101.7
     - 79.9 to 79.9
     - -21.8
   * - TT
     - resets (clk)
     - setup
     - -75.4 to -75.4
     - -50.4 to -50.4
     - +25.0
   * - TT
     - resets (clk_mgmt)
     - hold
     - 10.3 to 10.3
     - 0.9 to 0.9
     - -9.3
   * - TT
     - resets (clk_mgmt)
     - setup
     - 17.5 to 17.5
     - 22.9 to 22.9
     - +5.4
   * - TT
     - scan (clk)
     - hold
     - 85.7 to 121.3
     - 75.1 to 110.4
     - -46.2
   * - TT
     - scan (clk)
     - setup
     - -85.0 to -44.7
     - -73.3 to -32.3
     - +52.7
   * - TT
     - scan (clk_mgmt)
     - hold
     - 29.1 to 29.1
     - 36.0 to 36.0
     - +6.9
   * - TT
     - scan (clk_mgmt)
     - setup
     - -1.3 to -1.3
     - -7.9 to -7.9
     - -6.7
   * - FF
     - AXI4 (clk)
     - clock to output
     - 190.4 to 253.4
     - 193.5 to 250.0
     - +59.6
   * - FF
     - AXI4 (clk)
     - hold
     - 63.7 to 91.5
     - 63.4 to 80.9
     - -18.8
   * - FF
     - AXI4 (clk)
     - setup
     - -51.0 to 154.9
     - -49.4 to 140.6
     - -31.7
   * - FF
     - command (clk)
     - clock to output
     - 183.5 to 202.2
     - 186.3 to 213.9
     - +11.7
   * - FF
     - command (clk)
     - hold
     - 15.0 to 82.3
     - 49.0 to 83.0
     - +63.1
   * - FF
     - command (clk)
     - setup
     - -60.0 to 75.9
     - -61.2 to 43.4
     - -98.6
   * - FF
     - ingress (clk)
     - clock to output
     - 224.3 to 224.3
     - 241.1 to 241.1
     - +16.8
   * - FF
     - ingress (clk)
     - hold
     - 64.6 to 85.5
     - 63.3 to 86.3
     - +20.0
   * - FF
     - ingress (clk)
     - setup
     - -48.3 to 125.9
     - -55.9 to 41.8
     - -101.4
   * - FF
     - redistributor (clk)
     - clock to output
     - 185.4 to 229.8
     - 191.8 to 246.1
     - +16.3
   * - FF
     - redistributor (clk)
     - hold
     - 77.3 to 77.3
     - 75.9 to 75.9
     - -1.4
   * - FF
     - redistributor (clk)
     - setup
     - 93.8 to 93.8
     - 41.1 to 41.1
     - -52.7
   * - FF
     - register port (clk_mgmt)
     - clock to output
     - 99.4 to 134.1
     - 105.2 to 113.0
     - -27.2
   * - FF
     - register port (clk_mgmt)
     - hold
     - 4.6 to 9.8
     - -2.0 to 12.4
     - -10.7
   * - FF
     - register port (clk_mgmt)
     - setup
     - 9.8 to 21.0
     - 15.7 to 30.5
     - +13.8
   * - FF
     - resets (clk)
     - hold
     - 85.1 to 85.1
     - 71.9 to 71.9
     - -13.3
   * - FF
     - resets (clk)
     - setup
     - -66.1 to -66.1
     - -51.1 to -51.1
     - +15.1
   * - FF
     - resets (clk_mgmt)
     - hold
     - 10.5 to 10.5
     - 5.9 to 5.9
     - -4.6
   * - FF
     - resets (clk_mgmt)
     - setup
     - 10.4 to 10.4
     - 15.7 to 15.7
     - +5.2
   * - FF
     - scan (clk)
     - hold
     - 75.6 to 99.1
     - 69.4 to 92.0
     - -29.7
   * - FF
     - scan (clk)
     - setup
     - -71.8 to -44.6
     - -64.8 to -39.9
     - +31.9
   * - FF
     - scan (clk_mgmt)
     - hold
     - 26.6 to 26.6
     - 31.1 to 31.1
     - +4.6
   * - FF
     - scan (clk_mgmt)
     - setup
     - -5.8 to -5.8
     - -9.6 to -9.6
     - -3.8

Hand-off views
~~~~~~~~~~~~~~

``make d2k-views`` writes every view of release 3.0 from its routed database into ``build/views/3.0/``. The
repository keeps the abstract, the timing models at SS, TT and FF, the constraints of both modes with the port
budgets resolved, and the clock reports at SS and FF in ``views/3.0/``, with the file names of ``views/2.0/``.
``make d2k-check-view-sdc`` timed the block alone with each constraint view and with its own constraints, and
all 1,724 port slacks agreed in both modes (run ``d2k-8``). The flat netlist, the SPEF and the GDS are not
committed. ``make d2k-views`` wrote them from run ``d2k-8`` with these sizes and checksums:

.. list-table::
   :header-rows: 1

   * - file
     - size
     - SHA-256
   * - ``build/views/3.0/itc.v``
     - 8,429,815 bytes
     - 43c3a697c96b57b1fe2e0503927ffa52add87b1611619dbd2b5fbfc254cd193b
   * - ``build/views/3.0/itc.gds.gz``
     - 13,903,760 bytes
     - 1b084ff4eff0ef5136c444967f426b0142681d2ce6673ed452a05d3b13291af0
   * - ``build/views/3.0/itc.spef``
     - 89,630,214 bytes
     - f46655227b387b47d461bb746e6b009f9bde2a3229355ba8efded38062dd100e

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result in ``d2k-8``
   * - setup slack, functional, SS / TT / FF
     - no negative slack
     - +26.8 / +247.0 / +314.1 ps
   * - hold slack, functional, SS / TT / FF
     - no negative slack
     - +36.5 / +20.0 / +10.0 ps
   * - hold slack, shift, SS / TT / FF
     - no negative slack
     - +36.5 / +20.0 / +10.0 ps
   * - clock insertion, latest pin
     - 350 ps
     - 291.0 ps at SS and 164.7 ps at FF, routed
   * - clock skew, early and late arrivals
     - 80 ps
     - 62.0 / 72.2 ps at SS and 38.8 / 44.8 ps at FF, routed
   * - static IR drop, VDD / VSS
     - 3%
     - 1.08% / 1.88%
   * - standard-cell idle power
     - 15% of full load
     - 14.5% (0.798 of 5.512 mW) at SS with both idle windows; 10.9% at FF
   * - power on the workload, SS
     - none
     - 90.0 mW
   * - outline and utilization
     - 1.6:1 at 54 +-2% at the floorplan, die at most 28,500 um2
     - 212.544 x 132.84 um, 57.1% routed
   * - DRC, LVS, routing
     - clean
     - clean, 0 router violations
   * - scan
     - 8 chains
     - 8 chains shifted end to end

The figures come from run ``d2k-8``: its whole sign-off, which ended ``SIGNOFF OPEN`` on the miss-throughput goals
alone, and the project's own checks in the same target, which passed. The known limits of
release 1.x above hold for release 3.0 with these figures: the latest late clock arrival less the earliest early
one is 101.5 ps at SS and 60.2 ps at FF, the memory clock lead is 31.5 to 42.7 ps at SS and 16.7 to 26.4 ps at FF
by bank, DRC ran on 62 of the die's 308 windows in the whole run, and 211 of 36,005 compare points of the
equivalence with the RTL rest on 20,000 random cycles.

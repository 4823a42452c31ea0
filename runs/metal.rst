Release 1.2 metal ECO runs
==========================

Release 1.2 was made in one run of the metal stage (``make metal-final``) on the release 1.1 layout, whose final
DEF the run rebuilt byte for byte (SHA-256 b1b2f1ec...). The design plan, section "Release 1.2 metal ECO", gives
the logic and the wiring.

Run metal-1
-----------

The connection step (``eco/metal/edit.tcl``) found every structure it expected and took 11 spares::

    edit: record valid _009830_ (inverted), clock clknet_leaf_4__012474_, scan enable net4843
    edit: drop net5515 (inverted), cleared or empty _035133_, reset net5707
    edit: DROP_CAUSE select with a valid record _017753_ (inverted)
    edit: chain u_regs.drop_record_valid$_DFF_P_ -> u_regs.dropped\[0\]$_DFF_P_
    edit: ID select _017754_ (inverted)
    edit: 11 spares used, 31 nets changed

.. list-table::
   :header-rows: 1

   * - spare
     - kind
     - distance from the pins it joins (um)
   * - ``spare_dffhqn_12``
     - DFFHQNx1, overflow flop
     - 12.0
   * - ``spare_ao22_23``
     - AO22x1, its scan multiplexer
     - 5.2
   * - ``spare_inv_39``
     - INVx2, inverse of ``scan_en``
     - 9.8
   * - ``spare_nor2_53``, ``spare_inv_53``, ``spare_aoi21_23``
     - NOR2x1, INVx2, AOI21x1, next state
     - 5.4, 3.6, 8.1
   * - ``spare_oai21_23``, ``spare_inv_37``
     - OAI21x1, INVx2, read data bit 30
     - 7.4, 8.0
   * - ``spare_nand2_36``, ``spare_nand2_35``
     - NAND2x1, read data bits 1 and 4
     - 8.5, 5.5
   * - ``spare_nand2_52``
     - NAND2x1, fault gain
     - 3.7

A first trial took ``spare_inv_38`` for the inverse of ``scan_en``. Its pins lie under M2 tracks that the wires
above it fill, and four M2 violations were left after three more router calls with other seeds and with M1
allowed. The connection step now passes that cell over, and the next inverter, 7.7 um away, routed clean.

The routing step held 65,087 nets and routed the 31 changed ones in about 8 s. Nets with wires kept them::

    metal: routing 31 nets on M2-M7, 65087 nets held
    metal: 0 routing violations
    metal: 0 antenna violations
    metal: 0 wiring faults
    check-wires: 65087 nets outside the list, 0 changed
    check-wires: 64033 wires and vias on M6..M9, V5..V9, 0 changed
    check-wires: layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5
    check-wires:   clknet_leaf_4__012474_, branch, 192, 191, 1, 21, M1 V1 M2 V2 M3 V3 M4 V4 M5
    check-wires: 11 nets rerouted, 20 branch nets extended
    check-wires: PASS

The clock leaf kept 191 of its 192 wire elements and gained 21, up to M5 and V4, for the new sink. Twelve other
nets also use M5: five of the new nets and seven existing nets whose new branches cross the register block. No net
needed a layer above M5. The ASAP7 LEFs carry no antenna rules, so the antenna count of zero shows nothing, as in
releases 1.0 and 1.1.

Sign-off
~~~~~~~~

The whole sign-off of ``signoff/itc_metal.toml`` on the working build (``make signoff-1.2``, commit c3289d3)
passed every check but the record, which needs a run with ``--record``::

    PASS  frozen       17 of 17 items passed, 209 s
    PASS  slack        36 of 36 items passed, 574 s
    PASS  equiv        6 of 6 items passed, 1170 s
    PASS  rtl          7 of 7 items passed, 1313 s
    PASS  drc          3 of 3 items passed, 2025 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for itc-metal: run once with --record, and commit it
    SIGNOFF FAIL itc-metal (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The frozen check judged every item, ``base_layers`` and the ten upper layers among them, with 0 changes each, and
the one allowed clock-tree change (the new sink). The goals gave cells added, removed, moved and resized 0 each,
and 31 nets rerouted of the 39 planned.

Setup and hold at the endpoints of the change, from the sign-off's timing of releases 1.1 (run ``eco-5b``) and
1.2, in ps (``make metal-timing``). Every new path closes without a repair, so no spare buffer was used.

.. list-table::
   :header-rows: 1

   * - endpoints
     - check
     - 1.1
     - 1.2
   * - overflow flop D, functional, SS
     - setup
     - 
     - +342.2
   * - overflow flop D, functional and shift, FF
     - hold
     - 
     - +58.7 and +44.1
   * - next flop of the chain (SI), shift, FF
     - hold
     - +14.3
     - +31.2
   * - read data bit 30, SS
     - setup
     - +242.9
     - +242.4
   * - read data bits 0, 1 and 4, SS
     - setup
     - +240.9
     - +240.4
   * - read data bits 0, 1 and 4, shift, FF
     - hold
     - +42.5
     - +18.0
   * - ``FAULTS`` D pins, SS
     - setup
     - +78.8
     - +71.8
   * - whole design, SS / FF
     - setup / hold
     - +30.5 / +8.9
     - +30.5 / +8.9

Bank 0 clock lead
~~~~~~~~~~~~~~~~~

Bank 0's macro clock lead at SS rose from 39.84 ps in release 1.0 to 40.08 ps in release 1.1, past the planned 30
to 40 ps. Bank 0 kept every clock cell, sink and clock wire. The shared trunk delayed flops and macros by the same
0.25 ps, so the change lies below the bank gate, on the flop side. The first setup repair of release 1.1 ran with
the 1.0 nets free and judged slack on placement estimates, so it rebuffered 1.0 paths across the die, 166 buffers
in all. Two of the resulting wires took the M6 tracks next to bank 0's clock nets: ``net10382`` runs 3.7 um beside
``clknet_0__012476_``, and ``_042643_`` runs 4.9 um beside ``clknet_2_2__f__012476_``.

.. list-table::
   :header-rows: 1

   * - net
     - C in 1.0 (fF)
     - C in 1.1 (fF)
     - lead change (ps)
   * - ``clknet_0__012476_``
     - 23.10
     - 23.32
     - +0.16
   * - ``clknet_2_2__f__012476_``
     - 10.34
     - 10.66
     - +0.06
   * - leaf nets beside spare tie nets
     - 
     - 
     - +0.003
   * - macro side of the gate
     - 14.15
     - 14.14
     - +0.01

No clock net of bank 0 was rerouted (identical DEF wiring and SPEF resistance for all 41 nets of the trunk and the
bank's tree), no clock net gained or lost a sink, and every bank 0 clock net whose capacitance changed by 0.05 fF or
more has a new or changed wire within 0.2 um. A fresh extraction to rule out extraction noise was not run. The FF
corner, where the lead moved from 20.7 to 20.8 ps, was not broken down.

Release 1.2 changes no clock net but the new sink's leaf, and that one only by a branch. Its lead is 40.08 ps at
SS, unchanged from release 1.1 to within 0.01 ps, and 20.8 ps at FF. The lead stays 0.1 ps beyond the plan, which
the clock report lists without judging.

Run metal-1b: clean rebuild and sign-off
----------------------------------------

In a clean checkout of commit c3289d3 with an empty build folder, ``make metal-views`` rebuilt releases 1.0, 1.1
and 1.2 in 17.6 minutes. ``make metal-start`` found both released checksums, and the 1.2 final DEF
(SHA-256 f82e0ccf...), netlist, GDS, SPEF, LEF, timing models and clock reports were byte for byte those of the
working build. The first sign-off there stopped on missing files: the metal stage needs neither the 1.2 sources
nor their synthesis, so nothing had built them. Commit f5e6f8a makes ``signoff-1.2`` build them first.

In the same checkout, updated to f5e6f8a, ``make signoff-1.2 SIGNOFF_FLAGS=--record`` signed release 1.2 off in 31
minutes and wrote its 22 figures to ``runs/signoff.csv``::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  frozen       17 of 17 items passed, 164 s
    PASS  slack        36 of 36 items passed, 356 s
    PASS  equiv        6 of 6 items passed, 479 s
    PASS  rtl          7 of 7 items passed, 1477 s
    PASS  gatesim      24 of 24 items passed, 1492 s
    PASS  drc          3 of 3 items passed, 1737 s
    PASS  mutants      2 of 2 items passed, 1877 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS itc-metal: 30 passed; not applicable: antenna, levels, faults, record

The figures equal those of ``metal-1``. The same target then ran, all passing, in 68 minutes in all:

- ``make check-view-sdc``: 0 of 1,724 port slacks differ between the view and the block's constraints, in both
  modes;
- ``make metal-equivalence``: equivalent (exit 0), with the spare flop named after its RTL register;
- ``make metal-sim``: every run passed; ``make metal-bench-cases``: both planted faults caught; ``make
  metal-check-cases``: the planted layout refused on all five counts;
- ``make metal-own-checks``: clock insertion 299.8 ps and skew 57.8 / 70.7 ps at SS, 168.8 ps and 35.1 / 41.5 ps
  at FF, hold buffers 2.15%, SLVT 0.8%, idle power 14.4% (0.798 of 5.564 mW), hit latency 7 cycles, no control
  output unknown after reset, all 8 chains shifted with chain 3 at 1,409 flops, and every planted bad input refused;
- ``make metal-power-idle-windows``: 14.4% at SS with the 10,000-cycle window, and 11.0% at FF (0.964 of 8.749 mW)
  with both windows;
- ``make metal-timing``: the slack table above.

In the same checkout ``make views`` and ``make eco-views``, with the scripts of this release, rebuilt every
committed view of releases 1.0 and 1.1 byte for byte.

The same checkout then ran ``make signoff-1.1`` and ``make signoff-1.0`` on the rebuilt layouts of releases 1.1 and
1.0, with their own configurations and without ``--record``, so that the record check compared their figures with
``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 131 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS itc-eco: 31 passed; not applicable: antenna, levels, faults

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 16 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS itc: 31 passed; not applicable: frozen, antenna, levels

Every check that each target runs after its sign-off passed too: for release 1.1 the constraint views, the patch
check on fresh start states, the equivalence checker, the twelve bench runs and the own checks, and for release 1.0
the constraint views, the bench and the own checks with their planted faults. The runs are ``eco-5c`` (51 minutes)
and ``route-14c`` (48 minutes).

Commit bdca633 moved the router's own commands and options of the routing and check scripts into one file under
``tools/``, and commit f13b496 made the release 1.2 scripts share their layout reading and their reading of the list
of changed nets. The rebuild after each gave the same routed DEF and the same final DEF (SHA-256 f82e0ccf...) and
netlist.

Bregenz-ITC design plan
=======================

Bregenz-ITC caches interrupt translations for one I/O quadrant of the server processor. It holds 4,096
translations in four banks of 256 sets by four ways, fills misses from the translation table in memory over a
128-bit AXI4 master, writes dirty victims back, and changes mappings by command while traffic runs. The block is
one flat level in ASAP7, closed at 850 MHz (1.176 ns) at the SS corner (0.63 V, 100 C).

The cache follows the shared L2 cache of the NGMP functional prototype paper (section 2.2): four ways, copy-back,
LRU replacement, ECC protection and way locking. What is seen at the ports and registers is specified in the
interface specification (doc/interface.rst). This page describes how the block is built.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level, top module, sign-off configuration
     - ``itc``, ``itc``, ``signoff/itc.toml``
   * - core clock
     - ``clk``, 1.176 ns
   * - management clock
     - ``clk_mgmt``, 10 ns, asynchronous to ``clk``
   * - resets
     - ``rst_n`` (core) and ``rst_mgmt_n`` (management), active low
   * - modes
     - ``func`` (``scan_en`` held 0) and ``shift`` (``scan_en`` held 1, both clocks at 10 ns)
   * - sizing parameter
     - ``MISS_DEPTH``, default 24, legal 8 to 24
   * - way memory
     - ``fakeram_256x64``, 16 instances behind ``itc_way_ram``
   * - pseudo-LRU memory
     - ``fakeregfile_32x46``, 4 instances behind ``itc_plru_ram``

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - count
     - clock
     - job
   * - ``itc_ingress``
     - 1
     - ``clk``
     - ingress queue of 4 entries, hash, range check, steering with credits and grants, SYNC epoch counts
   * - ``itc_bank``
     - 4
     - bank gate
     - lock check, hold queue of 2 entries, way and PLRU reads, ECC correction, tag compare, PLRU update, bank
       operations for fills and commands, reset walk
   * - ``itc_miss``
     - 1
     - miss gate
     - miss buffer of ``MISS_DEPTH`` entries, AXI reads, victim choice, fills, ``MISS_DEPTH`` writeback slots, AXI
       writes
   * - ``itc_cmd``
     - 1
     - command gate
     - command decode, set locks, command walks, write-through, SYNC
   * - ``itc_egress``
     - 1
     - ``clk``, table in 8 gated groups
     - merge of bank hits and miss deliveries, collection table, output buffer of 10 slots
   * - ``itc_regs``
     - 1
     - ``clk_mgmt`` and gated ``clk``
     - register port, its handshake across the clocks, registers, counters and error records

The request register and lock copy of each bank, the ingress and the egress stay outside the coarse gates, so that
a request can arrive at a bank whose gate is closed. Their load-enabled registers get fine gates from synthesis
(see Clocks).

Keys and memories
-----------------

A key is ``{device[19:0], event[15:0]}``. Its 10-bit index is ``device[9:0] ^ device[19:10] ^ event[9:0]``. Index
bits 1:0 select the bank and bits 9:2 the set. The tag is ``{device[19:0], event[15:10]}``, and the key of a cached
entry is rebuilt from its tag, set and bank, because ``event[9:0]`` is the index XORed with both halves of the
device ID.

Each way word is 64 bits: a (64,57) SEC-DED code over 57 data bits.

.. list-table::
   :header-rows: 1

   * - data bits
     - field
   * - 25:0
     - tag
   * - 41:26
     - LPI
   * - 47:42
     - collection
   * - 48
     - valid
   * - 51:49
     - dirty, three copies
   * - 56:52
     - reserved, zero

The code is a Hamming code over codeword positions 1 to 63, with check bits at the powers of two and the data bits
at the other positions in increasing order, and stored bit 0 is the overall parity. A zero syndrome with even
parity is clean, odd parity is a single error at the syndrome's position, and a nonzero syndrome with even parity is
uncorrectable. The all-zero word is clean with its valid bit clear, so the reset walk writes zeros. The dirty bit is
kept three times, so that an uncorrectable word still tells whether a collection change may be lost.

Each PLRU word holds eight sets of three tree bits in bits 23:0 (set ``s`` in row ``s[7:3]``, bits
``3*s[2:0]+2:3*s[2:0]``). Bit 0 chooses the half, bit 1 the way in ways 0 and 1, bit 2 the way in ways 2 and 3. A
bit names the side of the next victim, 0 the lower ways. A hit or a fill write points the bits on its path away
from its way, and commands leave them unchanged. An access writes only the two bits on its path, through the write
mask, so hits never read the PLRU memory. Bits 45:24 are never written.

Hit pipeline
------------

Let G be the edge at which a bank request register loads. The ingress handshake is at G-1 and the output handshake
at G+6, so the hit latency L is 7 cycles against the limit of 9. Two stages stay in reserve for timing.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work in the cycle before the edge
   * - G-1
     - I
     - ingress transfer into the queue, with the bank and set hashed
   * - G
     - S
     - choice of the oldest lookup that can go, range check, credits and grants, into the bank request register
   * - G+1
     - A
     - lock check against the bank's lock copy, way addresses and chip enables into the macros
   * - G+2
     - R
     - macro read, syndrome, into the ECC registers (4 x 64 bits)
   * - G+3
     - C
     - correction, tag compare, way select
   * - G+4
     - E
     - merge of four banks and the miss deliveries; a hit's PLRU bits are written
   * - G+5
     - O
     - collection table read, into the output buffer
   * - G+6
     -
     - output handshake with ``out_ready`` high

The lock check takes one cycle, from the request register to the macro chip enable. A lookup that meets a lock
moves into its bank's hold queue, and the bank goes on with other sets.

Steering and credits
--------------------

Nothing stalls after the bank request register. Every macro access passes that register in exactly one cycle, and
the steering in ``itc_ingress`` decides each cycle what loads each bank's request register. It grants:

- a bank operation (a fill or command access) its bank's slot, ahead of a lookup to that bank;
- at most one of a miss delivery, a held-lookup resume or a new lookup, in that order of priority, because each
  gives one result at stage E four cycles later;
- a command fill its miss credit, in place of a new lookup.

The ingress queue holds four lookups. Each cycle the steering issues the oldest of them that can go, so a lookup
that has to wait never stops the lookups behind it. A lookup can go when its bank has no bank operation in that
cycle and, if its set is locked in that cycle, when its bank's hold queue has room for it and for the lookup or
resume that the last edge loaded into the bank, if that one may be held too. The bank checks a lookup at stage A
against its lock copy, which is the lock of the cycle in which the lookup was issued, so a lookup of a set that is
not locked then always reads the macros and needs no hold room. A lookup at stage A therefore either reads the
macros or enters the hold queue, and no result is ever displaced at stage C or E. Lookups of one key share their
bank and set, so they issue in the order of their arrival.

Fills and command accesses are the only bank conflicts, and they cost a cycle only to a lookup of the same bank.
Lookups that wait on a lock cost the other lookups nothing while two of them are held in the bank and up to two
more wait in the ingress queue. A third lookup waiting in the ingress queue halves the rate at which the others
are accepted, and a fourth stops the ingress until the command's writes have their responses.

The steering keeps three budgets. Each new lookup takes one of each. A held lookup keeps its miss credit and its
waiter, and gives its egress slot back when it enters the hold queue, because it has no place in the egress while
it waits. Its resume takes a slot again.

.. list-table::
   :header-rows: 1

   * - budget
     - size
     - taken by
     - returned by
   * - miss credits
     - ``MISS_DEPTH``
     - a lookup, a command fill
     - a hit, a merge, an out-of-range lookup, a freed miss entry
   * - egress slots
     - 10
     - a lookup or a resume (needs 2 free), a miss delivery (needs 1 free)
     - a lookup entering a hold queue, a miss at stage C, a drop at stage O, an output handshake
   * - waiters
     - 63
     - a lookup
     - a hit, an out-of-range lookup, a miss delivery

A lookup or resume leaves one egress slot free, and only a miss delivery may take it, so the deliveries that
release miss entries never wait for slots that lookups hold. The waiter budget bounds the number of lookups merged
into miss entries, so a 6-bit waiter count per entry never wraps.

Ten slots cover the loop from issue to the returned slot. A slot taken by the issue in the cycle before G comes
back with the output handshake at G+6, which is registered, so it is counted free from G+7 and can be taken again
by the issue decided in that cycle, eight cycles after the first. Eight slots sustain one hit per cycle, one is
kept for deliveries, and one is margin.

Misses, fills and writebacks
----------------------------

A lookup that misses at stage C searches the miss buffer by key. A match merges the lookup into that entry, which
counts its waiters by SYNC epoch. Otherwise a new entry is allocated and its read is issued with the entry number
as AXI ID, unless a write of the same key is outstanding, in which case the read waits for that write's response.
A read with an error response or an invalid table entry delivers the waiters as dropped.

The read data goes to the entry, which asks the steering for delivery grants, one per waiter. The miss engine
presents each delivery at stage E three cycles after its grant. Then the engine fills the bank with two bank
operations. Each bank runs one fill at a time, and fills of different banks overlap, because one block-wide fill of
14 cycles would cap misses near one in 14 cycles whatever the depth. The fill read returns the four ways and the
PLRU bits. The victim is a way that already holds the key (nothing is installed), else the first unlocked way with
an uncorrectable error, else the first invalid unlocked way, else the PLRU victim among unlocked ways. At each node
the victim follows the bit unless that side has no unlocked way, and then takes the other side. When every way is
locked nothing is installed. A dirty victim is written back through a writeback slot. The fill write installs the
entry clean and makes its way the most recent.

The entry keeps its key and data for three cycles after the fill write reaches the macro, because a lookup that read
the set just before the write reaches the miss buffer up to three cycles later. Such a lookup merges into the entry
and is delivered by it. The entry is freed when its last waiter is delivered.

Every memory write holds a writeback slot until its response. There are ``MISS_DEPTH`` slots, and the write ID is
the slot number. With four slots, dirty victims at a write latency equal to the read latency would cut the miss
rate to a quarter of ``MISS_DEPTH`` over the latency. A write waits while an earlier write of the same key is
outstanding, because AXI orders nothing across IDs.

Miss throughput is judged against ``MISS_DEPTH`` over the memory latency, which counts from a read's address
handshake to its read data handshake, and for a dirty victim's write from its later address or data handshake to
its response. With both at 128 cycles the limit is 24/128 = 0.1875 misses a cycle. The design falls short of it,
because a miss entry is held for its read's issue, the fill and the keep window, about 25 cycles beyond the
latency. The misses run of the testbench, whose new keys take the four banks in turn, each in a set of its own,
gives 0.160 misses a cycle with clean victims and 0.155 with dirty ones (85% and 83% of the limit). Each bank runs
one fill at a time, so clean misses that fall unevenly on the banks, as keys in random sets do, give less.

Commands
--------

Commands run one at a time, in order. A command on a key locks the key's set in its bank. It then waits five cycles,
so that the bank's copy of the lock is set and the lookups that passed stage A before it have left stage C, and
then until the miss engine has no entry and no outstanding write for a key in that set. Only then does it read the
set with a bank operation and change it with another. Fills into a locked set still proceed. The set stays locked
until the command's writes have their responses.

MOVI of an uncached key needs a fill. The command asks the steering for a miss credit and hands the key straight to
the miss engine, which reads the table entry and fills the bank by bank operations. The command fill never passes
the hold queue or the lock check, so it cannot wait behind lookups that are held by the command's own lock. The miss
engine reports the entry it read and whether it was installed. When every way is locked, the command writes the new
collection through to memory.

INVALL locks set ``s`` in all four banks together, for ``s`` from 0 to 255, writes back dirty entries and
invalidates every way. SYNC flips the ingress epoch and completes when no lookup of the old epoch is left in the
block. Every lookup carries its epoch from the ingress queue to the output or its drop.

Errors
------

A single-bit error is corrected and counted at every read. A double-bit error counts as a miss of that way and is
recorded with bank, set and way, and with whether any copy of the dirty bit was set. The error-injection register
flips chosen bits of the next way write in a chosen bank, so both cases can be reached from the register port.

Clocks
------

``clk`` enters on the south edge near the centre. Six coarse clock gates (``itc_clock_gate``, an ICGx1 cell with its
test enable on ``scan_en``) sit near the root: one for each bank, covering its gated flops, four way macros and its
PLRU macro, one for the miss engine and one for the command processor. Each unit raises its gate's enable one cycle
ahead of work from its own registered state. The collection table is gated in groups of eight entries and the
register file by its writes and counter events.

Outside the coarse gates, synthesis turns the load enables of the ingress queue, the egress queue and output
register, each bank's request register and the command register into fine gates (ICGx1, at least four bits a
gate), about 190 gates for 1,060 bits. Idle power needs them: without them these flops stay clocked with no
traffic, at about 0.9 uW each at SS, which alone is a third of full-load standard-cell power. Synthesis ties the
test enable of these gates low, and the scan swap after the floorplan moves it to ``scan_en`` so that the chains
shift through them. Only the lock copies, the queue counts and credits and the synchronizers (132 flops) remain
clocked in idle. The steering of releases 1.2 and 2.0 adds its entry ages and each bank's hold flag to them (152
flops); release 3.0 gates those (section "Release 3.0", "Clock plan").

The 20 macros have 24 clock pins, since each PLRU macro has a read and a write clock. The macro clock pins hang on
their bank's gated branch and arrive 30 to 40 ps before that branch's flops, within the skew limit of 80 ps, so
that hold into the macro inputs needs fewer buffers. Clock buffers and gates are LVT, and clock nets run on M5 and
above to keep insertion under 350 ps from the south edge to the north row.

The part of the tree that runs in idle, from the root to the clock gates and the ungated flops, sets most of the
idle power. After the tree is built, each of its buffers that leads to none of the six coarse gates takes the
smallest size that keeps the slew at its loads under 45 ps at SS, while the trunk to the coarse gates keeps the
strong buffers that the banks' insertion needs.

``clk_mgmt`` has a small tree of its own for the management side of the register port.

Resets
------

Both resets are synchronized in their own domain by two flops and act synchronously, because ASAP7 scan flops have
no asynchronous reset. After ``rst_n`` the banks write zero to all 256 sets of their ways and to bits 23:0 of their
PLRU rows, and the ready outputs stay low until the walk ends.

The register port crosses between the clocks by a four-phase handshake of request and acknowledge levels, each
through ``itc_sync``. The address and write data are held stable by the protocol while the request is high, and the
read data is held by the core while its acknowledge is high. The core's readiness (out of reset and not walking)
crosses into the management domain through a synchronizer. The shortest walk, over the 128 sets of release 3.0 at
850 MHz, lasts about 150 ns, which is more than two cycles of ``clk_mgmt`` at its lowest frequency of 20 MHz. Even a
one-cycle core reset is seen there. The management side then drops its request and raises it again once the core
is ready, and the core acts only on a request that rises after it has seen the request low since its reset. A
register access in flight at a core reset is therefore performed exactly once.

Test
----

Scan uses eight chains, stitched by location after global placement. In shift mode both clocks run at 10 ns from
one tester source and are timed together. The management flops sit at the head of chain 7 behind a lockup latch,
and no chain ends on the first stage of a synchronizer.

Floorplan
---------

The die is a rectangle 1.6 times as wide as tall, sized for 54% utilization from the macros (11,644 um2) and the
synthesized cells with scan. The outline is fixed at RTL freeze:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 246.672 x 154.17 um (38,029 um2)
   * - core
     - 244.512 x 152.01 um (37,168 um2), 1.08 um inside the die
   * - width over height
     - 1.600
   * - standard cells at the floorplan, with scan and taps
     - 8,575 um2
   * - utilization at the floorplan
     - 54.4%

Synthesis with the fine clock gates gives 7,370 um2 of standard cells, and the scan swap adds 0.073 um2 to each of
the 11,264 flops.

The way macros (16.72 x 42.0 um) stand in rows against the north edge (banks 0 and 1) and the south edge (banks 2
and 3). Their pins are on one vertical side, so neighbours are mirrored in pairs to face a shared pin channel. The
clock, address and enable pins sit at one end of that side and the read data at the other, so the north row is
flipped to bring that end to the central band, as it is in the south row. Each bank's PLRU macro (6.08 x 16.8 um)
stands at the inner end of its row. The bank pipelines sit in the central band next to their macros, which leaves
that band for the flow from the west edge (ingress, steering, command processor and lock sources) to the east edge
(egress, collection table, output buffer). The miss engine sits at the north centre, where the AXI pins reach it,
and the register file and management synchronizers at the south centre. Keep-outs cover the channel mouths where
global routing shows crowding.

Signals use M1 to M7. Power uses M8 and M9 with lower straps as needed.

Sizing
------

The plan estimates 50,000 standard cells. Cells are counted at the first synthesis, and ``MISS_DEPTH`` is set within
8 to 24 to come nearest that size. One miss entry with its writeback slot is a few hundred cells, so the range moves
the count by a few percent either way, and a larger difference corrects the planned size instead. The locked ceiling
is 100,000 cells.

RTL freeze
----------

The RTL is frozen at commit 84d746d. From then on an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit message, and CI runs coverage and mutants on it.

Release 1.1 ECO
---------------

Release 1.1 makes the eight counters saturating and writable (interface specification, "Counters in release
1.1"). It is made as a functional ECO on the routed database of release 1.0, which ``make`` rebuilds unchanged from
``rtl/``, ``flow/`` and ``constraints/``. The RTL, model and bench changes are patches in ``eco/`` that ``make
eco-src`` applies to a copy of ``rtl/`` and ``tb/`` in ``build/eco/src``.

The patched RTL is synthesized with the settings of release 1.0. The counters' next-state cones and the enable of
their clock gate (``u_regs.u_gate_counters``) are then copied from that netlist into the routed database by
``eco/patch_cones.py``. Both netlists are simulated from the same 8,192 start states, drawn by register name, and
each net of a new cone is cut where the routed netlist already has a net of the same values (or its complement,
through a new inverter). Registers keep their names, so the cut points are registers, ports and shared logic. The
old cells that only fed the replaced cones are swept. The write mux is the last gate before each counter's D pin,
and the saturation flag (the high bits all ones and a carry out of the low three bits) joins there too, so the
carry chain from the events keeps its 1.0 depth.

The ECO script (``eco/functional.tcl`` with ``repair.tcl`` and ``route.tcl``) then works on the routed database
with every start cell locked:

#. The patch cells are seeded at the mean of their placed neighbours and legalized alone.
#. ``repair_design`` buffers the nets that the patch loads, since some old nets gain up to 99 pins.
#. The management-side registers that the patch reads (``held_data``, ``held_address``, ``held_write``) get delay
   cells where their paths first enter a new cell, shared by all counters. In shift mode both clocks are one, and
   ``clk`` reaches the counters about 100 ps after ``clk_mgmt`` reaches these registers. Each chain stops before the
   crossing's 1,176 ps bound would lose more than 20 ps.
#. Setup and the remaining hold are repaired with new cells only, since start cells are marked don't-touch.
#. Changed and new nets are routed by incremental global and detailed routing, antennas are checked, and the rows
   are filled again.

Spare cells
~~~~~~~~~~~

The ECO also places spare cells for later metal-only changes. There is one spare for about 100 logic cells,
spread over 20 x 20 um bins of the core in proportion to the standard-cell area in each bin, so that a change finds
spares near the logic that it touches. The kinds repeat in the ratio below. ASAP7 has no MUX2 cell, so an AO22 with
a spare inverter serves as a multiplexer.

.. list-table::
   :header-rows: 1

   * - kind
     - share
   * - INVx2, NAND2x1, NOR2x1
     - 3 in 20 each
   * - BUFx2, AOI21x1, OAI21x1, AO22x1
     - 2 in 20 each
   * - AOI22x1, OAI22x1, DFFHQNx1
     - 1 in 20 each

In run ``eco-5`` this gave 601 spares (91 INVx2, 60 BUFx2, 90 NAND2x1, 90 NOR2x1, 60 AOI21x1, 60 OAI21x1, 30
AOI22x1, 30 OAI22x1, 60 AO22x1 and 30 DFFHQNx1) in 53 bins, for 60,082 logic cells before the patch. Each bin has
one TIELOx1 cell that holds every spare input low, flop clocks included, so the spares draw only leakage. Spares are
named ``spare_`` with their kind and a number, and tie cells ``spare_tie_``. A metal-only change disconnects a
spare's inputs from the tie net, connects them and its output by new wires on the existing cells, and leaves the
base layers as they are (the ``base_layers`` item of the sign-off's frozen check).

Release 1.2 metal ECO
---------------------

Release 1.2 changes ``ID``, ``FAULTS`` and ``DROP_CAUSE`` (interface specification, "Release 1.2 changes") with
new wiring on the spare cells of release 1.1 alone. Every base-layer object stays as it was: cells, spares, tie,
tap and fill cells, their places, sizes and threshold implants. ``make`` first rebuilds releases 1.0 and 1.1 and
checks their final DEFs against the released SHA-256 sums (``eco/metal/start.sha256``). The 1.2 RTL, model and bench
changes are patches in ``eco/metal/``, where the 1.1 rule for ``eco/*.patch`` cannot pick them up, and ``make
metal-src`` applies them to a copy of the patched 1.1 sources in ``build/metal/src``.

Logic
~~~~~

The change is drawn by hand on the 1.1 netlist and found by query in ``eco/metal/edit.tcl``, which checks each
structure that it expects and stops otherwise. The equivalence checks then prove the result against the 1.2 RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - change
     - cut in the 1.1 netlist
     - spares
   * - ``FAULTS`` counts cause 3
     - The XOR of cause bits 1 and 0 in the fault gain is replaced by their OR, a NAND2 of the flops' inverted
       outputs. Cause bit 2 low still keeps out cause 4.
     - NAND2x1
   * - ``ID`` bit 0 reads 0
     - The AND5 that forms bit 0 of the read data takes its "not ``ID``" input from its neighbour pin instead.
     - none
   * - ``ID`` bits 1 and 4 read 1
     - A NAND2 of each bit's term and the "not ``ID``" select takes the place of the term's inverter.
     - 2 NAND2x1
   * - ``DROP_CAUSE`` bit 30
     - The drop-record group of read data bit 30 is ANDed with "not (valid record at ``DROP_CAUSE`` and
       overflow)".
     - OAI21x1, INVx2
   * - overflow flop
     - A DFFHQNx1 on the drop record's clock leaf. Its next state is the record's valid bit, not cleared, not
       reset, and set or dropped, built from the valid flop's own next-state terms.
     - DFFHQNx1, NOR2x1, INVx2, AOI21x1
   * - scan of the overflow flop
     - An AO22 selects the chain on ``scan_en`` and the next state on its inverse, so the flop shifts as an SDFH
       does. It is stitched between the drop record's valid flop and the next flop of that chain, both on ``clk``.
     - AO22x1, INVx2

The RTL writes the overflow flag so that it holds only while the record is valid. At the ports this is the
specified behaviour, since the flag is set only while the record is valid and is cleared with it, and it lets the
flop reuse the record's next-state terms. Each spare is the free one of its kind nearest to the pins that it joins,
11 in all, from 3.6 to 12.0 um away. One inverter (``spare_inv_38``) is passed over, because its pins lie under
fully used M2 tracks and the router could not reach both. Logic that the change leaves without a load (the cause
XOR and two inverters of the read data) stays in place, and every input of a used spare is connected.

Wiring
~~~~~~

A metal fix respins the masks of every layer that it touches, so the wiring is held to M1 to M5 with V1 to V4.
Clock nets route on M5 and above, so the new clock sink needs M5 and V4. ``eco/metal/route.tcl`` reads the edited
DEF and holds every other net by marking it special for that session, so the router neither moves nor routes it.
The 11 new nets are routed whole. The 20 existing nets keep their wires, and the router adds the new pins and cuts
the stubs to pins that moved. The clock leaf of the new sink is one of those, so no other clock net changes. The
router may not add a diode or a repeater, and an antenna would be mended by a layer change. ``eco/metal/splice.py``
then puts the changed nets' wiring into the edited DEF, and ``eco/metal/check_wires.py`` fails unless every other
net's wiring and every wire and via on V5 to V9 and M6 to M9 is as in release 1.1.

Timing is repaired, where needed, by spare buffers and inverters and by wire alone. No constraint is relaxed.

Spares after release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

590 spares remain for a later metal fix: 88 INVx2, 60 BUFx2, 87 NAND2x1, 89 NOR2x1, 59 AOI21x1, 59 OAI21x1, 30
AOI22x1, 30 OAI22x1, 59 AO22x1 and 29 DFFHQNx1. The change took its 11 spares from three bins, and every kind has another
spare within about 20 um of the drop record. A fix that adds state is limited by the DFFHQNx1, which has no scan pin,
so each new flop also takes an AO22x1 and an inverter, and its chain grows by one. A change of a clock gate or of
a memory's timing is out of reach of the spares.

Release 2.0, the 1 GHz grade
----------------------------

Release 2.0 is release 1.2's function, with the same ports, registers and cycle-by-cycle behaviour (``ID`` stays
0x49544312), implemented anew for ``clk`` at 1.000 ns at SS with the same derates, uncertainty and port budgets.
It takes release 1.2's place in the chip: the outline, the signal pins in their places and on their layers, and
the M8 and M9 straps (the M9 straps are the block's power pins) stay. The RTL, placement, clock tree and routing
are new. The sign-off configuration ``signoff/itc_g1000.toml`` holds these under [frozen] against release 1.0's
final DEF, which has the same outline, pins and straps.

Budgets at 1,000 ps
~~~~~~~~~~~~~~~~~~~

The neighbours give their budgets in ps, so every interface keeps less of the cycle than at 850 MHz:

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block (ps)
     - left inside the block at 1,000 ps (ps)
     - at 1,176 ps (ps)
   * - ingress (``in_*``)
     - 530
     - 470
     - 646
   * - command port (``cmd_*``), AXI4 (``axi_*``)
     - 470
     - 530
     - 706
   * - redistributor output (``out_*``)
     - 640
     - 360
     - 536
   * - register port (``mgmt_*``, on ``clk_mgmt``)
     - 5,000
     - 5,000
     - 5,000

Resets and scan ports keep half the period (500 ps), and the register port's crossing keeps its bound of one core
period (1,000 ps), as in release 1.x. The setup uncertainty of 35 ps and the 5% derates stay. A register path
therefore has 965 ps less its setup time and the clock skew between its ends, and its data and the late clock are
derated by 5%, so a path of about 20 ps setup with no skew holds at most (965 - 20) / 1.05 = 900 ps of nominal
delay. Between far branches of the tree the early-to-late spread (below) comes off as well, less the credit for
the shared part of the tree.

Path classes
~~~~~~~~~~~~

The timing study (run records, "Timing study of the 1 GHz grade") timed the release 1.2 RTL at 1,000 ps. Placed
with ideal clocks, only ``out_ready`` into the egress queue failed (36 endpoints, -54.9 ps). Release 1.2's routed
layout had 1,909 endpoints under 176 ps of slack, in every class. The register-to-register classes (bank read,
correct and compare, miss engine, command engine) already meet 1,000 ps at placement, so repair and thresholds
close them. The port classes lost their time to wires from the south centre to their pins, so the floorplan moves
their registers to the edges. The event counters (30 levels) and the late port inputs keep their depth wherever they
stand, so the RTL changes them.

RTL changes
~~~~~~~~~~~

The release 2.0 RTL is the release 1.2 RTL with one patch, ``g1000/rtl.patch``. No pipeline stage is added, no
lock-copy read, set read, miss-buffer search or set write moves, and no multicycle or false path is added, so the
pipeline model, the command wait and the miss entry's keep window are unchanged.

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - synthesis at 1,000 ps, before and after
   * - event counters (``itc_regs.v``)
     - The events reach only the low three bits. The high word's increment, its all-ones flag and the written
       word are computed from the register and the write alone, and the low carry selects in the last gate.
     - 24 to 12 cells from the event flops, -39 to +103 ps
   * - egress (``itc_egress.v``)
     - Each next state of the queue and output register is built for a free and for a stalled output, and
       ``out_ready`` selects last.
     - -148 to +60 ps
   * - ingress (``itc_ingress.v``)
     - The queue count, ``in_ready`` and the epoch counts are built for ``in_valid`` high and low, and
       ``in_valid`` selects last.
     - -185 to +151 ps
   * - miss engine (``itc_miss.v``, ``itc_miss_slot.v``)
     - The read stage and address register are built for ``axi_arready`` high and low, the write handshake is
       split into the part that the registers decide and the part that ``axi_awready`` and ``axi_wready`` complete,
       and a slot's issue selects last.
     - ``axi_arready`` -160 to +42 ps

Synthesis counts 54,386 cells, 238 fewer than for release 1.2's RTL at 1,000 ps (the sign-off's size check counts 54,366). The locked release 1.2
testbench passes every run at ``+period_ns=1.0``.

Floorplan
~~~~~~~~~

The outline, the macro rows and the power grid are release 1.2's. The signal pins are drawn at the floorplan by
``g1000/pins.tcl`` from the pins of release 1.0's final DEF, which are release 1.2's (section "Release 1.2, laid
out anew"), and fixed, so that the flow's pin placement leaves them. During global placement the port-facing
registers are held in 8 um strips at their own edges (``g1000/place_start.tcl``), and the placer pulls the logic
between them and their pins along:

.. list-table::
   :header-rows: 1

   * - strip
     - registers
   * - west, the central band
     - ingress (``u_ingress``), command register and command handshake (``u_cmd.command*``, ``u_cmd.cmd_*``)
   * - east, the central band
     - output register and queue (``u_egress.out_*``, ``u_egress.queue_*``, ``u_egress.leave_output*``)
   * - north, between the PLRU macros
     - AXI4 channel registers of the miss engine (``u_miss.axi_*``, read response, write response, held addresses,
       write data)
   * - south, between the PLRU macros
     - the register port's held words, read data and handshake (``u_regs.held_*``, ``u_regs.mgmt_*``)

The placer keeps other cells out of a region, so the strips are narrow, and they are released after global
placement. The long wires then fall between registers: the egress sits at the east edge with its collection table,
and the ingress and command register at the west edge. At the floorplan the standard cells, scan flops and taps
take 8,761 um2, 54.9% of the core, under the 9,170 um2 that the floorplan check's 56% leaves.

Scan shift and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode both clocks come from one source, and the core's tree is about 180 ps later than the management
clock's, so the held words of the register port miss hold into the core registers. Release 1.x mended that with
delay cells at the core registers' D pins, which at 1 GHz lie on the counters' setup paths. After the tree,
``g1000/post_cts.tcl`` puts the delay cells on the held words' own branches instead, until each path has 30 ps of
hold slack at the slow and fast corners. Those branches reach the core only through the crossing's one-period bound.

Spares
~~~~~~

After global placement ``g1000/spares.tcl`` spreads about 1% of the logic cells as spares over 20 um bins, in
proportion to the logic area, as release 1.1 did: 601 spares with 61 tie cells. The 30 spare flops are scan flops
(SDFHx1) with D, SI and SE tied low, so that a flop added in metal joins a chain through its own scan pins.

Thresholds
~~~~~~~~~~

Synthesis maps to RVT first, and repair may take LVT and SLVT. After routing, cells move back up to the highest
threshold that keeps 15 ps of setup slack. The final netlist of run g1000-7 has 60,304 RVT, 3,423 LVT and 1,107
SLVT cells (1.7% SLVT).

Clock tree
~~~~~~~~~~

The tree is built with release 1.x's settings and buffers. On run g1000-7 it has 299.1 ps of insertion at SS and
165.6 ps at FF, with early and late skew of 55.4 and 69.1 ps at SS and 33.2 and 40.4 ps at FF. The mean arrival at
the registers, from which the port budgets count, is 240.8 ps at SS and 136.0 ps at FF, against 241.2 and 137.6 ps
in release 1.2, so the chip keeps its balance within 2 ps.

The macro clock lead stays planned at 30 to 40 ps at SS: the SRAM outputs into the ECC registers need the macros
clocked ahead of their flops, and the lead is small against the 1,000 ps period. It is 32.7 to 39.2 ps per bank
at SS and 16.5 to 23.5 ps at FF, where it shrinks with the buffer delays, as in release 1.2. Hold from the SRAM
outputs into the ECC registers passes under OCV at every corner.

The latest late arrival less the earliest early one is 98.8 ps at SS (1.2: 99.9 ps), a tenth of the period. Most
of it is the late skew, and the rest is the 5% derates over the whole insertion, which the timing checks credit on
the shared path. The new tree does nothing to shrink it: the same builder and settings give the same spread, and
the sign-off's slack with common-path credit is the measure that counts.

Release 1.2, laid out anew
--------------------------

Release 1.2 is laid out again from its RTL as a new base-layer implementation, so that a change of the 1.2 RTL
that the spares cannot carry still reaches the layout. The function, the constraints and the 850 MHz clock are
those of the metal-only release 1.2 above. The layout takes release 1.0's place in the chip unchanged: the
outline, the signal pins in their places and on their layers, and the M8 and M9 straps, whose M9 straps are the
power pins. These are also the metal-only release 1.2's, because that change held every layer from V5 up and
moved no pin. ``g1000/pin_list.py`` gives the same 862 pins from both final DEFs, and their special-net wiring is
the same byte for byte.

The flow is release 2.0's (``r12/config.mk`` includes ``g1000/config.mk``) with the constraints of release 1.x.
Its steps therefore follow the sections on release 2.0 above:

- The RTL is synthesized by ``make metal-synth`` at 1,176 ps, as for the metal-only release.
- The signal pins are drawn from the list of release 1.0's pins at the floorplan and fixed.
- The port registers are held in the 8 um edge strips during global placement, and released afterwards.
- About 1% of the logic cells are spread as spares after global placement, with scan flops as spare flops.
- The held words of the register port get their scan-shift hold delay on their own branches after the tree.
- After the tree and its repair, ``r12/post_cts.tcl`` sizes up the running clock buffers above every register that
  is clocked later than the latest bank flop, a round at a time, so that the skew target holds with the macros'
  lead.
- The routed database is repaired by ``flow/eco.tcl`` with threshold recovery and hold delay cells.

No step of release 2.0 holds a figure that depends on the period. The 30 ps of the held-word delay is a hold
margin, and the crossing's bound of one core period and every port budget come from the constraints, which are
those of release 1.x here. The sign-off configuration ``signoff/itc_metal.toml`` holds the outline, the pins, the
pin order and the layers M8, V8, M9, V9 and Pad under [frozen] against release 1.0's final DEF.

Release 3.0, the 2,048-entry derivative
---------------------------------------

Release 3.0 is the block of the chip's low-cost part: the function of release 2.0, which is release 1.2's, with
2,048 entries, at 850 MHz, in an outline and a power grid of its own. The ports, protocols, commands, registers and
cycle-by-cycle behaviour are release 1.2's, ``MISS_DEPTH`` stays 24, and the pipeline and its windows do not
change. The interface's section *Release 3.0, the 2,048-entry part* gives what software and the chip can see.

Keys and memories
~~~~~~~~~~~~~~~~~

The set count is the parameter ``SET_BITS`` of the top, the banks, the command processor and the miss engine: 8 for
the 4,096-entry part, 7 for the derivative. The index is the low 9 bits of the 1.x index, with the bank in bits 1:0
and the set in bits 8:2. Since ``event[9]`` no longer follows from the set, the tag gains it in way-word data bit
52, which is reserved in the 4,096-entry part. The code, the word and every other field stay where they are, and
the key of a cached entry is still rebuilt from its tag, set and bank.

Each way is one ``fakeram7_128x64`` (16.72 x 21.6 um, 128 words of 64 bits, the same ports and read timing as
``fakeram_256x64``). Each bank keeps its ``fakeregfile_32x46`` for the pseudo-LRU state, because the kit has no
smaller register file. Eight sets share a row as before, so set ``s`` lives in row ``s[6:3]`` and rows 16 to 31 are
never read or written. The reset walk and INVALL cover 128 sets, so in_ready and cmd_ready rise 132 cycles after
``rst_n`` (at most 142).

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram7_128x64``
     - 16
     - 16.72 x 21.6
     - 5,778.4
   * - ``fakeregfile_32x46``
     - 4
     - 6.08 x 16.8
     - 408.6
   * - all macros
     - 20
     -
     - 6,187.0

Outline
~~~~~~~

The outline follows from the derivative's own first synthesis, at 1,176 ps with scan flops and clock gates, as
release 1.0's did. The core is sized so that the macros, the standard cells, the scan swap's 0.073 um2 per flop and
about 140 um2 of taps fill 54% of it, and the die is 1.6 times as wide as tall with release 1.x's core margin of
1.08 um. The standard cells lose little against release 2.0's 7,830 um2, because only the set and tag registers of
the banks, the command processor and the miss engine narrow, so the core comes to about 27,000 um2 against the
locked ceiling of 28,500 um2 for the die. The record *First synthesis of the 2,048-entry derivative* gives the
figures and the outline.

Floorplan
~~~~~~~~~

The floorplan is release 1.x's, scaled to the new outline. Each bank's four ways and its PLRU macro stand in a row
against the north edge (banks 0 and 1) or the south edge (banks 2 and 3), mirrored in pairs around 10 um pin
channels, with the clock end toward the central band. The ways are half as tall, so the central band keeps two
thirds of the core's height. Port registers are held at their own edges during global placement as in release
2.0: ingress and command west, redistributor output east, AXI4 north, register port and scan south.

A 128x64 brings its 138 signal pins out on its 21.6 um west edge, twice the density of a 256x64. The pin channels
stay 10 um wide, and their use is judged at global route, before any detailed routing.

Power grid
~~~~~~~~~~

A 128x64 draws the 3.5 mW of a 256x64 on half the area, about 9.7 uW/um2 against 5.0, and the same strap pitch
crosses it with half as many M8 straps and vias. Scaled by the die's average density, release 1.x's grid would drop
about 2.7%, but the drop sits at the memories. The grid is therefore planned per memory footprint. Over each way
macro, M5 runs at 1.35 um, and M6 and M7 at 2.7 um, half the 1.x pitches, with M6 straps of the macro's own, so that
every M4 pin row of the macro reaches M8 through short straps and many vias. The core grid, M8 and M9 (the power
pins) keep release 1.x's widths and pitches, 1.6 um at 5.4 um.

The choice was made on the floorplan with ``make d2k-grid-study``, which feeds each rail over its M9 straps as the
sign-off does, gives each memory its power of the specification, and reports the worst drop at the memories' pins.

.. list-table::
   :header-rows: 1

   * - grid over the way macros
     - VDD at the memories
     - VSS at the memories
   * - release 1.x's (M5 2.7 um, M7 5.4 um), on the derivative (trial A)
     - 1.77%
     - 2.67%
   * - half pitch (M5 1.35 um, M6 and M7 2.7 um), on the derivative
     - 0.73%
     - 0.62%
   * - release 1.x's, on release 2.0's floorplan, for comparison
     - 1.20%
     - 1.31%

The 1.x grid on the new macros doubles the drop at the memories, as the current density predicts, and the half-pitch
grid takes it well below release 2.0's. The standard cells add their own drop, which the study does not model
(it puts their power on the taps). The sign-off's ``ir`` on the first routed trial gives the whole figure (see the
record *Layout of the 2,048-entry derivative*).

Clock plan
~~~~~~~~~~

The tree is built with release 1.x's settings and buffers, with the memories' clock pins taken off the tree before
it is built and hung on the register tree after. The 16 way macros and the 4 PLRU macros give 24 memory clock pins.
The macro clock lead is planned at 30 to 40 ps at SS per bank, as in release 1.x, since the SRAM outputs into the
ECC registers need the macros clocked ahead of their flops. Insertion stays below 350 ps and skew below 80 ps at SS
and FF, and the early-to-late spread is reported.

The derivative's smaller memories leave less idle margin, so its steering adds no flop that runs in idle. The
entry ages are one 16-bit register loaded only when an interrupt is accepted, which synthesis gives a fine gate,
and each bank's hold flag runs on the bank's gated clock, whose enable includes the flag so that it clears. 128
flops stay clocked in idle.

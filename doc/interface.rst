Bregenz-ITC interface
=====================

Bregenz-ITC translates message-signalled interrupts for one I/O quadrant. A device posts a device ID and an event
ID on the ingress port, and the block returns the LPI number and the target redistributor on the output port. The
translations come from a table in memory, which the block caches and reads over its AXI4 master. Software changes
the mappings with commands and reads status through the register port.

Everything on this page can be seen at the ports. It is written so that a testbench can check the block against it.

Ports
-----

Every port except the register port and ``clk_mgmt`` is sampled on the rising edge of ``clk``. The register port is
sampled on the rising edge of ``clk_mgmt``. Valid, ready and data outputs come straight from flops.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the port
   * - ``clk_mgmt``
     - in
     - 1
     - management clock, 20 to 100 MHz, asynchronous to ``clk``
   * - ``rst_mgmt_n``
     - in
     - 1
     - management reset, active low, asynchronous at the port
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - ingress handshake
   * - ``in_device_id``
     - in
     - 20
     - device ID
   * - ``in_event_id``
     - in
     - 16
     - event ID
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - command handshake
   * - ``cmd_data``
     - in
     - 256
     - command
   * - ``cmd_done``
     - out
     - 1
     - one pulse for each command, in command order
   * - ``cmd_error``
     - out
     - 1
     - qualifies ``cmd_done``; high when the command failed
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - output handshake
   * - ``out_lpi``
     - out
     - 16
     - LPI number
   * - ``out_rdist``
     - out
     - 16
     - target redistributor
   * - ``axi_ar*``, ``axi_r*``, ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 
     - 
     - AXI4 master, 128-bit data, 48-bit address, 5-bit ID
   * - ``mgmt_req``, ``mgmt_ack``
     - in, out
     - 1
     - register handshake, four-phase
   * - ``mgmt_we``
     - in
     - 1
     - write when high, read when low
   * - ``mgmt_addr``
     - in
     - 12
     - byte address of a 32-bit register
   * - ``mgmt_wdata``, ``mgmt_rdata``
     - in, out
     - 32
     - write and read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; must be low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains; ``scan_out`` is low in functional operation

The AXI4 ports are ``axi_arvalid``, ``axi_arready``, ``axi_arid[4:0]``, ``axi_araddr[47:0]``, ``axi_arlen[7:0]``,
``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rid[4:0]``, ``axi_rdata[127:0]``,
``axi_rresp[1:0]``, ``axi_rlast``, ``axi_awvalid``, ``axi_awready``, ``axi_awid[4:0]``, ``axi_awaddr[47:0]``,
``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[127:0]``,
``axi_wstrb[15:0]``, ``axi_wlast``, ``axi_bvalid``, ``axi_bready``, ``axi_bid[4:0]`` and ``axi_bresp[1:0]``.

Handshakes
----------

A transfer takes place on a rising edge of ``clk`` at which both valid and ready are high. Once valid is raised, it
stays high and the data stays stable until the transfer. Ready may rise and fall at any time, and the block accepts
every transfer exactly once however its ready inputs toggle.

The block never accepts a transfer on a port while the logic behind the port is in reset. ``in_ready``,
``cmd_ready``, ``out_valid``, ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid`` and ``cmd_done`` are low from the
third ``clk`` edge after ``rst_n`` is asserted, while it stays asserted, and during the reset walk that follows it,
because the reset is synchronized before it acts. ``axi_rready`` and ``axi_bready`` are low over the same reset and
high from the third ``clk`` edge after ``rst_n`` is released, during the walk too, since no transfer can be
outstanding then. ``mgmt_ack`` is low from the third ``clk_mgmt`` edge after ``rst_mgmt_n`` is asserted until the
reset ends.

Translation
-----------

A key is the 36-bit pair of device ID and event ID. The block looks the key up in its cache. On a hit, the
translation leaves on the output port. On a miss, the block reads the key's table entry from memory, delivers the
translation, and installs the entry in the cache.

The output carries the entry's LPI and the redistributor ID of the entry's collection, as held in the collection
table when the translation reaches the output stage. Translations can leave in a different order from their
arrival, because a hit overtakes a miss. Every accepted interrupt either leaves exactly once or is dropped and
counted.

With no contention, a hit leaves seven cycles after it was accepted: the ingress transfer at edge N is followed by
the output transfer at edge N+7 when ``out_ready`` is high. The block sustains one hit per cycle whatever the mix of
device and event IDs, except in the cycles that miss deliveries take, and those that a fill or a command takes in
the bank of the next lookup. Interrupts that wait on a set that a command has locked cost the others nothing while
each bank holds at most two of them and at most two more wait at the ingress. A third at the ingress halves the
rate at which interrupts are accepted, and a fourth stops the ingress until the command's writes have their
responses.

An interrupt is dropped, counted in ``DROPPED`` and, if it is the first since the record was cleared, recorded in
``DROP_KEY_LO`` and ``DROP_CAUSE``, in these cases:

.. list-table::
   :header-rows: 1

   * - cause
     - case
   * - 1
     - the device ID is not below ``2**DEVICE_BITS`` or the event ID is not below ``2**EVENT_BITS`` (no memory access)
   * - 2
     - the table entry read from memory has its valid bit clear
   * - 3
     - the table read got an AXI response other than OKAY, or ``axi_rlast`` low
   * - 4
     - the entry's collection is not mapped when the translation reaches the output stage

In cases 2 and 3 the entry is not installed, and every interrupt waiting for that read is dropped. In case 4 the
entry stays installed. Drops of causes 1 and 2 also count in ``FAULTS``. ``AXI_ERRORS`` counts the responses
themselves, once for each read or write response that is not OKAY (or, for a read, has ``axi_rlast`` low).

Translation table in memory
---------------------------

The table holds one 16-byte entry for each key whose device ID is below ``2**DEVICE_BITS`` and whose event ID is
below ``2**EVENT_BITS``. The entry of a key lies at

``TABLE_BASE + ((device << EVENT_BITS) | event) * 16``

and the sum is taken modulo ``2**48``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 21:16
     - collection
   * - 47:32
     - LPI
   * - all others
     - reserved; written as zero, ignored on a read

Memory accesses
---------------

Every access is a single beat of 16 bytes: ``axlen`` 0, ``axsize`` 4 and ``axburst`` INCR (1), with the address
aligned to 16 bytes, ``axi_wstrb`` all ones and ``axi_wlast`` high. A read uses the ID of the miss-buffer entry
(0 to ``MISS_DEPTH`` - 1), and a write the ID of its writeback slot (0 to ``MISS_DEPTH`` - 1). The block accepts
read data and write responses in any order across IDs. ``axi_rready`` and ``axi_bready`` are high whenever the core
is out of reset. The block may present ``axi_wvalid`` before, with or after ``axi_awvalid`` of the same write, and
writes its beats in the order of its addresses.

Ordering on one key:

- A write of a key is issued only after every earlier write of that key has its response, because the fabric
  orders nothing across IDs.
- A read of a key is issued only after every earlier write of that key has its response.
- A key has at most one read outstanding.

Memory is written in these cases. A fill that evicts an entry whose dirty bit is set writes the victim back with
its current LPI and collection. If that write gets an error response, the collection change is lost, and only
``AXI_ERRORS`` counts it. MAPTI and DISCARD write their entry through. INV and INVALL write back dirty entries.
MOVI writes its entry through only when it cannot install the key because every way of its set is locked.

Commands
--------

A command is 256 bits on ``cmd_data``. Commands are executed one at a time, in order. ``cmd_done`` pulses for one
cycle when a command's effects are complete, and ``cmd_error`` is high in that cycle if the command failed. A failed
command has no effect beyond the ones its row names.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - opcode
   * - 27:8
     - device ID
   * - 43:28
     - event ID
   * - 59:44
     - LPI
   * - 65:60
     - collection
   * - 81:66
     - redistributor ID
   * - 82
     - mapping valid (MAPC)
   * - 255:83
     - reserved, must be zero

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - effect
     - error when
   * - 0x01
     - MAPTI
     - writes the table entry {valid 1, LPI, collection} to memory and updates a cached copy of the key clean
     - key out of range (nothing written), or the write got an error response (the cached copy is still
       updated, so the cache and memory differ until MAPTI is issued again)
   * - 0x02
     - MAPC
     - writes collection table entry ``collection`` with the redistributor ID and the valid bit
     - never
   * - 0x03
     - MOVI
     - sets a new collection on the cached key and marks it dirty. An uncached key is read from memory and
       installed first; when every way of its set is locked it is written through to memory instead
     - key out of range, table entry invalid, read or write error response (no change)
   * - 0x04
     - DISCARD
     - invalidates a cached copy without writeback and writes the table entry invalid (all zero)
     - key out of range, or the write got an error response (the copy is still invalidated)
   * - 0x05
     - INV
     - writes back the cached copy if dirty, then invalidates it
     - the writeback got an error response (the copy is still invalidated)
   * - 0x06
     - INVALL
     - writes back every dirty entry and invalidates every entry. On a cache without dirty entries, and with no
       other traffic, it completes within 60 ``clk`` cycles for each set of a bank and 10 more for each way that
       it writes
     - any writeback got an error response
   * - 0x07
     - SYNC
     - completes when every interrupt accepted before the SYNC, or at the same edge, has left or been dropped
     - never

Any other opcode, or a reserved bit set, completes with ``cmd_error`` and no effect. A command on a key that is out
of range for INV does nothing and completes without error.

Interrupts and commands meet on a key as follows. An interrupt accepted before a command may leave with the old or
the new mapping, until a later SYNC completes. An interrupt accepted after a command's ``cmd_done`` leaves with the
mapping that the command set, unless a later command changes it. After a SYNC's ``cmd_done``, every interrupt
accepted after it leaves with the mapping that the commands before the SYNC set, unless a later command changes it. A
collection change by MAPC is seen by interrupts reaching the output stage after the MAPC's ``cmd_done``, and either
mapping before it.

Cached entries are locked against replacement by ``WAY_LOCK``. A locked way keeps its entries through fills, and
commands still update and invalidate them.

Register port
-------------

The register port is a four-phase handshake on ``clk_mgmt``. The host drives ``mgmt_we``, ``mgmt_addr`` and
``mgmt_wdata`` and raises ``mgmt_req``. The block performs the access and raises ``mgmt_ack``, with ``mgmt_rdata``
valid for a read while ``mgmt_ack`` is high. The host then lowers ``mgmt_req``, and the block lowers ``mgmt_ack``.
The host must hold its signals stable while ``mgmt_req`` is high, and must not raise ``mgmt_req`` again before
``mgmt_ack`` is low. An access takes about eight ``clk_mgmt`` cycles.

Addresses are byte addresses of 32-bit registers. A read of an unlisted address returns zero, and a write to it or
to a read-only register has no effect. Fields not listed read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x49544301
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 
     - bit 1: command running; bit 2: a miss or write outstanding. Bit 0 (reset walk running) always reads 0,
       because a register access waits for the walk to end
   * - 0x008
     - ``TABLE_BASE_LO``
     - RW
     - 0
     - bits 31:4: table base address bits 31:4
   * - 0x00C
     - ``TABLE_BASE_HI``
     - RW
     - 0
     - bits 15:0: table base address bits 47:32
   * - 0x010
     - ``TABLE_SIZE``
     - RW
     - 0x00001014
     - bits 4:0: ``DEVICE_BITS`` (0 to 20); bits 12:8: ``EVENT_BITS`` (0 to 16). A larger value is stored as the largest
   * - 0x014
     - ``WAY_LOCK``
     - RW
     - 0
     - bits 3:0: way w of every set is locked against replacement
   * - 0x018
     - ``ECC_INJECT``
     - RW
     - 0
     - bits 5:0: first bit; bits 13:8: second bit; bit 16: flip the first; bit 17: flip the second; bits 21:20: bank;
       bit 31: armed. While armed, the next way write in that bank has the chosen bits of its 64-bit stored word
       inverted, and bit 31 then clears. A bit chosen as both first and second is inverted once. INVALL writes
       only the ways that it finds valid or uncorrectable
   * - 0x040
     - ``LOOKUPS``
     - RO
     - 0
     - interrupts accepted
   * - 0x044
     - ``HITS``
     - RO
     - 0
     - lookups that hit in the cache
   * - 0x048
     - ``MISSES``
     - RO
     - 0
     - table reads issued for lookups
   * - 0x04C
     - ``ECC_CORRECTED``
     - RO
     - 0
     - set reads (by a lookup, a fill or a command) in which at least one way had a corrected single-bit error
   * - 0x050
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - set reads (by a lookup, a fill or a command) in which at least one way had an uncorrectable error
   * - 0x054
     - ``DROPPED``
     - RO
     - 0
     - interrupts dropped
   * - 0x058
     - ``FAULTS``
     - RO
     - 0
     - drops of cause 1 or 2
   * - 0x05C
     - ``AXI_ERRORS``
     - RO
     - 0
     - AXI read or write responses other than OKAY
   * - 0x060
     - ``ECC_RECORD``
     - RW1C
     - 0
     - first uncorrectable error (the lowest such way of its read): bit 31 valid (write 1 to clear the record); bits 29:28 bank; bits 27:20 set;
       bits 19:18 way; bit 16: a copy of the dirty bit was set, so a collection change may be lost
   * - 0x064
     - ``DROP_KEY_LO``
     - RO
     - 0
     - first dropped interrupt: bits 15:0 event ID, bits 31:16 device ID bits 15:0
   * - 0x068
     - ``DROP_CAUSE``
     - RW1C
     - 0
     - bit 31 valid (write 1 to clear the drop record); bits 2:0 cause; bits 11:8 device ID bits 19:16

Counters are 32 bits, wrap at the top and are cleared only by ``rst_n``. A counter or record that two events change
in one cycle counts both. ``LOOKUPS`` and ``AXI_ERRORS`` take an event within two ``clk`` cycles of the transfer
that shows it at the ports. ``MISSES`` counts a table read when the block issues it, up to two reads ahead of their
address handshakes. An uncorrectable error counts as a miss of that way, and the fill then prefers that way as
its victim. An uncorrectable error in a dirty entry loses its collection change, and bit 16 of ``ECC_RECORD`` says
so.

Counters in release 1.1
-----------------------

Release 1.1 changes the eight counters at 0x040 to 0x05C (``LOOKUPS`` to ``AXI_ERRORS``). Everything else is as in
release 1.0.

Each counter saturates at 0xFFFFFFFF instead of wrapping. Events that would take it past that value leave it there,
whatever their number in one cycle. The most that a counter can gain in one ``clk`` cycle is given below.

.. list-table::
   :header-rows: 1

   * - counter
     - events in one cycle
   * - ``LOOKUPS``, ``HITS``, ``MISSES``, ``DROPPED``, ``FAULTS``
     - 1
   * - ``AXI_ERRORS``
     - 2 (a read and a write response)
   * - ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE``
     - 3 (a lookup, a fill and a command each read one set)

The counter logic itself adds up to four events of ``HITS``, ``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE`` in one
cycle, one from each bank, but only one lookup reaches the hit check in a cycle, and no more than three set reads
meet in one.

Each counter is read-write. A write loads the written 32-bit value, so you clear a counter by writing 0. The write
takes effect at one rising edge of ``clk`` after ``mgmt_req`` rises and before ``mgmt_ack`` rises. Events up to and
including that edge are overwritten, and events after it count from the written value. Which edge it is cannot be
seen at the ports, so a count taken while events arrive is exact only to within the events of that window. A read
returns the counter's value at one ``clk`` edge in the same window of its own access. A write of another register
leaves the counters unchanged, and ``rst_n`` still clears every counter. A write held over ``rst_n`` (see Resets) is
performed after the reset walk, on the cleared counter.

Release 1.2 changes
-------------------

Release 1.2 changes three registers: ``ID``, ``FAULTS`` and ``DROP_CAUSE``, and the hit rate beside interrupts that
wait on a locked set. Everything else is as in release 1.1, including the counter behaviour of the section above.
In releases 1.0 and 1.1 one waiting interrupt refuses every second interrupt to its bank, two refuse all of them
and slow the other banks to seven in eight cycles, and three stop the ingress until the command's writes have their
responses. From release 1.2 on the rate is as section "Translation" gives.

.. list-table::
   :header-rows: 1

   * - register
     - release 1.1
     - release 1.2
   * - ``ID``
     - 0x49544301
     - 0x49544312
   * - ``FAULTS``
     - drops of cause 1 or 2
     - drops of cause 1, 2 or 3
   * - ``DROP_CAUSE`` bit 30
     - reads 0
     - overflow

Bits 7:0 of ``ID`` hold the revision of the function, which is 0x01 in releases 1.0 and 1.1 and 0x12 from release
1.2 on, so the low byte alone tells you which function the block has. Bits 31:8 name the part: 0x495443 for the
4,096-entry part of releases 1.0 to 2.0, and 0x49324B for the 2,048-entry part of release 3.0 (see below).
Release 2.0, the 1 GHz grade, has release 1.2's function and part and reads 0x49544312 as well. ``ID`` therefore
does not tell it from release 1.2, and the grade is known from the part, not from the register.

``FAULTS`` now also counts drops of cause 3, in which the table read got an AXI response other than OKAY or had
``axi_rlast`` low. Like ``DROPPED``, it counts every interrupt that was waiting for the failed read, while
``AXI_ERRORS`` counts the response once. An error response to a command drops no interrupt and leaves ``FAULTS``
unchanged. ``DROPPED`` and ``AXI_ERRORS`` count as in release 1.1.

``DROP_CAUSE`` has these fields in release 1.2.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid. Write 1 to clear the drop record, bit 30 included
   * - 30
     - overflow. Another interrupt was dropped while the record was valid
   * - 11:8
     - device ID bits 19:16 of the recorded drop
   * - 2:0
     - cause of the recorded drop

Bit 30 tells you that drops went unrecorded. It is set when an interrupt is dropped while bit 31 reads 1, and the
record keeps the key and cause of its first drop. Bit 30 then stays set through further drops and through writes
with bit 31 low. It is cleared together with the record by a write of 1 to bit 31, and by ``rst_n``. ``rst_mgmt_n``
leaves it unchanged. Bit 30 reads 0 whenever bit 31 reads 0, and writing bit 30 has no effect. ``DROPPED`` still
counts every drop.

The clearing write takes effect at one rising edge of ``clk`` after ``mgmt_req`` rises and before ``mgmt_ack``
rises, as a counter write does, and which edge it is cannot be seen at the ports. Drops before that edge are
cleared with the record, whatever they did to bit 30. A drop at that same edge starts the new record with bit 30
low. If no drop falls on the edge, the first drop after it starts the record. Any later drop sets bit 30. Once the
drops have settled, ``DROP_CAUSE`` therefore reads as below, where the count is of the drops at or after the edge.

.. list-table::
   :header-rows: 1

   * - drops at or after the edge
     - bit 31
     - bit 30
     - cause and key
   * - none
     - 0
     - 0
     - zero
   * - one
     - 1
     - 0
     - of that drop
   * - two or more
     - 1
     - 1
     - of the first of them

When drops arrive during the write, you can expect any row that some edge of the window gives. To be sure that the
record holds only drops after your clear, clear it while no interrupt can be dropped, for example after a SYNC's
``cmd_done`` with no interrupt offered since the SYNC's transfer.

Release 3.0, the 2,048-entry part
---------------------------------

Release 3.0 is the block of the chip's low-cost part, which serves fewer devices per I/O quadrant. It caches 2,048
entries in four banks of 128 sets by four ways. Its ports, protocols, commands, registers and cycle-by-cycle
behaviour are those of release 1.2, with ``MISS_DEPTH`` 24, except for what follows from the capacity.

The index is 9 bits wide: ``(device[9:0] ^ device[19:10] ^ event[9:0])[8:0]``. Index bits 1:0 select the bank and
bits 8:2 the set. The tag is one bit wider than in the 4,096-entry part, because ``event[9]`` is no longer implied by
the set. It is held in data bit 52 of the way word, which is reserved in the 4,096-entry part, so the word, its
fields and its code stay as they are. A lookup hits only when data bits 25:0 and bit 52 both match. The key of a
cached entry is still rebuilt from its tag, set and bank: ``event[9]`` is data bit 52, and ``event[8:0]`` is the
index XORed with ``device[8:0]`` and ``device[18:10]``.

.. list-table::
   :header-rows: 1

   * - item
     - 4,096-entry part (releases 1.0 to 2.0)
     - 2,048-entry part (release 3.0)
   * - entries
     - 4,096
     - 2,048
   * - sets per bank
     - 256
     - 128
   * - index
     - 10 bits, set in bits 9:2
     - 9 bits, set in bits 8:2
   * - tag
     - way-word data bits 25:0
     - data bits 25:0, and ``event[9]`` in data bit 52
   * - reserved way-word data bits
     - 56:52
     - 56:53
   * - ``ID``
     - 0x49544312
     - 0x49324B12
   * - ``ECC_RECORD`` set field
     - bits 27:20
     - bits 26:20. Bit 27 reads 0
   * - reset walk, ``rst_n`` rising to ``in_ready`` and ``cmd_ready``
     - 256 sets, at most 270 cycles
     - 128 sets, at most 142 cycles
   * - INVALL
     - walks 256 sets of each bank
     - walks 128 sets of each bank

A key's place in the table in memory does not depend on the part. Two keys that share a set in the 2,048-entry part
can fall in different sets of the 4,096-entry part, so the same traffic can miss more often, and the counters show
it. Software tells the parts apart by bits 31:8 of ``ID``.

Resets
------

``rst_n`` resets the core: the cache, the collection table, the registers and counters, and every queue. After
``rst_n`` is released, the block clears all 4,096 entries (2,048 in release 3.0) and the pseudo-LRU state, and only then raises
``in_ready`` and ``cmd_ready``, at most 270 cycles after ``rst_n`` rises (142 in release 3.0). A command or interrupt accepted before the reset is lost. The
fabric's side of the AXI4 port must be reset by ``rst_n`` too, so no response of a transaction from before the reset
arrives after it.

A register access in flight when ``rst_n`` is asserted is held. It is performed once the reset walk has ended, on
the registers as reset, and then acknowledged, so it is performed exactly once. This holds for a reset of any
length, including one shorter than a ``clk_mgmt`` cycle, with ``clk_mgmt`` at 20 MHz or more. An access whose
acknowledge was already crossing into the management domain when the reset took effect completes with its outcome
from before the reset, and a write is then cleared by the reset like any earlier write. The acknowledge takes up to
three ``clk_mgmt`` cycles to cross (30 ns at 100 MHz), so for an access acknowledged within that time after
``rst_n`` was asserted you cannot tell which of the two applied. An access is never performed twice, and never lost
without being performed.

``rst_mgmt_n`` resets only the register port and its handshake. An access in flight at that reset is abandoned, and
it may or may not have been performed. Translations, commands and memory traffic go on undisturbed.

The first access after either reset ends is served normally: an interrupt or command offered in the first cycle
that ``in_ready`` or ``cmd_ready`` is high, and a register request raised in the first ``clk_mgmt`` cycle after
``rst_mgmt_n`` is released.

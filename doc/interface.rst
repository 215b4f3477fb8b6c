Interface
=========

The transport-stream analyzer ``tsa`` is seen through five interfaces: the
transport-stream ingress, the time-of-day input, the event output, the
pass-through bus and the APB register file. This document gives what each
port and register does, fully enough to build a testbench from. Timing
budgets are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``ts_valid``
     - in
     - 1
     - ``clk``
     - ingress beat valid
   * - ``ts_ready``
     - out
     - 1
     - ``clk``
     - ingress beat accepted when both are high at a rising edge
   * - ``ts_data``
     - in
     - 64
     - ``clk``
     - eight packet bytes, first byte in bits 63:56
   * - ``ts_tag``
     - in
     - 4
     - ``clk``
     - stream number, read on beat 0
   * - ``ts_sop``
     - in
     - 1
     - ``clk``
     - beat 0 of a packet
   * - ``ts_eop``
     - in
     - 1
     - ``clk``
     - beat 23 of a packet
   * - ``tod_time``
     - in
     - 64
     - ``clk``
     - time of day in ns, 48 integer and 16 fraction bits
   * - ``evt_valid``
     - out
     - 1
     - ``clk``
     - event record valid
   * - ``evt_ready``
     - in
     - 1
     - ``clk``
     - event record taken when both are high at a rising edge
   * - ``evt_data``
     - out
     - 64
     - ``clk``
     - event record
   * - ``pt_i_valid``, ``pt_i_data``
     - in
     - 1, 144
     - ``clk``
     - pass-through bus from the capture engine
   * - ``pt_o_valid``, ``pt_o_data``
     - out
     - 1, 144
     - ``clk``
     - pass-through bus to the DRAM controller
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``pclk``
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - end of transfer and its error flag
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     - scan shift enable; also opens every clock gate; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``clk``, ``pclk``
     - scan chains; ``scan_out`` is 0 in the RTL and is connected when the
       chains are stitched

Every output is driven from a register, apart from ``scan_out``.

Resets
------

``rst_n`` and ``presetn`` are asynchronous inputs. Each is asserted and
released inside the block through its own synchronizer, so every output
changes only at an edge of its own clock. Either reset can be applied alone
at any time, in any state of the other side.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does
   * - ``rst_n``
     - 4 ``clk`` cycles (34 ns)
     - Clears every core register. The core copies of the configuration
       return to their reset values, so software writes ``APPLY`` again
       after a core reset. After release the core clears both lookup ways,
       the PCR loop state and the PCR histograms, in 512 cycles. ``ts_ready``
       and ``evt_valid`` stay low from the second ``clk`` edge of the reset
       until the table clear ends. A beat or record transferred at the
       first two edges is taken before the core enters reset. ``ts_ready``
       rises no later than 520 ``clk`` cycles after ``rst_n`` rises.
   * - ``presetn``
     - 4 ``pclk`` cycles (80 ns)
     - Returns the APB registers to their reset values, ends any APB
       transfer in progress without completing it and leaves the core
       running on its last loaded configuration. ``apb_pready`` is low while
       the APB side is in reset. An access in the three ``pclk`` cycles
       after ``presetn`` rises waits until the APB side leaves reset.

With ``test_mode`` high the synchronizers are bypassed, and each reset
clears its registers directly, without a clock edge. It may then be applied
with its clock stopped, and the registers hold their reset values until the
clock runs again, so the first access after the clock restarts sees the
state that the reset table gives.

``pt_o_*`` follows ``pt_i_*`` by exactly two ``clk`` cycles in every state,
through either reset. The pass-through registers have no reset, so
``pt_o_*`` is unknown for the first two cycles after power-up.

A core-side APB access (a counter read, a memory window access, a context
release or an apply) that is cut by ``rst_n`` ends with ``apb_pslverr``. An
access counts as cut when the APB side sees the core not ready before it
captures the acknowledge or in the three ``pclk`` cycles after, and
otherwise ends normally with the data from before the reset. An access
that is cut by ``presetn`` is either performed by the core exactly as
issued or not performed at all, and its response is dropped. No access is
ever performed with data or an address that software did not write.

While the core is in reset or clearing its tables, every core-side APB
access ends with ``apb_pslverr`` after at most 6 ``pclk`` cycles, and APB
registers on the ``pclk`` side work normally. ``STATUS.core_ready`` shows
the core's state through a two-stage synchronizer.

Transport-stream ingress
------------------------

A packet is 24 beats of 64 bits. Beat 0 carries bytes 0 to 7 with byte 0
(the sync byte, 0x47) in ``ts_data[63:56]``, and has ``ts_sop`` high. Beat
23 carries bytes 184 to 187 in ``ts_data[63:32]`` and has ``ts_eop`` high;
its low four bytes are ignored. ``ts_tag`` is read on beat 0 and names one
of 16 streams. Beats transfer on ``ts_valid`` and ``ts_ready`` high at a
rising edge of ``clk``.

``ts_ready`` is a register. It is low while the core is in reset or
clearing its tables. A new packet's header is launched no earlier than 24
cycles after the previous packet's header and no earlier than 23 cycles
after the previous packet's beat 1 was taken. A ``ts_sop`` beat that comes
earlier is accepted into the two-entry ingress buffer and waits there, and
``ts_ready`` falls once both entries are full. ``tod_time`` is still taken
at port acceptance. At the full rate of one packet in 24 cycles with no
gaps, ``ts_ready`` stays high and every beat passes the buffer in the cycle
it is accepted.

The ingress handles bad framing as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - beat 0 whose byte 0 is not 0x47
     - the packet is discarded up to the next ``ts_sop``, with no header
       checks, and an ingress record with ``sync_error`` is sent
   * - ``ts_eop`` before beat 23, or a beat with ``ts_sop`` before beat 23
     - the packet is malformed
   * - beat 23 without ``ts_eop``
     - the packet is malformed, and beats up to the next ``ts_sop`` are
       discarded
   * - a beat with neither a packet open nor ``ts_sop``
     - discarded and counted in ``DISCARDED``, with no record

A malformed packet gives one ingress record with ``malformed`` set and is
counted. The results of its header (lookup, per-PID checks) stand, and its
PCR sample stands if beat 1 was accepted. Its payload is abandoned by the
section reassembler: a section that it had started or continued is
abandoned without a CRC error. A ``ts_sop`` beat that ends a malformed
packet starts the next packet.

Header fields are read from beat 0 (bytes 0 to 7) and the PCR from bytes 6
to 11, so beat 1 completes it. ``tod_time`` is sampled with beat 0 for the
interval checks and with beat 1 for the PCR sample.

Event records
-------------

Each record is 64 bits. The common fields are:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - type
   * - 59:56
     - stream tag
   * - 55:43
     - PID
   * - 42:0
     - type-specific

.. list-table:: Record types
   :header-rows: 1

   * - type
     - source
     - bits 42:0
   * - 1
     - ingress
     - 42 ``sync_error``, 41 ``malformed``, 4:0 the beat at which a malformed
       packet ended (the beat number of its last accepted beat, 23 for a
       missing ``ts_eop``). Tag and PID are those of beat 0; a sync error
       gives the bytes as received.
   * - 2
     - PID lookup
     - 42 ``no_slot`` (all 1,024 slots taken), 41 ``no_place`` (both
       buckets full), 40 ``no_program`` (64 PCR programs taken), 31:0
       refused packets since the previous type-2 record, saturating
   * - 3
     - per-PID checker
     - 42 ``new_pid``, 41 ``cc_error``, 40 ``duplicate``, 39 ``tei``,
       38 ``scrambled_psi``, 37 ``interval_error``, 36 ``no_slot``,
       35:32 expected continuity counter, 31:28 received continuity
       counter, 25:16 slot, 15:0 reserved
   * - 4
     - per-PID checker, absence scan and release
     - 42 ``absent``, 41 ``released``, 25:16 slot; tag and PID are those
       of the slot's key
   * - 5
     - section reassembler
     - 42:40 kind (0 CRC error, 1 version change, 2 section abandoned,
       3 section too long), 39:36 context, 35:28 table_id, 27:12
       table_id_extension, 11:7 new version, 6:2 old version (31 for the
       first section of a context), 1:0 abandon reason (0 continuity,
       1 malformed packet, 2 new version not written whole)
   * - 6
     - PCR unit
     - 42 ``accuracy_error``, 41 ``repetition_error``, 40
       ``discontinuity_error``, 39 ``lock_lost``, 38 ``frequency_error``,
       37 ``discontinuity_indicator``, 36:31 program, 30:0 phase error in
       ns, signed and saturated
   * - 7
     - PCR unit, absence scan
     - 42 ``absent``, 36:31 program
   * - 15
     - event queue
     - 31:0 records dropped since the last type-15 record; tag and PID 0

A type-3 record is sent for a packet that had a slot and has at least one of
``new_pid``, ``cc_error``, ``tei``, ``scrambled_psi`` or
``interval_error``, and for a packet with ``tei`` that had no slot (then
with ``no_slot`` set and slot 0). A benign first duplicate sets
``duplicate`` only in a record that is sent for another reason.

Records are kept in order of arrival at the queue. Records from different
units are interleaved by a round-robin arbiter, so their order across units
is free; within one unit they are in the order of the packets that caused
them. With the queue empty and no other record pending, the type-3 record
of a packet appears on ``evt_data`` with ``evt_valid`` high after the
eleventh ``clk`` edge from the edge that accepted its beat 0.

When the queue is full a new record is dropped and counted. Once the queue
has room again, a type-15 record with the number dropped is queued before
any other record.

Register map
------------

Registers are 32 bits wide, on ``pclk``. A write to a read-only or
reserved bit is ignored and a reserved bit reads as 0. An address that is
not listed ends with ``apb_pslverr`` and reads 0. ``pclk`` registers answer
in the access phase with no wait state. Core-side registers answer when the
core has served the request, with wait states.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - side
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - pclk
     - RO
     - 0x54534131
     -
   * - 0x004
     - ``STATUS``
     - pclk
     - RO
     - 0
     - 0 ``core_ready``, 1 ``request_busy``
   * - 0x008
     - ``CTRL``
     - pclk, applied
     - RW
     - 0x7
     - 0 ``absence_scan``, 1 ``section_enable``, 2 ``pcr_enable``;
       4 is reserved for the PCR interval select and reads 0
   * - 0x00C
     - ``PID_PERIOD``
     - pclk, applied
     - RW
     - 0
     - 23:0 PID interval limit in ticks of 1.024 us, 0 disables it
   * - 0x010
     - ``APPLY``
     - core
     - WO
     -
     - writing 1 to bit 0 loads every applied register into the core
   * - 0x014
     - ``WIN_SEL``
     - pclk
     - RW
     - 0
     - 19:16 memory, 8:0 word
   * - 0x018
     - ``WIN_DATA_LO``
     - pclk
     - RW
     - 0
     - word bits 31:0
   * - 0x01C
     - ``WIN_DATA_HI``
     - pclk
     - RW
     - 0
     - word bits 63:32
   * - 0x020
     - ``WIN_CMD``
     - core
     - WO
     -
     - 1:0 command: 1 reads the word into ``WIN_DATA``, 2 writes
       ``WIN_DATA`` to it, 0 and 3 end with ``apb_pslverr``; 31:2 ignored
   * - 0x024
     - ``CTX_RELEASE``
     - core
     - WO
     -
     - 15:0 a 1 releases that context's held section
   * - 0x028
     - ``CTX_HELD``
     - core
     - RO
     - 0
     - 15:0 contexts holding a section
   * - 0x02C
     - ``STREAMS``
     - pclk, applied
     - RW
     - 0
     - 15:0 bit t makes the PAT (PID 0x0000) of stream t mandatory and
       puts the ``MANDATORY`` entries of stream t in force
   * - 0x030
     - ``PID_RELEASE``
     - core
     - WO
     -
     - 19:16 tag, 12:0 PID: releases that key's slot now
   * - 0x034
     - ``RELEASE_TIME``
     - pclk, applied
     - RW
     - 0
     - 23:0 release limit in ticks of 1.024 us, 0 disables automatic
       release
   * - 0x040 + 8n
     - ``FILTER_A[n]``, n = 0 to 15
     - pclk, applied
     - RW
     - 0
     - 31 enable, 30 table_id match, 29 extension match, 19:16 tag,
       12:0 PID
   * - 0x044 + 8n
     - ``FILTER_B[n]``
     - pclk, applied
     - RW
     - 0
     - 23:16 table_id, 15:0 table_id_extension
   * - 0x0C0 + 4n
     - ``MANDATORY[n]``, n = 0 to 7
     - pclk, applied
     - RW
     - 0
     - 31 enable, 19:16 tag, 12:0 PID
   * - 0x100 to 0x138
     - counters
     - core
     - RO
     - 0
     - see below
   * - 0x13C
     - ``COUNTER_CLEAR``
     - core
     - WO
     -
     - writing 1 to bit 0 clears every counter

``WIN_SEL.memory`` selects 0 and 1 for lookup ways 0 and 1, 2 to 5 for
checker bank 0 low and high and bank 1 low and high, 6 to 9 for section
memories 0 to 3, 10 for the PCR state and 11 for the PCR histograms. Values
12 to 15 end ``WIN_CMD`` with ``apb_pslverr``. The 256-word memories use
word bits 7:0.

.. list-table:: Counters, 32 bits, saturating
   :header-rows: 1

   * - address
     - name
     - counts
   * - 0x100
     - ``PACKETS``
     - packets whose beat 0 was accepted with a good sync byte
   * - 0x104
     - ``SYNC_ERRORS``
     - beats 0 with a bad sync byte
   * - 0x108
     - ``MALFORMED``
     - malformed packets
   * - 0x10C
     - ``DISCARDED``
     - beats discarded outside a packet
   * - 0x110
     - ``REFUSED``
     - packets refused by the lookup
   * - 0x114
     - ``DROPPED``
     - records dropped by the event queue
   * - 0x118
     - ``CC_ERRORS``
     - packets with ``cc_error``
   * - 0x11C
     - ``TEI_PACKETS``
     - packets with ``transport_error_indicator``
   * - 0x120
     - ``PCR_SAMPLES``
     - PCR samples processed
   * - 0x124
     - ``PCR_ERRORS``
     - PCR samples with ``accuracy_error``
   * - 0x128
     - ``CRC_ERRORS``
     - sections with a CRC error
   * - 0x12C
     - ``SECTIONS``
     - sections with a good CRC, or complete without one
   * - 0x130
     - ``SLOTS_USED``
     - slots in use (taken and not released), not cleared by
       ``COUNTER_CLEAR``
   * - 0x134
     - ``PROGRAMS_USED``
     - PCR programs in use (taken and not released), not cleared by
       ``COUNTER_CLEAR``
   * - 0x138
     - ``SECTION_DROPPED``
     - section records dropped because the section reassembler's own
       8-record buffer was full

Configuration transfer
----------------------

Applied registers (``CTRL``, ``PID_PERIOD``, ``FILTER_A``, ``FILTER_B``,
``STREAMS``, ``RELEASE_TIME`` and ``MANDATORY``) are written on ``pclk`` and
have no effect on the core until ``APPLY`` is written. ``APPLY`` ends when the core has loaded every applied register
into its own copies at one ``clk`` edge. A packet's header is handled with
either the whole old or the whole new configuration. ``presetn`` returns
the applied registers to their reset values without touching the core's
copies.

Only one core-side access is in progress at a time. ``apb_pready`` stays
low until the core answers, which takes between 4 and 40 ``pclk`` cycles
in functional use, up to about 80 for a section memory window under dense
section traffic, and up to about 60 for a ``PID_RELEASE`` write, or 200
while a creation of mandatory slots runs.

Mandatory keys and release
--------------------------

A key is {tag, PID}. The mandatory keys are the PAT key {t, 0x0000} of
every stream t whose ``STREAMS`` bit is set, and the key of every
``MANDATORY[n]`` with bit 31 set whose stream's ``STREAMS`` bit is set. An
entry whose stream is not enabled is not in force. A mandatory key keeps a
slot whether or not its packets arrive, so that the absence scan reports a
PID that is missing from the start.

After the table clear that follows a core reset, and after every
``APPLY``, the core creates a slot for each mandatory key that has none. It
takes the keys in the order PAT of stream 0 to 15, then ``MANDATORY[0]`` to
``MANDATORY[7]``, with the configuration then in force (after a core reset
the reset values, so no key). Creation starts at the ``clk`` edge at which
the apply loads the core copies and ends within 300 ``clk`` cycles
(2.6 us), also under full-rate packet traffic. An ``APPLY`` during a
creation starts it again from the first key. Software sees the created
slots through ``SLOTS_USED`` and the lookup windows.

A created slot is taken exactly as a packet of a new key would take it,
with the same hash, way and entry choice and slot numbering, and is counted
in ``SLOTS_USED``. No packet is counted, no record is sent and no PCR
program is taken. Its checker state is valid, with the last arrival set to
the tick of the creation, a packet count of 0 and every other field 0. A creation that finds no free slot or no free
place is a refusal. It is counted in ``REFUSED`` and reported by type-2
records as a packet's refusal is, with the tag and PID of the key, and it
is not tried again before the next ``APPLY``.

The absence scan treats a created slot like any other. A packet is checked
as the first packet of its slot, without continuity and interval checks,
while the slot's trusted mark is clear, that is while every earlier packet
of the slot carried ``transport_error_indicator``: the slot's first packet
without it sets the mark, no other packet and no count changes it, and a
created slot starts with it clear, as a new slot does. Only a packet for
which the lookup took the slot sets ``new_pid``.

A slot is released in two ways:

- by the absence scan, when ``RELEASE_TIME`` is not 0, ``CTRL.absence_scan``
  is set, the slot is valid, its ticks since the last arrival exceed
  ``RELEASE_TIME`` and its key is not mandatory;
- by a write of its key to ``PID_RELEASE``. The write ends with
  ``apb_pslverr`` when the key has no slot, is mandatory, or the free list
  is full. Otherwise it ends without error once the release is done.

A release removes the key's lookup entry, puts its slot on the free list
and frees its PCR program if it has one. The released slot is no longer
scanned, so it gives no absence record and no second release. The free list
holds 16 slots. A new key takes the most recently released slot while the
list is not empty, and otherwise the next slot never used since the core
reset. While the list is full a release by the scan waits for a later pass.

A new PCR program is the lowest-numbered free program, so a released
program is taken again before any program never used. A program taken
again starts from its reset state: its first measured sample is handled as
the first sample of an unlocked program and clears the program's four
histogram words. Until that sample the program's state and histogram words
keep their old values in the memory window, and the PCR absence scan passes
over it.

Each release sends one type-4 record with ``released`` set, the slot, and
the tag and PID of the key. A scan step that finds a slot absent and
releases it sends a single record with both ``absent`` and ``released``
set.

A release reads the key's buckets in a ``clk`` cycle in which no header is
launched and none was launched in the four cycles before, and removes the
entry four cycles later. A header launched in between makes the release
start again, so a packet never sees a release half done. The release takes
effect at the ``clk`` edge at which the entry is removed. A packet whose
header came before the read is handled with the old slot and program: its
records are sent, and its checker and PCR results are written back and then
discarded with the slot, because the slot and the program are taken again
only after those write-backs. A packet whose header comes after the removal
misses and takes a slot as a new key, with ``new_pid``.

Memory windows
--------------

A window access reads or writes one 64-bit word of one macro in a cycle
that the unit's own traffic leaves free. A window read returns the word as
the macro holds it. A window write and packet traffic that update the same
word are not ordered: either result can stand, so software writes the
lookup ways and checker banks only while no packet of the affected PIDs
arrives. A window access to the PCR state is served in the 7 cycles of
each packet slot that the PCR loop leaves free, and never splits a loop's
read and write-back. The word formats are:

.. list-table::
   :header-rows: 1

   * - memory
     - format
   * - lookup way
     - two entries, bits 31:0 and 63:32; each entry: 31 valid, 30:23 key
       tag, 22:13 slot, 12 program valid, 11:6 program (no meaning while 12
       is clear), 5:0 are 0
   * - checker bank low word
     - 63 valid, 62:59 last continuity counter, 58 duplicate seen, 57
       absent reported, 56:33 last arrival in ticks, 32 trusted (a packet
       without TEI seen), 31:0
       packets
   * - checker bank high word
     - 63:48 continuity errors, 47:32 TEI packets, 31:16 scrambled
       packets, 15:0 interval errors, each saturating
   * - section memory
     - bytes of the held or open section of context c, in memory
       6 + floor(c / 4) from word 128 x (c mod 4) on, first byte in bits
       63:56 of its first word
   * - PCR state
     - word 0: 63 locked, 41:0 last PCR; word 1: 47:0 last sample time in
       ns; word 2: 63:32 frequency offset, 31:0 phase; word 3: 63:32 last
       drift, 31:0 sample count
   * - PCR histogram
     - four 16-bit bins a word, bin 4w + i in bits 16i+15:16i

Specification
=============

``tsa`` is the transport-stream analyzer of an IP video probe, built as one
flat block in IHP SG13G2. It takes MPEG-2 transport packets (ISO/IEC
13818-1) from the de-encapsulator at the west edge, one 188-byte packet in
24 cycles of a 117.5 MHz clock. Each packet's stream tag and PID are looked
up in a hashed table of 1,024 slots, the slot's state is checked to the
per-PID rules of ETSI TR 101 290 priorities one and two, PSI/SI sections of
16 selected PIDs are reassembled with their CRC-32, and the PCR of up to 64
programs is measured by a digital PLL against the chip's time of day. Error
and change records leave at the east edge for the event DMA. A 144-bit
capture bus crosses the block from north to south through exactly two
register stages. Configuration, counters and memory windows are on APB.

Ports, record formats and registers are in the interface document.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - uncertainty (setup, hold)
   * - ``clk``
     - 117.5 MHz
     - 8.51 ns
     - 0.26 ns, 0.05 ns
   * - ``pclk``
     - 50 MHz
     - 20 ns
     - 0.26 ns, 0.05 ns

The two clocks are asynchronous. Timing is signed off at the slow corner
(1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold, with
5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - at speed
     - 0
     - 0
   * - ``shift``
     - both 25 MHz (40 ns)
     - 1
     - 1

Every flop is a scan flop. There are 16 chains of at most about 400 flops,
each in one clock domain, so no lockup latch is needed. No chain ends on the
first stage of a synchronizer. In ``test_mode`` the reset synchronizers are
bypassed, and ``scan_en`` holds every clock gate open. The bypass is a kit
multiplexer cell (``sg13g2_mux2_1``, instance ``u_test_mux``) in each reset
synchronizer, not logic left to synthesis, and is kept through synthesis and
layout.

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``rst_n``
     - pin
     - ``clk``
     - reset synchronizer, 2 stages
   * - ``presetn``
     - pin
     - ``pclk``
     - reset synchronizer, 3 stages
   * - ``presetn``
     - pin
     - ``clk``
     - synchronizer, 2 stages (the core's view of the APB reset)
   * - core ready
     - ``clk``
     - ``pclk``
     - synchronizer, 2 stages
   * - request
     - ``pclk``
     - ``clk``
     - synchronizer, 2 stages, four-phase handshake
   * - acknowledge
     - ``clk``
     - ``pclk``
     - synchronizer, 2 stages
   * - request kind, address and data
     - ``pclk``
     - ``clk``
     - held while the request is high, loaded by the core on the request
   * - response data
     - ``clk``
     - ``pclk``
     - held while the acknowledge is high
   * - applied registers
     - ``pclk``
     - ``clk``
     - held while the apply request is high, loaded at one ``clk`` edge

The APB side keeps the request high until it sees the acknowledge, then
lowers it, and the core lowers the acknowledge when it sees the request low.
The core acts on a request only after it has seen the request low once
since its own reset. When the APB side sees the core's ready status low
while a request is high, it lowers the request and ends the transfer with
``apb_pslverr``.

The APB side's reset is asserted three ``pclk`` edges after ``presetn``
falls (at least 40 ns), while the core sees ``presetn`` low through its
own synchronizer after at most two ``clk`` edges (17 ns) and from then on
loads no configuration and starts no request. The held registers therefore
never change under a load. The request kind, address and data registers
are not reset by ``presetn``.

Core pipeline
-------------

A packet slot is 24 cycles. Cycle numbers count from edge 0, the ``clk``
edge at which the ingress accepts beat 0 at the port. Cycle N is the time
between edges N and N+1.

.. list-table::
   :header-rows: 1

   * - edge or cycle
     - step
   * - edge 0
     - beat 0 enters the ingress buffer
   * - cycle 0
     - the header is launched: ``hdr_valid`` with its fields; both lookup
       hashes are computed
   * - edge 1, 2, 3
     - way address registers load, the ways are read, read data is
       registered
   * - cycle 3
     - tag compare in both buckets, slot and program chosen: ``lk_valid``
   * - edge 4
     - the checker's bank address registers and the PCR unit load the slot;
       the lookup writes a new entry in cycle 4
   * - edge 6
     - slot state registered
   * - cycles 6 to 8
     - continuity, duplicate, scrambling, TEI and interval checks, counters
   * - edge 9
     - verdict record and state write-back registered
   * - edge 10, 11
     - arbiter and queue; the record is on ``evt_data`` after edge 11
   * - P to P+16
     - PCR loop: P is the later of edge 4 and the second edge after beat 1
       is accepted; state read P to P+3, update P+5 to P+12, write-back and
       histogram update P+13 to P+16

A read whose address register loads at edge N is sampled by the macro at
edge N+1 and its data is registered at edge N+2, with no logic between the
macro's output and that register.

Ingress
-------

The ingress has a two-entry buffer behind ``ts_valid`` and ``ts_ready``,
so that ``ts_ready`` is a register. It counts beats, checks the sync byte
and the framing as the interface document gives, and launches a header at
most once in 24 cycles. ``hdr_valid`` is high for one cycle with the
fields of beat 0. For a packet that carries a valid PCR field, exactly one
of ``pcr_valid`` (beat 1 accepted) or ``pcr_drop`` (the packet ended before
beat 1) follows its header, before the next header.

Header fields come from beat 0 bytes 1 to 3. An adaptation field is present
when ``adaptation_field_control`` bit 1 is set; its length is byte 4 and,
when the length is at least 1, its flags are byte 5 (bit 7 discontinuity
indicator, bit 4 PCR flag). The PCR is valid when the adaptation field is
present, its length is at least 7 and the PCR flag is set. PCR base and
extension are bytes 6 to 11: base = {b6, b7, b8, b9, b10[7]}, extension =
{b10[0], b11}, and the sample value is base x 300 + extension in 27 MHz
ticks. The payload starts at byte 4 when ``adaptation_field_control`` is 1,
at byte 5 + length when it is 3 (no payload when that is 188 or more), and
there is no payload when it is 0 or 2.

The spacing rule applies when the framing logic takes a ``ts_sop`` beat out
of the buffer, and a beat 0 with a bad sync byte counts for it too. A packet
that is ended by a ``ts_sop`` gets its ``pay_end`` with ``pay_abort``, its
``pcr_drop`` if one is due and its malformed record in the cycle after that
``ts_sop`` is seen; the new packet is launched later. At full rate
``pay_end`` of one packet falls in the cycle of the next ``hdr_valid``.
Beats after a bad sync byte or a missing ``ts_eop``, up to the next
``ts_sop``, are counted in ``DISCARDED``, so every accepted beat belongs to a
launched packet, to ``SYNC_ERRORS`` or to ``DISCARDED``. A beat 0 with both
``ts_sop`` and ``ts_eop`` launches its header and is malformed at beat 0.
The ingress holds one record at a time and stalls its buffer while a second
one waits, so no ingress record is lost.

PID lookup
----------

The key is {tag, PID}, 17 bits. It is split into L = key[16:9] and R =
key[8:0]. Way w uses bucket ``R xor ((L x C_w) mod 512)`` and stores L as
the entry's key tag, with C_0 = 0x1A7 and C_1 = 0x0D3. Since the multiplier
is odd, a key is found from its bucket and tag, and keys of one L never
share a bucket. Each way word holds two entries, so the table has 2,048
places for 1,024 slots.

A key hits when a valid entry of its bucket in either way holds its tag.
On a miss the entry goes to the way whose bucket has fewer valid entries,
way 0 on a tie, and within the word to the low entry if it is free. It
takes the slot on top of the free list if the list holds one, and otherwise
the next slot of a counter that starts at 0 after reset. A packet with
``transport_error_indicator`` set never takes a slot, a place or a program,
and gives no PCR sample. A miss is refused when the list is empty and the
counter has passed slot 1,023 (``no_slot``), or when both buckets are full
(``no_place``).

The free list is a stack of 16 released slots in flops, last in, first out.
``SLOTS_USED`` is the counter less the slots on the list.

A packet with a valid PCR field whose entry has no program takes the
lowest-numbered free program of a 64-bit mask, and the entry is written back
with it. With no program free, ``no_program`` is reported and the sample is
not measured. ``PROGRAMS_USED`` counts the programs taken and not released.
The lowest free program is registered, since the mask changes at least
four cycles before a packet's compare. A released program is marked stale
until its next measured sample. In cycle 4 the lookup gives
``lk_prog_fresh``, the stale mark of the program it gave in cycle 3, and the
PCR unit then starts a stale program from its reset state.

A type-2 record is sent for the first refusal after reset, and after that
for a refusal at least 117,500 cycles (1 ms) after the previous type-2
record; it carries the number of refusals since the previous one.

A refusal is a packet refused a slot (``no_slot``, ``no_place``) or a
program (``no_program``), or a creation refused a slot; a TEI packet that
misses is not one. The flags of a type-2 record are those of every refusal
since the previous type-2 record, and its tag and PID are those of the
refusal that sent it. ``lk_slot`` is 0 when ``lk_refused`` is high.

The ways serve, in this order of priority, the table clear, a header's
read (cycle 0), its entry write (cycle 4), a sequencer write (k+4) and read
(k), a window access and the absence scan's read of a place. Window
accesses are served only after the table clear.

With ``CTRL.absence_scan`` set, the lookup walks the 2,048 places for the
absence scan in order of word, way and entry, the low entry first. It reads
one place in a free cycle and holds it, together with its key (the bucket
gives the PID's low bits back from the entry's key tag), until the checker
has stepped it. A place without a valid entry is passed over in 4 cycles.
A release committed by the sequencer makes the lookup read the held place
again.

Creation and release
--------------------

Creations of mandatory slots and releases go through one sequencer in the
lookup, which takes one key at a time: a creation key first, then a
``PID_RELEASE`` command, then a release asked for by the absence scan. An
operation starts in a cycle k in which no header is launched and none was
launched in the four cycles before. It reads both buckets of its key in
cycle k through the header's hash and holding registers, compares in cycle
k+3 as a header does, and in cycle k+4 writes the entry and changes the
free list, the program mask and the counters. A header launched in cycles
k+1 to k+4 cancels the operation before it has changed anything, and the
operation starts again once the condition holds. A packet therefore sees
an operation either not at all or complete. The sequencer returns to idle
in cycle k+5 and can start the next operation in cycle k+6, so three
operations fit between two headers at full rate (k = h+5, h+11 and h+17).

A creation walks 24 key sources, the PAT of streams 0 to 15 and then
``MANDATORY[0]`` to ``MANDATORY[7]``, one cycle for a source not in force.
A creation of all 24 keys ends within 8 packet slots of three operations
after an operation already loaded into the sequencer, so within 300 cycles
of the apply. A creation that hits does nothing. One that misses takes a
slot and a place as a header would, without a program, and in cycle k+5
the checker writes the slot's two words: the low word valid, with the
current tick as last arrival and the rest 0. A
creation refused for ``no_slot`` or ``no_place`` counts and reports the
refusal in cycle k+4 as a header's refusal is in cycle 3.

A release needs a hit, a key that is not mandatory and a free list with
room, and for a scan release an entry that still holds the scanned slot. It
writes the entry's half of the word to 0, pushes the slot on the free list,
and frees and marks stale the entry's program. The key is mandatory when its
stream's ``STREAMS`` bit is set and it is the PAT or matches an enabled
``MANDATORY`` entry. The sequencer then hands the type-4 record (slot, key,
``absent`` if the scan step itself reported the slot absent, ``released``)
to the checker, and starts no further release until the checker has taken
it. A command ends with its result in cycle k+4, an error for a miss, a
mandatory key or a full list.

Packets whose headers came at or before cycle k-5 have written their entry
by cycle k-1 and their checker state by cycle k+3. Their PCR loop can still
run after the release, with the old program. The next header is launched
only after that loop has started, so a new owner of the program, which
finds it stale, starts it again from the reset state after the old loop.

Per-PID checker
---------------

Slot state is 128 bits in a bank pair, bank ``slot[9]``, word
``slot[8:0]``. A slot that the lookup has just taken starts from its reset
state, all zero, whatever the macro holds. Time is counted in ticks of
1.024 us, ``tod_time[49:26]``, 24 bits, compared modulo 2^24.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - TEI
     - ``transport_error_indicator`` set: ``tei`` flagged and counted; no
       other check and no update of the continuity counter or arrival time
   * - continuity
     - skipped for a new slot and for a packet without payload; a
       discontinuity indicator accepts any counter; the counter equal to
       the last one is a first duplicate (``duplicate``) or, if a duplicate
       was already seen, ``cc_error``; the last plus one (mod 16) is in
       order; any other value is ``cc_error``. Each repeat after the first
       is ``cc_error`` and keeps the duplicate mark set. A packet with
       payload that is no repeat, or that has the discontinuity indicator,
       clears it.
   * - scrambling
     - ``transport_scrambling_control`` not 0 is counted, and flagged as
       ``scrambled_psi`` on PID 0 and PID 1
   * - interval
     - for a slot that is not new, ticks since the last arrival above the
       limit are ``interval_error``; the limit is 488,281 ticks (0.5 s) for
       PID 0 and ``PID_PERIOD`` for other PIDs, where 0 disables it
   * - absence
     - with ``CTRL.absence_scan`` set, the slot of each valid lookup entry
       is scanned, one every 32 cycles in cycles that no packet uses; a
       valid slot whose ticks since the last arrival exceed its limit gets
       one type-4 record and its ``absent reported`` bit is set; the next
       packet clears it
   * - release
     - in the same scan step, a valid slot whose ticks since the last
       arrival exceed ``RELEASE_TIME`` (not 0) is released unless its key
       is mandatory or the free list is full

A scan step never overlaps a packet's read and write-back of the same bank,
and writes only the ``absent reported`` bit.

A packet is checked as the first packet of a new slot (no continuity or
interval check, the received counter as the expected one) while bit 32 of
its slot's low word, the trusted mark, is clear, that is while every
earlier packet of the slot carried ``transport_error_indicator``. The
slot's first packet without TEI sets the mark, and no other packet and no
count changes it, so no count's saturation decides the test. Such a packet stores its
received counter, with or without payload. A new slot and a slot that a
creation has taken both start with the mark clear and counts of 0, and ``new_pid`` is set only when
the lookup took the slot for that packet. A created slot's state is read
from the bank, so a TEI packet keeps the creation's arrival time.

The checker's payload flag, for continuity, duplicates and the expected
counter, is ``adaptation_field_control`` bit 0, as in ISO/IEC 13818-1. A
packet with control 3 whose adaptation field leaves no payload byte, which
the standard does not allow, is therefore checked and advances the counter,
while the section reassembler sees no payload in it.

A TEI packet updates only the packet and TEI counts of its slot, so it does
not end an absence. Any other packet without payload leaves the last
continuity counter and duplicate bit unchanged. The expected counter in a
type-3 record is the last counter plus one for a packet with payload, the
last counter for one without, the received counter for a slot's first
packet and 0 without a slot. The interval check applies to every packet of a
slot that is not its first and not TEI, and a ``PID_PERIOD`` of 0 leaves the 0.5 s limit of PID
0 in force. The scan takes the PID 0 limit for an entry whose key has PID
0. The
checker banks are not cleared at reset. The scan visits only slots that a
lookup entry points at, and the ways are cleared at reset, so it never reads
a slot not taken since the last core reset. A released slot has no entry and
is not scanned.

A scan step starts only while the record buffer is empty, the lookup holds
a place with a valid entry, the sequencer has no operation in flight and no
header came in the current or the eight previous cycles. It reads the
slot's low word in cycle s, decides in cycle s+3, when it writes the
``absent reported`` bit, and acts on the decision in cycle s+4. A step
with a slot due for release asks the sequencer for it and waits until the
release is done or refused. The sequencer then sends the record, with
``absent`` if the step found the slot absent and ``released`` if it
released it, or no record when it found neither. Other steps send their absence record
themselves. A full pass takes at most 32 cycles for each valid entry, 6 for
each of the 2,048 places and 48 for each release, so 45,056 cycles
(383 us) for a full table without releases.

Type-4 records carry the key of the scanned entry, or for a release on
command the key written to ``PID_RELEASE``. The checker takes a record from
the sequencer into its buffer, as it takes its own absence records, only
while the buffer is empty and no verdict is pushed. In cycle k+5 of a
creation the checker writes the created slot's words, a cycle that no
packet, scan step or window uses.

Section reassembler
-------------------

Sixteen contexts each match one {tag, PID} through ``FILTER_A``, the lowest
matching context winning. Only packets with a payload, without TEI and
with ``transport_scrambling_control`` 0 reach a context, and only while
``CTRL.section_enable`` is set.

Each context keeps its own continuity counter. A packet whose counter
equals the last one is a duplicate and is dropped before it touches the
buffer or the CRC. A counter that is neither the last nor the last plus
one, without a discontinuity indicator, abandons the open section (type-5
record, kind 2, reason 0), and the packet is then processed. A malformed
packet abandons its open section (reason 1).

With ``payload_unit_start_indicator`` set, the first payload byte is the
pointer field: the bytes it counts finish the open section, and a new
section starts after them. Without it, every payload byte continues the
open section; bytes with no open section are skipped. A table_id of 0xFF
is stuffing and ends the packet's sections. A section is 3 +
``section_length`` bytes. One longer than 1,024 bytes gives a kind-3
record and is skipped to its end.

A section with ``section_syntax_indicator`` set is checked by CRC-32
(polynomial 0x04C11DB7, initial value 0xFFFFFFFF, not reflected, no final
inversion; a good section leaves 0). A CRC error gives a kind-0 record. A
good section, or one without the syntax indicator, is counted in
``SECTIONS``. A good section that the filter tracks (``table_id`` and
``table_id_extension`` as ``FILTER_B`` gives, where ``FILTER_A`` enables
the match) and whose ``current_next_indicator`` is 1 is compared with the
context's last version. A first section, or a new version, gives a kind-1
record, and the version is stored.

While a context holds no section, the bytes of its open section are written
into its 1,024-byte buffer from byte 0. A tracked section with a new
version that was written whole is held until software releases it through
``CTX_RELEASE``, and nothing is written to a held buffer.

Two CRC engines of 64 bits a cycle serve the section that ends and the
section that starts in one beat.

In each beat the reassembler handles the section open at its start and one
section that starts in it. A section that lies wholly inside one beat and
ends before the beat's last byte makes the rest of that packet's payload be
skipped without a record, which only sections shorter than 8 bytes can
cause. A duplicate is dropped even when its discontinuity indicator is set;
a context with no packet since reset or since its filter was enabled accepts
any counter. A pointer field that reaches the end of the payload or beyond
lets the open section go on into the next packet, and no section starts in
that packet. When the bytes a pointer field counts end earlier, before the
open section is complete, that section is abandoned (reason 0). A section
with the syntax indicator and a ``section_length`` below 9 is a CRC error.
The kind-3 record is sent when the length bytes arrive, and the section is
then followed to its end without a check. A good tracked section with a new
version that was not written whole (the buffer was held when it began, or
one of its writes was dropped) gives a kind-2 record with reason 2 instead
of kind 1, and its version is not stored, so a later copy is reported and
held once software releases the buffer. A section that is not held may miss
its last partial word when the memory port is busy. Up to two sections give
records in a beat, the open section's first, and each gives one record, or a
kind-3 record followed by the kind-2 record of its abandon in that beat.
Header fields not yet received read as 0. Clearing a filter's enable clears that context's counter, open section
and stored version, but not its held flag, and the records of the rest of a
packet in flight at the ``APPLY`` that clears it are free. Changing an
enabled filter keeps its counter, open section and version. The tracking
reads ``FILTER_A`` bits 30 and 29 and ``FILTER_B`` when the section ends.
When the 8-record buffer is full, a further section record is dropped and
counted in ``SECTION_DROPPED`` (up to four in a cycle), while counters,
versions and held flags are still updated. A window access to a section
memory waits for a cycle with no traffic write to that macro, and after 16
cycles of waiting the window takes one cycle from the write queue.

PCR unit
--------

Each program has four state words and a 16-bin jitter histogram. A sample
is the PCR value P (27 MHz ticks, modulo M = 2^33 x 300) and T =
``tod_time[63:16]`` in ns, both taken when beat 1 is accepted, with the
packet's discontinuity indicator.

.. list-table::
   :header-rows: 1

   * - step
     - rule
   * - first sample
     - an unlocked program locks: P and T are stored, phase, frequency and
       drift are 0, no record
   * - intervals
     - dT = T - T_last modulo 2^48; ``repetition_error`` when dT exceeds
       40 ms; ``discontinuity_error`` when dT exceeds 100 ms and the
       discontinuity indicator is clear
   * - prediction
     - dP = P - P_last modulo M; dP_ns = (dP x 2427259) >> 16; advance = dT
       + ((dT x F) >>> 32); phase error e = phase + advance - dP_ns
   * - lock lost
     - dT of 2^30 or more, dP of 2^32 or more, or abs(e) of 2^20 or more:
       the program locks again on this sample with frequency 0, and
       ``lock_lost`` is flagged
   * - update
     - phase = e >>> 2; F' = F - 32e, saturated to 32 bits; drift = F' -
       F, saturated; ``accuracy_error`` when abs(e) > 500 ns;
       ``frequency_error`` when abs(F') > 128,849 (30 ppm) and abs(F) <=
       128,849, so only on entering the limit
   * - histogram
     - bin min(max(floor(e / 64) + 8, 0), 15) counts up, saturating at
       65,535
   * - record
     - a type-6 record when any error flag is set, with e saturated to 31
       bits

F is the frequency offset in units of 2^-32. The discontinuity indicator
is carried into the update step and used only by the 100 ms check in this
revision. With ``CTRL.absence_scan`` set, one locked program is checked
every 32 cycles in free cycles of the state memory, and one that has had
no sample for over 100 ms gets one type-7 record until its next sample.

A sample is measured when its header has a valid PCR field while
``CTRL.pcr_enable`` is set and the lookup gives a program. The state words
are read at P to P+3, the update results are registered at P+12, the words
are written at P+13 to P+16, and the histogram word is read at P+13 and
written at P+16. With a header no earlier than 24 cycles after the previous
one and 23 after its beat 1, the next loop's first read is at least 8 edges
after the last write-back. A first sample sets the sample count to 1 and
gives no record and no histogram count. A lock-lost sample stores phase,
frequency and drift as 0, sets neither ``accuracy_error`` nor
``frequency_error``, is not counted in the histogram, and carries the two
interval flags and the saturated phase error (0 when dT or dP was out of
range). The sample count counts every measured sample since the program
last locked from the unlocked state. The absence flags are kept in flops.
A type-7 record has tag, PID and bits 41:37 and 30:0 at 0. Window accesses
are served while no loop is active or starting.

A program that the lookup gives with ``lk_prog_fresh`` (released since its
last measured sample) is read as unlocked, so its sample is a first sample,
and the loop writes 0 to its four histogram words at P+13 to P+16, which a
first sample leaves free. At P+3 the unit tells the lookup, which clears the
stale mark unless the program is free again by then. The absence scan asks
the lookup for the stale mark of the program it checks and passes over a
stale program.

Event queue
-----------

Five sources (ingress, lookup, checker, section, PCR) each hold a record
until the round-robin arbiter takes it, one record a cycle. Every source
but the section reassembler makes at most one record in 24 cycles; the
section reassembler has its own buffer of 8 records. The queue holds
``EVQ_DEPTH`` records in flops.

``EVQ_DEPTH`` is 8, the smallest allowed depth, which brings the block
nearest the planned size. The arbiter grants a waiting source in every
cycle, whether the queue has room or not, so while ``evt_ready`` is low the
queue keeps 8 records and a record granted after that is dropped and
counted. With ``evt_ready`` high, records leave at one a cycle, as fast as
the arbiter grants them, so the queue fills only while ``evt_ready`` is
low. The largest burst of one packet slot is about 21 records in 24
cycles, of which 15 are section records.

``EVQ_DEPTH`` counts the output register that drives ``evt_data``; one
stage register between the arbiter and the queue is not counted. A record
is dropped only when the queue is full in the cycle it arrives and
``evt_data`` is not taken in that cycle. After a grant to source s, source
s+1 has priority. The count of records lost but not yet reported saturates
and is not cleared by ``COUNTER_CLEAR``.

APB register file
-----------------

A core-side access ends once the APB side has captured the acknowledge and
seen the core ready for the three following ``pclk`` cycles, so a core reset
that clears the response before it is read always gives ``apb_pslverr``. An
apply takes 7 or 8 wait states, as do counter and ``CTX_HELD`` reads and
``CTX_RELEASE`` and ``COUNTER_CLEAR`` writes, and a window access adds its
unit's service time. Writes of ``APPLY`` or ``COUNTER_CLEAR`` with bit 0
clear end at once with no effect. A ``PID_RELEASE`` write is held until the
lookup's sequencer has done or refused the release, and its result comes
back in bit 0 of the response word, so a refusal ends the access with
``apb_pslverr``. Reads of the write-only registers return 0, and writes to
the read-only ones are ignored, without an error. ``WIN_CMD`` decodes bits
1:0 alone, so a command of 0 or 3 ends with ``apb_pslverr``. The core
starts a request only while it is ready, sees ``presetn`` high, and has seen the request low since its
own reset and since ``presetn`` was last low. For two ``pclk`` cycles after
the APB reset ends, a core-side access waits instead of failing. The core
copies reset to the APB registers' reset values.

Floorplan
---------

The outline was fixed at RTL freeze from the synthesized netlist with every
flop counted as its scan version: 990,613 um2 of cells and 1,687,385 um2 of
macros over a utilization of 46% give a core of 5.82 mm2, which at 1.4:1 and
on the site and row grid is 2,855.04 x 2,037.42 um. The die adds 10.08 um
(whole Metal2 and Metal3 tracks) at each side and 11.34 um (three rows) at
the top and bottom, for 2,875.20 x 2,060.10 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,875.20 x 2,060.10 um
   * - core
     - (10.08, 11.34) to (2,865.12, 2,048.76) um
   * - utilization at the floorplan
     - 46.0%
   * - channel between the macros of a pair
     - 160 um
   * - pass-through street
     - 130 um, an exclusive placement region from the north to the south edge
   * - centre band between the macro rows
     - about 480 um

.. image:: layout.png
   :width: 720

The routed base at netlist freeze (run mend-2), as ``make final`` draws
it, reduced to 720 pixels wide.

The macros stand rotated, 191.34 um (118.78 um for the 256x64) wide and
784.48 um tall, in two rows against the north and south core edges. Each
row is made of facing pairs whose pins point into the channel between them,
where the wrapper registers sit. The north row holds, west to east, the
lookup ways, the street, checker bank 0 and section memories 0 and 1; the
south row the PCR state and histogram, the street, checker bank 1 and
section memories 2 and 3. The space left over is shared out equally west
of the first pair, between the checker and section pairs and east of the
last. The packet flow runs along the centre band from the ingress pins on
the west edge to the event pins on the east edge. The stage-1 registers of
the pass-through bus are placed at the north end of the street and stage 2
at the south end, under their pins.

Pins are placed by interface on the edge that faces the neighbor:
``ts_*``, ``tod_time``, ``clk`` and ``rst_n`` on the west edge, ``evt_*``
on the east edge, ``pt_i_*`` on the north and ``pt_o_*`` on the south edge
inside the street, and the APB, ``pclk``, ``presetn`` and test pins on the
south edge, the APB toward the south-east corner. Each pin stands where
``handoff/pin_order.txt`` puts it, which the top's floorplan takes, and the
buffer that placement gives each signal port is kept through the repairs
after it. Signals route on Metal2 to Metal5; Metal1 carries the rails and
pin access.

The grid has Metal1 rails, TopMetal1 straps of 2.2 um at a 75.6 um pitch
over the whole core (the block's supply pins), and over each macro Metal5
straps of 2.0 um at an 80 um pitch with TopMetal1 straps placed from the
macro's own supply pins, so that both its periphery and array bars are
reached by stacked vias. No TopMetal2 is drawn. The IR analysis feeds the
TopMetal1 straps where the top's TopMetal2 straps cross them, at 75.6 um,
with the two nets interleaved at half a pitch.

The mouth of each pair's channel, 40 um on either side of the macros' inner
edge and across their keep-outs, is a placement blockage. The buffers that
repair put there had left the vertical edges at the macros' corners one
track over capacity after the repair at global routing. With that, and
0.20 of Metal2 and 0.05 of Metal4 kept free by the global router, the
global route has no overflow after repair. With more of either kept, one
to four vertical edges at the lower pins of checker bank 0's memories,
where their write data and mask registers meet the pair's read data
registers, stayed one track over.

Spare cells for ECOs are placed after global placement, in groups of 13
gates (NAND2, NOR2, inverters, AND2, OR2, XOR2, MUX2, A21OI, O21AI and a
buffer) with their inputs tied low, one group in each 300 um bin of the
core that holds placed logic and one scan flop in every fourth group. Six
more groups, each with a flop, stand beside the PCR loop update and six
beside the register file, which the planned ECOs change. Their names begin
with ``spare_``. The gates are kept from repair; the flops are left free,
since the tree builder refuses a kept flop, and their clock pins stay tied
until an ECO uses them.

Clock tree
----------

One tree serves ``clk`` from the west edge and one ``pclk`` from the south
edge, with at most 8 sinks on any clock net. The tree is built of the
kit's two largest buffers, with repeaters up to 800 um apart and a skew
bound of 0.15 ns. Before it is built, each clock gate is moved to the
centre of the registers that it clocks, so that its branch starts beside
them. Left where synthesis logic had pulled them, the gates stood 130 um
from their registers on average and 450 um at most, and a tree of mixed
inverters and small cells with repeaters every 151 um took 24 to 32 cells
and 3.2 ns from the pin to the farthest registers. The last setup steps of
repair may not skew the clock on purpose.

.. list-table:: Tree targets at the slow corner, on register and macro clock pins
   :header-rows: 1

   * - item
     - target
   * - insertion delay, ``clk`` and ``pclk``
     - 2.3 ns or less
   * - skew among registers
     - 0.25 ns or less
   * - memory lead, clock pin ahead of the mean of the wrapper's registers
     - 1.0 +/- 0.1 ns

The targets are judged on the signed-off extraction: the parasitics that
the sign-off run extracts from the final layout at the slow corner, with
the signed-off constraints and their 5% derates, one corner in a session,
and an ideal clock edge at the clock port. Each arrival is taken midway
between its early and late value. The sign-off command's own arrival
figures add 0.42 ns at the slow corner for the port's ``sg13g2_buf_2``
driving cell, which drives the clock net in 0.28 ns and gives the first
tree buffer a slower edge. That is the same for every register, so its
skew is the same (0.184 ns). The flow's report on its own nominal extraction reads
up to 0.03 ns more skew and 0.01 to 0.11 ns less memory lead, and it is the
one that the tree is built on. The base gives the following on the judging
measurement (``make check-trees``, signoff-14).

.. list-table:: Tree of the base at the slow corner, signed-off extraction
   :header-rows: 1

   * - item
     - ``clk``
     - ``pclk``
   * - registers
     - 11,365
     - 1,121
   * - arrival, min to max
     - 1.908 to 2.092 ns
     - 1.387 to 1.467 ns
   * - skew among registers
     - 0.184 ns
     - 0.080 ns
   * - memory leads
     - 0.995 to 1.096 ns
     -

The SRAM clock pins are taken off before the tree is built, and then each
is hung on its own branch. The branch leaves the tree's net through a tap
buffer at that net's pin nearest the memory, runs through a repeater every
1,000 um to a trim cell (a buffer or a delay cell) and a buffer beside the
clock pin. Walking up the tree from the memory's enable register, the net
and trim cell that come nearest a lead of 1.0 ns are taken. Every tap hung
later slows the registers behind its net, so once all branches hang each
is chosen a second time against its registers' arrival with every other
branch in place. The lead covers most of the macros' input hold (up to
1.05 ns on DIN and BM) and widens the read margin by the same amount.

The scan enable and the two synchronized resets reach up to 12,700 pins.
Their trees are built after placement as planned trees: the pins are cut
into groups of 8 across the longer side, level by level, with a buffer at
the centre of each group, one buffer over the last groups, and a driver
beside the port or the synchronizer. That is at most 8 nets from the pin
to a register. The trees are kept from later repair, which had made the
scan enable a chain of 3,371 buffers in 32 levels.

Size
----

The plan's 31,000 cells were an estimate made before any RTL. The planned
size below replaces it with the synthesis of the RTL that netlist freeze
took, unit by unit, so that later growth shows against a measured figure.
Synthesis is checked against this table, within 10% for each unit (20 cells
for the smallest) and 5% in total. Spare cells, buffers added by the layout
and the clock tree are not counted.

.. list-table:: Planned size per unit, from the synthesis at netlist freeze
   :header-rows: 1
   :widths: 14 10 10 66

   * - unit
     - estimate
     - planned
     - where the cells go
   * - ``u_section``
     - 9,000
     - 15,373
     - 4,677 registers. Each of the 16 contexts keeps its filter, continuity
       counter, version and alignment state in flops, the alignment saves up
       to seven bytes of the previous beat, and the 8-record buffer holds 64
       bits a record. The estimate counted the filters and the two CRC
       engines but not the per-context state.
   * - ``u_pcr``
     - 6,000
     - 7,395
     - The loop update's multiply and 48-bit saturating sums, and the
       absence scan over 64 programs.
   * - ``u_regs``
     - 2,500
     - 4,861
     - 2,219 registers. The 915 bits of applied registers (16 filter pairs
       and 8 mandatory entries among them) are held twice, on the ``pclk``
       side and as the core's copies.
   * - ``u_check``
     - 4,500
     - 3,890
     -
   * - ``u_lookup``
     - 2,500
     - 3,544
     - The sequencer that creates and releases slots, the free list of 16
       slots and the program mask.
   * - ``u_evq``
     - 3,500
     - 2,821
     - ``EVQ_DEPTH`` 8 against the 16 of the estimate.
   * - ``u_ingress``
     - 1,500
     - 2,252
     - The two-entry buffer of 64-bit beats and the PCR base multiply by 300.
   * - ``u_passthru``
     - 400
     - 290
     -
   * - ``(top)``
     - 0
     - 878
     - Handshakes of the sequencer between the lookup, the checker and the PCR
       unit, and ties.
   * - ``u_core_rst``
     - 0
     - 3
     - The estimate's 500 cells of wrappers are counted in their units.
   * - ``u_apb_rst``
     - 0
     - 4
     -

RTL freeze
----------

The RTL was frozen at the commit that bounded the event queue's indices,
with ``EVQ_DEPTH`` 8 and 37,739 synthesized cells (35,384 without buffers
and ties) plus the 12 macros. The outline never changes after it. Later RTL
changes need a reason from a report, a review or a failing test. Those made
since are the review's cases R1 and R6 (mandatory slots, slot release), the
counter of section records dropped by the section unit's own buffer, and the
kit multiplexer in the reset synchronizers.

Netlist freeze
--------------

The netlist is frozen on the layout of run mend-2, built from the mended
RTL: 42,194 synthesized cells (12,486 registers) and, after the trees,
repair and spare cells, 56,427 standard cells (1,050 of them spare cells
and their ties) besides fill, antenna diodes and the 12 macros. ECOs start
from that routed database, and their start check holds it to the sha256
sums that the ECO flow keeps (the GDS's creation dates left out). A second
build from the committed files at 4 threads gave the same placed and
clock-tree databases.

.. list-table:: Netlist-freeze database
   :header-rows: 1

   * - file
     - sha256
   * - ``6_final.odb``
     - ``48ee1a51d163994f661fa556747fec30493179e21ebfdf66521c565d75fd91c5``
   * - ``6_final.def``
     - ``e3221529eaa954d83f6d63b041ea0e208c1aa50d792037eaadefebf6b56ac893``
   * - ``6_final.v``
     - ``70b11ee302854c531c0a4237a71b0ca5960c227bd44ef4eb3268d82becd60093``
   * - ``6_final.gds``, dates left out
     - ``a9157242c461b359db1b7e3454de9918a00338022ade6bae8f0ff26a1d8eb3e0``

Unit interfaces
---------------

Every core unit has ``clk``, ``rst_n`` (the synchronized core reset) and
``scan_en`` for its clock gates. Signals named ``cfg_*`` are the core's
copies of the applied registers, and change only when ``APPLY`` loads them.

.. list-table:: Header launch, from ``tsa_ingress``, valid in cycle 0
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``hdr_valid``
     - 1
     - one cycle per launched header
   * - ``hdr_tag``, ``hdr_pid``
     - 4, 13
     - stream and PID
   * - ``hdr_tei``, ``hdr_pusi``
     - 1, 1
     - transport error and payload unit start indicators
   * - ``hdr_tsc``, ``hdr_afc``, ``hdr_cc``
     - 2, 2, 4
     - scrambling control, adaptation field control, continuity counter
   * - ``hdr_disc``
     - 1
     - discontinuity indicator (0 without adaptation field flags)
   * - ``hdr_pcr``
     - 1
     - the packet carries a valid PCR field
   * - ``hdr_time``
     - 64
     - ``tod_time`` when beat 0 was accepted

.. list-table:: PCR sample, from ``tsa_ingress``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``pcr_valid``
     - 1
     - one cycle, two cycles after beat 1 of a PCR packet was accepted,
       since the multiply by 300 has a cycle of its own
   * - ``pcr_value``
     - 42
     - base x 300 + extension
   * - ``pcr_time``
     - 64
     - ``tod_time`` when beat 1 was accepted
   * - ``pcr_disc``
     - 1
     - discontinuity indicator
   * - ``pcr_drop``
     - 1
     - one cycle, a PCR packet ended before beat 1

.. list-table:: Payload, from ``tsa_ingress``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``pay_valid``
     - 1
     - a beat of the current packet, beats 0 to 23 in order
   * - ``pay_data``
     - 64
     - the beat as received
   * - ``pay_beat``
     - 5
     - beat number
   * - ``pay_start``
     - 8
     - byte offset of the payload in the packet, 188 for none, valid from
       the header on
   * - ``pay_end``
     - 1
     - one cycle after the last beat of a packet, with ``pay_abort`` set if
       the packet was malformed

.. list-table:: Lookup result, from ``tsa_pid_lookup``, valid in cycle 3
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``lk_valid``
     - 1
     - one cycle per header
   * - ``lk_slot``
     - 10
     - slot
   * - ``lk_new``
     - 1
     - the slot was taken by this packet
   * - ``lk_refused``
     - 1
     - no slot (refused, or TEI on a miss)
   * - ``lk_prog_valid``, ``lk_prog``
     - 1, 6
     - the packet's PCR program
   * - ``lk_prog_fresh``
     - 1
     - in cycle 4, the program was released since its last measured sample

.. list-table:: Record source, one per unit, to ``tsa_event_queue``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``*_rec_valid``
     - 1
     - a record is offered, held until taken
   * - ``*_rec_ready``
     - 1
     - the arbiter takes it at this edge
   * - ``*_rec_data``
     - 64
     - the record

.. list-table:: Memory window, one per unit with memories
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``win_valid``
     - 1
     - a window access is requested, held until ``win_ack``
   * - ``win_write``
     - 1
     - write
   * - ``win_sel``
     - 2
     - the unit's macro, in the order of the interface document
   * - ``win_addr``
     - 9
     - word
   * - ``win_wdata``
     - 64
     - write data
   * - ``win_ack``
     - 1
     - one cycle, the access is done
   * - ``win_rdata``
     - 64
     - read data, valid with ``win_ack``

.. list-table:: Creation, release and scan, between ``tsa_pid_lookup``, ``tsa_pid_check``, ``tsa_pcr`` and ``tsa_apb_regs``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cfg_apply``
     - 1
     - one cycle after an apply has loaded the core copies
   * - ``pid_release_valid``, ``pid_release_key``
     - 1, 17
     - a ``PID_RELEASE`` command, held until ``pid_release_ack``
   * - ``pid_release_ack``, ``pid_release_error``
     - 1, 1
     - one cycle, the command is done or refused
   * - ``place_valid``, ``place_slot``, ``place_tag``, ``place_pid``
     - 1, 10, 4, 13
     - the held place of the scan and its key
   * - ``place_done``
     - 1
     - one cycle, the checker has stepped the held place
   * - ``scan_release``, ``scan_release_absent``
     - 1, 1
     - the step found the slot due for release, held until
       ``scan_release_done``
   * - ``seq_busy``
     - 1
     - a sequencer operation or a created slot's write is in flight
   * - ``create_valid``, ``create_slot``
     - 1, 10
     - one cycle, write the created slot's words
   * - ``notice_valid``, ``notice_taken``
     - 1, 1
     - a type-4 record from the sequencer (``notice_slot``, ``notice_tag``,
       ``notice_pid``, ``notice_absent``, ``notice_released``), held until
       taken
   * - ``fresh_done``, ``fresh_program``
     - 1, 6
     - one cycle, a loop has started a stale program
   * - ``stale_program``, ``stale``
     - 6, 1
     - the PCR scan's program and its stale mark

Counters leave each unit as 32-bit buses (``cnt_*``), cleared by a one-cycle
``cnt_clear``. The lookup and PCR units raise ``init_done`` when their
table clear ends; ``core_ready`` is the registered AND of both, and gates
``ts_ready``.

143 MHz speed grade
-------------------

The grade carries revision 3's function (``CTRL`` bits 4 and 5 included)
with ``clk`` at 7.00 ns (142.9 MHz), which at 24 cycles a packet carries
5.95 million packets a second. It keeps the base's outline, pins, pin order
and twelve memories, so the top's floorplan serves it unchanged, and is a
netlist and layout of its own. Its RTL is revision 3's with the timing patch
below, applied by ``make g143`` into ``build/g143``, and it is judged by
revision 3's bench as it stands. ``pclk`` stays at 20 ns and scan shift at
40 ns.

.. list-table:: Functional port budgets of the grade
   :header-rows: 1

   * - ports
     - edge
     - budget, in and out
   * - ``ts_*``
     - west
     - 2.80 ns
   * - ``tod_time``
     - west
     - 3.79 ns
   * - ``evt_*``
     - east
     - 3.13 ns
   * - ``pt_i_*``, ``pt_o_*``
     - north, south
     - 3.54 ns
   * - APB
     - south
     - 9.0 ns on ``pclk``
   * - other ports
     -
     - 2.80 ns

The budgets are the 117.5 MHz ones scaled by 7.00/8.51 and rounded up to
10 ps, since the neighbours keep their share of the faster cycle. Every
``set_max_delay`` bound (resets, test mode, the crossings) is one core
period, 7.00 ns, in both modes.

Memory clock plan
~~~~~~~~~~~~~~~~~

A read costs the macro's clock-to-output in one cycle. The kit's Liberty
gives the following at the slow corner (1.08 V, 125 C) and the fast corner.

.. list-table:: Memory timing from the kit's Liberty
   :header-rows: 1

   * - macro
     - clock to output, slow
     - clock to output, fast
     - input setup, slow
     - input hold, slow
   * - 512x64
     - 6.31 to 6.73 ns
     - 2.32 to 2.48 ns
     - -0.20 to -1.27 ns
     - up to 1.22 ns (``A_DIN``, ``A_BM``), 1.38 ns (``A_ADDR``)
   * - 256x64
     - 5.04 to 5.46 ns
     - 
     - 
     - 

The ranges span the tables' slews and loads. A memory clocked with its
registers cannot be read into a register within 7.00 ns, so each memory's clock pin leads the mean of its wrapper's
registers. The lead L moves time from the input side (address, data,
enables into the macro, due at T - L) to the output side (the macro's data
into its read register, due at T + L). On the output side the late derate
takes the clock-to-output to 7.07 ns, and the scan flop's setup (0.37 to
0.55 ns) and the 0.26 ns uncertainty come on top, so a 512x64 needs a lead
of about 1.0 ns when its read register stands beside its data pin, and a
256x64 none. On the input side, placed with ideal leads of 1.5 ns, the
worst memory input had 3.4 ns of slack (the PCR state memory's write
enable) and the 512x64 inputs 4.0 ns or more. The lead is therefore set
well above the output side's need, where the tree can give it:

.. list-table:: Planned memory leads of the grade
   :header-rows: 1

   * - memories
     - lead
   * - lookup ways, checker banks, PCR state and histogram
     - 1.5 ns
   * - section memories 0 to 3
     - 1.2 ns

The section memories are 512x64 like the lookup and checker memories, so
they need the lead as much. They stand at the east end, farthest from the
tree's root, and the tree reached no more than about 1.25 ns there with
repeaters every 1,000 um, so their lead is planned lower. With their read
registers beside the data pins their read paths keep 0.41 ns of setup slack
on the signed-off extraction, against 0.86 to 0.95 ns for the other 512x64
memories at 1.5 ns, and 1.97 to 2.24 ns for the 256x64 PCR memories, which
would need none. The lead costs no hold: at the fast corner it shrinks to
0.42 to 0.68 ns, while the read path still has the macro's 2.32 ns or more,
and the worst read path hold slack is 1.05 ns. On the input side the lead
covers most of the macros' input hold, so no hold buffer is needed at a
memory input, as in the base; the worst memory input hold slack is 0.30 ns
at the slow corner and 0.13 ns at the fast one, on section memory mask
pins.

The tree gives the leads as follows. The register tree starts behind a
delay of about 0.5 ns at the slow corner (``sg13g2_dlygate4sd2_1`` and a
``sg13g2_buf_16`` beside the root), and two memory trunks (``sg13g2_buf_16``)
hang on the ``clk`` port's net ahead of it. Each memory's branch leaves the
net that comes nearest its planned lead, among the trunks, the port's net
and the register tree's nets, through a tap buffer, a repeater every 1,000
um, a trim cell and a buffer beside the clock pin. Repeaters every 400 um
were 0.3 ns slower. The constraints set the planned leads as ideal latencies
on the memories' clock pins until the tree is built, so placement sees them.

.. list-table:: Tree targets of the grade, slow corner, signed-off extraction
   :header-rows: 1

   * - item
     - target
   * - insertion delay, ``clk`` and ``pclk``
     - 3.2 ns or less
   * - skew among registers
     - 0.25 ns or less
   * - memory lead
     - the planned lead +/- 0.15 ns

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

The macros stand as in the base: the leads come from the tree, and each
pair already faces its pins to its wrapper registers in the channel. Every
signal pin is placed where the base's pin order puts it, on its layer.
After global placement each memory's read data registers are moved beside
their data pins, since the placer had put some up to 850 um away, where a
repair buffer then drove the wire in 0.71 ns. The reset and scan enable
trees start from ``sg13g2_buf_4`` leaves: in shift mode the reset runs from
the ``rst_n`` pin in the north-west corner to every flop within one core
period counted from the mean clock arrival. With the base's ``buf_2`` leaves,
whose last level took 0.58 ns, it missed recovery by 0.45 ns after the tree
in one run; the signed-off shift-mode recovery slack is now 0.71 ns. The port buffers are kept from repair, which
had removed those of ``ts_valid`` and ``evt_ready``. The global router keeps
0.20 of Metal2 free, against 0.30 in the base, since the channel of checker
bank 0 holds the read registers of both memories beside their write data
and mask registers.

RTL changes for timing
~~~~~~~~~~~~~~~~~~~~~~

Each change answers a path of a placed or routed run at 7.00 ns (run
g143-1), and each keeps every register, so no cycle budget moves.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - path
     - slack before
   * - ingress buffer entries load on an enable, not a clock gate
     - ``ts_data[60]`` through the push logic to
       ``u_ingress/g_entry[0].u_gate`` (a gate's clock pin is about 1 ns
       ahead of its registers)
     - -0.28 ns at global route
   * - ingress counters count on an enable, not a clock gate
     - ``ts_data[62]`` through ``count_event`` to
       ``u_ingress/g_counter[1].u_gate``
     - -0.75 ns after the tree
   * - the PCR update multiplies both 16-bit digits and then selects
     - ``u_pcr/u_update/multiply_step_q[0]`` through the digit select and
       the constant multiplier to ``step_sum_q[28]``
     - -0.20 ns after the tree

With the three, placed slack went from -0.31 to +0.12 ns. The grade's
final netlist is proved equal to its own RTL and to revision 3's RTL by the
equivalence check (``make g143-eqcheck``, ``make g143-rev3-eqcheck``), so
the patch changes no function.

Results of the grade
~~~~~~~~~~~~~~~~~~~~

The grade is signed off on the mended RTL (signoff-14): setup +0.103 ns at
7.00 ns and hold +0.034 ns. Its weakest paths pass cells that drive long
wires with slews near 1 ns, where the signed-off extraction at the slow
corner reads 1.12 times the nominal capacitance that the flow's extraction
uses and 0.88 times at the fast corner. The flow therefore runs
``flow/g143/timing_eco.tcl`` after detailed routing. It extracts once and
reads that extraction with the capacitance scaled as sign-off's corners do,
repairs every end under 0.1 ns at the slow corner, clock gate enables
included, with every other end left out, and gives a stronger driver to
each memory input whose slew passes 95% of the memories' limit of
0.595 ns. Only the changed cells move and only their nets reroute, in up to
three rounds. On the layout of mend-2 it repaired one end
(``u_section/u_align/crc_q[13]``) by one cell.

The memory branches are chosen twice (``flow/memory_branches.tcl``): the
first pass measures each memory's registers before the later taps load
their nets, and on the delay cell at the register tree's root four taps had
taken its delay from 0.35 to 0.78 ns, so that seven leads ended 0.02 to
0.40 ns over their plan. The second pass hangs no branch on the delay
cell's output and chooses each branch again with every other one in place.

.. list-table:: Tree of the grade at the slow corner, signed-off extraction
   :header-rows: 1

   * - item
     - ``clk``
     - ``pclk``
   * - registers
     - 11,367
     - 1,123
   * - insertion delay, at most
     - 2.433 ns
     - 1.687 ns
   * - skew among registers
     - 0.198 ns
     - 0.108 ns
   * - memory leads
     - 1.457 to 1.587 ns (planned 1.5), 1.184 to 1.288 ns (planned 1.2)
     -

Every lead lies within its plan, and the scan netlist fills 47.4% of the
outline at the floorplan, within the plan's 46.0 +/- 1.5%.

Size of the grade
~~~~~~~~~~~~~~~~~

The grade's synthesis at high effort, with its RTL patch, is its planned
size, and the grade's cell check holds it to this table as the base's is
held to its own (within 10% for each unit and 5% in total).

.. list-table:: Planned size per unit of the 143 MHz grade
   :header-rows: 1
   :widths: 14 10 10 66

   * - unit
     - base
     - planned
     - change
   * - ``u_section``
     - 15,373
     - 15,288
     - 
   * - ``u_pcr``
     - 7,395
     - 7,962
     - the second constant multiplier of the step sum
   * - ``u_regs``
     - 4,861
     - 4,850
     - 
   * - ``u_check``
     - 3,890
     - 3,888
     - 
   * - ``u_lookup``
     - 3,544
     - 3,502
     - 
   * - ``u_ingress``
     - 2,252
     - 2,866
     - the load enables of the two buffer entries (268 flops) and four counters
   * - ``u_evq``
     - 2,821
     - 2,803
     - 
   * - ``(top)``
     - 878
     - 938
     - 
   * - ``u_passthru``
     - 290
     - 290
     - 
   * - ``u_apb_rst``
     - 4
     - 4
     - 
   * - ``u_core_rst``
     - 3
     - 3
     - 

The total is 42,394 cells with 12,489 registers, 2.6% over the base's
41,311.

Low-power build
---------------

The low-power build, ``tsa_lp``, carries revision 3's function (``CTRL``
bits 4 and 5 included) at the base's 8.51 ns in the base's outline, pins,
pin order and twelve memories, so the top's floorplan serves it unchanged.
Its power on the bench's sustained workload, by the sign-off command's
power check in the functional mode at the typical corner over the whole
run, must be 24.3 mW or less, 15% below the base's 28.63 mW. Every other
target is the base's, and setup slack at the slow corner must stay at
+0.10 ns or more. Its RTL is revision 3's with the power patch below,
applied by ``make lp`` into ``build/lp``, and it is judged by revision 3's
bench as it stands.

Power of the base
~~~~~~~~~~~~~~~~~

The tables below come from the base's sign-off run of the mended RTL
(signoff-14), 29.41 mW; release 2.0's runs of the RTL before the mends had
28.63 mW (signoff-5, signoff-8, release-3). The power check runs the final netlist with its typical-corner
parasitics on the activity of the workload, simulated on that netlist:
3,001 packets in 73,412 cycles of ``clk``. Each unit's figure adds its own
instances, the branches of the tree behind its gates, its share of the tree
ahead of the gates (by the clock pins that each trunk buffer drives) and the
top-level buffers on its nets. Memory accesses count the cycles in which a
memory's read or write enable is high, and each access's energy is the
clock pin's internal power of the kit's typical Liberty under that access.

.. include:: power_base.rst

The figures in the paragraphs below are those of release 2.0's base
(release-3), on which the levers of the low-power build were chosen; the
tables above give the mended base's.

Nearly half of the power is the registers' own (13.17 mW). Registers behind
a gate are held off for 80 to 99% of their clocks, but two groups are
clocked on every cycle. The 290 pass-through registers load new data on
every cycle (3.04 mW, with 1.45 mW more in the buffers of their 1.9 mm
wires), and ``pt_o_*`` must follow ``pt_i_*`` in every cycle, so they are
not a lever. The other group is 912 registers that are clocked on nine
cycles of ten or more but change on fewer than one in twenty (4.50 mW):
flags of the 64 programs and 16 contexts, counters and control words that a
multiplexer holds. A scan flop costs about 5 uW from its clock pin alone at
117.5 MHz.

The clock tree takes 7.92 mW. The tree ahead of the gates, which runs on
every cycle, takes 5.53 mW, of which 3.88 mW is in its 189 leaf buffers of
the kit's 8x size, each driving seven register or gate clock pins on
average. The branches behind the gates take 2.02 mW.

The memories take 0.48 mW in all. The checker banks and lookup ways are
read about once a packet and written once or less, the section memories
seldom, so no access goes unused at a rate that matters (one needless
512x64 access a cycle would cost about 8 mW). The section reassembler's
per-beat stages are clocked on nearly every payload beat of every packet
(its prepare, track and own registers take 3.9 mW and its alignment logic
1.8 mW), although few packets of the workload carry sections.

Plan and measured savings
~~~~~~~~~~~~~~~~~~~~~~~~~

Only levers that the breakdown puts power behind were taken. Each was
judged on a routed layout by the sign-off command's power check
(``signoff run signoff/tsa_lp.toml --only power``), on the same workload.
Run lp-1 in the runs table records them.

.. list-table:: Levers of the low-power build
   :header-rows: 1
   :widths: 34 18 16 32

   * - lever
     - power behind it in the base
     - planned saving
     - measured saving, runs
   * - gates for the registers of the lookup, PCR, checker, ingress and
       event queue that are clocked every cycle and seldom change (367 bits)
     - 2.16 mW in the registers, and their trunk pins
     - 2.5 mW
     - 2.93 mW (lp3 to lp2)
   * - the same in the section reassembler (361 bits)
     - 2.27 mW in the registers, and their trunk pins
     - 2.5 mW
     - 2.46 mW (lp2 to lp5)
   * - the section path's per-beat stages held still on beats that it
       will not use
     - 3.9 mW in the stages' registers, 1.8 mW in the alignment logic,
       1.5 mW in their branches
     - 4 mW
     - 6.40 mW (lp5 to lp4)
   * - the tree's leaves: 4x buffers in place of 8x
     - 3.88 mW in the trunk's leaves
     - 1.5 mW
     - none: 1.40 mW more (lp6 to lp4), dropped
   * - the tree's leaves: the slew aim raised from 84 to 125 ps
     - 3.88 mW in the trunk's leaves
     - 1 mW
     - 1.27 mW (lp6 to lp7)
   * - memory accesses
     - 0.48 mW
     - none
     - not taken, no access goes unused at a rate that matters
   * - the pass-through stages
     - 4.49 mW
     - none
     - not taken, the bus must follow its input in every cycle

The 4x leaves could drive fewer pins each at the same slew aim, so the tree
took twice as many leaves and its trunk drew more. The first two gates add no
register and change no register's next state, so the gated RTL is proved
equal to revision 3's RTL. The held stages change what some registers hold
between packets, so they are judged by the locked bench.

Gates on registers that seldom change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group of registers that shares a load condition is clocked through a
``tsa_clock_gate`` with that condition as its enable and ``scan_en`` as its
test enable, so scan shift still clocks every register. Where the exact
condition is deep, the enable is a wider condition from registers that
covers it. Vectors that are set and cleared bit by bit (the programs'
absent, stale and free flags, the contexts' continuity and version fields)
share one gate per vector with the OR of the bit conditions. The largest
groups are listed here.

.. list-table:: Largest gated register groups
   :header-rows: 1

   * - unit
     - registers
     - bits
     - enable
   * - lookup
     - free program mask, programs in use
     - 71
     - a PCR result in stage 3, or a program release
   * - lookup
     - stale marks
     - 64
     - a program release, or a fresh sample from the PCR unit
   * - PCR
     - absent flags
     - 64
     - an absence decision or a loop result
   * - section verdict
     - versions
     - 80
     - a completed section
   * - section verdict
     - section and CRC error counters
     - 64
     - a counter clear or a completed section
   * - section
     - continuity counters and their known flags
     - 80
     - an eligible header, or a context being disabled
   * - checker
     - time of day
     - 24
     - the sampled ``tod_time`` differs from the register

Three enables are later in the cycle than the rest: the checker's time of
day compares ``tod_time`` within the cycle (input budget 4.6 ns), the event
queue's entry valid flags read ``evt_ready``, and the section store's and
records' counters follow the verdict's write logic. Their gates' setup is
checked at placement and at sign-off with the rest.

Held section stages
~~~~~~~~~~~~~~~~~~~

The section path's per-beat stages were clocked on nearly every payload
beat of every packet. In the build, the beat register takes beat 0 of every
packet (in the cycle of ``hdr_valid``) and later beats only when the
packet's header was eligible for a section context. The prepare stage's
lanes and its finish register load only for eligible packets, and the
tracker's output registers load only at a slot start or on beats of an
active slot. Between such beats these registers hold their last value where
revision 3 loaded data that no later stage reads: beat data after beat 0 of
an ineligible packet, the prepare lanes, and the tracker's byte counts,
shifts and offsets while no slot is active. No cycle budget changes: the
verdict still comes 11 cycles after the header beat and a packet every 24
cycles.


Size of the low-power build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build's synthesis with both patches is its planned size, and its cell
check holds it to this table as the base's is held to its own.

.. list-table:: Planned size per unit of the low-power build
   :header-rows: 1
   :widths: 14 10 10 66

   * - unit
     - base
     - planned
     - change
   * - ``u_section``
     - 15,373
     - 15,497
     - gates and enables of 361 register bits; the held stages
   * - ``u_pcr``
     - 7,395
     - 7,437
     - gates and enables of 109 register bits
   * - ``u_regs``
     - 4,861
     - 4,927
     - 
   * - ``u_check``
     - 3,890
     - 3,922
     - gates and enables of 48 register bits
   * - ``u_lookup``
     - 3,544
     - 3,565
     - gates and enables of 196 register bits
   * - ``u_ingress``
     - 2,252
     - 2,218
     - gate of 3 register bits
   * - ``u_evq``
     - 2,821
     - 2,852
     - gates of 11 register bits
   * - ``(top)``
     - 878
     - 968
     - 
   * - ``u_passthru``
     - 290
     - 290
     - 
   * - ``u_apb_rst``
     - 4
     - 4
     - 
   * - ``u_core_rst``
     - 3
     - 3
     - 

The total is 41,683 cells with 12,489 registers, 0.9% over the base's
41,311.

Clock tree of the low-power build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build keeps the base's tree plan and targets: the kit's two largest
buffers, at most 8 sinks on any clock net, repeaters up to 800 um apart, a
skew bound of 0.15 ns, memory branches that lead their registers by
1.0 +/- 0.1 ns, insertion delay of 2.3 ns or less and skew of 0.25 ns or
less at the slow corner. Its leaves aim at a slew of 125 ps at the slow
corner instead of 84 ps, so each leaf buffer gathers its eight pins over a
wider area and the trunk ahead of the gates needs fewer of them. Its
memory branches aim at 0.95 ns, which takes off the mean 0.048 ns by which
the signed-off leads of a layout aimed at 1.0 ns exceeded the flow's
reading (run mend-2). The clock ports' root buffers are moved beside their
pins once the tree is built.

.. list-table:: Tree of the low-power build at the slow corner, signed-off extraction
   :header-rows: 1

   * - item
     - ``clk``
     - ``pclk``
   * - registers
     - 11,367
     - 1,123
   * - insertion delay, at most
     - 2.034 ns
     - 1.687 ns
   * - skew among registers
     - 0.220 ns
     - 0.094 ns
   * - memory leads
     - 0.943 to 1.045 ns
     -

Every target of the plan is met.

Results of the low-power build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build's whole sign-off run ends in ``SIGNOFF PASS`` with +0.557 ns of
setup slack at the slow corner and +0.047 ns of hold slack at the fast one,
a static IR drop of 0.31% and 16.52 mW on the workload, 44% below the
base's 29.41 mW (signoff-14). The recovered power cost no slack: the base
signed off with +0.370 ns. The tables below come from that run.

.. include:: power_lp.rst

On release 2.0's layouts the pass-through bus was the largest consumer
(4.43 mW with its buffers) and the trunk of the ``clk`` tree ahead of the
gates the second (3.70 mW); the registers' own power fell from 13.17 to
6.57 mW, and the section reassembler's from 10.79 to 2.73 mW. On the
mended RTL the registers take 6.55 mW against the base's 13.23 mW
(signoff-14).

Compact derivative
------------------

The compact derivative, ``tsa_compact``, is the low-power build's netlist
function and power in a new outline of at most three quarters of the base's
area, for a smaller chip. It keeps the twelve memories, ``clk`` at 8.51 ns,
the base's port budgets and every other target of the low-power build. Its
pins stay on the base's edges, by interface, at new positions and in a new
order. Its RTL is the low-power build's as it stands, applied by ``make
compact`` into ``build/compact``, and it is judged by the same bench.

.. list-table:: Targets of the compact derivative
   :header-rows: 1

   * - item
     - target
   * - die area
     - 4,442,400 um2 or less (75% of the base's 5,923,200 um2)
   * - outline
     - a rectangle on the site and row grid, from 1:1 to 1.4:1 wide
   * - power on the workload, functional mode, typical corner, whole run
     - 17.4 mW or less (the low-power build's 16.59 mW plus 5%)
   * - setup slack at the slow corner
     - +0.10 ns or more
   * - port cells
     - every port's first or last cell within 100 um of its pin
   * - static IR drop
     - 3% of the supply or less on each rail
   * - everything else
     - as the base and the low-power build

Outline
~~~~~~~

The outline follows from the measured area of the low-power build. Its
synthesized netlist, with every flop counted as its scan version, has
1,060,816 um2 of cells. Its layout added the clock tree, the repair buffers,
the spare cells and the buffer trees of ``scan_en`` and the resets, for
1,233,585 um2 after the tree (16% more). The memories cover 1,687,385 um2,
and each keeps a halo of 10 um free of rows. The street for the
pass-through bus takes 130 um across the whole height and holds few cells.

The die adds 10.08 um at each side and 11.34 um at the top and bottom, as
the base's, and the core lies on the site and row grid. Rectangles within
4,442,400 um2 run from nearly square (2,200.80 x 2,018.52 um) to 1.4:1
(2,480.64 x 1,780.38 um, with the core also within 1.4:1). Two memory
columns of 784.48 um leave the band between them the core's width less
1,568.96 um and the strips beside them, and each column's three channels
share its height less its memories. The derivative takes 2,433.12 x 1,825.74 um, within 156 um2
of the limit.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,433.12 x 1,825.74 um, 4,442,244 um2, 1.333:1
   * - core
     - (10.08, 11.34) to (2,423.04, 1,814.40) um, 2,412.96 x 1,803.06 um
   * - cells and memories over the core at the floorplan
     - 63.2%
   * - cells and memories over the core after the tree, planned
     - 67.2%

Against the 1.4:1 rectangle it gives each channel 15 um more height and the
band 47.5 um less width, and against the taller 2,345.76 x 1,893.78 um one
23 um less channel and 87.4 um more band. The
first placements put the logic in the band and in the west channels, and
the few overflows of their global routes stood at the channels' mouths,
so neither the band's width nor the channels' height was given up further.

Arrangement of the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories lie flat (784.48 um wide, 191.34 um or 118.78 um tall), as
drawn, in two columns, one against the west core edge and one 40 um off
the east edge. Their pins are all on one long edge, so each column is made
of pairs whose pin edges face each other across a horizontal channel, and
pairs meet back to back, 10 um apart. The upper memory of a pair stands as
drawn (R0, pins south), the lower one mirrored (MX, pins north), so that
each data bit of one faces the same bit of the other. The pin edges are
reached on Metal2 from the channel, in the memories' own direction, and the
channels carry the wires to the band on Metal3 and Metal5.

.. list-table:: Memory columns, north to south
   :header-rows: 1

   * - column
     - pair
     - memories
     - channel
   * - west
     - PID lookup
     - ``u_lookup_way0`` (R0), ``u_lookup_way1`` (MX)
     - 211.67 um
   * - west
     - section contexts 8 to 15
     - ``u_section_ram2`` (R0), ``u_section_ram3`` (MX)
     - 211.67 um
   * - west
     - checker bank 0
     - ``u_check_bank0_lo`` (R0), ``u_check_bank0_hi`` (MX)
     - 211.67 um
   * - east
     - section contexts 0 to 7
     - ``u_section_ram0`` (R0), ``u_section_ram1`` (MX)
     - 260.04 um
   * - east
     - PCR unit
     - ``u_pcr_state`` (R0), ``u_pcr_hist`` (MX)
     - 260.04 um
   * - east
     - checker bank 1
     - ``u_check_bank1_lo`` (R0), ``u_check_bank1_hi`` (MX)
     - 260.04 um

Each memory has 204 wrapper registers at its pin edge (64 read data, 64
write data, 64 mask bits, the address and the enables). They are placed by
script before global placement, in the rows along their memory's pin edge
under their own pins, the registers of one data bit above each other, seven
rows or 26.5 um deep, and held there until global placement ends. Left to
the placer, the section memories' registers had followed their logic into
the band, up to 800 um from their pins, on a read path that has about
1.2 ns for wire, setup and skew. A pair leaves about 410 nets toward its
logic, which take 45% of the horizontal tracks across a 211.67 um channel's
mouth (456 on Metal3 and 456 on Metal5). Along the pin edge each data bit
has about 12 um, or 25 Metal2 tracks, for its pin's wire.

The logic of the lookup, PCR and checker units follows their memories into
the channels, and the section unit's logic stays in the band with the
ingress and the event queue (run compact-1). With the three logic-carrying
pairs in one column, the first plan's, that column's channels filled to the
placer's density and overflowed at their mouths while the other column's
held their registers alone. The pairs are therefore split: the lookup and
checker bank 0 in the west column with the section memories for contexts 8
to 15, the PCR pair with checker bank 1 and the section memories for
contexts 0 to 7 in the east, whose small PCR memories give that column's
channels 48 um more height. The middle 70 um of every east channel is a
soft blockage that the placer keeps clear for the wires that leave the
channel, and that legalization may still use. The west channels hold only
their wrapper registers and port cells: their whole height is a soft
blockage, since open to the placer they took 39 to 41% of their rows
against the plan's 35%, and lookup logic that spread into the section
channel wired past two memories along the die's west edge, where one
vertical edge stayed a track over. The memories keep placement halos of
10 um, the rows' keep-out, where the kit's 40 um halos took 40 um along each
column and at each channel's memory edges from the placer and filled the
band to 74 to 77% at placement (run mend-2).

The inner mouth of each channel is a placement blockage 40 um deep on both
sides of the column's edge, across the halos, and on the band's side it
reaches 40 um past the memories' corners, where the wires that leave the
channel turn along the column, so that buffers do not crowd them there.
The outer mouths keep their rows for the port cells. The wires between the
east channels' outer mouths run beside the column on Metal2 and Metal4,
which the memories block, so the east column stands 40 um off the core's
edge and that strip holds no cells. Flush with the edge, and 20 or 30 um
off it, one to five vertical edges there stayed a track over after the
repair at global routing.

Packet flow and regions
~~~~~~~~~~~~~~~~~~~~~~~

The band between the columns is 803.8 um wide. The packet flow enters at
the west edge into the lookup channel's mouth, crosses the band to the
checker and PCR logic in the east channels and the section logic in the
band, and leaves from the event queue, which settles in the mouth of the
section memories' east channel beside the event pins. The street stands
280 um east of the west column, from x = 1,075.20 to 1,205.28 um, so that
the band's east part, which takes the logic that leaves the PCR and checker
bank 1 channels, has 384 um. With the street in the band's middle that part
held 64%, and one edge beside a mouth's corner stayed full after repair. At
300 um four edges at the PCR channel's west mouth stayed a track over.

.. list-table:: Regions and density on the final layout (signoff-14), every placed cell but fill counted
   :header-rows: 1

   * - region
     - rows
     - cells
     - planned density
   * - west channels (lookup, sections 8 to 15, checker bank 0)
     - 145,301 um2 each
     - their wrapper registers and port cells, 23.5 to 24.6%
     - 12 to 35%
   * - east channels (sections 0 to 7, PCR, checker bank 1)
     - 183,851 to 186,816 um2
     - PCR and checker logic, the event queue, 55.4 to **59.3%**
     - 30 to 55%
   * - band, west part (270 um)
     - 492,206 um2
     - lookup, ingress, section, register file, 64.5%
     - 45 to 70%
   * - band, east part (384 um)
     - 698,592 um2
     - section, checker, register file, **72.5%**
     - 45 to 70%
   * - street (130 um)
     - 234,542 um2
     - pass-through stages and their buffers, 10.4%
     - 5 to 15%

The planned densities follow the first placements, which showed where the
connectivity puts each unit's logic (run compact-1). Density is measured on
the final layout, fill cells left out, over each region's rows and in bins
of 100 um, and no bin outside the street should exceed 80%.

Pass-through street
~~~~~~~~~~~~~~~~~~~

The street is an exclusive placement region 130.08 um wide from the north
to the south core edge. Stage 1 sits at the north end and stage 2 at the
south end, each in six columns of 25 rows, and the ``pt_*`` pins stand one
Metal2 track apart inside it, ``pt_i_*`` over ``pt_o_*``. The street has
271 Metal2 and 271 Metal4 tracks for the 145 bits between the stages, and
their 1,803 um wire has a full cycle, as the base's 2,037 um had. The flow
buffers every port, and the port-buffer step places each port's first or
last cell beside its pin, so a stage flop is never a port's own cell.

Pins
~~~~

Each group is spread on whole tracks over the rows of its span, the first
pin at the north or west end.

.. list-table:: Pins of the compact derivative
   :header-rows: 1

   * - edge
     - pins
     - where
     - layer, first pin, pitch
   * - west
     - ``ts_valid``, ``ts_ready``, ``ts_sop``, ``ts_eop``, ``ts_tag``,
       ``ts_data`` (72)
     - the lookup channel's mouth
     - Metal3, y = 1,606.50 um, 2.52 um
   * - west
     - ``clk``, ``rst_n``
     - the middle of the west column's middle channel
     - Metal3, y = 917.70 um, 9.66 um
   * - west
     - ``tod_time`` (64)
     - checker bank 0's channel mouth
     - Metal3, y = 401.10 um, 2.94 um
   * - east
     - ``evt_valid``, ``evt_ready``, ``evt_data`` (66)
     - the mouth of the east column's north channel
     - Metal3, y = 1,601.88 um, 3.36 um
   * - north
     - ``pt_i_*`` (145)
     - inside the street
     - Metal2, 0.48 um
   * - south
     - ``pt_o_*`` (145)
     - inside the street, under ``pt_i_*``
     - Metal2, 0.48 um
   * - south
     - ``test_mode``, ``scan_en``, then ``scan_in`` and ``scan_out`` by
       chain (34)
     - the band west of the street
     - Metal2, x = 818.40 um, 7.68 um
   * - south
     - ``pclk``, ``presetn``, the APB handshake, ``apb_paddr``,
       ``apb_pwdata``, ``apb_prdata`` (83)
     - the band east of the street
     - Metal2, x = 1,259.52 um, 3.84 um

No pin stands against a memory, so each port's cell can sit within 100 um
of its pin. The pin order is written from the layout into
``handoff/compact/pin_order.txt``, and the port budgets are the base's.

Power grid
~~~~~~~~~~

The core grid is the base's: Metal1 rails and TopMetal1 straps of 2.2 um
at a 75.6 um pitch, the block's supply pins. Flat memories have their
Metal4 supply bars upright, parallel to the TopMetal1 straps, so each
memory gets its own grid of Metal5 straps, 2.0 um wide, VDD and VSS in
turn 40 um apart. The first VDD strap lies 18 um above the memory's
lower edge, so that VDD straps at 19, 99 and 179 um (centres) cross the
periphery bars, which lie within 38.8 um of the pin edge, and the array
bars beyond 45.5 um, for both sizes drawn or mirrored. VSS bars span the
whole height. The floorplan check finds a VDD strap within 38.8 um of each
memory's pin edge. Vias join the bars to the straps and the
straps to every TopMetal1 strap above them. The top feeds the TopMetal1
straps from TopMetal2 at 75.6 um, and those crossings are the IR
analysis's sources. The block draws the low-power build's current over a
core a quarter smaller, with sources on the same 75.6 um grid, so the drop
is expected near the low-power build's 0.23%, well inside 3%.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the west edge, in the mouth of the west
column's middle channel, and ``pclk`` on the south edge beside the APB
pins. The farthest ``clk`` sinks are the east column's corner registers,
about 2,400 um east and 900 um north or south of the pin. The tree keeps
the low-power build's plan: the kit's two largest buffers, repeaters up to
800 um apart, leaves of at most 8 pins aimed at 125 ps, memory branches
that lead their wrapper registers, and the clock ports' root buffers beside
their pins. Its skew bound is 0.10 ns, since at the low-power build's
0.15 ns the first routed tree's signed-off skew was 0.271 ns.

With the west channels closed to the placer, the wrapper registers of
section memories 2 and 3 sit alone on five short leaf nets beside their
pins and arrive about 0.04 ns before the rest of the tree once routed,
which the tree's estimate does not show (skew 0.160 ns at the tree, 0.278 ns
signed off). After routing, a leaf buffer whose every register lies more
than 0.23 ns under the latest register on the flow's extraction scaled as
sign-off's slow corner takes the shortest delay cell that lifts its
registers over that floor and keeps them under the latest
(``flow/compact/tree_eco.tcl``); the five buffers became
``sg13g2_dlygate4sd1_1`` in their places, and only their six nets were
rerouted. A weaker buffer does not serve, since it unloads the net above it
and its registers arrive earlier still.

The flow's estimates and extraction take the technology LEF's cut
resistances and scale each corner's capacitance as sign-off does
(``flow/parasitics.tcl``), from the comparison of the two extractions on
the low-power build's clock nets (run tree-2). The branch builder still
trims each memory's branch on the placement estimate, from which the
routed tree departs: the registers' side gains less than a branch of wire
and buffers, and more than a branch of delay cells. Each branch therefore
aims at the plan's lead less what its signed-off lead gained over the
builder's on the first routed layout of this floorplan
(``flow/compact/memory_leads.tcl``, written by ``scripts/lead_aims.py``
from the tables of run compact-1), 0.82 to 1.09 ns.

.. list-table:: Tree targets, slow corner, signed-off extraction
   :header-rows: 1

   * - item
     - target
   * - insertion delay, ``clk`` and ``pclk``
     - 2.3 ns or less
   * - skew among registers
     - 0.25 ns or less
   * - memory lead
     - 1.0 +/- 0.1 ns

Test and spare cells
~~~~~~~~~~~~~~~~~~~~

Scan, spare cells and the trees of ``scan_en`` and the resets follow the
base's plan on the new placement: 16 chains, each in one clock domain and
within 2% of its domain's mean length, stitched by location after global
placement, and spare groups in every 300 um bin that holds logic, with six
more each beside the PCR loop update and the register file.

Results of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's sign-off run ends in ``SIGNOFF PASS`` in its outline of
4,442,244 um2 with +0.249 ns of setup slack at the slow corner, +0.081 ns
of hold slack at the fast one, a static IR drop of 0.086% and 17.18 mW on
the workload against at most 17.4 mW (signoff-14). The tables below come
from that run.

.. include:: power_compact.rst

On the signed-off extraction the tree's insertion delay is 2.129 ns, its
skew 0.240 ns and its memory leads 0.922 to 1.062 ns, all within the plan.
Counted with every placed cell but fill, 34 bins of 100 um exceed 80%, the
densest 96.2% at (1810, 1311) um at section memory 1's pin edge, and the
PCR, section 0 and 1 and checker bank 1 channels and the band's east part
exceed their planned densities, a listed miss; the layout routes with no
violation. A bin at an east memory's pin edge holds only the 10 or 11 rows
next to the pins, which its wrapper registers, their buffers and the
unit's registers fill.

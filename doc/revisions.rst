Revisions
=========

Three functional revisions of ``tsa`` follow the netlist freeze. Each is a
change to the base design of the specification and the interface document.
Revisions 1 and 2 are each made from the base alone, so neither contains the
other. Revision 3 is made on revision 2 and contains it, but not revision 1.

.. list-table::
   :header-rows: 1

   * - revision
     - change
     - units
     - registers and records
   * - 1
     - a PCR sample with the discontinuity indicator re-locks the
       program's phase and keeps its frequency
     - ``tsa_pcr_update``
     - no new register; such a sample gives no type-6 record
   * - 2
     - ``CTRL`` bit 4 selects a PCR interval limit of 100 ms (ATSC)
       instead of 40 ms (DVB)
     - ``tsa_pcr_update``, ``tsa_pcr``, ``tsa_apb_regs``, ``tsa``
     - ``CTRL.atsc_limit``; two flops
   * - 3
     - revision 2, and ``CTRL`` bit 5 keeps out a type-3 record whose only
       reason is ``new_pid``
     - ``tsa_pid_check``, ``tsa_apb_regs``, ``tsa``
     - ``CTRL.quiet_new_pid``; two flops; fewer type-3 records when set

No revision changes the block's ports, the record formats or the
pipeline schedule. A PCR loop still reads, updates and writes back a program
within P to P+16, so back-to-back PCR packets of one program stay legal.

Revision 1, discontinuity re-lock
---------------------------------

In the base, the discontinuity indicator only clears the 100 ms check, and a
sample that carries it is measured against the old time base. A phase jump
at a signalled discontinuity therefore reports ``accuracy_error`` or
``lock_lost``, and a lock loss throws the frequency estimate away. In this
revision such a sample is not judged. The program's loop takes it as the
new phase reference and keeps the frequency it has learnt, which does not
change at a time-base discontinuity.

A sample of a locked program whose packet has the discontinuity indicator
set is a re-lock sample. It stores the following.

.. list-table::
   :header-rows: 1

   * - state
     - after a re-lock sample
   * - locked (word 0, bit 63)
     - 1
   * - last PCR (word 0)
     - the sample's P
   * - last sample time (word 1)
     - the sample's T
   * - frequency offset (word 2)
     - unchanged
   * - phase (word 2)
     - 0
   * - last drift (word 3)
     - 0, since the frequency did not move
   * - sample count (word 3)
     - plus 1, saturating, as for every sample
   * - histogram
     - unchanged
   * - absence flag
     - cleared, as by every sample

A re-lock sample sets no error flag and gives no type-6 record. Its
``accuracy_error``, ``repetition_error`` and ``discontinuity_error`` are
suppressed, and so are ``lock_lost`` and ``frequency_error``. Its dT, dP and
phase error are not judged, so a re-lock after a gap of 2^30 ns or more, or
with a PCR step of any size, keeps the frequency. ``PCR_SAMPLES`` counts the
sample and ``PCR_ERRORS`` does not. Bit 37 of a type-6 record
(``discontinuity_indicator``) is therefore always 0 in this revision.

The next sample without the indicator is measured against the re-lock
sample, with phase 0 and the kept frequency. A jitter carried by the re-lock
sample itself shows up there, because it has become the reference.

The indicator does nothing on an unlocked program, whose first sample locks
as in the base (frequency 0, sample count 1, no record). A sample without the
indicator is measured as in the base, so an unsignalled phase jump still
gives ``accuracy_error`` or ``lock_lost``.

The update step takes the sample's indicator at P+12, where its result is
registered, and tests it after the unlocked case and before lock lost. The
change adds the re-lock case to that result register and nothing else.

Revision 2, PCR interval limit select
-------------------------------------

``CTRL`` bit 4 becomes ``atsc_limit``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - side
     - access
     - reset
     - fields
   * - 0x008
     - ``CTRL``
     - pclk, applied
     - RW
     - 0x7
     - 0 ``absence_scan``, 1 ``section_enable``, 2 ``pcr_enable``,
       4 ``atsc_limit``

With ``atsc_limit`` clear, ``repetition_error`` is set when dT exceeds
40 ms, as in the base. With it set, the limit is 100 ms. The bit reads back
as written, is cleared by ``presetn``, and reaches the core only through
``APPLY`` like the other applied bits. Its core copy is cleared by
``rst_n``, so after a core reset the 40 ms limit holds until software writes
``APPLY`` again. Bit 3 and bits 31:5 stay reserved.

.. list-table:: Flags for intervals around the limits
   :header-rows: 1

   * - dT
     - ``atsc_limit`` 0
     - ``atsc_limit`` 1
   * - 39 ms
     - none
     - none
   * - 41 ms
     - ``repetition_error``
     - none
   * - 99 ms
     - ``repetition_error``
     - none
   * - 101 ms
     - ``repetition_error``, and ``discontinuity_error`` without the
       indicator
     - ``repetition_error``, and ``discontinuity_error`` without the
       indicator

Two more checks of the PCR unit use a time limit, and both keep 100 ms under
either setting. The discontinuity check is a rule of its own and does not
follow the repetition limit. The absence scan reports a program that has had
no sample for over 100 ms. That limit is never below the interval limit, so
a type-7 record is always followed by ``repetition_error`` on the program's
next sample, and at the ATSC setting all three checks share one limit. The
per-PID interval check of the checker uses ``PID_PERIOD`` and is not
affected.

A sample is compared with the select that the core copy holds at edge P+7,
when the interval is compared. An ``APPLY`` that falls between a
PCR packet's header and P+7 can therefore check that sample with the new
limit although its header was handled under the old configuration. Only
``repetition_error`` can differ, and never the loop state.

.. list-table:: Signals added
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``cfg_atsc_limit``
     - ``tsa_apb_regs``
     - ``tsa_pcr``
     - core copy of ``CTRL.atsc_limit``
   * - ``atsc_limit``
     - ``tsa_pcr``
     - ``tsa_pcr_update``
     - selects the 100 ms repetition limit

The APB side keeps the bit in ``ctrl_q[3]`` and the core copy in
``core_ctrl_q[3]``, so both flops are part of the registers that the apply
crossing already covers.

Revision 3, quiet new PIDs
--------------------------

Revision 3 is revision 2 with one more ``CTRL`` bit. At a stream start or a
channel change every new PID gives a type-3 record with only ``new_pid``
set, up to 1,024 in a burst. The event queue holds 8 records, so the error
records behind such a burst are dropped and counted in a type-15 record.
``CTRL`` bit 5 becomes ``quiet_new_pid``, which keeps these records out.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - side
     - access
     - reset
     - fields
   * - 0x008
     - ``CTRL``
     - pclk, applied
     - RW
     - 0x7
     - 0 ``absence_scan``, 1 ``section_enable``, 2 ``pcr_enable``,
       4 ``atsc_limit``, 5 ``quiet_new_pid``

The bit is handled like ``atsc_limit``. It reads back as written, is cleared by
``presetn`` and reaches the core only through ``APPLY``. Its core copy is
cleared by ``rst_n``, so after a core reset every new PID is reported until
software writes ``APPLY`` again. Bit 3 and bits 31:6 stay reserved.

With ``quiet_new_pid`` clear, a type-3 record is sent by the rule of the
interface document (Event records), and revision 3 sends the same records
as revision 2. With it set, a record is not sent when ``new_pid`` is its
only reason. A record with any of ``cc_error``, ``tei``, ``scrambled_psi``,
``interval_error`` or ``no_slot`` is sent under either setting, and it
keeps ``new_pid`` set when the packet created its slot. ``duplicate`` alone
is still no reason to send.

.. list-table:: Type-3 records of a packet that creates its slot
   :header-rows: 1

   * - flags of the packet
     - ``quiet_new_pid`` 0
     - ``quiet_new_pid`` 1
   * - ``new_pid``
     - sent
     - not sent
   * - ``new_pid``, ``scrambled_psi``
     - sent
     - sent, ``new_pid`` set

A packet with ``tei`` creates no slot, so its record carries ``tei`` and
``no_slot`` without ``new_pid`` and is sent under either setting, and the
PID's next good packet creates the slot. A new slot skips the continuity
and interval checks, so ``cc_error``, ``duplicate`` and ``interval_error``
never come with ``new_pid``. Only the
record is left out. The lookup still creates the slot, and the checker
writes its state and counts the packet as in revision 2, so the PID's next
packet is checked against that state and a later error on the slot is
reported as usual. A record that is left out never reaches the event queue
and is not counted in a type-15 record.

The checker decides on the record in cycle 8 of the packet (specification,
Core pipeline) with the core copy as it stands in that cycle. An ``APPLY``
whose load lands at or before the packet's edge 8 therefore acts on its
record, and a later one does not. Either way the slot state is the same.

In the cycle of a record that is left out, the checker still takes no
type-4 record from the sequencer into its buffer, as in a cycle whose record
is sent. A type-4 record that waits in that cycle is taken in a later one.

.. list-table:: Signals added
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``cfg_quiet_new_pid``
     - ``tsa_apb_regs``
     - ``tsa_pid_check``
     - core copy of ``CTRL.quiet_new_pid``
   * - ``verdict_push``
     - ``tsa_pid_check``
     - its record buffer
     - the verdict without the records that are left out

The APB side keeps the bit in ``ctrl_q[4]`` and the core copy in
``core_ctrl_q[4]``, beside the bit of revision 2. In the checker only the
record buffer's push takes ``verdict_push``. The record select and the
buffer's data still follow the verdict of revision 2, which keeps the
change at the push and off the 43 bits of the buffer's data path.

Layout of revision 3
--------------------

Revision 3 is a metal-only change on revision 2's routed layout. Its patch
(15 gates and the two flops of the bit) is built from spare cells: 20
spare gates of grid groups and of the groups beside the register file, a
spare buffer that takes one patch input off a net already at the fanout
limit of 8, and two spare scan flops beside the register file, which join
existing clock leaves, reset nets and scan chains of their domains by
wiring alone. Every cell, filler and tap of revision 2 stays where it is,
and 58 nets are rerouted. The ECO flow's reference and run eco-3 give the mapping.

Testbench
---------

Each revision has its own cases for all twelve runs of the base. The base
runs are built by the base case generator with the revision's model, and the
revision's directed steps are added to its ``pcr`` and ``apb`` runs, so the
bench keeps twelve runs. ``eco/model_eco.py`` gives each revision's model as
a subclass of the base model, and ``eco/gen_eco_cases.py`` writes the cases
to ``eco/eco1/cases``, ``eco/eco2/cases`` and ``eco/eco3/cases``. These files
are generated and are written again after any change of the model, the base
case generator or the testbench commands::

    python3 eco/gen_eco_cases.py eco1
    python3 eco/gen_eco_cases.py eco2
    python3 eco/gen_eco_cases.py eco3
    python3 eco/gen_eco_cases.py eco2 pcr --steps

``make eco1-src``, ``make eco2-src`` and ``make eco3-src`` place a revision
in ``build/eco1``, ``build/eco2`` and ``build/eco3``: the RTL with
``eco/REV/rtl.patch`` applied, the testbench, the cases in ``tests/cases``
and a ``design.json`` whose paths point there. For revision 3 the patch of
revision 2 is applied first. The testbench takes its case folder from ``+cases=`` (default
``tests/cases``), which every run of the revision's ``design.json`` names.
``make eco-bench REV=eco1`` builds the revision's testbench and runs its
runs from the repository root.

.. list-table:: Directed steps, revision 1
   :header-rows: 1

   * - run
     - step
     - checks
   * - ``+test=pcr``
     - discontinuity indicator with a phase jump
     - a locked program at 8 ppm takes a 3 s PCR step with the indicator:
       no record, frequency word unchanged and phase 0 through the state
       window, histogram unchanged; the next sample at the new phase gives
       no record; further steps with the indicator after 45 ms, 150 ms and
       1.2 s give none
   * - ``+test=pcr``
     - discontinuity indicator without a jump
     - the indicator after 45 ms and with 900 ns of jitter gives no record;
       the sample after the jittered one gives ``accuracy_error`` of about
       900 ns
   * - ``+test=pcr``
     - discontinuity indicator on a program's first sample
     - the program locks as in the base; a second indicator sample with a
       PCR step keeps frequency 0 and counts 2 samples
   * - ``+test=pcr``
     - discontinuity indicator on back-to-back PCR packets
     - one program in consecutive slots with re-locks with and without a
       jump, three of them in a row, and a final jump without the
       indicator (``lock_lost``)
   * - ``+test=pcr``
     - phase jump without the indicator
     - a 2 us step gives ``accuracy_error`` and a 5 ms step ``lock_lost``,
       as in the base

.. list-table:: Directed steps, revision 2
   :header-rows: 1

   * - run
     - step
     - checks
   * - ``+test=pcr``
     - intervals of 39, 41, 99 and 101 ms at each limit
     - the flags of the table above
   * - ``+test=pcr``
     - limit changed by an apply while PCR traffic runs
     - eight applies, each behind 0 to 7 pclk register writes so that it
       lands before, between and after the interval checks of the next two
       back-to-back samples; each sample's record must match exactly one of
       the two limits, and over the eight applies each of the two samples
       must have met both
   * - ``+test=pcr``
     - core copy of the limit after a core reset
     - with ``CTRL`` still reading 0x16, 41 ms and 99 ms are flagged until
       ``APPLY``
   * - ``+test=apb``
     - ``CTRL`` bit 4 read back and reset by ``presetn``
     - bit 4 reads as written, bit 3 and bits 31:5 read 0, and ``presetn``
       returns ``CTRL`` to 0x7

The base cases of the ``apb`` run write 0x10 and 0x17 to ``CTRL``. In
revision 2 these read back as written.

.. list-table:: Directed steps, revision 3 (all in ``+test=apb``)
   :header-rows: 1

   * - step
     - checks
   * - ``CTRL`` bit 5 read back and reset
     - writes of 0x20, 0xFFFFFFFF, 0x27, 0x10, 0x7 and 0x37 read back with
       bits 3 and 31:6 at 0, and ``presetn`` returns ``CTRL`` to 0x7
   * - new PIDs with the bit clear, then written but not applied
     - 48 new PIDs give ``new_pid`` records, and 16 more still do after
       ``CTRL`` is written to 0x26 without ``APPLY``
   * - new PIDs with the bit set
     - 64 new PIDs give no record while their second packets and
       ``SLOTS_USED`` show the slots; a ``tei`` first packet gives ``tei``
       and ``no_slot``; scrambled new PIDs 0 and 1 give ``new_pid`` with
       ``scrambled_psi``; checker words read through the memory window
   * - errors on quietly created slots
     - ``cc_error``, a first and a second duplicate, ``tei`` and
       ``interval_error`` (``PID_PERIOD`` 4) reported as usual, with the
       counters and checker words read
   * - errors behind a burst while ``evt_ready`` is low
     - 40 new PIDs then 6 ``cc_error`` packets: all 6 records arrive, no
       type-15 record, ``DROPPED`` reads 0
   * - bit applied while new PIDs arrive
     - six ``APPLY`` writes alternate the bit behind 0 to 10 queued writes;
       the three packets before each follow the old setting and the three
       after it the new one
   * - core copy after a core reset
     - ``CTRL`` still reads 0x26, new PIDs are reported until ``APPLY`` and
       not after it
   * - ``presetn`` alone
     - ``CTRL`` reads 0x7 while the core copy stays set until ``APPLY``

Step "bit applied while new PIDs arrive" lets the five packets around each
``APPLY`` follow either setting, so it does not show that the switch takes
effect once for all later packets. The RTL decides at one fixed cycle of each
packet, so that can change only with the pipeline.

The directed steps were seen to fail on the base RTL and on these faults,
each planted in a copy of the revision.

.. list-table::
   :header-rows: 1

   * - revision
     - fault
     - failing run
   * - 1
     - re-lock stores frequency 0
     - ``pcr``
   * - 1
     - re-lock keeps the old phase
     - ``pcr``
   * - 1
     - re-lock counts the histogram
     - ``pcr``
   * - 1
     - re-lock reports ``repetition_error``
     - ``pcr``
   * - 2
     - core copy resets to the 100 ms limit
     - ``pcr``
   * - 2
     - compare reads the APB register instead of the core copy
     - ``pcr``
   * - 2
     - ``presetn`` sets bit 4
     - ``apb``
   * - 2
     - 101 ms used as the ATSC limit
     - ``pcr``
   * - 3
     - write of bit 5 ignored
     - ``apb``
   * - 3
     - bit 5 not shown on read-back
     - ``apb``
   * - 3
     - APB flop of bit 5 resets to 1
     - ``apb``, ``resets``, ``bypass``
   * - 3
     - core copy resets to 1
     - ``pcr``, ``resets``, ``apb``
   * - 3
     - ``APPLY`` does not load bit 5
     - ``apb``
   * - 3
     - the checker reads the APB register instead of the core copy
     - ``apb``
   * - 3
     - the record decision inverted
     - all twelve runs
   * - 3
     - the bit ignored in the decision
     - ``apb``
   * - 3
     - ``scrambled_psi`` left out of the reasons to keep a record
     - ``apb``

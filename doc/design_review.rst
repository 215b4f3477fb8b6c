Design review
=============

The plan was reviewed before design work in independent readings against
the requirements, each looking for one kind of failure: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards (resets, framing, and
requests that meet on one resource). Each reading worked concrete cases
through the plan and kept only faults that it could show with a failing
case. A second reading of the revised plan added cases R1 to R6. The table
keeps each finding with its severity, the fix now in the specification (or
the reason for none) and the testbench run or flow run that covers it.
Every case is fixed. Runs are named as ``design.json`` lists them
(``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A reset of one side during a window write made the core act on a
       stale or reset-valued request.
     - serious
     - Four-phase request and acknowledge through synchronizers. The core
       acts only after seeing the request low once since its reset; the
       APB side drops a request when it sees the core not ready; the kind,
       address and data holding registers have no reset.
     - ``test=resets``: each reset at minimum length in each cycle of a
       window write and a window read
   * - DR2
     - ``presetn`` cleared filters and limits while the core was using
       them, giving records that no configuration gives.
     - serious
     - Applied registers reach the core only through ``APPLY``, loaded at
       one ``clk`` edge; ``presetn`` leaves the core's copies alone.
     - ``test=resets``: ``presetn`` around filter and interval compares
   * - DR3
     - After ``rst_n`` or at power-up the lookup ways pointed at slots
       that the allocator handed out again.
     - serious
     - The core clears both ways, the PCR state and the histograms after
       every core reset before raising ``ts_ready``; core-side accesses
       end with ``apb_pslverr`` until then.
     - ``test=resets`` (200 PIDs, reset, 100 new PIDs);
       ``test=resets_random`` from a random start state
   * - DR4
     - ``rst_n`` stopped the pass-through bus and dropped outputs between
       clock edges.
     - serious
     - The pass-through stages have no reset; both resets are asserted and
       released through synchronizers.
     - ``test=resets``: counting pattern through reset pulses; timing of
       the reset paths in sign-off
   * - DR5
     - A truncated PCR packet followed at once by a full one gave two
       misses for one key and two accesses in one cycle on a PCR macro.
     - serious
     - The ingress launches a header at most once in 24 cycles and no
       earlier than 23 cycles after the previous beat 1, holding
       ``ts_ready`` low for an early ``ts_sop``.
     - ``test=framing``: 2-beat PCR packet followed by a full one
   * - DR6
     - Macro input hold failed by about 0.8 ns with the macro clock
       balanced to its interface registers.
     - serious
     - Macro clock pins on an earlier branch of the tree; delay cells for
       the rest.
     - hold report after the clock tree on every macro input pin (first
       full flow run)
   * - DR7
     - The pipeline schedule ignored the macros' two-cycle read.
     - serious
     - Schedule restated under one convention: verdict at edge 9, PCR
       update from P+5 and write-back to P+16.
     - ``test=latency``; ``test=pcr``: back-to-back PCR packets of one
       program with a window access in the same slot
   * - DR8
     - The PCR sample and its time of day were taken before beat 1
       existed.
     - serious
     - PCR fields and ``tod_time`` are taken when beat 1 is accepted; P
       counts from the later of the lookup result and beat 1.
     - ``test=pcr``: 0, 1, 5 and 30 idle cycles between beats 0 and 1
   * - DR9
     - Duplicate packets and continuity breaks corrupted section
       reassembly.
     - serious
     - Each section context keeps its own continuity counter, drops a
       duplicate before the buffer and CRC, and abandons the open section
       on a discontinuity without a CRC error.
     - ``test=sections``: a 400-byte PMT with its second packet repeated,
       and with it lost
   * - DR10
     - Sizing the event queue by cell count looked like logic added to
       reach a size.
     - minor
     - None: the requirements name the depth as the sizing parameter,
       within 8 to 24. The specification states the burst absorbed.
     - ``test=queue``: workload with ``evt_ready`` held low
   * - DR11
     - "Ends at once with ``apb_pslverr``" did not fit a synchronized
       ready status.
     - minor
     - Core-side accesses end with ``apb_pslverr`` within 6 ``pclk``
       cycles of the synchronized status showing reset.
     - ``test=resets``: an access started in each ``pclk`` cycle around
       ``rst_n``
   * - DR12
     - The pass-through pins did not fit a 100 um street.
     - minor
     - Street about 130 um wide, ``pt_*`` pins one Metal2 track apart.
     - floorplan check: every ``pt_*`` pin inside the street
   * - DR13
     - MEN and WEN setup was understated.
     - minor
     - 0.97 ns stated.
     - setup report on macro pins after placement
   * - R1
     - A PID that stops arriving is never reported, since intervals were
       checked only on arrival.
     - serious
     - Absence scans of the checker slots and the PCR programs in free
       memory cycles, one record each until the next arrival. The PAT of
       each stream enabled in ``STREAMS`` and the ``MANDATORY`` entries get
       a slot at every ``APPLY``, so a PID missing from the start is
       scanned as well, and type-4 records carry the key.
     - ``test=absence``: a PID and a PCR program that stop; a PAT absent
       from the start on one of two enabled streams; a ``MANDATORY`` PID
       that never arrives, at and one tick past ``PID_PERIOD``; creation
       under full-rate traffic
   * - R2
     - One entry per word gave 1,024 places for 1,024 slots, and random
       placement refused about a quarter of a full table.
     - serious
     - Two entries per word with an invertible hash (8-bit key tag), and
       the less full bucket of the two ways takes a new key.
     - ``test=lookup``: refusals against the model's hash
   * - R3
     - Several tables on one PID (SDT actual and other, BAT) gave a
       version change on every repetition.
     - serious
     - Filters match ``table_id`` and ``table_id_extension`` where
       enabled; only tracked sections are version-compared and captured.
     - ``test=sections``: three tables on one PID
   * - R4
     - ``presetn`` during an apply could load a mixed configuration.
     - serious
     - The APB side's reset asserts three ``pclk`` edges after
       ``presetn``, after the core has seen it and stopped loading.
     - ``test=resets``: ``presetn`` in each cycle around an apply
   * - R5
     - A malformed packet's results were to be dropped after they were
       written.
     - serious
     - Header and PCR results of a malformed packet stand and only its
       section is abandoned; a PCR packet without beat 1 is cancelled.
     - ``test=framing``
   * - R6
     - Slots are never released, so corrupted or retired PIDs fill the
       table.
     - serious
     - A packet with ``transport_error_indicator`` takes no slot. The
       absence scan releases a slot after ``RELEASE_TIME``, and software
       through ``PID_RELEASE``, onto a free list of 16 taken last in, first
       out; the slot's PCR program is freed with it.
     - ``test=lookup``: TEI miss takes no slot; with the table full, the
       ``PID_RELEASE`` refusals, 16 releases and a refill, programs taken
       again lowest first, a release racing packets of its key in both
       orders; ``test=absence``: automatic release at and one tick past
       ``RELEASE_TIME``, a full free list holding a release back

143 MHz grade
-------------

The grade's plan and its first signed-off layout were read the same way, by
a reading that had no part in them: the lead arithmetic, hold at the fast
corner with the leads, the RTL patch in functional and scan use, the shift
mode's reset bound, the layout-only ``scan_en`` bound, the scaled port
budgets, the crossings' bounds and the clock trunk's delay. It found no
fault that breaks timing or function. Its four findings follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - On the signed-off extraction lookup way 1 led by 1.655 ns and
       section memory 1 by 1.356 ns, 5 and 6 ps over their plan, so the
       grade's tree check failed.
     - medium
     - The branch builder measured each memory's registers before the later
       taps loaded their nets. The memory branches are now chosen a second
       time with every other branch in place (``flow/memory_branches.tcl``);
       on the layout of mend-2 every lead lies within its plan (1.457 to
       1.587 ns and 1.184 to 1.288 ns, signoff-14).
     - ``make g143-own-checks`` (``check-trees``), PASS
   * - G2
     - The plan gave the least lead (1.2 ns) to the section memories, which
       are 512x64 and need the most, and 1.5 ns to the 256x64 PCR memories,
       which need none. The section read paths keep 0.41 ns of slack
       against 0.86 ns and more for the others.
     - medium
     - The specification now gives the reason (the tree's reach from the
       root) and the read slack of each kind; the layout keeps the plan.
     - sign-off ``slack``, setup at slow on the section read paths
   * - G3
     - The specification's Liberty figures were narrower than the tables:
       512x64 clock to output 6.31 to 6.73 ns, fast 2.32 to 2.48 ns, 256x64
       5.04 to 5.46 ns, input hold up to 1.38 ns on ``A_ADDR``, more than
       the section leads, against the claim that the leads cover it.
     - low
     - Table and text corrected; the text gives the measured memory input
       hold slack (0.30 ns slow, 0.13 ns fast).
     - sign-off ``slack``, hold at both corners
   * - G4
     - The specification and the reset tree script gave different figures
       for the base's reset recovery miss.
     - low
     - Both now say the buf_2 leaves' last level took 0.58 ns and the reset
       missed recovery by 0.45 ns in one run.
     - sign-off ``slack``, recovery in shift mode (+0.71 ns)

The reading confirmed by calculation that the port budgets are the
117.5 MHz ones scaled by 7.00/8.51 and rounded up to 10 ps, that the PCR
change is exact (a 16-bit digit times the 22-bit constant stays below
2^38), and that the flops with load enables still shift (``check-scan``,
0 wrong bits on 16 chains).

Compact derivative
------------------

The compact derivative's plan (the specification's chapter "Compact
derivative") was read before its first layout by a reading that had no part
in it and got only the derivative's targets and that chapter. It worked the
regions' densities, the pins on each edge, the street's tracks, the channel
mouths, the tree's reach, the memories' grid and the outline through the
plan. It found no fault in timing, IR drop or the outline's arithmetic, and
seven findings that the table keeps.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The pass-through stages fill 6 columns of 25 rows at each end of the
       street, 105.8 um deep, so if a stage flop were a ``pt_*`` port's
       first or last cell, 6 to 16 ports of each edge would stand over
       100 um from their pins.
     - serious
     - None needed in the layout: the flow buffers every port, and the
       port-buffer step places each port's first or last cell beside its
       pin, so a stage flop is never that cell. The chapter now says so.
     - ``check-port-buffers`` on the final layout
   * - C2
     - The regions' planned densities did not follow the connectivity: the
       west channels would hold their units' logic at up to 85% while the
       checker channels held their registers alone.
     - medium
     - Measured at the first placement: the east channels held 1% and the
       section memories' registers had followed their logic into the band,
       up to 800 um from their pins. The wrapper registers are now placed
       along their pin edges by script, the plan's densities follow the
       placements of run compact-1, and a density check holds each region
       and every 100 um bin.
     - ``check-density`` on the final layout; on the layout of signoff-14
       it is open with the listed ``density_compact`` items (three east
       channels, the band's east part and 34 bins)
   * - C3
     - The event pins' 66 nets and the section logic would cross the mouth
       of the east column's middle channel, taking 89% of its horizontal
       tracks once the power grid's via stacks are counted.
     - medium
     - The layouts put it differently (run compact-1): the section logic
       stays in the band, and the channels that overflow are those that
       hold the lookup, PCR and checker logic. Those pairs are split
       between the columns, the middle 70 um of every channel is kept for
       its wires, the band's side of each mouth is kept free of cells past
       the memories' corners, and the event pins stand at the mouth of the
       east column's north channel.
     - the route gate: no gcell edge over capacity after repair
   * - C4
     - The scan pins stand west of the street and the ``pclk`` chains'
       flops east of it, at least 160 um apart.
     - medium
     - As C1: the ports are buffered beside their pins.
     - ``check-port-buffers``
   * - C5
     - The chapter called its rectangle the largest on the grid, but
       2,200.80 x 2,018.52 and 2,345.76 x 1,893.78 um are larger, and
       2,492.16 x 1,780.38 um is wider at 1.4:1 for the die alone.
     - low
     - The chapter now gives the range of rectangles and the reason for the
       choice from the first placements.
     - ``check-floorplan`` (die, area, both ratios)
   * - C6
     - The pin table's pitches did not fit its ranges (``ts_*`` 72 pins at
       2.94 um span 208.7 of 240 um) and some range ends fell inside a
       memory's halo.
     - low
     - The table gives each group's first pin and pitch as the pin script
       places them, inside the rows.
     - ``check-floorplan`` (pins on their sides), the pin order file
   * - C7
     - The memories' Metal5 straps had no stated offset; with one of 30.3 to
       37.8 um from the lower edge a mirrored 512x64 gets no VDD strap over
       its periphery bars.
     - low
     - The first VDD strap lies 18 um above the lower edge, which serves
       both sizes in both orientations, and the floorplan check finds a VDD
       strap within 38.8 um of each memory's pin edge.
     - ``check-floorplan``, seen to fail on ``tests/cases/unfed_periphery.py``

Release notes
=============

Release 3.0, in preparation
---------------------------

Release 3.0 adds the compact derivative of ``tsa``, ``tsa_compact``, to
release 2.1, and mends the RTL of all seven configurations. The derivative
carries the low-power build's function, netlist and power with the same
twelve memories at 117.5 MHz in an outline of 2,433.12 x 1,825.74 um
(4,442,244 um2), 75.0% of the base's, with its pins on the base's edges at
new places and in a new order (``make compact``). The release is recorded
once ``make signoff`` has run whole over all seven configurations with
``--release``, which it has not yet.

- Floorplan: derived from the measured area and the data flow
  (specification, "Compact derivative"), reviewed before the layout
  (design review, C1 to C7): two columns of flat memory pairs with the
  wrapper registers placed along their pin edges, the logic-carrying pairs
  split between the columns, soft blockages in the channels' middles, the
  street in the band, and a strip beside the east column for the wires
  between its channels' outer mouths (runs compact-1).
- Clock tree: the flow's RC settings now take the LEF's cut resistances and
  scale each corner's capacitance as sign-off does (run tree-2), and each
  memory branch aims at the lead that its signed-off lead meets the plan
  with, chosen a second time with every other branch in place (mend-2).
  After routing, the five leaf buffers whose wrapper registers arrive
  early take a delay cell (``flow/compact/tree_eco.tcl``), which brought
  the signed-off skew from 0.278 to 0.240 ns.
- Floorplan: memory halos of 10 um and the west channels closed to the
  placer (mend-2).
- Sign-off on the mended RTL: ``SIGNOFF PASS`` at every corner of both
  modes, setup +0.249 ns, hold +0.081 ns, static IR drop 0.086%, 17.18 mW
  against at most 17.4 (signoff-15); the final netlist ``EQUIVALENT`` to
  its RTL; the own checks pass but for the listed cell density.
- Hand-off views with the new outline, pins, pin order and port budgets,
  models checked against flat timing on the layout of signoff-15, and
  integration notes that give the top what changes.
- Constraints: in both modes and in every configuration's constraints a
  scan port takes its chain's clock through any cell of one input and one
  output, its buffers and the hold repair's delay cells among them. Before,
  the functional trace stopped at a delay cell, which gave the compact
  derivative's ``scan_in[15]`` a ``clk`` budget and failed its functional
  models. The hand-off copies of the mode constraints change for every
  configuration, and ``make handoff`` now checks each scan port's budgets
  against the clock of the chain behind it in the layout.
- README: back to a block owner's hand-over; the release history moved
  here and the commands to ``doc/building.rst``.
- RTL mends of every configuration: an access cut by ``presetn`` no
  longer takes the next access's answer; a packet cut after idle cycles,
  a section found too long in the beat that abandons it and a pointer that
  ends at a beat's last byte give their abandon records; a slot's first
  trusted packet after TEI packets is checked as a first packet; the event
  arbiter grants in every cycle while ``evt_ready`` is low; a slot's first
  trusted packet is told by the trusted mark, bit 32 of its checker low
  word, so that no saturated count decides it (the word's PID 0 mark goes,
  and the absence scan takes PID 0 from the entry's key). Each has bench
  steps, and every configuration was laid out again (runs mend-1, mend-2)
  and signed off (signoff-15).
- Clock trees of every configuration meet their plan on the signed-off
  extraction; the density check now counts every placed cell but fill.

Release 2.1
-----------

Release 2.1 adds the low-power build of ``tsa``, ``tsa_lp``, to release
2.0, whose base, three revisions and 143 MHz grade it holds unchanged
(their layouts rebuild with the same sums). The build carries revision 3's
function at the base's 117.5 MHz in the base's outline, pins, pin order and
twelve memories, so the top's floorplan and budgets serve it, and is a
netlist and layout of its own (``make lp``). It draws 16.59 mW on the
bench's sustained workload against the base's 28.63 mW, 42% less.

.. image:: layout_lp.png
   :width: 720

The routed low-power build (commit 0edc930, signed off in signoff-lp-5), in
the same outline, pins and memory places as the base, as ``make lp`` writes
it, reduced to 720 pixels wide.

- Power: measured first, by class, unit, clock tree, register and memory
  (specification, "Low-power build"); then 728 register bits that were
  clocked every cycle put behind 35 gates with their own load conditions,
  the section path's per-beat stages held still on beats that it will not
  use, and the tree's leaves given a wider slew aim.
- Equivalence: the gated RTL is proved equal to revision 3's RTL, every
  register kept; the held stages change what some registers hold between
  packets, so the locked bench judges them; the final netlist is proved
  equal to the build's RTL.
- Own checks: those of the base, every port's first or last cell within
  100 um of its pin (``make check-port-buffers``, which fails on a moved
  buffer), and the late gate enables timed at placement.
- Sign-off: ``SIGNOFF PASS`` at every corner of both modes, setup +0.831 ns
  (more than the base's), hold +0.071 ns, static IR drop 0.23%, 16.59 mW
  (signoff-lp-5, on the layout of 0edc930; the same with ``--release`` in
  signoff-10 and signoff-11). Its freeze sums rebuild in a clean clone.
- Hand-off views like the other configurations', under the base's
  constraints, with the model check and latency; the integration notes say
  what changes for the top (power and IR drop).

Release 2.1 is commit dec612e, which records signoff-11: ``make -j2 signoff``
with ``--release`` passed to each run ran whole from a clean checkout of
0348413, which differs from it in records and documents alone, all six
configurations in one invocation of 2 hours 27 minutes. Each ended in
``SIGNOFF PASS``, all 90 recorded figures repeated, the freeze sums and
the hand-off sums came out as listed, and the 36 model checks passed.
Two earlier starts had stopped on flow faults, both mended: a make race
(signoff-9) and the equivalence checker's 300 s wall budget under load
(signoff-10, which finished in a second invocation), now 1800 s.

Known limits of release 2.1, besides those of 2.0 and the open items
that the README lists:

- Section memory 3 of the low-power build leads its registers by 0.833 ns
  against its plan of 1.0 +/- 0.1 ns on the signed-off extraction.
- The build's held section stages cannot be proved equal to revision 3's
  RTL, since some registers hold other values between packets; the locked
  bench, its coverage and mutants judge them.
- At a release the locked runs alone catch 26 of the build's 30 mutants,
  the three survivors of the base (a step-counter bit, a never-reset
  record register, a window compare bit) and a fourth in the section continuity
  gate's enable (its term for a context disabled while its counter is
  known), which survived signoff-lp-5 since the locked cases clear eight
  contexts at once. The project's extra case ``continuity`` (each context
  alone disabled and enabled again, then its last counter repeated)
  catches it in the run lp-mut-1 (27 of 30, 20 of 20, coverage 99.1% and
  97.6%), but an extra bench does not count at a release.
- The sign-off command's ``rtl`` check leaves 96 to 100 compare points of
  ``u_pcr.u_update`` (``advance_sum_q``, and ``step_sum_q`` in the base) to
  20,000 random cycles. The equivalence check of the final netlist against
  the RTL (``make signoff`` runs it for the base and each revision) proves
  the outputs equal with registers free, which covers those sums as far as
  they reach an output. They are not proved register by register.
- Flat timing across a hierarchy does not apply, since the block is flat.

Release 2.0
-----------

Release 2.0 is commit 8a5ae41, which records the release runs of all five
configurations (release-3). It adds the 143 MHz speed grade of ``tsa`` to
release 1.2, whose base and three revisions it holds unchanged (their
layouts rebuild with the same sums). The grade carries revision 3's function, ``CTRL`` bits 4
and 5 included, with ``clk`` at 7.00 ns: one packet every 24 cycles is 5.95
million packets a second, about 9.0 Gb/s. It keeps the base's outline,
pins, pin order and twelve memories, so the top's floorplan serves it, and
is a netlist and layout of its own (``make g143``).

.. image:: layout_143.png
   :width: 720

The routed 143 MHz grade (run g143-1, run 11, signed off in signoff-6), in
the same outline, pins and memory places as the base. The picture is the
one that ``make g143`` writes with ``flow/picture.tcl`` from the final DEF,
reduced to 720 pixels wide.

- Clock plan: each memory leads its registers, by 1.5 ns (lookup, checker,
  PCR) or 1.2 ns (section memories), so that a read of up to 6.73 ns fits
  the cycle. The register tree starts behind a 0.5 ns delay and the memory
  branches start ahead of it; the read data registers stand beside their
  memories' pins.
- RTL: the ingress buffer entries and counters load on enables instead of
  clock gates, and the PCR update multiplies both digits before its select.
  Every register is kept, and the grade's final netlist is proved equal to
  revision 3's RTL as well as to its own.
- Sign-off: ``SIGNOFF PASS`` at every corner of both modes, setup +0.267 ns
  at 7.00 ns, hold +0.066 ns, static IR drop 0.56%, 38.6 mW on the bench's
  workload (signoff-6, a clean checkout of a3e199e). Its frozen check
  keeps the base's pins, pin order and outline, its freeze sums rebuild
  (``make g143-sums``), and its own checks pass but for two memory leads 5
  and 6 ps over plan.
- Hand-off views like the other revisions', with their own constraints
  (``tsa_143_func.sdc``, ``tsa_143_shift.sdc``), port budgets and latency;
  the integration notes say what changes for the top.
- The model check fails on an unreadable line, a missing port and a model
  with no figures, each a case in ``make handoff``, and its wrapper reads
  the derates from the constraints.
- ``check-floorplan`` had lost its rule with commit bfdd105, so from then
  until 4554d82 ``make check-floorplan``, CI and the own checks ran nothing
  for it and reported it passed, signoff-5 included. It runs again and
  passes on the base and the grade.

.. list-table:: Runs of release 2.0
   :header-rows: 1

   * - configuration
     - whole sign-off run
     - release run
   * - 143 MHz grade
     - signoff-6 and signoff-8, ``SIGNOFF PASS``
     - release-3, ``SIGNOFF PASS``
   * - base
     - signoff-5, signoff-6 and signoff-8, ``SIGNOFF PASS``
     - release-3, ``SIGNOFF PASS``
   * - revision 1
     - signoff-5 and signoff-8, ``SIGNOFF PASS``
     - release-3, ``SIGNOFF PASS``
   * - revision 2
     - signoff-5 (run again after the out-of-memory kill) and signoff-8,
       ``SIGNOFF PASS``
     - release-3, ``SIGNOFF PASS``
   * - revision 3
     - signoff-eco-3 and signoff-8, ``SIGNOFF PASS``
     - release-3, ``SIGNOFF PASS``

Two attempts at ``make signoff`` of all five from clean checkouts lost a
run to the out-of-memory killer with three sign-off runs side by side
(signoff-6, signoff-7). ``make -j2 signoff`` then ran whole from a clean
checkout of cfdb685, which differs from 8a5ae41 in the README and these
notes alone: ``SIGNOFF PASS`` for all five in one invocation of 4 hours 10
minutes, with the freeze sums, the recorded figures and the hand-off sums
as listed and the model checks of all five passing (signoff-8).

Known limits of release 2.0, besides those of 1.2:

- Two of the grade's memory leads exceed their plan by 5 and 6 ps on the
  signed-off extraction (lookup way 1, section memory 1).
- The section memories have the grade's least lead, 1.2 ns, though they
  are 512x64, because the tree reaches no more there; their read paths
  keep 0.41 ns of setup slack.
- The grade's worst setup path (+0.267 ns) runs from ``ts_data[61]`` into
  the ingress payload's clock gate, a gate of the kind that the RTL patch
  replaced by load enables elsewhere.
- The grade's ``scan_in[1]`` buffer stands 1,450 um from its pin, so the
  port's net carries 0.148 pF; its model differs from flat timing by
  17.7 ps at the fast corner (1.2%) and is listed with that cause.

Release 1.2
-----------

Release 1.2 is commit e3aea48, release 1.1 with revision 3. Revision 3
adds ``CTRL`` bit 5, ``quiet_new_pid``, to revision 2: with it
set, a type-3 record whose only reason is ``new_pid`` is not sent. It is a
metal-only change on revision 2's layout, built from 19 spare gates and two
spare flops, with every cell, filler and tap in its place (``make eco3``,
run eco-3). Its recorded whole sign-off run (signoff-eco-3) and its release
run (release-2) end in ``SIGNOFF PASS``: setup +0.730 ns, hold +0.024 ns.
Its frozen check keeps the base layers of revision 2, so the change can be
made by the metal masks alone. Its hand-off views and their model check are
built like the others.

Known limits of release 1.2, besides those of 1.1 and 1.0:

- On the signed-off extraction the ``clk`` skew is 0.260 ns and three
  memory leads are up to 1.118 ns, against targets of 0.25 ns and 1.1 ns.
- The core copy of ``quiet_new_pid`` sits on a clock leaf that is now at
  the fanout limit of 8, and on the reset tree's top net. A bench step lets
  the packets around an ``APPLY`` follow either setting.
- The timing models' reset inputs are optimistic against their max-delay
  budget by the clock insertion delay (up to 1.89 ns at slow in the base),
  which the integration notes tell the top to take off the bound.

Release 1.1
-----------

Release 1.1 of ``tsa`` is commit e3aea48 too, for the base and revisions 1
and 2. It holds the same three layouts
as release 1.0 (the netlist-freeze base and ECO revisions 1 and 2, with the
same database sums) and adds what the chip top and the block's next owner
need to trust them.

- Timing models of both modes at every corner, each compared with the
  block's flat timing port by port (``make handoff``), with a header that
  says which derates the top applies again. The hand-off SPEF is now the
  sign-off run's own extraction.
- One measurement of the clock tree, on the signed-off extraction at the
  slow corner, in the specification, the README and the hand-off reference
  alike. On it the ``clk`` skew is 0.260 ns and three memory leads exceed
  1.1 ns by up to 18 ps, against targets of 0.25 ns and 1.0 +/- 0.1 ns; both
  misses are listed, and the tree stays frozen.
- The ECO revisions' frozen check keeps placement, with the removed and
  moved cells listed by name, and an own check holds each revision's power
  grid equal to the base's.
- The bench catches the acknowledge synchronizer without reset at a fixed
  clock alignment, and its twelve runs take about 24 s in sign-off.
- Synthesis, floorplan and placement are keyed on content like the later
  stages.

.. list-table:: Runs of release 1.1
   :header-rows: 1

   * - revision
     - whole ``make signoff`` run
     - release run
   * - base
     - signoff-5, ``SIGNOFF PASS``
     - release-2, ``SIGNOFF PASS``
   * - 1
     - signoff-5, ``SIGNOFF PASS``
     - release-2, ``SIGNOFF PASS``
   * - 2
     - signoff-5 (run again after an out-of-memory kill), ``SIGNOFF PASS``
     - release-2, ``SIGNOFF PASS``

Release 1.0
-----------

Release 1.0 of ``tsa`` is commit 10153f3. It holds three revisions of the block, each a routed
layout with its hand-off views. The base is the netlist-freeze layout. The
two ECO revisions are each made from the base alone, by the scripts of the
ECO flow on the base's routed database, with the macro placement, pins,
clock tree and power grid unchanged.

.. list-table:: Revisions
   :header-rows: 1

   * - revision
     - change
     - made by
     - whole sign-off run
     - release run
   * - base
     - the specification and interface of this release
     - the flow from RTL, route-3
     - signoff-4, ``SIGNOFF PASS``
     - release-1-base, ``SIGNOFF PASS``
   * - 1
     - a PCR sample with the discontinuity indicator re-locks the
       program's phase and keeps its frequency, with no accuracy or
       interval error for that sample
     - ``make eco1``: 200 cells added or moved
     - signoff-eco-1, ``SIGNOFF PASS``
     - release-1-eco1, ``SIGNOFF PASS``
   * - 2
     - ``CTRL`` bit 4 selects a PCR interval limit of 100 ms (ATSC)
       instead of 40 ms (DVB)
     - ``make eco2``: 54 cells added, two new flops
     - signoff-eco-1, ``SIGNOFF PASS``
     - release-1-eco2, ``SIGNOFF PASS``

The revisions' rules and tests are given in the reference on revisions,
and the views and their sums in the reference on hand-off views.

The netlist-freeze database, from which both ECOs start:

.. code-block:: text

   945a2dae159672d7dfe08b265ca9784a23ab2199618f2c6312c3fc0057455784  6_final.odb
   0ca24e68ff8f841785bd0f696bd17668d9770c0bb88bc908512274eedb5145b6  6_final.def
   e3afc99dcc774040d2d81c3ee79e70f45388015ac32f9792e725c2a9cdccb824  6_final.v
   4e8d041ef7e260a10997f2f96c522f1a850d636538f5914f9455ad0ffb2dd96e  6_final.gds (dates left out)

The routed databases of the revisions, as ``make handoff`` copied them:

.. code-block:: text

   081a485d13de00b08a5adf3a5c73d95ee13b6ccbe4e763d511b38d2d7d87dc86  base/tsa.def
   945a2dae159672d7dfe08b265ca9784a23ab2199618f2c6312c3fc0057455784  base/tsa.odb
   f7a9a81caaa8dedc160a150b352ad5de965c82f94f15f676206b9292aecf4cda  base/tsa.v
   4754816c1348f322cce1ae682b16361ba11b1aa626ae7ade25c5fd59bada2405  eco1/tsa.def
   5642d080f9623d91cb88aa0c7bb90c9c3a70011cd7b1c91995d807337541b891  eco1/tsa.odb
   f561c1ba46c91e1a4a0c969bb0f9fd3ca2253f3aee17b13bae07eb9d0cb87d72  eco1/tsa.v
   e132311883bc6b35969d9f009c44707fe794da7568fff10bc2f7b9b60cfc1f5c  eco2/tsa.def
   10e3689124b7cfe381f0a268212b24218f5c6c88f0087eb0e1d14bfacd5e77a6  eco2/tsa.odb
   26e04d3811bded3883c39acb8e27444c7d94d3f7f877d7a9b47e57347b914a55  eco2/tsa.v

Known limits of release 1.0:

- The block has no metal or active fill; every metal layer and Activ lie
  under the kit's density minimum until the chip's fill adds to them.
- The memories' fast timing view is the kit's -55 C one, read at the
  -40 C corner, since the kit has none at -40 C.
- The kit's extraction rules are nominal only; the slow and fast corners
  scale their capacitance by 1.12 and 0.88.
- In revision 2 the discontinuity check and the PCR absence scan stay at
  100 ms under either interval limit, so the absence limit is never below
  the interval limit.
- A release of a slot that the absence scan decides goes ahead even when a
  packet of its key arrives in the few cycles before the entry is removed,
  as the interface's order rule allows; a creation refused for want of a
  slot is tried again only at the next ``APPLY``.
- The bench's twelve runs take about 40 s together, the most that the
  sign-off command asks.
- Five mutants of the base RTL survive in signoff-4. Four cannot be seen
  at the ports; the acknowledge synchronizer without reset can, and its
  test reaches it only by chance of timing.

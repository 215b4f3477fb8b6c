Hand-off views
==============

``tsa`` is handed to the chip top as one set of views for each layout
revision: the base and the two ECO revisions. ``make handoff`` builds every
set from the revision's final routed database into ``build/handoff/base``,
``build/handoff/eco1`` and ``build/handoff/eco2``, and the databases
themselves are only read. The GDS, database, DEF, netlists and SPEF run to
10 to 155 MB each, so they are rebuilt from the committed sources and
scripts and never committed. Only the pin order and the port budgets, which
are small text files that the top reads, are committed in ``handoff/``.

Views
-----

Every revision folder holds the same files.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made from
   * - ``tsa.gds``
     - layout with the memories merged
     - copy of the final GDS that sign-off reads
   * - ``tsa.odb``
     - routed database
     - copy of the final database
   * - ``tsa.def``
     - routed layout in DEF
     - copy of the final DEF that sign-off reads
   * - ``tsa.v``
     - netlist without physical cells
     - final database, fill and antenna cells left out
   * - ``tsa_physical.v``
     - netlist with physical cells
     - final database
   * - ``tsa.lef``
     - abstract
     - final database
   * - ``tsa_slow_1p08V_125C.spef``, ``tsa_typ_1p20V_25C.spef``,
       ``tsa_fast_1p32V_m40C.spef``
     - parasitics at each corner
     - one nominal extraction of the final database, scaled
   * - ``tsa_func.sdc``, ``tsa_shift.sdc``
     - constraints of the functional and the scan shift mode
     - copies of the committed constraints, as signed off
   * - ``tsa_slow_1p08V_125C.lib``, ``tsa_typ_1p20V_25C.lib``,
       ``tsa_fast_1p32V_m40C.lib``
     - timing model at each corner, functional mode
     - final database, that corner's SPEF, functional constraints
   * - ``tsa_clock_latency.txt``
     - clock insertion delay at each corner
     - same session as the timing model
   * - ``SHA256SUMS``
     - checksums of the files above
     - ``sha256sum``

The physical cells are ``sg13g2_fill_1``, ``sg13g2_fill_2``,
``sg13g2_fill_4``, ``sg13g2_fill_8`` and ``sg13g2_antennanp``. They are
picked by their LEF class (spacer, antenna, well tap and end cap), and the
layout has no tap, end cap or decap cells. ``tsa_physical.v`` is the netlist
for LVS and ``tsa.v`` the one for timing and simulation.

The flow's own constraints file serves the layout only and is not a
hand-off view. The two SDC copies source the procedures that sign-off
installs in ``/opt/signoff/sdc.tcl``, which turn each port budget into a
delay from the mean clock arrival. A top that reads the copies needs those
procedures, or else the numbers in the port budgets.

Abstract
--------

The abstract has the block's outline, 2,875.2 x 2,060.1 um, and 613 pins.
The 611 signal pins lie on Metal2 and Metal3 at the edges, as in the layout.
``VDD`` and ``VSS`` are the TopMetal1 straps, with ``USE POWER`` and
``USE GROUND``. Every layer from Metal1 to TopMetal1 is obstructed over the
whole outline, and TopMetal2 is left free for the top's straps, which join
the TopMetal1 straps from above.

After writing the abstract, ``scripts/check_lef.py`` compares it with the
revision's DEF. A pin that is missing or extra, a changed direction or use,
a signal pin on other layers than in the DEF, a supply without a TopMetal1
shape, a missing obstruction or another size fails it.

Parasitics
----------

The kit's extraction rules are nominal only. Sign-off forms its corners from
them by scaling the capacitance, and the hand-off SPEF follows it exactly:

.. list-table::
   :header-rows: 1

   * - corner
     - RC
     - capacitance
   * - ``slow_1p08V_125C``
     - max
     - nominal x 1.12
   * - ``typ_1p20V_25C``
     - nominal
     - nominal
   * - ``fast_1p32V_m40C``
     - min
     - nominal x 0.88

The final database is extracted once with the platform's
``rcx_patterns.rules``. ``scripts/spef_corner.py`` then writes each corner's
file with the scale in the capacitance unit of its header
(``*C_UNIT 1.12 PF`` at the slow corner), so every number in the body is
the nominal one and resistance is not scaled. The layout is flat and its
instance names hold slashes (``u_regs/...``), so the header's divider is
changed to ``|``. A reader would otherwise take each slash for a level of
hierarchy. The three files differ only in the capacitance unit.

Timing models
-------------

Each corner's model is written in a session of its own, with only that
corner's Liberty loaded. With several corners in one session, the fast model
takes the slow corner's clock-to-output and hides hold misses at the top.
The memories' fast view is the kit's -55 C one, because the kit has no -40 C
view. The session reads the routed database, the corner's SPEF and a
run-time copy of ``tsa_func.sdc`` from which the ``set_driving_cell`` line
is removed, and propagates the clocks. A driving cell on the clock port
would be counted into every arc of the model.

The setup and hold checks of the model keep the functional mode's 5% early
and late derates. Written without them, the slow model's setup checks came
out 0.08 to 0.45 ns lower and its hold checks 0.08 to 0.21 ns lower, while
the clock-to-output arcs and the clock tree delays stayed the same. A top
that derates the block's checks again counts that margin twice. The model
writer leaves out exceptions with ``-to``. In these
constraints those are only the crossings between ``clk`` and ``pclk``, which
lie inside the block and have no arc in the model. Scan shift has no model,
and ``scan_en`` and ``test_mode`` are held at 0 in the functional one.

Clock latency
-------------

``tsa_clock_latency.txt`` gives the arrival of the rising clock edge at
every register clock pin, clock gates aside, and at each memory clock pin,
from an ideal edge at the block's clock port. It is measured in the timing
model's session, so it has the same parasitics and no driving cell. Each
arrival is taken midway between its early and late value under the 5%
derates. The base gives the following.

.. list-table:: Clock insertion delay of the base, in ns (min, mean, max)
   :header-rows: 1

   * - corner
     - ``clk``, 11,364 registers
     - ``clk``, 12 memories
     - ``pclk``, 1,121 registers
   * - ``slow_1p08V_125C``
     - 1.628, 1.718, 1.886
     - 0.661, 0.709, 0.773
     - 1.401, 1.486, 1.551
   * - ``typ_1p20V_25C``
     - 1.048, 1.104, 1.201
     - 0.421, 0.462, 0.501
     - 0.874, 0.924, 0.967
   * - ``fast_1p32V_m40C``
     - 0.720, 0.759, 0.812
     - 0.289, 0.325, 0.349
     - 0.581, 0.609, 0.641

The memories are clocked about 1.0 ns (slow) to 0.43 ns (fast) ahead of the
registers. The top balances its own registers against
the registers' mean. The ECO revisions are within 5 ps of these figures at
every corner. Revision 2 has one more register on each clock.

Pin order and port budgets
--------------------------

``handoff/pin_order.txt`` and ``handoff/port_budgets.txt`` are generated by
``flow/handoff_text.tcl`` from the base database and both modes'
constraints, and say so on their first line. The ECO revisions keep the
base's pins, as their abstract shows (the same checksum).

The pin order lists each signal pin with its edge, layer and centre in um.
Pins on the west and east edges are listed from south to north, and those on
the south and north edges from west to east. There are 138 pins on the
west edge, 262 on the south, 66 on the east and 145 on the north. The
supply straps follow, 62 of ``VDD`` and 50 of ``VSS``, from west to east.

The port budgets are read back from the constraints as the timer holds them.
Each mode's SDC is read on the base database and written out again, and that
file is replayed in an interpreter that only records the port delays, clocks,
drivers, loads, case values and port exceptions. Every port has a row for
each mode and clock, and the bits of a bus with equal rows share one. The
delays count from the mean clock arrival at the block's registers, as in
sign-off.

``make handoff`` writes both files afresh into ``build/handoff/text`` and
fails when they differ from the committed copies. After a change to the pins
or the constraints, the new files are copied into ``handoff/`` and committed
with the change.

Checks
------

Every check has a case that must fail, which ``make handoff-case`` runs
after the views are built.

.. list-table::
   :header-rows: 1

   * - check
     - bad input that fails it
   * - committed pin order and port budgets against a fresh copy
     - a pin order with two west-edge pins swapped
   * - abstract against the DEF
     - the base abstract without ``scan_in[0]`` and with ``VDD`` moved to
       Metal5, which fails on both
   * - SPEF scaling
     - a SPEF header without its capacitance unit

Build
-----

``make handoff`` runs the text files, the three revisions in turn and the
cases, in about 3 minutes on 4 threads. ``make handoff-base``,
``make handoff-eco1`` and ``make handoff-eco2`` build one revision.
Each revision's logs, the nominal SPEF and the run-time SDC copy are kept in
``build/handoff/run``. The commands that run the layout scripts are defined
with the other tool commands in ``tools/``.

Checksums
---------

These sums come from ``make handoff`` at commit 5314646 of the flow, on the
netlist-freeze base and the revisions of run eco-1. The SDC copies and the
abstract are the same in every revision. The GDS sums include the files'
creation dates, so a rebuilt GDS differs in them alone; the ECO flow's
start check leaves the dates out.

Base:

.. code-block:: text

   081a485d13de00b08a5adf3a5c73d95ee13b6ccbe4e763d511b38d2d7d87dc86  tsa.def
   efd6c0f96fcfb437db367d7427b19416469041011b95a25b109242f4ed254a0c  tsa.gds
   10e90255bc13028e6e93b9c1c771ede58d1bd470e58373b976b660950c9c92c3  tsa.lef
   945a2dae159672d7dfe08b265ca9784a23ab2199618f2c6312c3fc0057455784  tsa.odb
   f7a9a81caaa8dedc160a150b352ad5de965c82f94f15f676206b9292aecf4cda  tsa.v
   d04776308c962f7c1192c520f0794e65acc316725198052aaf03b7474db44347  tsa_clock_latency.txt
   55d4acf286e92fcc42d6320b9b4382eaa8e4953e796ecedd3a7f114731cf7989  tsa_fast_1p32V_m40C.lib
   d21c424159a37cac1671f9d4ec73dd7a111815a52cc42b84b2d95dc6d5537f71  tsa_fast_1p32V_m40C.spef
   a89e36e3a9ee277931df65c1ec63a1bbf8d25da9a40719ac7985ec91683a8a0a  tsa_func.sdc
   ccb598fd4b90c1f265d5d6e021d41304622a21000fd6a5266eed89fd114328dd  tsa_physical.v
   401246eccb1a9cac570461652c7795965cc0ea538849f307a89cde7b12a683e6  tsa_shift.sdc
   22353f7f199f482cf44c72bbb6a94051115c889c2d41b1d110bfdfef8d05b62d  tsa_slow_1p08V_125C.lib
   6c6bb94e08d0f72a88641ef6ab90a43b55e15c3e4a627697caee9adc52f417af  tsa_slow_1p08V_125C.spef
   3ed4ddc78d71df0827176e70ae26d64f273b1beb9c58679d9c6e7d13d00cd05e  tsa_typ_1p20V_25C.lib
   e2b1f16ae080f71bd5b3d9c5bbdb208e69acbada4bf6d7c15c36985587e50629  tsa_typ_1p20V_25C.spef

Revision 1:

.. code-block:: text

   4754816c1348f322cce1ae682b16361ba11b1aa626ae7ade25c5fd59bada2405  tsa.def
   5a989732cd93af65b91a259266057857aaec876f33cd115de2b9e4a56b9399c6  tsa.gds
   10e90255bc13028e6e93b9c1c771ede58d1bd470e58373b976b660950c9c92c3  tsa.lef
   5642d080f9623d91cb88aa0c7bb90c9c3a70011cd7b1c91995d807337541b891  tsa.odb
   f561c1ba46c91e1a4a0c969bb0f9fd3ca2253f3aee17b13bae07eb9d0cb87d72  tsa.v
   0d0e73636d1f84319304384c45944c1c01f8000a601a4b7a13e7db2c7226b699  tsa_clock_latency.txt
   79363e5be7f904ac1df674bc05b00067911df9934f0a89da9961f2632fb68476  tsa_fast_1p32V_m40C.lib
   2fec72fde0a5060b3fe7567390fd095c10c0f29dd3d0eb1f400c0df20d797d4a  tsa_fast_1p32V_m40C.spef
   a89e36e3a9ee277931df65c1ec63a1bbf8d25da9a40719ac7985ec91683a8a0a  tsa_func.sdc
   6a4fa80e34350c1a37b741fbb327bb3bfbff84ab8191cf368d074bc499d7004c  tsa_physical.v
   401246eccb1a9cac570461652c7795965cc0ea538849f307a89cde7b12a683e6  tsa_shift.sdc
   cecba9651f07a3e5ab986e0d81a609249d52579339624e591e9a12ca050d8b6e  tsa_slow_1p08V_125C.lib
   a14a52a21de54671184660af6004266d9f4b7f6a14c6cfbf4063598bb66f738b  tsa_slow_1p08V_125C.spef
   5391a753c3e55da3efe046b2527a875fd1fb99a266ca80e0b4bd9d0c31e40d42  tsa_typ_1p20V_25C.lib
   3f05f398833d7417caa88cab26ef087bab809222233371d011eaadeac279817b  tsa_typ_1p20V_25C.spef

Revision 2:

.. code-block:: text

   e132311883bc6b35969d9f009c44707fe794da7568fff10bc2f7b9b60cfc1f5c  tsa.def
   87317aa1e86528f9dd593efb0880638a8faf8c9a2b1642b33953f73f4c461830  tsa.gds
   10e90255bc13028e6e93b9c1c771ede58d1bd470e58373b976b660950c9c92c3  tsa.lef
   10e3689124b7cfe381f0a268212b24218f5c6c88f0087eb0e1d14bfacd5e77a6  tsa.odb
   26e04d3811bded3883c39acb8e27444c7d94d3f7f877d7a9b47e57347b914a55  tsa.v
   649d89c9e5dab55e4eb4e87b4f13f7950e0d0e447e180e9396f80f85b43f8008  tsa_clock_latency.txt
   b882c0650df56e27c9e20cbf97c0a7a22eb7177a54a2fe58c510d22e2ce2bd99  tsa_fast_1p32V_m40C.lib
   78df19aca9e0e40e17f416a1900450fe6708587820e535caaf5ab54155917009  tsa_fast_1p32V_m40C.spef
   a89e36e3a9ee277931df65c1ec63a1bbf8d25da9a40719ac7985ec91683a8a0a  tsa_func.sdc
   a0a9741d0e1031fa2cc29083fd643d664769ba442a4555b3c6e01c7f2a42f143  tsa_physical.v
   401246eccb1a9cac570461652c7795965cc0ea538849f307a89cde7b12a683e6  tsa_shift.sdc
   055522f388e908bdc830f1ce46ae1d36a26e612878885ba84c585e4869d1b2a1  tsa_slow_1p08V_125C.lib
   da6df21987fc9e9e5332557bf0942a5a97d29a70145f7ea7d3b682653581aa84  tsa_slow_1p08V_125C.spef
   a6acae1eb8f25fc7fcd3d5234345c165aa12f9d3c962bf30f73cac1dc0211746  tsa_typ_1p20V_25C.lib
   4286a22932f119845ff12866ccbe40243f60cba8e4b08f95ba1378c6379e5aa6  tsa_typ_1p20V_25C.spef

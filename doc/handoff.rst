Hand-off views
==============

``tsa`` is handed to the chip top as one set of views for each layout
revision: the base and the three ECO revisions. ``make handoff`` builds
every set from the revision's final routed database into
``build/handoff/base``, ``build/handoff/eco1``, ``build/handoff/eco2`` and
``build/handoff/eco3``, and the databases themselves are only read. The GDS, database, DEF, netlists and SPEF run to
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
     - copy of the revision's sign-off run's extraction
   * - ``tsa_func.sdc``, ``tsa_shift.sdc``
     - constraints of the functional and the scan shift mode
     - copies of the committed constraints, as signed off
   * - ``tsa_slow_1p08V_125C.lib``, ``tsa_typ_1p20V_25C.lib``,
       ``tsa_fast_1p32V_m40C.lib``
     - timing model at each corner, functional mode
     - final database, that corner's SPEF, functional constraints
   * - ``tsa_shift_slow_1p08V_125C.lib``, ``tsa_shift_typ_1p20V_25C.lib``,
       ``tsa_shift_fast_1p32V_m40C.lib``
     - timing model at each corner, scan shift mode
     - final database, that corner's SPEF, shift constraints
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

Each corner's SPEF is the one that the revision's whole sign-off run
extracted from its final layout, copied unchanged from the run's
``parasitics`` folder. The top therefore times the block on the parasitics
that were signed off, and the clock figures below are those that judge the
specification's tree targets. The extraction is nominal, and the corners
differ only in the capacitance unit of the header:

.. list-table::
   :header-rows: 1

   * - corner
     - RC
     - capacitance
   * - ``slow_1p08V_125C``
     - max
     - nominal x 1.12 (``*C_UNIT 1.12 PF``)
   * - ``typ_1p20V_25C``
     - nominal
     - nominal
   * - ``fast_1p32V_m40C``
     - min
     - nominal x 0.88

Resistance is not scaled. The layout is flat and its instance names hold
slashes (``u_regs/...``), so the header's divider is ``|``. The header
carries the date of the run, so a rebuilt SPEF differs from the listed sums
in that line even where the layout is the same.

Timing models
-------------

Each corner has a model of the functional mode and one of scan shift, and
each model is written in a session of its own, with only that corner's
Liberty loaded. With several corners in one session, the fast model takes
the slow corner's clock-to-output and hides hold misses at the top. The
memories' fast view is the kit's -55 C one, because the kit has no -40 C
view. The session reads the routed database, the corner's SPEF and a
run-time copy of the mode's constraints from which the ``set_driving_cell``
line is removed, and propagates the clocks. A driving cell on the clock port
would be counted into every arc of the model.

The shift model is written from ``tsa_shift.sdc``, with ``scan_en`` and
``test_mode`` held at 1 and both clocks at 40 ns (25 MHz). Its library is
named ``tsa_shift_CORNER`` and its cell ``tsa``, as in the functional model,
so the top's netlist links to either. The functional model holds
``scan_en`` and ``test_mode`` at 0. The two models have the same arcs, since
the flops' scan inputs are timed in both modes. Their tables differ by
rounding only, except for the arcs from ``rst_n`` and ``presetn``, which
reach the flops directly in shift, past the bypassed synchronizers.

The setup and hold checks of the model keep the mode's 5% early and late
derates. Written without them, the slow model's setup checks came out 0.08
to 0.45 ns lower and its hold checks 0.08 to 0.21 ns lower, while the
clock-to-output arcs and the clock tree delays stayed the same. The
clock-to-output arcs carry no derate at all, so the top's own cell delay
derates must reach the block's instance, as the model check below shows. A
top that derates the block's checks again counts that margin twice. Each
model file begins with a comment that says what the top must and must not
derate, and the integration notes give the same rules.

The model writer leaves out exceptions with ``-to``. In these constraints
those are only the crossings between ``clk`` and ``pclk``, which lie inside
the block and have no arc in the model. Like every other check, the checks
from ``rst_n`` and ``presetn`` count from the clock at the block's clock
pin, although their budget is a max delay that ignores clock latency.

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
     - 1.719, 1.801, 1.979
     - 0.673, 0.745, 0.804
     - 1.450, 1.524, 1.590
   * - ``typ_1p20V_25C``
     - 1.148, 1.198, 1.306
     - 0.433, 0.502, 0.547
     - 0.935, 0.972, 1.015
   * - ``fast_1p32V_m40C``
     - 0.815, 0.854, 0.924
     - 0.301, 0.364, 0.409
     - 0.638, 0.659, 0.691

The memories are clocked about 1.06 ns (slow) to 0.49 ns (fast) ahead of
the registers. The top balances its own registers against the registers'
mean. The slow row is the measurement that judges the specification's tree
targets (``make check-trees`` reads the same parasitics in the same way), so
the skew among ``clk`` registers is 0.260 ns there. The ECO revisions are
within 5 ps of these figures at every corner. Revision 2 has one more
register on each clock, and revision 3 two more.

The 143 MHz grade gives the following on its own extraction. Its register
tree starts behind a delay of about 0.5 ns, and its memories lead their
registers by about 1.5 ns (1.2 ns at the section memories) at the slow
corner.

.. list-table:: Clock insertion delay of the 143 MHz grade, in ns (min, mean, max)
   :header-rows: 1

   * - corner
     - ``clk``, 11,366 registers
     - ``clk``, 12 memories
     - ``pclk``, 1,123 registers
   * - ``slow_1p08V_125C``
     - 2.212, 2.285, 2.382
     - 0.606, 0.788, 1.055
     - 1.269, 1.301, 1.352
   * - ``typ_1p20V_25C``
     - 1.432, 1.478, 1.535
     - 0.392, 0.521, 0.702
     - 0.821, 0.840, 0.869
   * - ``fast_1p32V_m40C``
     - 0.976, 1.014, 1.055
     - 0.274, 0.369, 0.497
     - 0.558, 0.578, 0.594

Model check
-----------

``make handoff-models-base`` and the like time each revision twice for every mode and
corner, in sessions of their own, and compare the two port by port. The flat
session reads the routed database, the corner's SPEF and the revision's copy
of the mode's constraints as signed off, driving cells included. The other
session puts the model alone into a wrapper with the same ports, under the
committed port budgets. There each budget counts from the block's mean
register arrival as measured in the flat session, every port has the
budgets' driving cell or load, and cell and net delays are derated by 0.95
and 1.05 as in the block. ``flow/handoff_models.tcl`` runs both sessions and
``scripts/compare_models.py`` compares the following figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ports
     - taken as
   * - setup requirement
     - each input, for each clock that it reaches
     - longest path from the input pin, less the clock delay to the
       capturing pin, plus its setup time
   * - hold requirement
     - each input, for each clock that it reaches
     - clock delay to the capturing pin plus its hold time, less the
       shortest path from the input pin
   * - latest and earliest clock-to-output
     - each output
     - arrival at the output from the clock edge at the clock port
   * - least and greatest clock tree delay
     - ``clk`` and ``pclk``
     - register and memory clock pins, midway between early and late,
       against the model's clock tree arcs at the port's transition

Both sides count the delay of the clock port's driving cell, as the top
will. A figure agrees when model and flat timing differ by at most 10 ps or
1% of the delay behind the figure, whichever is larger. Behind a requirement
lie the path from the input pin and the clock delay to the capturing pin,
and behind an output or a clock tree figure the figure itself. The model
keeps every check and arc as a table between whose points the wrapper
interpolates, so its error grows with the delay that a table holds. The
path reports round to four digits, so the times that a figure subtracts are
read again in full.

A figure outside the tolerance fails the check unless its port is listed
with a cause in ``flow/handoff.mk``. The check also fails on a line that it
can't read, on a port or figure that only one side has, and when it finds no
figure at all. Each comparison has 1,181 figures. Twenty ports have no path
on either side: ``apb_paddr[1:0]`` and ``tod_time[15:0]``, which the logic
doesn't read, and ``scan_en`` and ``test_mode``, which case analysis holds.

The runs of ``make handoff-models-NAME`` for the base and revisions 1 to 3
on the parasitics of signoff-15 gave the following worst differences,
model minus flat timing in ps, over both modes and every figure of a group.
The listed reset arcs are left out.

.. list-table:: Worst difference of the models from flat timing, in ps
   :header-rows: 1

   * - revision
     - corner
     - TS ingress
     - time of day
     - events
     - pass-through
     - APB
     - scan
     - clocks
   * - base
     - ``slow_1p08V_125C``
     - +5.1
     - +4.2
     - +6.2
     - +5.1
     - -11.8
     - +9.3
     - +1.0
   * - base
     - ``typ_1p20V_25C``
     - +4.6
     - +3.9
     - +5.0
     - +4.7
     - -9.3
     - -8.7
     - +0.7
   * - base
     - ``fast_1p32V_m40C``
     - +4.3
     - +3.8
     - +4.4
     - +5.0
     - -6.1
     - +8.7
     - +0.6
   * - revision 1
     - ``slow_1p08V_125C``
     - +5.1
     - +4.3
     - +6.2
     - +5.1
     - -11.8
     - +8.7
     - +1.0
   * - revision 1
     - ``typ_1p20V_25C``
     - +4.6
     - +4.1
     - +5.0
     - +4.7
     - -9.3
     - -8.6
     - +0.7
   * - revision 1
     - ``fast_1p32V_m40C``
     - +4.3
     - +3.8
     - +4.4
     - +4.9
     - -6.1
     - +8.6
     - +0.6
   * - revision 2
     - ``slow_1p08V_125C``
     - +5.1
     - +4.4
     - +6.2
     - +5.1
     - -11.8
     - +9.0
     - +1.0
   * - revision 2
     - ``typ_1p20V_25C``
     - +4.6
     - +4.1
     - +5.0
     - +4.7
     - -9.3
     - +8.7
     - +0.6
   * - revision 2
     - ``fast_1p32V_m40C``
     - +4.3
     - +3.8
     - +4.5
     - +4.9
     - -6.0
     - +8.7
     - +0.6
   * - revision 3
     - ``slow_1p08V_125C``
     - +5.1
     - +4.3
     - +6.2
     - +5.1
     - +11.8
     - +8.8
     - +1.0
   * - revision 3
     - ``typ_1p20V_25C``
     - +4.6
     - +4.1
     - +5.0
     - +4.7
     - -9.3
     - -8.7
     - +0.7
   * - revision 3
     - ``fast_1p32V_m40C``
     - +4.3
     - +3.8
     - +4.5
     - +4.9
     - -6.0
     - +8.7
     - +0.6

The largest, -11.8 ps, is the hold requirement of ``apb_paddr[9]`` at
the slow corner, where the tolerance is 29 ps, in the base and every
revision. Every other figure of the base lies within 11.1 ps
(``apb_paddr[8]`` setup). The clock-to-output figures agree because the
wrapper's derates reach the model's arcs. Without them every output would
arrive 5% of its arc too early for setup and too late for hold (0.14 ns on
``evt_data[0]`` at the slow corner). The clock latency figures agree with
flat timing within 1.0 ps.

Only the setup requirements of ``rst_n`` and ``presetn`` lie outside the
tolerance, at every corner and in both modes. The model writer takes the
capturing clock's insertion delay off every check, as it must for a check
against the clock. These two inputs are bounded by a max delay that ignores
clock latency, so against that bound the model is optimistic by the delay
to their synchronizers (to the flops themselves in shift). Both are listed
with this cause, and the integration notes tell the top to take the
insertion delay off the bound. The base gives the following, and the ECO
revisions are within 10 ps of it.

.. list-table:: Setup requirement of the reset inputs in the base, model minus flat timing, in ns
   :header-rows: 1

   * - input, clock
     - mode
     - ``slow_1p08V_125C``
     - ``typ_1p20V_25C``
     - ``fast_1p32V_m40C``
   * - ``rst_n``, ``clk``
     - functional
     - -1.890
     - -1.241
     - -0.868
   * - ``rst_n``, ``clk``
     - shift
     - -1.963
     - -1.273
     - -0.873
   * - ``presetn``, ``clk``
     - both
     - -1.933
     - -1.263
     - -0.877
   * - ``presetn``, ``pclk``
     - functional
     - -1.391
     - -0.897
     - -0.622
   * - ``presetn``, ``pclk``
     - shift
     - -1.398
     - -0.905
     - -0.624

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

A scan port takes the clock of the chain behind it in both modes. The
constraints find that clock by following the port through any cell of one
input and one output (its buffers and any delay cell of the hold repair) to
the first register. ``scripts/check_scan_clocks.py`` finds it again from
each configuration's DEF and the kit's LEFs, through the clock tree back to
its port, and ``make handoff`` fails when a mode's budget names another
clock.

``make handoff`` writes both files afresh into ``build/handoff/text`` and
fails when they differ from the committed copies. After a change to the pins
or the constraints, the new files are copied into ``handoff/`` and committed
with the change.

Checks
------

Every check has a case that must fail, which ``make handoff-case`` and
``make handoff-models-case`` run after the views are built.

.. list-table::
   :header-rows: 1

   * - check
     - bad input that fails it
   * - committed pin order and port budgets against a fresh copy
     - a pin order with two west-edge pins swapped
   * - abstract against the DEF
     - the base abstract without ``scan_in[0]`` and with ``VDD`` moved to
       Metal5, which fails on both
   * - scan ports' budgets against the clocks of their chains
     - the base's port budgets with ``scan_in[15:14]`` on ``clk`` in the
       functional mode
   * - SPEF scaling
     - a SPEF header without its capacitance unit
   * - timing models against flat timing
     - the base's typical functional model with both tables of the setup
       arc from ``ts_data[0]`` 0.3 ns higher

The grade's models agree with its flat timing within 8.5 ps
(``scan_in[4]``) but for ``apb_pwdata[26]`` to ``[28]``, whose hold
requirements and the setup requirement of ``[28]`` differ by up to
18.9 ps at the slow corner. Their input buffers stand 1,450 to 1,470 um
from their pins, where placement left them, so the port nets carry 0.20 to
0.22 pF, whose input tables the model interpolates; the four figures are
listed with that cause for the grade alone. The grade's reset inputs are
optimistic under their 7.00 ns budget by up to 2.33 ns at the slow corner,
for the reason given above. These figures come from ``make
handoff-text-g143 handoff-models-g143`` on the layout of signoff-15 with
its parasitics.

The low-power build's models agree with its flat timing within 8.8 ps
(``apb_prdata[23]``); only the reset inputs are listed, for the reason
given above. Every port's first or last cell stands within 30 um of its
pin (29.9 um at most, ``pt_o_data[98]``), so no port net needs a listing.
Its pin order and port budgets equal the base's, line for line, but for
the line that names their source. These figures come from ``make
handoff-text-lp handoff-models-lp`` on the layout of signoff-15 with its
parasitics.

The compact derivative's models agree with its flat timing within 3.2 ps
(``apb_paddr[8]``) in both modes; only the reset inputs are listed, for the
reason given above. Its abstract has the derivative's outline, 2,433.12 x
1,825.74 um, and the same 613 pins at their new places, and every port's
first or last cell stands within 53 um of its pin (52.4 um at most,
``evt_data[42]``). Its port budgets equal the base's, line for line, but
for the line that names their source, and its pin order is its own
(``handoff/compact``). These figures come from ``make handoff-text-compact
handoff-models-compact`` on the layout of signoff-15 with its parasitics.

Build
-----

``make handoff`` runs the text files, the views of the seven configurations,
the model check of each and the cases. Each revision's views take about
1.7 minutes and its model check about 1.5 minutes on four threads. It needs
each revision's whole sign-off run in ``build/signoff``, whose parasitics it
copies, so ``make signoff`` runs it last. ``make handoff-base`` and the like
build one revision, and ``make handoff-models-base`` and the like build it
and check its models. Each revision's logs and the run-time SDC copies are
kept in ``build/handoff/run``,
and the figures, wrappers and reports of the model check in
``build/handoff/models``. The commands that run the layout scripts are
defined with the other tool commands in ``tools/``.

Checksums
---------

The views of every configuration below come from ``make
handoff-models-NAME`` on the layouts of run mend-2 (the compact
derivative's with its skew ECO), rebuilt from a clean checkout, with the
parasitics of their sign-off runs in signoff-15. Every model check passed.
The worst unlisted figure is 11.8 ps in the base and its revisions, 8.5 ps
in the grade, which lists ``apb_pwdata[26]`` to ``[28]`` with their port
nets, 8.8 ps in the low-power build and 3.2 ps in the compact derivative.
The GDS sums include the files' creation dates, and the SPEF sums the date
of the sign-off run in its header, so a rebuilt GDS or a later run's SPEF
differs in them alone; the ECO flow's start check leaves the GDS dates out.

Base (signoff-15):

.. code-block:: text

   94e74bb6f2af1f6452503e0b8e516b5be1a75c6eca101188bc3b09c52111db97  tsa.def
   c3a3f8e112050fc707ce2b262e9f8c126f064b26aa0fba0f094d1efc0d711c8c  tsa.gds
   c6e5b6c77973132f9ee59c63b50eccd7fbd99f721442b39b162227d478c79639  tsa.lef
   48ee1a51d163994f661fa556747fec30493179e21ebfdf66521c565d75fd91c5  tsa.odb
   acbc73a6e559300c87abf776acc2d836beddca31a920634e179aef1151166d4f  tsa.v
   4a91c6f8d436b7287c207613d9aac4dca692be376d93f957e4c83c0120395e6c  tsa_clock_latency.txt
   b6b26286e72cd13754e9f716dd49eda30e1ccf006b9c0ba6de002a63b5f31d95  tsa_fast_1p32V_m40C.lib
   0f58a6729692a1f3c6f2bc3e8d8d5346b790c58caa585a9056a6179e8d75e851  tsa_fast_1p32V_m40C.spef
   444587f1c6ed18d7a06e5e5243682bc215fbfa5319da429a20347756ed8d481e  tsa_func.sdc
   d93ab67071c1dea153ea181cbbff60a1e7362efbe570c8e446afcf2a6549e8ab  tsa_physical.v
   da6ddf2e82a65748c5bdbc1ce25cf25448e76f045c59a0066c942fdc38332329  tsa_shift.sdc
   fcf4ae8ed26a59c2e88b29b28bb1db5054f68c8b6430197c61e1e618502332c9  tsa_shift_fast_1p32V_m40C.lib
   9444d42d23eed2b86643ed48b43d39d391681c9694c86a1cc4c4a3ccf3160ee3  tsa_shift_slow_1p08V_125C.lib
   a961ad7eddafce74cb230b94323d4531e1a779ab1a1e5e3c739e026676ed490c  tsa_shift_typ_1p20V_25C.lib
   2a4f9b7e2b09d897aabf60053ae309377434a34bc8f4125ddca33ca2c550c475  tsa_slow_1p08V_125C.lib
   89fdb17aa2157abf65aea4cf019109dcd23b006cc8f9da3775d75aba76593da2  tsa_slow_1p08V_125C.spef
   ab87f17f9c211003d66583dc24749cea53914f724c111629fb8e1b973c755dc4  tsa_typ_1p20V_25C.lib
   c8a63ad131aa169dd247b3a2eb33b17a1becf3e3d232377d42bab3e5ece902f2  tsa_typ_1p20V_25C.spef

Revision 1 (signoff-15):

.. code-block:: text

   b1bb20f5985756bb65d95a17f43da630655ed62511cfa4a307960a4cdaae1398  tsa.def
   65ab9418a8b93948ed38fa35d2613f2653d8e8e0e8178214ec76bba3cc2e43c0  tsa.gds
   c6e5b6c77973132f9ee59c63b50eccd7fbd99f721442b39b162227d478c79639  tsa.lef
   07a5df9581ad7feae9b6d5054548fa27e5c9f6a81b6c1b863997ef2ce31b4544  tsa.odb
   7f1ed451f88e148527375d776ce49e9c6e016df68da8e624e4c57661b69da497  tsa.v
   4e6d76c7ebfe0e6c8009b7498719ed35d94e9a0b299e9ee5ad03c8cd41652390  tsa_clock_latency.txt
   272fe38187c1e0cb2582c217d23efc14c73f37342d68f8dbec4e837fd2f46666  tsa_fast_1p32V_m40C.lib
   7959bb9e986520d4baa5a022ff214c6885a2dc85d73d09e1df17e87c4d56a7f4  tsa_fast_1p32V_m40C.spef
   444587f1c6ed18d7a06e5e5243682bc215fbfa5319da429a20347756ed8d481e  tsa_func.sdc
   4973b08c5fe976836fe841b2e3fc2793be0f142257b0a3412c71304f823137ec  tsa_physical.v
   da6ddf2e82a65748c5bdbc1ce25cf25448e76f045c59a0066c942fdc38332329  tsa_shift.sdc
   633805125042fee5828d39d85b34edc6cf2efc1ecd1cf59c9505bd3c6c6cc6b4  tsa_shift_fast_1p32V_m40C.lib
   5d7b4fa624634b2965eb4d3c145f39424f5edc74ee463cd0c64654f05e271429  tsa_shift_slow_1p08V_125C.lib
   d97953e0828dccdbd5c5e4cdd1a1313743f15a0db74d66ebcbe3fe38bde1ea1e  tsa_shift_typ_1p20V_25C.lib
   4fba4bf36fa65eefa56277569bf5ee21ea811f8b489f09232061c0f8e58b354c  tsa_slow_1p08V_125C.lib
   b62f22757cb1474af5048e10071366dc41392354e45d8d8d938f38c7b613ea02  tsa_slow_1p08V_125C.spef
   a6158295a762573feda7da61f5a0c497901b19a27ddd64cf5f5a2dabf710544a  tsa_typ_1p20V_25C.lib
   1d0e35dc5c1e96a330929ced494fb409df90cf602ff909ac5319319e4fd103fe  tsa_typ_1p20V_25C.spef

Revision 2 (signoff-15):

.. code-block:: text

   78a60b9deb47c02aed6e1dd9b03b58b24604b796fa376368ea252eca638e05ca  tsa.def
   0edcb1c65bc3adcc77ac1bbd0aa113bc4317268f20a4e94655b38093b79d9100  tsa.gds
   c6e5b6c77973132f9ee59c63b50eccd7fbd99f721442b39b162227d478c79639  tsa.lef
   5dcdeeec1ece9bb8e3ed17186b1614d829cb4f0d2ee39e2a746f3fa2ec24572b  tsa.odb
   5b2a6fe47de15eb9cad592ea7ae844c1990a06d51ec8e2c6f1a61ea6144eba71  tsa.v
   271d5c42e1d1d8020b07daf29c3400380071cc876e31d42379d10e514b932a16  tsa_clock_latency.txt
   048d1e98b699dcfd5efe8710c9b7071e7c9f806614a8a40d9b5ace2e12945889  tsa_fast_1p32V_m40C.lib
   9970cf5929b5d92d80d20388324520cb5bc353f7997976e18a9ab1aa891f780a  tsa_fast_1p32V_m40C.spef
   444587f1c6ed18d7a06e5e5243682bc215fbfa5319da429a20347756ed8d481e  tsa_func.sdc
   e614032d3f53f18a7d32dd411cb13da4924f03b16c536c6f3947a06d3942633d  tsa_physical.v
   da6ddf2e82a65748c5bdbc1ce25cf25448e76f045c59a0066c942fdc38332329  tsa_shift.sdc
   f8c4f1b954feaf7c105fdd5901d96a09c0ab8c5136bbbc8edaa39dac142cd9c1  tsa_shift_fast_1p32V_m40C.lib
   21b8afb15bea0441f0273d87a3ace054c10ad16e541144dc96e0016fb8da68b8  tsa_shift_slow_1p08V_125C.lib
   8e30fdb214b7b94b08070f1106e77932f3f2a551c0a12220b3f0ffe69418a0fe  tsa_shift_typ_1p20V_25C.lib
   868d27cfe13a20b6b4669148158abcbd20d9f84bba445592897541cec8c9c912  tsa_slow_1p08V_125C.lib
   cb81a17ae4e6f030da8cd7496de9b146565eea677c5a81549b6d3a46e9a1a1ec  tsa_slow_1p08V_125C.spef
   38452497d1e8041c15bae4e33f8601c1d723503830c70682e1656e147c7fc5de  tsa_typ_1p20V_25C.lib
   e0cc0beb2eabb5f1014768c2e7216d9bdd036492545ff7fcd7ef5b31a3721a49  tsa_typ_1p20V_25C.spef

Revision 3 (signoff-15):

.. code-block:: text

   18c763b0d78cdf87d30e83e4dc8ba28314f000ac04deadea6cec8932a9a144cc  tsa.def
   69dfa6a7aec531572134e89a29dd15e7af04d5b98ec83d7f6198d10565f059b6  tsa.gds
   c6e5b6c77973132f9ee59c63b50eccd7fbd99f721442b39b162227d478c79639  tsa.lef
   c7829715c8daf1eebf46c7e5fb46f2ea0749da19058fbda440c173e6fc17638c  tsa.odb
   26e0c9516631e268261463b7bfcca49d74de86fe06be7d97f67ca6e3f1a89eeb  tsa.v
   b6de4070f2fb96a5c50a035deb1f5a6de6fb3f6123d1b5b985d78481ba1d1763  tsa_clock_latency.txt
   07bf9db609fb2c065ba625eabdfcf9121ac4a8367a5da356bd00d96a19b8c62f  tsa_fast_1p32V_m40C.lib
   9a344507ce00ec23e7591c34c76424fa32d5d0242c20a970737afc66ab2f5a00  tsa_fast_1p32V_m40C.spef
   444587f1c6ed18d7a06e5e5243682bc215fbfa5319da429a20347756ed8d481e  tsa_func.sdc
   aa088777e16cc074cee306fad97d20c1501d86869c1a35794d98c4857cdc3d9a  tsa_physical.v
   da6ddf2e82a65748c5bdbc1ce25cf25448e76f045c59a0066c942fdc38332329  tsa_shift.sdc
   8fc4e751922a919cfe3115fe4f75b5136477590876da7ff42b12cb24c76b5889  tsa_shift_fast_1p32V_m40C.lib
   b070f9eebec242e04cd0155a188b0abe29920b154f5c402cbf435314e199d8b1  tsa_shift_slow_1p08V_125C.lib
   eda1ea0ee9c2657a8d1e2c9b866442ce39628d0a7f2000fc40412b6f5ba251c7  tsa_shift_typ_1p20V_25C.lib
   3480eba216e64f5d23192ace8a455ba43e7475a7eb6764ebeaaf393c577b6478  tsa_slow_1p08V_125C.lib
   8386bdb8fdd7480a2a1fdd0b935832163701048fd8427e9476638026deab4099  tsa_slow_1p08V_125C.spef
   40d6a53e3b2fedbe4f4842df7cfa7f59b76e3e4517160538a7ebd3bd2d5fbb2c  tsa_typ_1p20V_25C.lib
   96f211d3f05320247baa57496df169213c6611f73b9c60408d968dd39ec75bd0  tsa_typ_1p20V_25C.spef

143 MHz grade (signoff-15):

.. code-block:: text

   1fad51e9732f3eb5809377e2ff954d00968a031dc8834098101e26827a68b6e1  tsa.def
   62b426cfbfdcbf7b70486416829cb452542993dbbdf76f84b94b394df6d56463  tsa.gds
   9ef37dbe643690185a28d1fab0fcc4c607f9fcb4aacb9b336961a8bcb29748f4  tsa.lef
   c2b41b1da3929983f0242b880fb88796e27b20d6c54adf0c501353f537b8db42  tsa.odb
   280048bca1d25c88eef137b185ccaf5f4a4a5bde0891cb0b014c18fffa961591  tsa.v
   e9a3bbf49c0b8ca432ca7f97497e4ae820b43deac39b7012706c332f9c7a08ee  tsa_143_func.sdc
   22694a84ee281bf68befe5d3cb1c80ecf0b47c5e4c8819c26bdd3201c1fcbc2e  tsa_143_shift.sdc
   98b12b4f22ccc39574f95a28a57fa9c03c88961fd14174f6d882a896a8951283  tsa_clock_latency.txt
   ba39ef743581fdcd3b2dea18cf2a631b681bd2382f0a88ea25d55c05a5a76d9a  tsa_fast_1p32V_m40C.lib
   f880ec6037e2a22e911f14cdb775cb56c40b611d213a4d42f2663dff587644e2  tsa_fast_1p32V_m40C.spef
   f3427ba964aa24c6710701b228571ebe6461a898083d3a2dce1c14735acd31dd  tsa_physical.v
   545641ffc386a76eba58ae466ecf651d4d701b9fc7344257374e0fdda28155a6  tsa_shift_fast_1p32V_m40C.lib
   3b9294eee718354f10014a8fc15fd81b3c08c734451ca33a68d96e2546ff7e2e  tsa_shift_slow_1p08V_125C.lib
   42b20a412f076252531186002e8451349e9b2b7ce55ae1357f0d3d0bbe2c36aa  tsa_shift_typ_1p20V_25C.lib
   d134f5d3a24e0dfc8fb8e93d39f3dc80988d2710e25e044c87848c946129c3f5  tsa_slow_1p08V_125C.lib
   c72e67a71ed35aa1f41332aab6ba0a0c0a08eb37e6f3de912474f77cca83d6e8  tsa_slow_1p08V_125C.spef
   713721bd6be06f117bd7ebff662ef8b8b1f93b00140d55a80d38abb3f8225a01  tsa_typ_1p20V_25C.lib
   dfe1c0b36f67d2caba89397430a702da38b5e403a7fcd017d69580c1a2257aac  tsa_typ_1p20V_25C.spef

Low-power build (signoff-15):

.. code-block:: text

   65e6fb15bc719536decba387aac915babe688b9108a103650f8ebaddf63d4103  tsa.def
   375effba1f4d1fe8490bb0c896e40a94e5d3538efa78b04ca738cc0c4c98e753  tsa.gds
   04fb3d9f864f587bd03373d3633aba865250b1e21803931261f74edc89fd6ac0  tsa.lef
   82c2cbaa1e6d9f42eb03b15ece84b1a891ffc6aff1a479ab842dda84554f8250  tsa.odb
   61c35067a9ea39e6fabeaf9efc505d3e512add5768c0c4173745ff86dda3a8c1  tsa.v
   cdac8c7c8d3f9161780d204ac4c7f10cede7a783c241a9a178f454d912890ed6  tsa_clock_latency.txt
   6d9c606c4b366ecb187dc14e4d856eadeed976c4111433534fa4a2b563c48cdb  tsa_fast_1p32V_m40C.lib
   808a2971a78ad0ae60fae1c13a5464ef52c4646b5b7d7e388b1aabe093b966de  tsa_fast_1p32V_m40C.spef
   444587f1c6ed18d7a06e5e5243682bc215fbfa5319da429a20347756ed8d481e  tsa_func.sdc
   17128f3cee72803f183e9d2b422c79c9e3c2a823a3833dbf9b3420e4499fb8b0  tsa_physical.v
   da6ddf2e82a65748c5bdbc1ce25cf25448e76f045c59a0066c942fdc38332329  tsa_shift.sdc
   2b7a0d80a7441b9a36d7ab3f36f168a54a80a065f15524adb075dd53cde1b64b  tsa_shift_fast_1p32V_m40C.lib
   ebb93419e31e853a5b92ec73700b73f48b2fe821d03f2d6f2d81a5724127e70f  tsa_shift_slow_1p08V_125C.lib
   a1924e263e191a8db62220fc08698fe07f06c0e1913308cf37a805d4d10101e7  tsa_shift_typ_1p20V_25C.lib
   ec3fbd2d408ef7ca981dd3955c3b0550e80ef063fc1856ce7d953e6cc03ba607  tsa_slow_1p08V_125C.lib
   d0a073a91d819767bc7f971e38e21be3b6ffd156694aae2db7b795c5997285f2  tsa_slow_1p08V_125C.spef
   a446ee96d4bb75819b40f908203e5df83a1edad46ac79cc3eab041737bda29f4  tsa_typ_1p20V_25C.lib
   28460884c7311f10e632e2f829110753245edcf063f80e9ddc34c709597cc25c  tsa_typ_1p20V_25C.spef

Compact derivative (signoff-15):

.. code-block:: text

   9a8f0b207b2b17a62b4eaca05e518d4fceaec5fa1080b4bb80798134bdfe5358  tsa.def
   db30ef53790da44fdb504280b26938dfdaf78d9d717609a398cb1ed70ae6125c  tsa.gds
   42dbd031d031a6352781fe0195c9c4e65cf463b0d3c4c01782127c708c5fdf9b  tsa.lef
   80f83703ebf1f435644eda66f439a9ae793416ee6e57ce0448a005c44d67a6cd  tsa.odb
   abfb704530a50b194cfd607e5b05128517a5ac1ba9d8e8a38fa00eb5e46edd1e  tsa.v
   be71564a9e73f88c6d7748521da9f7a68020c52887484273906d40c575f7148e  tsa_clock_latency.txt
   82068cb31457f4f65058dcc055e9f2720c72d1b307a0a2feadba414d6f80ad0b  tsa_fast_1p32V_m40C.lib
   6c31cb1058decf8d6dbb8a37ca3307771b70bc9089a5d119f45828ed15f7367a  tsa_fast_1p32V_m40C.spef
   444587f1c6ed18d7a06e5e5243682bc215fbfa5319da429a20347756ed8d481e  tsa_func.sdc
   f1b04573783f9814f52d13f2a654fba7e5c500f4ecc9f4a19db7c95f715fc90f  tsa_physical.v
   da6ddf2e82a65748c5bdbc1ce25cf25448e76f045c59a0066c942fdc38332329  tsa_shift.sdc
   487bfcf14d43e4aa0713948de02ab534566ee068461b7538c8a925ca8babf561  tsa_shift_fast_1p32V_m40C.lib
   595cd5a15ef35b7c384a0f16615250aea2cd73c9f07f63603f5d272c2ff0025b  tsa_shift_slow_1p08V_125C.lib
   7b6d4b7727bd7143aceef30cafa2da191b80f44717e0cd639de9d127c1f4e84d  tsa_shift_typ_1p20V_25C.lib
   443bdad5acdb4fec52d9a6b8e81a562cb48c2ab0bf8ee19c4a139887d19933c5  tsa_slow_1p08V_125C.lib
   99108d6da39454166b6d868e014b79f9edbabba071ff9a2a4b673326ccad897c  tsa_slow_1p08V_125C.spef
   2259226773279043c90d824cbe6dbaf83f1308bdfb9281fb76887eab9afc92bf  tsa_typ_1p20V_25C.lib
   fc4834a89cec6695de9c616fab25b4591c46de2ac682948ad2188d2aa0fa04fc  tsa_typ_1p20V_25C.spef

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

The run of ``make handoff`` on the sign-off runs' parasitics (523 s on
four threads, and ``make handoff-models-eco3`` for revision 3) gave the
following worst differences, model minus flat
timing in ps, over both modes and every figure of a group. The listed reset
arcs are left out.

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
     - +5.3
     - +4.5
     - +5.8
     - +5.1
     - +11.4
     - +9.6
     - +0.8
   * - base
     - ``typ_1p20V_25C``
     - +4.8
     - +4.0
     - +4.7
     - +4.8
     - +8.3
     - -9.4
     - +0.8
   * - base
     - ``fast_1p32V_m40C``
     - +4.2
     - +3.4
     - +4.2
     - -4.7
     - +7.0
     - +8.9
     - +0.5
   * - revision 1
     - ``slow_1p08V_125C``
     - +5.3
     - +4.5
     - +5.8
     - +5.1
     - +11.4
     - +9.9
     - +0.8
   * - revision 1
     - ``typ_1p20V_25C``
     - +4.8
     - +4.0
     - +4.7
     - +4.8
     - +8.3
     - -9.5
     - +0.8
   * - revision 1
     - ``fast_1p32V_m40C``
     - +4.2
     - +3.4
     - +4.2
     - -4.7
     - +7.0
     - +9.0
     - +0.5
   * - revision 2
     - ``slow_1p08V_125C``
     - +5.3
     - +4.6
     - +5.8
     - +5.1
     - +11.4
     - +9.5
     - +0.8
   * - revision 2
     - ``typ_1p20V_25C``
     - +4.8
     - +4.1
     - +4.7
     - +4.8
     - +8.4
     - -9.5
     - +0.8
   * - revision 2
     - ``fast_1p32V_m40C``
     - +4.2
     - +3.4
     - +4.2
     - -4.7
     - +6.9
     - +9.0
     - +0.5
   * - revision 3
     - ``slow_1p08V_125C``
     - +5.3
     - +4.4
     - +5.8
     - +5.1
     - +11.4
     - +9.5
     - +0.9
   * - revision 3
     - ``typ_1p20V_25C``
     - +4.8
     - +4.0
     - +4.7
     - +4.9
     - +8.4
     - -9.5
     - +0.8
   * - revision 3
     - ``fast_1p32V_m40C``
     - +4.2
     - +3.4
     - +4.2
     - -4.7
     - +7.0
     - +9.0
     - +0.5

The largest, +11.4 ps, is the setup requirement of ``apb_pwdata[25]`` at
the slow corner, where the tolerance is 27 ps. Every other figure lies
within 9.6 ps. The clock-to-output figures agree because the wrapper's derates
reach the model's arcs. Without them every output would arrive 5% of its
arc too early for setup and too late for hold (0.14 ns on ``evt_data[0]``
at the slow corner). The clock tree arcs agree with flat timing within
0.3 ps, and at zero transition they give the least and greatest figures of
the clock latency table above.

Only the setup requirements of ``rst_n`` and ``presetn`` lie outside the
tolerance, at every corner and in both modes. The model writer takes the
capturing clock's insertion delay off every check, as it must for a check
against the clock. These two inputs are bounded by a max delay that ignores
clock latency, so against that bound the model is optimistic by the delay
to their synchronizers (to the flops themselves in shift). Both are listed
with this cause, and the integration notes tell the top to take the
insertion delay off the bound. The base gives the following, and the ECO
revisions are within 1 ps of it.

.. list-table:: Setup requirement of the reset inputs in the base, model minus flat timing, in ns
   :header-rows: 1

   * - input, clock
     - mode
     - ``slow_1p08V_125C``
     - ``typ_1p20V_25C``
     - ``fast_1p32V_m40C``
   * - ``rst_n``, ``clk``
     - functional
     - -1.886
     - -1.248
     - -0.885
   * - ``rst_n``, ``clk``
     - shift
     - -1.833
     - -1.209
     - -0.850
   * - ``presetn``, ``clk``
     - both
     - -1.867
     - -1.214
     - -0.848
   * - ``presetn``, ``pclk``
     - functional
     - -1.414
     - -0.909
     - -0.624
   * - ``presetn``, ``pclk``
     - shift
     - -1.473
     - -0.937
     - -0.632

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
   * - SPEF scaling
     - a SPEF header without its capacitance unit
   * - timing models against flat timing
     - the base's typical functional model with both tables of the setup
       arc from ``ts_data[0]`` 0.3 ns higher

The grade's models agree with its flat timing within 11.5 ps (``ts_ready``)
but for ``scan_in[1]``, whose setup and hold requirements differ by 15.1
and 17.7 ps at the fast corner, 1.2% of the delay behind them. That port's
buffer stands 1,450 um from its pin, on the way to its chain's first flop in
the PCR state memory's wrapper, so the port's own net carries 0.148 pF,
which the model's input tables interpolate; the figure is listed with that
cause for the grade alone. The grade's reset inputs are optimistic under
their 7.00 ns budget by up to 2.30 ns at the slow corner, for the reason
given above. These figures come from ``make handoff-text-g143
handoff-models-g143`` on the clean build of signoff-6 with its parasitics.

The low-power build's models agree with its flat timing within 5.0 ps
(``ts_ready``); only the reset inputs are listed, for the reason given
above. Every port's first or last cell stands within 30 um of its pin, so
no port net needs a listing. Its pin order and port budgets equal the
base's, line for line, but for the line that names their source. These
figures come from ``make handoff-text-lp handoff-models-lp`` on the layout
of 0edc930 with the parasitics of signoff-lp-3, which signoff-lp-5 extracted
again identically but for the SPEF's date line.

The compact derivative's models agree with its flat timing within 6.4 ps
(``apb_paddr[10]`` setup); only the reset inputs are listed, for the reason
given above. Its abstract has the derivative's outline, 2,433.12 x
1,825.74 um, and the same 613 pins at their new places, and every port's
first or last cell stands within 42 um of its pin. Its port budgets equal
the base's, and its pin order is its own (``handoff/compact``). These
figures come from ``make handoff-text-compact handoff-models-compact`` on
the layout of 5bc54b9 with the parasitics of signoff-compact-2.

Build
-----

``make handoff`` runs the text files, the views of the five revisions,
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

The views of the base, the three revisions, the low-power build and the
compact derivative below come from ``make handoff-models-NAME`` on the
layouts of run mend-1, with the parasitics of their sign-off runs in
signoff-12, and every model check passed: the worst unlisted figure is 10.1
ps in the base and its revisions, 8.9 ps in the low-power build and 7.1 ps
in the compact derivative, and the base and its revisions list
``ts_data[31]`` and ``scan_in[13]`` with their port nets. The views of the
143 MHz grade were not made on the mended layout, and its sums below are
those of release 2.1's views, with the older copy of ``tsa_shift.sdc``
(401246...). The GDS sums include the files' creation dates, and the SPEF
sums the date of the sign-off run in its header, so a rebuilt GDS or a
later run's SPEF differs in them alone; the ECO flow's start check leaves
the GDS dates out.

Base (signoff-12):

.. code-block:: text

   d314428b360c357fff3017ddd947f5fbe2a1819b52db58a8d51bfb3fdc08ef80  tsa.def
   af4617420467474819b39faf4d32423506d887d30dff8b50007a48746db15376  tsa.gds
   cd5718185d8cd9281981b8e22ec15d285ed6e516c3da1149a9ecc6293b8082af  tsa.lef
   fc86c0227f82418ad31463645deea2eab2bfbd35ff29d4669953149db4e89598  tsa.odb
   4bee7992281c244493b4a41595ced6d8c3a19c5bfdcb1edd8ad9762d8ef0cb02  tsa.v
   bc2d8389b4ecf8432dd8a80a4db0b5d7a213c783b814baf627a4a4c51b83f5ce  tsa_clock_latency.txt
   691d5a3e4a844319f273b2b3c9f12038b63df982f49a13e3dcd53afa4e7e5772  tsa_fast_1p32V_m40C.lib
   8a43cfe83ee8d34edc35bc7b404851ba0ec9f9157132244168f2f5dd80952b76  tsa_fast_1p32V_m40C.spef
   a89e36e3a9ee277931df65c1ec63a1bbf8d25da9a40719ac7985ec91683a8a0a  tsa_func.sdc
   3c42dacb4b21d762a71a1c986d1c44c444f7abe19a533ff665f558133304c3b1  tsa_physical.v
   ea32d29c3c66726cecca0f9bdfb6d91eb80f54262ecf9ff1bf8e52a49f0846a7  tsa_shift.sdc
   adece54fc2f26c5f507af68eb99ca409f5eaa5346e41b53283074ca4b0480bda  tsa_shift_fast_1p32V_m40C.lib
   68891f493ccfa06953e506a3f970d4e391b4a63a5b6c40c5d342b58952ed3f9e  tsa_shift_slow_1p08V_125C.lib
   8604a0d8c4aa9ff82d29e3434a72618480d42a9d66d2be2d06c20b66f03f8070  tsa_shift_typ_1p20V_25C.lib
   773c65c9dbb79e08899e1c66d33c3b8c3ceea5a37a78f810e5dbfd8305160dea  tsa_slow_1p08V_125C.lib
   c35e0007be2028994036ca7bbe6af27378d109950b5cbc6379c800ee99f94e57  tsa_slow_1p08V_125C.spef
   88c6c722f5c52af957674ba7d4c5955660c8b18704909d1d94e30ee4211bccb7  tsa_typ_1p20V_25C.lib
   f31d67923dbce21527c49fabd8743e413fea6400ce73c036cf59c327f88f5637  tsa_typ_1p20V_25C.spef

Revision 1 (signoff-12):

.. code-block:: text

   35d0d153fd71801a2cb9715a5bedd0bca2f30fb18c1053cb4a8ff2d2bb22d964  tsa.def
   630aad8d8b38929a4555da4d4f611708b10b89951bd6f841472c6854668f0503  tsa.gds
   cd5718185d8cd9281981b8e22ec15d285ed6e516c3da1149a9ecc6293b8082af  tsa.lef
   de275ed510186440be0d55e656fa147a7dacd8acedd922eba57cde1fc67b13cb  tsa.odb
   b776b892f3b12b2a130dbd0ce3ed5dde6d1beb157d3628d1805c3a0e9bed847b  tsa.v
   9d3c6dc9a63feb0d0caf4ff23e7f0b702f8b1f1517535767661b7138e132a0cf  tsa_clock_latency.txt
   8b5a6994f27468beffd2ce9783847a217adfd584fc78ad665d636403f777837a  tsa_fast_1p32V_m40C.lib
   4eeb399de571a94ed9de348a485e569cef9d259afb61da8dd74c99bb433da5e6  tsa_fast_1p32V_m40C.spef
   a89e36e3a9ee277931df65c1ec63a1bbf8d25da9a40719ac7985ec91683a8a0a  tsa_func.sdc
   96ddb7dd3abe353ccb63f5b816507df2b5b74ae0d5cfbcff0d6c89ae916af025  tsa_physical.v
   ea32d29c3c66726cecca0f9bdfb6d91eb80f54262ecf9ff1bf8e52a49f0846a7  tsa_shift.sdc
   b5599e1c2ee821d9caef97817aedfe16855960f13a4fd565d8167fdc50168d8c  tsa_shift_fast_1p32V_m40C.lib
   9100eb55247e18a144a82bcd4a77101c68246b105f1d4ef45aeba6cd0665529c  tsa_shift_slow_1p08V_125C.lib
   4797d07efa1c0c44c9ce0c4edf0211759951e61393815231d438ed0c7433d484  tsa_shift_typ_1p20V_25C.lib
   7c38a7f4553db8c25fc6f7076176302b025d22cb8418abf4e33f0765ef17b616  tsa_slow_1p08V_125C.lib
   35dad2e12ecce247e120a2b6b5595c6dba7c09a080388dcb1c5c2ff7716a33b4  tsa_slow_1p08V_125C.spef
   721bb87dde1c5de701e40f25c0a39159f4c423f70056d143e0612a0c5bce262a  tsa_typ_1p20V_25C.lib
   eabf87b4c8174a14ee945405647ea6b26cd7be1f3f663c79ac1eee749643b6d0  tsa_typ_1p20V_25C.spef

Revision 2 (signoff-12):

.. code-block:: text

   f10e2c2dc5a998dadbda2a5c3d2dcae67e9520e2ef664fa5da07835dd4faa471  tsa.def
   ca928b828dc536198a098ccca7ef2ad966c2d706f887a73c5c78fc654384e6a9  tsa.gds
   cd5718185d8cd9281981b8e22ec15d285ed6e516c3da1149a9ecc6293b8082af  tsa.lef
   7d716a30a1c1950ce411a21a52cc7d152fad7ec562412a8d5ae78cee782de510  tsa.odb
   755b51f1d41c08f31d38bf754918241331fc1ba188918b936d5ece00c34868c9  tsa.v
   575400cfe085cd1c326bd89f64b59bf810d525196ace532c635ad923d09157f1  tsa_clock_latency.txt
   dccbbec01b8adf30f1f9a3b39f1c46051387742b9a7d79825b2bb8b91ee4116e  tsa_fast_1p32V_m40C.lib
   87e197b38e19411631518ec01048ac8a2ff23f8d8fabd7473ee978ac1da08e32  tsa_fast_1p32V_m40C.spef
   a89e36e3a9ee277931df65c1ec63a1bbf8d25da9a40719ac7985ec91683a8a0a  tsa_func.sdc
   e6dc2c85fdd2bf47acc5568261b83d892e4d3e6bff5949c28e776af75de8097c  tsa_physical.v
   ea32d29c3c66726cecca0f9bdfb6d91eb80f54262ecf9ff1bf8e52a49f0846a7  tsa_shift.sdc
   087e3271273f8cb71c9fc117f7df741e8cb3db6918d553011202f884bf38cd9f  tsa_shift_fast_1p32V_m40C.lib
   90757a2de4b7bc154a1d9744e29bb098c14ea678dc08f0d292a9d65d6c321935  tsa_shift_slow_1p08V_125C.lib
   3c6ad8edbac0083db072513b8d8d4f4299eca03ce7717b5fd9b38d1493275121  tsa_shift_typ_1p20V_25C.lib
   d3b2b900e667a8c37d3cf7a6624b95535da41831e11e0ea16121a2c748016f40  tsa_slow_1p08V_125C.lib
   803ef420fb5e27df0608e612acb6918fde1b7ad54e04a91b4eb76ce28e4ad479  tsa_slow_1p08V_125C.spef
   368e3b45060b39b2fc0f524145d24275e102a6da9873825965e2910721f3112d  tsa_typ_1p20V_25C.lib
   4ee02c9045bab0a60f2a13c7608000c26816355340ca44db48cdf5948b570ebf  tsa_typ_1p20V_25C.spef

Revision 3 (signoff-12):

.. code-block:: text

   3c421f1469046c5f1158ad01736ddb5751f0d242cd5883e60f22d4043d8b7d59  tsa.def
   51db710a9bbdbf5b85da2438addf9b0df04d6b0f35df786be0f9b59839d63806  tsa.gds
   cd5718185d8cd9281981b8e22ec15d285ed6e516c3da1149a9ecc6293b8082af  tsa.lef
   d289c0cf80ea4b9f5b91ab55e120c1aba953da00da8bf2a462fb8c01176dadcc  tsa.odb
   420d428f226280af7aaeaa50f735aeeb195ef2ab1ce3a2da7bff5fff6be17192  tsa.v
   4a20b472196b961350968378b96edfb5eaf948df47a19e426fb7aa01287dcf03  tsa_clock_latency.txt
   0ea3586e762f11da46cbfcca110049a6946a3a5cdb3b21ea70f804e0d7ccce82  tsa_fast_1p32V_m40C.lib
   1eaa5cb58b0ed8269b69d91fbe9967500efe7db1b1809481ca55ef75de241632  tsa_fast_1p32V_m40C.spef
   a89e36e3a9ee277931df65c1ec63a1bbf8d25da9a40719ac7985ec91683a8a0a  tsa_func.sdc
   0284eb1bd737bdb73523be5b39102c304abc8d08c13765cbf441d7147b2d6e88  tsa_physical.v
   ea32d29c3c66726cecca0f9bdfb6d91eb80f54262ecf9ff1bf8e52a49f0846a7  tsa_shift.sdc
   df09adb0411eab7b610e1811f98249f4d4c1791d24cfa5f21356d11d22c9b965  tsa_shift_fast_1p32V_m40C.lib
   f7daa8fa94a8377d2284703faf324aceadb88198e9dacfbd45d1a8c7a9c65812  tsa_shift_slow_1p08V_125C.lib
   9962a7f4344f23513ef9e6633471d95084e15e2e4e6ed451069b1cb667483302  tsa_shift_typ_1p20V_25C.lib
   4580c8800b74e012cc9383ee95f25cd639c5a98e4bbe2c9bf3ca30eb885e8fc6  tsa_slow_1p08V_125C.lib
   7ea877401b58a113e763814b30ed8fe91045033d48c8833a4186ab03549dafc1  tsa_slow_1p08V_125C.spef
   628718f2688056d9814acfd03e2e9ce0fd8e3c16400fb447c5e185dd3d7d362c  tsa_typ_1p20V_25C.lib
   ff62c3d3743a19a52065cbb59933464ee1f6dbd2881d068ee2fc662a83651060  tsa_typ_1p20V_25C.spef

143 MHz grade (its sign-off run signoff-6, views made on that clean build):

.. code-block:: text

   247eaa8044c13a060c263a713b9e4f77d8da2bf2e359b958bb65ff50f9c53e5f  tsa.def
   3a6d02427328478c81a927576bd65146ff76651e7df3110ff69b4d9000e7823a  tsa.gds
   ac139fee28a72ca2f503cb5b9004d04db14cdf41b02b3257a1d0c0f6ce46c0cc  tsa.lef
   cd61074df5c6fbcf8239a1e79d72f624580c618d45064950e9a708d2e068952a  tsa.odb
   7adc66246585114269aad8252c42d29651c793a5b834a1acb89644494f50a674  tsa.v
   85a3fa3e1991d9ce7b04fcc9814ff07f768ca8a72e74a070b09c7aadecc86116  tsa_143_func.sdc
   7d11171a57b800d637f97525b6cd0937a099f4d757c765677b3e711078691837  tsa_143_shift.sdc
   f9504b58d47ba6edfbe921e093d77fbc9664704c8c7719cbbe3a4819b34b7998  tsa_clock_latency.txt
   a0bcb589e2eeab8388cd4184cbf3a539c14244bd4bb39de8eb775cae9727000c  tsa_fast_1p32V_m40C.lib
   00b6449a5f2bbb14c256f40dfb9557b6821476b9fc610875b40728622c55ab55  tsa_fast_1p32V_m40C.spef
   625368a16e975200c1ba56d92e6f0b548365c189288bdb245a50eef26d22cbca  tsa_physical.v
   7d9a2e12a7b7650cd25d59da84d0688a3bb33f1624d528d24077087772d016be  tsa_shift_fast_1p32V_m40C.lib
   9c726e386c092f4ed85ce772ec3d99ecb2f6a474237c188166192a1445cd5b9d  tsa_shift_slow_1p08V_125C.lib
   36792067a3b20854728030872aa10cd04fec1bb7dc5c943390e3dbea13107b2e  tsa_shift_typ_1p20V_25C.lib
   05d67b45fef72a1752a79c31a95b828e1b4d314fe0bdc1be82c6a21ff0120330  tsa_slow_1p08V_125C.lib
   15a4004161fae7f2d8dd47de87401d728a1861ce4493c164550a294d63d67e6a  tsa_slow_1p08V_125C.spef
   db3a7c5d6fcbfd33b64570513cccbf82ccc46b2dc1ec4f0ffbcd23edb98d3ccb  tsa_typ_1p20V_25C.lib
   d089e01d1e47b80c511d00fb7ecd99128822e6421705ee1b9c15a48da0290631  tsa_typ_1p20V_25C.spef

Low-power build (signoff-12):

.. code-block:: text

   11da60dcb5afd0bbcb77712e64edc0770102537062a3392bc6715864285aa9c3  tsa.def
   dc2863f8c51a822f80f24f79e117bbb0b8825fb86e6d5fc918a978048c0311c9  tsa.gds
   80e796c2d7230daa6101f2130f18a468f5e2d742d764f7d57c029c63f47aeea9  tsa.lef
   d17f6e678bee19e381555f51119a98cb2f4565c26f33c6c8860bafa11a6ab61b  tsa.odb
   5a860f0c55433ea03f2c8c21234ba792e5d7e671d986aeb7c8e2a18e44c952a5  tsa.v
   aa4bcb4efa6537939ea25540f5d73c0d03c458d27a99b5317b06fb82806345e5  tsa_clock_latency.txt
   481d4960151d0916e00ab40587956d20b0933d849ed861330ffdb437152a2b06  tsa_fast_1p32V_m40C.lib
   02b9ccd853d40b1a3992342a0af1362bc24f62327128768c7abddc95d7a49086  tsa_fast_1p32V_m40C.spef
   a89e36e3a9ee277931df65c1ec63a1bbf8d25da9a40719ac7985ec91683a8a0a  tsa_func.sdc
   8eacc2ace5ad53f1707ce3091514040d74312ac7868a68ac20ffada44b347598  tsa_physical.v
   ea32d29c3c66726cecca0f9bdfb6d91eb80f54262ecf9ff1bf8e52a49f0846a7  tsa_shift.sdc
   6d608a19ec39d39c216b35dc41b1a0848b0b91233b67a523bea9e823ccc8cfdd  tsa_shift_fast_1p32V_m40C.lib
   d926634065d7da7d6a293dc1f7fb5cb680f8e95b934065b2d5478525aa22d701  tsa_shift_slow_1p08V_125C.lib
   47010137ee214fa708180b6f16ce6bafe5b3af6637b665da9a82d3af96ba1b4c  tsa_shift_typ_1p20V_25C.lib
   ece49b29124e54f6576c2ff8705daea4f97a789c06cf21d887bbb68ed848d5e2  tsa_slow_1p08V_125C.lib
   112d7eaac7e9e8cfda9a9b70135b3f39d10973df2f8c2dc519891c407293e4c9  tsa_slow_1p08V_125C.spef
   8eadb159f6aba1e29fa439100f0445d311f3af176bb05413744970185432a275  tsa_typ_1p20V_25C.lib
   d81475cec98b668b905db8f3fbd7d2ed216bff6e0e236fef4e3a51594178ac10  tsa_typ_1p20V_25C.spef

Compact derivative (signoff-12):

.. code-block:: text

   9eae4abe0d4c7a068f1d98d5c217b9c3e708ebdb2815901ddb58caad86ed4e81  tsa.def
   0757cab3e945e5bc63c3aeed1b4143f9fc2fae2d085e1608c0a40002f585c9d8  tsa.gds
   9d9e00e5a3d52cda42b19c90016ed4fdbc186e5c51931ffcfb826a88a40fc469  tsa.lef
   e0cb8e172bfd3e28ad7e083458f324c79bee5e2c8a8939d0c358658ebf15f221  tsa.odb
   e1b4384a5b556a2b858c4ead7f8ecec7ffb8b907605ae1cec16c842e0b9410ca  tsa.v
   99dab1edc81eb78f75990f699ca0ad3b51884671efd91a5e897139e7152d0ca7  tsa_clock_latency.txt
   77ca5057ee2e6018d83018c85ea21ee408a2a775054b38a2f52ff9a02879e49d  tsa_fast_1p32V_m40C.lib
   d836131449997445d705a7b09d6540936c005beb6d300c216c7ec07b21a00f5f  tsa_fast_1p32V_m40C.spef
   a89e36e3a9ee277931df65c1ec63a1bbf8d25da9a40719ac7985ec91683a8a0a  tsa_func.sdc
   2fee99f6dcd2667f5e6009b1414eb49e43eba9b87421e4478edc8c84d4edc2e0  tsa_physical.v
   ea32d29c3c66726cecca0f9bdfb6d91eb80f54262ecf9ff1bf8e52a49f0846a7  tsa_shift.sdc
   e5ad93ae8bae2a662bd66f10797d301c629980d6a26e3773dd46110e1197b0ef  tsa_shift_fast_1p32V_m40C.lib
   15412723ef1b360f96bf48de32702c30333f505ae6bc0b4337c13ac4ad52569f  tsa_shift_slow_1p08V_125C.lib
   9acfe1db1873b368d01b75c2af74471f20d7f6c7bcee1912ce63e291977524be  tsa_shift_typ_1p20V_25C.lib
   36f9dacbebddb77ea4e5bc4283c1ee718b541fef92caaeddd020e9c8e32c5b49  tsa_slow_1p08V_125C.lib
   cfd69b20f5a539f849a820879c724ab71fe88eb68c79f3b863bfc3293a836e51  tsa_slow_1p08V_125C.spef
   c587a627691a1b801c1fa53ff5eea28a5124e7c890e9790058c6fb1be618bfde  tsa_typ_1p20V_25C.lib
   b5529064cda65592a4757671fe21559faf0fe7013dbd3a1a8ad694a81c261c05  tsa_typ_1p20V_25C.spef

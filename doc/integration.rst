Integration notes
=================

``tsa`` is delivered as a hardened block: GDS, LEF, Liberty at the slow,
typical and fast corners, the routed netlist, SPEF and the SDC of each
mode. These notes give what the chip top must provide and may assume.

Placement and pins
------------------

The outline is fixed at RTL freeze and given in the specification. Pins are
placed by interface on the edge that faces the neighbor.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - neighbor
   * - west
     - ``ts_*``, ``tod_time``, ``clk``, ``rst_n``
     - de-encapsulator (abutting), time unit
   * - east
     - ``evt_*``
     - event DMA
   * - north
     - ``pt_i_*``, inside the pass-through street
     - capture engine
   * - south
     - ``pt_o_*`` inside the street, ``apb_*``, ``pclk``, ``presetn``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - DRAM controller, APB bridge, test controller

Port budgets
------------

Each budget is the share of the period that the neighbor leaves to the
block, counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``ts_*`` (``ts_ready`` included)
     - ``clk``
     - 3.4 ns
     - 3.4 ns
   * - ``tod_time``
     - ``clk``
     - 4.6 ns
     -
   * - ``evt_*`` (``evt_ready`` included)
     - ``clk``
     - 3.8 ns
     - 3.8 ns
   * - ``pt_i_*``, ``pt_o_*``
     - ``clk``
     - 4.3 ns
     - 4.3 ns
   * - ``apb_*``
     - ``pclk``
     - 9.0 ns
     - 9.0 ns
   * - ``scan_*``, ``test_mode`` in ``shift``
     - 40 ns
     - 10 ns
     - 10 ns

Every port is characterized with an ``sg13g2_buf_2`` driver and a 15 fF
load. ``rst_n`` and ``presetn`` are asynchronous and need only their
minimum low time. ``test_mode`` is static in functional use.

Power
-----

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``.
TopMetal2 is left to the top, which is expected to feed the TopMetal1
straps from TopMetal2 straps at a 75.6 um pitch. The static IR drop limit
of 3% per rail is for the block alone, with sources at those crossings;
the top's own drop comes on top of it.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. The block meets timing with either
clock stopped. Software brings the block up as follows: release both
resets, wait for ``STATUS.core_ready``, write the applied registers and
then ``APPLY``. After a core reset alone, ``APPLY`` is written again,
because the core's copies return to their reset values.

The clock pins feed the registers after an insertion delay that the top
balances against its own tree. The figures per corner, with the memories'
clock pins about 1.0 ns ahead of their registers at the slow corner, come
with the hand-off views (the reference on hand-off views gives them and
how they are measured).

Timing models
-------------

Each corner has a Liberty model of the functional mode and one of scan
shift. The shift model holds ``scan_en`` and ``test_mode`` at 1 with both
clocks at 40 ns, and is the one that times the scan ports. Both are written
from the routed block under its own 5% early and late derates.

The setup and hold tables already contain the block's derates, so the top
sets no ``-cell_check`` derate on the block's instance. The clock-to-output
arcs contain none. The top's cell delay derates of 0.95 early and 1.05 late
must reach the instance as they reach any other cell, and a top that leaves
the instance out sees every output 5% of its arc too early for setup and
too late for hold. The clock tree arcs give the block's insertion delay
midway between early and late, for balancing, and add no delay to any path.

The checks from ``rst_n`` and ``presetn`` count from the clock at the
block's pin, while their 8.51 ns budget is a max delay that ignores clock
latency. Under that budget the model is optimistic by the block's clock
insertion delay, up to 1.89 ns at the slow corner, so the top takes the max
clock tree delay of ``clk`` in the model off the bound for these two inputs.

143 MHz grade
-------------

The 143 MHz grade is a block of its own with revision 3's function and
registers. For the top it changes the following, and nothing else: the
outline, every pin and its place, the supply straps and the memories are
the base's, so the grade drops into the same floorplan.

.. list-table::
   :header-rows: 1

   * - item
     - 117.5 MHz (base and revisions)
     - 143 MHz grade
   * - ``clk`` period
     - 8.51 ns
     - 7.00 ns
   * - ``ts_*`` in and out
     - 3.4 ns
     - 2.80 ns
   * - ``tod_time``
     - 4.6 ns
     - 3.79 ns
   * - ``evt_*`` in and out
     - 3.8 ns
     - 3.13 ns
   * - ``pt_i_*``, ``pt_o_*``
     - 4.3 ns
     - 3.54 ns
   * - ``apb_*``, scan ports in ``shift``
     - 9.0 ns, 10 ns
     - unchanged
   * - ``rst_n``, ``presetn``, crossings, ``test_mode``
     - max delay 8.51 ns
     - max delay 7.00 ns
   * - hand-off views
     - ``build/handoff/base``, ``eco1`` to ``eco3``
     - ``build/handoff/g143``, with ``tsa_143_func.sdc`` and
       ``tsa_143_shift.sdc``

The grade's register tree starts behind a delay of about 0.45 ns, so its
``clk`` insertion delay is larger than the base's, and its memories lead
their registers by 1.2 to 1.5 ns. The top balances against the grade's own
latency file; its figures per corner are in the reference on hand-off views.
The note on the reset inputs' timing model above holds for the grade with
its own insertion delay.

Low-power build
---------------

The low-power build is a block of its own with revision 3's function at the
base's 117.5 MHz. For the top it changes the power and the static IR drop,
and nothing else: the outline, every pin and its place, the supply straps,
the memories, the constraints and the port budgets are the base's, so it
drops into the same floorplan under the same budgets.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - low-power build
   * - power on the bench's workload, typical corner (signoff-14)
     - 29.41 mW
     - 16.52 mW
   * - static IR drop, worst rail (signoff-14)
     - 0.31%
     - 0.31%
   * - hand-off views
     - ``build/handoff/base``
     - ``build/handoff/lp``, with the base's ``tsa_func.sdc`` and
       ``tsa_shift.sdc``

Every port's first or last cell stands within 100 um of its pin, so the
port nets are short at the top's pins. The build's clock latency differs
from the base's, so the top balances against the build's own latency file.

Compact derivative
------------------

The compact derivative is a block of its own with the low-power build's
function, power and memories in an outline three quarters of the base's.
For the top it changes the outline, the pin positions and order, the
supply straps and the power; the edges that each interface's pins stand
on, the constraints, the port budgets and the clocks are the base's.

.. list-table::
   :header-rows: 1

   * - item
     - base and low-power build
     - compact derivative
   * - die
     - 2,875.20 x 2,060.10 um
     - 2,433.12 x 1,825.74 um (4,442,244 um2)
   * - core
     - (10.08, 11.34) to (2,865.12, 2,048.76) um
     - (10.08, 11.34) to (2,423.04, 1,814.40) um
   * - pins and their order
     - ``handoff/pin_order.txt``
     - ``handoff/compact/pin_order.txt``
   * - port budgets
     - ``handoff/port_budgets.txt``
     - ``handoff/compact/port_budgets.txt``, the same budgets
   * - supply straps, TopMetal1, 2.2 um
     - each net at 75.6 um, with more straps over each memory
     - 32 of ``VDD`` from x = 61.48 um and 32 of ``VSS`` from x = 23.68 um,
       at 75.6 um, and one more ``VSS`` strap in four pieces at
       x = 2,397.74 um; the memories have Metal5 straps of their own
   * - power on the bench's workload, typical corner (signoff-14)
     - 29.41 mW (base), 16.52 mW (low-power build)
     - 17.18 mW
   * - static IR drop, worst rail (signoff-14)
     - 0.31% (base and low-power build)
     - 0.086%
   * - hand-off views
     - ``build/handoff/base``, ``build/handoff/lp``
     - ``build/handoff/compact``, with the base's ``tsa_func.sdc`` and
       ``tsa_shift.sdc``

The pins stand by interface on the base's edges. ``ts_*`` enter at the
north end of the west edge (y = 1,427.58 to 1,606.50 um), ``clk`` and
``rst_n`` at its middle (917.70 and 908.04 um) and ``tod_time`` at its
south end (215.88 to 401.10 um). ``evt_*`` leave at the north end of the
east edge (1,383.48 to 1,601.88 um). ``pt_i_*`` and ``pt_o_*`` stand one
Metal2 track apart inside the pass-through street (x = 1,075.20 to
1,205.28 um), the test pins on the south edge west of the street and the
APB pins with ``pclk`` and ``presetn`` east of it. No pin stands against a
memory, and every port's first or last cell is within 100 um of its pin.
The top feeds the TopMetal1 straps from TopMetal2 straps at a 75.6 um
pitch, as for the base, and the IR figure above assumes those crossings as
sources. The derivative's clock latency differs from the low-power
build's, so the top balances against its own latency file.

Metal fill and density
----------------------

The block carries no metal or active fill of its own. The chip's fill
brings every layer to the kit's density rules over the block as over the
rest of the die. The block's own density, measured on its final GDS with
the memories merged (``make density``, run on the netlist-freeze layout),
shows where the fill has most to add.

.. list-table:: Density of the block, in percent, against the kit's rules
   :header-rows: 1

   * - layer
     - global
     - rule
     - 800 um windows, lowest to highest
     - rule
   * - Activ
     - 31.4
     - 35 to 55
     - 27.6 to 34.5
     - 25 to 65
   * - GatPoly
     - 24.6
     - 15 or more
     -
     -
   * - Metal1
     - 24.9
     - 35 to 60
     - 16.2 to 30.1
     - 25 to 75
   * - Metal2
     - 15.3
     - 35 to 60
     - 8.1 to 27.1
     - 25 to 75
   * - Metal3
     - 16.8
     - 35 to 60
     - 8.6 to 27.4
     - 25 to 75
   * - Metal4
     - 20.2
     - 35 to 60
     - 10.0 to 35.7
     - 25 to 75
   * - Metal5
     - 6.8
     - 35 to 60
     - 1.4 to 16.2
     - 25 to 75
   * - TopMetal1
     - 8.5
     - 25 to 70
     -
     -
   * - TopMetal2
     - 0.0
     - 25 to 70
     -
     -

Every metal layer and Activ lie below their minimum, Metal2 to Metal5 and
the two top metals furthest. GatPoly meets its rule. The sign-off run checks no density
rule on the block.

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

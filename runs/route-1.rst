route-1: clock tree, routing and GDS
====================================

The placed design of commit c02d8e3 (RTL as of the PCR histogram fix) was
taken through the clock tree, global and detailed routing, fill and the
GDS merge. Figures are from the flow's own extraction unless marked
sign-off.

Clock tree
----------

The stock tree put the SRAM clock pins on a branch of their own: latency
1.84 to 2.93 ns, skew 1.10 ns, 3,366 buffers. The SRAM clock pins are now
taken off the tree before it is built and each is hung, through its own
buffer, on the branch of its enable register's path that is 0.8 ns early
at the slow corner. Register skew was 444 ps after repair with no bound
and 245 ps with ``-max_skew 0.15``, which is kept.

.. list-table::
   :header-rows: 1

   * - variant
     - clk skew after repair (slow)
     - hold cells (at memories)
     - slow setup WNS
   * - stock, memories in the tree
     - 1.10 ns, memories included
     - 652
     -
   * - memories hung early, no skew bound
     - 0.444
     - 2,279 (1,007)
     - +0.636
   * - memories hung early, skew bound 0.15 (kept)
     - 0.245
     - 2,161 (1,016)
     - +0.538
   * - the same with a 1.0 ns lead
     -
     - 882 (197)
     - +0.420

After extraction the memories are clocked 0.72 to 0.92 ns ahead of their
interface registers at the slow corner and 0.30 to 0.39 ns at the fast
corner; the lead can only be picked in whole tree levels. The worst macro
input hold is +0.135 ns slow and +0.067 ns fast. The clk tree has a mean
insertion delay of 2.08 ns at slow (0.89 ns fast) with 0.237 ns of skew
at the registers; pclk 1.12 ns with 0.088 ns. Every clock net drives at
most 8 pins, and the 187 clock gates sit on the tree. The scan-enable tree
has 2,151 buffers in 21 levels.

A 1.0 ns lead would save about 1,300 hold cells for 0.12 ns of slow setup.
It is left at the plan's 0.8 ns for this run and listed as a possible
improvement.

Global route
------------

The first layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above)
left 57 to 192 gcell edges over capacity at the mouths of the memory
channels. Lowering them removed the overflow.

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 / Metal4-5
     - edges over capacity
   * - 0.5 / 0.4 / 0.15
     - 42
   * - 0.55 / 0.45 / 0.15
     - 21
   * - 0.45 / 0.35 / 0.1
     - 4
   * - 0.4 / 0.3 / 0.1
     - 1
   * - 0.35 / 0.3 / 0.1 (kept)
     - 0

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS
     - slow hold
     - fast setup
     - fast hold
   * - clock tree, after repair
     - +0.671 / 0
     - +0.179
     - +2.792
     - +0.100
   * - global route
     - +0.646 / 0
     -
     -
     -
   * - final, flow
     - +0.785 / 0
     - +0.135
     - +2.976
     - +0.067
   * - final, sign-off (run signoff-1)
     - +0.670
     -
     -
     - +0.043

Detailed routing left no violation, and 11 antenna diodes. The layout has
52,786 cells with 1.133 mm2 of cell area, 48.5% utilization, and 5.48 m of
signal wire. Extracting inside a session with both corners loaded gave a
clk latency of 1.3 ns and false memory hold failures of -0.198 ns; writing
the SPEF and reading it back for each corner gave 2.08 ns, near sign-off's
2.22 ns, and is what the flow's report does now.

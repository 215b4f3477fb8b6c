tree-1: the clock tree on the signed-off extraction
===================================================

Three reports of the netlist-freeze tree disagreed on the ``clk`` skew
target of 0.25 ns. This run measured the tree once more on the layout that
sign-off read, and the targets are now judged on this measurement alone
(``make check-trees``).

.. list-table:: What each reading measured, ``clk`` at the slow corner
   :header-rows: 1

   * - reading
     - parasitics
     - clock port
     - registers, min to max
     - skew
   * - flow's report (``clock.log``)
     - the flow's own extraction rules, nominal, at both corners in one
       session
     - driving cell of the flow's constraints
     - up to 2.255 ns
     - 0.249 ns
   * - hand-off latency (before this run)
     - the flow's rules scaled by 1.12
     - ideal edge
     - 1.628 to 1.886 ns
     - 0.258 ns
   * - sign-off's figure (``clock_skew_ns``)
     - sign-off's extraction of the final layout
     - ``sg13g2_buf_2`` driving cell
     - 2.143 to 2.403 ns
     - 0.260 ns
   * - this run
     - sign-off's extraction of the final layout, slow corner only
     - ideal edge
     - 1.719 to 1.979 ns
     - 0.260 ns

Sign-off's figures and this run differ by 0.424 ns at every register: the
driving cell takes 0.28 ns to drive the clock net and gives the first tree
buffer a 0.38 ns edge. Arrivals are taken midway between early and late
under the 5% derates in all four readings.

.. code-block:: text

   clock  corner  sinks  min     mean    max     skew (ns)
   clk    slow    11364  1.719   1.801   1.979   0.260
   pclk   slow     1121  1.450   1.524   1.590   0.140
   FAIL  clk: skew 0.260 ns among registers (at most 0.25)
   FAIL  u_check/u_check_bank0_lo/u_mem: lead 1.112 ns (0.9 to 1.1)
   FAIL  u_lookup/u_lookup_way0/u_mem: lead 1.118 ns (0.9 to 1.1)
   FAIL  u_lookup/u_lookup_way1/u_mem: lead 1.114 ns (0.9 to 1.1)
   check_trees: 4 faults

The ``clk`` skew misses by 10 ps and three memory leads by 12 to 18 ps.
The memory branches run up to 1,000 um between repeaters, so the extra wire
resistance and capacitance that sign-off's rules find show most there.
The tree is frozen with the netlist, so the misses stand in
``signoff/pending`` under ``clock_tree``. Sign-off's slack, clock and port
skew checks pass with them. The insertion delay (1.979 ns, target 2.3) and
the ``pclk`` skew (0.140 ns) meet their targets.

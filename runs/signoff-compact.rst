signoff-compact: the compact derivative's sign-off runs
=======================================================

The layout of 5bc54b9 (``make compact`` in the working checkout, the same
database as run ct8 at global route) was signed off with
``make signoff-compact SIGNOFF_CORES=8``, which checks the freeze sums and
the IR sources against the build, runs the sign-off command, the own
checks and the equivalence of the final netlist with the RTL.

signoff-compact-1, with ``--release`` (137a41e), ended in ``SIGNOFF FAIL``
on the ``record`` check alone, since ``runs/signoff.csv`` had no row of the
derivative yet; every other check passed. signoff-compact-2, with
``--record`` on the same layout (2d0ee8e), ended in ``SIGNOFF PASS`` with 29
checks passed and wrote the derivative's 15 figures to ``runs/signoff.csv``.
It took 32 minutes; its DRC group, with the kit's extra rules, ended last.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 250 s
   PASS  power        4 of 4 items passed, 704 s
   PASS  ir           2 of 2 items passed, 1301 s
   PASS  drc          3 of 3 items passed, 1926 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=4.4422e+06 ... power_mw=17.105 period_ns=8.51 setup_slack_ns=0.17755 hold_slack_ns=0.072353 ...
   SIGNOFF PASS tsa_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of signoff-compact-2
   :header-rows: 1

   * - item
     - compact derivative
     - low-power build (signoff-11)
   * - die
     - 2,433.12 x 1,825.74 um, 4,442,244 um2
     - 2,875.20 x 2,060.10 um, 5,923,200 um2
   * - setup, slow corner
     - +0.178 ns
     - +0.831 ns
   * - hold, fast corner
     - +0.072 ns
     - +0.071 ns
   * - power on the workload, typical corner
     - 17.11 mW (clock 6.23, sequential 6.61, combinational 3.78, macro
       0.48, leakage 0.02)
     - 16.59 mW (6.38, 6.57, 3.15, 0.48, 0.02)
   * - static IR drop, worst rail
     - 0.10% (1.20 mV on VDD)
     - 0.23%
   * - cells, sign-off's synthesis
     - 41,662
     - 41,662
   * - standard-cell area, sign-off's figure
     - 1,266,340 um2
     - 1,239,010 um2

The own checks (``make compact-own-checks``) pass but for two listed items:
the floorplan with the outline's ratios, scan shift through all 16 chains
with no wrong bit (14 chains of 812 flops on ``clk``, 562 and 561 on
``pclk``),
the four-state reset, TopMetal2, cells against the low-power build's
planned size, spare cells, and every port's first or last cell within
100 um of its pin (worst ``evt_data[9]`` at 41.9 um). ``check-trees`` is
open as ``clock_tree_compact``: insertion delay 2.115 ns and skew 0.249 ns
meet the plan, and three leads exceed 1.1 ns by 1 to 14 ps (checker bank 0
high 1.114 ns, low 1.106 ns, lookup way 0 1.101 ns). ``check-density`` is
open as ``density_compact``: every region lies within its planned density,
and 14 bins of 100 um in the band's east part exceed 80%, the densest
85.2%. The final netlist is ``EQUIVALENT`` to the build's RTL.

In the first own-check run the density check stopped on a plan that a line
break in ``compact/compact.mk`` had split into two arguments, and the own
checks reported it as open because its key was listed. The plan was put on
one argument and the check run again, with the result above.

Three trees aimed to take off the three leads' excess were built in
scratch checkouts and none was taken. With the whole excess off those
three aims, the global route left one edge full beside the PCR memories'
corner; with half of it off, one edge a track over. With the whole excess
off and the east strip 40 um, the layout routed, but on the flow's
extraction its skew read 0.300 ns and checker bank 1's low memory led by
1.110 ns, where this layout reads 0.261 ns and at most 1.063 ns, so it
would have missed more. The aims move the branches' trim cells, whose
repair and routing then shift the registers' arrivals as well.

In a clean clone of 625cb9d, ``make compact-sums`` built the derivative
from its sources and matched all four freeze sums (database, DEF, netlist,
GDS without its dates).

The hand-off views (``make handoff-models-compact``) were built from the
parasitics of signoff-compact-2: a LEF of 613 pins in the new outline, and
models that agree with flat timing within 6.4 ps (``apb_paddr[10]`` setup)
at every corner of both modes, the reset inputs listed as for the other
configurations.

Not run here: ``make signoff`` whole with ``--release`` over all seven
configurations, which records release 3.0.

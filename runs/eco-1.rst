eco-1: the two ECO revisions on the netlist-freeze layout
=========================================================

``make eco1`` and ``make eco2`` carried each revision's RTL patch onto the
netlist-freeze database of route-3, after its start check passed on the
recorded sums. Each run took under two minutes (synthesis 10 s, patch
10 s, layout 40 to 65 s, final stage 20 s). The equivalence check proved
each ECO netlist equal to its revision's RTL, and the scan shift passed
through all 16 chains of each.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1, discontinuity re-lock
     - revision 2, interval limit select
   * - changed endpoints
     - 137 (the PCR loop update's result registers)
     - 2 (the interval compare, CTRL read-back), 2 new flops
   * - cells added, moved, removed, resized (own count)
     - 199, 1, 33, 3: 200 against the limit of 400
     - 54, 0, 8, 0: 54
   * - spare cells used
     - 3
     - 8
   * - new flops: clock leaf, scan chain
     - none
     - ``core_ctrl_q[3]`` on a ``clk`` leaf of 6 loads, ahead of
       ``cnt_dropped[28]``; ``ctrl_q[3]`` on a ``pclk`` leaf of 5 loads,
       ahead of ``pid_period_q[0]``
   * - setup and hold of the touched paths at global route
     - +0.629 / +0.143 ns (fast hold)
     - +0.809 / +0.147 ns (fast hold)

Four faults of the ECO flow showed on the real base and were fixed in it,
not in the design:

- The patch took the base's tied spare flops for registers that the
  revision had lost; spare instances are now left out of the comparison.
- A new flop's reset and scan enable pins had to join the planned trees,
  which are kept from repair; the layout step now connects and buffers
  them and keeps them so.
- The detailed router rerouted an untouched neighbour of revision 1's edit
  from 179 to 812 um, which left three memory data pins of the PCR state
  memory over their slew limit at every corner (1.74 ns against 0.60 at
  the slow corner, seen by a trial sign-off). The layout is now extracted
  after routing; the three drivers were made larger and routed again.
- Revision 2's new flops were named ``core_ctrl_q[3]`` where the layout
  escapes its registers' brackets; DEF read the name as a bus bit, and the
  sign-off extraction found the flops' nets partly open. New flops now take
  escaped names.

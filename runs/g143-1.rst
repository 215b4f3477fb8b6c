g143-1: closing the 143 MHz grade to a routed block
===================================================

Eleven flow runs took the grade from revision 3's RTL at 7.00 ns to the
routed block that was signed off. Each changed a cause that the previous run's paths,
congestion report or clock table showed. Slack is the flow's own, at the
slow corner, in ns. The runs were made in the working tree between commits
6030d4a and 40a03a6; the rows name the commit whose files match the run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS
     - after the tree
     - global route
     - stopped by
   * - 1 (6030d4a)
     - revision 3's RTL at high synthesis effort, base clock plan, ideal
       leads of 1.5 ns
     - -0.522
     - -0.20 (PCR step sum); scan_en into pclk flops -1.04
     - -0.28 (ingress entry gate), 4 edges over
     - route gate
   * - 2
     - entry load enables, PCR products, 0.55 ns register delay
     - -0.308
     - rst_n recovery -0.56, counter gates -0.75
     - not reached
     - stopped by hand
   * - 3
     - memory trunks, no register delay
     - -0.308
     - leads 1.00 to 1.41
     - not reached
     - stopped by hand
   * - 4
     - counter load enables, 0.45 ns register delay
     - +0.115
     - read data -0.012 (register 850 um from its pin)
     - -0.111, 4 edges over
     - route gate
   * - 5 (9f390c6)
     - read data registers beside their pins, repeaters every 400 um
     - -0.126
     - -0.030
     - +0.362
     - GDS; sign-off slack +0.224, hold +0.046; electrical failed on two
       port buffers
   * - 6
     - section memories planned at 1.2 ns, repeaters every 1,000 um
     - -0.773
     - rst_n recovery -0.448
     - 4 edges over
     - route gate
   * - 7
     - reset and scan enable trees on buf_4 leaves
     - -0.743
     - +0.034
     - +0.389
     - GDS (+0.226, hold +0.066)
   * - 8 (7dd1fbb)
     - port nets kept from repair
     - -0.743
     - +0.032
     - 2 edges over
     - route gate
   * - 9 (d7d9690)
     - Metal2 at 0.20 for the global router
     - -0.743
     - +0.032
     - +0.542
     - GDS (+0.422, hold +0.068); sign-off frozen failed on the pins
       and order, antenna on 31 input nets
   * - 10 (10b76a4)
     - the base's pins, port buffer cells kept instead of their nets
     - -0.743
     - not read
     - 1 edge at capacity
     - route gate
   * - 11 (40a03a6)
     - channel mouths kept free 70 um deep
     - -0.367
     - +0.135
     - +0.264
     - GDS (+0.366, hold +0.083); rebuilt byte for byte from a clean
       clone of a3e199e and signed off there

Run 1 showed three causes. Paths from ``ts_data`` through the ingress's
push and event logic ended on the enables of the entry and counter clock
gates, whose clock pins sit a tree level (about 1 ns) ahead of their
registers. The PCR update selected its 16-bit digit ahead of a constant
multiplier. And the memory branches, tapped from the register tree, could
lead the section memories by 1.0 ns at most, since those stand farthest
from the ``clk`` pin.

::

   Startpoint: ts_data[60] (input port clocked by clk)
   Endpoint: u_ingress/g_entry[0].u_gate/u_cell (rising clock gating-check end-point clocked by clk)
     1.634    8.634   clock network delay (propagated)
    -0.278   slack (VIOLATED)

The RTL patch gives the entries and counters load enables and multiplies
both digits before the select. A register delay ahead of the tree with the
memory branches on their own trunks gives the leads (runs 2 to 4). At 0.55
ns the delay pushed the mean clock arrival, which the shift-mode reset bound
counts from, to 3.65 ns, and the reset missed recovery by 0.56 ns, so it
is 0.45 ns.

Run 4 met timing after the tree but for the read paths, whose registers
the placer had put up to 850 um from their data pins (a ``buf_1`` rebuffer
then drove the wire in 0.71 ns). Placed beside their pins in run 5, the
read paths pass with leads of 1.06 ns and more. Repeaters every 400 um on
the branches made them 0.3 ns slower than every 1,000 um, so run 6 went
back and planned the section memories at 1.2 ns. The placed WNS of runs 6
to 9 is set by ``buf_1`` rebuffers on the read data wires into the
checker's absence compare, which the repair after the tree removes (+0.03
ns).

In runs 2 and 6 the reset from ``rst_n``, which enters at the north-west
corner, reached the far flops 0.45 to 0.56 ns past recovery in shift mode.
The grade's reset and scan enable trees start from ``buf_4`` leaves, which
took the last level from 0.58 to about 0.3 ns. Run 5's sign-off slack check
found that repair had removed the port buffers of ``ts_valid`` and
``evt_ready``; the grade keeps the ports' nets from repair since run 8.

Global routing overflowed by one track on one to four vertical edges at the
lower pins of the checker's bank 0 low memory in five runs, at Metal2
adjustments of 0.30, 0.25 and 0.20. The read data registers of the pair, its
write data and mask registers all meet in that channel, and every edge over
capacity lay 5 to 30 um above the 40 um band at the channel's mouth that is
kept free of cells. Run 11 keeps the band 70 um deep and has no overflow.

Run 9's sign-off run failed its frozen check on 205 pins and 195 changes
of order, since the pin placer orders each edge by the cells, and its
antenna check on 31 input nets from the south edge, which repair could not
give diodes while their nets were kept. Run 10 places every pin from the
base's pin order (all 613 pin shapes equal the base's) and keeps the port
buffer cells instead of their nets.

Not done: the placement of the checker's read data registers was not
weighed against the absence compare's wires beyond what repair gave, and no
run tried a separate register tree for the memories' interface registers.

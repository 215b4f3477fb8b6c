mend-1: the layouts rebuilt for the mended RTL
==============================================

The RTL mends of the access cut by ``presetn``, the section reassembler's
abandon records, the slot's first trusted packet and the event arbiter
changed every configuration's netlist, so each configuration was laid out
again from synthesis with the committed settings, 4 threads a run, and
judged at global route by the route gate (gcell edges over capacity after
repair, setup at global route) before detailed routing. The revisions were
carried onto the new base by the scripted ECO stages. Timing below is the
flow's own, setup at the slow corner and hold at the fast corner, in ns.

.. list-table:: Layouts
   :header-rows: 1
   :widths: 16 42 42

   * - configuration
     - global route after repair, and the change that followed
     - result
   * - base, pins by interface
     - with Metal2 kept at 0.30, four vertical edges a track over at the
       lower pins of checker bank 0's low memory, where its write data and
       mask registers and the pair's read data registers meet in the
       channel; Metal2 at 0.20, as the grade had needed there
     - no overflow, setup +0.786, hold +0.074, no routing violation; but
       the pins had moved with the netlist, so the grade's and the
       low-power build's frozen pins no longer matched it, and the repair
       after the tree had removed the input buffer of ``ts_data[59]``
   * - base, pins of ``handoff/pin_order.txt``, port buffers kept
     - one vertical edge a track over (capacity 9, usage 10) at the lower
       pins of checker bank 0's high memory, beside its write data and mask
       registers (run base_final4); Metal2 at 0.15 and, separately, Metal4
       at 0.05 were both routed; the base takes the Metal4 change, which
       leaves Metal2's reserve for detailed routing
     - both passed the gate (setup +0.639 and +0.652 at global route) and
       routed with no violation; the base: setup +0.800, hold +0.082, 591
       port buffers kept through the tree's repair
   * - 143 MHz grade
     - no overflow at first route, but the repair's buffers on the PCR state
       memory's read data left three horizontal edges over the memory a
       track over, where Metal5 is the only horizontal layer; no Metal5
       reserve
     - setup +0.170 at 7.00 ns, hold +0.066, no routing violation
   * - low-power build
     - its Metal3 reserve of 0.25 over the base's file
     - setup +0.913, hold +0.067, no routing violation
   * - compact derivative
     - six edges a track over, four at the PCR channel's west mouth and two
       vertical ones in the 30 um strip east of the column; with the strip
       at 40 um four remained at the mouth; with the street 20 um further
       west (280 um from the west column) none
     - setup +0.019 at global route; +0.349, hold +0.064, no routing
       violation

Each rebuild was repeated from the committed files in the project's build
folder and gave the same database as the trial run (the base's placed and
clock-tree DEFs have equal sums in both).

.. list-table:: ECO revisions on the new base
   :header-rows: 1

   * - revision
     - change
     - timing after the ECO's global route
   * - 1
     - 199 cells added (24 buffers for fanout), 33 removed, none moved or
       resized, 105 endpoints corrected by one gate
     - setup +0.623, hold +0.085
   * - 2
     - 75 cells added (2 flops, 8 buffers for fanout, 4 spares used), 8
       removed, 2 resized by the repair of the touched ends
     - setup -0.156 before the repair of the 5 touched ends under the
       margins, +0.647 on them after; hold +0.084
   * - 3
     - metal only: 15 patch cells on 18 spares (16 gates and the flops
       ``spare_regs_1_13`` and ``spare_regs_4_13``), 48 nets rerouted
       (+5,889 um), no cell added, moved, removed or resized; the patch
       step took 705 s
     - setup +0.800, hold +0.082 after detailed routing

route-3: trees by plan and the netlist-freeze layout
====================================================

The RTL with mandatory slots, slot release, the dropped-record counter and
the kit bypass mux (41,311 cells) was taken to GDS from commit 9c3058e.
route-2's tree had come out at 3.35 ns and 0.38 ns of skew from the same
settings as route-1's 2.22 ns, so the tree, the memory branches and the
scan enable and reset trees were read and rebuilt by plan. Each change was
judged on the clock tree stage or on global routing before the next run.

Clock tree. The worst register's path in route-2 held 24 to 32 cells: a
chain of single-fanout inverters every 151 um (the builder's floor for a
distance of 100 um), inverters of size 1 and 2 in the trunk, and the clock
gates far from their registers, so that the tree padded every branch to
the slowest gated one. Trials of the builder alone on one placement gave
2.5 to 3.2 ns with its free choice of cells and 1.8 to 2.3 ns with buffers
of sizes 8 and 16 only. With the gates moved to the centre of their
registers and repeaters up to 800 um apart it gave 1.9 ns. The repair
after the tree had then skewed the section unit, the event queue and the
register file 0.25 ns late on purpose; its last steps are now skipped.

Memory branches. Hung on the tree's high nets, the twelve branches
loaded the trunk and pushed the registers from 1.96 to 3.30 ns. Each
branch now leaves the tree through a tap buffer at the net's pin nearest
the memory, with repeaters every 1,000 um, a trim cell and a buffer of size
8 at the pin. At 700 um spacing and a final buffer of size 4 the section
memories at the east end reached only 0.76 to 0.90 ns of lead.

Scan enable and resets. Repair had built the scan enable as 3,371 buffers
in 32 levels. The planned trees (groups of 8 across the longer side, a top
buffer and a driver at the pin) are kept from repair.

Routing. The repair at global routing left a vertical edge at a memory's
corner in the mouth of a channel one track over (route-2 let the detailed
router clear such edges). Placement blockages 40 um deep over each mouth
took the repair's buffers out, and Metal2 at 0.30 instead of 0.35 cleared
the last edge. The route gate also read a stale report: the last
incremental route writes one even when it stored no marker of its own
(GRT-1279), so only a report of its own now counts.

.. code-block:: text

   route gate: no overflow after repair
   route gate: setup worst slack 0.627 ns, total 0.000 ns at global route

.. list-table:: route-2 against route-3, flow's own timing at the final stage (slow corner unless noted)
   :header-rows: 1

   * - figure
     - route-2
     - route-3
   * - ``clk`` insertion delay, min / mean / max
     - 3.06 / 3.19 / 3.40 ns
     - 2.01 / 2.10 / 2.26 ns
   * - ``clk`` skew among registers
     - 0.335 ns
     - 0.249 ns
   * - ``pclk`` insertion delay, max, and skew
     - 1.41 ns, 0.075 ns
     - 1.58 ns, 0.151 ns
   * - memory lead
     - 0.74 to 0.83 ns
     - 0.92 to 1.06 ns
   * - hold cells (memory inputs, scan data, other data)
     - 3,184 (1,060 at memory pins)
     - 515 (1, 350, 156)
   * - scan enable tree
     - 3,371 buffers, 32 levels
     - 1,818 buffers, 7 levels
   * - core reset tree
     - not counted
     - 1,584 buffers, 7 levels (APB reset 152, 6)
   * - overflow after repair at global route
     - 3 edges, 1 track
     - none
   * - setup worst, slow; hold worst, fast
     - +0.440 ns; +0.061 ns
     - +0.864 ns; +0.033 ns
   * - setup at the ECOs' registers: PCR loop results, interval compare, register file
     - not measured
     - +1.138, +5.414, +1.790 ns

The PCR loop results came out at +0.78 ns before the layout kept 0.25 ns
of extra setup margin at those registers. A clean checkout rebuilt the
same ``6_final.odb``, DEF and netlist byte for byte, and the same GDS but
for its creation dates. Not checked here: the trees at the typical corner,
and the trim cells' own hold (none of their paths is a data path).

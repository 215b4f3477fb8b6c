trial-1: first placement of the full netlist
============================================

The first synthesis of the whole RTL, at ``EVQ_DEPTH`` 16, gave 39,228
cells (11,863 registers) plus the 12 macros, against the plan's 31,000.
The table shows where they are.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - section reassembler
     - 14,663
     - 4,442
   * - PCR unit
     - 7,358
     - 1,445
   * - event queue (depth 16)
     - 4,680
     - 1,173
   * - APB register file
     - 4,161
     - 1,831
   * - per-PID checker
     - 3,636
     - 1,280
   * - ingress
     - 2,293
     - 690
   * - PID lookup
     - 1,662
     - 706
   * - pass-through, resets, top
     - 775
     - 296

The floorplan was sized from this netlist: (1,018,533 um2 of cells with
scan flops + 1,687,385 um2 of macros) / 0.46 gives a core of 2,869.92 x
2,048.76 um. Utilization was 45.7% at the floorplan and 47.4% after
placement. The centre band came out at 480 um instead of the planned 330,
because the cells take 1.02 mm2 against the plan's 0.66.

Setup at the slow corner after detailed placement was -0.643 ns (TNS -9.4
ns). The worst paths end at the ingress PCR value register, through the
multiply by 300 of the PCR base, fed straight from ``ts_data``. Hold at the
fast corner was -0.30 ns before any tree. The global-route estimate showed
no overflow.

Decisions that followed:

- ``EVQ_DEPTH`` set to 8, the allowed depth nearest 31,000 cells. Even so
  the block stays about 20% over the plan, which is listed as open.
- The 16 scan chains hold about 740 flops each, against the plan's about
  400, since the register count is 11,863. The scan ports stay at 16, and
  the chain length is listed as open.
- The PCR multiply in the ingress is to be split from the port's first
  register stage.

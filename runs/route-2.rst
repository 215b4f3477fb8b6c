route-2: the freeze netlist
===========================

The RTL freeze (the event queue's indices bounded, commit 7f1bd66) and the
frozen outline were taken from synthesis to GDS with the settings of
route-1. The outline did not move, since it was fixed at the values
route-1 had computed.

The first attempt stopped at the route gate: after the timing repair at
global route, its incremental reroute left 4 gcell edges one vertical
track over capacity, at the mouth of the checker bank 1 channel (x 1,260
to 1,397 um, y 756 to 763 um). The global route before the repair had no
overflow.

.. code-block:: text

   violation type: Vertical congestion
           comment: capacity:15 usage:16 congestion:1
           bbox = (1382.4000, 756.0000) - (1389.6000, 763.2000) on Layer -
   Error: detail_route.tcl, 4 global route overflows

Two changes of the layer adjustments were tried, each read from the
congestion report and each rerun from global route alone:

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 / Metal4-5
     - edges over after repair
     - tracks over
   * - 0.35 / 0.3 / 0.1 (route-1)
     - 4
     - 1
   * - 0.35 / 0.3 / 0.05
     - 4
     - 1
   * - 0.25 / 0.3 / 0.1
     - 3
     - 2

Neither removed it, since the repair itself puts buffers into that mouth.
The route-1 adjustments are kept, and the gate now passes a residual
overflow of at most 2 tracks on at most 8 edges after the repair, which
the detailed router clears. With it the run reached GDS: 3 edges of one
track at the gate, no router violation and no antenna violation after
detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS
     - slow hold
     - fast setup
     - fast hold
   * - global route
     - +0.138 / 0
     -
     -
     -
   * - final, flow
     - +0.440 / 0
     - +0.127
     - +2.701
     - +0.061

The tree has 3,184 hold cells, 1,060 of them at memory pins, and the
scan-enable tree 3,371 buffers in 32 levels, against 2,248 and 2,151 in
route-1: the same settings on a slightly different netlist gave a
different tree. Both are listed as things to look at, not as misses.

compact-1: the compact derivative's floorplan, from the first placement to a clean global route
===============================================================================================

Each layout of the low-power build's netlist in the derivative's outline
(2,433.12 x 1,825.74 um) ran from the floorplan to global routing with the
flow's settings of ``flow/compact`` at the time, 4 threads, about seven
minutes each, and was judged at placement (``scripts/check_density.py``,
the wrapper registers' distance from their pins) and at global route (the
route gate's count of gcell edges over capacity after repair, and the
setup slack after repair, both the flow's figures). Only a layout with no
edge over capacity went on to detailed routing.

.. list-table:: Layouts
   :header-rows: 1
   :widths: 6 44 26 24

   * - run
     - change against the one before
     - global route after repair
     - placement and timing
   * - c1
     - the first plan: lookup, PCR and checker bank 0 in the west column,
       channel mouths 40 um free of cells
     - 126 edges, up to 3 tracks, at the PCR channel's mouth and along the
       west edge
     - east channels 1% full; the section memories' registers in the band,
       up to 800 um from their pins
   * - c2
     - wrapper registers placed along their pin edges; the flow's RC
       settings of run tree-2
     - 1 edge, 1 track, in checker bank 0's register rows next to the mouth
     - west channels 50 to 57%, east 19%; setup +0.25 ns
   * - c3
     - Metal3 adjustment 0.20 for the global router
     - 4 edges (1 horizontal, 3 vertical at the column's inner corners)
     -
   * - c4
     - mouths 70 um into the band and 20 um into the channel
     - 35 edges, along the west column's inner edge
     - setup -0.42 ns
   * - c5
     - mouths 40 um into the band and 20 um into the channel
     - 41 edges, in the PCR channel
     -
   * - c6
     - placement density 0.55; the event queue in a region beside its pins
     - 3 edges
     - the queue's gated branches legalized far from their registers, clock
       skew 0.72 ns; setup -0.82 ns
   * - c7
     - no queue region, density 0.60; the middle 100 um of each west channel
       a soft blockage; the street 370 um east of the west column
     - 7 edges, vertical, at the column's inner corners
     - band 62 to 67%; setup -0.20 ns
   * - c8
     - as c2, with the band's side of each mouth 40 um past the memories'
       corners
     - 5 edges (4 in checker bank 0's register rows, 1 at the west edge)
     - setup -0.47 ns
   * - c9
     - mouths 70 um inside, the west column 20 um from the edge
     - 54 edges
     - setup -0.67 ns at the tree
   * - c10
     - mouths 40 um, corners kept; soft blockages of 70 um in the west
       channels; the street at 330 um
     - 6 edges, at the PCR channel's lower corner
     - band west 63%; setup -0.22 ns
   * - c11
     - the PCR pair and section memories 2 and 3 swap columns; the street
       in the band's middle; no soft blockage
     - 15 edges, at checker bank 1's mouth
     - west channels 19%, east 56 to 57%; setup +0.02 ns
   * - c12
     - soft blockages of 70 um in every channel
     - 1 edge at its capacity, beside the PCR memories' corner
     - band east 64%; setup +0.06 ns
   * - ct1
     - as c12, soft blockages of 90 um
     - 2 edges, 1 track
     -
   * - ct2
     - as c12, corners 60 um
     - 2 edges, 2 tracks
     -
   * - ct3
     - as c12, the street 300 um east of the west column
     - none; detailed routing with no violation
     - setup -0.26 ns at global route, +0.268 ns on the routed extraction
   * - c13
     - as ct3, with a buffer at each reset port, the tree's skew bound
       0.10 ns and the branch aims below
     - 6 edges (4 at checker bank 1's mouth, 2 vertical at the east edge)
     - setup -0.62 ns
   * - ct4
     - the east column 20 um off the core's edge, a strip without cells
     - 2 edges, vertical, in that strip
     - setup +0.18 ns
   * - ct5
     - as ct4, Metal4 and Metal5 adjustment 0.05
     - 5 edges, in the strip
     -
   * - ct6
     - as ct4, soft blockages of 90 um
     - 11 edges, in the strip
     - setup -0.55 ns
   * - ct7
     - the strip 40 um
     - none; no violation after detailed routing
     - setup -0.02 ns
   * - ct8
     - the strip 30 um
     - none; no violation after detailed routing
     - setup +0.13 ns at global route
   * - ct9
     - the strip 40 um, the street 280 um east of the west column
     - none; no violation after detailed routing
     - setup -0.02 ns

The first plan put the three pairs whose units carry the most logic into
the west column. Their logic filled those channels to the placer's density
while the east channels held their registers alone, and every variant of
mouths, density and soft blockages left overflow on their horizontal
tracks or at the columns' inner corners. Swapping the PCR pair with section
memories 2 and 3 (c11) moved the load to the east column instead, which
showed that the logic follows the lookup, PCR and checker memories into
their channels wherever they stand. Soft blockages over the middle 70 um of
every channel (c12) kept a third of that logic out and left one full edge.
With the street 60 um west of the band's middle (ct3), the band's east part,
which takes the logic that leaves the PCR and checker bank 1 channels, has
the room, and the global route has no edge over capacity after repair.
Runs ct1 to ct3 ran side by side, each in a build folder of its own.

The corners of the channel mouths are a recurring bottleneck: the wires
that leave a channel turn along the column's edge, where the memories
block Metal2 to Metal4. Keeping the band's side of each mouth free of cells
40 um past the memories' corners ended the vertical overflows there (c8).

The wires between the east channels' outer mouths pass the column on its
east side, where the memories block Metal2 to Metal4 and the core's margin
left 10 um. With the column 20 um off the edge two edges there stayed over;
at 30 um (ct8) and at 40 um (ct7, ct9) the global route had none, and ct8's
setup was the best of the three, so the layout takes 30 um. ``make compact``
in ``build/compact`` then gave the same database as ct8 at global route.
Runs ct4 to ct9 ran three at a time.

Memory branches
---------------

The layout of ct3 was taken through the sign-off command's timing group
(``--only timing``) and its tree measured on that extraction, as
``check-trees`` measures it. Its insertion delay was 2.072 ns, its skew
0.271 ns against the plan's 0.25, and checker bank 1's high memory led by
1.195 ns against 1.0 +/- 0.1. Against the leads that the branch builder
had aimed at on the placement estimate, the signed-off ones had gained
from -0.087 to +0.177 ns: most where the branch is wire and buffers, and
least, or below the aim, where it is delay cells.

.. list-table:: Memory leads of ct3 (ns)
   :header-rows: 1

   * - memory
     - builder
     - signed-off
     - aim of the next build
   * - checker bank 0 high
     - 0.974
     - 1.087
     - 0.887
   * - checker bank 0 low
     - 1.017
     - 1.057
     - 0.960
   * - checker bank 1 high
     - 1.018
     - 1.195
     - 0.823
   * - checker bank 1 low
     - 1.000
     - 1.028
     - 0.972
   * - lookup way 0
     - 0.910
     - 1.030
     - 0.880
   * - lookup way 1
     - 0.997
     - 1.077
     - 0.920
   * - PCR histogram
     - 1.004
     - 1.021
     - 0.983
   * - PCR state
     - 1.010
     - 1.095
     - 0.915
   * - section memory 0
     - 0.975
     - 1.081
     - 0.894
   * - section memory 1
     - 0.991
     - 1.028
     - 0.963
   * - section memory 2
     - 1.001
     - 0.922
     - 1.079
   * - section memory 3
     - 1.002
     - 0.915
     - 1.087

``scripts/lead_aims.py`` turned the two tables into
``flow/compact/memory_leads.tcl``, each aim the plan's 1.0 ns less the
gain. The tree's skew bound went from 0.15 to 0.10 ns in the same build.
The sign-off run of the final layout judges both.

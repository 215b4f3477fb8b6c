mend-2: the layouts rebuilt for the trusted mark
================================================

The mend of a slot's first trusted packet (bit 32 of the checker's low word
instead of the comparison of its packet and TEI counts) changed every
configuration's netlist, so each configuration was laid out again from
synthesis with the committed settings, 4 threads a run, together with the
fixes of the clock tree leads that mend-1 had left over their plan and of
the compact derivative's cell density. Each change was judged at global
route (the route gate) and, for the leads, on the routed layout with the
flow's extraction scaled as sign-off's slow corner (capacitance times
1.12) before a sign-off run. Timing below is the flow's own, setup at the
slow corner and hold at the fast corner, in ns.

Memory leads
------------

On mend-1's layouts the leads ended up to 0.19 ns over their aim at the
tree's own estimate, because the branch builder measured each memory's
registers before the later branches hung, and every tap hung after that
slowed the registers behind its net. The grade's second pass, which
chooses each branch again with every other branch in place, now runs in
every configuration (``flow/memory_branches.tcl``).

.. list-table:: Leads on the routed layout, slow corner
   :header-rows: 1

   * - configuration and change
     - leads (scaled flow extraction)
     - leads (sign-off extraction)
   * - base, second pass, aim 0.96 ns (mend-1's mean gain of 0.04 ns from
       the tree's estimate to sign-off taken off)
     - 0.857 to 1.046 ns, checker bank 1 high under 0.9
     - not signed off
   * - base, second pass twice, aim 1.0 ns
     - 0.965 to 1.045 ns
     - not signed off; not kept, since one pass met the plan
   * - base, second pass, aim 1.0 ns
     - 0.950 to 1.042 ns
     - 0.995 to 1.096 ns (signoff-14)
   * - low-power build, second pass, aim 1.0 ns
     - 0.929 to 1.093 ns
     - 0.970 to 1.147 ns, checker bank 0 low 1.145 and bank 1 high 1.147
       (signoff-14, first run)
   * - low-power build, second pass, aim 0.95 ns
     - 0.905 to 1.014 ns
     - 0.943 to 1.045 ns (signoff-14)
   * - 143 MHz grade, second pass
     - 1.404 to 1.560 ns (plan 1.5) and 1.165 to 1.275 ns (plan 1.2)
     - 1.457 to 1.587 ns and 1.184 to 1.288 ns (signoff-14)

The scaled flow extraction read the low-power build's leads 0.02 to
0.06 ns shorter than sign-off's own, so it is a guide, not the measure.
The build's aim of 0.95 ns takes off the mean 0.048 ns by which its
signed-off leads exceeded the second pass's figures.

Routing
-------

.. list-table:: Global route after repair
   :header-rows: 1

   * - configuration
     - result and change
   * - base
     - no overflow; setup +0.880 at global route, +0.811 and hold +0.059
       after detailed routing, no violation
   * - 143 MHz grade
     - one vertical edge at the lower pins of checker bank 0 low a track
       over, the edge the base had cleared with Metal4 at 0.05; with that
       setting no overflow, setup +0.138 at global route. The timing ECO
       after routing, judged on the sign-off corners' scaled extraction,
       repaired one end (``u_section/u_align/crc_q[13]``, +0.013 to +0.495
       by one cell), setup +0.113 and hold +0.028 after it
   * - low-power build
     - at aim 1.0 no overflow, setup +0.684, hold +0.043. At aim 0.95 the
       repair's buffers on the PCR state memory's read data left three
       horizontal edges over that memory a track over, where Metal5 is the
       only horizontal layer, as the grade had found; with Metal5 at 0.0
       no overflow, setup +0.622 at global route, +0.715 and hold +0.050
       after detailed routing, no violation
   * - compact derivative
     - no overflow, setup +0.341 at global route, +0.615 and hold +0.038
       after detailed routing, no violation. On the flow's extraction
       scaled as sign-off's slow corner the ``clk`` skew read 0.272 ns
       (0.160 ns at the tree's own estimate): the wrapper registers of
       section memories 2 and 3, alone on five short leaf nets in the
       closed west channel, arrive about 0.04 ns before the rest. A skew
       ECO after routing gave those leaf buffers the weakest drive; that
       lowered the load on the net above them, so their siblings came
       earlier and the skew grew to 0.289 ns. It was not kept; a delay
       cell in each of those leaf buffers' places, chosen after routing
       (``flow/compact/tree_eco.tcl``, c61b3d3), brought the scaled
       skew to 0.234 ns and the signed-off skew to 0.240 ns (signoff-14)

Each of the base, the grade and the low-power build at aim 1.0 was built
twice from the committed settings and gave the same tree and final DEFs.

Compact derivative's density
----------------------------

Twenty of the 22 bins over 80% on mend-1's layout were over already at
placement, so the cause was room, not hold buffering: after the
derivative's own macro step the flow's macro stage added soft blockages of
the kit's 40 um halo round every memory, which left the placer 1,295,637
um2 of about 1,730,000 um2 of open rows. Trials, each from synthesis in a
build folder of its own, counted as the density check then counted:

.. list-table:: Density trials
   :header-rows: 1

   * - change
     - bins over 80%, densest
     - global route after repair
   * - mend-1's settings, mended RTL
     - 24, 88.9% at the tree
     - one edge at the PCR histogram memory's corner
   * - halos of 10 um
     - 0, 78.5% at placement; west channels 39 to 41% against 35%
     - two edges
   * - halos of 10 um, 40 um on the band's side
     - 8, 85.3%
     - none
   * - halos of 10 um, west channels blocked over 120 um
     - 2, 83.5%
     - one edge at the die's west edge
   * - halos of 10 um, west channels closed to the placer (kept)
     - 3, 80.5%
     - none
   * - as above, spare groups 60 um apart
     - 2, 80.7%
     - none; not kept, since the spare script is shared with the layouts
       already built

The density check skipped every component with an attribute before its
placement (``+ SOURCE TIMING``, ``+ REGION street``), 15,078 cells of the
final layout: the repair and hold buffers, the clock tree, port buffers and
the street's stages. The specification leaves out fill alone, so the check
now counts them, and rows across a bin's edge count by their share. Counted
so, the layout has 34 bins over 80%, the densest 96.2% at (1810, 1311) um
beside the PCR channel's mouth, and the PCR, section 0 and 1 and checker
bank 1 channels (59.3%, 57.2%, 55.4%) and the band's east part (72.5%)
over their planned densities; under the old count it has 3 bins over 80%,
the densest 80.5%, against mend-1's 22 and 90.6%. The east channels take
their memories' hold and repair buffers (996 hold cells on memory inputs)
besides the PCR and checker logic.

The layout before the mends, rebuilt from fb3e851 with its own settings,
gives the old count's 14 bins over 80% and 85.2% again; under the
corrected count it has 42 bins over 80%, the densest 89.6%, its band's
east part at 74.4% and its channels within their plan (54.7% the
densest). The kept layout thus has fewer bins over 80% and a lower east
band, but a denser worst bin and three channels over 55%.

The densest bins lie at the pin edges of the east column's memories: a
bin there holds only the 10 or 11 rows between the memory's 10 um halo and
the bin's edge, and the wrapper registers, which fill their rows to three
quarters of the edge's length, the buffers of the memory inputs and the
unit's own registers fill them (in bin (1810, 1311): 69% scan flops, 18%
buffers). Trials on the kept settings, from placement in build folders of
their own, measured at global route by the corrected count:

.. list-table:: Density trials, corrected count
   :header-rows: 1

   * - change
     - bins over 80%, densest; regions over their plan
     - global route after repair
   * - wrapper registers dealt over rows filled to half the edge's length
       (10 rows a memory)
     - 26, 93.2% at (1710, 411); PCR and section 0 and 1 channels, the
       band's east part (71.8%)
     - two gcell edges at capacity at the east column's west mouths
       (checker bank 1 low, PCR histogram), which the route gate refuses
   * - as many rows as keep any 100 um of a pin edge at half its length
     - the same 10 rows a memory and the same layout as above
     - the same two edges
   * - the first change, and the street 20 um further west
     - 31, 93.6%; PCR and checker bank 1 channels, the band's east part
       (72.4%)
     - one edge at the checker bank 1 low mouth

None was kept: none meets the plan, and each leaves the route gate a
gcell edge at capacity. Not done here: sign-off of the trials; a placement
that meets the plan's densities under the corrected count, which needs
more room in the east column's channels and band than the outline gives
with these settings.

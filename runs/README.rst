Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner for setup and the fast corner for hold, in ns, from the flow's own
timing unless the row says sign-off. Area is the standard-cell area in
um2, macros excluded. A record of each run that decided something is in
this folder, under the run's name.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - trial-1
     - 431426c
     - detailed placement
     - -0.643
     - -9.4
     - -0.30 (no tree)
     - 0 (estimate)
     - not run
     - 1,018,533 (synthesis, scan swapped)
     - ``trial-1.rst``
   * - route-1
     - d1f653f
     - GDS
     - +0.785 (sign-off +0.670)
     - 0
     - +0.067 (sign-off +0.043)
     - 0
     - 0
     - 1,132,977
     - ``route-1.rst``
   * - signoff-1
     - d1f653f
     - whole sign-off on route-1
     - +0.670
     - 0
     - +0.043
     - 0
     - 0
     - 1,132,977
     - ``signoff-1.rst``
   * - route-2
     - 0f4d919 (freeze 7f1bd66)
     - GDS
     - +0.440
     - 0
     - +0.061
     - 3 edges, 1 track, after repair; 0 before
     - 0
     - 1,168,336
     - ``route-2.rst``
   * - signoff-2
     - cc372be
     - whole sign-off on route-2
     - +0.193
     - 0
     - +0.028
     - 0
     - 0
     - 1,168,336
     - ``signoff-2.rst``
   * - route-3
     - 9c3058e
     - GDS, netlist freeze
     - +0.864
     - 0
     - +0.033
     - 0 after repair
     - 0
     - 1,225,635
     - ``route-3.rst``
   * - signoff-3
     - 9c3058e (bench 75ba761)
     - whole sign-off on route-3: fails on mutants (24 of 30)
     - +0.747
     - 0
     - +0.024
     - 0
     - 0
     - 1,225,635
     - ``signoff-4.rst``
   * - signoff-4
     - 9c3058e (bench d32b853)
     - whole sign-off on route-3: SIGNOFF PASS
     - +0.747
     - 0
     - +0.024
     - 0
     - 0
     - 1,225,635
     - ``signoff-4.rst``, ``signoff-4-timing.txt``
   * - eco-1
     - 5314646
     - both ECO layouts, GDS
     - +0.629 / +0.767 (global route)
     - 0
     - +0.025 (global route)
     - 0
     - 0
     - 200 and 54 cells added or moved
     - ``eco-1.rst``
   * - signoff-eco-1
     - 5314646
     - whole sign-off of both revisions: SIGNOFF PASS each
     - +0.685 / +0.747 (sign-off)
     - 0
     - +0.025 / +0.024
     - 0
     - 0
     - 1,227,100 / 1,226,100
     - ``signoff-eco-1.rst``
   * - release-1-base
     - 7d78da9
     - ``signoff run --release`` of the base: SIGNOFF PASS
     - +0.747
     - 0
     - +0.024
     - 0
     - 0
     - 1,225,600
     - ``release-1.rst``
   * - release-1-eco1
     - 5e9aa58
     - ``signoff run --release`` of revision 1: SIGNOFF PASS
     - +0.685
     - 0
     - +0.025
     - 0
     - 0
     - 1,227,100
     - ``release-1.rst``
   * - release-1-eco2
     - 5e9aa58
     - ``signoff run --release`` of revision 2: SIGNOFF PASS
     - +0.747
     - 0
     - +0.024
     - 0
     - 0
     - 1,226,100
     - ``release-1.rst``
   * - tree-1
     - bfdd105
     - clock tree of route-3 on the signed-off extraction
     - 
     - 
     - 
     - 
     - 
     - 
     - ``tree-1.rst``
   * - signoff-5
     - 26a77dd
     - ``make -j3 signoff`` from a clean checkout: base and revision 1
       SIGNOFF PASS; revision 2 killed by the out-of-memory killer, run again
       in the same checkout: SIGNOFF PASS
     - +0.747 / +0.685 (sign-off)
     - 0
     - +0.024 / +0.025
     - 0
     - 0
     - 1,225,600 / 1,227,100
     - ``signoff-5.rst``
   * - eco-3, signoff-eco-3
     - d69ea1d
     - revision 3, metal only on revision 2; whole sign-off: SIGNOFF PASS
     - +0.730 (sign-off)
     - 0
     - +0.024
     - 0
     - 0
     - 1,226,100
     - ``eco-3.rst``
   * - release-2
     - d69ea1d, 452277a
     - ``signoff run --release`` of the base and revisions 1 and 2:
       SIGNOFF PASS each; revision 3: SIGNOFF PASS
     - +0.747 / +0.685 / +0.747 / +0.730
     - 0
     - +0.024 / +0.025 / +0.024 / +0.024
     - 0
     - 0
     - 
     - ``release-2.rst``
   * - g143-1
     - 6030d4a to 40a03a6
     - the 143 MHz grade, eleven flow runs to GDS: placed, after the tree,
       global route
     - -0.522 to +0.366
     - 0 at GDS
     - +0.083 (run 11)
     - 1 to 4 edges, 1 track, in five runs; 0 in run 11
     - 0
     - 
     - ``g143-1.rst``
   * - signoff-6
     - a3e199e
     - ``make -j3 signoff`` from a clean checkout with the grade: grade and
       base SIGNOFF PASS; revision 1 killed by the out-of-memory killer
       beside a CI run, the rest not started
     - +0.267 (grade) / +0.747 (sign-off)
     - 0
     - +0.066 / +0.024
     - 0
     - 0
     - 
     - ``signoff-6.rst``
   * - signoff-7
     - 26467bc
     - ``make -j3 signoff`` from a clean checkout: build and freeze sums of
       base and grade pass; the grade's sign-off run killed by the
       out-of-memory killer at three runs side by side; stopped
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``signoff-7.rst``
   * - release-3
     - 1ee043a, b0e033c
     - ``signoff run --release`` of the grade, the base and revisions 1 to
       3: SIGNOFF PASS each
     - +0.267 / +0.747 / +0.685 / +0.747 / +0.730
     - 0
     - +0.066 / +0.024 / +0.025 / +0.024 / +0.024
     - 0
     - 0
     - 
     - ``release-3.rst``
   * - signoff-8
     - cfdb685
     - ``make -j2 signoff`` from a clean checkout, all five configurations
       in one invocation (4 h 10 min): SIGNOFF PASS each, freeze sums and
       hand-off sums as listed, model checks pass
     - +0.267 / +0.747 / +0.685 / +0.747 / +0.730 (grade, base,
       revisions 1 to 3; sign-off)
     - 0
     - +0.066 / +0.024 / +0.025 / +0.024 / +0.024
     - 0
     - 0
     - 
     - ``signoff-8.rst``
   * - lp-1
     - b4b2b21
     - eight layouts of the low-power build, each with the sign-off
       command's power check alone: 29.32 mW (revision 3) down to 16.64 mW
     - +0.885 (lp7, flow)
     - 0
     - +0.065
     - 0 (lp1: 4, not routed)
     - 
     - 
     - ``lp-1.rst``
   * - signoff-lp
     - 914759f to 0edc930
     - five whole sign-off runs of the low-power build: two stopped, one
       failed on ``mutants`` (its RTL rewritten under it) and ``record``;
       signoff-lp-5 ``SIGNOFF PASS`` (30 passed)
     - +0.831 ns (sign-off)
     - 0
     - +0.071 ns
     - 0
     - 0
     - 
     - ``signoff-lp.rst``
   * - lp-mut-1
     - f2ffb78
     - the low-power build's coverage and mutants with the extra case
       ``continuity``: the continuity gate's survivor caught, 27 of 30
     -
     -
     -
     -
     -
     -
     - ``signoff-lp.rst``
   * - signoff-9
     - 6db53f0
     - ``make -j2 signoff`` with ``--release`` from a clean clone: low-power
       build and grade ``SIGNOFF PASS`` (31 passed each); stopped at the
       low-power build's proof against revision 3 by a make race
     - +0.831 / +0.267 (sign-off)
     - 0
     - +0.071 / +0.066 (sign-off)
     - 0
     - 0
     -
     - ``signoff-9.rst``
   * - signoff-10
     - 380cf21, b8c9b73
     - ``make -j2 signoff`` with ``--release`` from a clean clone, in two
       invocations: all six configurations ``SIGNOFF PASS`` (30 or 31
       passed), every recorded figure repeated
     - +0.747 / +0.685 / +0.747 / +0.730 / +0.267 / +0.831 (sign-off)
     - 0
     - +0.024 / +0.025 / +0.024 / +0.024 / +0.066 / +0.071 (sign-off)
     - 0
     - 0
     -
     - ``signoff-10.rst``
   * - signoff-11
     - 0348413
     - ``make -j2 signoff`` with ``--release`` from a clean clone, all six
       configurations in one invocation (2 h 27 min): SIGNOFF PASS each,
       all 90 recorded figures repeated, freeze sums and hand-off sums as
       listed, 36 model checks pass
     - +0.747 / +0.685 / +0.747 / +0.730 / +0.267 / +0.831 (sign-off)
     - 0
     - +0.024 / +0.025 / +0.024 / +0.024 / +0.066 / +0.071 (sign-off)
     - 0
     - 0
     -
     - ``signoff-11.rst``
   * - tree-2
     - 2675c26
     - the low-power build's clock nets on the flow's extraction against
       the signed-off one
     -
     -
     -
     -
     -
     -
     - ``tree-2.rst``
   * - compact-1 (c1 to c13, ct1 to ct9)
     - 69f29a3, 5bc54b9
     - compact derivative, floorplans judged at placement and global route;
       c1 126 edges over capacity after repair, ct3, ct7, ct8, ct9 none
     - -0.62 to +0.25 at global route; ct8 +0.13
     - 0 (ct8)
     -
     - 1 to 126; 0 (ct3, ct7 to ct9)
     - 0 (ct3, ct7 to ct9)
     - 1,266,300 (ct8, final)
     - ``compact-1.rst``
   * - mend-1
     - 2707525 to 2d26121, e544c1a, 33e512a
     - every configuration laid out again for the mended RTL; base with the
       hand-off pins and kept port buffers; the grade with a timing ECO
       after routing; revisions carried onto the new base
     - +0.800 / +0.058 / +0.913 / +0.349 (base, grade, low-power,
       compact; flow)
     - 0
     - +0.082 / +0.066 / +0.067 / +0.064
     - 1 to 6 edges before each fix; 0 after
     - 0
     - 1,240,326 (base, sign-off)
     - ``mend-1.rst``
   * - signoff-12
     - e544c1a to 98118f4 (working checkout)
     - whole sign-off run of each configuration on the layouts of mend-1
     - +0.541 / +0.541 / +0.503 / +0.480 / -0.016 / +0.842 / +0.477 (sign-off; grade fails)
     - 0
     - +0.072 / +0.072 / +0.072 / +0.072 / not reached / +0.044 / +0.068 (sign-off)
     - 0
     - 0
     -
     - ``signoff-12.rst``
   * - signoff-13
     - 5500ac5, 10a70bd (working checkout)
     - whole sign-off runs of the 143 MHz grade on two layouts of the first
       mends
     - +0.070 / +0.064 (sign-off)
     - 0
     - +0.073 / +0.062 (sign-off)
     - 0
     - 0
     -
     - ``signoff-13.rst``
   * - mend-2
     - 8825ade to 02d6a59, c61b3d3
     - every configuration laid out again for the trusted mark; the memory
       branches chosen a second time; the grade's Metal4 and the low-power
       build's Metal5 reserves; the compact derivative's halos and closed
       west channels; revisions carried onto the new base; the compact
       derivative's skew ECO and density trials
     - +0.811 / +0.113 / +0.715 / +0.615 (base, grade after its ECO,
       low-power, compact; flow)
     - 0
     - +0.059 / +0.028 / +0.050 / +0.038
     - 1 to 3 edges before each fix; 0 after
     - 0
     - 1,244,221 (base, sign-off)
     - ``mend-2.rst``
   * - signoff-14
     - c246cca to c61b3d3 (working checkout)
     - whole sign-off run of each configuration on the layouts of mend-2
     - +0.370 / +0.370 / +0.369 / +0.368 / +0.103 / +0.557 / +0.249 (base,
       revisions 1 to 3, grade, low-power, compact; sign-off)
     - 0
     - +0.066 / +0.066 / +0.066 / +0.066 / +0.034 / +0.047 / +0.081
     - 0
     - 0
     -
     - ``signoff-14.rst``
   * - signoff-15
     - c40c8ce (clean clone), hand-off 027732a
     - whole sign-off run of each configuration under the mended scan chain
       trace, from an empty build folder
     - +0.370 / +0.370 / +0.369 / +0.368 / +0.103 / +0.557 / +0.249 (base,
       revisions 1 to 3, grade, low-power, compact; sign-off)
     - 0
     - +0.066 / +0.066 / +0.066 / +0.066 / +0.034 / +0.047 / +0.081
     - 0
     - 0
     -
     - ``signoff-15.rst``

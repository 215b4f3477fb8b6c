signoff-11: make signoff whole, six configurations, one invocation, --release
=============================================================================

A clean clone of commit 0348413 ran
``make -j2 signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release`` with an empty
build folder on 2026-12-27, from 12:37:33 to 15:05:03 (2 hours 27
minutes), and ended with exit status 0. It was one invocation: synthesis
to GDS of the base, the grade and the low-power build, the six sign-off
runs, every own check and proof, the revisions' builds, and
``make handoff``, which ``make signoff`` ends with. At most two sign-off
runs stood side by side, each on 7 cores, with nothing else on the
machine. Memory in use peaked at 30.3 GiB of 47 (14:40, revisions 2 and 3
side by side).

0348413 differs from b8c9b73, which signoff-10's second invocation ran, in
records and documents alone.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - low-power build, grade and base, synthesis to GDS
     - 12:37 to 12:50
     - freeze sums reproduced: ``make lp-sums`` (database, DEF, netlist)
       and ``make g143-sums`` (the four files)
   * - sign-off runs of the low-power build and the grade, side by side
     - 12:50 to 13:26, 2,116 s and 1,995 s
     - ``SIGNOFF PASS tsa_lp: 31 passed`` and ``SIGNOFF PASS tsa_143: 31
       passed``
   * - their own checks and proofs
     - 13:24 to 13:33
     - own checks pass but ``check-trees`` (open, ``clock_tree_lp`` and
       ``clock_tree_143``); port buffers pass; both final netlists
       EQUIVALENT to their RTL; the low-power build's gated RTL
       EQUIVALENT to revision 3's; the grade EQUIVALENT to revision 3
       (228 s, within the 1800 s budget)
   * - sign-off run of the base, own checks, proof
     - 13:32 to 14:14, 2,250 s for the run
     - ``SIGNOFF PASS tsa: 30 passed``; own checks pass but
       ``check-trees`` (open, ``clock_tree``); final netlist EQUIVALENT
   * - revisions 1 and 2: build (start check on the base's freeze sums,
       four files), equivalence, except list, grid, scan shift, sign-off
     - 13:33 to 14:49; sign-off runs 13:38 to 14:15 (2,220 s) and 14:15
       to 14:49 (2,038 s)
     - ``SIGNOFF PASS tsa_eco1: 31 passed`` and ``SIGNOFF PASS tsa_eco2:
       31 passed``; EQUIVALENT; the listed cells fail the except check
       when one is left out; 119,236 grid shapes equal to the base's, and
       the grid check fails on a moved strap and a missing via; scan shift passes on 16 chains (12,485 and 12,487
       flops)
   * - revision 3, the same steps (start check on revision 2's sums)
     - 14:15 to 14:56, its sign-off run from 14:21 (2,072 s)
     - ``SIGNOFF PASS tsa_eco3: 31 passed``; EQUIVALENT; grid (119,236
       shapes) and scan shift (16 chains, 12,489 flops) pass
   * - hand-off views and model checks of all six
     - 14:56 to 15:05
     - each LEF with its 613 pins and TopMetal1 supplies; 36 model
       comparisons (six configurations, two modes, three corners) with
       every figure within tolerance of flat timing or listed (the reset
       inputs); the failure cases (pin order, broken LEF, cut line, moved
       arc, empty figures, missing port, no derates, no arcs) each fail as
       they should

Each sign-off line ended ``not applicable: rebuilt, levels, faults`` (and
``frozen`` for the base).

.. list-table:: Figures of the six release runs
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - IR drop
     - power, mW (clock, sequential, combinational, macro, leakage)
     - mutants, drawn and control
   * - base
     - +0.747 ns
     - +0.024 ns
     - 0.22%
     - 28.63 (9.16, 13.17, 5.82, 0.48, 0.02)
     - 27 of 30, 19 of 20
   * - revision 1
     - +0.685 ns
     - +0.025 ns
     - 0.22%
     - 28.66 (9.18, 13.17, 5.83, 0.48, 0.02)
     - 27 of 30, 19 of 20
   * - revision 2
     - +0.747 ns
     - +0.024 ns
     - 0.22%
     - 28.64 (9.16, 13.17, 5.82, 0.48, 0.02)
     - 27 of 30, 19 of 20
   * - revision 3
     - +0.730 ns
     - +0.024 ns
     - 0.22%
     - 28.64 (9.16, 13.18, 5.82, 0.48, 0.02)
     - 27 of 30, 19 of 20
   * - 143 MHz grade
     - +0.267 ns at 7.00 ns
     - +0.066 ns
     - 0.56%
     - 38.59 (12.76, 18.01, 7.23, 0.58, 0.02)
     - 27 of 30, 20 of 20
   * - low-power build
     - +0.831 ns
     - +0.071 ns
     - 0.23%
     - 16.59 (6.38, 6.57, 3.15, 0.48, 0.02)
     - 26 of 30, 20 of 20 (the locked runs alone; the extra case does not
       count at a release)

All 90 figures that ``runs/signoff.csv`` records for the six
configurations came out equal, to the digits recorded. The release runs
leave out the kit's extra DRC rules.

Sums
----

Against the sums in the hand-off document ("Checksums"), 14 of the 18
files of each configuration are equal byte for byte (DEF, LEF, database,
netlists, latency, SDC copies and the six timing models). The other four
differ in dates alone: each GDS of the base, the revisions and the
low-power build equals the working build's hand-off GDS with its dates
left out, and the grade's equals its freeze sum; the three SPEF files of
each of those five equal the working build's with the ``*DATE`` line left
out. The grade's SPEF was not compared, since the working build holds
none. The netlist-freeze sums of the base (``flow/eco/freeze.sha256``,
through revision 1's and 2's start checks), revision 2
(``flow/eco/eco2.sha256``, through revision 3's), the grade and the
low-power build were reproduced.

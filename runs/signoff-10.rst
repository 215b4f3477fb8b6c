signoff-10: the six configurations with --release, in two invocations
=====================================================================

A clean clone of commit 380cf21 (the make race of signoff-9 mended) ran
``make -j2 signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release`` with an empty
build folder on 2026-12-27. At most two sign-off runs stood side by side,
each on 7 cores, with nothing else on the machine.

The first invocation ran from 08:13:46 to 09:58:34 and ended with exit
status 2: the low-power build, the grade and the base passed, but the
grade's proof against revision 3 ended undecided (``INCONCLUSIVE (exit 2):
budget-exhausted``, 35 compare points) at the equivalence checker's wall
budget of 300 s, after 291 s beside two sign-off runs. Make then finished
what had started (the base's sign-off run, own checks and proof) and
stopped before the revisions. Commit b8c9b73 gives every proof a budget of
1800 s; the clone took it by ``git pull`` and a second invocation ran the
rest in the same checkout, from 09:58:36 to 11:21:18 for
``make -j2 g143-rev3-eqcheck signoff-eco1 signoff-eco2 signoff-eco3
SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release`` (exit status 0), then
``make handoff`` (exit status 0) until 11:50. The new budget changed ``tools/tools.mk``, which
synthesis is keyed on, so the second invocation synthesized the base again:
the netlist came out the same, and every later stage's inputs were
unchanged.

So all six configurations ended in ``SIGNOFF PASS`` with ``--release``
from one clean clone, but not in one invocation: ``make signoff`` whole, in
one invocation, remains to be run.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - low-power build, grade and base, synthesis to GDS
     - 08:14 to 08:28
     - freeze sums reproduced: ``make lp-sums`` (database, DEF, netlist)
       and ``make g143-sums`` (the four files)
   * - sign-off runs of the low-power build and the grade, side by side
     - 08:28 to 09:07, 2,347 s and 2,276 s
     - ``SIGNOFF PASS tsa_lp: 31 passed`` and ``SIGNOFF PASS tsa_143: 31
       passed``
   * - their own checks and proofs
     - 09:07 to 09:18
     - own checks pass but ``check-trees`` (open, ``clock_tree_lp`` and
       ``clock_tree_143``); port buffers pass; the final netlists
       EQUIVALENT to their RTL; the low-power build's gated RTL EQUIVALENT
       to revision 3's (the step that stopped signoff-9); the grade
       against revision 3 undecided at 300 s
   * - sign-off run of the base, own checks, proof
     - 09:14 to 09:58, 2,275 s for the run
     - ``SIGNOFF PASS tsa: 30 passed``; own checks pass but
       ``check-trees`` (open, ``clock_tree``); final netlist EQUIVALENT
   * - second invocation: the grade against revision 3
     - 09:58 to 10:02, 193 s
     - EQUIVALENT
   * - revisions 1 and 2: build (start check on the base's freeze sums,
       four files), equivalence, except list, grid, scan shift, sign-off
     - 10:03 to 10:43
     - ``SIGNOFF PASS tsa_eco1: 31 passed`` and ``SIGNOFF PASS tsa_eco2:
       31 passed``; EQUIVALENT; 34 and 8 listed cells are the ones moved
       or removed; 119,236 grid shapes equal to the base's; scan shift
       passes on 16 chains
   * - revision 3, the same steps (start check on revision 2's sums)
     - 10:03 to 11:21, its sign-off run from 10:45
     - ``SIGNOFF PASS tsa_eco3: 31 passed``; EQUIVALENT; grid and scan
       shift pass
   * - hand-off views and model checks of all six
     - 11:21 to 11:50 (serial: the second invocation ran it without
       ``-j``)
     - each LEF with its 613 pins and TopMetal1 supplies; 36 models (six
       configurations, two modes, three corners) within tolerance of flat
       timing or listed (the reset inputs); the failure cases (pin order,
       broken LEF, moved arc, cut line, missing port, empty figures, no
       arcs, no derates) each fail as they should

Each sign-off line ended ``not applicable: rebuilt, levels, faults`` (and
``frozen`` for the base). Memory in use peaked at 31.7 GiB of 47, at 08:46
with the low-power build's and the grade's runs.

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

Every figure that ``runs/signoff.csv`` records for the six configurations
(15 each) came out equal, to the digits recorded. The release runs leave
out the kit's extra DRC rules.

Sums
----

Against the sums in the hand-off document ("Checksums"), 14 of the 18
files of each configuration are equal byte for byte (DEF, LEF, database,
netlists, latency, SDC copies and the six timing models). The other four
differ in dates alone: each GDS equals the working build's hand-off GDS
with its dates left out (the grade's equals its freeze sum), and the three
SPEF files of the base, the revisions and the low-power build equal the
working build's with the ``*DATE`` line left out; the grade's SPEF was not
compared, since the working build holds none. The netlist-freeze sums of
the base (``flow/eco/freeze.sha256``, through revision 1's and 2's start
checks), revision 2 (``flow/eco/eco2.sha256``, through revision 3's), the
grade and the low-power build were reproduced.

signoff-8: make signoff of all five configurations in one invocation
=====================================================================

A clean clone of commit cfdb685 (release 2.0 and its records) ran
``make -j2 signoff SIGNOFF_FLAGS=--record`` with an empty build folder on
2026-12-26 from 19:25:14 to 23:35:06, 4 hours 10 minutes (14,992 s), with
nothing else on the machine. It is the first ``make signoff`` that ran
whole with the base, the three ECO revisions and the 143 MHz grade, and it
ended with exit status 0.

At most two sign-off runs stood side by side, each on 4 cores with the
kit's extra DRC rules; revision 3's ran alone at the end. Memory in use
(``free``, sampled every 30 s) peaked at 35.4 GiB of 47 GiB at 21:35, with
the grade's and revision 2's runs together, so ``-j2`` left some 11 GiB;
signoff-7 had run out at three.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - base and grade, synthesis to GDS, side by side
     - 19:25 to 19:32
     - netlist-freeze sums of both reproduced on all four files
       (``flow/eco/freeze.sha256`` through revision 1's and 2's start
       checks, ``flow/g143/freeze.sha256`` through ``make g143-sums``)
   * - sign-off run, base
     - 19:32 to 20:48, 76 min
     - ``SIGNOFF PASS tsa: 29 passed``; own checks pass but
       ``check-trees`` (open, ``clock_tree``); final netlist EQUIVALENT
       to the RTL
   * - revision 1: build, equivalence, except list, grid, scan shift,
       sign-off run
     - 19:37 to 20:53, 76 min for the sign-off run
     - ``SIGNOFF PASS tsa_eco1: 30 passed``; final netlist EQUIVALENT to
       its RTL; 34 listed cells are the 34 moved or removed; power grid
       equal to the base's; scan shift passes on 16 chains
   * - revision 2, the same steps
     - 20:53 to 22:06, 73 min
     - ``SIGNOFF PASS tsa_eco2: 30 passed``; EQUIVALENT; 8 listed cells
       are the 8 moved or removed; grid and scan shift pass
   * - sign-off run, grade
     - 20:58 to 22:07, 69 min
     - ``SIGNOFF PASS tsa_143: 30 passed``; own checks pass but
       ``check-trees`` (open, ``clock_tree_143``); final netlist
       EQUIVALENT to the grade's RTL and to revision 3's RTL
   * - revision 3, the same steps
     - 22:07 to 23:23, 76 min
     - ``SIGNOFF PASS tsa_eco3: 30 passed``; EQUIVALENT; grid and scan
       shift pass
   * - hand-off views and model checks of all five
     - 23:23 to 23:35, 12 min
     - pin order and port budgets of the base and the grade as committed;
       each LEF with its 613 pins and TopMetal1 supplies; 30 models (five
       configurations, two modes, three corners) within tolerance of flat
       timing or listed; the failure cases (swapped pins, broken LEF,
       moved arc, cut line, missing port, empty figures, no arcs, no
       derates) each fail as they should

.. code-block:: text

   SIGNOFF PASS tsa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tsa_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tsa_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tsa_143: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tsa_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Figures of the five runs
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - IR drop
     - power
     - mutants, drawn and control
     - bench simulation
   * - base
     - +0.747 ns
     - +0.024 ns
     - 0.22%
     - 28.6 mW
     - 90%, 95%
     - 30.3 s
   * - revision 1
     - +0.685 ns
     - +0.025 ns
     - 0.22%
     - 28.7 mW
     - 90%, 95%
     - 34.1 s
   * - revision 2
     - +0.747 ns
     - +0.024 ns
     - 0.22%
     - 28.6 mW
     - 90%, 95%
     - 30.3 s
   * - revision 3
     - +0.730 ns
     - +0.024 ns
     - 0.22%
     - 28.6 mW
     - 90%, 95%
     - 24.3 s
   * - 143 MHz grade
     - +0.267 ns at 7.00 ns
     - +0.066 ns
     - 0.56%
     - 38.6 mW
     - 90%, 100%
     - 32.1 s

``--record`` wrote each run's figures to ``runs/signoff.csv`` in the clone,
which then equalled the committed file: every recorded figure repeated.

Sums
----

The four netlist-freeze files of the base and of the grade equal
``flow/eco/freeze.sha256`` and ``flow/g143/freeze.sha256`` (the GDS with
its dates left out). Each configuration's hand-off folder holds 18 files.
Against the sums in the hand-off document ("Checksums"), 14 of them are
equal byte for byte in each of the five (DEF, LEF, database, netlists,
latency, SDC copies and the six timing models), and four differ as that
section says they will: the GDS, only in its creation dates (with them left
out, equal to the files whose sums are listed there, and for the grade to
its freeze sum), and the three SPEF files, only in the ``*DATE`` line of their
header, which carries this run's date.

Not run here: the release runs (``signoff run --release``), which release-3
made on the same layouts.

signoff-5: make signoff from a clean checkout
=============================================

A clean clone of commit 26a77dd ran ``make -j3 signoff
SIGNOFF_FLAGS=--record`` with an empty build folder, at the pinned four
threads of the flow and ``-j 4`` for each sign-off run. A first start on
7c69340 stopped after 11 s at the floorplan: under ``make -j`` the stock
flow built a file that it writes as a side result of another, and
26a77dd runs the stock flow one job at a time.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - synthesis to GDS
     - 4 min 21 s (09:29:46 to 09:34:07)
     - database, DEF, netlist and GDS equal to the netlist-freeze sums
       (the ECO start check passed on all four)
   * - revisions 1 and 2 carried onto the base
     - 2 min each
     - 200 and 54 cells added or moved, as in eco-1
   * - sign-off run, base
     - 70 min, three runs side by side
     - ``SIGNOFF PASS tsa: 28 passed``
   * - own checks, base
     - 2 min
     - all pass but ``check-trees``, open under ``clock_tree``
   * - equivalence of the final base netlist with the RTL
     - 1 min
     - EQUIVALENT
   * - revision 1: equivalence, frozen list, grid, scan shift, sign-off run
     - 71 min
     - EQUIVALENT; 34 listed cells are the 34 removed or moved; 119,236
       grid shapes equal; shift passes; ``SIGNOFF PASS tsa_eco1: 29 passed``
   * - revision 2: the same
     - killed after 13 min of its sign-off run
     - EQUIVALENT; 8 listed cells; grid equal; shift passes; the sign-off run
       was killed by the kernel's out-of-memory killer

.. code-block:: text

   SIGNOFF PASS tsa: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  check-floorplan
   PASS  check-scan
   PASS  check-reset-x
   PASS  check-tm2
   PASS  check-cells
   OPEN  check-trees (clock_tree, listed in signoff/pending)
   PASS  check-spares
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   SIGNOFF PASS tsa_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   make: *** [Makefile:261: signoff-eco2] Killed

Four sign-off runs were then on the machine at once, three of this run and
revision 3's, and one of their checks took 8.5 GB; the kernel killed it
with 47 GB in use. ``make -j3`` alone keeps three runs at most. In the same
checkout, with nothing changed, ``make signoff-eco2 SIGNOFF_FLAGS=--record``
and ``make handoff`` then ran the rest of the target.

The rerun of revision 2 passed: ``SIGNOFF PASS tsa_eco2: 29 passed``,
setup +0.747 ns, hold +0.024 ns, the figures of signoff-eco-1 again, and
the hand-off of the three revisions followed (18 model comparisons within tolerance or listed, and every case failing as it should).

Figures of the base and revision 1 are those of signoff-4 and
signoff-eco-1 to the last digit (setup +0.747 and +0.685 ns, hold +0.024
and +0.025 ns, IR drop 0.219%), since the layouts are the same bytes. The
bench now takes 24.4 s of simulation (against 33.8 s before) and the mutant
run catches 27 of 30 drawn mutants and 19 of 20 control mutants.

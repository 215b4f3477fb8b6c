release-3: the release runs of release 2.0
==========================================

``signoff run CONFIG -j 4 --release`` on each configuration in the working
checkout, on the layouts whose sums the clean rebuilds of signoff-6 and
signoff-7 reproduced: the 143 MHz grade and the base at commit 1ee043a,
which adds the grade's recorded figures, and revisions 1, 2 and 3 at
b0e033c. Two or three ran side by side, and the kit's extra DRC rules are
left out, as in every release run.

.. code-block:: text

   release-3-g143: SIGNOFF PASS tsa_143: 31 passed; not applicable: rebuilt, levels, faults
   release-3-base: SIGNOFF PASS tsa: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release-3-eco1: SIGNOFF PASS tsa_eco1: 31 passed; not applicable: rebuilt, levels, faults
   release-3-eco2: SIGNOFF PASS tsa_eco2: 31 passed; not applicable: rebuilt, levels, faults
   release-3-eco3: SIGNOFF PASS tsa_eco3: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - mutants, drawn and control
     - bench simulation
   * - 143 MHz grade
     - +0.267 ns at 7.00 ns
     - +0.066 ns
     - 90%, 100%
     - 35.2 s
   * - base
     - +0.747 ns
     - +0.024 ns
     - 90%, 95%
     - 32.4 s
   * - revision 1
     - +0.685 ns
     - +0.025 ns
     - 90%, 95%
     - 32.5 s
   * - revision 2
     - +0.747 ns
     - +0.024 ns
     - 90%, 95%
     - 27.4 s
   * - revision 3
     - +0.730 ns
     - +0.024 ns
     - 90%, 95%
     - 32.8 s

The figures equal the recorded ones of each configuration. The grade's
release run is the first; the others repeat release-2 on the same layouts
at the release 2.0 commit.

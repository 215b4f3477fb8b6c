release-2: the release runs of releases 1.1 and 1.2
===================================================

``signoff run CONFIG -j 4 --release`` on each revision, after its recorded
whole run: the base and revision 1 after signoff-5, revision 2 after
signoff-eco-1 (its layout is the same bytes) and revision 3 after
signoff-eco-3. The base, revision 1 and revision 2 ran at commit d69ea1d,
revision 3 at 452277a, which adds its recorded figures. A release run
checks everything that the whole run does, compares the figures with
``runs/signoff.csv`` and allows nothing open. It leaves the kit's extra DRC
rules out for a block of this size, which the whole runs ran and passed.

.. code-block:: text

   release-2-base: SIGNOFF PASS tsa: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release-2-eco1: SIGNOFF PASS tsa_eco1: 31 passed; not applicable: rebuilt, levels, faults
   release-2-eco2: SIGNOFF PASS tsa_eco2: 31 passed; not applicable: rebuilt, levels, faults
   release-2-eco3: SIGNOFF PASS tsa_eco3: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - revision
     - setup
     - hold
     - mutants, drawn and control
     - bench simulation
   * - base
     - +0.747 ns
     - +0.024 ns
     - 27 of 30, 19 of 20
     - 25.1 s
   * - 1
     - +0.685 ns
     - +0.025 ns
     - 27 of 30, 19 of 20
     - 25.1 s
   * - 2
     - +0.747 ns
     - +0.024 ns
     - 27 of 30, 19 of 20
     - 21.5 s
   * - 3
     - +0.730 ns
     - +0.024 ns
     - 27 of 30, 19 of 20
     - 28.3 s

The base, revision 1 and revision 2 pass, which is release 1.1, and
revision 3 passes with them, which is release 1.2. The bench's simulation
time varies with the machine's load: the four runs shared it with up to two
other sign-off runs.

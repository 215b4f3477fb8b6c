signoff-eco-1: whole sign-off runs of the two ECO revisions
===========================================================

``signoff run signoff/tsa_eco1.toml --record`` and the same for
``tsa_eco2`` on the layouts of run eco-1, beside each other and beside the
base's runs, on 4 cores each; each took about 95 minutes. Both compare the
final layout with the netlist-freeze DEF under ``[frozen]``, prove the ECO
netlist equal to the revision's own synthesis, and run the revision's
bench, gate simulation, coverage and mutants on its patched RTL.

A trial of revision 1 without mutants had failed ``electrical`` on three
memory data pins over their slew limit, and the first run of revision 2
failed ``parasitics`` on the 11 nets of its new flops; both were faults of
the ECO flow (run eco-1 gives them), and these runs are on the fixed
layouts.

.. code-block:: text

   PASS  frozen       8 of 8 items passed    (revision 2: 9 of 9, the two new sinks allowed)
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS tsa_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tsa_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff-4)
     - revision 1
     - revision 2
   * - setup slack, worst mode and corner
     - +0.747 ns
     - +0.685 ns (into the PCR loop update)
     - +0.747 ns
   * - hold slack, worst
     - +0.024 ns
     - +0.025 ns
     - +0.024 ns
   * - synthesized cells (sign-off's synthesis)
     - 41,299
     - 41,399
     - 41,384
   * - cell area
     - 1,225,600 um2
     - 1,227,100 um2
     - 1,226,100 um2
   * - power (workload, typical)
     - 28.64 mW
     - 28.66 mW
     - 28.64 mW
   * - coverage, lines and branches
     - 99.1%, 97.6%
     - 99.1%, 97.6%
     - 99.1%, 97.6%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The worst paths of each mode and corner are in
``signoff-eco1-1-timing.txt`` and ``signoff-eco2-1-timing.txt``. The
revisions' figures are recorded in ``runs/signoff.csv`` under their
configuration names.

signoff-4: whole sign-off run on the netlist-freeze layout
=========================================================

``signoff run signoff/tsa.toml --record`` on the layout of run route-3
(netlist freeze), at commit d32b853 for the bench and 9c3058e for the
layout. It took 57 minutes on 8 cores beside two ECO runs, and rewrote
``runs/signoff.csv``.

signoff-3, the same run one bench earlier, failed only on mutants: 24 of
30 drawn mutants caught (80% against 85%). The survivors in the new logic
(a created slot's high word in checker bank 1, the key compare of a
``MANDATORY`` entry with PID bit 8, the sequencer's header test, the bank 1
fresh test, the acknowledge synchronizer's reset) got directed steps in the
lookup and resets runs, each seen to fail on its mutant by hand.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 3385 s
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed  (VDD 0.219 %, 2.63 mV; VSS 0.106 %)
   PASS  coverage     3 of 3 items passed  (lines 99.1 %, branches 97.6 %)
   PASS  mutants      2 of 2 items passed  (all 26 of 30, control 19 of 20)
   figures: bench_cycles_per_packet=24 bench_verdict_latency=11 synth_cells=41299
            cell_area_um2=1.2256e+06 power_mw=28.635 period_ns=8.51
            setup_slack_ns=0.74747 hold_slack_ns=0.024276
   SIGNOFF PASS tsa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst path of each mode and corner is in ``signoff-4-timing.txt``.
Five mutants survive. Three cannot be seen at the ports: a step-counter bit
that only a count of 29 would show (the counter runs 0 to 16), an inverted
bit that leaves a window compare unchanged for every value, and a record
register that is always loaded before it is read; a fourth, ``win_write``
without reset, is likewise loaded at the start of every window access. The
fifth, the acknowledge synchronizer without reset (survivor 11), made the
resets run fail in 2 of 20 tries when it was planted by hand, but not in the
sign-off command's run of it: the new step reaches it only by chance of
timing, and it stays a listed weakness that needs a better test.
The sign-off synthesis counts 41,299
cells where the flow's counts 41,311 (its own synthesis run).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (route-2)
     - signoff-4 (route-3)
   * - setup slack, worst mode and corner
     - +0.193 ns
     - +0.747 ns
   * - hold slack, worst
     - +0.028 ns
     - +0.024 ns
   * - cell area
     - 1,168,336 um2
     - 1,225,600 um2
   * - power (workload, typical)
     - 27.46 mW
     - 28.64 mW
   * - IR drop, VDD
     - 0.27 %
     - 0.22 %

signoff-2: whole sign-off run on the freeze netlist
===================================================

``signoff run signoff/tsa.toml --record`` on the layout of run route-2,
with the crossings, unread inputs and IR feed points of signoff-1 in the
configuration and the bench that lets both resets fall after time 0. It
took 40 minutes on 10 cores and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 221 s
   PASS  rtl          7 of 7 items passed, 730 s
   PASS  ir           2 of 2 items passed, 909 s
   PASS  gatesim      24 of 24 items passed, 1092 s
   PASS  mutants      2 of 2 items passed, 1160 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_packet=24 bench_verdict_latency=11 synth_cells=37739
            cell_area_um2=1.1683e+06 power_mw=27.46 period_ns=8.51
            setup_slack_ns=0.1932 hold_slack_ns=0.027624
   SIGNOFF PASS tsa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (route-1)
     - signoff-2 (route-2)
   * - setup slack, worst mode and corner
     - +0.670 ns
     - +0.193 ns
   * - hold slack, worst
     - +0.043 ns
     - +0.028 ns
   * - clk latency at slow
     - 2.22 ns
     - 3.35 ns
   * - cell area
     - 1,132,977 um2
     - 1,168,336 um2
   * - utilization after routing
     - 48.5%
     - 49.1%
   * - power (workload)
     - 24.88 mW
     - 27.46 mW
   * - static IR drop
     - 0.28%
     - 0.27%
   * - coverage, lines and branches
     - 99.0%, 96.9%
     - 99.1%, 97.2%

The worst setup path now runs inside the section reassembler, from the
tracker's start register to the CRC register of the align stage (+0.193
ns at slow); signoff-1's ran from ``ts_data`` into an ingress clock gate.
The worst path of each mode and corner is in ``signoff-2-timing.txt``,
written by ``scripts/timing_excerpt.py`` from the run's reports. The
longer clock latency and the larger tree of route-2 come from the same
tree settings on a slightly different netlist, and cost setup margin; it
is the first thing to look at before the ECOs.

The surviving mutants are the six of signoff-1's list that no stated
behaviour shows: the PCR loop step bit that is set only at step 16, two
synchronizer and record-buffer registers whose reset value is never read,
the window decode bit that only swaps memories 10 and 11, the window write
flag reloaded on every access, and the section window's conflict compare,
which only delays a window.

Not checked by this run: DRC density, and the insides of the kit's SRAM
macros. The project's own checks were run on this layout by ``make
own-checks``: floorplan targets, scan shift through all 16 chains, the
four-state reset run and TopMetal2 pass (the scan shift on the stitched placed netlist of this layout); the cell count and the scan chain
length are open and listed in ``signoff/pending``.

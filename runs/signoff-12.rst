signoff-12: sign-off of every configuration on the mended RTL
=============================================================

Each configuration's whole sign-off run, ``make signoff-NAME`` with
``SIGNOFF_CORES=7`` (4 for revisions 2 and 3) and ``--record``, in the
working checkout on the layouts of run mend-1, two or three at a time.
Revisions ran as ``make signoff-ecoN -o ecoN`` on their built layouts, so
that no build was remade under a running sign-off. Each run was followed by
the configuration's own checks and the equivalence proofs that its make
rule runs.

.. list-table:: Verdicts and figures
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold (ns)
     - power (mW), IR drop
     - own checks, proofs
   * - base
     - ``SIGNOFF PASS``, 29 passed
     - +0.541, +0.072
     - 29.02, 0.30%
     - check-trees open (``clock_tree``: five memory leads over 1.1 ns), the
       rest pass; final netlist ``EQUIVALENT``
   * - revision 1
     - ``SIGNOFF PASS``, 30 passed
     - +0.541, +0.072
     - 29.02, 0.30%
     - proof, except list, grid and scan shift pass before the run
   * - revision 2
     - ``SIGNOFF PASS``, 30 passed
     - +0.503, +0.072
     - 29.03, 0.30%
     - proof, except list, grid and scan shift pass before the run
   * - revision 3
     - ``SIGNOFF PASS``, 30 passed
     - +0.480, +0.072
     - 29.03, 0.30%
     - proof, grid and scan shift pass before the run
   * - 143 MHz grade
     - ``SIGNOFF FAIL``: setup and slew (runs stopped after those groups)
     - -0.016 at one clock gate enable (after the ECO; -0.375 before)
     - not reached
     - not run
   * - low-power build
     - ``SIGNOFF PASS``, 30 passed
     - +0.842, +0.044
     - 16.81, 0.22%
     - check-trees open (``clock_tree_lp``: checker bank 0's two leads), the
       rest pass
   * - compact derivative
     - ``SIGNOFF PASS``, 29 passed
     - +0.477, +0.068
     - 17.38 (at most 17.4), 0.075%
     - check-trees and check-density open (``clock_tree_compact``,
       ``density_compact``), the rest pass; final netlist ``EQUIVALENT``

The compact derivative's first run on the rebuilt layout (before the
bench's new sections steps) failed only its mutation check, 25 of 30
against 27 needed; the two steps added to the sections run caught two more
and the second run passed with 27 of 30.

The grade's first run failed setup at the slow corner by 0.375 ns at two
register file response bits::

   fail setup/func/slow_1p08V_125C: -0.37468 ns (at least 0),
     u_regs/win_valid$_DFFE_PN0P_/Q to u_regs/response_q[2]$_DFF_PN0_/D;
     2 of 26789 endpoints miss, by 0.4611 ns in all

The path passes an ``sg13g2_a22oi_1`` and an ``sg13g2_buf_1`` that drive
74 and 197 fF with slews of 1.0 and 1.2 ns. The flow's extraction read that
net at 176 fF against sign-off's 197 fF and the path at +0.170 ns, so the
slews turned a tenth of capacitance into 0.55 ns. The grade's flow now runs
``flow/g143/timing_eco.tcl`` after detailed routing, which repaired the ten
ends under 0.6 ns whose path carries a slew over 0.75 ns. The second run
failed by 16 ps at one clock gate's enable from ``evt_ready``
(``u_pcr/u_gate_spare``), which the flow read at +0.058 ns; the ECO now also
repairs every end under 0.1 ns. A second round and a floor of 0.3 ns on every end made the flow's own
worst slack -0.221 ns and were not kept. In every grade run the electrical
check also found one memory pin's slew over its limit::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst
     u_pcr/u_pcr_state/u_mem/A_BM[42] 0.6999 ns (at most 0.5952)

and the corners check notes that the kit's extraction rules are nominal,
its maximum and minimum RC being their capacitance times 1.12 and 0.88.
The flow's extraction is the nominal one, which is the gap seen on the
weak paths. The grade's runs were stopped after their timing groups to
leave memory to the revisions' runs, so its other checks did not run to
the end on this layout.

Not run here: the whole ``make signoff`` in one invocation from a clean
clone, and ``--release``.

signoff-14: sign-off of every configuration on the layouts of mend-2
====================================================================

Each configuration's whole sign-off run, ``make signoff-NAME`` with
``SIGNOFF_CORES=7`` and ``--record``, in the working checkout on the
layouts of mend-2 (commits c246cca to 02d6a59 for the layouts), two at a
time, each followed by its own checks and the equivalence proofs that its
make rule runs. Revisions ran as ``make signoff-ecoN -o ecoN`` on their
built layouts, so that no build was remade under a running sign-off.

.. list-table:: Verdicts and figures
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold (ns)
     - power (mW), IR drop
     - own checks, proofs
   * - base
     - ``SIGNOFF PASS``, 29 passed
     - +0.370, +0.066
     - 29.41, 0.31%
     - all pass, check-trees included (leads 0.995 to 1.096 ns, skew
       0.184 ns); final netlist ``EQUIVALENT``
   * - revision 1
     - ``SIGNOFF PASS``, 30 passed
     - +0.370, +0.066
     - 29.41, 0.31%
     - proof, except list (32 removed cells), grid and scan shift pass
       before the run
   * - revision 2
     - ``SIGNOFF PASS``, 30 passed
     - +0.369, +0.066
     - 29.41, 0.31%
     - proof, except list (8 removed cells, 2 patterns of new flops), grid
       and scan shift pass before the run
   * - revision 3
     - ``SIGNOFF PASS``, 30 passed (second run)
     - +0.368, +0.066
     - 29.42, 0.31%
     - proof, grid and scan shift pass before the run
   * - 143 MHz grade
     - ``SIGNOFF PASS``, 30 passed
     - +0.103, +0.034 at 7.00 ns
     - 39.14, 0.34%
     - all pass, check-trees (every lead within its plan) and
       check-floorplan (47.4%) included; final netlist ``EQUIVALENT`` to
       the grade's RTL and to revision 3's
   * - low-power build, first layout (branches aimed at 1.0 ns)
     - ``SIGNOFF PASS``, 30 passed
     - +0.700, +0.030
     - 16.63, 0.33%
     - check-trees failed: checker bank 0 low 1.145 ns, bank 1 high
       1.147 ns; the make rule stopped there, so its proofs did not run on
       this layout
   * - low-power build, second layout (aimed at 0.95 ns)
     - ``SIGNOFF PASS``, 30 passed
     - +0.557, +0.047
     - 16.52, 0.31%
     - all pass, check-trees included (leads 0.943 to 1.045 ns, skew
       0.220 ns); final netlist ``EQUIVALENT`` to its RTL, gated netlist
       to revision 3's
   * - compact derivative, first layout
     - ``SIGNOFF PASS``, 29 passed
     - +0.249, +0.081
     - 17.21
     - check-trees failed: ``clk`` skew 0.278 ns; check-density stopped at
       its own case of an unplaced component, which passed the check an
       empty plan (mended in c61b3d3); the make rule stopped there, so its
       proof did not run on this layout
   * - compact derivative, with the skew ECO (c61b3d3)
     - ``SIGNOFF PASS``, 29 passed
     - +0.249, +0.081
     - 17.18, 0.086%
     - all pass, check-trees included (skew 0.240 ns, leads 0.922 to
       1.062 ns), but check-density, open with the listed
       ``density_compact`` items; final netlist ``EQUIVALENT``

The base's setup slack fell from +0.541 to +0.370 ns against signoff-12.
Its worst path is a register file response bit,
``u_regs/pid_release_valid`` to ``u_regs/response_q[10]``, the path kind
that the grade's timing ECO repairs. The flow read +0.811 ns on its own
nominal extraction.

Revision 3's first run ended in ``SIGNOFF FAIL`` (29 passed): the
electrical check found ``u_regs/_02696_/Y`` driving 9 pins against the
limit of 8 at every corner of both modes, since the metal-only patch had
hung one input on a net already at 8. The patch script now puts such an
input behind the nearest free spare buffer (36cd742); the relaid revision
took 20 spare gates, 1 spare buffer and 2 spare flops, rerouted 58 nets,
and its second run is the row above.

The low-power build's first layout was signed off whole, and its tree
check then read two leads over the plan; the second layout came from that
reading (mend-2).

The compact derivative's first layout read a ``clk`` skew of 0.278 ns on
the signed-off extraction: six wrapper registers of section memories 2
and 3, on five leaf nets of their own, arrived at 1.851 to 1.856 ns, 0.04 ns
before the next register (1.892 ns), the latest at 2.129 ns. On that
extraction, with the leaf buffers swapped in place, a weaker buffer made
them earlier (``sg13g2_buf_1``: 1.834 to 1.855 ns, since it unloads the
net above), while ``sg13g2_dlygate4sd1_1`` put them at 1.940 to 1.960 ns
and ``sg13g2_dlygate4sd2_1`` at 2.019 to 2.040 ns. The skew ECO after
routing (``flow/compact/tree_eco.tcl``, in the route stage) takes the
shortest delay cell that lifts every register of the leaf over the floor
0.23 ns under the latest; on the flow's scaled extraction it chose
``sg13g2_dlygate4sd1_1`` for all five and read the skew down from 0.272 to
0.234 ns with setup and hold unchanged, and sign-off then read 0.240 ns.

Not run here: the whole ``make signoff`` in one invocation from a clean
clone, and ``--release``.

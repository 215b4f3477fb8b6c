signoff-9: make signoff with --release, stopped at the low-power build's proof against revision 3
=================================================================================================

A clean clone of commit 6db53f0 ran ``make -j2 signoff SIGNOFF_FLAGS=--release``
(``SIGNOFF_CORES`` at its default of 4) with an empty build folder on
2026-12-27 from 06:36:41 to 08:00:51 (1 hour 24 minutes). It stopped with
exit status 2, so it is not release 2.1's whole run; signoff-10 is.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - low-power build and grade, synthesis to GDS, side by side
     - 06:36 to 06:51
     - freeze sums of both reproduced (``make lp-sums``: database, DEF,
       netlist; ``make g143-sums``: the four files)
   * - sign-off runs of the low-power build and the grade, side by side
     - about 06:51 to 07:51, 3,568 s and 3,601 s
     - ``SIGNOFF PASS tsa_lp: 31 passed`` and ``SIGNOFF PASS tsa_143: 31
       passed``, each with ``not applicable: rebuilt, levels, faults``
   * - own checks, final netlist proofs
     - 07:51 to 08:00
     - own checks of both pass but ``check-trees`` (open,
       ``clock_tree_lp`` and ``clock_tree_143``); the final netlists
       EQUIVALENT to their RTL, and the grade's to revision 3's RTL
   * - the low-power build's gated RTL against revision 3's
     - 08:00
     - stopped: ``make[2]: *** No rule to make target
       'build/lp/gated/synth/tsa.v', needed by 'eqcheck-synth'``

The last step ran synthesis and the proof as two goals of one sub-make,
which under the jobserver of ``make -j2`` started the proof before
synthesis had written its netlist; make then ran what had started and
stopped. The revisions' and the base's sign-off runs had not begun.
Commit 380cf21 runs the two goals in two sub-makes, one after the other.

The two release runs repeat the recorded figures: the low-power build
16.59 mW (clock 6.38, sequential 6.57, combinational 3.15, macro 0.48,
leakage 0.02), setup +0.831 ns, hold +0.071 ns, IR drop 0.23%, 26 of 30
drawn and 20 of 20 control mutants with the locked runs alone, 55,825
placed cells at 50.3%; the grade 38.59 mW, setup +0.267 ns, hold
+0.066 ns, IR drop 0.56%, 27 of 30 and 20 of 20. Memory in use peaked at
28.9 GiB of 47 with the two runs side by side.

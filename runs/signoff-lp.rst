signoff-lp: the low-power build's whole sign-off runs
=====================================================

Five whole sign-off runs of ``signoff/tsa_lp.toml`` were started in the
working checkout, each on 4 threads. Three were stopped or failed on faults
of the build or of the way it was run, and the last two ran on the layout
that the committed files rebuild (``flow/lp/freeze.sha256``, reproduced by
``make lp-sums`` in a clean clone of 0edc930).

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - result
     - cause and fix
   * - signoff-lp-1
     - 914759f to b4b2b21: the base's pin script
     - stopped after ``frozen`` failed: 213 pins moved, 193 out of order
     - the grade's pin script, which places every pin from the base's pin
       order (0256394)
   * - signoff-lp-2
     - 0256394
     - stopped
     - ``make lp`` had applied the gate patch alone while the run read the
       RTL with both patches; the power check had given 23.50 mW for the
       gated netlist. ``make lp`` now applies both (0edc930)
   * - signoff-lp-3
     - 0edc930
     - ``SIGNOFF FAIL``: 29 passed, ``mutants`` and ``record`` failed
     - ``mutants`` ended on a missing RTL file: an equivalence run of the
       gated RTL had rewritten ``build/lp/rtl`` while it read it. ``record``
       had no row for the build, so the last run passes ``--record``
   * - signoff-lp-4
     - 0edc930
     - stopped to free the machine for CI, with 28 checks passed and
       ``mutants`` still running
     - run beside signoff-lp-3 without ``--record``, to see ``mutants``
   * - signoff-lp-5
     - 0edc930
     - ``SIGNOFF PASS``: 30 passed (87 min, beside CI for 24 of them)
     - ``--record``; its rows are in ``runs/signoff.csv``

.. list-table:: Figures of signoff-lp-5
   :header-rows: 1

   * - figure
     - base (release-3)
     - low-power build
   * - setup slack, slow corner
     - +0.747 ns
     - +0.831 ns
   * - hold slack, fast corner
     - +0.024 ns
     - +0.071 ns
   * - power on the workload
     - 28.63 mW
     - 16.59
   * - static IR drop
     - 0.22%
     - 0.23%
   * - placed cells, utilization
     - 54,600, 50.1%
     - 55,825, 50.3%

The project's own checks ran on the layout with signoff-lp-3's extraction,
which signoff-lp-5's repeats: floorplan, scan shift, four-state reset,
TopMetal2, cells, spare cells and port buffers pass; the tree check fails
on section memory 3's lead of 0.833 ns, which stands in ``signoff/pending``.
The final netlist and the gated RTL's netlist were proved EQUIVALENT to the
build's RTL and to revision 3's RTL by the equivalence checker.

lp-mut-1: the extra case against the continuity gate's survivor
---------------------------------------------------------------

``signoff run signoff/tsa_lp.toml --only coverage,mutants -j 4`` in the
working checkout on 2026-12-27, with the extra bench ``continuity``
(``tests/cases/eco3/continuity.hex`` from ``eco/gen_extra_cases.py``) named
in ``signoff/tsa_lp.toml`` and the build's RTL of 0edc930 (``make lp``):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 474 s

Mutant 14 (``u_section.cc_known_q[3]`` inverted in ``cc_known_q &
~context_enable``, the continuity gate's enable), a survivor in
signoff-lp-5, is caught by the run ``test=continuity``: 2 errors in step 4 (context 3),
its type-5 section record missing and ``CTX_HELD`` reading 0 for 0x8. The three survivors of the base remain (27 of
30 drawn, 20 of 20 control). With no mutant the case passes (48 records
matched). The case file then gained its first line, a comment naming its
generator; the mutant's run repeated on it fails with the same 2 errors.
At a release the extra bench does not count, and the locked runs alone
give 26 of 30.

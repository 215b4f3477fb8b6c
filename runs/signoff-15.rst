signoff-15: every configuration signed off again under the mended scan chain trace
==================================================================================

The functional constraints gave a scan port the clock of its chain by
following the port through buffers and inverters only. In the compact
derivative the hold repair had put ``sg13g2_dlygate4sd1_1`` between the
port buffer of ``scan_in[15]`` and the first flop of its ``pclk`` chain, so
the trace stopped there and fell back to ``clk``. The port's functional
budget then named ``clk`` and the derivative's functional timing models
failed their check at all three corners. The same rule in the four mode
constraints now passes any cell of one input and one output, which in the
kit are the buffers, the inverters and the three delay cells (6317f15).
``make handoff`` gained a check that finds each scan port's chain clock
again from the layout's DEF and fails when a mode's budget names another
clock (bc865e6, 027732a).

Run
---

A clean clone of c40c8ce with an empty build folder ran ``make -j2
signoff-compact signoff-lp signoff-g143 signoff-base signoff-eco1
signoff-eco2 signoff-eco3 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` from
00:02 UTC. That builds every layout from the committed files, then each
configuration's whole sign-off run, its own checks and its proofs. The
hand-off views and their model checks ran from a clone of 027732a (the
scan clock check) on that build folder, each configuration's
``make handoff-text-NAME handoff-models-NAME`` as its sign-off finished,
and ``make handoff-case`` with the model check cases on the base.

At 02:16 the grade's proof against revision 3's RTL used its whole budget
of 1,800 s wall time and left 17 compare points undecided
(``INCONCLUSIVE``, exit 2), while two sign-off runs, the hand-off of the
base and a CI run shared the machine. The make let revision 1's sign-off
finish and stopped.
It had taken 193 to 291 s before. Run again beside revision 1's sign-off
alone (``make g143-rev3-eqcheck``, 02:27 to 02:47) it ended
``EQUIVALENT``. That was the last step of the grade's rule, and a second
make in the same clone, ``make -j2 signoff-eco2 signoff-eco3`` with the
same settings, finished the revisions from 02:47 to 03:49.

The clone has no lock folder beside it, so each run reports its ``lock``
check as not applicable and counts one check fewer than signoff-14.
``signoff run signoff/NAME.toml --only lock`` in the working checkout
passed for all seven configurations.

Results
-------

.. list-table:: Verdicts and figures
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold (ns)
     - power (mW), IR drop
     - against signoff-14
   * - base
     - ``SIGNOFF PASS``, 28 passed
     - +0.370, +0.066
     - 29.41, 0.31%
     - each figure of ``runs/signoff.csv`` repeated
   * - revision 1
     - ``SIGNOFF PASS``, 29 passed
     - +0.370, +0.066
     - 29.41, 0.31%
     - each figure of ``runs/signoff.csv`` repeated
   * - revision 2
     - ``SIGNOFF PASS``, 29 passed
     - +0.369, +0.066
     - 29.41, 0.31%
     - each figure of ``runs/signoff.csv`` repeated
   * - revision 3
     - ``SIGNOFF PASS``, 29 passed
     - +0.368, +0.066
     - 29.42, 0.31%
     - each figure of ``runs/signoff.csv`` repeated
   * - 143 MHz grade
     - ``SIGNOFF PASS``, 29 passed
     - +0.103, +0.034 at 7.00 ns
     - 39.14, 0.34%
     - each figure of ``runs/signoff.csv`` repeated
   * - low-power build
     - ``SIGNOFF PASS``, 29 passed
     - +0.557, +0.047
     - 16.52, 0.31%
     - each figure of ``runs/signoff.csv`` repeated
   * - compact derivative
     - ``SIGNOFF PASS``, 28 passed
     - +0.249, +0.081
     - 17.18, 0.086%
     - each figure of ``runs/signoff.csv`` repeated but
       ``excepted_endpoints``, 28,936 to 28,934

The freeze sums of the base, the grade, the low-power build and the
compact derivative matched their rebuilt final databases, so each layout is
the one signed off in signoff-14. Every final netlist is ``EQUIVALENT`` to
its RTL, the grade's and the low-power build's gated netlist also to
revision 3's. The own checks pass in every configuration but the compact
derivative's ``check-density``, open with its listed ``density_compact``
items.

In the compact derivative the mended constraints change only the budget of
``scan_in[15]``, whose functional line in ``handoff/compact/port_budgets.txt``
alone differs, and the count of excepted endpoints fell by two.

Hand-off
--------

.. code-block:: text

   PASS  handoff/compact/pin_order.txt handoff/compact/port_budgets.txt as generated
   PASS  32 scan ports of build/handoff/compact/tsa.def: the func and shift budgets of
         handoff/compact/port_budgets.txt name the clocks of their chains (ports by clock: clk 28, pclk 4)
   PASS  func slow_1p08V_125C: every figure within tolerance or listed
   PASS  func typ_1p20V_25C: every figure within tolerance or listed
   PASS  func fast_1p32V_m40C: every figure within tolerance or listed

The compact derivative's functional models now agree with flat timing
within 3.2 ps at every corner (``apb_paddr[8]`` setup, fast corner), as its
shift models do. Against signoff-14 its abstract, netlists, DEF, database
and every timing model have the same sums, and the two constraint copies
carry the mend. The GDS and SPEF sums differ: the GDS matches the freeze
sums with its dates left out, and the SPEF, which carries the run's date,
had no earlier copy to compare beyond its sum. The views of the other six
configurations differ from signoff-14's in the same files alone, and their
model checks pass with the worst figures of signoff-14.

.. list-table:: The scan clock check
   :header-rows: 1

   * - input
     - result
   * - compact tree database of this build, budgets of d017f9d (before the
       mend)
     - ``FAIL  scan_in[15]: the func budget names clk, its chain runs on
       pclk, the shift budget names pclk``
   * - compact final layout, budgets of d017f9d
     - the same line
   * - every configuration's final layout, committed budgets
     - ``PASS``, 28 ports on ``clk`` and 4 on ``pclk``
   * - the base's budgets with ``scan_in[15:14]`` on ``clk``
     - ``FAIL`` on both ports (``make handoff-case``)

Its first run on the base failed on the base's layout itself: ``port
scan_in[0] reaches ANTENNA_42 (sg13g2_antennanp), no register``. A cell
without an output carries nothing onward, so the check now skips it
(027732a).

Not run here: the whole ``make signoff`` in one invocation with
``--release``.

signoff-13: the grade's sign-off on the RTL of the first mends
==============================================================

Two whole sign-off runs of the 143 MHz grade, ``make signoff-g143`` with
``SIGNOFF_CORES=7``, in the working checkout, on the RTL with the mends of
issue 30 (before the trusted mark). Both layouts are superseded by mend-2,
which the trusted mark changed.

.. list-table::
   :header-rows: 1

   * - layout
     - verdict
     - setup, hold (ns)
     - own checks
   * - 5500ac5: the timing ECO judged on the sign-off corners' scaled
       extraction, clock gate enables included, memory input drivers over
       95% of the slew limit upsized
     - ``SIGNOFF PASS``, 30 passed
     - +0.070, +0.073
     - check-trees failed: insertion 3.270 ns against 3.2, skew 0.256 ns,
       seven leads 0.02 to 0.40 ns over their plan
   * - 10a70bd: the memory branches chosen a second time with the register
       tree's delay cell unloaded; the ECO in rounds
     - ``SIGNOFF PASS``, 30 passed (recorded, ``--record``)
     - +0.064, +0.062
     - check-trees passed (insertion 2.819 ns, skew 0.234 ns, every lead
       within its plan); check-floorplan open (``floorplan_143``); final
       netlist ``EQUIVALENT`` to the grade's RTL and to revision 3's

On the first layout the weak delay cell at the root of the register tree
(``sg13g2_dlygate4sd2_1``) carried four memory taps, which took its delay
from 0.35 to 0.78 ns; the branches had been chosen against register
arrivals measured before those taps hung. The second pass of
``flow/memory_branches.tcl`` came from that cause.

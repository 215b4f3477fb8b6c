signoff-6: make signoff with the 143 MHz grade, cut short
=========================================================

A clean clone of commit a3e199e ran ``make -j3 signoff SIGNOFF_FLAGS=--record``
with an empty build folder from 15:09:32, the first whole run with the
grade. It built the base and the grade to GDS in 4.5 and 5.4 minutes, and
the three sign-off runs of the grade, the base and revision 1 then ran side
by side. At 41 GB in use the kernel's out-of-memory killer ended revision
1's sign-off run: a CI run had been started beside them on the same
machine, against the rule of three sign-off runs and nothing else. Make
then started no further target, so revisions 2 and 3 and the hand-off did
not run. signoff-7 is the whole run that replaces it.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - base, synthesis to GDS
     - 4.5 min
     - the netlist-freeze sums reproduced (revision 1's and 2's start checks
       passed on all four files)
   * - grade, synthesis to GDS
     - 5.4 min
     - database, DEF, netlist and GDS equal byte for byte to those of flow
       run 11 (run g143-1), from which ``flow/g143/freeze.sha256`` was
       then written
   * - sign-off run, grade
     - 67 min
     - ``SIGNOFF PASS tsa_143: 30 passed``
   * - sign-off run, base
     - 73 min
     - ``SIGNOFF PASS tsa: 29 passed``
   * - own checks, base and grade
     - 4 min each
     - all pass but ``check-trees``, open under ``clock_tree`` and
       ``clock_tree_143``
   * - equivalence, final netlists
     - 1 to 2 min each
     - base with its RTL, grade with its RTL and with revision 3's RTL:
       EQUIVALENT
   * - revision 1
     - killed 20 min into its sign-off run
     - equivalence, frozen list, grid and scan shift had passed

.. code-block:: text

   SIGNOFF PASS tsa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tsa_143: 30 passed; not applicable: rebuilt, levels, faults, record
   Out of memory: Killed process 15973 (python3) total-vm:11993924kB, anon-rss:7523576kB
   make: *** [Makefile:304: signoff-eco1] Killed

.. list-table:: Grade's figures
   :header-rows: 1

   * - figure
     - value
   * - setup, slow corner
     - +0.267 ns (shift +0.707 ns)
   * - hold, fast corner
     - +0.066 ns
   * - static IR drop
     - 0.56% (6.8 mV)
   * - power on the bench's workload
     - 38.6 mW, 12.8 mW of it in the clock
   * - synthesized cells (sign-off's synthesis), placed cells
     - 42,382, 57,015
   * - utilization
     - 50.9%
   * - mutants, drawn and control
     - 27 of 30, 20 of 20
   * - bench simulation
     - 23.5 s

The grade's frozen check kept all three items against the base's final DEF
(pins, pin order, outline). The base's own check ``check-floorplan`` ran
for the first time since commit bfdd105 had dropped its rule, and passed.

signoff-7: make signoff with the 143 MHz grade, out of memory at three runs
===========================================================================

A clean clone of commit 26467bc ran ``make -j3 signoff SIGNOFF_FLAGS=--record``
with an empty build folder from 16:18, with nothing else on the machine. The
build reproduced the netlist-freeze sums of the base and, through the new
``make g143-sums``, those of the grade (all four files each). The sign-off
runs of the grade, the base and revision 1 then ran side by side. At 16:45,
while each of them ran two of the kit's extra DRC decks (2.4 to 3.5 GB a
deck beside 6 to 8 GB for each run's own process), the kernel's
out-of-memory killer ended the grade's run. By then it had passed lock,
design, size, structure, antenna, placement, crossings, frozen, equivalence,
grid, coverage, bench, electrical, parasitics, slack and corners.

The base's and revision 1's runs had passed the same groups and lvs when
the whole run was stopped at 16:52, since make would start no further
target and the machine was needed for the release runs (release-3). Three
sign-off runs side by side do not fit 47 GB once the grade's run is among
them, so ``make signoff`` now names ``-j2``. At about 70 minutes a run that
would take some three and a half hours for the five, which this session
could not fit; it was not run.

.. code-block:: text

   PASS  6_final.odb          (flow/g143/freeze.sha256, and the same for the base)
   Out of memory: Killed process 27623 (python3) total-vm:12576724kB, anon-rss:7941736kB
   make: *** [g143/g143.mk:48: signoff-g143] Killed

Not run: revisions 2 and 3 and the hand-off in this invocation. No whole
``make signoff`` of all five configurations has run in one invocation; the
grade's and the base's whole runs of signoff-6 passed, revisions 1 to 3
passed their whole runs in signoff-5 and signoff-eco-3 on the same
layouts (this run rebuilt revisions 1 and 2 with the DEF sums of the
hand-off reference; revision 3 was not rebuilt here).

release-1: the release runs of the three revisions
==================================================

``signoff run CONFIG --release`` on the base (``signoff/tsa.toml``) and on
each ECO revision, after their recorded runs. A release run checks
everything the whole run does, compares the figures with
``runs/signoff.csv`` and allows nothing open. For a block of over 10,000
cells it leaves the kit's extra DRC rules out, which the recorded runs had
run and passed.

.. code-block:: text

   release-1-base: SIGNOFF PASS tsa: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release-1-eco1: SIGNOFF PASS tsa_eco1: 31 passed; not applicable: rebuilt, levels, faults
   release-1-eco2: SIGNOFF PASS tsa_eco2: 31 passed; not applicable: rebuilt, levels, faults

All three release runs pass, and release 1.0 is recorded in the README and
the release notes.

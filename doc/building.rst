Building
========

Every configuration of ``tsa`` is built from its sources by ``make`` in the
checkout. ``build/`` should be a link to a folder outside the checkout.
Every stage from synthesis to the final GDS runs again only when the
content of its inputs changes (the netlist or database before it, the
settings and its scripts), so a build folder restored under a new checkout
neither reuses a stale result nor repeats a current one. The tools that
run each step are listed in ``tools/README.rst``.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``route``, ``final``
     - each stage's database and DEF under ``build/flow``
   * - ``make -j2 signoff``
     - the base from a clean checkout to GDS, its sign-off run, the own
       checks and an equivalence proof of its final netlist; each ECO
       revision with its equivalence check, frozen-list and grid checks,
       scan shift and sign-off run; the 143 MHz grade with its freeze sums,
       sign-off run, own checks and both equivalence proofs; the low-power
       build and the compact derivative likewise; then the hand-off views. ``-j2`` runs two sign-off
       runs side by side (three ran out of 47 GB of memory during the
       kit's extra DRC rules). ``SIGNOFF_FLAGS=--record`` or ``--release``
       is passed to each run
   * - ``make eco1``, ``make eco2``, ``make eco3``
     - one revision carried onto its start (the netlist-freeze database, or
       revision 2's for revision 3) into ``build/ecoN``, after the start
       check of its sums
   * - ``make eco-bench REV=eco1`` (``eco2``, ``eco3``)
     - the revision's bench, from its patched RTL and its own cases
   * - ``make g143``, ``make g143-own-checks``, ``make g143-eqcheck``,
       ``make g143-rev3-eqcheck``, ``make g143-sums``
     - the 143 MHz grade from its sources to GDS in ``build/g143`` (the same
       stage rules, its own settings, constraints and RTL patch), its own
       checks with its targets, its final netlist against its RTL and
       against revision 3's, and its netlist-freeze sums
   * - ``make lp``, ``make lp-own-checks``, ``make lp-eqcheck``,
       ``make lp-rev3-eqcheck``, ``make lp-sums``, ``make lp-gate-enables``
     - the low-power build from its sources to GDS in ``build/lp``, its own
       checks with port buffers, its final netlist against its RTL, its
       gated RTL against revision 3's, its freeze sums, and the late gate
       enables' setup at placement
   * - ``make compact``, ``make compact-check-floorplan``,
       ``make compact-early``, ``make compact-own-checks``,
       ``make compact-eqcheck``, ``make compact-sums``,
       ``make compact-power-sources``, ``make signoff-compact``
     - the compact derivative from the low-power build's sources to GDS in
       ``build/compact``, its floorplan targets with the failure cases of a
       wrong outline and an unfed memory, its early sign-off, its own checks
       with the density of its regions, its final netlist against its RTL,
       its freeze sums, its IR sources against the committed copy, and its
       sign-off run with all of these
   * - ``make base-power-tables``, ``make lp-power-tables``,
       ``make compact-power-tables``
     - the power breakdown of the specification from the base's, the
       low-power build's or the compact derivative's sign-off run
   * - ``make handoff``
     - the hand-off views of the seven configurations into ``build/handoff``,
       with the timing models checked against flat timing; needs the
       revisions' sign-off runs, whose parasitics it takes
   * - ``make own-checks``
     - floorplan and scan targets, scan shift through every chain,
       four-state reset, TopMetal2 and TM2.bR, cell count, tree targets on
       the signed-off extraction, spare cells; each is seen to fail on a
       generated bad input. A failing check whose key ``signoff/pending``
       lists is open only where it ran and printed FAIL lines, each naming
       an item that the row lists after ``open items:``; one with any other
       FAIL line, or that stopped with a traceback or a usage message, fails
   * - ``make check-floorplan``, ``make check-trees`` and the other checks
       of ``make own-checks``; ``make check-port-buffers``
     - one own check alone; ``check-trees`` judges the tree on the sign-off
       run's own parasitics at the slow corner, as the hand-off latency
       does, and ``check-port-buffers`` holds every port's first or last
       cell within 100 um of its pin and fails on a moved buffer
   * - ``make density``
     - layer density of the final GDS
   * - ``make eqcheck``, ``make early``
     - equivalence of the placed netlist with the RTL; early sign-off of the
       placed design
   * - ``python3 model/gen_cases.py``, ``python3 eco/gen_eco_cases.py eco1``
     - regenerate the bench's cases, the base's and a revision's
   * - ``python3 eco/gen_extra_cases.py``
     - regenerate the project's extra case of revision 3's function,
       ``tests/cases/eco3/continuity.hex``, which the low-power build's
       configuration runs as an extra bench

Sign-off time and memory
------------------------

``make signoff`` of all five configurations of release 2.0 took about four
hours at ``-j2`` with 4 cores a run (signoff-8). With 7 cores a run
(``SIGNOFF_CORES=7``) a sign-off run takes 33 to 39 minutes instead of 60
(signoff-10, signoff-11), and ``make -j2 signoff`` of all six took 2 hours
27 minutes (signoff-11). Three sign-off runs side by side ran out of memory
on this 47 GiB machine during the kit's extra DRC rules (signoff-6,
signoff-7), and two peaked at 35.4 GiB. From an empty build folder every configuration's
rule at ``-j2`` took 3 hours 47 minutes, a proof run again included
(signoff-15).

Netlist freeze
--------------

The netlist is frozen on the layout of mend-2, built from the mended RTL
(42,194 synthesized cells, 56,427 standard cells placed besides fill,
antenna diodes and the 12 macros). ``flow/eco/freeze.sha256`` holds the
sums of its database, DEF, netlist and GDS (the GDS's dates left out), and
the specification repeats them. A second build from the committed files at
the pinned 4 threads gave the same placed and clock-tree databases.

Continuous integration
----------------------

``.ci/run`` is what CI runs: the bench, coverage and mutants under the
sign-off command, the three revisions' benches, the reference model's unit
tests, the flow through placement
with its checks, equivalence and the early sign-off, the grade's
synthesis, placement, floorplan check and early sign-off, the low-power
build's bench, coverage and mutants with its extra case, synthesis,
placement, floorplan check, gate enable timing and early sign-off, and the
compact derivative's synthesis, placement, floorplan check with its failure
cases and early sign-off. It passed in 26 minutes on a clean clone of
027732a with an empty home (``CI PASS``); the commits after 027732a
change documents alone.

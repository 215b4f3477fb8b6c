Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner for setup and the fast corner for hold, in ns, from the flow's own
timing unless the row says sign-off. Area is the standard-cell area in
um2, macros excluded. A record of each run that decided something is in
this folder, under the run's name.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - trial-1
     - 431426c
     - detailed placement
     - -0.643
     - -9.4
     - -0.30 (no tree)
     - 0 (estimate)
     - not run
     - 1,018,533 (synthesis, scan swapped)
     - ``trial-1.rst``
   * - route-1
     - d1f653f
     - GDS
     - +0.785 (sign-off +0.670)
     - 0
     - +0.067 (sign-off +0.043)
     - 0
     - 0
     - 1,132,977
     - ``route-1.rst``
   * - signoff-1
     - d1f653f
     - whole sign-off on route-1
     - +0.670
     - 0
     - +0.043
     - 0
     - 0
     - 1,132,977
     - ``signoff-1.rst``
   * - route-2
     - 0f4d919 (freeze 7f1bd66)
     - GDS
     - +0.440
     - 0
     - +0.061
     - 3 edges, 1 track, after repair; 0 before
     - 0
     - 1,168,336
     - ``route-2.rst``
   * - signoff-2
     - cc372be
     - whole sign-off on route-2
     - +0.193
     - 0
     - +0.028
     - 0
     - 0
     - 1,168,336
     - ``signoff-2.rst``

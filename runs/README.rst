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

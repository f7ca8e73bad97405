Runs
====

One row per run that decided something. Slack is in ps at SS for setup and at
FF for hold, from the run's own reports (estimated parasitics before routing).
Area is the standard-cell area without SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 2026-12-19 trial synthesis, K = 2, 3, 4
     - synthesis
     - 0 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 7,005 at K = 4
     - `trial synthesis <2026-12-19-trial-synthesis.rst>`_
   * - 2026-12-19 first placement, K = 4
     - placement
     - +27.4
     - 0
     - -13.7 (before the tree)
     - not routed
     - not routed
     - see record
     - `first placement <2026-12-19-place-k4.rst>`_

Runs
====

One row per run that reached a stage. Figures are from the run named in the first column; slacks are at the slow
corner (setup) and at the worst of slow and fast (hold), in ns. Area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area

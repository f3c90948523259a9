Runs
====

Each run that decided something has a record beside this table. Slack is in
ns at the slow corner in ``func`` (hold at the fast corner where the run
reports it), area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - S01 trial synthesis, 12 lanes
     - 209a8a9
     - synthesis
     - +0.17 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,257,571
   * - S01 trial synthesis, 16 lanes
     - 209a8a9
     - synthesis
     - +0.19 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,584,361
   * - P01 first floorplan, global route trial
     - scratch
     - global route
     - -2.15
     - not recorded
     - not recorded
     - heavy
     - not run
     - not recorded
   * - P02 placement, 22 chains
     - 6e2e96d
     - placement with repair
     - +0.394
     - 0
     - +0.024
     - not run
     - not run
     - 1,974,890

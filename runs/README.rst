Runs
====

Each layout run of a level has a row here and a record of its own. Timing is
setup at the slow corner and hold at the fast corner. Overflow is that of global
routing against the capacity left by the layer adjustments, and DRC counts the
router's violations after detailed routing. Area is the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - noc_tile at 58% utilization
     -
     - tile
     - global route, failed
     - +0.241
     - 0.000
     - +0.145
     - 107,499
     - not run
     - 0.404
     - Router tile, placed at 58% utilization
   * - noc_tile at 42%, first tree
     -
     - tile
     - sign-off
     - +0.078
     - 0.000
     - +0.118
     - 59,540
     - 0
     - 0.562
     - Router tile, routed at 42% utilization
   * - noc_tile at 42%
     -
     - tile
     - sign-off
     - +0.012
     - 0.000
     - +0.112
     - 59,712
     - 0
     - 0.562
     - Router tile, routed at 42% utilization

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
     - d7dad8f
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
     - 13b9da1
     - tile
     - sign-off
     - +0.078
     - 0.000
     - +0.118
     - 59,540
     - 0
     - 0.562
     - Router tile routing at six lanes
   * - noc_tile at 42%
     - 13b9da1
     - tile
     - sign-off
     - +0.012
     - 0.000
     - +0.112
     - 59,712
     - 0
     - 0.562
     - Router tile routing at six lanes
   * - noc_tile, 5 lanes, 46%
     - 96777d6 with LANES 5, 46%
     - tile
     - detailed route
     - +0.273
     - 0.000
     - +0.132
     - 22,256
     - 0
     - 0.407
     - Router tile routing at five lanes
   * - noc_tile, 5 lanes, 50%
     - 96777d6 with LANES 5, 50%
     - tile
     - detailed route
     - +0.287
     - 0.000
     - +0.134
     - 26,977
     - 0
     - 0.374
     - Router tile routing at five lanes
   * - noc_tile, 5 lanes, 54%
     - 8e628e1 with LANES 5, 54%
     - tile
     - detailed route
     - +0.421
     - 0.000
     - +0.133
     - 36,000
     - 0
     - 0.346
     - Router tile routing at five lanes
   * - noc_tile, 5 lanes, 58%, 0.70
     - 8e628e1 with LANES 5, 0.70
     - tile
     - global route, failed
     - +0.440
     - 0.000
     - +0.134
     - 41,289
     - not run
     - 0.322
     - Router tile routing at five lanes
   * - noc_tile, 5 lanes, 58%
     - 763cf28
     - tile
     - GDS
     - +0.032
     - 0.000
     - +0.111
     - 33,423
     - 0
     - 0.3225
     - Router tile routing at five lanes
   * - carnelian_noc, five-lane tile, placed
     -
     - block
     - placement
     - +0.191
     - 0.000
     - not read
     - not run
     - not run
     - 5.853
     - Block, placed with the five-lane tile
   * - carnelian_noc, five-lane tile, routed
     -
     - block
     - sign-off, failed
     - -0.153
     - -0.211
     - +0.059
     - 11,981
     - 3,763
     - 5.853
     - Block, first route and sign-off
   * - carnelian_noc, run C: 55 x 60 um bands, pins at 1.5 tracks
     - 7cc5780 with the pin script of the record
     - block
     - floorplan, failed
     - not read
     - not read
     - not read
     - not run
     - not run
     - 5.853
     - Block, pin openings and port buffers
   * - carnelian_noc, run B: 130 um bands, pins at 2 tracks
     - 7cc5780 with the pin script of the record
     - block
     - detailed route
     - -0.47
     - not read
     - not read
     - 8,339
     - 10,535
     - 6.573
     - Block, pin openings and port buffers
   * - carnelian_noc, run A: 110 um bands, pins at 1.5 tracks
     - 7cc5780 with the pin script of the record
     - block
     - detailed route
     - +0.07
     - 0.000
     - not read
     - 4,437
     - 882
     - 6.366
     - Block, pin openings and port buffers
   * - noc_tile, port buffers at the pins, 0.2 ns margin
     - dc3c682
     - tile
     - sign-off, passed
     - +0.086
     - 0.000
     - +0.144
     - 39,351
     - 0
     - 0.3257
     - Tile and block, routed and signed off
   * - carnelian_noc, 110 um bands, tile clocks balanced
     - 33799bd
     - block
     - sign-off, failed (electrical)
     - +0.181
     - 0.000
     - +0.057
     - 126
     - 0
     - 6.394
     - Tile and block, routed and signed off
   * - carnelian_noc, slew margin 40%, setup margin 0.3 ns
     - 606f0e8
     - block
     - sign-off
     - +0.302
     - 0.000
     - +0.058
     - 51
     - 0
     - 6.394
     - Tile and block, routed and signed off
   * - noc_tile T1, fitted wire values, 0.1 ns margin
     - dc7a48c with fitted values
     - tile
     - sign-off timing and electrical, failed (electrical)
     - -0.028
     - -0.097
     - +0.101
     - 36,487
     - 0
     - 0.3257
     - Wire RC against the sign-off extraction
   * - noc_tile T2, fitted wire values, 0.2 ns margin
     - dc7a48c with fitted values
     - tile
     - sign-off timing and electrical, failed (electrical)
     - +0.058
     - 0.000
     - +0.075
     - 36,140
     - 0
     - 0.3257
     - Wire RC against the sign-off extraction
   * - carnelian_noc B1, fitted wire values, slew 15%, setup 0.1 ns
     - 10e98ad
     - block
     - sign-off timing and electrical, passed
     - +0.286
     - 0.000
     - +0.056
     - 22
     - 0
     - 6.394
     - Wire RC against the sign-off extraction
   * - noc_tile, release 1.0
     - a7b29ef
     - tile
     - sign-off and release, passed
     - +0.086
     - 0.000
     - +0.144
     - 39,492
     - 0
     - 0.3257
     - Release 1.0
   * - carnelian_noc, release 1.0
     - a7b29ef
     - block
     - sign-off and release, passed
     - +0.286
     - 0.000
     - +0.056
     - 22
     - 0
     - 6.394
     - Release 1.0
   * - noc_tile ECO trial, spares into the routed release 1.0 tile, attempt 4
     - 2f79ae0
     - tile
     - ECO detailed route, 54 violations left
     - not timed
     - not timed
     - not timed
     - not read
     - 54
     - 0.3257
     - Tile spares by ECO
   * - noc_tile, release 1.1, laid out anew with spares
     - 3037cb8
     - tile
     - sign-off, passed
     - +0.024
     - 0.000
     - +0.124
     - not read
     - 0
     - 0.3257
     - Release 1.1
   * - carnelian_noc, release 1.1, ECO on release 1.0
     - 411705f
     - block
     - sign-off, passed; clock check failed
     - +0.286
     - 0.000
     - +0.057
     - not read
     - 0
     - 6.394
     - Block ECO, release 1.1
   * - noc_tile, release 1.1 run, spare flip-flops off the clock gates' leaves
     - 9220c0a
     - tile
     - sign-off and release bars, passed
     - +0.127
     - 0.000
     - +0.103
     - not read
     - 0
     - 0.3257
     - Release 1.1
   * - carnelian_noc, release 1.1 run, tile-pin nets repaired on the start's extraction
     - 9220c0a
     - block
     - sign-off and release bars, passed; every script passed
     - +0.142
     - 0.000
     - +0.057
     - not read
     - 0
     - 6.394
     - Release 1.1
   * - carnelian_noc, metal-only trial to revision 1.2
     - 3037cb8
     - block
     - frozen and equivalence checks, passed
     - not timed
     - not timed
     - not timed
     - not read
     - 0
     - 6.394
     - Metal-only revision trial
   * - noc_tile, release 1.1.1 run, release 1.1's settings as an overlay on release 1.0's flow
     - 2c9e484
     - tile
     - sign-off and release bars, passed; layout equal to release 1.1's
     - +0.127
     - 0.000
     - +0.103
     - not read
     - 0
     - 0.3257
     - Release 1.1.1
   * - carnelian_noc, release 1.1.1 run, ECO from the checkout's release 1.0
     - 2c9e484
     - block
     - sign-off and release bars, passed; every script passed; layout equal to release 1.1's
     - +0.142
     - 0.000
     - +0.057
     - not read
     - 0
     - 6.394
     - Release 1.1.1
   * - noc_tile, release 1.2 run, release 1.1's tile
     - d419b5a
     - tile
     - sign-off and release bars, passed; layout equal to release 1.1's
     - +0.127
     - 0.000
     - +0.103
     - not read
     - 0
     - 0.3257
     - Release 1.2
   * - carnelian_noc, release 1.2 run, metal-only ECO on release 1.1's block
     - d419b5a
     - block
     - sign-off and release bars, passed; every script passed; base layers equal to release 1.1's
     - +0.142
     - 0.000
     - +0.057
     - not read
     - 0
     - 6.394
     - Release 1.2

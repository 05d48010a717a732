Router tile routing at five lanes
=================================

At six lanes the tile routed clean only at 42% utilization, and the block
outline then came to 7.46 mm2, above its ceiling (record Router tile routing at
six lanes). The same flow was run with ``LANES`` at 5, where the crossbar has 22
inputs and outputs, at four starting utilizations with the tile's width over
height at 0.77, and once at 0.70. Each run went from synthesis through detailed
routing. The last row is the tile's present layout, taken on to GDS.

.. list-table::
   :header-rows: 1

   * - Utilization
     - Width over height
     - Die (um)
     - Area (mm2)
     - Global-route overflow (tracks)
     - Edges without a free track
     - Detailed-route violations
     - Setup WNS after the tree (ns)
   * - 46%
     - 0.77
     - 560.28 x 726.24
     - 0.407
     - 22,256
     - 0
     - 0
     - +0.273
   * - 50%
     - 0.77
     - 536.82 x 696.32
     - 0.374
     - 26,977
     - 0
     - 0
     - +0.287
   * - 54%
     - 0.77
     - 516.58 x 669.12
     - 0.346
     - 36,000
     - 0
     - 0
     - +0.421
   * - 58%
     - 0.70
     - 475.18 x 677.28
     - 0.322
     - 41,289
     - 2
     - global route failed
     - +0.440
   * - 58%
     - 0.77
     - 498.18 x 647.36
     - 0.3225
     - 33,423
     - 0
     - 0
     - +0.296

The overflow counts tracks above the capacity left by the layer adjustments
(0.6, 0.45, 0.2 and 0.15 on met1 to met4), which keep room for the detailed
router. What decides is the count of gcell edges with no free track left. At
58% and 0.77 the demand stands at 124% of met1, 126% of met2, 101% of met3 and
98% of met4, with every edge keeping a free track, and detailed routing ends
with no violation.

The narrower tile at 0.70 starves the vertical layers: met2 asked for 146% of
its tracks and global routing stopped with GRT-0232. The tile therefore keeps
0.77.

The layout at 58% and 0.77, from ``make noc_tile-gds``, closes at both corners
with the router's own extraction:

.. code-block:: text

   setup_slack_slow_ns 0.032
   setup_tns_slow_ns 0.000
   setup_slack_fast_ns 2.100
   hold_slack_fast_ns 0.111
   hold_slack_slow_ns 0.479

Not yet run on this layout: the tile's whole sign-off, the clock insertion and
skew check across both levels, and the block above it.

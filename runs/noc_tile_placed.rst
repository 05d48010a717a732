Router tile, placed at 58% utilization
======================================

The tile was placed on the floorplan that its synthesized cell area gives at 58%
utilization (die 558.44 x 723.52 um, 0.404 mm2), given a clock tree, and taken
to global routing, where it stopped. Figures are from ``make noc_tile-cts`` and
``make noc_tile-route`` on that floorplan.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - TNS (ns)
     - Hold WNS, fast (ns)
     - Cells
     - Utilization
   * - Placement
     - +0.274
     - 0.000
     - +0.166
     - 35,344
     - 66.0%
   * - Clock tree, timing repaired
     - +0.241
     - 0.000
     - +0.145
     - not counted
     - 67.5%
   * - Global route
     - not reached
     -
     -
     -
     -

Timing at placement is on estimated wires. The placed summary read::

   setup_slack_slow_ns 0.274
   hold_slack_fast_ns 0.166
   cell_area_um2 258349
   core_area_um2 391410
   utilization 0.660

Global routing failed with an overflow of 107,499 tracks. Over met1 to met4 the
wires asked for 343,746 tracks against 246,064 left by the layer adjustments
(139.7%), and 95% of the die was over capacity. No detailed routing was tried,
so there is no DRC count.

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity
     - Demand
     - Usage
   * - met1
     - 43,644
     - 76,316
     - 174.9%
   * - met2
     - 64,272
     - 107,580
     - 167.4%
   * - met3
     - 65,945
     - 75,374
     - 114.3%
   * - met4
     - 72,203
     - 84,476
     - 117.0%

Cells added by placement
------------------------

Synthesis gave 24,420 cells. Placement ended at 35,344, for these reasons:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Needed because
   * - Tap cells
     - 5,148
     - every cell must lie within 15 um of a tap
   * - Port buffers
     - 1,801
     - every switching port needs a buffer at sign-off
   * - Buffers and inverters of timed placement
     - about 3,900
     - slew, load and fanout limits and setup, mostly on the crossbar's input
       words, each bit of which feeds the multiplexers of all 26 outputs
   * - Design-rule repair
     - 83
     - slew and capacitance limits
   * - Scan port buffers
     - 11
     - scan chains stitched after placement

With the router's noise repair (buffering against crosstalk) turned off, a
repeat of global placement added exactly as many buffers (3,083 in both
settings), so none of these is a crosstalk cure. Without the port and repair
buffers setup would not have been met, so they stay.

Cause and fix
-------------

The crossbar's wires need more tracks than four metal layers give over
0.40 mm2. Of the 2.18 m of half-perimeter wire length after the clock tree,
0.93 m lies on the crossbar's input words and the repair buffers, which carry
each input bit to the multiplexers of all 26 outputs. The demand is spread over
the whole die rather than in a few hot spots, so neither placement density nor
layer adjustments can move it. A larger core is the only fix within met4 (the
routing limit of the specification). Trial floorplans gave:

.. list-table::
   :header-rows: 1

   * - Utilization
     - Die (mm2)
     - Global route
     - Detailed route
   * - 58%
     - 0.404
     - overflow, failed
     - not run
   * - 45%
     - 0.524
     - overflow, failed
     - not run
   * - 44%
     - 0.535
     - passed
     - thousands of violations, stopped
   * - 42%
     - 0.562
     - passed
     - no violation
   * - 38%
     - 0.624
     - passed
     - no violation

The floorplan now sizes the core at 42% utilization. The tile is then 39%
larger than the floorplan of the block assumes, which moves the block's outline
toward its ceiling; the routed run is recorded in the record of the routed tile.

Not checked
-----------

No sign-off was run on this placement. Timing at 58% was read on estimated
wires only.

Router tile routing at six lanes
================================

The tile was floorplanned at 42% utilization of its synthesized cell area (die
658.26 x 854.08 um, 0.562 mm2), then placed, given its clock trees, routed on
met1 to met4, filled and streamed to GDS by ``make noc_tile-gds``. The routed
netlist was proved equal to the RTL by ``make noc_tile-equivalence``. Two runs
were made. The first tree aimed at a slew of 0.22 ns at the slow corner and
failed the clock slew check at the typical corner. The second aims at 0.175 ns
and is the tile's present layout. The picture of the layout that accompanies
this record is drawn by ``make noc_tile-final``.

Results
-------

Flow figures come from the router's own extraction, read at each corner.
Sign-off figures come from its own extraction and timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Present layout
   * - Setup WNS after the tree, slow, estimated (ns)
     - +0.213
     - +0.218
   * - Global-route overflow (tracks)
     - 59,540
     - 59,712
   * - Router violations after detailed routing
     - 0
     - 0
   * - Setup WNS, slow, flow (ns)
     - +0.078
     - +0.012
   * - Setup TNS, slow, flow (ns)
     - 0.000
     - 0.000
   * - Hold WNS, fast, flow (ns)
     - +0.118
     - +0.112
   * - Setup slack, sign-off (ns)
     - +0.114
     - +0.067
   * - Hold slack, sign-off (ns)
     - +0.139
     - +0.125
   * - Clock latency, sign-off, slow (ns)
     - 1.621
     - 1.655
   * - Clock skew, sign-off (ns)
     - 0.237
     - 0.135
   * - Clock pin slew, sign-off, typical (ps)
     - 170.3
     - 140.6
   * - Cell area, sign-off (um2)
     - 270,460
     - 270,462
   * - Utilization, sign-off
     - 51.1%
     - 51.1%
   * - Wire length (m)
     - 2.657
     - 2.654
   * - Power, typical (mW)
     - 31.16
     - 31.39

The final report of the present layout::

   setup_slack_slow_ns 0.012
   setup_tns_slow_ns 0.000
   setup_slack_fast_ns 2.104
   hold_slack_fast_ns 0.112
   hold_tns_fast_ns 0.000
   hold_slack_slow_ns 0.449
   clock net_clk: 2319 registers, latency 1.518 to 1.653 ns, spread 0.135 ns
   clock ingress_clk: 549 registers, latency 0.991 to 1.071 ns, spread 0.080 ns

The 26 gated branches of ``net_clk`` lie within 0.06 ns of the clock's mean
latency at the slow corner, as do the free registers. The clock gates' own clock
pins are reached about 0.75 ns before the registers, which the gates' enable
checks absorb.

Global routing left an overflow against the capacity that the layer adjustments
leave (0.6, 0.45, 0.2 and 0.15 on met1 to met4), with met1 and met2 at 127% and
124% of it, met3 at 100% and met4 under it. Against the layers' full capacity
there was room, and detailed routing ended with no violation. Antenna repair
after global routing inserted 275 diodes in two passes (88 in the flow's own
pass, 187 in the pass at a ratio margin of 30%), and no antenna violation was
left after detailed routing.

At global routing the estimate left setup 0.114 ns short on paths from
``scan_en`` to the scan enables of the ingress FIFO's registers. The flow leaves
``scan_en`` free so that shift paths get hold repair, which also times it
against the functional period. Sign-off holds it low in functional mode and
times it at 50 ns in shift mode, where the worst setup slack of any path is
1.43 ns, so the miss was not mended.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - Synthesized logic and registers
     - 24,077
   * - Tap cells
     - 7,332
   * - Port buffers
     - 1,585
   * - Buffers and inverters of timed placement
     - 4,738
   * - Clock tree
     - 325
   * - Timing and design-rule repair
     - 449
   * - Antenna diodes and repeaters
     - 571
   * - Scan port buffers
     - 10
   * - Filler
     - 52,056

Sign-off
--------

The whole sign-off ran once on the first tree, in 10 minutes 46 seconds, and
ended SIGNOFF FAIL with 24 checks passed. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - bench
     - ``ingress_clk`` run at 19.07 ns against 9.09 ns
     - the block's testbench has no run at 110 MHz on the cluster clocks yet
   * - mutants
     - 17 of 30 caught (56.7%, at least 85%)
     - the tile is tested only by the block testbench's paths run
   * - clocks
     - slew 170.3 ps at the typical corner (at most 150), 165 of 2,868 pins over
     - the tree aimed at 0.22 ns at the slow corner
   * - record
     - no figures recorded for the tile
     - first run of the tile

The tree was rebuilt at a slew aim of 0.175 ns and the layout routed again. On
that layout every check that reads the layout or the netlists ran again with
``--record`` (structure, crossings, equiv, rtl, gatesim, placement, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and size), and all 22 passed. The
figures were written to the sign-off record of the tile. The GDS was later
streamed again from the same DEF, and drc and lvs passed on it once more. The bench and mutant
checks depend on the testbench alone and stay open.

The flow from floorplan to GDS takes about 2.5 minutes on 8 cores, and a
second run from the floorplan gave the same DEF and netlist byte for byte. The
equivalence check of the routed netlist passed in about a minute. With one
NAND2 of the netlist replaced by a NOR2 it failed, as it must.

Misses and what went unchecked
------------------------------

The tile's clock insertion is 1.655 ns at the slow corner by sign-off, over the
tile's budget of 1.5 ns. The die grew by 39% to route, which lengthens the trunk
from the clock pin at the south-east corner, and the gated branches set the
latency, since each adds a clock gate and its own two levels. The block's
insertion still fits its limit of 6.0 ns, but the margin within its budget of
4.0 ns falls by 0.16 ns.

Metal density was not checked, and no metal fill was added. The scan chains were
not shifted in simulation, and the block's flat timing through the tile was not
run. Shift mode was not searched for crossings, because sign-off takes it for
chain shifting alone.

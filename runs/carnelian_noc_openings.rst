Block, pin openings and port buffers
====================================

The block's first route rested at 3,763 detailed-route violations (record
Block, first route and sign-off). Its north and south openings, at 221.6 um,
held a link and a cluster port (478 pins) only with every pin exactly 1.5
tracks from the next, while the pin script kept two tracks between pins; 607
block pins then stood in front of an SRAM and ran along the 20 um strips
between the SRAMs and the block edge. The runs below changed the bands between
the SRAMs and the quad, which set the openings, and the pin grid. Each ran from
the floorplan through detailed routing on the netlist and tile abstract of the
first route (commit 7cc5780, with the pin script and bands of each row).

.. list-table::
   :header-rows: 1

   * - Run
     - Bands (um)
     - Pin spacing
     - Die (mm2)
     - Global-route overflow (tracks)
     - Setup WNS at global route (ns)
     - Detailed-route violations
   * - first route
     - 55 x 60
     - 2 tracks, pins anywhere on the edge
     - 5.853
     - 11,981
     - -0.365
     - 3,763
   * - C
     - 55 x 60
     - 1.5 tracks, pins only in the openings
     - 5.853
     - the floorplan stopped: no free place in the north openings
     -
     -
   * - B
     - 130 x 130
     - 2 tracks, pins only in the openings
     - 6.573
     - 8,339
     - -0.47
     - 10,535
   * - A
     - 110 x 110
     - 1.5 tracks on a half-track grid, pins only in the openings
     - 6.366
     - 4,437
     - +0.07
     - 882

Run C shows that the 1.5-track spacing alone does not fit: the link pins that
stand in line with their tile pins keep about two tracks between them, as the
tile's own pins do, so the rest of the opening must hold the link pins that
leave the tile beside the middle SRAM and the cluster port. With 110 um bands
(run A) every pin stands in an opening, and no pin stands in front of an SRAM.

Runs A and B no longer failed in the openings. Both failed in the horizontal
channel between the upper and lower tiles, at the `inner_y` crossings: 877 of
A's 882 violations lie between y = 1,180 and 1,260 um. The channel held 646
cells, 254 of them buffers driving `inner_y_rx_data` pins and most of the rest
chains of repair buffers behind them. The tile's abstract gave those inputs up
to 193 fF (outer-link inputs up to 196 fF, output pins up to 92 fF), so the
links arrived with an 0.88 ns edge at the slow corner against the block's
0.5 ns limit, and the block's repair buffered them where they cross. The
tile's own layout showed the cause: its port buffers stood up to 500 um from
their pins (``inner_y_rx_data[5]``: 680 um of wire from the pin to its buffer),
because global placement pulls each buffer toward the registers behind it.

Fix and result
--------------

- Bands of 110 um on all four sides, pins 1.5 tracks apart on a half-track
  grid, and no pin outside an opening (run A). The die grows from 5.853 to
  6.366 mm2, near the 6.3 mm2 of the starting outline, with width over height
  1.097.
- Both levels move each port buffer to its pin after global placement, ahead
  of the resizer. The tile then routed clean at setup +0.023 ns and hold
  +0.128 ns by the router's extraction.
- With that tile, the block routed in 7 minutes: global-route overflow 413
  tracks (met2 316), setup +0.13 ns at global route, and no detailed-route
  violation. That run read an abstract whose LEF the Makefile had not rewritten
  (the raw abstract had no rule of its own); the rule now rebuilds the LEF from
  the slow corner's session, and the block was laid out again on it (record
  Tile and block, routed and signed off).

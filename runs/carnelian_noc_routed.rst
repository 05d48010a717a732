Block, first route and sign-off
===============================

The placed block of Block, placed with the five-lane tile was given its clock
trees, routed on met1 to met5, filled and streamed to GDS with the tiles' and
SRAMs' layouts merged, and the whole sign-off was run once on it. Detailed
routing did not close, so this layout is not signed off, and every layout
check that reads its wires failed. Flow figures at global route come from the
router's estimates with the functional constraints as the sign-off reads them.
Sign-off figures come from the sign-off's own extraction and timing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow, global route (ns)
     - -0.365 (TNS -1.455)
   * - Hold WNS, fast, global route (ns)
     - +0.055
   * - Global-route overflow (tracks)
     - 11,981
   * - Router violations after detailed routing
     - 3,763
   * - Setup slack, functional mode, slow, sign-off (ns)
     - -0.153 (2 of 14,483 endpoints)
   * - Least period of the tile's model against 9.09 ns (ns)
     - -0.049
   * - ``net_clk`` latency at the block's registers, slow (ns)
     - 3.56 to 4.21 (mean 3.72)
   * - ``net_clk`` at the tiles' clock pins, slow (ns)
     - 2.12
   * - ``net_clk`` latency over both levels, slow (ns)
     - 3.38 to 4.42
   * - Die (mm2)
     - 5.853

Global routing ended with overflow on every layer (met1 3,332, met2 2,986,
met3 904, met4 1,311, met5 2,696 tracks) and was accepted so that detailed
routing could be judged. Detailed routing rested after three starts::

   [WARNING DRT-9976] 3 start(s) in a row left 3763 violations or more, and the router rests.

The sign-off then failed drc, lvs (153 shorts), routing and antenna on the
same wires. Its timing, clock, constraint, power, IR-drop, bench, coverage,
equivalence and gate-level checks passed in functional mode.

Cause
-----

The violations gather where wires crowd past the SRAMs: the north and south
pin openings and the bands of 20 to 25 um between the SRAMs and the edges,
the bands between the SRAMs and the quad at the ends of the middle SRAMs, and
the mouths of the inner channels. Three things feed them:

- The openings of the north and south edges cannot hold a link and a cluster
  port once the met4 straps keep their pins 1 um clear, so 607 block pins,
  most of them cluster ports, stand in front of an SRAM and run along the
  band to the opening.
- Over the tiles and SRAMs only met5 is free, so every wire that crosses the
  quad or an SRAM turns at their edges.
- The cluster input ports feed the tiles' ingress registers straight, with
  the 1.35 ns that the cluster's 4.1 ns and the tile's 5.45 ns leave of the
  period, and the two that miss setup are those in front of the east-middle
  SRAM.

Keeping cells 20 um from the north and south edges in the openings cut the
router's violations from 11,783 to 3,763, at the same global-route overflow.
A lower placement density (0.6 to 0.4) cut the overflow from 17,845 to about
11,000 tracks and no further at 0.3.

Failing checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - routing, drc, lvs, antenna
     - 3,763 router markers, 1,107 KLayout markers, 153 shorts, 61 nets over
       the antenna ratio
     - detailed routing did not close, and antenna repair after it was skipped
   * - slack, functional
     - -0.153 ns, ``cluster_ne_in_data[45]`` to the tile
     - cluster ports far from the tile's ingress pins
   * - slack, tile period
     - -0.049 ns at ``u_tile_ne/net_clk``
     - the tile's model was written from its flow's parasitics, where it
       missed by 0.049 ns
   * - slack, shift
     - -7.6 ns (43 endpoints), -4.9 ns at outputs (264)
     - the shift constraints bounded ports of one clock into registers of
       another by 9.09 ns under port delays of 10 ns; the bound now takes
       register-to-register crossings only, and shift mode then passed
   * - electrical
     - 121 pins over 0.5 ns (SRAM ``addr1`` up to 2.3 ns), 3 cluster inputs
       over their driver's 353 fF
     - the same crowded wires
   * - design
     - the design file lists only the SRAM among its macros
     - the tile must be listed there too
   * - structure, crossings
     - 16 unread inputs, 25 unlisted crossings
     - entries missing from the configuration; both passed once added

The checks named as passed after a mend were run again alone with
``--only structure,crossings,slack,constrained,exceptions,sdc``, where slack
kept only its two functional items and the others passed.

Not checked
-----------

No flow timing was read on routed wires, because the router's own extraction
refused a layout with 1,605 faults. The clock tree was not judged across both
levels by the sign-off, which counts only the block's own registers. The
skew of 1.04 ns over both levels and the latency up to 4.42 ns come from the
router's estimates and exceed the specification's 0.8 ns and 4.0 ns budgets.
Metal density was not checked.

Release 1.1
===========

Release 1.1 is the design of commit 9220c0a. It adds the ``REVISION``
register and spare cells to release 1.0 (record Release 1.0). The block is an
ECO on release 1.0's routed block (record Block ECO, release 1.1), and the tile
was laid out anew with its spares (record Tile spares by ECO).

It was built by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone of 9220c0a with an empty build folder: release 1.0's layouts from
a7b29ef with their digests checked, the tile laid out anew, the block's ECO on
release 1.0's routed block, the whole sign-off of each level with its frozen
check, and every script, in 71 minutes. The figures were committed as
runs/signoff.csv, the pin order tables and the layout pictures in d77d3d9,
which changes nothing that the build reads; the clone was brought to d77d3d9
and ``make signoff-release`` applied the release bars to the same layouts in
the same folder (Release bars, below).

Sign-off
--------

The summary lines of the recorded run::

   SIGNOFF PASS noc_tile: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS carnelian_noc: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``noc_tile``
     - ``carnelian_noc``
   * - Setup slack, ss (ns)
     - +0.277
     - +0.240 (estimate, through the tile's abstract: ``u_tile_ne`` pin
       ``ingress_ready[1]`` to ``cluster_ne_in_ready[1]``)
   * - Hold slack, ff (ns)
     - +0.120
     - +0.053
   * - Cell area (um2)
     - 211,095
     - 391,478
   * - Power on the workload, tt (mW)
     - 32.9
     - 307.9 (estimate)
   * - Static IR drop
     - 0.073% (VDD)
     - 1.466% (VDD), 1.379% (VSS)
   * - Router violations
     - 0
     - 0
   * - Frozen: cells added, removed, resized, moved
     - 1,530, 1,629, 2,527, 19,749 (laid out anew)
     - 1,144, 0, 0, 0
   * - Frozen: nets rerouted
     - 24,917
     - 584

Release 1.0's figures, from the record Release 1.0: tile setup +0.345, hold
+0.144 ns, 32.5 mW; block setup +0.300, hold +0.053 ns, cell area 383,305
um2, 306.2 mW, IR drop 1.449% (VDD).

The block's ECO in this run added 1,162 cells (the frozen check counts 1,144,
18 fewer, as many as the diodes): the 72 cells of the revision patch, 933
spare cells, 139 slew buffers (74 on nets at the tile pins, judged
on release 1.0's own extraction, and 65 on the patch's nets, judged on the
placement estimate) and 18 antenna diodes, all in free sites; the router left
no violation.

Scripts
-------

The scripts of ``make signoff`` ran after the block's sign-off, and all
passed:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Flat timing
     - PASS. Block and tiles: setup +0.147 ns (func, slow), hold +0.055 ns
       (func, fast); the tile alone +0.147 and +0.129 ns.
   * - Clock check
     - PASS. ``net_clk`` from 3.081 to 3.571 ns (3.749 ns late) across both
       levels at the slow corner, skew 0.490 ns against 0.8 ns, and 0.164 ns
       within a tile against 0.3 ns (release 1.0: 0.472 and 0.142 ns).
   * - Floorplan check
     - PASS at the tile's floorplan (57.9%) and both final layouts; 19 and 21
       spare flip-flops outside the scan chains.
   * - Scan shift simulation
     - PASS, 5 and 9 chains.
   * - Reset checks
     - PASS on the RTL and the synthesized netlists.
   * - Revision tie check
     - PASS, 16 bits, revision 1.1, on the synthesized and final block
       netlists.
   * - Spare report
     - PASS. Tile 25 groups (19 with a flip-flop), 319 cells, 1.20% of cell
       area, every logic cell within 92 um of a group; block 76 groups (21
       with a flip-flop), 933 cells, 1.72%, within 254 um.
   * - Hand-off views and checks, hand-off timing
     - PASS at both levels in both modes at both corners. Self-tests:
       constraints 3 of 3, hand-off timing 2 of 2 and LEF 3 of 3 fail as
       expected.

Release bars
------------

``make signoff-release`` (``signoff run --release`` at both levels) in the
same clone at d77d3d9 took 45 minutes::

   SIGNOFF PASS noc_tile: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS carnelian_noc: 32 passed; not applicable: rebuilt, faults

Each level's record check (16 items) found every figure of runs/signoff.csv
measured again within its tolerance. Nothing is on the pending list.

The release run before this one
-------------------------------

An earlier release run (``make signoff`` with ``--record`` in a clean clone
of 3037cb8; the block was then rebuilt in the same folder at 411705f, which
added antenna diodes to the ECO) passed both sign-offs, but the clock check
failed: ``net_clk`` skew 1.074 ns across both levels and 0.790 ns within each
tile. The earliest register was the spare flip-flop ``spare_g11_11_sdfxtp_1``
at 1.021 ns, against 1.46 ns or later for every other register: it had joined
a leaf that clocks the crossbar's clock gates, which the tree reaches about
0.5 ns ahead of the registers. The record first put the failure on the tree's
balance between gated and free branches; the clock check's own report names
the spare flip-flop. Spare flip-flops now join only leaves that clock no clock
gate and no macro (5fc291e). With the skew gone, the hand-off timing self-test
``timing_tile_fast_parasitics``, which had exited 0 because the check widens
its allowance by the clock check's skew, fails as expected again.

The new tile layout then drove one release 1.0 net at a tile output with a
weaker buffer, and a quick sign-off run of the block failed its electrical
check there (0.519 ns against 0.5). The ECO now repairs the nets at the tile
pins on release 1.0's own extraction (9220c0a; record Block ECO, release 1.1).

That earlier run's figures: tile setup +0.249, hold +0.135 ns; block setup
+0.062, hold +0.053 ns; flat timing +0.012 and +0.054 ns.

Pin order
---------

The eight pin order tables came out of the hand-off of this run equal to
release 1.0's (a7b29ef) below their first line, which names 9220c0a without a
dirty mark. The commit is read once when make starts, and the files that the
build itself rewrites (these tables, the layout pictures and runs/signoff.csv)
do not mark it dirty.

Checks of continuous integration
--------------------------------

The timed run of ``.ci/run`` below, at 9220c0a, ran on its own layouts the
block's flow gate, early check and equivalence proof, the floorplan check and
its 21 self-tests, the reset checks, the flow gate's 10 self-tests, the
equivalence self-test, the scan shift simulation with its self-tests, the
start digest self-test, the spare report and its self-test, the revision tie
check with its 9 self-tests and the folded synthesis, the 13 revision mutants,
and the metal-only trial (record Metal-only revision trial). All passed.

CI
--

``.ci/run`` from a clean clone of 9220c0a, with an empty HOME and an empty
build folder, passed in 1,586 s (26.4 min), with the release run's sign-off
sharing the machine. Its first step builds release 1.0's layouts, the tile and
the source checks side by side. A run at 0e0fcb1, which records this
release, passed in 1,525 s; runs at 411705f and 3037cb8 passed in 1,454 s and
1,365 s.

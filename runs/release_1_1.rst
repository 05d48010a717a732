Release 1.1
===========

Release 1.1 is the design of commit 411705f. It adds the ``REVISION``
register and spare cells to release 1.0 (record Release 1.0). The block is an
ECO on release 1.0's routed block (record Block ECO, release 1.1), and the tile
was laid out anew with its spares (record Tile spares by ECO).

It was built by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone of 3037cb8. The tile passed its whole sign-off there. The block's
sign-off failed its antenna check on 7 release 1.0 nets into tile pins (record
Block ECO, release 1.1), so the clone was brought to 411705f, which changes
only the ECO script, and the block was built again in the same folder by
``make carnelian_noc-gds`` and signed off by ``signoff run
signoff/carnelian_noc.toml --record``, and every script of ``make signoff``
ran after it. The build folder was not empty at the start: it held release 1.0's
layouts, which the same ``make release-1.0`` had built in it from an empty
folder for an earlier commit of the same rules and which matched the committed
digests, and the layouts of earlier release runs, which the content stamps
made the flow redo from the floorplan (tile) and from the ECO (block).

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
     - +0.249
     - +0.062 (estimate, through the tile's abstract)
   * - Hold slack, ff (ns)
     - +0.135
     - +0.053
   * - Cell area (um2)
     - 211,821
     - 391,497
   * - Power on the workload, tt (mW)
     - 32.6
     - 306.8 (estimate)
   * - Static IR drop
     - 0.069%
     - 1.456% (VDD)
   * - Router violations
     - 0
     - 0
   * - Frozen: cells added, removed, resized, moved
     - 1,386, 1,575, 2,722, 21,739 (laid out anew)
     - 1,135, 0, 0, 0
   * - Frozen: nets rerouted
     - 24,772
     - 568

Release 1.0's figures, from the record Release 1.0: tile setup +0.345, hold
+0.144 ns, 32.5 mW; block setup +0.300, hold +0.053 ns, cell area 383,305
um2, 306.2 mW, IR drop 1.449% (VDD).

Scripts
-------

The scripts of ``make signoff`` ran after the block's sign-off:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Flat timing
     - PASS. Block and tiles: setup +0.012 ns (func, slow), hold +0.054 ns
       (func, fast); the tile alone +0.038 and +0.142 ns.
   * - Clock check
     - FAIL. ``net_clk`` skew across both levels 1.074 ns against 0.8 ns, and
       within each tile 0.790 ns against 0.3 ns (earliest 1.021 ns, latest
       1.811 ns at the slow corner). Release 1.0: 0.472 and 0.142 ns.
   * - Floorplan check
     - PASS at the tile's floorplan and both final layouts.
   * - Scan shift simulation
     - PASS, 5 and 9 chains.
   * - Reset checks
     - PASS on the RTL and the synthesized netlists.
   * - Revision tie check
     - PASS, 16 bits, revision 1.1, on the synthesized and final block
       netlists.
   * - Spare report
     - PASS. Tile 25 groups (19 with a flip-flop), 319 cells, 1.20% of cell
       area, every logic cell within 133 um of a group; block 76 groups (21
       with a flip-flop), 933 cells, 1.72%, within 254 um.
   * - Hand-off views and checks, hand-off timing
     - Views, constraint loading, LEF against pin order and hand-off timing
       PASS at both levels. Self-tests: constraints 3 of 3 and LEF 3 of 3
       fail as expected; of the two hand-off timing cases,
       ``timing_tile_fast_parasitics`` exited 0 on the new tile instead of
       failing, so ``make handoff-selftest`` failed.

The clock check's failure comes from the tile's tree. Aimed at a slew of
0.16 ns, so that the sign-off's clock slew limit holds with the spares in, the
tree reaches the crossbar's gated branches about 0.74 ns after its free ones;
the tree builder warned of it (CTS-0927) and the tile's own sign-off, whose
clock checks judge slews and the ports' skew, passed. Release 1.1 is not
released until the skew is closed, and ``make signoff-release`` was not run.

Pin order
---------

The eight pin order tables came out of the hand-off of this run equal to
release 1.0's (a7b29ef) below their first line, which now names 411705f
without a dirty mark. The commit is read once when make starts, and the files
that the build itself rewrites (these tables, the layout pictures and
runs/signoff.csv) no longer mark it dirty.

Checks of continuous integration
--------------------------------

The timed run of ``.ci/run`` below, at 411705f, ran on its own layouts the
block's flow gate, early check and equivalence proof, the floorplan check and
its 21 self-tests, the reset checks, the flow gate's 10 self-tests, the
equivalence self-test, the scan shift simulation with its self-tests, the
start digest self-test, the spare report and its self-test, the revision tie
check with its 9 self-tests and the folded synthesis, the 13 revision mutants,
and the metal-only trial (record Metal-only revision trial). All passed.

CI
--

``.ci/run`` from a clean clone of 411705f, with an empty HOME and an empty
build folder, passed in 1,454 s (24.2 min), with a sign-off run of the block
sharing the machine. Its first step builds release 1.0's layouts, the tile and
the source checks side by side. A run at 3037cb8 passed in 1,365 s.

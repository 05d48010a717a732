Release 1.1.1
=============

Release 1.1.1 delivers release 1.1's layouts (record Release 1.1) unchanged,
rebuilt as an ECO from release 1.0's sources. The tree holds release 1.0's
RTL, testbench, constraints, flows and sign-off configurations, and ``eco/``
holds release 1.1: the RTL and testbench patches, the tile's settings as an
overlay on its frozen flow, the block's ECO scripts, and the digests of both
releases' layouts (Carnelian-NOC specification, Release 1.1). Release 1.1 had
changed the decoder, the testbench and the tile's settings in place and
rebuilt release 1.0 from the repository's history, so a source archive of it
could not build it (design review R-23).

It was built by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone of 2c9e484 with an empty build folder: release 1.0's layouts from the
checkout with their digests checked, the patched copy of the RTL and
testbench, the tile laid out anew with the overlay, the block's ECO, the whole
sign-off of each level with the 1.1 configurations, and every script, in 62.5
minutes. The figures were committed as runs/signoff.csv and the pin order
tables in ea97ab8, which changes nothing that the layouts read. The clone was
brought to ea97ab8, whose testbench patch adds the configuration reset checks
of 7bf79fa (design review R-26), and ``make signoff-release`` applied the
release bars to the same layouts in the same folder (Release bars, below).

Digests
-------

Release 1.1's final DEFs and netlists, rebuilt in this form, equal those of
release 1.1's release run byte for byte, and release 1.0's starts, rebuilt
from the checkout without git, equal release 1.0's. The build checks both
(``make release-1.0-start`` before the ECO, ``make release-1.1-digests`` among
the scripts of ``make signoff``):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Result
   * - ``build/noc_tile/final/noc_tile.def``
     - ``7f337b8e...15dae896``
     - OK
   * - ``build/noc_tile/final/noc_tile.v``
     - ``4079cf1a...fa124df6``
     - OK
   * - ``build/carnelian_noc/final/carnelian_noc.def``
     - ``6e5b38f1...f30a7727``
     - OK
   * - ``build/carnelian_noc/final/carnelian_noc.v``
     - ``8fc483e5...b980887c``
     - OK
   * - release 1.0 ``noc_tile.def``
     - ``7b3a4143...50ff625b``
     - OK
   * - release 1.0 ``carnelian_noc.def``
     - ``0cabe67f...cdf28d5b``
     - OK
   * - release 1.0 block constraints ``6_1_fill.sdc``
     - ``565030f5...55b1ecf3``
     - OK
   * - release 1.0 block extraction ``6_final.spef``
     - ``c4387788...a4c38b29``
     - OK

The full digests are in ``eco/release_1_1.sha256`` and
``eco/release_1_0.sha256``. The start check's self-test refused a copy of the
starts with one changed DEF coordinate and one with one changed resistance in
the extraction (``make release-1.0-start-selftest``, run in continuous
integration).

Sign-off
--------

The summary lines of the recorded run::

   SIGNOFF PASS noc_tile_1_1: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS carnelian_noc_1_1: 31 passed; not applicable: rebuilt, faults, record

Every figure of both reports equals that of release 1.1's run, except the
testbench's run time: setup +0.277 and +0.240 ns (the block's through the
tile's abstract, an estimate), hold +0.120 and +0.053 ns, cell area 211,095 and
391,478 um2, power 32.9 and 307.9 mW (the block's an estimate), IR drop
0.073% and 1.466%, no router violation. The goals passed: the tile's
synthesized netlist has release 1.0's 18,184 cells, and the block removed,
resized and moved no release 1.0 cell. The frozen figures, recorded without a
bound, are 1,530 cells added, 1,629 removed, 19,749 moved and 24,917 nets
rerouted at the tile, laid out anew, and 1,144 cells added and 584 nets
rerouted at the block.

Scripts
-------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Flat timing
     - PASS. Block and tiles: setup +0.147 ns (func, slow), hold +0.055 ns
       (func, fast), shift setup +0.871 ns; the tile alone +0.147 and +0.129 ns.
   * - Clock check
     - PASS. ``net_clk`` from 3.081 to 3.571 ns (3.749 ns late) at the slow
       corner, skew 0.490 ns across both levels and 0.164 ns within a tile.
   * - Floorplan check
     - PASS at the tile's floorplan and both final layouts.
   * - Scan shift simulation
     - PASS, 5 and 9 chains.
   * - Reset checks
     - PASS on the RTL of release 1.1 and the synthesized netlists.
   * - Hand-off views and checks, hand-off timing
     - PASS at both levels in both modes at both corners. Self-tests:
       constraints 3 of 3, hand-off timing 2 of 2 and LEF 3 of 3 fail as
       expected.
   * - Digests of release 1.1's layouts
     - PASS, 4 of 4.
   * - Revision tie check
     - PASS, 16 bits, revision 1.1, on the synthesized and final block
       netlists.
   * - Spare report
     - PASS. Tile 25 groups, 319 cells, 1.20% of cell area, within 92 um;
       block 76 groups, 933 cells, 1.72%, within 254 um.

The eight pin order tables came out equal to release 1.1's below their first
line, which names 2c9e484.

Release bars
------------

``make signoff-release`` (``signoff run --release`` at both levels) in the
same clone at ea97ab8 took 38.6 minutes::

   SIGNOFF PASS noc_tile_1_1: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS carnelian_noc_1_1: 32 passed; not applicable: rebuilt, faults

Each level's record check (16 items) found every figure of runs/signoff.csv
measured again within its tolerance, and the goals passed again. The testbench
of ea97ab8, with the configuration reset checks, passed at both levels (block
20 of 20 items, tile 16 of 16), with coverage of 100% of lines and branches,
mutants 30 of 30 and control mutants 20 of 20 at both levels, and gate
simulation. Its twelve runs took 14.5 s at the block level and 18.3 s at the
tile level. Nothing is on the pending list.

Release 1.0
-----------

``make release-1.0-signoff`` in the same clone at ea97ab8 ran release 1.0's
own ``make signoff`` in ``build/release_1_0``, the checkout's copy without
``eco/``, with the release 1.0 configurations, which have no ``[frozen]``
table, in 42.2 minutes::

   SIGNOFF PASS noc_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS carnelian_noc: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record check compared the figures with release 1.0's rows of
runs/signoff.csv (from 7a2a80e) and passed. The lock check has nothing to
compare in that folder, which has no copy of the locked limits beside it; the
configurations include the same limits files. Every script passed: flat timing
setup +0.117 ns and hold +0.054 ns, the clock check, the floorplan check, the
scan shift simulation (5 and 9 chains), the reset checks and the hand-off views
with their checks, self-tests and timing. The flow's final report of the block
was written again in that run from the same routed database, and release
1.0's starts still met their digests afterwards.

An earlier ``make release-1.0-signoff`` in the development folder failed only
its record check (block cell area 383,305 um2 against 391,478 recorded),
because runs/signoff.csv then held release 1.1's figures under the release 1.0
configurations' names. Release 1.1 now records under its own names, and the
release 1.0 rows are release 1.0's again.

Continuous integration
----------------------

``.ci/run`` from a clean clone of 7bf79fa, with an empty HOME and an empty
build folder, passed in 1,458 s (24.3 min), with the release run's sign-off
sharing the machine. Its first step builds release 1.0's layouts from the
checkout, release 1.1's tile and the source checks side by side. It ran the
block's ECO, both levels' flow gates, early checks and equivalence proofs, the
floorplan, reset, flow-gate, equivalence, scan shift, start digest (both
cases), spare and revision tie checks with their self-tests, the 13 revision
mutants and the metal-only trial. All passed. Its final DEFs and netlists
met release 1.1's digests (checked on that run's build folder), and continuous
integration now checks them itself (``release-1.1-digests`` among its checks,
added after that run). A second run, from a clean clone of de489dc with the
machine otherwise idle, passed in 1,185 s (19.8 min), the digest check of
release 1.1's layouts included.

A run that failed
-----------------

The first clean run, at 081baf1, stopped after the tile: the rule that writes
release 1.1's design list did not make its folder, which the development build
already had. 2c9e484 makes it, and the run above started again from an empty
build folder.

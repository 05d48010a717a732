Release 1.2
===========

Release 1.2 repairs the configuration port, which never acknowledged a request
that was high at every edge at which it saw a configuration reset: a request
raised in P0 to P2 of a minimum-length reset, or held through the power-up
reset (design review R-26). The port left such a request in ``RELEASE``, which
waits for ``cfg_req`` low. The repair keeps that state and answers the request
once in the first cycle out of reset, while ``in_reset`` is still high, with
``cfg_ack`` and ``0xFFFFFFFF``. ``REVISION`` reads 1.2. The tile is release
1.1's, and the block is a metal-only ECO on release 1.1's routed block
(Carnelian-NOC specification, Release 1.2).

Testbench
---------

The reset_cfg run now starts with a write held through the power-up reset,
expects reads held from P0 to P2 to be answered once in P11 with
``0xFFFFFFFF``, and holds writes from P0 to P2 alone, with a second
configuration reset and with a network reset (verification plan, Runs). On
release 1.1's RTL the run fails with 16 errors, every new check among them::

   ERROR t=1758337 cycle 193: write held through the power-up reset got 0 acknowledges, expected 1
   ERROR t=16238337 cycle 1786: read held from P0 of a configuration reset got no cfg_ack in 40 cycles, expected P11
   ERROR t=27798337 cycle 3058: write held from P0 of a configuration reset and a network reset got no cfg_ack in 40 cycles, expected P11
   test reset_cfg: 16 errors

On release 1.2's RTL all twelve runs pass in the simulator and in the
sign-off's bench check at both levels.

The ECO
-------

A first repair gave the held request the free state code 3 and moved
``state[0]`` as well as ``cfg_ack`` and the read data. Its thirteen gates took
the port's spare group and the grid group ``g02``, 76 um away, and the
router's final report then listed pins over the 0.5 ns slew limit on weak start
nets that had gained a load: ``state[1]``'s D (an ``o21ai_0``), the old
``state[0]`` D (an ``o22ai_1``) and the read data's hold term (an
``and2_0``). Moving every gate with a weak input into the port's group left 11
pins over the limit, 0.74 ns on ``state[1]``'s D, which no placement of spare
gates can mend. Marking the held request by ``in_reset`` instead needs no
change of the state and no load on those nets, and ten gates of the port's
group suffice.

.. list-table::
   :header-rows: 1

   * - Repair
     - Spare gates
     - Pins over 0.5 ns slew
     - Worst slew (ns)
   * - state code 3, port group and ``g02``
     - 13
     - 19 or more
     - 0.76
   * - state code 3, weak inputs in the port group
     - 13
     - 11
     - 0.74
   * - ``RELEASE`` with ``in_reset``, port group (released)
     - 10
     - 0
     - below 0.5

The ECO's record from the release run::

   eco 1.2: held state on spare_port_2_nand2_2
   eco 1.2: held request on spare_port_3_nand2_2
   eco 1.2: held on spare_port_4_nor2_2
   eco 1.2: held, inverted on spare_port_0_inv_2
   eco 1.2: network ready kept on spare_port_5_nor2_2
   eco 1.2: network ready term on spare_port_1_inv_2
   eco 1.2: network ready term, buffered on spare_port_10_buf_4
   eco 1.2: hold term on spare_port_9_mux2_2
   eco 1.2: cfg_ack's old D, inverted on spare_port_6_a21oi_2
   eco 1.2: cfg_ack's D on spare_port_7_o21ai_2
   eco 1.2: revision 1.2, 2 bits moved, 10 spare gates used, 22 nets to route
   new_cells 0
   touched_nets 22
   fill_restored 287974
   fill_added 0
   antenna_diodes 0
   router_violations 0

The flow's final report of the block gave setup +0.142 ns and hold +0.057 ns,
as for release 1.1. The routed netlist was proved equal to release 1.2's RTL
(equivalence exit 0), and the same proof against release 1.1's RTL finds the
difference at ``cfg_ack``.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of d419b5a
with an empty build folder took 67.1 minutes. It built release 1.0's layouts
from the checkout and met their digests, built release 1.1's tile and block
and met their digests, ran release 1.2's ECO, and signed off both levels::

   SIGNOFF PASS noc_tile_1_2: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS carnelian_noc_1_2: 31 passed; not applicable: rebuilt, faults, record

Every recorded sign-off figure of the tile equals release 1.1.1's. The block's equal
release 1.1.1's except the hold slack (+0.053268 against +0.053327 ns), the
wire length (4.20921 against 4.20878 m) and the synthesized cell count of the
new RTL (16,902 against 16,729; the layout is release 1.1's netlist with the
ECO). The block's frozen check against release 1.1's routed DEF passed with
base layers kept, and its goals with 0 cells added, removed, resized and moved;
22 nets were routed again.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Flat timing
     - PASS. Block and tiles: setup +0.147 ns (func, slow), hold +0.054 ns
       (func, fast), shift setup +0.871 ns; the tile alone +0.147 and
       +0.129 ns.
   * - Clock check
     - PASS. ``net_clk`` from 3.081 to 3.571 ns (3.749 ns late) at the slow
       corner, skew 0.490 ns across both levels and 0.164 ns within a tile.
   * - Floorplan check, scan shift simulation, reset checks
     - PASS (5 and 9 chains).
   * - Hand-off views and checks, hand-off timing
     - PASS at both levels in both modes at both corners, and every self-test
       failed as expected.
   * - Digests of release 1.1's and release 1.2's layouts
     - PASS, 4 of 4 and 2 of 2.
   * - Revision tie check
     - PASS, 16 bits, revision 1.2, on the synthesized and final netlists.
   * - Spare report
     - PASS. Tile 25 groups, none in use; block 76 groups, 10 cells in use,
       all in the group beside the configuration port.

Release 1.2's final DEF and netlist met the digests of the development build
(``eco/release_1_2.sha256``). The figures were committed as runs/signoff.csv,
with the pin order tables and the block's picture, in 10cc17f.

Release bars
------------

The clone was brought to 10cc17f, which adds only the figures, and ``make
signoff-release`` (``signoff run --release`` at both levels) applied the
release bars to the same layouts in 49.1 minutes, with continuous integration
sharing the machine::

   SIGNOFF PASS noc_tile_1_2: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS carnelian_noc_1_2: 32 passed; not applicable: rebuilt, faults

Each level's record check (16 items) found every figure of runs/signoff.csv
measured again, and the goals passed again. The testbench passed at both
levels (block 20 of 20 items, tile 16 of 16) with coverage of 100% of lines
and branches, mutants 30 of 30 and control mutants 20 of 20, and gate
simulation. Its twelve runs took 17.9 s at the block level and 16.4 s at the
tile level; the reset_cfg run simulates 72 us. Nothing is on the pending list.

Continuous integration
----------------------

``.ci/run`` from a clean clone of 10cc17f, with an empty HOME and an empty
build folder, passed in 1,858 s (31.0 min) while the release bars ran. It
built release 1.0's layouts, release 1.1's tile and block and release 1.2's
ECO, ran both levels' flow gates, early checks and equivalence proofs, the
floorplan, reset, flow-gate, equivalence, scan shift, start digest, spare and
revision tie checks with their self-tests, the digests of release 1.1's and
1.2's layouts and the 13 revision mutants, and lock, design, testbench,
coverage and mutants at both levels. A first attempt stopped at once, because
the script that started it passed an empty ``OPENROAD_EXE`` to the build; the
run above kept the machine's environment with an empty HOME. A second run,
from a clean clone of 1c8fe60 (later commits change documents only), passed in
2,437 s (40.6 min) with the machine otherwise idle.

Not run
-------

Release 1.0's own sign-off (``make release-1.0-signoff``) and release 1.1's
configurations were not run again; release 1.0's layouts and release 1.1's
were rebuilt and met their digests. The power-up case in which the port's
flip-flops power up idle with ``in_reset`` high is not simulated (verification
plan, Not tested).

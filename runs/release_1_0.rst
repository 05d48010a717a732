Release 1.0
===========

Release 1.0 is the design of commit a7b29ef. It was built from a clean clone
of that commit, with an empty build folder, by ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, which laid out both levels to GDS, gave each the whole
sign-off and then ran every script of the project. Its figures were committed
as runs/signoff.csv in 7a2a80e, which changes nothing that the build reads, and
``make signoff-release`` then applied the release bars to the same layouts in
the same folder at 7a2a80e. Both runs passed at both levels with nothing on the
pending list.

A first invocation that asked for ``--release`` and ``--record`` together
built the tile and stopped at its sign-off, because the sign-off writes the
record in a run of its own and compares with it in a release. The second
invocation went on in the same build folder, so the tile's layout is that of
the first. The tile's routed netlist equals that of e0ed795 byte for byte, and
the block's equals that of run B1 of the record Wire RC against the sign-off
extraction.

Sign-off
--------

The summary lines of the recorded run::

   SIGNOFF PASS noc_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS carnelian_noc: 30 passed; not applicable: frozen, rebuilt, faults, record

and of the release run::

   SIGNOFF PASS noc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS carnelian_noc: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``noc_tile``
     - ``carnelian_noc``
   * - Setup slack, ss (ns)
     - +0.345
     - +0.300
   * - Hold slack, ff (ns)
     - +0.144
     - +0.053
   * - Static IR drop, VDD and VSS
     - 0.081% and 0.052% (met4 strap pins as supplies)
     - 1.449% and 1.363% (both ends of every met5 strap)
   * - Power on the workload, tt (mW)
     - 32.5
     - 306.2 (estimate, SRAMs at Liberty and 6 mW each)
   * - Cell area (um2)
     - 211,543
     - 383,305
   * - Mutants, all and control
     - 30/30, 20/20
     - 30/30, 20/20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Testbench, 12 runs (s)
     - 14.5
     - 15.5
   * - Router violations, global-route overflow
     - 0, 39,492
     - 0, 22

The block's timing through the SRAMs and across the tiles' boundaries rests on
the SRAM's typical-only view and the tile's timing views, so it is an
estimate there. Flat timing below covers the tiles' boundaries with their
netlists. No project fault is listed, so the faults check had nothing to run
in either run.

Flat timing and clocks
----------------------

``make flat-timing`` read both levels' routed netlists with the kit's maximum-
and minimum-RC extraction. The worst paths of the block with its four tiles:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - From, to
     - Hold (ns)
     - From, to
   * - func, slow
     - +0.117
     - ``u_tile_se/g_ingress[1].u_ingress.u_fifo.rd_gray[0]`` to
       ``u_tile_se/g_ingress[1].u_ingress.credit_count``
     - +0.305
     - ``scan_in[8]`` to ``u_cfg_port.cfg_rdata[24]`` (scan data)
   * - func, fast
     - +3.209
     - ``g_buffer[4].u_buffer.u_sram.u_macro/dout1[30]`` to
       ``g_buffer[4].u_buffer.fifo_data[30]``
     - +0.054
     - ``scan_in[8]`` to ``u_cfg_port.cfg_rdata[24]`` (scan data)
   * - shift, slow
     - +0.900
     - ``u_tile_ne/ingress_reset_n`` to
       ``u_tile_ne/g_ingress[1].u_ingress.credit_count``
     - +0.305
     - ``scan_in[8]`` to ``u_cfg_port.cfg_rdata[24]`` (scan data)
   * - shift, fast
     - +6.820
     - ``block_cluster_rst_n[0]`` to ``g_buffer[0].u_fifo.memory[9][10]``
     - +0.054
     - ``scan_in[8]`` to ``u_cfg_port.cfg_rdata[24]`` (scan data)

The tile alone reads +0.117 ns setup and +0.143 ns hold (func), and +0.900 and
+0.143 ns in shift. ``make clock-check`` at the slow corner gave ``net_clk``
an insertion delay of 3.081 to 3.553 ns (3.731 ns with the late derate) at
13,140 registers of both levels, a skew of 0.472 ns across both levels and
0.142 ns within a tile, against limits of 6.0, 0.8 and 0.3 ns.

Hand-off
--------

``make handoff`` built the views of both levels, loaded each hand-off SDC
alone (12 sessions, none with a message) and found every pin of both abstracts
on the edge, layer and offset of the pin order (818, 818, 925 and 818 pins on
the block's north, east, south and west edges). ``make handoff-timing`` timed
the block from its hand-off files alone. Read with the tiles' netlists, every
register path equals flat timing to the picosecond. Port paths differ by up to
0.102 ns (agent hold at slow), within the allowance of 1.05 times the clock
check's skew, because the budgets' reference register is chosen among the
block's own registers there and among all registers in flat timing. Read with
the tiles' timing models, the figures through the tiles' pins are within
0.001 ns of flat timing in func mode, and setup reads up to 40 ns pessimistic
in shift mode, where each tile model counts as a register of both its clocks.
The self-tests of the three checks failed as expected on all 8 bad inputs.
The committed pin order tables are those of this run. Their first line names
``a7b29ef-dirty``, because by then the run had written runs/signoff.csv and the
layout picture into its checkout.

The floorplan check (tile 57.9% with its taps), the scan shift simulation (5
tile chains, 9 block chains of 3,270, 3,270, 3,270, 3,314, 597, 597, 597, 597
and 76 flops) and the reset checks on RTL and both netlists passed in the same
run.

Continuous integration
----------------------

``.ci/run`` ran once in one piece from a clean clone of 7a2a80e, with an empty
``HOME`` and ``../shared`` beside the clone, on an otherwise idle machine. It
passed every step (``ci: every step passed``) in 1,944 s, 32.4 minutes, against
the aim of 30. Its steps, timed from the run's own output:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - Tile: synthesis and the flow to GDS (detailed routing about 340)
     - 461
   * - Tile: flow gate, early sign-off and equivalence
     - 35
   * - Block: synthesis, tile views and the flow to GDS, flow gate
     - 128
   * - Block: early sign-off and equivalence
     - 75
   * - Floorplan, reset, flow-gate, equivalence and scan shift checks with
       their self-tests
     - 56
   * - Tile: lock, design, bench, coverage and mutants
     - 593
   * - Block: lock, design, bench, coverage and mutants
     - 596

The two source checks take 1,189 s, 61% of the run. At each level the bench
and coverage take about 240 s and the mutants about 350 s more, and these keep
the run above 30 minutes. The tile's detailed routing is the longest layout
step.

Not run
-------

- No project fault is listed for the sign-off's faults check.
- DRC and LVS of the merged hand-off GDS as one layout, beyond the block's
  sign-off, which reads the tile and SRAM layouts with it.
- Metal density, dynamic IR drop, current density and crosstalk.
- The chip's own grid, pads or bumps, whose drop adds to the figures above.

# Carnelian-NOC

Carnelian-NOC is a four-tile circuit-switched stream network for the DSP
clusters and stream agents of a radio baseband SoC, built in sky130
(sky130_fd_sc_hd cells and sky130_sram_macros) for 110 MHz at the slow corner
(ss, 1.60 V, 100 C). One hardened router tile (`noc_tile`) is placed four
times in a 2x2 grid; the block (`carnelian_noc`) holds the eight 512x32 SRAM
stream buffers, the egress FIFOs, the configuration port and the clock and
reset distribution. Every circuit carries one stream of 32-bit I/Q words at
one word per cycle under credit flow control.

![Block layout, routed](runs/carnelian_noc_final.png)

This is release 1.0. The RTL is frozen, with the block outline fixed at
2,648.68 x 2,414.00 um. `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of a7b29ef, with an empty build folder, built both levels to GDS and
gave SIGNOFF PASS for `noc_tile` and `carnelian_noc`, and every script after it
passed: flat timing across the block and its four tiles in both modes at both
corners, the clock check, the floorplan check, the scan shift simulation, the
reset checks, the hand-off views with their constraint and abstract checks, and
the hand-off timing against flat timing. Its figures are in runs/signoff.csv
(commit 7a2a80e, which changes nothing that the build reads), and `make
signoff-release` on the same layouts at 7a2a80e passed the release bars at both
levels with nothing open. The figures below come from that run, the release run
(record Release 1.0), unless a row names another. The integration notes are in
[doc/integration.rst](doc/integration.rst), and the tools and the step each runs
in [tools/README.rst](tools/README.rst).

## Targets and measured results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Lanes per link | 3 to 7, planned 6 | 5: at 6 the full 26 x 26 crossbar routes on met1 to met4 only up to 42% starting utilization (58% required), and the tile at 42% makes the block 7.46 mm2, over 7 mm2; tried flat at 58%, one-bit slices, four-bit slices and a four-bit ring | 763cf28, records Router tile routing at six lanes and Router tile, crossbar in bit slices |
| Cells | about 109,000 at 6 lanes (estimate) | planned and synthesized at 5 lanes: 89,570 instances, 89,558 cells (4 x 18,184 in the tiles, 16,822 at the block level) and 12 macros | a7b29ef, release run (size) |
| Lane rate | 1000 words per 1000 cycles | 1000 (`FIGURE lane_rate_permille`) | a7b29ef, release run (bench) |
| Hop latency | at most 3 cycles | 2 cycles (testbench assertion) | a7b29ef, release run (bench) |
| Tile clock, 110 MHz | setup and hold >= 0 | setup +0.345 ns (ss), hold +0.144 ns (ff), SIGNOFF PASS | a7b29ef, release run |
| Block clock, 110 MHz | setup and hold >= 0 | setup +0.300 ns (ss), hold +0.053 ns (ff), SIGNOFF PASS (paths through the SRAMs are estimates) | a7b29ef, release run |
| Flat timing, block and four tiles | setup and hold >= 0 in every mode at both corners | setup +0.117 ns (func, slow), hold +0.054 ns (func, fast) | a7b29ef, release run (`make flat-timing`) |
| Hand-off timing | equal to flat timing within the stated tolerance | register paths equal to the picosecond, port paths within 0.102 ns (allowed 0.50 ns at slow) | a7b29ef, release run (`make handoff-timing`) |
| Starting utilization | 58% per partition | tile 57.9% with its 4,147 taps | a7b29ef, release run (floorplan check) |
| Outline | at most 7 mm2, aspect 0.9 to 1.1 | 2,648.68 x 2,414.00 um, 6.394 mm2, 1.097; tile 500.94 x 650.08 um | a7b29ef, release run (goals) |
| Channels | at most 40 um | 20.24 and 20.40 um | a7b29ef, release run (flow outline; floorplan check holds them to 40 um) |
| Insertion delay | at most 6.0 ns | net_clk 3.08 to 3.73 ns across both levels (slow, with late derate) | a7b29ef, release run (`make clock-check`) |
| Skew across both levels | at most 0.8 ns | net_clk 0.472 ns; within a tile 0.142 ns | a7b29ef, release run (`make clock-check`) |
| Static IR drop | 3% per rail (1.2% tile, 1.8% block) | tile 0.081% (VDD), 0.052% (VSS), fed over its met4 strap pins; block 1.449% (VDD), 1.363% (VSS), fed at both ends of its 40 met5 straps per rail, where the chip joins them; 1.53% in all | a7b29ef, release run |
| Power | none set | block 306.2 mW on the workload at tt, 25 C: four tiles at 32.5 mW each, eight SRAMs at 12.1 mW each (Liberty and 6 mW), 79.6 mW of block logic and clock (estimate) | a7b29ef, release run |
| Detailed routing | no violation | tile 0, block 0 | a7b29ef, release run |
| Mutants | 85% all, 70% control | 30/30 and control 20/20 at both levels | a7b29ef, release run |
| Coverage | 90% lines and branches | 100% and 100% at both levels | a7b29ef, release run |
| Testbench time | under 40 s | 15.5 s (block), 14.5 s (tile) for 12 runs | a7b29ef, release run (bench) |

Figures that rest on the tile's abstract or the SRAM's typical-only timing view
are estimates, and so are power and IR drop, which count each SRAM at its
Liberty power and 6 mW more. The flat timing and clock figures come from the
project's own scripts on the kit's maximum- and minimum-RC extraction of both
levels.

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the protocol
models (`make model`), the RTL and the testbench, both levels' constraints by
mode, both levels from RTL to GDS with their equivalence proofs, both levels'
whole sign-off and release bars, scan chains at both levels (shift simulation
through every chain), the four-state reset check, the floorplan check, the flow
gate, flat timing and the clock check across both levels, the hand-off views
with their checks, and the integration notes. Nothing is on the pending list.
The repair margins have their measured basis in the record Wire RC against the
sign-off extraction: the block estimates wires with values fitted to the
sign-off's extraction and repairs with 15% of slew and 0.1 ns of setup to
spare, and the tile keeps 0.2 ns, which covers flat timing's extraction.

Open or not done, with the reason:

- The static IR drop feeds the block's grid at both ends of its met5 straps,
  where the chip's straps join them. The chip's own grid and its pads or bumps
  are not known here, so their drop is not included.
- The tile's hand-off views, the block's sign-off across the tile boundary and
  every path through an SRAM rest on abstracts or the SRAM's typical-only
  model. Flat timing with the tiles' netlists covers the tile boundary, not
  the SRAM.
- The block's abstract gives each input's antenna gate area on one layer only.
- No fault special to this project is listed for the sign-off's faults check,
  so that check had nothing to run in the release.
- Not run: DRC and LVS of the merged hand-off GDS as one layout beyond the
  sign-off's own, metal density, dynamic IR drop, current density and
  crosstalk (integration notes, Not measured).

## Use

The project needs the sign-off command `signoff` on the path, the
OpenROAD flow scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`,
Verilator and the tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | the test command of continuous integration: both levels' flows through GDS, their gates, early constraint checks and equivalence proofs, the floorplan, reset, flow-gate, equivalence and scan shift checks with their self-tests, and lock, design, testbench, coverage and mutants at both levels |
| `make noc_tile-gds`, `make carnelian_noc-gds` | the layout of each level |
| `make signoff` | each level built to GDS and given the whole sign-off, tile first, then flat timing, the clock check, the floorplan check, the scan shift simulation, the reset checks and the hand-off views with their checks (`SIGNOFF_ARGS=--record` writes its figures to runs/signoff.csv) |
| `make signoff-release` | the release bars at both levels on the layouts that `make signoff` built, against the recorded figures |
| `make flat-timing clock-check` | flat timing and clock insertion and skew across both levels |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and each edge's pin order (doc/pin_order), with the constraints loaded alone and the abstracts checked against the pin order |
| `make handoff-timing` | the block timed from its hand-off files alone, against flat timing |
| `make model` | the protocol models (outside CI) |

Make `build/` a link to a folder of your own to keep results between
checkouts. The documents are in `doc/`, the run records and their table in
`runs/`.

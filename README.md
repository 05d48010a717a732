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

The RTL is frozen, with the block outline fixed at 2,648.68 x 2,414.00 um.
`make signoff` from a clean checkout of e0ed795 built both levels to GDS and
gave SIGNOFF PASS for `noc_tile` and `carnelian_noc`, and every script after
it passed: flat timing across the block and its four tiles in both modes at
both corners, the clock check, the floorplan check, the scan shift simulation
and the reset checks. The design is signed off at that commit.

## Targets and measured results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Lanes per link | 3 to 7, planned 6 | 5: at 6 the full 26 x 26 crossbar routes on met1 to met4 only up to 42% starting utilization (58% required), and the tile at 42% makes the block 7.46 mm2, over 7 mm2; tried flat at 58%, one-bit slices, four-bit slices and a four-bit ring | 763cf28, records Router tile routing at six lanes and Router tile, crossbar in bit slices |
| Cells | about 109,000 at 6 lanes (estimate) | planned and synthesized: 89,570 at 5 lanes (4 x 18,184 tile, 16,834 block cells without the tiles) | dc3c682, synthesis of both levels |
| Lane rate | 1000 words per 1000 cycles | 1000 (`FIGURE lane_rate_permille`) | dc3c682, tile sign-off run (bench) |
| Hop latency | at most 3 cycles | 2 cycles (testbench assertion) | dc3c682, tile sign-off run (bench) |
| Tile clock, 110 MHz | setup and hold >= 0 | setup +0.345 ns (ss), hold +0.144 ns (ff), SIGNOFF PASS | dc3c682, tile sign-off run |
| Block clock, 110 MHz | setup and hold >= 0 | setup +0.291 ns (ss), hold +0.056 ns (ff), SIGNOFF PASS | 606f0e8, block sign-off run |
| Flat timing, block and four tiles | setup and hold >= 0 in every mode at both corners | setup +0.117 ns (func, slow), hold +0.056 ns (func, fast) | 606f0e8, `make flat-timing` |
| Starting utilization | 58% per partition | tile 58.0% | dc3c682, floorplan check |
| Outline | at most 7 mm2, aspect 0.9 to 1.1 | 2,648.68 x 2,414.00 um, 6.394 mm2, 1.097 | ff99ca4, record Block, pin openings and port buffers |
| Channels | at most 40 um | 20.24 and 20.40 um | ff99ca4, floorplan check |
| Insertion delay | at most 6.0 ns | net_clk 3.44 to 4.07 ns across both levels (slow) | 606f0e8, `make clock-check` |
| Skew across both levels | at most 0.8 ns | net_clk 0.436 ns; within a tile 0.142 ns | 606f0e8, `make clock-check` |
| Static IR drop | 3% per rail (1.2% tile, 1.8% block) | tile 0.08%, block 0.12% (ideal supplies on the met5 pins) | dc3c682 and 606f0e8, sign-off runs |
| Detailed routing | no violation | tile 0, block 0 | dc3c682 and 606f0e8 |
| Mutants | 85% all, 70% control | 30/30 and control 20/20 at both levels with the credit checks; 29/30 in the whole sign-off of e0ed795, before it | 702da62, `make bench` (sign-off lock, design, bench, coverage and mutants) |
| Coverage | 90% lines and branches | 100% and 100% at both levels | dc3c682, sign-off coverage |

Figures that rest on the tile's abstract or the SRAM's typical-only timing view
are estimates. The flat timing and clock figures come from the project's own
scripts on the kit's maximum- and minimum-RC extraction of both levels.

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the protocol
models (`make model`), the RTL and the testbench, both levels' constraints by
mode, both levels from RTL to GDS with their equivalence proofs, both levels'
whole sign-off, scan chains at both levels (shift simulation through every
chain), the four-state reset check, the floorplan check, the flow gate, flat
timing and the clock check across both levels, and the hand-off targets.

Open or not done:

- The credit checks in the orphan run, which kill the last surviving mutants
  at both levels, were added after the signed-off run of e0ed795. They were
  judged with the sign-off's lock, design, bench, coverage and mutants checks
  alone, not by a second whole sign-off. With them the bench takes 48 s, and
  the sign-off notes that over 40 s slows its gate-level and mutant checks.
- The credit return is not tested for every pairing of input and output lane,
  and no run takes `INFLIGHT` above 127 on the `outer_y` tx lanes
  (verification plan, Not tested).
- The sign-off's IR drop feeds the grid at all its met5 pins; the chip's bump
  or pad plan is not known here.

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

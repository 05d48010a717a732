# Carnelian-NOC

Carnelian-NOC is a four-tile circuit-switched stream network for the DSP
clusters and stream agents of a radio baseband SoC, built in sky130
(sky130_fd_sc_hd cells and sky130_sram_macros) for 110 MHz at the slow corner
(ss, 1.60 V, 100 C). One hardened router tile (`noc_tile`) is placed four
times in a 2x2 grid; the block (`carnelian_noc`) holds the eight 512x32 SRAM
stream buffers, the egress FIFOs, the configuration port and the clock and
reset distribution. Every circuit carries one stream of 32-bit I/Q words at
one word per cycle under credit flow control.

![Block layout, detailed route with open violations](runs/carnelian_noc_final.png)

The design is not signed off. The tile passes every layout and timing check
of the sign-off; the block routes with open detailed-route violations (see
below and `signoff/pending`).

## Targets and measured results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Lanes per link | 3 to 7, planned 6 | 5 (6 does not route within 7 mm2) | 763cf28, record Router tile routing at five lanes |
| Cells | about 109,000 (estimate) | 89,746 at synthesis (4 x 18,228 tile, 16,834 block cells without the tiles) | a7ef8b2, synthesis of both levels |
| Lane rate | 1000 words per 1000 cycles | 1000 (`FIGURE lane_rate_permille`) | 313bd4c, testbench workload runs |
| Hop latency | at most 3 cycles | 2 cycles (testbench assertion) | 313bd4c, testbench |
| Tile clock, 110 MHz | setup and hold >= 0 | setup +0.140 ns, hold +0.130 ns (sign-off, extracted) | a7ef8b2, tile sign-off run |
| Block clock, 110 MHz | setup and hold >= 0 | setup -0.153 ns (2 endpoints), hold +0.059 ns (sign-off on an unfinished route) | a7ef8b2, block sign-off run |
| Starting utilization | 58% per partition | tile 58.0% | 763cf28, floorplan check |
| Outline | at most 7 mm2, aspect 0.9 to 1.1 | 2534.60 x 2309.28 um, 5.853 mm2, 1.098 | a7ef8b2, record Block, placed with the five-lane tile |
| Channels | at most 40 um | 20.24 and 20.40 um | a7ef8b2, same record |
| Insertion delay | at most 6.0 ns | net_clk 3.38 to 4.42 ns (router estimate) | c5d7f01, record Block, routed |
| Skew across both levels | at most 0.8 ns | 1.04 ns (router estimate), open | c5d7f01, record Block, routed |
| Static IR drop | 3% per rail (1.2% tile, 1.8% block) | tile 0.08%; block not judged on a finished route | a7ef8b2, tile sign-off run |
| Detailed routing | no violation | tile 0; block 3,763, open | c5d7f01 |
| Mutants | 85% all, 70% control | 29/30 at both levels; control 19/20 block, 20/20 tile | 313bd4c, sign-off mutants |
| Coverage | 90% lines and branches | 100% and 100% at both levels | 313bd4c, sign-off coverage |

Figures that rest on the tile's abstract or the SRAM's typical-only timing view
are estimates.

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the protocol
models (`make model`), the RTL and the testbench, both levels' constraints by
mode, the tile from RTL to GDS with its equivalence proof and its sign-off
layout checks, the block through detailed routing, scan chains at both levels
(shift simulation through every chain), the four-state reset check, the
floorplan check, the flow gate, flat timing, the clock check and the hand-off
targets.

Open, each with its figure in `signoff/pending`: the block's detailed route
(3,763 violations in the pin openings and SRAM bands), and with it its DRC,
LVS, antenna, electrical and final timing; two cluster-input setup paths;
skew across both levels; the RTL freeze, which waits for a routed block.

## Use

The project needs the sign-off command `signoff` on the path, the
OpenROAD flow scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`,
Verilator and the tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | the test command of continuous integration: both levels' flows through detailed routing, their gates and early constraint checks, the tile's equivalence, the floorplan and reset checks with their self-tests, and lock, design, testbench, coverage and mutants at both levels |
| `make noc_tile-gds`, `make carnelian_noc-route` | the layout of each level |
| `make signoff` | the whole sign-off, tile first |
| `make flat-timing clock-check` | flat timing and clock insertion and skew across both levels |
| `make handoff pin-order` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, and each edge's pin order |
| `make checks-extra` | the flow gate's self-test, the reset check on netlists and the scan shift simulation, not yet run from a clean checkout at five lanes and so outside CI |
| `make model` | the protocol models (outside CI) |

Make `build/` a link to a folder of your own to keep results between
checkouts. The documents are in `doc/`, the run records and their table in
`runs/`.

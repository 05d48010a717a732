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

This is release 1.1.1. It delivers release 1.1's layouts unchanged, rebuilt
as an ECO in the form that the requirements set, and corrects what is handed
over around them. The repository's RTL, testbench, constraints, flows and
sign-off configurations are those of release 1.0, and `make release-1.0`
rebuilds release 1.0's layouts from them in a folder of its own. Release 1.1
stands in `eco/`: the RTL and testbench patches, which make applies to a copy
in the build folder, the tile's settings for its new layout as an overlay on
its frozen flow, the block's ECO scripts on release 1.0's routed block, and the
digests of both releases' layouts. Each level of release 1.1 signs off with a
configuration of its own (`signoff/noc_tile_1_1.toml`,
`signoff/carnelian_noc_1_1.toml`), which adds the frozen check against release
1.0 and the ECO's goals to the level's limits. The final DEFs and netlists of
both levels equal those of release 1.1 byte for byte (`make
release-1.1-digests`). Release 1.1.1 also gives the integration notes the
delivered layouts' figures, specifies the configuration requester's rule in a
configuration reset with a test of every cycle's outcome, and adds the digest
of the extraction that the block's ECO reads.

Release 1.1 added a `REVISION` register (`0x10FE`, reading 1.1) and spare
cells to release 1.0, because software and production test could not tell one
revision of the block from the next and neither level had spare cells for
metal-only fixes. Each bit of `REVISION` comes from a tie cell of its own, so a
later revision can be set by metal alone. The block is an ECO on the routed,
signed-off release 1.0 block: the revision logic and 76 spare groups were laid
into free sites, and every release 1.0 cell, pin and clock tree element kept
its place. The tile was laid out anew with 25 spare groups, because four ECO
attempts on the routed release 1.0 tile left 54 to 83 router violations
(record Tile spares by ECO). It keeps release 1.0's ports, pins, pin order and
outline. A metal-only trial set the revision to 1.2 by moving two tie
connections (record Metal-only revision trial).

`make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean clone of 2c9e484
with an empty build folder built release 1.0's layouts from the checkout and
met their digests, laid the tile out anew with the settings of `eco/`, ran the
block's ECO, and gave SIGNOFF PASS for `noc_tile_1_1` (29 passed) and
`carnelian_noc_1_1` (31 passed), each with its frozen check against release
1.0 and its goals, in 62.5 minutes. Every script passed after it: flat timing
across the block and its four tiles in both modes at both corners, the clock
check, the floorplan check, the scan shift simulation, the reset checks, the
hand-off views with their checks and self-tests, hand-off timing, the digest
check of release 1.1's layouts, the revision tie check and the spare report.
Every sign-off figure equals release 1.1's except the testbench's run time. Its
figures were committed as runs/signoff.csv in ea97ab8. The clone was brought to
ea97ab8, whose testbench patch adds the configuration reset checks (7bf79fa),
and `make signoff-release` gave SIGNOFF PASS at both levels on the same layouts
(30 and 32 checks passed, the record check included). `make
release-1.0-signoff` then gave SIGNOFF PASS for release 1.0's `noc_tile` (28
passed) and `carnelian_noc` (30 passed) in `build/release_1_0`, with the
release 1.0 configurations, and every release 1.0 script passed. Release 1.1.1
is released. The figures below come from that run (record Release 1.1.1)
unless a row names another.

The integration notes are in [doc/integration.rst](doc/integration.rst), and
the tools and the step each runs in [tools/README.rst](tools/README.rst).

![Spare groups (red) and revision logic (orange) in the block](runs/carnelian_noc_spares.png)

## Targets and measured results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Lanes per link | 3 to 7, planned 6 | 5: at 6 the full 26 x 26 crossbar routes on met1 to met4 only up to 42% starting utilization (58% required), and the tile at 42% makes the block 7.46 mm2, over 7 mm2; tried flat at 58%, one-bit slices, four-bit slices and a four-bit ring | 763cf28, records Router tile routing at six lanes and Router tile, crossbar in bit slices |
| Cells | about 109,000 at 6 lanes (estimate) | synthesized at 5 lanes: 18,184 per tile and 16,729 at the block level (release 1.0: 89,558 in all); placed with spares and repair buffers: 23,469 per tile, 36,767 at the block level | 2c9e484, release 1.1.1 run (size, placement) |
| Revision | readable, metal-programmable | `REVISION` reads 0x0101; each bit on its own tie cell in the final netlist (check passes, fails on a folded synthesis); 13 of 13 revision mutants caught; revision 1.2 set by moving 2 tie connections, base layers unchanged, equal to the 1.2 RTL | 2c9e484, release 1.1.1 run (check-revision-ties); 7bf79fa, CI run (revision-mutants, revision-trial) |
| Spare cells | groups near the logic at both levels | tile: 25 groups, 319 cells, 1.20% of cell area, every logic cell within 92 um of a group; block: 76 groups, 933 cells, 1.72%, within 254 um; 19 and 21 groups with a flip-flop | 2c9e484, release 1.1.1 run (spares-report) |
| ECO on release 1.0 | release 1.0 cells, pins and tree kept; the ECO form of the requirements | block: frozen check passes (placement, clock tree, pins, pin order, outline, ports), goals of 0 cells removed, resized and moved met; cells added 1,144, nets rerouted 584; tile laid out anew, ports, pins, pin order and outline kept, its 18,184 synthesized cells those of release 1.0; RTL, testbench and flows of release 1.0 in the tree, release 1.1 in `eco/` | 2c9e484, release 1.1.1 run (frozen) |
| Release 1.1 layouts | rebuilt unchanged | final DEFs and netlists of both levels equal release 1.1's release run (four SHA-256 digests); release 1.0's starts meet theirs (four digests, the extraction included) | 2c9e484, release 1.1.1 run (`make release-1.1-digests`, `make release-1.0-start`) |
| Configuration reset | outcome of every cycle specified and tested | requests raised in P0 to P8 of a minimum-length reset: P0 to P2 wait for `cfg_req` low, P3 to P8 acknowledged in P16; a requester keeping the rule acknowledged within 7 cycles; a wrong expectation fails the run | ea97ab8, `make signoff-release` (bench, `reset_cfg`) |
| Lane rate | 1000 words per 1000 cycles | 1000 (`FIGURE lane_rate_permille`) | ea97ab8, `make signoff-release` (bench) |
| Hop latency | at most 3 cycles | 2 cycles (testbench assertion) | ea97ab8, `make signoff-release` (bench) |
| Tile clock, 110 MHz | setup and hold >= 0 | setup +0.277 ns (ss), hold +0.120 ns (ff), SIGNOFF PASS, release bars PASS | 2c9e484, release 1.1.1 run; ea97ab8, `make signoff-release` |
| Block clock, 110 MHz | setup and hold >= 0 | setup +0.240 ns (ss; worst path from `u_tile_ne` pin `ingress_ready[1]` to `cluster_ne_in_ready[1]`, through the tile's abstract, so an estimate), hold +0.053 ns (ff), SIGNOFF PASS, release bars PASS | 2c9e484, release 1.1.1 run; ea97ab8, `make signoff-release` |
| Flat timing, block and four tiles | setup and hold >= 0 in every mode at both corners | setup +0.147 ns (func, slow), hold +0.055 ns (func, fast); the tile alone +0.147 and +0.129 ns | 2c9e484, release 1.1.1 run (`make flat-timing`) |
| Hand-off timing | equal to flat timing within the stated tolerance | PASS at both levels in both modes at both corners; both self-tests fail on their bad inputs | 2c9e484, release 1.1.1 run (`make handoff-timing`, `make handoff-selftest`) |
| Starting utilization, channels | 58% per partition; channels at most 40 um | floorplan check passes on the tile's floorplan (57.9%) and both final layouts (release 1.0: channels 20.24 and 20.40 um; the block's floorplan is unchanged) | 2c9e484, release 1.1.1 run (`make check-floorplan`) |
| Insertion delay and skew | at most 6.0 ns; skew at most 0.8 ns | net_clk 3.081 to 3.571 ns (3.749 ns with the late derate) at the slow corner, skew across both levels 0.490 ns, within each tile 0.164 ns against the project's 0.3 (release 1.0: 0.472 and 0.142) | 2c9e484, release 1.1.1 run (`make clock-check`) |
| Outline | at most 7 mm2, aspect 0.9 to 1.1 | 2,648.68 x 2,414.00 um, 6.394 mm2, 1.097; tile 500.94 x 650.08 um (unchanged) | 2c9e484, release 1.1.1 run (goals, frozen) |
| Static IR drop | 3% per rail (1.2% tile, 1.8% block) | tile 0.073%; block 1.466% (VDD), fed at both ends of its met5 straps | 2c9e484, release 1.1.1 run |
| Power | none set | tile 32.9 mW; block 307.9 mW on the workload at tt (estimate) | 2c9e484, release 1.1.1 run |
| Detailed routing | no violation | tile 0, block 0 | 2c9e484, release 1.1.1 run |
| Mutants | 85% all, 70% control | 30/30 and control 20/20 at both levels | ea97ab8, `make signoff-release` |
| Coverage | 90% lines and branches | 100% and 100% at both levels | ea97ab8, `make signoff-release` |
| Testbench time | under 40 s | 14.5 s (block), 18.3 s (tile) for 12 runs | ea97ab8, `make signoff-release` (bench) |

Figures that rest on the tile's abstract or the SRAM's typical-only timing view
are estimates, and so are power and IR drop, which count each SRAM at its
Liberty power and 6 mW more. The flat timing and clock figures come from the
project's own scripts on the kit's maximum- and minimum-RC extraction of both
levels.

## Releases

| Release | Commit | Build and sign-off |
|---|---|---|
| 1.1.1 | 2c9e484 (figures in ea97ab8) | release 1.1's layouts, rebuilt in the ECO form: `make signoff` builds release 1.0 from the checkout in `build/release_1_0`, checks its digests, applies the patches of `eco/` to a copy in `build/release_1_1`, lays the tile out anew with the overlay of `eco/noc_tile`, runs the block's ECO and signs off both levels with `signoff/*_1_1.toml`; `make signoff-release` applies the release bars |
| 1.1 | 9220c0a (figures in d77d3d9) | the same layouts, built with release 1.1's changes made in place and release 1.0 rebuilt from its commit |
| 1.0 | a7b29ef | `make release-1.0` builds its layouts from this checkout's sources in `build/release_1_0`, and `make release-1.0-signoff` runs its sign-off and scripts there with `signoff/noc_tile.toml` and `signoff/carnelian_noc.toml` |

## What is closed and what is open

Closed in release 1.1.1: release 1.1 built as an ECO from release 1.0's sources
in the tree, with its RTL and testbench changes as patches in `eco/`, the
tile's settings as an overlay on its frozen flow, sign-off configurations of
its own with the frozen check and goals, and layouts equal to release 1.1's by
digest; the integration notes with the delivered layouts' figures and the
budgets derived again (unchanged); the configuration requester's rule in a
configuration reset, with the outcome of each cycle specified and tested; the
extraction that the block's ECO reads under the start digests, whose self-test
refuses a changed one. Everything closed in releases 1.0 and 1.1 stays closed:
the `REVISION` register with its tie cells, checks and mutants, the spare cells
and their report, the metal-only trial, the specification, interface and
design review, the protocol models, both levels' constraints by mode, scan, the
four-state reset check, the floorplan check, the flow gate, flat timing, the
clock check and the hand-off views with their checks. Nothing is on the pending
list.

Open or not done, with the reason:

- The tile was laid out anew, not changed by ECO: four ECO attempts on the
  routed release 1.0 tile left 54 to 83 router violations, because its met1
  covers nearly all free sites (record Tile spares by ECO). Its frozen check
  keeps ports, pins, pin order and outline only, and its frozen figures are
  recorded without a bound.
- 55 of the block's 76 spare groups and 6 of the tile's 25 hold no
  flip-flop, because a spare flip-flop more than 30 um from a strong `net_clk`
  leaf's flip-flops broke the clock slew limit.
- The configuration port can still wait for ever on a request raised in the
  first three cycles of a configuration reset. The RTL is frozen, so the
  requester's rule in the interface specification is what prevents it, and a
  requester not reset by `cfg_rst_n` must keep it by design. The power-up case
  and resets longer than the minimum are specified but are not in the
  sign-off's testbench.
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
  crosstalk (integration notes, Not measured). The metal-only trial ran only
  the sign-off's frozen and equivalence checks.

## Use

The project needs the sign-off command `signoff` on the path, the
OpenROAD flow scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`,
Verilator, rsync, patch and the tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | the test command of continuous integration: release 1.0's layouts from the checkout, release 1.1's tile and the block's ECO through GDS, their gates, early constraint checks and equivalence proofs, the floorplan, reset, flow-gate, equivalence, scan shift, start digest, spare and revision tie checks with their self-tests, the digests of release 1.1's layouts, the revision mutants, the metal-only trial, and lock, design, testbench, coverage and mutants at both levels |
| `make noc_tile-gds`, `make carnelian_noc-eco-gds` | release 1.1's layout of each level: the tile with the settings of `eco/noc_tile`, the block by the ECO on release 1.0's routed block |
| `make release-1.0`, `make release-1.0-signoff` | release 1.0 built, or signed off, from this checkout's sources in `build/release_1_0` |
| `make release-1.0-start`, `make release-1.1-digests` | the digests of release 1.0's starts and of release 1.1's final DEFs and netlists |
| `make eco-sources` | release 1.1's RTL and testbench: the patches of `eco/` applied to a copy in `build/release_1_1`, and its design lists |
| `make noc_tile-eco-trial` | the ECO of the tile's spares on release 1.0's routed tile, kept with its record |
| `make revision-trial` | revision 1.2 set on the 1.1 block by metal alone, judged by the sign-off's frozen and equivalence checks |
| `make spares-report`, `make check-revision-ties`, `make revision-mutants` | the spare groups against their plan with pictures, every revision bit's own tie cell, and the bench against mutants of the revision |
| `make signoff` | each level of release 1.1 built to GDS and given the whole sign-off with its frozen check against release 1.0 and its goals, tile first, then flat timing, the clock check, the floorplan check, the scan shift simulation, the reset checks, the hand-off views with their checks, the digests of release 1.1's layouts, the revision tie check and the spare report (`SIGNOFF_ARGS=--record` writes its figures to runs/signoff.csv) |
| `make signoff-release` | the release bars at both levels on the layouts that `make signoff` built, against the recorded figures |
| `make flat-timing clock-check` | flat timing and clock insertion and skew across both levels |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and each edge's pin order (doc/pin_order), with the constraints loaded alone and the abstracts checked against the pin order |
| `make handoff-timing` | the block timed from its hand-off files alone, against flat timing |
| `make model` | the protocol models (outside CI) |

Make `build/` a link to a folder of your own to keep results between
checkouts. The documents are in `doc/`, the run records and their table in
`runs/`.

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

This is release 1.2. It repairs the configuration port, which never
acknowledged a request that was high at every edge of a configuration reset
(one raised in the first three cycles of the reset, or held through the
power-up reset), and sets `REVISION` to 1.2. The port now answers such a
request once, in its first cycle out of reset, with `cfg_ack` and
`0xFFFFFFFF`, because it cannot tell whether the access was made, and never
takes it again. The change is a metal-only ECO on release 1.1's routed block:
ten gates of the spare group beside the configuration port are rewired and two
revision bits move to the other output of their tie cells; no cell is added,
removed, resized or moved, and 22 nets are routed again. The tile is release
1.1's. The interface specification gives the outcome of a request raised in
each cycle of a configuration reset and at power-up (Requests in a
configuration reset).

Release 1.1 added the `REVISION` register (`0x10FE`) and spare cells to
release 1.0, because software and production test could not tell one revision
of the block from the next and neither level had spare cells for metal-only
fixes. Each bit of `REVISION` comes from a tie cell of its own, so a later
revision is set by metal alone, as release 1.2's is. Release 1.1's block is an
ECO on the routed, signed-off release 1.0 block: the revision logic and 76
spare groups were laid into free sites, and every release 1.0 cell, pin and
clock tree element kept its place. The tile was laid out anew with 25 spare
groups, because four ECO attempts on the routed release 1.0 tile left 54 to 83
router violations (record Tile spares by ECO). It keeps release 1.0's ports,
pins, pin order and outline. Release 1.1.1 delivered release 1.1's layouts
unchanged, rebuilt in the ECO form above.

The repository's RTL, testbench, constraints, flows and sign-off
configurations are those of release 1.0, and `make release-1.0` rebuilds
release 1.0's layouts from them in a folder of its own. `eco/` holds the later
releases: release 1.1's RTL and testbench patches, its tile settings as an
overlay on the frozen tile flow and its block ECO on release 1.0's routed
block, and release 1.2's patches and metal-only ECO on release 1.1's block,
with the digests of each release's layouts. Make applies the patches to
copies in `build/release_1_1` and `build/release_1_2`, rebuilds release 1.1's
block in a flow variant of its own and checks it against its digests before
release 1.2's ECO starts. Each level of release 1.2 signs off with
`signoff/noc_tile_1_2.toml` and `signoff/carnelian_noc_1_2.toml`; the block's
adds the frozen check against release 1.1's routed DEF (base layers kept) and
the ECO's goals to its limits.

`make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean clone of d419b5a
with an empty build folder built release 1.0's layouts and release 1.1's tile
and block from the checkout, met their digests, ran release 1.2's ECO, and
gave SIGNOFF PASS for `noc_tile_1_2` (29 passed) and `carnelian_noc_1_2` (31
passed) in 67.1 minutes. Every script passed after it: flat timing across the
block and its four tiles in both modes at both corners, the clock check, the
floorplan check, the scan shift simulation, the reset checks, the hand-off
views with their checks and self-tests, hand-off timing, the digest checks of
release 1.1's and 1.2's layouts, the revision tie check and the spare report.
Its figures were committed as runs/signoff.csv in 10cc17f. The clone was
brought to 10cc17f, which changes nothing that the layouts read, and `make
signoff-release` gave SIGNOFF PASS at both levels on the same layouts (30 and
32 checks passed, the record check included) in 49.1 minutes. Continuous
integration (`.ci/run`) passed from a clean clone of 10cc17f with an empty
HOME in 1,858 s, sharing the machine with the release bars, and again from a
clean clone of 1c8fe60, whose later commits change documents only, in 2,437 s. Release 1.2 is
released. The figures below come from the release run (record Release 1.2)
unless a row names another.

The integration notes are in [doc/integration.rst](doc/integration.rst), and
the tools and the step each runs in [tools/README.rst](tools/README.rst).

![Spare groups (red) and revision logic (orange) in the block](runs/carnelian_noc_spares.png)

## Targets and measured results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Lanes per link | 3 to 7, planned 6 | 5: at 6 the full 26 x 26 crossbar routes on met1 to met4 only up to 42% starting utilization (58% required), and the tile at 42% makes the block 7.46 mm2, over 7 mm2; tried flat at 58%, one-bit slices, four-bit slices and a four-bit ring | 763cf28, records Router tile routing at six lanes and Router tile, crossbar in bit slices |
| Cells | about 109,000 at 6 lanes (estimate) | synthesized at 5 lanes: 18,184 per tile and 16,902 at the block level (release 1.2's RTL; the block's layout is release 1.1's netlist with the ECO); placed with spares and repair buffers: 23,469 per tile, 36,767 at the block level | d419b5a, release 1.2 run (size, placement) |
| Revision | readable, metal-programmable | `REVISION` reads 0x0102; set from 1.1 by moving 2 tie connections; each bit on its own tie cell in the final netlist (check passes, fails on a folded synthesis); 13 of 13 revision mutants caught | d419b5a, release 1.2 run (check-revision-ties); 10cc17f, CI run (revision-mutants) |
| Spare cells | groups near the logic at both levels | tile: 25 groups, 319 cells, 1.20% of cell area, every logic cell within 92 um of a group; block: 76 groups, 933 cells, 1.72%, within 254 um; 19 and 21 groups with a flip-flop; 10 block spares in use by release 1.2, all in the group beside the configuration port | d419b5a, release 1.2 run (spares-report) |
| ECO of release 1.2 on release 1.1 | metal only; cells, places, pins and tree kept | frozen check passes (base layers, clock tree, pins, pin order, outline, ports), goals of 0 cells added, removed, resized and moved met; 22 nets routed again, 10 spare gates and 2 tie connections rewired, no router violation, no slew, load or fanout limit broken | d419b5a, release 1.2 run (frozen, goals) |
| ECO of release 1.1 on release 1.0 | release 1.0 cells, pins and tree kept | block: frozen check passed (placement, clock tree, pins, pin order, outline, ports), goals of 0 cells removed, resized and moved met; cells added 1,144, nets rerouted 584; tile laid out anew, ports, pins, pin order and outline kept, its 18,184 synthesized cells those of release 1.0 | 2c9e484, release 1.1.1 run (frozen) |
| Earlier layouts | rebuilt unchanged from the checkout | release 1.0's starts meet their four digests (the extraction included), release 1.1's final DEFs and netlists their four, and release 1.2's block DEF and netlist equal the development build's (two digests) | d419b5a, release 1.2 run (`make release-1.0-start`, `make release-1.1-digests`, `make release-1.2-digests`) |
| Configuration reset | one acknowledge for every request, the outcome of every cycle specified and tested | reads held from P0 to P2 of a minimum-length reset answered once in P11 with 0xFFFFFFFF, writes too, also with a second configuration reset and with a network reset; a write held through the power-up reset answered once; P3 to P8 acknowledged in P16; a requester raising `cfg_req` after the rise acknowledged within 7 cycles; on release 1.1's RTL the run fails with 16 errors | 10cc17f, `make signoff-release` (bench, `reset_cfg`); daf9657, the run in the simulator on release 1.1's RTL |
| Lane rate | 1000 words per 1000 cycles | 1000 (`FIGURE lane_rate_permille`) | 10cc17f, `make signoff-release` (bench) |
| Hop latency | at most 3 cycles | 2 cycles (testbench assertion) | 10cc17f, `make signoff-release` (bench) |
| Tile clock, 110 MHz | setup and hold >= 0 | setup +0.277 ns (ss), hold +0.120 ns (ff), SIGNOFF PASS, release bars PASS | d419b5a, release 1.2 run; 10cc17f, `make signoff-release` |
| Block clock, 110 MHz | setup and hold >= 0 | setup +0.240 ns (ss; worst path from `u_tile_ne` pin `ingress_ready[1]` to `cluster_ne_in_ready[1]`, through the tile's abstract, so an estimate), hold +0.053 ns (ff), SIGNOFF PASS, release bars PASS | d419b5a, release 1.2 run; 10cc17f, `make signoff-release` |
| Flat timing, block and four tiles | setup and hold >= 0 in every mode at both corners | setup +0.147 ns (func, slow), hold +0.054 ns (func, fast); the tile alone +0.147 and +0.129 ns | d419b5a, release 1.2 run (`make flat-timing`) |
| Hand-off timing | equal to flat timing within the stated tolerance | PASS at both levels in both modes at both corners; both self-tests fail on their bad inputs | d419b5a, release 1.2 run (`make handoff-timing`, `make handoff-selftest`) |
| Starting utilization, channels | 58% per partition; channels at most 40 um | floorplan check passes on the tile's floorplan (57.9%) and both final layouts (release 1.0: channels 20.24 and 20.40 um; the block's floorplan is unchanged) | d419b5a, release 1.2 run (`make check-floorplan`) |
| Insertion delay and skew | at most 6.0 ns; skew at most 0.8 ns | net_clk 3.081 to 3.571 ns (3.749 ns with the late derate) at the slow corner, skew across both levels 0.490 ns, within each tile 0.164 ns against the project's 0.3 (release 1.0: 0.472 and 0.142) | d419b5a, release 1.2 run (`make clock-check`) |
| Outline | at most 7 mm2, aspect 0.9 to 1.1 | 2,648.68 x 2,414.00 um, 6.394 mm2, 1.097; tile 500.94 x 650.08 um (unchanged) | d419b5a, release 1.2 run (goals, frozen) |
| Static IR drop | 3% per rail (1.2% tile, 1.8% block) | tile 0.073%; block 1.466% (VDD), fed at both ends of its met5 straps | d419b5a, release 1.2 run |
| Power | none set | tile 32.9 mW; block 307.9 mW on the workload at tt (estimate) | d419b5a, release 1.2 run |
| Detailed routing | no violation | tile 0, block 0 | d419b5a, release 1.2 run |
| Mutants | 85% all, 70% control | 30/30 and control 20/20 at both levels | 10cc17f, `make signoff-release` |
| Coverage | 90% lines and branches | 100% and 100% at both levels | 10cc17f, `make signoff-release` |
| Testbench time | under 40 s | 17.9 s (block), 16.4 s (tile) for 12 runs | 10cc17f, `make signoff-release` (bench) |

Figures that rest on the tile's abstract or the SRAM's typical-only timing view
are estimates, and so are power and IR drop, which count each SRAM at its
Liberty power and 6 mW more. The flat timing and clock figures come from the
project's own scripts on the kit's maximum- and minimum-RC extraction of both
levels.

## Releases

| Release | Commit | Build and sign-off |
|---|---|---|
| 1.2 | d419b5a (figures in 10cc17f) | release 1.1's tile, and a metal-only ECO on release 1.1's block: `make signoff` builds release 1.0 in `build/release_1_0` and checks its digests, applies the patches of `eco/` to copies in `build/release_1_1` and `build/release_1_2`, lays the tile out with the overlay of `eco/noc_tile`, rebuilds release 1.1's block in the flow variant `release_1_1` and checks its digests, runs release 1.2's ECO and signs off both levels with `signoff/*_1_2.toml`; `make signoff-release` applies the release bars |
| 1.1.1 | 2c9e484 (figures in ea97ab8) | release 1.1's layouts, rebuilt in the ECO form with `signoff/*_1_1.toml`; run those configurations in a checkout of e3eba07 |
| 1.1 | 9220c0a (figures in d77d3d9) | the same layouts, built with release 1.1's changes made in place and release 1.0 rebuilt from its commit |
| 1.0 | a7b29ef | `make release-1.0` builds its layouts from this checkout's sources in `build/release_1_0`, and `make release-1.0-signoff` runs its sign-off and scripts there with `signoff/noc_tile.toml` and `signoff/carnelian_noc.toml` |

## What is closed and what is open

Closed in release 1.2: the configuration port answers a request held through a
configuration reset or the power-up reset once, with `0xFFFFFFFF`, and never
takes it again; the testbench checks each case and fails on release 1.1's RTL;
the interface specification, the integration notes and the design review say
what the port does; the repair is a metal-only ECO with the spare group beside
the port, signed off with the frozen check on base layers against release
1.1's block; `REVISION` reads 1.2. The interface specification also states the
port timings and outcomes that it had left open: the cycle in which a tile
judges an access and an error event falls, when an orphan's credit returns and
`INFLIGHT` counts, the handshake below 50 MHz, how soon each reset shows at the
ports, which access a network reset meets, how many words a cluster reset
discards, and stopped clocks. Everything closed in releases 1.0 to 1.1.1 stays
closed: the ECO form with release 1.0's sources in the tree, the digests of
every release's layouts, the `REVISION` register with its tie cells, checks
and mutants, the spare cells and their report, the specification, interface
and design review, the protocol models, both levels' constraints by mode,
scan, the four-state reset check, the floorplan check, the flow gate, flat
timing, the clock check and the hand-off views with their checks. Nothing is on
the pending list.

Open or not done, with the reason:

- The tile was laid out anew in release 1.1, not changed by ECO: four ECO
  attempts on the routed release 1.0 tile left 54 to 83 router violations,
  because its met1 covers nearly all free sites (record Tile spares by ECO).
  Its frozen check keeps ports, pins, pin order and outline only, and its
  frozen figures are recorded without a bound.
- 55 of the block's 76 spare groups and 6 of the tile's 25 hold no
  flip-flop, because a spare flip-flop more than 30 um from a strong `net_clk`
  leaf's flip-flops broke the clock slew limit. Release 1.2 used 10 of the 11
  gates of the group beside the configuration port, which holds no flip-flop.
- A request still high at every edge of a later configuration reset after its
  answer is answered once more after it, with `0xFFFFFFFF`, as the interface
  specification states (Handshake); the access is not repeated. The
  testbench's requester lowers `cfg_req` once it has seen `cfg_ack`, so this
  case is not simulated.
- At power-up, flip-flops that power up idle with `in_reset` high make the
  port take a held request after the reset instead of answering it with
  `0xFFFFFFFF`; either way it is answered once. Only the held case is
  simulated, and resets longer than the minimum are specified but not in the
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
  crosstalk (integration notes, Not measured). Release 1.0's own sign-off and
  release 1.1's configurations were not run again for release 1.2; their
  layouts were rebuilt and met their digests. The metal-only trial of revision
  1.2 on release 1.1's block (`make revision-trial`) is no longer among the
  checks, since release 1.2 makes its tie moves; it runs at this commit and
  passed its frozen and equivalence checks on release 1.1's block at d419b5a.

## Use

The project needs the sign-off command `signoff` on the path, the
OpenROAD flow scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`,
Verilator, rsync, patch and the tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | the test command of continuous integration: release 1.0's layouts from the checkout, release 1.1's tile, release 1.1's block ECO and release 1.2's through GDS, their gates, early constraint checks and equivalence proofs, the floorplan, reset, flow-gate, equivalence, scan shift, start digest, spare and revision tie checks with their self-tests, the digests of release 1.1's and 1.2's layouts, the revision mutants, and lock, design, testbench, coverage and mutants at both levels |
| `make noc_tile-gds`, `make carnelian_noc-eco-gds` | release 1.2's layout of each level: the tile with the settings of `eco/noc_tile` (release 1.1's), the block by the metal-only ECO on release 1.1's block |
| `make release-1.0`, `make release-1.0-signoff` | release 1.0 built, or signed off, from this checkout's sources in `build/release_1_0` |
| `make release-1.1`, `make release-1.1-start` | release 1.1's tile and block, the block in the flow variant `release_1_1`, and the check of their digests |
| `make release-1.0-start`, `make release-1.1-digests`, `make release-1.2-digests` | the digests of release 1.0's starts and of the final DEFs and netlists of releases 1.1 and 1.2 |
| `make eco-sources` | the RTL and testbench of releases 1.1 and 1.2: the patches of `eco/` applied to copies in `build/release_1_1` and `build/release_1_2`, and their design lists |
| `make noc_tile-eco-trial` | the ECO of the tile's spares on release 1.0's routed tile, kept with its record |
| `make revision-trial` | revision 1.2 set on release 1.1's block by moving tie connections alone, judged by the sign-off's frozen and equivalence checks (outside CI) |
| `make spares-report`, `make check-revision-ties`, `make revision-mutants` | the spare groups against their plan with pictures, every revision bit's own tie cell, and the bench against mutants of the revision |
| `make signoff` | each level of release 1.2 built to GDS and given the whole sign-off, the block with its frozen check against release 1.1 and its goals, tile first, then flat timing, the clock check, the floorplan check, the scan shift simulation, the reset checks, the hand-off views with their checks, the digests of release 1.1's and 1.2's layouts, the revision tie check and the spare report (`SIGNOFF_ARGS=--record` writes its figures to runs/signoff.csv) |
| `make signoff-release` | the release bars at both levels on the layouts that `make signoff` built, against the recorded figures |
| `make flat-timing clock-check` | flat timing and clock insertion and skew across both levels |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and each edge's pin order (doc/pin_order), with the constraints loaded alone and the abstracts checked against the pin order |
| `make handoff-timing` | the block timed from its hand-off files alone, against flat timing |
| `make model` | the protocol models (outside CI) |

Make `build/` a link to a folder of your own to keep results between
checkouts. The documents are in `doc/`, the run records and their table in
`runs/`.

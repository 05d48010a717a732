Design review
=============

The plan was reviewed against the requirements alone before any design work,
in three passes: ordinary operation; limits, errors and mode changes; and the
area, pin, timing, clock and power budgets. A second review of the plan added
R-11 to R-14, the tile's first layout R-15, and the block's first route
R-16 and R-17. The review of the release 1.1 plan (revision register and spare
cells by ECO on the release 1.0 layouts) added R-18 to R-22, and a rebuild of
release 1.1 from a clean checkout as its user would make it added R-23 to R-26.
Each row gives the failing case that was worked through the plan,
its severity, the fix that the specification now carries, and the test or run
that covers it with its present result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - An 8-word egress FIFO with the cluster at 110 MHz. The loop from a write
       through both pointer synchronizers back to the next write into the same
       entry takes 9 to 10 cycles once the SRAM read and the read register are
       counted, so a lane runs at 800 to 889 words per thousand cycles.
     - serious
     - Egress FIFO of 16 words, ingress FIFO of 8 words with its loop held to 7
       cycles, flags decoded without a register of their own. Both loops are
       stated in the interface specification (Ingress lanes, Stream buffers).
     - Sustained workload run, ``lane_rate_permille`` of at least 1000.
       Result: see the verification plan.
   * - R-2
     - Agent-link outputs timed from the clock port: a 2.0 ns trunk, the tile's
       tree, clock-to-output and wire arrive at 5.4 to 6.1 ns against 5.22 ns.
     - serious
     - Port budgets count from the mean register clock arrival. The block's
       registers are balanced to the tiles', and outer-link registers lie
       within 1.5 ns of their pins.
     - Placed timing of the agent-link paths; flat timing across block and
       tiles (not run yet).
   * - R-3
     - East and west pins at two met3 tracks: 546 pins need 743 um in an
       opening of 569 um, and a tile's 408 ``outer_x`` pins need 555 um where
       525 um are free.
     - serious
     - Pins at a pitch of 1.5 tracks, openings re-derived, block pins in line
       with tile pins, north and south pins on met2 and met4.
     - Floorplan check (pin sides and pitch) and global route of the block
       with no overflow (not run yet).
   * - R-4
     - Mirroring puts each tile's sending pin opposite its neighbour's sending
       pin in every inner channel, so the two nets of a lane pair cross on one
       layer.
     - minor
     - Sending and receiving bits of a lane interleaved on the inner edges,
       their jogs on different layers.
     - Detailed route of the block with no violation in the channels (not run
       yet).
   * - R-5
     - A middle SRAM has its write and read data pins on opposite long edges,
       so egress lane 1 runs 1.1 to 1.6 mm.
     - minor
     - Read side, read register and egress FIFO toward the owner's opening,
       write bus around the SRAM's end, registered at both ends.
     - Placed timing of egress lane 1 at the slow corner (not run yet).
   * - R-6
     - Each FIFO side reset by its own domain alone: a network reset leaves 11
       stale egress words to the cluster, and a cluster reset lets 3 stale
       ingress words into a live circuit while the port still accepts words.
     - serious
     - Every asynchronous FIFO and the configuration handshake are reset as
       units, with empty and full shown until both sides are out of reset.
       Minimum reset lengths per clock, clocks running during reset.
     - Testbench: each reset alone at its minimum length in each cycle of a
       FIFO transfer, resets together, first access after each reset.
   * - R-7
     - Per-lane clock gates that close when reset clears the select, so the
       reset never reaches the gated registers and ``valid`` stays high.
     - serious
     - Only data registers are gated, by the incoming ``valid``. Every gate is
       open while its domain's reset is asserted.
     - Four-state reset simulation (not run yet); testbench teardown of a
       running lane.
   * - R-8
     - Credits follow whatever input a lane selects when they arrive, so
       disabling or re-pointing a lane with words buffered loses or misdirects
       them, and a preload rewritten mid-stream overcommits the buffer.
     - serious
     - Words in flight counted per output lane. Changing or disabling a lane
       with words in flight, and writing the preload of a selected ingress
       lane, are refused.
     - Testbench: teardown, re-point and preload rewrite in mid-stream.
   * - R-9
     - A select code that names no input was accepted and fed an X in RTL and
       an arbitrary input in the netlist.
     - minor
     - Such codes are refused with ``NO_INPUT``.
     - Testbench writes every unused code.
   * - R-10
     - A tile of 585 x 725 um holds 21,000 cells of 12 um2 at 61% with taps,
       not the starting 58%.
     - minor
     - The tile is sized from its synthesized cell area at 58% with taps; the
       outline follows.
     - Floorplan check of the placed tile's utilization.
   * - R-11
     - Words sent before the destination tile's select is set vanish without
       their credits, so the source's words in flight never return to zero and
       every later change is refused until a network reset. Teardown has the
       same hole.
     - serious
     - A word that no enabled output lane takes is an orphan: it is dropped,
       its credit is returned and ``ERROR.orphan`` is set. Circuits are set up
       from the destination and torn down from the source.
     - Testbench orphan case; protocol model.
   * - R-12
     - A network reset alone leaves agent links with stale credits, giving an
       overflow or a permanent stall, and lets agents send during the reset.
     - serious
     - Agents are reset with ``net_rst_n`` and hold ``valid`` and ``credit``
       low for 8 cycles after it. Credits that arrive at a disabled lane are
       stray and dropped.
     - Testbench network reset in mid-traffic, stray credit case.
   * - R-13
     - Words dropped on overflow return no credits, so the lanes on the path
       keep words in flight for ever and cannot be torn down or corrected.
     - serious
     - Every dropped word returns a credit. A second credit in one cycle is
       queued in ``PENDING``.
     - Testbench overflow, teardown and re-use after it.
   * - R-14
     - A network reset during a configuration handshake with ``cfg_req`` held
       high repeats an acknowledged write after the reset.
     - serious
     - The handshake is reset as a unit, ``cfg_ack`` is held in ``cfg_clk``
       until ``cfg_req`` falls, and an access met by a network reset is
       acknowledged with ``0xFFFFFFFF``.
     - Testbench network and configuration resets in every handshake cycle.
   * - R-15
     - Found in the tile's first layout, not in the review. At 6 lanes every
       input bit of the crossbar feeds 26 multiplexers spread over the tile,
       and on met1 to met4 global routing asked for 140% of the tracks at the
       starting utilization of 58%. The tile routed clean only at 42%
       (0.562 mm2), which puts the block at 7.46 mm2, above its 7 mm2 ceiling.
     - serious
     - ``LANES`` set to 5, the largest value within the block's ceiling: the
       tile routes clean at 58%. The total cell count then falls from about
       108,000 to about 84,000 against the estimate of 109,000.
     - Tile layout runs at 5 and 6 lanes (run records Router tile routing at
       six lanes and Router tile, crossbar in bit slices).
   * - R-16
     - Found in the block's first route, not in the review. With bands of 55
       and 60 um between the SRAMs and the quad, a north or south opening was
       221.6 um and held its 478 pins only at exactly 1.5 tracks, with no pin
       in line with its tile pin. 607 block pins stood in front of the SRAMs,
       and detailed routing rested at 3,763 violations.
     - serious
     - Bands of 110 um on every side (openings of 277.4 and 556.4 um), pins
       on a half-track grid at least 1.5 tracks apart, and no pin outside an
       opening. The die grows from 5.85 to 6.39 mm2.
     - Block layout runs A, B and C (run record Block, pin openings and port
       buffers); the floorplan check (pin sides, pitch).
   * - R-17
     - Found in the same runs. The tile's port buffers stood up to 500 um
       from their pins, so its inputs showed the block up to 196 fF and its
       links reached 0.88 ns edges against the block's 0.5 ns limit. The block
       buffered the ``inner_y`` links where they cross the channel (646 cells
       there), and 877 of 882 routing violations stood in that channel.
     - serious
     - Each port buffer is moved to its pin after global placement, in both
       levels. The block then routed with no violation.
     - Block layout of the record Block, pin openings and port buffers.

   * - R-18
     - The release 1.0 start and the 1.1 results in one build folder. The
       block's start would be rebuilt from the 1.1 RTL and the new tile views,
       since a change of netlist or views redoes the layout from the
       floorplan, and would no longer be the signed-off block.
     - serious
     - Release 1.0 is built from its commit (a7b29ef) in a folder of its own,
       and the ECO checks the digests of its routed DEFs and written
       constraints before it reads them.
     - ``make release-1.0-start-selftest``: the check refuses a copy of the
       block's start with one coordinate changed.
   * - R-19
     - A ``[frozen]`` start given as the flow's database cannot be read by the
       sign-off, whose OpenROAD cannot read the router's database.
     - serious
     - Every ``[frozen]`` start is a DEF, read with the present LEFs. The
       tile's abstract keeps release 1.0's pins and outline, which the tile's
       own frozen check holds.
     - The sign-off's frozen check at both levels and in the metal-only
       trial (run record Release 1.1).
   * - R-20
     - Revision bits folded into the read multiplexer leave no tie cell to
       move, so the revision would not be metal-programmable.
     - serious
     - One ``conb_1`` per bit, instantiated in the RTL, marked dont_touch and
       chosen by the parameter's bit.
     - ``make check-revision-ties`` on the synthesized and final netlists, its
       self-test, its failure on a block synthesized with the revision as a
       constant (``check-revision-ties-folded``), and the metal-only trial.
   * - R-21
     - Spare cells swept as dead gates by a later repair or sweep, and spare
       flip-flops counted as changes of the clock tree.
     - moderate
     - Every spare and tie net is marked dont_touch. The block's frozen check
       excepts the spare flip-flops, which join the nearest ``net_clk`` leaves
       as new sinks.
     - The frozen check, and the count of spares in the final netlists
       against the plan (run record Release 1.1).
   * - R-22
     - A level laid out anew cannot pass a ``[frozen]`` check that keeps
       placement.
     - moderate
     - A level laid out anew keeps only ports, pins, pin order and outline
       against release 1.0, with no except list, and its record of the ECO
       attempts stands in place of the frozen figures.
     - The tile, laid out anew (run record Tile spares by ECO), and its
       frozen check.
   * - R-23
     - Release 1.1 changed the configuration decoder, the testbench and the
       tile's flow settings in place and rebuilt release 1.0 from the history
       of the repository. A source archive of release 1.1 could not build it,
       and the tree no longer held release 1.0's decoder, testbench or tile
       settings.
     - serious
     - The tree holds release 1.0's RTL, testbench, constraints, flows and
       sign-off configurations. ``eco/`` holds release 1.1: the RTL and
       testbench patches, which make applies to a copy in the build folder,
       the tile's settings as an overlay on its frozen flow, the block's ECO
       scripts, and the digests of both releases' layouts. Release 1.1 has
       sign-off configurations of its own, with the ``[frozen]`` table and its
       goals.
     - ``make release-1.0`` from the checkout meets release 1.0's digests, and
       release 1.1's final DEFs and netlists meet the digests of its release
       run (``make release-1.1-digests``, run record Release 1.1.1).
   * - R-24
     - The integration notes of release 1.1 gave the figures of release 1.0's
       tile (setup +0.345 ns, IR drop 0.081%, 23,571 cells), which release 1.1
       does not deliver.
     - serious
     - Every figure of the integration notes comes from the release 1.1.1 run
       on the delivered layouts, and release 1.0's appear only as labelled
       comparisons. The budgets, derived again from those layouts, are
       unchanged.
     - Integration notes, and run record Release 1.1.1.
   * - R-25
     - The block's ECO reads release 1.0's extraction for the nets at the
       tile pins, which the start's digests did not cover, so a changed
       extraction would have gone into the ECO unseen.
     - minor
     - The extraction's digest joins those of the DEFs and constraints.
     - The start check, and its self-test, which refuses a copy with one
       changed DEF coordinate and one with one changed resistance in the
       extraction (``make release-1.0-start-selftest``).
   * - R-26
     - Found by simulation after release 1.1, not in the review. With the
       network out of reset and the port idle, a read raised in P2, the third
       ``cfg_clk`` cycle of a minimum-length ``cfg_rst_n`` reset, and held is
       never acknowledged: the port waits for ``cfg_req`` low while the
       requester waits for ``cfg_ack``. Raised in P0 or P1 it does the same;
       raised in P3 to P8 it is taken. The outcome turns on the port's first
       synchronized reset cycle, which the pins do not show.
     - serious when met
     - The port answers a request held through the reset once, at its first
       step out of reset (``cfg_ack`` high in P11 at the minimum length), with
       ``0xFFFFFFFF``, and never takes it again. The same holds for a request
       held through the power-up reset. Release 1.2 makes the repair on the
       released block by a metal-only ECO with the spare group beside the port
       (Carnelian-NOC specification, Release 1.2). The interface specification
       gives the outcome of each cycle (Requests in a configuration reset).
     - Testbench ``+test=reset_cfg``: a write held through the power-up reset;
       reads raised in each cycle P0 to P8 of a minimum-length reset, checked
       against the documented outcome and latency; writes held from P0 to P2
       alone, with a second configuration reset and with a network reset, each
       answered once; and a requester that raises ``cfg_req`` in the five
       cycles after the rise, acknowledged within 7 cycles. Result: passes at
       both levels (run record Release 1.2).

Checked and found sound in the review: the hop latency of two cycles, the
credit round trip of about 22 cycles against a preload of 512, the SRAM's port
use and half-cycle read, the address space, the mirroring of inner links and
clock pins, channels of 20 um, the crossbar stage at about 6.9 ns with derates,
clock insertion within 4.0 ns, the IR-drop split and scan shift at 20 MHz.

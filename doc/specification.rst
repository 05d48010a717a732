Carnelian-NOC specification
===========================

Carnelian-NOC is a circuit-switched stream network for the four DSP clusters of
a radio baseband SoC and the chip's stream agents. Four copies of one hardened
router tile stand in a 2x2 grid in the middle of the block. The block level
holds the eight stream-buffer SRAMs, the egress FIFOs toward the clusters, the
configuration port, and the clock and reset distribution. The block is built
in sky130 (sky130_fd_sc_hd cells and sky130_sram_macros) for 110 MHz at the
slow corner (ss, 1.60 V, 100 C).

The ports, registers, protocols and reset behaviour are given in the
Carnelian-NOC interface document. This document gives the structure, the
floorplan, the clocking, the power grid and the budgets, each derived from the
requirements and the synthesized design.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Block
     - ``carnelian_noc``
   * - Partition
     - ``noc_tile``, placed as ``u_tile_nw``, ``u_tile_ne``, ``u_tile_se``,
       ``u_tile_sw``
   * - Network clock and reset
     - ``net_clk`` (110 MHz), ``net_rst_n``
   * - Cluster clocks and resets
     - ``cluster_<pos>_clk`` (up to 110 MHz), ``cluster_<pos>_rst_n``
   * - Configuration clock and reset
     - ``cfg_clk`` (50 MHz), ``cfg_rst_n``
   * - Tile clocks
     - ``net_clk`` and ``ingress_clk`` (the cluster clock of the tile's place)
   * - Modes
     - ``func``, and ``shift`` (every clock at 20 MHz, ``scan_mode`` at 1)
   * - Lanes per link
     - ``LANES`` in ``noc_pkg``, 5 (range 3 to 7), one value for both levels

Clock names in the constraints equal the clock port names at each level.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Module
     - Function
   * - Crossbar
     - tile
     - ``tile_crossbar``
     - 22 input lanes to 22 output lanes of 33 bits, input register at the
       link pins, one mux stage, output register at the link pins; credit
       return; words in flight per output lane; orphan and stray detection
   * - Ingress lane (2)
     - tile
     - ``tile_ingress``
     - 8-word asynchronous FIFO from the cluster clock and a credit counter
   * - Tile registers
     - tile
     - ``tile_registers``
     - select and preload registers, refusal rules, status and error bits
   * - Stream buffer (8)
     - block
     - ``stream_buffer``
     - 512-word circular buffer in one SRAM, drop credit queue, read register
   * - Egress FIFO (8)
     - block
     - ``async_fifo``
     - 16 words from ``net_clk`` to the cluster clock
   * - Configuration port
     - block
     - ``cfg_port``, ``cfg_decoder``
     - four-phase handshake in ``cfg_clk``, access engine and block registers
       in ``net_clk``
   * - Wrappers
     - both
     - ``sram_512x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - the SRAM macro, the kit's clock gate with test enable, two-flop
       synchronizers, reset synchronizers with a test bypass

Size
----

``LANES`` was chosen from the first synthesis of each level, with flip-flops
kept as written, and from the tile's routing. The block count excludes the
tiles, which are black boxes at that level, and comes from a trial synthesis
without the SRAM's timing view; the flow's synthesis with that view gives
16,834 cells, so the total at 5 lanes is 89,746.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells per tile
     - Block level
     - Total
     - Tile routes at 58%
   * - 5
     - 18,228
     - 10,787
     - 83,699
     - yes
   * - 6
     - 24,420
     - 10,787
     - 108,467
     - no (clean only at 42%)
   * - 7
     - 30,800
     - 10,787
     - 133,987
     - not tried

At 6 lanes the total comes nearest the estimate of 109,000 cells, but the
full 26 x 26 crossbar routes on the tile's four layers (met1 to met4) only up
to a starting utilization of 42%, where 58% is required. Each input bit feeds
26 multiplexers spread over the tile, and global routing at 58% asked for 140%
of the tracks. The tile at 42% (0.562 mm2) makes the block 7.46 mm2, above its
ceiling of 7 mm2. Four layouts of the crossbar were tried at 6 lanes: flat at
58%, one-bit slices, four-bit slices and four-bit slices in a ring. The slices
cut the wire but added 18% to 27% of cell area, and none routed clean above
42%. The records Router tile routing at six lanes and Router tile, crossbar in
bit slices hold these runs. At 5 lanes the crossbar has 22 inputs and outputs,
and the tile routes clean at 58% with no detailed-routing violation. ``LANES``
is therefore 5, the largest value that keeps the block within 7 mm2.

The planned size is the synthesized frozen RTL at 5 lanes: 18,184 cells a tile
and 16,834 instances at the block level (16,822 cells and the 12 macros),
89,570 in all, against the estimate of about 109,000 at 6 lanes. A tile holds 2,528 flip-flops and 22 clock gates.

Floorplan
---------

Tile
~~~~

The tile is sized from its synthesized cell area at the starting utilization of
58%, with taps counted and every flip-flop counted at the area of its scan twin,
since the swap follows the floorplan. Taps take one 0.46 um site for every 28 um
of row (every 14 um in alternate rows), 1.64% of the core.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area with scan flip-flops
     - 174,789 um2
   * - Core area, 174,789 / (0.58 - 0.0164)
     - 310,145 um2
   * - Core, width over height 0.77
     - 488.98 x 636.48 um
   * - Margins
     - 4.60 um at the sides, 5.44 um at top and bottom
   * - Die
     - 498.18 x 647.36 um, 0.3225 mm2

The width over height of 0.77 follows from the routing. The crossbar's wires
load met2 most, and at 0.70 global routing asked for 146% of met2's tracks.
The west edge carries 397 pins at one met3 pin per 1.02 um (405 um), and the
north edge 476 pins on met2 and met4 (219 um).

Tile pins are placed in the tile's own frame, drawn as the north-west tile.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - North, from the west end
     - ``outer_y_*``, then ``ingress_*`` and ``egress_*``
     - met2, met4
   * - West, from the north end
     - ``outer_x_*``, then ``cfg_*``, resets, ``ingress_clk`` and ``scan_*``
       (facing the middle SRAM)
     - met3
   * - East
     - ``inner_x_*``
     - met3
   * - South
     - ``inner_y_*``
     - met2, met4
   * - South-east corner
     - ``net_clk`` (the centre of the block for every copy)
     - met4

Pins stand at least 1.5 routing tracks apart (met2 0.69 um, met3 1.02 um, met4
1.38 um). Mirroring puts each tile's sending pin opposite its neighbour's
sending pin, so on the inner edges the sending and receiving bits of each lane
alternate, and every connection across a channel jogs by one pin slot, the two
jogs of a pair on different layers.

Each port's buffer stands at its pin in both levels. An input pin of the tile
then loads the block with one buffer's input and an output pin is driven from
the pin, so the links cross the channels unbuffered.

Block
~~~~~

The outline is set by the SRAM halos and the pin openings. Each SRAM is 683.10
x 416.54 um, placed with its long side horizontal, 20 um from the block edges
it faces. The tiles form a quad with 20 um channels. The routing space between
the SRAMs and the quad is 110 um on all four sides, more than the 30 um that
the SRAMs' write buses need, because it sets the pin openings (below). The
figures are those of the tile at 500.94 x 650.08 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Width
     - 2 x (20 + 683.10 + 110) + 2 x 500.94 + 20, corner and channel up to the
       met4 pitch
     - 2,648.68 um
   * - Height
     - 2 x (20 + 416.54 + 110) + 2 x 650.08 + 20, corner and channel up to the
       met3 pitch
     - 2,414.00 um
   * - Area
     -
     - 6.394 mm2 (at most 7 mm2)
   * - Width over height
     -
     - 1.097 (0.9 to 1.1)
   * - Quad
     - x from 813.28 to 1,835.40, y from 546.72 to 1,867.28
     -

The estimate of 4.5 mm2 counted 0.25 mm2 per SRAM and no pin openings. The
outline is fixed with the RTL (RTL freeze, below).

.. list-table::
   :header-rows: 1

   * - Tile
     - Orientation
     - Owns the SRAMs
   * - ``u_tile_nw``
     - R0
     - north-west corner (buffer 0), north middle (buffer 1)
   * - ``u_tile_ne``
     - MY
     - north-east corner (buffer 2), east middle (buffer 3)
   * - ``u_tile_se``
     - R180
     - south-east corner (buffer 4), south middle (buffer 5)
   * - ``u_tile_sw``
     - MX
     - south-west corner (buffer 6), west middle (buffer 7)

A corner SRAM stands 20 um from both edges, with its write pins toward its tile.
A middle SRAM is centred on the channel between the two tiles of its edge, with
its read pins, read register and egress FIFO toward its owner's opening, and
takes its write bus around its end. Egress lane 1 therefore runs up to 1.6 mm,
registered at both ends. SRAMs keep R0, MX, MY or R180, and each SRAM's top edge
lies 0.8 um above a multiple of 6.9 um, moved away from the edge it faces so
that it keeps at least 20 um from it.

Each block edge has two openings between its SRAMs. Each opening carries one
tile's outer link (340 pins), and the opening on the owner's side also carries
the cluster port (138 pins). On the east and west edges the cluster port takes
the other opening of its edge for what its own opening cannot hold
(``cluster_ne`` 42 of 138 pins, ``cluster_sw`` 44), and the last data bit of
one agent link on each of these edges stands there too. North and south pins use met2 and met4 (2.12 pins
per um at 1.5 tracks, met4 kept 1 um clear of the supply straps), east and west
pins met3 (0.98 pins per um). Pins stand on a grid of half a track, each at
least 1.5 tracks from the next pin of its layer and edge, and no pin stands in
front of an SRAM. A north or south opening runs from the corner SRAM to the
middle SRAM, 110 + 500.94 + 10 - 341.55 = 279.4 um (277.4 um with 1 um clear at
each end). Its link pins stand in line with the tile's pins, about two tracks
apart as in the tile, except the 60 um of the tile's pin row that faces the
middle SRAM: those pins, the cluster port and, in the south-west opening of the
south edge, the configuration port (85 pins) and the clock, reset and scan pins
(22) take the rest of the opening, nearest first, and their wires turn in the
band between the middle SRAM and the quad. An east or west opening is 556.4 um
tall, for 478 pins that need 488 um. At bands of 55 and 60 um the openings were
221.6 and 509.1 um, which held 478 pins only at exactly 1.5 tracks with none
in line with the tile, and pins stood in front of the SRAMs (run record Block,
pin openings and port buffers).

Layers
~~~~~~

Tiles route on met1 to met4, with supply pins on met4 straps. The block routes
on met1 to met5, with met5 straps over the tiles and SRAMs joined to their met4
by via4.

Clocks and timing budgets
-------------------------

``net_clk`` enters on the south edge at the south-west corner, runs as a
buffered trunk through the south band and the middle channel to the centre, and
feeds the four tile clock pins from one point. The block's own network
registers and SRAM clock pins are balanced to the tiles' registers. Port
budgets count from the mean clock arrival at the registers, so this balance is
what makes the block's budgets hold for paths that start or end inside a tile.
Each cluster clock is balanced the same way: a tile's ingress registers, which
set the mean arrival of their cluster clock, arrive with the egress FIFOs' read
side in the block, within 0.05 ns by the estimate after the tree.

.. list-table::
   :header-rows: 1

   * - Budget at the slow corner
     - Value
   * - Trunk, pin to tile clock pins
     - 2.0 ns
   * - Tile tree
     - 1.5 ns
   * - Insertion delay
     - at most 4.0 ns (limit 6.0 ns)
   * - Skew across both levels
     - at most 0.8 ns
   * - Skew within a tile
     - at most 0.3 ns

Setup uncertainty is 3% of each period (0.273 ns at 9.09 ns, 0.6 ns at 20 ns,
1.5 ns at 50 ns) and hold uncertainty 50 ps. On-chip variation is 5% early and
late on cells and nets at every corner, and 10% on the SRAM, whose only timing
view is typical.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Agent link pin to tile register
     - 3.6 ns outside the block, 5.22 ns inside after uncertainty
   * - Agent link at the block output
     - 9.09 - 3.6 - 0.273 = 5.22 ns from the mean register clock to the pin,
       for clock-to-output, the tile's pin path, up to 1 mm of block wire and
       0.4 ns of skew
   * - Cluster ports
     - 4.1 ns outside the block
   * - Configuration port
     - 10 ns outside the block, ``cfg_clk``
   * - Tile link, ingress, egress and configuration pins
     - registered at the pin, 60% of the period outside the tile (5.45 ns), at
       least 0.2 ns
   * - Tile ``ingress_ready``
     - 5.0 ns outside the tile (the block's 4.1 ns cluster budget and 0.9 ns
       of block wire), because it is decoded from the FIFO pointers
   * - Inner link
     - output register, pin, channel, pin, input register in one cycle
   * - Crossbar
     - input register to output register in one cycle
   * - SRAM read
     - falling edge to the read register, half a cycle
   * - Crossings
     - Gray pointers, held data and synchronized resets bounded by
       ``set_max_delay`` of one ``net_clk`` period with ``set_false_path
       -hold``

The hop latency is two cycles: a word captured by one tile's input register is
in its output register a cycle later and in the next tile's input register a
cycle after that, within the limit of three cycles.

FIFO loops
----------

A FIFO sustains one word per cycle between equal clocks only if the loop from a
word's write, through its pointer's synchronizer, the reader, and the returning
pointer's synchronizer, to the next write into the same entry fits in its depth.
With two-flop synchronizers and flags decoded straight from the pointers, the
ingress loop takes at most 7 cycles (1 for the write pointer, 2 and up to 1 of
phase for the synchronizer, 1 for the read, 2 for the returning synchronizer)
against a depth of 8. The egress loop adds the SRAM read, the read register and
the in-flight count to at most 11 cycles, against a depth of 16.

Power grid
----------

The static IR-drop limit of 3% per rail is shared between the levels, 1.2% in
the tile and 1.8% at the block, with 6 mW counted for each SRAM. The tile's grid
has met1 rails and met4 straps, 1.6 um wide, every 100.28 um for each rail. At
the slow corner the placed tile draws about 23 mW, so a strap carries at most
3.8 mA against its current limit of 10.9 mA. The block adds met5 straps over
every tile and SRAM.

Test
----

Every flip-flop is a mux-D scan flip-flop, swapped in after the floorplan and
stitched by location after the first global placement. The spare flip-flops
are the exception and stay outside the chains (Spare cells). No chain crosses a
clock domain, so no lock-up latches are needed, and no chain ends on the first
stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
   * - Tile
     - four ``net_clk`` chains (0 to 3), one ``ingress_clk`` chain (4)
   * - Block
     - chains 0 to 3 join the four tiles' network chains with the block's own
       ``net_clk`` flip-flops; chain 4+p joins tile p's ingress chain with its
       cluster's egress-FIFO read side; chain 8 holds the ``cfg_clk``
       flip-flops

Clock gates are the kit's ``sdlclkp`` cells, opened by ``scan_en`` during shift.
Only data registers are gated: the 32 data bits of each crossbar output lane,
enabled by the lane's incoming ``valid``, and the stream buffer's read register.
Every gate is open while its domain's reset is asserted.

Revision
--------

The block's ``REVISION`` register (``0x10FE``) reads the major and minor
revision, 1.2 for release 1.2. Its value is the pair of parameters
``REVISION_MAJOR`` and ``REVISION_MINOR`` of the configuration decoder, so the
RTL of a later revision differs in those values alone. Each of its 16 bits is
driven by a ``conb_1`` tie cell of its own (``g_revision[b].u_tie``), marked
dont_touch, whose ``HI`` or ``LO`` output drives a net that reaches only that
bit of the read multiplexer. Synthesis cannot fold such a bit, and a metal-only
change sets it by moving its net to the tie cell's other output. The check on
the final netlist (``make check-revision-ties``) fails unless every bit has its
own tie cell on the output that the parameters ask for, and its net reaches the
data input of that bit's answer register alone.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only fixes. A group holds 13
cells: a ``conb_1`` tie cell, two ``inv_2``, two ``nand2_2``, two ``nor2_2``,
an ``a21oi_2``, an ``o21ai_2``, an ``xor2_1``, a ``mux2_2``, a ``buf_4`` and a
``sdfxtp_1``. That covers an inverted or added term, a gated enable, a counter
bit, a select, a long wire and a state bit, at a drive strength that serves a
local net. Every input but the flip-flop's clock is tied to the group's ``LO``
output and every output is open. The flip-flop is clocked by ``net_clk``,
because the sign-off holds every register to a clock. It joins a ``net_clk``
leaf once the tree is built (in the block, release 1.0's tree), so it does not
shape the tree: the leaf with the nearest flip-flop, among leaves driven at
strength 4 or more that clock no macro and no clock gate. The tree reaches a
clock gate about 0.5 ns before the registers, so a flip-flop on a gate's leaf
would set the clock skew. A group more than
30 um from such a leaf's flip-flops keeps its gates alone, since a longer
branch broke the clock slew limit. It stays outside the scan chains with its scan enable and scan data
tied low, and being a scan flip-flop it can join a chain in a later fix. Every
spare and every tie net is marked dont_touch, and the spares are named
``spare_GROUP_INDEX_CELL``.

Groups stand at a grid over the core and at the centre of the registers of the
logic that a fix is most likely to touch. Each group is placed compactly, where
the layout has free sites near its target.

.. list-table::
   :header-rows: 1

   * - Level
     - Targets
     - Groups
     - Cells
     - Share of cell area
     - Reach
   * - Tile
     - 4 x 5 grid; select registers, each ingress lane, configuration
       registers, in-flight counters
     - 25, of which 19 with a flip-flop
     - 319
     - 1.20%
     - 92 um
   * - Block
     - each egress FIFO and each stream buffer's control, the configuration
       port and decoder, an 8 x 8 grid where the rows have room, and more until
       every logic cell is within 250 um of a target
     - 76, of which 21 with a flip-flop
     - 933
     - 1.72%
     - 254 um

Reach is the largest distance from a logic cell to the centre of its nearest
group, and a group's cells lie within 47 um (tile) and 26 um (block) of their
centre. Both figures come from ``scripts/spares_report.py`` on the final
layouts of the release 1.1 run, and the runs/ pictures mark the groups. Release
1.2 uses ten gates of the block's group beside the configuration port, and the
report counts the spares in use.

The tile places its spares after global placement, and detailed placement
legalises them with the rest. The block's spares were laid into the routed
release 1.0 block by the ECO described below.

Release 1.1
-----------

Release 1.1 adds the revision register and the spare cells. It is an ECO on the
signed-off layouts of release 1.0 (commit a7b29ef). The repository's RTL,
testbench, constraints, flows and sign-off configurations of both levels are
those of release 1.0, and ``make release-1.0`` rebuilds its layouts from them
in a folder of its own, ``build/release_1_0``. The ECO refuses a start whose
DEF, written constraints or extraction differs from the digests committed with
it.

Everything of release 1.1 stands in ``eco/``:

- the RTL patch (the ``REVISION`` register) and the testbench patch, which
  make applies to a copy of the RTL and testbench in ``build/release_1_1``.
  Release 1.1's synthesis, testbench, coverage, mutants, equivalence and
  revision checks read that copy.
- the tile's settings for its new layout, as an overlay on release 1.0's tile
  flow (spare plan after global placement, spare flip-flops on the clock tree,
  a slew aim of 0.16 ns, slew and load margins of 10%, port buffers back at
  their pins after the repair).
- the block's ECO scripts, which run on release 1.0's routed block.
- the digests of release 1.0's starts and of release 1.1's final DEFs and
  netlists (``make release-1.1-digests``).

Each level of release 1.1 has a sign-off configuration of its own. It includes
the level's limits, adds the ``[frozen]`` table against release 1.0's routed
DEF, and sets the ECO's own goals. The block may remove, resize or move no
release 1.0 cell, and the tile's synthesized netlist must have release 1.0's
18,184 cells. The spare count and reach and the revision's value and ties are
judged by the project's scripts (Revision, Spare cells).

- Tile: the spares alone; its function is unchanged. The ECO on the routed
  tile left 54 to 83 router violations in four attempts (run record Tile spares
  by ECO), so the tile is laid out anew from the same netlist. It keeps the
  ports, pin shapes, pin order and outline of release 1.0, so the block reads
  the new tile through an abstract with the same pins and outline.
- Block: on the routed release 1.0 block, read from its DEF with the new tile's
  views, the ECO places the revision logic and the spares into free sites,
  restores the fill around them and routes the new and changed nets. Every
  release 1.0 cell keeps its place. In ``phase[1]`` with ``0x10FE`` decoded, each
  ``response_data`` register takes the answer in place of its old input:
  ``READ_ONLY`` on a write, the revision on a read, from 16 tie cells with one
  ``or2`` or ``and2b`` each. The old input passes one ``a21o``. A slew repair
  with every release 1.0 cell kept as it is buffers the release 1.0 nets at
  the tile pins, judged on release 1.0's own extraction since the new tile
  drives and loads them differently, and then the patch's long nets, judged on
  the placement estimate. Its buffers go into free sites too, as do diodes on the release 1.0 nets that the new tile's
  abstract puts over an antenna limit. The sign-off's equivalence check proves
  the result equal to the synthesized 1.1 RTL.

Release 1.2
-----------

Release 1.2 repairs the configuration port, which never acknowledged a request
that was high at every edge at which it saw a configuration reset, and sets
``REVISION`` to 1.2 (Carnelian-NOC design review, R-26). The tile is release
1.1's. The block is a metal-only ECO on release 1.1's routed block, which make
rebuilds in the flow variant ``release_1_1`` and checks against its digests
before the ECO starts.

- RTL: a second patch in ``eco/``, applied after release 1.1's, to a copy in
  ``build/release_1_2``. A request held through the reset leaves the reset in
  ``RELEASE``, as before, and the port answers it in its first cycle out of
  reset, while ``in_reset`` is still high, with ``cfg_ack`` and
  ``RESULT_ABORTED``. The state machine and its encoding are otherwise
  unchanged, so the repair needs no flip-flop. The reset branch names
  ``IDLE`` for the case in which ``cfg_req`` was seen low, so that an unknown
  state at power-up is held too.
- Block: ten gates of the spare group beside the port are rewired.
  ``held = rst_n & in_reset & state[1] & cfg_req`` is formed by two NAND gates
  and a NOR gate, ``cfg_ack``'s D becomes the old D or ``held``, and the read
  data's hold term and network-ready term are forced low while ``held``, so
  that every ``cfg_rdata`` register loads 1 as for an access that a network
  reset met. The group's ``a21oi`` serves as an inverter and its ``o21ai`` as
  a NAND gate, and its buffer drives the 18 loads of the network-ready term,
  which an ``inv_6`` drove. Bits 0 and 1 of ``REVISION`` move to the other
  output of their own tie cells. The ECO script checks each start instance
  that it reads by cell and connections.
- Sign-off: ``signoff/carnelian_noc_1_2.toml`` keeps base layers, ports, pins,
  pin order, outline and clock tree against release 1.1's routed DEF, with
  goals of no cell added, removed, resized or moved;
  ``signoff/noc_tile_1_2.toml`` is release 1.1's tile configuration with
  release 1.2's design list. Release 1.2's final DEF and netlist have digests
  of their own (``make release-1.2-digests``).

RTL freeze
----------

The RTL is frozen. Both levels reached GDS with it and passed their whole
sign-off, and flat timing across the block and its four tiles passed in both
modes at both corners. The last change before the freeze formed the words in
flight one up and one down beside the zero test, which took the tile's worst
setup path at the slow corner from -0.049 to +0.023 ns on the flow's
extraction.

The outline is fixed with the RTL:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die width
     - 2,648.68 um
   * - Die height
     - 2,414.00 um
   * - Die area
     - 6.394 mm2
   * - Width over height
     - 1.097
   * - Tile
     - 500.94 x 650.08 um (0.326 mm2)

A later change to the RTL needs a reason from a report, a review or a failing
test, and comes with the runs that show its effect on both levels.

The RTL changed twice after the freeze. For release 1.1, a review of release
1.0 for chip integration found that the block had no spare cells for
metal-only fixes and that software could not read which revision of the block
it ran on. The change adds ``REVISION`` to the configuration decoder and
nothing else; the tile's RTL is unchanged. For release 1.2, a request held
through a configuration reset was never acknowledged (Carnelian-NOC design
review, R-26).
The change answers it in the configuration port and sets the revision to 1.2;
the tile's RTL is unchanged again.

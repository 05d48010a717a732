Block ECO, release 1.1
======================

Release 1.1's block is release 1.0's routed block with the revision register
and 76 spare groups laid in (``make carnelian_noc-eco``, ``flow/eco/eco.tcl``
with ``flow/carnelian_noc/eco_edit.tcl``). The ECO reads release 1.0's final
DEF with the new tile's abstract and release 1.0's written constraints, whose
digests it checks first. Fill cells give way, every new cell goes into sites
that were under fill, the fill comes back around the new cells, and the new
and changed nets are routed with every other wire kept unless the router must
move it. Every release 1.0 cell keeps its place.

Patch
-----

The synthesized 1.1 block differs from release 1.0 in the answer register's
input alone, so the patch is written by hand and proved by the sign-off's
equivalence check against the synthesized 1.1 RTL:

- a decode of ``access_address == 0x10FE`` (two ``nor4``, three ``and4``),
  its select with ``phase[1]`` and the inverse (``and2_4``, ``nand2_4``), and a
  ``buf_2`` on ``access_write``;
- per bit, the tie cell ``u_cfg_decoder.g_revision[b].u_tie``, an ``or2``
  (bits 0 and 2, where ``READ_ONLY`` is 1) or ``and2b`` choosing
  ``READ_ONLY`` on a write and the revision on a read, an ``and2`` of that
  answer with the select, and an ``a21o`` before ``response_data[b]`` that
  passes the old input while the select is low and the answer while it is
  high.

That is 72 cells. Each bit's cells stand beside its register, the decode
beside the address registers. A slew repair (``repair_design``) then runs with
every release 1.0 cell marked dont_touch, so that it changes only new cells and
splits off the new loads of release 1.0 nets. In the release run it added 130
buffers (49 in an earlier run on the same start) and resized or moved 3 patch
cells, which go into free sites as well.

The spare flip-flops join the ``net_clk`` leaf with the nearest flip-flop,
among leaves driven at strength 4 or more that clock no macro and no clock
gate (the tile's flow uses the same procedure). The 55 groups
that stand over 30 um from every such leaf's flip-flops keep their gates
alone; 21 groups hold a flip-flop.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - Cells added (sign-off frozen check)
     -
     - 1,135 (sign-off); the ECO's own count 1,154: 72 revision, 130 slew
       repair buffers, 933 spare, 19 diodes
   * - Cells removed, resized, moved
     -
     - 0, 0, 0
   * - Nets rerouted (sign-off frozen check)
     -
     - 568 (435 touched by the ECO)
   * - Fill cells given way, restored in place, added
     -
     - 1,396, 286,793, 1,207
   * - Router violations
     - 0
     - 0
   * - Setup, slow, flow's extraction (ns)
     - +0.286
     - +0.286
   * - Hold, fast, flow's extraction (ns)
     - +0.056
     - +0.057

The ECO's global and detailed routes took 0.8 s and 1.6 s. The sign-off's
setup, hold, cell area, power and router figures before and after are in the
record Release 1.1.

Runs that failed
----------------

The spare flip-flops first had their clocks tied low. The tile's whole
sign-off then failed its constrained check (25 register clock pins with no
clock, in both modes), which holds every register to a clock. Given to the
tree builder as sinks of ``net_clk``, the tile's 25 spare flip-flops at the
groups' places reshaped the tree: global routing's repair met -0.977 ns on the
select registers, inserted 1,103 buffers and failed with congestion
(GRT-0232). Each spare flip-flop now joins the nearest ``net_clk`` leaf once
the tree is built: in the tile's flow after clock tree synthesis, and in the
block on release 1.0's tree, whose leaf nets the ECO routes again.

With the patch as first placed, the block's electrical check failed: the
decode's address inputs, the write and select nets across the answer
registers, and leaf nets that had taken spare flip-flops from several hundred
microns reached slews of 1.1 to 2.1 ns. A spare flip-flop on a leaf that clocks
only an SRAM had cost that SRAM 0.11 ns of hold. The slew repair and the choice
of leaves above came from those runs. A spare flip-flop 44.9 um from its
leaf's nearest flip-flop then broke the sign-off's clock slew limit (187 ps at
the typical corner against 150), hence the 30 um bound. A ``mux2_1`` in front of each answer
register had cost 0.67 ns on the old input of ``response_data[0]`` (+0.07 ns
left); the ``a21o`` passes it in about half that.

The release run's block then failed the sign-off's antenna check on 7
release 1.0 nets into tile pins, on met2, with ratios up to 551 against 400.
The new tile's abstract gives those inputs less gate area than release 1.0's,
because their port buffers came out smaller. After routing, the ECO now checks
antennas and puts a diode beside each breaking pin in free sites, moving fill
aside, and routes those nets again: 19 nets by the router's own check, after
which the sign-off's antenna check passes.

A later tile layout drove ``outer_y_tx_data[126]`` of the south-west tile with
a ``clkbuf_2`` where the tile before had a ``clkbuf_4``. The sign-off's
electrical check then read 0.519 ns on that release 1.0 net against 0.5 ns,
where the ECO's slew repair, on the estimate from placement, had read 0.367 ns
and left it. The start's own extraction, which release 1.0's flow wrote from
the routed start, reads 0.492 ns there. The ECO now repairs the nets at the
tile pins first on that extraction, with every other net held (70 slew
violations, 74 buffers), and then the patch's nets on the estimate as before
(63, 65 buffers). The electrical check then passes, with block setup
+0.240 ns and hold +0.053 ns in a quick sign-off run of the working build.

The first run placed the whole patch at the centre of the 16 answer
registers, which lie up to 650 um apart. ``response_data[15]`` missed setup
by 2.18 ns: its old driver, an ``o2bb2ai_1``, drove 0.06 pF to the far
multiplexer with a 2.03 ns edge. Each bit's cells now stand beside their
register.

Before that, the ECO read the level's constraints as written in the project,
whose port budgets count from the clock arrival only once the tree is built,
and the final report showed -5.10 ns from ``scan_en``. It now reads the
constraints that release 1.0's flow wrote after its tree, which the digest
file covers.

The sign-off's netlist reader refused a net and a cell of the same name, so
the patch's nets end in ``_net``.

With an 8 x 8 grid and the 18 groups at the egress FIFOs, the stream buffers'
control and the configuration port and decoder, 54 groups left the link
buffers in the channel between the tiles 535 um from the nearest group. Groups
are now added at the farthest logic cell until every one lies within 250 um
of a target (76 groups, farthest cell 254 um from a group's centre).

Tile spares by ECO
==================

Release 1.1 adds 25 spare groups (325 cells) to the tile. They were first laid
into the routed release 1.0 tile as an ECO (``make noc_tile-eco-trial``,
``flow/eco/eco.tcl`` with ``flow/noc_tile/eco_edit.tcl``): the fill cells
give way, each new cell goes into free sites, the fill comes back around it,
and the tie nets are routed with every other wire kept unless the router must
move it. Four attempts left 54 to 83 router violations each, so the tile of
release 1.1 is laid out anew from the same synthesized netlist with the spares
placed after global placement. Its ``[frozen]`` check then keeps only the
ports, pin shapes, pin order and outline of release 1.0.

Control
-------

The start itself routes clean. Read from release 1.0's DEF and routed again
with nothing changed, the router reports no violation, and its own check of the
start finds none.

Attempts
--------

Each attempt read the violations that the one before left and the router's
log. All four used the same 25 targets: a 4 x 5 grid over the core and the
centres of the select registers, of each ingress lane, of the configuration
registers and of the in-flight counters.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Placement of the spares
     - Violations, first pass
     - Violations left
   * - 1
     - stacked at each target and legalised with every start cell locked;
       81 cells moved over 12 rows, one flip-flop 145.7 um
     - 1,008
     - 76 (57 shorts, 17 spacing, 2 opens)
   * - 2
     - own placement into the sites under fill, each group compact (cells
       within 9 to 61 um of its centre) where most sites are free within
       40 um of the target
     - not kept
     - 83
   * - 3
     - as 2, at the point within 40 um with room for the group and the least
       met1 and met2 of the start over it
     - not kept
     - 58
   * - 4
     - as 3, with each cell in sites clear of met1 if any lie within 30 um
     - 922
     - 54 (19 met2 shorts, 12 met3 shorts, 11 met1 shorts, 16 spacing)

The violations of every attempt stood mostly near (270, 510) um, at the
ingress side of the crossbar, where the router reported more nets than
tracks, and away from every spare group. The nets there were start nets that
the router had moved to make way.

Cause
-----

At 58% utilization the tile's met1 covers nearly all of its free sites. Of
the 77,996 free sites (those under fill) only 1,836 lie clear of met1, in spans too short for
most spare cells, and in attempt 4, 285 of the 325 cells still stood under
another net's met1. Each such cell shorts that wire through its own contacts
and pin access, so the router must move the wire, and the moved nets crowd
the crossbar's ingress side, where global routing of release 1.0 already asked
for up to 146% of the tracks. A second call of the router on the result of
attempt 2 went back above 250 violations within its first passes and was
stopped. A block-level ECO with the same scripts, on rows that are less
crowded, routed clean (record Block ECO, release 1.1).

Laid out anew
-------------

The runs of the new layout that failed, in order:

- Spare flip-flops with their clocks tied low failed the sign-off's
  constrained check (25 registers clocked in no mode).
- Given to the tree builder as ``net_clk`` sinks, they reshaped the tree, and
  global routing's repair failed with congestion (GRT-0232) after inserting
  1,103 buffers against -0.977 ns on the select registers. They now join the
  leaf with the nearest flip-flop once the tree is built.
- The repair after the tree placed the cells again and pulled 58 port
  buffers up to 400 um into the core, so 207 inputs of the tile's abstract
  showed over 20 fF (26 in release 1.0) and the block's electrical check failed
  on slews up to 2.1 ns at the tile pins. The port buffers now go back to their
  pins after that repair.
- The tile's clock check then failed on 16 clock pins of lane 0's gated
  leaf, a ``clkinv_16``, at 154 ps against 150 at the typical corner (sign-off
  setup +0.233 ns). Three changes were tried against it, each a whole layout:

  .. list-table::
     :header-rows: 1

     * - Tree setting
       - Clock check
       - Sign-off setup (ns)
     * - aim 0.16 ns in place of 0.175 ns
       - passed
       - +0.056
     * - aim 0.175 ns, clusters held to 60 um
       - failed, a spare flip-flop 45 um from its leaf at 191 ps
       - +0.010
     * - aim 0.175 ns, ``repair_clock_nets`` over 150 um after the tree
       - stopped before it reported; 80 buffers on 36 clock nets
       - -0.639

  The tree is aimed at 0.16 ns, and spare flip-flops farther than 30 um from a
  strong leaf's flip-flops are left out, as in the block.
- That layout, in a clean release run, failed the sign-off's electrical check
  on 17 pins at up to 1.61 ns against 1.5 and one output 8% over its load
  limit, and CI's flow gate on -0.035 ns of setup on the flow's extraction.
  Slews and loads are now repaired with 10% to spare (SLEW_MARGIN and
  CAP_MARGIN). The whole sign-off of that layout in the working build folder
  passed, with setup +0.249 and hold +0.135 ns.
- The project's clock check then failed that layout on ``net_clk`` skew:
  0.790 ns within the tile against 0.3, and 1.074 ns across both levels
  against 0.8. The earliest register was ``spare_g11_11_sdfxtp_1`` at 1.021 ns
  (slow corner), against 1.46 ns or later for every other register: that spare
  flip-flop had joined a leaf that clocks the crossbar's clock gates, which the
  tree reaches about 0.5 ns ahead of the registers (the tree builder's
  CTS-0927). Spare flip-flops now join only leaves that clock no clock gate
  and no macro, at both levels. The same 19 spare flip-flops then found a
  leaf, and the clock check passed: 0.164 ns within a tile and 0.490 ns
  across both levels (release 1.0: 0.142 and 0.472 ns).

Release 1.1's tile is the release 1.0 netlist laid out by the flow, with
``flow/noc_tile/spare_plan.tcl`` run after global placement: the groups are
stacked at their targets, inputs tied and marked dont_touch, and detailed
placement spreads them. The route closed with no violation. The sign-off's
frozen check against release 1.0 passes on ports, pins, pin order and
outline; its figures (cells added 1,386, removed 1,575, resized 2,722, moved
21,739, nets rerouted 24,772) show a new layout, as expected.

Carnelian-NOC integration
=========================

``carnelian_noc`` goes into the chip as one hardened block of 2,648.68 x
2,414.00 um (6.394 mm2) in sky130, built from sky130_fd_sc_hd cells and
sky130_sram_macros. Four copies of the hardened router tile ``noc_tile`` stand
in a 2x2 quad in its middle, and eight 512x32 SRAM stream buffers stand around
them. The block level also holds the egress FIFOs, the configuration port and
the clock and reset distribution. It is timed for 110 MHz at the slow corner
(ss, 1.60 V, 100 C). Its ports, registers and protocols are those of the
Carnelian-NOC interface, and its floorplan, clocking and budgets are derived
in the Carnelian-NOC specification.

This document describes the layouts of release 1.2. Its tile is release 1.1's,
laid out anew from release 1.0's netlist with its spare cells, and the tile's
DEF and netlist are those of release 1.1 by digest. Its block is release 1.1's,
which is release 1.0's routed block with the ``REVISION`` register and spare
cells laid in by an ECO (Carnelian-NOC specification, Release 1.1), repaired in
metal alone (Carnelian-NOC specification, Release 1.2). The repair rewires ten
spare gates of the group beside the configuration port, so that a request held
through a configuration reset is answered once with ``0xFFFFFFFF``
(Carnelian-NOC interface, Requests in a configuration reset), and moves two tie
connections of the revision, so that ``REVISION`` reads 1.2 (Revision register,
Spare cells, Metal-only changes). No cell was added, removed, resized or moved.
The pins, pin order, outline and supplies of both levels are those of release
1.0. Every figure in this document comes from the release 1.2 run (record
Release 1.2) unless another run is named, and a figure of release 1.0 is given
only as a comparison that says so.

Release 1.0's routed block, on which both ECOs of the block build, was laid
out with wire values fitted to the sign-off's extraction, and its slews and
setup were repaired with 15% and 0.1 ns to spare, in place of 40% and 0.3 ns
(run record Wire RC against the sign-off extraction). The tile keeps the
platform's wire values and its own margins. Figures that rest on the tile's
abstract or on the SRAM's typical-only timing view are marked as estimates.

Requirements of the block
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Requirement
   * - Supply
     - One supply pair, ``VDD`` and ``VSS``, at 1.80 V nominal. Timing is
       signed off from 1.60 V (ss, 100 C) to 1.95 V (ff, -40 C). The chip's
       grid joins the block's met5 straps at its west and east edges (Power
       connection, below).
   * - Clocks
     - ``net_clk`` at 110 MHz, the four cluster clocks ``cluster_<pos>_clk``
       at up to 110 MHz and ``cfg_clk`` at up to 50 MHz, asynchronous to each
       other. Every clock that a reset reaches must run while that reset is
       low.
   * - Resets
     - ``net_rst_n``, ``cluster_<pos>_rst_n`` and ``cfg_rst_n``, active low and
       synchronized inside the block, each held low for at least its minimum
       time (Reset and start-up, below).
   * - Test controls
     - ``scan_mode`` and ``scan_en`` at 0 in functional use.
   * - Boundary
     - The budgets assume that each input is driven as by a
       ``sky130_fd_sc_hd__buf_4`` and that each output sees 15 fF. The block's
       constraints limit every net, ports included, to an edge of 0.5 ns. Each
       input pin drives one buffer at the pin, and each output pin is driven by
       a buffer at the pin.
   * - Routing
     - No chip wire may cross the block. Its abstract blocks the wells, li1
       and met1 to met5 over the whole die.
   * - Port timing
     - The budgets below, counted from the mean clock arrival at the block's
       registers.

The testbench ran the cluster clocks at the period of ``net_clk`` and at 110,
93, 75 and 52 MHz, and ``cfg_clk`` at 50 MHz. It pairs every input of each tile
with every output lane and checks the words and the credit return of each
pairing, and it takes the ``INFLIGHT`` count of every ``outer_y`` tx lane past
127 and reads it exactly (verification plan, Runs). Its twelve runs took 17.9 s
at the block level in the bench check of the release bars on the release 1.2
run's layouts (``make signoff-release`` at 10cc17f), within the 40 s that the
sign-off allows. Cluster clocks faster than ``net_clk`` and ``cfg_clk``
below 50 MHz were not tested (verification plan, Not tested).

Views
-----

``make handoff`` writes the block's views to ``build/handoff`` and the tile's
to ``build/handoff/noc_tile``, loads each hand-off constraints file alone and
checks both abstracts against the pin order tables. None of the views is
committed except the pin order tables. The block's netlist and parasitics hold
the tiles as instances of ``noc_tile``, so the tile's netlist and parasitics
are handed off with them and are read once for each of ``u_tile_nw``,
``u_tile_ne``, ``u_tile_se`` and ``u_tile_sw`` (``read_spef -path``). File
names below are those of the block, and the tile's are the same with
``noc_tile`` in ``noc_tile/``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Files
     - Made from
   * - Layout
     - ``carnelian_noc.gds``
     - The block's final GDS merged with KLayout (``scripts/merge_gds.py``)
       with the tile's final GDS and the kit's SRAM GDS. A tile or SRAM cell
       that the block's stream holds empty is filled from its own file, and
       standard cells are kept from the block's stream. For the present views
       the tile and SRAM layouts were already in the block's stream and were
       kept. The tile's view is its final GDS.
   * - Abstract
     - ``carnelian_noc.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the block's routed
       database: class BLOCK, every pin with its shapes and with antenna
       figures on one layer, and one obstruction over the die on each layer
       that the block uses.
   * - Abstract of the tile
     - ``noc_tile/noc_tile.lef``
     - The abstract that the block was laid out against
       (``build/noc_tile/abstract/noc_tile.lef``). It is the same command's
       output on the tile's routed database, with the obstruction of each
       layer notched around every one of the 1,554 signal pins so that block
       wires can reach them, and with each input's antenna gate area given for
       every layer. The 6 inputs without one get 0.06 um2, the gate of one
       cell input.
   * - Timing models
     - ``carnelian_noc_slow.lib``, ``carnelian_noc_fast.lib``
     - ``write_timing_model``, one timing session of the level's flat design
       per corner: the routed netlists of the level and, for the block, the
       tile, both levels' parasitics at that corner and the ``func``
       constraints without their ``set_driving_cell`` lines, whose delay would
       otherwise enter every arc. ``scan_en`` is left free in these sessions,
       so the models keep its arcs.
   * - Netlists
     - ``carnelian_noc.v``, ``noc_tile/noc_tile.v``
     - The routed netlists of the block and the tile.
   * - Parasitics
     - ``carnelian_noc_slow.spef``, ``carnelian_noc_fast.spef``,
       ``noc_tile/noc_tile_slow.spef``, ``noc_tile/noc_tile_fast.spef``
     - The router's extraction of each level's routed database with the kit's
       maximum-RC rules (slow) and minimum-RC rules (fast).
   * - Constraints
     - ``carnelian_noc.func.sdc``, ``carnelian_noc.shift.sdc``
     - The project's constraints of each mode
       (``constraints/carnelian_noc.<mode>.sdc``), written out by
       ``scripts/handoff_sdc.tcl``. The line that sources the sign-off helper
       is replaced by the reference register of each clock, which the helper
       picks on the level's final netlist with the parasitics of both corners
       loaded, and by ``set_propagated_clock [all_clocks]``. The block's
       session reads the tiles' models, so its reference registers are block
       registers and exist in either reading of the tiles. The rest of the
       text, written reasons included, is kept, and no file sources another.
   * - Pin order
     - ``pin_order_<edge>.txt``, committed as
       ``doc/pin_order/carnelian_noc_<edge>.txt`` and
       ``doc/pin_order/noc_tile_<edge>.txt``
     - ``scripts/pin_order.tcl`` on each level's final DEF (Pins, below).

The constraints are not written by ``write_sdc``. It expands the shift
constraints' register lists for the reading that writes them, which does not
suit both readings of the tiles, and it drops the written reasons of the
exceptions (run record Hand-off views of the tile and the block).

The make target fails when a view is missing or empty, when a level's final
netlist is not that of its routed database, or when the block was not laid out
against the abstract of the present tile run. It then runs two checks, which
both passed in the release 1.2 run:

* The constraints load check reads each constraints file in OpenSTA with
  hand-off files alone: the netlist, its parasitics, the kit's cell Liberty,
  and for the block the SRAM's Liberty with either the tiles' models or the
  tiles' netlists and parasitics. It runs both modes at both corners, 12
  sessions in all. Any warning or error of the load fails, as do a line that
  sources a file and a missing file.
* The abstract check reads both abstracts against the committed pin order
  tables. Every signal pin must touch the edge on the layer and at the offset
  of its row within 0.001 um, and every row must be matched by a pin. The
  block's abstract has 3,379 signal pins and the tile's 1,554, and every
  offset agreed exactly.

``make handoff-timing`` times the tile, and the block read once with the tiles'
netlists and parasitics and once with the tiles' models, from the hand-off
files alone in the router's timer. It compares the worst setup and hold of each
mode and corner, and the worst paths through the agent links, the inner links
and egress lane 1, with flat timing:

* A path between registers must give flat timing's slack within 0.002 ns.
* A path at a port may move by 1.05 times the largest skew that the clock check
  gives for that mode and corner (0.514 ns for the block at the slow corner),
  because its budget counts from another reference register (Block ports,
  below).
* The tiles' models may read pessimistic, but no more than 0.010 ns optimistic.

In the release 1.2 run every register path of the netlist reading gave flat
timing's slack to the picosecond. Where the worst path was at a port, the
figures differed by 0.058 ns at most (the block's setup at the slow corner,
+0.089 ns on a path to ``cluster_ne_in_ready[1]`` against flat timing's
+0.147 ns). With the tiles' models no register path read as much as 0.001 ns
optimistic. The shift constraints read pessimistic with the models
(Estimates, below). Each of the three checks was also run on inputs that must
fail it, and all 8 cases failed as expected.

Corners and modes
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Parasitics
     - Used for
   * - slow
     - ss, 1.60 V, 100 C
     - kit's maximum-RC rules
     - setup, the slow timing model and parasitics
   * - fast
     - ff, 1.95 V, -40 C
     - kit's minimum-RC rules
     - hold, the fast timing model and parasitics
   * - typical
     - tt, 1.80 V, 25 C
     - kit's nominal-RC rules
     - power, IR drop and clock slew in the sign-off, with no view handed off

The SRAM has only a typical timing view (tt, 1.8 V, 25 C), which is read at
both corners with a derate of 10% early and late instead of the 5% that holds
for cells and nets.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Test controls
     - Setup and hold uncertainty
   * - ``func``
     - ``net_clk`` and cluster clocks 9.09 ns, ``cfg_clk`` 20 ns
     - ``scan_mode`` 0, ``scan_en`` 0
     - 3% of the period (0.273 and 0.6 ns), 0.05 ns
   * - ``shift``
     - every clock 50 ns (20 MHz)
     - ``scan_mode`` 1, ``scan_en`` 1
     - 1.5 ns, 0.05 ns

Estimates
~~~~~~~~~

* Every path that touches an SRAM is an estimate, because the SRAM's view is
  typical at both corners. Each SRAM stands between block registers, so no
  port arc passes through one, but internal paths do. The worst setup path of
  flat timing at the fast corner ends at an SRAM's read register.
* The block's sign-off timed the tiles by the tile's abstract (its timing views
  and LEF), so its slacks and electrical figures at the block level are
  estimates. The tile's slow and fast views, which the block's flow and its
  sign-off read, are written from the kit's maximum- and minimum-RC extraction
  of the tile, and the typical view from the flow's own extraction. The hand-off
  timing models, the parasitics and flat timing read the tiles' routed netlists
  and parasitics and do not rest on the abstract.
* Read with the tiles' models, the shift constraints count each tile as a
  register of both its clocks. The bound of 9.09 ns that they put on paths
  between registers of different clocks then also reaches paths into and out
  of a tile that cross no clock, and those paths read 39 to 41 ns pessimistic
  in shift. In the release 1.2 run's hand-off timing the inner links gave
  setup +4.277 ns with the models against +43.688 ns in flat timing at the slow
  corner, and egress lane 1 gave +2.892 ns against +43.860 ns. This touches
  only estimates that read the models, the block's sign-off among them. Flat
  timing, which reads the tiles' netlists, times those paths exactly.
* The block's power and IR drop are estimates. Each SRAM counts with the power
  of its typical view and 6 mW more, the SRAM power of the specification's
  limits (Carnelian-NOC specification, Power grid), and each tile counts with
  the power of the tile's own run.

Budgets
-------

The port budgets are derived as in the Carnelian-NOC specification (Clocks and
timing budgets), from the period, a setup uncertainty of 3% of the period and
the outside budgets that each level's constraints set. The partition budgets
inside the block are the specification's shares of the clock insertion, the
skew, the ready path's block wire and the IR drop (Clocks and timing budgets,
Power grid). None of these inputs has changed since release 1.0, and the
constraints of both levels are release 1.0's, so the derivation on the
delivered layouts gives every budget of release 1.0 again, unchanged to the
picosecond. The layouts move only the clock arrivals from which the budgets
count and the share of each budget that is used. These figures are given with
each table below, with release 1.0's for comparison where they changed.

Block ports
~~~~~~~~~~~

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. For an input, the chip's data must reach the pin no later
than the outside budget after that mean arrival. For an output, the chip has
the outside budget from the pin to its capture register, against the mean
arrival of the next edge. The minimum budgets of 0 ns mean that an input may
change no earlier than the mean arrival, and that an output may change as early
as the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 15 15

   * - Interface
     - Ports
     - Clock
     - Outside, max and min (ns)
     - Inside, after uncertainty (ns)
   * - Agent links
     - ``agent_<link>_rx_valid``, ``_rx_data``, ``_tx_credit`` in,
       ``agent_<link>_rx_credit``, ``_tx_valid``, ``_tx_data`` out
     - ``net_clk``
     - 3.6, 0.0
     - 5.22
   * - Cluster ports
     - ``cluster_<pos>_in_valid``, ``_in_data``, ``_out_ready`` in,
       ``cluster_<pos>_in_ready``, ``_out_valid``, ``_out_data`` out
     - ``cluster_<pos>_clk``
     - 4.1, 0.0
     - 4.72
   * - Configuration port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` in, ``cfg_ack``,
       ``cfg_rdata`` out
     - ``cfg_clk``
     - 10.0, 0.0
     - 9.40
   * - Scan chains 0 to 3, scan enable
     - ``scan_in[3:0]``, ``scan_en`` in, ``scan_out[3:0]`` out
     - ``net_clk``
     - 3.6, 0.0
     - 5.22
   * - Scan chains 4 to 7
     - ``scan_in[7:4]`` in, ``scan_out[7:4]`` out
     - the chain's cluster clock
     - 3.6, 0.0
     - 5.22
   * - Scan chain 8
     - ``scan_in[8]`` in, ``scan_out[8]`` out
     - ``cfg_clk``
     - 3.6, 0.0
     - 15.80
   * - Resets
     - ``net_rst_n``, ``cluster_<pos>_rst_n``, ``cfg_rst_n``
     - the reset's own clock
     - 3.6, 0.0
     - at most 9.09 from the pin

A reset pin feeds only the first stage of a two-flop synchronizer in its own
domain, so it may change at any time. Its wire is bounded to one ``net_clk``
period, and its input delay serves the hold check. ``cfg_wdata[31:16]`` drive
nothing inside the block but carry the budget of the other configuration
inputs. In ``shift`` every port has 10.0 ns outside and 0 ns at least, against
clocks of 50 ns.

The mean arrivals and port register skews below are those of the block's own
registers in the release bars on the release 1.2 run's layouts (``make
signoff-release`` at 10cc17f), and the reference registers are those of the
release 1.2 run's hand-off constraints. The block's sign-off and the hand-off
constraints count the port budgets from the block's own registers, each clock's
from the register nearest its mean arrival. Flat timing picks the register
among all registers of the clock, the tiles' included, so its port paths can
read differently from the sign-off's and from those of the hand-off files. In
the release 1.2 run's hand-off timing with the tiles' netlists the worst
figures at ports differed from flat timing's by 0.058 ns at most, and the
comparison allows for such differences (Views, above). One path can differ by
more. The path from ``u_tile_ne`` pin ``ingress_ready[1]`` to
``cluster_ne_in_ready[1]`` reads +0.089 ns with the hand-off files and +0.362
ns in flat timing at the slow corner on release 1.1's files (Flat timing,
below), where its budget counts from a register inside ``u_tile_ne``, which
``cluster_ne_clk`` reaches later than the block's own registers. The last
column gives the register from which the hand-off constraints of both modes
count.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 18 42

   * - Clock
     - Mean arrival, slow (ns)
     - Mean arrival, fast (ns)
     - Skew of the port registers, slow (ns)
     - Reference register of the hand-off constraints
   * - ``net_clk``
     - 3.419
     - 1.287
     - 0.224 (4,099 registers)
     - ``g_buffer[7].u_fifo.memory[6][6]``
   * - ``cluster_nw_clk``
     - 1.701
     - 0.616
     - 0.006
     - ``g_buffer[0].u_fifo.rd_gray[3]``
   * - ``cluster_ne_clk``
     - 1.669
     - 0.633
     - 0.002
     - ``g_buffer[2].u_fifo.u_wr_gray_sync.first_stage[1]``
   * - ``cluster_se_clk``
     - 1.782
     - 0.630
     - 0.007
     - ``g_buffer[5].u_fifo.u_wr_gray_sync.first_stage[3]``
   * - ``cluster_sw_clk``
     - 1.886
     - 0.702
     - 0.004
     - ``tile_cluster_rst_n[3]``
   * - ``cfg_clk``
     - 0.542
     - 0.211
     - 0.004
     - ``u_cfg_port.cfg_rdata[5]``

Against release 1.0 the mean arrivals of ``net_clk`` and the cluster clocks
moved by 0.008 ns at most (``net_clk`` from 3.412 ns and ``cluster_sw_clk``
from 1.878 ns at the slow corner), and ``cfg_clk``'s lies 0.004 ns later than
release 1.1's 0.538 ns. Every port budget moves with its clock's mean arrival.
The skew of the ``net_clk`` port registers rose from 0.208 to 0.224 ns. The
reference registers of ``net_clk``, ``cluster_nw_clk`` and ``cfg_clk`` are
other registers than in release 1.0.

The worst port paths are as follows. The agent-link row is the release 1.2
run's flat timing. The sign-off rows are those of the release bars on the
release 1.2 run's layouts, whose worst setup and hold, +0.240 and +0.053 ns,
equal the release 1.2 run's sign-off. They rest on the tile's abstract and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Paths
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - Agent links, flat timing
     - +0.844, ``u_tile_ne/u_crossbar.tx_valid[9]`` to
       ``agent_ne_e_tx_valid[4]``
     - +0.126, ``agent_ne_n_rx_data[56]`` to
       ``u_tile_ne/u_crossbar.input_data[56]``
   * - Block inputs, sign-off (estimate)
     - +0.340, ``cluster_sw_in_data[47]`` to the tile pin
       ``u_tile_sw/ingress_data[47]``
     - +0.053, ``scan_in[8]`` to the scan data pin of
       ``u_cfg_port.cfg_rdata[24]``
   * - Block outputs, sign-off (estimate)
     - +0.240, ``u_tile_ne`` pin ``ingress_ready[1]`` to
       ``cluster_ne_in_ready[1]``
     - +0.242, ``u_cfg_port.cfg_rdata[20]`` to ``cfg_rdata[20]``

Block clocks
~~~~~~~~~~~~

The specification budgets 2.0 ns for the trunk from ``net_clk`` to the tile
clock pins and 1.5 ns for the tile's tree, at most 4.0 ns of insertion against
a limit of 6.0 ns, 0.8 ns of skew across both levels and 0.3 ns within a tile
(Carnelian-NOC specification, Clocks and timing budgets). The release 1.2
run's clock check measured the following across the block and its four tiles
at the slow corner. The last figure of each insertion range carries the late
derate of 5%.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion, earliest to latest (ns)
     - Skew across both levels (ns)
     - Skew within a tile (ns)
   * - ``net_clk``
     - 13,237
     - 3.081 to 3.571 (3.749)
     - 0.490
     - 0.164
   * - ``cluster_nw_clk``
     - 597
     - 1.666 to 1.765 (1.854)
     - 0.100
     - 0.034
   * - ``cluster_ne_clk``
     - 597
     - 1.592 to 1.826 (1.917)
     - 0.234
     - 0.035
   * - ``cluster_se_clk``
     - 597
     - 1.766 to 1.925 (2.021)
     - 0.158
     - 0.035
   * - ``cluster_sw_clk``
     - 597
     - 1.779 to 1.967 (2.065)
     - 0.188
     - 0.035
   * - ``cfg_clk``
     - 76
     - 0.516 to 0.523 (0.549)
     - 0.007
     -

The ``net_clk`` registers include the spare flip-flops (19 in each tile, 21 in
the block), each on a leaf that clocks registers only. At the fast corner
``net_clk`` arrives from 1.128 to 1.307 ns (1.372 ns) with 0.179 ns of skew.
One buffer at the end of the trunk drives the clock pins of all four tiles.
The ECOs kept the trunk, and in the worst agent-link path of flat timing at the
slow corner that buffer switches at 1.599 ns with the late derate, within the
trunk's 2.0 ns share (release 1.0: 1.60 ns). The tile's tree takes 1.683 to
1.847 ns (1.939 ns with the late derate), more than its 1.5 ns share (release
1.0: 1.622 to 1.764 ns, 1.852 ns late), but the latest arrival with the late
derate, 3.749 ns, is within the 4.0 ns budget. The limit of 6.0 ns and both
skew limits are met. Against release 1.0 the latest arrival with the late
derate rose from 3.731 ns, the skew across both levels from 0.472 ns and the
skew within a tile from 0.142 ns.

Block power grid, area and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.2 run
   * - Static IR drop, ``VDD``
     - 1.8%
     - 1.466% (26.4 mV) at ``u_tile_sw``, (1092.96, 871.76) um (estimate,
       release 1.2 run's sign-off, location from its release bars)
   * - Static IR drop, ``VSS``
     - 1.8%
     - 1.379% (24.8 mV) at ``u_tile_nw``, (1042.82, 1542.24) um (estimate,
       release bars on the release 1.2 run's layouts)
   * - Die
     - 7 mm2
     - 2,648.68 x 2,414.00 um, 6.394 mm2
   * - Core
     -
     - 2,608.20 x 2,401.76 um
   * - Placed instances and standard-cell area, tiles' contents aside
     -
     - 36,767, 391,478 um2
   * - Macros
     -
     - four tiles and eight SRAMs, 3,578,912 um2
   * - Utilization, routed
     -
     - 64.1% of the core, macros counted

IR drop is given as a share of the 1.8 V supply, at the power of the workload
below, with the grid fed at the ends of its met5 straps (Power connection,
below). Power was taken at the typical corner (tt, 1.80 V, 25 C) on the workload
run of the testbench (``+test=workload +seed=1``, 63.9 us), with activity from
a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Source
   * - Block-level cells
     - 79.4 (clock 17.3, sequential 24.1, combinational 38.0)
     - the block's layout, release 1.2 run's sign-off
   * - Four tiles
     - 131.7
     - 32.92 mW each, from the tile's own run (estimate)
   * - Eight SRAMs, by their view
     - 48.8
     - 6.10 mW each from the typical view at the workload's activity, the
       sign-off's macro power less the tiles and the 48.0 mW below, release
       1.2 run's sign-off (estimate)
   * - Eight SRAMs, by the specification's limits
     - 48.0
     - 6.0 mW each (``power.macro_mw``) (estimate)
   * - Total
     - 307.9
     - about 171 mA at 1.8 V, release 1.2 run's sign-off (estimate)

The sign-off adds the 6.0 mW per SRAM of the specification's limits to the
power that the SRAM's view gives, so the SRAMs may be counted twice. Without
the added 48.0 mW the block draws 259.9 mW.

Tile
~~~~

The tile is placed four times by the block and is not seen by the chip, but
its budgets set part of the block's. Its port budgets count from the mean
arrival of its own clocks at its registers, 60% of the period outside the tile
and at least 0.2 ns (``constraints/noc_tile.func.sdc``, and the
``[[timing.port]]`` entries of ``signoff/noc_tile.toml``). Names are in the
tile's own frame.

.. list-table::
   :header-rows: 1
   :widths: 20 36 14 15 15

   * - Interface
     - Ports
     - Clock
     - Outside, max and min (ns)
     - Inside, after uncertainty (ns)
   * - Links
     - ``<link>_rx_valid``, ``_rx_data``, ``_tx_credit`` in,
       ``<link>_rx_credit``, ``_tx_valid``, ``_tx_data`` out, for
       ``outer_y``, ``outer_x``, ``inner_x`` and ``inner_y``
     - ``net_clk``
     - 5.45, 0.2
     - 3.36
   * - Egress lanes
     - ``egress_credit`` in, ``egress_valid``, ``egress_data`` out
     - ``net_clk``
     - 5.45, 0.2
     - 3.36
   * - Configuration
     - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` in,
       ``cfg_rdata`` out
     - ``net_clk``
     - 5.45, 0.2
     - 3.36
   * - Ingress lanes
     - ``ingress_valid``, ``ingress_data`` in
     - ``ingress_clk``
     - 5.45, 0.2
     - 3.36
   * - Ingress ready
     - ``ingress_ready`` out
     - ``ingress_clk``
     - 5.0, 0.2
     - 3.82
   * - Resets
     - ``net_rst_n``, ``ingress_rst_n``
     - own clock
     - 5.45, 0.2
     - 3.36
   * - Scan
     - ``scan_in[3:0]``, ``scan_out[3:0]`` on ``net_clk``, ``scan_in[4]``,
       ``scan_out[4]`` on ``ingress_clk``, ``scan_en`` on both
     - as given
     - 5.45, 0.2
     - 3.36

``ingress_ready`` is decoded from the FIFO pointers without a register, so it
gets the block's cluster budget of 4.1 ns and 0.9 ns of block wire. The
block's part of the eight ready paths, from the tile's output buffer to the
block pin, takes 0.694 to 0.891 ns at the slow corner, read as the paths of
Flat timing (below). In ``shift`` every tile port has 30.0 ns outside and
0.2 ns at least.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget or limit
     - Release 1.2 run
   * - Setup, ``func``, slow, sign-off
     - 0 ns
     - +0.277 ns, ``u_crossbar.inflight[12]`` to ``u_crossbar.rx_credit[15]``
   * - Hold, ``func``, fast, sign-off
     - 0 ns
     - +0.120 ns, ``u_crossbar.g_output[3].lane_data[10]`` to the scan data
       pin of ``u_crossbar.input_data[585]``
   * - Flat timing of the tile alone
     - 0 ns
     - setup +0.147 ns (slow), hold +0.129 ns (fast)
   * - ``net_clk`` insertion from the tile pin, slow
     - 1.5 ns
     - 1.683 to 1.847 ns (1.939 ns late), clock check
   * - ``net_clk`` skew within the tile, slow
     - 0.3 ns
     - 0.164 ns, clock check
   * - ``ingress_clk`` insertion and skew, slow
     - 0.3 ns of skew
     - 0.896 to 0.930 ns (0.977 ns late), skew 0.035 ns, clock check
   * - Mean arrival at the registers, slow
     -
     - ``net_clk`` 1.778 ns, ``ingress_clk`` 0.921 ns, sign-off
   * - Static IR drop, ``VDD``
     - 1.2%
     - 0.073% (1.32 mV) at ``input442``, (6.67, 639.20) um
   * - Static IR drop, ``VSS``
     - 1.2%
     - 0.063% (1.14 mV) at ``input638``, (183.08, 641.92) um
   * - Die
     - 500.94 x 650.08 um, fixed
     - 500.94 x 650.08 um, 0.3257 mm2
   * - Core
     -
     - 491.74 x 639.20 um
   * - Cells
     -
     - 23,469 placed, 211,095 um2
   * - Utilization
     - 58% at the floorplan
     - 68.8% routed
   * - Power on the workload, typical corner
     -
     - 32.92 mW (clock 5.93, sequential 13.11, combinational 13.88)

The setup, hold, mean arrivals, ``VDD`` IR drop and power are those of the
release 1.2 run's sign-off. The paths of the two sign-off rows and the ``VSS``
IR drop are those of the release bars on the same layout (``make
signoff-release`` at 10cc17f), which gave the same setup, hold and ``VDD`` IR
drop.

The tile's sign-off fed its grid at its five ``VDD`` and five ``VSS`` met4
strap pins as ideal supplies. The block's IR drop reaches down to the tile's
met4 straps, and the tile's own begins there, so on the release 1.2 layouts the
two add at worst to 1.54% on ``VDD`` and 1.44% on ``VSS`` against the 3% per
rail that the specification shares between the levels (1.2% tile, 1.8% block).
Both figures are estimates.

The tile's port budgets are those of release 1.0, and they count from the
tile's mean arrivals. At the slow corner these are 1.778 ns for ``net_clk``
and 0.921 ns for ``ingress_clk`` in the release 1.2 run, against 1.686 and
0.908 ns in release 1.0, so counted from the tile's clock pins every port
budget lies 0.092 ns (``net_clk``) or 0.013 ns (``ingress_clk``) later than in
release 1.0.

Pins
----

The block has 3,379 signal pins and its two supply pins. Pins stand on a grid
of half a routing track, each at least 1.5 tracks from the next pin of its
layer on its edge (met2 0.69 um, met3 1.02 um, met4 1.38 um), and only in the
openings between the SRAMs. The order of every pin on each edge is given by
``doc/pin_order/carnelian_noc_<edge>.txt`` for ``north``, ``east``, ``south``
and ``west``. Those tables are written by ``make handoff`` (or ``make
pin-order``) from the block's final DEF and say so in their heading. Their
columns are the order along the edge, the pin, its layer and the offset of the
pin centre in um along the edge from its start. North and south run from the
west end, so the offset is the pin's x in the block's frame with the origin at
the die's south-west corner. East and west run from the north end, so the
offset is 2,414.00 um less the pin's y.

The summary below is read from the committed tables, which the release 1.2 run
wrote from the block's final DEF.

.. list-table::
   :header-rows: 1
   :widths: 10 12 42 10 26

   * - Edge
     - Layers
     - Interface, in order
     - Pins
     - Offset (um)
   * - North
     - met2, met4
     - ``cluster_nw`` port, clock and reset among its first pins
     - 138
     - 704.26 to 767.74
   * -
     -
     - ``agent_nw_n``
     - 340
     - 783.61 to 981.64
   * -
     -
     - ``agent_ne_n``
     - 340
     - 1,667.04 to 1,863.46
   * - East
     - met3
     - ``cluster_ne`` port: clock, reset, valid and ready of both lanes, data
       bits 0 to 42
     - 96
     - 443.36 to 540.26
   * -
     -
     - ``agent_ne_e``, except ``agent_ne_e_rx_data[154]``
     - 339
     - 541.96 to 997.56
   * -
     -
     - ``agent_ne_e_rx_data[154]``, then ``agent_se_e``
     - 341
     - 1,416.44 to 1,874.08
   * -
     -
     - ``cluster_ne`` port, in and out data bits 43 to 63
     - 42
     - 1,875.10 to 1,916.92
   * - South
     - met2, met4
     - ``net_clk`` (met2) and ``net_rst_n`` (met4)
     - 2
     - 704.26
   * -
     -
     - configuration port with ``cfg_clk`` and ``cfg_rst_n``
     - 85
     - 704.95 to 744.28
   * -
     -
     - ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 20
     - 744.97 to 753.48
   * -
     -
     - ``agent_sw_s``
     - 340
     - 783.61 to 981.64
   * -
     -
     - ``agent_se_s``
     - 340
     - 1,667.04 to 1,863.46
   * -
     -
     - ``cluster_se`` port, clock last
     - 138
     - 1,880.25 to 1,944.42
   * - West
     - met3
     - ``cluster_sw`` port, in and out data bits 42 to 63
     - 44
     - 497.08 to 540.94
   * -
     -
     - ``agent_nw_w``, except ``agent_nw_w_rx_data[154]``
     - 339
     - 541.96 to 997.56
   * -
     -
     - ``agent_nw_w_rx_data[154]``, then ``agent_sw_w``
     - 341
     - 1,416.44 to 1,874.08
   * -
     -
     - ``cluster_sw`` port: data bits 0 to 41, valid and ready, reset, clock
     - 94
     - 1,875.44 to 1,970.30

Note that the east and west cluster ports are split across both openings of
their edge, and that bit 154 of the ``rx_data`` of ``agent_ne_e`` and
``agent_nw_w`` stands in the lower opening, beside the other tile's link.

``net_clk`` enters on met2 at the west end of the south edge's south-west
opening, x = 704.26 um, just east of the south-west corner SRAM. From there a
buffered trunk runs through the south band and the middle channel to the
centre of the quad, where it feeds the four tile clock pins. The cluster clocks
enter at the ends of their ports: ``cluster_nw_clk`` on the north edge at
x = 704.26 um (met2), ``cluster_ne_clk`` on the east edge at y = 1,970.64 um
(offset 443.36 um), ``cluster_se_clk`` on the south edge at x = 1,944.42 um
(met2) and ``cluster_sw_clk`` on the west edge at y = 443.70 um (offset
1,970.30 um). ``cfg_clk`` is on the south edge at x = 704.95 um (met2).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Inputs
     - Outputs
   * - ``net_clk``
     - ``agent_<link>_rx_valid``, ``_rx_data``, ``_tx_credit``,
       ``scan_in[3:0]``, ``scan_en``, ``net_rst_n``
     - ``agent_<link>_rx_credit``, ``_tx_valid``, ``_tx_data``,
       ``scan_out[3:0]``
   * - ``cluster_<pos>_clk``
     - ``cluster_<pos>_in_valid``, ``_in_data``, ``_out_ready``,
       ``cluster_<pos>_rst_n``, ``scan_in[4+p]``
     - ``cluster_<pos>_in_ready``, ``_out_valid``, ``_out_data``,
       ``scan_out[4+p]``
   * - ``cfg_clk``
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rst_n``,
       ``scan_in[8]``
     - ``cfg_ack``, ``cfg_rdata``, ``scan_out[8]``
   * - none
     - ``scan_mode``, held static in each mode
     -

``p`` is 0 for ``nw``, 1 for ``ne``, 2 for ``se`` and 3 for ``sw``.

Power connection
----------------

The block's supply pins are its met5 straps. They run east and west across the
whole die, 1.6 um wide, one ``VDD`` and one ``VSS`` strap in every 60 um, and
end on the west and east edges. The chip's grid must join them there with met5
straps on the same pitch. The straps cross the tiles and the SRAMs and join
their met4 supply pins by via4.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps reaching both edges
     - Centres (y, um)
   * - ``VSS``
     - 40
     - 15.44 + 60k, k from 0 to 39 (15.44 to 2,355.44)
   * - ``VDD``
     - 40
     - 45.44 + 60k, k from 0 to 39 (45.44 to 2,385.44)

The pins also hold five met5 shapes that end inside the die. ``VDD`` has them
at y = 8.50 um and 2,395.30 um and ``VSS`` at y = 2,398.70 um, each from x =
20.24 to 2,628.44 um, and ``VDD`` at y = 1,205.30 um (x from 790.76 to
1,895.44 um) and ``VSS`` at y = 1,210.39 um (x from 740.62 to 1,845.30 um).
They are joined to the rest of the grid inside the block and cannot be reached
from the chip, because the abstract blocks met5 over the die.

Inside the block a met1 rail follows every row and met4 straps, 1.6 um wide,
run north and south at the tile's pitch of 100.28 um for each net, in line with
the north-west tile's columns (``flow/carnelian_noc/pdn.tcl``). The tile's own
grid has met1 rails and met4 straps of 1.6 um every 100.28 um for each net
(``flow/noc_tile/pdn.tcl``, ``flow/noc_tile/straps.tcl``). Its met4 straps
are its supply pins.

The block's sign-off measures the static IR drop with ideal supplies at both
ends of each of the 40 full-width met5 straps of each net, 80 points a net,
0.80 um inside the west and east edges. That is where the chip's met5 straps
can join the block, so the figure includes the drop along the straps across
the die. The points are the ``[power]`` sources of the block's sign-off
configuration, written by ``scripts/power_sources.py`` from the block's DEF.
The inner shapes above are fed only through the block's own grid. The tile's
sign-off measures its drop with its met4 strap pins as ideal supplies. The drop
in the chip's own grid is not included, and no bump or pad plan is known here.
The SRAMs count with their Liberty power and 6 mW more each, so the block's
figures are estimates.

Reset and start-up
------------------

Every reset pin is synchronized into each domain that it reaches and acts
synchronously there. A reset must be held low for at least 8 cycles of every
clock that it reaches, and those clocks must run while it is low (Carnelian-NOC
interface, Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Reaches
     - Minimum low time
     - At 110 MHz, and ``cfg_clk`` at 50 MHz
   * - ``net_rst_n``
     - ``net_clk``, the four cluster clocks, ``cfg_clk``
     - 8 cycles of the slowest of these clocks
     - 160 ns
   * - ``cluster_<pos>_rst_n``
     - its cluster clock, ``net_clk``
     - 8 cycles of the slower of the two
     - 72.7 ns
   * - ``cfg_rst_n``
     - ``cfg_clk``, ``net_clk``
     - 8 cycles of ``cfg_clk``, which must be no faster than ``net_clk``
     - 160 ns

The block expects no order among its resets. Resets that overlap act as each
would alone, and each FIFO and the configuration handshake leave reset when
the last of their resets has ended on both sides. At power-up the clocks are
started with ``scan_mode`` and ``scan_en`` at 0, and every reset is held low
for its minimum time. The testbench held each reset for exactly its minimum
time, alone, all six together and from random inputs, and all those runs
passed in the release 1.2 run's bench check.

Around a network reset:

* The chip's agents are reset by the same ``net_rst_n``. An agent source
  clears its credit counter, and an agent sink empties its buffer without
  returning credits for it.
* Agents hold ``valid`` and ``credit`` low while ``net_rst_n`` is low and for
  8 ``net_clk`` cycles after it rises. The block ignores ``rx_valid`` and
  ``tx_credit`` during the reset and keeps ``rx_credit`` and ``tx_valid`` low
  from the fifth rising edge of ``net_clk`` after ``net_rst_n`` falls.
* An agent source sends again only after software has set up a circuit and the
  agent's counter has been loaded with the destination's depth.
* Clusters see ``in_ready`` and ``out_valid`` low within 4 ``net_clk`` cycles
  and then 2 cycles of their own clock after ``net_rst_n`` falls. The words in
  the ingress and egress FIFOs are discarded, and so is a word handed over in
  that time. ``cluster_<pos>_out_data`` is undefined while ``out_valid`` is low,
  and a cluster sends again when ``in_ready`` rises.
* The configuration port takes no request once it sees the network side in
  reset. A request that it had already taken is acknowledged before
  ``net_rst_n`` rises, either normally or with ``0xFFFFFFFF``, and the registers
  hold their reset values afterwards. A later request is taken after the reset
  and takes effect.

A cluster reset keeps the circuits, the ingress credit counters and the words
in the stream buffers, and discards the words in the cluster's four FIFOs, at
most 8 of each ingress lane and 16 of each egress lane. A
configuration reset keeps circuits and registers. A write that the network
side had already received when the reset reached it takes effect, and software
reads the register back to learn which. The Carnelian-NOC interface, section
Resets, gives every case.

A configuration requester that raises ``cfg_req`` only after it has seen
``cfg_rst_n`` high, as a requester reset by ``cfg_rst_n`` does, has ``cfg_ack``
within 7 ``cfg_clk`` cycles at 50 MHz ``cfg_clk`` and 110 MHz ``net_clk`` with
the network out of reset, or within 10 when the synchronizers resolve late. A
request raised while ``cfg_rst_n`` is low is acknowledged once after the
reset. If the port held it through the reset, the answer is ``0xFFFFFFFF`` and
software reads the register back to learn whether a write took effect. A
requester lowers ``cfg_req`` once it has seen ``cfg_ack`` high, which can be a
single cycle when another configuration reset follows (Carnelian-NOC
interface, Requests in a configuration reset).

Test
----

Every flip-flop is a mux-D scan flip-flop. No chain crosses a clock domain and
none is inverted. The block's chains 0 to 3 run through the four tiles' network
chains in the order ``u_tile_nw``, ``u_tile_ne``, ``u_tile_se``, ``u_tile_sw``
and then through 1,302 block flip-flops each. Chain ``4+p`` runs through tile
``p``'s ingress chain and the 48 block flip-flops of its cluster's clock.
Chain 8 holds the 76 ``cfg_clk`` flip-flops. The lengths below were measured
by the scan shift simulation of the release 1.2 run (``make
check-scan-shift``), which shifted a marker through every chain of the routed
netlists with the kit's cell models and no delays, every clock driven from one
50 ns clock, every reset high and ``scan_mode`` and ``scan_en`` at 1. All
chains passed.

.. list-table::
   :header-rows: 1

   * - Block chain
     - Clock
     - Flip-flops
     - Tile chain
   * - 0, 1, 2
     - ``net_clk``
     - 3,270 each
     - 0, 1, 2, 492 flip-flops each
   * - 3
     - ``net_clk``
     - 3,314
     - 3, 503 flip-flops
   * - 4, 5, 6, 7
     - ``cluster_nw_clk``, ``cluster_ne_clk``, ``cluster_se_clk``,
       ``cluster_sw_clk``
     - 597 each
     - 4 (``ingress_clk``), 549 flip-flops
   * - 8
     - ``cfg_clk``
     - 76
     -

The block holds 15,588 scan flip-flops. Loading the longest chain takes 3,314
shift cycles, 165.7 us at 20 MHz.

In ``shift`` every clock runs at 20 MHz, ``scan_mode`` is 1 and ``scan_en`` is
1 (``constraints/carnelian_noc.shift.sdc``). Every reset pin must be held high
while the chains shift, because with ``scan_mode`` at 1 the reset synchronizers
pass their input straight through. ``scan_en`` forces every clock gate open.
Each scan port has 10 ns outside the block against its chain's clock, and
crossings between registers of different clocks are bounded to 9.09 ns as in
``func``. Flat timing of ``shift`` in the release 1.2 run gave setup +0.871 ns
at the slow corner and hold +0.054 ns at the fast corner.

``scan_en`` is constant in each mode's constraints (0 in ``func``, 1 in
``shift``), so neither the sign-off nor flat timing times its transitions. The
layout flow and the timing models leave it free, with 3.6 ns outside the block
on ``net_clk``, so its arcs in the models hold it to the functional budget. No
capture mode is defined, and the capture cycles between shifts were neither
constrained nor timed.

Revision register
-----------------

``REVISION`` (``0x10FE``, read-only) reads the block's revision as
``[15:8]`` major and ``[7:0]`` minor, ``0x0102`` for release 1.2. A write to
it returns ``READ_ONLY`` (5) and changes nothing. Software and production test
should read it rather than infer the revision from the release. Release 1.1
reads ``0x0101``, and before release 1.1 the address was unmapped and read 0.

Spare cells
-----------

Both levels hold groups of spare cells for metal-only fixes, named
``spare_GROUP_INDEX_CELL``. Each group holds a ``conb_1`` tie cell, two
``inv_2``, two ``nand2_2``, two ``nor2_2``, an ``a21oi_2``, an ``o21ai_2``, an
``xor2_1``, a ``mux2_2``, a ``buf_4`` and a ``sdfxtp_1``. Every input of an
unused spare is on the group's tie net ``spare_GROUP_low``, every output of
one is open, and every spare and tie net is marked dont_touch. The spare
flip-flop's clock is on a leaf of the ``net_clk`` tree that clocks registers
only (no clock gate and no macro), so that it is clocked with the registers,
and its scan enable and scan data are tied low, so it is outside the scan
chains. A fix that uses a spare cuts its inputs from the tie net and connects
its output. In the block, ten gates of group ``port`` carry the repair of
release 1.2 (Metal-only changes), and every other spare of both levels is
unused.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Share of cell area
     - Farthest logic cell from a group
   * - ``noc_tile`` (each copy)
     - 25 (19 with a flip-flop)
     - 319
     - 1.20%
     - 92 um
   * - ``carnelian_noc``
     - 76 (21 with a flip-flop)
     - 933
     - 1.72%
     - 254 um

In the block 55 groups, and in the tile 6, stand more than 30 um from the
flip-flops of every ``net_clk`` leaf driven at strength 4 or more and keep
their gates alone, since a longer clock branch broke the clock slew limit. A
fix there that needs a flip-flop uses a group that has one.

The pictures runs/noc_tile_spares.png and runs/carnelian_noc_spares.png mark
the groups (red) and the revision logic (orange). The unused spares are
outside the equivalence checks' concern, since no output or register depends
on them. The sign-off's equivalence passes at both levels, the block's against
the RTL of release 1.2.

Metal-only changes
------------------

A change of revision moves tie connections alone. For each bit whose value
changes, the bit's net moves from one output of its own tie cell
``u_cfg_decoder.g_revision[b].u_tie`` to the other (``HI`` for 1, ``LO`` for
0), and the net is routed again. The RTL of a new revision sets
``REVISION_MAJOR`` and ``REVISION_MINOR`` of the configuration decoder in a
patch of its own in ``eco/``, which for release 1.2 also holds the repair of
the configuration port.

Release 1.2 is a metal-only change to release 1.1's routed block
(``eco/carnelian_noc/eco_edit_1_2.tcl``). It moved the tie connections of
revision bits 0 and 1 (bit 0 to ``LO``, bit 1 to ``HI``) and rewired ten gates
of the spare group ``port`` beside the configuration port. The spare report of
the release 1.2 run gives ``spares in use: 10 cells, 10 in group port``. The
ECO routed 22 nets again with no router violation, and added, removed, resized
or moved no cell. The sign-off's frozen check held the base layers, ports,
pins, pin order, outline and clock tree against release 1.1's routed DEF, its
equivalence check proved the block equal to the RTL of release 1.2, and the
revision tie check passed for revision 1.2 on the synthesized and final
netlists. ``make revision-trial`` makes the revision's tie moves alone on
release 1.1's block (record Metal-only revision trial).

Flat timing
-----------

``make flat-timing`` times the block and its four tiles as one design, from the
routed netlists of both levels, their parasitics from the kit's maximum-RC
(slow) or minimum-RC (fast) rules, and the block's constraints of each mode.
The figures below are those of the release 1.2 run. Every session passed,
with no negative slack and no failure line.

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 29 10 35

   * - Mode
     - Corner
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - ``func``
     - slow
     - +0.147
     - ``u_tile_sw/u_crossbar.inflight[37]`` to
       ``u_tile_sw/u_crossbar.rx_credit[15]``
     - +0.305
     - ``scan_in[8]`` to the scan data pin of ``u_cfg_port.cfg_rdata[24]``
   * - ``func``
     - fast
     - +3.210 (estimate)
     - ``g_buffer[4].u_buffer.u_sram.u_macro/dout1[30]`` to
       ``g_buffer[4].u_buffer.fifo_data[30]``
     - +0.054
     - ``scan_in[8]`` to the scan data pin of ``u_cfg_port.cfg_rdata[24]``
   * - ``shift``
     - slow
     - +0.871
     - ``u_tile_ne/ingress_reset_n`` to
       ``u_tile_ne/g_ingress[1].u_ingress.credit_count[9]``
     - +0.305
     - ``scan_in[8]`` to the scan data pin of ``u_cfg_port.cfg_rdata[24]``
   * - ``shift``
     - fast
     - +6.656
     - ``block_net_rst_n[3]`` to ``u_cfg_port.cfg_ack``
     - +0.054
     - ``scan_in[8]`` to the scan data pin of ``u_cfg_port.cfg_rdata[24]``

The script writes the worst slack of each session and the worst path through
the agent links, the inner links and egress lane 1, but not the worst path of
the session. The setup paths of ``func`` at the fast corner and of ``shift`` at
both corners are those of the release 1.2 run's hand-off timing with the tiles'
netlists, which gave flat timing's slack on each of them to the picosecond. The
setup path of ``func`` at the slow corner, the hold paths and the ready paths
of Block ports and Tile were read with ``report_checks`` in sessions of flat
timing's own script on the files of the release 1.1 run, whose tile is that of
release 1.2 and whose block lacks only the metal-only repair. Those sessions
gave the release 1.2 run's worst slacks in every mode and corner except two:
hold at the fast corner, where they gave +0.055 ns on the path shown, and setup
of ``shift`` at the fast corner. On those files the worst hold path of every
session is the scan input of the configuration chain into a flip-flop of that
chain, whose minimum input delay is 0 ns.

Not measured
------------

* The IR drop in the chip's own grid and in its bumps or pads. No bump or pad
  plan is known here, and the block's figure ends at its met5 straps.
* Dynamic IR drop and current density.
* Power at the slow and fast corners, power in ``shift``, and glitch power.
  The SRAMs' power rests on their typical view and the 6 mW of the
  specification's limits.
* The SRAM's timing at the slow and fast corners, for which no view exists.
* Crosstalk.
* The capture cycles of scan test, and test coverage. No patterns were made.
* Design rules and LVS of the merged GDS as one layout. The block's checks took
  the tiles and the SRAMs as black boxes, the tile's own sign-off checked the
  tile, and the SRAM is the kit's. The merged hand-off GDS was not checked
  again. Metal density was not checked at either level.
* The block's hand-off timing models against flat timing at the chip's
  boundary. The hand-off timing read only the tiles' models, inside the block.
  No chip-level trial of the views was made, and the sign-off command did not
  judge them.
* The supply pins against the pin order. They are in neither table, and the
  abstract check does not judge them.
* The antenna effect of the chip's wires into the block's pins. The block's
  abstract gives each input's antenna gate area on one layer only (met4 for
  ``agent_ne_e_rx_data[0]``, for example). The tile's abstract had that form
  when the router's antenna check passed block wires into tile inputs that
  the sign-off's check failed (run record Tile and block, routed and signed
  off), and it now gives the gate area for every layer. The chip's antenna
  check is best run on its GDS.

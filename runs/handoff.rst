Hand-off views of the tile and the block
========================================

The block ``carnelian_noc`` goes to chip integration as a hardened block, with
its four ``noc_tile`` instances and eight SRAMs inside it. The views of both
levels were built by ``make handoff`` from the last routed layouts (the tile's
final database of 2026-12-24 16:39, the block's of 18:31), on the work tree of
commit dc7a48c with the changes of this record. The same command loaded the
constraints alone and checked both abstracts against the pin order. ``make
handoff-timing`` then timed the block from its hand-off files alone and
compared it with flat timing, and ``make handoff-selftest`` ran every check
once on inputs that must fail it. The parasitics were extracted afresh for this
run, and ``make flat-timing clock-check`` was run again on them. Both gave the
figures of the record Tile and block, routed and signed off. The results are in
build/flat/handoff_timing and build/checks/handoff.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Tile, in build/handoff/noc_tile
     - Block, in build/handoff
   * - Layout
     - ``noc_tile.gds``
     - ``carnelian_noc.gds``
   * - Abstract
     - ``noc_tile.lef``
     - ``carnelian_noc.lef``
   * - Timing models, ss 1.60 V 100 C and ff 1.95 V -40 C
     - ``noc_tile_slow.lib``, ``noc_tile_fast.lib``
     - ``carnelian_noc_slow.lib``, ``carnelian_noc_fast.lib``
   * - Routed netlist
     - ``noc_tile.v``
     - ``carnelian_noc.v``
   * - Parasitics, maximum and minimum RC
     - ``noc_tile_slow.spef``, ``noc_tile_fast.spef``
     - ``carnelian_noc_slow.spef``, ``carnelian_noc_fast.spef``
   * - Constraints, functional and shift mode
     - ``noc_tile.func.sdc``, ``noc_tile.shift.sdc``
     - ``carnelian_noc.func.sdc``, ``carnelian_noc.shift.sdc``
   * - Pin order
     - ``pin_order_<edge>.txt``
     - ``pin_order_<edge>.txt``

The pin order tables are also written to doc/pin_order, as
``carnelian_noc_<edge>.txt`` and ``noc_tile_<edge>.txt``, where they are
committed. Their first line names the command, the commit and the DEF that
made them. Each row gives the order, the pin, its layer and its offset in um
along the edge, north and south from the west end, east and west from the north
end. The block has 818 pins on the north, east and west edges and 925 on the
south edge, and the tile 476, 340, 341 and 397 (north, east, south, west).
Supply pins are left out of the tables.

How the views are made
----------------------

The tile's GDS is the flow's stream of its final layout. The block's is the
flow's stream with the tile and the SRAM in their cells, and a macro cell that
the stream leaves empty is filled from that macro's own GDS (in this run both
were already in the stream). The abstract of each level is written from its
routed database with every layer from the wells to met5 blocked over the whole
outline, so nothing can be routed over the block. The timing models are written
from the flat design, the block with its tiles' netlists and parasitics, one
corner a session, from the functional constraints without their driving cells
and with the scan enable left free, so that they hold the shift paths too. The
netlist is the level's routed netlist as the flow wrote it. The parasitics are
extracted from the routed database with the kit's maximum-RC rules for the slow
corner and minimum-RC rules for the fast corner. The constraints are the
project's own for each mode, with the sign-off helper's answers written in
place of the helper. Each clock's reference register is the one that the helper
picked on the final netlist with both corners' parasitics loaded, and the
clocks are declared propagated. The SRAMs have a typical view only, so every
figure that rests on a path into or out of an SRAM is an estimate.

Constraints that load alone
---------------------------

The project's constraints count every port budget from the register nearest
the mean clock arrival, which the sign-off helper finds once the tree is built.
The hand-off constraints keep the project's text, comments and written reasons
included, and replace the line that sources the helper with a table of the
registers that it picked, together with ``set_propagated_clock [all_clocks]``.
The reference registers were picked with the tiles' models, as the block's
sign-off reads the block, so that they exist whether the tiles are read as
netlists or as models.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Reference register (clock pin)
   * - tile
     - ``net_clk``
     - ``u_crossbar.inflight[177]$_DFFE_PP_``
   * - tile
     - ``ingress_clk``
     - ``g_ingress[0].u_ingress.u_fifo.memory[2][10]$_DFFE_PP_``
   * - block
     - ``net_clk``
     - ``g_buffer[5].u_buffer.egress_credit$_DFF_P_``
   * - block
     - ``cluster_nw_clk``
     - ``g_buffer[0].u_fifo.u_wr_gray_sync.q[0]$_DFF_P_``
   * - block
     - ``cluster_ne_clk``
     - ``g_buffer[3].u_fifo.rd_gray[0]$_DFFE_PP_``
   * - block
     - ``cluster_se_clk``
     - ``g_buffer[5].u_fifo.u_wr_gray_sync.first_stage[0]$_DFF_P_``
   * - block
     - ``cluster_sw_clk``
     - ``g_buffer[7].u_fifo.u_wr_gray_sync.first_stage[1]$_DFF_P_``
   * - block
     - ``cfg_clk``
     - ``u_cfg_port.cfg_rdata[0]$_DFFE_PP_``

The constraints were first written with ``write_sdc`` from the same session.
That expands shift mode's register lists in the reading that writes them. With
the tiles' models each tile instance counts as a register, and read with the
tiles' netlists those entries end no path (54 warnings in the shift session at
the slow corner). The written file also loses the reason of every exception.
The project's text keeps ``all_registers`` live, so each reading applies it to
its own registers. The next version lacked the propagated clocks, which the
helper had set as it ran, and its paths between registers read 0.138 ns more
setup slack than flat timing.

``make handoff-sdc-check`` loads each file in OpenSTA 3.1.0 with nothing but
hand-off files: the netlist, its parasitics, the kit's cell Liberty, and for
the block the SRAM's Liberty with either the tiles' models or the tiles'
netlists and parasitics. Any warning or error of the load fails, as does a line
that sources a file or a missing input. All 12 sessions (tile 4, block 8, both
modes at both corners) loaded without a message. The router's own timer loads
the same files, but in shift mode with the tiles' models it warns that the
constant on each tile's ``scan_en`` may make gates inside a model switch
together, which the model cannot show. That is a caution about the models, not
the constraints, so the check runs in OpenSTA.

Hand-off timing
---------------

``make handoff-timing`` times the tile and the block from their hand-off files
alone, in the router's timer, as flat timing is run. The block is read with the
tiles' netlists and parasitics, as flat timing reads it, and again with the
tiles' models. Flat timing reads the same netlists and parasitics with the same
timer, so a path between registers must give its slack to within 0.002 ns. A
port's budget counts from another register than in flat timing, which picks
among all registers of the clock, the tiles' too, at each corner. Both lie
within the spread of that clock's register arrivals, which the clock check
gives as skew, so a path at a port may move by up to 1.05 times the largest
skew of the mode and corner (0.458 ns at the slow corner and 0.162 ns at the
fast corner for the block, 0.149 and 0.074 ns for the tile). Where flat timing
reads lower than a worst path between registers, its own worst path can only be
one at a port, and it may then lie no lower than the worst port path here less
that allowance. The models may be pessimistic, but never more optimistic than
flat timing by over 0.010 ns (with the same allowance at a port), which allows
for interpolation in their tables at each end of a tile path.

Block, read with the tiles' netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Hand-off (ns)
     - Flat (ns)
     - Start
     - End
   * - func, slow
     - setup
     - +0.117
     - +0.117
     - ``u_tile_se/g_ingress[1].u_ingress.u_fifo.rd_gray[0]``
     - ``u_tile_se/g_ingress[1].u_ingress.credit_count[9]``
   * - func, slow
     - hold
     - +0.314
     - +0.314
     - ``scan_in[8]``
     - ``u_cfg_port.cfg_rdata[25]``
   * - func, fast
     - setup
     - +3.252
     - +3.287
     - ``g_buffer[7].u_fifo.rd_binary[3]``
     - ``cluster_sw_out_data[61]``
   * - func, fast
     - hold
     - +0.057
     - +0.056
     - ``scan_in[8]``
     - ``u_cfg_port.cfg_rdata[25]``
   * - shift, slow
     - setup
     - +0.900
     - +0.900
     - ``u_tile_ne/ingress_reset_n``
     - ``u_tile_ne/g_ingress[1].u_ingress.credit_count[9]``
   * - shift, slow
     - hold
     - +0.314
     - +0.314
     - ``scan_in[8]``
     - ``u_cfg_port.cfg_rdata[25]``
   * - shift, fast
     - setup
     - +6.805
     - +6.805
     - ``block_cluster_rst_n[0]``
     - ``g_buffer[1].u_fifo.memory[0][19]``
   * - shift, fast
     - hold
     - +0.057
     - +0.056
     - ``scan_in[8]``
     - ``u_cfg_port.cfg_rdata[25]``

Registers are named by their instance, and the path starts at the clock pin and
ends at the data pin (``SCD`` for the scan paths). The paths through the tile
pins of the inner links and of egress lane 1 gave flat timing's slack to the
picosecond in every mode and corner. The agent links differ by -0.055 ns in
setup and +0.050 ns in hold at the slow corner, and by 0.004 ns at the fast
corner. That is the budget's reference register, whose clock arrives about
0.05 ns earlier in flat timing. The same cause moves the functional setup at
the fast corner, a cluster output, by -0.035 ns. Every figure lies in its
allowed range.

Block, read with the tiles' models (estimate):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Hand-off (ns)
     - Flat (ns)
     - Start
     - End
   * - func, slow
     - setup
     - +0.253
     - +0.117
     - ``g_buffer[0].u_buffer.arrival_valid``
     - ``g_buffer[0].u_buffer.pending[9]``
   * - func, slow
     - hold
     - +0.314
     - +0.314
     - ``scan_in[8]``
     - ``u_cfg_port.cfg_rdata[25]``
   * - func, fast
     - setup
     - +3.252
     - +3.287
     - ``g_buffer[7].u_fifo.rd_binary[3]``
     - ``cluster_sw_out_data[61]``
   * - func, fast
     - hold
     - +0.057
     - +0.056
     - ``scan_in[8]``
     - ``u_cfg_port.cfg_rdata[25]``
   * - shift, slow
     - setup
     - +1.359
     - +0.900
     - ``u_tile_se/cfg_rdata[1]``
     - ``u_cfg_decoder.response_data[1]``
   * - shift, slow
     - hold
     - +0.314
     - +0.314
     - ``scan_in[8]``
     - ``u_cfg_port.cfg_rdata[25]``
   * - shift, fast
     - setup
     - +6.510
     - +6.805
     - ``u_tile_se/cfg_rdata[1]``
     - ``u_cfg_decoder.response_data[1]``
   * - shift, fast
     - hold
     - +0.057
     - +0.056
     - ``scan_in[8]``
     - ``u_cfg_port.cfg_rdata[25]``

The models agree with the tiles' netlists on the paths that they hold. The
inner links and egress lane 1 read within 0.002 ns of flat timing in both
modes' hold and in functional setup, and the agent links as in the reading
above. The worst setup is off by +0.136 ns in functional mode and by +0.459 ns
in shift mode at the slow corner, since the worst path lies inside a tile,
where the models have no paths. In shift mode the models also read pessimistic,
by 39 to 41 ns on the inner links and egress lane 1 (4.256 ns against 43.665 ns
at the slow corner), and by 0.295 ns in worst setup at the fast corner. The
shift constraints bound register-to-register crossings by one network period.
With the models each tile instance counts as a register of both its clocks, so
that bound also reaches paths into and out of the tiles that cross no clock,
such as the tiles' configuration read data into the decoder. The block's
sign-off reads the block the same way, and met it.

Tile alone:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Hand-off (ns)
     - Flat (ns)
     - Start
     - End
   * - func, slow
     - setup
     - +0.117
     - +0.117
     - ``g_ingress[1].u_ingress.u_fifo.rd_gray[0]``
     - ``g_ingress[1].u_ingress.credit_count[9]``
   * - func, slow
     - hold
     - +0.450
     - +0.454
     - ``scan_in[0]``
     - ``u_crossbar.inflight[35]``
   * - func, fast
     - setup
     - +2.402
     - +2.402
     - ``ingress_valid[0]``
     - ``g_ingress[0].u_ingress.u_fifo.memory[4][18]``
   * - func, fast
     - hold
     - +0.143
     - +0.143
     - ``u_crossbar.g_output[1].lane_data[8]``
     - ``u_crossbar.input_data[53]``
   * - shift, slow
     - setup
     - +0.900
     - +0.900
     - ``ingress_reset_n``
     - ``g_ingress[1].u_ingress.credit_count[9]``
   * - shift, slow
     - hold
     - +0.450
     - +0.454
     - ``scan_in[0]``
     - ``u_crossbar.inflight[35]``
   * - shift, fast
     - setup
     - +6.857
     - +6.857
     - ``ingress_reset_n``
     - ``g_ingress[1].u_ingress.credit_count[9]``
   * - shift, fast
     - hold
     - +0.143
     - +0.143
     - ``u_crossbar.g_output[1].lane_data[8]``
     - ``u_crossbar.input_data[53]``

The tile's hold at the slow corner is a scan input, whose reference register
here serves both corners, and flat timing's serves the slow corner alone.

Abstract against the pin order
------------------------------

``make handoff-lef-check`` reads each abstract and the committed tables of its
level. Every signal pin of the abstract must touch the edge, on the layer and at
the offset that a row of the tables gives, within 0.001 um. That is one database
unit, the tables' rounding. Every row must be matched by a shape, and the rows
of each edge must be numbered in turn and run in order of offset. The block's
abstract has 3,379 signal pins and the tables 3,379 pins, the tile's 1,554 and
1,554, and every offset agreed exactly.

Self-tests
----------

Each check was run once on inputs that must fail it. The same session without
the edit must not print the expected line::

   selftest sdc_block_project_constraints: the check fails as expected: FAIL: constraints: line 49 sources a file: source /opt/signoff/sdc.tcl
   selftest sdc_block_tile_register: the check fails as expected: FAIL: constraints: Warning 363: tile_register.sdc line 69, pin 'u_tile_nw/u_crossbar.inflight[177]$_DFFE_PP_/CLK' not found.
   selftest sdc_tile_missing_parasitics: the check fails as expected: FAIL: missing file build/checks/handoff/selftest/sdc/sdc_tile_missing_parasitics/noc_tile/netlist_func_slow/noc_tile_slow.spef
   selftest timing_block_tile_fast_parasitics: the check fails as expected: FAIL: inner_setup 4.545 ns here, and flat timing's 3.982 ns lies outside 4.543 to 4.547 ns
   selftest timing_tile_fast_parasitics: the check fails as expected: FAIL: setup 0.503 ns here, and flat timing's 0.117 ns lies outside 0.352 to 0.654 ns
   selftest lef_block_layer: the check fails as expected: lef pins carnelian_noc: FAIL, pin agent_ne_e_rx_credit[0]: east edge, met4, offset 642.9400 um, where the tables give east met3 642.940
   selftest lef_block_missing_pin: the check fails as expected: lef pins carnelian_noc: FAIL, pin agent_ne_e_rx_credit[0] is in the east table but not in the abstract
   selftest lef_block_moved_pin: the check fails as expected: lef pins carnelian_noc: FAIL, pin agent_ne_e_rx_credit[0]: east edge, met3, offset 642.4800 um, where the tables give east met3 642.940

The second case counts net_clk's budgets from a register inside a tile, as a
file written with the tiles' netlists would. The timing cases read the fast
corner's parasitics at the slow corner, for the tiles only in the block's case.
An earlier form of the comparison passed any figure up to the port allowance
above flat timing. The block's case then failed by only 0.1 ns, and the
comparison was tightened to the ranges given above.

Not run and open
----------------

- The views were not judged by the sign-off command, and the merged GDS was
  not given DRC or LVS here.
- The block's timing models were not compared with flat timing at the chip's
  boundary. Only the tiles' models were read, in the block.
- The port budgets of the hand-off constraints, like the block's sign-off,
  count from the block's own registers. Flat timing counts from all registers,
  the tiles' too, and the two differ by up to 0.055 ns on the agent links and
  0.035 ns at a cluster output.
- Read with the tiles' models, the shift constraints bound every path into or
  out of a tile by one network period, which their comment does not intend.
  The constraints' register lists would have to leave the tiles out.
- In this run the tile's hand-off abstract was the one written from its routed
  database, while the block was laid out against the flow's abstract, which
  adds antenna gate areas on 6 inputs and notches at all 1,554 pins. The
  hand-off now takes the flow's abstract (record Release 1.0 for the release
  run's figures).
- The hand-off constraints keep the flow's switch that frees ``scan_en``, which
  is not set outside the flow.
- Supply pins are in neither table, and the LEF check does not judge them.
- The pin order tables named a commit of a work tree with changes. The
  committed tables are now those of the release run.
- The new targets are not part of the test command of continuous integration.
  ``make signoff`` runs them after the sign-off.
- OpenSTA timed the block's functional mode at the slow corner once, outside
  the make targets: setup +0.118 ns against the router's +0.117 ns, with the
  groups up to 0.024 ns apart. The comparison with flat timing therefore uses
  the router's timer.

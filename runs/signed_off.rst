Tile and block, routed and signed off
=====================================

Both levels were laid out from the frozen RTL to GDS: the tile with its port
buffers at the pins and timing repaired to a margin of 0.2 ns, then the block
with 110 um bands, its tiles' cluster clocks balanced to its own registers, and
the tile abstract's gate areas given for every layer. The whole sign-off ran on
each level, tile first, and the project's flat timing and clock check on both
together.

Tile
----

Flow figures come from the router's extraction, sign-off figures from the
sign-off's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 500.94 x 650.08 um (0.326 mm2), 58% at the start, 69% at the end
   * - Setup, slow corner (flow, sign-off)
     - +0.086 ns, +0.345 ns
   * - Hold, fast corner (flow, sign-off)
     - +0.144 ns, +0.144 ns
   * - Detailed-route violations
     - 0
   * - Static IR drop
     - 0.08% (1.45 mV)
   * - Power on the workload
     - 32.5 mW (estimate: the typical corner)
   * - Sign-off
     - SIGNOFF PASS noc_tile: 27 passed

The margin of 0.2 ns answered a miss that flat timing found on the kit's
maximum-RC extraction: the configuration registers' select check read -0.066
ns there, while the flow's own extraction read +0.023 ns::

   Startpoint: u_registers.request_addr[3]$_DFF_P_
   Endpoint: u_registers.select_index[71]$_DFFE_PP_
                             -0.066   slack (VIOLATED)

With the margin the same path reads +0.117 ns in flat timing.

Block
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,648.68 x 2,414.00 um (6.394 mm2), width over height 1.097
   * - Setup, slow corner (flow)
     - +0.302 ns
   * - Hold, fast corner (flow)
     - +0.058 ns
   * - Global-route overflow
     - 51 tracks
   * - Detailed-route violations
     - 0
   * - Flat timing, block and four tiles, func
     - setup +0.117 ns (slow), hold +0.056 ns (fast)
   * - Flat timing, shift
     - setup +0.900 ns (slow), hold +0.056 ns (fast)
   * - net_clk over both levels, slow
     - 3.44 to 4.07 ns, skew 0.436 ns

Two faults were found and mended on the way:

- Flat timing failed at the cluster outputs (-0.079 ns at
  ``cluster_nw_out_data[4]``). Port budgets count from the mean clock
  arrival, which a tile's 549 ingress registers set, and the tree builder had
  left them up to 0.25 ns ahead of the egress FIFOs' read side. One clock
  buffer in front of each tile's ``ingress_clk`` now brings the two within
  0.05 ns (estimated after the tree), and flat timing passes.
- The sign-off's antenna check failed 11 nets, the block's met2 wires into tile
  inputs (``u_tile_sw/outer_y_tx_credit[1]``: side-area ratio 2,037 against
  400), which the router's own check had passed. The tile's abstract tied
  each input's gate area to met3. With the gate area given for every layer the
  flow put diodes on those wires, and both checks find nothing.

The block's first whole sign-off on this layout (commit 33799bd) failed only
electrical: 5 pins at 0.798 ns against the 0.5 ns slew limit at the slow
corner, on a net that an ``inv_1`` drives over 218 um in the band beside the
south-west SRAM, where the flow's own estimate held every slew under the limit.
Five block runs then set the flow's slew and setup margins, each judged by the
sign-off's electrical check alone and by flat timing:

.. list-table::
   :header-rows: 1

   * - Run
     - Slew margin
     - Setup margin (ns)
     - Setup, flow (ns)
     - Hold, flow (ns)
     - Electrical
     - Flat setup (ns)
   * - 33799bd
     - 0
     - 0
     - +0.181
     - +0.057
     - 5 pins over
     - +0.109
   * - slew 50
     - 50%
     - 0
     - -0.000
     - +0.062
     - passed
     - not run
   * - V1
     - 25%
     - 0
     - +0.156
     - +0.030
     - 14 pins over
     - not run
   * - V3
     - 25%
     - 0.15
     - +0.267
     - +0.006
     - 9 pins over
     - not run
   * - V2
     - 50%
     - 0.15
     - +0.065
     - +0.057
     - not run
     - -0.009
   * - V4
     - 50%
     - 0.3
     - +0.197
     - +0.063
     - passed
     - +0.117
   * - V5
     - 40%
     - 0.3
     - +0.302
     - +0.058
     - passed
     - +0.117

A slew margin of 50% alone took the worst path, the stream buffer's read
decision into its pending-credit count (``g_buffer[3].u_buffer.level[9]`` to
``pending[9]``), to zero slack. The flow keeps V5's margins.

Block sign-off
--------------

The whole sign-off of the block at commit 606f0e8 passed::

   PASS  electrical   19 of 19 items passed, 722 s
   PASS  slack        36 of 36 items passed, 722 s
   PASS  lvs          11 of 11 items passed, 856 s
   PASS  drc          3 of 3 items passed, 1242 s
   SIGNOFF PASS carnelian_noc: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, ss 1.60 V 100 C
     - +0.291 ns
   * - Hold, func, ff 1.95 V -40 C
     - +0.056 ns
   * - Setup, shift, slow
     - +1.495 ns
   * - Static IR drop
     - 0.12% (2.16 mV), fed at all met5 supply pins
   * - Power on the workload
     - 307 mW (estimate: each tile counts with its own run)
   * - Clock latency and skew at the block's registers
     - 3.85 ns, 0.434 ns
   * - Mutants
     - 29 of 30, control 19 of 20

The tiles and SRAMs are black boxes in the block's drc and lvs; the tile's own
sign-off judged its layout, and the SRAM is the kit's. Two mutants survived,
both in the tile's crossbar as the block's testbench drives it: a stuck bit in
the select compare of the credit return of output lane 0 of the north-west
tile, and bit 7 of the words-in-flight count of output lane 13 of the
north-east tile.

Clean run of make signoff
-------------------------

``make signoff THREADS=6`` was then run in one piece from a clean checkout of
commit e0ed795, with an empty build folder. It rebuilt both levels to GDS,
judged each, and ran the project's scripts after::

   SIGNOFF PASS noc_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS carnelian_noc: 31 passed; not applicable: frozen, rebuilt, faults
   flat timing noc_tile: PASS
   flat timing carnelian_noc: PASS
   clock check noc_tile: PASS
   clock check carnelian_noc: PASS
   scan shift carnelian_noc: PASS, 9 chains
   reset X check: PASS, every control output known for 50 net_clk cycles after reset

Its record check compared the figures with those that the runs above had
written to runs/signoff.csv, and passed at both levels.

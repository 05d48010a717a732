Verification plan
=================

The block is verified by one self-checking testbench (``noc_tb``) that drives
``carnelian_noc`` at its ports only and compares everything it sees with a
transaction-level reference model. Both were written from the interface
specification, not from the RTL. The tile is tested where it stands in the
block.

Testbench
---------

The testbench holds the design once, as ``dut``, with ``LANES`` taken from the
RTL package. Every run works at any lane count from 3 to 7. Circuits that need
a lane beyond the last are left out of the paths run, and the other runs place
their circuits on lanes counted from the last one. It consists of four files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/noc_model.sv``
     - Package ``noc_model``: circuits and their hops, source credit counters,
       the words of each source in the order sent, stream buffers of 512 words
       with their 16-word egress FIFO, overflow and drop credit, the register
       file of every tile with the refusal rules and result codes, the address
       decode, and the outcome of each reset.
   * - ``tb/noc_tb.sv``
     - Module ``noc_tb``: clocks, resets, the agent sources and sinks, the
       cluster sources and sinks, the configuration requester and its protocol
       monitor, and the runs.
   * - ``tb/sram_model.sv``
     - Behavioural model of ``sky130_sram_2kbyte_1rw1r_32x512_8``. Inputs are
       registered at the rising edge, writes take place at the falling edge,
       and read data is driven 3 ns after the falling edge with ``dout`` unknown
       from 1 ns after the rising edge until then.
   * - ``rtl/noc_pkg.sv``
     - Taken from the RTL for ``LANES``.

These are release 1.0's files. Release 1.1's testbench is the same with the
testbench patch of ``eco/`` applied, in a copy under ``build/release_1_1``,
and the runs below are those of release 1.1.

Every input is driven a quarter period after the rising edge of its own clock
and every output is sampled at three quarters of the period, so results do not
depend on the order of events at an edge. Resets change at 0.3 of a period.
Cycle numbers are counted on ``net_clk``.

Agent sources send only while their credit counter is above zero. Agent sinks
have a depth chosen per run and return one credit for every word that they
consume. Cluster sources hold ``in_valid`` and the word until ``in_ready``
takes it. Cluster sinks drive ``out_ready`` at a rate chosen per lane. All of
these follow the reset rules of the specification: agents hold ``valid`` and
``credit`` low while ``net_rst_n`` is low and for 8 cycles after, and the
requester drops ``cfg_req`` when it sees ``cfg_rst_n`` low, except where the
reset_cfg run holds a request through the reset on purpose.

Checks
~~~~~~

The following checks are made in every run.

* Every word that leaves the block is compared with the head of the stream of
  the circuit that ends on its lane (data, order and lane). A word on a lane
  that ends no circuit fails.
* Between agents, a word takes exactly ``2h`` cycles from the ``rx`` pins to
  the ``tx`` pins through ``h`` tiles (assertion ``hop_latency``), and every
  credit returns to the source exactly ``2h`` cycles after the sink gave it.
* An agent source never receives a credit with no word outstanding, and an
  agent sink never receives more words than its depth.
* The configuration port gives one acknowledge per request, holds
  ``cfg_rdata`` while ``cfg_ack`` is high, and lowers ``cfg_ack`` only after
  ``cfg_req`` (a configuration reset aside). Every write result and every read
  value is compared with the model.
* No output is unknown once the first reset has acted. From 6 cycles after a
  reset pin falls until it rises, ``tx_valid``, ``rx_credit``, ``in_ready``,
  ``out_valid``, ``cfg_ack`` and ``cfg_rdata`` are low in the domains that the
  reset reaches. A network reset is given 8 cluster cycles before ``in_ready``
  and ``out_valid`` are judged, because it reaches the cluster side of a FIFO
  through the network domain's synchronizer and registers and then through two
  flip-flops of the cluster clock.
* Agent ``tx_data`` is 0 from 6 cycles after ``net_rst_n`` falls until the
  lane's first word, and otherwise holds the last word delivered on the lane.
* At the end of every run all traffic drains, every agent source has all its
  credits back, and ``INFLIGHT`` of every output lane, ``CREDIT``, ``ERROR``,
  ``INGRESS``, ``LEVEL``, ``STATUS`` and ``PENDING`` match the model.

Words lost in a reset are accepted only where the specification allows them.
A network reset may end any stream, but only as a tail, and nothing sent before
it may come out after its pin rises. A cluster reset may remove at most the 8
newest words of each of its ingress lanes, and at most 16 words at the head of
each of its egress lanes, after which the stream goes on in order.

Clocks and reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~

``net_clk`` runs at the period given by ``+period_ns``. ``cfg_clk`` runs at
50 MHz. In the workload and lanes runs every cluster clock runs at the period
of ``net_clk`` with a phase that differs per cluster and per seed. In the other
runs the cluster clocks run at 110, 93, 75 and 52 MHz.

``scan_en`` is 0 in every run. ``scan_mode`` is 0 except in the second half of
the lanes run, where it is set while every reset is high and stays set to the
end of the run.

Each reset in the reset runs is held low for exactly its minimum length: 160 ns
for ``net_rst_n`` (8 cycles of ``cfg_clk``, the slowest clock), 8 cycles of the
slower of the cluster clock and ``net_clk`` for ``cluster_<pos>_rst_n``, and
160 ns for ``cfg_rst_n``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusargs
     - What the run checks
   * - ``+test=paths``
     - Up to eleven circuits at once of one to four tiles (four at
       ``LANES = 3``, seven at 4): agent to agent, agent to cluster, cluster to
       agent and cluster to cluster (within a tile and across tiles). Random
       rates, sink depths from 1 to 48 and cluster read rates. Then every sink
       is stalled and ``INFLIGHT`` is read on every hop, with ``LEVEL``,
       ``CREDIT`` and ``INGRESS``.
   * - ``+test=config``
     - A select code from ``N`` to 31 with enable set on every output lane of
       every tile (``NO_INPUT``), then the same code disabled and read back as
       0, so that every code is used in every tile. Conflicting selects on
       every input of one tile and on a sample of the others.
       Change and disable of a lane with words in flight on both hops of a
       circuit (``BUSY``), with ``CONFLICT`` and ``NO_INPUT`` judged ahead of
       ``BUSY``. Preload of a selected ingress lane (``SELECTED``). Writes to
       every read-only register kind (``READ_ONLY``). Every unmapped tile
       offset in one of the four tiles, written or read by turns, then the
       offsets just past each register group of every tile, unmapped offsets of
       every stream buffer and of the block, written and read (``UNMAPPED``,
       reads give 0). Upper half of tile writes set to noise.

       ``REVISION`` (``0x10FE``) read against the model and against 0x0102,
       the value of release 1.2, then written with random data, all ones and
       all zeros (``READ_ONLY`` each time) and read after each write, unchanged.
       Each of the 16 addresses one bit away from ``0x10FE``, ``PARAMS`` among
       them, is read, written and read again against the model, so a decode
       that moves or ignores an address bit answers wrongly there. ``0x10FD``
       stands for the block's edge below ``REVISION`` among the unmapped
       addresses.
   * - ``+test=teardown``
     - Teardown refused with words in flight, then torn down and the lanes
       re-used by an ingress lane and in the other direction. Preloads of 600
       and 700 into stalled clusters: ``LEVEL`` of 512, ``INFLIGHT`` of 512 on
       every hop, ``CREDIT`` of 88, the drop credits, ``STATUS.overflow``
       written with 0 and with 1, then exactly 528 words delivered in order.
       Re-use of the overflowed buffer. A preload of 900 with the cluster
       reading 25% of cycles, so drops and reads meet: the delivered words
       must be an ordered subset and every credit must return.
   * - ``+test=orphan``
     - Source hop enabled before the destination: three words are dropped,
       their credits return, ``ERROR.orphan`` is set and the lane can still
       be changed. The same from an ingress lane (``CREDIT`` restored). Stray
       credits on a disabled lane and on an enabled lane with nothing in
       flight set ``ERROR.stray`` and reach no source. Each error bit is
       cleared alone.
   * - ``+test=orphan +watchdog_us=2500``, after the orphan checks
     - Every pairing of input and output lane, in each of the four tiles in
       turn. In turn ``s`` every output lane ``o`` of the tile selects input
       ``o + s`` modulo ``N``, so that ``N`` turns pair each input with each
       output lane (484 pairings a tile at ``LANES = 5``). Each turn disables
       output lane 0 first, and every other lane then takes the input that the
       lane above it has just left, so every select write must give ``OK``.
       Agent and ingress inputs are fed from within the tile and inner inputs
       from the neighbour's ``outer_y`` rx lanes. Words leaving on an inner
       output are passed by the neighbour to its ``outer_x`` tx lanes. Each
       circuit carries 8 words from a source with 2 to 4 credits (a preload of
       3 for an ingress lane) into an agent sink or a stream buffer read at a
       random rate, and every credit between agents is timed. After each turn
       ``ERROR`` of the tile and of both neighbours and both ``CREDIT``
       registers of the tile are read. A lane still counting a word in flight
       would make the next turn's write ``BUSY``.

       Then every input of each tile in turn feeds the tile's ``outer_y`` tx
       lane 0, and at the same time the input ``N/2`` indexes further on feeds
       egress lane 0, in all four tiles. Agent and ingress inputs are fed from
       within the tile, inner inputs from an ``outer_x`` agent lane of the
       neighbour. Each circuit carries 64 words into an agent sink of depth 2
       to 6 or a stream buffer with a preload of 4 to 16, both read at a
       random rate, and every credit of an agent-to-agent circuit is timed.
       After each turn ``ERROR`` and both ``CREDIT`` registers of every tile
       are read, which shows a credit returned to the wrong input.

       Then three-tile circuits on every lane, and a circuit from each
       ``outer_x`` rx lane to the ``outer_y`` tx lane of the same index in its
       tile, hold 200 and then 1,000 words at stalled agents. The count of
       every inner lane and of every ``outer_x`` and ``outer_y`` tx lane
       therefore sets bits 7 to 9. ``INFLIGHT`` is read on every hop at both
       levels and after the sinks drain, when every credit must have come back
       on time, and every ``outer_y`` tx lane must read exactly 200, 1,000 and
       0.

       The credit checks share the orphan run because the sign-off takes at
       most 12 runs. The run simulates 1.12 ms at ``LANES = 5`` and 1.69 ms
       with ``LANES`` set to 7, so its watchdog is raised from 600 us to
       2.5 ms.
   * - ``+test=reset_net``
     - Network reset in mid-traffic on ten circuits that use every ingress and
       every egress FIFO, started in every second cycle of the 24 after an
       ingress handshake, so that it meets the ingress and egress transfers at
       many points. Registers read in the first ``cfg_clk`` cycle after the
       reset. Then a network reset during a write
       with ``cfg_req`` held high, at 11 offsets from two cycles before the
       request to 8 cycles after: one acknowledge, result ``OK`` or
       ``0xFFFFFFFF``, and the register at its reset value afterwards.
   * - ``+test=reset_cluster``
     - Each cluster reset alone, 12 times per cluster, started in successive
       cluster cycles after an ingress handshake, with traffic into and out of
       both lanes of the cluster and an agent circuit through the tile.
       Circuits, credit counters and buffered words must survive.
   * - ``+test=reset_cfg``
     - Power-up with a write of ``PRELOAD[0]`` of ``u_tile_nw`` held on the
       configuration port from time zero and every reset low for its minimum
       length: exactly one ``cfg_ack``, within 8 cycles of the cycle in which
       ``cfg_rst_n`` rises, with ``OK`` or ``0xFFFFFFFF``, and the register
       read back holding the write or its reset value (the write only with
       ``OK``). Then a configuration reset started at 12 offsets of a write
       handshake while traffic runs. The register read back in the first
       cycle after the reset holds the old or the new value, the new one if
       the write was acknowledged. Then the outcomes of the interface
       specification (Requests in a configuration reset), at 50 MHz
       ``cfg_clk`` and 110 MHz ``net_clk``: a read of ``0x0071`` raised with
       the port idle in each cycle P0 to P8 of a minimum-length reset and
       held. Raised in P0 to P2 it must have ``cfg_ack`` in P11 with
       ``0xFFFFFFFF``, no further ``cfg_ack`` in the 40 cycles after
       ``cfg_req`` falls, and the next read ``cfg_ack`` 6 cycles after it
       rises. Raised in P3 to P8 it must have ``cfg_ack`` from P16. A write
       of ``PRELOAD[0]`` held from each of P0 to P2, alone, with a second
       configuration reset falling in P9, and with a network reset starting
       in P0, must have the same single ``cfg_ack`` in P11 with
       ``0xFFFFFFFF``, and the register must read the write or its old value.
       Then a requester that raises a read in each of the five cycles from
       the first in which it sees ``cfg_rst_n`` high (P9 to P13) must have
       ``cfg_ack`` within 7 cycles, in the cycle that the specification gives.
       Every read value is compared with the model, and ``cfg_ack`` must fall
       in the cycle after ``cfg_req`` falls.
   * - ``+test=reset_all``
     - All six resets overlapping in mid-traffic on the ten circuits of the
       network reset run at random offsets, six times, with the first access
       after them.
   * - ``+test=random_start``
     - Random values on every input, random configuration requests, then every
       reset at its minimum length. The block must come out of reset with
       clean outputs and every register at its reset value (``PARAMS`` and
       ``REVISION`` at their constant values), then carry traffic.
   * - ``+test=workload +seed=1``, ``+test=workload +seed=2``
     - The sustained workload, below, then a network reset after which every
       agent ``tx_data`` must read 0.
   * - ``+test=lanes``
     - Every tile and every lane with words in flight, below.

Run times
~~~~~~~~~

The sign-off's bench check runs the twelve runs four at a time in Verilator.
Together they took 13.6 s at the block level and 13.5 s at the tile level
when the runs were changed, and 15.5 s and 14.5 s in the release run, within
the 40 s that the sign-off allows for them. With the ``REVISION`` checks in
the config run they took 18.0 s at the block level and 18.1 s at the tile
level, with both levels' source checks and a layout run sharing the machine;
the config row below is from that run. With the configuration reset outcomes
in the reset_cfg run (design review R-26) they took 11.6 s at the block level
and 13.0 s at the tile level. With the held requests of release 1.2 in the
reset_cfg run they took 17.9 s at the block level and 16.4 s at the tile level
in the release bars of the release 1.2 run's layouts, with continuous
integration sharing the machine; the reset_cfg row is from that run, the other
rows from the release run.
Every caller of the configuration requester waits on one event that the
requester raises after each access. A wait on each caller's own ticket made Verilator evaluate several
hundred trigger expressions at every time step, and the runs then took 49 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Block level
     - Tile level
   * - ``test=paths``
     - 101 us
     - 0.52 s
     - 0.51 s
   * - ``test=config``
     - 221 us
     - 1.35 s
     - 1.52 s
   * - ``test=teardown``
     - 158 us
     - 0.77 s
     - 1.08 s
   * - ``test=orphan,watchdog_us=2500``
     - 1,117 us
     - 5.88 s
     - 6.23 s
   * - ``test=reset_net``
     - 121 us
     - 0.83 s
     - 0.61 s
   * - ``test=reset_cluster``
     - 119 us
     - 0.59 s
     - 0.60 s
   * - ``test=reset_cfg``
     - 72 us
     - 0.51 s
     - 0.40 s
   * - ``test=reset_all``
     - 78 us
     - 0.66 s
     - 0.70 s
   * - ``test=random_start``
     - 84 us
     - 0.40 s
     - 0.44 s
   * - ``test=workload,seed=1``
     - 64 us
     - 0.88 s
     - 0.43 s
   * - ``test=workload,seed=2``
     - 64 us
     - 0.71 s
     - 0.49 s
   * - ``test=lanes``
     - 121 us
     - 0.88 s
     - 0.79 s

Sustained workload
~~~~~~~~~~~~~~~~~~

Every lane is configured: every agent ``rx`` lane and every ingress lane is a
source, every agent ``tx`` lane and every egress lane is a destination. Half
the lanes of each inner link carry the first hops and half the second hops of
circuits that cross three tiles (24 of the 56 circuits at ``LANES = 6``). With
an odd lane count the last inner lane of each link carries a circuit of two
tiles, and the remaining circuits stay within their tile. The lanes and the
endpoints are rotated against each other, and the lanes run uses another
rotation, so that the two runs pair different inputs with each output lane for
the credit return. Agent sinks have a depth of 32, stream buffer destinations
a preload of 512, every sink is always ready and every source always sends. After 400 cycles of start-up the
words sent and delivered on every circuit are counted over 2,000 cycles. The
run prints ``FIGURE lane_rate_permille N``, the lowest rate of any lane in
words per thousand ``net_clk`` cycles, and fails if N is below 1000. This run
also gives the switching activity for power.

Every lane with words in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes run takes the following steps in order.

1. Each cluster reset in turn, with the number of cluster cycles from the
   rise of the pin until both ``in_ready`` bits are high. ``scan_mode`` is then
   set and the resets repeated. With the synchronizers passed by, each cluster
   must leave reset in fewer cycles than before.
2. One circuit from an agent into each of the 8 stream buffers, the agents
   holding 612 credits and the clusters stalled, so that each buffer fills and
   drops words. The clusters then read in every cycle while the agents send in
   every cycle. The first read meets a drop and queues a credit, and the
   buffer then stays at 511 words, so ``PENDING`` must read 1, ``LEVEL`` 511
   and ``STATUS`` 1 in every buffer. All credits must come back once the
   agents stop.
3. Every lane configured as in the workload, with the last local circuit of
   each tile left out so that one input of each tile is free. Every sink is
   stalled and every source sends fewer words than its destination holds,
   and ``INFLIGHT`` of every output lane, ``CREDIT``, ``INGRESS``, ``LEVEL``,
   ``STATUS`` and ``PENDING`` are read against the model. Each ``CREDIT`` is
   then between 0 and the preload.
4. On every enabled output lane of every tile, a write of its own value must
   give ``OK``, then a write that disables it or points it at the free input
   must give ``BUSY``.
5. The sinks drain while every cluster writes a word in every second cycle of
   its clock. Between equal clocks such a word is moved into the input
   register in the cycle after the FIFO shows it, so the lane holds a word in
   every cycle and ``INGRESS`` must read 3 in every tile, three times each.
6. A network reset, after which every agent ``tx_data`` must read 0.

Revision mutants
----------------

``make revision-mutants`` (``scripts/revision_mutants.mk``) shows that the
bench catches a wrong revision. Each patch in
``tests/cases/revision_mutants`` changes one thing of ``REVISION`` in
release 1.2's ``cfg_decoder.sv``, and is applied to a copy of release 1.2's
RTL under ``build/checks/revision_mutants/``. The config run (``+test=config``) is
simulated on each copy with the project's four-state simulator
(``$(SIMULATE)`` in ``tools/tools.mk``, with the kit's cell models for the tie
cells) and must fail, and on an unpatched copy (the control) it must pass. The
target prints one line per mutant, ``caught`` with the first error or
``SURVIVED``, and a summary, and fails if a mutant survives, does not build or
does not apply, or if the control fails.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Change
   * - ``minor_bit0``, ``minor_bit7``
     - bit 0 or bit 7 of ``REVISION_MINOR`` inverted
   * - ``major_bit0``, ``major_bit6``
     - bit 0 or bit 6 of ``REVISION_MAJOR`` inverted
   * - ``decode_bit0``, ``decode_bit1``, ``decode_bit12``
     - the decoded address ``0x10FE`` with bit 0, 1 or 12 inverted
       (``0x10FF``, ``0x10FC``, ``0x00FE``)
   * - ``decode_ignores_bit8``
     - address bit 8 left out of the decode, so ``0x11FE`` also reads 0x0102
   * - ``read_arm_zero``, ``read_arm_params``
     - the read arm returns 0, or ``PARAMS``
   * - ``write_arm_unmapped``
     - ``revision_hit`` left out of the ``READ_ONLY`` condition, so a write
       gives ``UNMAPPED``
   * - ``tie_swap_bit0``, ``tie_swap_bit15``
     - the ``HI`` and ``LO`` outputs of one bit's tie cell swapped: bit 0
       and bit 15 read 1

Not tested
----------

* An error event in the same cycle as the write that clears its bit, and a
  drop in the same cycle as a write to ``STATUS``. The cycle in which a tile
  judges a write cannot be placed from the ports.
* Cluster clocks faster than ``net_clk``, and ``cfg_clk`` below 50 MHz.
* The scan chains and ``scan_en``. Scan inputs are held at 0. ``scan_mode`` is
  set only in the lanes run, as described there.
* The reset value of a tile's egress data register, of its inner ``tx_data``
  and of a stream buffer's read register. The interface specification states
  that ``cluster_<pos>_out_data`` is undefined while ``out_valid`` is low and
  gives no reset value for the tile's ``egress_data`` or inner ``tx_data``.
  None of these registers reaches a block output outside a valid word, so the
  block's ports cannot show them.
* Power-up values that leave the configuration port idle with ``in_reset``
  high, in which the port takes a request held through the power-up reset
  instead of answering it with ``0xFFFFFFFF``. Four-state simulation gives the
  held case; the run's check accepts either answer, and which one the
  sign-off's two-state simulation takes is not recorded.
* A request still high at every edge of a later configuration reset after
  its answer, which the port answers once more with ``0xFFFFFFFF`` as the
  interface specification states (Handshake). The bench's requester lowers
  ``cfg_req`` once it has seen ``cfg_ack``.
* A held request whose ``cfg_write``, ``cfg_addr`` or ``cfg_wdata`` change
  before ``cfg_ack``. The handshake forbids it.
* Which words a cluster reset removes from an ingress lane. Up to the 8 newest
  may go, and a stale word from the FIFO that comes out before the first new
  word is not told apart from a word that was already past the FIFO.

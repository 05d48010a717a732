Carnelian-NOC interface
=======================

Carnelian-NOC connects four DSP clusters and the chip's stream agents through
circuits that software sets up over a configuration port. Every circuit carries
one stream of 32-bit sample words from one source lane to one destination lane
at up to one word per ``net_clk`` cycle. This document gives everything that is
seen at the ports of the block (``carnelian_noc``) and of its router tile
(``noc_tile``), the registers, and the outcome of every case in which requests
meet on one address or resource. The testbench and the reference model are
written from it.

The number of lanes per link is the package parameter ``LANES`` (3 to 7, set to
5). Below, ``L`` stands for ``LANES`` and ``N = 4*L + 2`` for the number of
crossbar inputs and outputs of a tile (22 at ``L = 5``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset (active low, synchronous)
     - Domain
   * - ``net_clk``
     - 110 MHz
     - ``net_rst_n``
     - crossbars, credit logic, stream buffers, write side of the egress
       FIFOs, read side of the ingress FIFOs, registers
   * - ``cluster_<pos>_clk``
     - up to 110 MHz
     - ``cluster_<pos>_rst_n``
     - write side of the cluster's two ingress FIFOs, read side of its two
       egress FIFOs
   * - ``cfg_clk``
     - up to 50 MHz
     - ``cfg_rst_n``
     - configuration port

``<pos>`` is one of ``nw``, ``ne``, ``se``, ``sw``. All clocks are asynchronous
to each other. Every reset input is synchronized into its own domain at the top
and acts synchronously. A synchronizer passes a change on at the second rising
edge of its clock after it, or at the third when it resolves late, and the cycle
counts in this document take the second unless they say otherwise. A reset pin
must be held low for at least 8 cycles of every clock that it reaches (table
below), and every clock that a reset reaches must run while it is low. A cluster
clock or ``cfg_clk`` may stop outside a reset that reaches it. The transfers of
its domain then wait until it runs again.

.. list-table::
   :header-rows: 1

   * - Reset
     - Reaches
     - Minimum low time
   * - ``net_rst_n``
     - ``net_clk``, all four cluster clocks, ``cfg_clk``
     - 8 cycles of the slowest of these clocks
   * - ``cluster_<pos>_rst_n``
     - its cluster clock, ``net_clk``
     - 8 cycles of the slower of the two
   * - ``cfg_rst_n``
     - ``cfg_clk``, ``net_clk``
     - 8 cycles of ``cfg_clk``

The 8 cycles cover the two-flop synchronizer into the other domain, the
distribution register and the tile's input register, so that the far side of
every FIFO and handshake is in reset before the near side leaves it. The
configuration reset's length assumes that ``cfg_clk`` is no faster than
``net_clk``.

Block ports
-----------

Agent links
~~~~~~~~~~~

Eight agent links, each named by its tile and edge: ``nw_n``, ``nw_w``,
``ne_n``, ``ne_e``, ``se_s``, ``se_e``, ``sw_s``, ``sw_w``. Each link has ``L``
lanes into the network (``rx``) and ``L`` lanes out (``tx``). Lane ``k`` of a
bus occupies bits ``[32k+31:32k]`` of the data port and bit ``k`` of the one-bit
ports. All agent ports are in the ``net_clk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``agent_<link>_rx_valid``
     - in
     - L
     - a word is offered on the lane in this cycle
   * - ``agent_<link>_rx_data``
     - in
     - 32L
     - the word, I in bits 15:0 and Q in bits 31:16
   * - ``agent_<link>_rx_credit``
     - out
     - L
     - one pulse for each word that the network has passed on or dropped
   * - ``agent_<link>_tx_valid``
     - out
     - L
     - a word is delivered on the lane in this cycle
   * - ``agent_<link>_tx_data``
     - out
     - 32L
     - the word
   * - ``agent_<link>_tx_credit``
     - in
     - L
     - one pulse for each word that the agent has consumed

Cluster ports
~~~~~~~~~~~~~

One for each tile, in the cluster's own clock domain. Lane ``k`` is bit ``k``
of the valid and ready ports and bits ``[32k+31:32k]`` of the data ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cluster_<pos>_clk``
     - in
     - 1
     - cluster clock
   * - ``cluster_<pos>_rst_n``
     - in
     - 1
     - cluster reset
   * - ``cluster_<pos>_in_valid``
     - in
     - 2
     - ingress word offered
   * - ``cluster_<pos>_in_ready``
     - out
     - 2
     - the ingress FIFO takes the word in this cycle if valid is high
   * - ``cluster_<pos>_in_data``
     - in
     - 64
     - ingress words
   * - ``cluster_<pos>_out_valid``
     - out
     - 2
     - egress word offered. The word and ``out_valid`` hold until the cluster
       takes it or a reset discards it.
   * - ``cluster_<pos>_out_ready``
     - in
     - 2
     - the cluster takes the word in this cycle if valid is high
   * - ``cluster_<pos>_out_data``
     - out
     - 64
     - egress words

Configuration port
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cfg_clk``
     - in
     - 1
     - configuration clock
   * - ``cfg_rst_n``
     - in
     - 1
     - configuration reset
   * - ``cfg_req``
     - in
     - 1
     - request, four-phase
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - acknowledge, four-phase
   * - ``cfg_rdata``
     - out
     - 32
     - read data, or the result code of a write; valid while ``cfg_ack`` is
       high

Network clock and test
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``net_clk``
     - in
     - 1
     - network clock
   * - ``net_rst_n``
     - in
     - 1
     - network reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     - test mode; 0 in functional use
   * - ``scan_in``
     - in
     - 9
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - scan chain outputs

Scan chains 0 to 3 are clocked by ``net_clk``, chains 4 to 7 by the cluster
clocks of nw, ne, se and sw, and chain 8 by ``cfg_clk``.

Lanes and credits
-----------------

A lane carries a word forward as ``valid`` with ``data`` for one cycle, and a
credit back as a one-cycle pulse on ``credit``. There is no ready signal inside
the network. A source holds a credit counter that starts at the depth of its
destination; it may offer a word only while the counter is above zero,
decrements it for each word sent and increments it for each credit received.
Words and credits may each be sent in consecutive cycles.

A destination returns one credit for every word that it consumes or drops.
Every destination holds at most 1023 words.

A circuit is a chain of output lanes, one in each tile on its path, each of
which selects the input lane that the previous tile's output lane drives. A
word that enters a tile's input register in cycle ``t`` leaves the tile's output
register in cycle ``t+1`` and is in the next tile's input register in cycle
``t+2``. From an agent's ``rx`` pins to an agent's ``tx`` pins a word therefore
takes exactly ``2h`` cycles through ``h`` tiles. Credits take the same two
cycles per hop in the other direction.

Circuits are set up from the destination to the source and torn down from the
source to the destination, after the source has stopped and every output lane
on the path shows no words in flight.

Crossbar lanes of a tile
------------------------

Inputs and outputs are numbered alike, in the tile's own frame.

.. list-table::
   :header-rows: 1

   * - Index
     - Input
     - Output
   * - ``0`` to ``L-1``
     - ``outer_y`` rx lanes
     - ``outer_y`` tx lanes
   * - ``L`` to ``2L-1``
     - ``outer_x`` rx lanes
     - ``outer_x`` tx lanes
   * - ``2L`` to ``3L-1``
     - ``inner_x`` rx lanes
     - ``inner_x`` tx lanes
   * - ``3L`` to ``4L-1``
     - ``inner_y`` rx lanes
     - ``inner_y`` tx lanes
   * - ``4L``, ``4L+1``
     - ingress lanes 0 and 1
     - egress lanes 0 and 1

The tiles' links map onto the block as follows.

.. list-table::
   :header-rows: 1

   * - Tile
     - Orientation
     - ``outer_y``
     - ``outer_x``
     - ``inner_x`` to
     - ``inner_y`` to
   * - ``u_tile_nw``
     - R0
     - ``nw_n``
     - ``nw_w``
     - ``u_tile_ne``
     - ``u_tile_sw``
   * - ``u_tile_ne``
     - MY
     - ``ne_n``
     - ``ne_e``
     - ``u_tile_nw``
     - ``u_tile_se``
   * - ``u_tile_se``
     - R180
     - ``se_s``
     - ``se_e``
     - ``u_tile_sw``
     - ``u_tile_ne``
   * - ``u_tile_sw``
     - MX
     - ``sw_s``
     - ``sw_w``
     - ``u_tile_se``
     - ``u_tile_nw``

Lane ``k`` of one tile's ``inner_x`` tx bus drives lane ``k`` of its neighbour's
``inner_x`` rx bus, and likewise for ``inner_y``.

Each tile's egress lane 0 feeds stream buffer ``2p`` and egress lane 1 stream
buffer ``2p+1``, where ``p`` is 0 for nw, 1 for ne, 2 for se and 3 for sw.
Buffer ``2p+k`` delivers to lane ``k`` of ``cluster_<pos>_out``. Ingress lane
``k`` of a tile takes lane ``k`` of ``cluster_<pos>_in``.

Data path behaviour
-------------------

Crossbar
~~~~~~~~

Every output lane ``o`` has a select register with an enable bit and an input
index. In each cycle an enabled output lane copies the valid and data of the
input lane that it selects. A disabled output lane sends nothing. At most one
enabled output lane selects a given input (writes that break this are refused).

A word in an input register that no enabled output lane selects is an orphan.
The tile drops it, returns its credit to the source in the usual way (on the
input's credit pin two cycles after the word was on the input's data pins, or to
the ingress lane's counter), and sets the sticky bit ``ERROR.orphan``. Writing
an output lane's select therefore never loses a credit, whatever is in flight.

Credit return
~~~~~~~~~~~~~

A credit that arrives on output lane ``o`` is registered at the pin and passed
to the input that ``o`` selects, where it is registered again before it leaves
on that input's credit pin (or reaches the ingress lane's counter).

Every output lane counts its words in flight: plus one for each word it sends,
minus one for each credit it receives. ``INFLIGHT`` counts a word from the cycle
after the one in which it stands in the output register, and a credit from the
cycle after the one in which the credit stands in its pin register. A credit
that arrives on a disabled output lane or on one with no words in flight is
stray. It is dropped and sets the sticky bit ``ERROR.stray``.

Ingress lanes
~~~~~~~~~~~~~

Each ingress lane has an 8-word asynchronous FIFO from the cluster clock into
``net_clk`` and a credit counter. ``in_ready`` is high when the FIFO has room
and both of its sides are out of reset. The lane moves a word from the FIFO into
its crossbar input register when the FIFO is not empty, the counter is above
zero and an enabled output lane selects the lane. It then decrements the
counter. The counter loads the lane's preload register when an output lane
becomes enabled with the lane as its input (by a write that enables it or points
it at the lane), and counts each returned credit up.

Between equal clocks the FIFO sustains one word per cycle. The loop from a
write, through the write pointer's two-flop synchronizer, the read and the read
pointer's synchronizer, back to the writer's full flag takes at most 7 cycles,
within the depth of 8. The full and empty flags are decoded from the pointer
registers and synchronizers without a register of their own.

Stream buffers
~~~~~~~~~~~~~~

Each egress lane of a tile feeds one stream buffer: a 512-word circular buffer
in a 512x32 SRAM, followed by a 16-word asynchronous FIFO into the cluster
clock. Arriving words are written at the write pointer. A word can be read the
cycle after it was written, so the write port and the read port never use one
address in one cycle. The buffer reads at the read pointer whenever it holds a
word and the egress FIFO, as seen from ``net_clk``, has room for this word and
every word already read but not yet written into it. Each read returns one
credit.

A word that arrives while the buffer holds 512 words is dropped, sets the sticky
bit ``STATUS.overflow`` of the buffer, and returns one credit. When a drop and a
read fall in one cycle, the second credit is queued and sent in the next cycle
without another credit, so every word returns exactly one credit.

The loop from a read decision, through the SRAM, the read register, the FIFO
write, the two synchronizers and the cluster's read, back to the next read
decision for the same FIFO entry takes at most 11 ``net_clk`` cycles between
equal clocks, within the FIFO depth of 16.

Configuration port
------------------

Handshake
~~~~~~~~~

The requester drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, raises
``cfg_req`` and holds all four until ``cfg_ack`` rises. At a ``cfg_clk`` slower
than 50 MHz, with ``net_clk`` at 110 MHz, ``cfg_ack`` rises 4 to 6 cycles after
the cycle in which ``cfg_req`` rises, or up to 2 cycles later when the
synchronizers resolve late. ``cfg_rdata`` is valid while ``cfg_ack`` is high.
The requester then lowers ``cfg_req`` and the port lowers ``cfg_ack`` at the
first rising edge of ``cfg_clk`` at which it samples ``cfg_req`` low. A new
request may start once ``cfg_ack`` is low. One request gives exactly one access
and one acknowledge, except that a request still high at every edge of a later
configuration reset is answered once more after it, with ``0xFFFFFFFF``
(Requests in a configuration reset).

The port does not take a request while the network side is in reset. A
requester that raises ``cfg_req`` only after it has seen ``cfg_rst_n`` high, as
a requester reset by ``cfg_rst_n`` does, gets ``cfg_ack`` within 7 ``cfg_clk``
cycles with the network out of reset, at 50 MHz ``cfg_clk`` and 110 MHz
``net_clk``, or within 10 when the synchronizers resolve late. A request raised
while ``cfg_rst_n`` is low is also acknowledged once, after the reset; the
outcome of each cycle is given below (Requests in a configuration reset).

For a read, ``cfg_rdata`` is the register's value with unused bits at 0. For a
write, ``cfg_rdata`` is the result code below. No register is wider than 16
bits, so only ``cfg_wdata[15:0]`` is taken, and ``cfg_wdata[31:16]`` drives
nothing inside the block. Those 16 inputs keep the input delay of the other
configuration inputs, so the pins carry one budget.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``OK``
     - the write took effect
   * - 1
     - ``CONFLICT``
     - refused: the select names an input that another enabled output lane of
       the tile uses
   * - 2
     - ``NO_INPUT``
     - refused: the select enables a lane with an input index of ``N`` or more
   * - 3
     - ``BUSY``
     - refused: the select changes or disables an output lane with words in
       flight
   * - 4
     - ``SELECTED``
     - refused: the preload belongs to an ingress lane that an enabled output
       lane selects
   * - 5
     - ``READ_ONLY``
     - refused: the register cannot be written
   * - 6
     - ``UNMAPPED``
     - refused: no register at the address
   * - ``0xFFFFFFFF``
     - ``ABORTED``
     - a network reset met the access, or the request was held through a
       configuration reset (reads and writes)

A refused write leaves every register unchanged. A read of an unmapped address
returns 0. A request returns ``0xFFFFFFFF`` only when ``net_rst_n`` met its
access or the request was held through a configuration reset (Requests in a
configuration reset); no register reads as ``0xFFFFFFFF``.

Requests in a configuration reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port sees ``cfg_rst_n`` through a two-flop synchronizer. Cycles of
``cfg_clk`` are counted here from P0, the cycle in which ``cfg_rst_n`` falls,
each from one rising edge to the next. A reset of minimum length is low in P0
to P7 and rises in P8. The port's state machine sees the reset at the rising
edges that end P2 to P9, and makes its first step out of reset at the edge that
ends P10. The port samples ``cfg_req`` at rising edges only, so a request raised
anywhere in a cycle is first seen at the edge that ends it.

If ``cfg_req`` is low at one or more of the edges at which the port sees the
reset, the port leaves reset idle and takes a request that is high then. If
``cfg_req`` is high at every one of them, the port treats it as a request held
through the reset, which it may already have passed to the network side. It
answers it once, at its first step out of reset, with ``cfg_ack`` high and
``cfg_rdata`` at ``0xFFFFFFFF`` (``ABORTED``), because it cannot tell whether
the access was made, and never takes it again. The requester then lowers
``cfg_req`` as after any acknowledge. Up to the edge that ends P1 the port
takes a request as if there were no reset, because the synchronizer has not
yet passed the reset on.

The table gives the outcome of a request raised in each cycle of a reset of
minimum length and held until ``cfg_ack`` rises, with the network out of reset
and the port idle before the reset, at 50 MHz ``cfg_clk`` and 110 MHz
``net_clk``, for any phase between the two clocks. The latency counts the
cycles from the cycle in which ``cfg_req`` rises to the first cycle in which
``cfg_ack`` is high.

.. list-table::
   :header-rows: 1
   :widths: 14 56 16 14

   * - ``cfg_req`` rises in
     - Outcome
     - ``cfg_ack``
     - Latency
   * - P0
     - Taken at the edge that ends P0, before the reset reaches the port, and
       passed to the network side, which makes the access: a write takes
       effect. The reset then reaches the port, which holds the request and
       answers it with ``0xFFFFFFFF`` at the edge that ends P10.
     - high in P11, ``0xFFFFFFFF``
     - 11
   * - P1
     - Taken at the edge that ends P1 and passed on at the same edge as the
       synchronized reset, so the network side may or may not make the access
       (in RTL simulation it does not). Held and answered as for P0.
     - high in P11, ``0xFFFFFFFF``
     - 10
   * - P2
     - Not taken. ``cfg_req`` is already high at the edge that ends P2, the
       first at which the port sees the reset, so the port holds the request
       and answers it with ``0xFFFFFFFF`` at the edge that ends P10. No access
       is made.
     - high in P11, ``0xFFFFFFFF``
     - 9
   * - P3 to P8
     - Taken at the edge that ends P10, as the port leaves reset, since it saw
       ``cfg_req`` low at the edge that ends P2. One access.
     - high from P16
     - 13 (P3) down to 8 (P8)
   * - P9
     - The first cycle in which a requester that samples ``cfg_rst_n`` at the
       rising edge sees it high. Taken at the edge that ends P10.
     - high from P16
     - 7
   * - P10 and later
     - Taken at the edge that ends the cycle, as out of reset.
     - high 6 cycles later
     - 6

A longer reset, low in P0 to P(M-1) and rising in PM, holds a request raised
in P0 to P2 as in the table and answers it with ``cfg_ack`` high in P(M+3). A
request raised in P3 to P(M+2) is then taken at the edge that ends P(M+2) and
has ``cfg_ack`` high from P(M+8); one raised in P(M+1), the first cycle in
which the requester sees ``cfg_rst_n`` high, waits 7 cycles; from P(M+2) on a
request waits 6 cycles.

A held request that ``cfg_req`` leaves low at a rising edge of ``cfg_clk``
before its answer, in the reset or at the first edge after it, gets none: the
port is idle at the next edge and takes the next request as usual. A network
reset that meets a held request does not change its answer or delay it. A
second configuration reset that falls after the first has risen ends the
answer's cycle as any reset ends a handshake: ``cfg_ack`` may then be high for
one cycle only (P11 when the second reset falls in P9), and a requester that
has seen it lowers ``cfg_req``. A request that is still high at every edge of
the second reset is held through it as well and answered once more after it.

At power-up the port's state has no value, and the flip-flop that marks the
port's first cycle in reset (``in_reset`` in ``cfg_port``) has no reset of its
own. A request held high through the power-up reset is answered once. Where
the power-up values do not leave the port idle with ``in_reset`` high, which
includes four-state simulation, the port holds the request and answers it with
``0xFFFFFFFF`` in the first cycle out of reset. Otherwise it takes the request
once the network side is out of reset and answers it with the access's result.
With every reset low at power-up, no access is made before the port sees its
reset.

Which row applies turns on the edge at which the port first sees the reset,
which the pins do not show. The figures above are those of RTL simulation. In
silicon a fall of ``cfg_rst_n`` close to the edge that ends P0 may be passed on
a cycle late, which moves the rows P0 to P2 one cycle later, so that a request
raised in P3 may also be held and answered with ``0xFFFFFFFF``. A rise passed on
a cycle late moves every acknowledge one cycle later. The synchronizers of the
handshake and of the network side's copy of the configuration reset may
likewise each resolve a cycle late. With the late rise these add at most 3
``cfg_clk`` cycles to an acknowledge, so a requester that raises ``cfg_req``
after it has seen ``cfg_rst_n`` high has ``cfg_ack`` within 10 cycles.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Target
   * - ``0x0000`` to ``0x00FF``
     - registers of ``u_tile_nw``
   * - ``0x0100`` to ``0x01FF``
     - registers of ``u_tile_ne``
   * - ``0x0200`` to ``0x02FF``
     - registers of ``u_tile_se``
   * - ``0x0300`` to ``0x03FF``
     - registers of ``u_tile_sw``
   * - ``0x1000`` to ``0x107F``
     - stream buffer ``b`` at ``0x1000 + 16*b``, for ``b`` from 0 to 7
   * - ``0x10FE``
     - ``REVISION`` of the block
   * - ``0x10FF``
     - ``PARAMS`` of the block
   * - every other address
     - unmapped

Tile registers
~~~~~~~~~~~~~~

Offsets within a tile's range. Writes use ``cfg_wdata[15:0]``. Bits above a
register's fields are ignored on a write and read as 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - ``0x00 + o``, ``o < N``
     - ``SELECT[o]``
     - RW
     - ``[5]`` enable, ``[4:0]`` input index; reset 0
   * - ``0x20 + k``, ``k < 2``
     - ``PRELOAD[k]``
     - RW
     - ``[9:0]`` preload of ingress lane ``k``; reset 0
   * - ``0x40 + o``, ``o < N``
     - ``INFLIGHT[o]``
     - RO
     - ``[9:0]`` words in flight of output lane ``o``
   * - ``0x60 + k``, ``k < 2``
     - ``CREDIT[k]``
     - RO
     - ``[9:0]`` credit counter of ingress lane ``k``
   * - ``0x70``
     - ``ERROR``
     - RW1C
     - ``[0]`` orphan, ``[1]`` stray; a 1 written clears the bit
   * - ``0x71``
     - ``INGRESS``
     - RO
     - ``[k]`` ingress lane ``k`` holds a word (FIFO not empty as seen from
       ``net_clk``, or a word in its input register)
   * - ``0x7F``
     - ``PARAMS``
     - RO
     - ``[3:0]`` ``LANES``

A write to ``SELECT[o]`` with value ``(enable, input)`` is judged in this order,
against the registers before the write:

1. ``enable`` is 1 and ``input >= N``: ``NO_INPUT``.
2. ``enable`` is 1 and another enabled output lane selects ``input``:
   ``CONFLICT``.
3. The output lane is enabled, the new value differs from the old (in the
   enable bit or the input index), and the lane has words in flight:
   ``INFLIGHT[o]`` is not 0, or a word passes through the lane or stands in its
   output register in the cycle in which the write is judged. ``BUSY``.
4. Otherwise ``OK``. A write with ``enable`` 0 stores input index 0. If the
   lane becomes enabled with an ingress lane as its input, and it was not
   enabled with that input before, the ingress lane's counter loads its preload.
   A credit returned to that counter in the same cycle is lost to the load;
   only an orphan of the previous circuit can arrive then.

Rewriting an enabled lane with its own value is ``OK`` and changes nothing. An
error event in the same cycle as the write that clears its bit leaves the bit
set. The same holds for ``STATUS.overflow``. A
write to ``PRELOAD[k]`` while an enabled output lane selects ingress lane ``k``
is ``SELECTED``. Writes to ``INFLIGHT``, ``CREDIT``, ``INGRESS`` and ``PARAMS``
are ``READ_ONLY``. Offsets not in the table are unmapped.

A write takes effect in the cycle after the tile has judged it, so a word or
credit of that cycle sees the old value. Together with the busy rule and the
orphan rule this cannot lose or invent a credit.

A tile judges an access in the ``net_clk`` cycle that begins at the fourth
rising edge of ``net_clk`` after the ``cfg_clk`` edge at which the port takes
the request, or one cycle later when the synchronizer resolves late. A write to
``STATUS`` clears in that cycle too. An error event falls in the cycle in which
the orphan stands in its input register, the stray credit in its pin register,
or the dropped word in the stream buffer's arrival register.

Block registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0x1000 + 16b``
     - ``LEVEL[b]``
     - RO
     - ``[9:0]`` words held in stream buffer ``b``
   * - ``0x1001 + 16b``
     - ``STATUS[b]``
     - RW1C
     - ``[0]`` overflow
   * - ``0x1002 + 16b``
     - ``PENDING[b]``
     - RO
     - ``[9:0]`` credits queued by drops
   * - ``0x10FE``
     - ``REVISION``
     - RO
     - ``[15:8]`` major, ``[7:0]`` minor revision of the block (1.2)
   * - ``0x10FF``
     - ``PARAMS``
     - RO
     - ``[3:0]`` ``LANES``, ``[7:4]`` number of tiles (4)

A write to ``LEVEL``, ``PENDING``, ``REVISION`` or ``PARAMS`` is ``READ_ONLY``.
Each bit of ``REVISION`` is driven by a tie cell of its own, so that a
metal-only change can set the revision of a later stepping. Software must read
``REVISION`` rather than assume it from the release.

Resets
------

Network reset alone
~~~~~~~~~~~~~~~~~~~

``net_rst_n`` clears every select, preload, counter, error bit and stream
buffer, disables every circuit and discards every word in the network. Agent
``rx_credit`` and ``tx_valid`` are low, and ``tx_data`` reads 0, from the fifth
rising edge of ``net_clk`` after ``net_rst_n`` falls. ``tx_data`` then reads 0
until the lane's first word, and at other times holds the last word sent.
``rx_valid`` and ``tx_credit`` are ignored in the reset. The ingress and egress
FIFOs are reset as units, and the words in them are discarded. ``in_ready`` and
``out_valid`` are low within 4 ``net_clk`` cycles and then 2 cycles of the
cluster clock after ``net_rst_n`` falls. A word that a cluster hands over in
that time is discarded. ``cluster_<pos>_out_data`` is undefined while
``out_valid`` is low.

The chip's agents are reset with the same ``net_rst_n``. An agent source then
clears its credit counter, and an agent sink empties its buffer without
returning credits for it. Both hold ``valid`` and ``credit`` low while
``net_rst_n`` is low and for 8 ``net_clk`` cycles after it rises. An agent
source may send again only after software has set up a circuit and the agent's
counter has been loaded with the destination's depth.

The configuration port sees the reset from the second rising edge of ``cfg_clk``
after the fourth rising edge of ``net_clk`` that follows the fall of
``net_rst_n``. A request that the port has taken by that edge, and not yet
acknowledged, meets the reset. ``cfg_ack`` rises before ``net_rst_n`` rises,
with the normal result or ``0xFFFFFFFF``, and the registers hold their reset
values once the reset is over. A request that the port has not taken by then
waits. The port takes it at the third rising edge of ``cfg_clk`` after the
network side leaves reset, which it does at the fourth rising edge of
``net_clk`` after ``net_rst_n`` rises. The access takes effect, and ``cfg_ack``
rises at the fifth rising edge of ``cfg_clk`` after the one that took it at
50 MHz ``cfg_clk`` and 110 MHz ``net_clk``, within 10 ``cfg_clk`` cycles of the
rise of ``net_rst_n`` or 14 when the synchronizers resolve late, and at the
third to fifth at a slower ``cfg_clk`` (Handshake).

Cluster reset alone
~~~~~~~~~~~~~~~~~~~

``cluster_<pos>_rst_n`` resets the cluster's two ingress FIFOs and two egress
FIFOs as units. ``in_ready`` and ``out_valid`` are low within 4 cycles of the
cluster clock after ``cluster_<pos>_rst_n`` falls. The words in those FIFOs are
discarded, and so are the words that the stream buffer has read but not yet
written into the FIFO, whose credits were returned when they were read. These
are at most 8 words of each ingress lane, the newest, and at most 16 of each
egress lane, the oldest that the cluster has not taken. The words after them
follow in order. The ingress credit counters, the circuits and the words in the
stream buffers are kept, so a circuit resumes when the reset ends.

Configuration reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` resets the handshake on both sides of the port. ``cfg_ack`` and
``cfg_rdata`` are low from the third rising edge of ``cfg_clk`` after
``cfg_rst_n`` falls. A write that the network side had already received when the
reset reached it takes effect; one that it had not received does not. Software
reads the register back to learn which. Circuits and registers are kept. A
request raised while ``cfg_rst_n`` is low is taken, or held and answered once
with ``0xFFFFFFFF``, by the cycle in which it rises (Requests in a configuration
reset).

Resets together and the first access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Resets that overlap act as each would alone. The FIFOs and the handshake leave
reset when the last of their resets has ended on both sides. The first transfer
after a reset is the first one that the ready or valid signals allow: the
cluster waits for ``in_ready``, the requester waits for ``cfg_ack``, and agents
wait as stated above.

Test ports
----------

``scan_en`` and ``scan_mode`` must be 0 in functional use. In ``shift`` mode
every clock runs at 20 MHz, ``scan_mode`` is 1 and ``scan_en`` is 1 while the
chains shift. With ``scan_mode`` at 1 the reset synchronizers pass their reset
input straight through, so every reset follows its pin after the distribution
registers, which are scan flip-flops themselves. Clock
gates are forced open by ``scan_en``.

Tile ports
----------

Tile port names are in the tile's own frame. The tile does not know where it
stands; the block decodes the tile from the address.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
   * - ``net_clk``, ``net_rst_n``
     - in
     - 1
     - ``net_clk``; the reset is already synchronized
   * - ``<link>_rx_valid``, ``<link>_tx_credit``
     - in
     - L
     - ``net_clk``
   * - ``<link>_rx_data``
     - in
     - 32L
     - ``net_clk``
   * - ``<link>_rx_credit``, ``<link>_tx_valid``
     - out
     - L
     - ``net_clk``
   * - ``<link>_tx_data``
     - out
     - 32L
     - ``net_clk``
   * - ``ingress_clk``, ``ingress_rst_n``
     - in
     - 1
     - the cluster clock; the reset is already synchronized
   * - ``ingress_valid``
     - in
     - 2
     - ``ingress_clk``
   * - ``ingress_ready``
     - out
     - 2
     - ``ingress_clk``
   * - ``ingress_data``
     - in
     - 64
     - ``ingress_clk``
   * - ``egress_valid``
     - out
     - 2
     - ``net_clk``
   * - ``egress_data``
     - out
     - 64
     - ``net_clk``
   * - ``egress_credit``
     - in
     - 2
     - ``net_clk``
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1
     - ``net_clk``
   * - ``cfg_addr``
     - in
     - 8
     - ``net_clk``
   * - ``cfg_wdata``
     - in
     - 16
     - ``net_clk``
   * - ``cfg_rdata``
     - out
     - 16
     - ``net_clk``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - test
   * - ``scan_in``
     - in
     - 5
     - test
   * - ``scan_out``
     - out
     - 5
     - test

``<link>`` is ``outer_y``, ``outer_x``, ``inner_x`` or ``inner_y``. At
``L = 5`` the tile has 1,554 signal pins.

The tile takes one access when ``cfg_valid`` is high for a cycle. ``cfg_valid``
is never high in two consecutive cycles, so that the credit of a word orphaned
by one write reaches its ingress counter before a later write can load the
preload. It registers
the request at its pins, judges it in the next cycle, and drives the read value
or the result code on ``cfg_rdata`` from a register two cycles after
``cfg_valid``. ``cfg_rdata`` holds until the next access. The result codes are
those of the configuration port, in 16 bits.

Tile scan chains 0 to 3 are clocked by ``net_clk`` and chain 4 by
``ingress_clk``.

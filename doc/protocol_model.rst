Protocol models
===============

The credit protocol of Carnelian-NOC is checked by two Murphi models in
``model/``, explored exhaustively by the rumur model checker. The message model
(``credit_messages.m``) treats every word, credit and configuration write as a
message that may be delayed without bound. The tile pipeline model
(``tile_pipeline.m``) steps one tile a ``net_clk`` cycle at a time, with the
registers and the one-cycle write delay given in the Carnelian-NOC interface,
sections Data path behaviour and Tile registers. Both are written from that
specification and not from the RTL.

Message model
-------------

The model holds one circuit at the smallest size at which a configuration write
can meet a word or a credit on every stage of the path.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - Source
     - ingress lane 0 of tile A with ``PRELOAD[0]``, its credit counter, its
       crossbar input register and the register that carries credits to the
       counter. The cluster offers up to 4 numbered words and may stop at any
       time.
   * - Tile A
     - output lane A toward tile B and a second output lane X. Each has a
       select (enable and one of two inputs), a words-in-flight count and a
       credit pin register. Lane X leads to a tile that selects nothing, so its
       words return as orphan credits.
   * - Tile B
     - the link input register, output lane B toward the stream buffer
       (select, words in flight, pin register) and the credit register of the
       link input
   * - Destination
     - a stream buffer of depth 3 that the cluster drains at any time. It
       drops a word on overflow and returns one credit for each word read or
       dropped.
   * - Configuration
     - ``SELECT`` writes (enable, disable, re-point) to each of the three
       lanes, judged by the ``NO_INPUT``, ``CONFLICT`` and ``BUSY`` rules,
       ``PRELOAD[0]`` writes from 0 to 4 judged by the ``SELECTED`` rule, and
       a network reset
   * - Channels
     - the links between the stages, each an ordered queue

A write is judged and applied in one step. A write that would load the ingress
counter is held back while an orphan or a credit of the previous circuit is
between the ingress input register and the counter (see Findings).

Tile pipeline model
-------------------

The model holds one tile with two inputs (a link rx lane fed by a source holding
2 credits, and ingress lane 0) and two outputs (link tx lanes, each ending in a
sink that returns the credit of its oldest word after any delay). Each rule is
one cycle. In that cycle the environment chooses whether the link source sends,
whether the ingress FIFO holds a word, whether each sink returns a credit, and
which access, if any, is raised on ``cfg_valid``.

.. list-table::
   :header-rows: 1

   * - Register
     - Behaviour in the model
   * - select (per output)
     - enable and input index, written at the end of the cycle in which the
       access is judged
   * - input register (per input)
     - loaded from the rx pins or the ingress FIFO, dropped as an orphan when
       no enabled lane selects the input
   * - output register (per output)
     - loaded from the selected input register when the lane is enabled
   * - words in flight (per output)
     - plus one for a word forwarded, minus one for a credit passed on
   * - credit pin register (per output)
     - passed in the next cycle to the input that the lane selects in that
       cycle, or dropped as stray
   * - input credit register (per input)
     - drives the rx credit pin or the ingress counter
   * - ingress counter and ``PRELOAD[0]``
     - load on enable, count down per word moved, up per credit
   * - access request register
     - holds the access raised on ``cfg_valid``, judged in the next cycle

Accesses are at least 2 cycles apart, as the Carnelian-NOC interface requires
of ``cfg_valid`` (Tile ports), and ``BUSY`` is also returned when the lane
forwards a word in the judging cycle (Tile registers, rule 3). Findings gives
the failure that each rule prevents. The model has no stall and no bypass,
because the specification states none.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Tile pipeline model
   * - no credit lost or invented (counter, words, credits and buffer sum to
       the preload loaded last)
     - invariant
     - invariant, for each source
   * - words in flight of each lane equal its words and credits outstanding
     - invariant
     - invariant
   * - a disabled lane has no words in flight
     - invariant
     - invariant
   * - an input is selected by one enabled lane at most
     - invariant
     - invariant
   * - no stray credit, and no credit passed to an input that did not send the
       word
     - invariant and error
     - error
   * - no word delivered twice or out of order
     - error at the buffer read
     - not modelled, because every stage holds one word
   * - a credit arriving at a counter already at its preload
     - error
     - error
   * - an enabled circuit with credit moves its words
     - liveness
     - not modelled
   * - once the source has stopped, words in flight return to 0, so the
       teardown writes are accepted
     - liveness
     - liveness (every credit comes home)

The liveness properties are checked after the configuration has gone quiet, so
that a write cannot reload a counter and hide a lost credit. Rumur checks that
from every reachable state a state meeting the property can be reached.
Deadlock detection is off because a quiet network with no enabled rule is a
legal end state. Every invariant, error and liveness property above was seen to
fail on a copy of the model with one rule broken.

Results
-------

Figures from ``make model`` with 4 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Run time
     - Result
   * - message model
     - depth 3, preload up to 4, 4 words
     - 118,948
     - 1,105,201
     - 1 s
     - no error
   * - tile pipeline model
     - 2 link credits, preload 1 or 2, access gap 2
     - 55,604
     - 306,898
     - 3 s
     - no error

Generation, compilation and both runs take 8 s. ``make model-counterexamples``
rebuilds each model with one of these rules taken out and fails unless every
counterexample below is reported again.

Findings
--------

``BUSY`` must count a word forwarded in the judging cycle, as rule 3 of the
``SELECT`` write in the Carnelian-NOC interface (Tile registers) does. A word
that the lane forwards in that cycle is not yet in ``INFLIGHT``, and the write
takes effect in the next cycle. A rule on ``INFLIGHT`` alone therefore disables
or re-points the lane with one word in flight, whose credit later arrives at a
disabled lane and is dropped as stray, or is passed to the new input (ce3).

A counter load must not overtake an orphan credit. When an ingress word is
orphaned by a disable and the lane is enabled again one cycle later, the counter
loads the preload while the orphan's credit is still in the input credit
register, and then counts that credit up past the preload (ce1, ce2). The
interface rules this out by keeping the accesses to a tile 2 cycles apart
(Tile ports), and a load in the same cycle as a returned credit takes the
preload alone (Tile registers, rule 4). If a load were to add that credit,
accesses would have to be 3 cycles apart (checked in the tile pipeline model).

Counterexamples
---------------

Each starts from reset with every register at 0. In the tile pipeline model an
access raised in cycle ``c`` is judged in cycle ``c+1`` and takes effect in cycle
``c+2``.

.. list-table::
   :header-rows: 1

   * - Case
     - Model and rule
     - Sequence
     - Failure
     - Test
   * - ce1
     - message, load not held back
     - ``PRELOAD[0]`` = 1, lane A enabled on ingress lane 0 (counter 1), one
       word into the ingress input register, lane A disabled (``OK``,
       ``INFLIGHT`` 0), lane A enabled again before the orphan credit reaches
       the counter
     - counter reaches 2 with a preload of 1
     - same fault as ce2
   * - ce2
     - tile, accesses 1 cycle apart
     - cycle 0 ``PRELOAD[0]`` = 1; cycle 1 ``SELECT[0]`` = enable, ingress 0;
       cycle 2 ``SELECT[0]`` = 0; cycle 3 FIFO not empty (word moves) and
       ``SELECT[0]`` = enable, ingress 0; cycle 4 word orphaned, counter loads 1
     - ``CREDIT[0]`` reaches 2 with a preload of 1
     - testbench assertion that a tile's ``cfg_valid`` is never high in two
       consecutive cycles
   * - ce3
     - tile, ``BUSY`` on ``INFLIGHT`` alone
     - cycle 0 ``SELECT[0]`` = enable, input 0; cycle 2 a word on rx lane 0
       and ``SELECT[0]`` = 0; cycle 3 the word is forwarded while the disable is
       judged ``OK``
     - lane 0 disabled with ``INFLIGHT[0]`` = 1. Its credit sets
       ``ERROR.stray`` and never reaches the source
     - teardown write swept across the first word of a circuit. The write must
       be ``BUSY`` in the cycle the word is forwarded, ``ERROR.stray`` must stay
       0, and the source must get every credit back

Decisions
---------

The models follow these rules as the Carnelian-NOC interface states them, and
check the properties above under them.

* Words in flight fall in the cycle after the one in which the credit stands in
  the pin register, and the select of that cycle both routes the credit and
  decides whether it is stray (Credit return). Falling one cycle earlier, on
  arrival at the pin, is also safe in the tile pipeline model, because the write
  takes effect a cycle after it is judged. In the message model, where a write
  is applied at once, the count must fall no earlier than the credit is passed
  on.
* A word that an ingress lane moves in the judging cycle uses the old select and
  lands in an input register that the new select reads, where it becomes an
  orphan if the lane is no longer selected (Tile registers).
* A load of the ingress counter in the same cycle as a returned credit takes
  the preload alone (Tile registers, rule 4).
* A write judged in one cycle is seen by an access judged in the next, so two
  ``SELECT`` writes on consecutive cycles cannot both take one input and no
  bypass is needed.

The models depart from the interface in these points.

* The tile pipeline model counts a word in flight from the cycle in which it
  stands in the output register, a cycle before ``INFLIGHT`` does. Its
  ``BUSY`` rule on that count and on the word forwarded in the judging cycle is
  therefore the same as rule 3, which names the word in the output register
  separately.
* The input index of a disabled lane is left undefined, where a write with
  ``enable`` 0 stores index 0 (Tile registers, rule 4). The models never read
  it, and the stored 0 shows only in a read of ``SELECT``, which they leave
  out.
* A network reset clears every register, channel and buffer in one step, and
  the agents start again with their counters at 0. In the interface the reset
  reaches each part through its synchronizers over several cycles (Resets).

Left out
--------

The models leave out the following. The asynchronous FIFOs and the cluster and
configuration clock domains, with the cluster and configuration resets. The
read and write ports and the egress FIFO of the stream buffer, and the queuing
of a drop credit behind a read credit in one cycle (the message model returns
every credit as a message in order). Reads, the ``ERROR`` and ``STATUS`` bits
and their clearing, and the ``READ_ONLY`` and ``UNMAPPED`` codes. More than one
circuit through a tile, more than two tiles, and more than one ingress lane. The
10-bit width of the counters. ``NO_INPUT`` appears only in the tile pipeline
model, and the network reset only in the message model.

Router tile, crossbar in bit slices
===================================

The crossbar of the router tile switches 26 input lanes to 26 output lanes of
32 data bits and a valid bit. Each output bit is a 26-to-1 multiplexer under the
5-bit select of its lane, so every input bit feeds 26 multiplexers and the
select of a lane feeds 33 of them. On four layers (met1 to met4) the tile routes
clean at 42% utilization and overflows from 45% on. This record covers an
attempt to route it nearer 58% by placing the multiplexers of each bit, or group
of bits, together in a fenced region.

The runs are flow variants of the tile's own configuration, with the core sized
from the synthesized cell area as in the live flow (flip-flops counted as scan
flip-flops, taps included) and the width over height held at 0.77. They are
judged at global route, by the demand on each layer against the capacity left
by the layer adjustments and by the count of gcell edges without a free track.

Cause
-----

On the flat placement at 58% (variant ``base58``) the multiplexer cells of one
bit and those of one output lane are both spread over the whole core. Their
standard deviation from their centre is close to that of cells spread evenly
over the 549 x 713 um core (158 x 206 um):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Spread in x (um)
     - Spread in y (um)
   * - Multiplexers of bit 5, all lanes
     - 2,995
     - 139
     - 169
   * - Multiplexers of bit 31, all lanes
     - 2,512
     - 125
     - 93
   * - Multiplexers of lane 8, all bits
     - 2,123
     - 145
     - 142
   * - Multiplexers of lane 20, all bits
     - 2,019
     - 117
     - 142

Synthesis shares the decoding of each lane's select over its 33 bits, so the
multiplexers of an output bit pull towards their lane's decoder and towards the
26 input registers of their bit at once, and settle nowhere.
Half-perimeter wire length of the placement, by the net's source (buffer trees
counted with the net that feeds them):

.. list-table::
   :header-rows: 1

   * - Nets
     - 58%, flat (m)
     - 58%, one-bit slices (m)
   * - Input words, register to multiplexers
     - 0.558
     - 0.456
   * - Inside the multiplexers, decoded selects included
     - 0.827
     - 0.474
   * - Selects, register to multiplexers
     - 0.022
     - 0.564
   * - Link pins to and from their registers
     - 0.400
     - 0.280
   * - Other
     - 0.306
     - 0.424
   * - Total
     - 2.113
     - 2.197

Global routing of the flat tile at 58% asked for 139% of the adjusted capacity,
with 7,442 gcell edges short of free tracks::

   Layer         Resource        Demand        Usage (%)
   met1             43612         75705          173.59%
   met2             64272        106667          165.96%
   met3             65945         74732          113.32%
   met4             72203         84113          116.50%

The live flow's run at 42% reads 127%, 124%, 100% and 94% on the same layers, with
every gcell edge keeping a free track, and routes without violation.

What was tried
--------------

Each slice is a module of its own, kept whole through synthesis, with the input
words of its bits, the 130 select bits and its outputs as ports. A placement
hook ahead of global placement fences the cells of each slice in an exclusive
region in the middle of the core and leaves channels of 10 um and three rows
between regions for buffers. The input and output registers, the clock gates and
the configuration registers are not fenced.

One-bit slices (33 regions in 3 by 11, the valid bit a slice with the lane
enables) cut the demand at 58% from 139% to 115%. A slice of one bit cannot
share a select decoder, so synthesis built a binary multiplexer tree for every
output bit, and the cell area grew by 27% (258,146 against 202,621 um2). The
select bits now reach all 33 regions, which costs 0.56 m of wire and long
buffered paths. At 52% global routing passed with the regions at a density of
0.55, but the die is then 0.565 mm2, as large as the flat tile at 42%.

Four-bit slices share each decoder over four bits and add 18% of cell area
(239,217 um2), with 9 regions in 3 by 3. Global routing passed at 52% and 55% and
failed at 58% with three short edges. The placed timing missed by 1.17 ns at 55%,
on paths from the select registers through the valid slice and the busy rule
back into the configuration registers, which the fence and the kept hierarchy
both lengthen. The valid bit therefore went back into the crossbar unsliced, and
the eight data slices were set in a ring of 3 by 3 around a free centre for the
select registers (236,124 um2). That cut the miss at 55% to 0.54 ns, but global
routing at 55% and at 52% then failed by 12 and 14 short edges, around the
crowded centre. With the regions at a density of 0.45 it passed at 52%.

Detailed routing was tried on the two sliced variants that passed global route
with the smallest die. Neither came near zero: the four-bit slices at 55% kept
16,860 violations from its first pass on, and the ring at 52% with the lower
region density fell to about 6,400 and stopped falling after ten passes, where
the run was ended. In the sliced variants met1 carries the most demand (137% to
144%), from the local wiring of the dense multiplexer regions, where the flat
tile at 42% carries 127%.

Results
-------

Demand is in percent of the capacity left by the layer adjustments (met1, met2,
met3, met4). Short edges are gcell edges without a free track at the end of
global routing, and WNS is the setup slack of the placement at the slow corner
on estimated wires.

.. list-table::
   :header-rows: 1

   * - Variant
     - Crossbar
     - Utilization
     - Die (mm2)
     - Demand (%)
     - Short edges
     - Detailed route
     - WNS (ns)
   * - live flow
     - flat
     - 42%
     - 0.562
     - 127, 124, 100, 94
     - 0
     - no violation
     - -0.176
   * - base58
     - flat
     - 58%
     - 0.404
     - 174, 166, 113, 117
     - 7,442
     - not run
     - +0.274
   * - s1_58
     - 1-bit slices
     - 58%
     - 0.506
     - 126, 137, 104, 101
     - 180
     - not run
     - -3.507
   * - s1_52
     - 1-bit slices
     - 52%
     - 0.565
     - 116, 128, 99, 95
     - 10
     - not run
     - -2.083
   * - s1_52d
     - 1-bit slices, density 0.55
     - 52%
     - 0.565
     - 115, 126, 98, 97
     - 0
     - not run
     - -4.217
   * - s4_52
     - 4-bit slices
     - 52%
     - 0.526
     - 139, 128, 105, 98
     - 0
     - not run
     - -0.949
   * - s4_55
     - 4-bit slices
     - 55%
     - 0.496
     - 137, 126, 106, 97
     - 0
     - 16,860, stopped
     - -1.173
   * - s4_58
     - 4-bit slices
     - 58%
     - 0.470
     - 144, 130, 108, 99
     - 3
     - not run
     - -0.178
   * - s5_55
     - 4-bit data slices, ring
     - 55%
     - 0.490
     - 142, 131, 107, 99
     - 12
     - not run
     - -0.540
   * - s5_52
     - 4-bit data slices, ring
     - 52%
     - 0.520
     - 142, 133, 106, 98
     - 14
     - not run
     - -1.558
   * - s5_52L
     - 4-bit data slices, ring, density 0.45
     - 52%
     - 0.520
     - 137, 128, 107, 98
     - 0
     - about 6,400, stopped
     - -1.562

No sliced variant routed clean, so the highest utilization that routes clean is
still the flat tile's 42% (0.562 mm2). Slicing buys utilization but pays for it
in cell area: the four-bit slices pass global route at 55% on a die of
0.496 mm2, where the flat tile fails global route at 45% on 0.524 mm2 (Router
tile, placed at 58% utilization, Cause and fix). The gain in die area is a few
percent at most, and none is shown until detailed routing closes as well.

Checks of the sliced RTL
------------------------

Both netlists with slices (one-bit and four-bit with the valid bit unsliced)
were proved equivalent to the present RTL, with scan_en held at 0. The four-bit
RTL passed the block's testbench (19 of 19 items, lane rate 1000 per mille) and
lints clean apart from a warning on an unused package constant that the present
RTL shares.

Not checked
-----------

No sliced layout passed detailed routing, so none was given a clock tree check
of its own, timing after routing, or sign-off. The width over height was held at
0.77: the one-bit slices crowd the vertical layers most and the four-bit slices
the horizontal ones, so no single change of shape was indicated. Slices of eight
bits, inclusive regions that would let repair buffers into the slices, and
region densities under 0.45 were not tried.

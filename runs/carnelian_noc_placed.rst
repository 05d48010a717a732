Block, placed with the five-lane tile
=====================================

The block was floorplanned around the routed five-lane tile (498.18 x 647.36
um), placed and timed on estimated wires at the slow corner by ``make
carnelian_noc-place``. The tile's views come from its final database and
extracted parasitics, one corner in each session. Timing is read with the
functional constraints as the sign-off reads them, the scan enable held low.

Outline
-------

The bands between the SRAMs and the quad are 55 um at the east and west SRAMs
and 60 um at the north and south SRAMs. With 30 um all round, the block came
out at a width over height of 1.104. The placement report gave::

   width                2534.60 um = 2 x 759.00 + 2 x 498.18 + 20.24 (2532.56 before rounding)
   height               2309.28 um = 2 x 497.08 + 2 x 647.36 + 20.40 (2307.80 before rounding)
   area                 5.8531 mm2
   aspect               1.0976 (width over height)

The north SRAMs move down and the south SRAMs up onto the 6.9 um grid, so that
every SRAM keeps at least 20 um from the edge it faces (24.6 um at the north
edge, 25.9 um at the south edge).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous placement, six-lane tile
     - This placement
   * - Setup WNS, slow (ns)
     - +0.074
     - +0.191
   * - Setup TNS, slow (ns)
     - 0.000
     - 0.000
   * - Slew, capacitance and fanout violations
     - 4,060 (2,200 at tile outputs, 192 at SRAM ``dout1``)
     - 0
   * - Cells, macros aside
     - 71,678
     - 61,961
   * - Cell area (um2)
     - 426,916
     - 395,222
   * - Use of the core left by the macros
     - 15.2%
     - 18.2%
   * - Die (mm2)
     - 6.25
     - 5.853

The worst path at placement is a cluster output, from the egress FIFO of
buffer 0 to ``cluster_nw_out_data[4]``, at +0.19 ns. The read decision of the
stream buffers met at placement.

Cause and fix
-------------

The tile's outputs were buffered by the smallest buffer, which timing-driven
placement then sized down further, so up to 330 of 763 outputs had a slew
over 0.5 ns with no load beyond the tile's own wire. The block holds every net
to 0.5 ns for the SRAMs' address and mask pins. The tile's flow now gives its
outputs a slew limit of 0.3 ns from the floorplan on, and its output
buffers came out as up to ``buf_12``. The tile's own flow then read -0.049 ns
of setup at the slow corner, against +0.032 ns before, and its sign-off read
+0.140 ns.

The 192 ``dout1`` pins over the SRAM's 27.6 fF had two causes. The default
tap cell margin around macros removed every row between the north and south
SRAMs and the die edge, and nothing placed the read register near its pin. The
tap cells now keep the 2 um halo of the macros, and each read register, or
the buffer that timing-driven placement put before it, is moved just outside
its ``dout1`` pin before repair.

The abstract had covered met1 to met4 over the whole tile, pins included. The
obstructions now leave a notch round every signal pin on the tile's edge,
wider than the pin by the wide-metal spacing on each side. With only the least
spacing, the router found no access to 61 pins of the tile.

Not checked
-----------

Hold was not read at placement. The 490 link pins that did not fit in line
with their tile pins were moved to the nearest free track, and 607 block pins
stand in front of an SRAM, mostly the cluster ports, because the openings of
the north and south edges cannot hold a link and a cluster port once the met4
straps keep their pins 1 um clear.

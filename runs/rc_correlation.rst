Wire RC against the sign-off extraction
=======================================

The tile and the block are laid out with their wires priced, until detailed
routing, by the platform's layer values (``set_layer_rc`` per layer and cut,
``set_wire_rc -signal`` on met1 and ``-clock`` on met3). The sign-off extracts
the routed layout with the kit's maximum-RC rules at the slow corner and its
minimum-RC rules at the fast corner, and sets its own cut resistances (mcon
9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm). Flat timing extracts
with the same rules but without those cut values. This record compares the
three on the signed-off layouts of commit e0ed795, derives the wire resistance
and capacitance that the sign-off extraction gives per layer, and fits layer
values for the flow. Both levels were then laid out with fitted values and
judged with the sign-off's timing and electrical checks and flat timing
(section Layouts with the fitted values). The block now uses them with smaller
margins, and the tile keeps the platform's values and its margin.

Every timing figure below is taken in the functional mode at the slow corner
by the router's own timing engine, with the functional constraints read after the
wires so that the port budgets count from the mean clock arrival. The flow's
estimate is that of ``5_1_grt.odb``, the database that the flow's last repair
saw, and the two extractions are read onto ``6_final.odb``. The block is timed
alone, with the tile abstract's and the SRAM's Liberty, so its timing figures
are estimates (the SRAM has a typical model only). With the sign-off SPEF
this engine reproduces the sign-off's own report on register paths (tile
``credit_count[9]`` +0.345 ns against +0.3455 ns, block WNS +0.290 ns against
+0.291 ns). On the tile's worst output path it reads 0.10 ns less
(``outer_y_tx_data[92]`` +0.262 ns against +0.366 ns), because it derates the
clock path of a port budget's reference register as early.

Method
------

Each routed signal net of at least 5 um, clock nets left out, gives one row.
Its total resistance (the sum of its resistors) and its total capacitance (to
ground and coupled, which timing counts as ground) come from the SPEF, and its
length per layer and its cuts per cut layer from the sign-off's DEF. Both
totals are linear in those lengths and counts, so ordinary least squares over
all rows (17,374 tile nets, 32,805 block nets) gives the resistance and
capacitance per um of each layer and the resistance of each cut. The fit
recovers the sign-off's own cut values within 1 to 7% (the block's via4,
889 cuts, reads 33% high) and the rules' resistance (met1 1.665 ohm/um at the
maximum, 0.937 at the minimum) within 2.5%, which checks the method. No signal
runs on li1 at either level, and the tile routes nothing on met5, so those are
not fitted.

The flow's estimate was taken apart the same way. Six estimates of
``5_1_grt.odb``, each pricing one layer at 1 fF/um and one cut at 1 ohm and
all else at zero, give every net's length per layer and cuts as the global
route has them, and a placement estimate at 1 ohm and 1 fF per um gives its
Steiner length. The platform's values reproduce the flow's own estimate of
the tile from these lengths within 0.04% on 98% of its nets. The sign-off's
capacitance was then fitted per um of global route.

Wire resistance and capacitance
-------------------------------

Resistance per um of routed wire follows the rules closely at both levels, and
the flat extraction's matches the sign-off's. The platform's met1 and met2
resistance (0.893 ohm/um) is near that of the fast corner and 0.54 of the
slow corner's, and its met3 to met5 resistance is 0.67 to 0.76 of the slow
corner's. Its via3 and via4 are 9 and 65 times below the sign-off's, and the
flat extraction keeps values near the platform's (0.33 and 0.05 ohm).
Capacitance depends on the neighbours. The denser tile reads 0.22 to 0.30
fF/um on every layer, the block 0.14 to 0.19.

The tables below were written by ``scripts/rc_compare.py layer-table`` from
the output of ``scripts/rc_compare.py layers`` (R in ohm/um, C in fF/um, cuts
in ohm). Tile:

.. list-table::
   :header-rows: 1

   * - Layer
     - R, platform
     - C, platform
     - R, sign-off ss
     - C, sign-off ss
     - R, sign-off ff
     - C, sign-off ff
     - R, max-RC slow
     - C, max-RC slow
     - R, max-RC fast
     - C, max-RC fast
   * - li1
     - 71.76
     - 0.150
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - met1
     - 0.8929
     - 0.172
     - 1.7033
     - 0.2226
     - 0.9584
     - 0.1769
     - 1.6486
     - 0.2529
     - 0.9276
     - 0.1949
   * - met2
     - 0.8929
     - 0.136
     - 1.6845
     - 0.2228
     - 0.9479
     - 0.1678
     - 1.6571
     - 0.2406
     - 0.9325
     - 0.1818
   * - met3
     - 0.1567
     - 0.215
     - 0.2317
     - 0.2995
     - 0.1266
     - 0.2301
     - 0.2324
     - 0.2975
     - 0.1271
     - 0.2273
   * - met4
     - 0.1567
     - 0.148
     - 0.2327
     - 0.2607
     - 0.1272
     - 0.2105
     - 0.2318
     - 0.2538
     - 0.1267
     - 0.2051
   * - met5
     - 0.01781
     - 0.154
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - mcon
     - 9.249
     - -
     - 9.567
     - -
     - 9.450
     - -
     - 9.102
     - -
     - 9.166
     - -
   * - via
     - 4.5
     - -
     - 4.724
     - -
     - 4.626
     - -
     - 4.300
     - -
     - 4.387
     - -
   * - via2
     - 3.369
     - -
     - 3.637
     - -
     - 3.537
     - -
     - 3.203
     - -
     - 3.276
     - -
   * - via3
     - 0.3766
     - -
     - 3.437
     - -
     - 3.424
     - -
     - 0.382
     - -
     - 0.380
     - -
   * - via4
     - 0.0058
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -

Block:

.. list-table::
   :header-rows: 1

   * - Layer
     - R, platform
     - C, platform
     - R, sign-off ss
     - C, sign-off ss
     - R, sign-off ff
     - C, sign-off ff
     - R, max-RC slow
     - C, max-RC slow
     - R, max-RC fast
     - C, max-RC fast
   * - li1
     - 71.76
     - 0.150
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - met1
     - 0.8929
     - 0.172
     - 1.6666
     - 0.1591
     - 0.9378
     - 0.1380
     - 1.6638
     - 0.1644
     - 0.9362
     - 0.1353
   * - met2
     - 0.8929
     - 0.136
     - 1.6677
     - 0.1815
     - 0.9384
     - 0.1454
     - 1.6641
     - 0.1836
     - 0.9363
     - 0.1454
   * - met3
     - 0.1567
     - 0.215
     - 0.2316
     - 0.1768
     - 0.1266
     - 0.1527
     - 0.2328
     - 0.1662
     - 0.1273
     - 0.1381
   * - met4
     - 0.1567
     - 0.148
     - 0.2303
     - 0.1936
     - 0.1259
     - 0.1620
     - 0.2334
     - 0.1803
     - 0.1276
     - 0.1498
   * - met5
     - 0.01781
     - 0.154
     - 0.0235
     - 0.1398
     - 0.0140
     - 0.1160
     - 0.0239
     - 0.1495
     - 0.0142
     - 0.1197
   * - mcon
     - 9.249
     - -
     - 9.478
     - -
     - 9.400
     - -
     - 9.140
     - -
     - 9.188
     - -
   * - via
     - 4.5
     - -
     - 4.790
     - -
     - 4.663
     - -
     - 4.250
     - -
     - 4.360
     - -
   * - via2
     - 3.369
     - -
     - 3.577
     - -
     - 3.503
     - -
     - 3.235
     - -
     - 3.293
     - -
   * - via3
     - 0.3766
     - -
     - 3.558
     - -
     - 3.492
     - -
     - 0.325
     - -
     - 0.347
     - -
   * - via4
     - 0.0058
     - -
     - 0.507
     - -
     - 0.451
     - -
     - 0.046
     - -
     - 0.031
     - -

What the flow's estimate sees
-----------------------------

The global routes are longer than the routed wires, by 17% in the block
(4,696,295 against 4,028,263 um) and by 54% in the tile (2,388,016 against
1,548,677 um). The router also moves much of each direction's wiring between
that direction's two layers. Of the block's nets that the global route lays at
least 80% on met3, 48% of the routed length is on met1, and of those laid on
met2, 46% ends on met4 (counted on the same files). Per um of global route the
sign-off's resistance is therefore a mix (met3 0.87 ohm/um in the block, where
the routed met3 reads 0.23), and no layer value can carry it.

Over the global routes the platform's capacitance gives 1.11 to 1.12 (block)
and 1.01 to 1.08 (tile) times the sign-off's slow-corner capacitance, short and
long nets alike. The longer routes and the lower values per um largely cancel,
so the flow's slews follow the sign-off's within 2.4 and 2.7% at the median,
and its slacks read about 0.05 ns below the sign-off's on average (tables
below). At the fast corner the platform's capacitance is 1.3 to 1.4 times the
minimum-RC extraction's.

The tables below were written by ``scripts/rc_compare.py layer-table`` from
the output of ``scripts/rc_compare.py estimate``. They give R and C per um of
global route, with the cuts held at the sign-off's values. Tile:

.. list-table::
   :header-rows: 1

   * - Layer
     - R, platform
     - C, platform
     - R, global route, sign-off ss
     - C, global route, sign-off ss
     - R, global route, sign-off ff
     - C, global route, sign-off ff
   * - li1
     - 71.76
     - 0.150
     - -
     - -
     - -
     - -
   * - met1
     - 0.8929
     - 0.172
     - 1.1379
     - 0.1727
     - 0.6903
     - 0.1343
   * - met2
     - 0.8929
     - 0.136
     - 0.9644
     - 0.1512
     - 0.5803
     - 0.1165
   * - met3
     - 0.1567
     - 0.215
     - 0.5628
     - 0.1748
     - 0.3413
     - 0.1357
   * - met4
     - 0.1567
     - 0.148
     - 0.2871
     - 0.1549
     - 0.1685
     - 0.1235
   * - met5
     - 0.01781
     - 0.154
     - -
     - -
     - -
     - -
   * - mcon
     - 9.249
     - -
     - 9.300
     - -
     - 9.300
     - -
   * - via
     - 4.5
     - -
     - 4.500
     - -
     - 4.500
     - -
   * - via2
     - 3.369
     - -
     - 3.410
     - -
     - 3.410
     - -
   * - via3
     - 0.3766
     - -
     - 3.410
     - -
     - 3.410
     - -
   * - via4
     - 0.0058
     - -
     - 0.380
     - -
     - 0.380
     - -

Block:

.. list-table::
   :header-rows: 1

   * - Layer
     - R, platform
     - C, platform
     - R, global route, sign-off ss
     - C, global route, sign-off ss
     - R, global route, sign-off ff
     - C, global route, sign-off ff
   * - li1
     - 71.76
     - 0.150
     - -
     - -
     - -
     - -
   * - met1
     - 0.8929
     - 0.172
     - 0.9214
     - 0.1623
     - 0.5279
     - 0.1401
   * - met2
     - 0.8929
     - 0.136
     - 0.8879
     - 0.1511
     - 0.5110
     - 0.1234
   * - met3
     - 0.1567
     - 0.215
     - 0.8667
     - 0.1549
     - 0.4906
     - 0.1332
   * - met4
     - 0.1567
     - 0.148
     - 0.6510
     - 0.1347
     - 0.3672
     - 0.1105
   * - met5
     - 0.01781
     - 0.154
     - 0.0099
     - 0.1110
     - 0.0046
     - 0.0919
   * - mcon
     - 9.249
     - -
     - 9.300
     - -
     - 9.300
     - -
   * - via
     - 4.5
     - -
     - 4.500
     - -
     - 4.500
     - -
   * - via2
     - 3.369
     - -
     - 3.410
     - -
     - 3.410
     - -
   * - via3
     - 0.3766
     - -
     - 3.410
     - -
     - 3.410
     - -
   * - via4
     - 0.0058
     - -
     - 0.380
     - -
     - 0.380
     - -

Causes
------

The block's first sign-off of its final floorplan (commit 33799bd) read 0.798
ns at five pins of a net that an ``inv_1`` drives over 218 um in the band
beside the south-west SRAM, where the flow held every slew under 0.5 ns. That
layout is not among those compared here, so the net itself was not measured
again. Neither resistance nor the cut values explain it. Over 218 um the
sign-off's resistance gives a wire time constant of about 12 ps, far below the
drive of an ``inv_1``, whose slew follows its load. The load does explain it.
On e0ed795 most of the nets whose flow slew falls furthest below the
sign-off's (0.60 to 0.68 of it) are wires of 200 to 400 um on met4 and met5
in the bands and channels beside the SRAMs and tiles. The sign-off extraction
reads 0.21 to 0.31 fF per routed um there, against the layers' 0.14 to 0.19 in
the fits above, and some of them were laid by the global route on met2 and
routed on met4. These nets carry 1.6 to 1.8 times the wire capacitance that
the flow priced, which is about what takes an ``inv_1``, whose slew grows with
its load, from under 0.5 ns to 0.8 ns (reasoned from these nets, not measured
on the net itself). The table below was written by ``scripts/rc_compare.py
nets`` (flow estimate with the platform's values, sign-off at the slow corner):

.. list-table::
   :header-rows: 1

   * - Net
     - Global route (um)
     - Routed (um)
     - C, flow estimate (fF)
     - C, sign-off (fF)
     - Sign-off C per routed um (fF)
     - R, flow estimate (ohm)
     - R, sign-off (ohm)
   * - ``net36816``
     - met1 2, met2 3, met3 2, met4 4, met5 221
     - met4 2, met5 213
     - 35.7
     - 65.2
     - 0.302
     - 44
     - 49
   * - ``net22577``
     - met1 14, met2 4, met3 21, met4 4, met5 253
     - met1 4, met2 1, met5 246
     - 46.9
     - 78.2
     - 0.309
     - 69
     - 59
   * - ``agent_ne_e_tx_data[115]``
     - met4 4, met5 405
     - met1 53, met3 33, met5 310
     - 63.4
     - 109.4
     - 0.276
     - 27
     - 130
   * - ``net12868``
     - met1 2, met2 306
     - met2 1, met4 253
     - 41.9
     - 65.3
     - 0.256
     - 302
     - 103
   * - ``_05981_``
     - met1 1, met2 207
     - met4 237
     - 28.3
     - 49.8
     - 0.208
     - 213
     - 100
   * - ``_01629_``
     - met1 184, met2 394, met3 1100, met4 2
     - met1 590, met2 215, met3 573, met4 153, met5 2
     - 322.0
     - 295.9
     - 0.193
     - 750
     - 1659

Their slews read 0.146, 0.174, 0.207, 0.198 and 0.171 ns in the flow's
estimate against 0.245, 0.267, 0.318, 0.293 and 0.257 ns with the sign-off
SPEF. The lowest of all, a net of 1.5 mm (``_01629_``, 0.125 against 0.256
ns), is the one case where resistance counts. The global route lays 1,100 um
of it on met3, which the router puts largely on met1, so the sign-off gives it
1,659 ohm and the flow's estimate 750 ohm. The proposed values raise its slew
to 0.179 ns. A value per layer carries the mean over the level, so it cannot
follow the crowding of the bands, and the slew margin still has to cover it.

The tile's margin answers flat timing, whose extraction is not the sign-off's.
With the same maximum-RC rules it reads 14% (met1) and 8% (met2) more
capacitance per um than the sign-off's extraction in the tile, against 3% and
1% in the block. Its lower via3 resistance works the other way and is small.
On e0ed795 the flat extraction gives the tile a WNS of +0.117 ns, the
sign-off's +0.262 ns and the flow's estimate +0.313 ns. The configuration path
that set the margin (``u_registers.request_addr[3]`` to
``u_registers.select_index[71]``) reads +0.505 ns flat, +0.742 ns with the
sign-off SPEF and +0.534 ns in the flow's estimate. The miss came from the gap
between the two extractions, not from the flow's estimate, which reads less
slack than the sign-off here.

Fitted values
-------------

The values below are the final fit, which the tables of this record call the
proposed values. Resistance is the routed wire's at the slow corner, because the
global route gives no steadier value. Capacitance is the sign-off's per um of
global route, so the longer routes are paid for once. The cuts take the
sign-off's own values. ``set_wire_rc -signal`` takes the sign-off's resistance
and capacitance per um of Steiner tree, cuts included, for the estimates before
global routing, and ``-clock`` stays on met3.

.. list-table::
   :header-rows: 1

   * - Layer
     - Block R (ohm/um)
     - Block C (fF/um)
     - Tile R (ohm/um)
     - Tile C (fF/um)
     - Platform R (ohm/um)
     - Platform C (fF/um)
   * - met1
     - 1.667
     - 0.162
     - 1.703
     - 0.173
     - 0.893
     - 0.172
   * - met2
     - 1.668
     - 0.151
     - 1.685
     - 0.151
     - 0.893
     - 0.136
   * - met3
     - 0.232
     - 0.155
     - 0.232
     - 0.175
     - 0.157
     - 0.215
   * - met4
     - 0.230
     - 0.135
     - 0.233
     - 0.155
     - 0.157
     - 0.148
   * - met5
     - 0.0235
     - 0.111
     - 0.0235
     - 0.111
     - 0.0178
     - 0.154
   * - signal wire
     - 1.133
     - 0.179
     - 1.857
     - 0.273
     - 0.893
     - 0.172

li1 takes the rules' values (91 ohm/um, 0.139 fF/um) and carries no signal.
The fast corner takes the slow values, as the platform's file does. The router
prices global routes layer by layer only while every corner has the same
values. With any difference between ``-corner slow`` and ``-corner fast``,
even in resistance alone or in capacitance by 1%, it works the capacitance out
from the LEF's layers and scales it, and the tile's nets then read 0.80 of the
per-layer figure at the median and 0.63 to 1.22 between nets, which follows
the sign-off worse at both corners. The capacitance that the minimum-RC
extraction gives per um of global route is therefore not used (block met1 to
met5 0.140, 0.123, 0.133, 0.111 and 0.092 fF/um, tile met1 to met4 0.134,
0.117, 0.136 and 0.124 fF/um).

Before and after
----------------

The same layouts were estimated again with the proposed values. The slew ratio
is the estimate's over the sign-off's on every net above 0.15 ns, the slew
error its mean absolute difference, and the slack offset and error are taken
over every endpoint with less than 1 ns of sign-off slack (828 in the tile,
397 in the block). The tile's constraints set no 0.5 ns slew limit, so its
count of nets over 0.5 ns is for comparison only. The tables below were written
by ``scripts/rc_compare.py tables``. Tile:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - WNS (ns)
     - Nets over 0.5 ns
     - Slew ratio, median
     - p10
     - p90
     - Slew error (ns)
     - Slack offset (ns)
     - Slack error (ns)
     - net_clk mean latency (ns)
   * - sign-off SPEF
     - 0.262
     - 3930
     - 1.000
     - 1.000
     - 1.000
     - 0.000
     - +0.000
     - 0.000
     - 1.770
   * - max-RC SPEF
     - 0.117
     - 4274
     - 1.037
     - 1.012
     - 1.062
     - 0.013
     - -0.075
     - 0.077
     - 1.757
   * - flow estimate, platform values
     - 0.313
     - 4210
     - 1.027
     - 0.951
     - 1.111
     - 0.023
     - -0.054
     - 0.096
     - 1.880
   * - flow estimate, proposed values
     - 0.259
     - 4095
     - 1.029
     - 0.954
     - 1.091
     - 0.020
     - -0.039
     - 0.074
     - 1.848
   * - placement estimate, platform values
     - 0.546
     - 1884
     - 0.915
     - 0.716
     - 0.994
     - 0.056
     - +0.264
     - 0.264
     - 1.582
   * - placement estimate, proposed values
     - -0.062
     - 4409
     - 1.052
     - 0.980
     - 1.116
     - 0.023
     - -0.094
     - 0.099
     - 1.578

Block:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - WNS (ns)
     - Nets over 0.5 ns
     - Slew ratio, median
     - p10
     - p90
     - Slew error (ns)
     - Slack offset (ns)
     - Slack error (ns)
     - net_clk mean latency (ns)
   * - sign-off SPEF
     - 0.290
     - 0
     - 1.000
     - 1.000
     - 1.000
     - 0.000
     - +0.000
     - 0.000
     - 4.035
   * - max-RC SPEF
     - 0.253
     - 1
     - 1.017
     - 0.955
     - 1.069
     - 0.008
     - -0.053
     - 0.059
     - 3.822
   * - flow estimate, platform values
     - 0.268
     - 6
     - 1.024
     - 0.935
     - 1.196
     - 0.017
     - -0.052
     - 0.060
     - 4.120
   * - flow estimate, proposed values
     - 0.271
     - 7
     - 1.004
     - 0.911
     - 1.076
     - 0.011
     - -0.013
     - 0.041
     - 3.757
   * - placement estimate, platform values
     - 0.288
     - 0
     - 0.979
     - 0.861
     - 1.060
     - 0.014
     - +0.026
     - 0.075
     - 3.860
   * - placement estimate, proposed values
     - 0.268
     - 0
     - 0.995
     - 0.885
     - 1.087
     - 0.014
     - -0.009
     - 0.068
     - 3.524

At global route the proposed values bring the block's slews to a median of
1.004 with the upper tail from 1.196 to 1.076, and its slack offset from
-0.052 to -0.013 ns. The tile moves less (slack offset -0.054 to -0.039 ns),
because its estimate already had about the sign-off's capacitance. The lower
tail does not improve, since the band nets above keep their per-layer price
(p10 0.935 to 0.911 in the block). At placement the tile's estimate was 0.26
ns optimistic with the platform's met1 signal wire and is 0.09 ns pessimistic
with the proposed one.

The worst 20 nets by sign-off slew and the worst 20 setup paths by sign-off
slack follow, with the routed length and layers from the sign-off's DEF. The
tile's list ends with the configuration path named above. Tables written by
``scripts/rc_compare.py tables``. Tile nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Routed (um)
     - Layers (um)
     - Slew, flow (ns)
     - Slew, proposed (ns)
     - Slew, sign-off (ns)
     - Slew, max-RC (ns)
   * - ``_04095_``
     - sky130_fd_sc_hd__and2_4
     - 767
     - met1 248, met2 228, met3 222, met4 69
     - 1.258
     - 1.212
     - 1.218
     - 1.286
   * - ``net4320``
     - sky130_fd_sc_hd__buf_2
     - 598
     - met1 46, met2 72, met3 191, met4 289
     - 0.648
     - 0.677
     - 1.215
     - 1.227
   * - ``net386``
     - sky130_fd_sc_hd__buf_2
     - 671
     - met1 97, met2 162, met3 107, met4 304
     - 1.025
     - 1.078
     - 1.194
     - 1.187
   * - ``_03434_``
     - sky130_fd_sc_hd__inv_1
     - 328
     - met1 125, met2 105, met3 53, met4 45
     - 0.891
     - 0.801
     - 1.185
     - 1.231
   * - ``_11957_``
     - sky130_fd_sc_hd__or2_4
     - 758
     - met1 179, met2 358, met3 68, met4 152
     - 1.247
     - 1.260
     - 1.170
     - 1.217
   * - ``_02711_``
     - sky130_fd_sc_hd__inv_4
     - 822
     - met1 175, met2 166, met3 386, met4 95
     - 1.169
     - 1.089
     - 1.157
     - 1.180
   * - ``_02663_``
     - sky130_fd_sc_hd__inv_2
     - 532
     - met1 196, met2 133, met3 123, met4 81
     - 1.233
     - 1.182
     - 1.135
     - 1.191
   * - ``_04092_``
     - sky130_fd_sc_hd__and4_4
     - 689
     - met1 308, met2 198, met3 168, met4 15
     - 1.285
     - 1.207
     - 1.129
     - 1.211
   * - ``_04090_``
     - sky130_fd_sc_hd__and2_4
     - 715
     - met1 245, met2 201, met3 256, met4 14
     - 1.202
     - 1.134
     - 1.123
     - 1.190
   * - ``scan_port_net_scan_in_3``
     - sky130_fd_sc_hd__buf_2
     - 580
     - met1 3, met2 140, met3 75, met4 362
     - 1.055
     - 1.109
     - 1.121
     - 1.114
   * - ``_12248_``
     - sky130_fd_sc_hd__a22oi_1
     - 133
     - met1 44, met2 57, met3 12, met4 21
     - 1.297
     - 1.268
     - 1.119
     - 1.239
   * - ``_09708_``
     - sky130_fd_sc_hd__and2b_4
     - 578
     - met1 81, met2 263, met3 66, met4 168
     - 1.211
     - 1.222
     - 1.117
     - 1.162
   * - ``_05214_``
     - sky130_fd_sc_hd__nand4_1
     - 117
     - met1 13, met2 16, met3 88
     - 1.070
     - 0.975
     - 1.113
     - 1.122
   * - ``net342``
     - sky130_fd_sc_hd__buf_2
     - 645
     - met1 101, met2 193, met3 73, met4 279
     - 1.119
     - 1.121
     - 1.112
     - 1.106
   * - ``net293``
     - sky130_fd_sc_hd__buf_2
     - 578
     - met1 48, met2 12, met3 91, met4 427
     - 1.042
     - 1.043
     - 1.107
     - 1.072
   * - ``_11958_``
     - sky130_fd_sc_hd__or2_4
     - 697
     - met1 132, met2 327, met3 58, met4 180
     - 1.350
     - 1.362
     - 1.103
     - 1.145
   * - ``_02987_``
     - sky130_fd_sc_hd__and2b_4
     - 584
     - met1 53, met2 339, met3 42, met4 150
     - 1.010
     - 1.057
     - 1.100
     - 1.133
   * - ``net364``
     - sky130_fd_sc_hd__buf_2
     - 612
     - met1 12, met2 201, met3 131, met4 268
     - 1.131
     - 1.159
     - 1.090
     - 1.093
   * - ``_04103_``
     - sky130_fd_sc_hd__and4_4
     - 624
     - met1 255, met2 147, met3 192, met4 30
     - 1.157
     - 1.104
     - 1.089
     - 1.159
   * - ``_02986_``
     - sky130_fd_sc_hd__and2b_4
     - 570
     - met1 42, met2 352, met3 45, met4 131
     - 1.026
     - 1.073
     - 1.088
     - 1.117

Tile paths:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack, flow (ns)
     - Slack, proposed (ns)
     - Slack, sign-off (ns)
     - Slack, max-RC (ns)
   * - ``u_crossbar.g_output[2].lane_data[28]$_DFF_P_/Q``
     - ``outer_y_tx_data[92]``
     - 0.557
     - 0.510
     - 0.262
     - 0.245
   * - ``g_ingress[1].u_ingress.u_fifo.rd_gray[0]$_DFFE_PP_/Q``
     - ``g_ingress[1].u_ingress.credit_count[9]$_DFF_P_/D``
     - 0.348
     - 0.260
     - 0.345
     - 0.117
   * - ``u_crossbar.g_output[21].lane_data[29]$_DFF_P_/Q``
     - ``egress_data[61]``
     - 0.549
     - 0.482
     - 0.383
     - 0.386
   * - ``u_crossbar.g_output[17].lane_data[5]$_DFF_P_/Q``
     - ``inner_y_tx_data[69]``
     - 0.717
     - 0.597
     - 0.425
     - 0.419
   * - ``u_crossbar.g_output[20].lane_data[19]$_DFF_P_/Q``
     - ``egress_data[19]``
     - 1.038
     - 0.985
     - 0.429
     - 0.395
   * - ``ingress_valid[0]``
     - ``g_ingress[0].u_ingress.u_fifo.memory[6][18]$_DFFE_PP_/D``
     - 0.430
     - 0.419
     - 0.452
     - 0.407
   * - ``ingress_valid[1]``
     - ``g_ingress[1].u_ingress.u_fifo.memory[5][4]$_DFFE_PP_/D``
     - 0.399
     - 0.405
     - 0.455
     - 0.393
   * - ``ingress_valid[1]``
     - ``g_ingress[1].u_ingress.u_fifo.memory[0][20]$_DFFE_PP_/D``
     - 0.443
     - 0.457
     - 0.460
     - 0.383
   * - ``ingress_valid[0]``
     - ``g_ingress[0].u_ingress.u_fifo.memory[6][11]$_DFFE_PP_/D``
     - 0.447
     - 0.431
     - 0.461
     - 0.415
   * - ``ingress_valid[0]``
     - ``g_ingress[0].u_ingress.u_fifo.memory[4][18]$_DFFE_PP_/D``
     - 0.414
     - 0.421
     - 0.462
     - 0.398
   * - ``ingress_valid[0]``
     - ``g_ingress[0].u_ingress.u_fifo.memory[6][9]$_DFFE_PP_/D``
     - 0.455
     - 0.439
     - 0.462
     - 0.422
   * - ``ingress_valid[0]``
     - ``g_ingress[0].u_ingress.u_fifo.memory[6][6]$_DFFE_PP_/D``
     - 0.462
     - 0.444
     - 0.463
     - 0.423
   * - ``ingress_valid[1]``
     - ``g_ingress[1].u_ingress.u_fifo.memory[0][7]$_DFFE_PP_/D``
     - 0.430
     - 0.437
     - 0.466
     - 0.396
   * - ``ingress_valid[0]``
     - ``g_ingress[0].u_ingress.u_fifo.memory[6][29]$_DFFE_PP_/D``
     - 0.460
     - 0.443
     - 0.467
     - 0.423
   * - ``ingress_valid[0]``
     - ``g_ingress[0].u_ingress.u_fifo.memory[6][31]$_DFFE_PP_/D``
     - 0.470
     - 0.458
     - 0.468
     - 0.434
   * - ``ingress_valid[0]``
     - ``g_ingress[0].u_ingress.u_fifo.memory[6][25]$_DFFE_PP_/D``
     - 0.465
     - 0.449
     - 0.470
     - 0.425
   * - ``ingress_valid[0]``
     - ``g_ingress[0].u_ingress.u_fifo.memory[6][2]$_DFFE_PP_/D``
     - 0.473
     - 0.464
     - 0.473
     - 0.443
   * - ``ingress_valid[0]``
     - ``g_ingress[0].u_ingress.u_fifo.memory[6][5]$_DFFE_PP_/D``
     - 0.463
     - 0.446
     - 0.473
     - 0.429
   * - ``ingress_valid[0]``
     - ``g_ingress[0].u_ingress.u_fifo.memory[2][2]$_DFFE_PP_/D``
     - 0.472
     - 0.450
     - 0.474
     - 0.413
   * - ``ingress_valid[0]``
     - ``g_ingress[0].u_ingress.u_fifo.memory[6][26]$_DFFE_PP_/D``
     - 0.474
     - 0.460
     - 0.475
     - 0.438
   * - ``u_registers.request_addr[3]$_DFF_P_/Q``
     - ``u_registers.select_index[71]$_DFFE_PP_/D``
     - 0.534
     - 0.623
     - 0.742
     - 0.505

Block nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Routed (um)
     - Layers (um)
     - Slew, flow (ns)
     - Slew, proposed (ns)
     - Slew, sign-off (ns)
     - Slew, max-RC (ns)
   * - ``g_buffer[4].u_buffer.pending[9]``
     - sky130_fd_sc_hd__sdfxtp_1
     - 100
     - met1 28, met2 14, met3 58
     - 0.477
     - 0.467
     - 0.496
     - 0.518
   * - ``_03714_``
     - sky130_fd_sc_hd__nor2_1
     - 23
     - met1 12, met2 11
     - 0.442
     - 0.446
     - 0.433
     - 0.459
   * - ``clknet_6_4__f_net_clk``
     - sky130_fd_sc_hd__clkbuf_16
     - 1221
     - met2 4, met3 154, met4 443, met5 620
     - 0.488
     - 0.395
     - 0.423
     - 0.394
   * - ``clknet_0_cluster_se_clk``
     - sky130_fd_sc_hd__buf_12
     - 1167
     - met3 104, met4 1063
     - 0.412
     - 0.377
     - 0.411
     - 0.366
   * - ``agent_ne_e_rx_credit[4]``
     - sky130_fd_sc_hd__buf_1
     - 30
     - met2 9, met3 20
     - 0.398
     - 0.391
     - 0.401
     - 0.405
   * - ``clknet_8_30__f_net_clk``
     - sky130_fd_sc_hd__buf_16
     - 1137
     - met2 2, met3 631, met4 504
     - 0.389
     - 0.322
     - 0.379
     - 0.346
   * - ``_05980_``
     - sky130_fd_sc_hd__a41o_4
     - 250
     - met4 2, met5 247
     - 0.298
     - 0.254
     - 0.377
     - 0.304
   * - ``clknet_1_0_0_net_clk``
     - sky130_fd_sc_hd__clkinv_8
     - 822
     - met2 3, met3 602, met4 217
     - 0.372
     - 0.307
     - 0.373
     - 0.323
   * - ``agent_se_s_rx_data[111]``
     - -
     - 345
     - met2 40, met3 15, met4 287, met5 2
     - 0.287
     - 0.317
     - 0.373
     - 0.345
   * - ``net20393``
     - sky130_fd_sc_hd__clkbuf_2
     - 190
     - met3 2, met4 188
     - 0.293
     - 0.321
     - 0.370
     - 0.356
   * - ``clknet_6_7_0_net_clk``
     - sky130_fd_sc_hd__buf_16
     - 1208
     - met3 496, met4 712
     - 0.387
     - 0.331
     - 0.369
     - 0.351
   * - ``agent_sw_w_tx_data[142]``
     - sky130_fd_sc_hd__buf_1
     - 30
     - met1 28, met2 2
     - 0.379
     - 0.371
     - 0.367
     - 0.369
   * - ``_02487_``
     - sky130_fd_sc_hd__a2111oi_4
     - 4
     - met1 1, met2 3
     - 0.365
     - 0.365
     - 0.366
     - 0.371
   * - ``net_clk``
     - -
     - 231
     - met1 1, met2 1, met3 88, met4 141
     - 0.345
     - 0.320
     - 0.364
     - 0.343
   * - ``_02687_``
     - sky130_fd_sc_hd__a2111oi_4
     - 3
     - met2 2
     - 0.367
     - 0.367
     - 0.363
     - 0.369
   * - ``clknet_8_0__f_net_clk``
     - sky130_fd_sc_hd__buf_12
     - 826
     - met2 2, met3 233, met4 591
     - 0.401
     - 0.357
     - 0.363
     - 0.323
   * - ``net10534``
     - sky130_fd_sc_hd__inv_8
     - 390
     - met2 6, met3 1, met4 19, met5 364
     - 0.263
     - 0.234
     - 0.362
     - 0.335
   * - ``clknet_0__02220_``
     - sky130_fd_sc_hd__inv_6
     - 310
     - met2 1, met4 44, met5 264
     - 0.282
     - 0.247
     - 0.358
     - 0.327
   * - ``agent_ne_e_tx_data[154]``
     - sky130_fd_sc_hd__buf_1
     - 24
     - met1 21, met2 3
     - 0.391
     - 0.368
     - 0.357
     - 0.364
   * - ``agent_nw_w_tx_data[154]``
     - sky130_fd_sc_hd__buf_1
     - 27
     - met1 21, met2 6
     - 0.396
     - 0.375
     - 0.357
     - 0.367

Block paths:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack, flow (ns)
     - Slack, proposed (ns)
     - Slack, sign-off (ns)
     - Slack, max-RC (ns)
   * - ``net_rst_n``
     - ``u_net_reset_sync.u_sync.first_stage$_DFF_P_/D``
     - 0.268
     - 0.617
     - 0.290
     - 0.513
   * - ``g_buffer[0].u_buffer.arrival_valid$_DFF_P_/Q``
     - ``g_buffer[0].u_buffer.pending[9]$_DFFE_PP_/D``
     - 0.409
     - 0.391
     - 0.291
     - 0.253
   * - ``g_buffer[6].u_fifo.rd_binary[0]$_DFFE_PP_/Q``
     - ``cluster_sw_out_data[19]``
     - 0.460
     - 0.503
     - 0.322
     - 0.375
   * - ``u_tile_sw/ingress_ready[1]``
     - ``cluster_sw_in_ready[1]``
     - 0.305
     - 0.271
     - 0.333
     - 0.330
   * - ``g_buffer[7].u_fifo.rd_binary[2]$_DFFE_PP_/Q``
     - ``cluster_sw_out_data[61]``
     - 0.427
     - 0.400
     - 0.345
     - 0.363
   * - ``g_buffer[2].u_buffer.arrival_valid$_DFF_P_/Q``
     - ``g_buffer[2].u_buffer.pending[9]$_DFFE_PP_/D``
     - 0.313
     - 0.406
     - 0.366
     - 0.362
   * - ``g_buffer[4].u_buffer.arrival_valid$_DFF_P_/Q``
     - ``g_buffer[4].u_buffer.pending[9]$_DFFE_PP_/D``
     - 0.294
     - 0.324
     - 0.371
     - 0.307
   * - ``g_buffer[3].u_fifo.rd_binary[0]$_DFFE_PP_/Q``
     - ``cluster_ne_out_data[52]``
     - 0.342
     - 0.347
     - 0.391
     - 0.377
   * - ``g_buffer[4].u_buffer.arrival_valid$_DFF_P_/Q``
     - ``g_buffer[4].u_buffer.pending[8]$_DFFE_PP_/D``
     - 0.315
     - 0.343
     - 0.395
     - 0.327
   * - ``g_buffer[2].u_buffer.arrival_valid$_DFF_P_/Q``
     - ``g_buffer[2].u_buffer.pending[8]$_DFFE_PP_/D``
     - 0.358
     - 0.451
     - 0.401
     - 0.399
   * - ``u_tile_ne/ingress_ready[1]``
     - ``cluster_ne_in_ready[1]``
     - 0.457
     - 0.464
     - 0.402
     - 0.422
   * - ``g_buffer[3].u_fifo.rd_binary[0]$_DFFE_PP_/Q``
     - ``cluster_ne_out_data[58]``
     - 0.415
     - 0.417
     - 0.404
     - 0.373
   * - ``g_buffer[0].u_fifo.u_rd_gray_sync.q[3]$_DFF_P_/Q``
     - ``g_buffer[0].u_buffer.level[8]$_DFFE_PP_/D``
     - 0.390
     - 0.379
     - 0.408
     - 0.254
   * - ``g_buffer[7].u_fifo.rd_binary[1]$_DFFE_PP_/Q``
     - ``cluster_sw_out_data[45]``
     - 0.455
     - 0.463
     - 0.409
     - 0.400
   * - ``g_buffer[2].u_buffer.arrival_valid$_DFF_P_/Q``
     - ``g_buffer[2].u_buffer.pending[7]$_DFFE_PP_/D``
     - 0.378
     - 0.470
     - 0.412
     - 0.413
   * - ``g_buffer[0].u_fifo.u_rd_gray_sync.q[3]$_DFF_P_/Q``
     - ``g_buffer[0].u_buffer.level[6]$_DFFE_PP_/D``
     - 0.394
     - 0.385
     - 0.413
     - 0.260
   * - ``g_buffer[7].u_fifo.rd_binary[2]$_DFFE_PP_/Q``
     - ``cluster_sw_out_data[54]``
     - 0.396
     - 0.428
     - 0.420
     - 0.387
   * - ``u_tile_sw/ingress_ready[0]``
     - ``cluster_sw_in_ready[0]``
     - 0.412
     - 0.418
     - 0.426
     - 0.420
   * - ``g_buffer[1].u_fifo.rd_binary[1]$_DFFE_PP_/Q``
     - ``cluster_nw_out_data[43]``
     - 0.493
     - 0.551
     - 0.427
     - 0.447
   * - ``g_buffer[4].u_fifo.rd_binary[3]$_DFFE_PP_/Q``
     - ``cluster_se_out_data[10]``
     - 0.415
     - 0.412
     - 0.434
     - 0.407

Layouts with the fitted values
------------------------------

The layouts were run with an earlier fit, which the block's flow now uses
(``flow/wire_rc.tcl``). It differs from the final one above in two ways. Each
layer's resistance is the fitted value per um of global route (for the block
met1 0.921, met2 0.888, met3 0.867, met4 0.651 ohm/um at the slow corner),
which carries the router's moves between layers, and the fast corner has its
own minimum-RC values, so the router uses its scaled capacitance model. The
cut resistances and the per-um capacitance are as above. Each run was judged
with the sign-off's ``corners``, ``parasitics``, ``slack``, ``clocks``,
``electrical``, ``sdc`` and ``constrained`` checks (the block also
``antenna``) and with flat timing. Buffers are those that repair inserted for
slew at placement and after global routing, and cell area and power are the
flow's final report (power vectorless, so for comparison only).

.. list-table::
   :header-rows: 1

   * - Run
     - Wire values, margins
     - Slew buffers
     - Cell area (um2)
     - Power (mW)
     - Worst slew (ns)
     - Setup, sign-off (ns)
     - Hold, sign-off (ns)
     - Setup, flat (ns)
     - Hold, flat (ns)
     - Electrical
   * - tile, e0ed795
     - platform, setup 0.2 ns
     - 397
     - 216,732
     - 34.9
     - 1.217
     - +0.345
     - +0.144
     - +0.117
     - +0.144
     - pass
   * - tile, run T1
     - fitted, setup 0.1 ns
     - 557
     - not kept
     - not kept
     - 1.503
     - +0.151
     - +0.119
     - -0.055
     - +0.123
     - fail: slew over 1.5 ns, 2 ports without buffer
   * - tile, run T2
     - fitted, setup 0.2 ns
     - 557
     - 220,244
     - 36.3
     - 1.324
     - +0.150
     - +0.101
     - +0.015
     - +0.105
     - fail: 2 ports without buffer
   * - block, e0ed795
     - platform, slew 40%, setup 0.3 ns
     - 2,925 and 1,511
     - 432,089
     - 111.5
     - 0.311
     - +0.291
     - +0.056
     - +0.117
     - +0.056
     - pass
   * - block, run B1
     - fitted, slew 15%, setup 0.1 ns
     - 877 and 6
     - 427,381
     - 112.7
     - 0.328
     - +0.300
     - +0.053
     - +0.117
     - +0.054
     - pass

The block run B1 also wrote the tile's slow and fast views from the kit's
maximum- and minimum-RC extraction in place of the flow's typical one, and was
laid out against the tile of e0ed795. Its worst flat setup path is inside a
tile, so that figure is the tile's. Slews stay at 0.33 ns at most against the
limit of 0.5 ns with 15% to spare in place of 40%, because the fitted
capacitance already carries most of what the bands add. Repair inserted 3,553
fewer slew buffers, and setup and hold at the sign-off and in flat timing
moved by 9 ps at most. The block takes these values and margins.

In the tile the fitted values did not help. The flow's estimate at global
route read +0.368 ns for T1, where its final extraction read -0.028 ns and
flat timing -0.055 ns. The worst path runs from a select register through the
crossbar multiplexers, whose nets the detailed router lays longer than the
global route in the crowded crossbar, and no value per layer follows that.
With the margin of 0.2 ns (T2) flat timing kept only +0.015 ns, against
+0.117 ns with the platform's values, and in both runs repair removed the
buffers of two ports (``inner_x_rx_data[29]``, ``outer_x_tx_credit[1]``), which
the sign-off fails. The tile therefore keeps the platform's values and its
margin of 0.2 ns, whose basis is the gap between flat timing's extraction and
the sign-off's on the configuration and crossbar paths (0.15 to 0.24 ns above).

Running the comparison
----------------------

``scripts/rc_compare.tcl`` runs in the router (``$OPENROAD_EXE -exit
scripts/rc_compare.tcl``) and takes its inputs from the environment. It times
one set of parasitics per run and writes a report (``RC_OUT``) with the worst
slack, the clock arrival at the registers, the chosen nets and paths, and two
files beside it with every net's worst slew (``.slews``) and the worst slack of
up to 2,000 endpoints per path group (``.ends``). A missing input ends the run
with ``rc_compare: FAIL`` and exit code 1.

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``RC_TOP``
     - level (``noc_tile`` or ``carnelian_noc``)
   * - ``RC_DATABASE``
     - layout (``5_1_grt.odb`` for estimates, ``6_final.odb`` for a SPEF)
   * - ``RC_LIBERTY_SLOW``, ``RC_LIBERTY_FAST``
     - Liberty files of each corner (an empty fast list times the slow corner
       alone, as the sign-off does)
   * - ``RC_SDC``
     - constraints
   * - ``RC_PARASITICS``
     - a SPEF file, ``estimate`` (global route) or ``placement``
   * - ``RC_WIRES``
     - wire values sourced before an estimate
   * - ``RC_SELECT``
     - an earlier report whose nets and paths are timed again (without it the
       run picks the worst ``RC_COUNT``, 20, nets by slew and setup paths by
       slack)
   * - ``RC_PATHS``
     - further start and end pins to time
   * - ``RC_WRITE_SDC``, ``RC_ESTIMATE_SPEF``
     - write the constraints as read, and the estimate as SPEF
   * - ``RC_OUT``
     - report

The sign-off SPEF was timed first at the slow corner alone, writing its
constraints. The flat SPEF was timed the same way with the reference report as
``RC_SELECT``. The four estimates (global route and placement, platform and
proposed values) read the constraints that the sign-off run wrote, so that
their port budgets count from the same registers, and defined both corners,
which the wire values need. ``scripts/rc_compare.py`` made the rest:
``units`` wrote the unit-priced wire files, ``layers`` and ``estimate`` the
fits, and ``layer-table``, ``nets`` and ``tables`` the tables of this record.

Not checked
-----------

- Hold and the fast corner were not timed. The fast corner keeps the slow
  values, which put 1.16 to 1.30 times the capacitance that the minimum-RC
  extraction gives on its wires (the platform's values 1.3 to 1.4 times).
- No layout was run with the final fit, only with the earlier one in section
  Layouts with the fitted values.
- At global route the proposed values put the block's mean ``net_clk``
  arrival 0.28 ns earlier than the sign-off SPEF (the platform's 0.09 ns
  later), because clock trunks share the layer values, whose capacitance was
  fitted to signal nets. Paths between the block and the tiles, whose
  arrival comes from the abstract, move with it.
- The sign-off's own timing engine was not run. Port paths can read about
  0.10 ns less here, as said above.
- The 33799bd layout of the 0.798 ns net was not at hand. li1 and the tile's
  met5 carry no signal to fit, and the block's via4 (889 cuts) fits 33% high.
- The runs T1, T2 and B1 were judged by the sign-off checks named above, not
  by a whole sign-off; the block's whole sign-off with its new values is in
  the record of the release run.

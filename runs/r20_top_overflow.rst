Top overflow after timing repair
================================

The top's global route stage routes, repairs timing on the global routes and
routes again, and ``reports/5_3_grt_congestion.rpt`` stands exactly when that
last route leaves a gcell edge over its adjusted capacity (20% off every
layer). Release 1.4 asks for no such edge at either revision at either grade.
On the builds of the day, with the flow at commit 6c02e0b, the base top at
850 MHz left 10 edges over by one track each, the drop 1, the base at 1 GHz 1
and the drop at 1 GHz 3. These runs found three causes and took three
changes, in commits 1854334, 7418a37 and 582c54b. Every run started from the
top's floorplan on the working build, with 4 threads and two runs side by
side, and stopped after the global route stage. The slices were not built
again: make was given their timing and abstract views as up to date (``-o``).

Cause
-----

A script kept with the build lists, for each edge of the congestion report,
the nets through it with their drivers and loads, traces each net through
repair buffers to its first and last named cell, and counts the tracks of
the edge's gcell that slices, supply straps and cells leave free on M2, M4 and
M6. Three kinds of edge came out.

At the base top at 850 MHz all 10 edges lay at x = 378.5 to 380.8 um, in the
spine's first rows beside the north-east corner of ``u_slice2`` and the
south-east corner of ``u_slice6``, just west of the spine's edge bands. Their
nets were the output buses of those slices on their way to ``g_east[2]`` and
``g_east[6]``:

.. code-block:: text

   == Horizontal edge of gcell (379.6200, 79.8000) - (380.1900, 80.3700): capacity 28, usage 29
     _10077_ SIGNAL
       driver: u_slice2/out_data[4] bin_slice (381.441, 62.556)
       loads (1): rebuffer2498/A BUFx2_ASAP7_75t_R (377.064, 83.295)
       to: g_east\[2\].u_east.g_entry\[0\] x1 (518.319, 58.185); ...

After placement, the first buffer behind 130 of the 140 data pins of
``u_slice2`` and behind all 140 of ``u_slice6`` stood within 10 um west of the
slice's east edge, against about half for ``u_slice0`` and ``u_slice1``. The
bands were kept through repair and
legalization in the placement stage, so every buffer that repair put at the
mouth of the channel went west of the band's end at x = 381.5 um. Each of
those wires ran up the channel, west along the slice's edge to its buffer and
back east, and crossed the same gcells twice.

The drop's edge lay at (390.45, 110.58) um, with a capacity of 9: a pair of
M6 supply straps took all 9 M6 tracks of the gcell and cells and rails took
11 of the 15 on M2. Its nets were local wires of the entry registers of
``g_east[5]``, packed into a row along the north band's inner edge. The
density map shows such rows of 100% along both inner edges from x = 381 to
440 um.

The third kind, the one of release 1.2's drop, lies at the north-east corner
of ``u_slice3`` (and the south-east corner of ``u_slice7``), at x = 503.9 to
505.0 um, where about 440 wires turn from each spine edge into the east
column: the buses of ``g_east[0]`` and ``g_east[1]`` to their raster ports,
the output bus of ``u_slice2`` to ``g_east[2]``, and the like. Counting the
global routes across x = 504.45 um by gcell row, the rows below y = 86 um
carried 259 wires at the base and 244 at the drop of overflow-0, each of the
lowest rows within two tracks of its capacity, and the spine's middle far
fewer. The lowest row, y = 79.23 to 79.80 um, holds 16 tracks against 28,
because the slice's core edge (y = 79.404 um) closes the tracks below it on
M2, M4 and M6. Of the 311 wires through the rows up to y = 88 um at the drop,
255 were driven by repair buffers, most of them at x = 450 to 500 um and
y = 82 to 93 um. A wire from such a buffer to a load south of the spine can
only take the rows below its driver without a detour, so the bottom rows
filled up. The router then stops once every edge over its adjusted capacity
still has free tracks:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Runs
----

Setup is the worst slack at SS and hold the worst at FF, both of the stage's
report on global route parasitics, in ps. Wire length is the global route's,
in um.

.. list-table::
   :header-rows: 1

   * - Run
     - Top
     - Change
     - Edges over
     - Setup
     - Hold
     - Wire length
   * - overflow-0
     - base, drop
     - none (the builds of the day)
     - 10, 1
     - +79.6, -2.1
     - +15.3, +13.6
     - 648,419, 662,271
   * - overflow-0
     - base, drop at 1 GHz
     - none
     - 1, 3
     - +17.8, -28.0
     - +9.1, +9.8
     - 664,659, 662,303
   * - overflow-1
     - base, drop
     - bands from x = 393.5 um, which leaves the channel's mouth open
     - 3, 1
     - +60.1, +74.5
     - +15.8, +16.4
     - 656,334, 647,758
   * - overflow-2
     - base, drop
     - bands taken off after global placement
     - 1, 3
     - +58.7, +57.3
     - +15.6, +18.8
     - 641,784, 635,398
   * - overflow-3
     - base, drop
     - overflow-2, and hard keep-outs from x = 455 to 505.6 um, 9.5 um deep at
       each spine edge, put back for the global route stage's last
       legalization
     - 2, 0
     - +36.7, +53.9
     - +6.3, +16.8
     - 642,481, 649,206
   * - overflow-4
     - base, drop
     - keep-outs to x = 510 um
     - 0, 0
     - +46.0, +53.5
     - +16.4, +11.5
     - 642,457, 644,586
   * - overflow-4
     - base, drop at 1 GHz
     - as above
     - 4, 3
     - -1.9, -40.2
     - -1.4, -4.6
     - 666,554, 659,823
   * - overflow-5
     - all four
     - overflow-4, and a target density of 0.50 (0.60 before)
     - 0, 0, 0, 0
     - +81.8, +58.0, -16.1, +10.1
     - +18.1, +16.7, -1.1, +9.4
     - 654,770, 659,542, 669,496, 670,799
   * - overflow-6
     - all four
     - overflow-5, and the global route stage moves the cells out of the
       keep-outs before its first route
     - 0, 0, 0, 0
     - +84.3, +57.4, -14.9, +12.2
     - +18.2, +17.4, +9.2, +10.3
     - 654,213, 659,457, 668,967, 669,357

In overflow-1 the band's west end simply moved: the logic of ``g_east[5]``
and the bus of ``g_east[4]`` packed at x = 385 to 393 um west of it, and 3
edges went over there. Overflow-2 cleared the edges at ``u_slice2``'s corner
and at the bands' inner edges at both tops, and every edge left lay at
``u_slice3``'s corner. At the global route stage of overflow-5, the first
buffer behind 94 of ``u_slice2``'s 140 data pins stands over the channel's
mouth and behind 21 over the slice, against 25 and 100 in overflow-0.

The keep-outs of overflow-3 lifted the buses' last repeaters to y = 90 um,
but those that wanted the corner itself went to the first sites east of it,
at x = 506.5 um, and their wires down the east column filled its west edge
(2 vertical edges at x = 506.2 and 507.3 um). Reaching 4.4 um into the
column (overflow-4) cleared both tops at 850 MHz. In overflow-5 the rows
below y = 86 um at x = 504.45 um carry 228 wires at the base and 213 at the
drop, against 259 and 244 in overflow-0.

At 1 GHz, overflow-4 left edges on the entry registers of ``g_east[1]``,
``g_east[0]`` and ``g_east[4]`` and the issue stage's broadcast copies, at
56% to 70% cell density in a 3 um square, with buses passing over them. A
target density of 0.50 (overflow-5) cleared all four tops. In overflow-3 to
overflow-5 the keep-outs were put back only for the last legalization of the
global route stage. The clock tree stage's repair had left 263 repair
buffers, 8 clock buffers and 32 other cells in them at the base at 1 GHz, and
moving those after the hold repair left
-1.1 ps of hold at FF in the base at 1 GHz, on scan links inside
``g_entry`` of ``g_east[2]`` with 49 ps of clock skew. Overflow-6 moves them
before the stage's first route, and that hold is back to +9.2 ps.

Routing trials
--------------

On the databases of overflow-3, the stage's last route was run again alone
with the same settings. It gave the stage's own result (2 edges at the base,
none at the drop), and with these changes:

.. list-table::
   :header-rows: 1

   * - Change to the route alone
     - Base
     - Drop
   * - all capacity off M2, M4 and M6 from y = 79.0 um to each south slice's
       north edge, and from each north slice's south edge to y = 126.9 um
     - 1 edge, at (266.76, 84.93) um
     - 0
   * - as above, and off M3, M5 and M7 in the east margin of ``u_slice3``
       and ``u_slice7``
     - 2 edges, at (393.87, 80.94) and (505.59, 79.80) um
     - 0
   * - 22% off every layer
     - 2 edges
     - 0
   * - 25% off every layer
     - 1 edge
     - 3 edges

Taking the half-blocked rows and the slices' margins from the router moved
the edges along the spine and did not clear them. Earlier trials of the same
kind, on a run of overflow-2 that was discarded because it had taken the
slice's pin channels off with the bands and built the slice again, gave the
same. In those trials an adjustment of 0 in the margins did not give back the
20% reserve there but cut those gcells to 3 tracks.

The same repeated route on the databases of overflow-5 left no edge over at
any of the four tops with 22% off every layer. With 25% off, only the base at
1 GHz left one edge.

Taken
-----

Overflow-6 was taken, in three commits: the bands for global placement alone
(1854334), the corner keep-outs (7418a37) and the target density of 0.50
(582c54b). Each takes out one cause, and together they leave no edge over at
any of the four tops. The flow at 582c54b was run once more at all four tops
and gave overflow-6's figures exactly.

.. list-table::
   :header-rows: 1

   * - Top
     - Edges over, before and after
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
     - Wire length
     - Cell area (um2)
   * - base, 850 MHz
     - 10, 0
     - +79.6, +84.3
     - +50.9, +41.6
     - +267.3, +263.8
     - +15.3, +18.2
     - 648,419, 654,213
     - 6,145, 6,227
   * - drop, 850 MHz
     - 1, 0
     - -2.1, +57.4
     - +41.8, +33.9
     - +274.0, +251.0
     - +13.6, +17.4
     - 662,271, 659,457
     - 6,232, 6,234
   * - base, 1 GHz
     - 1, 0
     - +17.8, -14.9
     - +34.5, +21.1
     - +168.0, +168.1
     - +9.1, +9.2
     - 664,659, 668,967
     - 6,155, 6,332
   * - drop, 1 GHz
     - 3, 0
     - -28.0, +12.2
     - +25.0, +21.4
     - +127.7, +171.1
     - +9.8, +10.3
     - 662,303, 669,357
     - 6,229, 6,209

Slack is the worst of ``core_clk`` and ``hclk`` in ps, and the cell area
leaves out taps. The base at 1 GHz now misses setup at this stage, on
``rast2_ready`` into ``g_east[2].u_east.held_data[47]``: the path carries six
hold buffers, and the register's clock arrives 47 ps before the mean arrival
from which the port's delay counts. That is the ready path that already
limits this grade, and it moves with the clock tree. Its drop, which missed
by 28.0 ps on ``g_east[0]``'s raster bus, now meets.

The floorplan check of the stitched top passed at all four tops (60 checks
each), with the spares clear of the keep-outs.

Not run
-------

None of the four tops was routed in detail, finished or signed off with the
new flow, and neither was flat timing, so the rows of release 1.2's overflow
in ``signoff/pending`` stay until a release build shows the route clean. The
slices were not rebuilt, and the flow's changes do not reach them. The maps in
``doc/images`` are still those of top-route-12. The ready path of the base at
1 GHz was not worked on.

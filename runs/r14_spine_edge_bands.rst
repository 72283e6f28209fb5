Spine edge bands: the top's global route without overflow
=========================================================

After top-route-9 (``r11_top_congestion_and_ir.rst``) the top's global route
after timing repair still left 11 tracks of overflow on 9 gcell edges in the
base and 6 in the drop, at the corners of ``u_slice3`` and ``u_slice7``. The
drop's target is no overflow. These runs found why and took one change, the
spine's edge bands, in commit a1b2fce. Every run below started from the
floorplan on the working build, with 4 threads, and went as far as the global
route (about 5 minutes) unless it says otherwise.

Cause
-----

The base at commit e962832 was rebuilt to the global route first, and gave
the same 11 tracks on 9 edges as top-route-9. Every edge was horizontal and
lay at the spine's south edge over ``u_slice3`` (x = 391, 450 and 504 um, y
= 79 to 90 um), and two at x = 401 um, y = 120 um. A script that lists the
driver and loads of each net through an edge showed the same kind of net
every time: a repair buffer in the spine, 1 to 3 um above ``u_slice3``,
driving the entry registers of ``g_east[2]`` in the east column (x = 507 to
520 um, y = 54 to 79 um) or an output buffer at the east edge. Traced back,
those buffers carry the output bus of ``u_slice2``, which leaves the slice's
north edge at x = 379 um, on the straight line to its east stage. In a band
12 um high above ``u_slice3`` (x = 381.5 to 506 um, y = 80.5 to 92 um) the
stage had 2,814 cells: 904 repair buffers, 665 gates, 550 flops of the east
stages and 344 hold buffers, about a third of the band's area, while the
spine's middle (y = 95 to 110 um) held almost nothing. Every wire of those
buses thus ran along the slice's edge and turned into the east column at the
slice's corner.

Routing the stage's database globally again with ``-congestion_iterations``
of 50 and of 200 ended at the same round, with 6 tracks on 6 edges: the
router stops once every edge over its adjusted capacity still has free
tracks (the 20% reserve for the detailed router), so more rounds do not
help.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Change from e962832
     - Overflow after repair
     - Wire length at global route (um)
   * - top-route-12
     - base
     - bands of 30% density over the spine's south and north edges beside
       ``u_slice3`` and ``u_slice7`` (x = 381.5 to 506 um, y = 80.5 to 92 and
       114 to 125.5 um), during placement
     - 0
     - 650,601 (650,572 before)
   * - drop-top-route-3
     - drop
     - as top-route-12
     - 1 track on 1 edge
     - 643,283
   * - drop-top-route-4
     - drop
     - bands of 20%
     - 1 track on 1 edge
     - 649,448
   * - drop-top-route-5
     - drop
     - bands of 30% from x = 365 um, over ``u_slice2``'s pins too
     - 1 track on 1 edge
     - 646,184
   * - drop-top-route-6
     - drop
     - bands of 20%, and 50% in the east column beside the slices' corners
       (y = 72 to 88 and 117.5 to 134 um)
     - 2 tracks on 2 edges
     - 665,333
   * - drop-top-route-7
     - drop
     - bands of 30%, and the east column's corners as in drop-top-route-6
     - 1 track on 1 edge
     - 659,074
   * - drop-top-route-8
     - drop
     - bands of 30% kept through the clock tree's and the global route's
       repair, taken off before the placement check
     - 1 track on 1 edge
     - 655,646
   * - top-route-13
     - base
     - as drop-top-route-8
     - 1 track on 1 edge
     - 659,631

The partial blockages hold the placer and the legalizer: after placement the
south band of top-route-12 held 158 cells, 120 of them taps. The clock tree
stage takes every blockage off, as it did for the slice's pin channels, and
its repair and the global route's then put buffers into the band again: 640
cells at the global route in top-route-12 (2,814 before), 430 of them repair
buffers, and 561 in drop-top-route-7. Keeping the bands to the end of the
global route's repair (drop-top-route-8 and top-route-13) left 174 and 155
cells in the band, but the cells then stood in a row along the bands' inner edge,
the wire length grew by 1.4% and one track of overflow moved to
``u_slice2``'s north-east corner in the base. Making the east column's
corners sparse pushed the east stages' registers away from their pins and
lengthened the wires by 2 to 3%.

Top-route-12 was taken: it clears the base and keeps the wire length of
top-route-9, and it is the smallest change. In the drop the one edge left
lies at (503.9, 79.2) to (504.5, 79.8) um, inside ``u_slice3``'s outline at
its north-east corner: the slice's core edge (y = 79.40 um) crosses the
gcell, so its capacity is 16 tracks against 28 in the row above, and it
carries 17. Its nets are those of ``g_east[2]`` turning from the spine into
the east column, as before. Why the drop keeps this track where the base
has none was not found: both stages carry 140-bit entries, and the drop's
placement differs from the base's everywhere, since its netlist does. The
detailed router clears it.

The router writes ``reports/5_3_grt_congestion.rpt`` only when some edge is
over capacity, so in a build folder that an earlier run used, the old report
stays beside a clean route. The working build's report from before the
bands was deleted by hand; a clean build has none. Since release 1.0.1 the
stage deletes it before it routes.

Routed
------

Top-route-12 and drop-top-route-3 were taken to GDS on the working build:
both routed with 0 wiring faults and 0 router rule markers. The flow's
extracted timing and the project's flat timing (``make flat-timing``, both
levels, in the router) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (top-route-12)
     - Drop (drop-top-route-3)
   * - Setup at SS, top's own paths (flow)
     - +48.5 ps
     - +44.4 ps
   * - Hold at FF, top's own paths (flow)
     - +16.6 ps
     - +2.6 ps
   * - Flat setup / hold at SS
     - +51.8 / +39.2 ps
     - +59.8 / +6.9 ps
   * - Flat setup / hold at FF
     - +282.2 / +10.6 ps
     - +301.6 / +2.6 ps

The drop's closest hold path is a scan link at the top, from
``u_counters.pair_seen[2]`` to ``u_issue.g_copy[2].copy_prim[5]``, with 34
ps of clock skew between them; it meets with the 8 ps of hold uncertainty
in hand, by 2.6 ps. The global route stage repairs hold with 20 ps of
margin, and this link lost the rest in legalization and routing.

The sign-off's placement and routing checks on the base top (run
signoff-top-7, ``--only placement,routing``) passed and gave 6,136.2 um2 of
standard cells, 2.5% more than the recorded 5,985.95 and so beyond the
record's 2%, and 563,944 um of wire against the recorded 562,620. The
placement check with ``--record`` on each top (signoff-top-8 and
signoff-drop-top-2) wrote 6,136.2 um2 for the base and 6,166.1 um2 for the
drop (6,145.15 before) to ``runs/signoff.csv`` (commit 929d775).
The base top's whole sign-off with the release bars on a clean checkout of
929d775 then failed only ``record``: setup slack 51.2 ps against the
recorded 76.7 ps, beyond the 23.5 ps (2% of the period) that the record
allows. The slack check with ``--record`` on each top of the working build
(signoff-top-9 and signoff-drop-top-3) gave 51.2 ps of setup and 15.2 ps of
hold in the base, and 47.1 ps and 8.4 ps in the drop (122.9 ps and 13.8 ps
before), and wrote them to ``runs/signoff.csv`` (commit e171f8b).

In both tops the closest setup paths now run from a raster port's
``rastN_ready`` input into the ``buffer_count`` register of its east stage
(``rast3_ready`` in the base, ``rast6_ready`` in the drop). The input counts
from the mean clock arrival, 424 ps, while the register's clock arrives 65
ps earlier, and hold repair put three buffers, 85 ps, on the input for the
same reason. The bands moved these stages' registers, and so their leaves of
the clock tree. The paths meet with the 35 ps of uncertainty in hand.

The release of every level is recorded in ``r13_release.rst``.

Maps
----

``doc/images/kingfisher_bin_density.png`` and
``kingfisher_bin_congestion.png`` are redrawn from top-route-12 by ``make
maps-kingfisher_bin``. The bands show as two low strips along the spine's
edges in its east quarter, with the east stages' logic in rows at their
inner edges (y = 92 to 96 and 110 to 114 um).

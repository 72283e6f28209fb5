Top congestion in the west column and drop at the slice centres
===============================================================

The base top was signed off in signoff-top-4 with two margins open. Its
global route after timing repair left 1,321 tracks of overflow on 1,110 gcell
edges, all in the west column between y = 120 and 140 um, which only the
detailed router cleared. Its static drop was 1.95% of the top's 2.2% share.
Runs top-route-7 to top-route-11 worked on the first, and the M7 grid of
top-route-9 on the second. Each run went as far as the global route, about
four minutes from the floorplan. Top-route-9 was taken, routed and signed off
as signoff-top-5.

Congestion
----------

The overflow edges of top-route-5 carry the broadcast copy of column 0, which
turns north into the west pins of ``u_slice4`` (y = 127.6 to 150.6 um), and
the register file's counter registers. The register file's region held all of
``u_regfile`` in the west column from the spine to the north edge, so its 416
counter registers sat against the spine and the counters' snapshot bus ran
north through the pin band to them. A script that counts, for a box, the nets
with pins inside and outside it found the second cause in top-route-7: 931
nets of ``u_counters`` crossed the edge of the region, because synthesis names
only the registers, and the counters' logic, named by number, stayed outside
the region that held their registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Region
     - Overflow after repair
   * - top-route-5
     - ``u_regfile`` from the spine north
     - 1,321 tracks on 1,110 edges
   * - top-route-7
     - ``u_regfile`` and ``u_counters`` by name, north of the pin band
     - stopped: GRT-0116, 1,878 nets across the region's edge for 1,352
       tracks
   * - top-route-8
     - ``u_regfile`` and ``u_counters`` and every gate that feeds only them,
       from the spine north
     - 19 tracks on 19 edges, tightest at (16.0, 124.3)
   * - top-route-9
     - the AHB side of ``u_regfile`` without ``counter_value``, with its
       gates, 2 um north of the pin band
     - 11 tracks on 9 edges, none in the west column
   * - top-route-10
     - as top-route-9, M4 kept 10% in reserve in place of 20%
     - 8 tracks, not taken
   * - top-route-11
     - as top-route-9, and the eight east stages in the east column
     - stopped: GRT-0116, 10,555 cells for a 25 um column

Top-route-9 keeps only the AHB side of the register file in the region, north
of the pin band. The counter registers of the register file are left free, so
the placer puts them beside the counters and the read multiplexer with them,
and only the 32 bits of read data and the AHB control cross the pin band. A
gate joins a region when every load of its outputs is a member, round by
round, so the region also takes the register file's logic.

.. image:: ../doc/images/kingfisher_bin_west_overflow_before.png
   :width: 35%

.. image:: ../doc/images/kingfisher_bin_west_overflow.png
   :width: 35%

The maps show the west column from y = 60 um to the north edge, with each
overflowing gcell edge of the final global route in colour (red at three
tracks, white above), before (top-route-5, from ``make signoff`` at 6d8dc98)
and after (top-route-9). They are drawn by ``flow/heatmap.py --report`` from
each run's ``reports/5_3_grt_congestion.rpt``.

The nine edges left lie at the corners of ``u_slice3`` and ``u_slice7`` where
they meet the spine, at x = 391 to 402 and 450 um and at x = 504 um, with one
or two tracks short each. The nets through them belong to the east output
stages of ports 0 to 5 (``g_east[N].u_east``): their buffer entries and held
data, and the repair buffers in front of them. The eight east stages hold
5,600 flops, about twice what the 25 um east column takes, so the placer puts
the stages of the western ports in the spine's east end, and their buses turn
there round the slice corners. Top-route-11 tried to hold them in the east
column and did not route. The detailed router clears all nine edges, with no
marker in top-route-9. Runs top-route-12 and drop-top-route-3 later cleared
them at the global route too (``r14_spine_edge_bands.rst``).

Drop at the slice centres
-------------------------

Signoff-top-4 placed the drop in the 3 um of each slice's M6 supply pins
between the slice's centre, where the analysis draws the slice's current, and
the nearest M7 strap of the rail. The top's M7 straps now take a pitch of a
twelfth of the slice pitch, 124.128 / 12 = 10.344 um, in place of 10.8, with
the offset set so that a VDD and a VSS strap stand astride every slice's
centre column, 0.4 um either side. The power grid stage computes pitch and
offset from the placed slices.

.. code-block:: text

   M7 straps at a pitch of 10.344 and an offset of 2.991, a pair on each slice centre

Signoff-top-5 then read:

.. code-block:: text

   VDD  Worstcase IR drop: 4.89e-03 V   Percentage drop  : 0.70 %
   VSS  Worstcase IR drop: 6.60e-03 V   Percentage drop  : 0.94 %

With the slice's 0.32%, the two levels come to 1.02% and 1.26% of the 3%.
The top's share of 2.2% leaves room for 2.3 times the base's power at the
worst rail.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-4
     - signoff-top-5
   * - Global route overflow after repair
     - 1,321 tracks on 1,110 edges
     - 11 tracks on 9 edges
   * - Setup at SS
     - +76.7 ps
     - +92.7 ps
   * - Hold
     - +13.3 ps
     - +13.4 ps
   * - Static drop, VDD and VSS
     - 1.89%, 1.95%
     - 0.70%, 0.94%
   * - Power at TT
     - 273.6 mW
     - 273.6 mW
   * - Wire length
     - 591,119 um
     - 562,620 um
   * - DRC markers beyond the stock classes
     - 0
     - 0
   * - Placed cells
     - 37,875
     - 39,477

Signoff-top-5 passed every check but ``record``, since the shorter wires
moved the wire length by 4.8%. Signoff-top-6 ran ``routing`` alone with
``--record`` to renew that figure.

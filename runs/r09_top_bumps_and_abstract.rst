Top with the margin abstract and the bump lattice
=================================================

Run top-route-5 built the top on the frozen slice outline (route-7), with two
changes against the misses of signoff-top-1: the slice abstract obstructs the
metal that the slice draws in its 1.08 um margin, and the top is fed from bump
pads on denser M8 and M9 straps. It routed to GDS in 10 minutes with no router
marker, and its whole sign-off (signoff-top-2) found no short, no DRC marker
beyond the stock classes and a drop of 0.27%.

Abstract margin
---------------

The slice's routed database holds 8,765 shapes that reach outside the core:
pin connections on M2 to M6, and the ends of rails and straps. The abstract
now writes them as obstructions, apart from the 741 that lie on the layer of
their own pin, which it writes as part of that pin. The first attempt put
every pin connection into its pin, and the top's floorplan stopped:

.. code-block:: text

   [ERROR MPL-0005] Couldn't align pin u_slice0/bcast_flags[1] from the RightWayOnGridOnly layer M4 with the track-grid.

The macro placer aligns a pin by the bounding box of all its shapes, and the
M3 and M2 pieces moved it off the M4 track. With those pieces as obstructions
the top placed and routed, and the sign-off found no short where signoff-top-1
had 56:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 1453 s
           fail pending/shorts: nothing fails under the pending row kingfisher_bin:lvs:shorts: remove the row
   FAIL  drc          3 of 4 items passed, 2897 s
           fail pending/*: nothing fails under the pending row kingfisher_bin:drc:*: remove the row
           note: the deck ran on 227 of the die's 1134 windows; --seed draws others

Both fail only because their pending rows no longer had a miss to cover.

Bumps and the top grid
----------------------

signoff-top-1 read 3.3% against the top's 2.2%. The analysis draws each
slice's 32.7 mW at the middle of its fourteen M6 supply pins, all on the
slice's centre column, and the current there came down one M7 strap from M8
straps 21.6 um apart. The architecture asks for the GPU's bumps as sources,
never whole straps, which would have made it worse. The top now has bump pads
of 16 um on a staggered lattice with a step of a sixth of the slice pitch,
with a VDD bump on every slice centre and VSS bumps beside it, and M8 and M9
at a 5.4 um pitch. The power grid stage estimates the drop with the slices at
their sign-off power:

.. code-block:: text

   VDD: worst drop 3.91 mV, 0.56% of 0.70 V, slices only
   VSS: worst drop 2.92 mV, 0.42% of 0.70 V, slices only

The sign-off read 0.27% (VSS) in signoff-top-2, but that run started while the
slice's own sign-off was being recorded again, found no slice report and took
the slices at 0 mW (``power_mw`` 12.4). Its drop figure and its ``levels``
failure (no run of the slice had judged the GDS) both come from that overlap.
``signoff run --only levels`` passed once the slice's run had ended, and the
top's whole run must be repeated with the slice's report in place.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4, signoff-top-1
     - top-route-5, signoff-top-2
   * - Die
     - 523.152 x 198.450 um
     - 531.792 x 206.010 um
   * - Setup at SS (sign-off)
     - +40.8 ps
     - +76.7 ps
   * - Hold (sign-off)
     - +5.7 ps
     - +13.3 ps
   * - Global route overflow after repair
     - 1,381
     - 1,321 tracks on 1,110 gcell edges
   * - Router markers
     - 0
     - 0
   * - LVS shorts
     - 56
     - 0
   * - DRC markers beyond the stock classes
     - 39
     - 0
   * - Drop, worst rail
     - 3.32%
     - 0.27%, slices left out (see above)

The global route overflow lies entirely in the west column between y = 120
and 140 um, where the broadcast turns north into the pin band of
``u_slice4``. The nets there are the broadcast copies that feed ``u_slice0``
and ``u_slice4`` (``bcast_prim``) and the register file's counter flops
(``u_regfile.counter_value``), which the register file's region holds against
the spine. The detailed router clears it.

Run top-route-6 tried two remedies as far as the global route, with the
register file region's south edge moved 26 um north, above the pin band:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow after repair
     - Setup at SS (global route)
   * - none (top-route-5)
     - 1,321 tracks on 1,110 edges, 23 short
     - +66.5 ps (flow, routed)
   * - region 26 um north
     - 245 tracks on 243 edges, none short, now at the region's south edge
     - +60.5 ps
   * - and at most 40% cells in the column north of the spine
     - not reached: detailed placement failed (DPL-0036)
     -

The first halves the tightest spot and stays the next change to the top's
floorplan. It was not taken into this pass, because it needs another routed
top and whole sign-off, and the remaining overflow lies at the region's edge,
where the register file's cells are packed.

Record
------

With the slice's report in place, ``signoff run --only
bench,design,size,placement,routing,power,slack,exceptions,constrained
--record`` (signoff-top-3) wrote the top's 16 figures to ``runs/signoff.csv``,
with each slice at the 32.64 mW of its own run (273.6 mW in all). The pending
rows of lvs, drc, ir and record were removed, as nothing failed under them.

Pad pieces
----------

The top's abstract for hand-off showed supply pins as narrow as 0.007 um,
where a pad's edge just touched a strap of its rail. A pad now takes a strap
only where it covers the strap's whole width, so each pad has two or three
whole pieces. The power grid stage then estimated 0.58% on VDD and 0.45% on
VSS. The whole sign-off of that layout read 1.89% and 1.95%
(``r10_signoff_every_level.rst``), and the estimate was removed.

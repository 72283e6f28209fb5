Slice outline at RTL freeze
===========================

The routed base slice of run signoff-2 filled 53.8% of its core (3,096 um2 of
cells and 1,124 um2 of macros in 7,920 um2). With the 8% more logic of the
final RTL drop it would reach about 57%, above the 54% that the drop is
allowed. The outline was therefore set once more before RTL freeze, from the
routed area: (1.08 x 3,096 + 1,124) / 0.54 = 8,273 um2, and 2.7% more for the
drop's repair buffers. The core grew from 1,997 sites by 272 rows to 2,037 by
286 (109.998 x 77.220 um, 8,494 um2), 40 sites in width so that the top stays
near 2.6:1, and the rest in height.

Macro pin access (route-5, route-6)
-----------------------------------

The first route at the new outline (route-5) ended with 323 router markers,
all at x = 36.88 um, the east edge of ``u_payload.u_low.u_macro``:

.. code-block:: text

   [WARNING DRT-9910] 323 violations are left after 5 rounds; this layout does not close.
        107 Lef58SpacingEndOfLine, 105 Metal Spacing, 57 Lef58EolKeepOut, 53 Corner Spacing, 1 Cut Spacing

The register file's signal pins are 0.024 um squares at its edge, and its M4
supply stripes stop 0.048 um inside that edge. The pair centre had moved to
28.566 um, which put the nearest M5 track 0.004 um outside the macro edge, and
every access via there came too close to the ends of the supply stripes. At
the old outline the tracks lay 0.010 to 0.016 um outside the edge or inside the
pins, and routed clean. The floorplan now puts each pair centre on a site
0.012 um past an M5 track, so that a track runs through the pins of both
macros. Route-6 then had no marker.

Register file drop (route-6, route-7)
-------------------------------------

A whole sign-off of route-6 (signoff-3, stopped after its ``ir`` check) failed
the slice's share of the drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 908 s
           fail drop/VDD: 0.84971 % (at most 0.8), 5.95 mV at u_release.u_high.u_macro (79.412, 18.048)
           fail drop/VSS: 0.887 % (at most 0.8), 6.21 mV at u_release.u_high.u_macro (79.412, 17.664)

The analysis draws a register file's current at the middle of each of its M4
supply stripes. The nearest M5 strap of the slice grid crossed the macro 1.04
um from that middle, and each M5 strap carried 1.6 mA between M6 vias. The
macros now have a macro grid of their own, with M5 pairs at a 2.7 um pitch,
one over the middle of each macro. ``signoff run --only ir`` on route-7
(signoff-4) then read 0.32%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4 (272 rows)
     - route-7 (286 rows)
   * - Utilization, cells and macros
     - 53.8%
     - 49.8% (``check-utilization``)
   * - Router markers
     - 0
     - 0
   * - Global route overflow after repair
     - 4
     - 7 tracks on 6 gcell edges
   * - Setup at SS (sign-off)
     - +92.4 ps
     - +93.1 ps
   * - Hold (sign-off)
     - +7.2 ps
     - +10.2 ps
   * - Slice drop, worst rail
     - 0.757%
     - 0.32%
   * - Power at TT
     - 32.7 mW
     - 32.6 mW

A whole sign-off of route-7 (signoff-5) passed every check but ``record``,
whose areas still held the old outline. It was run again with ``--record``
(signoff-6) and the figures in ``runs/signoff.csv`` renewed.

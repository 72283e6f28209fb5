Floorplan
=========

Kingfisher-BIN is laid out at two levels. The slice ``bin_slice`` is hardened
once, with its four register file macros, and placed eight times in the top
``kingfisher_bin`` as a block. Data enters every slice on its west edge and
leaves on its east edge. The slices stand in two rows of four, with a spine
between the rows that carries the broadcast and the release transport, a west
column at the primitive input and an east column at the raster ports.

Both floorplans are drawn by the layout scripts in ``flow/``. They find the
macros, slices and ports by name patterns and compute every position from the
outlines, so no instance is listed by hand. The values that shape them are
kept in ``flow/settings/``, one file for each level. The ASAP7 site is
0.054 x 0.27 um, and all figures are in um unless a unit is given.

Slice outline
-------------

The slice is drawn for the south row, so its north edge faces the spine. The
north row takes mirrored copies.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 112.158 x 79.380
   * - Core
     - 109.998 x 77.220 (2,037 sites by 286 rows)
   * - Margin between die and core
     - 1.08 on every side
   * - Utilization target
     - 50% of the core, cells and macros together, within 5 points

The outline was fixed at RTL freeze from the routed base slice at
``WINDOW_DEPTH`` 64 (run signoff-2), with its scan flops, the clock tree and
the buffers of timing repair in:

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
   * - Standard cells, 5,025 scan flops among them
     - 3,096
   * - Register file macros, 8.36 x 33.6 each
     - 1,124
   * - Total
     - 4,220

The final RTL drop adds about 8% of logic, and the specification allows it
54% of the core: (1.08 x 3,096 + 1,124) / 0.54 = 8,273 um2. The core of 8,494
um2 leaves 2.7% more for the repair buffers of the drop, which put the drop
at about 52.6%. The drop as built adds 12% of logic and routes at 54.2%
(run signoff-drop-1). The width grew by 40 sites over the first outline (1,997 sites
by 272 rows), so that the top stays near 2.6:1, and the height took the rest.
The width is set by the macro arrangement below: two macro pairs of 16.72 with
a 9 um pin channel on each side take 69.4, and the three logic strips beside
and between them take the other 40.6. The base slice routes at 49.8% (run
route-7). The outline stays as it is for the drop.

Slice macros
------------

The four macros stand upright, 33.6 tall, on the south edge of the core, away
from the spine. They form two back-to-back pairs. The unrotated macro has all
210 signal pins on M4 along its west side, so the west macro of a pair is
placed R0 and the east one MY, and each pin side faces its own channel and the
logic beyond it, never another macro.

.. list-table::
   :header-rows: 1

   * - Instance
     - Unit
     - Orientation
     - Lower left
     - Pins face
   * - ``u_payload.u_high.u_macro``
     - payload RAM
     - R0
     - 20.368, 1.104
     - west strip (intake)
   * - ``u_payload.u_low.u_macro``
     - payload RAM
     - MY
     - 28.728, 1.104
     - middle strip
   * - ``u_release.u_high.u_macro``
     - release FIFO
     - R0
     - 75.232, 1.104
     - middle strip
   * - ``u_release.u_low.u_macro``
     - release FIFO
     - MY
     - 83.592, 1.104
     - east strip (output)

The payload pair is found under the payload unit (``*u_payload*``) and stands
in the west half, centred at a quarter of the core width. The release FIFO
pair (``*u_release*``) stands in the east half, centred at three quarters. The
path from a payload read to a FIFO write therefore runs through the middle
strip, between the two pin sides that face each other. The macros sit at
y = 1.104, 0.024 above the core edge, because only a multiple of the 0.048 M4
pitch puts their pins on the M4 tracks. The pins are 0.024 squares at the
macro edge, and each pair centre lies on a site 0.012 past an M5 track, so
that an M5 track runs through the pins of both macros and every pin takes its
via in place. At the first width of this outline the east pins of the payload
pair lay 0.004 inside a track, the access vias came too close to the macro's
own M4 supply stripes, and the router left 323 markers there (run route-5).

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Extent
     - Rule
   * - Halo
     - 1.0 around every macro
     - no rows, so no cells
   * - Pin channel
     - 9.0 in front of each pin side, from the core edge to 1.0 above the macro
     - at most 30% cells

Each macro has 210 signal pins on one 33.6 side, one on every third M4 track.
A 9 um channel holds 187 M5 and 250 M3 tracks across it, so every pin can
leave on its own track before it turns north. The low density in the channels
keeps the pin access clear of cells.

The logic fills three strips of 9.6, 19.2 and 9.6 beside and between the pin
channels, and the band of 35.3 north of the macros across the whole width.
The placer puts the intake in the west strip, the occupancy bitmap in the
west of the north band, the range array, compare and picker in its middle and
east, the window control in the middle strip, and the release FIFO logic and
the output stage in the middle and east strips.

Slice pins
----------

The pins lie in the northern part of the west and east edges, next to the
spine, so that the wires of the top reach them without crossing a slice.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position
   * - West
     - ``bcast_valid``, ``bcast_prim``, ``bcast_box``, ``bcast_flags``,
       ``slice_id``, ``rst_n``, ``window_free``, ``scan_in``
     - M4
     - y from 54.3 to 77.3
   * - East
     - ``out_valid``, ``out_data``, ``out_credit``, ``scan_out``
     - M4
     - y from 54.3 to 77.3
   * - North
     - ``core_clk``, ``scan_en``
     - M5
     - x from 53.1 to 59.1

The side pins use M4 alone. M4 and M6 have pitches of 0.048 and 0.064 with
tracks a quarter pitch from the origin, and no vertical position of a mirrored
slice puts the pins of both layers on the top's tracks. At two tracks apart
the 165 west pins take 15.8 of the 23 um band. The clock and the scan enable
enter at the middle of the north edge, where the top's clock trunk runs along
the spine. The scan chains run with the data, in on the west edge and out on
the east edge.

Slice routing and power
-----------------------

Signals route on M2 to M6, clocks on M4 to M6. The power grid ends on M6,
whose straps are the supply pins of the slice.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch of a VDD and VSS pair
   * - M1, M2
     - rails on the row boundaries
     - 0.018
     - 0.54 (one rail per 0.27 row)
   * - M5
     - vertical straps, offset 1.5
     - 0.12, spacing 0.072
     - 5.4
   * - M6
     - horizontal straps, offset 1.5, supply pins
     - 0.288, spacing 0.096
     - 5.4

The rails join the M5 straps through a stack from M2, and M5 joins M6. Over
each register file a macro grid of its own puts M5 pairs (0.12, spacing
0.072) at a pitch of 2.7, one pair over the middle of the macro and one on
either side, and joins them to the macro's M4 supply stripes and to M6. The
drop analysis draws a macro's current at the middle of each M4 stripe. With
only the slice's 5.4 pitch straps over the macros, that current ran along the
M4 stripes to a strap up to 2.7 away, and the slice's drop was 0.85% against
its 0.8% share. With the pair over the middle it is 0.32% (run route-7). Taps (``TAPCELL_ASAP7_75t_R``) stand in a checkerboard at a
distance of 20, and at both ends of every row piece. Row pieces narrower than
14 are removed, because they could not hold a tap.

Top outline
-----------

The top is derived from the slice outline and four widths of its own:

.. list-table::
   :header-rows: 1

   * - Part
     - Width or height
     - Reason
   * - West column
     - 20
     - primitive pins, and the register file under the AHB pins
   * - Four slice columns
     - 4 x 112.158
     - slice outline
   * - Three channels between slice columns
     - 11.97 each
     - at most 12 by the specification
   * - East column
     - 25
     - eight east output stages and the raster pins
   * - Core width
     - 529.632 (9,808 sites)
     -
   * - Two slice rows
     - 2 x 79.380
     - slice outline
   * - Spine
     - 45.024
     - broadcast and release transport
   * - Core height
     - 203.850 (755 rows)
     -
   * - Die, with a margin of 1.08
     - 531.792 x 206.010
     - 2.58:1

The specification asks for a rectangle of about 2.6:1, and the parts give
2.58:1.

The spine carries about 1,010 east-west nets at the cut west of the last slice
column: the 155-bit broadcast, the 141-bit returns of the six western slices
with their credits, and the window releases. Across 45 it holds 937 M4 and 703
M6 tracks, less about 12% of M6 for the power straps, so the nets fill about
two thirds of the two layers and leave M2, M3, M5 and M7 for local wiring. The
channels between slices carry only the wires from the spine to the slice pins
and the scan and reset wires from the south pins. They keep no rows, and a
placement blockage covers them.

The AHB side of the register file (``u_regfile`` without its counter
registers ``counter_value``) is held by a placement region to the west
column under the AHB pins, from 2 um north of the west pins of ``u_slice4``
to the north edge, so that the broadcast's turn into those pins has the
column to itself. Synthesis names only the registers, so every gate whose
outputs load only the region's members joins it, round by round. The counter
registers are left free and settle beside the counters with the read
multiplexer, and only the read data and the AHB control cross the pin band.
Run top-route-9 (``runs/r11_top_congestion_and_ir.rst``) derived this. The
other units are placed freely. The intake, the box unit and the event counters settle at the
west end of the spine, next to the primitive pins, and the issue logic along
the spine, where the broadcast starts. The east output stages (5,736 cells,
2,087 um2) fill the east column near the spine and the east end of the spine.
They are not held to the column, because a region that held them there
overflowed the trial global route twice (the second time in top-route-11,
with 10,555 cells for the column). The 1,128 record bits from the spine then
fanned out along the whole height of the 25 um column. The stages of the
western ports therefore sit in the spine's east end, and their buses turn
round the corners of ``u_slice3`` and ``u_slice7`` there. Left to itself the
placer put a third of the area of a 12 um band along each spine edge there
into those stages and their repair buffers, and every wire hugged the slice's
edge, so nine gcell edges stayed over capacity after the global route. Two
partial placement blockages, over the spine's south and north edges from x =
381.5 to 506 um and 11.5 um deep, keep cells to 30% there during global
placement (``spine_edge_bands`` in ``flow/settings/kingfisher_bin.tcl``), and
the stages' logic sits along the bands' inner edges (run top-route-12,
``runs/r14_spine_edge_bands.rst``). The bands are taken off before repair and
legalization. Kept through them, they pushed the buffers at the east pins of
``u_slice2`` and ``u_slice6`` onto those slices' corners and packed the
stages' logic into full rows along their inner edges, and the global route
overflowed at both.

About 440 wires turn from each spine edge into the east column round the
corner of ``u_slice3`` or ``u_slice7``. Where their last repeaters stood in
the spine's first rows, they could take only the gcell rows between those
repeaters and the slice, and those rows were full. Two hard placement
blockages, from x = 455 to 510 um and 9.5 um deep at the spine's south and
north edges (``spine_corner_keepouts``), keep every cell out of those corners
from global placement on. They reach 4.4 um into the east column, because
ending at its edge lined the repeaters up along it. The clock tree stage
takes them off with every other blockage, and the global route stage puts
them back and moves the cells out of them before its first route and its
repair. The top's cells are placed at a target density of 0.50, since at 0.60
the east stages' register banks at 1 GHz packed gcells that the buses over
them also need. The global route after repair then leaves no gcell edge over
capacity at either revision at either grade (run overflow-6,
``runs/r20_top_overflow.rst``).

Slice placement in the top
--------------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Row
     - Orientation
     - Lower left
   * - ``u_slice0`` to ``u_slice3``
     - south
     - R0
     - x 21.072, 145.200, 269.328 and 393.456, y 1.104
   * - ``u_slice4`` to ``u_slice7``
     - north
     - MX
     - the same x, y 125.508

Slice N stands in column N mod 4, in the south row for N < 4 and in the north
row otherwise. The north row is mirrored about the x axis, so every slice has
its pins and its clock on the spine side. The placement snaps each slice onto
the tracks of its pins (0.048 in x, and in y the mirrored M4 pins), rounding
up, so every position is asked for one pitch lower. The channels then come
out at 11.97 and the spine at 45.024.

The abstract of the slice closes M1 to M6 over its core. In the 1.08 margin
outside the core it obstructs exactly the metal that the slice draws there:
the wires and vias that join the pins to the core and the ends of rails and
straps. A pin's own wiring on the pin's layer is written as part of the pin,
so that the top's router reaches the pin with no obstruction beside it, and
its wiring on other layers as obstruction, because the macro placer aligns a
pin to the tracks by all of its shapes. The rest of the margin stays open for
the top's global router, which found no capacity at the slice edges when the
whole die was closed. With only the core closed, the top's wires crossed the
slice's margin wiring in the merged GDS (56 shorts and 39 DRC markers, run
signoff-top-1).

Top pins
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Position
   * - West
     - ``prim_valid``, ``prim_data``, ``prim_credit``
     - M4, M6
     - 60 centred on the spine
   * - East
     - ``rast0_*`` to ``rast7_*``
     - M4, M6
     - in port order from south to north, one eighth of the edge each
   * - North
     - AHB-Lite ports, ``hclk``, ``hresetn``
     - M5, M7
     - above the west column, x from 1.08 to 21.08
   * - South
     - ``core_clk``, ``scan_en``
     - M5, M7
     - the middle channel, between slice columns 1 and 2
   * - South
     - ``core_rst_n``
     - M5, M7
     - below the west column
   * - South
     - ``scan_in`` and ``scan_out`` of chains 4s to 4s+3
     - M5, M7
     - the gap west of the column of slice s (the west column for column 0)
   * - South
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - M5, M7
     - below the east column

South pins lie only below the columns and channels, never below a slice, so
their wires run north in a gap without crossing a slice.

Top routing and power
---------------------

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch of a VDD and VSS pair
     - Where
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - rows of the columns and the spine
   * - M5
     - vertical straps
     - 0.12
     - 5.4
     - outside the slices
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
     - outside the slices
   * - M7
     - vertical straps
     - 0.544, spacing 0.256
     - 10.344, a twelfth of the slice pitch, with a pair astride each slice's
       centre column
     - whole die
   * - M8
     - horizontal straps
     - 1.6, spacing 1.0
     - 5.4
     - whole die
   * - M9
     - vertical straps
     - 1.6, spacing 1.0
     - 5.4
     - whole die

The M7 straps cross the M6 supply pins of every slice and join them by V6
vias. The default via arrays from M6 to M7 and from M8 to M9 break the cut
spacing rules, so those vias stand at a cut pitch of 0.078 and 0.114. The
vias from M7 to M8 take 0.078 as well.

The top is fed from the GPU's bumps on M9. The bump pads are 16 x 16 and stand
on a staggered lattice: the step is a sixth of the slice pitch in x (20.688)
and a sixth of the distance between the slice rows' centres in y (20.734), a
VDD bump stands on the centre of every slice, and the rails alternate along
every row and column of the lattice. Each rail therefore has a bump every
41.4 along a row or column, and both rails have bumps on the centre column of
every slice. The supply pins of the top are the pieces of each rail's M9
straps under its pads, where a pad covers a strap's whole width: 113 VDD and
112 VSS pads, each over two or three straps (listed in
``reports/2_pdn_bumps.rpt``). Chip integration places the bumps at these
pads.

The IR drop limit of 3% is shared as 0.8% in the slice and 2.2% in the top.
The sign-off's drop analysis of the top draws each slice's current at the
middle of each of its M6 supply pins, which lie on the slice's centre column,
so the path from the bumps to that column decides the top's drop. With M8 and
M9 at a 21.6 pitch the first sign-off, fed over 24 whole M9 straps, read 3.3%
(run signoff-top-1). With the bump lattice and M8 and M9 at a 5.4 pitch it
read 1.89% on VDD and 1.95% on VSS (run signoff-top-4), most of it in the 3
um of each M6 supply pin between the slice's centre and the nearest M7 strap
of its rail. The M7 pitch is therefore a twelfth of the slice pitch, so that a
VDD and a VSS strap stand 0.4 um either side of every slice's centre column,
and the drop reads 0.70% on VDD and 0.94% on VSS (run signoff-top-5). With the
slice's 0.32% the two levels give 1.02% and 1.26% of the 3%.

Maps at global route
--------------------

The pictures show the routed slice and top, and the placement density and
routing congestion of both levels at the end of global routing, drawn by
``make maps-LEVEL`` (``flow/maps.tcl`` routes the stage's DEF globally again
and ``flow/heatmap.py`` draws the tables). Congestion runs from blue through
green and yellow to red at full use, and white is over capacity. The slices
and register files count as fully used. The maps come from the base, the
slice of run route-7 and the top of run top-route-12. The routed pictures
are of the base at 850 MHz, the slice of release 1.4 (run clean-1.4-850),
which release 1.4.1 keeps, and the top of release 1.4.1 (run
clean-1.4.1-850), as ``flow/picture.tcl`` draws them.

.. image:: images/bin_slice_routed.png
   :width: 45%

.. image:: images/kingfisher_bin_routed.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Level
     - Placement density
     - Routing congestion
   * - ``bin_slice``
     - .. image:: images/bin_slice_density.png
     - .. image:: images/bin_slice_congestion.png
   * - ``kingfisher_bin``
     - .. image:: images/kingfisher_bin_density.png
     - .. image:: images/kingfisher_bin_congestion.png

In the slice the logic spreads evenly over the half next to the spine, the
pin channels in front of the register files stay nearly empty, and the
congestion is highest at the west pins, where the broadcast enters. At the top the density map shows the register file and intake
in the west column and the spine's west end, and the east stages of the
western ports in the spine's east end, in rows along the inner edges of the
two low bands. No gcell edge is over capacity after timing repair.

Scan flops
----------

After the power grid every ``DFFHQNx1``, ``DFFHQNx2`` and ``DFFHQNx3`` is
replaced by the ``SDFHx1``, ``SDFHx2`` or ``SDFHx3`` of the same threshold
voltage, at the same place and under the same name. Both cells have only an
inverted output, so ``QN`` keeps its nets and its polarity. ``SE`` is joined to
``scan_en``, and until the chains are stitched after placement ``SI`` is joined
to the flop's own ``QN``. A flop that has no scan equivalent stops the stage.

Spare cells
-----------

Every layout from release 1.2 on carries spare cells, so that a change found
after the base layers are released can be made in metal alone. A spare group
holds eleven cells, enough for a small decode, a select, an inverted term and
one register bit:

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - two-input terms, or an inverter with both inputs joined
   * - ``AOI21x1``, ``OAI21x1``
     - three-input terms
   * - ``AO22x1``
     - a select with an inverter on its select, because the kit has no
       two-input mux; with inputs paired, an OR or an AND
   * - ``INVx1``, ``INVx3``
     - inversion at two drives
   * - ``BUFx2``, ``BUFx4f``
     - buffering at two drives
   * - ``SDFHx1``
     - one register bit
   * - ``TIELOx1``
     - ties the group's inputs

Every spare is an RVT cell, which keeps the leakage of the idle groups low.
The logic cells' inputs are tied low through the group's own tie cell, their
outputs are open, and they and the tie cell are marked dont_touch. The
flip-flop is the exception. Only its ``D`` is tied: it hangs on the clock of
its region, ``SE`` joins the ``scan_en`` net of the nearest scan flop, and the
chains are stitched through it like any other scan flop, so the scan and
floorplan checks hold without an exception. It is left free for the clock
tree builder, which stops on a dont_touch register.

The groups stand where the logic most likely to change lies. About 1% of each
level's cells are spares.

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Unit
     - Groups
     - Clock
   * - ``bin_slice``
     - ``window``
     - window control, ``u_window``
     - 8
     - ``core_clk``
   * - ``bin_slice``
     - ``output``
     - output stage and its record select, ``u_output``
     - 8
     - ``core_clk``
   * - ``kingfisher_bin``
     - ``regfile``
     - register file, AHB side (``u_regfile`` without its counter registers)
     - 6
     - ``hclk``
   * - ``kingfisher_bin``
     - ``issue``
     - issue stage, ``u_issue``
     - 6
     - ``core_clk``
   * - ``kingfisher_bin``
     - ``east0`` to ``east7``
     - each east stage, ``g_east[N].u_east``
     - 3 each
     - ``core_clk``

That gives 176 spare cells in the slice, against 17,366 other placed cells
in the routed base (1.01%) and 19,379 in the drop (0.91%), and 396 at the top,
against 39,031 in the base (1.01%) and 39,164 in the drop, at 850 MHz (run
spares-850). The groups are made after
placement by the spares stage, which reads the placed units by name and puts
the groups at the medians of equal shares of each unit's cells, taken along
the unit's longer side, so they follow the unit's own placement and need no
coordinates. A group whose place would touch a macro halo, a placement
blockage (the slice's pin channels, the top's slice channels and spine
corners)
or the core edge, widened by 1 um, takes the first cell of its share that is
clear. The groups are then legalized with the rest, and each cell is named
``spare_REGION_GROUP_KIND`` (for example ``spare_regfile_2_nand2``), which is
how an ECO script finds them.

The floorplan check holds each layout to this scheme: the planned number of
whole groups in each region, every spare within a group's width and 2 um of
its unit's cells, none in a macro halo or placement blockage, every input of
a logic spare and the ``D`` of every spare flip-flop driven by a tie-low cell,
and every spare flip-flop in a chain from ``scan_in`` to ``scan_out``.

Flow stages
-----------

Each stage reads the database of the one before and writes its own database,
a DEF and a report under ``build/LEVEL/``. A stage runs again only when the
content of one of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Target
     - Writes
   * - Floorplan: outline, tracks, macros or slices, keep-outs, taps, pins
     - ``flow/floorplan.tcl``
     - ``floorplan-LEVEL``
     - ``1_floorplan``
   * - Power grid
     - ``flow/pdn.tcl``
     - ``pdn-LEVEL``
     - ``2_pdn``
   * - Scan flop swap
     - ``flow/scan_swap.tcl``
     - ``scan-LEVEL``
     - ``3_scan``
   * - Timing-driven global placement, repair of slew, load and setup,
       legalization, timing and checks
     - ``flow/place.tcl``
     - ``place-LEVEL``
     - ``4_place``, its netlist and ``LEVEL.png``
   * - Spare cells, as given in Spare cells, and legalization
     - ``flow/spares.tcl``
     - ``spares-LEVEL``
     - ``4_1_spares``
   * - Scan chains, clock tree, routing and GDS of either level, as given in
       Scan chains, clock tree and routing
     - ``flow/stitch.tcl``, ``flow/cts.tcl``, ``flow/global_route.tcl``,
       ``flow/route.tcl``, ``flow/finish.tcl``
     - ``stitch-LEVEL`` to ``final-LEVEL``
     - ``5_1_stitch`` to ``6_final``, and for the top
       ``kingfisher_bin_final.png``
   * - Metal-only ECO of an ECO revision (``drop-eco1``): the netlist change
       on the source revision's routed top, the changed nets routed with every
       other net held, the splice, then the finishing stage
     - ``flow/eco1.tcl``, ``flow/eco_route.tcl``, ``flow/eco_splice.py``,
       ``flow/eco_load.tcl``, ``flow/finish.tcl``
     - ``final-kingfisher_bin`` with ``REVISION=drop-eco1``
     - ``5_4_route`` and ``6_final`` under ``build/drop-eco1/``
   * - Abstract of the slice, from the routed database unless
       ``ABSTRACT_SOURCE`` names an earlier stage: LEF, and Liberty at the
       slow, typical and fast corners
     - ``flow/abstract.tcl``
     - ``abstract-bin_slice``
     - ``bin_slice.lef``, ``bin_slice_ss.lib``, ``bin_slice_tt.lib``,
       ``bin_slice_ff.lib``
   * - Abstract of the routed top for chip integration: LEF, and Liberty
       at the slow, typical and fast corners
     - ``flow/abstract.tcl``
     - ``abstract-kingfisher_bin``
     - ``kingfisher_bin.lef``, ``kingfisher_bin_ss.lib``,
       ``kingfisher_bin_tt.lib``, ``kingfisher_bin_ff.lib``
   * - Hand-off views of both levels for the revision that ``REVISION``
       names: GDS, LEF, Liberty, netlists with and without supply pins, SPEF
       at each corner, constraints, scan chain table and manifest
     - ``flow/handoff.mk``, ``flow/handoff_*``
     - ``handoff``
     - ``build/handoff/REVISION/LEVEL/``
   * - Floorplan and scan check of the placed design, once its chains are
       stitched
     - ``flow/check_floorplan.tcl``
     - ``check-floorplan-LEVEL``
     -

The placement stage times the design at the slow corner (SS, 0.63 V, 100 C)
with the functional constraints, placement parasitics and ideal clocks, and
reports the worst setup slack, the total negative slack and a trial global
route. It fails on any warning of the constraints reader (a constraint that
matches nothing), on an unconstrained endpoint, an unclocked register or a
loop, on a macro that lies outside the die, off the manufacturing grid, unfixed
or over another, and on a supply net whose shapes or pins are not all
connected. The top is placed with the slice's slow Liberty view. Each timing
view is written in a session of its own, from a copy of the constraints
without ``set_driving_cell``, so that no view takes another corner's delays or
the input driver's delay.

The floorplan check holds the placed design to the targets above: the slice
utilization, the macro orientation, pairing and pin channels, the halos, the
pin edges and the raster port order, the channel and spine widths, the
register file region, the top
routing and supply layers against the locked limits of the level, every flop a
scan flop with ``SE`` on ``scan_en``, and the scan chains. Until the chains are
stitched it checks that every ``SI`` is looped to its own ``QN`` and reports
the chains as not checked. Once they are, it traces each chain from
``scan_in`` to ``scan_out``, through the slice pins for the slices' chains at
the top, fails on an inverter between a ``QN`` and the next ``SI``, and holds
the chain map to the chains that pass through flops of the level. Fill cells
do not count in the pin channels, so a routed DEF can be checked too. It exits
with 1 on any miss.

Scan chains, clock tree and routing
===================================

The slice ``bin_slice`` is carried from its placement to a routed and filled
layout, a GDS and the timing views that the top reads. Each step is a stage of
the layout flow with a checkpoint of its own under ``build/bin_slice/``, and
it runs again only when the content of one of its inputs changes. The values
that the stages use are kept in ``flow/settings/bin_slice.tcl`` under the
headings scan, clock tree, timing repair and routing, and the kit's fill
cells and layout files in ``flow/settings/platform.tcl``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Target
     - Writes
   * - Scan chain stitching
     - ``flow/stitch.tcl``
     - ``stitch-bin_slice``
     - ``5_1_stitch``, ``scan_chains.map``
   * - Port buffers, clock tree, timing repair
     - ``flow/cts.tcl``
     - ``cts-bin_slice``
     - ``5_2_cts``
   * - Global route and timing repair on its parasitics
     - ``flow/global_route.tcl``
     - ``grt-bin_slice``
     - ``5_3_grt``
   * - Detailed route and fill
     - ``flow/route.tcl``
     - ``route-bin_slice``
     - ``5_4_route``
   * - Final views, extraction, timing of both modes, GDS
     - ``flow/finish.tcl``
     - ``final-bin_slice``
     - ``6_final`` (``.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``)
   * - Abstract of the routed slice
     - ``flow/abstract.tcl``
     - ``abstract-bin_slice``
     - ``bin_slice.lef``, ``bin_slice_ss.lib``, ``bin_slice_tt.lib``,
       ``bin_slice_ff.lib``

Every stage but the detailed route runs on four threads. The detailed route
takes eight (``FLOW_ROUTE_THREADS``).

The top ``kingfisher_bin`` runs through the same scripts with the values in
``flow/settings/kingfisher_bin.tcl``, from its own placement to
``6_final`` under ``build/kingfisher_bin/``. Its targets are named after the
level (``stitch-kingfisher_bin`` to ``final-kingfisher_bin``), and its stages
read the slice's abstract and ``6_final.gds``, so the slice is finished first.
What the top does differently is described under Top level below.

Scan chains
-----------

The 5,025 scan flops form four chains, ``scan_in[k]`` to ``scan_out[k]``,
stitched by location after placement. The flops are sorted from south to
north and cut into four bands of equal count, and chain k takes band k. Within
a band the chain runs in columns 4 um wide from the west edge, where the
``scan_in`` pins are, to the east edge, where the ``scan_out`` pins are, north
and south in turn.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Wire from flop to flop (um)
     - ``scan_out`` inverted
   * - 0
     - 1,256
     - 2,208
     - no
   * - 1
     - 1,256
     - 2,269
     - no
   * - 2
     - 1,256
     - 2,326
     - no
   * - 3
     - 1,257
     - 2,313
     - yes

``SDFH`` has only ``QN``, so each flop's ``SI`` takes the inverted state of the
flop before it. The first flop takes ``scan_in[k]`` as it is. After n shift
cycles the flop at position p (counted from 0 at ``scan_in``) holds the bit
that entered p + 1 cycles before, inverted when p is odd, and ``scan_out[k]``
gives the last flop's ``QN``, so it shows the bit that entered n cycles
before, inverted when n is odd. ``build/bin_slice/scan_chains.map`` lists every
position as ``chain position flop inverted``, with the flop's name as the DEF
writes it, where ``inverted`` is 1 when the
flop stores the complement of the bit shifted in, and ends each chain with a
comment line of its ports, length and output polarity. A shift test predicts
the bit stream from it.

The last flop of each chain drives the port buffer of its ``scan_out``, which
the RTL drives from a tie cell until then, and the idle tie cell is removed.
``scan_en`` keeps the buffer tree that placement built, one buffer for about
20 ``SE`` pins. The floorplan check traces every chain from its ``scan_in`` to
its ``scan_out`` through buffers, fails on an inverter between a ``QN`` and the
next ``SI``, and holds the chain map to the chains as wired. For the slice it
reads the stitched database (``CHECK_DEF`` may name a later DEF).

Clock tree
----------

``core_clk`` enters at the middle of the north edge and reaches 5,025 flops,
208 clock gates and the two clock pins of each of the four register files.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Tree buffers
     - ``BUFx12f``, ``BUFx8`` and ``BUFx4f`` (LVT), root ``BUFx16f``
   * - Wire estimate for the tree
     - M5, 19.3 ohm/um and 0.17 fF/um
   * - Skew limit of the build
     - 25 ps
   * - Slew limit at the clock pins
     - 60 ps at SS
   * - Clock routing layers
     - M4 to M6

The platform's default clock wire is 51 ohm/um, which overprices a tree
routed on M5, so the tree is estimated with the M5 values instead.

The register files are left out of the build and put back on the tree after
it. The tree builder would give them a macro tree of their own, clocked well
before the flops around them. Each register file clock pin loads 25 fF, so
each macro gets one ``BUFx12f`` for its ``wclk`` and ``rclk``, fed from the
net that drives the leaf buffer of the nearest register on the same clock net.
Clock gates are not taken as that register, so no register file ends up behind
a gate. The macro is then clocked at the depth of a leaf, and its buffer drives
about 50 fF. The tree is evened out again once the macros are on it.

.. list-table:: Tree as built, timed by sign-off on extracted parasitics
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean arrival at the registers (ps)
     - 176.5
     - 128.9
     - 102.6
   * - Spread of the port registers about the mean (ps)
     - 4.3
     - 3.7
     - 3.6

Skew between registers is 11.0 ps and the largest clock pin slew at TT is
26.9 ps. Clock gates take the clock about 100 ps before the registers they
gate, so the skew that the timer reports between a gate and a free register is
larger than the skew among registers.

Pin channels and ports
----------------------

The pin channels keep the low density of placement (at most 30% cells). Their
partial placement blockages are removed before the tree, because
``check_placement`` counts the taps under them as misplaced, and the hold
buffers at the macro pins need the room. After routing the channels hold 4% to
8% cells, fill aside.

Every switching port that has a load gets a buffer of its own before the
tree (162 inputs and 146 outputs), as sign-off asks. ``core_clk`` and ``scan_en`` are left out,
the clock because the tree starts there and ``scan_en`` because it is held by
case analysis in both modes and already drives its buffer tree.

Timing repair
-------------

Once the tree stands, the functional constraints are read again with
``::clock_tree_built`` set to 1, so that the clock is propagated and every port
delay counts from the mean clock arrival at the registers. Both the slow (SS)
and the fast (FF) corner are loaded in every stage from the tree on, so repair
sees setup and hold at both.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Setup margin
     - 10 ps
   * - Hold margin
     - 12 ps, padding only the ends that miss it
   * - Hold uncertainty at the register file clock pins during repair
     - 16 ps, against 8 ps in the constraints
   * - Slew and load margin for the ``scan_en`` tree
     - 10%

The register file inputs need 50 ps of hold at every corner against flops
that launch at the same clock depth, so most hold buffers stand in front of
them. A hold margin of 5 ps on global route parasitics left -1.9 ps at FF once
the layout was extracted, and 12 ps left 2.0 ps at sign-off. Flat timing of
the top reads hold inside a block a few ps worse than the block alone, so
repair gives the register file clock pins 8 ps more hold uncertainty than the
constraints do. The extra uncertainty is taken off again before the stage
reports. It cost 18 cells, and the register file inputs now keep more than
the 7.2 ps of the worst hold path, which runs from ``scan_in[1]``.

The chains shift with ``scan_en`` at 1. After the functional repair, the
shift constraints are read and hold is repaired again, and then the functional
constraints are read back. Setup and hold repair run after the tree on
placement parasitics, and once more after the global route on its parasitics,
each time in both modes for hold.

Both modes hold ``scan_en`` by case analysis, so timing repair never looks at
its buffer tree, while sign-off judges the slew there too. After the repair on
global route parasitics the case analysis is lifted and the slew and load of
every net are repaired with a margin of 10%, which keeps the tree within the
limit on extracted wires. The final report lifts it as well before it lists
slew and load.

Routing
-------

Signals route on M2 to M6 and clocks on M4 to M6. The ASAP7 platform routes
no signal on M1, which holds the cells' pins and the rails only. The global
router takes 20% off the capacity of every routing layer, which leaves the
detailed router room to mend its conflicts. ASAP7 has no antenna rules, so no antenna repair
runs. After the detailed route every gap in the rows is filled with
``FILLER_ASAP7_75t`` and ``FILLERxp5_ASAP7_75t`` cells of the row's threshold
voltage, because each implant needs its own filler.

Final views
-----------

``6_final.odb``, ``6_final.def`` and ``6_final.v`` are written before
extraction, which would drop the router's patches. The stage then extracts the
layout with the platform's rules, writes ``6_final.spef`` and reports setup and
hold of both modes at both corners, the clock skew, the slew and load limits
and the router's own rule check.

``6_final.gds`` is streamed by KLayout (``flow/merge_gds.py``) from the DEF,
with the layer map of the kit's technology file and the kit's GDS for every
standard cell. The LEF paths are given in full, because those of the
technology file count from the DEF's folder and a missing one drops the vias
without an error. Pins are drawn on the pin purpose of their layer (datatype
251) with their labels. The register file has no layout in the kit and stays
an empty cell.

The abstract is written from ``6_final`` (``ABSTRACT_SOURCE``), one session a
corner, from a copy of the functional constraints without
``set_driving_cell``. Its timing views read the propagated tree and extracted
parasitics, so the latency that the top balances against is that of the routed
slice.

Results
-------

Figures of the flow are its own timing, from placement parasitics with ideal
clocks at placement, placement parasitics after the tree, global route
parasitics after the global route and extracted parasitics at the end. Paths
into and out of the register files rest on the kit's typical-only model and
are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Utilization
   * - ``4_place``
     - +147.8
     - not timed
     - not timed
     - not timed
     - 4 tracks
     - n/a
     - 15,297
     - 2,871
     - 51%
   * - ``5_2_cts``
     - +88.4
     - +36.8
     - +172.4
     - +12.0
     - n/a
     - n/a
     - 17,125
     - 3,088
     - 54%
   * - ``5_3_grt``
     - +86.1
     - +35.3
     - +169.2
     - +11.0
     - 4 tracks
     - n/a
     - 17,224
     - 3,096
     - 54%
   * - ``6_final``
     - +91.9
     - +27.6
     - +174.7
     - +7.4
     - n/a
     - 0
     - 17,224
     - 3,096
     - 54%

Cells count neither the 1,488 taps nor the fill. Utilization counts cells,
taps and macros over the core of 7,920 um2. The tree has 358 buffers, the
ports 308, and repair added 1,382 hold buffers, nearly all at the register
file inputs and on the chains. The global route overflows by 4 tracks on 4
gcell edges, none of them short of tracks, and the detailed route closes with
no violation.

Sign-off of the layout checks (slack, electrical, clocks, sdc, constrained,
exceptions, placement, macros, grid and routing) on ``6_final.def`` passes all
ten:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, functional, SS
     - +92.4 ps (``scan_in[3]`` to the first flop of chain 3)
   * - Worst hold slack, FF, both modes
     - +7.2 ps (``scan_in[1]`` to the first flop of chain 1)
   * - Worst setup slack, shift, SS
     - +2,298.4 ps
   * - Worst slew, SS
     - 224 ps, at an ``SE`` pin (limit 320 ps)
   * - Utilization
     - 53.8%
   * - Wire length
     - 104,747 um, none on M1
   * - Router violations, opens, shorts
     - 0

The whole sign-off run on the same layout passes 25 checks, drc and lvs among
them, and fails three that the layout does not decide:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - 0 markers beyond the kit's stock classes (14,944 stock markers), on 36
       of the die's 88 windows
   * - lvs
     - 0 opens of 17,680 nets, 0 shorts, every one of the 315 ports labelled,
       every n-well tapped
   * - ir
     - 0.757% on VDD and 0.717% on VSS, at most 0.8%, worst over the release
       FIFO macro ``u_release.u_high.u_macro``
   * - power
     - 32.7 mW at TT in the workload, 28.8 mW of it in the register files
   * - gatesim
     - fails on the synthesized and the routed netlist alike, from random and
       all-ones start states, where an east stage of the top's testbench sees a
       push into its full buffer 1,000 ps in
   * - structure
     - fails on three unread inputs, ``bcast_prim[118:116]``
   * - record
     - no row for the slice in the sign-off record yet

The static drop uses 0.757% of the 0.8% that the specification gives the
slice, nearly all of it under the register files at 2.5 mW each.


Top level
---------

Scan chains of the top
~~~~~~~~~~~~~~~~~~~~~~

The slices' chains run from ``scan_in[4s+3:4s]`` through slice s to
``scan_out[4s+3:4s]`` as the RTL connects them, so the top stitches only its
own 9,787 flops, into chains 32 to 35. Each flop is assigned to the clock port
that its clock pin traces back to through clock gates and buffers, and no
chain mixes the two clocks. The flops of each clock are cut into bands of
equal count from south to north and snake through 4 um columns from west to
east, as in the slice.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Wire from flop to flop (um)
     - ``scan_out`` inverted
   * - 32
     - ``core_clk``
     - 3,113
     - 5,932
     - yes
   * - 33
     - ``core_clk``
     - 3,113
     - 6,000
     - yes
   * - 34
     - ``core_clk``
     - 3,114
     - 5,905
     - no
   * - 35
     - ``hclk``
     - 447
     - 787
     - yes

A chain must not end on the first stage of a synchronizer (a ``sync_cell``
instance, ``*_sync.first_stage*``), because ``scan_out`` would then observe a
stage that can be metastable. Where a band ends on one, the last other flop of
the band is moved to the end. All eight ports lie below the east column, so
each ``scan_in`` wire crosses to the west end of its band and is buffered by
repair. The map is ``build/kingfisher_bin/scan_chains.map``, in the format of
the slice's. The floorplan check of the top reads the stitched database. It
traces all 36 chains, the 32 of the slices from port to port through the
slice pins, and holds the map to the top's four.

Once the slice's chains are stitched, its timing views carry arcs from
``core_clk`` to every ``scan_out`` pin, so the top's constraints time the
slices' scan outputs like any other output of a slice.

Clock trees of the top
~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters in the middle channel on the south edge and reaches the
top's 9,340 flops on that clock, 61 clock gates and the ``core_clk`` pins of
the eight slices. The tree builder takes each slice pin as a sink with the
insertion delay of the slice's Liberty view (about 180 ps at SS, the
``max_clock_tree_path`` arc), so a slice pin is clocked that much earlier than
the top's flops. ``hclk`` enters at the north edge above the west column and
reaches the register file's 447 flops and its clock gate. The buffers, the
wire estimate and the limits are those of the slice.

.. list-table:: Trees as built, placement parasitics at SS
   :header-rows: 1

   * - Figure
     - ``core_clk``
     - ``hclk``
   * - Sinks
     - 9,348
     - 447
   * - Buffers
     - 767
     - 28
   * - Levels
     - 3 to 9
     - 5 to 6
   * - Latency, clock gates and slice pins included (ps)
     - 207.5 to 403.6
     - 212.5 to 243.9
   * - Largest slew at a register (ps)
     - 59.9
     - 56.7
   * - Clock wire (um)
     - 22,427
     - 1,058

The latency range of ``core_clk`` spans the slice pins and the clock gates,
which take the clock early. On the extracted layout at SS (late arrivals) the
clock reaches the slice pins after 176 to 183 ps and the top's own flops after
360 to 380 ps, so with the slice's own tree of about 180 ps the slices'
flops are clocked within about 20 ps of the top's.

Timing repair at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The setup margin and the slew and load margin of the ``scan_en`` tree are the
slice's (10 ps and 10%). The top has no register file macro, so no clock pin
gets extra hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``hold_margin``
     - 20 ps
     - With 12 ps, legalizing the hold buffers of the global route stage
       took up to 14 ps from chain links at FF, and the extracted layout
       missed hold by 2.2 ps.
   * - ``crosstalk_repair``
     - 0
     - Repair otherwise buffers the nets into and over the slices against
       crosstalk, which no limit asks for. At the global route stage that put
       12,419 buffers on 11,438 nets, overflowed the west column and left the
       clock gates of the east output stages 101 ps short of setup.
   * - ``keep_port_buffers``
     - 1
     - Setup repair otherwise takes out the buffers that placement left
       behind input ports, and three AHB inputs then met logic directly.

``SI`` of a scan flop keeps its hold check in the functional mode, and
neighbouring flops of a chain often hang on different leaves of the tree, so
6,715 of the 7,377 hold buffers stand on chain links.

Hold on the routed top
~~~~~~~~~~~~~~~~~~~~~~

Two stages change the routed top before its final views, each with its
report under ``build/kingfisher_bin/reports/``.

``5_5_trim`` (``flow/hold_trim.tcl``, at both levels) takes a hold buffer
out of a path that ends under 50 ps of setup at SS when every hold path
through it keeps the level's margin without its delay, at SS and FF in
``func`` and ``shift``, and none on a scan link (``doc/plan.rst``, Power).

``5_6_hold`` (``flow/flat_hold.tcl``, at the top only) mends hold and setup
as flat timing sees them. The top's own timing counts each port's budget from the
mean clock arrival at the top's registers, which is all it can see; flat
timing counts it from the mean over every register of the clock, the
slices' among them. The slices' registers are clocked earlier than the
top's, so at FF the 1 GHz base top of release 1.4 counts from 203.9 ps in
its own timing and from 188.6 ps flat, and every path from an input port
has 15.3 ps less hold flat. At SS the 1 GHz base top of release 1.4.1
counts from 339.4 ps in its own timing and from 313.1 ps flat, so every
path to an output port has about 46 ps less setup flat, once the clock
reconvergence pessimism of each reference is counted. The stage writes the trimmed top's netlist and
parasitics as the final stage does, times them flat with the routed slices
at SS and at FF, one corner a session, and puts ``BUFx2_ASAP7_75t_R`` hold
buffers before the pin of every end of the top under 0 ps, enough to reach
+5 ps at the buffer's least delay (8 ps counted), and no more than leaves
10 ps of setup at SS (30 ps counted a buffer). For every end of the top
under 0 ps of flat setup it sizes up the buffers and inverters of the end's
path in the top, one drive step within the cell's family and threshold at
a time and the step that gains most first, until the top's own setup slack
has gained what flat timing lacks plus 10 ps, and it fails after six steps.
The changed cells are legalized with the rest in place, routed, and the
layout is timed flat again: the stage fails if any end is still under 0 ps
of hold or setup, if an end under a target lies inside a slice, or if a
report line does not parse. A layout with no such end
passes through as the trim left it. The values are in
``flow/settings/flat_hold.tcl``.

Routing and power at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7, around the slices and over
them on M7. M8 and M9 carry power only. The grid from the power stage already
joins the slices' M6 supply pins from the M7 straps, so routing adds nothing
to it. The global router takes 20% off every layer as in the slice. The
overflow that it reports is all against that adjusted capacity, at the west
end of the spine below the register file region, where the spine logic is
packed against the region's south edge and the wires from the AHB pins and
the register file cross it. Every edge there still has free tracks, and the
detailed route closes with no violation.

``6_final.gds`` is streamed from the DEF as for the slice. The slice's
``6_final.gds`` is read into it whole, so that its standard cells fill the
cells of the same name and each instance takes its transform from the DEF,
the north row mirrored. The slice's vias are renamed with the prefix
``bin_slice_`` first, because the top's DEF may use the same via names.

Results of the top
~~~~~~~~~~~~~~~~~~

Figures are the flow's own, as for the slice. The paths into and out of the
slices are timed by the slice's abstract and are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - ``4_place``
     - +71.3
     - not timed
     - not timed
     - not timed
     - 2 tracks
     - n/a
     - 33,462
     - 6,002
   * - ``5_2_cts``
     - +29.0
     - +44.6
     - +227.6
     - +20.0
     - n/a
     - n/a
     - 38,221
     - 5,957
   * - ``5_3_grt``
     - +11.0
     - +20.7
     - +250.4
     - +17.9
     - 1,381 tracks
     - n/a
     - 38,542
     - 6,016
   * - ``6_final``
     - +41.4
     - +6.3
     - +291.4
     - +8.1
     - n/a
     - 0
     - 38,542
     - 6,016

Cells count neither the 4,967 taps nor the fill, and the slices stand apart
(66,527 um2). The tree has 795 buffers, the ports 1,352 and hold repair added
7,377. Setup repair took out about 5,600 of the buffers of placement and
sized most cells down, so the cell area is what it was after placement. The
overflow at placement comes from the trial route without layer adjustment,
and that of the global route lies on 1,089 gcell edges, none of them short of
tracks. The detailed route on eight threads took 240 s.

Sign-off of the layout checks (slack, electrical, clocks, sdc, constrained,
exceptions, placement, macros, grid and routing) on the top's ``6_final.def``
passes all ten. It times the slices by their Liberty views, not flat.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, functional, SS
     - +40.8 ps (``rast7_ready`` to its east stage's buffer count)
   * - Worst hold slack, both modes
     - +5.7 ps at SS and +7.8 ps at FF (a chain link in east stage 4)
   * - Worst setup slack, shift, SS
     - +402.8 ps (the ``core_rst_n`` bound)
   * - Clock skew between registers
     - 27.3 ps
   * - Spread of the port registers about the mean, SS
     - 18.0 ps (``core_clk``), 20.1 ps (``hclk``)
   * - Largest clock pin slew, TT
     - 49.2 ps
   * - Worst slew, SS
     - 222 ps (limit 320 ps)
   * - Utilization
     - 71.1%
   * - Wire length
     - 580,274 um, none on M1, M8 or M9
   * - Router violations, opens, shorts
     - 0

Flat timing of both routed levels (``make flat-timing``) meets too, with
+55.2 ps of setup and +6.3 ps of hold at SS and +285.1 ps of setup and
+8.1 ps of hold at FF, on the same paths.

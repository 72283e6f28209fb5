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


Top clock tree and routing
==========================

Runs top-route-1 to top-route-4 carried ``kingfisher_bin`` from placement to a
routed, filled GDS with the stages that route the slice, on the routed slice's
abstract. The top's own flops were stitched into chains 32 to 35, three on
``core_clk`` and one on ``hclk``, and the case analysis that held the slices'
``scan_out`` pins was taken out of both modes' constraints, since the slice's
timing views now have arcs to those pins. Top-route-1 placed the netlist of
place-3 again on the routed slice's views (+90.8 ps of setup at SS). The
changed constraints are read by synthesis too, so top-route-2 to top-route-4,
runs of ``make final-kingfisher_bin``, started from the netlist synthesized
from them, which has six more cells and placed at +71.3 ps.

Top-route-1 lost setup and routing room at the global route. Repair on the
global route's parasitics took 10,862 nets into or over the slices as exposed
to crosstalk and put 12,419 buffers on 11,438 nets, after which the worst
setup path at SS was:

::

  Startpoint: rast0_ready (input port clocked by core_clk)
  Endpoint: g_east[0].u_east.u_held_gate.u_icg/ENA
  -101.4   slack (VIOLATED)

The ready input of each raster port feeds the clock gate of its east output
stage, which takes the clock about 190 ps before the flops that set the port
budget's reference, and the new buffers lengthened that path past its budget.
The global route overflowed by 2,941 tracks, mostly in the west column. No
limit of the specification or of sign-off asks for crosstalk buffering, so
the top's settings turn it off from the clock tree stage on
(``crosstalk_repair`` 0). With the same netlist, repair at the global route
then inserted 2 buffers, setup at SS came back to +41.8 ps and the overflow
fell to 1,468 tracks over the adjusted capacity, every edge still holding free
tracks. That database routed with no violation.

Top-route-2 passed nine of the ten layout checks of sign-off, with +77.6 ps of
setup at SS and +5.0 ps of hold at FF, and failed one item:

::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 3 ports meet logic with no buffer or pad between: haddr[6], hwdata[0], hwdata[1]

Placement had left a buffer behind these inputs, so the port buffering before
the tree passed them by, and setup repair after the tree took them out among
the over 5,000 buffers that it removed. The top's settings now keep every port
buffer (``keep_port_buffers`` 1). In top-route-3 the three buffers stayed, but hold
repair on the global route's parasitics ended at +12 ps, and legalizing its
655 new buffers took that to -8.7 ps at FF by the next global route and to
-2.2 ps on the extracted layout, on a chain link:

::

  g_east[4].u_east.held_data[26]$_DFF_P_/QN -> g_east[4].u_east.g_entry[3].entry[102]$_DFF_P_/SI
  -2.2   slack (VIOLATED)

Top-route-4 repairs hold to 20 ps at the top, which ended at +8.1 ps at FF on
the extracted layout. Against top-route-2 that took 3,131 more hold buffers,
4% more cell area and 37 ps of setup at SS. All ten layout checks of sign-off
passed:

::

  PASS  slack        36 of 36 items passed
        note: timed by the project's Liberty views as given, not flat: bin_slice
  PASS  electrical   13 of 13 items passed
  setup/func/SS  0.040837 ns, rast7_ready to g_east[7].u_east.buffer_count[2]$_DFF_P_/D
  hold/func/SS   0.005701 ns, g_east[4].u_east.held_data[31]$_DFF_P_/QN to g_east[4].u_east.g_entry[0].entry[53]$_DFF_P_/SI
  hold/func/FF   0.007799 ns, the same path

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - top-route-1, no crosstalk repair
     - top-route-2
     - top-route-3
     - top-route-4
   * - Buffers added by repair at the global route
     - 12,419
     - 2
     - 22
     - 16
     - 19
   * - Hold margin (ps)
     - 12
     - 12
     - 12
     - 12
     - 20
   * - Setup SS / hold FF at the global route (ps)
     - -101.4 / +3.3
     - +41.8 / +4.4
     - +31.1 / +8.4
     - +40.4 / -8.7
     - +11.0 / +17.9
   * - Global route overflow (tracks over the adjusted capacity)
     - 2,941
     - 1,468
     - 1,308
     - 1,327
     - 1,381
   * - Setup SS / hold FF, flow's extraction (ps)
     - not routed
     - +56.2 / +5.1
     - +79.7 / +5.7
     - +72.9 / -2.2
     - +41.4 / +8.1
   * - Setup SS / hold FF, sign-off (ps)
     - not run
     - not run
     - +77.6 / +5.0
     - not run
     - +40.8 / +7.8
   * - Router violations
     - not routed
     - 0
     - 0
     - 0
     - 0
   * - Cells without taps and fill
     - not counted
     - 35,763
     - 35,308
     - not counted
     - 38,542
   * - Cell area (um2)
     - not counted
     - 5,774
     - 5,777
     - not counted
     - 6,016
   * - Sign-off layout checks
     - not run
     - not run
     - 9 of 10
     - not run
     - 10 of 10

The remaining overflow lies at the west end of the spine just below the
register file region, where the placer packs spine logic against the region's
edge and the wires to the AHB pins cross it. The detailed route closed there
with no violation every time.

Most hold buffers (6,715 of 7,377 in top-route-4) stand on chain links,
because the functional mode keeps the hold check at ``SI`` and neighbouring
flops of a chain often hang on different leaves of the tree. Chains ordered by
the leaves of the tree would need far fewer, which was not tried.

Flat timing of top-route-4 (``make flat-timing``, the routed netlists of both
levels with each slice's own parasitics) meets at both corners: +55.2 ps of
setup and +6.3 ps of hold at SS, +285.1 ps of setup and +8.1 ps of hold at FF,
with the same worst paths as sign-off. Top-route-3 had read -2.2 ps of hold at
FF there too. The whole sign-off of the top (drc, lvs, ir, crossings and the
checks of the netlist) was not run.

Slice clock tree and routing
============================

Runs route-1 to route-4 carried ``bin_slice`` from the place-3 placement to a
routed, filled GDS with the stages after placement (stitching, clock tree,
global route, detailed route, final views). Each run took under two minutes
from placement to GDS, and the detailed route ended with no violation in all
four.

Route-1 repaired hold with a margin of 5 ps on global route parasitics. Once
the layout was extracted, the fast corner missed hold into the register files
by 1.9 ps:

::

  u_intake.insert_payload[35]$_SDFF_PP0_/QN -> u_payload.u_low.u_macro/wdata_in[35]
  131.8 ^ u_payload.u_low.u_macro/wclk
   50.0   library hold time
   -0.6   slack (VIOLATED)

The register file asks 50 ps of hold at every corner, so nearly every one of
its inputs carries hold buffers and ends close to the margin. Route-2 raised the margin to 12 ps, and sign-off of the
layout checks then passed timing but failed ``electrical``:

::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 145 ports meet logic with no buffer or pad between:
        bcast_box[0], bcast_box[10], bcast_box[11], bcast_box[12], bcast_box[13] and 140 more

The registers at the slice's ports took their data straight from the pins.
Route-3 buffers every switching port before the clock tree (162 inputs, 146
outputs), and the ten layout checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
     - route-3
     - route-4
   * - Hold margin (ps)
     - 5
     - 12
     - 12
     - 12, and 8 more at the register files
   * - Port buffers
     - no
     - no
     - yes
     - yes
   * - Flow, setup SS / hold FF, extracted (ps)
     - +102.2 / -1.9
     - +91.1 / +6.2
     - +85.3 / +4.0
     - +91.9 / +7.4
   * - Sign-off, setup SS / hold FF (ps)
     - not run
     - +92.4 / +6.8
     - +86.9 / +2.0
     - +92.4 / +7.2
   * - Global route overflow after repair
     - 1 track
     - 2 tracks
     - 2 tracks
     - 4 tracks
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Cells without taps and fill
     - not counted
     - 17,051
     - 17,205
     - 17,224
   * - Cell area (um2)
     - 3,012
     - 3,039
     - 3,087
     - 3,096
   * - Sign-off layout checks
     - not run
     - 9 of 10
     - 10 of 10
     - 10 of 10

The port buffers cost 5.5 ps of setup at SS and 4.8 ps of hold at FF in
sign-off, which left the register file inputs with 2.0 ps, less than flat
timing of the top may take from a block. A hold margin of 18 ps everywhere
took the flow's extracted hold at FF to +7.6 ps for 1,547 more hold buffers
(+3.8% of cell area), and was not kept. Route-4 instead gives only the register
file clock pins 8 ps more hold uncertainty during repair. Its first try failed
``electrical`` on the ``scan_en`` tree, which both modes hold by case analysis,
so that repair never saw it:

::

  fail slew/func/SS: 11 pins over; worst rebuffer1727/A 0.3387 ns (at most 0.32)

One inverter of the tree (``INVx1``) drove ten inverters. After the repair on
global route parasitics the case analysis is now lifted for a slew and load
repair with a 10% margin, which mended that net, and all ten layout checks
passed again.

The paths into and out of the register files rest on the kit's typical-only
model and are estimates.

The whole sign-off run on route-4 passed 25 checks and failed three:

::

  FAIL  structure    5 of 6 items passed
        fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input":
        bcast_prim[116], bcast_prim[117], bcast_prim[118]
  FAIL  gatesim      0 of 18 items passed
        fail final/test=workload: fails from seed2, seed3, ones: %Error: east_stage.sv:123:
        Assertion failed in kingfisher_bin_tb.dut.g_east[4].u_east
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for bin_slice
  PASS  ir           2 of 2 items passed   (VDD 0.757 %, VSS 0.717 %, at most 0.8)
  PASS  drc          3 of 3 items passed   (14944 stock markers not judged)
  PASS  lvs          7 of 7 items passed

The gate-level failures are the same on the synthesized netlist as on the
routed one, so they do not come from the layout. The run on route-3 gave the
same three failures.


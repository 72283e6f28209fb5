Runs
====

Each row is one run of the flow. Slack is setup slack at SS (0.63 V, 100 C)
with the 5% derates and 35 ps of uncertainty, from placement parasitics with
ideal clocks until a clock tree exists. Hold is not timed before the clock
tree. Overflow is the global route's after placement. Area is the standard cell
area, without macros or slices, and the utilization counts macros in. A record
of each run that decided something is in this folder.

For a routed run, slack and hold (at FF) are sign-off's on extracted
parasitics, or the flow's own extraction where sign-off was not run (route-1,
route-5, top-route-1 and top-route-3), overflow is that of the global route
after its timing repair, and DRC counts the detailed router's violations. Area
then leaves out taps and fill. A run that stopped at the global route gives
the figures of that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - ``bin_slice``
     - synthesis, ``WINDOW_DEPTH`` 56
     - -406.5
     - n/a
     - not timed
     - n/a
     - n/a
     - 2,249
     - ``r01_first_synthesis.rst``
   * - synth-1
     - ``kingfisher_bin``
     - synthesis
     - -5.3
     - n/a
     - not timed
     - n/a
     - n/a
     - 3,869
     - ``r01_first_synthesis.rst``
   * - synth-2
     - ``bin_slice``
     - synthesis, ``WINDOW_DEPTH`` 64, reset registered
     - +33.8
     - 0
     - not timed
     - n/a
     - n/a
     - 2,409
     - ``r01_first_synthesis.rst``
   * - synth-2
     - ``kingfisher_bin``
     - synthesis
     - +3.9
     - 0
     - not timed
     - n/a
     - n/a
     - 3,865
     - ``r01_first_synthesis.rst``
   * - place-1
     - ``kingfisher_bin``
     - placement, failed its checks
     - +85.2
     - 0
     - not timed
     - not run
     - n/a
     - n/a
     - ``r02_top_placement_checks.rst``
   * - place-2
     - ``bin_slice``
     - placement, 259 rows
     - +180.9
     - 0
     - not timed
     - 0
     - n/a
     - 2,909 (53.5%)
     - ``r03_slice_outline.rst``
   * - place-2
     - ``kingfisher_bin``
     - placement
     - +47.7
     - 0
     - not timed
     - 0
     - n/a
     - 4,010
     - ``r03_slice_outline.rst``
   * - place-3
     - ``bin_slice``
     - placement, 272 rows
     - +147.8
     - 0
     - not timed
     - 0
     - n/a
     - 2,915 (51.0%)
     - ``r03_slice_outline.rst``
   * - place-3
     - ``kingfisher_bin``
     - placement
     - +111.5
     - 0
     - not timed
     - 0
     - n/a
     - 5,945 (70.9%)
     - ``r03_slice_outline.rst``
   * - route-1
     - ``bin_slice``
     - placement to GDS, hold margin 5 ps
     - +102.2
     - 0
     - -1.9
     - 1
     - 0
     - 3,012 (53%)
     - ``r04_slice_route.rst``
   * - route-2
     - ``bin_slice``
     - placement to GDS, hold margin 12 ps
     - +92.4
     - 0
     - +6.8
     - 2
     - 0
     - 3,039 (53%)
     - ``r04_slice_route.rst``
   * - route-3
     - ``bin_slice``
     - placement to GDS, port buffers
     - +86.9
     - 0
     - +2.0
     - 2
     - 0
     - 3,087 (54%)
     - ``r04_slice_route.rst``
   * - route-4
     - ``bin_slice``
     - placement to GDS, register file hold, ``scan_en`` slew
     - +92.4
     - 0
     - +7.2
     - 4
     - 0
     - 3,096 (54%)
     - ``r04_slice_route.rst``
   * - signoff-2
     - ``bin_slice``
     - whole sign-off, SIGNOFF PASS
     - +92.4
     - 0
     - +7.2
     - n/a
     - 0
     - 3,096 (53.8%)
     - ``r06_slice_signoff.rst``
   * - route-5
     - ``bin_slice``
     - placement to GDS, 286 rows of 2,037 sites
     - +82.5
     - 0
     - +9.4
     - n/a
     - 323
     - n/a
     - ``r08_outline_at_freeze.rst``
   * - route-6
     - ``bin_slice``
     - placement to GDS, register file pairs on the M5 track phase
     - not kept
     - 0
     - not kept
     - n/a
     - 0
     - n/a
     - ``r08_outline_at_freeze.rst``
   * - signoff-3
     - ``bin_slice``
     - whole sign-off of route-6, stopped after ``ir`` failed (0.887%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r08_outline_at_freeze.rst``
   * - route-7
     - ``bin_slice``
     - placement to GDS, register file straps
     - +93.1
     - 0
     - +10.2
     - 7
     - 0
     - 3,059 (49.8%)
     - ``r08_outline_at_freeze.rst``
   * - signoff-4
     - ``bin_slice``
     - ``--only ir`` on route-7, drop 0.32%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r08_outline_at_freeze.rst``
   * - signoff-5
     - ``bin_slice``
     - whole sign-off of route-7, all passed but ``record``
     - +93.1
     - 0
     - +10.2
     - n/a
     - 0
     - 3,059 (49.8%)
     - ``r08_outline_at_freeze.rst``
   * - signoff-6
     - ``bin_slice``
     - whole sign-off of route-7 with ``--record``, SIGNOFF PASS
     - +93.1
     - 0
     - +10.2
     - n/a
     - 0
     - 3,059 (49.8%)
     - ``r08_outline_at_freeze.rst``
   * - signoff-7
     - ``bin_slice``
     - ``make signoff`` at 6d8dc98, whole sign-off, SIGNOFF PASS
     - +93.1
     - 0
     - +10.2
     - n/a
     - 0
     - 3,059 (49.8%)
     - ``r10_signoff_every_level.rst``
   * - top-route-1
     - ``kingfisher_bin``
     - global route, crosstalk repair on
     - -101.4
     - -711.0
     - +3.3
     - 2,941
     - n/a
     - n/a
     - ``r05_top_route.rst``
   * - top-route-1
     - ``kingfisher_bin``
     - placement to GDS, no crosstalk repair
     - +56.2
     - 0
     - +5.1
     - 1,468
     - 0
     - 5,774 (71%)
     - ``r05_top_route.rst``
   * - top-route-2
     - ``kingfisher_bin``
     - placement to GDS, new netlist
     - +77.6
     - 0
     - +5.0
     - 1,308
     - 0
     - 5,777 (70.8%)
     - ``r05_top_route.rst``
   * - top-route-3
     - ``kingfisher_bin``
     - placement to GDS, port buffers kept
     - +72.9
     - 0
     - -2.2
     - 1,327
     - 0
     - n/a
     - ``r05_top_route.rst``
   * - top-route-4
     - ``kingfisher_bin``
     - placement to GDS, hold margin 20 ps
     - +40.8
     - 0
     - +7.8
     - 1,381
     - 0
     - 6,016 (71.1%)
     - ``r05_top_route.rst``
   * - signoff-top-1
     - ``kingfisher_bin``
     - whole sign-off, SIGNOFF FAIL (lvs, drc, ir, record open)
     - +40.8
     - 0
     - +5.7
     - n/a
     - 39 deck markers, 56 shorts
     - 6,016 (71.1%)
     - ``r07_top_signoff.rst``
   * - top-route-5
     - ``kingfisher_bin``
     - placement to GDS, margin abstract, bump lattice, 286-row slices
     - +76.7
     - 0
     - +13.3
     - 1,321
     - 0
     - 5,986 (71.7%)
     - ``r09_top_bumps_and_abstract.rst``
   * - signoff-top-2
     - ``kingfisher_bin``
     - whole sign-off of top-route-5, SIGNOFF FAIL on pending rows left over
       and on the overlap with signoff-6 (``levels``, slices at 0 mW)
     - +76.7
     - 0
     - +13.3
     - n/a
     - 0
     - 5,986 (71.7%)
     - ``r09_top_bumps_and_abstract.rst``
   * - signoff-top-3
     - ``kingfisher_bin``
     - ``--only`` the checks of the recorded figures, with ``--record``
     - +76.7
     - 0
     - +13.3
     - n/a
     - n/a
     - 5,986 (71.7%)
     - ``r09_top_bumps_and_abstract.rst``
   * - top-route-6
     - ``kingfisher_bin``
     - global route, register file region 26 um north (not taken)
     - +60.5
     - 0
     - n/a
     - 245
     - n/a
     - n/a
     - ``r09_top_bumps_and_abstract.rst``
   * - signoff-top-4
     - ``kingfisher_bin``
     - ``make signoff`` at 6d8dc98, whole sign-off, SIGNOFF PASS
     - +76.7
     - 0
     - +13.3
     - n/a
     - 0
     - 5,986 (71.7%)
     - ``r10_signoff_every_level.rst``
   * - signoff-8
     - ``bin_slice``
     - whole sign-off, port budgets with modes, SIGNOFF PASS
     - +93.1
     - 0
     - +10.2
     - n/a
     - 0
     - 3,059 (49.8%)
     - ``r12_final_rtl_drop.rst``
   * - top-route-7
     - ``kingfisher_bin``
     - global route, register file and counters by name north of the pin band
     - n/a
     - n/a
     - n/a
     - stopped, GRT-0116
     - n/a
     - n/a
     - ``r11_top_congestion_and_ir.rst``
   * - top-route-8
     - ``kingfisher_bin``
     - global route, register file, counters and their gates from the spine north
     - n/a
     - n/a
     - n/a
     - 19
     - n/a
     - n/a
     - ``r11_top_congestion_and_ir.rst``
   * - top-route-9
     - ``kingfisher_bin``
     - placement to GDS, AHB side of the register file north of the pin band, M7 pair on each slice centre
     - +92.7
     - 0
     - +13.4
     - 11
     - 0
     - 6,098 (71.8%)
     - ``r11_top_congestion_and_ir.rst``
   * - top-route-10
     - ``kingfisher_bin``
     - global route, M4 reserve 10% (not taken)
     - n/a
     - n/a
     - n/a
     - 8
     - n/a
     - n/a
     - ``r11_top_congestion_and_ir.rst``
   * - top-route-11
     - ``kingfisher_bin``
     - global route, east stages in the east column (not taken)
     - n/a
     - n/a
     - n/a
     - stopped, GRT-0116
     - n/a
     - n/a
     - ``r11_top_congestion_and_ir.rst``
   * - signoff-top-5
     - ``kingfisher_bin``
     - whole sign-off of top-route-9, SIGNOFF FAIL on ``record`` only (wire length 4.8% shorter)
     - +92.7
     - 0
     - +13.4
     - n/a
     - 0
     - 6,098 (71.8%)
     - ``r11_top_congestion_and_ir.rst``
   * - signoff-top-6
     - ``kingfisher_bin``
     - ``--only routing --record``
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ``r11_top_congestion_and_ir.rst``
   * - drop-route-1
     - ``bin_slice``
     - drop, synthesis to GDS, pins placed anew (``frozen`` failed on 170 pins)
     - +74.4 (flow)
     - 0
     - +8.4 (flow)
     - 0
     - 0
     - n/a
     - ``r12_final_rtl_drop.rst``
   * - drop-top-route-1
     - ``kingfisher_bin``
     - drop, placement to GDS on drop-route-1, pins placed anew
     - +135.5 (flow)
     - 0
     - not kept
     - 10
     - 0
     - n/a
     - ``r12_final_rtl_drop.rst``
   * - drop-route-2
     - ``bin_slice``
     - drop, synthesis to GDS, the base's pins copied
     - +91.1 (flow)
     - 0
     - +6.7 (flow)
     - 0
     - 0
     - n/a
     - ``r12_final_rtl_drop.rst``
   * - signoff-drop-1
     - ``bin_slice``
     - whole sign-off of drop-route-2 with ``--record``, SIGNOFF PASS
     - +90.9
     - 0
     - +6.7
     - n/a
     - 0
     - 3,437 (54.2%)
     - ``r12_final_rtl_drop.rst``
   * - drop-top-route-2
     - ``kingfisher_bin``
     - drop, placement to GDS on drop-route-2, the base's pins copied
     - +122.6 (flow)
     - 0
     - +13.6 (flow)
     - 6
     - 0
     - n/a
     - ``r12_final_rtl_drop.rst``
   * - signoff-drop-top-1
     - ``kingfisher_bin``
     - whole sign-off of drop-top-route-2 with ``--record``, SIGNOFF PASS
     - +122.9
     - 0
     - +13.8
     - n/a
     - 0
     - 6,145 (71.8%)
     - ``r12_final_rtl_drop.rst``
   * - top-route-12
     - ``kingfisher_bin``
     - placement to GDS, spine edge bands of 30% (taken)
     - +48.5 (flow)
     - 0
     - +16.6 (flow)
     - 0
     - 0
     - 6,136
     - ``r14_spine_edge_bands.rst``
   * - drop-top-route-3
     - ``kingfisher_bin``
     - drop, as top-route-12 (taken)
     - +44.4 (flow)
     - 0
     - +2.6 (flow)
     - 1
     - 0
     - 6,166
     - ``r14_spine_edge_bands.rst``
   * - drop-top-route-4
     - ``kingfisher_bin``
     - drop, global route, bands of 20% (not taken)
     - n/a
     - n/a
     - n/a
     - 1
     - n/a
     - n/a
     - ``r14_spine_edge_bands.rst``
   * - drop-top-route-5
     - ``kingfisher_bin``
     - drop, global route, bands from x = 365 um (not taken)
     - n/a
     - n/a
     - n/a
     - 1
     - n/a
     - n/a
     - ``r14_spine_edge_bands.rst``
   * - drop-top-route-6
     - ``kingfisher_bin``
     - drop, global route, bands of 20% and sparse east column corners (not taken)
     - n/a
     - n/a
     - n/a
     - 2
     - n/a
     - n/a
     - ``r14_spine_edge_bands.rst``
   * - drop-top-route-7
     - ``kingfisher_bin``
     - drop, global route, bands of 30% and sparse east column corners (not taken)
     - n/a
     - n/a
     - n/a
     - 1
     - n/a
     - n/a
     - ``r14_spine_edge_bands.rst``
   * - drop-top-route-8
     - ``kingfisher_bin``
     - drop, global route, bands kept through repair (not taken)
     - n/a
     - n/a
     - n/a
     - 1
     - n/a
     - n/a
     - ``r14_spine_edge_bands.rst``
   * - top-route-13
     - ``kingfisher_bin``
     - global route, bands kept through repair (not taken)
     - n/a
     - n/a
     - n/a
     - 1
     - n/a
     - n/a
     - ``r14_spine_edge_bands.rst``
   * - signoff-top-7
     - ``kingfisher_bin``
     - ``--only placement,routing`` on top-route-12, both passed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 6,136
     - ``r14_spine_edge_bands.rst``
   * - signoff-top-8
     - ``kingfisher_bin``
     - ``--only placement --record`` on top-route-12
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,136
     - ``r14_spine_edge_bands.rst``
   * - signoff-drop-top-2
     - ``kingfisher_bin``
     - ``--only placement --record`` on drop-top-route-3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,166
     - ``r14_spine_edge_bands.rst``
   * - signoff-top-9
     - ``kingfisher_bin``
     - ``--only slack --record`` on top-route-12
     - +51.2
     - 0
     - +15.2
     - n/a
     - n/a
     - n/a
     - ``r14_spine_edge_bands.rst``
   * - signoff-drop-top-3
     - ``kingfisher_bin``
     - ``--only slack --record`` on drop-top-route-3
     - +47.1
     - 0
     - +8.4
     - n/a
     - n/a
     - n/a
     - ``r14_spine_edge_bands.rst``
   * - release-2
     - both levels, both revisions
     - ``make release`` on a clean checkout of 929d775: every level SIGNOFF
       PASS but the base top, which failed ``record`` (setup slack moved)
     - slice +93.1, drop slice +90.9, drop top +47.1
     - 0
     - slice +10.2, drop slice +6.7, drop top +8.4
     - n/a
     - 0
     - 3,059, 3,437, 6,166
     - ``r13_release.rst``
   * - signoff-top-10
     - ``kingfisher_bin``
     - whole sign-off with ``--release`` of release-2's base top, at e171f8b
     - +51.2
     - 0
     - +15.2
     - n/a
     - 0
     - 6,136 (71.8%)
     - ``r13_release.rst``
   * - signoff-drop-top-4
     - ``kingfisher_bin``
     - drop, whole sign-off with ``--release`` of release-2's drop top, at
       03591ed with the project row pending, SIGNOFF PASS
     - +47.1
     - 0
     - +8.4
     - n/a
     - 0
     - 6,166 (71.8%)
     - ``r13_release.rst``
   * - signoff-850-base
     - ``bin_slice``, ``kingfisher_bin``
     - whole sign-off of the base at 850 MHz on a build of 5790fbd, with the project checks and flat timing, SIGNOFF PASS at both levels
     - slice +93.1, top +51.2
     - 0
     - slice +10.2, top +15.2
     - n/a
     - 0
     - same as release-2
     - ``r13_release.rst``
   * - signoff-850-drop
     - ``bin_slice``, ``kingfisher_bin``
     - drop, the same at 850 MHz
     - slice +90.9, top +47.1
     - 0
     - slice +6.7, top +8.4
     - n/a
     - 0
     - same as release-2
     - ``r13_release.rst``
   * - 1ghz-rtl850
     - ``bin_slice``, ``kingfisher_bin``
     - 1 GHz with the 850 MHz RTL: the slice routed, the top to global route, the drop top routed
     - slice +42.1, top -2.8, drop flat -29.1
     - top -3.6
     - slice +5.2
     - top 2 tracks on 2 edges
     - 0
     - n/a
     - ``r16_1ghz_closure.rst``
   * - 1ghz-base-1
     - ``kingfisher_bin``
     - 1 GHz with ``eco/1ghz``, routed
     - +24.7
     - 0
     - +43.4 at SS
     - 1 track on 1 edge
     - 0
     - n/a
     - ``r16_1ghz_closure.rst``
   * - 1ghz-drop-1
     - ``kingfisher_bin``
     - drop, 1 GHz with ``eco/1ghz``, routed
     - -11.2
     - n/a
     - +43.7 at SS
     - 0
     - 0
     - n/a
     - ``r16_1ghz_closure.rst``
   * - 1ghz-base-bands
     - ``kingfisher_bin``
     - as 1ghz-base-1, spine edge bands from x = 269.3 um, to global route
     - +13.8
     - 0
     - +40.4 at SS
     - 6 tracks on 6 edges
     - n/a
     - n/a
     - ``r16_1ghz_closure.rst``
   * - 1ghz-base-2
     - ``kingfisher_bin``
     - as 1ghz-base-1, hold margin 12 ps, routed; flat +31.4 and +5.2 at FF
     - +42.0
     - 0
     - +9.7
     - 0
     - 0
     - 6,137 (as clean-1ghz)
     - ``r16_1ghz_closure.rst``
   * - 1ghz-drop-2
     - ``kingfisher_bin``
     - drop, as 1ghz-drop-1, hold margin 12 ps, routed; flat +35.6 and +8.2 at FF
     - +43.0
     - 0
     - +10.1
     - 1 track on 1 edge
     - 0
     - 6,303 (as clean-1ghz)
     - ``r16_1ghz_closure.rst``
   * - clean-1ghz
     - ``bin_slice``, ``kingfisher_bin``
     - ``make GRADE=1ghz signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 75d99b3: base slice and top SIGNOFF PASS with every project check, drop slice and top SIGNOFF PASS with every project check
     - base slice +41.8, top +41.1; drop slice +33.6, top +41.0
     - 0
     - base slice +4.7, top +9.5; drop slice +6.4, top +9.9
     - n/a
     - 0
     - 3,076, 6,137; drop slice 3,439, top 6,303
     - ``r16_1ghz_closure.rst``
   * - spares-850
     - ``bin_slice``, ``kingfisher_bin``
     - both revisions at 850 MHz with the spare cells of release 1.2, routed in
       the working build with the scripts of effb42b (layouts equal to
       clean-1.2-850's)
     - as clean-1.2-850
     - 0
     - as clean-1.2-850
     - slices 0; base top and drop top 1 track on 1 edge
     - 0
     - as clean-1.2-850
     - ``r18_spares.rst``
   * - spares-1ghz
     - ``bin_slice``, ``kingfisher_bin``
     - both revisions at 1 GHz with the spare cells of release 1.2, routed;
       flat +29.7 and +9.7 at FF in the base, +18.9 and +8.6 in the drop; not
       signed off
     - flow's own only
     - 0
     - flat timing only
     - base 0; drop slice 0, drop top 1 track on 1 edge
     - 0
     - not measured
     - ``r18_spares.rst``
   * - clean-1.2-850
     - ``bin_slice``, ``kingfisher_bin``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of effb42b:
       every level of both revisions SIGNOFF PASS with every project check
     - base slice +96.4, top +85.6; drop slice +84.8, top +124.4
     - 0
     - base slice +9.4, top +13.1; drop slice +6.2, top +11.9
     - n/a
     - 0
     - 3,083, 6,167; drop slice 3,460, top 6,157
     - ``r18_spares.rst``
   * - eco1-850
     - ``kingfisher_bin``
     - drop after ECO 1 at 850 MHz, 19 spare cells used and 40 nets routed
       again on M2 to M5; ``--only`` structure, equiv, rtl, frozen,
       placement, slack and routing passed
     - +124.5
     - 0
     - +11.9
     - n/a
     - 0
     - 6,157 (unchanged)
     - ``r17_eco1.rst``
   * - clean-1.3-850
     - ``kingfisher_bin``
     - ``make REVISION=drop-eco1 signoff-revision SIGNOFF_FLAGS=--record`` in
       the checkout of clean-1.2-850 at 7418fec: the ECO'd drop top SIGNOFF
       PASS with flat timing, the floorplan check and the hand-off
     - +124.5
     - 0
     - +11.9
     - n/a
     - 0
     - 6,157 (unchanged)
     - ``r17_eco1.rst``
   * - clean-1.2-1ghz
     - ``bin_slice``, ``kingfisher_bin``
     - ``make GRADE=1ghz REVISION=drop signoff-revision SIGNOFF_FLAGS=--record``
       in the checkout of clean-1.2-850 at 48221b7: drop slice and top SIGNOFF
       PASS with every project check, then the drop after ECO 1 SIGNOFF PASS
       (+17.0, +8.1); the base, next, was cut by the session's end
     - drop slice +31.3, top +16.7
     - 0
     - drop slice +9.0, top +8.1
     - drop top 1 track on 1 edge
     - 0
     - drop slice 3,490, top 6,286
     - ``r18_spares.rst``
   * - clean-1.2-1ghz-base
     - ``bin_slice``, ``kingfisher_bin``
     - ``make GRADE=1ghz REVISION=base signoff-revision SIGNOFF_FLAGS=--record``
       in the same checkout at 4010fc7: base slice and top SIGNOFF PASS with
       every project check, flat timing and ``check-origins``
     - slice +46.3, top +11.2
     - 0
     - slice +9.9, top +9.0
     - 0
     - 0
     - slice 3,092, top 6,144
     - ``r18_spares.rst``

   * - overflow-0
     - ``kingfisher_bin``
     - global route, base and drop at both grades, flow of 6c02e0b
     - 850 MHz +79.6, -2.1; 1 GHz +17.8, -28.0
     - 850 MHz 0, -2.1; 1 GHz 0, -407.8
     - 850 MHz +15.3, +13.6; 1 GHz +9.1, +9.8
     - 10, 1; 1, 3
     - n/a
     - 6,145, 6,232; 6,155, 6,229
     - ``r20_top_overflow.rst``
   * - overflow-1
     - ``kingfisher_bin``
     - global route, base and drop, bands from x = 393.5 um (not taken)
     - +60.1, +74.5
     - 0, 0
     - +15.8, +16.4
     - 3, 1
     - n/a
     - n/a
     - ``r20_top_overflow.rst``
   * - overflow-2
     - ``kingfisher_bin``
     - global route, base and drop, bands for global placement alone (taken)
     - +58.7, +57.3
     - 0, 0
     - +15.6, +18.8
     - 1, 3
     - n/a
     - n/a
     - ``r20_top_overflow.rst``
   * - overflow-3
     - ``kingfisher_bin``
     - global route, base and drop, and corner keep-outs to x = 505.6 um (not
       taken)
     - +36.7, +53.9
     - 0, 0
     - +6.3, +16.8
     - 2, 0
     - n/a
     - n/a
     - ``r20_top_overflow.rst``
   * - overflow-4
     - ``kingfisher_bin``
     - global route, base and drop at both grades, corner keep-outs to
       x = 510 um (taken)
     - 850 MHz +46.0, +53.5; 1 GHz -1.9, -40.2
     - 850 MHz 0, 0; 1 GHz -2.4, -110.7
     - 850 MHz +16.4, +11.5; 1 GHz -1.4, -4.6
     - 0, 0; 4, 3
     - n/a
     - n/a
     - ``r20_top_overflow.rst``
   * - overflow-5
     - ``kingfisher_bin``
     - global route, base and drop at both grades, and a target density of
       0.50 (taken)
     - 850 MHz +81.8, +58.0; 1 GHz -16.1, +10.1
     - 850 MHz 0, 0; 1 GHz -242.0, 0
     - 850 MHz +18.1, +16.7; 1 GHz -1.1, +9.4
     - 0, 0; 0, 0
     - n/a
     - n/a
     - ``r20_top_overflow.rst``
   * - overflow-6
     - ``kingfisher_bin``
     - global route, base and drop at both grades, and the keep-outs cleared
       before the global route stage's first route (taken, commit 582c54b)
     - 850 MHz +84.3, +57.4; 1 GHz -14.9, +12.2
     - 850 MHz 0, 0; 1 GHz -189.8, 0
     - 850 MHz +18.2, +17.4; 1 GHz +9.2, +10.3
     - 0, 0; 0, 0
     - n/a
     - 6,227, 6,234; 6,332, 6,209
     - ``r20_top_overflow.rst``
   * - power-1
     - ``bin_slice``
     - sign-off (``--only``), base at both grades, register file gates joined
       at the leaf level (not taken)
     - 850 MHz +55.6; 1 GHz +22.2
     - n/a
     - 850 MHz +1.6; 1 GHz +8.6
     - n/a
     - n/a
     - n/a
     - ``r21_release_1_4.rst``
   * - power-2
     - ``bin_slice``
     - sign-off (``--only``), base at 850 MHz, register file gates joined one
       level above the leaf (taken, commit e938ef3)
     - +65.0
     - n/a
     - +6.3
     - n/a
     - n/a
     - n/a
     - ``r21_release_1_4.rst``
   * - trim-1
     - ``kingfisher_bin``
     - routed, base and drop at both grades, hold trim timed without the
       extracted wires (not taken)
     - flow's report: 850 MHz drop -8.0 as the stage read it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r21_release_1_4.rst``
   * - trim-2
     - ``kingfisher_bin``
     - routed, base and drop at both grades, hold trim on the extraction read
       back (taken, commit f91d8c8)
     - flow's report: 850 MHz +88.0, +50.2; 1 GHz +43.0, +25.8
     - n/a
     - flow's report: 850 MHz +12.5, +13.8; 1 GHz +7.3, +8.5
     - n/a
     - n/a
     - n/a
     - ``r21_release_1_4.rst``
   * - clk-1
     - ``bin_slice``
     - sign-off (``--only``), base at 850 MHz, clock tree of ``BUFx8`` and
       ``BUFx4f`` (not taken)
     - +86.4
     - n/a
     - +8.3
     - n/a
     - n/a
     - n/a
     - ``r21_release_1_4.rst``
   * - clean-1.4-850
     - ``bin_slice``, ``kingfisher_bin``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 7cbceef:
       every level of both revisions SIGNOFF PASS with every project check;
       flat +108.3 and +2.3 at FF in the base, +75.7 and +5.8 in the drop
     - base slice +65.0, top +92.0; drop slice +75.2, top +83.5
     - 0
     - base slice +6.25, top +8.5; drop slice +8.0, top +17.1
     - 0 at every level
     - 0
     - 3,149, 6,227; drop slice 3,452, top 6,234
     - ``r21_release_1_4.rst``
   * - clean-1.4-1ghz-1
     - ``bin_slice``, ``kingfisher_bin``
     - ``make GRADE=1ghz signoff SIGNOFF_FLAGS=--record`` on the checkout of
       clean-1.4-850: base slice and top SIGNOFF PASS, flat hold at FF
       -0.1 at the base top (failed); stopped in the drop's top
     - base slice +42.5, top +31.8
     - 0
     - base slice +9.2, top +9.1; flat -0.1
     - 0 at every level
     - 0
     - 3,144, 6,330
     - ``r21_release_1_4.rst``
   * - flat-hold-1
     - ``kingfisher_bin``
     - the flat hold stage on a copy of the 1 GHz base build: 1 buffer, flat
       hold at FF +5.9 (taken, commit 22cd9b6), and four bad inputs on which
       it failed
     - flow's report +29.7; flat +50.9
     - 0
     - flow's report +9.0; flat +5.9 at FF
     - n/a
     - 0
     - n/a
     - ``r21_release_1_4.rst``
   * - clean-1.4-1ghz
     - ``bin_slice``, ``kingfisher_bin``
     - ``make GRADE=1ghz signoff SIGNOFF_FLAGS=--record`` on a clean checkout
       of 3de1b15: every level of both revisions SIGNOFF PASS with every
       project check; flat +50.9 and +5.9 at FF in the base, +31.3 and +4.5
       in the drop
     - base slice +42.5, top +31.8; drop slice +40.5, top +62.3
     - 0
     - base slice +9.2, top +9.1; drop slice +8.0, top +6.4
     - 0 at every level
     - 0
     - 3,144, 6,330; drop slice 3,448, top 6,209
     - ``r21_release_1_4.rst``
   * - clean-1.4-850-2
     - ``bin_slice``, ``kingfisher_bin``
     - ``make signoff SIGNOFF_FLAGS=--record`` in the checkout of
       clean-1.4-1ghz (3de1b15): every level of both revisions SIGNOFF PASS
       with every project check; figures as clean-1.4-850
     - as clean-1.4-850
     - 0
     - as clean-1.4-850
     - 0 at every level
     - 0
     - as clean-1.4-850
     - ``r21_release_1_4.rst``
   * - mend-1
     - ``kingfisher_bin``
     - the four tops with the mended register file, routed; a congestion
       report of the first route's marker, gone with commit fbfe6ad
     - n/a
     - n/a
     - n/a
     - 0 after repair at every top
     - n/a
     - n/a
     - ``r22_register_file_handshake.rst``
   * - clean-1.4.1-850
     - ``bin_slice``, ``kingfisher_bin``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
       8931391: every level of both revisions SIGNOFF PASS with every
       project check; flat +63.5 and +5.4 at FF in the base, +75.7 and +7.3
       in the drop
     - base slice +65.0, top +69.7; drop slice +75.2, top +119.6
     - 0
     - base slice +6.25, top +7.8; drop slice +8.0, top +10.8
     - 0 at every level
     - 0
     - 3,149, 6,066; drop slice 3,452, top 6,269
     - ``r22_register_file_handshake.rst``
   * - clean-1.4.1-1ghz-1
     - ``bin_slice``, ``kingfisher_bin``
     - ``make GRADE=1ghz signoff`` in the same checkout at 8931391: the base
       top's sign-off passed, flat setup -11.1 ps at SS on four output
       ports; stopped in the drop
     - base top +32.1; flat -11.1
     - -19.8 flat
     - base top +8.7
     - 0 at every level
     - 0
     - n/a
     - ``r22_register_file_handshake.rst``
   * - mend-3
     - ``kingfisher_bin``
     - stage ``5_6_hold`` sizes up four late paths of the 1 GHz base top
       (commit a8e912c); flat +4.6 at SS, +6.3 at FF
     - flat +4.6
     - 0
     - flat +6.3 at FF
     - 0
     - n/a
     - n/a
     - ``r22_register_file_handshake.rst``
   * - clean-1.4.1-1ghz
     - ``bin_slice``, ``kingfisher_bin``
     - ``make GRADE=1ghz signoff SIGNOFF_FLAGS=--record`` in the same
       checkout at a8e912c: every level of both revisions SIGNOFF PASS with
       every project check; flat +4.6 and +6.3 at FF in the base, +25.7 and
       +2.7 in the drop
     - base slice +42.5, top +32.1; drop slice +40.5, top +40.4
     - 0
     - base slice +9.2, top +8.7; drop slice +8.0, top +7.6
     - 0 at every level
     - 0
     - 3,144, 6,193; drop slice 3,448, top 6,273
     - ``r22_register_file_handshake.rst``

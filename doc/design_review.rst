Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Each finding below was
shown by a failing case. The plan was corrected for every finding, and each
row names the testbench run (``+test=NAME`` of ``tb/kingfisher_bin_tb.sv``) or
layout run that covers it. A second reading of the plan produced the cases in
the second table. Runs of the layout are recorded in ``runs/``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two windows of one slice, split by a state change, send the same
       records as one window would, so the raster engine draws the second
       primitive in the first state.
     - high
     - Every drained window starts with a window record that carries the
       state number of its first primitive.
     - ``edges`` (tiles (0,0) and (4,0) across a state change), every run
       compares window records exactly
   * - 2
     - A per-tile epoch for the drop needs 2,048 flops a slice and aliases
       after 16 state changes.
     - high
     - Epochs are local to a window and start at 0; a token precedes any
       record whose epoch differs from the previous one in its run.
     - The drop's cases: ``drop_first`` (a tile whose first entry has a
       non-zero epoch, and a state change on a window's first primitive
       after a full close), ``drop_closes`` (full and flush closes with
       epochs) and ``drop_changes`` (16 and more state changes between a
       tile's entries), in ``+test=drop_cases +revision=drop``. The drop's
       utilization against 54% is in run signoff-drop-1
       (``runs/r12_final_rtl_drop.rst``)
   * - 3
     - A scissor written over AHB lands between primitives at a random
       point, so primitives next to a draw boundary take the wrong scissor.
     - medium
     - The scissor travels in the stream as a scissor record and the box
       unit applies it in order.
     - ``scissor`` (scissor records between primitives sent in consecutive
       cycles)
   * - 4
     - A two-entry skid at the east edge with a registered ready passes
       three records in five cycles.
     - medium
     - The slice sends against credits for an east stage of 5 records,
       the length of the credit loop.
     - ``workload`` (release_pct on every port), ``random`` runs with random
       ready patterns
   * - 5
     - Throughput figures that use only large primitives or count tokens
       cannot fail where the design is tight.
     - medium
     - release_pct counts only pairs in a phase of one-pair tile runs;
       accept_pct runs a phase in which windows close on full and turn over.
     - ``workload`` fails below the goals
   * - 6
     - A core reset alone strands every credit, and a sender that restarts
       with a full pool loses its first primitive.
     - high
     - The sender's count resets with the core domain and the binner grants
       the pool after its reset ends.
     - ``core_reset`` (primitive sent in the first cycle a granted credit
       allows)
   * - 7
     - A flop behind a closed clock gate misses the synchronous reset, so a
       stalled port keeps its valid through reset.
     - high
     - Every clock gate's enable includes its domain's reset.
     - ``core_reset`` (port 3 stalled holding a record)
   * - 8
     - A two-flop synchronizer on ``hresetn`` drops the first transfer after
       reset.
     - high
     - ``hresetn`` is released synchronously to ``hclk`` and used directly.
     - ``ahb_reset`` (write in the first cycle after the reset, then read)
   * - 9
     - A reset of one domain tears a crossing or hangs an AHB read.
     - medium
     - Handshakes end with a defined result and no access waits on the core.
     - ``ahb_reset``, ``core_reset`` (AHB reads during a core reset)
   * - 10
     - A 100 x 70 um slice cannot start near 50% utilization.
     - high
     - The outline comes from the first synthesis's counts (first estimate
       110 x 72 um).
     - Runs synth-1 to place-3 derived the first outline from the placed
       area (``runs/r03_slice_outline.rst``). At RTL freeze it was set from
       the routed area of run signoff-2, and the base routes at 49.8%
       (route-7, ``runs/r08_outline_at_freeze.rst``) and the drop at 54.2%
       (signoff-drop-1, ``runs/r12_final_rtl_drop.rst``)
   * - 11
     - Four macros along one edge do not fit, and side by side the outer
       pins face a neighbour's obstruction.
     - medium
     - The macros stand upright in back-to-back pairs with pin channels
       facing logic.
     - Floorplan check of the placed slice (R0 and MY pairs back to back,
       pins outward, channels clear); run place-3 routes globally with no
       overflow, the tightest spot at the west pins, not at a macro. Run
       route-5 found the macro pins' access sensitive to the M5 track phase
       (323 router markers at one pair); with the pair centres on the track
       phase, route-7 has no marker
   * - 12
     - A 30 um spine lacks tracks for about 1,010 east-west nets.
     - high
     - The spine is about 45 um.
     - Run place-3 of the top: no global route overflow, M4 20% and M6 18%
       used. Routed in top-route-5 with no router marker. Its global route
       after timing repair leaves overflow only in the west column beside
       the pin band of ``u_slice4``, none in the spine
   * - 13
     - The east column is overfull at 15 um.
     - medium
     - The east column is about 25 um.
     - Run place-3 of the top: no overflow, but the placer puts the east
       stages of ports 0 and 4 in the spine's east end. In the routed
       top-route-5 the cells fill 26.2% of the east column
       (``make check-outline``)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 36

   * - No.
     - Failing case
     - Outcome
     - Covered by
   * - 1
     - A registered ready in front of the output register loses or repeats a
       record when ready falls.
     - Fixed in the specification: ``rastN_ready`` controls the output
       register and the buffer read directly; only the credit to the slice
       is registered.
     - ``random`` runs (random ready per port, each record exactly once)
   * - 2
     - A scissor past the screen wraps the tile columns and loses visible
       primitives.
     - Fixed in the specification: each scissor record is intersected with
       the screen at full signed width before it is stored.
     - ``scissor`` (scissor x = -100 to 5000, triangle x = -50 to 100)
   * - 3
     - A state change waits for a window before it closes the open one, so
       the port idles between windows.
     - Fixed in the specification: the close is broadcast at once and the
       primitive follows later.
     - ``state_close`` (pair rate with a state change every ten primitives)
   * - 4
     - A toggle request repeats or appears when one domain resets alone.
     - Fixed in the specification: four-phase levels that idle at 0, and a
       core-side synchronizer that follows the request through reset.
     - ``ahb_reset``, ``core_reset``
   * - 5
     - A core reset tears a snapshot while the AHB side captures it.
     - Fixed in the specification: the held snapshot is not reset and loads
       only on a new request.
     - ``core_reset`` (snapshot across a core reset)

Review of the landed base and the drop
--------------------------------------

A review of what landed after the first sign-off, and of the final RTL drop,
raised the items below. Each names the run, test or document that covers it.
The runs were made between commits 84622fe and feac437, and the testbench
runs pass at feac437. Item 1's last runs, top-route-12 and drop-top-route-3,
were made at commit a1b2fce, and run release-2 signed off both revisions at
929d775.

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 32

   * - No.
     - Finding
     - Outcome
     - Covered by
   * - 1
     - The top's global route leaves 1,321 tracks of overflow in the west
       column beside the pin band of ``u_slice4``, which only the detailed
       router clears.
     - The register file's AHB side moved north of the pin band, its
       counter registers left with the counters, which left 11 tracks on 9
       edges at the corners of ``u_slice3`` and ``u_slice7``, where the east
       stages of the western ports sit in the spine. Partial placement
       blockages along the spine's edges there then cleared the base: no
       overflow. The drop keeps 1 track on 1 edge at ``u_slice3``'s
       north-east corner (open).
     - Runs top-route-7 to top-route-11, maps in
       ``runs/r11_top_congestion_and_ir.rst``; runs top-route-12 and
       drop-top-route-3 in ``runs/r14_spine_edge_bands.rst``
   * - 2
     - The top's drop is 1.95% of its 2.2% share, and the drop raises the
       slices' power.
     - An M7 pair astride each slice's centre column: 0.94% on the worst
       rail, room for 2.3 times the base's power.
     - Run signoff-top-5, ``runs/r11_top_congestion_and_ir.rst``; 0.94%
       again in signoff-top-10 (``runs/r13_release.rst``)
   * - 3
     - Four RTL assertions were deleted because they fired before reset in
       gate simulation.
     - Restored, each disabled until the core reset has acted. The
       synthesized netlists of both levels are identical.
     - ``doc/verification.rst`` (RTL assertions), each seen to fire once
   * - 4
     - The settle counter mutant survives because the wait after ``hresetn``
       is left open.
     - The wait is stated in ``doc/interface.rst`` and the model, and
       ``ahb_reset`` holds every request to the simulated counts.
     - ``+test=ahb_reset``; the mutant fails it on a request of 10 cycles
   * - 5
     - The slice's port budgets name no modes.
     - Each budget names its modes.
     - Run signoff-8, SIGNOFF PASS
   * - 6
     - No picture of the routed slice and no maps at global route.
     - Committed.
     - ``doc/floorplan.rst`` (Maps at global route)
   * - 7
     - The plan keeps the estimate of 21,000 cells a slice.
     - The placed counts are stated beside it.
     - ``doc/plan.rst`` (Window depth)
   * - 8
     - The drop's boundary cases: 0, 1, 7, 8, 9 and more state changes in
       one window, a change on a window's first primitive, a first entry
       with a non-zero epoch, tokens between single pairs, flush and full
       closes with epochs, scissor records between changes, and a core
       reset with epochs in both windows.
     - Cases generated by the reference model, each with measured claims.
     - ``drop_changes``, ``drop_first``, ``drop_tokens``, ``drop_closes``,
       ``drop_scissor`` and ``drop_epochs`` in ``+test=drop_cases``;
       ``drop_reset_full`` and ``drop_reset_sparse`` in ``+test=core_reset``
       of the drop
   * - 9
     - Tokens could stall the port, or a token could be counted as a pair.
     - ``state_span_pct`` counts pairs and tokens, and fails below 90.
     - ``+test=state_close +revision=drop``, 99.8

RTL of the 1 GHz speed grade
----------------------------

Moving only the period to 1,000 ps on the 850 MHz layouts left two units of
the top short, with the port budgets kept at 470, 590 and 1,100 ps. Both are
changed by the grade's patch set ``eco/1ghz``, which applies after either
revision's own, and neither change is seen at a port or a register. Runs and
figures are in ``runs/r15_1ghz_rtl.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``rast3_ready``, arriving 590 ps after the clock, reaches the clock
       gate of the east output register and the adder of ``buffer_count``,
       about -125 ps at 1 GHz, and ``rastN_data`` leaves from a register
       clocked late behind that gate, about -60 ps.
     - high
     - Every register of the east stage takes one of two next states, for a
       stalled and for a ready port, prepared from registers, and
       ``rastN_ready`` only selects between them. The output register holds
       by a mux on the free-running clock, the buffer's empty flag is a
       register, and its read pointer is one-hot. The buffer entries keep
       their gates, whose enables do not depend on the ready.
     - The testbench at ``+period_ns=1.000`` in both revisions (random ready
       in ``random``, ``edges`` and ``counters``, port 3 stalled through a
       core reset in ``core_reset``), ``make check-latency`` (pick to east
       edge 5 cycles) and ``make check-unknown`` of both revisions, the
       grade's synthesis and placement in ``runs/r15_1ghz_rtl.rst``
   * - 2
     - The 13 event counters add across 32 bits and clear in one cycle,
       about -109 ps over 41 endpoints at 1 GHz.
     - high
     - Each counter's 7-bit low part has a registered carry, which the
       upper 25 bits add one edge later as a 12-bit middle and a 13-bit
       high part, the high part's share skipping the middle when it is all
       ones. The snapshot takes the upper bits plus the pending carry, so it
       holds the exact count, and no add is made on the ``hclk`` side. The
       low part is short so that the cases carry out of it.
     - ``counters`` (clear and snapshot with clear in one write, then zero),
       ``workload`` and ``core_reset`` (snapshots during a core reset and
       against the model after every case), ``ahb_reset``, in both
       revisions; the grade's synthesis and placement in
       ``runs/r15_1ghz_rtl.rst``

Findings on the release and on the 1 GHz grade
----------------------------------------------

A reading of release 1.0 gave the first four rows, and a review of the
1 GHz grade's plan against the budgets, the grade's limits and the release's
timing reports gave the other five (numbered as in that review). The plan and
the grade's limits were corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The hand-off constraints source the sign-off command's SDC
       procedures from its install folder, so they fail to load in a plain
       session with only the hand-off folder and the kit.
     - high
     - The hand-off writes one SDC for each mode and corner from the routed
       layout, with the period resolved and each port delay given against
       the register clock pin that the sign-off picks at that corner
       (``-reference_pin``).
     - ``make check-handoff``, steps ``check-handoff-sdc-LEVEL-MODE``: every
       port slack within 1 ps of the project's constraints at SS and FF,
       0.00 ps at both levels of both revisions of both grades, and seen to
       fail on three bad inputs (``checks/README.rst``)
   * - R2
     - No run record shows a final path, so nobody can see what limits the
       released design.
     - medium
     - The release record gives the worst setup path at SS and hold path at
       FF of every level of both revisions and of flat timing, and the
       grade's records do the same.
     - ``runs/r13_release.rst`` (Worst paths), ``runs/r16_1ghz_closure.rst``
   * - R3
     - A reused build folder keeps an earlier run's congestion report beside
       a clean global route, because the router writes one only when an
       edge is over capacity.
     - low
     - The global route stage deletes the report before its last route.
     - runs ``1ghz-base-1`` (a report, 1 track) and then ``1ghz-base-2`` in
       the same folder (no report, 0 tracks)
   * - R4
     - A run record names a layout tool by its product name outside
       ``tools/``.
     - low
     - The record speaks of the router.
     - a search of every file outside ``tools/`` for the tools' names finds
       none
   * - 14
     - ``rast3_ready`` to ``g_east[3].u_east.buffer_count[2]`` keeps
       +51.2 ps at 850 MHz with its register clocked 59 ps before the mean
       arrival, and falls to about -125 ps at 1 GHz with the budget of
       590 ps. The plan still described a registered ready.
     - high
     - The plan names the east stage as the grade's main risk and states
       ready as built. The grade's patch set prepares both next states and
       lets the ready select between them.
     - the grade's sign-off timing at the east ports, and the testbench's
       random-ready runs at ``+period_ns=1.000`` in both revisions
   * - 15
     - The plan named the broadcast (+373 ps at 1 GHz) and the western
       slices' outputs (+102 ps) as critical, and missed the event counters
       (about -109 ps), the window model (about -15 ps) and the picker
       (about -35 ps).
     - high
     - The plan lists the counters, the window model, the picker and the
       east stage, and the grade's synthesis, placement and repair were
       read before any route.
     - runs ``1ghz-rtl850`` and ``1ghz-base-2``, the class table in the
       plan's Speed grade 1 GHz
   * - 16
     - The drop's flat hold at FF, +2.6 ps at 850 MHz, is on the top's own
       scan link from ``u_counters.pair_seen[2]`` to
       ``u_issue.g_copy[2].copy_prim[5]``. No chain joins a top flop to a
       slice flop, so lock-up latches between trees change nothing.
     - medium
     - The grade's flat hold at FF is read for the worst scan link as well
       as the worst path.
     - ``make GRADE=1ghz flat-timing`` of both revisions: worst scan links
       +9.7 and +10.1 ps, worst paths +5.2 and +8.2 ps, neither a scan
       link (``runs/r16_1ghz_closure.rst``)
   * - 17
     - Port budgets as shares of the period give 400 and 502 ps at 1 GHz
       against the specification's 470 and 590 ps, and would hide the
       misses at the east edge.
     - high
     - The grade's limits and constraints keep 470, 590 and 1,100 ps.
     - the grade's sign-off checks ``sdc`` and ``slack`` of
       ``kingfisher_bin_1ghz`` and ``kingfisher_bin_1ghz-drop``
   * - 18
     - 470/1176 of 1,000 ps is 399.66 ps, below a share of 40.0%, and 40%
       of 1,176 ps is 470.4 ps, a change to the released constraints.
     - low
     - Removed with finding 17. Both grades read one set of constraints
       with the budgets in ps and the period from ``CORE_PERIOD``.
     - the 850 MHz grade's sign-off of every level after the change, with
       the record's figures unchanged (base slice +93.1 ps, base top
       +51.2 ps)
   * - 19
     - Every obvious place for the drop's revision (spare bits of ``ID`` or
       ``STATUS``, the hole at 0x00C, the word after ``STALL``) fails the
       locked testbench, which reads them as zero or as released.
     - high
     - ``REVISION`` lies at 0x050, which the locked testbench never
       accesses, and the ECO's test is an added bench run of its own.
     - the locked testbench unchanged on the drop after ECO 1 (bench check of
       ``kingfisher_bin-drop-eco1`` and ``kingfisher_bin_1ghz-drop-eco1``),
       and ``tests/eco1_revision_tb.sv`` as an extra bench there (at commit
       45e78db; in release 1.4, ``tests/power_tb.sv`` on both revisions)
   * - 20
     - A plain incremental route of the new nets moves neighbouring wires
       and the clock trunks on M4 to M7, which a frozen table holding those
       layers fails, and a trunk moved by 3 ps can turn the drop's flat hold
       at FF negative.
     - high
     - The changed nets are routed with every other net held as special
       wiring and spliced into the layout. The frozen table holds every
       layer that the change does not use, and flat timing runs on the
       changed layout.
     - the frozen check of the ECO's configurations and
       ``make REVISION=drop-eco1 flat-timing`` at both grades
       (``runs/r17_eco1.rst``)
   * - 21
     - The kit has AO22 but no two-input mux, and tying every input of a
       spare flip-flop ties ``SE`` and leaves ``QN`` open, which fails the
       floorplan check.
     - medium
     - A select is an AO22 and an inverter. A spare flip-flop has only ``D``
       tied, with ``SE`` on ``scan_en`` and ``SI`` and ``QN`` in a chain.
     - ``make check-floorplan-LEVEL`` on the release 1.2 layouts, which
       counts the groups and traces every spare flip-flop through a chain
   * - 22
     - A configuration's name defaults to its file's, so the ECO's
       ``kingfisher_bin.toml`` would empty the base top's report folder, and
       the IR split check would read the ECO's figures.
     - medium
     - The ECO's configurations are named ``kingfisher_bin-drop-eco1`` and
       ``kingfisher_bin_1ghz-drop-eco1``, each with its report in its own
       folder.
     - ``make signoff`` of every configuration, each report under
       ``build/signoff/NAME``
   * - 23
     - Release 1.2 adds no register, so a drop part made with its metal
       would read zero at 0x050, like the base, while it sends state tokens.
     - low
     - For the drop, release 1.2 is a base-layer release only, and its metal
       is the ECO's (release 1.3).
     - none, the release notes state it
   * - 24
     - Moving a clock gate toward the root, or adding an enable on a tight
       path, takes setup from paths that have little: the east stage's held
       gate takes ``rastN_ready`` on its enable with about +51 ps at 850 MHz,
       and an enable from the picker's move decision would sit on the
       grade's worst path.
     - high
     - Every new enable is bounded by its setup slack at SS at 1 GHz. Release
       1.4's only new enables are the register files' own (530 to 660 ps at
       SS at 1 GHz in release 1.2), no gate is moved, and the ready-driven
       gates and the picker's registers are as they were.
     - sign-off setup at SS at both grades (runs clean-1.4-850 and
       clean-1.4-1ghz), and the breakdown before and after
       (``runs/r21_release_1_4.rst``)
   * - 25
     - The SLVT share is SLVT cells over all cells, so taking cells out
       raises it with no SLVT cell added.
     - medium
     - The share is judged on release 1.4's own cell count.
     - ``make check-slvt`` on every 1.4 layout, within ``make signoff`` at
       both grades
   * - 26
     - The drop top's scan link from the event counters holds a few ps at
       FF, so a hold buffer taken off it fails hold there by about one
       buffer delay.
     - medium
     - The trim stage (``flow/hold_trim.tcl``) checks hold in ``func`` and
       ``shift`` at SS and FF before each removal, and takes out no buffer
       on a scan link.
     - the stage's reports (``reports/5_5_trim.rpt``), sign-off hold in both
       modes and flat timing at FF (runs clean-1.4-850 and clean-1.4-1ghz)
   * - 27
     - Release 1.3's ECO configurations start from release 1.2's drop and
       apply a patch that 1.4 already holds, so ``make signoff`` fails on
       them at the 1.4 head.
     - medium
     - The ECO 1 set, revision and configurations leave the head; release
       1.3 rebuilds from commit 45e78db. The ECO stage's held routing and
       splice stay in ``flow/eco.mk``.
     - ``make signoff`` and ``make GRADE=1ghz signoff`` at the 1.4 head
       (runs clean-1.4-850 and clean-1.4-1ghz)
   * - 28
     - A 1.4 base part and a 1.2 base part both read ``ID`` and zero at
       0x050, so a driver workaround for the new clock gating could not be
       limited to 1.4 parts.
     - low
     - Both revisions of 1.4 carry ``REVISION``: 0x00140000 in the base and
       0x00140001 in the drop.
     - ``tests/power_tb.sv`` on both revisions at both grades (reads in
       traffic, in each reset alone and in the first cycle after each), and
       ``make check-power-bench-faults`` (23 faulty copies)

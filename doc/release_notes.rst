Kingfisher-BIN release notes
============================

Release 1.0
-----------

Release 1.0 delivers Kingfisher-BIN in two revisions, each as a top level,
``kingfisher_bin``, with eight copies of the hardened slice ``bin_slice``, in
ASAP7 at 850 MHz. Both revisions have the same outline, pins and placement
of slices and register files, so the GPU top can take either.

.. list-table::
   :header-rows: 1

   * - Revision
     - Content
     - Built by
   * - ``base``
     - Windows close on full, on ``flush`` and on every state change. The
       raster ports carry window records and primitive-tile pairs.
     - ``make``, from ``rtl/``
   * - ``drop``
     - The final RTL drop: windows span up to eight state changes, and tile
       runs carry state tokens (record kind 2). The token format awaits the
       approval of the driver team.
     - ``make REVISION=drop``, from ``rtl/`` patched by ``eco/drop``

Build and sign-off
~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   make release

This builds both levels of the base and of the drop to GDS from a clean
checkout, runs the whole sign-off of every level with the release bars, and
then the project's own checks. Run release-2 did this on a clean checkout of
commit 929d775 on the 15 cores of the build machine, in 2 hours 19 minutes,
while partial sign-off runs and the hand-off checks of the working build
shared the machine.

The base's top failed only the record of its setup slack, which the spine's
edge bands had moved. Both tops' slack was recorded again (commit e171f8b)
and pulled into the checkout before the drop's top was signed off, and the
base's top then passed with the release bars on the same build (run
signoff-top-10). Every level of both revisions ended in SIGNOFF PASS, and
every project check passed. The drop's top passed again with the release
bars once ``signoff/pending`` held its project row (run signoff-drop-top-4,
commit 03591ed). ``runs/r13_release.rst`` gives the excerpts.

Views
~~~~~

``make handoff`` and ``make REVISION=drop handoff`` gather each level's GDS,
netlists with and without supply pins, LEF abstract, Liberty at SS, TT and
FF, SPEF per corner, SDC per mode, scan chain table and a manifest with
checksums and the commit. ``make check-handoff`` holds the abstracts to the
routed layouts and a set of boundary arcs to flat timing, and passed 6 of 6
checks for each revision. The integration notes are ``doc/handoff.rst``.

Figures
~~~~~~~

Each figure comes from a whole sign-off run of the level with the release
bars, on a build made from a clean checkout of commit 929d775 (run
release-2; the base top's run is signoff-top-10, on the same build);
``runs/r13_release.rst`` holds the excerpts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base slice
     - Base top
     - Drop slice
     - Drop top
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack at SS
     - +93.1 ps
     - +51.2 ps
     - +90.9 ps
     - +47.1 ps
   * - Hold slack
     - +10.2 ps
     - +15.2 ps
     - +6.7 ps
     - +8.4 ps
   * - Static drop, worst rail
     - 0.32%
     - 0.94%
     - 0.32%
     - 0.95%
   * - Power at TT on the workload
     - 32.6 mW
     - 273.4 mW
     - 32.9 mW
     - 275.4 mW
   * - Utilization
     - 49.8%
     - 71.8%
     - 54.2%
     - 71.8%
   * - Placed cells
     - 17,278
     - 39,698
     - 19,443
     - 39,996

.. list-table::
   :header-rows: 1

   * - Project check
     - Base
     - Drop
   * - Flat timing, setup and hold at SS
     - +51.8 ps, +39.2 ps
     - +59.8 ps, +6.9 ps
   * - Flat timing, setup and hold at FF
     - +282.2 ps, +10.6 ps
     - +301.6 ps, +2.6 ps
   * - Static drop over both levels, VDD and VSS
     - 1.02%, 1.27%
     - 1.03%, 1.27%
   * - Acceptance to insertion, tile pick to east edge
     - 7 of 9, 5 of 10 cycles
     - 7 of 9, 5 of 10 cycles, 5 behind a token
   * - SLVT share
     - 0.43%
     - 0.46%
   * - Scan shift
     - 36 chains, 49,987 flops
     - 36 chains, 54,203 flops

Open
~~~~

The drop top's global route after timing repair leaves 1 track of overflow
on 1 gcell edge, inside ``u_slice3``'s outline at its north-east corner,
where the buses of the western ports' east stages turn into the east column.
The detailed router clears it with no marker. The base's global route ends
with no overflow. The register file macro has a typical
timing view only and no layout, so every figure that rests on it is an
estimate.

Release 1.0.1
-------------

Release 1.0.1 mends what a reading of release 1.0 found, and leaves the
850 MHz layouts as they were released. Every level of both revisions was
signed off again without the release bars on a build of commit 5790fbd with
the same setup and hold figures to the 0.1 ps (runs signoff-850-base and
signoff-850-drop), with every project check, flat timing and, for the drop,
``check-origins``. The frozen check and ``check-origins`` show one outline,
one pin placement and one placement of slices and register files. The
figures are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Change
     - Effect
   * - Hand-off constraints stand alone
     - One SDC for each level, mode and corner (``LEVEL_CORNER.MODE.sdc``),
       with the period resolved and every port delay given against the
       register clock pin that the sign-off picks at that corner. No file
       reads the sign-off command's procedures. ``make check-handoff``
       loads each alone and finds every port slack within 1 ps of the
       project's constraints, and now passes 10 checks for each revision.
   * - Worst paths in the release record
     - ``runs/r13_release.rst`` gives the worst setup path at SS and hold
       path at FF of every level and of flat timing.
   * - Congestion report
     - The global route stage deletes an earlier report, so a report stands
       exactly when the run left overflow.
   * - Constraints take the period from ``CORE_PERIOD``
     - 1,176 ps unless it is set. The 850 MHz constraints as read are
       unchanged.

This sign-off ran on the working build, not from a clean checkout, and the
1.0.1 hand-off was gathered in a separate build folder of the same commits.

Release 1.1
-----------

Release 1.1 adds the 1 GHz speed grade of both revisions for a faster part
of the same GPU family. The grade keeps the outline, pin placement, slice
origins and register file origins of 850 MHz, and the port budgets in ps
(470, 590 and 1,100), so the GPU top takes either grade without change.
``hclk`` stays at 400 MHz and shift at 100 MHz, and both latency bounds hold
in cycles. The grade changes the east stages, so that ``rastN_ready`` only
selects between prepared next states, and gives the event counters a
registered carry. Neither change is seen at a port or in a register read.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1 GHz, base
     - 1 GHz, drop
   * - Setup at SS, slice and top
     - +41.8 and +41.1 ps
     - +33.6 and +41.0 ps
   * - Hold at FF, slice and top
     - +4.7 and +9.5 ps
     - +6.4 and +9.9 ps
   * - Flat timing, setup at SS and hold at FF
     - +31.4 and +5.2 ps
     - +35.6 and +8.2 ps
   * - Power at TT on the workload, top with its slices
     - 307.37 mW (850 MHz: 273.43 mW)
     - 308.10 mW (850 MHz: 275.41 mW)
   * - Slice utilization
     - 49.97%
     - 54.25%
   * - Static IR drop, slice and top
     - 0.36% and 1.06%
     - 0.36% and 1.06%
   * - SLVT share
     - 1.92% (slice 0.08%, top 8.73%)
     - 1.98% (slice 0.49%, top 7.84%)

The figures come from a whole sign-off of every level, run by ``make
GRADE=1ghz signoff`` on a clean checkout of commit 75d99b3 (run
clean-1ghz), and flat timing of the same layouts.

Build and sign-off
~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   make GRADE=1ghz signoff

This builds the 850 MHz grade's routed databases that the grade is frozen
against, then both levels of both revisions at 1 GHz to GDS with the
grade's patch set ``eco/1ghz`` (implementation plan, Speed grade 1 GHz),
runs the whole sign-off of every level and the project's own checks, and
``check-origins``. Run clean-1ghz did this on a clean checkout of commit
75d99b3 with ``SIGNOFF_FLAGS=--record``. Every level of both revisions ended
in SIGNOFF PASS, and every project check passed, with flat timing met at SS
and FF and ``check-origins`` passing against the 850 MHz slice and register
file origins. The frozen check of every level shows the 850 MHz grade's
outline and pins. Being the first run of these configurations, it recorded
their figures, so ``record`` was not applicable.

``make GRADE=1ghz handoff`` and ``make GRADE=1ghz REVISION=drop handoff``
gather the grade's views, and ``make check-handoff`` passed 10 of 10 for each
revision of the grade. ``runs/r16_1ghz_closure.rst`` gives the closure runs
and ``runs/r15_1ghz_rtl.rst`` the patch set.

Open
~~~~

The drop top's global route after repair leaves 1 track of overflow on 1
gcell edge, at the spine's north edge along ``u_slice6``, which the detailed
router clears. At 850 MHz the same happens inside
``u_slice3``'s outline at its north-east corner, and the base's global route
ends with none at both grades. No sign-off check measures the global route,
so each stands as a project row in ``signoff/pending``
(``runs/r14_spine_edge_bands.rst``, ``runs/r16_1ghz_closure.rst``).

No scan link is the worst hold path at FF in flat timing, but the worst link
is only 4.5 ps above it in the base and 1.9 ps in the drop. The chains were
not reordered and no lock-up latch was added.

Two mutants of the top survive the testbench, which is locked for the grade
(``doc/verification.rst``). ``make ci`` took 50 minutes against its aim of
20, beside a whole sign-off of the grade on the same machine, and was not
timed alone.

Release 1.2
-----------

Release 1.2 places spare cells in every layout, so that a change found after
the base layers are released can be made in metal alone. Each level carries
about 1% of its cells as spares (176 in the slice, 396 at the top), in groups
of eleven at the window control and output stage of the slice, and at the
register file, the issue stage and each east stage of the top
(``doc/floorplan.rst``, Spare cells). The RTL, synthesis, outline, pins,
slice origins and placement are those of release 1.1. The spares are made
after placement, so every later stage was run again, and the sign-off
figures move.

For the drop, release 1.2 is a base-layer release only. Its metal is that of
release 1.3, because a drop part made with release 1.2's metal would read
zero at ``REVISION`` like the base while it sends state tokens.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz, base
     - 850 MHz, drop
     - 1 GHz, base
     - 1 GHz, drop
   * - Setup at SS, slice and top
     - +96.4 and +85.6 ps
     - +84.8 and +124.4 ps
     - +46.3 and +11.2 ps
     - +31.3 and +16.7 ps
   * - Hold at FF, slice and top
     - +9.4 and +13.1 ps
     - +6.2 and +11.9 ps
     - +9.9 and +9.0 ps
     - +9.0 and +8.1 ps
   * - Flat timing, setup at SS and hold at FF
     - +77.6 and +8.2 ps
     - +95.7 and +9.9 ps
     - +29.7 and +9.7 ps
     - +18.9 and +8.6 ps
   * - Power at TT on the workload, top with its slices
     - 274.12 mW
     - 276.00 mW
     - 308.15 mW
     - 310.40 mW
   * - Slice utilization, without spares
     - 50.05%, 49.82%
     - 54.50%, 54.26%
     - 50.17%, 49.93%
     - 54.85%, 54.61%
   * - Placed cells, spares among them
     - 179,763, 1,804
     - 196,000, 1,804
     - 176,551, 1,804
     - 196,088, 1,804
   * - Static IR drop over both levels
     - 1.27% (VSS)
     - 1.27% (VSS)
     - 1.42% (VSS)
     - 1.42% (VSS)

The runs are clean-1.2-850 at 850 MHz, and clean-1.2-1ghz-base and
clean-1.2-1ghz at 1 GHz.

Build and sign-off
~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit effb42b
with an empty build folder (run clean-1.2-850) built both revisions at
850 MHz to GDS and ended in SIGNOFF PASS at every level, with every project
check, ``check-origins`` for the drop, and flat timing met at SS and FF. The
drop's flat hold at FF, +2.6 ps in release 1.1, is +9.9 ps. ``make handoff``
and ``make check-handoff`` passed 10 of 10 for both revisions at both grades
in the checkout of clean-1.2-850 at commit 4010fc7 (run clean-1.2-handoff).
``runs/r18_spares.rst`` gives the runs.

``make ci`` now runs its steps in six lanes with the cores shared out, and
the mutants of every configuration but the base run in ``make signoff``
(README, Test command). Timed alone on a clean clone with an empty HOME, it
took 2,032 s at commit 12d5398 and 602 s at commit 48221b7, ECO 1's
configurations included, with 16 of 16 steps passed.

At 1 GHz, ``make GRADE=1ghz REVISION=REV signoff-revision
SIGNOFF_FLAGS=--record`` for each revision, in the checkout of clean-1.2-850
with the grade's builds made from an empty folder, ended in SIGNOFF PASS at
both levels of both revisions, with every project check, flat timing and
``check-origins``: the drop at commit 48221b7 (run clean-1.2-1ghz) and the
base at commit 4010fc7, which changed only records since (run
clean-1.2-1ghz-base). Both tops lost setup against release 1.1 (the base
from +41.1 to +11.2 ps, the drop from +41.0 to +16.7 ps). In both the worst
path is ``rast2_ready`` into ``g_east[2].u_east.buffer_empty``, whose
register is now clocked 43 to 53 ps before the mean clock arrival from which
the ready's budget counts, and which still carries four hold buffers
(``runs/r18_spares.rst``).

Open
~~~~

The global route after repair leaves 1 track of overflow on 1 gcell edge at
the base top, above ``u_slice2``'s north-east corner, where release 1.1 had
none, and at the drop top on the same gcell as in release 1.1. The detailed
router clears both. Each is a project row in ``signoff/pending``.

Release 1.3
-----------

Release 1.3 is ECO 1 of the drop: a read-only register ``REVISION`` at
0x050 that reads 0x00000101 (``REV`` 0x01 for the final RTL drop in bits
7:0, ``ECO`` 0x01 in bits 15:8), so that software can tell the drop, which
sends state tokens, from the base, which reads zero there
(``doc/interface.rst``). The locked testbench never accesses 0x050 and
passes unchanged on the changed drop. The RTL and model change is the patch
set ``eco/eco1``, applied after the drop's. The layout change is made in
metal alone on release 1.2's routed drop top, with 19 of the register
file's spare cells and the nets already there, so the base layers, the
slices, the pins and the outline are those of release 1.2
(``runs/r17_eco1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1 GHz
   * - Sign-off
     - SIGNOFF PASS of ``kingfisher_bin-drop-eco1`` (run clean-1.3-850), with flat timing, the floorplan check and the hand-off
     - SIGNOFF PASS of ``kingfisher_bin_1ghz-drop-eco1`` (run clean-1.2-1ghz), with flat timing, the floorplan check and the hand-off
   * - Setup at SS and hold at FF, top
     - +124.5 and +11.9 ps (1.2 drop +124.4 and +11.9 ps)
     - +17.0 and +8.1 ps (1.2 drop +16.7 and +8.1 ps)
   * - Flat timing, setup at SS and hold at FF
     - +95.7 and +9.9 ps, as the 1.2 drop
     - +18.8 and +8.6 ps (1.2 drop +18.9 and +8.6 ps)
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again
     - 40
     - 40
   * - Layers held by the frozen check
     - V0, V7, M8, V8, M9, V9, Pad
     - V0, V7, M8, V8, M9, V9, Pad

Build and sign-off
~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   make REVISION=drop-eco1 signoff-revision
   make GRADE=1ghz REVISION=drop-eco1 signoff-revision

``make signoff`` runs the same after the base and the drop. The ECO's
configurations ``signoff/drop-eco1/kingfisher_bin.toml`` and
``kingfisher_bin_1ghz.toml`` include the locked limits of the top, are
named ``kingfisher_bin-drop-eco1`` and ``kingfisher_bin_1ghz-drop-eco1`` so
that their reports stand apart, and take the ECO's added bench
``tests/eco1_revision_tb.sv`` as an extra bench. Equivalence is proved
against the resynthesized patched RTL. Their frozen tables start from the
1.2 drop top of the same grade and hold its base layers, pins, pin order,
outline, and every layer that the change leaves.

Open
~~~~

Two of the 40 nets that the ECO routes again had wires on M6 and M7, which
go with their old wiring, so the frozen table holds V0, V7 and M8 upward
only. Keeping the old wires of the nets that only gain pins failed in the
router (``runs/r17_eco1.rst``).

Release 1.4
-----------

Release 1.4 is a base-layer release of both revisions at both grades that
cuts the block's logic power, on the outline, pins and slice origins frozen
at RTL freeze. The block's logic power is the sign-off's ``power_mw`` less
the 2.5 mW that the sign-off assumes for each register file (10 mW in a
slice, 80 mW in the top with its slices), on the locked testbench's
workload at the grade's period. ``doc/plan.rst`` (Power) ranks the levers
by release 1.2's breakdown (``runs/r19_power_breakdown.rst``), and
``runs/r21_release_1_4.rst`` gives the runs.

What changed:

* Each register file port's clock is gated on its enable
  (``rtl/payload_ram.sv``, ``rtl/release_fifo.sv``), behind the clock gate
  wrapper with its test enable on ``scan_en`` and the domain's reset in its
  enable. The register files' clock pins, which drew 18.30 of the slice's
  22.65 mW of logic power at 850 MHz, draw 4.61 mW. The clock tree joins
  each gate one level above the register's leaf buffer, so the register
  files' clocks arrive within a few ps of release 1.2's.
* ``REVISION`` at 0x050 is in the RTL of both revisions: 0x00140000 in the
  base and 0x00140001 in the drop (``doc/interface.rst``). The power bench
  ``tests/power_tb.sv`` reads it on both revisions in traffic, during each
  reset alone and in the first cycle after each, and checks that each gated
  register file port is enabled whenever its contents must change.
* A flow stage on the routed layout (``flow/hold_trim.tcl``, ``5_5_trim``)
  takes a hold buffer out of a path that ends under 50 ps of setup when every
  hold path through it keeps the level's margin at SS and FF in ``func`` and
  ``shift``, and never on a scan link.
* The top's cells keep out of the spine's corners at the east column until
  the global route's repair, the spine's edge bands bind global placement
  alone, and the top is placed at a target density of 0.50, so the global
  route after timing repair leaves no overflow at any of the four tops
  (``runs/r20_top_overflow.rst``). The three project rows of release 1.2 left
  ``signoff/pending``, which is empty.
* A flow stage on the routed top (``flow/flat_hold.tcl``, ``5_6_hold``)
  times it flat with the routed slices and puts hold buffers before every
  end that flat timing finds under 0 ps, aimed at +5 ps. The top's own
  timing counts each port's budget from the mean clock arrival at the top's
  registers, and flat timing from the mean over every register with the
  slices', 15.3 ps earlier at FF at the 1 GHz base top, whose flat hold at
  FF was -0.1 ps without it (``runs/r21_release_1_4.rst``). It put one
  buffer in that top and none in the others.
* ECO 1's patch set, its revision ``drop-eco1`` and its two sign-off
  configurations left the head, since the drop's RTL now holds the register.
  The ECO stage's routing with every other net held, and its splice, stay
  in ``flow/eco.mk`` for the next metal change. The spares of 1.4 are
  placed anew, and all are free.

Release 1.3 rebuilds from its own commit, 45e78db:

.. code-block:: sh

   git checkout 45e78db
   make REVISION=drop-eco1 signoff-revision
   make GRADE=1ghz REVISION=drop-eco1 signoff-revision

A part tells its release by ``REVISION``: zero on a release 1.0 to 1.2 part
of either revision, 0x00000101 on the drop with release 1.3's metal, and
0x0014000R on a release 1.4 part of revision R.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz, base
     - 850 MHz, drop
     - 1 GHz, base
     - 1 GHz, drop
   * - Sign-off, every level
     - SIGNOFF PASS (clean-1.4-850)
     - SIGNOFF PASS (clean-1.4-850)
     - SIGNOFF PASS (clean-1.4-1ghz)
     - SIGNOFF PASS (clean-1.4-1ghz)
   * - Logic power, slice, 1.2 and 1.4 (mW)
     - 22.65, 9.21 (-59.4%)
     - 22.92, 9.01 (-60.7%)
     - 26.59, 10.70 (-59.8%)
     - 26.82, 10.72 (-60.0%)
   * - Logic power, block, 1.2 and 1.4 (mW)
     - 194.12, 86.35 (-55.5%)
     - 196.00, 84.72 (-56.8%)
     - 228.15, 101.94 (-55.3%)
     - 230.40, 101.01 (-56.2%)
   * - ``power_mw``, top with its slices, 1.2 and 1.4
     - 274.12, 166.35
     - 276.00, 164.72
     - 308.15, 181.94
     - 310.40, 181.01
   * - Setup at SS, slice and top (ps)
     - +65.0, +92.0
     - +75.2, +83.5
     - +42.5, +31.8
     - +40.5, +62.3
   * - Hold at FF, slice and top (ps)
     - +6.25, +8.5
     - +8.0, +17.1
     - +9.2, +9.1
     - +8.0, +6.4
   * - Flat timing, setup at SS and hold at FF (ps)
     - +108.3, +2.3
     - +75.7, +5.8
     - +50.9, +5.9
     - +31.3, +4.5
   * - Placed cells, spares among them
     - 182,396, 1,804
     - 197,365, 1,804
     - 180,417, 1,804
     - 194,142, 1,804
   * - Slice utilization, without spares
     - 50.83%, 50.60%
     - 54.41%, 54.17%
     - 50.77%, 50.54%
     - 54.35%, 54.12%

Build and sign-off
~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   make signoff
   make GRADE=1ghz signoff

Run clean-1.4-850 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit 7cbceef with an empty build folder, and ended in SIGNOFF
PASS at every level of both revisions, with every project check, flat
timing at SS and FF, the floorplan checks and ``check-origins`` for the
drop. Run clean-1.4-1ghz was ``make GRADE=1ghz signoff SIGNOFF_FLAGS=--record``
on a clean clone of commit 3de1b15, which adds the flat hold stage above,
and ended in SIGNOFF PASS at every level of both revisions in the same way,
with ``check-origins`` for both. At that commit the 850 MHz layouts equal
those of clean-1.4-850 in every view but the GDS files' time stamps, and
``make signoff SIGNOFF_FLAGS=--record`` in the same checkout (run
clean-1.4-850-2) ended in SIGNOFF PASS at every level of both revisions
with every project check and recorded the same figures.
``make handoff`` and ``make check-handoff`` passed 10 of 10 for each
revision at each grade in the checkout of clean-1.4-1ghz. The figures come
from commit 3de1b15; the commits after it change records and documents
only.

Open
~~~~

The README lists what is open (Status): the base top's scan link at +2.3 ps
of flat hold at FF at 850 MHz, the reference of the port budgets that the
top's repair does not yet share with flat timing, the slices' setup below
release 1.2's, three power levers not built, and two surviving mutants of
the top.

Release 1.4.1
-------------

Release 1.4.1 mends the register file's request handshake in the top of
both revisions at both grades. The slices are release 1.4's, unchanged, and
the outline, pins and slice origins stay frozen. ``runs/r22_register_file_handshake.rst``
gives the runs.

What changed:

* ``STATUS`` busy covers the whole four-phase handshake of an operation, and
  the counter registers take a snapshot at the edge at which its busy bit
  falls, so a counter read never returns the new snapshot while a later
  ``STATUS`` read shows it in progress.
* An acknowledge left by a request that ``hresetn`` abandoned no longer
  makes a ``CONTROL`` write be ignored. ``STATUS`` reads idle after
  ``hresetn``, and a write is taken. Its request waits for the wait after
  ``hresetn``, now six ``hclk`` cycles, and for that acknowledge to fall.
  The counts stay 9 and 14 cycles in simulation and 13 and 18 as bounds,
  and ``core_clk`` must have a period below 2.5 ns (``doc/interface.rst``,
  Resets).
* The power bench checks both (``doc/verification.rst``, Steps), and five
  faulty copies of the register file fail it.
* Stage ``5_6_hold`` also sizes up the paths of the top's ends that flat
  timing finds late. The 1 GHz base top had four output ports under 0 ps of
  flat setup at SS, which its own sign-off passes, since the top's own
  timing counts the port budgets from a later clock reference.
* The global route after repair deletes the first route's congestion
  markers, so a congestion report stands exactly when that route left
  overflow.

A part of release 1.4.1 reads the same ``REVISION`` as a release 1.4 part
(0x00140000 in the base, 0x00140001 in the drop), since the register has no
field for a release within a base-layer release.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz, base
     - 850 MHz, drop
     - 1 GHz, base
     - 1 GHz, drop
   * - Sign-off, every level
     - SIGNOFF PASS (clean-1.4.1-850)
     - SIGNOFF PASS (clean-1.4.1-850)
     - SIGNOFF PASS (clean-1.4.1-1ghz)
     - SIGNOFF PASS (clean-1.4.1-1ghz)
   * - Setup at SS, slice and top (ps)
     - +65.0, +69.7
     - +75.2, +119.6
     - +42.5, +32.1
     - +40.5, +40.4
   * - Hold at FF, slice and top (ps)
     - +6.25, +7.8
     - +8.0, +10.8
     - +9.2, +8.7
     - +8.0, +7.6
   * - Flat timing, setup at SS and hold at FF (ps)
     - +63.5, +5.4
     - +75.7, +7.3
     - +4.6, +6.3
     - +25.7, +2.7
   * - ``power_mw``, top with its slices
     - 166.02
     - 164.92
     - 180.71
     - 181.16
   * - Logic power, block, against release 1.2 (mW)
     - 86.02 (-55.7%)
     - 84.92 (-56.7%)
     - 100.71 (-55.9%)
     - 101.16 (-56.1%)
   * - Placed cells, spares among them
     - 181,644, 1,804
     - 197,578, 1,804
     - 180,195, 1,804
     - 195,389, 1,804

Run clean-1.4.1-850 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit 8931391, and run clean-1.4.1-1ghz ``make GRADE=1ghz signoff
SIGNOFF_FLAGS=--record`` in the same checkout at commit a8e912c. Both ended
in SIGNOFF PASS at every level of both revisions, with every project check,
flat timing at SS and FF, the floorplan checks and ``check-origins``. At
a8e912c the 850 MHz layouts equal those of clean-1.4.1-850. ``make
handoff`` and ``make check-handoff`` passed 10 of 10 for each revision at
each grade in that checkout. Release 1.4 rebuilds from commit 3de1b15.

The README lists what is open (Status): the ``REVISION`` value that 1.4.1
shares with 1.4, the wait after ``hresetn`` and the acknowledge term that no
bench reaches, the port budgets' reference that the top's repair does not
share with flat timing, the 1 GHz drop top's flat hold of +2.7 ps at FF, the
slices' setup below release 1.2's, three power levers not built, and two
surviving mutants of the top.

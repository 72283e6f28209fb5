Release 1.4: power recovery
===========================

Release 1.4 rebuilds both levels of both revisions at both grades on the
frozen outline, pins and slice origins, with the register files' clocks
gated, ``REVISION`` in the RTL of both revisions, a stage that takes hold
buffers out of late paths on the routed layout, and release 1.3's ECO out of
the head (``doc/plan.rst``, Power). The breakdown of release 1.2 that ranked
the levers is ``r19_power_breakdown.rst``.

Working runs
------------

Each ran on the working build with 4 threads. Figures from ``signoff run
--only`` are sign-off's; the others are the flow's final report, which times
the same paths on the same extraction.

power-1: register file gates, joined at the leaf level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 1636bb6 put a clock gate on each register file port, and
``flow/cts.tcl`` joined each gate's clock pin to the net that drives the
leaf buffer of the nearest register, with a ``BUFx8`` beside the macro to
drive its pin. ``signoff run --only gatesim,parasitics,power,slack,clocks``
on the slices:

.. list-table::
   :header-rows: 1

   * - Slice
     - ``power_mw``
     - Setup (ps)
     - Hold at FF (ps)
   * - 850 MHz, base (1.2: 32.65 mW, +96.4, +9.4)
     - 19.00
     - +55.6
     - +1.6
   * - 1 GHz, base (1.2: 36.59 mW, +46.3, +9.9)
     - 20.42
     - +22.2
     - +8.6

The power fell as derived (13.65 mW against 13.98 expected at 850 MHz; the
new clock buffers draw part of the rest). The worst hold at FF was a
register file's write address, with its ``wclk`` at 135 ps, 45 ps after the
launching register, and the slice carried 2,265 hold buffers against 1,501
in release 1.2.

power-2: joined one level above the leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit e938ef3 joins each gate one level higher, so that the gate and the
buffer after it take the place of two levels of the tree. The 850 MHz base
slice then clocks ``u_release.u_low``'s ``wclk`` at 116.6 ps at FF, against
119.0 ps in release 1.2, and its hold at the register files' address pins is
as in 1.2 (27 to 36 ps at FF). Sign-off (``--only parasitics,slack,clocks``):
setup +65.0 ps, hold +6.25 ps at FF, with 1,654 hold buffers.

The setup of every slice is below release 1.2's. The worst path is in each
case a scan input port into a scan flop's ``SI`` pin, timed in ``func``
against 75% of the period (``doc/constraints.rst``), and it carries three or
four hold buffers where release 1.2's carried two. The slices' worst
functional paths were not traced further in this release.

The tops: hold buffers on the ready inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the power-2 slices the four tops routed with these figures in the
flow's final report (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup
     - Hold
   * - 850 MHz, base
     - +88.0
     - +12.5
   * - 850 MHz, drop
     - -28.7
     - +13.8
   * - 1 GHz, base
     - +36.5
     - +7.3
   * - 1 GHz, drop
     - +9.3
     - +8.5

The drop's miss at 850 MHz was ``rast2_ready`` into
``g_east[2].u_east.buffer_count[2]`` through seven hold buffers, four of
them between the port and its input buffer and so on every load of the
port. Every hold path from the port kept 68 ps or more at FF in ``func`` and
73 ps in ``shift``, while the capturing register is clocked 62 ps before the
mean arrival from which the port's budget counts. Release 1.2's drop top had
two buffers there.

trim-1 and trim-2: the hold trim stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/hold_trim.tcl`` (stage ``5_5_trim``) takes a hold buffer out of a
path that ends under 50 ps of setup at SS when every hold path through it
keeps the level's margin (20 ps at the top, 15 ps in the slice) without its
delay, at SS and FF in ``func`` and ``shift``, and none on a scan link.

Trim-1 timed the layout straight after extraction, which leaves the timer
without the extracted wires: it read the drop's path at -8.0 ps and the 1 GHz
base top's worst at +75 ps, against -28.7 and +36.5 ps in the final report,
and so took too little. Trim-2 writes the extraction and reads it back, as
the final stage does, and then agrees with the final report to 0.1 ps. Its
results (flow's final report after the stage):

.. list-table::
   :header-rows: 1

   * - Top
     - Hold buffers taken out
     - Setup (ps)
     - Hold at FF (ps)
   * - 850 MHz, base
     - 0 (none under 50 ps)
     - +88.0
     - +12.5
   * - 850 MHz, drop
     - 4
     - +50.2
     - +13.8
   * - 1 GHz, base
     - 2
     - +43.0
     - +7.3
   * - 1 GHz, drop
     - 5
     - +25.8
     - +8.5

No slice had a path under 50 ps that was not a scan link. At the 1 GHz drop
top the stage kept 11 buffers whose hold would fall under the margin, and
the worst path is now ``rast0_data[125]``, an output with no hold buffer.

clk-1: clock tree without BUFx12f (not taken into 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock pins of the base slice at 850 MHz see 23.8 ps of slew at TT in
sign-off against a limit of 60 ps, so the tree's ``BUFx12f`` leaves are
larger than the pins need. Clk-1 built the base slice at 850 MHz from the
power-2 layout's settings with ``BUFx8`` and ``BUFx4f`` as the tree's
buffers (the root stays ``BUFx16f``, and each register file pin keeps its
``BUFx8``), on a branch of its own. ``signoff run --only
gatesim,parasitics,power,slack,clocks``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean 1.4 slice (``BUFx12f``, ``BUFx8``, ``BUFx4f``)
     - Clk-1
   * - ``power_mw``
     - 19.21
     - 18.91
   * - ``clock_power_mw``
     - 1.41
     - 1.13
   * - Setup at SS (ps)
     - +65.0
     - +86.4
   * - Hold at FF (ps)
     - +6.3
     - +8.3
   * - Clock slew at TT (ps)
     - 23.8
     - 40.0
   * - Clock latency at SS (ps)
     - 176.8
     - 209.4

It saves 0.29 mW a slice (3% of the slice's logic power, 2.3 mW or about 3%
of the block's), meets the slew limit and leaves more slack, but clocks the
slice 33 ps later, which the top's tree must then allow for. Its top was
not built: the sign-off runs of release 1.4 had started on the tree of
release 1.2, and the lever would have meant starting them again. It stays
for the next base-layer release.

clean-1.4-850: sign-off at 850 MHz from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make REVISION=REV final-bin_slice abstract-bin_slice final-kingfisher_bin``
for both revisions side by side, then ``make signoff SIGNOFF_FLAGS=--record``,
on a clean clone of commit 7cbceef (the layout inputs of commit c4374f2 and
an empty ``signoff/pending``) with an empty build folder, on the build
machine's 15 cores, from 12:37 to 13:51 UTC. The flows took 5 minutes; the
sign-off the rest, while the hand-offs and CI shared the machine for part of
it. Every routed figure equals that of the clean build made from commit
c4374f2 in the session before, which a stop of the machine cut off during
its sign-off; that run's partial records were not used.

.. code-block:: text

   SIGNOFF PASS bin_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingfisher_bin: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: 8 passed, 0 failed
   signoff base: every level passed
   SIGNOFF PASS bin_slice-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingfisher_bin-drop: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks: 8 passed, 0 failed
   signoff drop: every level passed
   signoff: every level of every revision passed

``record`` is not applicable under ``--record``, which wrote the figures
into ``runs/signoff.csv``. The rows named ``-eco1`` there are release
1.3's and were not renewed, since release 1.4 has no such configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Drop
   * - Setup at SS, slice and top (ps)
     - +65.0, +92.0
     - +75.2, +83.5
   * - Hold at FF, slice and top (ps)
     - +6.25, +8.5
     - +8.0, +17.1
   * - Flat timing: setup at SS, hold at SS, hold at FF (ps)
     - +108.3, +30.2, +2.3
     - +75.7, +27.9, +5.8
   * - ``power_mw``, slice and top
     - 19.21, 166.35
     - 19.01, 164.72
   * - Placed cells, slice and top (spares among them)
     - 17,836, 39,708 (176, 396)
     - 19,615, 40,445 (176, 396)
   * - Slice utilization, without spares
     - 50.83%, 50.60%
     - 54.41%, 54.17%
   * - SLVT share: slice, top, all
     - 0.02%, 2.27%, 0.51%
     - 0.06%, 2.36%, 0.53%
   * - Static IR drop over both levels, VDD and VSS
     - 0.63%, 0.77%
     - 0.63%, 0.77%
   * - Latency: acceptance to insertion, tile pick to east edge (cycles)
     - 7, 5
     - 7, 5

The flat hold at FF of the base, +2.3 ps, is the scan link from
``g_east[1]``'s ``pair_event`` register into
``u_issue.g_copy[3].copy_prim[11]``'s ``SI``, across 42 ps of clock skew;
the flow's report gives the same path at the top (+2.3 ps). Release 1.2's
flat hold at FF was +8.2 ps. The chains are stitched by location and were
not reordered.

``make GRADE=G REVISION=R handoff check-handoff`` for both grades and
revisions, in the same checkout after the flows: ``check-handoff: 10
passed, 0 failed`` for each of the four.

clean-1.4-1ghz-1: flat hold missed at the 1 GHz base top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make GRADE=1ghz signoff SIGNOFF_FLAGS=--record`` in the checkout of
clean-1.4-850 (commit 7cbceef), from 13:52 UTC. Both levels of the base
ended in SIGNOFF PASS, and every project check passed but flat timing:

.. code-block:: text

   SIGNOFF PASS bin_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingfisher_bin_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   corner ff
   setup 169.7 ps
   hold -0.1 ps
   signoff base: not signed off: flat-timing

The path is ``prim_valid`` into ``u_intake.port_valid`` through the port's
input buffer, one ``rebuffer`` and an ``AND2``, with no hold buffer. Flat
timing counts the port's budget from 188.6 ps at FF, the mean clock arrival
over every register of ``core_clk``, the slices' among them. The top's own
timing, in its flow and in its sign-off, sees the slices as their timing
views and counts from the mean at the top's registers, 203.9 ps, where the
same path keeps +15.2 ps (probe ``report_checks`` on ``6_final``). Every
path from an input port thus has 15.3 ps less hold flat than in the top's
own timing at this layout, and the top's repair, which aims at 20 ps of hold
on its own timing, cannot see it. Release 1.2's flat hold of the same
configuration was +9.7 ps. The drop's sign-off at 1 GHz was stopped once its
slice had passed, since the fix below changes the flow.

flat-hold-1: the flat hold stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage ``5_6_hold`` (commit 22cd9b6, ``doc/clock_and_route.rst``, Hold on the
routed top) times the trimmed top flat with the routed slices, a corner a
session, puts hold buffers before every end of the top under 0 ps, aimed at
+5 ps, routes them, and times the result flat again. On a copy of the
1 GHz base build:

.. code-block:: text

   ends of the top under 0.0 ps of flat hold slack, aimed at 5.0 ps
     -0.11  u_intake.port_valid$_DFF_P_/D: 1 x BUFx2_ASAP7_75t_R, setup 262.2 ps at SS before
   1 hold buffers put in
   corner ff worst_hold 5.91
   corner ss worst_hold 16.50

Legalizing moved cells by 0.3 um in all, and the detailed router ended with
no violation. ``make flat-timing`` then gave setup +50.9 ps and hold
+16.5 ps at SS, and hold +5.9 ps at FF; the flow's final report, which
times the top with the slices' views, was unchanged (setup +29.7 ps, hold
+9.0 ps at FF).

The first try wrote the top's parasitics in a session with no Liberty
loaded. Its extraction differs from the final stage's in the split of each
net's capacitance over its nodes, though not in the totals, and its flat
hold at FF came out at +5.66 ps, so the stage found nothing. The views are
now written as the final stage writes them, with the libraries and
constraints loaded, and their parasitics equal ``6_final.spef`` byte for
byte.

The stage was seen to fail on four bad inputs, each on the same copy:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - A slack written ``-0.11x`` in the flat report
     - ``unparsed line 'end u_intake.port_valid$_DFF_P_/D -0.11x top'``
   * - At most 0 buffers an end
     - ``cannot mend u_intake.port_valid$_DFF_P_/D: flat hold -0.11 ps needs 1 buffers``
   * - A target of 10 ps
     - ``flat hold of u_slice1/u_ranges.g_window[1].g_entry[42].first_row[4]$_SDFF_PP0_/SI is 9.37 ps inside a slice, which the top cannot mend``
   * - A target of 5.95 ps with the aim at 5 ps
     - the end at +5.91 ps took no buffer, and the check after the mend
       failed: ``5_6_hold: flat hold still under the target at ff``

The last shows a weakness of the settings: an end between the aim and the
target takes no buffer. With the target at 0 ps and the aim at +5 ps no
end can fall there.

clean-1.4-1ghz: sign-off at 1 GHz from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit 3de1b15 (the flat hold stage merged) with an empty
build folder: ``make GRADE=G REVISION=R final-bin_slice abstract-bin_slice
final-kingfisher_bin`` for both grades and revisions, two at a time (14:41
to 14:54 UTC), then ``make GRADE=1ghz signoff SIGNOFF_FLAGS=--record``
(14:55 to 16:08 UTC), while the hand-offs of all four configurations were
built and checked beside it (``check-handoff: 10 passed, 0 failed`` each).

.. code-block:: text

   SIGNOFF PASS bin_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingfisher_bin_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks: 8 passed, 0 failed
   signoff base: every level passed
   SIGNOFF PASS bin_slice_1ghz-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingfisher_bin_1ghz-drop: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks: 8 passed, 0 failed
   signoff drop: every level passed
   signoff: every level of every revision passed

The stage put one buffer in the 1 GHz base top and none in the other three
tops. The 850 MHz layouts of this checkout equal those of clean-1.4-850 in
their DEF, netlist, parasitics, databases and slice views byte for byte;
their GDS files differ only in the structures' time stamps (same size, 1,302
bytes apart at the top). The 1 GHz drop's layouts equal those of the
stopped run clean-1.4-1ghz-1 in the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Drop
   * - Setup at SS, slice and top (ps)
     - +42.5, +31.8 (release 1.2: +46.3, +11.2)
     - +40.5, +62.3 (release 1.2: +31.3, +16.7)
   * - Hold at FF, slice and top (ps)
     - +9.2, +9.1
     - +8.0, +6.4
   * - Flat timing: setup at SS, hold at SS, hold at FF (ps)
     - +50.9, +16.5, +5.9
     - +31.3, +22.3, +4.5
   * - ``power_mw``, slice and top
     - 20.70, 181.94
     - 20.72, 181.01
   * - Placed cells, slice and top (spares among them)
     - 17,738, 38,513 (176, 396)
     - 19,521, 37,974 (176, 396)
   * - Slice utilization, without spares
     - 50.77%, 50.54%
     - 54.35%, 54.12%
   * - SLVT share: slice, top, all
     - 0.03%, 12.07%, 2.60%
     - 0.80%, 5.18%, 1.66%
   * - Static IR drop over both levels, VDD and VSS
     - 0.72%, 0.92%
     - 0.68%, 0.83%

Both tops keep more setup than release 1.2's at the grade (+11.2 and
+16.7 ps), as the issue asks.

clean-1.4-850-2: sign-off at 850 MHz at the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in the checkout of clean-1.4-1ghz
(commit 3de1b15), from 16:08 to 17:21 UTC, while CI ran beside it for ten
minutes:

.. code-block:: text

   SIGNOFF PASS bin_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingfisher_bin: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff base: every level passed
   SIGNOFF PASS bin_slice-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingfisher_bin-drop: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff drop: every level passed
   signoff: every level of every revision passed

Its records in ``runs/signoff.csv`` equal those of clean-1.4-850 and
clean-1.4-1ghz together, line for line, and the project checks' figures
(SLVT, utilization, static drop, flat timing, latency) equal clean-1.4-850's.
So both grades pass from the one commit.

Power before and after
----------------------

``make power-breakdown`` (``checks/power_breakdown.py``) on the sign-off
report folders of clean-1.4-850 (850 MHz) and clean-1.4-1ghz (1 GHz), each
with ``POWER-BREAKDOWN PASS``; release 1.2's figures are those of
``r19_power_breakdown.rst``. The workload ran at the grade's period, 1.176
and 1.000 ns. Each cell gives release 1.2's figure, then release 1.4's.

The slice by kind of cell:

.. list-table::
   :header-rows: 1

   * - Kind (mW), 1.2 and 1.4
     - 850 MHz, base
     - 850 MHz, drop
     - 1 GHz, base
     - 1 GHz, drop
   * - Register file clock pins
     - 18.30, 4.61
     - 18.30, 4.61
     - 21.52, 5.43
     - 21.52, 5.43
   * - Register files otherwise
     - 0.54, 0.54
     - 0.54, 0.54
     - 0.55, 0.55
     - 0.55, 0.55
   * - Clock tree
     - 1.10, 1.31
     - 1.32, 1.09
     - 1.35, 1.50
     - 1.48, 1.49
   * - Clock gates
     - 0.09, 0.10
     - 0.08, 0.09
     - 0.10, 0.12
     - 0.11, 0.10
   * - Flip-flop clock pins
     - 1.15, 1.15
     - 1.18, 1.18
     - 1.36, 1.36
     - 1.39, 1.39
   * - Flip-flops otherwise
     - 0.55, 0.56
     - 0.55, 0.54
     - 0.64, 0.65
     - 0.64, 0.64
   * - Hold buffers
     - 0.15, 0.17
     - 0.15, 0.15
     - 0.17, 0.20
     - 0.19, 0.19
   * - Other logic
     - 0.76, 0.76
     - 0.80, 0.80
     - 0.90, 0.88
     - 0.94, 0.94
   * - Table, the logic power
     - 22.65, 9.21 (-59.4%)
     - 22.92, 9.01 (-60.7%)
     - 26.59, 10.70 (-59.8%)
     - 26.82, 10.72 (-60.0%)

The register files' clock pins, which drew 81% of the slice's logic power,
draw 4.61 mW at 850 MHz: 4.47 mW in ``u_payload``'s two, whose ports are
enabled on the workload with duties of 0.629 (read) and 0.315 (write), and
0.14 mW in ``u_release``'s two, which neither read nor write on the
workload and are clocked only while the gates pass every edge, in reset.
The saving, 13.69 mW, is within 0.3 mW of the 13.98 mW that the plan
derived from the duties before the change (``doc/plan.rst``, Power). The
base slice's clock tree draws 0.21 mW more than in 1.2, the gates' own
clock buffers and the ``BUFx8`` beside each register file among it, and the
drop's 0.23 mW less.

The top's own cells by kind (the slices count with their own ``power_mw``):

.. list-table::
   :header-rows: 1

   * - Kind (mW), 1.2 and 1.4
     - 850 MHz, base
     - 850 MHz, drop
     - 1 GHz, base
     - 1 GHz, drop
   * - Clock tree
     - 2.68, 2.24
     - 2.35, 2.31
     - 2.53, 2.61
     - 2.73, 2.61
   * - Clock gates
     - 0.05, 0.04
     - 0.05, 0.05
     - 0.04, 0.04
     - 0.05, 0.04
   * - Flip-flop clock pins
     - 2.99, 3.06
     - 3.04, 3.03
     - 4.14, 4.37
     - 4.21, 4.10
   * - Flip-flops otherwise
     - 1.90, 1.90
     - 1.87, 1.87
     - 2.17, 2.34
     - 2.33, 2.23
   * - Hold buffers
     - 0.41, 0.39
     - 0.44, 0.41
     - 0.20, 0.34
     - 0.27, 0.27
   * - Other logic
     - 4.91, 5.07
     - 4.86, 4.99
     - 6.38, 6.69
     - 6.21, 5.96
   * - The top's own cells
     - 12.94, 12.70
     - 12.61, 12.65
     - 15.46, 16.38
     - 15.80, 15.21

The top's own cells change by -0.24 to +0.92 mW; the block's saving is the
slices'. The 1 GHz base top's own cells draw 0.92 mW more, in its flops and
other logic: its placement differs from 1.2's with the target density and
keep-outs of ``r20_top_overflow.rst``, and it carries 0.14 mW more of hold
buffers.

The base slice at 850 MHz by unit (the assumed 5 mW of each unit's two
register files left out):

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - 1.2
     - 1.4
   * - ``u_payload``
     - 9.58
     - 4.86
   * - ``u_release``
     - 10.04
     - 1.01
   * - ``u_intake``
     - 0.63
     - 0.67
   * - ``u_ranges``
     - 0.42
     - 0.43
   * - ``u_scanner``
     - 0.33
     - 0.33
   * - ``u_compare``
     - 0.29
     - 0.32
   * - ``u_output``
     - 0.31
     - 0.32
   * - ``u_bitmap``
     - 0.22
     - 0.24
   * - ``u_picker``
     - 0.12
     - 0.13
   * - ``u_window``
     - 0.05
     - 0.05
   * - ``bin_slice``, spare cells, synthesis unattributed
     - 0.05
     - 0.05
   * - flow, unattributed (the clock tree's trunk)
     - 0.60
     - 0.80

Targets
-------

.. list-table::
   :header-rows: 1

   * - Logic power (mW)
     - 850 MHz, base
     - 850 MHz, drop
     - 1 GHz, base
     - 1 GHz, drop
   * - Slice, 1.2 and 1.4
     - 22.65, 9.21 (-59.4%)
     - 22.92, 9.01 (-60.7%)
     - 26.59, 10.70 (-59.8%)
     - 26.82, 10.72 (-60.0%)
   * - Block, 1.2 and 1.4
     - 194.12, 86.35 (-55.5%)
     - 196.00, 84.72 (-56.8%)
     - 228.15, 101.94 (-55.3%)
     - 230.40, 101.01 (-56.2%)

Each is at least 10% lower, as the issue asks. The locked testbench passed
unchanged in every sign-off run above (its bench, mutant and coverage
checks), with ``accept_pct`` 100, ``release_pct`` 99.63 and, in the drop,
``state_span_pct`` 99.8, and both latency bounds held (7 and 5 cycles).

Release of both revisions from a clean checkout
===============================================

``make release`` builds both levels of the base and of the drop to GDS, runs
the whole sign-off of each slice and then of each top with ``--release``,
and the project's own checks (``make checks``, the floorplan checks of both
levels, ``make flat-timing``, and for the drop ``make check-origins``).

Earlier attempts
----------------

A first run on a clean clone of commit feac437 passed the base (every level
SIGNOFF PASS, every check passed, 70 minutes) and was cut off by a stop of
the machine during the drop; its build was lost. A second, on e962832, was
stopped during the base slice's sign-off when the spine's edge bands
(``r14_spine_edge_bands.rst``) were taken, since they change the top.

Release-2
---------

``make release`` ran on a clean clone of commit 929d775, with an empty build
folder, on the 15 cores of the build machine, from 07:16 to 09:35 UTC (2
hours 19 minutes; the base about 70 minutes, the drop about 68). Partial
sign-off runs and the hand-off checks of the working build shared the
machine part of that time. The flows ran with 4 threads, and the detailed
router with 8.

The base's top failed only ``record``:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.051169, recorded as 0.076721 (within 0.0235)
   SIGNOFF FAIL kingfisher_bin (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The bands had moved the top's setup slack by more than the 2% of the period
that the record allows. Both tops' slack was recorded again on the working
build, whose layouts equal release-2's (the routed DEFs of all four levels
have the same checksum), in commit e171f8b, and that commit was pulled into
the clone before the drop's top was signed off. It changes only
``runs/signoff.csv``, which no build step reads.

.. code-block:: text

   SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 8 passed, 0 failed
   25 passed, 0 failed
   37 passed, 0 failed
   SIGNOFF PASS bin_slice-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kingfisher_bin-drop: 31 passed; not applicable: antenna, rebuilt, faults
   checks: 8 passed, 0 failed
   25 passed, 0 failed
   37 passed, 0 failed
   ORIGINS PASS
   ORIGINS PASS
   signoff drop: every level passed

The two lines of 25 and 37 are the floorplan checks of the slice and the
top. The drop's slice and top pass ``frozen`` against the base's routed
databases of this build: one outline and one pin placement.

Signoff-top-10
--------------

On the same build, at e171f8b, ``signoff run --release
signoff/kingfisher_bin.toml`` then gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 753 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=6136.2 wire_length_um=5.6394e+05 power_mw=273.43 period_ns=1.176 setup_slack_ns=0.051169 hold_slack_ns=0.015177 ...
   SIGNOFF PASS kingfisher_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 34 minutes (09:37 to 10:11 UTC). With it every level of both
revisions has passed with the release bars on one build from a clean
checkout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base slice
     - Base top
     - Drop slice
     - Drop top
   * - Setup slack at SS
     - +93.1 ps
     - +51.2 ps
     - +90.9 ps
     - +47.1 ps
   * - Hold slack (FF)
     - +10.2 ps
     - +15.2 ps
     - +6.7 ps
     - +8.4 ps
   * - Power at TT on the workload
     - 32.64 mW
     - 273.43 mW
     - 32.87 mW
     - 275.41 mW
   * - Static drop, worst rail
     - 0.32%
     - 0.94% (VSS)
     - 0.32%
     - 0.95% (VSS)
   * - Wire length
     - 104,506 um
     - 563,944 um
     - 119,814 um
     - 559,911 um
   * - Placed cells
     - 17,278
     - 39,698
     - 19,443
     - 39,996
   * - Mutants caught, all and control
     - 100%, 100%
     - 96.7%, 95%
     - 100%, 100%
     - 96.7%, 95%

The project's checks in the same run gave, for the base and the drop: flat
timing at SS +51.8 / +39.2 ps and +59.8 / +6.9 ps (setup / hold), at FF
+282.2 / +10.6 ps and +301.6 / +2.6 ps; the drop over both levels 1.02% on
VDD and 1.27% on VSS, and 1.03% and 1.27%; SLVT 0.43% and 0.46% of all
cells (the tops 1.70% and 2.15%); slice utilization 49.78% and 54.22%;
latency 7 of 9 and 5 of 10 cycles in both, and 5 behind a token in the drop;
scan 36 chains of 49,987 and 54,203 flops.

The slices' figures equal those of runs signoff-8 and signoff-drop-1, as
their layouts do. The tops' differ from signoff-top-5 and signoff-drop-top-1
by the spine's edge bands.

Signoff-drop-top-4
------------------

Commit 03591ed added the drop top's global route overflow to
``signoff/pending`` as a project row (a first key, named after the
configuration, was refused: such a row must name one of its checks). On the
same build, ``signoff run --release signoff/drop/kingfisher_bin.toml`` at
03591ed gave the same figures as release-2, from 10:17 to 10:59 UTC:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kingfisher_bin-drop: 31 passed; not applicable: antenna, rebuilt, faults

``make ci`` passed on a clean clone of 03591ed with an empty HOME: 9
passed, 0 failed, in 22 minutes.

Worst paths
-----------

The release build's worst setup path at SS and worst hold path at FF of
every level, as the sign-off timed them, and of flat timing. They were read
from the sign-off runs and ``make flat-timing`` of a build from commit
5790fbd (runs signoff-850-base and signoff-850-drop), whose setup and hold
figures at every level equal release-2's to the 0.1 ps. Slack is in ps, and a
clock figure is the latency of the register's clock pin.

.. list-table::
   :header-rows: 1
   :widths: 14 8 30 10 38

   * - Level
     - Check
     - Start and end
     - Slack
     - Stages that dominate
   * - base slice
     - setup, SS
     - ``scan_in[3]`` to ``u_intake.slice_number[1]`` (SI)
     - +93.1
     - the scan input budget of 882 ps (75% of the period); an input
       buffer and two hold buffers, 31, 31 and 29 ps
   * - base slice
     - hold, FF
     - ``u_ranges.g_window[1].g_entry[15].last_row[1]`` to
       ``u_ranges.g_window[0].g_entry[11].first_row[3]`` (a chain link)
     - +10.2
     - no cell between QN and SI; the capture clock is 21.6 ps later,
       behind another entry's clock gate
   * - base top
     - setup, SS
     - ``rast3_ready`` to ``g_east[3].u_east.buffer_count[2]``
     - +51.2
     - two full adders of the count, 68 and 55 ps, and an OA21, 46 ps; the
       register is clocked at 367.6 ps against the reference's 426.5 ps
   * - base top
     - hold, FF
     - ``g_east[4].u_east.pair_event`` to
       ``g_east[4].u_east.g_entry[0].entry[95]`` (a chain link)
     - +15.2
     - no cell between QN and SI; the capture clock is 44.4 ps later,
       behind the entry's clock gate
   * - base, flat
     - setup, SS
     - ``u_counters.counts[128]`` to ``u_counters.counts[159]``
     - +51.8
     - the 32-bit add of one counter, 32 stages after the register's
       88 ps clock to output
   * - base, flat
     - hold, FF
     - ``u_slice7/u_ranges.g_window[1].g_entry[15].last_row[1]`` to
       ``u_slice7/u_ranges.g_window[0].g_entry[11].first_row[3]``
     - +10.6
     - the slice's chain link above
   * - drop slice
     - setup, SS
     - ``scan_in[1]`` to ``u_intake.intake_payload[6]`` (SI)
     - +90.9
     - the scan input budget of 882 ps; two hold buffers and the input
       buffer, 42, 42 and 25 ps
   * - drop slice
     - hold, FF
     - ``scan_in[0]`` to ``u_intake.intake_payload[69]`` (SI)
     - +6.7
     - the minimum input delay of 0 against the mean arrival; a hold
       buffer of 28 ps and the input buffer
   * - drop top
     - setup, SS
     - ``rast6_ready`` to ``g_east[6].u_east.buffer_count[2]``
     - +47.1
     - three full adders of the count, 67, 55 and 39 ps
   * - drop top
     - hold, FF
     - ``u_counters.pair_seen[2]`` to ``u_issue.g_copy[2].copy_prim[5]``
       (a chain link)
     - +8.4
     - no cell between QN and SI; the capture clock is 33 ps later, on
       another branch of the tree
   * - drop, flat
     - setup, SS
     - ``rast6_ready`` to ``g_east[6].u_east.buffer_count[2]``
     - +59.8
     - the drop top's path above, with the three full adders of the count
   * - drop, flat
     - hold, FF
     - ``u_counters.pair_seen[2]`` to ``u_issue.g_copy[2].copy_prim[5]``
     - +2.6
     - the top's chain link above, with the slices' parasitics in place
       of their views

The setup paths of both tops are the east stages' ready into the buffer
count, and the flat one is an event counter's add. Both classes are the
first that a faster clock meets (the implementation plan, Speed grade
1 GHz). Every hold path but the drop slice's is a chain link between two
clock branches.

Worst functional paths (worst-850, working build)
-------------------------------------------------

The slices' setup figures above are scan input paths into SI pins
(``doc/constraints.rst``, Scan paths in the functional mode). Run worst-850
was ``make worst-paths`` with the script of commit 97ea364 and
``FLOW_BUILD`` set to the working build's ``build`` and ``build/drop`` in
turn, which it only read. It timed each level's routed ``6_final.odb`` with
the flow's extraction ``6_final.spef``, and the top with the slice's Liberty
views, in the functional mode, with 4 threads and in about 16 s for both
levels of a revision. A path is functional unless it ends at a scan flop's
SI or SE pin, a ``scan_out`` port or a slice's scan input. Slack is in ps.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 38 10

   * - Level
     - Setup at SS
     - Slack
     - Hold at FF
     - Slack
   * - base slice
     - ``u_picker.current_hit[5]`` to ``u_picker.current_hit[63]``
     - +133.3
     - ``bcast_prim[25]`` to ``u_intake.intake_payload[25]``
     - +12.0
   * - base top
     - ``rast3_ready`` to ``g_east[3].u_east.buffer_count[2]``
     - +48.4
     - ``u_counters.counts[147]`` to ``u_counters.snapshot_counts[147]``
     - +18.8
   * - drop slice
     - ``u_picker.current_last`` to ``u_picker.current_token``
     - +91.1
     - ``bcast_prim[92]`` to ``u_intake.intake_payload[92]``
     - +10.7
   * - drop top
     - ``rast6_ready`` to ``g_east[6].u_east.buffer_count[2]``
     - +45.1
     - ``u_counters.counts[246]`` to ``u_counters.snapshot_counts[246]``
     - +17.6

The same run gave the worst path of all endpoints, each with the start and
end listed under Worst paths. Against the sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, worst-850
     - Setup, sign-off
     - Hold, worst-850
     - Hold, sign-off
   * - base slice
     - +91.8
     - +93.1
     - +10.6
     - +10.2
   * - base top
     - +48.4
     - +51.2
     - +16.6
     - +15.2
   * - drop slice
     - +89.0
     - +90.9
     - +8.4
     - +6.7
   * - drop top
     - +45.1
     - +47.1
     - +2.6
     - +8.4

Setup differs by up to 2.8 ps. This run reads the flow's own extraction,
while the sign-off extracts its own parasitics from the routed DEF. The drop
top's chain link from ``u_counters.pair_seen[2]`` has +2.6 ps here, as
in flat timing, against the sign-off's +8.4 ps. The working build's routed
DEFs were not compared with those of release-2 for this run.

Closure of the 1 GHz grade
==========================

The 1 GHz grade builds both revisions with the 850 MHz grade's scripts,
outline, pins and slice origins, from synthesis at a core period of
1,000 ps, with the grade's patch set ``eco/1ghz`` (``r15_1ghz_rtl.rst``).
Every run below used 4 threads in the flow and 8 in the detailed router, on
the working build, and every figure is the flow's own unless a sign-off run
is named. Slack is setup at SS and hold at FF, in ps.

The 850 MHz RTL at 1 GHz
------------------------

Run ``1ghz-rtl850`` took the 850 MHz RTL of both revisions through the
grade's flow, with an empty patch set. The slice closed on repair alone, at
+42.1 ps of setup and +5.2 ps of hold after routing, so the slice has no
patch and no settings of its own. The base top missed by 2.8 ps at the
global route stage, on the east output register's gate enable:

.. code-block:: text

   Startpoint: rast0_ready (input port clocked by core_clk)
   Endpoint: g_east[0].u_east.u_held_gate.u_icg
                         452.8  452.8   clock network delay (propagated)
                         590.0 1042.8 v input external delay
                               1196.4   data arrival time
                         267.8 1267.8   clock network delay (propagated)
                                 -2.8   slack (VIOLATED)

Flat timing of the routed drop read -29.1 ps at SS, from ``rast7_ready``
through two full adders into ``g_east[7].u_east.buffer_count[2]``, and
+5.2 ps of hold at FF. The classes of paths at the global route stage are in
the implementation plan (Speed grade 1 GHz). Only the east stage missed.

Hold margin of the top
----------------------

With the patch set and the 850 MHz settings (runs ``1ghz-base-1`` and
``1ghz-drop-1``), the base top routed at +24.7 ps, but the drop top ended
at -11.2 ps, again at a ready input:

.. code-block:: text

   Startpoint: rast7_ready (input port clocked by core_clk)
   Endpoint: g_east[7].u_east.held_data[3]$_DFF_P_
                         590.0  972.4 v input external delay
        16.4  991.0 v input15687/Y (BUFx3_ASAP7_75t_SL)
        27.3 1018.3 v hold19937/Y (BUFx2_ASAP7_75t_R)
        43.8 1062.1 v hold19938/Y (BUFx4_ASAP7_75t_R)
         9.4 1071.5 ^ _28336_/Y (INVx5_ASAP7_75t_SL)
        31.7 1103.2 ^ hold27731/Y (BUFx2_ASAP7_75t_R)
        12.4 1115.6 v _28337_/Y (INVx2_ASAP7_75t_SL)
        44.4 1160.0 v rebuffer4451/Y (BUFx3_ASAP7_75t_SL)
        63.9 1223.9 v _28360_/Y (AO32x1_ASAP7_75t_R)
        31.2 1255.2 v hold19616/Y (BUFx2_ASAP7_75t_R)
        28.4 1283.6 v hold19617/Y (BUFx2_ASAP7_75t_R)
                              -11.2   slack (VIOLATED)

Five hold buffers, 163 ps at SS, stand on the path. The ready's minimum
delay is 0 against the mean arrival, and at FF the east stage's registers
are clocked 34 ps after the reference register, so each ready path needs
about 50 ps at FF. Every path from ``rast7_ready`` still had at least
+29.8 ps of hold at FF after routing, against the 20 ps margin with which
the top repairs hold. The margin is the top's because chain links lost up to
14 ps when the hold buffers were legalized at 850 MHz
(``flow/settings/kingfisher_bin.tcl``). At 1 GHz it costs about 1.7 ps of
setup for every ps, on paths with no setup to spare, so the grade's top
takes the slice's margin of 12 ps (``flow/settings/1ghz/kingfisher_bin.tcl``,
runs ``1ghz-base-2`` and ``1ghz-drop-2``).

A run with the spine's edge bands started at the west edge of ``u_slice2``
(``1ghz-base-bands``), against the 1 track of overflow that ``1ghz-base-1``
left at (326.0, 87.8) um, ended with 6 tracks on 6 edges in the spine's
middle and was not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Global route setup
     - Routed setup
     - Routed hold
     - Overflow after repair
   * - ``1ghz-rtl850``
     - base top
     - -2.8
     - not routed
     - not routed
     - 2 tracks on 2 edges
   * - ``1ghz-base-1``
     - base top
     - +12.6
     - +24.7
     - +43.4 at SS
     - 1 track on 1 edge
   * - ``1ghz-drop-1``
     - drop top
     - -13.7
     - -11.2
     - +43.7 at SS
     - 0
   * - ``1ghz-base-bands``
     - base top
     - +13.8
     - not routed
     - not routed
     - 6 tracks on 6 edges
   * - ``1ghz-base-2``
     - base top
     - +18.3
     - +42.0
     - +9.7
     - 0
   * - ``1ghz-drop-2``
     - drop top
     - +3.6
     - +43.0
     - +10.1
     - 1 track on 1 edge

Flat timing
-----------

``make GRADE=1ghz flat-timing`` on ``1ghz-base-2`` and ``1ghz-drop-2``:

.. list-table::
   :header-rows: 1

   * - Revision
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - Worst hold at FF
     - Worst scan link at FF
   * - base
     - +31.4
     - +31.3
     - +179.4
     - +5.2
     - ``u_slice1/u_intake.insert_payload[39]`` into the payload register
       file's write data
     - +9.7, ``u_intake.g_entry[6].entry[114]`` to
       ``u_intake.g_entry[7].entry[120]``
   * - drop
     - +35.6
     - +26.3
     - +165.9
     - +8.2
     - ``rast2_ready`` into ``g_east[2].u_east.held_data[116]``
     - +10.1, ``g_east[6].u_east.g_entry[0].entry[79]`` to its neighbour
       in ``g_entry[1]``

No scan link is the worst hold path at FF in either revision. The 850 MHz
drop's link from ``u_counters.pair_seen[2]`` to
``u_issue.g_copy[2].copy_prim[5]`` (+2.6 ps) does not recur, since the
grade's counters and east stages place differently and the chains are
stitched again by location. The chains were not reordered and no lock-up
latch was added, so the grade meets this with a gap of 4.5 ps in the base
and 1.9 ps in the drop between the worst link and the worst path, which a
later layout can close.

Sign-off from a clean checkout
------------------------------

Run clean-1ghz was ``make GRADE=1ghz signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit 75d99b3 with an empty build folder, on the build
machine's 15 cores, from 15:43 to 19:00 UTC (3 hours 17 minutes), while CI
and the grade's hand-off checks shared the machine part of that time. It
built the 850 MHz grade's reference databases, then each revision at 1 GHz,
and signed off every level, slice first. The drop's flows were started beside it in the same folder, from the
same checkout, while the base was signed off, so that the drop's stages were
up to date when the run reached them. Its routed DEFs of every level equal
the working build's (``1ghz-base-2``, ``1ghz-drop-2``) byte for byte. Being
the first run of these configurations, it recorded their figures in
``runs/signoff.csv``, so ``record`` was not applicable.

.. code-block:: text

   SIGNOFF PASS bin_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingfisher_bin_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   SLVT PASS: at most 35% at every level
   UTILIZATION PASS: 49.97%, reported against the plan's 50% in the base
   IR PASS: at most 3% on every rail
   ORIGINS PASS
   signoff base: every level passed
   SIGNOFF PASS bin_slice_1ghz-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingfisher_bin_1ghz-drop: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff drop: every level passed
   signoff: every level of every revision passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 850 MHz
     - Base, 1 GHz
     - Drop, 850 MHz
     - Drop, 1 GHz
   * - Setup at SS, slice and top
     - +93.1, +51.2
     - +41.8, +41.1
     - +90.9, +47.1
     - +33.6, +41.0
   * - Hold at FF, slice and top
     - +10.2, +15.2
     - +4.7, +9.5
     - +6.7, +8.4
     - +6.4, +9.9
   * - Power at TT, slice and top with its slices (mW)
     - 32.64, 273.43
     - 36.56, 307.37
     - 32.87, 275.41
     - 36.61, 308.10
   * - SLVT share, slice, top and all
     - 0.06%, 1.70%, 0.43%
     - 0.08%, 8.73%, 1.92%
     - 0.03%, 2.15%, 0.46%
     - 0.49%, 7.84%, 1.98%
   * - Placed cells, slice and top
     - 17,278, 39,698
     - 17,393, 37,487
     - 19,443, 39,996
     - 19,463, 39,680
   * - IR drop over both levels, VDD and VSS
     - 1.021%, 1.266%
     - 1.141%, 1.415%
     - 1.026%, 1.272%
     - 1.142%, 1.416%

The worst paths of the grade's sign-off:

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
     - ``scan_in[3]`` to ``u_intake.intake_box[6]`` (SI)
     - +41.8
     - the scan input budget of 750 ps (75% of the period); the input
       buffer, 40 ps, and two hold buffers, 31 and 29 ps
   * - base slice
     - hold, FF
     - ``u_intake.insert_payload[40]`` to the payload register file's
       write data
     - +4.7
     - the register's clock to output, 51 ps, and an inverter, 30 ps,
       against the register file's typical-only view (an estimate)
   * - base top
     - setup, SS
     - ``rast3_ready`` to ``g_east[3].u_east.held_data[105]``
     - +41.1
     - the select (AO32), 51 ps, and two hold buffers of the ready's tree,
       44 and 39 ps
   * - base top
     - hold, FF
     - ``u_issue.stall_event`` to ``u_intake.g_entry[10].entry[121]`` (a
       chain link)
     - +9.5
     - no cell between QN and SI; the capture clock is 35.7 ps later
   * - base, flat
     - setup, SS
     - ``g_east[0].u_east.held_data[27]`` to ``rast0_data[27]``
     - +31.4
     - the register's clock to output, 61 ps, two inverters of 62 and
       65 ps and the output buffer, 56 ps, towards the 590 ps budget
   * - base, flat
     - hold, FF
     - ``u_slice1/u_intake.insert_payload[39]`` to the payload register
       file's write data
     - +5.2
     - the slice's path above
   * - drop slice
     - setup, SS
     - ``scan_in[1]`` to ``u_intake.intake_payload[6]`` (SI)
     - +33.6
     - the scan input budget of 750 ps; two hold buffers and the input
       buffer, 46, 45 and 33 ps
   * - drop slice
     - hold, FF
     - ``scan_in[0]`` to ``u_intake.intake_payload[13]`` (SI)
     - +6.4
     - the minimum input delay of 0; two hold buffers, 19 and 12 ps
   * - drop top
     - setup, SS
     - ``rast7_ready`` to ``g_east[7].u_east.pair_event``
     - +41.0
     - the pair strobe's three AND gates, 55, 43 and 40 ps, after the
       ready's tree
   * - drop top
     - hold, FF
     - ``u_intake.port_data[25]`` to ``u_counters.count_low[0]`` (a chain
       link)
     - +9.9
     - no cell between QN and SI; the capture clock is 31.4 ps later
   * - drop, flat
     - setup, SS
     - ``g_east[0].u_east.held_data[18]`` to ``rast0_data[18]``
     - +35.6
     - the register's clock to output, 82 ps, two inverters of 69 and
       52 ps and the output buffer, 50 ps
   * - drop, flat
     - hold, FF
     - ``rast2_ready`` to ``g_east[2].u_east.held_data[116]``
     - +8.2
     - the ready's hold delay at the select, against registers clocked
       after the reference register

The routed base top of the grade, drawn by ``flow/picture.tcl`` from run
1ghz-base-2, whose layout clean-1ghz signed off:

.. image:: ../doc/images/kingfisher_bin_1ghz_routed.png
   :width: 100%

Worst functional paths (worst-1ghz, working build)
--------------------------------------------------

The slices' sign-off setup figures are paths from a ``scan_in`` port into an
SI pin (``doc/constraints.rst``, Scan paths in the functional mode). Run
worst-1ghz was ``make GRADE=1ghz worst-paths`` with the script of commit
97ea364 and ``FLOW_BUILD`` set to the working build's ``build/1ghz`` and
``build/1ghz/drop`` in turn, which it only read. It timed each level's
routed ``6_final.odb`` with the flow's extraction ``6_final.spef``, and the
top with the slice's Liberty views, in the functional mode, with 4 threads
and in about 16 s for both levels of a revision. A path is functional unless
it ends at a scan flop's SI or SE pin, a ``scan_out`` port or a slice's scan
input. Slack is in ps.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 38 10

   * - Level
     - Setup at SS
     - Slack
     - Hold at FF
     - Slack
   * - base slice
     - ``u_picker.current_hit[2]`` to ``u_picker.current_hit[63]``
     - +95.6
     - ``u_intake.insert_payload[39]`` to the payload register file's
       write data
     - +5.2
   * - base top
     - ``rast3_ready`` to ``g_east[3].u_east.held_data[105]``
     - +41.3
     - ``u_counters.count_low[52]`` to ``u_counters.snapshot_counts[227]``
     - +14.9
   * - drop slice
     - ``u_picker.current_last`` to ``u_picker.current_token``
     - +37.4
     - ``u_intake.insert_payload[44]`` to the payload register file's
       write data
     - +11.4
   * - drop top
     - ``rast7_ready`` to ``g_east[7].u_east.pair_event``
     - +44.4
     - ``rast2_ready`` to ``g_east[2].u_east.held_data[116]``
     - +14.3

In the base slice the worst functional setup path, through 15 cells of the
picker's hit logic, has 51.1 ps more slack than the scan input path. In the
drop slice it has only 1.1 ps more: 22 cells of the picker's token logic,
launched 37.1 ps after the capturing register is clocked. At the tops the
worst setup path is a functional one already, and so is the base slice's
worst hold path.

The same run gave the worst path of all endpoints. Against the sign-off's
figures in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, worst-1ghz
     - Setup, sign-off
     - Hold, worst-1ghz
     - Hold, sign-off
   * - base slice
     - +44.5
     - +41.8
     - +5.2
     - +4.7
   * - base top
     - +41.3
     - +41.1
     - +9.7
     - +9.5
   * - drop slice
     - +36.3
     - +33.6
     - +5.9
     - +6.4
   * - drop top
     - +44.4
     - +41.0
     - +10.1
     - +9.9

Every setup path and the drop slice's hold path have the sign-off's start
and end, as listed above. The base slice's hold path ends at bit 39 of the
register file's write data instead of bit 40, and the tops' hold paths are
the chain links that flat timing gave as the worst links, not the sign-off's.
The slacks differ by up to 3.4 ps. This run reads the flow's own
extraction, while the sign-off extracts its own parasitics from the routed
DEF.

The drop top's hold path from ``rast2_ready`` has +14.3 ps here and +8.2 ps
in flat timing. The port delays count from the mean clock arrival of the
registers that each run sees, which differ between the two, and the
difference was not traced further. The working build's routed DEFs were not
compared with clean-1ghz's again for this run.

Not done
--------

The drop top's 1 track of overflow (``1ghz-drop-2``, at (347.7, 116.85) um,
capacity 19, usage 20) stands in ``signoff/pending`` as a project row, since
no sign-off check measures the global route. ``1ghz-drop-1`` ended with
none, so the track follows the margin's small changes of placement.

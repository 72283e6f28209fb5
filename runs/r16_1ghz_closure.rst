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

Not done
--------

The drop top's 1 track of overflow (``1ghz-drop-2``, at (347.7, 116.85) um,
capacity 19, usage 20) stands in ``signoff/pending`` as a project row, since
no sign-off check measures the global route. ``1ghz-drop-1`` ended with
none, so the track follows the margin's small changes of placement.

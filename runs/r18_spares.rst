Spare cells in every layout
===========================

Release 1.2 adds the spare cells of ``doc/floorplan.rst`` (Spare cells) to
both levels of both revisions at both grades, on the frozen outline, pins and
slice origins. The spares stage runs after placement, so synthesis, the
floorplan and the placement itself are those of release 1.1, and every later
stage is run again. Each level carries 176 (slice) or 396 (top) spare cells.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - ``spares-850``
     - both revisions at 850 MHz to GDS in the working build, 4 threads in the
       flow and 8 in the detailed router, with the scripts of commit effb42b
   * - ``spares-1ghz``
     - the same at 1 GHz
   * - ``clean-1.2-850``
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of effb42b
       with an empty build folder: every level of both revisions

Faults found on the way
-----------------------

The first slice with spares failed the sign-off's structure check, because
each group's tie cell and its net had one name, which the written netlist
cannot hold::

   ERROR: Cannot add cell `\spare_output_0_tie' because a signal with the same
   name was already created

The tie nets are now named ``spare_REGION_GROUP_tie_low``.

With the spares in, the slice's router reached ``out_data[44]`` over an M4
track 0.72 um below the pin, and the abstract joined that wire to the pin.
The top's macro placement then stopped::

   [ERROR MPL-0005] Couldn't align pin u_slice0/out_data[44] from the
   RightWayOnGridOnly layer M4 with the track-grid.

A margin wire on the pin's layer now joins the pin only where it lies on the
pin's own track, and any other stays an obstruction.

On the routed base top, timing repair had put a pair of ``CKINVDCx16`` cells
on two chain links, so the floorplan check of ``6_final.def`` lost chain 34.
The check now traces links through clock inverters as well. It reads the
stitched database in the flow, which was never affected.

The spare check was seen to fail on two bad inputs made from the stitched
slice: a spare NAND moved into a pin channel (``FAIL no spare in a macro
halo, pin channel or placement blockage``) and a group with one cell renamed
(``FAIL spare region output: 8 whole groups of 11 cells, planned 8 {output
3}``).

Results at 850 MHz
------------------

Figures of the whole sign-off, setup at SS and hold at FF in ps. Release 1.1
is the record of release-2 and signoff-top-10 in ``runs/signoff.csv`` before
this run renewed it.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, 1.1
     - Setup, 1.2
     - Hold, 1.1
     - Hold, 1.2
     - Placed cells, 1.2
     - Power at TT (mW), 1.2
   * - base slice
     - +93.1
     - +96.4
     - +10.2
     - +9.4
     - 17,542 (176 spares)
     - 32.65
   * - base top
     - +51.2
     - +85.6
     - +15.2
     - +13.1
     - 39,427 (396 spares)
     - 274.12
   * - base, flat timing
     - +51.8
     - +77.6
     - +10.6
     - +8.2
     -
     -
   * - drop slice
     - +90.9
     - +84.8
     - +6.7
     - +6.2
     - 19,555 (176 spares)
     - 32.92
   * - drop top
     - +47.1
     - +124.4
     - +8.4
     - +11.9
     - 39,560 (396 spares)
     - 276.00
   * - drop, flat timing
     - +59.8
     - +95.7
     - +2.6
     - +9.9
     -
     -

Every level of both revisions ended in SIGNOFF PASS in run clean-1.2-850,
with every project check, ``check-origins`` for the drop, and flat timing
met at SS and FF. The run took 2 h 39 min and renewed the record. The slice's
utilization is 50.05% in the base and 54.50% in the drop, and 49.82% and
54.26% without the 176 spare cells, which take 20.1 um2. The SLVT share is
0.43% and 0.58%.

The run's verdicts, from its log:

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

The drop's flat hold at FF, +2.6 ps in release 1.1, reads +9.9 ps, so it did
not fall. Its worst link moved with the new placement of the top, which the
spares' legalization and the repair after it change throughout.

Global routing after repair leaves no overflow in either slice. The base top
leaves 1 track on 1 gcell edge at (378.48, 85.5) um, in the spine above
``u_slice2``'s north-east corner, where release 1.1 had none, and the drop
top 1 track on the same gcell as in release 1.1. The detailed router clears
both, and both stand as project rows in ``signoff/pending``. No cause was
traced beyond the spares' legalization moving cells in the spine.

Results at 1 GHz
----------------

Run ``spares-1ghz`` built every level. Flat timing of the routed layouts
(``make GRADE=1ghz flat-timing``) reads +29.7 ps setup at SS and +9.7 ps hold
at FF in the base, and +18.9 and +8.6 ps in the drop. The drop top's global
route leaves 1 track on 1 gcell edge at (417.81, 111.15) um, in the spine
over ``u_slice3``, and the base none.

Run clean-1.2-1ghz is ``make GRADE=1ghz REVISION=REV signoff-revision
SIGNOFF_FLAGS=--record`` for the drop, then the drop after ECO 1, then the
base (cut, see below), in the checkout of clean-1.2-850 brought to commit
48221b7, with the grade's builds made from an empty folder. Its layouts of the drop are equal,
DEF for DEF, to those of spares-1ghz. Both levels of the drop ended in
SIGNOFF PASS, with every project check, flat timing and ``check-origins``:

.. code-block:: text

   SIGNOFF PASS bin_slice_1ghz-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingfisher_bin_1ghz-drop: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks: 8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, 1.1
     - Setup, 1.2
     - Hold, 1.1
     - Hold, 1.2
     - Placed cells, 1.2
     - Power at TT (mW), 1.2
   * - drop slice
     - +33.6
     - +31.3
     - +6.4
     - +9.0
     - 19,706 (176 spares)
     - 36.82
   * - drop top
     - +41.0
     - +16.7
     - +9.9
     - +8.1
     - 38,440 (396 spares)
     - 310.40
   * - drop, flat timing
     - +35.6
     - +18.9
     - +8.2
     - +8.6
     -
     -

The slice's utilization is 54.85%, 54.61% without spares, and the SLVT
share 2.02%. The drop top's setup fell from +41.0 to +16.7 ps and flat
setup from +35.6 to +18.9 ps. The run then signed off the drop after ECO 1
(``r17_eco1.rst``).

The worst path of both the top's sign-off and flat timing is the same ready
input, read from the sign-off's ``timing/func/SS/setup.rpt`` and from
``make GRADE=1ghz REVISION=drop flat-timing`` of run clean-1.2-1ghz:

.. code-block:: text

   Startpoint: rast2_ready (input port clocked by core_clk)
   Endpoint: g_east[2].u_east.buffer_empty$_DFF_P_
    381.90  381.90   clock network delay (propagated)
    590.00  971.90 v input external delay
     19.70  994.62 v input17855/Y (BUFx3_ASAP7_75t_SL)
     40.43 1035.05 v hold21148/Y (BUFx4_ASAP7_75t_R)
     43.36 1078.40 v hold21149/Y (BUFx4_ASAP7_75t_R)
    ...
     46.18 1206.14 ^ _35177_/Y (AO221x1_ASAP7_75t_R)
     30.98 1237.11 ^ hold25054/Y (BUFx2_ASAP7_75t_R)
     24.72 1261.83 ^ hold25055/Y (BUFx2_ASAP7_75t_R)
    338.96 1338.96   clock network delay (propagated)
     18.87   slack (MET)

Two things take the slack. The ready's budget counts from the mean clock
arrival of the top's registers, 381.9 ps at SS, and this stage's register is
clocked at 339.0 ps, 42.9 ps before it; in release 1.1 the east stages'
registers were clocked after the reference (``r16_1ghz_closure.rst``). And
the path still carries four hold buffers, 139.5 ps at SS, from the hold
repair, so at FF it holds +48.8 ps where the top repairs to 12 ps. The next
four flat paths, ``rast6_ready`` into ``g_east[6].u_east.held_data``
(+20.3 to +23.6 ps), have five hold buffers each. In the top's sign-off every
ready path holds +28.6 ps or more at FF. No change was made for it, since
every level met its limits.

The base at 1 GHz
~~~~~~~~~~~~~~~~~

Run clean-1.2-1ghz-base is ``make GRADE=1ghz REVISION=base signoff-revision
SIGNOFF_FLAGS=--record`` in the same checkout, brought to commit 4010fc7,
which changed only records after 48221b7. Clean-1.2-1ghz had started it and
was cut when the session ended, during the top's flow. The base's layouts
are equal, DEF for DEF, to those of spares-1ghz. Both levels ended in
SIGNOFF PASS, with every project check, flat timing and ``check-origins``,
in 67 minutes:

.. code-block:: text

   SIGNOFF PASS bin_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingfisher_bin_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks: 8 passed, 0 failed
   ORIGINS PASS
   signoff base: every level passed

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, 1.1
     - Setup, 1.2
     - Hold, 1.1
     - Hold, 1.2
     - Placed cells, 1.2
     - Power at TT (mW), 1.2
   * - base slice
     - +41.8
     - +46.3
     - +4.7
     - +9.9
     - 17,471 (176 spares)
     - 36.59
   * - base top
     - +41.1
     - +11.2
     - +9.5
     - +9.0
     - 36,783 (396 spares)
     - 308.15
   * - base, flat timing
     - +31.4
     - +29.7
     - +5.2
     - +9.7
     -
     -

The slice's utilization is 50.17%, 49.93% without spares, the SLVT share
2.40% (slice 0.14%, top 10.99%), and the static drop 1.42% on VSS over both
levels (slice 0.36%, top 1.06%). The top's global route after repair leaves
no overflow.

The top's setup fell from +41.1 to +11.2 ps, on the same path as the drop's,
from the sign-off's ``timing/func/SS/setup.rpt``:

.. code-block:: text

   Startpoint: rast2_ready (input port clocked by core_clk)
   Endpoint: g_east[2].u_east.buffer_empty$_DFF_P_
    0.3828 ^ g_east[0].u_east.held_data[109]$_DFF_P_/CLK (the reference)
    0.5900    0.9728 v input external delay
    0.0285    1.0227 v hold20927/Y (BUFx2_ASAP7_75t_R)
    0.0392    1.0620 v hold23313/Y (BUFx4_ASAP7_75t_R)
    0.0367    1.0987 v hold20928/Y (BUFx2_ASAP7_75t_R)
    ...
    0.0494    1.2322 ^ _34911_/Y (AO221x1_ASAP7_75t_R)
    0.0276    1.2597 ^ hold23256/Y (BUFx2_ASAP7_75t_R)
              1.3297 ^ g_east[2].u_east.buffer_empty$_DFF_P_/CLK
    0.0112   slack (MET)

The register is clocked 53.1 ps before the reference register, and the four
hold buffers take 132.0 ps at SS; at FF the path holds +54.7 ps. The
next path, ``rast3_ready`` into ``g_east[3].u_east.held_data[70]``, has
+13.0 ps, and every other path +29.1 ps or more. Flat timing, which times the
slice's registers in place of its model, reads +29.7 ps. The top's worst
hold at FF is a scan link into ``g_east[4].u_east.held_data[112]``
(+9.0 ps).

Hand-off
~~~~~~~~

Run clean-1.2-handoff is ``make handoff check-handoff`` for both revisions
at both grades (``REVISION=drop``, ``GRADE=1ghz``) in the checkout of
clean-1.2-850 at commit 4010fc7, on the layouts that the runs above signed
off, in two lanes side by side (850 MHz and 1 GHz), 44 minutes in all. Each
ended in ``check-handoff: 10 passed, 0 failed``.

The timing views of each level are written in one session a corner
(``flow/flow.mk``, ``5_abstract`` and ``6_abstract``), from a copy of the
constraints without ``set_driving_cell``, so that the fast view cannot take
the slow corner's delays. In the 850 MHz base slice's views of this release
the first clock-to-output entry of ``out_valid`` reads 145.65 ps at FF,
191.09 ps at TT and 271.72 ps at SS, in the Liberty files of run
clean-1.2-850 (equal, byte for byte, to the working build's).

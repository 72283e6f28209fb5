Final RTL drop
==============

The final RTL drop lets a window span eight state changes and marks each
change inside a tile run with a state token. Its rules are in the interface
specification (Final RTL drop) and its design in the implementation plan
(Final RTL drop). It is built with ``make REVISION=drop`` from a copy of
``rtl/`` patched by ``eco/drop``, into ``build/drop``, with the base's
scripts, floorplan, power grid and scan plan. This record covers its
function, its first layouts and the sign-off of both levels.

Function
--------

The reference model gained the drop (``model/kingfisher_model.py``,
``revision="drop"``) and writes ``tests/cases/drop``: every base case under
the drop's rules, and eight cases of the drop's own, each with claims that
the generator measures and fails on. The testbench takes ``+revision=drop``
and runs the base's nine runs and ``+test=drop_cases`` against them. All ten
passed at the first try on the drop's RTL:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 98 s
   figures: bench_accept_pct=100 bench_release_pct=99.63 bench_state_close_pct=52.82 bench_state_span_pct=99.8

``state_close_pct`` counts pairs alone, and a token precedes about 47% of the
pairs in that phase, so the bar of 90 moved to ``state_span_pct``, which
counts pairs and tokens. The first mutant draw on the drop left four
survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - bit 3 of the epoch of entry 51 of window 1 in ``u_slice4`` stuck at 0
     - No case put that entry at epoch 8. ``drop_epochs`` now fills entries
       1 to 63 of both windows of every slice at epochs 7 and 8, and a copy
       of the RTL with that bit stuck fails on ``rast6`` record 160.
   * - bit 1 of the settle counter after ``hresetn`` stuck in its hold path
     - ``ahb_reset`` now holds every request to its simulated count, and the
       mutant fails on a request of 10 cycles.
   * - the clock of a range array entry's gate inverted, and the core reset
       lost from the top's open-window count of one slice
     - The base's two survivors, with the same arguments
       (``doc/verification.rst``).

Pins
----

The first floorplan of the drop's slice (drop-route-1) placed its pins anew,
and the frozen check against the base's routed slice failed:

.. code-block:: text

   FAIL  frozen       1 of 3 items passed, 103 s
           fail pins: 170 changes: bcast_box[0] (was M4 0.0 64.608 0.084 64.632, is M4 0.0 64.416 0.084 64.44), ...
           fail pin_order: 64 changes: ...

The pin placer's choice follows the netlist. A revision's floorplan now copies
every pin shape from the base's floorplan DEF, and stops if a port has none
(``PIN_SOURCE``). With that, drop-route-2 and drop-top-route-2 pass
``frozen`` on pins, pin order and outline, and ``make REVISION=drop
check-origins`` finds every register file and slice where the base has it.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, base (signoff-8)
     - Slice, drop (signoff-drop-1)
   * - Synthesized cells
     - 13,986
     - 15,637
   * - Placed cells
     - 17,278
     - 19,443
   * - Utilization, cells and macros
     - 49.8%
     - 54.2%
   * - Setup at SS
     - +93.1 ps
     - +90.9 ps
   * - Hold
     - +10.2 ps
     - +6.7 ps
   * - Power at TT
     - 32.64 mW
     - 32.87 mW
   * - Static drop
     - 0.32%
     - 0.32%
   * - Global route overflow
     - 0
     - 0
   * - Mutants caught, all and control
     - 100%, 100%
     - 100%, 100%

The drop fills the fixed outline to 54.2%, the target of the specification.
Its global route has no overflow and its detailed route no marker.

The top was built on the drop's slice views (drop-top-route-2). Its global
route after repair leaves 6 tracks of overflow at the corner of ``u_slice3``
and the spine, where the base's 11 lie, with the same cause
(``r11_top_congestion_and_ir.rst``), and the detailed router leaves no
marker. Drop-top-route-3 later left 1 track there (``r14_spine_edge_bands.rst``). Its whole sign-off (signoff-drop-top-1) passed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kingfisher_bin-drop: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, base (signoff-top-5)
     - Top, drop (signoff-drop-top-1)
   * - Setup at SS
     - +92.7 ps
     - +122.9 ps
   * - Hold
     - +13.4 ps
     - +13.8 ps
   * - Static drop, worst rail
     - 0.94%
     - 0.95%
   * - Power at TT
     - 273.6 mW
     - 275.6 mW
   * - Placed cells
     - 39,477
     - 39,535
   * - Mutants caught, all and control
     - 96.7%, 95%
     - 96.7%, 95%

The slices' power rises from 32.64 to 32.87 mW each, and the top's drop from
0.94% to 0.95% of its 2.2%. No violation of any class was left to mend in
either level, so the drop needs no ECO stage on its routed databases.

Project checks of the drop
--------------------------

.. code-block:: text

   FIGURE insert_cycles 7 (bound 9, 540 insertions)
   FIGURE release_cycles 5 (bound 10, 1184 records)
   FIGURE token_release_cycles 5 (bound 10, 548 pairs behind a token)
   LATENCY PASS
   UNKNOWN PASS: 1314 core and 620 ahb samples, 79 primitives sent, 881 records out

Flat timing of both routed levels of the drop reads +83.4 ps setup and +35.2
ps hold at SS, and +303.7 ps setup and +9.9 ps hold at FF.

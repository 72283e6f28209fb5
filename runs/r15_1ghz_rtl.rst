RTL of the 1 GHz speed grade
============================

The 1 GHz grade keeps the 850 MHz outline, pins and port budgets (470, 590
and 1,100 ps against the mean clock arrival) at a core period of 1,000 ps.
Moved to that period on the 850 MHz layouts, two units of the top fell
short: the east stages at ``rastN_ready`` and ``rastN_data``, and the event
counters. This record covers the grade's patch set ``eco/1ghz``, which fixes
both, and the synthesis and placement of the base top at 1 GHz before and
after it. Every run used 4 threads on the working build, and the slice's
flow at 1 GHz was the same in all of them, since the set changes no file of
the slice.

Cause
-----

In the east stage the ready entered the output register's clock gate enable,
the ``from_buffer`` and ``bypass`` terms and the adder of ``buffer_count``,
so a port input arriving 590 ps after the clock passed an input buffer and
seven gates before a register. The output register sat behind that gate, so
its clock came late for ``rastN_data``. At the clock tree stage of the
unpatched top:

.. code-block:: text

   g_east[1].u_east.u_held_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1183.2 1206.6  -23.5 (VIOLATED)
   g_east[1].u_east.buffer_count[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1300.6 1306.0   -5.3 (VIOLATED)

Each event counter added its increment across 32 bits in one cycle, which
synthesis built as a ripple chain of 30 gates, and the clear reaches all
416 count bits. Synthesis of the unpatched top:

.. code-block:: text

   Endpoint u_counters.counts[415]$_DFF_P_/D, slack -44.0354
   Startpoint u_counters.counts[384]$_DFF_P_/CLK, rising edge of core_clk

Fix
---

``eco/1ghz/east_stage.patch`` computes, for every register of the stage,
its next state for a stalled port and for a ready one from registers alone,
and ``rastN_ready`` selects between the two in front of the register. The
candidates are kept apart through synthesis, because without that synthesis
folded the ready back into the select logic (attempt A below). The output
register holds by a mux on the free-running clock, the buffer's empty flag
is a register of its own, and the read pointer is one-hot, which takes the
compare and the index decode off the paths into the output register. The
four buffer entries keep their clock gates, whose enables do not depend on
the ready, and the stage still holds five records.

``eco/1ghz/event_counters.patch`` keeps each counter as a 7-bit low part
and 25 upper bits. The carry out of the low part is registered and added
into the upper bits one edge later, so the count at any edge is the upper
bits plus the pending carry, then the low part, and the snapshot takes
exactly that sum. The upper bits take the carry as a 12-bit middle and a
13-bit high part, whose share skips the middle when the middle is all ones,
so no add is longer than 13 bits. The low part is 7 bits so that the test
cases carry out of it: every counter that the base compares with the model,
and all but ``CLOSE_STATE`` in the drop (at most 53 there), pass 127 in at
least one case. The snapshot still crosses to ``hclk`` as a held register,
and no add is made on the ``hclk`` side.

Neither patch changes a port, a register read or a latency. Each revised
module was also proved equal to the 850 MHz module at its outputs and
registers after two reset edges, by k-induction in a miter outside the
repository, with the clock gates written as enables.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - East stage
     - Counters
     - Outcome
   * - A
     - two next states selected by the ready, binary read index, no kept
       candidates
     - 16-bit halves
     - synthesis -411.4 ps, the ready through three unbuffered nets of
       135, 132 and 176 pins in series; placement +26.1 ps; clock tree
       -55.2 ps into ``held_data``, with hold buffers on the shared ready
       net
   * - B
     - as A, with the data candidates kept
     - 16-bit halves
     - placement +18.3 ps, the ready folded into the ``buffer_count``
       adder; clock tree -106.3 ps from ``read_index`` through its decode
       to ``held_data``
   * - C
     - every candidate kept, one-hot read pointer
     - 16-bit halves
     - placement +41.0 ps; clock tree +5.8 ps at the ready, +78.5 ps at the
       counters; no case carried out of a low half
   * - D
     - as C
     - 8-bit low half, 24-bit high half
     - placement +78.3 ps; clock tree +8.8 ps at the ready, +153.3 ps at
       the counters; ``CLOSE_FULL`` and ``CLOSE_FLUSH`` of the base never
       carried
   * - E
     - as C
     - 7-bit low half, 25-bit high half
     - clock tree -86.2 ps at ``count_high[24]``, where synthesis had built
       the 25-bit add as a ripple chain
   * - F
     - as C
     - 7-bit low part, 12-bit middle and 13-bit high part
     - the committed set, below

Before and after
----------------

The base top at 1 GHz, unpatched (an empty ``eco/1ghz``) and with the set
(attempt F). Synthesis figures are the synthesis report's, with ideal
clocks and wires estimated by fan-out before any repair, and its 20 worst
paths. Placement figures come from ``4_place.rpt`` and a report of the same
placed database by path group, with ideal clocks. The clock tree figures
come from the flow's clock tree stage, read in the functional mode with
propagated clocks and the port budgets against the mean arrival. They are
given for reference, since the stage is not the grade's result.

.. list-table::
   :header-rows: 1

   * - Paths
     - Stage
     - Before (ps)
     - After (ps)
   * - ``rastN_ready`` into the east stage
     - synthesis
     - not among the 20 worst, which are all counters from -44.0
     - not among the 20 worst, which are all ``u_issue`` from +38.2
   * -
     - placement
     - +17.1 (``rast4_ready`` to ``buffer_count[2]``)
     - +74.3 (``rast4_ready`` to ``held_data[15]``)
   * -
     - clock tree
     - -23.5 (``rast1_ready`` to the gate enable), -5.3 (to
       ``buffer_count[1]``)
     - +4.2 (``rast3_ready`` to ``held_data[73]``)
   * - ``held_data`` to ``rastN_data``
     - placement
     - +6.9 (``rast0_data[103]``)
     - +52.9 (``rast4_data[132]``)
   * -
     - clock tree
     - +25.1 (``rast4_data[86]``)
     - +51.8 (``rast4_data[52]``)
   * - Event counters
     - synthesis
     - -44.0 (``counts[415]``), all 20 worst paths, total -427.1
     - not among the 20 worst
   * -
     - placement
     - +94.4 (``counts[415]``)
     - +102.3 (``pair_seen[3]``), the adds from +202.7
   * -
     - clock tree
     - +17.6 (``counts[191]``)
     - +90.9 (``pair_seen[3]``), the adds from +107.1
   * - Whole top
     - synthesis
     - -44.0, 21,275 cells, 3,868.8 um2
     - +38.2, 23,596 cells, 4,284.6 um2
   * -
     - placement
     - +6.9, 77,015 um2 with the slices, no overflow
     - +49.8 (``u_box.order_x[0]``), 77,450 um2, no overflow
   * -
     - clock tree
     - -31.9 (``scan_in`` to ``u_intake.port_data[117]``)
     - -43.6 (``scan_in[34]`` to ``u_counters.snapshot_counts[95]``)

In the unpatched top the ready passed seven gates to ``buffer_count``, and
the output register's gate enable was the worst east path at the clock tree
stage. With the set, placement builds one buffer tree from each ready to the
selects, and the path is an inverter, three buffers and the select:

.. code-block:: text

   590.0  590.0 v input external delay
     9.9  599.9 v rast3_ready (in)
    11.0  611.0 ^ _30148_/Y (INVx1_ASAP7_75t_SL)
    31.5  642.5 ^ rebuffer11357/Y (BUFx3_ASAP7_75t_SL)
    48.6  691.1 ^ rebuffer11365/Y (BUFx3_ASAP7_75t_L)
    43.3  734.4 ^ rebuffer11368/Y (BUFx2_ASAP7_75t_SL)
    53.8  788.2 ^ _30278_/Y (AO32x1_ASAP7_75t_R)

Each port's ready reaches both inputs of its 140 data selects, about 380
pins. Synthesis leaves that tree to layout, so a run of it can report the
ready short: attempt D, with the same east stage, gave -26.4 ps at
``rast5_ready`` to ``pair_event`` through unbuffered nets of 251 and 125
pins. The set adds about 2,300 cells to the top, mostly the second data
candidate of each port's 140 bits, and 37 registers.

The east stage was the same in attempts C to F, and its worst ready path
still moved between their runs, from +48.0 to +85.4 ps at placement and from
-30.6 to +8.8 ps at the clock tree stage, with the counters changed alone.
The figures above are those of single runs.

Function
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Drop
   * - ``make GRADE=1ghz sim``, the simulator, ``+period_ns=1.000``
     - 9 of 9 passed; accept 100.00, release 99.63, state close 97.56
     - 10 of 10 passed; accept 100.00, release 99.63, state span 99.80
   * - ``make GRADE=1ghz sim-verilator``
     - 9 of 9 passed, the same figures
     - 10 of 10 passed, the same figures
   * - ``make GRADE=1ghz check-latency``
     - LATENCY PASS, insertion 7 of 9, release 5 of 10 cycles
     - LATENCY PASS, the same, and 5 behind a token
   * - ``make GRADE=1ghz check-unknown``
     - UNKNOWN PASS
     - UNKNOWN PASS
   * - sign-off ``lock,design,bench,mutants,coverage``
     - SIGNOFF PARTIAL with all five passed: bench 13 of 13, lines and
       branches 100%, mutants 29 of 30 and 19 of 20
     - SIGNOFF PARTIAL with all five passed: bench 14 of 14, lines and
       branches 100%, mutants 29 of 30 and 19 of 20

The request waits in ``ahb_reset`` stay at 14 and 9 ``hclk`` cycles, since
the core's side of the handshake is unchanged. Each revision's draw put the
same three mutants in the set's logic, and the bench caught each: the valid
candidate of a ready port stuck, a bit of the read pointer's candidate
inverted, and the high part's carry term inverted. The two survivors of each
draw are those that ``doc/verification.rst`` explains: a range array entry's
gate clock inverted, and the core reset lost from one of
``u_issue.open_count``.

Not checked
-----------

The drop top was neither synthesized nor placed at 1 GHz, and neither top
was routed or signed off for timing, so the figures above are not sign-off
figures. At the clock tree stage the top's worst path runs from a
``scan_in`` pin at 400 ps to the scan input of the first flop of one of its
own chains, before the set and after it. The chains are stitched by
location, so which flop heads a chain moves with the placement, and the set
does not touch the stitching. ``rastN_valid`` still leaves through one gate,
the output enable's AND after the register, because moving it behind a
register would drop valid one edge later in a core reset. The share of the
east column that the added cells take was not measured, since the outline
check reads a routed layout.

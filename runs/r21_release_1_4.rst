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

Kingfisher-BIN integration notes
================================

Kingfisher-BIN is delivered to the GPU top as one hardened block,
``kingfisher_bin``, 531.792 x 206.010 um in ASAP7. It holds eight copies of
the hardened slice ``bin_slice`` (112.158 x 79.380 um), which the GPU top never
instantiates itself. The block takes primitives on its west edge, releases
records to eight raster engines on its east edge and has an AHB-Lite slave on
its north edge. Its behaviour at the ports is specified in Kingfisher-BIN
interface, and these notes give what the integration needs beyond it.

Views
-----

``make handoff`` writes the views of both levels into
``build/handoff/REVISION/``, one folder for each level, for the base
(``REVISION=base``, the default) or the final RTL drop (``REVISION=drop``).
The slice's views are for analysis of the block as a whole, such as flat
timing.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the top with the slice's layout in every instance
   * - ``LEVEL.v``
     - routed netlist without supply pins
   * - ``LEVEL.pg.v``
     - routed netlist with ``VDD`` and ``VSS`` on every cell, written from the
       routed database
   * - ``LEVEL.lef``
     - abstract: pins, and obstructions of every metal layer
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views at SS (0.63 V, 100 C), TT and FF
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of the routed layout, one file for each timing corner
   * - ``LEVEL_ss.func.sdc``, ``LEVEL_tt.func.sdc``, ``LEVEL_ff.func.sdc``
     - constraints of the functional mode, one file for each timing corner
   * - ``LEVEL_ss.shift.sdc``, ``LEVEL_tt.shift.sdc``, ``LEVEL_ff.shift.sdc``
     - constraints of the scan shift mode, one file for each timing corner
   * - ``LEVEL.scan_chains.txt``
     - every chain with its clock, length, ports, output polarity and first
       and last flop
   * - ``kingfisher_bin.bumps.txt``
     - centre of every bump pad and its rail
   * - ``manifest.txt``
     - revision, commit, and the size and SHA-256 of every file

The kit's extraction rules hold a single model, so the three SPEF files carry
the same parasitics and differ only in the numbering of their nodes. The
corners differ in the cell libraries alone. Each timing view was written in a
session of one corner from the routed layout, with the clock tree propagated,
extracted parasitics and the functional constraints without
``set_driving_cell``. Its arcs count from the block's clock pins. The
clock-to-output arcs carry no on-chip variation, so the timer of the GPU top
applies its own cell derate to them, while the setup and hold arcs contain
the block's internal paths with the block's derates of 0.95 and 1.05.

``make check-handoff`` holds the abstracts to the routed DEF and GDS, the
timing views to flat timing of the routed netlists and the constraints to the
project's (Project checks, Hand-off views). On the base every check passes. The boundary arcs of the top's views
below are those of that check, from the clock edge at the block's pin, with
an ideal input transition and a load of 5 fF. Each is the worse of a rising
and a falling port: the larger setup, hold and late arc, and the smaller early
arc. A negative setup lets the data arrive after the clock edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Arc
     - SS (ps)
     - FF (ps)
   * - ``prim_data[0]``
     - ``core_clk``
     - setup, hold
     - -148.2, 240.7
     - -108.6, 162.9
   * - ``rast0_ready``
     - ``core_clk``
     - setup, hold
     - 50.7, 242.0
     - 15.4, 146.2
   * - ``rast0_valid``
     - ``core_clk``
     - clock to output, late and early
     - 744.3, 607.5
     - 418.2, 350.7
   * - ``prim_credit``
     - ``core_clk``
     - clock to output, late and early
     - 772.7, 653.6
     - 406.3, 351.2
   * - ``hwdata[0]``
     - ``hclk``
     - setup, hold
     - 177.6, 9.0
     - 64.9, 16.8
   * - ``hrdata[0]``
     - ``hclk``
     - clock to output, late and early
     - 850.0, 416.0
     - 428.8, 224.4

Outline and pins
----------------

The abstract closes M1 to M9 over the core, 1.08 um inside the die on every
side, so no wire of the GPU top crosses the block. In the margin it
obstructs the metal that the block draws there, and it writes a pin's own
wiring in the margin as part of the pin. Signal pins lie on the die edge. M4
and M6 carry the west and east pins, and M5 and M7 the north and south pins,
with the layer of each bit chosen by the pin placer. The LEF gives each bit's
layer and position, and the tables below give them by port.

.. include:: handoff_pins.inc

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift mode
     - Ports
   * - ``core_clk``
     - 850 MHz (1,176 ps)
     - 100 MHz (10,000 ps)
     - every port but the AHB-Lite slave and chain 35
   * - ``hclk``
     - 400 MHz (2,500 ps)
     - 100 MHz (10,000 ps)
     - the AHB-Lite slave and chain 35

The two clocks are asynchronous. The functional constraints hold
``scan_en`` at 0 and the shift constraints hold it at 1. Every file is
complete in itself: it sources no other file and reads no variable of the
environment or of the flow. The files are written in ps and fF, with 35 ps of
setup and 8 ps of hold uncertainty, the clocks propagated and the core period
of the build's speed grade. Each exception keeps the reason written above it.

Every port delay counts from the clock pin of one register of its clock,
given by ``-reference_pin``. This is the register whose clock arrives nearest
the mean arrival at the block's registers at that corner, which the sign-off
takes when it reads the project's constraints (Timing constraints, Clocks and
modes). The register differs between corners, because the early and late
arrivals of registers near the mean spread differently, while a port has one
reference pin for its minimum and maximum delays. A file must therefore be
read with the Liberty and the SPEF of its own corner. The comment above the
reference pin gives the mean arrival, for example 181.8 ps for ``core_clk``
in the slice at SS.

``make handoff`` writes the files from the project's constraints of each mode
and the routed layout. The register of each corner is picked by the sign-off
command's own procedure ``at_mean_arrival`` in a session of that corner on
the hand-off's netlist and SPEF, and the file names its clock pin. A project
check reads each file alone, without the sign-off command, and finds the worst
setup and hold slack of every port equal to that of the project's constraints
as the sign-off reads them, within 1 ps at SS and FF (Project checks,
Hand-off views). The files of TT are written the same way and are not timed
by that check.

On the extracted layout at SS, ``core_clk`` reaches the slice pins after 176
to 183 ps and the top's own flops after 360 to 380 ps. Each slice's own tree
adds about 180 ps, so the slices' flops are clocked within about 20 ps of the
top's (Scan chains, clock tree and routing, Clock trees of the top).

Port budgets
------------

The budgets are the specification's and hold in both modes. Every input is
driven by a ``BUFx2_ASAP7_75t_L`` and every output loads 5 fF, and every
minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``prim_valid``, ``prim_data``, ``prim_credit``
     - ``core_clk``
     - 470 ps
   * - ``rastN_valid``, ``rastN_data``, ``rastN_ready``
     - ``core_clk``
     - 590 ps
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hwdata``, ``hready``, ``hreadyout``, ``hresp``,
       ``hrdata``
     - ``hclk``
     - 1,100 ps
   * - ``scan_in[34:0]``, ``scan_out[34:0]``, ``scan_en``
     - ``core_clk``
     - 40% of the period
   * - ``scan_in[35]``, ``scan_out[35]``, ``scan_en``
     - ``hclk``
     - 40% of the period
   * - ``core_rst_n``
     - none
     - at most 1,176 ps from the pin to the first synchronizer stage, no hold
       check

The exceptions and their reasons are listed in Timing constraints,
Exceptions.

Reset sequence
--------------

Both resets are active low and independent of each other.

#. ``core_rst_n`` may fall at any time. It passes a two-flop synchronizer and
   must stay low for at least four ``core_clk`` cycles. From the fifth
   ``core_clk`` edge after the fall every ``rastN_valid`` and
   ``prim_credit`` is low, and both windows of every slice, the queued
   primitives, the scissor, the state counts and the counters are cleared.
   The setup unit's credit count must be zero while ``core_rst_n`` is low.
#. When the core domain leaves reset, the block grants its 12 credits as 12
   pulses of ``prim_credit`` in 12 consecutive cycles. No primitive may be
   sent before the first of them. The number of cycles from the rise of
   ``core_rst_n`` to the first pulse is not specified and has not been
   measured, so the setup unit waits for the pulses.
#. ``hresetn`` is released synchronously to ``hclk``, as AHB-Lite requires of
   the system. It resets the AHB side alone, which takes a transfer in the
   first cycle after the rise. A snapshot or clear in progress is abandoned,
   ``STATUS`` reads idle, and a ``CONTROL`` write right after the rise is
   taken.

West port and credits
---------------------

The setup unit sends a primitive only against a credit and gets one back for
each cycle with ``prim_credit`` high. The pool of 12 follows from the bound
on insertion. Counted from the edge at which the west port register takes a
primitive, insertion happens by cycle 9 at the latest, ``prim_credit`` is high
in the cycle after it, and the setup unit samples it at the next edge, so a
credit can be spent again ``insertion cycle + 3`` cycles after it was spent.
With insertion at the bound that loop is 12 cycles, and 12 credits sustain one
primitive a cycle. The base inserts in cycle 7 (540 insertions in
``make check-latency``), a loop of 10 cycles, so two credits of the pool are
spare. The intake queue holds 12 primitives.

Raster ports
------------

A record transfers in a cycle in which ``rastN_valid`` and ``rastN_ready``
are both high. ``rastN_valid`` and ``rastN_data`` come from a register and do
not depend on ``rastN_ready`` in the same cycle, and once valid is high it
stays high with the data unchanged until the transfer. With ready held high a
port transfers a record every cycle. A record's kind is in bits 127:126: 0 for
a pair, 1 for a window record, 2 for a state token of the final RTL drop,
which the base never sends, and 3 is never sent. The stream of each port depends on the primitive stream alone.

.. list-table::
   :header-rows: 1

   * - Latency
     - Bound
     - Base
   * - Acceptance at the west port to insertion in the slices
     - 9 cycles
     - 7 cycles (540 insertions)
   * - Tile pick in a slice to the first cycle on ``rastN_valid``, nothing
       stalled
     - 10 cycles
     - 5 cycles (636 records)

Both figures of the base come from ``make check-latency`` (Project checks,
Latency).

Power
-----

The block is fed from the GPU's bumps on M9. The bump pads are 16 x 16 um on
a staggered lattice with a step of 20.688 um in x and 20.734 um in y. A VDD
bump stands on the centre of every slice and the rails alternate along every
row and column, so each rail has a bump every 41.4 um along a row or column.
The supply pins of the block are the pieces of the M9 straps of each rail
under its pads, where a pad covers a strap's whole width: 113 VDD and 112 VSS
pads, each over two or three straps, listed in ``kingfisher_bin.bumps.txt``.
The bumps must be placed at these pads. The grid below them runs on M7, M8
and M9 over the whole die, and joins each slice's M6 supply straps, 14 for
each rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static drop at the top, worst rail
     - 0.94% on VSS (6.6 mV), 0.70% on VDD, against the top's share of
       2.2%
     - signoff-top-10
   * - Static drop in the slice, worst rail
     - 0.32%, against the slice's share of 0.8%
     - release-2
   * - Static drop over both levels
     - 1.02% on VDD and 1.27% on VSS, against 3%
     - release-2 and signoff-top-10
   * - Power at TT on the workload
     - 273.4 mW, 261.1 mW of it in the slices
     - signoff-top-10
   * - Power of one slice at TT on the workload
     - 32.6 mW
     - release-2

The drop at the top is computed with the bump pads as the only sources, and
with each slice's current, at the power of its own sign-off run, drawn at the
middle of its M6 supply pins on the slice's centre column. The M7 straps
stand at a twelfth of the slice pitch, with a VDD and a VSS strap 0.4 um
either side of every slice's centre column. The drop in the slice draws each
register file's current at the middle of its M4 supply stripes. Dynamic drop
and electromigration have not been measured, and no power figure exists at SS
or FF.

Estimates from the register file view
-------------------------------------

The kit gives the slice's register file macro (``fakeregfile_128x64``) a
typical view only, and no layout. These figures rest on it and are estimates:

* every timing path into or out of the 32 register files at SS and FF, which
  take the typical delays with a derate of 0.90 and 1.10 in place of the
  standard cells' 0.95 and 1.05. The slice's ports are registered inside the
  slice, so no boundary arc of either view passes through a register file,
* the power of each register file, taken as 2.5 mW by the sign-off, and with
  it the power of both levels,
* the static drop of both levels, which draws that power,
* the slice's GDS, which holds an empty cell for each register file, so DRC
  and LVS see nothing inside the macros.

Scan
----

Scan is full scan with muxed scan flops, and the block has 36 chains between
``scan_in[35:0]`` and ``scan_out[35:0]`` on the south edge. The chains shift
at 100 MHz on both clocks with ``scan_en`` at 1, which also opens every clock
gate. ``kingfisher_bin.scan_chains.txt`` lists each chain's first and last
flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Through
   * - 4s to 4s+3, s from 0 to 7
     - ``core_clk``
     - 1,256, 1,256, 1,256 and 1,257
     - slice ``u_sliceN`` with N = s
   * - 32, 33 and 34
     - ``core_clk``
     - 3,113, 3,113 and 3,114
     - the top's own flops
   * - 35
     - ``hclk``
     - 447
     - the register file's AHB side

The table gives the base's lengths. In the drop each slice chain holds 1,387
flops, chains 32 to 34 hold 3,124 each and chain 35 holds 447, so the longest
chain takes 3,124 shift cycles (the drop's ``kingfisher_bin.scan_chains.txt``).

The scan flops have only an inverted output, so a chain's ``scan_out`` shows
the bit that entered as many cycles before as the chain is long, inverted
when that length is odd. The table gives each chain's polarity. No chain ends
on the first stage of a synchronizer. The longest chain takes 3,114 shift
cycles to load. ``make check-scan-kingfisher_bin`` shifts every chain through
the routed netlists of both levels.

Base and drop
-------------

Both revisions are delivered, because the format of the state token awaits
the approval of the driver team. ``make handoff`` gathers the base's views in
``build/handoff/base`` and ``make REVISION=drop handoff`` the drop's in
``build/drop/handoff/drop``, with the same file names. The drop keeps both
outlines, every pin (shape, layer and order), the place of every slice and
register file, the clocks, modes, constraints, port budgets, scan chains and
both latency bounds. ``CREDIT_POOL`` stays 12 and ``EAST_CREDITS`` 5.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Drop
   * - Window close on ``state_change``
     - every state change closes the open window
     - the ninth state change since the window's first entry closes it
   * - Records of a drained window
     - window record, then pairs tile by tile
     - as the base, with a state token ahead of each pair whose epoch
       differs from the previous pair of its tile run (or is not 0 for a
       run's first pair)
   * - Record kind 2
     - never sent
     - state token: state number in bits 15:0, the run's tile in 139:128
   * - ``CLOSE_STATE``
     - windows closed by a state change
     - windows closed by a ninth state change
   * - Release bound
     - 5 of 10 cycles
     - 5 of 10 cycles, also for a pair behind a token
   * - Slice utilization
     - 49.8%
     - 54.2%

The token takes one cycle of its port. A raster engine that does not yet
decode tokens must take the base.


Speed grades
------------

Each revision is delivered in two speed grades on the same outline, pins and
places of slices and register files, so the GPU top takes either grade
without change. The 1 GHz grade runs ``core_clk`` at 1,000 ps with the same
port budgets in ps (470, 590 and 1,100), ``hclk`` at 400 MHz and shift at
100 MHz, and keeps both latency bounds in cycles. ``make GRADE=1ghz handoff``
gathers the base's views of the grade in ``build/1ghz/handoff/base`` and
``make GRADE=1ghz REVISION=drop handoff`` the drop's in
``build/1ghz/drop/handoff/drop``, with the same file names as at 850 MHz.
Its constraints carry the period of 1,000 ps.

The grade changes two units of the top and nothing that a port shows. The
east stages' output registers are clocked on every edge and hold by a mux,
so ``rastN_data`` leaves from a register without a clock gate, and the event
counters add in two steps with a registered carry, which a register read
never shows. The slices are the same design at both grades, built and timed
at each grade's period.

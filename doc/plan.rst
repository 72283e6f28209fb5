Kingfisher-BIN implementation plan
==================================

Kingfisher-BIN is the bounding-box sort binner of a desktop GPU's tiled-caching
rasterizer. It is built in ASAP7 as a top level, ``kingfisher_bin``, with eight
copies of one hardened slice, ``bin_slice`` (``u_slice0`` to ``u_slice7``).
The behaviour at the ports is given in ``doc/interface.rst``. This document
gives the units, pipelines, partition interface, clocking, test and floorplan
that implement it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Core clock
     - 850 MHz at SS, 0.63 V, 100 C, with 5% OCV
   * - AHB-Lite clock
     - 400 MHz, asynchronous to the core clock
   * - Scan shift
     - 100 MHz on both clocks
   * - Setup and hold uncertainty
     - 35 ps and 8 ps; hold also met at FF
   * - SLVT share
     - at most 35% of cells
   * - Slice utilization
     - near 50% in the base, 54% with the final RTL drop
   * - Channels between slices
     - at most 12 um
   * - Acceptance to insertion
     - at most 9 cycles
   * - Tile pick to east edge
     - at most 10 cycles without contention
   * - Static IR drop
     - 3% per rail, 0.8% in the slice and 2.2% at the top

Units of the top
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Reset control
     - ``reset_control``
     - ``core_rst_n`` synchronizer, the registered reset of the top's core
       logic and of each slice
   * - West intake
     - ``west_intake``
     - port register, 12-entry queue, credit return and credit grant after
       reset
   * - Box unit
     - ``box_unit``
     - vertex minimum and maximum, the in-band scissor, clamp, snap and empty
       test
   * - Issue and broadcast
     - ``issue_broadcast``
     - slices touched, a window model of every slice, the split close, and the
       broadcast registers in the spine
   * - East stage
     - ``east_stage``
     - output register and a four-entry buffer for one raster port, and the
       credit back to its slice
   * - Event counters
     - ``event_counters``
     - counters in the core domain, the core side of the two requests and the
       held snapshot
   * - Register file
     - ``ahb_regfile``
     - AHB-Lite slave on ``hclk`` and the counter registers

Units of the slice
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Intake filter
     - ``intake_filter``
     - slice input register, ownership test and local ranges, entry index
   * - Window control
     - ``window_control``
     - the two windows' states, the close rules, the state count and
       ``window_free``
   * - Range array
     - ``range_array``
     - column and row range of every entry of both windows, in flops
   * - Occupancy bitmap
     - ``occupancy_bitmap``
     - 512 bits for each window, 32 rows of 16 tiles
   * - Tile scanner
     - ``tile_scanner``
     - next touched tile of the draining window in raster order, one a cycle
   * - Tile compare
     - ``tile_compare``
     - hit vector of the next tile against every entry, one tile ahead
   * - Tile picker
     - ``tile_picker``
     - oldest hit, its clear and the move to the next tile in one cycle
   * - Payload RAM
     - ``payload_ram``
     - two ``sram_2p_128x64`` addressed by window and entry
   * - Release FIFO
     - ``release_fifo``
     - two ``sram_2p_128x64`` of 128-bit words and an 8-entry queue of tile
       coordinates, with a bypass when empty
   * - Slice output
     - ``slice_output``
     - output register and east credits

``lowest_set`` finds the lowest set bit of a vector in logarithmic depth and
serves the picker and the scanner.

Window depth
------------

``WINDOW_DEPTH`` was chosen at the first synthesis, from the slice's cell count
at each end of its legal range:

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - Slice cells
   * - 40
     - 11,247
   * - 56
     - 12,949
   * - 64
     - 13,846

Every depth falls short of the estimate of 21,000 cells, so the depth is 64,
the largest legal depth and the nearest to the estimate. The window turns over in 64 primitives, and the records of one
window number at most 64 times the tiles of the slice. The top holds
21,246 cells against its estimate of 16,000, because each of the eight east
stages holds five 140-bit records.

Placed and routed, the slice holds 17,278 cells against the estimate of
21,000, and the whole design 176,099 against about 184,000 (sign-off runs
``signoff-7`` and ``signoff-top-4``). The shortfall is the function's own
size at the largest legal depth, and the design is neither padded nor cut to
meet the estimate.

Insertion path
--------------

Cycle 0 is the cycle after the edge at which the west port register takes the
primitive.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register loaded at its end, and the work before it
   * - 0
     - west port register
   * - 1
     - queue head, with the three vertex comparisons of each axis
   * - 2
     - box register: minimum and maximum, scissor clamp, snap, empty test
   * - 3
     - issue register: slices touched, window model, issue or split
   * - 4
     - broadcast registers in the spine, one copy for each column of slices
   * - 5
     - slice input register, with the ownership test and local ranges
   * - 6
     - insertion register: window rules and entry index
   * - 7
     - range array, bitmap and payload RAM written at the edge ending cycle 7

``prim_credit`` pulses in cycle 8, a fixed five cycles after the issue
decision. The bound is cycle 9, so two registers can still be added. The
final RTL drop adds none.

Release path
------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - pick register, which presents the payload RAM read
   * - 1
     - payload RAM data, or the window record in its place
   * - 2
     - release FIFO write, or the bypass register when the FIFO is empty
   * - 3
     - release FIFO head
   * - 4
     - slice output register (``out_valid``)
   * - 5
     - east output register (``rastN_valid``)

A pair leaves the east edge five cycles after its pick when nothing stalls,
against the bound of 10. The gap between the last pair of one window and the
record of the next closed window is one cycle.

East credit loop
----------------

A record in the slice output register in cycle t enters the east output
register at the end of cycle t. It transfers in cycle t+1 with the ready held
high, and the registered ``out_credit`` pulses in cycle t+2. The slice
registers the pulse, reads the release FIFO and loads its output register, so
the freed credit is spent again in cycle t+5. Five credits therefore sustain a
record every cycle, and the east stage holds exactly five records: its output
register and a buffer of four. Any register added on the loop adds a credit
and a buffer entry.

Partition interface
-------------------

Every port of ``bin_slice`` is registered inside the slice, and every signal
that the top drives into it or takes from it is registered at the top as well.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a register at the top
   * - ``slice_id``
     - in
     - 3
     - the slice number, tied at the top
   * - ``bcast_valid``
     - in
     - 1
     - a broadcast record is present
   * - ``bcast_prim``
     - in
     - 128
     - the record's ``prim_data``
   * - ``bcast_box``
     - in
     - 24
     - tile box: ``tx0`` in 5:0, ``tx1`` in 11:6, ``ty0`` in 17:12,
       ``ty1`` in 23:18
   * - ``bcast_flags``
     - in
     - 3
     - bit 0 insert (box not empty), bit 1 close (``state_change``),
       bit 2 flush
   * - ``window_free``
     - out
     - 1
     - one pulse for each drained window
   * - ``out_valid``
     - out
     - 1
     - a record for the east output stage
   * - ``out_data``
     - out
     - 140
     - the record, in the format of ``rastN_data``
   * - ``out_credit``
     - in
     - 1
     - one pulse returns one east credit
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, low until stitched

The top broadcasts a record only when at least one of the three flags is set.
``bcast_box`` is meaningful only with the insert flag. The slice inserts a
record with the insert flag when the box holds at least one of its tiles, and
applies close and flush as ``doc/interface.rst`` states for ``state_change``
and ``flush``. A split close (see the interface) arrives as a record with only
the close flag.

The slice starts with ``EAST_CREDITS`` credits after reset, spends one for each
cycle with ``out_valid`` high, and gains one for each cycle with
``out_credit`` high. The top's east stage for port N holds ``EAST_CREDITS``
records (its output register and a buffer of four) and pulses ``out_credit``
in the cycle after each transfer on the raster port. A credit pulse seen at the
slice's port in cycle k allows ``out_valid`` again in cycle k+3 at the
latest, so the loop is 5 cycles and each port sustains a record a cycle.

Clocks and resets
-----------------

Every core flop is on ``core_clk``, and only the register file's AHB side is on
``hclk``. ``core_rst_n`` passes a two-flop ``sync_cell`` and then a register in
the top. Each slice gets its own registered ``rst_n`` and registers it again in
one copy for each of its units, so the reset reaches no more than one unit
from one flop. ``hresetn`` is released synchronously to ``hclk`` and resets the
AHB side directly, so the first transfer after it is taken.

Snapshot and clear requests cross to the core domain as four-phase levels that
idle at zero. The core side acts only on a rising synchronized request. Its
request synchronizer and edge detector have no reset, so they follow the
request through a core reset and never see a false edge. The held snapshot in
the core domain is loaded only by a snapshot request and is never reset, and
the AHB side copies it at the end of the handshake, when the synchronized
acknowledge has fallen and the busy bit falls. After an ``hresetn`` the AHB
side waits six ``hclk`` cycles before it raises a new request, and it raises
none while a synchronized acknowledge is high, so an acknowledge of an
abandoned request is not taken for the new one.

Every flop resets synchronously, because ASAP7's scan flops have no
asynchronous reset. The exceptions are the synchronizer stages, the core-side
edge detectors, the held snapshot, the reset registers themselves, and wide
data registers whose valid bit is reset. Every clock gate's enable includes
its domain's reset, except the gate of the held snapshot.

Test
----

Scan is full scan with muxed scan flops. Synthesis maps every flop to a
``DFFHQN`` cell, and the layout flow swaps each for the ``SDFH`` cell of the
same drive after the floorplan. Each slice has four chains and the top four of
its own, one of them on ``hclk``, for 36 chains in all. The chains are
stitched by location after the first global placement. Clock gates are
``ICGx1`` cells behind ``clock_gate`` with their test enable on ``scan_en``.

Final RTL drop
--------------

The drop's rules are those of the interface specification. It is a set of
patches in ``eco/drop``, one for each changed file, that the build applies to
a copy of ``rtl/``, so the base's RTL stays frozen. It changes seven units and
the package, and adds no port at either level.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``window_control``
     - a change count of the open window, the close on the ninth state change,
       and the epoch of each inserted entry beside its entry index
   * - ``range_array``
     - a 4-bit epoch beside each entry's range, in both windows, behind the
       entry's clock gate
   * - ``tile_picker``
     - the token flag, decided one pick ahead, and the token slot
   * - ``payload_ram``
     - the epoch in the spare bits of each entry's word, and the token record
       in place of the payload
   * - ``slice_output``
     - the run's tile in a token, as in a pair
   * - ``bin_slice``
     - the epoch and token signals between these units
   * - ``issue_broadcast``
     - a change count for each slice in the top's window model, and the split
       only when the close ends a window
   * - ``kfb_pkg``
     - ``WINDOW_CHANGES``, 8

The insertion register takes the epoch with the entry index, and the range
array and the payload RAM write it at the edge ending cycle 7. The insertion
path keeps its cycles, so ``CREDIT_POOL`` stays 12.

Epochs never fall from one entry to the next within a window, because the
change count only rises while the window fills. The pairs of a tile run
therefore leave in epoch order, and the oldest hit has the run's epoch exactly
when some hit has it. The picker uses this to decide in each cycle whether its
next pick is a token, and holds the answer in a flag (``current_token``).

.. list-table::
   :header-rows: 1

   * - Event
     - Token flag for the next pick
   * - the picker takes a tile
     - set unless some hit has epoch 0, and clear for the tile of a window
       record
   * - a pair pick that leaves hits in the tile
     - set when at most one hit, the pair's own, has the run's epoch
   * - a token pick
     - clear

The run's epoch is 0 until the run's first pick. After it, the run's epoch is
the epoch of the entry in the pick register, which holds the run's last record,
or after a stall the oldest hit, whose epoch is the run's. The picker selects
the epochs of the waiting tile's window when no tile is current or the current
tile has one hit left, and else those of the current tile's window. It compares
all 64 with the run's epoch, masks them with the hit vector and counts the
result up to two.

The flag is a flop, so the find-oldest-and-clear path of the pick cycle gains
no logic. A token pick leaves the hit vector, ``current_last`` and the move to
the next tile unchanged through one more input on their enables, and the same
entry is picked as a pair in the next cycle. A token pushes the tile's
coordinates when it is the first record of its run. The tile queue pops only on
a pair with ``tile_end``, and ``window_free`` comes with the window's last
pair, never with a token.

A token travels the release path as the window record does, in place of the
payload RAM data in cycle 1. The payload RAM's high half holds 61 bits of the
payload, and its three spare bits hold the entry's epoch modulo 8. A token
never carries epoch 0, so a stored 0 stands for 8. The token takes the window's
state number plus the epoch, modulo 2^16, and the slice output adds the run's
tile from the release FIFO's tile queue. A token picked in cycle T and the pair
behind it leave as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Token
     - Pair
   * - T
     - picked, the hit stays set and the flag clears
     - waits
   * - T+1
     - pick register, payload RAM read of the entry
     - picked, its hit cleared, and the flag decided with the token's epoch
   * - T+2
     - token record from the state number and the spare bits
     - pick register
   * - T+3
     - release FIFO write, or the bypass register
     - payload RAM data
   * - T+4
     - release FIFO head
     - release FIFO write, or the bypass register
   * - T+5
     - slice output register
     - release FIFO head
   * - T+6
     - east output register
     - slice output register
   * - T+7
     -
     - east output register

A token takes one release slot and its pair the next, so a port carries a
record every cycle while its ready is high, and a pair behind a token reaches
the east edge five cycles after its own pick, as in the base.

The issue stage keeps an entry count and a change count for each slice's open
window. A record with ``state_change`` adds a change in each slice whose open
window holds entries and fewer than eight changes, and closes the open windows
with entries and eight changes. Such a record is split only when it closes a
window and cannot issue whole. Otherwise it waits whole, and its change acts
only when it is broadcast. ``PAIRSN`` takes its events from the east stages,
which count kind 0 alone, so tokens are not counted.

Each slice adds 523 registers: 512 epochs, the change count, the epoch in the
insertion register and three token flags. The other 1,128 added cells are
mostly the picker's window select, epoch lookup, compares and count. The
figures are those of the slice's synthesis at the slow corner, with ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Slice
     - Base
     - Drop
   * - Standard cells
     - 13,986
     - 15,637 (+11.8%)
   * - Registers
     - 5,025
     - 5,548
   * - Standard cell area
     - 2,409.1 um2
     - 2,699.7 um2 (+12.1%)
   * - Worst setup slack
     - 33.8 ps, find-oldest-and-clear
     - 85.4 ps, token decision
   * - Find-oldest-and-clear slack
     - 33.8 ps
     - 257.5 ps

The token decision runs from the pick register's entry through the epoch
lookup, the compares and the count to the flag, 21 cells deep. The
find-oldest-and-clear path is the same RTL in both revisions, and synthesis
built its prefix differently in the two runs, so its gain comes from the tool
and not from the drop.

Speed grade 1 GHz
-----------------

A faster part of the same GPU family runs the core clock at 1 GHz (1,000 ps)
at the same corners, with the same 35 ps of setup and 8 ps of hold
uncertainty and 5% OCV. The grade is a new implementation of each revision on
the outline, pin placement, slice origins and register file origins of the
850 MHz grade, so that the GPU top takes either grade without change.

.. list-table::
   :header-rows: 1

   * - Item
     - 850 MHz grade
     - 1 GHz grade
   * - Core period
     - 1,176 ps
     - 1,000 ps
   * - West port budget
     - 470 ps
     - 470 ps
   * - East port budget, both directions
     - 590 ps
     - 590 ps
   * - AHB-Lite budget and ``hclk``
     - 1,100 ps at 400 MHz
     - 1,100 ps at 400 MHz
   * - Scan shift
     - 100 MHz
     - 100 MHz
   * - Slice port budget
     - 750 ps
     - 574 ps
   * - Outline, pins, slice and register file origins
     - as fixed at RTL freeze
     - the same
   * - Latency bounds
     - 9 and 10 cycles
     - the same, in cycles

The port budgets stay in ps, because the pins, the wires and the neighbours
at the GPU top are those of the 850 MHz grade. Every bound of one core period
follows the period: the asynchronous reset pin, and both directions of the
AHB-Lite crossings. The constraints take the period from ``CORE_PERIOD``
(1,176 ps unless it is set), so one set of SDC files serves both grades, and
``make GRADE=1ghz`` builds the grade into ``build/1ghz`` with the grade's
patch set ``eco/1ghz`` applied after the revision's own.

Slice port budget
~~~~~~~~~~~~~~~~~

Every slice port is registered on both sides of the boundary, so the slice's
part of a port path is one register and its wire to the pin. The 850 MHz
budget of 750 ps left the slice 426 ps. The slice keeps those 426 ps at
1 GHz and the top takes the rest, 574 ps, and the slice's port paths then
keep +172 ps at the global route stage of the grade. The top's longest paths across the boundary are the western
slices' records into the east stages, about 350 um of spine, and the
broadcast from the spine register into the slices.

Where the 176 ps go
~~~~~~~~~~~~~~~~~~~

The 850 MHz grade's worst paths show where a shorter period bites. At
sign-off of the base they are ``rast3_ready`` into
``g_east[3].u_east.buffer_count[2]`` at the top (+51.2 ps, through two full
adders, with the register clocked 59 ps before the mean arrival), a
``scan_in`` input into the slice's first chain flop (+93.1 ps, against the
75% scan budget) and, in flat timing, the 32-bit add of one event counter
(+51.8 ps). Every class of path that keeps less than 176 ps at 850 MHz was
measured again at the grade. The first estimate moved only the period on the
850 MHz layouts. The grade's own flow was then run with the 850 MHz RTL,
through synthesis, placement, the clock tree and repair, and with the
grade's patch set. The figures below are the worst slack of each class at
SS after the global route stage's repair (the flow's estimate, runs
``1ghz-rtl850`` and ``1ghz-base-2`` in ``runs/r16_1ghz_closure.rst``).

.. list-table::
   :header-rows: 1

   * - Class of path
     - 850 MHz
     - 1 GHz, first estimate
     - 1 GHz, 850 MHz RTL
     - 1 GHz, ``eco/1ghz``
   * - ``rastN_ready`` into the east stage
     - +39.4
     - about -125
     - -0.7 (the output register's gate enable)
     - +23.6 (the output register's select)
   * - ``rastN_data`` out of the east stage
     - +36.6
     - about -60
     - -12.5
     - +21.0
   * - Event counters, 32-bit adds
     - +34.1
     - about -109
     - +21.9 (-44.0 at synthesis)
     - +145.0
   * - Picker, ``current_hit``, base and drop slice
     - +131.6, +82.8
     - about -35
     - +89.1, +28.1
     - unchanged
   * - Window model, ``open_count``
     - +158.6
     - about -15
     - +118.7
     - +97.5
   * - Broadcast into the slices
     - +509.7
     - +373
     - +216.5
     - +255.0

Repair at the new period recovers most of the estimate. The picker and the
window model close on repair, SLVT and placement alone, and the counters
close after repair though synthesis leaves them 44 ps short. The east stage
does not: ``rastN_ready`` and ``rastN_data`` keep their 590 ps while the
period loses 176 ps, and the ready reached a clock gate enable and the
buffer count's adder.

Note that ready is not registered at the east edge: it drives the
output register, the buffer read and the buffer count directly, as
``doc/interface.rst`` and the east credit loop above describe it. A register
on ready would lose or repeat a record when ready falls.

East stage and counters at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's patch set changes two units of the top and no port or register
read. In the east stage every register takes one of two next states, for a
stalled and for a ready port, prepared from registers a cycle ahead, and
``rastN_ready`` only selects between them in front of each register. The
output register holds by a mux on the free-running clock, so ``rastN_data``
leaves without the delay of a clock gate. The buffer's empty flag is a
register and its read pointer is one-hot. No register is added on the
release path, so the east buffer keeps its five records and the release
path its five cycles.

Each event counter keeps a 7-bit low part whose carry is registered and
added into the upper 25 bits one edge later, as a 12-bit middle and a 13-bit
high part. A snapshot takes the upper bits plus the pending carry, so it
holds the exact count. The low part is short so that the testbench's cases
carry out of it. The cost is about 2,300 cells in the top and the power of
140 ungated flops in each east stage.

The ready inputs need about 50 ps of delay at FF to meet hold against the
mean arrival, and repair's margin adds to it. Each ps of that margin costs
about 1.7 ps of setup at SS on the same paths, so the grade's top repairs
hold with the slice's margin of 12 ps instead of 20 ps
(``flow/settings/1ghz/kingfisher_bin.tcl``).

Spare cells and a metal-only ECO
--------------------------------

From release 1.2 every layout carries spare cells, about 1% of each level's
cells, so that a change found after the base layers are released can be made
in metal alone. They stand at the units whose logic is the likeliest to
change: the window control and the output stage's record select in the
slice, and the register file, the issue stage and each east stage at the
top. The groups, their cells and the check that holds each layout to them
are given in ``doc/floorplan.rst`` (Spare cells). Release 1.2 re-implements
every level on the frozen outline, pins and slice origins. For the drop it is
a base-layer release only, because its metal is that of release 1.3.

Release 1.3 adds the read-only register ``REVISION`` to the drop, at 0x050,
which the locked testbench never accesses, so that software can tell the
drop from the base (``doc/interface.rst``). The RTL and model change is the
patch set ``eco/eco1``, applied after the drop's, and its test is an added
bench that reads the register in traffic, during each reset alone and in the
first cycle after each reset. The layout change is a scripted stage on the
1.2 drop's routed top at each grade, with the register file's spare cells
and nets found by query. The changed nets are routed with every other net
held as special wiring and spliced in, because a plain incremental route also
moves neighbouring wires and clock trunks, and the drop's flat hold at FF has
only a few ps. No cell is added or removed, the slices are those of 1.2, and
each grade's ECO has a sign-off configuration of its own, named
``kingfisher_bin-drop-eco1`` and ``kingfisher_bin_1ghz-drop-eco1``, with a
frozen table that starts from the 1.2 database (``runs/r17_eco1.rst``).
Release 1.4 folds that change into the RTL of both revisions (Power).

Power
-----

Release 1.4 is a new base-layer release of both revisions at both grades
that spends less power on the same function, outline, pins, slice origins,
latency and throughput. Its target, at each revision and grade, is a slice's
logic power (its sign-off ``power_mw`` less the 10 mW that sign-off assumes
for its four register files) and the block's logic power (the top's
``power_mw``, which holds its slices, less 80 mW) each at least 10% below
release 1.2's, on the locked testbench's workload at the grade's own period.

Breakdown
~~~~~~~~~

``checks/power_breakdown.py`` splits each sign-off power table by unit and
kind of cell; ``runs/r19_power_breakdown.rst`` gives release 1.2's. In the
850 MHz base slice, of 22.65 mW of logic power:

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
     - Share
   * - Register file clock pins
     - 18.30
     - 81%
   * - Flip-flop clock pins
     - 1.15
     - 5%
   * - Clock tree buffers
     - 1.10
     - 5%
   * - Other logic
     - 0.76
     - 3%
   * - Flip-flops otherwise
     - 0.55
     - 2%
   * - Register files otherwise (leakage)
     - 0.54
     - 2%
   * - Hold buffers
     - 0.15
     - 1%
   * - Clock gates
     - 0.09
     - 0.4%

The slices hold 93% of the block's logic power (8 x 22.65 of 194.12 mW),
and the other grade and revision split alike (``runs/r19_power_breakdown.rst``).

The register files' Liberty gives each clock pin 1.345 pJ on every edge,
rising or falling, whatever the enables, so each ``rclk`` and ``wclk``
spends 2.69 pJ a cycle: 2.287 mW at 850 MHz and 2.690 mW at 1 GHz. The
sign-off's 2.5 mW for each register file is an assumption beside this, and
no change can move it; the clock pins' share can move. Both pins of each
register file were on the free clock. On the workload the release FIFO's
register files never read or write (it fills only when an output stalls),
the payload's read with a duty of 0.629 (0.624 at 1 GHz) and write with a
duty of 0.315 (0.313).

Levers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Lever, by the breakdown
     - Expected saving in a slice, derived before it was built
     - In 1.4
   * - Each register file port's clock behind a clock gate of its own,
       enabled by the port's enable (``sram_2p_128x64``)
     - release FIFO 4 x 2.287 = 9.15 mW; payload writes 2 x 0.685 x 2.287 =
       3.13 mW and reads 2 x 0.371 x 2.287 = 1.70 mW; 13.98 mW at 850 MHz
       (62% of 22.65), 16.48 mW at 1 GHz (62% of 26.59). Eight ``ICGx1`` and
       eight clock buffers cost under 0.1 mW
     - built
   * - Clock tree buffers sized to the slew that the clock pins need
     - at most a third of 1.10 mW, about 0.3 mW (1.5%)
     - not built
   * - Enables on free registers whose value rarely changes (the bitmap's
       ``occupied``, the compare and scanner queues, the release FIFO's
       pointers)
     - their clock pins, under 0.1 mW (0.4%): a register that reloads its
       own value already leaves its fan-out still
     - not built
   * - Cells that repair upsized sized down on the routed layout
     - a tenth of other logic and rebuffers, under 0.1 mW (0.4%)
     - not built
   * - Hold buffers on late paths taken out on the routed layout
     - for setup, not power: the ready inputs hardly switch
     - built, ``flow/hold_trim.tcl``

The block's logic power is then expected at 194.12 - 8 x 13.98 = 82.3 mW in
the 850 MHz base, 58% below release 1.2, and the first lever alone meets the
target at every revision and grade with room to spare. The levers not built
would add under 2.5% together, against closure work on every level; they
stay for a later release.

Register file clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port's gate is the project's clock gate wrapper, with ``scan_en`` as
its test enable and the unit's reset in its enable, so that the gate passes
every edge during reset and shift. The read data of a register file holds
between reads, so a closed read clock changes nothing that a port sees, and
a closed write clock writes nothing that would not have been written. Each
new enable is a register file's own enable, which has 530 to 660 ps of setup
slack at SS at 1 GHz into the register file (release 1.2's 1 GHz slices), so
the gate's earlier check takes none of the grade's tight paths. The ready-driven
gates of the east stages and the picker's registers are untouched, as is
every other gate.

In the layout the gates' clock pins leave the tree while it is built, as the
register files' own pins did, and join it one level above the leaf of the
nearest register on the same clock; a clock buffer beside the macro drives
its 25 fF pin, which an ``ICGx1`` cannot at the slew limit. The register
files are then clocked as in release 1.2 (``flow/cts.tcl``).

Hold buffers on late paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair pads at the corner and mode that it times, on estimated wires,
so a routed layout can keep padding that a late path then pays for in
setup: the drop top at 850 MHz routed with seven hold buffers on the path
from ``rast2_ready`` to ``g_east[2].u_east.buffer_count[2]``, four of them
shared by every load of the port, with 68 ps of hold at FF to spare on the
port's paths, and missed setup at SS by 28.7 ps in the flow's final report.
A scripted stage on the routed layout takes a hold buffer out where a setup
path through it ends under 50 ps at SS and every hold path through it keeps
the level's hold margin without it, at SS and FF in ``func`` and in
``shift``, and routes the changed nets again. No buffer on a scan link comes
out. A scan link carries data only in ``shift``, where the period is 10 ns,
so its setup in ``func`` is no reason to spend the little hold margin that
such links keep at FF.

``REVISION``
~~~~~~~~~~~~

Release 1.3's metal change is folded into the RTL, and both revisions carry
``REVISION`` at 0x050: 0x00140000 in the base and 0x00140001 in the drop
(``doc/interface.rst``). Release 1.3's patch set and configurations leave
the head; the ECO stage's held routing and splice stay in the flow. The
spares of 1.4 are placed anew and all are free.

Floorplan
---------

The floorplans of both levels, their outlines and power grids are derived in
``doc/floorplan.rst``. The slice is drawn for the south row with its pins on
its west and east edges at the spine side, and the north row takes copies
mirrored about the x axis.

RTL freeze
----------

The RTL of the base is frozen as it stands since commit ``04233ca``, and the
outlines below are fixed with it. From here on an RTL change needs a reason
from a report, a review finding or a failing test, and the final RTL drop keeps
both outlines, every pin position and both latency bounds. One such change
followed a review finding: four assertions that had been removed were
restored, each disabled until the core reset has acted, with a core reset
input added to ``issue_broadcast`` for them. The synthesized netlists of both
levels are the same as before, byte for byte.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization of the base
   * - ``bin_slice``
     - 112.158 x 79.380
     - 109.998 x 77.220, 2,037 sites by 286 rows
     - 49.8% routed, cells and macros, and 54.2% for the drop
   * - ``kingfisher_bin``
     - 531.792 x 206.010, 2.58:1
     - 529.632 x 203.850, 755 rows
     - channels of 11.97 between slices, spine of 45.024


Kingfisher-BIN verification
===========================

The top level ``kingfisher_bin`` is verified by one self-checking testbench,
``kingfisher_bin_tb`` in ``tb/kingfisher_bin_tb.sv``. It was written from the
interface specification (Kingfisher-BIN interface) and reaches the design only
through its ports. Every record that leaves a raster port is compared, bit for
bit and in order, with the stream that the reference model computes for the
same primitives. The bench runs in Verilator (``--binary --timing``) and in the
four-state simulator, and takes no parameter override, DPI or file output.

The drop after metal ECO 1 had a second bench for its ``REVISION`` register,
which the locked bench never reads (ECO 1 bench). Release 1.4 has a third,
for ``REVISION`` in both revisions and for the clock gates of the register
files (Power and REVISION bench).

The same bench serves the base and the final RTL drop. ``+revision=drop``
selects the drop, whose state tokens (record kind 2) are then taken as records
like any other, and reads its cases from ``tests/cases/drop`` unless
``+cases`` names another folder. ``+revision=base`` is the default.

Testbench
---------

The bench instantiates the design as ``dut`` and holds these parts.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Function
   * - Clocks and resets
     - ``core_clk`` runs at the period given by ``+period_ns`` (1.176 ns by
       default). ``hclk`` runs at 2.5 ns from an offset of 0.413 ns, so the
       two clocks drift against each other. ``core_rst_n`` is asserted and
       released between ``core_clk`` edges. ``hresetn`` is released just
       after an ``hclk`` edge.
   * - Setup-unit model
     - Holds at most ``CREDIT_POOL`` (12) credits, starts at zero and is
       zeroed while ``core_rst_n`` is low. At each ``core_clk`` edge it adds a
       credit for a sampled ``prim_credit`` pulse and then, if it holds a
       credit and the run's idle pattern allows, drives the next primitive
       for the following cycle. Idle cycles carry random data with
       ``prim_valid`` low.
   * - Raster engine models
     - One per port. Each drives ``rastN_ready`` from the run's pattern
       (always high, random with a density per port, or long stalls on one
       port), checks that valid and data hold until the transfer, and
       compares each transferred record with the next expected record.
   * - AHB-Lite master
     - Single word reads and writes with separate address and data phases,
       and one CONTROL write followed by a STATUS read in its data phase.
       Every phase checks that ``hreadyout`` is 1 and ``hresp`` is OKAY.
   * - Scoreboard
     - The expected streams and counters from the reference model, the
       bench's own counts of accepted primitives and transferred pairs, and
       the throughput figures.

The bench ends at the first failed check with a ``BENCH FAIL`` line that
gives the reason, the run, the case and the ``core_clk`` cycle. ``BENCH PASS``
is printed as the last line only when every check of the run has passed. Each
phase has a watchdog of 200,000 cycles plus 40 per primitive and 8 per
expected record, and a drain fails when no primitive is accepted and no
record transfers for 10,000 cycles.

Random choices come from one xorshift stream per port and one for the
sender, seeded from ``+seed``, so Verilator and the four-state simulator see
the same traffic.

Case files
----------

The reference model (``model/make_cases.py``) writes each case into
``tests/cases/``. Every file starts with one comment line, then the number of
elements, then one element per line, and is read with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Element
     - Contents
   * - ``NAME.prim.hex``
     - 128 bits
     - the primitives in stream order
   * - ``NAME.portN.hex``
     - 140 bits
     - the records expected on ``rastN_data``, in order
   * - ``NAME.counters.hex``
     - 32 bits
     - ACCEPTED, PAIRS0 to PAIRS7, CLOSE_FULL, CLOSE_FLUSH and CLOSE_STATE,
       counted from a core reset through the whole case

The bench holds up to 32,768 elements a file and fails on a larger count or
a missing file. ``+cases=DIR`` reads the files from another folder.

The drop's folder holds every base case under the same name, with the streams
and counters that the drop's rules give, and seven cases of its own:
``drop_changes``, ``drop_first``, ``drop_tokens``, ``drop_closes``,
``drop_scissor``, ``drop_reset_full`` and ``drop_reset_sparse``. An expected
record of kind 3, or of kind 2 in the base, fails the run when the case is
loaded.

Checks
------

These checks are made in every run.

* Each transferred record equals the next expected record of its port.
  A record beyond the expected count fails at once, and a record still
  missing when traffic stops fails the drain.
* Every record is well formed: a pair is for a tile of the port's own slice,
  a window record is zero outside its state number, and kind 3 never
  appears. In the base, kind 2 never appears.
* In the drop, a state token is zero in bits 124:16, never has ``tile_end``
  and is for a tile of the port's own slice. It is followed by a pair of the
  same tile, and its state lies 1 to 8 past the state of the last window
  record and past the state that its tile run has reached (the window's
  state, or the previous token's). These rules are checked on the records
  themselves, apart from the expected streams.
* ``rastN_valid`` and ``rastN_data`` hold until the transfer.
* ``rastN_valid`` and ``prim_credit`` are never unknown once the first reset
  has acted, and are low from the fifth ``core_clk`` edge after
  ``core_rst_n`` falls for as long as it stays low.
* The first 12 ``prim_credit`` pulses after a core reset come one a cycle,
  the setup unit never holds more than 12 credits, and it holds exactly 12
  once a case has drained.
* After each case a snapshot of the counters equals the reference model's
  counters.
* Every AHB-Lite transfer completes without a wait state and with an OKAY
  response, and no read returns unknown bits.

RTL assertions
--------------

Four concurrent assertions in the top's units fail a run when one unit breaks
its rule with another. They are part of every run, in both simulators.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Assertion
     - Unit
     - Fails when
   * - ``buffer_overflow``
     - ``east_stage``
     - a record arrives from the slice while the four-entry buffer is full
       and the output register is not taken, so the slice has sent more than
       its ``EAST_CREDITS``
   * - ``queue_overflow``
     - ``west_intake``
     - a primitive enters the full intake queue of 12 while none leaves, so
       the setup unit has sent beyond its credits
   * - ``free_without_closed``
     - ``issue_broadcast``, each slice
     - ``window_free`` arrives while the window model holds no closed window
       of that slice
   * - ``closed_overflow``
     - ``issue_broadcast``, each slice
     - the window model counts three closed windows for one slice

Each is written as ``disable iff (!core_rst_n || core_reset)``. The register
``core_reset`` follows ``core_rst_n`` through a two-flop synchronizer, so for
the first three ``core_clk`` edges of a simulation it carries whatever state
the simulation started from, and it can read low before any reset has acted.
Gate-level simulation starts from random and all-ones states. ``core_rst_n``
is an input, low from time zero in every testbench, so the assertions wake
only after the synchronized reset has risen and fallen again, when every
register of the core domain has been reset. A core reset in a run turns them
off from the fall of ``core_rst_n``. ``issue_broadcast`` takes ``core_rst_n``
as an input for this alone. Immediate assertions gated by ``!core_reset``
alone, the earlier form, fired at the first to third edge in 7 of 11 starts of
the Verilator build (all ones and ``+verilator+seed`` 1 to 10 with random
reset values, stopped right after the reset). The qualified ones fired in none
of the same starts, and all nine runs passed from all ones and from seeds 2
and 3.

Synthesis leaves the assertions out. Both levels synthesized before and after
they were added gave byte-identical netlists (the Verilog text compared with
``diff``, and the same cell report), and the design check of the sign-off
command accepts the form.

Each assertion was seen to fire once on a bad input, in a directed testbench
of the three units and the reset control, outside the repository. In both
simulators:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Bad input, after the reset
     - Fired at
     - Message
   * - six records from the slice with the raster port not ready
     - the sixth record
     - ``u_east.buffer_overflow``
   * - thirteen primitives with nothing taken from the queue
     - the thirteenth
     - ``u_intake.queue_overflow``
   * - one ``window_free`` pulse of slice 5 with no window closed
     - the edge after the pulse is registered
     - ``u_issue.g_model[5].free_without_closed``
   * - the same pulse, which wraps the count of closed windows to 3
     - one edge later, and a core reset then ends the run
     - ``u_issue.g_model[5].closed_overflow``

Runs
----

Signoff runs each line of the table with ``+period_ns`` added last. ``make sim``
runs them in the four-state simulator and ``make sim-verilator`` in Verilator,
with logs under ``build/sim/``.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Plusargs
     - Case
     - Traffic and run-specific checks
   * - ``+test=workload``
     - ``accept``, then ``release``
     - Ready always high and the sender always offering. A core reset alone
       separates the phases, and during it the snapshot registers must keep
       their values and no request may start. Prints ``accept_pct`` and
       ``release_pct``.
   * - ``+test=random +seed=1``
     - ``mixed_a``
     - Random ready density per port (25 to 100%), random idle cycles at the
       sender, stalls of 100 to 800 cycles on one port, and snapshots in
       traffic that must lie between the bench's own counts at the write
       and at completion.
   * - ``+test=random +seed=2``
     - ``mixed_b``
     - As above with another seed.
   * - ``+test=edges``
     - ``edges``
     - Random ready and stalls, 10% idle cycles at the sender.
   * - ``+test=scissor``
     - ``scissor``
     - The sender sends back to back, so scissor records change between
       primitives in consecutive cycles. Random ready.
   * - ``+test=state_close``
     - ``state_close``
     - Ready always high. Prints ``state_close_pct``.
   * - ``+test=core_reset``
     - ``core_reset_before``, ``core_reset_after``, ``core_reset_full``,
       then ``core_reset_sparse``
     - Port 3 is stalled until its output register holds a record. With the
       sender mid-stream a snapshot is requested and ``core_rst_n`` falls
       while it crosses. During the reset STATUS bit 2 must rise, the
       snapshot must complete whole (all zero, or within the bench's counts
       at the write and at the reset), the registers must not change without
       a request, and a new snapshot must complete and read zero. After at
       least 24 cycles the reset is released, ``core_reset_after`` starts
       in the first cycle that a granted credit allows, and its streams must
       be exact, so no record from before the reset may appear. Records of
       ``core_reset_before`` must be an in-order prefix of its streams.
       After the drain the counters are cleared and every ``rastN_ready`` is
       held low while ``core_reset_full`` is sent, so both windows of every
       slice close on full and acceptance stops on credits. A snapshot must
       then read ``CLOSE_FULL`` 16 before a second core reset falls.
       ``core_reset_sparse`` follows with ready high and one entry in each
       window, and its streams must be exact, so a range array entry that
       kept its contents through the reset adds a pair.
   * - ``+test=ahb_reset``
     - ``ahb_traffic``
     - Register reset values first (ID 0x4B464231, STATUS and CONTROL 0,
       counters 0). In traffic, ``hresetn`` falls while a snapshot is seen
       busy. Afterwards the registers read their reset values, and the next
       snapshot's ACCEPTED is not lower than before. ``hresetn`` then falls
       again with no request in progress, and a CONTROL write in the first
       cycle after its release must show busy in the STATUS read that
       follows, with ACCEPTED between the bench's counts at the write and at
       completion. The snapshot after the first ``hresetn`` and the write
       after the second are followed by a STATUS read in every cycle, and
       each must complete within its bound (Kingfisher-BIN interface,
       Resets). The streams are checked throughout.
   * - ``+test=counters``
     - ``counters``
     - Random ready, with one port held low for 3,000 cycles after a tenth of
       the primitives, so its slice's windows fill and issue stalls. After
       the drain STALL must be above zero. A clear and snapshot in one write
       must hold the counts before the clear, and the next snapshot must read
       zero in every counter. Writes to unmapped offsets have no effect,
       unmapped offsets read zero, and a byte read acts on the aligned word.

Runs of the final RTL drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop has ten runs. The first nine are the base runs with
``+revision=drop`` added, against the drop's cases of the same names, and the
last sends the drop's own cases.

.. code-block:: text

   +test=workload +revision=drop
   +test=random +seed=1 +revision=drop
   +test=random +seed=2 +revision=drop
   +test=edges +revision=drop
   +test=scissor +revision=drop
   +test=state_close +revision=drop
   +test=core_reset +revision=drop
   +test=ahb_reset +revision=drop
   +test=counters +revision=drop
   +test=drop_cases +revision=drop

Traffic and checks are those of the base run, except in these runs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - In the drop
   * - ``state_close``
     - Also prints ``state_span_pct``, which carries the bar in place of
       ``state_close_pct``.
   * - ``core_reset``
     - ``drop_reset_full`` and ``drop_reset_sparse`` take the places of
       ``core_reset_full`` and ``core_reset_sparse``, with the same checks.
       Acceptance must stop on credits, ``CLOSE_FULL`` must read 16 before
       the reset, and the sparse case's streams must be exact.
   * - ``drop_cases``
     - ``drop_changes``, ``drop_first``, ``drop_tokens``, ``drop_closes`` and
       ``drop_scissor`` in turn, with a core reset before each case after the
       first, since each case's streams start from a state count of 0. Each
       case draws a new random ready density per port (30 to 100%) and one
       port with stalls of 50 to 400 cycles. The sender idles in about 10% of
       the cycles, and never in ``drop_scissor``. The streams and counters of
       every case are checked, and the run fails when none of the cases sent
       a state token.

Request waits
-------------

In ``ahb_reset`` the wait of a request is counted in ``hclk`` cycles from the
edge that takes its ``CONTROL`` write to the first STATUS read with both busy
bits low, reading STATUS in every cycle. The write in the first cycle after
``hresetn`` rises must complete within 18 cycles and the snapshot written
well after the first ``hresetn`` within 13, and the run prints both counts.
The simulators take a synchronizer's input at the first edge after it
changes, so the counts are 14 and 9, four cycles inside bounds that allow one
late edge at each of the four synchronizer crossings. A copy of the design
with a settle count of 15 instead of 6 failed the run on the first ("still
busy 18 hclk cycles after its address phase, bound 18").

The specification also gives the simulated counts, so the run holds every
request to them exactly: the write at the release of ``hresetn`` must take 14
cycles, and the snapshot after the settle wait and six more written at
changing phases of ``hclk`` against ``core_clk`` must take 9 each. A copy of
the design that restarts the settle count at every ``CONTROL`` write failed
the run on the write at the release ("completed in 16 hclk cycles, 14 in
simulation"), and a copy with one bit of the settle counter stuck in its hold
path, so that the counter falls back once settled, failed it on the third
snapshot after the wait ("snapshot 2 after the settle wait completed in 10
hclk cycles, 9 in simulation"). The design passed with all counts at 14 and
9.

Throughput figures
------------------

The figures are printed as ``FIGURE NAME VALUE`` with two decimals. A port's
pair rate is its pair records (kind 0) per 100 cycles from its first pair to
its last, both included. Window records and state tokens are not counted. A
port's run record rate counts pairs and tokens alike, from its first pair or
token to its last, and window records are not counted either. Both revisions
print the first three figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - The run fails below
   * - ``accept_pct``
     - primitives accepted per 100 cycles from the first acceptance to the
       last in the ``accept`` phase
     - 99
   * - ``release_pct``
     - the lowest pair rate over the eight ports in the ``release`` phase
     - 95
   * - ``state_close_pct``
     - the lowest pair rate over the eight ports in ``state_close``
     - 90 in the base, none in the drop
   * - ``state_span_pct``
     - the lowest run record rate over the eight ports in ``state_close``, in
       the drop only. A port that sent no token fails the run.
     - 90

Because the setup-unit model holds exactly the pool, an insertion later than
cycle 9 lowers ``accept_pct``. A scanner that loses a cycle for each tile
lowers ``release_pct`` to about 63 and fails the run.

In the drop, a window of ``state_close`` spans about six state changes, and
most of its tile runs start with a token, so about 47% of the run records are
tokens and the pair rate falls to about 53 even at one record a cycle. The
bar of 90 therefore moves to ``state_span_pct``, which shows whether the port
still carries a record every cycle with tokens in the stream. ``accept`` and
``release`` hold no state change, so their figures keep their bars.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Finding
     - Subject
     - Covered by
   * - 1
     - state change between windows
     - Every run compares window records with their state numbers. ``edges``
       holds two windows whose pairs alone would match one window, and
       ``state_close`` closes a window every ten primitives.
   * - 2
     - per-tile epochs of the final RTL drop
     - Every run with ``+revision=drop`` compares the tokens in order,
       ``drop_cases`` sends the drop's own cases, the token rules above are
       checked on every record, and ``core_reset`` resets with epochs in both
       windows of every slice (``drop_reset_full``)
   * - 3
     - scissor ordered with the stream
     - ``scissor``
   * - 4
     - east buffer shorter than the ready loop
     - ``release_pct`` on all eight ports in ``workload``, and the random
       ready patterns of ``random``, ``edges`` and ``counters``
   * - 5
     - throughput figures that cannot fail
     - ``workload`` and ``state_close`` count pairs only, in phases with one
       pair per tile run and windows that close on full
   * - 6
     - credit pool stranded by a core reset
     - ``core_reset``
   * - 7
     - gated flops missing the synchronous reset
     - ``core_reset`` (port 3 stalled with a record, and both windows of
       every slice full at the reset), and the unknown checks of
       ``rastN_valid`` in the four-state simulator
   * - 8
     - first AHB-Lite transfer after ``hresetn`` lost
     - ``ahb_reset``
   * - 9
     - single-domain reset in a crossing
     - ``ahb_reset`` (``hresetn`` during a snapshot) and ``core_reset``
       (``core_rst_n`` during a snapshot, reads during the reset)

Findings 10 to 13 concern the floorplan and are covered by layout runs.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case of the second review
     - Covered by
   * - registered ready losing or repeating records
     - the hold check and the exact compare under random ready and long
       stalls in ``random``, ``edges`` and ``counters``
   * - scissor past the screen
     - ``scissor``, whose scissor records and boxes reach past every screen
       edge and to the extreme vertex values
   * - state change release rate
     - ``state_close_pct`` in ``state_close``
   * - false clear or snapshot request on a single-domain reset
     - ``workload`` and ``core_reset`` (no request and no register change
       across a core reset), ``ahb_reset`` (counters not cleared across
       ``hresetn``)
   * - torn snapshot on core reset
     - ``core_reset``

Not checked
-----------

The bench sees only the ports, so these are left to other checks or remain
open:

* the latency bounds (insertion by cycle 9, pick to port in 10 cycles, also
  for a pair behind a token in the drop), which need internal signals and are
  measured by ``make check-latency`` (Project checks, Latency); the bench
  sees the insertion bound only through ``accept_pct``,
* the wrap of the 16-bit state count, which no case reaches,
* scan, since ``scan_en`` and ``scan_in`` are held low and ``scan_out`` is not
  read; ``make check-scan-LEVEL`` shifts every chain of a routed netlist,
* the exact value of STALL, which depends on timing; it is only required to
  be above zero after a long stall and zero after a clear,
* a CONTROL write while an operation is in progress, and a clear abandoned
  by ``hresetn``,
* counter wrap at 32 bits,
* ``rastN_data`` while ``rastN_valid`` is low.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic and
runs every bench run on each. In the first draw the bench caught 46 of 50.
One survivor showed a real gap: a bitmap row's clock gate without the reset
in its enable kept its bits through a core reset, and the old
``core_reset_before`` case let the reset land when few bitmap rows held bits.
That case now fills every bitmap row of both windows with two whole-screen
primitives ahead of the reset, and keeps the open windows filled past it, and
``core_reset_after`` fills each slice's window to one short of full before a
flush. The mutant now fails on a record from a stale tile. A hand-made copy of
the design whose window model keeps its open-window counts through a core
reset fails too, on ``CLOSE_FULL``.

A later draw left alive a mutant of the range array that drops the core reset
from the clock gate enable of entry 62 of window 1
(``u_ranges.g_window[1].g_entry[62]``). That entry keeps its valid bit and
tile range through a core reset, and they show only if the window drains with
fewer than 63 entries before it is cleared. Neither earlier core reset case
reached that state, since ``core_reset_after`` fills entry 62 again before its
first flush. The ``core_reset`` run now ends with ``core_reset_full`` and
``core_reset_sparse``, and the mutant fails there on ``rast2`` record 19 of
``core_reset_sparse``. That record is the pair of tile (2,0) in window 1, whose
``tile_end`` is clear because the stale entry adds a pair after it. The same
fault fails alike on entries 1, 31, 62 and 63 of window 0 and on entries 1, 17
and 63 of window 1. On entry 0 of either window it shows at no port, because
the first insertion into a window after the reset rewrites entry 0 before that
window can drain.

Two survivors stay, since nothing that the ports show of them breaks the
specification:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - The clock of one range array entry's clock gate inverted
     - The entry loads half a cycle early. It is read only when its window
       drains, many cycles later, so the records are the same. Timing
       analysis of the layout, not the bench, judges such a clock.
   * - The core reset lost from the increment of slice 7's open-window count
       in the top's window model
     - Only the first cycle of a core reset can still carry an insert, and
       the next cycle of reset clears the count. The specification holds
       ``core_rst_n`` low for at least four cycles.

A third survivor, one bit of the settle counter after ``hresetn`` stuck in its
hold path, is caught now that ``ahb_reset`` holds every request to the
simulated counts (see Request waits).

The drop's first draw of the top left four survivors: the two above, the
settle counter mutant, and bit 3 of the epoch of entry 51 of window 1 in
``u_slice4`` stuck at 0, which no case had put at epoch 8. ``drop_epochs``
now fills entries 1 to 63 of both windows of every slice at epochs 7 and 8,
and a copy of the drop's RTL with that bit stuck fails ``drop_cases`` on
``rast6`` record 160. In the drop's sign-off runs the slice's draw caught
every mutant (signoff-drop-1), and the top's draw left only the two
survivors above (signoff-drop-top-1).

The 1 GHz grade
~~~~~~~~~~~~~~~

The bench of release 1.0 is kept unchanged for the 1 GHz grade, so that the
grade is judged by the same runs. Each run takes ``+period_ns=1.000``. Both
revisions passed every run with the same figures as at
850 MHz (``accept_pct`` 100.00, ``release_pct`` 99.63, and ``state_span_pct``
99.80 in the drop), and so did ``make GRADE=1ghz check-latency`` (7 and 5
cycles, and 5 behind a token in the drop) and ``check-unknown``.

The grade's east stages and counters add registers and logic that the
mutant draws reach. In the grade's sign-off runs (clean-1ghz) the slices'
draws caught every mutant, and the base top's draw left the two survivors
above, neither of them in the grade's new logic. Since the bench is locked for
the grade, a survivor there would stand with its argument and not get a
better test. The event counters' low part is 7 bits wide so that the cases
carry out of it into the upper bits.

ECO 1 bench
-----------

Release 1.4 took this bench out of the head with the rest of release 1.3;
it stands at commit 45e78db, which rebuilds release 1.3. This section
records its runs there.

Metal ECO 1 adds the read-only register ``REVISION`` at offset 0x050 to the
drop (Kingfisher-BIN interface, Register file). It is checked by
``kingfisher_bin_eco1_tb`` in ``tests/eco1_revision_tb.sv``, which
instantiates the design as ``dut`` and reaches it only through its ports.
Its clocks, reset sequence, setup-unit model and raster engine models are
those of the locked bench. Every read of ``REVISION`` expects 0x00000101, so
the bench passes only on the drop after ECO 1.

The bench's AHB-Lite master drives an address phase in every ``hclk`` cycle
and checks each data phase in the following cycle, so reads can run back to
back. ``hresetn`` and ``core_rst_n`` change only 0.1 ns after an ``hclk``
edge, together with the address phase of that cycle. A read taken at an edge
that samples ``hresetn`` low must return zero. Every other read of
``REVISION`` must return 0x00000101, and of ``ID`` 0x4B464231.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Reads and checks
   * - Start-up
     - Both resets are low from time zero. ``hresetn`` rises with a
       ``REVISION`` address phase in the same cycle, while ``core_rst_n`` is
       still low. ``REVISION`` and ``ID`` are then read in alternate cycles
       until the core reset has lasted 24 ``core_clk`` edges, and
       ``core_rst_n`` rises with a ``REVISION`` address phase in the same
       cycle.
   * - Register checks
     - ``REVISION``, ``ID`` and ``REVISION`` in consecutive address phases.
       Writes of all ones, all zeros and 0xFFFFFEFE to 0x050, each followed by
       a read of ``REVISION``, after which ``STATUS`` and ``CONTROL`` must read
       zero. Byte reads at 0x050 to 0x053 and halfword reads at 0x050 and
       0x052, which must return the word. Reads of 0x04C, 0x054 and of the
       unlisted words one address bit away from 0x050 (0x058, 0x070, 0x0D0,
       0x150, 0x250, 0x450 and 0x850), which must return zero, each followed
       by a read of ``REVISION``. An incrementing burst over 0x04C, 0x050 and
       0x054 with SEQ transfers. Untaken phases at 0x050 with ``hsel`` low,
       ``htrans`` IDLE, ``htrans`` BUSY and ``hready`` low, each after a read
       of ``REVISION`` and again after no transfer.
   * - Traffic
     - The drop's case ``edges``, with a ready density of 30 to 100% drawn
       for each port, stalls of 50 to 400 cycles on one port and idle cycles
       at the sender in 10% of the cycles. Every record is compared with the
       case's streams. The patterns of the register checks are drawn at
       random until the case has drained. After a third of the primitives,
       ``hresetn`` is held low for five cycles with ``REVISION`` and ``ID``
       read in every cycle, and rises with a ``REVISION`` address phase in
       the same cycle. The case must not yet be sent whole at that point.
   * - Counters
     - A snapshot after the drain, whose 12 counters must equal the case's,
       with a read of ``REVISION`` after each counter.
   * - Core reset
     - With ``hresetn`` high and the traffic drained, ``core_rst_n`` is held
       low for 24 ``core_clk`` edges while ``REVISION`` and ``ID`` are read in
       alternate cycles, and rises with a ``REVISION`` address phase in the
       same cycle. The setup unit must then hold its 12 credits again.

The data phase of an untaken read of 0x050, or of a write to it, must not
show 0x00000101. AHB-Lite leaves ``hrdata`` undefined in those phases, so this
rule is stricter than the protocol. The design drives zero there, and the rule
lets a decode that ignores ``hsel``, ``htrans``, ``hready`` or ``hwrite``
fail. Every phase must also have ``hreadyout`` high and an OKAY response, and
no read may return unknown bits. The run ends at the first failed check with
a ``BENCH FAIL`` line, and its watchdog fails it after 200,000 ``core_clk``
cycles, or after 10,000 cycles without an accepted primitive or a transfer
while the case runs.

Runs of the ECO 1 bench
~~~~~~~~~~~~~~~~~~~~~~~

Both sign-off configurations of the drop after ECO 1,
``signoff/drop-eco1/kingfisher_bin.toml`` and
``signoff/drop-eco1/kingfisher_bin_1ghz.toml``, list the bench as an extra
bench with the runs ``+seed=1`` and ``+seed=2``, to which the sign-off adds
``+period_ns``. The seed draws the ready densities, the stalled port, the
sender's idle cycles and the order of the read patterns. ``+cases=DIR`` and
``+case=NAME`` select another case. The sign-off's bench check runs the locked
bench alone, and the extra bench is run by the mutant and coverage checks,
which need every run to pass with no mutant in place.

Each run took 0.6 s in Verilator and 1.7 s in the four-state simulator. Both
simulators printed the same counts at 1.176 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - ``REVISION`` reads
     - with ``hresetn`` low
     - with ``core_rst_n`` low
     - ``ID`` reads
     - Untaken or write phases
     - Records
   * - ``+seed=1``
     - 250
     - 3
     - 9
     - 96
     - 48
     - 991
   * - ``+seed=2``
     - 257
     - 3
     - 9
     - 90
     - 57
     - 991

Results of the ECO 1 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+period_ns``
     - Simulators
     - Both runs
   * - drop after ECO 1
     - 1.176 and 1.000
     - Verilator and the four-state simulator
     - ``BENCH PASS``
   * - drop after ECO 1 at 1 GHz (sets ``drop``, ``eco1`` and ``1ghz``)
     - 1.000
     - the four-state simulator
     - ``BENCH PASS``
   * - drop without ECO 1
     - 1.176
     - Verilator and the four-state simulator
     - ``BENCH FAIL``
   * - base
     - 1.176
     - Verilator and the four-state simulator
     - ``BENCH FAIL``

The drop without ECO 1 and the base fail at the first read of ``REVISION``:

.. code-block:: text

   BENCH FAIL start-up, first cycle after hresetn rises: read of 0x050 returned 00000000, expected 00000101

Copies of the patched register file with one fault each were made outside
the repository and run in the four-state simulator. Every copy failed both
runs, at the first failure below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault in ``ahb_regfile``
     - First failure
   * - decode of ``REVISION`` without ``hsel``
     - untaken read with ``hsel`` low shows 0x00000101
   * - decode without ``hready``
     - untaken read with ``hready`` low shows 0x00000101
   * - ``htrans[0]`` in place of ``htrans[1]``
     - first read after ``hresetn`` rises returns zero
   * - decode without ``hwrite``
     - data phase of the write of ones shows 0x00000101
   * - decode of word bits 4:0 alone
     - 0x0D0 reads 0x00000101
   * - decode of word 0x015 (0x054)
     - first read after ``hresetn`` rises returns zero
   * - read flag that never clears
     - ``ID`` reads 0x4B464331 in the second cycle after ``hresetn`` rises
   * - ``ECO`` field 0x00
     - first read returns 0x00000001
   * - ``hrdata`` term gated by the ``ID`` flag
     - first read after ``hresetn`` rises returns zero
   * - read flag without the ``hresetn`` reset
     - read with ``hresetn`` low in traffic returns 0x00000101
   * - read flag held low in the first cycle after ``hresetn`` rises
     - first read after ``hresetn`` rises returns zero
   * - ``hrdata`` term gated by the core domain's reset
     - first read after ``hresetn`` rises, with the core in reset, returns
       zero

With ``+cases=tests/cases``, the base's streams, the drop after ECO 1 failed
the record compare at ``rast3`` record 2, a state token in place of a pair.

Both configurations were run with ``--only
lock,design,bench,mutants,coverage`` on the merge of the ECO's RTL set with
this bench, with their output in ``build/eco1_function`` and
``build/eco1_function_1ghz``. Each ended in ``SIGNOFF PARTIAL`` with all five
groups passed.

.. list-table::
   :header-rows: 1

   * - Check
     - 850 MHz
     - 1 GHz
   * - bench, the locked bench's ten runs
     - passed, ``state_span_pct`` 99.8
     - passed, ``state_span_pct`` 99.8
   * - coverage, lines
     - 757 of 757
     - 775 of 775
   * - coverage, branches
     - 251 of 251
     - 254 of 254
   * - mutants, all
     - 29 of 30 caught
     - 29 of 30 caught
   * - mutants, control
     - 19 of 20 caught
     - 19 of 20 caught
   * - extra bench with no mutant
     - ``+seed=1`` and ``+seed=2`` passed in both checks
     - ``+seed=1`` and ``+seed=2`` passed in both checks

At both grades the two survivors are those that stay in the drop (Mutants):
the clock of a range array entry's clock gate inverted (survivors 18 and 17)
and the core reset lost from an open-window count in the top's window model
(survivor 104). No mutant of either draw fell in the ``REVISION`` decode or
its ``hrdata`` term, so the faulty copies above are the only test of the bench
there.

These are not covered by the ECO 1 bench:

* ``hresetn`` falling at any moment other than just after an ``hclk`` edge,
* a core reset during traffic with ``REVISION`` read, since the core reset
  here falls after the drain (the locked bench's ``core_reset`` run resets
  in traffic but never reads 0x050),
* the zero that the base and the drop of releases 1.0 to 1.2 read at 0x050,
  which shows only as this bench's failure,
* the value of ``hrdata`` in an untaken or write data phase, beyond its not
  being 0x00000101,
* narrow writes, and bursts other than one incrementing burst of three words,
* gate-level simulation of the patched netlists and every layout check of
  the ECO, which were not run with this bench.

Power and REVISION bench
------------------------

Release 1.4 makes two changes that no port shows in traffic. ``REVISION`` is
part of the RTL of both revisions (Kingfisher-BIN interface, Register file),
and the read clock (``rclk``) and the write clock (``wclk``) of every register
file are gated. Each ``sram_2p_128x64`` wrapper holds a clock gate for each
port, enabled by the port's enable or the unit's reset, with ``scan_en`` as
its test enable. A port must therefore clock in every ``core_clk`` cycle in
which it reads or writes, in every cycle of its unit's reset and whenever
``scan_en`` is high, and never in any other cycle.

Both changes are checked by ``kingfisher_bin_power_tb`` in
``tests/power_tb.sv``. It instantiates the design as ``dut`` and drives it
only at its ports, with the clocks, reset sequence, setup-unit model, raster
engine models and AHB-Lite master of the ECO 1 bench. ``+revision=drop``
selects the drop, its value of ``REVISION`` and its cases in
``tests/cases/drop``. The base is the default. After the core reset the bench
also checks the snapshot and clear handshake of the register file
(Kingfisher-BIN interface, Register file and Resets) read by read.

Register file checker
~~~~~~~~~~~~~~~~~~~~~

Each of the 32 register files (``u_payload.u_low``, ``u_payload.u_high``,
``u_release.u_low`` and ``u_release.u_high`` in each slice) is watched by a
``register_file_check`` from ``tests/register_file_check.sv``. The bench binds
it to every instance of the model ``fakeregfile_128x64``, whose ports it reads.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Source
   * - ``rclk``, ``ren_in``, ``wclk``, ``wen_in``, ``rdata_out``
     - ports of the register file (``u_macro``)
   * - unit reset
     - the bench's model of the wrapper's ``rst_n``
   * - ``scan_en``
     - the top's input, which reaches every wrapper unchanged

The sign-off's mutant check simulates a flattened copy of the design, which
keeps the register file instances but no name of the wrappers' ``rst_n``. A
bench that named ``dut.u_sliceN.u_payload.u_low.rst_n`` did not build there.
The unit's reset is therefore modelled from ``core_rst_n``, which passes the
two-flop synchronizer, the slice's reset register in the top and the unit's
copy in the slice (Implementation plan, Clocks and resets). The unit is in
reset at the fourth ``core_clk`` edge after the edge that samples
``core_rst_n`` low, and leaves it in the same way. A checker bound to the
wrappers for a trial, and not kept, compared the model with every wrapper's
``rst_n``, and the bench's ``scan_en`` with every wrapper's ``scan_en``, at
every edge after the eighth, in six runs of both revisions at both periods in
the four-state simulator. They were equal at every edge.

These checks are made at every rising edge of ``core_clk`` from the first edge
at which the modelled reset is asserted:

* ``rclk`` rises exactly once if ``ren_in``, the unit reset or ``scan_en`` was
  high before the edge, and not at all otherwise. The same holds for ``wclk``
  and ``wen_in``.
* ``rdata_out`` changes only after an edge at which ``ren_in`` was high.
* ``ren_in`` and ``wen_in`` are never unknown.

The enables are sampled as the gate's latch holds them, before the edge's
own updates. The rising edges of each gated clock are counted from one
falling edge of ``core_clk`` to the next and judged at the falling edge, so a
clock that rises twice or between edges fails too.

A cycle of a port is counted as enabled, idle (enable low, unit out of reset
and ``scan_en`` low), in reset or with ``scan_en`` high. At the end each
checker prints its counts, and the run fails when any of them is zero, when
not all 32 checkers reported, or when ``REVISION`` was not read in each reset
alone, in both resets and with ``scan_en`` high.

Steps
~~~~~

A read taken at an edge that samples ``hresetn`` low must return zero. Every
other read of ``REVISION`` must return the value of the revision's 1.4 part,
and of ``ID`` 0x4B464231.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Reads, traffic and checks
   * - Start-up
     - Both resets are low from time zero, and ``REVISION`` and ``ID`` are read
       in alternate cycles while both are low. ``hresetn`` rises with a
       ``REVISION`` address phase in the same cycle, the core still in reset.
       The reads go on until the core reset has lasted 24 ``core_clk`` edges,
       and ``core_rst_n`` rises with a ``REVISION`` address phase in the same
       cycle.
   * - Register checks
     - Those of the ECO 1 bench: back-to-back reads, writes to 0x050, narrow
       reads, the neighbouring words and the words one address bit away
       (0x04C, 0x054, 0x058, 0x070, 0x0D0, 0x150, 0x250, 0x450, 0x850), which
       must read zero, a burst, and untaken phases, whose data phase must not
       show the value.
   * - Traffic
     - The case ``edges``, with a ready density of 30 to 100% for each port,
       stalls of 50 to 400 cycles on one port and 10% idle cycles at the
       sender. Every record is compared with the case's streams, and the
       register patterns are drawn at random throughout. After a quarter of
       the primitives every ``rastN_ready`` is held low for 300 ``core_clk``
       cycles, so the output of every slice stalls and its release FIFO
       writes its register files. After half of them, ``hresetn`` is held low
       for five cycles with ``REVISION`` and ``ID`` read in every cycle, and
       rises with a ``REVISION`` address phase in the same cycle.
   * - Counters
     - A snapshot after the drain, whose 12 counters must equal the case's.
   * - ``scan_en``
     - ``scan_en`` is held high for 16 ``core_clk`` cycles with the traffic
       drained, while ``REVISION`` and ``ID`` are read in alternate cycles.
   * - Core reset
     - With ``hresetn`` high, ``core_rst_n`` is held low for 24 edges with
       reads in alternate cycles, and rises with a ``REVISION`` address
       phase in the same cycle. The setup unit must then hold its 12 credits
       again.
   * - Counters during a snapshot
     - The case starts again, with every port ready and the sender idle in
       half the cycles. In each of two passes the sender runs for eight
       ``hclk`` cycles and pauses, and ``CONTROL`` is written with 1. The
       counter registers (``ACCEPTED`` and ``PAIRS0`` in turn) and ``STATUS``
       are then read in alternate cycles, the counters at odd edges after the
       write in the first pass and at even edges in the second. A counter
       read before the last ``STATUS`` read with bit 0 set must return the
       previous snapshot, and one after the first ``STATUS`` read with bit 0
       clear the new one. Bit 0 must be set at the first read after the write
       and clear from edge 13 on, and the new ``ACCEPTED`` must equal the
       primitives sent and differ from the previous one.
   * - Write after ``hresetn``
     - Three sweeps, with ``CONTROL`` written with 1 and then 1, 3 and then
       1, and 2 and then 2. For each offset from 1 to 8, the first value is
       written at edge A with the sender running, ``hresetn`` is sampled low
       at the one edge R = A + offset, ``STATUS`` is read at R + 1 and the
       second value is written at R + 2. The sender then pauses and
       ``STATUS`` is read in every cycle until it is idle. Where the read at
       R + 1 found the operation idle, its busy bit must be set at R + 3 and
       clear 18 edges after the write at the latest. A snapshot must then
       hold the primitives sent before the write, and a clear must leave
       ``ACCEPTED`` at zero in a further snapshot.

``scan_en`` opens every clock gate of the design, so the held snapshot and
the counter registers load while it is high. It is raised only after the
counters have been read, and the core reset follows it. It is the only step
in which a test enable tied low can show.

The last two steps count from the core reset, which clears the counts as the
case starts again, so the bench knows which primitives a snapshot must hold.
A primitive is counted at the third ``core_clk`` edge after it is sent, and a
request acts on the counts at the third ``core_clk`` edge after the ``hclk``
edge that follows its write, or later. A clear abandoned by ``hresetn`` may
act up to three ``core_clk`` edges after R, so after a first write of 3 the
snapshot must hold at least the primitives sent after R and at most those
sent since the last completed clear. An ignored clear would leave in
``ACCEPTED`` the primitives sent between R and the clear's write, and the run
fails if no offset of that sweep sent one. It also fails if the case was
sent whole before the end of either step.

The offsets run from a request that ``hresetn`` removes before it leaves
(offset 1) to one whose acknowledge has passed through the synchronizer
before R + 2 (offset 8). Between them the acknowledge of the abandoned
request is in the synchronizer around R + 2.

The run ends at the first failed check with a ``BENCH FAIL`` line and
``$error``. Its watchdog fails it after 200,000 ``core_clk`` cycles, or after
10,000 cycles without an accepted primitive or a transfer while the case
runs.

Runs of the power bench
~~~~~~~~~~~~~~~~~~~~~~~

Every top and slice configuration of both revisions at both grades lists the
bench as an extra bench with the runs ``+seed=1`` and ``+seed=2``, with
``+revision=drop`` added in the drop's. A slice configuration builds it with
the top's units around the slice, as the slice's own bench is built. The
sign-off adds ``+period_ns``. Its bench check runs the locked bench alone,
and the extra bench is run by the mutant and coverage checks, which need
every run to pass with no mutant in place.

The runs below were made in the four-state simulator through
``tools/check_sim.sh``, as ``make check-power-bench-faults`` runs the bench,
each in about 1 s, and in Verilator (``--binary --timing``), each in 0.7 to
0.9 s, which printed the same counts. The counts of ``REVISION`` and ``ID``
reads come from the earlier steps and did not change when the last two steps
were added.

.. list-table::
   :header-rows: 1

   * - Revision, ``+period_ns``
     - Seed
     - ``REVISION`` reads
     - ``hresetn`` low alone, ``core_rst_n`` low alone, both, ``scan_en``
     - ``ID`` reads
     - Records
     - ``core_clk`` cycles
   * - base, 1.176
     - 1
     - 333
     - 3, 9, 2, 4
     - 129
     - 1,225
     - 3,400
   * - base, 1.176
     - 2
     - 421
     - 3, 9, 2, 4
     - 141
     - 1,225
     - 3,857
   * - drop, 1.176
     - 1
     - 334
     - 3, 9, 2, 4
     - 129
     - 1,229
     - 3,406
   * - drop, 1.176
     - 2
     - 423
     - 3, 9, 2, 4
     - 142
     - 1,229
     - 3,859
   * - base, 1.000
     - 1
     - 280
     - 3, 8, 2, 4
     - 111
     - 1,225
     - 3,683
   * - base, 1.000
     - 2
     - 269
     - 3, 8, 2, 4
     - 102
     - 1,290
     - 3,668
   * - drop, 1.000
     - 1
     - 276
     - 3, 7, 2, 4
     - 109
     - 1,229
     - 3,671
   * - drop, 1.000
     - 2
     - 266
     - 3, 8, 2, 4
     - 101
     - 1,294
     - 3,653

In every run the bench printed these figures for the last two steps. In the
first pass of Counters during a snapshot, ``STATUS`` read busy to edge 8 and
idle from edge 10, and in the second busy to edge 7 and idle from edge 9.
Every second write of Write after ``hresetn`` found ``STATUS`` idle and was
taken, and its busy bit read set for the last time 12 edges after the write.
The clear sweep sent primitives between R and the clear at 7 of the 8
offsets in the base at 1.000 ns with seed 1, and at all 8 in every other
run.

In every run every port was enabled and idle. The fewest cycles of any port
are in the table below. A release FIFO reads each word that it writes once,
so its two ports end a run with equal counts.

.. list-table::
   :header-rows: 1

   * - Register files
     - Enabled, read or write
     - Idle
     - In reset
     - ``scan_en`` high
   * - payload RAM
     - 67
     - 3,060
     - 52
     - 17 at 1.176 ns, 20 at 1.000 ns
   * - release FIFO
     - 52
     - 3,123
     - 52
     - 17 at 1.176 ns, 20 at 1.000 ns

Results of the power bench
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each configuration was run with ``--only design,bench``, its output under
``build/so_NAME``, and ended in ``SIGNOFF PARTIAL`` with both groups passed.
Since that bench check does not run the extra bench, the coverage check of
each top but the base was run as well (``build/so_cov_NAME``), and the base's
design, bench, mutant and coverage checks together (``build/so_mut_base``).
Both runs of the power bench passed in each.

.. list-table::
   :header-rows: 1

   * - Configuration
     - design, bench
     - Coverage, lines and branches
     - Power bench runs
   * - ``signoff/kingfisher_bin.toml``
     - passed
     - 726 of 726, 234 of 234
     - passed in coverage and with no mutant
   * - ``signoff/kingfisher_bin_1ghz.toml``
     - passed
     - 744 of 744, 237 of 237
     - passed in coverage
   * - ``signoff/drop/kingfisher_bin.toml``
     - passed, ``state_span_pct`` 99.8
     - 757 of 757, 251 of 251
     - passed in coverage
   * - ``signoff/drop/kingfisher_bin_1ghz.toml``
     - passed, ``state_span_pct`` 99.8
     - 775 of 775, 254 of 254
     - passed in coverage

The base top's mutant draw caught 29 of 30 over all modules and 19 of 20 in
control logic. The two survivors are those that stay in the base (Mutants):
the clock of a range array entry's clock gate inverted (survivor 17) and
the core reset lost from an open-window count in the top's window model
(survivor 103). One drawn mutant fell in a register file wrapper, the read
gate's enable of ``u_slice2.u_release.u_high`` stuck at 0, and the locked
bench caught it first (``scissor``). None fell in the ``REVISION`` decode. A
trial of the base slice's mutant check with the power bench built and passed
it on the flattened slice and caught 30 of 30 and 20 of 20. The slices' other
configurations were not run.

Faulty copies
~~~~~~~~~~~~~

``make check-power-bench-faults`` (Project checks) runs the bench in the
four-state simulator on copies of the RTL with one hand-made fault each,
and passes only when the good copies of both revisions pass both seeds and
every faulty copy fails as expected. It passed. Each copy failed at the
first failure below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - First failure
   * - ``LAYERS`` 0x13 (``kfb_pkg``)
     - first read after ``hresetn`` rises returns 0x00130000
   * - ``ECO`` 0x01
     - first read returns 0x00140100
   * - ``REV`` 0x01 on the base
     - first read returns 0x00140001
   * - ``REV`` 0x00 on the drop
     - first read returns 0x00140000, expected 0x00140001
   * - bit 24 set in the ``hrdata`` term
     - first read returns 0x01140000
   * - decode of word 0x015 (0x054)
     - first read returns zero
   * - decode of word bits 4:0 alone
     - 0x0D0 reads 0x00140000 in the register checks
   * - read flag not reset by ``hresetn``
     - read with both resets low at start-up returns 0x00140000
   * - read flag gated by the core domain's reset
     - first read after ``hresetn`` rises, with the core in reset, returns
       zero
   * - read gate enable stuck at 1 (``sram_2p_128x64``)
     - ``rclk`` rises in the first cycle after the unit leaves the start-up
       reset
   * - write gate enable stuck at 1
     - ``wclk`` rises in the same cycle
   * - read gate enable without the reset
     - ``rclk`` stays low in the first cycle of the unit's start-up reset
   * - write gate enable without the reset
     - ``wclk`` stays low in the same cycle
   * - read gate enabled by ``wr_en``
     - ``rclk`` rises at the first write, with ``ren_in`` low
   * - write gate enabled by ``rd_en``
     - ``wclk`` stays low at the first write
   * - read gate test enable tied to 0
     - ``rclk`` stays low in the first cycle with ``scan_en`` high
   * - write gate test enable tied to 0
     - ``wclk`` stays low in the same cycle
   * - register file model reads at every read clock edge
       (``fakeregfile_128x64``)
     - ``rdata_out`` changes with ``ren_in`` low at the first edge with
       ``scan_en`` high (in the start-up reset the register file still holds
       unknown words, which read back unchanged)
   * - snapshot busy also while its synchronized acknowledge is high
       (``ahb_regfile``)
     - the write of 1 at R + 2 is not taken after a first write of 1 at
       offset 2, with ``STATUS`` idle at R + 1 and R + 3
   * - clear busy also while its synchronized acknowledge is high
     - the same for the clear after a first write of 2 at offset 2
   * - snapshot write ignored while its synchronized acknowledge is high,
       on the drop
     - as for the snapshot's busy
   * - counter registers copied at the acknowledge's rise, on the base and
       on the drop
     - ``ACCEPTED`` returns the new snapshot at edge 5 in the first pass of
       Counters during a snapshot, with ``STATUS`` busy at edge 8

With the read data check turned off, the copy of the register file model
passed and the check failed (Project checks).

These are not covered by the power bench:

* ``scan_en`` in traffic or in shift, since it is raised only with the
  traffic drained. ``make check-scan-LEVEL`` shifts the chains of the routed
  netlists.
* The wrapper's own ``rst_n`` and ``scan_en``, which are modelled and not
  read, so a fault that gave a unit another reset than the plan's would fail
  as a gated clock error.
* The clock gates in the netlists and the layouts: the bench runs on the RTL
  with the project's model of the gate cell (and the kit's in the sign-off's
  runs), and the timing of the gates' enables is left to timing analysis.
* The power that the gates save, which is not measured here.
* A core reset in traffic with ``REVISION`` read, and ``hresetn`` falling at
  any moment other than just after an ``hclk`` edge.
* ``REVISION`` of the drop after ECO 1, which the ECO 1 bench keeps.
* The wait of six ``hclk`` cycles after ``hresetn`` and the acknowledge term
  that holds a new request until an old acknowledge has fallen. In
  simulation at both periods the acknowledge of an abandoned request has
  fallen before a request written at R + 2 can leave. Copies of the base
  with a wait of five or seven cycles, with no wait, without the acknowledge
  term of either channel, or with neither wait nor term in the snapshot
  channel passed with seed 1 at both periods, and so did the snapshot
  channel's copies in a trial with the second write at R + 1. The simulated
  counts of the waits are held exactly by the locked bench (Request waits).
* The end of the clear's busy bit, since the clear has acted when its
  acknowledge rises. A copy whose clear busy ended with the request passed.

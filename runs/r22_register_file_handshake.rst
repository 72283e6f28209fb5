Release 1.4.1: register file handshake
======================================

Two faults of the register file's request handshake were found in every
revision and grade of release 1.4, in RTL simulation at 850 MHz and in the
drop at 1 GHz, with ``hclk`` at 400 MHz:

* The counter registers took the held snapshot when the synchronized
  acknowledge rose, but ``STATUS`` read busy until the acknowledge had
  fallen again, so a counter read made two reads before busy fell returned
  the new snapshot while a later ``STATUS`` read still showed the snapshot
  in progress.
* A ``CONTROL`` write was dropped while a synchronized acknowledge was high,
  also when the acknowledge belonged to a request that ``hresetn`` had
  abandoned. Such an acknowledge can be high in the write's data phase
  alone, so ``STATUS`` read idle before and after the write, and no
  snapshot or clear was taken.

Both came from one term. ``snapshot_busy`` and ``clear_channel_busy`` held
the synchronized acknowledge, and the start of each operation was gated by
them. Commit 28734b4 makes busy the pending, requested and closing states
of the AHB side, where closing runs from the acknowledge's rise to the edge
after its fall has passed the synchronizer. The counter registers take the
snapshot at that edge, the one at which busy falls. An acknowledge left by
an abandoned request is no operation of the AHB side: a write is taken, and
its request leaves once the wait after ``hresetn`` is over and the
acknowledge has fallen. The closing edge adds one cycle, so a request now
leaves at the edge after its write instead of two, and the wait after
``hresetn`` is six cycles instead of seven. The counts stay those of the
interface specification: 9 and 14 ``hclk`` cycles in simulation, 13 and 18
as bounds. The slices are unchanged.

Tests before and after the mend
-------------------------------

The locked testbench passed on the mended RTL, every run of both revisions
at both periods (``make sim`` for the four configurations), with ``ahb_reset``
printing the counts exactly:

.. code-block:: text

   snapshot after hresetn completed in 9 hclk cycles, bound 13
   snapshot written at the release of hresetn completed in 14 hclk cycles, bound 18

The power bench gained two steps (commit 8931391, ``doc/verification.rst``,
Steps). On the RTL of commit ac29984, before the mend, every configuration
of both revisions at both periods with seeds 1 and 2 failed the first:

.. code-block:: text

   BENCH FAIL counters during a snapshot, counters at odd edges: read of 0x014 at edge 7 returned 00000000
   while busy, expected the previous snapshot 000000ca (STATUS busy at edge 8) (base, case edges, core cycle 1948, 2290413)

With that step taken out of a scratch copy of the bench, every sweep of the
second failed at offset 3 in all eight configurations:

.. code-block:: text

   BENCH FAIL write after hresetn, CONTROL = 1 written 3 edges before R, then 1: the write at R + 2 was not
   taken, STATUS reads 00000000 at R + 1 and 00000000 at R + 3 (base, case edges, core cycle 1984, 2332913)
   BENCH FAIL write after hresetn, CONTROL = 3 written 3 edges before R, then 1: ...
   BENCH FAIL write after hresetn, CONTROL = 2 written 3 edges before R, then 2: ...

A debug copy that did not stop read ``ACCEPTED`` as 0 at that offset, so no
snapshot had been taken. On the mended RTL both steps pass in every
configuration. ``make check-power-bench-faults`` puts the old behaviour back
into copies of the mended RTL, five faults, and each fails with its step's
message (23 faults in all, ``POWER FAULTS PASS``).

The faults of the locked testbench's request waits were run again on the
mended RTL with ``+test=ahb_reset`` at 1.176 ns. A settle count of 15 failed
the first count ("still busy 18 hclk cycles after its address phase, bound
18"), a settle count restarted at every ``CONTROL`` write failed the write at
the release ("completed in 16 hclk cycles, 14 in simulation"), and one bit of
the settle counter stuck in its hold path failed the third snapshot after
the wait ("completed in 10 hclk cycles, 9 in simulation").

Not reached by any bench: the six-cycle wait and the acknowledge term that
holds a new request until an old acknowledge has fallen, since in
simulation an abandoned acknowledge has fallen before a new request can
leave, and the end of the clear's busy bit. Copies without them passed the
power bench (``doc/verification.rst``). The locked testbench holds the wait
through the exact counts.

Working runs
------------

mend-1: the four tops with the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four configurations were built side by side on the working build. The
slices' layouts are those of release 1.4, since their RTL and flow did not
change. In the 850 MHz base top the first global route, before timing
repair, left one gcell edge one track over its adjusted capacity
("1 gcell edges exceed the adjusted capacity by 1 tracks; all have free
tracks"), and the route after repair ended with none. The router still
wrote a congestion report for the route after repair, holding the first
route's marker:

.. code-block:: text

   [WARNING GRT-1279] This global route stored no congestion markers. The 1 markers in category
   "Global route" are from an earlier global route; ... this route's congestion report, holds those old markers.

The stage's own comment said that a report stands exactly when the route
after repair left overflow. Commit fbfe6ad deletes the first route's marker
category before that route. Built again, no top has a congestion report,
and every level's routed DEF equals the one before the change.

mend-2: mutants of the base top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kingfisher_bin.toml --only mutants`` on the working
tree before the power bench's new steps passed in 408 s. The draw put two
mutants in the register file, both caught (``~snapshot_busy`` stuck at 0 by
``test=edges``, bit 1 of the settle counter stuck at 0 by
``test=ahb_reset``), and left the two survivors that release 1.4 had.

Sign-off
--------

clean-1.4.1-850: sign-off at 850 MHz from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make GRADE=G REVISION=R final-bin_slice abstract-bin_slice
final-kingfisher_bin`` for the four configurations side by side, then ``make
signoff SIGNOFF_FLAGS=--record``, on a clean clone of commit 8931391 with an
empty build folder, on the build machine's 15 cores. The flows took 4
minutes (00:37 to 00:41 UTC) and the sign-off 73 (00:41 to 01:54). Every
routed DEF of the clone equals the working build's.

.. code-block:: text

   SIGNOFF PASS bin_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingfisher_bin: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: 8 passed, 0 failed
   signoff base: every level passed
   SIGNOFF PASS bin_slice-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingfisher_bin-drop: 30 passed; not applicable: antenna, rebuilt, faults, record
   ORIGINS PASS
   signoff drop: every level passed
   signoff: every level of every revision passed

A first clean run in a clone outside the project's parent folder was
stopped after its base slice had passed, since the sign-off's lock check
had no locked files to compare there and counted as not applicable.

The recorded figures of the slices are release 1.4's, line for line. Those
of the tops, against release 1.4's (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Top, 850 MHz
     - Setup at SS (ps)
     - Hold at FF (ps)
     - ``power_mw``
     - Placed cells
     - Flat setup at SS, hold at FF (ps)
   * - base, 1.4
     - +92.0
     - +8.5
     - 166.35
     - 39,708
     - +108.3, +2.3
   * - base, 1.4.1
     - +69.7
     - +7.8
     - 166.02
     - 38,956
     - +63.5, +5.4
   * - drop, 1.4
     - +83.5
     - +17.1
     - 164.72
     - 40,445
     - +75.7, +5.8
   * - drop, 1.4.1
     - +119.6
     - +10.8
     - 164.92
     - 40,658
     - +75.7, +7.3

``make handoff`` and ``make check-handoff`` then passed 10 of 10 for each
revision in the same checkout.

clean-1.4.1-1ghz-1: flat setup missed at the 1 GHz base top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make GRADE=1ghz signoff SIGNOFF_FLAGS=--record`` in the same checkout from
01:54 UTC. Both levels of the base passed their sign-off (top setup
+32.1 ps, hold +8.7 ps), but flat timing missed setup at SS on four output
ports:

.. code-block:: text

   corner ss
   setup -11.1 ps
   setup tns -19.8 ps
   signoff base: not signed off: flat-timing

The worst, from ``g_east[4].u_east.held_data[84]`` to ``rast4_data[84]``,
had a ``BUFx2_ASAP7_75t_R`` of 109 ps driving the long wire to the output
buffer. Flat timing counts the port's budget from a slice register clocked
at 313.1 ps at SS, the top's own timing from a top register at 339.4 ps, so
the path had +34.9 ps in the top's timing and -11.1 ps flat. Release 1.4's
open item on the reference of the port budgets, which showed as a flat hold
miss at FF in release 1.4, showed here as setup. The run was stopped while
the drop's top was in sign-off.

mend-3: the flat hold stage mends late ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit a8e912c lets stage ``5_6_hold`` size up the buffers and inverters on
the path of each end of the top that flat timing finds under 0 ps of setup
(``doc/clock_and_route.rst``, Hold on the routed top). On the 1 GHz base top:

.. code-block:: text

   -11.07  rast4_data[84]: setup 34.9 to 61.2 ps at SS in the top, load_slew26625 BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R
    -5.30  rast0_data[18]: setup 14.2 to 35.9 ps at SS in the top, rebuffer20270 INVx2_ASAP7_75t_SL to INVx3_ASAP7_75t_SL
    -2.82  rast4_data[42]: setup 43.1 to 60.2 ps at SS in the top, rebuffer20977 INVx2_ASAP7_75t_L to INVx3_ASAP7_75t_L
    -0.65  rast1_data[7]: setup 18.8 to 33.7 ps at SS in the top, rebuffer21321 INVx3_ASAP7_75t_L to INVx4_ASAP7_75t_L,
           output18151 BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL
   0 hold buffers put in, 4 late ends mended

``make GRADE=1ghz flat-timing`` of the result read setup +4.6 ps at SS and
hold +6.3 ps at FF. The other three tops have no late end and keep the
trim's layout. The stage was seen to fail on three bad inputs: a step
limit of one ("cannot mend rast1_data[7]: flat setup -0.65 ps, 29.1 ps of
29.5 after 1 steps"), a flat report line that does not parse, and, in
make's check after the stage, a report that still holds a late end.

clean-1.4.1-1ghz: sign-off at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checkout of clean-1.4.1-850 was brought to commit a8e912c, and ``make
GRADE=1ghz signoff SIGNOFF_FLAGS=--record`` ran from 02:57 to 04:09 UTC.
Its frozen checks rebuilt the 850 MHz layouts at that commit first, and
their routed DEFs equal those of clean-1.4.1-850, since the stage found no
end to mend there. The 1 GHz base top's DEF equals the working build's
after mend-3, and the 1 GHz drop top's equals the one before the commit.

.. code-block:: text

   SIGNOFF PASS bin_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingfisher_bin_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   corner ss  setup 4.6 ps  hold 22.2 ps
   corner ff  setup 144.4 ps  hold 6.3 ps
   signoff base: every level passed
   SIGNOFF PASS bin_slice_1ghz-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingfisher_bin_1ghz-drop: 30 passed; not applicable: antenna, rebuilt, faults, record
   corner ss  setup 25.7 ps  hold 7.9 ps
   corner ff  setup 191.2 ps  hold 2.7 ps
   signoff drop: every level passed
   signoff: every level of every revision passed

(The flat timing lines are shortened from the run's output.) The slices'
recorded figures are release 1.4's. The tops', against release 1.4's:

.. list-table::
   :header-rows: 1

   * - Top, 1 GHz
     - Setup at SS (ps)
     - Hold at FF (ps)
     - ``power_mw``
     - Placed cells
     - Flat setup at SS, hold at FF (ps)
   * - base, 1.4
     - +31.8
     - +9.1
     - 181.94
     - 38,513
     - +50.9, +5.9
   * - base, 1.4.1
     - +32.1
     - +8.7
     - 180.71
     - 38,291
     - +4.6, +6.3
   * - drop, 1.4
     - +62.3
     - +6.4
     - 181.01
     - 37,974
     - +31.3, +4.5
   * - drop, 1.4.1
     - +40.4
     - +7.6
     - 181.16
     - 39,221
     - +25.7, +2.7

The block's logic power stays 55.7 to 56.7% below release 1.2's. The 1 GHz
drop top's flat hold at FF, +2.7 ps, is met with little to spare.

Hand-off and CI
~~~~~~~~~~~~~~~

In the same checkout ``make handoff`` and ``make check-handoff`` passed 10
of 10 for both revisions at 850 MHz (at commit 8931391, after
clean-1.4.1-850) and at 1 GHz (at commit a8e912c, beside and after
clean-1.4.1-1ghz). CI (``.ci/run`` with an empty HOME on a clean clone)
passed 16 of 16 in 651 s at commit 8931391 while clean-1.4.1-850 shared the
machine. A first CI attempt with the whole environment cleared stopped in
synthesis, which reads ``FLOW_HOME`` from the machine's environment, and was
not counted.

Not run
~~~~~~~

``make release`` (the sign-off's release bars) was not run. The 850 MHz
sign-off was not repeated at commit a8e912c; its layouts at that commit
equal those it signed off.

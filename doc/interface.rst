Kingfisher-BIN interface
========================

Kingfisher-BIN sorts the primitives of a tiled-caching rasterizer into
64x64-pixel tiles. It accepts one primitive per cycle from the setup unit on
its west edge and releases primitive-tile pairs to eight raster engines on its
east edge, one port per engine. Within a port, records leave tile by tile in
raster order, and in API order within each tile. An AHB-Lite slave on the north
edge gives access to identification, status and event counters.

This document states what is seen at the ports and registers. Every number
that verification needs is given here once.

Clocks and parameters
---------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Use
   * - ``core_clk``
     - 850 MHz (1.176 ns)
     - every port except the AHB-Lite slave
   * - ``hclk``
     - 400 MHz (2.5 ns), asynchronous to ``core_clk``
     - the AHB-Lite slave
   * - ``WINDOW_DEPTH``
     - 64 (legal 40 to 64)
     - entries in one window of one slice
   * - ``CREDIT_POOL``
     - 12
     - primitive credits held by the setup unit
   * - ``EAST_CREDITS``
     - 5
     - records a slice may have in flight towards its east output stage

Screen and tiles
----------------

The screen is 4096 x 4096 pixels and holds 64 x 64 tiles. A tile (tx, ty)
covers pixels 64*tx to 64*tx+63 in x and 64*ty to 64*ty+63 in y. Raster order
is ty ascending, then tx ascending.

Slice ``s`` (0 to 7) owns every tile with ``tx mod 4 = s[1:0]`` and
``ty mod 2 = s[2]``. Raster port ``N`` carries the tiles of slice ``N``.

Ports
-----

West edge (``core_clk``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``prim_valid``
     - in
     - 1
     - a primitive is sent in this cycle
   * - ``prim_data``
     - in
     - 128
     - the primitive, below
   * - ``prim_credit``
     - out
     - 1
     - one pulse returns one credit

East edge (``core_clk``), for each N from 0 to 7:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``rastN_valid``
     - out
     - 1
     - ``rastN_data`` holds a record
   * - ``rastN_data``
     - out
     - 140
     - the record, below
   * - ``rastN_ready``
     - in
     - 1
     - the raster engine takes the record in this cycle if valid is high

North edge (``hclk``): the AHB-Lite slave signals ``hsel``, ``haddr[11:0]``,
``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
``hreadyout``, ``hresp`` and ``hrdata[31:0]``, with ``hclk`` and ``hresetn``.

South edge: ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[35:0]`` and
``scan_out[35:0]``. ``scan_out`` is low in the RTL and carries the chains once
they are stitched. Chains 4s to 4s+3 belong to slice s, chains 32 to 34 to the
top's ``core_clk`` flops and chain 35 to its ``hclk`` flops.

Both resets are active low. ``core_rst_n`` may change at any time and is
synchronized inside, and once low it stays low for at least four
``core_clk`` cycles. ``hresetn`` is released synchronously to ``hclk``, as
AHB-Lite requires of the system.

Primitive format
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``v0x``, signed, quarter pixels
   * - 31:16
     - ``v0y``
   * - 47:32
     - ``v1x``
   * - 63:48
     - ``v1y``
   * - 79:64
     - ``v2x``
   * - 95:80
     - ``v2y``
   * - 115:96
     - setup-buffer pointer
   * - 116
     - ``state_change``: close the open window before this record
   * - 117
     - ``flush``: close the open window after this record
   * - 118
     - ``scissor``: this record carries a scissor rectangle
   * - 127:119
     - nine flags that are forwarded unchanged

A scissor record holds an inclusive pixel rectangle as signed 16-bit pixel
numbers: ``xmin`` in bits 15:0, ``ymin`` in 31:16, ``xmax`` in 47:32 and
``ymax`` in 63:48. The box unit intersects it with the screen (pixels 0 to
4095 in each axis) at full signed width and stores the result. An empty
intersection stores an empty scissor, which makes every later box empty until
the next scissor record. The scissor is the whole screen after a core reset.
A scissor record applies to every record that follows it in the stream and to
none before it.

Box computation
---------------

For a primitive (``scissor`` low), the box unit computes, in pixels,

* ``x0 = min(v0x, v1x, v2x) >>> 2`` and ``x1 = max(v0x, v1x, v2x) >>> 2``
  (arithmetic shift, so the floor), and ``y0``, ``y1`` alike,
* the clamp ``cx0 = max(x0, sxmin)``, ``cx1 = min(x1, sxmax)``, and ``cy0``,
  ``cy1`` alike, with the stored scissor,
* empty when ``cx0 > cx1`` or ``cy0 > cy1``, or when the scissor is empty,
* otherwise the tile box ``tx0 = cx0 >> 6``, ``tx1 = cx1 >> 6``,
  ``ty0 = cy0 >> 6``, ``ty1 = cy1 >> 6``, each 0 to 63.

A primitive with a non-empty box is inserted into the window of every slice
that owns at least one tile of the box. A primitive with an empty box and a
scissor record are inserted nowhere. The flags ``state_change`` and ``flush``
act in every slice for every record, inserted or not, so an empty primitive
with ``flush`` set flushes the binner.

Windows
-------

Each slice holds two windows of ``WINDOW_DEPTH`` entries. One of them fills
while the other drains. Entries fill a window from entry 0 in stream order.
Each slice follows these rules for every record, in stream order:

1. If ``state_change`` is set, the slice's state count increases by one, and
   the open window closes if it holds at least one entry.
2. If the record is inserted in this slice, it takes the next entry of the
   open window. The window closes when it then holds ``WINDOW_DEPTH``
   entries.
3. If ``flush`` is set, the open window closes if it holds at least one
   entry.

A window that closes holding no entry does not exist, so no record is sent for
it. The state count is 16 bits wide, is 0 after a core reset, and wraps. The
state number of a window is the state count when its first entry was
inserted.

A closed window drains after the window closed before it, in close order. Its
records leave on the slice's raster port in this order:

1. one window record,
2. for each tile of the slice touched by any entry of the window, in raster
   order, one pair record for each entry that touches the tile, lowest entry
   first. The last pair of each tile has ``tile_end`` set.

The stream of each port is thus a function of the primitive stream alone, and
does not depend on timing or on ``rastN_ready``. The binner never drops or
reorders a primitive; when no window can take a primitive, acceptance slows
through the credits.

Record format
-------------

.. list-table::
   :header-rows: 1

   * - Bits of ``rastN_data``
     - Pair record
     - Window record
   * - 124:0
     - forwarded bits of the primitive
     - state number in 15:0, zero above
   * - 125
     - ``tile_end``
     - 0
   * - 127:126
     - kind 0
     - kind 1
   * - 133:128
     - tx
     - 0
   * - 139:134
     - ty
     - 0

The forwarded bits are ``prim_data[115:0]`` in bits 115:0 and
``prim_data[127:119]`` in bits 124:116. Kind 2 is the state token of the
final RTL drop, which the base never sends, and kind 3 is never sent.

West port and credits
---------------------

The setup unit holds a credit count. It may drive ``prim_valid`` high in a
cycle only if its count is above zero, and each such cycle uses one credit.
Each cycle in which ``prim_credit`` is high returns one credit. The count is
zero while ``core_rst_n`` is low. After the binner's reset ends it sends
``CREDIT_POOL`` pulses of ``prim_credit``, one a cycle, so no primitive can
arrive while any part of the binner is in reset.

A credit returns when its primitive has been inserted in every slice that
takes it, or, for a record inserted nowhere, when it would have been.

Cycles are counted from the rising edge at which the west port register takes
the primitive (cycle 0 follows it). Insertion happens in cycle 7, written into
the range array at the edge that ends it; the bound is cycle 9. ``prim_credit``
is high in the cycle after insertion. The setup unit samples it at the next
edge and may send again from that edge. A credit therefore comes back for
reuse 10 cycles after it was spent when insertion is in cycle 7, and
``insertion cycle + 3`` cycles in general. ``CREDIT_POOL`` is 12, the loop at
the bound of 9, so the pool sustains one primitive a cycle with insertion at
the bound and shows any later insertion as lost acceptance. The intake queue
holds 12 primitives.

A primitive waits in the intake queue only when a slice that it must enter
has no open window. The setup unit then runs out of credits and stops.

Issue and windows at the top
----------------------------

The top keeps a model of each slice's windows (entries in the open window and
closed windows not yet drained) and issues a record only when every slice that
must insert it has an open window. A ``window_free`` pulse from a slice, one
for each drained window, frees a window in the model.

A record with ``state_change`` that cannot issue because the close would leave
a slice it enters with no open window is split. The close, with the state
count, is broadcast at once as a record of its own, so the closed window can
start draining, and the primitive follows without ``state_change`` when a
window is free. The port streams are the same as without the split.

Raster ports
------------

A record transfers in a cycle in which ``rastN_valid`` and ``rastN_ready`` are
both high. ``rastN_valid`` and ``rastN_data`` come from a register and do not
depend on ``rastN_ready`` in the same cycle. Once ``rastN_valid`` is high it
stays high, with ``rastN_data`` unchanged, until the transfer. Each record
transfers exactly once. With ``rastN_ready`` held high, a port can transfer a
record every cycle.

From the cycle in which the picker takes a pair to the cycle in which the pair
is first valid on its port, at most 10 cycles pass when nothing stalls.

Final RTL drop
--------------

The final RTL drop, revision ``drop``, lets a window span up to eight state
changes, and marks each change inside a tile's records with a state token.
Ports, pin positions, ``CREDIT_POOL``, ``EAST_CREDITS``, both latency bounds
and every register but ``REVISION`` are as in the base. Everything above
holds for the drop except the close rule on ``state_change`` and the records
of a drained window, which change as follows. The token format awaits the
approval of the driver team, so both revisions are delivered.

Each open window has a change count, 0 when the window opens. Each slice
follows these rules for every record, in stream order:

1. If ``state_change`` is set, the slice's state count increases by one. If the
   open window holds at least one entry, it closes when its change count is
   8, and otherwise its change count increases by one.
2. If the record is inserted in this slice, it takes the next entry of the
   open window, and the entry's epoch is the window's change count. The
   window closes when it then holds ``WINDOW_DEPTH`` entries.
3. If ``flush`` is set, the open window closes if it holds at least one
   entry.

A window therefore holds entries of at most nine consecutive states, with
epochs 0 to 8, and spans at most eight state changes. The ninth state change
after its first entry closes it before that record is inserted, so the record
becomes entry 0 of the next window with epoch 0. A state change while the open
window is empty changes only the state count. The state number of an entry is
the window's state number plus its epoch, modulo 2^16. For example, a window
whose first entry is inserted with the state count at 5 holds entries of
states 5 to 13 with epochs 0 to 8, and the record that takes the state count
to 14 closes it.

A closed window drains as in the base, with one window record and then, for
each touched tile in raster order, the tile's records in entry order, lowest
entry first. A tile's records in one window are its tile run. Ahead of each
pair record the run holds one state token when the pair's entry has an epoch
different from the entry of the previous pair of the run, or, for the first
pair of the run, an epoch other than 0. A run thus starts in the window's
first state, which the window record gives, and each token gives the state of
the pairs that follow it in the run. ``tile_end`` is set on the last pair of
the run and never on a token.

.. list-table::
   :header-rows: 1

   * - Bits of ``rastN_data``
     - State token
   * - 15:0
     - state number of the pair that follows
   * - 124:16
     - 0
   * - 125
     - ``tile_end``, always 0
   * - 127:126
     - kind 2
   * - 133:128
     - tx of the run's tile
   * - 139:134
     - ty of the run's tile

``PAIRSN`` counts pair records only, never tokens or window records, and
``CLOSE_STATE`` counts the windows closed by a ninth state change. The top's
window model follows the same close rule, with an entry count and a change
count for each slice's open window. The split of a record with
``state_change`` applies only when the record closes a slice's window under
this rule.

A token takes one cycle of its port, so a port carries one record (pair,
token or window record) every cycle while ``rastN_ready`` is high. A pair that
follows a token still leaves the east edge within 10 cycles of its own pick.

Register file
-------------

The slave has no wait states: ``hreadyout`` is always high and ``hresp`` is
always OKAY. A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready``
are high. A read returns the register as it stands after the edge that takes
its address phase. Only word accesses are defined. An access of another size acts on
the aligned word as a word access. Reading an address that is not listed
returns zero, and writing it has no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4B464231
     - identification
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 snapshot busy, bit 1 clear busy, bit 2 core domain in reset
   * - 0x008
     - ``CONTROL``
     - RW
     - 0
     - write bit 0 to take a snapshot, bit 1 to clear the counters; reads as
       bits 1:0 of ``STATUS``
   * - 0x010
     - ``ACCEPTED``
     - RO
     - 0
     - records taken at the west port, scissor records and empty primitives
       included
   * - 0x014 + 4N
     - ``PAIRSN``
     - RO
     - 0
     - pair records transferred on port N (window records not counted)
   * - 0x034
     - ``CLOSE_FULL``
     - RO
     - 0
     - windows closed on full, over all slices
   * - 0x038
     - ``CLOSE_FLUSH``
     - RO
     - 0
     - windows closed by ``flush``, over all slices
   * - 0x03C
     - ``CLOSE_STATE``
     - RO
     - 0
     - windows closed by ``state_change``, over all slices
   * - 0x040
     - ``STALL``
     - RO
     - 0
     - cycles in which the issue stage held a record for lack of a window,
       including the cycle in which a split record's close is broadcast
   * - 0x050
     - ``REVISION``
     - RO
     - see below
     - ``REV`` (bits 7:0) is the RTL revision: 0x00 for the base, 0x01 for
       the final RTL drop. ``ECO`` (bits 15:8) is the metal ECO level on the
       base layers. ``LAYERS`` (bits 23:16) is the base-layer release, its
       major number in bits 23:20 and its minor number in bits 19:16. Bits
       31:24 are zero.

The counters count in the core domain, are 32 bits wide and wrap. A window
that fills on a record that also has ``flush`` counts as closed on full. The
counter registers read the last snapshot, never the live counts.

A snapshot copies every counter at one ``core_clk`` edge into the registers
above. A clear sets every counter to zero at one ``core_clk`` edge. Writing
``CONTROL`` starts each requested operation unless that operation is in
progress, and its request is then ignored. A snapshot and a clear from
different writes may act in either order. The busy bit rises in the
cycle after the write and falls when the operation is complete. Software polls
``STATUS``. While a snapshot is in progress the counter registers keep the
previous snapshot, and they take the new one at the edge at which its busy bit
falls. Snapshot and clear requested by one write act at the same
edge, so the snapshot holds the counts just before the clear.

No register access waits on the core domain, and none changes core-domain
state except through these two requests.

``REVISION`` reads as follows on each part:

.. list-table::
   :header-rows: 1

   * - Part
     - ``REVISION``
   * - base, releases 1.0 to 1.2
     - 0x00000000
   * - drop, releases 1.0 to 1.2
     - 0x00000000
   * - drop after metal ECO 1, release 1.3
     - 0x00000101
   * - base, releases 1.4 and 1.4.1
     - 0x00140000
   * - drop, releases 1.4 and 1.4.1
     - 0x00140001

A part that reads zero has no ``REVISION`` register, as at any unlisted
address. A later metal ECO on the 1.4 base layers raises ``ECO`` and keeps
``LAYERS``. Like ``ID``, ``REVISION`` reads zero when the address phase of
the read falls while ``hresetn`` is low, and ``core_rst_n`` does not affect
it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` low
     - every ``rastN_valid`` and ``prim_credit`` is low from the fifth
       ``core_clk`` edge after the fall on; both windows of every slice empty, queued
       primitives are dropped, the scissor is the whole screen, state counts
       and counters are zero. The last snapshot and every register of the AHB
       side keep their values. ``STATUS`` bit 2 is set while the core domain
       is in reset.
   * - ``core_rst_n`` rises
     - after the core domain leaves reset, ``CREDIT_POOL`` credits are granted
       by ``prim_credit`` pulses, and traffic starts afresh
   * - ``hresetn`` low
     - every register of the AHB side returns to its reset value, and a
       request in progress is abandoned. The core domain is not disturbed: no
       counter is cleared and no traffic is affected.
   * - ``hresetn`` rises
     - the first transfer is taken in the first cycle after the rise

Requests wait six ``hclk`` cycles after ``hresetn`` rises, so that an
acknowledge of an abandoned request that is still in a synchronizer has
reached the second stage before a new request leaves, and is not taken for
the new one's. Cycles are counted from the ``hclk`` edge that takes the
address phase of the ``CONTROL`` write. A write taken at the first edge that
samples ``hresetn`` high completes, with its busy bit low, within 18 cycles
when no earlier request is still in progress. Its request leaves for the core
at edge 6, when the wait ends. The core answers within five ``core_clk``
cycles, which allows its first synchronizer stage to take the request one edge
late, and at 850 MHz these are 5.9 ns, less than three ``hclk`` cycles. The
``hclk`` side takes the acknowledge at the next edge or one edge later, passes
it through the second stage and drops the request at edge 12. The fall returns
the same way in five cycles and reaches the second stage at edge 17, and busy
falls at edge 18 with the copy of the snapshot. A write taken after the wait
sends its request at edge 1 and completes within 13 cycles. For another
``core_clk`` the counts are 14 + 2F and 9 + 2F, where F is the number of whole
``hclk`` periods in five ``core_clk`` periods, so 18 and 13 hold for any
``core_clk`` period below 1.5 ns. ``core_clk`` must have a period below
2.5 ns (one ``hclk`` period), so that an abandoned acknowledge reaches the
second stage within the wait. ``core_clk`` must run, but the core domain
may be in reset, since the core's side of the handshake has no reset. Where
each synchronizer takes a level at the first edge after it changes, as in
simulation, the counts are 14 and 9.

A request that meets a reset of either domain ends with a defined result and
never repeats or tears:

* An ``hresetn`` that abandons a snapshot may or may not let the core take
  it, and the counter registers read zero afterwards. An abandoned clear may
  or may not clear the counters. ``STATUS`` reads idle after ``hresetn``, and
  a ``CONTROL`` write is taken. Its request leaves when the wait is over and
  the acknowledge of the abandoned request, if one rose, has fallen.
* A core reset during a snapshot or clear lets the operation complete. A
  snapshot taken while the core domain is in reset holds zeros. A core reset
  never starts an operation and never changes the snapshot.

Register accesses during a core reset complete at once, with the values above.

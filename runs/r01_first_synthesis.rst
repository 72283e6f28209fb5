First synthesis and the window depth
====================================

Run synth-1 synthesized both levels at SS with ``WINDOW_DEPTH`` at its planned
56, the slices as black boxes in the top. Run synth-2 repeated it after the two
changes below.

.. list-table::
   :header-rows: 1

   * - Figure
     - synth-1 slice
     - synth-2 slice
     - synth-1 top
     - synth-2 top
   * - ``WINDOW_DEPTH``
     - 56
     - 64
     - 56
     - 64
   * - Standard cells
     - 13,403
     - 13,986
     - 21,275
     - 21,246
   * - Registers
     - 4,693
     - 5,025
     - 9,787
     - 9,787
   * - Cell area (um2)
     - 2,249
     - 2,409
     - 3,869
     - 3,865
   * - SLVT share
     - 1.6%
     - 1.4%
     - 1.2%
     - 0.2%
   * - Worst setup slack, synthesis estimate (ps)
     - -406.5
     - +33.8
     - -5.3
     - +3.9

Window depth
------------

The slice's estimate is 21,000 cells, and depth moves size the most. A
synthesis of the first slice RTL by flags counted 11,247 cells at depth 40,
12,949 at 56 and 13,846 at 64, so every legal depth falls short and 64 comes
nearest. ``WINDOW_DEPTH`` is 64 from synth-2 on, and the test cases were
generated again for it. The whole design is then about 8 x 14,000 + 21,000 =
133,000 synthesized cells against the estimate of 184,000 placed cells. No
logic is added to reach the estimate. The top is over its estimate of 16,000
because each east stage holds five records of 140 bits.

Slice reset
-----------

The worst slice path in synth-1 was the ``rst_n`` port, with its 500 ps
input budget, driving 4,700 flops and 192 clock gate enables:

.. code-block:: text

   Endpoint u_ranges.g_window[1].g_entry[15].first_row[0]$_SDFF_PP0_/D, slack -406.5326
   Startpoint rst_n, rising edge of core_clk
     554.9953  1450.1226 ^    112    92.8168  1032.9510  _16492_/B -> Y (NOR2x1_ASAP7_75t_L) _07955_

Every slice port is to be registered inside the slice, so ``rst_n`` now passes
a register in one copy for each of the slice's ten units. The slice's reset
then ends one cycle later, which the top's credit grant already allows for.
In synth-2 the reset is no longer among the worst paths, and the worst is the
release FIFO's fill compare.

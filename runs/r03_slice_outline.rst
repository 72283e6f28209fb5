Slice outline
=============

The first slice outline, 109.998 x 72.090 um (1,997 sites by 259 rows), was
derived from the synthesized area at ``WINDOW_DEPTH`` 56 at 50% utilization.
Run place-2, the first at depth 64, reached 53.5% after the buffers of
placement repair, which left too little room for the final RTL drop.

The outline is sized instead so that the drop, which adds about 8% of logic,
reaches 54% after placement. With 2,909 um2 of placed cells and 1,124 um2 of
macros, the core needs (1.08 x 2,909 + 1,124) / 0.54 = 7,899 um2. At the fixed
width of 107.838 um that is 73.25 um, rounded up to 272 rows (73.44 um). The
die becomes 109.998 x 75.600 um, and the top, which follows the slice, 523.152
x 198.450 um, a ratio of 2.64.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2 (259 rows)
     - place-3 (272 rows)
   * - Slice utilization after placement
     - 53.5%
     - 51.0%
   * - Slice setup slack at SS (ps)
     - +180.9
     - +147.8
   * - Top die (um)
     - 523.152 x 191.430
     - 523.152 x 198.450
   * - Top setup slack at SS (ps)
     - +47.7
     - +111.5
   * - Global route overflow, slice and top
     - 0 and 0
     - 0 and 0

The worst slice path in place-3 is the release FIFO's fill compare
(``u_release.stored`` to ``pick_allowed``), 13 gates of logic. The worst top
path is the ``core_rst_n`` bound to the synchronizer of the east stage of port
7, 840 ps of repeaters from the south edge against its bound of 1,176 ps.
Timing is ideal-clock placement timing only. No clock tree, hold repair or
extraction has been run, and the outline is not frozen.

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

Kingfisher-BIN release 1.0
==========================

Release 1.0 delivers Kingfisher-BIN in two revisions, each as a top level,
``kingfisher_bin``, with eight copies of the hardened slice ``bin_slice``, in
ASAP7 at 850 MHz. Both revisions have the same outline, pins and placement
of slices and register files, so the GPU top can take either.

.. list-table::
   :header-rows: 1

   * - Revision
     - Content
     - Built by
   * - ``base``
     - Windows close on full, on ``flush`` and on every state change. The
       raster ports carry window records and primitive-tile pairs.
     - ``make``, from ``rtl/``
   * - ``drop``
     - The final RTL drop: windows span up to eight state changes, and tile
       runs carry state tokens (record kind 2). The token format awaits the
       approval of the driver team.
     - ``make REVISION=drop``, from ``rtl/`` patched by ``eco/drop``

Views
-----

``make handoff`` and ``make REVISION=drop handoff`` gather each level's GDS,
netlists with and without supply pins, LEF abstract, Liberty at SS, TT and
FF, SPEF per corner, SDC per mode, scan chain table and a manifest with
checksums and the commit. ``make check-handoff`` holds the abstracts to the
routed layouts and a set of boundary arcs to flat timing. The integration
notes are ``doc/handoff.rst``.

Figures
-------

Each figure comes from a whole sign-off run of the level, named in the
table, on the working build; ``runs/`` holds the records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base slice (signoff-8)
     - Base top (signoff-top-5)
     - Drop slice (signoff-drop-1)
     - Drop top (signoff-drop-top-1)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS after the wire length was recorded again
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack at SS
     - +93.1 ps
     - +92.7 ps
     - +90.9 ps
     - +122.9 ps
   * - Hold slack
     - +10.2 ps
     - +13.4 ps
     - +6.7 ps
     - +13.8 ps
   * - Static drop, worst rail
     - 0.32%
     - 0.94%
     - 0.32%
     - 0.95%
   * - Power at TT on the workload
     - 32.6 mW
     - 273.6 mW
     - 32.9 mW
     - 275.6 mW
   * - Utilization
     - 49.8%
     - 71.8%
     - 54.2%
     - 71.8%
   * - Placed cells
     - 17,278
     - 39,477
     - 19,443
     - 39,535

.. list-table::
   :header-rows: 1

   * - Project check
     - Base
     - Drop
   * - Flat timing, setup and hold at SS
     - +64.3 ps, +39.2 ps
     - +83.4 ps, +35.2 ps
   * - Flat timing, setup and hold at FF
     - +295.2 ps, +9.6 ps
     - +303.7 ps, +9.9 ps
   * - Static drop over both levels, VDD and VSS
     - 1.02%, 1.27%
     - 1.03%, 1.27%
   * - Acceptance to insertion, tile pick to east edge
     - 7 of 9, 5 of 10 cycles
     - 7 of 9, 5 of 10 cycles, 5 behind a token
   * - SLVT share
     - 0.35%
     - 0.53%
   * - Scan shift
     - 36 chains, 49,987 flops
     - 36 chains, 54,203 flops

Open
----

The top's global route after timing repair leaves 11 tracks of overflow in
the base and 6 in the drop, at the corners of ``u_slice3`` and ``u_slice7``
where the east stages of the western ports sit in the spine. The detailed
router clears them with no marker. The register file macro has a typical
timing view only and no layout, so every figure that rests on it is an
estimate.

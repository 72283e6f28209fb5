First whole sign-off of the top
===============================

Run signoff-top-1 judged ``kingfisher_bin`` whole on the routed top of
top-route-4 (commit 252f3de), with the slice's passing run signoff-2 as its
level below. It took 49 minutes with eight cores, most of it in the DRC
deck.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 65 s
   FAIL  crossings    1 of 2 items passed, 152 s
   FAIL  lvs          6 of 7 items passed, 772 s
           fail shorts: 56 shorts: _09699_ to _11185_ to _11192_ to _11217_, _09793_ to _09794_ to _09795_ to _09796_, ...
   FAIL  ir           0 of 2 items passed, 1163 s
           fail drop/VDD: 3.3157 % (at most 2.2), 23.2 mV at u_slice7 (441.975, 159.288)
           fail drop/VSS: 3.1491 % (at most 2.2), 22 mV at u_slice6 (320.007, 159.672)
   PASS  routing      6 of 6 items passed, 1198 s
   PASS  mutants      2 of 2 items passed, 1718 s
   FAIL  drc          3 of 15 items passed, 2922 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL kingfisher_bin (not signed off): 24 passed; failed: structure, crossings, ir, drc, lvs, record

Timing passed at every mode and corner (setup +40.8 ps, hold +5.7 ps), as did
gate simulation, equivalence, coverage, power (274.3 mW at TT with each slice
at its own 32.7 mW) and the levels check.

Structure and crossings
-----------------------

Both failed on entries the configuration lacked, not on the design. The
crossings were listed with their schemes and reasons, the constant
``hreadyout`` and ``hresp`` and the unread AHB bits with theirs, and a run of
those two checks alone then passed (7 of 7 each).

Shorts and DRC at the slice edges
---------------------------------

The 56 shorts join nets that reach neighbouring pins of one slice, for example
``out_data[5]`` to ``out_data[8]`` of ``u_slice0`` (``_09793_`` to
``_09796_``). The database's routing check passed, because the top's router
saw the slice as its abstract. The abstract closes M1 to M6 over the slice's
core only and leaves its 1.08 um margin open, which the top's global route
needed, but the slice routes its pin connections through that margin, on M2
and M3 and along M4 (for ``out_data[5]``, an M2 wire from x = 108.405 to
109.953 um against a core edge at 108.918 um). The top's wires then cross
them in the merged GDS. The 39 DRC markers beyond the stock classes lie at the
same slice edges. The fix is in the abstract, which must obstruct what the
slice draws in its margin, or in the slice, which must keep its wiring out of
the margin apart from the pin stubs. Neither was tried in this session.

IR drop
-------

The top's supplies were fed over its 24 pin shapes on M9, and the drop peaked
over the north-east slices. The specification asks for the top's sources to
be the GPU's bumps on M9 on a stated grid, and the grid above the slices has
not been designed for the 2.2% share yet.

The four misses stand in ``signoff/pending`` with these figures.

Sign-off of every level from a clean checkout
=============================================

``make signoff`` ran on a clean checkout of commit 6d8dc98 with an empty build
folder. It synthesized both levels, built the slice to GDS and its abstract,
built the top to GDS, ran the whole sign-off of the slice (signoff-7) and then
of the top (signoff-top-4), and the project's own checks. It took 74 minutes
with eight cores and ended with ``signoff: every level passed``.

.. code-block:: text

   SIGNOFF PASS bin_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS kingfisher_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: 8 passed, 0 failed
   25 passed, 0 failed
   37 passed, 0 failed
   signoff: every level passed

The two floorplan checks give 25 and 37 passes. The slice's DEF is the same,
byte for byte, as the one that the working build had made, and so is the
top's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bin_slice`` (signoff-7)
     - ``kingfisher_bin`` (signoff-top-4)
   * - Setup slack, SS
     - +93.1 ps
     - +76.7 ps
   * - Hold slack
     - +10.2 ps
     - +13.3 ps
   * - Static IR drop, worst rail
     - 0.32%
     - 1.95% (VSS, 13.7 mV), 1.89% on VDD
   * - Power at TT
     - 32.6 mW
     - 273.6 mW, 261.1 mW of it in the slices
   * - Utilization
     - 49.8%
     - 71.7%, slices included
   * - DRC markers beyond the stock classes
     - 0
     - 0
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 100%, 100%
     - 96.7%, 90%
   * - Placed cells
     - 17,278
     - 37,875

The project's own checks read: no unknown control output after either reset;
7 cycles from acceptance to insertion (bound 9) and 5 from pick to the east
edge (bound 10); scan shift through all 4 slice chains and all 36 top chains;
0.53% SLVT cells; 49.78% slice utilization; channels of 11.970 um, spine
45.024 um, aspect 2.58:1, and 15.1%, 26.2% and 18.0% of cells in the west
column, east column and spine; 2.215% and 2.276% of drop over both levels
against 3%. Flat timing of both levels reads setup +55.0 ps and hold +34.4 ps
at SS, and setup +278.5 ps and hold +10.0 ps at FF.

The new ``core_reset`` phase killed the slice's range array survivor: the
slice's draw now catches every mutant. The top's draw leaves the three
survivors that ``doc/verification.rst`` explains.

Top drop
--------

The top's drop is 1.95% of its 2.2% share. It lies at the slices' centre
nodes. Each slice's current enters at the middle of its fourteen M6 supply
pins, and the nearest M7 strap of each rail crosses those pins 3 um away
(x = 198.28 um for ``u_slice1``, whose centre is at 201.28 um), so each pin
carries about 2.6 mA over 3 um of M6:

.. code-block:: text

   M6,198.2800,164.1240,M6,201.2790,164.1240,2.627e-03

An M7 strap pair over each slice's centre column would take most of that
away. It is not built in this pass, because the top meets its share.

The power grid stage had estimated 0.58% with the same sources and slice
power. That estimate fed the solver the bump pieces as separate pins and read
a third of the sign-off's drop on the same database, so it was removed from
the flow, and only the sign-off's figure is quoted.

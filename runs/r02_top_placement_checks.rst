Top placement checks
====================

Run place-1 placed the top on its functional constraints and failed the
placement stage's own check, with 42 unconstrained endpoints:

* the 32 ``scan_out`` ports of the slices' chains, driven by the slices'
  ``scan_out`` pins, which are tied low until the chains are stitched and so
  have no arc in the slice's timing view,
* the first stage of the ten ``core_rst_n`` synchronizers, reached from a port
  that had a maximum delay but no input delay, and so no start point.

Timing was otherwise met, with +85.2 ps at SS.

The fix is in the constraints. ``core_rst_n`` gets an input delay of zero,
which gives the one-period bound a start point, and the slices' ``scan_out``
pins are held at zero by case analysis until the chains are stitched. Both
exceptions have their reasons in the SDC and in the constraints document.
In place-2 and place-3 the check passed with no unconstrained endpoint.

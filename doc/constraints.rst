Timing constraints
==================

Kingfisher-BIN is timed at two levels, the top ``kingfisher_bin`` and the
hardened slice ``bin_slice``, each in a functional mode and a scan shift mode.
Every level and mode has one SDC file in ``constraints/``, written in ps and fF.
Sign-off reads each file from the project's root in one session per mode and
corner. The layout flow reads the functional file of its level, and reads it
again after clock tree synthesis with ``::clock_tree_built`` set to 1.

.. list-table::
   :header-rows: 1

   * - Level
     - Functional mode
     - Scan shift mode
   * - ``kingfisher_bin``
     - ``kingfisher_bin.func.sdc``
     - ``kingfisher_bin.shift.sdc``
   * - ``bin_slice``
     - ``bin_slice.func.sdc``
     - ``bin_slice.shift.sdc``

The two files of a level differ only in the clock periods and in the value held
on ``scan_en``. Each file is complete in itself, because the flow writes the
slice's timing views from a copy of the functional file without its
``set_driving_cell`` line.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional period
     - Shift period
     - Levels
   * - ``core_clk``
     - port ``core_clk``
     - 1,176 ps (850 MHz), or 1,000 ps in the 1 GHz grade
     - 10,000 ps
     - both
   * - ``hclk``
     - port ``hclk``
     - 2,500 ps (400 MHz)
     - 10,000 ps
     - top

The two clocks are asynchronous in both modes. In the functional mode
``scan_en`` is held at 0 by case analysis, so the scan multiplexers pass their
functional data and every clock gate follows its enable. In the shift mode
``scan_en`` is held at 1, so only the chains are timed and every clock gate is
open. The flow may set ``::scan_en_free`` to 1 before it reads the functional
file. ``scan_en`` is then left free, and timing repair also sees the shift
paths.

After clock tree synthesis both clocks are propagated, and every port delay
counts from the mean clock arrival at the registers of its clock, as the
sign-off command's procedure ``at_mean_arrival`` gives it. Before the tree the
delays count from the ideal clock edge.

The hand-off's constraints are written from these files, one for each mode
and corner, and name in place of the procedure the clock pin of the register
that it picks at that corner (Kingfisher-BIN integration notes, Clocks and
modes).

Margins and derates
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Setup uncertainty, every clock
     - 35 ps
   * - Hold uncertainty, every clock
     - 8 ps
   * - Cell and net delays, early and late
     - 0.95 and 1.05
   * - ``fakeregfile_128x64`` cell delays, early and late
     - 0.90 and 1.10
   * - Driving cell of every input, clocks included
     - ``BUFx2_ASAP7_75t_L``
   * - Load on every output
     - 5 fF

The register file macro has only a typical view, so its delays take twice the
derate of the standard cells. The top holds no macro of its own.

Ports of the top
----------------

The budgets of the top are the specification's, the same for both directions
of each edge. The minimum delay of every port is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``prim_valid``, ``prim_data``, ``prim_credit``
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - ``rast0_valid`` to ``rast7_valid``, ``rast0_data`` to
       ``rast7_data``, ``rast0_ready`` to ``rast7_ready``
     - ``core_clk``
     - 590 ps
     - 590 ps
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     - 1,100 ps
     - 1,100 ps
   * - ``scan_in[34:0]``, ``scan_out[34:0]``, ``scan_en``
     - ``core_clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_in[35]``, ``scan_out[35]``, ``scan_en``
     - ``hclk``
     - 40% of the period
     - 40% of the period
   * - ``core_rst_n``
     - none
     - bounded, see Exceptions
     -

The functional budgets keep their values in the shift mode. The scan ports are
constrained in both modes. In the functional mode ``scan_out`` still carries
the last register of each chain, so it keeps an output delay and no endpoint is
left unconstrained. Chain 35 holds the top's ``hclk`` registers, so its ports
count from ``hclk``.

Ports of the slice
------------------

Every data port of ``bin_slice`` is registered inside the slice and again at
the top, so each boundary path runs from a register at one level over the
top's wires to a register at the other. The broadcast leaves registers in the
spine between the two rows of slices and reaches the west pins of the farthest
slice over about 400 um. A record on ``out_data`` leaves the slice's east pins
and travels up to about 450 um to its east output stage, and ``out_credit``
returns the same way. The split below is derived for the longer of the two,
450 um.

The figures come from a static timing run at SS with the derates above, on a
line of ``BUFx12f_ASAP7_75t_L`` repeaters every 75 um over M4 and M5 wire
(19.8 ohm/um and 0.18 fF/um, the platform's layer values), launched by
``SDFHx1_ASAP7_75t_L`` through a local ``BUFx4f_ASAP7_75t_L`` and captured by
``SDFHx1_ASAP7_75t_L`` behind a pin buffer and 20 um of wire. They are
estimates with ideal clocks. The skew between a top register and a slice
register is allowed 100 ps, which covers the top's tree balanced to the slice's
clock pin, the slice's own insertion delay and 5% of variation on each.

.. list-table:: Boundary path at 1,176 ps, 1,141 ps after setup uncertainty
   :header-rows: 1

   * - Part
     - Into the slice
     - Out of the slice
   * - Launch, clock to output and local driver
     - 96 ps (top)
     - 96 ps (slice)
   * - 450 um of repeated wire on the top
     - 222 ps (top)
     - 222 ps (top)
   * - Pin buffer and setup at the capturing register
     - 61 ps (slice)
     - 61 ps (top)
   * - Skew between the levels
     - 100 ps (top)
     - 100 ps (top)
   * - Time needed at the top
     - 418 ps
     - 383 ps
   * - Time needed in the slice
     - 61 ps
     - 96 ps
   * - Margin at the top with a budget of 750 ps
     - 332 ps
     - 367 ps
   * - Margin in the slice with a budget of 750 ps
     - 330 ps
     - 295 ps

One budget of 750 ps, written once for every data port, leaves each side
about 300 ps of margin in both directions. The slice keeps 391 ps from its
mean clock arrival to each boundary register.

The period comes from ``CORE_PERIOD`` (1,176 ps unless it is set), and the
budget is the period less the 426 ps that the slice keeps. At 1 GHz
(``make GRADE=1ghz``, 965 ps after setup uncertainty) that is 574 ps, so the
slice's margins stay 330 and 295 ps and the top keeps 156 and 191 ps over
what the estimate above needs. Every bound of one core period below, and the
scan ports' shares, follow the period too. At 1 GHz the slice's scan ports
take 750 ps against the estimate's 760 ps, and the top's own timing of the
whole path, which reads the real wire, decides them.

``rst_n`` takes the same budget. It comes from one register per slice at the
top (``slice_rst_n`` of the reset control) and is registered again inside the
slice before it fans out to the slice's units.

The scan ports of a slice connect straight to the top's south pins, with no
register between. Each slice scan port therefore sees the top's 40% plus the
top's wire and the skew between the levels, up to about 360 ps at 450 um. At
1,176 ps that is 830 ps, so the slice's scan ports take 75% of the period
(882 ps in the functional mode, 7,500 ps in the shift mode).

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``bcast_valid``, ``bcast_prim``, ``bcast_box``, ``bcast_flags``,
       ``slice_id``, ``rst_n``, ``out_credit``
     - 750 ps
     -
   * - ``window_free``, ``out_valid``, ``out_data``
     -
     - 750 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 75% of the period
     - 75% of the period

Every slice port counts from ``core_clk`` and has a minimum delay of 0.
``slice_id`` is tied at the top and takes the broadcast's budget. The same
absolute budgets hold in the shift mode. The slice's sign-off configuration
gives each budget the modes it holds in: the data ports one entry for
``func`` and one for ``shift``, the scan ports one for both, as the top's
configuration does. The drop's configurations keep the same budgets.

Exceptions
----------

Each exception has its reason written directly above it in the SDC.

.. list-table::
   :header-rows: 1

   * - Exception
     - Levels and modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - both levels, functional
     - Scan shift is off in functional operation.
   * - ``set_case_analysis 1`` on ``scan_en``
     - both levels, shift
     - Only the chains are timed while shifting.
   * - ``set_max_delay -ignore_clock_latency 1176`` from ``core_rst_n``
     - top, both modes
     - The pin may change at any time and feeds only the first stage of its
       two-flop synchronizer. One core period keeps that wire short.
   * - ``set_false_path -hold`` from ``core_rst_n``
     - top, both modes
     - An asynchronous pin has no hold relation to the clock.
   * - ``set_input_delay 0`` on ``core_rst_n``
     - top, both modes
     - The delay only gives the bound above a start point, so the
       synchronizer's first stage is not an unconstrained endpoint.
   * - ``set_max_delay -ignore_clock_latency 1176`` between ``hclk`` and
       ``core_clk``, each direction
     - top, both modes
     - The clocks are asynchronous. Requests and acknowledges cross as
       four-phase levels into two-flop synchronizers. The held snapshot leaves
       with its acknowledge's rise, and the ``hclk`` side copies it only after
       the acknowledge's fall has passed the synchronizer. The clear flag is
       set no later than its snapshot request, and the core takes it only
       after the request's rise has passed the synchronizer. One core period
       bounds every path of the crossing, so each word has settled before it
       is taken.
   * - ``set_false_path -hold`` between ``hclk`` and ``core_clk``, each
       direction
     - top, both modes
     - Asynchronous clocks have no hold relation.

No clock groups and no false path on setup are used, so every crossing keeps
its bound. The slice has no exception besides the case analysis, because its
only clock is ``core_clk`` and its reset is synchronous.

Scan paths in the functional mode
---------------------------------

The functional mode still times every path into a scan flop's SI pin against
the core period. In the kit's Liberty, each scan flop (``SDFHx1_ASAP7_75t_R``
to ``SDFHx4``, in every flavour at SS and FF) has three setup and three hold
checks on SI: one pair under ``D * SE``, one under ``!D * SE`` and one with no
condition. The constant 0 on ``scan_en`` reaches every SE pin through the
scan enable tree. It disables every check on SE and the two conditional pairs
on SI, whose conditions are then false. The pair with no condition has
nothing to evaluate and stays, and SI keeps the arrival of its chain link or
scan input port, so SI stays an endpoint. The checks on D, under
``!SE * SI`` and ``!SE * !SI``, stay too. On the routed 1 GHz slice, ``report_edges``
from CLK to SI lists the two conditional pairs as disabled by the constant
and the third as timed.

These slacks are pessimistic but safe. The same pins are timed in the shift
mode at 10,000 ps, and their hold check does not depend on the period. Since
the slice's scan ports take 75% of the period in both modes, the path from a
``scan_in`` port to the first flop of its chain is the slice's worst setup
path at both grades (``scan_in[3]`` to ``u_intake.intake_box[6]``, +41.8 ps
at 1 GHz in the base of release 1.1, run clean-1ghz, and +46.3 ps in
release 1.2, run clean-1.2-1ghz-base, whose worst functional path,
``u_compare.compare_select[12]`` to ``u_compare.next_hit[49]``, has
+92.3 ps).

A false path on the SI pins in the functional mode would be correct only
while ``scan_en`` is 0 at every flop, which the case analysis assumes and
nothing in the timing run proves. The project writes no false path without a
proof, so the pins stay timed. The worst functional path of each level is
therefore reported apart by ``make worst-paths`` (``checks/README.rst``).

Checks
------

The early sign-off run (lock, sdc, constrained and exceptions, in both modes)
was made on the synthesized netlist of each level and on the slice placed
through global placement, with the slice's budgets above and the top's
shift-mode budgets given as port entries of the sign-off configurations. It
passed on all three, and on the top again once the first timing view of the
placed slice existed. That view, from placement parasitics with ideal clocks,
asks 112 to 114 ps of setup at the broadcast pins, within the 391 ps that the
budget leaves the slice. It was written before ``rst_n`` was registered inside
the slice, and its figures are estimates. On the routed layouts, with the
trees propagated and extracted parasitics, sdc, constrained and exceptions
pass at both levels in both modes, the top timed by the routed slice's
views.

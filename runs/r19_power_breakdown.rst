Power breakdown of release 1.2
==============================

Sign-off reports the power of each level at TT, from the activity of the
locked testbench's workload (``+test=workload``) on the routed layout. Its
figures split the power into the clock network, the sequential cells, the
combinational cells and the macros. In its table of every leaf cell a
register file (``fakeregfile_128x64``) holds only the energy that its
Liberty gives each edge of ``rclk`` and ``wclk`` (1.345 pJ) and a leakage,
and sign-off adds 2.5 mW for each register file beside the table. At the
top each slice counts with the ``power_mw`` of its own report. The logic
power of a slice is its ``power_mw`` less 10 mW, and that of the block the
top's ``power_mw`` less 80 mW.

``checks/power_breakdown.py`` (``checks/README.rst``, Power breakdown)
splits that table by unit and by kind of cell, lists every clock gate with
the duty of its enable, and lists the flops on the free clock whose D
never or rarely toggles on the workload. This record gives its results on
the sign-off reports of release 1.2.

Runs
----

The script of commit b0d3b96 read the report folders of three sign-off
runs, with ``--macro-mw fakeregfile_128x64=2.5``, and at each top with the
slice's folder of the same revision and grade as ``--block bin_slice=``.
Its output is in ``build/breakdown/NAME`` of the working build.

.. list-table::
   :header-rows: 1

   * - Report folders
     - Sign-off run
   * - ``bin_slice``, ``kingfisher_bin``, ``bin_slice-drop``,
       ``kingfisher_bin-drop``
     - clean-1.2-850
   * - ``bin_slice_1ghz-drop``, ``kingfisher_bin_1ghz-drop``
     - clean-1.2-1ghz
   * - ``bin_slice_1ghz``, ``kingfisher_bin_1ghz``
     - clean-1.2-1ghz-base

All eight ended in ``POWER-BREAKDOWN PASS``. In each the table and the
assumed macro power equal ``power_mw`` to within 0.001%, the physical
cells draw 0 mW, and the trace from the clock ports reaches every flop's
clock pin. ``make power-breakdown`` was run once with
``POWER_REPORT_LEVEL`` pointed at the 850 MHz drop's folders and passed at
both levels. The folders of release 1.3 (``-eco1``) were not read.

Figures are in mW and rounded to 0.01 mW, so a column can differ from its
sum by 0.01 mW.

The slice
---------

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - 850 MHz, base
     - 850 MHz, drop
     - 1 GHz, base
     - 1 GHz, drop
   * - Register file clock pins
     - 18.30
     - 18.30
     - 21.52
     - 21.52
   * - Register files otherwise
     - 0.54
     - 0.54
     - 0.55
     - 0.55
   * - Clock tree
     - 1.10
     - 1.32
     - 1.35
     - 1.48
   * - Clock gates
     - 0.09
     - 0.08
     - 0.10
     - 0.11
   * - Flip-flop clock pins
     - 1.15
     - 1.18
     - 1.36
     - 1.39
   * - Flip-flops otherwise
     - 0.55
     - 0.55
     - 0.64
     - 0.64
   * - Hold buffers
     - 0.15
     - 0.15
     - 0.17
     - 0.19
   * - Other logic
     - 0.76
     - 0.80
     - 0.90
     - 0.94
   * - Physical
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Table (the logic power)
     - 22.65
     - 22.92
     - 26.59
     - 26.82
   * - Register files, assumed
     - 10.00
     - 10.00
     - 10.00
     - 10.00
   * - Sum
     - 32.65
     - 32.92
     - 36.59
     - 36.82

The sign-off's own figures of the same reports:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 850 MHz, base
     - 850 MHz, drop
     - 1 GHz, base
     - 1 GHz, drop
   * - ``power_mw``
     - 32.65
     - 32.92
     - 36.59
     - 36.82
   * - ``clock_power_mw``
     - 1.18
     - 1.40
     - 1.45
     - 1.59
   * - ``sequential_power_mw``
     - 1.70
     - 1.73
     - 2.00
     - 2.04
   * - ``combinational_power_mw``
     - 0.91
     - 0.95
     - 1.06
     - 1.12
   * - ``macro_power_mw``
     - 28.85
     - 28.85
     - 32.07
     - 32.07
   * - ``leakage_power_mw``
     - 0.52
     - 0.52
     - 0.52
     - 0.52
   * - ``internal_power_mw``
     - 20.69
     - 20.89
     - 24.39
     - 24.52
   * - ``switching_power_mw``
     - 1.43
     - 1.51
     - 1.68
     - 1.78
   * - Logic power (``power_mw`` less 10 mW)
     - 22.65
     - 22.92
     - 26.59
     - 26.82
   * - ``workload_ns``
     - 6757.913
     - 6757.913
     - 5787.913
     - 5787.913
   * - ``period_core_clk_ns``
     - 1.176
     - 1.176
     - 1.000
     - 1.000

The kinds add up to the sign-off's groups to 0.001 mW in every
configuration. The clock tree and the clock gates make
``clock_power_mw``, the two kinds of flop ``sequential_power_mw``, the
hold buffers and other logic ``combinational_power_mw``, and the register
files with their assumed 10 mW ``macro_power_mw``.

The register files' clock pins take 18.30 mW of the slice's 22.65 mW of
logic power at 850 MHz and 21.52 of 26.59 mW at 1 GHz. Both clock pins of
each register file are on one net of the free clock, behind a clock buffer
of their own, so each sees every edge of ``core_clk``. The rest of the
register files' rows is their leakage, 0.13 mW each, and 0.03 mW of
switching on their outputs. The drop adds 0.28 mW at 850 MHz. Of it
0.22 mW is clock tree, 0.07 mW under the entry gates of ``u_ranges``,
which gate the drop's 512 epoch flops, and 0.10 mW in the trunk.

The base at 850 MHz by unit and kind:

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - RF clock pins
     - RF otherwise
     - Clock tree
     - Clock gates
     - FF clock pins
     - FF otherwise
     - Hold buffers
     - Other logic
     - Table
   * - ``bin_slice``
     - 
     - 
     - 
     - 
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - ``u_bitmap``
     - 
     - 
     - 0.04
     - 0.03
     - 0.08
     - 0.02
     - 0.00
     - 0.04
     - 0.22
   * - ``u_compare``
     - 
     - 
     - 0.01
     - 
     - 0.13
     - 0.02
     - 0.00
     - 0.13
     - 0.29
   * - ``u_intake``
     - 
     - 
     - 0.09
     - 0.00
     - 0.20
     - 0.17
     - 0.03
     - 0.13
     - 0.63
   * - ``u_output``
     - 
     - 
     - 0.04
     - 0.00
     - 0.09
     - 0.04
     - 0.00
     - 0.13
     - 0.31
   * - ``u_payload``
     - 9.15
     - 0.29
     - 0.05
     - 
     - 0.00
     - 0.00
     - 0.05
     - 0.03
     - 9.58
   * - ``u_picker``
     - 
     - 
     - 
     - 
     - 0.09
     - 0.01
     - 0.00
     - 0.03
     - 0.12
   * - ``u_ranges``
     - 
     - 
     - 0.07
     - 0.05
     - 0.05
     - 0.16
     - 0.00
     - 0.10
     - 0.42
   * - ``u_release``
     - 9.15
     - 0.26
     - 0.14
     - 0.01
     - 0.21
     - 0.10
     - 0.07
     - 0.11
     - 10.04
   * - ``u_scanner``
     - 
     - 
     - 0.05
     - 
     - 0.23
     - 0.02
     - 0.00
     - 0.04
     - 0.33
   * - ``u_window``
     - 
     - 
     - 0.00
     - 0.00
     - 0.04
     - 0.00
     - 0.00
     - 0.00
     - 0.05
   * - flow, unattributed
     - 
     - 
     - 0.60
     - 
     - 
     - 
     - 
     - 0.00
     - 0.60
   * - spare cells
     - 
     - 
     - 
     - 
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 0.02
   * - synthesis, unattributed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 0.02
     - 0.02

A clock buffer takes the unit of the clock pins below it when they lie in
one unit. Any other cell whose name holds no unit (``_N_`` from synthesis,
``rebufferN``, ``holdN``, ``inputN``, ``outputN`` and others from the
layout flow) takes the unit that it drives, or else the unit that drives
it. In the base slice 10,141 cells took the unit that they drive, 571 the
unit that drives them and 880 neither. Unattributed are the trunk of the
clock tree (0.60 mW) and logic between units (0.02 mW). The ``bin_slice``
row holds the slice's own reset registers (``unit_rst_n``). The 16 spare
flops are clocked and draw 0.02 mW.

The table by unit for every configuration (the assumed 5 mW of the two
register files in each of ``u_payload`` and ``u_release`` left out):

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - 850 MHz, base
     - 850 MHz, drop
     - 1 GHz, base
     - 1 GHz, drop
   * - ``bin_slice``
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - ``u_bitmap``
     - 0.22
     - 0.25
     - 0.27
     - 0.28
   * - ``u_compare``
     - 0.29
     - 0.29
     - 0.36
     - 0.37
   * - ``u_intake``
     - 0.63
     - 0.64
     - 0.74
     - 0.75
   * - ``u_output``
     - 0.31
     - 0.32
     - 0.36
     - 0.39
   * - ``u_payload``
     - 9.58
     - 9.58
     - 11.21
     - 11.22
   * - ``u_picker``
     - 0.12
     - 0.16
     - 0.14
     - 0.20
   * - ``u_ranges``
     - 0.42
     - 0.50
     - 0.53
     - 0.55
   * - ``u_release``
     - 10.04
     - 10.05
     - 11.73
     - 11.78
   * - ``u_scanner``
     - 0.33
     - 0.32
     - 0.37
     - 0.40
   * - ``u_window``
     - 0.05
     - 0.06
     - 0.06
     - 0.07
   * - flow, unattributed
     - 0.60
     - 0.71
     - 0.74
     - 0.76
   * - spare cells
     - 0.02
     - 0.02
     - 0.02
     - 0.02
   * - synthesis, unattributed
     - 0.02
     - 0.03
     - 0.03
     - 0.03

The top
-------

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - 850 MHz, base
     - 850 MHz, drop
     - 1 GHz, base
     - 1 GHz, drop
   * - Clock tree
     - 2.68
     - 2.35
     - 2.53
     - 2.73
   * - Clock gates
     - 0.05
     - 0.05
     - 0.04
     - 0.05
   * - Flip-flop clock pins
     - 2.99
     - 3.04
     - 4.14
     - 4.21
   * - Flip-flops otherwise
     - 1.90
     - 1.87
     - 2.17
     - 2.33
   * - Hold buffers
     - 0.41
     - 0.44
     - 0.20
     - 0.27
   * - Other logic
     - 4.91
     - 4.86
     - 6.38
     - 6.21
   * - Physical
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Table (the logic power)
     - 12.94
     - 12.60
     - 15.45
     - 15.80
   * - Slices, assumed
     - 261.17
     - 263.40
     - 292.70
     - 294.60
   * - Sum
     - 274.12
     - 276.00
     - 308.15
     - 310.40

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 850 MHz, base
     - 850 MHz, drop
     - 1 GHz, base
     - 1 GHz, drop
   * - ``power_mw``
     - 274.12
     - 276.00
     - 308.15
     - 310.40
   * - ``clock_power_mw``
     - 2.74
     - 2.40
     - 2.57
     - 2.78
   * - ``sequential_power_mw``
     - 4.88
     - 4.90
     - 6.31
     - 6.54
   * - ``combinational_power_mw``
     - 5.32
     - 5.30
     - 6.58
     - 6.49
   * - ``macro_power_mw``
     - 261.17
     - 263.40
     - 292.70
     - 294.60
   * - ``leakage_power_mw``
     - 0.02
     - 0.03
     - 0.07
     - 0.05
   * - ``internal_power_mw``
     - 7.03
     - 6.84
     - 8.37
     - 8.68
   * - ``switching_power_mw``
     - 5.90
     - 5.73
     - 7.01
     - 7.07
   * - Logic power (``power_mw`` less 80 mW)
     - 194.12
     - 196.00
     - 228.15
     - 230.40
   * - ``workload_ns``
     - 6757.913
     - 6757.913
     - 5787.913
     - 5787.913
   * - ``period_core_clk_ns``
     - 1.176
     - 1.176
     - 1.000
     - 1.000

Other logic at the top is mostly the layout flow's buffers on long nets.
The ``rebufferN`` cells draw 2.98, 2.99, 3.82 and 3.63 mW in the four
configurations, synthesis's ``_N_`` cells 1.41, 1.31, 1.90 and 2.01 mW,
and the ``outputN`` port buffers 0.38 to 0.49 mW. The table by unit:

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - 850 MHz, base
     - 850 MHz, drop
     - 1 GHz, base
     - 1 GHz, drop
   * - ``g_east[0]``
     - 1.25
     - 1.32
     - 1.62
     - 1.58
   * - ``g_east[1]``
     - 1.03
     - 0.99
     - 1.25
     - 1.30
   * - ``g_east[2]``
     - 0.79
     - 0.79
     - 0.97
     - 0.95
   * - ``g_east[3]``
     - 0.60
     - 0.60
     - 0.71
     - 0.68
   * - ``g_east[4]``
     - 1.10
     - 1.09
     - 1.38
     - 1.38
   * - ``g_east[5]``
     - 0.97
     - 0.94
     - 1.19
     - 1.28
   * - ``g_east[6]``
     - 0.80
     - 0.79
     - 0.98
     - 0.99
   * - ``g_east[7]``
     - 0.59
     - 0.59
     - 0.72
     - 0.69
   * - ``u_box``
     - 0.39
     - 0.39
     - 0.44
     - 0.46
   * - ``u_counters``
     - 0.82
     - 0.65
     - 0.76
     - 0.76
   * - ``u_intake``
     - 1.03
     - 1.05
     - 1.12
     - 1.20
   * - ``u_issue``
     - 2.49
     - 2.49
     - 2.89
     - 2.94
   * - ``u_regfile``
     - 0.03
     - 0.02
     - 0.02
     - 0.02
   * - ``u_reset``
     - 0.01
     - 0.01
     - 0.02
     - 0.02
   * - ``u_slice0``
     - 0.02
     - 0.03
     - 0.00
     - 0.02
   * - ``u_slice1``
     - 0.03
     - 0.02
     - 0.03
     - 0.03
   * - ``u_slice2``
     - 0.02
     - 0.03
     - 0.04
     - 0.03
   * - ``u_slice3``
     - 0.02
     - 0.02
     - 0.02
     - 0.01
   * - ``u_slice4``
     - 0.02
     - 0.03
     - 0.01
     - 0.02
   * - ``u_slice5``
     - 0.04
     - 0.02
     - 0.04
     - 0.04
   * - ``u_slice6``
     - 0.03
     - 0.05
     - 0.04
     - 0.03
   * - ``u_slice7``
     - 0.02
     - 0.02
     - 0.02
     - 0.02
   * - flow, unattributed
     - 0.79
     - 0.61
     - 1.04
     - 1.19
   * - spare cells
     - 0.05
     - 0.04
     - 0.05
     - 0.04
   * - synthesis, unattributed
     - 0.00
     - 0.00
     - 0.11
     - 0.11

A ``u_sliceN`` row holds the cells that the netlist places at that slice's
pins, such as tie cells and the last buffers of the broadcast, and not the
slice, which counts with its own report. The 100 buffers of the base
top's broadcast that feed several slices (0.10 mW) take the unit that
drives them, ``u_issue``.

Clock gates
-----------

Every clock gate of both levels is an ``ICGx1``. A flop is behind a gate
when the trace from the clock port to its clock pin passes a gate, through
clock buffers, and on the free clock otherwise. Power is that of the flops' whole rows, with the part at their
clock pins given in ``power_breakdown.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Flops behind a gate
     - Free flops
     - Free, D never toggles
     - Free, D toggles in under 1% of cycles
     - Power of those free flops
   * - slice, 850 MHz, base
     - 208
     - 4,394, 1.01 mW
     - 631, 0.67 mW
     - 50
     - 226
     - 0.28
   * - slice, 850 MHz, drop
     - 208
     - 4,906, 1.02 mW
     - 642, 0.69 mW
     - 61
     - 226
     - 0.29
   * - slice, 1 GHz, base
     - 208
     - 4,394, 1.19 mW
     - 631, 0.79 mW
     - 50
     - 226
     - 0.32
   * - slice, 1 GHz, drop
     - 208
     - 4,906, 1.21 mW
     - 642, 0.81 mW
     - 61
     - 226
     - 0.34
   * - top, 850 MHz, base
     - 62
     - 9,053, 4.09 mW
     - 734, 0.76 mW
     - 375
     - 192
     - 0.56
   * - top, 850 MHz, drop
     - 62
     - 9,053, 4.08 mW
     - 766, 0.79 mW
     - 407
     - 192
     - 0.59
   * - top, 1 GHz, base
     - 54
     - 7,933, 3.40 mW
     - 1,891, 2.86 mW
     - 477
     - 252
     - 0.87
   * - top, 1 GHz, drop
     - 54
     - 7,933, 3.43 mW
     - 1,923, 3.07 mW
     - 509
     - 252
     - 0.91

The free clock also drives the register files' 8 clock pins in each slice
and the slices' 8 ``core_clk`` pins at the top, and 16 spare flops in the
slice and 36 at the top, which are left out of the table. At the 1 GHz
top each east stage's output register (``held_data``, 140 flops) holds by
a mux on the free clock (``doc/plan.rst``, East stage and counters at
1 GHz), so 1,120 flops that are gated at 850 MHz are free.

The duty of a gate's ``ENA`` pin is the share of the workload with the
enable high, and stands for the share of cycles in which the gate passes
the clock. The drop's duties are the base's at each grade. By unit, with
the mean weighted by the flops behind each gate:

.. list-table:: Slice
   :header-rows: 1

   * - Unit
     - Gates
     - Flops behind them
     - Duty at 850 MHz
     - Mean at 850 MHz
     - Mean at 1 GHz
   * - ``u_bitmap``
     - 64
     - 1,024
     - 0.0203 to 0.0278
     - 0.0247
     - 0.0266
   * - ``u_intake``
     - 3
     - 438
     - 0.3309 to 0.5554
     - 0.4820
     - 0.4806
   * - ``u_output``
     - 1
     - 140
     - 0.6492
     - 0.6492
     - 0.6466
   * - ``u_ranges``
     - 128
     - 2,432, 2,944 in the drop
     - 0.0203 to 0.0208
     - 0.0206
     - 0.0225
   * - ``u_release``
     - 10
     - 328
     - 0.0807 to 0.6492
     - 0.5244
     - 0.5227
   * - ``u_window``
     - 2
     - 32
     - 0.0180 to 0.0182
     - 0.0181
     - 0.0200

.. list-table:: Top
   :header-rows: 1

   * - Unit
     - Gates
     - Flops behind them
     - Duty at 850 MHz
     - Mean at 850 MHz
     - Mean at 1 GHz
   * - ``g_east[0]`` to ``g_east[7]``, each
     - 5, 4 at 1 GHz
     - 700, 560 at 1 GHz
     - 0.0153 to 0.6667
     - 0.2671 to 0.2759
     - 0.1735 to 0.1790
   * - ``u_box``
     - 2
     - 183
     - 0.0153 to 0.5551
     - 0.4106
     - 0.4097
   * - ``u_counters``
     - 1
     - 416
     - 0.0003
     - 0.0003
     - 0.0003
   * - ``u_intake``
     - 13
     - 1,664
     - 0.0602 to 0.5551
     - 0.0984
     - 0.0997
   * - ``u_issue``
     - 5
     - 774
     - 0.5551 to 0.8261
     - 0.7722
     - 0.7687
   * - ``u_regfile``
     - 1
     - 416
     - 0.0029
     - 0.0029
     - 0.0033

In each east stage the gate of buffer entry 0 and that of the output
register pass the clock in about 65% of the workload, and those of entries
1 to 3 in 1.5%. ``u_counters``' gate is that of the held snapshot, and
``u_regfile``'s that of its copy, on ``hclk``.

Free registers whose D rarely toggles
-------------------------------------

A free flop whose D pin never toggles on the workload, or toggles in fewer
than 1% of its clock's cycles, holds its value almost always. The base at
850 MHz has these groups of three or more such flops, by register name
stem (``[*]`` stands for every index of a generate loop), with the power
of those flops:

.. list-table:: Slice, 850 MHz, base
   :header-rows: 1

   * - Register
     - Free flops
     - D never toggles
     - D rarely toggles
     - Power (mW)
   * - ``u_bitmap.g_window[*].g_row[*].occupied``
     - 64
     - 0
     - 64
     - 0.061
   * - ``u_compare.compare_row``
     - 20
     - 0
     - 4
     - 0.004
   * - ``u_compare.compare_select``
     - 16
     - 0
     - 16
     - 0.016
   * - ``u_intake.slice_number``
     - 3
     - 3
     - 0
     - 0.003
   * - ``u_release.in_flight``
     - 8
     - 6
     - 1
     - 0.007
   * - ``u_release.read_pointer``
     - 7
     - 7
     - 0
     - 0.007
   * - ``u_release.stored``
     - 8
     - 8
     - 0
     - 0.008
   * - ``u_release.write_pointer``
     - 7
     - 7
     - 0
     - 0.007
   * - ``u_scanner.queue_header``
     - 4
     - 0
     - 4
     - 0.004
   * - ``u_scanner.queue_row``
     - 20
     - 0
     - 4
     - 0.004
   * - ``u_scanner.queue_window``
     - 4
     - 0
     - 4
     - 0.004
   * - ``u_scanner.queue_window_last``
     - 4
     - 0
     - 4
     - 0.004
   * - ``u_scanner.row_bits``
     - 48
     - 0
     - 3
     - 0.003
   * - ``u_scanner.row_first``
     - 3
     - 0
     - 3
     - 0.003
   * - ``u_scanner.row_index``
     - 15
     - 0
     - 3
     - 0.003
   * - ``u_scanner.row_last``
     - 3
     - 0
     - 3
     - 0.003
   * - ``u_scanner.row_window``
     - 3
     - 0
     - 3
     - 0.003
   * - ``u_scanner.select_line``
     - 64
     - 0
     - 64
     - 0.067
   * - ``u_window.state_count``
     - 16
     - 16
     - 0
     - 0.016
   * - ``unit_rst_n``
     - 10
     - 0
     - 10
     - 0.010

The other 37 stems hold one or two such flops each, 39 flops and
0.038 mW in all. In the drop, ``u_window.fill_changes`` (4 flops) and
``u_window.insert_epoch`` (4) never toggle as well.

.. list-table:: Top, 850 MHz, base
   :header-rows: 1

   * - Register
     - Free flops
     - D never toggles
     - D rarely toggles
     - Power (mW)
   * - ``g_east[N].u_east.buffer_count``, each of 8
     - 3
     - 3
     - 0
     - 0.003
   * - ``u_counters.close_flush_sum``
     - 4
     - 3
     - 1
     - 0.004
   * - ``u_counters.close_full_sum``
     - 4
     - 2
     - 1
     - 0.003
   * - ``u_counters.close_state_sum``
     - 4
     - 4
     - 0
     - 0.004
   * - ``u_counters.counts``
     - 416
     - 289
     - 67
     - 0.362
   * - ``u_intake.grant_left``
     - 4
     - 0
     - 4
     - 0.004
   * - ``u_intake.return_delay``
     - 3
     - 0
     - 3
     - 0.003
   * - ``u_issue.bcast_valid``
     - 4
     - 0
     - 4
     - 0.004
   * - ``u_issue.close_flush_event``
     - 8
     - 0
     - 8
     - 0.008
   * - ``u_issue.close_full_event``
     - 8
     - 0
     - 4
     - 0.004
   * - ``u_issue.close_state_event``
     - 8
     - 8
     - 0
     - 0.008
   * - ``u_issue.closed_count[*]``
     - 16
     - 0
     - 8
     - 0.008
   * - ``u_issue.open_count[*]``
     - 48
     - 0
     - 4
     - 0.004
   * - ``u_regfile.read_counter``
     - 13
     - 0
     - 13
     - 0.006
   * - ``u_regfile.settle``
     - 3
     - 0
     - 3
     - 0.002
   * - ``u_reset.slice_rst_n``
     - 8
     - 0
     - 8
     - 0.008

The other 91 stems hold one or two such flops each, 109 flops and
0.104 mW in all. In the drop, ``u_issue.open_changes[*]`` (32 flops)
never toggles as well. At 1 GHz the counters' 416 flops are split into
``count_low``, ``count_middle`` and ``count_high``, of which 289 never
toggle and 67 rarely, as at 850 MHz (0.42 mW), and 14 to 17 flops of each
east stage's free ``held_data`` never or rarely toggle.

What the figures rest on
------------------------

The register files' figures are the Liberty's clock energy, a leakage and
the assumed 2.5 mW, and not a measurement of the register file. The
activity comes from a run without cell delays, so glitch power is not in
any figure. The split of a flop between its clock pin and the rest is an
estimate from the Liberty at a slew of 40 ps, and not from each pin's own
slew. It came out above the flop's whole internal power in 1 to 13 flops
of each slice and 370 to 456 of each top, by 0.004 mW at most in all, and
those flops were cut to their internal power. The rarity of a D pin is
that of the workload alone, and no other test of the testbench was read.
The units of cells without one in their name follow the netlist as above
and were not checked against the RTL.

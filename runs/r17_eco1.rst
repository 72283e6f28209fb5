ECO 1: the REVISION register in metal
=====================================

Release 1.3 adds the read-only register ``REVISION`` at 0x050 to the drop
(``eco/eco1/ahb_regfile.patch``). It is made as a metal-only change of
release 1.2's routed drop top, from the spare cells of the register file's
six groups, and the slices are not touched. ``make REVISION=drop-eco1
final-kingfisher_bin`` makes the layout: ``flow/eco.mk`` remakes the drop
where needed, links ``build/drop-eco1/bin_slice`` to the drop's slice,
synthesizes the patched RTL and runs the ECO stage on
``build/drop/kingfisher_bin/6_final.odb``.

Every figure below is from the 850 MHz drop top routed with spares on the
working build at 20:29 (``build/drop/kingfisher_bin``), and the change at
commit a3de76f.

Netlist change
--------------

The patch adds the flag ``read_revision``, set on a read of word 0x014 with
the synchronous reset of the other read flags, and ORs it into ``hrdata``
bits 0 and 8. Its decode has 15 literals: ``hresetn``, ``hsel``,
``htrans[1]`` and ``hready`` high, ``hwrite`` low, and ``haddr[11:2]`` equal
to 0x014. ``flow/eco1.tcl`` finds each literal on a net behind the port's
input buffer, through buffers and inverters, where its reroute is shortest,
and takes an inverted net where that is nearer:

.. list-table::
   :header-rows: 1

   * - Literal
     - Net
     - Polarity of the net
   * - ``hresetn`` = 1
     - ``net28259``
     - as the port
   * - ``hsel``, ``htrans[1]``, ``hready`` = 1
     - ``net16780``, ``net16781``, ``net16779``
     - as the port
   * - ``hwrite`` = 0
     - ``net1353``
     - as the port
   * - ``haddr[2]``, ``haddr[3]`` = 0
     - ``_12247_``, ``_12248_``
     - inverted
   * - ``haddr[4]``, ``haddr[6]`` = 1
     - ``_12269_``, ``_12262_``
     - inverted
   * - ``haddr[5]`` = 0
     - ``net1350``
     - as the port
   * - ``haddr[7]`` = 0
     - ``_12250_``
     - inverted
   * - ``haddr[8]`` to ``haddr[11]`` = 0
     - ``net16777``, ``net16778``, ``net16774``, ``net16775``
     - as the port

The decode is a tree of 14 two-input NAND and NOR gates and one inverter,
which the polarities of the literals leave, six cells deep. An OAI21 with
``A2`` left on its tie serves as a NAND2, an AOI21 with ``A1`` and ``A2``
paired as a NOR2. The spare flop ``spare_regfile_5_flop`` takes the decode
on ``D``. Its ``SI`` and its ``QN`` net, which runs on to the next flop of
its chain, stay as they were, so the chains are unchanged. The flop stores
``D`` and drives only ``QN``, so it holds the flag as the RTL does, and the
inverter ``spare_regfile_5_inv1`` on ``QN`` gives the flag back. Each read
data bit takes an AO22 with both input pairs joined, an OR of the old data
net and the flag, ahead of the bit's existing output buffer.

.. list-table::
   :header-rows: 1

   * - Use
     - Spare cells
   * - NAND2
     - ``spare_regfile_2_nand2``, ``_4_nand2``, ``_5_nand2``,
       ``_2_oai21``, ``_3_oai21``, ``_4_oai21``, ``_5_oai21``
   * - NOR2
     - ``spare_regfile_2_nor2``, ``_4_nor2``, ``_5_nor2``,
       ``_2_aoi21``, ``_3_aoi21``, ``_4_aoi21``, ``_5_aoi21``
   * - inverter in the decode
     - ``spare_regfile_4_inv3``
   * - flag register and its inverter
     - ``spare_regfile_5_flop``, ``spare_regfile_5_inv1``
   * - OR into ``hrdata[0]`` (``net11363`` before ``output17102``) and
       ``hrdata[8]`` (``net11589`` before ``output17132``)
     - ``spare_regfile_5_ao22``, ``spare_regfile_2_ao22``

Nineteen spare cells of groups 2 to 5 are used, and groups 0 and 1 are
left whole. The change cuts 45 connections, 43 from the tie nets of groups 2
to 5 and the ``A`` pins of the two output buffers, and makes 63. It
makes 18 nets (``eco1_decode_0`` to ``eco1_decode_14``,
``eco1_read_revision``, ``eco1_hrdata_0`` and ``eco1_hrdata_8``), adds pins
to 16 (the 15 literal nets and the flop's ``QN`` net) and takes pins from 6
(four tie nets and the two data nets). The stage's report,
``build/drop-eco1/kingfisher_bin/reports/eco.rpt``, lists every cell,
connection and net.

Routing
-------

The 40 changed nets lose their wires and are routed again whole, on M2 to
M5, in a scratch session from the patched DEF, in which every other net is
special with its old shapes as special boxes (``flow/eco_route.tcl``). The
router therefore moves no other wire, and no clock trunk.
``flow/eco_splice.py`` then puts the 40 nets' wiring into the patched DEF,
and the result is loaded as the revision's routed database, from which
``flow/finish.tcl`` writes ``6_final`` as for any level. The detailed router
ended with no violation after three rounds, and the spliced layout has no
wiring fault and no rule marker:

.. code-block:: text

   wire of the changed nets before 569.131 um
   wire of the changed nets after 732.531 um
   layers of their old wires: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   layers of their new wires: M1 M2 M3 M4 M5 V1 V2 V3 V4
   layers unchanged: V0 V7 M8 V8 M9 V9 Pad
   wiring faults 0, router rule markers 0

The new wires lie on M2 to M5, and their vias reach M1 only at the cells'
pins. Two of the nets routed again had wires higher up: ``net16778`` (the
buffered ``haddr[9]``, the only net that carries it) ran on an M7 trunk, and
``net11363``, the data net into ``hrdata[0]``'s buffer, had an M6 jog. Their
old shapes go, so M6, M7, V5 and V6 change too, and the frozen table of
``signoff/drop-eco1/kingfisher_bin.toml`` holds V0, V7, M8, V8, M9, V9 and
Pad. The new wire (163.4 um more than before) lies mostly on the long
vertical nets from the input buffers to the decode logic at the north
pins, which now also reach the spares.

.. image:: ../doc/images/kingfisher_bin_eco1.png
   :alt: the spare groups of the register file with the 40 changed nets
         highlighted

The picture (``make REVISION=drop-eco1 final-kingfisher_bin``, from
``flow/eco_picture.tcl``) shows the changed nets highlighted over the cells
about the used spares, with the west column's edge and ``u_slice4`` at the
right.

Before and after
----------------

Slack is in ps, from ``signoff run --only slack`` on the drop (before) and
on the ECO layout (after), and from ``make flat-timing`` of both. The worst
paths of either are core_clk paths that the change does not reach. The
last rows are the hclk paths that the change does reach, by flat timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 drop
     - ECO 1
   * - sign-off setup at SS (func)
     - +124.4
     - +124.5
   * - sign-off setup at FF (func)
     - +314.8
     - +314.8
   * - sign-off hold at SS
     - +40.5
     - +40.5
   * - sign-off hold at FF
     - +11.9
     - +11.9
   * - flat setup at SS and FF
     - +95.7, +324.1
     - +95.7, +324.1
   * - flat hold at SS and FF
     - +36.8, +9.9
     - +36.8, +9.9
   * - setup at SS into ``hrdata[0]``, ``hrdata[8]``
     - +708.9, +733.6
     - +660.4, +658.6
   * - hold at FF into ``hrdata[0]``, ``hrdata[8]``
     - +95.6, +98.3
     - +75.5, +82.4
   * - flag register ``D``, setup at SS and hold at FF
     - n/a
     - +1007.3, +42.3
   * - nets rerouted (sign-off ``frozen``)
     - n/a
     - 40
   * - cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
   * - wire length (um, the router's database)
     - 561,542.0
     - 561,705.4

Sign-off
--------

Runs with ``-j 4`` on the ECO layout, each with its own ``--out`` under
``build/so_eco/``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  rtl          6 of 6 items passed, 162 s
   PASS  frozen       11 of 11 items passed, 229 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 319 s
   PASS  slack        36 of 36 items passed, 785 s
   PASS  routing      6 of 6 items passed, 916 s

Of the project's checks of a changed top, ``make REVISION=drop-eco1
flat-timing`` met at both corners, and ``make REVISION=drop-eco1 handoff
check-handoff`` built the hand-off and passed its 10 checks (the abstract,
arcs within 0.9 ps of flat timing at SS and 0.6 ps at FF, and constraints
within 0 ps).

``equiv`` compares the layout with the synthesis of the patched RTL and
``rtl`` with the patched RTL itself, both with ``scan_en`` at 0, so the
spare flop is proved to hold ``read_revision``. ``frozen`` found no change
to the base layers, pins, pin order, outline or the held layers, and its
figures met the configuration's goals (no cell added or removed, 40 nets
rerouted).

Whole sign-off at 850 MHz
-------------------------

Run clean-1.3-850 was ``make REVISION=drop-eco1 signoff-revision
SIGNOFF_FLAGS=--record`` in the checkout of run clean-1.2-850, brought to
commit 7418fec. It made the ECO top again from that run's 1.2 drop, equal DEF
for DEF to the one above, and signed it off whole, with flat timing, the
floorplan check (60 of 60) and the hand-off (10 of 10), in 53 minutes:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 365 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  rtl          6 of 6 items passed, 257 s
   PASS  mutants      2 of 2 items passed, 1007 s
   PASS  lvs          7 of 7 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 1909 s
   SIGNOFF PASS kingfisher_bin-drop-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff drop-eco1: every level passed

The sign-off's figures are +124.5 ps of setup and +11.9 ps of hold, 0 cells
added, removed, resized or moved, 40 nets routed again, and 276.00 mW at TT,
as the 1.2 drop. The mutant draw caught 29 of 30 and 19 of 20, and the
coverage of the locked and the added bench reached every line and branch.

The 1 GHz grade
---------------

``make GRADE=1ghz REVISION=drop-eco1 final-kingfisher_bin`` made the grade's
ECO top in ``build/1ghz/drop-eco1`` from the 1 GHz drop with spares (run
spares-1ghz). The script used 14 decode gates in 5 levels, the flop, the
inverter and the two ORs, cut 44 connections and made 61, and routed 40 nets
again with no wiring fault and no rule marker. A sign-off run with ``--only
structure,equiv,rtl,frozen,placement,slack,routing`` passed all seven, and
flat timing of the changed layout reads +18.8 ps of setup at SS and +8.6 ps
of hold at FF, against +18.9 and +8.6 ps for the grade's drop. The floorplan
check passed 60 of 60.

Run clean-1.2-1ghz then made the grade's ECO top again in the checkout of
clean-1.2-850 at 48221b7, from that run's 1 GHz drop, and signed it off
whole with flat timing, the floorplan check and the hand-off:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 544 s
   PASS  drc          3 of 3 items passed, 2228 s
   SIGNOFF PASS kingfisher_bin_1ghz-drop-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures are +17.0 ps of setup and +8.1 ps of hold, against +16.7 and
+8.1 ps for the grade's drop, with 0 cells added, removed, resized or moved
and 40 nets routed again.

Wires kept on nets that only gain pins
--------------------------------------

A first version kept the old wires of the 16 nets that only gain pins and
routed only a branch from the new pins to each net's nearest old pin. With
the old wire held as another net's metal, the router found no access point
on 2 of those pins (DRT-0073 on ``_32863_/B`` and ``_32864_/C``, AND3
inputs under the held wire's M2), and with it on the branch's own net it
kept no spacing to it, so the spliced layout had a V3 cut spacing fault
between the old and new vias of ``net16781``. The nets are routed again
whole instead.

Open and unchecked
------------------

- The floorplan check first failed one item, ``every spare input tied
  low``, on the spares that the ECO uses. It now counts a spare whose output
  reaches a load other than a scan input as taken, and reads 19 spares in use
  on this layout and none on the 1.2 drop, with 60 of 60 passed.
- ASAP7's LEF has no antenna rules, so ``check_antennas`` in the stage and
  the sign-off's ``antenna`` judge nothing. No diode can be added, and none
  was.
- The hand-off of the revision writes the slice's reference registers and
  logs through the link into the drop's slice folder.

Integration notes
=================

These notes are for the chip team that places four Como-RBF slices in a row
above the analog front end and adds their RF streams. The block's behaviour
at its ports is in :doc:`interface`; the processing, clocking and floorplan
are in :doc:`specification`.

The next section gives what release 1.2.1 changes for the chip. The figures
in the sections after it are release 1.2.1's, from run 016 (the layout of
commit ``cf1ec8a``, released as ``f92bc02``), with release 1.2's from run
015 (commit ``e930cb6``) beside them where the two differ. In the tree,
release 1.2 is signed off at the level ``como_rbf`` and release 1.2.1 at
``como_rbf_eco`` (specification, section *Metal-only changes*). Run 017
rebuilt both GDS files there unchanged, and the reports of its sign-off at
both levels and of its own checks hold the figures of runs 015 and 016. The
pins, pin order, outline and supply straps are the same in both releases,
which the sign-off's ``frozen`` check holds for 1.2.1 against 1.2. The
releases are described in the README. The pin tables and the clock figures
are written by scripts and are regenerated from the final layout by the
commands given with them.

Release 1.2.1
-------------

**Interface change.** ``rf_error`` has one more cause: a halfband output
*H* [*j*] (*j* = 0 to *N*) or an RF sample *j* rounded outside -32768 to
32767 and saturated. It sets the flag from cycle *t0* + 8 *j* + 23 for the
halfband and from *t0* + 8 *j* + 36 for the RF sample, the cycle in which
that sample is on ``rf_data`` (:doc:`interface`, section *Error flag*).
Nothing else changes at the ports: the RF samples themselves, every output's
timing, the packets and the pins are those of releases 1.1 and 1.2. A beam
sequencer that reads ``rf_error`` after every line now also sees a slice
that clipped.

**Views.** ``make views`` rebuilt every view from the release 1.2.1 layout
(run 016), and the views check passed all 73 of its items on them. They were
not compared arc by arc with release 1.2's views.

**Masks.** ``make mask-diff`` read release 1.2's and release 1.2.1's GDS
layer by layer (run 016):

.. list-table:: Layers that differ between release 1.2 and 1.2.1 (``make mask-diff``, run 016)
   :header-rows: 1

   * - layer
     - GDS layer
     - shapes in 1.2
     - shapes in 1.2.1
     - XOR area, um2
   * - Metal1.drawing
     - 8/0
     - 2,825,001
     - 2,825,008
     - 2.950
   * - Metal1.filler
     - 8/22
     - 46,962
     - 46,961
     - 63.000
   * - Metal2.drawing
     - 10/0
     - 1,555,984
     - 1,556,080
     - 170.786
   * - Metal2.filler
     - 10/22
     - 87,423
     - 87,399
     - 2751.500
   * - Via1.drawing
     - 19/0
     - 978,009
     - 978,027
     - 2.841
   * - Via2.drawing
     - 29/0
     - 574,214
     - 574,262
     - 7.091
   * - Metal3.drawing
     - 30/0
     - 736,462
     - 736,637
     - 399.384
   * - Metal3.filler
     - 30/22
     - 82,012
     - 81,949
     - 4140.562
   * - Via3.drawing
     - 49/0
     - 263,922
     - 263,987
     - 2.924
   * - Metal4.drawing
     - 50/0
     - 116,239
     - 116,405
     - 748.056
   * - Metal4.filler
     - 50/22
     - 122,300
     - 122,108
     - 5235.812
   * - Via4.drawing
     - 66/0
     - 119,411
     - 119,445
     - 1.588
   * - Metal5.drawing
     - 67/0
     - 31,367
     - 31,425
     - 203.679
   * - Metal5.filler
     - 67/22
     - 155,797
     - 155,757
     - 5666.531
   * - TopVia1.drawing
     - 125/0
     - 12,844
     - 12,846
     - 0.353
   * - TopMetal1.drawing
     - 126/0
     - 3,391
     - 3,394
     - 44.706

Every base layer (Activ, GatPoly, Cont, the implants and wells, the SRAM
marker and the cell boundaries), every pin and text layer, and TopMetal2
are unchanged.

**Spare cells.** The change used 18 of the 684 spare cells, all on the
spine: 14 in the clusters of its middle column from row 0 to row 3
(``spine_r0_c1`` to ``spine_r3_c1``), and one each in ``spine_r0_c2``,
``spine_r1_c2``, ``spine_r2_c0`` and ``spine_r2_c2``. It left 666
(``make spare-report``)::

    kind            spine  controllers   west banks   east banks     total
    nand2           36(8)        16(0)        20(0)        20(0)     92(8)
    nor2            36(2)        16(0)        20(0)        20(0)     92(2)
    inv             36(3)        16(0)        20(0)        20(0)     92(3)
    a21oi           18(1)         8(0)        20(0)        20(0)     66(1)
    o21ai           18(1)         8(0)        20(0)        20(0)     66(1)
    xor2            18(0)         8(0)        20(0)        20(0)     66(0)
    xnor2           18(0)         8(0)         0(0)         0(0)     26(0)
    mux2            18(0)         8(0)        20(0)        20(0)     66(0)
    buf1            18(0)         8(0)         0(0)         0(0)     26(0)
    buf4            18(3)         8(0)        20(0)        20(0)     66(3)
    dfrbp           18(0)         8(0)         0(0)         0(0)     26(0)
    spare cells 684, tie cells 224, clusters 66, used 18
    farthest point of the cell area from a cluster: 144.7 um at (1514, 13)

**Timing of the new logic.** Its worst setup path runs from the halfband's
partial sum to ``u_line.rf_error`` through four spare cells, with +0.159 ns
of slack at the slow corner by the layout tool's timer and +0.160 ns by the
sign-off's (run 016). It is the block's worst path in release 1.2.1
(release 1.2: +0.293 ns, run 015). Its worst hold path runs from
``u_bitstream.pin_valid`` to the same register, +0.306 ns at the fast corner.
The block's worst hold slack stays +0.050 ns, on paths that the change did
not touch.

**Spares left for a later change.** Each cluster holds one
``sg13g2_buf_4``; this change used those of ``spine_r3_c1``,
``spine_r2_c0`` and ``spine_r2_c2``, and every two-input NAND gate of the
middle column's rows 0 to 2. Every bank cluster and every spare flip-flop is
still free (design review, row E5).

Hand-off views
--------------

``make views`` builds the views from the final layout under
``build/flow/final`` and from the constraints, writes them to
``build/flow/views`` and then checks them. The final layout itself is built
by ``make final`` and ``make final_report``. In the tree these targets
build release 1.2. Release 1.2.1's views are built the same way in the
change's copy by ``make eco-signoff``, from
``build/eco/saturation_flag/build/flow/final`` into
``build/eco/saturation_flag/build/flow/views``, and its layout by ``make
eco-final``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - made from
   * - layout
     - ``como_rbf.gds``
     - the GDS of the final layout, with the kit's cell and SRAM layouts
   * - abstract
     - ``como_rbf.lef``
     - the final database; pins as placed, and every layer that the block
       uses blocked over the whole outline
   * - timing, slow and fast
     - ``como_rbf_slow.lib``, ``como_rbf_fast.lib``
     - a timing model of the final layout at each corner, in a session of
       its own with only that corner loaded, from the functional
       constraints without their driving cells. The model leaves
       ``scan_en`` free, so that the scan paths are in it too.
   * - netlist
     - ``como_rbf.v``
     - the final netlist, without fill cells
   * - parasitics, slow and fast
     - ``como_rbf_slow.spef``, ``como_rbf_fast.spef``
     - the extraction of the final layout with the wire capacitance scaled
       by 1.12 at the slow corner and by 0.88 at the fast corner
   * - constraints
     - ``como_rbf_func.sdc``, ``como_rbf_capture.sdc``,
       ``como_rbf_shift.sdc``
     - each mode's constraints in one file that reads nothing else, with the
       mean clock arrival of the layout at both corners written in as
       figures

The mode constraints of the views count the port budgets from the mean clock
arrival at the registers as a figure, 2.128 ns at the slow corner and
0.886 ns at the fast one in release 1.2.1 (run 016). Release 1.2's views
carry 2.127 ns at the slow corner and the same fast figure (run 015). The
project's own constraints count them from a register whose arrival is near
that mean, with its early and late arrival under the 5% derates, so they are
up to about 0.2 ns stricter at each end of a port path than the views'
constraints. The block's sign-off holds the stricter form.

The slow corner is 1.08 V and 125 C with maximum RC, the fast corner 1.32 V
and -40 C with minimum RC. The SRAM's fast view is characterized at -55 C,
and the fast timing view uses it. The mode constraints take the slow
corner's clock arrival unless ``::timing_corner`` is set to ``fast`` before
they are read.

The timing views time every port from the ``clk`` pin, so the block's
clock insertion delay is inside their arcs. The abstract blocks Metal1 to
TopMetal1 over the whole outline and leaves TopMetal2 free, so the chip
routes no signal over the block.

The sign-off of run 016 checked release 1.2.1's GDS by DRC and by LVS
against the layout database (the SRAM layouts as the kit's black boxes). It
ran the testbench on the final netlist and compared that netlist with the
synthesized one and with the RTL, with ``scan_en`` at 0 and the scan outputs
not compared. Of the 35,495 compare points against the RTL, 47 rest on
20,000 random cycles rather than a proof. It timed the layout in every mode
at the slow, typical and fast corners from an extraction of its own. Its
``frozen`` check found the ports, the cells and their places, the pins, the
outline and the layers above TopMetal1 as they are in release 1.2, with 49
nets routed again. The project's own checks then shifted every scan chain of
the final netlist, found no control output unknown after reset and compared
the GDS with release 1.2's layer by layer. Run 015 made the same checks on
release 1.2 but the ``frozen`` check and the mask comparison, with 45 of the
compare points on random cycles. Sign-off reads neither the abstract, the
timing views, the SPEF files nor the mode constraints of the views.

The views check (``scripts/check_views.py``, the last step of
``make views``) holds the abstract, the timing views, the netlist and the
mode constraints to one another and to the final DEF. It requires the
abstract to be a block of the die's size with the netlist's ports, every
signal pin in the pin window on the south edge, the supply straps of the
DEF and obstructions over Metal1 to TopMetal1 with nothing on TopMetal2. It
requires each timing view to carry the netlist's ports, the die's area, a
leakage figure, its own corner's voltage and temperature, setup and hold of
every input and clock-to-output of every output, all related to ``clk``,
and to meet every port budget of every mode from the mean clock arrival. It
requires each mode's constraints to read nothing from outside and to keep
the budgets of the project's constraints. Of the GDS and the SPEF files it
checks only that they are there and not empty. Before the check,
``make views`` reads the views back as the chip team would, each timing
view at its corner, the abstract beside the kit's cells and the netlist under
each mode's constraints, and stops at any warning or error.
``make views-fault`` shows the check failing on views with planted faults.

On release 1.2.1's views the check passed all 73 of its items, in the run
of record and again on the release commit ``f92bc02`` (run 016), as it did on
release 1.2's views (run 015). ``make views-fault`` on each release's
checkout saw it fail on each of six planted faults: a pin moved off the south
edge, a slow clock-to-output of 5 ns, a fast input hold of 1.5 ns, the slow
timing of one output in the fast view, a port missing from the fast view,
and a line the abstract reader does not know. The abstract and the timing
views read back into the layout tool with no warning.

Placement in the chip
---------------------

The die is 2388.96 by 1194.48 um with the long side south, and four slices
side by side take at least 9555.84 um. Every signal pin lies in one window at the
centre of the south edge, facing the summing spine below the row. Signals
and clocks inside the block use Metal1 to Metal5 and TopMetal1. TopMetal2
belongs to the chip grid, and the block has no wire on it.

Pins
----

Every signal pin is a Metal2 shape at the die's south edge. The tables below
give them from west to east and were generated by ``scripts/pin_table.py``
from release 1.2.1's final DEF, which the change's copy rebuilds byte for
byte as in run 016. Release 1.2's final DEF gives the same tables. A range
such as ``bs_data[0:3]`` lists its bits from west to east at the common
pitch. ``bs_data`` runs in the bank's element order, bit *c* carrying
element *c* of the slice, so that each row of four bits is the input of one
bank of the block (channels 4 *b* to 4 *b* + 3). West of ``clk`` lie the
scan ports of chains 0 to 3, the memory-test inputs and the bitstream. East
of it lie the reset, the command stream, the RF output, the memory-test read
data, the scan controls and the scan ports of chains 4 to 7.

The tables are regenerated from the final layout by::

    python3 scripts/pin_table.py --def build/eco/saturation_flag/build/flow/final/como_rbf.def --split bs_data=4 --update doc/integration.rst

.. pin tables generated by scripts/pin_table.py from build/eco/saturation_flag/build/flow/final/como_rbf.def (sha256 bf7de1e6427a)

.. list-table:: Signal pins from west to east, 0.20 by 0.80 um, at a pitch of 1.92 um
   :header-rows: 1
   :widths: 32 14 14 40

   * - pins
     - direction
     - layer
     - x of the pin centres (um)
   * - ``scan_in[0:3]``
     - in
     - Metal2
     - 1027.20 to 1032.96
   * - ``scan_out[0:3]``
     - out
     - Metal2
     - 1034.88 to 1040.64
   * - ``memtest_enable``
     - in
     - Metal2
     - 1042.56
   * - ``memtest_select[0:2]``
     - in
     - Metal2
     - 1044.48 to 1048.32
   * - ``memtest_address[0:7]``
     - in
     - Metal2
     - 1050.24 to 1063.68
   * - ``memtest_write``
     - in
     - Metal2
     - 1065.60
   * - ``memtest_read``
     - in
     - Metal2
     - 1067.52
   * - ``memtest_write_data[0:31]``
     - in
     - Metal2
     - 1069.44 to 1128.96
   * - ``bs_valid``
     - in
     - Metal2
     - 1130.88
   * - ``bs_data[0:3]``
     - in
     - Metal2
     - 1132.80 to 1138.56
   * - ``bs_data[4:7]``
     - in
     - Metal2
     - 1140.48 to 1146.24
   * - ``bs_data[8:11]``
     - in
     - Metal2
     - 1148.16 to 1153.92
   * - ``bs_data[12:15]``
     - in
     - Metal2
     - 1155.84 to 1161.60
   * - ``bs_data[16:19]``
     - in
     - Metal2
     - 1163.52 to 1169.28
   * - ``bs_data[20:23]``
     - in
     - Metal2
     - 1171.20 to 1176.96
   * - ``bs_data[24:27]``
     - in
     - Metal2
     - 1178.88 to 1184.64
   * - ``bs_data[28:31]``
     - in
     - Metal2
     - 1186.56 to 1192.32
   * - ``clk``
     - in
     - Metal2
     - 1194.24
   * - ``rst_n``
     - in
     - Metal2
     - 1196.16
   * - ``cmd_valid``
     - in
     - Metal2
     - 1198.08
   * - ``cmd_data[0:31]``
     - in
     - Metal2
     - 1200.00 to 1259.52
   * - ``cmd_ready``
     - out
     - Metal2
     - 1261.44
   * - ``rf_valid``
     - out
     - Metal2
     - 1263.36
   * - ``rf_first``
     - out
     - Metal2
     - 1265.28
   * - ``rf_data[0:15]``
     - out
     - Metal2
     - 1267.20 to 1296.00
   * - ``rf_error``
     - out
     - Metal2
     - 1297.92
   * - ``memtest_read_data[0:31]``
     - out
     - Metal2
     - 1299.84 to 1359.36
   * - ``test_mode``
     - in
     - Metal2
     - 1361.28
   * - ``scan_en``
     - in
     - Metal2
     - 1363.20
   * - ``scan_in[4:7]``
     - in
     - Metal2
     - 1365.12 to 1370.88
   * - ``scan_out[4:7]``
     - out
     - Metal2
     - 1372.80 to 1378.56

.. list-table:: Supply pins, straps from the south to the north core edge
   :header-rows: 1
   :widths: 10 14 10 22 10 10 24

   * - net
     - layer
     - straps
     - x of the centres (um)
     - pitch (um)
     - width (um)
     - y (um)
   * - ``VDD``
     - TopMetal1
     - 12
     - 117.18 to 2374.38
     - 205.20
     - 4.00
     - 11.12 to 1183.36
   * - ``VSS``
     - TopMetal1
     - 11
     - 219.78 to 2271.78
     - 205.20
     - 4.00
     - 10.71 to 1183.77

.. end of the pin tables

Power
-----

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS`` in the second
table above, which run over the full height of the core at a pitch of
205.20 um for each net, the two nets interleaved 102.60 um apart. Metal1
rails feed the cells and join the straps through via stacks, and Metal5
stripes join the SRAMs' supply pins to the straps. The chip's TopMetal2 grid,
whose straps run east to west across the block, joins it by vias onto the
straps only. It must join every strap of each net, since the block's drop
below was computed with each strap held at the supply over its whole
length.

Since the drops of the levels add, the chip's budget is shared out between
them:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - level
     - budget, share of the supply
     - measured
   * - chip, at the sign-off of the top
     - 5% on each rail
     -
   * - block, specification section *Power grid*
     - 3% on each rail
     - 0.13% (1.51 mV), sign-off of run 016, the same in run 015
   * - chip grid down to the block's straps
     - 2% with the block at its budget
     -

The block's drop was measured by the sign-off with the full-aperture
workload at the typical corner (1.2 V, 25 C), at which the slice draws
53.7 mW, macros included, in both releases. With the measured drop, the chip
grid may spend up to 4.87% over a slice.

The three power figures of a slice, from the routed netlist with its
extracted parasitics and the testbench's ``idle``, ``quarter`` (channels 12
to 19 open) and ``workload`` runs at 140 MHz, measured by
``scripts/power_ratio.py`` on release 1.2.1's layout in run 016. The slow
corner is the one of record:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - workload
     - slow, cells (mW)
     - slow, SRAMs (mW)
     - typical, cells (mW)
     - typical, SRAMs (mW)
   * - idle, clock running, no line
     - 1.38 (3.3%)
     - 0.005
     - 1.63 (3.2%)
     - 0.001
   * - 8 channels open
     - 18.22 (43.0%)
     - 1.50
     - 21.73 (42.9%)
     - 1.80
   * - full load, 32 channels
     - 42.35
     - 5.99
     - 50.66
     - 7.21

The percentages are of full-load cell power, against the limits of 15% idle
and 45% with 8 channels open. The slow figures are lower than the typical
ones because the supply is 1.08 V against 1.2 V. Glitch power is not
counted. Release 1.2's cell figures (run 015) are at most 0.006 mW lower,
with a full load of 42.34 mW at the slow corner and 50.65 mW at typical, and
its percentages and SRAM figures are the same.

Clock
-----

``clk`` is one domain at 140 MHz in operation and 25 MHz on the tester. The
block's tree starts at the ``clk`` pin, which drives one ``sg13g2_buf_16``.
The SRAM clocks hang on their bank gates through one buffer and arrive 0.76
to 0.83 ns ahead of the mean at the slow corner, as the read path and the
hold of the SRAM inputs want. The port budgets count from the mean arrival
at the block's registers, so the chip's tree must treat each slice's ``clk``
pin as a sink with that insertion delay, and balance it with the chip's
own registers like any other sink group.

Since release 1.1 the bank gate of a bank with an enabled channel stays open
from the line-start edge to the end of the drain, because the bank's line
register and partial sum are clocked below it (specification, section
*Clocking*). The SRAM clock pin of that bank hangs on the same gate, so it
toggles in every cycle of the line and the drain, with ``A_MEN`` low in the
cycles between the bank's accesses.

.. list-table:: Clock arrival after the edge at the ``clk`` pin, release 1.2.1 (run 016), with release 1.2's (run 015) in parentheses where it differs
   :header-rows: 1
   :widths: 52 24 24

   * - clock pins
     - slow corner (ns)
     - fast corner (ns)
   * - registers, earliest
     - 1.944
     - 0.802 (0.800)
   * - registers, latest
     - 2.221 (2.220)
     - 0.928
   * - registers, mean, from which the port budgets count
     - 2.128 (2.127)
     - 0.886
   * - SRAM ``A_CLK``, earliest and latest of the eight
     - 1.294 to 1.364 (1.294 to 1.363)
     - 0.557 to 0.574 (0.557 to 0.573)

The figures were measured by ``scripts/layout_figures.py`` over the 11,401
register clock pins and the eight SRAM clock pins, with the functional
constraints and the flow's extraction of the layout, its capacitance scaled
by 1.12 at the slow corner and by 0.88 at the fast one as sign-off scales it
(``como_rbf_slow.spef`` and ``como_rbf_fast.spef``). Each arrival lies
midway between its early and late arrival, as the port budgets take it,
which with the equal 5% derates is the arrival without derates. They are
regenerated with ``make layout-figures``, which writes
``build/checks/layout/layout_figures.txt`` (keys ``slow_register_mean_ns``
and the like), in the change's copy ``build/eco/saturation_flag`` for
release 1.2.1. The sign-off of run 016 put the mean at 2.128 ns at the slow
corner, with 0.277 ns of skew between registers, and that of run 015 at
2.127 ns with 0.276 ns.

The port budgets are those of the specification, section *Timing plan*. The
scan and test inputs and ``rst_n`` have 3.6 ns and ``scan_out`` 3.2 ns in
``func``, and every port has 10 ns in ``capture`` and ``shift``. The
minimum input and output delays are 0, so an input must not change before
the edge at the mean arrival, and an output may change right after it.

Reset
-----

``rst_n`` clears every register at once, whatever the clock does, and its
release passes a two-stage synchronizer, so the block takes inputs from the
second cycle after ``rst_n`` is first sampled high and raises ``cmd_ready``
in the third (:doc:`interface`, section *Reset*). In ``func`` the release has
the 3.6 ns input budget and must reach every reset pin within one clock
period of the pin. A reset ends a running line at once and leaves the SRAM
contents as they are.

All four slices share one ``rst_n``. With an asynchronous release a slice
may leave reset one cycle after another, which is harmless, since the
slices are aligned by the start of each line and not by reset. A reset that
reaches only some slices during a line ends their lines alone, so the sum of
that line is lost.

Lines across four slices
------------------------

The chip adds the four RF streams on a fixed count from line start, which
works because every slice has the same fixed latency of 36 cycles from the
first ``bs_valid`` of a line (*t0*) to ``rf_first``. RF sample *j* appears in
cycle *t0* + 36 + 8 *j* at every slice. To keep the slices aligned:

* send each slice its ``LINE`` packet, with the same ``line_samples`` at
  every slice, so that its last word is accepted at least one cycle before
  ``bs_valid`` rises;
* hold ``bs_valid`` low between lines, raise it on the same cycle at all four
  slices and keep it high for the whole line (8 *N* cycles);
* watch ``rf_error`` of every slice, since a slice armed too late flags the
  missed edge and does not start.

``cmd_ready`` is low during a line and its drain, so tables for the next line
can be sent from cycle *t0* + 8 *N* + 29, the cycle after the last RF sample.

Scan
----

Every register of the design is a scan flip-flop on one of eight chains
from ``scan_in[i]`` to ``scan_out[i]``. Chain *i* holds the registers of bank
*i* and a share of the spine's registers nearest to it. The 26 spare
flip-flops are plain flip-flops outside the chains, with their clock, data
and reset tied low (specification, section *Spare cells*), and release 1.2.1
uses none of them. The tester runs ``clk`` at 25 MHz in the test modes.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - ``func``
     - 0
     - 0
     - operation, and the memory test
   * - ``capture``
     - 1
     - 0
     - the flip-flops load their functional data wherever the functional
       enable of their clock gate is high
   * - ``shift``
     - 1
     - 1
     - every flip-flop loads the previous flip-flop of its chain

``test_mode`` bypasses the reset synchronizer, so ``rst_n`` drives every
reset pin directly and must be held high while the chains shift and capture.
It also holds the SRAMs' memory enables low, so in ``capture`` the
read-data registers at the SRAM outputs load unknown values wherever their
clock gate is open, and the tester must mask them. (In the scan shift
simulation of run 016 the capture left 64 of these registers unknown, 32 on
each of chains 4 and 5, and every other flip-flop known, as in run 015.)
``scan_en`` selects the scan input of every flip-flop and opens every clock
gate through its test input, so that every register shifts.

.. list-table:: Chain lengths of releases 1.2.1 (run 016) and 1.2 (run 015), from ``build/flow/scan_chains.tcl``
   :header-rows: 1

   * - chains
     - flip-flops each
   * - 0
     - 1,426
   * - 1, 2, 3, 4, 5, 6, 7
     - 1,425

One load or unload of the chains takes 1,426 cycles, 57.0 us at 25 MHz. The
scan shift simulation of run 016 passed the flush, the capture and a reset
pattern through every chain of release 1.2.1's final netlist, and that of
run 015 through release 1.2's. For the reset pattern the chains are loaded
with ones, the clock is held, ``rst_n`` is pulsed low for three cycles with
``test_mode`` high, and all 11,401 scan flip-flops then read 0.

Memory test
-----------

The SRAM macros are tested through the memory-test port in ``func``, not by
scan. With ``memtest_enable`` high and no line armed or running, a request
on ``memtest_write`` or ``memtest_read`` reaches row ``memtest_address`` of
macro ``memtest_select`` (0 to 7, 256 rows of 32 bits each). A read returns
its data on ``memtest_read_data`` five cycles after the request. Requests may
be given in every cycle, from the second cycle after reset on, with no wait
after ``memtest_enable`` rises. Raising ``memtest_enable`` also holds off the
command stream from the next cycle. Reset leaves the SRAM contents as they
are. The four slices can be tested side by side.

Fill, density and checks not run
--------------------------------

Every free site of the core holds a fill cell (``sg13g2_fill_1`` to
``sg13g2_fill_8``). The flow places no decap cells, which break the Metal1
spacing rule M1.b. Metal1 to Metal5 and TopMetal1 carry floating metal fill
(datatype 22), shapes of 1 to 5 um placed 0.45 um from wires and 0.5 um
apart on Metal1 to Metal5, and the flow platform's 10 by 5 um shapes on
TopMetal1. The block has no TopMetal2 and no Activ or GatPoly fill. The
routed layout uses 57.3% of the core for cells and macros, the spare cells
included, in both releases.

The sign-off of run 016 ran the kit's main rules on release 1.2.1's GDS, and
every one passed, as in run 015 on release 1.2's. The deck of ``make
decks`` then ran the extra and density rules on each GDS (runs 016 and 015).
Every extra rule passed, and every density rule over 800 um windows, but two
global rules did not:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - rule
     - over the block, runs 016 and 015
     - minimum
     - left to
   * - AFil.g, Activ
     - 34.05%
     - 35%
     - the chip's front-end fill
   * - TM2.c, TopMetal2
     - 0%
     - 25%
     - the chip grid and its fill

Metal2 passes its global minimum of 35% (rule M2.j) since release 1.2, with
the spares' pins and the wires and fill around them. A flat read of the GDS
gives 35.004% of the block in release 1.2.1 and 35.011% in release 1.2,
against 34.78% in release 1.1 (run 014). The global rules judge the whole
chip. With four slices in the chip, the chip's fill elsewhere must bring
Activ above 35% over the whole die and keep Metal2 above it, and its
TopMetal2 grid and fill must cover the slices too. The fill is not in the
extracted parasitics, as sign-off's extraction leaves it out as well.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - state in runs 016 and 015
   * - the SRAM layouts in DRC and LVS
     - taken as the kit's black boxes
   * - glitch power
     - not counted, since the activity comes from a simulation without
       delays
   * - capture patterns for the clock-gate enables
     - not applied; the scan shift simulation flushes, captures once and
       applies a reset pattern

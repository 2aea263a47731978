Integration notes
=================

These notes are for the chip team that places four Como-RBF slices in a row
above the analog front end and adds their RF streams. The block's behaviour
at its ports is given in the interface document, and the processing,
clocking and floorplan in the specification.

Release 2.0 is the slice's 160 MHz grade. The next section gives what it
changes for the chip. The figures in the sections after it are release
2.0's, from run 019, the sign-off of the layout that ``make`` builds with 8
threads from commit ``67e8278`` (release 2.0), at the level
``como_rbf_160``. Its cells and wires are those of commit ``438bb16``, and
only the metal fill, which the extraction leaves out, differs. Release 1.2.1's
figures at
140 MHz, from run 016, stand beside them where the chip team would compare
the two. The pin tables and the clock figures are written by scripts and are
regenerated from the final layout by the commands given with them. Releases
1.2 and 1.2.1, with these notes as they stood for them, are rebuilt from
commit ``c0256e1``, the last one with the 140 MHz level.

Release 2.0
-----------

**Clock and rate.** ``clk`` runs at 160 MHz (6.25 ns) in ``func``, against
140 MHz (7.142 ns) in release 1.2.1. A slice gives one RF sample every 8
cycles, so 20 MS/s against 17.5 MS/s. The tester runs ``clk`` at 25 MHz
(40 ns) in ``capture`` and ``shift``, as before.

**Function.** The function is release 1.2.1's, cycle for cycle. The packets,
the fixed latency of 36 cycles from *t0* to ``rf_first``, every cause of
``rf_error`` with the saturation of a halfband or FIR result
(interface, section *Error flag*), the memory test and the reset take
the same cycles as before. A time that follows from a cycle count is
therefore shorter by the ratio of the periods. Inside the block a bank's
partial sum is formed a cycle earlier, a register per bank column adds the
sums of its north and south bank, and the FIR adds its products in pairs
ahead of a register (specification, section *Pipeline and latency*). No
output moved by a cycle. The locked testbench with its twelve runs is
release 1.2.1's, and the added case ``mask_replace`` runs beside it.

**Port budgets.** Every port keeps its budget in ns, counted as before from
the mean clock arrival at the block's registers, since the chip's other
blocks and wires do not get faster with the clock. The block's own share of
each port path is 0.892 ns shorter (section *Clock*).

**Outline and pins.** The die, the core, the macro places and orientations,
the pins with their order and the supply straps are release 1.2's, as in
release 1.2.1. The pin tables below read the same from the final DEF of
release 2.0 and of release 1.2.1. The base layers are new, since the RTL
changed and the layout was built again.

.. list-table:: Release 2.0 against release 1.2.1
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0 at 160 MHz, run 019
     - release 1.2.1 at 140 MHz, run 016
   * - setup slack, slow corner, ``func``
     - +0.345 ns
     - +0.160 ns
   * - hold slack, fast corner, ``func``
     - +0.072 ns
     - +0.050 ns
   * - mean clock arrival at the registers, slow and fast corners
     - 2.046 and 0.857 ns
     - 2.128 and 0.886 ns
   * - full-load standard-cell power, slow corner
     - 48.30 mW
     - 42.35 mW
   * - SRAM power at full load, slow corner
     - 6.85 mW
     - 5.99 mW
   * - static IR drop, typical corner
     - 0.21% (2.55 mV)
     - 0.13% (1.51 mV)
   * - placed standard cells
     - 62,134
     - 58,816
   * - registers, all on the scan chains
     - 11,399
     - 11,401
   * - utilization of the core, cells and macros
     - 58.4%
     - 57.3%
   * - spare cells, tie cells
     - 710, 224
     - 684 (18 in use), 224

The worst setup path of release 2.0 runs inside the FIR, from an operand
register to a pair sum. Its worst hold path runs from a bank controller's
data register to the SRAM's data input. At full load the standard cells take
about 2.42 nJ per RF sample in both releases. The specification's ceiling of
50.8 mW at 160 MHz is that energy with 5% added.

**Spare cells.** Each cluster on the spine and at each bank controller now
holds two ``sg13g2_buf_4`` in place of one, so a later change can drive two
long nets from one cluster (design review, row G1). That gives 710 spare
cells in 66 clusters, about 1.1% of the placed cells, with 224 tie cells
(specification, section *Spare cells*). Release 2.0 uses none of them.

**Views.** ``make views`` rebuilds every view from release 2.0's layout at
160 MHz, from the same constraints as the sign-off.

Hand-off views
--------------

``make views`` builds the views from the final layout under
``build/flow/final`` and from the constraints, writes them to
``build/flow/views`` and then checks them. The final layout itself is built
by ``make final`` and ``make final_report``.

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

The view files keep the design's name ``como_rbf``, while the sign-off level
of release 2.0 is ``como_rbf_160``. The functional constraints of the views
have a period of 6.25 ns. They count the port budgets from the mean clock
arrival at the registers as a figure, 2.046 ns at the slow corner and
0.857 ns at the fast one in release 2.0 (run 019), against 2.128 ns and
0.886 ns in release 1.2.1's views (run 016). The project's own constraints
count them from a register whose arrival is near that mean, with its early
and late arrival under the 5% derates, so they are up to about 0.2 ns
stricter at each end of a port path than the views' constraints. The
block's sign-off holds the stricter form.

The slow corner is 1.08 V and 125 C with maximum RC, the fast corner 1.32 V
and -40 C with minimum RC. The SRAM's fast view is characterized at -55 C,
and the fast timing view uses it. The mode constraints take the slow
corner's clock arrival unless ``::timing_corner`` is set to ``fast`` before
they are read.

The timing views time every port from the ``clk`` pin, so the block's
clock insertion delay is inside their arcs. The abstract blocks Metal1 to
TopMetal1 over the whole outline and leaves TopMetal2 free, so the chip
routes no signal over the block.

The sign-off of run 019 checked release 2.0's GDS by DRC and by LVS against
the layout database (the SRAM layouts as the kit's black boxes). It ran the
testbench on the RTL and on the final netlist, and compared that netlist
with the synthesized one and with the RTL, with ``scan_en`` at 0 and the
scan outputs not compared. Of the 35,489 compare points against the RTL, 64
rest on 20,000 random cycles rather than a proof, the FIR's pair sums among
them (release 1.2.1: 47 of 35,495, run 016). It timed the layout in every
mode at the slow, typical and fast corners from an extraction of its own.
Release 2.0 has new base layers, so its sign-off has no ``frozen`` check
against an earlier layout. It holds the die area as a goal, and the pin
tables below show the pins unchanged.
Sign-off reads neither the abstract, the timing views, the SPEF files nor
the mode constraints of the views.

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
``make views-fault`` shows the check failing on views with six planted
faults: a pin moved off the south edge, a slow clock-to-output of 5 ns, a
fast input hold of 1.5 ns, the slow timing of one output in the fast view, a
port missing from the fast view, and a line the abstract reader does not
know.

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
from release 2.0's final DEF (run 019). Release 1.2.1's final DEF gives the
same tables. A range such as ``bs_data[0:3]`` lists its bits from west to
east at the common pitch. ``bs_data`` runs in the bank's element order, bit
*c* carrying element *c* of the slice, so that each row of four bits is the
input of one bank of the block (channels 4 *b* to 4 *b* + 3). West of
``clk`` lie the scan ports of chains 0 to 3, the memory-test inputs and the
bitstream. East of it lie the reset, the command stream, the RF output, the
memory-test read data, the scan controls and the scan ports of chains 4 to
7.

The tables are regenerated from the final layout by::

    python3 scripts/pin_table.py --def build/flow/final/como_rbf.def --split bs_data=4 --update doc/integration.rst

.. pin tables generated by scripts/pin_table.py from build/flow/final/como_rbf.def (sha256 204eaded5e28)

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
length. The straps are those of release 1.2.1, since their pitch is set by
two straps of each net over every macro and not by the power (specification,
section *Power grid*).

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
     - 0.21% (2.55 mV), sign-off of run 019 (release 1.2.1: 0.13%,
       1.51 mV, run 016)
   * - chip grid down to the block's straps
     - 2% with the block at its budget
     -

The block's drop was measured by the sign-off with the full-aperture
workload at 160 MHz and the typical corner (1.2 V, 25 C), at which its
power analysis gives 61.3 mW for the slice, macros included (release 1.2.1:
53.7 mW at 140 MHz). With the measured drop, the chip grid may spend up to
4.79% over a slice.

The three power figures of a slice come from the routed netlist with its
extracted parasitics and the testbench's ``idle``, ``quarter`` (channels 12
to 19 open) and ``workload`` runs at the functional period, measured by
``scripts/power_ratio.py`` (``make power-ratio``). Release 2.0's were
measured at 160 MHz in run 019 and release 1.2.1's at 140 MHz in run 016.
The slow corner is the one of record:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - workload
     - 2.0, slow, cells (mW)
     - 2.0, slow, SRAMs (mW)
     - 2.0, typical, cells (mW)
     - 2.0, typical, SRAMs (mW)
     - 1.2.1, slow, cells (mW)
     - 1.2.1, slow, SRAMs (mW)
   * - idle, clock running, no line
     - 1.51 (3.1%)
     - 0.005
     - 1.79 (3.1%)
     - 0.001
     - 1.38 (3.3%)
     - 0.005
   * - 8 channels open
     - 21.36 (44.2%)
     - 1.71
     - 25.54 (44.1%)
     - 2.06
     - 18.22 (43.0%)
     - 1.50
   * - full load, 32 channels
     - 48.30
     - 6.85
     - 57.85
     - 8.24
     - 42.35
     - 5.99
   * - spine share of full load
     - 24.7%
     -
     - 24.6%
     -
     - 23.4%
     -

The percentages are of full-load cell power, against the specification's
limits of 15% idle and 45% with 8 channels open, and the spine's budget of
25%. The full load stays under the specification's ceiling of 50.8 mW at the
slow corner, which holds the energy per RF sample at release 1.2.1's, with
5% for the registers and drive that the faster grade adds. The slow figures
are lower than the typical ones because the supply is 1.08 V against 1.2 V.
Glitch power is not counted. ``make power-breakdown`` parts the same
figures by class and by unit.

Clock
-----

``clk`` is one domain at 160 MHz in operation and 25 MHz on the tester. The
block's tree starts at the ``clk`` pin, which drives one ``sg13g2_buf_16``.
The SRAM clocks hang on their bank gates through one buffer and arrive
ahead of the bank's registers, as the read path and the hold of the SRAM
inputs want. The port budgets count from the mean arrival at the block's
registers, so the chip's tree must treat each slice's ``clk`` pin as a sink
with that insertion delay, and balance it with the chip's own registers like
any other sink group. The mean is 0.082 ns earlier at the slow corner and
0.029 ns earlier at the fast one than in release 1.2.1, so a chip tree
balanced for release 1.2.1 must be balanced again.

The bank gate of a bank with an enabled channel stays open from the
line-start edge to the end of the drain, because the bank's line register
and partial sum are clocked below it (specification, section *Clocking*).
The SRAM clock pin of that bank hangs on the same gate, so it toggles in
every cycle of the line and the drain, with ``A_MEN`` low in the cycles
between the bank's accesses.

.. list-table:: Clock arrival after the edge at the ``clk`` pin, release 2.0 (run 019) and release 1.2.1 (run 016)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - clock pins
     - 2.0, slow (ns)
     - 2.0, fast (ns)
     - 1.2.1, slow (ns)
     - 1.2.1, fast (ns)
   * - registers, earliest
     - 1.920
     - 0.802
     - 1.944
     - 0.802
   * - registers, latest
     - 2.122
     - 0.895
     - 2.221
     - 0.928
   * - registers, mean, from which the port budgets count
     - 2.046
     - 0.857
     - 2.128
     - 0.886
   * - SRAM ``A_CLK``, earliest and latest of the eight
     - 1.261 to 1.319
     - 0.544 to 0.563
     - 1.294 to 1.364
     - 0.557 to 0.574
   * - lead of each SRAM clock over its bank's registers
     - 0.738 to 0.788
     - 0.300 to 0.317
     - 0.76 to 0.83
     -

The figures were measured by ``scripts/layout_figures.py`` over the 11,399
register clock pins and the eight SRAM clock pins, with the functional
constraints and the flow's extraction of the layout, its capacitance scaled
by 1.12 at the slow corner and by 0.88 at the fast one as sign-off scales it
(``como_rbf_slow.spef`` and ``como_rbf_fast.spef``). Each arrival lies
midway between its early and late arrival, as the port budgets take it,
which with the equal 5% derates is the arrival without derates. The script
fails when an SRAM clock leads its bank's registers by less than 0.7 ns at
the slow corner, the clock tree's target for the read path (specification,
section *Clocking*). The figures are regenerated with ``make
layout-figures``, which writes ``build/checks/layout/layout_figures.txt``
(keys ``slow_register_mean_ns``, ``slow_sram_lead_min_ns`` and the like).

The sign-off of run 019 put the mean at 2.046 ns at the slow corner,
1.285 ns at the typical one and 0.857 ns at the fast one, with 0.202 ns of
skew between the registers and 0.102 ns between the port registers. The
sign-off of run 016 put the slow mean at 2.128 ns, with 0.277 ns of skew
between the registers.

The insertion delay of the block's tree runs from the earliest early
arrival to the latest late arrival under the 5% derates, over every clock
pin:

.. list-table:: Insertion delay of release 2.0 (run 019)
   :header-rows: 1
   :widths: 20 20 60

   * - corner
     - earliest to latest (ns)
     - pins
   * - slow
     - 1.182 to 2.257
     - ``A_CLK`` of bank 6's SRAM, a fetch-index register of channel 10
   * - fast
     - 0.507 to 0.955
     - ``A_CLK`` of bank 6's SRAM, a staging-word register of channel 2

The port budgets are those of the specification, section *Timing plan*.
They keep their figures in ns at 160 MHz, so the whole of the shorter period
comes out of the block's share of each port path:

.. list-table:: Port budgets in ``func``, from the mean clock arrival at the registers
   :header-rows: 1
   :widths: 40 10 16 17 17

   * - ports
     - direction
     - budget outside the block (ns)
     - period less the budget at 160 MHz (ns)
     - period less the budget at 140 MHz (ns)
   * - ``bs_valid``, ``bs_data``
     - in
     - 2.5
     - 3.75
     - 4.642
   * - ``cmd_valid``, ``cmd_data``, the ``memtest_`` inputs, ``scan_en``,
       ``scan_in``, ``test_mode``, ``rst_n``
     - in
     - 3.6
     - 2.65
     - 3.542
   * - ``rf_valid``, ``rf_first``, ``rf_data``, ``rf_error``,
       ``memtest_read_data``, ``scan_out``
     - out
     - 3.2
     - 3.05
     - 3.942
   * - ``cmd_ready``
     - out
     - 3.9
     - 2.35
     - 3.242

An input budget is the latest time after the edge at the mean arrival at
which the input may reach its pin. An output budget is the time that the chip
has from the pin to its own register, so the block drives the output within
the period less the budget. Every port has 10 ns in and out of the 40 ns
period of ``capture`` and ``shift``. The minimum input and output delays are
0, so an input must not change before the edge at the mean arrival, and an
output may change right after it.

Reset
-----

``rst_n`` clears every register at once, whatever the clock does, and its
release passes a two-stage synchronizer, so the block takes inputs from the
second cycle after ``rst_n`` is first sampled high and raises ``cmd_ready``
in the third (interface, section *Reset*). In ``func`` the release has
the 3.6 ns input budget. The block bounds the release's path to every reset
pin at two clock periods (12.5 ns) from the edge at the ``clk`` pin, where
release 1.2.1 had one period, because the bound counts from that edge while
the input budget counts from the mean arrival, 2.046 ns later at the slow
corner. The synchronizer takes the release in whichever cycle it lands, so
the bound only keeps the pin's path short. A reset ends a running line at
once and leaves the SRAM contents as they are.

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
and reset tied low (specification, section *Spare cells*). The tester runs
``clk`` at 25 MHz in the test modes.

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
clock gate is open, and the tester must mask them. (In release 1.2.1's scan
shift simulation, run 016, the capture left 64 of these registers unknown,
32 on each of chains 4 and 5, and every other flip-flop known.) ``scan_en``
selects the scan input of every flip-flop and opens every clock gate through
its test input, so that every register shifts.

.. list-table:: Chain lengths of release 2.0 (run 019) and release 1.2.1 (run 016), from ``build/flow/scan_chains.tcl``
   :header-rows: 1

   * - release
     - chains
     - flip-flops each
   * - 2.0
     - 0, 1, 2, 3, 4, 5, 6
     - 1,425
   * - 2.0
     - 7
     - 1,424
   * - 1.2.1
     - 0
     - 1,426
   * - 1.2.1
     - 1, 2, 3, 4, 5, 6, 7
     - 1,425

One load or unload of the chains of release 2.0 takes 1,425 cycles, 57.0 us
at 25 MHz. The scan shift simulation (``make scan-shift``, part of ``make
signoff``) runs a flush, a capture and a reset pattern through every chain of
the final netlist. For the reset pattern the chains are loaded with ones, the
clock is held, ``rst_n`` is pulsed low for three cycles with ``test_mode``
high, and every scan flip-flop must then read 0.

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
(datatype 22), shapes of 1 to 5 um on a side in steps of 0.5 to 1 um,
placed 0.45 um from wires and 0.5 um apart on Metal1 to Metal5, and the
flow platform's 10 by 5 um shapes on
TopMetal1. The block has no TopMetal2 and no Activ or GatPoly fill. The
routed layout of release 2.0 uses 58.4% of the core for cells and macros,
the spare cells included (run 019), against 57.3% in release 1.2.1.

The sign-off of run 019 ran the kit's main rules on release 2.0's GDS, and
every one passed. It leaves out the kit's extra and density rules at this
size, and ``make decks`` runs them on the GDS. In run 019 every extra rule and
every density rule over 800 um windows passed, and two global rules did not:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - rule
     - release 2.0, run 019
     - release 1.2.1, run 016
     - minimum
     - left to
   * - AFil.g, Activ
     - 34.19%
     - 34.05%
     - 35%
     - the chip's front-end fill
   * - TM2.c, TopMetal2
     - 0%
     - 0%
     - 25%
     - the chip grid and its fill

Metal2 covers 35.68% of the block against its global minimum of 35% (rule
M2.j), and 35.00% in release 1.2.1. Release 2.0's first layout had 34.63%,
and the metal fill's finer steps of shape size brought it over the minimum
with the same wires (run 019). The global rules judge the whole chip. With
four slices in the chip, the chip's fill elsewhere must bring Activ above 35%
over the whole die and keep Metal2 above it, and its TopMetal2 grid and fill
must cover the slices too. The fill is not in the extracted parasitics, as
sign-off's extraction leaves it out as well.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - state in run 019
   * - the SRAM layouts in DRC and LVS
     - taken as the kit's black boxes
   * - the kit's extra and density rules
     - run on release 2.0's GDS by ``make decks``: every extra and window
       rule passes, Activ and TopMetal2 are left to the chip
   * - equivalence of the final netlist with the RTL
     - in the sign-off's register check, 64 of 35,489 compare points (the
       FIR's pair sums) rest on 20,000 random cycles, not on a proof. The
       project's equivalence check proves the placed netlist equal to the
       RTL in full, and the sign-off's equivalence check proves the final
       netlist equal to the synthesized one
   * - glitch power
     - not counted, since the activity comes from a simulation without
       delays
   * - capture patterns for the clock-gate enables
     - not applied, since the scan shift simulation flushes, captures once
       and applies a reset pattern

Integration notes
=================

These notes are for the chip team that places four Como-RBF slices in a row
above the analog front end and adds their RF streams. The block's behaviour
at its ports is given in the interface document, and the processing,
clocking and floorplan in the specification.

Two products are built from this tree. Release 2.1 is the slice's 160 MHz
grade with 2,048 samples of delay per channel, at the level ``como_rbf_160``
with the top module ``como_rbf``. D4K 1.1 holds 4,096 samples, at the level
``como_rbf_d4k`` with the top module ``como_rbf_d4k``. They are release
2.0.1 and D4K 1.0 with less power at full load and more setup margin, and
the same ports, pins, outlines, function and constraints (section *Release
2.1 and D4K 1.1*). Everything below holds for both, except where the section
*Derivative D4K 1.0* gives the derivative's own figure or rule.

The figures of releases 2.1 and D4K 1.1 come from run 024, the layouts that
``make`` builds with 8 threads from this tree, and are given in the next
section. The sections after it give release 2.0.1's and D4K 1.0's figures
from run 021 where this release did not change them: the pins, the views,
the scan, the memory test, the reset and the lines across slices are the
same, while the power, clock and timing figures of this release are those
of the next section. Releases 2.0.1 and D4K 1.0 rebuild from commit
``f219750``. The pin tables and the clock figures are written by scripts
and are regenerated from the final layout by the commands given with them.
Release 2.0 rebuilds from commit ``67e8278``, and these notes as they stood
for it with run 019's figures are those of commit ``f8dcbc3``. Releases 1.2
and 1.2.1, with their notes, are rebuilt from commit ``c0256e1``, the last
one with the 140 MHz level.

Release 2.1 and D4K 1.1
-----------------------

**What changed.** Only the inside of the block. Each bank controller
registers its own copy of line control's line-start flag, run flag and
count behind the bank's gate, and each recursion its own line-start flag;
the recursion's delay and excess have a clock gate of their own; the FIR
forms each pair sum as one Booth sum and keeps its delay line as a ring of
slots written in turn; and the clock tree gives the six small shared units
one tap. The block has 465 clock gates against 418. Every port gives
release 2.0.1's and D4K 1.0's value in every cycle, with ``rf_first`` 36
cycles after the first sample and one RF sample every 8 cycles; the model,
the constraints, the port budgets and the reset pin's rule are unchanged.

**Outline and pins.** The dies, cores, macro places and orientations, the
pins with their order and the supply straps are release 2.0.1's and D4K
1.0's. The pin tables of the sections *Pins* and *Outline and pins* were
generated again from run 024's final DEFs and read the same; only the
checksum of the DEF in their header lines changed.

**GDS.** Release 2.1's GDS has the MD5 checksum
``4da46496f16ce0ed737c87d8acd75450`` and D4K 1.1's
``17362d21b0ada00f7ae40f7781d01095`` (run 024, commit ``088a8de``).
Release 2.0.1's and D4K 1.0's remain ``61ed78fe01a3ad5cb76f2b654b574a76``
and ``8abf54290ee6984ce401fee70faa864a`` (commit ``f219750``). The SRAM
instance names are D4K 1.0's and release 2.0.1's
(``g_bank[b].u_memory.g_rows.u_sram``, under ``u_core`` in the derivative).

.. list-table:: Releases 2.1 and D4K 1.1 (run 024) against 2.0.1 and D4K 1.0 (run 021), slow corner unless named
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - release 2.1
     - release 2.0.1
     - D4K 1.1
     - D4K 1.0
   * - setup slack, ``func``
     - +0.357 ns
     - +0.063 ns
     - +0.615 ns
     - +0.144 ns
   * - hold slack, fast corner, ``func``
     - +0.070 ns
     - +0.075 ns
     - +0.079 ns
     - +0.070 ns
   * - full-load standard-cell power
     - 45.26 mW
     - 48.47 mW
     - 46.38 mW
     - 49.64 mW
   * - full-load power, typical corner
     - 54.07 mW
     - 58.00 mW
     - 55.46 mW
     - 59.43 mW
   * - SRAM power at full load
     - 6.85 mW
     - 6.85 mW
     - 8.52 mW
     - 8.52 mW
   * - idle, slow and typical
     - 1.48 mW (3.27%), 3.24%
     - 3.4%, 3.4%
     - 1.64 mW (3.54%), 3.53%
     - 3.3%, 3.2%
   * - 8 channels open, slow and typical
     - 19.49 mW (43.06%), 42.94%
     - 44.0%, 43.9%
     - 20.09 mW (43.31%), 43.20%
     - 43.9%, 43.8%
   * - spine share of full load, slow and typical
     - 23.89%, 23.74%
     - 24.8%, 24.7%
     - 23.96%, 23.85%
     - 24.6%, 24.5%
   * - mean clock arrival at the registers, slow and fast
     - 2.188, 0.910 ns
     - 2.099, 0.872 ns
     - 2.214, 0.923 ns
     - 2.114, 0.882 ns
   * - insertion delay, earliest to latest, slow
     - 1.308 to 2.450 ns
     - 1.204 to 2.323 ns
     - 1.198 to 2.498 ns
     - 1.207 to 2.349 ns
   * - insertion delay, earliest to latest, fast
     - 0.559 to 1.020 ns
     - 0.510 to 0.973 ns
     - 0.505 to 1.056 ns
     - 0.514 to 0.992 ns
   * - SRAM clock lead over its bank's registers, slow
     - 0.762 to 0.828 ns
     - 0.766 to 0.831 ns
     - 0.771 to 1.024 ns
     - 0.753 to 0.814 ns
   * - bound of the ``rst_n`` path, slack
     - 8.438 ns, +2.180 ns
     - 8.349 ns, +1.977 ns
     - 8.464 ns, +2.183 ns
     - 8.364 ns, +2.111 ns
   * - static IR drop, worst rail, typical corner
     - 0.15% (1.79 mV)
     - 0.18% (2.15 mV)
     - 0.19% (2.26 mV)
     - 0.13% (1.54 mV)
   * - placed standard cells
     - 60,258
     - 63,424
     - 62,987
     - 64,032
   * - registers, all on eight scan chains
     - 11,578
     - 11,399
     - 11,729
     - 11,550
   * - utilization of the core, cells and macros
     - 58.34%
     - 58.7%
     - 57.83%
     - 57.8%
   * - spare cells, tie cells, clusters
     - 710, 224, 66
     - 710, 224, 66
     - 860, 264, 76
     - 860, 264, 76

**Clock.** The mean clock arrival at the registers is 0.089 ns later than
release 2.0.1's at the slow corner and 0.038 ns later at the fast one, and
0.100 and 0.041 ns later than D4K 1.0's, since the banks' copies hang on a
gate of their own. A chip tree balanced for release 2.0.1 or D4K 1.0 must be
balanced again. The port budgets keep their values in ns and count from the
new mean, as the views' constraints write it in. The spread of the
registers' arrival is 0.248 ns (release 2.1) and 0.294 ns (D4K 1.1) at the
slow corner. Each SRAM clock still hangs on its bank gate through one
buffer, and leads its bank's registers by at least 0.762 ns (target 0.7 ns)
and 0.771 ns (target 0.6 ns).

**Power.** The power figures come from the routed netlist with its
extracted parasitics and the testbench's ``idle``, ``quarter`` and
``workload`` runs at 6.25 ns (section *Power*). Full load falls by 6.6% at
both levels. At full load the standard cells take about 2.26 nJ per RF
sample in release 2.1 (2.42 nJ in release 2.0.1). With the measured drop the
chip grid may spend up to 4.85% over a slice of release 2.1 and 4.81% over
one of D4K 1.1. Glitch power is not counted.

**Timing.** The worst setup path of release 2.1 runs inside the FIR, from
a coefficient operand register to a pair sum, and that of D4K 1.1 from a
channel table's rate step to its recursion's rate register. The worst hold
path at both levels runs from a bank controller's data register into its
SRAM's data input.

Release 2.0.1
-------------

**Clock and rate.** ``clk`` runs at 160 MHz (6.25 ns) in ``func``, against
140 MHz (7.142 ns) in releases 1.2 and 1.2.1. A slice gives one RF sample
every 8 cycles, so 20 MS/s. The tester runs ``clk`` at 25 MHz (40 ns) in
``capture`` and ``shift``.

**Function.** The function is release 2.0's, which is release 1.2.1's cycle
for cycle. The packets, the fixed latency of 36 cycles from *t0* to
``rf_first``, every cause of ``rf_error`` with the saturation of a halfband
or FIR result (interface, section *Error flag*), the memory test and the
reset take the same cycles. The RTL now takes the delay depth as a
parameter, and at 2,048 samples it is proven equal to release 2.0's RTL by
the project's equivalence check. Release 2.0's twelve bench runs and their
case files pass unchanged.

**Layout.** The parameter changed the synthesized netlist, so the layout was
built again and its GDS differs from release 2.0's. The SRAM instance of
bank *b* is now ``g_bank[b].u_memory.g_rows.u_sram`` (release 2.0:
``g_bank[b].u_memory.u_sram``), and each bank's read gate takes its
pending read through a signal that the derivative's two-cycle read delays.
Synthesis gives 97 more cells than for release 2.0 (47,071 against 46,974).
A script or constraint of the chip that names an SRAM instance must take the
new name. Release 2.0.1's GDS has the MD5 checksum
``61ed78fe01a3ad5cb76f2b654b574a76`` (run 021), and release 2.0's
``7b47d6f428aafa44ae9dccede448d7fe`` (run 019).

**Reset bound.** The path from ``rst_n`` to every reset pin is bounded at one
period plus the mean register clock arrival, 8.349 ns in release 2.0.1
(run 021), where release 2.0 bounded it at two periods (12.5 ns). The
section *Reset* gives the reason.

**Port budgets.** Every port keeps its budget in ns, counted from the mean
clock arrival at the block's registers, since the chip's other blocks and
wires do not get faster with the clock. The block's own share of each port
path is 0.892 ns shorter than at 140 MHz (section *Clock*).

**Outline and pins.** The die, the core, the macro places and orientations,
the pins with their order and the supply straps are release 1.2's, as in
releases 1.2.1 and 2.0. The pin tables below read the same from the final
DEF of release 2.0.1 and of release 2.0.

.. list-table:: Release 2.0.1 against release 2.0
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0.1, run 021
     - release 2.0, run 019
   * - setup slack, slow corner, ``func``
     - +0.063 ns
     - +0.345 ns
   * - hold slack, fast corner, ``func``
     - +0.075 ns
     - +0.072 ns
   * - mean clock arrival at the registers, slow and fast corners
     - 2.099 and 0.872 ns
     - 2.046 and 0.857 ns
   * - bound of the ``rst_n`` path
     - 8.349 ns
     - 12.5 ns
   * - full-load standard-cell power, slow corner
     - 48.47 mW
     - 48.30 mW
   * - SRAM power at full load, slow corner
     - 6.85 mW
     - 6.85 mW
   * - static IR drop, typical corner
     - 0.18% (2.15 mV)
     - 0.21% (2.55 mV)
   * - placed standard cells
     - 63,424
     - 62,134
   * - synthesized cells
     - 47,071
     - 46,974
   * - registers, all on the scan chains
     - 11,399
     - 11,399
   * - utilization of the core, cells and macros
     - 58.7%
     - 58.4%
   * - spare cells, tie cells
     - 710, 224
     - 710, 224

The worst setup path of release 2.0.1 runs inside the FIR, from one of its
registers to another. At full load the standard cells take about 2.42 nJ per
RF sample, as in release 2.0. The specification's ceiling of 50.8 mW at
160 MHz is release 1.2.1's energy per sample with 5% added.

**Spare cells.** Each cluster on the spine and at each bank controller holds
two ``sg13g2_buf_4``, so a later change can drive two long nets from one
cluster (design review, row G1). That gives 710 spare cells in 66 clusters,
about 1.1% of the placed cells, with 224 tie cells (specification, section
*Spare cells*). Release 2.0.1 uses none of them.

Hand-off views
--------------

``make views`` builds the views from the final layout under
``build/flow/final`` and from the constraints, writes them to
``build/flow/views`` and then checks them. The final layout itself is built
by ``make final`` and ``make final_report``. The derivative's views are
built in the same way (section *Derivative D4K 1.0*).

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
of release 2.0.1 is ``como_rbf_160``. The functional constraints of the views
have a period of 6.25 ns. They count the port budgets from the mean clock
arrival at the registers as a figure, 2.099 ns at the slow corner and
0.872 ns at the fast one in release 2.0.1 (run 021), against 2.046 ns and
0.857 ns in release 2.0's views (run 019). The project's own constraints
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

The sign-off checks the GDS by DRC and by LVS against the layout database
(the SRAM layouts as the kit's black boxes). It runs the testbench on the
RTL and on the final netlist, and compares that netlist with the
synthesized one and with the RTL, with ``scan_en`` at 0 and the scan
outputs not compared. In release 2.0.1's run 021, as in release 2.0's run
019, 64 of the 35,489 compare points against the RTL rested on 20,000 random
cycles rather than a proof, the FIR's pair sums among them. It times the layout in every mode at the
slow, typical and fast corners from an extraction of its own. Release 2.0.1
has new base layers, so its sign-off has no ``frozen`` check against an
earlier layout. It holds the die area as a goal, and the pin tables below
show the pins unchanged. Sign-off reads neither the abstract, the timing
views, the SPEF files nor the mode constraints of the views.

The views check (``scripts/check_views.py``, the last step of
``make views``) holds the views to one another and to the final DEF. It
requires the abstract to be a block of the die's size with the netlist's
ports, every signal pin in the pin window on the south edge, the supply
straps of the DEF and obstructions over Metal1 to TopMetal1 with nothing on
TopMetal2. It requires each timing view to carry the netlist's ports, the
die's area, a leakage figure, its own corner's voltage and temperature,
setup and hold of every input and clock-to-output of every output, all
related to ``clk``, and to meet every port budget of every mode from the
mean clock arrival. It requires each mode's constraints to read nothing
from outside and to keep the budgets of the project's constraints. It
requires the GDS to hold exactly one top cell, named as the design, and
each SPEF file to name the design. Before the check, ``make views`` reads
the views back as the chip team would, each timing view at its corner, the
abstract beside the kit's cells and the netlist under each mode's
constraints, and stops at any warning or error. ``make views-fault`` shows
the check failing on views with eight planted faults:

* a pin moved off the south edge in the abstract;
* a slow clock-to-output of 5 ns;
* a fast input hold of 1.5 ns;
* the slow timing of one output in the fast view;
* a port missing from the fast view;
* a GDS whose one top cell is named as the other product;
* a fast SPEF file that names another design;
* a line the abstract reader does not know.

Placement in the chip
---------------------

The die is 2388.96 by 1194.48 um with the long side south, and four slices
side by side take at least 9555.84 um. Every signal pin lies in one window
at the centre of the south edge, facing the summing spine below the row.
Signals and clocks inside the block use Metal1 to Metal5 and TopMetal1.
TopMetal2 belongs to the chip grid, and the block has no wire on it.

Pins
----

Every signal pin is a Metal2 shape at the die's south edge. The tables below
give them from west to east and were generated by ``scripts/pin_table.py``
from release 2.0.1's final DEF (run 021). Release 2.0's final DEF (run 019)
gives the same tables. A range such as ``bs_data[0:3]`` lists its bits from
west to east at the common pitch. ``bs_data`` runs in the bank's element
order, bit *c* carrying element *c* of the slice, so that each row of four
bits is the input of one bank of the block (channels 4 *b* to 4 *b* + 3).
West of ``clk`` lie the scan ports of chains 0 to 3, the memory-test inputs
and the bitstream. East of it lie the reset, the command stream, the RF
output, the memory-test read data, the scan controls and the scan ports of
chains 4 to 7.

The tables are regenerated from the final layout by::

    python3 scripts/pin_table.py --def build/flow/final/como_rbf.def --split bs_data=4 --update doc/integration.rst

.. pin tables generated by scripts/pin_table.py from build/flow/final/como_rbf.def (sha256 876b154bb557)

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
length. The strap pitch is set by two straps of each net over every macro
and not by the power (specification, section *Power grid*).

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
     - 0.18% (2.15 mV), release 2.0.1, run 021 (release 2.0: 0.21%,
       2.55 mV, run 019)
   * - chip grid down to the block's straps
     - 2% with the block at its budget
     -

The block's drop is measured by the sign-off with the full-aperture
workload at 160 MHz and the typical corner (1.2 V, 25 C). With the measured
drop, the chip grid may spend up to 4.82% over a slice of release 2.0.1.

The three power figures of a slice come from the routed netlist with its
extracted parasitics and the testbench's ``idle``, ``quarter`` (channels 12
to 19 open) and ``workload`` runs at the functional period, measured by
``scripts/power_ratio.py`` (``make power-ratio``). The slow corner is the one
of record:

.. list-table:: Power of release 2.0.1 (run 021) and release 2.0 (run 019)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - workload
     - 2.0.1, slow, cells (mW)
     - 2.0.1, slow, SRAMs (mW)
     - 2.0.1, typical, cells (mW)
     - 2.0.1, typical, SRAMs (mW)
     - 2.0, slow, cells (mW)
     - 2.0, slow, SRAMs (mW)
   * - idle, clock running, no line
     - 1.64 (3.4%)
     - 0.005
     - 1.95 (3.4%)
     - 0.001
     - 1.51 (3.1%)
     - 0.005
   * - 8 channels open
     - 21.33 (44.0%)
     - 1.71
     - 25.46 (43.9%)
     - 2.06
     - 21.36 (44.2%)
     - 1.71
   * - full load, 32 channels
     - 48.47
     - 6.85
     - 58.00
     - 8.24
     - 48.30
     - 6.85
   * - spine share of full load
     - 24.8%
     -
     - 24.7%
     -
     - 24.7%
     -

The percentages are of full-load cell power, against the specification's
limits of 15% idle and 45% with 8 channels open, and the spine's budget of
25%. Release 2.0.1 stays 1.0 point under the quarter limit at the slow
corner and 1.1 points at typical, and 0.2 points under the spine budget at
slow and 0.3 at typical. The full load is 2.33 mW under the specification's
ceiling of 50.8 mW at the slow corner. The slow figures are lower than the
typical ones because the supply is 1.08 V against 1.2 V. Glitch power is not
counted. ``make power-breakdown`` parts the same figures by class and by
unit.

Clock
-----

``clk`` is one domain at 160 MHz in operation and 25 MHz on the tester. The
block's tree starts at the ``clk`` pin, which drives one ``sg13g2_buf_16``.
The SRAM clocks hang on their bank gates through one buffer and arrive
ahead of the bank's registers, as the read path and the hold of the SRAM
inputs want. The port budgets count from the mean arrival at the block's
registers, so the chip's tree must treat each slice's ``clk`` pin as a sink
with that insertion delay, and balance it with the chip's own registers like
any other sink group. The mean of release 2.0.1 is 0.053 ns later at the
slow corner and 0.015 ns later at the fast one than release 2.0's, so a chip
tree balanced for release 2.0 must be balanced again.

The bank gate of a bank with an enabled channel stays open from the
line-start edge to the end of the drain, because the bank's line register
and partial sum are clocked below it (specification, section *Clocking*).
The SRAM clock pin of that bank hangs on the same gate, so it toggles in
every cycle of the line and the drain, with ``A_MEN`` low in the cycles
between the bank's accesses.

.. list-table:: Clock arrival after the edge at the ``clk`` pin, release 2.0.1 (run 021) and release 2.0 (run 019)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - clock pins
     - 2.0.1, slow (ns)
     - 2.0.1, fast (ns)
     - 2.0, slow (ns)
     - 2.0, fast (ns)
   * - registers, earliest
     - 1.927
     - 0.798
     - 1.920
     - 0.802
   * - registers, latest
     - 2.186
     - 0.911
     - 2.122
     - 0.895
   * - registers, mean, from which the port budgets count
     - 2.099
     - 0.872
     - 2.046
     - 0.857
   * - SRAM ``A_CLK``, earliest and latest of the eight
     - 1.286 to 1.341
     - 0.548 to 0.566
     - 1.261 to 1.319
     - 0.544 to 0.563
   * - lead of each SRAM clock over its bank's registers
     - 0.766 to 0.831
     - 0.309 to 0.332
     - 0.738 to 0.788
     - 0.300 to 0.317

The figures were measured by ``scripts/layout_figures.py`` over the 11,399
register clock pins and the eight SRAM clock pins, with the functional
constraints and the flow's extraction of the layout, its capacitance scaled
by 1.12 at the slow corner and by 0.88 at the fast one as sign-off scales it
(``como_rbf_slow.spef`` and ``como_rbf_fast.spef``). Each arrival lies
midway between its early and late arrival, as the port budgets take it,
which with the equal 5% derates is the arrival without derates. The script
fails when an SRAM clock leads its bank's registers by less than the
level's target at the slow corner, 0.7 ns for release 2.0.1, which the
one-cycle read needs (specification, section *Clocking*). The figures are
regenerated with ``make layout-figures``, which writes
``build/checks/layout/layout_figures.txt`` (keys ``slow_register_mean_ns``,
``slow_sram_lead_min_ns`` and the like).

Release 2.0.1 has 0.259 ns of skew between its registers and 0.172 ns
between its port registers at the slow corner (run 021), against 0.202 ns
and 0.102 ns in release 2.0 (run 019).

The insertion delay of the block's tree runs from the earliest early
arrival to the latest late arrival under the 5% derates, over every clock
pin:

.. list-table:: Insertion delay of release 2.0.1 (run 021) and release 2.0 (run 019)
   :header-rows: 1
   :widths: 14 14 18 54

   * - release
     - corner
     - earliest to latest (ns)
     - pins
   * - 2.0.1
     - slow
     - 1.204 to 2.323
     - ``A_CLK`` of bank 2's SRAM, a fetch-index register of channel 12
   * - 2.0.1
     - fast
     - 0.510 to 0.973
     - ``A_CLK`` of bank 2's SRAM, a channel-table register of the command
       decoder
   * - 2.0
     - slow
     - 1.182 to 2.257
     - ``A_CLK`` of bank 6's SRAM, a fetch-index register of channel 10
   * - 2.0
     - fast
     - 0.507 to 0.955
     - ``A_CLK`` of bank 6's SRAM, a staging-word register of channel 2

The port budgets are those of the specification, section *Timing plan*.
They keep their figures in ns at 160 MHz, so the whole of the shorter period
comes out of the block's share of each port path:

.. list-table:: Port budgets in ``func``, from the mean clock arrival at the registers
   :header-rows: 1
   :widths: 50 10 20 20

   * - ports
     - direction
     - budget outside the block (ns)
     - period less the budget (ns)
   * - ``bs_valid``, ``bs_data``
     - in
     - 2.5
     - 3.75
   * - ``cmd_valid``, ``cmd_data``, the ``memtest_`` inputs, ``scan_en``,
       ``scan_in``, ``test_mode``, ``rst_n``
     - in
     - 3.6
     - 2.65
   * - ``rf_valid``, ``rf_first``, ``rf_data``, ``rf_error``,
       ``memtest_read_data``, ``scan_out``
     - out
     - 3.2
     - 3.05
   * - ``cmd_ready``
     - out
     - 3.9
     - 2.35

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
pin at one period plus the mean register clock arrival, counted from the
edge at the ``clk`` pin, because the input budget counts from the mean
arrival and not from that edge. The synchronizer takes the release in
whichever cycle it lands, so the bound only keeps the pin's path within one
period. In release 2.0.1 the bound is 8.349 ns, and the worst path meets it
with 1.977 ns to spare at the slow corner (run 021). Release 2.0 bounded the path at two
periods (12.5 ns). A reset ends a running line at once; what it does to the
SRAM contents is given in the interface, section *Reset*.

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
clock gate is open, and the tester must mask them. In release 2.0.1's scan
shift simulation (run 021) the capture left 192 of these registers unknown,
32 on each of chains 0, 1, 2, 4, 5 and 7, and every other flip-flop known.
``scan_en`` selects the scan input of every flip-flop and opens every clock
gate through its test input, so that every register shifts.

.. list-table:: Chain lengths of release 2.0.1 (run 021), from ``build/flow/scan_chains.tcl``
   :header-rows: 1

   * - chains
     - flip-flops each
   * - 0, 1, 2, 3, 4, 5, 6
     - 1,425
   * - 7
     - 1,424

Release 2.0 has the same lengths (run 019). One load or unload of the chains
takes 1,425 cycles, 57.0 us at 25 MHz. The scan shift simulation (``make
scan-shift``, part of ``make signoff``) runs a flush, a capture and a reset
pattern through every chain of the final netlist. For the reset pattern the
chains are loaded with ones, the clock is held, ``rst_n`` is pulsed low for
three cycles with ``test_mode`` high, and every scan flip-flop must then
read 0.

Memory test
-----------

The SRAM macros are tested through the memory-test port in ``func``, not by
scan. With ``memtest_enable`` high and no line armed or running, a request
on ``memtest_write`` or ``memtest_read`` reaches row ``memtest_address`` of
macro ``memtest_select`` (0 to 7, 256 rows of 32 bits each). A read returns
its data on ``memtest_read_data`` five cycles after the request. Requests may
be given in every cycle, from the second cycle after reset on, with no wait
after ``memtest_enable`` rises. Raising ``memtest_enable`` also holds off the
command stream from the next cycle. What a reset does to the SRAM contents
and to an access in flight is given in the interface, section *Reset*. The
four slices can be tested side by side.

Fill, density and checks not run
--------------------------------

Every free site of the core holds a fill cell (``sg13g2_fill_1`` to
``sg13g2_fill_8``). The flow places no decap cells, which break the Metal1
spacing rule M1.b. Metal1 to Metal5 and TopMetal1 carry floating metal fill
(datatype 22), shapes of 1 to 5 um on a side in steps of 0.5 to 1 um,
placed 0.45 um from wires and 0.5 um apart on Metal1 to Metal5, and the
flow platform's 10 by 5 um shapes on TopMetal1. The block has no TopMetal2
and no Activ or GatPoly fill. The routed layout of release 2.0.1 uses 58.7%
of the core for cells and macros, the spare cells included (run 021),
against 58.4% in release 2.0 (run 019).

The sign-off runs the kit's main rules on the GDS. It leaves out the kit's
extra and density rules at this size, and ``make decks`` runs them on the
GDS. In release 2.0.1's run 021, from a clean clone, every extra rule and
every density rule over 800 um windows passed, and two global rules did
not:

.. list-table::
   :header-rows: 1
   :widths: 25 18 18 14 25

   * - rule
     - release 2.0.1, run 021
     - release 2.0, run 019
     - minimum
     - left to
   * - AFil.g, Activ
     - 34.24%
     - 34.19%
     - 35%
     - the chip's front-end fill
   * - TM2.c, TopMetal2
     - 0%
     - 0%
     - 25%
     - the chip grid and its fill

Metal2 covers 35.38% of release 2.0.1 against its global minimum of 35%
(rule M2.j), and covered 35.68% of release 2.0, after the metal fill's finer
steps of shape size brought it over the minimum (run 019). The global rules judge the
whole chip. With four slices in the chip, the chip's fill elsewhere must
bring Activ above 35% over the whole die and keep Metal2 above it, and its
TopMetal2 grid and fill must cover the slices too. The fill is not in the
extracted parasitics, as sign-off's extraction leaves it out as well.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - state
   * - the SRAM layouts in DRC and LVS
     - taken as the kit's black boxes
   * - the kit's extra and density rules
     - run by ``make decks`` on the GDS of release 2.0.1 and of the
       derivative in run 021, from a clean clone, with Activ and TopMetal2
       left to the chip
   * - equivalence of the final netlist with the RTL
     - in the sign-off's register check, 64 of release 2.0.1's 35,489
       compare points (run 021, as in release 2.0's run 019) and 63 of the
       derivative's 35,958 (run 021),
       the FIR's pair sums among them, rest on 20,000 random cycles, not on
       a proof. The
       project's equivalence check proves the placed netlist equal to the
       RTL in full, and the sign-off's equivalence check proves the final
       netlist equal to the synthesized one
   * - glitch power
     - not counted, since the activity comes from a simulation without
       delays
   * - capture patterns for the clock-gate enables
     - not applied, since the scan shift simulation flushes, captures once
       and applies a reset pattern

Derivative D4K 1.0
------------------

The derivative ``como_rbf_d4k`` holds 4,096 samples of delay per channel for
probes steered to wide angles. It has release 2.0.1's clock, command stream,
ports, port budgets and floorplan topology, with eight
``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros of twice the depth and the
outline that they need. Its top module, and the cell name of every hand-off
view, is ``como_rbf_d4k``, so that its views never meet release 2.0.1's.
Every instance name of its netlist starts with ``u_core.``, the wrapper's
instance of ``como_rbf`` (for example
``u_core.g_bank[3].u_memory.g_rows.u_sram``). Its figures come from run 021.

Function
~~~~~~~~

For any command stream whose payload bits that release 2.0.1 does not name
are zero and whose enabled channels' delays stay within 44 to 2,047, every
port of the derivative matches release 2.0.1 in every cycle, memory-test
traffic aside. So ``rf_first`` comes 36 cycles after the first sample,
channel faults and saturation show in ``rf_error`` in the same cycles, and
four derivatives in a row are aligned as in the section *Lines across four
slices*. The differences are these (interface, section *Derivative D4K*):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 2.0.1
     - derivative
   * - delay range of a channel
     - 44 to 2,047
     - 44 to 4,095
   * - start delay
     - 11 bits, ``CHANNEL`` word 0 bits 26:16
     - 12 bits, bits 10:0 as before and bit 11 in ``CHANNEL`` word 1
       bit 16
   * - ``CHANNEL`` word 1 bit 16
     - ignored
     - bit 11 of the start delay
   * - ``memtest_address``
     - 8 bits, rows 0 to 255
     - 9 bits, rows 0 to 511
   * - test read data on ``memtest_read_data``
     - cycle *t* + 5
     - cycle *t* + 6
   * - test request to the macro of an access requested in *t* - 1
     - performed
     - ignored, ``rf_error`` high from *t* + 2

A delay above 4,095 or below 44 faults the channel as release 2.0.1 faults
one outside 44 to 2,047. A beam sequencer can send the derivative release
2.0.1's ``CHANNEL`` packets unchanged, with bit 16 of word 1 clear, and sets
that bit only for a start delay of 2,048 or more.

A memory-test request in cycle *t* that would be performed (``memtest_enable``
high in *t* and the line idle in *t* + 1) is ignored when it names the macro
of a performed access requested in cycle *t* - 1. It then writes nothing,
reads nothing and leaves ``memtest_read_data`` unchanged, and ``rf_error``
is high from cycle *t* + 2. Requests to different macros may come in every
cycle, and a request two cycles after a performed one to the same macro is
performed. A march over one macro therefore requests in every second cycle,
or interleaves two macros.

Inside the block the macro takes longer than a period from ``A_CLK`` to
``A_DOUT``, so the read-data register loads on the second edge after the
read (specification, section *Two-cycle read*). The functional constraints
carry a multicycle path of two for setup and one for hold from the macros'
``A_DOUT`` to the read-data registers only. No port sees it.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2593.08 by 1296.54 um (3.362 mm2) with the long side south, and
the core 2569.92 by 1273.86 um in 337 rows. Four slices side by side take at
least 10,372.32 um. The macros, 416.64 by 191.34 um, sit in release 2.0.1's
topology: a north row in orientation N and a south row in orientation FS,
pins facing the central band, column *j* holding bank 2 *j* north and
2 *j* + 1 south, and the pin window between the south pairs. The layers are
release 2.0.1's, and TopMetal2 is left to the chip.

The pins keep release 2.0.1's order and pitch, with ``memtest_address[8]``
beside the rest of its bus, and ``clk`` lies at the centre of the south
edge. The tables below were generated by ``scripts/pin_table.py`` from the
derivative's final DEF (run 021) and are regenerated by::

    python3 scripts/pin_table.py --def build/flow_d4k/final/como_rbf_d4k.def --split bs_data=4 --update doc/integration.rst

.. pin tables generated by scripts/pin_table.py from build/flow_d4k/final/como_rbf_d4k.def (sha256 1b58b38f83d3)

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
     - 1127.52 to 1133.28
   * - ``scan_out[0:3]``
     - out
     - Metal2
     - 1135.20 to 1140.96
   * - ``memtest_enable``
     - in
     - Metal2
     - 1142.88
   * - ``memtest_select[0:2]``
     - in
     - Metal2
     - 1144.80 to 1148.64
   * - ``memtest_address[0:8]``
     - in
     - Metal2
     - 1150.56 to 1165.92
   * - ``memtest_write``
     - in
     - Metal2
     - 1167.84
   * - ``memtest_read``
     - in
     - Metal2
     - 1169.76
   * - ``memtest_write_data[0:31]``
     - in
     - Metal2
     - 1171.68 to 1231.20
   * - ``bs_valid``
     - in
     - Metal2
     - 1233.12
   * - ``bs_data[0:3]``
     - in
     - Metal2
     - 1235.04 to 1240.80
   * - ``bs_data[4:7]``
     - in
     - Metal2
     - 1242.72 to 1248.48
   * - ``bs_data[8:11]``
     - in
     - Metal2
     - 1250.40 to 1256.16
   * - ``bs_data[12:15]``
     - in
     - Metal2
     - 1258.08 to 1263.84
   * - ``bs_data[16:19]``
     - in
     - Metal2
     - 1265.76 to 1271.52
   * - ``bs_data[20:23]``
     - in
     - Metal2
     - 1273.44 to 1279.20
   * - ``bs_data[24:27]``
     - in
     - Metal2
     - 1281.12 to 1286.88
   * - ``bs_data[28:31]``
     - in
     - Metal2
     - 1288.80 to 1294.56
   * - ``clk``
     - in
     - Metal2
     - 1296.48
   * - ``rst_n``
     - in
     - Metal2
     - 1298.40
   * - ``cmd_valid``
     - in
     - Metal2
     - 1300.32
   * - ``cmd_data[0:31]``
     - in
     - Metal2
     - 1302.24 to 1361.76
   * - ``cmd_ready``
     - out
     - Metal2
     - 1363.68
   * - ``rf_valid``
     - out
     - Metal2
     - 1365.60
   * - ``rf_first``
     - out
     - Metal2
     - 1367.52
   * - ``rf_data[0:15]``
     - out
     - Metal2
     - 1369.44 to 1398.24
   * - ``rf_error``
     - out
     - Metal2
     - 1400.16
   * - ``memtest_read_data[0:31]``
     - out
     - Metal2
     - 1402.08 to 1461.60
   * - ``test_mode``
     - in
     - Metal2
     - 1463.52
   * - ``scan_en``
     - in
     - Metal2
     - 1465.44
   * - ``scan_in[4:7]``
     - in
     - Metal2
     - 1467.36 to 1473.12
   * - ``scan_out[4:7]``
     - out
     - Metal2
     - 1475.04 to 1480.80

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
     - 13
     - 13.98 to 2476.38
     - 205.20
     - 4.00
     - 11.12 to 1285.83
   * - ``VSS``
     - TopMetal1
     - 13
     - 116.58 to 2578.98
     - 205.20
     - 4.00
     - 10.71 to 1285.42

.. end of the pin tables

The supply straps keep the pitch of 205.20 um, 13 of each net, since two
straps of each net over every macro still set it (specification, section
*Derivative D4K*).

Figures
~~~~~~~

.. list-table:: The derivative against release 2.0.1, both run 021
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - derivative
     - release 2.0.1
   * - setup slack, slow corner, ``func``
     - +0.144 ns
     - +0.063 ns
   * - hold slack, fast corner, ``func``
     - +0.070 ns
     - +0.075 ns
   * - static IR drop, typical corner
     - 0.13% (1.54 mV)
     - 0.18% (2.15 mV)
   * - placed standard cells
     - 64,032
     - 63,424
   * - synthesized cells
     - 48,345
     - 47,071
   * - registers, all on the scan chains
     - 11,550
     - 11,399
   * - utilization of the core, cells and macros
     - 57.8%
     - 58.7%
   * - spare cells, tie cells, clusters
     - 860, 264, 76
     - 710, 224, 66
   * - farthest point of the cell area from a cluster
     - 140.9 um
     - 144.5 um

The worst setup path runs from the line counter into a channel stage's
position register, and the worst hold path from a bank controller's data
register into its SRAM's data input. Each spine and controller cluster
holds two ``sg13g2_buf_4`` (28 spine and 8 controller clusters), and the
derivative uses none of its spare cells. With the measured drop, the chip
grid may spend up to 4.87% over a slice.

Clock and port budgets
~~~~~~~~~~~~~~~~~~~~~~

The clock tree is release 2.0.1's, each SRAM clock on its bank gate through
one buffer. The two-cycle read leaves over 5 ns from ``A_DOUT`` to the
read-data register, so the read no longer needs a lead of the SRAM clock.
The lead serves the hold of the SRAM inputs instead, and the layout figures
fail below the derivative's target of 0.6 ns at the slow corner
(specification, section *Derivative D4K*).

.. list-table:: Clock arrival of the derivative after the edge at the ``clk`` pin (run 021)
   :header-rows: 1
   :widths: 50 25 25

   * - clock pins
     - slow (ns)
     - fast (ns)
   * - registers, earliest
     - 1.936
     - 0.806
   * - registers, latest
     - 2.217
     - 0.930
   * - registers, mean, from which the port budgets count
     - 2.114
     - 0.882
   * - SRAM ``A_CLK``, earliest and latest of the eight
     - 1.287 to 1.357
     - 0.551 to 0.575
   * - lead of each SRAM clock over its bank's registers
     - 0.753 to 0.814
     - 0.305 to 0.324

.. list-table:: Insertion delay of the derivative (run 021)
   :header-rows: 1
   :widths: 20 20 60

   * - corner
     - earliest to latest (ns)
     - pins
   * - slow
     - 1.207 to 2.349
     - ``A_CLK`` of bank 4's SRAM, a coefficient register of the command
       decoder
   * - fast
     - 0.514 to 0.992
     - ``A_CLK`` of bank 4's SRAM, a channel-table register of the command
       decoder

The derivative has 0.280 ns of skew between its registers and 0.136 ns
between its port registers at the slow corner. Its mean arrival is 0.015 ns
later at the slow corner and 0.010 ns later at the fast one than release
2.0.1's, so a chip tree balanced for one product must be balanced again
for the other.
The port budgets are release 2.0.1's in ns (section *Clock*), counted from
the derivative's own mean arrival. The bound of the ``rst_n`` path is
8.364 ns, one period plus that arrival, and the worst path meets it with
2.111 ns to spare at the slow corner.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Power of the derivative (run 021)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - workload
     - slow, cells (mW)
     - slow, SRAMs (mW)
     - typical, cells (mW)
     - typical, SRAMs (mW)
   * - idle, clock running, no line
     - 1.63 (3.3%)
     - 0.010
     - 1.93 (3.2%)
     - 0.002
   * - 8 channels open
     - 21.79 (43.9%)
     - 2.13
     - 26.03 (43.8%)
     - 2.61
   * - full load, 32 channels
     - 49.64
     - 8.52
     - 59.43
     - 10.47
   * - spine share of full load
     - 24.6%
     -
     - 24.5%
     -

The limits are release 2.0.1's. The full load is 1.16 mW under the ceiling
of 50.8 mW at the slow corner, about 2.48 nJ per RF sample. The derivative
stays 1.1 points under the quarter limit at the slow corner and 1.2 at
typical, and 0.4 points under the spine budget at slow and 0.5 at typical.
The larger macros take 1.67 mW more than release 2.0.1's at full load and
the slow corner.

Scan, fill and checks
~~~~~~~~~~~~~~~~~~~~~

The eight chains hold 11,550 flip-flops, chains 0 to 5 with 1,444 each and
chains 6 and 7 with 1,443, so one load or unload takes 1,444 cycles,
57.76 us at 25 MHz. The 36 spare flip-flops stay outside the chains. In the
derivative's scan shift simulation the capture left 160 read-data registers
unknown, 32 on each of chains 0, 1, 3, 4 and 5, and every other flip-flop
known.

The fill is release 2.0.1's. ``make decks SETTINGS=flow/settings_d4k.mk``
ran the kit's extra and density rules on the derivative's GDS, and every
extra rule and every density rule over 800 um windows passed. Two global
rules are left to the chip: Activ at 33.71% against 35% (AFil.g) and
TopMetal2 at 0% against 25% (TM2.c).

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make views SETTINGS=flow/settings_d4k.mk`` builds the derivative's views
from its final layout under ``build/flow_d4k/final`` and writes them to
``build/flow_d4k/views``, each named ``como_rbf_d4k``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - file
   * - layout
     - ``como_rbf_d4k.gds``, one top cell ``como_rbf_d4k``
   * - abstract
     - ``como_rbf_d4k.lef``
   * - timing, slow and fast
     - ``como_rbf_d4k_slow.lib``, ``como_rbf_d4k_fast.lib``
   * - netlist
     - ``como_rbf_d4k.v``
   * - parasitics, slow and fast
     - ``como_rbf_d4k_slow.spef``, ``como_rbf_d4k_fast.spef``
   * - constraints
     - ``como_rbf_d4k_func.sdc``, ``como_rbf_d4k_capture.sdc``,
       ``como_rbf_d4k_shift.sdc``

They are made and checked as release 2.0.1's (section *Hand-off views*).
The functional constraints of the views carry the multicycle path of the
two-cycle read and count the port budgets from 2.114 ns at the slow corner
and 0.882 ns at the fast one. The final layout itself is built by
``make final final_report SETTINGS=flow/settings_d4k.mk``.

Run 012: full-load power and layout overhead
============================================

Release 1.0 drew 56.89 mW of standard-cell power at full load at the slow
corner, with the spine at 25.8% of it against the plan's 25%, and placed
12,923 cells on top of the 46,070 that synthesis gave. This run found where
that power and those cells go, removed the causes that the figures named, and
checked that both power ratios still hold.

Breakdown of release 1.0
------------------------

``make power-breakdown`` (``scripts/power_breakdown.py``) reads the power
check's reports of the ``idle``, ``quarter`` and ``workload`` runs and parts
cells and power by class and by unit. On a rebuild of release 1.0 (commit
``129c47a``, the same GDS as run 010), slow corner, full load:

.. code-block:: text

   class                                  cells      idle   quarter      full
   registers                             11,491     0.546    13.263    33.513
   clock gates                              302     0.156     0.378     0.923
   clock-tree buffers                     2,608     2.102     6.797    14.260
   hold buffers                           1,282     0.001     0.101     0.176
   design-rule buffers, reset             2,018     0.001     0.001     0.001
   design-rule buffers, scan enable       2,219     0.001     0.001     0.001
   design-rule buffers, broadcast         1,526     0.002     0.252     0.252
   design-rule buffers, data              3,079     0.003     0.730     1.556
   tie cells                                882     0.000     0.000     0.000
   logic                                 33,568     0.018     3.306     6.209

   unit                       copies    cells     regs     idle  quarter     full
   channel packer                 32    1,783    1,024    0.004    3.729   13.949
   focus recursion                32   15,982    1,600    0.014    3.821   13.881
   channel stage                  32   18,834    3,872    0.021    2.792   10.493
   FIR                             1    6,227      821    0.039    6.311    6.338
   bank controller                 8    2,926      624    0.443    1.423    3.899
   apodization sum                 1    1,698      130    0.023    1.442    2.621
   bitstream input                 1      156       65    0.106    1.086    1.087
   memory test port                1      579       90    0.525    0.541    0.602

Registers draw 31.0 mW of internal power, almost all of it at their clock
pins, so the power follows the number of registers clocked in a cycle and the
clock buffers above them. Every row of the unit table includes the clock and
repair buffers that drive its registers.

Changes
-------

Each change names the row that gave its reason.

* Channel packer. The 32 word registers of each packer were clocked in every
  count of a line for a word that is written once in 32 counts. Each byte of
  the word is now a shift register of its own, behind its own gate, clocked
  only in the eight counts that fill it. 256 of the 1,024 word registers are
  clocked in a cycle instead of all of them.
* Command decoder and memory-test port. The 64 table and coefficient gates
  hung on the root clock, so their clock pins and the 74 buffers above them
  ran in every cycle, lines included. They now hang below the parser gate,
  which opens only on a processed word. The 58 memory-test request registers
  ran free; they now have a gate that opens only while ``memtest_enable``,
  its register or a read in flight is high.
* Apodization sum and the bitstream line register. Both were spine units
  whose registers serve one bank each, and were clocked in every cycle of a
  line whatever the aperture. The signed terms and the bank partial sum move
  into a ``bank_sum`` in each bank, and the line register into a
  ``bank_input``, both below the bank gate, so a bank with no enabled channel
  does not clock them. The bank gate now stays open from the line-start edge
  to the end of the drain, which also replaces the cycle-after-the-line
  register of the bank controller.
* FIR. The largest spine unit registered its four products (112 registers)
  and then their sum. The four products are now summed in the cycle that
  multiplies them and registered as one 30-bit group sum; a second register
  keeps the latency, so the output timing is unchanged.
* Tie cells. The design-rule repair gave each of the 880 tied SRAM pins its
  own tie cell. Up to eight pins within 40 um now share one
  (``flow/ties.tcl``), which leaves 155 tie cells.
* Clock tree. With a skew bound of 0.1 ns the tree builder kept the tree at
  76 to 93 ps by padding short branches with delay buffers, often above their
  gates, where they run in every cycle. With 0.25 ns it builds a tree of
  0.16 ns skew with 2,320 buffers in place of 2,614 on the same RTL, and the
  hold repair at the fast corner closes the gated branches.

Every trial was judged on a routed and extracted layout, because the flow
reaches GDS in about four minutes and the clock tree, which is a third of the
power, exists only after placement. No trial was judged at placement or
global route.

Trial layouts
-------------

Each trial was built from the working tree in its own folder and measured by
``make power-ratio``. Power is standard cells at the slow corner; the ratios
are of full load.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - full mW
     - idle
     - quarter
     - spine
     - cells
     - setup, hold ns
   * - 1.0
     - release 1.0 rebuilt
     - 56.89
     - 5.0%
     - 43.6%
     - 25.8%
     - 58,993
     - 0.736, 0.081
   * - p1
     - packer bytes
     - 46.25
     - 6.1%
     - 48.2%
     - 31.2%
     - 59,096
     - 0.348, 0.079
   * - p2
     - p1, parser and memory-test gates, bank sum in the banks
     - 44.28
     - 3.6%
     - 45.7%
     - 25.0%
     - 58,467
     - 0.387, 0.079
   * - p3
     - p2, line register in the banks
     - 45.14
     - 4.2%
     - 44.3%
     - 24.0%
     - 60,720
     - 0.415, 0.063
   * - p4
     - p3, shared tie cells
     - 45.41
     - 4.1%
     - 44.0%
     - 23.6%
     - 60,448
     - 0.623, 0.086
   * - p5
     - p4, skew bound 0.25 ns
     - 43.66
     - 4.0%
     - 44.9%
     - 24.4%
     - 59,422
     - 0.313, 0.078
   * - p6
     - p4, bank sum and line register below the bank gate
     - 44.62
     - 3.6%
     - 44.0%
     - 24.6%
     - 61,404
     - 0.386, 0.076
   * - p7
     - p6, skew bound 0.25 ns
     - 43.19
     - 3.3%
     - 44.5%
     - 25.1%
     - 58,791
     - 0.159, 0.064
   * - p8
     - p7, FIR group sum
     - 42.24
     - 3.4%
     - 43.4%
     - 23.8%
     - 58,386
     - 0.331, 0.076

The packer alone met the full-load target but failed the quarter ratio
(48.2%), as the plan's *S* + (1 - *S*) / 4 foretells for a saving on the bank
side only. Every later step worked on the spine. The skew bound saved
power and cells in both p5 and p7, but on the bank side, and pushed the spine
share back up to 25.1% until the FIR change took 0.7 mW off the spine. The
cell count moves by several hundred between trials of the same RTL, mostly in
timing and hold repair buffers. p8 is the layout that the flow builds from
commit ``33f8bd1``: ``make`` on the committed files gave the same GDS (MD5
``b117727520e179810f0964ccb2b1c5eb``).

Before and after
----------------

Release 1.0 against p8, slow corner, full load unless stated:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - p8
   * - standard cells, full load
     - 56.89 mW
     - 42.24 mW (-25.8%)
   * - idle, quarter
     - 2.83 mW (5.0%), 24.83 mW (43.6%)
     - 1.42 mW (3.4%), 18.32 mW (43.4%)
   * - typical corner: full, idle, quarter
     - 67.78 mW, 5.0%, 43.8%
     - 50.52 mW, 3.3%, 43.3%
   * - spine share
     - 25.8%
     - 23.8% (10.04 mW of 42.24)
   * - SRAM macros, full load
     - 6.00 mW
     - 5.99 mW
   * - registers (internal power)
     - 11,491, 33.5 mW (31.0)
     - 11,401, 23.8 mW (22.2)
   * - clock gates
     - 302
     - 414
   * - clock-tree buffers
     - 2,608, 14.3 mW
     - 2,359, 9.2 mW
   * - clock buffers in fanout-1 chains, longest chain
     - 245, 7
     - 118, 9
   * - hold buffers
     - 1,282
     - 1,508
   * - design-rule buffers: reset, scan enable, test mode
     - 2,018, 2,219, 10
     - 2,036, 2,064, 10
   * - design-rule buffers: broadcast, data
     - 1,526, 3,079
     - 1,588, 3,585
   * - tie cells
     - 882
     - 155
   * - logic
     - 33,568
     - 33,263
   * - placed cells (synthesized)
     - 58,993 (46,070)
     - 58,386 (46,176)
   * - setup, hold
     - +0.736, +0.081 ns
     - +0.331, +0.076 ns

By unit, full load: packers 13.95 to 4.51 mW, FIR 6.34 to 5.61 mW,
apodization sum 2.62 mW to 0.61 mW in the spine and 1.75 mW in the bank
sums, memory-test port 0.60 to 0.15 mW, command decoder with its tables and
coefficients 1.17 to 0.33 mW.
The recursion (12.96 mW) and the stage (9.88 mW) are now the largest units;
both do useful work in every cycle of an open channel.

The reset release path of run 010 from ``u_reset.stages[1]`` to
``u_command.line_mask[19]`` now passes the test-mode multiplexer and 12
buffers (7 of them ``sg13g2_buf_1`` at fanouts of 1 to 6) and arrives 2.35 ns
after the synchronizer's output, with a recovery slack of +3.84 ns at the
slow corner (+1.84 ns at 1.0). The worst recovery slack from the
synchronizer is +2.15 ns, at ``u_halfband.product_6[17]``.

Checks on the way
-----------------

* The bench passed all 15 items bit-exact after each RTL step. Coverage is
  99.6% of lines and 98.9% of branches. The mutation check passes at 90% of
  all drawn mutants and 85% of control mutants, the bar.
* The first mutation run failed because ``design.json`` did not list the two
  new modules; the bench had found them by itself.
* The equivalence check proves the placed netlist of p8 equal to the RTL.
* The tool check of the placed design failed on p8's first build: the 155
  new tie cells had their supply pins on no net. ``flow/ties.tcl`` now joins
  them; the GDS did not change.

Not done
--------

* Glitch power is not counted; the power check uses net toggle counts from a
  zero-delay simulation.
* The recursion's delay and excess registers (16 of its 50) change only on a
  hold or skip and could have a gate of their own. That saving is on the bank
  side, the full-load target was met without it, and it would raise the
  spine share, so it was not tried.

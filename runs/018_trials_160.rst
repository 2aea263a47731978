Run 018: trial layouts at 6.25 ns
=================================

Release 2.0 runs the block at 160 MHz with release 1.2.1's function. The
first trial (t0) took the tree at commit ``c715544``, which is release
1.2.1's RTL with the saturation flag folded in and the level
``como_rbf_160`` at 6.25 ns, through the whole flow and the power check.
Four further trials tested the RTL changes that the plan proposed for the
paths within 0.9 ns of the period at 140 MHz. Every trial was judged on a
routed and extracted layout, since the power targets bind and the clock tree
exists only after placement. Timing is the flow's final timing, which agrees
with sign-off's within a few picoseconds (run 009).

The merged RTL at 6.25 ns
-------------------------

At placement, with ideal clocks, only the FIR missed, and the path of the
saturation flag into ``rf_error`` that the plan feared was not binding:

.. code-block:: text

    from                   to                      paths    worst  worst path
    fir_filter             fir_filter                 19   -0.137  u_fir.operand_coefficient[25] -> u_fir.group_sum[27]
    bank_sum               apodization_sum             2    0.211  g_bank[4].u_sum.sum[0] -> u_sum.total[9]
    halfband_decimator     halfband_decimator          4    0.242  u_halfband.pair[1] -> u_halfband.product_10[26]
    delay_memory           bank_controller           256    0.263  g_bank[6].u_memory.u_sram -> g_bank[6].u_controller.read_data[1]
    line_control           focus_recursion           180    0.323  u_line.line_first -> g_channel[16].u_recursion.current_rate[4]
    line_control           channel_stage              18    0.342  u_line.line_first -> g_channel[16].u_stage.fetch_index[6]
    halfband_decimator     line_control                1    0.382  u_halfband.partial_inner[0] -> u_line.rf_error

After the clock tree, repair and routing the register paths met, but with
little margin and at a cost in power:

.. code-block:: text

    worst slack max -0.069     rst_n -> u_reset.stages[0] (recovery, max delay of one period)
    fir_filter             fir_filter                 17    0.037
    line_control           bank_controller            13    0.222
    bank_sum               apodization_sum             3    0.246
    line_control           focus_recursion           203    0.261
    line_control           channel_stage              61    0.262
    worst slack min 0.078 (fast corner)

    power mW        slow     typical
    idle           1.632       1.937     3.2%
    quarter       22.926      27.474    45.0%
    workload      50.902      61.058
    spine share                          25.3%
    POWER RATIO MISS

The full load exceeded the ceiling of 50.8 mW, the quarter ratio sat on its
limit and the spine share was over its budget. The FIR alone drew 7.75 mW in 8,471 cells,
against 5.54 mW in 6,193 cells in release 1.2 at 140 MHz: the repair had
sized and buffered its multipliers to close the one-cycle sum of four
products. The only failing endpoint was the reset pin's bound. Its input
delay counts from the mean register clock arrival (2.35 ns) and its
``set_max_delay`` from the ideal edge, so one period left 0.3 ns for the pin
buffer and the recovery time. The bound is now two periods, with the reason
in the constraints; the synchronizer takes the release in whichever cycle it
lands.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - RTL
     - setup, hold ns
     - full mW
     - idle
     - quarter
     - spine
     - cells
   * - t0
     - release 1.2.1's, merged
     - -0.069, +0.078
     - 50.90
     - 3.2%
     - 45.0%
     - 25.3%
     - 65,923
   * - t1
     - FIR pair sums
     - -0.008, +0.076
     - 49.45
     - 3.1%
     - 43.8%
     - 24.3%
     - 61,475
   * - tA
     - bank sums at *n* + 3, column register, FIR products registered
     - +0.417, +0.075
     - 48.31
     - 3.1%
     - 44.5%
     - 25.0%
     - 61,322
   * - tB
     - bank sums at *n* + 3, column register, FIR pair sums
     - +0.228, +0.081
     - 48.12
     - 3.1%
     - 43.8%
     - 24.2%
     - 60,935

t0 ran at eight threads and the others at four, so cell counts move by a few
hundred between them for the same RTL. In t1 the worst path moved to the bank
partial sums into the total (-0.008 ns). The plan's FIR change, a register for
each product (tA), gave the most slack but 82 more registers clocked in every
cycle of a line, which put the spine share at 25.0%. Adding the products in
pairs in the multiply cycle and registering the two pair sums (tB) needs 30
more registers and gave the lowest power, so tB's FIR was taken. The bank sums
move as the plan proposed in both.

Three further changes of the plan were measured and left out:

* Per-bank copies of the line-start flag, the run flag and the count, loaded
  on the same edges as the originals, took line control to the stages from
  +0.146 to +0.503 ns at placement for 144 registers and eight clock gates. In
  the routed layout of tB these paths are at +0.228 to +0.334 ns without them,
  and at +0.495 ns in run 019, so the registers would only add power.
* Copies of the channel mask per column. The worst path from the mask
  register is +1.98 ns at placement, and the gate enables that it feeds +2.9
  to +4.0 ns.
* A range test for the saturation flag formed from the adder's operands. The
  path is +0.38 ns at placement in t0 and over 1 ns after repair, and the flag
  is the top two bits of the final sum, which needs the same carry chain.

Result
------

The tree at commit ``438bb16`` holds tB's RTL with two ``sg13g2_buf_4`` in
each spine and controller spare cluster. Built by ``make`` at eight threads it
is run 019's layout: setup +0.345 ns and hold +0.072 ns in sign-off, full
load 48.30 mW, idle 3.1%, quarter 44.2% and spine share 24.7%.

Not done
--------

* No trial was run with more than one seed of the placer, so the spread of the
  figures between runs of one RTL is known only from tB against run 019
  (48.12 against 48.30 mW, spine 24.2% against 24.7%).
* The trials were judged by the flow's timing and the power check, not by the
  whole sign-off.

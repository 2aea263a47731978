Run 002: first placement at full size
=====================================

The flow ran from synthesis through detailed placement (``make checks
report``) at ``FIR_TAPS`` 32: outline from run 001 at 53%, macro rows, the
south pin window, scan swap, power grid, timing-driven global placement,
scan stitching by location and detailed placement. Timing is at the slow
corner with 5% derates, 0.2 ns setup uncertainty and ideal clocks.

.. image:: images/placement_01.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 2388.96 x 1194.48 um, 2365.92 x 1171.80 um
   * - utilization at floorplan, as placed
     - 52.9%, 55.2%
   * - placed instances
     - 54,544 (7,594 repair buffers, 872 tie cells at macro pins)
   * - scan chains
     - 8, of 1,436 and 1,437 flip-flops
   * - worst setup slack, TNS
     - +0.457 ns, 0
   * - worst hold slack (ideal clocks)
     - -0.553 ns
   * - global placement overflow
     - 0.099
   * - global route estimate
     - no overflow, 13% usage, 76% at the tightest spot

The only path with less than 0.5 ns of slack runs from an FIR operand
register to its product register. An earlier RTL had 15 to 25 paths of about
0.4 ns from the line control's ``line_first`` to the recursions' rate
registers, which the recursion's count-zero multiplexer now keeps short.

The longest path into a reset pin runs from the reset synchronizer through
22 buffers to a staging-word register, 5.6 ns for a recovery slack of
0.99 ns; the clock tree adds latency on both ends, so this path is watched
in the next run.

The floorplan check (``scripts/check_floorplan.py``) passed all 57 of its
items. It was seen to fail on a copy of the placed DEF with bank 2 turned to
FS and ``clk`` moved onto TopMetal2 outside the window (five failures, exit
1). The tool checks stopped on an SDC name that matches nothing, on missing
output delays, and on a moved macro.

Not run here: clock tree, hold repair, routing and sign-off timing.

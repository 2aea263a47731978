Run 006: timing sign-off passes
===============================

The flow of run 005 c with its fixes ran from the repair after the tree to
the final layout (101 s for those stages), then the sign-off timing groups.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS ns
     - hold WNS ns
     - other
   * - repair after the tree
     - 58,173
     - +0.039
     - +0.056
     - 511 limit buffers, 8 port buffers, 756 hold buffers
   * - global route
     - 58,796
     - +0.478
     - +0.101
     - no overflow at the end, 18 antenna nets mended
   * - detailed route
     -
     -
     -
     - 0 violations
   * - final, extracted
     -
     - +0.366
     - +0.069
     - 1,599,799 um2 with macros (58%), 107,176 fill cells

.. image:: images/final_01.png
   :width: 600

Sign-off excerpt::

    PASS  electrical   28 of 28 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      15 of 15 items passed
    PASS  slack        57 of 57 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       15 of 15 items passed
    PASS  sdc          29 of 29 items passed
    figures: period_ns=7.142 setup_slack_ns=0.60838 hold_slack_ns=0.073085

Against run 004, setup slack fell from +0.883 to +0.608 ns, as the
``scan_en`` tree now meets its 3.6 ns budget, hold went from +0.082 to
+0.073 ns, and the electrical failures went from 4 items to none. Clock
latency is 2.12 ns at the slow corner, skew 0.27 ns between registers, and
the registers at the ports lie within 0.09 ns of the mean arrival. The flow's
hold margin of 0.1 ns leaves about 0.07 ns at sign-off, at the SRAM data
inputs and scan data pins at the fast corner.

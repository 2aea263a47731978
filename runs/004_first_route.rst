Run 004: first run from placement to GDS
========================================

``make final_report`` ran the clock tree of run 003, timing and design
repair after the tree with the constraints read again (both corners, hold
margin 0.1 ns), global route with antenna repair, detailed route, fill,
the final database, DEF, netlist and GDS, and extraction at both corners.
The sign-off timing groups then ran on the result. The whole flow from the
floorplan took 98 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS ns
     - hold WNS ns
     - other
   * - clock tree
     - 57,269
     - -0.761
     - -0.088
     - 2,733 clock buffers
   * - repair after the tree
     - 57,732
     - +0.786
     - +0.100
     - 755 hold buffers, 7,018 cells resized
   * - global route
     - 58,344
     - +0.671
     - +0.100
     - 1,478 overflowing tracks at first, 0 after four rounds
   * - detailed route
     -
     -
     -
     - 0 violations, 3,428,105 um of wire
   * - final, extracted
     -
     - +0.688
     - +0.067
     - 57% utilization, no antenna violation

Sign-off passed slack (setup +0.883 ns, hold +0.082 ns), clocks, parasitics,
corners and the constraint checks, and failed electrical::

    slew/func/slow_1p08V_125C: 107 pins over; worst
      u_command.g_channel_table[4].u_table_gate.u_cell/SCE 1.508 ns (at most 1)
    port_buffers: 4 ports meet logic with no buffer or pad between:
      bs_valid, cmd_valid, memtest_enable, rst_n

Diagnosis: the tree moved the channel table gates next to their registers in
the banks, so the ``scan_en`` nets that reach their test pins became long.
``scan_en`` was held at 0 by case analysis in the flow's sessions, so design
repair left those nets alone and the sizing pass shrank their buffers. Four
inputs fed gates directly. Fix: a buffer at each input that reaches more
than registers, kept by the repairs, and the ``scan_en`` work of run 005.

Run 020: trial layouts of the derivative D4K
============================================

The derivative ``como_rbf_d4k`` was taken through the whole flow from the
RTL of commit ``3de377a`` (the delay depth as a parameter, the two-cycle
read and the memory-test spacing rule) with the flow settings of the
derivative, eight threads, and judged routed and extracted with the power
check, as the design review's row Q3 asks. Release 2.0's layout was built
again from the same RTL at 2,048 samples in the same run. Timing is the
flow's final timing on the extraction that sign-off repeats.

.. image:: images/final_09.png
   :width: 600

Synthesis and outline
---------------------

The first synthesis of the derivative used release 2.0's SDC, which times
the path from the 512-row macro's ``A_DOUT`` to the read-data register in one
cycle. The macro's access of 6.38 to 6.55 ns made synthesis report the clock
missed by 0.86 ns on that path alone, and a miss of that size relaxes the
whole clock in synthesis. With the derivative's own SDC, which adds the
multicycle path of the two-cycle read, synthesis met the period by its
estimate of the layout with 0.04 ns to spare, on a path from a channel
table into a stage's fetch index.

.. code-block:: text

    synthesized cells   48,345 (release 2.0.1: 47,071)
    flip-flops          11,550 (11,399)
    standard cells      929,508 um2, 1,097,159 um2 counted as scan flip-flops
    macros              8 x 416.64 x 191.34 um = 637,759 um2
    core at 53%         2569.92 x 1273.86 um, 337 rows
    die                 2593.08 x 1296.54 um = 3.362 mm2 (limit 3.45 mm2)

The outline was written into the derivative's settings by
``flow/outline.py`` and frozen with the RTL at commit ``4e9bbb6``.

Placement to routing
--------------------

.. code-block:: text

    stage                 setup (ns)   hold (ns)   note
    global placement         +0.768               ideal clocks
    detailed placement       +0.155
    clock tree               -0.032      -0.041
    clock repair             +0.522      +0.100
    global route             -0.115      +0.100    estimate, TNS -0.829 ns
    final extraction         +0.143      +0.070    hold at the fast corner

Global routing first overflowed on 12,610 tracks and ended with 4 edges,
each with free tracks beside it. Detailed routing left no violation and no
antenna fault. Setup reads worse at global route than on the extraction, as
in release 2.0 (specification, section *Timing plan*), so the flow repairs
there with its margin and the extraction recovers it.

Broadcasts from line control (row Q3)
-------------------------------------

The banks at the ends sit about 100 um farther from the spine than in release
2.0. The routed paths by unit at the slow corner:

.. code-block:: text

    from                   to                      paths    worst  worst path
    line_control           channel_stage              94    0.143  u_core.u_line.line_count[11] -> u_core.g_channel[7].u_stage.position[8]
    line_control           focus_recursion           150    0.260  u_core.u_line.line_first -> u_core.g_channel[17].u_recursion.current_rate[0]
    fir_filter             fir_filter                 29    0.288  u_core.u_fir.operand_coefficient[25] -> u_core.u_fir.pair_sum[50]
    line_control           bank_controller            13    0.322  u_core.u_line.line_first -> u_core.g_bank[0].u_controller.u_request_gate.u_cell
    line_control           fir_filter                  4    0.510  u_core.u_line.line_count[0] -> u_core.u_fir.accumulator[30]

The broadcasts lost 0.17 to 0.35 ns against release 2.0's +0.495 to
+0.527 ns and are now the worst class, but every one meets. The power check
on the same layout:

.. code-block:: text

    power mW        slow     typical
    idle           1.629       1.923     3.3%  (3.2% typical)
    quarter       21.792      26.033    43.9%  (43.8%)
    workload      49.641      59.426
    spine share                          24.6%  (24.5%)
    macros         8.519      10.470    at full load
    POWER RATIO PASS

Registered copies of the broadcasts behind each bank gate, 72 registers in
the plan, would add power to the banks for no timing need, against 1.16 mW of margin
under the full-load ceiling, so the derivative takes none.

The whole sign-off of level ``como_rbf_d4k`` on this layout failed only the
record check, since ``runs/signoff.csv`` had no row for the level yet:

.. code-block:: text

    PASS  slack        57 of 57 items passed
    PASS  power        3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for como_rbf_d4k: run once with --record, and commit it
    SIGNOFF FAIL como_rbf_d4k (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

SRAM clock lead
---------------

With the two-cycle read the path from ``A_DOUT`` has 5.74 ns of slack at the
slow corner, so the read side no longer needs the 0.7 ns lead of release
2.0. The lead now serves the macro's inputs. ``A_DIN`` needs 0.76 ns of hold
at the slow corner and 0.30 ns at the fast one at this layout's slews, met
without delay cells when the SRAM clock leads its bank's registers by at
least 0.6 ns at slow. Release 2.0's tap gives 0.753 to 0.814 ns at slow and
0.305 to 0.324 ns at fast, so the clock tree was left as it is and the
derivative's target in the layout figures is 0.6 ns. The hold of the
controller's registers into the macro is the tightest at the fast corner:

.. code-block:: text

    bank_controller        delay_memory              107    0.070  u_core.g_bank[6].u_controller.sram_din[20] -> u_core.g_bank[6].u_memory.g_rows.u_sram

Release 2.0 built again
-----------------------

The RTL at 2,048 samples is proven equal to release 2.0's, but its netlist
differs: the macro instance moved into the generate scope
``g_bank[b].u_memory.g_rows``, the read gate's enable is the net
``read_capture``, and the reset pin's bound changed (row H1). Synthesis
gives 47,071 cells against release 2.0's 46,974, and the layout comes out
with less setup margin, on the FIR's own paths:

.. code-block:: text

    from                   to                      paths    worst  worst path
    fir_filter             fir_filter                 19    0.062  u_fir.operand_coefficient[23] -> u_fir.pair_sum[26]
    line_control           focus_recursion           212    0.218  u_line.line_first -> g_channel[18].u_recursion.current_rate[5]
    line_control           channel_stage              53    0.225  u_line.line_first -> g_channel[20].u_stage.position[12]
    command_decoder        channel_stage              10    0.271  u_command.g_channel_table[20].table_first[16] -> g_channel[20].u_stage.fetch_index[7]

Every path meets, and the power check passes with 48.47 mW, 3.4%, 44.0% and
a spine share of 24.8% at slow. The layout is therefore signed off as release
2.0.1 in run 021, with no change to the flow's settings.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, run 019
     - release 2.0.1 trial
     - derivative trial
   * - die
     - 2388.96 x 1194.48 um
     - the same
     - 2593.08 x 1296.54 um
   * - synthesized cells
     - 46,974
     - 47,071
     - 48,345
   * - setup, hold (fast)
     - +0.345, +0.072 ns
     - +0.063, +0.075 ns
     - +0.143, +0.070 ns
   * - worst class
     - FIR (+0.344 ns)
     - FIR (+0.062 ns)
     - broadcasts to the stages (+0.143 ns)
   * - full load, slow
     - 48.30 mW
     - 48.47 mW
     - 49.64 mW
   * - idle, 8 channels, spine
     - 3.1%, 44.2%, 24.7%
     - 3.4%, 44.0%, 24.8%
     - 3.3%, 43.9%, 24.6%
   * - macros at full load
     - 6.85 mW
     - 6.85 mW
     - 8.52 mW

Not run in these trials: the extra and density rules, which ran on the
derivative's layout afterwards and left only the two chip-fill rules open
(run 021).

Run 001: first synthesis and the choice of FIR_TAPS
===================================================

The full RTL was synthesized at the slow corner for each allowed
``FIR_TAPS`` (``make taps``), with registers kept by name and the
instantiated clock gates kept. Each netlist's full-load power was then
estimated with a fixed activity: ``bs_data`` toggling at 0.5, other inputs at
0.1, and each clock-gate enable held at the share of line cycles in which it
opens (bank, channel and datapath gates always, staging words one cycle in
32, tables and command decoder never). Cells without a hierarchy name were
given to the units that their outputs feed. Clock tree and wires are not in
the estimate.

.. list-table::
   :header-rows: 1

   * - ``FIR_TAPS``
     - cells
     - without buffers and ties
     - flip-flops
     - gates
     - cell area um2
     - power mW
     - spine share
   * - 32
     - 46,070
     - 41,761
     - 11,491
     - 302
     - 902,309
     - 22.07
     - 20.0%
   * - 40
     - 47,404
     - 42,816
     - 11,772
     - 310
     - 925,771
     - 23.44
     - 24.7%
   * - 48
     - 48,856
     - 44,153
     - 12,052
     - 318
     - 952,278
     - 22.32
     - 20.9%
   * - 56
     - 50,290
     - 45,452
     - 12,332
     - 326
     - 976,962
     - 22.46
     - 21.3%
   * - 64
     - 51,737
     - 46,782
     - 12,616
     - 334
     - 1,002,089
     - 23.85
     - 26.0%

Diagnosis. No size comes near the planned 32,000 placed cells. The banks
alone take about 30,000 cells: a channel (packer, recursion and staging
buffer) maps to about 865 cells against 750 planned, and a bank controller to
about 310 against 150, since its SRAM data and read-data registers are 64
flip-flops. The plan had also left out the 2,016 flip-flops of the channel
tables. The spine shares move by about 1.5 mW between netlists, and an
earlier sweep on an older RTL gave 22.6% to 28.4%; only 32 taps stayed under
the 25% budget in both.

Decision. ``FIR_TAPS`` is 32, the size nearest the plan and the only one
safely inside the spine budget. The planned size is corrected to what the
layout places instead of cutting function; the outline follows from this
synthesis at 53% (run 002).

Not checked here: the spine share on the routed netlist with the workload's
activity, which the power-ratio script measures later.

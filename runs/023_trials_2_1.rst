Run 023: trials of release 2.1 and D4K 1.1
==========================================

Run 023 is the set of routed and extracted trial layouts that decided the RTL
of release 2.1 (level ``como_rbf_160``) and D4K 1.1 (level ``como_rbf_d4k``).
Each trial ran the whole flow to the final layout, the power check with this
release's limits and the power breakdown, from a copy of the tree at the
commit named. The flow repeats exactly at a fixed thread count, and the trial
of the last commit at eight threads gave the same layout as at four. Power is
at the slow corner and full load in mW, timing the worst setup slack of
``func`` at the slow corner from the flow's extraction.

.. list-table:: Trials, release 2.1 and D4K 1.1
   :header-rows: 1
   :widths: 8 32 15 15 15 15

   * - trial
     - change (commit)
     - 2.1 full, spine
     - D4K full, spine
     - 2.1 worst setup
     - D4K worst setup
   * - run 021
     - release 2.0.1 and D4K 1.0
     - 48.47, 12.02 (24.80%)
     - 49.64, 12.22 (24.62%)
     - +0.063, FIR
     - +0.144, line control to the stages
   * - t1
     - bank copies of the line state, recursion delay and excess on a
       gate of their own below the update gate
     - 46.55, 12.01 (25.80%)
     - 46.98, 11.73 (24.98%)
     - +0.104, FIR
     - +0.247, bank copy into the recursion
   * - t2
     - each recursion's own line-start flag (``4b01c38``)
     - 46.84, 11.62 (24.81%)
     - 47.62, 11.77 (24.72%)
     - +0.349, FIR
     - +0.273, FIR
   * - t3
     - FIR Booth pair sums and ring (``921696c``)
     - 45.88, 10.89 (23.74%)
     - 46.79, 10.97 (23.44%)
     - +0.449, recursion
     - +0.456, line control to the FIR
   * - t4
     - line-start flag after the rate adder (``42453c1``)
     - 45.86, 11.07 (24.13%)
     - 47.07, 11.07 (23.51%)
     - +0.540, FIR
     - +0.380, FIR
   * - t5
     - delay gate beside the update gate (``9c78f6c``)
     - 45.58, 11.03 (24.19%)
     - 46.75, 11.24 (24.04%)
     - +0.218, FIR
     - +0.326, line control to the FIR
   * - t6
     - the six small shared units on one clock tap (``9e9246e``, flow
       only, on t5's RTL)
     - 45.26, 10.82 (23.89%)
     - 46.38, 11.11 (23.96%)
     - +0.357, FIR
     - see run 024

What each trial decided
-----------------------

The bank copies (row K1) took the line-control classes off the list at both
levels. Their first form left one line-start flag in each bank driving about
330 loads in four recursions, four stages and the bank sum, and in t1 that
flag reached the recursions' rate registers at +0.247 ns in the derivative
through 0.93 ns of fan-out buffers. A copy of the flag in each recursion (t2)
brought that class to +0.373 and +0.383 ns. The recursion's delay and excess
(run 022's largest register row that loads seldom) fell from 2.43 mW to a few
hundredths, and the recursion from 14.86 mW to 12.14 mW in t1.

With the banks alone saving, t1 and t2 left the spine at 24.8 to 25.8% of full
load. The FIR of t3 cut the spine by 0.73 to 0.80 mW: its delay line from 0.65
to 0.19 mW, its registers from 2.94 to 2.51 mW and its repair and logic by the
rest, and its class from +0.349 ns (t2) to +0.479 ns at 160 MHz.

Five more layouts of t3 at placement densities of 0.58 to 0.62 (0.60 is the
flow's) showed the recursion class at -0.021 ns (0.61) to +0.494 ns, always
on the path from the recursion's line-start flag through the operand select
of the 16-bit rate adder and its carry chain (about 3 ns of ``a21o`` cells).
t4 adds the step to the table's rate and to the running rate side by side and
lets the flag pick the sum; at density 0.61 that trial has +0.327 ns with the
FIR's class the worst, and the recursion's own class is no longer among the three worst.

t4's clock tree had 3,021 buffers against run 021's 2,588 and a latency 0.13
ns longer, because the delay gate sat below the update gate and the tree
builder levelled every branch to that third level. t5 puts the gate on the
bank clock with the update enable in its own: 2,779 buffers at 2.1 and 0.28
mW less at full load.

Two flow settings were tried on t4 and not taken. A setup margin of -0.05 ns
and of 0 ns in the repair after the tree and after global routing, against
0.05 ns, left the spine within 0.1 mW of t4 and cut the worst slack to +0.385
and +0.346 ns. A skew bound of 0.5 ns gave the same layout as 0.25 ns, since
the tree builder's skew of 0.15 ns is under either.

Spine share
-----------

The spine of t3 to t5 lies between 10.89 and 11.24 mW with the same spine RTL,
since the FIR's repair and the clock tree above the spine's taps move with the
placement of the whole block. That is within the plan's spine allowances of
11.16 mW (2.1) and 11.42 mW (D4K 1.1), but the banks saved more than the plan
allowed for (34.55 and 35.51 mW in t5, against the plan's 35.34 and 36.18 mW),
so the share of 24% asks for a spine of 10.94 and 11.22 mW. t5 misses it by
0.19 and 0.04 points at slow, and meets it at typical in the derivative
(23.91%). Each further milliwatt that the banks save asks 0.32 mW more of the
spine.

t5 by class and unit, release 2.1, slow corner
----------------------------------------------

.. code-block:: text

    By class at the slow corner
    
    class                                  cells      idle   quarter      full  internal switching   leakage
                                                        mW        mW        mW   full mW   full mW   full mW
    registers                             11,578     0.315    10.326    25.553    23.767     1.749     0.038
    clock gates                              465     0.075     0.397     1.251     1.084     0.167     0.001
    clock-tree buffers                     2,513     1.149     4.213     9.960     4.518     5.436     0.005
    hold buffers                           1,755     0.001     0.133     0.258     0.188     0.068     0.001
    design-rule buffers, reset             2,076     0.001     0.001     0.001     0.000     0.000     0.001
    design-rule buffers, scan enable       2,312     0.001     0.001     0.001     0.000     0.000     0.001
    design-rule buffers, test mode            13     0.000     0.000     0.000     0.000     0.000     0.000
    design-rule buffers, broadcast           200     0.000     0.092     0.092     0.008     0.083     0.000
    design-rule buffers, data              4,229     0.004     0.996     1.654     0.333     1.318     0.003
    tie cells                                154     0.000     0.000     0.000     0.000     0.000     0.000
    logic                                 34,356     0.019     3.521     6.810     2.527     4.264     0.019
    spare cells                              934     0.000     0.000     0.000     0.000     0.000     0.000
    antenna cells                              2     0.000     0.000     0.000     0.000     0.000     0.000
    fill cells                           102,064     0.000     0.000     0.000     0.000     0.000     0.000
    standard cells                       162,651     1.566    19.682    45.581    32.424    13.086     0.070
    SRAM macros                                8     0.005     1.711     6.845     6.840     0.000     0.005

.. code-block:: text

    unit                       copies    cells     regs     idle  quarter     full per copy    named
                                                              mW       mW       mW  full mW  full mW
    bitstream input                 1      100       33    0.077    0.732    0.732    0.732    0.495
    channel packer                 32    2,127    1,024    0.004    1.354    5.187    0.162    4.053
    focus recursion                32   18,531    1,632    0.015    3.184   12.085    0.378    7.529
    channel stage                  32   17,161    3,872    0.020    2.774   11.213    0.350    6.142
    bank controller                 8    3,476      760    0.471    1.574    4.197    0.525    2.459
    delay memory                    8      586        0    0.000    0.058    0.261    0.033    0.000
    bank line register              8       91       32    0.000    0.392    0.706    0.088    0.530
    bank sum                        8    1,177       56    0.001    0.300    1.158    0.145    0.559
    apodization sum                 1      358       42    0.057    0.434    0.783    0.783    0.473
    CIC                             1      759      144    0.061    1.050    1.080    1.080    0.725
    halfband                        1    3,044      540    0.072    1.066    1.080    1.080    0.699
    FIR                             1    6,065      772    0.096    5.901    5.928    5.928    2.520
    command decoder                 1      395      139    0.375    0.123    0.126    0.126    0.024
    channel tables                  1    3,833    2,016    0.012    0.068    0.299    0.299    0.280
    FIR coefficients                1      924      384    0.003    0.013    0.013    0.013    0.010
    line control                    1      281       40    0.181    0.523    0.525    0.525    0.246
    memory test port                1      574       90    0.085    0.093    0.160    0.160    0.048
    reset                           1        9        2    0.036    0.036    0.036    0.036    0.011
    top-level glue                       1,094        0    0.001    0.009    0.012    0.012    0.000
    physical cells                     102,066        0    0.000    0.000    0.000    0.000    0.000
    standard cells                     162,651   11,578    1.566   19.682   45.581            26.804
    bank, power check                   42,745    7,376    0.269    9.384   34.554
    spine, power check                  17,842    4,202    1.298   10.298   11.027

t5 by unit, D4K 1.1, slow corner
--------------------------------

.. code-block:: text

    unit                       copies    cells     regs     idle  quarter     full per copy    named
                                                              mW       mW       mW  full mW  full mW
    bitstream input                 1       99       33    0.102    0.673    0.673    0.673    0.444
    channel packer                 32    2,054    1,024    0.004    1.304    5.248    0.164    4.032
    focus recursion                32   18,839    1,664    0.016    3.285   12.269    0.383    7.515
    channel stage                  32   17,696    3,936    0.020    2.834   11.619    0.363    6.518
    bank controller                 8    3,503      776    0.508    1.660    4.368    0.546    2.530
    delay memory                    8      522        0    0.000    0.054    0.238    0.030    0.000
    bank line register              8       90       32    0.000    0.481    0.784    0.098    0.528
    bank sum                        8    1,152       56    0.001    0.292    1.159    0.145    0.565
    apodization sum                 1      371       42    0.109    0.526    0.894    0.894    0.510
    CIC                             1      762      144    0.036    1.044    1.074    1.074    0.728
    halfband                        1    3,015      540    0.041    1.036    1.049    1.049    0.700
    FIR                             1    6,270      772    0.089    6.059    6.089    6.089    2.527
    command decoder                 1      396      140    0.371    0.120    0.121    0.121    0.019
    channel tables                  1    4,048    2,048    0.012    0.076    0.298    0.298    0.257
    FIR coefficients                1      861      384    0.003    0.009    0.010    0.010    0.009
    line control                    1      279       40    0.262    0.561    0.563    0.563    0.243
    memory test port                1      591       96    0.139    0.149    0.221    0.221    0.058
    reset                           1       12        2    0.045    0.045    0.045    0.045    0.012
    top-level glue                       1,243        0    0.001    0.015    0.026    0.026    0.000
    physical cells                     117,866        0    0.000    0.000    0.000    0.000    0.000
    standard cells                     179,669   11,729    1.758   20.224   46.748            27.194
    bank, power check                   43,672    7,488    0.396    9.737   35.511
    spine, power check                  18,131    4,241    1.363   10.487   11.238

Timing by unit of t5, setup at slow
-----------------------------------

.. code-block:: text

    release 2.1
    fir_filter        fir_filter        32  0.218  u_fir.operand_coefficient[1] -> u_fir.pair_sum[22]
    command_decoder   focus_recursion  254  0.382  u_command.g_channel_table[11].table_rate[1] -> g_channel[11].u_recursion.current_rate[4]
    bank_controller   bank_controller    1  0.507  g_bank[6].u_controller.line_first -> g_bank[6].u_controller.u_request_gate
    line_control      bank_controller    4  0.525  u_line.line_count[1] -> g_bank[6].u_controller.line_count[14]
    D4K 1.1
    line_control      fir_filter         6  0.326  u_line.line_count[1] -> u_fir.accumulator[31]
    fir_filter        fir_filter        32  0.450  u_fir.operand_coefficient[41] -> u_fir.pair_sum[54]
    command_decoder   focus_recursion  229  0.522  u_command.g_channel_table[28].table_step[1] -> g_channel[28].u_recursion.current_rate[5]

Hold at the fast corner is at least +0.074 ns in t5 (the SRAM data inputs),
the SRAM clock leads its bank's registers by at least 0.762 ns (2.1) and
0.761 ns (D4K 1.1) at slow, and the layouts place 60,587 and 61,803 cells.
Run 024 signs off t5's RTL with t6's clock tree, and its pictures are t6's
layouts.

Shared clock tap (t6)
---------------------

t5's clock tree report gave each of the six small shared units (line
control, the pin register, the memory-test port, reset, the column sums and
the CIC) a tap of its own near the root, and the tree builder padded each of
those taps with buffers to the banks' latency. t6 (``9e9246e``) gives the six
one tap at the centre of their registers, with the RTL of t5 unchanged. The
spine falls by 0.21 mW at release 2.1 (11.03 to 10.82 mW) and by 0.13 mW at
D4K 1.1 (11.24 to 11.11 mW), and the spine share to 23.89% and 23.96% at
slow, under the 24% target at both levels. The release 2.1 layout of t6 is
the one that run 024 signs off, with the same figures.

Not run in these trials: the sign-off itself, the decks and the mutation
check, which run 024 covers.

Run 022: power breakdown of release 2.0.1 and D4K 1.0
====================================================

Run 022 breaks down the full-load power of run 021's two layouts before any
change for releases 2.1 and D4K 1.1, which must draw 4% less at full load with
the spine at no more than 24% of it. It ran ``make power-breakdown`` at both
levels in the shallow clone of ``6be74ea`` that signed off run 021, on that
run's power check folders (netlists ``a757c1e6cc75`` at ``como_rbf_160`` and
``c5619b22a909`` at ``como_rbf_d4k``). Registers, clock gates and ties are
placed by their RTL path; every other cell goes to the unit that most of its
loads belong to. The register rows at the end come from the power check's
per-instance report of the ``workload`` run, summed over the bits of each
register.

Release 2.0.1 by class, slow corner
-----------------------------------

.. code-block:: text

    By class at the slow corner
    
    class                                  cells      idle   quarter      full  internal switching   leakage
                                                        mW        mW        mW   full mW   full mW   full mW
    registers                             11,399     0.314    11.067    27.266    25.389     1.841     0.037
    clock gates                              418     0.061     0.367     1.166     0.978     0.187     0.001
    clock-tree buffers                     2,301     1.236     4.487    10.670     4.840     5.825     0.005
    hold buffers                           1,239     0.001     0.091     0.163     0.123     0.039     0.001
    design-rule buffers, reset             2,407     0.001     0.001     0.001     0.000     0.000     0.001
    design-rule buffers, scan enable       2,727     0.002     0.002     0.002     0.000     0.000     0.002
    design-rule buffers, test mode            15     0.000     0.000     0.000     0.000     0.000     0.000
    design-rule buffers, broadcast         2,284     0.002     0.371     0.374     0.048     0.324     0.002
    design-rule buffers, data              4,618     0.004     1.306     2.099     0.388     1.708     0.003
    tie cells                                155     0.000     0.000     0.000     0.000     0.000     0.000
    logic                                 34,917     0.019     3.637     6.725     2.476     4.230     0.019
    spare cells                              934     0.000     0.000     0.000     0.000     0.000     0.000
    antenna cells                             10     0.000     0.000     0.000     0.000     0.000     0.000
    fill cells                           102,914     0.000     0.000     0.000     0.000     0.000     0.000
    standard cells                       166,338     1.640    21.330    48.467    34.243    14.154     0.071
    SRAM macros                                8     0.005     1.711     6.845     6.840     0.000     0.005

Release 2.0.1 by unit, slow corner
----------------------------------

.. code-block:: text

    unit                       copies    cells     regs     idle  quarter     full per copy    named
                                                              mW       mW       mW  full mW  full mW
    bitstream input                 1       97       33    0.073    0.688    0.688    0.688    0.482
    channel packer                 32    2,188    1,024    0.004    1.355    5.275    0.165    4.064
    focus recursion                32   18,229    1,600    0.015    4.057   14.857    0.464    9.642
    channel stage                  32   19,540    3,872    0.021    2.891   11.493    0.359    6.207
    bank controller                 8    2,973      616    0.471    1.180    2.836    0.354    1.521
    delay memory                    8      589        0    0.000    0.056    0.228    0.028    0.000
    bank line register              8       94       32    0.000    0.444    0.752    0.094    0.516
    bank sum                        8    1,171       56    0.001    0.310    1.230    0.154    0.594
    apodization sum                 1      386       42    0.126    0.518    0.947    0.947    0.488
    CIC                             1      793      144    0.047    1.078    1.109    1.109    0.729
    halfband                        1    3,057      540    0.059    1.072    1.086    1.086    0.707
    FIR                             1    6,680      769    0.066    6.723    6.744    6.744    2.921
    command decoder                 1      396      139    0.392    0.149    0.155    0.155    0.031
    channel tables                  1    4,145    2,016    0.011    0.061    0.231    0.231    0.187
    FIR coefficients                1      894      384    0.003    0.021    0.024    0.024    0.022
    line control                    1      414       40    0.193    0.543    0.543    0.543    0.246
    memory test port                1      626       90    0.089    0.112    0.190    0.190    0.062
    reset                           1       16        2    0.068    0.068    0.068    0.068    0.011
    top-level glue                       1,126        0    0.001    0.006    0.012    0.012    0.000
    physical cells                     102,924        0    0.000    0.000    0.000    0.000    0.000
    standard cells                     166,338   11,399    1.640   21.330   48.467            28.432
    bank, power check                   44,332    7,200    0.335   10.082   36.449
    spine, power check                  19,092    4,199    1.305   11.248   12.018

D4K 1.0 by class and unit, slow corner
--------------------------------------

.. code-block:: text

    By class at the slow corner
    
    class                                  cells      idle   quarter      full  internal switching   leakage
                                                        mW        mW        mW   full mW   full mW   full mW
    registers                             11,550     0.326    11.247    27.902    25.996     1.868     0.037
    clock gates                              418     0.061     0.370     1.168     0.978     0.190     0.001
    clock-tree buffers                     2,349     1.213     4.654    10.936     4.881     6.050     0.005
    hold buffers                           1,300     0.001     0.103     0.176     0.132     0.043     0.001
    design-rule buffers, reset             2,050     0.001     0.001     0.001     0.000     0.000     0.001
    design-rule buffers, scan enable       2,101     0.001     0.001     0.001     0.000     0.000     0.001
    design-rule buffers, test mode            11     0.000     0.000     0.000     0.000     0.000     0.000
    design-rule buffers, broadcast         2,739     0.002     0.343     0.343     0.047     0.294     0.002
    design-rule buffers, data              4,250     0.004     1.228     2.042     0.397     1.642     0.003
    tie cells                                155     0.000     0.000     0.000     0.000     0.000     0.000
    logic                                 35,978     0.019     3.844     7.071     2.567     4.485     0.020
    spare cells                            1,124     0.001     0.001     0.001     0.000     0.000     0.001
    antenna cells                              7     0.000     0.000     0.000     0.000     0.000     0.000
    fill cells                           117,773     0.000     0.000     0.000     0.000     0.000     0.000
    standard cells                       181,805     1.629    21.792    49.641    34.997    14.572     0.072
    SRAM macros                                8     0.010     2.131     8.516     8.506     0.000     0.010

.. code-block:: text

    unit                       copies    cells     regs     idle  quarter     full per copy    named
                                                              mW       mW       mW  full mW  full mW
    bitstream input                 1       98       33    0.091    0.702    0.702    0.702    0.486
    channel packer                 32    2,071    1,024    0.004    1.316    5.253    0.164    4.058
    focus recursion                32   18,106    1,632    0.015    4.121   15.024    0.469    9.813
    channel stage                  32   20,296    3,936    0.022    3.120   12.077    0.377    6.537
    bank controller                 8    3,022      632    0.475    1.223    3.004    0.376    1.588
    delay memory                    8      583        0    0.000    0.067    0.244    0.031    0.000
    bank line register              8       88       32    0.000    0.420    0.738    0.092    0.523
    bank sum                        8    1,166       56    0.001    0.332    1.303    0.163    0.581
    apodization sum                 1      376       42    0.151    0.634    1.076    1.076    0.513
    CIC                             1      783      144    0.042    1.062    1.094    1.094    0.738
    halfband                        1    3,032      540    0.040    1.059    1.073    1.073    0.704
    FIR                             1    6,536      769    0.059    6.757    6.783    6.783    2.964
    command decoder                 1      382      140    0.371    0.117    0.119    0.119    0.016
    channel tables                  1    4,259    2,048    0.012    0.079    0.276    0.276    0.202
    FIR coefficients                1      889      384    0.003    0.016    0.017    0.017    0.014
    line control                    1      423       40    0.186    0.578    0.578    0.578    0.251
    memory test port                1      645       96    0.113    0.132    0.219    0.219    0.068
    reset                           1       10        2    0.043    0.044    0.044    0.044    0.013
    top-level glue                       1,260        0    0.001    0.012    0.018    0.018    0.000
    physical cells                     117,780        0    0.000    0.000    0.000    0.000    0.000
    standard cells                     181,805   11,550    1.629   21.792   49.641            29.070
    bank, power check                   44,855    7,312    0.358   10.391   37.419
    spine, power check                  19,177    4,238    1.272   11.400   12.223

Registers that draw most, release 2.0.1, full load, slow
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - mW
     - uW a bit
   * - recursion ``phase``
     - 512
     - 3.885
     - 7.59
   * - packer ``word``
     - 1,024
     - 3.704
     - 3.62
   * - recursion ``current_rate``
     - 512
     - 2.832
     - 5.53
   * - stage ``position``
     - 416
     - 2.407
     - 5.79
   * - recursion ``delay``
     - 352
     - 1.650
     - 4.69
   * - stage ``fetch_index``
     - 256
     - 1.170
     - 4.57
   * - recursion ``excess``
     - 160
     - 0.780
     - 4.87
   * - FIR ``delay_line``
     - 512
     - 0.651
     - 1.27
   * - FIR ``operand_sample``, ``operand_coefficient``, ``pair_sum``, ``product_sum``, ``accumulator``
     - 235
     - 2.180
     - 9.28
   * - pin register ``pin_data``
     - 32
     - 0.471
     - 14.72

Reading
-------

Registers draw 27.3 mW of release 2.0.1's 48.47 mW and the clock tree 10.7
mW, and 9.4 mW of the tree lies below the clock gates, so the tree follows the
registers that are clocked in a cycle. A register that is clocked with an
unchanged value costs about 4.7 uW at 160 MHz. The recursion's ``delay`` and
``excess`` change only with a hold, a skip or a line start, yet all 16 or 17
bits of every channel are clocked in each cycle of the aperture under the
update gate: 2.43 mW in release 2.0.1 and 2.60 mW in the derivative. That row
gives the banks' saving.

The spine (12.02 and 12.22 mW) is over half FIR (6.74 and 6.78 mW). Its
512-bit delay line shifts every entry once in eight cycles although only one
new sample enters, and the FIR carries 0.97 mW of repair buffers and 0.80 mW
of clock buffers. The worst setup path of release 2.0.1 starts at the sign
bit of a coefficient operand, which reaches the partial products of its
multiplier through nine fan-out and repair buffers (1.6 ns), so the FIR's
timing and its buffer power have one cause.

The spine must fall as well as the banks. With 46.5 mW at full load and 24%,
the spine may draw 11.16 mW, so release 2.1 needs at least 0.86 mW out of the
spine whatever the banks save, and each further milliwatt saved in the banks
asks 0.32 mW more of the spine.

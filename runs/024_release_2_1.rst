Run 024: release 2.1 and D4K 1.1
================================

Run 024 signs off both products of the tree: release 2.1 at the level
``como_rbf_160`` and D4K 1.1 at the level ``como_rbf_d4k``. Their layouts are
those of trial t6 of run 023 (t5's RTL with one clock tap for the six small
shared units), which ``make`` builds again exactly at eight threads. The
sign-off of record ran as ``make signoff SIGNOFF_FLAGS=--record`` in a
shallow clone (``git clone --depth 1``) of commit ``dd6fab3``, with
``build/`` and the home folder empty and the locked limits beside the clone,
and its figures went into ``runs/signoff.csv`` in commit ``088a8de``, which
is the commit of both releases. The RTL and flow of ``dd6fab3`` are those of
``eb51d8b``; the commits between change documents only.

.. image:: images/final_11.png
   :width: 600

D4K 1.1, above, and release 2.1, below.

.. image:: images/final_12.png
   :width: 600

Sign-off of record
------------------

Both levels passed, the lock included, with the project's own checks and the
views, in about 62 minutes a level with the decks and the mutation draws
running beside them:

.. code-block:: text

    SIGNOFF PASS como_rbf_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SCAN SHIFT PASS
    XCHECK PASS
    POWER RATIO PASS
    LAYOUT FIGURES PASS
    views check passed
    SIGNOFF PASS como_rbf_d4k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SCAN SHIFT PASS
    XCHECK PASS
    POWER RATIO PASS
    LAYOUT FIGURES PASS
    views check passed

    como_rbf_160
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 155 of 36026 compare points rest on 20000 random cycles (g_bank[0].u_sum.sum[2], ...)
    PASS  mutants      2 of 2 items passed
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
    como_rbf_d4k
    PASS  exceptions   3 of 3 items passed
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, ...
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 148 of 36495 compare points rest on 20000 random cycles (u_core.g_bank[0].u_sum.sum[2], ...)
    PASS  mutants      2 of 2 items passed
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

The multicycle path of the derivative's two-cycle read is the exception that
the sign-off leaves to the project; the gate-activity check's read
assertions cover it on every case of the derivative, with their fault run, as
in run 021. The compare points that the sign-off's RTL comparison leaves to
random cycles are bank sums (and in run 021 the FIR's pair sums); the
project's equivalence check of the placed netlist against the RTL, in ``make
test``, compares the whole design at both levels.

The GDS files have the MD5 checksums ``4da46496f16ce0ed737c87d8acd75450``
(release 2.1) and ``17362d21b0ada00f7ae40f7781d01095`` (D4K 1.1). A first
record run on ``eb51d8b``, cut off by a restart of the machine before its
derivative level ended, had built release 2.1 with the same checksum.

Make signoff from the recorded commit
-------------------------------------

A second shallow clone, of commit ``088a8de`` with the recorded figures and
the locked limits beside it, ran ``make signoff`` without flags, again with
``build/`` and the home folder empty. It rebuilt both GDS files with the
same checksums and passed at both levels, the record check included, with
the own checks and the views:

.. code-block:: text

    SIGNOFF PASS como_rbf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    views check passed
    SIGNOFF PASS como_rbf_d4k: 30 passed; not applicable: frozen, rebuilt, levels, faults
    views check passed

Release check
-------------

``signoff run signoff/LEVEL.toml --release`` in the clone of record, after
the record commit was fetched into it, each level with its own output
folder and four threads:

.. code-block:: text

    SIGNOFF PASS como_rbf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS como_rbf_d4k: 30 passed; not applicable: frozen, rebuilt, levels, faults

Extra and density rules (row H2)
--------------------------------

``make decks`` ran at both decks levels from clones of the release's tree:
D4K 1.1 in a shallow clone of ``dd6fab3`` (the same RTL, flow and layout as
``088a8de``) and release 2.1 in the clone of record. Every rule of the kit's
deck passed, the extra rules and every density window included, except the
two global densities that the chip's fill covers:

.. code-block:: text

    como_rbf_d4k_decks
    OPEN  drc          3 of 5 items passed, 6889 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ... [open: chip fill: ...]
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: chip fill: ...]
    como_rbf_160_decks
    OPEN  drc          3 of 5 items passed, 6891 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ... [open: chip fill: ...]
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: chip fill: ...]

.. code-block:: text

    layer        D4K 1.1     release 2.1     limits
    Activ        33.66%      34.18%          35 to 55% (chip fill)
    GatPoly      23.35%      22.81%          at least 15%
    Metal1       43.85%      43.13%          35 to 60%
    Metal2       38.33%      35.90%          35 to 60%
    Metal3       39.39%      37.35%          35 to 60%
    Metal4       51.32%      50.28%          35 to 60%
    Metal5       59.57%      57.80%          35 to 60%
    TopMetal1    43.49%      43.40%          25 to 70%
    TopMetal2     0.00%       0.00%          25 to 70% (chip fill)

Metal5 of D4K 1.1 lies 0.43 points under the global maximum of 60%, where
D4K 1.0 had 55.33%; the rule passes, the rise was not traced to its cause in
this run, and the margin is listed as open in the README. Release 2.1's
Metal2 keeps 0.90 points over the global minimum of 35% (35.38% at release
2.0.1).

Fault runs of the own checks and views
--------------------------------------

``make own-checks-faults`` and ``make views-fault`` at both levels, in the
clone of record on its final layouts:

.. code-block:: text

    como_rbf_160, make own-checks-faults
    miss=slow corner: idle power is 100.00% of full load, at most 15% allowed
    miss=typical corner: idle power is 100.00% of full load, at most 15% allowed
    POWER RATIO MISS
    46 passed in 838.44s (0:13:58)
    como_rbf_160, make views-fault
    the views check fails on every planted fault, as it should
    como_rbf_d4k, make own-checks-faults
    POWER RATIO MISS
    46 passed in 810.75s (0:13:30)
    como_rbf_d4k, make views-fault
    the views check fails on every planted fault, as it should

The 46 tests plant, on each level's own layout and netlists, the faults of
the scan shift, the four-state check (``rf_data`` and
``memtest_read_data`` without their reset, a stimulus without a reset
phase), the power check (a miss of each limit of this release alone, a
missing limit, figures of another netlist), the layout figures (an SRAM
lead under its target, a placed-cell ceiling, a setup target in every mode,
missing reports) and the spare-cell report, and each must fail; the first
block is the power check run with a busy idle, which must miss at both
corners. ``make views-fault`` plants its eight faults in the views.

Equivalence with release 2.0's RTL
----------------------------------

``make release-equivalence`` on this tree's RTL fails: the proof from free
power-up states ends without an answer, since the designs differ from some
power-up and no difference was found after a reset. The banks' copies, the
recursions' own flags and the FIR's ring are registers that release 2.0's
RTL lacks. One proof after a held reset (the checker's reset mode, ``rst_n``
low for four cycles, a budget of 1,800 s) was run by hand in the same
folder and ended inconclusive after 1,497 s, with no relation between the
registers found and no run found on which the designs part. No proof ties
this release's ports to release 2.0.1's; the locked testbench's runs at both
levels, the FIR's comparison with release 2.0.1's FIR in every cycle and the
gate-activity assertions on the copies do.

Targets
-------

Slow corner unless a row says otherwise; power of the standard cells.

.. code-block:: text

                                  release 2.1            D4K 1.1
                                  target    run 024      target    run 024     run 021 (2.0.1 / D4K 1.0)
    full load                     46.5 mW   45.26        47.6 mW   46.38       48.47 / 49.64 mW
    spine share, slow             24.0%     23.89%       24.0%     23.96%      24.8% / 24.6%
    spine share, typical          24.0%     23.74%       24.0%     23.85%      24.7% / 24.5%
    8 channels open, slow         44.0%     43.06%       44.0%     43.31%      44.0% / 43.9%
    8 channels open, typical      44.0%     42.94%       44.0%     43.20%      43.9% / 43.8%
    idle, slow                    15%       3.27%        15%       3.54%       3.4% / 3.3%
    idle, typical                 15%       3.24%        15%       3.53%       3.4% / 3.2%
    setup, every mode             +0.20 ns  +0.357       +0.20 ns  +0.615      +0.063 / +0.144 ns
    hold, fast (slow)             0         +0.070       0         +0.079      +0.075 / +0.070 ns
                                            (+0.252)               (+0.281)
    placed cells                  64,050    60,258       64,670    62,987      63,424 / 64,032
    SRAM clock lead               0.7 ns    0.762        0.6 ns    0.771       0.766 / 0.753 ns

Every target is met at both levels. The spine share keeps 0.11 points
(release 2.1) and 0.04 points (D4K 1.1) at slow, the thinnest margin of the
release; the spine of the trials moved by up to 0.35 mW with the placement
alone (run 023), so it is listed as open in the README. Full load is 6.6%
under run 021's at release 2.1 and 6.6% at D4K 1.1, against the 4% asked.

Power by class and unit
-----------------------

``make power-breakdown`` on run 024's layouts, full load at slow, against run
022 (the same breakdown of run 021's layouts):

.. code-block:: text

                                release 2.0.1   release 2.1   D4K 1.0   D4K 1.1   (mW)
    registers                        27.27         25.51        27.90     25.93
    clock gates                       1.17          1.25         1.17      1.25
    clock-tree buffers               10.67          9.81        10.94     10.14
    logic                             6.73          6.73         7.07      6.92
    focus recursion                  14.86         11.95        15.02     12.25
    channel stage                    11.49         11.16        12.08     11.52
    channel packer                    5.28          5.21         5.25      5.18
    bank controller                   2.84          4.21         3.00      4.26
    FIR                               6.74          5.88         6.78      6.13
    line control                      0.54          0.56         0.58      0.59
    bank, power check                36.45         34.45        37.42     35.27
    spine, power check               12.02         10.82        12.22     11.11
    standard cells                   48.47         45.26        49.64     46.38

The bank controllers take the line-state copies and their gate (1.4 mW more
at release 2.1), and the recursions save 2.9 mW with their own delay gate
and flag. The clock tree has 2,516 and 2,454 buffers against run 021's 2,301
and 2,349, but draws 0.86 and 0.79 mW less, since fewer registers are clocked
in a cycle. The FIR saves 0.86 and 0.65 mW with its ring and Booth sums.

Timing by unit
--------------

Setup at slow, ``func``, the worst classes (``build/flow*/reports/units_setup.txt``):

.. code-block:: text

    release 2.1
    fir_filter        fir_filter         26  0.356  u_fir.operand_coefficient[43] -> u_fir.pair_sum[58]
    command_decoder   focus_recursion   250  0.396  u_command.g_channel_table[13].table_step[1] -> g_channel[13].u_recursion.current_rate[1]
    command_decoder   bank_controller     7  0.470  u_command.g_channel_table[20].table_first[17] -> g_bank[5].u_controller.u_request_gate
    line_control      fir_filter          3  0.520  u_line.line_count[2] -> u_fir.accumulator[30]
    D4K 1.1
    command_decoder   focus_recursion   233  0.614  u_core.u_command.g_channel_table[5].table_step[1] -> u_core.g_channel[5].u_recursion.current_rate[7]
    fir_filter        fir_filter         34  0.632  u_core.u_fir.operand_coefficient[15] -> u_core.u_fir.pair_sum[22]
    port              memory_test_port    1  0.726  memtest_enable -> u_core.u_memtest.u_port_gate
    focus_recursion   focus_recursion     4  0.822  u_core.g_channel[15].u_recursion.line_first -> u_core.g_channel[15].u_recursion.delay[11]

The classes of rows L1 and K1 (the FIR's pair sums, +0.063 ns in release
2.0.1, and line control's broadcasts, +0.144 ns in D4K 1.0) are at +0.356 and
+0.632 ns (FIR) and +0.520 ns and above (line control). The worst hold at the
fast corner is a bank controller's data register into its SRAM's data input
at both levels (+0.070 and +0.079 ns).

Clock and reset pin
-------------------

.. code-block:: text

                                          release 2.1          D4K 1.1
                                          slow     fast        slow     fast
    registers, mean arrival (ns)          2.188    0.910       2.214    0.923
    registers, earliest to latest         2.057 to 2.305       2.058 to 2.352
    SRAM A_CLK, earliest to latest        1.397 to 1.474       1.276 to 1.454
    SRAM lead over its bank's registers   0.762 to 0.828       0.771 to 1.024
    insertion delay, earliest to latest   1.308 to 2.450       1.198 to 2.498
    rst_n bound (one period + mean)       8.438 ns, +2.180     8.464 ns, +2.183

The mean arrival is 0.089 ns later than release 2.0.1's at slow (2.099 ns)
and 0.100 ns later than D4K 1.0's (2.114 ns), since the copies' gates add a
level in the banks; the port budgets count from it, and every port meets its
budget (sign-off checks ``constrained`` and ``slack``).

Other figures
-------------

.. code-block:: text

                                          release 2.1          D4K 1.1
    synthesized cells (sign-off count)    47,563               48,798
    registers, all on eight chains        11,578               11,729
    chain lengths                         1,447 to 1,448       1,466 to 1,467
    utilization, cells and macros         58.34%               57.83%
    spare cells, tie cells, clusters      710, 224, 66         860, 264, 76
    farthest point from a cluster         144.5 um             140.9 um
    static IR drop, worst rail, typical   0.15% (1.79 mV)      0.19% (2.26 mV)
    SRAM power, full load, slow           6.85 mW              8.52 mW

The spare-cell report's pictures of both layouts (``make spare-report``):

.. image:: images/spares_2_1.png
   :width: 400

.. image:: images/spares_d4k_1_1.png
   :width: 400

Mutation draws
--------------

The sign-off's draw and seeds 1 to 3 (``signoff run ... --only
coverage,mutants --seed N``) on the RTL of this release, with each level's
extra bench; bars 26 of 30 over all modules and 14 of 20 in control logic.
In parentheses, with the design's own bench alone:

.. code-block:: text

    draw        como_rbf_160            como_rbf_d4k
                all       control       all       control
    default     27 (27)   15 (15)       29 (29)   18 (18)
    seed 1      25 (24)   19 (19)       29 (29)   19 (19)
    seed 2      29 (29)   19 (18)       27 (27)   20 (20)
    seed 3      24 (23)   19 (19)       27 (26)   20 (20)

Seeds 1 and 3 at ``como_rbf_160`` stay below the bar over all modules, as at
release 2.0.1 (25 and 24). Every survivor is listed with the reason no port
can show it in the specification, section *Mutants*. A second run of seed 1
at ``como_rbf_160`` gave 24 of 30: the sign-off set aside mutant 29 (the
recursion's fault flag without its reset) by its own rule in one run and
counted it a survivor in the other.

Not run
-------

Glitch power (the activity comes from a zero-delay simulation, as the
sign-off's own power check notes). The kit's extra rules in the sign-off
itself, which ``make decks`` runs instead.

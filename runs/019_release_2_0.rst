Run 019: release 2.0 at 160 MHz
===============================

Release 2.0 is the block at 6.25 ns with release 1.2.1's function and
release 1.2's outline and pins. Its cells and wires are the ones that
``make`` builds from commit ``438bb16`` at eight threads: the RTL of run 018's
trial tB (bank sums at *n* + 3 with a column register, FIR pair sums) and two
``sg13g2_buf_4`` in each spine and controller spare cluster. Commit
``fc1e57a`` changed the metal fill alone (section *Metal2 density and the
release check*), and release 2.0 is commit ``67e8278``, which rebuilds that
layout.

.. image:: images/final_08.png
   :width: 600

Sign-off of record
------------------

The whole sign-off of level ``como_rbf_160`` first ran on this layout
without a recorded row, and failed the record check alone (29 passed). ``make
signoff SIGNOFF_FLAGS=--record`` then wrote the figures into
``runs/signoff.csv`` (commit ``b765ec3``) and passed with the project's own
checks and the views:

.. code-block:: text

    PASS  slack        57 of 57 items passed
    PASS  clocks       15 of 15 items passed
    PASS  electrical   28 of 28 items passed
    PASS  sdc          29 of 29 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 64 of 35489 compare points rest on 20000 random cycles (u_fir.pair_sum[10], ...)
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS como_rbf_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SCAN SHIFT PASS
    XCHECK PASS
    POWER RATIO PASS
    LAYOUT FIGURES PASS
    views check passed

The 64 compare points that the sign-off's register check leaves to random
cycles are the FIR's pair sums behind the multipliers. The project's
equivalence check proves the placed netlist equal to the RTL in full
(``make equivalence``, part of ``make test``).

Metal2 density and the release check
------------------------------------

The kit's extra and density rules (``make decks``) on this first layout found
the global Metal2 density under the kit's minimum, which release 1.2 had
passed at 35.01%:

.. code-block:: text

    'M2.j'  Global Density Violation
            ratio_percent     : 34.626
            limit_percent     : 35.000 (min)
            area_gap_um2      : 10682.788

The fill took shapes with sides of 1, 2, 3.5 and 5 um, so a gap between
wires that was a little too narrow for one size got the next smaller one. With
sides in steps of 0.5 to 1 um (``FILL_SIZES`` 5.0 4.0 3.0 2.5 2.0 1.5 1.0,
commit ``fc1e57a``) and the spacings unchanged, Metal2 covers 35.68%. A trial
that also took the kit's least fill spacing of 0.42 um reached only 34.98%
with the old sizes. The cells, wires and netlist are unchanged (the routed
database and the final netlist have the same checksums), and the extraction
leaves fill out, so every timing and power figure stands.

.. code-block:: text

    layer      before    after
    Metal1     42.74%    43.25%
    Metal2     34.63%    35.68%
    Metal3     36.01%    36.91%
    Metal4     46.07%    47.02%
    Metal5     54.15%    55.10%   (at most 60%)
    Activ      34.19%    34.19%   (chip fill)
    TopMetal2   0.00%     0.00%   (chip grid and fill)

A shallow clone (``git clone --depth 1``) of commit ``fc1e57a``, with
``build/`` empty and an empty home folder, rebuilt the layout (GDS MD5
``7b47d6f428aafa44ae9dccede448d7fe``, the same as the working tree's) and
passed ``make signoff``:

.. code-block:: text

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS como_rbf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN SHIFT PASS
    XCHECK PASS
    POWER RATIO PASS
    LAYOUT FIGURES PASS
    views check passed

``signoff run signoff/como_rbf_160.toml --release`` on its own ``--out``
then gave ``SIGNOFF PASS como_rbf_160: 30 passed``, and ``make views-fault``
caught every planted fault of the views. ``make own-checks-faults`` failed
one of its 16 tests on that commit:

.. code-block:: text

    FAILED tests/test_own_checks.py::test_layout_figures_pass_after_the_clock_tree
    miss=an SRAM clock leads its bank's registers by 0.566 ns at the slow corner, under the tree's target of 0.7 ns

The test gives the layout figures the routed DEF without its parasitics, so
the wires are estimated from the placement, and that estimate reads the SRAM
clock's lead as 0.57 ns where the extraction reads 0.74 ns. The figures now
judge the lead on extracted parasitics only, and the planted miss gets the
slow corner's extraction (commit ``67e8278``). The layout is unchanged.

A second shallow clone, of commit ``67e8278``, with ``build/`` and the home
folder empty, rebuilt the same GDS (MD5 ``7b47d6f428aafa44ae9dccede448d7fe``)
and passed every step. This is release 2.0:

.. code-block:: text

    make signoff       SIGNOFF PASS como_rbf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
                       SCAN SHIFT PASS, XCHECK PASS, POWER RATIO PASS, LAYOUT FIGURES PASS, views check passed
    --release          SIGNOFF PASS como_rbf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own-checks-faults  16 passed; the power check's planted run gives POWER RATIO MISS with all three misses
    views-fault        the views check fails on every planted fault, as it should

``make signoff`` took 21 minutes from the empty build folder, the
``--release`` run 17 and the planted-fault runs 4.

Paths by unit at 6.25 ns
------------------------

Setup at the slow corner and hold at the fast corner in ``func``, from the
flow's final timing, which read +0.344 and +0.073 ns where sign-off read
+0.345 and +0.072 ns. Before is trial t0 of run 018, the merged RTL of
release 1.2.1 at 6.25 ns; after is this run.

.. list-table:: Setup, slow corner
   :header-rows: 1

   * - from, to
     - before (t0)
     - after
   * - FIR to FIR
     - +0.037 ns, 17 paths within 1 ns
     - +0.344 ns, 29 paths
   * - line control to bank controllers
     - +0.222 ns, 13 paths
     - +0.527 ns, 9 paths
   * - bank sums to the total
     - +0.246 ns, 3 paths
     - over 1 ns (column register)
   * - line control to recursions
     - +0.261 ns, 203 paths
     - +0.495 ns, 210 paths
   * - line control to stages
     - +0.262 ns, 61 paths
     - +0.495 ns, 46 paths
   * - recursion to recursion
     - +0.450 ns, 1 path
     - over 1 ns
   * - command decoder to line control
     - +0.469 ns, 1 path
     - over 1 ns
   * - line control to FIR
     - +0.486 ns, 1 path
     - +0.585 ns, 2 paths
   * - ``memtest_enable`` to its port gate
     - over 1 ns
     - +0.474 ns
   * - halfband to halfband
     - over 1 ns
     - +0.686 ns
   * - reset pin to the synchronizer (max delay)
     - -0.069 ns at one period
     - over 1 ns at two periods

.. list-table:: Hold, fast corner
   :header-rows: 1

   * - from, to
     - before (t0)
     - after
   * - bank controller to SRAM inputs
     - +0.080 ns, 120 paths within 0.2 ns
     - +0.073 ns, 109 paths
   * - recursion to channel tables (scan order)
     - +0.078 ns, 72 paths
     - +0.080 ns, 76 paths
   * - stage to channel tables (scan order)
     - +0.081 ns, 34 paths
     - +0.078 ns, 35 paths
   * - ``memtest_enable`` to ``cmd_ready``
     - over 0.2 ns
     - +0.094 ns

The SRAM's read data reaches its register at the pins with more than 1 ns
of setup slack, since each SRAM clock leads its bank's registers:

.. code-block:: text

    slow_bank0_sram_lead_ns=0.768    slow_bank4_sram_lead_ns=0.764
    slow_bank1_sram_lead_ns=0.738    slow_bank5_sram_lead_ns=0.772
    slow_bank2_sram_lead_ns=0.788    slow_bank6_sram_lead_ns=0.758
    slow_bank3_sram_lead_ns=0.755    slow_bank7_sram_lead_ns=0.742
    slow_register_mean_ns=2.046      fast_register_mean_ns=0.857
    slow_insertion_min_ns=1.182      slow_insertion_max_ns=2.257

Power at 160 MHz
----------------

.. code-block:: text

    power mW                slow, judged               typical
                          cells   macros        cells   macros
    idle                  1.510    0.005        1.788    0.001
    quarter              21.364    1.711       25.541    2.056
    workload             48.301    6.845       57.852    8.240
    idle ratio %            3.1                   3.1
    quarter ratio %        44.2                  44.1
    spine share %          24.7                  24.6
    POWER RATIO PASS

The spine's 11.95 mW at full load is 6.94 mW of FIR, 1.10 of CIC, 1.11 of
halfband, 0.82 of the sum and column registers, 0.67 of the bitstream input,
0.50 of line control and the rest in command, tables and memory test.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1 at 140 MHz, run 016
     - t0 at 160 MHz, run 018
     - release 2.0, run 019
   * - setup, hold
     - +0.160, +0.050 ns
     - -0.069, +0.078 ns
     - +0.345, +0.072 ns
   * - full load, standard cells
     - 42.35 mW
     - 50.90 mW
     - 48.30 mW
   * - idle, quarter, spine share
     - 3.3%, 43.0%, 23.4%
     - 3.2%, 45.0%, 25.3%
     - 3.1%, 44.2%, 24.7%
   * - placed cells, utilization
     - 58,816, 57.3%
     - 65,923, 60%
     - 62,134, 58.4%
   * - registers, clock gates
     - 11,401, 414
     - 11,401, 414
     - 11,399, 418
   * - hold buffers
     - not counted
     - 1,469
     - 1,065
   * - static IR drop
     - 0.13%
     - not run
     - 0.21%

Mutant draws
------------

``signoff run signoff/como_rbf_160.toml --only mutants --seed N`` on release
2.0's RTL, with ``mask_replace`` as an extra bench (bars: 26 of 30 over all
modules, 14 of 20 in control):

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors
   * - 0 (the sign-off's)
     - 26
     - 17
     - packer word, packer enable, halfband inner partial sum, staging word;
       fetch index, bank gate enable, request
   * - 1
     - 26
     - 19
     - packer word, FIR product sum, SRAM read enable, excess decrement;
       stage live flag
   * - 2
     - 29
     - 18
     - packer byte gate enable; read request, packer enable
   * - 3
     - 23 (below the bar)
     - 20
     - SRAM read enable, start depth in the update enable, packer word,
       halfband inner partial sum, two bank gate enable terms, stage gate
       terms

Every survivor is one that the specification's *Verification* list argues,
so none got a new test. The sign-off's own draw lost one catch against
release 1.2 (27 to 26): the new survivor is a packer enable stuck at 1, which
the list covers. Seed 3 is as in run 017.

What was not done or not checked
--------------------------------

* No violation was left after routing, so no ECO stage ran on the routed
  database.
* The kit's extra and density rules ran from the working tree on the layout
  of ``fc1e57a`` (``make decks``), not from the shallow clone; the GDS has the
  same checksum. Every extra rule and every window rule passed, and the
  check stayed open on the two global rules that ``signoff/pending`` leaves to
  the chip's fill:

  .. code-block:: text

      OPEN  drc          3 of 5 items passed, 3204 s
              fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' [open: chip fill ...]
              fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: chip fill ...]
* Glitch power is not counted; the activity comes from a zero-delay
  simulation.
* The trials of run 018 ran at four threads and this layout at eight, so its
  figures are not those of the trial with the same RTL (tB).

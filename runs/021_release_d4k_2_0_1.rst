Run 021: D4K 1.0 and release 2.0.1
==================================

Run 021 signs off both products of the tree: the derivative D4K 1.0 at the
level ``como_rbf_d4k`` and release 2.0.1 at the level ``como_rbf_160``. Their
layouts are run 020's, which ``make`` builds again exactly at eight threads.
The sign-off of record ran as ``make signoff SIGNOFF_FLAGS=--record`` in a
shallow clone (``git clone --depth 1``) of commit ``6be74ea``, with
``build/`` and the home folder empty, and its figures went into
``runs/signoff.csv`` in commit ``f219750``. The same clone then ran
``--release`` at both levels, each with its own output folder, and ``make
decks`` at both decks levels (design review, row H2).

.. image:: images/final_09.png
   :width: 600

The derivative, above, and release 2.0.1, below.

.. image:: images/final_10.png
   :width: 600

Sign-off of record
------------------

Both levels passed, with the project's own checks and the views. The lock
has nothing to compare in a clone without the locked limits beside it, so
it is not applicable there; ``signoff run ... --only lock`` in the working
tree passed at both levels (2 of 2 items each).

.. code-block:: text

    SIGNOFF PASS como_rbf_160: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SCAN SHIFT PASS
    XCHECK PASS
    POWER RATIO PASS
    LAYOUT FIGURES PASS
    views check passed

    PASS  exceptions   3 of 3 items passed
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, ...
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 63 of 35958 compare points rest on 20000 random cycles (u_core.u_fir.pair_sum[10], ...)
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS como_rbf_d4k: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SCAN SHIFT PASS
    XCHECK PASS
    POWER RATIO PASS
    LAYOUT FIGURES PASS
    views check passed

The multicycle path of the derivative's two-cycle read is the exception that
the sign-off leaves to the project. The gate-activity check asserts it on
every case of the derivative (each read-data register loads only on the
second edge after the read, and no access reaches the macro in between), and
its fault run, with registers that capture one edge early, fails the read
assertions in 21 of 22 runs while every port keeps its values (``make
SETTINGS=flow/settings_d4k.mk gate-activity read-multicycle-fault``). The 63
compare points on random cycles are the FIR's pair sums, which the project's
equivalence check proves in full on the placed netlist at both levels.

The GDS files have the MD5 checksums ``8abf54290ee6984ce401fee70faa864a``
(D4K 1.0) and ``61ed78fe01a3ad5cb76f2b654b574a76`` (release 2.0.1), the same
as the working tree's builds of run 020.

Release 2.0.1 and the equivalence with release 2.0
--------------------------------------------------

``make release-equivalence`` synthesizes release 2.0's RTL of commit
``67e8278`` and the tree's RTL at 2,048 samples, and proves each netlist
against the other side's reference. Both proofs end equivalent, with the 8
macros compared at their pins:

.. code-block:: text

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ... boxes, compared at their pins alone: 8
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ... boxes, compared at their pins alone: 8

``make release-equivalence-fault`` plants a shortest delay of 45 in a copy
of the RTL, and the proof then ends with no answer, which fails the check.
The netlist still differs from release 2.0's in names and in 97 cells (run
020), and the reset pin's bound changed, so the GDS checksum of release 2.0
(``7b47d6f428aafa44ae9dccede448d7fe``) could not be kept. The layout is
release 2.0.1, with every release 2.0 target met; release 2.0 rebuilds from
commit ``67e8278``.

Make signoff from the recorded commit
-------------------------------------

A second shallow clone, of commit ``f219750`` with the recorded figures, ran
``make signoff`` without flags, again with ``build/`` and the home folder
empty. It rebuilt both GDS files with the same checksums and passed at both
levels, the record check included, with the own checks and the views:

.. code-block:: text

    SIGNOFF PASS como_rbf_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    views check passed
    SIGNOFF PASS como_rbf_d4k: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    views check passed

Release check
-------------

``signoff run signoff/LEVEL.toml --release`` in the same clone, after the
record:

.. code-block:: text

    SIGNOFF PASS como_rbf_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS como_rbf_d4k: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Extra and density rules (row H2)
--------------------------------

``make decks`` ran from the clone at both decks levels. Every rule of the
kit's deck passed, the extra rules and every density window included, except
the two global densities that the chip's fill covers:

.. code-block:: text

    como_rbf_d4k_decks
    OPEN  drc          3 of 5 items passed, 3444 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ... [open: chip fill: ...]
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: chip fill: ...]
    como_rbf_160_decks
    OPEN  drc          3 of 5 items passed, 3453 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ... [open: chip fill: ...]
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: chip fill: ...]

.. code-block:: text

    layer        D4K 1.0     release 2.0.1    limits
    Activ        33.71%      34.24%          35 to 55% (chip fill)
    GatPoly      23.37%      22.71%          at least 15%
    Metal1       43.63%      43.15%          35 to 60%
    Metal2       37.69%      35.38%          35 to 60%
    Metal3       38.28%      36.69%          35 to 60%
    Metal4       48.36%      47.61%          35 to 60%
    Metal5       55.33%      54.30%          35 to 60%
    TopMetal1    43.32%      42.51%          25 to 70%
    TopMetal2     0.00%       0.00%          25 to 70% (chip fill)

Reset pin (row H1)
------------------

The bound is one period plus the mean register clock arrival of the corner
timed. The worst path at the slow corner, from the sign-off's setup report:

.. code-block:: text

    level          bound      slack     endpoint
    como_rbf_160   8.349 ns   +1.977    u_reset.stages[1]
    como_rbf_d4k   8.364 ns   +2.111    u_core.u_reset.stages[0]

Power margins (row H3)
----------------------

.. code-block:: text

                             D4K 1.0             release 2.0.1       limit
                          slow   typical       slow   typical
    full load, cells     49.64     59.43       48.47     58.00     50.8 mW at slow
    macros                8.52     10.47        6.85               reported
    idle                  3.3%      3.2%        3.4%      3.4%     15%
    8 channels           43.9%     43.8%       44.0%     43.9%     45%
    spine share          24.6%     24.5%       24.8%     24.7%     25%

The quarter ratio keeps 1.1 points (derivative) and 1.0 point (release 2.0.1)
at slow, and the spine share 0.4 and 0.2 points. The derivative's full load
is 1.17 mW over release 2.0.1's, of which the channel stages take 0.58 mW and
the recursions and bank controllers 0.17 mW each (``make power-breakdown``),
so the banks grow and the spine share falls. No ratio crossed its limit, so
no unit was changed.

Mutation draws
--------------

The sign-off's draw and seeds 1 to 3, with ``mask_replace`` and
``reset_tables_long`` as extra benches (``signoff run ... --only
coverage,mutants --seed N``); bars 26 of 30 over all modules and 14 of 20 in
control logic:

.. code-block:: text

    draw        como_rbf_160         como_rbf_d4k
                all    control       all    control
    default     26     15            29     18
    seed 1      25     19            28     18
    seed 2      29     19            26     20
    seed 3      24     19            26     20

Seeds 1 and 3 stay below the bar at release 2.0.1. Their survivors are
changes that no port can show, with the reasons in the specification,
section *Verification*. ``reset_tables_long`` was added in this run for the
three survivors of release 2.0.1 that a port could show, and took seed 1 from
24 to 25, seed 2 from 28 to 29 and seed 3 from 23 to 24.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, run 019
     - release 2.0.1
     - D4K 1.0
   * - setup, hold (fast)
     - +0.345, +0.072 ns
     - +0.063, +0.075 ns
     - +0.144, +0.070 ns
   * - placed cells, utilization
     - 62,134, 58.4%
     - 63,424, 58.7%
     - 64,032, 57.8%
   * - die
     - 2.854 mm2
     - 2.854 mm2
     - 3.362 mm2
   * - IR drop
     - 0.21% (2.55 mV)
     - 0.18% (2.15 mV)
     - 0.13% (1.54 mV)
   * - mean register clock arrival, port skew
     - 2.046, 0.102 ns
     - 2.099, 0.172 ns
     - 2.114, 0.136 ns
   * - SRAM clock lead at slow
     - 0.738 to 0.788 ns
     - 0.766 to 0.831 ns
     - 0.753 to 0.814 ns
   * - scan chains
     - 7 x 1,425, 1 x 1,424
     - 7 x 1,425, 1 x 1,424
     - 6 x 1,444, 2 x 1,443
   * - spares, farthest point
     - 710, 144.5 um
     - 710, 144.5 um
     - 860, 140.9 um
   * - GDS MD5
     - ``7b47d6f4``
     - ``61ed78fe``
     - ``8abf5429``

Not run or open
---------------

* The global Activ density (33.71% in the derivative, 34.24% in release
  2.0.1) and TopMetal2 (0%) stay open at both decks levels, left to the
  chip's fill (``signoff/pending``). Metal2 keeps 0.38 points over its
  global minimum in release 2.0.1.
* The lock check is not applicable in the clones, which have no locked
  limits beside them; it passed in the working tree.
* Seeds 1 and 3 of the mutation check stay below the bar of 26 at release
  2.0.1 (25 and 24 of 30), with survivors that no port can show.
* The planned size of about 32,000 placed cells stays open at both levels
  (63,424 and 64,032).
* The testbench fails at cycle 0 when Verilator starts every variable, the
  bench's own included, at a random value (``+verilator+rand+reset+2``).
  It requires every output low in the cycles of the first reset, and
  ``rf_data`` reads non-zero in cycle 0. The cause was not traced. The
  sign-off's runs from random starts pass. This weakness of the testbench is
  listed, not mended.
* Glitch power is not counted, since the activity comes from a run without
  cell delays.

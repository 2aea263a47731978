Run 025: the FIR at 40 and 56 taps, and both levels built again
================================================================

Run 025 mends the FIR for the lengths with an odd number of multipliers and
shows that the release levels, built at 32 taps, are unchanged by it. Its
runs are on commit ``82efbb2`` (the mend), with the cases and checks of the
commits after it.

The fault
---------

``FIR_TAPS`` of 40 and 56 give the FIR 5 and 7 multipliers. The pair sums,
the loop that formed them, the loop that added them into the product sum
and the loops that reset and loaded them all ran over ``MULTIPLIERS / 2``
pairs, so the last multiplier's product (taps ``FIR_TAPS`` - 8 to
``FIR_TAPS`` - 1) was formed and never added. A line whose RF samples need
those taps gave wrong ``rf_data``; ``rf_valid``, ``rf_first`` and
``rf_error`` were right. Release 2.0.1's FIR paired its multipliers the same
way. The lengths of 32, 48 and 64 taps were not affected, and both release
levels build at 32.

The mend
--------

The pairs are now (``MULTIPLIERS`` + 1) / 2. With an odd count the last
pair takes a zero product in place of its second: six rows of zeros with no
negate bits, whose inverted sign bits the pair's sign constant takes away,
so that the last pair sum is the odd multiplier's product alone. ``rf_data``
loads in the same cycle as before. At an even count the pairs are
``MULTIPLIERS`` / 2 as before and the zero product is not built.

The cases at 40 and 56 taps
---------------------------

``fir_taps_40`` and ``fir_taps_56`` are built with the model at their
lengths (specification, section *Verification*) and run in the locked
testbench on a top that sets ``FIR_TAPS``. ``make fir-taps`` on the mended
RTL, ``tests/fir/fir_taps.py --expect fail`` on the RTL of ``23ddde2``
(before the mend), and ``make fir-taps-fault``, whose copy of the RTL sums
``MULTIPLIERS / 2`` pair sums again:

.. code-block:: text

    mended RTL
      fir_taps_40: pass, 2362 cycles compared
      fir_taps_56: pass, 2794 cycles compared
    RTL of 23ddde2
      fir_taps_40: fail, cycle 515: rf_data expected ffff, actual 0
      fir_taps_56: fail, cycle 659: rf_data expected ffff, actual 0
    fault run
      fir_taps_40: fail, cycle 515: rf_data expected ffff, actual 0
      fir_taps_56: fail, cycle 659: rf_data expected ffff, actual 0

Cycle 515 is RF sample 37 of the first line at 40 taps, the first sample
that the last eight taps reach, and cycle 659 is sample 53 at 56 taps. The
generator's own figures for the three lines of each case:

.. code-block:: text

    fir_taps_40: step line, the last eight taps change 34 RF samples from sample 37, 0 RF samples at a bound
    fir_taps_40: random line, the last eight taps change 33 RF samples from sample 39, 0 RF samples at a bound
    fir_taps_40: extreme line, the last eight taps change 31 RF samples from sample 41, 35 RF samples at a bound
    fir_taps_56: step line, the last eight taps change 34 RF samples from sample 53, 0 RF samples at a bound
    fir_taps_56: random line, the last eight taps change 33 RF samples from sample 55, 0 RF samples at a bound
    fir_taps_56: extreme line, the last eight taps change 33 RF samples from sample 55, 57 RF samples at a bound

The model gives the step of the first line as -1, 2, 0, 4, -2, 137, 3270,
7241, ... from sample ``FIR_TAPS`` - 3, and 30720 over the last 16 samples.
Synthesis at 40 and 56 taps ran with the same three warnings as at 32. No
layout was made at either length.

The release levels
------------------

Synthesis of the mended RTL at both levels gives netlists byte-identical
to those of ``23ddde2``, synthesized in a clone beside it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - level
     - MD5 of the synthesized netlist, ``23ddde2`` and ``82efbb2``
   * - ``como_rbf_160``
     - ``c122faa80a2580c056e9777293f0489e``
   * - ``como_rbf_d4k``
     - ``7afdd3e6b32d87dfec17faa96ecd0008``

``make routed-equivalence`` then checked each level's routed netlist, from
the final layout built by ``make`` from ``82efbb2``, against the mended RTL:

.. code-block:: text

    como_rbf_160  EQUIVALENT, stores 12,043 (RTL) and 12,069 (routed, spare flip-flops included), 52 outputs, 26 s
    como_rbf_d4k  EQUIVALENT, stores 12,194 and 12,230, 52 outputs, 25 s

The checker let off four sink-only cells at ``como_rbf_160`` and one at
``como_rbf_d4k``, and compared with ``scan_en`` at 0 and ``scan_out`` left
out, as the placed netlist's check does. ``make routed-equivalence-fault``
ended with no proof (INCONCLUSIVE, exit 2) at both levels for a copy of the
RTL whose FIR rounds with 1025, and passed.

Make signoff from clean clones
------------------------------

Two shallow clones of ``82efbb2`` (``git clone --depth 1``), with ``build/``
and the home folder empty and the locked limits beside them, ran ``make
signoff`` side by side, one level each (``LEVEL_SETTINGS`` naming
``flow/settings.mk`` in one and ``flow/settings_d4k.mk`` in the other, which
is the list that ``make signoff`` runs in turn). Each rebuilt its GDS with
run 024's checksum:

.. code-block:: text

    como_rbf_160  4da46496f16ce0ed737c87d8acd75450  (release 2.1, run 024)
    como_rbf_d4k  17362d21b0ada00f7ae40f7781d01095  (D4K 1.1, run 024)

Both levels passed, the record check against ``runs/signoff.csv``
included, with the own checks and the views, in about 42 minutes each:

.. code-block:: text

    SIGNOFF PASS como_rbf_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN SHIFT PASS
    XCHECK PASS
    slow_workload_cells_mw=45.262  slow_spine_share_pct=23.89  slow_quarter_ratio_pct=43.06  slow_idle_ratio_pct=3.27
    POWER RATIO PASS
    LAYOUT FIGURES PASS
    views check passed
    SIGNOFF PASS como_rbf_d4k: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN SHIFT PASS
    XCHECK PASS
    slow_workload_cells_mw=46.377  slow_spine_share_pct=23.96  slow_quarter_ratio_pct=43.31  slow_idle_ratio_pct=3.54
    POWER RATIO PASS
    LAYOUT FIGURES PASS
    views check passed

The sign-off's figures are run 024's: setup +0.357 and +0.615 ns, hold at
the fast corner +0.070 and +0.079 ns, 47,563 and 48,798 synthesized cells.

The layouts are run 024's, whose pictures show them:

.. image:: images/final_11.png
   :width: 600

D4K 1.1, above, and release 2.1, below.

.. image:: images/final_12.png
   :width: 600

Not run
-------

``make decks``, the mutation draws of seeds 1 to 3, ``--release`` and
``--record`` were not run again, since the GDS files and their figures are
run 024's. No layout at 40 or 56 taps was made.

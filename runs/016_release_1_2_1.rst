Run 016: release 1.2.1, the saturation flag as a metal-only change of 1.2
=========================================================================

Release 1.2.1 adds a cause of ``rf_error``: a halfband or FIR result that was
rounded outside 16 bits and saturated (interface, section *Error flag*). It
is made on release 1.2's routed database by the scripted stages of the
specification's section *Metal-only changes*, from 18 of its spare cells,
with no cell added, removed, moved or resized. Its layout is built from
commit ``cf1ec8a``; every build below gave the GDS with MD5
``9cc708f8491641a07b2b42224abb0665``, on a base whose GDS matched release
1.2's (``4786cda5...``), as the ``base`` stage checks.

.. image:: images/final_07.png
   :width: 600

Where the spares sit, the 18 in use drawn larger in red (``make
spare-report``):

.. image:: images/spares_1_2_1.png
   :width: 600

Function, model and bench
-------------------------

The RTL change (commit ``75cb74e``) adds no register: the halfband and the
FIR flag a rounded value outside 16 bits in the cycle that loads their output
register, and ``line_control`` ORs the flag into ``rf_error``'s causes. The
model flags *H* [*j*] from *t0* + 8 *j* + 23 for *j* = 0 to *N* and RF sample
*j* from *t0* + 8 *j* + 36. The new cases ``sat_halfband``, ``sat_fir``,
``sat_clear`` and ``full_scale`` run chained after ``masks_saturation``,
since the sign-off allows twelve bench runs. Every earlier case keeps its
stimulus byte for byte. Regenerated from the model, one expectation file
changed, in ``rf_error`` only:

.. list-table::
   :header-rows: 1

   * - expectation file
     - cycles changed
     - why
   * - ``masks_saturation.expect``
     - 1,348 (cycles 2,927 to 4,274), ``rf_error`` 0 to 1
     - its full-scale step line clips the halfband at -32768 from *H* [34],
       flagged in cycle *t0* + 295, and no ``CLEAR`` follows
   * - the other 11
     - 0
     -

A comparison script (kept outside the repository) checked that the
stimulus files are equal, that expectation rows differ only in ``rf_error``
and only from 0 to 1, and that each changed stretch starts where the model
flags a saturation; it failed on a copy with a planted stimulus bit and a
planted ``rf_data`` bit.

A saturation and a ``CLEAR`` cannot fall in the same cycle: a ``CLEAR`` is
processed at the latest in *t0* or from the end of the drain on, and a
saturation is flagged only between. ``sat_clear`` therefore covers the
nearest cases (a ``CLEAR`` taken in *t0* that clears a saturated line's flag
only after its drain, and the last RF sample saturating two cycles before a
``CLEAR``); the rule that a cause wins stands in the RTL's OR, and no
stimulus can exercise it for this cause.

Function checks on the merged tree (``signoff run ... --only
lock,design,bench,coverage,mutants``): all pass, with 15 of 15 bench items,
coverage of 99.57% of lines and 98.90% of branches, and mutants 27 of 30
(90%) over all and 17 of 20 (85%) in control. The draw hit none of the new
logic; 24 mutants of the new logic made by hand were run on the bench and
22 were caught. The two left are ``chain_run`` stuck at 1 in the halfband's
flag (phase 6 never occurs outside a run) and a ``CLEAR`` that beats the
saturation (never in the same cycle, as above). A second draw with
``--seed 1``, not the sign-off's, gave 76.7% over all and 95% in control,
with the survivors in the recursion, the FIR's product sum and a packer
reset; it was not looked into further.

Trials of the change
--------------------

Each trial ran the ``eco_patch`` and ``eco`` stages on release 1.2's layout
(the working tree's ``build/flow_s1`` for the first, the rebuilt base for
the rest) and then the final stage and the timing of every mode; a full
trial took about two minutes.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - trial
     - patch and placement
     - setup, slow
     - electrical
   * - t1
     - mapped for area, nearest spares: 10 gates; the halfband's flag through
       5 gates and about 900 um of wire
     - -0.504 ns
     - not run
   * - t2
     - mapped for the cut nets' arrival times (3 gate levels for the late
       signal), moves and swaps that shorten wires, repeaters on nets over
       250 um
     - -0.004 ns
     - not run
   * - t3
     - late path's wires paid for by their squared length, its repeaters
       first
     - +0.212 ns
     - fanout 9 on two cut nets, 1.9 ns slew behind a repeater 577 um from
       its driver
   * - t4
     - cut nets at the fanout limit passed over, first repeater within
       100 um of its driver, gates placed again after the repeaters
     - -0.026 ns
     - not run
   * - t5
     - first repeater within 150 um
     - -0.042 ns
     - not run
   * - t6
     - first repeater beside its driver rather than mid-way, late-path
       threshold 100 um
     - +0.162 ns
     - not run
   * - t7 (release)
     - late-path threshold 150 um, a first repeater may go 30 um the other
       way
     - +0.159 ns
     - pass

Trials t4 and t5 lost the first trials' repeater on the late signal's base
net, because the cut search had moved to other nets and gates; t6 put the
buffers beside the weak spare gates that drive the long wires. The patch of
the release has 15 gates (8 NAND2, 2 NOR2, 3 INV, 1 AOI21, 1 OAI21) and 3
``sg13g2_buf_4`` repeaters on 18 new nets, with 50 spare pins taken off their
ties and one register pin (``u_line.rf_error``'s D) moved; 49 nets were
routed again. Three further nets wanted a repeater and got none, since no
free ``sg13g2_buf_4`` stood within 150 um of their drivers when the
repeaters were chosen (review row E5).

Runs
----

* **Sign-off of record.** A clean checkout of ``cf1ec8a``, with ``build/``
  empty and an empty home folder, ran ``make signoff SIGNOFF_FLAGS=--record``:
  release 1.2's layout rebuilt from its commit, the change, the whole
  sign-off with ``[frozen]``, the own checks (with the spare report and the
  mask comparison) and the views. It printed ``SIGNOFF PASS como_rbf: 30
  passed; not applicable: rebuilt, levels, faults, record``.
* **Checkout of 0afde32.** A clean checkout of ``0afde32`` (the same layout
  inputs; ``signoff/pending`` loses the stale Metal2 row) rebuilt the same
  GDS with ``make final_report`` and ran ``signoff run
  signoff/como_rbf.toml --release`` with its own ``--out``: ``SIGNOFF PASS
  como_rbf: 31 passed; not applicable: rebuilt, levels, faults``. It ran
  ``make decks`` (below) and ``make views-fault``, where the views check
  passed on the views as built and failed on each of its 6 planted faults.
  Its ``make own-checks-faults`` failed: the tests looked for the placed
  design and the stitched netlist in ``build/flow``, where a metal-only
  change has none, since it keeps release 1.2's under ``build/base``; 11 of
  15 tests stopped on the missing files. Commit ``f92bc02`` points them at
  the base's folder.
* **Test command.** CI (``.ci/run``, ``make test``) on a clean clone of
  ``0afde32`` with an empty home folder failed: the tool check of the placed
  design found the 26 spare flip-flops' clock pins unclocked (``check_setup
  is not clean``), and, once that was mended, the floorplan check counted
  them as flip-flops without scan. Commit ``35c5563`` makes both checks leave
  out exactly the ``spare_*`` flip-flops and adds a check that each one's
  clock sits on a tie cell. Each was seen to fail on a bad input: the tool
  check with one register's clock pin disconnected (``check_setup: 27
  unclocked register/latch pin(s)``), the floorplan check on its planted
  faults, now with a stray plain flip-flop and a spare flip-flop off its tie
  (``no flop without scan but the spares (1)``, ``spare flops with the clock
  on a tie cell (24 of 25)``). CI then passed on ``35c5563``. Release 1.2's
  commit ``e930cb6`` keeps the failing test command; its layout and
  sign-off are not affected.
* **Release commit.** A clean checkout of ``f92bc02``, release 1.2.1, with
  ``build/`` empty and an empty home folder, built the same GDS (MD5
  ``9cc708f8...``) and ran ``make signoff``: ``SIGNOFF PASS como_rbf: 31
  passed; not applicable: rebuilt, levels, faults``, then ``SCAN SHIFT
  PASS``, ``XCHECK PASS``, ``POWER RATIO PASS``, ``LAYOUT FIGURES PASS``, the
  spare report, ``GDS DIFF PASS`` and ``views check passed``. ``signoff run
  signoff/como_rbf.toml --release`` with its own ``--out`` printed ``SIGNOFF
  PASS como_rbf: 31 passed; not applicable: rebuilt, levels, faults``. ``make
  own-checks-faults`` passed its 15 tests (on release 1.2's placement under
  ``build/base``) and its power ratio with a busy idle ended ``POWER RATIO
  MISS``, as required; ``make views-fault`` passed on the views as built and
  failed on each of its 6 planted faults. CI (``.ci/run``) passed on a clean
  clone of ``f92bc02`` with an empty home folder.

Excerpt of the sign-off of record::

    PASS  equiv        6 of 6 items passed
    PASS  slack        57 of 57 items passed
    PASS  frozen       7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 47 of 35495 compare points rest on
            20000 random cycles (u_fir.group_sum[10], ...)
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS como_rbf: 30 passed; not applicable: rebuilt, levels,
    faults, record

The ``frozen`` check compared the final DEF with release 1.2's routed
database, read as its DEF (``build/base/src/build/flow/final/como_rbf.def``;
the sign-off reads DEF, not the layout tool's database): ports, base layers,
pins, pin order and outline, and TopVia2 and TopMetal2, with 0 changes each;
cells added, removed, resized and moved 0, nets rerouted 49. Its ``layers``
key names the layers that must stay as they were, wires, vias and fill: a
first try that listed Metal1 to TopMetal1 there failed on each of them, so
the configuration lists the layers above TopMetal1, and ``base_layers``
holds every cell and its place; together they let only the metal and via
layers from Metal1 to TopMetal1 change.

Figures
-------

Slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run 013)
     - 1.2 (run 015)
     - 1.2.1 (this run)
   * - setup slack, func, slow
     - +0.332 ns
     - +0.293 ns
     - +0.160 ns (the new path)
   * - hold slack, fast
     - +0.075 ns
     - +0.050 ns
     - +0.050 ns
   * - placed cells, utilization
     - 58,386, 57.1%
     - 58,816, 57.3%
     - 58,816, 57.3%
   * - static IR drop
     - 0.11%
     - 0.13%
     - 0.13% (1.51 mV)
   * - full load, standard cells and SRAMs (typical)
     - 42.24 and 5.99 mW (50.52, 7.21)
     - 42.34 and 5.99 mW (50.65, 7.21)
     - 42.35 and 5.99 mW (50.66, 7.21)
   * - idle and 8 channels open, slow (typical)
     - 3.4%, 43.4% (3.3%, 43.3%)
     - 3.3%, 43.0% (3.2%, 42.9%)
     - 3.3%, 43.0% (3.2%, 42.9%)
   * - spine share, slow (typical)
     - 23.8% (23.6%)
     - 23.4% (23.3%)
     - 23.4% (23.3%)
   * - sign-off power, typical, macros included
     - 53.55 mW
     - 53.67 mW
     - 53.68 mW
   * - register clock arrival, slow: earliest, latest, mean
     - 2.050, 2.318, 2.204 ns
     - 1.944, 2.220, 2.127 ns
     - 1.944, 2.221, 2.128 ns
   * - synthesized cells (the equivalence check's netlist)
     - 46,176
     - 46,176
     - 46,039

The new logic's worst paths (OpenROAD's timer in the layout tool, with the
final extraction, func constraints), through any used spare::

    setup, slow corner
    Startpoint: u_halfband.partial_outer[1]$_DFF_PP0_
    Endpoint: u_line.rf_error$_DFF_PP0_
       0.177    7.559 v spare_spine_r3_c1_nand2_1/Y (sg13g2_nand2_1)
       0.188    7.748 v spare_spine_r3_c1_buf4_0/X (sg13g2_buf_4)
       0.360    8.107 ^ spare_spine_r2_c1_a21oi_0/Y (sg13g2_a21oi_1)
       0.320    8.427 v spare_spine_r1_c1_nand2_1/Y (sg13g2_nand2_1)
                0.159   slack (MET)

    hold, fast corner
    Startpoint: u_bitstream.pin_valid$_DFF_PP0_
    Endpoint: u_line.rf_error$_DFF_PP0_
       0.028    1.057 ^ spare_spine_r2_c1_inv_0/Y (sg13g2_inv_1)
       0.047    1.104 v spare_spine_r2_c1_a21oi_0/Y (sg13g2_a21oi_1)
       0.051    1.155 ^ spare_spine_r1_c1_nand2_1/Y (sg13g2_nand2_1)
                0.306   slack (MET)

Worst setup paths by unit (finding R1; ``build/flow/reports/units_setup.txt``)::

    from                   to                      paths    worst
    halfband_decimator     line_control                1    0.159
    line_control           focus_recursion           234    0.285
    fir_filter             fir_filter                 17    0.293
    line_control           bank_controller            18    0.398

The line-start paths into the recursions lost 9 ps against release 1.2,
since the router moved neighbouring wires to make way for the new ones (only
metal changed). The worst hold paths by unit are those of release 1.2 (run 015), at
+0.050 ns into the command decoder's scan inputs.

Masks
-----

``make mask-diff`` in the run of record compared release 1.2's GDS (rebuilt
under ``build/base``) with release 1.2.1's and printed ``GDS DIFF PASS``:
every base layer, pin and text layer, and TopMetal2 have the same shapes;
the metal and via layers from Metal1 to TopMetal1 and the metal fill differ
(the integration notes give the table).

Extra and density rules
-----------------------

``make decks`` on the checkout of ``0afde32`` (3,450 s) printed::

    OPEN  drc          3 of 5 items passed, 3450 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density
            [%]: 35.00.' ... [open: chip fill ...]
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2
            density [%]: 25.00.' ... [open: chip fill ...]

Every main and extra rule and every 800 um window rule passed, and Metal2's
global minimum too (35.004% by a flat read of the GDS, against 35.011% at
release 1.2: the change's wires displaced a little fill). Only the two
pending chip-fill rows stay open; Activ is 34.05%.

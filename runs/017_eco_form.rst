Run 017: releases 1.2 and 1.2.1 rebuilt from one shallow checkout
=================================================================

The tree is release 1.2 again, and release 1.2.1 is the change in
``eco/saturation_flag``: patches that ``make`` applies to a copy of the tree
under ``build/eco/saturation_flag``, where the change's stages run on release
1.2's routed database and its own sign-off level ``como_rbf_eco`` judges it
(specification, section *Metal-only changes*). A shallow clone
(``git clone --depth 1``) of commit ``d3824f8``, with ``build/`` empty and an
empty home folder, rebuilt both releases, and both GDS files kept their MD5
checksums:

.. list-table::
   :header-rows: 1

   * - release
     - level
     - GDS
     - MD5
   * - 1.2
     - ``como_rbf``
     - ``build/flow/final/como_rbf.gds``
     - ``4786cda53a1f36c3fdd1cda63de7c79a``, as run 015
   * - 1.2.1
     - ``como_rbf_eco``
     - ``build/eco/saturation_flag/build/flow/final/como_rbf.gds``
     - ``9cc708f8491641a07b2b42224abb0665``, as run 016

The layouts are those of runs 015 and 016, so the pictures there stand
(``images/final_06.png`` for release 1.2 and ``images/final_07.png`` for
release 1.2.1), and so do those runs' results of ``make decks``: every main,
extra and window rule passes, and the global Activ (34.05%) and TopMetal2
minimums stay open as chip fill.

.. image:: images/final_07.png
   :width: 600

The form
--------

``rtl/``, ``model/``, ``tb/``, the cases, ``design.json``, the flow settings
and ``signoff/como_rbf.toml`` are release 1.2's, and ``make final`` builds
its layout under ``build/flow``. The change's folder holds four patches
(RTL, model, bench, cases) and its settings (the base's flow folder as the
copy sees it, the base GDS's checksum and the spare kinds). ``make
eco-final`` copies the tree without ``build/`` and ``.git`` (rsync), applies
the patches without fuzz, checks that the copy's limits file equals the
tree's, and runs ``synth``, ``base`` (the checksum of the tree's GDS),
``eco_patch``, ``eco``, ``final`` and the reports in the copy. The base is
no longer rebuilt from an archive of its commit, so no history is needed.

``signoff/como_rbf_eco.toml`` includes release 1.2's configuration, and so
the same limits file, and adds ``[frozen]`` against release 1.2's final DEF
and goals of at most 0 cells added, removed, resized and moved and at most
60 nets rerouted. It runs in the copy, where no locked limits lie beside the
tree, so its ``lock`` check is not applicable; the copy's limits file is
checked equal to the tree's, which the ``como_rbf`` level's ``lock`` check
compares.

``make eco-cases`` (``scripts/eco_cases.py``) holds the copy's cases to the
tree's, in place of run 016's comparison script that was kept outside the
repository:

.. code-block:: text

    case                      rf_error cycles changed  saturations
    bank_masks                                      0            0
    ...
    masks_saturation                             1348           87
    ...
    workload                                        0            0
    full_scale                                    new
    sat_clear                                     new
    sat_fir                                       new
    sat_halfband                                  new
    eco cases: PASS

``make eco-cases-fault`` (``tests/test_eco_cases.py``) runs it on copies of
``masks_saturation`` with a planted stimulus bit (``the stimulus differs from
the base release's``), a planted ``rf_data`` bit (``differs in rf_data, not
only in rf_error``) and an ``rf_error`` bit set in a cycle with no saturation
(``sets rf_error with no saturation flagged by the model``); each fails, and
the clean copy passes.

The bench's survivors under other draws
---------------------------------------

The mutation check's draws of seeds 1, 2 and 3 were run on release 1.2's
bench (``signoff run signoff/como_rbf.toml --only mutants --seed N``), and
every survivor was read. Two new cases, chained into existing runs since the
bench has twelve runs at most, answer those that a port can show:

* ``recursion_bounds`` (with ``recursion``): every channel skips from an odd
  start delay down to 43 at a rate of -20000, each faulting at its own count;
  every channel skips to 43 and holds back to 44 in the next count; every
  channel holds from an odd start delay past 2047; and a line that ends 18
  below its peak is followed by one that skips 12 first and then holds.
* ``bank_masks`` (with ``skip_bound``): one channel per bank at each of its
  four places (masks ``0x11111111`` to ``0x88888888``).

The testbench now replays a comma-separated list of cases in one run, each
from its own reset; the change's patch keeps only its own runs. All runs
together take 3.4 to 3.6 s of simulation, against 2.9 s before.

.. list-table:: Mutants caught (bars: 26 of 30 over all, 14 of 20 in control)
   :header-rows: 1

   * - draw
     - all, before
     - all, after
     - control, before
     - control, after
   * - default (the sign-off's)
     - 27
     - 27
     - 17
     - 17
   * - seed 1
     - 22
     - 26
     - 19
     - 19
   * - seed 2
     - 28
     - 29
     - 16
     - 18
   * - seed 3
     - 23
     - 23
     - 18
     - 20

"Before" is release 1.2's bench (seeds 1 to 3 on a checkout of ``e930cb6``,
the default draw on the tree before the new cases); "after" is the tree of
``c0356d7`` and later (seeds 1 to 3 by hand, the default draw in this run's
sign-off at both levels). The new cases catch seed 1's #15 (a bank's line
register enable), #21 and #29 (the recursion's delay bits) and #27 (the
excess decrement's bit 4), seed 2's #15 (a bank sum's enable), #105 (the
fault's hold term) and #109 (the fault's range terms), and seed 3's control
#90 and #97 (the excess not cleared at line start). #105 had been taken as
unreachable at first: the update in the faulting count still runs, so a
skip to 43 followed by a hold freezes the delay at 44, and without the hold
term the channel adds terms again.

Seed 3 stays at 23 of 30 over all, below the bar. Its seven survivors (#2,
#5, #14, #15, #21, #23, #31) and those left in the other draws change no
port value that the interface specifies, for the reasons given in the
specification, section *Verification*: SRAM read enables stuck at 1 (#2, and
seed 1 #17), the start depth left out of the recursion's update enable (#5),
packer words without reset (#14, seed 1 #8), the halfband's inner partial
sum without reset (#15), bank gates stuck open (#21, #31, seed 2 #96), the
stage gate's terms stuck at 1 (#23), the excess decrement stuck off (seed 1
#19), the FIR's product sum without reset (seed 1 #13), the stage's live
flag without reset (seed 1 #93) and packer enables stuck at 1 (seed 2 #13,
#107). No case can raise seed 3's score.

The same reading showed that the specification's *Focus recursion* wrongly
said that two carries are never adjacent: a skip and a hold can fall in
adjacent counts where the rate changes sign, which ``recursion_bounds``
uses. The sentence is mended; the RTL and the model agree on these lines.

Runs
----

* **Trials and records on the tree.** The first ``make signoff`` of both
  levels on the tree of ``c56fbf2`` (before the new cases) gave ``SIGNOFF
  PASS como_rbf: 30 passed`` with the own checks and views passing, and
  ``SIGNOFF FAIL como_rbf_eco: 29 passed; failed: record`` (``runs/signoff.csv
  has no row for como_rbf_eco``) with its own checks, mask comparison, views
  and case comparison passing. Each level then ran with ``--record``
  (``signoff run signoff/como_rbf.toml --record`` in the tree, ``signoff run
  signoff/como_rbf_eco.toml --record`` in the copy), and both levels' rows
  went into ``runs/signoff.csv``. The sources of both record runs changed under them when
  the new cases were merged, so they count only for the recorded figures,
  which equal runs 015 and 016's.
* **make signoff** on the shallow clone of ``d3824f8``. Both levels, each
  with its own output folder:

  .. code-block:: text

      SIGNOFF PASS como_rbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SCAN SHIFT PASS / XCHECK PASS / POWER RATIO PASS / LAYOUT FIGURES PASS / spare report
      views check passed
      SIGNOFF PASS como_rbf_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
      SCAN SHIFT PASS / XCHECK PASS / POWER RATIO PASS / LAYOUT FIGURES PASS / spare report
      GDS DIFF PASS
      views check passed
      eco cases: PASS

  ``make signoff`` ended with exit code 0. The spare report found 684
  spares with 0 in use in release 1.2 and 18 in release 1.2.1, the farthest
  point of the cell area 144.7 um from a cluster in both, and the mask
  comparison found changes only on the metal, via and fill layers from
  Metal1 to TopMetal1.
* **--release** on the same checkout, the two levels side by side, each
  with its own ``--out`` (``signoff run signoff/como_rbf.toml -D
  flow=build/flow --release`` in the tree, ``signoff run
  signoff/como_rbf_eco.toml --release`` in the copy): ``SIGNOFF PASS
  como_rbf: 30 passed; not applicable: frozen, rebuilt, levels, faults`` and
  ``SIGNOFF PASS como_rbf_eco: 30 passed; not applicable: lock, rebuilt,
  levels, faults``.
* **Planted faults** on the same checkout. Release 1.2: ``make
  own-checks-faults`` passed its 15 tests and its power ratio with a busy
  idle ended ``POWER RATIO MISS``, as required; ``make views-fault`` failed
  the views check on every planted fault. Release 1.2.1 (``make
  eco-faults``): the same 15 tests on release 1.2's placement, the same
  ``POWER RATIO MISS``, the views check failing on every planted fault of
  the change's views, and the case comparison's 4 tests.

* **CI.** ``.ci/run`` passed on a shallow clone of ``d3824f8`` with
  ``env -i`` and an empty home folder, in 5 min 29 s, with the change's
  tests (the copy's 46 model tests, its design and bench checks, the case
  comparison and its 4 fault tests). On the commit before, the change's
  tests had not run: the list of changes was set after the test target read
  it, and ``d3824f8`` moves it up. That checkout's first ``make signoff``
  was stopped for this and started again on ``d3824f8``.

Excerpt of the change's level:

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 47 of 35495 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS como_rbf_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Figures
-------

Every figure equals runs 015 and 016, since the GDS files are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``como_rbf``)
     - release 1.2.1 (``como_rbf_eco``)
   * - setup slack, slow
     - +0.293 ns
     - +0.160 ns (the new halfband to ``rf_error`` path)
   * - hold slack, fast
     - +0.050 ns
     - +0.050 ns
   * - sign-off power, typical (cells and macros)
     - 53.67 mW
     - 53.68 mW
   * - full load, slow (own check)
     - 42.34 mW cells, 5.99 mW macros
     - 42.35 mW, 5.99 mW
   * - idle / 8 channels, slow
     - 3.3% / 43.0%
     - 3.3% / 43.0%
   * - static IR drop
     - 0.13% (1.51 mV)
     - 0.13%
   * - placed cells, utilization
     - 58,816, 57.3%
     - 58,816, 57.3%
   * - synthesized cells
     - 46,176
     - 46,039
   * - coverage, lines and branches
     - 99.57%, 98.90%
     - 99.57%, 98.90%
   * - mutants, default draw
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - cells added, removed, resized, moved; nets rerouted
     - n/a
     - 0, 0, 0, 0; 49

Open
----

* Seed 3's draw stays at 23 of 30 over all; its survivors change no
  specified port value (above).
* The change's level compares no lock in the copy (above).
* From runs 015 and 016: the placed cells against the planned 32,000, the
  global Activ and TopMetal2 density left to chip fill, glitch power, the 47
  compare points on random cycles and the views' constraints about 0.2 ns
  looser than the block's; the patch script builds combinational patches
  only (specification, section *Changes with registers*).

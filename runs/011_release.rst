Run 011: release 1.0
====================

A clean checkout of commit ``94d1551``, the release commit, with ``build/``
empty, ran ``make signoff`` (the flow, the whole sign-off, the own checks and
``make views``) and, beside it on the same layout,
``signoff run signoff/como_rbf.toml --release`` with its own output folder.
The GDS has the same checksum as run 010's. The commit was tagged ``v1.0`` in
the working repository, but the tag did not reach ``main``, so the release
is named by its commit alone.

Verdict of the release run, as printed::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    note: density was not checked
    PASS  record       16 of 16 items passed
    figures: ... setup_slack_ns=0.7365 hold_slack_ns=0.07319 ...
    SIGNOFF PASS como_rbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release leaves out the kit's extra DRC rules above 10,000 cells and the
density rules. Both ran on this layout in run 010, and again here by
``make decks`` in the same checkout, after the three global density rules had
been listed in ``signoff/pending`` (67 minutes with ``-j 8``)::

    OPEN  drc          3 of 6 items passed, 4020 s
            fail rule/AFil.g: ... [open: chip fill: Activ covers 34.25% of the block ...]
            fail rule/M2.j: ... [open: chip fill: Metal2 covers 34.69% of the block ...]
            fail rule/TM2.c: ... [open: chip fill: TopMetal2 belongs to the chip grid ...]
    SIGNOFF PARTIAL como_rbf_decks (not signed off): 0 passed; open: drc; not run: ...

Every main and extra rule passed; the verdict is PARTIAL because the run
holds the DRC check alone.

``make signoff`` in the same checkout gave the same sign-off verdict,
``SIGNOFF PASS como_rbf: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, with the figures of run 010 (setup +0.7365 ns, hold +0.0732 ns,
58,993 placed cells). Its own checks printed SCAN SHIFT PASS, XCHECK PASS,
POWER RATIO PASS and LAYOUT FIGURES PASS with run 010's figures, and
``make views`` ended with "views check passed". The record check of the
release run compared its figures with ``runs/signoff.csv`` of run 010 and
passed.

Open at the release, as in ``signoff/pending``:

* the planned size of about 32,000 placed cells: 58,993 placed;
* the spine's share of full-load power: 25.8% at the slow corner against the
  plan's 25%;
* the global Metal2 and Activ densities, 34.69% and 34.25% against 35%, and
  TopMetal2, which the chip's fill decides.

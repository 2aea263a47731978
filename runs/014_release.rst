Run 014: release 1.1
====================

Release 1.1 is commit ``6f0fc55``, which holds run 013's record. A clean
checkout of it, with ``build/`` empty and an empty home folder, ran ``make
signoff`` (the whole sign-off, the own checks and ``make views``) and, beside
it on the same layout, ``signoff run signoff/como_rbf.toml --release`` with
its own output folder. The GDS has the same checksum as runs 012 and 013
(``b117727520e179810f0964ccb2b1c5eb``), so the figures of record stay those
of run 013.

.. image:: images/final_05.png
   :width: 600

Verdict of ``make signoff``, as printed::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS como_rbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

followed by ``SCAN SHIFT PASS``, ``XCHECK PASS``, ``POWER RATIO PASS``,
``LAYOUT FIGURES PASS`` and ``views check passed``.

Verdict of the release run, as printed::

    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS como_rbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Extra and density rules
-----------------------

``make decks`` (``signoff/como_rbf_decks.toml``, its own output folder) ran
the kit's extra and density rules on the same GDS, built by the working tree
from commit ``c893f8a``, in 50 minutes with ``-j 8``::

    OPEN  drc          3 of 6 items passed, 3008 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' [open: chip fill ...]
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' [open: chip fill ...]
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: chip fill ...]
    SIGNOFF PARTIAL como_rbf_decks (not signed off): 0 passed; open: drc

Every main and extra rule passed, and every density rule over 800 um
windows. The three open items are the pending rows of release 1.0, with new
figures from the density report: Metal2 34.78% (34.69% at 1.0), Activ 34.00%
(34.25%) and TopMetal2 0%, against 35%, 35% and 25%. Activ fell with the cell
area (1,187,882 against 1,212,172 um2), as the block adds no Activ fill.

Not run
-------

* The planted-fault runs of the own checks and of the view check
  (``make own-checks-faults``, ``make views-fault``).
* A capture pattern for the clock-gate enables, so the two power-only
  survivors of the mutation check (a bank gate enable and a bank's request
  stuck at 1) rest on the equivalence check.
* Glitch power.

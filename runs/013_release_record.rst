Run 013: the sign-off of record of release 1.1
==============================================

A clean checkout of commit ``c893f8a``, with ``build/`` empty and an empty
home folder, ran ``make signoff SIGNOFF_FLAGS=--record``: the flow to GDS,
the whole sign-off with its figures recorded in ``runs/signoff.csv``, the
project's own checks and the hand-off views. The GDS has the same checksum
as the one that the working tree built for run 012's trial p8
(``b117727520e179810f0964ccb2b1c5eb``).

.. image:: images/final_05.png
   :width: 600

The first attempt ran with the home folder variable unset rather than
empty. Its sign-off stopped in LVS, where the layout extractor crashed as it
started (``magic exited with -11``; the kernel logged a read of address 0 in
the C library), so it printed ``SIGNOFF FAIL como_rbf (not signed off): 28
passed; failed: lvs``. Every other check passed. The unset variable is the
likely cause but was not proven: the same layout had passed LVS in the
working tree's sign-off, whose home folder was set, and the second attempt,
with an empty home folder as CI has, passed. Its excerpt::

    PASS  slack        57 of 57 items passed
    PASS  electrical   28 of 28 items passed
    PASS  power        3 of 3 items passed
            note: activity comes from a run without cell delays, so glitch
            power is left out
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 49 of 35495 compare points rest on
            20000 random cycles (u_fir.group_sum[10], ...)
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS como_rbf: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The own checks then printed ``SCAN SHIFT PASS``, ``XCHECK PASS``, ``POWER
RATIO PASS`` and ``LAYOUT FIGURES PASS``, and ``make views`` printed ``views
check passed`` (73 items).

.. list-table::
   :header-rows: 1

   * - figure
     - run 010 (release 1.0, ``b537632``)
     - run 013 (release 1.1, ``c893f8a``)
   * - setup slack, func at the slow corner
     - +0.737 ns
     - +0.332 ns
   * - hold slack, fast corner
     - +0.073 ns
     - +0.075 ns
   * - placed cells (synthesized)
     - 58,993 (46,070)
     - 58,386 (46,176)
   * - cell area, utilization
     - 1,212,172 um2, 58.0%
     - 1,187,882 um2, 57.1%
   * - static IR drop
     - 0.14% (1.65 mV)
     - 0.11% (1.28 mV)
   * - full load, slow corner, standard cells and SRAMs
     - 56.89 and 6.00 mW
     - 42.24 and 5.99 mW
   * - idle and 8 channels open, slow corner
     - 5.0% and 43.6%
     - 3.4% and 43.4%
   * - spine share, slow corner
     - 25.8%
     - 23.8%
   * - sign-off power, typical, macros included
     - 69.87 mW
     - 53.55 mW
   * - register clock arrival, slow: earliest, latest, mean
     - 2.097, 2.288, 2.194 ns
     - 2.050, 2.318, 2.204 ns
   * - scan chains
     - 1,437 x 3 and 1,436 x 5
     - 1,426 x 1 and 1,425 x 7
   * - RTL compare points resting on random cycles
     - 109 of 35,765
     - 49 of 35,495

The setup slack is smaller than release 1.0's, with the worst paths in the
recursions as before; it was not a target of this release.

Not run here: the kit's extra and density DRC rules, which ``make decks``
runs on the same layout apart from this run; the planted-fault runs of the
own checks and of the view check (``make own-checks-faults``,
``make views-fault``).

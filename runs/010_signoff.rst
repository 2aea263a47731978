Run 010: the whole sign-off from a clean checkout, with fill and the extra rules
=================================================================================

A clean checkout of commit ``b537632``, with ``build/`` empty, ran
``make signoff SIGNOFF_FLAGS=--record``: the flow to GDS, the whole sign-off
with its figures recorded in ``runs/signoff.csv``, the project's own checks
and the hand-off views. The layout is the one of run 009 with denser metal
fill: its GDS has the same checksum as the one that the working tree built
for the fill trials. ``make decks`` then ran the kit's extra and density DRC
rules on that layout (``signoff/como_rbf_decks.toml``), as its own run.

.. image:: images/final_04.png
   :width: 600

Sign-off excerpt::

    PASS  slack        57 of 57 items passed
    PASS  electrical   28 of 28 items passed
    PASS  corners      15 of 15 items passed
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are
            its capacitance times 1.12 and 0.88
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 109 of 35765 compare points rest on
            20000 random cycles (u_fir.product[100], ...)
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS como_rbf: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (``a048e05``)
     - run 010 (``b537632``)
   * - setup slack, func at the slow corner
     - +0.463 ns
     - +0.737 ns
   * - hold slack, fast corner
     - +0.081 ns
     - +0.073 ns
   * - cell Liberty in sign-off
     - the flow platform's copy (0.1.3)
     - the kit's (0.1.4)
   * - placed cells
     - 60,767
     - 58,993
   * - cell area
     - 1,218,281 um2
     - 1,212,172 um2
   * - utilization (cells and macros over the core)
     - 58.2%
     - 58.0%
   * - die area against the goal of 2,853,565 um2
     - not judged
     - 2,853,565 um2, met
   * - static IR drop
     - 0.17%
     - 0.14% (1.65 mV)
   * - sign-off power, typical, full load
     - 69.41 mW
     - 69.87 mW (macros 6.11 mW)
   * - router and DRC violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - metal fill
     - none
     - Metal1 to Metal5 and TopMetal1

Own checks on the final netlist and layout (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, eight chains
     - 1,437, 1,437, 1,437, 1,436, 1,436, 1,436, 1,436, 1,436 flip-flops;
       flush, capture and the reset pattern pass, all 11,491 flip-flops read
       0 after the reset pulse
   * - control outputs after reset, four states
     - none unknown on the synthesized and the final netlist
   * - power at the slow corner (judged), standard cells
     - full load 56.89 mW, 8 channels open 24.83 mW (43.6%), idle 2.83 mW
       (5.0%); macros 6.00, 1.50 and 0.005 mW
   * - power at the typical corner, standard cells
     - full load 67.78 mW, 8 channels open 29.66 mW (43.8%), idle 3.42 mW
       (5.0%); macros 7.24, 1.81 and 0.001 mW
   * - spine share
     - 25.8% at slow, 25.9% at typical, against the plan's 25% budget (open)
   * - clock arrival, slow corner
     - registers 2.097 to 2.288 ns, mean 2.194 ns; SRAM clock pins 1.281 to
       1.479 ns
   * - clock arrival, fast corner
     - registers 0.852 to 0.954 ns, mean 0.913 ns; SRAM clock pins 0.538 to
       0.632 ns
   * - hand-off views (``make views``)
     - 73 checks pass; ``make views-fault`` fails the check on each of six
       planted faults

The flow's own timing of this layout (``build/flow/reports/timing_*``) gave
+0.7362 ns setup and +0.0730 ns hold, against sign-off's +0.7365 and
+0.0732 ns.

Extra and density rules
-----------------------

``signoff run signoff/como_rbf_decks.toml -D flow=build/flow_c6 --only drc
-j 8`` ran 862 of the kit's KLayout rules and its density rules on the same
GDS in 80 minutes (the extra rules in six parts side by side, the longest
for 75 minutes). Every main and extra rule passed. Three global density
rules failed::

    FAIL  drc          3 of 6 items passed, 4814 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

.. list-table::
   :header-rows: 1

   * - layer
     - no metal fill (run 008)
     - the platform's fill
     - the block's fill (run 010)
     - minimum
   * - Activ
     - 34.24%
     - 34.25%
     - 34.25%
     - 35% global
   * - Metal1
     - 28.07%
     - 28.76%
     - 42.70%
     - 35%
   * - Metal2
     - 12.09%
     - 20.61%
     - 34.69%
     - 35%
   * - Metal3
     - 14.21%
     - 23.92%
     - 35.85%
     - 35%
   * - Metal4
     - 12.08%
     - 27.95%
     - 47.25%
     - 35%
   * - Metal5
     - 8.14%
     - 31.81%
     - 53.54%
     - 35%
   * - TopMetal1
     - 4.28%
     - 42.19%
     - 42.19%
     - 25%
   * - 800 um windows failing (M1Fil.h to M5Fil.h)
     - 41
     - 22
     - 0
     -

The flow platform's fill rules keep 1.0 um from wires and 1.2 um between
shapes of 2 by 5 um. The kit allows fill 1 um wide, 0.42 um from wires and
from other fill, so the fill stage now places shapes of 1 to 5 um, 0.45 um
from wires and 0.5 um apart; the fill area was read from the database for
five such settings before the density rules ran. Every window rule passes.
The global Metal2 and Activ rules miss by 0.31 and 0.75 points. Both judge
the whole chip, and Metal2 has no gap left that the fill rules allow, so
they stand in ``signoff/pending`` as the chip fill's, with TopMetal2, which
belongs to the chip grid. The first column is run 008's layout, whose routing
differs; the middle column comes from ``build/fill_test``, run 010's routed
database with the platform's fill.

Not run or not counted: glitch power (the activity comes from a simulation
without delays); the SRAM layouts inside DRC and LVS, which are the kit's
black boxes; a capture pattern that would show a clock-gate enable stuck at
1 (the specification's verification section lists the mutants that only such
a pattern could show).

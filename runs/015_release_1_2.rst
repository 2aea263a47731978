Run 015: release 1.2, spare cells in the base layers
====================================================

Release 1.2 is commit ``e930cb6``: release 1.1's function and bench with 684
spare cells and their 224 tie cells in the base layers (specification,
section *Spare cells*). Its trial layout in the working tree (``build/flow_s1``)
and every run below produced the GDS with MD5
``4786cda53a1f36c3fdd1cda63de7c79a``.

.. image:: images/final_06.png
   :width: 600

Where the spares sit (``make spare-report``; light clusters of 8 over the
banks, full clusters of 14 on the spine and beside each bank controller; grey
are the macros):

.. image:: images/spares_1_2.png
   :width: 600

Runs
----

* **Sign-off of record.** A clean checkout of ``e930cb6``, with ``build/``
  empty and an empty home folder, ran ``make signoff
  SIGNOFF_FLAGS=--record``: the flow to GDS, the whole sign-off, the own
  checks (now with the spare report) and the views. It printed ``SIGNOFF PASS
  como_rbf: 29 passed; not applicable: frozen, rebuilt, levels, faults,
  record``, then ``SCAN SHIFT PASS``, ``XCHECK PASS``, ``POWER RATIO PASS``,
  ``LAYOUT FIGURES PASS``, the spare report and ``views check passed``.
* **Release check.** ``signoff run signoff/como_rbf.toml --release`` with its
  own ``--out`` on the same checkout printed ``SIGNOFF PASS como_rbf: 30
  passed; not applicable: frozen, rebuilt, levels, faults``. Its first
  attempt was stopped by hand after 14 s: it shared a process group with a
  ``make decks THREADS=6`` that was started by mistake and stopped at once,
  since a thread count other than 8 makes the flow's stages run again. That
  call had already rebuilt the stages up to detailed placement at 6 threads
  (the final layout's files were not reached). ``make final_report`` at the
  default 8 threads then rebuilt them, the GDS came out with the same MD5,
  and the release check ran again on it from the start.
* **Extra and density rules.** Because of that, the decks ran through the
  sign-off command itself, ``signoff run signoff/como_rbf_decks.toml --only
  drc`` with its own ``--out``, on a copy of the checkout's final folder taken
  before the mistaken call reached it (same MD5), rather than through ``make
  decks``. See *Extra and density rules* below.
* **Planted faults (finding R2).** ``make own-checks-faults`` and ``make
  views-fault`` on the same checkout after the rebuild. See *Planted faults*
  below.

Excerpt of the sign-off of record::

    PASS  equiv        6 of 6 items passed
    PASS  slack        57 of 57 items passed
    PASS  power        3 of 3 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 45 of 35495 compare points rest on
            20000 random cycles (u_fir.group_sum[10], ...)
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS como_rbf: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Figures
-------

Slow corner unless stated; 1.1 is run 013 (``c893f8a``), 1.2 this run.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup slack, func, slow
     - +0.332 ns
     - +0.293 ns (0.039 ns less; finding R1 allows 0.05)
   * - hold slack, fast
     - +0.075 ns
     - +0.050 ns
   * - placed cells (synthesized)
     - 58,386 (46,176)
     - 58,816 (46,176)
   * - cell area, utilization
     - 1,187,882 um2, 57.1%
     - 1,193,227 um2, 57.3%
   * - static IR drop
     - 0.11% (1.28 mV)
     - 0.13% (1.51 mV)
   * - full load, standard cells and SRAMs
     - 42.24 and 5.99 mW (typical 50.52, 7.21)
     - 42.34 and 5.99 mW (typical 50.65, 7.21)
   * - idle and 8 channels open, slow (typical)
     - 3.4% and 43.4% (3.3%, 43.3%)
     - 3.3% and 43.0% (3.2%, 42.9%)
   * - spine share, slow (typical)
     - 23.8% (23.6%)
     - 23.4% (23.3%)
   * - sign-off power, typical, macros included
     - 53.55 mW
     - 53.67 mW
   * - register clock arrival, slow: earliest, latest, mean
     - 2.050, 2.318, 2.204 ns
     - 1.944, 2.220, 2.127 ns
   * - register clock arrival, fast: earliest, latest, mean
     - 0.835, 0.964, 0.916 ns
     - 0.800, 0.928, 0.886 ns
   * - scan chains
     - 1,426 and 7 x 1,425
     - 1,426 and 7 x 1,425 (the spare flip-flops are in none)
   * - DRC, LVS
     - clean
     - clean

Full-load power rose by 0.10 mW (0.24%) at the slow corner, within the 1%
that leakage alone may explain but more than the spares' own leakage, which
rounds to 0.000 mW. The power breakdown puts the difference in the clock
tree, which was built again around the spares' sites: clock-tree buffers
9.161 to 9.368 mW (2,359 to 2,353 cells), hold buffers 0.188 to 0.114 mW
(1,508 to 1,192 cells), broadcast buffers 0.295 to 0.328 mW; registers,
logic and data buffers fell by 0.05 mW together.

Placed cells by class (``make power-breakdown``, 1.1 to 1.2): registers
11,401 to 11,401; clock gates 414 to 414; clock-tree buffers 2,359 to 2,353;
hold buffers 1,508 to 1,192; design-rule buffers: reset 2,036 to 2,056, scan
enable 2,064 to 2,064, test mode 10 to 5, broadcast 1,588 to 1,440, data
3,585 to 3,599; tie cells 155 to 155; logic 33,263 to 33,226; spare cells,
with their tie cells, 0 to 908.

Spares by kind and region (``make spare-report``)::

    kind            spine  controllers   west banks   east banks     total
    nand2              36           16           20           20        92
    nor2               36           16           20           20        92
    inv                36           16           20           20        92
    a21oi              18            8           20           20        66
    o21ai              18            8           20           20        66
    xor2               18            8           20           20        66
    xnor2              18            8            0            0        26
    mux2               18            8           20           20        66
    buf1               18            8            0            0        26
    buf4               18            8           20           20        66
    dfrbp              18            8            0            0        26
    spare cells 684, tie cells 224, clusters 66, used 0
    farthest point of the cell area from a cluster: 144.7 um at (1514, 13)

Worst paths by unit
-------------------

Finding R1 asks for the worst paths by unit. From the 1.2 layout (the
trial in ``build/flow_s1``, the same GDS), func mode, ``flow/paths_by_unit.py``
on the final timing reports of commit ``cf1ec8a``'s flow::

    setup, slow corner, paths up to 1.0 ns
    from                   to                      paths    worst
    fir_filter             fir_filter                 17    0.293
    line_control           focus_recursion           234    0.294
    line_control           bank_controller            17    0.406
    line_control           channel_stage              18    0.470
    bank_sum               apodization_sum             2    0.530
    command_decoder        bank_controller             1    0.533

    hold, fast corner, paths up to 0.2 ns
    channel_stage          command_decoder            47    0.050
    focus_recursion        command_decoder           130    0.051
    channel_packer         command_decoder            10    0.057

The setup paths are the FIR's multiply into its group sum and the line-start
fan-out into the recursions; the hold paths end on the scan inputs of the
command decoder's table flip-flops.

Extra and density rules
-----------------------

``signoff run signoff/como_rbf_decks.toml --only drc`` (2,970 s) printed::

    FAIL  drc          3 of 6 items passed, 2970 s
            fail pending/rule/M2.j: nothing fails under the pending row
            como_rbf_decks:drc:rule/M2.j: remove the row
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density
            [%]: 35.00.' ... [open: chip fill ...]
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2
            density [%]: 25.00.' ... [open: chip fill ...]

Every main and extra rule and every 800 um window rule passed. Metal2 now
passes its global minimum: a flat read of the GDS (KLayout, drawn and fill
shapes merged, over the die) gives 35.011% of Metal2, against 34.78% at
release 1.1, with the spares' pins and the wires and fill around them. The
pending row for M2.j was therefore stale, which the check reports as a
failure, and it is removed from ``signoff/pending`` after this run. Activ
covers 34.05% (34.00% at 1.1) and TopMetal2 0%; both stay open as the chip's
fill.

Planted faults
--------------

On the release checkout, after the rebuild described above:

* ``make own-checks-faults``: the 15 tests of ``tests/test_own_checks.py``
  passed (each own check passes on the flow's outputs and fails on its
  planted faults, among them the four new spare-report cases: a spare not
  fixed, a cluster missing and a reach of 100 um), and the power ratio with
  the full workload standing in for idle ended ``POWER RATIO MISS`` with exit
  code 1, as required.
* ``make views-fault``: the views check passed on the views as built and
  failed on each of its 6 planted faults (a pin moved off the edge, a slow
  clock-to-output, a fast input hold, slow timing in the fast view, a pin
  missing from the fast view, an unreadable abstract line): ``the views check
  fails on every planted fault, as it should``.

LVS with the home folder unset (finding R4)
-------------------------------------------

On release 1.1's GDS (MD5 ``b1177275...``), ``signoff run ... --only lvs``
with ``env -u HOME`` failed again as in run 013::

    ERROR lvs          4 of 5 items passed, 206 s
            error run: magic exited with -11: Switching to BOX tool.; see .../lvs/extract.log

and the same command with ``HOME`` set to a new empty folder passed (``PASS
lvs``). The crash repeats; the tools notes record it with the log line.

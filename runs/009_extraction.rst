Run 009: the flow's extraction and timing against sign-off's
=============================================================

Run 008 passed sign-off with a setup margin of 0.15 ns in the repairs,
because sign-off read the slow corner with 12% more wire capacitance than the
flow's own extraction. This run made the flow read the layout as sign-off
reads it, and found three more differences on the way.

The flow now extracts the final DEF in OpenROAD with the kit's rules and the
technology's cut resistances, writes slow and fast copies of the SPEF with the
capacitance scaled by 1.12 and 0.88 as sign-off scales it, and times each
mode at each corner in a session of its own (``flow/extract.tcl``,
``flow/mode_timing.tcl``). The layer values for the estimates before routing
are fitted to that extraction by ``flow/layer_rc.py`` and scaled the same way.

Differences found, each on the layout ``build/flow_c2`` (built from the working
tree after commit ``51fdb25``, with the old margins):

* The router's own extraction read 2.5% more wire capacitance in total and
  6.1% more on the median net than OpenROAD's with the same rules and cut
  resistances on the same layout. Its reach options changed nothing, so the
  final extraction runs in OpenROAD (``tools/README.rst``).
* Sign-off took the flow platform's older copy of the cell Liberty (revision
  0.1.3), which read the worst setup path 0.29 ns faster than the kit's
  revision 0.1.4 that synthesis and the layout use. The sign-off
  configuration now names the kit's Liberty for all three corners.
* The port budgets count from a register near the mean clock arrival, which
  the constraints choose when they are read. Sign-off reads them after the
  parasitics; the flow read them before, and a port path's hold differed by
  13 ps. The flow now reads the constraints after the parasitics in the
  final timing and in the repairs.

Timing of the same layout, worst slack in ns, flow against sign-off
(``signoff run signoff/como_rbf.toml -D flow=build/flow_c2 --only slack``):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - router's extraction
     - OpenROAD's extraction
     - sign-off
   * - func, slow, setup
     - 0.3027
     - 0.3651
     - 0.3663
   * - func, slow, hold
     - 0.2453
     - 0.2404
     - 0.2402
   * - func, fast, setup
     - 2.4521
     - 2.4594
     - 2.4627
   * - func, fast, hold
     - 0.0709
     - 0.0693
     - 0.0692
   * - capture and shift, slow, setup
     - 22.7956
     - 22.8556
     - 22.8670
   * - capture and shift, fast, hold
     - 0.0888
     - 0.0905
     - 0.0883

With the platform's Liberty, sign-off had read setup +0.651 ns on this
layout. The flow and sign-off now agree within 12 ps in setup and 2 ps in
hold.

Margins. With the fitted layer values, the global-route estimates read the
worst setup path about 0.29 ns worse than the final extraction, and hold
0.02 ns better. The first layout built with them (``build/flow_c3``) missed
setup by 0.053 ns: the repair had stopped on ``scan_en`` into the clock
gates' test enables, which the flow leaves free for its buffer tree and timed
against the functional period with its 3.6 ns input budget. Sign-off times
``scan_en`` only in shift, at 40 ns. The flow now times ``scan_en`` without
the input budget, so that it no longer steers the repair. The setup margin
then dropped from 0.15 to 0.05 ns, which covers the flow's difference from
sign-off; the hold margin stays at 0.1 ns (``flow/settings.mk``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``build/flow_c2``
     - ``build/flow_c4``
   * - setup margin, scan_en
     - 0.15 ns, timed with its budget
     - 0.05 ns, timed without it
   * - slack after the clock-tree repair (placement estimate)
     - +0.793 ns
     - +0.779 ns
   * - slack after the global-route repair (estimate)
     - -0.057 ns
     - +0.450 ns
   * - final setup and hold, flow
     - +0.3651, +0.0693 ns
     - +0.7362, +0.0730 ns
   * - final setup and hold, sign-off
     - +0.3663, +0.0692 ns
     - +0.7365, +0.0732 ns (with metal fill)
   * - design area (cells and macros)
     - 1,597,959 um2
     - 1,608,080 um2

The line counter's paths to the four request gates measured at bank 0, 3, 6
and 7, which ran about 1 mm from the spine and were the worst path of runs
007 and 008, read +0.83 to +1.12 ns at global route and +0.99 to +1.38 ns
after extraction on ``build/flow_c4``. They are no longer among the worst
paths, which now run inside the channels' focus recursion.

The flow figures of ``build/flow_c4`` are those after the constraints were
read after the parasitics. Its sign-off figures come from ``signoff run
signoff/como_rbf.toml -D flow=build/fill_test --only routing,slack``, on the
same routed database with the flow platform's metal fill added, which changes
neither the extraction nor the timing. The routed database of ``build/flow_c4``
is the one that the committed flow builds (run 010).

Not run here: the sign-off checks other than ``slack`` and ``routing``.

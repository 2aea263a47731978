Run 008: the whole sign-off of the routed design
================================================

``make final`` at commit ``a048e05`` built the layout of run 007 with a
setup margin of 0.15 ns in the repairs after the tree and at global route,
and ``signoff run signoff/como_rbf.toml --record`` ran every check on it,
followed by the project's own checks (``make own-checks``).

The run before it, on run 007's layout, had passed with a setup slack of
+0.036 ns. Sign-off reads the slow corner with 12% more wire capacitance than
the flow's own extraction, which cost the long path from the line counter to
bank 0's request gate about 0.23 ns, so the repairs now keep a margin.

.. image:: images/final_03.png
   :width: 600

Sign-off excerpt::

    PASS  slack        57 of 57 items passed
    PASS  electrical   28 of 28 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 107 of 35765 compare points rest on
            20000 random cycles (u_fir.product[100], ...)
    PASS  mutants      2 of 2 items passed
            note: all: set aside by rule, without proof, and redrawn: 1, 27
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is
            false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          10 of 10 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 008
   * - setup slack, func at the slow corner
     - +0.036 ns
     - +0.463 ns
   * - hold slack, fast corner
     - +0.069 ns
     - +0.081 ns
   * - placed cells
     - 60,522
     - 60,767
   * - cell area
     - 1,220,084 um2
     - 1,218,281 um2
   * - utilization (cells and macros over the core)
     - 58.3%
     - 58.2%
   * - static IR drop
     - 0.17%
     - 0.17%
   * - router and DRC violations
     - 0, 0
     - 0, 0

Own checks on the final netlist and layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, eight chains
     - 1,437, 1,437, 1,437, 1,436, 1,436, 1,436, 1,436, 1,436 flip-flops,
       flush and capture pass; 96 read-data flip-flops capture the SRAM's
       unknown outputs
   * - control outputs after reset, four states
     - none unknown on the synthesized and the final netlist
   * - power at the typical corner, standard cells
     - full load 68.49 mW (spine 17.48, banks 51.02), 8 channels open
       29.42 mW, idle 3.24 mW; macros 7.24 mW at full load
   * - power ratios
     - idle 4.7% (limit 15%), quarter aperture 43.0% (limit 45%)
   * - spine share
     - 25.5% against the plan's 25% budget (open)
   * - clock insertion at the slow corner
     - 1.14 ns (SRAM clock pins, early by design) to 2.39 ns; 0.20 ns of
       skew between registers in the sign-off figures

Not run: the kit's extra DRC rules and the density rules. The extra rules
passed on run 006's layout in a run of 88 minutes, with the same cells and
routing layers. Glitch power is not counted, since the activity comes from a
simulation without delays.

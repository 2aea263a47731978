Run 003: clock tree structure
=============================

Four ways of building the tree were tried on the placed database of run 002
in scratch sessions, each timed at the slow corner on placement estimates
with propagated clocks and the functional constraints read again.

.. list-table::
   :header-rows: 1

   * - try
     - structure
     - clock buffers
     - register latency ns
     - skew ns
     - setup WNS ns
     - hold WNS ns
   * - A
     - the tool's tree over the whole clock, clusters of 8, no trunk
     - 2352
     - 1.87 to 2.04
     - 0.18
     - -0.679
     - -0.599
   * - B
     - placed root, trunk, branches and taps, trees built only on the tap
       and gate nets
     - 72 and trees
     - 0.87 to 3.20
     - 2.33
     - +0.232
     - -1.349
   * - C
     - as B, the tool's tree over the whole clock with the placed cells
       kept, SRAM clock buffer at the macro pin
     - 2682
     - 2.24 to 3.10
     - 0.86
     - -0.797
     - -0.387
   * - D
     - as C, SRAM clock buffer beside the bank gate, branch repeaters every
       400 um
     - 2733
     - 2.17 to 2.33
     - 0.16
     - -0.761
     - -0.088

A is balanced but has no trunk on the spine and no taps. In B the trees on
the listed nets are not balanced against each other: registers behind no
gate arrived 2.3 ns before the bank registers behind two gates. In C each
bank gate, a size-1 cell, drove 0.1 pF of wire to the buffer at the macro's
clock pin and took 0.58 ns, so the banks came 0.4 to 0.7 ns late. D keeps the
spine units at 2.21 to 2.23 ns and the banks at 2.29 to 2.30 ns, with the
SRAM clocks about 1.3 ns early, which the read path and the SRAM input hold
both want. Its setup misses are clock-gate enables with long nets, left to
the repair after the tree.

Fix taken: ``flow/clock_tree.tcl`` builds D. A root buffer sits at the pin
window, three trunk buffers stand on the core's centre line at a quarter,
half and three quarters of its height, each trunk node has an east and a
west branch buffer, each bank gate is moved to the centre of its bank's
registers and fed from the nearest node, and each shared unit gets a tap at
the centre of its registers. Every level drives 8 at most. The tool's tree
then builds below the taps with the placed cells kept, and each SRAM clock
pin hangs on its bank gate through one buffer beside the gate.

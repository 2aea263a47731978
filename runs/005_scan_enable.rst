Run 005: scan enable and test mode nets
=======================================

Three variants of the flow from the repair after the tree to the final
layout, each followed by the sign-off timing groups.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - final WNS ns
     - final hold ns
     - sign-off electrical
   * - a
     - input buffers; design repair told to buffer ports under case analysis
     - +0.720
     - +0.071
     - 137 slew failures; parasitics failed on 4 nets
   * - b
     - ``scan_en`` and ``test_mode`` left free in the flow
     - -0.947
     - +0.074
     - not run (TNS -6,619 ns)
   * - c
     - ``scan_en`` alone left free
     - +0.243
     - +0.068
     - 5 slew failures, worst 1.235 ns at an inverter input

In a the timer gave no slew to nets under case analysis, so nothing was
buffered, and two port buffers whose names kept the port's brackets were left
unrouted without a message from the router. In b ``rst_n`` reached every
reset pin through the bypass multiplexer in the functional mode and repair
put 5,394 buffers on it and still missed. In c ``scan_en`` is timed against
its input budget and gets hold repair on the shift paths; the five pins left
are on the inverted ``test_mode`` net, still constant in the flow.

Fix: port buffer names without brackets; ``scan_en`` free in every session
after the tree; for design repair alone ``test_mode`` is freed as well and
the constraints are read again afterwards, before and after the timing
repairs, so that sizing cannot leave a constant net over its limits.

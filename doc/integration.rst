Integration notes
=================

These notes are for the chip team that places four Como-RBF slices above the
analog front end and adds their RF streams. The block's behaviour at its
ports is in :doc:`interface`; the processing and floorplan are in
:doc:`specification`.

Hand-off views
--------------

``make final`` writes the GDS, the DEF, the final netlist and the extracted
parasitics under ``build/flow/final``, and the constraints of each mode are
in ``constraints/``. The abstract LEF and the Liberty views at the slow and
fast corners are not built yet.

Placement in the chip
---------------------

Every pin lies in one window at the centre of the south edge, so the four
slices sit side by side in a row with their windows facing the summing
spine. Signals and clocks inside the block use Metal1 to Metal5 and
TopMetal1. TopMetal2 is free for the chip grid over the whole block.

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``. The chip's
TopMetal2 grid joins them with vias only. The block's own static drop is held
to 3% of the supply on each rail at full load; since drops add, the chip grid
must keep its own share within the chip's total budget.

Clock and reset
---------------

``clk`` is one domain at 140 MHz in operation and 25 MHz on the tester. The
block's tree starts at the ``clk`` pin; the port budgets count from the mean
arrival at the block's registers, so the chip's tree to the four ``clk`` pins
must be balanced like any other sink group. ``rst_n`` may be asynchronous;
the block synchronizes its release. All four slices should leave reset
together, or be reset while idle.

Lines across four slices
------------------------

The chip adds the four RF streams on a fixed count from line start, which
works because every slice has the same fixed latency of 36 cycles from its
first ``bs_valid`` to ``rf_first``. To keep the slices aligned:

* send each slice its ``LINE`` packet so that its last word is accepted at
  least one cycle before ``bs_valid`` rises;
* hold ``bs_valid`` low between lines, raise it on the same cycle at all four
  slices and keep it high for the whole line (8 *N* cycles);
* watch ``rf_error`` of every slice; a slice armed too late flags the missed
  edge and does not start.

``cmd_ready`` is low during a line and its drain, so tables for the next line
can be sent from the cycle after the last RF sample.

Memory test
-----------

The SRAM macros are tested through the memory-test port, not by scan. Tests
run with no line armed. Raising ``memtest_enable`` also holds off the command
stream from the next cycle. A read returns its data five cycles after the
request.

Scan
----

Eight chains of equal length (within one flop) run from ``scan_in[i]`` to
``scan_out[i]`` at 25 MHz with ``test_mode`` and ``scan_en`` high. In
``capture`` ``scan_en`` is low. ``test_mode`` bypasses the reset
synchronizer, so ``rst_n`` acts directly in test modes.

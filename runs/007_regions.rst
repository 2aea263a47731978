Run 007: placement regions and register names
=============================================

Two faults of run 006 led to this run. The whole sign-off of run 006's
layout failed its RTL check::

    FAIL  rtl  5 of 6 items passed
      fail registers: 241 of 10788 registers' next states differ from the RTL
      note: 711 registers of the RTL have no partner: u_fir.product[102], ...
      note: 711 registers of the final netlist have no partner: u_cic.integrator[0][0], ...

Synthesis named the registers of unpacked arrays by word and bit, where the
check reads the RTL with flat bit indexes, so 711 registers found no partner
and all that they feed differed. Synthesis now names them by flat index.

The layout of run 006 also did not follow the floorplan. The placer had
spread the channels of bank 7, whose macro is at the east end, from 663 to
1932 um, and put the FIR and halfband at the east edge. Each bank's cells,
with its channels' table registers, are now held in front of its macro
during global placement, and the shared units on the spine (``flow/regions.py``
and ``flow/regions.tcl``). About 34,000 gates that synthesis leaves without a
unit's name join the unit of most of their neighbours in four passes. The
placer closes every region to cells outside its group, so it may not add
buffers during this step; the regions are then lifted, outputs get their
buffers and the repairs run on the placed cells.

.. image:: images/final_02.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
     - run 007
   * - placement WNS (ideal clocks)
     - +0.457 ns
     - +0.726 ns
   * - final WNS and hold in the flow
     - +0.366, +0.069 ns
     - +0.268, +0.066 ns
   * - sign-off setup and hold slack
     - +0.608, +0.073 ns
     - +0.036, +0.069 ns
   * - sign-off RTL check
     - failed (711 unpaired registers)
     - passed, 107 of 35,765 points on random cycles
   * - detailed route violations, antennas
     - 0, 0
     - 0, 0

The sign-off setup slack fell to +0.036 ns. The worst path now runs from the
line counter on the spine to the request gate of bank 0's controller in the
far west corner, through the staging buffers' fetch rule, about 1 mm of wire
that the regions make real. It meets the period, with little to spare.

Figures from ``make final_report FLOW_DIR=build/flow3`` and ``signoff run
signoff/como_rbf.toml -D flow=build/flow3 --only
slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics,rtl,equiv``
at commit 023e493.

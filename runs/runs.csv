run,commit,stage reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,instances,note
001_first_synthesis,b259080,synthesis,,,,,,902309,46070,FIR_TAPS sweep 32 to 64; 32 chosen
002_placement,a5ca8e3,detailed placement,0.457,0.000,-0.553,0 (global route estimate),,1126853,54544,ideal clocks before the tree; hold not yet repaired

run,commit,stage reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,instances,note
001_first_synthesis,b259080,synthesis,,,,,,902309,46070,FIR_TAPS sweep 32 to 64; 32 chosen
002_placement,a5ca8e3,detailed placement,0.457,0.000,-0.553,0 (global route estimate),,1126853,54544,ideal clocks before the tree; hold not yet repaired
003_clock_tree,a5ca8e3 (scratch sessions),clock tree (scratch trials),-0.761,,-0.088,,,,,four tree structures on the placed database; D taken
004_first_route,a5ca8e3 with the route stages uncommitted,GDS,0.883,0.000,0.082,0,0,1197684,58347,sign-off timing; electrical failed on scan_en slew and port buffers
005_scan_enable,a5ca8e3 with the route stages uncommitted,GDS,0.243,0.000,0.068,0,0,,,flow figures; scan_en left free after the tree
006_timing_signoff,a5ca8e3 with the route stages uncommitted,GDS and whole sign-off,0.608,0.000,0.073,0,0,1203900,58796,whole sign-off failed rtl (register names) and record; drc with the extra rules passed
007_regions,023e493,GDS,0.036,0.000,0.069,0,0,1220084,60522,placement regions and flat register names; timing and rtl groups passed
008_signoff,a048e05,GDS and whole sign-off,0.463,0.000,0.081,0,0,1218281,60767,setup margin 0.15 ns in the repairs; sign-off passes; own checks pass
009_extraction,51fdb25 to 0da6b37 (working tree),GDS and sign-off timing,0.736,0.000,0.073,0,,1212172,58993,flow extraction and timing within 12 ps of sign-off; kit Liberty in sign-off; setup margin 0.05 ns
010_signoff,b537632,GDS and whole sign-off from a clean checkout,0.737,0.000,0.073,0,0,1212172,58993,sign-off passes with --record; own checks and views pass; extra and density rules run apart
011_release,94d1551 (release 1.0),GDS and whole sign-off and --release from a clean checkout,0.737,0.000,0.073,0,0,1212172,58993,release 1.0; make signoff and --release both SIGNOFF PASS; own checks and views pass; same GDS as run 010
012_power_recovery,dd2c719 to 33f8bd1 (trials p1 to p8 from the working tree),GDS and power check on each trial; whole sign-off on p8,0.332,0.000,0.075,0,0,1187882,58386,full load 56.89 to 42.24 mW at slow; spine 23.8%; quarter 43.4%; idle 3.4%; 155 tie cells; skew bound 0.25 ns
013_release_record,c893f8a,GDS and whole sign-off with --record from a clean checkout,0.332,0.000,0.075,0,0,1187882,58386,release 1.1 layout; SIGNOFF PASS (29 passed) on the second attempt; first attempt failed in LVS on an extractor crash with HOME unset; own checks and views pass
014_release,6f0fc55 (release 1.1),GDS and whole sign-off and --release from a clean checkout; extra and density rules,0.332,0.000,0.075,0,0,1187882,58386,release 1.1; make signoff and --release both SIGNOFF PASS (30 passed); own checks and views pass; same GDS as run 013; decks: drc open on the three density rows only
015_release_1_2,e930cb6 (release 1.2),GDS and whole sign-off with --record and --release from a clean checkout; extra and density rules; planted faults,0.293,0.000,0.050,0,0,1193227,58816,release 1.2 with 684 spare cells; SIGNOFF PASS (29 and 30 passed); own checks and views pass; full load 42.34 mW slow; decks: M2.j now passes (pending row stale and removed); AFil.g and TM2.c open
016_release_1_2_1,cf1ec8a (record); 0afde32 and f92bc02 (release 1.2.1),metal-only change of release 1.2 by scripted stages; GDS and whole sign-off with --record and --release from clean checkouts; extra and density rules; planted faults,0.160,0.000,0.050,0,0,1193227,58816,release 1.2.1 saturation flag from 18 spare cells; SIGNOFF PASS with frozen (30 and 31 passed); mask-diff passes; trials t1 to t7 (setup -0.504 to +0.159 ns)
017_eco_form_1_2,d3824f8 (release 1.2; level como_rbf),GDS and whole sign-off and --release from a shallow clone; planted faults,0.293,0.000,0.050,0,0,1193227,58816,tree back to release 1.2; same GDS as run 015; SIGNOFF PASS (30 passed); own checks and views pass; mutant draws of seeds 1 to 3 with new cases recursion_bounds and bank_masks
017_eco_form_1_2_1,d3824f8 (release 1.2.1; level como_rbf_eco),change in eco/saturation_flag built in a patched copy on release 1.2's routed database; whole sign-off with frozen and --release from the same shallow clone; planted faults,0.160,0.000,0.050,0,0,1193227,58816,same GDS as run 016; SIGNOFF PASS (30 passed); frozen 0 cells changed and 49 nets rerouted; mask-diff and eco-cases pass
018_trials_160_t0,c715544,GDS and power check at 6.25 ns,-0.069,-0.138,0.078,0,0,1262543,65923,release 1.2.1's RTL merged at 6.25 ns; reset bound of one period missed; full load 50.90 mW over the 50.8 mW ceiling; quarter 45.0%; spine 25.3%
018_trials_160_t1,c715544 with FIR pair sums (trial tree),GDS and power check at 6.25 ns; four threads,-0.008,-0.008,0.076,0,0,1227374,61475,FIR pair sums; bank sums into the total now worst; full load 49.45 mW; quarter 43.8%; spine 24.3%
018_trials_160_tA,fd8177a with each FIR product registered (trial tree),GDS and power check at 6.25 ns; four threads,0.417,0.000,0.075,0,0,1221006,61322,bank sums at n+3 with column register and FIR products registered; full load 48.31 mW; spine 25.0% over budget
018_trials_160_tB,cd7f0b1 (RTL; trial tree with one spare buf_4 a cluster),GDS and power check at 6.25 ns; four threads,0.228,0.000,0.081,0,0,1213855,60935,bank sums at n+3 with column register and FIR pair sums; full load 48.12 mW; quarter 43.8%; spine 24.2%; taken
019_record_2_0,438bb16 (layout); b765ec3 (record),GDS and whole sign-off with --record; own checks and views; decks,0.345,0.000,0.072,0,0,1222378,62134,release 2.0 layout; SIGNOFF PASS (29 passed); full load 48.30 mW; idle 3.1%; quarter 44.2%; spine 24.7%; IR 0.21%; decks: Metal2 34.63% under its global minimum
019_release_2_0,67e8278 (release 2.0); fill from fc1e57a,GDS and whole sign-off and --release from shallow clones of fc1e57a and 67e8278; decks; planted faults,0.345,0.000,0.072,0,0,1222378,62134,finer metal fill: Metal2 35.68%; GDS MD5 7b47d6f4; SIGNOFF PASS (30 passed) in make signoff and --release; decks open on AFil.g and TM2.c only
020_trials_d4k_t0,3de377a (RTL); 4e9bbb6 (outline),GDS and whole sign-off at como_rbf_d4k; power check; eight threads,0.143,0.000,0.070,0,0,1255456,64032,derivative's first layout; broadcasts to the stages worst (+0.143 ns); full load 49.64 mW; quarter 43.9%; spine 24.6%; no broadcast copies; record check alone failed (no row yet)
020_trials_d4k_r201,3de377a (RTL at 2048),GDS and whole sign-off at como_rbf_160; power check; eight threads,0.063,0.000,0.075,0,0,1232798,63424,release 2.0 built again from the parameterized RTL; FIR worst (+0.062 ns); full load 48.47 mW; quarter 44.0%; spine 24.8%; record check alone failed against run 019's row
021_record_d4k_2_0_1,6be74ea (record written into f219750),GDS and whole sign-off of both levels with --record from a shallow clone; own checks and views; --release at both levels; decks at both decks levels,0.144,0.000,0.070,0,0,1255456,64032,D4K 1.0: SIGNOFF PASS (28 passed with --record; 29 in --release); full load 49.64 mW; idle 3.3%; quarter 43.9%; spine 24.6%; IR 0.13%; GDS MD5 8abf5429; decks open on AFil.g (33.71%) and TM2.c only
021_record_d4k_2_0_1,6be74ea (record written into f219750),the same run at como_rbf_160,0.063,0.000,0.075,0,0,1232798,63424,release 2.0.1: SIGNOFF PASS (28 passed with --record; 29 in --release); full load 48.47 mW; idle 3.4%; quarter 44.0%; spine 24.8%; IR 0.18%; GDS MD5 61ed78fe; decks open on AFil.g (34.24%) and TM2.c only
021_release_d4k_2_0_1,f219750,make signoff from a shallow clone with build/ and HOME empty; both levels,0.144,0.000,0.070,0,0,1255456,64032,SIGNOFF PASS como_rbf_160 and como_rbf_d4k (29 passed each with the record); own checks and views pass; both GDS checksums as in the record run
022_power_breakdown,6be74ea,make power-breakdown on run 021's layouts at both levels,,,,,,,,breakdown by class and unit before any change for releases 2.1 and D4K 1.1: release 2.0.1 registers 27.27 of 48.47 mW and clock buffers 10.67; recursion delay and excess 2.43 mW clocked every cycle; FIR 6.74 of the spine's 12.02 mW
023_trials_2_1,9c78f6c,routed and extracted trials t1 to t5 at both levels with power check and breakdown,0.218,0.000,0.074,0,0,1229539,60587,t5 (9c78f6c): release 2.1 full load 45.58 mW with the spine at 24.19% (11.03 mW); D4K 1.1 46.75 mW at 24.04%; worst setup +0.218 (FIR) and +0.326 ns; SRAM lead 0.762 and 0.761 ns; density sweep of t3 found the recursion class at -0.021 ns which t4 mends
023_trials_2_1_t6,9e9246e,routed and extracted trial t6 (t5's RTL with one clock tap for the six small shared units) at both levels with power check and breakdown,0.357,0.000,0.070,0,0,1221487,60258,release 2.1 full load 45.26 mW with the spine at 23.89% (10.82 mW); D4K 1.1 46.38 mW at 23.96% (11.11 mW); the layouts that run 024 signs off
024_record_2_1,dd6fab3 (record written into 088a8de),make signoff SIGNOFF_FLAGS=--record from a shallow clone with build/ and HOME empty and the locked limits beside it; como_rbf_160,0.357,0.000,0.070,0,0,1221487,60258,release 2.1: SIGNOFF PASS (29 passed with --record; the lock included); full load 45.26 mW; idle 3.27%; quarter 43.06%; spine 23.89% (typical 23.74%); IR 0.15%; SRAM lead 0.762 ns; GDS MD5 4da46496
024_record_d4k_1_1,dd6fab3 (record written into 088a8de),the same run at como_rbf_d4k,0.615,0.000,0.079,0,0,1255280,62987,D4K 1.1: SIGNOFF PASS (29 passed with --record; the lock included); full load 46.38 mW; idle 3.54%; quarter 43.31%; spine 23.96% (typical 23.85%); IR 0.19%; SRAM lead 0.771 ns; GDS MD5 17362d21; decks open on AFil.g (33.66%) and TM2.c only
025_fir_taps_160,82efbb2,make signoff from a shallow clone with build/ and HOME empty and the locked limits beside it (LEVEL_SETTINGS=flow/settings.mk); routed netlist against the mended RTL; como_rbf_160,0.357,0.000,0.070,0,0,1221487,60258,FIR at 40 and 56 taps mended; synthesized netlist byte-identical to 23ddde2's; routed netlist EQUIVALENT to the RTL; SIGNOFF PASS (30 passed); GDS MD5 4da46496 as release 2.1
025_fir_taps_d4k,82efbb2,the same run at como_rbf_d4k in a second clone beside it (LEVEL_SETTINGS=flow/settings_d4k.mk),0.615,0.000,0.079,0,0,1255280,62987,synthesized netlist byte-identical to 23ddde2's; routed netlist EQUIVALENT to the RTL; SIGNOFF PASS (30 passed); GDS MD5 17362d21 as D4K 1.1

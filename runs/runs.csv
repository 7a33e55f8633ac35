run,kit,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
asap7-place-1,asap7,4_place,4dbdddf,-0.926,-130.19,0.003,,,3808,,placed; stage stopped on report_cell_usage redirect; loop filter path 47 cells deep
asap7-place-2,asap7,4_place,4dbdddf,,,,,,,,repair_design segfault after scan stitching in the same session; placement split in two sessions
asap7-place-3,asap7,4_place,8174880,-0.800,-118.63,0.004,0.099,,3812,30111,first complete run; 452 failing endpoints on front end and loop; check 20 of 20
asap7-place-4,asap7,4_place,8174880,-0.612,-93.22,0.004,0.099,,3839,30084,RTL 4d37b24 with pipelined front end; check 20 of 20
sg13g2-place-1,sg13g2,3_pdn,4dbdddf,,,,,,,,PDN-0179 channels under Metal5 straps; parallel straps drawn after pdngen
sg13g2-place-2,sg13g2,4_place,4dbdddf,-5.70,-1091.87,0.07,,,494415,,scan_en unbuffered under case analysis; run before it at 65% utilization and -7.58 ns
sg13g2-place-3,sg13g2,4_place,8174880,-5.98,-1048.64,0.07,0.099,,502709,38338,test ports buffered; first complete run; check 20 of 20
sg13g2-place-4,sg13g2,4_place,8174880,-4.63,-802.93,0.07,0.0997,,507366,38298,RTL 4d37b24 with pipelined front end; check 20 of 20
sg13g2-backend-1,sg13g2,cts,uncommitted,-3.758,,,,,,10708,bring-up netlist; core tree skipped (CTS-0105); WNS at the start of repair
sg13g2-backend-2,sg13g2,cts,b095097,-29.665,-64618.509,0.030,,,533520.7,38896,scan_en freed without a port buffer
sg13g2-backend-3,sg13g2,final,b095097,-2.107,-263.206,0.028,0,0,160569.0,11211,bring-up netlist; extracted slack 1.8 ns below the estimate
asap7-backend-1,asap7,views,3678e70,0.000,0.000,0.008,0,0,1129.2,8089,bring-up netlist through make; insertion 167 ps skew 15 ps
asap7-backend-2,asap7,cts,3678e70,-0.539,-175.809,0.010,,,3987.1,30532,insertion 392 ps over the 350 ps cap (ACS branch tree)
sg13g2-backend-4,sg13g2,views,2a76e4e,-10.880,-4660.795,0.028,0,0,541571.2,39681,extracted WNS 3.8 ns below the estimate; 39 slew and 2 cap misses; insertion 2.184 ns skew 0.329 ns
sg13g2-backend-5,sg13g2,route,2a76e4e,-0.172,-1.849,0.026,0,0,159358.8,11046,bring-up netlist on 0.48/0.42 tracks; first detailed route 8 min against 15
asap7-place-5,asap7,4_place,e2dc808,-0.197,-4.99,0.004,0.0997,,3448,25286,stock ABC script; repair_design only; recipe baseline
asap7-place-6,asap7,4_place,e2dc808,-0.047,-0.51,0.007,0.0993,,3723,27882,ABC delay script with buffering and sizing; repair_design only
asap7-place-7,asap7,4_place,e2dc808,-0.062,-0.47,0.005,0.0999,,3723,27986,delay script and Booth; repair_design only
asap7-place-8,asap7,4_place,e2dc808,0.013,0.00,0.010,0.0986,,3715,27840,setup repair in LVT then SLVT swap (76 cells); hold margin 10 ps; check 20 of 20
asap7-place-9,asap7,4_place,a96fc6b,0.013,0.00,0.010,0.0982,,3736,27926,Han-Carlson adders; no SLVT cell; repair 24 s of 599 s; check 20 of 20; early PASS
sg13g2-place-5,sg13g2,4_place,e2dc808,-1.95,-56.08,0.07,0.0989,,471925,32957,stock ABC script; setup repair with the platform's wire values
sg13g2-place-6,sg13g2,4_place,e2dc808,-0.76,-11.54,0.07,0.0996,,513475,36756,delay script and Booth without ABC buffers; platform wire values
sg13g2-place-7,sg13g2,4_place,e2dc808,-2.08,-783.91,0.07,0.0996,,518276,37105,fitted wire values in repair
sg13g2-place-8,sg13g2,4_place,e2dc808,-1.85,-384.89,0.07,0.0993,,557028,40803,fitted wire values in global placement too
sg13g2-place-9,sg13g2,4_place,a96fc6b,-2.19,-299.45,0.07,0.0994,,553905,40414,Han-Carlson; rebuffer chains removed (-5.21 ns with them); repair 749 s; check 20 of 20; early PASS
sg13g2-place-10,sg13g2,4_place,9842744,-1.85,-382.46,0.07,0.0987,,546554,39893,placement density 0.80 in place of 0.72; not taken
sg13g2-place-11,sg13g2,4_place,9842744,-2.01,-268.43,0.07,0.0990,,552378,40459,ABC load 20 fF in place of 6 fF; netlist within 15 um2; placement spread about 0.2 ns
asap7-backend-3,asap7,clock-report,fa6246e,,,,,,,945,bring-up block with the skew cap tightened to 10 ps; FAIL as intended
sg13g2-backend-6,sg13g2,views,7237699,-10.886,-4110.834,-0.055,0,0,542556.4,39822,fitted wire values; insertion 2.703 ns over the cap; 20 slew misses on a test_mode net
sg13g2-place-12,sg13g2,4_place,9842744,-2.95,-211.75,0.07,0.0994,,554551,39970,setup repair without buffering moves (no rebuffer cell); repair 257 s; not taken
asap7-place-10,asap7,4_place,9842744,0.014,0.00,0.011,0.0984,,3785,28508,five ABC delay rounds in place of three; 582 cells more; not taken
sg13g2-place-13,sg13g2,4_place,9842744,-2.64,-401.15,0.08,0.0998,,560372,41376,five ABC delay rounds in place of three; not taken
sg13g2-backend-7,sg13g2,views,6a83904,-13.164,-4368.348,0.065,0,0,545034.9,40025,tree on platform values and repair on fitted ones; insertion 2.167 ns skew 0.314 ns; 11 slew and cap misses
asap7-backend-4,asap7,route,2a76e4e,-0.562,-142.353,0.010,0,833,4022.1,30914,detailed route does not converge: M3 shorts with the M2-to-M9 via stacks under the M9 straps
asap7-backend-5,asap7,route,c347894,-0.000,-0.000,0.010,0,6852,3866.4,27997,strap stacks two cuts wide; first detailed-route pass 6852 markers (12434 before) with 84 M3 shorts; stopped to take the back-end changes
sg13g2-backend-8,sg13g2,global_route,3dd1cc3,-5.753,-1298.338,0.092,0,,604686.9,42576,60 rebuffer cells in one chain after repair put 9 ns on a DC path; stopped; chains now removed after every setup repair
eco-1,sg13g2,eco,773576e,-13.173,,0.063,,0,,,ECO stage on the routed database of sg13g2-backend-7; router converged in 12 min but 9 slew misses stayed; repair now with 20% margins
asap7-place-11,asap7,4_place,b1d629e,0.010,0.00,0.011,,,3774,28440,register arrays mapped word by word in synthesis (netlist-to-RTL comparison passes); repair 24 s
sg13g2-place-14,sg13g2,4_place,b1d629e,-2.50,-572.96,0.07,,,547776,39987,register arrays mapped word by word in synthesis
asap7-backend-6,asap7,route,24ccb92,-0.003,-0.007,0.010,0,0,3922.2,28699,routed clean in 4 passes (66 min) but lost: the stage script was edited while it ran and the session failed at its end
sg13g2-backend-9,sg13g2,route,24ccb92,-3.948,-1486.286,0.084,0,0,597295.0,41709,incremental global route after repair congested; full reroute fallback passed; routed clean in 4 passes (58 min) but lost as asap7-backend-6
asap7-backend-7,asap7,views,b12226c,0.000,0.000,-0.001,0,0,3922.2,28699,routed clean in 4 passes (66 min); ECO stopped after 2 passes that did not converge and final made from the routed database; insertion 338 ps skew 29 ps
sg13g2-backend-10,sg13g2,views,b12226c,-2.950,-670.899,0.077,0,0,597295.0,41709,routed clean on 8 threads (about 40 min); ECO found no miss; insertion 2.211 ns skew 0.495 ns
signoff-1-asap7,asap7,signoff,b12226c,0.0127,,-0.0441,,0,3922.2,28699,whole run: setup +12.7 ps; hold -1.4 ps (FF) and shift removal; IR 3.29/3.88%; DR-17 runs; power 13.5 mW; DRC and LVS pass
signoff-1-sg13g2,sg13g2,signoff,b12226c,-1.503,-63.41,0.084,,0,597327.7,41715,whole run: all pass but setup at slow (162 endpoints); power 61.0 mW; IR 0.14%; DRC and LVS pass
asap7-backend-8,asap7,views,b2cb178,0.000,0.000,0.002,0,0,3922.4,28700,make signoff on an empty build; M9 pairs centred; routed clean in 4 passes; ECO found no miss (extracted hold +2 ps); insertion 339 ps skew 25 ps
sg13g2-backend-11,sg13g2,views,b2cb178,-2.950,-670.899,0.077,0,0,597295.0,41709,make signoff on an empty build; routed clean in 8 passes on 8 threads; ECO found no miss; insertion 2.211 ns skew 0.495 ns
signoff-2-asap7,asap7,signoff,b2cb178,0.0174,,0.0019,,0,3922.4,28700,whole run in make signoff: FAIL only on 4 stale pending rows (hold and IR now pass); rows removed and a second whole run reads OPEN; IR VDD 2.86% VSS 2.71%; power 13.5 mW
signoff-2-sg13g2,sg13g2,signoff,b2cb178,-1.503,-63.41,0.084,,0,597327.7,41715,whole run in make signoff: OPEN (setup at slow pending); same figures as signoff-1; IR 0.14%
sg13g2-backend-12,sg13g2,views,a2760f7,-1.271,,0.076,0,0,559377.7,38434,flow extracts with the kit's OpenRCX rules scaled as sign-off and wire values refitted (2.4x lighter); placed WNS -1.07 ns; flow's extracted slack equals sign-off's; placed utilization 55.8% (own check fails); insertion 1.915 ns skew 0.397 ns
asap7-backend-9,asap7,views,a2760f7,0.000,0.000,0.002,0,0,3922.4,28700,stages from the tree run again after the shared back-end script changed; identical to asap7-backend-8
signoff-3-asap7,asap7,signoff,a2760f7,0.0174,,0.0019,,0,3922.4,28700,whole run in make signoff: OPEN (DR-17 runs only); every figure equal to signoff-2
signoff-3-sg13g2,sg13g2,signoff,a2760f7,-1.271,-25.13,0.076,,0,559426.7,38443,"whole run in make signoff: OPEN (setup at slow, 81 endpoints); power 58.6 mW; IR 0.14%; ACS +381 ps (own report); make signoff failed on the own utilization check (55.8% placed)"
sg13g2-place-15,sg13g2,4_place,b24a0ac+repair_share 0.11 (not committed),-1.13,,0.07,,,507817.9,36290,placement trial of the utilization fix in a scratch build: die 1315.44 x 657.72 um; placed utilization 59.8% (own check passes)
sg13g2-regions-1,sg13g2,4_place,c53a950 (trial),-1.13,-12.53,0.07,,,507817.9,36290,register regions without groups: ignored by the global placer; placement equal to sg13g2-place-15 (runs/regions-1.rst)
sg13g2-regions-2,sg13g2,4_place,c53a950 (trial),,,,,,,,register regions with groups: fences honoured by global placement; detailed placement did not finish in 15 min and was stopped (runs/regions-1.rst)
views-1-asap7,asap7,views,89e85ae,,,,,,,,views of the last final database; LEF supply pins on M8 and M9 and blockage M1 to M7; Liberty power at default activity 72.7 mW slow and 119.3 mW fast read back equal; func and shift SDC; read-back check passes (pin access on all 164 pins) and fails on a cut LEF and a renamed GDS top cell
views-1-sg13g2,sg13g2,views,89e85ae,,,,,,,,views of the last final database; LEF supply pins on TopMetal1 and blockage Metal1 to Metal5; Liberty power at default activity 78.8 mW slow and 123.4 mW fast read back equal; func and shift SDC; read-back check passes (pin access on all 164 pins) and fails on a cut Liberty model
mutants-1-before,sg13g2,mutants,9cde6b7,,,,,,,,signoff mutant check on the unchanged bench (build/so-mut-0): 26 of 30 and 16 of 20 caught; survivors 0 15 25 27 and control 97 100 101 109 as in signoff-3
mutants-1,sg13g2,mutants,0ae83e7,,,,,,,,new bench steps in square_wave (interpolator pattern at fraction 63; asymmetry step schedule) and core_reset (snapshot request at R4) (build/so-mut-1): 29 of 30 and 16 of 20 caught; 27 survives; control 101 and 109 proved equivalent by tests/formal (67d289a); 97 and 100 survive
drift-2-model,asap7,model,59f4931 (not merged),,,,,,,,LMS leak every 16th strobe: front-end cases of both kits 0 bit errors (18 and 2 before); margin lock to first step 38 and 42 (24 before); drift samples hold lock; 24 longer runs: 6 of 24 step runs with errors (18 before) but 2 slips and one run without steps with 188 bit errors (0 before); not adopted (runs/drift-2.rst)
drift-2-asap7,asap7,bench,8d85f71 (not merged),,,,,,,,RTL bench with the leak: front_end_ramps passes; front_end_steps one bit error (frame 14 beat 12); 11 of 12 runs; 894 bits per kcycle
drift-2-sg13g2,sg13g2,bench,8d85f71 (not merged),,,,,,,,RTL bench with the leak: 12 of 12 runs; 914 bits per kcycle; coverage passes; mutants 25 of 30 (bar 26)
drift-2-rtl,asap7,drift,8d85f71 (not merged),,,,,,,,drift test with the leak passes: no lock loss over 5.27 million bits at +0.1 and -0.1
sg13g2-place-16,sg13g2,4_place,af9b457,-0.12,-0.44,0.07,,,504082,35434,stage-budget-1 step 1: phase detector slices the equalizer output; fifth interpolator stage; worst group AGC output
asap7-place-12,asap7,4_place,af9b457,0.019,0.00,0.012,,,3728,26901,stage-budget-1 step 1
sg13g2-place-17,sg13g2,4_place,8daa0fe,-0.06,-0.33,0.07,,,520744,36346,stage-budget-1 step 2: AGC output and gain step; phase error from signed multiples; partial sums; line digits; worst group phase error
asap7-place-13,asap7,4_place,8daa0fe,0.037,0.00,0.010,,,3830,27467,stage-budget-1 step 2
sg13g2-place-18,sg13g2,4_place,6392130,-0.04,-0.06,0.07,,,530371,36337,stage-budget-1 step 3: carry-save products; DC output copy; carry-select phase error; worst group h1
asap7-place-14,asap7,4_place,6392130,0.016,0.00,0.011,,,3868,27230,stage-budget-1 step 3
sg13g2-place-19,sg13g2,4_place,7b55886,-0.05,-0.05,0.07,,,530777,36232,stage-budget-1 step 4: fraction digits from the NCO; AGC output copy; worst group AGC output
asap7-place-15,asap7,4_place,7b55886,0.024,0.00,0.011,,,3818,26798,stage-budget-1 step 4
sg13g2-place-20,sg13g2,4_place,94e2f11,0.02,0.00,0.07,,,537173,36716,stage-budget-1 step 5: AGC DC and NCO sums in short carry-select blocks; closed at placement; worst group phase error +0.015 ns
asap7-place-16,asap7,4_place,94e2f11,0.021,0.00,0.012,,,3838,26929,stage-budget-1 step 5
sg13g2-place-21,sg13g2,4_place,94e2f11+y_copy (not committed),-0.09,-0.10,0.07,,,527455,35779,stage-budget-1 trial: equalizer output copy merged by synthesis; same logic as step 5; worst flywheel_count outside the loop
asap7-place-17,asap7,4_place,94e2f11+y_copy (not committed),0.042,0.00,0.010,,,3814,26656,stage-budget-1 trial
sg13g2-place-22,sg13g2,4_place,531d783,-0.07,-0.08,0.07,,,531287,36321,stage-budget-1 step 6: merged register copies removed; same logic as step 5; worst NCO wrap -0.069 ns
asap7-place-18,asap7,4_place,531d783,0.044,0.00,0.011,,,3857,27012,stage-budget-1 step 6
flow-val-1-asap7,asap7,6_eco,792afc6,0.016,0.000,0.011,,0,3947.2,28943,make signoff with the new flow on the freeze RTL: ECO repaired hold 2 ps to 11 ps with 2 cells and 6 nets; detailed route converged (0 violations) in about 45 min; stopped before finish (runs/flow-val-1.rst)
flow-val-1-sg13g2,sg13g2,6_eco,792afc6,-1.398,,0.056,,0,559105.5,38370,make signoff with the new flow on the freeze RTL: allowance 0.11 gives die 1315.44 x 657.72 um and 59.8% placed (own check passes); feed-point check fails as it must on the smaller grid; extracted setup -1.398 ns; stopped in sign-off (runs/flow-val-1.rst)
signoff-4-asap7,asap7,signoff,323cf37 (sign-off at caac9ea),0.0243,0,0.0102,,0,4003.9,28104,release run: make signoff from an empty build folder; SIGNOFF OPEN (only the DR-17 bench runs and the checks that wait on them); first sign-off failed on 2905 unlisted shift-mode crossings from rst_core_n until the shift-mode entry of caac9ea; IR 2.72%; power 14.1 mW; insertion 282 ps skew 58 ps; ACS +148.1 ps (runs/signoff-4.rst)
signoff-4-sg13g2,sg13g2,signoff,323cf37 (IHP from the routed database at c4c3da9),-0.161,-0.706,0.068,,0,586198.2,38296,"release run: ECO stopped on RSZ-0074 twice and was restarted from the routed database; SIGNOFF OPEN (setup at slow only, 8 of 6775 endpoints); placed -0.07 ns; IR 0.124%; power 66.2 mW; coverage 98.3/94.3; mutants 28/30 17/20; insertion 1.755 ns skew 0.270 ns; ACS +213.3 ps (runs/signoff-4.rst)"
skew-1-sg13g2,sg13g2,5_cts,fcf1c36,-0.027,-0.066,0.100,,,580651.5,37817,clock tree stage from the placed database of signoff-4 with useful skew on the NCO wrap and h2 registers (two buffers each): setup -0.205 to -0.027 ns after the stage repair; ECO swaps on the routed signoff-4 block -0.160 (-0.163 after a trial swap) to -0.156 ns (runs/skew-1.rst)
signoff-5-asap7,asap7,signoff,fcf1c36,0.0243,0,0.0102,,0,4003.9,28104,release run: make signoff from an empty build folder without a stop; layout the same as signoff-4; SIGNOFF OPEN (only the DR-17 bench runs and the checks that wait on them); IR 2.72%; power 14.1 mW; insertion 282 ps skew 58 ps; ACS +148.1 ps (runs/signoff-5.rst)
signoff-5-sg13g2,sg13g2,signoff,fcf1c36,0.0398,0,0.0672,,0,585819,38261,"release run: make signoff from an empty build folder without a stop; useful skew on the NCO wrap and h2 registers, ECO swapped 7 cells (+0.023 to +0.040 ns); SIGNOFF PASS; IR 0.124%; power 66.2 mW; coverage 98.3/94.3; mutants 28/30 17/20; insertion 1.883 ns skew 0.397 ns; port skew 0.245 ns (limit 0.3); ACS +205.0 ps (runs/signoff-5.rst)"
pd-1-model,both,model,c7c8c0c,,,,,,,,R-2 confirmed in the model: Mueller-Muller S-curve with adapted taps stable at 0 and half a bit and unstable at +-0.26 to +-0.29 bit (reset taps +-0.33); 32 of 32 hits of 0.4 and 0.5 bit after lock park the loop 0.46 to 0.48 bit off until frame lock drops 5527 to 5797 bits later; 0.25 bit returns in 15 of 16; crossing form after lock (model option) returns from all 0.25 and 0.4 bit hits at 0.007 to 0.008 bit rms jitter against 0.013 to 0.017 (runs/pd-1.rst)
fd-2-asap7,asap7,model,9ea4f14,,,,,,,,512 acquisitions from +-3% at 950 Mbit/s: residual at hand-over -0.73% to +1.48% (median +0.35%); 6 of 511 beyond 1.25% and all 6 lock without a time-out (runs/fd-2.rst)
fd-2-sg13g2,sg13g2,model,9ea4f14,,,,,,,,502 acquisitions from +-3% at 160 Mbit/s: residual at hand-over -0.65% to +1.74% (median +0.36%); 6 beyond 1.25%; 2 of them never lock and the NCO ends at +3.9% and +4.7% (runs/fd-2.rst)
fd-2-sync,asap7,model,9ea4f14,,,,,,,,12 committed cases: no sync 2T lost (144 syncs after an 8T); a removed 2T lowers the window's run_error by up to 22 LSB (2.35%) and reverses 6 of 28 acquisition steps (runs/fd-2.rst)
signoff-6a-asap7,asap7,6_eco,20ea656,0.030,,0.012,,,,,release run on the DR-17 RTL interrupted by a machine stop during sign-off; flow and own checks passed; flow extraction; insertion 293 ps skew 39 ps; gatesim 24/24 IR sdc exceptions passed before the stop (runs/signoff-6a.rst)
signoff-6a-sg13g2,sg13g2,6_eco,20ea656,-0.022,,,,,,,release run on the DR-17 RTL interrupted during sign-off; AGC gain to output register -0.010 ns before the ECO and -0.022 ns after one buf_4 to buf_2 swap judged before the reroute; led to useful skew on agc_sample (runs/signoff-6a.rst)
mutants-2-asap7,asap7,rtl,4913844,,,,,,,,"mutant check on the DR-17 RTL with the eq_adapt case (echo one bit ahead at -0.4) at the end of the square_wave run: all 26/30 control 15/20; coverage pass; as a 13th run it broke sign-off's limit of 12 runs, and at the start of square_wave it let NCO mutant 9 survive (runs/mutants-2.rst)"
mutants-2-sg13g2,sg13g2,rtl,4913844,,,,,,,,CI dry run at 4913844 failed: mutants all 25/30 (bar 26); with eq_adapt at the end of square_wave all 26/30 control 16/20; mutant 25 (taps held in tracking) caught on both kits; 18 and 14 survive (runs/mutants-2.rst)
signoff-6-asap7,asap7,signoff,4913844,0.0305,0,0.0119,,0,4112,28706,release run on the DR-17 RTL (bench of 79814b9); SIGNOFF FAIL on design only: 13 bench runs against 12; bench 17/17 gatesim 26/26 coverage and mutants pass; power 14.9 mW; insertion 293 ps skew 39 ps (runs/signoff-6.rst)
signoff-6-sg13g2,sg13g2,signoff,4913844,0.058,0,0.069,,0,599445,38450,"release run on the DR-17 RTL; SIGNOFF FAIL: design (13 runs), crossings (chain 2 ends on a synchronizer first stage), electrical (clock tree root fanout 16), lvs (one short); setup +0.058 ns after ECO swaps; power 69.6 mW (runs/signoff-6.rst)"
signoff-7-asap7,asap7,signoff,305a4a2,0.0305,0,0.0119,,0,4112,28706,release run: make signoff from an empty build folder without a stop (flows of 958703f); SIGNOFF PASS; layout byte-identical to signoff-6; IR 2.80%; power 14.9 mW; coverage 98.2/94.1; mutants 26/30 15/20; insertion 293 ps skew 39 ps; ACS +157.7 ps (runs/signoff-7.rst)
signoff-7-sg13g2,sg13g2,signoff,305a4a2,0.0276,0,0.0696,,0,599614,38459,release run: make signoff from an empty build folder without a stop; scan stitch and tree fanout fixes; ECO 3 swaps +0.011 to +0.028 ns; SIGNOFF PASS; IR 0.136%; power 69.7 mW; mutants 26/30 16/20; insertion 1.935 ns skew 0.456 ns; port skew 0.076 ns; ACS +441.1 ps (runs/signoff-7.rst)
mutants-3-asap7,asap7,mutants,99dba6e,,,,,,,,mutant check with the survivor unit tests and proofs (build/so-mut3-asap7): all 26/30 control 15/20 as before (survivors 14 18 28 30 and 94 98 101 102 108); unit tests fail on 18 28 30 94 98 101 108 and proofs with scan_en at 0 cover 14 and 102 (runs/mutants-3.rst)
mutants-3-sg13g2,sg13g2,mutants,99dba6e,,,,,,,,mutant check with the survivor unit tests and proofs (build/so-mut3-sg13g2): all 26/30 control 16/20 as before (survivors 14 18 28 30 and 98 101 102 108); same unit tests and proofs (runs/mutants-3.rst)
core-reset-1-asap7,asap7,bench,7389925,,,,,,,,third core_reset case (tready high as rst_core_n falls with beats 40 to 42 in the FIFO) on the 1.0 RTL: the rule of 1.0 fails it at beat 42 presented at E2 (11 of 12); the rule corrected to E3 through R4 passes 12 of 12; design check passes; coverage 98.2/94.1; mutants 26/30 15/20 as in signoff-7 (runs/core-reset-1.rst)
core-reset-1-sg13g2,sg13g2,bench,7389925,,,,,,,,same case on IHP: 11 of 12 with the rule of 1.0 (beat 42 at E2); 12 of 12 with the corrected rule; design check passes; coverage 98.2/94.1; mutants 26/30 16/20 as in signoff-7 (runs/core-reset-1.rst)
fd-3-asap7,asap7,model,ec461fc,,,,,,,,512 acquisitions from +-3% at 950 Mbit/s per candidate: target 578 with band 573..583 and three windows hands over within -0.87% to +0.91% and all 512 lock (1.0: up to +1.48%; 6 beyond 1.25%) (runs/fd-3.rst)
fd-3-sg13g2,sg13g2,model,ec461fc,,,,,,,,512 acquisitions from +-3% at 160 Mbit/s per candidate: target 578 with band 573..583 and three windows hands over within -0.84% to +0.86% and all 512 lock (1.0: up to +1.74%; 2 never lock) (runs/fd-3.rst)
eco1-trial-sg13g2,sg13g2,eco,0d8616e,0.0276,0,0.0710,,0,599650,,trial ECO (settle band 577..585 only) on the 1.0 routed database: 1 changed endpoint; 9 cells added and 6 removed; 33 nets touched and 191 rerouted; drc lvs routing equiv rtl slack frozen pass; bench fails with the 1.0 cases as expected (runs/eco1-trial.rst)
eco1-trial-asap7,asap7,eco,0d8616e,,,,,0,,,trial ECO on ASAP7: 15 cells added and 9 removed; 44 nets touched; routed clean in 45 min; not signed off (runs/eco1-trial.rst)
bench-eco1-sg13g2,sg13g2,bench,d4d077a,,,,,,,,ECO 1 test patch and cases of tests/cases/eco1: 12 of 12 runs on the 1.1 RTL (914 bits per kcycle); on the 1.0 RTL the hand-over (sync_loss) and square_wave fail (runs/bench-eco1.rst)
bench-eco1-asap7,asap7,bench,d4d077a,,,,,,,,ECO 1 test patch and cases of tests/cases/eco1: 12 of 12 runs on the 1.1 RTL (894 bits per kcycle); on the 1.0 RTL the hand-over (sync_loss) and square_wave fail (runs/bench-eco1.rst)
eco1-1-asap7,asap7,eco,9820a26,0.0251,0,0.0119,,0,4119,28776,ECO 1 on the 1.0 routed database: 14 changed endpoints and one new register; new cone 116 cells; 117 added 47 removed 0 moved; 203 nets touched and 359 rerouted; no repair needed; signed off in signoff-8 (runs/eco1-1.rst)
eco1-1-sg13g2,sg13g2,eco,1197c13,0.0082,0,0.0693,,0,600262,38504,ECO 1 on IHP after five builds: kept nets no deeper than the patched net; fanout split and clock leaf with room before routing; the new cells sized on the extraction after routing (-0.082 to +0.008 ns; 7 resized); two repairs on estimates read worse and were taken back (runs/eco1-1.rst)
signoff-8-asap7,asap7,signoff,9820a26,0.0305,0,0.0119,,0,4112,28706,release run of 1.1: the 1.0 level rebuilt from empty equals signoff-7; SIGNOFF PASS (27 passed) and --release PASS (28) (runs/signoff-8.rst)
signoff-8-sg13g2,sg13g2,signoff,1197c13,0.0276,0,0.0693,,0,599614,38459,release run of 1.1: the 1.0 level equals signoff-7; SIGNOFF PASS (28 passed) twice and --release PASS (29) (runs/signoff-8.rst)
signoff-8-asap7-eco1,asap7,signoff,9820a26,0.0251,0,0.0119,,0,4119,28776,release 1.1 ECO level: SIGNOFF PASS (28 passed) and --release PASS (29); 117 added 47 removed 0 moved 359 rerouted (runs/signoff-8.rst)
signoff-8-sg13g2-eco1,sg13g2,signoff,b0f6d79,0.0082,0,0.0693,,0,600320,38514,release 1.1 ECO level after build 6 and the supply fix: SIGNOFF PASS (29 passed) and --release PASS (30); 114 added 59 removed 0 moved 399 rerouted (runs/signoff-8.rst)
fd-4-asap7,asap7,model,e6fd1a1,,,,,,,,512 new acquisitions (seeds 20000..20511) from +-3% at 950 Mbit/s: 1.1 rule hands over within -0.81% to +0.85% and all 512 lock (latest frame 44.7); 1.0 rule once beyond 1.25% (runs/fd-4.rst)
fd-4-sg13g2,sg13g2,model,e6fd1a1,,,,,,,,512 new acquisitions (seeds 20000..20511) from +-3% at 160 Mbit/s: 1.1 rule hands over within -0.99% to +0.98% and all 512 lock; 1.0 rule once beyond 1.25% (runs/fd-4.rst)
fd-reading-1,both,unit,98802a6,,,,,,,,RTL frequency detector with the NCO held: mean 577.9 (ASAP7) and 578.0 (IHP) over 500 windows at the right frequency; all 3600 windows equal to the model (runs/fd-reading-1.rst)
loop-eco1-1,both,unit,48e8af3,,,,,,,,timing loop unit test of release 1.1: patched RTL equal to the 1.1 model in every compared value over 30000 cycles; the 1.1 bench's later locks come from the bench's window alignment at START (runs/loop-eco1-1.rst)
signoff-9-asap7,asap7,signoff,e6fd1a1,0.0305,0,0.0119,,0,4112,28706,release run of 1.1: one make signoff from an empty build folder; SIGNOFF PASS (27 passed) and --release PASS (28); figures equal signoff-8 (runs/signoff-9.rst)
signoff-9-sg13g2,sg13g2,signoff,e6fd1a1,0.0276,0,0.0696,,0,599614,38459,release run of 1.1: one make signoff from an empty build folder; SIGNOFF PASS (28 passed) and --release PASS (29); figures equal signoff-8 (runs/signoff-9.rst)
signoff-9-asap7-eco1,asap7,signoff,e6fd1a1,0.0251,0,0.0119,,0,4119,28776,ECO level in the same make signoff; SIGNOFF PASS (28 passed) and --release PASS (29); 117 added 47 removed 0 moved 359 rerouted (runs/signoff-9.rst)
signoff-9-sg13g2-eco1,sg13g2,signoff,e6fd1a1,0.0082,0,0.0693,,0,600320,38514,ECO level in the same make signoff with no hand step; SIGNOFF PASS (29 passed) and --release PASS (30); 114 added 59 removed 0 moved 399 rerouted (runs/signoff-9.rst)
eco2-trial,both,eco,61b3423,,,,,,,,"ECO 2 trial on copies of the signoff-9 databases: the whole read-data cone added 79 (ASAP7) and 51 (IHP) cells and removed 21, stopped; the rectification added 10 and removed 0 with 27 nets routed again; IHP stage reading +0.007/+0.072 ns; ASAP7 not finished when the machine was replaced (runs/eco2-trial.rst)"
revision-mutants-1,both,unit,fb40484,,,,,,,,"six mutants of the REVISION value and address, each caught by the 1.2 bench's config_writes run; sign-off's draw put none in that logic (tests/unit/run_revision_mutants.sh)"
signoff-10-asap7,asap7,signoff,52679e0,0.0305,0,0.0119,,0,4112,28706,release run of 1.2: one make signoff from an empty build folder builds all six levels; SIGNOFF PASS (27 passed) and --release PASS (28); figures equal signoff-9 (runs/signoff-10.rst)
signoff-10-sg13g2,sg13g2,signoff,52679e0,0.0276,0,0.0696,,0,599614,38459,release run of 1.2; SIGNOFF PASS (28 passed) and --release PASS (29); figures equal signoff-9 (runs/signoff-10.rst)
signoff-10-asap7-eco1,asap7,signoff,52679e0,0.0251,0,0.0119,,0,4119,28776,release 1.1 level in the same run; SIGNOFF PASS (28 passed) and --release PASS (29); figures equal signoff-9 (runs/signoff-10.rst)
signoff-10-sg13g2-eco1,sg13g2,signoff,52679e0,0.0082,0,0.0693,,0,600316,38514,release 1.1 level in the same run; SIGNOFF PASS (29 passed) and --release PASS (30); figures equal signoff-9 (runs/signoff-10.rst)
signoff-10-asap7-eco2,asap7,signoff,52679e0,0.0251,0,0.0119,,0,4120,28786,release 1.2 level (ECO 2) in the same run; SIGNOFF PASS (28 passed) and --release PASS (29); 10 added 0 removed 0 moved 126 rerouted; core slack +0.016/-0.002 ps against 1.1 (runs/eco2-1.rst)
signoff-10-sg13g2-eco2,sg13g2,signoff,52679e0,0.0074,0,0.0723,,0,600418,38524,release 1.2 level (ECO 2) in the same run; SIGNOFF PASS (29 passed) and --release PASS (30); 10 added 0 removed 0 moved 122 rerouted; core slack -0.0008/+0.0030 ns against 1.1; 70 clock nets rerouted away from the cone (runs/eco2-1.rst)
eco-route-probe-1,sg13g2,eco,108af2d,,,,,0,,,"the ECO stage's routing steps on the IHP 1.1 final database with no change: 463 violations in the router's first pass (434 Metal1 spacing), 83 nets rerouted, 70 of them clock nets (68 with the non-default rule); the same without remove_fillers (runs/eco2-1.rst)"
lp-cts-1,sg13g2,5_cts,5b29c98,-0.198,-1.064,0.100,,,567588,38109,"tree trials on the low-power level's placement: 1.2 settings -0.243 ns and 27.38 mW of clock network, kept trial b (buf_8 branch points, buf_4 repeaters every 200 um and leaves, no dummy loads) -0.198 ns, 11.43 mW, insertion 2.197 ns, skew 0.595 ns (runs/lp-cts-1.rst)"
lp-cts-2,sg13g2,5_cts,b051994,-0.244,-1.090,0.100,,,570124,38344,"trial b with dummy loads (e) and with balanced levels (f): e skew 0.566 ns for 1.0 mW more, f identical to b (runs/lp-cts-1.rst)"
lp-place-2,sg13g2,4_1_global,4ca3ba3,-0.198,-1.064,0.100,,,567588,38109,"global placement of the low-power level with timing net weights up to 5 on 20% of the nets: placement byte-equal to lp-cts-1, since the stage's timing reads -11 ns worst slack; not kept (runs/lp-place-2.rst)"
lp-1,sg13g2,final,b051994,-0.196,-0.937,0.072,0,0,571639,38450,"low-power level to GDS and views: setup -0.196 ns set by the AGC product's placement, clock report skew 0.614 ns FAIL against 0.6 ns, insertion 2.057 ns; power 53.67 mW and clock network 11.78 mW at the workload (goals 56.0 and 13.0 met), frozen footprint PASS (runs/lp-1.rst)"
signoff-11,both,signoff,5b29c98,,,,,,,,"SIGNOFF_ARGS=--record make signoff in a fresh clone of 5b29c98 (flow with the variant hook) from an empty build folder: six released levels SIGNOFF PASS, every own check passed, runs/signoff.csv unchanged, so every figure equals signoff-10; lock not applicable outside the project folder; about 5 h 4 min beside the low-power trials and a CI dry run"
lp-place-3,sg13g2,5_cts,1fbf7e6,-0.157,-0.178,0.100,,,562546,37792,"global placement of the low-power level timed in functional mode (scan_en and test_mode held at 0 during global_placement only): AGC product after placement -0.52 to -0.19 ns, tree stage -0.198 to -0.157 ns; kept (runs/lp-cts-3.rst)"
lp-cts-3,sg13g2,5_cts,44985c5,-0.004,-0.004,0.100,,,562281,37778,"gated branch balance trials on lp-place-3: -balance_levels no change, dummy loads -0.264 ns, kept g (floor pass before the repair, setup pass after it, 5 buf_1 ahead of clock gates): setup -0.004 ns, skew 0.522 ns at the tree stage (runs/lp-cts-3.rst)"
signoff-12,both,signoff,44985c5,,,,,,,,"SIGNOFF_ARGS=--record make signoff in a fresh clone of 44985c5 from an empty build folder, seven levels: six released levels SIGNOFF PASS with every own check passed and runs/signoff.csv rows unchanged (figures equal signoff-10); prml_sg13g2_lp SIGNOFF FAIL on setup only; the script skipped the low-power level's own checks (fixed in 8665076, then run by hand: all PASS); 2 h 18 min (runs/signoff-12.rst)"
lp-2,sg13g2,signoff,44985c5,-0.0216,-0.032,0.0643,0,0,567013,38164,"low-power level in run signoff-12 (functional-mode placement, gated branch balance): tree stage -0.004 ns, ECO stage -0.022 ns on 2 endpoints (DC remover Booth digits), own clock report skew 0.550 ns PASS, power 53.75 mW and clock network 12.00 mW (goals 56.0 and 13.0 pass), IR 0.095%, frozen pass; with the pending row SIGNOFF OPEN, 28 passed (runs/signoff-12.rst)"
lp-3,sg13g2,final,44985c5+,-0.136,-0.208,0.073,,,566915,38139,"lp-2 with the tree stage's setup repair to 0.05 ns (scratch change, not kept): tree stage -0.025 ns (AGC gain to agc_sample), route -0.536 ns, ECO stage -0.159 to -0.136 ns (dc_sample to agc_sample), clock report skew 0.564 ns; worse than lp-2 at every stage after the tree (runs/signoff-12.rst)"
lp-eco-1,sg13g2,signoff,7385780,0.0204,0,0.0643,,0,567060,38164,"ECO stage only, on signoff-12's routed low-power block, with clock leaf sizing (eco_leaf_cells): sizing -0.036 to +0.027 ns estimated, +0.020 ns after the reroute; 8 cells changed (4 leaves, 4 data cells), none added; sign-off of the finished block: setup +0.0204 ns, hold +0.0643 ns, 53.76 mW, skew 0.550 ns; SIGNOFF FAIL only on the pending row left in (runs/lp-eco-1.rst)"
lp-eco-2,sg13g2,6_eco,7385780+,0.020,,0.091,,0,,38164,"lp-eco-1 with 10 sizing rounds (scratch change, not kept): worst stayed +0.027 ns estimated from round 4, +0.020 ns after the reroute, 61 nets rerouted (runs/lp-eco-1.rst)"
lp-eco-3,sg13g2,6_eco,7ee58ad,0.020,,0.091,,0,,38164,"lp-eco-1 with the leaf guard's arrival range kept per clock (the stage of the release run): same swaps, +0.020 ns after the reroute, 54 nets rerouted (runs/lp-eco-1.rst)"
lp-eco-4,sg13g2,6_eco,4375db2,0.020,,0.091,,0,,38164,"lp-eco-1 with the guard of the review (design review L-1, L-3): leaves whose nets reach register clock pins only, every core clock pin inside the tree's arrival range 1.619-2.198 ns and under its worst clock pin slew 0.174 ns after each leaf trial; same swaps, +0.020 ns after the reroute (runs/lp-eco-1.rst)"
signoff-13,both,signoff,4375db2,,,,,,,,"release run of 1.2.1: SIGNOFF_ARGS=--record make signoff in a fresh clone of 4375db2 from an empty build folder, seven levels, 1 h 59 min: all seven SIGNOFF PASS, every own check passed on all seven, runs/signoff.csv rows of the six released levels unchanged (= signoff-10); signoff run --release on prml_sg13g2_lp in the project folder SIGNOFF PASS, 30 passed (runs/signoff-13.rst)"
lp-4,sg13g2,signoff,4375db2,0.0204,0,0.0643,0,0,567062,38164,"low-power level in run signoff-13: stages equal signoff-12's to routing, ECO stage equal to lp-eco-4 (+0.020 ns), 53.76 mW, clock network 12.01 mW, skew 0.550 ns, IR 0.095%, frozen pass; SIGNOFF PASS (28 passed) and --release SIGNOFF PASS (30 passed) (runs/signoff-13.rst)"
grade-probe-1,asap7,signoff,4375db2,-0.0829,-5.406,0.0119,,,,28786,"release 1.2's routed database timed at 833 ps on its own extraction: 145 failing endpoints by unit, worst path per unit, SLVT swap of the failing paths' 747 cells in the timer -0.030 ns, ACS loop +49.7 ps, four timing loop stages failing, ADC hold +30.2 ps (runs/grade-probes.rst)"
grid-1200-1,asap7,pdn,f01f350,,,,,,,,"grids redrawn on release 1.2's final database and solved with sign-off's instance power and layer resistances at the 1.2 GHz estimate (17.7 mW): 4 pairs at 28.8 um 3.32/3.18%, 5 at 22.32 um 2.31/2.59%, 6 at 17.28 um 2.10/2.28%, 6 at 19.88 um 1.90/1.89% (runs/grade-probes.rst)"
gpl-probe-1,both,4_1_global,327f4d3,,,,,,,,"global placement's -11 ns / -1375 ps worst slack is the slack of the input ports that drive nothing (htrans[0], hwdata[31:24], unstitched scan inputs); with them cut the figure reads the block's own (runs/grade-probes.rst)"
1200-1,asap7,signoff,f01f350,0.0187,0,-0.0015,0,0,4164,28988,"first layout of the 1.2 GHz grade, five M9 pairs at 22.32 um: ECO +19 ps, sign-off FAIL on shift hold (-1.5 ps at a scan enable pin next to the scan_en port buffer) and IR drop (VSS 4.01% at the east edge); 16.98 mW (runs/asap7-1200-1.rst)"
1200-2a,asap7,signoff,fa6827a,0.0170,0,0.0108,0,0,4164,28988,"six M9 pairs at 19.88 um and two-pass tree hold: ECO +17 ps, sign-off 28 passed (record not yet written), IR 2.13%, 16.99 mW; taken as the grade's layout (runs/asap7-1200-2.rst)"
1200-2b,asap7,6_eco,fa6827a,0.012,0,0.012,0,0,4174,29051,"as 1200-2a with the unloaded input ports cut from global placement's timing: printed worst slack -27.8/+6.1 ps, ECO +12 ps against +17 ps; not taken (runs/asap7-1200-2.rst)"
signoff-14,both,signoff,9609e62,,,,,,,,"release run of 1.2.2: SIGNOFF_ARGS=--record make signoff in a fresh clone of 9609e62 from an empty build folder, eight levels, 2 h 9 min: all eight SIGNOFF PASS, every own check passed, runs/signoff.csv rows of the seven released levels unchanged, prml_asap7_1200 equal to run 1200-2a (runs/signoff-14.rst)"
leak-1,model,study,145b914,,,,,,,,"tap leak for 1.3 in the reference model: no leak 2,132 wrong bits in 700 frames (first frame 313), one step every 256/128/64/32/16 strobes 374/12/0/0/0 at seed 5; every 64: 6 wrong bits at one of four corners; every 32 taken (runs/leak-1.rst)"
long-read-1,both,unit,145b914,,,,,,,,"5.3 million bits at +0.3%/0.05/DC 3 through the whole channel against the written frames: release 1.2 27,340 wrong bits in 1,925 of 2,723 frames, release 1.3 none; drift test fails 3 of 4 runs on 1.3 (runs/long-read-1.rst)"
lp13-0,sg13g2,6_eco,145b914,0.145,0,0.070,,0,,,"first 1.3 IHP layout, RTL before the kept toggle nets: four-state reset simulation of the netlist failed (hreadyout and sts_timing_lock unknown), RTL mended (runs/release-13-layouts.rst)"
lp13-1,sg13g2,6_eco,d11c1a7,-0.511,-2.971,0.051,,0,584438,39925,"placement weights held near 1 by the unloaded inputs' -11 ns: DC remover to AGC placed at -0.36 ns, -0.511 after routing, beyond the ECO's reach"
lp13-2,sg13g2,6_eco,b88ca84,-0.350,,0.049,,0,,,"unloaded inputs cut in placement (placed -0.002, tree -0.021, ECO before -0.042); ECO fanout buffer on the reset tree cost 0.31 ns"
lp13-3,sg13g2,6_eco,d37b3ce,-0.245,,0.052,,0,,,"no buffer removal on global routes: ECO before +0.004, two fanout misses left (one a diode), ECO buffers cost 0.25 ns; setting dropped"
lp13-4,sg13g2,6_route,43a8428,-0.042,,0.050,,0,,,"design repair after setup repair and chain removal: a no-op; the fanout miss is an antenna diode on an 8-load reset tree net; stopped at the ECO stage"
a1062-13,asap7,signoff,d11c1a7,0.0259,0,0.0119,0,0,4235,29585,"1.3 at 941 ps: tree +11, global route +2, ECO +26 ps no change; sign-off 27 passed before the record row, IR 2.88%, 14.91 mW"
a1200-13,asap7,signoff,d11c1a7,-0.0036,-0.0049,0.0129,0,0,4283,30155,"1.3 at 833 ps: ECO -6 to +5 ps; sign-off setup -3.6 ps on m_axis_tready to tdata through a hold buffer put on the trunk on global routes; route_hold_setup_margin next"
lp13-5,sg13g2,signoff,5475eae,-0.344,-5.928,0.050,0,0,581710,39592,"design repair after the antenna repair on global routes splits the diode-loaded reset tree net: the split costs the same 0.3 ns, ECO beyond its reach; sign-off of 1.3: 27 passed, setup failed, 54.41 mW; taken as the level's layout, listed pending"
a1200-13b,asap7,signoff,5475eae,-0.0036,-0.0049,0.0129,0,0,4283,30155,"hold repair on global routes with a 10 ps setup margin: same layout as a1200-13; sign-off 27 passed, setup -3.6 ps and placed utilization 61.4% listed pending"
signoff-15,both,signoff,5475eae,,,,,,,,"sign-off of release 1.3 in the working checkout: SIGNOFF_ARGS=--record scripts/signoff.sh sg13g2, then asap7, on up-to-date flows; prml_asap7_1062 SIGNOFF PASS (27), prml_asap7_1200 FAIL (setup -3.6 ps), prml_sg13g2_lp FAIL (setup -0.344 ns); own checks pass except the 1.2 GHz level's placed utilization (runs/release-13-layouts.rst)"
a1200-14,asap7,6_eco,05bec14,,,,,,,,"hold-buffer bypass in the ECO stage: _35133_/B moved ahead of hold2862 (-5.8 to +18.1 ps on the extraction), then the stage crashed reading paths found before the edit (signal 11)"
a1200-14b,asap7,6_eco,05bec14,,,,,,4058,28581,"scratch clone: flavour swap pass ahead of placement sizing (80 swaps mended 23 endpoints, no buffer); placed 61.3% against 61.4%, not kept; ECO stage crashed as a1200-14"
a1200-15,asap7,6_eco,06152eb,0.006,,0.013,,,,,"bypass kept; the hold repair put an 80 ps buffer back on the m_axis_tready trunk: +6.5 ps after the reroute; stopped before sign-off"
lp13-6,sg13g2,signoff,06152eb,0.034,0,,0,0,590536,40589,"scratch clone: repairs to fanout 7 (room for antenna diodes): ECO +0.006 to +0.034 ns; sign-off 25 passed, setup met, clock network 13.17 mW against the goal of 13.0 (tree also built to 7: 892 tree and 70 delay buffers)"
lp13-7,sg13g2,6_eco,06152eb,0.041,,0.033,0,0,593089,40530,"scratch clone: lp13-6 and reset trees rebuilt after placement repair (flow/fanout_tree.tcl): ECO -0.050 to +0.041 ns, own clock report skew 0.602 ns FAIL; not signed off"
lp13-8,sg13g2,6_eco,8bcad3e,-0.038,,0.047,0,0,,,"scratch clone: data nets at fanout 7, tree at the library's 8: ECO -0.057 to -0.038 ns on the DC remover Booth digits into the AGC; clock network about 0.9 mW below lp13-6 on estimated wires; not signed off"
lp13-9,sg13g2,6_eco,8bcad3e,-0.071,,0.053,0,0,,,"scratch clone: lp13-8 and rebuilt reset trees: ECO -0.116 to -0.071 ns; not signed off"
a1200-16,asap7,signoff,3b3eb9d,0.0001,0,0.0129,0,0,4283,30156,"in signoff-16: bypass kept, the hold repair with a 10 ps setup margin put the 80 ps buffer back on the m_axis_tready trunk; ECO +6 ps, sign-off +0.1 ps, SIGNOFF PASS 27"
signoff-16,both,signoff,3b3eb9d,,,,,,,,"SIGNOFF_ARGS=--record make signoff in a fresh clone, empty build folder, 07:15-08:51: prml_asap7_1062 SIGNOFF PASS 26, prml_asap7_1200 SIGNOFF PASS 27, prml_sg13g2_lp SIGNOFF OPEN 26 (clock network 13.17 mW, pending); own checks pass except the 1.2 GHz utilization (61.4%)"
a1200-17,asap7,signoff,a393705,0.0175,0,0.0129,0,0,4283,30156,"fresh clone of a393705, stages to detailed route from signoff-16 (equal stamps): delay cell at u_stream_out.slot[2].above_reg/D after the bypass, ECO -6 to +18 ps; SIGNOFF_ARGS=--record scripts/signoff.sh asap7: both ASAP7 levels SIGNOFF PASS (26, 27), setup +17.5 ps"
lp13-10a,sg13g2,5_cts,d0adc39,-0.031,-0.039,0.100,,,586316,40308,"scratch clone, tree stage on lp13-6's placement: delay buffers swapped to buf_2 after the build: clock network estimate 12.54 mW (13.26), insertion 2.343-2.857 ns estimated; not kept"
lp13-10b,sg13g2,5_cts,d0adc39,-0.031,-0.049,0.101,,,586567,40298,"scratch clone, tree stage: delay buffers swapped to buf_4: 12.75 mW, insertion 2.380-2.821 ns; not kept"
lp13-10c,sg13g2,5_cts,d0adc39,-0.026,-0.031,0.100,,,583518,40297,"scratch clone, tree stage: root buffer buf_4 (root, branch points, 59 delay buffers): 10.82 mW, insertion 2.284-2.794 ns, skew 0.510 ns"
lp13-10d,sg13g2,5_cts,d0adc39,-0.001,-0.001,0.100,,,,40293,"scratch clone, tree stage: as lp13-10c with buf_16 at the core clock's root: 10.84 mW, insertion 2.267-2.767 ns, skew 0.501 ns; taken"
lp13-10e,sg13g2,5_cts,d0adc39,-0.003,-0.003,0.096,,,,40263,"scratch clone, tree stage: as lp13-10c with the core tree's levels 0 to 3 buf_8: 10.95 mW, insertion 2.185-2.756 ns, skew 0.571 ns; not kept"
lp13-10f,sg13g2,5_cts,2b3d78f,-0.001,-0.001,0.100,,,583693,40283,"scratch clone, tree stage: as lp13-10d with each gated tree's root buf_8: 11.06 mW, insertion unchanged (2.267-2.767 ns); not kept"
lp13-10,sg13g2,6_eco,2b3d78f,-0.038,-0.075,0.036,0,0,587109,40618,"scratch clone from lp13-6's placement, settings of lp13-10d: global route -0.388, ECO -0.059 to -0.038 ns on the DC remover's Booth digits into dc_sample and the AGC; own clock report 2.060-2.640 / 0.580 ns; clock network 10.86 mW estimated on the final database; 10 sizing rounds instead of 4 stopped at the same swaps (scratch)"
lp13-11,sg13g2,6_eco,744fcf5,0.036,0,0.035,0,0,587064,40609,"scratch clone from lp13-10's placement: useful skew on dc_sample, the AGC's Booth digit registers and agc_sample: tree -0.029, global route -0.358, ECO +0.012 to +0.036 ns; own clock report 2.069-2.638 / 0.569 ns"
util-1200-1,asap7,4_place,a393705,,,,,,,,"probe on a1200-17's placed database: repair_timing -recover_power 100 -setup_margin 10 resized 117 cells, placed utilization 61.45% -> 61.40%; not a flow change"
signoff-17,both,signoff,744fcf5,,,,,,,,"one fresh clone, empty build folder: SIGNOFF_ARGS=--record scripts/signoff.sh asap7 at 2b3d78f (14:55-16:42) and scripts/signoff.sh sg13g2 at 744fcf5 (16:06-17:33): prml_asap7_1062 SIGNOFF PASS 26, prml_asap7_1200 SIGNOFF PASS 27, prml_sg13g2_lp SIGNOFF PASS 27 (setup +0.036 ns, 53.28 mW, clock network 10.79 mW); DEFs equal to a1200-17 and lp13-11; own checks pass except the 1.2 GHz utilization (61.4%)"
acq-1,both,rtl,33d8e57,,,,,,,,"acquisition bench, 15 taps, ASAP7 941/2500 ps clocks: 1.3 from +-3% 1,800 locked; 1.3 stepped to 1.2-1.6% at phase acquisition 272 of 480 locked; candidate A (tracking limit + no NCO step at the settling window) 480 of 480 with 217 returns, hand-over 0.324% rms against 0.323% on 1.3: the settling-window change not taken"
acq-2,both,rtl,33d8e57,,,,,,,,"acquisition sweep (tests/probes/acquisition_sweep.sh) on the ECO 4 RTL at 7, 11 and 15 taps and 1.3 at 15: lock-in about 1.4/1.2/0.8%; from +-3% 2,400 each, hand-over 0.31-0.32% rms, latest one-attempt lock 45.8 frames, one 1.3 false lock of 2,400 at 15 taps, returned and locked in 1.4"
r14-1,both,signoff,43f91ed,,,,,,,,"1.4 layouts in the project folder (flows at 7a141c4, no flow change) and SIGNOFF_ARGS=--record scripts/signoff.sh: prml_asap7_1062 SIGNOFF PASS 27 (+14.5/+11.3 ps, 14.97 mW, IR 2.94%), prml_asap7_1200 SIGNOFF PASS 28 (+17.3/+10.0 ps; own utilization 61.3% fails, pending), prml_sg13g2_lp SIGNOFF PASS 28 (+0.085/+0.031 ns, 52.78 mW, clock network 10.77 mW)"
ci-dry-18,both,ci,300a002,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, beside the release run: CI PASS in 21 min 58 s; acquisition test 1.4 PASS (300 stepped with 135 returns, latest 60.0 frames; 2,400 natural, latest 45.7), on 1.3 142 of 300 stepped without frame lock as expected"
signoff-18,both,signoff,43f91ed,,,,,,,,"release run: SIGNOFF_ARGS=--record make signoff in one fresh clone, empty build folder (21:53-23:47): prml_asap7_1062 SIGNOFF PASS 26, prml_asap7_1200 SIGNOFF PASS 27, prml_sg13g2_lp SIGNOFF PASS 27; DEFs and recorded signoff.csv equal to r14-1; own checks pass except the 1.2 GHz utilization (61.3%)"
ci-dry-19,both,ci,b249af4,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, machine otherwise idle: CI PASS in 15 min 49 s"

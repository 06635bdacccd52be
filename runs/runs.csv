run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,area_um2,cells,note
r01,working tree 05:57,synthesis,-314,,,,,18151,72754,first synthesis of the full RTL; 12485 flops; slack is the synthesis estimate
r02,working tree 06:00,floorplan,,,,,,,73772,stopped: vertex tables on the west bank pair came within 10 um of the notch
r03,working tree 06:02,placement,-250.3,-50360,-2.7,17,,19624,,no timing repair; worst path u_coord_gen.u_mesh 28 stages
r04,working tree 06:04,placement,-189.2,-42204,-3.1,,,19508,,pin strips added; worst path lane c5_outer to c6_delta 23 stages
r05,working tree 06:06,placement,-46.1,-5207,-3.1,,,19542,80058,timing repair at placement; worst path u_coord_gen.u_walk 25 stages
r06,6c6027e,placement,-105.0,-25289,-3.2,8,,19289,78041,committed RTL; worst path u_coord_gen.u_walk row_active to beat_position_x 29 stages
r07,c06c095,synthesis,,,,,,,54230,lane count: 54230 70009 and 87545 cells at 1 2 and 3 lanes; one lane chosen
r08,6c6027e,placement,-80.7,-17029,-3.1,32,,19482,76779,CI run; cells barred as in synthesis; RVT and LVT only; worst path u_coord_gen.u_walk 27 stages
r09,6c6027e,placement,-0.5,-0.5,-3.2,1,,19494,77115,second setup repair with SLVT: 6366 SLVT cells (7.8%); worst path u_coord_gen.u_walk 27 stages
r10,f3d7286,placement,21.3,0.0,-1.7,7,,16995,58478,one lane; RVT and LVT only as the SLVT pass found nothing to repair; worst path u_coord_gen.g_window 26 stages
r11,91cf29d,clock tree,0.8,0.0,9.6,,,17693,63217,clock gates' test inputs on scan_en; macros taken off and hung on the nearest leaf buffer after the build; banks 200 ps late; hold repair stopped at 1932 buffers
r12,91cf29d,detailed route,6.5,0.0,10.2,0,134,17595,62031,macros left on the tree (1196 hold buffers at the tree); slack at global route; every packet pin flagged against the notch
r13,91cf29d,detailed route,9.0,0.0,10.3,0,67,17486,61462,packet pins 0.064 um back from the notch; spacing to the notch still short
r14,91cf29d,final,11.1,0.0,10.1,0,0,17583,62052,packet pins 0.096 um back; GDS; slack on extracted wires; whole sign-off: func timing met at SS TT FF; IR drop 19.3%; shift hold -22.8 ps
r15,91cf29d,final,11.1,0.0,12.4,0,0,17668,63499,ECO stage on the routed wires (2903 nets routed again); shift mode timed in the flow: hold -19.6 ps on the refill crossings
r16,91cf29d,final,4.0,0.0,12.6,0,0,17676,63779,shift crossings excepted; buffers on every port; slew repair after hold repair; shift hold +12.6 ps
r17,91cf29d,final,8.6,0.0,12.6,0,0,17711,63955,M8 and M9 straps every 5 um; 13 bumps; IR drop 4.2% VDD and 5.7% VSS (sign-off ir alone)
r18,91cf29d,final,4.8,0.0,12.6,0,0,17806,64976,slew repair keeps 10% in hand and hold repair follows it
r19,91cf29d,final,7.3,0.0,12.7,0,0,17697,64182,M8 and M9 straps 1.44 um with three under each pad; M7 straps every 5.4 um; global route left 33 gcell edges over the 25% layer reserve with free tracks
r20,91cf29d,sign-off,16.2,0.0,12.6,0,0,17697,64182,make signoff from a clean build; same layout as r19; sign-off fails shift setup on fabric_rst_n (-3.53 ns) and IR drop 2.41% VDD 3.03% VSS at the arm's north macros
r21,91cf29d,sign-off,13.5,0.0,11.6,0,0,17756,64736,reset ports out of the shift crossing bound; M5 macro straps 0.408 um; M7 straps 0.816 um; sign-off: timing met in both modes; VDD drop passes; VSS drop 2.55%; 88 M7.W.2 markers
r22,91cf29d,sign-off,13.4,0.0,12.8,0,0,17687,64067,M7 straps 0.624 um; whole sign-off fails only the VSS drop 2.71% at the fit macro; DRC clean
r23,91cf29d,final,1.4,0.0,12.5,0,0,17683,,M5 macro straps every 1.08 um; sign-off ir alone: VSS drop 2.59%; not adopted
r24,a2b4b28,sign-off,15.0,0.0,12.1,0,0,17760,64534,fit macro moved into the ingress row beside a VSS bump; whole sign-off fails only the VDD drop 2.45% (VSS 2.17%) and the record of r22's wire length; adopted
r25,c600e41,report,62.3,,,,,,64067,paths named by the design review on the r22 layout: C1 issue path 15 cells +62.3 ps; bank clock to window register +71.2 ps; cells by master class
r26,bd6bdc0,sign-off,,,,,,,,routing check alone with --record on the r24 layout: wire length 429306 um recorded in runs/signoff.csv in place of r22's 420092
r27,baa5c2d,sign-off,7.0,0.0,12.3,0,0,17760,64534,r24 flow rebuilt with the corrected limits; power and ir stop on the limit macro_mw.fakeregfile_64x64 = 0.0; on a run-time copy giving it 0.001 mW: power 71.76 mW; VDD drop 2.02%; VSS 1.71%; 4169 hold buffers
r28,baa5c2d,final,7.8,0.0,8.5,0,0,17663,62851,hold margins 4/4/2 ps by stage: 2507 hold buffers; ECO routes 12 nets again
r29,baa5c2d,final,4.8,0.0,7.2,0,0,17522,60643,scan chains stitched along the clock tree and hold margins 4/-0.01/2 ps: 930 hold buffers (22 shift); sign-off timing alone passes (SS setup +12.8; FF hold +7.0); adopted
r30,baa5c2d,final,6.1,0.0,7.5,0,0,17531,60939,as r29 with macro clock pins one buffer up: 851 hold buffers; 296 more cells; not adopted
r31,a32f0c1,sign-off,4.8,0.0,7.0,0,0,17522,60643,whole sign-off with the chains stitched along the tree: equiv; rtl; gatesim and crossings fail because the second stitch cut chain ends at a functional inverter and rewired its input; power and ir open on the limits' zero
r32,049e058,sign-off,5.0,0.0,7.4,0,0,17525,60738,chains cut at the scan output's port buffer: whole sign-off OPEN with only power and ir open (the limits' zero for the two-port macro); SS setup +14.1 ps; FF hold +7.0 ps; 840 hold buffers; figures recorded in runs/signoff.csv
r33,63b5edc,sign-off,5.0,0.0,7.4,0,0,17525,60738,closing run: make signoff from a clean checkout with build empty; layout identical to r32; SIGNOFF OPEN (27 passed; power and ir open on the limits' zero for the two-port macro); every own check passes: own drop VDD 2.31% VSS 1.80%; idle/full 0.035; fit-only/full 0.224; SLVT 0.42%; gated flops 99.36%; scan 8 chains 11669 bits; reset-x; views read back; tagged v1.0
r34,63b5edc,release,5.0,0.0,7.4,0,0,17525,60738,signoff run --release on the r33 layout: SIGNOFF FAIL (27 passed; power and ir fail since the release bars allow nothing open)
r35,c091d5a,bench,,,,,,,,testbench at GDC_LANES 2 and 3 on the RTL (make bench-lanes): all twelve runs pass at 2 lanes (lane rate 0.8063; 1.6126 samples per cycle); at 3 lanes every beat matches and workload and mirror miss the 0.8 lane rate (0.7088 and 0.7986) on the RTL's bank conflicts
r36,ea427a8,sign-off,5.0,0.0,7.4,0,0,17525,60738,"signoff run --only bench,power,ir --record on the corrected limits (the two-port macro without a macro_mw entry) on the layout of r32/r33 rebuilt byte for byte: power 71.67 mW; drop VDD 2.02% (14.1 mV) and VSS 1.71% at an ingress clock buffer near (111.8, 156.3); bench_samples_per_cycle 0.9539 and power_mw recorded in runs/signoff.csv"
r37,2a60788,sign-off,5.0,0.0,7.4,0,0,17525,60738,make signoff from a clean clone on the corrected limits: SIGNOFF PASS (29 passed; pending empty; layout identical to r33); the own power check failed because its four-state netlist simulation did not get the GDC_LANES define (fixed in 5b44b2d); every other own check passed
r38,5b44b2d,sign-off,5.0,0.0,7.4,0,0,17525,60738,closing run of 1.0.1: make signoff from a clean clone with build empty on the corrected limits; layout identical to r33; SIGNOFF PASS (29 passed; pending empty); power 71.67 mW; drop VDD 2.02% (14.1 mV) and VSS 1.71% (12.0 mV); every own check and bad input passes: idle/full 0.035; fit-only/full 0.224; SLVT 0.42%; gated flops 99.36%; scan 8 chains 11669 bits; reset-x; views read back; 76 min; tagged v1.0.1
r39,5b44b2d,release,5.0,0.0,7.4,0,0,17525,60738,signoff run --release on the r38 layout: SIGNOFF PASS (29 passed)
r40,176a504,bench,,,,,,,,lost cycles by cause at two lanes on the 1.0.1 RTL (make loss-count LOSS_LEVEL=1): bank conflicts 2262 of 20320 cycles of the reference warp; forced fill 1018; strip change 433; row miss 223; lane rate 0.8063; mirror 0.8720
r41,a45cc8e,place,7.8,,13.3,,,,79550,lanes up to one beat apart: lane rate 0.8768; mirror 0.8883; conflicts 2262 to 635 cycles; C1 slack at placement 24.0 to 45.8 ps in 11 stages; 71215 synthesized cells; placed in the 1.0.1 outline (61.9%); the warp path unit testbench found a bank reservation deadlock in the first version
r42,176a504,sign-off,11.3,0.0,8.5,0,0,19794,77502,first two-lane layout on the new outline 275.40 x 171.72 um with bumps at (18 + 50i; 11.5 + 50j); RTL without lane skew; utilization 53.4%; signoff --only bench power ir slack electrical placement grid macros routing drc all pass; setup +16.6 ps; hold +8.3 ps; 80.13 mW; drop VDD 1.76% VSS 1.35%
r43,b5e2a80,sign-off,1.2,0.0,7.2,0,0,,78901,first two-lane make signoff from a clean clone; stopped 22 minutes in with 19 sign-off checks passed because make test's strict equivalence step refused a read past the end of queue_last; fixed in 08d9f73
r44,08d9f73,sign-off,11.9,0.0,7.6,0,0,20024,79390,first full pass of the two-lane build and its RTL freeze: make signoff from a clean clone; SIGNOFF OPEN (27 passed; open: goals (die_area 47292 against the one-lane 41363) and record (one-lane figures)); drop VDD 2.17% VSS 1.45%; 82.14 mW; lane rate 0.8768; samples per cycle 1.7536; every own check and bad input passes; 77 min
r45,08d9f73,sign-off,11.9,0.0,7.6,0,0,20024,79390,signoff run --record on the layout of r44: the two-lane figures written to runs/signoff.csv; the same 27 checks pass; record then fails only on its pending row (nothing else fails under it); the row is removed; goals stays open on die_area
r46,08d9f73,sign-off,,,,,,,,outline goal on the r44 layout after the lock copy (23f74fd): signoff --only lock goals placement bench; goals 3 of 3 pass (die_area 47292 against at most 47292.0; lane rate 0.8768; 1.7536 samples a cycle); tb/pending empty
r47,23f74fd,final,30.6,,,0,0,,,lanes against the data flow: regions put both window registers under the middle of the bank row and each filter above its own pins; against the same flow without them the C3 read lost 27.7 ps and C1 63.9 ps and the wires grew 13.9% (603.2 against 529.4 mm); moving the pixel pins alone gained nothing; not kept; the lanes are in the order of their pins and 80 to 100 um east of them
r48,16e2cd2,sign-off,37.7,0.0,7.4,0,,,,setup margin: repair aims 20 ps past the period and the stages read the constraints again on their wires; port nets kept; signoff --only slack clocks electrical: setup SS/TT/FF +37.7/+190.8/+253.0 ps (r44 +11.9/+169.5/+240.3); hold +19.8/+13.8/+7.4; ends within 40 ps 254 to 3
r49,08d9f73,sign-off,16.8,0.0,7.6,0,0,,78857,VDD drop: two strong ingress clock buffers at a VDD rail end beside a macro halo 3.8 um from the first M5 strap cost 0.7 points; M5 core straps every 2.7 um instead of 5.4; signoff --only power ir grid macros routing drc slack electrical all pass on the r44 netlist; drop VDD 2.17% to 1.63% VSS 1.45% to 1.32%; 82.04 mW
r50,08d9f73,bench,,,,,,,,mutant survivors at two lanes: mutant 25 proved equivalent (make unit-planner-proof; bad input fails at step 1); mutant 1: the twelve runs end in the same cycle with and without it (12 to 525 held cycles); mutant 102: no inductive proof in 40 min of solver time; at most 3 records waiting in PLAN_RECORD over 81 instrumented runs
r51,d2ffedc,sign-off,36.1,0.0,6.0,0,0,12468,80202,make signoff from a clean clone with the setup margin and the M5 grid: SIGNOFF FAIL with 28 checks passed and record failed alone (setup_slack 0.036091 against the recorded 0.011946); drop VDD 1.63% VSS 1.32%; 82.24 mW; every own check and bad input passes; 103 min beside r52
r52,d2ffedc,sign-off,36.1,0.0,6.0,0,0,12468,80202,signoff run --record on the same layout in the working tree: SIGNOFF PASS (28 passed); 24 figures written to runs/signoff.csv (setup 0.011946 to 0.036091; hold 0.007565 to 0.006046; power 82.14 to 82.24 mW; wire 533343 to 529464 um)
r53,3ca679c,sign-off,36.1,0.0,6.0,0,0,12468,80202,closing run of release 2.0: make signoff from a clean clone; SIGNOFF PASS (29 passed); every own check and bad input; reset check; views read back; final DEF equal to r51; 105 min beside r54 and CI
r54,3ca679c,sign-off,36.1,0.0,6.0,0,0,12468,80202,release run of 2.0: signoff run --release on the layout of r51 at commit 3ca679c; SIGNOFF PASS (29 passed); tag v2.0
r55,3ca679c,views,,,,,,,,timing views of the shift mode: make views and make views-check-bad on the layout of r53; 7 read-back sessions pass; shift and functional mean arc delays fall from slow to fast; functional views equal those of the closing run
r56,53ff863 + working tree,eco,27.8,0.0,6.4,0,0,,80200,ECO gate cell choice: four ECO builds from the release 2.0 database before fill (ICGx4; ICGx5; ICGx6p67DC; ICGx8DC); ICGx4 and ICGx5 clock the vertex table macros 0.8 to 1.8 ps later at FF and fail make eco-arrivals; ICGx6p67DC taken (5.9 and 6.2 ps earlier at FF)
r57,323acae + working tree,sign-off,36.1,0.0,6.0,0,0,12468,80200,first sign-off of the ECO layout: signoff run --record of signoff/mythen_gdc_eco.toml; SIGNOFF PASS (29 passed); frozen: 2 cells added; 4 removed; 0 moved; power 77.10 mW (82.24); macro gate arrivals 6 ps earlier at FF; same five mutant survivors
r58,eb76f23,sign-off,36.1,0.0,6.0,0,0,12468,80200,closing run of release 2.1: make signoff from a clean clone; release 2.0 SIGNOFF PASS (29 passed) and ECO SIGNOFF PASS (30 passed; record 26 of 26); every own check and bad input on both layouts; both final DEFs equal to the working tree's; 106 min beside CI; a first closing run on 5f1b8b9 was stopped after CI failed its floorplan check
r59,eb76f23,sign-off,36.1,0.0,6.0,0,0,12468,80200,release run of 2.1: signoff run --release of signoff/mythen_gdc_eco.toml on the ECO layout of r58; SIGNOFF PASS (30 passed; record 26 of 26); tag v2.1
r60,9dc1c40,bench,,,,,,,,two-cycle difference of gate-level against RTL runs: first differing signal u_refill.u_sync_data_write.stage1 at core cycle 81431; the cell models delay every flop by 10 ps so a pointer launched 1 to 10 ps before the core edge is taken a cycle later; an RTL run with the synchronizer input 11 ps late equals both netlists; no unreset register or X; no finding
r61,e6f02a1 + working tree,eco,27.8,0.0,6.4,0,0,,80198,port gate cell and tap: six ECO builds from release 2.1's database before fill (ICGx4; ICGx4DC; ICGx5; ICGx5p33DC; ICGx6p67DC; ICGx8DC) with the ingress gates one buffer up; only ICGx8DC clocks no two-port pin later at FF; lowest gate enable slack +84.9 ps at SS; repair timed with scan_en free added 65 buffers for a path no mode times and now holds it low
r62,a4589d3 + db2db2d,sign-off,36.1,0.0,6.0,0,0,12470,80198,first sign-off of release 2.2 and its --record run: SIGNOFF FAIL (mutants 25 of 30; record) then SIGNOFF OPEN (mutant 18 a tool row; 28 passed); power 66.65 mW with the two-port addition; drop 0.78% and 0.79%; frozen 6 added 8 removed; own checks pass; release 2.0 and 2.1 DEFs equal to a build of the tag v2.1
r63,88d2f3b,sign-off,36.1,0.0,6.0,0,0,12470,80198,closing run of release 2.2: make signoff from a clean clone in 75 min; SIGNOFF OPEN (29 passed; record 26 of 26; open only the mutant 18 tool row) so make signoff exits on the verdict; every own check passes and every bad input fails as it must; release 2.0 and 2.1 DEFs equal to the tag's build; release 2.2 DEF equal to the working tree's
r64,88d2f3b,sign-off,36.1,0.0,6.0,0,0,12470,80198,release run of 2.2: signoff run --release on the layout of r63; SIGNOFF FAIL (29 passed; failed: mutants 25 of 30 with mutant 18 open as a tool row); no tag v2.2
r65,a050fb1,mutants,,,,,,,,"mutant 18 tried again with sign-off 1.6d: still 25 of 30, open only as the tool row; patience 16 and 48 leave every proof at its CPU limit of 20 s and 28 s and change nothing; an assertion bound into the two-port macros catches mutant 18 in all twelve runs but sign-off's design check refuses it (bench/inside), so it is not part of the bench"
r66,6c6a8fb,sign-off,36.1,0.0,6.0,0,0,12470,80198,closing run of the release 2.2 hand-off: make signoff from a clean clone in 71 min; SIGNOFF OPEN (29 passed; record 26 of 26; open only the mutant 18 tool row); every own check passes and every bad input fails as it must; figures equal to r63; release 2.0 and 2.1 DEFs equal to the tag's build
r67,6c6a8fb,sign-off,36.1,0.0,6.0,0,0,12470,80198,release run of 2.2: signoff run --release on the layout of r66; SIGNOFF FAIL (29 passed; failed only the mutants with mutant 18 open as a tool row); tag v2.2 set on 6c6a8fb as a hand-off that is not signed off
r68,1bce95d,bench,,,,,,,,"fabric read latency sweep (make fabric-latency) on the twice-patched RTL: the reference warp keeps 0.8 per lane up to 239 fabric cycles from the address handshake to the first beat (0.8023), 0.7991 at 240; the copy at 80 cycles gives the locked 0.8768 and 1.7536"
r69,8f377c6,sign-off,36.1,0.0,6.0,0,0,12580,81059,"release 2.3 spare cell ECO (82 clusters, 861 spare and tie cells, 1.07%) and its first whole sign-off: SIGNOFF FAIL only on record (no row yet) with the mutant 18 tool row open; frozen 861 added, 0 removed, resized or moved, 82 tie nets rerouted; every start net byte-equal; setup SS and hold FF within 0.01 ps of r62; power 66.656 mW"
r70,8f377c6,sign-off,36.1,0.0,6.0,0,0,12580,81059,"the same sign-off with --record, which wrote the row of mythen_gdc-spares in runs/signoff.csv"
r71,8f377c6,power,,,,,,,,"bound with every 256x64 macro at 3.5 mW or more (make power-bound, limits' copy with 3.37 mW added to fakeram_256x64): 100.36 mW, drop VDD 1.36% and VSS 1.35% against 2.4%"
r72,c43fb43,own checks,,,,,,,,"every own check of release 2.2 and the spare checks on the release 2.3 layout: all pass and every bad input fails; clock gated flops 98.81% with the spare flops counted; scan shift 14316 bits with 82 spare flops and 41 spare gates left out; views 7 sessions pass; gate-level beats equal to release 2.2"
r73,4447d23,sign-off,36.1,0.0,6.0,0,0,12580,81059,"closing run of the release 2.3 hand-off: make signoff from a clean clone in 67 min; SIGNOFF OPEN (29 passed; goals 10 of 10; record 26 of 26; open only the mutant 18 tool row); every own check passes and every bad input fails as it must; release 2.0, 2.1 and 2.2 DEFs equal to their tags, release 2.3 DEF equal to the working build"
r74,4447d23,sign-off,36.1,0.0,6.0,0,0,12580,81059,"release run of 2.3: signoff run --release on the layout of r73; SIGNOFF FAIL (29 passed; failed only the mutants with mutant 18 open as a tool row); tag v2.3 set on 4447d23 as a hand-off that is not signed off"
r75,dd13318,sign-off,35.5,0.0,7.4,0,0,12539,80413,"release 2.4 layout from synthesis (six port faults mended; macro clock gates of releases 2.1 and 2.2 in rtl/) with the 82 spare clusters on its routed layout, and its first whole sign-off with --record: SIGNOFF OPEN (28 passed; goals 8 of 8; open only the mutant 18 tool row, same draw and survivors as release 2.3); setup SS +35.5 ps; hold FF +7.4 ps; power 66.63 mW; drop 0.84% and 0.80%"
r76,93987d2,own checks,,,,,,,,"every own check on the r75 layout and every bad input, with make directed and directed-bad: all pass and every bad input fails; clock gated flops 98.82%; scan shift 14393 bits; views 7 sessions; mutant 18 stand-in equal on all twelve runs"
r77,bc38a53,bench,,,,,,,,"fabric read latency sweep (make fabric-latency) on the mended RTL: 0.8 per lane up to 239 fabric cycles (0.8023), 0.7991 at 240; the copy at 80 cycles gives the locked 0.8768 and 1.7536"
r78,80f70cd,power,,,,,,,,"bound with every 256x64 macro at 3.5 mW or more (make power-bound on the r75 layout, limits' copy with 3.37 mW added to fakeram_256x64): 100.33 mW, drop VDD 1.36% and VSS 1.35% against 2.4%"
r79,c15e9a8,sign-off,35.5,0.0,7.4,0,0,12539,80413,"closing run of release 2.4: make signoff from a clean clone in 50 min; SIGNOFF OPEN (29 passed; goals 8 of 8; record 26 of 26; open only the mutant 18 tool row); every own check passes and every bad input fails as it must; routed and final DEFs byte-equal to r75"
r80,c15e9a8,sign-off,35.5,0.0,7.4,0,0,12539,80413,"release run of 2.4: signoff run --release on the layout of r79; SIGNOFF FAIL (29 passed; failed only the mutants with mutant 18 open as a tool row); tag v2.4 set on c15e9a8 as a hand-off that is not signed off"
